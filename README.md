# TSU: traversal sort unit

The traversal sort unit is the sort-and-stack stage of a GPU ray-tracing
core. It takes box-tested wide nodes from eight box testers, sorts each
node's hit children by entry distance, keeps an 8-entry stack for every ray
in flight (spilling to the L1 and refilling as the stack drains), culls
entries beyond the ray's closest hit and issues each ray's next node
request. It is built as eight copies of one hardened tile, `tsu_tile`, under
a top level, `tsu`, in ASAP7 at 1.0 GHz, with all storage in flip-flops and
no macros.

<img src="runs/images/tsu_tile_routed.png" width="320" alt="Routed tsu_tile, cells coloured by unit"> <img src="runs/images/tsu_mend_build.png" width="480" alt="Routed tsu top, make build of 884186d">

The routed tile (89.8 x 89.6 um): node input along the south edge, the sort
network above it, stack, pop and spill logic in the middle and north. The
routed top, the layout of record (406.8 x 209.0 um): eight tiles in four columns and two
rows, the node retiming along the south edge, requests along the north,
spill and refill down the east edge and along the middle channel.

## Status

`signoff run` gives SIGNOFF PASS on each level's layout of record, every
check run, but the design is **not signed off**: `make signoff` has not
run whole, and the top's own flat timing and hold-buffer checks fail
(`signoff/pending`). Those own checks judge targets of the requirements
that sign-off does not: the hold-buffer area, the clock skew through the
hierarchy, and hold at FF in `shift` and `capture` timed flat. Each figure
below is from the layout of record of its level and names its run record
(in `runs/`; the run table is `runs/index.rst`) and commit. Earlier
layouts, their figures and the faults mended since are in the run
records.

- **Tile: signed off.** Make build of 857e8ab (run record "Top with the
  link-end mends"): `signoff run signoff/tsu_tile.toml --record` gives
  SIGNOFF PASS, 27 checks passed: setup +10.0 ps at SS, hold +8.0 ps at
  FF, the `scan_en` tree timed in `shift` and `capture` (12,134 endpoints
  under its bound); 3.74 mW and IR drop 0.22% on the virus, 6.69 mW and
  0.20% on VDD, 0.19% on VSS in scan shift.
- **Top: SIGNOFF PASS, not signed off** (`make signoff` has not run
  whole; own flat timing and hold buffers fail, `signoff/pending`).
  Make build of 884186d with `TOP_ROUTED=9_mend`
  (one last round and the mend round; run record "Top with the mend
  round"): `signoff run signoff/tsu.toml -j 12 --record`, every check,
  gives SIGNOFF PASS, 30 passed (frozen, antenna, faults and record not
  applicable), with no pending row for the top's timing or clocks. Setup
  +6.1 ps at SS in `func` (+128.1 ps in `shift`, +131.2 ps in `capture`),
  hold +2.7 ps at FF in `capture` and at least that in every mode and
  corner; port-register skew 43.2 ps at SS (limit 50), clock-pin slew
  41.4 ps at TT; no pin over 320 ps of slew (worst 313.7 ps); DRC and LVS
  clean. 41.47 mW on the virus, IR drop 1.51% on VDD and 1.62% on VSS; in
  scan shift, with every tile at its own shift power, 63.37 mW and 1.39%
  on VDD, 1.31% on VSS (1.99% and 1.88% with the tile's own drop at 1.25
  times the power, limit 3%).
- **Own checks on the top's layout of record** (`make own-checks`):
  the chain map, the scan shift through all 73 chains, the reset checks on
  RTL and netlists, SLVT, chains, utilization and channels pass; hold
  buffers fail (15.25% of the top's cell area, limit under 8%); flat
  timing, now run in all three modes, fails: `clk` skew through the
  hierarchy 103.5 ps and phase 0 106.6 ps at SS, hold -6.2 ps at FF in
  `shift` and `capture` on input paths that sign-off reads at +5.9 ps and
  more (flat timing's port budget, counted from the mean clock arrival
  over the registers that it sees, the tiles' included, puts the input
  12.1 ps earlier), and column 3's capture offset -4.1 ps at SS; `func`
  setup, hold and every `func` column offset pass (10.5 to 19.9 ps at SS).
- **Open** (`signoff/pending`, each row with its cause): flat timing and
  the top's hold-buffer area. `shift` hold at FF in flat timing passed
  before the repairs and misses now, and the capture offsets reach
  13.2 ps against 12.3 ps then. Not counted by any sign-off check: 290
  tile inputs over 320 ps of slew at SS
  (523 over 280 ps, the worst 674.9 ps at `u_tile3/node_ptr[104]`; 612 over
  280 ps before the repairs), which the last rounds leave out
  (`TOP_FIX_TILE_INPUTS=0`).
- **RTL freeze: declared** at commit 24826bd, with the tile outline that
  54% utilization gives: die 89.802 x 89.640 um (8,049.9 um2), core
  88.722 x 88.560 um (specification, "RTL freeze"). A later RTL change
  needs a reason from a report, a review finding or a failing test; the
  link-end mend (842db99) names its failing tests.
- **Mend round changed since the layout of record, not yet run** (commit
  600ac57; run record "Top hold over the flat port budget"): its hold
  sessions now hold every endpoint behind an input to its margin plus the
  amount by which flat timing's port budget starts earlier than
  sign-off's (estimated from the tiles' register counts and latencies,
  `build/tsu_tile/registers.txt`), and endpoints behind tile outputs in
  `shift` and `capture` to 10 ps. `make top-gds` therefore builds a
  layout that has not been built yet; the layout of record is the make
  build of 884186d. The rebuild of the top from synthesis on this
  machine repeats the global route of the make build of 568ed84, on which
  the layout of record was built, to the tenth of a ps, and was in its
  detailed route at commit dfd7f25; the own flat timing misses
  above stand until that layout is built and checked.
- **ECO options that the layout of record does not use** stay in the make
  recipe, off or beside its `TOP_ROUTED=9_mend`: the second and third last
  rounds (`TOP_ROUTED=9_fix2`, `9_fix3`; run at 20a4cd6 and d0a6fd7), the
  register window (`TOP_ECO_REGISTER_WINDOW=1`; run on the closing run,
  6f282f0), clock nets left as routed (`TOP_ECO_CLOCK_SPLITS=0`) and the
  untouched signal wires kept (`TOP_ECO_REROUTE=touched`; both run at
  b8f0770), and tile inputs in the last round's slew target
  (`TOP_FIX_TILE_INPUTS=1`; run at 3632c42). None runs in CI.

| item | state |
|---|---|
| Specification, interface, spill and refill protocol, review table | written (`doc/`) |
| Murphi models of the spill link and the tile pipeline | pass at reduced sizes (`make model`, outside CI) |
| RTL, both levels, `RAYS` = 7 | bench (10 runs), coverage (100%) and mutants (30 of 30 and 20 of 20 at each level) pass at both levels (`make ci` on cf6aeea); the directed run's `negative_key` case fails on negative keys taken as 1 (`tests/cases/node_input_clamp_one.patch`, run record "Bench mutants"); the link-end benches pass on Icarus Verilog (`make link-ends`) |
| Constraints in `func`, `shift`, `capture`, both levels | `signoff run --early` passes on the placed tile and the synthesized top (857e8ab); constrained, exceptions, sdc and crossings pass on both layouts of record; the `scan_en` tree is timed from the port in `shift` and `capture` (5 ns settling at the top, 1 ns in a tile) |
| Tile: synthesis to GDS, timing ECO, LEF and Liberty at three corners | done; SIGNOFF PASS (857e8ab) |
| Top: synthesis, floorplan, grid, placement, global route | 0 global-route overflow after the tree and all repairs (568ed84) |
| Top: clock tree, repair, route, ECO, finish | routed clean; the ECO matches each column's test-mode clocks to `func` (ea27521, abf756e); the mend round sets the column offsets, the port registers as sign-off counts them, express chains for the core reset and hold at FF in every mode (884186d) |
| Top: `signoff run` | SIGNOFF PASS, 30 passed (884186d) |
| Own checks (`make own-checks`) | chain map, scan shift (73 chains), reset, SLVT, chains, utilization and channels pass; hold buffers at the top (15.25%) and flat timing fail (884186d); flat timing runs in all three modes and checks the bound on `scan_en` at the phase muxes; `make own-checks-bad` passes (every check fails on its bad input, 884186d) |
| IR drop in scan shift | `signoff/tsu_shift_ir.toml` and `signoff/tsu_tile_shift_ir.toml`, on the bench run `shift_power`; the top counts each tile at its own scan-shift power (6.69 mW, typed into `power.macro_mw`, to be stated again when the tile changes) |
| Hand-off | `make handoff` builds every view of both levels with a manifest (tried on the first-pass databases, not on the layouts of record); integration notes in `doc/integration.rst` |

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, tile | >= 0, 1.0 GHz | +10.0 ps (sign-off) | Top with the link-end mends (tile), 857e8ab |
| hold at SS, TT and FF, tile | >= 0 | +8.0 ps at FF (sign-off) | Top with the link-end mends (tile), 857e8ab |
| placed setup at SS, top | within 5% of the period | -2.0 ps on placement estimates | Top with the link-end mends, 568ed84 |
| setup and hold, top | >= 0 in every mode | setup +6.1 ps at SS in `func` (+128.1 ps in `shift`, +131.2 ps in `capture`), hold +2.7 ps at FF in `capture`, met in every mode and corner (sign-off); flat timing: hold **missed** at FF in `shift` and `capture` (-6.2 ps, input paths; own check) | Top with the mend round, 884186d |
| throughput | >= 500 nodes per ray per 1,000 cycles | 533.6 (3,735.2 per 1,000 cycles, 7 rays; sign-off's bench) | Top with the mend round, 884186d |
| node in to request out | <= 8 cycles | 7 (sign-off's bench) | Top with the mend round, 884186d |
| tile cells | about 27,000 | 26,472 at `RAYS` = 7 (synthesis) | `make cell-count`, 96cba80 |
| top cells | about 15,000 | 18,995 (sign-off's synthesis count) | Top with the mend round, 884186d |
| tile utilization | 54% | 54.12% at the floorplan | Tile sign-off after the ECO, a87ce15 |
| tile outline | square to 1.2:1 | 89.802 x 89.640 um | Tile sign-off after the ECO, a87ce15 |
| SLVT share | <= 25% per level | tile 0%, top 0% (own check) | Top with the mend round, 884186d |
| hold buffers | < 8% of cell area | tile 4.23%; **missed** at the top: 15.25% (own check) | Top with the mend round, 884186d |
| clock skew | <= 100 ps through the hierarchy | tile alone 54.8 ps (sign-off); top: **missed**: `clk` 103.5 ps at SS (87.8 ps at FF), phase 0 106.6 ps at SS (90.4 ps at FF), phases 1 to 3 at most 84.0 ps (own flat timing) | Tile sign-off after the ECO, a87ce15; Top with the mend round, 884186d |
| boundary offset | tile 0 to 25 ps before the top | `func`: 10.5 to 19.9 ps at SS, 7.0 to 16.0 ps at FF; `capture`: **missed** at SS in column 3 (-4.1 ps; 0.5 to 13.2 ps for the others), 5.9 to 16.0 ps at FF (own flat timing) | Top with the mend round, 884186d |
| clock-pin slew at TT | <= 60 ps | tile 49.8 ps, top 41.4 ps (sign-off) | Tile rebuilt by make, 40189f6; Top with the mend round, 884186d |
| port-register skew | within 5% of the period (50 ps) of their mean arrival (sign-off) | 43.2 ps at SS, 34.5 ps at TT, 32.7 ps at FF (4,129 registers) | Top with the mend round, 884186d |
| static IR drop | tile 0.5%, top 1.9% per rail, 3% for both at 1.25 times the power | tile 0.22% on the virus (3.74 mW), 0.20% on VDD and 0.19% on VSS in scan shift (6.69 mW); top 1.51% on VDD and 1.62% on VSS on the virus (41.47 mW), 1.39% and 1.31% in scan shift (63.37 mW, each tile at its shift power); both levels in scan shift 1.59% and 1.50%, 1.99% and 1.88% at 1.25 times the power | Top with the link-end mends (tile), 857e8ab; Top with the mend round, 884186d |
| scan chains | <= 800 flops, 5% balance in a tile | tile 8 chains of 735 or 736 registers; at the top 73 chains of 735 to 792 registers (9 of the top's own, 64 through the tiles), 63 lockup latches; the chain summaries equal the committed ones | Tile placement at seven rays; Top with the mend round, 884186d |
| top outline and channels | bands and channels <= 10 um, die <= 85,640 um2 | 406.782 x 208.980 um (85,009 um2), widest band 9.984 um | Top floorplan on the track grids, 2cf08b2 |
| top global route | no overflow | 0 | Top with the link-end mends, 568ed84 |
| top routing, DRC and LVS | clean | 0 router markers; DRC and LVS pass (sign-off; LVS traces the GDS's metal to the cells' pins, the kit has no deck) | Top with the mend round, 884186d |

## Using the repository

The tools are those of the `chip` machine: OpenROAD-flow-scripts in
`$FLOW_HOME` (`/opt/orfs/flow`) with its ASAP7 platform, OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, and the `signoff`
command, which is the project's sign-off and must be on the `PATH`. The
Murphi models need the Debian package `rumur`.

| command | what it does | time (6 threads) |
|---|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the link-end benches on Icarus Verilog (`make link-ends`), the tile flow through placement with its floorplan and scan checks, `signoff run --early` on the placed tile and the synthesized top | 24.6 min (clean clone of commit cf6aeea, environment emptied but for `PATH`, empty HOME, `SIGNOFF_JOBS=6`, machine otherwise idle): 5 passed, 0 failed, the function checks 14.5 min of it; 11.6 min on 23652f8 on an earlier machine; here the top's bench check alone took 141 to 176 s in each run, with the bench of 4d0aa17 and of cf6aeea alike |
| `make link-ends` | the spill and fill link ends alone, four-state, on Icarus Verilog: every tile granted in turn, every fill sent and every L1 credit returned | 0.5 s |
| `make tile-place` | tile synthesis to a placed, scan-stitched database | 4 min |
| `make tile-gds tile-views` | tile clock tree, routing, timing ECO, GDS, LEF and Liberty; `make build/tsu_tile/registers.txt` counts the registers behind each tile clock pin and their mean latency, for the mend round | 46 min from synthesis (commit 40189f6), 31 of them in routing; on the present machine about 1 h 50 min (sources of 5fcb3f1), the route 41.5 min |
| `make top-place`, `make top-grt` | top synthesis, floorplan, grid, placement, global route | 5 min at 8 threads to the placed top (commit 9f2c10e); the placement global route 3.5 min at 4 |
| `make top-gds` | top clock tree, repair, global and detailed route, ECO, last rounds, finish, timing by mode and corner, layout picture; the default `TOP_ROUTED=9_mend` runs one last round, then the mend round; with the sources of 884186d it gave the layout of record, with the mend round of 600ac57 it has not yet run | from synthesis on commit 568ed84 with `TOP_CORES=8 TOP_ROUTE_CORES=14 TOP_ROUTED=9_fix`, 3 h 56 min: clock tree 11.8 min, detailed route 57.5 min, ECO 74.5 min (about 55 of them its route), last round about 72 min (its route 57 min); from the ECO on, on commit abf756e with the same settings, 2 h 23 min: ECO sessions 16.7 min, ECO route 59.7 min, last round 61 min (its route 56.2 min), finish and timing about 5 min; from the mend round on, on commit 884186d with `TOP_ROUTED=9_mend`, 1 h 24 min: mend sessions 17.1 min, its route 59.9 min, finish and timing about 6 min; on the present machine (sources of 5fcb3f1) the clock tree took 34.5 min and the global route 15.5 min |
| `make top-eco` | the timing ECO on the routed top: in func a session for slew and clock net splits (none with `TOP_ECO_CLOCK_SPLITS=0`), one for the boundary offsets and one for setup and hold, then one per test mode and corner, then a last func session for slew and hold that routes every edit and keeps untouched clock wires; then the last rounds (`flow/tsu/eco_fix.tcl`): slew and setup at SS, hold at FF in each mode, by explicit edits timed on the extraction, and a route of the touched nets alone, (`TOP_ROUTED=9_fix3` runs three rounds, `9_fix2` two, run H's recipe, and `9_fix` one); then the mend round (`flow/tsu/eco_mend.tcl`, after the first last round): column offsets, the port registers as sign-off counts them, express chains on far buffer trees, hold cells out of input paths short of setup, hold at FF in each mode (endpoints behind inputs also over flat timing's earlier port budget, behind tile outputs in the test modes to 10 ps), and a route of the touched nets alone | see `make top-gds`; the third last round has been run by hand only |
| `make handoff` | every hand-off view of both levels and their manifest, from the final databases | 5 min at 2 threads |
| `make model` | the Murphi protocol models | 10 min |
| `make signoff` | every level to GDS, `signoff run` and the scan-shift IR configuration on each (the tile's beside the top's build at `SIGNOFF_TILE_JOBS` cores, 4 by default, the top's scan-shift IR beside the own checks), the chain summaries, then the project's own checks; it goes on after a failed sign-off and fails at its end; `SIGNOFF_ARGS=--record` records a closing run; the default `TOP_ROUTED=9_mend` builds the top with the mend round as it stands (see `make top-gds`) | about 6 hours at `NUM_CORES=6 TOP_CORES=8 TOP_ROUTE_CORES=14` by the stage times of the make builds (not yet run whole: the closing run from a clean clone of 6f282f0 reached the top's first last round in 3 h 47 min, the tile's build taking 49 min); the tile's `signoff run` took 19.4 min at `-j 6` (1.6d), the top's 20.3 min at `-j 12` on 884186d, every check |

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
