# A synchronizer's first stage is followed by its own second stage, so that it feeds one flop only and
# never ends a chain.
proc pair_synchronizers {chain} {
    set followers {}
    foreach inst $chain {
        set name [$inst getName]
        if {[regexp {^(.*)first_stage(.*)$} $name -> head tail]} {
            set second [[ord::get_db_block] findInst ${head}sync_out$tail]
            if {$second eq "NULL"} {
                error "no second stage for $name"
            }
            dict set followers $name $second
        }
    }
    set seconds [lmap second [dict values $followers] {$second getName}]
    set paired {}
    foreach inst $chain {
        if {[$inst getName] in $seconds} continue
        lappend paired $inst
        if {[dict exists $followers [$inst getName]]} {
            lappend paired [dict get $followers [$inst getName]]
        }
    }
    if {[llength $paired] != [llength $chain]} {
        error "a synchronizer's stages are split between clocks"
    }
    return $paired
}
