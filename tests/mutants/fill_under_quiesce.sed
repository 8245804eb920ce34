# deliberate test bug: a fill from the walker may start while the executor's quiesce request is raised
s/assign fill_want     = fill_valid \& ~quiesce_request \& ~fill_busy_q;/assign fill_want     = fill_valid \& ~fill_busy_q;/
