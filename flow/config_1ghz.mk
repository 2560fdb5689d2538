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
# Clock tree and hold repair
# ------------------------------------------------------------------------------
# The SRAM clock pins are fed a buffer higher in the tree, since hung beside a
# leaf they were clocked 20 to 35 ps after the registers and every SRAM input
# then needed hold buffers on top of the macro's own 50 ps.
export CTB_SRAM_CLOCK_EARLY  = 1

# Hold repair takes the delay cells, one of which replaces a chain of buffers.
export CTB_HOLD_DELAY_CELLS  = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# With a setup margin of 10 ps, hold repair put delay cells on scan links whose
# driver also feeds the worst setup paths. With 60 ps no delay cell lies on a
# path with less than 90 ps of setup slack.
export SETUP_SLACK_MARGIN    = 60

# Sign-off's hold at FF fell 2 to 11.5 ps short of the flow's aim, and a top
# reads a block's hold up to 6 ps worse than the block alone, so the flow aims
# at 18 ps. Most scan links have 20 to 35 ps of hold with ideal clocks at FF,
# so an aim of 25 ps took a delay cell on nearly every link.
export HOLD_SLACK_MARGIN     = 18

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
