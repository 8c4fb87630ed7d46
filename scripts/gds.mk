# CHECKS ON A FINAL GDS
# GDS and TOPCELL name the layout, the merged top by default. Reports go to
# build/gdswork/TOPCELL.
GDS ?= build/rxeq_top/final.gds
TOPCELL ?= rxeq_top
GDS_WORK := build/gdswork
DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# The kit's density rules on the filled layout. The deck writes its figures
# to the log, and any marker in its report fails.
fill-check:
	@mkdir -p $(GDS_WORK)/$(TOPCELL)
	@test -f $(GDS) || { echo "FILL CHECK FAIL: no $(GDS)"; exit 1; }
	klayout -b -r $(DRC_DECKS)/density.drc -rd input=$(abspath $(GDS)) -rd topcell=$(TOPCELL) -rd threads=2 \
	    -rd report=$(abspath $(GDS_WORK)/$(TOPCELL)/density.lyrdb) -rd log=$(abspath $(GDS_WORK)/$(TOPCELL)/density.log) \
	    > $(GDS_WORK)/$(TOPCELL)/density.out 2>&1
	@grep -E "Density %" $(GDS_WORK)/$(TOPCELL)/density.log | sed 's/^.*: //'
	@$(PYTHON_EXE) -c 'import sys, xml.etree.ElementTree as tree; \
	    items = tree.parse(sys.argv[1]).getroot().find("items"); \
	    names = [item.findtext("category").strip(chr(39)) for item in items.iter("item")]; \
	    print(f"{len(names)} density markers {sorted(set(names))}"); \
	    sys.exit(1 if names else 0)' $(GDS_WORK)/$(TOPCELL)/density.lyrdb \
	    && echo "FILL CHECK PASS" || { echo "FILL CHECK FAIL"; exit 1; }

# Width, space and size of every metal fill shape, held to the larger of
# the kit's two readings of MFil.a1 and MFil.b.
check-fill-pieces:
	@mkdir -p $(GDS_WORK)/$(TOPCELL)
	$(PYTHON_EXE) scripts/checks/fill_pieces.py --top $(TOPCELL) $(GDS) > $(GDS_WORK)/$(TOPCELL)/fill_pieces.log 2>&1; \
	    status=$$?; cat $(GDS_WORK)/$(TOPCELL)/fill_pieces.log; exit $$status

check-tm2:
	@mkdir -p $(GDS_WORK)/$(TOPCELL)
	$(PYTHON_EXE) scripts/checks/tm2_spacing.py --top $(TOPCELL) $(GDS) > $(GDS_WORK)/$(TOPCELL)/tm2_spacing.log 2>&1; \
	    status=$$?; cat $(GDS_WORK)/$(TOPCELL)/tm2_spacing.log; exit $$status

# The top's deck takes each partition as a black box, so it sees neither
# the partition's fill nor its metal beside the top's own shapes along the
# outline. This check measures that band.
check-edge:
	@mkdir -p $(GDS_WORK)/$(TOPCELL)
	$(PYTHON_EXE) scripts/checks/edge_band.py --top $(TOPCELL) $(GDS) > $(GDS_WORK)/$(TOPCELL)/edge_band.log 2>&1; \
	    status=$$?; cat $(GDS_WORK)/$(TOPCELL)/edge_band.log; exit $$status

# About an hour on the top at four threads.
ANTENNA_THREADS ?= 8

check-antenna-strict:
	@mkdir -p $(GDS_WORK)/$(TOPCELL)
	THREADS=$(ANTENNA_THREADS) scripts/checks/antenna_strict.sh $(GDS) $(TOPCELL) $(GDS_WORK)/$(TOPCELL)/antenna > $(GDS_WORK)/$(TOPCELL)/antenna_strict.log 2>&1; \
	    status=$$?; cat $(GDS_WORK)/$(TOPCELL)/antenna_strict.log; exit $$status

# BAD INPUTS
# Each case runs a check on a layout made for it. A case named with fail
# passes only when its check fails with the expected line, and one named
# with pass only when its check passes.
CASE_WORK := $(GDS_WORK)/cases

define gds_case
	@$(1) > $(CASE_WORK)/$(2).log 2>&1; status=$$?; \
	if [ $(3) = fail ] && [ $$status -ne 0 ] && grep -q "$(4)" $(CASE_WORK)/$(2).log; then \
	    echo "PASS $(2): $$(grep -m1 "$(4)" $(CASE_WORK)/$(2).log)"; \
	elif [ $(3) = pass ] && [ $$status -eq 0 ] && grep -q "$(4)" $(CASE_WORK)/$(2).log; then \
	    echo "PASS $(2): $$(grep -m1 "$(4)" $(CASE_WORK)/$(2).log)"; \
	else \
	    echo "FAIL $(2): exit $$status, see $(CASE_WORK)/$(2).log"; exit 1; \
	fi
endef

gds-cases:
	@mkdir -p $(CASE_WORK)
	@$(PYTHON_EXE) tests/cases/tm2_close_lines.py --out $(CASE_WORK)/tm2_close.gds --space 4.0
	@$(PYTHON_EXE) tests/cases/tm2_close_lines.py --out $(CASE_WORK)/tm2_narrow_neighbour.gds --space 4.9 --second-width 2.0
	@$(PYTHON_EXE) tests/cases/tm2_close_lines.py --out $(CASE_WORK)/tm2_at_rule.gds --space 5.0
	@$(PYTHON_EXE) tests/cases/tm2_close_lines.py --out $(CASE_WORK)/tm2_short_run.gds --space 4.0 --run 50.0
	$(call gds_case,$(PYTHON_EXE) scripts/checks/tm2_spacing.py $(CASE_WORK)/tm2_close.gds,tm2_close_fail,fail,violations of TM2.bR: 1)
	$(call gds_case,$(PYTHON_EXE) scripts/checks/tm2_spacing.py $(CASE_WORK)/tm2_narrow_neighbour.gds,tm2_narrow_neighbour_fail,fail,violations of TM2.bR: 1)
	$(call gds_case,$(PYTHON_EXE) scripts/checks/tm2_spacing.py $(CASE_WORK)/tm2_at_rule.gds,tm2_at_rule_pass,pass,TM2 SPACING PASS)
	$(call gds_case,$(PYTHON_EXE) scripts/checks/tm2_spacing.py $(CASE_WORK)/tm2_short_run.gds,tm2_short_run_pass,pass,TM2 SPACING PASS)
	$(call gds_case,$(PYTHON_EXE) scripts/checks/tm2_spacing.py $(CASE_WORK)/missing.gds,tm2_missing_fail,fail,TM2 SPACING FAIL)
	@$(MAKE) --no-print-directory check-edge-cases
	@$(PYTHON_EXE) tests/cases/fill_pieces_case.py --out $(CASE_WORK)/fill_old_pieces.gds --side 1.0 --space 0.45
	@$(PYTHON_EXE) tests/cases/fill_pieces_case.py --out $(CASE_WORK)/fill_at_rule.gds --side 2.0 --space 0.6
	$(call gds_case,$(PYTHON_EXE) scripts/checks/fill_pieces.py $(CASE_WORK)/fill_old_pieces.gds,fill_old_pieces_fail,fail,under MFil.b 0.6 um)
	$(call gds_case,$(PYTHON_EXE) scripts/checks/fill_pieces.py $(CASE_WORK)/fill_at_rule.gds,fill_at_rule_pass,pass,FILL PIECES PASS)
	@$(PYTHON_EXE) tests/cases/antenna_long_line.py --out $(CASE_WORK)/antenna_long.gds --length 2000
	@$(PYTHON_EXE) tests/cases/antenna_long_line.py --out $(CASE_WORK)/antenna_tolerated.gds --length 1048.5
	$(call gds_case,THREADS=1 scripts/checks/antenna_strict.sh $(CASE_WORK)/antenna_long.gds antenna_case $(CASE_WORK)/antenna_long,antenna_long_fail,fail,Ant.b_Metal2 ratio 400)
	$(call gds_case,THREADS=1 scripts/checks/antenna_strict.sh $(CASE_WORK)/antenna_tolerated.gds antenna_case $(CASE_WORK)/antenna_tolerated,antenna_tolerated_pass,pass,ANTENNA STRICT PASS)
	@rm -rf $(CASE_WORK)/kit && mkdir -p $(CASE_WORK)/kit/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
	@sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.25 ? 1 : 0/' $(DRC_DECKS)/antenna.drc > $(CASE_WORK)/kit/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
	$(call gds_case,PDK_ROOT=$(abspath $(CASE_WORK)/kit) scripts/checks/antenna_strict.sh $(CASE_WORK)/antenna_long.gds antenna_case $(CASE_WORK)/antenna_edited,antenna_deck_edited_fail,fail,edits applied)

EDGE_CASE := $(PYTHON_EXE) tests/cases/edge_band_fill.py
EDGE_CHECK := $(PYTHON_EXE) scripts/checks/edge_band.py

check-edge-cases:
	@mkdir -p $(CASE_WORK)
	@$(EDGE_CASE) --out $(CASE_WORK)/edge_close.gds --space 0.3
	@$(EDGE_CASE) --out $(CASE_WORK)/edge_overlap.gds --space -1.0
	@$(EDGE_CASE) --out $(CASE_WORK)/edge_at_rule.gds --space 0.42
	@$(EDGE_CASE) --out $(CASE_WORK)/edge_top_fill.gds --space 1.0 --fill-space 0.3
	@$(EDGE_CASE) --out $(CASE_WORK)/edge_tm1_close.gds --layer TopMetal1 --space 2.5
	@$(EDGE_CASE) --out $(CASE_WORK)/edge_tm1_at_rule.gds --layer TopMetal1 --space 3.0
	@$(EDGE_CASE) --out $(CASE_WORK)/edge_no_partition.gds --partition other_block
	@$(EDGE_CASE) --out $(CASE_WORK)/edge_far_wire.gds --wire-x 300.0
	$(call gds_case,$(EDGE_CHECK) $(CASE_WORK)/edge_close.gds,edge_close_fail,fail,partition fill.*M2Fil.c 0.42 um: 1 closer)
	$(call gds_case,$(EDGE_CHECK) $(CASE_WORK)/edge_overlap.gds,edge_overlap_fail,fail,partition fill.*M2Fil.c 0.42 um: 0 closer. 1 overlapping)
	$(call gds_case,$(EDGE_CHECK) $(CASE_WORK)/edge_at_rule.gds,edge_at_rule_pass,pass,EDGE BAND PASS)
	$(call gds_case,$(EDGE_CHECK) $(CASE_WORK)/edge_top_fill.gds,edge_top_fill_fail,fail,partition metal.*M2Fil.c 0.42 um: 1 closer)
	$(call gds_case,$(EDGE_CHECK) $(CASE_WORK)/edge_tm1_close.gds,edge_tm1_close_fail,fail,partition fill.*TM1Fil.c 3 um: 1 closer)
	$(call gds_case,$(EDGE_CHECK) $(CASE_WORK)/edge_tm1_at_rule.gds,edge_tm1_at_rule_pass,pass,EDGE BAND PASS)
	$(call gds_case,$(EDGE_CHECK) $(CASE_WORK)/edge_no_partition.gds,edge_no_partition_fail,fail,no cell rxeq_part)
	$(call gds_case,$(EDGE_CHECK) $(CASE_WORK)/edge_far_wire.gds,edge_far_wire_fail,fail,no metal of edge_case in the band)
	$(call gds_case,$(EDGE_CHECK) $(CASE_WORK)/missing.gds,edge_missing_fail,fail,edge_band: cannot read)

.PHONY: fill-check check-fill-pieces check-tm2 check-edge check-antenna-strict gds-cases check-edge-cases
