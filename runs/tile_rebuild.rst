Tile rebuilt by make
====================

Commit 1cc632b. The tile was rebuilt with ``make tile-gds tile-views
NUM_CORES=6`` on the build folder of commit a87ce15, after the chain trace
(``flow/common/scan_trace.tcl``, an input of the clock tree stage) had
changed twice. Every stage compares a hash of its inputs' content, so
synthesis ran again, wrote the same netlist, and the floorplan to
placement stages were kept. The clock tree stage and all stages after it
ran again (64.6 minutes in all, 31 of them in routing).

The rebuilt tile is the signed-off one to the byte: the abstract LEF, the
three Liberty views, the final netlist and the final DEF equal those of
a87ce15 (``cmp``). The ECO stage's lines repeat too::

   step: before func          slow    setup slack   -1.4 ps, tns    -1.4 ps, hold slack   17.4 ps
   step: after  func          slow    setup slack   15.1 ps, tns     0.0 ps, hold slack   22.2 ps
   step: after  func          fast    setup slack  212.4 ps, tns     0.0 ps, hold slack    4.4 ps
   step: after  shift/capture fast    setup slack  256.9 ps, tns     0.0 ps, hold slack    8.0 ps
   step: after  clock pin slew at TT at most 51.2 ps (...gen_ray[4].gen_entry[7].entry[20]$_DFF_P_/CLK), 0 of 5989 pins over 60 ps

``signoff run signoff/tsu_tile.toml -j 6 --record`` on this build::

   PASS  slack        45 of 45 items passed, 620 s
   PASS  clocks       18 of 18 items passed, 1202 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS tsu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The goals check now includes the outline's bound on die area (8,049.9 um2
against at most 8,050). The run took 20 minutes on 6 threads. The bench
files changed while it ran (new reset and STATUS cases), so bench,
coverage and mutants were run again on the committed bench with
``--only design,bench,coverage,mutants --record``.

In ``shift`` and ``capture`` both clock pins of the tile carry one phase
through the tile's ``clk`` and ``ring_clk`` trees. The tile keeps these
trees together at its clock tree stage (ten delay buffers ahead of the ring
tree, ring mean latency within 12 ps of the core tree's) and orders each
chain by leaf clock net, which left 1,493 links between leaf nets of the
5,059 after stitching. The chain steps between the two trees are timed by
sign-off in ``shift`` and ``capture`` at SS, TT and FF, and pass with the
rest (hold +6.9 ps at FF in both modes).

============================  ============  ============
figure                        a87ce15       1cc632b
============================  ============  ============
setup at SS (sign-off)        +15.1 ps      +15.1 ps
hold at FF (sign-off)         +6.9 ps       +6.9 ps
cell area                     4,608.6 um2   4,608.6 um2
clock-pin slew at TT          51.2 ps       51.2 ps
power (virus)                 3.739 mW      3.739 mW
============================  ============  ============

Second rebuild, scan ports cut in ``func``
------------------------------------------

Commit 40189f6. The tile's ``func`` SDC changed (the scan pins cut at
sign-off, bounded to a phase period in the flow) and its ECO stage now takes
its procedures from ``flow/common/eco.tcl``, so ``make tile-gds tile-views
NUM_CORES=6`` ran every stage from synthesis (46 minutes). The first try
stopped at scan stitching on 8 chain heads that no path constrained, since
the cut reached the flow too; the flow's bound to a phase period came from
that. ``signoff run signoff/tsu_tile.toml -j 6 --record``::

   step: after  func          slow    setup slack   13.6 ps, tns     0.0 ps, hold slack   22.8 ps
   step: after  shift/capture fast    setup slack  256.6 ps, tns     0.0 ps, hold slack    8.0 ps
   step: after  clock pin slew at typical at most 49.8 ps (...gen_ray[4].gen_entry[7].entry[20]$_DFF_P_/CLK), 0 of 5989 pins over 60 ps
   SIGNOFF PASS tsu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

============================  ============  ============
figure                        1cc632b       40189f6
============================  ============  ============
setup at SS (sign-off)        +15.1 ps      +13.6 ps
hold at FF (sign-off)         +6.9 ps       +7.2 ps
cell area                     4,608.6 um2   4,609.3 um2
power (virus)                 3.739 mW      3.740 mW
exceptions                    9             11
============================  ============  ============

This tile's views are the ones that the top uses from here on.

The tile's own checks on this build (``make own-chains-tile own-slvt-tile
own-hold-buffers-tile own-utilization own-scan-shift-tile``)::

   check_chains: tsu_tile PASS            (longest chain 0.14% over the shortest, limit 5%)
   check_slvt: tsu_tile PASS (0.00% SLVT, limit 25%)
   check_hold_buffers: tsu_tile PASS (4.15% of the cell area, limit 8%)
   check_utilization: tsu_tile PASS       (58.66% with clock tree, hold and repair cells)
   scan_shift: tsu_tile PASS (8 chains, seed 1)

The scan shift simulation shifted through all 8 chains and checked every
register against the chain map, then captured and shifted out 23,568 bits,
with no error. It models logic only, with no cell delays.

Third rebuild, on a new machine
-------------------------------

Commit 7f5ff94. The machine was replaced and ``build/`` began empty, so
``make tile-gds tile-views NUM_CORES=6`` ran every stage from synthesis
(43 minutes, 19 of them in routing). No input of the tile had changed
since 40189f6. The flow's final timing repeats that build's figures
(``func`` setup +13.6 ps at SS, hold +5.4 ps at FF), and the three views
give the same insertion (``clk`` 250.1 ps at SS and 150.1 ps at FF, as
the top's tree stage reads them).

``signoff run signoff/tsu_tile.toml -j 6 --record`` (16.4 min)::

   PASS  slack        45 of 45 items passed, 408 s
   PASS  ir           2 of 2 items passed, 729 s
   PASS  clocks       18 of 18 items passed, 972 s
   SIGNOFF PASS tsu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its 18 recorded figures equal those in ``runs/signoff.csv`` (setup
+13.6 ps, hold +7.2 ps, IR drop 0.22% at 3.740 mW), which ``--record``
left unchanged. The scan shift configuration (``signoff run
signoff/tsu_tile_shift_ir.toml --only bench,power,ir``, 7.6 min) passes
with 0.20% at 6.69 mW, as before. The old build's files were lost with
the machine, so this rebuild was compared by figures, not byte by byte.

Fourth rebuild, test-mode margin between the clock trees
--------------------------------------------------------

Commits def12f2 and e380c29. Flat timing of the top built by make (run
record "Top built by make from synthesis") found hold at -20.0 ps at FF in
``shift`` and ``capture`` inside every tile, on
``u_ring_slave/node_count_copy``: launched from the ``clk`` tree (154.4 ps
of insertion at FF), captured on the ``ring_clk`` tree (188.4 ps), +10.8 ps
in the tile alone. At the top the two pins come from two muxes and two legs,
whose arrivals differ by their balance and by the 5% derate on their
uncommon part.

A first try put the budget into the tile's scan clock constraints, a
source latency of 30 ps each way on ``ring_clk``. It also moved the ring
ports' budgets, which count from one register of the other tree: the
test-mode hold repair put six hold cells on ``ring_in_data[3]``, and the
flow's final timing failed setup in ``shift`` at SS by 24.8 ps (TNS
-182.1 ps) on the ring inputs into ``u_ring_slave/threshold``. That tile
was not signed off. The margin is now the flow's: the test-mode hold
repair runs a second time with ``ring_clk`` 25 ps late and the ports'
paths left out (``flow/tsu_tile/test_hold.tcl``), which took hold at FF
from -15.2 ps to +8.0 ps under that margin. The sign-off constraints are
as before. The tile's stamps now hash every SDC that a mode's file
sources; before, a change to ``scan_clk.sdc`` alone would not have rerun
the test-mode stages.

``make tile-gds tile-views NUM_CORES=6`` reran from the floorplan (64.7
minutes beside other runs, 26 of them in the first route). The ECO's
``func`` route stopped on a pin without an access point (DRT-1231,
``u_ray_stack/gen_ray[4].gen_entry[3].entry[23]/SE``, on ``scan_en``,
beside the session's hold cells); the stage listed that net, make ran it
again with the net's wires taken out, and the second try routed clean
(17 minutes for both). A second route in the same session, tried first,
started from the first one's partial wires and kept 31 shorts on M2.

Flow's final timing on the extraction:

==========  ===============  ==============
mode        setup at SS      hold at FF
==========  ===============  ==============
func        +10.0 ps         +6.5 ps
shift       +31.2 ps         +6.1 ps
capture     +50.5 ps         +6.5 ps
==========  ===============  ==============

``signoff run signoff/tsu_tile.toml --record`` at ``SIGNOFF_JOBS=6``
(11 min, beside the top's rehearsal)::

   PASS  slack        45 of 45 items passed, 263 s
   PASS  ir           2 of 2 items passed, 659 s
   PASS  clocks       18 of 18 items passed, 619 s
   SIGNOFF PASS tsu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Recorded figures that moved (``runs/signoff.csv``): setup +13.6 to
+10.0 ps, hold +7.2 to +8.0 ps, cell area 4,609.3 to 4,613.3 um2, wire
length 222,947 to 223,015 um; power stays 3.740 mW. Hold buffers (own
check): 4.23% of the cell area (4.15% before).

Flat timing of the make-built top with this tile's netlist and extraction
in place of the old one (a probe: the top's ECO had timed the old tile's
views) passes hold in ``shift`` at FF, +3.5 ps (-20.0 ps before), and in
``capture`` at FF leaves -0.7 ps on a tile-to-top request path that the
top's last rounds had timed against the old views.
The scan shift configuration (``signoff run
signoff/tsu_tile_shift_ir.toml --only bench,power,ir``, 7.2 min) passes
with 0.20% at 6.69 mW, as before.
