Top sign-off, first full run
============================

``signoff run signoff/tsu.toml -j 12 --record``, full, on the first-pass
top of "Top route, first passes" (fourth pass: two router passes, 3,999
markers left), with the signed-off tile's GDS, LEF and Liberty. The
database was built by running the flow's stages by hand with the make
recipes' settings, on the clock tree database of the fourth clock tree
trial; the route stages are those of commit f720607. The run took 27
minutes on 12 cores.

Verdict::

   SIGNOFF FAIL tsu (not signed off): 21 passed; failed: rtl, crossings, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every miss stands in ``signoff/pending``. The main lines of the run:

   =============  =========================================================
   check          result
   =============  =========================================================
   bench          14 of 14 items, 3,735.2 nodes per 1,000 cycles
   mutants        30 of 30 caught, control logic 19 of 20
   gatesim        18 of 18 items
   equiv          6 of 6 items
   power, ir      40.8 mW with the virus run, IR drop 1.69% (limit 1.9)
   slack          func SS setup -679.6 ps (tiles' scan inputs from the
                  west edge), hold -121.7 ps SS, -110.1 ps FF (1,460
                  endpoints at FF in func); shift SS setup -187.5 ps
   clocks         clock-pin slew 335.3 ps at TT (limit 60) at 45 pins;
                  skew 253.6 ps, latency 836.7 ps, port skew 46.3 ps
   electrical     575 pins over the 320 ps slew limit at SS
   routing        3,999 router markers, 1,063 shorts
   drc            736 markers in 17 rules, at the router's markers
   lvs            82 shorts
   rtl            9 of 7,147 registers in u_spill_arbiter.u_fill_link_end
                  differ from the RTL's next states
   crossings      8 core reset copies into the tiles' rst_n without an
                  entry
   =============  =========================================================

Of the 1,460 hold misses at FF in func, 1,294 are node-bus inputs into the
node retime registers of tiles 0 to 3 (columns 0 and 1), 89 are in the
spill arbiter and 54 in the request merge. The worst hold miss, -121.7 ps,
is the scan step from ``u_ring_reset_sync/top_reset_n`` (ring_clk) into the
first stage of ``u_core_reset_sync`` (clk); it stays timed as a
synchronous path, and the same step misses by -116.4 ps in shift, where
both registers run on phase 0 from trees that differ by that much.

The ``rtl`` miss was not examined. Its six RTL registers without partner
are ``tile_credits`` bits of odd rows in the fill link end, which suggests
that synthesis merged registers that the RTL keeps apart.

IR drop in scan shift
---------------------

``signoff run signoff/tsu_shift_ir.toml --only power,ir -j 2``, on the same
layout: 39.1 mW over the shift window (207.1 to 12,715.3 ns of the bench
run ``shift_power``), IR drop 1.04% on VDD and 0.91% on VSS (limit 1.9),
both PASS. The tiles count with the 3.739 mW of their own run.

Own checks
----------

Run by hand with the commands of ``make own-checks`` on the same layout
(``build/own``):

   ===========================  ======  ===========================================
   check                        result  figure
   ===========================  ======  ===========================================
   top chain map, phase maps    pass    9 top chains, 64 tile chains in 4 phases
   top chains                   pass    9 chains of 789 or 790 flops
   SLVT share, top              pass    0 of 32,051 cells
   hold buffers, top            FAIL    7,339 cells, 748.0 um2, 14.73% (limit 8%)
   top channels                 pass    widest 8.118 um of 22 (limit 10)
   four-state reset, netlists   pass    20 control outputs known after reset
   flat timing, func SS         FAIL    setup -709.0 ps, hold -121.7 ps, clk
                                        skew 143.9 ps, boundary offsets 15.0 to
                                        69.5 ps; 2,465 drivers without parasitics
   flat timing, other five      FAIL    hold in each, skew of clk 135.7 ps at FF,
                                        of capture phase 0 up to 267.0 ps at SS
   ===========================  ======  ===========================================

The chain map first failed on the routed top: its trace followed buffers
only, and the top's hold repair puts HB4xp67 delay cells on scan steps. It
now follows them too. The 2,465 drivers that flat timing finds without
parasitics were not examined; the router's opens and shorts are a likely
cause.

The top's scan shift simulation on both final netlists passed, through all
73 chains in 4 phases (54,197 registers, longest chain 790)::

   scan_shift: first pattern shifted in 6322 test clock edges, 61216 bits checked, 0 errors
   scan_shift: every register checked against the chain map, 0 errors
   scan_shift: captured state shifted out, 230826 bits checked, 0 errors
   scan_shift: tsu PASS (73 chains, seed 1)
