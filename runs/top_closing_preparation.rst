Top closing-run preparation
===========================

The make build from synthesis (run record "Top built by make from
synthesis") left three classes open: IR drop on VSS at sign-off, hold seen
only in flat timing, and the skew and boundary offsets of flat timing. A
closing ``make signoff`` also has to fit in one working day. This record
covers the changes for all four and the runs that judged them, on the
make build's databases and on a rehearsal of the top in ``build/tsu_r``.

IR drop at a channel row's far end
----------------------------------

Sign-off's drop map of the make build (``build/signoff/tsu/ir``) shows
the VSS rail of the row at y = 154.71 µm in the channel between tiles 1
and 3 rising from 2.5 mV at its west end, where the channel's only M7 pair
stands (VDD 98.2 µm, VSS 99.256 µm), to 14.0 mV at its east end, 8.5 µm
away, where the tree buffer ``clkbuf_3_4__f_top_clk_column1_regs`` (BUFx12)
and the ECO's split buffer ``clkbuf_split_11`` (BUFx8) stand side by side.
The grid above the rows accounts for 2.5 mV; the M1 and M2 rail for 11.5.
Every short row of the bands and column channels has a stack of each rail
at one end only, since the M7 pairs are 10.8 µm apart and the rows 8 to
10 µm long.

Extra M7 pairs at the row ends (commit 504d739, six pairs) were tried on
the rehearsal; a corrected placement measured on the rows themselves
(378112f, twelve straps, every row end within 3.2 µm) passed the grid
stage but was not routed. The rehearsal's global route overflowed::

   M4   663913   211249   31.82%   3 / 0 / 186
   M5   801143   156650   19.55%   0 / 4 / 158
   M6   850983   122444   14.39%   3 / 1 / 306
   M7  1640188   181143   11.04%   1 / 3 / 528
   Total                           7 / 8 / 1178

against none on the make build, with setup at SS -225.9 ps (TNS
-18,145 ps) against -105.2 ps. The straps' rail stacks put pads on M3 to
M6 at every row they cross, in the channels that carry the tiles' wires.
The run was stopped there and the grid went back to d0a6fd7's (commit
061aaa2); the second rehearsal below overflowed without the straps too,
so that step rests on the straps' cost in tracks, not on the overflow. In its place the tree stage and the ECO's clock splits keep
every clock buffer, inverter and gate that lies beyond a row's last stack
of a rail within 4 µm of that stack, on free sites of its row only. Its
effect on the drop is not yet measured; the closing run's sign-off judges
it.

Hold inside the tiles, seen only flat
-------------------------------------

In ``shift`` and ``capture`` at FF flat timing found -20.0 ps inside every
tile on ``u_ring_slave/node_count_copy``, launched from the tile's ``clk``
tree and captured 34 ps later on its ``ring_clk`` tree (+10.8 ps in the
tile alone). The tile's flow now keeps 25 ps more on those paths (run
record "Tile rebuilt by make", fourth rebuild, which also records the first
try in the constraints). A probe of flat timing with the make-built top's
netlist and the rebuilt tile's:

=============  ==================  ==================
mode, corner   hold, old tile      hold, rebuilt tile
=============  ==================  ==================
shift, FF      -20.0 ps            +3.5 ps
capture, FF    -20.0 ps            -0.7 ps
func, FF       -7.6 ps             -8.4 ps
=============  ==================  ==================

The ``capture`` miss left is a tile-to-top request path, and the ``func``
misses are the east-edge ``fill_data`` inputs into the fill link end, whose
budget counts from a tile register in flat timing: the top's last rounds
had timed both against the old tile's views.

Skew and offsets
----------------

On the make build's flat timing at SS the ``clk`` registers spread from
553.5 to 668.4 ps, and both ends are the top's: the fill link end's 496
registers (mean 659.6 ps), behind two of the tree stage's lift buffers,
came last, and some spill link relays first. The tiles' registers spread
from 565.0 to 650.5 ps. Of the tree stage's 1,409 lift buffers, 767 drive
other lifts, and 141 drive registers later than 645 ps. The ECO's clock
session now keeps the top's registers inside the tiles' window (commit
8450cc0). On the make build's split result, timed as the next session
times it::

   step: tile registers 521.4 to 614.7 ps at SS, top registers kept within 524.4 to 611.7 ps
   step: round 0: top registers 515.5 to 641.0 ps, 727 late, 124 early
   step: round 1: top registers 519.6 to 623.1 ps, 44 late, 5 early
   step: round 2: top registers 539.6 to 612.3 ps, 26 late, 0 early

112 lift buffers came out and 22 went in, and the offsets set again
afterwards were 4.0 to 19.3 ps at SS and 8.3 to 16.4 ps at FF. The routed
effect is not yet measured.

Time of a closing run
---------------------

Each detailed route of the top takes about 50 minutes however few nets
change (the third last round's route of 18 nets: 26 minutes for the first
pass and 23 for the second over the whole die). The last rounds after the
first now edit only where their base misses a limit (commit b5e38bd); on
the make build's second round the third round's slew session found setup
+8.6 ps and no data net over 320 ps, and made no edits. ``make signoff``
runs the tile's sign-off beside the top's build and the top's scan-shift
IR drop beside the own checks (``scripts/signoff.sh``). By the make
build's stage times a closing run then takes about 5.9 hours at
``NUM_CORES=6 TOP_CORES=8 TOP_ROUTE_CORES=14``.

An ECO route can stop on a pin without an access point (DRT-1231). The
tile's ECO met it on ``scan_en`` beside new hold cells; the stage now lists
such a net and make runs it again with that net's wires out, which routed
clean. A top route takes out every signal net's wires before it routes, so
there such a stop fails at once.

Rehearsal
---------

``make top-gds TOP=build/tsu_r NUM_CORES=6 TOP_CORES=8
TOP_ROUTE_CORES=14`` with the rebuilt tile's views (make told to take the
tile's files as they are, since the tile's stamps had moved with its
report lines and the router's retry, which leave its database as it
was), from the grid stage on after the straps were taken out.

The stages up to global route, against the make build's (which had the
tile of 40189f6 and no clock cell rule):

=================================  ==========================  ==========================
figure                             rehearsal, first rule       make build
=================================  ==========================  ==========================
setup at SS, placed                +3.2 ps                     +4.5 ps
clock cells moved to the stacks    101                         --
tree: offsets                      8.3 to 23.0 ps              7.9 to 25.0 ps
tree: ``clk`` skew, SS and FF      71.9 and 54.6 ps            78.2 and 60.0 ps
tree: setup at SS, hold at FF      -62.3 ps, -41.7 ps          -90.2 ps, -41.2 ps
hold buffers after test-mode hold  7,311 (14.25%)              7,239 (14.13%)
global route overflow              0                           0
global route: setup at SS          -37.8 ps (TNS -1,258 ps)    -105.2 ps (TNS -6,944 ps)
global route: hold at SS and FF    -95.3 and -110.3 ps         -9.7 and -20.3 ps
global route: offsets              9.9 to 48.6 ps              11.8 to 33.5 ps
=================================  ==========================  ==========================

The hold miss at global route is one clock net. On global-route
parasitics the worst path at FF ends at ``u_request_merge/retire_valid``,
whose clock runs from ``clkbuf_3_5__f_top_clk_column2_regs`` in the
middle channel (297.2, 105.8 µm) over 141 µm to the repair's wire buffer
``wire10986`` in channel 2 (205.5, 155.3 µm), which the global route times
at 177.8 ps; the same database on placement estimates meets hold at FF
(+8.0 ps). On the make build that buffer stood at (205.0, 153.4 µm),
beside its load. The first version of the clock cell rule set cells on
occupied sites and left them to the tree stage's legalization, which most
likely pushed this buffer 141 µm away. The rule now moves a cell only to
free sites of its own row (commit 25e4a6c; on the make build's tree 79
cells move, 15 find no free site, the largest move 5.2 µm), and the
rehearsal was stopped in its detailed route and started again from the
tree stage.

The second rehearsal, from the tree stage with the free-site rule (commit
25e4a6c; the taps' occupancy of 1f95a16 came after it had started):

=================================  ==========================  ==========================
figure                             rehearsal, free-site rule   make build
=================================  ==========================  ==========================
clock cells moved to the stacks    89 (12 found no free site)  --
tree: offsets                      8.2 to 23.0 ps              7.9 to 25.0 ps
tree: ``clk`` skew, SS and FF      74.2 and 54.6 ps            78.2 and 60.0 ps
tree: setup at SS, hold at FF      -60.5 ps, -41.7 ps          -90.2 ps, -41.2 ps
global route overflow              1,005                       0
global route: setup at SS          -155.5 ps (TNS -13,114 ps)  -105.2 ps (TNS -6,944 ps)
global route: hold at SS and FF    -24.3 and -27.2 ps          -9.7 and -20.3 ps
global route: offsets              8.1 to 46.4 ps              11.8 to 33.5 ps
=================================  ==========================  ==========================

Global route overflowed again, by 1,005 on the make build's grid (M4 210,
M5 240, M6 362, M7 193), where the first rule's run had none. The three
rehearsals differ from the make build in the tile's views as well, so the
1,178 of the strap trial cannot be laid on the straps alone: on this tile
the global route's overflow swings between runs whose placements differ
by a few cells. The straps did take 38,356 of M7's 1,678,544 resources.
The cause of the overflow was not found in this session. The tile's
abstract is nearly unchanged (M6 obstruction 3,072 against 3,077 µm²,
every other layer within 1 µm²), while the global route placed 229,503
pin vias against 215,322 on the make build. The detailed route that
followed ended its first pass with 14,805 violations (make build: 14,546,
then 1,410, 946, 20, 5, 5 and 0); its second pass stood at 3,858
violations at 90% when the session ended and stopped the run.

The overflow was read in the next session from the rehearsal's saved
global route (``flow/tsu/congestion.tcl`` on its ``7_1_global_route.odb``,
and the gcell grid and route guides of both databases read by a scratch
script). The router left one congestion marker, a horizontal gcell at
(312.9, 98.0 µm) over capacity by one track: the two-dimensional route
fits, and the 1,005 are the layer assignment's. By layer and band, in
tracks:

=====  =====  ======  =====  =========  =========  =========  =====
layer  south  middle  north  channel 1  channel 2  channel 3  tiles
=====  =====  ======  =====  =========  =========  =========  =====
M4     120    89      0      0          0          0          1
M5     0      0       0      40         0          8          192
M6     82     246     28     0          0          0          5
M7     9      40      36     4          81         3          19
=====  =====  ======  =====  =========  =========  =========  =====

The largest single run is M5 in the two gcell columns at x = 97.5 and
98.0 µm, along tile 0's east edge and the mouth of channel 1, from y = 54
to 77 µm: 15 and 13 tracks used of 12 there, against 11 and 12 of 12 on
the make build. On M5 both builds have 145,664 and 146,452 gcells at or
over capacity, so the vertical route beside the tiles is full in both,
and a few nets more tip it over. Between y = 60 and 70 µm, 31 nets have
an M5 guide in those columns on the rehearsal and 25 on the make build:
ring data between tiles and node bus bits of row 1 (``tile_node_ptr``,
``tile_node_key``, ``tile_node_hit``), which climb beside tile 0 on M5
rather than cross it on M7. The overflow's cause is this lack of margin
on M5 and M6 at the tile edges and in the middle band, which the
placement's small changes move from run to run, not a defect of the
clock cell rule. Whether the detailed router clears it, as it cleared
the make build's 14,546 first-pass violations, the closing run shows.

Not run
-------

The rehearsal does not reach the ECO, the last rounds or sign-off in this
session, so the register window, the clock cell rule's effect on the drop,
and the rounds' gate on a routed top are judged first by the closing run.
The design review of the requirements was not repeated for these changes,
which keep the clock structure and the grid of the reviewed plan. A
review of the changes' code against the requirements found the
access-net list overwriting the session's name, the
first strap placement's reach measured from the tiles rather than the
rows, and a make target that ``make -n`` would run (all mended in
378112f). That last one ran once: a dry run started the tile's and the
top's sign-off on the make build, which emptied ``build/signoff/tsu`` and
exported the same layout and parasitics again before it was stopped. The
make build's recorded figures stand in its run record and
``runs/signoff.csv``.
