# Current into each core supply pad, from the IR run of a sign-off run

PAD_CURRENTS_RUN ?= $(OUT)/signoff
PAD_CURRENTS_DEF ?= $(FINAL).def

.PHONY: pad-currents
pad-currents: flow/pad_currents.py
	python3 flow/pad_currents.py --def $(PAD_CURRENTS_DEF) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PAD_CURRENTS_RUN)/ir
