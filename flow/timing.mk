# Corner extraction of the routed stages, and hold buffers by path class

# stages and reports that read the extraction at sign-off's corners
$(ROUTE).sha256 $(ECO).sha256: flow/extract.tcl
$(foreach stage,$(ROUTE) $(ECO),$(foreach mode,$(MODES),$(stage).$(mode).timing)): flow/extract.tcl

# hold buffers of a saved stage (CHECK_STAGE) by path class and mode
.PHONY: hold-report
hold-report: $(CHECK_STAGE).odb flow/hold_report.tcl flow/extract.tcl flow/modes.tcl $(FLOW_SETUP) $(CONSTRAINTS)
	IN_DB=$< $(LAYOUT_RUN) flow/hold_report.tcl > $(CHECK_STAGE).hold.log 2>&1 || { grep -E '^(hold:|Error)' $(CHECK_STAGE).hold.log; exit 1; }
	grep '^hold:' $(CHECK_STAGE).hold.log

# the final layout timed once with its metal fill
FILL_TIMING_DIR := $(OUT)/fill_timing
.PHONY: fill-timing
fill-timing: $(FINAL).odb $(GDS) flow/fill_timing.tcl flow/fill_shapes.py flow/extract.tcl
	@mkdir -p $(FILL_TIMING_DIR)
	$(PYTHON_EXE) flow/fill_shapes.py --gds $(GDS) --out $(FILL_TIMING_DIR)/shapes.txt
	IN_DB=$(FINAL).odb FILL_SHAPES=$(FILL_TIMING_DIR)/shapes.txt $(LAYOUT_RUN) flow/fill_timing.tcl \
	  > $(FILL_TIMING_DIR)/timing.log 2>&1 || { tail -20 $(FILL_TIMING_DIR)/timing.log; exit 1; }
	grep '^fill-timing:' $(FILL_TIMING_DIR)/timing.log
