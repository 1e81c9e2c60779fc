# Layout flow of both levels
#
# Each stage reads the database of the stage before it and writes its own
# under build/<level>/<stage>/.  A stage reruns only when the checksum of its
# inputs changes: its script, the shared scripts, the level's settings, the
# checksum of the stage before it and any file it reads besides.

FLOW_DIR    := $(ROOT)/flow
KIT         ?= $(FLOW_HOME)/platforms/asap7

QUAD        := hrf_quad
TOP         := hailstone_rf
QUAD_NETLIST ?= $(BUILD)/$(QUAD)/synth/$(QUAD).v
TOP_NETLIST  ?= $(BUILD)/$(TOP)/synth/$(TOP).v
QUAD_SDC    := $(ROOT)/constraints/$(QUAD)
TOP_SDC     := $(ROOT)/constraints/$(TOP)
QUAD_VIEWS  := $(BUILD)/$(QUAD)/views

# Each stage after the first names the stage that it reads.
STAGES      := floorplan macros:floorplan grid:macros pins:grid scan_swap:pins \
               global_place:scan_swap scan_stitch:global_place place:scan_stitch \
               cts:place cts_repair:cts global_route:cts_repair route:global_route final:route
TIMED       := global_place scan_stitch place cts cts_repair global_route route final

# Shared scripts come first in a stage's checksum.  A stage script of the
# level's own folder wins over a shared one of the same name.  Of the level's
# settings a stage counts the design array and the array of its own name.
# The final stages of both levels also source the extraction and ECO scripts.
flow_common  = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/tracks.tcl
stage_shared = $(if $(filter final,$(1)),$(FLOW_DIR)/extraction.tcl $(FLOW_DIR)/eco.tcl)
settings     = awk -v stage=$(2) '{ line = line $$$$0 } /\\$$$$/ { next } \
                 line ~ "^set (design|" stage ")\\(" { print line } { line = "" }' $(FLOW_DIR)/$(1).tcl
stage_script = $(firstword $(wildcard $(FLOW_DIR)/$(1)/$(2).tcl) $(FLOW_DIR)/$(2).tcl)
stage_name   = $(word 1,$(subst :, ,$(1)))
stage_input  = $(word 2,$(subst :, ,$(1)))

define run_stage
	@mkdir -p $(@D)
	@echo "layout: $(1) $(2)"
	@cd $(@D) && set -o pipefail && \
	  KIT=$(KIT) LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) \
	  THREADS=$(THREADS) NETLIST=$(3) SDC_DIR=$(4) QUAD_VIEWS=$(QUAD_VIEWS) HOOKS=$(PNR_HOOKS) \
	  $(PNR_TOOL) -exit $(call stage_script,$(1),$(2)) > $(2).log 2>&1 \
	  || { tail -n 30 $(2).log; exit 1; }
endef

# $(1) level, $(2) stage, $(3) stage before, $(4) netlist, $(5) constraints,
# $(6) further inputs
define stage_rules
$(BUILD)/$(1)/$(2)/inputs.sha256: FORCE $(if $(3),$(BUILD)/$(1)/$(3)/inputs.sha256) $(6)
	@mkdir -p $$(@D)
	@{ $(settings); cat $(flow_common) $(call stage_shared,$(2)) $$(call stage_script,$(1),$(2)) \
	  $(if $(3),$(BUILD)/$(1)/$(3)/inputs.sha256) $(6) $(wildcard $(PNR_HOOKS)/$(1)/$(2).tcl) \
	  $(if $(filter $(2),$(TIMED)),$(wildcard $(5)/*.sdc)); } \
	  | sha256sum > $$@.new.$$$$$$$$; \
	  if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sha256 $(if $(3),$(BUILD)/$(1)/$(3)/$(1).odb) $(6)
	$$(call run_stage,$(1),$(2),$(4),$(5))

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(2)/$(1).odb
endef

$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(QUAD),$(call stage_name,$(stage)),$(call stage_input,$(stage)),$(QUAD_NETLIST),$(QUAD_SDC),$(if $(call stage_input,$(stage)),,$(QUAD_NETLIST)))))

# Views of the partition for the top, each written in a session of its own
QUAD_VIEW_FILES := $(QUAD_VIEWS)/$(QUAD).lef $(foreach corner,slow typical fast,$(QUAD_VIEWS)/$(QUAD)_$(corner).lib)

$(QUAD_VIEWS)/inputs.sha256: FORCE $(BUILD)/$(QUAD)/final/inputs.sha256
	@mkdir -p $(@D)
	@{ $(call settings,$(QUAD),views); cat $(flow_common) $(FLOW_DIR)/$(QUAD)/views.tcl \
	  $(BUILD)/$(QUAD)/final/inputs.sha256 $(wildcard $(QUAD_SDC)/*.sdc); } | sha256sum > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# Each corner's view session also writes the mean clock latency of the
# partition's registers at an ideal clock edge. The top's final stage reads
# the latency tables below instead, which follow the pin's transition.
QUAD_CLOCK_FILES := $(foreach corner,slow fast,$(QUAD_VIEWS)/$(QUAD)_$(corner).clock)
$(QUAD_CLOCK_FILES): $(QUAD_VIEWS)/$(QUAD)_%.clock: $(QUAD_VIEWS)/$(QUAD)_%.lib
	@test -s $@ || { echo "$@ was not written with its view"; exit 1; }

# The partition's clock latency by input transition at its clock pin, one
# session a corner, which the top's final stage reads
QUAD_LATENCY_FILES := $(foreach corner,slow fast,$(QUAD_VIEWS)/$(QUAD)_$(corner).latency)
$(QUAD_LATENCY_FILES): $(QUAD_VIEWS)/$(QUAD)_%.latency: $(FLOW_DIR)/$(QUAD)/clock_latency.tcl $(FLOW_DIR)/$(QUAD).tcl \
	  $(QUAD_VIEWS)/inputs.sha256 $(BUILD)/$(QUAD)/final/$(QUAD).odb
	@echo "layout: $(QUAD) clock latency $*"
	@cd $(@D) && set -o pipefail && \
	  KIT=$(KIT) LEVEL=$(QUAD) STAGE=views BUILD_DIR=$(BUILD)/$(QUAD) FLOW_DIR=$(FLOW_DIR) \
	  THREADS=$(THREADS) NETLIST=$(QUAD_NETLIST) SDC_DIR=$(QUAD_SDC) VIEW=$* OUT=$@ \
	  $(PNR_TOOL) -exit $(FLOW_DIR)/$(QUAD)/clock_latency.tcl > latency_$*.log 2>&1 \
	  || { tail -n 30 latency_$*.log; exit 1; }

view_name = $(if $(filter %.lef,$(1)),lef,$(patsubst $(QUAD)_%.lib,%,$(notdir $(1))))

$(QUAD_VIEW_FILES): $(QUAD_VIEWS)/inputs.sha256 $(BUILD)/$(QUAD)/final/$(QUAD).odb
	@echo "layout: $(QUAD) view $(call view_name,$@)"
	@cd $(@D) && set -o pipefail && \
	  KIT=$(KIT) LEVEL=$(QUAD) STAGE=views BUILD_DIR=$(BUILD)/$(QUAD) FLOW_DIR=$(FLOW_DIR) \
	  THREADS=$(THREADS) NETLIST=$(QUAD_NETLIST) SDC_DIR=$(QUAD_SDC) VIEW=$(call view_name,$@) \
	  $(PNR_TOOL) -exit $(FLOW_DIR)/$(QUAD)/views.tcl > view_$(call view_name,$@).log 2>&1 \
	  || { tail -n 30 view_$(call view_name,$@).log; exit 1; }

# The top reads the partition's views in every stage, and its final stage
# sources the threshold mix script, and places the quadrants' registers
# against its own by the clock latency files.
TOP_SHARED := $(FLOW_DIR)/vt.tcl
TOP_FINAL  := $(FLOW_DIR)/block_clock.tcl $(QUAD_LATENCY_FILES)
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(TOP),$(call stage_name,$(stage)),$(call stage_input,$(stage)),$(TOP_NETLIST),$(TOP_SDC),$(QUAD_VIEW_FILES) $(TOP_SHARED) $(if $(filter final,$(call stage_name,$(stage))),$(TOP_FINAL)) $(if $(call stage_input,$(stage)),,$(TOP_NETLIST)))))

# Layout pictures of the placed levels, drawn by the open tool from the DEF
PICTURE_TOOL ?= openroad
LAYOUT_DOC   := $(ROOT)/doc/layout
QUAD_MACRO_LEFS := $(KIT)/lef/fakeram_256x128.lef
TOP_MACRO_LEFS  := $(KIT)/lef/fakeregfile_128x64.lef $(QUAD_VIEWS)/$(QUAD).lef

define picture_rule
$(LAYOUT_DOC)/$(1).png: $(BUILD)/$(1)/final/$(1).odb $(FLOW_DIR)/picture.tcl
	@mkdir -p $$(@D)
	@echo "picture: $(1)"
	@cd $(BUILD)/$(1)/final && QT_QPA_PLATFORM=offscreen KIT=$(KIT) DEF=$(BUILD)/$(1)/final/$(1).def \
	  MACRO_LEFS="$(2)" PNG=$$@ WIDTH=$(3) \
	  $(PICTURE_TOOL) -exit $(FLOW_DIR)/picture.tcl > picture.log 2>&1 || { tail -n 20 picture.log; exit 1; }
endef
$(eval $(call picture_rule,$(QUAD),$(QUAD_MACRO_LEFS),800))
$(eval $(call picture_rule,$(TOP),$(TOP_MACRO_LEFS),800))

# The assembled block, drawn from both levels' DEFs: each partition's cells
# and macros inside its instance of the top, with no routing and no grid.
# The DEFs have no rule of their own, so a missing one stops make here.
PICTURE_PYTHON ?= python3
ASSEMBLED_DEFS := $(BUILD)/$(TOP)/final/$(TOP).def $(BUILD)/$(QUAD)/final/$(QUAD).def
ASSEMBLED_LEFS := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeregfile_128x64.lef

$(LAYOUT_DOC)/assembled.png: $(ASSEMBLED_DEFS) $(FLOW_DIR)/assembled_picture.py
	@mkdir -p $(@D)
	@echo "picture: assembled"
	@/usr/bin/time -f "picture: assembled in %e s, %M KB resident" \
	  $(PICTURE_PYTHON) $(FLOW_DIR)/assembled_picture.py --top-def $(word 1,$(ASSEMBLED_DEFS)) \
	  --quad-def $(word 2,$(ASSEMBLED_DEFS)) --quad-master $(QUAD) --lef $(ASSEMBLED_LEFS) --width 800 --out $@.part \
	  && mv $@.part $@ || { rm -f $@.part; exit 1; }

.PHONY: layout-pictures
layout-pictures: $(LAYOUT_DOC)/$(QUAD).png $(LAYOUT_DOC)/$(TOP).png $(LAYOUT_DOC)/assembled.png

# GDS of each level, streamed by the open layout tool with the cells' own
# layouts merged in. The SRAM stand-ins have no layout of their own.
STREAM_TOOL ?= klayout
KIT_LEFS    := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS     := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(1) level, $(2) macro LEFs, $(3) further layouts
define stream_rule
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).odb $(FLOW_DIR)/stream.py $(3)
	@echo "layout: $(1) stream"
	@cd $(BUILD)/$(1)/final && $(STREAM_TOOL) -zz -r $(FLOW_DIR)/stream.py \
	  -rd def_file=$(BUILD)/$(1)/final/$(1).def -rd out=$$@.part -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS) $(2)" -rd gds="$(KIT_GDS) $(3)" -rd empty="fake(ram|regfile)_.*" \
	  -rd top=$(1) > stream.log 2>&1 && mv $$@.part $$@ || { tail -n 20 stream.log; exit 1; }
endef
$(eval $(call stream_rule,$(QUAD),$(QUAD_MACRO_LEFS),))
$(eval $(call stream_rule,$(TOP),$(TOP_MACRO_LEFS),$(BUILD)/$(QUAD)/final/$(QUAD).gds))

.PHONY: quad quad-views top FORCE
quad: $(BUILD)/$(QUAD)/final/$(QUAD).gds quad-views
quad-views: $(QUAD_VIEW_FILES)
top: $(BUILD)/$(TOP)/final/$(TOP).gds

FORCE:
