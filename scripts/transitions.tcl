# usage: DB=X.odb SPEF=X.spef openroad -no_splash -exit scripts/transitions.tcl
# Transitions at SS on a routed database: every memory clock pin at most MEMORY_SLEW_PS (100 ps), and
# every pin within SLEW_SHARE (90%) of its max_transition limit. The flow constraints leave
# test_mode and scan_en free, so every net toggles and the slews bound those of the four modes.

source [file join [file dirname [info script]] .. flow kit.tcl]

set memory_bound [expr {[info exists ::env(MEMORY_SLEW_PS)] ? $::env(MEMORY_SLEW_PS) : 100.0}]
set share [expr {[info exists ::env(SLEW_SHARE)] ? $::env(SLEW_SHARE) : 0.9}]
set memory_count 11
set failures 0

define_corners ss
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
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
read_constraints flow

# memory clock pins
set memories 0
set worst 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr memories
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[lsearch -exact {clk rclk wclk} $name] < 0} continue
        set pin [get_pins [$inst getName]/$name]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
        set verdict [expr {$slew <= $memory_bound ? "pass" : "FAIL"}]
        puts [format "memory clock %-40s %6.1f ps  %s" [$inst getName]/$name $slew $verdict]
        if {$verdict eq "FAIL"} {
            incr failures
        }
    }
}
if {$memories != $memory_count} {
    puts "FAIL: $memories memories in the database, $memory_count expected"
    incr failures
}
puts [format "memory clock pins: worst %.1f ps against %.1f ps" $worst $memory_bound]

# every pin against its limit
# The report lists pins in order of slack against the limit, so once a listed slack exceeds the
# margin of the largest limit, no pin further down can break the share.
utl::redirectStringBegin
report_check_types -max_slew -max_count 2000
set report [utl::redirectStringEnd]
set listed 0
set last_slack ""
set largest_limit 0.0
set worst_share 0.0
foreach line [split $report "\n"] {
    if {[regexp {^\s*$|^max slew|^Pin\s+Limit|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit slew slack]} {
        puts "FAIL: unread line in the slew report: $line"
        incr failures
        continue
    }
    incr listed
    set last_slack $slack
    set largest_limit [expr {max($largest_limit, $limit)}]
    if {$slew / $limit > $worst_share} {
        set worst_share [expr {$slew / $limit}]
        set worst_pin [list $pin $limit $slew]
    }
    if {$slew > $share * $limit} {
        puts [format "FAIL: %s %.1f ps against %.1f ps (%.0f%% of %.1f ps)" $pin $slew [expr {$share * $limit}] [expr {100 * $share}] $limit]
        incr failures
    }
}
if {!$listed} {
    puts "FAIL: the slew report lists no pin"
    incr failures
} elseif {$last_slack < (1.0 - $share) * $largest_limit} {
    puts "FAIL: the $listed pins listed do not reach the margin of [expr {(1.0 - $share) * $largest_limit}] ps"
    incr failures
} else {
    lassign $worst_pin pin limit slew
    puts [format "pins: worst %s %.1f ps, %.1f%% of its %.1f ps limit, %d pins read" $pin $slew [expr {100 * $slew / $limit}] $limit $listed]
}

if {$failures} {
    puts "transitions FAIL ($failures)"
    exit 1
}
puts "transitions PASS"
