# Equivalence of each level's last layout netlist with the RTL (eqcheck)
#
# The stage is final once the layout has written its routed netlist, else
# place; EQUIV_STAGE names another one (synth or any stage with a database).

EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 600
EQUIV_STAGE   ?=

equiv_stage = $(or $(EQUIV_STAGE),$(if $(wildcard $(BUILD)/$(1)/final/$(1).v),final,place))
equiv_env   = SYNTH_TOOL=$(SYNTH_TOOL) PNR_TOOL=$(PNR_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) \
              EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET)

.PHONY: equiv equiv-hrf_quad equiv-hailstone_rf equiv-selftest
equiv: equiv-hrf_quad equiv-hailstone_rf

equiv-hrf_quad equiv-hailstone_rf: equiv-%: $(SS_LIBS)
	$(equiv_env) bash tools/equiv/check.sh $* $(call equiv_stage,$*)

# Each level's netlist with one AND2x2 turned into an OR2x2 must be found
# different. The netlists themselves must pass first, or a difference would
# prove nothing about the mutant.
equiv-selftest: equiv
	$(equiv_env) bash tools/equiv/check.sh hrf_quad $(call equiv_stage,hrf_quad) mutant
	$(equiv_env) bash tools/equiv/check.sh hailstone_rf $(call equiv_stage,hailstone_rf) mutant
