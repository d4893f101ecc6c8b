# repair buffers added during placement join the supply nets
global_connect

# no tap input register lies between the north capture banks (flow/tap_zone.tcl)
source [file join [file dirname [info script]] tap_zone_check.tcl]
