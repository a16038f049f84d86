# Edge bands as routing channels

# Cap the placement density of the north and south bands, so that they keep their tracks for the
# write wraps of rows 1 and 3 and hold little more than the write stages beside the macro faces
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_bottom [$core yMax]
set macro_top [$core yMin]
set grid_left [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
    set macro_top [expr {max($macro_top, [$box yMax])}]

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
