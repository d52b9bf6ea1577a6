source [file join [file dirname [info script]] kit.tcl]

read_db $::env(IR_DATABASE)

# a library that no instance uses sets the command units, so that the timer adds no power of its own
read_liberty $platform/lib/NLDM/asap7sc7p5t_DFFHQNV2X_LVT_TT_nldm_FAKE.lib
set_parasitics
set block [ord::get_db_block]

# estimated full-load power
# The memories take their figures from the first routed design's workload (runs/signoff_first.rst):
# 5.5 mW for each register file and 2.8 mW for each RAM. The cells take 20 mW, half as much again
# as that run's 12.5 mW, spread by area; on the floorplan those are the taps, so the load is even
# across the rows.
set memory_power {fakeram_256x64 2.8e-3 fakeregfile_64x64 5.5e-3 fakeregfile_128x64 5.5e-3}
set cells_power 20.0e-3
set cells {}
set cell_area 0
set memories_total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set power [dict get $memory_power [$master getName]]
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        set memories_total [expr {$memories_total + $power}]
    } elseif {[$inst isPlaced]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set cell_power $cells_power
foreach inst $cells {
    set master [$inst getMaster]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_power * [$master getWidth] * [$master getHeight] / $cell_area}]
}
puts [format "memories %.1f mW, %d cells %.1f mW" [expr {$memories_total * 1e3}] [llength $cells] [expr {$cell_power * 1e3}]]

# typical supply, fed at the bumps
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $stage_dir/$net.vsrc -voltage_file $report_dir/ir_$net.csv
}
