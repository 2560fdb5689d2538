# ==============================================================================
# ctb_4lane.toml  -  sign-off configuration of the four-lane derivative
# ==============================================================================

include = ["signoff/ctb_4lane.limits.toml", "signoff/ctb_design.toml", "signoff/ctb_lanes4.toml"]
design  = "designs/ctb_4lane.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ctb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctb_shift.sdc"]

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
# Another build folder is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/synth_4lane/ctb.v"
def   = "$build/4lane/results/asap7/ctb/base/6_final.def"
gds   = "$build/4lane/results/asap7/ctb/base/6_final.gds"
