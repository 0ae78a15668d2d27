# ============================================================================
# checks.mk
# Own sign-off checks: scan shift, four-state reset, flat timing
# ============================================================================

BUILD               ?= build
THREADS             ?= 4

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

SCAN_PART_DB        ?= $(BUILD)/bsr_part/6_final.odb
SCAN_TOP_DB         ?= $(BUILD)/bsr_top/6_final.odb
SCAN_PART_CHAINS    ?= $(BUILD)/bsr_part/reports/scan_chains.txt
SCAN_TOP_CHAINS     ?= $(BUILD)/bsr_top/reports/scan_chains.txt

XCHECK_RTL          ?= rtl
XCHECK_PART_NETLIST ?=

FLAT_TOP_OUT        ?= $(BUILD)/signoff/bsr_top
FLAT_PART_OUT       ?= $(BUILD)/signoff/bsr_part
FLAT_TOP_NETLIST    ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_PART_NETLIST   ?= $(FLAT_PART_OUT)/layout/final.v
FLAT_CORNERS        ?= slow fast
FLAT_MODES          ?= func shift mbist

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Each log is written whole and then shown, so that a failing script fails
# the target with or without pipefail in the including Makefile

.PHONY: own-scan-part own-scan-top own-xcheck own-flat

SCAN_ENV = BUILD=$(BUILD) THREADS=$(THREADS) \
           PART_DB=$(SCAN_PART_DB) TOP_DB=$(SCAN_TOP_DB) \
           PART_CHAINS=$(SCAN_PART_CHAINS) TOP_CHAINS=$(SCAN_TOP_CHAINS)

own-scan-part:
	mkdir -p $(BUILD)/checks
	status=0; $(SCAN_ENV) scripts/sim/scan_shift.sh bsr_part > $(BUILD)/checks/scan_part.log 2>&1 || status=1; \
	  cat $(BUILD)/checks/scan_part.log; exit $$status

own-scan-top:
	mkdir -p $(BUILD)/checks
	status=0; $(SCAN_ENV) scripts/sim/scan_shift.sh bsr_top > $(BUILD)/checks/scan_top.log 2>&1 || status=1; \
	  cat $(BUILD)/checks/scan_top.log; exit $$status

own-xcheck:
	mkdir -p $(BUILD)/checks
	status=0; BUILD=$(BUILD) XCHECK_RTL=$(XCHECK_RTL) XCHECK_PART_NETLIST=$(XCHECK_PART_NETLIST) \
	  scripts/sim/xcheck.sh > $(BUILD)/checks/xcheck.log 2>&1 || status=1; \
	  cat $(BUILD)/checks/xcheck.log; exit $$status

own-flat:
	mkdir -p $(BUILD)/checks
	status=0; BUILD=$(BUILD) THREADS=$(THREADS) \
	  FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_PART_OUT=$(FLAT_PART_OUT) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	  FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_MODES="$(FLAT_MODES)" \
	  scripts/sta/flat_timing.sh > $(BUILD)/checks/flat.log 2>&1 || status=1; \
	  cat $(BUILD)/checks/flat.log; exit $$status
