# ==============================================================================
# ctb_metal1.toml  -  sign-off of the first revision at metal revision 1
# ==============================================================================
# Run from the root of the patched copy of base revision 3 (make metal1-copy),
# so that the RTL, cases, design file, constraints and settings are those of
# base revision 3 with the metal revision's patch.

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
# Synthesis of the patched RTL at metal revision 1, and the layout that the
# metal-only stage made from base revision 3's routed first revision
[vars]
build = "build"

[files]
synth = "$build/synth_metal1/ctb.v"
def   = "$build/flow/results/asap7/ctb/eco_metal1/6_final.def"
gds   = "$build/flow/results/asap7/ctb/eco_metal1/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen masks
# ------------------------------------------------------------------------------
[frozen]
start  = "$build/flow/results/asap7/ctb/base/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal revision rewires M1 to M7 and their vias only, since signals use M1 to M7, so the base layers, pins, outline and the grid's top masks are those of base revision 3"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# The held copies of the clear requests, by their spare names (eco/metal1/base3_first.txt)
[[crossing]]
scheme = "qualified"
from   = ["spare_03_06_flop_1", "spare_04_06_flop_1", "spare_03_05_flop_2"]
reason = "clear requests held in the ring domain with the committed set, while the acknowledge is low; the core reads them only in the clear term of the take, which the synchronized acknowledge gives"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# One standard cell of the result moved by one site, and one wire added on a
# held layer, must each fail the frozen check.
[[fault]]
name  = "metal1_cell_moved"
build = "python3 tests/faults/move_cell.py $build/flow/results/asap7/ctb/eco_metal1/6_final.def"
fails = "frozen"
needs = ["$build/flow/results/asap7/ctb/eco_metal1/6_final.def"]

[[fault]]
name  = "metal1_held_wire"
build = "python3 tests/faults/add_shape.py --layer M8 $build/flow/results/asap7/ctb/eco_metal1/6_final.def"
fails = "frozen"
needs = ["$build/flow/results/asap7/ctb/eco_metal1/6_final.def"]

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
[[rebuilt]]
committed = "views/metal1/ctb.lef"
built     = "$build/views/metal1/ctb.lef"

[[rebuilt]]
committed = "views/metal1/ctb_*.lib"
built     = "$build/views/metal1/ctb_*.lib"

[[rebuilt]]
committed = "views/metal1/spare_clusters.txt"
built     = "$build/views/metal1/spare_clusters.txt"

# Nearest ungated clock leaf of each cluster (make spare-figures)
[[rebuilt]]
committed = "views/metal1/spare_clock_leaves.txt"
built     = "$build/views/metal1/spare_clock_leaves.txt"
