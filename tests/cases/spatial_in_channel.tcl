# Moves the first spatial engine cell into the channel east of the first history macro.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set bank {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        set box [$inst getBBox]
        if {![llength $bank] || [$box xMin] < [lindex $bank 0]} {
            set bank [list [$box xMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match spatial/* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation [expr {[lindex $bank 1] + 2000}] [expr {[lindex $bank 2] / 2}]
        break
    }
}
write_db $::env(OUTPUT)
