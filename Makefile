# TSU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
export FLOW_HOME NUM_CORES

# Cells that synthesis must not use: the platform's list, plus the flops that
# have no scan twin. It goes on make's command line because the platform's
# config.mk overwrites the variable.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQNx1_ASAP7*
ASAP7_USE_VT := LVT RVT

STAMP := python3 flow/common/stamp.py
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
FORCE:

.PHONY: help
help:
	@echo "make synth-tile    synthesize tsu_tile with ORFS at the slow corner"
	@echo "make tile-place    tsu_tile up to build/tsu_tile/placed.odb, chain map, timing and picture"
	@echo "make tile-cts      clock trees, chain reorder and repair at both corners"
	@echo "make tile-route    global route, antenna check and detailed route"
	@echo "make tile-gds      fill, timing ECO, final database, netlist, SPEF, GDS, picture and timing by mode"
	@echo "make tile-views    abstract LEF and Liberty at the slow, typical and fast corners"
	@echo "make check-tile    hold the placed tsu_tile to its floorplan and scan targets"
	@echo "make ci-flow       tsu_tile through placement, with the flow and floorplan checks"
	@echo "make early-tile    sign-off's early checks on the placed tsu_tile"
	@echo "make cell-count    cells of tsu_tile by unit"
	@echo "make synth-top     synthesize tsu with the tile as a black box"
	@echo "make top-place     tsu up to build/tsu/placed.odb, timing and picture"
	@echo "make top-grt       global route of the placed top and its congestion by band"
	@echo "make top-gds       top clock tree, repair, route, finish and timing by mode and corner"
	@echo "make cell-count-top cells of the top by unit, tiles left out"
	@echo "make ci            the test command: sign-off's function checks, the tile flow and early checks"
	@echo "make signoff       every level to GDS, signoff run on each, then the project's own checks"
	@echo "make model         the Murphi protocol models"
	@echo "make handoff       every hand-off view of both levels and their manifest, from the final databases"

# ---------------------------------------------------------------------------
# tsu_tile
# ---------------------------------------------------------------------------

TILE ?= build/tsu_tile
TILE_JSON ?= designs/tsu_tile.json
TILE_SDC ?= constraints/tsu_tile/func.sdc
TILE_VARIANT ?= base
TILE_PARAMS ?=
TILE_ORFS := $(TILE)/orfs
TILE_RESULTS := $(TILE_ORFS)/results/asap7/tsu_tile/$(TILE_VARIANT)
TILE_REPORTS := $(TILE_ORFS)/reports/asap7/tsu_tile/$(TILE_VARIANT)

TILE_ENV := DESIGN_NAME=tsu_tile BUILD_DIR=$(TILE) SDC_FILE=$(TILE_SDC) LEVEL=tsu_tile \
	ASAP7_USE_VT="$(ASAP7_USE_VT)" DONT_USE_CELLS="$(DONT_USE)" FLOW_COMMON=flow/common

TILE_ORFS_MAKE := TSU_TILE_SDC=$(abspath $(TILE_SDC)) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/tsu_tile/config.mk \
	WORK_HOME=$(CURDIR)/$(TILE_ORFS) FLOW_VARIANT=$(TILE_VARIANT) \
	DESIGN_JSON=$(abspath $(TILE_JSON)) \
	ASAP7_USE_VT="$(ASAP7_USE_VT)" NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" VERILOG_TOP_PARAMS="$(TILE_PARAMS)"

tile_rtl = $(patsubst $(CURDIR)/%,%,$(shell python3 flow/common/design_files.py . $(TILE_JSON)))

# Run one OpenROAD stage: $(1) log name, $(2) script. The full log goes to
# the stage's file, the progress lines to the terminal.
define tile_stage
	@mkdir -p $(TILE)/logs
	@echo "stage $(1): $(2)"
	@start=$$(date +%s); \
	try=1; \
	until ROUTE_TRY=$$try $(TILE_ENV) $(OPENROAD) $(2) 2>&1 | tee $(TILE)/logs/$(1).log | \
		{ grep --line-buffered -E '^(step|check|\[ERROR|Error)' || true; }; do \
		if [ $$try -ge 3 ] || ! grep -q 'access_nets for the next try' $(TILE)/logs/$(1).log; then exit 1; fi; \
		cp $(TILE)/logs/$(1).log $(TILE)/logs/$(1).try$$try.log; try=$$((try + 1)); \
		echo "stage $(1): the router found no access point on a pin, try $$try"; \
	done; \
	echo "stage $(1): done in $$(( $$(date +%s) - start )) s"
endef

# Every SDC that a mode's file sources counts, so that a change in any of
# them reruns the stages that read it
TILE_COMMON := flow/common/setup.tcl $(TILE_SDC) $(sort $(wildcard constraints/tsu_tile/*.sdc constraints/common/*.sdc))

# Each stage's stamp holds a hash of its inputs, so that a stage reruns when
# the content of an input changes and not when only its date does
$(TILE)/synth.stamp: FORCE
	@$(STAMP) $@ --files $(TILE_JSON) $(tile_rtl) $(TILE_SDC) flow/tsu_tile/config.mk \
		flow/tsu_tile/synth.sdc flow/common/design_files.py \
		--text "$(DONT_USE) | $(ASAP7_USE_VT) | $(TILE_VARIANT) | $(TILE_PARAMS)"

$(TILE)/synth.v: $(TILE)/synth.stamp
	@mkdir -p $(TILE)/logs
	@echo "stage 1_synth: ORFS synthesis $(TILE_VARIANT) $(TILE_PARAMS)"
	@start=$$(date +%s); \
	$(TILE_ORFS_MAKE) clean_synth > $(TILE)/logs/1_synth.log 2>&1; \
	$(TILE_ORFS_MAKE) synth >> $(TILE)/logs/1_synth.log 2>&1 || \
		{ tail -n 40 $(TILE)/logs/1_synth.log; exit 1; }; \
	echo "stage 1_synth: done in $$(( $$(date +%s) - start )) s"
	@cp $(TILE_RESULTS)/1_2_yosys.v $@
	@cp $(TILE_REPORTS)/synth_stat.txt $(TILE)/synth_stat.txt

$(TILE)/floorplan.stamp: $(TILE)/synth.v FORCE
	@$(STAMP) $@ --files $(TILE)/synth.v $(TILE_COMMON) flow/common/pins.tcl \
		flow/tsu_tile/settings.tcl flow/tsu_tile/floorplan.tcl flow/tsu_tile/pins.tcl \
		--text "$(ASAP7_USE_VT)"

$(TILE)/2_floorplan.odb: $(TILE)/floorplan.stamp
	$(call tile_stage,2_floorplan,flow/tsu_tile/floorplan.tcl)

$(TILE)/pdn.stamp: $(TILE)/2_floorplan.odb FORCE
	@$(STAMP) $@ --files $(TILE)/floorplan.stamp $(TILE_COMMON) flow/tsu_tile/pdn.tcl

$(TILE)/3_pdn.odb: $(TILE)/pdn.stamp
	$(call tile_stage,3_pdn,flow/tsu_tile/pdn.tcl)

$(TILE)/scan.stamp: $(TILE)/3_pdn.odb FORCE
	@$(STAMP) $@ --files $(TILE)/pdn.stamp $(TILE_COMMON) flow/common/scan_swap.tcl \
		flow/tsu_tile/scan.tcl

$(TILE)/4_scan.odb: $(TILE)/scan.stamp
	$(call tile_stage,4_scan,flow/tsu_tile/scan.tcl)

$(TILE)/place.stamp: $(TILE)/4_scan.odb FORCE
	@$(STAMP) $@ --files $(TILE)/scan.stamp $(TILE_COMMON) flow/tsu_tile/settings.tcl \
		flow/tsu_tile/place.tcl --text "$(DONT_USE) | $(NUM_CORES)"

$(TILE)/5_1_global_place.odb: $(TILE)/place.stamp
	$(call tile_stage,5_1_global_place,flow/tsu_tile/place.tcl)

$(TILE)/stitch.stamp: $(TILE)/5_1_global_place.odb FORCE
	@$(STAMP) $@ --files $(TILE)/place.stamp $(TILE_COMMON) flow/common/scan_stitch.tcl \
		flow/tsu_tile/stitch.tcl

$(TILE)/5_2_scan_stitch.odb: $(TILE)/stitch.stamp
	$(call tile_stage,5_2_scan_stitch,flow/tsu_tile/stitch.tcl)

$(TILE)/detail.stamp: $(TILE)/5_2_scan_stitch.odb FORCE
	@$(STAMP) $@ --files $(TILE)/stitch.stamp $(TILE_COMMON) flow/tsu_tile/detail_place.tcl \
		--text "$(DONT_USE) | $(NUM_CORES)"

$(TILE)/placed.odb: $(TILE)/detail.stamp
	$(call tile_stage,5_3_detail_place,flow/tsu_tile/detail_place.tcl)

$(TILE)/chain_map.csv: $(TILE)/placed.odb flow/common/chain_map.tcl flow/common/scan_trace.tcl
	$(call tile_stage,chain_map,flow/common/chain_map.tcl)

$(TILE)/placed_timing.txt: $(TILE)/placed.odb flow/common/timing_report.tcl
	$(call tile_stage,placed_timing,flow/common/timing_report.tcl)

# The offscreen GUI draws without a display
$(TILE)/placed.png: $(TILE)/placed.odb flow/common/image.tcl
	@echo "stage image: $@"
	@$(TILE_ENV) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/image.tcl \
		> $(TILE)/logs/image.log 2>&1 || { tail -n 20 $(TILE)/logs/image.log; exit 1; }

# Clock tree, repair, routing and finish, each from the database of the stage
# before it, at both corners
TILE_LATE := $(TILE_COMMON) flow/tsu_tile/corners.tcl

$(TILE)/cts.stamp: $(TILE)/placed.odb FORCE
	@$(STAMP) $@ --files $(TILE)/detail.stamp $(TILE_LATE) flow/tsu_tile/settings.tcl \
		flow/tsu_tile/cts.tcl flow/common/scan_trace.tcl flow/common/scan_stitch.tcl \
		--text "$(DONT_USE) | $(NUM_CORES)"

$(TILE)/6_1_clock_tree.odb: $(TILE)/cts.stamp
	$(call tile_stage,6_1_clock_tree,flow/tsu_tile/cts.tcl)

$(TILE)/repair.stamp: $(TILE)/6_1_clock_tree.odb FORCE
	@$(STAMP) $@ --files $(TILE)/cts.stamp $(TILE_LATE) flow/tsu_tile/post_cts.tcl \
		--text "$(DONT_USE) | $(NUM_CORES)"

$(TILE)/6_2_repair.odb: $(TILE)/repair.stamp
	$(call tile_stage,6_2_repair,flow/tsu_tile/post_cts.tcl)

$(TILE)/test_hold.stamp: $(TILE)/6_2_repair.odb FORCE
	@$(STAMP) $@ --files $(TILE)/repair.stamp $(TILE_LATE) flow/tsu_tile/test_hold.tcl \
		constraints/tsu_tile/capture.sdc --text "$(DONT_USE) | $(NUM_CORES)"

$(TILE)/6_cts.odb: $(TILE)/test_hold.stamp
	$(call tile_stage,6_3_test_hold,flow/tsu_tile/test_hold.tcl)

$(TILE)/route.stamp: $(TILE)/6_cts.odb FORCE
	@$(STAMP) $@ --files $(TILE)/test_hold.stamp $(TILE_LATE) flow/tsu_tile/settings.tcl \
		flow/tsu_tile/route.tcl --text "$(DONT_USE) | $(NUM_CORES)"

$(TILE)/7_route.odb: $(TILE)/route.stamp
	$(call tile_stage,7_route,flow/tsu_tile/route.tcl)

$(TILE)/finish.stamp: $(TILE)/7_route.odb FORCE
	@$(STAMP) $@ --files $(TILE)/route.stamp $(TILE_LATE) flow/tsu_tile/finish.tcl

# The first finish fills the routed database and extracts it for the ECO
$(TILE)/8_finish.odb: $(TILE)/finish.stamp
	$(call tile_stage,8_finish,flow/tsu_tile/finish.tcl)

$(TILE)/8_finish.spef: $(TILE)/8_finish.odb
	@test -s $@ || { echo "missing $@ after the finish stage"; exit 1; }

# The ECO runs once in func and then once in capture, each session rerouting
# its own changes. The finish script then fills the result again and writes
# the final views. The settings are private, so that the stages before do
# not inherit them.
$(TILE)/eco.stamp: $(TILE)/8_finish.spef FORCE
	@$(STAMP) $@ --files $(TILE)/finish.stamp $(TILE_LATE) flow/tsu_tile/settings.tcl \
		flow/tsu_tile/eco.tcl flow/common/eco.tcl constraints/tsu_tile/capture.sdc --text "$(DONT_USE) | $(NUM_CORES)"

$(TILE)/9_1_eco.odb: $(TILE)/eco.stamp
	$(call tile_stage,9_1_eco_func,flow/tsu_tile/eco.tcl)

$(TILE)/9_1_eco.odb: private TILE_ENV += TILE_ECO_MODE=func

$(TILE)/9_eco.odb: $(TILE)/9_1_eco.odb
	$(call tile_stage,9_2_eco_capture,flow/tsu_tile/eco.tcl)

$(TILE)/9_eco.odb: private TILE_ENV += TILE_ECO_MODE=capture

$(TILE)/final.odb: $(TILE)/9_eco.odb
	$(call tile_stage,10_finish,flow/tsu_tile/finish.tcl)

$(TILE)/final.odb: private TILE_ENV += TILE_ROUTED=9_eco TILE_OUTPUT=final

$(TILE)/final.gds $(TILE)/final.v $(TILE)/final.def $(TILE)/final.spef: $(TILE)/final.odb
	@test -s $@ || { echo "missing $@ after the finish stage"; exit 1; }

$(TILE)/final_timing_%.txt: $(TILE)/final.spef flow/tsu_tile/final_timing.tcl $(TILE_LATE) \
		constraints/tsu_tile/%.sdc
	$(call tile_stage,final_timing_$*,flow/tsu_tile/final_timing.tcl)

$(TILE)/final_timing_%.txt: TILE_ENV += TILE_MODE=$*

$(TILE)/final_chain_map.csv: $(TILE)/final.odb flow/common/chain_map.tcl flow/common/scan_trace.tcl
	$(call tile_stage,final_chain_map,flow/common/chain_map.tcl)

$(TILE)/final_chain_map.csv: TILE_ENV += CHAIN_STAGE=final

$(TILE)/final.png: $(TILE)/final.odb flow/common/image.tcl
	@echo "stage image: $@"
	@$(TILE_ENV) IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_init \
		flow/common/image.tcl > $(TILE)/logs/final_image.log 2>&1 || \
		{ tail -n 20 $(TILE)/logs/final_image.log; exit 1; }

# Views for the top: the abstract, and one Liberty a corner, each in its own
# session
TILE_VIEWS := $(TILE)/views

$(TILE_VIEWS)/tsu_tile.lef: $(TILE)/final.odb flow/tsu_tile/abstract.tcl
	$(call tile_stage,abstract_lef,flow/tsu_tile/abstract.tcl)

$(TILE_VIEWS)/tsu_tile.lef: TILE_ENV += TILE_VIEW=lef TILE_VIEWS=$(TILE_VIEWS) TILE_DB=$(TILE)/final.odb

$(TILE_VIEWS)/tsu_tile_%.lib: $(TILE)/final.spef flow/tsu_tile/abstract.tcl $(TILE_COMMON) \
		constraints/tsu_tile/environment.sdc
	$(call tile_stage,abstract_$*,flow/tsu_tile/abstract.tcl)

$(TILE_VIEWS)/tsu_tile_%.lib: TILE_ENV += TILE_VIEW=$* TILE_VIEWS=$(TILE_VIEWS) TILE_DB=$(TILE)/final.odb

# The registers behind each tile clock pin, which the top's mend round
# weighs into its estimate of the mean clock arrival over the block's
# registers
$(TILE)/registers.txt: $(TILE)/final.odb $(TILE)/final.spef flow/tsu_tile/registers.tcl flow/tsu_tile/corners.tcl $(TILE_COMMON)
	$(call tile_stage,registers,flow/tsu_tile/registers.tcl)

$(TILE)/registers.txt: TILE_ENV += TILE_DB=$(TILE)/final.odb TILE_REGISTERS=$(TILE)/registers.txt

.PHONY: tile-cts tile-route tile-gds tile-views
tile-cts: $(TILE)/6_cts.odb
tile-route: $(TILE)/7_route.odb
tile-gds: $(TILE)/final.gds $(TILE)/final.v $(TILE)/final.png $(TILE)/final_chain_map.csv \
	$(TILE)/final_timing_func.txt $(TILE)/final_timing_shift.txt $(TILE)/final_timing_capture.txt
tile-views: $(TILE_VIEWS)/tsu_tile.lef $(TILE_VIEWS)/tsu_tile_slow.lib $(TILE_VIEWS)/tsu_tile_typical.lib \
	$(TILE_VIEWS)/tsu_tile_fast.lib

.PHONY: synth-tile tile-floorplan tile-pdn tile-scan tile-global-place tile-place
synth-tile: $(TILE)/synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-scan: $(TILE)/4_scan.odb
tile-global-place: $(TILE)/5_1_global_place.odb
tile-place: $(TILE)/placed.odb $(TILE)/chain_map.csv $(TILE)/placed_timing.txt $(TILE)/placed.png

.PHONY: cell-count
cell-count: $(TILE)/synth.v
	@python3 flow/common/cell_count.py $(TILE)/synth.v

.PHONY: check-tile
check-tile: $(TILE)/placed.odb
	$(call tile_stage,check_floorplan,scripts/check_floorplan.tcl)

.PHONY: ci-flow
ci-flow: $(TILE)/placed.odb $(TILE)/chain_map.csv
	$(call tile_stage,check_floorplan,scripts/check_floorplan.tcl)

# Sign-off's early checks of the placed tile: constraints, exceptions and taps
.PHONY: early-tile
early-tile: $(TILE)/placed.odb
	signoff run signoff/tsu_tile.toml --early $(TILE)/placed.odb

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE)

include flow/tsu/rules.mk
include flow/tsu/backend.mk
include scripts/signoff.mk
include flow/handoff.mk

# ---------------------------------------------------------------------------
# Full sign-off
# ---------------------------------------------------------------------------

# Every level to GDS, the signoff command on each, its power and IR drop in
# scan shift on each (the configurations that replace the functional
# workload by the shift bench), then the project's own checks
.PHONY: signoff
# The tile's sign-off runs beside the top's build and the top's scan-shift
# IR drop beside the own checks (scripts/signoff.sh, which calls make for
# the top, so that make -n does not start it); the target goes on after a
# failed sign-off and fails at its end. SIGNOFF_ARGS=--record records the
# figures of a closing run.
SIGNOFF_ARGS ?=
signoff: tile-gds tile-views
	scripts/signoff.sh $(SIGNOFF_ARGS)

# ---------------------------------------------------------------------------
# Protocol models and CI
# ---------------------------------------------------------------------------

.PHONY: model
model:
	bash model/run.sh

# Sign-off's function checks, mutants included, on both levels. The mutant
# runs are independent, so they may use more cores than the flow's pinned count.
SIGNOFF_JOBS ?= 12

.PHONY: ci-function
ci-function:
	signoff run signoff/tsu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/tsu_function
	signoff run signoff/tsu_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/tsu_tile_function

# Four-state benches of the spill and fill link ends, on Icarus
LINK_ENDS_WORK ?= build/link_ends

.PHONY: link-ends
link-ends:
	tclsh scripts/link_ends.tcl -work $(LINK_ENDS_WORK)

# Sign-off's early checks of the top's synthesized netlist
.PHONY: ci-early-top
ci-early-top: $(TOP)/synth.v
	signoff run signoff/tsu.toml --early $(TOP)/synth.v --out build/ci/tsu_early

.PHONY: ci
ci:
	bash scripts/ci.sh ci-function link-ends ci-flow early-tile ci-early-top
