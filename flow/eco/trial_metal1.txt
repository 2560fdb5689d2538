# ==============================================================================
# trial_metal1.txt  -  metal revision 1 of the first revision
# ==============================================================================
# Bit 0 of the metal revision goes from 0 to 1: its one load moves from the tie
# low cell of its revision cell to the tie high cell beside it, and the tie low
# net loses its wiring. Nothing but M1 to M3 and their vias may change. The
# load is named by its revision cell, since synthesis names the gate.

layers    M1 M3

revision  *[0].u_revision_cell.u_tie_low
revision  *[0].u_revision_cell.u_tie_high

move      *[0].u_revision_cell.u_tie_low/L  *[0].u_revision_cell.u_tie_high/H
