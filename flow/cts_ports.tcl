# Port register clock balance

# Late arrival of the rising clk edge at a pin at the slow corner, in ns
proc slow_clock_arrival {pin} {
    set latest {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \^max clk \^ \(clock prop\)} [$path tag]]} {
            continue
        }
        set time [expr {[$path arrival] * 1e9}]
        if {$latest eq {} || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

# Find the clk registers that a link port feeds or is fed by through logic alone
proc link_port_registers {} {
    set ends [get_fanout -from [get_ports -filter "direction == input" {lnk_*}] -endpoints_only -flat]
    set starts [get_fanin -to [get_ports -filter "direction == output" {lnk_*}] -startpoints_only -flat]
    set registers {}
    foreach pin [concat $ends $starts] {
        if {[get_property $pin is_port]} {
            continue
        }
        foreach cell [get_cells -of_objects $pin] {
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {[llength $clock_pin]} {
                lappend registers [get_full_name $clock_pin]
            }
        }
    }
    return [lsort -unique $registers]
}

# Report the spread of the port registers' arrivals and return their mean
proc port_spread {label registers} {
    report_worst_slack -max
    set times {}
    foreach name $registers {
        set time [slow_clock_arrival [get_pins $name]]
        if {$time ne {}} {
            lappend times $time
        }
    }
    if {[llength $times] != [llength $registers]} {
        error "cts_ports: [llength $times] of [llength $registers] port registers have a clk arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set deviation [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $mean)}}]]
    puts [format "cts_ports: %s: %d port registers, slow arrival mean %.3f min %.3f max %.3f ns, deviation %.3f ns" \
        $label [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $deviation]
    return $mean
}

# Move each port register that strays more than 0.2 ns from the mean to the nearby leaf whose arrival is nearest the mean.
# The port budgets count from the mean arrival, so a register far from it eats its own port's budget.
# A leaf takes at most four moved registers within 300 um. Without a cap, 141 registers went to one leaf 800 um
# away (clknet_leaf_99_clk_regs, 154 sinks), which then arrived 0.3 ns late and pulled the mean with it.
set registers [link_port_registers]
if {[llength $registers] == 0} {
    error "cts_ports: no link port registers found"
}
set mean [port_spread "before" $registers]
set leaves {}
foreach leaf [clock_leaf_nets [$block findNet clknet_root_clk]] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
        continue
    }
    set output [get_pins [$driver getName]/X]
    set time [slow_clock_arrival $output]
    if {$time ne {}} {
        lappend leaves [list $leaf $time {*}[$driver getLocation]]
    }
}
set moved 0
array set added {}
foreach name $registers {
    set time [slow_clock_arrival [get_pins $name]]
    if {$time eq {} || abs($time - $mean) <= 0.2} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
    set iterm [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set best {}
    set best_error [expr {abs($time - $mean) - 0.1}]
    foreach candidate $leaves {
        lassign $candidate leaf leaf_time leaf_x leaf_y
        set distance [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}]
        if {$distance > 300.0 || ([info exists added($leaf)] && $added($leaf) >= 4)} {
            continue
        }
        set error [expr {abs($leaf_time + 0.05 - $mean)}]
        if {$error < $best_error} {
            set best_error $error
            set best $leaf
        }
    }
    if {$best eq {}} {
        puts [format "cts_ports: %s at %.3f ns has no free leaf within 300 um nearer the mean" $name $time]
    } else {
        $iterm disconnect
        $iterm connect $best
        incr added($best)
        incr moved
    }
}
puts "cts_ports: moved $moved port registers to leaves nearer the mean arrival"
estimate_parasitics -placement
port_spread "after" $registers
