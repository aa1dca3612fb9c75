# Swaps every third logic cell to its SLVT twin, which takes the share past the limit.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[incr index] % 3} continue
    set twin [$db findMaster [regsub {_(L|R)$} [$master getName] _SL]]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
write_db $::env(OUTPUT)
