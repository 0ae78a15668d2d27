# ============================================================================
# Makefile
# Wismar-BSR implementation flow through global routing
# ============================================================================

SHELL          := bash
.SHELLFLAGS    := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME      ?= /opt/orfs/flow
THREADS        ?= 8
PART_SDC       ?= constraints/bsr_part/flow.sdc
TOP_SDC        ?= constraints/bsr_top/flow.sdc

BUILD          := build
SCRATCH        := $(BUILD)/flow_scratch
RTL            := $(sort $(wildcard rtl/*.sv))
STAMP          := flow/stamp.sh

# ----------------------------------------------------------------------------
# Synthesis settings
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so it must stay out of the mapping
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_VT       ?= LVT RVT
SYNTH_ARGS     ?= -noabc

ORFS            = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
                  WORK_HOME=$(CURDIR)/$(SCRATCH)/orfs \
                  FLOW_VARIANT=base \
                  NUM_CORES=$(THREADS) \
                  BSR_RTL="$(addprefix $(CURDIR)/,$(RTL))" \
                  BSR_SDC=$(CURDIR)/$(2) \
                  BSR_VT="$(SYNTH_VT)" \
                  BSR_SYNTH_ARGS="$(SYNTH_ARGS)" \
                  DONT_USE_CELLS="$(DONT_USE)"

ORFS_RESULTS    = $(SCRATCH)/orfs/results/asap7/$(1)/base
ORFS_LOGS       = $(SCRATCH)/orfs/logs/asap7/$(1)/base

# ----------------------------------------------------------------------------
# Own stages
# ----------------------------------------------------------------------------

OPENROAD       := openroad -no_init -no_splash -exit -threads $(THREADS)
STAGE_ENV       = FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_SDC=$(2) FLOW_THREADS=$(THREADS)
COMMON_TCL     := flow/common.tcl flow/checks.tcl flow/bsr_part/layers.tcl flow/bsr_top/layers.tcl
RUN_STAGE       = $(STAGE_ENV) $(OPENROAD) $(3) 2>&1 | tee $(BUILD)/$(1)/logs/$(4).log; \
                  flow/check_log.sh $(BUILD)/$(1)/logs/$(4).log

.PHONY: all synth-part floorplan-part place-part views-part \
        synth-top floorplan-top place-top ci-place ci clean FORCE \
        ci-function ci-layout model test-part bench signoff-function \
        check-floorplan early-part early-top

all: place-top

synth-part:     $(BUILD)/bsr_part/1_synth.v
floorplan-part: $(BUILD)/bsr_part/2_floorplan.odb
place-part:     $(BUILD)/bsr_part/3_place_final.odb
views-part:     $(BUILD)/bsr_part/views/bsr_part.lef
synth-top:      $(BUILD)/bsr_top/1_synth.v
floorplan-top:  $(BUILD)/bsr_top/2_floorplan.odb
place-top:      $(BUILD)/bsr_top/3_place_final.odb

# Partition through global placement, with scan stitched
ci-place:       $(BUILD)/bsr_part/3_place.odb

# Partition views for the top
PART_VIEWS     := $(BUILD)/bsr_part/views/bsr_part.lef \
                  $(BUILD)/bsr_part/views/bsr_part_slow.lib \
                  $(BUILD)/bsr_part/views/bsr_part_fast.lib \
                  $(BUILD)/bsr_part/views/bsr_part_typical.lib

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The README's test command. The function checks and the flow run side by
# side: make -j2 ci.
ci: ci-function ci-layout

ci-function: model test-part signoff-function

ci-layout: check-floorplan early-part early-top

model:
	python3 model/test_model.py

test-part:
	bash tests/part/run.sh

bench:
	bash tb/run.sh

signoff-function:
	signoff lock
	signoff run signoff/bsr_part.toml --only lock,design --out $(BUILD)/signoff/ci_part
	signoff run signoff/bsr_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function

check-floorplan: place-part
	CHECK_LEVEL=bsr_part CHECK_ODB=$(BUILD)/bsr_part/3_place_final.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	bash tests/check_floorplan/run.sh

early-part: place-part
	signoff run signoff/bsr_part.toml --early $(BUILD)/bsr_part/3_place_final.odb

early-top: synth-top $(PART_VIEWS)
	signoff run signoff/bsr_top.toml --early $(BUILD)/bsr_top/1_synth.v

FORCE:

# ----------------------------------------------------------------------------
# Stage rules, one set per level
# ----------------------------------------------------------------------------

# $(1) level, $(2) SDC, $(3) extra floorplan inputs, $(4) extra synthesis inputs
define LEVEL_RULES

$(BUILD)/$(1)/.stamp/synth: FORCE
	@$(STAMP) $$@ $(RTL) flow/synth.mk flow/$(1)/config.mk flow/synth_cells.py $(4) \
	  -- "$(DONT_USE)" "$(SYNTH_VT)" "$(SYNTH_ARGS)"

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/.stamp/synth
	mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	rm -rf $(call ORFS_RESULTS,$(1)) $(call ORFS_LOGS,$(1))
	$(call ORFS,$(1),$(2)) do-yosys-canonicalize do-yosys 2>&1 \
	  | tee $(BUILD)/$(1)/logs/1_synth.log > /dev/null
	cp $(call ORFS_RESULTS,$(1))/1_2_yosys.v $$@.tmp
	flow/strip_block_parameters.py $$@.tmp
	flow/synth_cells.py $$@.tmp \
	  > $(BUILD)/$(1)/reports/synth_cells.txt
	mv $$@.tmp $$@

$(BUILD)/$(1)/.stamp/floorplan: FORCE $(BUILD)/$(1)/1_synth.v $(3)
	@$(STAMP) $$@ $(BUILD)/$(1)/1_synth.v $(COMMON_TCL) flow/floorplan.tcl \
	  flow/scan_swap.tcl flow/$(1)/layout.tcl $(2) $(3)

$(SCRATCH)/$(1)/2_1_floorplan.odb: $(BUILD)/$(1)/.stamp/floorplan $(BUILD)/$(1)/1_synth.v
	mkdir -p $(SCRATCH)/$(1) $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(call RUN_STAGE,$(1),$(2),flow/floorplan.tcl,2_1_floorplan)

$(BUILD)/$(1)/.stamp/pdn: FORCE $(SCRATCH)/$(1)/2_1_floorplan.odb
	@$(STAMP) $$@ $(SCRATCH)/$(1)/2_1_floorplan.odb $(COMMON_TCL) flow/pdn.tcl $(2)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/.stamp/pdn $(SCRATCH)/$(1)/2_1_floorplan.odb
	$(call RUN_STAGE,$(1),$(2),flow/pdn.tcl,2_2_pdn)

$(BUILD)/$(1)/.stamp/place: FORCE $(BUILD)/$(1)/2_floorplan.odb
	@$(STAMP) $$@ $(BUILD)/$(1)/2_floorplan.odb $(COMMON_TCL) flow/place.tcl \
	  flow/scan_stitch.tcl $(2) $(3)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/.stamp/place $(BUILD)/$(1)/2_floorplan.odb
	$(call RUN_STAGE,$(1),$(2),flow/place.tcl,3_1_place)

$(BUILD)/$(1)/.stamp/repair: FORCE $(BUILD)/$(1)/3_place.odb
	@$(STAMP) $$@ $(BUILD)/$(1)/3_place.odb $(COMMON_TCL) flow/repair.tcl flow/reports.tcl $(2) $(3)

$(BUILD)/$(1)/3_place_final.odb: $(BUILD)/$(1)/.stamp/repair $(BUILD)/$(1)/3_place.odb
	$(call RUN_STAGE,$(1),$(2),flow/repair.tcl,3_2_repair)
	xvfb-run -a env $(STAGE_ENV) openroad -no_init -no_splash -gui flow/picture.tcl 2>&1 \
	  | tee $(BUILD)/$(1)/logs/3_3_picture.log

endef

$(eval $(call LEVEL_RULES,bsr_part,$(PART_SDC),))
$(eval $(call LEVEL_RULES,bsr_top,$(TOP_SDC),$(PART_VIEWS),flow/strip_block_parameters.py))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

$(BUILD)/bsr_part/.stamp/views: FORCE $(BUILD)/bsr_part/3_place_final.odb
	@$(STAMP) $@ $(BUILD)/bsr_part/3_place_final.odb $(COMMON_TCL) flow/views.tcl $(PART_SDC)

# One session a corner, so that no view takes another corner's arcs
$(PART_VIEWS) &: $(BUILD)/bsr_part/.stamp/views $(BUILD)/bsr_part/3_place_final.odb
	mkdir -p $(BUILD)/bsr_part/views
	for corner in slow fast typical; do \
	  FLOW_CORNER=$$corner $(call RUN_STAGE,bsr_part,$(PART_SDC),flow/views.tcl,4_views_$$corner); \
	done

# ----------------------------------------------------------------------------
# Partition clock tree and global route
# ----------------------------------------------------------------------------

.PHONY: cts-part groute-part

cts-part:       $(BUILD)/bsr_part/4_cts.odb
groute-part:    $(BUILD)/bsr_part/5_groute.odb

PART_SDC_ALL   := $(sort $(PART_SDC) $(wildcard $(dir $(PART_SDC))*.sdc))

$(BUILD)/bsr_part/.stamp/cts: FORCE $(BUILD)/bsr_part/3_place_final.odb
	@$(STAMP) $@ $(BUILD)/bsr_part/3_place_final.odb $(COMMON_TCL) flow/corners.tcl \
	  flow/reports.tcl flow/cts.tcl $(PART_SDC_ALL)

$(BUILD)/bsr_part/4_cts.odb: $(BUILD)/bsr_part/.stamp/cts $(BUILD)/bsr_part/3_place_final.odb
	$(call RUN_STAGE,bsr_part,$(PART_SDC),flow/cts.tcl,4_cts)

$(BUILD)/bsr_part/.stamp/groute: FORCE $(BUILD)/bsr_part/4_cts.odb
	@$(STAMP) $@ $(BUILD)/bsr_part/4_cts.odb $(COMMON_TCL) flow/corners.tcl \
	  flow/groute.tcl flow/congestion.tcl $(PART_SDC_ALL)

$(BUILD)/bsr_part/5_groute.odb: $(BUILD)/bsr_part/.stamp/groute $(BUILD)/bsr_part/4_cts.odb
	$(call RUN_STAGE,bsr_part,$(PART_SDC),flow/groute.tcl,5_groute)
	xvfb-run -a env $(STAGE_ENV) openroad -no_init -no_splash -gui flow/congestion.tcl 2>&1 \
	  | tee $(BUILD)/bsr_part/logs/5_congestion.log

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------

clean:
	rm -rf $(BUILD)/bsr_part $(BUILD)/bsr_top $(SCRATCH)
