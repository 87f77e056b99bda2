set design vlsu
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set lefdir $platform/lef
file mkdir $build

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# OUTLINE
# Core size in um, fixed at RTL freeze. The frozen RTL synthesises to
# 7,975 um2 of standard cells by their LEF outlines. Over 0.44 that is
# 18,125 um2, plus 10,103 um2 of macros, 28,228 um2 at 1.6:1:
# 212.52 x 132.83, rounded to whole sites and rows.
set core_width 212.544
set core_height 132.84
set core_margin 4.32

# LIBRARIES
read_lef $lefdir/asap7_tech_1x_201209.lef
read_lef $lefdir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lefdir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lefdir/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $lefdir/$macro.lef
}

source $platform/liberty_suppressions.tcl
suppress_message PPL 70

# Slow corner only until the clock tree exists. SLVT is loaded for timing
# repair, and RVT only for the clock gate of the RTL's wrapper.
foreach vt {LVT SLVT} {
  read_liberty $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libdir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty $libdir/$macro.lib
}

# Timing repair keeps to LVT and SLVT, and off DFFHQx4, which has no scan
# twin. Fractional drives are barred as in the kit.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_R}

# STAGES
proc load_stage {name} {
  global build dont_use
  read_db $build/$name.odb
  set_dont_use [get_lib_cells $dont_use]
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# A constraint that names nothing is an error, and so is any other warning
# while the SDC is read.
proc read_constraints {mode} {
  global design
  set sdc [file normalize constraints/$design.$mode.sdc]
  tee -variable log [list read_sdc $sdc]
  set problems [regexp -all -line -inline -nocase {^.*(?:warning|error|not found).*$} $log]
  if {[llength $problems]} {
    error "$sdc: [join $problems "\n"]"
  }
}

proc set_wire_estimates {} {
  global platform
  source $platform/setRC.tcl

  # The platform's clock estimate is for a thin layer. The tree runs on M5
  # and above, at 19 ohm/um.
  set_wire_rc -clock -layer M5

  # M8 and M9 get the extraction rules' resistance, which the platform omits.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
