# the part's own folder: build/own for the base, build/own_sp for Agadez-TM SP
OWN := build/own$(PART_SUFFIX)
OWN_PYTHON ?= $(or $(PYTHON_EXE),python3)
OWN_CHECKS := utilization clock_insertion port_skew ir_drop current_density hold_buffers decap spare_cells \
  clock_slew four_state scan_shift mbist_ixt flat_timing

# inputs: the final layout and the sign-off's own output of each level
OWN_SIGNOFF := $(OWN)/signoff
OWN_CORE_LEVEL ?= $(CORE_LEVEL)
OWN_CHIP_LEVEL ?= $(CHIP_LEVEL)
OWN_CORE_OUT ?= $(OWN_SIGNOFF)/$(OWN_CORE_LEVEL)
OWN_CHIP_OUT ?= $(OWN_SIGNOFF)/$(OWN_CHIP_LEVEL)
OWN_CORE_DEF ?= $(CORE_BUILD)/final.def
OWN_CORE_ODB ?= $(CORE_BUILD)/final.odb
OWN_CORE_NETLIST ?= $(OWN_CORE_OUT)/layout/final.v
OWN_CHIP_NETLIST ?= $(OWN_CHIP_OUT)/layout/final.v
OWN_CORE_SPEF ?= $(OWN_CORE_OUT)/parasitics
OWN_CHIP_SPEF ?= $(OWN_CHIP_OUT)/parasitics
OWN_PARASITICS ?= spef
OWN_SCAN_CHAINS ?= $(CORE_BUILD)/reports/scan_chains.txt
OWN_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
OWN_MODES ?= func shift mbist
OWN_SPARE_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C

# Until the chip is laid out, its RTL stands for its netlist: pads and the core, without the
# chip's wiring. The verdicts say so.
OWN_CHIP_OR_RTL = $(firstword $(wildcard $(OWN_CHIP_NETLIST)) rtl/agadez_chip.sv)

# simulation models: the kit's for cells, pads and macros, and the chip testbench's own macro
# models for its runs
OWN_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
OWN_PAD_MODELS := $(KIT)/sg13g2_io/verilog/sg13g2_io.v
OWN_SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)
OWN_BENCH_SRAM_MODELS = $(sort $(wildcard tb/models/*.sv))
# the sources that the simulations take: this tree, or the patched copy of a change
OWN_SRC ?= .
OWN_RTL = $(addprefix $(OWN_SRC)/,$(RTL_FILES))
OWN_BENCH_FILES = $(OWN_SRC)/model/agadez_model.sv $(OWN_SRC)/tb/agadez_tb.sv
# the bench's defines from the design file, as the sign-off's bench takes them
OWN_BENCH_DEFINES := $(shell $(OWN_PYTHON) -c 'import json; print(" ".join(json.load(open("$(CHIP_DESIGN)"))["bench"].get("defines") or []))')

OWN_ENV = OWN_DIR=$(OWN) OWN_CORE_DEF=$(OWN_CORE_DEF) OWN_CORE_NETLIST=$(OWN_CORE_NETLIST) OWN_CORE_SPEF=$(OWN_CORE_SPEF) \
  OWN_CHIP_SPEF=$(OWN_CHIP_SPEF) OWN_PARASITICS=$(OWN_PARASITICS) OWN_CORNERS="$(OWN_CORNERS)" \
  OWN_MODES="$(OWN_MODES)" OWN_KIT=$(KIT)
own_check = OWN_DIR=$(OWN) OWN_NEED="$(3)" scripts/own_verdict.sh $(1) env $(OWN_ENV) $(2)

.PHONY: own-checks own-snapshot $(addprefix own-,$(OWN_CHECKS))
$(addprefix own-,$(OWN_CHECKS)): PNR_THREADS := 4

# The sign-off empties its output folder at the start of every run, so the checks read a copy
# taken after a finished run (one with its report.json), and a run in progress leaves the last
# copy in place.
OWN_SIGNOFF_PARTS := report.json layout/final.v layout/final.def parasitics ir
own-snapshot:
	@for level in $(OWN_CORE_LEVEL) $(OWN_CHIP_LEVEL); do \
	  from=build/signoff/$$level; to=$(OWN_SIGNOFF)/$$level; \
	  if [ -f $$from/report.json ] && [ -f $$from/layout/final.v ]; then \
	    rm -rf $$to && mkdir -p $$to/layout && \
	    for part in $(OWN_SIGNOFF_PARTS); do [ ! -e $$from/$$part ] || cp -r $$from/$$part $$to/$$part; done && \
	    echo "own checks: sign-off output of $$level copied"; \
	  else \
	    echo "own checks: no finished sign-off output of $$level, $$to stays as it was"; \
	  fi; \
	done

# every check runs, and make fails at the end if any missed
own-checks: own-snapshot
	@rm -f $(OWN)/*.txt
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix own-,$(OWN_CHECKS))
	@echo "own checks:"
	@cat $(addprefix $(OWN)/,$(addsuffix .txt,$(OWN_CHECKS)))
	@! grep -L ': PASS' $(addprefix $(OWN)/,$(addsuffix .txt,$(OWN_CHECKS))) | grep -q .

# layout figures of the core
own-utilization:
	@$(call own_check,utilization,$(PNR_RUN) scripts/own_utilization.tcl)

own-hold_buffers:
	@$(call own_check,hold_buffers,$(PNR_RUN) scripts/own_hold_buffers.tcl)

own-decap:
	@$(call own_check,decap,$(PNR_RUN) scripts/own_decap.tcl)

# Placement, regions and the trial connections of every spare flop at each corner in
# OWN_SPARE_CORNERS. The map is drawn whenever the check got as far as the flops.
own-spare_cells:
	@rm -f $(OWN)/spare_cells.tsv $(OWN)/spare_cells.png
	@status=0; $(call own_check,spare_cells,OWN_MAP_DATA=$(OWN)/spare_cells.tsv OWN_CORE_ODB=$(OWN_CORE_ODB) \
	  OWN_SPARE_CORNERS="$(OWN_SPARE_CORNERS)" OWN_PYTHON=$(OWN_PYTHON) scripts/own_spare_check.sh $(PNR_RUN),\
	  $(OWN_CORE_DEF) $(OWN_CORE_ODB) $(if $(filter spef,$(OWN_PARASITICS)),$(foreach corner,$(OWN_SPARE_CORNERS),\
	  $(OWN_CORE_SPEF)/$(corner).spef))) || status=1; \
	  if [ -s $(OWN)/spare_cells.tsv ]; then $(OWN_PYTHON) scripts/own_spare_map.py $(OWN)/spare_cells.tsv \
	  $(OWN)/spare_cells.png || status=1; fi; exit $$status

# timing at the chip level, the core's netlist and parasitics under u_core, one session for each
# mode and corner
own_timing = $(call own_check,$(1),OWN_CHIP_NETLIST=$(2) scripts/own_timing.sh scripts/own_$(1).tcl "$(3)" $(PNR_RUN))

own-clock_insertion:
	@$(call own_timing,clock_insertion,$(OWN_CHIP_OR_RTL),func mbist)

own-port_skew:
	@$(call own_timing,port_skew,$(OWN_CHIP_OR_RTL),$(OWN_MODES))

own-flat_timing:
	@$(call own_timing,flat_timing,$(OWN_CHIP_NETLIST),$(OWN_MODES))

own-clock_slew:
	@$(call own_check,clock_slew,OWN_CHIP_NETLIST=$(OWN_CHIP_NETLIST) OWN_LIMITS=$(OWN)/clock_slew.limits \
	  OWN_PRECHECK="tclsh scripts/own_sdc_slew_limits.tcl" scripts/own_timing.sh scripts/own_clock_slew.tcl \
	  "$(OWN_MODES)" $(PNR_RUN))

# supply of both levels at 1.25 times the workload's power, from the sign-off's ir reports
OWN_CORE_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
OWN_CHIP_LEFS = $(or $(CHIP_LEFS),$(TECH_LEF) $(CELL_LEF) $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
  $(CHIP_BUILD)/bondpad/agadez_bondpad.lef $(CHIP_BUILD)/core/agadez_core.lef)
own_shapes = OWN_LAYOUT=$(1) OWN_LEFS="$(2)" OWN_SHAPES=$(3) $(PNR_RUN) scripts/own_supply_shapes.tcl

own-ir_drop:
	@$(call own_check,ir_drop,$(OWN_PYTHON) scripts/own_ir_drop.py --limits signoff/agadez_core.limits.toml \
	  --level $(OWN_CORE_LEVEL) $(OWN_CORE_OUT)/ir --level $(OWN_CHIP_LEVEL) $(OWN_CHIP_OUT)/ir --maps $(OWN))

own-current_density:
	@$(call own_check,current_density,sh -c '\
	  $(call own_shapes,$(OWN_CORE_OUT)/layout/final.def,$(OWN_CORE_LEFS),$(OWN)/shapes_core.tsv) && \
	  $(call own_shapes,$(OWN_CHIP_OUT)/layout/final.def,$(OWN_CHIP_LEFS),$(OWN)/shapes_chip.tsv) && \
	  $(OWN_PYTHON) scripts/own_current_density.py --tech-lef $(TECH_LEF) \
	  --level $(OWN_CORE_LEVEL) $(OWN_CORE_OUT)/ir $(OWN)/shapes_core.tsv \
	  --level $(OWN_CHIP_LEVEL) $(OWN_CHIP_OUT)/ir $(OWN)/shapes_chip.tsv --maps $(OWN)')

# simulations: four states, the core as RTL and as its final netlist
own-four_state:
	@$(call own_check,four_state,sh -c '\
	  $(SIM_RUN) $(SIM_GATE_FLAGS) $(SIM_TOP) reset_x_tb $(OWN_CELL_MODELS) $(OWN_PAD_MODELS) $(OWN_SRAM_MODELS) \
	    $(OWN_RTL) $(OWN_SRC)/rtl/agadez_chip.sv $(OWN_SRC)/tb/netlist/reset_x_tb.sv > $(OWN)/four_state_rtl.log 2>&1; \
	  rtl=$$?; rtl_line=$$(grep "^verdict: " $(OWN)/four_state_rtl.log | tail -1); \
	  $(SIM_RUN) $(SIM_GATE_FLAGS) $(SIM_TOP) reset_x_tb $(OWN_CELL_MODELS) $(OWN_PAD_MODELS) $(OWN_SRAM_MODELS) \
	    $(OWN_CORE_NETLIST) $(OWN_SRC)/rtl/agadez_chip.sv $(OWN_SRC)/tb/netlist/reset_x_tb.sv > $(OWN)/four_state_netlist.log 2>&1; \
	  netlist=$$?; netlist_line=$$(grep "^verdict: " $(OWN)/four_state_netlist.log | tail -1); \
	  scripts/own_join.sh "RTL:$$rtl:$${rtl_line#verdict: }" "netlist:$$netlist:$${netlist_line#verdict: }"',\
	  $(OWN_CORE_NETLIST))

own-scan_shift:
	@$(call own_check,scan_shift,sh -c '$(SIM_RUN) $(SIM_GATE_FLAGS) $(SIM_TOP) scan_shift_tb $(OWN_CELL_MODELS) \
	  $(OWN_SRAM_MODELS) $(OWN_CORE_NETLIST) tb/scan/scan_shift_tb.sv \
	  $$(tclsh scripts/own_chain_cycles.tcl $(OWN_SCAN_CHAINS))',$(OWN_CORE_NETLIST) $(OWN_SCAN_CHAINS))

own-mbist_ixt:
	@$(call own_check,mbist_ixt,scripts/own_bench_runs.sh "mbist ixt" $(SIM_RUN) $(SIM_GATE_FLAGS) \
	  $(foreach define,$(OWN_BENCH_DEFINES),"$(SIM_DEFINE)$(define)") \
	  $(SIM_TOP) agadez_tb $(SIM_INCLUDE)$(OWN_SRC)/tb $(OWN_CELL_MODELS) $(OWN_PAD_MODELS) $(OWN_BENCH_SRAM_MODELS) \
	  $(OWN_CORE_NETLIST) $(OWN_SRC)/rtl/agadez_chip.sv $(OWN_BENCH_FILES),$(OWN_CORE_NETLIST) $(OWN_BENCH_FILES))
