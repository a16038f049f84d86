# ECO footprint checks

set project [file normalize [file join [file dirname [info script]] ..]]
set base_path [expr {[info exists ::env(CHECK_BASE_DB)] ? $::env(CHECK_BASE_DB) :
    "$project/build/flow/results/sky130hd/ollerton_eca/base/6_final.odb"}]
set eco_path [expr {[info exists ::env(CHECK_ECO_DB)] ? $::env(CHECK_ECO_DB) :
    "$project/build/flow/results/sky130hd/ollerton_eca/eco/6_final.odb"}]
set banned_path [expr {[info exists ::env(CHECK_BANNED)] ? $::env(CHECK_BANNED) : "$project/build/kit_update/banned_cells.txt"}]
set output [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$project/build/eco_checks"}]
set no_banned [expr {[info exists ::env(CHECK_NO_BANNED)] && $::env(CHECK_NO_BANNED) eq "1"}]
set limit 0.05
file mkdir $output
set summary [open $output/check_eco.txt w]
set failures 0

proc note {text} {
    global summary
    puts "check_eco: $text"
    puts $summary $text
    flush $summary
}

proc verdict {passed text} {
    global failures
    if {$passed} {
        note "pass $text"
    } else {
        note "FAIL $text"
        incr failures
    }
}

# Standard cells other than fill and decap, and macros, by name
proc cells_of {block} {
    set cells [dict create]
    set macros [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set record [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$master getType]]
        if {[$master isBlock]} {
            dict set macros [$inst getName] $record
        } elseif {[$master getType] ne "CORE_SPACER"} {
            dict set cells [$inst getName] $record
        }
    }
    return [list $cells $macros]
}

if {[catch {
    # Read both databases
    set file [open $banned_path]
    set banned [split [string trim [read $file]] "\n"]
    close $file
    # The closure stage on the kit's own views bans nothing, and says so by CHECK_NO_BANNED
    if {$no_banned && [llength $banned] != 0} {
        error "CHECK_NO_BANNED is set, yet $banned_path lists [llength $banned] cells"
    }
    if {!$no_banned && [llength $banned] == 0} {
        error "no banned cell listed in $banned_path"
    }
    foreach {role path} [list base $base_path eco $eco_path] {
        if {![file exists $path]} {
            error "no $role database $path"
        }
        set database [odb::dbDatabase_create]
        odb::read_db $database $path
        note "$role database $path"
        lassign [cells_of [[$database getChip] getBlock]] cells($role) macros($role)
    }

    # No banned instance
    puts "check_eco: banned cells"
    if {$no_banned} {
        note "no cell is banned, so none was looked for"
    } else {
        set found {}
        dict for {name record} $cells(eco) {
            if {[lindex $record 0] in $banned} {
                lappend found "$name ([lindex $record 0])"
            }
        }
        verdict [expr {[llength $found] == 0}] "banned instances: [llength $found] of [llength $banned] banned cells' kinds[expr {[llength $found] ? ", first [lindex $found 0]" : ""}]"
    }

    # Share of standard cells added, removed, resized or moved
    puts "check_eco: footprint"
    set added 0
    set removed 0
    set resized 0
    set moved 0
    set resized_moved 0
    dict for {name record} $cells(eco) {
        if {![dict exists $cells(base) $name]} {
            incr added
            continue
        }
        set base_record [dict get $cells(base) $name]
        set place_changed [expr {[lrange $record 1 end] ne [lrange $base_record 1 end]}]
        if {[lindex $record 0] ne [lindex $base_record 0]} {
            incr resized
            incr resized_moved $place_changed
        } elseif {$place_changed} {
            incr moved
        }
    }
    dict for {name record} $cells(base) {
        if {![dict exists $cells(eco) $name]} {
            incr removed
        }
    }
    # Count against the logic cells alone, taps left out, so the share is not diluted by them
    set base_count 0
    dict for {name record} $cells(base) {
        if {[lindex $record end] ne "CORE_WELLTAP"} {
            incr base_count
        }
    }
    set changed [expr {$added + $removed + $resized + $moved}]
    set share [expr {double($changed) / $base_count}]
    verdict [expr {$base_count > 0 && $share <= $limit}] [format \
        "changed standard cells %d against %d logic cells of the base (%.2f%%: added %d, removed %d, resized %d of which %d also moved, moved %d), limit %.0f%%" \
        $changed $base_count [expr {100 * $share}] $added $removed $resized $resized_moved $moved [expr {100 * $limit}]]

    # Macros at the base's place and orientation
    puts "check_eco: macros"
    set misplaced {}
    dict for {name record} $macros(base) {
        if {![dict exists $macros(eco) $name]} {
            lappend misplaced "$name removed"
        } elseif {[dict get $macros(eco) $name] ne $record} {
            lappend misplaced "$name at [lrange [dict get $macros(eco) $name] 1 end], base [lrange $record 1 end]"
        }
    }
    dict for {name record} $macros(eco) {
        if {![dict exists $macros(base) $name]} {
            lappend misplaced "$name added"
        }
    }
    verdict [expr {[dict size $macros(base)] > 0 && [llength $misplaced] == 0}] \
        "macros: [dict size $macros(base)] in the base, [llength $misplaced] moved, turned, added or removed[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}]"
} message]} {
    verdict 0 "the check stopped: $message"
}

if {$failures} {
    note "FAILED ($failures)"
    close $summary
    exit 1
}
note "PASSED"
close $summary
exit 0
