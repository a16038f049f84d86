# Procedures shared by the ECO's editing and routing sessions: a timed step line and the settings

set start [clock seconds]

proc step {text} {
    global start
    set elapsed [expr {[clock seconds] - $start}]
    puts [format "eco: %d:%02d:%02d %s" [expr {$elapsed / 3600}] [expr {$elapsed / 60 % 60}] [expr {$elapsed % 60}] $text]
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# The state that the routing sessions take over from the edit, and from each other, as a Tcl script
proc write_route_state {file_name} {
    set file [open $file_name w]
    puts $file "# ECO routing state, written by eco/eco.tcl and eco/eco_route.tcl"
    foreach name {net_kinds kept_shapes base_length layers base_count added removed resized moved kinds new_nets route_round routed} {
        puts $file [list set $name [set ::$name]]
    }
    foreach name {touched kept rerouted} {
        puts $file [list set $name [lmap net [set ::$name] {$net getName}]]
    }
    close $file
}
