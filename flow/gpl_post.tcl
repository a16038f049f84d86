# Global placement, after placing

# Move the reset synchronizers to their pins
source [file join [file dirname [info script]] reset_place.tcl]

# Stitch the scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]
