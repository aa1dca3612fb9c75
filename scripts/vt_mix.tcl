# DATABASE=build/flow/final.odb openroad -no_init -exit scripts/vt_mix.tcl
if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    error "set DATABASE to a readable database"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set slvt_limit 25.0

# logic cells by threshold flavour
# Fill, decap and tap cells carry no logic and are left out, as are the macros.
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        error "[$inst getName] is a [$master getName], of no known threshold flavour"
    }
    dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    error "no logic cells in $::env(DATABASE)"
}
foreach {flavour name} {L LVT R RVT SL SLVT} {
    puts [format "%-5s %7d cells %6.2f%%" $name [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $slvt_limit} {
    puts [format "FAIL SLVT takes %.2f%% of %d cells, over %.0f%%" $share $total $slvt_limit]
    exit 1
}
puts [format "vt mix passed: SLVT %.2f%% of %d cells" $share $total]
