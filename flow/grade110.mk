# Release 1.2: the 110 MHz grade of release 1.1
#
# The 1.1 sources on the same die and pads, with the core clock at 9.091 ns
# in the functional, capture and BIST modes. The grade runs the stages of
# the 100 MHz part in a folder of its own, with its core period and the
# settings in flow/grade110.tcl. Any stage is made for the grade as
# grade110-STAGE (grade110-place, grade110-route, grade110-gds, ...).

GRADE110_OUT := $(BUILD)/$(TOP)_110
GRADE110_SRC := $(GRADE110_OUT)/src
GRADE110_SETTINGS := flow/grade110.tcl
GRADE110_PERIOD := $(shell sed -n 's/^set stage_settings(core_period) *//p' $(GRADE110_SETTINGS))
GRADE110_PATCHES := $(ECO1_PATCHES)
GRADE110_CONFIG := signoff/$(TOP)_110.toml
GRADE110_FINAL := $(GRADE110_OUT)/layout/12_fill
GRADE110_MAKE = $(MAKE) --no-print-directory OUT=$(GRADE110_OUT) DESIGN_JSON=$(GRADE110_SRC)/design.json \
  SIGNOFF_CONFIG=$(GRADE110_CONFIG) CORE_PERIOD=$(GRADE110_PERIOD) STAGE_SETTINGS=$(GRADE110_SETTINGS) \
  FLOW_SETTINGS=$(GRADE110_SETTINGS) LIMITS=signoff/$(TOP)_110.limits.toml

.PHONY: grade110-sources grade110-build signoff-110 ci-grade110 grade110-views-commit

# the 1.1 sources, with the core clock of the grade in their design.json
grade110-sources: $(GRADE110_SRC)/design.json
$(GRADE110_OUT)/sources.sha256: $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(GRADE110_PATCHES) flow/eco_sources.py $(GRADE110_SETTINGS) FORCE
	$(hash_inputs)
$(GRADE110_SRC)/design.json: $(GRADE110_OUT)/sources.sha256
	python3 flow/eco_sources.py --design $(DESIGN_JSON) --out $(GRADE110_SRC) \
	  --period clk=$(GRADE110_PERIOD) $(GRADE110_PATCHES)

# a stage or check of the flow, made for the grade
grade110-%: $(GRADE110_SRC)/design.json FORCE
	$(GRADE110_MAKE) $*

# the grade's layout with its GDS and views, and its sign-off with the
# project's checks
GRADE110_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
grade110-build: $(GRADE110_SRC)/design.json
	$(GRADE110_MAKE) gds views $(GRADE110_FINAL).def
signoff-110: $(GRADE110_SRC)/design.json
	$(GRADE110_MAKE) signoff-layout SIGNOFF_NAME=110 PADS_CHECK=pads-check RELEASED_DEF_SHA256= \
	  SIGNOFF_ARGS="$(GRADE110_SIGNOFF_ARGS)"

# the picture of the grade's final GDS
.PHONY: grade110-picture
grade110-picture: $(GRADE110_SRC)/design.json
	$(GRADE110_MAKE) layout-picture LAYOUT_PICTURE=doc/img/layout-110.png

# hand-off views of the grade, committed in views/1.2
grade110-views-commit: grade110-views
	@mkdir -p views/1.2
	cp $(GRADE110_OUT)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(GRADE110_OUT)/views/$(TOP)_$(corner).lib) views/1.2/

# what continuous integration runs of the grade: its design and bench
# checks, its flow through global placement with the floorplan check, the
# equivalence check and the scan shift simulation, and the early sign-off
ci-grade110: $(GRADE110_SRC)/design.json
	signoff run $(GRADE110_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out $(GRADE110_OUT)/signoff-ci
	$(GRADE110_MAKE) place check equiv scan early
