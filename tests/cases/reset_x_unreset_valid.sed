# ============================================================================
# reset_x_unreset_valid.sed : message valid flag left without reset
# ============================================================================

# Applied to its_redist_port.sv: the head entry's valid flag loses its reset
# value, so redist_msg_valid starts unknown.
/if (!rst_n) begin/,/end else begin/{
    /head_valid_q <= 1'b0;/d
}
