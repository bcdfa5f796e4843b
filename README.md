# TSU: traversal sort unit

The traversal sort unit is the sort-and-stack stage of a GPU ray-tracing
core. It takes box-tested wide nodes from eight box testers, sorts each
node's hit children by entry distance, keeps an 8-entry stack for every ray
in flight (spilling to the L1 and refilling as the stack drains), culls
entries beyond the ray's closest hit and issues each ray's next node
request. It is built as eight copies of one hardened tile, `tsu_tile`, under
a top level, `tsu`, in ASAP7 at 1.0 GHz, with all storage in flip-flops and
no macros.

<img src="runs/images/tsu_tile_routed.png" width="320" alt="Routed tsu_tile, cells coloured by unit"> <img src="runs/images/tsu_make_build.png" width="480" alt="Routed tsu top built by make from synthesis">

The routed tile (89.8 x 89.6 um): node input along the south edge, the sort
network above it, stack, pop and spill logic in the middle and north. The
routed top built by make (406.8 x 209.0 um): eight tiles in four columns and two
rows, the node retiming along the south edge, requests along the north,
spill and refill down the east edge and along the middle channel.

## Status

The design is **not signed off**: the tile is, the top is not. Each run
is recorded in `runs/`, and each figure below names its run and commit.

- **Tile: signed off, rebuilt by make with a test-mode margin.**
  `make tile-gds tile-views NUM_CORES=6` rebuilds the tile from committed
  files. At commit e380c29 its test-mode hold repair keeps 25 ps more on
  the paths from its `clk` tree to its `ring_clk` tree, since the top
  feeds the two pins from two legs (flat timing had found -20.0 ps inside
  every tile in `shift`). `signoff run signoff/tsu_tile.toml --record` on
  that build gives SIGNOFF PASS, 27 checks passed: setup +10.0 ps at SS,
  hold +8.0 ps at FF; scan shift IR 0.20% at 6.69 mW (run record "Tile
  rebuilt by make", fourth rebuild). Earlier rebuilds at 40189f6 and
  7f5ff94 repeated every recorded figure, and one at 1cc632b reproduced
  the signed-off tile of a87ce15 to the byte. The make build of the top
  below used the tile of 40189f6; the next top build uses this one.
  The closing run below rebuilt it from a clean clone of 6f282f0 with the
  same final timing reports byte for byte: `signoff run --record` SIGNOFF
  PASS (26 passed; its figures equal the committed ones) and `signoff run
  --release` SIGNOFF PASS, 27 passed (run record "Closing run").
- **Closing run: started, not completed; the top is not signed off.**
  `make signoff NUM_CORES=6 TOP_CORES=8 TOP_ROUTE_CORES=14
  SIGNOFF_ARGS=--record` from a clean clone of commit 6f282f0 with
  `build/` empty (run record "Closing run"): the tile signed off; the top
  routed clean (global route overflow 0, detailed route 7 passes to 0
  violations, ECO route 0 violations, no antenna violation), and then
  OpenROAD stopped with signal 11 in the first last round, on
  `get_property is_clock` of a top-level port (fixed in 9bcde08). By then
  the ECO's new register window (8450cc0) had failed: it left 302 top
  registers late, raised the clock pins over 60 ps at TT from 4 to 25,
  and through the test-mode hold sessions took `func` setup at SS from
  +4.0 to -112.9 ps; it is off by default since e3e9fa1. On the same
  routed database with the window off, the ECO's route ended at setup
  -780.7 ps at SS, which the first last round's slew repair took to -60.0
  ps, on the input `retire_ready` through three hold cells into
  `u_request_merge`, which sizing cannot recover. That database, finished
  after one last round (`TOP_ROUTED=9_fix`) and signed off: SIGNOFF FAIL,
  22 passed; DRC, LVS, routing, power and the netlist checks pass; setup
  -103.0 ps at SS, hold -14.7 ps at FF in `capture`, 52 slew misses,
  port-register skew 75.2 ps (limit 50), a lockup latch behind the core
  reset synchronizer's first stage (`crossings`), and no chain summaries
  (`rebuilt`) fail. **IR drop now passes**: 1.53% on VSS and 1.40% on VDD
  at 41.83 mW (limit 1.9; 2.01% on the make build), with the clock cell
  rule, and its pending row is removed. Own checks: hold buffers 16.17%,
  flat `clk` skew 167.6 ps at SS, chain map fails on that lockup latch.
  <img src="runs/images/tsu_closing.png" width="480" alt="Routed tsu top of the closing run, register window off, after one last round">
- **Top: built by make from synthesis, not signed off; IR drop was
  sign-off's one open item.** Commits 8a97567 and 5743131 (run record "Top built
  by make from synthesis"; `build/tsu`): after the machine was replaced,
  `make top-gds NUM_CORES=6 TOP_CORES=8 TOP_ROUTE_CORES=14` took the top
  from synthesis through the tree, route, one ECO round and two last
  rounds (run H's recipe) in about 4 hours, and a third last round ran
  by hand with make's command lines. `signoff run --record` on the
  third round: SIGNOFF FAIL, 28 checks passed; setup +7.9 ps at SS and hold +5.1 ps at
  FF in every mode and corner, slew within the limit on every pin, DRC,
  LVS, routing, clocks (clock-pin slew 35.2 ps at TT), power (41.71 mW)
  and the netlist checks pass; open (`signoff/pending`): IR drop 2.01%
  on VSS at a clock split buffer in the channel beside tile 3 (limit
  1.9); the slack check failed only on a pending hold row left from the
  second round, since removed (`signoff run --only slack` then passes,
  45 of 45). The second round's sign-off had failed
  on hold (-21.3 ps at FF on two tile scan inputs), which the route of
  their nets had moved. Own checks (second round): hold buffers 15.11%
  (18.35% on run H); flat timing fails on `clk` skew (114.8 ps at SS),
  the boundary offsets of columns 1 and 3 (up to 38.5 ps), and hold seen
  only flat, since this recipe has no second ECO round to set the
  offsets again on the routed clock nets, as run F had.
- **Top: run H, not signed off; its sign-off was not recorded.** Commit
  20a4cd6, run H (run record "Top ECO, last rounds by explicit edits"): a second last round on run G, with repeaters placed
  halfway along a path around the tiles and the tile inputs left out of
  the slew target (`TOP_FIX_TILE_INPUTS=0`); 158 nets routed again (54 min
  at 14 threads, 0 router markers, no antenna violation). Flow's final
  timing: setup +19.0 ps at SS, hold at FF +2.6 ps in `func`, +4.7 in
  `shift`, +4.1 in `capture`, one slew miss at SS (330.4 ps, the input of
  a delay cell that the round put beside `u_tile6/scan_in[3]` on a net
  that already reached the tile pin that slowly). A first `signoff run`
  on it was stopped by hand before its end; of the checks that had
  reported, `slack` failed only on the pending hold row, which no longer
  matched a miss, and `electrical` on that one slew pin. The second run,
  with `--record`, was cut off when the machine was shut down, and
  `build/` with run H's databases was lost, so run H has no recorded
  sign-off and its figures stand only in its run record. Own checks on
  it: flat timing fails on `clk` skew (102.0 ps at SS), column 3's
  `capture` offset at FF (25.0 ps) and hold (-5.4 ps at FF in `func`,
  -16.9 ps inside the tiles in the test modes, seen only flat); hold
  buffers 18.35%. With the tile inputs counted, the round touched about
  2,000 nets and its incremental global route had not ended after 40
  minutes, so the 666 tile inputs over 320 ps at SS stay open. Runs G and
  H, like run F, are trials by hand with the command lines that
  `make top-eco` prints.
- **Top: run G, the first last round.** Commit
  3632c42, run G (run record "Top ECO, last rounds by explicit edits";
  `build/tsu_r11`): a last ECO round on run F's routed ECO that edits by
  explicit commands timed on the extraction (`flow/tsu/eco_fix.tcl`):
  drivers resized for slew, a buffer beside each slow tile output or hold
  cell, repeaters on slow wires, delay cells beside hold endpoints, then a
  route of the 642 touched nets alone, every other wire kept (57 min at 12
  threads, 0 router markers, no antenna violation). `signoff run
  --record`: SIGNOFF OPEN, 28 checks passed; setup (+8.3 ps at SS), hold
  in `func` at every corner, clocks (clock-pin slew 36.6 ps at TT), DRC,
  LVS, routing, IR drop (1.75% at 41.80 mW) and the netlist checks pass;
  open (`signoff/pending`): hold -0.6 ps at FF in `shift` and `capture`
  on one endpoint (`scan_in[60]` into `u_tile6/scan_in[3]`), and 30 slew
  misses at SS (118 on run F), all long wires slow at their far end. Own
  checks: flat timing fails on `clk` skew (101.0 ps at SS), column 3's
  `capture` offset at FF (26.0 ps) and hold (-5.4 ps at FF in `func`,
  -16.9 ps inside the tiles in the test modes, seen only flat); hold
  buffers 18.35%. A probe of every tile input found 666 of them over
  320 ps at SS (up to 874 ps on ring data between tiles): the tile's views
  carry no slew limit and sign-off checks none there, but inside the tile
  each input reaches cell inputs with the kit's limit. A second round that
  counts the tile inputs and places repeaters off the tiles was stopped in
  its global route (above).
- **Top: run F, the second ECO round.** Commits
  c8c336d to cb2fff1, run F (run record "Top ECO, second round on the
  trial's route"; `build/tsu_r10`): a second ECO round on the pin buffer
  trial's routed ECO, with the clock nets left as routed. The sessions had
  timed every net that an earlier session had touched without a wire,
  since `read_spef` drops the parasitics of every net that its file leaves
  out; each session now reads the extraction with those nets' placement
  estimates written into it. The balance set the offsets by resizing
  alone, and they held through the route: 6.0 to 19.1 ps at SS and 9.7 to
  17.5 ps at FF in `func` (flow's final timing). `signoff run --record`
  on it: SIGNOFF OPEN, 28 checks passed; open: hold -7.4 ps at FF in
  `capture` on six request skid inputs, which the ECO's resizer counted as
  met, and 118 slew misses at SS (run G's record takes both up). Run F
  was started by hand on the trial's routed ECO with the command lines
  that `make top-eco` prints; `make top-gds` from synthesis runs one ECO
  round, with the splits, and then the last round, and has not been run
  with either.
- **Top: earlier full sign-offs.** The pin buffer trial gave SIGNOFF
  FAIL with 20 checks passed; the first pass (f720607, run record "Top
  sign-off, first full run") had 21 passed and 8 failed, with 3,999 router
  markers, 736 DRC markers and 82 shorts, all gone on the trial.
- **Top: third clock structure, rebuilt by make to global route and
  routed.** Commit 8d9f3fa (run record "Top clock tree, third
  structure"): the trunks, legs, delay chains and phase trunks are clock
  nets on M6 and M7, the `ring_clk` legs follow the `clk` pins, and every
  early `clk` register and lockup latch is lifted to its column's boundary
  registers. At the tree stage the skew through the hierarchy is 91.2 ps
  at SS and 55.3 ps at FF (166.1 and 113.2 before); on global-route wires
  overflow is 0, setup at SS -127.9 ps (-267.3 before; 105 of the 118
  misses are the core reset synchronizer's fan-out into the spill
  arbiter), hold -55.1 ps at SS and -68.6 ps at FF, and the boundary
  offsets 2.9 to 43.8 ps. Its detailed route ends with 178 router markers
  (3,999 in the first pass), all at the south and north edges, and the
  ECO's `func` session on it takes setup at SS from -110.0 to -21.7 ps and
  hold from -100.6 to -28.7 ps at FF before its own route, which was not
  run to the end (run record "Top route, third structure").
- **Open at the top** (make build, `signoff/pending`; the closing run
  added the misses listed in its bullet above, and took IR drop to 1.53%): flat timing's `clk`
  skew 114.8 ps at SS and the offsets of columns 1 and 3 (run H, by hand
  with a second ECO round: 102.0 ps and 25.0 ps), and hold misses seen
  only flat (inside the tiles in the test modes, and -7.7 ps at FF in
  `func` on the east-edge fill inputs); hold buffers 15.11% of the top's
  cell area (limit under 8%), of which the 3,072 node bus inputs' hold
  cells alone are about 5.8%; tile inputs over 320 ps at SS, which no
  check counts (666 on run G). The closing `make signoff` from a clean
  checkout is still to be run.
- **Top: closing-run recipe, before the closing run.** Commits def12f2 to
  1f95a16 (run record "Top closing-run preparation"): the tree stage and
  the ECO's clock splits move clock cells beyond a row's last rail stack
  to free sites within 4 µm of it (extra M7 straps at the row ends were
  tried; that run's global route overflowed by 1,178, and a later one
  without them by 1,005); the ECO's clock session keeps the top's
  registers inside the tiles' register window at SS (on the make build's
  split result 515.5 to 641.0 ps became 539.6 to 612.3 ps in the
  session's timing, tiles 521.4 to 614.7 ps); the tile keeps 25 ps more
  hold from its `clk` tree to its `ring_clk` tree in the test modes (flat
  `shift` hold at FF -20.0 to +3.5 ps with the rebuilt tile in the make
  build); the last rounds after the first edit only where a limit is
  missed; an ECO route that stops on a pin without access point runs
  again with that net's wires out; `make signoff` overlaps the tile's
  sign-off and the top's scan-shift IR with other work (about 5.9 hours by
  the make build's stage times). A rehearsal of the top with the rebuilt
  tile (`build/tsu_r`) reached global route with overflow 1,005 and setup
  -155.5 ps at SS (make build: 0 and -105.2 ps); its cause was not found.
  Its detailed route's first pass ended with 14,805 violations (make
  build: 14,546), and the route was running at the end of the session.
- **Top: ECO in sessions, fifth attempt at the offsets, worse than the
  trial.** Commits cf9b7a2 to 983925d (run record "Top ECO in sessions,
  clock wires kept", on the trial's detailed route): the ECO found why the
  trial's figures moved (its balance ran ahead of the clock net splits, its
  first session timed its own edits without wires, and the capture
  session's late tiles were estimates, not the phase trunks) and now runs
  the splits, the offsets, and setup and hold in sessions of their own,
  with a buffer chain on `scan_mode` and the untouched clock wires kept.
  Before its route every session met hold and the offsets sat inside 0 to
  25 ps; on the final extraction the top's registers came 60 to 80 ps later
  than the balance on placement estimates of the split nets had them:
  offsets 68.3 to 103.7 ps at SS, setup -180.5 ps, hold -52.3 ps at SS
  (-78.1 in `capture`). `signoff run`: SIGNOFF FAIL, 19 passed; DRC, LVS
  and routing pass; the netlist did not read where a new buffer and its net
  shared a name (fixed, not rerun). The split nets were timed without
  wires at the balance (found in the second round, below). Moving the
  splits to the tree stage was tried too: a trial of that (ac17978,
  reverted in f1ef675) bettered every tree-stage figure (offsets 5.3 to
  18.6 ps at SS, skew 75.0 ps) and lost them at global route, where the
  `clk` trunk's root net took 117 µm of M2 and the tile `clk` pins came
  65 to 75 ps late.
- **Top: routed clean.** With the grid stage moving the edge pins off the
  first rail row's stacks (97bd23a), a make build from synthesis routes
  with 0 router markers, every net routed, no antenna violation (run record
  "Top route, third structure").
- **Top: fourth attempt on the tile clock pins, routed and through the
  ECO, not signed off.** Commits facf393 to 779d6f1 (run record "Top clock
  tree, pin buffers", trial `build/tsu_r4` on the placed stages of the
  97bd23a build): a buffer beside each tile clock pin puts the legs on M7,
  the tile `clk` pins' slew falls from 97 to 121 ps to 25 to 33 ps at TT,
  and the ECO's clock balance sets every column's `func` offset inside
  0 to 25 ps on the extracted wires (8.1 to 18.9 ps at SS). The ECO's
  sessions now edit in turn and the last one routes once. That last route
  took out every net's wires and routed them again (0 markers, no antenna
  violation), which moved the clock wires and undid the balance: final
  `func` setup -62.7 ps at SS, hold -36.5 ps at SS and -29.9 ps at FF,
  offsets -22.8 to 25.0 ps, skew 103.3 ps at SS; `capture` offsets -24.5
  to 26.1 ps, as in `func`.
  `signoff run` on it (run record "Top clock tree, pin buffers"): SIGNOFF
  FAIL with 20 checks passed; routing, DRC, LVS, the clock checks (clock
  pin slew 36.9 ps at TT) and the RTL comparison pass, IR drop 1.74% at
  41.76 mW; setup -93.1 ps at SS (inputs into clock gate enables), hold
  -29.9 ps at FF, 209 slew misses on the unbuffered `scan_mode` net, and
  two new failures from this build's chain order (a crossing entry and a
  bound in the functional SDC, now added).
- **Tile: signed off again with signoff 1.6d** on the build of 40189f6:
  SIGNOFF PASS, 28 checks passed; IR drop in scan shift 0.20% at 6.69 mW.
- **RTL freeze: declared** at commit 24826bd, with the tile outline that
  54% utilization gives: die 89.802 x 89.640 um (8,049.9 um2), core
  88.722 x 88.560 um (specification, "RTL freeze"). A later RTL change
  needs a reason from a report, a review finding or a failing test.

| item | state |
|---|---|
| Specification, interface, spill and refill protocol, review table | written (`doc/`) |
| Murphi models of the spill link and the tile pipeline | pass at reduced sizes (`make model`, outside CI) |
| RTL, both levels, `RAYS` = 7 | bench, coverage (100%) and mutants pass at both levels (control draws 20 of 20); top mutant 97 now caught by `status_clear_bound`; reset cases of the requirements added; the `rtl` difference of the fill link end was a synthesis naming artefact, fixed by mapping memories unwidened (passes on the new synthesis) |
| Constraints in `func`, `shift`, `capture`, both levels | scan ports cut in `func` at both levels, ring return cut in `shift`, scan steps between `clk` and `ring_clk` bounded, scan inputs into `ring_clk` registers bounded to 5 ns; exceptions, constrained, crossings and sdc pass on the pin buffer trial (crossings with the 1 ns bound first tried; constrained, exceptions and sdc again with the 5 ns bound; run record "Top clock tree, pin buffers") |
| Tile: synthesis to GDS, timing ECO, LEF and Liberty at three corners | done |
| Tile: `signoff run` | SIGNOFF PASS |
| Top: synthesis, floorplan, grid, placement, global route | tile origins on the track grids, no M7 reserve, rail stacks two cuts wide: 0 overflow after the tree and all repairs (8d9f3fa); edge pins moved off the first rail row's stacks (97bd23a, not yet routed) |
| Top: clock tree, repair, route, ECO, finish | pin buffers at the tile clock pins (facf393); detailed route clean; ECO sessions edit in turn and route once (79d672b, 779d6f1); the ECO in sessions with the clock wires kept (cf9b7a2 to 983925d) routes clean and loses the offsets, its split clock nets having been timed without wires (run record "Top ECO in sessions, clock wires kept"); the sessions read the touched nets' estimates (b8f0770), and a second round on the trial's route with the clock nets as routed routes clean and holds its offsets (run F; run record "Top ECO, second round on the trial's route"); a last round of explicit edits timed on the extraction, with a route of the touched nets alone, routes clean (run G, 3632c42; run record "Top ECO, last rounds by explicit edits") |
| Top: GDS, `signoff run` | make build from synthesis with a third last round by hand (5743131): 28 checks passed, IR drop on VSS open (2.01%), slack failed only on a stale pending row (since removed); figures recorded in `runs/signoff.csv`; setup, hold, slew, routing, DRC, LVS, clocks and power pass; not signed off |
| Own checks (`make own-checks`) | flat timing measures skew per clock and phase and offsets per column, and in `shift` holds scan_en at the scan flops, so every register behind a clock gate is timed (c6bed6f); on the make build hold-buffer area (15.11%) and flat timing (`clk` skew 114.8 ps at SS, offsets of columns 1 and 3 at 25.4 and 31.5 ps at SS) fail; the chain summaries traced on the make build's final database equal the committed ones; `make own-checks-bad` passes (every check fails on its bad input, 59cb22c) |
| RTL freeze | declared at 24826bd, tile die 89.802 x 89.640 um |
| IR drop in scan shift | configurations `signoff/tsu_shift_ir.toml` and `signoff/tsu_tile_shift_ir.toml`, on the bench run `shift_power` |
| Hand-off | `make handoff` builds every view of both levels with a manifest (tried on the first-pass databases); integration notes in `doc/integration.rst` |

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, tile | >= 0, 1.0 GHz | +10.0 ps (sign-off) | Tile rebuilt by make (fourth rebuild), e380c29 |
| hold at SS, TT and FF, tile | >= 0 | +8.0 ps at FF (sign-off) | Tile rebuilt by make (fourth rebuild), e380c29 |
| placed setup at SS, top | within 5% of the period | -4.7 ps, one endpoint | Top placement on the fixed RTL (trial E), 863f10f |
| setup and hold, top | >= 0 in every mode | make build, third last round: setup +7.9 ps at SS, hold +5.1 ps at FF, every mode and corner (sign-off); second round: hold -21.3 ps at FF in the test modes; flat, second round: hold -7.7 ps at FF in func, -20.0 ps at FF in shift and capture (own check) | Top built by make from synthesis, 5743131 |
| throughput | >= 500 nodes per ray per 1,000 cycles | 533.6 (3,735.2 per 1,000 cycles, 7 rays) | bench, 24826bd |
| node in to request out | <= 8 cycles | 7 | bench, 24826bd |
| tile cells | about 27,000 | 26,472 at `RAYS` = 7 (synthesis) | `make cell-count`, 96cba80 |
| top cells | about 15,000 | 18,986 (synthesis) | `make cell-count-top`, 24826bd |
| tile utilization | 54% | 54.12% at the floorplan | Tile sign-off after the ECO, a87ce15 |
| tile outline | square to 1.2:1 | 89.802 x 89.640 um | Tile sign-off after the ECO, a87ce15 |
| SLVT share | <= 25% per level | tile 0%; top 0% at synthesis | Tile sign-off after the ECO, a87ce15 |
| hold buffers | < 8% of cell area | tile 4.23% (own check on the fourth rebuild); top 15.11% on the make build's second round (own check), 18.35% on run G, 18.39% on run F, 18.11% on the pin buffer trial | Tile rebuilt by make (fourth rebuild), e380c29; Top built by make from synthesis, 8a97567 |
| clock skew | <= 100 ps through the hierarchy | tile alone 54.8 ps (sign-off); top, own flat timing: make build `clk` 114.8 ps at SS; run G `clk` 101.0 ps at SS and 78.2 ps at FF, phase 0 95.4 ps at SS in shift and capture, the other phases 47.2 to 80.1 ps | Tile sign-off after the ECO, a87ce15; Top built by make from synthesis, 8a97567; Top ECO, last rounds (run G), 3632c42 |
| boundary offset | tile 0 to 25 ps before the top | make build: 4.3 to 31.5 ps at SS in func (columns 1 and 3 over, own flat timing), 1.8 to 26.3 ps (flow's final timing); run G: 10.7 to 24.4 ps in func and capture at SS and FF, and 26.0 ps for column 3 in capture at FF (own flat timing); run F: 8.2 to 22.6 ps (own flat timing); earlier attempts in their run records | Top built by make from synthesis, 8a97567; Top ECO, second round (run F), b8f0770; Top ECO, last rounds (run G), 3632c42 |
| clock-pin slew at TT | <= 60 ps | tile 49.8 ps, sign-off clocks check passes; top 35.2 ps on the make build (36.6 ps on run G), sign-off clocks check passes | Tile rebuilt by make, 40189f6; Top built by make from synthesis, 8a97567 |
| static IR drop | tile 0.5%, top 1.9% per rail | tile 0.22% (virus), 0.20% in scan shift at 6.69 mW; top 1.53% on VSS and 1.40% on VDD (virus, 41.83 mW) on the closing run's database with the clock cell rule; 2.01% on VSS on the make build, at one clock split buffer, 1.07% in scan shift (39.66 mW) | Tile rebuilt by make, 40189f6; Closing run, e3e9fa1; Top built by make from synthesis, 5743131 |
| scan chains | <= 800 flops, 5% balance in a tile | tile 8 of 735 or 736, top 9 of 789 or 790 | Tile placement at seven rays; Top placement on the fixed RTL, 863f10f |
| top outline and channels | bands and channels <= 10 um, die <= 85,640 um2 | 406.782 x 208.980 um (85,009 um2), widest band 9.984 um | Top floorplan on the track grids, 2cf08b2 |
| top global route | no overflow | 0 after the tree and all repairs | Top rebuild by make, 9f2c10e; Top clock tree, third structure, 8d9f3fa |
| top routing and DRC | clean | 0 router markers, 0 DRC violations, LVS traced clean (sign-off on the make build and on run G) | Top built by make from synthesis, 8a97567; Top ECO, last rounds (run G), 3632c42 |

## Using the repository

The tools are those of the `chip` machine: OpenROAD-flow-scripts in
`$FLOW_HOME` (`/opt/orfs/flow`) with its ASAP7 platform, OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, and the `signoff`
command, which is the project's sign-off and must be on the `PATH`. The
Murphi models need the Debian package `rumur`.

| command | what it does | time (6 threads) |
|---|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile flow through placement with its floorplan and scan checks, `signoff run --early` on the placed tile and the synthesized top | 11.8 min (clean checkout of commit 061aaa2, environment emptied but for `PATH`, empty HOME, `SIGNOFF_JOBS=6`, beside the top rehearsal's tree stage): 4 passed, 0 failed; 16.0 min on e380c29 beside the tile's make build and a stray top sign-off; 11.4 min on 7f5ff94 (`SIGNOFF_JOBS=8`, beside the tile's make build at 6 threads); 22.2 min on 5743131 at `SIGNOFF_JOBS=4` beside a top route and the flat timing check; 10.0 min on 3109a98 at `SIGNOFF_JOBS=12`; 9.5 min on 33fd352, machine otherwise idle; 9.9 min on d3a99f4; 20.8 min on a clean checkout of adb57af at `SIGNOFF_JOBS=3` beside two top routes |
| `make tile-place` | tile synthesis to a placed, scan-stitched database | 4 min |
| `make tile-gds tile-views` | tile clock tree, routing, timing ECO, GDS, LEF and Liberty | 46 min from synthesis (commit 40189f6), 31 of them in routing |
| `make top-place`, `make top-grt` | top synthesis, floorplan, grid, placement, global route | 5 min at 8 threads to the placed top (commit 9f2c10e); the placement global route 3.5 min at 4 |
| `make top-gds` | top clock tree, repair, global and detailed route, ECO, last rounds, finish, timing by mode and corner, layout picture | from synthesis on commit 8a97567 with `TOP_CORES=8 TOP_ROUTE_CORES=14`, about 4 hours: clock tree 14.5 min, repair and test-mode hold 6.6 min, global route 9.3 min, detailed route 43.5 min, ECO 57 min (47 of them its route), last rounds 56 and 57 min (about 50 each in their routes), finish and final timing 7 min |
| `make top-eco` | the timing ECO on the routed top: in func a session for slew and clock net splits (none with `TOP_ECO_CLOCK_SPLITS=0`), one for the boundary offsets and one for setup and hold, then one per test mode and corner, then a last func session for slew and hold that routes every edit and keeps untouched clock wires; then the last rounds (`flow/tsu/eco_fix.tcl`): slew and setup at SS, hold at FF in each mode, by explicit edits timed on the extraction, and a route of the touched nets alone, three rounds by default (`TOP_ROUTED=9_fix2` stops after two, run H's recipe, and `9_fix` after one) | see `make top-gds`; the third round has been run by hand only |
| `make handoff` | every hand-off view of both levels and their manifest, from the final databases | 5 min at 2 threads |
| `make model` | the Murphi protocol models | 10 min |
| `make signoff` | every level to GDS, `signoff run` and the scan-shift IR configuration on each (the tile's beside the top's build at `SIGNOFF_TILE_JOBS` cores, 4 by default, the top's scan-shift IR beside the own checks), the chain summaries, then the project's own checks; it goes on after a failed sign-off and fails at its end; `SIGNOFF_ARGS=--record` records a closing run | about 6 hours at `NUM_CORES=6 TOP_CORES=8 TOP_ROUTE_CORES=14` by the stage times of the make build (not yet run whole: the closing run from a clean clone of 6f282f0 reached the top's first last round in 3 h 47 min, the tile's build taking 49 min); the tile's `signoff run` took 19.4 min at `-j 6` (1.6d), the top's 27 min on 12 cores on the first pass |

Every stage saves a database under `build/` and reruns only when the content
of its inputs changes. Make `build/` a link to a scratch disk if you like.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, spill and refill protocol, review table |
| `rtl/` | the RTL, one module per file |
| `tb/` | reference model and self-checking top-level testbench |
| `model/` | Murphi models of the spill and refill protocol |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | synthesis settings and the Tcl stages of both levels |
| `scripts/` | CI and floorplan checks, and the project's own sign-off scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design descriptions that `signoff` reads |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | bad inputs on which the own checks are seen to fail |
