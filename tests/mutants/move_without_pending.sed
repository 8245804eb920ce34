# deliberate test bug: MOVI sets pending at the new target whatever the old target answered
s/if (is_movi \&\& ack_event_pending) begin/if (is_movi) begin/
