# Held wires for an ECO route on a routed database
# The detailed router rips up and routes again the neighbours of the nets that it routes, clock trunks among them,
# and neither FIXED wires nor dont_touch stops it. While the changed nets are routed, every other routed net is made
# special, with a special-wire copy of each of its shapes, so that the router takes its wires as fixed shapes and
# routes around them. Afterwards the copies are removed and the nets are regular again, with their own wires and
# global route guides; the wires are not touched in between, and release_wires proves it against a digest taken
# before.

# digest of a net's wire: its encoded opcodes and data, word by word
proc wire_digest {wire} {
    set words {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend words [$wire getOpcode $index] [$wire getData $index]
    }
    return $words
}

# the shapes of a wire as {layer-or-via x1 y1 x2 y2} for segments and patches and {via x y} for vias
# Segments and vias come from the path iterator, which leaves out the router's patches (RECT), so those are read
# from the encoding (their four offsets, in order) and placed by the decoder at the point that precedes each.
proc wire_shapes {wire} {
    set shapes {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                # a via shape's box is the via's box placed at its origin
                set box [$via getBBox]
                lappend shapes [list $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
        }
    }
    if {[llength $offsets]} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set point {}
        set next 0
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
            } elseif {$op == $odb::dbWireDecoder_RECT} {
                lassign $point x y
                lassign [lindex $offsets $next] x1 y1 x2 y2
                lappend shapes [list [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
                incr next
            }
        }
        if {$next != [llength $offsets]} {
            error "[[$wire getNet] getName]: $next patches decoded of [llength $offsets] encoded"
        }
    }
    return $shapes
}

# hold_wires block skip: makes every routed signal or clock net outside the dict skip special, with copies of its
# shapes, and returns {net digest ...} of the nets held
proc hold_wires {block skip} {
    set held {}
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set copy [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $wire] {
            odb::dbSBox_create $copy {*}$shape NONE
            incr count
        }
        # The router reads guides of special nets too and stops on them (DRT-0218), so they are taken off and kept.
        # It also destroys a special net's own wire, so the wire is detached from the net while it is held.
        set guides [lmap guide [$net getGuides] {list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                                                     [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]}]
        $net clearGuides
        lappend held $net $wire [wire_digest $wire] $guides
        $wire detach
        $net setSpecial
    }
    # access points stored by the base's router make the router's write-back crash on the held nets' pins; it finds
    # every pin's access again
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
    puts "held wires: [expr {[llength $held] / 4}] nets, $count shapes copied as special wires"
    return $held
}

# release_wires held: removes the copies, makes the nets regular again and stops if a held net's own wire changed
proc release_wires {held} {
    set changed {}
    foreach {net wire digest guides} $held {
        foreach copy [$net getSWires] {
            odb::dbSWire_destroy $copy
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            lappend changed [$net getName]
            continue
        }
        $wire attach $net
        # a new guide goes to the head of the net's list, so they are made again last first to keep their order
        foreach guide [lreverse $guides] {
            lassign $guide layer via_layer box congested jumper on_term
            set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $copy setIsJumper $jumper
            $copy setIsConnectedToTerm $on_term
        }
        if {[wire_digest $wire] ne $digest} {
            lappend changed [$net getName]
        }
    }
    if {[llength $changed]} {
        error "[llength $changed] held nets changed their wires while held, first [lindex $changed 0]"
    }
    puts "held wires released: [expr {[llength $held] / 4}] nets, each wire as it was"
}
