# usage: CORNER=SS DB=X.odb SPEF=X.spef openroad -no_splash -exit scripts/clock_insertion.tcl
# Clock insertion delay in the func mode at one corner, from the clk and ctrl_clk ports to the
# register clock pins (the sign-off measure of flow/reports.tcl) and to the memory clock pins.

source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]

# one corner a session, so that no other corner's delays mix in
set grade $::env(CORNER)
define_corners [string tolower $grade]
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${grade}_nldm_2*.lib*]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DB)
set_parasitics
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints func

puts [clock_arrivals {core_clk ctrl_clk}]

set arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[lsearch -exact {clk rclk wclk} $name] >= 0} {
            lappend arrivals [get_property [get_pins [$inst getName]/$name] arrival_max_rise]
        }
    }
}
puts [format "%-9s %-3s memories  %5d  earliest %6.1f  mean %6.1f  latest %6.1f ps" core_clk [string tolower $grade] \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals]]
