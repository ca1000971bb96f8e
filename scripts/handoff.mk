# views for chip integration, from the final databases of both levels and the sign-off command's extraction
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_PART_LIB := $(BUILD)/wrb_part/abstract/wrb_part_SS.lib
.PHONY: handoff

# build folder of a level: the top is handed off with its ECO
handoff_dir = $(if $(filter wrb_top,$(1)),$(TOP_LAYOUT),$(1))

# Databases are named by their absolute path, which no rule of the flow matches, so a missing one stops the hand-off
# here instead of starting the flow. The owner of the flow orders the hand-off after the runs that make them.
HANDOFF_FROM := $(abspath $(BUILD))

.PRECIOUS: $(HANDOFF_LOGS)/%.extracted

$(HANDOFF_FROM)/%:
	@echo "handoff: $@ is missing; build both levels (make all abstract) and run make signoff on them first"
	@exit 1

HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git --no-optional-locks status --porcelain),+dirty)

# source, command, note: the manifest's row of a file
define handoff_row
@printf '%s\t%s\t%s\t%s\t%s\n' "$(@F)" "$(1)" "$(HANDOFF_COMMIT)" "$(strip $(2))" "$(3)" > $(HANDOFF_LOGS)/$(@F).row
endef

# source, command, note: runs the command and keeps its row
define handoff_run
@mkdir -p $(@D) $(HANDOFF_LOGS)
$(2) > $(HANDOFF_LOGS)/$(@F).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(@F).log; exit 1; }
$(call handoff_row,$(1),$(2),$(3))
endef

HANDOFF_ROUTER = env BUILD_DIR=$(BUILD)/$(call handoff_dir,$(1)) LEVEL=$(1) WORK=$(HANDOFF_LOGS) PART_CELL=wrb_part MACRO_CELL=fakeregfile_64x64 \
  $(if $(filter wrb_top,$(1)),PART_LIB=$(HANDOFF_PART_LIB)) DATABASE=$(BUILD)/$(call handoff_dir,$(1))/final.odb

# notes that go with the files into the manifest
NOTE_GDS := the kit has no layout of fakeregfile_64x64: its instances are empty cells of that name
NOTE_TOP_GDS := the partition layout is merged into the eight wrb_part instances. $(NOTE_GDS)
NOTE_PART_LIB := written by the flow from its own extraction. fakeregfile_64x64 has a typical view only: its arcs are estimates at every corner
NOTE_TOP_LEF := supply pins are the M9 straps. Every layer in use is blocked over the die
NOTE_TOP_LIB := functional constraints without driving cells and partitions by their own timing views. Exceptions that end at registers (reset and crossing bounds) are left out so those arcs are pessimistic. fakeregfile_64x64 has a typical view only: its arcs are estimates
NOTE_SCAN := chain order from scan_in to scan_out. Each scan flop passes QN on so a chain of odd length inverts
NOTE_NETLIST := without supplies and without tap and fill cells
NOTE_PG_NETLIST := with supplies and every cell
NOTE_SPEF := the kit holds one extraction model: this file serves SS and TT and FF
NOTE_SDC := port budgets resolved to the register nearest the mean clock arrival at SS and TT and FF
NOTE_BUDGETS := the func port budgets of wrb_part alone. One set holds at every placement. The header gives the reference register arrival at each corner
NOTE_CLOCK := one session a corner on the final database and sign-off extraction. Macro arrivals rest on the typical-only fakeregfile_64x64 model (estimate)
NOTE_FLAT := both levels flat on sign-off extraction at SS and FF

# views that the flow does not write, with the reason
define HANDOFF_ABSENT
fakeregfile_64x64.gds: the kit ships the register file as an abstract with a typical timing view only, so both GDS hold an empty cell in its place, to be filled with the memory's own layout
wrb_part_TT.spef wrb_part_FF.spef wrb_top_TT.spef wrb_top_FF.spef: the kit's extraction rules hold one model, so wrb_part.spef and wrb_top.spef serve every corner
flat_timing.rpt at TT: flat timing runs at SS and FF only, so insertion delay and skew at TT are in the levels' own clock reports
endef

# copies of views that the flow writes, each once its level's layout is the one that sign-off extracted
# level, target, source below the build folder, note
define handoff_copy
$(HANDOFF)/$(2): $(HANDOFF_FROM)/$(3) $(HANDOFF_LOGS)/$(call handoff_dir,$(1)).extracted
	$$(call handoff_run,$(BUILD)/$(3),cp $(BUILD)/$(3) $$@,$$($(4)))
endef

$(eval $(call handoff_copy,wrb_part,wrb_part.gds,wrb_part/final.gds,NOTE_GDS))
$(eval $(call handoff_copy,wrb_top,wrb_top.gds,$(TOP_LAYOUT)/final.gds,NOTE_TOP_GDS))
$(eval $(call handoff_copy,wrb_part,wrb_part.lef,wrb_part/abstract/wrb_part.lef,))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,wrb_part,wrb_part_$(corner).lib,wrb_part/abstract/wrb_part_$(corner).lib,NOTE_PART_LIB)))
$(eval $(call handoff_copy,wrb_part,wrb_part.v,wrb_part/final.v,NOTE_NETLIST))
$(eval $(call handoff_copy,wrb_top,wrb_top.v,$(TOP_LAYOUT)/final.v,NOTE_NETLIST))
$(eval $(call handoff_copy,wrb_part,scan_chains_wrb_part.txt,wrb_part/reports/scan_chains.txt,NOTE_SCAN))
$(eval $(call handoff_copy,wrb_top,scan_chains_wrb_top_clk.txt,$(TOP_LAYOUT)/reports/scan_chains_clk.txt,NOTE_SCAN))
$(eval $(call handoff_copy,wrb_top,scan_chains_wrb_top_reg_clk.txt,$(TOP_LAYOUT)/reports/scan_chains_reg_clk.txt,NOTE_SCAN))

# The sign-off command extracts each level again from its DEF, with via resistance. Its parasitics are handed off,
# and the views and reports below use them, once the DEF that it read is the final one. Its copy of the DEF marks
# the supply pins special, which is taken out of both before they are compared.
HANDOFF_PIN_MARK := s/^\(    - VDD + NET VDD\|    - VSS + NET VSS\) + SPECIAL + /\1 + /
$(HANDOFF_LOGS)/%.extracted: $(HANDOFF_FROM)/%/final.def $(HANDOFF_FROM)/signoff/%/layout/final.def \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FROM)/signoff/%/parasitics/$(corner).spef)
	@mkdir -p $(@D)
	@[ "$$(sed -e '$(HANDOFF_PIN_MARK)' $(BUILD)/$*/final.def | sha1sum)" = \
	  "$$(sed -e '$(HANDOFF_PIN_MARK)' $(BUILD)/signoff/$*/layout/final.def | sha1sum)" ] \
	  || { echo "handoff: sign-off's extraction of $* is of another layout; run the sign-off command on the final one"; exit 1; }
	touch $@

# level, build folder
define handoff_spef
$(HANDOFF)/$(1).spef: $(HANDOFF_LOGS)/$(2).extracted
	@for corner in TT FF; do cmp -s $(BUILD)/signoff/$(2)/parasitics/SS.spef $(BUILD)/signoff/$(2)/parasitics/$$$$corner.spef \
	  || { echo "handoff: sign-off's $$$$corner parasitics of $(2) differ from SS; hand off each corner"; exit 1; }; done
	$$(call handoff_run,$(BUILD)/signoff/$(2)/parasitics/SS.spef,cp $(BUILD)/signoff/$(2)/parasitics/SS.spef $$@,$$(NOTE_SPEF))
endef

$(foreach level,wrb_part wrb_top,$(eval $(call handoff_spef,$(level),$(call handoff_dir,$(level)))))

# views written in the router
HANDOFF_SCRIPT_INPUTS := scripts/handoff_views.tcl flow/common/settings.tcl flow/common/setup.tcl

$(HANDOFF)/wrb_top.lef: $(HANDOFF_FROM)/$(TOP_LAYOUT)/final.odb $(HANDOFF_LOGS)/$(TOP_LAYOUT).extracted $(HANDOFF_SCRIPT_INPUTS)
	$(call handoff_run,$(BUILD)/$(TOP_LAYOUT)/final.odb,$(call HANDOFF_ROUTER,wrb_top) VIEW=lef OUT=$@ $(ROUTER) scripts/handoff_views.tcl,$(NOTE_TOP_LEF))

# level
define handoff_pg_netlist
$(HANDOFF)/$(1).pg.v: $(HANDOFF_FROM)/$(call handoff_dir,$(1))/final.odb $(HANDOFF_LOGS)/$(call handoff_dir,$(1)).extracted \
  $(HANDOFF_SCRIPT_INPUTS)
	$$(call handoff_run,$(BUILD)/$(call handoff_dir,$(1))/final.odb,$$(call HANDOFF_ROUTER,$(1)) VIEW=netlist OUT=$$@ \
	  $$(ROUTER) scripts/handoff_views.tcl,$$(NOTE_PG_NETLIST))
endef

$(foreach level,wrb_part wrb_top,$(eval $(call handoff_pg_netlist,$(level))))

$(HANDOFF)/wrb_top_%.lib: $(HANDOFF_FROM)/$(TOP_LAYOUT)/final.odb $(HANDOFF_LOGS)/$(TOP_LAYOUT).extracted \
  $(HANDOFF_FROM)/wrb_part/abstract/wrb_part_%.lib constraints/wrb_top_func.sdc $(HANDOFF_SCRIPT_INPUTS)
	$(call handoff_run,$(BUILD)/$(TOP_LAYOUT)/final.odb with $(BUILD)/signoff/$(TOP_LAYOUT)/parasitics/$*.spef,$(call HANDOFF_ROUTER,wrb_top) \
	  VIEW=liberty CORNER=$* SPEF=$(BUILD)/signoff/$(TOP_LAYOUT)/parasitics/$*.spef OUT=$@ $(ROUTER) scripts/handoff_views.tcl,$(NOTE_TOP_LIB))

# level, mode
define handoff_sdc
$(HANDOFF)/$(1)_$(2).sdc: $(HANDOFF_FROM)/$(call handoff_dir,$(1))/final.odb $(HANDOFF_LOGS)/$(call handoff_dir,$(1)).extracted constraints/$(1)_$(2).sdc \
  $(HANDOFF_SCRIPT_INPUTS) $(if $(filter wrb_top,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FROM)/wrb_part/abstract/wrb_part_$(corner).lib))
	$$(call handoff_run,constraints/$(1)_$(2).sdc on $(BUILD)/$(call handoff_dir,$(1))/final.odb,$$(call HANDOFF_ROUTER,$(1)) VIEW=sdc MODE=$(2) \
	  SPEF=$(BUILD)/signoff/$(call handoff_dir,$(1))/parasitics/SS.spef OUT=$$@ $$(ROUTER) scripts/handoff_views.tcl,$$(NOTE_SDC))
endef

$(foreach level,wrb_part wrb_top,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

$(HANDOFF)/wrb_part_budgets.sdc: $(HANDOFF_FROM)/wrb_part/final.odb $(HANDOFF_LOGS)/wrb_part.extracted \
  constraints/wrb_part_func.sdc $(HANDOFF_SCRIPT_INPUTS)
	$(call handoff_run,constraints/wrb_part_func.sdc on $(BUILD)/wrb_part/final.odb,$(call HANDOFF_ROUTER,wrb_part) VIEW=budgets \
	  MODE=func SPEF=$(BUILD)/signoff/wrb_part/parasitics/SS.spef OUT=$@ $(ROUTER) scripts/handoff_views.tcl,$(NOTE_BUDGETS))

# clock reports, one session a corner, the tree's structure from the first
HANDOFF_CLOCK_INPUTS := scripts/clock_report.tcl flow/common/settings.tcl flow/common/setup.tcl

# level, corner
define handoff_clock_corner
$(HANDOFF_LOGS)/clock_$(1)_$(2).txt: $(HANDOFF_FROM)/$(call handoff_dir,$(1))/final.odb $(HANDOFF_LOGS)/$(call handoff_dir,$(1)).extracted \
  constraints/$(1)_func.sdc \
  $(HANDOFF_CLOCK_INPUTS) $(if $(filter wrb_top,$(1)),$(HANDOFF_FROM)/wrb_part/abstract/wrb_part_$(2).lib)
	$$(call HANDOFF_ROUTER,$(1)) CORNER=$(2) SPEF=$(BUILD)/signoff/$(call handoff_dir,$(1))/parasitics/$(2).spef OUT=$$@ \
	  $(if $(filter SS,$(2)),TREE_OUT=$(HANDOFF_LOGS)/clock_$(1)_tree.txt) $$(ROUTER) scripts/clock_report.tcl \
	  > $(HANDOFF_LOGS)/clock_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/clock_$(1)_$(2).log; exit 1; }
endef

$(foreach level,wrb_part wrb_top,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_clock_corner,$(level),$(corner)))))

$(HANDOFF)/clock_%.rpt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/clock_%_$(corner).txt)
	cat $(HANDOFF_LOGS)/clock_$*_tree.txt $^ > $@
	$(call handoff_row,$(BUILD)/$(call handoff_dir,$*)/final.odb with $(BUILD)/signoff/$(call handoff_dir,$*)/parasitics,$(call HANDOFF_ROUTER,$*) \
	  CORNER=SS|TT|FF $(ROUTER) scripts/clock_report.tcl,$(NOTE_CLOCK))

# Flat timing of both levels, by the project's own script. Its figures may miss (exit 1) and still go into the hand-off;
# a run that cannot read its inputs (exit 2) stops it.
HANDOFF_FLAT_INPUTS := $(abspath $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST) \
  $(foreach corner,SS FF,$(subst {corner},$(corner),$(FLAT_TOP_SPEF) $(FLAT_PART_SPEF))))
HANDOFF_FLAT = python3 -B scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) --part-netlist $(FLAT_PART_NETLIST) \
  --top-spef '$(FLAT_TOP_SPEF)' --part-spef '$(FLAT_PART_SPEF)' --sdc '$(FLAT_SDC)' --liberty-dir $(FLAT_LIBERTY_DIR) \
  --timer '$(FLAT_TIMER)' $(addprefix --lef ,$(FLAT_LEF)) --out $(HANDOFF_LOGS)/flat

$(HANDOFF)/flat_timing.rpt: $(HANDOFF_FLAT_INPUTS) $(HANDOFF_LOGS)/wrb_part.extracted $(HANDOFF_LOGS)/$(TOP_LAYOUT).extracted \
  scripts/flat_timing.py scripts/flat_timing.tcl $(wildcard constraints/wrb_top_*.sdc)
	@mkdir -p $(HANDOFF_LOGS)/flat
	$(HANDOFF_FLAT) > $(HANDOFF_LOGS)/flat_timing.rpt.log 2>&1; test $$? -le 1 || { cat $(HANDOFF_LOGS)/flat_timing.rpt.log; exit 1; }
	cp $(HANDOFF_LOGS)/flat/flat_timing.rpt $@
	$(call handoff_row,$(FLAT_TOP_NETLIST) and $(FLAT_PART_NETLIST) with sign-off parasitics,$(HANDOFF_FLAT),$(NOTE_FLAT). \
	  Missed: $$(grep '^MISS' $(HANDOFF_LOGS)/flat/summary.txt | cut -d: -f1 | cut -c6- | xargs))

# every file with its source, commit and command
HANDOFF_FILES := $(addprefix $(HANDOFF)/,wrb_part.gds wrb_top.gds wrb_part.lef wrb_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),wrb_part_$(corner).lib wrb_top_$(corner).lib) wrb_part.v wrb_top.v wrb_part.pg.v wrb_top.pg.v \
  wrb_part.spef wrb_top.spef $(foreach mode,$(HANDOFF_MODES),wrb_part_$(mode).sdc wrb_top_$(mode).sdc) wrb_part_budgets.sdc \
  clock_wrb_part.rpt clock_wrb_top.rpt flat_timing.rpt scan_chains_wrb_part.txt scan_chains_wrb_top_clk.txt \
  scan_chains_wrb_top_reg_clk.txt)

$(HANDOFF)/manifest.csv: $(HANDOFF_FILES) scripts/handoff_manifest.py
	$(file > $(HANDOFF_LOGS)/absent.txt,$(HANDOFF_ABSENT))
	python3 -B scripts/handoff_manifest.py --folder $(HANDOFF) --rows $(HANDOFF_LOGS) --absent $(HANDOFF_LOGS)/absent.txt \
	  --commit '$(HANDOFF_COMMIT)' --out $@

handoff: $(HANDOFF)/manifest.csv
