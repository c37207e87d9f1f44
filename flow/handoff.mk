# Hand-off views

HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOGS ?= $(BUILD)/handoff_logs
HANDOFF_CHECK ?= $(BUILD)/handoff_check
HANDOFF_FAULT ?= $(BUILD)/handoff_fault

# Copy one level's views from its final stage and write its plain SDC of
# each mode. $(1) level folder, $(2) design, $(3) libraries of the top
define handoff_level
	@mkdir -p $(HANDOFF)/$(2) $(HANDOFF_LOGS)
	cp $(1)/6_final.gds $(HANDOFF)/$(2)/$(2).gds
	cp $(1)/views/$(2).lef $(1)/views/$(2)_slow.lib $(1)/views/$(2)_typical.lib $(1)/views/$(2)_fast.lib $(HANDOFF)/$(2)/
	cp $(1)/views/$(2).v $(HANDOFF)/$(2)/$(2).v
	for corner in SS TT FF; do cp $(1)/6_final.$$corner.spef $(HANDOFF)/$(2)/$(2).$$corner.spef || exit 1; done
	INPUT=$(1)/6_final.odb OUTPUT=$(HANDOFF)/$(2)/$(2).physical.v EXTRA_LIBS='$(if $(3),$(TOP_EXTRA_LIBS))' \
	    $(OPENROAD) scripts/write_netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(2)_netlist.log
	@[ -s $(HANDOFF)/$(2)/$(2).func.sdc ] && [ -s $(HANDOFF)/$(2)/$(2).shift.sdc ] || rm -f $(HANDOFF_LOGS)/$(2)_sdc.stamp
	$(call run_stage,$(HANDOFF_LOGS)/$(2)_sdc.stamp,$(1)/6_final.odb $(1)/6_final.SS.spef $(1)/6_final.TT.spef $(1)/6_final.FF.spef \
	        flow/scripts/handoff_sdc.tcl constraints/$(2).func.sdc constraints/$(2).shift.sdc constraints/$(2).common.sdc $(if $(3),$(TILE_TIMING_VIEWS)),\
	    for mode in func shift; do \
	        DESIGN=$(2) MODE=$$mode INPUT=$(1)/6_final.odb SPEF_PREFIX=$(1)/6_final OUTPUT=$(HANDOFF)/$(2)/$(2).$$mode.sdc $(3) \
	            $(OPENROAD) flow/scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(2)_$$mode.sdc.log || exit 1; \
	    done)
endef

# Both levels for the GPU's integration, then the check of what it receives.
# The top's Liberty views use the tile views that the top was built on.
.PHONY: handoff handoff-views handoff-check handoff-fault top-views
handoff: tile-gds tile-views top-gds top-views
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views:
	$(call handoff_level,$(TILE),ciu_tile)
	$(call handoff_level,$(TOP),ciu_top,$(TOP_LIBS_ENV))

handoff-check:
	THREADS=$(NUM_CORES) scripts/check_handoff.sh --handoff $(HANDOFF) --out $(HANDOFF_CHECK)

# Three damaged copies of the hand-off must each fail the check on their
# own fault: one without the tile's typical SPEF, one whose top SDC sources
# a file from the installed tools, and one whose top abstract blocks the
# whole of M7, the GPU's tracks included. Each is timed in one mode and
# corner.
handoff-fault:
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)
	@cp -rl $(HANDOFF) $(HANDOFF_FAULT)/missing
	@rm $(HANDOFF_FAULT)/missing/ciu_tile/ciu_tile.TT.spef
	@cp -rl $(HANDOFF) $(HANDOFF_FAULT)/source
	@{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF)/ciu_top/ciu_top.func.sdc; } > $(HANDOFF_FAULT)/ciu_top.func.sdc
	@mv $(HANDOFF_FAULT)/ciu_top.func.sdc $(HANDOFF_FAULT)/source/ciu_top/ciu_top.func.sdc
	@cp -rl $(HANDOFF) $(HANDOFF_FAULT)/m7
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	    text, count = re.subn(r'(    LAYER M7 ;\n)(     RECT [^\n]*\n)+', r'\g<1>     RECT  0 0 10000 10000 ;\n', text, count=1); \
	    sys.exit(1) if count != 1 else None; open(sys.argv[2], 'w').write(text)" \
	    $(HANDOFF)/ciu_top/ciu_top.lef $(HANDOFF_FAULT)/ciu_top.lef
	@mv $(HANDOFF_FAULT)/ciu_top.lef $(HANDOFF_FAULT)/m7/ciu_top/ciu_top.lef
	@for fault in missing:ciu_tile source:ciu_top m7:ciu_top; do \
	    name=$${fault%:*}; level=$${fault#*:}; log=$(HANDOFF_FAULT)/$$name.log; \
	    echo "Handoff fault: $$name, $$level"; \
	    THREADS=$(NUM_CORES) scripts/check_handoff.sh --handoff $(HANDOFF_FAULT)/$$name --out $(HANDOFF_FAULT)/$$name.check \
	        --levels $$level --modes func --corners SS 2>&1 | tee $$log; \
	    status=$${PIPESTATUS[0]}; \
	    if [ $$status -eq 0 ]; then echo "Handoff fault: the check passed the $$name copy"; exit 1; fi; \
	    if [ $$status -ne 1 ]; then echo "Handoff fault: the check stopped with status $$status on the $$name copy"; exit 1; fi; \
	done
	@grep -q 'FAIL  ciu_tile: ciu_tile.TT.spef is missing' $(HANDOFF_FAULT)/missing.log || { echo "Handoff fault: the missing SPEF was not named"; exit 1; }
	@grep -q 'FAIL  ciu_top: ciu_top.func.sdc holds commands that are not SDC: source' $(HANDOFF_FAULT)/source.log || { echo "Handoff fault: the source line was not named"; exit 1; }
	@grep -q 'FAIL  ciu_top: ciu_top.func.sdc names an absolute path' $(HANDOFF_FAULT)/source.log || { echo "Handoff fault: the installed path was not named"; exit 1; }
	@grep -q "FAIL  obstructions on M7 cover .* and leave the GPU's .* tracks open ([1-9][0-9]* covered)" $(HANDOFF_FAULT)/m7.log || { echo "Handoff fault: the blocked M7 tracks were not caught"; exit 1; }
	@echo "Handoff fault: caught"
