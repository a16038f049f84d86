# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die xMax]) / $dbu}]
set ::die_height [expr {double([$die yMax]) / $dbu}]

# Pins sit on the routing tracks of their layer: met3 rows on the west edge, met2 columns on the north and south edges
set ::met3_pitch 0.68
set ::met3_offset 0.34
set ::met2_pitch 0.46
set ::met2_offset 0.23

# Expand a bus into its bits, in the order given
proc bits {name high low} {
    set names {}
    set step [expr {$high >= $low ? -1 : 1}]
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# West edge, south to north: readout beside the coefficient store, then the regressor bus around the clock at mid height
set readout_request [concat lnk_rd_req [bits lnk_rd_addr 0 7]]
set readout_data [concat lnk_rd_valid lnk_rd_page [bits lnk_rd_data 0 31]]
set regressor [concat lnk_rx_valid lnk_rx_ready [bits lnk_rx_data 0 220]]
set regressor_south [lrange $regressor 0 111]
set regressor_north [lrange $regressor 112 end]

# North edge, west to east: controller clock, reset, command and response ports
set controller [concat ctl_clk ctl_rst_n ctl_rx_valid ctl_rx_ready [bits ctl_rx_data 0 7] \
    ctl_tx_valid ctl_tx_ready [bits ctl_tx_data 0 7]]

# South edge, west to east: test controls and the chain ends
set test [list scan_en test_mode]
for {set chain 0} {$chain < 9} {incr chain} {
    lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Place one group of pins at a fixed pitch along an edge from a start coordinate
proc place_group {edge names start pitch} {
    global die_width die_height met3_pitch met3_offset met2_pitch met2_offset pin_order
    set position $start
    foreach name $names {
        if {$edge eq "west"} {
            set y [expr {$met3_offset + round(($position - $met3_offset) / $met3_pitch) * $met3_pitch}]
            place_pin -pin_name $name -layer met3 -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
            lappend pin_order [list west $name 0 $y met3]
        } else {
            set x [expr {$met2_offset + round(($position - $met2_offset) / $met2_pitch) * $met2_pitch}]
            set y [expr {$edge eq "north" ? $die_height : 0}]
            place_pin -pin_name $name -layer met2 -location [list $x $y] -pin_size {0.3 1.0} -force_to_die_boundary
            lappend pin_order [list $edge $name $x $y met2]
        }
        set position [expr {$position + $pitch}]
    }
}

set ::pin_order {}
set row 2.72
set bus_pitch 2.04

# Place the readout request level with the foot of the coefficient store and its data level with band B
place_group west $readout_request 60.0 $row
place_group west $readout_data 405.0 $row

# Centre the clock and reset between the two halves of the regressor bus
set middle [expr {$::die_height / 2.0}]
place_group west $regressor_south [expr {$middle - 4.0 - [llength $regressor_south] * $bus_pitch}] $bus_pitch
place_group west {rst_n clk} [expr {$middle - 2.0}] 4.0
place_group west $regressor_north [expr {$middle + 6.0}] $bus_pitch

place_group north $controller 20.0 2.76
place_group south $test 20.0 4.6

# Write the pin order for the hand-off
set order_file [open $::env(REPORTS_DIR)/pin_order.csv w]
puts $order_file "edge,index,pin,x_um,y_um,layer"
set index 0
foreach entry $::pin_order {
    lassign $entry edge name x y layer
    puts $order_file [format "%s,%d,%s,%.3f,%.3f,%s" $edge $index $name $x $y $layer]
    incr index
}
close $order_file
puts "pins: placed [llength $::pin_order] pins, order in $::env(REPORTS_DIR)/pin_order.csv"

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins: no place for [join $missing {, }]"
}
