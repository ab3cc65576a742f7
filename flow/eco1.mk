# Release 1.1: scan_en qualified with test_mode, as an ECO on the 1.0 database
#
# The released sources and stages above stay as they are. The ECO's RTL and
# bench changes are patches in eco/eco1, applied to a copy in the build
# folder, and its layout is one scripted stage on the filled 1.0 database.

ECO1_OUT := $(BUILD)/$(TOP)_eco1
ECO1_SRC := $(ECO1_OUT)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_CONFIG := signoff/$(TOP)_eco1.toml
ECO1_START := $(BUILD)/$(TOP)/layout/12_fill
ECO1 := $(ECO1_OUT)/layout/13_eco1
ECO1_FINAL_DIR := $(ECO1_OUT)/final
ECO1_GDS := $(ECO1_FINAL_DIR)/$(TOP).gds
ECO1_SYNTH_DIR := $(ECO1_OUT)/synth
ECO1_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SRC)/design.json)

.PHONY: eco1 eco1-sources eco1-synth eco1-gds eco1-views eco1-picture signoff-eco1 ci-eco1

eco1: $(ECO1).def $(ECO1_GDS)

# patched copy of the released RTL, bench and model
eco1-sources: $(ECO1_SRC)/design.json
$(ECO1_OUT)/sources.sha256: $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(ECO1_PATCHES) flow/eco_sources.py FORCE
	$(hash_inputs)
$(ECO1_SRC)/design.json: $(ECO1_OUT)/sources.sha256
	python3 flow/eco_sources.py --design $(DESIGN_JSON) --out $(ECO1_SRC) $(ECO1_PATCHES)

# synthesis of the patched RTL, which sign-off takes as the netlist that the
# ECO's layout must equal
eco1-synth: $(ECO1_SYNTH_DIR)/synth.v
$(ECO1_SYNTH_DIR)/inputs.sha256: $(ECO1_OUT)/sources.sha256 $(SYNTH_SCRIPT) $(CONSTRAINTS) tools/tools.mk FORCE
	$(hash_inputs)
$(ECO1_SYNTH_DIR)/synth.v: SYNTH_DIR = $(ECO1_SYNTH_DIR)
$(ECO1_SYNTH_DIR)/synth.v: RTL_FILES = $(ECO1_RTL_FILES)
$(ECO1_SYNTH_DIR)/synth.v: $(ECO1_SYNTH_DIR)/inputs.sha256 $(ECO1_SRC)/design.json
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst|total)' $(SYNTH_DIR)/results.txt

# the ECO stage on the filled 1.0 database
$(ECO1).sha256: $(ECO1_START).odb flow/eco1.tcl flow/modes.tcl flow/route_layers.tcl flow/extract.tcl $(FLOW_SETUP) $(CONSTRAINTS) FORCE
	$(hash_inputs)
$(ECO1).odb: $(ECO1).sha256
	IN_DB=$(ECO1_START).odb OUT_DB=$@ OUT_DRC=$(@:.odb=.drc.rpt) \
	  ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) $(LAYOUT_RUN) flow/eco1.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	grep '^eco1:' $(@:.odb=.log)
$(ECO1).def: $(ECO1).odb flow/write_def.tcl
	IN_DB=$< OUT_DEF=$@ OUT_NETLIST=$(@:.def=.v) $(LAYOUT_RUN) flow/write_def.tcl > $(@:.def=.def.log) 2>&1 || { tail -20 $(@:.def=.def.log); exit 1; }
$(ECO1).png: $(ECO1).def flow/picture.tcl
	IN_DEF=$< OUT_IMAGE=$@ MACROS="$(MACROS)" $(VIEW_RUN) flow/picture.tcl > $(@:.png=.png.log) 2>&1 || { tail -20 $(@:.png=.png.log); exit 1; }
$(ECO1).%.timing: $(ECO1).odb flow/tree_timing.tcl $(CONSTRAINTS)
	$(call TREE_TIMING,$*,$<,$@,extraction)

# the GDS with seal ring and metal fill, as for 1.0
eco1-gds: $(ECO1_GDS)
$(ECO1_FINAL_DIR)/merged.gds: $(ECO1).def flow/merge_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/merge_gds.py --def $< --map $(PLATFORM_DIR)/sg13g2.map \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	  --out $@ > $(@:.gds=.log) 2>&1 || { tail -20 $(@:.gds=.log); exit 1; }
	grep '^merge: .* vias' $(@:.gds=.log)
$(ECO1_FINAL_DIR)/sealring.gds: $(FINAL_DIR)/sealring.gds $(ECO1).def
	@mkdir -p $(@D)
	test "$$(grep '^DIEAREA' $(ECO1_START).def)" = "$$(grep '^DIEAREA' $(ECO1).def)" || { echo "eco1: the die moved"; exit 1; }
	cp $< $@
$(ECO1_GDS): $(ECO1_FINAL_DIR)/merged.gds $(ECO1_FINAL_DIR)/sealring.gds flow/metal_fill.py
	$(PYTHON_EXE) flow/metal_fill.py --gds $< --sealring $(ECO1_FINAL_DIR)/sealring.gds \
	  --threads $(GDS_THREADS) --out $@ > $(@:.gds=.log) 2>&1 || { tail -20 $(@:.gds=.log); exit 1; }
	grep '^fill:' $(@:.gds=.log)

# Hand-off views of the 1.1 layout, by the rules of the 1.0 views on the ECO's
# stage; the committed ones are in views/1.1
ECO1_VIEWS_DIR := $(ECO1_OUT)/views
ECO1_VIEW_MAKE = $(MAKE) -f tools/tools.mk -f flow/views.mk OUT=$(ECO1_OUT) FINAL=$(ECO1) GDS=$(ECO1_GDS) \
  TOP=$(TOP) MACROS="$(MACROS)" MODES="$(MODES)" KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  CONSTRAINTS="$(CONSTRAINTS)" GDS_LEFS="$(GDS_LEFS)"
.PHONY: eco1-views-commit eco1-views-check
eco1-views: $(ECO1).def $(ECO1_GDS)
	$(ECO1_VIEW_MAKE) views
eco1-views-check: eco1-views
	$(ECO1_VIEW_MAKE) views-check
eco1-views-commit: eco1-views
	@mkdir -p views/1.1
	cp $(ECO1_VIEWS_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS_DIR)/$(TOP)_$(corner).lib) views/1.1/

# The pad list of the 1.1 layout, which must equal the released one
.PHONY: eco1-pads
eco1-pads: $(ECO1).def flow/pad_list.tcl flow/pad_ring.tcl
	tclsh flow/pad_list.tcl $< $(PLATFORM_DIR)/lef/sg13g2_io.lef $(ECO1_OUT)/pads.rst
	cmp doc/pads.rst $(ECO1_OUT)/pads.rst && echo "eco1: the pad list is unchanged"

# the sign-off of the 1.1 layout, then the project's checks on it
ECO1_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
signoff-eco1: $(ECO1_GDS) $(ECO1).def $(ECO1_SYNTH_DIR)/synth.v eco1-views
	@failed=""; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) $(ECO1_SIGNOFF_ARGS) --out $(ECO1_OUT)/signoff || failed="$$failed sign-off"; \
	$(MAKE) check-clock CHECK_STAGE=$(ECO1) || failed="$$failed clock"; \
	$(MAKE) check-area CHECK_STAGE=$(ECO1) || failed="$$failed area"; \
	$(MAKE) hold-report CHECK_STAGE=$(ECO1) || failed="$$failed hold"; \
	$(MAKE) check-layers CHECK_STAGE=$(ECO1) || failed="$$failed layers"; \
	$(MAKE) check-test-pins CHECK_STAGE=$(ECO1) || failed="$$failed test-pins"; \
	$(MAKE) scan SCAN_NETLIST=$(ECO1) || failed="$$failed scan"; \
	BIST_SIM_RUN="$(BIST_SIM_RUN)" tests/bist/run_bist_sim.sh $(ECO1).v $(ECO1_OUT)/bist_sim || failed="$$failed bist"; \
	XCHECK_SIM_RUN="$(XCHECK_SIM_RUN)" tests/xcheck/run_xcheck.sh $(ECO1).v $(ECO1_OUT)/xcheck || failed="$$failed xcheck"; \
	$(MAKE) ir-shift IR_STAGE=$(ECO1) IR_DIR=$(ECO1_OUT)/ir IR_WORKLOAD_REPORT=$(ECO1_OUT)/signoff/report.json || failed="$$failed ir"; \
	$(MAKE) pad-currents PAD_CURRENTS_RUN=$(ECO1_OUT)/signoff PAD_CURRENTS_DEF=$(ECO1).def || failed="$$failed supply"; \
	$(MAKE) eco1-pads || failed="$$failed pads"; \
	$(MAKE) eco1-views-check || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "signoff-eco1: failed:$$failed"; exit 1; fi; \
	echo "signoff-eco1: sign-off run and project checks done"

# what continuous integration runs of the ECO: its design and bench checks
# on the patched copy
ci-eco1: $(ECO1_SRC)/design.json
	signoff run $(ECO1_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out $(ECO1_OUT)/signoff-ci

# picture of the change, beside the test_mode and scan_en pads
eco1-picture: doc/img/eco1.png
doc/img/eco1.png: $(ECO1_FINAL_DIR)/merged.gds flow/picture_gds.py
	$(PYTHON_EXE) flow/picture_gds.py --gds $< --layers $(KIT_DIR)/libs.tech/klayout/tech/sg13g2.lyp \
	  --window 1436 2584 1536 2634 --out $@ --size 640 > $(ECO1_OUT)/picture.log 2>&1 || { tail -20 $(ECO1_OUT)/picture.log; exit 1; }
