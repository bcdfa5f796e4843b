Runs
====

Each row is one run that decided something. The record beside it gives the
tool's lines, the diagnosis and what followed. Slack is at the slow corner
(SS, 0.63 V, 100 C) in ``func`` unless the record says otherwise, with
placement parasitics before the clock tree and ideal clocks. Area is the
standard-cell area without fill.

=====================================  ======  ==========  ========  ========  =========  ========  =====  ==========
run                                    level   stage       WNS (ps)  TNS (ps)  hold       overflow  DRC    area (um2)
=====================================  ======  ==========  ========  ========  =========  ========  =====  ==========
`Tile size against RAYS`_              tile    synthesis   --        --        --         --        --     3,829 (7)
`Tile placement at eight rays`_        tile    placement   -15.4     -16.8     +10.3      --        --     4,556
`Tile placement at seven rays`_        tile    placement   +37.8     0.0       +28.9      --        --     4,258
`Tile to GDS`_                         tile    GDS         +0.2      0.0       +4.9 FF    0         0      4,574
`Tile sign-off, first full run`_       tile    sign-off    -1.4      -1.4      -0.5 FF    0         0      4,596
`Tile sign-off after the ECO`_         tile    sign-off    +15.1     0.0       +6.9 FF    0         0      4,609
`Top placement, first trial`_          top     global rt   -1,010    --        --         266,997   --     --
`Top placement on the fixed RTL`_      top     global rt   -4.7      -4.7      +25.5      181       --     4,052
`Top clock tree, first trials`_        top     clock tree  -74.3     -891.1    -104.5     --        --     --
`Top clock tree, fourth trial`_        top     repair      +14.2     0.0       -56.1      659       --     5,078
`Tile IR drop in scan shift`_          tile    sign-off    --        --        --         --        --     --
`Bench mutants`_                       both    bench       --        --        --         --        --     --
`Top route, first passes`_             top     route       -654.3    -52,152   -121.7     659       3,999  5,078
`Top sign-off, first full run`_        top     sign-off    -679.6    --        -121.7     --        736    5,078
`Tile rebuilt by make`_                tile    sign-off    +13.6     0.0       +7.2 FF    0         0      4,609
`Top constraints`_                     top     sign-off    -261.5    --        -62.8      --        --     5,078
`Top floorplan on the track grids`_    top     global rt   -3.6      -7.0      --         0         --     --
`Top clock tree structure`_            top     global rt   --        --        --         382       --     --
`Top rebuild by make`_                 top     global rt   -267.3    -16,888   -58.0 FF   0         --     5,491
`Top clock tree, third structure`_     top     global rt   -127.9    -7,447    -68.6 FF   0         --     5,389
`Top route, third structure`_          top     route       --        --        --         0         178    5,389
`Top route, third structure`_          top     route       -74.1     -4,079    -38.1 FF   0         0      --
`Top clock tree, pin buffers`_         top     global rt   -105.2    -6,944    -20.3 FF   0         --     5,223
`Top clock tree, pin buffers`_         top     route       -62.7     -585      -36.5      0         0      5,474
`Top clock tree, pin buffers`_         top     sign-off    -93.1     --        -29.9 FF   0         0      5,474
`Top ECO in sessions`_                 top     route       -180.5    -820.0    -52.3      0         0      5,348
`Top ECO in sessions`_                 top     sign-off    -180.5    --        -52.3      0         0      5,348
`Top ECO, second round`_               top     route       +13.3     0.0       -32.1      0         0      5,499
`Top ECO, second round`_               top     sign-off    +9.1      --        -7.4 FF    0         0      5,499
`Top ECO, last rounds`_                top     route       +22.9     0.0       -32.2      0         0      5,515
`Top ECO, last rounds`_                top     sign-off    +8.3      --        -0.6 FF    0         0      5,515
`Top ECO, last rounds`_                top     route       +19.0     0.0       -32.5      0         0      5,523
`Top built by make`_                   top     global rt   -105.2    -6,944    -20.3 FF   0         --     5,223
`Top built by make`_                   top     route       +8.6      0.0       -26.6      0         0      5,318
`Top built by make`_                   top     sign-off    +8.6      --        -21.3 FF   0         0      5,318
`Top built by make`_                   top     route       +7.9      0.0       -26.6      0         0      5,319
`Top built by make`_                   top     sign-off    +7.9      --        +5.1 FF    0         0      5,319
`Top closing-run preparation`_         top     global rt   -225.9    -18,145   -37.5 FF   1,178     --     --
`Top closing-run preparation`_         top     global rt   -37.8     -1,258    -110.3 FF  0         --     5,229
`Top closing-run preparation`_         top     global rt   -155.5    -13,114   -27.2 FF   1,005     --     --
`Closing run`_                         tile    sign-off    +10.0     0.0       +8.0 FF    0         0      4,613
`Closing run`_                         top     global rt   -69.8     -4,486    -106.5 FF  0         --     5,230
`Closing run`_                         top     route       -119.8    -1,358    -29.8 FF   0         0      5,300
`Closing run`_                         top     route       -780.7    -8,114    -30.6 FF   0         0      5,321
`Top with the causes fixed`_           top     global rt   -40.7     -657      -23.2 FF   658       --     5,526
`Top with the causes fixed`_           top     route       -49.3     -834      -3.4 FF    0         0      5,574
`Top with the causes fixed`_           top     sign-off    -27.3     -232      -0.6 FF    0         0      5,591
`Top with the link-end mends`_         tile    sign-off    +10.0     0.0       +8.0 FF    0         0      4,613
`Top with the link-end mends`_         top     global rt   -94.8     -4,191    -57.4 FF   0         --     5,395
`Top with the link-end mends`_         top     route       -1,201.5  -38,943   +5.8       0         0      5,461
`Top with the link-end mends`_         top     sign-off    -396.5    -4,674    -4.5 FF    0         0      5,507
`Top with capture offsets matched`_    top     route       -49.6     -241.4    +0.5 FF    --        0      5,449
`Top with capture offsets matched`_    top     sign-off    -73.2     -1,603    -7.4 FF    --        0      5,464
`Top with the mend round`_             top     route       +6.1      0.0       +3.3 FF    --        0      5,471
`Top with the mend round`_             top     sign-off    +6.1      0.0       +2.7 FF    --        0      5,471
`Top hold over the flat port budget`_  top     global rt   -94.8     -4,191    -57.4 FF   0         --     5,395
=====================================  ======  ==========  ========  ========  =========  ========  =====  ==========

.. _Tile size against RAYS: tile_synthesis_rays.rst
.. _Tile placement at eight rays: tile_placement_rays8.rst
.. _Tile placement at seven rays: tile_placement_rays7.rst
.. _Tile to GDS: tile_routed.rst
.. _Tile sign-off, first full run: tile_signoff.rst
.. _Tile sign-off after the ECO: tile_signoff_eco.rst
.. _Top placement, first trial: top_placement_trial.rst
.. _Top placement on the fixed RTL: top_placement_floorplan.rst
.. _Top clock tree, first trials: top_clock_tree_trial.rst
.. _Top clock tree, fourth trial: top_clock_tree_trial.rst#fourth-trial-hold-delay-cells
.. _Tile IR drop in scan shift: tile_shift_ir.rst
.. _Bench mutants: bench_mutants.rst
.. _Top route, first passes: top_route.rst
.. _Top sign-off, first full run: top_signoff.rst
.. _Tile rebuilt by make: tile_rebuild.rst
.. _Top constraints: top_constraints.rst
.. _Top floorplan on the track grids: top_floorplan_tracks.rst
.. _Top clock tree structure: top_clock_structure.rst
.. _Top rebuild by make: top_rebuild.rst
.. _Top clock tree, third structure: top_clock_third.rst
.. _Top route, third structure: top_route_third.rst
.. _Top ECO in sessions: top_eco_sessions.rst
.. _Top ECO, second round: top_eco_second_round.rst
.. _Top ECO, last rounds: top_eco_last_round.rst
.. _Top clock tree, pin buffers: top_clock_pinbuf.rst
.. _Top built by make: top_make_build.rst
.. _Top closing-run preparation: top_closing_preparation.rst
.. _Closing run: closing_run.rst
.. _Top with the causes fixed: top_causes_build.rst
.. _Top with the link-end mends: top_link_ends_build.rst
.. _Top with capture offsets matched: top_capture_offsets_build.rst
.. _Top with the mend round: top_mend_build.rst
.. _Top hold over the flat port budget: top_flat_budget_hold.rst
