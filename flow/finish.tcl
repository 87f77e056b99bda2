source flow/corners.tcl
load_stage 6_5_fix

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# PARASITICS
# The kit has one set of extraction rules, read for both corners.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# REPORTS
set ::clock_tree_built 1
read_constraints_and_parasitics func $build/6_final.spef
report_corners final
cell_count
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded -scenes slow > $build/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded -scenes fast > $build/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final_drv.rpt
