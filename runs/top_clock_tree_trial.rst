Top clock tree and repair, first trials
=======================================

Commit 96ab542 and later (the back end stages in ``flow/tsu``), run with
``make top-gds`` at 4 threads. The first trial ran on the placement of
trial B of the run record of the top's placement, with tile views written
from the tile's clock tree database. The second ran on the main build
(``build/tsu``, trial E's flow, placed setup -5.6 ps), with the signed-off
tile's views.

The clock tree stage fixes the ten clock muxes at the west end of the
middle channel, builds the trees, takes out the delay buffers that the tree
builder puts ahead of the muxes (they would act in ``func`` only), and then
delays each column behind its mux until the tiles' registers, at their pin
arrival plus the Liberty's insertion, run 0 to 25 ps before the top's
boundary registers at both corners. Second trial::

   step: boundary column 0 slow tile clk pins 410.2 (ring_clk 417.9) + insertion 249.9, 1578 top registers 669.2, offset 9.2 ps
   step: boundary column 3 slow tile clk pins 367.6 (ring_clk 378.1) + insertion 249.9, 1578 top registers 647.6, offset 30.1 ps
   step: boundary offsets 8.7 to 30.1 ps, limit 0 to 25 ps
   step: clk      slow  mean latency 658.2 ps
   step: slow  setup slack -74.3 ps, tns -891.1 ps, hold slack -104.5 ps
   step: fast  setup slack 177.3 ps, tns 0.0 ps, hold slack -104.4 ps

==========================================  ==============  ==============
figure                                      trial 1         trial 2
==========================================  ==============  ==============
tile insertion from its Liberty, SS / FF    239 / 142 ps    250 / 150 ps
mean ``clk`` latency of the top, SS / FF    596 / 360 ps    658 / 396 ps
boundary offsets (limit 0 to 25 ps)         4 to 21 ps      8.7 to 30.1 ps
skew through the hierarchy, ``clk``, SS     104 ps          not reported
setup after the tree, SS                    -133 ps         -74.3 ps
hold after the tree, SS / FF                -104 / -96 ps   -105 / -104 ps
hold buffers of the ``func`` repair         8,913           12,972, stopped
==========================================  ==============  ==============

Trial 1 went on through hold repair in each test mode, in one session per
mode and corner. It ended with 12,945 hold buffers, 17.9% of the top's cell
area against the limit of 8%, and ``func`` setup of -447 ps, because the
capture session's hold buffers landed on paths that it could not see
against the ``func`` constraints. Its route stage stopped at pin access
(``DRT-0073``, no access point for ``u_tile0/clk`` and ``u_tile1/clk``) on
the whole-layer abstract of that time, with the pins cut out; the cause was
not found. Trial 2 stopped in the ``func`` repair, at the repair's buffer
limit (``RSZ-0060``), with hold still at -67 ps on the scan input of a
reset copy.

Cause. The top's registers are clocked late, about 660 ps at SS, because
the tile's registers sit 250 ps behind its clock pins and the boundary
budget puts the top's boundary registers just after them. Each input port
is timed against the mean clock arrival, and a path from a port gets no
pessimism credit for that latency, so the 5% derates take about 60 ps from
its hold. The interface's 30 ps of minimum input delay and the port buffer
do not cover that, and about 3,000 node-bus inputs then need hold delay.
The flow also leaves the hold-delay cells out (the platform's ``*xp*``
cells are on the do-not-use list), so each fix is a BUFx2. The scan inputs
of the top's flops, timed in ``func`` with ``scan_en`` free, add more.

A third trial (commit 7914bac) lets each hold repair stop at its buffer
cap and go on, so that the top reaches routing and sign-off however dirty.
On the main build it gave, by stage (estimated parasitics, SS unless
marked)::

   6_2_repair        setup +3.7 ps, hold -20.2 ps; FF hold -64.4 ps; 12,919 hold buffers, 17.85% of 5,275.9 um2
   6_3 shift FF      hold +6.8 ps
   6_4 shift SS      hold +28.8 ps
   6_5 capture FF    hold +7.4 ps, boundary offsets 11.0 to 18.4 ps
   6_6 capture SS    setup +104.5 ps, hold +10.3 ps, boundary offsets 9.2 to 37.7 ps
   after all         40,636 cells, 5,491.1 um2, 15,847 hold buffers (21.04%), no SLVT

Skew through the hierarchy at SS is 95 to 108 ps for the shift and capture
phases (limit 100). The route stage's global route had not ended after 50
minutes, still in its overflow passes, when this record was written.

Not run: detailed routing, the finish and final timing stages of the top,
and ``signoff`` on the top. The next changes to try are a
shallower clock tree in the tile, which shortens the top's latency with it,
admitting the hold-delay cells at the top, and a ``func`` hold repair that
leaves the scan inputs to the shift sessions.

Fourth trial: hold-delay cells
------------------------------

Commit a560bb4 frees the hold-delay cells HB1xp67 to HB4xp67 for the hold
repairs of the top, and only there (the platform's do-not-use list bars
every ``*xp*`` cell). At FF an HB4xp67 gives about 37 ps for 0.102 um2,
where a BUFx2 gives 15 ps for 0.073 um2. The func hold repair also runs
with ``scan_en`` held low, as sign-off times ``func``; the scan flops' SI
checks stay timed, since the Liberty gives them no condition on SE. The
trial reran the repair and the four test-mode sessions on the clock tree of
the main build (stages run by hand with the make recipes' settings, 4
threads), by stage::

   6_2_repair        setup +14.2 ps, hold -56.1 ps at SS, -55.7 ps at FF; 6,830 hold buffers, 13.86% of 5,030.2 um2
   6_3 shift FF      hold +8.2 ps
   6_4 shift SS      hold +28.6 ps
   6_5 capture FF    hold +7.6 ps, boundary offsets 11.0 to 18.4 ps
   6_6 capture SS    setup +104.9 ps, hold +10.3 ps, boundary offsets 9.2 to 37.7 ps
   after all         32,051 cells, 5,078.3 um2, 7,285 hold buffers (14.62%), no SLVT

=====================================  ==============  ==============
figure                                 third trial     fourth trial
=====================================  ==============  ==============
hold buffers after every session       15,847          7,285
share of the top's cell area           21.04%          14.62%
func setup after repair, SS            +3.7 ps         +14.2 ps
func hold after repair, SS / FF        -20.2 / -64.4   -56.1 / -55.7
=====================================  ==============  ==============

Of the 5,418 hold misses at FF before repair, about 3,000 are node-bus
inputs (worst -33 ps), 945 are tile ``spill_data`` outputs into the top's
relays (worst -41 ps) and 650 are scan inputs of the top's flops (worst
-104 ps). The func repair's last misses are on the scan inputs of the
ring reset copies. Hold-buffer area stays over the limit of 8%, and the
capture phases' skew through the hierarchy (up to 108.2 ps) and column 3's
capture offset at SS (37.7 ps) stay over theirs.

The route stage on this database (8 threads, ``TOP_ROUTE_DIRTY=1``) ended
global route with 659 overflows (M4 194, M5 162, M6 143, M7 152) and read
setup of -695.3 ps at SS before its repair, -85.6 ps after it, the worst
endpoint a tile's ``scan_in`` pin timed in ``func``.
