# ==============================================================================
# ctb_design.toml  -  macros, power and crossings of every configuration
# ==============================================================================

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["models/ctb_bank_access.sv", "models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Bump sites of the chip above the block, 40 um apart from 20 um inside the
# core's south-west corner, VDD and VSS alternating along rows and columns.
# Each site feeds its net's nearest M9 strap where the net's nearest M8 strap
# crosses it, at most 2.8 um from the site and inside any bump pad. Both nets
# have straps every 5.6 um on M8 and M9, VDD from 6.96 um and VSS from
# 4.16 um.
[power]
sources.VDD = [
    ["M9",  23.76,  23.76], ["M9", 102.16,  23.76], ["M9",  62.96,  62.96],
    ["M9", 141.36,  62.96], ["M9",  23.76, 102.16], ["M9", 102.16, 102.16]
]
sources.VSS = [
    ["M9",  60.16,  20.96], ["M9", 144.16,  20.96], ["M9",  20.96,  60.16],
    ["M9",  99.36,  60.16], ["M9",  60.16,  99.36], ["M9", 144.16,  99.36]
]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement, and again by clock leaf after the clock tree"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.request$*", "u_cfg_sync.ring_idle$*"]
reason = "handshake request into the ring domain and its acknowledge back into the core, two flops each"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.held_set*", "u_cfg_sync.held_flag*"]
reason = "committed set held in the ring domain while the acknowledge is low, loaded into the core's pending copy only through the clock gate that the synchronized acknowledge opens"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.snapshot*"]
reason = "status counters held in the core from one transfer to the next, loaded into the ring's copy only through the clock gate that the synchronized request opens"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is asserted at once and released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the pins control the resets, and they are held steady while the chains shift"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = [
          "bin_ctx[6]", "bin_ctx[7]", "bin_ctx[8]", "bin_ctx[15]", "bin_ctx[16]", "bin_ctx[17]",
          "bin_ctx[24]", "bin_ctx[25]", "bin_ctx[26]", "bin_ctx[33]", "bin_ctx[34]", "bin_ctx[35]",
          "bin_ctx[42]", "bin_ctx[43]", "bin_ctx[44]", "bin_ctx[51]", "bin_ctx[52]", "bin_ctx[53]",
          "bin_ctx[60]", "bin_ctx[61]", "bin_ctx[62]", "bin_ctx[69]", "bin_ctx[70]", "bin_ctx[71]",
          "bin_ctx[78]", "bin_ctx[79]", "bin_ctx[80]", "bin_ctx[87]", "bin_ctx[88]", "bin_ctx[89]",
          "bin_ctx[96]", "bin_ctx[97]", "bin_ctx[98]", "bin_ctx[105]", "bin_ctx[106]", "bin_ctx[107]"
]
reason = "the largest context index is 42, so bits 8 to 6 of every bin's context field are always 0"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
# The block's grid takes 1.5% of the 2.5% rail budget and the top's grid the
# rest, since their drops add.
[[goal]]
figure = "ir_drop_pct"
max    = 1.5
