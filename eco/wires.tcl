# Wire and pin geometry

# Rectangles of a wire, each {layer x1 y1 x2 y2}, with the shapes of one via under one group number.
# Patches (RECT) are left out: they only add metal where a wire already is.
proc wire_rects {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set rects {}
    set previous {}
    set layer NULL
    set group 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set previous {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {$previous ne ""} {
                lassign $previous previous_x previous_y
                set half [expr {[$layer getWidth] / 2}]
                lappend rects [list [$layer getName] [expr {min($x, $previous_x) - $half}] [expr {min($y, $previous_y) - $half}] \
                    [expr {max($x, $previous_x) + $half}] [expr {max($y, $previous_y) + $half}] [incr group]]
            }
            set previous [list $x $y]
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lassign $previous x y
            incr group
            foreach box [$via getBoxes] {
                set box_layer [$box getTechLayer]
                if {$box_layer ne "NULL"} {
                    lappend rects [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $group]
                }
            }
            set layer [$decoder getLayer]
        }
    }
    return $rects
}

# Centre-line length of a wire in database units
proc wire_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {$previous ne ""} {
                incr length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            }
            set previous [list $x $y]
        }
    }
    return $length
}

# Master boxes of an instance on the die, each {layer x1 y1 x2 y2}
proc placed_rects {inst boxes} {
    lassign [$inst getOrigin] origin_x origin_y
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        error "wires: [$inst getName] has orientation $orient"
    }
    set sign_x [expr {$orient in {MY R180} ? -1 : 1}]
    set sign_y [expr {$orient in {MX R180} ? -1 : 1}]
    set rects {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        set x1 [expr {$origin_x + $sign_x * [$box xMin]}]
        set x2 [expr {$origin_x + $sign_x * [$box xMax]}]
        set y1 [expr {$origin_y + $sign_y * [$box yMin]}]
        set y2 [expr {$origin_y + $sign_y * [$box yMax]}]
        lappend rects [list [$layer getName] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    }
    return $rects
}

# Length of a net's global route from its guides, each one gcell wide
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        incr length [expr {max($width, $height) - min($width, $height)}]
    }
    return $length
}

# Pin shapes of an instance terminal, and obstructions of an instance
proc iterm_rects {iterm} {
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    return [placed_rects [$iterm getInst] $boxes]
}

proc obstruction_rects {inst} {
    return [placed_rects $inst [[$inst getMaster] getObstructions]]
}

proc bterm_rects {bterm} {
    set rects {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $rects
}

# Whether two rectangles on one layer overlap or abut
proc rects_touch {first second} {
    lassign $first layer x1 y1 x2 y2
    lassign $second other_layer u1 v1 u2 v2
    return [expr {$layer eq $other_layer && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}]
}

# Whether one of the wire's rectangles touches one of the pin's
proc wire_reaches {wire_rects pin_rects} {
    foreach pin $pin_rects {
        foreach rect $wire_rects {
            if {[rects_touch $pin $rect]} {
                return 1
            }
        }
    }
    return 0
}

# Union-find over numbered nodes
proc find_root {parents_name node} {
    upvar $parents_name parents
    while {$parents($node) != $node} {
        set parents($node) $parents($parents($node))
        set node $parents($node)
    }
    return $node
}

# Pins of a net that its wire leaves apart from its first pin, as names.
# Same-layer shapes that touch are joined, as are the shapes of one via.
proc open_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [iterm_rects $iterm]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName] [bterm_rects $bterm]]
    }
    if {[llength $pins] < 2} {
        return {}
    }
    set wire [$net getWire]
    set rects [expr {$wire eq "NULL" ? {} : [wire_rects $wire]}]

    # Nodes: wire rectangles first, then pins
    set count [llength $rects]
    array set parents {}
    for {set node 0} {$node < $count + [llength $pins]} {incr node} {
        set parents($node) $node
    }
    set by_layer [dict create]
    set by_group [dict create]
    for {set node 0} {$node < $count} {incr node} {
        set rect [lindex $rects $node]
        dict lappend by_layer [lindex $rect 0] $node
        dict lappend by_group [lindex $rect 5] $node
    }

    # Join each via's shapes, then touching shapes on each layer
    dict for {group nodes} $by_group {
        set root [find_root parents [lindex $nodes 0]]
        foreach node [lrange $nodes 1 end] {
            set parents([find_root parents $node]) $root
        }
    }
    dict for {layer nodes} $by_layer {
        set size [llength $nodes]
        for {set i 0} {$i < $size} {incr i} {
            set first [lindex $nodes $i]
            set first_rect [lindex $rects $first]
            for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
                set second [lindex $nodes $j]
                if {[rects_touch $first_rect [lindex $rects $second]]} {
                    set parents([find_root parents $second]) [find_root parents $first]
                }
            }
        }
    }

    # Join each pin to the wire shapes on its layers
    set pin_node $count
    foreach pin $pins {
        foreach pin_rect [lindex $pin 1] {
            if {![dict exists $by_layer [lindex $pin_rect 0]]} {
                continue
            }
            foreach node [dict get $by_layer [lindex $pin_rect 0]] {
                if {[rects_touch $pin_rect [lindex $rects $node]]} {
                    set parents([find_root parents $node]) [find_root parents $pin_node]
                }
            }
        }
        incr pin_node
    }

    set root [find_root parents $count]
    set open {}
    for {set index 1} {$index < [llength $pins]} {incr index} {
        if {[find_root parents [expr {$count + $index}]] != $root} {
            lappend open [lindex $pins $index 0]
        }
    }
    return $open
}

# Layers that a net's wire runs on
proc wire_layers {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set found {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            lappend found [[$decoder getLayer] getName]
        }
    }
    return [lsort -unique $found]
}
