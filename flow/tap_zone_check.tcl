# Fails unless every one of the 1,025 tap input registers and every one of the 584
# input registers of the south banks (cap_yJ) lies below the north capture banks'
# bottom edge, that is, in the bank zone's middle band, beside its own bank, or west
# of the bank zone, and never in the gaps between the north banks (flow/tap_zone.tcl).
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
set taps 0
set taps_above 0
set banks 0
set banks_above 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match {u_capture.beat_data*} $name] || [string match {u_capture.write_beat\$*} $name] } {
    incr taps
    if { [[$inst getBBox] yMax] > $limit } {
      incr taps_above
    }
  } elseif { [regexp {^cap_y[0-7]/(wdata|addr|ce|we)_q} $name] && [$inst findITerm CLK] != "NULL" } {
    incr banks
    if { [[$inst getBBox] yMax] > $limit } {
      incr banks_above
    }
  }
}
if { $taps != 1025 || $banks != 584 } {
  error "tap_zone_check: found $taps tap input registers (not 1025) and $banks south bank input registers (not 584)"
}
if { $taps_above != 0 || $banks_above != 0 } {
  error "tap_zone_check: $taps_above of $taps tap input registers and $banks_above of $banks south bank input registers lie above the north banks' bottom edge"
}
puts "tap_zone_check: all $taps tap input registers and all $banks south bank input registers lie below the north banks"
