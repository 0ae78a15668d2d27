# ============================================================================
# checks.mk
# Own layout checks after the sign-off command
# ============================================================================

BUILD          ?= build
THREADS        ?= 2
FLOW_HOME      ?= /opt/orfs/flow

OWN_SIGNOFF    ?= $(BUILD)/signoff
OWN_LOGS       ?= $(BUILD)/signoff/own
OWN_PART_ODB   ?= $(BUILD)/bsr_part/6_final.odb
OWN_TOP_ODB    ?= $(BUILD)/bsr_top/6_final.odb
OWN_PART_VIEWS ?= $(BUILD)/bsr_part/views
OWN_MODES      ?= func shift mbist
OWN_CORNERS    ?= SS FF

OWN_OPENROAD    = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) \
                  openroad -no_init -no_splash -exit -threads $(THREADS)

# The check's log keeps every line, and its status is the check's
OWN_RUN         = mkdir -p $(OWN_LOGS) && set -o pipefail && $(1) 2>&1 | tee $(OWN_LOGS)/$(2).log

.PHONY: own-layout own-layout-part own-layout-top

own-layout: own-layout-part own-layout-top

# ----------------------------------------------------------------------------
# Database checks
# ----------------------------------------------------------------------------

# $(1) level, $(2) short name, $(3) database
define OWN_DATABASE_CHECKS

.PHONY: own-slvt-$(2) own-pins-$(2) own-macros-$(2)

own-slvt-$(2): $(3)
	$$(call OWN_RUN,CHECK_LEVEL=$(1) CHECK_ODB=$(3) $$(OWN_OPENROAD) scripts/signoff/slvt_share.tcl,slvt_$(1))

own-pins-$(2): $(3)
	$$(call OWN_RUN,CHECK_LEVEL=$(1) CHECK_ODB=$(3) $$(OWN_OPENROAD) scripts/signoff/pins.tcl,pins_$(1))

own-macros-$(2): $(3)
	$$(call OWN_RUN,CHECK_LEVEL=$(1) CHECK_ODB=$(3) $$(OWN_OPENROAD) scripts/signoff/macro_orientation.tcl,macros_$(1))

own-layout-$(2): own-slvt-$(2) own-pins-$(2) own-macros-$(2)

endef

$(eval $(call OWN_DATABASE_CHECKS,bsr_part,part,$(OWN_PART_ODB)))
$(eval $(call OWN_DATABASE_CHECKS,bsr_top,top,$(OWN_TOP_ODB)))

# ----------------------------------------------------------------------------
# DRC over the SRAMs inside the partitions
# ----------------------------------------------------------------------------

# Stands in for the sign-off drc check's tool: row: the platform deck over
# every SRAM copy with the SRAMs' LEF pins drawn in. The same windows
# without the pins must fail first, so that a check that finds nothing is
# seen to find the markers.
OWN_TOP_GDS    ?= $(BUILD)/bsr_top/6_final.gds
OWN_SRAM_LEFS   = $(foreach macro,fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128, \
                    $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
OWN_PYTHON     ?= $(or $(PYTHON_EXE),python3)

.PHONY: own-drc-nested-top

own-drc-nested-top: $(OWN_TOP_GDS)
	mkdir -p $(OWN_LOGS)
	if $(OWN_PYTHON) scripts/signoff/drc_nested_srams.py $(OWN_TOP_GDS) $(OWN_LOGS)/drc_nested_no_pins \
	    $(OWN_SRAM_LEFS) --no-pins > $(OWN_LOGS)/drc_nested_no_pins.log 2>&1; then \
	  echo "drc_nested_srams.py passed without the SRAM pins"; exit 1; fi
	grep -E 'DRC NESTED SRAMS FAIL: [1-9]' $(OWN_LOGS)/drc_nested_no_pins.log
	$(call OWN_RUN,FLOW_HOME=$(FLOW_HOME) $(OWN_PYTHON) scripts/signoff/drc_nested_srams.py $(OWN_TOP_GDS) \
	  $(OWN_LOGS)/drc_nested $(OWN_SRAM_LEFS),drc_nested_bsr_top)

own-layout-top: own-drc-nested-top

# ----------------------------------------------------------------------------
# Metal lengths and edge-class spacing over the whole die
# ----------------------------------------------------------------------------

# Stands in for the sign-off drc check, which reads a sample of windows of
# a large die and whose deck leaves gaps at short edges of M1 to M3
# unmeasured (signoff/pending). tests/drc_edges/run.sh shows it failing on
# layouts that break each of its rules.
OWN_PART_GDS   ?= $(BUILD)/bsr_part/6_final.gds

.PHONY: own-drc-edges-part own-drc-edges-top

own-drc-edges-part: $(OWN_PART_GDS)
	$(call OWN_RUN,$(OWN_PYTHON) scripts/signoff/drc_edges.py --threads $(THREADS) $(OWN_PART_GDS) \
	  $(OWN_LOGS)/drc_edges_bsr_part,drc_edges_bsr_part)

own-drc-edges-top: $(OWN_TOP_GDS)
	$(call OWN_RUN,$(OWN_PYTHON) scripts/signoff/drc_edges.py --threads $(THREADS) $(OWN_TOP_GDS) \
	  $(OWN_LOGS)/drc_edges_bsr_top,drc_edges_bsr_top)

own-layout-part: own-drc-edges-part
own-layout-top: own-drc-edges-top

# ----------------------------------------------------------------------------
# The platform deck over the whole die
# ----------------------------------------------------------------------------

# Stands in for the sign-off drc check, which reads a sample of windows of
# a large die: the same deck over every window at once, every macro's LEF
# pins drawn in and pin shapes counted as metal, judged as the sign-off
# check judges its windows. Rules that the flow's stock design breaks
# (scripts/signoff/deck_stock_rules.txt, from deck_stock_rules.sh) and
# those that the installed sign-off command counts as a stock block's
# (--signoff-stock) are printed and not judged, and so are M4 spacing
# markers inside a macro's outline, among its drawn LEF pins.
OWN_DECK_LISTED = scripts/signoff/deck_stock_rules.txt
OWN_PART_LEFS   = $(foreach macro,fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64, \
                    $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

.PHONY: own-drc-deck-part own-drc-deck-top

own-drc-deck-part: $(OWN_PART_GDS)
	$(call OWN_RUN,FLOW_HOME=$(FLOW_HOME) $(OWN_PYTHON) scripts/signoff/drc_deck_die.py --threads $(THREADS) --signoff-stock \
	  $(OWN_PART_GDS) $(OWN_LOGS)/drc_deck_bsr_part $(OWN_DECK_LISTED) $(OWN_PART_LEFS),drc_deck_bsr_part)

own-drc-deck-top: $(OWN_TOP_GDS)
	$(call OWN_RUN,FLOW_HOME=$(FLOW_HOME) $(OWN_PYTHON) scripts/signoff/drc_deck_die.py --threads $(THREADS) --signoff-stock \
	  $(OWN_TOP_GDS) $(OWN_LOGS)/drc_deck_bsr_top $(OWN_DECK_LISTED) $(OWN_SRAM_LEFS),drc_deck_bsr_top)

own-layout-part: own-drc-deck-part
own-layout-top: own-drc-deck-top

.PHONY: own-utilization-part own-channels-top

own-utilization-part: $(OWN_PART_ODB)
	$(call OWN_RUN,CHECK_ODB=$(OWN_PART_ODB) $(OWN_OPENROAD) scripts/signoff/utilization.tcl,utilization_bsr_part)

own-channels-top: $(OWN_TOP_ODB)
	$(call OWN_RUN,CHECK_ODB=$(OWN_TOP_ODB) $(OWN_OPENROAD) scripts/signoff/channels.tcl,channels_bsr_top)

own-layout-part: own-utilization-part
own-layout-top: own-channels-top

# ----------------------------------------------------------------------------
# Clock-tree slew, one mode and corner a session
# ----------------------------------------------------------------------------

# $(1) level, $(2) short name, $(3) mode, $(4) corner, $(5) extra inputs
define OWN_SLEW_CHECK

.PHONY: own-slew-$(2)-$(3)-$(4)

own-slew-$(2)-$(3)-$(4): $(OWN_SIGNOFF)/$(1)/layout/final.v $(OWN_SIGNOFF)/$(1)/parasitics/$(4).spef $(5)
	$$(call OWN_RUN,CHECK_LEVEL=$(1) CHECK_MODE=$(3) CHECK_CORNER=$(4) \
	  CHECK_SDC="$$$$(python3 scripts/signoff/mode_sdc.py signoff/$(1).toml $(3))" \
	  CHECK_NETLIST=$(OWN_SIGNOFF)/$(1)/layout/final.v \
	  CHECK_SPEF=$(OWN_SIGNOFF)/$(1)/parasitics/$(4).spef \
	  CHECK_PART_VIEWS=$(OWN_PART_VIEWS) CHECK_LIBERTY_DIR=$(OWN_LOGS)/liberty \
	  $$(OWN_OPENROAD) scripts/signoff/clock_slew.tcl,slew_$(1)_$(3)_$(4))

own-layout-$(2): own-slew-$(2)-$(3)-$(4)

endef

OWN_PART_SLEW_VIEWS = $(foreach corner,slow fast,$(OWN_PART_VIEWS)/bsr_part_$(corner).lib) \
                      $(OWN_PART_VIEWS)/bsr_part.lef

$(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS), \
  $(eval $(call OWN_SLEW_CHECK,bsr_part,part,$(mode),$(corner),)) \
  $(eval $(call OWN_SLEW_CHECK,bsr_top,top,$(mode),$(corner),$(OWN_PART_SLEW_VIEWS)))))

# ----------------------------------------------------------------------------
# IR drop over both levels
# ----------------------------------------------------------------------------

.PHONY: own-ir

own-ir: $(OWN_SIGNOFF)/bsr_part/report.json $(OWN_SIGNOFF)/bsr_top/report.json
	$(call OWN_RUN,python3 scripts/signoff/ir_budget.py $^,ir_budget)

own-layout-top: own-ir

# Current of each bump; fails unless the bumps add up to the rail current
.PHONY: own-bumps-top

own-bumps-top: $(OWN_SIGNOFF)/bsr_top/report.json
	$(call OWN_RUN,python3 scripts/power/bump_currents.py signoff/bsr_top.toml $(OWN_SIGNOFF)/bsr_top/ir \
	  --report $<,bump_currents_bsr_top)

own-layout-top: own-bumps-top
