# Clock tree, after the tree is built

set block [ord::get_db_block]

# Drive each clock from a root buffer beside its pin.
# The tree builder puts its first buffer at the centre of the sinks, which left the port driving about 1 mm of wire.
proc buffer_clock_port {block port_name} {
    set bterm [$block findBTerm $port_name]
    set port_net [$bterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clkbuf_root_$port_name]
    set root_net [odb::dbNet_create $block clknet_root_$port_name]
    $root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        set pin_name [[$iterm getMTerm] getName]
        $iterm disconnect
        [$inst findITerm $pin_name] connect $root_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $root_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts_post: $port_name drives clkbuf_root_$port_name at its pin, which drives [llength [$root_net getITerms]] pins"
}
buffer_clock_port $block clk
buffer_clock_port $block ctl_clk

# Collect the leaf nets of a clock tree, through buffers and inverters only, so gated branches stay out.
# A leaf is a net whose sinks are flip-flop clock pins and dummy loads. The tree builder hangs a dummy load
# (an inverter with no output net) on most leaf nets, and counting it as a branch left 19 of the 96 leaves of clk.
proc clock_leaf_nets {root_net} {
    set leaves {}
    set queue [list $root_net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        set flops 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            incr sinks
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[regexp {__(clkbuf|clkinv|buf|inv)_} $master_name]} {
                set driven 0
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                        set driven 1
                    }
                }
                if {!$driven} {
                    incr loads
                }
            } elseif {[regexp {__s?df} $master_name]} {
                incr flops
            }
        }
        if {$flops > 0 && $flops + $loads == $sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Find the driving instance of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Give each SRAM clock pin a buffer of its own beside it, driven from the net that feeds the nearest leaf buffer.
# The new buffer then sits at the same depth as the leaf buffers, so the SRAMs are balanced with the flops.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
        error "cts_post: clock net $net_name is gone"
    }
    if {![info exists leaf_cache($net_name)]} {
        set leaf_cache($net_name) {}
        foreach leaf [clock_leaf_nets $root] {
            set driver [net_driver $leaf]
            if {$driver ne "NULL" && [regexp {__clkbuf_} [[$driver getMaster] getName]]} {
                lappend leaf_cache($net_name) [list $driver {*}[$driver getLocation]]
            }
        }
        if {[llength $leaf_cache($net_name)] == 0} {
            error "cts_post: no leaf buffers under $net_name"
        }
        puts "cts_post: $net_name has [llength $leaf_cache($net_name)] leaf buffers"
    }
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best NULL
    set best_distance 1e30
    foreach candidate $leaf_cache($net_name) {
        lassign $candidate driver x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $driver
        }
    }
    set parent NULL
    foreach leaf_iterm [$best getITerms] {
        if {[$leaf_iterm isInputSignal] && [$leaf_iterm getNet] ne "NULL"} {
            set parent [$leaf_iterm getNet]
        }
    }
    set master [$best getMaster]
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    foreach buffer_iterm [$buffer getITerms] {
        if {[$buffer_iterm isInputSignal]} {
            $buffer_iterm connect $parent
        } elseif {[$buffer_iterm isOutputSignal]} {
            $buffer_iterm connect $net
        }
    }
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts_post: %s/%s on clkbuf_sram_%d (%s), fed from %s, nearest leaf %.1f um away" \
        $inst_name $pin_name $index [$master getName] [$parent getName] [expr {double($best_distance) / $dbu}]]
    incr index
}
global_connect

# Time with the built tree, so the port budgets follow the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(ECA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname $::env(ECA_FLOW_SDC)] cts_ports.tcl]
read_sdc $::env(ECA_FLOW_SDC)
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalise
repair_timing_helper
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Join the supply pins of the repair and hold buffers, which the routing stages do not do
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
