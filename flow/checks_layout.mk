# Layout and flat timing checks

CHECKS := $(BUILD)/checks
LEVEL ?= top
LAYOUT_INPUT = $(if $(INPUT),$(INPUT),$(BUILD)/ciu_$(LEVEL)/6_final.odb)
TOP_FINAL ?= $(TOP)/6_final
TILE_FINAL ?= $(TILE)/6_final
DEVELOPMENT ?= 0
FLAT_TIMING = TOP_NETLIST=$(TOP_FINAL).v TILE_NETLIST=$(TILE_FINAL).v REPORTS=$(CHECKS) \
    sta -no_splash -threads $(NUM_CORES) -exit scripts/flat_timing.tcl

.PHONY: check-layout check-layout-fault check-layout-hold-fault check-layout-strip-fault flat-timing flat-timing-fault

check-layout:
	@mkdir -p $(CHECKS)
	LEVEL=$(LEVEL) INPUT=$(LAYOUT_INPUT) $(OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(CHECKS)/layout_$(LEVEL).log

# The damaged copy must fail on the hold buffers, and at the top also on
# the reserved M7 track and the long chain net
check-layout-fault:
	@mkdir -p $(CHECKS)
	@if LEVEL=$(LEVEL) INPUT=$(LAYOUT_INPUT) FAULT=1 $(OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(CHECKS)/layout_$(LEVEL)_fault.log; then \
	    echo "Layout fault: the check passed a damaged database"; exit 1; \
	fi
	@grep -q 'FAIL .* hold buffers take' $(CHECKS)/layout_$(LEVEL)_fault.log || { echo "Layout fault: the hold buffers were not caught"; exit 1; }
	@if [ $(LEVEL) = top ]; then \
	    grep -q 'FAIL  no top-level wire.*reserved M7 track (\([2-9]\|[1-9][0-9][0-9]*\) found)' $(CHECKS)/layout_$(LEVEL)_fault.log || { echo "Layout fault: the M7 strap and stub were not both caught"; exit 1; }; \
	    grep -q 'FAIL  every routed chain net within 2 um' $(CHECKS)/layout_$(LEVEL)_fault.log || { echo "Layout fault: the long chain net was not caught"; exit 1; }; \
	fi
	@echo "Layout fault: caught"

# The copy with cells named as port_hold.tcl and hold_mend.tcl name theirs,
# 5% of the cell area each, must fail on the hold buffers, with both kinds
# counted
check-layout-hold-fault:
	@mkdir -p $(CHECKS)
	@if LEVEL=$(LEVEL) INPUT=$(LAYOUT_INPUT) FAULT=hold_names $(OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(CHECKS)/layout_$(LEVEL)_hold_fault.log; then \
	    echo "Hold fault: the check passed a damaged database"; exit 1; \
	fi
	@grep -q 'FAIL .* hold buffers take' $(CHECKS)/layout_$(LEVEL)_hold_fault.log || { echo "Hold fault: the port chain and mend cells were not caught"; exit 1; }
	@grep -q 'FAIL .* hold buffers take .*, [1-9][0-9]* in port chains, [1-9][0-9]* from the mend' $(CHECKS)/layout_$(LEVEL)_hold_fault.log || { echo "Hold fault: the port chain and mend cells were not both counted"; exit 1; }
	@echo "Hold fault: caught"

# The top's copy with the array's blockage raised 20 um must fail on the
# strip's utilization, as a strip drawn too tall for its cells would
STRIP_INPUT = $(if $(INPUT),$(INPUT),$(BUILD)/ciu_top/6_final.odb)
check-layout-strip-fault:
	@mkdir -p $(CHECKS)
	@if LEVEL=top INPUT=$(STRIP_INPUT) FAULT=strip $(OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(CHECKS)/layout_top_strip_fault.log; then \
	    echo "Strip fault: the check passed a sparse strip"; exit 1; \
	fi
	@grep -q 'FAIL  cells .* fill .* outside the array and the SRAM halos' $(CHECKS)/layout_top_strip_fault.log || { echo "Strip fault: the sparse strip was not caught"; exit 1; }
	@echo "Strip fault: caught"

# One corner and one column a session: setup at SS, hold at FF. The skew
# over every register is taken from the four columns' ranges together.
flat-timing:
	@mkdir -p $(CHECKS)
	@status=0; \
	for corner in SS FF; do \
	    role=$$( [ $$corner = SS ] && echo slow || echo fast ); \
	    for column in 0 1 2 3; do \
	        log=$(CHECKS)/flat_timing_$${corner}_c$$column.log; \
	        CORNER=$$corner COLUMN=$$column DEVELOPMENT=$(DEVELOPMENT) TILE_LIB=$(TILE_VIEWS_DIR)/ciu_tile_$$role.lib \
	            TOP_SPEF=$(TOP_FINAL).$$corner.spef TILE_SPEF=$(TILE_FINAL).$$corner.spef \
	            $(FLAT_TIMING) 2>&1 | tee $$log || status=1; \
	    done; \
	    ranges=$$(grep -h '^Skew range:' $(CHECKS)/flat_timing_$${corner}_c[0-3].log | wc -l); \
	    if [ "$$ranges" -ne 4 ]; then echo "Flat timing: FAIL skew at $$corner, $$ranges of 4 column ranges found"; status=1; continue; fi; \
	    grep -h '^Skew range:' $(CHECKS)/flat_timing_$${corner}_c[0-3].log | \
	        awk -v corner=$$corner '{ if (NR == 1 || $$3 < low) low = $$3; if (NR == 1 || $$4 > high) high = $$4 } \
	            END { skew = high - low; printf "Flat timing: %s skew %.1f ps over every register of all tiles and the top (at most 100), %.1f to %.1f ps\n", \
	            (skew <= 100 ? "ok" : "FAIL"), skew, low, high; exit skew <= 100 ? 0 : 1 }' || status=1; \
	done; \
	exit $$status

# A missing SPEF must stop a sign-off run, and one tile-to-tile net held to
# an impossible setup bound at SS and hold bound at FF must be the worst
# crossing
flat-timing-fault:
	@mkdir -p $(CHECKS)
	@if CORNER=SS COLUMN=0 TILE_LIB=$(TILE_VIEWS_DIR)/ciu_tile_slow.lib TOP_SPEF=$(CHECKS)/missing.spef TILE_SPEF=$(CHECKS)/missing.spef DEVELOPMENT=0 \
	        $(FLAT_TIMING) 2>&1 | tee $(CHECKS)/flat_timing_missing.log; then \
	    echo "Flat timing fault: a run without parasitics passed"; exit 1; \
	fi
	@grep -q 'Flat timing: missing' $(CHECKS)/flat_timing_missing.log || { echo "Flat timing fault: no missing SPEF reported"; exit 1; }
	@for pair in SS:setup FF:hold; do \
	    corner=$${pair%:*}; check=$${pair#*:}; log=$(CHECKS)/flat_timing_fault_$$corner.log; \
	    role=$$( [ $$corner = SS ] && echo slow || echo fast ); \
	    if CORNER=$$corner COLUMN=0 FAULT=1 DEVELOPMENT=$(DEVELOPMENT) TILE_LIB=$(TILE_VIEWS_DIR)/ciu_tile_$$role.lib \
	            TOP_SPEF=$(TOP_FINAL).$$corner.spef TILE_SPEF=$(TILE_FINAL).$$corner.spef \
	            $(FLAT_TIMING) 2>&1 | tee $$log; then \
	        echo "Flat timing fault: the check passed a damaged net at $$corner"; exit 1; \
	    fi; \
	    load=$$(sed -n 's/^Fault: .* to //p' $$log); \
	    if [ -z "$$load" ] || ! grep -F "FAIL  $$check tile to tile: " $$log | grep -qF "through $$load"; then \
	        echo "Flat timing fault: the damaged net was not the worst $$check crossing at $$corner"; exit 1; \
	    fi; \
	done
	@echo "Flat timing fault: caught"
