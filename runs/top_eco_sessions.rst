Top ECO in sessions, clock wires kept
=====================================

A new timing ECO on the routed pin buffer trial (run record "Top clock
tree, pin buffers"): the same detailed route (``build/tsu_r4/7_route``,
0 markers) and its extraction, with the ECO stage changed where the
trial's ECO lost its figures. Everything ran at 6 threads, signoff 1.6d.

Causes found on the trial's ECO
-------------------------------

- **The last route rerouted the clock nets.** Column 0's tile ``clk``
  pins moved from 303.8 to 340.9 ps at SS. The last session now keeps the
  wires of every clock net that no session touched (commit 98001ae).
- **The balance ran ahead of the clock net splits.** The ``func`` session
  set the offsets, then split nine top clock nets over the clock slew
  target (up to 200 ps at TT), which brought their registers forward:
  column 0's offset was 8.1 ps at SS on the balance and -22.8 ps on the
  final extraction.
- **The first session timed its own edits without wires.** It read the
  extraction alone, so every net that its repairs made or changed had no
  parasitics (EST-0027, wire load models). The later sessions estimated
  them from placement, and saw the tiles up to 50 ps late in ``capture``:
  the capture session then added 1,368 (trial) and 1,686 (first run
  here) hold cells for an offset that the final route did not have.
  Loading the same database both ways, in ``func`` at SS: offsets -54.4 to
  -15.3 ps with the split nets estimated, against -4.9 to 23.5 ps in the
  session that made them.
- **Not the phase trunks.** On the trial's final database each phase
  meets phase 0 at its column's muxes within 10 ps (phase 1 +9.9 ps at SS
  and +8.0 at FF, phase 2 +6.5 and +4.6, phase 3 -5.3 and -6.3), and the
  ``capture`` offsets span -24.5 to 26.1 ps at SS against -22.8 to 25.0
  in ``func``;
  the trial's record blamed the phase trunks' M2 for the capture offsets,
  which the estimates above explain instead.
- **Resized clock nets were estimated.** The legs and pin buffers that
  the balance resizes keep their pins and their wires; they now keep their
  extraction in later sessions (the ``.estimated`` list).
- **The resizer stops with EST-0104 after other edits in one session**
  when the untouched nets carry the extraction over placement estimates
  (``insert_buffer`` and ``repair_timing -setup`` both). On a session
  opened afresh, ``repair_timing -setup`` with every move runs.
- **Hold cells on the input ports cost setup.** The trial's worst setup
  paths (``fill_valid``, ``req*_ready`` into clock gate enables) ran
  through one or two HB4 cells on the port's own net, about 100 ps each.

The ECO stage now
-----------------

``flow/tsu/eco.tcl`` (commits cf9b7a2, c145256, adb57af):

1. ``func_split``: slew, capacitance and fanout repair, the clock net
   splits, and a buffer chain on ``scan_mode`` beside each clock mux
   group (its unbuffered 304 µm net gave the trial's 209 slew misses).
2. ``func_clock``, opened afresh with the edited nets on placement
   estimates: the boundary offsets by resizing the legs, pin buffers and a
   chain cell, and, where a column's top registers stay early with the
   fastest legs, BUFx12 cells after the column's top mux (odb edits, since
   ``insert_buffer`` stops with EST-0104), the last one sized for the
   widest margin; then delay cells on input paths short of setup are
   taken out.
3. ``func``: setup repair with every move, then hold.
4. ``shift_fast``, ``shift_slow``, ``capture_fast``, ``capture_slow``, as
   before; the last route keeps untouched clock nets' wires.

Two runs were made side by side: run A (commit c145256: setup by sizing
only, hold cells within one bin of their place) in ``build/tsu_r4``, and
run C (commit adb57af: setup with every move, hold cells within three
bins, the last added buffer sized) in ``build/tsu_r6``, both from the same
``func_split`` result.

Sessions (flow's figures, before the route)
-------------------------------------------

.. csv-table::
   :header: "session", "run A", "run C"
   :widths: 24, 38, 38

   "func_clock: offsets before, SS", "-54.4 to -15.3", "same"
   "func_clock: after the balance, SS / FF", "col 0 19.8 / 8.2, col 1 30.3 / 5.8, col 2 18.7 / 0.7, col 3 24.3 / 6.5", "col 0 17.5 / 6.7, col 1 22.5 / 1.0, col 2 20.8 / 1.3, col 3 20.3 / 4.5"
   "top delay buffers added", "3, 3, 1, 1", "3, 3, 1, 1 (last sized)"
   "func: setup at SS after repair", "-10.7 (sizing only)", "-8.6"
   "func: hold cells, endpoints left short", "262, 29", "259, 0"
   "shift_fast: hold cells, short", "76, 2", "71, 0"
   "capture_fast: offsets before, FF", "-2.0 to 16.2", "-6.4 to 14.1"
   "capture_fast: hold cells, short", "534, 94 (52 without room)", "721, 0"
   "capture_slow: offsets before, SS", "19.2 to 35.2", "13.4 to 31.8"
   "hold buffers (flow's count)", "--", "7,679, 14.64% of the area"

On the trial's ECO the capture session had added 1,368 hold cells. The
setup miss left in ``func`` is the ``fill_valid`` input into the clock
gate of ``u_fill_link_end``'s buffer 3 (-9.1 ps on the resizer's last
line): its port budget counts from the mean arrival of the top's
registers, which the added top delay buffers moved later, while the gate's
own clock pin sits near the top of its branch.

Run C after its route
---------------------

The last session destroyed the wires of 36,241 nets and kept those of
2,411 untouched clock nets; the detailed route ended with 0 router
violations, no antenna violation and every net routed (started 18:20,
finished with the finish stage and final timing at 20:11, beside run A's
route for its first hour; run A was stopped in its route's second pass, as
run C's sessions were better in every row above).

Final timing (flow's ``final_timing`` stage on the finish stage's
extraction, tiles by their views):

.. csv-table::
   :header: "mode, corner", "setup (ps)", "hold (ps)", "offsets (ps)", "skew, ``clk`` or phase 0 (ps)"
   :widths: 20, 20, 15, 25, 20

   "func, SS", "-180.5 (TNS -820.0)", "-52.3", "68.3 to 103.7", "181.0"
   "func, FF", "+169.1", "-46.0", "31.7 to 58.1", "104.7"
   "shift, SS", "+75.4", "+20.9", "--", "158.5"
   "shift, FF", "+466.6", "+4.9", "--", "99.5"
   "capture, SS", "+86.4", "-78.1", "67.9 to 94.8", "180.2"
   "capture, FF", "+440.4", "-61.8", "30.4 to 51.7", "103.9"

The top's registers came 60 to 80 ps later than the sessions had them:
column 0's mean arrival at SS was 511.8 ps in ``func_clock`` before the
balance, 574.1 ps after its three added buffers (the ``func`` session's
fresh load), and 638.7 ps on the final extraction, while its tile pins stayed at 302 to 305 ps throughout.
The nets that the split session made or cut (13 split buffers, which the
legalizer moved up to 41.4 µm from their loads) reach clock gates and
registers, and the route gives such nets the signal layers; their
placement estimates read far faster than their routes. Every figure that
the balance set on them was lost: setup -180.5 ps at SS from the tiles
into the late top registers, hold -52.3 ps at SS and -78.1 ps in capture
the other way. The shift sessions, whose phase trees the splits did not
touch, end with hold met at both corners.

Conclusion: the clock ECO can hold its figures only where it resizes cells
whose nets keep their pins and their extraction. The clock net splits must
move to the tree stage, ahead of the route, so that the ECO's balance
reads every clock net from the extraction; until then this ECO is worse
than the trial's (run record "Top clock tree, pin buffers"), which stays
the best routed top. The changes that did hold are kept: the ``scan_mode``
buffer chain, the estimated list that keeps resized clock nets on their
extraction, hold cells within three bins, and setup repair in a session
of its own.

Sign-off of run C
-----------------

``signoff run signoff/tsu.toml --out build/so_c/tsu -j 14`` (signoff
1.6d) on run C's final database, GDS and netlist, with the tile of "Tile
rebuilt by make": SIGNOFF FAIL, 19 passed, 1,175 s. The lines that
decided::

   ERROR gatesim      error final/build: yosys exited with 1: final.v:39905: ERROR: Cannot add cell `\column0_top_delay_eco0' because a signal with the same name was already created
   ERROR rtl, structure, crossings, equiv, power, ir   (the same netlist read)
   FAIL  parasitics   fail SS: 12 of 38606 loaded nets have no or partial parasitics (unrouted or open?): scan_mode_chain0, scan_mode_chain1, scan_mode_chain2, scan_mode_chain3, column0_top_delay_eco0 and 7 more
   FAIL  electrical   fail slew/func/SS: 231 pins over; worst u_request_merge/gen_tile[6].u_request_skid/_172_/A2 1.525 ns (at most 0.32)
   FAIL  electrical   fail capacitance/func/SS: 1 pins over; worst hold20572/Y 56.76 fF (at most 23.04)
   FAIL  slack        fail setup/func/SS: -0.1805 ns (at least 0), u_tile6/req_ptr[31] to u_request_merge/gen_tile[6].u_request_skid/skid_data[31]$_DFF_P_/D; 37 of 18391 endpoints miss
   FAIL  slack        fail hold/capture/SS: -0.07806 ns (at least 0), u_tile2/spill_data[62] to u_spill_arbiter/gen_row[0].gen_column[1].u_spill_chain_stage/gen_flit[1].low_stored[62]$_DFF_P_/D; 316 of 18459 endpoints miss
   FAIL  clocks       fail port_skew/func/SS/clk: 0.051586 ns (at most 0.05), u_request_merge/gen_tile[5].u_request_skid/in_ready$_SDFF_PN0_/CLK at 0.5918, mean 0.6434; 2 of 4129 port registers over

DRC (0 violations), LVS, routing, the grid, exceptions, constrained and sdc
pass. Three causes are in this ECO's code:

- The ``scan_mode`` chain buffers and the added top delay buffers took the
  same names as their nets, which a Verilog netlist cannot hold: the
  netlist read failed in every check that reads it, and the 12 nets lost
  their parasitics. Fixed in commit 983925d (nets named ``*_net``), not
  rerun.
- Hold cells allowed three bins from their place: the legalizer moved them
  up to 31.1 µm (14.7 µm in run A, within one bin), and 37 hold cells and 27 wire buffers drive nets
  over the slew limit, the worst the ``u_request_skid`` of tile 6 at
  1.525 ns (the trial: 209 misses, all on ``scan_mode``).
- The top muxes' select inverters (``u_clk_mux_top/u_select_inv``,
  ``u_ring_clk_mux_top/u_select_inv``) drive the A1 pins of all four top
  muxes across 300 µm: 10 of the slew misses, up to 0.885 ns. The
  ``scan_mode`` chain mended the B1 pins only. The same chain now drives
  these two nets (commit fa66570); its hookup was read back on the trial's
  routed database, and it has not been run through the flow.

The setup and hold misses follow from the offsets above.

Next: the splits at the tree stage
----------------------------------

With placement estimates at the tree stage, the pin buffer trial's tree
(``build/tsu_r4/6_cts``) already shows the nets that the ECO split after
the route: 26 clock gate pins over 54 ps at TT, up to 204.3 ps on
``clknet_1_1_0_top_clk``. The tree stage now splits every top clock net
over the target at SS right after the tree is built, ahead of the lift
and the column balance (commit ac17978, reverted in f1ef675). A trial from the trial's
placement (``build/tsu_r7``, the tree stage and the stages after it run by
their make recipes at 6 threads):

.. csv-table::
   :header: "figure (tree stage)", "pin buffer trial", "splits at the tree stage"
   :widths: 40, 30, 30

   "clock nets split", "--", "43"
   "offsets, SS (ps)", "7.9 to 25.0", "5.3 to 18.6"
   "offsets, FF (ps)", "--", "7.1 to 14.2"
   "skew through the hierarchy, ``clk``, SS / FF (ps)", "78.2 / 60.0", "75.0 / 59.3"
   "hold buffers after the hold stages (flow's count)", "14.13%", "13.88%"
   "global route: overflow", "0", "0"
   "global route: setup at SS (ps), TNS", "-105.2, -6,944", "-124.5, -8,929"
   "global route: hold at FF (ps)", "-20.3", "-45.3"
   "global route: tile ``clk`` pins, SS (ps)", "297.2 to 305.9", "364.9 to 371.5"
   "global route: tile ``ring_clk`` pins, SS (ps)", "276.0 to 288.8", "287.6 to 298.0"
   "global route: offsets (ps)", "11.8 to 33.5", "18.7 to 52.2"

The tree stage improved on every row, and the global route lost it: the
tile ``clk`` pins came 65 to 75 ps after the ``ring_clk`` pins, which the
tree stage had equal, as the third structure's legs did when they ran on
M3. The legs' guides are on M7 in both (99 to 100 µm each); the ``clk``
trunk's root net, from the port to the first BUFx16f, has 117 µm of M2
guides here against 29 µm on the trial, while the ``ring_clk`` root runs on
M4. Why the router puts the root on M2 when the clock layer range is M6 to
M7 is the question already open from the trial; the split was reverted
and the flow keeps the trial's tree stage until that root is held to the
clock layers.
