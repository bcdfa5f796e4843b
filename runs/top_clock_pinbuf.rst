Top clock tree, pin buffers
==========================

The fourth attempt at the tile clock pins' slew and the boundary offsets
(run records "Top clock tree structure", "Top rebuild by make" and "Top
clock tree, third structure" hold the first three). On the third
structure's extracted route the tile ``clk`` pins had 97 to 121 ps of slew
at TT (limit 60): each column's leg drove its two tile pins over about
100 µm, and since a net that reaches a tile clock pin counts for the
global router as a register's leaf net, the legs took the signal layers
(M3). The ECO's resizing could not help, since every leg cell from BUFx12f
down left the pins over the target.

The change (commit facf393): the tree stage puts a BUFx12f in the column
channel beside each tile ``clk`` and ``ring_clk`` pin, fed by the column's
leg at the tap (specification, section Clock tree). The legs then drive
only buffers, are clock nets above the leaves, and route on M7; each pin's
own net is a few microns. The ECO stage sizes the ``clk`` leg and the two
``clk`` pin buffers together and reads the slew at the buffers' inputs
too, and it matches the ``ring_clk`` path to the ``clk`` path from the
column's muxes (review findings C8 to C12).

Both runs are make builds of the same placed database (``build/tsu_next``,
from synthesis at commit 97bd23a, 6 threads); the trial ``build/tsu_r4``
copies its placed stages and runs ``make build/tsu_r4/7_1_global_route.odb
TOP=build/tsu_r4`` from the tree stage on.

Tree stage and hold stages
--------------------------

Placement estimates (flow's own reports).

.. csv-table::
   :header: "figure (SS / FF)", "third structure (tsu_next)", "pin buffers (tsu_r4)"
   :widths: 40, 30, 30

   "skew through the hierarchy, ``clk`` (ps)", "81.9 / 55.9", "78.2 / 60.0"
   "boundary offsets after the tree (ps)", "3.8 to 29.3", "7.9 to 25.0"
   "``ring_clk`` pins after ``clk`` pins (ps, column 3)", "-1.6 / -9.9", "+0.5 / -0.6"
   "setup after repair, SS (ps)", "-17.2", "-18.7"
   "hold after repair, FF (ps)", "-17.6", "-17.6"
   "boundary offsets after the capture hold stages, SS (ps)", "16.2 to 31.5", "17.2 to 24.6"
   "skew of capture phase 0 at SS (ps)", "86.5", "87.8"
   "hold buffers before routing", "7,119 (13.94%)", "7,239 (14.13%)"

Global route
------------

.. csv-table::
   :header: "figure", "third structure (tsu_next)", "pin buffers (tsu_r4)"
   :widths: 40, 30, 30

   "overflow", "0", "0"
   "setup at SS (ps), TNS", "-74.1, -4,079", "-105.2, -6,944"
   "hold at SS / FF (ps)", "-33.5 / -38.1", "-9.7 / -20.3"
   "tile ``clk`` pins, SS (ps)", "354.8 to 369.5", "297.2 to 305.9"
   "tile ``ring_clk`` pins, SS (ps)", "284.4 to 288.9", "276.0 to 288.8"
   "boundary offsets (ps)", "2.0 to 57.8", "11.8 to 33.5"
   "global route time", "7:35", "7:46"

The legs' guides now lie on M7 (µm)::

   column0_clk_leg        M7 100
   column0_ring_clk_leg   M7 99
   column1_clk_leg        M6 1  M7 100

The tile ``clk`` pins of the third structure arrived 80 ps after its
``ring_clk`` pins on these wires: its ``clk`` trunk's root and centre nets
took 102 and 106 µm of M2. On the trial the ``clk`` trunk's centre net
still has 58 µm of M2 guides and the root 29 µm (``ring_clk``: 0 and 6),
so the ``ring_clk`` muxes switch 26 ps before the ``clk`` muxes at SS; from
the muxes the ``ring_clk`` pins come 4.8 to 5.7 ps after the ``clk`` pins.
In ``func`` the two clocks are asynchronous and only the path from the
muxes matters in the test modes, where both muxes of a column pass one
phase. Why the router puts part of a clock trunk on M2 when the clock
layer range is M6 to M7 is not found; the trunks share one channel row
with five other trunks and the middle channel's M6 straps.

Of the 118 setup misses at SS, 110 end in the spill arbiter's link ends
and relays (the rest in the request and retire merges and the reset copies), and the worst
start at ``u_core_reset_sync/top_reset_n``: its synchronous reset fans out
from the west across the die to the spill arbiter at the east edge, 964 ps
of data path at SS, of which two wire buffers take 239 and 203 ps on
global route wires. As
on the third structure, they are left to the ECO stage's setup repair on
extracted wires, which took the third structure's route from -74.1 ps
here to -22.9 ps before its first edit.
