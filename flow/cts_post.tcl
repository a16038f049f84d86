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

# Late arrival of the rising clk edge at a pin, in ns, as a dict by corner
proc clk_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \^max clk \^ \(clock prop\)} [$path tag] -> corner]} {
            continue
        }
        set time [expr {[$path arrival] * 1e9}]
        if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
            dict set found $corner $time
        }
    }
    $paths finish
    return $found
}

# Time the tree with placement parasitics
set ::clock_tree_built 1
read_sdc $::env(ECA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# Split the leaves that reach far, before the SRAM pins and port registers are timed to the registers' mean
if {$::env(ECA_CLOCK_SPLIT_SLEW) > 0} {
    source [file join [file dirname $::env(ECA_FLOW_SDC)] clock_split.tcl]
    clock_split_leaves
    estimate_parasitics -placement
    report_worst_slack -max
}

# Find the registers' mean clk arrival at each corner, the target for the SRAM clock pins
set corners {slow fast}
set totals [dict create slow 0.0 fast 0.0]
set count 0
foreach pin [sta::all_registers -clock_pins] {
    set arrivals [clk_arrivals $pin]
    if {![dict exists $arrivals slow] || ![dict exists $arrivals fast]} {
        continue
    }
    foreach corner $corners {
        dict set totals $corner [expr {[dict get $totals $corner] + [dict get $arrivals $corner]}]
    }
    incr count
}
if {$count == 0} {
    error "cts_post: no register has a propagated clk arrival"
}
set ::sram_target [dict create]
foreach corner $corners {
    dict set ::sram_target $corner [expr {[dict get $totals $corner] / $count}]
}
puts [format "cts_post: %d clk registers, mean arrival %.3f ns slow, %.3f ns fast" $count [dict get $::sram_target slow] [dict get $::sram_target fast]]

# List the tap points of the ungated clk tree: buffer and clock gate inputs on nets reached through
# buffers and an even number of inverters, with their arrivals
set taps {}
set queue [list [list [$block findNet clknet_root_clk] 0]]
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set output_net NULL
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set output_net [$out getNet]
            }
        }
        if {[regexp {__(clkbuf|buf)_} $master_name]} {
            set next $inverted
        } elseif {[regexp {__(clkinv|inv)_} $master_name]} {
            set next [expr {!$inverted}]
        } elseif {[regexp {__s?dlclkp_} $master_name]} {
            set output_net NULL
        } else {
            continue
        }
        if {$output_net ne "NULL"} {
            lappend queue [list $output_net $next]
        }
        if {$inverted} {
            continue
        }
        set arrivals [clk_arrivals [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
        if {![dict exists $arrivals slow] || ![dict exists $arrivals fast]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend taps [list $net $inst $x $y [dict get $arrivals slow] [dict get $arrivals fast]]
    }
}
puts "cts_post: [llength $taps] tap points on the ungated clk tree"

# Keep a new buffer off the macros: a point inside one moves to the nearest edge outside it
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc off_macros {x y} {
    set margin [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach box $::macro_boxes {
        lassign $box x_min y_min x_max y_max
        if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} {
            continue
        }
        set moves [list \
            [list [expr {$x - $x_min}] [expr {$x_min - $margin}] $y] \
            [list [expr {$x_max - $x}] [expr {$x_max + $margin}] $y] \
            [list [expr {$y - $y_min}] $x [expr {$y_min - $margin}]] \
            [list [expr {$y_max - $y}] $x [expr {$y_max + $margin}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] shift x y
    }
    return [list $x $y]
}

# Add a clkbuf_16 at a point, driven from one net, and return the net that it drives
proc add_clock_buffer {name input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clkbuf_$name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[off_macros $x $y]
    $buffer setPlacementStatus PLACED
    return $output
}

# Hang each SRAM clock pin on a buffer chain from the ungated tap whose measured arrival brings the pin nearest the
# registers' mean at both corners. On the nearest register leaf the pins came 0.82 ns after the mean at the slow
# corner, because the ungated register tree arrives 0.78 ns after the gated registers, and the east macros have no
# ungated net near them.
# A buffer beside the tap keeps the long wire off the tap's net, and a repeater follows every 500 um. The chain delay
# was fitted to 18 trial chains on this placement, within 0.18 ns.
set ::chain_delay [dict create slow {0.222 0.492 0.235} fast {0.086 0.216 0.088}]
proc chain_error {arrivals segments distance} {
    set errors {}
    foreach corner {slow fast} {
        lassign [dict get $::chain_delay $corner] per_segment per_mm pin_stage
        set time [expr {[dict get $arrivals $corner] + $segments * $per_segment + $distance / 1000.0 * $per_mm + $pin_stage}]
        lappend errors [expr {$time - [dict get $::sram_target $corner]}]
    }
    return $errors
}
set segment_length 500.0
set dbu [$block getDbUnitsPerMicron]
set chains {}
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    if {$net_name ne "clk"} {
        error "cts_post: $inst_name/$pin_name was on $net_name, not clk"
    }
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    set best_cost 1e30
    foreach tap $taps {
        lassign $tap tap_net tap_inst x y slow fast
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        set segments [expr {max(1, int(ceil($distance / $segment_length)))}]
        lassign [chain_error [dict create slow $slow fast $fast] $segments $distance] slow_error fast_error
        set cost [expr {abs($slow_error) + 2.5 * abs($fast_error) + 0.02 * $segments}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $tap_net $tap_inst $x $y $segments $slow_error $fast_error $distance $slow $fast]
        }
    }
    if {$best eq {}} {
        error "cts_post: no ungated tap for $inst_name/$pin_name"
    }
    lassign $best tap_net tap_inst tap_x tap_y segments slow_error fast_error distance

    # Add the tap buffer, then repeaters along the path, horizontal leg first
    set feed [add_clock_buffer sram_tap_$index $tap_net $tap_x $tap_y]
    lappend chains [list $inst_name $pin_name $index [list $tap_net $tap_inst $tap_x $tap_y [lindex $best 8] [lindex $best 9]] {}]
    set horizontal [expr {abs($pin_x - $tap_x)}]
    set path [expr {$horizontal + abs($pin_y - $tap_y)}]
    for {set step 1} {$step < $segments} {incr step} {
        set along [expr {$path * $step / $segments}]
        if {$along <= $horizontal} {
            set x [expr {$tap_x + ($pin_x > $tap_x ? 1 : -1) * $along}]
            set y $tap_y
        } else {
            set x $pin_x
            set y [expr {$tap_y + ($pin_y > $tap_y ? 1 : -1) * ($along - $horizontal)}]
        }
        set feed [add_clock_buffer sram_${index}_$step $feed [expr {round($x)}] [expr {round($y)}]]
    }

    # Add the pin buffer beside the SRAM clock pin
    $iterm connect [add_clock_buffer sram_$index $feed $pin_x $pin_y]
    puts [format "cts_post: %s/%s on clkbuf_sram_%d, %d stages from %s at %s, %.0f um away, predicted %+.3f ns slow, %+.3f ns fast" \
        $inst_name $pin_name $index [expr {$segments + 1}] [$tap_net getName] [$tap_inst getName] $distance $slow_error $fast_error]
    incr index
}
global_connect

# Measure each SRAM clock pin against the registers' mean, and move the tap of a chain that misses by more than
# 50 ps to a tap within 300 um whose arrival makes up the difference. The chain keeps about its length, so the
# move corrects the fitted delay by what was measured. A move that comes out worse is taken back.
proc sram_errors {inst_name pin_name} {
    set arrivals [clk_arrivals [sta::find_pin $inst_name/$pin_name]]
    return [list [expr {[dict get $arrivals slow] - [dict get $::sram_target slow]}] \
        [expr {[dict get $arrivals fast] - [dict get $::sram_target fast]}]]
}
proc sram_cost {errors} {
    lassign $errors slow_error fast_error
    return [expr {abs($slow_error) + 2.5 * abs($fast_error)}]
}
proc set_tap {index tap} {
    lassign $tap tap_net tap_inst x y
    set tap_buffer [[ord::get_db_block] findInst clkbuf_sram_tap_$index]
    set input [$tap_buffer findITerm A]
    $input disconnect
    $input connect $tap_net
    $tap_buffer setLocation {*}[off_macros $x $y]
}
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    report_worst_slack -max
    set moved 0
    set next_chains {}
    foreach chain $chains {
        lassign $chain inst_name pin_name index tap previous
        set errors [sram_errors $inst_name $pin_name]
        puts [format "cts_post: round %d: %s/%s arrives %+.3f ns slow, %+.3f ns fast from the registers' mean" \
            $round $inst_name $pin_name {*}$errors]
        if {$previous ni {{} done} && [sram_cost $errors] > [sram_cost [lindex $previous 1]]} {
            set_tap $index [lindex $previous 0]
            puts "cts_post: clkbuf_sram_tap_$index back on [[lindex $previous 0 0] getName]"
            lappend next_chains [list $inst_name $pin_name $index [lindex $previous 0] done]
            incr moved
            continue
        }
        if {$previous eq "done" || abs([lindex $errors 0]) <= 0.05 || $round == 3} {
            lappend next_chains [list $inst_name $pin_name $index $tap done]
            continue
        }
        lassign $tap tap_net tap_inst tap_x tap_y tap_slow tap_fast
        set best {}
        set best_cost [expr {[sram_cost $errors] - 0.02}]
        foreach candidate $taps {
            lassign $candidate net inst x y slow fast
            if {abs($x - $tap_x) + abs($y - $tap_y) > 300 * $dbu} {
                continue
            }
            set cost [sram_cost [list [expr {[lindex $errors 0] + $slow - $tap_slow}] [expr {[lindex $errors 1] + $fast - $tap_fast}]]]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $candidate
            }
        }
        if {$best eq {}} {
            lappend next_chains [list $inst_name $pin_name $index $tap done]
            continue
        }
        set_tap $index $best
        puts "cts_post: clkbuf_sram_tap_$index moved to [[lindex $best 0] getName] at [[lindex $best 1] getName]"
        lappend next_chains [list $inst_name $pin_name $index $best [list $tap $errors]]
        incr moved
    }
    set chains $next_chains
    if {!$moved} {
        break
    }
}

# Report the SRAM clock pins as hung
estimate_parasitics -placement
report_worst_slack -max
foreach chain $chains {
    lassign $chain inst_name pin_name index tap
    puts [format "cts_post: %s/%s on %s, arrives %+.3f ns slow, %+.3f ns fast from the registers' mean" \
        $inst_name $pin_name [[lindex $tap 0] getName] {*}[sram_errors $inst_name $pin_name]]
}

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
