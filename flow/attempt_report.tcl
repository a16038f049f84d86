# Attempt report at global route

set project [file normalize [file join [file dirname [info script]] ..]]
set results $::env(ATTEMPT_RESULTS)
set route_log $::env(ATTEMPT_LOG)
set congestion $::env(ATTEMPT_CONGESTION)
set output $::env(ATTEMPT_DIR)
set database $results/5_1_grt.odb
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set figures [list python3 $project/flow/attempt_figures.py]

# Check the inputs
foreach path [list $database $route_log $congestion $project/build/views/${sram}_slow.lib] {
    if {![file isfile $path]} {
        error "attempt_report: missing input $path"
    }
}

# Remove the last run's files, so none of them is taken for this run's
file mkdir $output
foreach name {attempt_summary.txt layers.csv route_totals.csv layout.csv nets.csv gcells.csv gcell_use.csv route.guide routed.txt
    setup_path_kit.rpt setup_path_raised.rpt channels.csv macros.csv channel_table.csv channel_units.csv
    overflow_tiles.csv unit_wire.csv placement_boxes.csv placement.png congestion.png} {
    file delete $output/$name
}
set summary_path $output/attempt_summary.txt
set summary [open $summary_path w]
puts $summary "attempt database: $database"
close $summary

proc note {text} {
    global summary_path
    puts $text
    set summary [open $summary_path a]
    puts $summary $text
    close $summary
}

# Read the global-route log and the congestion report before the database, so a broken one fails early
exec {*}$figures route-log $route_log $output >@ stdout
exec {*}$figures congestion-report $congestion $output >@ stdout

# Load the design at both corners
define_corners slow fast
read_liberty -corner slow $kit_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $project/build/views/${sram}_slow.lib
read_liberty -corner fast $kit_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $project/build/views/${sram}_fast.lib
read_db $database
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}
proc box_um {box} {
    return [join [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] ,]
}

# Name the unit of an instance by its top-level hierarchy instance
proc unit_of {name} {
    # The tree's own cells are named after the clock net that they drive, which carries a unit's path
    if {[regexp {^(clkbuf_|clkload|delaybuf_)} $name]} {
        return "clock tree"
    }
    set path [split $name /]
    return [expr {[llength $path] > 1 ? [string map {\\ {}} [lindex $path 0]] : "top level"}]
}

# Write the die, core, rows, macros, cells and pins
set layout [open $output/layout.csv w]
puts $layout "kind,name,master,x1,y1,x2,y2"
puts $layout "die,die,,[box_um [$block getDieArea]]"
puts $layout "core,core,,[box_um [$block getCoreArea]]"
foreach row [$block getRows] {
    puts $layout "row,[$row getName],,[box_um [$row getBBox]]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [box_um [$inst getBBox]]
    if {[$master isBlock]} {
        puts $layout "macro,[$inst getName] [$inst getOrient],[$master getName],$box"
        continue
    }
    set unit [unit_of [$inst getName]]
    set kind [expr {[$master getType] eq "CORE_WELLTAP" ? "tap" : "cell"}]
    puts $layout "$kind,$unit,[$master getName],$box"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        puts $layout "pin,[$bterm getName],,[box_um [$bpin getBBox]]"
    }
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "attempt_report: no gcell grid in $database"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
puts $layout "gcell,grid,,0,0,[um $pitch_x],[um $pitch_y]"
close $layout

# Write each signal net's driver unit, pin count and half-perimeter wire
set net_file [open $output/nets.csv w]
puts $net_file "net,unit,pins,hpwl_um"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set unit ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$unit eq "" && [$iterm getIoType] eq "OUTPUT"} {
            set unit [unit_of [[$iterm getInst] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$unit eq "" && [$bterm getIoType] eq "INPUT"} {
            set unit "top level"
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    if {$unit eq ""} {
        set unit "undriven"
    }
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    puts $net_file "[$net getName],$unit,[llength $xs],[um $hpwl]"
}
close $net_file

# Write the overflowing gcells of each routing layer from the congestion the router stored
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]
set gcell_file [open $output/gcells.csv w]
puts $gcell_file "layer,x1,y1,x2,y2,capacity,usage"
set use_file [open $output/gcell_use.csv w]
puts $use_file "layer,x,y,capacity,usage"
foreach name {met1 met2 met3 met4} {
    set layer [[ord::get_db_tech] findLayer $name]
    set capacity 0.0
    for {set column 0} {$column < [llength $grid_x] - 1} {incr column} {
        set x1 [um [lindex $grid_x $column]]
        set x2 [um [lindex $grid_x [expr {$column + 1}]]]
        for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
            set tile_capacity [$grid getCapacity $layer $column $row]
            set tile_usage [$grid getUsage $layer $column $row]
            set capacity [expr {$capacity + $tile_capacity}]
            if {$tile_capacity > 0 || $tile_usage > 0} {
                puts $use_file "$name,[um [expr {([lindex $grid_x $column] + [lindex $grid_x [expr {$column + 1}]]) / 2}]],[um [expr {([lindex $grid_y $row] + [lindex $grid_y [expr {$row + 1}]]) / 2}]],$tile_capacity,$tile_usage"
            }
            if {$tile_usage > $tile_capacity} {
                puts $gcell_file "$name,$x1,[um [lindex $grid_y $row]],$x2,[um [lindex $grid_y [expr {$row + 1}]]],$tile_capacity,$tile_usage"
            }
        }
    }
    if {$capacity <= 0} {
        error "attempt_report: no routing capacity stored for $name in $database"
    }
}
close $gcell_file
close $use_file

# Write the route guides, from the database or else from the flow's guide file
set guide_count 0
set guide_file [open $output/route.guide w]
foreach net [$block getNets] {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
        continue
    }
    puts $guide_file "[$net getName]\n("
    foreach guide $guides {
        set box [$guide getBox]
        puts $guide_file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
        incr guide_count
    }
    puts $guide_file ")"
}
close $guide_file
if {$guide_count > 0} {
    set guides_in_database 1
    set guide_source $output/route.guide
    note "route guides: $guide_count boxes in the database"
} else {
    set guides_in_database 0
    set guide_source $results/route.guide
    if {![file isfile $guide_source]} {
        error "attempt_report: no route guides in $database and no $guide_source"
    }
    note "route guides: none in the database, read from $guide_source"
}

source $project/flow/raised_rc.tcl

# Report the worst setup slack at ss, its total and the worst path's ends
proc setup_lines {label report} {
    set scene [sta::find_scene slow]
    set worst [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "attempt_report: no setup path at ss ($label)"
    }
    note [format "setup wns at ss, %s: %.3f ns" $label $worst]
    note [format "setup tns at ss, %s: %.2f ns" $label $total]
    note "setup worst path start, $label: [get_full_name [get_property $path startpoint]]"
    note "setup worst path end, $label: [get_full_name [get_property $path endpoint]]"
    report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout capacitance slew} > $report
}

# Time at ss with the functional constraints on the routed wires, then with the raised capacitance
if {$guides_in_database} {
    set parasitics global_routing
    note "parasitics: global route"
} else {
    set parasitics placement
    note "parasitics: placement, because the database holds no route guides"
}
estimate_parasitics -$parasitics
set ::clock_tree_built 1
read_sdc $project/constraints/ollerton_eca.func.sdc
setup_lines "kit RC" $output/setup_path_kit.rpt
raise_capacitance $platform/setRC.tcl
estimate_parasitics -$parasitics
setup_lines "met1-met3 capacitance +12%" $output/setup_path_raised.rpt
source $platform/setRC.tcl

# Write each net's routed wire, reading the guide file into the router when the database has none
if {!$guides_in_database} {
    read_guides $guide_source
}
report_wire_length -net [get_nets *] -global_route -file $output/routed.txt

# Derive the channels and the tables
exec {*}$figures tables $output $guide_source >@ stdout

# Draw the placement and the congestion map
exec klayout -zz -r $project/flow/layout_image.py -rd boxes=$output/placement_boxes.csv \
    -rd channels=$output/channels.csv -rd image=$output/placement.png >@ stdout
exec klayout -zz -r $project/flow/congestion_image.py -rd tiles=$output/overflow_tiles.csv \
    -rd macros=$output/macros.csv -rd channels=$output/channels.csv -rd die=[um [[$block getDieArea] xMax]],[um [[$block getDieArea] yMax]] \
    -rd image=$output/congestion.png >@ stdout
note "picture placement: $output/placement.png"
note "picture congestion: $output/congestion.png"
