# tsu top flow, included from the Makefile

TOP ?= build/tsu
TOP_JSON ?= designs/tsu.json
TOP_SDC ?= constraints/tsu/func.sdc
TOP_CORES ?= 6
TOP_ORFS := $(TOP)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/tsu/base
TOP_REPORTS := $(TOP_ORFS)/reports/asap7/tsu/base

TOP_ENV := DESIGN_NAME=tsu BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) LEVEL=tsu NUM_CORES=$(TOP_CORES) \
	ASAP7_USE_VT="$(ASAP7_USE_VT)" DONT_USE_CELLS="$(DONT_USE)" FLOW_COMMON=flow/common \
	TILE_VIEWS=$(TILE_VIEWS)

TOP_ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/tsu/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_ORFS) DESIGN_JSON=$(abspath $(TOP_JSON)) \
	SDC_FILE=$(abspath $(TOP_SDC)) ASAP7_USE_VT="$(ASAP7_USE_VT)" NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

top_rtl = $(patsubst $(CURDIR)/%,%,$(shell python3 flow/common/design_files.py . $(TOP_JSON)))

# Run one OpenROAD stage of the top: $(1) log name, $(2) script
define top_stage
	@mkdir -p $(TOP)/logs
	@echo "stage tsu $(1): $(2)"
	@start=$$(date +%s); \
	try=1; \
	until ROUTE_TRY=$$try $(TOP_ENV) openroad -exit -no_init -threads $(TOP_CORES) $(2) 2>&1 | tee $(TOP)/logs/$(1).log | \
		{ grep --line-buffered -E '^(step|check|\[ERROR|Error)' || true; }; do \
		if [ $$try -ge 3 ] || ! grep -q 'access_nets for the next try' $(TOP)/logs/$(1).log; then exit 1; fi; \
		cp $(TOP)/logs/$(1).log $(TOP)/logs/$(1).try$$try.log; try=$$((try + 1)); \
		echo "stage tsu $(1): the router found no access point on a pin, try $$try"; \
	done; \
	echo "stage tsu $(1): done in $$(( $$(date +%s) - start )) s"
endef

TOP_COMMON := flow/common/setup.tcl $(TOP_SDC) $(wildcard constraints/tsu/*.sdc constraints/common/*.sdc)
TOP_VIEWS := $(TILE_VIEWS)/tsu_tile.lef $(TILE_VIEWS)/tsu_tile_slow.lib

# Synthesis keeps the tile a black box, so only the ORFS netlist is made: the
# ORFS database step would need the tile's LEF
$(TOP)/synth.stamp: FORCE
	@$(STAMP) $@ --files $(TOP_JSON) $(top_rtl) $(TOP_SDC) flow/tsu/config.mk \
		flow/tsu/synth_blackbox.tcl flow/common/design_files.py \
		--text "$(DONT_USE) | $(ASAP7_USE_VT)"

$(TOP)/synth.v: $(TOP)/synth.stamp
	@mkdir -p $(TOP)/logs
	@echo "stage tsu 1_synth: ORFS synthesis"
	@start=$$(date +%s); \
	$(TOP_ORFS_MAKE) clean_synth > $(TOP)/logs/1_synth.log 2>&1; \
	$(TOP_ORFS_MAKE) $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v >> $(TOP)/logs/1_synth.log 2>&1 || \
		{ tail -n 40 $(TOP)/logs/1_synth.log; exit 1; }; \
	echo "stage tsu 1_synth: done in $$(( $$(date +%s) - start )) s"
	@cp $(TOP_RESULTS)/1_2_yosys.v $@
	@cp $(TOP_REPORTS)/synth_stat.txt $(TOP)/synth_stat.txt

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TOP_VIEWS) FORCE
	@$(STAMP) $@ --files $(TOP)/synth.v $(TOP_VIEWS) $(TOP_COMMON) flow/tsu/bands.tcl \
		flow/tsu/floorplan.tcl --text "$(ASAP7_USE_VT)"

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(call top_stage,2_floorplan,flow/tsu/floorplan.tcl)

$(TOP)/pins.stamp: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ --files $(TOP)/floorplan.stamp flow/tsu/pins.tcl flow/tsu/pin_slots.tcl

$(TOP)/2_pins.odb: $(TOP)/pins.stamp
	$(call top_stage,2_pins,flow/tsu/pins.tcl)

$(TOP)/pdn.stamp: $(TOP)/2_pins.odb FORCE
	@$(STAMP) $@ --files $(TOP)/pins.stamp flow/tsu/pdn.tcl flow/tsu/pin_slots.tcl flow/tsu/bumps.toml

$(TOP)/3_pdn.odb: $(TOP)/pdn.stamp
	$(call top_stage,3_pdn,flow/tsu/pdn.tcl)

$(TOP)/scan.stamp: $(TOP)/3_pdn.odb FORCE
	@$(STAMP) $@ --files $(TOP)/pdn.stamp flow/common/scan_swap.tcl flow/tsu/scan.tcl

$(TOP)/4_scan.odb: $(TOP)/scan.stamp
	$(call top_stage,4_scan,flow/tsu/scan.tcl)

$(TOP)/place.stamp: $(TOP)/4_scan.odb FORCE
	@$(STAMP) $@ --files $(TOP)/scan.stamp flow/tsu/bands.tcl flow/tsu/place.tcl \
		--text "$(DONT_USE) | $(TOP_CORES)"

$(TOP)/5_1_global_place.odb: $(TOP)/place.stamp
	$(call top_stage,5_1_global_place,flow/tsu/place.tcl)

$(TOP)/stitch.stamp: $(TOP)/5_1_global_place.odb FORCE
	@$(STAMP) $@ --files $(TOP)/place.stamp flow/common/scan_stitch.tcl flow/common/scan_trace.tcl \
		flow/tsu/columns.tcl flow/tsu/stitch.tcl

$(TOP)/5_2_scan_stitch.odb: $(TOP)/stitch.stamp
	$(call top_stage,5_2_scan_stitch,flow/tsu/stitch.tcl)

$(TOP)/detail.stamp: $(TOP)/5_2_scan_stitch.odb FORCE
	@$(STAMP) $@ --files $(TOP)/stitch.stamp flow/tsu/detail_place.tcl \
		--text "$(DONT_USE) | $(TOP_CORES)"

$(TOP)/placed.odb: $(TOP)/detail.stamp
	$(call top_stage,5_3_detail_place,flow/tsu/detail_place.tcl)

$(TOP)/placed_timing.txt: $(TOP)/placed.odb flow/tsu/timing.tcl flow/common/timing_report.tcl
	$(call top_stage,placed_timing,flow/tsu/timing.tcl)

$(TOP)/placed.png: $(TOP)/placed.odb flow/common/image.tcl
	@echo "stage tsu image: $@"
	@$(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/image.tcl \
		> $(TOP)/logs/image.log 2>&1 || { tail -n 20 $(TOP)/logs/image.log; exit 1; }

$(TOP)/grt.stamp: $(TOP)/placed.odb FORCE
	@$(STAMP) $@ --files $(TOP)/detail.stamp flow/tsu/grt.tcl --text "$(TOP_CORES)"

$(TOP)/6_grt.odb: $(TOP)/grt.stamp
	$(call top_stage,6_global_route,flow/tsu/grt.tcl)

$(TOP)/grt_congestion.txt: $(TOP)/6_grt.odb flow/tsu/congestion.tcl
	$(call top_stage,congestion,flow/tsu/congestion.tcl)

.PHONY: cell-count-top
cell-count-top: $(TOP)/synth.v
	@python3 flow/common/cell_count.py --top tsu --blackbox tsu_tile $(TOP)/synth.v

.PHONY: synth-top top-floorplan top-pdn top-place top-grt early-top
synth-top: $(TOP)/synth.v
top-floorplan: $(TOP)/2_pins.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/placed.odb $(TOP)/placed_timing.txt $(TOP)/placed.png
top-grt: $(TOP)/grt_congestion.txt

# Sign-off's early checks of the placed top: constraints, exceptions and taps
early-top: $(TOP)/placed.odb
	signoff run signoff/tsu.toml --early $(TOP)/placed.odb

.PHONY: clean-top
clean-top:
	rm -rf $(TOP)
