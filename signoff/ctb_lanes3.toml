# ==============================================================================
# ctb_lanes3.toml  -  power feeds and constant bits of the three-lane die
# ==============================================================================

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
