# ==============================================================================
# eco.mk  -  metal-only change stage on a released layout
# ==============================================================================
# Included by the top Makefile after tools/tools.mk, which names the layout
# tool, and after BUILD, ASAP7 and CELL_LEFS are set.
#   make eco-start                  release checkout, built, held to its record
#   make eco-trial                  the change flow/eco/$(ECO_NAME).txt, to GDS
#   make eco-change                 any change, named by the variables below
#   make eco-check                  revision nets of the configurations and trial
#   make eco-record ECO_COMMIT=C    digests of the release build, into the record
# A change is named by its record, change file, checkout and variant; the
# defaults are those of release 1.4's trial.
ECO_RECORD      ?= flow/eco/start_ctb.toml
ECO_NAME        ?= trial_metal1
ECO_CHANGE      ?= flow/eco/$(ECO_NAME).txt
ECO_START       ?= $(BUILD)/eco/start
ECO_VARIANT     ?= eco_$(ECO_NAME)
ECO_THREADS     ?= 4

# Design file and synthesis of the trial, in the checkout
ECO_DESIGN      ?= designs/ctb_metal1.json
ECO_SYNTH_DIR   ?= build/synth_metal1

eco_record_key   = $(shell sed -n 's/^$(1) *= *"\(.*\)"/\1/p' $(ECO_RECORD) 2>/dev/null)
ECO_RELEASE     := $(call eco_record_key,release)
ECO_TARGET      := $(call eco_record_key,target)
ECO_MAKE_ARGS   := $(call eco_record_key,make_args)
ECO_FLOW        := $(or $(call eco_record_key,flow),first)

ECO_STAMP       := $(BUILD)/eco/$(notdir $(basename $(ECO_RECORD))).ok
ECO_START_DEF   := $(ECO_START)/$(call eco_record_key,routed_def)
ECO_START_GDS   := $(ECO_START)/$(call eco_record_key,final_gds)
ECO_START_DIR   := $(patsubst %/,%,$(dir $(ECO_START_DEF)))
ECO_FLOW_WORK   := $(patsubst %/results/asap7/ctb/base,%,$(ECO_START_DIR))
ECO_RESULTS     := $(ECO_FLOW_WORK)/results/asap7/ctb/$(ECO_VARIANT)
ECO_WORK        := $(BUILD)/eco/$(ECO_NAME)

ECO_TECH_LEF    := $(ASAP7)/lef/asap7_tech_1x_201209.lef
ECO_LEF_ARGS     = --tech-lef $(ECO_TECH_LEF) --lef $(CELL_LEFS)
ECO_LAYERS       = $(shell sed -n 's/#.*//; s/^layers *//p' $(ECO_CHANGE))
ECO_MIN_LAYER    = $(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' $(ECO_START)/flow/config.mk)

# The checkout is built by its own Makefile, with none of this call's variables.
eco_checkout_make = unset MAKEFLAGS MFLAGS MAKEOVERRIDES; $(MAKE) --no-print-directory -C $(ECO_START) $(ECO_MAKE_ARGS)

# The final report and GDS steps run with the make arguments, settings and
# folders of the start's own configuration, as the release defines them
# (flow/eco/checkout.mk).
eco_checkout_flow = unset MAKEFLAGS MFLAGS MAKEOVERRIDES; $(MAKE) --no-print-directory -C $(ECO_START) $(ECO_MAKE_ARGS) \
                    -f Makefile -f $(CURDIR)/flow/eco/checkout.mk eco-flow-$(ECO_FLOW)

.PHONY: eco-start eco-trial eco-change eco-check eco-record

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------
# The release is rebuilt in a checkout of its own, which stays at the release
# commit however the project moves on, and must agree with the record.
eco-start: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_RECORD) scripts/eco_digest.py scripts/eco_def.py
	@test -n "$(ECO_RELEASE)" -a -n "$(ECO_TARGET)" || (echo "FAIL: $(ECO_RECORD) names no release or target"; exit 1)
	@mkdir -p $(BUILD)/eco
	test -d $(ECO_START)/.git || git clone -q $(CURDIR) $(ECO_START)
	git -C $(ECO_START) fetch -q $(CURDIR)
	git -C $(ECO_START) checkout -q --detach $(ECO_RELEASE)
	$(eco_checkout_make) $(ECO_TARGET) THREADS=$(ECO_THREADS) > $(ECO_STAMP:.ok=.log) 2>&1 \
	    || (tail -20 $(ECO_STAMP:.ok=.log); exit 1)
	python3 scripts/eco_digest.py check --record $(ECO_RECORD) --def $(ECO_START_DEF) --gds $(ECO_START_GDS) \
	    --commit $$(git -C $(ECO_START) rev-parse HEAD)
	touch $@

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------
# The start is held to its record again, then the change is planned, routed in
# a session where every other net is fixed metal, and spliced into the start
# DEF. The flow's final report and GDS steps run on the result as a variant of
# the checkout's flow, and the result must keep every cell, place, fill and
# layer of the start but those of the change.
ECO_SESSION = CTB_ECO_LEFS="$(ECO_TECH_LEF) $(CELL_LEFS)" $(LAYPNR) -exit -no_init -threads $(ECO_THREADS)

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMP) $(ECO_CHANGE) flow/eco/checkout.mk scripts/eco_splice.py scripts/eco_def.py \
                            flow/scripts/eco_route.tcl flow/scripts/eco_database.tcl
	@test -n "$(ECO_LAYERS)" || (echo "FAIL: $(ECO_CHANGE) has no layers line"; exit 1)
	@rm -rf $(ECO_WORK) $(ECO_RESULTS)
	@mkdir -p $(ECO_WORK) $(ECO_RESULTS)
	@date +%s > $(ECO_WORK)/started
	python3 scripts/eco_digest.py check --record $(ECO_RECORD) --def $(ECO_START_DEF) --gds $(ECO_START_GDS) \
	    --commit $$(git -C $(ECO_START) rev-parse HEAD)
	python3 scripts/eco_splice.py plan --change $(ECO_CHANGE) --def $(ECO_START_DEF) $(ECO_LEF_ARGS) \
	    --out $(ECO_WORK)/plan.tcl
	CTB_ECO_DEF=$(ECO_START_DEF) CTB_ECO_PLAN=$(ECO_WORK)/plan.tcl CTB_ECO_ROUTED=$(ECO_WORK)/routed.def \
	    CTB_ECO_MIN_LAYER=$(ECO_MIN_LAYER) CTB_ECO_DRC=$(ECO_WORK)/route_drc.rpt \
	    $(ECO_SESSION) flow/scripts/eco_route.tcl > $(ECO_WORK)/route.log 2>&1 \
	    || (tail -20 $(ECO_WORK)/route.log; exit 1)
	@grep -E "^(break|make|held|changed|router|revision)" $(ECO_WORK)/route.log
	python3 scripts/eco_splice.py splice --change $(ECO_CHANGE) --def $(ECO_START_DEF) $(ECO_LEF_ARGS) \
	    --routed $(ECO_WORK)/routed.def --out $(ECO_WORK)/eco.def
	CTB_ECO_DEF=$(ECO_WORK)/eco.def CTB_ECO_DB=$(ECO_RESULTS)/6_1_fill.odb \
	    $(ECO_SESSION) flow/scripts/eco_database.tcl > $(ECO_WORK)/database.log 2>&1 \
	    || (tail -20 $(ECO_WORK)/database.log; exit 1)
	cp $(ECO_START_DIR)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START_DIR)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(eco_checkout_flow) ECO_FLOW_STEPS="do-6_report do-gds" FLOW_VARIANT=$(ECO_VARIANT) THREADS=$(ECO_THREADS) \
	    > $(ECO_WORK)/flow.log 2>&1 || (tail -20 $(ECO_WORK)/flow.log; exit 1)
	python3 scripts/eco_digest.py check --record $(ECO_RECORD) --def $(ECO_RESULTS)/6_final.def \
	    --gds $(ECO_RESULTS)/6_final.gds --free-between $(ECO_LAYERS) --tech-lef $(ECO_TECH_LEF)
	@echo "eco stage $(ECO_NAME): $$(( $$(date +%s) - $$(cat $(ECO_WORK)/started) )) s" | tee $(ECO_WORK)/time.txt

# The checkout's synthesis at the new metal revision, from its own design file
$(ECO_START)/$(ECO_SYNTH_DIR)/ctb.v: $(ECO_STAMP)
	$(eco_checkout_make) synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR) THREADS=$(ECO_THREADS) \
	    > $(BUILD)/eco/synth.log 2>&1 || (tail -20 $(BUILD)/eco/synth.log; exit 1)

eco-trial: $(ECO_RESULTS)/6_final.gds $(ECO_START)/$(ECO_SYNTH_DIR)/ctb.v

eco-change: $(ECO_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Revision nets
# ------------------------------------------------------------------------------
# Each metal revision bit's net must stay on M1 to M3 in every configuration,
# and in the trial.
ECO_CHECKED ?= $(foreach work,flow east 1ghz 4lane,$(BUILD)/$(work)/results/asap7/ctb/base/6_final.def) \
               $(ECO_RESULTS)/6_final.def

eco-check:
	@status=0; for def in $(ECO_CHECKED); do \
	    python3 scripts/net_layers.py $$def --tech-lef $(ECO_TECH_LEF) --top M3 || status=1; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Paths through a change's spares
# ------------------------------------------------------------------------------
# $(call eco_paths,DB,CORNER,MODE,SPARES,WORK[,SDC]) times every path through
# the spares of a change in one corner and mode (scripts/eco_paths.tcl), with
# the mode's constraints or the configuration's own SDC.
eco_paths = CTB_PATHS_DB=$(1) CTB_PATHS_LIBS='$(call corner_libs,$(2))' CTB_PATHS_SDC=$(or $(6),constraints/ctb_$(3).sdc) \
            CTB_PATHS_CORNER=$(2) CTB_PATHS_MODE=$(3) CTB_PATHS_SPARES='$(4)' CTB_PATHS_WORK=$(5) \
            CTB_SET_RC=$(ASAP7)/setRC.tcl CTB_RC_RULES=$(ASAP7)/rcx_patterns.rules \
            $(LAYPNR) -exit -no_init -threads $(THREADS) scripts/eco_paths.tcl

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
# Run at a release, on a build of the release commit: the first revision by
# default, another configuration with its ECO_RECORD_FLOW, ECO_RECORD_ARGS,
# folder and target.
ECO_COMMIT        ?= HEAD
ECO_RECORD_FROM   ?= $(FLOW_WORK)
ECO_RECORD_NAME   ?= $(FLOW_WORK)
ECO_RECORD_FLOW   ?= first
ECO_RECORD_TARGET ?= final
ECO_RECORD_TITLE  ?= first revision
ECO_RECORD_CHAINS ?= $(FLOW_WORK)/results/asap7/ctb/base/scan_chains_cts.txt
ECO_RECORD_ARGS   ?=
# base for a start; a metal revision's result is its variant, recorded with
# its wiring (ECO_RECORD_EXTRA=--routing)
ECO_RECORD_VARIANT ?= base
ECO_RECORD_EXTRA  ?=

eco-record:
	python3 scripts/eco_digest.py record --commit $$(git rev-parse $(ECO_COMMIT)) --configuration "$(ECO_RECORD_TITLE)" \
	    --target $(ECO_RECORD_TARGET) --make-args "$(ECO_RECORD_ARGS)" --flow $(ECO_RECORD_FLOW) \
	    --chains $(ECO_RECORD_CHAINS) $(ECO_RECORD_EXTRA) \
	    --def $(ECO_RECORD_FROM)/results/asap7/ctb/$(ECO_RECORD_VARIANT)/6_final.def \
	    --gds $(ECO_RECORD_FROM)/results/asap7/ctb/$(ECO_RECORD_VARIANT)/6_final.gds \
	    --lyt $(ECO_RECORD_FROM)/objects/asap7/ctb/base/klayout.lyt \
	    --def-name $(ECO_RECORD_NAME)/results/asap7/ctb/$(ECO_RECORD_VARIANT)/6_final.def \
	    --gds-name $(ECO_RECORD_NAME)/results/asap7/ctb/$(ECO_RECORD_VARIANT)/6_final.gds --out $(ECO_RECORD)
