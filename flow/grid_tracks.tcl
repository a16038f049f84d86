# Supply tracks per channel

# Read the database that GRID_DB names, and write GRID_TRACKS_CSV
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set gcell [expr {round(6.9 * $dbu)}]
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# Find the channels from the macro positions, as the place report names them
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $macros] != 9} {
    error "grid_tracks: expected the 3 by 3 macro grid, found [llength $macros] macros"
}
set core [$block getCoreArea]
set columns [lsort -integer -unique [lmap box $macros {lindex $box 0}]]
set rows [lsort -integer -decreasing -unique [lmap box $macros {lindex $box 1}]]
set macro_width [expr {[lindex $macros 0 2] - [lindex $macros 0 0]}]
set macro_height [expr {[lindex $macros 0 3] - [lindex $macros 0 1]}]
set grid_x1 [lindex $columns 0]
set grid_x2 [expr {[lindex $columns end] + $macro_width}]
set row_tops [lmap y $rows {expr {$y + $macro_height}}]
set channels [list west [list [$core xMin] [$core yMin] $grid_x1 [$core yMax]]]
lappend channels N [list $grid_x1 [lindex $row_tops 0] [$core xMax] [$core yMax]]
lappend channels H1 [list $grid_x1 [lindex $row_tops 1] [$core xMax] [lindex $rows 0]]
lappend channels B [list $grid_x1 [lindex $row_tops 2] [$core xMax] [lindex $rows 1]]
lappend channels S [list $grid_x1 [$core yMin] [$core xMax] [lindex $rows 2]]
for {set index 0} {$index < 2} {incr index} {
    set x1 [expr {[lindex $columns $index] + $macro_width}]
    set x2 [lindex $columns [expr {$index + 1}]]
    foreach row {0 1 2} {
        lappend channels V[expr {$index + 1}].[expr {$row + 1}] [list $x1 [lindex $rows $row] $x2 [lindex $row_tops $row]]
    }
}
lappend channels V3 [list $grid_x2 [lindex $rows 2] [$core xMax] [lindex $row_tops 0]]

# Collect the supply shapes on met2 to met4, via enclosures included
set layers {met2 met3 met4}
foreach layer $layers { set shapes($layer) {} }
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                set name [[$wire getTechLayer] getName]
                if {$name in $layers} {
                    lappend shapes($name) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
                continue
            }
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
                set via [$wire getTechVia]
            }
            lassign [$wire getViaXY] x y
            foreach box [$via getBoxes] {
                set name [[$box getTechLayer] getName]
                if {$name in $layers} {
                    lappend shapes($name) [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        }
    }
}

# Mark the tracks that each shape blocks, gcell by gcell. A shape blocks a track when it comes
# within the layer's spacing plus half its wire width, which is where a wire on that track would
# break the spacing rule.
set output [open $::env(GRID_TRACKS_CSV) w]
puts $output "channel,layer,direction,tracks,blocked,share_pct"
foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
    set reach [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]
    foreach grid [$block getTrackGrids] {
        if {[$grid getTechLayer] eq $tech_layer} {
            break
        }
    }
    if {$vertical} {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step [lindex [$grid getGridPatternX 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step [lindex [$grid getGridPatternY 0] 2]
    }
    foreach {channel box} $channels {
        lassign $box x1 y1 x2 y2
        # Across a track: x for a vertical layer; along it: y
        if {$vertical} {
            lassign [list $x1 $x2 $y1 $y2] across1 across2 along1 along2
        } else {
            lassign [list $y1 $y2 $x1 $x2] across1 across2 along1 along2
        }
        set direction [expr {($along2 - $along1) > ($across2 - $across1) ? "along" : "crossing"}]
        set first [expr {int(ceil(double($across1 - $origin) / $step))}]
        set last [expr {int(floor(double($across2 - $origin) / $step))}]
        set tracks [expr {$last - $first + 1}]
        set gcell_first [expr {$along1 / $gcell}]
        set gcell_last [expr {($along2 - 1) / $gcell}]
        set gcells [expr {$gcell_last - $gcell_first + 1}]
        array unset hit
        foreach shape $shapes($layer) {
            lassign $shape sx1 sy1 sx2 sy2
            if {$vertical} {
                lassign [list $sx1 $sx2 $sy1 $sy2] s_across1 s_across2 s_along1 s_along2
            } else {
                lassign [list $sy1 $sy2 $sx1 $sx2] s_across1 s_across2 s_along1 s_along2
            }
            set s_along1 [expr {max($s_along1 - $reach, $along1)}]
            set s_along2 [expr {min($s_along2 + $reach, $along2)}]
            if {$s_along1 >= $s_along2} {
                continue
            }
            set t1 [expr {max($first, int(ceil(double($s_across1 - $reach - $origin) / $step)))}]
            set t2 [expr {min($last, int(floor(double($s_across2 + $reach - $origin) / $step)))}]
            # Count a shape that reaches a track exactly at the spacing as clear of it
            if {$origin + $t1 * $step <= $s_across1 - $reach} { incr t1 }
            if {$origin + $t2 * $step >= $s_across2 + $reach} { incr t2 -1 }
            set g1 [expr {$s_along1 / $gcell}]
            set g2 [expr {($s_along2 - 1) / $gcell}]
            for {set track $t1} {$track <= $t2} {incr track} {
                for {set g $g1} {$g <= $g2} {incr g} {
                    set hit($track,$g) 1
                }
            }
        }
        # Along a channel, average the tracks lost per gcell; across it, a track blocked anywhere is lost
        if {$direction eq "along"} {
            set blocked [expr {[array size hit] / double($gcells)}]
        } else {
            set lost [dict create]
            foreach key [array names hit] {
                dict set lost [lindex [split $key ,] 0] 1
            }
            set blocked [dict size $lost]
        }
        set share [expr {$tracks > 0 ? 100.0 * $blocked / $tracks : 0.0}]
        puts $output [format "%s,%s,%s,%d,%.1f,%.1f" $channel $layer $direction $tracks $blocked $share]
        puts [format "grid_tracks: %-5s %s %-8s %5d tracks, %7.1f blocked (%5.1f%%)" $channel $layer $direction $tracks $blocked $share]
    }
}
close $output
