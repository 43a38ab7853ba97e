/u_cmdtab\.u_table\.u_clock_gate\.u_cell /,/;/s/\.ENA([^)]*)/.ENA(1'b1)/
