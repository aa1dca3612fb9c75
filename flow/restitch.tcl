source flow/scan_procs.tcl
set block [ord::get_db_block]
set core_chains 8

# Latency of each register at the fast corner, midway between early and late, read from the leaf nets of
# the built tree. Hold binds at the fast corner.
proc leaf_latencies {block clock} {
    set latencies {}
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set leaves [[$inst findITerm CLK] getNet] 1
        }
    }
    foreach net [dict keys $leaves] {
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            set arrival [clock_arrival $pin]
            if {![dict exists $arrival $clock fast]} continue
            set fast [dict get $arrival $clock fast]
            dict set latencies [$inst getName] [expr {([dict get $fast min] + [dict get $fast max]) / 2}]
        }
    }
    return $latencies
}

# Flops in the order of a walk down the tree. The branches below each net are taken latest first, and the
# flops of a leaf latest first, so that most hops go from a later clock to an earlier one.
proc tree_order {net latencies} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[dict exists $latencies [$inst getName]]} {
            lappend flops [list $inst [dict get $latencies [$inst getName]]]
        }
    }
    set ordered [lmap pair [lsort -real -decreasing -index 1 $flops] {lindex $pair 0}]
    set branches {}
    foreach cell [tree_loads $net] {
        set below [tree_order [[$cell getFirstOutput] getNet] $latencies]
        if {![llength $below]} continue
        set mean [expr {[tcl::mathop::+ {*}[lmap inst $below {dict get $latencies [$inst getName]}]] / [llength $below]}]
        lappend branches [list $below $mean]
    }
    foreach branch [lsort -real -decreasing -index 1 $branches] {
        lappend ordered {*}[lindex $branch 0]
    }
    return $ordered
}

# The earliest flops of the whole tree lead the chains, so that the scan inputs hold at the ports without
# delay. Each chain's first hop, from its leader into later flops, takes the delay inside the block instead.
proc leaders {chain latencies count} {
    set candidates {}
    foreach inst $chain {
        set name [$inst getName]
        if {[string match *first_stage* $name] || [string match *sync_out* $name]} continue
        lappend candidates [list $inst [dict get $latencies $name]]
    }
    return [lmap pair [lrange [lsort -real -index 1 $candidates] 0 [expr {$count - 1}]] {lindex $pair 0}]
}

# latencies, read before the old chains come off
set latencies [leaf_latencies $block clk]
set ring_latencies [leaf_latencies $block ring_clk]

# old chains off
set old_nets {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} {
            dict set old_nets [[$input getNet] getName] 1
        }
        $input disconnect
    }
}

# Buffers that served the old hops alone go, apart from the ports' own buffers.
set removed 0
set queue [dict keys $old_nets]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    lappend queue [$input getName]
}
puts "scan: old chains taken off, $removed buffers removed"

# the net that a chain's first scan-in pin joins, behind the port's buffer when it has one
proc head_net {block port} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc link {block chain scan_in scan_out} {
    set net [head_net $block $scan_in]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }
    set port_net [[$block findBTerm $scan_out] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $net
    } else {
        set port [$block findBTerm $scan_out]
        $port disconnect
        $port connect $net
    }
}

# core chains
set ordered [pair_synchronizers [tree_order [[$block findBTerm clk] getNet] $latencies]]
if {[llength $ordered] != [dict size $latencies]} {
    error "the tree walk reached [llength $ordered] of [dict size $latencies] flops on clk"
}
set heads [leaders $ordered $latencies $core_chains]
set ordered [lmap inst $ordered {if {$inst in $heads} continue; set inst}]
set size [expr {double([llength $ordered]) / $core_chains}]
set start 0
set parts {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {$chain == $core_chains - 1 ? [llength $ordered] - 1 : round(($chain + 1) * $size) - 1}]
    if {[string match *first_stage* [[lindex $ordered $end] getName]]} {
        incr end
    }
    lappend parts [lrange $ordered $start $end]
    set start [expr {$end + 1}]
}

# Leaders, chains and ports are matched from west to east.
proc x_of {object} {
    return [lindex [$object getLocation] 0]
}
proc centre_x {insts} {
    return [expr {[tcl::mathop::+ {*}[lmap inst $insts {x_of $inst}]] / [llength $insts]}]
}
set heads [lsort -integer -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} $heads]
set parts [lsort -command {apply {{a b} {expr {[centre_x $a] < [centre_x $b] ? -1 : 1}}}} $parts]
set ports {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend ports [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]]
}
set ports [lsort -integer -index 1 $ports]
foreach head $heads part $parts port $ports {
    set chain [lindex $port 0]
    set members [linsert $part 0 $head]
    link $block $members "scan_in\[$chain\]" "scan_out\[$chain\]"
    puts [format "scan: chain %d, %d flops, first %s at %.1f ps" $chain [llength $members] [$head getName] \
        [dict get $latencies [$head getName]]]
}

# ring chain
set ring_chain [pair_synchronizers [tree_order [[$block findBTerm ring_clk] getNet] $ring_latencies]]
set head [leaders $ring_chain $ring_latencies 1]
set ring_chain [linsert [lsearch -all -inline -not -exact $ring_chain $head] 0 $head]
link $block $ring_chain ring_scan_in ring_scan_out
puts "scan: ring chain, [llength $ring_chain] flops"
