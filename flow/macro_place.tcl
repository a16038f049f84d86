# SRAM macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master_name sky130_sram_2kbyte_1rw1r_32x512_8
set arrangement [expr {[info exists ::env(ECA_ARRANGEMENT)] ? $::env(ECA_ARRANGEMENT) : "grid"}]

# Slots of each arrangement: role, column (1 is the west one), row (1 is the north one), then pins and the
# faces that they must turn to, which set the orientation.
# grid: rows 1 and 2 turn their read data to H1 and row 3 to band B, and the coefficient store turns its
# read address to the link strip.
# turned: every lane macro turns its read data to the gap east of its column and its read address to the
# middle band, and the coefficient store turns its read data to the link strip and its write address to the
# solver in the slot above. Column 1, row 1 is left empty for the solver and core control.
# paired: as turned, but the I and Q macros of a lane turn their read data to one gap between them.
set slot_table {
    grid {
        columns 3 rows 3 orientations {R0 MX MY R180}
        slots {
            lane0_i 1 1 {dout1[0] south addr1[2] east}
            lane1_i 2 1 {dout1[0] south addr1[2] east}
            lane2_i 3 1 {dout1[0] south addr1[2] east}
            lane0_q 1 2 {dout1[0] north addr1[2] east}
            lane1_q 2 2 {dout1[0] north addr1[2] east}
            lane2_q 3 2 {dout1[0] north addr1[2] east}
            coef    1 3 {dout1[0] north addr1[2] west}
            lane3_i 2 3 {dout1[0] north addr1[2] east}
            lane3_q 3 3 {dout1[0] north addr1[2] east}
        }
    }
    turned {
        columns 5 rows 2 orientations {R90 R270 MXR90 MYR90}
        slots {
            coef    1 2 {dout1[0] west addr0[2] north}
            lane0_i 2 1 {dout1[0] east addr1[2] south}
            lane1_i 3 1 {dout1[0] east addr1[2] south}
            lane2_i 4 1 {dout1[0] east addr1[2] south}
            lane3_i 5 1 {dout1[0] east addr1[2] south}
            lane0_q 2 2 {dout1[0] east addr1[2] north}
            lane1_q 3 2 {dout1[0] east addr1[2] north}
            lane2_q 4 2 {dout1[0] east addr1[2] north}
            lane3_q 5 2 {dout1[0] east addr1[2] north}
        }
    }
    paired {
        columns 5 rows 2 orientations {R90 R270 MXR90 MYR90}
        slots {
            coef    1 2 {dout1[0] west addr0[2] north}
            lane0_i 2 1 {dout1[0] east addr1[2] south}
            lane0_q 3 1 {dout1[0] west addr1[2] south}
            lane1_i 4 1 {dout1[0] east addr1[2] south}
            lane1_q 5 1 {dout1[0] west addr1[2] south}
            lane2_i 2 2 {dout1[0] east addr1[2] north}
            lane2_q 3 2 {dout1[0] west addr1[2] north}
            lane3_i 4 2 {dout1[0] east addr1[2] north}
            lane3_q 5 2 {dout1[0] west addr1[2] north}
        }
    }
}
if {![dict exists $slot_table $arrangement]} {
    error "macro_place: no arrangement $arrangement (ECA_ARRANGEMENT)"
}
set plan [dict get $slot_table $arrangement]

# Columns (west to east) and rows (north to south), from the outline include that outline.py writes
foreach {name count} [list ECA_MACRO_COLUMNS [dict get $plan columns] ECA_MACRO_ROWS [dict get $plan rows]] {
    if {![info exists ::env($name)] || [llength $::env($name)] != $count} {
        error "macro_place: $name must give $count positions for the $arrangement arrangement (the outline include)"
    }
}

# Find the macros by master and name them by their place in the hierarchy
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master_name} {
        continue
    }
    set name [$inst getName]
    if {[regexp {coef} $name]} {
        set role coef
    } elseif {[regexp {lane[^0-9/]*([0-9]+).*acc_([iq])} $name -> lane part]} {
        set role lane${lane}_$part
    } else {
        error "macro_place: no slot for $name"
    }
    if {[dict exists $macros $role]} {
        error "macro_place: $name and [[dict get $macros $role] getName] both fit $role"
    }
    dict set macros $role $inst
}
if {[dict size $macros] != 9} {
    error "macro_place: found [dict size $macros] SRAM macros, expected 9"
}

# Face of an instance's pin in its present orientation: the instance edge nearest the pin
proc pin_face {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "macro_place: [$inst getName] has no pin $pin_name"
    }
    set box [$iterm getBBox]
    set outline [$inst getBBox]
    set distances [dict create \
        west [expr {[$box xMin] - [$outline xMin]}] east [expr {[$outline xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$outline yMin]}] north [expr {[$outline yMax] - [$box yMax]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

# Try each orientation of the arrangement and keep the one that turns every named pin to its face
proc orientation_for {inst orientations wanted} {
    set found {}
    foreach orient $orientations {
        $inst setOrient $orient
        set fits 1
        foreach {pin_name face} $wanted {
            if {[pin_face $inst $pin_name] ne $face} {
                set fits 0
            }
        }
        if {$fits} {
            lappend found $orient
        }
    }
    if {[llength $found] != 1} {
        error "macro_place: [$inst getName] fits [llength $found] of $orientations for $wanted"
    }
    return [lindex $found 0]
}

# Core and placement grid
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

# Place and fix each macro, and stop on a place off the site and row grid or outside the core
foreach {role column row_index wanted} [dict get $plan slots] {
    set inst [dict get $macros $role]
    set orient [orientation_for $inst [dict get $plan orientations] $wanted]
    $inst setOrient $orient
    set x [lindex $::env(ECA_MACRO_COLUMNS) [expr {$column - 1}]]
    set y [lindex $::env(ECA_MACRO_ROWS) [expr {$row_index - 1}]]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set box [$inst getBBox]
    set sites [expr {($x - $core_llx) / $site_width}]
    set rows [expr {($y - $core_lly) / $row_height}]
    if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6 || [$box xMin] != round($x * $dbu)
            || [$box yMin] != round($y * $dbu) || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro_place: $role at ($x, $y) is off the sites and rows or outside the core"
    }
    $inst setPlacementStatus FIRM
    puts [format "macro_place: %-8s %-5s at (%.2f, %.2f) to (%.2f, %.2f) %s" $role $orient $x $y \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getName]]
}

# Report the channel widths between the columns and the rows
set columns $::env(ECA_MACRO_COLUMNS)
set rows $::env(ECA_MACRO_ROWS)
set sample [$block findInst [[dict get $macros coef] getName]]
set macro_width [expr {double([[$sample getBBox] xMax] - [[$sample getBBox] xMin]) / $dbu}]
set macro_height [expr {double([[$sample getBBox] yMax] - [[$sample getBBox] yMin]) / $dbu}]
set widths [list [format "west %.2f" [expr {[lindex $columns 0] - $core_llx}]]]
for {set index 1} {$index < [llength $columns]} {incr index} {
    lappend widths [format "V%d %.2f" $index [expr {[lindex $columns $index] - [lindex $columns [expr {$index - 1}]] - $macro_width}]]
}
lappend widths [format "east %.2f" [expr {$core_urx - [lindex $columns end] - $macro_width}]]
lappend widths [format "north %.2f" [expr {$core_ury - [lindex $rows 0] - $macro_height}]]
for {set index 1} {$index < [llength $rows]} {incr index} {
    lappend widths [format "band %d %.2f" $index [expr {[lindex $rows [expr {$index - 1}]] - [lindex $rows $index] - $macro_height}]]
}
lappend widths [format "south %.2f" [expr {[lindex $rows end] - $core_lly}]]
puts "macro_place: $arrangement arrangement, channels (um) [join $widths {, }]"
