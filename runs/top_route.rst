Top route, first passes
=======================

The route stage of the top on the fourth clock tree trial's database
(``6_cts.odb``: 32,051 top cells, 5,078.3 um2, 7,285 hold buffers), run by
hand with the make recipe's settings at 8 threads, ``TOP_ROUTE_DIRTY=1``.
Every pass starts with the same global route, which repeats exactly::

   [INFO GRT-0018] Total wirelength: 736385 um
   [INFO GRT-0303] Global routing runtime = 00:13:32
   Total          4739857       1119761           23.62%             9 /  7 / 659
   step: slow  setup slack -695.3 ps, tns -46562.7 ps, hold slack -76.2 ps
   step: fast  setup slack -75.2 ps, tns -1003.0 ps, hold slack -180.8 ps

The 659 overflows (M4 194, M5 162, M6 143, M7 152) are spread thin: at
most 3 in any cell of the routing grid.

First pass: repair and incremental route
----------------------------------------

``repair_design``, ``repair_timing -setup`` and a capped hold repair on the
global route's parasitics, then ``detailed_placement`` and an incremental
global route. The setup repair took out 182 buffers and ended at -85.6 ps
(worst endpoint ``u_tile7/scan_in[7]``, timed in ``func``). The hold repair
ran with ``scan_en`` free. Legalizing raised HPWL by 15%, and the
incremental global route then ran single-threaded for over 50 minutes and
had not ended when the session closed.

Second pass: repair kept, fresh global route
--------------------------------------------

Commit of this record's pass: setup repair with ``-skip_buffer_removal``
(it kept the tree stage's hold buffers and ended at +6.5 ps), hold repair
with ``scan_en`` held low, legalizing, then a second global route. The
hold repair started from -180.8 ps at FF on 2,079 endpoints and added
1,836 HB4xp67 cells; the top then had 34,229 cells, 5,344.3 um2 and 9,121
hold buffers (17.58% of its area). Legalizing::

   total displacement      53561.0 u
   max displacement           39.6 u
   original HPWL          490446.6 u
   legalized HPWL         570693.5 u
   delta HPWL                   16 %

The next global route, in the same session and again from the saved
database in a session of its own, overflowed by 79,815 (wirelength
1,099,178 um) and read setup of -1,680.1 ps and a column 0 boundary offset
of 210.3 ps at SS. Both runs were stopped before detailed routing.

Diagnosis, from a comparison of the cell positions before and after the
repair (an odb script over both databases, not kept): of the 2,178 new
cells, 1,868 are HB4xp67 and nearly all stand in the south band (y under
10 um) between x = 0 and 200 um, in front of the node-bus inputs of tiles
0 to 3. The band is full, so legalizing pushed 4,370 of the 6,292 moved
cells sideways along it, the node retime registers' inverters by up to
39.6 um. The node-bus inputs' hold misses are the ones that the fourth
clock tree trial already found (port budgets from the mean clock arrival,
5% derates on about 400 ps of latency at FF); on global route wires they
are larger than on the placement estimate, and the south band has no room
for their delay cells.

Third pass: no repair before detailed routing
---------------------------------------------

The route stage then routed the tree stage's database as it stands, with
the top's clk to ring_clk paths now bounded as crossings (commit 977163f).
Global route repeated the figures above for setup and overflow; hold read
-39.6 ps at SS and -43.3 ps at FF, against -76.2 and -180.8 ps before,
since the worst hold paths were scan steps from clk to ring_clk registers.
The boundary offsets on global route wires were 17.9 to 62.7 ps, against
7.5 to 28.2 ps on the placement estimate: the top's registers in columns 0
and 1 are clocked about 58 ps later at SS than the estimate says::

   step: boundary column 0 slow tile clk pins 419.2 (ring_clk 427.2) + insertion 249.9, 1578 top registers 725.4, offset 56.3 ps
   step: boundary column 1 slow tile clk pins 410.6 (ring_clk 442.8) + insertion 249.9, 1578 top registers 723.2, offset 62.7 ps
   step: boundary column 2 slow tile clk pins 414.0 (ring_clk 427.8) + insertion 249.9, 1578 top registers 691.1, offset 27.2 ps
   step: boundary column 3 slow tile clk pins 397.7 (ring_clk 447.5) + insertion 249.9, 1578 top registers 684.2, offset 36.6 ps

The detailed router's first pass took 42 minutes at 8 threads and left
23,194 violations (10,244 of them rechecks, 4,197 shorts, 4,503 end-of-line
keep-outs); its second pass still had 17,130 at 40% after 18 minutes. At
that rate the 64 passes would not end within the session, so the run was
stopped.

Fourth pass: one router pass, for a first sign-off
--------------------------------------------------

The route now runs as two stages: global route (saving its guides in
``7_1_global_route.odb``) and detailed route, which starts from those
guides. The fourth pass ran the detailed route stage alone on the third
pass's global route, at 14 threads, with ``TOP_ROUTE_ITERATIONS=1`` and
``TOP_ROUTE_DIRTY=1``, to reach a GDS and a first ``signoff run`` with the
router's markers left in.

The router's second pass ended with 3,999 markers (1,366 shorts, 913
end-of-line keep-outs, 601 metal spacing, 600 rechecks), and the finish
stage wrote the GDS (150 MB with the tiles), the netlist and the SPEF in 3
minutes::

   [INFO DRT-0199]   Number of violations = 23246.
   [INFO DRT-0199]   Number of violations = 3999.
   step: going on with 3999 violations after detailed routing, see build/tsu/reports/route_drc.rpt (TOP_ROUTE_DIRTY=1)
   step: wrote build/tsu/final.gds, 150291382 bytes

The final timing stage (one session a mode and corner, tiles by their
views) read::

   func     SS  setup -654.3 ps, hold -121.7 ps    FF  setup -46.2 ps, hold -113.9 ps
   shift    SS  setup -187.5 ps, hold -116.4 ps    FF  setup +238.9 ps, hold -108.4 ps
   capture  SS  setup  +96.5 ps, hold -116.4 ps    FF  setup +481.0 ps, hold -108.4 ps
   boundary offsets at SS in func 15.0 to 57.3 ps (limit 0 to 25)
   skew through the hierarchy at SS: clk 150.4 ps, ring_clk 249.5 ps (limit 100)
   clock pin slew up to 341.2 ps at SS, at u_ring_master/port_out_valid

The layout is in ``images/tsu_routed.png``. Its sign-off is recorded in
"Top sign-off, first full run".

Next
----

The next pass needs the clock tree balanced on routed wires rather than
the placement estimate (columns 0 and 1 run about 58 ps late), room for
the node-bus inputs' hold delay in the south band or a tree that clocks
the node retime registers earlier, the router run to the end, and a timing
ECO stage on the routed database.
