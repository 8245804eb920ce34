# ============================================================================
# net_layers.tcl : routing layers of single nets, by the router's command
# ============================================================================

# The layout stages call this with database nets and a range such as M5-M7.
# The router keeps the nets' wires in the range, apart from the ways into
# pins, and nets behind buffers added later take the range over.
proc keep_nets_on_layers {nets layers} {
    set_net_routing -layers $layers [lmap net $nets {$net getName}]
}
