# The first cell of the swap list is moved right by its own width, away from the pins that its wires reach.
# The repair stage must refuse to swap it.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set swaps [open $::env(SWAPS)]
set name [lindex [gets $swaps] 0]
close $swaps
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    error "no cell $name"
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
puts "moved_cell: $name from $x $y to [$inst getLocation]"
write_db $::env(OUTPUT)
