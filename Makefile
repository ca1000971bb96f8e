include tools/tools.mk

THREADS ?= 8
BUILD := build
LIBERTY_DIR := $(BUILD)/synth_lib
KIT_LIBERTY := /opt/orfs/flow/platforms/asap7/lib/NLDM

PART_STAGES := floorplan power scan_swap global_place scan_stitch detail_place cts repair groute droute final
PART_ABSTRACT_FROM := final
TOP_STAGES := floorplan pdn place cts repair groute droute eco final

# The top that is delivered is the frozen top with the register port ECO (eco/eco.mk), and the project's own checks
# read it.
TOP_LAYOUT := wrb_top_eco

.DEFAULT_GOAL := all
.PHONY: all synth wrb_part wrb_top abstract ci floorplan_check clean FORCE
.DELETE_ON_ERROR:

all: synth wrb_part wrb_top wrb_top_eco

# Every target depends on a key, a file of checksums over all that it reads. A key is written again only when its
# content changes, so make goes by content: a fresh checkout over a kept build folder redoes nothing.
define write_key
@mkdir -p $(@D)
@{ $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

TIMER = $(if $(wildcard /usr/bin/time),/usr/bin/time -f "%e s %M kB" -o $(1).time)

# slow, typical and fast Liberty of the kit, unpacked
liberty_groups = INVBUF_$(1)_$(2)_nldm_220122 SIMPLE_$(1)_$(2)_nldm_211120 AO_$(1)_$(2)_nldm_211120 \
  OA_$(1)_$(2)_nldm_211120 SEQ_$(1)_$(2)_nldm_220123
LIBERTY := $(foreach corner,SS TT FF,$(foreach vt,RVT LVT SLVT, \
  $(patsubst %,$(LIBERTY_DIR)/asap7sc7p5t_%.lib,$(call liberty_groups,$(vt),$(corner))))) \
  $(LIBERTY_DIR)/fakeregfile_64x64.lib

$(LIBERTY_DIR)/%.lib: $(KIT_LIBERTY)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIBERTY_DIR)/%.lib: $(KIT_LIBERTY)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# synthesis at the slow corner, from the sources that each level's design file lists
design_files = $(filter-out rtl/models/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
PART_RTL := $(call design_files,designs/wrb_part.json)
TOP_RTL := $(call design_files,designs/wrb_top.json)
ELAB_LIBERTY := $(LIBERTY_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(LIBERTY_DIR)/fakeregfile_64x64.lib

# level, design, sources, hardened blocks
define synth_rules
$(BUILD)/synth_$(1)/$(2).key: FORCE $(SYNTH_SCRIPT) flow/common/settings.tcl constraints/$(2)_func.sdc | $(LIBERTY)
	$$(call write_key,$(SYNTH_ELAB) --top $(2) $(foreach box,$(4),--blackbox $(box)) $(addprefix --lib ,$(ELAB_LIBERTY)) \
	  -o /dev/stdout $(3) 2>/dev/null | grep -v generated-by | sha1sum; \
	  sha1sum $(SYNTH_SCRIPT) flow/common/settings.tcl constraints/$(2)_func.sdc)

$(BUILD)/synth_$(1)/$(2).v: $(BUILD)/synth_$(1)/$(2).key
	$(call TIMER,$(BUILD)/synth_$(1)/synth) env DESIGN=$(2) OUT_DIR=$(BUILD)/synth_$(1) THREADS=$(THREADS) \
	  BLACKBOX="$(4)" SDC=constraints/$(2)_func.sdc RTL_FILES="$(3)" \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/synth_$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/synth_$(1)/synth.log; exit 1; }
endef

$(eval $(call synth_rules,part,wrb_part,$(PART_RTL),))
$(eval $(call synth_rules,top,wrb_top,$(TOP_RTL),wrb_part))

synth: $(BUILD)/synth_part/wrb_part.v $(BUILD)/synth_top/wrb_top.v

# Layout stages: flow/LEVEL/STAGE.tcl runs in the router with BUILD_DIR set, reads the previous stage's
# checkpoint from it and writes STAGE.odb there. Its key holds the previous key and the scripts.
FLOW_COMMON = flow/common/*.tcl flow/scan/*.tcl

# level, stage, previous key, previous target, other inputs
define stage_rules
$(BUILD)/$(1)/$(2).key: FORCE $(3) | $(4) $(5)
	$$(call write_key,cat $(3); sha1sum $(FLOW_COMMON) $(wildcard flow/$(1)/procs.tcl) flow/$(1)/$(2).tcl constraints/$(1)_*.sdc $(5))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key | $(4)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(call TIMER,$(BUILD)/$(1)/logs/$(2)) env BUILD_DIR=$(BUILD)/$(1) $($(1)_ENV) \
	  $(ROUTER) -log $(BUILD)/$(1)/logs/$(2).log flow/$(1)/$(2).tcl > /dev/null \
	  || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
.PHONY: $(1)-$(2)
endef

# level, stages; the first stage starts from the synthesized netlist
define level_rules
$(eval $(call stage_rules,$(1),$(firstword $(2)),$(BUILD)/synth_$(3)/$(1).key,$(BUILD)/synth_$(3)/$(1).v,$(4)))
$(foreach i,$(wordlist 2,$(words $(2)),$(shell seq $(words $(2)))), \
  $(eval $(call stage_rules,$(1),$(word $(i),$(2)),$(BUILD)/$(1)/$(word $(shell expr $(i) - 1),$(2)).key, \
    $(BUILD)/$(1)/$(word $(shell expr $(i) - 1),$(2)).odb,)))
endef

# partition abstract for the top: LEF, and Liberty at each corner in a session of its own
PART_ABSTRACT := $(BUILD)/wrb_part/abstract
PART_VIEWS := $(PART_ABSTRACT)/wrb_part.lef $(PART_ABSTRACT)/wrb_part_SS.lib $(PART_ABSTRACT)/wrb_part_TT.lib \
  $(PART_ABSTRACT)/wrb_part_FF.lib

wrb_part_ENV := NETLIST=$(BUILD)/synth_part/wrb_part.v SDC=constraints/wrb_part_func.sdc
wrb_top_ENV := NETLIST=$(BUILD)/synth_top/wrb_top.v SDC=constraints/wrb_top_func.sdc \
  PART_CLOCK_REPORT=$(BUILD)/wrb_part/reports/final_clock_ss.txt \
  PART_LEF=$(PART_ABSTRACT)/wrb_part.lef PART_LIB=$(PART_ABSTRACT)/wrb_part_SS.lib

$(eval $(call level_rules,wrb_part,$(PART_STAGES),part,))
$(eval $(call level_rules,wrb_top,$(TOP_STAGES),top,$(PART_VIEWS) tools/router.tcl))

$(PART_ABSTRACT)/abstract.key: FORCE $(BUILD)/wrb_part/$(PART_ABSTRACT_FROM).key
	$(call write_key,cat $(BUILD)/wrb_part/$(PART_ABSTRACT_FROM).key; sha1sum $(FLOW_COMMON) flow/wrb_part/abstract.tcl constraints/wrb_part_func.sdc)

$(PART_ABSTRACT)/wrb_part.lef: $(PART_ABSTRACT)/abstract.key | $(BUILD)/wrb_part/$(PART_ABSTRACT_FROM).odb
	$(call TIMER,$(PART_ABSTRACT)/lef) env BUILD_DIR=$(BUILD)/wrb_part SOURCE=$(PART_ABSTRACT_FROM) VIEW=lef \
	  $(ROUTER) -log $(PART_ABSTRACT)/lef.log flow/wrb_part/abstract.tcl > /dev/null || { tail -20 $(PART_ABSTRACT)/lef.log; exit 1; }

$(PART_ABSTRACT)/wrb_part_%.lib: $(PART_ABSTRACT)/abstract.key | $(BUILD)/wrb_part/$(PART_ABSTRACT_FROM).odb
	$(call TIMER,$(PART_ABSTRACT)/$*) env BUILD_DIR=$(BUILD)/wrb_part SOURCE=$(PART_ABSTRACT_FROM) VIEW=$* \
	  $(ROUTER) -log $(PART_ABSTRACT)/$*.log flow/wrb_part/abstract.tcl > /dev/null || { tail -20 $(PART_ABSTRACT)/$*.log; exit 1; }

abstract: $(PART_VIEWS)

# partition GDS: the routed DEF with the kit's cell layouts, streamed by KLayout; the register file has no layout
KIT := /opt/orfs/flow/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeregfile_64x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/wrb_part/final_gds.key: FORCE $(BUILD)/wrb_part/final.key
	$(call write_key,cat $(BUILD)/wrb_part/final.key; sha1sum flow/common/gds.py)

$(BUILD)/wrb_part/final.gds: $(BUILD)/wrb_part/final_gds.key | $(BUILD)/wrb_part/final.odb
	$(call TIMER,$(BUILD)/wrb_part/logs/gds) $(KLAYOUT_PYTHON) flow/common/gds.py --tech $(KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) --empty fakeregfile_64x64 \
	  $(BUILD)/wrb_part/final.def $@ > $(BUILD)/wrb_part/logs/gds.log 2>&1 || { tail -20 $(BUILD)/wrb_part/logs/gds.log; exit 1; }

# Pictures have keys of their own, so that a change of drawing redraws only the picture. Fill, taps and vias are
# left out, and the supply mesh is drawn as thin lines or not at all, because it would cover the cells.
PICTURE_OPTIONS = --lef $(KIT)/lef/fakeregfile_64x64.lef --skip "VIA.*|FILLER.*|DECAP.*|TAPCELL.*"
PART_PICTURE_OPTIONS = $(PICTURE_OPTIONS) --width 800 --straps M5,M6
TOP_PICTURE_OPTIONS = $(PICTURE_OPTIONS) --width 1200 --clock clk

# level, name of its picture options
define picture_rules
$(BUILD)/$(1)/final_png.key: FORCE $(BUILD)/$(1)/final_gds.key
	$$(call write_key,cat $(BUILD)/$(1)/final_gds.key; sha1sum flow/common/picture.py; echo '$$($(2))')

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final_png.key | $(BUILD)/$(1)/final.gds
	$(KLAYOUT_PYTHON) flow/common/picture.py $($(2)) --def $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds $$@ \
	  > $(BUILD)/$(1)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
endef

wrb_part-gds: $(BUILD)/wrb_part/final.gds $(BUILD)/wrb_part/final.png
.PHONY: wrb_part-gds

# top GDS, with the partition's GDS merged into its eight instances
$(BUILD)/wrb_top/final_gds.key: FORCE $(BUILD)/wrb_top/final.key $(BUILD)/wrb_part/final_gds.key
	$(call write_key,cat $(BUILD)/wrb_top/final.key $(BUILD)/wrb_part/final_gds.key; sha1sum flow/common/gds.py)

$(BUILD)/wrb_top/final.gds: $(BUILD)/wrb_top/final_gds.key | $(BUILD)/wrb_top/final.odb $(BUILD)/wrb_part/final.gds
	$(call TIMER,$(BUILD)/wrb_top/logs/gds) $(KLAYOUT_PYTHON) flow/common/gds.py --tech $(KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) --lef $(PART_ABSTRACT)/wrb_part.lef $(addprefix --cells ,$(GDS_CELLS)) \
	  --block $(BUILD)/wrb_part/final.gds --empty fakeregfile_64x64 \
	  $(BUILD)/wrb_top/final.def $@ > $(BUILD)/wrb_top/logs/gds.log 2>&1 || { tail -20 $(BUILD)/wrb_top/logs/gds.log; exit 1; }

$(eval $(call picture_rules,wrb_part,PART_PICTURE_OPTIONS))
$(eval $(call picture_rules,wrb_top,TOP_PICTURE_OPTIONS))

wrb_top-gds: $(BUILD)/wrb_top/final.gds $(BUILD)/wrb_top/final.png
.PHONY: wrb_top-gds

wrb_part: $(BUILD)/wrb_part/$(lastword $(PART_STAGES)).odb wrb_part-gds abstract
wrb_top: $(BUILD)/wrb_top/$(lastword $(TOP_STAGES)).odb wrb_top-gds

include eco/eco.mk

# continuous integration: every step runs and the summary line counts them
ci:
	THREADS=$(THREADS) scripts/ci.sh

# Both levels to GDS with the top's ECO, the sign-off command on the partition and on the top with its ECO, the
# partition first because the top's run reads its verdict, then the project's own checks of the routed layout.
# Every step runs, and the target fails if any did.
SIGNOFF_CHECKS := figures flat_timing scan_sim xcheck floorplan_check
.PHONY: signoff

signoff:
	$(MAKE) THREADS=$(THREADS) wrb_part wrb_top wrb_top_eco
	status=0; \
	$(SIGNOFF) run signoff/wrb_part.toml -j $(THREADS) --record || status=1; \
	$(SIGNOFF) run signoff/wrb_top_eco.toml -j $(THREADS) --record || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) THREADS=$(THREADS) $$check || status=1; done; \
	exit $$status

# floorplan and scan targets of the placed partition
PLATFORM_LEF := $(wildcard /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef) \
  $(wildcard /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  /opt/orfs/flow/platforms/asap7/lef/fakeregfile_64x64.lef

floorplan_check: $(BUILD)/wrb_part/detail_place.odb
	python3 -B scripts/check_floorplan.py --placed wrb_part $(BUILD)/wrb_part/detail_place.def $(addprefix --lef ,$(PLATFORM_LEF))

clean:
	rm -rf $(BUILD)/synth_part $(BUILD)/synth_top $(BUILD)/wrb_part $(BUILD)/wrb_top \
	  $(BUILD)/eco_src $(BUILD)/synth_top_eco $(BUILD)/wrb_top_eco

FORCE:

# checks beside the flow, with their output in build/checks
CHECKS := $(BUILD)/checks
SS_LIBERTY := $(foreach file,$(LIBERTY),$(if $(findstring _SS_,$(file)),$(file))) $(LIBERTY_DIR)/fakeregfile_64x64.lib
.PHONY: equiv depths scan_sim xcheck

# netlists written from the partition database, and copies for simulation
# The kit's simulation models cover the regular threshold cells only, so the low threshold cells, which do the same
# logic, are renamed to them.
.PRECIOUS: $(CHECKS)/netlist/%.v $(CHECKS)/netlist/rvt/%.v

$(CHECKS)/netlist/%.v: $(BUILD)/wrb_part/%.odb
	@mkdir -p $(@D)
	env DATABASE=$< NETLIST=$@ $(ROUTER) -log $(@D)/$*.log scripts/write_netlist.tcl > /dev/null

$(CHECKS)/netlist/rvt/%.v: $(CHECKS)/netlist/%.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $< > $@

# the last netlist of the CI flow against the partition sources, with the scan enable held low
EQUIV_STAGE := detail_place

equiv: $(BUILD)/synth_part/wrb_part.v $(CHECKS)/netlist/$(EQUIV_STAGE).v | $(LIBERTY)
	$(EQUIV) --work $(CHECKS)/equiv --netlist $(CHECKS)/netlist/$(EQUIV_STAGE).v --top wrb_part \
	  --stages $(BUILD)/synth_part/stages $(addprefix --lib ,$(SS_LIBERTY)) --clock clk --constant scan_en=0 \
	  --remove-port scan_out --threads $(THREADS) $(PART_RTL)

# bench runs at the other accepted staging depths, on a copy of the package
DEPTHS := 2 4
BENCH_MODELS = rtl/models/*.sv tb/cells/*.sv tb/wrb_tb_pkg.sv
.PRECIOUS: $(CHECKS)/depth%/wrb_pkg.sv

$(CHECKS)/depth%/wrb_pkg.sv: rtl/wrb_pkg.sv
	@mkdir -p $(@D)
	sed 's/\(STAGE_DEPTH *= *\)[0-9][0-9]*;/\1$*;/' $< > $@
	grep -q 'STAGE_DEPTH *= *$*;' $@

depth-%: $(CHECKS)/depth%/wrb_pkg.sv $(ECO_SRC)/applied FORCE
	python3 scripts/bench_runs.py --design designs/wrb_top_eco.json --package $< --files $(CHECKS)/depth$*/files.f \
	  --sim "$(call SIM,wrb_tb,$(CHECKS)/depth$*/files.f)" --out $(CHECKS)/depth$* --jobs $(THREADS) \
	  $(wildcard $(BENCH_MODELS))

depths: $(addprefix depth-,$(DEPTHS))

# shift through every chain of the routed partition, and of the routed top with its partitions, in the order of
# the stitch reports: the partitions' chains take the low scan port bits, then the top's own
SCAN_CHAIN_LIMIT := 500
KIT_MODELS := $(wildcard /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SIM_MODELS := $(KIT_MODELS) rtl/models/fakeregfile_64x64.sv
SIM_NETLIST := $(CHECKS)/final
PART_INSTANCES := $(addprefix u_part,0 1 2 3 4 5 6 7)
PART_SCAN_REPORT := $(BUILD)/wrb_part/reports/scan_chains.txt
TOP_SCAN_REPORTS := $(BUILD)/$(TOP_LAYOUT)/reports/scan_chains_clk.txt $(BUILD)/$(TOP_LAYOUT)/reports/scan_chains_reg_clk.txt
.PHONY: scan_sim-wrb_part scan_sim-wrb_top scan_sim-bad xcheck-rtl xcheck-wrb_part xcheck-wrb_top

# routed netlists with the regular threshold cells, as above
$(SIM_NETLIST)/%.v: $(BUILD)/%/final.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $< > $@

scan_sim: scan_sim-wrb_part scan_sim-wrb_top

scan_sim-wrb_part: $(SIM_NETLIST)/wrb_part.v $(PART_SCAN_REPORT)
	python3 scripts/scan_sim.py --netlist $< --top wrb_part --chains $(PART_SCAN_REPORT) --limit $(SCAN_CHAIN_LIMIT) \
	  --files $(CHECKS)/scan/wrb_part/files.f --sim "$(call SIM,scan_shift_tb,$(CHECKS)/scan/wrb_part/files.f)" \
	  --out $(CHECKS)/scan/wrb_part $(SIM_MODELS) tests/scan_shift_tb.sv

# the register clock chain shifts on the core clock's edges
scan_sim-wrb_top: $(SIM_NETLIST)/$(TOP_LAYOUT).v $(SIM_NETLIST)/wrb_part.v $(PART_SCAN_REPORT) $(TOP_SCAN_REPORTS)
	python3 scripts/scan_sim.py --netlist $< --netlist $(SIM_NETLIST)/wrb_part.v --top wrb_top \
	  $(foreach part,$(PART_INSTANCES),--chains $(PART_SCAN_REPORT):$(part)) $(addprefix --chains ,$(TOP_SCAN_REPORTS)) \
	  --clock reg_clk --hold test_mode=1 --limit $(SCAN_CHAIN_LIMIT) \
	  --files $(CHECKS)/scan/wrb_top/files.f --sim "$(call SIM,scan_shift_tb,$(CHECKS)/scan/wrb_top/files.f)" \
	  --out $(CHECKS)/scan/wrb_top $(SIM_MODELS) tests/scan_shift_tb.sv

# two chains of six flops whose third flops take each other's scan input must fail
scan_sim-bad:
	! python3 scripts/scan_sim.py --netlist tests/cases/scan_bad/crossed_chains.v --top crossed_chains \
	  --chains tests/cases/scan_bad/scan_chains.txt --limit $(SCAN_CHAIN_LIMIT) --files $(CHECKS)/scan/bad/files.f \
	  --sim "$(call SIM,scan_shift_tb,$(CHECKS)/scan/bad/files.f)" --out $(CHECKS)/scan/bad \
	  $(KIT_MODELS) tests/scan_shift_tb.sv

# four-state runs from an unknown start: the top's sources, then the routed netlists of both levels
XCHECK_RTL = $(ECO_TOP_RTL) $(wildcard rtl/models/*.sv tb/cells/*.sv) tests/xcheck_tb.sv
XCHECK_PART = rtl/wrb_pkg.sv $(SIM_MODELS) $(SIM_NETLIST)/wrb_part.v tests/xcheck_part_tb.sv
XCHECK_TOP = rtl/wrb_pkg.sv $(SIM_MODELS) $(SIM_NETLIST)/wrb_part.v $(SIM_NETLIST)/$(TOP_LAYOUT).v tests/xcheck_tb.sv

# run, testbench, files
define xcheck_rules
xcheck-$(1): $(3)
	@mkdir -p $(CHECKS)/xcheck
	printf '%s\n' $(abspath $(3)) > $(CHECKS)/xcheck/$(1).f
	$(call SIM,$(2),$(CHECKS)/xcheck/$(1).f) > $(CHECKS)/xcheck/$(1).log 2>&1 \
	  || { grep FAIL $(CHECKS)/xcheck/$(1).log || tail -5 $(CHECKS)/xcheck/$(1).log; exit 1; }
	grep '^XCHECK PASS' $(CHECKS)/xcheck/$(1).log
endef

$(eval $(call xcheck_rules,rtl,xcheck_tb,$(XCHECK_RTL)))
$(eval $(call xcheck_rules,wrb_part,xcheck_part_tb,$(XCHECK_PART)))
$(eval $(call xcheck_rules,wrb_top,xcheck_tb,$(XCHECK_TOP)))

xcheck: xcheck-rtl xcheck-wrb_part xcheck-wrb_top

include scripts/figures.mk
include scripts/handoff.mk
