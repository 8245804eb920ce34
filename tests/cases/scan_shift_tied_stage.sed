# ============================================================================
# scan_shift_tied_stage.sed : one scan stage with its input tied low
# ============================================================================

# Applied to a stitched netlist: the first scan flip-flop whose scan input is
# an inner net, not a scan_in port, has that input tied low, which cuts its
# chain in two.
0,/\.SI([^s]/{
    /\.SI([^s]/s/\.SI([^)]*)/.SI(1'b0)/
}
