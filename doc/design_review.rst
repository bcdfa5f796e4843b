Design review
=============

The plan of this block was reviewed against its requirements before design
work began. Every finding was shown with a concrete failing case and fixed
in the plan, and the fixes are part of this specification and of TSU
interface. Findings D1 to D13 and the note N1 come from the first review,
R1 and R2 from a second reading of the fixed plan, C1 to C7 from the
review of the top's clock structure with a tap per column, which changed
the plan after the first pass of the top, and C8 to C12 from the review of
the buffers at the tile clock pins, which changed the tile legs. Each finding is covered
by the test or run named in the table. The status column gives the result
of that test or run as recorded in the project's run table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 22 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - D1
     - Nodes arrive back to back while the spill queue is full, so the push
       stage stalls. ``node_ready`` is registered and still high, and the
       top's retiming register has no enable, so the node in it and the node
       accepted in that cycle are overwritten. Two rays never finish.
     - serious
     - A 2-entry skid buffer in ``node_input``. ``node_ready`` is high only
       while the skid buffer is empty.
     - the spill stress run, the testbench's directed run
       (``spill_stall_back_to_back``)
     - passes (bench, commit ac22f9a)
   * - D2
     - A ray with count 6, spilled depth 2 and a read outstanding gets a
       4-hit node in the cycle in which its fill lands. Push and fill write
       the same two entries and the depth still falls by 2. Each entry could
       also take data only from its own push lane, so a fill had no path.
     - serious
     - A push or fill mux on each lane. A fill lands only in a cycle with no
       push, and its room and no-spill tests are made in that cycle.
     - the Murphi pipeline model, the testbench's directed run
       (``fill_meets_push``)
     - passes (pipeline model, bench)
   * - D3
     - A ray pops a leaf, the answer has no hit child and the ray retires. A
       new ray starts in the slot, and then the triangle unit's update for
       the old ray lowers the new ray's distance, which culls valid nodes.
     - serious
     - Interface rule: an update reaches the hit port no later than the node
       that answers its leaf. An update for a slot not in flight is dropped.
     - the outside model's assertion, the testbench's directed run
       (``late_hit_update``)
     - passes (bench)
   * - D4
     - Count 7 and a 2-hit node overflow by one entry, leaving depth 1. A
       two-entry refill reads depths -1 and 0, lands stale data and the
       depth wraps.
     - serious
     - Reads and fills carry one or two entries, and the depth falls by that
       count. The L1 keeps single entries by depth.
     - the Murphi link model, the Murphi pipeline model, the testbench's
       directed run (``refill_depth_one``)
     - passes (both models, bench)
   * - D5
     - A core reset alone drops fills in flight, whose credits never return.
       After release the block's and the L1's credit counts disagree, so the
       fill link overruns or stops, and fills for old reads land in new
       rays.
     - serious
     - The L1's end of the link is reset by ``rst_n`` with the block. During
       reset the block sends no valid or credit and ignores both. The
       minimum length covers the link's round trip and the L1's drain, and
       credits are granted on a fixed schedule after release.
     - the Murphi link model, the reset runs
     - passes (link model, bench)
   * - D6
     - In ``func`` the shift-phase registers have no clock, which fails the
       constrained check. They also have no reset, so they start unknown in
       four-state simulation and at a random phase on silicon, and the
       tester cannot time the chains.
     - serious
     - ``test_clk`` is defined in all modes. The generator is held in reset
       while ``scan_mode`` is low, through a synchronizer on no chain, and
       the first edge of each phase is specified.
     - signoff timing in func, shift and capture, the four-state reset
       simulation, the scan shift simulation
     - tile passes sign-off timing in all modes, and the reset simulation passes on RTL; top not yet timed
   * - D7
     - A 10 µm band has 364 tracks on M4 and M6. A 260-wire spill chain with
       the hit broadcast (40) and the retire merge (24) needs about 324
       before any local wiring.
     - serious
     - One spill chain per row, 64 bits each way (about 131 wires), the two
       together filling the 128-bit link. East-west wires are budgeted for
       every band.
     - global routing of the top (congestion)
     - open: the top's global route overflows by 181 at placement (266,997
       in the first trial) after the floorplan fixes and an abstract of the
       tile's own shapes, at the tiles' mid-height pins, and by 659 in the
       route stage after the clock tree and hold repair. Two detailed-router
       passes on that route left 3,999 markers (run record "Top route,
       first passes")
   * - D8
     - The 3,184 node bus bits go flop to flop from top to tile. With the
       tile clocked 30 ps after the top, one hold buffer per bit is 6.7% of
       the top's cell area, and about 10% with the top's own hold repair,
       over the 8% limit.
     - serious
     - Boundary budget: tile registers clocked 0 to 25 ps before the top's
       boundary registers at both corners in ``func`` and ``capture``. The
       tile's inputs carry minimum input delays, so hold delay lands inside
       the tile.
     - the flat timing script, the hold-buffer script
     - open: on the first routed top, flat timing gives offsets of 15.0
       to 69.5 ps at SS in ``func``, and the hold-buffer script 14.73% of
       the top's area (run record "Top sign-off, first full run"). The
       tree is balanced on the placement estimate, and on routed wires the
       top's registers in columns 0 and 1 run about 58 ps later. Most of
       the hold buffers are not on the node bus into the tiles but on the
       node-bus inputs at the top's ports, whose hold loses about 10% of
       the 400 to 660 ps clock latency to the derates.
   * - D9
     - A ray that starts inside a box has a negative entry distance (key
       ``16'hC000``), which sorts last and is culled.
     - minor
     - A key with its sign bit set is taken as zero.
     - the testbench's directed run (``negative_key``): keys ``16'h8000``
       and ``16'hC000`` sort first and are requested; a second ray with
       ``16'h8000`` in lane 0, key 0 in lane 1 and ``16'hFFFF`` in lane 2,
       at a distance whose upper 16 bits are zero, must request lanes 0, 1
       and 2 in that order, which a negative key taken as any value but
       zero fails
     - passes (bench)
   * - D10
     - A fixed 8 chains per tile passes 800 flops a chain at 9 or 10 rays,
       and a fixed throughput target fails at 6 or 7 rays.
     - minor
     - ceil(flops / 800) chains per tile, at least 8. Throughput is held per
       ray, 500 nodes per ray per 1,000 cycles.
     - the chain-map script, the throughput run
     - tile passes (8 chains); top has 9 chains, checked on its placement only
   * - D11
     - Scan ports timed against ``test_clk`` fail setup by 0.75 ns, since
       their 2.0 ns budget is longer than its 1.25 ns period.
     - minor
     - Each scan port is timed against its own chain's phase.
     - signoff timing in shift
     - tile passes; top not yet timed
   * - D12
     - With a refill threshold of 7, a ray refills at count 7, where a
       2-entry fill never fits. The fill is dropped and read again without
       end.
     - minor
     - The threshold is at most 6, and a write above 6 stores 6.
     - the testbench's directed run (``threshold_above_six``)
     - passes (bench)
   * - D13
     - North and south tile pins cannot be on M6, which runs east-west.
     - minor
     - Those pins are on M5.
     - the floorplan check script
     - passes on the tile
   * - N1
     - Noted without a shown failure. With bumps in a checkerboard, each
       rail's bumps are 70.7 µm apart, which about doubles the current per
       bump against a 50 µm grid of one rail.
     - noted
     - The IR budget is moved toward the top (tile 0.5%, top 1.9% at the
       workload's power) and the top's M8 and M9 straps are wide.
     - the power-virus run and the scan shift simulation with random fill,
       through the IR check of signoff at both levels
     - tile passes sign-off IR; top not yet run
   * - R1
     - With phases of 50% duty, ``test_clk`` stops after phase 3 rises while
       phases 2 and 3 are still high. The common capture rise then gives
       tiles 4 to 7 no rising edge, so they miss the capture.
     - serious
     - Each phase is high for one ``test_clk`` cycle in four, ``scan_en``
       low takes every phase low at once, and the sequence in TSU interface,
       section Shift and capture sequence, fixes where ``test_clk`` stops,
       the common rise and the restart at phase 0.
     - the testbench's directed run (``shift_capture_shift``), the scan
       shift simulation
     - passes in the bench on RTL; the top's netlist simulation is not yet run
   * - R2
     - Only the L1's end of the link was reset with the block. Answers and
       hit updates from before a core reset can reach a new ray in the same
       slot.
     - serious
     - Interface rule: a core reset also clears the traffic for this block
       in the node fetch, the box testers and the triangle unit, within the
       reset's minimum length of 64 ``clk`` cycles.
     - the outside model's assertion, the testbench's directed run
       (``reset_with_traffic_in_flight``), the reset runs
     - passes (bench)
   * - C1
     - In ``capture`` the tiles of columns 1 to 3 run on phase k through its
       own trunk, and the top registers of the same column on phase 0
       through the phase 0 trunk. The two share no clock path after
       ``test_clk``, so the uncommon part of a boundary path is at least
       870 ps at SS and 545 ps at FF, and the derates take 43.5 and 27.3 ps
       from its hold against the 32 and 20 ps budgeted, on 2,388 node-bus
       bits.
     - serious
     - Not fixed. The options are a column mux that selects phase 0 while
       ``scan_en`` is low (an RTL change), or a capture budget of its own
       with the hold delay inside the tile.
     - flat hold in ``capture`` at SS and FF on the routed top
     - open: capture offsets 44.4 to 134.8 ps at SS on global route wires
       (run record of the top's clock tree structure)
   * - C2
     - The phase k trunk does not match the phase 0 trunk in load, and the
       delay chains below the taps, which ``func`` and ``capture`` share,
       cannot correct the difference, so ``capture`` offsets exceed the
       window while ``func`` meets it.
     - medium
     - Not fixed. A delay chain, not one trim buffer, on each phase trunk,
       set on routed wires.
     - the boundary offsets in ``capture`` of the flat timing check
     - open: phase 2 reached its tap 57 ps before phase 0 on the rebuild's
       global route wires, where the phase trunks were signal nets on M2.
       They are now clock nets on M6 (run record "Top clock tree, third
       structure"); one trim buffer still sets each, and ``capture``
       offsets at the last hold stage are 16.9 to 29.9 ps at SS
   * - C3
     - The window holds for each register pair, but the tree balances
       means. A top register 30 ps before its branch's mean sits before a
       tile register at the tile's mean insertion.
     - medium
     - Partly fixed: registers more than 12 ps before their branch's median
       are lifted by a buffer, and after the chains are set every ``clk``
       register of a column more than 12 ps before the column's boundary
       registers. The offset is still judged on means.
     - flat timing per column in ``func`` and ``capture``
     - open: the top's ``clk`` registers of a column lie within 23 to 49 ps
       of each other at the tree stage (run record "Top clock tree, third
       structure")
   * - C4
     - The clock layer range reached M8, which carries only the supply mesh.
     - medium
     - The route stages give M8 no capacity, so no clock or signal wire
       lands there. The detailed router runs on M2 to M7.
     - sign-off's routing check
     - fixed in the flow; not yet routed on the new tree
   * - C5
     - Clock slew was built and checked at TT only, while 50 ps at TT is
       about 64 ps at SS.
     - medium
     - The limit of the requirements is at TT and sign-off measures it
       there. The ECO stage splits leaf nets over 54 ps at TT.
     - sign-off's clock check, the ECO stage's slew report
     - open: 438.3 ps at TT on global route wires of the new tree
   * - C6
     - Top-to-top paths and scan steps between columns cross column
       branches, with only the trunk up to its split in common.
     - medium
     - Scan stitching puts a lockup latch at every step between two column
       branches (63 latches on the first-pass placement). Functional paths
       between columns are left to hold repair.
     - the chain map check, flat hold on top-to-top paths
     - latches in the flow; functional paths open
   * - C7
     - The skew budget counted the top's spread twice: top registers up to
       30 ps above their mean lie above the tile's latest register, which
       leaves 23.7 ps, not 30, for the columns' pin mismatch.
     - low
     - The budget in the specification gives the tile's spread and the
       room left to the top.
     - flat skew for ``clk`` at SS
     - open: 91.2 ps at SS and 55.3 ps at FF at the tree stage of the
       third structure; not yet measured on its routed wires
   * - C8
     - The ECO slows the ``clk`` pins by resizing the ``clk`` leg and pin
       buffers, while the ``ring_clk`` pin buffers stay BUFx12f and the
       ``ring_clk`` leg goes no lower than BUFx4. The ``ring_clk`` pins can
       then arrive 16 to 23 ps before the ``clk`` pins at SS. In ``shift``
       and ``capture`` both pins carry one phase, and the hold of the
       tile's ``ring_clk`` to ``clk`` paths, signed off with one clock on
       both pins, loses that gap inside the hardened tile.
     - serious
     - The ``ring_clk`` pin buffers take the ``clk`` pin buffers' cell, and
       the ``ring_clk`` leg is then sized to the smallest gap among the
       cells within the slew target.
     - the ECO's ``func`` session log (``ring_clk`` pins after ``clk``
       pins at SS and FF), flat hold in ``shift`` and ``capture``
     - fixed in the ECO stage, not yet run on a routed database: on the
       trial's global route wires, from the muxes, the ``ring_clk`` pins
       come 4.8 to 5.7 ps after the ``clk`` pins at SS with the cells of
       the tree stage
   * - C9
     - The ECO's search only makes the tiles later (every cell starts at
       the largest size), reads no ``capture`` offsets and goes on when it
       misses the window. A column at 14.9 ps at SS and -14.1 ps at FF can
       reach no better than about 30 and -5 ps.
     - medium
     - Partly fixed: the leg and both pin buffers are searched together
       (36 pairs), then the last cell of the top's delay chain. The search
       still starts from the largest cells and reads ``func`` only.
     - the ECO's ``func`` session log, flat timing offsets in ``func`` and
       ``capture``
     - open: on the trial's global route wires the offsets are 11.8 to
       33.5 ps; not yet run on extracted wires
   * - C10
     - The search checked slew only at the tile pins. A small leg can be
       over the slew target at its pin buffers' inputs; the ECO's split
       then moves it onto new, unrouted nets, and a pin buffer's own net,
       with one load, would be moved to the tile's origin.
     - medium
     - The search and the ``ring_clk`` leg sizing read the slew at the
       pin buffers' inputs as well as at the tile pins, so no chosen cell
       leaves a leg or pin net over the target for the split.
     - no split of a leg or pin buffer net in the ECO's log, sign-off's
       clock slew check
     - fixed in the ECO stage, not yet run on a routed database
   * - C11
     - Both tiles of a column get one pin buffer cell and are judged on the
       column's mean. The two tiles of column 0 arrived 10 ps apart on the
       earlier route, so one tile can sit outside the window.
     - low
     - Not fixed.
     - flat timing offsets per tile
     - open
   * - C12
     - The leg row of the boundary clock budget kept the old leg's figures.
     - low
     - The rows are taken again from the tree stage's column report.
     - comparison of the table with the tree stage's log
     - fixed: the table gives the tree stage of the pin buffer trial
