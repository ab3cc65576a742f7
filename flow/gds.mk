# Filler cells, the streamed GDS with seal ring and density fill, and the pad list

.PHONY: fill gds pads

KIT_DIR := $(PDK_ROOT)/ihp-sg13g2
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON_EXE ?= python3
FINAL_DIR := $(OUT)/final
FILL := $(LAYOUT_DIR)/12_fill
GDS := $(FINAL_DIR)/$(TOP).gds
GDS_THREADS ?= 8

# filler cells in the core rows of the routed layout
fill: $(FILL).def

$(FILL).sha256: $(ECO).odb flow/fill.tcl $(FLOW_SETUP) FORCE
	$(hash_inputs)
$(FILL).odb: $(FILL).sha256
	IN_DB=$(ECO).odb OUT_DB=$@ OUT_DRC=$(@:.odb=.drc.rpt) $(LAYOUT_RUN) flow/fill.tcl > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	grep '^fill:' $(@:.odb=.log)
$(FILL).def: $(FILL).odb flow/write_def.tcl
	IN_DB=$< OUT_DEF=$@ OUT_NETLIST=$(@:.def=.v) $(LAYOUT_RUN) flow/write_def.tcl > $(@:.def=.def.log) 2>&1 || { tail -20 $(@:.def=.def.log); exit 1; }

# The LEF views that the layout was built on, as flow/setup.tcl reads them,
# and the kit's layout of every cell.
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef) $(KIT_DIR)/libs.ref/sg13g2_sram/lef/$(macro).lef))
CELL_GDS := $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT_DIR)/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
  $(foreach macro,$(MACROS),$(KIT_DIR)/libs.ref/sg13g2_sram/gds/$(macro).gds)

gds: $(GDS)

$(FINAL_DIR)/merged.gds: $(FILL).def flow/merge_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/merge_gds.py --def $< --map $(PLATFORM_DIR)/sg13g2.map \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	  --out $@ > $(@:.gds=.log) 2>&1 || { tail -20 $(@:.gds=.log); exit 1; }
	grep '^merge: .* vias' $(@:.gds=.log)

# The kit's seal ring spans the die that the pad ring set.
$(FINAL_DIR)/sealring.gds: $(FILL).def
	@mkdir -p $(@D)
	set -- $$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000, $$3 / 1000, $$4 / 1000}' $<); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_DIR)/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(KIT_DIR)/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd width=$$1 -rd height=$$2 -rd offset_x=$$3 -rd offset_y=$$4 -rd output=$@ > $(@:.gds=.log) 2>&1 \
	  || { tail -20 $(@:.gds=.log); exit 1; }
	test -s $@

$(GDS): $(FINAL_DIR)/merged.gds $(FINAL_DIR)/sealring.gds flow/metal_fill.py
	$(PYTHON_EXE) flow/metal_fill.py --gds $< --sealring $(FINAL_DIR)/sealring.gds \
	  --threads $(GDS_THREADS) --out $@ > $(@:.gds=.log) 2>&1 || { tail -20 $(@:.gds=.log); exit 1; }
	grep '^fill:' $(@:.gds=.log)

# pad list of the layout, checked against the pad plan
pads: doc/pads.rst
doc/pads.rst: $(FILL).def flow/pad_list.tcl flow/pad_ring.tcl
	tclsh flow/pad_list.tcl $< $(PLATFORM_DIR)/lef/sg13g2_io.lef $@

# the pad list of a layout that must keep the released pads
.PHONY: pads-check
pads-check: $(FILL).def flow/pad_list.tcl flow/pad_ring.tcl
	tclsh flow/pad_list.tcl $< $(PLATFORM_DIR)/lef/sg13g2_io.lef $(OUT)/pads.rst
	cmp doc/pads.rst $(OUT)/pads.rst && echo "pads: the pad list of $< equals doc/pads.rst"
