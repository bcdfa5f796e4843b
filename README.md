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
  from committed files. On the make build of 857e8ab (run record "Top with
  the link-end mends") `signoff run signoff/tsu_tile.toml --record` gives
  SIGNOFF PASS, 27 checks passed: setup +10.0 ps at SS, hold +8.0 ps at
  FF, with the `scan_en` tree now timed in `shift` and `capture` (12,134
  endpoints under its bound); 3.74 mW and IR drop 0.22% on the virus,
  6.69 mW and 0.20% in scan shift. Its layout figures equal those of the
  fourth rebuild (e380c29).
- **Link ends and scan enable.** The spill link end now shares its last L1
  credit by grant (with one buffer and an even round trip, one row of
  tiles never spilled), and both link ends' round-robin picks index with
  an unsigned sum (a simulator that follows the LRM read the signed index
  as x, so tiles 4 to 7 never spilled and fills for buffers 2 and 3 never
  left). The bench run `spill_share` and `make link-ends` failed on the
  old RTL and pass now (842db99). Sign-off times the `scan_en` tree from
  the port in `shift` and `capture` at both levels, within the 5 ns that
  `test_clk` stays stopped after `scan_en` changes (857e8ab).
- **Top: latest make build, not signed off.** Commits 842db99 to 568ed84
  (run record "Top with the link-end mends"): `make top-gds` with
  `TOP_ROUTED=9_fix` (one last round) from synthesis on a new machine
  routed clean (0 global-route overflow, 0 router violations). `signoff
  run signoff/tsu.toml --record` was run without its slowest checks, for
  time (`--only` lock, structure, crossings, placement, grid, routing,
  parasitics, corners, slack, clocks, electrical, sdc, constrained,
  exceptions, rebuilt, levels, power, ir; DRC, LVS, antenna, gatesim,
  equiv, rtl, mutants and the bench not run). Failed: setup -396.5 ps at
  SS in `func` (94 endpoints, tile 6's retire and request outputs and the
  spill chain's column 3 stage, behind last-round repeaters on wires of up
  to 105 fF) and -261.2 ps at SS in `shift`, hold -4.5 ps at FF in
  `capture` (one tile 7 input), 48 slew pins (worst 1.858 ns) and
  port-register skew 53.6 ps at SS (limit 50, `u_node_retime3`). Crossings
  failed on one entry that matched nothing once chain 4 no longer ended on
  a `ring_clk` register; with the entry removed, crossings pass (rerun).
  Passed: lock, structure, placement, grid, routing, parasitics, corners,
  power, IR drop, constrained, exceptions, sdc, levels and rebuilt; the
  verdict is SIGNOFF FAIL, 14 passed. The core reset's fan-out now meets
  setup, and the hold buffers fell to 15.35% (17.16% before; own check).
  41.62 mW on the virus, IR drop 1.53% on VDD and 1.65% on VSS; in scan
  shift, with every tile at its own shift power, 63.45 mW and 1.39% on
  VDD, 1.31% on VSS (1.59% and 1.50% with the tile's own drop, under 3% at
  1.25 times the power). Own checks: chain map, the top's scan shift
  through all 73 chains, reset, SLVT and channels pass; flat timing was
  not run, for time.
  <img src="runs/images/tsu_link_ends_build.png" width="480" alt="Routed tsu top of the make build with the link-end mends">
- **Previous make build** (5d0acb2, one last round, run record "Top with
  the closing run's causes fixed"): SIGNOFF FAIL, 24 passed; setup -27.3
  ps at SS on the core reset's fan-out (which 568ed84 moves), hold -0.6
  ps at FF in `capture`, 11 slew misses, port-register skew 55.3 ps;
  41.53 mW, IR drop 1.68% on VDD and 1.66% on VSS; own flat timing `clk`
  skew 112.0 ps at SS.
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
  fixed. Its figures were the top's rows in `runs/signoff.csv` until the
  latest build's run recorded its own. Own checks
  there: hold buffers 15.11%, flat `clk` skew 114.8 ps at SS and column
  offsets up to 31.5 ps. Runs F, G and H (last rounds by hand) and the
  earlier clock structures are in the run table.
- **Open at the top** (`signoff/pending` and the run records): setup and
  slew on the latest build, from the hold cells that the ECO's `capture`
  session puts on tile 6's outputs and the last round's repeaters on those
  nets (a routed wire of 105 fF between a driver and a repeater); the
  port-register skew; flat timing (skew through the hierarchy and boundary
  offsets, seen only flat; not run on the latest build) and hold-buffer
  area (15.35%), each with three or more recorded attempts; the closing
  `make signoff` from a clean checkout giving SIGNOFF PASS at both levels;
  tile inputs over 320 ps at SS, which no sign-off check counts.
- **RTL freeze: declared** at commit 24826bd, with the tile outline that
  54% utilization gives: die 89.802 x 89.640 um (8,049.9 um2), core
  88.722 x 88.560 um (specification, "RTL freeze"). A later RTL change
  needs a reason from a report, a review finding or a failing test; the
  link-end mend (842db99) names its failing tests.

| item | state |
|---|---|
| Specification, interface, spill and refill protocol, review table | written (`doc/`) |
| Murphi models of the spill link and the tile pipeline | pass at reduced sizes (`make model`, outside CI) |
| RTL, both levels, `RAYS` = 7 | bench (10 runs, `spill_share` new), coverage (100%) and mutants pass at both levels (842db99); the link-end benches on Icarus Verilog pass (`make link-ends`), and fail on the signed index in `make own-checks-bad`; top mutant 97 now caught by `status_clear_bound`; reset cases of the requirements added; the `rtl` difference of the fill link end was a synthesis naming artefact, fixed by mapping memories unwidened (passes on the new synthesis) |
| Constraints in `func`, `shift`, `capture`, both levels | sign-off times the `scan_en` tree from the port in `shift` and `capture` (5 ns settling at the top, 1 ns in a tile), `signoff run --early` passes on the placed tile and the synthesized top (857e8ab); scan ports cut in `func` at both levels, ring return cut in `shift`, scan steps between `clk` and `ring_clk` bounded, scan inputs into `ring_clk` registers bounded to 5 ns; exceptions, constrained, crossings and sdc pass on the pin buffer trial (crossings with the 1 ns bound first tried; constrained, exceptions and sdc again with the 5 ns bound; run record "Top clock tree, pin buffers") |
| Tile: synthesis to GDS, timing ECO, LEF and Liberty at three corners | done |
| Tile: `signoff run` | SIGNOFF PASS |
| Top: synthesis, floorplan, grid, placement, global route | tile origins on the track grids, no M7 reserve, rail stacks two cuts wide: 0 overflow after the tree and all repairs (8d9f3fa); edge pins moved off the first rail row's stacks (97bd23a, not yet routed) |
| Top: clock tree, repair, route, ECO, finish | trunks, legs and pin buffers at the tile clock pins, branch trees with lifts and delay chains, far tree loads moved to nearer buffers (5d0acb2); ECO sessions with clock splits grouped by distance (4bd3256), then last rounds of explicit edits with a route of the touched nets alone; routes clean on every build since 97bd23a (run records "Top built by make from synthesis", "Closing run", "Top with the closing run's causes fixed") |
| Top: GDS, `signoff run` | latest make build (568ed84, one last round; sign-off without DRC, LVS, antenna, gatesim, equiv, rtl, mutants and the bench, for time): slack (setup -396.5 ps at SS, hold -4.5 ps at FF), electrical (48 slew pins), clocks (port-register skew 53.6 ps) fail, crossings passes on a rerun with a stale entry removed; best so far the make build of 8a97567 with a third last round (d0a6fd7): 28 passed, IR drop then open and since passed on the closing run's database; not signed off |
| Own checks (`make own-checks`) | flat timing measures skew per clock and phase and offsets per column, and in `shift` holds scan_en at the scan flops, so every register behind a clock gate is timed (c6bed6f); on the latest build (5d0acb2) the chain map, the top's scan shift through all 73 chains, the reset checks, SLVT, utilization and channels pass, hold-buffer area (17.16%) and flat timing (`clk` skew 112.0 ps at SS, column 0 offset down to -5.0 ps; `shift` at FF passes) fail; `make own-checks-bad` passes (every check fails on its bad input, 59cb22c) |
| RTL freeze | declared at 24826bd, tile die 89.802 x 89.640 um |
| IR drop in scan shift | configurations `signoff/tsu_shift_ir.toml` and `signoff/tsu_tile_shift_ir.toml`, on the bench run `shift_power`; the top counts each tile at its own scan-shift power (6.69 mW, from the tile's run, in `power.macro_mw`) since 92d2bb9 |
| Hand-off | `make handoff` builds every view of both levels with a manifest (tried on the first-pass databases); integration notes in `doc/integration.rst` |

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, tile | >= 0, 1.0 GHz | +10.0 ps (sign-off) | Tile rebuilt by make (fourth rebuild), e380c29 |
| hold at SS, TT and FF, tile | >= 0 | +8.0 ps at FF (sign-off) | Tile rebuilt by make (fourth rebuild), e380c29 |
| placed setup at SS, top | within 5% of the period | -4.7 ps, one endpoint | Top placement on the fixed RTL (trial E), 863f10f |
| setup and hold, top | >= 0 in every mode | latest build, one last round: setup -396.5 ps at SS in func and -261.2 ps at SS in shift (last-round repeaters on tile 6's outputs), hold -4.5 ps at FF in capture (sign-off); build before: setup -27.3 ps at SS, hold -0.6 ps; make build, third last round: setup +7.9 ps at SS, hold +5.1 ps at FF, every mode and corner (sign-off) | Top with the link-end mends, 568ed84; Top with the closing run's causes fixed, 5d0acb2; Top built by make from synthesis, 5743131 |
| throughput | >= 500 nodes per ray per 1,000 cycles | 533.6 (3,735.2 per 1,000 cycles, 7 rays) | bench, 24826bd |
| node in to request out | <= 8 cycles | 7 | bench, 24826bd |
| tile cells | about 27,000 | 26,472 at `RAYS` = 7 (synthesis) | `make cell-count`, 96cba80 |
| top cells | about 15,000 | 18,986 (synthesis) | `make cell-count-top`, 24826bd |
| tile utilization | 54% | 54.12% at the floorplan | Tile sign-off after the ECO, a87ce15 |
| tile outline | square to 1.2:1 | 89.802 x 89.640 um | Tile sign-off after the ECO, a87ce15 |
| SLVT share | <= 25% per level | tile 0%; top 0% at synthesis | Tile sign-off after the ECO, a87ce15 |
| hold buffers | < 8% of cell area | tile 4.23% (own check on the fourth rebuild); top 15.35% on the latest build, 17.16% on the build before, 16.17% on the closing run, 15.11% on the make build's second round (own check) | Tile rebuilt by make (fourth rebuild), e380c29; Top with the link-end mends, 568ed84; Top with the closing run's causes fixed, 5d0acb2; Closing run, e3e9fa1; Top built by make from synthesis, 8a97567 |
| clock skew | <= 100 ps through the hierarchy | tile alone 54.8 ps (sign-off); top: latest build (568ed84) own flat timing not run, flow's final timing with the tiles by their views `clk` 106.6 ps at SS; own flat timing on the build before (5d0acb2): `clk` 112.0 ps at SS and 80.9 ps at FF, phase 0 109.3 ps at SS, phases 1 to 3 80.0 to 81.7 ps; closing run `clk` 167.6 ps at SS; make build `clk` 114.8 ps at SS; run G `clk` 101.0 ps at SS and 78.2 ps at FF, phase 0 95.4 ps at SS in shift and capture, the other phases 47.2 to 80.1 ps | Tile sign-off after the ECO, a87ce15; Top with the closing run's causes fixed, 5d0acb2; Top built by make from synthesis, 8a97567; Top ECO, last rounds (run G), 3632c42 |
| boundary offset | tile 0 to 25 ps before the top | latest build: -5.0 to 16.2 ps at SS and -1.1 to 9.0 ps at FF in func and capture (column 0 under, own flat timing); make build: 4.3 to 31.5 ps at SS in func (columns 1 and 3 over, own flat timing), 1.8 to 26.3 ps (flow's final timing); run G: 10.7 to 24.4 ps in func and capture at SS and FF, and 26.0 ps for column 3 in capture at FF (own flat timing); run F: 8.2 to 22.6 ps (own flat timing); earlier attempts in their run records | Top with the closing run's causes fixed, 5d0acb2; Top built by make from synthesis, 8a97567; Top ECO, second round (run F), b8f0770; Top ECO, last rounds (run G), 3632c42 |
| clock-pin slew at TT | <= 60 ps | tile 49.8 ps, sign-off clocks check passes; top: clock-pin slew passes on the latest build (63.2 ps at SS, 46.3 ps at FF, flow's final timing); 35.2 ps at TT on the make build (36.6 ps on run G), sign-off clocks check passes | Tile rebuilt by make, 40189f6; Top built by make from synthesis, 8a97567 |
| static IR drop | tile 0.5%, top 1.9% per rail, 3% for both at 1.25 times the power | tile 0.22% (virus, 3.74 mW) and 0.20% on VDD, 0.19% on VSS in scan shift (6.69 mW); top on the latest build 1.53% on VDD and 1.65% on VSS at 41.62 mW on the virus, and 1.39% on VDD, 1.31% on VSS in scan shift at 63.45 mW with every tile at its shift power; the levels together in scan shift 1.59% on VDD and 1.50% on VSS, 1.99% and 1.88% at 1.25 times the power. The top's scan-shift figures of earlier builds (1.07% at 39.84 mW) counted the tiles at their functional power and are not a measure of that workload | Top with the link-end mends, 857e8ab (tile) and 568ed84 (top) |
| scan chains | <= 800 flops, 5% balance in a tile | tile 8 of 735 or 736, top 9 of 789 to 791 | Tile placement at seven rays; Top with the closing run's causes fixed, 5d0acb2 |
| top outline and channels | bands and channels <= 10 um, die <= 85,640 um2 | 406.782 x 208.980 um (85,009 um2), widest band 9.984 um | Top floorplan on the track grids, 2cf08b2 |
| top global route | no overflow | 0 on the latest build (658 on the build before, 0 on the make build and the closing run) | Top with the link-end mends, 568ed84; Top built by make from synthesis, 8a97567 |
| top routing and DRC | clean | 0 router markers, 0 DRC violations, LVS traced clean (sign-off on the make build and on run G) | Top built by make from synthesis, 8a97567; Top ECO, last rounds (run G), 3632c42 |

## Using the repository

The tools are those of the `chip` machine: OpenROAD-flow-scripts in
`$FLOW_HOME` (`/opt/orfs/flow`) with its ASAP7 platform, OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, and the `signoff`
command, which is the project's sign-off and must be on the `PATH`. The
Murphi models need the Debian package `rumur`.

| command | what it does | time (6 threads) |
|---|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the link-end benches on Icarus Verilog (`make link-ends`), the tile flow through placement with its floorplan and scan checks, `signoff run --early` on the placed tile and the synthesized top | 14.3 min (clean checkout of commit 9bf51ab, environment emptied but for `PATH`, empty HOME, `SIGNOFF_JOBS=6`, beside the top's global and detailed route): 5 passed, 0 failed; 11.8 min on 061aaa2 (the same way, 4 steps, beside the top's tree stage); 9.5 min on 33fd352, machine otherwise idle |
| `make link-ends` | the spill and fill link ends alone, four-state, on Icarus Verilog: every tile granted in turn, every fill sent and every L1 credit returned | 0.5 s |
| `make tile-place` | tile synthesis to a placed, scan-stitched database | 4 min |
| `make tile-gds tile-views` | tile clock tree, routing, timing ECO, GDS, LEF and Liberty | 46 min from synthesis (commit 40189f6), 31 of them in routing |
| `make top-place`, `make top-grt` | top synthesis, floorplan, grid, placement, global route | 5 min at 8 threads to the placed top (commit 9f2c10e); the placement global route 3.5 min at 4 |
| `make top-gds` | top clock tree, repair, global and detailed route, ECO, last rounds, finish, timing by mode and corner, layout picture | from synthesis on commit 568ed84 with `TOP_CORES=8 TOP_ROUTE_CORES=14 TOP_ROUTED=9_fix`, 3 h 56 min: clock tree 11.8 min, detailed route 57.5 min, ECO 74.5 min (about 55 of them its route), last round about 72 min (its route 57 min, 7 passes); from synthesis on commit 5d0acb2 with `TOP_CORES=8 TOP_ROUTE_CORES=14 TOP_ROUTED=9_fix` (one last round), 3 h 45 min: clock tree 14.0 min, detailed route 47.6 min, ECO 64 min (53 of them its route), last round 62 min (its route tried twice); from synthesis on commit 8a97567, about 4 hours: clock tree 14.5 min, repair and test-mode hold 6.6 min, global route 9.3 min, detailed route 43.5 min, ECO 57 min (47 of them its route), last rounds 56 and 57 min (about 50 each in their routes), finish and final timing 7 min |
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
