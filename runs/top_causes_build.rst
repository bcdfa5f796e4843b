Top with the closing run's causes fixed
=======================================

The closing run (run record "Closing run") left the top with five causes
of its sign-off failures that were found but not fixed. This record gives
the fixes (commits 4bd3256 and 5d0acb2), how each was seen to act, and a
make build of the top with them. Figures are at SS in ``func`` unless a
row names another mode or corner.

Causes and fixes
----------------

.. csv-table::
   :header: "closing run's miss", "cause found", "fix"
   :widths: 30, 35, 35

   "``crossings``: the core reset synchronizer's first stage feeds ``lockup_chain5_37``", "stitching cut the top's flops into strips by height; the first stage (y 104.158 um) fell in chain 5 and its second stage (y 103.924 um) in chain 4, so the first stage ended its branch's run in chain 5 and the chain changed tree behind it", "each first stage is taken out of the strips and goes into its chain right ahead of its own second stage (``flow/tsu/stitch.tcl``)"
   "own chain map and ``rebuilt``: ``lockup_chain4_33`` on column 1's tree behind a column 2 register", "stitching gave the latch the launching register's column, and the tree stage handed each sink to a column by its own centre after detailed placement, which put the latch across the column edge", "stitching records the column it assumed on each clock sink and lockup latch (an odb property), and the tree stage follows it (``flow/tsu/columns.tcl``, ``flow/tsu/cts.tcl``)"
   "setup -103.0 ps at SS: ``u_link_relay0`` fill data into tiles 0 and 2; 52 slew misses", "the relay at x 287 um drove the tile pins 280 um west through one inverter (97.8 fF, 1.86 ns of slew at the tile pin); the tile's views set no slew limit on their pins, so placement's ``repair_design`` left such nets alone", "placement and the repair after the tree hold every net to 250 ps at SS, tile inputs included (``flow/tsu/detail_place.tcl``, ``flow/tsu/post_cts.tcl``)"
   "clock-pin slew 227.5 ps at SS, port-register skew 75.2 ps, capture hold -15.6 ps at FF (``u_hit_broadcast``)", "the ECO's split cut a net's loads along x into runs of equal count; one run held a clock gate in the north band and one in the middle channel, and its buffer, at their centre over tile 3, was legalized into the column channel, 84 and 102 um from them; the 109 latest registers (650 to 659 ps) hung on it", "the top's splits group loads by complete linkage (the two groups whose furthest loads lie nearest join first) and put each buffer on its group's most central load (``flow/common/eco.tcl``, grouping ``cluster``; the tile keeps ``axis``)"
   "``clk`` skew 157.7 ps; ``retire_tag`` registers at 601 ps", "the tree builder shares sink clusters out among its branch points by count: ``clkbuf_3_5__f_top_clk_column2_regs`` at (297.2, 105.8 um) drove one repeater 141 um away, and 40 tree nets had a load over 100 um from its driver", "after the tree, each load over 60 um from its tree buffer moves to the buffer of the same tree nearest it whose output the clock reaches within 10 ps of its own driver's, where that buffer is at most half as far; idle buffers go (``flow/tsu/clock_balance.tcl``)"

How each fix was seen to act
----------------------------

- Stitching on the closing run's global placement (scratch run): 64
  lockup latches (65 before), chains of 789 to 791 flops, each
  synchronizer's first stage right ahead of its second stage.
- The own chain map, run on the tree stage's database (``CHAIN_STAGE=6_cts``):
  on the closing run's it stops on ``lockup_chain4_33`` (its launching
  register on column 2's tree); on this build's it passes, 64 steps
  between clock trees, 64 lockup latches.
- Placement repair with the slew target: 701 slew violations and 2,013
  buffers in 701 nets (closing run: 552 and 1,111 in 411); setup +6.1 ps
  at SS on placement estimates (+3.2).
- The far-load rule on the closing run's placement (scratch run): 182
  loads moved, each from 67 to 161 um to 2 to 50 um, 7 idle buffers
  removed; column 1's latest register at SS from 573.0 to 552.1 ps on
  placement estimates, columns 2 and 3 unchanged (their latest registers
  sit behind the node retime and spill link end clock gates, whose own
  trees are three levels deep). The first version stopped on the tree
  builder's dummy loads (``clkload*``, open outputs); 5d0acb2 skips them.
- The tile is unchanged: with ``flow/common/eco.tcl`` changed, make ran
  the tile's ECO again, and its final timing reports and all four views
  equal the closing run's byte for byte.

Make build of the top
---------------------

A clean clone of 4bd3256, brought to 5d0acb2 before its tree stage, with
``build/`` a new folder holding a copy of the closing run's tile build and
tile sign-off folder (the tile sources are unchanged since then), ran::

   make top-gds NUM_CORES=6 TOP_CORES=8 TOP_ROUTE_CORES=14

and, once the global route was read, was restarted at the detailed route
with ``TOP_ROUTED=9_fix`` (one last round), so that sign-off could run
within the time at hand. Every later make call carries the same value.

.. csv-table::
   :header: "stage", "time", "figures (closing run's in brackets)"
   :widths: 22, 10, 68

   "tile ECO to views (make's rerun, above)", "20.5 min", "final timing and views equal to the closing run's"
   "synthesis to detailed placement", "3.5 min", "setup +6.1 ps at SS on placement estimates (+3.2)"
   "clock tree", "14.0 min", "182 far loads moved, 7 idle buffers removed; lift buffers 235 in column 3 (375); offsets 4.5 to 25.6 ps; ``clk`` skew 85.1 ps at SS (74.2) and 59.2 ps at FF"
   "repair, test-mode hold", "6.2 min", "hold buffers 8,858, 16.36% of the area (7,316, 14.26%)"
   "global route", "7.9 min", "overflow 658 (0): M6 529, M7 121, M5 6, M4 2; setup -40.7 ps at SS (-69.8), hold -15.3 ps at SS and -23.2 ps at FF (-87.1 and -106.5); offsets 8.1 to 55.9 ps (9.0 to 48.1)"
   "detailed route", "47.6 min", "7 passes (15,355, 1,592, 988, 27, 2, 2, 0 violations; closing run 14,662 to 0 in 7)"
   "ECO sessions", "10.8 min", "after the splits the clock pins over 60 ps at TT fall from 18 to 1 (72.9 ps; closing run 4 at 86.3 ps); ``func`` +2.4 ps setup at SS and +1.7 ps hold at FF after its session; shift met; ``capture`` at FF -9.8 ps on four request skid inputs of tile 6 after two rounds (-11.0 ps on the closing run)"
   "ECO route", "53.3 min", "0 violations, no antenna violation, every net routed; setup -49.3 ps at SS (-780.7 with the window off), hold +7.9 ps at SS and -3.4 ps at FF; offsets -6.6 to 11.4 ps; clock pin slew at TT at most 52.9 ps, none over 60"

The hold buffers rose by 1,542 over the closing run's at the repair after
the tree, nearly all on the node bus inputs of node retimes 0 to 4 (about
475 each against about 80). Those inputs are timed from the register
nearest the mean clock arrival (sign-off's ``at_mean_arrival``), and at
FF that register came 18 ps earlier and column 0's node retime registers
16 ps later than on the closing run (a third delay buffer in column 0's
chain, chosen for the widest offset margin), so that the node retime
registers sat 76 ps after the inputs' reference with the derates, against
41 ps. A rule that moves late clock gates up their trees was tried on the
tree stage's database and moved none: at the tree stage these registers
sit at their branch's median, and their lateness comes from the column's
delay chain and the reference register, not from the gate's depth. It was
not kept.

The global route's overflow (658, none before) is on M6 and M7, the clock
nets' layers, and the detailed route cleared it as it cleared the
closing run's route (first pass 15,355 violations against 14,662). Its
places were not mapped.

The last round's slew session found 220 nets over 280 ps at SS (345 on the
closing run's database) and left none, and 612 tile inputs over 280 ps,
which the last rounds leave alone (``TOP_FIX_TILE_INPUTS=0``): 1,034 on
the closing run and 988 on the make build before it, so the placement's
slew target took out about 40% of them, the rest coming from the route
(placement estimates read them under 250 ps).

Last round and final timing
---------------------------

The round's hold sessions took ``func`` hold at FF from -3.4 to +6.8 ps
(2 delay cells), ``capture`` from -13.2 to +5.1 ps (20) and left
``shift`` at +5.2 ps. Its route (513 nets touched, 565 without wires)
stopped once on a pin without access point (DRT-1231 on a scan enable
pin of ``u_node_retime7``) and routed clean on make's second try: 6
passes (6,922, 191, 77, 1, 1, 0), no antenna violation, every net
routed. The flow's final timing, by mode and corner:

.. csv-table::
   :header: "mode and corner", "setup", "hold", "skew through the hierarchy", "offsets"
   :widths: 18, 16, 16, 30, 20

   "``func`` SS", "-27.3 ps (TNS -232)", "-33.3 ps (scan enable pins, held low in sign-off); -22.2 ps on the fill inputs", "``clk`` 104.8 ps (520.9 to 625.7)", "-6.8 to 11.5 ps"
   "``func`` FF", "+180.6 ps", "+3.4 ps", "--", "--"
   "``shift`` SS", "+145.4 ps", "+28.2 ps", "--", "--"
   "``shift`` FF", "+486.0 ps", "+2.0 ps", "--", "--"
   "``capture`` SS", "+202.8 ps", "-17.6 ps", "--", "--"
   "``capture`` FF", "+512.6 ps", "-0.6 ps", "--", "--"

Clock-pin slew reaches 63.2 ps at SS and 46.3 ps at FF
(``u_hit_broadcast/u_field_gate/u_icg/CLK``; closing run 227.5 ps at SS).
The setup misses are the core reset synchronizer's output
(``u_core_reset_sync/top_reset_n``, column 0, clocked at 629 ps) through
eight repeaters across the die into the fill link end's registers at the
east edge: about 930 ps of data path. The fill link end's registers are
also the late end of the ``clk`` skew, behind four lift buffers each.

Sign-off
--------

The top's part of ``scripts/signoff.sh``, by hand in the build's clone
with make's core counts repeated (a first ``make own-chain-summaries``
without them restamped the top's placement, since the stamps hold the
core counts, and began a new global placement; it was stopped, and the
placement stamp was written back with its old content, checked against
the scan stitching stamp that hashes it, and its old date):

``signoff run signoff/tsu.toml --record``: SIGNOFF FAIL, 24 passed. DRC,
LVS, routing, grid, parasitics, IR drop, crossings, rtl, equiv, gatesim,
constrained, exceptions and sdc pass. Failed:

- ``slack``: setup -27.3 ps at SS in ``func`` (21 endpoints, the core
  reset's fan-out above), hold -0.6 ps at FF in ``capture`` (one endpoint,
  ``u_tile6/req_ptr[16]`` into its request skid); every other mode and
  corner passes, hold at SS in ``func`` included;
- ``electrical``: 11 pins over 320 ps at SS (52 on the closing run), the
  worst ``wire10643/A`` at 0.787 ns, behind a last-round repeater placed
  in the north band 92 µm from its load in a column channel;
- ``clocks``: port-register skew 55.3 ps at SS (limit 50; closing run
  75.2), the spill link end's registers at 625.7 ps against a mean of
  570.4 ps; clock-pin slew passes;
- ``rebuilt``: the phase 0 chain summary differs, since stitching now puts
  each synchronizer's first stage beside its second; the committed
  summary is written again from this build;
- ``levels``: make's rerun of the tile's ECO rewrote its GDS (same
  content but its time stamps), which no tile run had judged; the copied
  tile sign-off folder counted no tile power either (11.61 mW for the
  whole top), so the IR figures of this run are not taken.

Own checks (``make own-checks``): the top's chain map passes (64 steps
between clock trees, 64 lockup latches); the top's scan shift through all
73 chains on the final netlists passes (231,118 bits out, 0 errors); the
reset checks, SLVT shares, utilization and channels pass; hold buffers
fail at 17.16% of the top's cell area (limit under 8%). Flat timing could
not read the tile's parasitics, since the tile's sign-off, started beside
the own checks, emptied its folder while they ran; it is run again below.

Reruns with the tile judged
---------------------------

``signoff run signoff/tsu_tile.toml --record`` on this build's tile:
SIGNOFF PASS, 26 passed (lock, frozen, macros, antenna, rebuilt, levels,
faults and record not applicable in the clone). Then, with the phase 0
chain summary written again from this build,
``signoff run signoff/tsu.toml --only levels,power,ir,rebuilt`` passes all
four: 41.53 mW with the tiles' power, IR drop 1.68% on VDD (at the column
3 clock repeater ``wire11890``, east edge) and 1.66% on VSS (limit 1.9;
closing run 1.40% and 1.53%). The scan-shift IR configuration: bench,
power and IR pass, 39.84 mW, 1.07% on VDD and 0.96% on VSS.

The top's sign-off on this build thus fails on ``slack``, ``clocks`` and
``electrical`` only; ``rebuilt`` and ``levels`` pass on the rerun.

Own flat timing (``make own-flat-timing``), with the tile's sign-off
parasitics in place:

.. csv-table::
   :header: "mode and corner", "result", "figures"
   :widths: 18, 10, 72

   "``func`` SS", "fail", "setup -27.3 ps; hold +6.7 ps; ``clk`` skew 112.0 ps (556.9 to 668.9); offsets -4.3 (column 0), 16.2, 8.7, 7.6 ps"
   "``func`` FF", "fail", "hold +3.4 ps; ``clk`` skew 80.9 ps; offsets -0.7 (column 0), 9.0, 4.8, 6.1 ps"
   "``shift`` SS", "fail", "setup +151.5 ps, hold +10.6 ps; phase 0 skew 109.3 ps, phases 1 to 3 80.0 to 81.7 ps"
   "``shift`` FF", "pass", "hold +3.4 ps; phase skews 45.5 to 78.5 ps"
   "``capture`` SS", "fail", "setup +165.0 ps, hold +10.6 ps; phase 0 skew 109.3 ps; offsets -5.0 (column 0), 12.3, 7.6, 7.4 ps"
   "``capture`` FF", "fail", "hold -3.7 ps (TNS -36.2); phase 0 skew 78.5 ps; offsets -1.1 (column 0), 6.4, 2.8, 6.4 ps"

Against the closing run (``clk`` skew 167.6 ps at SS and 122.2 ps at FF,
every mode and corner failing), the skew fell by 55.6 ps at SS and ``shift``
at FF passes for the first time. Column 0 now sits a few ps early, its top
registers 0.7 to 5.0 ps before its tiles' (the closing run's column 2 did
the same by 3.1 ps): the ECO's route moved the top registers about 10 ps
earlier than its balance had them (offsets 6.6 to 21.4 ps before the
route, -6.6 to 11.4 ps after).

What is left, by cause
----------------------

- Setup on the core reset's fan-out across the die into the fill link
  end (-27.3 ps at SS): the last round repairs setup by sizing alone; a
  second round was not run, for time.
- The 11 slew misses: repeaters that the last round placed, whose routed
  wires detoured; a second round's slew session reads them on the
  extraction.
- Port-register skew (55.3 ps) and the ``clk`` skew's late end (the fill
  link end and spill link end registers behind four lift buffers each,
  625.7 ps against a mean of 570.4 ps at SS): the tree stage lifts on
  placement estimates; on the route those chains came late.
- Column 0's boundary offset (-0.7 to -5.0 ps) and the hold cells on the
  node bus inputs: both follow column 0's delay chain, set on estimates
  before the route.
- Hold -0.6 ps (sign-off) and -3.7 ps (flat) at FF in ``capture``: the
  last round's route.
