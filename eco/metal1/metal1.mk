# ==============================================================================
# metal1.mk  -  metal revision 1 of release 1.4, ERROR write-one-to-clear
# ==============================================================================
# Included by the top Makefile after BUILD is set. The change is a patch on the
# release commit, which is built and simulated in a copy of its own, so the
# main RTL and the released cases stay as they are.

METAL1_RELEASE    := 4fd068f882053c3c6e872eb118dcfd39e993f313
METAL1_PATCH      ?= eco/metal1/ctb_metal1.patch
METAL1_MUTANTS    ?= $(sort $(wildcard eco/metal1/mutants/*.patch))
METAL1_COPY       := $(BUILD)/eco/metal1
METAL1_MUTANT_DIR := $(BUILD)/eco/metal1_mutants
METAL1_DESIGN     := designs/ctb_metal1.json
METAL1_JOBS       ?= 4
# Runs of the cases that the patch adds
METAL1_NEW_RUNS   := errors_clear

# Released runs whose result changes at metal revision 1, each with its cause
# and the one failure that its log must hold
METAL1_CHANGED                 := ring_reset_rev0
METAL1_CAUSE_ring_reset_rev0   := REVISION reads 0x00000101, the case expects metal revision 0
METAL1_FAILURE_ring_reset_rev0 := ring frame 0x810600000101, expected 0x810600000100 under mask 0xffffffff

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

# Runs and defines of the copy's design file, for the shell
metal1_design_runs    = python3 -c 'import json; bench = json.load(open("$(METAL1_COPY)/$(METAL1_DESIGN)"))["bench"]; \
                        print(" ".join(arg[6:] for arg in bench["plusargs"] if arg.startswith("+test=")))'
metal1_design_defines = python3 -c 'import json; bench = json.load(open("$(METAL1_COPY)/$(METAL1_DESIGN)"))["bench"]; \
                        print(" ".join(f"{name}={value}" for name, value in bench["defines"].items()))'

.PHONY: metal1-copy metal1-bench metal1-released metal1-mutants

# ------------------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------------------
# The testbench and every released case must come out of the patch unchanged.
metal1-copy: $(BUILD)/eco/metal1.ok

$(BUILD)/eco/metal1.ok: $(METAL1_PATCH) eco/metal1/metal1.mk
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
	@cd $(METAL1_COPY) && python3 model/gen_cases.py --metal-rev 1 --out build/cases > build_cases.log 2>&1 \
	    || (tail -20 build_cases.log; echo "FAIL: the copy's model cannot write its cases"; exit 1)
	@status=0; for folder in $(METAL1_COPY)/build/cases/*; do \
	    run=$$(basename $$folder); \
	    for file in script records bins; do \
	        tail -n +2 $$folder/$$file.hex > $$folder/$$file.written; \
	        tail -n +2 $(METAL1_COPY)/tests/cases/$$run/$$file.hex > $$folder/$$file.patched 2>/dev/null; \
	        cmp -s $$folder/$$file.written $$folder/$$file.patched \
	            || { echo "FAIL: tests/cases/$$run/$$file.hex is not what the model writes"; status=1; }; \
	    done; \
	    echo "case $$run as the model writes it"; \
	done; exit $$status
	@runs="$$($(metal1_design_runs))"; defines="$$($(metal1_design_defines))"; \
	test -n "$$runs" || { echo "FAIL: $(METAL1_DESIGN) lists no runs"; exit 1; }; \
	case " $$defines " in *" CTB_METAL_REV=1 "*) ;; *) echo "FAIL: $(METAL1_DESIGN) does not set CTB_METAL_REV=1"; exit 1;; esac; \
	echo "$$(echo $$runs | wc -w) runs at $$defines"; \
	$(call metal1_bench,$(METAL1_COPY),bench BENCH_RUNS="$$runs" BENCH_DEFINES="$$defines")

# ------------------------------------------------------------------------------
# Released cases
# ------------------------------------------------------------------------------
# Every three-lane case of the release at metal revision 1. A run passes, or
# is listed in METAL1_CHANGED and fails with exactly its listed failure.
metal1-released: metal1-copy
	@runs=$$(git ls-tree -r --name-only $(METAL1_RELEASE) tests/cases \
	    | sed -n 's|^tests/cases/\([^/]*\)/script.hex$$|\1|p' | grep -v '_[0-9]lane$$'); \
	test -n "$$runs" || { echo "FAIL: no released cases at $(METAL1_RELEASE)"; exit 1; }; \
	logs=$(METAL1_COPY)/build/bench/logs; rm -rf $$logs; \
	$(call metal1_bench,$(METAL1_COPY),bench BENCH_RUNS="$$(echo $$runs)" BENCH_DEFINES=CTB_METAL_REV=1) \
	    > $(METAL1_COPY)/released.log 2>&1; \
	status=0; count=0; \
	for run in $$runs; do \
	    count=$$((count + 1)); expected=; cause=; \
	    $(foreach changed,$(METAL1_CHANGED),[ $$run = $(changed) ] \
	        && expected='$(METAL1_FAILURE_$(changed))' && cause='$(METAL1_CAUSE_$(changed))';) \
	    verdict=$$($(call metal1_verdict,$$logs/$$run.log)); \
	    failures=$$($(call metal1_failures,$$logs/$$run.log)); \
	    if [ -z "$$expected" ] && [ "$$verdict" = "BENCH PASS" ]; then \
	        echo "pass     $$run"; \
	    elif [ -z "$$expected" ]; then \
	        echo "FAIL     $$run: $${failures:-$$verdict}" | head -3; status=1; \
	    elif [ "$$verdict" = "BENCH FAIL" ] && [ "$$failures" = "$$expected" ]; then \
	        echo "differs  $$run: $$cause ($$failures)"; \
	    else \
	        echo "FAIL     $$run: listed as changed ($$cause), but gives $${failures:-$$verdict}" | head -3; status=1; \
	    fi; \
	done; \
	echo "$$count released runs at metal revision 1, $(words $(METAL1_CHANGED)) changed as listed"; \
	exit $$status

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------
# Each mutant patch applies to the copy's RTL and must fail a new run. A
# mutant that cannot be applied or built fails the target like a survivor.
metal1-mutants: metal1-copy
	@test -n "$(METAL1_MUTANTS)" || (echo "FAIL: no mutants in eco/metal1/mutants"; exit 1)
	@$(call metal1_bench,$(METAL1_COPY),bench BENCH_RUNS="$(METAL1_NEW_RUNS)" BENCH_DEFINES=CTB_METAL_REV=1) \
	    > $(METAL1_COPY)/mutants_base.log 2>&1 \
	    || (cat $(METAL1_COPY)/mutants_base.log; echo "FAIL: the new runs fail without a mutant"; exit 1)
	@status=0; killed=0; survivors=; \
	for patch in $(METAL1_MUTANTS); do \
	    name=$$(basename $$patch .patch); dir=$(METAL1_MUTANT_DIR)/$$name; \
	    rm -rf $$dir; mkdir -p $$dir; cp -r $(METAL1_COPY)/rtl $$dir/rtl; \
	    for item in design.json models tb tests tools; do ln -s $(abspath $(METAL1_COPY))/$$item $$dir/$$item; done; \
	    if ! patch -p1 -s -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	        echo "FAIL     $$name: the patch does not apply"; status=1; continue; \
	    fi; \
	    if ! $(call metal1_bench,$$dir,bench-build BENCH_DEFINES=CTB_METAL_REV=1) > $$dir/build.log 2>&1; then \
	        echo "FAIL     $$name: does not build"; status=1; continue; \
	    fi; \
	    $(call metal1_bench,$$dir,bench BENCH_RUNS="$(METAL1_NEW_RUNS)" BENCH_DEFINES=CTB_METAL_REV=1) \
	        > $$dir/bench.log 2>&1; \
	    by=; broken=; \
	    for run in $(METAL1_NEW_RUNS); do \
	        verdict=$$($(call metal1_verdict,$$dir/build/bench/logs/$$run.log)); \
	        if [ "$$verdict" = "BENCH FAIL" ]; then \
	            by="$$run: $$($(call metal1_failures,$$dir/build/bench/logs/$$run.log) | head -1)"; break; \
	        elif [ "$$verdict" != "BENCH PASS" ]; then \
	            broken=$$run; \
	        fi; \
	    done; \
	    if [ -n "$$by" ]; then \
	        killed=$$((killed + 1)); echo "killed   $$name by $$by"; \
	    elif [ -n "$$broken" ]; then \
	        echo "FAIL     $$name: run $$broken ended without a verdict"; status=1; \
	    else \
	        survivors="$$survivors $$name"; echo "SURVIVED $$name"; status=1; \
	    fi; \
	done; \
	echo "$$killed of $(words $(METAL1_MUTANTS)) mutants killed$${survivors:+, survivors:$$survivors}"; \
	exit $$status
