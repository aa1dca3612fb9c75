# centre of every placed instance, in microns, for the patch's choice among equal nets
read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set stream [open $::env(OUTPUT) w]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    puts $stream [format "%s %.3f %.3f" [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
}
close $stream
