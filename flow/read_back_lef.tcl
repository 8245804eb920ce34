# ============================================================================
# read_back_lef.tcl : abstract against the final layout and pin order
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] pin_order.tcl]

set lines  {}
set misses {}
proc miss {text} {
    lappend ::misses $text
}

# ---- abstract ----------------------------------------------------------------
# The abstract is read as a library beside the layout it was written from.
set lef_file [setting READ_BACK_LEF]
read_lef $lef_file
set master [[ord::get_db] findMaster [setting TOP]]
if {$master eq "NULL"} {
    error "[file tail $lef_file] holds no macro [setting TOP]"
}

# ---- outline -----------------------------------------------------------------
set die    [$block getDieArea]
set width  [$master getWidth]
set height [$master getHeight]
lappend lines [format "%-28s %10s %10s" "" "LEF" "layout"]
lappend lines [format "%-28s %10.3f %10.3f" "width (um)" [to_um $width] [to_um [$die dx]]]
lappend lines [format "%-28s %10.3f %10.3f" "height (um)" [to_um $height] [to_um [$die dy]]]
if {$width != [$die dx] || $height != [$die dy]} {
    miss [format "SIZE %.3f x %.3f is not the die %.3f x %.3f" [to_um $width] [to_um $height] \
        [to_um [$die dx]] [to_um [$die dy]]]
}
lassign [$master getOrigin] origin_x origin_y
if {$origin_x != 0 || $origin_y != 0} {
    miss "ORIGIN is [to_um $origin_x] [to_um $origin_y], not 0 0"
}

# ---- pins of the abstract ----------------------------------------------------
# Each pin's shapes as {layer xMin yMin xMax yMax} in the abstract's frame,
# and the edge that its shapes touch.
proc pin_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

proc pin_edge {shapes width height} {
    set edges {}
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$y0 == 0}       { lappend edges south }
        if {$y1 == $height} { lappend edges north }
        if {$x0 == 0}       { lappend edges west }
        if {$x1 == $width}  { lappend edges east }
    }
    return [lsort -unique $edges]
}

set lef_signal {}
set lef_supply {}
foreach mterm [$master getMTerms] {
    set shapes [pin_shapes $mterm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set lef_supply [$mterm getName] [list [$mterm getSigType] $shapes]
    } else {
        dict set lef_signal [$mterm getName] $shapes
    }
}

# ---- the same pins in the layout -----------------------------------------------
proc layout_shapes {bterm} {
    global die
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
    }
    return [lsort $shapes]
}

set layout_signal {}
set layout_supply {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set layout_supply [$bterm getName] [list [$bterm getSigType] [layout_shapes $bterm]]
    } else {
        dict set layout_signal [$bterm getName] [layout_shapes $bterm]
    }
}

# ---- names, edges and order against the pin order file -------------------------
set order  [read_pin_order [setting READ_BACK_PINS]]
set listed {}
dict for {edge entries} $order {
    foreach entry $entries {
        foreach port [lindex $entry 2] {
            dict set listed $port $edge
        }
    }
}

set missing    {}
set unlisted   {}
set wrong_edge {}
set wrong_shape {}
dict for {port edge} $listed {
    if {![dict exists $lef_signal $port]} {
        lappend missing $port
        continue
    }
    set shapes [dict get $lef_signal $port]
    set edges  [pin_edge $shapes $width $height]
    if {$edges ne [list $edge]} {
        lappend wrong_edge "$port on '[join $edges {, }]', listed $edge"
    }
}
dict for {port shapes} $lef_signal {
    if {![dict exists $listed $port]} {
        lappend unlisted $port
    }
    if {![dict exists $layout_signal $port]} {
        lappend wrong_shape "$port is not a pin of the layout"
    } elseif {$shapes ne [dict get $layout_signal $port]} {
        lappend wrong_shape "$port: LEF {$shapes}, layout {[dict get $layout_signal $port]}"
    }
}
dict for {port shapes} $layout_signal {
    if {![dict exists $lef_signal $port]} {
        lappend wrong_shape "$port of the layout is not in the LEF"
    }
}

# Along each edge the listed order runs west to east or south to north.
set out_of_order {}
dict for {edge entries} $order {
    set last -1
    foreach entry $entries {
        foreach port [lindex $entry 2] {
            if {![dict exists $lef_signal $port]} continue
            lassign [lindex [dict get $lef_signal $port] 0] layer x0 y0
            set along [expr {$edge in {south north} ? $x0 : $y0}]
            if {$along <= $last} {
                lappend out_of_order "$port on the $edge edge"
            }
            set last [expr {max($last, $along)}]
        }
    }
}

# ---- supply pins ---------------------------------------------------------------
set wrong_supply {}
dict for {name entry} $layout_supply {
    if {![dict exists $lef_supply $name]} {
        lappend wrong_supply "$name is not in the LEF"
    } elseif {[dict get $lef_supply $name] ne $entry} {
        lappend wrong_supply "$name differs in use or shapes"
    }
}
dict for {name entry} $lef_supply {
    if {![dict exists $layout_supply $name]} {
        lappend wrong_supply "$name of the LEF is not in the layout"
    }
}

# ---- summary -------------------------------------------------------------------
proc count_layers {pins} {
    set counts {}
    dict for {name shapes} $pins {
        foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {
            dict incr counts $layer
        }
    }
    return [join [lmap {layer count} $counts {format "%s %d" $layer $count}] ", "]
}

lappend lines ""
lappend lines [format "%-28s %10d" "signal pins in the LEF" [dict size $lef_signal]]
lappend lines [format "%-28s %10d" "ports in the pin order" [dict size $listed]]
lappend lines [format "%-28s %10d" "signal pins of the layout" [dict size $layout_signal]]
lappend lines [format "%-28s %10s" "signal pins by layer" [count_layers $lef_signal]]
lappend lines [format "%-28s %10s" "supply pins" [join [lsort [dict keys $lef_supply]] ", "]]
lappend lines ""
foreach {label found} [list \
        "listed, not in the LEF"           $missing \
        "in the LEF, not listed"           $unlisted \
        "on another edge than listed"      $wrong_edge \
        "out of the listed order"          $out_of_order \
        "shape or layer unlike the layout" $wrong_shape \
        "supply pins unlike the layout"    $wrong_supply] {
    lappend lines [format "%-34s %4d" $label [llength $found]]
    foreach item [lrange $found 0 9] {
        lappend lines "    $item"
    }
    if {[llength $found] > 10} {
        lappend lines "    and [expr {[llength $found] - 10}] more"
    }
    if {[llength $found]} {
        miss "[llength $found] pin(s) $label"
    }
}

# ---- section -------------------------------------------------------------------
set section [setting READ_BACK_SECTION]
set out [open $section.new w]
puts $out "LEF abstract [file tail $lef_file] against the final layout and [file tail [setting READ_BACK_PINS]]"
puts $out ""
puts $out [join $lines \n]
puts $out ""
foreach text $misses {
    puts $out "MISS: $text"
}
puts $out [expr {[llength $misses] ? "RESULT lef: [llength $misses] miss(es)" : "RESULT lef: pass"}]
close $out
file rename -force $section.new $section
