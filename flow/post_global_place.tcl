# after global placement: the tap input registers into the middle band, then the
# chains stitched by location
source [file join [file dirname [info script]] tap_zone.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
