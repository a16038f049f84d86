# Power grid

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Find the SRAMs
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend srams $inst
    }
}
if {[llength $srams] == 0} {
    error "pdn: no SRAM macro placed"
}

# Place a strap pair down the middle of each column that no macro covers, then more in any
# stretch wider than 800 um, so that no rail runs more than 400 um to a strap
set spans [lsort -integer -index 0 [lmap inst $srams {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
set columns {}
set free_from [$core xMin]
foreach span [concat $spans [list [list [$core xMax] [$core xMax]]]] {
    lassign $span x1 x2
    if {$x1 > $free_from} {
        lappend columns [expr {($free_from + $x1) / 2.0 / $dbu}]
    }
    set free_from [expr {max($free_from, $x2)}]
}
if {[llength $columns] == 0} {
    error "pdn: the macros leave no free column for the straps"
}
set straps [lindex $columns 0]
foreach x [lrange $columns 1 end] {
    set from [lindex $straps end]
    set parts [expr {int(ceil(($x - $from) / 800.0))}]
    for {set part 1} {$part <= $parts} {incr part} {
        lappend straps [expr {$from + ($x - $from) * $part / $parts}]
    }
}

# Standard-cell grid: met1 rails, met2 strap pairs, met5 straps across the block. A met2 strap meets
# each rail with one via and reaches met5 only where a met5 strap crosses it, so the channels keep
# their met3 and met4 tracks. The met5 straps are 3.2 um wide, which fits two via4 cuts at each
# crossing, and 122.4 um apart per net, which with the rails' 400 um reach gives about 1.3% of static
# drop per rail at ss_100C_1v60 with 6 mW per SRAM.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
set core_x1 [expr {double([$core xMin]) / $dbu}]
foreach x $straps {
    add_pdn_stripe -grid core_grid -layer met2 -width 1.6 -spacing 0.6 -pitch 10.0 -number_of_straps 1 \
        -offset [format %.3f [expr {$x - $core_x1 - 1.1}]]
}

# Keep cells out from under each strap pair, since a met1 pin there has no way up to met2
foreach x $straps {
    set blockage_x1 [expr {round(($x - 1.1 - 0.46) * $dbu)}]
    set blockage_x2 [expr {round(($x + 2.7 + 0.46) * $dbu)}]
    odb::dbBlockage_create $block $blockage_x1 [$core yMin] $blockage_x2 [$core yMax]
}
puts "pdn: [llength $straps] met2 strap pairs, each over a placement blockage"

add_pdn_stripe -grid core_grid -layer met5 -width 3.2 -pitch 122.4 -offset 61.2 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met2}
add_pdn_connect -grid core_grid -layers {met2 met5}

# SRAM grid, unturned: the met5 straps cross each macro's met4 supply bars and land on them
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram -orient {R0 R180 MX MY} \
    -halo {4.6 2.72 4.6 2.72} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

# SRAM grid, turned: the met4 supply bars of an R90 or R270 macro run along met5, so the straps above
# would meet them only by chance. Lay a met5 strap on every bar instead, out to both edges, where it is
# fed and crosses the met2 straps on its way.
set bars {}
foreach inst $srams {
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {[$layer getName] eq "met4"} {
                lappend bars [list [$net getName] [$box yMin] [$box yMax]]
            }
        }
    }
}

# Lay the bars in pairs, each with its neighbour of the other net, since pdngen keeps only the
# first of two single-net stripes on one layer
set bars [lsort -integer -index 1 [lsort -unique $bars]]
for {set index 0} {$index < [llength $bars]} {incr index 2} {
    lassign [lindex $bars $index] low_net y1 y2
    lassign [lindex $bars [expr {$index + 1}]] high_net y3 y4
    set low [expr {($y1 + $y2) / 2.0 / $dbu}]
    set high [expr {($y3 + $y4) / 2.0 / $dbu}]
    if {$high_net eq "" || $high_net eq $low_net || $high - $low > 4.0} {
        error "pdn: the supply bar of $low_net at $low um has no bar of the other net beside it"
    }
    add_pdn_stripe -grid core_grid -layer met5 -nets [list $low_net $high_net] -width 1.6 \
        -spacing [format %.3f [expr {$high - $low - 1.6}]] -pitch 1000 -number_of_straps 1 \
        -offset [format %.3f [expr {$low - double([$core yMin]) / $dbu}]] -extend_to_boundary
}
if {[llength $bars] > 0} {
    define_pdn_grid -name sram_turned_grid -voltage_domains CORE -macro -cells $sram -orient {R90 R270 MXR90 MYR90} \
        -halo {4.6 2.72 4.6 2.72} -grid_over_boundary
    add_pdn_connect -grid sram_turned_grid -layers {met4 met5}
}
