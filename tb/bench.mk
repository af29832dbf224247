# ----------------------------------------------------------------------------
# bench.mk   Verilator build and runs of the top-level testbench
# ----------------------------------------------------------------------------

PDK_ROOT  ?= /opt/pdk
BENCH_DIR ?= build/bench
THREADS   ?= 4

SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')

RTL_FILES   ?= $(call design,d["files"])
BENCH_FILES ?= $(call design,d["bench"]["files"])
PLUSARGS    ?= $(shell python3 -c 'import json; [print(a.replace(" ", "~")) for a in json.load(open("design.json"))["bench"]["plusargs"]]')

SRAM_FILES := $(SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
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

.PHONY: bench run runs clean

bench: $(BINARY)

$(BINARY): $(RTL_FILES) $(BENCH_FILES) tb/bench.mk design.json
	mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) $(SRAM_FILES) $(CELL_FILES) $(RTL_FILES) $(BENCH_FILES) \
	    > $(BENCH_DIR)/verilator.log 2>&1 || (tail -40 $(BENCH_DIR)/verilator.log; false)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

TEST     ?= workload
RUN_ARGS ?=

run: $(BINARY)
	$(BINARY) +test=$(TEST) $(RUN_ARGS) +period_ns=7.407

runs: $(BINARY)
	@status=0; \
	for entry in $(PLUSARGS); do \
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

clean:
	rm -rf $(BENCH_DIR)/obj $(BINARY)
