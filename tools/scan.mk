# ==============================================================================
# scan.mk  -  scan shift simulation of the routed netlist
# ==============================================================================
# Included by the top Makefile, or run alone: make -f tools/scan.mk scan-check

POPPY          ?= poppy
PYTHON         ?= python3
FLOW_HOME      ?= /opt/orfs/flow
FLOW_RESULTS   ?= $(CURDIR)/build/flow/results/asap7/ctb/base
SCAN_DIR       ?= build/scan/run
SCAN_NETLIST   ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS    ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_SEED      ?= 1
SCAN_JOBS      ?= 4

SCAN_CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# The platform's SRAM models have other pin names than the macros' views.
SCAN_MACROS    := models/fakeregfile_128x64.sv models/ctb_bank_access.sv models/fakeram7_256x32.sv

# Zero-delay functional cells, four-state from X
SCAN_SIMULATOR := $(POPPY) sim -nospecify --top scan_tb --seed $(SCAN_SEED) --threads 1 \
                  --build-threads $(SCAN_JOBS) --cache $(abspath $(SCAN_DIR))/cache -f

.PHONY: scan-check

scan-check:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --cells $(SCAN_CELLS) --macros $(SCAN_MACROS) --work $(SCAN_DIR) \
	    --seed $(SCAN_SEED) --simulator '$(SCAN_SIMULATOR)'
