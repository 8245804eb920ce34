# ============================================================================
# trunk_bad.tcl : a faulty copy of the final layout for the trunk check
# ============================================================================

# A 20 um M4 wire is added to a clk trunk net, starting at the centre of the
# input pin of one of the net's tree cells, so that it touches that pin. The
# trunk check must refuse the copy.

source [file join [file dirname [info script]] clock_tree.tcl]

foreach name {TECH_LEF CELL_LEFS MACRO_LEFS CHECK_DEF TRUNK_BAD_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "setting $name is not set"
    }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set m4    [[ord::get_db_tech] findLayer M4]

# The first trunk net of clk, below the port, that has a wire and drives the
# input of a buffer or an inverter of the tree.
set victim ""
foreach net [lrange [dict get [clock_tree_nets clk] trunk] 1 end] {
    if {[$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set victim $iterm
            break
        }
    }
    if {$victim ne ""} break
}
if {$victim eq ""} {
    error "no clk trunk net with a wire drives a tree buffer"
}

set net   [$victim getNet]
set box   [$victim getBBox]
set pitch [$m4 getPitch]
# On the M4 track grid, so that the DEF reads back unchanged.
set x0 [expr {(([$box xMin] + [$box xMax]) / 2 / $pitch) * $pitch}]
set y0 [expr {(([$box yMin] + [$box yMax]) / 2 / $pitch) * $pitch}]
set x1 [expr {$x0 + 20 * $dbu}]

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $m4 ROUTED
$encoder addPoint $x0 $y0
$encoder addPoint $x1 $y0
$encoder end

puts [format "trunk_bad: 20 um of M4 added to %s from (%.3f %.3f), at the pin %s/%s" [$net getName] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [[$victim getInst] getName] [[$victim getMTerm] getName]]
write_def $::env(TRUNK_BAD_DEF)
