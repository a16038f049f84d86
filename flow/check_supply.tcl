# SRAM supply pin check

# Read the database that SUPPLY_DB names
read_db $::env(SUPPLY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram sky130_sram_2kbyte_1rw1r_32x512_8

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# Collect the supply vias by net, with the metal they land on below
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set landings([$net getName]) {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                continue
            }
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
                set via [$wire getTechVia]
            }
            lassign [$wire getViaXY] x y
            set cuts 0
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] eq "CUT"} {
                    incr cuts
                }
            }
            set bottom [[$via getBottomLayer] getName]
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] eq $bottom} {
                    lappend landings([$net getName]) [list $bottom [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $cuts]
                }
            }
        }
    }
}

# Check every supply pin shape on each macro's top pin layer. The macro joins its lower pin shapes
# (the met3 ring) to these itself, so the grid lands on the top layer only.
set macros 0
set shapes 0
set failures 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
        continue
    }
    incr macros
    set pins {}
    set top_level 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
            lappend pins [list $iterm $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach pin $pins {
        lassign $pin iterm layer x1 y1 x2 y2
        if {[$layer getRoutingLevel] != $top_level} {
            continue
        }
        incr shapes
        set pin_name [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || ![info exists landings([$net getName])]} {
            puts "check_supply: FAIL [$inst getName] $pin_name is on no supply net"
            incr failures
            continue
        }
        set vias 0
        set cuts 0
        foreach landing $landings([$net getName]) {
            lassign $landing via_layer vx1 vy1 vx2 vy2 via_cuts
            if {$via_layer eq [$layer getName] && $vx1 < $x2 && $vx2 > $x1 && $vy1 < $y2 && $vy2 > $y1} {
                incr vias
                incr cuts $via_cuts
            }
        }
        set where "[$layer getName] ([um $x1] [um $y1]) to ([um $x2] [um $y2])"
        if {$vias == 0} {
            puts "check_supply: FAIL [$inst getName] ([$inst getOrient]) $pin_name $where: no via to [$net getName]"
            incr failures
        } else {
            puts "check_supply: [$inst getName] ([$inst getOrient]) $pin_name $where: vias $vias, cuts $cuts"
        }
    }
}

# Fail on a database with nothing to check, as on an unjoined pin
if {$macros == 0 || $shapes == 0} {
    puts "check_supply: FAIL no $sram supply pin found in $::env(SUPPLY_DB)"
    exit 1
}
if {$failures > 0} {
    puts "check_supply: FAIL $failures of $shapes supply pin shapes on $macros macros are not joined to the grid"
    exit 1
}
puts "check_supply: PASS $shapes supply pin shapes on $macros macros, each joined to the grid of its net"
