# ==============================================================================
# ctb_1ghz.toml  -  sign-off configuration of the 1 GHz grade
# ==============================================================================

include = ["signoff/ctb_1ghz.limits.toml", "signoff/ctb_design.toml",
           "signoff/ctb_lanes3.toml"]
design  = "designs/ctb_1ghz.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ctb_1ghz_func.sdc"]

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
synth = "$build/synth_1ghz/ctb.v"
def   = "$build/1ghz/results/asap7/ctb/base/6_final.def"
gds   = "$build/1ghz/results/asap7/ctb/base/6_final.gds"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# The grade replaces the first revision, so every pin must match it exactly. An
# east pin moved by one pin pitch along x must fail the pin comparison.
[[fault]]
name    = "east_pin_moved"
build   = "python3 tests/faults/move_pin.py --axis x --pin bin_bypass[0] $build/1ghz/results/asap7/ctb/base/6_final.def"
command = "python3 scripts/pin_compare.py --same $build/flow/results/asap7/ctb/base/6_final.def $build/1ghz/results/asap7/ctb/base/6_final.def"
says    = "FAIL: 1 difference in 1 pin"
needs   = ["$build/flow/results/asap7/ctb/base/6_final.def", "$build/1ghz/results/asap7/ctb/base/6_final.def"]

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The committed abstract and timing models equal those that make builds from
# the routed layout.
[[rebuilt]]
committed = "views/1ghz/ctb.lef"
built     = "$build/views/1ghz/ctb.lef"

[[rebuilt]]
committed = "views/1ghz/ctb_*.lib"
built     = "$build/views/1ghz/ctb_*.lib"

# Spare cluster centres of the routed layout (make spare-figures)
[[rebuilt]]
committed = "views/1ghz/spare_clusters.txt"
built     = "$build/views/1ghz/spare_clusters.txt"

# Nearest ungated clock leaf of each cluster (make spare-figures)
[[rebuilt]]
committed = "views/1ghz/spare_clock_leaves.txt"
built     = "$build/views/1ghz/spare_clock_leaves.txt"
