set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
source flow/read_corner.tcl
source flow/tree_paths.tcl
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set session $::env(SESSION)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set work $::env(WORK)
set name prefetch_coordinator_[string tolower $corner]
set results [open $work/${session}_$name.txt w]

proc report_port_slacks {} {
    global results
    global work
    set groups [open $work/port_groups.txt]
    set lines [split [string trim [read $groups]] "\n"]
    close $groups
    foreach line $lines {
        lassign $line group direction patterns
        set ports [get_ports $patterns]
        foreach side {max min} {
            if {$direction eq "in"} {
                set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            }
            set worst ""
            foreach end $ends {
                if {[$end is_path_delay]} continue
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            puts $results [format "slack %s %s %s" $group $side [expr {$worst eq "" ? "none" : [format %.2f $worst]}]]
        }
    }
}

switch $session {
    flat {
        read_corner $corner
        read_db $build/final.odb

        # the constraints as the models were written from them, clock pins driven ideally
        rename set_driving_cell constraints_driving_cell
        proc set_driving_cell {args} {}
        set ::clock_tree_built 1
        read_spef $handoff/$name.spef
        read_sdc $::env(SDC)
        read_spef $handoff/$name.spef
        write_sdc -no_timestamp $work/flat_$name.sdc

        # Budgets count from the clock at a reference register. Its late latency is used for -max delays and
        # its early latency for -min, with no pessimism removed against the capturing register.
        sta::worst_slack_cmd max
        sta::worst_slack_cmd min
        foreach {key pin} [array get ::clock_arrival::chosen] {
            lassign [split $key ,] clock label
            set vertex [lindex [$pin vertices] 0]
            foreach side {max min} {
                set latency($side) ""
                dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
                    if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
                        set latency($side) [sta::time_sta_ui $time]
                    }
                }
                if {$latency($side) eq ""} {
                    error "no $side latency at the reference register $label"
                }
            }
            puts $results [format "reference %s %s %.3f %.3f" $clock $label $latency(max) $latency(min)]
        }
        report_port_slacks

        # The clock pins' insertion, nominal as the models carry it: each clock's earliest and latest sink,
        # macro pins with the internal insertion of their views.
        unset_timing_derate
        source $build/views/insertion.tcl
        dict for {clock edges} [sink_tree_paths $sram_insertion_ps] {
            dict for {rf sides} $edges {
                dict for {side found} $sides {
                    lassign $found sink_latency pin_arrival sink
                    puts $results [format "tree %s %s %s %.5f %s" $clock $rf $side $sink_latency $sink]
                }
            }
        }
    }
    model {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        read_lef $handoff/prefetch_coordinator.lef
        read_liberty $handoff/$name.lib
        read_liberty -min $handoff/${name}_min.lib
        read_verilog $work/model_top.v
        link_design model_top
        read_sdc $work/model_$name.sdc
        report_port_slacks
    }
    default {
        error "unknown session $session"
    }
}
close $results
