source flow/setup.tcl

read_verilog $build/1_synth.v
link_design $design
set_dont_use [get_lib_cells $dont_use]
read_constraints func

# FROZEN FLOORPLAN
# A later revision keeps a0's outline, rows, pins and macros. They are copied
# from a0's database object by object, so nothing is placed again by rule.
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(FROZEN_DB)
set frozen [[$frozen_db getChip] getBlock]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
if {[$frozen getDbUnitsPerMicron] != $dbu} {
  error "frozen: database units differ"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# OUTLINE
set die [$frozen getDieArea]
set core [$frozen getCoreArea]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \
  -core_area [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
source $platform/openRoad/make_tracks.tcl

# MACROS
set macro_count 0
foreach frozen_inst [$frozen getInsts] {
  if {![[$frozen_inst getMaster] isBlock]} {
    continue
  }
  set name [$frozen_inst getName]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "frozen: macro $name is not in this netlist"
  }
  if {[[$inst getMaster] getName] ne [[$frozen_inst getMaster] getName]} {
    error "frozen: $name is a [[$inst getMaster] getName], not a [[$frozen_inst getMaster] getName]"
  }
  $inst setOrient [$frozen_inst getOrient]
  $inst setLocation {*}[$frozen_inst getLocation]
  $inst setPlacementStatus FIRM
  incr macro_count
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "frozen: macro [$inst getName] has no place in the frozen database"
  }
}

# ROWS
# The frozen rows already stop at the macro halos.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach frozen_row [$frozen getRows] {
  set site_name [[$frozen_row getSite] getName]
  set site NULL
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
      set site $found
    }
  }
  if {$site eq "NULL"} {
    error "frozen: site $site_name is not in the libraries"
  }
  set origin [$frozen_row getOrigin]
  odb::dbRow_create $block [$frozen_row getName] $site \
    {*}$origin [$frozen_row getOrient] [$frozen_row getDirection] \
    [$frozen_row getSiteCount] [$frozen_row getSpacing]
}

# PINS
# Supply pins come with the grid, which is built again by the same script.
foreach frozen_bterm [$frozen getBTerms] {
  if {[$frozen_bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$frozen_bterm getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "frozen: port $name is not in this netlist"
  }
  foreach frozen_pin [$frozen_bterm getBPins] {
    set pin [odb::dbBPin_create $bterm]
    foreach box [$frozen_pin getBoxes] {
      set layer [$tech findLayer [[$box getTechLayer] getName]]
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $pin setPlacementStatus [$frozen_pin getPlacementStatus]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "frozen: port [$bterm getName] is not in the frozen database"
  }
}
puts [format "frozen: %d macros, %d rows and %d ports from %s" \
  $macro_count [llength [$frozen getRows]] [llength [$block getBTerms]] $::env(FROZEN_DB)]

# UTILIZATION
# Synthesis cell area over the core less the macros, as for a0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set base_utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
odb::dbDoubleProperty_create $block base_utilization $base_utilization
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $base_utilization}]]

# TAPS
# The rows are a0's, so the taps fall where a0's did.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

report_design_area
save_stage 2_floorplan
