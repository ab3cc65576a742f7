# Proofs of the mutant survivors that no bench run can catch, and the same
# checks on a bad input, which must fail

FORMAL_DIR := $(OUT)/formal
FORMAL_PROOFS := pix_port readout_order
FORMAL_COUNTEREXAMPLES := pix_port readout_order track_slot

.PHONY: formal formal-cex

formal: $(FORMAL_PROOFS:%=$(FORMAL_DIR)/%_prove/status)

formal-cex: $(FORMAL_COUNTEREXAMPLES:%=$(FORMAL_DIR)/%_cex/status)

# Each task runs in its own folder, from the checkout's root, because the
# configurations name their sources from there. Only PASS passes a proof, and
# only FAIL passes a counterexample run: an error, a time-out or no answer
# fails both.
$(FORMAL_DIR)/%_prove/status: FORCE
	@mkdir -p $(FORMAL_DIR)
	sby -f tb/formal/$*.sby prove -d $(FORMAL_DIR)/$*_prove > $(FORMAL_DIR)/$*_prove.log 2>&1 || true
	@test -f $@ || { tail -20 $(FORMAL_DIR)/$*_prove.log; echo "formal: $* gave no status"; exit 1; }
	@read verdict rest < $@; test "$$verdict" = PASS || { tail -20 $(FORMAL_DIR)/$*_prove.log; echo "formal: $* proof $$verdict"; exit 1; }
	@echo "formal: $* proved"

$(FORMAL_DIR)/%_cex/status: FORCE
	@mkdir -p $(FORMAL_DIR)
	sby -f tb/formal/$*.sby cex -d $(FORMAL_DIR)/$*_cex > $(FORMAL_DIR)/$*_cex.log 2>&1 || true
	@test -f $@ || { tail -20 $(FORMAL_DIR)/$*_cex.log; echo "formal: $* gave no status"; exit 1; }
	@read verdict rest < $@; test "$$verdict" = FAIL || { tail -20 $(FORMAL_DIR)/$*_cex.log; echo "formal: $* on the bad input $$verdict, a counterexample was expected"; exit 1; }
	@grep -h 'failed assertion' $(FORMAL_DIR)/$*_cex.log | sed 's/^.*summary: */formal: $* /'
