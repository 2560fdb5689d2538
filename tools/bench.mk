# ==============================================================================
# bench.mk  -  testbench runs in Verilator and the Poppy simulator
# ==============================================================================
# Included by the top Makefile, or run alone: make -f tools/bench.mk bench

VERILATOR    ?= verilator
POPPY        ?= poppy
PYTHON       ?= python3
BENCH_DIR    ?= build/bench
BENCH_JOBS   ?= 4
BENCH_PERIOD ?= 1.176
# Plusargs for every run, such as +verilator+rand+reset+2 for a random start
BENCH_ARGS   ?=

# Lanes of the block. At another count than 3 the RTL and the bench take
# CTB_LANES, and the runs and their cases carry the count, as workload_4lane.
BENCH_LANES  ?= 3
ifneq ($(BENCH_LANES),3)
BENCH_SUFFIX  := _$(BENCH_LANES)lane
BENCH_DEFINES ?= CTB_LANES=$(BENCH_LANES)
endif
BENCH_DEFINES ?=
BENCH_RUNS   ?= $(addsuffix $(BENCH_SUFFIX),workload one_cu banks latency stalls core_reset \
                ring_reset config_change boundaries errors contexts random ring_reset_base3_rev0 \
                commit_timing wider_above commit_after_error)

# Each set of defines builds in a folder of its own, so that a binary of
# another lane count is never taken as up to date
bench_empty  :=
bench_space  := $(bench_empty) $(bench_empty)
BENCH_TAG    := $(subst $(bench_space),,$(subst =,_,$(addprefix _,$(BENCH_DEFINES))))
BENCH_FLAGS  := $(addprefix -D,$(BENCH_DEFINES))

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The design's files come from design.json once it exists; until then the
# package first, then every other RTL file. The macro and cell models follow.
BENCH_DESIGN := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_DESIGN)),)
BENCH_DESIGN := rtl/ctb_pkg.sv $(filter-out rtl/ctb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
BENCH_MODELS := $(sort $(wildcard models/*.sv models/*.v))
BENCH_FILES  := $(BENCH_DESIGN) $(filter-out $(BENCH_DESIGN),$(BENCH_MODELS)) tb/ctb_tb.sv
BENCH_BUILD  := $(BENCH_DIR)/verilator$(BENCH_TAG)
BENCH_BIN    := $(BENCH_BUILD)/ctb_tb

.PHONY: bench bench-build bench-4state bench-cases model-test reset-xcheck

# ------------------------------------------------------------------------------
# Cases and model
# ------------------------------------------------------------------------------
# The three-lane contexts case was written by a call of its own, whose
# arguments its header records, so it is written again the same way. So are
# ring_reset_rev1, the revision case at metal revision 1, errors_write_rev0,
# which the generator writes only when named, and the revision cases of base
# revision 2 at metal revisions 0 and 1, at each lane count.
bench-cases:
ifeq ($(BENCH_SUFFIX),)
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_cases.py contexts
	$(PYTHON) model/gen_cases.py --metal-rev 1
	$(PYTHON) model/gen_cases.py errors_write_rev0
	$(PYTHON) model/gen_cases.py --base-rev 2
	$(PYTHON) model/gen_cases.py --base-rev 2 --metal-rev 1
else
	$(PYTHON) model/gen_cases.py --lanes $(BENCH_LANES)
	$(PYTHON) model/gen_cases.py --lanes $(BENCH_LANES) --base-rev 2
	$(PYTHON) model/gen_cases.py --lanes $(BENCH_LANES) --base-rev 2 --metal-rev 1
endif

model-test:
	cd model && $(PYTHON) -m pytest -q test_model.py test_gen_cases.py

# ------------------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------------------
bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ctb_tb $(BENCH_FLAGS) \
	    --build-jobs $(BENCH_JOBS) -Mdir $(BENCH_BUILD) -o ctb_tb $(BENCH_FILES) \
	    > $(BENCH_BUILD)/build.log 2>&1 || (tail -30 $(BENCH_BUILD)/build.log; exit 1)

# Every run goes on after a failure, so that one report lists them all.
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	    start=$$(date +%s.%N); \
	    $(BENCH_BIN) +test=$$run $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$$run.log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$$run.log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	    printf '%-20s %-4s %6.2f s  %s\n' $$run $$verdict $$seconds \
	        "$$(grep -h '^FIGURE' $(BENCH_DIR)/logs/$$run.log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# ------------------------------------------------------------------------------
# Poppy, four-state, with the RTL assertions
# ------------------------------------------------------------------------------
bench-4state:
	@mkdir -p $(BENCH_DIR)/poppy
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    $(POPPY) sim --top ctb_tb --threads 1 --build-threads $(BENCH_JOBS) --cache $(BENCH_DIR)/poppy/cache$(BENCH_TAG) \
	        $(BENCH_FLAGS) $(BENCH_FILES) +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy/$$run.log 2>&1 \
	        && verdict=pass || { verdict=FAIL; failed=1; }; \
	    printf '%-20s %s\n' $$run $$verdict; \
	    test $$verdict = pass || grep -m1 '^ERROR' $(BENCH_DIR)/poppy/$$run.log || tail -3 $(BENCH_DIR)/poppy/$$run.log; \
	done; \
	exit $$failed

# Reset state of every control output, from all-X
reset-xcheck:
	@mkdir -p $(BENCH_DIR)/xcheck
	$(POPPY) sim --top reset_xcheck --threads 1 --build-threads $(BENCH_JOBS) \
	    $(BENCH_DESIGN) $(filter-out $(BENCH_DESIGN),$(BENCH_MODELS)) scripts/reset_xcheck.sv \
	    > $(BENCH_DIR)/xcheck/run.log 2>&1 || (tail -20 $(BENCH_DIR)/xcheck/run.log; exit 1)
	@tail -1 $(BENCH_DIR)/xcheck/run.log
