# The SI pin of the first placed scan flop is listed for a hold buffer, and that flop is marked dont_touch,
# so insert_buffer cannot split its net. On route-13's database insert_buffer stops with RSZ-3017 before the
# apply step's count of added cells is reached.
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
$flop setDoNotTouch 1
puts "dont_touch_endpoint: [$flop getName] is dont_touch"

set list [open $::env(ENDPOINTS) w]
puts $list $endpoint
close $list
write_db $::env(OUTPUT)
