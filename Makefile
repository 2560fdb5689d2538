# ==============================================================================
# Makefile  -  ctb build from synthesis to GDS and sign-off
# ==============================================================================
# The tools behind these targets are in tools/ (tools.mk and README.rst).

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
DESIGN_JSON    ?= design.json
THREADS        ?= 8
# The frozen outline of flow/config.mk; CORE_SIZE= derives it again.
CORE_SIZE      ?= $(shell sed -n 's/^export CTB_CORE_SIZE *= *//p' flow/config.mk)
export FLOW_HOME ?= /opt/orfs/flow

BUILD          := build
SYNTH_DIR      := $(BUILD)/synth
FLOW_WORK      ?= $(BUILD)/flow
FLOW_CONFIG    := flow/config.mk
FLOW_SDC       := constraints/ctb_flow.sdc
FUNC_SDC       := constraints/ctb_func.sdc
CHECK_DIR      := $(BUILD)/checks
SIGNOFF_CONFIG := signoff/ctb.toml
EARLY_NAME     := early
# Cells, taps and macros over the core at global placement, in percent
START_UTILIZATION := --min 48 --max 52
GRADE_SDC      := $(wildcard constraints/ctb_[0-9]*.sdc)
# The timing model writer leaves out a full adder's path from its carry to its
# sum, which the flat timer takes, so every configuration is synthesized
# without full adders: the grade's model otherwise gave a hold check at
# cu_valid 4.4 ps short.
SYNTH_DONT_USE := FAx1_ASAP7*
SDC_FILES      := $(filter-out $(GRADE_SDC),$(wildcard constraints/*.sdc))

# A grade of the first revision (make GRADE=1ghz ...) has the first revision's
# outline, pins and macros, and builds from its own constraints and flow
# settings into folders of its own.
GRADE          ?=
ifneq ($(GRADE),)
SYNTH_DIR      := $(BUILD)/synth_$(GRADE)
GRADE_WORK     ?= $(BUILD)/$(GRADE)
FLOW_WORK      := $(GRADE_WORK)
FLOW_CONFIG    := flow/config_$(GRADE).mk
FLOW_SDC       := constraints/ctb_$(GRADE)_flow.sdc
FUNC_SDC       := constraints/ctb_$(GRADE)_func.sdc
CHECK_DIR      := $(BUILD)/checks_$(GRADE)
SIGNOFF_CONFIG := signoff/ctb_$(GRADE).toml
EARLY_NAME     := early_$(GRADE)
START_UTILIZATION := --min 48 --max 56
SDC_FILES      := $(filter-out constraints/ctb_func.sdc constraints/ctb_flow.sdc $(GRADE_SDC),$(SDC_FILES)) \
                  $(filter constraints/ctb_$(GRADE)_%,$(GRADE_SDC))
VIEW_OUT       := $(BUILD)/views/$(GRADE)
VIEW_NAME      := $(GRADE) grade
$(if $(wildcard $(FLOW_CONFIG)),,$(error no flow settings for grade $(GRADE): $(FLOW_CONFIG)))
endif

# The four-lane derivative (make GRADE=4lane ...) builds the same RTL at four
# lanes from its own design file, with the first revision's constraints, and
# has an outline, macros and pins of its own.
ifeq ($(GRADE),4lane)
DESIGN_JSON    := designs/ctb_4lane.json
FLOW_SDC       := constraints/ctb_flow.sdc
FUNC_SDC       := constraints/ctb_func.sdc
SDC_FILES      := $(filter-out $(GRADE_SDC),$(wildcard constraints/*.sdc))
CORE_SIZE      := $(shell sed -n 's/^export CTB_CORE_SIZE *= *//p' flow/config_4lane.mk)
FLOORPLAN_ARGS := --no-strip
BIN_ORDER      := flow/pins/bin_order_4lane.txt
START_UTILIZATION := --min 48 --max 52
VIEW_NAME      := four-lane derivative
endif

FLOW_RESULTS   := $(CURDIR)/$(FLOW_WORK)/results/asap7/ctb/base
EAST_WORK      := $(BUILD)/east
EAST_RESULTS   := $(CURDIR)/$(EAST_WORK)/results/asap7/ctb/base
FLOORPLAN_DATA := $(FLOW_WORK)/floorplan
SIGNOFF_DIR    := $(BUILD)/signoff
CI_STAGE       := 3_3_place_gp

# DFFHQx4 has no scan twin, and only rising-edge flops are wanted.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL* SDFL*

RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_DEFINES    := $(shell python3 -c 'import json; print(" ".join(f"{k}={v}" for k, v in (json.load(open("$(DESIGN_JSON)")).get("defines") or {}).items()))' 2>/dev/null)
FLOORPLAN_HOOKS := floorplan_pre floorplan_post pins scan_swap macros pdn scan_stitch spares
BIN_ORDER      ?= flow/pins/bin_order.txt
FLOW_SCRIPTS   := $(FLOORPLAN_HOOKS:%=flow/scripts/%.tcl) $(BIN_ORDER)
CTS_HOOKS      := $(addprefix flow/scripts/,cts_pre.tcl cts_post.tcl macro_clocks.tcl scan_restitch.tcl)
FINAL_HOOKS    := flow/scripts/final_pre.tcl
ASAP7          := $(FLOW_HOME)/platforms/asap7
CELL_LEFS      := $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(ASAP7)/lef/fakeregfile_128x64.lef $(ASAP7)/lef/fakeram7_256x32.lef
# Insertion and skew limits of the core clock, in ps, and the clocks measured
CLOCK_LIMITS   ?= 350 80
CLOCK_NAMES    ?= clk

# $(call corner_libs,SS|TT|FF): every flavour's cells, and the SRAMs' typical views
corner_libs     = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib, \
                    $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group))) \
                  $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib $(ASAP7)/lib/NLDM/fakeram7_256x32.lib

include tools/tools.mk

# Hand-off views of the first revision by default
VIEW_OUT       ?= $(BUILD)/views/first
include tools/views.mk
include tools/eco.mk
include eco/metal1/metal1.mk

.PHONY: synth floorplan place cts route final east east-place east-cts east-route restart-cts restart-route restart-final checks \
        clock-check cts-clock-check layout-check scan-check east-checks east-clock-check \
        east-cts-clock-check east-layout-check east-scan-check spare-figures east-spare-figures pin-check pin-check-1ghz pin-check-release pin-check-4lane pin-table-4lane views-east picture signoff ci ci-place ci-equiv ci-early ci-east-early ci-scan model \
        clean check-design FORCE
.DEFAULT_GOAL := final

check-design:
	@test -n "$(RTL_FILES)" || (echo "no RTL: $(DESIGN_JSON) is missing or lists no files"; exit 1)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: check-design $(SYNTH_DIR)/ctb.v

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
$(FLOORPLAN_DATA).tcl: $(SYNTH_DIR)/ctb.v flow/floorplan.py $(FLOW_CONFIG) flow/config.mk
	@mkdir -p $(FLOW_WORK)
	python3 flow/floorplan.py --netlist $< --lef $(CELL_LEFS) $(if $(strip $(CORE_SIZE)),--core $(CORE_SIZE)) \
	    $(FLOORPLAN_ARGS) --make $(FLOORPLAN_DATA).mk --tcl $@

# The flow takes the netlist as its own synthesis result, and is told never to
# remake it. A new netlist, SDC, floorplan or placement script therefore clears
# its results, so that it starts again from the floorplan.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/ctb.v $(SDC_FILES) $(FLOW_SCRIPTS) $(FLOORPLAN_DATA).tcl
	rm -rf $(FLOW_RESULTS)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_RESULTS)/1_2_yosys.v

floorplan: check-design flow-floorplan $(FLOW_RESULTS)/2_floorplan.def

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Global placement, detailed placement, then timing repair on the placed
# design, with a DEF of each and the timing at the slow corner.
PLACE_STAGES := 3_3_place_gp 3_5_place_dp 3_6_place_repair_timing

place: check-design flow-place_repair_timing $(foreach stage,$(PLACE_STAGES),$(FLOW_RESULTS)/$(stage).def)
	$(foreach stage,$(PLACE_STAGES),$(call flow_run,report_timing,$(stage)) &&) true

# ------------------------------------------------------------------------------
# Clock tree, routing and final report
# ------------------------------------------------------------------------------
# Each stage starts again when the stage before it or one of its own hooks is
# newer. The clock tree also follows the tree builder's options, which
# tools/tools.mk holds. A changed setting in flow/config.mk takes effect from the
# stage that is restarted by hand (make restart-cts, restart-route or
# restart-final).
# $(call later_stages,RESULTS,START,FLOW) gives a revision's clock tree,
# routing and final stages, from the START file on, run by the FLOW call.
define later_stages
$(1)/4_cts.odb: $(2) $(CTS_HOOKS) $(FLOW_WORK)/cts_args.txt
	$$($(3)) clean_cts
	$$($(3)) cts

$(1)/5_route.odb: $(1)/4_cts.odb
	$$($(3)) clean_route
	$$($(3)) route

$(1)/6_final.gds: $(1)/5_route.odb $(FINAL_HOOKS)
	$$($(3)) clean_finish
	$$($(3)) finish
endef

$(eval $(call later_stages,$(FLOW_RESULTS),$(FLOW_RESULTS)/1_2_yosys.v,FLOW_MAKE))

cts: check-design $(FLOW_RESULTS)/4_cts.odb
	$(call flow_run,report_timing,4_cts)

route: check-design $(FLOW_RESULTS)/5_route.odb

final: check-design $(FLOW_RESULTS)/6_final.gds

restart-cts restart-route restart-final:
	$(FLOW_MAKE) clean_$(subst restart-,,$(subst final,finish,$@))

# ------------------------------------------------------------------------------
# Second revision
# ------------------------------------------------------------------------------
# A scripted change of the first revision's database after scan stitching and
# global placement: new outline, east pins and grid, the cells placed again,
# then the flow's later stages with the first revision's settings.
EAST_STAGES := $(addprefix $(EAST_RESULTS)/,3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc \
               4_1_cts.odb 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc \
               6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.sdc 6_final.spef)

$(FLOW_RESULTS)/3_3_place_gp.odb: | flow-3_3_place_gp

$(EAST_RESULTS)/3_0_start.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	rm -rf $(EAST_RESULTS)
	mkdir -p $(EAST_RESULTS)
	cp $< $@
	cp $(FLOW_RESULTS)/2_floorplan.sdc $(EAST_RESULTS)/2_floorplan.sdc

$(EAST_RESULTS)/3_3_place_gp.odb: $(EAST_RESULTS)/3_0_start.odb flow/scripts/east_outline.tcl flow/config_east.mk \
                                  flow/scripts/pdn.tcl flow/scripts/spares.tcl
	rm -f $(EAST_STAGES)
	$(EAST_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/east_outline.tcl RUN_LOG_NAME_STEM=3_3_east_outline

$(EAST_RESULTS)/3_place.odb: $(EAST_RESULTS)/3_3_place_gp.odb
	$(EAST_MAKE) place

$(eval $(call later_stages,$(EAST_RESULTS),$(EAST_RESULTS)/3_place.odb,EAST_MAKE))

east-place: check-design $(EAST_RESULTS)/3_place.odb
east-cts: check-design $(EAST_RESULTS)/4_cts.odb
east-route: check-design $(EAST_RESULTS)/5_route.odb
east: check-design $(EAST_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Checks of the layout
# ------------------------------------------------------------------------------
# What the sign-off command does not measure: insertion and skew over every
# clock sink, utilization, SLVT share, the pin coordinates of each edge, and
# the scan chains of the routed netlist. The second revision's checks have the
# same names with east- in front, and write to their own folder.
EAST_CHECK_DIR    := $(BUILD)/checks_east
# Cells, taps and macros over the narrower core at global placement, in percent
EAST_UTILIZATION  := --min 51 --max 56

# $(call layout_figures,RESULTS,WORK,PLACED_BAND)
layout_figures = @mkdir -p $(2); \
                 python3 scripts/layout_figures.py utilization $(1)/$(CI_STAGE).def --lef $(CELL_LEFS) $(3) && \
                 python3 scripts/layout_figures.py utilization $(1)/6_final.def --lef $(CELL_LEFS) && \
                 python3 scripts/layout_figures.py vt-share $(1)/6_final.def --max 32 && \
                 python3 scripts/layout_figures.py pins $(1)/6_final.def --out $(2)/pins.tsv

# $(call scan_final,RESULTS,CHAINS,WORK) flushes every chain of a routed
# netlist along the chain file CHAINS.
scan_final = $(MAKE) --no-print-directory -f tools/scan.mk scan-check SCAN_NETLIST=$(1)/6_final.v \
             SCAN_CHAINS=$(2) SCAN_DIR=$(3)

# The first revision and the grade are stitched again after the clock tree
# when CTB_SCAN_RESTITCH is set, and then hold the chains in scan_chains_cts.txt.
# The second revision keeps the first revision's chains of global placement.
routed_chains = $$(test -f $(1)/scan_chains_cts.txt && echo $(1)/scan_chains_cts.txt || echo $(1)/scan_chains.txt)

clock-check: $(FLOW_RESULTS)/6_final.gds
	$(call clock_check,$(FLOW_RESULTS),6_final,extract,$(CHECK_DIR))

cts-clock-check: $(FLOW_RESULTS)/4_cts.odb
	$(call clock_check,$(FLOW_RESULTS),4_cts,placement,$(CHECK_DIR))

layout-check: $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/$(CI_STAGE).def
	$(call layout_figures,$(FLOW_RESULTS),$(CHECK_DIR),$(START_UTILIZATION))

scan-check: $(FLOW_RESULTS)/6_final.gds
	$(call scan_final,$(FLOW_RESULTS),$(call routed_chains,$(FLOW_RESULTS)),$(BUILD)/scan/final$(if $(GRADE),_$(GRADE)))

east-clock-check: $(EAST_RESULTS)/6_final.gds
	$(call clock_check,$(EAST_RESULTS),6_final,extract,$(EAST_CHECK_DIR))

east-cts-clock-check: $(EAST_RESULTS)/4_cts.odb
	$(call clock_check,$(EAST_RESULTS),4_cts,placement,$(EAST_CHECK_DIR))

east-layout-check: $(EAST_RESULTS)/6_final.gds $(EAST_RESULTS)/6_final.def $(EAST_RESULTS)/$(CI_STAGE).def
	$(call layout_figures,$(EAST_RESULTS),$(EAST_CHECK_DIR),$(EAST_UTILIZATION))

east-scan-check: $(EAST_RESULTS)/6_final.gds
	$(call scan_final,$(EAST_RESULTS),$(FLOW_RESULTS)/scan_chains.txt,$(BUILD)/scan/east)

# North, south and west pins of both revisions alike, east pins in order at
# their heights
pin-check: $(FLOW_RESULTS)/6_final.def $(EAST_RESULTS)/6_final.def
	python3 scripts/pin_compare.py $^

# Every pin of the 1 GHz grade as in the first revision, on all four edges
GRADE_1GHZ_RESULTS := $(CURDIR)/$(BUILD)/1ghz/results/asap7/ctb/base

pin-check-1ghz: $(FLOW_RESULTS)/6_final.def $(GRADE_1GHZ_RESULTS)/6_final.def
	python3 scripts/pin_compare.py --same $^

# Every pin of each configuration as in release 1.1 (commit ce16843), whose
# pins tests/fixtures/release_1.1 holds
RELEASE_PINS := tests/fixtures/release_1.1

pin-check-release: $(FLOW_RESULTS)/6_final.def $(EAST_RESULTS)/6_final.def $(GRADE_1GHZ_RESULTS)/6_final.def
	python3 scripts/pin_compare.py --same $(RELEASE_PINS)/first_pins.def $(FLOW_RESULTS)/6_final.def
	python3 scripts/pin_compare.py --same $(RELEASE_PINS)/east_pins.def $(EAST_RESULTS)/6_final.def
	python3 scripts/pin_compare.py --same $(RELEASE_PINS)/1ghz_pins.def $(GRADE_1GHZ_RESULTS)/6_final.def

# Every pin of the four-lane derivative against its committed pin table
# (views/4lane/ctb_pins.def, written by pin-table-4lane from a routed DEF)
GRADE_4LANE_RESULTS := $(CURDIR)/$(BUILD)/4lane/results/asap7/ctb/base
PINS_4LANE          := views/4lane/ctb_pins.def

pin-check-4lane: $(GRADE_4LANE_RESULTS)/6_final.def
	python3 scripts/pin_compare.py --same $(PINS_4LANE) $<

pin-table-4lane: $(GRADE_4LANE_RESULTS)/6_final.def
	python3 scripts/def_pins.py $< --note "Pins of the four-lane derivative, written by scripts/def_pins.py (make pin-table-4lane) from its routed DEF" --out $(PINS_4LANE)

checks: clock-check layout-check scan-check
east-checks: east-clock-check east-layout-check east-scan-check pin-check

# Spare cells of a saved stage, 6_final unless SPARE_STAGE names another: free
# and used spares by function against the mix and grid of the flow settings,
# their share of the placed cells and area, and the farthest row site from a
# whole cluster. make GRADE=1ghz spare-figures and GRADE=4lane judge the grades.
# The final stage's cluster map and the nearest ungated clock leaf of each
# cluster go with the hand-off views.
SPARE_STAGE ?= 6_final
spare_figures = @mkdir -p $(3); python3 scripts/spare_figures.py $(1) --lef $(CELL_LEFS) --settings $(2) \
                $(if $(filter 6_final,$(SPARE_STAGE)),--map $(3)/spare_clusters.txt \
                --leaves $(3)/spare_clock_leaves.txt)

spare-figures: $(FLOW_RESULTS)/$(SPARE_STAGE).def
	$(call spare_figures,$<,$(FLOW_CONFIG),$(VIEW_OUT))

east-spare-figures: $(EAST_RESULTS)/$(SPARE_STAGE).def
	$(call spare_figures,$<,flow/config_east.mk,$(BUILD)/views/east)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# make views builds the first revision's abstract, timing models, resolved
# constraints and pin table (tools/views.mk); views-east the second's.
views-east:
	$(MAKE) --no-print-directory views VIEW_RESULTS=$(EAST_RESULTS) VIEW_OUT=$(BUILD)/views/east \
	    VIEW_NAME='second revision'

# ------------------------------------------------------------------------------
# Metal revision 1
# ------------------------------------------------------------------------------
# ERROR cleared by a write of 1, made from spare cells on the routed layouts of
# base revision 3: the first and second revisions, the 1 GHz grade and the
# four-lane derivative. Every start is built in one checkout of the commit of
# base revision 3's layouts (flow/eco/base3_*.toml) and held to its record. A
# description of the change in gates for each netlist (eco/metal1/logic*.txt)
# is mapped onto that start's spares by scripts/eco_spares.py as the committed
# change file eco/metal1/base3_NAME.txt. The patched copy of that commit
# (eco/metal1/metal1.mk) holds the RTL, cases and design files that the metal
# revisions' sign-off judges, and their synthesis.
# M1_REVISIONS may name a subset, such as M1_REVISIONS="1ghz 4lane".
.PHONY: metal1-starts metal1-changes metal1-change-check metal1-layouts metal1-layout-records metal1-record metal1-4state \
        metal1-results metal1-synth metal1-synth-one metal1-checks metal1-clock-check metal1-paths metal1-views
M1_START          := $(BUILD)/eco/base3
M1_REVISIONS      ?= first second 1ghz 4lane
M1_VARIANT        := eco_metal1
M1_TITLE_first    := first revision
M1_TITLE_second   := second revision
M1_TITLE_1ghz     := 1 GHz grade
M1_TITLE_4lane    := four-lane derivative
M1_FOLDER_first   := flow
M1_FOLDER_second  := east
M1_FOLDER_1ghz    := 1ghz
M1_FOLDER_4lane   := 4lane
M1_LOGIC_first    := eco/metal1/base3_logic.txt
M1_LOGIC_second   := eco/metal1/base3_logic.txt
M1_LOGIC_1ghz     := eco/metal1/base3_logic_1ghz.txt
M1_LOGIC_4lane    := eco/metal1/base3_logic_4lane.txt
M1_SETTINGS_first := flow/config.mk
M1_SETTINGS_second := flow/config_east.mk
M1_SETTINGS_1ghz  := flow/config_1ghz.mk
M1_SETTINGS_4lane := flow/config_4lane.mk
M1_SDC_first      := constraints/ctb_func.sdc
M1_SDC_second     := constraints/ctb_func.sdc
M1_SDC_1ghz       := constraints/ctb_1ghz_func.sdc
M1_SDC_4lane      := constraints/ctb_func.sdc
m1_record          = flow/eco/base3_$(1).toml
m1_change          = eco/metal1/base3_$(1).txt
m1_key             = $(shell sed -n 's/^$(2) *= *"\(.*\)"/\1/p' $(call m1_record,$(1)))
m1_start           = $(M1_START)/$(call m1_key,$(1),routed_def)
m1_work            = $(M1_START)/build/$(M1_FOLDER_$(1))
m1_results         = $(call m1_work,$(1))/results/asap7/ctb/$(M1_VARIANT)
m1_stage_args      = ECO_NAME=metal1_$(1) ECO_RECORD=$(call m1_record,$(1)) ECO_CHANGE=$(call m1_change,$(1)) \
                     ECO_START=$(M1_START) ECO_VARIANT=$(M1_VARIANT)

# Change files from the starts (their generator; commit what it writes)
m1_spares = python3 scripts/eco_spares.py change --description $(M1_LOGIC_$(1)) --def $(call m1_start,$(1)) \
            --lef $(CELL_LEFS) --chains $(M1_START)/$(call m1_key,$(1),chains) --start-name "$(M1_TITLE_$(1))" \
            --out $(2) --table $(BUILD)/eco/metal1_$(1)_spares.txt

metal1-starts:
	$(foreach revision,$(M1_REVISIONS),$(MAKE) --no-print-directory eco-start $(call m1_stage_args,$(revision)) &&) true

metal1-changes: metal1-starts
	$(foreach revision,$(M1_REVISIONS),$(call m1_spares,$(revision),$(call m1_change,$(revision))) &&) true

# The committed change files are those that the generator writes today.
metal1-change-check: metal1-starts
	@mkdir -p $(BUILD)/eco
	$(foreach revision,$(M1_REVISIONS),$(call m1_spares,$(revision),$(BUILD)/eco/metal1_$(revision).txt) && \
	    cmp $(BUILD)/eco/metal1_$(revision).txt $(call m1_change,$(revision)) &&) true

# The layouts and their chain files
metal1-layouts: metal1-starts
	$(foreach revision,$(M1_REVISIONS),$(MAKE) --no-print-directory eco-change $(call m1_stage_args,$(revision)) && \
	    python3 scripts/eco_spares.py chains --chains $(M1_START)/$(call m1_key,$(revision),chains) \
	        --change $(call m1_change,$(revision)) --out $(call m1_results,$(revision))/scan_chains.txt &&) true

# Each metal revision is held to the record of its first build (flow/eco/
# base3_metal1_*.toml, wiring included), and a result with one wire more on a
# routing layer must fail that check.
m1_layout_record   = flow/eco/base3_metal1_$(1).toml
m1_result_check    = python3 scripts/eco_digest.py check --record $(call m1_layout_record,$(1)) \
                     --def $(2) --gds $(call m1_results,$(1))/6_final.gds

metal1-layout-records:
	@status=0; $(foreach revision,$(M1_REVISIONS), \
	    $(call m1_result_check,$(revision),$(call m1_results,$(revision))/6_final.def) || status=1; \
	    mkdir -p $(BUILD)/eco/faults && cp $(call m1_results,$(revision))/6_final.def $(BUILD)/eco/faults/$(revision).def && \
	    python3 tests/faults/add_shape.py --layer M4 $(BUILD)/eco/faults/$(revision).def && \
	    if $(call m1_result_check,$(revision),$(BUILD)/eco/faults/$(revision).def) > $(BUILD)/eco/faults/$(revision).log; then \
	        echo "FAIL: a wire added on M4 of the $(M1_TITLE_$(revision))'s result passes its record"; status=1; \
	    else echo "fault: $$(grep -m1 FAIL $(BUILD)/eco/faults/$(revision).log)"; fi;) exit $$status

# The record of a metal revision's result, written from its first build
metal1-record:
	$(foreach revision,$(M1_REVISIONS),$(MAKE) --no-print-directory eco-record ECO_COMMIT=$(ECO_COMMIT) \
	    ECO_RECORD=$(call m1_layout_record,$(revision)) ECO_RECORD_FROM=$(call m1_work,$(revision)) \
	    ECO_RECORD_NAME=build/$(M1_FOLDER_$(revision)) ECO_RECORD_VARIANT=$(M1_VARIANT) ECO_RECORD_EXTRA=--routing \
	    ECO_RECORD_FLOW=$(call m1_key,$(revision),flow) ECO_RECORD_TARGET=metal1-layouts \
	    ECO_RECORD_ARGS='$(call m1_key,$(revision),make_args)' \
	    ECO_RECORD_TITLE='$(M1_TITLE_$(revision)) at metal revision 1' \
	    ECO_RECORD_CHAINS=build/$(M1_FOLDER_$(revision))/results/asap7/ctb/$(M1_VARIANT)/scan_chains.txt &&) true

# The copy's four-state bench with the RTL assertions on the runs that the
# change touches, and its reset check from all-X, at three and four lanes
metal1-4state:
	unset MAKEFLAGS MFLAGS MAKEOVERRIDES; $(MAKE) --no-print-directory -C $(METAL1_COPY) -f tools/bench.mk reset-xcheck
	unset MAKEFLAGS MFLAGS MAKEOVERRIDES; $(MAKE) --no-print-directory -C $(METAL1_COPY) -f tools/bench.mk bench-4state \
	    BENCH_RUNS="errors_clear errors ring_reset_base3_rev1" BENCH_DEFINES=CTB_METAL_REV=1
	unset MAKEFLAGS MFLAGS MAKEOVERRIDES; $(MAKE) --no-print-directory -C $(METAL1_COPY) -f tools/bench.mk bench-4state \
	    BENCH_LANES=4 BENCH_RUNS="errors_clear_4lane errors_4lane ring_reset_base3_rev1_4lane" \
	    BENCH_DEFINES="CTB_LANES=4 CTB_METAL_REV=1"

# The patched copy's build holds what its sign-off reads: each start and
# result, the chain files and the views, copied from where they were made.
M1_COPIED        = 6_final.def 6_final.gds 6_final.v 6_final.sdc 6_final.spef 6_final.odb scan_chains.txt
M1_VIEW_FILES    = ctb.lef ctb_SS.lib ctb_TT.lib ctb_FF.lib spare_clusters.txt spare_clock_leaves.txt
M1_TOMLS         = $(foreach revision,$(M1_REVISIONS),signoff/$(M1_CONFIG_$(revision)).toml)

metal1-results:
	$(foreach revision,$(M1_REVISIONS), \
	    mkdir -p $(METAL1_COPY)/build/$(M1_FOLDER_$(revision))/results/asap7/ctb/base \
	             $(METAL1_COPY)/build/$(M1_FOLDER_$(revision))/results/asap7/ctb/$(M1_VARIANT) \
	             $(METAL1_COPY)/build/views/$(M1_VIEWS_$(revision)) $(METAL1_COPY)/views/$(M1_VIEWS_$(revision)) && \
	    cp $(call m1_start,$(revision)) $(METAL1_COPY)/build/$(M1_FOLDER_$(revision))/results/asap7/ctb/base/ && \
	    cp $(addprefix $(call m1_results,$(revision))/,$(M1_COPIED)) \
	        $(METAL1_COPY)/build/$(M1_FOLDER_$(revision))/results/asap7/ctb/$(M1_VARIANT)/ && \
	    cp $(addprefix $(BUILD)/views/$(M1_VIEWS_$(revision))/,$(M1_VIEW_FILES)) $(METAL1_COPY)/build/views/$(M1_VIEWS_$(revision))/ && \
	    cp $(addprefix views/$(M1_VIEWS_$(revision))/,$(M1_VIEW_FILES)) $(METAL1_COPY)/views/$(M1_VIEWS_$(revision))/ &&) \
	cp $(M1_TOMLS) $(METAL1_COPY)/signoff/
	cp tests/faults/add_shape.py $(METAL1_COPY)/tests/faults/

# The patched RTL at metal revision 1, synthesized in the copy with each base
# configuration's make arguments (the grade's period and constraints, the
# derivative's lane count) and design file. The two revisions share one
# netlist, which the second call finds up to date.
M1_DESIGN_first  := designs/ctb_metal1.json
M1_DESIGN_second := designs/ctb_metal1.json
M1_DESIGN_1ghz   := designs/ctb_1ghz_metal1.json
M1_DESIGN_4lane  := designs/ctb_4lane_metal1.json
M1_SYNTH_first   := build/synth_metal1
M1_SYNTH_second  := build/synth_metal1
M1_SYNTH_1ghz    := build/synth_1ghz_metal1
M1_SYNTH_4lane   := build/synth_4lane_metal1

metal1-synth:
	$(foreach revision,$(M1_REVISIONS),$(MAKE) --no-print-directory metal1-synth-one M1_REVISION=$(revision) &&) true

metal1-synth-one:
	@test -f $(call m1_record,$(M1_REVISION)) || (echo "FAIL: no record $(call m1_record,$(M1_REVISION))"; exit 1)
	unset MAKEFLAGS MFLAGS MAKEOVERRIDES; $(MAKE) --no-print-directory -C $(METAL1_COPY) synth \
	    $(call m1_key,$(M1_REVISION),make_args) DESIGN_JSON=$(M1_DESIGN_$(M1_REVISION)) \
	    SYNTH_DIR=$(M1_SYNTH_$(M1_REVISION)) THREADS=$(THREADS)

# Own checks of each metal revision: insertion and skew of both clocks over
# every sink, since the change joins flops to the ring clock; SLVT share and
# utilization; the scan shift through every chain of the new chain files;
# spare figures and cluster map; every revision bit's net on M1 to M3; pins
# as in the base configuration; and views whose abstract equals the base's.
M1_CONFIG_first   = ctb_metal1
M1_CONFIG_second  = ctb_east_metal1
M1_CONFIG_1ghz    = ctb_1ghz_metal1
M1_CONFIG_4lane   = ctb_4lane_metal1
M1_CHECKS_first   = $(BUILD)/checks_metal1
M1_CHECKS_second  = $(BUILD)/checks_east_metal1
M1_CHECKS_1ghz    = $(BUILD)/checks_1ghz_metal1
M1_CHECKS_4lane   = $(BUILD)/checks_4lane_metal1
M1_VIEWS_first    = metal1
M1_VIEWS_second   = east_metal1
M1_VIEWS_1ghz     = 1ghz_metal1
M1_VIEWS_4lane    = 4lane_metal1
M1_BASE_first     = first
M1_BASE_second    = east
M1_BASE_1ghz      = 1ghz
M1_BASE_4lane     = 4lane
M1_PINS_first     = $(RELEASE_PINS)/first_pins.def
M1_PINS_second    = $(RELEASE_PINS)/east_pins.def
M1_PINS_1ghz      = $(RELEASE_PINS)/1ghz_pins.def
M1_PINS_4lane     = views/4lane/ctb_pins.def

metal1-checks:
	@status=0; $(foreach revision,$(M1_REVISIONS), \
	    echo "== metal revision 1 of the $(M1_TITLE_$(revision))"; \
	    $(MAKE) --no-print-directory metal1-clock-check M1_REVISION=$(revision) || status=1; \
	    mkdir -p $(M1_CHECKS_$(revision)); \
	    python3 scripts/layout_figures.py utilization $(call m1_results,$(revision))/6_final.def --lef $(CELL_LEFS) || status=1; \
	    python3 scripts/layout_figures.py vt-share $(call m1_results,$(revision))/6_final.def --max 32 || status=1; \
	    python3 scripts/layout_figures.py pins $(call m1_results,$(revision))/6_final.def \
	        --out $(M1_CHECKS_$(revision))/pins.tsv || status=1; \
	    python3 scripts/pin_compare.py --same $(M1_PINS_$(revision)) $(call m1_results,$(revision))/6_final.def || status=1; \
	    python3 scripts/net_layers.py $(call m1_results,$(revision))/6_final.def --tech-lef $(ECO_TECH_LEF) \
	        --top M3 || status=1; \
	    $(call scan_final,$(abspath $(call m1_results,$(revision))),$(call m1_results,$(revision))/scan_chains.txt,$(BUILD)/scan/metal1_$(revision)) \
	        || status=1; \
	    mkdir -p $(BUILD)/views/$(M1_VIEWS_$(revision)); \
	    python3 scripts/spare_figures.py $(call m1_results,$(revision))/6_final.def --lef $(CELL_LEFS) \
	        --settings $(M1_SETTINGS_$(revision)) --changed --by-function \
	        --map $(BUILD)/views/$(M1_VIEWS_$(revision))/spare_clusters.txt \
	        --leaves $(BUILD)/views/$(M1_VIEWS_$(revision))/spare_clock_leaves.txt || status=1;) exit $$status

metal1-clock-check: CLOCK_NAMES := clk ring_clk
metal1-clock-check: FUNC_SDC = $(M1_SDC_$(M1_REVISION))
metal1-clock-check:
	$(call clock_check,$(call m1_results,$(M1_REVISION)),6_final,extract,$(M1_CHECKS_$(M1_REVISION)))

# Setup and hold of every path through the change's spares, at SS, TT and FF
# in both modes (scripts/eco_paths.tcl), with each configuration's own
# functional constraints, so the grade's core paths are timed at 1.000 ns
m1_used = $(shell sed -n 's/^spare *//p' $(call m1_change,$(1)))
m1_mode_sdc = $(if $(filter func,$(2)),$(M1_SDC_$(1)),constraints/ctb_$(2).sdc)

metal1-paths:
	@mkdir -p $(foreach revision,$(M1_REVISIONS),$(M1_CHECKS_$(revision)))
	@status=0; $(foreach revision,$(M1_REVISIONS),$(foreach corner,SS TT FF,$(foreach mode,func shift, \
	    $(call eco_paths,$(call m1_results,$(revision))/6_final.odb,$(corner),$(mode),$(call m1_used,$(revision)),$(M1_CHECKS_$(revision)),$(call m1_mode_sdc,$(revision),$(mode))) \
	    > $(M1_CHECKS_$(revision))/paths_$(corner)_$(mode).log 2>&1 || status=1; \
	    echo "$(M1_TITLE_$(revision)): $$(grep -E '^(worst|FAIL)' $(M1_CHECKS_$(revision))/paths_$(corner)_$(mode).log)"; \
	    grep -qE '^worst .*(setup|hold) -[0-9]' $(M1_CHECKS_$(revision))/paths_$(corner)_$(mode).log \
	        && echo "FAIL: a path through the change's spares misses setup or hold" && status=1;))) \
	exit $$status

metal1-views:
	@$(foreach revision,$(M1_REVISIONS),test -f $(call m1_record,$(revision)) \
	    || (echo "FAIL: no record $(call m1_record,$(revision))"; exit 1) &&) true
	$(foreach revision,$(M1_REVISIONS),$(MAKE) --no-print-directory views $(call m1_key,$(revision),make_args) \
	    VIEW_RESULTS=$(call m1_results,$(revision)) VIEW_OUT=$(BUILD)/views/$(M1_VIEWS_$(revision)) \
	    VIEW_NAME='$(M1_TITLE_$(revision)) at metal revision 1' && \
	    python3 scripts/lef_equal.py $(BUILD)/views/$(M1_VIEWS_$(revision))/ctb.lef views/$(M1_BASE_$(revision))/ctb.lef &&) true

# ------------------------------------------------------------------------------
# Picture and sign-off
# ------------------------------------------------------------------------------
picture: doc/ctb_layout.png doc/ctb_east_layout.png doc/ctb_1ghz_layout.png doc/ctb_4lane_layout.png

# $(call layout_picture,DEF,PNG[,WIDTH]). The viewer draws no cell once a row
# falls to about a pixel, so the wider die of the derivative is drawn wider.
layout_picture = @mkdir -p $(CHECK_DIR); \
                 QT_QPA_PLATFORM=offscreen CTB_PICTURE_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)" \
                 CTB_PICTURE_DEF=$(1) CTB_PICTURE_PNG=$(2) CTB_PICTURE_WIDTH=$(or $(3),800) \
                 openroad -no_init -exit scripts/layout_picture.tcl > $(CHECK_DIR)/picture.log 2>&1 \
                 || (tail -5 $(CHECK_DIR)/picture.log; exit 1)

doc/ctb_layout.png: $(FLOW_RESULTS)/6_final.def scripts/layout_picture.tcl
	$(call layout_picture,$<,$@)

doc/ctb_east_layout.png: $(EAST_RESULTS)/6_final.def scripts/layout_picture.tcl
	$(call layout_picture,$<,$@)

doc/ctb_1ghz_layout.png: $(GRADE_1GHZ_RESULTS)/6_final.def scripts/layout_picture.tcl
	$(call layout_picture,$<,$@)

doc/ctb_4lane_layout.png: $(GRADE_4LANE_RESULTS)/6_final.def scripts/layout_picture.tcl
	$(call layout_picture,$<,$@,860)

# Every configuration from synthesis to GDS, both metal revisions, each own
# check and each whole sign-off run, one line a step and a closing count.
# SIGNOFF_ARGS go to every run (--record, --release). From a clean clone this
# took 128 minutes in run r20, six whole runs of 35 to 46 minutes among them.
signoff:
	bash scripts/signoff.sh $(SIGNOFF_ARGS)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Synthesis and the flow through global placement, held to the placement rules,
# with a DEF for the early sign-off run.
ci-place: check-design flow-$(CI_STAGE) $(FLOW_RESULTS)/$(CI_STAGE).def
	$(call flow_run,check_place,$(CI_STAGE))
	python3 scripts/layout_figures.py utilization $(FLOW_RESULTS)/$(CI_STAGE).def --lef $(CELL_LEFS) $(START_UTILIZATION)

ci-equiv: check-design flow-$(CI_STAGE) equiv-run

ci-early: ci-place
	@mkdir -p $(SIGNOFF_DIR)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/$(CI_STAGE).def -j $(THREADS) --out $(SIGNOFF_DIR)/$(EARLY_NAME) \
	    > $(SIGNOFF_DIR)/$(EARLY_NAME).log 2>&1; status=$$?; tail -3 $(SIGNOFF_DIR)/$(EARLY_NAME).log; exit $$status

# The second revision's scripted start and placement, judged early
ci-east-early: check-design $(EAST_RESULTS)/$(CI_STAGE).def
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/ctb_east.toml --early $(EAST_RESULTS)/$(CI_STAGE).def -j $(THREADS) --out $(SIGNOFF_DIR)/east_early \
	    > $(SIGNOFF_DIR)/east_early.log 2>&1; status=$$?; tail -3 $(SIGNOFF_DIR)/east_early.log; exit $$status

# Scan chains of the placed netlist, flushed in simulation
ci-scan: check-design flow-$(CI_STAGE) $(BUILD)/scan/placed.v
	$(MAKE) --no-print-directory -f tools/scan.mk scan-check SCAN_NETLIST=$(BUILD)/scan/placed.v \
	    SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.txt SCAN_DIR=$(BUILD)/scan/ci

# Every check of a landing, one line each and a closing count
ci:
	bash scripts/ci.sh

# ------------------------------------------------------------------------------
# Wavefront models, outside CI
# ------------------------------------------------------------------------------
model:
	$(MAKE) --no-print-directory -C model/murphi

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects \
	    $(FLOORPLAN_DATA).mk $(FLOORPLAN_DATA).tcl $(EQ_DIR) $(CHECK_DIR)
