# deliberate test bug: bit 14 of the fetch index is lost when the fetch restarts at CREADR
s/fetch_index_q <= read_index_next;/fetch_index_q <= {1'b0, read_index_next[13:0]};/
