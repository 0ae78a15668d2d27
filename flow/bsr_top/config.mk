# ============================================================================
# config.mk
# ORFS synthesis configuration of the top level
# ============================================================================

export DESIGN_NAME     = bsr_top
export DESIGN_NICKNAME = bsr_top
export VERILOG_FILES   = $(BSR_RTL)

# The partitions are hardened separately
export SYNTH_BLACKBOXES = bsr_part

# The partition's macros are read too, because its sources are parsed
BSR_MACROS             = fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64

include $(dir $(DESIGN_CONFIG))../synth.mk
