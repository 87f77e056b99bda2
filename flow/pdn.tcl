source flow/setup.tcl
load_stage 3_scan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and M7 straps that are the
# block's supply pins. M8 and M9 belong to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 stand 34 nm apart, and the rule
# is 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# MACRO GRIDS
# The M5 straps of the core grid cross every macro. These grids add the vias
# down to the macros' M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} \
  -cells {fakeram7_64x256}
add_pdn_connect -grid macros -layers {M4 M5}

# The register files are 6 and 8 um wide, so one or two core straps of each
# net crossed them, with one via to each of their supply pins. In run a0-10
# the payload file drew 5.7 mW through those vias, and the static drop
# reached 22.3 mV (3.19%). Straps at a quarter of the core pitch give each
# pin two or three vias per net, for 9.4 mV with the macros' power alone.
define_pdn_grid -name files -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} \
  -cells {fakeregfile_128x64 fakeregfile_32x46}
add_pdn_stripe -grid files -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid files -layers {M4 M5}
add_pdn_connect -grid files -layers {M5 M6}

pdngen

# Every supply net reaches every cell and both pins.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName] [[$iterm getMTerm] getName] is not connected"
    }
  }
}

save_stage 4_pdn
