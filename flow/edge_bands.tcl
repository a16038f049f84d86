# Edge bands as routing channels

# Cap the placement density of the north and south bands, so that they keep their tracks for the
# write wraps of rows 1 and 3 and hold little more than the write stages beside the macro faces
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_bottom [$core yMax]
set macro_top [$core yMin]
set grid_left [$core xMax]
set macro_left [$core xMax]
set macro_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
    set macro_top [expr {max($macro_top, [$box yMax])}]
    set macro_left [expr {min($macro_left, [$box xMin])}]
    lappend macro_rows [list [$box yMin] [$box yMax]]

    # Start the bands at the lane columns, which the write wraps cross; with turned macros the band over the
    # solver's slot stays free, since global placement counts a partial blockage in full against a region
    # whose bounding box it touches
    if {[regexp {lane[^0-9/]*[0-9]+.*acc_} [$inst getName]]} {
        set grid_left [expr {min($grid_left, [$box xMin])}]
    }
}
set density $::env(ECA_EDGE_BAND_DENSITY)
set north [odb::dbBlockage_create $block $grid_left $macro_top [$core xMax] [$core yMax]]
$north setMaxDensity $density
set south [odb::dbBlockage_create $block $grid_left [$core yMin] [$core xMax] $macro_bottom]
$south setMaxDensity $density
puts [format "edge_bands: north and south bands held to %s%% from x %.2f, y above %.2f and below %.2f um" \
    $density [expr {double($grid_left) / $dbu}] [expr {double($macro_top) / $dbu}] [expr {double($macro_bottom) / $dbu}]]

# Cap the west strip, where the link logic meets lane 0 and the solver's west end
if {[info exists ::env(ECA_WEST_STRIP_DENSITY)] && $::env(ECA_WEST_STRIP_DENSITY) < 100} {
    set west [odb::dbBlockage_create $block [$core xMin] [$core yMin] $macro_left [$core yMax]]
    $west setMaxDensity $::env(ECA_WEST_STRIP_DENSITY)
    puts [format "edge_bands: west strip held to %s%% up to x %.2f um" $::env(ECA_WEST_STRIP_DENSITY) \
        [expr {double($macro_left) / $dbu}]]
}

# Cap the bands between macro rows, which otherwise fill with the lanes and the solver while the edge
# bands stay nearly empty
if {[info exists ::env(ECA_BAND_DENSITY)] && $::env(ECA_BAND_DENSITY) < 100} {
    set macro_rows [lsort -integer -index 0 [lsort -unique $macro_rows]]
    foreach lower [lrange $macro_rows 0 end-1] upper [lrange $macro_rows 1 end] {
        set band_bottom [lindex $lower 1]
        set band_top [lindex $upper 0]
        if {$band_top <= $band_bottom} {
            continue
        }
        set band [odb::dbBlockage_create $block $macro_left $band_bottom [$core xMax] $band_top]
        $band setMaxDensity $::env(ECA_BAND_DENSITY)
        puts [format "edge_bands: band from y %.2f to %.2f um held to %s%%" [expr {double($band_bottom) / $dbu}] \
            [expr {double($band_top) / $dbu}] $::env(ECA_BAND_DENSITY)]
    }
}

# Cap the gaps beside the last macro row and their mouths into the band above it. The solver spreads into them
# from band B, and on the 28% outline trial its nets filled the mouth of the gap between the coefficient store
# and lane 3 (18 to 21 tracks a tile, every one in use) and left the global route's last overflow there.
if {[info exists ::env(ECA_ROW3_GAP_DENSITY)] && $::env(ECA_ROW3_GAP_DENSITY) < 100} {
    set last_bottom [$core yMax]
    foreach row $macro_rows {
        set last_bottom [expr {min($last_bottom, [lindex $row 0])}]
    }
    set last_row {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $last_bottom} {
            lappend last_row [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
        }
    }
    set last_row [lsort -integer -index 0 $last_row]
    set mouth [expr {int(20.0 * $dbu)}]
    foreach left [lrange $last_row 0 end] right [concat [lrange $last_row 1 end] [list [list [$core xMax] 0 0]]] {
        set x1 [lindex $left 1]
        set x2 [lindex $right 0]
        if {$x2 <= $x1} {
            continue
        }
        set gap [odb::dbBlockage_create $block $x1 [$core yMin] $x2 [expr {[lindex $left 2] + $mouth}]]
        $gap setMaxDensity $::env(ECA_ROW3_GAP_DENSITY)
        puts [format "edge_bands: gap beside the last row from x %.2f to %.2f um, up to %.2f um, held to %s%%" \
            [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double([lindex $left 2] + $mouth) / $dbu}] \
            $::env(ECA_ROW3_GAP_DENSITY)]
    }
}
