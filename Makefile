include tools/tools.mk

# The part: the base, Agadez-TM (levels agadez_core and agadez_chip), or a derivative, PART=sp for
# Agadez-TM SP (agadez_core_sp and agadez_chip_sp). The levels' sign-off configurations name the
# design files, whose RTL and memories the build takes, and the build folders.
PART ?= base
PART_SUFFIX := $(if $(filter base,$(PART)),,_$(PART))
CORE_LEVEL := agadez_core$(PART_SUFFIX)
CHIP_LEVEL := agadez_chip$(PART_SUFFIX)
CORE_CONFIG := signoff/$(CORE_LEVEL).toml
CHIP_CONFIG := signoff/$(CHIP_LEVEL).toml
level_info = $(shell python3 scripts/level_info.py $(1) $(2))
CORE_DESIGN := $(call level_info,$(CORE_CONFIG),design)
CHIP_DESIGN := $(call level_info,$(CHIP_CONFIG),design)
CORE_BUILD := $(call level_info,$(CORE_CONFIG),build)
CHIP_BUILD := $(call level_info,$(CHIP_CONFIG),build)
ifeq ($(CORE_BUILD),)
$(error no build folder from $(CORE_CONFIG))
endif

include flow/chip/chip.mk

DESIGN_TOP := agadez_core
SCRATCH := build/flow-scratch
STAMPS := $(CORE_BUILD)/stamps
LOGS := $(CORE_BUILD)/logs

# kit views
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The technology LEF is the flow platform's, whose via rules the sign-off reads the DEF with.
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
STD_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# the kit's memories in a fixed order, of which the part's design file takes some
KIT_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist \
  RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist
MACROS := $(filter $(call level_info,$(CORE_CONFIG),macros),$(KIT_MACROS))
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
STD_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STD_LIB_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_FAST := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
MACRO_LIBS_TYP := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# design inputs
# the part's own list, never one handed down from a make of the other part
RTL_FILES := $(call level_info,$(CORE_CONFIG),files)
# The layout takes the present part package, so the change stage finds no ID bit to patch.
LAYOUT_RTL_FILES := $(RTL_FILES)
CHANGE_PART := $(filter rtl/part/%,$(RTL_FILES))
CHANGE_RELEASED_PART := $(CHANGE_PART)
SDC_FILE ?= $(firstword $(wildcard constraints/agadez_core.sdc) $(SCRATCH)/agadez_core.sdc)
SDC_PARTS := $(sort $(wildcard constraints/agadez_core*.sdc constraints/clocks.tcl constraints/core_*.tcl))

# the GDS is streamed and merged by KLayout
GDS_RUN = klayout -zz
FILL_THREADS ?= 8

# layout settings that come from outside the scripts
CORE_SIDE_UM ?=

export PART DESIGN_TOP CORE_BUILD SCRATCH TECH_LEF CELL_LEF STD_LIB_SLOW MACRO_LEFS MACRO_LIBS_SLOW
export STD_LIB_FAST STD_LIB_TYP MACRO_LIBS_FAST MACRO_LIBS_TYP CELL_GDS MACRO_GDS LAYER_MAP
export CTS_ARGS GRT_ARGS DRT_ARGS REPAIR_DESIGN_ARGS
export RTL_FILES SDC_FILE SDC_HELPER_DIR SYNTH_THREADS DONT_USE_SYNTH CORE_SIDE_UM CHANGE_PART CHANGE_RELEASED_PART

KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(STD_LIB_SLOW) $(MACRO_LEFS) $(MACRO_LIBS_SLOW)
CORNER_VIEWS := $(STD_LIB_FAST) $(STD_LIB_TYP) $(MACRO_LIBS_FAST) $(MACRO_LIBS_TYP)
FLOW_COMMON := flow/lib.tcl flow/core/setup.tcl tools/tools.mk Makefile $(SDC_PARTS)

.PHONY: all synth floorplan place cts route eco change gds views ci-flow check-floorplan scan-steps equivalence \
  change-equivalence change-record change-trial change-region-power clean-core FORCE
all: place

# stamps: a stage reruns only when the hash of its inputs changes
$(STAMPS)/synth.sum: FORCE
	@scripts/stamp.sh $@ "$(DESIGN_TOP) $(LAYOUT_RTL_FILES) $(DONT_USE_SYNTH)" \
	  $(LAYOUT_RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_VIEWS)

$(STAMPS)/change_synth.sum: FORCE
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
	@scripts/stamp.sh $@ "$(REPAIR_DESIGN_ARGS)" $(STAMPS)/grid.sum $(FLOW_COMMON) flow/core/scan.tcl flow/core/place.tcl \
	  scripts/picture.tcl

$(STAMPS)/cts.sum: $(CORE_BUILD)/4_place.odb FORCE
	@scripts/stamp.sh $@ "$(CTS_ARGS)" $(STAMPS)/place.sum $(FLOW_COMMON) flow/core/scan.tcl \
	  flow/core/finish.tcl flow/core/reports.tcl flow/core/cts.tcl $(CORNER_VIEWS)

$(STAMPS)/route.sum: $(CORE_BUILD)/5_cts.odb FORCE
	@scripts/stamp.sh $@ "$(GRT_ARGS) $(DRT_ARGS)" $(STAMPS)/cts.sum $(FLOW_COMMON) flow/core/scan.tcl \
	  flow/core/finish.tcl flow/core/reports.tcl flow/core/route.tcl

$(STAMPS)/eco.sum: $(CORE_BUILD)/6_route.odb FORCE
	@scripts/stamp.sh $@ "$(DRT_ARGS)" $(STAMPS)/route.sum $(FLOW_COMMON) flow/core/scan.tcl \
	  flow/core/finish.tcl flow/core/reports.tcl flow/core/eco.tcl scripts/picture.tcl

$(STAMPS)/change.sum: $(CORE_BUILD)/7_eco.odb FORCE
	@scripts/stamp.sh $@ "$(DRT_ARGS)" $(STAMPS)/eco.sum $(FLOW_COMMON) flow/core/scan.tcl \
	  flow/core/finish.tcl flow/core/reports.tcl flow/core/change.tcl flow/core/change_report.tcl scripts/picture.tcl \
	  $(CHANGE_PART) \
	  $(CHANGE_RELEASED_PART)

$(STAMPS)/gds.sum: $(CORE_BUILD)/final.def FORCE
	@scripts/stamp.sh $@ "" $(STAMPS)/change.sum scripts/gds.py scripts/fill.py $(CELL_GDS) $(MACRO_GDS) $(LAYER_MAP)

$(STAMPS)/views.sum: $(CORE_BUILD)/final.odb FORCE
	@scripts/stamp.sh $@ "" $(STAMPS)/change.sum $(FLOW_COMMON) flow/core/views.tcl

# synthesis
$(CORE_BUILD)/synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	RTL_FILES="$(LAYOUT_RTL_FILES)" $(SYNTH) $(SYNTH_SCRIPT) > $(LOGS)/synth.log 2>&1 || (tail -30 $(LOGS)/synth.log; exit 1)
	@cat $(CORE_BUILD)/reports/synth_cells.txt

# the change set's RTL, for the sign-off's comparison of the final netlist with its synthesis
$(CORE_BUILD)/change/synth.v: $(STAMPS)/change_synth.sum
	@mkdir -p $(LOGS)
	SYNTH_DIR=$(CORE_BUILD)/change $(SYNTH) $(SYNTH_SCRIPT) > $(LOGS)/change_synth.log 2>&1 \
	  || (tail -30 $(LOGS)/change_synth.log; exit 1)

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

$(CORE_BUILD)/5_cts.odb: $(STAMPS)/cts.sum
	$(call run_layout,5_cts,flow/core/cts.tcl)
	@cat $(CORE_BUILD)/reports/cts_timing_summary.txt

$(CORE_BUILD)/6_route.odb: $(STAMPS)/route.sum
	$(call run_layout,6_route,flow/core/route.tcl)
	@cat $(CORE_BUILD)/reports/route_timing_summary.txt

# the last repairs on the routed layout
$(CORE_BUILD)/7_eco.odb $(CORE_BUILD)/7_eco.def &: $(STAMPS)/eco.sum
	$(call run_layout,7_eco,flow/core/eco.tcl)
	@cat $(CORE_BUILD)/reports/eco_timing_summary.txt

# the change stage on the routed database (regional spare gates), then the final
# database, DEF, netlist and picture
$(CORE_BUILD)/final.odb $(CORE_BUILD)/final.def &: $(STAMPS)/change.sum $(CORE_BUILD)/change/synth.v
	$(call run_layout,8_change,flow/core/change.tcl)
	$(call run_layout,8_change_report,flow/core/change_report.tcl)
	@cat $(CORE_BUILD)/reports/change_timing_summary.txt $(CORE_BUILD)/reports/change_spare_regions.txt
	@head -4 $(CORE_BUILD)/reports/change_cells.txt
	PICTURE_STAGE=final $(PICTURE_RUN) -exit scripts/picture.tcl > $(LOGS)/final_picture.log 2>&1 \
	  || (tail -20 $(LOGS)/final_picture.log; exit 1)

# the block's front-end and metal fill goes into its own top cell, since the
# die may put no device layer over it
$(CORE_BUILD)/final.gds: $(STAMPS)/gds.sum
	@mkdir -p $(LOGS)
	$(GDS_RUN) -rd def_file=$(CORE_BUILD)/final.def -rd out=$(CORE_BUILD)/unfilled.gds -rd tech_lef=$(TECH_LEF) \
	  -rd lefs="$(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(CELL_GDS) $(MACRO_GDS)" -rd layer_map=$(LAYER_MAP) \
	  -r scripts/gds.py > $(LOGS)/final_gds.log 2>&1 || (tail -20 $(LOGS)/final_gds.log; exit 1)
	$(KLAYOUT_PYTHON) scripts/fill.py --gds $(CORE_BUILD)/unfilled.gds --top $(DESIGN_TOP) --out $@ \
	  --threads $(FILL_THREADS) > $(LOGS)/fill.log 2>&1 || (tail -20 $(LOGS)/fill.log; exit 1)
	@tail -8 $(LOGS)/fill.log

# hand-off views, one session for each corner
run_view = echo "views: $(1)" && VIEW_CORNER=$(1) /usr/bin/time -f "views_$(1): %e s, %M kB" \
  $(PNR_RUN) flow/core/views.tcl > $(LOGS)/views_$(1).log 2>&1 || (tail -40 $(LOGS)/views_$(1).log; exit 1)
VIEW_CORNERS := slow typ fast
$(STAMPS)/views.done: $(STAMPS)/views.sum
	@mkdir -p $(CORE_BUILD)/views
	$(foreach corner,$(VIEW_CORNERS),$(call run_view,$(corner)) &&) true
	@touch $@

# the change's record against the routed core: cells and nets, and a picture of where it changed
$(CORE_BUILD)/reports/change_record.txt: $(CORE_BUILD)/final.def scripts/change_record.py
	$(KLAYOUT_PYTHON) scripts/change_record.py $(CORE_BUILD)/7_eco.def $(CORE_BUILD)/final.def $@ \
	  $(CORE_BUILD)/reports/change_record.png

change-record: $(CORE_BUILD)/reports/change_record.txt

# the compare points that differ between the routed core's and the changed netlists
.PHONY: change-points
change-points: $(CORE_BUILD)/final.odb
	CHANGE_POINTS_WORK=$(CORE_BUILD)/change_points $(CHANGE_POINTS_RUN)

# A copy of the changed core with the largest spare region opened in metal: its timing, the power
# that the region adds, and its GDS against the core's, in which no base layer may differ (Activ,
# GatPoly, Cont, the implants, the wells, thick oxide and salicide block).
TRIAL := $(CORE_BUILD)/trial
BASE_LAYERS := 1,5,6,7,14,28,31,32,44,46

$(TRIAL)/trial.def: $(CORE_BUILD)/final.odb flow/core/trial.tcl
	$(call run_layout,trial,flow/core/trial.tcl)
	@cat $(TRIAL)/trial_region.txt

$(TRIAL)/trial_power.txt: $(TRIAL)/trial.def flow/core/trial_power.tcl
	$(call run_layout,trial_power,flow/core/trial_power.tcl)
	@cat $@

$(TRIAL)/trial.gds: $(TRIAL)/trial.def scripts/gds.py scripts/fill.py
	$(GDS_RUN) -rd def_file=$(TRIAL)/trial.def -rd out=$(TRIAL)/unfilled.gds -rd tech_lef=$(TECH_LEF) \
	  -rd lefs="$(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(CELL_GDS) $(MACRO_GDS)" -rd layer_map=$(LAYER_MAP) \
	  -r scripts/gds.py > $(LOGS)/trial_gds.log 2>&1 || (tail -20 $(LOGS)/trial_gds.log; exit 1)
	$(KLAYOUT_PYTHON) scripts/fill.py --gds $(TRIAL)/unfilled.gds --top $(DESIGN_TOP) --out $@ \
	  --threads $(FILL_THREADS) > $(LOGS)/trial_fill.log 2>&1 || (tail -20 $(LOGS)/trial_fill.log; exit 1)

$(TRIAL)/mask_xor.txt: $(CORE_BUILD)/final.gds $(TRIAL)/trial.gds scripts/mask_xor.py
	$(KLAYOUT_PYTHON) scripts/mask_xor.py --before $(CORE_BUILD)/final.gds --after $(TRIAL)/trial.gds \
	  --top $(DESIGN_TOP) --frozen $(BASE_LAYERS) --lyp $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  --threads $(FILL_THREADS) --out $@
	@tail -3 $@

change-trial: $(TRIAL)/mask_xor.txt $(TRIAL)/trial_power.txt

# Every spare region opened alone, each in a session of its own, since the power activities that
# hold the shut regions still stay set in a session. Fails where a region adds more than 0.25 mW.
REGION_JOBS ?= 4
$(TRIAL)/region_power.txt: $(CORE_BUILD)/final.odb flow/core/trial_power.tcl
	@mkdir -p $(TRIAL) $(LOGS)
	@rm -f $(TRIAL)/trial_power_*.txt $@
	@grep -o ' spare_gate_[0-9]* ' $(CORE_BUILD)/final.def | sed 's/.*_//' | sort -n -u > $(TRIAL)/regions.txt
	@test -s $(TRIAL)/regions.txt || (echo "no spare region in $(CORE_BUILD)/final.def"; exit 1)
	@status=0; xargs -P $(REGION_JOBS) -n 1 sh -c 'TRIAL_REGION=$$1 $(PNR_RUN) flow/core/trial_power.tcl \
	  > $(LOGS)/region_power_$$1.log 2>&1 || { tail -n 3 $(LOGS)/region_power_$$1.log; exit 1; }' region \
	  < $(TRIAL)/regions.txt \
	  || status=1; \
	for r in $$(cat $(TRIAL)/regions.txt); do \
	  if [ -s $(TRIAL)/trial_power_$$r.txt ]; then tr '\n' ' ' < $(TRIAL)/trial_power_$$r.txt; echo; \
	  else echo "region $$r no result"; status=1; fi; \
	done > $@.part; sort -k8 -g -r $@.part > $@; rm -f $@.part; head -3 $@; exit $$status

change-region-power: $(TRIAL)/region_power.txt

cts: $(CORE_BUILD)/5_cts.odb
route: $(CORE_BUILD)/6_route.odb
eco: $(CORE_BUILD)/7_eco.odb
change: $(CORE_BUILD)/final.odb
gds: $(CORE_BUILD)/final.gds
views: $(STAMPS)/views.done $(CORE_BUILD)/final.gds

# checks through global placement
check-floorplan: $(CORE_BUILD)/4_place.odb
	$(call run_layout,check_floorplan,scripts/check_floorplan.tcl)

ci-flow: place check-floorplan

# shift-mode hold of every scan chain step after the tree, at the slow and fast corners
scan-steps: $(CORE_BUILD)/final.odb
	$(foreach corner,slow fast,STEP_CORNER=$(corner) $(PNR_RUN) scripts/scan_steps.tcl \
	  > $(LOGS)/scan_steps_$(corner).log 2>&1 || (tail -20 $(LOGS)/scan_steps_$(corner).log; exit 1);)
	@cat $(CORE_BUILD)/reports/scan_steps_slow.txt $(CORE_BUILD)/reports/scan_steps_fast.txt

# equivalence of the last netlist of the flow with the RTL that it was built from
equivalence: $(CORE_BUILD)/4_place.odb
	RTL_FILES="$(LAYOUT_RTL_FILES)" $(EQUIV_RUN)

# the change stage's patched netlist against the change set's RTL
change-equivalence: $(CORE_BUILD)/final.odb
	EQUIV_STAGE=final EQUIV_WORK=$(CORE_BUILD)/change_eqcheck $(EQUIV_RUN)

# release 1.2's core RTL against release 1.1's, each taken from the commit that holds it (the part
# selection of later commits leaves release 1.2's function and netlist as they were)
RELEASE_BASE_COMMIT ?= cc09364
RELEASE_NEW_COMMIT ?= 4ab00ec
RELEASE_BUILD ?= build/release
take_rtl = rm -rf $(2) && mkdir -p $(2) && for file in $$(git ls-tree --name-only $(1) rtl/); do \
  git show $(1):$$file > $(2)/$$(basename $$file) || exit 1; done

.PHONY: release-equivalence
release-equivalence:
	$(call take_rtl,$(RELEASE_BASE_COMMIT),$(RELEASE_BUILD)/base_rtl)
	$(call take_rtl,$(RELEASE_NEW_COMMIT),$(RELEASE_BUILD)/new_rtl)
	RELEASE_WORK=$(RELEASE_BUILD) RELEASE_OLD_RTL=$(RELEASE_BUILD)/base_rtl RELEASE_NEW_RTL=$(RELEASE_BUILD)/new_rtl \
	  $(RELEASE_EQUIV_RUN)

# the same proof unit by unit; RELEASE_UNITS names a few units, and such a run does not pass
RELEASE_UNITS_BUILD ?= build/release_units
RELEASE_UNITS ?=

.PHONY: release-equivalence-units
release-equivalence-units:
	$(call take_rtl,$(RELEASE_BASE_COMMIT),$(RELEASE_UNITS_BUILD)/base_rtl)
	$(call take_rtl,$(RELEASE_NEW_COMMIT),$(RELEASE_UNITS_BUILD)/new_rtl)
	RELEASE_WORK=$(RELEASE_UNITS_BUILD) RELEASE_OLD_RTL=$(RELEASE_UNITS_BUILD)/base_rtl \
	  RELEASE_NEW_RTL=$(RELEASE_UNITS_BUILD)/new_rtl RELEASE_UNITS="$(RELEASE_UNITS)" $(RELEASE_UNITS_RUN)

# cnt and mbist, which the proof unit by unit leaves undecided, proved with SymbiYosys
RELEASE_PROOF_BUILD ?= build/release_proof

.PHONY: release-proof-open
release-proof-open:
	rm -rf $(RELEASE_PROOF_BUILD)
	mkdir -p $(RELEASE_PROOF_BUILD)/base_rtl
	for file in agadez_pkg cnt mbist; do \
	  git show $(RELEASE_BASE_COMMIT):rtl/$$file.sv > $(RELEASE_PROOF_BUILD)/base_rtl/$$file.sv || exit 1; \
	done
	$(call take_rtl,$(RELEASE_NEW_COMMIT),$(RELEASE_PROOF_BUILD)/new_rtl)
	RELEASE_PROOF_WORK=$(RELEASE_PROOF_BUILD) RELEASE_OLD_RTL=$(RELEASE_PROOF_BUILD)/base_rtl \
	  RELEASE_NEW_RTL=$(RELEASE_PROOF_BUILD)/new_rtl tests/release_proof/run.sh

clean-core:
	rm -rf $(CORE_BUILD)

# own checks of the targets that the sign-off does not measure
include mk/signoff.mk
include mk/handoff.mk

# protocol models, outside CI
include model/murphi/model.mk

# Agadez-TM SP's single-port wrapper proved against the two-port form
include tests/sp_proof/sp_proof.mk

# continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh

# the README's picture of the routed core, committed with this rule as its generator
.PHONY: readme-picture
readme-picture: $(CORE_BUILD)/final.odb
	mkdir -p doc/images
	PICTURE_STAGE=final PICTURE_OUT=doc/images/core_routed.png $(PICTURE_RUN) -exit scripts/picture.tcl \
	  > $(LOGS)/readme_picture.log 2>&1 || (tail -20 $(LOGS)/readme_picture.log; exit 1)

# the die's netlist for its early constraint check: pads around the core's black box
IO_LIB_SLOW := $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export CHIP_BUILD IO_LIB_SLOW

.PHONY: chip-synth chip-early
chip-synth: $(CHIP_BUILD)/synth.v
$(CHIP_BUILD)/synth.v: rtl/agadez_chip.sv rtl/agadez_core.sv rtl/agadez_pkg.sv $(SYNTH_CHIP_SCRIPT) tools/tools.mk
	@mkdir -p $(CHIP_BUILD)/logs
	$(SYNTH) $(SYNTH_CHIP_SCRIPT) > $(CHIP_BUILD)/logs/synth.log 2>&1 || (tail -30 $(CHIP_BUILD)/logs/synth.log; exit 1)

chip-early: $(CHIP_BUILD)/synth.v
	signoff run $(CHIP_CONFIG) --early $(CHIP_BUILD)/synth.v --out build/signoff/ci-$(CHIP_LEVEL)-early -j 8

# Every level of both parts from the RTL to GDS, then the sign-off command and the own checks. The
# die's rules pick their netlist and the core's views when make starts, so each step is made in a
# call of its own. The two parts build side by side, each with the default thread counts, since
# the die's router gives another result on another count.
.PHONY: part-layout signoff
# The die's layout reads its RTL, which is structural (pads around the core), as release 1.2's did;
# the die's synthesized netlist serves the sign-off's and the early checks.
part-layout:
	$(MAKE) gds views change-record
	$(MAKE) chip-synth
	$(MAKE) chip-fill CHIP_NETLIST=rtl/agadez_chip.sv

signoff:
	mkdir -p build
	status=0; \
	$(MAKE) part-layout PART=base > build/part_base.log 2>&1 & base=$$!; \
	$(MAKE) part-layout PART=sp > build/part_sp.log 2>&1 & sp=$$!; \
	wait $$base || { status=1; tail -30 build/part_base.log; }; \
	wait $$sp || { status=1; tail -30 build/part_sp.log; }; \
	exit $$status
	status=0; \
	$(MAKE) change-trial change-equivalence PART=base > build/trial_base.log 2>&1 & base=$$!; \
	$(MAKE) change-trial change-equivalence PART=sp > build/trial_sp.log 2>&1 & sp=$$!; \
	scripts/signoff_all.sh || status=1; \
	wait $$base || { status=1; tail -30 build/trial_base.log; }; \
	wait $$sp || { status=1; tail -30 build/trial_sp.log; }; \
	exit $$status
