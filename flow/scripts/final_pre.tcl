# ==============================================================================
# final_pre.tcl  -  before the final report
# ==============================================================================
# The platform gives M8 and M9 no resistance, which stops the drop analysis of
# the final report. These are the extraction rules' values at least width.
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03
