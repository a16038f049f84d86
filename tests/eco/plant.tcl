# Planted ECO inputs

set source $::env(PLANT_FROM)
set target $::env(PLANT_TO)
set count [expr {[info exists ::env(PLANT_BANNED)] ? $::env(PLANT_BANNED) : 0}]
set move_share [expr {[info exists ::env(PLANT_MOVE_SHARE)] ? $::env(PLANT_MOVE_SHARE) : 0}]
set move_macro [expr {[info exists ::env(PLANT_MACRO)] ? $::env(PLANT_MACRO) : 0}]
set open_count [expr {[info exists ::env(PLANT_OPEN)] ? $::env(PLANT_OPEN) : 0}]

read_db $source
set db [ord::get_db]
set block [ord::get_db_block]

# Collect candidates by master
set by_master [dict create]
foreach inst [$block getInsts] {
    dict lappend by_master [[$inst getMaster] getName] $inst
}
proc take {master count} {
    global by_master
    if {![dict exists $by_master sky130_fd_sc_hd__$master]} {
        error "plant: no instance of $master"
    }
    return [lrange [dict get $by_master sky130_fd_sc_hd__$master] 0 [expr {$count - 1}]]
}

# Swap buffers for banned buffers of the same pins
foreach {from to} {buf_2 clkbuf_1 clkdlybuf4s50_1 dlygate4sd3_1 buf_4 dlymetal6s2s_1} {
    foreach inst [take $from $count] {
        $inst swapMaster [$db findMaster sky130_fd_sc_hd__$to]
        puts "plant: [$inst getName] $from -> $to"
    }
}

# Build each 2111 gate from a two-input gate of the same function: A on the first pair, B on the rest
foreach {from to output} {or2_1 a2111o_1 X nor2_1 a2111oi_1 Y and2_1 o2111a_1 X nand2_1 o2111ai_1 Y} {
    foreach inst [take $from $count] {
        set name [$inst getName]
        set location [$inst getLocation]
        set net_a [[$inst findITerm A] getNet]
        set net_b [[$inst findITerm B] getNet]
        set net_out [[$inst findITerm $output] getNet]
        odb::dbInst_destroy $inst
        set planted [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$to] $name]
        foreach {pin net} [list A1 $net_a A2 $net_a B1 $net_b C1 $net_b D1 $net_b $output $net_out] {
            [$planted findITerm $pin] connect $net
        }
        $planted setLocation {*}$location
        $planted setPlacementStatus PLACED
        puts "plant: $name $from -> $to"
    }
}

# Move a share of the standard cells by one site
if {$move_share > 0} {
    set cells [lmap inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set inst
    }]
    set moves [expr {int(ceil($move_share * [llength $cells]))}]
    foreach inst [lrange $cells 0 [expr {$moves - 1}]] {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 460}] $y
    }
    puts "plant: moved $moves of [llength $cells] core cells by one site"
}

# Shift one macro by 10 um
if {$move_macro} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + 10000}] $y
            puts "plant: moved macro [$inst getName] by 10 um"
            break
        }
    }
}

# Leave pins apart: grow gates under their wires, and remove the wires of some inverters' outputs
if {$open_count > 0} {
    foreach inst [take nand2_1 $open_count] {
        $inst swapMaster [$db findMaster sky130_fd_sc_hd__nand2_8]
        puts "plant: [$inst getName] nand2_1 -> nand2_8 under its wires"
    }
    foreach inst [take inv_2 $open_count] {
        set net [[$inst findITerm Y] getNet]
        odb::dbWire_destroy [$net getWire]
        puts "plant: removed the wire of [$net getName]"
    }
}

write_db $target
puts "plant: wrote $target"
