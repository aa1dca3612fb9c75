# The SI pin of the first placed scan flop is listed for a hold buffer, and the input is spoiled by CASE.
#   moved: the first tap cell is marked SUGGESTED and set on top of the flop. Only PLACED cells are locked, so
#          legalization moves it. A tap cell is taken because global routing stops on a logic cell that is not
#          placed (GRT-0010) before any buffer goes in.
#   count: nothing is spoiled. The case runs a copy of the stage that buffers the endpoint twice.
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

switch $::env(CASE) {
    moved {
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
        $tap setPlacementStatus SUGGESTED
        $tap setOrient [$flop getOrient]
        $tap setLocation {*}[$flop getLocation]
        puts "hold_buffer_cases: [$tap getName] is SUGGESTED at [$tap getLocation], on the flop of $endpoint"
    }
    count {
        puts "hold_buffer_cases: $endpoint is listed once"
    }
    default {
        error "unknown case $::env(CASE)"
    }
}

set list [open $::env(ENDPOINTS) w]
puts $list $endpoint
close $list
write_db $::env(OUTPUT)
