# OWN SIGN-OFF CHECKS
# The four-state check runs on one thread and takes about half a minute.
OWN_DIR     := build/own
OWN_TIMEOUT := 100
OWN_XPROP   := python3 tests/xprop/run_xprop.py --timeout $(OWN_TIMEOUT)

.PHONY: signoff-own signoff-own-selftest

signoff-own:
	$(OWN_XPROP) --work $(OWN_DIR)/xprop

# SELF TEST
# The bad copy of slc_port drops the reset of the req_ready flop. The check must stop with an unknown
# req0_ready (exit 1), which the repository RTL must not show. Exit 2 means the check could not run.
OWN_BAD_PORT := $(OWN_DIR)/selftest/slc_port.sv

signoff-own-selftest:
	@mkdir -p $(OWN_DIR)/selftest
	sed -e "/^ *ready_q <= 1'b0;$$/d" rtl/slc_port.sv > $(OWN_BAD_PORT)
	test "$$(diff rtl/slc_port.sv $(OWN_BAD_PORT) | grep -c '^<')" -eq 1
	status=0; $(OWN_XPROP) --work $(OWN_DIR)/selftest/bad --replace rtl/slc_port.sv=$(OWN_BAD_PORT) \
	  > $(OWN_DIR)/selftest/bad.log || status=$$?; \
	  cat $(OWN_DIR)/selftest/bad.log; test $$status -eq 1
	grep -q '^XPROP UNKNOWN: req0_ready ' $(OWN_DIR)/selftest/bad.log
	status=0; $(OWN_XPROP) --work $(OWN_DIR)/selftest/good > $(OWN_DIR)/selftest/good.log || status=$$?; \
	  test $$status -le 1
	! grep -q '^XPROP UNKNOWN: req0_ready ' $(OWN_DIR)/selftest/good.log
	@echo "signoff-own-selftest: PASS, the check reports req0_ready unknown on the bad copy only"
