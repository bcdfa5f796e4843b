Top built by make from synthesis
================================

The machine was replaced, and ``build/`` began empty, so run H's
databases were gone. Both levels were rebuilt from committed files, the
tile first (run record "Tile rebuilt by make", third rebuild) and then the
top with::

   make top-gds NUM_CORES=6 TOP_CORES=8 TOP_ROUTE_CORES=14

``NUM_CORES=6`` keeps the tile's stamps, so make reuses the tile rather
than building it again. Note that a command-line ``TOP_CORES`` overrides
the stage-private value that the route and ECO rules set from
``TOP_ROUTE_CORES``, so every top stage ran OpenROAD with ``-threads 8``
and read ``NUM_CORES=14`` for the router. The same command line gives the
same result. This is the first top that one make run takes from
synthesis through the ECO and the last rounds: runs F, G and H were
trials by hand on the pin buffer trial's route.

Stages
------

The stages up to global route repeat the pin buffer trial exactly (global
route: setup -105.2 ps at SS, TNS -6,944 ps, hold -20.3 ps at FF,
offsets 11.8 to 33.5 ps, as in that record), since no input of theirs has
changed since then.

.. csv-table::
   :header: "stage", "time", "figures"
   :widths: 22, 10, 68

   "floorplan to detailed placement", "3.6 min", "33,428 top cells after the tree stage"
   "clock tree", "14.5 min", "offsets 7.9 to 25.0 ps, ``clk`` skew 78.2 ps at SS, 60.0 ps at FF"
   "repair, test-mode hold", "6.6 min", "setup -18.7 ps at SS; hold buffers 7,239 (14.13% of the area)"
   "global route", "9.3 min", "setup -105.2 ps at SS, hold -20.3 ps at FF, offsets 11.8 to 33.5 ps, no antenna violation"
   "detailed route", "43.5 min", "7 passes (14,546, 1,410, 946, 20, 5, 5, 0 violations), every net routed"
   "ECO sessions", "9.3 min", "9 clock nets split, offsets 8.1 to 17.5 ps after the balance, 269 func and 130 test-mode hold cells"
   "ECO route", "47.0 min", "35,583 signal nets routed again, 2,416 untouched clock nets kept; 0 violations; setup -6.7 ps at SS (TNS -15.1), hold -7.3 ps at FF, offsets 3.0 to 26.0 ps"

The ECO's route left setup short at SS, which no session of the last
round repaired: the last round was written for run F's route, on which
setup was met. Its slew session now also resizes the cells of each path
short of 15 ps at SS, one size a step, timed on the extraction (commit
8a97567). On this build the slew edits alone took setup from -6.7 to
+2.5 ps, and the sizing took the worst endpoint to +5.1 ps; the four
other endpoints under 15 ps (spill link relay inputs from the tiles'
fill data) have no cell whose next size betters them by 0.5 ps.

.. csv-table::
   :header: "last round 1 session", "time", "figures"
   :widths: 22, 10, 68

   "``slew``", "146 s", "332 nets over 280 ps at SS, 0 left; 230 drivers resized, 53 buffers, 51 repeaters, 1 setup move; setup +5.1 ps at SS"
   "``hold_func``", "145 s", "hold -3.2 ps at FF before, 214 delay cells, +4.9 ps after (1 endpoint left under 5 ps)"
   "``hold_capture``", "69 s", "hold -25.2 ps at FF before, 14 delay cells, +5.0 ps after"
   "``hold_shift``", "54 s", "hold +5.5 ps at FF, no cell"

The round's route took 49 minutes (994 nets, 0 violations, no antenna
violation, every net routed): setup +5.1 ps at SS, hold +4.5 ps at FF in
``func``, offsets 3.2 to 27.5 ps (column 3 over the window at SS).

The flow's final timing of round 1 (``TOP_ROUTED=9_fix``, finish 134 s),
before the second round:

.. csv-table::
   :header: "mode, corner", "setup (ps)", "hold (ps)", "offsets (ps)", "skew, ``clk`` or phase 0 (ps)", "slew misses"
   :widths: 16, 12, 24, 16, 16, 16

   "func, SS", "+5.1", "-26.1 (``scan_en`` into SE pins, held in sign-off)", "3.2 to 27.5", "107.4", "24"
   "func, FF", "+210.0", "+1.0", "4.0 to 23.0", "79.4", "17"
   "shift, SS", "+155.5", "+7.2", "--", "89.7", "23"
   "shift, FF", "+490.3", "-19.4 (``scan_in[60]`` into ``u_tile6/scan_in[3]``)", "--", "50.4", "17"
   "capture, SS", "+140.8", "+14.6", "1.7 to 33.8", "103.2", "23"
   "capture, FF", "+478.4", "-19.4 (the same)", "4.0 to 29.1", "71.4", "17"

The worst slew misses are the spill link end's wire buffers, up to
722.7 ps at SS on ``net20678``: round 1 put a repeater on it whose second
half runs 99 µm by Manhattan distance, and the router took 299 µm for it
(105 µm of M2, 150 µm of M5) around the tiles, 8.4 kΩ and 56 fF in the
extraction. The session had estimated that half at the platform's
32 Ω/µm on its Steiner length. Round 2 reads this extraction and places
its repeaters in the channels at the corner of the path.

Second round
------------

.. csv-table::
   :header: "last round 2 session", "time", "figures"
   :widths: 22, 10, 68

   "``slew``", "119 s", "45 nets over 280 ps at SS (the spill link end's detoured halves first, up to 722.7 ps), 0 left; 9 drivers resized, 8 buffers, 28 repeaters placed at the corner of the path in the channels, 1 setup move; setup +5.1 ps at SS"
   "``hold_func``", "86 s", "hold +4.5 ps at FF before, 2 delay cells, +5.1 ps after"
   "``hold_capture``", "88 s", "hold -19.4 ps at FF before, 13 delay cells, two drivers resized ahead of them (tile scan inputs over 280 ps at SS), +5.1 ps after"
   "``hold_shift``", "64 s", "hold +5.1 ps at FF, no cell"
   "``route``", "51 min", "130 nets routed again, 0 violations, no antenna violation; setup +8.6 ps at SS, hold +4.3 ps at FF in ``func``; offsets 1.8 to 26.3 ps"

The flow's final timing shows no slew miss at any corner, setup +8.6 ps
at SS and, in ``shift`` and ``capture`` at FF, hold -21.3 ps on
``u_tile6/scan_in[4]``, which the capture session had left at +5.1 ps.

Sign-off
--------

``make own-chain-summaries`` (equal to the committed summaries), then
``signoff run signoff/tsu.toml --out build/signoff/tsu --record -j 10``
(signoff 1.6d, 30.6 min)::

   FAIL  electrical   19 of 20 items passed, 266 s
           fail pending/slew/*: nothing fails under the pending row tsu:electrical:slew/*: remove the row
   FAIL  slack        43 of 45 items passed, 269 s
           fail hold/shift/FF: -0.021257 ns (at least 0), scan_in[61] to u_tile6/scan_in[4]; 2 of 18444 endpoints miss, by 0.0254 ns in all
           fail hold/capture/FF: -0.021256 ns (at least 0), scan_in[61] to u_tile6/scan_in[4]; 4 of 18459 endpoints miss, by 0.03113 ns in all
   FAIL  ir           1 of 2 items passed, 468 s
           fail drop/VSS: 2.0064 % (at most 1.9), 14 mV at clkbuf_split_11 (106.704, 154.71)
   PASS  clocks       18 of 18 items passed, 1499 s
   PASS  drc          3 of 3 items passed, 1829 s
   SIGNOFF FAIL tsu (not signed off): 27 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, faults, record

Setup passes in every mode and corner (+8.6 ps at SS), slew passes at
every corner, and clock-pin slew is 35.2 ps at TT. The scan shift
configuration (``--only bench,power,ir``) passes with 1.07% at 39.66 mW.

The hold miss is the route's: the endpoint's net runs about 300 µm from
the west edge port, and the capture session's delay cell renamed its pin,
so the route laid it again. The IR drop is local. The two worst
instances are clock buffers side by side at the east end of a row segment
that stops at column 1's tile, ``clkbuf_split_11`` (added by the ECO's
split of a top clock net) and ``clkbuf_3_4__f_top_clk_column1_regs``;
the next worst are that row's end cap and fill cells. Runs F to H carried
the pin buffer trial's splits and read 1.75%.

Own checks on the make build: hold buffers 15.11% of the cell area (FAIL,
18.35% on run H); flat timing at SS in ``func`` fails on ``clk`` skew
(114.8 ps) and on the offsets of columns 1 and 3 (25.4 and 31.5 ps),
with setup and hold met there. The offsets were set by the ECO's balance
on placement estimates of the split clock nets and moved in its route;
runs F to H had a second ECO round that set them again by resizing on
the routed clock nets, which this recipe does not run.

Third round
-----------

The second round's one class of miss was hold at the tile scan inputs,
which its route had moved. The third round (``TOP_FIX_ROUND=3``, commit
5743131) takes a delay cell beside a tile input to 25 ps over zero in the
test modes, so that the route of the net that reached the pin can move
it without a miss; other endpoints keep the 5 ps margin. It ran by hand
with the command lines of make (``flow/tsu/eco_fix.tcl`` changed, so make
would have run the first two rounds again), and so did its finish, final
timing, picture and chain summaries.

.. csv-table::
   :header: "last round 3 session", "time", "figures"
   :widths: 22, 10, 68

   "``slew``", "83 s", "3 nets over 280 ps at SS, 0 left; 2 drivers resized, 1 repeater; setup +8.6 ps at SS"
   "``hold_func``", "74 s", "hold +4.3 ps at FF before, 2 delay cells, +5.1 ps after"
   "``hold_capture``", "103 s", "hold -21.3 ps at FF before, 4 delay cells stepped up 6 times; ``u_tile6/scan_in[4]`` left at +15.1 ps, its second delay cell stopped by EST-0104"
   "``hold_shift``", "55 s", "hold +5.1 ps at FF, no cell"
   "``route``", "55 min", "18 nets routed again, 0 violations, no antenna violation; setup +7.9 ps at SS, hold +5.0 ps at FF in ``func``"

Flow's final timing: setup +7.9 ps at SS, hold at FF +0.8 ps in ``func``,
+4.2 ps in ``shift`` and +5.1 ps in ``capture``, no slew miss at any
corner, offsets 1.8 to 26.3 ps at SS. The chain summaries traced on the
final database equal the committed ones.

Sign-off of the third round: ``signoff run signoff/tsu.toml --out
build/signoff/tsu --record -j 14`` (19.7 min)::

   PASS  electrical   19 of 19 items passed, 241 s
   FAIL  slack        45 of 46 items passed, 243 s
           fail pending/hold/*: nothing fails under the pending row tsu:slack:hold/*: remove the row
   OPEN  ir           1 of 2 items passed, 400 s
           fail drop/VSS: 2.0064 % (at most 1.9), 14 mV at clkbuf_split_11 (106.704, 154.71) [open: ...]
   PASS  drc          3 of 3 items passed, 1087 s
   PASS  clocks       18 of 18 items passed, 1168 s
   SIGNOFF FAIL tsu (not signed off): 28 passed; failed: slack; open: ir; not applicable: frozen, antenna, faults, record

Setup (+7.9 ps at SS) and hold (+5.1 ps at FF) pass in every mode and
corner, and slew at every pin; the slack check failed only on the
pending hold row, which this record's commit removes. With the row
removed, ``signoff run --only slack`` on the same build (2.1 min) gives
``PASS  slack        45 of 45 items passed``.

IR drop on VSS is the one open item of sign-off (the pending row above),
unchanged by the round.

============================  ==============  ==============  ==============
figure (sign-off)             round 2         round 3         run G (by hand)
============================  ==============  ==============  ==============
setup at SS                   +8.6 ps         +7.9 ps         +8.3 ps
hold at FF                    -21.3 ps        +5.1 ps         -0.6 ps
slew pins over 320 ps (SS)    0               0               30
IR drop, VSS (virus)          2.01%           2.01%           1.75%
power (virus)                 41.71 mW        41.71 mW        41.80 mW
cell area                     5,318.4 µm²     5,319.0 µm²     5,515.0 µm²
checks passed                 27              28              28
============================  ==============  ==============  ==============

Hold-buffer area on the third round's final database: 15.11% (FAIL, as
on the second). Flat timing on its sign-off netlists and
parasitics (``make own-flat-timing``, 6 threads) fails in all six runs,
within 0.1 ps of the second round: ``clk`` skew 114.9 ps at SS, phase 0
105.9 ps at SS in ``shift`` and ``capture``, offsets of column 1 25.5 ps
and column 3 31.5 ps at SS in ``func`` (38.5 ps in ``capture``), hold
-7.6 ps at FF in ``func`` and -20.0 ps at FF in the test modes, seen
only flat.
Notes
-----

- A ``make own-chain-summaries`` without the thread settings found every
  stamp from placement on changed (the stamps hash ``TOP_CORES``) and ran
  placement to global route again at 6 threads, overwriting those
  databases, before it was stopped in the detailed route. Their step
  figures equal the 8-thread run's line for line. The stamps were written
  again for the build's command line, and the ECO stamp, which hashes the
  detailed route's stamp, matched without change. Every own check or
  sign-off target that depends on ``build/tsu/final.odb`` must be given
  the same settings as the build.
- Two runs were stopped by hand and started again after a change to the
  last round: its first slew session (setup sizing added), and round 2's
  first slew session (so that round 1 could be finished and measured
  first).
