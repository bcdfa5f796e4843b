Tile IR drop in scan shift
==========================

The specification signs off IR drop for two workloads on one grid: the
functional power virus and scan shift with random fill. Each level now has
a second configuration for the shift workload (``signoff/tsu_shift_ir.toml``
and ``signoff/tsu_tile_shift_ir.toml``) that shares the level's settings
and takes its power from the bench run ``shift_power``: about 100 ns of
functional clocking, then 10,006 ``test_clk`` edges of shift, with the
power window set by the run's figures ``shift_start_ns`` and
``shift_end_ns``. The bench's ``shift`` run could not serve, because its
functional traffic before and after the shift makes 1 ns the usual period
of the tile's ``clk`` pin, and the power check compares that period with
the ``shift`` mode's 5 ns.

Run on the signed-off tile (commit a87ce15's layout) with
``signoff run signoff/tsu_tile_shift_ir.toml --only bench,power,ir``::

   PASS  bench        13 of 13 items passed, 83 s
   PASS  power        4 of 4 items passed, 523 s
   PASS  ir           2 of 2 items passed, 587 s
   figures: ... bench_shift_start_ns=207.1 bench_shift_end_ns=12715 power_mw=6.6841

=======================  ==============  ==============
figure                   virus           scan shift
=======================  ==============  ==============
tile power               3.74 mW         6.68 mW
static IR drop           0.22%           0.20% (1.41 mV)
limit                    0.5%            0.5%
=======================  ==============  ==============

The drop in shift is slightly below the virus's although the power is
higher; the cause was not looked into. The top's shift run has not been
made, since the top has no final layout.
