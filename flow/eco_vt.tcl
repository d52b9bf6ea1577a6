source [file join [file dirname [info script]] kit.tcl]

# threshold-voltage swaps of the ECO stage, made on the routed database
# Each line of eco_vt_swaps.txt names a cell, its routed master and its new one. Only the master
# changes: the abstracts of the two flavours differ in implant layers alone, so every wire stays.
read_db $stage_dir/6_3_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set handle [open $report_dir/eco_vt_swaps.txt]
set swaps [split [string trim [read $handle]] "\n"]
close $handle
foreach line $swaps {
    lassign $line name before after
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
        error "eco vt: $name is not a $before in 6_3_route"
    }
    $inst swapMaster [$db findMaster $after]
    puts "eco vt: $name $before to $after"
}
puts "eco vt: [llength $swaps] cells swapped in place"

set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $stage_dir/6_final.v
