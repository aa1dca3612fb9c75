source flow/setup.tcl
read_db $build/eco_buffer.odb
set block [ord::get_db_block]

# fill
# Every row is filled, with decaps where they fit. Each gap takes the flavour of its neighbours, so all three
# flavours are offered.
set fill_masters {}
foreach flavour {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

write_db $build/final.odb
write_def $::env(FINAL_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
