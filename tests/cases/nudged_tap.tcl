# The first tap cell is marked SUGGESTED and set one database unit off its site. Only PLACED cells are locked, so
# legalization puts it back on a site, which the ECO stage must see as a moved cell.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tap ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set tap $inst
        break
    }
}
if {$tap eq ""} {
    error "no tap cell in $::env(DATABASE)"
}
lassign [$tap getLocation] x y
$tap setPlacementStatus SUGGESTED
$tap setLocation [expr {$x + 1}] $y
puts "nudged_tap: [$tap getName] is SUGGESTED at [$tap getLocation], one unit off [list $x $y]"
write_db $::env(OUTPUT)
