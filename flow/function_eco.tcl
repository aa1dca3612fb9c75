# Functional ECO on the released layout: the patch that flow/eco_patch.py derived from the patched synthesis is
# carried into the final database, the new cells are legalized with every other cell locked, and the nets whose
# pins changed are routed again with the rest of the layout in place.
source flow/setup.tcl
source flow/routing.tcl
source flow/held_wires.tcl
set base $::env(BASE_DB)
set patch_file $::env(PATCH)
read_db $base
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc is_fill {inst} {
    return [string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]
}

set before {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}

# the patch
set lines {}
set stream [open $patch_file]
foreach line [split [read $stream] "\n"] {
    if {[string trim $line] ne ""} {
        lappend lines [split [string trim $line] " "]
    }
}
close $stream

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "patch names instance $name, which the database does not hold"
    }
    return $inst
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "patch names net $name, which the database does not hold"
    }
    return $net
}
proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

set_routing_layers -signal M2-M7 -clock M6-M7
global_route -start_incremental

set touched {}
set added {}
set removed {}
foreach fields $lines {
    set kind [lindex $fields 0]
    switch -- $kind {
        cell {
            lassign $fields -> name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "no master $master_name for $name"
            }
            lappend added [odb::dbInst_create $block $master $name]
        }
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        pin - rewire {
            lassign $fields -> inst_name pin net_name
            set iterm [find_iterm [find_inst $inst_name] $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                if {$kind eq "pin"} {
                    error "new pin $inst_name/$pin is already on [$old getName]"
                }
                $iterm disconnect
                dict set touched [$old getName] 1
            } elseif {$kind eq "rewire"} {
                error "endpoint $inst_name/$pin to rewire is on no net"
            }
            $iterm connect [find_net $net_name]
            dict set touched $net_name 1
        }
        remove {
            set inst [find_inst [lindex $fields 1]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal]} {
                    foreach load [$net getITerms] {
                        if {$load ne $iterm} {
                            error "[$inst getName] is to be removed but drives [[$load getInst] getName]/[[$load getMTerm] getName]"
                        }
                    }
                    if {[llength [$net getBTerms]]} {
                        error "[$inst getName] is to be removed but drives a port"
                    }
                }
                dict set touched [$net getName] 1
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
        default {
            error "unknown patch line: $fields"
        }
    }
}

# nets left without a driver or a load
set emptied {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        foreach iterm [$net getITerms] {
            error "net $name keeps only [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend emptied $name
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
puts "patch: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets with new pins, [llength $emptied] nets left empty"

# placement
# Each new cell starts at the centre of the cells on its nets, and the fill under that spot is taken out.
# Every other cell is locked while the new ones are legalized.
proc net_centre {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [$other getAvgXY] -> px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
    }
    if {$count == 0} {
        error "[$inst getName] has no placed neighbour"
    }
    return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}
# New cells whose neighbours are new as well take the centre again once those have a place.
foreach round {1 2 3} {
    foreach inst $added {
        if {[catch {net_centre $inst} centre]} {
            if {$round == 3} {
                error $centre
            }
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
}

set fill_window [expr {3 * $micron}]
set cleared 0
foreach inst $added {
    lassign [$inst getLocation] x y
    foreach other [$block getInsts] {
        if {![is_fill $other]} continue
        set box [$other getBBox]
        if {[$box xMax] > $x - $fill_window && [$box xMin] < $x + $fill_window &&
            [$box yMax] > $y - $fill_window && [$box yMin] < $y + $fill_window} {
            odb::dbInst_destroy $other
            incr cleared
        }
    }
}
puts "fill cells taken out under the new cells: $cleared"

set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst] || ![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "moved or resized: $name"
        incr moved
    }
}
if {$moved} {
    error "$moved cells of the base moved or changed size while the new cells were legalized"
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "added %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($micron)}] \
        [expr {$y / double($micron)}]]
}
check_placement -verbose
write_db $build/eco_place.odb

# routes
# Every net whose pins changed loses its wires, and the router routes those nets and the new ones while every other
# routed net is held (flow/held_wires.tcl).
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set held [hold_wires $block $touched]
file delete {*}[glob -nocomplain $build/eco_held_drc.rpt*]
detailed_route -output_drc $build/eco_held_drc.rpt -droute_end_iter 33 -verbose 1
release_wires $held
set markers [report_entries $build/eco_held_drc.rpt]
set unrouted [unrouted_nets $block]
puts "router markers after the held route: $markers, nets without wires: [llength $unrouted]"
set list [open $build/eco_nets.txt w]
puts $list [join [lsort [dict keys $touched]] "\n"]
close $list
write_db $build/eco_held.odb
