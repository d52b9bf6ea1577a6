source [file join [file dirname [info script]] .. flow kit.tcl]

set eco_dir $::env(ECO_DIR)

set step_start [clock milliseconds]
proc step_time {name} {
    global step_start
    set now [clock milliseconds]
    puts [format "margin time %-24s %8.1f s" $name [expr {($now - $step_start) / 1000.0}]]
    set step_start $now
}

# Detailed routing of the whole ECO placement, as release 1.0 routes its own.
# Routed nets read back from a database carry about 2,000 router markers along the router's tile
# edges (38 in a 20 um square of 6_2_detail_route, written straight after its detailed route, as
# in 6_3_route and 6_final), which an incremental run can't clear without ripping up nets over the
# whole die, and nets held as special wiring escape the router's corner-spacing check. So every
# signal and clock wire goes, the guides of the incremental global route stay, and the router
# works as in the release 1.0 flow: same layers, same options, pin access computed afresh.
read_db $eco_dir/7_margin_global.odb
read_timing
set_parasitics
set ::clock_tree_built 1
read_constraints flow
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

set destroyed 0
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
puts "margin: wires of $destroyed nets destroyed"
if {[llength $unguided]} {
    error "[llength $unguided] nets with pins have no global route guides: [lrange $unguided 0 9]"
}
step_time destroy_wires

set report_file $eco_dir/reports/margin_route_drc.rpt
detailed_route -output_drc $report_file -verbose 1
set report [open $report_file]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "margin: detailed route ends with $violations router violations"
step_time detailed_route
write_db $eco_dir/7_margin_route.odb
if {$violations} {
    error "detailed routing of the ECO leaves $violations violations, see $report_file"
}
set antennas [check_antennas -report_file $eco_dir/reports/margin_antennas.txt]
if {$antennas} {
    error "$antennas nets break the antenna rules after the ECO"
}
step_time check_antennas

# fill, then the routed database, written before any extraction; eco/margin_vt.tcl makes
# 7_margin from it
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement
write_db $eco_dir/7_margin_routed.odb
step_time fill_and_write
