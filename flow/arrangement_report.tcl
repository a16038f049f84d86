# Arrangement report

# Inputs: REPORT_DB (database), REPORT_DIR (output folder), REPORT_CHANNELS (channel boxes that outline.py
# writes with --channels), and optionally REPORT_CONGESTION (a global-route congestion report) and
# REPORT_PLACEMENT_TIMING=1 for setup on placement parasitics
set project [file normalize [file join [file dirname [info script]] ..]]
set output $::env(REPORT_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir $output
set summary [open $output/summary.txt w]

proc note {text} {
    global summary
    puts $text
    puts $summary $text
    flush $summary
}

# Load the design at both corners, with the functional constraints
define_corners slow fast
read_liberty -corner slow $kit_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $project/build/views/${sram}_slow.lib
read_liberty -corner fast $kit_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $project/build/views/${sram}_fast.lib
read_db $::env(REPORT_DB)
read_sdc $project/constraints/ollerton_eca.func.sdc
source $platform/setRC.tcl
note "arrangement_report: $::env(REPORT_DB)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Setup and hold on placement parasitics, with the kit's RC and with met1 to met3 capacitance raised by 12%
proc timing_line {label} {
    set line $label
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            append line [format " %s_%s_wns=%.3f %s_%s_tns=%.2f" $corner $check \
                [expr {[sta::worst_slack_scene $scene $side] * 1e9}] $corner $check \
                [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
        }
    }
    note $line
}
if {[info exists ::env(REPORT_PLACEMENT_TIMING)] && $::env(REPORT_PLACEMENT_TIMING)} {
    estimate_parasitics -placement
    timing_line "timing placement:"
    report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $output/setup_paths_placement.rpt
    source $project/flow/raised_rc.tcl
    raise_capacitance $platform/setRC.tcl
    estimate_parasitics -placement
    timing_line "timing placement, met1-met3 capacitance +12%:"
    source $platform/setRC.tcl
}

# Read the channel boxes of the arrangement
set channels {}
set channel_file [open $::env(REPORT_CHANNELS)]
gets $channel_file
while {[gets $channel_file line] >= 0} {
    lassign [split $line ,] name pool x1 y1 x2 y2 placeable planned
    lappend channels $name [list $x1 $y1 $x2 $y2]
    set channel_pool($name) $pool
    set channel_planned($name) $planned
}
close $channel_file

proc overlap {a b} {
    set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc channel_at {x y} {
    global channels
    foreach {name box} $channels {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return $name
        }
    }
    return macros
}

# Unit of an instance: its top hierarchy level, or top for the top level's own cells and the tree buffers,
# whose names carry the hierarchical net names that they drive
proc unit_of {inst} {
    set first [lindex [split [string map {\\ {}} [$inst getName]] /] 0]
    return [expr {[regexp {^(g_lane\[\d+\]\.u_lane|u_\w+)$} $first] ? $first : "top"}]
}

# Density of each channel: cell area over the row area inside it, and the same for each pool
set capacity [dict create]
set used [dict create]
foreach {name box} $channels {
    dict set capacity $name 0.0
    dict set used $name 0.0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach {name box} $channels {
        dict set capacity $name [expr {[dict get $capacity $name] + [overlap $row_box $box]}]
    }
}
set unit_channel [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set where [channel_at [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {$where ne "macros"} {
        dict set used $where [expr {[dict get $used $where] + $area}]
    }
    set unit [unit_of $inst]
    dict set unit_channel $unit $where [expr {([dict exists $unit_channel $unit $where] ? [dict get $unit_channel $unit $where] : 0.0) + $area}]
}
set pool_rows [dict create]
set pool_cells [dict create]
set out [open $output/channels.csv w]
puts $out "channel,pool,x1,y1,x2,y2,row_area_um2,cell_area_um2,density_pct,planned_pct"
foreach {name box} $channels {
    set rows_area [dict get $capacity $name]
    set cells [dict get $used $name]
    set density [expr {$rows_area > 0 ? 100.0 * $cells / $rows_area : 0.0}]
    puts $out [format "%s,%s,%.1f,%.1f,%.1f,%.1f,%.0f,%.0f,%.1f,%s" $name $channel_pool($name) {*}$box $rows_area $cells \
        $density $channel_planned($name)]
    set pool $channel_pool($name)
    dict set pool_rows $pool [expr {([dict exists $pool_rows $pool] ? [dict get $pool_rows $pool] : 0.0) + $rows_area}]
    dict set pool_cells $pool [expr {([dict exists $pool_cells $pool] ? [dict get $pool_cells $pool] : 0.0) + $cells}]
    note [format "channel %-6s %-8s rows %8.0f um2  cells %8.0f um2  density %5.1f%%" $name $channel_pool($name) \
        $rows_area $cells $density]
}
close $out
dict for {pool rows_area} $pool_rows {
    note [format "pool %-8s rows %8.0f um2  cells %8.0f um2  density %5.1f%%" $pool $rows_area [dict get $pool_cells $pool] \
        [expr {$rows_area > 0 ? 100.0 * [dict get $pool_cells $pool] / $rows_area : 0.0}]]
}

# Where each unit's cells lie, by channel, largest first
dict for {unit places} $unit_channel {
    set total 0.0
    dict for {where area} $places {
        set total [expr {$total + $area}]
    }
    set parts {}
    foreach {where area} [lsort -stride 2 -index 1 -real -decreasing $places] {
        if {$area >= 0.05 * $total} {
            lappend parts [format "%s %.0f%%" $where [expr {100.0 * $area / $total}]]
        }
    }
    note [format "unit %-22s %8.0f um2 in %s" $unit $total [join $parts {, }]]
}

# Half-perimeter wire of each net, summed by the unit of its driver
set wire_by_unit [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set xs {}
    set ys {}
    set unit top
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
            set unit [unit_of [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set length [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    dict set wire_by_unit $unit [expr {([dict exists $wire_by_unit $unit] ? [dict get $wire_by_unit $unit] : 0.0) + $length}]
}
set total_wire 0.0
foreach {unit length} [lsort -stride 2 -index 1 -real -decreasing $wire_by_unit] {
    note [format "wire %-22s %8.3f m" $unit [expr {$length / 1e6}]]
    set total_wire [expr {$total_wire + $length}]
}
note [format "wire total %.3f m half-perimeter" [expr {$total_wire / 1e6}]]

# Sum the overflow of the congested tiles by channel; tiles outside every channel lie over a macro or its halo
if {[info exists ::env(REPORT_CONGESTION)] && $::env(REPORT_CONGESTION) ne ""} {
    set channel_overflow [dict create]
    set congestion [open $::env(REPORT_CONGESTION)]
    set tiles [regexp -all -inline {overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $congestion]]
    close $congestion
    set total 0
    foreach {match amount x1 y1 x2 y2} $tiles {
        dict incr channel_overflow [channel_at [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] $amount
        incr total $amount
    }
    note "overflow total $total in [expr {[llength $tiles] / 6}] congested edges"
    foreach {where amount} [lsort -stride 2 -index 1 -integer -decreasing $channel_overflow] {
        note [format "overflow %-6s %6d" $where $amount]
    }
}

# Boxes for the placement picture, and the macros for the congestion picture
set boxes [open $output/placement_boxes.csv w]
set macro_boxes [open $output/macros.csv w]
puts $boxes "kind,name,x1,y1,x2,y2"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
        puts $macro_boxes [format "%.2f,%.2f,%.2f,%.2f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        continue
    } else {
        set path [split [$inst getName] /]
        set kind [expr {[llength $path] > 1 ? [string map {\\ {}} [lindex $path 0]] : "top"}]
    }
    puts $boxes [format "%s,%s,%.2f,%.2f,%.2f,%.2f" $kind [$master getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $macro_boxes
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $boxes [format "pin,%s,%.2f,%.2f,%.2f,%.2f" [$bterm getName] \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set die [$block getDieArea]
puts $boxes [format "die,die,%.2f,%.2f,%.2f,%.2f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
close $boxes
exec klayout -zz -r $project/flow/layout_image.py -rd boxes=$output/placement_boxes.csv -rd image=$output/placement.png
note "picture: $output/placement.png"
if {[info exists ::env(REPORT_CONGESTION)] && $::env(REPORT_CONGESTION) ne ""} {
    exec klayout -zz -r $project/flow/congestion_image.py -rd report=$::env(REPORT_CONGESTION) \
        -rd macros=$output/macros.csv -rd die=[um [$die xMax]],[um [$die yMax]] -rd image=$output/congestion.png
    note "picture: $output/congestion.png"
}
close $summary
