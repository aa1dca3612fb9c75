# DATABASE=build/cts/cts.odb BUILD=build/cts openroad -no_init -exit scripts/clock_report.tcl
# DATABASE=build/cts/global_route.odb GLOBAL_ROUTE=1 BUILD=build/cts openroad -no_init -exit scripts/clock_report.tcl
if {![info exists ::env(DATABASE)]} {
    error "set DATABASE to a database with its clock tree"
}
if {![file readable $::env(DATABASE)]} {
    error "cannot read $::env(DATABASE)"
}
source flow/corners.tcl
source flow/clock_sinks.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$::env(DATABASE) holds no block"
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# With GLOBAL_ROUTE=1 the nets are routed globally again and timed on those routes, as on a database from
# the routing stage. Placement estimates read the skew 15 to 20 ps lower. With EXTRACTED=1 the detailed
# routes are extracted with the platform's rules, and the one set of parasitics serves both corners.
if {[info exists ::env(EXTRACTED)] && $::env(EXTRACTED)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join [file dirname $::env(DATABASE)] clock_report.spef]
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
    set_routing_layers -signal M2-M7 -clock M6-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set skew_limit 80.0
set insertion_limit 350.0
set hold_limit 10.0
# release 1.2 target: half of release 1.1's 5,896 hold buffers
set hold_count_limit 2948
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# the tree must exist and reach every sink
foreach clock {clk ring_clk} {
    set direct 0
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match SDFH* [$master getName]]} {
            incr direct
        }
    }
    if {$direct} {
        fail "$clock: $direct sinks hang on the port's own net, so no tree was built"
    }
}
set clocked {}
foreach clock {clk ring_clk} {
    dict set clocked $clock [sink_latencies $clock]
}
foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $clocked clk $name] && ![dict exists $clocked ring_clk $name]} {
        fail "$name has no clock"
    }
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set name [get_full_name $macro]
    if {![dict exists $clocked clk $name/clk]} {
        fail "macro $name has no clock"
    }
}

# A sink's latency is taken midway between early and late, as sign-off takes it for port budgets. Skew is
# the spread of these latencies at a corner, and insertion the largest of them. Macro pins count with the
# internal insertion of their timing views.
proc latency {corners corner} {
    if {![dict exists $corners $corner min] || ![dict exists $corners $corner max]} {
        error "no early and late latency at the $corner corner"
    }
    return [expr {([dict get $corners $corner min] + [dict get $corners $corner max]) / 2}]
}

puts [format "%-9s %-6s %6s %13s %13s %10s" clock corner sinks "earliest (ps)" "latest (ps)" "skew (ps)"]
dict for {clock sinks} $clocked {
    if {![dict size $sinks]} {
        fail "$clock reaches no sink"
        continue
    }
    foreach corner {slow fast} {
        set latencies [lmap corners [dict values $sinks] {latency $corners $corner}]
        set earliest [tcl::mathfunc::min {*}$latencies]
        set latest [tcl::mathfunc::max {*}$latencies]
        set skew [expr {$latest - $earliest}]
        puts [format "%-9s %-6s %6d %13.1f %13.1f %10.1f" $clock $corner [llength $latencies] $earliest $latest $skew]
        if {$skew > $skew_limit} {
            fail [format "%s skew %.1f ps at the %s corner, over %.0f ps" $clock $skew $corner $skew_limit]
        }
        if {$latest > $insertion_limit} {
            fail [format "%s insertion %.1f ps at the %s corner, over %.0f ps" $clock $latest $corner $insertion_limit]
        }
    }
}

# macro pins, with their internal insertion
foreach name [lsort [dict keys [dict get $clocked clk]]] {
    if {![string match */macro/clk $name]} continue
    set corners [dict get $clocked clk $name]
    puts [format "%-48s slow %6.1f  fast %6.1f" $name [latency $corners slow] [latency $corners fast]]
}

# Hold buffers are the cells that repair_timing -hold inserts. It names them hold and a number, under the
# module of the pin it mended.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area <= 0} {
    error "no standard cells in $::env(DATABASE)"
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %d cells, %.1f um2 of %.1f um2 cell area (%.2f%%)" $hold_count $hold_area $cell_area $share]
if {$share >= $hold_limit} {
    fail [format "hold buffers take %.2f%% of cell area, not under %.0f%%" $share $hold_limit]
}
if {$hold_count > $hold_count_limit} {
    fail "$hold_count hold buffers, over $hold_count_limit"
}

if {$failures} {
    error "$failures clock checks failed"
}
puts "clock report passed"
