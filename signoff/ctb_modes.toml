# ==============================================================================
# ctb_modes.toml  -  design and modes of the 850 MHz revisions
# ==============================================================================

design = "design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ctb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctb_shift.sdc"]
