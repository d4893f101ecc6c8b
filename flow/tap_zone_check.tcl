# Fails unless every one of the 1,025 tap input registers lies below the north capture
# banks' bottom edge, that is, in the bank zone's middle band or west of it and never in
# the gaps between the north banks (flow/tap_zone.tcl).
set block [ord::get_db_block]
set north_bottom {}
foreach inst [$block getInsts] {
  if { [string match fakeram7_128x64* [[$inst getMaster] getName]] && [string match cap_x* [$inst getName]] } {
    lappend north_bottom [[$inst getBBox] yMin]
  }
}
if { [llength $north_bottom] != 8 } {
  error "tap_zone_check: found [llength $north_bottom] cap_x banks, not 8"
}
set limit [tcl::mathfunc::min {*}$north_bottom]
set held 0
set above 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match {u_capture.beat_data*} $name] && ![string match {u_capture.write_beat\$*} $name] } {
    continue
  }
  incr held
  if { [[$inst getBBox] yMax] > $limit } {
    incr above
  }
}
if { $held != 1025 || $above != 0 } {
  error "tap_zone_check: $above of $held tap input registers lie above the north banks' bottom edge"
}
puts "tap_zone_check: all $held tap input registers lie below the north banks"
