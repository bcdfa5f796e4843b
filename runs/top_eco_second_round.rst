Top ECO, second round on the trial's route
==========================================

A second timing ECO on the pin buffer trial's routed ECO (run record "Top
clock tree, pin buffers"; ``build/tsu_r4/9_eco.odb``, the best routed top
so far), with the clock nets left as routed, so that the boundary balance
reads every clock net from the extraction. Everything ran at 6 threads,
signoff 1.6d.

How the runs were made
----------------------

Each run's directory starts from a copy of the trial's ``9_eco.odb`` as
``7_route.odb``; the ECO's ``extract`` session writes ``7_route.spef``
from it, and the sessions then run by the command lines that ``make -n
top-eco`` prints for that directory, with ``TOP_ECO_CLOCK_SPLITS=0``. The
finish stage and the six final timing stages follow as in ``make
top-gds``. This is a trial on the trial's database, not a make build from
synthesis: a make build reaches the same sessions only after its own
tree, route and first ECO round.

.. csv-table::
   :header: "run", "directory", "commit", "what differs"
   :widths: 8, 16, 12, 64

   "D", "build/tsu_r8", "c8c336d, less the hold rounds", "no clock net splits, ``scan_mode`` and top select chains, the last session (``func_slew``) mends slew before the route; stopped in its route once the fault below was found"
   "E", "build/tsu_r9", "c8c336d", "as D, with hold repair in rounds and a parasitics reload between rounds; stopped in its route, for the same fault"
   "F", "build/tsu_r10", "b8f0770", "as E, with the touched nets' estimates written into the SPEF that each session reads; last route of every signal net"
   "F, touched", "build/tsu_r10t", "b8f0770", "F's sessions, with the last route keeping the wires of every untouched net (``TOP_ECO_REROUTE=touched``)"

The fault in the sessions' parasitics
-------------------------------------

In run D the ``func`` session repaired hold to +8.0 ps at FF, and the
same database, opened again in a session of its own at FF, read -18.3 ps
(``u_link_relay0`` of row 0 into the spill chain stage of column 1, the
path that the trial's sign-off failed on). The delay cell that the
session had added (``hold22673``) was there; the net ahead of it,
``u_link_relay0/_041_`` (the flop at x = 154 µm, its inverter at 225 µm),
read 1.0 fF, its pins alone.

``read_spef`` takes every net's parasitics from the file that it reads, and
a net that the file leaves out has none. The sessions estimated every net
from placement and then read the extraction with the touched nets
filtered out, so that every net that an earlier session had made or
changed was timed without a wire, until the resizer edited next to it and
estimated it again. The reports at each session's start, the boundary
balance and the first hold repair of each session read those nets so.
Read with the estimates written into the file (``estimate_parasitics
-spef_file``, copied in by ``flow/common/spef_filter.py``), run E's
``func`` output reads +8.0 ps of hold at FF, as its session left it, where
the old way read -22.5 ps. Run C's split clock nets, timed without wires
at its balance, are the likely cause of its top registers coming 60 to
80 ps later on the final extraction than the balance had them (run record
"Top ECO in sessions, clock wires kept"); that run was not repeated with
the fix.

A second effect remains. The resizer's hold repair estimates from
placement a net on which it tries a move and takes it back, so an
extracted net that it leaves as it was can read as an estimate for the
rest of the session. In run F's ``capture_fast`` session,
``tile_req_ptr[70]`` (``u_tile2/req_ptr[6]`` into the request skid) read
15.4 fF on the extraction and 22.1 fF after a repair that changed nothing,
and six endpoints stayed short of hold (-5.3 ps at worst) while the
resizer counted them as met. Not mended.

Sessions of run F (flow's figures, before the route)
----------------------------------------------------

.. csv-table::
   :header: "session", "figure"
   :widths: 30, 70

   "before the ECO (trial's route)", "setup -94.0 ps at SS; hold -12.7 / -22.8 / -29.9 ps at SS / TT / FF; offsets -22.8 to 25.0 ps"
   "``func_split``", "124 slew misses found, 15 cells resized and 12 buffers added; ``scan_mode`` chain of 4 BUFx6f, one at each clock mux group; chains of 4 on each top select inverter's net; no clock net split"
   "``func_clock``: offsets after the balance, SS / FF", "col 0 11.2 / 13.0, col 1 18.9 / 17.7, col 2 14.5 / 11.9, col 3 5.6 / 9.5 (resizing only: column 0's leg BUFx10 and pin buffers BUFx12f, column 2's pin buffers BUFx6f)"
   "``func_clock``: delay cells taken off input paths short of setup", "14, on 19 paths; setup at SS -86.3 to +1.1 ps"
   "``func``", "setup +10.4 ps at SS after repair; 146 hold cells; hold +9.2 / +10.6 / +8.0 ps, read again after the round"
   "``shift_fast``", "hold -60.7 ps before, 31 cells, +8.0 after"
   "``shift_slow``", "hold +9.2 ps, no cell"
   "``capture_fast``", "hold -16.2 ps before, 37 cells, -5.3 ps after on 6 request skid inputs (the effect above)"
   "``capture_slow``", "hold +9.2 ps, no cell"
   "``func_slew``", "114 slew misses found, 13 cells resized; no hold miss; offsets 5.9 to 17.5 ps at SS"
   "hold buffers (flow's count)", "8,175, 15.15% of the top's cell area (7,993, 14.87%, before)"

Route and final timing
----------------------

Runs D and E were stopped in their routes once the fault above was found.
Run F's last session started both of its routes at once on 6 threads each
(37,738 signal nets rerouted from their guides in F, 519 touched nets in
F, touched). F's detailed route ended with 0 router violations, no antenna
violation and every net routed (its last session took 120 minutes, the
finish stage 2 and the six final timing stages 4). F, touched stopped
after 111 minutes with DRT-1231 (a pin without an access point), as the
third structure's touched-only route had; it is not kept.

Run F, the flow's final timing (tiles by their views, one session a mode
and corner, on the finish stage's extraction):

.. csv-table::
   :header: "mode, corner", "setup (ps)", "hold (ps)", "offsets (ps)", "skew, ``clk`` or phase 0 (ps)"
   :widths: 20, 15, 20, 20, 25

   "func, SS", "+13.3", "-32.1 (``scan_en`` into three SE pins of the core reset synchronizer, held by case analysis in sign-off; next -2.8)", "6.0 to 19.1", "97.6"
   "func, FF", "+198.9", "+3.1", "9.7 to 17.5", "72.4"
   "shift, SS", "+151.1", "+21.7", "--", "85.6"
   "shift, FF", "+487.9", "+5.3", "--", "54.0"
   "capture, SS", "+149.8", "+10.8", "8.0 to 14.3", "89.1"
   "capture, FF", "+485.3", "-7.4", "5.7 to 17.4", "61.2"

The last session's own figures after its route (every corner in one
session) were setup +11.8 ps at SS and hold +10.8, +11.9 and +5.5 ps at
SS, TT and FF, offsets 6.0 to 19.1 ps: the offsets that the balance set on
the extraction held through the route to within 1.6 ps.

Sign-off of run F
-----------------

``signoff run signoff/tsu.toml --out build/so_f/tsu -j 14`` (signoff
1.6d) on F's final database, GDS and netlist (``build/tsu`` linked to
``build/tsu_r10``, with the trial's synthesis netlist copied in), the tile
of "Tile rebuilt by make", and the chain summaries traced on F's final
database (equal to the committed ones): SIGNOFF FAIL, 28 passed, 1,129 s.
Setup passes in every mode and corner (+9.1 ps), as do the clocks (port
skew included), DRC, LVS, routing, parasitics, IR drop (41.78 mW), the
netlist checks and crossings. The lines that decided::

   OPEN  electrical   slew/func/SS: 118 pins over; worst wire10477/A 0.6508 ns (at most 0.32)
   FAIL  slack        pending/setup/func/*: nothing fails under the pending row tsu:slack:setup/func/*: remove the row
   FAIL  slack        hold/capture/FF: -0.007436 ns, u_tile2/req_ptr[6] to u_request_merge/gen_tile[2].u_request_skid/skid_data[6]$_DFF_P_/D; 6 of 18459 endpoints miss
   FAIL  record       the figures differ from the first pass's, which runs/signoff.csv held

The setup row was taken out of ``signoff/pending``, the hold and slew rows
now give this run's misses, and the run was repeated on the same files
with ``--record`` (``--out build/so_f2/tsu -j 13``, 1,193 s): SIGNOFF OPEN,
28 passed; open: slack (hold, capture at FF, -7.4 ps on 6 endpoints) and
electrical (118 slew misses at SS); the 19 figures went to
``runs/signoff.csv`` (setup +9.1 ps, hold -7.4 ps, 41.78 mW, cell area
5,498.5 µm², 620,533 µm of wire). Every check that fails is on the pending
list; the top is not signed off.

Own checks on run F
-------------------

Flat timing (``scripts/flat_timing.tcl`` on the sign-off netlists and
parasitics of both levels, 2 threads, ``build/own_f``):

.. csv-table::
   :header: "mode, corner", "setup (ps)", "hold (ps)", "skew, ``clk`` or phase 0 (ps)", "offsets (ps)", "verdict"
   :widths: 16, 12, 26, 16, 14, 16

   "func, SS", "+13.3", "+10.5", "103.2", "9.5 to 22.6", "FAIL (skew)"
   "func, FF", "pass", "-4.0 (``u_fill_link_end`` header registers)", "77.4", "13.1 to 20.9", "FAIL (hold)"
   "shift, SS", "+154.2", "-9.7 (inside the tiles)", "94.0", "--", "FAIL (hold)"
   "shift, FF", "pass", "-16.7 (inside the tiles)", "65.3", "--", "FAIL (hold)"
   "capture, SS", "+157.7", "-9.7 (inside the tiles)", "94.0", "9.7 to 18.4", "FAIL (hold)"
   "capture, FF", "pass", "-16.7 (inside the tiles)", "65.3", "8.2 to 21.5", "FAIL (hold)"

Every column's offset is inside 0 to 25 ps in ``func`` and ``capture`` at
both corners, every register gets a rising edge, and every phase's skew is
within 100 ps; ``clk`` at SS is 3.2 ps over. The hold misses in ``shift``
and ``capture`` are inside the tiles, on scan and data steps into
``u_ring_slave/node_count_copy[10]`` and ``[11]`` of every tile (-15.6 ps
at FF in tile 1): they are not seen where the tile is timed alone or by its
views. The worst, read again with a path report (``shift``, FF): launch
at ``u_tile1/u_ring_slave/node_count_snapshot[13]`` with the clock at
403.9 ps, capture at ``node_count_copy[10]`` at 500.3 ps, two of the
tile's hold buffers between (27.6 ps), 36.0 ps of reconvergence credit.
In the test modes both of a tile's clock pins carry one phase, and the
top's ``ring_clk`` pins arrive 8 to 15 ps before its ``clk`` pins (flow's
figures, above); which of the tile's trees each register hangs on, and so
how much of the 96 ps the top gives, is not yet traced.

Hold-buffer area (``make own-hold-buffers-top`` on F's final database):
FAIL, 18.39% of the cell area (9,865 HB4 cells), limit 8%.

Left open
---------

- The six ``capture`` endpoints short of hold, and the resizer's habit of
  estimating every net that it tries and takes back (above).
- Why the tree-stage splits' trial (``build/tsu_r7``, run record "Top ECO
  in sessions, clock wires kept") routed the ``clk`` trunk's first net
  (``net10971``, from the root buffer at x = 1.9 µm to the centre buffer
  at x = 153.1 µm, two buffer pins) low: the sums of its guide boxes are
  142 µm on M2, 40 on M3, 42 on M4 and 12 on M6 there, against 48 on M2 and
  123 on M6 on the trial. Read from both global routes' databases; the
  router's choice is not yet explained.
