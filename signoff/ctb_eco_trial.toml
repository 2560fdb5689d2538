# ==============================================================================
# ctb_eco_trial.toml  -  sign-off of the trial metal revision
# ==============================================================================
# Run from the root of the release checkout that the metal-only change stage
# starts from (make eco-trial builds it under build/eco/start), so that the
# RTL, cases, constraints, limits and settings are the release's own.

include = ["signoff/ctb.limits.toml", "signoff/ctb_design.toml", "signoff/ctb_lanes3.toml"]
design  = "designs/ctb_metal1.json"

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
# Synthesis of the release RTL at metal revision 1, and the layout that the
# stage made from the release's routed first revision
[vars]
build = "build"

[files]
synth = "$build/synth_metal1/ctb.v"
def   = "$build/flow/results/asap7/ctb/eco_trial_metal1/6_final.def"
gds   = "$build/flow/results/asap7/ctb/eco_trial_metal1/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen masks
# ------------------------------------------------------------------------------
[frozen]
start  = "$build/flow/results/asap7/ctb/base/6_final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "a metal revision rewires M1 to M3 and vias V1 and V2 only, so the base layers, pins, outline and every mask from V3 up are those of the release"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# One standard cell of the trial's layout moved by one site must fail the
# frozen base layers.
[[fault]]
name  = "trial_cell_moved"
build = "python3 tests/faults/move_cell.py $build/flow/results/asap7/ctb/eco_trial_metal1/6_final.def"
fails = "frozen"
needs = ["$build/flow/results/asap7/ctb/eco_trial_metal1/6_final.def"]
