# Scan flop replacement

# Replace every flop by its scan twin under the same name.
# Each flop shifts into itself until scan_stitch.tcl orders the chains by location after global placement.
# The scan enables stay open until then too, because the placer's buffering of a net of ten thousand pins
# takes most of an hour; scan_stitch.tcl drives them through a buffer tree that follows the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set replaced 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9])$} $master_name -> flop]} {
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$scan_master eq "NULL"} {
        error "scan_replace: $master_name has no scan twin"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    # Keep Q on a net of its own, since the interim loop needs it
    if {[dict exists $connections Q]} {
        set q_net [dict get $connections Q]
    } else {
        set q_net [odb::dbNet_create $block "${name}_scan_q"]
        dict set connections Q $q_net
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCD] connect $q_net
    incr replaced
}

puts "scan_replace: $replaced flops replaced by scan flops"
if {$replaced == 0} {
    error "scan_replace: no flop found"
}
