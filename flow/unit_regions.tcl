# Lane regions

# Hold each lane's cells beside its own macros, because the placer let the solver take H1 and pushed lane 0
# into the west strip and lane 3 to the east end of band B. The regions are inclusive, so that the port,
# repair and tree buffers, which join no group, may stay inside them, and each region takes its lane's scan
# netlist at no more than the 65% channel limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the lane macros by hierarchy
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {lane[^0-9/]*([0-9]+).*acc_([iq])} [$inst getName] -> lane part]} {
        dict set macros $lane$part [$inst getBBox]
    }
}
if {[dict size $macros] != 8} {
    error "unit_regions: found [dict size $macros] lane macros, expected 8"
}

# Take the columns' edges from the I macros of lanes 0 to 2, west to east, and the bands from lanes 0 and 3
set left {}
set right {}
foreach lane {0 1 2} {
    lappend left [[dict get $macros ${lane}i] xMin]
    lappend right [[dict get $macros ${lane}i] xMax]
}
set halo [expr {round(2.72 * $dbu)}]
set h1_bottom [expr {[[dict get $macros 0q] yMax] + $halo}]
set h1_top [expr {[[dict get $macros 0i] yMin] - $halo}]
set band_b_bottom [expr {[[dict get $macros 3q] yMax] + $halo}]
set band_b_top [expr {[[dict get $macros 0q] yMin] - $halo}]

# Keep every box clear of the macros, because the placer spreads a region's cells over its whole box and
# counts no fixed cell inside it (GPL-0017 gave 0 um2 of fixed cells for boxes around the lane macros)
set boxes [dict create]
foreach lane {0 1 2} {
    set x1 [expr {$lane == 0 ? [lindex $left 0] : ([lindex $right [expr {$lane - 1}]] + [lindex $left $lane]) / 2}]
    set x2 [expr {$lane == 2 ? [$core xMax] : ([lindex $right $lane] + [lindex $left [expr {$lane + 1}]]) / 2}]
    dict set boxes $lane [list $x1 $h1_bottom $x2 $h1_top]
}

# Lane 3: columns 2 and 3 in the part of band B beside its read faces
set band_share [expr {round(([info exists ::env(ECA_LANE3_BAND_UM)] ? $::env(ECA_LANE3_BAND_UM) : 60.0) * $dbu)}]
dict set boxes 3 [list [lindex [dict get $boxes 1] 0] $band_b_bottom [$core xMax] [expr {min($band_b_bottom + $band_share, $band_b_top)}]]

# Sum each box's row area
proc row_area {box} {
    lassign $box x1 y1 x2 y2
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set rect [$row getBBox]
        set width [expr {min($x2, [$rect xMax]) - max($x1, [$rect xMin])}]
        set height [expr {min($y2, [$rect yMax]) - max($y1, [$rect yMin])}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area + double($width) * $height}]
        }
    }
    return $area
}

# Make one region and group a lane, and put the lane's cells in it by name
set density_limit 0.65
foreach lane {0 1 2 3} {
    lassign [dict get $boxes $lane] x1 y1 x2 y2
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {int($x1)}] [expr {int($y1)}] [expr {int($x2)}] [expr {int($y2)}]
    set group [odb::dbGroup_create $region lane$lane]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[string first "g_lane\[$lane\].u_lane/" [string map {\\ {}} [$inst getName]]] == 0} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "unit_regions: no cell of lane $lane"
    }

    # Stop where the box cannot hold its lane at the channel density limit
    set area 0.0
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set capacity [row_area [dict get $boxes $lane]]
    set density [expr {$capacity > 0 ? $area / $capacity : 1e9}]
    puts [format "unit_regions: lane %d, %.0f um2 of cells in %.0f um2 of rows, %.1f%%" $lane \
        [expr {$area / $dbu / $dbu}] [expr {$capacity / $dbu / $dbu}] [expr {100 * $density}]]
    if {$density > $density_limit} {
        error [format "unit_regions: lane %d needs %.1f%% of its box, over %.0f%%" $lane [expr {100 * $density}] [expr {100 * $density_limit}]]
    }
    puts [format "unit_regions: lane %d, %d cells in (%.1f %.1f) to (%.1f %.1f) um" $lane $members \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}
