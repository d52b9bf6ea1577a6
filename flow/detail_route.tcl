source [file join [file dirname [info script]] kit.tcl]

read_db $stage_dir/6_1_global_route.odb
read_timing
set_parasitics
set ::clock_tree_built 1
read_constraints flow
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# detailed route
# The kit has no antenna rules and no diode cell, so there is nothing for repair_antennas to
# do; the check after routing must still find no violation.
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
write_db $stage_dir/6_2_detail_route.odb
set antennas [check_antennas -report_file $report_dir/antennas.txt]
if {$antennas} {
    error "$antennas nets break the antenna rules after detailed routing"
}

# fill
# plain fillers only: decap cells carry M1 shapes that can break spacing to routed wires
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement

# database, DEF and netlist, written before any extraction; the ECO stage makes 6_final from them
write_db $stage_dir/6_3_route.odb
write_def $stage_dir/6_3_route.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $stage_dir/6_3_route.v
