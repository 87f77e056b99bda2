.PHONY: scan-stitch cts route eco finish gds check-clock check-clock-cts test-check-clock test-route-gate test-verdict test-route-fix revision-table test-revision-table

# Detailed routing and the ECO route took up to 26.5 GB (runs a0-10 to
# a0-12), most of it in the first passes: a0-13's detailed route held up to
# 22.5 GB in pass 0, 17.5 GB in passes 1 and 2 and 13.4 GB in passes 3 and 4.
# Two routes in their first passes do not fit in the machine's 47 GB side by
# side, so each starts through flow/route_gate.sh, which holds it back while
# another route on the machine is still in its first three passes.
#
# They run with jemalloc (Debian package libjemalloc2) in place of the C
# library's allocator. On a0-12's global route at 5 threads each, side by
# side, pin access took 36 CPU minutes (5:34) against 53 (8:00), and the
# first fifth of the first pass 5:48 against 6:53, with the same memory
# (14.1 against 14.8 GB). The allocator was the only difference, so the
# time went to allocation. Within a batch of windows the memory is the
# router's own working set; jemalloc gives it back between batches
# (runs/route-allocator.rst).
ROUTE_THREADS ?= $(THREADS)
ROUTE_MALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
# flow/setup.tcl sets the thread count from THREADS, over openroad's
# -threads, so the route's THREADS is set here too (without it, b0's route
# ran at b0's 3 threads in place of 12).
OPENROAD_ROUTE = env LD_PRELOAD=$(ROUTE_MALLOC) THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
ROUTE_LOCK = build/route.lock
# The stages after the detailed route (fill, extraction, timing ECO, final
# database) run at the route's count too: in make signoff they follow the
# routes, when the other revision's stages no longer need the cores.
OPENROAD_POST = env THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit

scan-stitch: $(BUILD_DIR)/6_1_stitch.odb
cts: $(BUILD_DIR)/6_2_cts.odb
route: $(BUILD_DIR)/6_4_route.odb
eco: $(BUILD_DIR)/6_5_fix.odb
finish: $(BUILD_DIR)/6_final.gds
gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_1_stitch.odb: $(BUILD_DIR)/5_place.odb flow/setup.tcl flow/scan_stitch.tcl constraints/vlsu.func.sdc
	$(TIME) $(BUILD_DIR)/6_1_stitch.time $(OPENROAD) -log $(BUILD_DIR)/6_1_stitch.log flow/scan_stitch.tcl

# Clock tree: the tree, the macro taps, repair in the functional mode at
# both corners, then hold repair of the shift paths
$(BUILD_DIR)/6_2_0_tree.odb: $(BUILD_DIR)/6_1_stitch.odb flow/corners.tcl flow/cts.tcl
	$(TIME) $(BUILD_DIR)/6_2_0_tree.time env CTS_STEP=tree $(OPENROAD) -log $(BUILD_DIR)/6_2_0_tree.log flow/cts.tcl

$(BUILD_DIR)/6_2_1_taps.odb: $(BUILD_DIR)/6_2_0_tree.odb flow/cts.tcl
	$(TIME) $(BUILD_DIR)/6_2_1_taps.time env CTS_STEP=taps $(OPENROAD) -log $(BUILD_DIR)/6_2_1_taps.log flow/cts.tcl

$(BUILD_DIR)/6_2_2_repair.odb: $(BUILD_DIR)/6_2_1_taps.odb flow/cts.tcl constraints/vlsu.func.sdc
	$(TIME) $(BUILD_DIR)/6_2_2_repair.time env CTS_STEP=repair $(OPENROAD) -log $(BUILD_DIR)/6_2_2_repair.log flow/cts.tcl

$(BUILD_DIR)/6_2_cts.odb: $(BUILD_DIR)/6_2_2_repair.odb flow/cts.tcl constraints/vlsu.shift.sdc
	$(TIME) $(BUILD_DIR)/6_2_cts.time env CTS_STEP=shift $(OPENROAD) -log $(BUILD_DIR)/6_2_cts.log flow/cts.tcl

# Routing: global route with its judgement, then antennas, detailed route
# and fill
$(BUILD_DIR)/6_3_global_route.odb: $(BUILD_DIR)/6_2_cts.odb flow/corners.tcl flow/route.tcl constraints/vlsu.func.sdc
	$(TIME) $(BUILD_DIR)/6_3_global_route.time env ROUTE_STEP=global $(OPENROAD) -log $(BUILD_DIR)/6_3_global_route.log flow/route.tcl

$(BUILD_DIR)/6_4_0_droute.odb: $(BUILD_DIR)/6_3_global_route.odb flow/route.tcl flow/route_gate.sh
	test -f $(ROUTE_MALLOC)
	flow/route_gate.sh $(ROUTE_LOCK) $(BUILD_DIR)/6_4_0_droute.log $(TIME) $(BUILD_DIR)/6_4_0_droute.time env ROUTE_STEP=detail $(OPENROAD_ROUTE) -log $(BUILD_DIR)/6_4_0_droute.log flow/route.tcl

$(BUILD_DIR)/6_4_route.odb: $(BUILD_DIR)/6_4_0_droute.odb flow/corners.tcl
	$(TIME) $(BUILD_DIR)/6_4_route.time env ROUTE_STEP=fill $(OPENROAD_POST) -log $(BUILD_DIR)/6_4_route.log flow/route.tcl

# Timing ECO on the routed database: extracted parasitics, setup and hold
# repair, and a route of the touched nets, each a step of its own
$(BUILD_DIR)/6_5_0_extract.spef: $(BUILD_DIR)/6_4_route.odb flow/eco.tcl
	$(TIME) $(BUILD_DIR)/6_5_0_extract.time env ECO_STEP=extract $(OPENROAD_POST) -log $(BUILD_DIR)/6_5_0_extract.log flow/eco.tcl

$(BUILD_DIR)/6_5_1_repair.odb: $(BUILD_DIR)/6_4_route.odb $(BUILD_DIR)/6_5_0_extract.spef flow/eco.tcl flow/route_fix.tcl constraints/vlsu.func.sdc
	$(TIME) $(BUILD_DIR)/6_5_1_repair.time env ECO_STEP=repair $(OPENROAD_POST) -log $(BUILD_DIR)/6_5_1_repair.log flow/eco.tcl

$(BUILD_DIR)/6_5_eco.odb: $(BUILD_DIR)/6_5_1_repair.odb flow/eco.tcl flow/route_fix.tcl flow/route_gate.sh
	test -f $(ROUTE_MALLOC)
	flow/route_gate.sh $(ROUTE_LOCK) $(BUILD_DIR)/6_5_eco.log $(TIME) $(BUILD_DIR)/6_5_eco.time env ECO_STEP=route $(OPENROAD_ROUTE) -log $(BUILD_DIR)/6_5_eco.log flow/eco.tcl

# The last violations of the ECO route, if any: their nets are routed again
# (a route too, so it passes the gate)
$(BUILD_DIR)/6_5_fix.odb: $(BUILD_DIR)/6_5_eco.odb flow/eco.tcl flow/route_fix.tcl flow/route_gate.sh
	test -f $(ROUTE_MALLOC)
	flow/route_gate.sh $(ROUTE_LOCK) $(BUILD_DIR)/6_5_fix.log $(TIME) $(BUILD_DIR)/6_5_fix.time env ECO_STEP=fix $(OPENROAD_ROUTE) -log $(BUILD_DIR)/6_5_fix.log flow/eco.tcl

# Final database, DEF, netlist, parasitics and GDS
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_5_fix.odb flow/finish.tcl
	$(TIME) $(BUILD_DIR)/6_final.time $(OPENROAD_POST) -log $(BUILD_DIR)/6_final.log flow/finish.tcl

# GDS through the flow's merge, with the cells' layouts as instances. The
# kit ships no layout for the fakeram and fakeregfile macros, so they stay
# empty cells, which the decks take as black boxes.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(filter-out %SRAM_1x_220121a.lef,$(GDS_LEFS)) --reference-dir $(BUILD_DIR)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt
	$(TIME) $(BUILD_DIR)/6_final_gds.time env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=vlsu \
	  -rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/6_final_gds.log 2>&1

# Insertion delay and skew of clk over every sink, at the slow corner with
# the extracted parasitics of the final database
check-clock: $(BUILD_DIR)/6_final.odb
	env CHECK_DB=$(BUILD_DIR)/6_final.odb CHECK_SPEF=$(BUILD_DIR)/6_final.spef $(OPENROAD) -log $(BUILD_DIR)/check_clock.log flow/check_clock.tcl

# The check must fail when a line buffer macro takes clk straight from the
# port. Both runs use the same wider limits, so that the unmodified tree
# passes and only the edit makes the difference.
test-check-clock: $(BUILD_DIR)/6_2_cts.odb
	env CHECK_DB=$(BUILD_DIR)/6_2_cts.odb INSERTION_MAX_PS=500 SKEW_MAX_PS=100 $(OPENROAD) -log $(BUILD_DIR)/check_clock_reference.log flow/check_clock.tcl
	! env CHECK_DB=$(BUILD_DIR)/6_2_cts.odb CHECK_CASE=tests/cases/macro_clock_early.tcl INSERTION_MAX_PS=500 SKEW_MAX_PS=100 $(OPENROAD) -log $(BUILD_DIR)/check_clock_case.log flow/check_clock.tcl

# The same check after the clock tree, with placement parasitics
check-clock-cts: $(BUILD_DIR)/6_2_cts.odb
	env CHECK_DB=$(BUILD_DIR)/6_2_cts.odb $(OPENROAD) -log $(BUILD_DIR)/check_clock_cts.log flow/check_clock.tcl

# The gate must hold a second route back until the first one's fourth pass.
test-route-gate:
	tests/cases/route_gate.sh

# make signoff's sign-off step passes only on SIGNOFF PASS (tests/verdict.sh)
test-verdict:
	tests/cases/verdict.sh

# One table of both revisions' closure figures from the run in build/ (after
# make signoff): make revision-table RUN=name COMMIT=hash
REVISION_TABLE = runs/revisions.rst
revision-table:
	python3 flow/revision_table.py $(RUN) $(COMMIT) $(REVISION_TABLE) a0:build b0:build

# The table must come from complete inputs and stop on a lost figure.
test-revision-table:
	tests/cases/revision_table.sh

# The reader of the route's violation report must read a good report and
# stop on bad ones.
test-route-fix:
	tclsh tests/cases/route_fix.tcl
