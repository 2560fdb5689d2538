# ==============================================================================
# Makefile  -  ctb build: synthesis, floorplan and placement
# ==============================================================================
# The tools behind these targets are in tools/ (tools.mk and README.rst).

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
DESIGN_JSON    ?= design.json
THREADS        ?= 8
CORE_SIZE      ?=
export FLOW_HOME ?= /opt/orfs/flow

BUILD          := build
SYNTH_DIR      := $(BUILD)/synth
FLOW_WORK      := $(BUILD)/flow
FLOW_RESULTS   := $(CURDIR)/$(FLOW_WORK)/results/asap7/ctb/base
FLOORPLAN_DATA := $(FLOW_WORK)/floorplan
CI_STAGE       := 3_3_place_gp

# DFFHQx4 has no scan twin, and only rising-edge flops are wanted.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL* SDFL*

RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SDC_FILES      := $(wildcard constraints/*.sdc)
FLOW_HOOKS     := floorplan_post pins scan_swap macros pdn scan_stitch cts_pre cts_post macro_clocks final_pre
FLOW_SCRIPTS   := flow/config.mk $(FLOW_HOOKS:%=flow/scripts/%.tcl) flow/pins/bin_order.txt
ASAP7_LEF      := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS      := $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(ASAP7_LEF)/fakeregfile_128x64.lef $(ASAP7_LEF)/fakeram7_256x32.lef

include tools/tools.mk

.PHONY: synth floorplan place ci ci-place ci-equiv clean check-design FORCE
.DEFAULT_GOAL := place

check-design:
	@test -n "$(RTL_FILES)" || (echo "no RTL: $(DESIGN_JSON) is missing or lists no files"; exit 1)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: check-design $(SYNTH_DIR)/ctb.v

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline follows the synthesized area until CORE_SIZE freezes it.
$(FLOORPLAN_DATA).tcl: $(SYNTH_DIR)/ctb.v flow/floorplan.py
	@mkdir -p $(FLOW_WORK)
	python3 flow/floorplan.py --netlist $< --lef $(CELL_LEFS) $(if $(CORE_SIZE),--core $(CORE_SIZE)) \
	    --make $(FLOORPLAN_DATA).mk --tcl $@

# The flow takes the netlist as its own synthesis result, and is told never to
# remake it. A new netlist, SDC or flow script therefore clears its results, so
# that it starts again from the floorplan.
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
# Continuous integration
# ------------------------------------------------------------------------------
# Synthesis and the flow through global placement, held to the placement rules,
# with a DEF for the early sign-off run.
ci-place: check-design flow-$(CI_STAGE) $(FLOW_RESULTS)/$(CI_STAGE).def
	$(call flow_run,check_place,$(CI_STAGE))

ci-equiv: check-design flow-$(CI_STAGE) equiv-run

ci: ci-place ci-equiv

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects \
	    $(FLOORPLAN_DATA).mk $(FLOORPLAN_DATA).tcl $(EQ_DIR)
