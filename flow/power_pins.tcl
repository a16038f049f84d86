# Supply feed points

# Make block pins at both ends of each met5 strap, where the chip grid joins on the west and east edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
set pin_length [expr {round(3.4 * $dbu)}]
set sources [open $::env(REPORTS_DIR)/power_sources.csv w]
puts $sources "net,layer,x_um,y_um"

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set count 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne $met5 || [$wire isVia]} {
                continue
            }
            foreach edge {west east} {
                if {$edge eq "west" && [$wire xMin] == [$die xMin]} {
                    set x1 [$wire xMin]
                    set x2 [expr {$x1 + $pin_length}]
                } elseif {$edge eq "east" && [$wire xMax] == [$die xMax]} {
                    set x2 [$wire xMax]
                    set x1 [expr {$x2 - $pin_length}]
                } else {
                    continue
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 $x1 [$wire yMin] $x2 [$wire yMax]
                $bpin setPlacementStatus FIRM
                puts $sources [format "%s,met5,%.3f,%.3f" $net_name \
                    [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "power_pins: $net_name has no met5 strap on the west or east edge"
    }
    puts "power_pins: $net_name fed at $count strap ends"
}
close $sources
