# ============================================================================
# metal_eco_wire.tcl : spare cells wired into the routed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

# ---- changes -----------------------------------------------------------------
set changes {}
set source_file [open [setting ECO_CHANGES]]
set line_number 0
while {[gets $source_file line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    set kind [lindex $words 0]
    if {$kind eq "gate" && [llength $words] % 2 == 0} {
        lappend changes $words
    } elseif {$kind eq "move" && [llength $words] == 4} {
        lappend changes $words
    } else {
        error "[setting ECO_CHANGES]:$line_number: cannot read '$line'"
    }
}
close $source_file

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        puts "new net $name"
    }
    return $net
}

proc find_iterm {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    return $iterm
}

set touched {}
proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::touched [$net getName]] < 0} {
        lappend ::touched [$net getName]
    }
}

# ---- spares --------------------------------------------------------------------
# A used spare leaves its cluster's tie net on every input; its output had
# no net.
set used {}
foreach change $changes {
    if {[lindex $change 0] ne "gate"} continue
    set name [lindex $change 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_spare $inst]} {
        error "$name is not a spare cell"
    }
    if {[lsearch -exact $used $name] >= 0} {
        error "$name is used twice"
    }
    lappend used $name
    $inst setDoNotTouch 0
    foreach {pin net_name} [lrange $change 2 end] {
        set iterm [find_iterm $name $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            touch $old
            set held [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $held
        }
        set net [find_net $net_name]
        $iterm connect $net
        touch $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "$name: input [[$iterm getMTerm] getName] left open"
        }
    }
}

# ---- loads moved -----------------------------------------------------------------
foreach change $changes {
    if {[lindex $change 0] ne "move"} continue
    lassign $change kind inst_name pin net_name
    set iterm [find_iterm $inst_name $pin]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        error "$inst_name/$pin has no net to leave"
    }
    touch $old
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}

# ---- nets left behind --------------------------------------------------------------
# Every touched net keeps one driver and at least one load.
foreach name $touched {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    incr loads [llength [$net getBTerms]]
    if {$drivers != 1 || $loads < 1} {
        flow_miss "net $name has $drivers drivers and $loads loads"
    }
}
foreach name $used {
    [$block findInst $name] setDoNotTouch 1
}
flow_fail "spare wiring"

# ---- wires of the touched nets -------------------------------------------------------
# The router lays them again; every other wire stays.
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set out [open [setting ECO_NETS] w]
puts $out [join [lsort $touched] \n]
close $out
set out [open [setting ECO_SPARES_USED] w]
puts $out [join [lsort $used] \n]
close $out
puts "ECO: [llength $used] spares used, [llength $touched] nets touched"


save_stage
