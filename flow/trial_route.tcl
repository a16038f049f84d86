# Outline trial global route

# Route a trial's tree database again, as the flow's first global route does, for a trial whose repair
# stopped on GRT-0232 and left no routed database. TRIAL_DB and TRIAL_SDC name the tree's database and
# constraints, TRIAL_OUT the folder for the database, the congestion report and the timing reports.
set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set output $::env(TRIAL_OUT)
file mkdir $output
set ::env(REPORTS_DIR) $output
set ::env(PLATFORM_DIR) $platform
set ::env(ECA_ALLOW_CONGESTION) 1

# Load the tree's database at both corners
define_corners slow fast
read_liberty -corner slow $kit_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $project/build/views/${sram}_slow.lib
read_liberty -corner fast $kit_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $project/build/views/${sram}_fast.lib
read_db $::env(TRIAL_DB)
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Route as the flow's global route step does before its repair
source $project/flow/grt_pre.tcl
pin_access
set arguments [list -congestion_iterations 10 -congestion_report_iter_step 10 -allow_congestion -verbose \
    -congestion_report_file $output/congestion.rpt]
puts "global_route $arguments"
global_route {*}$arguments

# Time it on the routed estimate with the kit's RC and with met1 to met3 capacitance raised
source $project/flow/grt_post.tcl
puts "write_db $output/5_1_grt.odb"
write_db $output/5_1_grt.odb
