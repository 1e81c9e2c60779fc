# Project checks of the layout and the test structures

OPENROAD       ?= openroad
CHECK_DIR      := $(BUILD)/checks
FLOORPLAN_CASES := $(ROOT)/tests/cases/floorplan

# Floorplan and scan
#
# Each level is checked on its placed DEF, and on its routed DEF as well
# once the flow writes one.

.PHONY: check-floorplan check-floorplan-hrf_quad check-floorplan-hailstone_rf
check-floorplan: check-floorplan-hrf_quad check-floorplan-hailstone_rf

define floorplan_check
check-floorplan-$(1): $(BUILD)/$(1)/place/$(1).odb $(BUILD)/$(1)/synth/$(1).v
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; LEVEL=$(1) DEF=$(BUILD)/$(1)/place/$(1).def \
	  NETLIST=$(BUILD)/$(1)/synth/$(1).v \
	  ROUTED_DEF=$(wildcard $(BUILD)/$(1)/route/$(1).def) \
	  QUAD_VIEWS=$(QUAD_VIEWS) \
	  $(OPENROAD) -no_init -exit $(ROOT)/scripts/check_floorplan.tcl 2>&1 \
	  | grep -v '^\[INFO' | tee $(CHECK_DIR)/$(1).floorplan.log
endef
$(eval $(call floorplan_check,hrf_quad))
$(eval $(call floorplan_check,hailstone_rf))

# The check must fail on each bad test layout, in the expected check
# alone, and pass on the good ones.
.PHONY: check-floorplan-selftest floorplan-cases
check-floorplan-selftest:
	tclsh $(FLOORPLAN_CASES)/selftest.tcl run $(OPENROAD) $(ROOT)/scripts/check_floorplan.tcl \
	  $(CHECK_DIR)/floorplan-selftest

# Writes the test layouts into tests/cases/floorplan, to be committed.
floorplan-cases:
	tclsh $(FLOORPLAN_CASES)/selftest.tcl generate $(OPENROAD) $(ROOT)/scripts/check_floorplan.tcl \
	  $(CHECK_DIR)/floorplan-cases

# Four-state run of the top from reset
#
# The simulator's command line comes from tools/tools.mk.

FOUR_STATE_LIST := tests/four_state/rtl.f
FOUR_STATE_TOP  := four_state_tb
FOUR_STATE_CASES := $(ROOT)/tests/cases/four_state
four_state_command = $(if $(value sim_bench),$(call sim_bench,$(FOUR_STATE_LIST),$(FOUR_STATE_TOP),1,),\
                       $(error tools/tools.mk defines no sim_bench))

.PHONY: four-state four-state-selftest
four-state:
	$(ROOT)/scripts/four_state_sim $(CHECK_DIR)/four_state/rtl -- $(four_state_command)

# Each patch breaks a reset, and the run must catch it.
four-state-selftest:
	@grep -Ev '^(#|$$)' $(FOUR_STATE_CASES)/cases.txt | while read -r patch pattern; do \
	  $(ROOT)/scripts/four_state_sim --patch $(FOUR_STATE_CASES)/$$patch --expect-fail "$$pattern" \
	    $(CHECK_DIR)/four_state/$${patch%.patch} -- $(four_state_command) || exit 1; \
	done
