# Routed results of each level against the pending list

ROUTED_CASES := $(ROOT)/tests/cases/routed

.PHONY: check-routed check-routed-selftest
check-routed:
	$(ROOT)/scripts/check_routed.py hrf_quad --build $(BUILD)
	$(ROOT)/scripts/check_routed.py hailstone_rf --build $(BUILD)

# A clean layout passes; negative slack and a router violation with no
# pending rows must both be reported.
check-routed-selftest:
	$(ROOT)/scripts/check_routed.py hrf_quad --build $(ROUTED_CASES)/good --pending $(ROUTED_CASES)/pending
	! $(ROOT)/scripts/check_routed.py hrf_quad --build $(ROUTED_CASES)/bad --pending $(ROUTED_CASES)/pending > $(BUILD)/routed-selftest.log
	grep -q "FAIL, negative slack" $(BUILD)/routed-selftest.log
	grep -q "FAIL, 1 router DRC violations" $(BUILD)/routed-selftest.log
