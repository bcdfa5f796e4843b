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
is recorded in `runs/` (the run table is `runs/index.rst`), and each figure
below names its run and commit.

- **Tile: signed off.** `make tile-gds tile-views NUM_CORES=6` rebuilds it
  from committed files. On the build of e380c29 (its test-mode hold repair
  keeps 25 ps more between its `clk` and `ring_clk` trees)
  `signoff run signoff/tsu_tile.toml --record` gives SIGNOFF PASS, 27
  checks passed: setup +10.0 ps at SS, hold +8.0 ps at FF; scan shift IR
  0.20% at 6.69 mW (run record "Tile rebuilt by make", fourth rebuild).
  The closing run rebuilt it from a clean clone of 6f282f0 with the same
  final timing reports byte for byte, and `signoff run --release` passed
  there too, 27 passed (run record "Closing run"); the latest top build
  reran its ECO and got the same reports and views again.
- **Top: latest make build, not signed off.** Commits 4bd3256 and 5d0acb2
  fix the five causes that the closing run had found (run record "Top
  with the closing run's causes fixed"): synchronizer first stages
  stitched ahead of their second stages, the tree stage following the
  column that stitching assumed, every net held to 250 ps at placement
  with tile inputs counted, the ECO's clock splits grouped by distance,
  and far loads of the tree moved to nearer tree buffers. `make top-gds`
  with `TOP_ROUTED=9_fix` (one last round) routed
  clean and `signoff run signoff/tsu.toml --record` on it gives SIGNOFF
  FAIL, 24 passed. Crossings, DRC, LVS, routing, IR drop, the netlist
  and constraint checks pass; the chain map, the top's scan shift
  through all 73 chains and the reset checks pass among the own checks.
  Failed: setup -27.3 ps at SS on the core reset's fan-out into the fill
  link end (21 endpoints), hold -0.6 ps at FF in `capture` (one tile 6
  request input), 11 slew misses (a last-round repeater whose wire
  detoured, 0.787 ns), port-register skew 55.3 ps (limit 50, the spill
  link end's registers), and `rebuilt` (the chain summaries of phase 0
  changed with the new stitching) and `levels` (the tile's GDS, rewritten
  by make's rerun of its ECO, had no tile run of its own). With the tile
  signed off again on this build (SIGNOFF PASS, 26 passed) and the phase 0
  summary written again, `--only levels,power,ir,rebuilt` passes all four:
  41.53 mW, IR drop 1.68% on VDD and 1.66% on VSS (limit 1.9); scan-shift
  IR 1.07% at 39.84 mW. A second last round was not run, for time. Own
  checks: hold buffers 17.16% (limit under 8%); flat timing fails in five
  of six modes and corners, `clk` skew 112.0 ps at SS (167.6 on the
  closing run) and 80.9 ps at FF, column 0's offset -0.7 to -5.0 ps;
  `shift` at FF passes.
  <img src="runs/images/tsu_causes_build.png" width="480" alt="Routed tsu top of the make build with the causes fixed">
- **Closing run: the top did not sign off.** `make signoff` from a clean
  clone of 6f282f0 (run record "Closing run") signed off the tile, routed
  the top clean and stopped on an OpenROAD crash (fixed in 9bcde08); on
  its routed database with the ECO's register window off (e3e9fa1) the
  top's sign-off gave SIGNOFF FAIL, 22 passed (setup -103.0 ps, hold -14.7
  ps in `capture`, 52 slew misses, port-register skew 75.2 ps, a lockup
  latch behind the core reset synchronizer, no chain summaries). Its IR
  drop, 1.53% on VSS at 41.83 mW with the clock cell rule, passes, and
  its causes are the ones fixed above.
- **Top: best sign-off so far.** The make build of 8a97567 with a third
  last round (d0a6fd7, run record "Top built by make from synthesis"):
  28 checks passed, setup +7.9 ps at SS, hold +5.1 ps at FF in every mode,
  slew, DRC, LVS, routing, clocks and power pass; its one miss, IR drop
  2.01% on VSS at a clock split buffer, is what the clock cell rule
  fixed. Its figures are the top's rows in `runs/signoff.csv`. Own checks
  there: hold buffers 15.11%, flat `clk` skew 114.8 ps at SS and column
  offsets up to 31.5 ps. Runs F, G and H (last rounds by hand) and the
  earlier clock structures are in the run table.
- **Open at the top** (`signoff/pending` and the run records): flat timing
  (skew through the hierarchy and boundary offsets, seen only flat) and
  hold-buffer area, each with three or more recorded attempts; the
  closing `make signoff` from a clean checkout giving SIGNOFF PASS at
  both levels; tile inputs over 320 ps at SS, which no sign-off check
  counts (612 over 280 ps on the latest build, 1,034 on the closing run).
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
| Top: clock tree, repair, route, ECO, finish | trunks, legs and pin buffers at the tile clock pins, branch trees with lifts and delay chains, far tree loads moved to nearer buffers (5d0acb2); ECO sessions with clock splits grouped by distance (4bd3256), then last rounds of explicit edits with a route of the touched nets alone; routes clean on every build since 97bd23a (run records "Top built by make from synthesis", "Closing run", "Top with the closing run's causes fixed") |
| Top: GDS, `signoff run` | latest make build (5d0acb2, one last round): 24 passed, failed slack (setup -27.3 ps, hold -0.6 ps), clocks (port skew 55.3 ps), electrical (11 slew pins), rebuilt and levels (see Status); best so far the make build of 8a97567 with a third last round (d0a6fd7): 28 passed, IR drop then open and since passed on the closing run's database; not signed off |
| Own checks (`make own-checks`) | flat timing measures skew per clock and phase and offsets per column, and in `shift` holds scan_en at the scan flops, so every register behind a clock gate is timed (c6bed6f); on the latest build (5d0acb2) the chain map, the top's scan shift through all 73 chains, the reset checks, SLVT, utilization and channels pass, hold-buffer area (17.16%) and flat timing (`clk` skew 112.0 ps at SS, column 0 offset down to -5.0 ps; `shift` at FF passes) fail; `make own-checks-bad` passes (every check fails on its bad input, 59cb22c) |
| RTL freeze | declared at 24826bd, tile die 89.802 x 89.640 um |
| IR drop in scan shift | configurations `signoff/tsu_shift_ir.toml` and `signoff/tsu_tile_shift_ir.toml`, on the bench run `shift_power` |
| Hand-off | `make handoff` builds every view of both levels with a manifest (tried on the first-pass databases); integration notes in `doc/integration.rst` |

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, tile | >= 0, 1.0 GHz | +10.0 ps (sign-off) | Tile rebuilt by make (fourth rebuild), e380c29 |
| hold at SS, TT and FF, tile | >= 0 | +8.0 ps at FF (sign-off) | Tile rebuilt by make (fourth rebuild), e380c29 |
| placed setup at SS, top | within 5% of the period | -4.7 ps, one endpoint | Top placement on the fixed RTL (trial E), 863f10f |
| setup and hold, top | >= 0 in every mode | latest build, one last round: setup -27.3 ps at SS, hold -0.6 ps at FF in capture (sign-off); make build, third last round: setup +7.9 ps at SS, hold +5.1 ps at FF, every mode and corner (sign-off); second round: hold -21.3 ps at FF in the test modes; flat, second round: hold -7.7 ps at FF in func, -20.0 ps at FF in shift and capture (own check) | Top with the closing run's causes fixed, 5d0acb2; Top built by make from synthesis, 5743131 |
| throughput | >= 500 nodes per ray per 1,000 cycles | 533.6 (3,735.2 per 1,000 cycles, 7 rays) | bench, 24826bd |
| node in to request out | <= 8 cycles | 7 | bench, 24826bd |
| tile cells | about 27,000 | 26,472 at `RAYS` = 7 (synthesis) | `make cell-count`, 96cba80 |
| top cells | about 15,000 | 18,986 (synthesis) | `make cell-count-top`, 24826bd |
| tile utilization | 54% | 54.12% at the floorplan | Tile sign-off after the ECO, a87ce15 |
| tile outline | square to 1.2:1 | 89.802 x 89.640 um | Tile sign-off after the ECO, a87ce15 |
| SLVT share | <= 25% per level | tile 0%; top 0% at synthesis | Tile sign-off after the ECO, a87ce15 |
| hold buffers | < 8% of cell area | tile 4.23% (own check on the fourth rebuild); top 17.16% on the latest build, 16.17% on the closing run, 15.11% on the make build's second round (own check), 18.35% on run G, 18.39% on run F, 18.11% on the pin buffer trial | Tile rebuilt by make (fourth rebuild), e380c29; Top with the closing run's causes fixed, 5d0acb2; Closing run, e3e9fa1; Top built by make from synthesis, 8a97567 |
| clock skew | <= 100 ps through the hierarchy | tile alone 54.8 ps (sign-off); top, own flat timing: latest build `clk` 112.0 ps at SS and 80.9 ps at FF, phase 0 109.3 ps at SS, phases 1 to 3 80.0 to 81.7 ps; closing run `clk` 167.6 ps at SS; make build `clk` 114.8 ps at SS; run G `clk` 101.0 ps at SS and 78.2 ps at FF, phase 0 95.4 ps at SS in shift and capture, the other phases 47.2 to 80.1 ps | Tile sign-off after the ECO, a87ce15; Top with the closing run's causes fixed, 5d0acb2; Top built by make from synthesis, 8a97567; Top ECO, last rounds (run G), 3632c42 |
| boundary offset | tile 0 to 25 ps before the top | latest build: -5.0 to 16.2 ps at SS and -1.1 to 9.0 ps at FF in func and capture (column 0 under, own flat timing); make build: 4.3 to 31.5 ps at SS in func (columns 1 and 3 over, own flat timing), 1.8 to 26.3 ps (flow's final timing); run G: 10.7 to 24.4 ps in func and capture at SS and FF, and 26.0 ps for column 3 in capture at FF (own flat timing); run F: 8.2 to 22.6 ps (own flat timing); earlier attempts in their run records | Top with the closing run's causes fixed, 5d0acb2; Top built by make from synthesis, 8a97567; Top ECO, second round (run F), b8f0770; Top ECO, last rounds (run G), 3632c42 |
| clock-pin slew at TT | <= 60 ps | tile 49.8 ps, sign-off clocks check passes; top: clock-pin slew passes on the latest build (63.2 ps at SS, 46.3 ps at FF, flow's final timing); 35.2 ps at TT on the make build (36.6 ps on run G), sign-off clocks check passes | Tile rebuilt by make, 40189f6; Top built by make from synthesis, 8a97567 |
| static IR drop | tile 0.5%, top 1.9% per rail | tile 0.22% (virus), 0.20% in scan shift at 6.69 mW; top 1.68% on VDD and 1.66% on VSS (virus, 41.53 mW) and 1.07% in scan shift (39.84 mW) on the latest build; 1.53% on VSS and 1.40% on VDD (virus, 41.83 mW) on the closing run's database with the clock cell rule; 2.01% on VSS on the make build, at one clock split buffer, 1.07% in scan shift (39.66 mW) | Tile rebuilt by make, 40189f6; Top with the closing run's causes fixed, 5d0acb2; Closing run, e3e9fa1; Top built by make from synthesis, 5743131 |
| scan chains | <= 800 flops, 5% balance in a tile | tile 8 of 735 or 736, top 9 of 789 to 791 | Tile placement at seven rays; Top with the closing run's causes fixed, 5d0acb2 |
| top outline and channels | bands and channels <= 10 um, die <= 85,640 um2 | 406.782 x 208.980 um (85,009 um2), widest band 9.984 um | Top floorplan on the track grids, 2cf08b2 |
| top global route | no overflow | 0 after the tree and all repairs on the make build and the closing run; 658 on the latest build (M6 529, M7 121), which its detailed route cleared in 7 passes | Top built by make from synthesis, 8a97567; Closing run, 6f282f0; Top with the closing run's causes fixed, 5d0acb2 |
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
| `make top-gds` | top clock tree, repair, global and detailed route, ECO, last rounds, finish, timing by mode and corner, layout picture | from synthesis on commit 5d0acb2 with `TOP_CORES=8 TOP_ROUTE_CORES=14 TOP_ROUTED=9_fix` (one last round), 3 h 45 min: clock tree 14.0 min, detailed route 47.6 min, ECO 64 min (53 of them its route), last round 62 min (its route tried twice); from synthesis on commit 8a97567, about 4 hours: clock tree 14.5 min, repair and test-mode hold 6.6 min, global route 9.3 min, detailed route 43.5 min, ECO 57 min (47 of them its route), last rounds 56 and 57 min (about 50 each in their routes), finish and final timing 7 min |
| `make top-eco` | the timing ECO on the routed top: in func a session for slew and clock net splits (none with `TOP_ECO_CLOCK_SPLITS=0`), one for the boundary offsets and one for setup and hold, then one per test mode and corner, then a last func session for slew and hold that routes every edit and keeps untouched clock wires; then the last rounds (`flow/tsu/eco_fix.tcl`): slew and setup at SS, hold at FF in each mode, by explicit edits timed on the extraction, and a route of the touched nets alone, three rounds by default (`TOP_ROUTED=9_fix2` stops after two, run H's recipe, and `9_fix` after one) | see `make top-gds`; the third round has been run by hand only |
| `make handoff` | every hand-off view of both levels and their manifest, from the final databases | 5 min at 2 threads |
| `make model` | the Murphi protocol models | 10 min |
| `make signoff` | every level to GDS, `signoff run` and the scan-shift IR configuration on each (the tile's beside the top's build at `SIGNOFF_TILE_JOBS` cores, 4 by default, the top's scan-shift IR beside the own checks), the chain summaries, then the project's own checks; it goes on after a failed sign-off and fails at its end; `SIGNOFF_ARGS=--record` records a closing run | about 6 hours at `NUM_CORES=6 TOP_CORES=8 TOP_ROUTE_CORES=14` by the stage times of the make build (not yet run whole: the closing run from a clean clone of 6f282f0 reached the top's first last round in 3 h 47 min, the tile's build taking 49 min); the tile's `signoff run` took 19.4 min at `-j 6` (1.6d), the top's 27 min on 12 cores on the first pass |

Every stage saves a database under `build/` and reruns only when the content
of its inputs changes. The stamps hold the core counts and `TOP_ROUTED` too,
so every make call on one build must repeat the same `NUM_CORES`,
`TOP_CORES`, `TOP_ROUTE_CORES` and `TOP_ROUTED`: a call without them
starts the top again from its global placement. Make `build/` a link to a scratch disk if you like.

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
