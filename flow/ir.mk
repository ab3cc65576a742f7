# Static IR drop of both rails in scan shift, against the heavier of shift and
# the functional workload
#
# The workload's drop is the sign-off ir check's, read from the report of a
# whole sign-off run on the same layout (IR_WORKLOAD_REPORT names another).

IR_DIR := $(OUT)/ir
IR_STAGE ?= $(FINAL)
IR_WORKLOAD_REPORT ?= $(OUT)/signoff/report.json
IR_SHIFT_VCD := $(IR_DIR)/shift_sim/shift.vcd

# The specification's margin on the heavier load, and the sign-off limit,
# which is the 2% target over that margin.
IR_LOAD_MARGIN := 1.25
LIMITS ?= signoff/$(TOP).limits.toml
IR_DROP_PCT := $(shell sed -n 's/^ir_drop_pct *= *//p' $(LIMITS))

IR_RUN = TOP=$(TOP) MACROS="$(MACROS)" IN_DB=$(IR_STAGE).odb OUT_DIR=$(IR_DIR) \
  IR_DROP_PCT=$(IR_DROP_PCT) LOAD_MARGIN=$(IR_LOAD_MARGIN) $(PNR_RUN) flow/ir_shift.tcl

.PHONY: ir-shift

$(IR_SHIFT_VCD): $(IR_STAGE).def $(PLACED).chains tests/ir/shift_power_tb.sv tests/ir/run_shift_power.sh
	SHIFT_POWER_SIM_RUN="$(SHIFT_POWER_SIM_RUN)" tests/ir/run_shift_power.sh $(IR_STAGE).v $(PLACED).chains $(IR_DIR)/shift_sim

$(IR_DIR)/workload.ir: $(IR_WORKLOAD_REPORT) flow/ir_workload.py
	@mkdir -p $(IR_DIR)
	python3 flow/ir_workload.py $< $@

# shift power and drop, then both loads against the limit
ir-shift: $(IR_DIR)/workload.ir $(IR_SHIFT_VCD) flow/ir_shift.tcl
	LOAD=shift SDC=constraints/shift.sdc ACTIVITY=$(IR_SHIFT_VCD) VCD_SCOPE=shift_power_tb/dut \
	  CHECK_LOADS="workload shift" $(IR_RUN) > $(IR_DIR)/shift.log 2>&1; \
	  status=$$?; grep -E '^(ir:|Error)' $(IR_DIR)/shift.log; \
	  grep -qE '^ir: (pass|FAIL) VSS' $(IR_DIR)/shift.log || status=1; exit $$status
