# Layout target checks

# Inputs, unless CHECK_DB and CHECK_OUT name others
set project [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(CHECK_DB)]} {
    set database [file normalize $::env(CHECK_DB)]
} else {
    set database $project/build/flow/results/sky130hd/ollerton_eca/base/6_final.odb
}
if {[info exists ::env(CHECK_OUT)]} {
    set output $::env(CHECK_OUT)
} else {
    set output $project/build/own_checks
}

# Outline that the flow builds, with the include that an outline trial may name instead
if {[info exists ::env(ECA_OUTLINE)]} {
    set outline_name $::env(ECA_OUTLINE)
} else {
    set outline_name derivative
}
if {[info exists ::env(ECA_OUTLINE_MK)] && $::env(ECA_OUTLINE_MK) ne ""} {
    set outline_mk [file normalize $::env(ECA_OUTLINE_MK)]
} else {
    set outline_mk $project/flow/outline_$outline_name.mk
}
if {[info exists ::env(CHECK_PENDING)]} {
    set pending_file [file normalize $::env(CHECK_PENDING)]
} else {
    set pending_file $project/signoff/pending
}
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir $output
set summary [open $output/check_layout.txt w]
set failures 0
set misses 0

proc note {text} {
    global summary
    puts "check_layout: $text"
    puts $summary $text
    flush $summary
}

proc fail {text} {
    global failures
    note "FAIL $text"
    incr failures
}

proc pass {text} {
    note "pass $text"
}

proc limit {name default} {
    if {[info exists ::env($name)]} {
        note "limit $name overridden to $::env($name)"
        return $::env($name)
    }
    return $default
}

# Late arrival of the rising clock edge at a clock pin, in ns: {clock {corner ns}}
proc clock_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \^max (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
            continue
        }
        set time [expr {[$path arrival] * 1e9}]
        if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
            dict set found $clock $corner $time
        }
    }
    $paths finish
    return $found
}

# Mean, minimum, maximum and largest deviation from the mean of a list of times
proc spread {times} {
    set count [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [list $count $mean $low $high [expr {max($high - $mean, $mean - $low)}]]
}

if {[catch {
    # Load the design at both corners, with the functional constraints and the built tree
    define_corners slow fast
    read_liberty -corner slow $kit_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner slow $project/build/views/${sram}_slow.lib
    read_liberty -corner fast $kit_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
    read_liberty -corner fast $project/build/views/${sram}_fast.lib
    read_db $database
    note "database $database"

    # Read extracted parasitics where given, else estimate them from placement
    if {[info exists ::env(CHECK_SPEF_SLOW)]} {
        set spef_slow $::env(CHECK_SPEF_SLOW)
        set spef_fast [expr {[info exists ::env(CHECK_SPEF_FAST)] ? $::env(CHECK_SPEF_FAST) : $spef_slow}]
        read_spef -corner slow $spef_slow
        read_spef -corner fast $spef_fast
        note "parasitics: $spef_slow (slow), $spef_fast (fast)"
    } elseif {[info exists ::env(CHECK_SPEF_FAST)]} {
        error "CHECK_SPEF_FAST is set without CHECK_SPEF_SLOW"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        note "parasitics: estimated from placement"
    }

    # Read the constraints after the parasitics, because they refer the port delays to the register nearest the
    # mean clock arrival, and without wires they pick another register
    set ::clock_tree_built 1
    read_sdc $project/constraints/ollerton_eca.func.sdc
    report_worst_slack -max
    report_worst_slack -min

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Sort the standard cells: logic (tree and repair buffers included), taps, fill and decap, diodes
    set logic_area 0.0
    set tap_area 0.0
    set diode_area 0.0
    set tree_area 0.0
    set hold_area 0.0
    set hold_count 0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        switch -- [$master getType] {
            CORE_WELLTAP {
                set tap_area [expr {$tap_area + $area}]
                continue
            }
            CORE_SPACER {
                continue
            }
            CORE_ANTENNACELL {
                set diode_area [expr {$diode_area + $area}]
                continue
            }
        }
        set logic_area [expr {$logic_area + $area}]
        set leaf [lindex [split [$inst getName] /] end]
        if {[regexp {^hold\d+$} $leaf]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        } elseif {[regexp {^(clkbuf|clkload|delaybuf)} $leaf]} {
            set tree_area [expr {$tree_area + $area}]
        }
    }

    # Utilization: synthesized cell area over the core less the macros, counted as check_targets.py counts it
    puts "check_layout: utilization"
    set core [$block getCoreArea]
    set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
    set stat_file [file join [string map {/results/ /reports/} [file dirname $database]] synth_stat.txt]
    set stat [open $stat_file]
    set hierarchy [lindex [split [string map {"=== design hierarchy ===" \x01} [read $stat]] \x01] end]
    close $stat
    set synth_area 0.0
    foreach {line count area master} [regexp -all -inline -line {^[ \t]+(\d+)[ \t]+([\d.E+-]+)[ \t]+(sky130_\S+)[ \t]*$} $hierarchy] {
        if {$master ne $sram} {
            set synth_area [expr {$synth_area + $area}]
        }
    }
    set utilization [expr {$synth_area / $free_area}]
    set tolerance [limit CHECK_UTILIZATION_TOLERANCE 0.005]
    set text [format "utilization at synthesis %.2f%% (%.0f um2 over %.0f um2), 46%% within %.2f points" \
        [expr {100 * $utilization}] $synth_area $free_area [expr {100 * $tolerance}]]
    set met [expr {$synth_area > 0 && abs($utilization - 0.46) <= $tolerance}]
    note "outline $outline_name, $outline_mk"
    if {$outline_name eq "spec"} {
        if {$met} {
            pass $text
        } else {
            fail $text
        }
    } elseif {$outline_name ne "derivative"} {
        fail "ECA_OUTLINE $outline_name is neither derivative nor spec"
    } else {
        # Report the 46% rule at the derivative as its listed miss, never as a pass
        set pending [open $pending_file]
        set listed [regexp -line {^outline_utilization_46[ \t]+\S} [read $pending]]
        close $pending
        if {$listed} {
            pass "outline_utilization_46 is listed in $pending_file with a reason"
        } else {
            fail "outline_utilization_46 is not listed in $pending_file"
        }
        if {$met} {
            fail "$text at the derivative outline, so outline_utilization_46 is stale"
        } elseif {$listed} {
            note "MISS $text, listed in $pending_file as outline_utilization_46"
            incr misses
        } else {
            note "MISS $text"
            incr misses
        }
    }

    # Outline: the core is 3:2, and die and core are those of the flow's outline include
    set core_width [expr {double([$core dx]) / $dbu}]
    set core_height [expr {double([$core dy]) / $dbu}]
    set text [format "core %.2f x %.2f um, aspect %.4f, 3:2 within 0.5%%" $core_width $core_height [expr {$core_width / $core_height}]]
    if {abs($core_width / $core_height - 1.5) <= 1.5 * 0.005} {
        pass $text
    } else {
        fail $text
    }
    set outline_file [open $outline_mk]
    set outline_text [read $outline_file]
    close $outline_file
    if {![regexp -line {^export DIE_AREA = (.+)$} $outline_text -> wanted_die] || ![regexp -line {^export CORE_AREA = (.+)$} $outline_text -> wanted_core]} {
        error "no DIE_AREA or CORE_AREA in $outline_mk"
    }
    set die [$block getDieArea]
    set found [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
        expr {double($value) / $dbu}
    }]
    set matched 1
    foreach have $found want [concat $wanted_die $wanted_core] {
        if {$want eq "" || abs($have - $want) > 0.005} {
            set matched 0
        }
    }
    set text "die and core [format {%.2f %.2f %.2f %.2f, %.2f %.2f %.2f %.2f} {*}$found] um against $outline_mk"
    if {$matched} {
        pass $text
    } else {
        fail $text
    }
    set final_area [expr {$logic_area + $tap_area + $diode_area}]
    note [format "utilization now %.2f%% (%.0f um2: cells %.0f, taps %.0f, diodes %.0f, of which tree %.0f and hold %.0f)" \
        [expr {100 * $final_area / $free_area}] $final_area $logic_area $tap_area $diode_area $tree_area $hold_area]

    # Hold buffers: the repair's hold* cells against every standard cell other than taps, fill, decap and diodes
    puts "check_layout: hold buffers"
    set hold_limit [limit CHECK_HOLD_LIMIT 0.08]
    set hold_share [expr {$hold_area / $logic_area}]
    set text [format "hold buffers %d, %.0f um2, %.2f%% of %.0f um2 of cells, limit %.2f%%" \
        $hold_count $hold_area [expr {100 * $hold_share}] $logic_area [expr {100 * $hold_limit}]]
    if {$hold_share < $hold_limit} {
        pass $text
    } else {
        fail $text
    }

    # Clock arrivals at every register clock pin, SRAM clock pins marked
    set arrivals [dict create]
    set sram_pins {}
    foreach pin [sta::all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram} {
            lappend sram_pins $name
        }
        dict set arrivals $name [clock_arrivals $pin]
    }
    note "[dict size $arrivals] register clock pins, [llength $sram_pins] of them on SRAMs"

    # Port registers: fed from an input port or feeding an output port through logic alone
    puts "check_layout: port register skew"
    set skew_limit [limit CHECK_SKEW_LIMIT [expr {0.03 * [get_property [get_clocks clk] period]}]]
    foreach {clock ports} {clk {lnk_*} ctl_clk {ctl_rx_* ctl_tx_*}} {
        set ends [get_fanout -from [get_ports -filter "direction == input" $ports] -endpoints_only -flat]
        set starts [get_fanin -to [get_ports -filter "direction == output" $ports] -startpoints_only -flat]
        set registers {}
        set strays {}
        set diodes 0
        foreach pin [concat $ends $starts] {
            if {[get_property $pin is_port]} {
                lappend strays [get_full_name $pin]
                continue
            }

            # Antenna diodes hang on port nets as loads with no output; they end no path
            if {[string match sky130_fd_sc_hd__diode_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                incr diodes
                continue
            }
            set clock_pins [lmap candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
                set name [get_full_name $candidate]
                if {![dict exists $arrivals $name]} {
                    continue
                }
                set name
            }]
            if {![llength $clock_pins]} {
                lappend strays [get_full_name $pin]
            }
            lappend registers {*}$clock_pins
        }
        set registers [lsort -unique $registers]
        if {$diodes} {
            note "$clock ports: $diodes antenna diode pins on port nets left out"
        }
        if {[llength $strays]} {
            fail "$clock ports: [llength $strays] port paths end on no register, first [lindex $strays 0]"
        }
        if {![llength $registers]} {
            fail "$clock ports: no port register found"
            continue
        }
        foreach corner {slow fast} {
            set times {}
            set timed {}
            set missing {}
            foreach name $registers {
                if {[dict exists $arrivals $name $clock $corner]} {
                    lappend times [dict get $arrivals $name $clock $corner]
                    lappend timed $name
                } else {
                    lappend missing $name
                }
            }
            if {[llength $missing]} {
                fail "$clock port registers at $corner: [llength $missing] without a propagated $clock arrival, first [lindex $missing 0]"
            }
            if {![llength $times]} {
                continue
            }
            lassign [spread $times] count mean low high deviation
            set farthest [lindex $timed [lsearch -exact -real $times [expr {$high - $mean >= $mean - $low ? $high : $low}]]]
            set text [format "%s port registers at %s: %d, arrival mean %.3f min %.3f max %.3f ns, deviation %.3f ns (%s), limit %.3f ns" \
                $clock $corner $count $mean $low $high $deviation $farthest $skew_limit]
            if {$deviation <= $skew_limit} {
                pass $text
            } else {
                fail $text
            }
        }
    }

    # Insertion delay and skew of each clock, registers and SRAM clock pins apart
    puts "check_layout: insertion delay"
    if {[llength $sram_pins] != 18} {
        fail "[llength $sram_pins] SRAM clock pins, expected 18"
    }
    foreach clock {clk ctl_clk} {
        if {![[get_clocks $clock] is_propagated]} {
            fail "$clock is not propagated"
            continue
        }

        # Find clock pins hung on the port net or a gate output, which a built tree never leaves
        set unbuffered {}
        set buffered_nets [dict create]
        dict for {name pin_arrivals} $arrivals {
            if {![dict exists $pin_arrivals $clock]} {
                continue
            }
            set net [get_nets -of_objects [get_pins $name]]
            set net_name [get_full_name $net]
            if {![dict exists $buffered_nets $net_name]} {
                set buffered [expr {![llength [get_ports -quiet -of_objects $net]]}]
                set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
                if {![llength $drivers]} {
                    set buffered 0
                }
                foreach driver $drivers {
                    set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
                    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
                        set buffered 0
                    }
                }
                dict set buffered_nets $net_name $buffered
            }
            if {![dict get $buffered_nets $net_name]} {
                lappend unbuffered $name
            }
        }
        if {[llength $unbuffered]} {
            fail "$clock tree missing: [llength $unbuffered] clock pins driven by the port or a clock gate directly, first [lindex $unbuffered 0]"
        } else {
            pass "$clock tree built: every clock pin is driven by a tree buffer or inverter"
        }

        foreach corner {slow fast} {
            set register_times {}
            set sram_times {}
            dict for {name pin_arrivals} $arrivals {
                if {![dict exists $pin_arrivals $clock $corner]} {
                    continue
                }
                if {$name in $sram_pins} {
                    lappend sram_times [dict get $pin_arrivals $clock $corner]
                } else {
                    lappend register_times [dict get $pin_arrivals $clock $corner]
                }
            }
            if {![llength $register_times]} {
                fail "$clock at $corner: no register has a propagated arrival"
                continue
            }
            lassign [spread $register_times] count mean low high
            note [format "%s at %s: %d registers, insertion delay mean %.3f min %.3f max %.3f ns, skew %.3f ns" \
                $clock $corner $count $mean $low $high [expr {$high - $low}]]
            if {$clock ne "clk"} {
                continue
            }
            if {[llength $sram_times] != [llength $sram_pins]} {
                fail "$clock at $corner: [llength $sram_times] of [llength $sram_pins] SRAM clock pins have a propagated arrival"
            }
            if {[llength $sram_times]} {
                lassign [spread $sram_times] sram_count sram_mean sram_low sram_high
                lassign [spread [concat $register_times $sram_times]] all_count all_mean all_low all_high
                note [format "%s at %s: %d SRAM clock pins, arrival mean %.3f min %.3f max %.3f ns, %+.3f ns from the registers' mean, skew with the registers %.3f ns" \
                    $clock $corner $sram_count $sram_mean $sram_low $sram_high [expr {$sram_mean - $mean}] [expr {$all_high - $all_low}]]
            }
        }
    }
} message]} {
    fail "the check stopped: $message"
}

set listed [expr {$misses ? " with $misses listed miss" : ""}]
if {$failures} {
    note "FAILED ($failures)$listed"
    close $summary
    exit 1
}
note "PASSED$listed"
close $summary
exit 0
