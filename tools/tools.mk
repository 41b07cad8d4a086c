# synthesis, place and route, simulation and equivalence
SYNTH_EXE := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

RTL_FILES ?= rtl/hpe_pkg.sv $(filter-out rtl/hpe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/hpe_func.sdc
SDC_FILES := $(FUNC_SDC) constraints/clocks.sdc constraints/ports.sdc constraints/crossings.sdc

# slow corner in three thresholds, macros last, as tools/synth.tcl reads them
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram_256x64 fakeregfile_64x64 fakeram7_64x256,$(LIB_DIR)/$(macro).lib)

# synthesis, as one recipe line
SYNTH_DIR := build/hpe/synth
SYNTH = $(SYNTH_EXE) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) \
  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; rm -f $(SYNTH_DIR)/hpe.v; exit 1; }

# The top Makefile has its own rule for the netlist, which runs SYNTH when the
# hash of its inputs changes; this rule serves where this file is used alone.
ifndef NETLIST
$(SYNTH_DIR)/hpe.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH)
endif

# Equivalence of a netlist (the synthesized one unless the flow names its last)
# with the RTL. Scan is compared in functional mode, so the scan outputs leave
# both designs. The checker refuses inputs behind a symbolic link or in its own
# folder, hence the resolved path and the inputs one folder down.
EQUIV_NETLIST ?= $(SYNTH_DIR)/hpe.v
EQUIV_DIR := build/hpe/equiv

equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/hpe.v
	@mkdir -p $(EQUIV_DIR)
	work=$$(cd $(EQUIV_DIR) && pwd -P) && rm -rf $$work/in && mkdir $$work/in && \
	$(SYNTH_EXE) ref --top hpe $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out \
	  --findings $$work/in/findings.txt -o $$work/in/ref.v $(RTL_FILES) > $$work/ref.log 2>&1 && \
	tclsh tools/eqcheck_netlist.tcl $(EQUIV_NETLIST) $$work/in/hpe.v scan_out && \
	cp -r $(SYNTH_DIR)/stages $$work/in/stages && \
	libs=$$(printf "'%s', " $(LIBERTY)) && sed "s|@LIBERTY@|$${libs%, }|" tools/eqcheck.yaml > $$work/job.yaml && \
	cd $$work && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -n 20 $$work/run.log; exit 1; }
	@tail -n 1 $(EQUIV_DIR)/run.log

.PHONY: equiv

# The tree builder spends skew on timing unless bounded. Sign-off holds the port registers
# within 37 ps of their mean arrival at SS, and routing adds about half again to the skew
# that the tree is built with, most of it on branches behind clock gates, so the bound is 30.
# Its leaves aim at a slew of 37.5 ps at SS unless -load_ratio scales that aim by value/0.6:
# 1.0 aims at 62.5 ps, which takes out a level of buffers, and the clock pins then see at
# most 47 ps at TT, under sign-off's limit of 60.
CTS_ARGS := -max_skew 30 -load_ratio 1.0

# Scan shift simulation of a netlist from X, with the cell models' timing off and
# four threads. The testbench reads the chain lengths from +chains.
SCAN_SIM = $(SIM) sim -f $(SCAN_FILES) --top hpe_scan_tb -nospecify --threads 4 --build-threads 4 \
  +chains=$(SCAN_CHAIN_FILE)

# Four-state run of a netlist with the kit's cell models, timing off and four threads, as
# $(call gate_sim,TOP,FILES AND PLUSARGS,LOG). A time-out fails like any other error. Files
# without a timescale get 10 fs, so that the bench's half period of 0.37035 ns is exact.
GATE_SIM_SECONDS ?= 900
gate_sim = timeout $(GATE_SIM_SECONDS) $(SIM) sim --top $(1) -nospecify --threads 4 --build-threads 4 \
  --timescale 1ns/10fs $(2) > $(3) 2>&1

# The same without Poppy's optimizer (POPPY_OPT=0), for the power run with the domain off,
# which the optimizer once stalled at one time step ("known fault 799") and then restarted
# slowly (README.rst, Netlist simulation).
gate_sim_plain = POPPY_OPT=0 $(gate_sim)

# Bench run on the RTL with four threads, as $(call bench_sim,FILES AND PLUSARGS,LOG). A
# time-out fails the run.
BENCH_SIM_SECONDS ?= 600
bench_sim = timeout $(BENCH_SIM_SECONDS) $(SIM) sim --top hpe_tb --threads 4 --build-threads 4 \
  --timescale 1ns/1ps $(1) > $(2) 2>&1

# The same from a two-state start of the design's registers and memories, as
# $(call bench_sim_from,FILES AND PLUSARGS,LOG,START) with START 0, 1 or random:SEED.
bench_sim_from = timeout $(BENCH_SIM_SECONDS) $(SIM) sim --top hpe_tb --threads 4 --build-threads 4 \
  --timescale 1ns/1ps --two-state=$(3) --two-state-module $(DESIGN_NAME) $(1) > $(2) 2>&1
