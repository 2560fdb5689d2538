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

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The die of the frozen outline, 203.904 x 146.88 um
[[goal]]
figure = "die_area_um2"
min    = 29948.92
max    = 29949.92

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The committed abstract and timing models equal those that make builds from
# the routed layout.
[[rebuilt]]
committed = "views/4lane/ctb.lef"
built     = "$build/views/4lane/ctb.lef"

[[rebuilt]]
committed = "views/4lane/ctb_*.lib"
built     = "$build/views/4lane/ctb_*.lib"

# Spare cluster centres of the routed layout (make spare-figures)
[[rebuilt]]
committed = "views/4lane/spare_clusters.txt"
built     = "$build/views/4lane/spare_clusters.txt"

# Nearest ungated clock leaf of each cluster (make spare-figures)
[[rebuilt]]
committed = "views/4lane/spare_clock_leaves.txt"
built     = "$build/views/4lane/spare_clock_leaves.txt"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# A queue's read clock freed from its read enable must make the SRAM wrapper's
# assertion fail in the four-state testbench at four lanes.
[[fault]]
name    = "queue_read_clock_free"
patch   = "tests/faults/queue_read_clock_free.patch"
command = "make -f tools/bench.mk bench-4state BENCH_LANES=4 BENCH_RUNS=workload_4lane"
says    = "read clock pulse does not match a read"

# A bank clocked straight from the core clock must fail the macro model's
# assertion.
[[fault]]
name    = "bank_clock_ungated"
patch   = "tests/faults/bank_clock_ungated.patch"
command = "make -f tools/bench.mk bench-4state BENCH_LANES=4 BENCH_RUNS=workload_4lane"
says    = "clk rises without ce_in"

# Every pin must match the committed pin table. An east pin moved by one pin
# pitch along x must fail the comparison.
[[fault]]
name    = "pin_moved"
build   = "python3 tests/faults/move_pin.py --axis x --pin bin_bypass[0] $build/4lane/results/asap7/ctb/base/6_final.def"
command = "python3 scripts/pin_compare.py --same views/4lane/ctb_pins.def $build/4lane/results/asap7/ctb/base/6_final.def"
says    = "FAIL: 1 difference in 1 pin"
needs   = ["$build/4lane/results/asap7/ctb/base/6_final.def"]
