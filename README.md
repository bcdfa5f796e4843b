# TSU: traversal sort unit

The traversal sort unit is the sort-and-stack stage of a GPU ray-tracing
core. It takes box-tested wide nodes from eight box testers, sorts each
node's hit children by entry distance, keeps an 8-entry stack for every ray
in flight (spilling to the L1 and refilling as the stack drains), culls
entries beyond the ray's closest hit and issues each ray's next node
request. It is built as eight copies of one hardened tile, `tsu_tile`, under
a top level, `tsu`, in ASAP7 at 1.0 GHz, with all storage in flip-flops and
no macros.

<img src="runs/images/tsu_tile_routed.png" width="320" alt="Routed tsu_tile, cells coloured by unit">

The routed tile (89.8 x 89.6 um): node input along the south edge, the sort
network above it, stack, pop and spill logic in the middle and north.

## Status

The design is **not signed off**: the tile is, the top is not. Each run
is recorded in `runs/`, and each figure below names its run and commit.

- **Tile: signed off.** `signoff run signoff/tsu_tile.toml` gives SIGNOFF
  PASS (26 checks passed; 8 not applicable, `record` among them because
  the run wrote the figures) on the tile built by
  `make tile-gds tile-views NUM_CORES=6` at commit a87ce15, whose
  routed-database ECO stage cleared the first run's setup, hold and
  clock-slew misses. `signoff/pending` is empty.
- **Top: first full pass, not signed off.** The top reached GDS and a
  full `signoff run signoff/tsu.toml` (run record "Top sign-off, first
  full run", route stages of commit f720607, stages run by hand with the
  make recipes' settings): SIGNOFF FAIL with 21 checks passed and 8 failed
  (rtl, crossings, routing, drc, lvs, slack, clocks, electrical). The route
  was cut to two detailed-router passes to reach sign-off, so 3,999 router
  markers, 736 DRC markers and 82 shorts remain. Func setup at SS is
  -679.6 ps on the tiles' scan inputs, hold -121.7 ps at SS and -110.1 ps
  at FF, clock-pin slew 335.3 ps at TT. Every miss stands in
  `signoff/pending` with its figure. Bench, coverage, mutants, gate-level
  simulation, equivalence, grid, power and IR drop pass (1.69% with the
  virus run, 1.04% in scan shift, limit 1.9%).
- **Top: what comes next.** The top's registers in columns 0 and 1 are
  clocked about 58 ps later on routed wires than the tree stage
  estimates, which breaks the boundary budget (15.0 to 69.5 ps against 0
  to 25 in flat timing) and puts 1,294 hold misses on the node-bus inputs
  of tiles 0 to 3. A repair on global-route wires put its delay cells into
  the full south band and wrecked the placement (run record "Top route,
  first passes"), so the route stage now routes without repair; the timing
  ECO stage on the routed top is not written yet.
- **RTL freeze: declared** at commit 24826bd, with the tile outline that
  54% utilization gives: die 89.802 x 89.640 um (8,049.9 um2), core
  88.722 x 88.560 um (specification, "RTL freeze"). A later RTL change
  needs a reason from a report, a review finding or a failing test.

| item | state |
|---|---|
| Specification, interface, spill and refill protocol, review table | written (`doc/`) |
| Murphi models of the spill link and the tile pipeline | pass at reduced sizes (`make model`, outside CI) |
| RTL, both levels, `RAYS` = 7 | bench, coverage (100%) and mutants pass; survivor top 97 listed in `runs/`; the top's `rtl` check finds 9 registers of the fill link end that differ, not yet examined |
| Constraints in `func`, `shift`, `capture`, both levels | written; both levels' early sign-off passes |
| Tile: synthesis to GDS, timing ECO, LEF and Liberty at three corners | done |
| Tile: `signoff run` | SIGNOFF PASS |
| Top: synthesis, floorplan, grid, placement, global route | placed within 5%; global route overflows by 181 to 659 |
| Top: clock tree, repair, route, finish | done once, with timing, hold-buffer area and router markers missed |
| Top: GDS, `signoff run` | GDS; SIGNOFF FAIL, 8 checks pending |
| Own checks (`make own-checks`) | tile's pass; on the first-pass top, chain maps, chains, scan shift through all 73 chains, SLVT, channels and four-state reset pass; hold-buffer area and flat timing (all six modes and corners) fail |
| RTL freeze | declared at 24826bd, tile die 89.802 x 89.640 um |
| IR drop in scan shift | configurations `signoff/tsu_shift_ir.toml` and `signoff/tsu_tile_shift_ir.toml`, on the bench run `shift_power` |

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, tile | >= 0, 1.0 GHz | +15.1 ps (sign-off) | Tile sign-off after the ECO, a87ce15 |
| hold at SS, TT and FF, tile | >= 0 | +6.9 ps at FF (sign-off) | Tile sign-off after the ECO, a87ce15 |
| placed setup at SS, top | within 5% of the period | -4.7 ps, one endpoint | Top placement on the fixed RTL (trial E), 863f10f |
| setup and hold, top | >= 0 in every mode | func SS setup -679.6 ps, hold -121.7 ps SS, -110.1 ps FF (sign-off) | Top sign-off, first full run, f720607 |
| throughput | >= 500 nodes per ray per 1,000 cycles | 533.6 (3,735.2 per 1,000 cycles, 7 rays) | bench, 24826bd |
| node in to request out | <= 8 cycles | 7 | bench, 24826bd |
| tile cells | about 27,000 | 26,472 at `RAYS` = 7 (synthesis) | `make cell-count`, 96cba80 |
| top cells | about 15,000 | 18,986 (synthesis) | `make cell-count-top`, 24826bd |
| tile utilization | 54% | 54.12% at the floorplan | Tile sign-off after the ECO, a87ce15 |
| tile outline | square to 1.2:1 | 89.802 x 89.640 um | Tile sign-off after the ECO, a87ce15 |
| SLVT share | <= 25% per level | tile 0%; top 0% at synthesis | Tile sign-off after the ECO, a87ce15 |
| hold buffers | < 8% of cell area | tile 3.8%; top 14.73% on the routed top (own check) | Tile ECO, a87ce15; Top sign-off, first full run, f720607 |
| clock skew | <= 100 ps through the hierarchy | tile alone 54.8 ps (sign-off); top 143.9 ps for clk at SS in flat timing | Tile sign-off after the ECO, a87ce15; Top sign-off, first full run, f720607 |
| boundary offset | tile 0 to 25 ps before the top | 15.0 to 69.5 ps at SS in func (flat timing, routed top) | Top sign-off, first full run, f720607 |
| clock-pin slew at TT | <= 60 ps | tile 51.2 ps | Tile sign-off after the ECO, a87ce15 |
| static IR drop | tile 0.5%, top 1.9% per rail | tile 0.22% (virus), 0.20% in scan shift at 6.68 mW; top 1.69% (virus, 40.8 mW), 1.04% in scan shift (39.1 mW) | Tile sign-off after the ECO, a87ce15; Tile IR drop in scan shift, bf65bbd; Top sign-off, first full run, f720607 |
| scan chains | <= 800 flops, 5% balance in a tile | tile 8 of 735 or 736, top 9 of 789 or 790 | Tile placement at seven rays; Top placement on the fixed RTL, 863f10f |
| top outline and channels | bands and channels <= 10 um | 401.6 x 207.4 um, widest band 9.99 um | Top placement on the fixed RTL, 863f10f |
| top global route | no overflow | 181 in trial E at placement; 659 in the route stage after the tree and repair | Top placement on the fixed RTL, 863f10f; Top route, first passes, f720607 |
| top routing and DRC | clean | 3,999 router markers after two passes, 736 DRC markers, 82 shorts (sign-off) | Top sign-off, first full run, f720607 |

## Using the repository

The tools are those of the `chip` machine: OpenROAD-flow-scripts in
`$FLOW_HOME` (`/opt/orfs/flow`) with its ASAP7 platform, OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, and the `signoff`
command, which is the project's sign-off and must be on the `PATH`. The
Murphi models need the Debian package `rumur`.

| command | what it does | time (6 threads) |
|---|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile flow through placement with its floorplan and scan checks, `signoff run --early` on the placed tile and the synthesized top | 16 min (clean checkout of commit bcf63bc, empty HOME, `SIGNOFF_JOBS=8` beside the own checks) |
| `make tile-place` | tile synthesis to a placed, scan-stitched database | 4 min |
| `make tile-gds tile-views` | tile clock tree, routing, timing ECO, GDS, LEF and Liberty | 50 min |
| `make top-place`, `make top-grt` | top synthesis, floorplan, grid, placement, global route | 45 min (4 threads) |
| `make top-gds` | top clock tree, repair, global and detailed route, finish, timing by mode and corner, layout picture | not timed end to end; global route 14 min at 8 threads, two router passes 50 min at 14, each full router pass about 42 min at 8 (`runs/`). `TOP_ROUTE_ITERATIONS=1 TOP_ROUTE_DIRTY=1` cuts the router short for a first pass |
| `make model` | the Murphi protocol models | 10 min |
| `make signoff` | every level to GDS, `signoff run` on each, then the project's own checks | hours; the top's `signoff run` alone took 27 min on 12 cores |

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
