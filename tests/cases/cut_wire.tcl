# The wire of the net driven by the first cell of the swap list is removed, as ending the incremental
# route did to 65 nets in run route-2. The repair stage must not pass the net on without it.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set swaps [open $::env(SWAPS)]
set name [lindex [gets $swaps] 0]
close $swaps
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    error "no cell $name"
}
set net NULL
foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
    }
}
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "$name drives no routed net"
}
odb::dbWire_destroy [$net getWire]
puts "cut_wire: wire of [$net getName] removed"
write_db $::env(OUTPUT)
