# Clock leaves, split by location
#
# The tree builder gives each clock gate's branch its own small tree, and where a gate's registers lie far apart it
# leaves a leaf buffer driving up to 800 um of wire: 702 clock pins over 150 ps of slew at tt on placement estimates
# (route 08: 810 pins, 474 ps at sign-off). On each clock net driven by a clock buffer whose worst register or clock
# gate slew at the slow corner is over ECA_CLOCK_SPLIT_SLEW, those sinks are cut into groups by location, halving the
# longer side until a group holds at most ECA_CLOCK_SPLIT_SINKS within ECA_CLOCK_SPLIT_SPAN um (half-perimeter), and
# each group gets a clkbuf_8 at its centre. Run it before timing repair, which then sees the new branches' delay.

proc clock_split_groups {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [lindex $pin 1] x y
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $::env(ECA_CLOCK_SPLIT_SINKS) && $dx + $dy <= $::env(ECA_CLOCK_SPLIT_SPAN)} {
        return [list $pins]
    }
    if {[llength $pins] < 2} {
        return [list $pins]
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -real -index [list 1 $axis] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clock_split_groups [lrange $sorted 0 [expr {$half - 1}]]] \
        [clock_split_groups [lrange $sorted $half end]]]
}

proc clock_split_leaves {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit $::env(ECA_CLOCK_SPLIT_SLEW)
    set leaves 0
    set buffers 0
    set index 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set flops {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$master getName]
                continue
            }
            if {[regexp {__(s?df|s?dlclkp)} [$master getName]]} {
                lappend flops $iterm
            }
        }
        # Registers and clock gates move to the new buffers; buffers and dummy loads stay on the net
        if {![regexp {__clkbuf_} $driver] || [llength $flops] < 2} {
            continue
        }
        set worst 0.0
        set pins {}
        foreach iterm $flops {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin] != 1} {
                error "clock_split: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            lassign [$iterm getAvgXY] ok x y
            lappend pins [list [list $pin $iterm] [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
        }
        if {$worst <= $limit} {
            continue
        }
        set groups [clock_split_groups $pins]
        if {[llength $groups] < 2} {
            continue
        }
        incr leaves
        foreach group $groups {
            set sx 0.0
            set sy 0.0
            set loads {}
            foreach pin $group {
                lassign [lindex $pin 1] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                lappend loads [lindex $pin 0 0]
            }
            set n [llength $group]
            incr index
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [get_nets [$net getName]] \
                -load_pins $loads -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
                -buffer_name clksplit_$index -net_name clknet_split_$index
            set new_net [[lindex $group 0 0 1] getNet]
            if {$new_net eq "NULL" || [$new_net getId] == [$net getId]} {
                error "clock_split: group $index of [$net getName] was not moved to a new net"
            }
            $new_net setSigType CLOCK
            incr buffers
        }
    }
    puts "clock_split: $leaves leaves over [format %.3f $limit] ns at the slow corner, split by $buffers buffers"
}
