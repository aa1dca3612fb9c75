# outline at 52% starting utilization, written by flow/floorplan.tcl
set start_cell_area 7218.878760003308
set start_macro_area 22318.159999999996
set core_width 217.566
set core_height 261.09000000000003
