# ============================================================================
# check_cells.tcl : threshold mix, aging derate, utilization and cell count
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_constraints

set misses 0
proc miss {text} {
    puts "MISS: $text"
    incr ::misses
}

# ---- cells -------------------------------------------------------------------
# Placed cells without taps, row ends, fill and macros.
set cells   0
set slvt    0
set counted {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] ||
        [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr cells
    lappend counted $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
set planned [setting PLANNED_CELLS]
set spread  [expr {100.0 * ($cells - $planned) / $planned}]
puts [format "placed cells          %7d  %+5.1f%%  planned about %s" $cells $spread $planned]
if {abs($spread) > [setting PLANNED_CELLS_TOLERANCE_PCT]} {
    miss [format "placed cells %d, %+.1f%% from the planned %s" $cells $spread $planned]
}
puts [format "SLVT cells            %7d  %5.1f%%  limit %s%%" $slvt $slvt_pct [setting SLVT_LIMIT_PCT]]
if {$slvt_pct > [setting SLVT_LIMIT_PCT]} {
    miss [format "SLVT share %.1f%% over %s%%" $slvt_pct [setting SLVT_LIMIT_PCT]]
}

# ---- leakage that the SLVT cells cost -----------------------------------------
# Standard-cell leakage at the session's corner as built, and again with
# every SLVT cell swapped for its LVT twin, which has the same footprint.
# The swap, and the release of the spares' hold for it, stay in this
# session. The figure is reported, not bounded.
proc cell_leakage {} {
    set power [sta::design_power [sta::cmd_corner]]
    return [expr {[lindex $power 6] + [lindex $power 10] + [lindex $power 14]}]
}

set leakage_built [cell_leakage]
foreach inst $counted {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L lvt_name]} continue
    set twin [[ord::get_db] findMaster $lvt_name]
    if {$twin eq "NULL"} {
        miss "$name has no LVT twin"
        continue
    }
    $inst setDoNotTouch 0
    $inst swapMaster $twin
}
set leakage_lvt [cell_leakage]
puts [format "cell leakage          %7.3f mW  %.3f mW with every SLVT cell as LVT, %.3f mW for the SLVT cells" \
    [expr {1e3 * $leakage_built}] [expr {1e3 * $leakage_lvt}] [expr {1e3 * ($leakage_built - $leakage_lvt)}]]

# ---- late cell derate at the slow corner -------------------------------------
# Read back from the timer through its own constraint writer, which joins
# the cell and net derates into one line where they are equal: the design's
# late cell derate must carry the OCV and the aging on top of each other.
set written [file join [setting PNR_DIR] check_cells.sdc]
write_sdc $written
set late ""
set channel [open $written]
while {[gets $channel line] >= 0} {
    if {[string match "set_timing_derate *" $line] && ![string match {*\[*} $line] &&
        [string match "* -late *" $line] && ![string match "* -net_delay *" $line]} {
        set late [lindex [split [string trim $line]] end]
    }
}
close $channel
file delete $written
set wanted [expr {1.0 + [setting OCV_DERATE] + [setting AGING_DERATE]}]
if {$late eq ""} {
    miss "the timer holds no late cell derate for the design"
} else {
    puts [format "late cell derate      %7.4f  wanted %.4f (OCV %s and aging %s)" $late $wanted \
        [setting OCV_DERATE] [setting AGING_DERATE]]
    if {abs($late - $wanted) > 1e-6} {
        miss [format "late cell derate %.4f, not %.4f" $late $wanted]
    }
}

# ---- utilization at the start of placement -----------------------------------
# Synthesized cells and macros over the core of the final layout.
set figures {}
set channel [open [setting CHECK_FLOORPLAN_FIGURES]]
foreach {name value} [read $channel] {
    dict set figures $name $value
}
close $channel
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set start [expr {100.0 * ([dict get $figures cell_area_um2] + [dict get $figures macro_area_um2]) / $core_area}]
puts [format "starting utilization  %7.2f%%  wanted %s%%" $start [setting CORE_UTILIZATION]]
if {abs($start - [setting CORE_UTILIZATION]) > 0.5} {
    miss [format "starting utilization %.2f%%, not %s%%" $start [setting CORE_UTILIZATION]]
}

if {$misses} {
    puts "check_cells: $misses rule(s) missed"
    exit 1
}
puts "check_cells: every rule met"
