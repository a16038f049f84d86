# Raised met1 to met3 capacitance

# Raise met1 to met3 capacitance by 12% over the kit's figures in setRC.tcl, as the later kit update does.
# The wire model is then taken from the raised layers again, since set_wire_rc copies a layer's values.
proc raise_capacitance {rc_script} {
    set rc_file [open $rc_script]
    set rc_lines [split [read $rc_file] "\n"]
    close $rc_file
    set raised 0
    foreach line $rc_lines {
        if {[regexp {set_layer_rc -layer (met[123]) -capacitance (\S+) -resistance (\S+)} $line -> layer capacitance resistance]} {
            set_layer_rc -layer $layer -capacitance [expr {$capacitance * 1.12}] -resistance $resistance
            incr raised
        }
    }
    if {$raised != 3} {
        error "raise_capacitance: $rc_script sets met1 to met3 on $raised lines, expected 3"
    }
    foreach line $rc_lines {
        if {[regexp {^\s*set_wire_rc } $line]} {
            eval $line
        }
    }
}
