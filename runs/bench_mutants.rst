Bench mutants
=============

``signoff run signoff/tsu.toml --only lock,design,bench,mutants -j 8``,
after the request merge change of commit 24826bd. The draw caught 30 of 30
mutants over all modules and 17 of 20 in control logic, with survivors 97,
100 and 105. Two directed cases now catch 100 and 105, and the same run
catches 19 of 20 control mutants. The bench's eight runs take 4.5 s of
simulation.

======== ========================================== ===========================================
mutant   change                                     now
======== ========================================== ===========================================
100      ``!retire_valid`` inverted in the tile's   caught by ``retire_burst``: all 7 slots of a
         ``retire_enable`` (``pop_cull``)           tile retire, exactly 2 cycles apart
105      the spill engine's read claim inverted     caught by ``read_meets_spills``: spills
                                                    captured after a refill read is due leave
                                                    at most one record ahead of the read
97       ``clear_pending != '0`` stuck at 1 in the  caught by ``status_clear_bound`` (see
         ring slave's ``clear_send_now``            Mutant 97 and the STATUS clear bound)
======== ========================================== ===========================================

Survivor 97 runs the STATUS clear handshake with empty masks all the time.
No clear is lost, merged or applied to other bits, but a clear can wait one
more round trip between the ring and core domains: a STATUS read 7
``ring_clk`` cycles after a clear write shows the bit cleared in the design
and only after 10 cycles with the mutant. The interface allows a clear 32
``clk`` cycles plus 8 ``ring_clk`` cycles, and the bench's ring master
checks that bound, which both meet. A test needed a tighter bound in the
interface, which the section Mutant 97 and the STATUS clear bound below
adds.

Each new case was seen to fail once on its mutant, applied by hand to a
scratch copy of the RTL::

   cycle 590: ERROR retire burst: tile 7 retired slot 5 3 cycles after its previous retire, expected 2
   cycle 15803: ERROR read meets spills: tile 0 sent spills of 2 rays captured while its read was due

Both cases were written against exact timings of the design (the 7-cycle
node-to-request latency and 3-cycle one-flit records). The section Timing
checks held to the interface below says how they now check only what the
interface states.

The tile's draw (``signoff run signoff/tsu_tile.toml --only
lock,design,bench,mutants -j 6``, same bench) passed with two survivors, 5
and 19. A new directed case, ``fill_during_stall``, now catches 19, and a
second one, ``read_order``, catches 5.

======== ==============================================  ==========================================
mutant   change                                          now
======== ==============================================  ==========================================
19       the lane rotator's ``stall`` stuck at 0 in the  caught by ``fill_during_stall``: a fill
         spill engine's ``push_write``                   for an empty ray lands while the push
                                                         stage waits for spill credits
5        bit 1 of the refill read arbiter's priority     caught by ``read_order``: reads of every
         mask inverted (``round_robin_arbiter``)         slot of tile 0 wait for the spill record
                                                         together and must leave round robin
======== ==============================================  ==========================================

The earlier reading of 19 was wrong. The mutated net is the spill engine's
own copy of ``push_write``, which feeds only the fill hold, so the stack
is never written in a stall cycle. With the mutant a fill waits for every
stalled push to end. The TSU interface (section Meeting on one resource)
and Spill and refill protocol (section Requests that meet) require that a
fill never waits for the stall, because the stalled push may wait for a
spill credit that only returns once the fill frees its credit. In the new
case, slot 0 of tile 0 pops down to an empty stack while the L1 model holds
its fill. With spill credits frozen, slot 1 spills until a push stalls, and
an answer for slot 2 then waits in the skid buffer, so ``node_ready`` stays
low. The fill is then released and slot 0 must request again before any
credit returns. The design requests 10 cycles after the release, and the
case checks that ``node_ready`` stays low throughout.

Mutant 5 changes only which waiting ray's refill read takes the free spill
record next. The interface gave no order between the refill reads of
several rays of one tile, so no test could fail. In the RTL a ray asks for a
read while it meets the read rule and has no node in the pipeline, and the
spill engine's ``round_robin_arbiter`` grants one request whenever the
record is free and no spill is captured in that cycle. The grant goes to the
lowest asking slot above the last grant, else to the lowest, and only a
grant moves the arbiter on. The TSU interface (section Meeting on one
resource) now states this order and the bound that follows from it: a read
that keeps waiting is passed by at most one read of each other ray of its
tile.

The mutant drops slot 1 from the mask after a grant to slot 0 and puts it
ahead of the higher slots after any other grant. A scratch run with reads
of slots 0, 1 and 2 waiting after a core reset saw the first half (order 0,
2, 1). When every slot waits once, the mutant stays within the bound but
breaks the order from every starting point, so the new case checks the
order itself.

``read_order`` brings every slot of tile 0 to 6 entries with 2 spilled and
its request unanswered while ``REFILL_THRESHOLD`` is 4, then writes 6. All
seven rays meet the read rule in the cycle in which the core takes the new
threshold and wait for the record together. A fill brings its ray to 8
entries, so no ray reads twice. The L1 model follows each tile's last read
on the link since the last core reset and, for the reads that a case marks
as waiting, checks each read against the rule. Tile 7 runs the same case
with slots 0, 2, 3 and 5, so that its order skips idle slots and wraps. The
case takes about 490 cycles. After a last read for slot 1, the design sent
tile 0's reads for slots 2, 3, 4, 5, 6, 0, 1 and the mutant for slots 1, 2,
3, 4, 5, 6, 0.

Both draws were run again with the new case, ``signoff run
signoff/tsu_tile.toml --only bench,mutants -j 6`` and ``signoff run
signoff/tsu.toml --only bench,mutants -j 6``. Both pass their bars:

===================  =========  ==========
draw                 before     after
===================  =========  ==========
tile, all modules    28 of 30   29 of 30
tile, control logic  20 of 20   20 of 20
top, all modules     30 of 30   30 of 30
top, control logic   19 of 20   19 of 20
===================  =========  ==========

The top's survivor is still 97. The failing line of the new case, from
the tile's mutant run::

   cycle 17209: ERROR fill during stall: slot 0 gave no request while the push stage stalled, so its fill waited for the stall

The case counts on the L1 model's 15 spill credits and the top's spill
buffers running out within 12 spilling answers (6 are needed today). It
fails, rather than passes, if the push stage never stalls. The bench's
runs take 5.1 s of simulation at tile level.

The tile's draw was then run twice, ``signoff run signoff/tsu_tile.toml
--only lock,design,bench,mutants -j 4``, on commit 977163f and with
``read_order``. Both pass their bars, and the second leaves no survivor:

===================  =========  ==========
draw                 before     after
===================  =========  ==========
tile, all modules    29 of 30   30 of 30
tile, control logic  20 of 20   20 of 20
===================  =========  ==========

One further mutant was proved equivalent and replaced in both draws. The
failing line is the same in the draw and on a scratch copy of the RTL with
the mutation applied by hand::

   cycle 18106: ERROR read order: tile 0 sent a read for slot 1 after one for slot 1 while slots 0 1 2 3 4 5 6 waited, expected slot 2

The case fails, rather than passes, if a ray has not spilled exactly 2
entries or sends its read before the threshold is raised, or if a read is
missing. It counts on the threshold reaching every ray of the tile in one
cycle. The top's bench runs the case too and passes with it (``signoff run
signoff/tsu.toml --only lock,design,bench -j 3``); the top's mutant draw
was not run again. The nine runs took 9.8 s of wall time in the tile's
draw, on a machine shared with a layout run.

Mutant 97 and the STATUS clear bound
------------------------------------

Mutant 97 is not equivalent. With ``clear_send_now`` true whenever the
handshake is idle, the ring side sends empty clear masks every 3
``ring_clk`` cycles, and a real clear waits for the running round trip.
The clear then takes effect in the core 1 or 2 ``ring_clk`` cycles later
than in the design, depending on where the write meets that round trip. A
status event at a port in those cycles keeps its bit in the design and
loses it with the mutant. The interface bounded a clear only by 32 ``clk``
cycles plus 8 ``ring_clk`` cycles, so both outcomes were legal.

The TSU interface now settles that cycle. Section Ring says that tile t
takes a word on the (t + 1)th ``ring_clk`` edge after the master takes it
from ``ring_in``. Section Tile registers says that a ``STATUS`` clear takes
effect in the core within 1 ``ring_clk`` cycle plus 4 ``clk`` cycles after
the tile takes its data word, when the tile took no other ``STATUS`` write
in the 4 ``ring_clk`` cycles plus 4 ``clk`` cycles before, and that an event
at a port from then on sets its bit again. The design takes 1 ``ring_clk``
edge to send the clear and 3 ``clk`` edges through the synchronizer and the
status register, and the fourth ``clk`` cycle covers a synchronizer that
resolves one edge late.

The ring master now records when each tile takes a ``STATUS`` write's data
word and holds every ``STATUS`` read to the new bound. The directed case
``status_clear_bound`` in the ring run sets ``START_BUSY`` and
``NODE_UNEXPECTED`` on one tile, clears both and sends a start for a busy
slot so that it is taken on the first ``clk`` edge after the bound. Only
``START_BUSY`` may then read as set. Each tile gets three writes, whose data
words the tile takes on each residue of the ring cycle modulo 3, so that
at least two of them meet a running round trip with the mutant. The start
is taken 0.7 ns after the bound, and the design's clear lands 2 ns before
it. The failing lines of the top's draw, on tile 6::

   cycle 5884: ERROR tile 6 STATUS bit 0 reads 0, set at 5768.5 ns
   cycle 5889: ERROR status clear bound: tile 6 STATUS reads 0000 after a start taken 0.7 ns after the bound, expected 0001

The case adds 7,200 cycles to the ring run.

Timing checks held to the interface
-----------------------------------

Two directed checks compared the node-to-request latency with the design's
7 cycles. The throughput run's probe and ``read_meets_spills`` now fail only
above the interface's bound of 8 cycles, and the figure still reports the
measured 7. The rest of ``read_meets_spills`` counts spill captures from 2
cycles after slot 0's node, which holds for any pipeline stage added ahead
of the push register, because the pop and the captures move together.
``retire_burst`` (a retire every other cycle), the fill credit window
(cycles 16 to 20) and the ring's 10-cycle trip are rules that the interface
states, and stay as they were.

Reset cases
-----------

The reset run was held against the requirement to test each reset alone,
in mid-traffic, at its minimum length, from a random start state, in each
cycle of a transfer between clocks and with an access in the first cycle
after it ends. It lacked each reset alone from a random state, resets
across the ``STATUS`` clear handshake, a check that the core takes the
refill threshold again, the 4 ``ring_clk`` cycle bound of the core reset,
and accesses on the fill port and the ring in the first cycle that the
interface allows. These cases now follow the existing ones in the reset
run, at both levels, because the tile's sign-off runs the same bench.

=============================  =============================================
case                           what it checks
=============================  =============================================
``reset_alone_random``         From random inputs with the models off, a core
                               reset alone at 64 cycles while the ring keeps
                               its random state, traffic, then a ring reset
                               alone at 16 cycles with accesses from its
                               first cycle. ``STATUS``, ``NODE_COUNT`` and
                               ``REFILL_THRESHOLD`` are read on every tile.
``core_reset_first_cycle``     A fill that no read asked for in the cycle
                               after the L1's first fill credit sets
                               ``FILL_UNEXPECTED``, and a ring header taken
                               by tile 6 on the first edge 6 ``clk`` plus 3
                               ``ring_clk`` cycles after ``rst_n`` rises is
                               served.
``core_reset_status_clear``    A core reset in each of 48 ``clk`` cycles of a
                               ``STATUS`` clear's trip and handshake. After
                               each, ``STATUS`` reads 0, and a new bit and
                               its clear pass.
``ring_reset_status_clear``    A ring reset in each of 12 ``ring_clk`` cycles
                               of a ``STATUS`` clear. A data word taken
                               before the fall clears the bit, one not sent
                               leaves it set, and the next clear passes.
``threshold_across_resets``    The core's threshold, read from whether a ray
                               at 6 entries with 2 spilled sends its read:
                               kept through a core reset, kept during a ring
                               reset, back to 4 after it, and taken again
                               after a core reset of exactly 4 ``ring_clk``
                               cycles with the ring clock slowed to 40 MHz,
                               so that this bound is the longer one.
=============================  =============================================

The core model also checks after every core reset that each
``node<t>_ready`` is high by cycle 7, which the interface now states. The
first cycles of the other ports were covered before: hit updates in cycles
0 and 6, the first spill credit in cycle 24 and the first ring word in cycle
6 after a ring reset.

The new checks were seen to fail. On signoff's mutated netlist of the top's
draw, rebuilt with the new bench, the reset run's first failing lines are::

   mutant 107, node_ready of tile 2 held low
   cycle 80: ERROR node_ready 11111011 still low on some tile 7 cycles after rst_n rose
   mutant 16, node port 2 never takes a node, in reset_alone_random
   cycle 18099: ERROR tile 2 NODE_COUNT reads 0, counts were 7 to 7 in the window
   mutant 91, tile 4's clear acknowledge stuck at 1, in ring_reset_status_clear
   cycle 44479: ERROR tile 4 address 2 reads 0004, expected 0000

On a scratch copy of the RTL whose ring side does not send the threshold
again after a core reset, the threshold probe fails::

   cycle 49122: ERROR threshold across resets: tile 4 after a core reset held a read at 6 entries, against the threshold that the core must use

The cases were not run on a design that needs more than 4 ``ring_clk``
cycles of core reset, so the slowed-clock step shows only that the design
meets its bound. The
core's use of the reset value 4 in the cycles before it takes the threshold
again is not checked.

Both draws were then run on the new bench:

===================  =========  ==========
draw                 before     after
===================  =========  ==========
tile, all modules    30 of 30   30 of 30
tile, control logic  20 of 20   20 of 20
top, all modules     30 of 30   30 of 30
top, control logic   19 of 20   20 of 20
===================  =========  ==========

``signoff run signoff/tsu_tile.toml --only design,bench,coverage,mutants -j
3`` and the same for ``signoff/tsu.toml`` give SIGNOFF PARTIAL with design,
bench, coverage (100% of lines and branches at both levels) and mutants
passed, in 376 s and 679 s of wall time on a machine shared with other runs.
The nine runs take 8.8 s of simulation one after another, against 5.9 s
before. The reset run grew from 18 to 51 µs of simulated time and the ring
run from 11 to 18 µs.

The key clamp at the node input
-------------------------------

A fault in the node input's key clamp passed every bench run: a key with
its sign bit set taken as 1 instead of 0 (``node_input``, the clamp's
constant ``16'd0`` as ``16'd1``; ``tests/cases/node_input_clamp_one.patch``).
The directed case ``negative_key`` used keys ``16'h8000`` and ``16'hC000``
against keys of ``16'h3F80`` and ``16'h4000`` and a distance of
``16'h3000``, where 0 and 1 sort and cull alike. The random runs draw a
negative key in 5% of the lanes, but their other keys and the upper halves
of their distances lie from ``16'h3C00`` to ``16'h4600`` (or have the sign
bit set), so no other key is 0 and no distance culls a key of 1; two
negative keys tie with either value.

The value shows at the ports in two ways. A negative key ties with a key of
0, so lane order must put the lower lane first; and a distance whose upper
16 bits are zero culls a key of 1 but not a key of 0. The case now starts a
second ray on tile 2, slot 3, with ``16'h8000`` in lane 0, ``16'h0000`` in
lane 1 and ``16'hFFFF`` in lane 2, sets the ray's distance to
``32'h0000_1234`` after its first request, and answers each request with a
node without hits. It requires the requests from lanes 0, 1 and 2 in that
order and then the retire. A negative key taken as any value other than 0
puts lane 1 first and culls lane 2.

The case was seen to fail on the fault, applied with ``patch -p1`` to a
copy of the checkout, with ``signoff run signoff/tsu.toml --only bench``
(verdict and error lines in ``runs/reports/bench_node_input_clamp_one.txt``).
With the bench of 4d0aa17 the same copy passed, 15 of 15 items. The first
failing lines of the directed run, with the bench of cf6aeea::

   cycle 1311: ERROR tile 2 slot 3: entry 2300000e key 0000 skipped although the distance is 7f80
   cycle 1312: ERROR D9: negative key in lane 0 against key 0 in lane 1, first request: request 2300000f for slot 3, expected slot 3 lane 0 2300000e
   cycle 1327: ERROR tile 2 slot 3 retired before entry 23000010 key 0000, distance 0000

``make ci`` on a clean clone of cf6aeea runs both draws with the new case:
top 30 of 30 and 20 of 20, tile 30 of 30 and 20 of 20, with coverage and
the bench passed at both levels.

The L1 model stores the spilled entries as the tile sends them and returns
them on refill; it does not compare them with the core model's stacks. A
fault that changes a spilled entry's key therefore shows only where the
refilled key changes an order or a cull, as above.
