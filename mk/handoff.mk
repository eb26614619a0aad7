HANDOFF := build/handoff$(PART_SUFFIX)
HANDOFF_PADLIST := $(CHIP_REPORTS)/padlist.txt

# the layouts of both levels, built by their own rules
HANDOFF_LAYOUTS := $(CORE_BUILD)/final.gds $(STAMPS)/views.done $(CHIP_BUILD)/final.gds $(CHIP_BUILD)/final.odb \
  $(CHIP_REPORTS)/die.png $(HANDOFF_PADLIST)

.PHONY: handoff handoff-package padlist-table doc-pictures run-excerpts

# The die's rules take the core's views only if they exist when make starts, so the core is built in
# a make of its own first, and the die from its structural RTL, as for the sign-off. The sign-off's
# netlists, parasitics and verdicts and the own checks' maps come from make signoff, which takes
# about an hour, so they are read from the last finished run and not rebuilt here.
HANDOFF_RELEASE := $(if $(PART_SUFFIX),SP 1.2,1.4)
handoff:
	$(MAKE) gds views change-record change-trial
	$(MAKE) chip-synth
	$(MAKE) chip-fill chip-route CHIP_NETLIST=rtl/agadez_chip.sv
	$(MAKE) handoff-package

handoff-package: $(HANDOFF_LAYOUTS)
	$(OWN_PYTHON) scripts/handoff_manifest.py --release "$(HANDOFF_RELEASE)" --out $(HANDOFF) --core $(CORE_BUILD) --chip $(CHIP_BUILD) \
	  --signoff $(OWN_SIGNOFF) --own $(OWN) --padlist $(HANDOFF_PADLIST) \
	  --core-level $(CORE_LEVEL) --chip-level $(CHIP_LEVEL)

# pad list table in the pad ring document, from the routed die
padlist-table: $(HANDOFF_PADLIST) scripts/padlist_table.py
	$(OWN_PYTHON) scripts/padlist_table.py $(HANDOFF_PADLIST) doc/padring.rst $(HANDOFF_PADLIST)

# small pictures for the documents, committed with these rules as their generator
DOC_IMAGES := doc/images
DOC_PICTURE_BYTES := 307200
DOC_MAPS := $(foreach kind,ir_drop current_density,$(foreach level,$(CORE_LEVEL) $(CHIP_LEVEL),\
  $(foreach rail,VDD VSS,$(DOC_IMAGES)/$(kind)_$(level)_$(rail).png)))
DOC_PICTURES := $(DOC_MAPS) $(DOC_IMAGES)/spare_cells$(PART_SUFFIX).png $(DOC_IMAGES)/die_routed$(PART_SUFFIX).png \
  $(if $(PART_SUFFIX),$(DOC_IMAGES)/core_routed$(PART_SUFFIX).png) $(DOC_IMAGES)/change_core$(PART_SUFFIX).png
DIE_PICTURE_FACTOR ?= 4

doc_picture_size = test $$(stat -c %s $(1)) -le $(DOC_PICTURE_BYTES) \
  || (echo "$(1): $$(stat -c %s $(1)) bytes, over the $(DOC_PICTURE_BYTES) allowed"; rm -f $(1); exit 1)

$(DOC_IMAGES)/ir_drop_%.png: $(OWN)/ir_drop_%.png
	cp $< $@
	@$(call doc_picture_size,$@)

$(DOC_IMAGES)/current_density_%.png: $(OWN)/current_density_%.png
	cp $< $@
	@$(call doc_picture_size,$@)

$(DOC_IMAGES)/spare_cells$(PART_SUFFIX).png: $(OWN)/spare_cells.tsv scripts/spare_map_farthest.py scripts/own_png.py
	$(OWN_PYTHON) scripts/spare_map_farthest.py $< $@ 800
	@$(call doc_picture_size,$@)

$(DOC_IMAGES)/die_routed$(PART_SUFFIX).png: $(CHIP_REPORTS)/die.png scripts/png_shrink.py
	$(KLAYOUT_PYTHON) scripts/png_shrink.py $< $@ --factor $(DIE_PICTURE_FACTOR) --levels 16
	@$(call doc_picture_size,$@)

# a derivative's routed core, as the README's picture of the base (make readme-picture)
$(DOC_IMAGES)/core_routed$(PART_SUFFIX).png: $(CORE_BUILD)/final.odb scripts/png_shrink.py
	PICTURE_STAGE=final PICTURE_OUT=$(abspath $(LOGS))/doc_core_routed.png $(PICTURE_RUN) -exit scripts/picture.tcl \
	  > $(LOGS)/doc_picture.log 2>&1 || (tail -20 $(LOGS)/doc_picture.log; exit 1)
	$(KLAYOUT_PYTHON) scripts/png_shrink.py $(LOGS)/doc_core_routed.png $@ --factor 1 --levels 64
	@$(call doc_picture_size,$@)

# where the change stage changed the core
$(DOC_IMAGES)/change_core$(PART_SUFFIX).png: $(CORE_BUILD)/reports/change_record.txt scripts/png_shrink.py
	$(KLAYOUT_PYTHON) scripts/png_shrink.py $(CORE_BUILD)/reports/change_record.png $@ --factor 2 --levels 16
	@$(call doc_picture_size,$@)

doc-pictures: $(DOC_PICTURES)

# bench lines of the own MBIST and interconnect-test runs on the final netlist, without the simulator's
# own messages
RUN_EXCERPT := runs/excerpts/own_mbist_ixt.txt
run-excerpts: $(RUN_EXCERPT)
$(RUN_EXCERPT): $(OWN)/mbist_ixt.txt $(OWN)/mbist_ixt.mbist.log $(OWN)/mbist_ixt.ixt.log
	{ echo "bench lines of the own check mbist_ixt, taken by make run-excerpts from build/own"; \
	  for test in mbist ixt; do echo; echo "== $$test"; \
	    grep -E '^(bench|model|sram model):|^BENCH ' $(OWN)/mbist_ixt.$$test.log || exit 1; done; \
	  echo; echo "== verdict"; cat $(OWN)/mbist_ixt.txt; } > $@

# time from spi_cs_n rising to spi_miso released, flat across both levels at each corner, for the
# integration notes
.PHONY: spi-release
spi-release:
	@$(call own_check,spi_release,OWN_CHIP_NETLIST=$(OWN_CHIP_NETLIST) scripts/own_timing.sh scripts/spi_release.tcl \
	  func $(PNR_RUN))
	@cat $(OWN)/spi_release.sessions
