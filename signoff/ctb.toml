# ==============================================================================
# ctb.toml  -  sign-off configuration of the first revision
# ==============================================================================

include = ["signoff/ctb.limits.toml", "signoff/ctb_design.toml"]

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
