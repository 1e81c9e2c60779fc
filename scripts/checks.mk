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

# Layout stage of the netlist and SRAM checks
#
# CHECK_STAGE_<level> or CHECK_STAGE names the stage whose DEF a check reads.
# Without them a level's final stage is read once it exists, and its placed
# one until then.

check_stage = $(or $(CHECK_STAGE_$(1)),$(CHECK_STAGE),$(if $(wildcard $(BUILD)/$(1)/final/$(1).def),final,place))
QUAD_STAGE  := $(call check_stage,hrf_quad)
TOP_STAGE   := $(call check_stage,hailstone_rf)

# Scan shift through every chain
#
# The netlists are written from each level's DEF at its check stage, and the
# kit's combinational cell models are copied into the build with their LVT and
# SLVT names (their primitives once only). The sequential cells take the
# behavioural models of tests/scan, since the simulator does not read the
# kit's primitives. A DEF is a plain prerequisite, so a missing one stops the
# check and an older layout never starts the flow.

SCAN_DIR    := $(CHECK_DIR)/scan
KIT_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_GROUPS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020
SCAN_CELLS  := $(foreach group,$(SCAN_GROUPS),$(foreach vt,RVT LVT SLVT,\
                 $(SCAN_DIR)/cells/asap7sc7p5t_$(subst RVT,$(vt),$(group)).v))
QUAD_SCAN_NETLIST := $(SCAN_DIR)/hrf_quad.$(QUAD_STAGE).v
TOP_SCAN_NETLIST  := $(SCAN_DIR)/hailstone_rf.$(TOP_STAGE).v

$(SCAN_DIR)/cells/asap7sc7p5t_%.v:
	@mkdir -p $(@D)
	group=$$(echo $* | sed -E 's/_(L|SL)VT_/_RVT_/'); vt=$$(echo $* | sed -E 's/^[A-Z]+_(R|L|SL)VT_.*/\1/'); \
	  if [ $$vt = R ]; then cp $(KIT_MODELS)/asap7sc7p5t_$$group.v $@; else \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g; /^primitive/,/^endprimitive/d" $(KIT_MODELS)/asap7sc7p5t_$$group.v > $@; fi

# $(1) level, $(2) stage
define scan_netlist
$(SCAN_DIR)/$(1).$(2).v: $(BUILD)/$(1)/$(2)/$(1).def $(ROOT)/scripts/scan_netlist.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) DEF=$$< OUT=$$@ QUAD_VIEWS=$(QUAD_VIEWS) \
	  $(OPENROAD) -no_init -exit $(ROOT)/scripts/scan_netlist.tcl > $(SCAN_DIR)/$(1).$(2).netlist.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/$(1).$(2).netlist.log; exit 1; }
endef
$(eval $(call scan_netlist,hrf_quad,$(QUAD_STAGE)))
$(eval $(call scan_netlist,hailstone_rf,$(TOP_STAGE)))

# $(1) quadrant netlist, $(2) bench, $(3) file list
scan_list = printf '%s\n' $(SCAN_CELLS) $(ROOT)/tests/scan/scan_cells.sv $(ROOT)/tb/hrf_fault_pkg.sv \
              $(ROOT)/models/fakeram_256x128.sv $(ROOT)/models/fakeregfile_128x64.sv \
              $(1) $(TOP_SCAN_NETLIST) $(2) > $(3)

scan_command = $(if $(value sim_bench),$(call sim_bench,$(1),scan_shift_tb,1,),\
                 $(error tools/tools.mk defines no sim_bench))

.PHONY: scan-shift
scan-shift: $(SCAN_CELLS) $(QUAD_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	@echo "scan shift on hrf_quad $(QUAD_STAGE), hailstone_rf $(TOP_STAGE)"
	@$(call scan_list,$(QUAD_SCAN_NETLIST),$(ROOT)/tests/scan/scan_shift_tb.sv,$(SCAN_DIR)/netlist.f)
	@status=0; $(call scan_command,$(SCAN_DIR)/netlist.f) > $(SCAN_DIR)/run.log 2>&1 || status=$$?; \
	  grep -E '^(ERROR|chain|[0-9]+ chains)' $(SCAN_DIR)/run.log; \
	  if [ $$status -eq 0 ] && ! grep -q '^ERROR' $(SCAN_DIR)/run.log && \
	     [ "$$(grep -E '^SCAN SHIFT (PASS|FAIL)$$' $(SCAN_DIR)/run.log | tail -n 1)" = "SCAN SHIFT PASS" ]; then \
	    echo "scan shift: PASS ($(SCAN_DIR)/run.log)"; \
	  else echo "scan shift: FAIL, exit status $$status ($(SCAN_DIR)/run.log)"; exit 1; fi

# The same run on a quadrant with one chain opened must fail on the four
# chains that pass through it.
SCAN_SELFTEST_NETLIST := $(SCAN_DIR)/selftest/hrf_quad.$(QUAD_STAGE).v

$(SCAN_SELFTEST_NETLIST): $(BUILD)/hrf_quad/$(QUAD_STAGE)/hrf_quad.def $(ROOT)/scripts/scan_netlist.tcl \
                          $(ROOT)/tests/cases/scan/broken_chain.tcl
	@mkdir -p $(@D)
	LEVEL=hrf_quad DEF=$< OUT=$@ ECO=$(ROOT)/tests/cases/scan/broken_chain.tcl \
	  $(OPENROAD) -no_init -exit $(ROOT)/scripts/scan_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/netlist.log; exit 1; }

.PHONY: scan-shift-selftest
scan-shift-selftest: $(SCAN_CELLS) $(SCAN_SELFTEST_NETLIST) $(TOP_SCAN_NETLIST)
	@$(call scan_list,$(SCAN_SELFTEST_NETLIST),$(ROOT)/tests/scan/scan_shift_tb.sv,$(SCAN_DIR)/selftest/netlist.f)
	@status=0; $(call scan_command,$(SCAN_DIR)/selftest/netlist.f) > $(SCAN_DIR)/selftest/run.log 2>&1 || status=$$?; \
	  grep '^ERROR' $(SCAN_DIR)/selftest/run.log; \
	  if [ "$$(grep -c '^ERROR chain' $(SCAN_DIR)/selftest/run.log)" -eq 4 ] && \
	     grep -q '^SCAN SHIFT FAIL$$' $(SCAN_DIR)/selftest/run.log; then \
	    echo "scan shift on a broken chain: fails on four chains, as it must"; \
	  else echo "scan shift on a broken chain: WRONG ($(SCAN_DIR)/selftest/run.log)"; exit 1; fi

# The four-state run of the top on the same netlists
four_state_netlist_command = $(if $(value sim_bench),$(call sim_bench,$(SCAN_DIR)/four_state.f,$(FOUR_STATE_TOP),1,),\
                               $(error tools/tools.mk defines no sim_bench))

.PHONY: four-state-netlist
four-state-netlist: $(SCAN_CELLS) $(QUAD_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	@echo "four-state run on hrf_quad $(QUAD_STAGE), hailstone_rf $(TOP_STAGE)"
	@$(call scan_list,$(QUAD_SCAN_NETLIST),$(ROOT)/tests/four_state/four_state_tb.sv,$(SCAN_DIR)/four_state.f)
	$(ROOT)/scripts/four_state_sim $(CHECK_DIR)/four_state/netlist -- $(four_state_netlist_command)

# Functional SRAM paths at SS
#
# Each level is timed at its check stage, on the stage's extracted parasitics
# where it has them and on placement estimates otherwise.

sram_spef = $(wildcard $(BUILD)/$(1)/$(2)/$(1).spef)

.PHONY: check-sram check-sram-hrf_quad check-sram-hailstone_rf check-sram-selftest
check-sram: check-sram-hrf_quad check-sram-hailstone_rf

# $(1) level, $(2) stage
define sram_check
check-sram-$(1): $(BUILD)/$(1)/$(2)/$(1).def
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; LEVEL=$(1) LAYOUT_STAGE=$(2) DEF=$$< SPEF=$(call sram_spef,$(1),$(2)) \
	  QUAD_VIEWS=$(QUAD_VIEWS) THREADS=2 \
	  $(OPENROAD) -no_init -exit $(ROOT)/scripts/check_sram_paths.tcl 2>&1 \
	  | grep -Ev '^\[(INFO|WARNING)' | tee $(CHECK_DIR)/$(1).sram.log
endef
$(eval $(call sram_check,hrf_quad,$(QUAD_STAGE)))
$(eval $(call sram_check,hailstone_rf,$(TOP_STAGE)))

# With 95 ps more setup uncertainty the quadrant's SRAM paths must fail.
check-sram-selftest: $(BUILD)/hrf_quad/$(QUAD_STAGE)/hrf_quad.def
	@mkdir -p $(CHECK_DIR)
	@LEVEL=hrf_quad LAYOUT_STAGE=$(QUAD_STAGE) DEF=$< SPEF=$(call sram_spef,hrf_quad,$(QUAD_STAGE)) \
	  SDC_DIR=$(ROOT)/tests/cases/sram THREADS=2 \
	  $(OPENROAD) -no_init -exit $(ROOT)/scripts/check_sram_paths.tcl > $(CHECK_DIR)/sram-selftest.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|sram)' $(CHECK_DIR)/sram-selftest.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL sram: .* slack .* is under 40 ps' $(CHECK_DIR)/sram-selftest.log; then \
	    echo "SRAM path check with 95 ps less margin: fails, as it must"; \
	  else echo "SRAM path check with 95 ps less margin: WRONG"; exit 1; fi
