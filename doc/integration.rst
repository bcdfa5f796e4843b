TSU integration notes
=====================

The traversal sort unit reaches you as one hard block, ``tsu``: eight copies
of the hardened tile ``tsu_tile`` under a top level, in ASAP7 at 1.0 GHz,
with its own power grid and bump array. You place it as a macro, connect
its ports at the four edges, feed its supply through the bumps over it and
time it with its Liberty views or flat with its netlists and SPEF. This
document gives what you need for that. The ports, their protocols and the
reset behaviour at the ports are given in TSU interface, and the design
behind them in TSU specification.

The layout figures below are those of the first full pass of the top, which
is not signed off (see `Known limits and open items`_).

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/`` (or the folder
that you give as ``HANDOFF=``) from the final databases of both levels. It
reruns no flow stage, so the final databases and the tile's views must be
built first (``make signoff``, or ``make tile-gds tile-views top-gds``).
``build/handoff/handoff_manifest.csv`` lists each view with the stage that
wrote it and the last commit that changed its sources, and
``doc/handoff_manifest.csv`` is the committed copy of the release's
manifest.

==========================================  =========================================
file                                        contents
==========================================  =========================================
``tsu/tsu.gds``                             top layout with the tile's GDS merged
                                            under the eight tile instances
``tsu/tsu.lef``                             abstract: outline, pins, every layer
                                            obstructed in full
``tsu/tsu_slow.lib``, ``_typical``,         timing model at SS, TT and FF, ``func``
``_fast``
``tsu/tsu.v``                               netlist, tiles as ``tsu_tile``
                                            instances, physical cells left out
``tsu/tsu.spef``                            parasitics of the top's nets
``tsu/tsu_func.sdc``, ``_shift``,           constraints of each mode
``_capture``
``tsu_tile/``                               the same views of the tile, for flat
                                            timing and for layout checks
``chain_maps/chain_summary_phase<k>.csv``   one row a chain of phase k
``chain_maps/chain_map_phase<k>.csv``       one row a register of phase k
==========================================  =========================================

Every SDC is written out by ``write_sdc`` from a session of the final
database at SS with its SPEF, so it needs no other file. Port delays name
the register clock pin whose arrival is nearest the mean of their clock
(``-reference_pin``), because the budgets count from the mean clock arrival.
Times are in ps and loads in fF, the units of the ASAP7 libraries.

The ASAP7 extraction rules hold one model, so each level has one SPEF,
which serves SS, TT and FF. To time the block flat, read both netlists,
link ``tsu``, read ``tsu/tsu.spef`` and read ``tsu_tile/tsu_tile.spef`` once
for each tile with ``-path u_tile<n>``.

The Liberty views model ``func`` only, one corner a file. Each was written
in a session with that corner alone, with no driving cell on any input and
with the clocks' source latency set to 0, so your own clock latency and
drivers add to the arcs. The clock tree of each clock port is in the view
as its clock tree path.

Placing the block
-----------------

The block is 401.598 x 207.360 µm. As it is drawn, data flows north: nodes
enter on the south edge and requests leave on the north edge, the spill
link is on the east edge and every clock, reset, ring and scan port is on
the west edge.

=====  =====  ====  ======================  =========================================
edge   layer  pins  span along the edge     ports
                    (x or y)
=====  =====  ====  ======================  =========================================
south  M5     3192  16.332 to 386.700 µm    ``node<t>_*``
north  M5     353   20.268 to 329.484 µm    ``req<t>_*``, ``retire_*``, ``hit_*``
east   M4     260   98.988 to 206.124 µm    ``spill_*``, ``fill_*``
west   M4     187   8.268 to 154.092 µm     ``clk``, ``ring_clk``, ``test_clk``,
                                            ``rst_n``, ``ring_rst_n``,
                                            ``scan_mode``, ``scan_en``,
                                            ``scan_in``, ``scan_out``,
                                            ``ring_in_*``, ``ring_out_*``
=====  =====  ====  ======================  =========================================

Each pin is 0.024 x 0.192 µm, on every second track (0.096 µm), at the
die edge. A south or north pin is placed at the mean position of the tile
pins that it feeds or comes from, so each node bus enters at its tile's
column. The east pins are spread evenly along the east band, above the
lower row of tiles.

The block routes signals on M1 to M7 over its whole outline, and M8 and M9
carry its grid, so the abstract obstructs every layer in full. Keep your
wires off the block and reach each pin from outside the outline. The
block defines no halo of its own.

The eight tiles sit in two rows of four, each 89.802 x 89.640 µm, with
bands of at most 10 µm around and between them (TSU specification,
section Floorplan).

Supply and bumps
~~~~~~~~~~~~~~~~

The block has one supply, VDD and VSS. Its sign-off corner is SS (0.63 V,
100 °C), with hold also checked at FF. Supply enters through a bump array over the block: 8 columns by 4
rows on a 50 µm grid, 32 bumps in all, with 16 µm pads. The first bump is
at (25.799, 28.680) µm from the block's origin. VDD and VSS alternate in
both directions, VDD where the column and row numbers add up to an even
number, so the nearest bumps of one rail are 70.7 µm apart.

The abstract's supply pins are the block's M9 straps, which run north to
south, 1.6 µm wide, in one VDD and VSS pair every 12.5 µm. Every fourth
pair lies on a bump column, VDD 2 µm west and VSS 2 µm east of the bumps'
centres, so every pad covers one strap of each rail. Sign-off's IR drop
check feeds each bump at its own rail's M9 strap inside the pad, at the
pad centre and 6 µm either side. Your bumps must sit on the same positions and feed the same
straps, or the drop figures below no longer hold.

Clocks and modes
----------------

=============  ==========  =============  =========================================
port           frequency   setup / hold   use
                           uncertainty
=============  ==========  =============  =========================================
``clk``        1.0 GHz     30 / 10 ps     core clock, ``func``
``ring_clk``   200 MHz     150 / 10 ps    register ring, ``func``, asynchronous
                                          to ``clk``
``test_clk``   800 MHz     30 / 10 ps     makes the four shift phases,
                                          asynchronous to both
=============  ==========  =============  =========================================

``test_clk`` is defined in every mode, because the phase generator runs on
it. From it the top makes four 200 MHz phases. Phase k clocks the tiles of
column k (tiles 2k and 2k + 1), and phase 0 also clocks the top's own
registers. In ``shift`` the phases rise 1.25 ns apart, in ``capture`` they
rise together.

=============  ==============  ============  ====================================
mode           ``scan_mode``   ``scan_en``   clocks
=============  ==============  ============  ====================================
``func``       0               0             ``clk``, ``ring_clk``, ``test_clk``
``shift``      1               1             ``test_clk``, ``shift_phase0`` to
                                             ``shift_phase3``
``capture``    1               0             ``test_clk``, ``capture_phase0`` to
                                             ``capture_phase3``
=============  ==============  ============  ====================================

``scan_mode`` is static in every mode. ``scan_en`` may change only while
``test_clk`` is stopped, no sooner than 2 ns after the last edge, and
``test_clk`` then stays stopped for at least 5 ns. Sign-off times the
``scan_en`` tree in ``shift`` and ``capture`` from the port to every sink
within those 5 ns, counted from the end of the port's 2 ns budget, and each
tile's own tree from its pin within 1 ns.
Sign-off's clock check of the first-pass top gives
a latency of 836.7 ps, a skew of 253.6 ps and a port skew of 46.3 ps (run
record "Top sign-off, first full run").

Port budgets
------------

Each budget is the time that the block leaves to the outside, counted from
the mean clock arrival at the block's registers of the port's clock. The
minimum input delay is 30 ps on the 1.0 GHz ports.

=====  ============================================  ================  ========
edge   ports                                         clock             budget
=====  ============================================  ================  ========
south  ``node<t>_*`` in, ``node<t>_ready`` out       ``clk``           400 ps
north  ``req<t>_*``, ``retire_*``, ``hit_*``         ``clk``           450 ps
east   ``spill_*``, ``fill_*``                       ``clk``           550 ps
west   ``ring_in_*``, ``ring_out_*``                 ``ring_clk``      2.25 ns
west   ``scan_in[k]``, ``scan_out[k]`` in ``shift``  chain k's phase   2.0 ns
=====  ============================================  ================  ========

In ``func`` the scan ports carry nothing, and they are timed with 400 ps
against ``clk`` so that no path is left untimed. In ``shift`` and
``capture`` the tester drives every port with 2.0 ns, ``node<t>_ready`` and
the scan ports on their column's phase and every other port on phase 0.
The block was timed with a BUFx2_ASAP7_75t_R driving every input, clock and
reset ports included, and with 5 fF on the south and north outputs and
10 fF on the east and west outputs.

``rst_n`` and ``ring_rst_n`` are asynchronous. Each enters through its own
synchronizer, and its path to the first stage is bounded to 1 ns with no
hold check.

Two rules of TSU interface bind the units around the block. Every request
must be answered by exactly one node for its slot. A hit-distance update
must reach the hit port no later than the node that answers the leaf whose
test produced it, or it can lower the distance of the next ray in the same
slot.

Reset sequence
--------------

Both resets are active low and asynchronous at the port. Each is
synchronized in the top and applied synchronously in every register, so
the block follows a port's reset up to 6 cycles of its clock late, on both
edges.

==============  =========================================  ======================================
reset           minimum low time                           what it clears
==============  =========================================  ======================================
``rst_n``       64 ``clk`` cycles and 4 ``ring_clk``       every ray, stack, spill queue, credit,
                cycles                                     status bit and counter
``ring_rst_n``  16 ``ring_clk`` cycles                     the ring and every ring word in flight
==============  =========================================  ======================================

The two may be asserted and released in any order. Your side must meet
these rules:

* Reset the node fetch, the box testers, the triangle unit and the L1's end
  of the link with ``rst_n``, and clear all their traffic for the block
  within the 64 cycles. No request sent before the reset may be answered
  after it, and no hit update made before it may arrive after it.
* Keep the spill link's round trip, from a flit at ``spill_data`` to the
  fill or credit that it causes at the port, within 8 cycles.
* Start counting ``fill_credit`` pulses 16 cycles after ``rst_n`` rises at
  the port. The block grants exactly 4 fill credits, in 4 consecutive cycles
  from cycle 16 to cycle 20.
* Grant the block its spill credits no earlier than cycle 24 after
  ``rst_n`` rises, one pulse for each of your buffers, at most 15.
* Never split a ring packet across a ring reset.
* Send the first ring word no earlier than ``ring_clk`` cycle 6 after
  ``ring_rst_n`` rises.
* Do not rely on a hit update before ``clk`` cycle 7 after ``rst_n`` rises,
  which may be ignored.

The testbench's outside model keeps the reset rule and the hit update rule
and asserts both. TSU interface, section Resets and section Credits and
reset, gives the ports' behaviour in each cycle.

Scan
----

The block has 73 chains. Chains 0 to 8 hold the top's own registers and run
on phase 0. Tile t holds chains 8t + 9 to 8t + 16, one for each of its own
8 chains, and runs on phase t/2. Every chain lies in one level and one
phase. The scan flop is SDFHx1, whose only output is inverted, so chains
invert.

With ``scan_mode`` and ``scan_en`` low, give ``test_clk`` at least 3 edges.
This clears the phase generator, which no other reset reaches. Then you
shift by ``test_clk`` edges, in this order:

#. With ``test_clk`` stopped, set ``scan_mode`` and ``scan_en`` to 1.
   Phase 0 first rises on the third ``test_clk`` edge, phases 1, 2 and 3 on
   the fourth, fifth and sixth.
#. Shift, and stop ``test_clk`` on an edge that raised phase 3. Every phase
   has then risen equally often.
#. Set ``scan_en`` to 0, which takes every phase low at once.
#. The next ``test_clk`` edge is the capture edge and raises every phase
   together. Further capture edges follow every 4 edges.
#. Stop ``test_clk`` 1 to 3 edges after a capture edge, with every phase
   low.
#. Set ``scan_en`` to 1. The next edge raises phase 0, and shifting
   restarts with every chain in step.

Drive and sample each chain on its own phase. The data of column k changes
1.25 ns x k after that of column 0.

Chain maps
~~~~~~~~~~

The chain maps are traced on the final databases of both levels, one file
for each phase. ``chain_summary_phase<k>.csv`` has one row for each chain.
The repository keeps the summaries in ``doc/chain_maps``, written by
``scripts/write_chain_summary.tcl`` from the final database of the make
build of commit 568ed84 (run record "Top with the link-end mends"; phases
1 to 3 are unchanged since the pin buffer trial, and phase 0 changed with
the move of the top's reset register, 63 lockup latches); sign-off's
``rebuilt`` check holds them equal to each new build. Their columns:

====================  ===============================================================
column                meaning
====================  ===============================================================
``port``              chain number, the index of ``scan_in`` and ``scan_out``
``phase``             the phase that shifts it
``level``             ``tsu`` for the top's chains, ``u_tile<n>`` for a tile's
``chain``             the chain's number inside its level
``length``            registers on the chain, lockup latches not counted
``first_register``,   the registers next to ``scan_in`` and ``scan_out``
``last_register``
``tree_changes``      each step from one clock tree to the other, as ``register >
                      latch > register (from to to)``, the latch only where there
                      is one, steps separated by ``;``
====================  ===============================================================

``chain_map_phase<k>.csv`` lists every register in shift order, with
``order`` 0 next to ``scan_in``. Its ``invert_in`` column is 1 where the
register's QN pin holds the inverse of the bit that you drove at
``scan_in``, which is at every even position. A bit appears at
``scan_out`` after as many edges of its phase as the chain has registers,
inverted once for each register.

Inside a level, one phase reaches the registers through two clock trees,
the ``clk`` tree and the ``ring_clk`` tree, which are balanced to each other
only within their skew. The top keeps each tree's registers together in a
chain, the ``clk`` registers first, and puts a lockup latch (DLLx1, named
``lockup_chain<k>_<n>``) on the launching register's clock at each step from
the ``clk`` tree to the ``ring_clk`` tree. The latch holds the bit until its
clock falls, 1.25 ns after the launching edge, which gives that step the
phase's high time (1.25 ns) of hold margin, less the skew between the
branches. The tile balances its ring tree to its core tree and has no
lockup latches. The latch adds no shift position, because it passes the bit
on while its clock is low, before the next edge.

The first-pass top was stitched before the lockup latches were added. Its
summaries show 36 tree changes in phase 0 (16 of them in the top's own
chains) and 20 in each other phase, and no latch.

Power and IR drop
-----------------

These figures are from the first-pass top, which is not signed off, and
from the signed-off tile. They come from sign-off's power and IR drop
checks on each level's bench runs.

============  ========  ========  ==================  ================================
level         workload  power     static IR drop      run record
                                  (limit)
============  ========  ========  ==================  ================================
``tsu_tile``  virus     3.74 mW   0.22% (0.5%)        Tile sign-off after the ECO
``tsu_tile``  shift     6.68 mW   0.20% (0.5%)        Tile IR drop in scan shift
``tsu``       virus     40.8 mW   1.69% (1.9%)        Top sign-off, first full run
``tsu``       shift     39.1 mW   1.04% VDD,          Top sign-off, first full run
                                  0.91% VSS (1.9%)
============  ========  ========  ==================  ================================

The top's figures include its tiles. In the top's shift run each tile
counts with the 3.739 mW of its own virus run, not with its shift power.
The levels' drops add, because the tiles' current flows through the top's
grid: 1.91% with the virus and 1.24% in shift, against 2.4% at the
workload's own power (3% at 1.25 times it). The top's shift figure has not
yet been measured with the tiles at their own shift power.

Known limits and open items
---------------------------

The tile is signed off. The top is not: its first full pass reached GDS
with a detailed route cut short after two router passes, and every miss of
its sign-off run stands on the pending list with its figure. The top's
hand-off views are therefore not yet fit for chip sign-off.

==================================  ==============================================
item                                state on the first-pass top
==================================  ==============================================
setup in ``func`` at SS             -679.6 ps on the tiles' scan inputs
setup in ``shift`` at SS            -187.5 ps on 9 endpoints
hold at SS and FF                   -121.7 ps and -110.1 ps, 1,460 endpoints;
                                    1,294 on node-bus inputs of tiles 0 to 3
boundary clock offset               15.0 to 69.5 ps against 0 to 25 ps
clock skew, ``clk``                 143.9 ps at SS in flat timing (limit 100 ps)
clock-pin slew at TT                335.3 ps at 45 pins (limit 60 ps)
slew of other pins                  575 pins over 320 ps at SS
routing, DRC and LVS                3,999 router markers, 736 DRC markers,
                                    82 shorts
hold buffers                        14.73% of the top's cell area (limit 8%)
``rtl`` check                       9 registers of the fill link end differ
                                    from the RTL, not yet examined
``crossings`` check                 8 core reset copies into the tiles
                                    without an entry; the entry is added,
                                    not yet run
lockup latches                      not in the first-pass layout
==================================  ==============================================

The hand-off itself has these limits:

* One SPEF a level serves every corner, since ASAP7 has one extraction
  model.
* The Liberty views model ``func`` only. Time ``shift`` and ``capture``
  with the SDC of the mode and the netlists.
* The tile's Liberty views are those that the top was built with. The
  tile's abstract stage reads its ``func`` constraints as the flow does,
  with ``scan_en`` timed, while the top's views and every hand-off SDC hold
  ``scan_en`` low in ``func``, as sign-off does.
* In the top's GDS, each standard cell and via that both layouts define is
  one cell that holds its shapes twice. The two copies are identical in
  geometry, which ``make handoff`` checks for every cell under the tile.
* The manifest gives the last commit that changed each view's sources. The
  flow does not record which commit built a database, so the two agree
  only when ``make signoff`` and ``make handoff`` run in one clean checkout.
* The IR drop results are in sign-off's reports under ``build/signoff/``,
  not in ``build/handoff/``.
