# One session for each view, and one for each corner's timing model: with both corners loaded, the fast model
# took the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set handoff $build/handoff
set view $::env(VIEW)
file mkdir $handoff

proc read_corner {process} {
    global platform build
    source $platform/liberty_suppressions.tcl
    foreach flavour {LVT RVT SLVT} {
        foreach kind {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavour}_${process}_nldm_*.lib*]] 0]
        }
    }
    foreach lib [lsort [glob $build/views/fakeram*.lib]] {
        read_liberty $lib
    }
}

switch $view {
    abstract {
        read_db $build/final.odb
        write_abstract_lef -bloat_occupied_layers $handoff/prefetch_coordinator.lef
        write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff/prefetch_coordinator.v
    }
    parasitics {
        read_corner SS
        read_db $build/final.odb
        set ::clock_tree_built 1
        read_sdc constraints/func.sdc
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $handoff/prefetch_coordinator.spef
        write_sdc -no_timestamp $handoff/prefetch_coordinator.sdc
    }
    slow -
    fast {
        read_corner [dict get {slow SS fast FF} $view]
        read_db $build/final.odb
        set ::clock_tree_built 1
        # The timing model is written without the ports' driving cell, which would otherwise be counted into
        # every arc and read again by the level above.
        set constraints [open $handoff/prefetch_coordinator.sdc]
        set text [read $constraints]
        close $constraints
        set model_sdc [open $handoff/model.sdc w]
        puts $model_sdc [regsub -all -line {^set_driving_cell .*$} $text ""]
        close $model_sdc
        read_sdc $handoff/model.sdc
        read_spef $handoff/prefetch_coordinator.spef
        write_timing_model -library_name prefetch_coordinator_$view $handoff/prefetch_coordinator_$view.lib
    }
    default {
        error "unknown view $view"
    }
}
