# Usage: env DB=FILE.odb openroad -no_init -no_splash -exit flow/channel_density.tcl
# Standard cells (fill, taps and decaps aside), hold buffers, cell area and
# cell pins in the line buffer's two channels and south of the line buffer,
# one line per region. The regions are a0's floorplan (both revisions share
# it): each channel lies between a bank's two macros over their height, and
# the southern band spans both banks from y 60 um to the macros' lower edge.
# A cell counts where its centre lies. Used for runs b0-06 and b0-07.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set regions {
  ch0      70.29  90.19  90.29 136.99
  ch1     163.61  90.19 183.61 136.99
  south    37.04  60.00 216.86  90.19
}
foreach {name x1 y1 x2 y2} $regions {
  lassign [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}] X1 Y1 X2 Y2
  set cells 0
  set hold 0
  set area 0.0
  set pins 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {TAP|FILL|DECAP} [$master getName]]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx < $X1 || $cx > $X2 || $cy < $Y1 || $cy > $Y2} continue
    incr cells
    if {[string match "hold*" [$inst getName]]} {
      incr hold
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr pins [llength [$inst getITerms]]
  }
  set region_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  puts [format "%-6s cells %5d  hold %4d  area %7.1f of %7.1f um2 (%.0f%%)  pins %d" \
    $name $cells $hold $area $region_area [expr {100 * $area / $region_area}] $pins]
}
