# Checks across both levels

OPENROAD       ?= openroad
# The flat sessions run in the router's timer, which reads both levels in
# about half a minute and 2 GB. sta took ten minutes and over 7 GB a
# session, and its reduced reading lost the nets at the partition pins.
LEVELS_TIMER   ?= $(PNR_TOOL) -exit
# Stage of the layout that is read. Only the final stage has extracted
# parasitics, and stages before the tree have ideal clocks.
LEVELS_STAGE   ?= final
LEVELS_DIR     := $(BUILD)/levels/$(LEVELS_STAGE)
LEVELS_CASES   := $(ROOT)/tests/cases/levels
LEVELS_MODES   := func mbist shift
LEVELS_CORNERS := slow fast
LEVELS         := hrf_quad hailstone_rf
PRE_TREE_STAGES := floorplan macros grid pins scan_swap global_place scan_stitch place

# Inputs of the flat session
# The final stage writes each level's netlist and extracted SPEF. Earlier
# stages get both from their database, with placement estimates. No layout
# file is a prerequisite here, so these checks never start the flow: a
# stamp of each source file's size and time stands in for it.
stamp_files = for file in $(1); do \
	  if [ -f $$file ]; then stat -c '%n %s %Y' $$file; else echo "$$file missing"; fi; \
	done > $(2).new.$$$$; \
	if cmp -s $(2).new.$$$$ $(2); then rm $(2).new.$$$$; else mv $(2).new.$$$$ $(2); fi

level_netlist = $(LEVELS_DIR)/$(1).v
level_spef    = $(LEVELS_DIR)/$(1).spef

# The final stage's netlist is copied, so that all six sessions read the
# same layout even if the flow writes a new one meanwhile. Its DEF is
# extracted again in OpenROAD (scripts/extract_spef.tcl), so that both
# levels come from the extractor that sign-off uses, whichever extraction
# the flow took for the level.
level_lefs = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(if $(filter hrf_quad,$(1)),$(KIT)/lef/fakeram_256x128.lef,$(KIT)/lef/fakeregfile_128x64.lef $(QUAD_VIEWS)/hrf_quad.lef)
ifeq ($(LEVELS_STAGE),final)
level_sources = $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).def
level_prepare = for file in $(level_sources); do \
	  test -f $$$$file || { echo "FAIL flat timing: $$$$file does not exist"; exit 1; }; done; \
	  cp $(BUILD)/$(1)/final/$(1).v $(call level_netlist,$(1)) && rm -f $(call level_spef,$(1)) && \
	  cd $(LEVELS_DIR) && LEFS="$(level_lefs)" DEF=$(BUILD)/$(1)/final/$(1).def KIT=$(KIT) SPEF_OUT=$(call level_spef,$(1)) \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit $(ROOT)/scripts/extract_spef.tcl > extract_$(1).log 2>&1 \
	  && test -f $(call level_spef,$(1)) || { tail -n 20 extract_$(1).log; echo "FAIL flat timing: no SPEF of $(1)"; exit 1; }
else
level_sources = $(BUILD)/$(1)/$(LEVELS_STAGE)/$(1).odb
level_prepare = test -f $(level_sources) || { echo "FAIL flat timing: $(level_sources) does not exist"; exit 1; }; \
	  cd $(LEVELS_DIR) && PREPARE_LEVEL=$(1) DB=$(level_sources) \
	  NETLIST_OUT=$(call level_netlist,$(1)) SPEF_OUT=$(call level_spef,$(1)) QUAD_VIEWS=$(QUAD_VIEWS) \
	  $(PNR_TOOL) -exit $(ROOT)/scripts/flat_timing.tcl > estimate_$(1).log 2>&1 \
	  || { tail -n 20 estimate_$(1).log; exit 1; }
endif

define level_inputs
$(LEVELS_DIR)/$(1).source.txt: FORCE
	@mkdir -p $$(@D)
	@$$(call stamp_files,$(level_sources),$$@)

$(call level_netlist,$(1)) $(call level_spef,$(1)) &: $(LEVELS_DIR)/$(1).source.txt $(ROOT)/scripts/flat_timing.tcl \
	  $(ROOT)/scripts/extract_spef.tcl
	@echo "flat timing: $(1) from the $(LEVELS_STAGE) stage"
	@$(level_prepare)
endef
$(foreach level,$(LEVELS),$(eval $(call level_inputs,$(level))))

LEVELS_INPUTS := $(foreach level,$(LEVELS),$(call level_netlist,$(level)) $(call level_spef,$(level)))
LEVELS_TREE   := $(if $(filter $(LEVELS_STAGE),$(PRE_TREE_STAGES)),0,1)
LEVELS_SCRIPTS := $(ROOT)/scripts/flat_timing.tcl $(ROOT)/scripts/check_port_clocks.tcl \
                  $(wildcard $(ROOT)/constraints/hailstone_rf/*.sdc)

# A session reruns when an input changes.
$(LEVELS_DIR)/inputs.txt: FORCE $(LEVELS_INPUTS)
	@mkdir -p $(@D)
	@$(call stamp_files,$(LEVELS_INPUTS),$@)

# Flat sessions, one a mode and corner
# A session's log is kept whatever its verdict; the result files alone say
# PASS, and they are removed before each run.
# $(1) mode, $(2) corner
define flat_session
$(LEVELS_DIR)/$(1)_$(2)/session.log: $(LEVELS_DIR)/inputs.txt $(LEVELS_SCRIPTS)
	@mkdir -p $$(@D)
	@rm -f $$(@D)/*.result
	@echo "flat timing: $(1) $(2), $(LEVELS_STAGE) stage"
	-@cd $$(@D) && MODE=$(1) CORNER=$(2) OUT=$$(@D) CLOCK_TREE=$(LEVELS_TREE) \
	  TOP_NETLIST=$(call level_netlist,hailstone_rf) TOP_SPEF=$(call level_spef,hailstone_rf) \
	  QUAD_NETLIST=$(call level_netlist,hrf_quad) QUAD_SPEF=$(call level_spef,hrf_quad) \
	  $(LEVELS_TIMER) $(ROOT)/scripts/flat_timing.tcl > $$@.part 2>&1; \
	  mv $$@.part $$@
endef
$(foreach mode,$(LEVELS_MODES),$(foreach corner,$(LEVELS_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

LEVELS_SESSIONS := $(foreach mode,$(LEVELS_MODES),$(foreach corner,$(LEVELS_CORNERS),$(LEVELS_DIR)/$(mode)_$(corner)/session.log))

# $(1) result file name, $(2) figures file or empty, $(3) check name
define levels_verdict
	@failed=0; for log in $(LEVELS_SESSIONS); do \
	  session=$$(basename $$(dirname $$log)); result=$$(dirname $$log)/$(1); \
	  if [ ! -f $$result ]; then echo "$$session: FAIL, no result (see $$log)"; failed=1; continue; fi; \
	  verdict=$$(head -n 1 $$result); echo "$$session: $$verdict"; \
	  $(if $(2),[ -f $$(dirname $$log)/$(2) ] && sed 's/^/    /' $$(dirname $$log)/$(2);) \
	  case "$$verdict" in PASS) ;; *) failed=1 ;; esac; \
	done; \
	if [ $$failed -eq 0 ]; then echo "$(3), $(LEVELS_STAGE) stage: PASS"; \
	else echo "$(3), $(LEVELS_STAGE) stage: FAIL"; exit 1; fi
endef

.PHONY: flat-timing check-port-clocks
flat-timing: $(LEVELS_SESSIONS)
	$(call levels_verdict,flat_timing.result,flat_timing.txt,flat timing)

check-port-clocks: $(LEVELS_SESSIONS)
	$(call levels_verdict,port_clocks.result,,port clocks)

# The flat session must fail on a missing parasitics file, and on a setup
# uncertainty that leaves no slack.
.PHONY: flat-timing-selftest port-clocks-selftest
flat-timing-selftest: $(LEVELS_DIR)/inputs.txt
	@mkdir -p $(LEVELS_DIR)/selftest
	@status=0; cd $(LEVELS_DIR)/selftest && MODE=func CORNER=slow OUT=$(LEVELS_DIR)/selftest/missing \
	  CLOCK_TREE=$(LEVELS_TREE) TOP_NETLIST=$(call level_netlist,hailstone_rf) TOP_SPEF=$(call level_spef,hailstone_rf) \
	  QUAD_NETLIST=$(call level_netlist,hrf_quad) QUAD_SPEF=$(LEVELS_DIR)/selftest/absent.spef \
	  $(LEVELS_TIMER) $(ROOT)/scripts/flat_timing.tcl > missing.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL flat timing .*absent.spef does not exist' missing.log && \
	     grep -q '^FAIL' missing/flat_timing.result; then echo "flat timing without a SPEF: fails, as it must"; \
	  else echo "flat timing without a SPEF: WRONG ($(LEVELS_DIR)/selftest/missing.log)"; exit 1; fi
	@status=0; cd $(LEVELS_DIR)/selftest && MODE=func CORNER=slow OUT=$(LEVELS_DIR)/selftest/uncertainty \
	  CLOCK_TREE=$(LEVELS_TREE) CASE=$(LEVELS_CASES)/setup_uncertainty.tcl \
	  TOP_NETLIST=$(call level_netlist,hailstone_rf) TOP_SPEF=$(call level_spef,hailstone_rf) \
	  QUAD_NETLIST=$(call level_netlist,hrf_quad) QUAD_SPEF=$(call level_spef,hrf_quad) \
	  $(LEVELS_TIMER) $(ROOT)/scripts/flat_timing.tcl > uncertainty.log 2>&1 || status=$$?; \
	  grep '^flat timing .*setup WNS' uncertainty.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL flat timing .*: setup WNS' uncertainty.log && \
	     grep -q '^FAIL' uncertainty/flat_timing.result; then echo "flat timing with 300 ps of setup uncertainty: fails, as it must"; \
	  else echo "flat timing with 300 ps of setup uncertainty: WRONG ($(LEVELS_DIR)/selftest/uncertainty.log)"; exit 1; fi

# One clock buffer inside u_quad0 is made slow, and the port registers
# behind it must be found too late.
port-clocks-selftest: $(LEVELS_DIR)/inputs.txt
	@mkdir -p $(LEVELS_DIR)/selftest
	@status=0; cd $(LEVELS_DIR)/selftest && MODE=func CORNER=slow OUT=$(LEVELS_DIR)/selftest/late_branch \
	  CLOCK_TREE=$(LEVELS_TREE) CASE=$(LEVELS_CASES)/late_clock_branch.tcl \
	  TOP_NETLIST=$(call level_netlist,hailstone_rf) TOP_SPEF=$(call level_spef,hailstone_rf) \
	  QUAD_NETLIST=$(call level_netlist,hrf_quad) QUAD_SPEF=$(call level_spef,hrf_quad) \
	  $(LEVELS_TIMER) $(ROOT)/scripts/flat_timing.tcl > late_branch.log 2>&1 || status=$$?; \
	  grep -E '^(late branch|port clocks)' late_branch.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL port clocks .*u_quad0 lret_.*u_quad0 side' late_branch.log && \
	     grep -q '^FAIL' late_branch/port_clocks.result; then echo "port clocks with a slow branch in u_quad0: fails, as it must"; \
	  else echo "port clocks with a slow branch in u_quad0: WRONG ($(LEVELS_DIR)/selftest/late_branch.log)"; exit 1; fi

# IR-drop split between the levels
# SIGNOFF_QUAD_RUN and SIGNOFF_TOP_RUN name the sign-off run folders.
SIGNOFF_QUAD_RUN ?= $(BUILD)/signoff/hrf_quad
SIGNOFF_TOP_RUN  ?= $(BUILD)/signoff/hailstone_rf

.PHONY: check-ir-split check-ir-split-selftest
check-ir-split:
	tclsh $(ROOT)/scripts/check_ir_split.tcl $(SIGNOFF_QUAD_RUN) $(SIGNOFF_TOP_RUN)

# Each bad case must fail with its own message, and the good one pass.
check-ir-split-selftest:
	@failed=0; while read -r quad top expected; do \
	  case "$$quad" in ''|'#'*) continue ;; esac; \
	  output=$$(tclsh $(ROOT)/scripts/check_ir_split.tcl $(LEVELS_CASES)/ir/$$quad $(LEVELS_CASES)/ir/$$top 2>&1); status=$$?; \
	  if [ "$$expected" = PASS ]; then \
	    if [ $$status -eq 0 ] && echo "$$output" | grep -q '^IR split: PASS$$'; then echo "$$quad + $$top: passes, as it must"; \
	    else echo "$$quad + $$top: WRONG"; echo "$$output"; failed=1; fi; \
	  elif [ $$status -ne 0 ] && echo "$$output" | grep -q "^FAIL IR split: .*$$expected"; then \
	    echo "$$quad + $$top: fails on '$$expected', as it must"; \
	  else echo "$$quad + $$top: WRONG, expected a failure on '$$expected'"; echo "$$output"; failed=1; fi; \
	done < $(LEVELS_CASES)/ir/cases.txt; exit $$failed

# Targets of the final databases
# The floorplan check traces the chains and counts thresholds on each final
# DEF; check_targets.tcl adds what only the final layouts show.
TARGETS_DEF = $(BUILD)/$(1)/$(LEVELS_STAGE)/$(1).def
TARGETS_DIR := $(LEVELS_DIR)/targets

.PHONY: check-targets check-targets-selftest
check-targets:
	@mkdir -p $(TARGETS_DIR)
	@failed=0; for level in $(LEVELS); do \
	  LEVEL=$$level DEF=$(BUILD)/$$level/$(LEVELS_STAGE)/$$level.def CHECKS="chains vt" QUAD_VIEWS=$(QUAD_VIEWS) \
	    $(OPENROAD) -no_init -exit $(ROOT)/scripts/check_floorplan.tcl > $(TARGETS_DIR)/$$level.floorplan.log 2>&1 || failed=1; \
	  grep -E '^(FAIL|chains|vt|floorplan check)' $(TARGETS_DIR)/$$level.floorplan.log; \
	done; \
	QUAD_DEF=$(call TARGETS_DEF,hrf_quad) TOP_DEF=$(call TARGETS_DEF,hailstone_rf) QUAD_VIEWS=$(QUAD_VIEWS) \
	  $(OPENROAD) -no_init -exit $(ROOT)/scripts/check_targets.tcl > $(TARGETS_DIR)/targets.log 2>&1 || failed=1; \
	grep -Ev '^(\[|OpenROAD|Features|This program|Components)' $(TARGETS_DIR)/targets.log; \
	if [ $$failed -eq 0 ]; then echo "targets, $(LEVELS_STAGE) stage: PASS"; \
	else echo "targets, $(LEVELS_STAGE) stage: FAIL"; exit 1; fi

# The check must fail without the top's DEF, and on a placed band that the
# quadrant's layout does not meet.
check-targets-selftest:
	@mkdir -p $(TARGETS_DIR)
	@status=0; QUAD_DEF=$(call TARGETS_DEF,hrf_quad) TOP_DEF=$(LEVELS_CASES)/absent.def QUAD_VIEWS=$(QUAD_VIEWS) \
	  $(OPENROAD) -no_init -exit $(ROOT)/scripts/check_targets.tcl > $(TARGETS_DIR)/selftest_missing.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL targets: .*absent.def does not exist' $(TARGETS_DIR)/selftest_missing.log; then \
	    echo "targets without the top's DEF: fails, as it must"; \
	  else echo "targets without the top's DEF: WRONG"; exit 1; fi
	@status=0; QUAD_DEF=$(call TARGETS_DEF,hrf_quad) TOP_DEF=$(call TARGETS_DEF,hailstone_rf) QUAD_VIEWS=$(QUAD_VIEWS) \
	  SETTINGS_CASE=$(LEVELS_CASES)/narrow_band.tcl \
	  $(OPENROAD) -no_init -exit $(ROOT)/scripts/check_targets.tcl > $(TARGETS_DIR)/selftest_band.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|utilization)' $(TARGETS_DIR)/selftest_band.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL targets: .*outside the band' $(TARGETS_DIR)/selftest_band.log; then \
	    echo "targets with a placed band below the layout: fails, as it must"; \
	  else echo "targets with a placed band below the layout: WRONG"; exit 1; fi
