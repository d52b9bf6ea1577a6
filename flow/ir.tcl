source [file join [file dirname [info script]] kit.tcl]

read_db $::env(IR_DATABASE)

# a library that no instance uses sets the command units, so that the timer adds no power of its own
read_liberty $platform/lib/NLDM/asap7sc7p5t_DFFHQNV2X_LVT_TT_nldm_FAKE.lib
set_parasitics
set block [ord::get_db_block]

# memories and loads
# cell power is spread by area over the logic cells, so that fill and taps draw nothing; a floorplan
# has no placed logic yet, and its taps and end caps take the cell power instead
set memories {}
set logic {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend memories $inst
    } elseif {![$inst isPlaced]} {
        continue
    } elseif {[$master getType] eq "CORE"} {
        lappend logic $inst
    } else {
        lappend taps $inst
    }
}
set cells [expr {[llength $logic] ? $logic : $taps}]
if {![llength $cells]} {
    error "no placed cell to carry the cell power"
}

proc figure_mw {name} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
    set value $::env($name)
    if {![string is double -strict $value] || $value <= 0} {
        error "$name is '$value', not a power in mW"
    }
    return $value
}

proc required_setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

# power condition
# The hand-off passes the signed-off full-load and MBIST power, the workload's standard-cell power
# and the memories' figures, all in mW. The workload's power counts each memory at its Liberty
# view's power plus its figure, so the memories take all but the standard cells, shared in
# proportion to their figures. The floorplan, before any workload, gets a placeholder and no verdict.
if {[info exists ::env(IR_FULL_LOAD_MW)] || [info exists ::env(IR_MBIST_MW)] || [info exists ::env(IR_CELLS_MW)]
    || [info exists ::env(IR_MEMORY_MW)]} {
    set full_load [figure_mw IR_FULL_LOAD_MW]
    set mbist [figure_mw IR_MBIST_MW]
    set cells_mw [figure_mw IR_CELLS_MW]
    set memory_mw {}
    foreach entry [split [required_setting IR_MEMORY_MW] ,] {
        if {![regexp {^(\w+):([0-9.eE+-]+)$} $entry -> master value] || ![string is double -strict $value] || $value <= 0} {
            error "IR_MEMORY_MW entry '$entry' is not master:mW"
        }
        dict set memory_mw $master $value
    }
    set factor 1.25
    set limit_pct 3.0
    set workload [expr {$full_load >= $mbist ? "full load" : "MBIST"}]
    set workload_mw [expr {max($full_load, $mbist)}]
    set memories_mw [expr {$workload_mw - $cells_mw}]
    if {$memories_mw <= 0} {
        error [format "the %s power of %.2f mW does not cover the standard cells' %.2f mW" $workload $workload_mw $cells_mw]
    }
    set condition [format "%.2f times %s of %.2f mW (full load %.2f mW, MBIST %.2f mW), limit %g%% of each rail" \
        $factor $workload $workload_mw $full_load $mbist $limit_pct]
    set judged_at [format "at %.2f times %s, limit %g%%" $factor $workload $limit_pct]
    set figures {}
    dict for {master value} $memory_mw {
        lappend figures "$master $value mW"
    }
    set sources [list \
        [format "full load %.2f mW: power_mw of %s" $full_load [required_setting IR_FULL_LOAD_SOURCE]] \
        [format "MBIST %.2f mW: power_mw of %s" $mbist [required_setting IR_MBIST_SOURCE]] \
        [format "standard cells %.2f mW: full-load standard-cell power of %s" $cells_mw [required_setting IR_CELLS_SOURCE]] \
        [format "memories %.2f mW: %s less the standard cells, shared in proportion to power.macro_mw of %s (%s)" \
            $memories_mw $workload [required_setting IR_MEMORY_SOURCE] [join $figures ", "]]]
    # make mbist-power measures the whole block only, so the march has no standard-cell figure of its own
    if {$workload eq "MBIST"} {
        lset sources 2 "[lindex $sources 2], used for MBIST as well, since make mbist-power gives a total only"
    }
} else {
    set memory_mw {fakeram_256x64 2.8 fakeregfile_64x64 5.5 fakeregfile_128x64 5.5}
    set factor 1.0
    set cells_mw 20.0
    set condition "floorplan placeholder, not a workload: memories as in the first routed design, cells 20 mW; no verdict"
    set judged_at "at the placeholder power, no verdict"
    set sources {}
}

# memory and cell power
set shares 0.0
set counts {}
foreach inst $memories {
    set master [[$inst getMaster] getName]
    if {![dict exists $memory_mw $master]} {
        error "no power figure for the memory $master"
    }
    set shares [expr {$shares + [dict get $memory_mw $master]}]
    dict incr counts $master
}
if {![info exists memories_mw]} {
    set memories_mw $shares
}
set memories_mw [expr {$factor * $memories_mw}]
set cells_mw [expr {$factor * $cells_mw}]
set total_mw [expr {$memories_mw + $cells_mw}]

set each_memory {}
foreach master [lsort [dict keys $counts]] {
    set count [dict get $counts $master]
    set power_mw [expr {$memories_mw * [dict get $memory_mw $master] / $shares}]
    lappend each_memory [format "%d %s at %.2f mW" $count $master $power_mw]
}
foreach inst $memories {
    set power [expr {$memories_mw * 1e-3 * [dict get $memory_mw [[$inst getMaster] getName]] / $shares}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}

set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set unsupplied 0
foreach inst $cells {
    set master [$inst getMaster]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cells_mw * 1e-3 * [$master getWidth] * [$master getHeight] / $cell_area}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unsupplied
            break
        }
    }
}

puts "power condition: $condition"
foreach line $sources {
    puts $line
}
puts [format "power: memories %.2f mW, %d cells %.2f mW, total %.2f mW" $memories_mw [llength $cells] $cells_mw $total_mw]
puts "memory power: [join $each_memory {, }]"
if {$unsupplied} {
    puts "$unsupplied of [llength $cells] cells have a supply pin without a net, and the analysis leaves their power out"
}

# typical supply, fed at the bumps
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set verdicts {}
foreach net {VDD VSS} {
    utl::redirectStringBegin
    set failed [catch {analyze_power_grid -net $net -vsrc $stage_dir/$net.vsrc -voltage_file $report_dir/ir_$net.csv} message]
    set analysis [utl::redirectStringEnd]
    puts -nonewline $analysis
    if {$failed} {
        error $message
    }
    if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V} $analysis -> drop] || ![string is double -strict $drop]} {
        error "analyze_power_grid gave no worst drop for $net"
    }

    # the analysis must carry the power set above, within the rounding of its report
    if {![regexp -line {^Total power\s*:\s*(\S+) W} $analysis -> analysed] || ![string is double -strict $analysed]} {
        error "analyze_power_grid gave no total power for $net"
    }
    if {abs($analysed * 1e3 - $total_mw) > 0.01 * $total_mw} {
        error [format "analyze_power_grid carried %.1f mW on %s, not the %.2f mW set" [expr {$analysed * 1e3}] $net $total_mw]
    }

    set drop_pct [expr {100 * $drop / $supply}]
    set line [format "%s worst drop %.2f mV, %.2f%% of %g V, %s" $net [expr {$drop * 1e3}] $drop_pct $supply $judged_at]
    if {[info exists limit_pct]} {
        append line [expr {$drop_pct <= $limit_pct ? ": PASS" : ": FAIL"}]
    }
    lappend verdicts $line
}
puts [join $verdicts \n]
