# Detailed placement, before placing

# Drop the lane regions once global placement has used them. The detailed placer takes every region as a
# fence, while global placement leaves repair buffers and solver cells inside the inclusive lane boxes, and
# legalizing them out of a 170 um band failed on 590 cells (DPL-0036).
set block [ord::get_db_block]
set dropped [llength [$block getRegions]]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "dpl_pre: dropped $dropped placement regions"

# Drop the partial blockages too, because the detailed placer takes any blockage as a full one
set partial 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100.0} {
        odb::dbBlockage_destroy $blockage
        incr partial
    }
}
puts "dpl_pre: dropped $partial partial blockages"

# Keep tie cells off their neighbours, because conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
