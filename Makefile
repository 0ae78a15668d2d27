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

# Threads for each level, and for one stage by its log name. A stage
# repeats exactly only at a fixed count, and these are the counts of every
# run on record.
THREADS_bsr_part         ?= 6
THREADS_bsr_top          ?= 8
THREADS_bsr_top_5_route  ?= 14
THREADS_bsr_top_5_eco    ?= 14
STAGE_THREADS   = $(or $(THREADS_$(1)_$(4)),$(THREADS_$(1)),$(THREADS))
OPENROAD        = openroad -no_init -no_splash -exit -threads $(STAGE_THREADS)
# Pictures are drawn by the viewer without an X server
GUI             = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui
STAGE_ENV       = FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_SDC=$(2) FLOW_THREADS=$(STAGE_THREADS)
COMMON_TCL     := flow/common.tcl flow/checks.tcl flow/bsr_part/layers.tcl flow/bsr_top/layers.tcl
RUN_STAGE       = $(STAGE_ENV) $(OPENROAD) $(3) 2>&1 | tee $(BUILD)/$(1)/logs/$(4).log; \
                  flow/check_log.sh $(BUILD)/$(1)/logs/$(4).log

.PHONY: all synth-part floorplan-part place-part views-part test-formal \
        synth-top floorplan-top place-top ci-place ci clean FORCE \
        ci-function ci-layout model test-part bench signoff-function \
        check-floorplan early-part early-top test-shift-hold test-framing test-mbist-status \
        test-drc-edges test-drc-deck

all: place-top

synth-part:     $(BUILD)/bsr_part/1_synth.v
floorplan-part: $(BUILD)/bsr_part/2_floorplan.odb
place-part:     $(BUILD)/bsr_part/3_place_final.odb
synth-top:      $(BUILD)/bsr_top/1_synth.v
floorplan-top:  $(BUILD)/bsr_top/2_floorplan.odb
place-top:      $(BUILD)/bsr_top/3_place_final.odb

# Partition through global placement, with scan stitched
ci-place:       $(BUILD)/bsr_part/3_place.odb

# Partition views for the top
PART_VIEWS     := $(addprefix $(BUILD)/bsr_part/views/,bsr_part.lef \
                  bsr_part_slow.lib bsr_part_fast.lib bsr_part_typical.lib)
PLACE_VIEWS    := $(addprefix $(BUILD)/bsr_part/views_place/,bsr_part.lef \
                  bsr_part_slow.lib bsr_part_fast.lib bsr_part_typical.lib)

views-part:     $(PART_VIEWS) $(PLACE_VIEWS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The README's test command. The function checks and the flow run side by
# side: make -j2 ci.
ci: ci-function ci-layout

ci-function: model test-part test-framing test-mbist-status test-formal test-drc-edges test-drc-deck signoff-function

ci-layout: check-floorplan early-part early-top test-shift-hold

model:
	python3 model/test_model.py

test-part:
	bash tests/part/run.sh

bench:
	bash tb/run.sh

test-framing:
	bash tests/framing/run.sh

test-mbist-status:
	bash tests/mbist_status/run.sh

test-formal:
	bash tests/formal/run.sh

# The full-die metal check against layouts that break each rule once
test-drc-edges:
	bash tests/drc_edges/run.sh

# The platform deck over a whole die, on the layout that breaks each
# metal length rule once
test-drc-deck:
	bash tests/drc_deck/run.sh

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

# scan_en's shift-mode hold checks into the clk_reg and tck domains
test-shift-hold: synth-top $(PLACE_VIEWS)
	bash tests/shift_hold/run.sh $(BUILD)/bsr_top/1_synth.v $(BUILD)/bsr_part/views_place \
	  $(BUILD)/shift_hold/synth.txt

early-top: synth-top $(PLACE_VIEWS)
	signoff run signoff/bsr_top.toml --early $(BUILD)/bsr_top/1_synth.v \
	  -D part_views=$(BUILD)/bsr_part/views_place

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
	  flow/scan_stitch.tcl flow/scan_order.tcl flow/clock_root.tcl flow/spares.tcl $(2) $(3)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/.stamp/place $(BUILD)/$(1)/2_floorplan.odb
	$(call RUN_STAGE,$(1),$(2),flow/place.tcl,3_1_place)

$(BUILD)/$(1)/.stamp/repair: FORCE $(BUILD)/$(1)/3_place.odb
	@$(STAMP) $$@ $(BUILD)/$(1)/3_place.odb $(COMMON_TCL) flow/repair.tcl flow/reports.tcl $(2) $(3)

$(BUILD)/$(1)/3_place_final.odb: $(BUILD)/$(1)/.stamp/repair $(BUILD)/$(1)/3_place.odb
	$(call RUN_STAGE,$(1),$(2),flow/repair.tcl,3_2_repair)
	$(STAGE_ENV) $(GUI) flow/picture.tcl 2>&1 \
	  | tee $(BUILD)/$(1)/logs/3_3_picture.log

endef

$(eval $(call LEVEL_RULES,bsr_part,$(PART_SDC),))
$(eval $(call LEVEL_RULES,bsr_top,$(TOP_SDC),$(PLACE_VIEWS),flow/strip_block_parameters.py))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# $(1) stage (place or final), $(2) database, $(3) folder
define VIEW_RULES

$(BUILD)/bsr_part/.stamp/views_$(1): FORCE $(BUILD)/bsr_part/$(2)
	@$(STAMP) $$@ $(BUILD)/bsr_part/$(2) $(COMMON_TCL) flow/views.tcl $(PART_SDC)

# One session a corner, so that no view takes another corner's arcs
$(addprefix $(BUILD)/bsr_part/$(3)/,bsr_part.lef bsr_part_slow.lib bsr_part_fast.lib bsr_part_typical.lib) &: \
    $(BUILD)/bsr_part/.stamp/views_$(1) $(BUILD)/bsr_part/$(2)
	mkdir -p $(BUILD)/bsr_part/$(3)
	for corner in slow fast typical; do \
	  FLOW_VIEWS_STAGE=$(1) FLOW_CORNER=$$$$corner $(call RUN_STAGE,bsr_part,$(PART_SDC),flow/views.tcl,4_views_$(1)_$$$$corner); \
	done

endef

$(eval $(call VIEW_RULES,place,3_place_final.odb,views_place))
$(eval $(call VIEW_RULES,final,6_final.odb,views))

# ----------------------------------------------------------------------------
# Clock tree, routing, final database and GDS, one set per level
# ----------------------------------------------------------------------------

.PHONY: cts-part groute-part route-part final-part gds-part \
        cts-top groute-top route-top eco-top final-top gds-top

cts-part:       $(BUILD)/bsr_part/4_cts.odb
groute-part:    $(BUILD)/bsr_part/5_groute.odb
route-part:     $(BUILD)/bsr_part/5_route.odb
final-part:     $(BUILD)/bsr_part/6_final.odb
gds-part:       $(BUILD)/bsr_part/6_final.gds
cts-top:        $(BUILD)/bsr_top/4_cts.odb
groute-top:     $(BUILD)/bsr_top/5_groute.odb
route-top:      $(BUILD)/bsr_top/5_route.odb
eco-top:        $(BUILD)/bsr_top/5_eco.odb
final-top:      $(BUILD)/bsr_top/6_final.odb
gds-top:        $(BUILD)/bsr_top/6_final.gds

PART_SDC_ALL   := $(sort $(PART_SDC) $(wildcard $(dir $(PART_SDC))*.sdc))
TOP_SDC_ALL    := $(sort $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))*.sdc))
LAYOUT_TCL     := $(COMMON_TCL) flow/corners.tcl flow/reports.tcl

# The kit's SLVT cells, the partition's layout at the top; the macros have
# no layout of their own
PLATFORM_GDS   := $(FLOW_HOME)/platforms/asap7/gds
GDS_EXTRA_part := $(PLATFORM_GDS)/asap7sc7p5t_28_SL_220121a.gds
GDS_EXTRA_top  := $(PLATFORM_GDS)/asap7sc7p5t_28_SL_220121a.gds $(CURDIR)/$(BUILD)/bsr_part/6_final.gds
# Every flavour's cell abstracts, since the layer map places a cell by its
# LEF size, and one left out is placed as a dummy without it
CELL_LEFS      := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LEF_EXTRA_part :=
LEF_EXTRA_top  := $(CURDIR)/$(BUILD)/bsr_part/views/bsr_part.lef

# The top is finished from a repair round on its routed database, the Vt
# swaps that flat timing asks for and its edge pins drawn at length
ROUTED_part    := 5_route.odb
ROUTED_top     := 5_eco_pins.odb

$(BUILD)/bsr_top/.stamp/eco: FORCE $(BUILD)/bsr_top/5_route.odb
	@$(STAMP) $@ $(BUILD)/bsr_top/5_route.odb $(LAYOUT_TCL) flow/eco.tcl flow/eco_route.tcl flow/eco_swap.tcl flow/eco_clock.tcl flow/extract.tcl flow/port_references.tcl $(TOP_SDC_ALL)

$(BUILD)/bsr_top/5_eco.odb: $(BUILD)/bsr_top/.stamp/eco $(BUILD)/bsr_top/5_route.odb
	$(call RUN_STAGE,bsr_top,$(TOP_SDC),flow/eco.tcl,5_eco)

# Capture registers at the partitions' outputs whose hold flat timing at FF
# reads under zero (each partition's copy with its own extraction), where
# the sign-off's partition views read it met: each listed register moves
# from LVT to RVT, whose hold time at FF is larger, with every wire kept
# (flow/eco_swap.tcl). The list was read from run T28's flat timing
# (scripts/sta/flat_timing.sh): -1.15, -1.08 and -0.17 ps at FF in every
# mode; with the swaps, +3.2, +2.8 and +4.0 ps, and setup at SS unchanged.
# Each line is a Tcl list of the database's cell name (brackets escaped, as
# the ECO rounds write them) and the new master; a cell that the list names
# and the netlist lacks stops the stage.
TOP_FLAT_SWAPS := flow/bsr_top/flat_hold_swaps.txt

$(BUILD)/bsr_top/.stamp/eco_flat: FORCE $(BUILD)/bsr_top/5_eco.odb
	@$(STAMP) $@ $(BUILD)/bsr_top/5_eco.odb $(COMMON_TCL) flow/eco_swap.tcl $(TOP_FLAT_SWAPS)

$(BUILD)/bsr_top/5_eco_flat.odb: $(BUILD)/bsr_top/.stamp/eco_flat $(BUILD)/bsr_top/5_eco.odb
	ECO_IN=$(BUILD)/bsr_top/5_eco.odb ECO_OUT=$@ ECO_SWAPS=$(TOP_FLAT_SWAPS) \
	  $(call RUN_STAGE,bsr_top,$(TOP_SDC),flow/eco_swap.tcl,5_eco_flat)

# Each edge pin is drawn 48 nm long from the die edge, over the platform
# deck's minimum length, and a net with a wire gets metal of the pin's
# layer under it in that wire; a port that no cell reads keeps its pin
# alone (flow/pin_lengths.tcl); every wire is kept
$(BUILD)/bsr_top/.stamp/eco_pins: FORCE $(BUILD)/bsr_top/5_eco_flat.odb
	@$(STAMP) $@ $(BUILD)/bsr_top/5_eco_flat.odb $(COMMON_TCL) flow/pin_lengths.tcl

$(BUILD)/bsr_top/5_eco_pins.odb: $(BUILD)/bsr_top/.stamp/eco_pins $(BUILD)/bsr_top/5_eco_flat.odb
	ECO_IN=$(BUILD)/bsr_top/5_eco_flat.odb ECO_OUT=$@ ECO_REPORT=$(BUILD)/bsr_top/reports/5_pins.txt \
	  $(call RUN_STAGE,bsr_top,$(TOP_SDC),flow/pin_lengths.tcl,5_eco_pins)

# $(1) level, $(2) SDC, $(3) all SDC files, $(4) short name, $(5) extra
# clock-tree inputs
define LAYOUT_RULES

$(BUILD)/$(1)/.stamp/cts: FORCE $(BUILD)/$(1)/3_place_final.odb $(5)
	@$(STAMP) $$@ $(BUILD)/$(1)/3_place_final.odb $(LAYOUT_TCL) flow/cts.tcl $(3) $(5)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/.stamp/cts $(BUILD)/$(1)/3_place_final.odb
	$(call RUN_STAGE,$(1),$(2),flow/cts.tcl,4_cts)

$(BUILD)/$(1)/.stamp/groute: FORCE $(BUILD)/$(1)/4_cts.odb
	@$(STAMP) $$@ $(BUILD)/$(1)/4_cts.odb $(LAYOUT_TCL) flow/groute.tcl flow/congestion.tcl flow/port_references.tcl flow/hold_margins.tcl $(3)

$(BUILD)/$(1)/5_groute.odb: $(BUILD)/$(1)/.stamp/groute $(BUILD)/$(1)/4_cts.odb
	$(call RUN_STAGE,$(1),$(2),flow/groute.tcl,5_groute)
	$(call STAGE_ENV,$(1),$(2)) $(GUI) flow/congestion.tcl 2>&1 \
	  | tee $(BUILD)/$(1)/logs/5_congestion.log

$(BUILD)/$(1)/.stamp/route: FORCE $(BUILD)/$(1)/5_groute.odb
	@$(STAMP) $$@ $(BUILD)/$(1)/5_groute.odb $(LAYOUT_TCL) flow/route.tcl $(3)

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/.stamp/route $(BUILD)/$(1)/5_groute.odb
	$(call RUN_STAGE,$(1),$(2),flow/route.tcl,5_route)

$(BUILD)/$(1)/.stamp/final: FORCE $(BUILD)/$(1)/$(ROUTED_$(4))
	@$(STAMP) $$@ $(BUILD)/$(1)/$(ROUTED_$(4)) $(LAYOUT_TCL) flow/final.tcl flow/port_references.tcl flow/picture.tcl $(3)

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/.stamp/final $(BUILD)/$(1)/$(ROUTED_$(4))
	FLOW_ROUTED=$(BUILD)/$(1)/$(ROUTED_$(4)) $(call RUN_STAGE,$(1),$(2),flow/final.tcl,6_final)
	FLOW_STAGE=6_final $(call STAGE_ENV,$(1),$(2)) $(GUI) flow/picture.tcl 2>&1 \
	  | tee $(BUILD)/$(1)/logs/6_picture.log

# The DEF is streamed from the ORFS results folder, since the layer map's
# LEF paths count from the DEF's folder
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb
	mkdir -p $(call ORFS_RESULTS,$(1)) $(call ORFS_LOGS,$(1))
	cp $(BUILD)/$(1)/6_final.def $(call ORFS_RESULTS,$(1))/6_final.def
	rm -f $(call ORFS_RESULTS,$(1))/6_1_merged.gds
	$(call ORFS,$(1),$(2)) do-klayout_tech do-klayout do-gds-merged \
	  GDS_ALLOW_EMPTY='fake.*' \
	  ADDITIONAL_GDS="$(GDS_EXTRA_$(4))" \
	  ADDITIONAL_LEFS="$(CELL_LEFS) $$(foreach macro,$(BSR_MACROS_$(4)),$(FLOW_HOME)/platforms/asap7/lef/$$(macro).lef) $(LEF_EXTRA_$(4))" \
	  2>&1 | tee $(BUILD)/$(1)/logs/6_gds.log
	! grep -E -i 'error|Macro not found' $(BUILD)/$(1)/logs/6_gds.log
	cp $(call ORFS_RESULTS,$(1))/6_1_merged.gds $$@

endef

# The partition's clock report comes with its final database, and the top's
# tree reads it
$(BUILD)/bsr_part/reports/6_final_clock.txt: $(BUILD)/bsr_part/6_final.odb
	test -f $@

BSR_MACROS_part := fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
BSR_MACROS_top  := fakeram_256x128

$(eval $(call LAYOUT_RULES,bsr_part,$(PART_SDC),$(PART_SDC_ALL),part,))
$(eval $(call LAYOUT_RULES,bsr_top,$(TOP_SDC),$(TOP_SDC_ALL),top,flow/cts_top.tcl flow/scan_order.tcl flow/mirror.tcl flow/port_references.tcl $(BUILD)/bsr_part/reports/6_final_clock.txt $(PART_VIEWS)))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The command runs on each level, and then the project's own scripts.
# Every step runs, whatever an earlier one found; the target fails at the
# end if any of them failed. The levels are made by two jobs, so that the
# partition's sign-off runs while the top is still built, on fewer cores.
# SIGNOFF_ARGS may add --record or --release.
SIGNOFF_STATUS := $(BUILD)/signoff/status
SIGNOFF_JOBS_part ?= 6
SIGNOFF_JOBS_top  ?= 12
SIGNOFF_ARGS   ?=

.PHONY: signoff signoff-part signoff-top own-checks own-shift-hold bumps-check

signoff:
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	-$(MAKE) --no-print-directory -j2 -k signoff-part signoff-top
	-$(MAKE) --no-print-directory -k own-checks
	flow/signoff_status.sh $(SIGNOFF_STATUS) signoff-part signoff-top own-checks

signoff-part: $(BUILD)/bsr_part/6_final.gds $(PART_VIEWS)
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/bsr_part.toml -j $(SIGNOFF_JOBS_part) $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/signoff/bsr_part.log
	touch $(SIGNOFF_STATUS)/$@

signoff-top: $(BUILD)/bsr_top/6_final.gds bumps-check
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/bsr_top.toml -j $(SIGNOFF_JOBS_top) $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/signoff/bsr_top.log
	touch $(SIGNOFF_STATUS)/$@

own-checks: own-layout own-scan-part own-scan-top own-xcheck own-flat own-shift-hold
	mkdir -p $(SIGNOFF_STATUS)
	touch $(SIGNOFF_STATUS)/$@

# The stitched netlist adds the side chains' scan enables to the gates
own-shift-hold: $(BUILD)/bsr_top/6_final.odb
	bash tests/shift_hold/run.sh $(BUILD)/bsr_top/6_final.v $(BUILD)/bsr_part/views \
	  $(BUILD)/signoff/own/shift_hold.txt

include scripts/signoff/checks.mk
include scripts/sim/checks.mk

# The bump feed points in the top's configuration follow its final straps
bumps-check: $(BUILD)/bsr_top/6_final.odb
	STRAPS_ODB=$(BUILD)/bsr_top/6_final.odb STRAPS_OUT=$(BUILD)/bsr_top/reports/straps_M9.txt \
	  STRAPS_LAYER=M9 openroad -no_init -no_splash -exit scripts/dump_straps.tcl
	python3 scripts/bump_sources.py signoff/bsr_top.toml --check \
	  --straps $(BUILD)/bsr_top/reports/straps_M9.txt

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------

clean:
	rm -rf $(BUILD)/bsr_part $(BUILD)/bsr_top $(SCRATCH)

include flow/handoff.mk
