source flow/corners.tcl

# Two steps, each saved: global route, judged on congestion and timing
# before anything else is spent, then detailed route and fill.
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
  load_stage 6_2_cts
  set ::clock_tree_built 1
  read_constraints func
  set_wire_estimates

  # LAYERS
  # Signals from M2 up, since M1 carries the rails and the cells' pins. The
  # clock stays on M4 and above. The platform's 0.25 holds on M2 and M3.
  # The route after repair overflowed by one track in 68 gcells between
  # the northern macros, on M3, M5 and M7, with M5 to M7 at 5 to 27% use,
  # and the router asked for less adjustment: M4 to M7 keep 0.10.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.10

  # The tree's root nets carry a non-default rule. With it, the incremental
  # route after repair stopped on an edge usage of 65,535 (GRT-0229), a count
  # gone below zero; without it the same repair routes.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  # GLOBAL ROUTE
  # Overflow is allowed so that the run ends with a congestion map and a
  # figure to judge.
  tee -variable route_log [list global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/6_3_congestion.rpt -verbose]
  # The route's parasitics are kept for the clock check.
  estimate_parasitics -global_routing -spef_file $build/6_3_global_route.spef
  report_corners global_route
  global_connect
  save_stage 6_3_global_route

  proc write_reports {} {
    global build
    cell_count
    report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded -scenes slow > $build/6_3_global_route_setup.rpt
    report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded -scenes fast > $build/6_3_global_route_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_3_global_route_drv.rpt
  }

  # Overflow is read from the router's own table, the last "Total" line of
  # its report in the log. The congestion report file is no measure: a
  # route without overflow wrote the markers of an earlier route into it.
  proc overflow {log} {
    set lines [regexp -all -line -inline {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)\s*$} $log]
    if {![llength $lines]} {
      error "global route: no overflow table in the router's log"
    }
    set total [lindex $lines end]
    if {$total == 0 && [regexp {GRT-0115} $log]} {
      error "global route: the router reports congestion that its table does not show"
    }
    return $total
  }

  # JUDGEMENT
  # Detailed routing starts only from a global route without overflow and
  # with setup within 30 ps (2.5% of the period) at the slow corner, which
  # the routed database's timing ECO (flow/eco.tcl) is there to close. On
  # this kit, setup has come out 20 to 45 ps better after detailed routing
  # than at global route, and the frozen netlist's worst path at global
  # route (run a0-08) ends at a line-buffer macro clocked 70 ps before its
  # launching register, a fix for the ECO. Repair on a congested route
  # is not worth its time: at 77,000 nets one pass of repair_design with
  # incremental routing had not ended after 16 minutes.
  set total [overflow $route_log]
  if {$total > 0} {
    write_reports
    error "global route: overflow $total, not ready for detailed routing"
  }

  # REPAIR
  # Wire parasitics from the route replace the placement estimate. Repaired
  # nets are routed again incrementally.
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  global_route -start_incremental
  repair_design_with_scan
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 5 -max_buffer_percent 20
  detailed_placement -max_displacement {1000 250}
  global_route -end_incremental -allow_congestion

  # The incremental router reports congestion (GRT-0115) without writing
  # its report, so every net is routed again from scratch, and that route,
  # with its own report, is the one judged and kept.
  tee -variable route_log [list global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/6_3_congestion_repair.rpt -verbose]
  estimate_parasitics -global_routing
  report_corners global_route_repaired

  # ANTENNAS
  # The kit has no antenna rules, so this finds nothing. It stays in to
  # fail loudly if a later technology file brings some.
  check_antennas

  global_connect
  save_stage 6_3_global_route
  write_reports

  set total [overflow $route_log]
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  puts [format "global route: overflow %d, setup WNS %.1f ps at the slow corner" $total $setup]
  if {$total > 0 || $setup < -30} {
    error "global route: not ready for detailed routing"
  }
  exit
}

if {$step eq "detail"} {
  load_stage 6_3_global_route
  set_routing_layers -signal M2-M7 -clock M4-M7

  # DETAILED ROUTE
  # 25 passes at most. a0 ends at 0 after 17; b0 (run ab-02, 12 threads)
  # stood at 11 after 25 passes and 165 minutes, and its other 39 passes
  # took 45 minutes more to reach 2, which the ECO's edge strips and fix
  # stage take on. The first 25 passes are those of a longer route.
  detailed_route -output_drc $build/6_4_route_drc.rpt -droute_end_iter 25 -verbose 1
  check_antennas

  # The routed database is a stage of its own, so that a failure in fill
  # does not cost the route (run a0-08 lost 103 minutes of routing to one).
  save_stage 6_4_0_droute
  exit
}

if {$step eq "fill"} {
  load_stage 6_4_0_droute

  # FILL
  # Fillers of each threshold voltage in use, since the placer matches the
  # implant of the neighbours (DPL-0050 without the SLVT ones).
  filler_placement $fillers
  global_connect
  check_placement
  save_stage 6_4_route
  exit
}
