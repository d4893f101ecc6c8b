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
# the flow's own margins (flow/config.mk)
set eco_hold_margin $::env(HOLD_SLACK_MARGIN)
set eco_slew_margin $::env(SLEW_MARGIN)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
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

repair_design -slew_margin $eco_slew_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
repair_timing -setup -verbose

# new and resized cells are legalised around the cells that stayed
set changed {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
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
puts "eco: [llength $changed] new or resized cells, [llength $unchanged] unchanged"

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
    }
    if {$nets == 0} {
      error "eco: DRT-1231 named no pin whose net has a wire to remove"
    }
  }
}

set route_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1]
eco_detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  eco_detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $reports/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
