s/^  assign rdata = read_valid ? macro_rdata : 'x;$/  assign rdata = macro_rdata;/
