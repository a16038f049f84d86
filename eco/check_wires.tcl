# Routed pin connection check

set project [file normalize [file join [file dirname [info script]] ..]]
source $project/eco/wires.tcl
set database_path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) :
    "$project/build/flow/results/sky130hd/ollerton_eca/eco/6_final.odb"}]
set output [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$project/build/eco_checks"}]
file mkdir $output

if {[catch {
    if {![file exists $database_path]} {
        error "no database $database_path"
    }
    read_db $database_path
    set block [ord::get_db_block]
    puts "check_wires: $database_path"

    # Check every signal net, or only the nets listed in CHECK_NETS
    set nets {}
    if {[info exists ::env(CHECK_NETS)] && $::env(CHECK_NETS) ne ""} {
        set file [open $::env(CHECK_NETS)]
        foreach name [split [string trim [read $file]] "\n"] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "no net $name"
            }
            lappend nets $net
        }
        close $file
    } else {
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}} {
                lappend nets $net
            }
        }
    }
    if {[llength $nets] == 0} {
        error "no net to check"
    }

    # Report each pin that the wires leave apart from the net's first pin
    set report [open $output/check_wires.txt w]
    set open_nets 0
    set open_count 0
    set checked 0
    foreach net $nets {
        set open [open_pins $net]
        incr checked
        if {$checked % 10000 == 0} {
            puts "check_wires: $checked of [llength $nets] nets"
        }
        if {[llength $open] > 0} {
            incr open_nets
            incr open_count [llength $open]
            puts $report "[$net getName]: [join $open]"
        }
    }
    close $report
    set passed [expr {$open_nets == 0}]
    puts [format "check_wires: %s %d nets checked, %d leave %d pins apart (%s)" \
        [expr {$passed ? "pass" : "FAIL"}] $checked $open_nets $open_count $output/check_wires.txt]
} message]} {
    puts "check_wires: FAIL $message"
    exit 1
}
exit [expr {$passed ? 0 : 1}]
