# standard cells of every threshold flavour and the SRAM views, at one corner (SS, TT or FF)
proc read_corner {corner} {
    global platform build
    source $platform/liberty_suppressions.tcl
    foreach flavour {LVT RVT SLVT} {
        foreach kind {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavour}_${corner}_nldm_*.lib*]] 0]
        }
    }
    foreach lib [lsort [glob $build/views/fakeram*.lib]] {
        read_liberty $lib
    }
}
