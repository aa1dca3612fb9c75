source flow/setup.tcl
read_db $build/floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The upper grid follows route-2's drop map (specification, power grid section). M6 runs at the pitch of M5,
# and M6, M8 and M9 start just inside the core, so that a pair of straps lies along each core edge and over
# both edges of every macro column. Route-2 had no M6 or M8 in the top 10 um of the core, and fed the
# stride macros there over M5 alone. Without M6 and M7 straps each via stack from M5 to M8 leaves an M6
# pad that breaks M6.W.2.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.2 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.08 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Default via arrays break the deck's cut spacing above M5 (V6 and V8), so the pitch of the cuts is
# given for M6 to M7 and for M8 to M9.
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: their M4 supply pins are reached by the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# The platform gives M8 and M9 no resistance, and the grid check needs one. These are the values of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# every supply pin on its net, every net in one piece with its pins
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/pdn_$net.rpt
}

write_db $build/pdn.odb
