# ------------------------------------------------------------------
# outline_bad.mk  Flow settings with a core that is not the database's
# ------------------------------------------------------------------
# A core shrunk to leave a 5 um pin margin, written into the settings but
# not into the built database.
export DIE_AREA  = 0 0 264.6 133.38
export CORE_AREA = 5.0 5.0 259.6 128.38
