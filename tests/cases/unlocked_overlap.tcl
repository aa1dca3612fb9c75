# The SI pin of the first placed scan flop is listed for a hold buffer, and the first tap cell is marked
# SUGGESTED and set on top of that flop. Only PLACED cells are locked, so legalization moves it and the apply
# step must stop. A tap cell is taken because it has no signal pins. Global routing stops on a logic cell that
# is not placed before any buffer goes in.
source flow/setup.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    error "no placed scan flop in $::env(DATABASE)"
}
set endpoint [get_full_name [get_pins [$flop getName]/SI]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        $inst setPlacementStatus SUGGESTED
        $inst setOrient [$flop getOrient]
        $inst setLocation {*}[$flop getLocation]
        puts "unlocked_overlap: [$inst getName] is SUGGESTED at [$inst getLocation], on the flop of $endpoint"
        break
    }
}

set list [open $::env(ENDPOINTS) w]
puts $list $endpoint
close $list
write_db $::env(OUTPUT)
