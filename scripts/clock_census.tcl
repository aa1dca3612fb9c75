# DATABASE=build/flow/final.odb OUTPUT=build/flow/census openroad -no_init -exit scripts/clock_census.tcl
# Structure of the clock trees and of the hold buffers, from the database alone:
#   OUTPUT.txt       tree cells by clock, level and master; hold buffers by cause; scan hops
#   OUTPUT_cells.tsv every cell of the clock network, with its clock, level and role, for the power split
if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    error "set DATABASE to a readable database"
}
if {![info exists ::env(OUTPUT)]} {
    error "set OUTPUT to the stem of the report files"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$::env(DATABASE) holds no block"
}

proc is_sink {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}]
}

# The tree of each clock, level by level from its port: the port's net feeds level 1. A clock gate counts
# as a level, since its output is a net of the tree. A load without a net at its output is a dummy load.
set cells {}
set sinks {}
set leaf_of {}
foreach clock {clk ring_clk} {
    set net [[$block findBTerm $clock] getNet]
    if {$net eq "NULL"} {
        error "clock port $clock has no net"
    }
    set queue [list [list $net 1 ""]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level domain
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[is_sink $inst]} {
                dict set sinks [$inst getName] [list $clock $level $domain]
                dict set leaf_of [$inst getName] [$net getName]
                continue
            }
            set master [[$inst getMaster] getName]
            set output [$inst getFirstOutput]
            set out_net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
            if {[string match ICG* $master]} {
                set role gate
            } elseif {$out_net eq "NULL" || ![llength [$out_net getITerms]]} {
                set role dummy
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set role buffer
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set role inverter
            } else {
                error "[$inst getName] ($master) sits in the tree of $clock and is no buffer, inverter or clock gate"
            }
            if {[dict exists $cells [$inst getName]]} {
                error "[$inst getName] is reached twice in the clock network"
            }
            set child_domain [expr {$role eq "gate" ? [$inst getName] : $domain}]
            dict set cells [$inst getName] [list $clock $level $role $master]
            if {$role ne "dummy"} {
                lappend queue [list $out_net [expr {$level + 1}] $child_domain]
            }
        }
    }
}

set report [open $::env(OUTPUT).txt w]
set table [open $::env(OUTPUT)_cells.tsv w]
puts $table "instance\tclock\tlevel\trole\tmaster"
dict for {name fields} $cells {
    puts $table [join [list $name {*}$fields] \t]
}
close $table

# tree cells by clock, level and master
set counts {}
dict for {name fields} $cells {
    lassign $fields clock level role master
    dict incr counts [list $clock $level $role $master]
}
puts $report "tree cells by clock, level, role and master"
puts $report [format "%-9s %5s %-9s %-24s %6s" clock level role master cells]
foreach key [lsort -command {apply {{a b} {
    set c [string compare [lindex $a 0] [lindex $b 0]]
    if {$c} { return $c }
    set c [expr {[lindex $a 1] - [lindex $b 1]}]
    if {$c} { return $c }
    return [string compare [lrange $a 2 end] [lrange $b 2 end]]
}}} [dict keys $counts]] {
    lassign $key clock level role master
    puts $report [format "%-9s %5d %-9s %-24s %6d" $clock $level $role $master [dict get $counts $key]]
}
set by_master {}
dict for {name fields} $cells {
    dict incr by_master [lindex $fields 3]
}
puts $report "\ntree cells by master"
foreach master [lsort [dict keys $by_master]] {
    puts $report [format "%-24s %6d" $master [dict get $by_master $master]]
}
puts $report [format "%-24s %6d" total [dict size $cells]]
set sink_count {clk 0 ring_clk 0}
dict for {name fields} $sinks {
    dict incr sink_count [lindex $fields 0]
}
puts $report "clock sinks: clk [dict get $sink_count clk], ring_clk [dict get $sink_count ring_clk]"

# Hold buffers are the cells that repair_timing -hold inserts, named hold and a number. Each is traced
# forward through other hold buffers to the pins it serves: a scan-in pin of a scan flop is a shift-mode end,
# any other pin a function-mode end.
proc hold_buffer {inst} {
    return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}
set causes {scan 0 function 0 both 0}
set micron [$block getDbUnitsPerMicron]
set areas {scan 0.0 function 0.0 both 0.0}
set hold_count 0
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} continue
    incr hold_count
    set scan 0
    set function 0
    set queue [list $inst]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set output [$current getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            error "hold buffer [$current getName] drives no net"
        }
        set net [$output getNet]
        if {[llength [$net getBTerms]]} {
            incr function
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            if {[hold_buffer $load]} {
                if {![dict exists $seen [$load getName]]} {
                    dict set seen [$load getName] 1
                    lappend queue $load
                }
            } elseif {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                incr scan
            } else {
                incr function
            }
        }
    }
    set cause [expr {$scan && $function ? "both" : ($scan ? "scan" : "function")}]
    dict incr causes $cause
    set master [$inst getMaster]
    dict set areas $cause [expr {[dict get $areas $cause] + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}
puts $report "\nhold buffers by the pins they serve"
foreach {cause label} {scan "scan-in pins only (shift)" function "other pins only (function)" both "both"} {
    puts $report [format "%-28s %6d cells %8.1f um2" $label [dict get $causes $cause] [dict get $areas $cause]]
}
puts $report [format "%-28s %6d cells" total $hold_count]

# Scan hops: for each scan flop, the cell that drives its scan-in pin, traced back through buffers to a flop
# or a port. A hop is delayed when any buffer lies between.
set hops 0
set delayed 0
set kinds {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        error "SI of [$inst getName] is open"
    }
    set buffers 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set from port
            break
        }
        set cell [$driver getInst]
        if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
            incr buffers
            set net [[$cell findITerm A] getNet]
            continue
        }
        set from [$cell getName]
        break
    }
    incr hops
    if {$from eq "port" || ![dict exists $leaf_of $from]} {
        set kind port
    } elseif {[dict get $leaf_of $from] eq [dict get $leaf_of [$inst getName]]} {
        set kind "same leaf"
    } elseif {[lindex [dict get $sinks $from] 2] eq [lindex [dict get $sinks [$inst getName]] 2]} {
        set kind "same gate, other leaf"
    } else {
        set kind "other gate"
    }
    dict incr kinds [list $kind count]
    if {$buffers} {
        incr delayed
        dict incr kinds [list $kind delayed]
        dict incr kinds [list $kind buffers] $buffers
    }
}
puts $report "\nscan hops, by where the launching flop hangs against the capturing one"
puts $report [format "%-24s %6s %8s %8s" hop hops delayed buffers]
foreach kind {"same leaf" "same gate, other leaf" "other gate" port} {
    set get {apply {{kinds key} {expr {[dict exists $kinds $key] ? [dict get $kinds $key] : 0}}}}
    puts $report [format "%-24s %6d %8d %8d" $kind [{*}$get $kinds [list $kind count]] \
        [{*}$get $kinds [list $kind delayed]] [{*}$get $kinds [list $kind buffers]]]
}
puts $report [format "%-24s %6d %8d" total $hops $delayed]
close $report
puts "census written to $::env(OUTPUT).txt and $::env(OUTPUT)_cells.tsv"
