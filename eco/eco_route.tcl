# Late kit update ECO: the routing session. eco/eco.tcl edits the base and writes the database with its global
# route and the state of the edit (eco_route.odb, eco_route_state.tcl); this session routes the touched nets,
# repairs antennas, fills and writes the fill stage of the ECO variant.
#
# The router keeps its own copy of the design between detailed_route calls in one session. Where a call
# stops with an error, the next call starts from that copy with the stopped call's partial routes still in it:
# on route 09's ECO the second call found 1,166 violations, mostly met1 shorts of nets that the ECO did not
# touch, where the first call had stopped, and a later call stopped on DRT-0206. So a stopped call ends the
# session: its database, with the wires that the retry removes, and the state are written again, the session
# exits with status 3, and eco/eco.mk starts a new session on them.

set project [file normalize [file join [file dirname [info script]] ..]]
source $project/eco/timing.tcl
source $project/eco/wires.tcl
source $project/eco/session.tcl

set output [setting ECO_RESULTS $project/build/flow/results/sky130hd/ollerton_eca/eco]
set base_db [setting ECO_BASE_DB $project/build/flow/results/sky130hd/ollerton_eca/base/6_final.odb]
set drt_end_iteration [setting ECO_DRT_END_ITERATION 64]
set antenna_rounds [setting ECO_ANTENNA_ROUNDS 3]
set session_db $output/eco_route.odb
set state_file $output/eco_route_state.tcl

step "routing session on $session_db"
eco_load $project $session_db
source $state_file
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The state names nets; the session works on their handles
proc find_nets {names} {
    global block
    return [lmap name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: the state names net $name, which is not in $::session_db"
        }
        set net
    }]
}
set touched [find_nets $touched]
set kept [find_nets $kept]
set rerouted [find_nets $rerouted]

# Cells of the session's start, to count the cells that antenna repair adds
set session_cells [dict create]
foreach inst [$block getInsts] {
    dict set session_cells [$inst getName] 1
}
proc note_added_cells {} {
    global block session_cells added kinds
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $session_cells $name] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        dict set session_cells $name 1
        lappend added $name
        dict incr kinds "added [[$inst getMaster] getName]"
    }
}

# Write the database and the state for the next session, and end this one with status 3
proc save_session {text} {
    global session_db state_file
    note_added_cells
    write_db $session_db
    write_route_state $state_file
    step "$text; database and state written for a new routing session"
    exit 3
}

set_thread_count [setting ECO_THREADS 3]
set route_start [clock seconds]

# Detailed routing can stop with DRT-1231 (a pin without an access point) at a cell whose nets the ECO did not
# touch: on route 07 at place6593/X, seven minutes in, and on route 09 at g_lane[0].u_lane/idle and
# u_ctl_cdc/status_hold[25]. The nets of that cell then lose their wires too and are routed again from their
# guides in a new session. Touched nets whose wire leaves a pin apart (a kept wire at a cell whose pin moved
# with its new size) lose the wire and are routed again.
proc free_open_wires {} {
    global touched net_kinds
    set freed {}
    foreach net $touched {
        if {[$net getWire] eq "NULL" || [llength [open_pins $net]] == 0} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        dict set net_kinds [$net getName] access
        lappend freed [$net getName]
    }
    return $freed
}

proc eco_detailed_route {} {
    global output drt_end_iteration block touched net_kinds
    set opened [free_open_wires]
    if {[llength $opened] > 0} {
        step "wires of [llength $opened] touched nets left pins apart and were removed ([join $opened])"
    }
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $output/eco_route_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    set broken [expr {[string match *DRT-0206* $message] || [string match *DRT-0206* $route_log]}]
    if {[llength $pins] == 0 && !$broken} {
        error "eco: detailed route failed: $message"
    }
    set freed {}
    # A net that the router leaves unconnected (DRT-0206): the kept wires, and any touched net whose wire
    # leaves a pin apart, are removed and routed again from their guides
    if {$broken} {
        lappend freed {*}[free_open_wires]
        foreach net $touched {
            if {[dict get $net_kinds [$net getName]] eq "resized" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                dict set net_kinds [$net getName] access
                lappend freed [$net getName]
            }
        }
    }
    foreach {match pin} $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: DRT-1231 names $pin, which is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
                continue
            }
            odb::dbWire_destroy [$net getWire]
            lappend freed [$net getName]
            if {$net ni $touched} {
                lappend touched $net
                dict set net_kinds [$net getName] access
            }
        }
    }
    save_session "detailed route stopped (DRT-1231 at [join [lmap {m pin} $pins {set pin}]][expr {$broken ? ", DRT-0206" : ""}]); wires of [llength $freed] nets removed ([join $freed])"
}

# Route round 0, then repair antennas, each round with another detailed route. The state names the round whose
# routing the session starts with (route_round) and whether that routing is done (routed); after each routing
# the database and state are written, so a later session starts from the last routed round.
# Antennas are repaired against the kit's rule as the router's wires give it, one iteration a round, as the
# flow does after detailed routing. With a ratio margin of 30% and five iterations (the flow's setting at
# global route) the closure stage on route 09 found 897 violations where check_antennas found 2 nets, inserted
# 5,454 diodes in five iterations (and jumpers on 50 nets), and the next detailed route began at 54,497 violations.
proc checkpoint {} {
    global session_db state_file
    note_added_cells
    write_db $session_db
    write_route_state $state_file
}
if {!$routed} {
    eco_detailed_route
    set routed 1
    checkpoint
    step [expr {$route_round == 0 ? "detailed route done in [expr {[clock seconds] - $route_start}] s" : "antenna round $route_round done"}]
}
for {set round [expr {$route_round + 1}]} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas
    set route_round $round
    set routed 0
    eco_detailed_route
    set routed 1
    checkpoint
    step "antenna round $round done"
}
note_added_cells
set antenna_nets [check_antennas -report_file $output/eco_antennas.log]
step "$antenna_nets nets break an antenna rule"

# Stop on any pin that the routed wires leave apart, kept nets and rerouted ones alike
set open_nets {}
foreach net $touched {
    set open [open_pins $net]
    if {[llength $open] > 0} {
        lappend open_nets "[$net getName] ([expr {$net in $kept ? "kept" : "rerouted"}]): [join $open]"
    }
}
if {[llength $open_nets] > 0} {
    set file [open $output/eco_open_nets.txt w]
    puts $file [join $open_nets "\n"]
    close $file
    write_db $output/eco_open.odb
    error "eco: [llength $open_nets] routed nets leave pins apart, listed in $output/eco_open_nets.txt"
}
step "[llength $touched] nets checked, none leaves a pin apart"

# Report the routed lengths, and the kept wires that the router changed
set unchanged 0
dict for {name shapes} $kept_shapes {
    if {[lsort [wire_rects [[$block findNet $name] getWire]]] eq $shapes} {
        incr unchanged
    }
}
step "$unchanged of [dict size $kept_shapes] kept wires left as they were by the router"
set file [open $output/eco_nets_routed.csv w]
puts $file "net,kind,clock,pins,base_um,routed_um"
foreach net [concat $rerouted $kept] {
    set name [$net getName]
    set kind [expr {[dict get $net_kinds $name] eq "reverted" ? "reverted" : $net in $kept ? "kept" : [dict get $net_kinds $name]}]
    set length [expr {[dict exists $base_length $name] ? [dict get $base_length $name] / double($dbu) : ""}]
    set routed [expr {[$net getWire] eq "NULL" ? "" : [wire_length [$net getWire]] / double($dbu)}]
    puts $file [format "\"%s\",%s,%d,%d,%s,%s" $name $kind [expr {[$net getSigType] eq "CLOCK"}] [llength [$net getITerms]] $length $routed]
}
close $file

# Count the touched nets on each layer, after routing
set routed_layers [dict create]
foreach net $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach layer [wire_layers $wire] {
        dict incr routed_layers $layer
    }
}

# Fill and connect supplies
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect

# Write the database as the fill stage of the ECO variant
write_db $output/6_1_fill.odb
# The base's constraints: a flow result's 6_final.sdc, or the closure stage's 6_1_fill.sdc, which is its copy
set base_sdc [file join [file dirname $base_db] 6_final.sdc]
if {![file exists $base_sdc]} {
    set base_sdc [file join [file dirname $base_db] 6_1_fill.sdc]
}
file copy -force $base_sdc $output/6_1_fill.sdc
step "wrote $output/6_1_fill.odb"

# Report the changes against the base's logic cells, taps left out
set diodes 0
foreach name $added {
    if {[regexp {__diode_} [[[$block findInst $name] getMaster] getName]]} {
        incr diodes
    }
}
set changes [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
puts "eco: changes against $base_count logic cells of the base"
puts [format "eco:   added %d (%d antenna diodes), removed %d, resized %d, moved %d: %d, %.2f%%" \
    [llength $added] $diodes [llength $removed] [llength $resized] [llength $moved] $changes [expr {100.0 * $changes / $base_count}]]
foreach kind [lsort [dict keys $kinds]] {
    puts [format "eco:   %-60s %d" $kind [dict get $kinds $kind]]
}
puts "eco: nets rerouted [llength $rerouted] ($new_nets new), kept with their wires [llength $kept]"
foreach layer [lsort [dict keys $layers]] {
    puts "eco:   nets on $layer before: [dict get $layers $layer]"
}

foreach layer [lsort [dict keys $routed_layers]] {
    puts "eco:   nets on $layer after: [dict get $routed_layers $layer]"
}
step "done"
