# SRAM macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master_name sky130_sram_2kbyte_1rw1r_32x512_8

# Channel widths in um; the west strip and the south channel take what is left
set channel_north 14.0
set channel_h1 118.0
set channel_b 230.0
set channel_v1 40.0
set channel_v2 40.0
set channel_v3 10.0

# Take trial widths from the environment (ECA_CHANNEL_NORTH and so on)
foreach name {north h1 b v1 v2 v3} {
    set variable ECA_CHANNEL_[string toupper $name]
    if {[info exists ::env($variable)]} {
        set channel_$name $::env($variable)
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
set ::core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set ::row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

# Pack the columns to the east edge
set column_x(3) [expr {$core_urx - $channel_v3 - $macro_width}]
set column_x(2) [expr {$column_x(3) - $channel_v2 - $macro_width}]
set column_x(1) [expr {$column_x(2) - $channel_v1 - $macro_width}]
foreach column {1 2 3} {
    set column_x($column) [expr {$core_llx + floor(($column_x($column) - $core_llx) / $site_width) * $site_width}]
}

# Put each row's top edge within 1.4 um above a multiple of 6.9 um (the global-route tile), on the row grid,
# since a tile cut near its middle by the macro edge overflowed. The first row only moves south, so the
# north channel keeps its width; the others take the nearest such row.
proc on_tile {bottom} {
    set residue [expr {fmod($bottom + $::macro_height, 6.9)}]
    return [expr {$residue <= 1.4 || $residue >= 6.5}]
}
proc snap_row {target_bottom south_only} {
    set nearest [expr {($target_bottom - $::core_lly) / $::row_height}]
    set candidates {}
    for {set step 0} {$step < 12} {incr step} {
        lappend candidates [expr {int(floor($nearest + 1e-6)) - $step}]
        if {!$south_only} {
            lappend candidates [expr {int(floor($nearest + 1e-6)) + 1 + $step}]
        }
    }
    if {!$south_only} {
        set candidates [lsort -command [list apply {{target a b} {
            expr {abs($a - $target) < abs($b - $target) ? -1 : abs($a - $target) > abs($b - $target) ? 1 : 0}
        }} $nearest] $candidates]
    }
    foreach rows $candidates {
        set bottom [expr {$::core_lly + $rows * $::row_height}]
        if {[on_tile $bottom]} {
            return $bottom
        }
    }
    error "macro_place: no row near $target_bottom puts the top edge on a route tile"
}
set row_y(1) [snap_row [expr {$core_ury - $channel_north - $::macro_height}] 1]
set row_y(2) [snap_row [expr {$row_y(1) - $channel_h1 - $::macro_height}] 0]
set row_y(3) [snap_row [expr {$row_y(2) - $channel_b - $::macro_height}] 0]
if {$row_y(3) < $::core_lly} {
    error "macro_place: the three rows do not fit the core height"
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
    [expr {$row_y(3) - $::core_lly}] [expr {$core_urx - $column_x(3) - $macro_width}]]

