# Tool commands of the flow: synthesis, layout, simulation and equivalence

# Every step uses the same fixed thread count, so that runs repeat.
THREADS ?= 8

# synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) \
  MACROS="$(MACROS)" RTL_FILES="$(RTL_FILES)" SDC=$(SYNTH_SDC) \
  $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# layout: laypnr runs OpenROAD Tcl
PNR_TOOL := laypnr
PNR_RUN = THREADS=$(THREADS) PNR_HOOKS=tools/pnr_hooks.tcl $(PNR_TOOL) -exit

# pictures and DEF reading by the open OpenROAD
VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# simulation
SIM_TOOL := poppy
SIM_RUN = $(SIM_TOOL) sim --seed $(SEED)

# scan shift simulation of the stitched netlist, given a file list
SCAN_SIM_RUN = $(SIM_TOOL) sim --top scan_shift_tb -nospecify --threads $(THREADS) -f

# equivalence: a reference without the scan outputs, then the job
EQUIV_TOOL := eqcheck
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBERTY = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQUIV_REFERENCE_RUN = $(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) \
  --remove-port scan_out --threads $(THREADS)
EQUIV_JOB_RUN = THREADS=$(THREADS) tclsh tools/equiv_job.tcl
EQUIV_RUN = $(EQUIV_TOOL) --config job.yaml

# RTL simulation of the testbench outside the sign-off command, with the kit's
# cell, pad and SRAM models; a random two-state start for the reset runs
RTL_SIM_MODELS = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_LIBS)/sg13g2_io/verilog/sg13g2_io.v \
  $(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RTL_SIM_RUN = $(SIM_TOOL) sim +define+FUNCTIONAL --timescale 1ns/1ps -nospecify \
  --threads 4 $(foreach model,$(RTL_SIM_MODELS),-v $(model))
RANDOM_START = --two-state=random:$(1) --two-state-module $(TOP)

# netlist simulations: memory BIST with a planted fault, and four states after reset
BIST_SIM_RUN = $(SIM_TOOL) sim --top bist_tb -nospecify --threads $(THREADS) -f
XCHECK_SIM_RUN = $(SIM_TOOL) sim --top xcheck_tb -nospecify --threads $(THREADS) -f

# continuous scan shift of random data on the routed netlist, for shift power
SHIFT_POWER_SIM_RUN = $(SIM_TOOL) sim --top shift_power_tb -nospecify --threads $(THREADS) -f
