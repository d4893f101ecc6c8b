# Tap input registers in the middle band of the bank zone.
#
# The architecture puts the tap input register in the bank zone's middle band, between
# the cap_x banks on the north edge and the cap_y banks on the south edge. Left free, the
# placer put 674 of the 1,025 tap input registers (u_capture.beat_data and the tap_valid
# register u_capture.write_beat) into the gaps between the north banks, right under
# their pins. The banks block the clock layer M4 there, so their leaf nets detoured
# around the banks (37.5 um of Steiner length against 84 um routed), and on extraction
# those registers came up to 87.4 ps after the mean clock arrival at the slow corner,
# against the 44.4 ps window of the port registers (runs/routing.rst).
#
# An inclusive region over the middle band holds those registers there; every other
# cell may still use the band and the gaps. Sourced before the first global placement,
# so the region is in every later database, and checked after detailed placement by
# flow/post_place.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the macros' row halo, MACRO_ROWS_HALO_Y of flow/config.mk, which the placement
# stage no longer has in its environment
set halo [expr {round(1.08 * $dbu)}]
set channel [expr {round(10.0 * $dbu)}]

set west {}
set south_top {}
set north_bottom {}
foreach inst [$block getInsts] {
  if { ![string match fakeram7_128x64* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [string match cap_x* $name] } {
    lappend north_bottom [$box yMin]
  } elseif { [string match cap_y* $name] } {
    lappend south_top [$box yMax]
  } else {
    continue
  }
  lappend west [$box xMin]
}
if { [llength $north_bottom] != 8 || [llength $south_top] != 8 } {
  error "tap_zone: found [llength $north_bottom] cap_x and [llength $south_top] cap_y banks, not 8 and 8"
}

set core [$block getCoreArea]
set row [[lindex [$block getRows] 0] getSite]
set row_height [$row getHeight]
set x0 [expr {max([$core xMin], [tcl::mathfunc::min {*}$west] - $channel)}]
set x1 [$core xMax]
set y0 [expr {[tcl::mathfunc::max {*}$south_top] + $halo}]
set y1 [expr {[tcl::mathfunc::min {*}$north_bottom] - $halo}]
# rows from the core's bottom edge
set y0 [expr {[$core yMin] + int(ceil(double($y0 - [$core yMin]) / $row_height)) * $row_height}]
set y1 [expr {[$core yMin] + int(floor(double($y1 - [$core yMin]) / $row_height)) * $row_height}]
if { $y1 - $y0 < 10 * $row_height } {
  error "tap_zone: the middle band is [expr {($y1 - $y0) / double($dbu)}] um high"
}

set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match {u_capture.beat_data*} $name] || [string match {u_capture.write_beat\$*} $name] } {
    lappend registers $inst
  }
}
if { [llength $registers] != 1025 } {
  error "tap_zone: found [llength $registers] tap input registers, not 1025"
}

set region [odb::dbRegion_create $block tap_zone]
if { $region == "NULL" } {
  error "tap_zone: the region exists already"
}
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region tap_registers]
foreach inst $registers {
  $group addInst $inst
}
puts [format "tap_zone: %d tap input registers held in x %.3f to %.3f, y %.3f to %.3f um" \
  [llength $registers] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
  [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
