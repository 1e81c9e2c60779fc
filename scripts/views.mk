# Hand-off views of both levels

# The views are collected from each level's final stage without making it a
# prerequisite, so that they never start the flow. The SPEF and netlist are
# the flat timing inputs, which extract each final DEF as sign-off does.

VIEWS_DIR     := $(BUILD)/views
VIEWS_SCRIPTS := $(ROOT)/scripts/views
VIEWS_TIMER   ?= $(PNR_TOOL) -exit
VIEW_CORNERS  := slow typical fast
VIEW_MODES    := func mbist shift

# $(1) label, $(2) log, $(3) command; the wall time goes beside the log
define timed_step
	@start=$$(date +%s); \
	  { $(3); } > $(2) 2>&1 || { tail -n 20 $(2); echo "FAIL views: $(1) (see $(2))"; exit 1; }; \
	  seconds=$$(( $$(date +%s) - start )); echo "views: $(1), $$seconds s" | tee $(2).time
endef

# $(1) level, $(2) view (lef or a corner)
view_session = cd $(VIEWS_DIR)/$(1) && KIT=$(KIT) LEVEL=$(1) STAGE=views BUILD_DIR=$(BUILD)/$(1) \
	  FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) NETLIST= SDC_DIR=$(ROOT)/constraints/$(1) \
	  QUAD_VIEWS=$(VIEWS_DIR)/hrf_quad OUT_DIR=$(VIEWS_DIR)/$(1) VIEW=$(2) \
	  $(VIEWS_TIMER) $(VIEWS_SCRIPTS)/level_view.tcl

# $(1) level
define view_rules
$(VIEWS_DIR)/$(1)/final.txt: FORCE
	@mkdir -p $$(@D)
	@$$(call stamp_files,$(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).gds,$$@)

$(VIEWS_DIR)/$(1)/$(1).gds: $(VIEWS_DIR)/$(1)/final.txt
	@test -f $(BUILD)/$(1)/final/$(1).gds || { echo "FAIL views: $(BUILD)/$(1)/final/$(1).gds does not exist"; exit 1; }
	ln -f $(BUILD)/$(1)/final/$(1).gds $$@

$(VIEWS_DIR)/$(1)/$(1).v: $(call level_netlist,$(1))
	@mkdir -p $$(@D)
	ln -f $$< $$@

$(VIEWS_DIR)/$(1)/$(1).spef: $(call level_spef,$(1))
	@mkdir -p $$(@D)
	ln -f $$< $$@

$(VIEWS_DIR)/$(1)/sdc/%.sdc: $(ROOT)/constraints/$(1)/%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(1).lef: $(VIEWS_DIR)/$(1)/final.txt $(VIEWS_SCRIPTS)/level_view.tcl
	@rm -f $$@
	$$(call timed_step,$(1) LEF,$(VIEWS_DIR)/$(1)/lef.log,$$(call view_session,$(1),lef))
	@test -f $$@ || { echo "FAIL views: no $$@"; exit 1; }

$(VIEWS_DIR)/$(1)/$(1)_%.lib: $(VIEWS_DIR)/$(1)/final.txt $(VIEWS_DIR)/$(1)/$(1).spef $(VIEWS_SCRIPTS)/level_view.tcl \
	  $(wildcard $(ROOT)/constraints/$(1)/*.sdc)
	@rm -f $$@
	$$(call timed_step,$(1) Liberty $$*,$(VIEWS_DIR)/$(1)/lib_$$*.log,$$(call view_session,$(1),$$*))
	@test -f $$@ || { echo "FAIL views: no $$@"; exit 1; }

VIEW_FILES_$(1) := $(foreach suffix,.gds .v .spef .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib),$(VIEWS_DIR)/$(1)/$(1)$(suffix)) \
	  $(foreach mode,$(VIEW_MODES) ports,$(VIEWS_DIR)/$(1)/sdc/$(mode).sdc)
endef
$(eval $(call view_rules,hrf_quad))
$(eval $(call view_rules,hailstone_rf))

# The top's timing model times each quadrant by the quadrant's own model of
# the same corner.
$(foreach corner,$(VIEW_CORNERS),$(eval $(VIEWS_DIR)/hailstone_rf/hailstone_rf_$(corner).lib: $(VIEWS_DIR)/hrf_quad/hrf_quad_$(corner).lib))

# Read-back: the top's netlist linked against the views alone
$(VIEWS_DIR)/read_back.log: $(VIEW_FILES_hrf_quad) $(VIEW_FILES_hailstone_rf) $(VIEWS_SCRIPTS)/read_back.tcl
	@rm -f $(VIEWS_DIR)/read_back.result
	$(call timed_step,read-back,$@,cd $(VIEWS_DIR) && KIT=$(KIT) VIEWS_DIR=$(VIEWS_DIR) \
	  $(VIEWS_TIMER) $(VIEWS_SCRIPTS)/read_back.tcl)
	@grep -E '^(read-back|FAIL)' $@
	@test "$$(head -n 1 $(VIEWS_DIR)/read_back.result 2>/dev/null)" = PASS || { echo "views: read-back FAIL"; exit 1; }

.PHONY: views views-selftest
views: $(VIEWS_DIR)/read_back.log
	@cat $(VIEWS_DIR)/*/*.log.time $(VIEWS_DIR)/*.log.time
	@echo "views: PASS, in $(VIEWS_DIR)"

# Each script must fail on a missing input: the level view without its
# SPEF, the read-back without the top's LEF.
VIEWS_SELFTEST := $(VIEWS_DIR)/selftest
views-selftest: $(VIEWS_DIR)/read_back.log
	@rm -rf $(VIEWS_SELFTEST) && mkdir -p $(VIEWS_SELFTEST)/hrf_quad $(VIEWS_SELFTEST)/hailstone_rf
	@status=0; cd $(VIEWS_SELFTEST)/hrf_quad && KIT=$(KIT) LEVEL=hrf_quad STAGE=views BUILD_DIR=$(BUILD)/hrf_quad \
	  FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) NETLIST= SDC_DIR=$(ROOT)/constraints/hrf_quad \
	  QUAD_VIEWS=$(VIEWS_SELFTEST)/hrf_quad OUT_DIR=$(VIEWS_SELFTEST)/hrf_quad VIEW=slow \
	  $(VIEWS_TIMER) $(VIEWS_SCRIPTS)/level_view.tcl > no_spef.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL views: .*hrf_quad.spef does not exist' no_spef.log && \
	     [ ! -f hrf_quad_slow.lib ]; then echo "timing model without a SPEF: fails, as it must"; \
	  else echo "timing model without a SPEF: WRONG ($(VIEWS_SELFTEST)/hrf_quad/no_spef.log)"; exit 1; fi
	@for file in $(VIEW_FILES_hrf_quad) $(VIEW_FILES_hailstone_rf); do \
	  case $$file in *hailstone_rf.lef) ;; *) mkdir -p $$(dirname $(VIEWS_SELFTEST)/$${file#$(VIEWS_DIR)/}); \
	    ln -sf $$file $(VIEWS_SELFTEST)/$${file#$(VIEWS_DIR)/} ;; esac; done
	@status=0; cd $(VIEWS_SELFTEST) && KIT=$(KIT) VIEWS_DIR=$(VIEWS_SELFTEST) \
	  $(VIEWS_TIMER) $(VIEWS_SCRIPTS)/read_back.tcl > read_back.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL read-back: .*hailstone_rf.lef does not exist' read_back.log && \
	     grep -q '^FAIL' read_back.result; then echo "read-back without the top's LEF: fails, as it must"; \
	  else echo "read-back without the top's LEF: WRONG ($(VIEWS_SELFTEST)/read_back.log)"; exit 1; fi

# Per-partition timing budgets
# Both sides of each quadrant port group, at SS in every mode, on the same
# netlists and SPEF files as the flat timing sessions.
BUDGETS_DIR := $(BUILD)/budgets

# $(1) side, $(2) mode
define budget_session
$(BUDGETS_DIR)/budgets_$(1)_$(2).txt: $(LEVELS_INPUTS) $(ROOT)/scripts/budgets.tcl \
	  $(wildcard $(ROOT)/constraints/hrf_quad/*.sdc $(ROOT)/constraints/hailstone_rf/*.sdc)
	@mkdir -p $$(@D)
	@rm -f $$@ $(BUDGETS_DIR)/budgets_$(1)_$(2).result
	$$(call timed_step,budgets $(1) $(2),$(BUDGETS_DIR)/$(1)_$(2).log,cd $(BUDGETS_DIR) && \
	  SIDE=$(1) MODE=$(2) OUT=$(BUDGETS_DIR) THREADS=$(THREADS) \
	  TOP_NETLIST=$(call level_netlist,hailstone_rf) TOP_SPEF=$(call level_spef,hailstone_rf) \
	  QUAD_NETLIST=$(call level_netlist,hrf_quad) QUAD_SPEF=$(call level_spef,hrf_quad) \
	  $(LEVELS_TIMER) $(ROOT)/scripts/budgets.tcl)
endef
$(foreach side,quadrant top,$(foreach mode,$(VIEW_MODES),$(eval $(call budget_session,$(side),$(mode)))))

.PHONY: budgets budgets-selftest
budgets: $(foreach side,quadrant top,$(foreach mode,$(VIEW_MODES),$(BUDGETS_DIR)/budgets_$(side)_$(mode).txt))
	set -o pipefail; tclsh $(ROOT)/scripts/budget_table.tcl $(BUDGETS_DIR) | tee $(BUDGETS_DIR)/table.rst

# The session must fail without the quadrant's SPEF, and the table without
# a session's figures.
budgets-selftest: $(LEVELS_INPUTS)
	@mkdir -p $(BUDGETS_DIR)/selftest
	@status=0; cd $(BUDGETS_DIR)/selftest && SIDE=quadrant MODE=func OUT=$(BUDGETS_DIR)/selftest \
	  QUAD_NETLIST=$(call level_netlist,hrf_quad) QUAD_SPEF=$(BUDGETS_DIR)/selftest/absent.spef \
	  $(LEVELS_TIMER) $(ROOT)/scripts/budgets.tcl > missing.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL budgets quadrant func: .*absent.spef does not exist' missing.log && \
	     grep -q '^FAIL' budgets_quadrant_func.result; then echo "budget session without a SPEF: fails, as it must"; \
	  else echo "budget session without a SPEF: WRONG ($(BUDGETS_DIR)/selftest/missing.log)"; exit 1; fi
	@status=0; tclsh $(ROOT)/scripts/budget_table.tcl $(BUDGETS_DIR)/selftest > $(BUDGETS_DIR)/selftest/table.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL budget table" $(BUDGETS_DIR)/selftest/table.log; then echo "budget table without figures: fails, as it must"; \
	  else echo "budget table without figures: WRONG"; exit 1; fi

# Scan chain table of runs/scan.rst, from the last scan shift run and the
# chain traces of check-targets
.PHONY: scan-table
scan-table:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; tclsh $(ROOT)/scripts/scan_table.tcl $(SCAN_DIR)/run.log $(TARGETS_DIR)/hrf_quad.floorplan.log \
	  $(TARGETS_DIR)/hailstone_rf.floorplan.log | tee $(CHECK_DIR)/scan_table.rst
