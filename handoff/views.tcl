# Hand-off views

set project [file normalize [file join [file dirname [info script]] ..]]
set database $::env(VIEW_DB)
set kind $::env(VIEW_KIND)
set target $::env(VIEW_OUT)
set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir [file dirname $target]
puts "views: $kind of $database"

# Read one corner's libraries only, since with several loaded the fast view gets the slow delays
if {$kind in {liberty sdc}} {
    set corner [expr {$kind eq "sdc" ? "ss_100C_1v60" : $::env(VIEW_CORNER)}]
    set role [dict get {ss_100C_1v60 slow ff_n40C_1v95 fast} $corner]
    read_liberty $kit_libs/sky130_fd_sc_hd__$corner.lib
    read_liberty $project/build/views/${sram}_$role.lib

    # Stop if another corner's library is loaded, since the model would take its delays
    set libraries [lmap library [get_libs *] {get_name $library}]
    if {[llength $libraries] != 2 || [lsearch -not -regexp $libraries "(_${corner}|_$role)\$"] >= 0} {
        error "views: $corner needs its own two libraries alone, found $libraries"
    }
    puts "views: $corner from [join $libraries {, }]"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read a mode's constraints with the built tree. Read the parasitics before them, because the SDC refers the
# port delays to the register nearest the mean clock arrival, and without wires it picks the wrong register.
proc read_mode {project mode} {
    set ::env(CONSTRAINTS_DIR) $project/constraints
    set ::clock_tree_built 1
    read_sdc $project/constraints/ollerton_eca.$mode.sdc
    set_propagated_clock [all_clocks]
}

switch -- $kind {
    lef {
        write_abstract_lef -bloat_occupied_layers $target
    }
    liberty {
        read_spef $::env(VIEW_SPEF)
        read_mode $project func

        # Take the driving cell off the clock ports, which the model would count into every arc
        set_input_transition 0 [get_ports {clk ctl_clk}]
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name ollerton_eca_$corner $target

        # Give the model the block's outline as its area, because the writer sums the areas of the cells inside
        set die [$block getDieArea]
        set outline_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
        set file [open $target]
        set text [read $file]
        close $file
        if {![regsub {(cell \("?ollerton_eca"?\) \{\s*area :) [0-9.]+} $text "\\1 $outline_area" text]} {
            error "views: no cell area found in $target"
        }
        set file [open $target w]
        puts -nonewline $file $text
        close $file
        puts "views: cell area set to the outline's $outline_area um2"
    }
    sdc {
        read_spef $::env(VIEW_SPEF)
        read_mode $project $::env(VIEW_MODE)
        write_sdc -no_timestamp $target
    }
    pins {
        # Name, direction, layer and box in um of every pin shape, then the die
        set file [open $target w]
        set die [$block getDieArea]
        puts $file [format "die\t-\t-\t%.3f\t%.3f\t%.3f\t%.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
            expr {double($value) / $dbu}
        }]]
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    puts $file [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
                        [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                            expr {double($value) / $dbu}
                        }]]
                }
            }
        }
        close $file
    }
    default {
        error "views: unknown kind $kind"
    }
}
puts "views: wrote $target"
