# ============================================================================
# metal_eco_route.tcl : routes of the ECO's nets among held wires
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count [setting ROUTE_THREADS]

set eco_nets {}
set source_file [open [setting ECO_NETS]]
foreach name [split [string trim [read $source_file]] \n] {
    dict set eco_nets $name 1
}
close $source_file

# ---- held wires ----------------------------------------------------------------
# The router moves neighbouring wires and the clock trunks even when they
# are marked fixed. Every routed net outside the ECO therefore becomes a
# special net for the route, whose shapes are copied into special wires
# that the router leaves alone and keeps its spacing to, while its own wire
# is set aside unchanged.
set shape [odb::dbShape]
set held {}
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net FIXED]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr boxes
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire]
}
puts "ECO route: [llength $held] nets held as special wiring, $boxes shapes"

# ---- routes --------------------------------------------------------------------
# Only the ECO's nets are left to route.
set_routing_layers -signal [setting ECO_LAYERS]
lassign [split [setting ECO_LAYERS] -] bottom top
global_route -verbose
detailed_route -output_drc [setting PNR_DIR]/reports/eco_route_drc.rpt -verbose 1 \
    -bottom_routing_layer $bottom -top_routing_layer $top

# ---- held wires back -------------------------------------------------------------
foreach item $held {
    lassign $item net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
}

set open 0
dict for {name value} $eco_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        puts "MISS: net $name has no route"
        incr open
    }
}
if {$open} {
    error "ECO route: $open nets left without a route"
}

save_stage
