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
	@echo "$(RTL_FILES) $(RTL_DEFINES)" | cmp -s - $@ || echo "$(RTL_FILES) $(RTL_DEFINES)" > $@

FORCE:

$(SYNTH_DIR)/ctb.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SYNTH_DIR)/files.txt
	@mkdir -p $(SYNTH_DIR)
	CTB_SYNTH_DONT_USE='$(SYNTH_DONT_USE)' CTB_DEFINES='$(RTL_DEFINES)' $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(FLOW_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt

# ------------------------------------------------------------------------------
# Layout flow
# ------------------------------------------------------------------------------
# The flow reads the netlist and SDC as its own synthesis results, so that it
# never runs a synthesis step of its own.
#
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
# The bound of 60 ps holds the gated and free branches together with room for
# routing under the 80 ps limit. Its own slew estimate at the registers came
# out at half the routed slew, with leaf clusters of up to 64 sinks, so it aims
# at 35 ps with at most 20 sinks a leaf to meet 60 ps at TT after routing.
CTS_ARGS  = -max_skew 60 -max_slew 35 -sink_clustering_size 20 \
            -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L

# The options are kept in a file that changes only with them, and the clock
# tree stage is built again when it does.
$(FLOW_WORK)/cts_args.txt: FORCE
	@mkdir -p $(FLOW_WORK)
	@echo '$(CTS_ARGS)' | cmp -s - $@ || echo '$(CTS_ARGS)' > $@

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
            OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
            CTS_ARGS='$(CTS_ARGS)' \
            CTB_ROOT=$(CURDIR) CTB_NETLIST=$(CURDIR)/$(SYNTH_DIR)/ctb.v \
            CTB_FLOORPLAN=$(CURDIR)/$(FLOORPLAN_DATA) \
            -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# The second revision runs the same flow from its own scripted start, which
# the flow is told never to remake.
EAST_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config_east.mk WORK_HOME=$(CURDIR)/$(EAST_WORK) \
            OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
            CTS_ARGS='$(CTS_ARGS)' \
            CTB_ROOT=$(CURDIR) CTB_FLOORPLAN=$(CURDIR)/$(FLOORPLAN_DATA) \
            -o $(EAST_RESULTS)/3_3_place_gp.odb -o $(EAST_RESULTS)/2_floorplan.sdc

flow-%: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOORPLAN_DATA).tcl
	$(FLOW_MAKE) $*

# $(call flow_run,SCRIPT,STAGE) runs flow/scripts/SCRIPT.tcl on a saved stage.
flow_run = $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1)_$(2) CTB_STAGE=$(2) \
           CTB_REPORT_SDC=$(CURDIR)/$(FUNC_SDC)

# $(call clock_check,RESULTS,STAGE,PARASITICS,WORK) measures the core clock of
# a saved stage at SS, TT and FF, with wires estimated from the placement or
# extracted, and fails if a corner exceeds CLOCK_LIMITS.
clock_corner = CTB_CLOCK_DB=$(1)/$(2).odb CTB_CLOCK_PARASITICS=$(3) CTB_CLOCK_CORNER=$(4) \
               CTB_CLOCK_LIBS='$(call corner_libs,$(4))' CTB_CLOCK_SDC=$(FUNC_SDC) \
               CTB_CLOCK_WORK=$(5) CTB_CLOCK_NAMES='$(CLOCK_NAMES)' CTB_SET_RC=$(ASAP7)/setRC.tcl CTB_RC_RULES=$(ASAP7)/rcx_patterns.rules \
               CTB_MAX_INSERTION=$(word 1,$(CLOCK_LIMITS)) CTB_MAX_SKEW=$(word 2,$(CLOCK_LIMITS)) \
               $(LAYPNR) -exit -no_init -threads $(THREADS) scripts/clock_tree.tcl \
               > $(5)/clock_$(2)_$(4).log 2>&1
clock_check  = @mkdir -p $(4); status=0; \
               $(foreach corner,SS TT FF,$(call clock_corner,$(1),$(2),$(3),$(corner),$(4)) || status=1; \
               grep -E "^(clock|  |FAIL)" $(4)/clock_$(2)_$(corner).log || tail -5 $(4)/clock_$(2)_$(corner).log;) \
               exit $$status

# ------------------------------------------------------------------------------
# Path classes and hold buffers of a saved stage
# ------------------------------------------------------------------------------
# make path-classes PATH_STAGE=3_5_place_dp tables the setup endpoints below
# PATH_SLACK ps at the slow corner by class; make hold-classes HOLD_STAGE=6_final
# counts the hold repair buffers by the endpoint that they protect, and the
# setup-critical endpoints with one on their worst path.
PATH_STAGE  ?= 3_5_place_dp
HOLD_STAGE  ?= 6_final
PATH_SLACK  ?= 100
PARASITICS  ?= auto

path-classes: flow/scripts/path_classes.tcl
	@mkdir -p $(CHECK_DIR)
	@CTB_PATH_DB=$(FLOW_RESULTS)/$(PATH_STAGE).odb CTB_PATH_LIBS='$(call corner_libs,SS)' CTB_PATH_SDC=$(FUNC_SDC) \
	    CTB_SET_RC=$(ASAP7)/setRC.tcl CTB_PATH_PARASITICS=$(PARASITICS) CTB_PATH_SLACK=$(PATH_SLACK) \
	    CTB_PATH_TSV=$(CHECK_DIR)/paths_$(PATH_STAGE).tsv \
	    $(LAYPNR) -exit -no_init -threads 4 flow/scripts/path_classes.tcl > $(CHECK_DIR)/paths_$(PATH_STAGE).log 2>&1; \
	    status=$$?; grep -q '^total:' $(CHECK_DIR)/paths_$(PATH_STAGE).log || status=1; \
	    sed -n '/^stage /p;/^class /,/^total:/p;/^FAIL/p' $(CHECK_DIR)/paths_$(PATH_STAGE).log; \
	    test $$status -eq 0 || grep -q "^FAIL" $(CHECK_DIR)/paths_$(PATH_STAGE).log || tail -3 $(CHECK_DIR)/paths_$(PATH_STAGE).log; exit $$status

hold-classes: flow/scripts/hold_classes.tcl
	@mkdir -p $(CHECK_DIR)
	@CTB_HOLD_DB=$(FLOW_RESULTS)/$(HOLD_STAGE).odb CTB_HOLD_LIBS='$(call corner_libs,SS)' CTB_HOLD_SDC=$(FUNC_SDC) \
	    CTB_SET_RC=$(ASAP7)/setRC.tcl CTB_HOLD_PARASITICS=$(PARASITICS) CTB_HOLD_SETUP_SLACK=$(PATH_SLACK) \
	    CTB_HOLD_TSV=$(CHECK_DIR)/hold_$(HOLD_STAGE).tsv \
	    $(LAYPNR) -exit -no_init -threads 4 flow/scripts/hold_classes.tcl > $(CHECK_DIR)/hold_$(HOLD_STAGE).log 2>&1; \
	    status=$$?; grep -q '^setup at the slow corner' $(CHECK_DIR)/hold_$(HOLD_STAGE).log || status=1; \
	    grep -E '^(stage|hold buffers|  |setup|0 hold|FAIL)' $(CHECK_DIR)/hold_$(HOLD_STAGE).log; \
	    test $$status -eq 0 || grep -q "^FAIL" $(CHECK_DIR)/hold_$(HOLD_STAGE).log || tail -3 $(CHECK_DIR)/hold_$(HOLD_STAGE).log; exit $$status

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb flow/scripts/write_def.tcl
	CTB_DEF_FROM=$< CTB_DEF_TO=$@ $(LAYPNR) -exit -no_init flow/scripts/write_def.tcl > $@.log 2>&1 \
	    || (tail -20 $@.log; exit 1)

$(EAST_RESULTS)/%.def: $(EAST_RESULTS)/%.odb flow/scripts/write_def.tcl
	CTB_DEF_FROM=$< CTB_DEF_TO=$@ $(LAYPNR) -exit -no_init flow/scripts/write_def.tcl > $@.log 2>&1 \
	    || (tail -20 $@.log; exit 1)

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------
# The checker refuses links and inputs in its working folder, so it runs in the
# real build folder with its inputs one level below.
EQ_DIR  := $(shell mkdir -p $(FLOW_WORK) && cd $(FLOW_WORK) && pwd -P)/equiv
EQ_LIBS  = $(call corner_libs,SS)

# Placed netlist with its scan ports, for the scan shift check
$(BUILD)/scan/placed.v: $(FLOW_RESULTS)/$(CI_STAGE).odb flow/scripts/write_netlist.tcl
	@mkdir -p $(BUILD)/scan
	CTB_NETLIST_KEEP_SCAN=1 CTB_NETLIST_FROM=$< CTB_NETLIST_TO=$@ $(LAYPNR) -exit -no_init flow/scripts/write_netlist.tcl \
	    > $(BUILD)/scan/placed.log 2>&1 || (tail -20 $(BUILD)/scan/placed.log; exit 1)

$(EQ_DIR)/in/net.v: $(FLOW_RESULTS)/$(CI_STAGE).odb flow/scripts/write_netlist.tcl
	@mkdir -p $(EQ_DIR)/in
	CTB_NETLIST_FROM=$< CTB_NETLIST_TO=$@ $(LAYPNR) -exit -no_init flow/scripts/write_netlist.tcl \
	    > $(EQ_DIR)/net.log 2>&1 || (tail -20 $(EQ_DIR)/net.log; exit 1)

$(EQ_DIR)/in/ref.v: $(RTL_FILES) $(SYNTH_DIR)/files.txt
	@mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top ctb $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    $(addprefix -D,$(RTL_DEFINES)) --findings $(EQ_DIR)/in/ref.findings -o $@ $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || (tail -20 $(EQ_DIR)/ref.log; exit 1)

# The thread count is kept in a file that changes only with it, so that the
# job file is written again when it does.
$(EQ_DIR)/threads.txt: FORCE
	@mkdir -p $(EQ_DIR)
	@echo '$(THREADS)' | cmp -s - $@ || echo '$(THREADS)' > $@

$(EQ_DIR)/job.yml: tools/eqcheck.yml $(SYNTH_DIR)/ctb.v $(EQ_DIR)/threads.txt
	@mkdir -p $(EQ_DIR)/in
	rm -rf $(EQ_DIR)/in/stages && cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' $< > $@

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
