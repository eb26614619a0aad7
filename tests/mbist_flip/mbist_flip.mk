# MBIST with one word of a memory flipped in the second pass, beside the locked testbench: by
# default u_nod0_ram of Agadez-TM SP; MBIST_FLIP_MEMORY=bkt flips u_bkt_ram of the base part, with
# its own fault patch
include tools/tools.mk

MBIST_FLIP_MEMORY ?= nod0
ifeq ($(MBIST_FLIP_MEMORY),bkt)
MBIST_FLIP_DESIGN ?= design.json
MBIST_FLIP_FAULT ?= tests/faults/bkt_bist_b_wen.patch
else
MBIST_FLIP_DESIGN ?= designs/agadez_core_sp.json
MBIST_FLIP_FAULT ?= tests/faults/sp_bist_b_wen.patch
endif
MBIST_FLIP_EXPECT ?= MBIST_FAIL reads
MBIST_FLIP_DIR ?= build/mbist_flip/$(patsubst agadez_%,%,$(basename $(notdir $(MBIST_FLIP_DESIGN))))_$(MBIST_FLIP_MEMORY)

PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MBIST_FLIP_CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v

design_list = $(shell python3 -c 'import json, sys; \
  design = json.load(open(sys.argv[1])); \
  lists = {"rtl": design["files"], \
           "macros": [name for name in design.get("macros", []) if name.startswith("RM_IHPSG13_")]}; \
  print(" ".join(lists[sys.argv[2]]))' $(MBIST_FLIP_DESIGN) $(1))

MBIST_FLIP_RTL := $(call design_list,rtl) rtl/agadez_chip.sv
MBIST_FLIP_MODELS := $(patsubst %,tb/models/%.sv,$(call design_list,macros))
MBIST_FLIP_SINGLE := $(shell grep -l "SINGLE_PORT_RAMS = 1'b1" $(filter rtl/part/%,$(MBIST_FLIP_RTL)))
MBIST_FLIP_DEFINES := $(if $(MBIST_FLIP_SINGLE),$(SIM_DEFINE)MBIST_FLIP_SINGLE_PORT) \
  $(if $(filter bkt,$(MBIST_FLIP_MEMORY)),$(SIM_DEFINE)MBIST_FLIP_BKT)

# the simulator exits 0 after a failing run, so the verdict comes from the log
mbist_flip_run = $(SIM_RUN) $(SIM_GATE_FLAGS) $(MBIST_FLIP_DEFINES) $(SIM_INCLUDE) tb/models \
  $(SIM_TOP) mbist_flip_tb $(MBIST_FLIP_CELLS) $(MBIST_FLIP_MODELS) $(1) tests/mbist_flip/mbist_flip_tb.sv

.PHONY: mbist-flip mbist-flip-fault

mbist-flip:
	@mkdir -p $(MBIST_FLIP_DIR)
	@start=$$(date +%s.%N); \
	$(call mbist_flip_run,$(MBIST_FLIP_RTL)) > $(MBIST_FLIP_DIR)/clean.log 2>&1; \
	status=$$?; stop=$$(date +%s.%N); \
	grep '^mbist_flip: \|^MBIST FLIP' $(MBIST_FLIP_DIR)/clean.log; \
	printf 'mbist-flip %s: %.1f s, exit %d\n' $(MBIST_FLIP_DESIGN) $$(echo "$$stop - $$start" | bc) $$status; \
	[ $$status -eq 0 ] && [ "$$(grep '^MBIST FLIP' $(MBIST_FLIP_DIR)/clean.log)" = "MBIST FLIP PASS" ]

# the same run on a patched copy of rtl/, which must fail with the expected message
MBIST_FLIP_COPY := $(MBIST_FLIP_DIR)/$(basename $(notdir $(MBIST_FLIP_FAULT)))

mbist-flip-fault:
	@[ -f "$(MBIST_FLIP_FAULT)" ] || { echo "no fault patch $(MBIST_FLIP_FAULT)"; exit 1; }
	@rm -rf $(MBIST_FLIP_COPY) && mkdir -p $(MBIST_FLIP_COPY)
	@cp -r rtl $(MBIST_FLIP_COPY)/rtl
	@patch -s -d $(MBIST_FLIP_COPY) -p1 < $(MBIST_FLIP_FAULT)
	@start=$$(date +%s.%N); \
	$(call mbist_flip_run,$(patsubst rtl/%,$(MBIST_FLIP_COPY)/rtl/%,$(MBIST_FLIP_RTL))) > $(MBIST_FLIP_COPY)/fault.log 2>&1; \
	status=$$?; stop=$$(date +%s.%N); \
	grep '^mbist_flip: \|^MBIST FLIP' $(MBIST_FLIP_COPY)/fault.log; \
	printf 'mbist-flip-fault %s: %.1f s, exit %d\n' $(MBIST_FLIP_FAULT) $$(echo "$$stop - $$start" | bc) $$status; \
	! grep -q '^MBIST FLIP PASS' $(MBIST_FLIP_COPY)/fault.log && \
	  grep -q '^MBIST FLIP FAIL at .*$(MBIST_FLIP_EXPECT)' $(MBIST_FLIP_COPY)/fault.log
