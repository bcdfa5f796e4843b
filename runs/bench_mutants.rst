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
97       ``clear_pending != '0`` stuck at 1 in the  survives
         ring slave's ``clear_send_now``
======== ========================================== ===========================================

Survivor 97 runs the STATUS clear handshake with empty masks all the time.
No clear is lost, merged or applied to other bits, but a clear can wait one
more round trip between the ring and core domains: a STATUS read 7
``ring_clk`` cycles after a clear write shows the bit cleared in the design
and only after 10 cycles with the mutant. The interface allows a clear 32
``clk`` cycles plus 8 ``ring_clk`` cycles, and the bench's ring master
checks that bound, which both meet. A test would need a tighter bound in
the interface, which nothing else asks for, so the mutant is listed here.

Each new case was seen to fail once on its mutant, applied by hand to a
scratch copy of the RTL::

   cycle 590: ERROR retire burst: tile 7 retired slot 5 3 cycles after its previous retire, expected 2
   cycle 15803: ERROR read meets spills: tile 0 sent spills of 2 rays captured while its read was due

Both cases depend on exact timings of the design (the 7-cycle node-to-request
latency and 3-cycle one-flit records). A pipeline change, such as the spare
sort stage that the plan keeps room for, needs them updated.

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
