# Project sign-off checks beside the signoff command

SHELL := /bin/bash

OWN ?= build/own
OWN_THREADS ?= 4
TILE_BUILD ?= build/tsu_tile
TOP_BUILD ?= build/tsu
SIGNOFF_BUILD ?= build/signoff
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

OWN_OPENROAD := openroad -exit -no_init -threads $(OWN_THREADS)

# Final views of each level, and the chain maps traced on the final databases
TILE_FINAL_ODB ?= $(TILE_BUILD)/final.odb
TILE_FINAL_V ?= $(TILE_BUILD)/final.v
TOP_FINAL_ODB ?= $(TOP_BUILD)/final.odb
TOP_FINAL_V ?= $(TOP_BUILD)/final.v
TILE_CHAIN_MAP ?= $(TILE_BUILD)/final_chain_map.csv
TOP_CHAIN_MAP ?= $(TOP_BUILD)/final_chain_map.csv
PHASE_MAPS := $(foreach phase,0 1 2 3,$(OWN)/chain_maps/chain_map_phase$(phase).csv)

# Run one check with its log: $(1) log name, $(2) command
define own_check
	@mkdir -p $(OWN)/logs
	@echo "own check $(1)"
	@set -o pipefail; $(2) 2>&1 | tee $(OWN)/logs/$(1).log | \
		{ grep --line-buffered -E '^(step|check|scan_shift|reset_x|check_|flat_timing|write_phase_maps|write_chain_summary)' || true; }
endef

OWN_CHECKS := own-phase-maps own-scan-shift own-scan-shift-tile own-reset-x own-reset-x-netlist \
	own-slvt-tile own-slvt-top own-hold-buffers-tile own-hold-buffers-top \
	own-flat-timing own-chains-tile own-chains-top own-utilization own-channels

# Run every check, and fail at the end if any failed
.PHONY: own-checks
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL ($$failed )"; exit 1; fi; \
	echo "own-checks: PASS"

# Chain map of the top's final database. Each tile chain is a row that
# names the tile pins it passes through.
$(TOP_BUILD)/final_chain_map.csv: $(TOP_BUILD)/final.odb flow/common/chain_map.tcl flow/common/scan_trace.tcl
	@mkdir -p $(OWN)/logs
	@echo "own check chain_map_tsu"
	@$(TOP_ENV) BUILD_DIR=$(TOP_BUILD) CHAIN_STAGE=final $(OWN_OPENROAD) flow/common/chain_map.tcl \
		> $(OWN)/logs/chain_map_tsu.log 2>&1 || { tail -n 20 $(OWN)/logs/chain_map_tsu.log; exit 1; }
	@grep '^step' $(OWN)/logs/chain_map_tsu.log

# Chain map per phase, for the top
$(PHASE_MAPS) &: $(TOP_CHAIN_MAP) $(TILE_CHAIN_MAP) scripts/write_phase_maps.tcl scripts/chain_map_read.tcl
	$(call own_check,write_phase_maps,tclsh scripts/write_phase_maps.tcl $(TOP_CHAIN_MAP) $(TILE_CHAIN_MAP) $(OWN)/chain_maps)

.PHONY: own-phase-maps
own-phase-maps: $(PHASE_MAPS)

# One row a chain for each phase, committed in doc/chain_maps and held
# equal to this build by sign-off's rebuilt check
PHASE_SUMMARIES := $(foreach phase,0 1 2 3,$(OWN)/chain_maps/chain_summary_phase$(phase).csv)
$(PHASE_SUMMARIES) &: $(PHASE_MAPS) scripts/write_chain_summary.tcl scripts/chain_map_read.tcl
	$(call own_check,write_chain_summary,tclsh scripts/write_chain_summary.tcl $(OWN)/chain_maps $(OWN)/chain_maps)

.PHONY: own-chain-summaries
own-chain-summaries: $(PHASE_SUMMARIES)

# Scan shift through every chain of the top, all four phases
.PHONY: own-scan-shift
own-scan-shift: $(PHASE_MAPS)
	$(call own_check,scan_shift_tsu,tclsh scripts/scan_shift.tcl -level tsu -work $(OWN)/scan_shift_tsu \
		-netlist $(TOP_FINAL_V) -netlist $(TILE_FINAL_V) $(foreach map,$(PHASE_MAPS),-map $(map)) \
		-threads $(OWN_THREADS))

# Scan shift through the tile's own chains
SCAN_TILE_NETLIST ?= $(TILE_FINAL_V)
.PHONY: own-scan-shift-tile
own-scan-shift-tile:
	$(call own_check,scan_shift_tsu_tile,tclsh scripts/scan_shift.tcl -level tsu_tile -work $(OWN)/scan_shift_tsu_tile \
		-netlist $(SCAN_TILE_NETLIST) -map $(TILE_CHAIN_MAP) -threads $(OWN_THREADS))

# Netlist and chain map of the placed tile, to run the shift before the final views exist
$(OWN)/tsu_tile_placed.v: $(TILE_BUILD)/placed.odb scripts/write_netlist.tcl
	@mkdir -p $(OWN)
	DESIGN=$< OUTPUT=$@ $(OWN_OPENROAD) scripts/write_netlist.tcl > $(OWN)/write_netlist.log 2>&1

.PHONY: own-scan-shift-placed
own-scan-shift-placed: $(OWN)/tsu_tile_placed.v
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-scan-shift-tile \
		SCAN_TILE_NETLIST=$< TILE_CHAIN_MAP=$(TILE_BUILD)/chain_map.csv

# Four-state reset, on the RTL and on both final netlists
.PHONY: own-reset-x own-reset-x-netlist
own-reset-x:
	$(call own_check,reset_x_rtl,tclsh scripts/reset_x.tcl -work $(OWN)/reset_x_rtl)

RESET_NETLISTS ?= $(TOP_FINAL_V) $(TILE_FINAL_V)
own-reset-x-netlist:
	$(call own_check,reset_x_netlist,tclsh scripts/reset_x.tcl -work $(OWN)/reset_x_netlist \
		$(foreach netlist,$(RESET_NETLISTS),-netlist $(netlist)))

# SLVT share and hold buffer area of each level
.PHONY: own-slvt-tile own-slvt-top own-hold-buffers-tile own-hold-buffers-top
own-slvt-tile:
	$(call own_check,slvt_tsu_tile,LEVEL=tsu_tile DESIGN=$(TILE_FINAL_ODB) $(OWN_OPENROAD) scripts/check_slvt.tcl)

own-slvt-top:
	$(call own_check,slvt_tsu,LEVEL=tsu DESIGN=$(TOP_FINAL_ODB) $(OWN_OPENROAD) scripts/check_slvt.tcl)

own-hold-buffers-tile:
	$(call own_check,hold_buffers_tsu_tile,LEVEL=tsu_tile DESIGN=$(TILE_FINAL_ODB) $(OWN_OPENROAD) scripts/check_hold_buffers.tcl)

own-hold-buffers-top:
	$(call own_check,hold_buffers_tsu,LEVEL=tsu DESIGN=$(TOP_FINAL_ODB) $(OWN_OPENROAD) scripts/check_hold_buffers.tcl)

# Flat timing of both levels, one session for each mode and corner
FLAT_RUNS := func/slow func/fast shift/slow shift/fast capture/slow capture/fast
.PHONY: own-flat-timing
own-flat-timing:
	@mkdir -p $(OWN)/logs
	@failed=""; \
	for run in $(FLAT_RUNS); do \
		mode=$${run%/*}; corner=$${run#*/}; \
		MODE=$$mode CORNER=$$corner \
		TOP_NETLIST=$(SIGNOFF_BUILD)/tsu/layout/final.v TILE_NETLIST=$(SIGNOFF_BUILD)/tsu_tile/layout/final.v \
		TOP_SPEF_DIR=$(SIGNOFF_BUILD)/tsu/parasitics TILE_SPEF_DIR=$(SIGNOFF_BUILD)/tsu_tile/parasitics \
		sta -no_init -exit -threads $(OWN_THREADS) scripts/flat_timing.tcl > $(OWN)/logs/flat_timing_$${mode}_$${corner}.log 2>&1 || true; \
		grep -E '^(check|flat_timing)' $(OWN)/logs/flat_timing_$${mode}_$${corner}.log || true; \
		grep -q "^flat_timing: $$mode $$corner PASS" $(OWN)/logs/flat_timing_$${mode}_$${corner}.log || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat_timing: FAIL ($$failed )"; exit 1; fi; \
	echo "flat_timing: PASS"

# Chain lengths and balance of each level
.PHONY: own-chains-tile own-chains-top
own-chains-tile:
	$(call own_check,chains_tsu_tile,tclsh scripts/check_chains.tcl tsu_tile $(TILE_CHAIN_MAP))

own-chains-top:
	$(call own_check,chains_tsu,tclsh scripts/check_chains.tcl tsu $(TOP_CHAIN_MAP))

# Tile utilization and top channel widths
.PHONY: own-utilization own-channels
own-utilization:
	$(call own_check,utilization_tsu_tile,LEVEL=tsu_tile SCAN_DESIGN=$(TILE_BUILD)/4_scan.odb DESIGN=$(TILE_FINAL_ODB) \
		$(OWN_OPENROAD) scripts/check_utilization.tcl)

own-channels:
	$(call own_check,channels_tsu,LEVEL=tsu DESIGN=$(TOP_FINAL_ODB) $(OWN_OPENROAD) scripts/check_channels.tcl)

# Show that each check fails on its bad input from tests/cases, for the
# reason that the case is about
CHAIN_TEST_ENV := FLOW_COMMON=flow/common ASAP7_USE_VT="$(ASAP7_USE_VT)" NUM_CORES=1
FLAT_TEST_ENV := MODE=func CORNER=slow TILE_COUNT=2 SDC=tests/cases/flat_timing_func.sdc \
	TOP_NETLIST=tests/cases/flat_timing_late_column.v TILE_NETLIST=tests/cases/flat_timing_tile.v \
	TILE_SPEF_DIR=tests/cases/flat_timing_tile_spef

.PHONY: own-checks-bad
own-checks-bad: $(OWN)/tsu_tile_placed.v $(TILE_CHAIN_MAP)
	@mkdir -p $(OWN)/bad
	@awk -F, -v OFS=, '$$1 == 3 && $$2 == 100 { $$2 = 101; print; next } \
		$$1 == 3 && $$2 == 101 { $$2 = 100 } { print }' $(TILE_CHAIN_MAP) > $(OWN)/bad/chain_map_swapped.csv
	@failed=""; \
	expect_fail() { name=$$1; reason=$$2; shift 2; \
		if "$$@" > $(OWN)/bad/$$name.log 2>&1; then echo "$$name: passed a bad input"; failed="$$failed $$name"; \
		elif ! grep -q -E "$$reason" $(OWN)/bad/$$name.log; then \
			echo "$$name: failed, but not on '$$reason': $$(grep -E 'FAIL|rror' $(OWN)/bad/$$name.log | tail -n 1)"; \
			failed="$$failed $$name"; \
		else echo "$$name: failed as expected: $$(grep -E "$$reason" $(OWN)/bad/$$name.log | tail -n 1 | cut -c 1-160)"; fi; }; \
	expect_fail scan_shift 'mismatch' tclsh scripts/scan_shift.tcl -level tsu_tile -work $(OWN)/bad/scan_shift \
		-netlist $(OWN)/tsu_tile_placed.v -map $(OWN)/bad/chain_map_swapped.csv -threads $(OWN_THREADS); \
	expect_fail reset_x 'reset_x: tsu FAIL \(' tclsh scripts/reset_x.tcl -work $(OWN)/bad/reset_x -netlist tests/cases/reset_x_tile_unknown.v; \
	rm -rf $(OWN)/bad/link_ends_src; mkdir -p $(OWN)/bad/link_ends_src/rtl; \
	cp rtl/spill_link_end.sv rtl/fill_link_end.sv $(OWN)/bad/link_ends_src/rtl; \
	patch -s -d $(OWN)/bad/link_ends_src -p1 < tests/cases/link_end_signed_index.patch || failed="$$failed link_ends_patch"; \
	expect_fail link_ends 'link_ends: FAIL \(spill_link_end_tb fill_link_end_tb\)' tclsh scripts/link_ends.tcl \
		-work $(OWN)/bad/link_ends -sources $(OWN)/bad/link_ends_src/rtl; \
	expect_fail slvt 'check_slvt: slvt_heavy FAIL \(' env LEVEL=slvt_heavy DESIGN=tests/cases/slvt_heavy.v $(OWN_OPENROAD) scripts/check_slvt.tcl; \
	expect_fail hold_buffers 'FAIL \(.*limit 8%' env LEVEL=hold_heavy DESIGN=tests/cases/hold_heavy.v $(OWN_OPENROAD) scripts/check_hold_buffers.tcl; \
	expect_fail hold_buffers_unnamed 'FAIL \(.*limit 8%' env LEVEL=hold_delay_cells DESIGN=tests/cases/hold_delay_cells.v \
		$(OWN_OPENROAD) scripts/check_hold_buffers.tcl; \
	expect_fail hold_buffers_none 'nothing to count' env LEVEL=hold_none DESIGN=tests/cases/hold_none.v \
		$(OWN_OPENROAD) scripts/check_hold_buffers.tcl; \
	expect_fail chains 'chain balance +FAIL' tclsh scripts/check_chains.tcl tsu_tile tests/cases/chain_map_unbalanced.csv; \
	expect_fail chain_latch_map 'without a lockup latch' tclsh scripts/check_chains.tcl tsu tests/cases/chain_map_latch_skipped.csv; \
	expect_fail phase_maps 'is on chains' tclsh scripts/write_phase_maps.tcl tests/cases/chain_map_repeated.csv \
		tests/cases/chain_map_tile.csv $(OWN)/bad/phase_maps; \
	expect_fail phase_map_ports 'is on ports' tclsh scripts/write_phase_maps.tcl tests/cases/chain_map_tile_chain_twice.csv \
		tests/cases/chain_map_tile.csv $(OWN)/bad/phase_map_ports; \
	expect_fail phase_map_tile_pin 'as a chain through a block' tclsh scripts/write_phase_maps.tcl \
		tests/cases/chain_map_tile_pin_wrong.csv tests/cases/chain_map_tile.csv $(OWN)/bad/phase_map_tile_pin; \
	mkdir -p $(OWN)/bad/chain_tile_pin $(OWN)/bad/chain_latch; \
	expect_fail chain_tile_pin 'passes u_tile0/scan_in\[1\] and 1 registers' env $(CHAIN_TEST_ENV) DESIGN_NAME=tsu \
		BUILD_DIR=$(OWN)/bad/chain_tile_pin CHAIN_NETLIST=tests/cases/chain_tile_pin_wrong.v \
		EXTRA_LEF=tests/cases/tsu_tile_scan_pins.lef $(OWN_OPENROAD) flow/common/chain_map.tcl; \
	expect_fail chain_latch 'has no lockup latch' env $(CHAIN_TEST_ENV) DESIGN_NAME=tsu \
		BUILD_DIR=$(OWN)/bad/chain_latch CHAIN_NETLIST=tests/cases/chain_latch_skipped.v $(OWN_OPENROAD) flow/common/chain_map.tcl; \
	expect_fail utilization 'check_utilization: tsu_tile FAIL \(' env LEVEL=tsu_tile SCAN_DESIGN=$(TILE_BUILD)/4_scan.odb \
		DESIGN=tests/cases/tile_core_large.def $(OWN_OPENROAD) scripts/check_utilization.tcl; \
	expect_fail channels 'check_channels: tsu FAIL \(' env LEVEL=tsu DESIGN=tests/cases/top_wide_channel.def \
		EXTRA_LEF=tests/cases/tsu_tile_outline.lef $(OWN_OPENROAD) scripts/check_channels.tcl; \
	expect_fail flat_timing_limits 'boundary column 0 +FAIL' env $(FLAT_TEST_ENV) TOP_SPEF_DIR=tests/cases/flat_timing_top_spef \
		sta -no_init -exit -threads 1 scripts/flat_timing.tcl; \
	grep -q -E 'skew clk +FAIL' $(OWN)/bad/flat_timing_limits.log || failed="$$failed flat_timing_skew"; \
	expect_fail flat_timing_parasitics 'parasitics +FAIL' env $(FLAT_TEST_ENV) \
		TOP_SPEF_DIR=tests/cases/flat_timing_top_spef_missing sta -no_init -exit -threads 1 scripts/flat_timing.tcl; \
	expect_fail flat_timing_unknown_line 'lines that the script cannot read' env $(FLAT_TEST_ENV) \
		TOP_SPEF_DIR=tests/cases/flat_timing_top_spef_unknown sta -no_init -exit -threads 1 scripts/flat_timing.tcl; \
	expect_fail flat_timing_bound_unreached 'path delay endpoints +FAIL' env $(FLAT_TEST_ENV) \
		SDC=tests/cases/flat_timing_func_bound_unreached.sdc TOP_SPEF_DIR=tests/cases/flat_timing_top_spef \
		sta -no_init -exit -threads 1 scripts/flat_timing.tcl; \
	if [ -n "$$failed" ]; then echo "own-checks-bad: FAIL ($$failed )"; exit 1; fi; \
	echo "own-checks-bad: PASS, every check failed on its bad input"
