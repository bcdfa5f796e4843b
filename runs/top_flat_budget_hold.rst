Top hold over the flat port budget
==================================

The layout of record (make build of 884186d, ``TOP_ROUTED=9_mend``, run
record "Top with the mend round") gives SIGNOFF PASS, but the project's
own flat timing misses hold at FF in ``shift`` and ``capture``, by more
than before the link-end repairs. This record gives that check's figures,
their causes, the change to the mend round (600ac57) and its trial on the
top rebuilt from synthesis on this machine. The new mend round has not
yet run on a routed top: no layout, sign-off or own check of it exists.

Before the change
-----------------

Own flat timing at FF on the layout of record (``make own-checks``,
``runs/reports/tsu_mend_own_checks.txt``), against the make build of
5d0acb2, before the link-end repairs (run record "Top with the closing
run's causes fixed"):

.. csv-table::
   :header: "hold at FF", "884186d, layout of record", "5d0acb2, before the repairs"
   :widths: 20, 40, 40

   "``shift``", "**FAIL** worst -6.2 ps, total -11.9 ps (3 endpoints)", "pass, +3.4 ps"
   "``capture``", "**FAIL** worst -6.2 ps, total -63.3 ps", "**FAIL** worst -3.7 ps, total -36.2 ps"
   "``func``", "pass, +3.3 ps", "+3.4 ps"

Sign-off on the same layout reads hold +2.7 ps at FF in ``capture`` and
+3.3 ps in ``shift``.

Causes
------

.. csv-table::
   :header: "miss", "cause"
   :widths: 25, 75

   "input paths (``req7_ready``, ``req6_ready``, ``spill_credit``)", "Both checks count a port budget from the mean clock arrival at the registers of the port's clock (integration notes, ""Port budgets""). Sign-off, which reads the tiles as views, averages over the top's own registers; flat timing over every register of the block, 46,504 of its 53,623 in the tiles, whose clocks stand 10 to 20 ps earlier than the top's (the boundary offsets). The flat budget therefore starts earlier, and the input arrives earlier: 12.1 ps on ``req7_ready`` (450.6 against 462.7 ps at the port). The mend round held these paths to 5 ps over sign-off's budget, which leaves them under zero flat."
   "tile outputs in ``capture``", "Tile 3's ``req_ptr[3]`` into its request skid reads -4.1 ps flat and +2.7 ps at sign-off: 6.8 ps between the tile's own clock tree and its view. The mend round held tile outputs to 5 ps, tile inputs to 10 ps."

The change
----------

- ``flow/tsu_tile/registers.tcl`` (``make build/tsu_tile/registers.txt``)
  counts the registers behind each tile clock pin and their mean clock
  latency from the pin at each corner, on the extracted tile, as the port
  budgets count them, with the clock pins undriven as in the views. On
  the tile rebuilt here: ``clk`` 5,813 registers at 246.4, 181.0 and
  143.0 ps (SS, TT, FF), ``ring_clk`` 73 at 298.4, 219.5 and 172.4 ps.
  The midpoints of the views' clock tree paths are 250.0, 187.0 and
  150.2 ps for ``clk``: the view overstates the mean at FF by 7.2 ps.
- The mend round's hold sessions (``flow/tsu/eco_mend.tcl``) estimate,
  for each budget clock of the mode and each corner, how much earlier the
  flat budget starts: the tiles' registers at their clock pin's arrival
  plus that latency, weighed by count, against the top's registers. Every
  endpoint behind an input is held to its margin plus the largest shift
  of the session's corners; every endpoint behind a tile output in the
  test modes to the tile margin, 10 ps.
- The starts are found by their own worst hold slack and their endpoints
  in their fan-out, each at its worst slack over all its paths. Asking the
  timer for the paths from the 3,457 inputs (``-from``) had not ended
  after 15 minutes at one corner; the fan-out search takes 7 to 10 s.
- The mend stamp hashes ``registers.txt``; the clock tree and ECO stamps
  now wait for the tile views that they hash (6ff346d), which a clean
  build of the top alone had stopped on.

Trial on the rebuilt top
------------------------

The build folder of the layout of record was lost with the machine. The
top was rebuilt by ``make build/tsu/9_fix.odb NUM_CORES=6 TOP_CORES=8
TOP_ROUTE_CORES=14`` from the sources of 5fcb3f1 (6ff346d's Makefile
fix applied by hand after the first try stopped at the clock tree). Its
global route repeats the make build of 568ed84 to the tenth of a ps:
setup -94.8 ps, TNS -4,191.2 ps, hold -57.4 ps at FF, 0 overflow, 5,394.5 um2 of top cells.

The hold procedures of the new mend round, run by a scratch script on the
rebuild's clock tree stage (``6_cts.odb``, placement parasitics; not the
mend's input, which is the routed last round):

.. csv-table::
   :header: "mode, corners", "flat budget earlier by", "endpoints under their margin", "of them behind an input"
   :widths: 20, 40, 20, 20

   "``func``, SS and FF", "``clk`` 16.1 ps at SS, 14.6 ps at FF; ``ring_clk`` -22.9 and -9.7 ps (later; no shift)", "394, 503.6 ps short in all", "394 (the node retime registers, margin 21.1 ps)"
   "``shift``, FF", "``shift_phase0`` 9.7 ps", "33 (46.5 ps short)", "4 (margin 19.7 ps)"
   "``capture``, FF", "``capture_phase0`` 9.7 ps", "82 (94.4 ps short)", "4 (margin 19.7 ps)"

The registers that the estimate counts are those of flat timing on the
layout of record: 53,623 on ``clk`` (7,119 in the top), 18,945 on
phase 0 in the test modes (7,173 in the top and column 0's two tiles).
At the five worst endpoints of each mode, the pin's worst hold slack,
which the search reads, equals the slack of its worst path by a path
query (for example 7.95 ps at a spill chain stage register in
``capture``). The figures are of a stage before the route, the
ECO and the last round, which add and size hold cells, so they show that
the procedures run and what they select, not what the round will add.

Not done
--------

- The mend round as changed has not run: when this record was written,
  the rebuild was in the top's detailed route. On this machine the stages
  take 2 to 3 times as long as in the earlier records (tile from
  synthesis to its views about 1 h 50 min against 46 min; top clock tree
  34.5 min against 11.8 min), so the top's ECO, last round and mend round
  with its route are still to run, then sign-off and the own checks.
- The shift estimate is not yet compared with flat timing on the same
  layout; on the layout of record flat timing put ``req7_ready`` 12.1 ps
  earlier at FF, and the estimate on the rebuild's clock tree stage gives
  14.6 ps.
- An endpoint behind an input is held to the input's margin at its worst
  slack over all its paths, also where that worst path starts at a
  register: more delay than the input path needs at such an endpoint.
- In ``func`` the round would add delay at about 400 node retime
  registers that flat timing passed on the layout of record (+3.3 ps at
  FF), to hold them 5 ps over the flat budget; the top's hold buffers,
  15.25% of its cell area against a limit under 8%, grow with them.
