# ==============================================================================
# metal1.mk  -  metal revision 1 of base revision 3, ERROR write-one-to-clear
# ==============================================================================
# Included by the top Makefile after BUILD is set. The change is a patch on the
# release commit, which is built and simulated in a copy of its own, so the
# main RTL and the released cases stay as they are.

# Commit of base revision 3 that the patch applies to
METAL1_RELEASE    := 230b37b5dc05b7723cbb088569dbb09f54055a91
METAL1_PATCH      ?= eco/metal1/ctb_metal1_base3.patch
METAL1_MUTANTS    ?= $(sort $(wildcard eco/metal1/mutants/*.patch))
METAL1_COPY       := $(BUILD)/eco/metal1
METAL1_MUTANT_DIR := $(BUILD)/eco/metal1_mutants
METAL1_DESIGN     := designs/ctb_metal1.json
METAL1_JOBS       ?= 4
# Digests of every file of the three-lane copy of base revision 3
METAL1_DIGESTS    ?= eco/metal1/copy_3lane_base3.sha256
# Generator arguments of the cases of metal revision 1, and the revision case
# that they write beside the clear case
METAL1_GEN_ARGS   := --base-rev 3 --metal-rev 1
METAL1_REVISION_RUN := ring_reset_base3_rev1
# Runs of the cases that the patch adds
METAL1_NEW_RUNS   := errors_clear

# Four lanes. Their bench builds and logs go to a folder of their own, so that
# the three-lane and four-lane targets can run side by side. The clear case
# runs with the revision case of metal revision 1.
METAL1_DESIGN_4LANE   := designs/ctb_4lane_metal1.json
METAL1_NEW_RUNS_4LANE := errors_clear_4lane ring_reset_base3_rev1_4lane
METAL1_DEFINES_4LANE  := CTB_LANES=4 CTB_METAL_REV=1
METAL1_BENCH_4LANE    := build/bench_4lane

# Released runs that fail at metal revision 1, each with its cause and the
# failures that its log must hold, in order and separated by semicolons. The
# revision cases of base revision 1 stay in the release but read base
# revision 3 here as on the main RTL.
METAL1_CHANGED                          := ring_reset_base3_rev0 errors_write_rev0 ring_reset_rev0 ring_reset_rev1
METAL1_CAUSE_ring_reset_base3_rev0      := REVISION reads 0x00000301, the case expects metal revision 0
METAL1_FAILURE_ring_reset_base3_rev0    := ring frame 0x810600000301, expected 0x810600000300 under mask 0xffffffff
METAL1_CAUSE_errors_write_rev0          := ERROR is write-one-to-clear, so every read after ones were written \
                                           returns the written lanes cleared
METAL1_FAILURE_errors_write_rev0        := ring frame 0x810800000000, expected 0x810800000006 under mask 0xffffffff; \
                                           ring frame 0x810800000000, expected 0x810800000006 under mask 0xffffffff; \
                                           ring frame 0x810800000000, expected 0x810800000005 under mask 0xffffffff; \
                                           ring frame 0x810800000000, expected 0x810800000005 under mask 0xffffffff; \
                                           ring frame 0x810800000000, expected 0x810800000003 under mask 0xffffffff; \
                                           ring frame 0x810800000000, expected 0x810800000003 under mask 0xffffffff; \
                                           ring frame 0x810800000000, expected 0x810800000007 under mask 0xffffffff; \
                                           ring frame 0x810800000000, expected 0x810800000007 under mask 0xffffffff; \
                                           ring frame 0x810800000003, expected 0x810800000007 under mask 0xffffffff; \
                                           ring frame 0x810800000003, expected 0x810800000007 under mask 0xffffffff
METAL1_CAUSE_ring_reset_rev0            := REVISION reads 0x00000301, the case expects base revision 1, metal revision 0
METAL1_FAILURE_ring_reset_rev0          := ring frame 0x810600000301, expected 0x810600000100 under mask 0xffffffff
METAL1_CAUSE_ring_reset_rev1            := REVISION reads 0x00000301, the case expects base revision 1, metal revision 1
METAL1_FAILURE_ring_reset_rev1          := ring frame 0x810600000301, expected 0x810600000101 under mask 0xffffffff

METAL1_CHANGED_4LANE                       := ring_reset_base3_rev0_4lane ring_reset_rev0_4lane
METAL1_CAUSE_ring_reset_base3_rev0_4lane   := REVISION reads 0x00000301, the case expects metal revision 0
METAL1_FAILURE_ring_reset_base3_rev0_4lane := ring frame 0x810600000301, expected 0x810600000300 under mask 0xffffffff
METAL1_CAUSE_ring_reset_rev0_4lane         := REVISION reads 0x00000301, the case expects base revision 1, metal revision 0
METAL1_FAILURE_ring_reset_rev0_4lane       := ring frame 0x810600000301, expected 0x810600000100 under mask 0xffffffff

# $(call metal1_bench,DIR,ARGS) runs the bench rules of a copy, with none of
# this call's variables
metal1_bench = (unset MAKEFLAGS MFLAGS MAKEOVERRIDES; $(MAKE) --no-print-directory -C $(1) -f tools/bench.mk \
               BENCH_JOBS=$(METAL1_JOBS) $(2))

# Verdict of a run's log: the bench rules pass a run whose last line is
# BENCH PASS, and a failing run prints BENCH FAIL before its error report
metal1_verdict = if [ "$$(grep -v '^- ' $(1) 2>/dev/null | tail -1)" = "BENCH PASS" ]; then echo "BENCH PASS"; \
                 elif grep -qx "BENCH FAIL" $(1) 2>/dev/null; then echo "BENCH FAIL"; else echo "no verdict"; fi

# Failure messages of a run's log, one a line
metal1_failures = sed -n 's/^FAIL \[[^]]*\]: //p' $(1) 2>/dev/null

# The same on one line, separated by semicolons
metal1_failure_list = $(call metal1_failures,$(1)) | awk 'NR > 1 { printf "; " } { printf "%s", $$0 }'

# Runs and defines of one of the copy's design files, for the shell
metal1_design_runs    = python3 -c 'import json; bench = json.load(open("$(METAL1_COPY)/$(1)"))["bench"]; \
                        print(" ".join(arg[6:] for arg in bench["plusargs"] if arg.startswith("+test=")))'
metal1_design_defines = python3 -c 'import json; bench = json.load(open("$(METAL1_COPY)/$(1)"))["bench"]; \
                        print(" ".join(f"{name}={value}" for name, value in bench["defines"].items()))'

# $(call metal1_compare,FOLDER,RUNS) holds each case that the copy's model
# wrote into FOLDER to the copy's committed case, header line aside, and fails
# when one of RUNS was not written
metal1_compare = status=0; for folder in $(1)/*; do \
                     run=$$(basename $$folder); \
                     for file in script records bins; do \
                         tail -n +2 $$folder/$$file.hex > $$folder/$$file.written; \
                         tail -n +2 $(METAL1_COPY)/tests/cases/$$run/$$file.hex > $$folder/$$file.patched 2>/dev/null; \
                         cmp -s $$folder/$$file.written $$folder/$$file.patched \
                             || { echo "FAIL: tests/cases/$$run/$$file.hex is not what the model writes"; status=1; }; \
                     done; \
                     echo "case $$run as the model writes it"; \
                 done; \
                 for run in $(2); do \
                     test -d $(1)/$$run || { echo "FAIL: the model does not write $$run"; status=1; }; \
                 done; exit $$status

# $(call metal1_released_judge,CHANGED,LOGS,KIND) judges each released run
# named in the shell variable runs by its log in LOGS. A run passes, or is
# listed in CHANGED and fails with exactly its listed failures.
metal1_released_judge = status=0; count=0; \
                        for run in $$runs; do \
                            count=$$((count + 1)); expected=; cause=; \
                            $(foreach changed,$(1),[ $$run = $(changed) ] \
                                && expected='$(METAL1_FAILURE_$(changed))' && cause='$(METAL1_CAUSE_$(changed))';) \
                            verdict=$$($(call metal1_verdict,$(2)/$$run.log)); \
                            failures=$$($(call metal1_failure_list,$(2)/$$run.log)); \
                            if [ -z "$$expected" ] && [ "$$verdict" = "BENCH PASS" ]; then \
                                echo "pass     $$run"; \
                            elif [ -z "$$expected" ]; then \
                                echo "FAIL     $$run: $${failures:-$$verdict}" | head -3; status=1; \
                            elif [ "$$verdict" = "BENCH FAIL" ] && [ "$$failures" = "$$expected" ]; then \
                                echo "differs  $$run: $$cause ($$(echo "$$failures" | awk -F'; ' '{ print (NF > 1 ? NF " failures as listed" : $$0) }'))"; \
                            else \
                                echo "FAIL     $$run: listed as changed ($$cause), but gives $${failures:-$$verdict}" | head -3; status=1; \
                            fi; \
                        done; \
                        echo "$$count released $(3)runs at metal revision 1, $(words $(1)) changed as listed"; \
                        exit $$status

.PHONY: metal1-copy metal1-bench metal1-released
.PHONY: metal1-bench-4lane metal1-bench-4lane-all metal1-released-4lane

# ------------------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------------------
# The testbench and every released case must come out of the patch unchanged,
# and so must every file of the three-lane copy of base revision 3, whose
# digests are listed. Only the model's scripts and the files of the four-lane
# form stay off the list.
metal1-copy: $(BUILD)/eco/metal1.ok

$(BUILD)/eco/metal1.ok: $(METAL1_PATCH) $(METAL1_DIGESTS) eco/metal1/metal1.mk
	@rm -rf $@ $(METAL1_COPY)
	@git cat-file -e $(METAL1_RELEASE)^{commit} 2>/dev/null \
	    || (echo "FAIL: release commit $(METAL1_RELEASE) is not in this clone"; exit 1)
	@mkdir -p $(METAL1_COPY)
	git archive $(METAL1_RELEASE) | tar -x -C $(METAL1_COPY)
	@cd $(METAL1_COPY) && find tb tests/cases -type f | sort | xargs md5sum > ../metal1_locked.md5
	@cd $(METAL1_COPY) && git init -q && git apply --check $(abspath $(METAL1_PATCH)) \
	    || (echo "FAIL: $(METAL1_PATCH) does not apply to the release commit"; exit 1)
	cd $(METAL1_COPY) && git apply $(abspath $(METAL1_PATCH))
	@cd $(METAL1_COPY) && md5sum --quiet -c ../metal1_locked.md5 \
	    || (echo "FAIL: $(METAL1_PATCH) changes the testbench or a released case"; exit 1)
	@test -s $(METAL1_DIGESTS) || (echo "FAIL: no digests in $(METAL1_DIGESTS)"; exit 1)
	@cd $(METAL1_COPY) && sha256sum --quiet --strict -c $(abspath $(METAL1_DIGESTS)) \
	    || (echo "FAIL: a file of the copy differs from its digest in $(METAL1_DIGESTS)"; exit 1)
	@touch $@
	@echo "metal revision 1 copy of $(METAL1_RELEASE) in $(METAL1_COPY)"

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------
# The copy's model tests, its cases of metal revision 1 as its model writes
# them again, then every run of its design file at that file's defines.
metal1-bench: metal1-copy
	@rm -rf $(METAL1_COPY)/build/cases
	@$(call metal1_bench,$(METAL1_COPY),model-test) > $(METAL1_COPY)/model_test.log 2>&1 \
	    || (tail -20 $(METAL1_COPY)/model_test.log; echo "FAIL: model tests of the copy"; exit 1)
	@tail -1 $(METAL1_COPY)/model_test.log
	@cd $(METAL1_COPY) && python3 model/gen_cases.py $(METAL1_GEN_ARGS) --out build/cases > build_cases.log 2>&1 \
	    || (tail -20 build_cases.log; echo "FAIL: the copy's model cannot write its cases"; exit 1)
	@$(call metal1_compare,$(METAL1_COPY)/build/cases,$(METAL1_REVISION_RUN) $(METAL1_NEW_RUNS))
	@runs="$$($(call metal1_design_runs,$(METAL1_DESIGN)))"; defines="$$($(call metal1_design_defines,$(METAL1_DESIGN)))"; \
	test -n "$$runs" || { echo "FAIL: $(METAL1_DESIGN) lists no runs"; exit 1; }; \
	case " $$defines " in *" CTB_METAL_REV=1 "*) ;; *) echo "FAIL: $(METAL1_DESIGN) does not set CTB_METAL_REV=1"; exit 1;; esac; \
	echo "$$(echo $$runs | wc -w) runs at $$defines"; \
	$(call metal1_bench,$(METAL1_COPY),bench BENCH_RUNS="$$runs" BENCH_DEFINES="$$defines")

# ------------------------------------------------------------------------------
# Released cases
# ------------------------------------------------------------------------------
# Every three-lane case of the release at metal revision 1. A run passes, or
# is listed in METAL1_CHANGED and fails with exactly its listed failures.
metal1-released: metal1-copy
	@runs=$$(git ls-tree -r --name-only $(METAL1_RELEASE) tests/cases \
	    | sed -n 's|^tests/cases/\([^/]*\)/script.hex$$|\1|p' | grep -v '_[0-9]lane$$'); \
	test -n "$$runs" || { echo "FAIL: no released cases at $(METAL1_RELEASE)"; exit 1; }; \
	logs=$(METAL1_COPY)/build/bench/logs; rm -rf $$logs; \
	$(call metal1_bench,$(METAL1_COPY),bench BENCH_RUNS="$$(echo $$runs)" BENCH_DEFINES=CTB_METAL_REV=1) \
	    > $(METAL1_COPY)/released.log 2>&1; \
	$(call metal1_released_judge,$(METAL1_CHANGED),$$logs,)

# ------------------------------------------------------------------------------
# Four lanes
# ------------------------------------------------------------------------------
# The copy's model tests, its four-lane cases of metal revision 1 as its model
# writes them again, then those two runs alone
metal1-bench-4lane: metal1-copy
	@rm -rf $(METAL1_COPY)/build/cases_4lane
	@$(call metal1_bench,$(METAL1_COPY),model-test) > $(METAL1_COPY)/model_test_4lane.log 2>&1 \
	    || (tail -20 $(METAL1_COPY)/model_test_4lane.log; echo "FAIL: model tests of the copy"; exit 1)
	@tail -1 $(METAL1_COPY)/model_test_4lane.log
	@cd $(METAL1_COPY) && python3 model/gen_cases.py --lanes 4 $(METAL1_GEN_ARGS) --out build/cases_4lane \
	    > build_cases_4lane.log 2>&1 \
	    || (tail -20 build_cases_4lane.log; echo "FAIL: the copy's model cannot write its four-lane cases"; exit 1)
	@$(call metal1_compare,$(METAL1_COPY)/build/cases_4lane,$(METAL1_NEW_RUNS_4LANE))
	@echo "$(words $(METAL1_NEW_RUNS_4LANE)) runs at $(METAL1_DEFINES_4LANE)"
	@$(call metal1_bench,$(METAL1_COPY),bench BENCH_DIR=$(METAL1_BENCH_4LANE) \
	    BENCH_RUNS="$(METAL1_NEW_RUNS_4LANE)" BENCH_DEFINES="$(METAL1_DEFINES_4LANE)")

# Every run of the four-lane design file at its defines
metal1-bench-4lane-all: metal1-copy
	@runs="$$($(call metal1_design_runs,$(METAL1_DESIGN_4LANE)))"; \
	defines="$$($(call metal1_design_defines,$(METAL1_DESIGN_4LANE)))"; \
	test -n "$$runs" || { echo "FAIL: $(METAL1_DESIGN_4LANE) lists no runs"; exit 1; }; \
	for define in $(METAL1_DEFINES_4LANE); do \
	    case " $$defines " in *" $$define "*) ;; *) echo "FAIL: $(METAL1_DESIGN_4LANE) does not set $$define"; exit 1;; esac; \
	done; \
	for run in $(METAL1_NEW_RUNS_4LANE); do \
	    case " $$(echo $$runs) " in *" $$run "*) ;; *) echo "FAIL: $(METAL1_DESIGN_4LANE) does not run $$run"; exit 1;; esac; \
	done; \
	echo "$$(echo $$runs | wc -w) runs at $$defines"; \
	$(call metal1_bench,$(METAL1_COPY),bench BENCH_DIR=$(METAL1_BENCH_4LANE) BENCH_RUNS="$$runs" BENCH_DEFINES="$$defines")

# Every four-lane case of the release at metal revision 1
metal1-released-4lane: metal1-copy
	@runs=$$(git ls-tree -r --name-only $(METAL1_RELEASE) tests/cases \
	    | sed -n 's|^tests/cases/\([^/]*\)/script.hex$$|\1|p' | grep '_4lane$$'); \
	test -n "$$runs" || { echo "FAIL: no released four-lane cases at $(METAL1_RELEASE)"; exit 1; }; \
	logs=$(METAL1_COPY)/$(METAL1_BENCH_4LANE)/logs; rm -rf $$logs; \
	$(call metal1_bench,$(METAL1_COPY),bench BENCH_DIR=$(METAL1_BENCH_4LANE) BENCH_RUNS="$$(echo $$runs)" \
	    BENCH_DEFINES="$(METAL1_DEFINES_4LANE)") > $(METAL1_COPY)/released_4lane.log 2>&1; \
	$(call metal1_released_judge,$(METAL1_CHANGED_4LANE),$$logs,four-lane )

include eco/metal1/mutants.mk
