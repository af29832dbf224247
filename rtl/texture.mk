# ----------------------------------------------------------------------------
# texture.mk   Lint, unit tests and cell count of texture_unit
# ----------------------------------------------------------------------------

TEXTURE_BUILD := build/rtl_texture
TEXTURE_JOBS  := 4
PDK_ROOT      ?= /opt/pdk
TEXTURE_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref

TEXTURE_RTL := \
	rtl/clock_gate.sv \
	rtl/sync_bit.sv \
	rtl/ram_1p_256x32.sv \
	rtl/texel_tags.sv \
	rtl/texel_wrap.sv \
	rtl/texture_address.sv \
	rtl/texel_cache.sv \
	rtl/fill_engine.sv \
	rtl/fill_channel_clk.sv \
	rtl/fill_channel_mclk.sv \
	rtl/fill_channel.sv \
	rtl/texel_filter.sv \
	rtl/offset_registers.sv \
	rtl/texture_unit.sv

TEXTURE_MODELS := \
	$(TEXTURE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(TEXTURE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(TEXTURE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(TEXTURE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

TEXTURE_BENCH := \
	tb/unit/texel_model_pkg.sv \
	rtl/reset_sync.sv \
	tb/unit/unit_fill_memory.sv \
	tb/unit/texture_unit_tb.sv

TEXTURE_LIBERTY := $(TEXTURE_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TEXTURE_SRAM_LIB := $(TEXTURE_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Each run is named test:seed
TEXTURE_RUNS := basic:1 basic:2 indirect:1 indirect:2 chain:1 chain:2 split:1 split:2 \
	resets:1 resets:2 resets:3 first:1 first:2 invalidate:1 stress:1 stress:2

TEXTURE_VERILATOR := verilator -j $(TEXTURE_JOBS) -DFUNCTIONAL -Wno-TIMESCALEMOD

.PHONY: texture-lint texture-unit texture-synth texture-selftest texture-all

texture-all: texture-lint texture-unit texture-selftest texture-synth

# ============================================================================
# Lint
# ============================================================================

$(TEXTURE_BUILD)/kit.vlt:
	mkdir -p $(TEXTURE_BUILD)
	printf '`verilator_config\nlint_off -rule SPECIFYIGN\nlint_off -file "$(TEXTURE_KIT)/*"\n' > $@

texture-lint: $(TEXTURE_BUILD)/kit.vlt
	$(TEXTURE_VERILATOR) --lint-only -Wall $< $(TEXTURE_RTL) $(TEXTURE_MODELS) --top-module texture_unit

# ============================================================================
# Unit tests
# ============================================================================

$(TEXTURE_BUILD)/unit/vtb: $(TEXTURE_BUILD)/kit.vlt $(TEXTURE_RTL) $(TEXTURE_BENCH)
	$(TEXTURE_VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
		$< $(TEXTURE_BENCH) $(TEXTURE_RTL) $(TEXTURE_MODELS) \
		--top-module texture_unit_tb -Mdir $(TEXTURE_BUILD)/unit/obj -o ../vtb

# A run passes only on its own pass line, so a crash or a time-out fails
texture-unit: $(TEXTURE_BUILD)/unit/vtb
	@fail=0; \
	for run in $(TEXTURE_RUNS); do \
		test=$${run%%:*}; seed=$${run##*:}; log=$(TEXTURE_BUILD)/unit/$$test-$$seed.log; \
		timeout 300 $< +test=$$test +seed=$$seed > $$log 2>&1; \
		if grep -q "^UNIT PASS" $$log; then \
			echo "pass  $$test seed $$seed"; \
		else \
			echo "FAIL  $$test seed $$seed, see $$log"; fail=1; \
		fi; \
	done; \
	exit $$fail

# The broken designs in tests/cases must fail the unit test
texture-selftest: $(TEXTURE_BUILD)/kit.vlt
	@fail=0; \
	for patch in tests/cases/texture_*.patch; do \
		name=$$(basename $$patch .patch); dir=$(TEXTURE_BUILD)/selftest/$$name; \
		rm -rf $$dir; mkdir -p $$dir/rtl; cp $(TEXTURE_RTL) $$dir/rtl/; \
		patch -s -d $$dir -p1 < $$patch || exit 1; \
		$(TEXTURE_VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
			$< $(TEXTURE_BENCH) $(addprefix $$dir/,$(TEXTURE_RTL)) $(TEXTURE_MODELS) \
			--top-module texture_unit_tb -Mdir $$dir/obj -o ../vtb > $$dir/build.log 2>&1 || exit 1; \
		test=$$(sed -n 's/^# run: //p' $$patch); \
		timeout 300 $$dir/vtb $$test > $$dir/run.log 2>&1; \
		if grep -q "^UNIT PASS" $$dir/run.log; then \
			echo "FAIL  $$name was not caught"; fail=1; \
		else \
			echo "pass  $$name caught"; \
		fi; \
	done; \
	exit $$fail

# ============================================================================
# Cell count
# ============================================================================

texture-synth:
	mkdir -p $(TEXTURE_BUILD)/synth
	yosys -q -l $(TEXTURE_BUILD)/synth/texture_unit.log -p " \
		read_liberty -lib $(TEXTURE_LIBERTY); \
		read_liberty -lib $(TEXTURE_SRAM_LIB); \
		read_slang $(TEXTURE_RTL) --top texture_unit; \
		hierarchy -top texture_unit; \
		chformal -remove; \
		synth -booth -top texture_unit -flatten; \
		dfflibmap -liberty $(TEXTURE_LIBERTY); \
		abc -liberty $(TEXTURE_LIBERTY); \
		opt_clean; \
		tee -o $(TEXTURE_BUILD)/synth/texture_unit.stat stat -liberty $(TEXTURE_LIBERTY); \
		write_verilog -noattr $(TEXTURE_BUILD)/synth/texture_unit.v"
	grep -E "cells$$|dfrbpq|slgcp|RM_IHPSG13" $(TEXTURE_BUILD)/synth/texture_unit.stat
