# deliberate test bug: table reads carry the command reads' ARID
s/assign axi_arid    = {3'b000, ar_table_q\[0\]};/assign axi_arid    = 4'b0000;/
