Top with capture offsets matched
================================

The layout of record "Top with the link-end mends" (568ed84) failed
sign-off on setup (-396.5 ps at SS), slew (48 pins) and port-register
skew (53.6 ps). This record gives the cause as measured on that layout,
the mends in the ECO's sessions (ea27521 and abf756e), and the ECO
run again on the same routed database with them. The tile and every
stage of the top up to its detailed route are unchanged: their stamps
held, so make started again at the ECO's extraction. Figures are at SS in
``func`` unless a row names another mode or corner.

Cause
-----

The worst path of the failed layout, tile 6's ``retire_slot[2]`` into the
column 3 retire merge, crosses a net from a driver beside the tile pin
(336.8, 100.4 um) to a repeater in the merge (305.7, 106.7 um), 37 um
apart. Read from the final database, its routed wire is 583 um long
(M5 261 um, M7 114 um, M4 74 um, M2 55 um, M3 40 um, 164 vias): 105.2 fF
and 872.5 ps. The ECO route had already given tile 6's request, retire
and spill outputs slews up to 3.13 ns; the last round's slew pass buffered
them, and its route of the touched nets alone, every other wire fixed,
detoured again.

The nets detour where the ECO put its hold cells. The ``capture`` session
at FF added 276 of them: 64 in the 10 um bins at 310 to 330 um along
tile 6's north edge (y = 90 and 100 um), where the tile's pins meet the
retire merge and the spill chain's column 3 stage, 128 in the north band
beside the request skids and 41 in the east channel. It added them because
the capture offsets were far above the func offsets: 7.6 to 36.5 ps at FF
ahead of the session (column 3 36.5 ps) against -4.2 to 13.5 ps in func
(column 3 3.0 ps) on the final timing. A tile output then reaches the top
register with up to 33 ps less hold margin in capture than in func.

The capture offsets differ from the func offsets because each column's
tiles take their phase and the top registers phase 0 through separate
trunks. The tree stage trimmed the phases to meet phase 0 at the muxes on
its estimates (within 7.1 ps), but on the routed database column 3's
phase reached its tile muxes 23.5 ps before phase 0 reached the column's
top mux at SS (final database: 31.2 ps), and nothing set them again on
the extraction.

Mends
-----

All three are in the ECO's sessions (``flow/tsu/eco.tcl``,
``flow/tsu/clock_eco.tcl``):

.. csv-table::
   :header: "session", "mend", "seen on the rerun"
   :widths: 18, 52, 30

   "``func_clock``", "``even_routed_phase_taps``: each column's capture gap less its func gap on the extraction, with a probe clock on the capture pulse, set within 3 ps by delay buffers ahead of the later side's mux inputs", "column 3 -22.4 ps at SS and -21.7 ps at FF to +0.6 and -8.8 ps with one BUFx4; columns 0 to 2 within 5.7 ps, kept"
   "``func_clock``", "``fit_port_registers``: the top's ``clk`` registers on port paths (4,442, walked from the functional ports) within 46 ps after and 36 ps before their mean at SS; a lift buffer that drives only late registers goes, a late register moves up one buffer, a group of early registers gets a BUFx4 lift", "4,442 registers, 534.8 to 619.5 ps around 572.5 ps before, 536.7 to 618.3 ps around 572.9 ps after three rounds: 2 lift buffers out, 12 lifts added"
   "``capture_fast``", "``match_capture_offsets``: each column's capture offset at FF, on the capture constraints, brought within 3 ps of its func offset at FF (written by ``func_clock``), ahead of the hold repair", "columns 1 to 3 from 23.3, 19.5 and 22.1 ps at FF to 14.9, 8.8 and 9.4 ps (BUFx2, BUFx12, BUFx8 ahead of the tile muxes); 6.4 to 13.5 ps read again on the session's parasitics; column 0 kept at 8.4 ps"

The first mend alone (the probe clock sees the phase muxes and the trunks
but not the whole capture clock) left capture offsets at FF 8.4 to
23.3 ps, 8.1 to 13.0 ps above func in columns 1 to 3, and the capture
session still added 243 hold cells in the same bins; that run was stopped
ahead of its route, and the third mend added. On a copy of that run's
databases the third mend took the capture offsets at FF to 6.4 to 13.5 ps
and the session's hold cells from 243 to 118, one of them along tile 6's
north edge.

Make build
----------

In the same build folder as the link-end build, with the tile and the
top's stages up to its detailed route unchanged::

   make top-gds NUM_CORES=6 TOP_CORES=8 TOP_ROUTE_CORES=14 TOP_ROUTED=9_fix

on the sources of abf756e (every stamp of the ECO, its last round and the
finish equals the one that these files give). The tile's views were
written again from its unchanged final database, since the checkout was
new; the top's stamps, which hash their content, held.

.. csv-table::
   :header: "stage", "time", "figures (the link-end build's in brackets)"
   :widths: 24, 10, 66

   "ECO sessions", "16.7 min", "clock session 9.9 min (the phase match and the port registers); func after its session +10.5 ps setup at SS on estimates; capture session at FF 118 hold cells (282), shift sessions 29 and 0"
   "last func session and ECO route", "59.7 min", "6 passes (15,552, 1,395, 863, 65, 4, 0); setup -49.6 ps at SS (TNS -241.4 ps) on the route's extraction (-1,201.5 ps, TNS -38,942.5 ps); 135 nets over 280 ps at SS, the worst 721.9 ps (267, up to 3.13 ns)"
   "last round, edits", "4.9 min", "42 repeaters, 26 driver buffers, 68 resized drivers, 17 setup resizes; hold: 2 delay cells in func, 46 in ``capture``"
   "last round, route", "56.2 min", "399 nets touched, 6 passes (3,490, 91, 46, 1, 1, 0), no antenna violation"
   "finish, timing, picture", "about 5 min", "GDS 149.6 MB"

The flow's final timing (``build/tsu/final_timing_*.txt``):

.. csv-table::
   :header: "mode and corner", "setup", "hold", "skew through the hierarchy", "offsets"
   :widths: 18, 18, 14, 30, 20

   "``func`` SS", "-73.2 ps (TNS -1,689.3)", "+22.6 ps", "--", "-9.1 to 20.6 ps"
   "``func`` FF", "+171.8 ps", "+6.7 ps", "--", "-4.1 to 12.5 ps"
   "``shift`` SS", "+128.9 ps", "+21.6 ps", "phase 0 106.9 ps, phases 1 to 3 88.4 to 91.1 ps", "--"
   "``shift`` FF", "+478.7 ps", "+5.2 ps", "phase 0 79.1 ps", "--"
   "``capture`` SS", "+124.3 ps", "+22.6 ps", "--", "-8.3 to 13.1 ps"
   "``capture`` FF", "+464.2 ps", "-6.8 ps", "--", "-3.3 to 12.3 ps"

The last round made setup worse: -49.6 ps at SS on the ECO route, -56.7 ps
at the start of the round, -73.2 ps after its route. The two worst groups
of paths:

- The core reset's fan-out into the fill link end at the east edge
  (``u_core_reset_sync/top_reset_n`` to ``credit_pending[0]``, -73.2 ps,
  and most of the 71 misses): from the register in the middle channel, six
  repeaters of the route's own repair drive long wires at 150 to 178 ps a
  stage (1,580.8 ps of arrival against 1,507.6 ps required). The path was
  -25.4 ps on the ECO route; the last round's route of its touched nets
  took it to -73.2 ps.
- The request skids' clock gate enables of tiles 6 and 7 (-73.1 and
  -70.9 ps): ``req6_ready`` and ``req7_ready`` pass two HB4 hold cells on
  the port's own net (217 ps), one from the repair after the tree and one
  from the ECO's ``func`` session, ahead of the input buffer that also
  feeds the gate's enable. The clock session's removal of input hold cells
  runs before the ``func`` session, which put the second one back.

Sign-off
--------

``signoff run signoff/tsu.toml -j 12 --record``, every check: SIGNOFF
FAIL, 28 passed; failed: slack and clocks; not applicable: frozen,
antenna, faults, record (19 minutes). With the three misses below written
into ``signoff/pending`` with their causes, the same run again gives
SIGNOFF OPEN, 28 passed, open: slack and clocks, with the same figures
(``runs/reports/tsu_capture_offsets_signoff.txt``, 20 minutes).

- ``slack``: setup -73.2 ps at SS in ``func`` (71 of 18,392 endpoints,
  1.603 ns in all), +88.8 ps at TT and +171.8 ps at FF; ``shift`` and
  ``capture`` setup met (+132.5 ps and +135.6 ps at SS); hold -7.4 ps at FF
  in ``capture`` (4 of 25,653 endpoints, ``u_tile6/req_slot[1]`` into its
  request skid), every other mode and corner met (``func`` +6.7 ps at FF,
  ``shift`` +5.3 ps at FF).
- ``clocks``: port-register skew 53.0 ps at SS (limit 50), now on the
  early side: ``u_node_retime0/tile_ptr[79]`` at 519.2 ps against a mean
  of 572.3 ps, 284 of 4,129 port registers over; 43.0 ps at TT and
  36.3 ps at FF pass; clock-pin slew 41.4 ps at TT passes.
- ``electrical`` passes: no pin over 320 ps in any mode or corner (worst
  313.8 ps at SS; 48 pins up to 1.858 ns on the link-end build).
- DRC (3 of 3, 173 of 861 windows), LVS (7 of 7, traced to the cells'
  pins), routing, gatesim (20 of 20), equiv (6 of 6), rtl (6 of 6),
  mutants, bench (15 of 15), coverage, crossings (11 of 11), power and IR
  drop, grid, placement, structure, constrained, exceptions, sdc, levels,
  rebuilt and goals pass.

Power on the virus 41.48 mW with each tile at its 3.74 mW; IR drop 1.53%
on VDD and 1.65% on VSS (limit 1.9).

In scan shift (``signoff run signoff/tsu_shift_ir.toml --only
bench,power,ir``), with each tile at the 6.69 mW of its own scan-shift
run: 63.36 mW, IR drop 1.39% on VDD and 1.31% on VSS (limit 1.9); with
the tile's own 0.20% and 0.19%, 1.59% and 1.50%, 1.99% and 1.88% at 1.25
times the power (limit 3%).

Own checks
----------

``make own-chain-summaries`` wrote the four chain summaries again from the
final database; they equal the committed ones (63 lockup latches).
``make own-checks`` on the final databases and sign-off's netlists and
parasitics:

.. csv-table::
   :header: "check", "result"
   :widths: 25, 75

   "chain map, chains", "pass: 73 chains in 4 phases, 735 to 792 registers, 63 lockup latches; tile 8 chains"
   "scan shift", "pass: the top through all 73 chains (231,410 bits out, 0 errors, 4,637 registers changed by the capture); the tile alone"
   "reset", "pass on the RTL and on the final netlists"
   "SLVT", "pass: 0% at both levels"
   "hold buffers", "tile pass (4.23%); top **fail**: 15.20% of the cell area (limit under 8%; 15.35% on the link-end build)"
   "utilization, channels", "pass"
   "flat timing, ``func``", "**fail**: setup -73.2 ps at SS; ``clk`` skew through the hierarchy 101.6 ps at SS (556.1 to 657.7 ps, limit 100), 82.6 ps at FF; offsets at SS -5.6, 26.1, 12.2 and 10.5 ps, at FF -1.0, 16.6, 8.9 and 7.0 ps (columns 0 to 3; limit 0 to 25); hold passes (+12.2 ps at SS, +0.2 ps at FF)"
   "flat timing, ``shift`` and ``capture``", "**cannot run**: with the sign-off constraints the timer answers ``phase_select.sdc``'s ``set_max_delay`` to the phase muxes' select pins with Warning 1551 (not a valid endpoint), which the check counts as an unread line"

The last row is the check's fault, not the constraints': the check
stopped on the timer's Warning 1551. The statement first recorded here,
that the timer drops the bound and leaves the settling of ``scan_en`` at
the phase muxes' select pins unbounded in ``shift`` and ``capture``
sign-off, was wrong. OpenSTA prints the warning for such a pin and still
times it as an internal path endpoint under the bound: sign-off's
``timing/shift/SS/setup.rpt`` of this run shows
``u_shift_phase/u_phase_mux2/u_mux/A1 (internal path endpoint)`` in the
group "path delay", and its ``sta.tsv`` holds the select pins' slacks
(+4.07 ns at SS). The check now reads the warning's pins and requires each
to end a path under the bound with its slack met (run record "Top with the
mend round").

Not done
--------

- The top is not signed off: setup at SS in ``func``, hold at FF in
  ``capture`` and the port-register skew at SS miss.
- The port-register mend counts its own set of registers (4,442, walked
  in the database), whose mean at the clock session was about 8 ps under
  sign-off's; on the final extraction the early side is the one over.
  Held against sign-off's own mean it would need the set that sign-off
  uses (registers on timed port paths, without the set_max_delay ones).
- The reset fan-out and the input hold cells on ``req6_ready`` and
  ``req7_ready`` are not mended; the last round's setup sizing moved the
  reset path by under 6 ps.
- The capture match reads the offsets at FF only; the same buffers move
  SS further (capture offsets at SS -8.3 to 13.1 ps, two columns under
  the 0 ps floor of the boundary budget).
- The sign-off constraints' bound on ``scan_en`` at the phase muxes'
  select pins is dropped by the timer (own checks, above), and flat timing
  of ``shift`` and ``capture`` cannot run until it is mended.
- The tile was not built again; its layout of record is the link-end
  build's (857e8ab), signed off.
