# CLOCK TREE
# The top builds its own trunk to the partitions, so it has a script of its own.
CTS_SCRIPT := flow/cts.tcl
GRT_SCRIPT := flow/grt.tcl
CTS_IN := $(OPEN) flow/corners.tcl constraints/$(LEVEL)/shift.sdc $(BUILD)/place.odb
ifeq ($(LEVEL),rxeq_top)
CTS_SCRIPT := flow/cts_rxeq_top.tcl
GRT_SCRIPT := flow/grt_rxeq_top.tcl
CTS_IN += build/rxeq_part/views/rxeq_part_typ.lib build/rxeq_part/views/rxeq_part_fast.lib
endif

$(BUILD)/cts.odb: $(call hashes,$(CTS_IN) $(CTS_SCRIPT) flow/ties.tcl)
	$(OPENROAD) $(CTS_SCRIPT) 2>&1 | tee $(LOGS)/cts.log

# GLOBAL ROUTE AND ANTENNAS
$(BUILD)/grt.odb: $(call hashes,$(CTS_IN) $(GRT_SCRIPT) $(BUILD)/cts.odb)
	$(OPENROAD) $(GRT_SCRIPT) 2>&1 | tee $(LOGS)/grt.log

# DECAP, DETAILED ROUTE AND ANTENNAS
$(BUILD)/route.odb: $(call hashes,$(OPEN) flow/route.tcl $(BUILD)/grt.odb)
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

# ECO ON THE ROUTED DATABASE
# Two rounds, each on parasitics extracted from its input in sessions of
# their own, one corner each.
define stage_extract_rule
$(BUILD)/$(1)_$(2).spef: $(call hashes,$(COMMON) flow/extract.tcl $(BUILD)/$(1).odb)
	CORNER=$(2) STAGE=$(1) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/extract_$(1)_$(2).log
endef
$(foreach stage,route eco,$(foreach corner,slow typ fast,$(eval $(call stage_extract_rule,$(stage),$(corner)))))

$(BUILD)/eco.odb: $(call hashes,$(CTS_IN) flow/eco.tcl flow/spef_opens.py $(BUILD)/route.odb $(patsubst %,$(BUILD)/route_%.spef,slow typ fast))
	ECO_INPUT=route ECO_OUTPUT=eco $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log

$(BUILD)/eco2.odb: $(call hashes,$(CTS_IN) flow/eco.tcl flow/spef_opens.py $(BUILD)/eco.odb $(patsubst %,$(BUILD)/eco_%.spef,slow typ fast))
	ECO_INPUT=eco ECO_OUTPUT=eco2 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco2.log

# FILL CELLS AND SHARES
$(BUILD)/final.odb: $(call hashes,$(OPEN) flow/finish.tcl $(BUILD)/eco2.odb)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

# GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
LAYOUT_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(patsubst %,$(SRAM_DIR)/lef/%.lef,$(SRAMS))
LAYOUT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(patsubst %,$(SRAM_DIR)/gds/%.gds,$(SRAMS))
ifeq ($(LEVEL),rxeq_top)
LAYOUT_LEF += build/rxeq_part/views/rxeq_part.lef
LAYOUT_GDS += build/rxeq_part/final.gds
endif

$(BUILD)/final_nofill.gds: $(call hashes,flow/gds.py $(BUILD)/final.def $(filter build/%,$(LAYOUT_LEF) $(LAYOUT_GDS)))
	$(PYTHON_EXE) flow/gds.py --top $(LEVEL) --def $(BUILD)/final.def --out $@ \
	    --lef $(LAYOUT_LEF) --gds $(LAYOUT_GDS) 2>&1 | tee $(LOGS)/gds.log

# DENSITY FILL
# The top's TopMetal2 straps run over the partitions, so a partition leaves
# TopMetal2 to the top's fill. The top routes in the strips that the
# partition's abstract leaves free, so the partition's metal fill keeps to
# the abstract's obstructions.
FILL_LAYERS_rxeq_part := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_LAYERS_rxeq_top := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
FILL_ABSTRACT_rxeq_part := build/rxeq_part/views/rxeq_part.lef

# Fill keeps clear of the nets of the slowest paths, read from the routed
# database with its extracted parasitics.
$(BUILD)/critical_nets.txt: $(call hashes,$(COMMON) flow/critical_nets.tcl constraints/$(LEVEL)/mbist.sdc constraints/$(LEVEL)/ports.sdc $(BUILD)/final.odb $(BUILD)/final_slow.spef)
	$(OPENROAD) flow/critical_nets.tcl 2>&1 | tee $(LOGS)/critical_nets.log

$(BUILD)/final.gds: $(call hashes,flow/fill.py $(BUILD)/final_nofill.gds $(FILL_ABSTRACT_$(LEVEL)) $(BUILD)/critical_nets.txt $(BUILD)/final.def)
	$(PYTHON_EXE) flow/fill.py --gds $(BUILD)/final_nofill.gds --out $@ --layers $(FILL_LAYERS_$(LEVEL)) \
	    $(addprefix --abstract ,$(FILL_ABSTRACT_$(LEVEL))) --keepout-nets $(BUILD)/critical_nets.txt --def $(BUILD)/final.def \
	    2>&1 | tee $(LOGS)/fill.log

# STAGES
cts: $(BUILD)/cts.odb
route: $(BUILD)/grt.odb
droute: $(BUILD)/route.odb
eco: $(BUILD)/eco2.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

.PHONY: cts route droute eco final gds

# PARASITICS
# One corner a session, as the timing views need. The rules are written out
# for each corner, so that make finds the hash files of new inputs.
define extract_rule
$(BUILD)/final_$(1).spef: $(call hashes,$(COMMON) flow/extract.tcl $(BUILD)/final.odb)
	CORNER=$(1) STAGE=final $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/extract_$(1).log
endef
$(foreach corner,slow typ fast,$(eval $(call extract_rule,$(corner))))

# ROUTED TIMING
# Every mode at the slow and fast corners, from extracted parasitics
define final_timing_rule
$(REPORTS)/final_timing_$(1)_$(2).txt: $(call hashes,$(COMMON) flow/final_timing.tcl constraints/$(LEVEL)/$(2).sdc constraints/$(LEVEL)/ports.sdc $(BUILD)/final.odb $(BUILD)/final_$(1).spef)
	CORNER=$(1) MODE=$(2) $(OPENROAD) flow/final_timing.tcl 2>&1 | tee $(LOGS)/final_timing_$(1)_$(2).log
endef
FINAL_TIMING :=
$(foreach corner,slow fast,$(foreach mode,func mbist shift,$(eval $(call final_timing_rule,$(corner),$(mode)))$(eval FINAL_TIMING += $(REPORTS)/final_timing_$(corner)_$(mode).txt)))

final-timing: $(FINAL_TIMING)
	@cat $^

.PHONY: final-timing
