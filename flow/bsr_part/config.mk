# ============================================================================
# config.mk
# ORFS synthesis configuration of the partition
# ============================================================================

export DESIGN_NAME     = bsr_part
export DESIGN_NICKNAME = bsr_part
export VERILOG_FILES   = $(BSR_RTL)

BSR_MACROS             = fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64

include $(dir $(DESIGN_CONFIG))../synth.mk
