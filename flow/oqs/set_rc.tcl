source $::env(PLATFORM_DIR)/setRC.tcl

# Placement estimates of signal wires are fitted to the extracted routed top
# of release-02. Over the 44,873 pins with more than 50 ps of routed slew at
# SS, the routed slew was 1.20 times the estimate at the median (1.72 at the
# 90th percentile) with the M4 to M7 layer average, 1.12 with the platform's
# signal values, and 1.04 with these, which count the vias and detours that a
# bus takes between its pins and M4 to M7.
set_wire_rc -signal -resistance 0.040 -capacitance 0.190

# The platform gives M8 and M9 no resistance, which stops the grid checks
# (PSM-0021), so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
