CHIP_BUILD ?= build/chip
CORE_BUILD ?= build/core
CHIP_RESULTS := $(CHIP_BUILD)/results
CHIP_REPORTS := $(CHIP_BUILD)/reports
CHIP_LOGS := $(CHIP_BUILD)/logs
CHIP_THREADS ?= 4

# kit views, and a bond pad of our own with its exit metal
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
CHIP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHIP_KIT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
# the sign-off reads the DEF with the flow platform's technology LEF, so the
# grid's generated vias must name its via rules
CHIP_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHIP_BONDPAD_LEF := $(CHIP_BUILD)/bondpad/agadez_bondpad.lef
CHIP_BONDPAD_GDS := $(CHIP_BUILD)/bondpad/agadez_bondpad.gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT ?= klayout

# the hardened core, or a stand-in of its size and pins until its views exist
ifneq ($(wildcard $(CORE_BUILD)/views/agadez_core.lef),)
CHIP_CORE_LEF := $(CHIP_BUILD)/core/agadez_core.lef
CHIP_CORE_GDS := $(CORE_BUILD)/final.gds
CHIP_CORE_LIBS := $(CORE_BUILD)/views/agadez_core_slow.lib
else
CHIP_CORE_LEF := $(CHIP_BUILD)/stub/agadez_core.lef
CHIP_CORE_GDS := $(CHIP_BUILD)/stub/agadez_core.gds
CHIP_CORE_LIBS :=
endif
CHIP_NETLIST ?= $(firstword $(wildcard $(CHIP_BUILD)/synth.v) rtl/agadez_chip.sv)

export CHIP_KIT CHIP_TECH_LEF CHIP_BONDPAD_LEF CHIP_CORE_LEF CHIP_CORE_LIBS CHIP_NETLIST CHIP_RESULTS CHIP_REPORTS

CHIP_LEFS := $(CHIP_TECH_LEF) $(CHIP_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(CHIP_KIT)/sg13g2_io/lef/sg13g2_io.lef $(CHIP_BONDPAD_LEF) $(CHIP_CORE_LEF)
CHIP_GDS_LIBS := $(CHIP_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(CHIP_KIT)/sg13g2_io/gds/sg13g2_io.gds \
  $(CHIP_BONDPAD_GDS) $(CHIP_CORE_GDS)
CHIP_SETUP := flow/chip/setup.tcl flow/chip/chip.mk $(wildcard flow/chip/part_$(PART).tcl)

# The kit's scripts find their PCells through these. Their PCell library writes a fixed-name file
# in the temporary folder and removes it, so each die gets a folder of its own, and two dies built
# side by side don't take each other's file.
CHIP_KIT_TMP := $(CHIP_BUILD)/tmp
CHIP_KIT_ENV := PDK_ROOT=$(PDK_ROOT) PDK=ihp-sg13g2 KLAYOUT_PATH=$(CHIP_KIT_TECH) TMPDIR=$(abspath $(CHIP_KIT_TMP))

$(CHIP_BUILD)/%: PNR_THREADS = $(CHIP_THREADS)

chip_layout = @mkdir -p $(CHIP_LOGS) $(CHIP_REPORTS) && echo "chip: $(1)" && \
  /usr/bin/time -f "$(1): %e s, %M kB" $(PNR_RUN) $(2) \
  > $(CHIP_LOGS)/$(1).log 2>&1 || (tail -30 $(CHIP_LOGS)/$(1).log; exit 1)

chip_step = @mkdir -p $(CHIP_LOGS) $(CHIP_KIT_TMP) && echo "chip: $(1)" && \
  /usr/bin/time -f "$(1): %e s, %M kB" $(2) > $(CHIP_LOGS)/$(1).log 2>&1 \
  || (tail -30 $(CHIP_LOGS)/$(1).log; exit 1)

.PHONY: chip-floorplan chip-route chip-gds chip-fill chip-stub clean-chip

$(CHIP_BUILD)/stub/agadez_core.lef $(CHIP_BUILD)/stub/agadez_core.gds &: flow/chip/core_stub.py
	$(KLAYOUT_PYTHON) flow/chip/core_stub.py --out $(CHIP_BUILD)/stub

chip-stub: $(CHIP_BUILD)/stub/agadez_core.lef

$(CHIP_BUILD)/bondpad/agadez_bondpad.lef $(CHIP_BUILD)/bondpad/agadez_bondpad.gds &: flow/chip/bondpad.py
	$(KLAYOUT_PYTHON) flow/chip/bondpad.py --out $(CHIP_BUILD)/bondpad

# the die's router reads the block's abstract with its obstructions cut back at the pins
$(CHIP_BUILD)/core/agadez_core.lef: $(CORE_BUILD)/views/agadez_core.lef flow/chip/core_view.py
	@mkdir -p $(dir $@)
	$(KLAYOUT_PYTHON) flow/chip/core_view.py --lef $< --out $@

# floorplan: pad ring, block, core ring and straps
$(CHIP_RESULTS)/1_floorplan.odb: flow/chip/floorplan.tcl flow/chip/padring.tcl $(CHIP_SETUP) $(CHIP_CORE_LEF) $(CHIP_NETLIST) \
  $(CHIP_BONDPAD_LEF)
	@mkdir -p $(CHIP_RESULTS)
	$(call chip_layout,1_floorplan,flow/chip/floorplan.tcl)

$(CHIP_RESULTS)/2_pdn.odb: $(CHIP_RESULTS)/1_floorplan.odb flow/chip/pdn.tcl
	$(call chip_layout,2_pdn,flow/chip/pdn.tcl)

$(CHIP_REPORTS)/floorplan.png: $(CHIP_RESULTS)/2_pdn.odb flow/chip/picture.tcl
	PICTURE_DEF=$(CHIP_RESULTS)/2_pdn.def PICTURE_PNG=$(abspath $@) $(PICTURE_RUN) -exit flow/chip/picture.tcl \
	  > $(CHIP_LOGS)/floorplan_picture.log 2>&1

chip-floorplan: $(CHIP_RESULTS)/2_pdn.odb $(CHIP_REPORTS)/floorplan.png

# signal routing, pad to block
$(CHIP_RESULTS)/3_route.odb: $(CHIP_RESULTS)/2_pdn.odb flow/chip/route.tcl
	$(call chip_layout,3_route,flow/chip/route.tcl)
	@grep -h "violations\|Found" $(CHIP_LOGS)/3_route.log

$(CHIP_BUILD)/final.def: $(CHIP_RESULTS)/3_route.odb
	cp $(CHIP_RESULTS)/3_route.def $@

$(CHIP_REPORTS)/padlist.txt: $(CHIP_BUILD)/final.def scripts/padlist.tcl
	$(call chip_layout,padlist,scripts/padlist.tcl)
	@head -5 $@

# the routed die in a database of the open tool, which holds the pads' and
# bond pads' views for the sign-off
$(CHIP_BUILD)/final.odb: $(CHIP_BUILD)/final.def flow/chip/odb.tcl
	$(call chip_step,odb,env CHIP_LEFS="$(CHIP_LEFS)" CHIP_BUILD=$(CHIP_BUILD) openroad -no_init -no_splash \
	  -exit flow/chip/odb.tcl)

chip-route: $(CHIP_BUILD)/final.def $(CHIP_BUILD)/final.odb $(CHIP_REPORTS)/padlist.txt

# layout: the cells' own layouts under the routed die, and the seal ring flat in the top cell
$(CHIP_RESULTS)/sealring.gds: $(CHIP_BUILD)/final.def
	$(call chip_step,sealring,env $(CHIP_KIT_ENV) $(KLAYOUT) -n sg13g2 -zz \
	  -r $(CHIP_KIT_TECH)/tech/scripts/sealring.py \
	  -rd width=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $<) -rd height=$$(awk '/^DIEAREA/ {print $$8 / 1000}' $<) \
	  -rd output=$(abspath $@))

$(CHIP_RESULTS)/4_sealed.gds: $(CHIP_BUILD)/final.def $(CHIP_RESULTS)/sealring.gds flow/chip/gds.py $(CHIP_GDS_LIBS)
	$(call chip_step,merge,$(KLAYOUT_PYTHON) flow/chip/gds.py --def $< --map $(CHIP_KIT_TECH)/tech/sg13g2.map \
	  --lef $(CHIP_LEFS) --gds $(CHIP_GDS_LIBS) --flat $(CHIP_RESULTS)/sealring.gds --top agadez_chip --out $@)

$(CHIP_REPORTS)/tm2_spacing.txt: $(CHIP_RESULTS)/4_sealed.gds scripts/check_tm2_spacing.py
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $< --top agadez_chip > $@ || (cat $@; exit 1)
	@tail -1 $@

chip-gds: $(CHIP_RESULTS)/4_sealed.gds $(CHIP_REPORTS)/tm2_spacing.txt

# fill: the kit's metal fill, then Activ and GatPoly in tiles of our own; the
# block brings its own fill of every layer
$(CHIP_RESULTS)/5_metal_fill.gds: $(CHIP_RESULTS)/4_sealed.gds
	$(call chip_step,metal_fill,env $(CHIP_KIT_ENV) $(KLAYOUT) -n sg13g2 -zz \
	  -r $(CHIP_KIT_TECH)/tech/scripts/filler.py -rd no_activ -rd output_file=$(abspath $@) $(abspath $<))

$(CHIP_BUILD)/final.gds: $(CHIP_RESULTS)/5_metal_fill.gds flow/chip/fill.py
	$(call chip_step,front_fill,$(KLAYOUT_PYTHON) flow/chip/fill.py --gds $< --before $(CHIP_RESULTS)/4_sealed.gds \
	  --top agadez_chip --out $@)

$(CHIP_REPORTS)/die.png: $(CHIP_BUILD)/final.gds flow/chip/die_picture.py
	$(call chip_step,die_picture,$(KLAYOUT) -zz -r flow/chip/die_picture.py -rd gds=$< -rd png=$(abspath $@))

$(CHIP_REPORTS)/tm2_spacing_filled.txt: $(CHIP_BUILD)/final.gds scripts/check_tm2_spacing.py
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $< --top agadez_chip > $@ || (cat $@; exit 1)
	@tail -1 $@

chip-fill: $(CHIP_BUILD)/final.gds $(CHIP_BUILD)/final.odb $(CHIP_REPORTS)/die.png $(CHIP_REPORTS)/tm2_spacing_filled.txt

clean-chip:
	rm -rf $(CHIP_BUILD)
