# deliberate test bug: the looked-up flag of the replay head survives a pop
/end else if (head_read_q) begin/,/head_looked_q <= 1'b0;/ s/head_looked_q <= 1'b0;/head_looked_q <= head_looked_q;/
