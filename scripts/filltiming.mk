# METAL FILL IN THE TIMING
# The metal fill lies in the GDS alone, so no extraction sees it. This run
# puts every metal fill shape of the final GDS into a copy of the final
# database as grounded wires, extracts it as the routed stages do and times
# every mode at the slow and fast corners. Grounded fill bounds floating
# fill from above. The inputs are read where they lie and never rebuilt.
FILL_TIMING_OUT ?= $(BUILD)/filltiming
FILL_TIMING_GDS ?= $(BUILD)/final.gds
FILL_TIMING_ODB ?= $(BUILD)/final.odb
FILL_TIMING_SPEF ?= $(BUILD)/final
FILL_TIMING_REPORTS ?= $(REPORTS)
# Only this band inside a hardened block's outline lies near the level's
# own wires, since the block's abstract obstructs the rest.
FILL_TIMING_BAND ?= 15.0
FILL_CORNERS := slow fast
FILL_MODES := func mbist shift

FILL_RUN = $(FILL_TIMING_OUT)/reports
FILL_SESSION = LEVEL=$(LEVEL) DATABASE=$(FILL_TIMING_ODB) FILL_REPORTS=$(FILL_RUN) $(OPENROAD) flow/fill_timing.tcl

fill-timing:
	@rm -rf $(FILL_TIMING_OUT) && mkdir -p $(FILL_RUN)
	@for input in $(FILL_TIMING_GDS) $(FILL_TIMING_ODB) $(foreach corner,$(FILL_CORNERS),$(FILL_TIMING_SPEF)_$(corner).spef); do \
	    test -s $$input || { echo "FILL TIMING FAIL: $$input is missing"; exit 1; }; \
	done
	$(PYTHON_EXE) flow/fill_shapes.py --gds $(FILL_TIMING_GDS) --top $(LEVEL) --band $(FILL_TIMING_BAND) \
	    --out $(FILL_TIMING_OUT)/fill_shapes.txt 2>&1 | tee $(FILL_TIMING_OUT)/fill_shapes.log
	DATABASE=$(FILL_TIMING_ODB) FILL_SHAPES=$(FILL_TIMING_OUT)/fill_shapes.txt FILL_DB=$(FILL_TIMING_OUT)/fill.odb \
	    $(OPENROAD) flow/fill_db.tcl > $(FILL_TIMING_OUT)/fill_db.log 2>&1 || { tail -3 $(FILL_TIMING_OUT)/fill_db.log; exit 1; }
	@tail -1 $(FILL_TIMING_OUT)/fill_db.log
	@for corner in $(FILL_CORNERS); do \
	    CORNER=$$corner FILL_DB=$(FILL_TIMING_OUT)/fill.odb FILL_SPEF=$(FILL_TIMING_OUT)/fill_$$corner.spef \
	        $(OPENROAD) flow/fill_extract.tcl > $(FILL_TIMING_OUT)/extract_$$corner.log 2>&1 \
	        || { echo "FILL TIMING FAIL: extraction at $$corner stopped, see $(FILL_TIMING_OUT)/extract_$$corner.log"; exit 1; }; \
	done
	@for corner in $(FILL_CORNERS); do for mode in $(FILL_MODES); do \
	    CORNER=$$corner MODE=$$mode PARASITICS=fill SPEF=$(FILL_TIMING_OUT)/fill_$$corner.spef \
	        $(FILL_SESSION) > $(FILL_RUN)/fill_$${corner}_$$mode.log 2>&1; \
	    CORNER=$$corner MODE=$$mode PARASITICS=base SPEF=$(FILL_TIMING_SPEF)_$$corner.spef COMPARE=$(FILL_RUN)/fill_$${corner}_$$mode.txt \
	        $(FILL_SESSION) > $(FILL_RUN)/base_$${corner}_$$mode.log 2>&1; \
	    tail -1 $(FILL_RUN)/fill_$${corner}_$$mode.log; \
	done; done
	python3 flow/fill_report.py --level $(LEVEL) --runs $(FILL_RUN) --routed $(FILL_TIMING_REPORTS) \
	    --shapes $(FILL_TIMING_OUT)/fill_shapes.txt --corners $(FILL_CORNERS) --modes $(FILL_MODES) \
	    $(foreach corner,$(FILL_CORNERS),--spef $(corner) $(FILL_TIMING_SPEF)_$(corner).spef $(FILL_TIMING_OUT)/fill_$(corner).spef) \
	    > $(FILL_TIMING_OUT)/fill_timing.txt; \
	    status=$$?; cat $(FILL_TIMING_OUT)/fill_timing.txt; exit $$status

.PHONY: fill-timing
