DESIGN_NAME ?= hpe
BUILD_DIR ?= build/$(DESIGN_NAME)
NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN_NAME).v
SDC_FILE ?= constraints/hpe_func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 8
FLOW_SETTINGS ?=
CTS_ARGS ?=

# tool commands; tools/tools.mk names the team's tools
PNR ?= openroad
PNR_ARGS ?= -exit -no_init -no_splash
PICTURE ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3
SYNTH ?= $(error no synthesis command: tools/tools.mk sets SYNTH)
include tools/tools.mk

export DESIGN_NAME NETLIST SDC_FILE PLATFORM_DIR NUM_CORES FLOW_SETTINGS CTS_ARGS
export RESULTS_DIR := $(abspath $(BUILD_DIR))
export REPORTS_DIR := $(RESULTS_DIR)/reports
LOG_DIR := $(RESULTS_DIR)/logs
STAMP_DIR := $(RESULTS_DIR)/stamps

STAGES := floorplan place cts route finish eco
SETTINGS := flow/settings.tcl flow/setup.tcl $(FLOW_SETTINGS)
SDC_INPUTS := $(SDC_FILE) $(filter-out $(SDC_FILE),$(wildcard constraints/*.sdc))
STAGE_VARS = $(DESIGN_NAME) $(SDC_FILE) $(NUM_CORES) $(CTS_ARGS)

synth_inputs := $(sort $(wildcard rtl/*.sv macros/*.sv constraints/*.sdc tools/synth.tcl tools/tools.mk))
floorplan_inputs := $(NETLIST) $(SDC_INPUTS) $(SETTINGS) flow/floorplan.tcl flow/scan_insert.tcl \
  flow/macro_place.tcl flow/pdn.tcl flow/power_sources.tcl
place_inputs := $(SDC_INPUTS) $(SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/picture.tcl
cts_inputs := $(SDC_INPUTS) $(SETTINGS) flow/cts.tcl
route_inputs := $(SDC_INPUTS) $(SETTINGS) flow/route.tcl
finish_inputs := $(SDC_INPUTS) $(SETTINGS) flow/finish.tcl flow/merge_gds.py
eco_inputs := $(SDC_INPUTS) $(SETTINGS) flow/eco.tcl

floorplan_after := synth
place_after := floorplan
cts_after := place
route_after := cts
finish_after := route
eco_after := route

.DELETE_ON_ERROR:
.PHONY: all synth $(STAGES) check_floorplan clean_stages FORCE
all: finish

# a stage reruns when the hash of its inputs, its settings and the stage before it changes,
# so the stamp is rewritten only when that hash does
$(STAMP_DIR)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo "$* $(STAGE_VARS)"; cat $(wildcard $(STAMP_DIR)/$($*_after).hash) $($*_inputs); } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

synth: $(NETLIST)
$(BUILD_DIR)/synth/$(DESIGN_NAME).v: $(STAMP_DIR)/synth.hash
	@mkdir -p $(@D) $(LOG_DIR)
	$(SYNTH)

$(STAMP_DIR)/floorplan.hash: | $(NETLIST)
$(STAMP_DIR)/synth.hash: STAGE_VARS = $(DESIGN_NAME)

define stage_rule
$(1): $(RESULTS_DIR)/$(1).odb
$(RESULTS_DIR)/$(1).odb: $(STAMP_DIR)/$(1).hash | $(if $(filter synth,$($(1)_after)),$(NETLIST),$(RESULTS_DIR)/$($(1)_after).odb)
	@mkdir -p $(LOG_DIR)
	@echo "$(1): $(PNR) flow/$(1).tcl, log in $(LOG_DIR)/$(1).log"
	@start=$$$$(date +%s); \
	  $(PNR) $(PNR_ARGS) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }; \
	  echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(LOG_DIR)/$(1).time
	$$($(1)_post)
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))

# the stage before each hash must be brought up to date first
$(foreach stage,$(filter-out floorplan,$(STAGES)),$(eval $(STAMP_DIR)/$(stage).hash: | $(RESULTS_DIR)/$($(stage)_after).odb))

# layout picture of the placed design
place_post = PICTURE_DEF=$(RESULTS_DIR)/place.def PICTURE_FILE=$(RESULTS_DIR)/place.png QT_QPA_PLATFORM=offscreen \
  $(PICTURE) -no_splash -gui flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

# GDS from the finished DEF and the cells' own GDS; memories without GDS stay empty
finish_post = $(KLAYOUT) -zz -r flow/merge_gds.py -rd def=$(RESULTS_DIR)/finish.def -rd views=$(RESULTS_DIR)/finish_views.txt \
  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$(RESULTS_DIR)/finish.gds -rd empty='fake.*' \
  > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }

# floorplan targets held against the placed layout
check_floorplan: $(RESULTS_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS_DIR)/place.def --settings flow/settings.tcl \
	  --size-report $(REPORTS_DIR)/floorplan_size.rpt

clean_stages:
	rm -rf $(addprefix $(RESULTS_DIR)/,$(addsuffix .odb,$(STAGES)) $(addsuffix .def,$(STAGES)) stamps)
