# Rising-edge clock arrival at a pin of the tree, in ps, as {clock {corner {min early max late}}}.
proc clock_arrival {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {[dict exists $found $clock $corner $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $clock $corner $side]]
            }
            dict set found $clock $corner $side $time
        }
        $paths finish
    }
    return $found
}

# Latency of every register and macro clock pin that the clock reaches, as {pin {corner {min early max late}}}.
# A macro pin's latency includes the internal insertion that its timing view carries.
proc sink_latencies {clock} {
    global sram_insertion_ps
    set sinks {}
    foreach pin [sta::all_registers -clock_pins] {
        set arrival [clock_arrival $pin]
        if {![dict exists $arrival $clock]} continue
        set master [get_property [$pin instance] ref_name]
        set internal [expr {[dict exists $sram_insertion_ps $master] ? [dict get $sram_insertion_ps $master] : 0}]
        dict for {corner sides} [dict get $arrival $clock] {
            dict for {side time} $sides {
                dict set sinks [get_full_name $pin] $corner $side [expr {$time + $internal}]
            }
        }
    }
    return $sinks
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# register and macro clock pins, from the database
proc clock_sink_pins {block} {
    set sinks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set pin [$inst findITerm clk]
        } elseif {[is_register $inst]} {
            set pin [$inst findITerm CLK]
        } else {
            continue
        }
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# A net is a leaf when none of its loads but the sinks drives a net of its own. The builder's dummy loads
# drive nothing.
proc tree_loads {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend cells [$iterm getInst]
        }
    }
    return $cells
}

# leaf nets below a net, through buffers only, so that no sink changes gate or polarity
proc leaves_below {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set cells [tree_loads $current]
        if {![llength $cells]} {
            lappend leaves $current
            continue
        }
        foreach cell $cells {
            if {[string match BUF* [[$cell getMaster] getName]]} {
                lappend queue [[$cell getFirstOutput] getNet]
            }
        }
    }
    return $leaves
}

# the net at the top of the buffers above a net
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# a buffer beside a clock sink pin, fed from a net of the tree, with a clock net of its own to the pin
proc buffer_sink {block master name pin net x y} {
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $pin connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
}

# Hangs every register clock pin that the builder left above the leaves on the nearest leaf of its tree,
# if that is within a leaf cluster's reach, else on a buffer of its own beside it. The core reset
# synchronizer's first stage stands by its port, 120 um from the nearest leaf of route-2's tree.
proc lower_sinks {block reach buffer_master} {
    set micron [$block getDbUnitsPerMicron]
    set index 0
    foreach pin [clock_sink_pins $block] {
        set net [$pin getNet]
        if {![llength [tree_loads $net]] || [[[$pin getInst] getMaster] isBlock]} continue
        lassign [$pin getAvgXY] -> x y
        set best {}
        foreach leaf [leaves_below [tree_root $net]] {
            lassign [[[$leaf getFirstOutput] getInst] getLocation] driver_x driver_y
            set distance [expr {hypot($driver_x - $x, $driver_y - $y) / $micron}]
            if {![llength $best] || $distance < [lindex $best 1]} {
                set best [list $leaf $distance]
            }
        }
        lassign $best leaf distance
        $pin disconnect
        if {[llength $best] && $distance <= $reach} {
            $pin connect $leaf
            puts [format "%-44s from %-32s to %-32s %5.1f um" [[$pin getInst] getName] [$net getName] [$leaf getName] $distance]
            continue
        }
        buffer_sink $block $buffer_master sink_$index $pin $net $x $y
        incr index
        puts [format "%-44s from %-32s on a buffer of its own" [[$pin getInst] getName] [$net getName]]
    }
}

# Stops when any register or macro clock pin hangs on a net that also feeds the tree.
proc check_leaf_sinks {block} {
    set above {}
    foreach pin [clock_sink_pins $block] {
        if {[llength [tree_loads [$pin getNet]]]} {
            lappend above "[[$pin getInst] getName] on [[$pin getNet] getName]"
        }
    }
    if {[llength $above]} {
        error "FAIL [llength $above] clock sinks hang above the leaves: [join [lrange $above 0 9] {, }]"
    }
    puts "every register and macro clock pin hangs on a leaf net"
}

# the buffer that drives a net and the net at its input, or nothing above a clock gate or the port
proc feeding_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return {}
    }
    set buffer [$driver getInst]
    return [list $buffer [[$buffer findITerm A] getNet]]
}

# Sinks on buffers of their own, timed once placed.
# The macro hook-up takes a macro's new buffer to be as fast as the leaf buffer below the chosen net. Driving
# a macro pin of 25 fF it took 63 ps against about 35 (route-8, temporal/bank[3], sign-off parasitics at SS),
# so the four index macros came out 3 to 8 ps after the latest flop at SS. The core reset synchronizer's first
# stage, on a buffer of its own by its port, took 84 ps from its level-4 net and was the latest sink of all,
# though placement estimates put it inside the flops' range. Each such buffer is timed here, and one whose sink
# lands in the last quarter of the flops' range or after it is fed from the net above its own, as long as that
# net is driven by a buffer of the tree. A level up takes 35 to 45 ps off.
proc raise_late_sinks {block rounds} {
    set own {}
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_(macro|sink)_[0-9]+$} [$inst getName]]} {
            set net [[$inst findITerm Y] getNet]
            set sink [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
            dict set own [$inst getName] [get_full_name $sink]
        }
    }
    set own_sinks [dict values $own]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set sinks [sink_latencies clk]
        set late {}
        dict for {pin corners} $sinks {
            if {$pin ni $own_sinks && ![string match */macro/clk $pin]} {
                lappend late [dict get $corners slow max]
            }
        }
        set earliest [tcl::mathfunc::min {*}$late]
        set latest [tcl::mathfunc::max {*}$late]
        set bound [expr {$latest - 0.25 * ($latest - $earliest)}]
        puts [format "round %d: flops %.1f to %.1f ps at the slow corner, own-buffer sinks later than %.1f ps are raised" \
            $round $earliest $latest $bound]
        set raised 0
        dict for {name sink} $own {
            set latency [dict get $sinks $sink slow max]
            if {$latency <= $bound} continue
            set buffer [$block findInst $name]
            set above [feeding_net [[$buffer findITerm A] getNet]]
            if {![llength $above]} {
                puts [format "%-44s %5.1f ps, no buffer of the tree above its net" $sink $latency]
                continue
            }
            set net_above [lindex $above 1]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $net_above
            puts [format "%-44s %5.1f ps, now fed from %s" $sink $latency [$net_above getName]]
            incr raised
        }
        if {!$raised} break
    }
    estimate_parasitics -placement
    set sinks [sink_latencies clk]
    dict for {name sink} $own {
        puts [format "%-44s %5.1f ps on %s" $sink [dict get $sinks $sink slow max] \
            [[[[$block findInst $name] findITerm A] getNet] getName]]
    }
}

# buffers of the trees by height: 1 for a buffer that drives sinks alone, one more than its highest child else
proc tree_heights {block} {
    set heights {}
    proc height_below {net heights_name} {
        upvar $heights_name heights
        set height 0
        foreach cell [tree_loads $net] {
            set below [height_below [[$cell getFirstOutput] getNet] heights]
            if {[string match BUF* [[$cell getMaster] getName]]} {
                dict lappend heights [expr {$below + 1}] $cell
            }
            set height [expr {max($height, $below + 1)}]
        }
        return $height
    }
    foreach clock {clk ring_clk} {
        height_below [[$block findBTerm $clock] getNet] heights
    }
    return $heights
}

# The leaf buffers and the buffers that drive them are sized net by net, each to the first master of the list
# under which its net stays within the slew bound at the slow corner, or to the last. Leaf nets carry about the
# same load, so their delays stay close, and a master chosen for its slew evens out what spread there is. The
# buffers above, the delay buffers among them, keep the builder's masters.
proc net_slew {net} {
    set slew 0.0
    foreach pin [get_pins -of_objects $net] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}

proc size_tree {block masters slew_limit sized_heights} {
    set heights [tree_heights $block]
    foreach height $sized_heights {
        set counts {}
        foreach buffer [dict get $heights $height] {
            set net [get_nets [[[$buffer findITerm Y] getNet] getName]]
            foreach name $masters {
                $buffer swapMaster [[ord::get_db] findMaster $name]
                if {[net_slew $net] <= $slew_limit} break
            }
            dict incr counts [regsub {_ASAP7.*} $name {}]
        }
        puts "tree height $height: [join [lmap {master count} $counts {format {%d %s} $count $master}] {, }]"
    }
}
