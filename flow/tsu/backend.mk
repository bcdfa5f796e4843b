# tsu back end, included from the Makefile after the top flow

# The tile's views at both corners and its GDS. A trial on tile views whose
# tile is not routed yet passes TILE_GDS= and gets a GDS with empty tiles.
TILE_GDS ?= $(TILE)/final.gds
TOP_LATE_VIEWS := $(TOP_VIEWS) $(TILE_VIEWS)/tsu_tile_fast.lib
TOP_LATE := $(TOP_COMMON) $(TOP_LATE_VIEWS) flow/tsu/corners.tcl flow/tsu_tile/corners.tcl

# Clock tree, repair at both corners, and hold repair in each test mode
$(TOP)/cts.stamp: $(TOP)/placed.odb $(TOP_LATE_VIEWS) FORCE
	@$(STAMP) $@ --files $(TOP)/detail.stamp $(TOP_LATE) flow/tsu/cts.tcl flow/tsu/clock_balance.tcl \
		flow/tsu/columns.tcl \
		--text "$(DONT_USE) | $(TOP_CORES)"

$(TOP)/6_1_clock_tree.odb: $(TOP)/cts.stamp
	$(call top_stage,6_1_clock_tree,flow/tsu/cts.tcl)

$(TOP)/repair.stamp: $(TOP)/6_1_clock_tree.odb FORCE
	@$(STAMP) $@ --files $(TOP)/cts.stamp $(TOP_LATE) flow/tsu/post_cts.tcl \
		--text "$(DONT_USE) | $(TOP_CORES)"

$(TOP)/6_2_repair.odb: $(TOP)/repair.stamp
	$(call top_stage,6_2_repair,flow/tsu/post_cts.tcl)

# Hold in each test mode, one corner a session, fast first
$(TOP)/shift_fast.stamp: $(TOP)/6_2_repair.odb FORCE
	@$(STAMP) $@ --files $(TOP)/repair.stamp $(TOP_LATE) flow/tsu/test_hold.tcl \
		--text "$(DONT_USE) | $(TOP_CORES)"

$(TOP)/6_3_shift_fast.odb: $(TOP)/shift_fast.stamp
	$(call top_stage,6_3_shift_fast,flow/tsu/test_hold.tcl)

$(TOP)/6_3_shift_fast.odb: private TOP_ENV += TOP_MODE=shift TOP_CORNER=fast

$(TOP)/shift_slow.stamp: $(TOP)/6_3_shift_fast.odb FORCE
	@$(STAMP) $@ --files $(TOP)/shift_fast.stamp --text "shift slow"

$(TOP)/6_4_shift_slow.odb: $(TOP)/shift_slow.stamp
	$(call top_stage,6_4_shift_slow,flow/tsu/test_hold.tcl)

$(TOP)/6_4_shift_slow.odb: private TOP_ENV += TOP_MODE=shift TOP_CORNER=slow

$(TOP)/capture_fast.stamp: $(TOP)/6_4_shift_slow.odb FORCE
	@$(STAMP) $@ --files $(TOP)/shift_slow.stamp --text "capture fast"

$(TOP)/6_5_capture_fast.odb: $(TOP)/capture_fast.stamp
	$(call top_stage,6_5_capture_fast,flow/tsu/test_hold.tcl)

$(TOP)/6_5_capture_fast.odb: private TOP_ENV += TOP_MODE=capture TOP_CORNER=fast

$(TOP)/capture_slow.stamp: $(TOP)/6_5_capture_fast.odb FORCE
	@$(STAMP) $@ --files $(TOP)/capture_fast.stamp --text "capture slow"

$(TOP)/6_cts.odb: $(TOP)/capture_slow.stamp
	$(call top_stage,6_6_capture_slow,flow/tsu/test_hold.tcl)

$(TOP)/6_cts.odb: private TOP_ENV += TOP_MODE=capture TOP_CORNER=slow

# Global route, repair, antennas and detailed route, at a thread count of
# its own. TOP_ROUTE_DIRTY=1 lets a first pass go on to the GDS with the
# router's markers left, for sign-off to report.
TOP_ROUTE_CORES ?= 6
TOP_ROUTE_DIRTY ?= 0

$(TOP)/route.stamp: $(TOP)/6_cts.odb FORCE
	@$(STAMP) $@ --files $(TOP)/capture_slow.stamp $(TOP_LATE) flow/tsu/route.tcl \
		--text "$(DONT_USE) | $(TOP_ROUTE_CORES)"

$(TOP)/7_1_global_route.odb: $(TOP)/route.stamp
	$(call top_stage,7_1_global_route,flow/tsu/route.tcl)

$(TOP)/7_1_global_route.odb: private TOP_CORES = $(TOP_ROUTE_CORES)
$(TOP)/7_1_global_route.odb: private TOP_ENV += NUM_CORES=$(TOP_ROUTE_CORES)

# A first pass may stop the detailed router after TOP_ROUTE_ITERATIONS
# passes and go on with its markers (TOP_ROUTE_DIRTY=1)
TOP_ROUTE_ITERATIONS ?= 64

$(TOP)/detail_route.stamp: $(TOP)/7_1_global_route.odb FORCE
	@$(STAMP) $@ --files $(TOP)/route.stamp $(TOP_LATE) flow/tsu/detail_route.tcl flow/common/eco.tcl \
		--text "$(TOP_ROUTE_CORES) | $(TOP_ROUTE_DIRTY) | $(TOP_ROUTE_ITERATIONS)"

$(TOP)/7_route.odb: $(TOP)/detail_route.stamp
	$(call top_stage,7_2_detail_route,flow/tsu/detail_route.tcl)

$(TOP)/7_route.odb: private TOP_CORES = $(TOP_ROUTE_CORES)
$(TOP)/7_route.odb: private TOP_ENV += NUM_CORES=$(TOP_ROUTE_CORES) TOP_ROUTE_DIRTY=$(TOP_ROUTE_DIRTY) \
	TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS)

# Timing ECO on the routed database, at the route's thread count. The
# detailed route is extracted in a session of its own, then the ECO runs
# in func with every corner (slew and clock net splits, then boundary
# offsets, then setup and hold, each in a session of its own), in each
# test mode at one corner a session, fast first, and in func once more for
# the slew and hold that the test modes' delay cells leave. The sessions
# edit in turn, and the last one routes every edit at once and stops on
# any marker. TOP_ECO_CLOCK_SPLITS=0 leaves the clock nets as routed.
TOP_ECO_VIEWS := $(TILE_VIEWS)/tsu_tile_typical.lib
# The first round on a route splits the clock nets over the slew target;
# a second round on a routed ECO leaves them as routed
# (TOP_ECO_CLOCK_SPLITS=0, run F). TOP_ECO_REROUTE=touched keeps the wires
# of every untouched signal net too.
TOP_ECO_CLOCK_SPLITS ?= 1
TOP_ECO_REROUTE ?= signal
# TOP_ECO_REGISTER_WINDOW=1 keeps the top's registers inside the tiles'
# register window in the clock session (flow/tsu/eco.tcl says why it is off)
TOP_ECO_REGISTER_WINDOW ?= 0

$(TOP)/eco.stamp: $(TOP)/7_route.odb $(TOP_ECO_VIEWS) FORCE
	@$(STAMP) $@ --files $(TOP)/detail_route.stamp $(TOP_LATE) $(TOP_ECO_VIEWS) flow/common/eco.tcl \
		flow/tsu/eco.tcl flow/tsu/clock_balance.tcl flow/tsu/clock_eco.tcl flow/tsu/columns.tcl \
		flow/common/spef_filter.py --text "$(DONT_USE) | $(TOP_ROUTE_CORES) | $(TOP_ECO_CLOCK_SPLITS) | $(TOP_ECO_REROUTE) | $(TOP_ECO_REGISTER_WINDOW)"

$(TOP)/7_route.spef: $(TOP)/eco.stamp
	$(call top_stage,9_0_eco_extract,flow/tsu/eco.tcl)

$(TOP)/7_route.spef: private TOP_ENV += TOP_ECO_SESSION=extract

$(TOP)/9_0_eco_split.odb: $(TOP)/7_route.spef
	$(call top_stage,9_0_eco_split,flow/tsu/eco.tcl)

$(TOP)/9_0_eco_split.odb: private TOP_ENV += TOP_ECO_SESSION=func_split

$(TOP)/9_0_eco_clock.odb: $(TOP)/9_0_eco_split.odb
	$(call top_stage,9_0_eco_clock,flow/tsu/eco.tcl)

$(TOP)/9_0_eco_clock.odb: private TOP_ENV += TOP_ECO_SESSION=func_clock

$(TOP)/9_1_eco_func.odb: $(TOP)/9_0_eco_clock.odb
	$(call top_stage,9_1_eco_func,flow/tsu/eco.tcl)

$(TOP)/9_1_eco_func.odb: private TOP_ENV += TOP_ECO_SESSION=func

$(TOP)/9_2_eco_shift_fast.odb: $(TOP)/9_1_eco_func.odb
	$(call top_stage,9_2_eco_shift_fast,flow/tsu/eco.tcl)

$(TOP)/9_2_eco_shift_fast.odb: private TOP_ENV += TOP_ECO_SESSION=shift_fast

$(TOP)/9_3_eco_shift_slow.odb: $(TOP)/9_2_eco_shift_fast.odb
	$(call top_stage,9_3_eco_shift_slow,flow/tsu/eco.tcl)

$(TOP)/9_3_eco_shift_slow.odb: private TOP_ENV += TOP_ECO_SESSION=shift_slow

$(TOP)/9_4_eco_capture_fast.odb: $(TOP)/9_3_eco_shift_slow.odb
	$(call top_stage,9_4_eco_capture_fast,flow/tsu/eco.tcl)

$(TOP)/9_4_eco_capture_fast.odb: private TOP_ENV += TOP_ECO_SESSION=capture_fast

$(TOP)/9_5_eco_capture_slow.odb: $(TOP)/9_4_eco_capture_fast.odb
	$(call top_stage,9_5_eco_capture_slow,flow/tsu/eco.tcl)

$(TOP)/9_5_eco_capture_slow.odb: private TOP_ENV += TOP_ECO_SESSION=capture_slow

$(TOP)/9_eco.odb: $(TOP)/9_5_eco_capture_slow.odb
	$(call top_stage,9_6_eco_func_slew,flow/tsu/eco.tcl)

$(TOP)/9_eco.odb: private TOP_ENV += TOP_ECO_SESSION=func_slew

TOP_ECO := $(TOP)/7_route.spef $(TOP)/9_0_eco_split.odb $(TOP)/9_0_eco_clock.odb \
	$(TOP)/9_1_eco_func.odb $(TOP)/9_2_eco_shift_fast.odb \
	$(TOP)/9_3_eco_shift_slow.odb $(TOP)/9_4_eco_capture_fast.odb \
	$(TOP)/9_5_eco_capture_slow.odb $(TOP)/9_eco.odb
$(TOP_ECO): private TOP_CORES = $(TOP_ROUTE_CORES)
$(TOP_ECO): private TOP_ENV += NUM_CORES=$(TOP_ROUTE_CORES) TOP_ECO_CLOCK_SPLITS=$(TOP_ECO_CLOCK_SPLITS) \
	TOP_ECO_REROUTE=$(TOP_ECO_REROUTE) TOP_ECO_REGISTER_WINDOW=$(TOP_ECO_REGISTER_WINDOW)

# The last ECO rounds: slew, then hold in each mode at FF, by explicit edits
# timed on the extraction, and a route of the touched nets alone. The first
# round works on the ECO's result, the second on the first's.
# TOP_FIX_TILE_INPUTS=1 counts the tile inputs in the slew target: on run
# G's route that took the second round to about 2,000 touched nets, whose
# incremental global route had not ended after 40 minutes.
# $(1): round, $(2): its base stage, $(3): its session stem, $(4): its result,
# $(5): the stamp of the stage before
TOP_FIX_TILE_INPUTS ?= 0
define top_fix_round
$(TOP)/fix$(1).stamp: $(TOP)/$(2).odb FORCE
	@$$(STAMP) $$@ --files $(5) $$(TOP_LATE) \
		$$(TOP_ECO_VIEWS) flow/common/eco.tcl flow/tsu/eco_fix.tcl flow/common/spef_filter.py \
		--text "$$(DONT_USE) | $$(TOP_ROUTE_CORES) | $(1) | $$(TOP_FIX_TILE_INPUTS)"

$(TOP)/$(3)_slew.odb: $(TOP)/fix$(1).stamp
$(TOP)/$(3)_hold_func.odb: $(TOP)/$(3)_slew.odb
$(TOP)/$(3)_hold_capture.odb: $(TOP)/$(3)_hold_func.odb
$(TOP)/$(3)_hold_shift.odb: $(TOP)/$(3)_hold_capture.odb
$(TOP)/$(4).odb: $(TOP)/$(3)_hold_shift.odb

$(TOP)/$(3)_slew.odb $(TOP)/$(3)_hold_func.odb $(TOP)/$(3)_hold_capture.odb $(TOP)/$(3)_hold_shift.odb:
	$$(call top_stage,$$(basename $$(notdir $$@)),flow/tsu/eco_fix.tcl)

$(TOP)/$(4).odb:
	$$(call top_stage,$(3)_route,flow/tsu/eco_fix.tcl)

$(TOP)/$(3)_slew.odb: private TOP_ENV += TOP_FIX_SESSION=slew
$(TOP)/$(3)_hold_func.odb: private TOP_ENV += TOP_FIX_SESSION=hold_func
$(TOP)/$(3)_hold_capture.odb: private TOP_ENV += TOP_FIX_SESSION=hold_capture
$(TOP)/$(3)_hold_shift.odb: private TOP_ENV += TOP_FIX_SESSION=hold_shift
$(TOP)/$(4).odb: private TOP_ENV += TOP_FIX_SESSION=route
$(foreach stage,$(3)_slew $(3)_hold_func $(3)_hold_capture $(3)_hold_shift $(4),$(TOP)/$(stage).odb): \
	private TOP_ENV += TOP_FIX_ROUND=$(1) TOP_FIX_TILE_INPUTS=$$(TOP_FIX_TILE_INPUTS) NUM_CORES=$$(TOP_ROUTE_CORES)
$(foreach stage,$(3)_slew $(3)_hold_func $(3)_hold_capture $(3)_hold_shift $(4),$(TOP)/$(stage).odb): \
	private TOP_CORES = $$(TOP_ROUTE_CORES)
endef

$(eval $(call top_fix_round,1,9_eco,9_7_fix,9_fix,$(TOP)/eco.stamp))
$(eval $(call top_fix_round,2,9_fix,9_8_fix2,9_fix2,$(TOP)/fix1.stamp))
$(eval $(call top_fix_round,3,9_fix2,9_9_fix3,9_fix3,$(TOP)/fix2.stamp))

# The mend round on the first last round's result: column offsets, port
# registers as sign-off counts them, express chains on far buffer trees and
# hold cells on input paths short of setup, then hold in each mode at FF,
# and a route of the touched nets alone (flow/tsu/eco_mend.tcl).
# TOP_ROUTED=9_mend finishes after it.
$(TOP)/mend.stamp: $(TOP)/9_fix.odb $(TILE)/registers.txt FORCE
	@$(STAMP) $@ --files $(TOP)/fix1.stamp $(TOP_LATE) $(TOP_ECO_VIEWS) $(TILE)/registers.txt flow/common/eco.tcl \
		flow/tsu/eco_mend.tcl flow/tsu/clock_balance.tcl flow/tsu/clock_eco.tcl flow/tsu/columns.tcl \
		flow/common/spef_filter.py --text "$(DONT_USE) | $(TOP_ROUTE_CORES)"

TOP_MEND_SESSIONS := func hold_func hold_capture hold_shift
$(TOP)/9_10_mend_func.odb: $(TOP)/mend.stamp
$(TOP)/9_10_mend_hold_func.odb: $(TOP)/9_10_mend_func.odb
$(TOP)/9_10_mend_hold_capture.odb: $(TOP)/9_10_mend_hold_func.odb
$(TOP)/9_10_mend_hold_shift.odb: $(TOP)/9_10_mend_hold_capture.odb
$(TOP)/9_mend.odb: $(TOP)/9_10_mend_hold_shift.odb

$(foreach session,$(TOP_MEND_SESSIONS),$(TOP)/9_10_mend_$(session).odb):
	$(call top_stage,$(basename $(notdir $@)),flow/tsu/eco_mend.tcl)

$(TOP)/9_mend.odb:
	$(call top_stage,9_10_mend_route,flow/tsu/eco_mend.tcl)

$(foreach session,$(TOP_MEND_SESSIONS),$(eval $(TOP)/9_10_mend_$(session).odb: private TOP_ENV += \
	TOP_MEND_SESSION=$(session)))
$(TOP)/9_mend.odb: private TOP_ENV += TOP_MEND_SESSION=route
$(foreach stage,$(TOP_MEND_SESSIONS:%=9_10_mend_%) 9_mend,$(TOP)/$(stage).odb): \
	private TOP_ENV += NUM_CORES=$(TOP_ROUTE_CORES) TILE_REGISTERS=$(TILE)/registers.txt
$(foreach stage,$(TOP_MEND_SESSIONS:%=9_10_mend_%) 9_mend,$(TOP)/$(stage).odb): \
	private TOP_CORES = $(TOP_ROUTE_CORES)

# The finish stage reads the mend round's database, which follows the
# first last round: the layout of record. TOP_ROUTED=9_fix3 finishes after
# the third last round, 9_fix2 after the second (run H's recipe), 9_fix
# after the first (run G's), 9_eco the ECO without any, 7_route the
# detailed route as it stands.
TOP_ROUTED ?= 9_mend
TOP_ROUTED_STAMP := $(if $(filter 7_route,$(TOP_ROUTED)),$(TOP)/detail_route.stamp,$(if \
	$(filter 9_eco,$(TOP_ROUTED)),$(TOP)/eco.stamp,$(if $(filter 9_mend,$(TOP_ROUTED)),$(TOP)/mend.stamp,$(TOP)/fix$(patsubst \
	9_fix%,%,$(patsubst 9_fix,9_fix1,$(TOP_ROUTED))).stamp)))

$(TOP)/finish.stamp: $(TOP)/$(TOP_ROUTED).odb $(TILE_GDS) FORCE
	@$(STAMP) $@ --files $(TOP)/route.stamp $(TOP_ROUTED_STAMP) $(TOP_LATE) $(TILE_GDS) flow/tsu/finish.tcl \
		--text "$(TOP_ROUTED) | $(TILE_GDS)"

# The finish stage writes the final database, netlist, DEF, SPEF and GDS
$(TOP)/final.odb: $(TOP)/finish.stamp
	$(call top_stage,8_finish,flow/tsu/finish.tcl)

$(TOP)/final.odb: private TOP_ENV += TOP_ROUTED=$(TOP_ROUTED) TILE_GDS=$(TILE_GDS)

$(TOP)/final.gds $(TOP)/final.v $(TOP)/final.def $(TOP)/final.spef: $(TOP)/final.odb
	@test -s $@ || { echo "missing $@ after the finish stage"; exit 1; }

$(TOP)/final.png: $(TOP)/final.odb flow/common/image.tcl
	@echo "stage tsu image: $@"
	@$(TOP_ENV) IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_init \
		flow/common/image.tcl > $(TOP)/logs/final_image.log 2>&1 || \
		{ tail -n 20 $(TOP)/logs/final_image.log; exit 1; }

# Timing on the extracted database, one session for each mode and corner
TOP_TIMING := $(foreach mode,func shift capture,$(foreach corner,slow fast,$(TOP)/final_timing_$(mode)_$(corner).txt))

$(TOP_TIMING): $(TOP)/final_timing_%.txt: $(TOP)/final.spef flow/tsu/final_timing.tcl $(TOP_LATE)
	$(call top_stage,final_timing_$*,flow/tsu/final_timing.tcl)

$(TOP_TIMING): private TOP_ENV += TOP_MODE=$(word 1,$(subst _, ,$*)) TOP_CORNER=$(word 2,$(subst _, ,$*))

.PHONY: top-cts top-route top-eco top-gds
top-cts: $(TOP)/6_cts.odb
top-route: $(TOP)/7_route.odb
top-eco: $(TOP)/$(TOP_ROUTED).odb
top-gds: $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef $(TOP_TIMING) $(TOP)/final.png
