source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are estimated as M5 wire. The platform's clock estimate
# (51 ohm/um) is closer to M2, where no clock is routed.
set_wire_rc -clock -layer M5
