# SRAM macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master_name sky130_sram_2kbyte_1rw1r_32x512_8

# Columns (west to east) and rows (north to south) of the grid, from the outline include that outline.py writes
foreach name {ECA_MACRO_COLUMNS ECA_MACRO_ROWS} {
    if {![info exists ::env($name)] || [llength $::env($name)] != 3} {
        error "macro_place: $name must give three positions (flow/outline.mk)"
    }
}

# Slots of the 3 by 3 grid: column 1 is the west one, row 1 the north one.
# The named pin must face the channel given, which sets the orientation.
set slots {
    lane0_i 1 1 dout1[0] south
    lane1_i 2 1 dout1[0] south
    lane2_i 3 1 dout1[0] south
    lane0_q 1 2 dout1[0] north
    lane1_q 2 2 dout1[0] north
    lane2_q 3 2 dout1[0] north
    coef    1 3 addr1[2] west
    lane3_i 2 3 dout1[0] north
    lane3_q 3 3 dout1[0] north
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

# Read the face of a pin from the master's LEF, in R0
set master [[dict get $macros coef] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set ::macro_height [expr {double([$master getHeight]) / $dbu}]
proc pin_face {master pin_name} {
    set mterm [$master findMTerm $pin_name]
    if {$mterm eq "NULL"} {
        error "macro_place: [$master getName] has no pin $pin_name"
    }
    set box [$mterm getBBox]
    set distances [dict create \
        west [$box xMin] east [expr {[$master getWidth] - [$box xMax]}] \
        south [$box yMin] north [expr {[$master getHeight] - [$box yMax]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

# Choose the orientation that turns the pin to its face
proc orientation_for {face wanted} {
    if {$face eq $wanted} {
        return R0
    }
    if {[lsort [list $face $wanted]] eq {north south}} {
        return MX
    }
    if {[lsort [list $face $wanted]] eq {east west}} {
        return MY
    }
    error "macro_place: a $face pin cannot be turned to face $wanted by R0, MX or MY"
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

# Take the grid, and stop on a place off the site and row grid or outside the core
foreach column {1 2 3} x $::env(ECA_MACRO_COLUMNS) {
    set column_x($column) $x
    set sites [expr {($x - $core_llx) / $site_width}]
    if {abs($sites - round($sites)) > 1e-6 || $x < $core_llx || $x + $macro_width > $core_urx} {
        error "macro_place: column $column at x $x is off the sites or outside the core"
    }
}
foreach row_index {1 2 3} y $::env(ECA_MACRO_ROWS) {
    set row_y($row_index) $y
    set rows [expr {($y - $core_lly) / $row_height}]
    if {abs($rows - round($rows)) > 1e-6 || $y < $core_lly || $y + $::macro_height > $core_ury} {
        error "macro_place: row $row_index at y $y is off the rows or outside the core"
    }
}

# Place and fix each macro
foreach {role column row_index pin wanted} $slots {
    set inst [dict get $macros $role]
    set orient [orientation_for [pin_face $master $pin] $wanted]
    set x $column_x($column)
    set y $row_y($row_index)
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macro_place: %-8s %-4s at (%.2f, %.2f) %s" $role $orient $x $y [$inst getName]]
}

puts [format "macro_place: channels west %.2f, N %.2f, H1 %.2f, B %.2f, S %.2f, east %.2f um" \
    [expr {$column_x(1) - $core_llx}] [expr {$core_ury - $row_y(1) - $::macro_height}] \
    [expr {$row_y(1) - $row_y(2) - $::macro_height}] [expr {$row_y(2) - $row_y(3) - $::macro_height}] \
    [expr {$row_y(3) - $core_lly}] [expr {$core_urx - $column_x(3) - $macro_width}]]

