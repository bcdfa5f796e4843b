Top ECO, last rounds by explicit edits
======================================

Run F (run record "Top ECO, second round on the trial's route") left two
classes open at sign-off: hold at FF in ``capture`` on six request skid
inputs (-7.4 ps) and 118 slew misses at SS. Both come from the resizer
taking its edits on placement estimates of the nets that it edits or
tries: the six hold endpoints read as met in its session, and the long
nets over the slew limit read far faster than their routes. The nets over
the limit were laid by the router on M2 to M5 with detours: the wire
buffer net ``net10478`` reads 8.2 kΩ and 57 fF between pins 94 µm apart
(``wire10478`` to ``wire10477``), about 2.7 times the resistance of its
placement estimate.

The last rounds (``flow/tsu/eco_fix.tcl``) therefore edit by explicit
commands, timed on the extraction of the routed ECO, in one session a mode
and corner:

- ``slew`` (``func``, SS): every net with a pin over 280 ps (40 ps inside
  the kit's 320 ps limit). A driver whose own output is over 224 ps is
  resized up to three sizes up its family (the net keeps its wire and
  its extraction). A tile output or a hold cell gets a BUFx6f beside it
  (``insert_buffer -net``), and the long net keeps its extraction with the
  buffer's output in the driver's place. A net that is still slow at its
  far end gets a repeater between the driver and its slow loads, and both
  halves are timed on placement estimates.
- ``hold_func``, ``hold_capture``, ``hold_shift`` (FF): every endpoint
  under 5 ps of hold gets a delay cell beside its pin (HB1 to HB4, stepped
  up by ``replace_cell`` while it is short), unless the setup slack at SS
  in ``func``, recorded by the ``slew`` session, leaves too little room.
  The net that reached the pin keeps its extraction, ending at the delay
  cell's input.
- ``route``: only the nets that the round touched lose their wires; every
  other wire stays as routed, and the detailed router routes the touched
  nets from the round's incremental global routes. It stops on any router
  marker, antenna violation or open net, and extracts.

Where a cell goes beside a pin, ``flow/common/spef_filter.py --renames``
writes the new cell's pin into the extraction in the old one's place.

Runs
----

.. csv-table::
   :header: "run", "directory", "commit", "what it is"
   :widths: 8, 16, 14, 62

   "G", "build/tsu_r11", "3632c42", "round 1 on run F's ``9_eco.odb`` and ``9_eco.spef`` (``build/tsu_r10``), repeaters halfway on the straight line between driver and loads, tile inputs not counted; finish, final timing and sign-off in ``build/tsu_r11``"
   "H, tile inputs", "build/tsu_r11", "3109a98", "round 2 on G's ``9_fix``, repeaters halfway along an L-shaped path off the tiles, tile inputs counted, two passes in the slew session; stopped in its slew session's incremental global route"
   "H", "build/tsu_r11 (round 2), build/tsu_r12 (finish)", "20a4cd6", "as H, tile inputs, with ``TOP_FIX_TILE_INPUTS=0``; finish, final timing and sign-off in ``build/tsu_r12``"

Both ran by hand with the command lines that ``make -n top-eco`` prints
(``TOP_FIX_ROUND`` and ``TOP_FIX_SESSION`` as there), at 8 threads for the
edit sessions and 12 (G) or 14 (H) for the route, H's niced beside other work. They are trials on run
F's database, which is itself a trial (see its record), not a make build
from synthesis.

Run G, round 1
--------------

Session figures (the session's own timing: extraction, with the renamed
pins and the estimated nets):

.. csv-table::
   :header: "session", "time", "figure"
   :widths: 18, 10, 72

   "``slew``", "7 min", "302 nets with a cell pin over 280 ps at SS; 218 drivers resized, 36 buffers beside tile outputs and hold cells, 49 repeaters; 1 net left over 280 ps (280.4 ps); setup at SS +9.1 ps before and after"
   "``hold_func``", "61 s", "hold +5.5 ps at FF, no cell"
   "``hold_capture``", "87 s", "hold -26.6 ps at FF before (the slew edits took delay off the request skid inputs), 15 delay cells, 4 of them stepped up; +5.1 ps after"
   "``hold_shift``", "62 s", "hold +5.1 ps at FF, no cell"
   "``route``", "57 min", "642 nets rerouted, every other wire kept; router violations 8,718 after its first pass, 195 after the second, 0 after the third; no antenna violation, every net routed; setup +12.0 ps at SS, hold +12.3 ps at SS and +4.5 ps at FF in ``func`` on the new extraction"

The ``route`` session stopped after it had saved ``9_fix.odb`` and
extracted ``9_fix.spef``, in its last reports: it asked for the clock pin
slew at TT with only SS and FF loaded. The session now loads TT too; the
database and extraction were used as saved.

Flow's final timing of run G (finish stage 128 s, tiles by their views,
one session a mode and corner):

.. csv-table::
   :header: "mode, corner", "setup (ps)", "hold (ps)", "offsets (ps)", "skew, ``clk`` or phase 0 (ps)"
   :widths: 20, 15, 25, 20, 20

   "func, SS", "+22.9", "-32.2 (``scan_en`` into SE pins, held by case analysis in sign-off)", "7.2 to 20.3", "95.8"
   "func, FF", "+199.0", "+2.6", "10.6 to 18.4", "73.1"
   "shift, SS", "+147.3", "+19.2", "--", "85.6"
   "shift, FF", "+485.3", "-0.6 (``scan_in[60]`` into ``u_tile6/scan_in[3]``)", "--", "54.4"
   "capture, SS", "+142.0", "+12.3", "9.9 to 20.1", "90.9"
   "capture, FF", "+479.9", "-0.6 (the same)", "9.0 to 21.6", "62.3"

Top cells 36,208, 5,515.0 µm² (flow's count); hold buffers by the flow's
count 8,175, 15.10% of the area.

Sign-off of run G: ``signoff run signoff/tsu.toml --out build/so_g
--record -j 10`` (signoff 1.6d, 25.5 min; ``build/tsu`` linked to
``build/tsu_r11``): SIGNOFF OPEN, 28 passed; open: slack and electrical.
Setup passes in every mode and corner (+8.3 ps at SS, ``req1_ready`` into
a request skid's clock gate enable), hold passes in ``func`` at every
corner (+4.5 ps at FF) and in every mode at SS and TT; routing, DRC, LVS,
clocks, IR drop (41.80 mW) and the netlist checks pass. The lines that
decided::

   OPEN  slack        hold/shift/FF: -0.000595 ns, scan_in[60] to u_tile6/scan_in[3]; 1 of 18444 endpoints miss
   OPEN  slack        hold/capture/FF: -0.000595 ns, scan_in[60] to u_tile6/scan_in[3]; 1 of 18459 endpoints miss
   OPEN  electrical   slew/func/SS: 30 pins over; worst u_spill_arbiter/u_spill_link_end/wire9920/A 0.6032 ns (at most 0.32)

Slew misses at SS went from 118 to 30 (26 at TT, 25 at FF). Every one
left is a long wire whose far end is slow behind a fast driver: the
report names the inputs of 16 wire buffers (most of them the spill link
end's), 13 of round 1's repeaters and two delay cells. The
repeaters went halfway on the straight line between driver and loads,
which often lies over a tile; the legalizer then moved them into the
nearest channel, beside one end of the wire. ``fix_repeat_3`` on
``u_spill_link_end/net9925`` went 26 µm west, 48 µm of wire from its
driver, and left 95 µm to its load (``wire9924``), now 8.0 kΩ and
49.5 fF, 0.583 ns at SS.

Tile inputs: 666 tile input pins are over 320 ps at SS on G's ``9_fix``
(64 ring data inputs from the neighbouring tile, up to 874 ps on
``u_tile5/ring_in_data[11]``; 196 fill data, 196 node pointer and 112 node
key inputs, and the rest). The tile's views carry no slew limit on their
inputs, and sign-off checks none there, but inside the tile each input
reaches cell inputs whose limit is the kit's 320 ps, and the tile was
signed off with its inputs driven by a BUFx2. Found by a probe of the
slew at every tile input (own script, not committed); round 2 counts them.

Own checks on run G
-------------------

Flat timing (``scripts/flat_timing.tcl`` on G's sign-off netlists and
parasitics and the signed-off tile's, 2 threads a session, ``build/own_g``):

.. csv-table::
   :header: "mode, corner", "setup (ps)", "hold (ps)", "skew, ``clk`` or phase 0 (ps)", "offsets (ps)", "verdict"
   :widths: 16, 12, 26, 16, 14, 16

   "func, SS", "+21.0", "+12.0", "101.0", "10.7 to 23.9", "FAIL (skew)"
   "func, FF", "pass", "-5.4", "78.2", "13.9 to 21.8", "FAIL (hold)"
   "shift, SS", "+150.3", "-10.0 (inside the tiles)", "95.4", "--", "FAIL (hold)"
   "shift, FF", "pass", "-16.9 (inside the tiles)", "66.3", "--", "FAIL (hold)"
   "capture, SS", "+153.3", "-10.0 (inside the tiles)", "95.4", "14.0 to 24.4", "FAIL (hold)"
   "capture, FF", "pass", "-16.9 (inside the tiles)", "66.3", "11.7 to 26.0", "FAIL (hold, column 3 offset)"

As on run F, the test-mode hold misses are inside the tiles, on
``u_ring_slave/node_count_copy`` of every tile, and seen only flat. The
``clk`` skew at SS (101.0 ps, 103.2 on F) and column 3's ``capture``
offset at FF (26.0 ps, 21.5 on F) are each about 1 ps over. The round
resized no clock buffer, but its slew session resized a few registers and
a lockup latch that drove slow nets, and their clock nets were routed
again with the rest of the touched nets; which of these moved the
arrivals is not traced.

Chain summaries (``make own-chain-summaries`` on G's final database, 17
min beside a route): equal to the committed ones in every phase (73
chains, 64 lockup latches).

Hold-buffer area (``make own-hold-buffers-top`` on G's final database):
FAIL, 18.35% of the cell area (9,937 hold buffers, 9,865 of them HB4), limit
8%.

Run H, round 2
--------------

With the tile inputs counted (H, tile inputs), the slew session found
858 nets over 280 ps at SS, resized 367 drivers and added 73 buffers and
688 repeaters in two passes, and left 1 net over on its own timing; the
legalizer moved the repeaters 13,381 µm in all (52.4 µm at most). The
incremental global route of the round's nets (about 2,000 touched) had
not ended after 40 minutes, and the run was stopped, since its route and
sign-off could no longer end in the time at hand. The 666 tile inputs
over 320 ps stay open.

Run H left the tile inputs out (``TOP_FIX_TILE_INPUTS=0``):

.. csv-table::
   :header: "session", "time", "figure"
   :widths: 18, 10, 72

   "``slew``", "92 s", "55 nets over 280 ps at SS in the first pass (G's 30 cell pins over 320 ps among them), 0 in the second; 12 drivers resized, 5 buffers, 38 repeaters (moved 1,128 µm in all by the legalizer, 52.4 µm at most); setup +8.3 ps at SS before and after"
   "``hold_func``", "92 s", "hold +4.5 ps at FF before, 6 delay cells, +5.3 ps after"
   "``hold_capture``", "91 s", "hold -1.6 ps at FF before, 14 delay cells, +5.3 ps after"
   "``hold_shift``", "66 s", "hold +5.3 ps at FF, no cell"
   "``route``", "54 min", "158 nets rerouted, every other wire kept; router violations 43, 19 and 0 over its last passes; no antenna violation, every net routed; setup +9.5 ps at SS, hold +10.9 ps at SS and +4.3 ps at FF in ``func``; offsets 6.3 to 20.3 ps"

Flow's final timing of run H (finish stage 120 s):

.. csv-table::
   :header: "mode, corner", "setup (ps)", "hold (ps)", "slew misses"
   :widths: 20, 20, 40, 20

   "func, SS", "+19.0", "-32.5 (``scan_en`` into SE pins, held by case analysis in sign-off)", "1"
   "func, FF", "+199.6", "+2.6", "0"
   "shift, SS", "+147.5", "+19.6", "1"
   "shift, FF", "+485.3", "+4.7", "0"
   "capture, SS", "+146.0", "+10.9", "1"
   "capture, FF", "+482.7", "+4.1", "0"

The one slew miss is the input of a delay cell that the ``capture``
session put beside ``u_tile6/scan_in[3]`` (``fix2_hold_capture_1``,
330.4 ps at SS): the net already reached the tile pin that slowly, which
the slew session, with the tile inputs left out, did not count; the
delay cell's input counts. ``func`` offsets 6.3 to 20.3 ps at SS and 7.3
to 20.8 ps at FF in ``capture``; ``clk`` skew 96.9 ps at SS. Top cells
36,271, 5,522.6 µm² (flow's count).

Own checks on run H (``build/own_h``), as on G: flat timing fails on
``clk`` skew at SS (102.0 ps), column 3's ``capture`` offset at FF
(25.0 ps, over the limit in its last digits) and hold (-5.4 ps at FF in
``func``; -10.0 ps at SS and -16.9 ps at FF inside the tiles in ``shift``
and ``capture``); the other offsets are 9.8 to 23.8 ps and phase 0's skew
97.9 ps at SS. Hold-buffer area: FAIL, 18.35% (9,957 hold buffers).

Sign-off of run H
-----------------

A first ``signoff run signoff/tsu.toml`` on run H (without ``--record``)
was stopped by hand before its end. Of the checks that had reported,
``slack`` failed only on the pending hold row, which no longer matched a
miss (hold met in every mode and corner), and ``electrical`` on the one
slew pin at SS named above; the rest that had reported passed. The hold
row was taken out of ``signoff/pending`` and the run was started again
with ``--record``. The machine was shut down during that run, and
``build/``, with run H's databases and both sign-off folders, was lost.
Run H therefore has no recorded sign-off and no row of its own in
``runs/signoff.csv``; the figures above are the flow's and the own
checks', read before the loss.
