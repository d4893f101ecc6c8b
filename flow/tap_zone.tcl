# Tap input registers out of the gaps between the north capture banks.
#
# The architecture puts the tap input register in the bank zone's middle band, between
# the cap_x banks on the north edge and the cap_y banks on the south edge. Left free, the
# global placer put 674 of the 1,025 tap input registers (u_capture.beat_data and the
# tap_valid register u_capture.write_beat) into the gaps between the north banks, right
# under their pins. The clock tree's leaves there gathered registers on both sides of a
# bank (clusters up to 30 um wide across a 16.4 um bank), and the banks block the clock
# layer M4, so the leaf nets detoured (37.5 um of Steiner length against 84 um routed),
# and on extraction those registers came up to 87.4 ps after the mean clock arrival at
# the slow corner, against the 44.4 ps window of the port registers (runs/routing.rst).
#
# Sourced after global placement and before the chains are stitched by location: every
# tap input register above the middle band moves straight down into the band's top
# 8.1 um, at its own x, spread over 30 rows so that the band does not fill, and the
# detailed placer legalizes it there. An inclusive region for the detailed placer was
# tried first and its legalization had not ended after seven minutes (one minute
# without it); a region in global placement doubled the wire length (runs/routing.rst).
# The placement optimizer can pull a register back up toward its pin: after
# detailed placement, flow/post_place.tcl moves any such register again and legalizes
# again, up to three times, and then checks the result.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the macros' row halo, MACRO_ROWS_HALO_Y of flow/config.mk, which the placement
# stage no longer has in its environment
set halo [expr {round(1.08 * $dbu)}]

proc tap_zone_band_top { block } {
  set north_bottom {}
  foreach inst [$block getInsts] {
    if { [string match fakeram7_128x64* [[$inst getMaster] getName]] && [string match cap_x* [$inst getName]] } {
      lappend north_bottom [[$inst getBBox] yMin]
    }
  }
  if { [llength $north_bottom] != 8 } {
    error "tap_zone: found [llength $north_bottom] cap_x banks, not 8"
  }
  return [tcl::mathfunc::min {*}$north_bottom]
}

proc tap_zone_registers { block } {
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
  return $registers
}

# moves every tap input register that reaches above the north banks' bottom edge into
# the band's top rows; returns how many
proc tap_zone_move { block halo } {
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  # the band's top row edge, on the core's row grid, below the north banks' halo
  set limit [tap_zone_band_top $block]
  set top [expr {$limit - $halo}]
  set top [expr {[$core yMin] + int(floor(double($top - [$core yMin]) / $row_height)) * $row_height}]
  set moved 0
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [tap_zone_registers $block]] {
    incr index
    set box [$inst getBBox]
    if { [$box yMax] <= $limit } {
      continue
    }
    set height [expr {[$box yMax] - [$box yMin]}]
    # rows 0 to 29 below the band's top, in a fixed order
    set row [expr {($index * 7919) % 30}]
    $inst setLocation [lindex [$inst getLocation] 0] [expr {$top - $height - $row * $row_height}]
    incr moved
  }
  puts [format "tap_zone: %d of 1025 tap input registers moved below y %.3f um" $moved [expr {$top / double($dbu)}]]
  return $moved
}

tap_zone_move $block $halo
