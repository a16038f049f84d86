# Reset synchronizers beside their reset pins

# Move each unit that a reset port drives, with the port's buffers, to the port's pin once global placement
# is done, and leave legalization to detailed placement. The reset ports' input delay is referred to the mean
# clock arrival of about 5 ns, so their 12 ns bound leaves under 1 ns for the port, its buffer and the wire.
# Unheld, the synchronizers sat with the controller logic 450 um from the rst_n pin, and the reset missed
# recovery by 0.635 ns (route 04). A placement region cannot hold them, because global placement counts the
# west strip's density cap against a region inside it and diverges (GPL-0304).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(3.0 * $dbu)}]

foreach port {rst_n ctl_rst_n} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "reset_place: no port $port"
    }

    # Follow the port through its buffers to the units that it drives
    set buffers {}
    set units {}
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^([^/]+)/} [$inst getName] -> unit]} {
                if {$unit ni $units} {
                    lappend units $unit
                }
            } elseif {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                error "reset_place: $port drives [$inst getName] outside a synchronizer"
            }
        }
    }
    if {[llength $units] == 0} {
        error "reset_place: $port drives no synchronizer"
    }

    # Take the pin's point on the core edge, a few microns inside
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]

    # Move the buffers and every cell of those units there
    set cells $buffers
    foreach inst [$block getInsts] {
        if {[regexp {^([^/]+)/} [$inst getName] -> unit] && $unit in $units} {
            lappend cells $inst
        }
    }
    foreach inst $cells {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    puts [format "reset_place: %s, %d buffers and %d cells of %s moved to %.1f %.1f" $port [llength $buffers] \
        [expr {[llength $cells] - [llength $buffers]}] [join $units {, }] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
