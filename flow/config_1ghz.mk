# ==============================================================================
# config_1ghz.mk  -  flow settings of the 1 GHz grade
# ==============================================================================
# The grade has the first revision's outline, macros and pins, and takes every
# setting from flow/config.mk unless it is given again here.
include $(CTB_ROOT)/flow/config.mk

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
export SDC_FILE            = $(CTB_ROOT)/constraints/ctb_1ghz_flow.sdc

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The SRAM clock gates are fed two buffers above their leaf, so that the SRAM
# pins are clocked 215 to 247 ps at SS, ahead of the registers (236 to
# 277 ps), and the SRAM inputs need few hold buffers.
export CTB_SRAM_CLOCK_EARLY  = 2

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# The grade draws 68.7 mW at TT against 61.3 mW at 850 MHz. With the first
# revision's grid the drop on VSS peaked at 10.9 mV (1.56%) on the supply pins
# of the north-west queue, about 1.4 mV above the cells around it, the farthest
# point from a VSS bump site. Nine M5 strap pairs 0.72 um apart over each macro
# took it to 10.6 mV, and M6 strap pairs every 1.8 um over the macros carry the
# current from them to M7.
export CTB_MACRO_STRAPS      = 9 0.72
export CTB_MACRO_M6_PITCH    = 1.8
