# -----------------------------------------------------------------------------
# final_rc.tcl : mesh layer resistance for the final report
# -----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# of the final report. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source $::env(RMC_FLOW)/reload_sdc.tcl
