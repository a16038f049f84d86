# Unit regions

# Hold each lane's cells beside its own macros. Unheld, the placer shifted lanes 0 to 2 a column west and
# strung lane 3 between band B and the south channel, so hundreds of a lane's own nets crossed macros
# (place 09). Each region is a set of boxes clear of the macros: for lanes 0 to 2 the column's share of H1,
# of the north channel, of the gaps beside rows 1 and 2 and a strip of band B under the Q macro, for lane 3
# the lower part of band B, the south channel and the gaps beside row 3. The boxes are inclusive, so the
# port, repair and tree buffers, which join no group, may stay inside them.
# With turned macros each lane takes the gap east of its column, the middle band under the column and the
# north and south channel segments above and below it, and the solver and core control take the west slot,
# the band below it, the gap east of it and the north channel above it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the lane macros by hierarchy
set macros [dict create]
set macro_insts [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {lane[^0-9/]*([0-9]+).*acc_([iq])} [$inst getName] -> lane part]} {
        dict set macros $lane$part [$inst getBBox]
        dict set macro_insts $lane$part $inst
    } elseif {[regexp {coef} [$inst getName]]} {
        dict set macros coef [$inst getBBox]
        dict set macro_insts coef $inst
    }
}
if {[dict size $macros] != 9} {
    error "unit_regions: found [dict size $macros] macros, expected 8 lane macros and the coefficient store"
}

set arrangement [expr {[info exists ::env(ECA_ARRANGEMENT)] ? $::env(ECA_ARRANGEMENT) : "grid"}]
if {$arrangement eq "grid"} {
    # Column edges from the I macros of lanes 0 to 2, west to east, and the row edges
    set left {}
    set right {}
    foreach lane {0 1 2} {
        lappend left [[dict get $macros ${lane}i] xMin]
        lappend right [[dict get $macros ${lane}i] xMax]
    }
    set halo [expr {round(2.72 * $dbu)}]
    set row_1_bottom [[dict get $macros 0i] yMin]
    set row_1_top [[dict get $macros 0i] yMax]
    set row_2_bottom [[dict get $macros 0q] yMin]
    set row_2_top [[dict get $macros 0q] yMax]
    set row_3_bottom [[dict get $macros 3i] yMin]
    set row_3_top [[dict get $macros 3i] yMax]
    set strip [expr {round(([info exists ::env(ECA_WRITE_STRIP_UM)] ? $::env(ECA_WRITE_STRIP_UM) : 25.0) * $dbu)}]
    set lane_3_band [expr {round(([info exists ::env(ECA_LANE3_BAND_UM)] ? $::env(ECA_LANE3_BAND_UM) : 90.0) * $dbu)}]

    # Lanes 0 to 2: split each gap at its middle; lane 0 takes a slice of the west strip and lane 2 the east gap
    set boxes [dict create]
    foreach lane {0 1 2} {
        set x1 [expr {$lane == 0 ? [lindex $left 0] - $halo : ([lindex $right [expr {$lane - 1}]] + [lindex $left $lane]) / 2}]
        set x2 [expr {$lane == 2 ? [$core xMax] : ([lindex $right $lane] + [lindex $left [expr {$lane + 1}]]) / 2}]
        set macro_x1 [expr {[lindex $left $lane] - $halo}]
        set macro_x2 [expr {[lindex $right $lane] + $halo}]
        dict lappend boxes $lane \
            [list $x1 [expr {$row_2_top + $halo}] $x2 [expr {$row_1_bottom - $halo}]] \
            [list $x1 [expr {$row_1_top + $halo}] $x2 [$core yMax]] \
            [list $x1 [expr {$row_2_bottom - $strip}] $x2 [expr {$row_2_bottom - $halo}]] \
            [list $x1 $row_2_bottom $macro_x1 $row_1_top] \
            [list $macro_x2 $row_2_bottom $x2 $row_1_top]
    }

    # Lane 3: from the middle of V1 to the east edge, below the Q write strips of lanes 1 and 2
    set x1 [expr {([lindex $right 0] + [lindex $left 1]) / 2}]
    set x2 [$core xMax]
    dict lappend boxes 3 \
        [list $x1 [expr {$row_3_top + $halo}] $x2 [expr {$row_3_top + $lane_3_band}]] \
        [list $x1 [$core yMin] $x2 [expr {$row_3_bottom - $halo}]] \
        [list $x1 $row_3_bottom [expr {[lindex $left 1] - $halo}] $row_3_top] \
        [list [expr {[lindex $right 1] + $halo}] $row_3_bottom [expr {[lindex $left 2] - $halo}] $row_3_top] \
        [list [expr {[lindex $right 2] + $halo}] $row_3_bottom $x2 $row_3_top]
} elseif {$arrangement eq "turned"} {
    # Turned: column edges from each lane's I macro, the rows from its I (north) and Q (south) macros
    set column_lefts {}
    foreach lane {0 1 2 3} {
        lappend column_lefts [[dict get $macros ${lane}i] xMin]
    }
    set slot_x1 [[dict get $macros coef] xMin]
    set slot_x2 [[dict get $macros coef] xMax]
    set north_bottom [[dict get $macros 0i] yMin]
    set north_top [[dict get $macros 0i] yMax]
    set south_bottom [[dict get $macros 0q] yMin]
    set south_top [[dict get $macros 0q] yMax]
    set halo_x [expr {round(4.6 * $dbu)}]
    set halo_y [expr {round(2.72 * $dbu)}]
    set boxes [dict create]
    foreach lane {0 1 2 3} {
        set x1 [lindex $column_lefts $lane]
        set x2 [expr {$lane < 3 ? [lindex $column_lefts [expr {$lane + 1}]] : [$core xMax]}]
        set macro_x2 [expr {[[dict get $macros ${lane}i] xMax] + $halo_x}]
        set gap_x2 [expr {$lane < 3 ? $x2 - $halo_x : $x2}]
        dict lappend boxes $lane \
            [list $macro_x2 $north_bottom $gap_x2 $north_top] \
            [list $macro_x2 $south_bottom $gap_x2 $south_top] \
            [list $x1 [expr {$south_top + $halo_y}] $x2 [expr {$north_bottom - $halo_y}]] \
            [list $x1 [expr {$north_top + $halo_y}] $x2 [$core yMax]] \
            [list $x1 [$core yMin] $x2 [expr {$south_bottom - $halo_y}]]
    }
    dict lappend boxes solver \
        [list $slot_x1 $north_bottom $slot_x2 $north_top] \
        [list $slot_x1 [expr {$south_top + $halo_y}] [lindex $column_lefts 0] $north_bottom] \
        [list $slot_x2 $north_bottom [expr {[lindex $column_lefts 0] - $halo_x}] $north_top] \
        [list [expr {$slot_x2 + $halo_x}] $south_bottom [expr {[lindex $column_lefts 0] - $halo_x}] $south_top] \
        [list $slot_x1 $north_top [lindex $column_lefts 0] [$core yMax]]
} else {
    error "unit_regions: no regions for the $arrangement arrangement"
}

# Sum the row area under a list of boxes
proc row_area {boxes} {
    set area 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        foreach row [[ord::get_db_block] getRows] {
            set rect [$row getBBox]
            set width [expr {min($x2, [$rect xMax]) - max($x1, [$rect xMin])}]
            set height [expr {min($y2, [$rect yMax]) - max($y1, [$rect yMin])}]
            if {$width > 0 && $height > 0} {
                set area [expr {$area + double($width) * $height}]
            }
        }
    }
    return $area
}

# Hold only the solver and core control when ECA_UNIT_REGIONS is solver
if {$::env(ECA_UNIT_REGIONS) eq "solver"} {
    if {![dict exists $boxes solver]} {
        error "unit_regions: the $arrangement arrangement has no solver region"
    }
    set boxes [dict create solver [dict get $boxes solver]]
}

# Make one region and group a unit, and put the unit's cells in it by name
set density_limit 0.65
foreach lane [dict keys $boxes] {
    set name [expr {[string is integer $lane] ? "lane$lane" : $lane}]
    set prefixes [expr {$lane eq "solver" ? {u_solver/ u_core_ctrl/} : [list "g_lane\[$lane\].u_lane/"]}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box [dict get $boxes $lane] {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [expr {int($x1)}] [expr {int($y1)}] [expr {int($x2)}] [expr {int($y2)}]
    }
    set group [odb::dbGroup_create $region $name]
    set members 0

    # Put the macros inside the region's bounding box in its group too, because the placer takes a region as
    # its bounding box and sees as fixed only the group's own fixed cells; without them it spread 23,358 cells
    # over the macros, and 9,627 solver cells over the coefficient store below the slot
    if {$lane eq "solver"} {
        $group addInst [dict get $macro_insts coef]
    } else {
        foreach part {i q} {
            $group addInst [dict get $macro_insts $lane$part]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $inst_name] == 0} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "unit_regions: no cell of $name"
    }

    # Stop where the boxes cannot hold their lane at the channel density limit
    set area 0.0
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set capacity [row_area [dict get $boxes $lane]]
    set density [expr {$capacity > 0 ? $area / $capacity : 1e9}]
    puts [format "unit_regions: %s, %d cells, %.0f um2 in %d boxes of %.0f um2 of rows, %.1f%%" $name $members \
        [expr {$area / $dbu / $dbu}] [llength [dict get $boxes $lane]] [expr {$capacity / $dbu / $dbu}] [expr {100 * $density}]]
    if {$density > $density_limit} {
        error [format "unit_regions: %s needs %.1f%% of its boxes, over %.0f%%" $name [expr {100 * $density}] [expr {100 * $density_limit}]]
    }
}
