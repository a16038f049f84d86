# Track capacity trial on a window

# Inputs: TRACK_DB (window database from track_window.py), TRACK_SETS (sets of met1 to met4 adjustments, each in
# braces), TRACK_DETAIL (1 routes the last set in detail), TRACK_CONGESTION (1 carries on past overflow),
# TRACK_DIR (output folder) and TRACK_THREADS
set output $::env(TRACK_DIR)
file mkdir $output
set_thread_count $::env(TRACK_THREADS)
read_db $::env(TRACK_DB)
puts "track_trial: $::env(TRACK_DB), $::env(TRACK_THREADS) threads"

# Set the flow's layers
set_routing_layers -signal met1-met4 -clock met3-met4

# Take the tree's non-default rules off the clock nets, as the flow does before global route
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Route globally at each set of adjustments, stopping on overflow as the sign-off flow does
pin_access
set arguments [list -congestion_iterations 10 -verbose -congestion_report_file $output/congestion.rpt]
foreach adjustments $::env(TRACK_SETS) {
    foreach layer {met1 met2 met3 met4} adjustment $adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set overflow [catch {global_route {*}$arguments} message]
    puts "track_trial: global route at $adjustments: [expr {$overflow ? "overflow ($message)" : "no overflow"}]"
}
if {$::env(TRACK_DETAIL) ne "1"} {
    exit
}
if {$overflow} {
    if {$::env(TRACK_CONGESTION) ne "1"} {
        error "track_trial: global route left overflow, so detailed routing was not run"
    }
    global_route {*}$arguments -allow_congestion
}

# Route in detail to convergence, with the tool's own limit on rounds
detailed_route -output_drc $output/drc.rpt -verbose 1
write_db $output/routed.odb
puts "track_trial: wrote $output/routed.odb"
