# Hailstone-RF build
#
# Every result is rebuilt from the committed files into build/.  The fragments
# below hold the targets of each part of the flow.

SHELL       := /bin/bash
ROOT        := $(abspath .)
BUILD       := $(ROOT)/build
THREADS     ?= 8
export THREADS

.PHONY: all
all: quad top

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/levels.mk
-include scripts/routed.mk
-include scripts/views.mk

# Checks of every landing
.PHONY: ci
ci:
	bash .ci/steps.sh

# Whole sign-off of each level, the quadrant first, and the project's own
# checks; outside CI. Every part runs, and the target fails if any fails.
# The parts can also run one at a time: the top's run reads the quadrant's
# under build/signoff (levels, and each quadrant's power), so signoff-top
# refuses to start without it.
SIGNOFF ?= signoff
SIGNOFF_CHECKS := check-floorplan check-routed four-state four-state-netlist scan-shift check-sram \
                  equiv flat-timing check-port-clocks check-ir-split check-targets
.PHONY: signoff signoff-quad signoff-top signoff-checks
signoff: quad top
	@status=0; \
	$(SIGNOFF) run signoff/hrf_quad.toml -j 4 --out $(BUILD)/signoff/hrf_quad || status=1; \
	$(SIGNOFF) run signoff/hailstone_rf.toml -j 3 --out $(BUILD)/signoff/hailstone_rf || status=1; \
	$(MAKE) -k $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

signoff-quad: quad
	$(SIGNOFF) run signoff/hrf_quad.toml -j 4 --out $(BUILD)/signoff/hrf_quad

signoff-top: top
	@test -f $(BUILD)/signoff/hrf_quad/report.json || \
	  { echo "signoff-top: no quadrant run under $(BUILD)/signoff/hrf_quad; run make signoff-quad first"; exit 1; }
	$(SIGNOFF) run signoff/hailstone_rf.toml -j 3 --out $(BUILD)/signoff/hailstone_rf

signoff-checks:
	$(MAKE) -k $(SIGNOFF_CHECKS)

# The release bars at each level, after a whole `make signoff`, whose
# quadrant run the top's levels and power checks read under build/signoff.
.PHONY: release
release:
	@status=0; \
	$(SIGNOFF) run signoff/hrf_quad.toml --release -j 4 --out $(BUILD)/release/hrf_quad || status=1; \
	$(SIGNOFF) run signoff/hailstone_rf.toml --release -j 3 --out $(BUILD)/release/hailstone_rf || status=1; \
	exit $$status
