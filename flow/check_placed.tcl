# Placed design check

# Inputs, unless CHECK_DB and CHECK_SDC name others
set project [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
} else {
    set database $project/build/flow/results/sky130hd/ollerton_eca/base/3_place.odb
}
set sdc_files [list $project/constraints/ollerton_eca.shift.sdc $project/constraints/ollerton_eca.func.sdc]
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_files $::env(CHECK_SDC)
}
set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set failures 0

proc fail {text} {
    global failures
    puts "check_placed: FAIL $text"
    incr failures
}

proc pass {text} {
    puts "check_placed: pass $text"
}

if {[catch {
    define_corners slow fast
    read_liberty -corner slow $kit_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner slow $project/build/views/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib
    read_liberty -corner fast $kit_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
    read_liberty -corner fast $project/build/views/sky130_sram_2kbyte_1rw1r_32x512_8_fast.lib
    read_db $database
    puts "check_placed: $database"
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Record every object query of the constraints that comes back empty
    set ::empty_queries {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs} {
        rename ::$command ::checked_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::checked_COMMAND {*}$args]
            if {![llength $found]} {
                lappend ::empty_queries "COMMAND $args"
            }
            return $found
        }]
    }
    foreach sdc $sdc_files {
        set ::empty_queries {}
        utl::teeStringBegin
        read_sdc $sdc
        set warnings [regexp -all -inline -line {^.*WARNING STA-.*$} [utl::teeStringEnd]]
        foreach query $::empty_queries {
            fail "[file tail $sdc]: '$query' matches nothing"
        }
        foreach warning $warnings {
            fail "[file tail $sdc]: $warning"
        }
        if {![llength $::empty_queries] && ![llength $warnings]} {
            pass "[file tail $sdc]: every query matches"
        }
    }

    # Every endpoint constrained, in the last mode read
    sta::redirect_string_begin
    check_setup -verbose
    set setup_report [string trim [sta::redirect_string_end]]
    if {$setup_report ne ""} {
        fail "check_setup:\n$setup_report"
    } else {
        pass "check_setup is clean"
    }

    # Macros: placed and fixed, inside the core, on the site and row grid, in the orientations of the
    # arrangement (mirrored only in the grid, turned in the others), and apart
    set arrangement [expr {[info exists ::env(ECA_ARRANGEMENT)] ? $::env(ECA_ARRANGEMENT) : "grid"}]
    set orientations [expr {$arrangement eq "grid" ? {R0 MX MY R180} : {R90 R270 MXR90 MYR90}}]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            fail "macro $name is off the site and row grid"
        }
        if {[$inst getOrient] ni $orientations} {
            fail "macro $name is [$inst getOrient], not one of $orientations of the $arrangement arrangement"
        }
    }
    for {set first 0} {$first < [llength $macros]} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
            lassign [lindex $macros $first] name_a ax1 ay1 ax2 ay2
            lassign [lindex $macros $second] name_b bx1 by1 bx2 by2
            if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
                fail "macros $name_a and $name_b overlap"
            }
        }
    }
    if {[llength $macros] != 9} {
        fail "[llength $macros] macros, expected 9"
    } else {
        pass "9 macros checked, $arrangement arrangement"
    }
    if {[catch {check_placement -verbose} placement_errors] || ($placement_errors ne "" && $placement_errors != 0)} {
        fail "check_placement: $placement_errors"
    } else {
        pass "check_placement is clean"
    }

    # Supply pins: each on a net of its kind, and each net a connected grid
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {$unconnected < 20} {
                    fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
                }
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        fail "$unconnected supply pins unconnected"
    } else {
        pass "every supply pin is connected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "check_power_grid $net: $message"
        } else {
            pass "check_power_grid $net"
        }
    }
} message]} {
    fail "the check stopped: $message"
}

if {$failures} {
    puts "check_placed: FAILED ($failures)"
    exit 1
}
puts "check_placed: PASSED"
exit 0
