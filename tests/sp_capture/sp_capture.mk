# one scan capture cycle of the derivative's core with both ports of a single-port memory requested
include tools/tools.mk

SP_CAPTURE_DESIGN ?= designs/agadez_core_sp.json
SP_CAPTURE_DIR ?= build/sp_capture

# SP_CAPTURE_RTL_COPY=DIR runs on DIR/rtl, a changed copy of rtl/
SP_CAPTURE_RTL_COPY ?=

PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SP_CAPTURE_CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

design_list = $(shell python3 -c 'import json, sys; \
  design = json.load(open(sys.argv[1])); \
  lists = {"rtl": design["files"], \
           "macros": [name for name in design.get("macros", []) if name.startswith("RM_IHPSG13_")]}; \
  print(" ".join(lists[sys.argv[2]]))' $(SP_CAPTURE_DESIGN) $(1))

SP_CAPTURE_RTL := $(call design_list,rtl)
SP_CAPTURE_SOURCES := $(if $(SP_CAPTURE_RTL_COPY),$(patsubst rtl/%,$(SP_CAPTURE_RTL_COPY)/rtl/%,$(SP_CAPTURE_RTL)),$(SP_CAPTURE_RTL))
SP_CAPTURE_MODELS := $(patsubst %,tb/models/%.sv,$(call design_list,macros))

# the simulator exits 0 after a failing bench, so the verdict also needs the PASS line
.PHONY: sp-capture
sp-capture:
	@grep -q "SINGLE_PORT_RAMS = 1'b1" $(filter %/agadez_part_sp.sv %/agadez_part_base.sv,$(SP_CAPTURE_SOURCES)) || \
	  { echo "$(SP_CAPTURE_DESIGN) has no single-port memories"; exit 1; }
	@mkdir -p $(SP_CAPTURE_DIR)
	@start=$$(date +%s.%N); \
	$(SIM_RUN) $(SIM_GATE_FLAGS) $(SIM_INCLUDE) tb/models $(SIM_TOP) sp_capture_tb $(SP_CAPTURE_CELLS) \
	  $(SP_CAPTURE_MODELS) $(SP_CAPTURE_SOURCES) tests/sp_capture/sp_capture_tb.sv > $(SP_CAPTURE_DIR)/sp_capture.log 2>&1; \
	status=$$?; stop=$$(date +%s.%N); \
	cat $(SP_CAPTURE_DIR)/sp_capture.log; \
	printf 'sp-capture: %.1f s, exit %d\n' $$(echo "$$stop - $$start" | bc) $$status; \
	[ $$status -eq 0 ] && ! grep -q 'Assert\|ERROR' $(SP_CAPTURE_DIR)/sp_capture.log && \
	  [ "$$(grep '^SP CAPTURE' $(SP_CAPTURE_DIR)/sp_capture.log)" = "SP CAPTURE PASS" ]
