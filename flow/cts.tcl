source flow/corners.tcl
source flow/clock_sinks.tcl
read_db $build/place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# The platform's clock wire estimate (51 ohm/um) is a thin layer's. The tree is routed mostly on M5
# (19 ohm/um), and the stock figure made the tree deeper than it needs to be.
set_wire_rc -clock -layer M5

# The placed database holds only the LVT and RVT masters. SLVT is read here for the clock tree and for
# setup repair after it.
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7*}]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# clock gates
# The six gates are ICGx1 in the netlist, and each drives 600 to 1,750 sinks through a tree of its own.
# At x1 the gate alone took 60 to 80 ps. ICGx4_SL takes about 35, which the 350 ps insertion needs.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate_master
    }
}

# macro clock pins off the tree
# The tree builder gives macros a tree of their own under each gate and balances it against the flops
# only coarsely (the history macros came out 140 ps after the median flop). The macro clock pins are taken
# off their nets here and hung on the flops' tree once it is built.
set macro_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set macro_nets [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# clock tree
# The builder keeps its buffers off macros and placement blockages by default, so the tree runs round the
# north-east keep-out. SLVT buffers took the latest late latency from about 410 to 365 ps against LVT, for
# a few hundred cells. Leaf clusters are capped at 12 sinks and 30 um. With the builder's own clusters of
# up to 32 sinks, the leaves east of the temporal macros took 120 ps on global-route parasitics, and skew
# there was 100 ps against 75 on placement estimates.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 -repair_clock_nets

# registers left above the leaves
# The builder leaves a few registers far from any cluster on a net that also drives leaf buffers (the
# core reset synchronizer on route-2, at 140 ps of slew). Each goes onto a leaf net, and the stage stops if
# any register or macro clock pin still hangs above the leaves once the macros are on the tree.
lower_sinks $block 30.0 [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

# tree buffers sized for their loads
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The builder's BUFx24 leaves drive about 10 fF and took most of the clock network's power. The leaves and the
# buffers above them are sized down to half the 60 ps sink slew limit. A smaller leaf also loads the net above
# it with 1.2 fF in place of 2.35, which speeds that level.
size_tree $block [lmap size {4f 6f 8 10 12f 16f 24} {format BUFx%s_ASAP7_75t_SL $size}] 30.0 {1 2}

# macro clock pins onto the tree
# A macro clock pin loads 25 fF, as much as fifty flops, and slowed every flop on a leaf net it was hung on.
# Each macro therefore gets a buffer of its own beside its pin, fed from the net above one of the four leaf
# buffers nearest to it, or from the net above that. The new buffer is taken to be as fast as the buffer
# that the chosen net already feeds, and the net is chosen that brings the macro's internal clock closest
# to the middle of the flops' latencies. Distance is charged at 0.2 ps/um so that no long wire is drawn for
# a few ps. A further 100 ps are charged for landing in the outer twentieth of the flops' range at either
# end, where the macro would set the skew. An index macro hung at the latest flop's latency became the
# latest sink of the tree.
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match SDFH* $master]} {
                dict set leaves $net 1
            } elseif {[string match BUF* $master]} {
                set output [[$iterm getInst] getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict keys $leaves]
}

proc driver_arrival {net} {
    set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
    return [dict get [lindex [dict values [clock_arrival $driver]] 0] slow max]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flops [dict filter [sink_latencies clk] script {pin corners} {expr {![string match */macro/clk $pin]}}]
set late [lmap corners [dict values $flops] {dict get $corners slow max}]
set earliest [tcl::mathfunc::min {*}$late]
set latest [tcl::mathfunc::max {*}$late]
set target [expr {($earliest + $latest) / 2}]
puts [format "clk flops: late latency %.1f to %.1f ps at the slow corner" $earliest $latest]

set micron [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set index 0
dict for {name root} $macro_nets {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] -> x y
    set nearest {}
    foreach net [leaf_nets [$block findNet $root]] {
        lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
        lappend nearest [list $net [expr {hypot($driver_x - $x, $driver_y - $y) / $micron}]]
    }
    set candidates {}
    foreach pair [lrange [lsort -real -index 1 $nearest] 0 3] {
        set net [lindex $pair 0]
        foreach level {1 2} {
            set above [feeding_net $net]
            if {![llength $above]} break
            lassign $above buffer net_above
            lassign [$buffer getLocation] buffer_x buffer_y
            dict set candidates $net_above [list [driver_arrival $net] [expr {hypot($buffer_x - $x, $buffer_y - $y) / $micron}]]
            set net $net_above
        }
    }
    set insertion [dict get $sram_insertion_ps [[$inst getMaster] getName]]
    set best {}
    dict for {net estimate} $candidates {
        lassign $estimate arrival distance
        set arrival [expr {$arrival + $insertion}]
        set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
        if {abs($arrival - $target) > 0.45 * ($latest - $earliest)} {
            set cost [expr {$cost + 100}]
        }
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival $distance]
        }
    }
    lassign $best cost net arrival distance
    buffer_sink $block $buffer_master macro_$index $pin $net $x $y
    incr index
    puts [format "%-42s from %-40s %5.1f um, about %5.1f ps with insertion" $name [$net getName] $distance $arrival]
}

# own-buffer sinks, timed
raise_late_sinks $block 3
global_connect
check_leaf_sinks $block

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# scan chains again, in the order of the tree
source flow/restitch.tcl
estimate_parasitics -placement

# the tree and its gates must be in rows before timing repair sizes around them
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# setup repair in function, with scan_en held low as in that mode
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7*}]
# The margins are half of those at global route (flow/route.tcl), so that the routes start near them.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20 -max_utilization 75
unset_case_analysis [get_ports scan_en]

# Hold is repaired with scan_en free, so that shift paths get their buffers too. The fast corner binds.
repair_timing -hold -hold_margin 5 -max_utilization 80

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/cts.odb

# timing after the tree, in function at the slow corner and for hold at the fast one
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_negative_slack max slow
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1
report_negative_slack min fast
report_check_types -max_slew -max_capacitance -max_fanout -violators

set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    dict incr flavours [regsub {.*_ASAP7_75t_} [$master getName] {}]
}
set logic [tcl::mathop::+ {*}[dict values $flavours]]
puts "threshold mix of $logic cells: [join [lmap {flavour count} $flavours {format "%s %.1f%%" $flavour [expr {100.0 * $count / $logic}]}] {, }]"
