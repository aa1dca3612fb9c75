set block [ord::get_db_block]
set core_chains 8
source flow/scan_procs.tcl

# Flops are ordered in bands from west to east, each band going north on its west half and south on
# its east half, so that a chain starts and ends near the south edge where its ports are.
proc serpentine {insts bands} {
    set ordered {}
    set by_x [lsort -integer -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts]
    set size [expr {double([llength $by_x]) / $bands}]
    for {set band 0} {$band < $bands} {incr band} {
        set slice [lrange $by_x [expr {round($band * $size)}] [expr {round(($band + 1) * $size) - 1}]]
        set half [expr {[llength $slice] / 2}]
        set by_y {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}}
        lappend ordered {*}[lsort -command $by_y [lrange $slice 0 [expr {$half - 1}]]]
        lappend ordered {*}[lsort -decreasing -command $by_y [lrange $slice $half end]]
    }
    return $ordered
}

proc stitch {chain scan_in scan_out} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_in] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $scan_in]
        [$block findBTerm $scan_in] connect $net
    }
    foreach inst $chain {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }

    # The output port leaves its stand-in, a tie cell or a buffer of one, for the last flop's net.
    set port [$block findBTerm $scan_out]
    set stand_in [$port getNet]
    $port disconnect
    $port connect $net
    if {$stand_in ne "NULL"} {
        set name [$stand_in getName]
        remove_constant $stand_in
        # Synthesis can share the tie with other logic, which then keeps it. The net is renamed, because a
        # net named after the port drives the port in a written netlist.
        set shared [$block findNet $name]
        if {$shared ne "NULL" && $name eq $scan_out} {
            $shared rename ${name}_tie
        }
    }
}

# A stand-in's constant and buffers go once nothing else reads them.
proc remove_constant {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIELO* $master]} {
            odb::dbInst_destroy $inst
        } elseif {[string match BUF* $master]} {
            set upstream [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            remove_constant $upstream
        } else {
            error "[$net getName] is driven by [$inst getName] ($master), not by a constant"
        }
    }
    odb::dbNet_destroy $net
}

# flops by clock, traced through the clock gates
set flops_on {clk {} ring_clk {}}
foreach clock {clk ring_clk} {
    foreach cell [all_registers -edge_triggered -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isBlock]} {
            dict lappend flops_on $clock $inst
        }
    }
}
set core_flops [dict get $flops_on clk]
set ring_flops [dict get $flops_on ring_clk]
set flops [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^SDFH}]]
if {[llength $core_flops] + [llength $ring_flops] != $flops} {
    error "[llength $core_flops] flops on clk and [llength $ring_flops] on ring_clk, of $flops scan flops"
}

# core chains, cut where no first stage would end one
set ordered [pair_synchronizers [serpentine $core_flops $core_chains]]
set size [expr {double([llength $ordered]) / $core_chains}]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {$chain == $core_chains - 1 ? [llength $ordered] - 1 : round(($chain + 1) * $size) - 1}]
    if {[string match *first_stage* [[lindex $ordered $end] getName]]} {
        incr end
    }
    set members [lrange $ordered $start $end]
    stitch $members "scan_in\[$chain\]" "scan_out\[$chain\]"
    puts "scan: chain $chain, [llength $members] flops"
    set start [expr {$end + 1}]
}

# ring chain
set ring_chain [pair_synchronizers [serpentine $ring_flops 1]]
stitch $ring_chain ring_scan_in ring_scan_out
puts "scan: ring chain, [llength $ring_chain] flops"
