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
