# ECO timing report

set project [file normalize [file join [file dirname [info script]] ..]]
source $project/eco/timing.tcl
set database $::env(REPORT_DB)
set label $::env(REPORT_LABEL)
set spef $::env(REPORT_SPEF)
set views [expr {[info exists ::env(REPORT_VIEWS)] ? $::env(REPORT_VIEWS) : "$project/build/kit_update"}]

# Load the database with the views' RC and its extracted parasitics
eco_load $project $database
puts "eco: $label: $database, parasitics $spef/max.spef (slow) and $spef/min.spef (fast), layer RC $views/layer_rc.tcl"
source $views/layer_rc.tcl
read_spef -corner slow $spef/max.spef
read_spef -corner fast $spef/min.spef

# Time each mode at both corners
foreach mode {func shift} {
    eco_read_mode $project $mode
    eco_timing "$label $mode"
}
