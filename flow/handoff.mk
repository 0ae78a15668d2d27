# ============================================================================
# handoff.mk
# Views for chip integration from the routed levels
# ============================================================================

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_LOGS    ?= $(BUILD)/handoff_logs
HANDOFF_MODES   := func shift mbist

# The sign-off corners of ASAP7. The kit has one set of extraction rules, so
# every corner takes the flow's one extraction of the routed level.
HANDOFF_CORNERS := SS TT FF

PART_VIEW_FILES := bsr_part.lef bsr_part_slow.lib bsr_part_typical.lib bsr_part_fast.lib

.PHONY: handoff

handoff: $(HANDOFF)/MANIFEST.txt

# The top's layout takes in the partition's
$(BUILD)/bsr_top/6_final.gds: $(BUILD)/bsr_part/6_final.gds

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# The mode's files are read on the routed level with its extracted wires,
# so that each port budget's reference register is resolved on the built
# tree, nearest the mean arrival at the slow and the fast corner, and the
# mode is written out as plain SDC.
define HANDOFF_SDC_TCL
source flow/common.tcl
source flow/corners.tcl

read_db $$build_dir/6_final.odb
read_corners
foreach corner {slow fast} {
  read_spef -corner $$corner $$build_dir/6_final.spef
}

set ::clock_tree_built 1
foreach file $$::env(HANDOFF_SDC_FILES) {
  read_sdc $$file
}
write_sdc -no_timestamp $$::env(HANDOFF_SDC)

puts "FLOW STAGE DONE handoff [file tail $$::env(HANDOFF_SDC)]"
endef
export HANDOFF_SDC_TCL

# ----------------------------------------------------------------------------
# Views of each level
# ----------------------------------------------------------------------------

# $(1) level, $(2) flow SDC, $(3) extra constraint inputs
define HANDOFF_RULES

$(HANDOFF)/$(1).gds: $(BUILD)/$(1)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $$< $$@

# The netlist and the parasitics are written with the final database
$(HANDOFF)/$(1).v: $(BUILD)/$(1)/6_final.odb
	mkdir -p $(HANDOFF)
	cp $(BUILD)/$(1)/6_final.v $$@

$(addprefix $(HANDOFF)/$(1)_,$(addsuffix .spef,$(HANDOFF_CORNERS))): \
    $(HANDOFF)/$(1)_%.spef: $(BUILD)/$(1)/6_final.odb
	mkdir -p $(HANDOFF)
	cp $(BUILD)/$(1)/6_final.spef $$@

# Every spare cell with its place, state and clock
$(HANDOFF)/spares_$(1).csv: $(BUILD)/$(1)/6_final.odb flow/spare_list.tcl flow/clock_root.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	SPARE_ODB=$(BUILD)/$(1)/6_final.odb SPARE_OUT=$$@ SPARE_SUMMARY=$(HANDOFF)/spares_$(1)_summary.txt \
	  $(OPENROAD) flow/spare_list.tcl 2>&1 | tee $(HANDOFF_LOGS)/spares_$(1).log
	flow/check_log.sh $(HANDOFF_LOGS)/spares_$(1).log

# Counts by kind and clock, written with the list
$(HANDOFF)/spares_$(1)_summary.txt: $(HANDOFF)/spares_$(1).csv
	test -s $$@

$(addprefix $(HANDOFF)/$(1)_,$(addsuffix .sdc,$(HANDOFF_MODES))): \
    $(HANDOFF)/$(1)_%.sdc: $(BUILD)/$(1)/6_final.odb $(wildcard constraints/$(1)/*.sdc) \
    signoff/$(1).toml scripts/signoff/mode_sdc.py flow/common.tcl flow/corners.tcl $(3)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	HANDOFF_SDC=$$@ HANDOFF_SDC_FILES="$$$$(python3 scripts/signoff/mode_sdc.py signoff/$(1).toml $$*)" \
	  $(call STAGE_ENV,$(1),$(2)) $(OPENROAD) <(printf '%s\n' "$$$$HANDOFF_SDC_TCL") 2>&1 \
	  | tee $(HANDOFF_LOGS)/$(1)_$$*.log
	flow/check_log.sh $(HANDOFF_LOGS)/$(1)_$$*.log

endef

$(eval $(call HANDOFF_RULES,bsr_part,$(PART_SDC),))
$(eval $(call HANDOFF_RULES,bsr_top,$(TOP_SDC),$(PART_VIEWS)))

$(addprefix $(HANDOFF)/,$(PART_VIEW_FILES)): $(HANDOFF)/%: $(BUILD)/bsr_part/views/%
	mkdir -p $(HANDOFF)
	cp $< $@

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

# $(1) level, $(2) view, $(3) file, $(4) source
HANDOFF_ROW     = printf '%-9s %-14s %-24s %11s  %s  %s\n' $(1) '$(2)' $(notdir $(3)) \
                  $$(stat -c %s $(3)) $$(sha256sum $(3) | cut -d' ' -f1) '$(4)';

# $(1) database
HANDOFF_SOURCE  = printf '%-28s %11s  %s  %s\n' $(1) $$(stat -c %s $(1)) \
                  $$(sha256sum $(1) | cut -d' ' -f1) "$$(date -u -r $(1) '+%Y-%m-%d %H:%M UTC')";

HANDOFF_VIEWS  := $(foreach level,bsr_top bsr_part,$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).v \
                    $(HANDOFF)/spares_$(level).csv $(HANDOFF)/spares_$(level)_summary.txt \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef) \
                    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc)) \
                  $(addprefix $(HANDOFF)/,$(PART_VIEW_FILES))

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS)
	{ \
	  echo 'Wismar-BSR hand-off views'; \
	  echo; \
	  printf '%-9s %-14s %-24s %11s  %-64s  %s\n' Level View File Bytes SHA-256 Source; \
	  $(call HANDOFF_ROW,bsr_top,layout,$(HANDOFF)/bsr_top.gds,$(BUILD)/bsr_top/6_final.odb with $(BUILD)/bsr_part/6_final.gds) \
	  $(call HANDOFF_ROW,bsr_part,layout,$(HANDOFF)/bsr_part.gds,$(BUILD)/bsr_part/6_final.odb) \
	  $(call HANDOFF_ROW,bsr_part,abstract,$(HANDOFF)/bsr_part.lef,$(BUILD)/bsr_part/6_final.odb) \
	  $(foreach corner,slow typical fast, \
	    $(call HANDOFF_ROW,bsr_part,timing $(corner),$(HANDOFF)/bsr_part_$(corner).lib,$(BUILD)/bsr_part/6_final.odb)) \
	  $(foreach level,bsr_top bsr_part, \
	    $(call HANDOFF_ROW,$(level),netlist,$(HANDOFF)/$(level).v,$(BUILD)/$(level)/6_final.odb) \
	    $(call HANDOFF_ROW,$(level),spare cells,$(HANDOFF)/spares_$(level).csv,$(BUILD)/$(level)/6_final.odb) \
	    $(call HANDOFF_ROW,$(level),spare counts,$(HANDOFF)/spares_$(level)_summary.txt,$(BUILD)/$(level)/6_final.odb) \
	    $(foreach corner,$(HANDOFF_CORNERS), \
	      $(call HANDOFF_ROW,$(level),parasitics $(corner),$(HANDOFF)/$(level)_$(corner).spef,$(BUILD)/$(level)/6_final.odb)) \
	    $(foreach mode,$(HANDOFF_MODES), \
	      $(call HANDOFF_ROW,$(level),mode $(mode),$(HANDOFF)/$(level)_$(mode).sdc,$(BUILD)/$(level)/6_final.odb with $(shell python3 scripts/signoff/mode_sdc.py signoff/$(level).toml $(mode))))) \
	  echo; \
	  echo 'Source databases'; \
	  $(call HANDOFF_SOURCE,$(BUILD)/bsr_top/6_final.odb) \
	  $(call HANDOFF_SOURCE,$(BUILD)/bsr_part/6_final.odb) \
	} > $@.tmp
	mv $@.tmp $@

.PHONY: clean-handoff

clean: clean-handoff

clean-handoff:
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
