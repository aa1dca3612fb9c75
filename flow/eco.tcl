# Repair on the extracted routes, by threshold swaps alone
# A cell and its twins in the other thresholds share one footprint and the same pin shapes, so a swap
# leaves every wire in place and needs no routing. Buffers and resizing would need new routes, and the
# router did not keep the routes of untouched nets in such a repair (run route-1, runs/route.rst).
set eco_input reroute.odb
set eco_spef eco.spef
source flow/eco_timing.tcl
report_state before

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# A swap tells the global router, which takes that only in incremental mode (without it the first swap
# crashed).
global_route -start_incremental
set setup_margin 5
# Release 1.2 keeps hold at FF at least at release 1.1's +2.3 ps. Release-3 left a macro write-data input at +2.0 ps
# under the old margin of 2 ps, so hold is swapped to 4 ps.
set hold_margin 4

proc master_of {inst} {
    return [[[sta::sta_to_db_inst $inst] getMaster] getName]
}
proc twin {master direction} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
        return ""
    }
    if {$direction eq "faster"} {
        set to [expr {$flavour eq "SL" ? "" : "SL"}]
    } else {
        set to [dict get {SL L L R R {}} $flavour]
    }
    if {$to eq ""} {
        return ""
    }
    set name ${base}_ASAP7_75t_$to
    return [expr {[[ord::get_db] findMaster $name] eq "NULL" ? "" : $name}]
}
proc swap {inst master} {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
}
proc worst_slack {inst property} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# The cells of a path from its endpoint back to the launching register, which is included; the clock tree
# behind it, clock gates and macros are left out. They are collected before any swap, since a swap clears
# the paths that timing found.
proc path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} break
        if {[$pin is_load]} continue
        set master [master_of [$pin instance]]
        if {[string match ICG* $master] || [[sta::sta_to_db_inst [$pin instance]] isBlock]} break
        lappend cells [$pin instance]
        if {[string match SDF* $master]} break
    }
    return $cells
}

# setup, in function
# Cells of a failing path move to SLVT, from the endpoint back, until the endpoint meets the margin, where
# the hold slack through the cell stays above its margin. The resizer's own threshold moves rerouted the
# nets they touched and cost their detailed wires (run route-2, second repair).
set_case_analysis 0 [get_ports scan_en]
set swapped_for_setup 0
for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $setup_margin]
    if {![llength $paths]} break
    set work {}
    foreach path_end $paths {
        lappend work [list [$path_end pin] [path_cells $path_end]]
    }
    set changed 0
    foreach item $work {
        lassign $item endpoint cells
        foreach inst $cells {
            if {[get_property $endpoint slack_max] >= $setup_margin} break
            set master [master_of $inst]
            set faster [twin $master faster]
            if {$faster eq ""} continue
            swap $inst $faster
            if {[worst_slack $inst slack_min] < $hold_margin} {
                swap $inst $master
            } else {
                incr changed
                incr swapped_for_setup
            }
        }
    }
    puts "setup round $round: [llength $paths] endpoints under $setup_margin ps, $changed cells swapped"
    if {!$changed} break
}
puts "cells swapped for setup: $swapped_for_setup"
unset_case_analysis [get_ports scan_en]

# slew
# The driver of a pin over its slew limit moves to SLVT, whose drive is stronger. The hold repair below
# leaves these drivers alone.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return $pins
}
set protected {}
set violators [slew_violators]
foreach name $violators {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [$driver instance]
        set faster [twin [master_of $inst] faster]
        if {$faster eq ""} continue
        swap $inst $faster
        dict set protected [get_full_name $inst] 1
    }
}
puts "slew: [llength $violators] pins over the limit, [dict size $protected] drivers moved to SLVT"

# hold
# A cell on a failing hold path moves one threshold slower (SL to L, L to R) where the setup slack through
# it stays above the margin. Hold is judged with scan_en free, so that shift paths count too, and setup so
# too, which is no better than in function: case analysis would time the whole design again at each check.
set swapped_for_hold 0
for {set round 1} {$round <= 10} {incr round} {
    set paths [hold_misses $hold_margin]
    if {![llength $paths]} break
    set chains {}
    foreach path_end $paths {
        lappend chains [path_cells $path_end]
    }
    set changed 0
    foreach chain $chains {
        foreach inst $chain {
            if {[dict exists $protected [get_full_name $inst]]} continue
            set master [master_of $inst]
            set slower [twin $master slower]
            if {$slower eq ""} continue
            swap $inst $slower
            if {[worst_slack $inst slack_max] < $setup_margin} {
                swap $inst $master
            } else {
                incr changed
                incr swapped_for_hold
                break
            }
        }
    }
    puts "hold round $round: [llength $paths] endpoints under $hold_margin ps, $changed cells swapped"
    if {!$changed} break
}
puts "cells swapped for hold: $swapped_for_hold"

# Nothing may move, appear or vanish. The swaps are written out and made by flow/eco_apply.tcl on the routed
# database as it was read: extraction drops the router's patches, so this session's database is not written.
set swaps [open $build/eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "the repair added $name"
    }
    lassign [dict get $before $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        error "the repair moved $name"
    }
    if {$master ne [[$inst getMaster] getName]} {
        puts $swaps [list $name $master [[$inst getMaster] getName]]
        incr count
    }
}
close $swaps
if {[llength [$block getInsts]] != [dict size $before]} {
    error "the repair removed cells"
}
puts "threshold swaps: $count"
report_state after
