# deliberate test bug: the walker reports the end of a walk in every cycle
s/assign finishing = (state != WALK_FINISH) \& (state_next == WALK_FINISH);/assign finishing = 1'b1;/
