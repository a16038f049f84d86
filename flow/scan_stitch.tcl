# Scan chain stitching

# Chains 0 to 7 shift on clk and chain 8 on ctl_clk, each in the order of the flops' places.
# A synchronizer's first stage always shifts into its own second stage, so its output feeds that flop alone
# and no chain ends on it.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set db [ord::get_db]
set core_chains 8

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc location {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Collect the scan flops by clock, pairing each synchronizer's first stage with the flop it feeds
set units(clk) {}
set units(ctl_clk) {}
set first_stages {}
set followers [dict create]
foreach inst [$::block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[regexp {stage1} [$inst getName]]} {
        lappend first_stages $inst
    }
}
foreach first $first_stages {
    set loads {}
    foreach iterm [[[$first findITerm Q] getNet] getITerms] {
        if {[$iterm getInst] ne $first && [[$iterm getMTerm] getName] eq "D"} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} {
        error "scan_stitch: synchronizer stage [$first getName] feeds [llength $loads] flops"
    }
    dict set followers [lindex $loads 0] $first
}
foreach inst [$::block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [regexp {stage1} [$inst getName]]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni {clk ctl_clk}} {
        error "scan_stitch: [$inst getName] is clocked from '$clock'"
    }
    if {[dict exists $followers $inst]} {
        set members [list [dict get $followers $inst] $inst]
        if {[clock_source [[lindex $members 0] findITerm CLK]] ne $clock} {
            error "scan_stitch: synchronizer [$inst getName] spans two clocks"
        }
    } else {
        set members [list $inst]
    }
    lappend units($clock) [concat [location $inst] [list $members]]
}

# Order units in a snake of horizontal bands, 20 um high, within each chain's share of the core from west to east
proc snake {units} {
    set bands [dict create]
    foreach unit $units {
        dict lappend bands [expr {int([lindex $unit 1] / 20.0)}] $unit
    }
    set ordered {}
    set flip 0
    foreach band [lsort -integer [dict keys $bands]] {
        set row [lsort -real -index 0 [dict get $bands $band]]
        if {$flip} {
            set row [lreverse $row]
        }
        set ordered [concat $ordered $row]
        set flip [expr {!$flip}]
    }
    return $ordered
}

proc split_by_x {units count} {
    set sorted [lsort -real -index 0 $units]
    set total [llength $sorted]
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        lappend groups [snake [lrange $sorted $first $last]]
    }
    return $groups
}

# Place a buffer between two nets
proc place_buffer {name master input output location} {
    global block dbu
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc port_location {bterm} {
    global dbu
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 2.0}]]
}

proc stitch {chain units} {
    global block
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    # Feed the first flop from scan_in through a buffer
    set head [odb::dbNet_create $block "scan_chain${chain}_head"]
    place_buffer "scan_in${chain}_buffer" sky130_fd_sc_hd__buf_4 [$scan_in getNet] $head [port_location $scan_in]
    set previous $head
    set length 0
    foreach unit $units {
        foreach inst [lindex $unit 2] {
            [$inst findITerm SCD] disconnect
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
            incr length
        }
    }

    # Drive scan_out from the last flop through a buffer, on a net of its own
    lappend ::replaced_nets [$scan_out getNet]
    set tail [odb::dbNet_create $block "scan_chain${chain}_tail"]
    $scan_out connect $tail
    place_buffer "scan_out${chain}_buffer" sky130_fd_sc_hd__buf_4 $previous $tail [port_location $scan_out]
    puts "scan_stitch: chain $chain holds $length flops"
    return $length
}

# Remove the tie cells and buffers that drove scan_out in the RTL, once nothing reads them
proc remove_dead {net} {
    global block
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            return
        }
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return
            }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        puts "scan_stitch: removed [[$driver getMaster] getName] [$driver getName]"
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_dead $input
        }
    }
}

# Drive the scan enables of each chain through leaf buffers of 32 neighbouring flops and one chain buffer
proc enable_tree {chain units} {
    set flops {}
    foreach unit $units {
        lappend flops {*}[lindex $unit 2]
    }
    set scan_enable [[$::block findBTerm scan_en] getNet]
    set trunk [odb::dbNet_create $::block "scan_enable_chain$chain"]
    set leaves {}
    for {set first 0} {$first < [llength $flops]} {incr first 32} {
        set group [lrange $flops $first [expr {$first + 31}]]
        set leaf [odb::dbNet_create $::block "scan_enable_chain${chain}_$first"]
        set x 0.0
        set y 0.0
        foreach inst $group {
            [$inst findITerm SCE] connect $leaf
            lassign [location $inst] inst_x inst_y
            set x [expr {$x + $inst_x / [llength $group]}]
            set y [expr {$y + $inst_y / [llength $group]}]
        }
        lappend leaves [place_buffer "scan_enable_chain${chain}_${first}_buffer" sky130_fd_sc_hd__buf_4 $trunk $leaf [list $x $y]]
    }
    set x 0.0
    set y 0.0
    foreach leaf $leaves {
        lassign [location $leaf] leaf_x leaf_y
        set x [expr {$x + $leaf_x / [llength $leaves]}]
        set y [expr {$y + $leaf_y / [llength $leaves]}]
    }
    place_buffer "scan_enable_chain${chain}_buffer" sky130_fd_sc_hd__buf_8 $scan_enable $trunk [list $x $y]
}

set ::replaced_nets {}
set chains [concat [split_by_x $units(clk) $core_chains] [list [snake $units(ctl_clk)]]]
set total 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    incr total [stitch $chain [lindex $chains $chain]]
    enable_tree $chain [lindex $chains $chain]
}
foreach net [lsort -unique $::replaced_nets] {
    remove_dead $net
}

# Drive scan_en from its pin through a tree of buffers, split by the median until a group is small, to the
# chain buffers and the clock gates' test enables. Repair leaves this net alone, and left on the pin's own
# net the gates spread over the die had 13 to 16 ns of slew at their SCE pins (routes 02 and 03).
proc enable_split {name input loads} {
    set box {1e9 1e9 -1e9 -1e9}
    foreach load $loads {
        lassign [location [$load getInst]] x y
        set box [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
            [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]
    }
    lassign $box x1 y1 x2 y2
    set net [odb::dbNet_create $::block $name]
    if {[llength $loads] <= 16 && ($x2 - $x1) + ($y2 - $y1) <= 500.0} {
        foreach load $loads {
            $load connect $net
        }
        place_buffer "${name}_buffer" sky130_fd_sc_hd__buf_4 $input $net [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        return 1
    }
    set axis [expr {($x2 - $x1) >= ($y2 - $y1) ? 0 : 1}]
    set sorted [lsort -real -index 0 [lmap load $loads {list [lindex [location [$load getInst]] $axis] $load}]]
    set half [expr {[llength $sorted] / 2}]
    place_buffer "${name}_buffer" sky130_fd_sc_hd__buf_8 $input $net [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    set count 1
    incr count [enable_split "${name}_0" $net [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 1}]]
    incr count [enable_split "${name}_1" $net [lmap pair [lrange $sorted $half end] {lindex $pair 1}]]
    return $count
}

set scan_enable [[$::block findBTerm scan_en] getNet]
set enable_loads {}
foreach iterm [$scan_enable getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {![regexp {^scan_enable_chain[0-9]+_buffer$} [$inst getName]]} {
        lappend enable_loads $iterm
        continue
    }

    # Take each chain's leaf buffers into the tree in place of the chain buffer
    set trunk [[$inst findITerm X] getNet]
    foreach leaf [$trunk getITerms] {
        if {[$leaf isInputSignal]} {
            lappend enable_loads $leaf
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $trunk
}
set root_net [odb::dbNet_create $::block "scan_enable_root"]
place_buffer "scan_enable_root_buffer" sky130_fd_sc_hd__buf_16 $scan_enable $root_net [port_location [$::block findBTerm scan_en]]
set tree_buffers [enable_split "scan_enable_tree" $root_net $enable_loads]
puts "scan_stitch: scan_en drives [llength $enable_loads] leaf buffers and clock gates through [expr {$tree_buffers + 1}] buffers"
puts "scan_stitch: [llength $chains] chains, $total flops, [llength $first_stages] synchronizer first stages paired"
