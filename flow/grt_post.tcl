# Global route, after routing

# Report setup and hold on global-route parasitics at each corner
proc grt_timing {label} {
    set line "grt_post: $label"
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            append line [format " %s_%s_wns=%.3f %s_%s_tns=%.2f" $corner $check \
                [expr {[sta::worst_slack_scene $scene $side] * 1e9}] $corner $check \
                [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
        }
    }
    puts $line
}

estimate_parasitics -global_routing
grt_timing "kit RC:"
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $::env(REPORTS_DIR)/grt_setup_paths.rpt
report_checks -path_delay max -group_path_count 50 -format end > $::env(REPORTS_DIR)/grt_setup_endpoints.rpt

# Raise met1 to met3 capacitance by 12%, as the later kit update does, then put the kit's figures back
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
foreach line $rc_lines {
    if {[regexp {set_layer_rc -layer (met[123]) -capacitance (\S+) -resistance (\S+)} $line -> layer capacitance resistance]} {
        set_layer_rc -layer $layer -capacitance [expr {$capacitance * 1.12}] -resistance $resistance
    }
}
foreach line $rc_lines {
    if {[regexp {^\s*set_wire_rc } $line]} {
        eval $line
    }
}
estimate_parasitics -global_routing
grt_timing "met1-met3 capacitance +12%:"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
