s/^  logic       ck_pending;$/&\n  logic       ck_late;/
s/^      ck_pending <= 1'b0;$/&\n      ck_late    <= 1'b0;/
s/^      ck_valid   <= ck_pending;$/      ck_late    <= ck_pending;\n      ck_valid   <= ck_late;/
s/^    if (ck_pending) begin$/    if (ck_late) begin/
