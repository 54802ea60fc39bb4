# ------------------------------------------------------------------
# post_place.tcl  Supply connections of cells added in placement
# ------------------------------------------------------------------
# Port buffers and repair buffers come in after the grid was built, so
# their supply pins are joined to VDD and VSS here by the grid's rules.
global_connect
