source flow/corners.tcl
source flow/route_fix.tcl

# Timing ECO on the routed database, in three steps of their own:
# extraction, repair, and a route of the nets that the repair touched.
#
# Run a0-09 did all three in one session, and its detailed route assigned
# tracks to every net and reached 1,854,381 violations at 70% of its first
# pass. A trial on the same routed database, with no extraction in the
# session and only new cells free to move in legalisation, ended its first
# pass at 6,612 violations after 734 hold buffers (the first full route of
# that run: 30,804). Which of the two differences mattered was not
# isolated; both are kept. Extraction rewrites the wires in memory
# (flow/finish.tcl writes its views before it for that reason), so it runs
# in a session of its own and only its SPEF goes on; and the legaliser
# moves only new and resized cells.
set step $::env(ECO_STEP)

proc set_eco_layers {} {
  # The layers and adjustments of the global route (flow/route.tcl)
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.10
}

# Nets that carry a wire, and nets that carry guides
proc route_census {stage} {
  set wired 0
  set guided 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr nets
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
    if {[llength [$net getGuides]] > 0} {
      incr guided
    }
  }
  puts "eco $stage: $nets signal nets, $wired with wires, $guided with guides"
}

# ROUTE
# The router keeps nets that still carry wires and routes the others. It can
# stop in pin access with DRT-1231 on a pin of a net that the repair did not
# touch, when a moved neighbour blocks the access that its old wire used.
# The wires of those nets go too and the route starts again, at most three
# times; any other error, or one that names no pin, ends the stage. Logs go
# to PREFIX_droute_N.log and the violations left to PREFIX_drc.rpt.
proc eco_route {block build prefix} {
  set attempt 0
  while 1 {
    set route_log $build/${prefix}_droute_$attempt.log
    # 25 passes at most: a0's ECO route ends at 0 after 4; b0's on ab-02's
    # route stood at 2 from its fifteenth pass, and its passes 25 to 52 took
    # two hours without moving them (the fix stage takes them on)
    if {![catch {tee -file $route_log [list detailed_route -output_drc $build/${prefix}_drc.rpt -droute_end_iter 25 -verbose 1]} err]} break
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
}

if {$step eq "extract"} {
  # PARASITICS
  # The kit has one set of extraction rules, read for both corners.
  load_stage 6_4_route
  define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_5_0_extract.spef
  exit
}

if {$step eq "repair"} {
  load_stage 6_4_route
  set block [ord::get_db_block]
  set_eco_layers

  # Buffering judges wire length from the layer estimates, which extracted
  # parasitics do not supply.
  set_wire_estimates
  set ::clock_tree_built 1
  read_constraints_and_parasitics func $build/6_5_0_extract.spef
  report_corners routed
  route_census routed

  # Each net by its pins and their cells' places and masters, so that the
  # nets that the repair changes can be found afterwards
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
  # that no hold buffer is left on a path without setup slack. In the
  # functional mode the scan inputs (SI) are timed as well, so this also
  # repairs the shift paths' hold.
  remove_fillers
  set before [net_signatures]
  set count_before [llength [$block getInsts]]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  global_route -start_incremental
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

  # With DELAY_CELLS_HOLD_ONLY set (both revisions), the delay cells are freed only
  # after the slew and capacitance repair, so that they serve hold repair
  # alone: in run ab-06 b0's repair buffered a 52 um wire with an
  # HB1xp67 (wire13557), whose pin at the far end reached 334.5 ps of slew
  # at SS in the final report and in sign-off (limit 320 ps).
  if {![info exists ::env(DELAY_CELLS_HOLD_ONLY)]} {
    unset_dont_use $delay_cells
  }

  # Slew and capacitance keep 5% from the Liberty limits: in run a0-09 the
  # sign-off found 33 pins at FF up to 5.6 ps (under 2%) over, on one
  # placement buffer, where this repair had found one violation.
  repair_design_with_scan -slew_margin 5 -cap_margin 5
  if {[info exists ::env(DELAY_CELLS_HOLD_ONLY)]} {
    unset_dont_use $delay_cells
  }
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
  repair_timing -setup -repair_tns 100

  # Only new and resized cells move: the others are locked while the
  # legaliser runs, and placed again after it.
  # Cells are found again by name, since the repair may have removed some.
  set locked {}
  set resized 0
  set removed 0
  foreach entry $placed {
    lassign $entry name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr removed
    } elseif {[[$inst getMaster] getName] ne $master} {
      incr resized
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {200 50}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: $resized cells resized, $removed removed, [expr {[llength [$block getInsts]] - $count_before + $removed}] added"

  # Wires of every net whose pins changed or whose cells moved go, and the
  # incremental route gives them new guides.
  set after [net_signatures]
  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
  puts "eco: [llength $touched] nets changed or added"

  # VIOLATIONS LEFT BY THE DETAILED ROUTE (flow/route_fix.tcl)
  set touched [edge_strips $block $build/6_4_route_drc.rpt $build/6_5_1_repair_strips.txt $touched]

  global_route -end_incremental -allow_congestion
  route_census repaired

  global_connect
  save_stage 6_5_1_repair
  set f [open $build/6_5_1_repair_nets.txt w]
  puts $f [join [lsort $touched] "\n"]
  close $f
  exit
}

if {$step eq "route"} {
  load_stage 6_5_1_repair
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M7 -clock M4-M7
  route_census before

  eco_route $block $build 6_5_eco
  route_census routed

  # The edge strips of the repair step go (the routed wires stay)
  set f [open $build/6_5_1_repair_strips.txt]
  set strips [split [string trim [read $f]] "\n"]
  close $f
  set removed 0
  foreach entry $strips {
    if {$entry eq ""} continue
    lassign $entry layer_name x1 y1 x2 y2
    set gone 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] == $x1 && [$box yMin] == $y1 && [$box xMax] == $x2 && [$box yMax] == $y2} {
        odb::dbObstruction_destroy $obstruction
        set gone 1
        incr removed
        break
      }
    }
    if {!$gone} {
      error "eco: edge strip $entry not found after the route"
    }
  }
  puts "eco: $removed edge strips removed"
  check_antennas
  filler_placement $fillers
  global_connect
  check_placement
  save_stage 6_5_eco
  cell_count
  exit
}

# LAST VIOLATIONS
# The ECO route can end its passes with a few violations that its later
# passes do not move: b0 on run ab-02's route ended at two (a V4 cut spacing
# and an M5 short) from its fifteenth pass to its last. This step reads the
# ECO route's report; if it lists violations, the wires of every signal net
# that a violation names go, and the router runs again on the database,
# where those nets are the only unrouted ones (their guides stay). Where a
# violation lies between a net's wire and a supply shape, the tracks that
# pass supply shapes too close there are blocked for the stage's routes
# (rail_strips, flow/route_fix.tcl): b0
# in run ab-04 ended its ECO route with three M3 spacings to VDD via stacks,
# and routing the nets again alone put them back on the same track; routing
# again every net whose guides pass the violations' cells (96 nets) as well
# stood at 217 violations after ten passes. A second round does the same
# with what the first left. An empty report changes
# nothing (a0). Violations that no round removes stay in the database and
# are printed, for the sign-off to judge.
if {$step eq "fix"} {
  load_stage 6_5_eco
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M7 -clock M4-M7
  set report $build/6_5_eco_drc.rpt
  set round 0
  set strips {}
  while 1 {
    set left [llength [route_violations $report]]
    puts "eco fix: $left violations in $report"
    if {$left == 0} break
    if {$round == 2} {
      puts "eco fix: $left violations left after $round rounds"
      break
    }
    incr round
    if {$round == 1} {
      remove_fillers
    }
    set nets [violation_nets $block $report]
    if {[llength $nets] == 0} {
      puts "eco fix: no signal net named in the violations left"
      break
    }
    # The tracks that pass supply shapes too close, near a violation with
    # a supply net, are blocked
    lappend strips {*}[rail_strips $block $report]
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco fix: round $round, wires of [llength $nets] nets removed: [join $nets {, }]"
    eco_route $block $build 6_5_fix_$round
    set report $build/6_5_fix_${round}_drc.rpt
  }
  # The strips of every round stay until the last route has ended
  foreach strip $strips {
    odb::dbObstruction_destroy $strip
  }
  puts "eco fix: [llength $strips] strips removed after the last route"
  if {$round > 0} {
    route_census fixed
    check_antennas
    filler_placement $fillers
    global_connect
    check_placement
  }
  save_stage 6_5_fix
  cell_count
  exit
}

error "eco: unknown step $step"
