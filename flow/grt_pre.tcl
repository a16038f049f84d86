# Global route, before routing

# Set the layer adjustments
source [file join [file dirname [info script]] grt_layers.tcl]

# Keep tie cells off their neighbours, because conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Take the tree's non-default rules off the clock nets. With overflow left, the router drops them three
# nets at a time and starts its rounds again, which ran for over 30 minutes here.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "grt_pre: took the non-default rule off $ndr_nets clock nets"

# Where overflow is allowed (the specification's outline, or an outline trial that measures it), carry on past it
# in the incremental rounds too, since the flow passes -allow_congestion to the first round only
if {[info exists ::env(ECA_ALLOW_CONGESTION)] && $::env(ECA_ALLOW_CONGESTION) eq "1" &&
    [info commands ::stock_global_route] eq ""} {
    rename ::global_route ::stock_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        ::stock_global_route {*}$args
    }
}
