# Hand-off views of the final layout: GDS, abstract, timing models,
# netlists, parasitics and flat constraints

.PHONY: views views-commit views-check

VIEWS_DIR := $(OUT)/views
VIEW_LOG_DIR := $(VIEWS_DIR)/log
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_NETLISTS := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v
VIEW_RCX_RULES := $(KIT_DIR)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEW_RUN_ENV = TOP=$(TOP) MACROS="$(MACROS)"

views: $(VIEWS_DIR)/$(TOP).gds $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_SDCS)

$(VIEWS_DIR)/$(TOP).gds: $(GDS)
	@mkdir -p $(@D)
	cp $< $@

# abstract, netlists and the flat constraints of every mode, in one session
$(VIEW_LEF) $(VIEW_NETLISTS) $(VIEW_SDCS) &: $(FINAL).odb flow/views.tcl flow/views_setup.tcl $(CONSTRAINTS)
	@mkdir -p $(VIEW_LOG_DIR)
	IN_DB=$(FINAL).odb OUT_DIR=$(VIEWS_DIR) MODES="$(MODES)" $(VIEW_RUN_ENV) \
	  $(PNR_RUN) flow/views.tcl > $(VIEW_LOG_DIR)/views.log 2>&1 || { tail -20 $(VIEW_LOG_DIR)/views.log; exit 1; }
	grep '^views:' $(VIEW_LOG_DIR)/views.log

# One extraction of the final DEF, as sign-off reads and extracts it, and
# the three corners scaled from it. Sign-off's extraction is the open
# OpenROAD's, and the layout tool's own came out a median 5.7% higher in
# capacitance per net, so the open tool writes these views.
$(VIEW_SPEFS) &: $(FINAL).def flow/views_spef.tcl
	@mkdir -p $(VIEW_LOG_DIR)
	LEFS="$(GDS_LEFS)" IN_DEF=$(FINAL).def RCX_RULES=$(VIEW_RCX_RULES) OUT_DIR=$(VIEWS_DIR) TOP=$(TOP) \
	  $(VIEW_RUN) flow/views_spef.tcl > $(VIEW_LOG_DIR)/spef.log 2>&1 || { tail -20 $(VIEW_LOG_DIR)/spef.log; exit 1; }
	grep '^spef:' $(VIEW_LOG_DIR)/spef.log

# timing model of each corner from its parasitics and the functional mode
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/$(TOP)_func.sdc $(FINAL).odb flow/views_timing.tcl flow/views_setup.tcl
	@mkdir -p $(VIEW_LOG_DIR)
	CORNER=$* IN_DB=$(FINAL).odb SPEF=$< SDC=$(VIEWS_DIR)/$(TOP)_func.sdc OUT_SDC=$(VIEW_LOG_DIR)/model_$*.sdc OUT_LIB=$@ \
	  $(VIEW_RUN_ENV) $(PNR_RUN) flow/views_timing.tcl > $(VIEW_LOG_DIR)/lib_$*.log 2>&1 || { tail -20 $(VIEW_LOG_DIR)/lib_$*.log; exit 1; }
	grep -E '^(views:|worst slack)' $(VIEW_LOG_DIR)/lib_$*.log

# The abstract and the timing models are committed in views/, and sign-off
# compares them with the ones built here.
views-commit: $(VIEW_LEF) $(VIEW_LIBS)
	@mkdir -p views
	cp $^ views/

# The abstract and the models read back in a design that holds one chip
VIEW_CHECK_DIR ?= $(VIEWS_DIR)
views-check: flow/views_check.tcl $(if $(filter $(VIEWS_DIR),$(VIEW_CHECK_DIR)),$(VIEW_LEF) $(VIEW_LIBS))
	@mkdir -p $(VIEW_LOG_DIR)
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef VIEW_DIR=$(VIEW_CHECK_DIR) CORNERS="$(VIEW_CORNERS)" \
	  OUT_DIR=$(VIEW_LOG_DIR) TOP=$(TOP) $(VIEW_RUN) flow/views_check.tcl > $(VIEW_LOG_DIR)/check.log 2>&1; \
	  status=$$?; grep -E '^(check:|Error)' $(VIEW_LOG_DIR)/check.log; \
	  grep -q '^check: pass' $(VIEW_LOG_DIR)/check.log || status=1; exit $$status
