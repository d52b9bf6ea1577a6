add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# straps
# M5 to M7 carry the core current between the rails and the bump straps, and M6 and M7 are wide
# because signals barely use them. M7 straps stay under the deck's 0.64 um width limit, so M7 has
# twice as many straps at half the width. M8 and M9 are for power only, at 40% density, so that
# every 16 um landing pad covers two straps of its net
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.192 -pitch 5.4 -offset 0.513 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.6 -spacing 0.75 -pitch 2.7 -offset 1.0 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0

# vias
# the default cut arrays between M6 and M7 and between M8 and M9 stand closer than the deck allows
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# each memory draws several milliwatts through the thin M4 rails of its supply pins; M5 straps at
# a close pitch over the memory take every rail up to the core's M6 straps
set memory_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memory_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memory_masters] -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.312 -spacing 0.408 -pitch 1.44 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# bumps
# a 50 um array centred on the die, VDD and VSS in a checkerboard; along each axis the array is
# phased with a bump on the centre line or half a pitch off it, whichever keeps more 16 um pads inside
set bump_pitch 50.0
set pad 16.0

proc bump_lines {length} {
    global bump_pitch pad
    set reach [expr {$length / 2 - $pad / 2}]
    set odd [expr {int(floor($reach / $bump_pitch))}]
    set even [expr {int(floor($reach / $bump_pitch + 0.5))}]
    set centre [expr {$length / 2}]
    set lines {}
    if {2 * $even > 2 * $odd + 1} {
        for {set k 0} {$k < $even} {incr k} {
            lappend lines [expr {$centre - ($k + 0.5) * $bump_pitch}] [expr {$centre + ($k + 0.5) * $bump_pitch}]
        }
    } else {
        lappend lines $centre
        for {set k 1} {$k <= $odd} {incr k} {
            lappend lines [expr {$centre - $k * $bump_pitch}] [expr {$centre + $k * $bump_pitch}]
        }
    }
    lsort -real $lines
}

set bump_columns [bump_lines $die_width]
set bump_rows [bump_lines $die_height]
set bumps {}
foreach x $bump_columns i [lsearch -all $bump_columns *] {
    foreach y $bump_rows j [lsearch -all $bump_rows *] {
        lappend bumps [list [expr {($i + $j) % 2 ? "VSS" : "VDD"}] $x $y]
    }
}

# each bump feeds the M9 straps of its net under its pad
proc straps_under {net_name x y} {
    global block pad dbu
    set half [expr {$pad / 2}]
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set centre [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
            if {abs($centre - $x) < $half} {
                foreach offset {-6 -2 2 6} {
                    lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $offset}]]
                }
            }
        }
    }
    return $points
}

set sources [open $stage_dir/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} volts {0.7 0.0} {
    set points {}
    set vsrc [open $stage_dir/$net.vsrc w]
    foreach bump $bumps {
        lassign $bump bump_net x y
        if {$bump_net ne $net} continue
        puts $vsrc [format "%.3f, %.3f, %.1f, %.2f" $x $y $pad $volts]
        lappend points {*}[straps_under $net $x $y]
    }
    close $vsrc
    puts $sources "sources.$net = \[\n    [join $points ",\n    "]\n\]"
}
close $sources
puts "bumps: [llength $bump_columns] columns x [llength $bump_rows] rows, [llength $bumps] pads"
