# CLOCK TREE
CTS_IN := $(OPEN) flow/corners.tcl constraints/$(LEVEL)/shift.sdc flow/cts.tcl $(BUILD)/place.odb
ifeq ($(LEVEL),rxeq_top)
CTS_IN += build/rxeq_part/views/rxeq_part_fast.lib
endif

$(BUILD)/cts.odb: $(call hashes,$(CTS_IN))
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

# GLOBAL ROUTE AND ANTENNAS
$(BUILD)/grt.odb: $(call hashes,$(CTS_IN) flow/grt.tcl $(BUILD)/cts.odb)
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(LOGS)/grt.log

# DECAP, DETAILED ROUTE AND FILL
$(BUILD)/final.odb: $(call hashes,$(OPEN) flow/finish.tcl $(BUILD)/grt.odb)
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

$(BUILD)/final.gds: $(call hashes,flow/gds.py $(BUILD)/final.def $(filter build/%,$(LAYOUT_LEF) $(LAYOUT_GDS)))
	$(PYTHON_EXE) flow/gds.py --top $(LEVEL) --def $(BUILD)/final.def --out $@ \
	    --lef $(LAYOUT_LEF) --gds $(LAYOUT_GDS) 2>&1 | tee $(LOGS)/gds.log

# STAGES
cts: $(BUILD)/cts.odb
route: $(BUILD)/grt.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

.PHONY: cts route final gds

# PARTITION VIEWS FROM THE ROUTED DATABASE
# The views rule above still writes the placed partition's views, which the
# top reads until the partition is routed. This writes the same files from
# final.odb, each corner in a session of its own.
final-views: build/rxeq_part/final.odb
	for corner in slow typ fast; do \
	    CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee build/rxeq_part/logs/final_views_$$corner.log || exit 1; \
	done

.PHONY: final-views
