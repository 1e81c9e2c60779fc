# Bench runs
#
# Every run of the bench goes through the simulator and through Verilator, the
# reset runs once more from random start states, the quadrant's own bench checks
# its BIST ports, and bist-sweep faults each of the 72 macros in turn.  Logs go to
# build/tb/.

TB_BUILD     := $(BUILD)/tb
BENCH_TOP    := hailstone_rf_tb
BENCH_LIST   := tb/bench.f
BENCH_INPUTS := $(BENCH_LIST) $(wildcard tb/*.sv) $(wildcard models/*.sv) \
                $(wildcard rtl/*.f) $(wildcard rtl/*.sv)
BENCH_PERIOD := +period_ns=0.833
BENCH_CPUS   ?=
BENCH_PIN    := $(if $(BENCH_CPUS),taskset -c $(BENCH_CPUS))

VERILATOR       ?= verilator
VERILATOR_FLAGS ?= --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2
VERILATOR_X     ?= --x-initial unique --x-assign unique

# Runs: name and plusargs
BENCH_RUNS := ordering latency random hazard returns workload reset_main reset_ring \
              reset_sweep bist bist_traffic bist_fault
RUN_ordering     := +test=ordering
RUN_latency      := +test=latency
RUN_random       := +test=random +seed=1
RUN_hazard       := +test=hazard +seed=2
RUN_returns      := +test=returns +seed=3
RUN_workload     := +test=workload +ipc_min=1000
RUN_reset_main   := +test=reset_main +seed=4
RUN_reset_ring   := +test=reset_ring +seed=5
RUN_reset_sweep  := +test=reset_sweep +seed=6
RUN_bist         := +test=bist
RUN_bist_traffic := +test=bist_traffic +seed=7
RUN_bist_fault   := +test=bist_fault

# Reset runs from random start states, seeds of the start state
RANDOM_START_RUNS  := reset_main reset_sweep
RANDOM_START_SEEDS := 11 12

# The simulator's command lines come from tools/tools.mk
sim_check = $(if $(value sim_bench),,$(error tools/tools.mk defines no sim_bench))\
            $(if $(value sim_bench_random),,$(error tools/tools.mk defines no sim_bench_random))

# A run passes when it exits 0, prints no ERROR line and ends its own output with BENCH PASS
bench_verdict = if [ $$status -eq 0 ] && ! grep -q '^ERROR' $(1) && \
                  [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ]; then \
                  echo "pass $(2)"; else echo "FAIL $(2) (see $(1))"; exit 1; fi

.PHONY: bench bench-sim bench-verilator bench-random-start bench-quad bench-collectors bist-sweep

bench: bench-sim bench-verilator bench-random-start bench-quad bench-collectors

# The simulator compiles and runs each run by itself
bench-sim: $(addprefix $(TB_BUILD)/sim/,$(addsuffix .log,$(BENCH_RUNS)))

$(TB_BUILD)/sim/%.log: $(BENCH_INPUTS)
	@mkdir -p $(@D)
	$(sim_check)
	@status=0; $(BENCH_PIN) $(call sim_bench,$(BENCH_LIST),$(BENCH_TOP),1,$(RUN_$*) $(BENCH_PERIOD)) \
	  > $@.part 2>&1 || status=$$?; mv $@.part $@; $(call bench_verdict,$@,sim $*)

# Verilator builds the bench once, the way sign-off does
VERILATOR_BIN := $(TB_BUILD)/verilator/$(BENCH_TOP)

$(VERILATOR_BIN): $(BENCH_INPUTS)
	@mkdir -p $(@D)
	$(BENCH_PIN) $(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -f $(BENCH_LIST) \
	  --Mdir $(@D) -o $(BENCH_TOP) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

bench-verilator: $(addprefix $(TB_BUILD)/verilator/,$(addsuffix .log,$(BENCH_RUNS)))

$(TB_BUILD)/verilator/%.log: $(VERILATOR_BIN)
	@status=0; $(BENCH_PIN) $(VERILATOR_BIN) $(RUN_$*) $(BENCH_PERIOD) > $@.part 2>&1 || status=$$?; \
	  mv $@.part $@; $(call bench_verdict,$@,verilator $*)

# Random start states: the simulator's two-state run of the design, and Verilator's
# random initial values
VERILATOR_X_BIN := $(TB_BUILD)/verilator-x/$(BENCH_TOP)

$(VERILATOR_X_BIN): $(BENCH_INPUTS)
	@mkdir -p $(@D)
	$(BENCH_PIN) $(VERILATOR) $(VERILATOR_FLAGS) $(VERILATOR_X) --top-module $(BENCH_TOP) -f $(BENCH_LIST) \
	  --Mdir $(@D) -o $(BENCH_TOP) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

RANDOM_START_LOGS := $(foreach run,$(RANDOM_START_RUNS),$(foreach seed,$(RANDOM_START_SEEDS),\
                       $(TB_BUILD)/random-start/sim-$(run)-$(seed).log $(TB_BUILD)/random-start/verilator-$(run)-$(seed).log))

bench-random-start: $(RANDOM_START_LOGS)

$(TB_BUILD)/random-start/sim-%.log: $(BENCH_INPUTS)
	@mkdir -p $(@D)
	$(sim_check)
	@run=$$(echo $* | sed 's/-[0-9]*$$//'); seed=$$(echo $* | sed 's/.*-//'); \
	  case $$run in reset_main) args="$(RUN_reset_main)";; *) args="$(RUN_reset_sweep)";; esac; \
	  status=0; $(BENCH_PIN) $(call sim_bench_random,$(BENCH_LIST),$(BENCH_TOP),$$seed,hailstone_rf,$$args $(BENCH_PERIOD)) \
	  > $@.part 2>&1 || status=$$?; mv $@.part $@; $(call bench_verdict,$@,random start sim $*)

$(TB_BUILD)/random-start/verilator-%.log: $(VERILATOR_X_BIN)
	@mkdir -p $(@D)
	@run=$$(echo $* | sed 's/-[0-9]*$$//'); seed=$$(echo $* | sed 's/.*-//'); \
	  case $$run in reset_main) args="$(RUN_reset_main)";; *) args="$(RUN_reset_sweep)";; esac; \
	  status=0; $(BENCH_PIN) $(VERILATOR_X_BIN) $$args $(BENCH_PERIOD) +verilator+rand+reset+2 +verilator+seed+$$seed \
	  > $@.part 2>&1 || status=$$?; mv $@.part $@; $(call bench_verdict,$@,random start verilator $*)

# The quadrant's own bench, at its BIST ports
QUAD_TOP   := hrf_quad_tb
QUAD_LIST  := tb/quad_bench.f
QUAD_INPUTS := $(QUAD_LIST) tb/hrf_quad_tb.sv tb/hrf_fault_pkg.sv tb/hrf_cell_models.sv models/fakeram_256x128.sv \
               rtl/hrf_quad.f $(wildcard rtl/hrf_quad*.sv) rtl/hrf_clock_gate.sv rtl/hrf_sram_256x128.sv
QUAD_BIN   := $(TB_BUILD)/quad/verilator/$(QUAD_TOP)

bench-quad: $(TB_BUILD)/quad/sim.log $(TB_BUILD)/quad/verilator.log \
            $(TB_BUILD)/quad-pair/sim.log $(TB_BUILD)/quad-pair/verilator.log

$(TB_BUILD)/quad/sim.log: $(QUAD_INPUTS)
	@mkdir -p $(@D)
	$(sim_check)
	@status=0; $(BENCH_PIN) $(call sim_bench,$(QUAD_LIST),$(QUAD_TOP),1,$(BENCH_PERIOD)) \
	  > $@.part 2>&1 || status=$$?; mv $@.part $@; $(call bench_verdict,$@,sim quadrant)

$(QUAD_BIN): $(QUAD_INPUTS)
	@mkdir -p $(@D)
	$(BENCH_PIN) $(VERILATOR) $(VERILATOR_FLAGS) $(VERILATOR_X) --top-module $(QUAD_TOP) -f $(QUAD_LIST) \
	  --Mdir $(@D) -o $(QUAD_TOP) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

$(TB_BUILD)/quad/verilator.log: $(QUAD_BIN)
	@status=0; $(BENCH_PIN) $(QUAD_BIN) $(BENCH_PERIOD) +verilator+rand+reset+2 > $@.part 2>&1 || status=$$?; \
	  mv $@.part $@; $(call bench_verdict,$@,verilator quadrant)

# A two-collector quadrant at its own ports: reads that wait for partial loads
QUAD_PAIR_TOP    := hrf_quad_pair_tb
QUAD_PAIR_LIST   := tb/quad_pair_bench.f
QUAD_PAIR_INPUTS := $(filter-out $(QUAD_LIST) tb/hrf_quad_tb.sv,$(QUAD_INPUTS)) $(QUAD_PAIR_LIST) tb/hrf_quad_pair_tb.sv
QUAD_PAIR_BIN    := $(TB_BUILD)/quad-pair/verilator/$(QUAD_PAIR_TOP)

$(TB_BUILD)/quad-pair/sim.log: $(QUAD_PAIR_INPUTS)
	@mkdir -p $(@D)
	$(sim_check)
	@status=0; $(BENCH_PIN) $(call sim_bench,$(QUAD_PAIR_LIST),$(QUAD_PAIR_TOP),1,$(BENCH_PERIOD)) \
	  > $@.part 2>&1 || status=$$?; mv $@.part $@; $(call bench_verdict,$@,sim quadrant at two collectors)

$(QUAD_PAIR_BIN): $(QUAD_PAIR_INPUTS)
	@mkdir -p $(@D)
	$(BENCH_PIN) $(VERILATOR) $(VERILATOR_FLAGS) $(VERILATOR_X) --top-module $(QUAD_PAIR_TOP) -f $(QUAD_PAIR_LIST) \
	  --Mdir $(@D) -o $(QUAD_PAIR_TOP) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

$(TB_BUILD)/quad-pair/verilator.log: $(QUAD_PAIR_BIN)
	@status=0; $(BENCH_PIN) $(QUAD_PAIR_BIN) $(BENCH_PERIOD) +verilator+rand+reset+2 > $@.part 2>&1 || status=$$?; \
	  mv $@.part $@; $(call bench_verdict,$@,verilator quadrant at two collectors)

# BIST with a single-bit fault in each macro in turn, each caught and named by index
SWEEP_MACROS := $(shell seq 0 71)
SWEEP_LOGS   := $(foreach m,$(SWEEP_MACROS),$(TB_BUILD)/bist-sweep/macro-$(m).log)

bist-sweep: $(TB_BUILD)/bist-sweep/summary.txt
	@cat $<

$(TB_BUILD)/bist-sweep/summary.txt: $(SWEEP_LOGS)
	@for m in $(SWEEP_MACROS); do \
	  log=$(TB_BUILD)/bist-sweep/macro-$$m.log; \
	  echo "macro $$m: $$(grep -o 'fault in macro.*' $$log) | $$(grep -o 'BIST done.*results [0-9a-f]*' $$log | head -n 1) | $$(grep -v '^- ' $$log | tail -n 1)"; \
	done > $@.part; mv $@.part $@
	@! grep -v 'BENCH PASS$$' $@

$(TB_BUILD)/bist-sweep/macro-%.log: $(BENCH_INPUTS)
	@mkdir -p $(@D)
	$(sim_check)
	@status=0; $(BENCH_PIN) $(call sim_bench,$(BENCH_LIST),$(BENCH_TOP),$*,+test=bist_fault +faults=$* +seed=$* +sweep_ring=0 $(BENCH_PERIOD)) \
	  > $@.part 2>&1 || status=$$?; mv $@.part $@; $(call bench_verdict,$@,fault in macro $*)

# Runs at fewer collectors, named TEST-COLLECTORS or workload-COLLECTORS-WARPS. Only the
# simulator takes them, because Verilator has no defparam into the hierarchy.
COLLECTOR_RUNS := workload-4-2 workload-3-4 workload-3-2 workload-2-4 workload-2-2 \
                  stalls-4 stalls-3 stalls-2 overlap-3 overlap-2
COLLECTOR_LOGS := $(addprefix $(TB_BUILD)/collectors/,$(addsuffix .log,$(COLLECTOR_RUNS)))

bench-collectors: $(TB_BUILD)/collectors/figures.txt
	@cat $<

$(TB_BUILD)/collectors/figures.txt: $(COLLECTOR_LOGS)
	@for run in $(COLLECTOR_RUNS); do \
	  echo "$$run: $$(grep -h '^FIGURE ipc_milli' $(TB_BUILD)/collectors/$$run.log) $$(grep -o 'two warps: .*' $(TB_BUILD)/collectors/$$run.log)"; \
	done > $@.part; mv $@.part $@

$(TB_BUILD)/collectors/%.log: $(BENCH_INPUTS) tb/hrf_collectors.sv
	@mkdir -p $(@D)
	$(sim_check)
	@test=$$(echo $* | cut -d- -f1); count=$$(echo $* | cut -d- -f2); warps=$$(echo $*- | cut -d- -f3); \
	  args="+test=$$test +collectors=$$count +seed=$$count"; \
	  if [ -n "$$warps" ]; then args="$$args +warps=$$warps"; fi; \
	  status=0; $(BENCH_PIN) $(call sim_bench,$(BENCH_LIST),$(BENCH_TOP) --top hrf_collectors,1,\
	    -DHRF_COLLECTORS=$$count tb/hrf_collectors.sv $$args $(BENCH_PERIOD)) \
	  > $@.part 2>&1 || status=$$?; mv $@.part $@; $(call bench_verdict,$@,sim $* collectors)

# Two-copy proofs of mutants that no run can kill, each against a hand-made
# mutant of a copy of the RTL. Every proof also runs a control task, which
# compares the pins the macro ignores and must fail.
MUTANT_CASES  := tests/cases/mutants
MUTANT_BUILD  := $(BUILD)/mutants
MUTANT_PROOFS := staging_write_gate mbist_element
MUTANT_RTL_staging_write_gate := rtl/hrf_sram_128x64_2p.sv
MUTANT_RTL_mbist_element      := rtl/hrf_mbist_controller.sv

.PHONY: mutant-proofs
mutant-proofs: $(addprefix $(MUTANT_BUILD)/,$(addsuffix /result.txt,$(MUTANT_PROOFS)))
	@cat $^

$(MUTANT_BUILD)/%/result.txt: $(MUTANT_CASES)/%.patch $(MUTANT_CASES)/%.sby $(wildcard $(MUTANT_CASES)/*.v $(MUTANT_CASES)/*.sv) $(wildcard rtl/*.sv)
	@mkdir -p $(@D)
	@cp $(MUTANT_RTL_$*) $(@D)/ && patch -s $(@D)/$(notdir $(MUTANT_RTL_$*)) < $(MUTANT_CASES)/$*.patch
	@start=$$(date +%s); status=0; \
	  (cd $(MUTANT_CASES) && sby -f -j 1 --prefix $(abspath $(@D))/sby $*.sby) > $(@D)/sby.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && grep -q 'sby_prove\] DONE (PASS' $(@D)/sby.log && grep -q 'sby_control\] DONE (FAIL' $(@D)/sby.log; then \
	    echo "proved $* in $$seconds s, control fails as it must" > $@; \
	  else echo "FAIL $* (see $(@D)/sby.log)"; exit 1; fi
