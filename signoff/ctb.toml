# ==============================================================================
# ctb.toml  -  sign-off configuration of the first revision
# ==============================================================================

include = ["signoff/ctb.limits.toml", "signoff/ctb_modes.toml", "signoff/ctb_design.toml"]

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
# Another build folder is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/synth/ctb.v"
def   = "$build/flow/results/asap7/ctb/base/6_final.def"
gds   = "$build/flow/results/asap7/ctb/base/6_final.gds"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The committed abstract and timing models equal those that make builds from
# the routed layout.
[[rebuilt]]
committed = "views/first/ctb.lef"
built     = "$build/views/first/ctb.lef"

[[rebuilt]]
committed = "views/first/ctb_*.lib"
built     = "$build/views/first/ctb_*.lib"
