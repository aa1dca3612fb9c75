source flow/corners.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# parasitics of the detailed routes
# The platform has one set of extraction rules, so both corners read the same parasitics.
proc extract {name} {
    global build platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/$name.spef
    }
}
define_process_corner -ext_model_index 0 X
extract eco_before

set_case_analysis 0 [get_ports scan_en]
report_negative_slack max slow
unset_case_analysis [get_ports scan_en]
report_negative_slack min fast
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair on the extracted routes
# Only the nets that repair touches are routed again. Repair keeps to the cells' own flavours and to the
# margins of the global route stage.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7*}]
set_placement_padding -global -left 1 -right 1
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        dict set states [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
    }
    return $states
}
set before [cell_states]
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -max_utilization 80
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_utilization 80
detailed_placement
check_placement -verbose

# The router keeps the wires of a net whose pins moved, so every net of a new, moved, resized or removed
# cell loses its wires and is routed again.
set after [cell_states]
set touched {}
dict for {name state} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $state 0 2]} {
        foreach net [lindex $state 3] { dict set touched $net 1 }
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        foreach net [lindex $state 3] { dict set touched $net 1 }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "cells changed by the repair: [llength [dict keys $touched]] nets touched, $rerouted unrouted again"
global_route -end_incremental

file delete $build/eco_drc.rpt
# The first pass left a few markers that later iterations did not clear, so the repair's routing is bounded
# to 12 iterations and reports what it leaves.
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 12 -verbose 1
set markers 0
if {[file exists $build/eco_drc.rpt]} {
    set report [open $build/eco_drc.rpt]
    set markers [llength [regexp -all -inline -line {^violation type:} [read $report]]]
    close $report
}
puts "router markers after the repair: $markers"
write_db $build/eco.odb

# timing after the repair, on extracted routes
extract eco_after
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1
report_negative_slack max slow
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_negative_slack min fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
