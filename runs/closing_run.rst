Closing run
===========

The closing run of both levels: one ``make signoff`` from a clean clone of
commit 6f282f0, with ``build/`` a link to an empty folder, started at
21:06 UTC on 2026-12-26 with::

   make signoff NUM_CORES=6 TOP_CORES=8 TOP_ROUTE_CORES=14 SIGNOFF_ARGS=--record

The clone has no lock folder beside it, so sign-off's ``lock`` check is
not applicable there; it was run on its own in the working checkout
(below). Figures are at SS in ``func`` unless a row names another mode or
corner.

Tile
----

The tile was built again from synthesis in 49 minutes at 6 threads. Its
ECO route stopped once on a pin without access point (DRT-1231 on a scan
enable pin of ``u_ray_stack``, net ``net3663``, as in the tile's make
build of the session before) and make ran it again with that net's wires
taken out; the second try routed clean. Its final timing reports equal
those of the tile's make build at e380c29 byte for byte (the GDS differs
only in its time stamps).

.. csv-table::
   :header: "stage", "time", "figures"
   :widths: 24, 10, 66

   "synthesis to detailed placement", "2.7 min", "29,458 cells after the tree and repair"
   "clock tree, repair, test-mode hold", "4.2 min", "hold buffers 2,332 (3.70% of the area) before the route"
   "route", "17.7 min", "no antenna violation"
   "ECO, both sessions", "19.4 min", "two clock nets split; clock-pin slew at TT 66.5 ps before, 48.8 ps after; the route's second try clean"
   "finish, timing, views", "3.5 min", "LEF with 654 pins cut out of the obstruction; Liberty at SS, TT and FF, one corner a session"

``signoff run signoff/tsu_tile.toml --record`` (beside the top's build):
SIGNOFF PASS, 26 passed; its 18 figures, written to ``runs/signoff.csv``,
equal the committed ones. The shift IR configuration passed its bench,
power and IR checks. ``signoff run signoff/tsu_tile.toml --release`` on the
same build, at ``-j 2`` beside the top's detailed route: SIGNOFF PASS, 27
passed (setup +10.0 ps, hold +8.0 ps at FF, 4,613.3 µm² of cells, 3.74 mW).

Top
---

The top's stages up to the detailed route repeat the second rehearsal of
"Top closing-run preparation" (same cell counts, tree offsets and skew),
except for its global route, whose overflow was 0 here:

.. csv-table::
   :header: "stage", "time", "figures"
   :widths: 24, 10, 66

   "synthesis to detailed placement", "8.0 min", "setup +3.2 ps at SS on placement estimates"
   "clock tree", "15.0 min", "89 clock cells moved to within 4 µm of a row's last rail stack, 12 without a free site; offsets 8.2 to 23.0 ps; ``clk`` skew 74.2 ps at SS and 54.6 ps at FF"
   "repair, test-mode hold", "6.4 min", "hold buffers 7,316 (14.26% of the area)"
   "global route", "8.4 min", "overflow 0; setup -69.8 ps at SS (TNS -4,486), hold -87.1 ps at SS and -106.5 ps at FF; offsets 9.0 to 48.1 ps"
   "detailed route", "50.3 min", "7 passes (14,662, 1,542, 839, 43, 3, 3, 0 violations)"
   "ECO sessions", "15.9 min", "see below"
   "ECO route", "about 47 min", "0 violations, no antenna violation, every net routed; setup -119.8 ps at SS (TNS -1,358), hold -29.8 ps at FF; offsets -3.7 to 15.5 ps; clock pins over 60 ps at TT: 25, the worst 201.2 ps (``u_hit_broadcast/u_field_gate/u_icg/CLK``)"

The ECO's clock session held the top's registers to the tiles' window for
the first time. The tiles' registers at SS span 516.5 to 604.9 ps; the
session narrowed the window by 3 ps at each end and found the top's
registers at 509.6 to 676.7 ps (1,075 late, 55 early). In three rounds it
took out 164 lift buffers and put 11 ahead of early groups, and left 302
registers late, at 525.0 to 638.2 ps. A lift buffer is taken out only
when all its registers are late; the late registers that remained sit
behind the tree's own buffers, such as ``clkbuf_3_5__f_top_clk_column2_regs``
at (297.8, 106.0 µm), whose one load is 141.6 µm away in channel 2 (on
the make build that buffer stood beside its load), so the window cannot
be reached by lift buffers alone. Taking the lift buffers out put their
registers on the lifts' input nets: the clock pins over 60 ps at TT went
from 4 after the splits to 25 (session estimates), and 201.2 ps after the
ECO route.

The ``func`` session then met setup at SS (+4.0 ps), but the test-mode
hold sessions took it to -112.9 ps (TNS -1,211) by the start of the last
``func`` session: ``capture`` at FF began at -33.2 ps of hold (355
endpoints, most in the node retiming along the south edge) and stayed at
-11.0 ps after three rounds and 207 hold cells (make build: -23.2 ps,
153 endpoints, -6.5 ps after two rounds). The last session does not
repair setup, so the ECO's route ended at -119.8 ps.

The first last round's slew session then stopped OpenROAD with signal
11 (``sta::Properties::getProperty``) in its setup sizing, right after
"24 endpoints under 15.0 ps at SS". Run alone on its input database with
each path pin printed, the stop came at ``get_property is_clock`` on the
top-level port ``retire_ready``, the start of a path that this build's
setup misses had and the make build's did not; a small script on the
same database repeats it on that property alone. ``make signoff`` ended
there after 3 h 47 min, with the tile signed off.

Resumed first last round
------------------------

The sizing now tests for a port first (commit 9bcde08). The clone was
brought to that commit and make ran the top's build on from the stage
that changed (the first last round), to be followed by the top's part of
``scripts/signoff.sh``. Its slew session (147 s) resized 234 drivers,
placed 60 buffers and 52 repeaters, and resized 13 cells for setup; setup
at SS went from -114.8 to -173.3 ps (TNS -1,950), since the new buffers
sit on paths already short. Its hold sessions took ``func`` hold at FF
from -34.9 to +2.4 ps (457 delay cells) and ``capture`` from -32.7 to
+5.2 ps (103 delay cells). The run was stopped in that round's route at
01:24 UTC: with setup 173 ps short at SS, which no last round can
recover by sizing, and with the clock pins' slew out of reach of the last
rounds (they leave clock nets to the clock checks), its sign-off could
only fail.

Register window off
-------------------

The same routed database, from the ECO's clock session on, with the
register window off (commit e3e9fa1,
``TOP_ECO_REGISTER_WINDOW=0``, now the default), in a clone of its own:

.. csv-table::
   :header: "figure", "window on (closing run)", "window off"
   :widths: 40, 30, 30

   "clock pins over 60 ps at TT after the clock session", "25 (86.3 ps, estimates)", "4 (86.3 ps)"
   "offsets after the clock session (2.7 to 23.3 ps before it)", "6.0 to 16.9 ps", "6.2 to 17.4 ps"
   "``func`` session: setup at SS, hold at FF after it", "+4.0 ps, +5.9 ps", "-4.7 ps, -2.3 ps"
   "``capture`` at FF, hold before and after three rounds", "-33.2 and -11.0 ps", "-48.0 and -11.0 ps"
   "setup at SS at the last ``func`` session", "-112.9 ps (TNS -1,211)", "-4.7 ps (TNS -4.7)"

With the window off, the ECO's route (0 violations, no antenna violation,
every net routed) ended at setup -780.7 ps at SS (TNS -8,114; -174.2 ps
at FF), hold -30.6 ps at FF, offsets -2.5 to 16.7 ps, and 4 clock pins
over 60 ps at TT, the worst again ``u_hit_broadcast/u_field_gate/u_icg/CLK``
at 203.2 ps, so that pin's slew comes with the route and not with the
window. The first last round's slew session found 345 nets over 280 ps
at SS (make build: 332), placed 65 buffers and 65 repeaters and resized
232 drivers, which took setup to -60.0 ps (TNS -338); its sizing then
moved the worst endpoint by 2.9 ps only. The paths short of setup are
the input ``retire_ready`` into ``u_request_merge/retire_tag[*]`` (-60.0
to -37.5 ps), which run through three hold cells that the input's hold
repair placed, and a few tile hit outputs into ``u_hit_broadcast``. A
last round repairs setup by sizing alone, so rounds 2 and 3 could not
recover 60 ps; make was told to finish after round 1
(``TOP_ROUTED=9_fix``) and the top's part of ``scripts/signoff.sh`` to
follow, so that sign-off reads every other figure of this database.

The first last round on it (commit e3e9fa1): the hold sessions took
``func`` hold at FF to +5.0 ps, ``capture`` to +3.6 ps and ``shift`` to
+5.1 ps (session estimates); the round's route (1,970 nets, 0
violations, no antenna violation, every net routed) ended at setup
-103.0 ps at SS (TNS -530), hold -1.4 ps at FF in ``func``, offsets -5.0
to 17.5 ps, and 4 clock pins over 60 ps at TT, the ICG above at 219.7 ps.
The flow's final timing of that database (``TOP_ROUTED=9_fix``), by mode
and corner:

.. csv-table::
   :header: "mode and corner", "setup", "hold", "skew through the hierarchy", "offsets"
   :widths: 18, 14, 14, 34, 20

   "``func`` SS", "-103.0 ps (TNS -430)", "+0.7 ps", "``clk`` 157.7 ps (501.5 to 659.3), ``ring_clk`` 65.3 ps", "-5.0 to 17.1 ps"
   "``func`` FF", "+160.2 ps", "-1.4 ps", "``clk`` 114.8 ps", "-4.8 to 17.5 ps"
   "``shift`` SS", "+122.9 ps", "+21.4 ps", "phases 84.6 to 96.5 ps", "--"
   "``shift`` FF", "+479.5 ps", "+0.5 ps", "phases 45.8 to 60.3 ps", "--"
   "``capture`` SS", "+126.8 ps", "+18.9 ps", "phase 0 154.1 ps", "13.6 to 45.8 ps"
   "``capture`` FF", "+496.2 ps", "-15.6 ps", "phase 0 110.2 ps", "10.0 to 42.6 ps"

Clock-pin slew reaches 227.5 ps at SS at ``u_hit_broadcast/u_field_gate/u_icg/CLK``.
That clock gate hangs on ``clknet_split_11``, a net that the ECO's clock
splits made: its buffer ``clkbuf_split_11`` at (198.7, 156.7 µm) in
channel 2 drives two clock gates, one in the north band at (165.1,
207.5 µm) and one in the middle band at (149.4, 104.1 µm), about 84 and
102 µm away; the split groups a net's loads along their longer spread,
and this group spans both bands. Hold buffers are 14.99% of the top's
cell area (7,922 cells). The ``clk`` skew's late end is the tree's
(above); on the make build it was 114.8 ps at SS.

The own chain map check fails on this database: chain 4's lockup latch
``lockup_chain4_33`` sits on column 1's tree while its launching register
``u_spill_arbiter/gen_row[0].u_link_relay1/fill_credit[1]`` sits on column
2's (the make build's chain summaries passed). Its chain summaries were
therefore not written, and sign-off's ``rebuilt`` check has no file to
compare.

Sign-off of that database
-------------------------

The top's part of ``scripts/signoff.sh`` on it, in the second clone (its
``build/`` a copy of the closing run's, with the tile's sign-off folder
left out at first): ``signoff run signoff/tsu.toml --record``: SIGNOFF
FAIL, 22 passed; DRC, LVS, routing, grid, parasitics, power, gatesim,
rtl, equiv, constraints, exceptions and sdc pass; failed:

- ``slack``: setup -103.0 ps at SS in ``func`` (21 endpoints, worst
  ``u_spill_arbiter/gen_row[0].u_link_relay0/fill_data[55]`` into
  ``u_tile0/fill_data[55]``), hold -14.7 ps at FF in ``capture`` (10
  endpoints), -2.3 ps in ``func`` and -1.9 ps in ``shift``;
- ``electrical``: 52 pins over the 320 ps slew limit at SS (worst 1.262 ns
  into a spill chain stage register) and one output over its capacitance;
- ``clocks``: port-register skew 75.2 ps at SS against 50 (28 port
  registers, worst ``u_hit_broadcast/tile_hit_slot[0]``);
- ``crossings``: the core reset synchronizer's first stage feeds a
  lockup latch (``lockup_chain5_37``) besides its second stage, in
  ``func`` and in ``capture``;
- ``rebuilt``: no chain summaries, since the own chain map check failed;
- ``ir`` and ``levels``: the tile's sign-off folder was missing from the
  copy, so the tiles counted no power and ``levels`` found no run of the
  tile. With that folder copied in, ``signoff run --only levels,power,ir``
  passes ``levels``, counts each tile with the 3.74 mW of its own run
  (41.83 mW in all) and gives 1.40% on VDD and **1.53% on VSS** (limit
  1.9; make build 2.01%), the worst point now an east-edge output
  buffer; ``ir`` fails only on the pending row, which sign-off asks to
  remove, and it is removed. The clock cell rule (25e4a6c, 1f95a16), the
  second attempt on the drop, is what changed at the old worst point.

The scan-shift IR configuration passed its bench, power and IR checks,
but it ran before the tile's sign-off folder was copied in, so its tiles
counted no power and it is not taken as a result.

The run was recorded with ``--record`` in the second clone only: its
figures lack the tiles' power (11.91 mW) and are not copied into
``runs/signoff.csv``, which keeps the make build's top rows.

Own checks on it: hold buffers 16.17% of the top's cell area (limit under
8%); the chain map and the phase maps fail (the lockup latch above); flat
timing, run again once the tile's sign-off parasitics were in place,
fails in ``func`` at SS on setup, ``clk`` skew 167.6 ps (536.5 to 704.1
ps) and column 2's offset (-3.1 ps), at FF on hold, skew 122.2 ps and
the same offset, in ``shift`` on phase 0's skew with setup at SS and
hold at FF, and in ``capture`` on phase 0's skew and the offsets of
columns 1 and 3, with hold at FF: all six modes and corners fail; the
scan shift simulation of the tile, the reset checks, SLVT shares,
utilization and channels pass.

Not run or not done
-------------------

- A second and third last round: with setup 103 ps short at SS and
  sizing the rounds' only setup repair, they were left out to reach
  sign-off within the session.
- The release (``signoff run --release``) of the top, and ``make
  handoff`` on it: the top is not signed off.
- The cause of the long register-branch tree nets of this build (the
  leaf buffers of the ``column1_regs``, ``column2_regs`` and
  ``column3_regs`` branches 159.2, 141.6 and 153.0 µm from their loads,
  where on the make build those buffers stood beside their loads), of the
  split that groups two clock gates 186 µm apart, of the setup misses on
  ``retire_ready`` and the fill data relays, and of the lockup latch
  behind the reset synchronizer were not looked into beyond what is
  written above.
