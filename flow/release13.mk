# Release 1.3: the 100 MHz part and the 110 MHz grade, each a new layout
#
# The RTL of release 1.1 with the sensor port counting lines only within a
# frame and a dropped window pending until its last beat, and the core clock
# timed at 45 to 55% duty. The released sources and stages stay as they are:
# the RTL and bench changes are patches in eco/r13, applied after those of
# release 1.1 to a copy in each part's folder, and every stage of each part
# runs as for its released layout (the 100 MHz part with the stages of 1.0,
# the grade with the settings of flow/grade110.tcl, which
# flow/release13_110.tcl takes over with a shorter late clock branch), with
# CLK_DUTY_MIN set.
# Any stage or check is made as r13-100-NAME or r13-110-NAME
# (r13-100-place, r13-110-route, r13-110-check-clock CHECK_STAGE=..., ...).

R13_PATCHES := $(ECO1_PATCHES) eco/r13/rtl.patch eco/r13/tb.patch
R13_DUTY_MIN := 45
R13_100_OUT := $(BUILD)/$(TOP)_13
R13_110_OUT := $(BUILD)/$(TOP)_110_13
R13_100_SRC := $(R13_100_OUT)/src
R13_110_SRC := $(R13_110_OUT)/src
R13_100_CONFIG := signoff/$(TOP)_13.toml
R13_110_CONFIG := signoff/$(TOP)_110_13.toml
R13_110_SETTINGS := flow/release13_110.tcl
R13_100_MAKE = $(MAKE) --no-print-directory OUT=$(R13_100_OUT) DESIGN_JSON=$(R13_100_SRC)/design.json \
  SIGNOFF_CONFIG=$(R13_100_CONFIG) CLK_DUTY_MIN=$(R13_DUTY_MIN)
R13_110_MAKE = $(MAKE) --no-print-directory OUT=$(R13_110_OUT) DESIGN_JSON=$(R13_110_SRC)/design.json \
  SIGNOFF_CONFIG=$(R13_110_CONFIG) CORE_PERIOD=$(GRADE110_PERIOD) STAGE_SETTINGS=$(R13_110_SETTINGS) \
  FLOW_SETTINGS="$(R13_110_SETTINGS) $(GRADE110_SETTINGS)" LIMITS=signoff/$(TOP)_110.limits.toml CLK_DUTY_MIN=$(R13_DUTY_MIN)

.PHONY: r13-100-sources r13-110-sources r13-build r13-100-build-one r13-110-build-one signoff-13-100 signoff-13-110 ci-r13 \
  r13-views-commit r13-picture

# the patched copies, the grade's with its core clock in design.json
r13-100-sources: $(R13_100_SRC)/design.json
r13-110-sources: $(R13_110_SRC)/design.json
$(R13_100_OUT)/sources.sha256: $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(R13_PATCHES) flow/eco_sources.py FORCE
	$(hash_inputs)
$(R13_100_SRC)/design.json: $(R13_100_OUT)/sources.sha256
	python3 flow/eco_sources.py --design $(DESIGN_JSON) --out $(R13_100_SRC) $(R13_PATCHES)
$(R13_110_OUT)/sources.sha256: $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(R13_PATCHES) flow/eco_sources.py $(R13_110_SETTINGS) $(GRADE110_SETTINGS) FORCE
	$(hash_inputs)
$(R13_110_SRC)/design.json: $(R13_110_OUT)/sources.sha256
	python3 flow/eco_sources.py --design $(DESIGN_JSON) --out $(R13_110_SRC) \
	  --period clk=$(GRADE110_PERIOD) $(R13_PATCHES)

# a stage or check of either part
r13-100-%: $(R13_100_SRC)/design.json FORCE
	$(R13_100_MAKE) $*
r13-110-%: $(R13_110_SRC)/design.json FORCE
	$(R13_110_MAKE) $*

# both layouts with their GDS and views, side by side
r13-build: $(R13_100_SRC)/design.json $(R13_110_SRC)/design.json
	$(MAKE) -j 2 r13-100-build-one r13-110-build-one
r13-100-build-one: $(R13_100_SRC)/design.json
	$(R13_100_MAKE) gds views $(R13_100_OUT)/layout/12_fill.def
r13-110-build-one: $(R13_110_SRC)/design.json
	$(R13_110_MAKE) gds views $(R13_110_OUT)/layout/12_fill.def

# the sign-off of each layout, then the project's checks on it
R13_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
signoff-13-100: $(R13_100_SRC)/design.json
	$(R13_100_MAKE) signoff-layout SIGNOFF_NAME=1.3 PADS_CHECK=pads-check RELEASED_DEF_SHA256= \
	  SIGNOFF_ARGS="$(R13_SIGNOFF_ARGS)"
signoff-13-110: $(R13_110_SRC)/design.json
	$(R13_110_MAKE) signoff-layout SIGNOFF_NAME=1.3-110 PADS_CHECK=pads-check RELEASED_DEF_SHA256= \
	  SIGNOFF_ARGS="$(R13_SIGNOFF_ARGS)"

# hand-off views, committed in views/1.3 and views/1.3-110
r13-views-commit: $(R13_100_SRC)/design.json $(R13_110_SRC)/design.json
	$(R13_100_MAKE) views
	$(R13_110_MAKE) views
	@mkdir -p views/1.3 views/1.3-110
	cp $(R13_100_OUT)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(R13_100_OUT)/views/$(TOP)_$(corner).lib) views/1.3/
	cp $(R13_110_OUT)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(R13_110_OUT)/views/$(TOP)_$(corner).lib) views/1.3-110/

# pictures of the two final GDS
r13-picture: $(R13_100_SRC)/design.json $(R13_110_SRC)/design.json
	$(R13_100_MAKE) layout-picture LAYOUT_PICTURE=doc/img/layout-13.png
	$(R13_110_MAKE) layout-picture LAYOUT_PICTURE=doc/img/layout-13-110.png

# What continuous integration runs of release 1.3: the design and bench
# checks on the patched copies of both parts, and for each part the reset
# runs from random start states, the flow through global placement with the
# floorplan check, the equivalence check, the scan shift simulation and the
# early sign-off. Coverage and mutants are judged on the bench of release
# 1.4, which holds every case of 1.3 (ci-r14).
ci-r13: $(R13_100_SRC)/design.json $(R13_110_SRC)/design.json
	signoff run $(R13_100_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out $(R13_100_OUT)/signoff-ci
	signoff run $(R13_110_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out $(R13_110_OUT)/signoff-ci
	$(R13_100_MAKE) random-start place check equiv scan early
	$(R13_110_MAKE) place check equiv scan early

# The proofs that two mutant survivors change nothing, on the patched RTL:
# the configurations of tb/formal with their RTL taken from the copy
R13_FORMAL_DIR := $(R13_100_OUT)/formal
.PHONY: r13-formal
r13-formal: $(R13_100_SRC)/design.json
	@mkdir -p $(R13_FORMAL_DIR)
	@for task in $(FORMAL_PROOFS); do \
	  sed 's#^rtl/#$(R13_100_SRC)/rtl/#' tb/formal/$$task.sby > $(R13_FORMAL_DIR)/$$task.sby; \
	  rm -rf $(R13_FORMAL_DIR)/$${task}_prove; \
	  sby -f $(R13_FORMAL_DIR)/$$task.sby prove -d $(R13_FORMAL_DIR)/$${task}_prove > $(R13_FORMAL_DIR)/$${task}_prove.log 2>&1; \
	  read verdict rest < $(R13_FORMAL_DIR)/$${task}_prove/status 2>/dev/null || verdict=none; \
	  test "$$verdict" = PASS || { tail -20 $(R13_FORMAL_DIR)/$${task}_prove.log; echo "r13-formal: $$task proof $$verdict"; exit 1; }; \
	  echo "r13-formal: $$task proved on the 1.3 RTL"; \
	done
