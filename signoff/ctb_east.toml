# ==============================================================================
# ctb_east.toml  -  sign-off configuration of the second revision
# ==============================================================================

include = ["signoff/ctb_common.limits.toml", "signoff/ctb_modes.toml", "signoff/ctb_design.toml",
           "signoff/ctb_lanes3.toml"]

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
# Another build folder is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/synth/ctb.v"
def   = "$build/east/results/asap7/ctb/base/6_final.def"
gds   = "$build/east/results/asap7/ctb/base/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen netlist and pin order
# ------------------------------------------------------------------------------
# The second revision starts from the first revision's database once the scan
# chains are stitched and the cells globally placed.
[frozen]
start  = "$build/flow/results/asap7/ctb/base/3_3_place_gp.def"
keep   = ["logic", "pin_order"]
reason = "the east strip is given up late, so the scan-inserted netlist changes only by sizing, buffering and hold repair, and every pin keeps its edge and order"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Die of the second revision, 174.61 x 133.92 um: the first revision's die with
# its east edge moved in by 6% of the width.
[[goal]]
figure = "die_area_um2"
min    = 23383.27
max    = 23384.27

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# A west pin of the second revision moved by one pin pitch must fail the pin
# comparison, so that each run shows the comparison at work.
[[fault]]
name    = "west_pin_moved"
build   = "python3 tests/faults/move_pin.py $build/east/results/asap7/ctb/base/6_final.def"
command = "python3 scripts/pin_compare.py $build/flow/results/asap7/ctb/base/6_final.def $build/east/results/asap7/ctb/base/6_final.def"
says    = "FAIL: 1 difference in 1 pin"
needs   = ["$build/flow/results/asap7/ctb/base/6_final.def", "$build/east/results/asap7/ctb/base/6_final.def"]

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The committed abstract and timing models equal those that make builds from
# the routed layout.
[[rebuilt]]
committed = "views/east/ctb.lef"
built     = "$build/views/east/ctb.lef"

[[rebuilt]]
committed = "views/east/ctb_*.lib"
built     = "$build/views/east/ctb_*.lib"

# Spare cluster centres of the routed layout (make spare-figures)
[[rebuilt]]
committed = "views/east/spare_clusters.txt"
built     = "$build/views/east/spare_clusters.txt"

# Nearest ungated clock leaf of each cluster (make spare-figures)
[[rebuilt]]
committed = "views/east/spare_clock_leaves.txt"
built     = "$build/views/east/spare_clock_leaves.txt"
