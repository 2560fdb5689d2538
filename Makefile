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
FLOW_RESULTS   := $(CURDIR)/$(FLOW_WORK)/results/asap7/ctb/base
FLOORPLAN_DATA := $(FLOW_WORK)/floorplan
CHECK_DIR      := $(BUILD)/checks
SIGNOFF_DIR    := $(BUILD)/signoff
CI_STAGE       := 3_3_place_gp

# DFFHQx4 has no scan twin, and only rising-edge flops are wanted.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL* SDFL*

RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SDC_FILES      := $(wildcard constraints/*.sdc)
FLOORPLAN_HOOKS := floorplan_post pins scan_swap macros pdn scan_stitch
FLOW_SCRIPTS   := $(FLOORPLAN_HOOKS:%=flow/scripts/%.tcl) flow/pins/bin_order.txt
CTS_HOOKS      := $(addprefix flow/scripts/,cts_pre.tcl cts_post.tcl macro_clocks.tcl)
FINAL_HOOKS    := flow/scripts/final_pre.tcl
ASAP7          := $(FLOW_HOME)/platforms/asap7
CELL_LEFS      := $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(ASAP7)/lef/fakeregfile_128x64.lef $(ASAP7)/lef/fakeram7_256x32.lef
# Insertion and skew limits of the core clock, in ps
CLOCK_LIMITS   ?= 350 80
# Cells, taps and macros over the core at global placement, in percent
START_UTILIZATION := --min 48 --max 52

# $(call corner_libs,SS|TT|FF): every flavour's cells, and the SRAMs' typical views
corner_libs     = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib, \
                    $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group))) \
                  $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib $(ASAP7)/lib/NLDM/fakeram7_256x32.lib

include tools/tools.mk

.PHONY: synth floorplan place cts route final restart-cts restart-route restart-final checks \
        clock-check cts-clock-check layout-check picture signoff ci ci-place ci-equiv ci-early ci-scan model \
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
$(FLOORPLAN_DATA).tcl: $(SYNTH_DIR)/ctb.v flow/floorplan.py flow/config.mk
	@mkdir -p $(FLOW_WORK)
	python3 flow/floorplan.py --netlist $< --lef $(CELL_LEFS) $(if $(strip $(CORE_SIZE)),--core $(CORE_SIZE)) \
	    --make $(FLOORPLAN_DATA).mk --tcl $@

# The flow takes the netlist as its own synthesis result, and is told never to
# remake it. A new netlist, SDC, floorplan or placement script therefore clears
# its results, so that it starts again from the floorplan.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/ctb.v $(SDC_FILES) $(FLOW_SCRIPTS) $(FLOORPLAN_DATA).tcl
	rm -rf $(FLOW_RESULTS)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	cp constraints/ctb_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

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
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/1_2_yosys.v $(CTS_HOOKS) $(FLOW_WORK)/cts_args.txt
	$(FLOW_MAKE) clean_cts
	$(FLOW_MAKE) cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_MAKE) clean_route
	$(FLOW_MAKE) route

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FINAL_HOOKS)
	$(FLOW_MAKE) clean_finish
	$(FLOW_MAKE) finish

cts: check-design $(FLOW_RESULTS)/4_cts.odb
	$(call flow_run,report_timing,4_cts)

route: check-design $(FLOW_RESULTS)/5_route.odb

final: check-design $(FLOW_RESULTS)/6_final.gds

restart-cts restart-route restart-final:
	$(FLOW_MAKE) clean_$(subst restart-,,$(subst final,finish,$@))

# ------------------------------------------------------------------------------
# Checks of the layout
# ------------------------------------------------------------------------------
# What the sign-off command does not measure: insertion and skew over every
# clock sink, utilization, SLVT share and the pin coordinates of each edge.
FINAL_DEF := $(FLOW_RESULTS)/6_final.def

clock-check: $(FLOW_RESULTS)/6_final.gds
	$(call clock_check,6_final,extract)

cts-clock-check: $(FLOW_RESULTS)/4_cts.odb
	$(call clock_check,4_cts,placement)

layout-check: $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/$(CI_STAGE).def
	@mkdir -p $(CHECK_DIR)
	python3 scripts/layout_figures.py utilization $(FLOW_RESULTS)/$(CI_STAGE).def --lef $(CELL_LEFS) $(START_UTILIZATION)
	python3 scripts/layout_figures.py utilization $(FINAL_DEF) --lef $(CELL_LEFS)
	python3 scripts/layout_figures.py vt-share $(FINAL_DEF) --max 32
	python3 scripts/layout_figures.py pins $(FINAL_DEF) --out $(CHECK_DIR)/pins.tsv

checks: clock-check layout-check

# ------------------------------------------------------------------------------
# Picture and sign-off
# ------------------------------------------------------------------------------
picture: doc/ctb_layout.png

doc/ctb_layout.png: $(FLOW_RESULTS)/6_final.gds scripts/layout_picture.tcl
	@mkdir -p $(CHECK_DIR)
	QT_QPA_PLATFORM=offscreen CTB_PICTURE_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)" \
	    CTB_PICTURE_DEF=$(FINAL_DEF) CTB_PICTURE_PNG=$@ CTB_PICTURE_WIDTH=800 \
	    openroad -no_init -exit scripts/layout_picture.tcl > $(CHECK_DIR)/picture.log 2>&1 \
	    || (tail -5 $(CHECK_DIR)/picture.log; exit 1)

# The whole sign-off run, after the project's own checks of the layout
signoff: checks
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/ctb.toml --out $(SIGNOFF_DIR)/full > $(SIGNOFF_DIR)/full.log 2>&1; \
	    status=$$?; tail -3 $(SIGNOFF_DIR)/full.log; exit $$status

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
	signoff run signoff/ctb.toml --early $(FLOW_RESULTS)/$(CI_STAGE).def --out $(SIGNOFF_DIR)/early \
	    > $(SIGNOFF_DIR)/early.log 2>&1; status=$$?; tail -3 $(SIGNOFF_DIR)/early.log; exit $$status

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
