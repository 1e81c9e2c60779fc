# Tool commands of the flow
#
# Only this folder names the tools; every other fragment calls them through
# these variables.

SYNTH_TOOL  ?= gatesyn
PNR_TOOL    ?= laypnr
# Steps that use the layout tool's own commands, sourced by the stage of the
# same name
PNR_HOOKS   ?= $(ROOT)/tools/hooks
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck

# Synthesis
#
# gatesyn reads the slow libraries of every threshold; the zipped ones are
# unpacked into build/lib/asap7 first.

SYNTH_THREADS ?= 4
export SYNTH_THREADS

ASAP7_NLDM   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIB_DIR   := $(BUILD)/lib/asap7
SS_LIBS      := $(patsubst $(ASAP7_NLDM)/%.gz,$(SS_LIB_DIR)/%,\
                  $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib.gz)))
SYNTH_INPUTS := tools/synth.tcl $(wildcard rtl/*.f rtl/*.sv rtl/*.v) $(SS_LIBS)

$(SS_LIB_DIR)/%.lib: $(ASAP7_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part && mv $@.part $@

.PHONY: synth synth-hrf_quad synth-hailstone_rf synth-libs
synth: synth-hrf_quad synth-hailstone_rf
synth-libs: $(SS_LIBS)
synth-hrf_quad: $(BUILD)/hrf_quad/synth/hrf_quad.v
synth-hailstone_rf: $(BUILD)/hailstone_rf/synth/hailstone_rf.v

# Synthesis reruns when the content of its inputs changes, not their dates,
# as the layout stages do.
define synth_rules
$(BUILD)/$(1)/synth/inputs.sha256: FORCE $(SS_LIBS)
	@mkdir -p $$(@D)
	@cat $(SYNTH_INPUTS) $(wildcard constraints/$(1)/*.sdc) | sha256sum > $$@.new.$$$$$$$$; \
	  if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	@mkdir -p $$(@D)
	set -o pipefail; BUILD=$(BUILD) $(SYNTH_TOOL) tools/synth.tcl $(1) 2>&1 | tee $$(@D)/synth.log.part; \
	  status=$$$$?; mv $$(@D)/synth.log.part $$(@D)/synth.log; exit $$$$status
endef

# The top reads the quadrant's slow view when the layout has written one, but
# does not depend on it, so that synthesis never starts the quadrant's layout.
$(eval $(call synth_rules,hrf_quad))
$(eval $(call synth_rules,hailstone_rf))

# Bench runs in the simulator, four-state
# $(call sim_bench,FILE_LIST,TOP,SEED,PLUSARGS)
sim_bench = $(SIM_TOOL) sim --threads 1 -f $(1) --top $(2) --seed $(3) $(4)
# The same from a random two-state start of MODULE
# $(call sim_bench_random,FILE_LIST,TOP,SEED,MODULE,PLUSARGS)
sim_bench_random = $(SIM_TOOL) sim --threads 1 -f $(1) --top $(2) --seed $(3) --two-state=random:$(3) --two-state-module $(4) $(5)

# Equivalence checks
include tools/equiv.mk
