# Supply network for the via4 current check

# Read the settings that flow/grid_em.py wrote, then the database
set work $::env(GRID_EM_WORK)
source $work/settings.tcl
read_db $grid_em(db)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    return [format %.4f [expr {double($value) / $::dbu}]]
}

# Use the kit's resistances, whatever the flow set for extraction
dict for {layer ohms} $grid_em(ohms) {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
        error "grid_em: layer $layer of the technology LEF is not in the database"
    }
    $tech_layer setResistance $ohms
}

# Set every supply net to its rail
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $grid_em(volts)
        lappend nets [$net getName]
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
        lappend nets [$net getName]
    }
}
puts "grid_em: supply nets $nets at $grid_em(volts) V"

# Read the power table, one instance a line
set table [open $grid_em(power) r]
gets $table header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    error "grid_em: $grid_em(power) is not a power table (instance, cell, ..., total_w)"
}
set table_watts 0.0
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set watts([lindex $fields 0]) [list [lindex $fields 1] [lindex $fields end]]
    set table_watts [expr {$table_watts + [lindex $fields end]}]
}
close $table
puts "grid_em: [array size watts] instances, [format %.2f [expr {$table_watts * 1e3}]] mW in $grid_em(power)"

# Match each placed instance by name and cell, then scale the logic if the caller allows it
set matched_watts 0.0
set matched 0
set missing {}
set macros {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
    if {![info exists watts($name)] || [lindex $watts($name) 0] ne $cell} {
        lappend missing $inst
        continue
    }
    set power([$inst getName]) [lindex $watts($name) 1]
    set matched_watts [expr {$matched_watts + [lindex $watts($name) 1]}]
    incr matched
}
set unmatched_watts [expr {$table_watts - $matched_watts}]
puts "grid_em: $matched instances matched, [llength $missing] without a figure, [format %.3f [expr {$unmatched_watts * 1e3}]] mW of the table not placed"
foreach inst $macros {
    if {![info exists power([$inst getName])]} {
        error "grid_em: macro [$inst getName] has no figure in $grid_em(power)"
    }
}
set scale 1.0
if {abs($unmatched_watts) > 0.01 * $table_watts} {
    if {!$grid_em(scale_unmatched)} {
        error "grid_em: [format %.1f [expr {100.0 * $unmatched_watts / $table_watts}]]% of the table's power has no placed instance; the table is not this database's"
    }
    set macro_watts 0.0
    foreach inst $macros {
        set macro_watts [expr {$macro_watts + $power([$inst getName])}]
    }
    set scale [expr {($table_watts - $macro_watts) / ($matched_watts - $macro_watts)}]
    puts "grid_em: logic power scaled by [format %.4f $scale] to the table's total"
}

# Set each instance's power, the macros with sign-off's addition per cell. An instance without a
# figure draws nothing, since the analysis would otherwise ask timing for one it has no Liberty for.
set total 0.0
foreach inst [$block getInsts] {
    if {![info exists power([$inst getName])]} {
        psm::set_inst_power $inst [sta::cmd_scene] 0.0
        continue
    }
    set value $power([$inst getName])
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        if {[dict exists $grid_em(macro_mw) $cell]} {
            set value [expr {$value + [dict get $grid_em(macro_mw) $cell] * 1e-3}]
        }
    } else {
        set value [expr {$value * $scale}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $value
    set inst_watts([$inst getName]) $value
    set total [expr {$total + $value}]
}
puts "grid_em: [format %.2f [expr {$total * 1e3}]] mW set on the database's instances"

# List each macro's supply pin shapes
set shapes [open $work/pins.csv w]
puts $shapes "instance,cell,orient,net,pin,layer,x1,y1,x2,y2,watts"
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        if {$net eq "NULL"} {
            error "grid_em: [$inst getName] [[$iterm getMTerm] getName] is on no net"
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            puts $shapes [join [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$net getName] \
                [[$iterm getMTerm] getName] [$layer getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] \
                [um [$box yMax]] $inst_watts([$inst getName])] ,]
        }
    }
}
close $shapes

# List every supply via with its cut count and the extent of its cuts
set vias [open $work/vias.csv w]
puts $vias "net,bottom,top,x,y,cuts,cut_x1,cut_y1,cut_x2,cut_y2"
foreach net_name $nets {
    foreach swire [[$block findNet $net_name] getSWires] {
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
            set extent {}
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] ne "CUT"} {
                    continue
                }
                incr cuts
                if {$extent eq ""} {
                    set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } else {
                    lassign $extent x1 y1 x2 y2
                    set extent [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
                }
            }
            lassign $extent x1 y1 x2 y2
            puts $vias [join [list $net_name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [um $x] [um $y] \
                $cuts [um [expr {$x + $x1}]] [um [expr {$y + $y1}]] [um [expr {$x + $x2}]] [um [expr {$y + $y2}]]] ,]
        }
    }
}
close $vias

# Feed each net at its sources: its block pins become plain wires, and a pin the width of the strap
# below is made at each source point
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {![dict exists $grid_em(sources) $net_name]} {
        puts "grid_em: $net_name fed at its block pins"
        continue
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net grid_em_source]
    }
    set pin [odb::dbBPin_create $port]
    foreach source [dict get $grid_em(sources) $net_name] {
        lassign $source layer_name x_um y_um
        set layer [$tech findLayer $layer_name]
        set x [expr {round($x_um * $dbu)}]
        set y [expr {round($y_um * $dbu)}]
        set found ""
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] \
                    && [$box yMin] <= $y && $y <= [$box yMax]} {
                    set found $box
                }
            }
        }
        if {$found eq ""} {
            error "grid_em: source ($x_um, $y_um) on $layer_name is on no wire of $net_name"
        }
        set half [expr {min([$found getDX], [$found getDY]) / 2}]
        odb::dbBox_create $pin $layer [expr {max($x - $half, [$die xMin])}] [expr {max($y - $half, [$die yMin])}] \
            [expr {min($x + $half, [$die xMax])}] [expr {min($y + $half, [$die yMax])}]
    }
    $pin setPlacementStatus FIRM
    puts "grid_em: $net_name fed at [llength [dict get $grid_em(sources) $net_name]] sources"
}

# Analyze each net as sign-off does, then write its network
foreach net_name $nets {
    analyze_power_grid -net $net_name -enable_em -em_outfile $work/$net_name.em.csv -voltage_file $work/$net_name.voltage.csv
    write_pg_spice -net $net_name $work/$net_name.sp
}
puts "grid_em: networks written to $work"
