# Earliest and latest nominal latency of each clock's register and macro clock pins, for each edge, as
# {clock {rise|fall {min|max {latency arrival sink}}}}: the arrival at the pin less the edge's time, and the
# latency that adds a macro's internal insertion from its view (insertion.tcl). Every sink must follow its
# clock's edge, since the model has positive-unate tree paths only.
proc sink_tree_paths {insertion_ps} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        set internal [expr {[dict exists $insertion_ps $master] ? [dict get $insertion_ps $master] : 0}]
        set vertex [lindex [$pin vertices] 0]
        foreach rf {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $rf $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock edge]} continue
                    if {[dict get {^ rise v fall} $edge] ne $rf} {
                        error "[get_full_name $pin] takes the inverse of $clock"
                    }
                    set arrival [sta::time_sta_ui [$path arrival]]
                    if {$rf eq "fall"} {
                        set arrival [expr {$arrival - [get_property [get_clocks $clock] period] / 2.0}]
                    }
                    set latency [expr {$arrival + $internal}]
                    if {[dict exists $found $clock $rf $side]} {
                        set best [lindex [dict get $found $clock $rf $side] 0]
                        if {$side eq "min" ? $latency >= $best : $latency <= $best} continue
                    }
                    dict set found $clock $rf $side [list $latency $arrival [get_full_name $pin]]
                }
                $paths finish
            }
        }
    }
    return $found
}
