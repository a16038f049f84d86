# Global placement, after placing

# Source each step in a scope of its own, since both name locals alike
set steps [file dirname [info script]]

# Move the reset synchronizers to their pins
apply {{script} {source $script}} [file join $steps reset_place.tcl]

# Stitch the scan chains
apply {{script} {source $script}} [file join $steps scan_stitch.tcl]
