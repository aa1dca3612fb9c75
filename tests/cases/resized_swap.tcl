# The first swap is sent to the next drive strength of the same function and threshold whose width differs
# (BUFx2 to BUFx3 or larger), as a sizing move would be. The repair stage must refuse it.
read_db $::env(DATABASE)
set db [ord::get_db]
set swaps [open $::env(SWAPS)]
set lines [split [string trim [read $swaps]] "\n"]
close $swaps
lassign [lindex $lines 0] name from to
if {![regexp {^(.*x)[0-9p]+f?(_ASAP7_75t_\w+)$} $to -> stem flavour]} {
    error "no drive strength in $to"
}
set width [[$db findMaster $to] getWidth]
set sizes {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[string match "$stem*$flavour" [$master getName]] && [$master getWidth] != $width} {
            lappend sizes [$master getName]
        }
    }
}
if {![llength $sizes]} {
    error "no other size of $to"
}
set resized [lindex [lsort -dictionary $sizes] 0]
set output [open $::env(OUTPUT) w]
puts $output [join [lreplace $lines 0 0 [list $name $from $resized]] "\n"]
close $output
puts "resized_swap: $name to $resized instead of $to"
