# Reset synchronizers beside their reset pins

# Hold each unit that a reset port drives within 60 um of that port's pin. The reset ports' input delay is
# referred to the mean clock arrival of about 5 ns, so their 12 ns bound leaves under 1 ns for the port, its
# buffer and the wire to the first stage. Unheld, the synchronizers sat with the controller logic 450 um
# from the rst_n pin, and the reset missed recovery by 0.635 ns (route 04).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set side [expr {round(60.0 * $dbu)}]

foreach port {rst_n ctl_rst_n} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "reset_regions: no port $port"
    }

    # Find the units on the port's net
    set units {}
    foreach iterm [[$bterm getNet] getITerms] {
        set name [[$iterm getInst] getName]
        if {![regexp {^([^/]+)/} $name -> unit]} {
            error "reset_regions: $port drives $name outside a synchronizer"
        }
        if {$unit ni $units} {
            lappend units $unit
        }
    }
    if {[llength $units] == 0} {
        error "reset_regions: $port drives no synchronizer"
    }

    # Place a square on the core's edge beside the pin
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x1 [expr {min(max($x - $side / 2, [$core xMin]), [$core xMax] - $side)}]
    set y1 [expr {min(max($y - $side / 2, [$core yMin]), [$core yMax] - $side)}]
    set x2 [expr {$x1 + $side}]
    set y2 [expr {$y1 + $side}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                error "reset_regions: the square beside $port overlaps [$inst getName]"
            }
        }
    }
    set region [odb::dbRegion_create $block reset_$port]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region reset_$port]

    # Add every cell of those units
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp {^([^/]+)/} [$inst getName] -> unit] && $unit in $units} {
            $group addInst $inst
            incr count
        }
    }
    puts [format "reset_regions: %s, %d cells of %s held to %.1f %.1f %.1f %.1f" $port $count [join $units {, }] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
