# Clock leaves held to the clock slew limit.
#
# The whole sign-off of the database of 8be6f10 (runs/routing.rst) failed the clock
# slew at TT on 62 register clock pins of 12 leaves, worst 134.2 ps against 60 ps. Read
# on that database with sign-off's TT extraction, they fall in two kinds:
#
# - Nine leaves carried a macro's clock pin as well as their 20 registers. A fakeram
#   clock pin is 25 fF in its Liberty view, as much as 52 register clock pins (0.48 fF),
#   and post_cts.tcl joined each macro pin to the leaf that clocks most of its input
#   registers after the tree builder had sized that leaf's buffer for the registers
#   alone. The worst, cap_y3's, also had its wire from the north gap to the south edge.
# - Three leaves without a macro had their sinks spread over 122 to 147 um, far beyond
#   the 40 um diameter that the builder was asked for: a few sinks that the builder's
#   clustering left over sit 60 to 130 um from their leaf buffer.
#
# So, after the macro pins are joined and before the gated branches are balanced:
# - each macro's clock pin gets a buffer of its own, of the same cell as the leaf
#   buffer that lies nearest to the pin among the leaves of the tree that post_cts.tcl
#   chose (the one that clocks most of the macro's input registers), driven from the
#   same net as that leaf buffer and placed beside it. The macro then sits one buffer
#   below the same net as a leaf of its input registers' tree, as balanced as any leaf
#   of that tree, and its 25 fF leaves the registers' leaf.
# - each register whose clock pin lies more than radius_um (Manhattan) from its leaf
#   buffer moves to the nearest leaf of the same tree (the same clock source through
#   buffers only, and the same tree of the builder) whose buffer lies within radius_um
#   of it and which has fewer than max_sinks sinks. The builder balances the leaves of
#   one tree against each other, so the move changes the register's latency by the
#   local skew only. A register that finds no such leaf stays and is listed.
# The worst estimated register clock slew at the slow corner is reported before and
# after; sign-off judges the slew at TT on extraction.
namespace eval ::acq_leaf {
  variable radius_um 30.0
  variable max_sinks 24
  variable count 0
}

proc ::acq_leaf::centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc ::acq_leaf::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return {}
}

# the net at the top of a chain of buffers above this net: the clock source's output
proc ::acq_leaf::source_net { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set inst [driver $net]
    if { $inst == {} || ![string match BUF* [[$inst getMaster] getName]] } {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  error "clock_leaves: clock path deeper than 40 buffers above [$net getName]"
}

# a leaf's tree: its clock source and the builder's tree name (clknet_leaf_N_TREE), since
# the builder makes separate trees of one source, the registers' (clk_regs) and the
# clock gates' (clk), whose leaves differ in latency by a gate and its subtree
proc ::acq_leaf::leaf_tree { net } {
  regsub {^clknet_leaf_[0-9]+_} [$net getName] {} name
  return "[[source_net $net] getName] $name"
}

# worst estimated slew over the clock pins of registers, in ps, and its pin
proc ::acq_leaf::worst_slew { block } {
  estimate_parasitics -placement
  set worst 0.0
  set where {}
  set over 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![regexp {^(SDF|DFF|ASYNC|DLL|DHL)} [$master getName]] } {
      continue
    }
    set clock [$inst findITerm CLK]
    if { $clock == "NULL" || [$clock getNet] == "NULL" } {
      continue
    }
    # in the SDC's time unit, ps
    set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max]
    if { $slew > 60.0 } {
      incr over
    }
    if { $slew > $worst } {
      set worst $slew
      set where [$inst getName]
    }
  }
  return [list $worst $where $over]
}

proc ::acq_leaf::run {} {
  variable radius_um
  variable max_sinks
  variable count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr { $radius_um * $dbu }]

  lassign [worst_slew $block] worst where over
  puts [format "clock_leaves: before, worst register clock slew %.1f ps at the slow corner (estimate) at %s, %d pins over 60 ps" $worst $where $over]

  # leaves, their buffer's centre and their tree
  set leaves {}
  foreach net [$block getNets] {
    if { ![string match clknet_leaf_* [$net getName]] } {
      continue
    }
    set buffer [driver $net]
    if { $buffer == {} || ![string match BUF* [[$buffer getMaster] getName]] } {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr sinks
      }
    }
    lappend leaves [list $net [centre $buffer] [leaf_tree $net]]
    set size([$net getName]) $sinks
  }

  # the macros' own buffers, each beside the buffer of the leaf of the same tree that
  # lies nearest to the macro's clock pin, and driven from that leaf buffer's net
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set pin [$inst findITerm clk]
    set joined [$pin getNet]
    set tree [leaf_tree $joined]
    lassign [$pin getAvgXY] ok px py
    set nearest {}
    set nearest_distance {}
    foreach entry $leaves {
      lassign $entry net at other_tree
      if { $other_tree ne $tree } {
        continue
      }
      lassign $at x y
      set d [expr { abs($px - $x) + abs($py - $y) }]
      if { $nearest_distance eq {} || $d < $nearest_distance } {
        set nearest $net
        set nearest_distance $d
      }
    }
    if { $nearest == {} } {
      error "clock_leaves: no leaf of the tree of [$joined getName] for [$inst getName]"
    }
    set leaf_buffer [driver $nearest]
    set parent [[$leaf_buffer findITerm A] getNet]
    set master [$leaf_buffer getMaster]
    set name acq_macro_clk_$count
    incr count
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    lassign [$leaf_buffer getLocation] x y
    $buffer setLocation [expr { $x + [$master getWidth] }] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    puts [format "clock_leaves: %s clock (joined to %s) from %s beside %s on %s, %.1f um from its pin" [$inst getName] \
      [$joined getName] $name [$leaf_buffer getName] [$parent getName] [expr { $nearest_distance / double($dbu) }]]
  }

  # far registers to the nearest leaf of their tree
  set moved 0
  set stayed {}
  foreach entry $leaves {
    lassign $entry net at tree
    lassign $at bx by
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^(SDF|DFF|ASYNC|DLL|DHL)} [[$inst getMaster] getName]] } {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      set distance [expr { abs($x - $bx) + abs($y - $by) }]
      if { $distance <= $radius } {
        continue
      }
      set best {}
      set best_distance $radius
      foreach other $leaves {
        lassign $other other_net other_at other_tree
        if { $other_tree ne $tree || $other_net eq $net || $size([$other_net getName]) >= $max_sinks } {
          continue
        }
        lassign $other_at ox oy
        set d [expr { abs($x - $ox) + abs($y - $oy) }]
        if { $d <= $best_distance } {
          set best $other_net
          set best_distance $d
        }
      }
      if { $best == {} } {
        lappend stayed [format "%s %.1f um from %s" [$inst getName] [expr { $distance / double($dbu) }] [$net getName]]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr size([$net getName]) -1
      incr size([$best getName])
      incr moved
      puts [format "clock_leaves: %s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] \
        [expr { $distance / double($dbu) }] [$best getName] [expr { $best_distance / double($dbu) }]]
    }
  }
  foreach line $stayed {
    puts "clock_leaves: no leaf of the same tree within $radius_um um, stays: $line"
  }
  lassign [worst_slew $block] worst where over
  puts [format "clock_leaves: after %d macro buffers and %d registers moved (%d stayed), worst register clock slew %.1f ps at the slow corner (estimate) at %s, %d pins over 60 ps" \
    $count $moved [llength $stayed] $worst $where $over]
}

::acq_leaf::run
