source flow/setup.tcl
read_db $build/eco_route.odb

# fill of the spots that the new cells left open, with the masters of the base's fill
set fill_masters {}
foreach flavour {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${name}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix ECO_FILLER_ $fill_masters
check_placement -verbose
global_connect

write_db $build/final.odb
write_def $::env(FINAL_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
