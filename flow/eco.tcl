source flow/corners.tcl

# Timing ECO on the routed database: extracted parasitics, setup and hold
# repair, and a route of only the nets that the repair touched.
load_stage 6_4_route
set block [ord::get_db_block]

# Buffering judges wire length from the layer estimates, which extracted
# parasitics do not supply.
set_wire_estimates

# The layers and adjustments of the global route (flow/route.tcl)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# PARASITICS
# The kit has one set of extraction rules, read for both corners.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_5_eco_before.spef

set ::clock_tree_built 1
read_constraints func
read_spef -corner slow $build/6_5_eco_before.spef
read_spef -corner fast $build/6_5_eco_before.spef
report_corners routed

# Each net by its pins and their cells' places and masters, so that the nets
# that the repair changes can be found afterwards
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# REPAIR
# The kit's delay cells are freed for hold, as in the earlier stages. The
# hold margin is that of the earlier stages; setup repair follows hold, so
# that no hold buffer is left on a path without setup slack.
remove_fillers
set before [net_signatures]
global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_design
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement {200 50}

# Wires of every net whose pins changed or whose cells moved go, and the
# incremental route gives them new guides.
set after [net_signatures]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets changed or added"
global_route -end_incremental -allow_congestion

# ROUTE
# The router can stop in pin access with DRT-1231 on a pin of a net that the
# repair did not touch, when a moved neighbour blocks the access that its old
# wire used. The wires of those nets go too and the route starts again, at
# most three times; any other error, or one that names no pin, ends the stage.
set attempt 0
while 1 {
  set route_log $build/6_5_eco_droute_$attempt.log
  if {![catch {tee -file $route_log [list detailed_route -output_drc $build/6_5_eco_drc.rpt -droute_end_iter 64 -verbose 1]} err]} break
  set f [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $f]]
  close $f
  if {$err ne "DRT-1231" || [llength $pins] == 0 || [incr attempt] > 3} {
    error "eco: detailed_route stopped ($err), attempt $attempt"
  }
  foreach {- pin} $pins {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net at $pin" }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: DRT-1231 at $pin, wires of [[$iterm getNet] getName] removed"
  }
}
check_antennas
filler_placement $fillers
global_connect
check_placement
save_stage 6_5_eco
cell_count
exit
