# deliberate test bug: CREADR never advances past a completed command
s/assign advance = cmd_done \&\& delivered_q \&\& !rebased_q;/assign advance = 1'b0;/
