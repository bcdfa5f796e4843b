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
and 19. A new directed case, ``fill_during_stall``, now catches 19, and 5 is
listed below with its reason.

======== ==============================================  ==========================================
mutant   change                                          now
======== ==============================================  ==========================================
19       the lane rotator's ``stall`` stuck at 0 in the  caught by ``fill_during_stall``: a fill
         spill engine's ``push_write``                   for an empty ray lands while the push
                                                         stage waits for spill credits
5        bit 1 of the refill read arbiter's priority     survives
         mask inverted (``round_robin_arbiter``)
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

Mutant 5 is not equivalent, but it breaks no stated rule. It changes only
which waiting ray's refill read takes the free spill record next. A scratch
run on a copy of the bench kept reads of slots 0, 1 and 2 of tile 0 waiting
for the one record after a core reset, with one spill credit every 100
cycles. The design sent them in slot order 0, 1, 2 and the mutant in order
0, 2, 1. The interface gives no order between the refill reads of several
rays of one tile (its table of requests that meet has no row for them), and
the mutant still gives the free record to one of the waiting reads. After every grant other than one to slot
0, the mutant puts slot 1 ahead of the slots above the last grant. A read
can then be passed by more than the ``RAYS`` - 1 reads of other rays that
round robin allows, but only when slot 1 wants a read again within two
records, and no run was built to reach that. A test needs the interface to state the
order (round robin by slot) or a bound on how many reads of other rays may
pass a waiting one. Until then the mutant stays listed here.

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
