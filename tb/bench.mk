# ----------------------------------------------------------------------------
# bench.mk   Verilator build and runs of the top-level testbench
# ----------------------------------------------------------------------------

PDK_ROOT  ?= /opt/pdk
BENCH_DIR ?= build/bench
THREADS   ?= 4
DESIGN    ?= design.json

SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join($(1)))')

RTL_FILES   ?= $(call design,d["files"])
BENCH_FILES ?= $(call design,d["bench"]["files"])
PLUSARGS    ?= $(shell python3 -c 'import json; [print(a.replace(" ", "~")) for a in json.load(open("$(DESIGN)"))["bench"]["plusargs"]]')

# The B stepping's directed runs, in A mode on the A RTL. The sign-off bench
# is held to twelve runs, which design.json already lists.
DIRECTED_RUNS := +test=rounding +test=range

# Runs of the B stepping's checks that must fail on the A RTL
BENCH_CASES := tests/cases/bench_b_on_a_rtl.txt

# The kit's behavioural SRAM cores behind own models, which add the core
# reset check (sign-off's [[macro]] models)
SRAM_FILES := tb/sram_check.sv \
              tb/sram_1p_model.sv \
              $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              tb/sram_2p_model.sv \
              $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The kit's cell models are used only where no own model stands in
CELL_FILES ?= $(if $(wildcard tb/models/*.v),$(wildcard tb/models/*.v),$(CELL_DIR)/sg13g2_stdcell.v $(CELL_DIR)/sg13g2_udp.v)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

BINARY := $(BENCH_DIR)/sloe_pxp_tb

VERILATOR_FLAGS := --binary --timing -j $(THREADS) --top-module sloe_pxp_tb \
                   --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   +define+FUNCTIONAL -O3 --x-assign unique --x-initial unique \
                   -Mdir $(BENCH_DIR)/obj -o ../sloe_pxp_tb

.PHONY: bench run runs runs-directed bench-cases bench-b runs-b clean

bench: $(BINARY)

$(BINARY): $(RTL_FILES) $(BENCH_FILES) $(SRAM_FILES) tb/bench.mk $(DESIGN)
	mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) $(SRAM_FILES) $(CELL_FILES) $(RTL_FILES) $(BENCH_FILES) \
	    > $(BENCH_DIR)/verilator.log 2>&1 || (tail -40 $(BENCH_DIR)/verilator.log; false)
	touch $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

TEST     ?= workload
RUN_ARGS ?=

run: $(BINARY)
	$(BINARY) +test=$(TEST) $(RUN_ARGS) +period_ns=7.407

# Each entry of a list, with ~ for a space, passes on BENCH PASS as its last
# line and no BENCH FAIL
define run_list
@status=0; \
	for entry in $(1); do \
	    args=$$(echo $$entry | tr '~' ' '); \
	    name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	    start=$$(date +%s.%N); \
	    $(BINARY) $$args +period_ns=7.407 > $(BENCH_DIR)/$$name.log 2>&1; \
	    end=$$(date +%s.%N); \
	    last=$$(grep -v "^- " $(BENCH_DIR)/$$name.log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	        verdict=pass; else verdict=FAIL; status=1; fi; \
	    printf '%-28s %-5s %6.2f s  %s\n' "$$name" $$verdict $$(awk "BEGIN { print $$end - $$start }") \
	        "$$(grep -h '^FIGURE pixel' $(BENCH_DIR)/$$name.log | tr '\n' ' ')"; \
	done; \
	exit $$status
endef

runs: $(BINARY)
	$(call run_list,$(PLUSARGS))

runs-directed: $(BINARY)
	$(call run_list,$(DIRECTED_RUNS))

bench-cases: $(BINARY)
	bash tb/bench_cases.sh $(BINARY) $(BENCH_CASES) $(BENCH_DIR)/cases

# ----------------------------------------------------------------------------
# B stepping
# ----------------------------------------------------------------------------

# design_b.json names the patched copy of the RTL under build/rtl-b, which
# make rtl-b writes
bench-b runs-b:
	$(MAKE) $(@:-b=) DESIGN=design_b.json BENCH_DIR=build/bench_b THREADS=$(THREADS)

clean:
	rm -rf $(BENCH_DIR)/obj $(BINARY)
