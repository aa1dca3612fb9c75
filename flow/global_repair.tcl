source flow/corners.tcl
source flow/routing.tcl
read_db $build/global_route.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# Repair rounds on the final global routes
# On route-4 the routing stage's last repair_design found no pin within 20% of the slew limit, yet after the
# legalization and incremental route that followed it nine pins in the temporal unit stood over the limit, worst
# 537 ps at temporal/_1301_/B, on the net of an AO21x1 that crosses the temporal macros (30 fF). The incremental
# route changes the wires that each repair was judged on. This stage routes the stage's result again, and repeats
# repair and incremental route until the routes that detailed routing will follow have no pin over the limits and
# setup within its margin, for at most four rounds.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7*}]
set_placement_padding -global -left 1 -right 1
pin_access
global_route -congestion_iterations 50 -allow_congestion

# constraints on the routes' parasitics, as in the routing stage
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# the margins of the routing stage
set setup_margin 40
set hold_margin 15
set scan_hold_margin 5
set electrical_margin 20

for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -global_routing
    set_case_analysis 0 [get_ports scan_en]
    lassign [negative_slack max slow] setup_worst
    unset_case_analysis [get_ports scan_en]
    set electrical [electrical_violations]
    puts [format "round %d: %d pins over the slew or capacitance limit, setup %.1f ps" $round $electrical $setup_worst]
    if {$electrical == 0 && $setup_worst >= 0} break
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    estimate_parasitics -global_routing
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_margin -max_utilization 80 -skip_buffer_removal
    unset_case_analysis [get_ports scan_en]
    repair_hold $hold_margin $scan_hold_margin
    global_route -start_incremental
    detailed_placement
    file delete $build/congestion.rpt
    global_route -end_incremental -congestion_report_file $build/congestion.rpt
}
check_placement -verbose
write_db $build/global_repair.odb

set overflow [report_entries $build/congestion.rpt]
puts "congested regions after global routing: $overflow"

# The detailed routing stage starts only from a clean global route whose setup is within 5% of the period and
# with no pin over the electrical limits.
report_global_route $build/global_repair.status $overflow
