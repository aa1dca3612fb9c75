# DATABASE=build/flow/final.odb openroad -no_init -exit scripts/channel_cells.tcl
if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    error "set DATABASE to a readable database"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# channels between the history macros of each mirrored pair, up to their tops
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        lappend banks [$inst getBBox]
    }
}
if {[llength $banks] != 4} {
    error "found [llength $banks] history macros, not 4"
}
set banks [lsort -integer -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks]
set channels {}
foreach {west east} $banks {
    lappend channels [list [$west xMax] [$west yMin] [$east xMin] [tcl::mathfunc::max [$west yMax] [$east yMax]]]
}

# cells whose centre lies in a channel, by owner
# Repair and clock buffers at the top of the hierarchy belong to no unit and are counted apart. The tree
# builder names a gated tree's buffers after the gate's pin, with an escaped slash.
set counts {temporal 0 other 0 top 0 physical 0}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach channel $channels {
        lassign $channel x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set inside 1
        }
    }
    if {!$inside} continue
    set name [$inst getName]
    set path [string map {\\/ _} $name]
    if {[$master getType] ne "CORE"} {
        dict incr counts physical
    } elseif {[string match temporal/* $name]} {
        dict incr counts temporal
    } elseif {[string first / $path] < 0} {
        dict incr counts top
    } else {
        dict incr counts other
        lappend others $name
    }
}
puts "cells in the temporal channels: [dict get $counts temporal] temporal, [dict get $counts top] top-level buffers,\
      [dict get $counts other] of other units, [dict get $counts physical] fill, tap and decap"
if {[dict get $counts temporal] == 0} {
    puts "FAIL no temporal cells in the channels"
    exit 1
}
if {[llength $others]} {
    puts "FAIL [llength $others] cells of other units in the temporal channels: [join [lrange $others 0 9] {, }]"
    exit 1
}
