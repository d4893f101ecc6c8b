# engineering change on the routed database
#
# Reads the routed and filled database of the flow (copied into this variant as
# 5_4_eco_input.odb with its SDC) with the extraction that flow/eco_extract.tcl wrote
# of it, and repairs what the extracted parasitics show and the flow's estimates did
# not: slew over the Liberty limit less the flow's margin, hold at either corner, and
# setup if any. Cells that the repair leaves alone are locked while the new and resized
# ones are legalised, the wires of every net that touches a changed or moved cell are
# removed, and only those nets are routed again, globally and in detail. Fill is then
# placed again and the database is written as this variant's 5_route.odb, from which
# the flow's finish stage makes the GDS. The extraction runs in a session of its own,
# since extract_parasitics drops the router's patches from the database it reads.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_SCRIPTS)/eco_report.tcl
load_design 5_4_eco_input.odb 5_4_eco_input.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
# Margins on the extraction, not the flow's. The flow's 21 ps and 34% cover the error of
# its estimates against extraction (runs/correlation.rst), and here the extraction is read
# already. With them, the change of 8be6f10 put 381 hold cells and 167 buffers into a
# database that had no hold violation and two slew violations, and rerouted 2,730 nets.
# The small margins left cover what the timer here cannot see: the new cells' own nets,
# which carry no extracted wire until they are routed.
set eco_hold_margin 5
set eco_slew_margin 5
# Setup gets the same small margin. On the change of 2bdc3a2, ft_in[9] to its south
# feedthrough station went from +3.2 ps on this session's extraction of the input (with
# the budgets sourced again, as below) to -0.27 ps in sign-off of the changed database,
# whose new and moved cells' nets the timer here sees without wires.
set eco_setup_margin 5

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

# Port budgets count from the mean clock arrival at the registers: the SDC's
# at_mean_arrival picks as -reference_pin the register clock pin nearest that mean, and
# the SDC written by the flow keeps the pin that the tree's estimated wires gave. On the
# extraction that pin arrives 10.9 ps before the one that sign-off picks on its own
# extraction (u_coarse.line[775], 532.9 ps at SS), so the change of 2bdc3a2 read +10.64 ps
# of setup on ft_in[9] where sign-off read -0.27 ps, and the same session gave -0.27 ps
# once the SDC was sourced again. The flow's SDC is therefore sourced again here, on the
# extraction, as sign-off does, and the budgets of the change count from sign-off's mean.
set ::clock_tree_built 1
source $::env(ECO_SCRIPTS)/constraints/acq_flow.sdc
set_propagated_clock [all_clocks]
eco_report repair_start

# the state of each cell before the repair: place, master and the net on each pin
proc eco_signature { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_signature $inst]
}

remove_fillers
global_route -start_incremental

# the flow route's violation markers: {all sources x1 y1 x2 y2} each
set handle [open $::env(RESULTS_DIR)/5_4_eco_input_drc.rpt]
set drc_report [read $handle]
close $handle
set markers [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $drc_report]
if {[llength $markers] / 6 != [regexp -all {violation type:} $drc_report]} {
  error "eco: could not read every marker of the route's violation report"
}

# Registers across their bank. The one violation that the flow's route left (55
# iterations on the route of 1e27efa) and that three rounds of this change moved but did
# not remove lies on the read data net bank_rdata[680] at the pin edge of the bank
# cap_y2. The bank is mirrored, so its pins face east into the 10 um channel that it
# shares with cap_y3, and the register that captures rd_out[40] was placed 28 um west of
# the bank: the net climbed north around the bank's end, came down on M5 to M7 just
# inside the east edge and stepped through M4 beside it, where a 75 nm landing stood
# 45 nm from the bank's M4 obstruction. Rerouting the net alone brought the same descent
# back on another layer. So a register on a net that a marker names with a macro, which
# lies on the far side of that macro from the net's pin, moves to the pin: it is placed
# just outside the pin's edge at the pin's height and legalised there with the new cells
# (the channel held 47% fill), and its clock pin moves to the nearest leaf of its own
# tree with fewer than eco_leaf_sinks sinks, as flow/clock_leaves.tcl does for registers
# far from their leaf. Its nets, the two leaves among them, are routed again below.
set dbu [$block getDbUnitsPerMicron]
set eco_leaf_sinks 24
set ::eco_moved [dict create]
proc eco_clock_source { net } {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "eco: clock path deeper than 40 buffers above [$net getName]"
}
proc eco_leaf_tree { net } {
  regsub {^clknet_leaf_[0-9]+_} [$net getName] {} name
  return "[[eco_clock_source $net] getName] $name"
}
foreach {all sources x1 y1 x2 y2} $markers {
  set macro NULL
  set names {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^inst:(.+)$} $source -> name] && [[[$block findInst $name] getMaster] isBlock]} {
      set macro [$block findInst $name]
    } elseif {[regexp {^net:(.+)$} $source -> name]} {
      lappend names $name
    }
  }
  if {$macro eq "NULL"} {
    continue
  }
  set box [$macro getBBox]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: the route's violation report names net $name, which is not in the database"
    }
    set pin NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $macro} {
        set pin $iterm
      }
    }
    if {$pin eq "NULL"} {
      continue
    }
    # the macro's edge nearest to the pin, and the side of it that faces out
    lassign [$pin getAvgXY] ok px py
    set gaps [list [expr {$px - [$box xMin]}] west [expr {[$box xMax] - $px}] east \
                [expr {$py - [$box yMin]}] south [expr {[$box yMax] - $py}] north]
    set side [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $macro || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      set cell [$inst getBBox]
      set beyond 0
      switch $side {
        west  { set beyond [expr {[$cell xMin] > [$box xMin]}] }
        east  { set beyond [expr {[$cell xMax] < [$box xMax]}] }
        south { set beyond [expr {[$cell yMin] > [$box yMin]}] }
        north { set beyond [expr {[$cell yMax] < [$box yMax]}] }
      }
      if {!$beyond} {
        continue
      }
      set height [$cell getDY]
      set width [$cell getDX]
      set clearance [expr {round(0.2 * $dbu)}]
      switch $side {
        west  { set target [list [expr {[$box xMin] - $clearance - $width}] [expr {$py - $height / 2}]] }
        east  { set target [list [expr {[$box xMax] + $clearance}] [expr {$py - $height / 2}]] }
        south { set target [list [expr {$px - $width / 2}] [expr {[$box yMin] - $clearance - $height}]] }
        north { set target [list [expr {$px - $width / 2}] [expr {[$box yMax] + $clearance}]] }
      }
      set from [$inst getLocation]
      $inst setLocation {*}$target
      $inst setPlacementStatus PLACED
      dict set ::eco_moved [$inst getName] $target

      # the nearest leaf of the register's own tree with room
      set clock [$inst findITerm CLK]
      set old_leaf [$clock getNet]
      set tree [eco_leaf_tree $old_leaf]
      lassign $target tx ty
      set best NULL
      set best_distance 0
      foreach leaf [$block getNets] {
        if {![string match clknet_leaf_* [$leaf getName]]} {
          continue
        }
        set driver NULL
        set sinks 0
        foreach leaf_iterm [$leaf getITerms] {
          if {[$leaf_iterm isOutputSignal]} {
            set driver [$leaf_iterm getInst]
          } else {
            incr sinks
          }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]
            || ($sinks >= $eco_leaf_sinks && $leaf ne $old_leaf) || [eco_leaf_tree $leaf] ne $tree} {
          continue
        }
        lassign [$driver getLocation] lx ly
        set distance [expr {abs($lx - $tx) + abs($ly - $ty)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq "NULL"} {
        error "eco: no leaf of tree $tree for [$inst getName]"
      }
      if {$best ne $old_leaf} {
        $clock disconnect
        $clock connect $best
      }
      puts [format "eco: %s moved from %s to %s beside %s/%s (%s edge), clock from %s to %s, leaf buffer %.1f um away" \
        [$inst getName] $from $target [$macro getName] [[$pin getMTerm] getName] $side \
        [$old_leaf getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    }
  }
}
puts "eco: [dict size $::eco_moved] registers moved to their bank's pin edge"

# Port registers late on the extracted tree. The tap input registers sit in the gaps
# between the north capture banks, which reach the core's edge, and the global route sends
# their clock nets around the banks at up to three times their length, so on extraction they arrive
# up to 36 ps later against the mean than the tree's estimate showed. Sizing up their
# leaf buffers gained 1 ps, and moving the registers onto the net above their leaf would
# load that long net and delay its other leaves. The port registers of each leaf that
# lie beyond eco_skew_ps of the mean arrival at either corner get a leaf buffer of their
# own instead, among them and driven from the net above their leaf's parent, which skips
# the parent buffer and its detoured net. Their data have more hold margin and less
# setup margin on the port side, and the paths out of them less hold margin, which the
# hold repair below restores.
set eco_skew_ps 38.0
set signoff_command [lindex [auto_execok signoff] 0]
if {[file type $signoff_command] eq "link"} {
  set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]

set port_registers [dict create]
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|pclk|rst_n|prst_n|scan_en)$}]
foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 100000 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}

# {late port registers' clock pins} and the farthest offset, at every corner
proc eco_late_registers { port_registers skew_ps } {
  set ::eco_offsets [dict create]
  set ::eco_pins [dict create]
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set means [dict create]
  dict for {pin corners} $arrivals {
    dict for {corner time} $corners {
      dict lappend means $corner $time
    }
  }
  dict for {corner times} $means {
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set ::eco_means $means
  set late {}
  set farthest 0.0
  dict for {pin corners} $arrivals {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
      continue
    }
    set over 0
    dict for {corner time} $corners {
      set offset [expr {($time - [dict get $means $corner]) * 1e12}]
      set farthest [expr {max($farthest, abs($offset))}]
      if {$offset > $skew_ps} {
        set over 1
      }
    }
    if {$over} {
      set clock [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
      lappend late $clock
      dict set ::eco_pins $clock $pin
      dict for {corner time} $corners {
        dict set ::eco_offsets $clock $corner [expr {($time - [dict get $means $corner]) * 1e12}]
      }
    }
  }
  return [list $late $farthest]
}

# clock arrival at a pin, ps by corner
proc eco_arrival { pin } {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found [dict create]
  dict for {corner seconds} [dict get [::clock_arrival::at_vertex $vertex rise] clk] {
    dict set found $corner [expr {$seconds * 1e12}]
  }
  return $found
}

# the earliest arrival of a group of registers against the mean, ps
proc eco_earliest { clocks } {
  sta::worst_slack_cmd max
  set earliest 1e9
  foreach clock $clocks {
    set vertex [lindex [[dict get $::eco_pins $clock] vertices] 0]
    dict for {corner seconds} [dict get [::clock_arrival::at_vertex $vertex rise] clk] {
      set earliest [expr {min($earliest, ($seconds - [dict get $::eco_means $corner]) * 1e12)}]
    }
  }
  return $earliest
}

proc eco_leaf { clock } {
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

lassign [eco_late_registers $port_registers $eco_skew_ps] late farthest
puts [format "eco: %d of %d port registers beyond %.1f ps of the mean, farthest %.1f ps" \
  [llength $late] [dict size $port_registers] $eco_skew_ps $farthest]

# a second round takes the registers that the first one's new loads made late
set dbu [$block getDbUnitsPerMicron]
set added 0
set moved 0
set tried 0
for {set round 0} {$round < 2 && [llength $late]} {incr round} {
  set groups [dict create]
  foreach clock $late {
    set leaf [eco_leaf $clock]
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]
        || [string match eco_port_leaf* [$leaf getName]]} {
      continue
    }
    dict lappend groups [$leaf getName] $clock
  }
  dict for {name clocks} $groups {
    set leaf [$block findInst $name]
    set parent [eco_leaf [$leaf findITerm A]]
    if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
      continue
    }

    set source [[$parent findITerm A] getNet]
    set x 0
    set y 0
    foreach clock $clocks {
      lassign [[$clock getInst] getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] eco_port_leaf_$tried]
    set net [odb::dbNet_create $block eco_port_leaf_net_$tried]
    incr tried
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x / [llength $clocks]}] [expr {$y / [llength $clocks]}]
    $buffer setPlacementStatus PLACED
    foreach clock $clocks {
      $clock disconnect
      $clock connect $net
    }

    # A small group on a buffer of its own can gain far more than the parent's delay.
    # If it lands more than eco_skew_ps - 8 ps before the mean, the new leaf hangs on
    # the old leaf's input net instead, and if even that is too early the group stays.
    if {[eco_earliest $clocks] < 8.0 - $eco_skew_ps} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
      if {[eco_earliest $clocks] < 8.0 - $eco_skew_ps} {
        foreach clock $clocks {
          $clock disconnect
          $clock connect [[$leaf findITerm Y] getNet]
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        puts "eco: the late registers of $name left on their leaf, any new leaf would be too early"
        continue
      }
    }
    incr moved [llength $clocks]
    incr added
  }
  lassign [eco_late_registers $port_registers $eco_skew_ps] late farthest
  puts [format "eco: round %d, %d port registers on %d new leaf buffers, %d still beyond %.1f ps, farthest %.1f ps (new nets unrouted)" \
    $round $moved $added [llength $late] $eco_skew_ps $farthest]
}

# Clock leaves over the slew aim on the extraction get a stronger buffer: the SLVT
# flavour of their own size, which keeps the footprint, or else a BUFx12 or BUFx16f,
# the first that meets the aim. On the route of 1e27efa one leaf, whose registers lie
# on both sides of the bank cap_x3, reached 60.3 ps at TT in sign-off against the
# 60 ps limit. The swap comes before the repairs, so that hold is repaired with the
# faster leaf in place.
proc eco_register_clock_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

set eco_clock_slew_ps $::env(ECO_CLOCK_SLEW_PS)
set swapped 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set worst [eco_register_clock_slew $net]
  set master [[$driver getMaster] getName]
  if {$worst <= $eco_clock_slew_ps || ![regexp {^(BUF\S+)_ASAP7_75t_[LR]$} $master -> size]} {
    continue
  }
  set best $master
  set best_slew $worst
  foreach candidate [list ${size}_ASAP7_75t_SL BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_L] {
    replace_cell [$driver getName] $candidate
    set slew [eco_register_clock_slew $net]
    if {$slew < $best_slew} {
      set best $candidate
      set best_slew $slew
    }
    if {$slew <= $eco_clock_slew_ps} {
      break
    }
  }
  replace_cell [$driver getName] $best
  puts [format "eco: clock net %s, register clock slew %.1f ps at the slow corner, %s to %s, %.1f ps" \
    [$net getName] $worst $master $best $best_slew]
  incr swapped
}
puts "eco: $swapped clock leaf buffers changed, aim $eco_clock_slew_ps ps at the slow corner"

# Setup first, since the registers that moved earlier take setup margin on their input
# paths, where delay cells for hold can now be sized back to buffers. Hold repair does
# not spend setup slack, and a last setup pass takes what it leaves.
# The timer sees a new net without wire, so a buffer that the repair adds looks able
# to drive any length. The change of 8be6f10 chose HB1xp67 delay cells as such buffers,
# and once routed they drove 84 to 106 um at up to 598 ps of slew. Slew repair therefore
# takes no delay cell, and setup repair only sizes and swaps cells, whose nets keep their
# extracted wires. Hold repair alone uses the delay cells, placed at the pins they hold.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_dont_use $delay_cells
repair_design -slew_margin $eco_slew_margin -verbose
set setup_options [list -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning \
                     -skip_buffer_removal -verbose]
repair_timing {*}$setup_options
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -verbose
set_dont_use $delay_cells
repair_timing {*}$setup_options

# new, resized and moved cells are legalised around the cells that stayed
set changed {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $::eco_moved $name]
      && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend unchanged $inst
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
dict for {name target} $::eco_moved {
  lassign $target tx ty
  lassign [[$block findInst $name] getLocation] x y
  set offset [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]
  puts [format "eco: %s legalised at %d %d, %.2f um from its place at the pin" $name $x $y $offset]
  if {$offset > 5.0} {
    error "eco: $name found no free site within 5 um of its bank's pin"
  }
}
puts "eco: [llength $changed] new or resized cells, [llength $unchanged] unchanged"
set ::eco_changed [dict create]
foreach inst $changed {
  dict set ::eco_changed [$inst getName] 1
}

# every net on a cell that was added, removed, resized, moved or connected anew,
# before or after the change, is routed again
set rerouted [dict create]
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set signature [eco_signature $inst]
  dict set after $name 1
  if {[dict exists $before $name] && [dict get $before $name] eq $signature} {
    continue
  }
  foreach {pin net} [lindex $signature 3] {
    dict set rerouted $net 1
  }
  if {[dict exists $before $name]} {
    foreach {pin net} [lindex [dict get $before $name] 3] {
      dict set rerouted $net 1
    }
  }
}
dict for {name signature} $before {
  if {![dict exists $after $name]} {
    foreach {pin net} [lindex $signature 3] {
      dict set rerouted $net 1
    }
  }
}
set destroyed 0
dict for {name flag} $rerouted {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires removed from $destroyed nets"

# The flow's own route can end with a violation that none of its later iterations
# mends: on the route of 1e27efa, one M2 spacing between the read data net
# bank_rdata[680] and the edge of the bank cap_y2, at the bank's pin, for 55
# iterations. Each net that the route's report names, and each net on a pin of a named
# cell within 2 um of the marker, is routed again with the change's nets.
set reach [expr {2 * $dbu}]
set drc_nets 0
foreach {all sources x1 y1 x2 y2} $markers {
  set low_x [expr {round($x1 * $dbu) - $reach}]
  set low_y [expr {round($y1 * $dbu) - $reach}]
  set high_x [expr {round($x2 * $dbu) + $reach}]
  set high_y [expr {round($y2 * $dbu) + $reach}]
  set names {}
  # split by whitespace alone, since the names keep their backslashes
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      lappend names $name
    } elseif {[regexp {^inst:(.+)$} $source -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: the route's violation report names $name, which is not in the database"
      }
      foreach iterm [$inst getITerms] {
        set box [$iterm getBBox]
        if {[$iterm getNet] eq "NULL" || [$box xMax] < $low_x || [$box xMin] > $high_x
            || [$box yMax] < $low_y || [$box yMin] > $high_y} {
          continue
        }
        lappend names [[$iterm getNet] getName]
      }
    }
  }
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: the route's violation report names net $name, which is not in the database"
    }
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr drc_nets
    }
    puts "eco: $name routed again for the route's violation at ($x1, $y1)"
  }
}
puts "eco: wires removed from $drc_nets nets of [expr {[llength $markers] / 6}] violations of the route"

# A marker on a macro's edge comes back on the same net when it is routed again (the
# change of 66e91ba moved it from y 15.57 to 13.61 um on the same edge of cap_y2). A
# routing obstruction 0.1 um wide along that edge, on the marker's layer, keeps the
# router's wires a spacing away from it while the change is routed, and is removed after.
set edge_obstructions {}
foreach {all sources x1 y1 x2 y2} $markers {
  if {![regexp {on Layer (\S+)} [string range $drc_report [string first $all $drc_report] end] -> layer_name]} {
    error "eco: no layer for the route's violation at ($x1, $y1)"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^inst:(.+)$} $source -> name] || ![[[$block findInst $name] getMaster] isBlock]} {
      continue
    }
    set box [[$block findInst $name] getBBox]
    set width [expr {round(0.1 * $dbu)}]
    set marker_x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
    set marker_y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
    set near [expr {round(0.05 * $dbu)}]
    if {abs($marker_x - [$box xMax]) <= $near} {
      set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
    } elseif {abs($marker_x - [$box xMin]) <= $near} {
      set strip [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
    } elseif {abs($marker_y - [$box yMax]) <= $near} {
      set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $width}]]
    } elseif {abs($marker_y - [$box yMin]) <= $near} {
      set strip [list [$box xMin] [expr {[$box yMin] - $width}] [$box xMax] [$box yMin]]
    } else {
      continue
    }
    lappend edge_obstructions [odb::dbObstruction_create $block $layer {*}$strip]
    puts "eco: $layer_name obstruction along the edge of $name at $strip while the change is routed"
  }
}

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# The detailed router can stop with DRT-1231, a pin without an access point, on a net
# that the change did not touch (on this design: an SE pin of a scan flop, in the second
# iteration). The pins it names are read from its output, their nets' wires removed too,
# and the route started again, up to three times.
proc eco_detailed_route { args } {
  set block [ord::get_db_block]
  set output [file join $::env(REPORTS_DIR) 5_4_eco_route_output.log]
  for {set round 1} {1} {incr round} {
    if {![catch {tee -file $output "detailed_route $args"} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || $round > 3} {
      error "eco: detailed route stopped in round $round: $message"
    }
    set handle [open $output]
    set text [read $handle]
    close $handle
    set nets 0
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: DRT-1231 names $pin, which is not in the database"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr nets
      }
      puts "eco: DRT-1231 on $pin, round $round"

      # the cells within 2 um of the pin's cell, new or resized ones marked
      set box [$inst getBBox]
      set reach [expr {2 * [$block getDbUnitsPerMicron]}]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
            || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
          continue
        }
        puts [format "eco:   near %s: %s %s at %s%s" $pin [$other getName] [[$other getMaster] getName] \
          [$other getLocation] [expr {[dict exists $::eco_changed [$other getName]] ? ", new or resized" : ""}]]
      }
    }
    if {$nets == 0} {
      error "eco: DRT-1231 named no pin whose net has a wire to remove"
    }
  }
}

# The tree's root nets keep the double-spacing rule of the tree builder. Reloaded from
# the routed database, the router read their untouched wires as 1,117 spacing violations
# on M1 and M2 that the flow's own route had not reported, and no iteration mended them.
# Their wires stay as they are, so the rule comes off before the route.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "eco: non-default rule taken off $ndr_nets routed clock nets"

set route_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1]
eco_detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  eco_detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $reports/eco_antennas.log
foreach obstruction $edge_obstructions {
  odb::dbObstruction_destroy $obstruction
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
