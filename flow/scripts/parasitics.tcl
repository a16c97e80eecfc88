# wire parasitics and derates, loaded with the design at every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid analysis
# (PSM-0021); these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3

# Clock wires are estimated on M5. The platform's clock figure of 51 ohm/um is nearly
# three times that of the middle layers, where the router takes the long tree wires.
set_wire_rc -clock -layer M5

# write_sdc leaves out set_timing_derate, so the derates are read again here.
source [file join $::env(SWP_CONSTRAINTS) swp_port_derates.sdc]
