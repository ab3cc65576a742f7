# Release 1.4: the layouts of release 1.3 with the pad straps' cuts mended
#
# Both parts of release 1.3 (the 100 MHz part and the 110 MHz grade), each
# with one scripted stage on its filled database (flow/pad_cuts.tcl), which
# takes the strap cuts off the VDD pads' own pins. RTL and constraints are
# those of 1.3, and the bench gains the cases of eco/r14/tb.patch. The 1.3
# stages and results stay as they are. Each part also gets the kit's rule
# decks on its pad ring (pad-drc), which sign-off leaves to the project.

R14_PATCHES := $(R13_PATCHES) eco/r14/tb.patch
R14_100_OUT := $(BUILD)/$(TOP)_14
R14_110_OUT := $(BUILD)/$(TOP)_110_14
R14_100_SRC := $(R14_100_OUT)/src
R14_110_SRC := $(R14_110_OUT)/src
R14_100 := $(R14_100_OUT)/layout/13_cuts
R14_110 := $(R14_110_OUT)/layout/13_cuts
R14_100_START := $(R13_100_OUT)/layout/12_fill
R14_110_START := $(R13_110_OUT)/layout/12_fill
R14_100_CONFIG := signoff/$(TOP)_14.toml
R14_110_CONFIG := signoff/$(TOP)_110_14.toml
R14_100_GDS := $(R14_100_OUT)/final/$(TOP).gds
R14_110_GDS := $(R14_110_OUT)/final/$(TOP).gds

.PHONY: r14-build r14-100-start r14-110-start r14-100-build-one r14-110-build-one r14-100-views r14-110-views r14-sources signoff-14-100 signoff-14-110 \
  r14-100-pad-drc r14-110-pad-drc r13-100-pad-drc r13-110-pad-drc r14-faults ci-r14

# the patched copies, the grade's with its core clock in design.json
r14-sources: $(R14_100_SRC)/design.json $(R14_110_SRC)/design.json
$(R14_100_OUT)/sources.sha256: $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(R14_PATCHES) flow/eco_sources.py FORCE
	$(hash_inputs)
$(R14_100_SRC)/design.json: $(R14_100_OUT)/sources.sha256
	python3 flow/eco_sources.py --design $(DESIGN_JSON) --out $(R14_100_SRC) $(R14_PATCHES)
$(R14_110_OUT)/sources.sha256: $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(R14_PATCHES) flow/eco_sources.py $(R13_110_SETTINGS) $(GRADE110_SETTINGS) FORCE
	$(hash_inputs)
$(R14_110_SRC)/design.json: $(R14_110_OUT)/sources.sha256
	python3 flow/eco_sources.py --design $(DESIGN_JSON) --out $(R14_110_SRC) \
	  --period clk=$(GRADE110_PERIOD) $(R14_PATCHES)

# The filled 1.3 database, DEF and GDS of each part, made by the stages of
# 1.3. The rules below name files that those stages make, so they stand only
# in the top make, never in a part's own.
r14-100-start: $(R13_100_SRC)/design.json
	$(R13_100_MAKE) $(R14_100_START).def $(R13_100_OUT)/final/$(TOP).gds
r14-110-start: $(R13_110_SRC)/design.json
	$(R13_110_MAKE) $(R14_110_START).def $(R13_110_OUT)/final/$(TOP).gds
ifeq ($(OUT),$(BUILD)/$(TOP))

# The stage, its DEF and netlist, and the GDS with the seal ring and metal
# fill of 1.3, for each part: $(1) the stage, $(2) its start, $(3) its GDS
define r14_layout
$(1).sha256: $(2).odb flow/pad_cuts.tcl $$(FLOW_SETUP) FORCE
	$$(hash_inputs)
$(1).odb: $(1).sha256
	IN_DB=$(2).odb OUT_DB=$$@ $$(LAYOUT_RUN) flow/pad_cuts.tcl > $$(@:.odb=.log) 2>&1 || { tail -20 $$(@:.odb=.log); exit 1; }
	grep '^pad cuts:' $$(@:.odb=.log)
$(1).def: $(1).odb flow/write_def.tcl
	IN_DB=$$< OUT_DEF=$$@ OUT_NETLIST=$$(@:.def=.v) $$(LAYOUT_RUN) flow/write_def.tcl > $$(@:.def=.def.log) 2>&1 || { tail -20 $$(@:.def=.def.log); exit 1; }
$(dir $(3))merged.gds: $(1).def flow/merge_gds.py
	@mkdir -p $$(@D)
	$$(PYTHON_EXE) flow/merge_gds.py --def $$< --map $$(PLATFORM_DIR)/sg13g2.map \
	  $$(foreach lef,$$(GDS_LEFS),--lef $$(lef)) $$(foreach gds,$$(CELL_GDS),--gds $$(gds)) \
	  --out $$@ > $$(@:.gds=.log) 2>&1 || { tail -20 $$(@:.gds=.log); exit 1; }
	grep '^merge: .* vias' $$(@:.gds=.log)
$(dir $(3))sealring.gds: $(1).def $(2).def
	@mkdir -p $$(@D)
	test "$$$$(grep '^DIEAREA' $(2).def)" = "$$$$(grep '^DIEAREA' $(1).def)" || { echo "r14: the die moved"; exit 1; }
	cp $(dir $(2))../final/sealring.gds $$@
$(3): $(dir $(3))merged.gds $(dir $(3))sealring.gds flow/metal_fill.py
	$$(PYTHON_EXE) flow/metal_fill.py --gds $$< --sealring $(dir $(3))sealring.gds \
	  --threads $$(GDS_THREADS) --out $$@ > $$(@:.gds=.log) 2>&1 || { tail -20 $$(@:.gds=.log); exit 1; }
	grep '^fill:' $$(@:.gds=.log)
endef
$(eval $(call r14_layout,$(R14_100),$(R14_100_START),$(R14_100_GDS)))
$(eval $(call r14_layout,$(R14_110),$(R14_110_START),$(R14_110_GDS)))

endif

# hand-off views of each part, by the rules of the 1.3 views
R14_100_VIEW_MAKE = $(MAKE) --no-print-directory -f tools/tools.mk -f flow/views.mk OUT=$(R14_100_OUT) FINAL=$(R14_100) \
  GDS=$(R14_100_GDS) TOP=$(TOP) MACROS="$(MACROS)" MODES="$(MODES)" KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  CONSTRAINTS="$(CONSTRAINTS)" GDS_LEFS="$(GDS_LEFS)" CLK_DUTY_MIN=$(R13_DUTY_MIN)
R14_110_VIEW_MAKE = $(R14_100_VIEW_MAKE) OUT=$(R14_110_OUT) FINAL=$(R14_110) GDS=$(R14_110_GDS) \
  CORE_PERIOD=$(GRADE110_PERIOD)

r14-100-views:
	$(R14_100_VIEW_MAKE) views
r14-110-views:
	$(R14_110_VIEW_MAKE) views

# both layouts with their GDS and views, side by side
r14-build: $(R14_100_SRC)/design.json $(R14_110_SRC)/design.json
	$(MAKE) -j 2 r14-100-build-one r14-110-build-one
r14-100-build-one: $(R14_100_SRC)/design.json r14-100-start
	$(MAKE) $(R14_100).def $(R14_100_GDS)
	$(R14_100_VIEW_MAKE) views
r14-110-build-one: $(R14_110_SRC)/design.json r14-110-start
	$(MAKE) $(R14_110).def $(R14_110_GDS)
	$(R14_110_VIEW_MAKE) views

# The kit's main and maximal rule decks on the pad ring of a final GDS, with
# the pads drawn in (flow/check_pad_drc.py)
PAD_DRC_THREADS ?= 8
define pad_drc
	$(PYTHON_EXE) flow/check_pad_drc.py --gds $(1) --def $(2) --out $(3) --threads $(PAD_DRC_THREADS) > $(3).log 2>&1; \
	  status=$$?; grep '^pad drc:' $(3).log; exit $$status
endef
r14-100-pad-drc: $(R14_100_GDS) $(R14_100).def flow/check_pad_drc.py
	$(call pad_drc,$(R14_100_GDS),$(R14_100).def,$(R14_100_OUT)/pad_drc)
r14-110-pad-drc: $(R14_110_GDS) $(R14_110).def flow/check_pad_drc.py
	$(call pad_drc,$(R14_110_GDS),$(R14_110).def,$(R14_110_OUT)/pad_drc)
r13-100-pad-drc: r14-100-start flow/check_pad_drc.py
	$(call pad_drc,$(R13_100_OUT)/final/$(TOP).gds,$(R14_100_START).def,$(R13_100_OUT)/pad_drc)
r13-110-pad-drc: r14-110-start flow/check_pad_drc.py
	$(call pad_drc,$(R13_110_OUT)/final/$(TOP).gds,$(R14_110_START).def,$(R13_110_OUT)/pad_drc)

# The sign-off of each layout, then the project's checks on it, run with the
# settings of its 1.3 part: $(1) the part's make, $(2) its stage, $(3) its
# folder, $(4) its configuration, $(5) its view make, $(6) its name
R14_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
define r14_signoff
	@failed=""; \
	signoff run $(4) -j $(SIGNOFF_CORES) $(R14_SIGNOFF_ARGS) --out $(3)/signoff || failed="$$failed sign-off"; \
	$(MAKE) r$(subst .,,$(6))-pad-drc || failed="$$failed pad-drc"; \
	$(1) check-clock CHECK_STAGE=$(2) || failed="$$failed clock"; \
	$(1) check-area CHECK_STAGE=$(2) || failed="$$failed area"; \
	$(1) hold-report CHECK_STAGE=$(2) || failed="$$failed hold"; \
	$(1) check-layers CHECK_STAGE=$(2) || failed="$$failed layers"; \
	$(1) check-test-pins CHECK_STAGE=$(2) || failed="$$failed test-pins"; \
	$(1) scan SCAN_NETLIST=$(2) || failed="$$failed scan"; \
	BIST_SIM_RUN="$(BIST_SIM_RUN)" tests/bist/run_bist_sim.sh $(2).v $(3)/bist_sim || failed="$$failed bist"; \
	XCHECK_SIM_RUN="$(XCHECK_SIM_RUN)" tests/xcheck/run_xcheck.sh $(2).v $(3)/xcheck || failed="$$failed xcheck"; \
	$(1) ir-shift IR_STAGE=$(2) IR_DIR=$(3)/ir IR_WORKLOAD_REPORT=$(3)/signoff/report.json || failed="$$failed ir"; \
	$(1) pad-currents PAD_CURRENTS_RUN=$(3)/signoff PAD_CURRENTS_DEF=$(2).def || failed="$$failed supply"; \
	tclsh flow/pad_list.tcl $(2).def $(PLATFORM_DIR)/lef/sg13g2_io.lef $(3)/pads.rst && cmp doc/pads.rst $(3)/pads.rst \
	  && echo "pads: the pad list of $(2).def equals doc/pads.rst" || failed="$$failed pads"; \
	$(5) views-check || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "signoff-$(6): failed:$$failed"; exit 1; fi; \
	echo "signoff-$(6): sign-off run and project checks done"
endef
signoff-14-100: $(R14_100_SRC)/design.json $(R13_100_SRC)/design.json
	$(MAKE) r14-100-build-one
	$(call r14_signoff,$(R13_100_MAKE),$(R14_100),$(R14_100_OUT),$(R14_100_CONFIG),$(R14_100_VIEW_MAKE),14-100)
signoff-14-110: $(R14_110_SRC)/design.json $(R13_110_SRC)/design.json
	$(MAKE) r14-110-build-one
	$(call r14_signoff,$(R13_110_MAKE),$(R14_110),$(R14_110_OUT),$(R14_110_CONFIG),$(R14_110_VIEW_MAKE),14-110)

# What continuous integration runs of release 1.4: the design, bench,
# coverage, mutant and fault checks on the patched copy at 100 MHz, and the
# design, bench and fault checks at 110 MHz. Its layouts need the 1.3 ones,
# whose flow through placement ci-r13 runs.
ci-r14: $(R14_100_SRC)/design.json $(R14_110_SRC)/design.json
	signoff run $(R14_100_CONFIG) --only design,bench,coverage,mutants,faults -j $(SIGNOFF_CORES) --out $(R14_100_OUT)/signoff-ci
	signoff run $(R14_110_CONFIG) --only design,bench,faults -j $(SIGNOFF_CORES) --out $(R14_110_OUT)/signoff-ci

# pictures of the strap over the south VDD pad before and after the change
.PHONY: r14-picture
r14-picture: doc/img/pad-cuts-13.png doc/img/pad-cuts-14.png
doc/img/pad-cuts-13.png: $(R13_100_OUT)/final/merged.gds flow/picture_gds.py
	$(PYTHON_EXE) flow/picture_gds.py --gds $< --layers $(KIT_DIR)/libs.tech/klayout/tech/sg13g2.lyp \
	  --window 1325 278 1365 318 --out $@ --size 480 > $(R14_100_OUT)/picture-13.log 2>&1 || { tail -20 $(R14_100_OUT)/picture-13.log; exit 1; }
doc/img/pad-cuts-14.png: $(R14_100_OUT)/final/merged.gds flow/picture_gds.py
	$(PYTHON_EXE) flow/picture_gds.py --gds $< --layers $(KIT_DIR)/libs.tech/klayout/tech/sg13g2.lyp \
	  --window 1325 278 1365 318 --out $@ --size 480 > $(R14_100_OUT)/picture-14.log 2>&1 || { tail -20 $(R14_100_OUT)/picture-14.log; exit 1; }
