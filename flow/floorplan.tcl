source [file join [file dirname [info script]] kit.tcl]

suppress_message ORD 2011
read_cells
read_verilog $stage_dir/1_synth.v
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc snap_down {value grid} {
    expr {floor(double($value) / $grid + 1e-6) * $grid}
}

# outline
# synthesized cell and memory area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline frozen at RTL freeze, where 53% gave this core; the utilization is now reported against it
set core_width 181.872
set core_height 139.860
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
odb::dbDoubleProperty_create $block synthesized_cell_area_um2 $cell_area

# signals stay on M7 and below, M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7

# memories by master, in name order
proc macros_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# positions snap down onto the site and M5 grid in x and the M4 pin tracks in y, so no memory leaves the core
proc place_memory {name x y orientation} {
    place_macro -macro_name $name -location [list [snap_down $x 0.432] [snap_down $y 0.048]] -orientation $orientation
}

# free list: four mirrored pairs along the south edge, banks 0 and 1 from the west edge and
# banks 2 and 3 from the east edge, with the return pins in the gap between banks 1 and 2
set free_list [macros_of fakeram_256x64]
lassign [master_size fakeram_256x64] ram_width ram_height
set channel 7.0
set back_gap 2.16
set pair_width [expr {2 * $ram_width + $channel}]
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
foreach bank {0 1 2 3} {
    if {$bank < 2} {
        set pair_left [expr {$core_left + $bank * ($pair_width + $back_gap)}]
    } else {
        set pair_left [expr {$core_right - (4 - $bank) * $pair_width - (3 - $bank) * $back_gap}]
    }
    place_memory [lindex $free_list [expr {2 * $bank}]] $pair_left $core_bottom MY
    place_memory [lindex $free_list [expr {2 * $bank + 1}]] [expr {$pair_left + $ram_width + $channel}] $core_bottom R0
}
set band_top [expr {$core_bottom + $ram_height}]
set return_left [expr {$core_left + 2 * $pair_width + $back_gap}]
set return_right [expr {$core_right - 2 * $pair_width - $back_gap}]
if {$return_right - $return_left < 8.0} {
    error "the return gap between banks 1 and 2 is [format %.2f [expr {$return_right - $return_left}]] um, under 8 um"
}

# ring state and staging against the east edge above the free list, pins facing west
set ring_state [macros_of fakeregfile_64x64]
set staging [macros_of fakeregfile_128x64]
lassign [master_size fakeregfile_64x64] ring_width ring_height
lassign [master_size fakeregfile_128x64] staging_width staging_height
set stack_gap 2.16
set ring_bottom [expr {$band_top + $stack_gap}]
place_memory $ring_state [expr {$core_right - $ring_width}] $ring_bottom R0
set staging_bottom [expr {$ring_bottom + $ring_height + $stack_gap}]
place_memory [lindex $staging 0] [expr {$core_right - 2 * $staging_width - $channel}] $staging_bottom R0
place_memory [lindex $staging 1] [expr {$core_right - $staging_width}] $staging_bottom R0
set east_top [expr {$staging_bottom + $staging_height}]
if {$core_top - $east_top < 10.0} {
    error "[format %.2f [expr {$core_top - $east_top}]] um left above the staging memories for the output register"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# blockages between memories
# a gap that a pin column faces is a routing channel, where only repair buffers may go;
# a gap between the backs of two memories takes no cells
proc pin_side {inst} {
    set box [$inst getBBox]
    set low 0
    set high 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
            set x [[$iterm getBBox] xCenter]
            if {$x - [$box xMin] < [$box xMax] - $x} {
                incr low
            } else {
                incr high
            }
        }
    }
    expr {$low > $high ? "west" : "east"}
}

set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}
set narrow [ord::microns_to_dbu 10.0]
set channels 0
set gaps 0
foreach left $memories {
    set a [$left getBBox]
    foreach right $memories {
        set b [$right getBBox]
        if {$left ne $right && [$b xMin] >= [$a xMax] && [$b xMin] - [$a xMax] < $narrow} {
            set y0 [expr {max([$a yMin], [$b yMin])}]
            set y1 [expr {min([$a yMax], [$b yMax])}]
            if {$y1 > $y0} {
                set blockage [odb::dbBlockage_create $block [$a xMax] $y0 [$b xMin] $y1]
                if {[pin_side $left] eq "east" || [pin_side $right] eq "west"} {
                    $blockage setSoft
                    incr channels
                } else {
                    incr gaps
                }
            }
        }
        if {$left ne $right && [$b yMin] >= [$a yMax] && [$b yMin] - [$a yMax] < $narrow} {
            set x0 [expr {max([$a xMin], [$b xMin])}]
            set x1 [expr {min([$a xMax], [$b xMax])}]
            if {$x1 > $x0} {
                odb::dbBlockage_create $block $x0 [$a yMax] $x1 [$b yMin]
                incr gaps
            }
        }
    }
}
puts "memory channels $channels, closed gaps $gaps"

# taps, with end caps on every row that a memory cuts
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# pins
source [file join [file dirname [info script]] pins.tcl]
place_block_pins

# power grid
source [file join [file dirname [info script]] power_grid.tcl]

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set report [open $report_dir/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "cells %.1f um2, memories %.1f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst $memories {
    set box [$inst getBBox]
    puts $report [format "%-40s %-20s %-4s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}
close $report

write_db $stage_dir/2_floorplan.odb
