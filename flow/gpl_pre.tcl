# Global placement, before placing

# Take the input delay off ports whose net reaches no pin yet, which are the chain inputs until
# scan_stitch.tcl joins them after this step. The resizer takes such a port as an endpoint required at
# time zero, so every timing-driven pass read the ports' 6.0 ns input delay as a worst slack of -6.0 ns
# and weighted the real nets against it. The constraints of every later step are read afresh.
set dangling {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 1} {
        lappend dangling [$bterm getName]
    }
}
foreach clock [all_clocks] {
    if {[llength $dangling]} {
        unset_input_delay -clock $clock [get_ports $dangling]
    }
}
puts "gpl_pre: input delay taken off [llength $dangling] ports without a load: [join $dangling {, }]"

# Hold the lanes beside their macros, and the solver to its slot
if {[info exists ::env(ECA_UNIT_REGIONS)] && $::env(ECA_UNIT_REGIONS) ni {0 ""}} {
    source [file join [file dirname [info script]] unit_regions.tcl]
}

# Keep cells out of the gaps beside rows 1 and 2
if {[info exists ::env(ECA_CHANNEL_BLOCKS)] && $::env(ECA_CHANNEL_BLOCKS)} {
    source [file join [file dirname [info script]] channel_blocks.tcl]
}

# Keep the north and south bands for the write wraps
if {[info exists ::env(ECA_EDGE_BAND_DENSITY)] && $::env(ECA_EDGE_BAND_DENSITY) < 100} {
    source [file join [file dirname [info script]] edge_bands.tcl]
}
