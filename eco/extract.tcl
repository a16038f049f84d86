# Parasitic extraction

set database $::env(EXTRACT_DB)
set rules $::env(EXTRACT_RULES)
set spef $::env(EXTRACT_SPEF)
puts "extract: $database with $rules"
set start [clock seconds]

read_db $database

# Extract one corner with the given rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $spef]
write_spef $spef
puts "extract: wrote $spef in [expr {[clock seconds] - $start}] s"
