# deliberate test bug: S0 admits fresh requests without the replay room check
s/assign inject_fresh  = ~admit_block \& ~replay_due \& req_valid \& replay_room_q;/assign inject_fresh  = ~admit_block \& ~replay_due \& req_valid;/
