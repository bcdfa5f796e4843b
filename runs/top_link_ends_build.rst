Top with the link-end mends
===========================

Two faults of the top's link ends stopped rays for good, and no sign-off
mode timed the ``scan_en`` tree. This record gives the mends (commits
842db99 and 857e8ab), the test that each was seen to fail first, a move of
the top's reset register that the previous build's worst path called for
(568ed84), the top's scan-shift IR drop with each tile at its own shift
power (92d2bb9), and a make build of both levels with them. Figures are at SS in
``func`` unless a row names another mode or corner.

Faults and mends
----------------

.. csv-table::
   :header: "fault", "seen by", "mend"
   :widths: 30, 35, 35

   "spill link: one row of tiles never gets the last credit", "bench run ``spill_share`` (new): one L1 buffer, credit back 4 cycles after each flit, every push spilling; the old RTL sent spill flits per tile ``0 41 0 42 0 42 0 42`` in cycles 500 to 2,500 and left slot 0 of tiles 0, 2, 4 and 6 without a request for 2,000 cycles", "on the turn of the row that took the last grant, ``spill_link_end`` leaves the last free credit to the other row when that row waits; 19 or 20 flits per tile, longest wait 416 cycles"
   "round-robin picks index with a signed 2-bit value", "``make link-ends`` (new, Icarus Verilog, four-state): the spill end alone granted tiles ``1 1 1 1 0 0 0 0``, the fill end sent 4 of 8 beats and kept buffers 2 and 3 full", "both link ends index with an unsigned 2-bit sum; no other index of the RTL has the pattern"
   "``scan_en`` timed in no sign-off mode", "every sign-off SDC held it by case analysis at the port", "in ``shift`` and ``capture`` sign-off leaves the port free, gives it the tester's budget and bounds every path from it: 5 ns of settling for the whole tree at the top, 1 ns for a tile's own tree; the phase muxes keep their mode's source by disabled arcs"
   "top setup -27.3 ps at SS on the core reset's fan-out", "run record Top with the closing run's causes fixed: ``u_core_reset_sync/top_reset_n`` in the west band, eight repeaters of about 140 ps to the east band", "the register goes in the middle channel, amid its fan-out"

Both link-end tests fail on the old RTL and pass on the mended one.
``make own-checks-bad`` applies the signed index to a copy of the two link
ends (``tests/cases/link_end_signed_index.patch``) and sees the benches
fail. ``signoff run --only lock,design,bench,coverage,mutants`` passes on
both levels with the new run (15 of 15 bench items at the top, 6.7 s of
runs).

The timer times both inputs of the kit's scan flops whatever their SE pin
holds, since the flops have no test view: on the placed tile, with SE held
at 1 by case analysis as before, ``report_checks`` still reports paths to
D. Holding the scan flops is therefore not needed, and sign-off times D
and SI in both test modes as it did before. What the port's case analysis
hid was the tree itself. A first version that disabled the unused scan
input's checks instead left ``tile_id`` reaching no timed endpoint in
``shift``, which ``signoff run --early`` failed (``input_delay/shift``);
it was not kept.

Tile
----

``make tile-gds tile-views NUM_CORES=6`` on the tile sources of 857e8ab
(the tile's RTL and implementation are unchanged; its shift and capture
SDCs changed for sign-off only) gave the final figures of the tile's
fourth rebuild again: wire length 223,015 um, the same slacks and power.
``signoff run signoff/tsu_tile.toml --record``: SIGNOFF PASS, 27 passed. With the port
free the tile's timed endpoints rose from 35,981 to 47,959, and 12,134 of
them are now under the ``scan_en`` bound (156 before).

.. csv-table::
   :header: "figure", "before", "this build"
   :widths: 40, 30, 30

   "setup at SS, hold at FF", "+10.0 ps, +8.0 ps", "+10.0 ps, +8.0 ps"
   "``scan_en`` tree, setup against its 3,200 ps bound (own ``sta``, no derates)", "not timed", "+378.6 ps at SS (``u_ray_stack`` clock gate SE)"
   "``scan_en`` tree, hold (own ``sta``, no derates)", "not timed", "+23.9 ps at FF (``u_ring_slave`` synchronizer SE)"
   "power, IR drop (virus)", "3.74 mW, 0.22%", "3.74 mW, 0.22% on VDD, 0.21% on VSS"
   "power, IR drop (scan shift)", "6.69 mW, 0.20%", "6.69 mW, 0.20% on VDD, 0.19% on VSS"

Make build of the top
---------------------

In the same checkout, with ``build/`` a new folder on a new machine,
after the tile::

   make top-gds NUM_CORES=6 TOP_CORES=8 TOP_ROUTE_CORES=14 TOP_ROUTED=9_fix

.. csv-table::
   :header: "stage", "time", "figures (previous make build's in brackets)"
   :widths: 22, 10, 68

   "synthesis to detailed placement", "3.5 min", "setup -2.0 ps at SS on placement estimates (+6.1)"
   "clock tree", "11.8 min", "``clk`` skew 70.3 ps at SS (85.1) and 50.5 ps at FF; offsets 5.5 to 20.8 ps"
   "repair, test-mode hold", "5.8 min", "setup +5.1 ps at SS; hold buffers 6,624, 12.77% of the area (8,858, 16.36%)"
   "global route", "6.5 min", "overflow 0 (658); setup -94.8 ps at SS (-40.7), hold -56.0 ps at SS and -57.4 ps at FF (-15.3 and -23.2); offsets 7.6 to 38.0 ps"
   "detailed route", "57.5 min", "5 passes (14,363, 1,705, 1,168, 46, 0 violations)"
   "ECO sessions", "12.7 min", "func after its session +10.5 ps setup at SS, +4.8 ps hold at FF; shift met; ``capture`` at FF -14.0 ps after three rounds (-9.8); func setup at SS -67.5 ps after the test-mode sessions, on estimates"
   "last func session and ECO route", "61.8 min", "5 passes (16,507, 1,417, 880, 31, 0); clock-pin slew at TT at most 52.2 ps, none over 60"

On placement estimates of the global route's database, the core reset's
fan-out no longer limits setup: the fill link end's ``credit_pending``
has +43.3 ps, and the worst paths are the request skids' and the fill
link end's clock gate enables (-32.5 ps). At the start of the last round,
on the ECO route's extraction, func setup at SS read -1,201.5 ps (TNS
-38,942.5): the hold cells that the ``capture`` session put on tile 6's
request and spill outputs hang on wires with slews up to 3.13 ns, which
the round's slew pass finds first (267 nets over 280 ps at SS).

Last round and final timing
---------------------------

The round's slew pass took func setup at SS from -1,201.5 to -47.5 ps on
its estimates (two passes, 267 and then 81 nets over 280 ps); its hold
sessions left ``func`` at +5.9 ps, ``capture`` at +3.8 ps (-15.9 before)
and ``shift`` at +5.9 ps at FF. Its route (779 nets touched, 865 without
wires) routed clean in 7 passes (8,747, 220, 130, 2, 1, 1, 0) at the first
try. The flow's final timing, by mode and corner:

.. csv-table::
   :header: "mode and corner", "setup", "hold", "skew through the hierarchy", "offsets"
   :widths: 18, 16, 16, 30, 20

   "``func`` SS", "-396.5 ps (TNS -4,679.6)", "+9.4 ps", "``clk`` 106.6 ps (519.3 to 625.8)", "-9.4 to 22.4 ps"
   "``func`` FF", "-33.5 ps", "+7.3 ps", "``clk`` 82.5 ps", "-4.2 to 13.5 ps"
   "``shift`` SS", "-261.3 ps (one endpoint)", "+20.9 ps", "phase 0 108.5 ps, phases 1 to 3 88.4 to 91.1 ps", "--"
   "``shift`` FF", "+107.0 ps", "+4.6 ps", "phase 0 80.2 ps", "--"
   "``capture`` SS", "+122.9 ps", "+20.4 ps", "phase 0 114.2 ps", "-8.0 to 44.0 ps"
   "``capture`` FF", "+472.2 ps", "-3.8 ps", "phase 0 86.6 ps", "-3.0 to 36.4 ps"

Clock-pin slew reaches 63.4 ps at SS. The worst setup path is tile 6's
``retire_slot[2]`` into the column 3 retire merge: the round put a driver
beside the tile pin (``fix_drive_58_21768``) and a repeater in the merge
(``fix_repeat_248_21958``) on a net that the ECO's ``capture`` session had
given a hold cell; the routed wire between them carries 105.2 fF and takes
872.5 ps, so the path arrives at 1,935.9 ps against 1,539.4 ps. The other
misses are tile 6's request outputs into its skid and the spill chain's
column 3 stage, through the same kind of repeater. The core reset's
fan-out, the previous build's worst path, meets setup. In ``shift`` at SS
the same ``retire_slot[2]`` path misses its 1.25 ns from phase 3 to
phase 0.

Sign-off
--------

The phase 0 chain summary was written again from this build
(``make own-chain-summaries``): 63 lockup latches, since the reset
register's move changed the top's stitching; phases 1 to 3 are unchanged.
For time, ``signoff run signoff/tsu.toml --record`` ran without DRC, LVS,
antenna, gatesim, equiv, rtl, mutants and the bench (``--only`` lock,
structure, crossings, placement, grid, routing, parasitics, corners,
slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels,
power, ir). Its verdict is SIGNOFF FAIL, 14 passed, with crossings, slack, clocks
and electrical failed.

- ``slack``: setup -396.5 ps at SS in ``func`` (94 of 18,392 endpoints,
  4.674 ns in all), -178.5 ps at TT and -33.5 ps at FF, all from tile 6's
  ``retire_slot[2]`` first; setup -261.2 ps at SS in ``shift`` (6
  endpoints) and -39.6 ps at TT; hold -4.5 ps at FF in ``capture``
  (``u_tile7/node_ready`` into ``u_node_retime7``). The ``scan_en`` paths
  are not among the misses.
- ``electrical``: 48 pins over 320 ps at SS (52 at FF), the worst the
  spill chain stage's ``low_stored[41]`` behind ``fix_repeat_228_21938``
  at 1.858 ns.
- ``crossings``: one entry, for chain 4 ending on the ring master's
  ``ring_clk`` register, matched nothing, since this build's chain 4 ends
  on a ``clk`` register. With the entry removed (92d2bb9), ``--only
  crossings`` passes, 11 of 11.
- ``clocks``: port-register skew 53.6 ps at SS (limit 50), 131 of 4,129
  port registers over, the latest ``u_node_retime3/tile_valid`` at
  625.8 ps against a mean of 572.2 ps; clock-pin slew passes (41.3 ps at
  TT).
- Passed: lock, structure, placement, grid, routing, parasitics,
  corners, power, IR drop, constrained, exceptions, sdc, levels and
  rebuilt. ``constrained`` notes ``scan_en`` as timed by its
  ``set_max_delay`` alone.

Power and IR drop on the virus: 41.62 mW with each tile at the 3.74 mW of
its own run, IR drop 1.53% on VDD and 1.65% on VSS (limit 1.9; 1.68% and
1.66% on the build before). In scan shift, with each tile
at the 6.69 mW of its own scan-shift run (``power.macro_mw``; the tool
does not take a run that judges only bench, power and IR as the tile's
run, and a first try counted the tiles at zero, 9.93 mW in all):

.. csv-table::
   :header: "level", "power", "VDD", "VSS"
   :widths: 30, 20, 25, 25

   "tile (``signoff/tsu_tile_shift_ir.toml``)", "6.69 mW", "0.202%", "0.191%"
   "top with eight tiles (``signoff/tsu_shift_ir.toml``)", "63.45 mW", "1.390% (limit 1.9)", "1.313% (limit 1.9)"
   "both levels", "--", "1.59%, 1.99% at 1.25 times (limit 3%)", "1.50%, 1.88% at 1.25 times (limit 3%)"

The earlier builds' top scan-shift figure (1.07% at 39.84 mW) counted
each tile at 3.74 mW, its functional power, and so measured about 23.6 mW
less than the workload draws.

Own checks on the final database: the top's chain map (63 steps between
clock trees, 63 lockup latches), the top's scan shift through all 73
chains (231,410 bits out, 0 errors, 4,637 registers changed by the
capture), the reset checks on the netlists, SLVT and channels pass; hold
buffers fail at 15.35% of the top's cell area (limit under 8%). Flat
timing was not run, for time.

The remaining checks, run later
-------------------------------

The next session ran the checks that the sign-off above left out on the
same layout and build folder, before any change to it::

   signoff run signoff/tsu.toml -j 8 --only drc,lvs,antenna,gatesim,equiv,rtl,mutants,bench

All passed (``runs/reports/tsu_link_ends_rest_checks.txt``): DRC 3 of 3
(173 of the die's 861 windows, 21 min), LVS 7 of 7 (the GDS's metal and
vias traced to the cells' pins; the kit has no LVS deck), gatesim 20 of
20, equiv 6 of 6 and rtl 6 of 6 (with ``scan_en`` at 0), mutants 2 of 2
and the bench 15 of 15; antenna is not applicable (the kit has no antenna
rules). The layout's misses are therefore the timing, slew and port-skew
figures above, and the verdict of the two runs together stays SIGNOFF
FAIL.

Not done
--------

- The top is not signed off. DRC, LVS, antenna, gatesim, equiv, rtl,
  mutants and the bench were run on it in the next session (above).
- Own flat timing was not run on this build.
- The ECO's ``capture`` session's hold cells on tile 6's outputs and the
  last round's repeaters on them are the cause of the setup and slew
  misses; neither was mended here.
- The tile's scan-shift power is stated in the top's scan-shift
  configuration by hand (6.69 mW) and must be stated again when the tile
  changes.
