# ==============================================================================
# pdn.tcl  -  power grid, M1 rails to M9 supply pins
# ==============================================================================
# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M5 and M6 are shared with signals, so their straps stay narrow. M7 carries
# few signals and takes a strap pair of the widest legal width every 1.8 um.
# M8 and M9 carry power alone and are filled as far as the spacing rule
# allows, since the block is fed from single bump sites and spreads their
# current on these layers.
# Straps of 1.8 um need 1.0 um to their neighbour over a long parallel run,
# and stay under the 1.805 um width that asks for double cuts.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 1.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.8   -spacing 1.0   -pitch 5.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8   -spacing 1.0   -pitch 5.6 -offset 2.0

# Cut pitches keep the via arrays at the spacing of the cut layers (V6 and V7
# need 0.046 between 0.032 cuts, V8 0.057 between 0.040 cuts); the defaults
# stand too close above M6.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# The SRAM supply pins are M4 rails across the macro. A queue draws about
# 6.5 mW on 8.36 um of width, so six strap pairs on M5, 1.08 um apart, tap
# every rail many times and carry the current up to the core grid's M6. They
# stay 0.9 um and more inside the macro's sides, because vias at the rail ends
# crowd the signal pins on the pin side.
# A grade that draws more current sets CTB_MACRO_STRAPS to more pairs at a
# closer pitch, and CTB_MACRO_M6_PITCH to M6 strap pairs over the macros at
# that pitch, which tap the M5 pairs more often and carry the current to M7.
set macro_straps {6 1.08}
if {[info exists ::env(CTB_MACRO_STRAPS)] && $::env(CTB_MACRO_STRAPS) ne ""} {
    set macro_straps $::env(CTB_MACRO_STRAPS)
}
lassign $macro_straps strap_count strap_pitch

define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.0 \
    -number_of_straps $strap_count
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
if {[info exists ::env(CTB_MACRO_M6_PITCH)] && $::env(CTB_MACRO_M6_PITCH) ne ""} {
    add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(CTB_MACRO_M6_PITCH) -offset 0.513
    add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
}
