# ==============================================================================
# ctb.toml  -  sign-off configuration of the first revision
# ==============================================================================

include = ["signoff/ctb.limits.toml", "signoff/ctb_modes.toml", "signoff/ctb_design.toml",
           "signoff/ctb_lanes3.toml"]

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

# Spare cluster centres of the routed layout (make spare-figures)
[[rebuilt]]
committed = "views/first/spare_clusters.txt"
built     = "$build/views/first/spare_clusters.txt"

# Nearest ungated clock leaf of each cluster (make spare-figures)
[[rebuilt]]
committed = "views/first/spare_clock_leaves.txt"
built     = "$build/views/first/spare_clock_leaves.txt"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# A queue's read clock freed from its read enable must make the SRAM wrapper's
# assertion fail in the four-state testbench, although no port sees it.
[[fault]]
name    = "queue_read_clock_free"
patch   = "tests/faults/queue_read_clock_free.patch"
command = "make -f tools/bench.mk bench-4state BENCH_RUNS=workload"
says    = "read clock pulse does not match a read"

# Every pin must match release 1.1. An east pin moved by one pin pitch along x
# must fail the comparison with release 1.1's pins.
[[fault]]
name    = "release_pin_moved"
build   = "python3 tests/faults/move_pin.py --axis x --pin bin_bypass[0] $build/flow/results/asap7/ctb/base/6_final.def"
command = "python3 scripts/pin_compare.py --same tests/fixtures/release_1.1/first_pins.def $build/flow/results/asap7/ctb/base/6_final.def"
says    = "FAIL: 1 difference in 1 pin"
needs   = ["$build/flow/results/asap7/ctb/base/6_final.def"]

# A bank clocked straight from the core clock passes the wrapper's assertion,
# since its gate still follows the enable, and must fail the macro model's.
[[fault]]
name    = "bank_clock_ungated"
patch   = "tests/faults/bank_clock_ungated.patch"
command = "make -f tools/bench.mk bench-4state BENCH_RUNS=workload"
says    = "clk rises without ce_in"
