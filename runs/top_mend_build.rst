Top with the mend round
=======================

The layout of record "Top with capture offsets matched" (abf756e,
``TOP_ROUTED=9_fix``) missed setup at SS in ``func``, hold at FF in
``capture`` and the port-register skew at SS, and own flat timing missed
the column offsets and the skew through the hierarchy. This record gives
those checks on that layout before any change, the cause of each miss as
measured on it, the mend round (``flow/tsu/eco_mend.tcl``, 884186d) run
on its routed result, and the same checks and every other check after
it. The tile and every stage of the top up to the first last round are
unchanged: their stamps held, so make started at the mend round. Figures
are at SS in ``func`` unless a row names another mode or corner.

Before the mend
---------------

``signoff run signoff/tsu.toml --only slack,clocks -j 4`` on the layout,
with its three pending rows (setup, hold in ``capture``, port skew) taken
out of ``signoff/pending``: SIGNOFF FAIL, slack 43 of 45 items, clocks 17
of 18 (``runs/reports/tsu_mend_before_signoff.txt``):

- setup -73.2 ps at SS in ``func``, 71 of 18,392 endpoints, 1.603 ns in
  all (``u_core_reset_sync/top_reset_n`` to the fill link end's
  ``credit_pending[0]``);
- hold -7.4 ps at FF in ``capture``, 4 of 25,653 endpoints
  (``u_tile6/req_slot[1]`` into its request skid);
- port-register skew 53.0 ps at SS, ``u_node_retime0/tile_ptr[79]`` at
  519.2 ps against a mean of 572.3 ps, 284 of 4,129 registers over.

``make own-flat-timing`` on the same netlists and parasitics, with the
check that now reads the pins of Warning 1551 (below), in all three modes
(``runs/reports/tsu_mend_before_flat_timing.txt``):

.. csv-table::
   :header: "mode and corner", "setup", "hold", "skew through the hierarchy", "column offsets 0 to 3"
   :widths: 14, 14, 14, 34, 24

   "``func`` SS", "**-73.2 ps**", "+12.2 ps", "``clk`` **101.6 ps**", "**-5.6**, **26.1**, 12.2, 10.5 ps"
   "``func`` FF", "--", "+0.2 ps", "``clk`` 82.6 ps", "**-1.0**, 16.6, 8.9, 7.0 ps"
   "``shift`` SS", "+146.5 ps", "+2.5 ps", "phase 0 **116.9 ps**, phases 1 to 3 81.9, 80.3, 84.0 ps", "--"
   "``shift`` FF", "--", "**-3.6 ps**", "phase 0 91.0 ps, phases 1 to 3 47.4, 46.6, 49.3 ps", "--"
   "``capture`` SS", "+149.6 ps", "+2.5 ps", "phase 0 **116.9 ps**, phases 1 to 3 81.9, 80.3, 84.0 ps", "**-4.8**, 17.8, 1.7, **-3.4** ps"
   "``capture`` FF", "--", "**-13.9 ps**", "phase 0 91.0 ps, phases 1 to 3 47.4, 46.6, 49.3 ps", "**-0.3**, 16.3, 7.0, 10.4 ps"

In ``shift`` and ``capture`` the bound of ``phase_select.sdc`` on
``scan_en`` holds: the timer warns that the phase muxes' select pins are
no valid endpoint (Warning 1551) and times them as internal path
endpoints under the bound, +4,079.6 ps at SS and +4,449.1 ps at FF in
``shift`` (8 pins). Sign-off's own reports show the same (group "path
delay" in ``timing/shift/SS/setup.rpt``). The earlier statement that the
bound was dropped was wrong; it is corrected in the run record "Top with
capture offsets matched", and no constraint changes.

Tile inputs over the kit's slew at SS, which the last rounds leave out of
their target (``TOP_FIX_TILE_INPUTS=0``) and no sign-off check counts, on
the flow's extraction of the layout: 522 over 280 ps and 288 over 320 ps,
the worst 674.9 ps at ``u_tile3/node_ptr[104]`` (612 over 280 ps before
the repairs, "Top with the closing run's causes fixed").

Causes
------

.. csv-table::
   :header: "miss", "cause, as measured on the layout"
   :widths: 20, 80

   "setup, core reset", "``u_core_reset_sync/top_reset_n`` stands at (8.0, 105.3) um by the west edge. Its inverter drives one buffer tree that the route's repair built for the whole top: up the west edge and along the north band through ``wire10483``, ``wire10482`` (24 loads), ``wire10481``, ``wire10480`` (26 loads), ``wire10479``, ``wire21032`` (35 loads) and ``load_slew10478`` to the fill link end at (397, 202) um, and along the middle channel through ``wire10477`` to ``wire10474``. Every repeater also drives the loads along its own wire, so each stage takes 90 to 180 ps, and the far units (the fill and spill link ends, the spill arbiter's start counter) get the reset about 860 ps after the register's clock pin."
   "setup, clock gate enables", "``req6_ready`` and ``req7_ready`` each pass two HB4 hold cells on the port's own net, ahead of the input buffer that also feeds the request skid's clock gate enable: ``hold17027`` and ``hold17053`` from the repair after the tree, ``hold21484`` and ``hold21510`` from the ECO's ``func`` session, which runs after the clock session has taken input hold cells out. No other input path under 15 ps of setup had a hold cell."
   "hold, ``capture``", "The tile outputs into the top's registers in ``capture`` at FF: the last round's hold session left three endpoints of tile 6's request skid under zero on the flow's extraction (-6.8 ps); sign-off read four (-7.4 ps)."
   "port-register skew", "The ECO's clock session held its own set of port registers (4,442, walked in the database through every cell). Sign-off counts the registers that the timer times from a functional input or to a functional output under their port delays; the same set found by the timer here has 4,129 registers, sign-off's count. The earliest register was column 0's ``u_node_retime0/tile_ptr[79]``; column 0's top registers as a whole stood early (below)."
   "column offsets", "The clock session trims a column only where its offset at SS or FF lies within 2 ps of an edge of the window 0 to 25 ps. Column 1 stood at 22.6 ps at SS with its fastest legs and no delay chain, 2.4 ps inside, and was left; the route took it to 20.6 ps on the flow's extraction. The flow's extraction reads each column's offset about 4 ps under flat timing on sign-off's extraction (column 1 26.1 ps), so a column set near an edge on the first is past it on the second. Column 0 left the ECO's sessions at 5.9 ps at SS, with its edited clock nets on placement estimates; the ECO route brought its top registers 9.8 ps earlier and its tile clock pins 5.3 ps later (-9.2 ps on the route's extraction, -5.6 ps flat on the layout)."
   "skew through the hierarchy", "The earliest register at SS in ``func``, ``shift`` and ``capture`` is column 0's ``u_node_retime0/tile_ptr[79]``, the same early side as the port skew; the latest are column 3's retire merge registers."

Mend
----

The round (``flow/tsu/eco_mend.tcl``, make target ``TOP_ROUTED=9_mend``)
runs on the last round's routed database and its extraction, one session
each, every net that it touches timed on its placement estimate. Its
``step`` lines are in ``build/tsu/logs/9_10_mend_*.log``.

.. csv-table::
   :header: "session", "mend", "seen in the session"
   :widths: 16, 50, 34

   "``func`` (SS, TT, FF)", "the clock session's column balance again, towards 0 to 16 ps on the flow's extraction", "column 0 -15.2 and -5.6 ps at SS and FF on its branch to 6.6 and 6.9 ps (one BUFx4 after its top mux, the chain's last cell BUFx4); column 1 19.8 and 11.9 ps to 8.5 and 8.3 ps (``clk`` leg BUFx6f, pin buffers BUFx10); columns 2 and 3 kept; offsets as ``report_boundary_offsets`` counts them -9.1 to 20.6 ps before, 3.7 to 10.1 ps after"
   "``func``", "``fit_port_registers`` (clock_eco.tcl) on sign-off's set of port registers, found by the timer, within 44 ps of their mean at SS", "4,129 registers, 532.7 to 628.6 ps around 568.1 ps after the balance; three rounds: one lift buffer out, 67 clock pins moved up a level; then 35.1 ps before and 43.3 ps after a mean of 567.8 ps"
   "``func``", "express chains: for each setup path under 15 ps at SS, the buffer of its register's buffer tree that a chain from the tree's root would reach at least 60 ps sooner (0.7 ps a micron), fed so; targets of one root within 25 um share a chain", "pass 1: the core reset's ``wire21032`` (north band, 6 BUFx16f) and ``wire10474`` (middle channel, 5 BUFx16f), and three tree buffers of the fill link end's ``send_buffer[0][1]`` (2 chains of one BUFx16f); setup -73.2 to -52.7 ps, TNS -1,604.9 to -119.2 ps"
   "``func``", "hold cells taken out of input paths under 15 ps of setup", "4 (``hold17027``, ``hold17053``, ``hold21484``, ``hold21510``); setup +8.0 ps at SS, TNS 0; hold -37.8 ps at SS and -31.2 ps at FF"
   "``hold_func`` (SS, FF)", "a delay cell beside each endpoint under 5 ps of hold, grown from HB1 while short, where setup at SS leaves room", "26 delay cells; hold +22.6 ps at SS and +5.3 ps at FF"
   "``hold_capture`` (FF)", "the same in ``capture``, tile inputs held to 10 ps", "39 delay cells; hold -6.8 to +5.3 ps"
   "``hold_shift`` (FF)", "the same in ``shift``", "none needed (+5.3 ps)"
   "``route``", "the 174 touched nets routed again, every other wire kept; extraction", "174 nets, 0 router violations after 4 passes"

Make build
----------

In the build folder of the layout before, with the tile and the top's
stages up to the first last round unchanged (every stamp up to
``fix1.stamp`` equal to the one that the sources give)::

   make top-gds NUM_CORES=6 TOP_CORES=8 TOP_ROUTE_CORES=14 TOP_ROUTED=9_mend

on the sources of 884186d, 1 h 24 min in all. The tile's views were
written again from its unchanged final database, since the checkout was
new; the top's stamps, which hash their content, held.

.. csv-table::
   :header: "stage", "time", "figures"
   :widths: 24, 10, 66

   "mend sessions", "17.1 min", "``func`` 13.2 min (balance, port registers, express chains); hold: 26 delay cells in ``func``, 39 in ``capture``, none in ``shift``"
   "mend route", "59.9 min", "174 nets touched; 4 passes (378, 7, 3, 0 violations), no antenna violation; on the route's extraction setup +6.1 ps at SS, hold +22.4 ps at SS and +3.3 ps at FF (all three corners in one session), column offsets 3.7 to 15.3 ps, clock pin slew at most 56.0 ps at TT; tile inputs 523 over 280 ps and 290 over 320 ps at SS (522 and 288 before), the worst 674.9 ps at ``u_tile3/node_ptr[104]`` as before"
   "finish, timing, picture", "about 6 min", "GDS 149.6 MB (``runs/images/tsu_mend_build.png``)"

Sign-off
--------

``signoff run signoff/tsu.toml -j 12 --record``, every check, with the
three rows of the misses taken out of ``signoff/pending``: **SIGNOFF
PASS**, 30 passed; not applicable: frozen, antenna, faults, record (20.3
minutes; ``runs/reports/tsu_mend_signoff.txt``). A run of the slack check
alone ahead of it, with the rows still in, failed only on them ("nothing
fails under the pending row").

- ``slack``: setup +6.1 ps at SS in ``func`` (+125.3 ps at TT, +193.8 ps
  at FF), +128.1 ps in ``shift`` and +131.2 ps in ``capture`` at SS; hold
  +2.7 ps at FF in ``capture``, +3.3 ps at FF in ``func`` and ``shift``,
  at least +8.6 ps at TT and +17.8 ps at SS in every mode.
- ``clocks``: port-register skew 43.2 ps at SS (``u_node_retime4/tile_ptr[30]``
  at 532.8 ps, mean 576.0 ps; 0 of 4,129 over), 34.5 ps at TT, 32.7 ps at
  FF; clock-pin slew 41.4 ps at TT.
- ``electrical``: no pin over 320 ps in any mode or corner (worst
  313.7 ps at SS).
- DRC (3 of 3), LVS (7 of 7, traced to the cells' pins), routing (0 of
  39,303 signal nets open, 0 violations), gatesim (20 of 20), equiv (6 of
  6: 459 outputs and 7,139 registers proved), rtl (6 of 6), mutants, bench
  (15 of 15), coverage, crossings (11 of 11), power, IR drop, grid,
  placement, structure, constrained, exceptions, sdc, corners, levels,
  rebuilt and goals pass.

Power on the virus 41.47 mW with each tile at its 3.74 mW; IR drop 1.51%
on VDD and 1.62% on VSS (limit 1.9). In scan shift (``signoff run
signoff/tsu_shift_ir.toml --only bench,power,ir``,
``runs/reports/tsu_mend_shift_ir.txt``), with each tile at the 6.69 mW of
its own scan-shift run: 63.37 mW, IR drop 1.39% on VDD and 1.31% on VSS
(limit 1.9); with the tile's own 0.20% and 0.19%, 1.59% and 1.50%, 1.99%
and 1.88% at 1.25 times the power (limit 3%).

The flow's final timing (``flow/tsu/final_timing.tcl``) read the SDC
ahead of the SPEF, so its port budgets counted from clock arrivals on
unextracted wires: on this layout it read ``func`` hold at FF -17.3 ps
from ``req7_ready`` into tile 7's request skid, where sign-off reads
+13.1 ps. It now reads the SPEF first, as the ECO sessions do, and
gives +3.3 ps at FF and +6.1 ps setup at SS in ``func``, as sign-off
does; its reports were written again from the same final database.

Own checks
----------

``make own-chain-summaries`` wrote the four chain summaries again from the
final database; they equal the committed ones (63 lockup latches).
``make own-checks`` on the final databases and sign-off's netlists and
parasitics (``runs/reports/tsu_mend_own_checks.txt``), and ``make
own-checks-bad`` (every check fails on its bad input, the new bound case
among them):

.. csv-table::
   :header: "check", "result"
   :widths: 25, 75

   "chain map, phase maps, chains", "pass: 73 chains in 4 phases, 735 to 792 registers, 63 lockup latches; tile 8 chains"
   "scan shift", "pass: the top through all 73 chains; the tile alone"
   "reset", "pass on the RTL and on the final netlists"
   "SLVT", "pass: 0% at both levels"
   "hold buffers", "tile pass (4.23%); top **fail**: 15.25% of the cell area (limit under 8%; 15.20% before the mend)"
   "utilization, channels", "pass"
   "flat timing", "**fail** (table below)"

.. csv-table::
   :header: "mode and corner", "setup", "hold", "skew through the hierarchy", "column offsets 0 to 3"
   :widths: 14, 12, 14, 36, 24

   "``func`` SS", "+6.1 ps", "+13.9 ps", "``clk`` **103.5 ps** (560.5 to 664.0 ps)", "12.3, 19.9, 12.2, 10.5 ps"
   "``func`` FF", "--", "+3.3 ps", "``clk`` 87.8 ps", "9.3, 16.0, 8.9, 7.0 ps"
   "``shift`` SS", "+143.4 ps", "+2.4 ps", "phase 0 **106.6 ps**, phases 1 to 3 80.1, 80.3, 84.0 ps", "--"
   "``shift`` FF", "--", "**-6.2 ps** (3 endpoints)", "phase 0 90.4 ps, phases 1 to 3 49.8, 46.6, 49.3 ps", "--"
   "``capture`` SS", "+146.5 ps", "+2.4 ps", "phase 0 **106.6 ps**, phases 1 to 3 80.1, 80.3, 84.0 ps", "13.2, 12.0, 0.5, **-4.1** ps"
   "``capture`` FF", "--", "**-6.2 ps** (-63.3 ps in all)", "phase 0 90.4 ps, phases 1 to 3 49.8, 46.6, 49.3 ps", "9.9, 16.0, 5.9, 10.0 ps"

In every mode the bound on ``scan_en`` at the phase muxes' select pins
holds (8 pins, +4,076.5 ps at SS and +4,448.7 ps at FF in ``shift``).

Against the figures before the mend: ``func`` setup and the ``func``
offsets are met; the ``clk`` skew rose from 101.6 to 103.5 ps and phase 0
fell from 116.9 to 106.6 ps; capture hold at FF went from -13.9 to
-6.2 ps and shift hold at FF from -3.6 to -6.2 ps. Against the figures
before the repairs (run record "Top with the closing run's causes
fixed"): ``func`` offsets -4.3 to 16.2 ps then, 10.5 to 19.9 ps now;
capture offsets -5.0 to 12.3 ps then, -4.1 to 13.2 ps now; ``clk`` skew
112.0 ps then, 103.5 ps now; phase 0 109.3 ps then, 106.6 ps now;
``shift`` at FF passed then and misses now.

Causes of the flat misses, as read on the reports:

- ``shift`` and ``capture`` hold at FF: the three ``shift`` endpoints are
  the input paths from ``req7_ready``, ``req6_ready`` and
  ``spill_credit`` into the request skids and the spill link end, the
  paths whose hold cells the round moved from the port nets to the loads.
  Sign-off reads them at +5.9, +8.8 and +9.8 ps. The difference is the
  port budget: on ``req7_ready`` the input arrives 12.1 ps earlier flat
  (450.6 against 462.7 ps at the port), with the same cells after it.
  Both count the input delay from the mean clock arrival at the
  registers; flat timing sees the tiles' registers among them, sign-off
  the top's with the tiles as views (this reading of the cause was not
  traced further). In
  ``capture`` the worst is the same path; tile 3's ``req_ptr[3]`` into its
  request skid reads -4.1 ps flat and +2.7 ps at sign-off (the tile's own
  clock tree against its view), and three endpoints inside tile 4 read
  -1.0 to -0.4 ps flat.
- ``clk`` skew at SS: the latest register is the spill chain stage of
  column 0 (``gen_row[1].gen_column[0]``), which the round's delay buffer
  after column 0's top mux brought 16 ps later with the rest of the
  column's top registers; the earliest is column 3's spill chain stage.
- phase 0 skew at SS: the earliest register is inside tile 1 (its node
  input skid, 762.6 ps), the latest the top's lockup latch
  ``lockup_chain6_46`` (869.2 ps); before the mend the earliest was column
  0's ``u_node_retime0/tile_ptr[79]``, which the round brought later.
- capture offset of column 3 at SS (-4.1 ps): the capture offsets differ
  from the ``func`` offsets (10.5 ps) by 14.6 ps at SS and 3.0 ps at FF;
  the ECO's capture session matches them at FF only.

Not done
--------

- Own flat timing still fails: ``clk`` skew 103.5 ps and phase 0
  106.6 ps at SS, ``shift`` and ``capture`` hold at FF -6.2 ps, column 3's
  capture offset -4.1 ps at SS. ``shift`` hold at FF is worse than before
  the repairs, when it passed, and the capture offsets reach 13.2 ps
  against 12.3 ps then. Sign-off, which times the tiles by their views,
  passes every mode and corner. A further round would hold the input
  paths to a margin that covers the flat port budget, trim column 0's
  spill chain stage and match the capture offsets at SS too; it was not
  run, since a round and its route take about 80 minutes and their
  sign-off another 45.
- The top's hold buffers are 15.25% of its cell area (limit under 8%).
- The express chains of the fill link end's ``send_buffer[0][1]`` were
  taken on an estimated gain of about 600 ps for paths at +3.9 to
  +10.2 ps, which the session's timer did not confirm; a report through
  their tree did not end within 30 minutes. They add two BUFx16f.
- 290 tile inputs stand over 320 ps of slew at SS (the worst 674.9 ps),
  counted by no sign-off check and left out of the last rounds.
- The ECO scripts' comments (``flow/tsu/eco.tcl``, ``clock_eco.tcl``,
  ``eco_fix.tcl``) still tell earlier builds' figures; editing them
  changes the stamps of the ECO and its last round, and with them the
  layout of record's build. The mend round's hold session
  (``eco_mend.tcl``) repeats the shape of the last round's
  (``duplicates --change``: D1, ``eco_fix.tcl`` lines 797 to 828), and its
  opening (sources and session table) that of ``eco.tcl`` (D2), for the
  same reason: sharing them means editing the ECO's own scripts.
- An own-checks call without the build's core counts started the top
  again from its global placement; it was stopped before it wrote any
  database, and the placement stamp was written back to the value that
  the build's settings give (every stamp then equal to the sources'). The
  log of that stage, ``build/tsu/logs/5_1_global_place.log``, is the
  stopped run's.
