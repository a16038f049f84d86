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
source [file join [file dirname [info script]] raised_rc.tcl]
raise_capacitance $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
grt_timing "met1-met3 capacitance +12%:"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
