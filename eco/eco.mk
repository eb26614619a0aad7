# Release 1.1: the metal-only ECO on release 1.0. The RTL, testbench and layout scripts of release
# 1.0 stay as they are, so make rebuilds its database in build/core and build/chip. The RTL and test
# changes are patches that are applied to a copy, and the layout change is a script on the routed
# core that uses spare cells and metal only.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_CORE := $(ECO)/core
ECO_CHIP := $(ECO)/chip
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SPARES := eco/spares.tcl
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*/*.sv tb/*/*.svh model/*.sv designs/*.json) design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-src eco-synth eco-layout eco-gds eco-views eco-chip eco-masks eco-all eco-equivalence

# the patched copy, whose design files name the copy's paths
$(ECO_SRC)/patched.sum: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model designs design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|model)/#"$(ECO_SRC)/\1/#; s#"(tb)"#"$(ECO_SRC)/\1"#' $(ECO_SRC)/designs/*.json $(ECO_SRC)/design.json
	sha256sum $(ECO_PATCHES) > $@

eco-src: $(ECO_SRC)/patched.sum

# synthesis of the new RTL, the netlist that the patched layout is compared with
$(ECO_CORE)/synth.v: $(ECO_SRC)/patched.sum $(SYNTH_SCRIPT) tools/tools.mk $(SDC_FILE)
	@mkdir -p $(ECO_CORE)/logs
	CORE_BUILD=$(ECO_CORE) RTL_FILES="$(ECO_RTL_FILES)" $(SYNTH) $(SYNTH_SCRIPT) > $(ECO_CORE)/logs/synth.log 2>&1 \
	  || (tail -30 $(ECO_CORE)/logs/synth.log; exit 1)

eco-synth: $(ECO_CORE)/synth.v

# the patch on the routed core of release 1.0, redone when its inputs' content changes
$(ECO_CORE)/stamps/metal_eco.sum: $(CORE_BUILD)/final.odb FORCE
	@scripts/stamp.sh $@ "$(DRT_ARGS)" $(STAMPS)/eco.sum $(ECO_SPARES) $(FLOW_COMMON) flow/core/scan.tcl \
	  flow/core/finish.tcl flow/core/reports.tcl flow/core/metal_eco.tcl

$(ECO_CORE)/final.odb $(ECO_CORE)/final.def &: $(ECO_CORE)/stamps/metal_eco.sum
	@mkdir -p $(ECO_CORE)/logs
	@echo "layout: 7_metal_eco"
	CORE_BUILD=$(ECO_CORE) ECO_BASE_DIR=$(CORE_BUILD) ECO_PATCH=$(ECO_SPARES) \
	  /usr/bin/time -f "7_metal_eco: %e s, %M kB" $(PNR_RUN) flow/core/metal_eco.tcl > $(ECO_CORE)/logs/7_metal_eco.log 2>&1 \
	  || (tail -40 $(ECO_CORE)/logs/7_metal_eco.log; exit 1)
	@cat $(ECO_CORE)/reports/metal_eco.txt $(ECO_CORE)/reports/eco_timing_summary.txt
	CORE_BUILD=$(ECO_CORE) PICTURE_STAGE=final $(PICTURE_RUN) -exit scripts/picture.tcl > $(ECO_CORE)/logs/final_picture.log 2>&1 \
	  || (tail -20 $(ECO_CORE)/logs/final_picture.log; exit 1)

eco-layout: $(ECO_CORE)/final.odb

# GDS with the metal fill done again; cells, fill cells and decap are release 1.0's
$(ECO_CORE)/final.gds: $(ECO_CORE)/final.def scripts/gds.py scripts/fill.py
	$(GDS_RUN) -rd def_file=$(ECO_CORE)/final.def -rd out=$(ECO_CORE)/unfilled.gds -rd tech_lef=$(TECH_LEF) \
	  -rd lefs="$(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(CELL_GDS) $(MACRO_GDS)" -rd layer_map=$(LAYER_MAP) \
	  -r scripts/gds.py > $(ECO_CORE)/logs/final_gds.log 2>&1 || (tail -20 $(ECO_CORE)/logs/final_gds.log; exit 1)
	$(KLAYOUT_PYTHON) scripts/fill.py --gds $(ECO_CORE)/unfilled.gds --top $(DESIGN_TOP) --out $@ \
	  --threads $(FILL_THREADS) > $(ECO_CORE)/logs/fill.log 2>&1 || (tail -20 $(ECO_CORE)/logs/fill.log; exit 1)
	@tail -8 $(ECO_CORE)/logs/fill.log

eco-gds: $(ECO_CORE)/final.gds

# timing views, one session for each corner, and the die's abstract of the block, which must equal
# release 1.0's, since the die was routed against that
eco_view = echo "views: $(1)" && CORE_BUILD=$(ECO_CORE) VIEW_CORNER=$(1) $(PNR_RUN) flow/core/views.tcl \
  > $(ECO_CORE)/logs/views_$(1).log 2>&1 || (tail -40 $(ECO_CORE)/logs/views_$(1).log; exit 1)
$(ECO_CORE)/views.done: $(ECO_CORE)/final.odb flow/core/views.tcl flow/chip/core_view.py
	$(foreach corner,$(VIEW_CORNERS),$(call eco_view,$(corner)) &&) true
	@mkdir -p $(ECO_CHIP)/core
	$(KLAYOUT_PYTHON) flow/chip/core_view.py --lef $(ECO_CORE)/views/agadez_core.lef --out $(ECO_CHIP)/core/agadez_core.lef
	cmp $(CHIP_BUILD)/core/agadez_core.lef $(ECO_CHIP)/core/agadez_core.lef
	@touch $@

eco-views: $(ECO_CORE)/views.done

# the die of release 1.0, its routing untouched, around the patched core, then sealed and filled
ECO_CHIP_GDS_LIBS = $(patsubst $(CHIP_CORE_GDS),$(ECO_CORE)/final.gds,$(CHIP_GDS_LIBS))
$(ECO_CHIP)/4_sealed.gds: $(ECO_CHIP)/final.def $(ECO_CORE)/views.done $(CHIP_RESULTS)/sealring.gds flow/chip/gds.py \
  $(ECO_CORE)/final.gds
	@mkdir -p $(ECO_CHIP)/logs
	$(KLAYOUT_PYTHON) flow/chip/gds.py --def $(ECO_CHIP)/final.def --map $(CHIP_KIT_TECH)/tech/sg13g2.map \
	  --lef $(ECO_CHIP_LEFS) --gds $(ECO_CHIP_GDS_LIBS) --flat $(CHIP_RESULTS)/sealring.gds --top agadez_chip --out $@ \
	  > $(ECO_CHIP)/logs/merge.log 2>&1 || (tail -30 $(ECO_CHIP)/logs/merge.log; exit 1)

$(ECO_CHIP)/5_metal_fill.gds: $(ECO_CHIP)/4_sealed.gds
	env $(CHIP_KIT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(CHIP_KIT_TECH)/tech/scripts/filler.py -rd no_activ \
	  -rd output_file=$(abspath $@) $(abspath $<) > $(ECO_CHIP)/logs/metal_fill.log 2>&1 \
	  || (tail -30 $(ECO_CHIP)/logs/metal_fill.log; exit 1)

$(ECO_CHIP)/final.gds: $(ECO_CHIP)/5_metal_fill.gds flow/chip/fill.py
	$(KLAYOUT_PYTHON) flow/chip/fill.py --gds $< --before $(ECO_CHIP)/4_sealed.gds --top agadez_chip --out $@ \
	  > $(ECO_CHIP)/logs/front_fill.log 2>&1 || (tail -30 $(ECO_CHIP)/logs/front_fill.log; exit 1)

$(ECO_CHIP)/tm2_spacing.txt: $(ECO_CHIP)/final.gds scripts/check_tm2_spacing.py
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $< --top agadez_chip > $@ || (cat $@; exit 1)
	@tail -1 $@

# the die's routed DEF of release 1.0, read again with the patched core's abstract into a database
# of release 1.1 for the sign-off
ECO_CHIP_LEFS = $(patsubst $(CHIP_CORE_LEF),$(ECO_CHIP)/core/agadez_core.lef,$(CHIP_LEFS))
$(ECO_CHIP)/final.def: $(CHIP_BUILD)/final.def
	@mkdir -p $(ECO_CHIP)/logs
	cp $< $@

$(ECO_CHIP)/final.odb: $(ECO_CHIP)/final.def $(ECO_CORE)/views.done flow/chip/odb.tcl
	@mkdir -p $(ECO_CHIP)/logs
	env CHIP_LEFS="$(ECO_CHIP_LEFS)" CHIP_BUILD=$(ECO_CHIP) openroad -no_init -no_splash -exit flow/chip/odb.tcl \
	  > $(ECO_CHIP)/logs/odb.log 2>&1 || (tail -30 $(ECO_CHIP)/logs/odb.log; exit 1)

# the picture of the filled die, and the scan chains, which the patch leaves as they were
$(ECO_CHIP)/die.png: $(ECO_CHIP)/final.gds flow/chip/die_picture.py
	$(KLAYOUT) -zz -r flow/chip/die_picture.py -rd gds=$< -rd png=$(abspath $@) > $(ECO_CHIP)/logs/die_picture.log 2>&1 \
	  || (tail -20 $(ECO_CHIP)/logs/die_picture.log; exit 1)

$(ECO_CORE)/reports/scan_chains.txt: $(ECO_CORE)/final.odb
	cp $(CORE_BUILD)/reports/scan_chains.txt $@

eco-chip: $(ECO_CORE)/views.done $(ECO_CHIP)/final.odb $(ECO_CHIP)/final.gds $(ECO_CHIP)/tm2_spacing.txt $(ECO_CHIP)/die.png \
  $(ECO_CORE)/reports/scan_chains.txt

# the masks that differ from release 1.0, layer by layer on the filled die; the base layers (Activ,
# GatPoly, Cont, the implants, the wells, thick oxide and salicide block) must not
ECO_FROZEN_MASKS := 1,5,6,7,14,28,31,32,44,46
$(ECO)/mask_xor.txt: $(CHIP_BUILD)/final.gds $(ECO_CHIP)/final.gds scripts/mask_xor.py
	$(KLAYOUT_PYTHON) scripts/mask_xor.py --before $(CHIP_BUILD)/final.gds --after $(ECO_CHIP)/final.gds --top agadez_chip \
	  --frozen $(ECO_FROZEN_MASKS) \
	  --lyp $(CHIP_KIT_TECH)/tech/sg13g2.lyp --threads $(FILL_THREADS) --out $@
	@cat $@

eco-masks: $(ECO)/mask_xor.txt

eco-all: eco-synth eco-gds eco-views eco-chip

# equivalence of the patched layout with the new RTL, in the flow's own proof
eco-equivalence: $(ECO_CORE)/final.odb $(ECO_CORE)/synth.v
	CORE_BUILD=$(ECO_CORE) RTL_FILES="$(ECO_RTL_FILES)" EQUIV_STAGE=7_metal_eco $(EQUIV_RUN)

# sign-off of release 1.1: both levels, then the own checks on the patched layout and the copy's sources
ECO_OWN_ARGS := OWN_CORE_LEVEL=agadez_core_eco OWN_CHIP_LEVEL=agadez_chip_eco OWN_CORE_DEF=$(ECO_CORE)/final.def \
  OWN_SRC=$(ECO_SRC)

.PHONY: own-checks-eco signoff-eco
own-checks-eco:
	$(MAKE) own-checks $(ECO_OWN_ARGS)

signoff-eco:
	SIGNOFF_LEVELS="agadez_core_eco agadez_chip_eco" OWN_TARGET=own-checks-eco scripts/signoff_all.sh
