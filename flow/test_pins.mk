# Reach of scan_en and test_mode from their pins on a saved stage
# (CHECK_STAGE), against the tester's rule for changing them
#
# The stage is read as it stands, since the sign-off targets build it
# before they run this check. A missing database fails it.
.PHONY: check-test-pins
check-test-pins: flow/check_test_pins.tcl flow/extract.tcl
	IN_DB=$(CHECK_STAGE).odb $(LAYOUT_RUN) flow/check_test_pins.tcl > $(CHECK_STAGE).test_pins.log 2>&1 || { grep -E '^(test-pins:|Error)' $(CHECK_STAGE).test_pins.log; exit 1; }
	grep '^test-pins:' $(CHECK_STAGE).test_pins.log
