# testbench runs on a patched copy of the RTL
include tools/tools.mk

# FAULT= runs them on an unpatched copy
FAULT ?= tests/faults/dsc_ready_flush.patch
FAULT_EXPECT ?= between the two flush words
FAULT_JOBS ?= 2
FAULT_NAME := $(if $(FAULT),$(basename $(notdir $(FAULT))),clean)

# the part comes from its design file, BENCH_DESIGN=designs/agadez_core_sp.json for the derivative
BENCH_DESIGN ?= designs/agadez_core.json
FAULT_DIR := build/faults/$(patsubst agadez_%,%,$(basename $(notdir $(BENCH_DESIGN))))/$(FAULT_NAME)
FAULT_STAMP := $(FAULT_DIR)/rtl.done

# the part's bench, pointed at the copy
RTL_COPY := $(FAULT_DIR)
override BENCH_DIR := $(FAULT_DIR)/tb
BENCH_JOBS := $(FAULT_JOBS)
include tests/faults/bench_design.mk

# the runs that sweep a second core reset, as the bench lists them
SWEEP_RUNS := $(filter %$(comma)sweep,$(BENCH_RUNS)) $(filter test=reset_sweep$(comma)%,$(BENCH_LONG_RUNS))

# the long event-counter run, for faults that only 2^20 events reach
COUNTER_RUNS := $(filter test=counter%,$(BENCH_LONG_RUNS))

$(FAULT_STAMP): $(wildcard rtl/*.sv rtl/part/*.sv) $(FAULT)
	rm -rf $(FAULT_DIR)/rtl
	mkdir -p $(FAULT_DIR)
	cp -r rtl $(FAULT_DIR)/rtl
	$(if $(FAULT),patch -s -d $(FAULT_DIR) -p1 < $(FAULT))
	touch $@ $(FAULT_DIR)/rtl/*.sv $(FAULT_DIR)/rtl/part/*.sv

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

# Every bench run on a part with single-port node and bucket memories. A clean copy passes each
# run. A patched copy passes only if at least one run stops on ram_sp's assertion that the two
# logical ports of a memory are never requested in one cycle, and every other run passes, so that
# no run fails for another reason.
SINGLE_PORT_HIT := ram_sp\.sv:[0-9]*: Assertion failed in

.PHONY: single-port
single-port: $(BENCH_BIN)
	@grep -q "SINGLE_PORT_RAMS = 1'b1" $(filter %/agadez_part_base.sv %/agadez_part_sp.sv,$(BENCH_RTL)) || \
	  { echo "$(BENCH_DESIGN) has no single-port memories"; exit 1; }
	@mkdir -p $(BENCH_DIR)/logs
	@status=0; hits=0; \
	$(foreach run,$(BENCH_RUNS), \
	  log=$(call bench_log,$(run)); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $(call bench_plusargs,$(run)) +period_ns=10 > $$log 2>&1; \
	  stop=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-80s %6.2f s  %s\n' '$(run)' $$(echo "$$stop - $$start" | bc) "$$last"; \
	  hit=$$(grep -m 1 '$(SINGLE_PORT_HIT)' $$log); \
	  if [ -n "$$hit" ]; then echo "  $$hit"; hits=$$((hits + 1)); fi; \
	  if [ -z "$(FAULT)" ] || [ -z "$$hit" ]; then \
	    [ "$$last" = "BENCH PASS" ] || status=1; \
	  fi;) \
	if [ -n "$(FAULT)" ] && [ $$hits -eq 0 ]; then echo "no run stopped on the assertion of ram_sp"; status=1; fi; \
	exit $$status
