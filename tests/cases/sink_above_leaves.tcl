# The first register on the first leaf net of the tree is moved onto the net that feeds that leaf's
# buffer, as the tree builder left the core reset synchronizer on route-2. The tree stage's check must
# stop on the result and name the register.
source flow/clock_sinks.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

set moved ""
foreach pin [clock_sink_pins $block] {
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set above [[[$driver getInst] findITerm A] getNet]
    $pin disconnect
    $pin connect $above
    set moved [[$pin getInst] getName]
    break
}
if {$moved eq ""} {
    error "no register on a buffered leaf net"
}
puts "moved $moved above its leaf"
check_leaf_sinks $block
