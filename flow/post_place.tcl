# repair buffers added during placement join the supply nets
global_connect

# every tap input register lies inside the tap zone of flow/tap_zone.tcl
set region [[ord::get_db_block] findRegion tap_zone]
if { $region == "NULL" } {
  error "post_place: the tap_zone region is missing"
}
set box [lindex [$region getBoundaries] 0]
set outside 0
set held 0
foreach group [$region getGroups] {
  foreach inst [$group getInsts] {
    incr held
    set bbox [$inst getBBox]
    if { [$bbox xMin] < [$box xMin] || [$bbox xMax] > [$box xMax] ||
         [$bbox yMin] < [$box yMin] || [$bbox yMax] > [$box yMax] } {
      incr outside
    }
  }
}
if { $held != 1025 || $outside != 0 } {
  error "post_place: $outside of $held tap input registers lie outside the tap zone"
}
puts "post_place: all $held tap input registers lie inside the tap zone"
