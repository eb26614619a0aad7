# reset sweeps on a patched copy of the RTL
include tools/tools.mk

# the bench's make file compiles with 8 jobs, and only both counts given again take fewer
BENCH_COMPILE_JOBS = --build-jobs $(1) --verilate-jobs $(1)

# FAULT= runs them on an unpatched copy
FAULT ?= tests/faults/dsc_ready_flush.patch
FAULT_EXPECT ?= between the two flush words
FAULT_JOBS ?= 2
FAULT_NAME := $(if $(FAULT),$(basename $(notdir $(FAULT))),clean)
FAULT_DIR := build/faults/$(FAULT_NAME)
FAULT_STAMP := $(FAULT_DIR)/rtl.done

# the bench's own make file, pointed at the copy
BENCH_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"].get("defines") or []))')
override BENCH_DIR := $(FAULT_DIR)/tb
override BENCH_RTL := $(FAULT_DIR)/rtl/agadez_pkg.sv \
  $(patsubst rtl/%,$(FAULT_DIR)/rtl/%,$(filter-out rtl/agadez_pkg.sv,$(wildcard rtl/*.sv)))
# the recipe hands the flags to the shell unquoted, and the ID value holds a quote
override BENCH_FLAGS := $(call BENCH_COMPILE_JOBS,$(FAULT_JOBS)) \
  $(subst ',\',$(addprefix +define+,$(BENCH_DEFINES)))
include tb/bench.mk

# the runs that sweep a second core reset, as the bench lists them
SWEEP_RUNS := $(filter %$(comma)sweep,$(BENCH_RUNS)) $(filter test=reset_sweep$(comma)%,$(BENCH_LONG_RUNS))

# the long event-counter run, for faults that only 2^20 events reach
COUNTER_RUNS := $(filter test=counter%,$(BENCH_LONG_RUNS))

$(FAULT_STAMP): $(wildcard rtl/*.sv) $(FAULT)
	rm -rf $(FAULT_DIR)/rtl
	mkdir -p $(FAULT_DIR)
	cp -r rtl $(FAULT_DIR)/rtl
	$(if $(FAULT),patch -s -d $(FAULT_DIR) -p1 < $(FAULT))
	touch $@ $(FAULT_DIR)/rtl/*.sv

$(FAULT_DIR)/rtl/%.sv: $(FAULT_STAMP) ;

$(BENCH_BIN): $(FAULT_STAMP)

# A clean copy passes each run. A patched copy passes only if each run fails, and fails with the
# expected check among its reported failures.
.PHONY: sweep counter
sweep: FAULT_RUNS = $(SWEEP_RUNS)
counter: FAULT_RUNS = $(COUNTER_RUNS)
sweep counter: $(BENCH_BIN)
	@[ -n "$(FAULT_RUNS)" ] || { echo "no $@ runs in the bench's lists"; exit 1; }
	@mkdir -p $(BENCH_DIR)/logs
	@status=0; \
	$(foreach run,$(FAULT_RUNS), \
	  log=$(call bench_log,$(run)); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $(call bench_plusargs,$(run)) +period_ns=10 > $$log 2>&1; \
	  stop=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-80s %6.2f s  %s\n' '$(run)' $$(echo "$$stop - $$start" | bc) "$$last"; \
	  if [ -z "$(FAULT)" ]; then \
	    [ "$$last" = "BENCH PASS" ] || status=1; \
	  else \
	    hit=$$(grep '^BENCH FAIL at ' $$log | grep -F -m 1 '$(FAULT_EXPECT)'); \
	    [ "$${last#BENCH FAIL}" != "$$last" ] || status=1; \
	    [ -n "$$hit" ] || { hit="no failure with: $(FAULT_EXPECT)"; status=1; }; \
	    echo "  $$hit"; \
	  fi;) \
	exit $$status
