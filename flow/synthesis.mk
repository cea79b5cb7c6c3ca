# FRONT END
export SYNTH_HDL_FRONTEND = slang

# HIERARCHY
# Every module boundary stays, so that reports and placement can name the
# lanes, correlators and loop stages.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# MAPPING
# ABC's area script maps for delay on this kit and met the core period where
# the speed script did not. The platform finds no literal period in our SDC.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7407

# LIBERTY
# Synthesis maps at the slow corner. The platform's DONT_USE_CELLS stays,
# so sg13g2_slgcp_1 comes only from the clock gate wrapper.
export LIB_FILES = $(SLOW_LIB_FILES)
