# ============================================================================
# spares.tcl : spare cell clusters for metal-only fixes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] spare_sites.tcl]

# ---- lattice of cluster sites --------------------------------------------------
# Sites lie on a lattice over the core at the dense pitch. Every second site
# in each direction is a base site and always gets a cluster; the sites
# between them get one only where the units most likely to need a fix have
# registers around them. A site that falls where spares may not stand moves
# to the nearest free point within half the dense pitch, or is dropped.
set pitch    [setting SPARE_PITCH]
set core     [$block getCoreArea]
set core_lx  [to_um [$core xMin]]
set core_ly  [to_um [$core yMin]]
set width    [to_um [$core dx]]
set height   [to_um [$core dy]]
set columns  [odd_count [expr {ceil($width / $pitch)}]]
set rows     [odd_count [expr {ceil($height / $pitch)}]]
set step_x   [expr {$width / $columns}]
set step_y   [expr {$height / $rows}]

set dense_registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    set name [string map {\\ ""} [$inst getName]]
    foreach unit [setting SPARE_DENSE_UNITS] {
        if {[string match $unit.* $name]} {
            lassign [center_of $inst] x y
            lappend dense_registers [list $x $y]
        }
    }
}

proc registers_near {x y half_x half_y} {
    set count 0
    foreach point $::dense_registers {
        lassign $point px py
        if {abs($px - $x) <= $half_x && abs($py - $y) <= $half_y} {
            incr count
        }
    }
    return $count
}

set sites {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_lx + ($column + 0.5) * $step_x}]
        set y [expr {$core_ly + ($row + 0.5) * $step_y}]
        set base [expr {$column % 2 == 0 && $row % 2 == 0}]
        if {!$base && [registers_near $x $y [expr {$step_x / 2}] [expr {$step_y / 2}]] < [setting SPARE_DENSE_REGISTERS]} {
            continue
        }
        set free [free_point $x $y [expr {$pitch / 2.0}]]
        if {$free eq ""} {
            puts [format "spares: no free point near the %s site at %.1f %.1f" [expr {$base ? "base" : "dense"}] $x $y]
            continue
        }
        lassign $free fx fy
        set crowded 0
        foreach site $sites {
            if {abs([lindex $site 0] - $fx) + abs([lindex $site 1] - $fy) < $pitch / 2.0} {
                set crowded 1
            }
        }
        if {$crowded} {
            puts [format "spares: the site at %.1f %.1f lies within half a pitch of another and is dropped" $fx $fy]
            continue
        }
        lappend sites [list $fx $fy [expr {$base ? "base" : "dense"}]]
    }
}

# ---- clusters ------------------------------------------------------------------
# Each cluster holds the mix, tied low through its own tie cell, with its
# outputs open. The cells start in a row of their own at the site and are
# legalized with the rest by the repair stage.
set flavour [setting SPARE_FLAVOUR]
set mix     [setting SPARE_MIX]
set tie     [[ord::get_db] findMaster [setting SPARE_TIE]$flavour]
set clock   [[$block findBTerm clk] getNet]

proc spare_cell {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "the kit has no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [um $x] [um $y]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    return $inst
}

set report [open [setting PNR_DIR]/reports/spare_clusters.txt w]
puts $report [format "%-8s %8s %8s  %-5s  %s" cluster x_um y_um kind cells]
set index 0
foreach site [lsort -real -index 1 [lsort -real -index 0 $sites]] {
    lassign $site x y kind
    set prefix [format "spare_%02d" $index]
    set tie_inst [spare_cell [$tie getName] ${prefix}_tie [expr {$x - [setting SPARE_CLUSTER_WIDTH] / 2.0}] \
        [expr {$y + [setting SPARE_CLUSTER_HEIGHT] / 2.0}]]
    set tie_net  [odb::dbNet_create $block ${prefix}_tie_lo]
    [lindex [lmap iterm [$tie_inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }] 0] connect $tie_net
    $tie_inst setDoNotTouch 1

    set row_width [setting SPARE_CLUSTER_WIDTH]
    set row_height [to_um [$tie getHeight]]
    set start_x [expr {$x - $row_width / 2.0}]
    set cell_x $start_x
    set cell_y [expr {$y - [setting SPARE_CLUSTER_HEIGHT] / 2.0}]
    set cells 1
    foreach {type count} $mix {
        for {set number 0} {$number < $count} {incr number} {
            set master [[ord::get_db] findMaster $type$flavour]
            if {$master eq "NULL"} {
                error "the kit has no cell $type$flavour"
            }
            set cell_width [to_um [$master getWidth]]
            if {$cell_x + $cell_width > $start_x + $row_width} {
                set cell_x $start_x
                set cell_y [expr {$cell_y + $row_height}]
            }
            set inst [spare_cell $type$flavour ${prefix}_${type}_$number $cell_x $cell_y]
            set cell_x [expr {$cell_x + $cell_width}]
            incr cells
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock
                } else {
                    $iterm connect $tie_net
                }
            }
            # The tree builder connects flip-flops to its leaves, so a spare
            # flip-flop is held only from the clock tree stage on.
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
        }
    }
    $tie_net setDoNotTouch 1
    puts $report [format "%-8s %8.2f %8.2f  %-5s  %d" $prefix $x $y $kind $cells]
    incr index
}
close $report
puts "spares: $index clusters"

set clusters [odb::dbIntProperty_find $block spare_clusters]
if {$clusters eq "NULL"} {
    odb::dbIntProperty_create $block spare_clusters $index
} else {
    $clusters setValue $index
}

# ---- supply ------------------------------------------------------------------
global_connect
check_supply
flow_fail "spare cells"

save_stage
