# Placement report

# Inputs: PLACE_REPORT_DB (placed database) and PLACE_REPORT_DIR (output folder)
set project [file normalize [file join [file dirname [info script]] ..]]
set database $::env(PLACE_REPORT_DB)
set output $::env(PLACE_REPORT_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir $output
set summary [open $output/place_summary.txt w]

proc note {text} {
    global summary
    puts $text
    puts $summary $text
    flush $summary
}

# Load the placed design at both corners, with the functional constraints
define_corners slow fast
read_liberty -corner slow $kit_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $project/build/views/${sram}_slow.lib
read_liberty -corner fast $kit_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $project/build/views/${sram}_fast.lib
read_db $database
read_sdc $project/constraints/ollerton_eca.func.sdc
source $platform/setRC.tcl
note "place_report: $database"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Report the worst setup and hold slack and the negative totals of each corner, in ns
proc timing_line {label} {
    set line $label
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
            append line [format " %s_%s_wns=%.3f %s_%s_tns=%.2f" $corner $check $worst $corner $check $total]
        }
    }
    note $line
}

# Count the cells that the later kit update bans
set banned_patterns {*__a2111o_* *__a2111oi_* *__o2111a_* *__o2111ai_* *__dlygate4sd* *__dlymetal6s* *__clkbuf_1}
set banned 0
set cell_area 0.0
set cell_count 0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    foreach pattern $banned_patterns {
        if {[string match $pattern $name]} {
            incr banned
            note "banned cell: [$inst getName] ($name)"
        }
    }
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
note [format "cells: %d standard cells, %.0f um2, taps %.0f um2, banned cells %d" $cell_count $cell_area $tap_area $banned]

# Channels, from the macro positions: the west strip, four rows of bands and the gaps between columns
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        set box [$inst getBBox]
        lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set columns [lsort -real -unique [lmap box $macros {lindex $box 0}]]
set rows [lsort -real -decreasing -unique [lmap box $macros {lindex $box 1}]]
set macro_width [expr {[lindex $macros 0 2] - [lindex $macros 0 0]}]
set macro_height [expr {[lindex $macros 0 3] - [lindex $macros 0 1]}]
lassign $core_box core_x1 core_y1 core_x2 core_y2
set grid_x1 [lindex $columns 0]
set grid_x2 [expr {[lindex $columns end] + $macro_width}]
set row_tops [lmap y $rows {expr {$y + $macro_height}}]
set channels [list west [list $core_x1 $core_y1 $grid_x1 $core_y2]]
lappend channels N [list $grid_x1 [lindex $row_tops 0] $core_x2 $core_y2]
lappend channels H1 [list $grid_x1 [lindex $row_tops 1] $core_x2 [lindex $rows 0]]
lappend channels B [list $grid_x1 [lindex $row_tops 2] $core_x2 [lindex $rows 1]]
lappend channels S [list $grid_x1 $core_y1 $core_x2 [lindex $rows 2]]
for {set index 0} {$index < 2} {incr index} {
    set x1 [expr {[lindex $columns $index] + $macro_width}]
    set x2 [lindex $columns [expr {$index + 1}]]
    foreach row {0 1 2} {
        lappend channels V[expr {$index + 1}].[expr {$row + 1}] \
            [list $x1 [lindex $rows $row] $x2 [lindex $row_tops $row]]
    }
}
lappend channels V3 [list $grid_x2 [lindex $rows 2] $core_x2 [lindex $row_tops 0]]

proc overlap {a b} {
    set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# Channel capacity is the row area inside it, which leaves out halos and cut rows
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
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach {name channel} $channels {
        lassign $channel x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
            dict set used $name [expr {[dict get $used $name] + $area}]
            break
        }
    }
}
set channel_file [open $output/channels.csv w]
puts $channel_file "channel,x1,y1,x2,y2,row_area_um2,cell_area_um2,density_pct"
foreach {name box} $channels {
    set rows_area [dict get $capacity $name]
    set density [expr {$rows_area > 0 ? 100.0 * [dict get $used $name] / $rows_area : 0.0}]
    puts $channel_file [format "%s,%.1f,%.1f,%.1f,%.1f,%.0f,%.0f,%.1f" $name {*}$box $rows_area [dict get $used $name] $density]
    note [format "channel %-6s %7.1f x %6.1f um  rows %8.0f um2  cells %8.0f um2  density %5.1f%%" $name \
        [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}] \
        $rows_area [dict get $used $name] $density]
}
close $channel_file

source $project/flow/raised_rc.tcl

# Count the slew and capacitance violations and give the worst slew margin
proc electrical_line {label} {
    note [format "%s max_slew_violations=%d max_capacitance_violations=%d worst_slew_slack_to_limit=%.3f" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_slew_check_slack_limit]]
}

# Timing on placement parasitics, then with the raised capacitance
estimate_parasitics -placement
timing_line "timing placement:"
electrical_line "electrical placement:"
report_checks -path_delay max -group_path_count 20 -format end > $output/setup_endpoints_slow.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $output/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > $output/hold_endpoints.rpt
raise_capacitance $platform/setRC.tcl
estimate_parasitics -placement
timing_line "timing placement, met1-met3 capacitance +12%:"
electrical_line "electrical placement, met1-met3 capacitance +12%:"
source $platform/setRC.tcl

# Global route for congestion, with the flow's layer settings
set_routing_layers -signal met1-met4 -clock met3-met4
source $project/flow/grt_layers.tcl
utl::teeStringBegin
# Leave out the nets of over 1,000 pins (the clocks before their trees) and stop after a few rip-up rounds;
# the first rounds show where the channels overflow, and fifty rounds took hours at this size.
global_route -congestion_report_file $output/congestion.rpt -allow_congestion -skip_large_fanout_nets 1000 \
    -congestion_iterations 5 -verbose
set route_log [utl::teeStringEnd]
if {![regexp {\nTotal\s[^\n]*?(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*\n} $route_log -> horizontal vertical overflow]} {
    error "place_report: no overflow total in the global route log"
}
note "global route: total overflow $overflow after 5 rounds, worst tile $horizontal horizontal and $vertical vertical"
foreach {match layer resource demand usage} [regexp -all -inline -line {^(met\d)\s+(\d+)\s+(\d+)\s+([\d.]+)%} $route_log] {
    note "global route: $layer $demand of $resource tracks, $usage%"
}

# Count the nets that cross each channel, from the route guides
write_guides $output/route.guide
exec python3 $project/flow/channel_crossings.py $output/channels.csv $output/route.guide $output/crossings.csv >@ stdout

# Sum the overflow of the congested tiles by channel; tiles outside every channel lie over a macro or its halo
set channel_overflow [dict create]
set congestion [open $output/congestion.rpt]
set tiles [regexp -all -inline {overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $congestion]]
close $congestion
foreach {match amount x1 y1 x2 y2} $tiles {
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    set where macros
    foreach {name box} $channels {
        lassign $box bx1 by1 bx2 by2
        if {$x >= $bx1 && $x < $bx2 && $y >= $by1 && $y < $by2} {
            set where $name
            break
        }
    }
    dict incr channel_overflow $where $amount
}
dict for {where amount} $channel_overflow {
    note [format "overflow %-6s %6d" $where $amount]
}

estimate_parasitics -global_routing
timing_line "timing global route:"
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $output/setup_paths_grt.rpt

electrical_line "electrical global route:"
raise_capacitance $platform/setRC.tcl
estimate_parasitics -global_routing
timing_line "timing global route, met1-met3 capacitance +12%:"
electrical_line "electrical global route, met1-met3 capacitance +12%:"

# Placement picture
set boxes [open $output/placement_boxes.csv w]
puts $boxes "kind,name,x1,y1,x2,y2"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        continue
    } else {
        set path [split [$inst getName] /]
        set kind [expr {[llength $path] > 1 ? [string map {\\ {}} [lindex $path 0]] : "top"}]
    }
    puts $boxes [format "%s,%s,%.2f,%.2f,%.2f,%.2f" $kind [[$inst getMaster] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $boxes [format "pin,%s,%.2f,%.2f,%.2f,%.2f" [$bterm getName] \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
puts $boxes [format "die,die,%.2f,%.2f,%.2f,%.2f" {*}[lmap value [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]] {um $value}]]
close $boxes
exec klayout -zz -r $project/flow/layout_image.py -rd boxes=$output/placement_boxes.csv -rd image=$output/placement.png
note "picture: $output/placement.png"
close $summary
