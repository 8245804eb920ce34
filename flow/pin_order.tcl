# ============================================================================
# pin_order.tcl : reader of the pin order file
# ============================================================================

# Returns {edge {{interface anchor ports} ..}} with buses expanded in the
# order written, a[3:0] as a[3] a[2] a[1] a[0].
proc read_pin_order {file} {
    set channel [open $file]
    set order {}
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set words [regexp -all -inline {\S+} $line]
        set edge [lindex $words 0]
        set name [lindex $words 1]
        set rest [lrange $words 2 end]
        if {$edge ni {south east north west}} {
            error "pin order: unknown edge $edge"
        }
        set anchor ""
        if {[lindex $rest 0] eq "centre"} {
            set anchor centre
            set rest [lrange $rest 1 end]
        }
        set ports {}
        foreach word $rest {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base from to]} {
                set step [expr {$from > $to ? -1 : 1}]
                for {set bit $from} {$bit != $to + $step} {incr bit $step} {
                    lappend ports "$base\[$bit\]"
                }
            } else {
                lappend ports $word
            }
        }
        dict lappend order $edge [list $name $anchor $ports]
    }
    close $channel
    return $order
}
