Top clock tree, pin buffers
==========================

The fourth attempt at the tile clock pins' slew and the boundary offsets
(run records "Top clock tree structure", "Top rebuild by make" and "Top
clock tree, third structure" hold the first three). On the third
structure's extracted route the tile ``clk`` pins had 97 to 121 ps of slew
at TT (limit 60): each column's leg drove its two tile pins over about
100 µm, and since a net that reaches a tile clock pin counts for the
global router as a register's leaf net, the legs took the signal layers
(M3). The ECO's resizing could not help, since every leg cell from BUFx12f
down left the pins over the target.

The change (commit facf393): the tree stage puts a BUFx12f in the column
channel beside each tile ``clk`` and ``ring_clk`` pin, fed by the column's
leg at the tap (specification, section Clock tree). The legs then drive
only buffers, are clock nets above the leaves, and route on M7; each pin's
own net is a few microns. The ECO stage sizes the ``clk`` leg and the two
``clk`` pin buffers together and reads the slew at the buffers' inputs
too, and it matches the ``ring_clk`` path to the ``clk`` path from the
column's muxes (review findings C8 to C12).

Both runs are make builds of the same placed database (``build/tsu_next``,
from synthesis at commit 97bd23a, 6 threads); the trial ``build/tsu_r4``
copies its placed stages and runs ``make build/tsu_r4/7_1_global_route.odb
TOP=build/tsu_r4`` from the tree stage on.

Tree stage and hold stages
--------------------------

Placement estimates (flow's own reports).

.. csv-table::
   :header: "figure (SS / FF)", "third structure (tsu_next)", "pin buffers (tsu_r4)"
   :widths: 40, 30, 30

   "skew through the hierarchy, ``clk`` (ps)", "81.9 / 55.9", "78.2 / 60.0"
   "boundary offsets after the tree (ps)", "3.8 to 29.3", "7.9 to 25.0"
   "``ring_clk`` pins after ``clk`` pins (ps, column 3)", "-1.6 / -9.9", "+0.5 / -0.6"
   "setup after repair, SS (ps)", "-17.2", "-18.7"
   "hold after repair, FF (ps)", "-17.6", "-17.6"
   "boundary offsets after the capture hold stages, SS (ps)", "16.2 to 31.5", "17.2 to 24.6"
   "skew of capture phase 0 at SS (ps)", "86.5", "87.8"
   "hold buffers before routing", "7,119 (13.94%)", "7,239 (14.13%)"

Global route
------------

.. csv-table::
   :header: "figure", "third structure (tsu_next)", "pin buffers (tsu_r4)"
   :widths: 40, 30, 30

   "overflow", "0", "0"
   "setup at SS (ps), TNS", "-74.1, -4,079", "-105.2, -6,944"
   "hold at SS / FF (ps)", "-33.5 / -38.1", "-9.7 / -20.3"
   "tile ``clk`` pins, SS (ps)", "354.8 to 369.5", "297.2 to 305.9"
   "tile ``ring_clk`` pins, SS (ps)", "284.4 to 288.9", "276.0 to 288.8"
   "boundary offsets (ps)", "2.0 to 57.8", "11.8 to 33.5"
   "global route time", "7:35", "7:46"

The legs' guides now lie on M7 (µm)::

   column0_clk_leg        M7 100
   column0_ring_clk_leg   M7 99
   column1_clk_leg        M6 1  M7 100

The tile ``clk`` pins of the third structure arrived 80 ps after its
``ring_clk`` pins on these wires: its ``clk`` trunk's root and centre nets
took 102 and 106 µm of M2. On the trial the ``clk`` trunk's centre net
still has 58 µm of M2 guides and the root 29 µm (``ring_clk``: 0 and 6),
so the ``ring_clk`` muxes switch 26 ps before the ``clk`` muxes at SS; from
the muxes the ``ring_clk`` pins come 4.8 to 5.7 ps after the ``clk`` pins.
In ``func`` the two clocks are asynchronous and only the path from the
muxes matters in the test modes, where both muxes of a column pass one
phase. Why the router puts part of a clock trunk on M2 when the clock
layer range is M6 to M7 is not found; the trunks share one channel row
with five other trunks and the middle channel's M6 straps.

Of the 118 setup misses at SS, 110 end in the spill arbiter's link ends
and relays (the rest in the request and retire merges and the reset copies), and the worst
start at ``u_core_reset_sync/top_reset_n``: its synchronous reset fans out
from the west across the die to the spill arbiter at the east edge, 964 ps
of data path at SS, of which two wire buffers take 239 and 203 ps on
global route wires. As
on the third structure, they are left to the ECO stage's setup repair on
extracted wires, which took the third structure's route from -74.1 ps
here to -22.9 ps before its first edit.

Detailed route and ECO
----------------------

``make build/tsu_r4/7_route.odb TOP=build/tsu_r4 TOP_ROUTE_DIRTY=1``: the
router ends with 0 violations after 7 passes (14,546 after the first, 1,410
after the second), every net routed, in 7,364 s at 6 threads. The setting
``TOP_ROUTE_DIRTY=1`` only lets the stage save with markers left; none
were left.

``make top-gds TOP=build/tsu_r4 TOP_ROUTE_DIRTY=1`` then runs the ECO stage
with its sessions editing in turn (commit 779d6f1). Figures of the
sessions, on the extraction of the detailed route for the nets that no
session has touched and placement estimates for the rest:

.. csv-table::
   :header: "session", "before", "after its edits", "hold cells added"
   :widths: 20, 30, 30, 20

   "func, SS", "setup -21.0, hold +4.3", "setup -3.9, hold +5.4", "826"
   "func, FF", "hold -19.5", "hold -7.7 (4 endpoints short)", ""
   "shift, FF", "hold -99.8", "hold -63.8 (2 short)", "211"
   "shift, SS", "hold -68.3", "hold -92.0 (1 short)", "3"
   "capture, FF", "hold -53.4", "hold -63.8 (57 short)", "1,368"
   "capture, SS", "hold -68.3", "hold -92.0 (3 short)", "0"

The ``func`` session's clock ECO, on the extracted wires (SS / FF, ps):

.. csv-table::
   :header: "column", "offset before", "offset after", "clk leg, pin buffers", "ring_clk pins after clk pins, from the muxes"
   :widths: 10, 20, 20, 25, 25

   "0", "41.5 / 32.7", "8.1 / 18.4", "BUFx4, BUFx5", "-10.9 / -5.6"
   "1", "28.0 / 13.4", "16.2 / 9.6", "BUFx6f, BUFx10", "-1.2 / +0.2"
   "2", "18.9 / 7.6", "18.9 / 7.6 (kept)", "BUFx12f, BUFx12f", "+1.1 / +0.3"
   "3", "27.7 / 18.5", "12.5 / 11.6", "BUFx8, BUFx10", "-1.8 / -1.2"

Every column's ``func`` offsets are inside the 0 to 25 ps window at both
corners, and the tile ``clk`` pins' slew is 25 to 33 ps at TT on every
choice that the search tried (97 to 121 ps on the third structure). Column
0's ``ring_clk`` path cannot be slowed as far as its ``clk`` path: BUFx2
and BUFx3 legs break the slew target, so its ``ring_clk`` pins stay 10.9 ps
early at SS (review finding C8).

The capture sessions show the open class. On the extracted wires the
``capture`` offsets are -32.7 to 5.0 ps at FF and -43.5 to 2.3 ps at SS:
each tile column takes its phase through its own phase trunk, the top's
registers phase 0 through the phase 0 trunk, and on the global route the
phase trunks took part of their length on M2 (``phase1_trunk_root``: 96 µm
of M2 guides), where the tree stage had them equal within 4 ps (review
findings C1 and C2). The capture session's hold repair then pays for the
later tiles with 1,368 hold cells on the top-to-tile paths. The shift and
capture misses that remain are ``fill_valid[2]`` of the spill arbiter's
row 0 relay, a scan step from ``u_node_retime6`` into a register that five
lift buffers hang about 210 ps later on column 3's branch, and 56 paths
from tile 6 into its request skid in the north band, whose bins had no
room for the delay cells.

The last session then took out the wires of all 39,965 signal and clock
nets and routed them again from their guides (commit 779d6f1): 0 router
violations, no antenna violation, every net routed, 7,436 s for the session
at 6 threads. Finish and the flow's final timing followed (``make top-gds``
ran 8,425 s from the ECO's extraction to the layout picture).

Final timing (flow's ``final_timing`` stage on the finish stage's
extraction, tiles by their views):

.. csv-table::
   :header: "mode, corner", "setup (ps)", "hold (ps)", "offsets (ps)", "skew, ``clk`` or phase 0 (ps)"
   :widths: 20, 20, 15, 25, 20

   "func, SS", "-62.7 (TNS -585.3)", "-36.5", "-22.8 to 25.0", "103.3"
   "func, FF", "+149.1", "-29.9", "-3.7 to 16.9", "72.7"
   "shift, SS", "+143.0", "+19.8", "--", "100.9"
   "shift, FF", "+484.4", "-25.5", "--", "51.4"
   "capture, SS", "+136.5", "-12.9", "-24.5 to 26.1", "111.5"
   "capture, FF", "+477.8", "-29.9", "-4.9 to 20.1", "63.8"

Clock pin slew at most 107.3 ps at SS and 94.9 ps at FF, at the clock
gate of ``u_hit_broadcast``; hold buffers 7,993, 14.89% of the top's cell
area.

Rerouting every net undid the clock ECO: column 0's tile ``clk`` pins
moved from 303.8 ps to 340.9 ps at SS and its ``func`` offset from 8.1 ps
to -22.8 ps, since the clock nets took new wires after the ECO had set
the leg and pin buffers on the old ones. The last session now keeps the
wires of every clock net that no session touched and reroutes the rest
(commit 98001ae); that route has not been run yet.

.. image:: images/tsu_routed_pinbuf.png
   :width: 640
   :alt: Routed top with the tile pin buffers

Sign-off
--------

``signoff run signoff/tsu.toml -j 12`` (signoff 1.6d) on the trial's final
database, GDS and netlist, with the tile of "Tile rebuilt by make":
SIGNOFF FAIL, 20 checks passed, 1,334 s. The tool's lines that decided::

   FAIL  rtl          fail pending/registers: nothing fails under the pending row tsu:rtl:registers: remove the row
   FAIL  routing      fail pending/*: nothing fails under the pending row tsu:routing:*: remove the row
   FAIL  drc          fail pending/*: nothing fails under the pending row tsu:drc:*: remove the row
   FAIL  lvs          fail pending/shorts: nothing fails under the pending row tsu:lvs:shorts: remove the row
   FAIL  clocks       fail pending/slew/*/TT: nothing fails under the pending row tsu:clocks:slew/*/TT: remove the row
   FAIL  crossings    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_master.chain_out_valid (ring_clk) to scan_out[4] (clk)
   FAIL  constrained  fail crossings/func: clk to ring_clk: no bound on the paths to u_ring_master/chain_out_data[15]$_DFF_P_/SI, u_ring_master/port_out_data[15]$_DFF_P_/SI and 1 more
   OPEN  slack        fail setup/func/SS: -0.093084 ns, fill_valid to u_spill_arbiter/u_fill_link_end/gen_buffer[3].u_buffer_gate/u_icg/ENA; 22 of 18388 endpoints miss
   OPEN  electrical   fail slew/func/SS: 209 pins over; worst u_ring_clk_mux_top/u_mux_column3/B1 1.263 ns (at most 0.32)
   FAIL  record       (figures moved from the first pass's)

Routing, DRC (0 violations), LVS (traced to the cells' pins), the clock
checks (clock pin slew 36.9 ps at TT) and the RTL comparison pass on this
database, so their pending rows are taken out. Other figures: IR drop
1.74% per rail on the functional workload (limit 1.9% at the top), power
41.76 mW, 35,884 placed cells, 5,473.5 µm² of cell area.

The two new failures come from the chain order of this build, where
chains 4 and 6 begin and chain 4 ends on ring master registers on
``ring_clk``: the crossing from ``chain_out_valid`` to ``scan_out[4]`` now
has its ``[[crossing]]`` entry, and the functional SDC bounds the scan
inputs into ``ring_clk`` registers to one ``clk`` period, as the other
``clk`` to ``ring_clk`` crossings are, in place of cutting them.

Misses left, with their causes (``signoff/pending``):

- setup at SS, -93.1 ps on 22 endpoints: north and east inputs
  (``fill_valid``, ``req*_ready``) into the enables of their clock gates,
  whose clock pins sit about 100 ps above the mean register arrival that
  the port budgets count from;
- hold, -29.9 ps at FF in ``func`` (47 endpoints), ``shift`` (54) and
  ``capture`` (94), -12.9 ps at SS in ``shift`` and ``capture``: spill
  chain steps across the middle channel and the capture paths that the
  ECO's 2% cap and full bins left, all rerouted after the repair;
- slew, 209 pins over 320 ps at SS: the ``scan_mode`` port's net reaches
  the clock muxes of every column without a buffer, since every mode holds
  ``scan_mode`` by case analysis and the repairs leave constant nets alone.

After the run, with the crossing entry and the SDC bound added, ``signoff
run signoff/tsu.toml --only constrained,exceptions,crossings,sdc -j 12`` on
the same database: all four pass (SIGNOFF PARTIAL, 4 passed, 1,271 s). The
scan-shift configuration, ``signoff run signoff/tsu_shift_ir.toml --only
bench,power,ir``: IR drop 1.14% per rail at 39.77 mW (limit 1.9% at the
top). The tile, with signoff 1.6d on the build of 40189f6: SIGNOFF PASS,
28 checks passed; in scan shift 0.20% at 6.69 mW.

Own checks on this database (``make own-hold-buffers-top own-chains-top
own-flat-timing`` with ``TOP_BUILD``, ``OWN`` and ``SIGNOFF_BUILD`` pointed
at the trial and its sign-off run):

- hold-buffer area: FAIL, 9,722 hold buffers, 18.11% of the top's cell
  area (limit under 8%); the flow counts 7,993 (14.89%), since it does not
  count the delay cells of the earlier stages by the same rule;
- the top's chain map: PASS, 9 chains of 789 and 790 flops;
- flat timing, ``clk``: skew through the hierarchy 78.3 ps at FF (pass);
  offsets -1.3 (column 0), 20.5, 17.5 and 12.8 ps at FF in ``func``;
  ``capture`` offsets -25.9 to 31.4 ps at SS, -2.7 to 24.3 ps at FF; skew
  of phase 0 116.0 ps at SS in ``shift`` and ``capture``, the other phases
  47.1 to 82.1 ps; hold fails in every mode (worst -30.5 ps at FF in
  ``capture``); in ``shift`` the check still finds registers without a
  rising edge behind the clock gates, as on the first pass. The first
  ``func`` session at SS stopped reading the SDC while it was being
  edited, and was run again alone: skew 110.8 ps for ``clk``, offsets
  -24.0 (column 0), 22.2, 30.4 and 8.3 ps, hold -12.9 ps, setup -86.4 ps
  in ``clk`` (the inputs into clock gate enables) and -298.4 ps on
  bounded paths: the new one-period bound from the scan inputs into the
  ring master's SI pins (about 1,280 ps of delay; the bound is now one
  ``ring_clk`` period, 5 ns, as the flow bounds every scan port) and
  -282.4 ps from a ``clk`` register into ``u_ring_reset_sync``'s first
  stage SI under the existing one-period bound of the ``clk`` to
  ``ring_clk`` crossings, which sign-off's timing did not report. With
  the 5 ns bound, ``signoff run --only constrained,exceptions,sdc`` on the
  same database passes all three again (1,219 s).
