source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's signal wire RC is an average over blocks whose nets mostly
# stay on M2 and M3. At the top almost every long net is a bus on M4 to M7,
# so placement estimates take those layers instead. Values fitted to the
# routed slew of release-02 (0.040 kohm/um, 0.190 fF/um) overstated those
# buses, and placement repair grew the top by 26,494 cells (oqs-27).
set_wire_rc -signal -layers {M4 M5 M6 M7}

# The platform gives M8 and M9 no resistance, which stops the grid checks
# (PSM-0021), so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
