source flow/corners.tcl
source flow/routing.tcl
read_db $build/cts.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# global routing
# Signals and the tree stay on M2 to M7. M8 and M9 carry the power straps alone.
# The router keeps the clock range for the nets of the tree above its leaves, the ports' nets among them; the
# leaf nets route as signals. On M4 and M5, route-10's port net ran 167 um from the pin on the south edge to
# the root buffer and took 65 to 75 ps at SS, and the root 44 ps more behind that slow edge. M6 and M7 have
# about 0.6 times the resistance of M4 and M5 (the platform's RC figures). Twice the least width, which would
# halve it, is not a width that the rules allow (each layer's width table), and the router left hundreds of
# rect-only markers with it (route-12, stopped).
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
file delete $build/congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt -allow_congestion -verbose

# The constraints are read once the routes are estimated. Their port budgets count from the register nearest
# the mean clock arrival, chosen when they are read: read on a database without parasitics, they took the
# core reset synchronizer's first stage, which the extracted routes put 40 ps after the fast corner's mean
# (route-8), so the flow's hold on input ports was 40 ps better than sign-off's.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# repair on the global routes
# The fanout trees that repair_design built at placement (BUFx2 driving 24 loads) were 120 to 170 ps a stage
# on these parasitics, and the hold buffers lengthened the nets they sit on.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7*}]
set_placement_padding -global -left 1 -right 1

# Margins against the extracted routes. On route-1, repaired to margins of 0 and 5 ps here, sign-off read
# setup 46 ps worse than the global routes (-61.0 against -15.2 ps at SS), hold 10 ps worse (-5.1 ps at FF)
# and 126 pins up to 18% over the 320 ps slew limit (run signoff-1). Setup is repaired to 40 ps, hold to
# 15 ps, scan hops to 5 ps, and slew and capacitance to 20% inside their limits.
set setup_margin 40
set hold_margin 15
set scan_hold_margin 5
set electrical_margin 20

estimate_parasitics -global_routing
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -max_utilization 80 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_hold $hold_margin $scan_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold buffers and the detours of the incremental routes left some scan-enable and select nets in the
# temporal unit 80 ps over the 320 ps slew limit, and legalization moved cells up to 27 um, which cost one
# scan hop 15 ps of hold. A second round of repair on the new routes takes both back.
estimate_parasitics -global_routing
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -max_utilization 80 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_hold $hold_margin $scan_hold_margin

# On route-3, setup repair in the second round left 14 pins over the slew limit, worst 457 ps at
# temporal/_1359_/A, whose AO21x1 drove bank_read_data[119] 56 um across the temporal macros without a
# buffer. Setup repair keeps the buffers that repair_design placed, and a last electrical repair follows the
# last timing repair.
estimate_parasitics -global_routing
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
global_route -start_incremental
detailed_placement
file delete $build/congestion.rpt
global_route -end_incremental -congestion_report_file $build/congestion.rpt
check_placement -verbose
write_db $build/global_route.odb

set overflow [report_entries $build/congestion.rpt]
puts "congested regions after global routing: $overflow"

# The detailed routing stage starts only from a clean global route whose setup is within 5% of the period.
report_global_route $build/global_route.status $overflow
