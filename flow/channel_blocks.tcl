# Gap blockages

# Keep cells out of the gaps beside macro rows 1 and 2. Cells placed there on both sides of a macro are
# joined straight across it, since the placer measures wires through macros, and those nets made most of
# the global router's overflow over rows 1 and 2 (place 11). The gaps beside row 3 keep their rows.
set block [ord::get_db_block]
set rows_1_2 {}
set row_3 {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {lane[^0-9/]*([0-2]).*acc_} [$inst getName]]} {
        lappend rows_1_2 [$inst getBBox]
    }
}
if {[llength $rows_1_2] != 6} {
    error "channel_blocks: found [llength $rows_1_2] macros in rows 1 and 2, expected 6"
}

# Span the gaps between the columns, and the east gap, over the height of rows 1 and 2
set core [$block getCoreArea]
set edges {}
set bottom [$core yMax]
set top [$core yMin]
foreach box $rows_1_2 {
    lappend edges [list [$box xMin] [$box xMax]]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
}
set edges [lsort -unique -integer -index 0 $edges]
set blocked 0
for {set column 0} {$column < [llength $edges]} {incr column} {
    set x1 [lindex $edges $column 1]
    set x2 [expr {$column + 1 < [llength $edges] ? [lindex $edges [expr {$column + 1}] 0] : [$core xMax]}]
    if {$x2 <= $x1} {
        continue
    }
    odb::dbBlockage_create $block $x1 $bottom $x2 $top
    incr blocked

    # Remove the tap cells inside, since detailed placement takes a fixed cell in a blockage as off its rows
    set taps 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__tapvpwrvgnd_1"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x >= $x1 && $x < $x2 && $y >= $bottom && $y < $top} {
            odb::dbInst_destroy $inst
            incr taps
        }
    }
    puts [format "channel_blocks: no cells in (%.1f %.1f) to (%.1f %.1f) um, %d tap cells removed" [expr {$x1 / 1000.0}] \
        [expr {$bottom / 1000.0}] [expr {$x2 / 1000.0}] [expr {$top / 1000.0}] $taps]
}
if {$blocked != 3} {
    error "channel_blocks: blocked $blocked gaps, expected 3"
}
