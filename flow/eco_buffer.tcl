# Hold buffers on the routed layout: the choice and the check
# The threshold swaps of flow/eco.tcl cannot mend a hold miss whose only cell is already RVT, such as a scan
# input's port buffer driving a long wire to a flop's SI pin (route-11: -0.6 ps at FF on scan_in[3] after the
# swaps; with one buffer here, eco-trial-2 met setup and hold). Such an endpoint gets a buffer of its own beside its pin, made and routed by flow/eco_buffer_apply.tcl.
# With STEP=choose this session reads the swapped layout and lists the endpoints; with STEP=check it reads
# the buffered layout and stops on any endpoint that still misses setup or hold.
set step $::env(STEP)
if {$step eq "choose"} {
    set eco_input eco.odb
} elseif {$step eq "check"} {
    set eco_input eco_buffer.odb
} else {
    error "STEP is choose or check, not $step"
}
set eco_spef eco_buffer_$step.spef
source flow/eco_timing.tcl
report_state "of $eco_input in"

if {$step eq "check"} {
    set_case_analysis 0 [get_ports scan_en]
    lassign [negative_slack max slow] setup_worst
    unset_case_analysis [get_ports scan_en]
    set misses [hold_misses 0.0]
    foreach path_end $misses {
        puts [format "hold miss %.1f ps at %s" [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
    }
    if {$setup_worst < 0 || [llength $misses]} {
        error "buffered layout: setup $setup_worst ps at SS, [llength $misses] hold endpoints under 0 ps at FF"
    }
    puts "buffered layout: setup and hold met"
} else {

# choice
# The swaps aim at 2 ps of hold; a buffer goes only where an endpoint stays under 0 ps with the fast-only port
# budgets, since the buffers' routes rerun the router over the whole layout (22 minutes on 8 threads). A
# buffer delays the data by 10 to 20 ps at FF and 20 to 35 at SS with its wire, so an endpoint gets one only
# where its setup slack, with scan_en free, keeps 60 ps after it.
set hold_margin 0.0
set setup_room 60
# The misses are read out before the setup slacks are asked for, which times the design again and frees the
# paths that were found.
set misses {}
foreach path_end [hold_misses $hold_margin] {
    lappend misses [list [$path_end pin] [sta::time_sta_ui [$path_end slack]]]
}
set endpoints {}
foreach miss $misses {
    lassign $miss pin hold
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < $setup_room} {
        error [format "hold miss %.1f ps at %s leaves no room for a buffer: setup slack %s ps" $hold $name $setup]
    }
    puts [format "hold miss %.1f ps at %s, setup slack %.1f ps: buffered" $hold $name $setup]
    lappend endpoints $name
}
set list [open $build/eco_buffers.txt w]
foreach name [lsort -unique $endpoints] {
    puts $list $name
}
close $list
puts "endpoints to buffer: [llength [lsort -unique $endpoints]]"
}
