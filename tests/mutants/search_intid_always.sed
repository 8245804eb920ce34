# deliberate test bug: the tracker search always compares the INTID, so SYNC ignores other interrupts
s/assign entry_match\[entry\] = busy_q\[entry\] \& target_equal \& (intid_equal | ~compare_match_intid_q);/assign entry_match[entry] = busy_q[entry] \& target_equal \& intid_equal;/
