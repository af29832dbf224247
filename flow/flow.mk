# ==============================================================================
# flow.mk                               Implementation stages through ORFS
# ==============================================================================

FLOW_MK_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
SLOE_ROOT   ?= $(realpath $(FLOW_MK_DIR)/..)

FLOW_HOME       ?= /opt/orfs/flow
FLOW_WORK       ?= $(SLOE_ROOT)/build/flow
FLOW_VARIANT    ?= base
FLOW_CORES      ?= 10
FLOW_FILL       ?= 4
FLOW_ECO_ROUNDS ?= 3
FLOW_ECO_GAIN   ?= 0.010
PYTHON_EXE      ?= python3
FLOW_CONFIG      = $(SLOE_ROOT)/flow/config.mk

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/sloe_pxp/$(FLOW_VARIANT)
FLOW_OBJECTS = $(FLOW_WORK)/objects/ihp-sg13g2/sloe_pxp/$(FLOW_VARIANT)
FLOW_STAMPS  = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

# A repair round's variant is named after its input (base_eco2 from base),
# and its databases come from flow-eco alone.
FLOW_ECO       = $(FLOW_WORK)/eco/$(FLOW_VARIANT).variant
FLOW_ECO_INPUT = $(shell echo '$(FLOW_VARIANT)' | sed -n 's/_eco[0-9]*$$//p')

# Settings that a command line may override, passed on to ORFS. FLOW_ARGS
# carries ORFS settings of a trial variant, such as GPL_TIMING_DRIVEN=1.
FLOW_OVERRIDES = $(foreach v,SLOE_RTL SLOE_CORE_WIDTH SLOE_CORE_HEIGHT,$(if $(filter command line,$(origin $(v))),$(v)="$($(v))")) $(FLOW_ARGS)

# ORFS runs in its own make, without this one's flags or jobserver.
FLOW_ORFS = cd $(FLOW_WORK) && env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS \
    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
    NUM_CORES=$(FLOW_CORES) $(FLOW_OVERRIDES)

# ==============================================================================
# Content stamps
# ==============================================================================

# A stage's stamp holds the hash of its inputs: the previous database, its own
# scripts and its section of config.mk. The file is rewritten only when the hash
# changes, so make restarts at the first stage whose inputs really changed.
flow_section = awk '/^\# =+$$/ { getline title; getline; keep = (title ~ /$(1)/) } keep' $(FLOW_CONFIG)

define flow_stamp
$(FLOW_STAMPS)/$(1).sum: $(3) FORCE
	@mkdir -p $$(@D)
	@{ $$(call flow_section,$(2)); echo '$$(FLOW_OVERRIDES)'; cat $(3) $(4); $(5) } | sha256sum >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

FLOW_SDC       = $(SLOE_ROOT)/constraints/sloe_pxp_func.sdc
SLOE_RTL_FILES = $(if $(SLOE_RTL),$(SLOE_RTL),$(sort $(wildcard $(SLOE_ROOT)/rtl/*.sv)))

FLOW_FLOORPLAN_FILES = $(addprefix $(SLOE_ROOT)/flow/,provisions.tcl tracks.tcl fastroute.tcl pins.tcl pin_order.tcl \
    scan_replace.tcl macros.tcl bands.tcl rows.tcl spares.tcl pdn.tcl)

# Yosys sees the RTL and, through ABC, the clock periods alone. The rest of
# the SDC reaches the database in the step after it.
$(eval $(call flow_stamp,yosys,Design and kit|Synthesis,,$(SLOE_RTL_FILES) $(SLOE_ROOT)/flow/keep_names.tcl,grep create_clock $(FLOW_SDC);))
$(eval $(call flow_stamp,synth,Design and kit,$(FLOW_RESULTS)/1_2_yosys.v,$(FLOW_SDC) $(SLOE_ROOT)/flow/layer_rc.tcl))
$(eval $(call flow_stamp,floorplan,Floorplan,$(FLOW_RESULTS)/1_synth.odb,$(FLOW_RESULTS)/1_synth.sdc $(FLOW_FLOORPLAN_FILES)))
$(eval $(call flow_stamp,place,Placement,$(FLOW_RESULTS)/2_floorplan.odb,$(FLOW_RESULTS)/2_floorplan.sdc $(addprefix $(SLOE_ROOT)/flow/,scan_stitch.tcl netlist.tcl bands.tcl resize.tcl place_repair.tcl supplies.tcl)))
$(eval $(call flow_stamp,cts,Clock tree,$(FLOW_RESULTS)/3_place.odb,$(FLOW_RESULTS)/3_place.sdc $(FLOW_SDC) $(addprefix $(SLOE_ROOT)/flow/,cts_prepare.tcl cts.tcl cts_tree.tcl cts_balance.tcl cts_trim.tcl cts_route.tcl supplies.tcl)))
$(eval $(call flow_stamp,grt,Routing,$(FLOW_RESULTS)/4_cts.odb,$(addprefix $(SLOE_ROOT)/flow/,route_prepare.tcl supplies.tcl)))
$(eval $(call flow_stamp,route,Routing,$(FLOW_RESULTS)/5_1_grt.odb,))
$(eval $(call flow_stamp,repair,Routing,$(FLOW_RESULTS)/5_2_route.odb,))
$(eval $(call flow_stamp,final,Routing,$(FLOW_RESULTS)/5_route.odb,))
$(eval $(call flow_stamp,eco,Routed repair,$(FLOW_RESULTS)/6_final.odb,$(FLOW_SDC) $(addprefix $(SLOE_ROOT)/flow/,route_eco.sh \
    route_eco.tcl route_eco_load.tcl route_eco_wires.tcl route_eco_figures.tcl fastroute.tcl route_prepare.tcl supplies.tcl),echo $(FLOW_ECO_ROUNDS) $(FLOW_ECO_GAIN);))
$(eval $(call flow_stamp,fill,Metal fill,$(FLOW_RESULTS)/6_final.gds,$(SLOE_ROOT)/flow/metal_fill.py))

# ==============================================================================
# Stages
# ==============================================================================

.PHONY: flow-synth flow-floorplan flow-gp flow-place flow-cts flow-grt flow-route flow-repair flow-final flow-eco flow-fill FORCE
flow-synth:     $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-gp:        $(FLOW_RESULTS)/3_3_place_gp.odb
flow-place:     $(FLOW_RESULTS)/3_place.odb
flow-cts:       $(FLOW_RESULTS)/4_cts.odb
flow-grt:       $(FLOW_RESULTS)/5_1_grt.odb
flow-route:     $(FLOW_RESULTS)/5_2_route.odb
flow-repair:    $(FLOW_RESULTS)/5_route.odb
flow-final:     $(FLOW_RESULTS)/6_final.odb
flow-eco:       $(FLOW_ECO)
flow-fill:      $(FLOW_RESULTS)/6_final_filled.gds

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/yosys.sum
	@mkdir -p $(FLOW_WORK)
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sum
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sum
	$(FLOW_ORFS) do-floorplan

# Global placement alone, with the chains stitched, for CI
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/place.sum
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sum
	$(FLOW_ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sum
	$(FLOW_ORFS) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.sum
	$(FLOW_ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_STAMPS)/route.sum
	$(FLOW_ORFS) do-5_2_route

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/repair.sum
	$(FLOW_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

ifeq ($(FLOW_ECO_INPUT),)
$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.sum
	$(FLOW_ORFS) do-finish do-gds
else
$(FLOW_RESULTS)/6_final.odb:
	@echo "flow: $@ is written by make flow-eco FLOW_VARIANT=$(FLOW_ECO_INPUT)"
	@exit 1
endif

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb

# Repair rounds on the final database, each a variant of its own, until a
# round gains nothing. The file names the variant that sign-off takes.
$(FLOW_ECO): $(FLOW_STAMPS)/eco.sum
	FLOW_VARIANT=$(FLOW_VARIANT) FLOW_WORK=$(FLOW_WORK) FLOW_CORES=$(FLOW_CORES) FLOW_HOME=$(FLOW_HOME) \
	    FLOW_ECO_ROUNDS=$(FLOW_ECO_ROUNDS) FLOW_ECO_GAIN=$(FLOW_ECO_GAIN) bash $(SLOE_ROOT)/flow/route_eco.sh

# The fill goes into the streamed layout alone, in its top cell.
$(FLOW_RESULTS)/6_final_filled.gds: $(FLOW_STAMPS)/fill.sum
	$(PYTHON_EXE) $(SLOE_ROOT)/flow/metal_fill.py --threads $(FLOW_FILL) $(FLOW_RESULTS)/6_final.gds $@ \
	    >$(FLOW_WORK)/logs/ihp-sg13g2/sloe_pxp/$(FLOW_VARIANT)/6_fill.log

# ==============================================================================
# Settings, reports and pictures
# ==============================================================================

FLOW_REPORTS = $(FLOW_WORK)/reports

# Worst setup paths of the placed design, grouped by unit
.PHONY: flow-timing-report flow-picture
flow-timing-report: $(FLOW_RESULTS)/3_place.odb flow-settings
	@mkdir -p $(FLOW_REPORTS)
	SLOE_ROOT=$(SLOE_ROOT) SLOE_VARS=$(FLOW_OBJECTS)/vars.tcl SLOE_DB=$< \
	    SLOE_REPORT=$(FLOW_REPORTS)/placed_timing_$(FLOW_VARIANT).txt \
	    openroad -no_init -exit $(SLOE_ROOT)/flow/timing_report.tcl >$(FLOW_REPORTS)/placed_timing_$(FLOW_VARIANT).log

# Cell density picture of the placed design
flow-picture: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(FLOW_REPORTS)
	SLOE_PICTURE_DB=$< SLOE_PICTURE_PPM=$(FLOW_REPORTS)/placed_$(FLOW_VARIANT).ppm \
	    openroad -no_init -exit $(SLOE_ROOT)/flow/picture.tcl >/dev/null
	python3 $(SLOE_ROOT)/scripts/ppm_to_png.py $(FLOW_REPORTS)/placed_$(FLOW_VARIANT).ppm $(FLOW_REPORTS)/placed_$(FLOW_VARIANT).png

# The flow's settings as ORFS sees them, for the floorplan check
.PHONY: flow-settings flow-clean
flow-settings:
	@mkdir -p $(FLOW_WORK)
	$(FLOW_ORFS) vars
	@echo "flow: settings in $(FLOW_OBJECTS)/vars.tcl"

flow-clean:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/sloe_pxp/$(FLOW_VARIANT) $(FLOW_WORK)/logs/ihp-sg13g2/sloe_pxp/$(FLOW_VARIANT) \
	    $(FLOW_WORK)/reports/ihp-sg13g2/sloe_pxp/$(FLOW_VARIANT) $(FLOW_OBJECTS) $(FLOW_STAMPS)
