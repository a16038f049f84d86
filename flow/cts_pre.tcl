# Clock tree, before the tree is built

# Keep tie cells off their neighbours, because conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Take the SRAM clock pins off the clock net, so the tree builder does not give them a macro tree of their own.
# cts_post.tcl hangs each pin on a buffer chain from the ungated tree, timed to the registers' mean arrival.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    foreach pin_name {clk0 clk1} {
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "cts_pre: [$inst getName]/$pin_name has no net"
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin_name [$net getName]]
        $iterm disconnect
    }
}
puts "cts_pre: took [llength $::sram_clock_pins] SRAM clock pins off the tree"
if {[llength $::sram_clock_pins] != 18} {
    error "cts_pre: expected 18 SRAM clock pins"
}
