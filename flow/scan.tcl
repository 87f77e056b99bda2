source flow/setup.tcl
load_stage 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# scan_replace fails on ASAP7, so each DFFHQN is rebuilt as the SDFH of the
# same drive and Vt under the same name. Both have only QN. Scan inputs stay
# open until the chains are stitched by placement.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan: [llength $flops] flops replaced"

# Every flop of the design is a scan flop now.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "scan: $master [$inst getName] has no scan twin"
  }
}

save_stage 3_scan
