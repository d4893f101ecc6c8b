# repair buffers added during placement join the supply nets
global_connect

# no tap input register lies between the north capture banks (flow/tap_zone.tcl). The
# placement optimizer after the detailed placer pulled one of them back up toward its
# pin on the first run with the move, so any such register is moved again (sourcing
# tap_zone.tcl returns the number moved) and legalized again, up to three times.
# pass 1 on: each pass moves into rows 30 deeper than the one before (tap_zone.tcl)
set ::tap_zone_pass 1
for {set round 0} {$round < 3} {incr round} {
  if { [source [file join [file dirname [info script]] tap_zone.tcl]] == 0 } {
    break
  }
  detailed_placement
}
source [file join [file dirname [info script]] tap_zone_check.tcl]
