# layout figures and flat timing of the routed levels
# Every input is a variable, so the targets can be pointed at another build folder.
FIGURES_OUT ?= $(BUILD)/figures
FIGURES_KIT_LEF ?= /opt/orfs/flow/platforms/asap7/lef
FIGURES_LEF ?= $(FIGURES_KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FIGURES_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FIGURES_KIT_LEF)/fakeregfile_64x64.lef
FIGURES_PART_DEF ?= $(BUILD)/wrb_part/final.def
FIGURES_PART_SCAN ?= $(BUILD)/wrb_part/reports/scan_chains.txt
FIGURES_TOP_DEF ?= $(BUILD)/$(TOP_LAYOUT)/final.def
FIGURES_TOP_SCAN ?= $(BUILD)/$(TOP_LAYOUT)/reports/scan_chains_clk.txt $(BUILD)/$(TOP_LAYOUT)/reports/scan_chains_reg_clk.txt
FIGURES_PART_VIEW ?= $(BUILD)/wrb_part/abstract/wrb_part.lef

.PHONY: figures figures-wrb_part figures-wrb_top flat_timing

figures: figures-wrb_part figures-wrb_top

figures-wrb_part:
	@mkdir -p $(FIGURES_OUT)
	python3 -B scripts/layout_figures.py wrb_part $(FIGURES_PART_DEF) $(addprefix --lef ,$(FIGURES_LEF)) \
	  $(addprefix --scan-report ,$(FIGURES_PART_SCAN)) > $(FIGURES_OUT)/wrb_part.txt; \
	  status=$$?; cat $(FIGURES_OUT)/wrb_part.txt; exit $$status

# The top's chains run through the partitions, so the partition's DEF is read for their flops.
figures-wrb_top:
	@mkdir -p $(FIGURES_OUT)
	python3 -B scripts/layout_figures.py wrb_top $(FIGURES_TOP_DEF) $(addprefix --lef ,$(FIGURES_LEF) $(FIGURES_PART_VIEW)) \
	  --part-def $(FIGURES_PART_DEF) $(addprefix --part-lef ,$(FIGURES_LEF)) \
	  $(addprefix --scan-report ,$(FIGURES_TOP_SCAN)) > $(FIGURES_OUT)/wrb_top.txt; \
	  status=$$?; cat $(FIGURES_OUT)/wrb_top.txt; exit $$status

# flat timing, with {corner} and {mode} filled in by the driver for each session
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/$(TOP_LAYOUT)/layout/final.v
FLAT_PART_NETLIST ?= $(BUILD)/signoff/wrb_part/layout/final.v
FLAT_TOP_SPEF ?= $(BUILD)/signoff/$(TOP_LAYOUT)/parasitics/{corner}.spef
FLAT_PART_SPEF ?= $(BUILD)/signoff/wrb_part/parasitics/{corner}.spef
FLAT_SDC ?= constraints/wrb_top_{mode}.sdc
FLAT_LIBERTY_DIR ?= $(BUILD)/synth_lib
FLAT_OUT ?= $(FIGURES_OUT)/flat
FLAT_TOP_DEF ?= $(BUILD)/$(TOP_LAYOUT)/final.def

# The router times the flat design in under a minute a session. The open timer runs the same script
# (FLAT_TIMER = sta -no_splash -threads 1 -exit, FLAT_LEF empty), but had not finished one session after ten minutes.
FLAT_TIMER ?= $(ROUTER)
FLAT_LEF ?= $(FIGURES_LEF)

flat_timing: | $(LIBERTY)
	python3 -B scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) --part-netlist $(FLAT_PART_NETLIST) \
	  --top-spef '$(FLAT_TOP_SPEF)' --part-spef '$(FLAT_PART_SPEF)' --sdc '$(FLAT_SDC)' \
	  --liberty-dir $(FLAT_LIBERTY_DIR) --timer '$(FLAT_TIMER)' $(addprefix --lef ,$(FLAT_LEF)) --top-def $(FLAT_TOP_DEF) \
	  --out $(FLAT_OUT)

# bad cases: each must miss (exit 1), and the target fails if one passes or cannot run
.PHONY: figures-bad flat_timing-bad

figures-bad:
	python3 -B scripts/layout_figures.py wrb_part tests/cases/figures_bad/wrb_part.def --lef tests/cases/figures_bad/cells.lef; \
	  test $$? -eq 1

flat_timing-bad: | $(LIBERTY)
	python3 -B scripts/flat_timing.py --top-netlist tests/cases/flat_bad/wrb_top.v --part-netlist tests/cases/flat_bad/wrb_part.v \
	  --top-spef tests/cases/flat_bad/wrb_top.spef --part-spef tests/cases/flat_bad/wrb_part.spef \
	  --sdc 'tests/cases/flat_bad/wrb_top_{mode}.sdc' --liberty-dir $(FLAT_LIBERTY_DIR) --timer '$(FLAT_TIMER)' \
	  $(addprefix --lef ,$(FLAT_LEF)) --out $(FIGURES_OUT)/flat_bad; \
	  test $$? -eq 1

# quick static drop of the top, fed as sign-off feeds it, for judging a grid before a sign-off run
# The sign-off command's analysis engine takes a hardened block's current at the centre of each of its supply pin
# shapes, and the router's spreads it over the pins, so the quick analysis runs in the former.
IR_QUICK_TIMER := openroad -no_splash -threads $(THREADS) -exit
.PHONY: ir_quick
ir_quick: | $(LIBERTY)
	python3 -B scripts/ir_quick.py signoff/wrb_top.toml --def $(BUILD)/wrb_top/final.def \
	  --part-lef $(BUILD)/wrb_part/abstract/wrb_part.lef --part-lib $(BUILD)/wrb_part/abstract/wrb_part_TT.lib \
	  --timer '$(IR_QUICK_TIMER)' --out $(BUILD)/checks/ir_quick $(IR_QUICK_ARGS)
