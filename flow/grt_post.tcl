# Global route, after routing

# Repair slew and capacitance once more, after antenna repair and with the test inputs free.
# Antenna repair follows the flow's repair_design, and its diodes (up to 55 on one SRAM address net) left such nets
# at 2.1 ns of slew at ss. The functional SDC holds scan_en and test_mode by case analysis, which keeps
# repair_design off their nets (2.0 ns at the reset synchronizers' test_mode pins, 1.7 ns on the scan enables).
proc grt_second_repair {} {
    set tests [get_ports {scan_en test_mode}]
    unset_case_analysis $tests
    estimate_parasitics -global_routing
    repair_design -verbose -slew_margin $::env(ECA_GRT_SLEW_MARGIN) -cap_margin $::env(ECA_GRT_CAP_MARGIN)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
    set_case_analysis 0 $tests
    if {!$::env(SKIP_ANTENNA_REPAIR)} {
        repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
        check_placement -verbose
        check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_second.log
    }
}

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

if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
    grt_second_repair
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
