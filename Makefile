REV ?= a0
BUILD_DIR ?= build/vlsu_$(REV)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
REGS_PER_PASS ?=
# Thread count of every flow stage. Results repeat exactly at a given count.
THREADS ?= 8
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
TIME = /usr/bin/time -f "%e s, %M kB" -o

export REV BUILD_DIR RTL_FILES REGS_PER_PASS THREADS

.PHONY: compare-floorplan test-compare-floorplan views views-abstract synth floorplan scan pdn place flow-ci check-floorplan test-check-floorplan image route-image clean ci function early xprop test-xprop test-slots-overflow check-cells test-check-cells scan-sim test-scan-sim scan-sim-final check-cells-final signoff

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
place: $(BUILD_DIR)/5_place.odb

# LAYOUT RULES OF BOTH REVISIONS
# Each rule came from a b0 run and is kept by a0 too since 54665f9's RTL,
# whose a0 layout is new anyway: with a0's earlier placement, tree and ECO
# rules, run ab-06's a0 detailed route did not converge (282 violations
# after pass 16, 1,712 after pass 17, each pass about 8 minutes on one
# worker, as b0's route spent them in the line buffer channels in run
# ab-05).

# A macro tap changes nets in the tree step only for a predicted gain of more
# than 10 ps over its measured arrival (flow/cts.tcl, MACRO TAPS).
export TAP_MOVE_MARGIN = 10

# Global placement keeps each line buffer channel (between a bank's two
# macros) at most 50% usable (flow/place.tcl, LINE BUFFER CHANNELS). With
# the channels full, b0's detailed route spent about 70 minutes in passes on
# one worker there and left 11 violations in them (run ab-05).
export CHANNEL_MAX_DENSITY = 50

# The tree step moves or splits a leaf buffer that is more than 60 um from
# one of its sinks (flow/cts.tcl, FAR LEAVES). In run b0-07 one leaf of
# u_return0's data gate sat at a corner of bank 0's low macro, 40 to 45 um
# from its sinks in the bank's channel, and its clock pins saw 95 ps of slew
# at TT.
export LEAF_SPLIT_UM = 60

# The ECO repair frees the kit's delay cells only after its slew and
# capacitance repair (flow/eco.tcl, DELAY_CELLS_HOLD_ONLY): in run ab-06 it
# buffered a long wire of b0 with a delay cell, 14.5 ps over the slew limit
# at SS.
export DELAY_CELLS_HOLD_ONLY = 1

# The ECO repair and final report read the extracted parasitics before the
# constraints, so that the port budgets count from the register that sign-off
# counts from (flow/corners.tcl, read_constraints_and_parasitics).
export PARASITICS_FIRST = 1

ifeq ($(REV),a0)
SOURCES =
RTL_DIR = rtl
SIGNOFF_CONFIG = signoff/vlsu.toml

$(BUILD_DIR)/1_synth.v: $(RTL_FILES) flow/synth.tcl
	mkdir -p $(BUILD_DIR)
	$(TIME) $(BUILD_DIR)/1_synth.time yosys -q -l $(BUILD_DIR)/1_synth.log -c flow/synth.tcl

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/setup.tcl flow/floorplan.tcl constraints/vlsu.func.sdc
	$(TIME) $(BUILD_DIR)/2_floorplan.time $(OPENROAD) -log $(BUILD_DIR)/2_floorplan.log flow/floorplan.tcl
else
# REVISION B0 AND LATER
# a0's sources with eco/REV's patches applied to a copy. The floorplan is
# copied from a0's database after its power grid, so both revisions share
# outline, rows, pins, macros and grid.
SOURCE_DIR = build/src_$(REV)
SOURCES = $(SOURCE_DIR)/applied
RTL_DIR = $(SOURCE_DIR)/rtl
SIGNOFF_CONFIG = signoff/vlsu_$(REV).toml
FROZEN_DB ?= build/vlsu_a0/4_pdn.odb
export FROZEN_DB

# b0's own target: at most 48% base utilization in a0's outline
export BASE_UTILIZATION_MAX = 0.48

$(SOURCES): eco/apply.sh $(wildcard eco/$(REV)/*.patch) $(wildcard rtl/*.sv tb/*.sv model/*.sv sim/*.sv)
	eco/apply.sh $(REV) $(SOURCE_DIR)
	touch $@

$(BUILD_DIR)/1_synth.v: $(SOURCES) flow/synth.tcl
	mkdir -p $(BUILD_DIR)
	$(TIME) $(BUILD_DIR)/1_synth.time env RTL_FILES="$$(LC_ALL=C ls $(RTL_DIR)/*.sv | tr '\n' ' ')" yosys -q -l $(BUILD_DIR)/1_synth.log -c flow/synth.tcl

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/setup.tcl flow/floorplan_frozen.tcl constraints/vlsu.func.sdc $(FROZEN_DB)
	$(TIME) $(BUILD_DIR)/2_floorplan.time $(OPENROAD) -log $(BUILD_DIR)/2_floorplan.log flow/floorplan_frozen.tcl

build/vlsu_a0/4_pdn.odb:
	$(MAKE) REV=a0 BUILD_DIR=build/vlsu_a0 pdn

build/vlsu_a0/6_final.odb:
	$(MAKE) REV=a0 BUILD_DIR=build/vlsu_a0 gds

# Outline, pins (name, layer, shape) and macros (place, orientation) of both
# revisions' final databases, line by line
compare-floorplan: build/vlsu_a0/6_final.odb $(BUILD_DIR)/6_final.odb flow/list_floorplan.tcl
	env LIST_DB=build/vlsu_a0/6_final.odb LIST_OUT=$(BUILD_DIR)/floorplan_a0.txt $(OPENROAD) -log $(BUILD_DIR)/floorplan_a0.log flow/list_floorplan.tcl
	env LIST_DB=$(BUILD_DIR)/6_final.odb LIST_OUT=$(BUILD_DIR)/floorplan_$(REV).txt $(OPENROAD) -log $(BUILD_DIR)/floorplan_$(REV).log flow/list_floorplan.tcl
	diff $(BUILD_DIR)/floorplan_a0.txt $(BUILD_DIR)/floorplan_$(REV).txt

# The comparison must fail when one macro has moved by a site.
test-compare-floorplan: build/vlsu_a0/6_final.odb $(BUILD_DIR)/6_final.odb flow/list_floorplan.tcl
	env LIST_DB=build/vlsu_a0/6_final.odb LIST_OUT=$(BUILD_DIR)/floorplan_a0.txt $(OPENROAD) -log $(BUILD_DIR)/floorplan_a0.log flow/list_floorplan.tcl
	env LIST_DB=$(BUILD_DIR)/6_final.odb LIST_CASE=tests/cases/macro_moved.tcl LIST_OUT=$(BUILD_DIR)/floorplan_case.txt $(OPENROAD) -log $(BUILD_DIR)/floorplan_case.log flow/list_floorplan.tcl
	! diff $(BUILD_DIR)/floorplan_a0.txt $(BUILD_DIR)/floorplan_case.txt
endif

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/2_floorplan.odb flow/scan.tcl
	$(TIME) $(BUILD_DIR)/3_scan.time $(OPENROAD) -log $(BUILD_DIR)/3_scan.log flow/scan.tcl

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/3_scan.odb flow/pdn.tcl
	$(TIME) $(BUILD_DIR)/4_pdn.time $(OPENROAD) -log $(BUILD_DIR)/4_pdn.log flow/pdn.tcl

$(BUILD_DIR)/5_1_global.odb: $(BUILD_DIR)/4_pdn.odb flow/place.tcl constraints/vlsu.func.sdc
	$(TIME) $(BUILD_DIR)/5_1_global.time env PLACE_STEP=global $(OPENROAD) -log $(BUILD_DIR)/5_1_global.log flow/place.tcl

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/5_1_global.odb
	$(TIME) $(BUILD_DIR)/5_place.time env PLACE_STEP=detail $(OPENROAD) -log $(BUILD_DIR)/5_place.log flow/place.tcl

include flow/backend.mk

# CI: global placement with its checks, then the floorplan and scan check on
# that database
flow-ci: $(BUILD_DIR)/5_1_global.odb
	env CHECK_DB=$(BUILD_DIR)/5_1_global.odb $(OPENROAD) -log $(BUILD_DIR)/check_floorplan.log flow/check_floorplan.tcl

check-floorplan: $(BUILD_DIR)/5_place.odb
	env CHECK_DB=$(BUILD_DIR)/5_place.odb $(OPENROAD) -log $(BUILD_DIR)/check_floorplan.log flow/check_floorplan.tcl

# The check must fail on a turned macro and a misplaced pin.
test-check-floorplan: $(BUILD_DIR)/5_1_global.odb
	! env CHECK_DB=$(BUILD_DIR)/5_1_global.odb CHECK_CASE=tests/cases/macro_turned.tcl $(OPENROAD) -log $(BUILD_DIR)/check_floorplan_case.log flow/check_floorplan.tcl

# Picture of the placed layout
LEFS = $(shell ls $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_*.lef | grep -v SRAM | paste -sd,)

image: $(BUILD_DIR)/5_place.png

# Picture of the final layout: M5 and M6 routing, clock buffers and gates
route-image: $(BUILD_DIR)/6_final.png

$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/6_final.def flow/stage_image.py
	klayout -zz -rd layout=$(BUILD_DIR)/6_final.def -rd png=$@ -rd lefs=$(LEFS) -rd layers=M5,M6 -rd congestion= -r flow/stage_image.py

$(BUILD_DIR)/5_place.png: $(BUILD_DIR)/5_place.odb flow/layout_image.py
	env DB=$(BUILD_DIR)/5_place.odb DEF=$(BUILD_DIR)/5_place.def $(OPENROAD) flow/def.tcl > /dev/null
	klayout -zz -rd layout=$(BUILD_DIR)/5_place.def -rd png=$@ -rd lefs=$(LEFS) -r flow/layout_image.py

# HAND-OFF VIEWS
# GDS, LEF abstract, Liberty at three corners, netlist, SPEF, the SDC of each
# mode and the pin order, all from the final database. The kit has one set of
# extraction rules, so the three SPEF files are one extraction. Each Liberty
# corner is written in an OpenROAD session of its own (make -j runs them side
# by side). The abstract and the pin order are also committed in views/, and
# signoff's rebuilt check compares them with the ones built here.
VIEWS_DIR = build/views/$(REV)
VIEW = $(VIEWS_DIR)/vlsu_$(REV)
VIEW_CORNERS = SS TT FF

views-abstract: $(VIEW).lef $(VIEW).pins.csv

$(VIEW).lef: $(BUILD_DIR)/6_final.odb flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	env VIEW_STEP=lef VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -log $(VIEWS_DIR)/lef.log flow/views.tcl

$(VIEW).pins.csv: $(BUILD_DIR)/6_final.odb flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	env VIEW_STEP=pins VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -log $(VIEWS_DIR)/pins.log flow/views.tcl

$(VIEW)_%.lib: $(BUILD_DIR)/6_final.odb flow/views.tcl constraints/vlsu.func.sdc
	mkdir -p $(VIEWS_DIR)
	grep -v set_driving_cell constraints/vlsu.func.sdc > $(VIEW)_$*_view.sdc
	env VIEW_CORNER=$* VIEW_SDC=$(VIEW)_$*_view.sdc VIEW_STEP=lib VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -log $(VIEWS_DIR)/lib_$*.log flow/views.tcl

views: views-abstract $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).lib) $(BUILD_DIR)/6_final.gds
	for corner in $(VIEW_CORNERS); do cp $(BUILD_DIR)/6_final.spef $(VIEW)_$$corner.spef; done
	cp $(BUILD_DIR)/6_final.gds $(VIEW).gds
	cp $(BUILD_DIR)/6_final.v $(VIEW).v
	cp constraints/vlsu.func.sdc $(VIEW).func.sdc
	cp constraints/vlsu.shift.sdc $(VIEW).shift.sdc

# OWN CHECKS

xprop: $(SOURCES)
	XPROP_WORK=$(BUILD_DIR)/xprop tests/xprop/run.sh $(RTL_DIR)

test-xprop:
	tests/cases/xprop_intake_no_reset.sh

# The slot count check must stay quiet from power-up and fire on a count past 32.
test-slots-overflow:
	CASE_WORK=$(BUILD_DIR)/intake_slots tests/cases/intake_slots_overflow.sh

check-cells: $(BUILD_DIR)/5_place.odb
	env CHECK_DB=$(BUILD_DIR)/5_place.odb $(OPENROAD) -log $(BUILD_DIR)/check_cells.log flow/check_cells.tcl

test-check-cells: $(BUILD_DIR)/5_1_global.odb
	tests/cases/check_cells_tight.sh $(BUILD_DIR)/5_1_global.odb

scan-sim: $(BUILD_DIR)/6_1_stitch.odb
	env DB=$(BUILD_DIR)/6_1_stitch.odb NETLIST=$(BUILD_DIR)/6_1_stitch.v $(OPENROAD) flow/netlist.tcl > /dev/null
	SCAN_WORK=$(BUILD_DIR)/scan tests/scan/run.sh $(BUILD_DIR)/6_1_stitch.v $(BUILD_DIR)/6_1_stitch_chains.txt

# The same shift through every chain of the final netlist
scan-sim-final: $(BUILD_DIR)/6_final.odb
	SCAN_WORK=$(BUILD_DIR)/scan_final tests/scan/run.sh $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_1_stitch_chains.txt

check-cells-final: $(BUILD_DIR)/6_final.odb
	env CHECK_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) -log $(BUILD_DIR)/check_cells_final.log flow/check_cells.tcl

test-scan-sim: $(BUILD_DIR)/6_1_stitch.odb
	env DB=$(BUILD_DIR)/6_1_stitch.odb NETLIST=$(BUILD_DIR)/6_1_stitch.v $(OPENROAD) flow/netlist.tcl > /dev/null
	tests/cases/scan_cut_chain.sh $(BUILD_DIR)/6_1_stitch.v $(BUILD_DIR)/6_1_stitch_chains.txt

# SIGN-OFF

function: $(SOURCES)
	signoff run $(SIGNOFF_CONFIG) -D rev=$(REV) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function-$(REV)

early: $(BUILD_DIR)/5_1_global.odb
	signoff run $(SIGNOFF_CONFIG) -D rev=$(REV) --early $(BUILD_DIR)/5_1_global.odb -j 8 --out build/signoff/early-$(REV)

# The whole sign-off of both revisions: RTL to GDS, b0 on a0's floorplan,
# every check of signoff in both modes, and the project's own checks on each
# final layout (REVS, A0_THREADS, B0_THREADS, ROUTE_THREADS: tests/signoff.sh)
signoff:
	tests/signoff.sh

# The test command: function checks beside the flow through global
# placement, then the checks on the placed database.
ci:
	tests/ci.sh

clean:
	rm -rf $(BUILD_DIR)

# Protocol models, outside CI (Debian package rumur)
include model/murphi/model.mk
