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
- **Top: routing, not signed off.** The top's placement at SS is within
  5% of the period (-4.7 ps in the recorded trial, commit 863f10f). With
  the hold-delay cells freed for its hold repair (commit a560bb4), the
  clock tree and repair stages end with setup met (+14.2 ps at SS after
  the func repair, estimated parasitics) and 7,285 hold buffers, 14.6% of
  the top's cell area against 8%; func hold is still -56 ps, capture-phase
  skew through the hierarchy reaches 108.2 ps against 100, and one
  column's capture offset 37.7 ps against 25 (run record "Top clock tree
  and repair, first trials", fourth trial). Its first route pass ended
  global route with 659 overflows and -85.6 ps of setup after repair, on
  the scan inputs of the tiles. The top has no GDS or `signoff run` yet;
  the top-level scan shift, flat timing, boundary skew and the top's own
  checks have not run on a final top.
- **RTL freeze: declared** at commit 24826bd, with the tile outline that
  54% utilization gives: die 89.802 x 89.640 um (8,049.9 um2), core
  88.722 x 88.560 um (specification, "RTL freeze"). A later RTL change
  needs a reason from a report, a review finding or a failing test.

| item | state |
|---|---|
| Specification, interface, spill and refill protocol, review table | written (`doc/`) |
| Murphi models of the spill link and the tile pipeline | pass at reduced sizes (`make model`, outside CI) |
| RTL, both levels, `RAYS` = 7 | bench, coverage (100%) and mutants pass; survivor top 97 listed in `runs/` |
| Constraints in `func`, `shift`, `capture`, both levels | written; both levels' early sign-off passes |
| Tile: synthesis to GDS, timing ECO, LEF and Liberty at three corners | done |
| Tile: `signoff run` | SIGNOFF PASS |
| Top: synthesis, floorplan, grid, placement, global route | placed within 5%; global route overflows by 181 to 659 |
| Top: clock tree, repair, route, finish | clock tree and repair run, hold and hold-buffer area missed; first route pass under way |
| Top: GDS, `signoff run` | not reached |
| Own checks (`make own-checks`) | tile's pass; top chain maps and flat timing reworked, not yet run on a final top |
| RTL freeze | declared at 24826bd, tile die 89.802 x 89.640 um |
| IR drop in scan shift | configurations `signoff/tsu_shift_ir.toml` and `signoff/tsu_tile_shift_ir.toml`, on the bench run `shift_power` |

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, tile | >= 0, 1.0 GHz | +15.1 ps (sign-off) | Tile sign-off after the ECO, a87ce15 |
| hold at SS, TT and FF, tile | >= 0 | +6.9 ps at FF (sign-off) | Tile sign-off after the ECO, a87ce15 |
| placed setup at SS, top | within 5% of the period | -4.7 ps, one endpoint | Top placement on the fixed RTL (trial E), 863f10f |
| throughput | >= 500 nodes per ray per 1,000 cycles | 533.6 (3,735.2 per 1,000 cycles, 7 rays) | bench, 24826bd |
| node in to request out | <= 8 cycles | 7 | bench, 24826bd |
| tile cells | about 27,000 | 26,472 at `RAYS` = 7 (synthesis) | `make cell-count`, 96cba80 |
| top cells | about 15,000 | 18,986 (synthesis) | `make cell-count-top`, 24826bd |
| tile utilization | 54% | 54.12% at the floorplan | Tile sign-off after the ECO, a87ce15 |
| tile outline | square to 1.2:1 | 89.802 x 89.640 um | Tile sign-off after the ECO, a87ce15 |
| SLVT share | <= 25% per level | tile 0%; top 0% at synthesis | Tile sign-off after the ECO, a87ce15 |
| hold buffers | < 8% of cell area | tile 3.8%; top 14.6% after the tree and repair (estimated) | Tile ECO, a87ce15; Top clock tree, fourth trial, a560bb4 |
| clock skew | <= 100 ps through the hierarchy | tile alone 54.8 ps (sign-off); top trial 104 ps at SS | Tile sign-off after the ECO, a87ce15; Top clock tree, first trials, 24ae22e |
| boundary offset | tile 0 to 25 ps before the top | 9.2 to 37.7 ps after repair (estimated) | Top clock tree, first trials, 7914bac |
| clock-pin slew at TT | <= 60 ps | tile 51.2 ps | Tile sign-off after the ECO, a87ce15 |
| static IR drop | tile 0.5%, top 1.9% per rail | tile 0.22% (virus), 0.20% in scan shift at 6.68 mW; top not run | Tile sign-off after the ECO, a87ce15; Tile IR drop in scan shift, bf65bbd |
| scan chains | <= 800 flops, 5% balance in a tile | tile 8 of 735 or 736, top 9 of 789 or 790 | Tile placement at seven rays; Top placement on the fixed RTL, 863f10f |
| top outline and channels | bands and channels <= 10 um | 401.6 x 207.4 um, widest band 9.99 um | Top placement on the fixed RTL, 863f10f |
| top global route | no overflow | 181 in trial E at placement; 659 in the route stage after the tree and repair | Top placement on the fixed RTL, 863f10f; Top clock tree, fourth trial, a560bb4 |

## Using the repository

The tools are those of the `chip` machine: OpenROAD-flow-scripts in
`$FLOW_HOME` (`/opt/orfs/flow`) with its ASAP7 platform, OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, and the `signoff`
command, which is the project's sign-off and must be on the `PATH`. The
Murphi models need the Debian package `rumur`.

| command | what it does | time (6 threads) |
|---|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile flow through placement with its floorplan and scan checks, `signoff run --early` on the placed tile and the synthesized top | 17 min (clean checkout of commit c9c22af, empty HOME, `SIGNOFF_JOBS=8` beside a route run) |
| `make tile-place` | tile synthesis to a placed, scan-stitched database | 4 min |
| `make tile-gds tile-views` | tile clock tree, routing, timing ECO, GDS, LEF and Liberty | 50 min |
| `make top-place`, `make top-grt` | top synthesis, floorplan, grid, placement, global route | 45 min (4 threads) |
| `make top-gds` | top clock tree, repair, route, finish, timing by mode and corner; stops in the repair for now | see `runs/` |
| `make model` | the Murphi protocol models | 10 min |
| `make signoff` | every level to GDS, `signoff run` on each, then the project's own checks; stops at the top for now | hours |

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
