# entries of a router report, each opened by a violation line; no report means none
proc report_entries {report_file} {
    if {![file exists $report_file]} {
        return 0
    }
    set report [open $report_file]
    set count [llength [regexp -all -inline -line {^violation type:} [read $report]]]
    close $report
    return $count
}

# signal nets with two or more pins and no wires
proc unrouted_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Timing on the global routes, in function at the slow corner and for hold at the fast one, and the status
# that the next stage reads before it starts.
proc report_global_route {status_file overflow} {
    estimate_parasitics -global_routing
    set_case_analysis 0 [get_ports scan_en]
    report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
    lassign [negative_slack max slow] setup_worst
    report_negative_slack max slow
    unset_case_analysis [get_ports scan_en]
    report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
    report_negative_slack min fast
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set electrical [electrical_violations]
    puts "pins over the slew or capacitance limit: $electrical"

    set status [open $status_file w]
    puts $status "overflow $overflow"
    puts $status "setup_worst $setup_worst"
    puts $status "electrical $electrical"
    puts $status "period [get_property [get_clocks clk] period]"
    close $status
}

# Hold repair to two margins. Scan hops are short and local, so their hold on extracted routes follows the
# global-route estimate, and they take the small margin. Every other endpoint takes the large one first, with
# the scan-in pins set aside, and the second pass then mends only what lies under the small margin.
proc repair_hold {margin scan_margin} {
    set scan_pins [get_pins -hierarchical */SI]
    set_false_path -hold -to $scan_pins
    repair_timing -hold -hold_margin $margin -max_utilization 80
    unset_path_exceptions -hold -to $scan_pins
    repair_timing -hold -hold_margin $scan_margin -max_utilization 80
}
