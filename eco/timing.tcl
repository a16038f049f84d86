# ECO timing figures

# Load both corners' libraries, the database and the repair constraints
proc eco_load {project database} {
    set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
    set sram sky130_sram_2kbyte_1rw1r_32x512_8
    define_corners slow fast
    read_liberty -corner slow $kit_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner slow $project/build/views/${sram}_slow.lib
    read_liberty -corner fast $kit_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
    read_liberty -corner fast $project/build/views/${sram}_fast.lib
    read_db $database
}

# Read one mode's constraints with the built tree
proc eco_read_mode {project mode} {
    set ::env(CONSTRAINTS_DIR) $project/constraints
    set ::clock_tree_built 1
    if {$mode eq "flow"} {
        read_sdc $project/flow/ollerton_eca.flow.sdc
    } else {
        read_sdc $project/constraints/ollerton_eca.$mode.sdc
    }
    set_propagated_clock [all_clocks]
}

# Count the pins over a slew or capacitance limit at one corner
proc eco_limit_violations {kind corner} {
    set path [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] eco_[pid]_$kind.txt]
    report_check_types -scenes $corner -$kind -violators -format end > $path
    set file [open $path]
    set text [read $file]
    close $file
    file delete $path
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {^\S+\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line]} {
            incr count
        }
    }
    return $count
}

# Print and return setup and hold WNS and TNS, slew and capacitance misses, for each corner
proc eco_timing {label} {
    set figures {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup_wns [expr {min(0.0, [sta::worst_slack_scene $scene max]) * 1e9}]
        set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
        set hold_wns [expr {min(0.0, [sta::worst_slack_scene $scene min]) * 1e9}]
        set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
        set slew [eco_limit_violations max_slew $corner]
        set capacitance [eco_limit_violations max_capacitance $corner]
        puts [format "eco: %s %s: setup WNS %.3f TNS %.1f ns, hold WNS %.3f TNS %.2f ns, slew misses %d, capacitance misses %d" \
            $label $corner $setup_wns $setup_tns $hold_wns $hold_tns $slew $capacitance]
        dict set figures $corner [list $setup_wns $setup_tns $hold_wns $hold_tns $slew $capacitance]
    }
    return $figures
}
