# ------------------------------------------------------------------
# check_floorplan_bad.mk  Flow settings that break the floorplan rules
# ------------------------------------------------------------------
# Routes into the chip's M8 and M9, gives the macros no halo, and names a
# square outline that is not the placed database's.
export MAX_ROUTING_LAYER = M9
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export DIE_AREA          = 0 0 190 190
