# Late kit update ECO

set project [file normalize [file join [file dirname [info script]] ..]]
source $project/eco/timing.tcl
source $project/eco/wires.tcl
source $project/eco/session.tcl

set base_db [setting ECO_BASE_DB $project/build/flow/results/sky130hd/ollerton_eca/base/6_final.odb]
set output [setting ECO_RESULTS $project/build/flow/results/sky130hd/ollerton_eca/eco]
set views [setting ECO_VIEWS $project/build/kit_update]
set spef_slow [setting ECO_SPEF_SLOW $project/build/eco/base_spef/max.spef]
set spef_fast [setting ECO_SPEF_FAST $project/build/eco/base_spef/min.spef]
set drt_end_iteration [setting ECO_DRT_END_ITERATION 64]
set antenna_rounds [setting ECO_ANTENNA_ROUNDS 3]
set allow_congestion [setting ECO_ALLOW_CONGESTION 0]
set keep_wires [setting ECO_KEEP_WIRES 1]
set hold_clock_sinks [setting ECO_HOLD_CLOCK_SINKS 1]
set route_iterations [setting ECO_ROUTE_ITERATIONS ""]
set stop_after_global_route [setting ECO_STOP_AFTER_GLOBAL_ROUTE 0]
set detour_guard [setting ECO_DETOUR_GUARD 1]
set free_grid [setting ECO_FREE_GRID 0]
file mkdir $output
file delete -force $output/eco_route.odb $output/eco_route_state.tcl

# Read the base with the views' RC
step "base $base_db"
eco_load $project $base_db
source $views/layer_rc.tcl
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast

# Read the constraints after the parasitics, because they refer the port delays to the register nearest the
# mean clock arrival, and without wires they pick another register
eco_read_mode $project flow
step "parasitics $spef_slow (slow), $spef_fast (fast), layer RC $views/layer_rc.tcl"

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Keep the flow's and the platform's don't-use lists, and add the banned cells.
# Without the platform's list, repair picks probe_p_8, whose pins have no shape that global routing can reach.
set dont_use {}
foreach config_file [list $project/flow/config.mk $::env(FLOW_HOME)/platforms/sky130hd/config.mk] {
    set config [open $config_file]
    foreach {match cells} [regexp -all -inline {export DONT_USE_CELLS \+?= ((?:[^\n]*\\\n)*[^\n]*)} [read $config]] {
        lappend dont_use {*}[string map {"\\" ""} $cells]
    }
    close $config
}
if {"sky130_fd_sc_hd__probe_p_8" ni $dont_use} {
    error "eco: the platform's don't-use list was not found"
}
set banned [split [string trim [read [set file [open $views/banned_cells.txt]]]] "\n"]
close $file
set dont_use [lsort -unique [concat $dont_use $banned]]
set_dont_use [get_lib_cells $dont_use]
step "[llength $dont_use] cells set don't-use, [llength $banned] of them banned"

# Record the base: each cell's master, place and status, each net's pins
set base_cells [dict create]
set base_taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr base_taps
    }
    dict set base_cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set base_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set base_nets [$net getName] [net_pins $net]
}
step "base: [dict size $base_cells] standard cells without fill, [dict size $base_nets] signal nets"
set before [eco_timing before]

# Open the placement and the global routes
remove_fillers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Detach the signal wires while the incremental global route builds its grid, and attach them again after.
# The grid takes routed wires as blockages and fixes its capacity here: on ORFS's routed gcd it kept 150 of
# 1,041 met1 and 222 of 1,140 met2 resources, and the changed nets detour round the full gcells.
set detached {}
if {$free_grid} {
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            $wire detach
            lappend detached $net $wire
        }
    }
}
global_route -start_incremental
foreach {net wire} $detached {
    $wire attach $net
}
if {$free_grid} {
    step "[expr {[llength $detached] / 2}] signal wires detached while the incremental grid was built"
}

# Keep the flops and clock gates at their size, so that no clock net reaches a changed cell: their
# families are don't-use during repair. Instance dont_touch would stop hold buffers at their inputs (RSZ-3006).
# ECO 03 resized 69 flops, rerouted their clock nets and moved the latest register clock from 6.275 to 8.311 ns.
set held_cells {}
if {$hold_clock_sinks} {
    set families {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [regexp {^(sky130_fd_sc_hd__(e|s|se)?d[fl]\w*?)_\d+$} [$master getName] -> family]} {
                lappend families $family
            }
        }
    }
    foreach family [lsort -unique $families] {
        foreach cell [get_lib_cells ${family}_*] {
            if {[get_name $cell] ni $dont_use} {
                lappend held_cells $cell
            }
        }
    }
    set_dont_use $held_cells
    step "[llength $held_cells] flop and clock gate cells set don't-use for repair ([join [lsort -unique $families] " "])"
}

# Swap banned cells for their replacements, or split a 2111 gate into a 211 gate and a two-input gate
set replacements [dict create]
set file [open $views/replacements.txt]
foreach {cell replacement} [read $file] {
    dict set replacements $cell $replacement
}
close $file
set split_second {
    a2111o {sky130_fd_sc_hd__a211o_1 sky130_fd_sc_hd__or2_1 X}
    a2111oi {sky130_fd_sc_hd__a211o_1 sky130_fd_sc_hd__nor2_1 Y}
    o2111a {sky130_fd_sc_hd__o211a_1 sky130_fd_sc_hd__and2_1 X}
    o2111ai {sky130_fd_sc_hd__o211a_1 sky130_fd_sc_hd__nand2_1 Y}
}
set swapped 0
set split 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![dict exists $replacements $cell]} {
        continue
    }
    set replacement [dict get $replacements $cell]
    if {$replacement ne "split"} {
        if {![$inst swapMaster [$db findMaster $replacement]]} {
            error "eco: [$inst getName] cannot take $replacement"
        }
        incr swapped
        continue
    }

    # Split: the first gate takes A1, A2, B1 and C1, the second its output and D1
    regexp {__(\w+?)_\d+$} $cell -> family
    lassign [dict get $split_second $family] first_cell second_cell second_output
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set pin_nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            dict set pin_nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set output_pin [expr {[string index $family end] eq "i" ? "Y" : "X"}]
    odb::dbInst_destroy $inst
    set first [odb::dbInst_create $block [$db findMaster $first_cell] ${name}_eco_first]
    set second [odb::dbInst_create $block [$db findMaster $second_cell] $name]
    set middle [odb::dbNet_create $block ${name}_eco_net]
    foreach pin {A1 A2 B1 C1} {
        [$first findITerm $pin] connect [dict get $pin_nets $pin]
    }
    [$first findITerm X] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm B] connect [dict get $pin_nets D1]
    [$second findITerm $second_output] connect [dict get $pin_nets $output_pin]
    foreach new [list $first $second] {
        $new setLocation $x $y
        $new setPlacementStatus PLACED
    }
    incr split
}
step "banned cells: $swapped swapped, $split split"

# Swap each scan flop whose reset pin is tied off for its twin without a reset, and drop a tie cell left
# without loads. The core reset's level synchronizer in ctl_clk (u_core_run_ctl_sync) takes rst_n at D with
# its reset tied high: the 12 ns bound on rst_n leaves 0.88 ns after the port's input delay at ss, and
# sdfrtp's 0.60 ns of setup missed it by 0.05 ns at global route, where sdfxtp needs 0.39 ns.
set tied_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__sdfrtp_(\d)$} [[$inst getMaster] getName] -> size]} {
        continue
    }
    set tie_net [[$inst findITerm RESET_B] getNet]
    if {$tie_net eq "NULL"} {
        continue
    }
    foreach iterm [$tie_net getITerms] {
        if {[[$iterm getInst] getMaster] eq [$db findMaster sky130_fd_sc_hd__conb_1] && [[$iterm getMTerm] getName] eq "HI"} {
            lappend tied_flops $inst $size $tie_net [$iterm getInst]
        }
    }
}
set unreset 0
foreach {inst size tie_net tie_cell} $tied_flops {
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set pin_nets [dict create]
    foreach pin {CLK D SCD SCE Q} {
        dict set pin_nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__sdfxtp_$size] $name]
    dict for {pin net} $pin_nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus PLACED
    incr unreset
    if {[llength [$tie_net getITerms]] == 1 && [[$tie_cell findITerm LO] getNet] eq "NULL"} {
        odb::dbInst_destroy $tie_cell
        odb::dbNet_destroy $tie_net
    }
}
step "$unreset scan flops with a tied-off reset swapped for sdfxtp"

# Repair slew, capacitance, setup and hold under the late RC
repair_design
step "repair_design done"
# Setup repair clones no gate and inserts no delay cell. On route 09 the late kit update's setup repair cloned
# place7237 (clkbuf_16) into two buf_6 copies 1 mm from its driver, whose input net then ran 1.15 mm (5.4 ns of
# slew at ss), and split a register's loads with a clkdlybuf4s25_1 (2.9 ns): -6.647 ns at ss once routed,
# against -1.056 ns before the ECO (ECO 08). Hold repair keeps the delay cells.
set delay_cells {}
foreach cell [get_lib_cells {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}] {
    if {[get_name $cell] ni $dont_use} {
        lappend delay_cells $cell
    }
}
set_dont_use $delay_cells
repair_timing -setup -skip_gate_cloning -setup_margin [setting ECO_SETUP_MARGIN 0] -repair_tns [setting ECO_REPAIR_TNS 100] \
    -max_passes [setting ECO_SETUP_PASSES 10000]
unset_dont_use $delay_cells
step "setup repair done"
repair_timing -hold -hold_margin 0.05 -max_passes [setting ECO_HOLD_PASSES 10000]
step "hold repair done (func)"

# Repair hold in scan shift too, whose chains the functional constraints hold still
eco_read_mode $project shift
repair_timing -hold -hold_margin 0.05 -max_passes [setting ECO_HOLD_PASSES 10000]
step "hold repair done (shift)"
eco_read_mode $project flow
if {[llength $held_cells] > 0} {
    unset_dont_use $held_cells
}

# Legalize only new and resized cells: lock every cell whose master and place are the base's. Tie cells stay
# free, because the legalizer keeps their padding only while it can move them: on route 10's closure stage a
# new cell was placed against a locked conb_1 (DPL-0011, u_acc_q/u_macro_42).
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name] || [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        continue
    }
    lassign [dict get $base_cells $name] master x y orient status
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation] && $status ne "LOCKED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst $status
    }
}
step "[expr {[llength $locked] / 2}] base cells locked"

# Give a resized cell its base master and place back, and lock it there
proc give_back {inst} {
    global base_cells db locked
    lassign [dict get $base_cells [$inst getName]] master x y orient
    $inst swapMaster [$db findMaster $master]
    $inst setOrient $orient
    $inst setLocation $x $y
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# Give a resized cell its base master and place back where it finds no site among the locked cells (DPL-0036).
# Legalizing it within a wider reach moved such cells 357 um on route 04 and stretched their nets.
# Give one back too where it had to leave its base place: each net of a moved cell is routed again, and on
# the congested base ECO 03 routed 1,789 such nets 1.73 times their base length, up to 6.9 mm.
# A cell given back is locked at its base place, and another grown cell may then find no site, so this repeats.
set resize_in_place [setting ECO_RESIZE_IN_PLACE 1]
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_placement} message]
    set placement_log [utl::teeStringEnd]
    set reverted 0
    if {!$failed} {
        if {!$resize_in_place} {
            break
        }
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $base_cells $name]} {
                continue
            }
            lassign [dict get $base_cells $name] master x y orient
            if {$master ne [[$inst getMaster] getName] && ([list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient])} {
                give_back $inst
                incr reverted
            }
        }
        if {$reverted == 0} {
            break
        }
        if {$attempt >= 20} {
            error "eco: resized cells still leave their base place after $attempt legalizations"
        }
        step "$reverted resized cells left their base place and were given back their base master and place"
        continue
    }
    foreach {match name} [regexp -all -inline {DPL-0035\]\s+(\S+)} $placement_log] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dict exists $base_cells $name]} {
            continue
        }
        if {[lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]} {
            continue
        }
        give_back $inst
        incr reverted
    }
    step "detailed placement failed ($message), $reverted resized cells given back their base master and place"

    # Legalize a new cell that still finds no site within a wider reach
    if {$reverted == 0 || $attempt >= 5} {
        set reach [setting ECO_WIDE_DISPLACEMENT {1000 600}]
        step "legalizing within $reach um"
        detailed_placement -max_displacement $reach
        break
    }
}
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}
check_placement -verbose
global_connect
step "detailed placement done"

# Sort the changes: added, removed, resized and moved cells
set added {}
set removed {}
set resized {}
set moved {}
set kinds [dict create]
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        lappend added $name
        dict incr kinds "added [$master getName]"
        dict set changed_cells $name 1
        continue
    }
    lassign [dict get $base_cells $name] base_master x y orient
    if {$base_master ne [$master getName]} {
        lappend resized $name
        dict incr kinds "$base_master -> [$master getName]"
        dict set changed_cells $name 1
    } elseif {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
        dict set changed_cells $name 1
    }
}
dict for {name record} $base_cells {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
        dict incr kinds "removed [lindex $record 0]"
    }
}

# Find the nets whose pins changed, or that reach a changed cell, and sort them by cause:
# new, split by a buffer, reaching a moved cell, or reaching only cells resized at their base place
set touched {}
set new_nets 0
set net_kinds [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set reached {}
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {[dict exists $changed_cells $inst_name]} {
            lappend reached $inst_name
        }
    }
    if {![dict exists $base_nets $name]} {
        incr new_nets
        set kind new
    } elseif {[dict get $base_nets $name] ne [net_pins $net]} {
        set kind split
    } elseif {[llength $reached] == 0} {
        continue
    } else {
        set kind resized
        foreach inst_name $reached {
            if {$inst_name ni $resized} {
                set kind moved
                break
            }
            lassign [dict get $base_cells $inst_name] master x y orient
            set inst [$block findInst $inst_name]
            if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
                set kind moved
                break
            }
        }
    }
    lappend touched $net
    dict set net_kinds $name $kind
}

# Keep the wire of a net whose only change is a cell resized at its base place, where the old wire
# still lands on each new pin and touches no other pin or obstruction of that cell
proc wire_fits {net} {
    global changed_cells
    set rects [wire_rects [$net getWire]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $changed_cells [$inst getName]]} {
            continue
        }
        if {![wire_reaches $rects [iterm_rects $iterm]]} {
            return 0
        }
        foreach other [$inst getITerms] {
            if {$other ne $iterm && [[$other getMTerm] getSigType] in {SIGNAL CLOCK}
                && [wire_reaches $rects [iterm_rects $other]]} {
                return 0
            }
        }
        if {[wire_reaches $rects [obstruction_rects $inst]]} {
            return 0
        }
    }
    return 1
}

set kept {}
set rerouted {}
set base_length [dict create]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set base_length [$net getName] [wire_length $wire]
    }
    if {$keep_wires && $wire ne "NULL" && [dict get $net_kinds [$net getName]] eq "resized" && [wire_fits $net]} {
        lappend kept $net
    } else {
        lappend rerouted $net
    }
}
set kind_counts [dict create]
dict for {name kind} $net_kinds {
    dict incr kind_counts $kind
}
step "[llength $touched] nets reach a change: [join [lmap {kind count} $kind_counts {format "%s %d" $kind $count}] ", "], [llength $kept] kept with their wires"

# Drop the old wires of the other nets, so the router connects them afresh
set wires_destroyed 0
set layers [dict create]
set split_wires [dict create]
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer [wire_layers $wire] {
            dict incr layers $layer
        }
        # A split net's base wire is kept aside, for the detour guard below
        if {$detour_guard && [dict get $net_kinds [$net getName]] eq "split"} {
            $wire detach
            dict set split_wires [$net getName] $wire
        } else {
            odb::dbWire_destroy $wire
        }
        incr wires_destroyed
    }
}

step "[llength $rerouted] nets to reroute ($new_nets new, $wires_destroyed old wires removed)"

# Take the kept wires off their nets during the global route, because it removes the wire of each net
# that it routes again, and the nets of a resized cell are among those
set kept_wires [dict create]
foreach net $kept {
    set wire [$net getWire]
    $wire detach
    dict set kept_wires [$net getName] $wire
}
set route_options {}
if {$allow_congestion} {
    lappend route_options -allow_congestion
}
if {$route_iterations ne ""} {
    lappend route_options -congestion_iterations $route_iterations
}
global_route -end_incremental {*}$route_options -verbose -congestion_report_file $output/eco_congestion.rpt
step "incremental global route done"
dict for {name wire} $kept_wires {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        error "eco: $name got a wire from the global route"
    }
    $wire attach $net
}

# Report the rerouted nets' lengths and the timing on global-route parasitics
set file [open $output/eco_nets.csv w]
puts $file "net,kind,clock,pins,base_um,global_route_um"
set global_total 0
set global_worst {0 none}
foreach net [concat $rerouted $kept] {
    set name [$net getName]
    set kind [expr {$net in $kept ? "kept" : [dict get $net_kinds $name]}]
    set length [expr {[dict exists $base_length $name] ? [dict get $base_length $name] / double($dbu) : ""}]
    set global [expr {[guide_length $net] / double($dbu)}]
    if {$kind ne "kept"} {
        set global_total [expr {$global_total + $global}]
        if {$global > [lindex $global_worst 0]} {
            set global_worst [list $global $name]
        }
    }
    puts $file [format "\"%s\",%s,%d,%d,%s,%.1f" $name $kind [expr {[$net getSigType] eq "CLOCK"}] [llength [$net getITerms]] $length $global]
}
close $file
step [format "rerouted nets' guides: %.0f um in all, longest %.0f um (%s)" $global_total {*}$global_worst]

# Detour guard. On a congested base the incremental global route can send a changed net far round the full
# regions: on route 06 the closure stage split seven nets with buffers and their guides came out 3 to 24
# times their base length (y_value[17], 147 um to 3,505 um and 0.768 pF), which took setup at ss from -3.367
# to -8.435 ns. A net is detoured where its guides exceed three times, and by more than 500 um, its base
# wire (split nets) or the half-perimeter of its pins (new nets). For each, the base net that was split
# (the net itself, or the one above the new cells that drive it) gets its base pins back: the new buffers
# below it are removed, and its base wire is attached again, so the router leaves it as it was. Only a
# split whose new cells are all buffers, on a net whose other cells are unchanged, is taken back; the
# others are listed. A repair taken back is lost: the endpoint keeps its miss.
proc pins_half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend found $iterm
        }
    }
    return $found
}
# The base net above a net: itself, or the one that the new cells driving it split
proc split_base_net {net} {
    global base_nets base_cells
    for {set depth 0} {$depth < 20} {incr depth} {
        if {[dict exists $base_nets [$net getName]]} {
            return $net
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [dict exists $base_cells [$driver getName]] || [[$driver getMaster] isBlock]} {
            return ""
        }
        set inputs [signal_iterms $driver in]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}
# The new cells below a net, the deepest first; an error where one of them is not a buffer
proc buffers_below {net} {
    global base_cells
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $base_cells [$inst getName]] || [[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
            continue
        }
        set outputs [signal_iterms $inst out]
        if {![regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [[$inst getMaster] getName]]
            || [llength [signal_iterms $inst in]] != 1 || [llength $outputs] != 1} {
            error "[$inst getName] ([[$inst getMaster] getName]) is not a buffer"
        }
        lappend found {*}[buffers_below [[lindex $outputs 0] getNet]] $inst
    }
    return $found
}
set detoured {}
set split_nets {}
foreach net $rerouted {
    set name [$net getName]
    set kind [dict get $net_kinds $name]
    if {$kind eq "new"} {
        set reference [pins_half_perimeter $net]
    } elseif {[dict exists $base_length $name]} {
        set reference [dict get $base_length $name]
    } else {
        continue
    }
    set global [guide_length $net]
    if {$global > 3 * $reference && $global - $reference > 500 * $dbu} {
        set base_net [split_base_net $net]
        lappend detoured [list $name $kind [expr {$reference / double($dbu)}] [expr {$global / double($dbu)}] \
            [expr {$base_net eq "" ? "-" : [$base_net getName]}]]
        if {$base_net ne "" && [$base_net getName] ni [lmap n $split_nets {$n getName}]} {
            lappend split_nets $base_net
        }
    }
}
set taken_back {}
set not_taken_back {}
set removed_buffers 0
if {$detour_guard} {
    foreach net $split_nets {
        set name [$net getName]
        if {![dict exists $split_wires $name]} {
            lappend not_taken_back "$name: no base wire kept ([dict get $net_kinds $name])"
            continue
        }
        if {[catch {buffers_below $net} buffers]} {
            lappend not_taken_back "$name: $buffers"
            continue
        }
        set changed_base {}
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {[dict exists $base_cells $inst_name] && [dict exists $changed_cells $inst_name]} {
                lappend changed_base $inst_name
            }
        }
        if {[llength $changed_base] > 0} {
            lappend not_taken_back "$name: base cells changed on it ([join $changed_base])"
            continue
        }
        # The pins the net would have with its buffers gone; a repair that moved a pin elsewhere leaves the split
        set buffer_names [lmap buffer $buffers {$buffer getName}]
        set predicted {}
        foreach below [concat [list $net] [lmap buffer $buffers {[lindex [signal_iterms $buffer out] 0] getNet}]] {
            foreach iterm [$below getITerms] {
                set inst_name [[$iterm getInst] getName]
                if {$inst_name ni $buffer_names} {
                    lappend predicted $inst_name/[[$iterm getMTerm] getName]
                }
            }
        }
        set predicted [lsort $predicted]
        set base_pins [dict get $base_nets $name]
        if {$predicted ne $base_pins} {
            set extra [lmap pin $predicted {expr {$pin in $base_pins ? [continue] : $pin}}]
            set missing [lmap pin $base_pins {expr {$pin in $predicted ? [continue] : $pin}}]
            lappend not_taken_back "$name: without its buffers it would not have its base pins (extra: [join $extra], missing: [join $missing])"
            continue
        }
        foreach buffer $buffers {
            set input_net [[lindex [signal_iterms $buffer in] 0] getNet]
            set output_iterm [lindex [signal_iterms $buffer out] 0]
            set output_net [$output_iterm getNet]
            foreach iterm [$output_net getITerms] {
                if {$iterm ne $output_iterm} {
                    $iterm disconnect
                    $iterm connect $input_net
                }
            }
            set buffer_name [$buffer getName]
            set master [[$buffer getMaster] getName]
            set output_name [$output_net getName]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output_net
            set added [lsearch -all -inline -not -exact $added $buffer_name]
            dict incr kinds "added $master" -1
            if {[dict get $kinds "added $master"] == 0} {
                dict unset kinds "added $master"
            }
            dict unset changed_cells $buffer_name
            dict unset net_kinds $output_name
            incr new_nets -1
            incr removed_buffers
        }
        if {[net_pins $net] ne [dict get $base_nets $name]} {
            error "eco: $name does not have its base pins after its buffers were removed"
        }
        [dict get $split_wires $name] attach $net
        dict unset split_wires $name
        dict set net_kinds $name reverted
        lappend taken_back $name
        incr wires_destroyed -1
    }
}
dict for {name wire} $split_wires {
    odb::dbWire_destroy $wire
}
# Keep only the nets that still exist; a net taken back keeps its base wire, as a kept net does
set live_nets [lmap net [$block getNets] {$net getName}]
set live [dict create]
foreach name $live_nets {
    dict set live $name 1
}
set rerouted [lmap net $rerouted {
    if {![dict exists $live [$net getName]] || [$net getName] in $taken_back} {
        continue
    }
    set net
}]
set touched [lmap net $touched {
    if {![dict exists $live [$net getName]]} {
        continue
    }
    set net
}]
foreach name $taken_back {
    lappend kept [$block findNet $name]
}
set file [open $output/eco_detours.txt w]
puts $file "# net kind reference_um guides_um base_net"
foreach line $detoured {
    puts $file [format "%s %s %.1f %.1f %s" {*}$line]
}
puts $file "# taken back: [join $taken_back]"
foreach line $not_taken_back {
    puts $file "# not taken back: $line"
}
close $file
step "detour guard: [llength $detoured] rerouted nets detoured above [llength $split_nets] split base nets; [llength $taken_back] taken back ($removed_buffers buffers removed, base wires attached again), [llength $not_taken_back] not ($output/eco_detours.txt)"
estimate_parasitics -global_routing
eco_timing "global route"
if {$stop_after_global_route} {
    step "stopped after global route"
    exit
}

# Record the kept wires, to tell afterwards whether the router left them as they were
set kept_shapes [dict create]
foreach net $kept {
    dict set kept_shapes [$net getName] [lsort [wire_rects [$net getWire]]]
}

# Hand the edit to the routing sessions (eco/eco_route.tcl): the database with its global route, and the state
set base_count [expr {[dict size $base_cells] - $base_taps}]
set route_round 0
set routed 0
write_db $output/eco_route.odb
write_route_state $output/eco_route_state.tcl
step "wrote $output/eco_route.odb and its routing state"
