# deliberate test bug: tracker entry 37 alone always compares the INTID, so SYNC ignores its message
s/assign entry_match\[entry\] = busy_q\[entry\] \& target_equal \& (intid_equal | ~compare_match_intid_q);/assign entry_match[entry] = busy_q[entry] \& target_equal \& (intid_equal | (~compare_match_intid_q \& (entry != 37)));/
