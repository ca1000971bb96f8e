# register port ECO on the routed top
# The frozen sources and scripts above rebuild the frozen layout unchanged. The patch is applied to a copy of the
# sources and the testbench, the copy is synthesized as the reference of the equivalence check, and
# eco/regport_ack.tcl edits the routed database of the frozen top into build/wrb_top_eco.
ECO_PATCH := eco/regport_ack.patch
ECO_SRC := $(BUILD)/eco_src
ECO_TOP := $(BUILD)/wrb_top_eco
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SOURCES := $(TOP_RTL) $(wildcard rtl/models/*.sv tb/*.sv tb/cells/*.sv)

.PHONY: eco_src wrb_top_eco wrb_top_eco-gds

$(ECO_SRC)/sources.key: FORCE
	$(call write_key,sha1sum $(ECO_PATCH) $(ECO_SOURCES))

$(ECO_SRC)/applied: $(ECO_SRC)/sources.key
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco_src: $(ECO_SRC)/applied
$(ECO_TOP_RTL): $(ECO_SRC)/applied ;

$(eval $(call synth_rules,top_eco,wrb_top,$(ECO_TOP_RTL),wrb_part))
$(BUILD)/synth_top_eco/wrb_top.key: | $(ECO_SRC)/applied

# the edit of the routed top, then the checks and outputs of the frozen flow's last stage
wrb_top_eco_ENV := NETLIST=$(BUILD)/synth_top_eco/wrb_top.v SDC=constraints/wrb_top_func.sdc \
  PART_CLOCK_REPORT=$(BUILD)/wrb_part/reports/final_clock_ss.txt \
  PART_LEF=$(PART_ABSTRACT)/wrb_part.lef PART_LIB=$(PART_ABSTRACT)/wrb_part_SS.lib \
  FROZEN_DIR=$(BUILD)/wrb_top

$(ECO_TOP)/eco.key: FORCE $(BUILD)/wrb_top/final.key $(BUILD)/synth_top_eco/wrb_top.key
	$(call write_key,cat $(BUILD)/wrb_top/final.key $(BUILD)/synth_top_eco/wrb_top.key; \
	  sha1sum $(FLOW_COMMON) flow/wrb_top/procs.tcl tools/router.tcl eco/regport_ack.tcl constraints/wrb_top_*.sdc)

$(ECO_TOP)/eco.odb: $(ECO_TOP)/eco.key | $(BUILD)/wrb_top/final.odb $(BUILD)/synth_top_eco/wrb_top.v
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	$(call TIMER,$(ECO_TOP)/logs/eco) env BUILD_DIR=$(ECO_TOP) $(wrb_top_eco_ENV) \
	  $(ROUTER) -log $(ECO_TOP)/logs/eco.log eco/regport_ack.tcl > /dev/null \
	  || { tail -20 $(ECO_TOP)/logs/eco.log; exit 1; }

$(ECO_TOP)/final.key: FORCE $(ECO_TOP)/eco.key
	$(call write_key,cat $(ECO_TOP)/eco.key; sha1sum flow/wrb_top/final.tcl)

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.key | $(ECO_TOP)/eco.odb
	$(call TIMER,$(ECO_TOP)/logs/final) env BUILD_DIR=$(ECO_TOP) $(wrb_top_eco_ENV) \
	  $(ROUTER) -log $(ECO_TOP)/logs/final.log flow/wrb_top/final.tcl > /dev/null \
	  || { tail -20 $(ECO_TOP)/logs/final.log; exit 1; }

# GDS and picture, as for the frozen top
$(ECO_TOP)/final_gds.key: FORCE $(ECO_TOP)/final.key $(BUILD)/wrb_part/final_gds.key
	$(call write_key,cat $(ECO_TOP)/final.key $(BUILD)/wrb_part/final_gds.key; sha1sum flow/common/gds.py)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final_gds.key | $(ECO_TOP)/final.odb $(BUILD)/wrb_part/final.gds
	$(call TIMER,$(ECO_TOP)/logs/gds) $(KLAYOUT_PYTHON) flow/common/gds.py --tech $(KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) --lef $(PART_ABSTRACT)/wrb_part.lef $(addprefix --cells ,$(GDS_CELLS)) \
	  --block $(BUILD)/wrb_part/final.gds --empty fakeregfile_64x64 \
	  $(ECO_TOP)/final.def $@ > $(ECO_TOP)/logs/gds.log 2>&1 || { tail -20 $(ECO_TOP)/logs/gds.log; exit 1; }

$(eval $(call picture_rules,wrb_top_eco,TOP_PICTURE_OPTIONS))

wrb_top_eco-gds: $(ECO_TOP)/final.gds $(ECO_TOP)/final.png
wrb_top_eco: $(ECO_TOP)/final.odb wrb_top_eco-gds eco_src
