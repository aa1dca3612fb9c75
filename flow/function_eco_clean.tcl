# Rules between the ECO's wires and the held ones, and routes again until none is broken
# The router of flow/function_eco.tcl takes the held nets' wires as fixed shapes and does not judge every rule
# between them and its own new wires (corner spacing on M2 and M3 among them), and it cannot move a held wire, so its
# own marker count does not show every marker that it leaves. The route is taken as finished only after a check with
# every net regular. The stage runs in rounds, each step in a session of its own, since a session that has checked
# the rules or held special nets keeps router state that a later route in it would use (DRT-0218):
#   STEP=check: reads the last round's database (eco_held.odb in round 1), checks the rules around every free net
#     with every net regular, and copies the database to eco_route.odb if no marker names a free net; otherwise the
#     nets that the markers name join the free nets (eco_free.txt).
#   STEP=route: reads the same database, holds every routed net but the free ones (their wires kept, so that the
#     router mends them where they break a rule), routes, and writes eco_clean_ROUND.odb.
# The free nets are the ECO's own (eco_nets.txt) and those that earlier rounds' markers named.
source flow/setup.tcl
source flow/routing.tcl
source flow/held_wires.tcl
set round $::env(ROUND)
set step $::env(STEP)
set last_rounds 4
set input [expr {$round == 1 ? "$build/eco_held.odb" : "$build/eco_clean_[expr {$round - 1}].odb"}]
read_db $input
set block [ord::get_db_block]
set unrouted [unrouted_nets $block]
if {[llength $unrouted]} {
    error "round $round: [llength $unrouted] nets without wires, first [lindex $unrouted 0]"
}

proc read_names {path} {
    set names {}
    if {[file exists $path]} {
        set stream [open $path]
        foreach name [split [string trim [read $stream]] "\n"] {
            if {$name ne ""} {
                lappend names $name
            }
        }
        close $stream
    }
    return $names
}
set free {}
foreach name [concat [read_names $build/eco_nets.txt] [read_names $build/eco_free.txt]] {
    dict set free $name 1
}

proc route_step {round build free} {
    set block [ord::get_db_block]
    puts "round $round: routed again with [dict size $free] free nets and every other net held"
    set_routing_layers -signal M2-M7 -clock M6-M7
    set held [hold_wires $block $free]
    set report $build/eco_clean_${round}_route.rpt
    file delete $report
    detailed_route -output_drc $report -droute_end_iter 33 -verbose 1
    release_wires $held
    puts "round $round: router markers [report_entries $report] (its own count, which the next check does not rely on)"
    write_db $build/eco_clean_$round.odb
}

# check_step: the box of the free nets' wires, 5 um wider on each side, is checked; the database is copied to
# eco_route.odb when no marker names a free net, and the nets that the markers name join the free nets otherwise
proc check_step {round build free input last_rounds} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set box {}
    foreach name [dict keys $free] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "round $round: free net $name is not in the database"
        }
        foreach shape [wire_shapes [$net getWire]] {
            if {[llength $shape] == 3} {
                lassign $shape via x y
                set shape [list $via $x $y $x $y]
            }
            lassign $shape -> x1 y1 x2 y2
            if {![llength $box]} {
                set box [list $x1 $y1 $x2 $y2]
            }
            lassign $box bx1 by1 bx2 by2
            set box [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] \
                         [expr {max($by2, $y2)}]]
        }
    }
    lassign $box bx1 by1 bx2 by2
    set margin [expr {5 * $micron}]
    set box [list [expr {$bx1 - $margin}] [expr {$by1 - $margin}] [expr {$bx2 + $margin}] [expr {$by2 + $margin}]]
    puts [format "round %d: rules checked in (%.3f %.3f) to (%.3f %.3f) um around %d free nets, every net regular" \
        $round {*}[lmap value $box {expr {$value / double($micron)}}] [dict size $free]]
    set report $build/eco_clean_$round.rpt
    file delete $report
    drt::check_drc -box $box -output_file $report -marker_name eco_clean
    if {![file exists $report]} {
        error "round $round: the rules check wrote no report"
    }
    # A marker that names no free net lies between two held nets, whose wires are release 1.2's as they were (held
    # wires are proven unchanged when released), so it is the base's, which sign-off's routing check passes on
    # release 1.2. A marker that names a free net is the ECO's.
    set stream [open $report]
    set text [read $stream]
    close $stream
    set entries [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end]
    if {[llength $entries] != [report_entries $report]} {
        error "round $round: [report_entries $report] markers in the report, [llength $entries] read"
    }
    set named {}
    set markers 0
    foreach entry $entries {
        set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $entry] {set name}]
        if {![llength $nets]} {
            error "round $round: a marker names no net: [string trim $entry]"
        }
        if {[llength [lmap name $nets {expr {[dict exists $free $name] ? $name : [continue]}}]]} {
            incr markers
            lappend named {*}$nets
            puts "round $round: marker [lindex [split [string trim $entry] "\n"] 0] between [join $nets { and }]"
        }
    }
    puts "round $round: $markers markers name a free net,\
        [expr {[llength $entries] - $markers}] lie between held nets alone"
    if {!$markers} {
        file copy -force $input $build/eco_route.odb
        puts "router markers after the ECO: 0, from the check of round $round"
        return
    }
    if {$round >= $last_rounds} {
        error "the ECO's routes still have $markers markers after [expr {$round - 1}] rounds"
    }
    set added {}
    foreach name $named {
        if {![dict exists $free $name]} {
            dict set free $name 1
            lappend added $name
        }
    }
    puts "round $round: left free for the markers: [join $added {, }]"
    set stream [open $build/eco_free.txt a]
    foreach name $added {
        puts $stream $name
    }
    close $stream
}

switch -- $step {
    route { route_step $round $build $free }
    check { check_step $round $build $free $input $last_rounds }
    default { error "STEP is $step, not check or route" }
}
