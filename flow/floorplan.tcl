source flow/setup.tcl

read_verilog $build/1_synth.v
link_design $design
set_dont_use [get_lib_cells $dont_use]
read_constraints func

# OUTLINE
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]
set row_height 0.27

# MACROS
# Each macro is found by the leaf name of its wrapper. Pins of every macro
# are on its left edge (M4), so MY turns them east and R0 keeps them west.
proc macro {leaf} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$leaf.u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $leaf: found [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Lower left corner in um; y goes down to the row grid.
proc put_macro {inst x y orient} {
  global y0 row_height
  set y [expr {$y0 + floor(($y - $y0) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set halo 2.0
set bank_channel 20.0
set table_channel 10.0
set macro_gap 6.0

# North-west: micro-op tables, pins facing a shared channel for the request
# registers and the mask logic.
set uoptab0 [macro u_uoptab0]
set uoptab1 [macro u_uoptab1]
set table_width [macro_width $uoptab0]
set table_top [expr {$y1 - [macro_height $uoptab0]}]
put_macro $uoptab0 $x0 $table_top MY
put_macro $uoptab1 [expr {$x0 + $table_width + $table_channel}] $table_top R0
set request_east [expr {$x0 + 2 * $table_width + $table_channel}]

# North: line buffer. Bank 0 follows the tables and bank 1 ends at the east
# edge. The low and high halves of a bank face each other across a channel
# for the bank's write data, read data and window merge.
set bank0_lo [macro u_bank0_lo]
set bank0_hi [macro u_bank0_hi]
set bank1_lo [macro u_bank1_lo]
set bank1_hi [macro u_bank1_hi]
set ram_width [macro_width $bank0_lo]
set ram_height [macro_height $bank0_lo]
set band_bottom [expr {$y1 - $ram_height}]
set bank_width [expr {2 * $ram_width + $bank_channel}]

set bank0_x [expr {$request_east + $macro_gap}]
set bank1_x [expr {$x1 - $bank_width}]
if {$bank1_x < $bank0_x + $bank_width + $macro_gap} {
  error "outline: the line buffer banks do not fit in [expr {$x1 - $x0}] um"
}
put_macro $bank0_lo $bank0_x $band_bottom MY
put_macro $bank0_hi [expr {$bank0_x + $ram_width + $bank_channel}] $band_bottom R0
put_macro $bank1_lo $bank1_x $band_bottom MY
put_macro $bank1_hi [expr {$bank1_x + $ram_width + $bank_channel}] $band_bottom R0

# South corners: result buffers, pins toward the centre
set resbuf0 [macro u_resbuf0]
set resbuf1 [macro u_resbuf1]
put_macro $resbuf0 $x0 $y0 MY
put_macro $resbuf1 [expr {$x1 - $ram_width}] $y0 R0

# West edge, above result buffer 0: op payload, pins east
set payload_lo [macro u_payload_lo]
set payload_hi [macro u_payload_hi]
set payload_y [expr {$y0 + $ram_height + $macro_gap}]
put_macro $payload_lo $x0 $payload_y MY
put_macro $payload_hi [expr {$x0 + [macro_width $payload_lo] + $macro_gap}] $payload_y MY
set payload_top [expr {$payload_y + [macro_height $payload_lo]}]
if {$payload_top + $macro_gap > $table_top} {
  error "outline: the op payload does not fit under the micro-op tables"
}

# Rows stay clear of every macro by the halo.
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Ports of one bus, lowest bit first
proc bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Spread the pins evenly from one point of an edge to another.
proc place_row {names edge from to} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  if {$step < 0.096} {
    error "pins: $count pins on the $edge edge from $from to $to are closer than two tracks"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $along $die_height] -pin_size {0.024 0.24} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.24} -force_to_die_boundary }
      west { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.24 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list $die_width $along] -pin_size {0.24 0.024} -force_to_die_boundary }
    }
    incr index
  }
}

# North-west: both request ports over the micro-op tables
set request {}
foreach port {0 1} {
  lappend request l1d_req${port}_valid l1d_req${port}_ready l1d_req${port}_store
  lappend request {*}[bits l1d_req${port}_tag*] {*}[bits l1d_req${port}_line*] {*}[bits l1d_req${port}_mask*]
}
place_row $request north $x0 $request_east

# North: return port p over bank p, data in window byte order
foreach port {0 1} bank_x [list $bank0_x $bank1_x] {
  set return [list l1d_ret${port}_valid l1d_ret${port}_fault {*}[bits l1d_ret${port}_tag*] {*}[bits l1d_ret${port}_data*]]
  place_row $return north $bank_x [expr {$bank_x + $bank_width}]
}

# South: clock at the south-west corner, then VRF port 0 between result
# buffer 0 and the middle, port 1 between the middle and result buffer 1
place_pin -pin_name clk -layer M5 -location [list [expr {$core_margin / 2}] 0] -pin_size {0.024 0.24} -force_to_die_boundary
set middle [expr {($x0 + $x1) / 2}]
foreach port {0 1} from [list [expr {$x0 + $ram_width + $halo}] $middle] to [list $middle [expr {$x1 - $ram_width - $halo}]] {
  set write [list vrf_wr${port}_valid vrf_wr${port}_ready {*}[bits vrf_wr${port}_pdst*] {*}[bits vrf_wr${port}_data*]]
  place_row $write south $from $to
}

# West: reset near the clock corner, ROB completion, then dispatch toward
# the cracker in the north-west
place_row [list rst_n] west $y0 [expr {$y0 + 2}]
set completion [list rob_valid {*}[bits rob_id*] {*}[bits rob_status*] {*}[bits rob_ffr*]]
place_row $completion west [expr {$y0 + 4}] $payload_y
set dispatch [list disp_valid disp_ready {*}[bits disp_kind*] disp_ff {*}[bits disp_esize*] {*}[bits disp_nreg*] \
  {*}[bits disp_rob_id*] {*}[bits disp_pdst*] {*}[bits disp_pred*] {*}[bits disp_addr*]]
place_row $dispatch west $payload_y $y1

# East: APB and test between result buffer 1 and bank 1
set apb [list pclk presetn psel penable pwrite pready pslverr {*}[bits paddr*] {*}[bits pwdata*] {*}[bits prdata*]]
set test [list test_mode scan_en {*}[bits scan_in*] {*}[bits scan_out*]]
place_row [concat $test $apb] east [expr {$y0 + $ram_height + $halo}] [expr {$band_bottom - $halo}]

# Every port has a place.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}

# UTILIZATION
# Synthesis cell area over the core less the macros, kept in the database
# for the floorplan check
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
set free_area [expr {($x1 - $x0) * ($y1 - $y0) - $macro_area}]
set base_utilization [expr {$cell_area / $free_area}]
odb::dbDoubleProperty_create $block base_utilization $base_utilization
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilization %.1f%%" \
  $cell_area $macro_area [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {100 * $base_utilization}]]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

report_design_area
save_stage 2_floorplan
