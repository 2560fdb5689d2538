# ==============================================================================
# tools.mk  -  synthesis, layout and equivalence tool commands
# ==============================================================================
# Included by the top Makefile, which sets the folders, files and THREADS.
GATESYN  ?= gatesyn
LAYPNR   ?= /usr/local/bin/laypnr
EQCHECK  ?= eqcheck

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The file list is rewritten only when it changes, so that another design file
# rebuilds what rests on it even where its sources are older.
$(SYNTH_DIR)/files.txt: FORCE
	@mkdir -p $(SYNTH_DIR)
	@echo "$(RTL_FILES)" | cmp -s - $@ || echo "$(RTL_FILES)" > $@

FORCE:

$(SYNTH_DIR)/ctb.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SYNTH_DIR)/files.txt
	@mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(THREADS) constraints/ctb_flow.sdc $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt

# ------------------------------------------------------------------------------
# Layout flow
# ------------------------------------------------------------------------------
# The flow reads the netlist and SDC as its own synthesis results, so that it
# never runs a synthesis step of its own.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
            OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
            CTB_ROOT=$(CURDIR) CTB_NETLIST=$(CURDIR)/$(SYNTH_DIR)/ctb.v \
            CTB_FLOORPLAN=$(CURDIR)/$(FLOORPLAN_DATA) \
            -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

flow-%: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOORPLAN_DATA).tcl
	$(FLOW_MAKE) $*

# $(call flow_run,SCRIPT,STAGE) runs flow/scripts/SCRIPT.tcl on a saved stage.
flow_run = $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1)_$(2) CTB_STAGE=$(2) \
           CTB_REPORT_SDC=$(CURDIR)/constraints/ctb_func.sdc

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb flow/scripts/write_def.tcl
	CTB_DEF_FROM=$< CTB_DEF_TO=$@ $(LAYPNR) -exit -no_init flow/scripts/write_def.tcl > $@.log 2>&1 \
	    || (tail -20 $@.log; exit 1)

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------
# The checker refuses links and inputs in its working folder, so it runs in the
# real build folder with its inputs one level below.
EQ_DIR  := $(shell mkdir -p $(FLOW_WORK) && cd $(FLOW_WORK) && pwd -P)/equiv
EQ_LIBS  = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
           $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
           $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

$(EQ_DIR)/in/net.v: $(FLOW_RESULTS)/$(CI_STAGE).odb flow/scripts/write_netlist.tcl
	@mkdir -p $(EQ_DIR)/in
	CTB_NETLIST_FROM=$< CTB_NETLIST_TO=$@ $(LAYPNR) -exit -no_init flow/scripts/write_netlist.tcl \
	    > $(EQ_DIR)/net.log 2>&1 || (tail -20 $(EQ_DIR)/net.log; exit 1)

$(EQ_DIR)/in/ref.v: $(RTL_FILES) $(SYNTH_DIR)/files.txt
	@mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top ctb $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/ref.findings -o $@ $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || (tail -20 $(EQ_DIR)/ref.log; exit 1)

$(EQ_DIR)/job.yml: tools/eqcheck.yml $(SYNTH_DIR)/ctb.v
	@mkdir -p $(EQ_DIR)/in
	rm -rf $(EQ_DIR)/in/stages && cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))|' $< > $@

empty :=
space := $(empty) $(empty)
comma := ,

equiv-run: $(EQ_DIR)/in/net.v $(EQ_DIR)/in/ref.v $(EQ_DIR)/job.yml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yml > eqcheck.log 2>&1; status=$$?; \
	    tail -5 eqcheck.log; exit $$status

# ------------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------------
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@poppy --version
	@$(EQCHECK) --version
