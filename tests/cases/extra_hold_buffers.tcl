# 3,000 more delay cells under the names that repair_timing -hold gives, unconnected. The clock report must
# count them against its hold-buffer limit.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 3000} {incr index} {
    odb::dbInst_create $block $master hold9[format %04d $index]
}
write_db $::env(OUTPUT)
