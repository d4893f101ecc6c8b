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
#
# The input registers of the south banks (cap_yJ: wdata_q, addr_q, ce_q and we_q, which
# the tap input registers feed) move with them. Before the move, the global placer had
# drawn 20 of cap_y3's and one of cap_y7's toward the tap registers in the north gaps,
# and they stayed there once their sources had moved down. The clock tree then gave
# 16 of them a leaf of their own in the gap between cap_x3 and cap_x4, post_cts.tcl put
# cap_y3's clock pin, at the south edge, on that leaf since it clocked the most of the
# bank's input registers, and the leaf's 62 pins reached 134.2 ps of slew at TT on
# extraction, against the 60 ps limit (runs/routing.rst). A south bank's pins lie on
# its west edge below the middle band, so none of its input registers belongs above it.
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
  set taps {}
  set banks {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match {u_capture.beat_data*} $name] || [string match {u_capture.write_beat\$*} $name] } {
      lappend taps $inst
    } elseif { [regexp {^cap_y[0-7]/(wdata|addr|ce|we)_q} $name] && [$inst findITerm CLK] != "NULL" } {
      lappend banks $inst
    }
  }
  if { [llength $taps] != 1025 } {
    error "tap_zone: found [llength $taps] tap input registers, not 1025"
  }
  if { [llength $banks] != 584 } {
    error "tap_zone: found [llength $banks] south bank input registers, not 584 (8 banks of 73)"
  }
  # in name order, the tap registers first, so that their rows stay those of the move
  # without the bank registers
  set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
  return [concat [lsort -command $by_name $taps] [lsort -command $by_name $banks]]
}

# moves every tap input register and south bank input register that reaches above the
# north banks' bottom edge into the band's top rows; returns how many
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
  foreach inst [tap_zone_registers $block] {
    incr index
    set box [$inst getBBox]
    if { [$box yMax] <= $limit } {
      continue
    }
    set height [expr {[$box yMax] - [$box yMin]}]
    # rows 0 to 29 below the band's top, in a fixed order, and 30 rows deeper for each
    # earlier pass: a register that the detailed placer put back above the banks finds
    # the rows it had been moved into full at its x
    set row [expr {($index * 7919) % 30 + 30 * min($::tap_zone_pass, 2)}]
    $inst setLocation [lindex [$inst getLocation] 0] [expr {$top - $height - $row * $row_height}]
    incr moved
  }
  puts [format "tap_zone: pass %d, %d of 1609 tap and south bank input registers moved below y %.3f um" $::tap_zone_pass $moved [expr {$top / double($dbu)}]]
  incr ::tap_zone_pass
  return $moved
}

# passes so far in this session: 0 after global placement, 1 to 3 after detailed placement
if { ![info exists ::tap_zone_pass] } {
  set ::tap_zone_pass 0
}
tap_zone_move $block $halo
