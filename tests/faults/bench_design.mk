# The testbench's own make file is locked with the testbench and takes rtl/*.sv, which misses the
# part package, so it is included here with its lists taken from a design file.
BENCH_DESIGN ?= designs/agadez_core.json
BENCH_JOBS ?= 4

# RTL_COPY=DIR builds from DIR/rtl, a patched copy of rtl/
RTL_COPY ?=

design_list = $(shell python3 -c 'import json, sys; \
  design = json.load(open(sys.argv[1])); bench = design.get("bench", {}); \
  lists = {"rtl": design["files"] + [name for name in bench.get("files", []) if name.startswith("rtl/") and name not in design["files"]], \
           "defines": bench.get("defines") or [], \
           "macros": [name for name in design.get("macros", []) if name.startswith("RM_IHPSG13_")]}; \
  print(" ".join(lists[sys.argv[2]]))' $(BENCH_DESIGN) $(1))

DESIGN_RTL := $(call design_list,rtl)
DESIGN_DEFINES := $(call design_list,defines)
DESIGN_MACROS := $(call design_list,macros)
ifeq ($(DESIGN_RTL),)
$(error no RTL read from $(BENCH_DESIGN))
endif
ifneq ($(words $(DESIGN_MACROS)),$(words $(wildcard $(DESIGN_MACROS:%=tb/models/%.sv))))
$(error a macro of $(BENCH_DESIGN) has no model in tb/models)
endif

# build/tb_core, build/tb_core_sp and so on, away from the plain bench's build/tb
DESIGN_NAME := $(patsubst agadez_%,%,$(basename $(notdir $(BENCH_DESIGN))))
ifeq ($(filter command line override,$(origin BENCH_DIR)),)
override BENCH_DIR := build/tb_$(DESIGN_NAME)
endif

override BENCH_RTL := $(if $(RTL_COPY),$(patsubst rtl/%,$(RTL_COPY)/rtl/%,$(DESIGN_RTL)),$(DESIGN_RTL))
override BENCH_SRAM_MODELS := $(DESIGN_MACROS:%=tb/models/%.sv)

# The recipe hands the flags to the shell unquoted, and the ID value holds a quote. The bench's
# make file compiles with 8 jobs, and only both counts given again take fewer.
override BENCH_FLAGS := --build-jobs $(BENCH_JOBS) --verilate-jobs $(BENCH_JOBS) \
  $(subst ',\',$(addprefix +define+,$(DESIGN_DEFINES))) $(BENCH_FLAGS)

include tb/bench.mk

# the binary is rebuilt when the design file or the flags change
BENCH_FLAGS_STAMP := $(BENCH_DIR)/flags.txt

$(BENCH_FLAGS_STAMP): FORCE
	@mkdir -p $(dir $@)
	@echo '$(subst ','"'"',$(BENCH_FLAGS) $(BENCH_SOURCES))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH_BIN): $(BENCH_DESIGN) $(BENCH_FLAGS_STAMP)

.PHONY: FORCE bench-lists
FORCE:

# the runs that the design file gives the sign-off must be the bench's list
bench-lists:
	@python3 -c 'import json, sys; \
	  listed = [run.replace(" +", ",").lstrip("+") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]; \
	  sys.exit(0 if listed == sys.argv[2].split() else "the bench runs of " + sys.argv[1] + " differ from tb/bench.mk")' \
	  $(BENCH_DESIGN) '$(BENCH_RUNS)'
	@echo "$(BENCH_DESIGN): $(words $(BENCH_RUNS)) runs, as in tb/bench.mk"
