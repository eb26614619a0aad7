include tools/tools.mk

DESIGN_TOP := agadez_core
CORE_BUILD := build/core
SCRATCH := build/flow-scratch
STAMPS := $(CORE_BUILD)/stamps
LOGS := $(CORE_BUILD)/logs

# kit views
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
STD_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist \
  RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# design inputs
RTL_FILES ?= rtl/agadez_pkg.sv $(filter-out rtl/agadez_pkg.sv rtl/agadez_chip.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE ?= $(firstword $(wildcard constraints/agadez_core.sdc) $(SCRATCH)/agadez_core.sdc)

# layout settings that come from outside the scripts
CORE_SIDE_UM ?=

export DESIGN_TOP CORE_BUILD SCRATCH TECH_LEF CELL_LEF STD_LIB_SLOW MACRO_LEFS MACRO_LIBS_SLOW
export RTL_FILES SDC_FILE SDC_HELPER_DIR SYNTH_THREADS DONT_USE_SYNTH CORE_SIDE_UM

KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(STD_LIB_SLOW) $(MACRO_LEFS) $(MACRO_LIBS_SLOW)
FLOW_COMMON := flow/lib.tcl flow/core/setup.tcl tools/tools.mk Makefile

.PHONY: all synth floorplan place cts route gds ci-flow check-floorplan equivalence clean-core FORCE
all: place

# stamps: a stage reruns only when the hash of its inputs changes
$(STAMPS)/synth.sum: FORCE
	@scripts/stamp.sh $@ "$(DESIGN_TOP) $(RTL_FILES) $(DONT_USE_SYNTH)" \
	  $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_VIEWS)

$(STAMPS)/floorplan.sum: $(CORE_BUILD)/synth.v FORCE
	@scripts/stamp.sh $@ "$(CORE_SIDE_UM)" $(CORE_BUILD)/synth.v $(SDC_FILE) \
	  $(FLOW_COMMON) flow/core/floorplan.tcl $(KIT_VIEWS)

$(STAMPS)/scan_swap.sum: $(CORE_BUILD)/1_floorplan.odb FORCE
	@scripts/stamp.sh $@ "" $(STAMPS)/floorplan.sum $(FLOW_COMMON) flow/core/scan.tcl flow/core/scan_swap.tcl

$(STAMPS)/grid.sum: $(CORE_BUILD)/2_scan_swap.odb FORCE
	@scripts/stamp.sh $@ "" $(STAMPS)/scan_swap.sum $(FLOW_COMMON) flow/core/pdn.tcl scripts/picture.tcl

$(STAMPS)/place.sum: $(CORE_BUILD)/3_grid.odb FORCE
	@scripts/stamp.sh $@ "" $(STAMPS)/grid.sum $(FLOW_COMMON) flow/core/scan.tcl flow/core/place.tcl \
	  scripts/picture.tcl

# synthesis
$(CORE_BUILD)/synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	$(SYNTH) $(SYNTH_SCRIPT) > $(LOGS)/synth.log 2>&1 || (tail -30 $(LOGS)/synth.log; exit 1)
	@cat $(CORE_BUILD)/reports/synth_cells.txt

synth: $(CORE_BUILD)/synth.v

# layout stages, one session each
run_layout = @mkdir -p $(LOGS) && echo "layout: $(1)" && \
  /usr/bin/time -f "$(1): %e s, %M kB" $(PNR_RUN) $(2) > $(LOGS)/$(1).log 2>&1 \
  || (tail -40 $(LOGS)/$(1).log; exit 1)

$(CORE_BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_layout,1_floorplan,flow/core/floorplan.tcl)

$(CORE_BUILD)/2_scan_swap.odb: $(STAMPS)/scan_swap.sum
	$(call run_layout,2_scan_swap,flow/core/scan_swap.tcl)

$(CORE_BUILD)/3_grid.odb: $(STAMPS)/grid.sum
	$(call run_layout,3_grid,flow/core/pdn.tcl)
	PICTURE_STAGE=3_grid $(PICTURE_RUN) -exit scripts/picture.tcl > $(LOGS)/3_grid_picture.log 2>&1 \
	  || (tail -20 $(LOGS)/3_grid_picture.log; exit 1)

$(CORE_BUILD)/4_place.odb: $(STAMPS)/place.sum
	$(call run_layout,4_place,flow/core/place.tcl)
	@sed -n '/Final congestion report/,/Total wirelength/p' $(LOGS)/4_place.log > $(CORE_BUILD)/reports/place_congestion.txt
	@cat $(CORE_BUILD)/reports/place_timing_summary.txt
	PICTURE_STAGE=4_place $(PICTURE_RUN) -exit scripts/picture.tcl > $(LOGS)/4_place_picture.log 2>&1 \
	  || (tail -20 $(LOGS)/4_place_picture.log; exit 1)

floorplan: $(CORE_BUILD)/3_grid.odb
place: $(CORE_BUILD)/4_place.odb

cts route gds:
	@echo "$@: not written yet" >&2
	@exit 1

# checks through global placement
check-floorplan: $(CORE_BUILD)/4_place.odb
	$(call run_layout,check_floorplan,scripts/check_floorplan.tcl)

ci-flow: place check-floorplan

# equivalence of the last netlist of the flow with the RTL
equivalence: $(CORE_BUILD)/4_place.odb
	REF_WRITER="$(REF_WRITER)" EQCHECK="$(EQCHECK)" EQCHECK_THREADS=$(EQCHECK_THREADS) \
	  EQCHECK_WALL_S=$(EQCHECK_WALL_S) PNR_RUN="$(PNR_RUN)" $(EQCHECK_RUN)

clean-core:
	rm -rf $(CORE_BUILD)

# protocol models, outside CI
include model/murphi/model.mk

# continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh
