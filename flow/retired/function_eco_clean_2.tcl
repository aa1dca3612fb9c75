# Retired: the functional ECO's clean step of eco-2 (clean-2), which release 1.3's layout no longer uses. It is kept
# outside the build and CI; it runs in the ECO stage at commit ab13b79, whose make rule reads flow/function_eco_clean.tcl.
#
# Markers that the held route of the functional ECO could not clear
# The router of flow/function_eco.tcl cannot move a held wire, so a new wire that can only pass where a held one lies
# stays a marker. This session reads the held route's database, and if it has markers, it routes again with the
# wires held as before but for the nets that the markers name, which the router may then move. The router keeps
# state from a session with special nets that stops it in a second run (DRT-0218), so this runs in a session of its
# own.
source flow/setup.tcl
source flow/routing.tcl
source flow/held_wires.tcl
read_db $build/eco_held.odb
set block [ord::get_db_block]
set markers [report_entries $build/eco_held_drc.rpt]
set unrouted [unrouted_nets $block]
if {[llength $unrouted]} {
    error "the held route left [llength $unrouted] nets without wires, first [lindex $unrouted 0]"
}
if {$markers} {
    # the nets that the markers name, beside the ECO's own nets, are left free
    set free {}
    set stream [open $build/eco_nets.txt]
    foreach name [split [string trim [read $stream]] "\n"] {
        dict set free $name 1
    }
    close $stream
    set stream [open $build/eco_held_drc.rpt]
    foreach name [regexp -all -inline {net:(\S+)} [read $stream]] {
        if {[string match net:* $name]} continue
        if {![dict exists $free $name]} {
            puts "left free for the held route's marker: $name"
        }
        dict set free $name 1
    }
    close $stream
    puts "the held route left $markers markers: routed again with every other net held"
    set_routing_layers -signal M2-M7 -clock M6-M7
    set held [hold_wires $block $free]
    file delete {*}[glob -nocomplain $build/eco_route_drc.rpt*]
    detailed_route -output_drc $build/eco_route_drc.rpt -droute_end_iter 33 -verbose 1
    release_wires $held
    set markers [report_entries $build/eco_route_drc.rpt]
    set unrouted [unrouted_nets $block]
}
puts "router markers after the ECO: $markers, nets without wires: [llength $unrouted]"
if {$markers || [llength $unrouted]} {
    error "the ECO's routes left $markers markers and [llength $unrouted] nets without wires"
}
write_db $build/eco_route.odb
