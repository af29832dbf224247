# ----------------------------------------------------------------------------
# extra.mk   Colour copy testbench, its runs and bad RTL
# ----------------------------------------------------------------------------

EXTRA_DIR  ?= build/extra
EXTRA_JOBS ?= 3

EXTRA_BINARY := $(EXTRA_DIR)/colour_reset_tb
EXTRA_FILES  := tb/sloe_pxp_ref.sv tb/sloe_pxp_stimulus.sv tb/fill_memory.sv \
                tests/extra/colour_programs.sv tests/extra/colour_reset_tb.sv

# The runs of sign-off's [[extra_bench]] entry, with ~ for a space
EXTRA_RUNS := $(shell python3 -c 'import tomllib; [print(a.replace(" ", "~")) for a in tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["extra_bench"][0]["plusargs"]]')

.PHONY: extra-bench extra-runs extra-cases extra-bench-b extra-runs-b

extra-bench: $(EXTRA_BINARY)

$(EXTRA_BINARY): $(RTL_FILES) $(EXTRA_FILES) $(SRAM_FILES) tests/extra/extra.mk
	mkdir -p $(EXTRA_DIR)
	verilator --binary --timing -j $(EXTRA_JOBS) --top-module colour_reset_tb \
	    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    +define+FUNCTIONAL -O3 --x-assign unique --x-initial unique \
	    -Mdir $(EXTRA_DIR)/obj -o ../colour_reset_tb \
	    $(SRAM_FILES) $(CELL_FILES) $(RTL_FILES) $(EXTRA_FILES) \
	    > $(EXTRA_DIR)/verilator.log 2>&1 || (tail -40 $(EXTRA_DIR)/verilator.log; false)
	touch $@

# The testbench's run list, judged as make runs judges its own
extra-runs: BINARY    = $(EXTRA_BINARY)
extra-runs: BENCH_DIR = $(EXTRA_DIR)
extra-runs: $(EXTRA_BINARY)
	$(call run_list,$(EXTRA_RUNS))

# Each tests/cases/colour_*.patch on a copy of the RTL must fail the runs
# that its header names
extra-cases:
	bash scripts/colour_cases.sh $(EXTRA_DIR)/cases

# The same runs on the B RTL in B mode, after make rtl-b
extra-bench-b extra-runs-b:
	$(MAKE) $(@:-b=) DESIGN=design_b.json SIGNOFF_CONFIG=signoff/sloe_pxp_b.toml EXTRA_DIR=build/extra_b
