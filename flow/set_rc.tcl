# ------------------------------------------------------------------
# set_rc.tcl  Wire parasitics for estimation before extraction
# ------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M5 and up, so its wires are estimated on M5 rather
# than with the platform's average clock layer.
set_wire_rc -clock -layer M5
