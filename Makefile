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

STAGES := floorplan place cts route eco finish
SETTINGS := flow/settings.tcl flow/setup.tcl $(FLOW_SETTINGS)
SDC_INPUTS := $(SDC_FILE) $(filter-out $(SDC_FILE),$(wildcard constraints/*.sdc))
STAGE_VARS = $(DESIGN_NAME) $(SDC_FILE) $(NUM_CORES) $(CTS_ARGS)

synth_inputs := $(sort $(wildcard rtl/*.sv macros/*.sv constraints/*.sdc tools/synth.tcl tools/tools.mk))
floorplan_inputs := $(NETLIST) $(SDC_INPUTS) $(SETTINGS) flow/floorplan.tcl flow/scan_insert.tcl \
  flow/macro_place.tcl flow/pdn.tcl flow/power_sources.tcl
place_inputs := $(SDC_INPUTS) $(SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/picture.tcl
cts_inputs := $(SDC_INPUTS) $(SETTINGS) flow/cts.tcl flow/scan_order.tcl
route_inputs := $(SDC_INPUTS) $(SETTINGS) flow/route.tcl
finish_inputs := $(SDC_INPUTS) $(SETTINGS) flow/finish.tcl flow/merge_gds.py
eco_inputs := $(SDC_INPUTS) $(SETTINGS) flow/eco.tcl

floorplan_after := synth
place_after := floorplan
cts_after := place
route_after := cts
eco_after := route
finish_after := eco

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

# layout picture of the routed design
route_post = PICTURE_DEF=$(RESULTS_DIR)/route.def PICTURE_FILE=$(RESULTS_DIR)/route.png QT_QPA_PLATFORM=offscreen \
  $(PICTURE) -no_splash -gui flow/picture.tcl > $(LOG_DIR)/route_picture.log 2>&1 || { tail -20 $(LOG_DIR)/route_picture.log; exit 1; }

# pictures of the finished layout for the specification, committed, and its cells by kind and unit
LAYOUT_DOC_DIR := build/layout_doc
SIGNOFF_OUT ?= build/signoff/$(DESIGN_NAME)
IR_RAILS := VDD_SW VSS VDD_AO
CELL_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeregfile_64x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_LIBERTY := $(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
# the memories' own Liberty marks their clock pins
CLOCK_LIBERTY := $(CELL_LIBERTY) \
  $(foreach macro,fakeram_256x64 fakeregfile_64x64 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
DRAW = $(PYTHON) -B scripts/layout_pictures.py
# static drop of one rail from the sign-off's ir check
draw_drop = $(DRAW) drop --def $< --lef $(CELL_LEF) --voltages $(SIGNOFF_OUT)/ir/$(1).voltage.csv \
  --solver-log $(SIGNOFF_OUT)/ir/$(1).log --out doc/ir_$(2).png > $(LAYOUT_DOC_DIR)/ir_$(2).log 2>&1 \
  || { tail -5 $(LAYOUT_DOC_DIR)/ir_$(2).log; exit 1; }

pictures: $(RESULTS_DIR)/finish.def $(REPORTS_DIR)/route_congestion_repaired.rpt \
  $(IR_RAILS:%=$(SIGNOFF_OUT)/ir/%.voltage.csv) $(IR_RAILS:%=$(SIGNOFF_OUT)/ir/%.log)
	@mkdir -p $(LAYOUT_DOC_DIR)
	$(DRAW) placement --def $< --lef $(CELL_LEF) --liberty $(CELL_LIBERTY) $(SPARE_ARGS) --out doc/placement.png \
	  > $(LAYOUT_DOC_DIR)/placement.log 2>&1 || { tail -5 $(LAYOUT_DOC_DIR)/placement.log; exit 1; }
	$(DRAW) spares --def $< --lef $(CELL_LEF) $(SPARE_ARGS) --out doc/spares.png \
	  > $(LAYOUT_DOC_DIR)/spares.log 2>&1 || { tail -5 $(LAYOUT_DOC_DIR)/spares.log; exit 1; }
	$(DRAW) routed --def $< --lef $(CELL_LEF) --out doc/routed.png \
	  > $(LAYOUT_DOC_DIR)/routed.log 2>&1 || { tail -5 $(LAYOUT_DOC_DIR)/routed.log; exit 1; }
	$(DRAW) congestion --def $< --lef $(CELL_LEF) --report $(REPORTS_DIR)/route_congestion_repaired.rpt \
	  --out doc/congestion.png > $(LAYOUT_DOC_DIR)/congestion.log 2>&1 || { tail -5 $(LAYOUT_DOC_DIR)/congestion.log; exit 1; }
	$(call draw_drop,VDD_SW,vdd_sw)
	$(call draw_drop,VSS,vss)
	$(call draw_drop,VDD_AO,vdd_ao)
	$(DRAW) clock --def $< --lef $(CELL_LEF) --liberty $(CLOCK_LIBERTY) --out doc/clock_tree.png \
	  > $(LAYOUT_DOC_DIR)/clock_tree.log 2>&1 || { tail -5 $(LAYOUT_DOC_DIR)/clock_tree.log; exit 1; }
	@cat $(LAYOUT_DOC_DIR)/clock_tree.log

CLOCK_PORTS := $(shell sed -n 's/^set CLOCK_PORTS {\(.*\)}$$/\1/p' flow/settings.tcl)
SPARE_ARGS = $(if $(SPARE_PREFIX),--spare-prefix $(SPARE_PREFIX),$(error no SPARE_PREFIX in flow/settings.tcl))
BREAKDOWN = $(PYTHON) -B scripts/cell_breakdown.py --lef $(CELL_LEF) --liberty $(CELL_LIBERTY) $(SPARE_ARGS) \
  $(if $(CLOCK_PORTS),--clock-ports $(CLOCK_PORTS),$(error no CLOCK_PORTS in flow/settings.tcl))

cell_breakdown: $(RESULTS_DIR)/finish.def
	@mkdir -p $(LAYOUT_DOC_DIR)
	$(BREAKDOWN) --def $< --out $(LAYOUT_DOC_DIR)/cell_breakdown.rst

# a DEF with a component line that can't be read, and one with an input port whose net
# meets two buffers, on each of which the breakdown must fail for its own reason
cell_breakdown_bad_inputs:
	@mkdir -p build
	@for case in cell_breakdown_bad:'component not understood' cell_breakdown_two_port_buffers:'first buffer is not decided'; do \
	  name=$${case%%:*}; expected=$${case#*:}; log=build/$$name.log; \
	  if $(BREAKDOWN) --def tests/cases/$$name.def > $$log 2>&1; then \
	    cat $$log; echo "cell_breakdown_bad_inputs: FAIL, $$name was read"; exit 1; fi; \
	  cat $$log; \
	  grep -q "$$expected" $$log || { echo "cell_breakdown_bad_inputs: FAIL, $$name not for its defect"; exit 1; }; \
	done
	@echo "cell_breakdown_bad_inputs: the breakdown failed as expected"

# a DEF whose core_clk tree passes a NAND gate, and a DEF that is not there
CLOCK_CASE := tests/cases/clock_picture_bad.def
clock_picture_bad_inputs:
	@mkdir -p build
	@rm -f build/clock_picture_bad.png
	@if $(DRAW) clock --def $(CLOCK_CASE) --lef $(CELL_LEF) --liberty $(CLOCK_LIBERTY) --out build/clock_picture_bad.png \
	  > build/clock_picture_bad.log 2>&1; then \
	  cat build/clock_picture_bad.log; echo "clock_picture_bad_inputs: FAIL, the bad DEF was drawn"; exit 1; fi
	@cat build/clock_picture_bad.log
	@grep -q 'reaches u_bad_gate (NAND2xp33_ASAP7_75t_R), which is not a buffer' build/clock_picture_bad.log \
	  || { echo "clock_picture_bad_inputs: FAIL, not for the NAND gate"; exit 1; }
	@if $(DRAW) clock --def build/no_such.def --lef $(CELL_LEF) --liberty $(CLOCK_LIBERTY) --out build/clock_picture_bad.png \
	  > build/clock_picture_missing.log 2>&1; then \
	  cat build/clock_picture_missing.log; echo "clock_picture_bad_inputs: FAIL, a missing DEF was drawn"; exit 1; fi
	@cat build/clock_picture_missing.log
	@grep -q 'No such file' build/clock_picture_missing.log \
	  || { echo "clock_picture_bad_inputs: FAIL, not for the missing DEF"; exit 1; }
	@test ! -e build/clock_picture_bad.png || { echo "clock_picture_bad_inputs: FAIL, a picture was written"; exit 1; }
	@echo "clock_picture_bad_inputs: the picture failed as expected"

.PHONY: pictures cell_breakdown cell_breakdown_bad_inputs clock_picture_bad_inputs

# power at the workload by group of cells, from the sign-off's power table of the same DEF
POWER_SPLIT = $(PYTHON) -B scripts/power_split.py --lef $(CELL_LEF) --liberty $(CLOCK_LIBERTY) --config signoff/hpe.toml \
  $(SPARE_ARGS)

power_split: $(RESULTS_DIR)/finish.def $(SIGNOFF_OUT)/power/instances.tsv $(SIGNOFF_OUT)/report.json
	@mkdir -p $(LAYOUT_DOC_DIR)
	$(POWER_SPLIT) --def $< --instances $(SIGNOFF_OUT)/power/instances.tsv --report $(SIGNOFF_OUT)/report.json \
	  --out $(LAYOUT_DOC_DIR)/power_split.rst

# A small layout with its power table and report must pass. Each case then breaks one of
# them, as table:report:message, and must fail for its own reason: an instance that the DEF
# lacks, a placed cell that the table lacks, another cell for one instance, a decap with
# power, a line that can't be read, a total 0.2 mW off, a report of another DEF, and a table
# that is not there.
POWER_CASE := tests/cases/power_split
POWER_BAD_CASES := extra:good:'not in the DEF' missing:good:'not in the power table' \
  other_cell:good:'with another cell' filler_power:good:'which no group takes' \
  broken:good:'line not understood' good:off:'which disagree' good:other_def:'is not the DEF' \
  absent:good:'No such file'

power_split_bad_inputs:
	@mkdir -p build/power_split
	@$(POWER_SPLIT) --def $(POWER_CASE).def --instances $(POWER_CASE)_good.tsv --report $(POWER_CASE)_good.json \
	  > build/power_split/good.log 2>&1 \
	  || { cat build/power_split/good.log; echo "power_split_bad_inputs: FAIL, the good case failed"; exit 1; }
	@cat build/power_split/good.log
	@for case in $(POWER_BAD_CASES); do \
	  table=$${case%%:*}; rest=$${case#*:}; report=$${rest%%:*}; expected=$${rest#*:}; \
	  log=build/power_split/$$table-$$report.log; \
	  if $(POWER_SPLIT) --def $(POWER_CASE).def --instances $(POWER_CASE)_$$table.tsv \
	    --report $(POWER_CASE)_$$report.json > $$log 2>&1; then \
	    cat $$log; echo "power_split_bad_inputs: FAIL, table $$table with report $$report passed"; exit 1; fi; \
	  cat $$log; \
	  grep -q "$$expected" $$log \
	    || { echo "power_split_bad_inputs: FAIL, table $$table with report $$report not for its defect"; exit 1; }; \
	done
	@echo "power_split_bad_inputs: the split failed as expected"

.PHONY: power_split power_split_bad_inputs

# spare groups of the finished layout: count by domain, area and share, mix, ties and reach
SPARE_REPORT = $(PYTHON) -B scripts/spare_report.py --lef $(CELL_LEF)
SPARE_DEF ?= $(RESULTS_DIR)/finish.def

spare_report: $(SPARE_DEF)
	$(SPARE_REPORT) --def $< --settings flow/settings.tcl

# a small layout with a group short of a cell, an input tied from another group, an open
# input, too large a share and a cell out of reach, on which the report must give exactly
# the expected failures, and a DEF with a component line that can't be read
SPARE_CASE := tests/cases/spare_report_bad
spare_report_bad_inputs:
	@mkdir -p build
	@$(SPARE_REPORT) --def $(SPARE_CASE).def --settings $(SPARE_CASE).tcl > build/spare_report_bad.log 2>&1; \
	  status=$$?; cat build/spare_report_bad.log; \
	  grep '^spare_report: FAIL' build/spare_report_bad.log | diff $(SPARE_CASE).expected - && test $$status -eq 1 \
	  || { echo "spare_report_bad_inputs: FAIL, the report did not give exactly the expected failures"; exit 1; }
	@if $(SPARE_REPORT) --def tests/cases/cell_breakdown_bad.def --settings $(SPARE_CASE).tcl \
	  > build/spare_report_broken.log 2>&1; then \
	  cat build/spare_report_broken.log; echo "spare_report_bad_inputs: FAIL, a DEF that can't be read passed"; exit 1; fi
	@cat build/spare_report_broken.log
	@grep -q 'component not understood' build/spare_report_broken.log \
	  || { echo "spare_report_bad_inputs: FAIL, not for the component line"; exit 1; }
	@echo "spare_report_bad_inputs: the report failed as expected"

.PHONY: spare_report spare_report_bad_inputs

# GDS from the finished DEF and the cells' own GDS; memories without GDS stay empty
finish_post = $(KLAYOUT) -zz -r flow/merge_gds.py -rd def=$(RESULTS_DIR)/finish.def -rd views=$(RESULTS_DIR)/finish_views.txt \
  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$(RESULTS_DIR)/finish.gds -rd empty='fake.*' \
  > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }

# hand-off views of the finished block
VIEWS_DIR := $(RESULTS_DIR)/views
VIEW_CORNERS := slow fast
VIEW_THREADS ?= 4
VIEW_MODELS := $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib)
SCAN_VIEW := $(VIEWS_DIR)/$(DESIGN_NAME).scan
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME).,lef v spef sdc gds upf) $(VIEW_MODELS) $(SCAN_VIEW)

views_after := finish
views_inputs := $(SDC_INPUTS) $(SETTINGS) flow/views.tcl
$(foreach corner,$(VIEW_CORNERS),$(eval views_$(corner)_after := views))
$(foreach corner,$(VIEW_CORNERS),$(eval views_$(corner)_inputs := $(SETTINGS) flow/views.tcl))
$(STAMP_DIR)/views.hash: | $(RESULTS_DIR)/finish.odb
$(VIEW_CORNERS:%=$(STAMP_DIR)/views_%.hash): | $(RESULTS_DIR)/views_model.sdc

# constraints, the models' constraints and the abstract, with both corners as the block was closed
$(VIEWS_DIR)/$(DESIGN_NAME).sdc $(VIEWS_DIR)/$(DESIGN_NAME).lef $(RESULTS_DIR)/views_model.sdc &: $(STAMP_DIR)/views.hash
	@mkdir -p $(LOG_DIR)
	@echo "views: $(PNR) flow/views.tcl, log in $(LOG_DIR)/views.log"
	@NUM_CORES=$(VIEW_THREADS) $(PNR) $(PNR_ARGS) flow/views.tcl > $(LOG_DIR)/views.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/views.log; exit 1; }

# one session for each corner's timing model
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(STAMP_DIR)/views_%.hash
	@echo "views $*: $(PNR) flow/views.tcl, log in $(LOG_DIR)/views_$*.log"
	@VIEW_CORNER=$* NUM_CORES=$(VIEW_THREADS) $(PNR) $(PNR_ARGS) flow/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/views_$*.log; exit 1; }

# scan chains as the finished layout connects them
views_scan_after := finish
views_scan_inputs := $(SETTINGS) flow/scan_views.tcl
$(STAMP_DIR)/views_scan.hash: | $(RESULTS_DIR)/finish.odb

$(SCAN_VIEW): $(STAMP_DIR)/views_scan.hash
	@mkdir -p $(LOG_DIR)
	@echo "views scan: $(PNR) flow/scan_views.tcl, log in $(LOG_DIR)/views_scan.log"
	@$(PNR) $(PNR_ARGS) flow/scan_views.tcl > $(LOG_DIR)/views_scan.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/views_scan.log; exit 1; }

# copies of the finished layout's own files
$(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).spef $(VIEWS_DIR)/$(DESIGN_NAME).gds: \
  $(VIEWS_DIR)/$(DESIGN_NAME).%: $(RESULTS_DIR)/finish.odb
	@mkdir -p $(@D)
	cp $(RESULTS_DIR)/finish.$* $@
$(VIEWS_DIR)/$(DESIGN_NAME).upf: upf/$(DESIGN_NAME).upf
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEW_FILES)
	$(PYTHON) -B scripts/check_views.py --top $(DESIGN_NAME) --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v \
	  --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef --def $(RESULTS_DIR)/finish.def --sdc $(VIEWS_DIR)/$(DESIGN_NAME).sdc \
	  --liberty $(VIEW_MODELS) --files $(VIEW_FILES)

# a small inconsistent set of views, on which the check must report exactly the expected faults
VIEW_CASE := tests/cases/views_bad
views_bad_inputs:
	@mkdir -p build
	@$(PYTHON) -B scripts/check_views.py --top hpe --netlist $(VIEW_CASE).v --lef $(VIEW_CASE).lef \
	  --def $(VIEW_CASE).def --sdc $(VIEW_CASE).sdc --liberty $(VIEW_CASE)_slow.lib $(VIEW_CASE)_fast.lib \
	  --files $(addprefix $(VIEW_CASE),.v .lef .sdc .upf _slow.lib _fast.lib) > build/views_bad_inputs.log; \
	  status=$$?; cat build/views_bad_inputs.log; \
	  grep '^check_views: FAIL' build/views_bad_inputs.log | diff $(VIEW_CASE).expected - && test $$status -eq 1 \
	  || { echo "views_bad_inputs: FAIL, the check did not report exactly the expected faults"; exit 1; }
	@echo "views_bad_inputs: the check failed as expected"

.PHONY: views views_bad_inputs

# floorplan targets held against the placed layout
check_floorplan: $(RESULTS_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS_DIR)/place.def --settings flow/settings.tcl \
	  --size-report $(REPORTS_DIR)/floorplan_size.rpt

clean_stages:
	rm -rf $(addprefix $(RESULTS_DIR)/,$(addsuffix .odb,$(STAGES)) $(addsuffix .def,$(STAGES)) stamps)

# continuous integration: the sources, bench, mutants and coverage, every bench run on the
# RTL, the flow at full size through detailed routing, the constraints on the placed layout,
# equivalence of the final netlist with the RTL, and the project's own layout, netlist and view checks
SIGNOFF ?= signoff
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_DIR := build/ci

ci:
	$(SIGNOFF) run signoff/hpe.toml --only $(CI_CHECKS) --out $(CI_DIR)/function
	$(MAKE) bench
	$(MAKE) finish
	$(SIGNOFF) run signoff/hpe.toml --early $(RESULTS_DIR)/place.def --out $(CI_DIR)/early
	$(PYTHON) scripts/check_flow.py --report $(REPORTS_DIR)/finish.rpt --route-log $(LOG_DIR)/eco.log \
	  --drc-report $(REPORTS_DIR)/eco_drc.rpt --pending signoff/pending
	$(MAKE) equiv EQUIV_NETLIST=$(RESULTS_DIR)/finish.v
	scripts/listed.sh floorplan_check $(MAKE) check_floorplan
	scripts/listed.sh scan_plan_check $(MAKE) scan_plan_check
	scripts/listed.sh scan_check $(MAKE) scan_check
	scripts/listed.sh clamp_check $(MAKE) clamp_check
	$(MAKE) clamp_bad_inputs
	scripts/listed.sh slvt_share $(PYTHON) scripts/slvt_share.py $(RESULTS_DIR)/finish.def
	$(PYTHON) scripts/utilization.py $(RESULTS_DIR)/finish.def
	$(MAKE) spare_report
	$(MAKE) spare_report_bad_inputs
	$(MAKE) views
	$(MAKE) views_bad_inputs
	scripts/listed.sh model_compare $(MAKE) model_compare
	$(MAKE) model_compare_bad_inputs
	$(MAKE) scan_bad_inputs
	$(MAKE) eco_metal_bad_inputs
	$(MAKE) clock_report
	$(MAKE) clock_bad_inputs
	$(MAKE) hold_report
	$(MAKE) hold_report_bad_inputs
	$(MAKE) bist_time
	$(MAKE) bist_time_bad_inputs
	$(MAKE) cell_breakdown_bad_inputs
	$(MAKE) clock_picture_bad_inputs
	$(MAKE) power_split_bad_inputs
	$(MAKE) async_checks
	$(MAKE) async_checks_bad_inputs
	scripts/listed.sh async_fetch_at_iso $(MAKE) async_fetch_at_iso

.PHONY: ci

# the whole sign-off of the finished layout, then the project's own checks, which run
# whatever its verdict;
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: finish
	@mkdir -p $(RESULTS_DIR)
	$(SIGNOFF) run signoff/hpe.toml $(SIGNOFF_FLAGS); echo $$? > $(RESULTS_DIR)/signoff.status
	scripts/listed.sh power_split $(MAKE) power_split
	scripts/listed.sh bench $(MAKE) bench
	scripts/listed.sh floorplan_check $(MAKE) check_floorplan
	scripts/listed.sh scan_plan_check $(MAKE) scan_plan_check
	scripts/listed.sh scan_check $(MAKE) scan_check
	scripts/listed.sh clamp_check $(MAKE) clamp_check
	scripts/listed.sh slvt_share $(PYTHON) scripts/slvt_share.py $(RESULTS_DIR)/finish.def
	scripts/listed.sh spare_report $(MAKE) spare_report
	scripts/listed.sh xcheck $(MAKE) xcheck
	scripts/listed.sh offcheck $(MAKE) offcheck GATE_VIEW_ARGS=--every-output GATE_SIM_SECONDS=2400
	scripts/listed.sh clock_report $(MAKE) clock_report
	$(MAKE) hold_report
	scripts/listed.sh async_checks $(MAKE) async_checks
	scripts/listed.sh async_fetch_at_iso $(MAKE) async_fetch_at_iso
	scripts/listed.sh bist_time $(MAKE) bist_time
	scripts/listed.sh exceptions_report $(MAKE) exceptions_report
	$(PYTHON) scripts/utilization.py $(RESULTS_DIR)/finish.def
	$(MAKE) views
	scripts/listed.sh model_compare $(MAKE) model_compare
	@status=$$(cat $(RESULTS_DIR)/signoff.status); test "$$status" = 0 \
	  || { echo "signoff: the sign-off command ended with exit $$status, see its verdict above"; exit 1; }

.PHONY: signoff

# scan and clamp checks on the final netlist
DFT_DIR := build/dft
DFT_NETLIST ?= $(RESULTS_DIR)/finish.v
DFT_DEF ?= $(RESULTS_DIR)/finish.def
DFT_CHAINS ?= $(RESULTS_DIR)/scan_chains_cts.txt
DFT_UPF ?= upf/hpe.upf
DFT_LIBERTY := $(addprefix $(PLATFORM_DIR)/lib/NLDM/,asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  fakeram_256x64.lib fakeregfile_64x64.lib fakeram7_64x256.lib)
MACRO_MODELS := $(sort $(wildcard macros/*.sv))
SCAN_FILES = $(DFT_DIR)/scan/files.f

# Spare flops and retired registers are set apart from the chains. The names are taken as
# given, so a name that holds a dollar sign needs no doubling on the command line.
SPARE_PREFIX ?= $(shell sed -n 's/^set SPARE_PREFIX \([^ ]*\)$$/\1/p' flow/settings.tcl $(FLOW_SETTINGS) | tail -n 1)
ifeq ($(origin RETIRED_REGISTERS),undefined)
RETIRED_REGISTERS := $(shell sed -n 's/^set RETIRED_REGISTERS {\(.*\)}$$/\1/p' flow/settings.tcl $(FLOW_SETTINGS) | tail -n 1)
endif
SPARES_IN_USE ?= $(shell sed -n 's/^set SPARES_IN_USE {\(.*\)}$$/\1/p' flow/settings.tcl $(FLOW_SETTINGS) | tail -n 1)
SET_APART = --spare-prefix $(if $(SPARE_PREFIX),$(SPARE_PREFIX),$(error no SPARE_PREFIX in flow/settings.tcl)) \
  --retired $(foreach name,$(value RETIRED_REGISTERS),'$(name)') --in-use $(SPARES_IN_USE)
SCAN_CHAIN_FILE = $(SCAN_VIEW)

# the scan hand-off file against the final netlist, then a shift through every chain
# with its lengths, from X, with the kit's cell models
scan_check: $(DFT_NETLIST) $(SCAN_VIEW) tests/scan/hpe_scan_tb.sv
	@mkdir -p $(DFT_DIR)/scan
	@$(PYTHON) -B scripts/check_scan_handoff.py --handoff $(SCAN_VIEW) --netlist $(DFT_NETLIST) --upf $(DFT_UPF) \
	  --liberty $(DFT_LIBERTY) $(SET_APART) > $(DFT_DIR)/scan_handoff.rpt; status=$$?; \
	  cat $(DFT_DIR)/scan_handoff.rpt; exit $$status
	$(PYTHON) scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --netlist $(DFT_NETLIST) \
	  --extra $(MACRO_MODELS) --out $(DFT_DIR)/scan/cells.v
	printf '%s\n' $(DFT_DIR)/scan/cells.v $(MACRO_MODELS) $(DFT_NETLIST) tests/scan/hpe_scan_tb.sv > $(SCAN_FILES)
	@start=$$(date +%s); timeout 1200 $(SCAN_SIM) > $(DFT_DIR)/scan/shift.log 2>&1; status=$$?; \
	  grep -v -i warning $(DFT_DIR)/scan/shift.log | tail -n 30; \
	  echo "scan_check: $$(( $$(date +%s) - start )) s, log in $(DFT_DIR)/scan/shift.log"; \
	  test $$status -eq 0 && grep -q '^scan shift PASS' $(DFT_DIR)/scan/shift.log

# the power intent, written from the clamp instances of the RTL
upf:
	$(PYTHON) -B scripts/write_upf.py --out upf/$(DESIGN_NAME).upf

# Every net that leaves the switched domain passes a clamp, and each clamp's control is the
# isolation signal of the one strategy that names it. The committed UPF must be what make upf
# writes from the RTL.
CLAMP_CHECK = $(PYTHON) -B scripts/check_clamps.py --netlist $(DFT_NETLIST) --def $(DFT_DEF) \
  --liberty $(DFT_LIBERTY) --rtl $(RTL_FILES)

clamp_check: $(DFT_NETLIST) $(DFT_DEF) $(DFT_UPF)
	@mkdir -p $(DFT_DIR)
	@$(PYTHON) -B scripts/write_upf.py --out $(DFT_DIR)/$(DESIGN_NAME).upf && cmp upf/$(DESIGN_NAME).upf \
	  $(DFT_DIR)/$(DESIGN_NAME).upf || { echo "clamp_check: upf/$(DESIGN_NAME).upf is not what make upf writes"; exit 1; }
	@$(CLAMP_CHECK) --upf $(DFT_UPF) > $(DFT_DIR)/clamps.rpt; status=$$?; \
	  cat $(DFT_DIR)/clamps.rpt; exit $$status

# UPF files on which the clamp check must fail for the reason given, as name:reason. The
# first two are written by hand, the rest by scripts/upf_bad_inputs.py from upf/hpe.upf.
CLAMP_BAD := $(DFT_DIR)/clamp_bad
CLAMP_BAD_CASES := overlap:'iso_ports and iso_internal overlap: iso_ports has no -elements' \
  unparsed:'-instance pair not understood' \
  shared_element:'iso_ports and iso_internal overlap: element u_ao/sw_res_valid and u_ao/sw_res_valid' \
  swapped:'iso_ports: the control of 622 of 622 clamps is not u_ao/internal_pass' \
  unnamed:'clamp u_ao/u_clamp_status_data/g_bit[7]/u_and is named by no strategy' \
  moved:'iso_ports pairs a cell with port u_ao/bist_result[0], which is not one of its elements' \
  twice:'cell u_ao/u_clamp_bist_result/g_bit[0]/u_and is named by iso_internal and iso_ports' \
  not_a_clamp:'u_ao/u_clamp_res_data/g_bit[512]/u_and is named by iso_ports but is not a clamp of the netlist'

clamp_bad_inputs: $(DFT_NETLIST) $(DFT_DEF)
	@$(PYTHON) -B scripts/upf_bad_inputs.py --upf upf/$(DESIGN_NAME).upf --out $(CLAMP_BAD)
	@for entry in $(CLAMP_BAD_CASES); do \
	  name=$${entry%%:*}; expected=$${entry#*:}; upf=tests/cases/clamp_$$name.upf; \
	  test -f $$upf || upf=$(CLAMP_BAD)/clamp_$$name.upf; \
	  if $(CLAMP_CHECK) --upf $$upf > $(CLAMP_BAD)/$$name.rpt; then \
	    echo "clamp_bad_inputs: FAIL, $$name passed"; exit 1; fi; \
	  grep -F -m 1 -- "$$expected" $(CLAMP_BAD)/$$name.rpt | sed "s/^/$$name: /"; \
	  grep -q -F -- "$$expected" $(CLAMP_BAD)/$$name.rpt \
	    || { tail -5 $(CLAMP_BAD)/$$name.rpt; echo "clamp_bad_inputs: FAIL, $$name not for its defect"; exit 1; }; \
	done
	@echo "clamp_bad_inputs: the check failed on every case for its own reason"

# chains against the netlist, the placement regions and the scan targets
scan_plan_check: $(DFT_NETLIST) $(DFT_DEF) $(DFT_CHAINS) $(DFT_UPF)
	@mkdir -p $(DFT_DIR)
	@$(PYTHON) -B scripts/check_scan.py --chains $(DFT_CHAINS) --netlist $(DFT_NETLIST) --def $(DFT_DEF) \
	  --upf $(DFT_UPF) --liberty $(DFT_LIBERTY) $(SET_APART) > $(DFT_DIR)/scan_plan.rpt; status=$$?; \
	  cat $(DFT_DIR)/scan_plan.rpt; exit $$status

# Small netlists and hand-off files, on which the hand-off check must report exactly the
# expected faults: scan_bad holds one fault of each kind, scan_set_apart passes with its
# spare flops and retired register off the chains but fails once the register is not listed,
# and scan_set_apart_bad misuses a spare, a retired register and the prefix. In scan_in_use a
# spare flop has taken a retired register's place in its chain: it passes while the spare is
# named in use, and fails once it is not, or once a tied spare and a register are named.
SCAN_CASE := tests/cases/scan_bad
SET_APART_CASE := tests/cases/scan_set_apart
IN_USE_CASE := tests/cases/scan_in_use
SCAN_CASE_CHECK = $(PYTHON) -B scripts/check_scan_handoff.py --upf $(DFT_UPF) --liberty $(DFT_LIBERTY) --spare-prefix spare_
scan_case_faults = $(SCAN_CASE_CHECK) --handoff $(2).scan --netlist $(2).v $(3) > $(DFT_DIR)/$(1).log; \
  status=$$?; cat $(DFT_DIR)/$(1).log; \
  grep '^check_scan_handoff: FAIL' $(DFT_DIR)/$(1).log | diff $(4) - && test $$status -eq 1 \
  || { echo "scan_bad_inputs: FAIL, the check did not report exactly the expected faults of $(1)"; exit 1; }

scan_bad_inputs:
	@mkdir -p $(DFT_DIR)
	@$(call scan_case_faults,scan_bad_inputs,$(SCAN_CASE),,$(SCAN_CASE).expected)
	@$(SCAN_CASE_CHECK) --handoff $(SET_APART_CASE).scan --netlist $(SET_APART_CASE).v \
	  --retired 'u_packer.count_q[1]$$_DFF_P_' > $(DFT_DIR)/scan_set_apart.log; \
	  status=$$?; cat $(DFT_DIR)/scan_set_apart.log; \
	  test $$status -eq 0 && grep -q '^check_scan_handoff: PASS' $(DFT_DIR)/scan_set_apart.log \
	  || { echo "scan_bad_inputs: FAIL, the spare flops and the listed retired register did not pass"; exit 1; }
	@$(call scan_case_faults,scan_set_apart_unlisted,$(SET_APART_CASE),,$(SET_APART_CASE)_unlisted.expected)
	@$(call scan_case_faults,scan_set_apart_bad,$(SET_APART_CASE)_bad,\
	  --retired 'u_packer.count_q[1]$$_DFF_P_' 'u_packer.count_q[7]$$_DFF_P_',$(SET_APART_CASE)_bad.expected)
	@$(SCAN_CASE_CHECK) --handoff $(IN_USE_CASE).scan --netlist $(IN_USE_CASE).v \
	  --retired 'u_packer.count_q[1]$$_DFF_P_' --in-use spare_group_0_flop > $(DFT_DIR)/scan_in_use.log; \
	  status=$$?; cat $(DFT_DIR)/scan_in_use.log; \
	  test $$status -eq 0 && grep -q '^check_scan_handoff: PASS' $(DFT_DIR)/scan_in_use.log \
	  || { echo "scan_bad_inputs: FAIL, the spare in use on its chain did not pass"; exit 1; }
	@$(call scan_case_faults,scan_in_use_unlisted,$(IN_USE_CASE),\
	  --retired 'u_packer.count_q[1]$$_DFF_P_',$(IN_USE_CASE)_unlisted.expected)
	@$(call scan_case_faults,scan_in_use_bad,$(IN_USE_CASE),\
	  --retired 'u_packer.count_q[1]$$_DFF_P_' --in-use spare_group_0_flop spare_group_1_flop 'u_cmd_in.beat_q[0]$$_DFF_P_',\
	  $(IN_USE_CASE)_bad.expected)
	@echo "scan_bad_inputs: the check failed as expected, and passed the spares, the spare in use and the listed retired register"

# Faulty copies of the final netlist and chain file, on which the checks above must fail.
# Copies with two spare flops and one register retired from its chain must pass the scan
# plan and hand-off checks while the register is listed, and fail once it is not or once a
# spare is on a chain, as case:listed:expected. The views script runs the same cases on the
# finished database.
DFT_BAD := $(DFT_DIR)/bad
DFT_SET_APART_CASES := set_apart:yes:PASS set_apart:no:'is on no chain' spare_chained:yes:'which is set apart from scan'

dft_bad_inputs: $(DFT_NETLIST) $(DFT_CHAINS) $(SCAN_VIEW)
	$(PYTHON) scripts/dft_bad_inputs.py --netlist $(DFT_NETLIST) --chains $(DFT_CHAINS) --handoff $(SCAN_VIEW) \
	  --spare-prefix $(SPARE_PREFIX) --out $(DFT_BAD)
	@retired=$$(cat $(DFT_BAD)/retired.txt); \
	for case in $(DFT_SET_APART_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; listed=$${rest%%:*}; expected=$${rest#*:}; \
	  set -- ; test $$listed = yes && set -- "$$retired"; \
	  $(PYTHON) -B scripts/check_scan.py --chains $(DFT_BAD)/scan_chains_$$name.txt --netlist $(DFT_BAD)/$$name.v \
	    --def $(DFT_DEF) --upf $(DFT_UPF) --liberty $(DFT_LIBERTY) --spare-prefix $(SPARE_PREFIX) --retired "$$@" \
	    > $(DFT_BAD)/plan_$$name-$$listed.log; plan=$$?; \
	  $(PYTHON) -B scripts/check_scan_handoff.py --handoff $(DFT_BAD)/$$name.scan --netlist $(DFT_BAD)/$$name.v \
	    --upf $(DFT_UPF) --liberty $(DFT_LIBERTY) --spare-prefix $(SPARE_PREFIX) --retired "$$@" \
	    > $(DFT_BAD)/handoff_$$name-$$listed.log; handoff=$$?; \
	  for result in plan:$$plan handoff:$$handoff; do \
	    check=$${result%%:*}; status=$${result#*:}; log=$(DFT_BAD)/$${check}_$$name-$$listed.log; \
	    grep -E 'fault:|FAIL|PASS' $$log | head -n 4 | sed "s/^/$$check $$name listed=$$listed: /"; \
	    if test "$$expected" = PASS; then test $$status -eq 0 && grep -q 'PASS' $$log; \
	    else test $$status -eq 1 && grep -q "$$expected" $$log; fi \
	      || { echo "dft_bad_inputs: FAIL, $$check on $$name with listed=$$listed did not end as expected"; exit 1; }; \
	  done; \
	done
	@RESULTS_DIR=$(abspath $(DFT_BAD)) FINISH_DB=$(RESULTS_DIR)/finish.odb \
	  $(PNR) $(PNR_ARGS) tests/scan/views_set_apart.tcl > $(DFT_BAD)/views.log 2>&1; status=$$?; \
	  grep '^views ' $(DFT_BAD)/views.log; test $$status -eq 0 \
	  || { echo "dft_bad_inputs: FAIL, the views script did not end as expected on every case"; exit 1; }
	@echo "dft_bad_inputs: the scan checks passed the spares and the listed retired register and failed on the rest"

.PHONY: upf scan_check clamp_check clamp_bad_inputs scan_plan_check scan_bad_inputs dft_bad_inputs

# four-state runs of the final netlist: control outputs after each reset, and the domain off
GATES_DIR ?= build/gates
GATE_NETLIST ?= $(RESULTS_DIR)/finish.v
GATE_DEF ?= $(RESULTS_DIR)/finish.def
GATE_VIEW_ARGS ?=
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
XCHECK_RUNS := ring corereset ringreset

# the bench comes ahead of the cell models, whose 10 ps precision would round its clocks
GATE_BENCH = $(BENCH_FILES) tests/gates/hpe_gate_monitor.sv
GATE_DESIGN = $(MACRO_MODELS) $(GATES_DIR)/cells.v $(GATE_NETLIST)

$(GATES_DIR)/cells.v: $(GATE_NETLIST) scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) -B scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --netlist $(GATE_NETLIST) \
	  --extra $(MACRO_MODELS) --out $@

# idle and then batches after the power-on start-up, then a core reset and a ring reset
# alone in mid-traffic
xcheck: $(GATES_DIR)/cells.v $(GATE_NETLIST)
	@test -n "$(BENCH_FILES)" || { echo "xcheck: no bench files in design.json"; exit 1; }
	@for run in $(XCHECK_RUNS); do \
	  log=$(GATES_DIR)/xcheck_$$run.log; \
	  case $$run in ring) limits=+min_idle=300;; *) limits=;; esac; \
	  start=$$(date +%s); \
	  $(call gate_sim,hpe_tb,$(GATE_BENCH) $(GATE_DESIGN) +test=$$run $$limits,$$log); \
	  status=$$?; \
	  echo "xcheck $$run: exit $$status, $$(( $$(date +%s) - start )) s, log in $$log"; \
	  grep -h '^gate monitor:\|^note:' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || ! grep -q '^GATE CHECK PASS' $$log; then \
	    grep -h -m 20 'ERROR\|FAIL' $$log; echo "xcheck $$run: FAIL"; exit 1; \
	  fi; \
	done

# power run with the switched domain forced off while pwr_good is low: the start-up and two
# power cycles, the second with a status fetch asked for while off; it runs without the
# simulator's optimizer, which once stood still in it (tools/README.rst, Netlist simulation)
offcheck: $(GATES_DIR)/cells.v $(GATE_NETLIST) $(GATE_DEF)
	@test -n "$(BENCH_FILES)" || { echo "offcheck: no bench files in design.json"; exit 1; }
	$(PYTHON) -B scripts/gate_views.py --kit $(PLATFORM_DIR)/verilog/stdcell --macros $(MACRO_MODELS) \
	  --netlist $(GATE_NETLIST) --def $(GATE_DEF) --out $(GATES_DIR)/hpe_switched_cells.sv $(GATE_VIEW_ARGS)
	@log=$(GATES_DIR)/offcheck_power.log; start=$$(date +%s); \
	  $(call gate_sim_plain,hpe_tb,$(GATE_BENCH) tests/gates/hpe_power_off.sv tests/gates/hpe_off_status.sv \
	    $(GATES_DIR)/hpe_switched_cells.sv $(GATE_DESIGN) +test=power +min_intervals=3,$$log); \
	  status=$$?; \
	  echo "offcheck power: exit $$status, $$(( $$(date +%s) - start )) s, log in $$log"; \
	  grep -h '^gate monitor:\|^domain off:\|^note:' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || ! grep -q '^GATE CHECK PASS' $$log \
	      || ! grep -q '^DOMAIN OFF PASS' $$log || ! grep -q '^STATUS WHILE OFF DONE' $$log; then \
	    grep -h -m 20 'ERROR\|FAIL' $$log; echo "offcheck power: FAIL"; exit 1; \
	  fi

.PHONY: xcheck offcheck

# faulty copies of the final netlist and layout, on which xcheck and offcheck must fail
gate_bad_inputs: $(GATE_NETLIST) $(GATE_DEF)
	$(PYTHON) -B scripts/gate_bad_inputs.py --netlist $(GATE_NETLIST) --def $(GATE_DEF) --out $(GATES_DIR)/bad

.PHONY: gate_bad_inputs

# The bench's BIST run on the RTL, with a timer that holds every march to the cycle counts
# of the interface specification. The kit's models stand in for the cells that the RTL
# instantiates in its clamp and clock gate wrappers.
BIST_DIR := build/bist
BIST_BUSY_CYCLES ?= 2577
BIST_MARCH_CYCLES ?= 2560
BIST_RUNNING_CYCLES ?= 486
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v)

bist_time:
	@test -n "$(BENCH_FILES)" && test -n "$(DESIGN_FILES)" || { echo "bist_time: no bench or design files in design.json"; exit 1; }
	@mkdir -p $(BIST_DIR)
	@log=$(BIST_DIR)/bist_time.log; start=$$(date +%s); \
	  $(call gate_sim,hpe_tb,$(BENCH_FILES) tests/bist/hpe_bist_timer.sv $(RTL_CELL_MODELS) $(MACRO_MODELS) \
	    $(DESIGN_FILES) +test=bist +bist_busy_cycles=$(BIST_BUSY_CYCLES) +bist_march_cycles=$(BIST_MARCH_CYCLES) \
	    +bist_running_cycles=$(BIST_RUNNING_CYCLES),$$log); \
	  status=$$?; \
	  echo "bist_time: exit $$status, $$(( $$(date +%s) - start )) s, log in $$log"; \
	  grep -h '^bist timer' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || ! grep -q '^BIST TIMER PASS' $$log; then \
	    grep -h -m 10 'ERROR\|FAIL' $$log; echo "bist_time: FAIL"; exit 1; \
	  fi

# a busy count one short of the march's, on which the timer must fail
bist_time_bad_inputs:
	@mkdir -p $(BIST_DIR)
	@if $(MAKE) --no-print-directory bist_time BIST_BUSY_CYCLES=$$(( $(BIST_BUSY_CYCLES) - 1 )) \
	    BIST_DIR=$(BIST_DIR)/bad > $(BIST_DIR)/bad.log 2>&1; then \
	  cat $(BIST_DIR)/bad.log; echo "bist_time_bad_inputs: FAIL, the timer passed a wrong count"; exit 1; fi
	@grep -h 'bist timer:' $(BIST_DIR)/bad.log | grep 'busy core cycles $(BIST_BUSY_CYCLES), expected' \
	  || { cat $(BIST_DIR)/bad.log; echo "bist_time_bad_inputs: FAIL, the timer failed for another reason"; exit 1; }
	@echo "bist_time_bad_inputs: the timer failed as expected"

.PHONY: bist_time bist_time_bad_inputs

# Every bench run on the RTL in the simulator: the twelve of design.json, which are all that
# the sign-off's bench check takes, the runs of [[extra_bench]] in signoff/hpe.toml, which its
# coverage and mutant checks also take, and the coldstart run from two-state starts, whose
# outcome before its recovery depends on the state that the always-on registers power up in.
# BENCH_ONLY="PLUSARGS" runs one run alone.
BENCH_DIR := build/bench
BENCH_STARTS ?= 1 random:1 random:2 random:3 random:4 random:5 random:6
BENCH_ONLY ?=
BENCH_SOURCES = $(RTL_CELL_MODELS) $(MACRO_MODELS) $(DESIGN_FILES) $(BENCH_FILES)

bench:
	@mkdir -p $(BENCH_DIR)
	@test -n "$(DESIGN_FILES)" && test -n "$(BENCH_FILES)" || { echo "bench: no files in design.json"; exit 1; }
	@if [ -n "$(BENCH_ONLY)" ]; then echo "$(BENCH_ONLY)"; else $(PYTHON) -B -c 'import json, tomllib; \
	  runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	  runs += [p for b in tomllib.load(open("signoff/hpe.toml", "rb")).get("extra_bench", []) for p in b["plusargs"]]; \
	  print("\n".join(runs))'; fi > $(BENCH_DIR)/runs.txt
	@pass=0; fail=0; \
	  verdict() { \
	    if [ $$1 -eq 0 ] && tail -n 1 $$3 | grep -qx 'BENCH PASS'; then \
	      pass=$$((pass + 1)); echo "bench $$2: pass ($$4 s)"; grep -h '^note: .*\(first ring reset\|iso_en fell\)' $$3; \
	    else \
	      fail=$$((fail + 1)); echo "bench $$2: FAIL (exit $$1), log in $$3"; grep -h -m 10 'ERROR\|error' $$3; \
	    fi; \
	  }; \
	  while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); log=$(BENCH_DIR)/$$name.log; start=$$(date +%s); \
	    $(call bench_sim,$(BENCH_SOURCES) $$args,$$log) < /dev/null; \
	    verdict $$? $$name $$log $$(( $$(date +%s) - start )); \
	  done < $(BENCH_DIR)/runs.txt; \
	  if [ -z "$(BENCH_ONLY)" ]; then for state in $(BENCH_STARTS); do \
	    name=test=coldstart,from=$$state; log=$(BENCH_DIR)/coldstart_from_$$(echo $$state | tr : _).log; start=$$(date +%s); \
	    $(call bench_sim_from,$(BENCH_SOURCES) +test=coldstart,$$log,$$state) < /dev/null; \
	    verdict $$? $$name $$log $$(( $$(date +%s) - start )); \
	  done; fi; \
	  echo "bench: $$pass passed, $$fail failed"; \
	  test $$fail -eq 0 && test $$pass -gt 0

.PHONY: bench

# The bench's power and reset runs and its phases run on the RTL, with the assertions of
# tb/hpe_async_checks.sv bound in. In the first four the first stage of every synchronizer of
# an asynchronous input catches each change on time or one edge early, as a hold violation
# would make it. The phases run moves the inputs at random phases, and there the first stage
# may also catch a change one edge late.
ASYNC_DIR := build/async
ASYNC_RUNS ?= power:early corereset:early ringreset:early bist:early phases:both
ASYNC_FILES = $(BENCH_FILES) tb/hpe_async_checks.sv $(RTL_CELL_MODELS) $(MACRO_MODELS) $(DESIGN_FILES)

async_checks:
	@test -n "$(BENCH_FILES)" && test -n "$(DESIGN_FILES)" || { echo "async_checks: no bench or design files in design.json"; exit 1; }
	@mkdir -p $(ASYNC_DIR)
	@for entry in $(ASYNC_RUNS); do \
	  run=$${entry%%:*}; skew=$${entry##*:}; log=$(ASYNC_DIR)/$$run.log; start=$$(date +%s); \
	  $(call gate_sim,hpe_tb,$(ASYNC_FILES) +test=$$run +async_skew=$$skew,$$log); \
	  status=$$?; \
	  echo "async_checks $$run: exit $$status, $$(( $$(date +%s) - start )) s, log in $$log"; \
	  grep -h '^async checks:' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || ! grep -q '^ASYNC CHECKS PASS' $$log; then \
	    grep -h -m 10 'ERROR\|FAIL' $$log; echo "async_checks $$run: FAIL"; exit 1; \
	  fi; \
	done

# A status fetch under way at every iso_en edge of the phases run. The status word can be
# taken through the closing clamp, and with seed 3 the acknowledge's first stage catches the
# clamp one edge before those of iso_en and the core's ready, so that STATUS_DATA is read as
# 0 without the error flag (runs/15_exceptions.rst). Listed in signoff/pending.
async_fetch_at_iso:
	@mkdir -p $(ASYNC_DIR)
	@log=$(ASYNC_DIR)/fetch_at_iso.log; start=$$(date +%s); \
	  $(call gate_sim,hpe_tb,$(ASYNC_FILES) +test=phases +fetch_at_iso +async_skew=both +seed=3,$$log); \
	  status=$$?; \
	  echo "async_fetch_at_iso: exit $$status, $$(( $$(date +%s) - start )) s, log in $$log"; \
	  grep -h '^async checks:\|^ERROR' $$log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $$log && grep -q '^ASYNC CHECKS PASS' $$log

# Broken variants, run:case:assertion, each forced in the testbench alone: a glitch on the
# iso_en synchronizer's output, a pulse of the core reset synchronizer's output between edges,
# a pwr_good first stage two edges late, a ring reset held for one edge, an iso_en edge moved
# next to a configuration word capture, a handshake seen while isolated, and the fetch above
# with the status guard held off. Each must fail on its own assertion.
ASYNC_BAD_CASES := power:glitch:only_after_input power:between_edges:on_edge power:slow:follows \
  power:held:held power:capture:capture_near_iso power:isolated:isolated_handshakes \
  phases:trusted:trusted_near_iso

async_checks_bad_inputs:
	@mkdir -p $(ASYNC_DIR)/bad
	@for entry in $(ASYNC_BAD_CASES); do \
	  run=$${entry%%:*}; rest=$${entry#*:}; case=$${rest%%:*}; check=$${rest#*:}; \
	  log=$(ASYNC_DIR)/bad/$$case.log; extra=; \
	  if [ $$run = phases ]; then extra=+fetch_at_iso; fi; \
	  $(call gate_sim,hpe_tb,$(ASYNC_FILES) +test=$$run $$extra +async_break=$$case,$$log); \
	  status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q "async check $$check" $$log; then \
	    grep -h -m 10 'ERROR\|FAIL' $$log; \
	    echo "async_checks_bad_inputs: FAIL, $$case did not fail on $$check"; exit 1; \
	  fi; \
	  echo "async_checks_bad_inputs: $$case failed on $$check: $$(grep -h -m 1 "async check $$check" $$log | sed 's/.*async check //')"; \
	done
	@echo "async_checks_bad_inputs: every broken variant failed as expected"

.PHONY: async_checks async_fetch_at_iso async_checks_bad_inputs

# insertion delay and skew of both clock trees at both corners
clock_report: $(RESULTS_DIR)/finish.odb
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(PNR) $(PNR_ARGS) flow/clock_report.tcl > $(LOG_DIR)/clock_report.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/clock_report.log; exit 1; }
	$(PYTHON) -B scripts/clock_tree.py --report $(REPORTS_DIR)/clock_latency.rpt \
	  --clocks core_clk ring_clk --corners slow fast --port-registers $(REPORTS_DIR)/port_registers.tsv \
	  > $(REPORTS_DIR)/clock_tree.txt; status=$$?; cat $(REPORTS_DIR)/clock_tree.txt; exit $$status

# a report without the ring clock at the fast corner and with a line the parser can't read,
# and a port register table without ring registers and with an arrival that is not a number
clock_bad_inputs:
	@if $(PYTHON) -B scripts/clock_tree.py --report tests/cases/clock_latency_bad.rpt \
	  --clocks core_clk ring_clk --corners slow fast; then \
	  echo "clock_bad_inputs: FAIL, the bad report passed"; exit 1; fi
	@if $(PYTHON) -B scripts/clock_tree.py --port-registers tests/cases/port_registers_bad.tsv \
	  --clocks core_clk ring_clk --corners slow fast; then \
	  echo "clock_bad_inputs: FAIL, the bad port register table passed"; exit 1; fi
	@echo "clock_bad_inputs: the check failed as expected"

# hold cells by the kind of path that they pad, from the worst hold path through each,
# with the first buffer of each port apart
hold_report: $(RESULTS_DIR)/finish.odb
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(PNR) $(PNR_ARGS) flow/hold_report.tcl > $(LOG_DIR)/hold_report.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/hold_report.log; exit 1; }
	@$(PYTHON) -B scripts/hold_summary.py --cells $(REPORTS_DIR)/hold_cells.tsv --ports $(REPORTS_DIR)/port_buffers.tsv

# a small table that must pass, then the same with a kind that is not known, with a broken
# line and with no rows, on each of which the summary must fail for its own reason
HOLD_CASES := tests/cases/hold_cells
hold_report_bad_inputs:
	@mkdir -p build
	@$(PYTHON) -B scripts/hold_summary.py --cells $(HOLD_CASES)_good.tsv --ports $(HOLD_CASES)_ports.tsv \
	  > build/hold_summary_good.log 2>&1 \
	  || { cat build/hold_summary_good.log; echo "hold_report_bad_inputs: FAIL, the good table failed"; exit 1; }
	@for case in unknown_kind:'unknown kind' broken_line:'not understood' empty:'no rows'; do \
	  name=$${case%%:*}; expected=$${case#*:}; log=build/hold_summary_$$name.log; \
	  if $(PYTHON) -B scripts/hold_summary.py --cells $(HOLD_CASES)_$$name.tsv --ports $(HOLD_CASES)_ports.tsv \
	    > $$log 2>&1; then \
	    cat $$log; echo "hold_report_bad_inputs: FAIL, the table $$name passed"; exit 1; fi; \
	  cat $$log; \
	  grep -q "$$expected" $$log || { echo "hold_report_bad_inputs: FAIL, $$name not for its defect"; exit 1; }; \
	done
	@echo "hold_report_bad_inputs: the summary failed as expected"

.PHONY: clock_report clock_bad_inputs hold_report hold_report_bad_inputs

# Setup and hold slack at every signal port of the routed block timed flat and of its timing
# model timed in a wrapper, under one port condition: a zero delay on the clock of the port's
# budget, 20 ps at each input, a grid point of every check table in the models, and 10 fF at
# each output. Each corner and each timing has a session of its own. The target fails where a
# model is more optimistic than flat timing by over 1 ps, an eighth of the hold uncertainty,
# and where a port that has a path cannot be timed. The budgets session times the closed
# budgets without port drivers, as the models are written, and lists the inputs that miss hold.
MODEL_DIR := $(RESULTS_DIR)/model_compare
MODEL_CORNERS ?= slow fast
MODEL_THREADS ?= 4
MODEL_INPUT_SLEW ?= 20
MODEL_OUTPUT_LOAD ?= 10
MODEL_TOLERANCE ?= 1.0
MODEL_CLOCK_PORTS := core_clk ring_clk
# without paths: the inputs held by case analysis, the ignored bits of bank lines and commands,
# and the hold of the asynchronous inputs
MODEL_UNTIMED := 'scan_en:both' 'test_mode:both' 'bank[0-3]_rsp_data\[(4[7-9][0-9]|50[0-9]|51[01])\]:both' \
  'cmd_data\[27[01]\]:both' '(core_rst_n|iso_en|pwr_good|ring_rst_n):hold'
MODEL_COMPARE = $(PYTHON) -B scripts/model_compare.py compare --tolerance $(MODEL_TOLERANCE) \
  --clock-ports $(MODEL_CLOCK_PORTS) --untimed $(MODEL_UNTIMED)

# one session, as $(call model_session,CORNER,SESSION,DIR,MODEL)
model_session = start=$$(date +%s); \
  MODEL_CORNER=$(1) MODEL_SESSION=$(2) MODEL_COMPARE_DIR=$(3) MODEL_LIBERTY=$(4) NUM_CORES=$(MODEL_THREADS) \
  MODEL_INPUT_SLEW=$(MODEL_INPUT_SLEW) MODEL_OUTPUT_LOAD=$(MODEL_OUTPUT_LOAD) \
  $(PNR) $(PNR_ARGS) scripts/model_compare.tcl > $(3)/$(1)_$(2).log 2>&1 \
  || { tail -20 $(3)/$(1)_$(2).log; echo "model_compare: the $(2) session at $(1) failed"; exit 1; }; \
  echo "model_compare: $(2) session at $(1), $$(( $$(date +%s) - start )) s, log in $(3)/$(1)_$(2).log"

model_compare:
	@test -f $(RESULTS_DIR)/finish.odb -a -f $(RESULTS_DIR)/finish.spef \
	  || { echo "model_compare: no finish.odb and finish.spef in $(RESULTS_DIR)"; exit 1; }
	@for file in $(RESULTS_DIR)/views_model.sdc $(VIEW_MODELS); do \
	  test -f $$file || { echo "model_compare: $$file is missing, make views writes it"; exit 1; }; \
	  test ! $(RESULTS_DIR)/finish.odb -nt $$file || { echo "model_compare: $$file is older than finish.odb"; exit 1; }; \
	done
	@mkdir -p $(MODEL_DIR)
	@for corner in $(MODEL_CORNERS); do \
	  for session in flat budgets model; do \
	    $(call model_session,$${corner},$${session},$(MODEL_DIR),$(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.lib); \
	  done; \
	done
	@$(PYTHON) -B scripts/model_compare.py input_hold --dir $(MODEL_DIR) --corners $(MODEL_CORNERS) \
	  --clock-ports $(MODEL_CLOCK_PORTS) > $(MODEL_DIR)/input_hold.txt; \
	  status=$$?; cat $(MODEL_DIR)/input_hold.txt; test $$status -eq 0
	@$(MODEL_COMPARE) --dir $(MODEL_DIR) --corners $(MODEL_CORNERS) > $(MODEL_DIR)/model_compare.txt; \
	  status=$$?; cat $(MODEL_DIR)/model_compare.txt; exit $$status

# A copy of the slow model whose hold arc at one input is 5 ps smaller, written here from the
# real model. Against the real model's comparison it must add exactly one failure, at that
# input, by 5 ps within a tenth of that.
MODEL_BAD_DIR := $(MODEL_DIR)/bad
MODEL_BAD_PORT := bank0_req_ready
MODEL_BAD_SHIFT := -5

model_compare_bad_inputs:
	@test -f $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib || { echo "model_compare_bad_inputs: no slow model, make views writes it"; exit 1; }
	@mkdir -p $(MODEL_BAD_DIR)/real $(MODEL_BAD_DIR)/shifted
	@$(PYTHON) -B scripts/model_compare.py shift --liberty $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib --port $(MODEL_BAD_PORT) \
	  --arc hold_rising --by $(MODEL_BAD_SHIFT) --out $(MODEL_BAD_DIR)/$(DESIGN_NAME)_slow_shifted.lib
	@$(call model_session,slow,flat,$(MODEL_BAD_DIR)/real,-)
	@$(call model_session,slow,model,$(MODEL_BAD_DIR)/real,$(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib)
	@$(call model_session,slow,flat,$(MODEL_BAD_DIR)/shifted,-)
	@$(call model_session,slow,model,$(MODEL_BAD_DIR)/shifted,$(MODEL_BAD_DIR)/$(DESIGN_NAME)_slow_shifted.lib)
	@for case in real shifted; do \
	  $(MODEL_COMPARE) --dir $(MODEL_BAD_DIR)/$$case --corners slow > $(MODEL_BAD_DIR)/$$case.txt; \
	  echo $$? > $(MODEL_BAD_DIR)/$$case.status; \
	  grep '^model_compare: FAIL' $(MODEL_BAD_DIR)/$$case.txt > $(MODEL_BAD_DIR)/$$case.fail; \
	done; \
	  diff $(MODEL_BAD_DIR)/real.fail $(MODEL_BAD_DIR)/shifted.fail | grep '^[<>]' > $(MODEL_BAD_DIR)/added.txt; \
	  cat $(MODEL_BAD_DIR)/added.txt; \
	  test "$$(cat $(MODEL_BAD_DIR)/shifted.status)" = 1 && test $$(wc -l < $(MODEL_BAD_DIR)/added.txt) -eq 1 \
	  && grep -q '^> model_compare: FAIL slow hold $(MODEL_BAD_PORT): model optimistic by ' $(MODEL_BAD_DIR)/added.txt \
	  && awk -v shift=$(MODEL_BAD_SHIFT) '{ by = $$10 + shift; exit !(by < 0.5 && by > -0.5) }' $(MODEL_BAD_DIR)/added.txt \
	  || { echo "model_compare_bad_inputs: FAIL, the shifted arc was not reported alone and by its shift"; exit 1; }
	@echo "model_compare_bad_inputs: the comparison failed as expected"

.PHONY: model_compare model_compare_bad_inputs

# endpoints that each timing exception covers, one session for each mode; an exception
# that matches nothing in every mode that reads it fails
EXCEPTION_MODES ?= func shift bist capture
EXCEPTION_SDC ?= constraints/hpe_%.sdc
EXCEPTIONS_DIR ?= $(REPORTS_DIR)

exceptions_report:
	@test -f $(RESULTS_DIR)/finish.odb -a -f $(RESULTS_DIR)/finish.spef \
	  || { echo "exceptions_report: no finish.odb and finish.spef in $(RESULTS_DIR)"; exit 1; }
	@mkdir -p $(EXCEPTIONS_DIR)
	@for mode in $(EXCEPTION_MODES); do \
	  sdc=$$(echo '$(EXCEPTION_SDC)' | sed "s/%/$$mode/"); \
	  log=$(EXCEPTIONS_DIR)/exceptions_$$mode.log; \
	  test -f $$sdc || { echo "exceptions_report: mode $$mode cannot be read, $$sdc is missing"; exit 1; }; \
	  echo "exceptions_report: mode $$mode from $$sdc, log in $$log"; \
	  SDC_FILE=$$sdc EXCEPTIONS_MODE=$$mode REPORTS_DIR=$(EXCEPTIONS_DIR) $(PNR) $(PNR_ARGS) flow/exceptions_report.tcl \
	    > $$log 2>&1 || { tail -20 $$log; echo "exceptions_report: mode $$mode cannot be read"; exit 1; }; \
	done
	@tclsh scripts/exceptions_summary.tcl $(EXCEPTIONS_DIR) $(EXCEPTION_MODES)

# an exception that matches nothing, and a mode whose constraints source a missing file
BAD_EXCEPTIONS = $(MAKE) --no-print-directory exceptions_report EXCEPTION_SDC=tests/cases/exceptions_%.sdc \
  EXCEPTIONS_DIR=$(EXCEPTIONS_DIR)/bad_inputs

exceptions_bad_inputs:
	@mkdir -p $(EXCEPTIONS_DIR)/bad_inputs
	@$(BAD_EXCEPTIONS) EXCEPTION_MODES=nothing > $(EXCEPTIONS_DIR)/bad_inputs/nothing.out 2>&1; \
	  status=$$?; grep 'matches nothing\|^exceptions:' $(EXCEPTIONS_DIR)/bad_inputs/nothing.out; \
	  test $$status -ne 0 && grep -q '^tests/cases/exceptions_nothing.sdc:4 .* matches nothing' \
	    $(EXCEPTIONS_DIR)/bad_inputs/nothing.out \
	  || { echo "exceptions_bad_inputs: FAIL, the exception that matches nothing was not reported"; exit 1; }
	@$(BAD_EXCEPTIONS) EXCEPTION_MODES=unreadable > $(EXCEPTIONS_DIR)/bad_inputs/unreadable.out 2>&1; \
	  status=$$?; grep '^exceptions_report: mode' $(EXCEPTIONS_DIR)/bad_inputs/unreadable.out; \
	  test $$status -ne 0 && grep -q '^exceptions_report: mode unreadable cannot be read' \
	    $(EXCEPTIONS_DIR)/bad_inputs/unreadable.out \
	  || { echo "exceptions_bad_inputs: FAIL, the mode that cannot be read was not reported"; exit 1; }
	@echo "exceptions_bad_inputs: both cases failed as expected"

.PHONY: exceptions_report exceptions_bad_inputs

# Metal-only change of the release's routed database. eco/NAME holds the edit list for
# flow/eco_metal.tcl, the patches that make the change's RTL and bench from a copy of the
# release's, and the change's own settings. build/NAME holds the copy, its synthesis and
# the changed layout. The rehearsal is never released. Its edit list names cells of release
# 1.2's layout, so it runs at commit 83cfea6, where make finish rebuilds that layout, and
# stays out of make ci and make signoff.
ECO_NAME := rehearsal
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_THREADS ?= 4
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_SETTINGS := $(ECO_DIR)/settings.tcl
ECO_RESULTS := $(abspath $(ECO_BUILD))

# the RTL and bench copied and patched, with a design.json that names the copy
$(ECO_SRC)/design.json: design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) -B -c 'import json, sys; source = sys.argv[1]; design = json.load(open("design.json")); \
	  design["files"] = [f"{source}/{name}" for name in design["files"]]; \
	  design["bench"]["files"] = [f"{source}/{name}" for name in design["bench"]["files"]]; \
	  model = design["model"]; design["model"] = f"{source}/{model}"; \
	  json.dump(design, open(f"{source}/design.json.part", "w"), indent=2)' $(ECO_SRC)
	mv $@.part $@

# resynthesis of the copy, as the release's synthesis
$(ECO_BUILD)/synth/hpe.v: SYNTH_DIR := $(ECO_BUILD)/synth
$(ECO_BUILD)/synth/hpe.v: RTL_FILES := $(ECO_RTL)
$(ECO_BUILD)/synth/hpe.v: $(ECO_SRC)/design.json $(SDC_INPUTS) tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	$(SYNTH)

# the edits on the release's finished layout, then the GDS
$(ECO_BUILD)/finish.odb: $(RESULTS_DIR)/finish.odb $(ECO_DIR)/edits.txt $(ECO_SETTINGS) flow/eco_metal.tcl \
  flow/merge_gds.py $(SETTINGS) $(SDC_INPUTS)
	@mkdir -p $(ECO_BUILD)/logs
	@echo "$(ECO_NAME): $(PNR) flow/eco_metal.tcl, log in $(ECO_BUILD)/logs/eco_metal.log"
	@start=$$(date +%s); \
	  RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_RESULTS)/reports NUM_CORES=$(ECO_THREADS) \
	  FLOW_SETTINGS=$(ECO_SETTINGS) ECO_BASE=$(RESULTS_DIR) ECO_EDITS=$(ECO_DIR)/edits.txt \
	  $(PNR) $(PNR_ARGS) flow/eco_metal.tcl > $(ECO_BUILD)/logs/eco_metal.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/eco_metal.log; exit 1; }; \
	  echo "$(ECO_NAME): $$(( $$(date +%s) - start )) s"
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def=$(ECO_RESULTS)/finish.def -rd views=$(ECO_RESULTS)/finish_views.txt \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$(ECO_RESULTS)/finish.gds -rd empty='fake.*' \
	  > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }

rehearsal: $(ECO_BUILD)/synth/hpe.v $(ECO_BUILD)/finish.odb
	@sed -n '1,/^$$/p' $(ECO_BUILD)/reports/eco_metal.rpt

# Router violations and slack of the changed layout, equivalence of its netlist with the
# patched RTL, the patched bench on its netlist, and its scan chains, each under its own
# key in signoff/pending. Then the stage itself on bad edit lists.
# The equivalence check pairs registers by name, and left a spare flop that had taken a
# register's place without a partner and the proof open. It therefore reads a copy of the
# netlist in which each spare in use and the register that it replaced swap names.
ECO_GATE_RUNS ?= ring workload corereset ringreset
ECO_RETIRED := $(shell sed -n 's/^set RETIRED_REGISTERS {\(.*\)}$$/\1/p' $(ECO_SETTINGS))
ECO_IN_USE := $(shell sed -n 's/^set SPARES_IN_USE {\(.*\)}$$/\1/p' $(ECO_SETTINGS))

rehearsal_checks: rehearsal
	scripts/listed.sh rehearsal_flow $(PYTHON) -B scripts/check_flow.py --report $(ECO_BUILD)/reports/finish.rpt \
	  --route-log $(ECO_BUILD)/logs/eco_metal.log --drc-report $(ECO_BUILD)/reports/eco_metal_drc.rpt --pending signoff/pending
	$(PYTHON) -B scripts/eco_netlist.py --netlist $(ECO_BUILD)/finish.v --out $(ECO_BUILD)/equiv_netlist.v \
	  --retired $(foreach name,$(ECO_RETIRED),'$(name)') --in-use $(foreach name,$(ECO_IN_USE),'$(name)')
	scripts/listed.sh rehearsal_equiv $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_BUILD)/equiv_netlist.v \
	  SYNTH_DIR=$(ECO_BUILD)/synth EQUIV_DIR=$(ECO_BUILD)/equiv RTL_FILES="$(ECO_RTL)"
	scripts/listed.sh rehearsal_bench $(MAKE) --no-print-directory xcheck GATE_NETLIST=$(ECO_BUILD)/finish.v \
	  GATES_DIR=$(ECO_BUILD)/gates BENCH_FILES="$(ECO_BENCH)" XCHECK_RUNS="$(ECO_GATE_RUNS)"
	$(MAKE) --no-print-directory rehearsal_scan_view
	scripts/listed.sh rehearsal_scan_check $(MAKE) --no-print-directory -o $(ECO_BUILD)/views/hpe.scan scan_check \
	  DFT_NETLIST=$(ECO_BUILD)/finish.v SCAN_VIEW=$(ECO_BUILD)/views/hpe.scan DFT_DIR=$(ECO_BUILD)/dft \
	  FLOW_SETTINGS=$(ECO_SETTINGS)
	$(MAKE) --no-print-directory eco_metal_bad_inputs

# the chains of the changed layout, with the change's retired registers and spares in use
rehearsal_scan_view: $(ECO_BUILD)/finish.odb
	@echo "$(ECO_NAME) scan: $(PNR) flow/scan_views.tcl, log in $(ECO_BUILD)/logs/views_scan.log"
	@RESULTS_DIR=$(ECO_RESULTS) FLOW_SETTINGS=$(ECO_SETTINGS) $(PNR) $(PNR_ARGS) flow/scan_views.tcl \
	  > $(ECO_BUILD)/logs/views_scan.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/views_scan.log; exit 1; }

# Edit lists that name a missing instance, pin or net, that take a pin off a net that it
# is not on, that leave a net without a driver or an input open, or that hold a line that
# is not an edit, each on the release's layout.
# The stage must fail on each for its own reason. The netlist copy for equivalence must swap
# the names of a spare in use and its register, and fail on a spare that the netlist lacks.
ECO_BAD_CASES := missing_instance:'no instance u_ao/u_metal_revision_9.u_tie_high, so the change would need a new cell' \
  missing_pin:'has no signal pin A' missing_net:'no net metal_revision_high' \
  wrong_net:'spare_sw_00_nand2_0/A is on spare_sw_00_tie_high, not spare_sw_00_tie_low' \
  no_driver:'loads and no driver, so the change would need a new cell' \
  open_input:'is left open, so the change would need a tie cell' not_understood:'not understood: move'

eco_metal_bad_inputs: $(RESULTS_DIR)/finish.odb
	@mkdir -p build/eco_metal_bad/reports
	@for entry in $(ECO_BAD_CASES); do \
	  name=$${entry%%:*}; expected=$${entry#*:}; log=build/eco_metal_bad/$$name.log; \
	  if RESULTS_DIR=$(abspath build/eco_metal_bad) REPORTS_DIR=$(abspath build/eco_metal_bad)/reports \
	    NUM_CORES=$(ECO_THREADS) ECO_BASE=$(RESULTS_DIR) ECO_EDITS=tests/cases/eco_$$name.txt \
	    $(PNR) $(PNR_ARGS) flow/eco_metal.tcl > $$log 2>&1; then \
	    echo "eco_metal_bad_inputs: FAIL, $$name was applied"; exit 1; fi; \
	  grep -h 'eco metal:' $$log | tail -1; \
	  grep -q "$$expected" $$log || { tail -5 $$log; echo "eco_metal_bad_inputs: FAIL, $$name not for its defect"; exit 1; }; \
	done
	@test ! -e build/eco_metal_bad/finish.odb || { echo "eco_metal_bad_inputs: FAIL, a database was written"; exit 1; }
	@$(PYTHON) -B scripts/eco_netlist.py --netlist $(IN_USE_CASE).v --out build/eco_metal_bad/in_use.v \
	  --retired 'u_packer.count_q[1]$$_DFF_P_' --in-use spare_group_0_flop \
	  && grep -q '^ SDFHx1_ASAP7_75t_R spare_group_0_flop (.CLK(spare_group_0_low)' build/eco_metal_bad/in_use.v \
	  || { echo "eco_metal_bad_inputs: FAIL, the names of the spare in use and its register were not swapped"; exit 1; }
	@if $(PYTHON) -B scripts/eco_netlist.py --netlist $(IN_USE_CASE).v --out build/eco_metal_bad/in_use.v \
	  --retired 'u_packer.count_q[1]$$_DFF_P_' --in-use spare_group_9_flop > build/eco_metal_bad/netlist.log; then \
	  echo "eco_metal_bad_inputs: FAIL, a spare that the netlist lacks was taken"; exit 1; fi
	@grep 'eco_netlist: FAIL, instance spare_group_9_flop found 0 times' build/eco_metal_bad/netlist.log \
	  || { echo "eco_metal_bad_inputs: FAIL, not for the missing spare"; exit 1; }
	@echo "eco_metal_bad_inputs: the stage and the netlist copy failed as expected"

.PHONY: rehearsal rehearsal_checks rehearsal_scan_view eco_metal_bad_inputs
