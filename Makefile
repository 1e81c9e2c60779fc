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

# Checks of every landing
.PHONY: ci
ci:
	bash .ci/steps.sh
