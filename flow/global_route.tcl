source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $stage_dir/5_1_clock_split.odb
read_timing
set_parasitics
set ::clock_tree_built 1
read_constraints flow
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */DFFLQx4*}]
set block [ord::get_db_block]

# layers
# signals and clocks stay on M7 and below; M8 and M9 carry only the grid
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route
# the router stops with an error when its congestion iterations leave overflow
pin_access
global_route -congestion_iterations 30 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
puts [slack_summary]

# repair on the global routes
# The hold margin covers the gap between these estimates and the extracted layout: with a margin of
# 12 ps the sixth route read +11.2 ps here and +1.5 ps at FF in sign-off, so 16 ps is meant to leave
# about 5 ps for a top that times the block flat. GRT_HOLD_MARGIN sets another margin: the Makefile
# gives 26 ps, which aims at 10 ps at FF in sign-off (the speed grade gave +14.8 ps).
# The slew margin covers nets that the global routes take as short, such as the MBIST expected
# data across the free-list memories, which came out at 379 ps against the 320 ps limit once routed
# with no margin, and a 109-pin net of the same logic at 341 ps with a margin of 25%.
repair_design -slew_margin 40 -cap_margin 20

# memory clock drivers, where GRT_MEMORY_SLEW gives their slew bound in ps (70 in the Makefile)
if {[info exists ::env(GRT_MEMORY_SLEW)]} {
    source [file join [file dirname [info script]] memory_clock.tcl]
    puts "[memory_clock_drivers $::env(GRT_MEMORY_SLEW)] memory clock drivers"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin [expr {[info exists ::env(GRT_HOLD_MARGIN)] ? $::env(GRT_HOLD_MARGIN) : 16}]
set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

# setup repair again after hold (GRT_SETUP_AFTER_HOLD)
# Hold repair may buffer a driver whose other loads lie on a path near setup, as on the credit
# paths at 909 ps. Buffer removal is left out, so that the hold buffers stay.
if {[info exists ::env(GRT_SETUP_AFTER_HOLD)]} {
    estimate_parasitics -global_routing
    puts [slack_summary]
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
estimate_parasitics -global_routing
puts [slack_summary]
puts [slvt_share]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/global_route_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/global_route_hold.txt
write_db $stage_dir/6_1_global_route.odb
