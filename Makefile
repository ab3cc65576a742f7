# Serles-BTK chip build

TOP := serles_btk
BUILD ?= build
OUT ?= $(BUILD)/$(TOP)

MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist

# sources in the order of design.json
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
MODES := func shift capture bist
CI_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_CORES ?= 12

include tools/tools.mk

SYNTH_DIR := $(OUT)/synth
SYNTH_SDC := constraints/func.sdc
LAYOUT_DIR := $(OUT)/layout
EARLY_DIR := $(OUT)/early
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_SETUP := flow/setup.tcl tools/tools.mk tools/pnr_hooks.tcl $(FLOW_SETTINGS)

# A speed grade builds the same stages in its own folder, with its core
# period and a settings file that the stages read. Without them every stage
# runs as for the 100 MHz part.
FLOW_SETTINGS ?=
ifdef CORE_PERIOD
export CORE_PERIOD
endif
ifdef STAGE_SETTINGS
export STAGE_SETTINGS
endif
ifdef CLK_DUTY_MIN
export CLK_DUTY_MIN
endif

.PHONY: synth floorplan place early check timing equiv scan random-start ci clean FORCE
.DELETE_ON_ERROR:

# A stage is redone when the content of what it reads changes, not its date:
# each stage depends on a list of hashes that is rewritten only when one of
# them changes.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# Each layout stage reads the last stage's database and writes its own.
LAYOUT_RUN = TOP=$(TOP) MACROS="$(MACROS)" SDC=$(SYNTH_SDC) $(PNR_RUN)

# synthesis
synth: $(SYNTH_DIR)/synth.v
$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS) tools/tools.mk $(FLOW_SETTINGS) FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(hash_inputs)
$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst|total)' $(SYNTH_DIR)/results.txt

# floorplan: die, pads, macros, scan flops and power grid
floorplan: $(LAYOUT_DIR)/5_grid.odb

$(LAYOUT_DIR)/1_floorplan.sha256: $(SYNTH_DIR)/synth.v flow/floorplan.tcl flow/pad_ring.tcl $(FLOW_SETUP) $(CONSTRAINTS) FORCE
	$(hash_inputs)
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	NETLIST=$(SYNTH_DIR)/synth.v OUT_DB=$@ $(LAYOUT_RUN) flow/floorplan.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	grep '^floorplan:' $(@:.odb=.log)

$(LAYOUT_DIR)/2_pads.sha256: $(LAYOUT_DIR)/1_floorplan.odb flow/pads.tcl flow/pad_ring.tcl $(FLOW_SETUP) FORCE
	$(hash_inputs)
$(LAYOUT_DIR)/2_pads.odb: $(LAYOUT_DIR)/2_pads.sha256
	IN_DB=$(LAYOUT_DIR)/1_floorplan.odb OUT_DB=$@ $(LAYOUT_RUN) flow/pads.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }

$(LAYOUT_DIR)/3_macros.sha256: $(LAYOUT_DIR)/2_pads.odb flow/macros.tcl $(FLOW_SETUP) FORCE
	$(hash_inputs)
$(LAYOUT_DIR)/3_macros.odb: $(LAYOUT_DIR)/3_macros.sha256
	IN_DB=$(LAYOUT_DIR)/2_pads.odb OUT_DB=$@ $(LAYOUT_RUN) flow/macros.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }

$(LAYOUT_DIR)/4_scan.sha256: $(LAYOUT_DIR)/3_macros.odb flow/scan_swap.tcl $(FLOW_SETUP) FORCE
	$(hash_inputs)
$(LAYOUT_DIR)/4_scan.odb: $(LAYOUT_DIR)/4_scan.sha256
	IN_DB=$(LAYOUT_DIR)/3_macros.odb OUT_DB=$@ $(LAYOUT_RUN) flow/scan_swap.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	grep '^scan:' $(@:.odb=.log)

$(LAYOUT_DIR)/5_grid.sha256: $(LAYOUT_DIR)/4_scan.odb flow/grid.tcl $(FLOW_SETUP) FORCE
	$(hash_inputs)
$(LAYOUT_DIR)/5_grid.odb: $(LAYOUT_DIR)/5_grid.sha256
	IN_DB=$(LAYOUT_DIR)/4_scan.odb OUT_DB=$@ $(LAYOUT_RUN) flow/grid.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }

# global placement, scan stitching, their DEF, netlist and a picture
PLACED := $(LAYOUT_DIR)/7_stitch
place: $(PLACED).def $(PLACED).png

$(LAYOUT_DIR)/6_place.sha256: $(LAYOUT_DIR)/5_grid.odb flow/place.tcl $(FLOW_SETUP) $(CONSTRAINTS) FORCE
	$(hash_inputs)
$(LAYOUT_DIR)/6_place.odb: $(LAYOUT_DIR)/6_place.sha256
	IN_DB=$(LAYOUT_DIR)/5_grid.odb OUT_DB=$@ $(LAYOUT_RUN) flow/place.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	grep -E '^(worst slack|tns)' $(@:.odb=.log)

$(LAYOUT_DIR)/7_stitch.sha256: $(LAYOUT_DIR)/6_place.odb flow/scan_stitch.tcl $(FLOW_SETUP) $(CONSTRAINTS) FORCE
	$(hash_inputs)
$(LAYOUT_DIR)/7_stitch.odb: $(LAYOUT_DIR)/7_stitch.sha256
	IN_DB=$(LAYOUT_DIR)/6_place.odb OUT_DB=$@ OUT_CHAINS=$(@:.odb=.chains) $(LAYOUT_RUN) flow/scan_stitch.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	grep '^stitch:' $(@:.odb=.log)

$(PLACED).def: $(PLACED).odb flow/write_def.tcl
	IN_DB=$< OUT_DEF=$@ OUT_NETLIST=$(@:.def=.v) $(LAYOUT_RUN) flow/write_def.tcl > $(@:.def=.def.log) 2>&1 || { tail -20 $(@:.def=.def.log); exit 1; }
$(PLACED).png: $(PLACED).def flow/picture.tcl
	IN_DEF=$< OUT_IMAGE=$@ MACROS="$(MACROS)" $(VIEW_RUN) flow/picture.tcl > $(@:.png=.png.log) 2>&1 || { tail -20 $(@:.png=.png.log); exit 1; }

# clock trees and timing repair on propagated clocks
.PHONY: cts groute route
CTS := $(LAYOUT_DIR)/8_cts
cts: $(CTS).def $(CTS).png $(foreach mode,$(MODES),$(CTS).$(mode).timing)

$(CTS).sha256: $(PLACED).odb flow/cts.tcl flow/hold_free.tcl flow/modes.tcl flow/route_layers.tcl $(FLOW_SETUP) $(CONSTRAINTS) FORCE
	$(hash_inputs)
$(CTS).odb: $(CTS).sha256
	IN_DB=$(PLACED).odb OUT_DB=$@ $(LAYOUT_RUN) flow/cts.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	grep '^cts:' $(@:.odb=.log)

# global routing, and detailed routing with antenna repair from it
GROUTE := $(LAYOUT_DIR)/9_groute
ROUTE := $(LAYOUT_DIR)/10_route
ROUTE_TIME_LIMIT ?= 5400
groute: $(GROUTE).def $(GROUTE).png $(foreach mode,$(MODES),$(GROUTE).$(mode).timing)
route: $(ROUTE).def $(ROUTE).png $(foreach mode,$(MODES),$(ROUTE).$(mode).timing)

$(GROUTE).sha256: $(CTS).odb flow/route.tcl flow/hold_free.tcl flow/modes.tcl flow/route_layers.tcl $(FLOW_SETUP) $(CONSTRAINTS) FORCE
	$(hash_inputs)
$(GROUTE).odb: $(GROUTE).sha256
	IN_DB=$(CTS).odb OUT_DB=$@ OUT_CONGESTION=$(@:.odb=.congestion.rpt) OUT_ROUTABILITY=$(@:.odb=.routability.rpt) \
	  $(LAYOUT_RUN) flow/route.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	grep -E '^(groute:|worst slack|tns)' $(@:.odb=.log)

$(ROUTE).sha256: $(GROUTE).odb flow/detail_route.tcl flow/hold_free.tcl flow/modes.tcl flow/route_layers.tcl $(FLOW_SETUP) $(CONSTRAINTS) FORCE
	$(hash_inputs)
$(ROUTE).odb: $(ROUTE).sha256
	IN_DB=$(GROUTE).odb OUT_DB=$@ OUT_DRC=$(@:.odb=.drc.rpt) \
	  ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) $(LAYOUT_RUN) flow/detail_route.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	grep '^route:' $(@:.odb=.log)

# Sign-off ECO: limits, setup and hold repaired on the routed layout with the
# margins that sign-off's extraction corners need, and clock sinks behind a
# detoured leaf net given a buffer of their own
ECO := $(LAYOUT_DIR)/11_eco
.PHONY: eco
eco: $(ECO).def $(ECO).png $(foreach mode,$(MODES),$(ECO).$(mode).timing)
$(ECO).sha256: $(ROUTE).odb flow/eco.tcl flow/hold_free.tcl flow/modes.tcl flow/route_layers.tcl $(FLOW_SETUP) $(CONSTRAINTS) FORCE
	$(hash_inputs)
$(ECO).odb: $(ECO).sha256
	IN_DB=$(ROUTE).odb OUT_DB=$@ OUT_DRC=$(@:.odb=.drc.rpt) \
	  ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) $(LAYOUT_RUN) flow/eco.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	grep '^eco:' $(@:.odb=.log)

# DEF, netlist and picture of each stage after placement
$(CTS).def $(GROUTE).def $(ROUTE).def $(ECO).def: %.def: %.odb flow/write_def.tcl
	IN_DB=$< OUT_DEF=$@ OUT_NETLIST=$(@:.def=.v) $(LAYOUT_RUN) flow/write_def.tcl > $(@:.def=.def.log) 2>&1 || { tail -20 $(@:.def=.def.log); exit 1; }
$(CTS).png $(GROUTE).png $(ROUTE).png $(ECO).png: %.png: %.def flow/picture.tcl
	IN_DEF=$< OUT_IMAGE=$@ MACROS="$(MACROS)" $(VIEW_RUN) flow/picture.tcl > $(@:.png=.png.log) 2>&1 || { tail -20 $(@:.png=.png.log); exit 1; }

# timing after the tree at both corners, one report a mode
TREE_TIMING = MODE=$(1) IN_DB=$(2) PARASITICS=$(4) TOP=$(TOP) MACROS="$(MACROS)" SDC=constraints/$(1).sdc $(PNR_RUN) flow/tree_timing.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }; \
	mv $(3).log $(3); grep -E '^(timing:|worst slack|tns|insertion:)' $(3)
$(CTS).%.timing: $(CTS).odb flow/tree_timing.tcl $(CONSTRAINTS)
	$(call TREE_TIMING,$*,$<,$@,placement)
$(GROUTE).%.timing: $(GROUTE).odb flow/tree_timing.tcl $(CONSTRAINTS)
	$(call TREE_TIMING,$*,$<,$@,global_routing)
$(ROUTE).%.timing: $(ROUTE).odb flow/tree_timing.tcl $(CONSTRAINTS)
	$(call TREE_TIMING,$*,$<,$@,extraction)
$(ECO).%.timing: $(ECO).odb flow/tree_timing.tcl $(CONSTRAINTS)
	$(call TREE_TIMING,$*,$<,$@,extraction)

# project checks on the routed layout: clock insertion, skew and slew for
# each mode at slow and fast, hold buffer share and utilization
CHECK_STAGE ?= $(ROUTE)
CHECK_SPEF ?=
CHECK_CORNERS := slow fast
.PHONY: check-clock check-area bist-sim xcheck
check-clock: $(foreach mode,$(MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_STAGE).$(mode).$(corner).clock))
$(CHECK_STAGE).%.clock: $(CHECK_STAGE).odb flow/check_clock.tcl flow/route_layers.tcl $(CONSTRAINTS) $(CHECK_SPEF)
	MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) IN_DB=$< SPEF=$(CHECK_SPEF) $(PNR_RUN) flow/check_clock.tcl > $@.log 2>&1 || { grep -E '^(clock:|Error)' $@.log; exit 1; }
	mv $@.log $@
	grep -E '^clock: (pass|FAIL)' $@
check-area: $(CHECK_STAGE).odb flow/check_area.tcl
	IN_DB=$< $(PNR_RUN) flow/check_area.tcl

# signal wires on Metal1 to Metal5, and port pins above them only on bond pads
.PHONY: check-layers
check-layers: $(CHECK_STAGE).def flow/check_layers.py
	python3 flow/check_layers.py $<

# memory BIST on a netlist: clean, a stuck bit, and BIST_INVERT
SIM_NETLIST ?= $(PLACED)
bist-sim: $(SIM_NETLIST).def
	BIST_SIM_RUN="$(BIST_SIM_RUN)" tests/bist/run_bist_sim.sh $(SIM_NETLIST).v $(OUT)/bist_sim

# four-state run: no control output unknown after reset
xcheck: $(SIM_NETLIST).def
	XCHECK_SIM_RUN="$(XCHECK_SIM_RUN)" tests/xcheck/run_xcheck.sh $(SIM_NETLIST).v $(OUT)/xcheck

# placed timing at the slow corner, one report a mode
timing: $(foreach mode,$(MODES),$(PLACED).$(mode).timing)
$(PLACED).%.timing: $(PLACED).odb flow/timing.tcl $(CONSTRAINTS)
	MODE=$* IN_DB=$< TOP=$(TOP) MACROS="$(MACROS)" SDC=constraints/$*.sdc $(PNR_RUN) flow/timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@
	grep -E '^(timing:|worst slack|tns)' $@

# placed design against the floorplan and scan targets
check: $(PLACED).odb flow/check_floorplan.tcl
	IN_DB=$< $(LAYOUT_RUN) flow/check_floorplan.tcl

# placed netlist against the RTL, scan held off
EQUIV_DIR := $(OUT)/equiv
equiv: $(EQUIV_DIR)/job.yaml
	cd $(realpath $(EQUIV_DIR)) && $(EQUIV_RUN)
$(EQUIV_DIR)/reference.v: $(RTL_FILES) tools/tools.mk
	mkdir -p $(EQUIV_DIR)
	$(EQUIV_REFERENCE_RUN) -o $@ $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
$(EQUIV_DIR)/job.yaml: $(EQUIV_DIR)/reference.v $(PLACED).def tools/equiv_job.tcl
	$(EQUIV_JOB_RUN) $(EQUIV_DIR) $(EQUIV_DIR)/reference.v $(PLACED).v $(SYNTH_DIR)/stages $(EQUIV_LIBERTY)

# constraints and placement as the sign-off command judges them early
early: $(PLACED).def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(EARLY_DIR)

# shift and capture through every chain of the stitched netlist, or of a
# later stage's (SCAN_NETLIST)
SCAN_NETLIST ?= $(PLACED)
scan: $(SCAN_NETLIST).def
	SCAN_SIM_RUN="$(SCAN_SIM_RUN)" tests/scan/run_scan_shift.sh $(SCAN_NETLIST).v $(PLACED).chains $(OUT)/scan_shift/$(notdir $(SCAN_NETLIST))

# the reset run of the testbench from random start states, and once in four
# states
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
RANDOM_SEEDS ?= 1 2 3
random-start:
	@mkdir -p $(OUT)/random_start
	@for seed in $(RANDOM_SEEDS) four-state; do \
	  start="$(call RANDOM_START,$$seed)"; \
	  [ $$seed = four-state ] && start=""; \
	  log=$(OUT)/random_start/resets.$$seed.log; \
	  $(RTL_SIM_RUN) --top btk_tb --seed 1 $$start $(RTL_FILES) $(BENCH_FILES) +test=resets +period_ns=10 > $$log 2>&1; \
	  tail -1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; echo "random-start: $$seed failed"; exit 1; }; \
	  echo "random-start: resets from $$seed passed"; \
	done

# fill, the GDS with seal ring and metal fill, and the pad list
include flow/gds.mk
FINAL := $(FILL)

# the picture of the routed layout before fill in the README, committed
LAYOUT_PICTURE ?= doc/img/layout.png
layout-picture: $(LAYOUT_PICTURE)
$(LAYOUT_PICTURE): $(GDS) flow/picture_gds.py
	$(PYTHON_EXE) flow/picture_gds.py --gds $< --layers $(KIT_DIR)/libs.tech/klayout/tech/sg13g2.lyp \
	  --out $@ --size 640 > $(OUT)/layout_picture.log 2>&1 || { tail -20 $(OUT)/layout_picture.log; exit 1; }

# static IR drop in shift against the workload's
include flow/ir.mk

# corner extraction of the routed stages, and hold buffers by class
include flow/timing.mk

# latest arrival of the test mode pins at their loads
include flow/test_pins.mk

# proofs of the mutant survivors that no bench run can catch
include flow/formal.mk

# current at each core supply pad, from the sign-off IR run
include flow/supply.mk

# hand-off views of the final layout
include flow/views.mk

# The whole sign-off of the final layout in every mode, then the project's
# own checks on it. Each step runs even if one before it failed, and the
# target fails if any did. A speed grade runs the same steps on its own
# layout (flow/grade110.mk), with its pad list compared instead of written.
SIGNOFF_DIR := $(OUT)/signoff
SIGNOFF_ARGS ?=
SIGNOFF_NAME ?= 1.0
PADS_CHECK ?= pads
.PHONY: signoff signoff-released signoff-builds signoff-1.0 signoff-layout released-def layout-picture

# Release 1.0 rebuilt must give the final DEF that was signed off.
RELEASED_DEF_SHA256 ?= 8533d90f6008a2d15e4f29cec7f443278936ed7b757e23fa9fcbbe876c29907e
released-def: $(FINAL).def
	@sum=$$(sha256sum $< | cut -c1-64); echo "released-def: sha256 $$sum of $<"; \
	  test "$$sum" = "$(RELEASED_DEF_SHA256)" || { echo "released-def: FAIL, the released DEF has $(RELEASED_DEF_SHA256)"; exit 1; }; \
	  echo "released-def: pass, the DEF of release 1.0"

# The layouts of release 1.4 are built side by side, then signed off with 14
# cores each, the second starting once the first has passed its
# layout-versus-schematic step and has only its single-threaded rule deck
# left (flow/signoff_schedule.sh): three side by side took more than the
# machine's 48 GB (signoff-5). Each sign-off runs even if the one before it
# failed, and each writes its own log.
signoff:
	$(MAKE) r14-build
	MAKE="$(MAKE)" flow/signoff_schedule.sh $(OUT)/signoff-schedule \
	  1.4 "signoff-14-100 SIGNOFF_CORES=14" 1.4-110 "signoff-14-110 SIGNOFF_CORES=14"

# The released layouts 1.0, 1.1 (the ECO on 1.0), 1.2 (the grade) and both
# parts of 1.3, built and signed off in the same way
signoff-released:
	$(MAKE) signoff-builds
	MAKE="$(MAKE)" flow/signoff_schedule.sh $(OUT)/signoff-schedule-released \
	  1.0 "signoff-1.0 SIGNOFF_CORES=14" 1.1 "signoff-eco1 SIGNOFF_CORES=14" \
	  1.2 "signoff-110 SIGNOFF_CORES=14" 1.3 "signoff-13-100 SIGNOFF_CORES=14" \
	  1.3-110 "signoff-13-110 SIGNOFF_CORES=14"
signoff-builds:
	$(MAKE) -j 2 $(GDS) $(FINAL).def grade110-build
	$(MAKE) views eco1 eco1-views $(ECO1_SYNTH_DIR)/synth.v
	$(MAKE) r13-build

signoff-1.0: signoff-layout
signoff-layout: $(GDS) $(FINAL).def views
	@failed=""; \
	$(if $(RELEASED_DEF_SHA256),$(MAKE) released-def || failed="$$failed released-def";) \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) || failed="$$failed sign-off"; \
	$(MAKE) check-clock CHECK_STAGE=$(FINAL) || failed="$$failed clock"; \
	$(MAKE) check-area CHECK_STAGE=$(FINAL) || failed="$$failed area"; \
	$(MAKE) hold-report CHECK_STAGE=$(FINAL) || failed="$$failed hold"; \
	$(MAKE) check-layers CHECK_STAGE=$(FINAL) || failed="$$failed layers"; \
	$(MAKE) check-test-pins CHECK_STAGE=$(FINAL) || failed="$$failed test-pins"; \
	$(MAKE) scan SCAN_NETLIST=$(FINAL) || failed="$$failed scan"; \
	$(MAKE) bist-sim SIM_NETLIST=$(FINAL) || failed="$$failed bist"; \
	$(MAKE) xcheck SIM_NETLIST=$(FINAL) || failed="$$failed xcheck"; \
	$(MAKE) ir-shift || failed="$$failed ir"; \
	$(MAKE) pad-currents || failed="$$failed supply"; \
	$(MAKE) $(PADS_CHECK) || failed="$$failed pads"; \
	$(MAKE) views-check || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "signoff-$(SIGNOFF_NAME): failed:$$failed"; exit 1; fi; \
	echo "signoff-$(SIGNOFF_NAME): sign-off run and project checks done"

# Release 1.1, the ECO on the 1.0 database
include flow/eco1.mk

# Release 1.2, the 110 MHz grade of release 1.1
include flow/grade110.mk

# Release 1.3, new layouts of the 100 MHz part and of the grade
include flow/release13.mk

# Release 1.4, the 1.3 layouts with the pad straps' cuts mended
include flow/release14.mk

# What continuous integration runs on every landing: the lock, design,
# bench, mutant and coverage checks of the released sources, those of
# release 1.3 with the flow of both its layouts through global placement,
# and those of release 1.4 with its faults
ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out $(OUT)/signoff-ci
	$(MAKE) ci-r13
	$(MAKE) ci-r14

clean:
	rm -rf $(OUT)
