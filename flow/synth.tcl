yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set build $::env(BUILD_DIR)
set top vlsu
file mkdir $build

# LIBRARIES
# Logic is mapped to LVT at the slow corner. SLVT is left to timing repair,
# so that its share stays a count of repaired cells.
set lvt_libs [list \
  $libdir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $libdir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $libdir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $libdir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set seq_lvt $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list \
  $libdir/fakeram7_64x256.lib \
  $libdir/fakeregfile_128x64.lib \
  $libdir/fakeregfile_32x46.lib]

# DFFHQx4 has no scan twin, so the flops must map to DFFHQN. The rest is the
# kit's own list: fractional drives, scan flops and clock gates.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Instantiated cells (the clock gate wrapper's ICG, the macros) stay black boxes.
foreach lib [concat $lvt_libs [list $libdir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib] $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# READ
set slang_args [list --top $top --ignore-assertions -D SYNTHESIS]
if {[info exists ::env(REGS_PER_PASS)] && $::env(REGS_PER_PASS) ne ""} {
  lappend slang_args -G REGS_PER_PASS=$::env(REGS_PER_PASS)
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_32x46 ICGx1_ASAP7_75t_R} {
  lappend slang_args --blackboxed-module $macro
}
read_slang -j 8 {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Register arrays become one register for each element, named as the RTL
# names the element (counted[1]), before synth's memory passes can merge an
# array's words into one wide word (a 16-bit counted[0] for two 8-bit
# elements), whose bits would then carry other elements' names.
yosys proc
memory_collect
memory_map

# GENERIC SYNTHESIS
synth -top $top -flatten -noabc
opt -purge

# Flops take the name of the register that they drive.
yosys rename -wire
opt_clean -purge

# MAPPING
dfflibmap -liberty $seq_lvt {*}$dont_use_args
opt

set constr [open $build/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr

set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $build/abc.constr -D 1176]
foreach lib $lvt_libs {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
# One tie cell for each constant pin, placed beside it. A single shared tie
# cell drove port-register flops across the core with 1.9 ns of slew.
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# CHECK AND WRITE
tee -o $build/synth_check.txt check -mapped
check -assert -mapped
set stat_args {}
foreach lib [concat $lvt_libs [list $libdir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib] $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $build/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
