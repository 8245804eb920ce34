# deliberate test bug: acknowledgments are taken whatever their epoch
s/assign ack_accept   = ack_valid_q \& window_open_q \& (ack_epoch == epoch_q) \& ack_busy;/assign ack_accept   = ack_valid_q \& window_open_q \& ack_busy;/
