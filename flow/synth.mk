# ============================================================================
# synth.mk
# ORFS synthesis settings shared by both levels
# ============================================================================

export PLATFORM               = asap7
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(BSR_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 889

# Slow corner, stock adders off, three threshold voltages
export CORNER                 = WC
export ADDER_MAP_FILE         =
export ASAP7_USE_VT           = $(BSR_VT)
export SYNTH_ARGS             = $(BSR_SYNTH_ARGS)
export SYNTH_HIERARCHICAL     = 0

# Macros stay black boxes
LEF_DIR                       = $(FLOW_HOME)/platforms/asap7/lef
LIB_DIR_NLDM                  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export ADDITIONAL_LEFS        = $(foreach macro,$(BSR_MACROS),$(LEF_DIR)/$(macro).lef)
export ADDITIONAL_LIBS        = $(foreach macro,$(BSR_MACROS),$(LIB_DIR_NLDM)/$(macro).lib)
