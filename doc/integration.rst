eresma-dpd integration notes
============================

``dpd`` is a hardened ASAP7 block of 142.722 by 95.040 um. The gateway chip places it four times, once for each
carrier, and each copy has the DAC clock PLL of its carrier in the square keep-out at its northeast corner. The
function at the ports is specified in Interface, and the floorplan and budgets are derived in the plan.

Release 2.1 replaces release 2.0 at the same grade, 1.25 GHz (800 ps), and draws less power. It is built from the
same RTL and drops into the chip without change to the floorplan, pins or supply straps, but every view is new
(Changes from release 2.0). The figures of 2.1 in these notes come from run ``power_dev``, the development build of
2.1. They are read from its sign-off report, from the flow's own checks on the same routed database and from the
views that ``make views`` wrote from it. Each figure names the report or view it was read from. The figures of 2.0
come from its development build ``grade_dev``, and its power by group, class and unit from its release database.

The first sign-off run of ``power_dev`` passed 30 checks and failed only ``record``, which still held the figures of
2.0 and failed on the lower power and on the 2,694 fewer timed endpoints that the scan path gates leave (Scan). The
flow splits every net of more than 64 loads in the
repair after global route and then repairs slews once more, and the electrical check found no pin over a limit (worst
slew 294.4 ps at SS, limit 320 ps). The figures of ``power_dev`` were then recorded by a sign-off run with
``--record`` on the same database, which gave ``SIGNOFF PASS``. The same 30 checks passed, and ``record``, which
wrote the 17 figures of 2.1 instead of comparing them, was not applicable. The release run ``release_2_1``, from a clean clone of commit ``406a1dc``, passed with the
release bars, and 102 of its 103 figures equal those of ``power_dev``; its routed database is the same file.

The repaired design
-------------------

The RTL of this checkout repairs the register port's behaviour at a compute reset (Resets). In 2.1 a compute reset
that acted while a register access was open could perform the access twice, and a table load or readback open across
the reset acted on entry 0. With the repair every access is performed exactly once and a table access acts on the
entry that it addressed. ``TABLE_ADDR`` has no reset value: no reset changes it, and it is undefined at power-up until
written. Until a release of the repaired design is made, a chip that uses 2.1 must not assert ``rst_n`` alone while a
register access is open.

The base was laid out again from commit ``a26c27d`` and the derivative from commit ``22ec71d``, whose RTL synthesizes
to the same netlist, and both gave ``SIGNOFF PASS`` (runs ``repair_base`` and ``crossing_compact``). The ports, pins
and their order, outlines, keep-outs, supply straps and register addresses and fields are unchanged, and ``ID`` still
reads revision 2. The views are new, and the figures that a chip reads from them moved as follows. The rest of these
notes gives the figures of 2.1 (``power_dev``) and of the derivative's build before the repair (``compact_dev``).

.. list-table:: Figures of the repaired builds from their sign-off reports and views
   :header-rows: 1

   * - Figure
     - Base, ``repair_base``
     - 2.1, ``power_dev``
     - Derivative, ``crossing_compact``
     - Derivative, ``compact_dev``
   * - Mean arrival of ``clk``, views with the pin driven, SS and FF
     - 225.95, 140.16 ps
     - 228.59, 141.53 ps
     - 230.82, 143.18 ps
     - 229.83, 142.95 ps
   * - Setup at SS, hold at FF (worst of both modes)
     - +34.1, +10.7 ps
     - +30.9, +12.7 ps
     - +26.3, +10.4 ps
     - +24.6, +14.1 ps
   * - Power at TT with the workload
     - 70.04 mW
     - 69.99 mW
     - 70.04 mW
     - 70.07 mW
   * - Static drop at SS with the workload, ``VDD`` and ``VSS``
     - 2.20%, 2.00%
     - 2.20%, 2.00%
     - 2.30%, 2.13%
     - 2.30%, 2.13%

The drop with the workload is that of the builds before the repair on both rails, so the chip's share of the 3%
limit stays as given in Release 3.0, the compact derivative (0.80% on ``VDD`` for the base and 0.70% for the
derivative).

Changes from release 2.0
------------------------

Release 2.1 is a drop-in replacement for release 2.0, which replaced release 1.2 at 800 ps instead of 909 ps (Port
timing). The ports, the pins and their order, the outline and keep-out, the M8 and M9 supply straps, the M9 supply
pins, the register map and the latency of 13 cycles are those of 2.0. ``ID`` reads revision 2, as in 2.0
(0x4450_0210 at ``SPAN`` 16). The RTL is that of 2.0, so the block behaves the same in every cycle, and the
register-file macros are clocked, enabled and accessed in the same cycles. ``make compare`` found all 6,062 endpoints
of the synthesized netlist equal in structure to those of 2.0. The view check found the outline and all 240 pins of
the abstract equal to those of 1.2, as for 2.0, and sign-off's frozen check found no change of pins, pin order or
outline.

What the chip's integration must take into account:

- The power at TT with the workload falls from 73.45 mW to 69.99 mW (both estimates, see Estimates), and the current
  through the M9 straps with it (Supplies and power grid, Power).
- The ``clk`` tree is one level shorter, and two buffers between the pin and the tree's root keep the mean arrival
  near that of 2.0. By the views' clock report it moves from 221.38 to 228.59 ps at SS and from 138.14 to 141.53 ps
  at FF, and by sign-off's own measure from 237.5 to 232.3 ps at SS and from 144.7 to 143.6 ps at FF. Both measures
  stay within 10 ps of 2.0 (Clocks).
- Every view is new. From the clock tree on, the netlist differs from that of 2.0: the tree, the hold buffers, the
  scan path gates, the placement and therefore the masks. The chip takes every view of 2.1 and keeps none of 2.0
  (Hand-off views).
- The 554 spare cells stay on their planned sites, as in 2.0, and none of them is in use (Spare cells).

Release 3.0, the compact derivative
-----------------------------------

Release 3.0 is 2.1 on a smaller outline for chips that take a new abstract. It is no drop-in for 2.1: the outline,
the pin places and the supply straps are its own, and the chip must take every view of 3.0. What stays is 2.1's
function and synthesis, the register map (``ID`` keeps revision 2), the latency of 13 cycles, the port names, the
edge of each port and the order of the pins along each edge. Its figures come from its development build (run
``compact_dev``) and the views that ``make views FLOW_VARIANT=compact`` wrote from it. That build misses the power
goal by 0.02 mW, so 3.0 is not signed off (README).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 3.0
     - 2.1
   * - Die (origin at the southwest corner)
     - 131.220 by 87.480 um, 11,479.1 um2
     - 142.722 by 95.040 um, 13,564.3 um2
   * - Core
     - 126.900 by 83.160 um, from (2.160, 2.160)
     - 138.402 by 90.720 um, from (2.160, 2.160)
   * - Keep-out
     - 21.870 um square, from (109.350, 65.610) to the northeast die corner
     - 23.760 um square, from (118.962, 71.280)
   * - Footprint (die less the keep-out)
     - 11,000.8 um2
     - 12,999.8 um2

The keep-out holds no row, cell, pin or M1 to M7 shape, as in 2.1, and only the block's M8 and M9 straps cross it.
The interface of 3.0 is ``signoff/interface_compact.def`` and its abstract ``signoff/abstract_compact.lef``, both
written from the development build. Sign-off's frozen check holds the pins, pin order and outline of later builds to
the interface, and the view check holds their LEF to the abstract.

.. list-table:: Signal pins of 3.0 (centres along the edge)
   :header-rows: 1
   :widths: 14 36 25 25

   * - Edge
     - Pins, in 1.0's order
     - Span (um)
     - Spacing (um)
   * - West (M4)
     - 18: ``symbol_tdata``, ``symbol_tready``, ``symbol_tvalid``
     - y = 27.756 to 44.748, as in 2.1
     - 0.960 to 1.008
   * - North (M5)
     - 50: ``error_tdata``, ``error_tready``, ``error_tvalid``
     - x = 18.876 to 43.452, as in 2.1
     - 0.480 to 0.528
   * - East (M4)
     - 65: ``sample_tdata`` with both phases of a bit side by side, and ``sample_tvalid``
     - y = 2.508 to 64.188
     - 0.912 to 1.056
   * - South (M5)
     - 105: scan, test, register port, ``rst_n``, ``clk``, ``reg_rdata``, ``reg_ack``, ``scan_out``
     - x = 40.572 to 128.844
     - 0.816 to 0.912

The west and north pins face the table columns and the queue, which keep their sites, so they keep 2.1's places. The
south and east pins face the interpolator, whose region shrinks with the die, and their places along the edge are
2.1's scaled by the die's width (0.9194) and height (0.9205) and put on the track grid.

``VDD`` and ``VSS`` are 12 vertical M9 straps each, 1.6 um wide, 10.8 um apart, ``VSS`` from x = 5.36 um and ``VDD``
from x = 8.16 um as in 2.1, from y = 2.151 um to 85.329 um (``VSS``) and 85.36 um (``VDD``). Every strap layer keeps
2.1's widths, pitches and offsets, with the extra M6 pair over the queue, which keeps its site.

The mean arrival of ``clk`` at the registers moves by less than 2 ps from 2.1's. By the views' clock report with the
pin driven (``dpd_slow.clocks.rpt``, ``dpd_fast.clocks.rpt``) it is 229.83 ps at SS and 142.95 ps at FF, against
228.59 and 141.53 ps, and by sign-off's own measure 233.6 and 145.1 ps, against 232.3 and 143.6 ps. The tree differs
from 2.1's at its root. The tree builder put delay buffers of its own ahead of the register root to balance it against
the gated branches, so the two root delay buffers of 2.1 are left out, and one BUFx16f beside the ``clk`` pin drives
the whole tree. The latest ``clk`` arrival is at the upper adaptation table macro (``u_adapt_high``, 269.2 ps at SS
with the pin driven). Port skew is 20.5 ps and clock skew 36.2 ps at sign-off (2.1: 23.8 and 40.8 ps).

.. list-table:: Power of 3.0 at TT with the workload, by class (``flow/power_breakdown.tcl``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - 3.0 (mW)
     - 2.1 (mW)
     - Difference
   * - Clock tree
     - 4.338
     - 4.318
     - +0.020
   * - Register clock pins
     - 6.847
     - 6.848
     - -0.001
   * - Register data
     - 4.905
     - 4.929
     - -0.024
   * - Logic
     - 9.027
     - 9.030
     - -0.003
   * - Repair buffers
     - 1.077
     - 1.044
     - +0.033
   * - Scan path hold chains
     - 0.021
     - 0.012
     - +0.009
   * - Hold buffers, functional
     - 0.660
     - 0.614
     - +0.046
   * - Leakage
     - 0.063
     - 0.063
     - 0
   * - Macros (estimates)
     - 43.070
     - 43.070
     - 0
   * - Sign-off total
     - 70.07
     - 69.99
     - +0.08

The parts add to sign-off's total within 0.09% for both. By unit, the difference lies in the tables and read
registers (+0.052 mW, mostly hold chains at the upper macros' inputs) and the products of the interpolator (+0.051
mW), against 0.025 mW less in its pre-adders.

Sign-off's static drop at TT is 1.87% (2.1: 1.79%). The block is held to at most 2.7% on each rail at SS with the
workload, and the chip's grid keeps the rest of the 3% of the supply. The flow's analysis (``make ir-workload``, each
M9 strap held at the supply along its length, macro power by the specification's estimates) gives:

.. list-table:: Static drop at SS, 0.63 V, with the workload (estimates)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Release
     - VDD
     - VSS
     - Chip's share left, VDD
     - Chip's share left, VSS
   * - 3.0 (65.57 mW at SS)
     - 14.5 mV (2.30%)
     - 13.4 mV (2.13%)
     - 4.4 mV (0.70%)
     - 5.5 mV (0.87%)
   * - 2.1 (65.50 mW at SS)
     - 13.9 mV (2.20%)
     - 12.6 mV (2.00%)
     - 5.0 mV (0.80%)
     - 6.3 mV (1.00%)

The worst pin of both rails is at the queue macro, whose site and grid are those of 2.1.

Outline and keep-out
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die (origin at the southwest corner)
     - 142.722 by 95.040 um
   * - Core
     - 138.402 by 90.720 um, from (2.160, 2.160)
   * - Keep-out
     - 23.760 um square, from (118.962, 71.280) to the northeast die corner
   * - Footprint
     - The die less the keep-out, 12,999.8 um2
   * - Orientation
     - R0 only

The block must be placed in R0. Its pin edges face its neighbours (the framer on the west, the up-converter on the
east), and the abstract gives no symmetry.

The keep-out holds no row, cell, pin or M1 to M7 shape of the block. Only supply straps of the block cross it, all
1.6 um wide (``dpd.lef``):

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Layer
     - Net
     - Straps over the keep-out
   * - M8
     - ``VSS``
     - y = 70.16 um (its upper 0.48 um lies inside the keep-out's south edge), 80.96 um and 91.76 um, ending at
       x = 137.432, 136.56 and 136.56 um
   * - M8
     - ``VDD``
     - y = 72.96 um and 83.76 um, ending at x = 139.36 um
   * - M9
     - ``VSS``
     - x = 124.16 um and 134.96 um, up to y = 93.36 um
   * - M9
     - ``VDD``
     - x = 126.96 um and 137.76 um, up to y = 92.889 um

The positions are the lower or left edges of the straps. The PLL must keep its own M8 and M9 shapes clear of these
straps by the kit's spacing rules, and its wires must leave the square to the north or east, because the block
obstructs M1 to M7 on the other two sides.

The abstract carries the footprint in two forms. M1 to M7 are obstructed by two rectangles that cover the die less the
keep-out, and an ``OVERLAP`` obstruction gives the same L-shaped polygon. M8 is obstructed under its 17 straps only,
and M9 holds only the supply pins. OpenROAD's own ``write_abstract_lef -bloat_occupied_layers`` would obstruct every
layer over the whole die, the keep-out included, so the abstract is written by ``scripts/abstract_lef.py`` instead.
The kit's technology LEF leaves the ``OVERLAP`` layer commented out, so a tool that reads the abstract with it warns
(OpenROAD: ``ODB-0176 undefined layer (OVERLAP)``) and drops the polygon. The polygon is written last, so that every
routing obstruction ahead of it is still read. A chip flow that places the PLL inside the block's bounding box must
define the ``OVERLAP`` layer in its technology LEF, or allow that overlap by hand.

.. figure:: images/layout.png
   :width: 100%

   Routed ``dpd`` of the development build of release 2.1, run ``power_dev`` (metal layers M2 to M9), with the
   register-file macros outlined in blue and the keep-out hatched in red, drawn from its ``dpd.gds`` by
   ``scripts/layout_picture.py`` (``make picture``).

Pins
----

Signal pins are 0.024 by 0.192 um shapes on the die edge, on M4 at the west and east edges and on M5 at the north and
south edges. The table is written by ``scripts/pin_table.py`` from the abstract. Every pin is placed at the layer, size
and position that it has in release 1.0, and the view check found the pins of the 2.1 abstract equal to those of 1.2.
Positions run from the southwest corner along the edge and are pin centres. The bits of a bus are not in bit order
along the edge, and the abstract gives the place of each pin.

.. pin table begins, written by scripts/pin_table.py from the abstract

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - From (um)
     - To (um)
     - Pitch (um)
   * - ``symbol_tdata[15:0]``
     - West
     - M4
     - 27.756
     - 42.732
     - 0.998
   * - ``symbol_tready``
     - West
     - M4
     - 43.740
     - 43.740
     - 
   * - ``symbol_tvalid``
     - West
     - M4
     - 44.748
     - 44.748
     - 
   * - ``error_tdata[47:0]``
     - North
     - M5
     - 18.876
     - 42.444
     - 0.501
   * - ``error_tready``
     - North
     - M5
     - 42.924
     - 42.924
     - 
   * - ``error_tvalid``
     - North
     - M5
     - 43.452
     - 43.452
     - 
   * - ``sample_tdata[47:32], [15:0]``
     - East
     - M4
     - 2.700
     - 36.204
     - 1.081
   * - ``sample_tvalid``
     - East
     - M4
     - 37.212
     - 37.212
     - 
   * - ``sample_tdata[63:48], [31:16]``
     - East
     - M4
     - 38.268
     - 69.756
     - 1.016
   * - ``scan_in[7:0]``
     - South
     - M5
     - 44.124
     - 50.604
     - 0.926
   * - ``scan_en``
     - South
     - M5
     - 51.516
     - 51.516
     - 
   * - ``test_mode``
     - South
     - M5
     - 52.428
     - 52.428
     - 
   * - ``reg_clk``
     - South
     - M5
     - 53.388
     - 53.388
     - 
   * - ``reg_rst_n``
     - South
     - M5
     - 54.300
     - 54.300
     - 
   * - ``reg_req``
     - South
     - M5
     - 55.212
     - 55.212
     - 
   * - ``reg_write``
     - South
     - M5
     - 56.124
     - 56.124
     - 
   * - ``reg_addr[15:0]``
     - South
     - M5
     - 57.084
     - 70.908
     - 0.922
   * - ``reg_wdata[31:0]``
     - South
     - M5
     - 71.820
     - 100.428
     - 0.923
   * - ``rst_n``
     - South
     - M5
     - 101.340
     - 101.340
     - 
   * - ``clk``
     - South
     - M5
     - 102.252
     - 102.252
     - 
   * - ``reg_rdata[31:0]``
     - South
     - M5
     - 103.212
     - 131.820
     - 0.923
   * - ``reg_ack``
     - South
     - M5
     - 132.732
     - 132.732
     - 
   * - ``scan_out[7:0]``
     - South
     - M5
     - 133.644
     - 140.124
     - 0.926

.. pin table ends

``symbol_tdata[15:10]`` and ``error_tdata[15:9]`` are reserved bits that the block does not read. ``clk`` and
``reg_clk`` have ``USE CLOCK`` in the abstract.

Supplies and power grid
-----------------------

``VDD`` and ``VSS`` are 13 vertical M9 straps each, 1.6 um wide, from y = 2.151 um to 92.889 um (``VDD``) and
93.36 um (``VSS``). They are the only supply pins, and the grid below them is the block's own. The M8 and M9 straps and
the M9 pins have the shapes of releases 1.2 and 2.0.

.. list-table::
   :header-rows: 1
   :widths: 16 16 26 42

   * - Layer
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Direction
   * - M1, M2
     - 0.018
     - 0.54
     - Cell rails
   * - M5
     - 0.12
     - 5.4
     - Vertical
   * - M6
     - 0.288
     - 5.4
     - Horizontal
   * - M7
     - 0.544
     - 10.8
     - Vertical
   * - M8
     - 1.6
     - 10.8
     - Horizontal
   * - M9
     - 1.6
     - 10.8
     - Vertical, the supply pins (``VSS`` from x = 5.36 um, ``VDD`` from x = 8.16 um)

The error queue macro (from x = 11.556 to 17.636 um and y = 76.08 to 92.88 um) holds the worst supply pin of the block,
so the grid over it is denser than elsewhere. One more M6 pair crosses it halfway between two core pairs, centred at
y = 83.16 um (``VSS``) and 83.54 um (``VDD``), and runs like every M6 strap from the west core edge to the keep-out.
The macro's own M5 straps stand 0.54 um apart, half the pitch over the table macros. The grid is derived in the plan
(Power grid) and in the run record Power grid for the 1.25 GHz grade.

The chip's grid must join every M9 strap of every copy. The block's static drop was analysed with each strap held at
the supply along its whole length, so a chip grid that feeds the straps at a few points, or at their ends, adds a drop
inside the block that no analysis here covers.

The figures below come from the sign-off reports of runs ``power_dev`` (2.1) and ``grade_dev`` (2.0) for the typical
corner, and from the flow's analysis of the same databases at SS (``make ir-workload``, method in the run record
Static IR drop, flow against sign-off), which feeds the M9 straps as sign-off does and takes the activity of the same
workload. All of them time ``clk`` at 800 ps. The currents are the power divided by the supply, and the current for
each strap divides that by 13.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure, at the workload
     - 2.1, TT, 0.70 V (sign-off)
     - 2.0, TT, 0.70 V (sign-off)
     - 2.1, SS, 0.63 V (flow)
     - 2.0, SS, 0.63 V (flow)
   * - Power
     - 69.99 mW
     - 73.45 mW
     - 65.50 mW
     - 68.42 mW
   * - Current of each supply net
     - 100.0 mA, about 7.7 mA for each M9 strap
     - 104.9 mA, about 8.1 mA for each M9 strap
     - 104.0 mA, about 8.0 mA for each M9 strap
     - 108.6 mA, about 8.4 mA for each M9 strap
   * - Static drop inside the block, VDD
     - 12.5 mV, 1.79%
     - 12.5 mV, 1.79%
     - 13.9 mV, 2.20%
     - 13.9 mV, 2.20%
   * - Static drop inside the block, VSS
     - 11.4 mV, 1.63%
     - 11.4 mV, 1.63%
     - 12.6 mV, 2.00%
     - 12.6 mV, 2.01%
   * - Share of the 3% limit left to the chip's grid up to the M9 straps
     - 8.5 mV, 1.21%
     - 8.5 mV, 1.21%
     - 5.0 mV, 0.80%
     - 5.0 mV, 0.80%

The worst pin on both rails and at both corners is the queue macro's (14.596, 84.624 um on ``VDD``), whose kit Liberty
draws 6.86 mW at TT (almost all of it internal power at the clock) on top of the 0.8 mW estimate. That macro draws the
same power in both releases, so the block's drop is the same in 2.1 as in 2.0 although the block draws less.

The specification's limit of 3% applies to the sum of the levels, and the share left to the chip is 3% less the
block's worse rail (18.9 mV less 13.9 mV at SS, in both releases). The chip's grid must therefore hold its own drop to
the M9 straps of each copy to about 5.0 mV at 104.0 mA, or the block's share must be agreed again. The power and the
drop are estimates, because they count each table macro at 2.0 mW and the queue macro at 0.8 mW (see Estimates). The
flow's vectorless power on ``power_dev`` (145.1 mW at SS, with 4.32% of drop on ``VDD`` and 3.87% on ``VSS``) assumes
uncorrelated switching through the carry-save trees and is no figure of the workload.

Power
-----

At TT with the workload sign-off reads 69.99 mW for 2.1 (``power_mw`` of ``power_dev``, against the goal of 70.05 mW
in ``signoff/dpd.toml``) and 73.45 mW for 2.0. Its own groups show where the 3.46 mW went:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Sign-off group, at TT with the workload
     - 2.0 (mW)
     - 2.1 (mW)
     - Change (mW)
   * - Clock network
     - 6.966
     - 4.321
     - -2.645
   * - Sequential
     - 11.805
     - 11.795
     - -0.010
   * - Combinational
     - 11.578
     - 10.774
     - -0.803
   * - Macros (estimate)
     - 43.101
     - 43.101
     - 0.000
   * - Total (``power_mw``)
     - 73.450
     - 69.992
     - -3.458

The clock network is smaller because the clock trees hold 208 ``BUFx12_ASAP7_75t_L`` and the two root
``BUFx16f_ASAP7_75t_L``, where those of 2.0 held 791 ``BUFx12_ASAP7_75t_L`` and 447 dummy loads (Clocks). The
combinational power falls by 0.80 mW, close to what the trials at global route expected from the scan path gates (Scan)
and the downsizing after timing repair together (0.6 and 0.1 mW, run record Power breakdown of release 2.0). The
breakdown below puts 0.74 mW of it on the scan paths, whose hold buffers and gates draw 0.012 mW against 0.749 mW in
2.0.

The breakdown by class splits the same power finer. ``make power-previous`` made it for 2.0 on the routed database of
its release, in a clone of its commit, and ``make power-breakdown`` makes it for a build of this release after its
sign-off run. Each runs sign-off's activity of the workload on the routed database, with the flow's SPEF and the
typical Liberty of every cell, and computes the internal, switching and leakage power of every instance. A second pass,
in which only the clock nets switch, separates the power of a register's clock pin from that of its data. Cells other
than registers and macros are shared among the units that their outputs reach. The parts must add to sign-off's total
within 1%. The macro figures are the kit Liberty of the macros, almost all of it at their clock pins, plus the
specification's estimates of 2.0 mW for each table macro and 0.8 mW for the queue macro, so they are estimates (see
Estimates). ``make power-breakdown`` made the breakdown of 2.1 on ``power_dev`` after its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 50 18 18 14

   * - Class, at TT with the workload
     - 2.0 (mW)
     - 2.1 (mW)
     - Change (mW)
   * - Clock tree (tree buffers, clock gates, dummy loads and the clock wires)
     - 6.959
     - 4.318
     - -2.641
   * - Register clock pins
     - 6.839
     - 6.848
     - +0.009
   * - Register data
     - 4.947
     - 4.929
     - -0.018
   * - Logic
     - 9.095
     - 9.030
     - -0.065
   * - Repair buffers
     - 0.981
     - 1.044
     - +0.063
   * - Hold buffers on scan paths, with their gates in 2.1
     - 0.749
     - 0.012
     - -0.737
   * - Functional hold buffers
     - 0.672
     - 0.614
     - -0.058
   * - Spare and tie cells
     - 0.000
     - 0.000
     - 0.000
   * - Leakage of the standard cells
     - 0.070
     - 0.063
     - -0.007
   * - Macros (estimate)
     - 43.070
     - 43.070
     - 0.000
   * - Total of the parts
     - 73.382
     - 69.927
     - -3.455
   * - Standard cells
     - 30.312
     - 26.858
     - -3.454

The parts of each release add to 0.09% below sign-off's total (69.927 against 69.992 mW for 2.1). The difference lies
in the clock gates, because sign-off's copy of the sequential Liberty drops the ``when`` condition of their internal
power.

By unit, 3.00 mW of the fall lies in the interpolator's stages, which hold most of the registers and of the ``clk``
tree. The units are those of the run record Power breakdown of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit, at TT with the workload
     - 2.0 (mW)
     - 2.1 (mW)
     - Change (mW)
   * - Symbol window
     - 0.299
     - 0.262
     - -0.037
   * - Tables and read registers
     - 37.314
     - 37.172
     - -0.142
   * - Interpolator E6 delay line
     - 2.143
     - 1.849
     - -0.294
   * - Interpolator E7 pre-adders and digits
     - 4.157
     - 3.569
     - -0.588
   * - Interpolator E8 products
     - 10.509
     - 9.460
     - -1.049
   * - Interpolator E9 term pairs
     - 4.354
     - 3.737
     - -0.617
   * - Interpolator E10 carry-save trees
     - 2.299
     - 2.147
     - -0.152
   * - Interpolator E11 carry resolve
     - 1.022
     - 0.857
     - -0.165
   * - Interpolator E12 rounding
     - 0.374
     - 0.305
     - -0.069
   * - Interpolator E13 output register
     - 0.383
     - 0.313
     - -0.070
   * - Adaptation engine
     - 9.698
     - 9.563
     - -0.135
   * - Register port
     - 0.073
     - 0.054
     - -0.019
   * - Control registers
     - 0.450
     - 0.445
     - -0.005
   * - Resets and top
     - 0.017
     - 0.013
     - -0.004
   * - Spare cells
     - 0.290
     - 0.182
     - -0.108
   * - Sum of the units
     - 73.382
     - 69.927
     - -3.455

Clocks
------

Both clocks are rising-edge only and were timed with a 50% duty cycle. The latency inside the block is what the timing
models carry as their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the port budgets count from the
mean arrival at the block's registers. The table gives the latency of a rising edge from the pin to the clock pins of
the registers and macros, with the constraints' derates and the transition that a ``BUFx4_ASAP7_75t_L`` gives at the
pin (the driven case of ``dpd_slow.clocks.rpt`` and ``dpd_fast.clocks.rpt``). The spread is the latest less the
earliest.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Clock
     - Corner
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
     - Mean arrival (ps)
   * - ``clk``
     - SS
     - 196.8
     - 274.4
     - 77.6
     - 228.59
   * - ``clk``
     - FF
     - 121.2
     - 171.5
     - 50.3
     - 141.53
   * - ``reg_clk``
     - SS
     - 118.2
     - 165.5
     - 47.3
     - 142.31
   * - ``reg_clk``
     - FF
     - 70.5
     - 99.6
     - 29.1
     - 85.09

The latest arrival of ``clk`` is at the read clock of the queue macro (``u_adaptation_engine.u_queue.u_macro``) at
both corners. The clock pin load of the macros comes from their typical-only models, so the latest figures of ``clk``
are estimates.

The ``clk`` tree of 2.1 clusters up to 30 register sinks within 60 um under each leaf buffer and has no dummy loads,
where 2.0 clustered at most ten within 50 um and balanced them with 447 dummy loads. That leaves the tree one level
shorter, so two ``BUFx16f_ASAP7_75t_L`` stand in series between the pin and the root of the register tree:
``clkbuf_root_delay_1`` beside the pin, which drives the wire to the second, and ``clkbuf_root_delay_0`` beside the
root. They hold the mean arrival near that of 2.0.

Sign-off measures the clocks in its own timing session. It gives a mean arrival of ``clk`` at the registers of
232.3 ps at SS, 175.7 ps at TT and 143.6 ps at FF, and of ``reg_clk`` of 151.4 ps at SS. The 146 registers on
functional ``clk`` port paths lie within 16.3 ps of that mean at SS (limit 40 ps), the 1,148 registers on ``clk``
port paths in shift mode within 23.8 ps (limit 500 ps), and the clock slew at the registers' clock pins is at most
44.7 ps at TT (limit 60 ps, at ``spare_x0y3_dff_0``). The hand-off constraints and the models use the measurement of
the table above.

The two measures of the mean arrival of ``clk`` differ in the driver at the pin. The views' clock report gives the
pin the transition of a ``BUFx4_ASAP7_75t_L`` but not its delay, because the chip times its own driver, while
sign-off counts the delay of that driver into the pin's load. In 2.0 the pin's net loaded the roots of the tree
directly, and the driver's delay added about 16 ps at SS. In 2.1 the pin loads one buffer, so the two measures lie
3.7 ps apart at SS and 2.1 ps at FF. The arrival that the chip sees lies between the two, depending on its driver,
and by either measure 2.1 stays within 10 ps of 2.0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean arrival of ``clk`` at the registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - 2.0, views' clock report (driven)
     - 221.38
     -
     - 138.14
   * - 2.1, views' clock report (driven)
     - 228.59
     -
     - 141.53
   * - 2.1 less 2.0, views' clock report
     - +7.2
     -
     - +3.4
   * - 2.0, sign-off
     - 237.5
     - 177.8
     - 144.7
   * - 2.1, sign-off (``clock_arrival_clk_func``)
     - 232.3
     - 175.7
     - 143.6
   * - 2.1 less 2.0, sign-off
     - -5.2
     - -2.1
     - -1.1

``clk`` must reach the pin at 1.25 GHz (800 ps) with at most 25 ps of setup and 8 ps of hold uncertainty for jitter
and the chip's own skew, from a driver no weaker than ``BUFx4_ASAP7_75t_L``, the driver that the constraints assume.
The chip's tree must deliver ``clk`` to the block's pin earlier than to the neighbouring framer and up-converter
registers by the mean arrival in the table, so that the neighbours' registers and the block's registers see the same
edge. The models let the chip's tree builder and timer take this from the clock tree arcs.

``reg_clk`` is asynchronous to ``clk``. It must be 100 MHz at most, which is the period it was timed at, and above
61.5 MHz, which the 64-cycle quiet window needs at 800 ps when both resets are asserted together (plan, Clocks, resets
and modes). In shift mode both clocks come from the tester at 10 ns.

Port timing
-----------

Each budget is the external delay of the port, counted from the mean clock arrival at the block's registers. The
chip's side must meet it with the neighbour's register clocked at that mean arrival. All minimum delays are 0, so data
may change at the mean arrival at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Ports
     - Edge
     - Clock
     - Budget outside the block
   * - ``symbol_tvalid``, ``symbol_tdata``, ``symbol_tready``
     - West
     - ``clk``
     - 320 ps in and out
   * - ``error_tvalid``, ``error_tdata``, ``error_tready``
     - North
     - ``clk``
     - 500 ps in and out
   * - ``sample_tvalid``, ``sample_tdata``
     - East
     - ``clk``
     - 360 ps out
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - South
     - ``reg_clk``
     - 4 ns in and out
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - South
     - ``clk``
     - 100 ps in and out in functional mode, 4 ns in shift mode
   * - ``scan_in[7]``, ``scan_out[7]``
     - South
     - ``reg_clk``
     - As ``scan_in[6:0]``
   * - ``rst_n``, ``reg_rst_n``
     - South
     -
     - One period of their clock, no hold check

The budgets are those of releases 1.2 and 2.0. At 800 ps the block keeps the rest of the period less the 25 ps of setup
uncertainty, which is 455 ps at the west edge, 275 ps at the north edge and 415 ps at the east edge, 109 ps less than
at 909 ps in each case (plan, Ports).

Inputs were timed from a ``BUFx2_ASAP7_75t_L`` driver and every output drives 4 fF. ``scan_en`` and ``test_mode`` are
held at 0 in functional mode and at 1 in shift mode. ``dpd_func.sdc`` and ``dpd_shift.sdc`` hold these budgets with the
register nearest the mean arrival named as the reference pin of every port delay, chosen at both corners on the routed
parasitics. Timed with them, this build has the worst slacks below (``dpd_func.slack.rpt``, ``dpd_shift.slack.rpt``).
Sign-off reports the same functional slacks, except +147.9 ps of setup at FF (0.1 ps less). In shift mode it reports
the same setup slacks but less hold slack than the views, by 1.1 ps at SS (+42.3 ps, on the path from ``reg_addr[2]``
that also sets the functional figure) and by 2.4 ps at FF (+12.7 ps, on the scan path from
``u_register_port.result[17]`` to ``u_register_port.acknowledge``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Setup, FF (ps)
     - Hold, FF (ps)
   * - Functional
     - +30.9
     - +42.3
     - +148.0
     - +14.8
   * - Shift
     - +1,643.2
     - +43.4
     - +1,795.7
     - +15.1

Resets
------

Each domain has its own active-low reset, and each passes through a two-flop synchronizer of its own clock for
assertion and release alike, so its clock must run while it is asserted. ``rst_n`` must be held low for at least 4
rising edges of ``clk``, and ``reg_rst_n`` for at least 4 rising edges of ``reg_clk`` (Interface, Resets).

At power-up the chip must:

1. start both clocks, with ``scan_en`` and ``test_mode`` at 0,
2. assert ``rst_n`` and ``reg_rst_n`` together, hold them low for at least 4 edges of their clocks, and release them in
   either order,
3. wait 64 ``clk`` cycles after ``rst_n`` rises before it expects an acknowledge on the register port (a request
   raised earlier is held, not lost),
4. program ``CONTROL``, ``RING``, ``POINT`` and ``COEF`` and load all 512 table entries through ``TABLE_ADDR`` and
   ``TABLE_DATA``, because the tables and ``TABLE_ADDR`` are undefined at power-up and every coefficient is 0 after
   reset,
5. then start the symbol stream. ``symbol_tready`` is high from the fourth edge after ``rst_n`` rises.

A compute reset alone (``rst_n``) drops the queued errors, returns every register but ``ID`` and ``TABLE_ADDR`` to its
reset value and zeroes the sample stream, and the tables and ``TABLE_ADDR`` keep their contents. The chip must
therefore program the registers again before traffic resumes, but need not reload the tables. A register access that
is open during the reset is performed exactly once, before the reset or after the quiet window, and a table load or
readback then acts on the entry that it addressed.
A register port reset alone (``reg_rst_n``) abandons an access that has not been acknowledged, and the compute domain
goes on unaffected. An abandoned ``TABLE_DATA`` access may still be performed and advance ``TABLE_ADDR``, so the chip
must write ``TABLE_ADDR`` again before a table load or readback continues after a register port reset.

Scan
----

Every flop is a scan flop (``SDFHx1_ASAP7_75t_L``, rising edge, scan data out on ``QN``). ``scan_en`` and
``test_mode`` both at 1 select shift mode, in which the clock gates pass the clock and the reset synchronizers are
bypassed, so the tester drives ``rst_n`` and ``reg_rst_n`` directly. Both clocks shift at 10 ns (100 MHz), the period
of ``constraints/shift.sdc``, with the slacks given under Port timing.

The eight chains hold all 5,274 functional flops (``dpd.stil``, written by ``scripts/scan_chains.py``, and
``scan_chains.json``). ``scan_en`` is the scan enable of every chain. The 79 spare flops are on no chain until a
change uses them (Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 18 18

   * - Chain
     - In
     - Out
     - Clock
     - Length (flops)
     - Inverts
   * - ``chain0`` to ``chain6``
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 741 each
     - Yes
   * - ``chain7``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``reg_clk``
     - 87
     - Yes

Each flop passes its scan data on from ``QN``, so every cell after the first holds the inverse of the one before it
(``!`` in ``ScanCells``) and a chain of odd length inverts from ``scan_in`` to ``scan_out`` (``ScanInversion``). A
full load of the longest chain takes 741 shift cycles. No chain mixes the clocks or ends on the first stage of a
synchronizer.

In 2.1 the scan paths are gated. Where a register's ``QN`` reaches the scan input of the next register through hold
buffers that feed scan inputs only, the first of those buffers is an ``AND2x2_ASAP7_75t_L`` whose other input is
``scan_en`` (``scan_gate_0`` onwards, 2,694 gates, ``flow/scan_path_gate.tcl``). With ``scan_en`` at 0 the rest of the
segment stays still while the data changes, which saves power in functional mode. With ``scan_en`` at 1 the gate passes
the data, and the chains keep the order of ``dpd.stil``, which the view check traces through the gates. The segments
from the ``scan_in`` ports are not gated. Because the gated scan inputs are constant in functional mode, sign-off
times 20,074 endpoints against 22,768 in 2.0. ``scan_en`` drives 8,066 loads through 444 buffered nets (the
flops' scan enables, the clock gates' test enables and the 2,694 gates), and the models give its pin 14.7 fF at SS and
17.0 fF at FF. ``make scan-enable`` checks slew and capacitance on every net with the case analysis of ``scan_en``
removed. On ``power_dev`` it found no pin over the slew or capacitance limit, on any net, at either corner.

Every chain of this build was shifted in simulation by ``scripts/scan_shift.py`` without an error, with ``scan_en``
and ``test_mode`` at 1 throughout. ``make scan-capture`` then loads a random pattern into every chain, gives both
clocks one capture edge with ``scan_en`` at 0 and ``test_mode`` at 1, and unloads. On the routed netlist of 2.1 each of
the 5,274 flops held its pattern bit after the load, captured its expected value and was unloaded intact. For 5,155
flops the expected value is the next state that the RTL computes from the loaded state and the inputs held at the
edge. The other 119 load macro read data (52 bits of the datapath read word, 32 of the adaptation read entry and 35
of the queue's issued entry), and their expected value is the word that the macro presents at the edge. Capture with
``scan_en`` at 0 and ``test_mode`` at 1 was not timed, as in 2.0.

A scan load overwrites the tables. The five macros keep their clock during a load, and neither ``scan_en`` nor
``test_mode`` holds their write ports. Their write enables, addresses, masks and data come from scan flops
(``result_write``, ``result_context`` and ``result_entry`` for the four table macros, ``input_valid``, ``input_slot``
and the input error registers for the queue), so every shift edge at which the pattern leaves the write enable at 1
writes a word of the pattern. With a random pattern about every second edge writes, each time into the datapath copy
and the adaptation copy alike, at a context that the pattern chooses. The queue is overwritten the same way, and its
level and pointers are scan flops themselves. Neither reset clears a macro, so after any scan test the tables must be
loaded again through the register port, after a reset of the compute domain, before the block carries traffic.

Latency
-------

The samples of the symbol accepted at edge ``n`` of ``clk`` leave ``sample_tdata`` after edge ``n+13`` and are sampled
by the up-converter at edge ``n+14``. The latency is fixed at 13 cycles, as in releases 1.2 and 2.0, and does not depend
on traffic, adaptation or register accesses (Interface, Output timing).

Timing models
-------------

Each corner has a late and an early model. ``dpd_slow.lib`` and ``dpd_fast.lib`` carry the setup and hold of every
timed input, the latest clock-to-output of every output and the clock tree arcs. ``dpd_slow_early.lib`` and
``dpd_fast_early.lib`` are the same models with the earliest clock-to-output. The chip's timer must read the late
model for late paths and the early one for early paths at each corner (OpenSTA: ``read_liberty -max`` and
``read_liberty -min``), because a Liberty arc carries one delay, and OpenSTA keeps only the first of two parallel
timing groups and uses it for both. Read alone, the late model makes the chip's hold checks on the outputs
optimistic by up to 282 ps, the late less the early clock-to-output of ``reg_rdata[11]`` at SS with 4 fF (585.3 ps
against 303.5 ps).

.. list-table::
   :header-rows: 1
   :widths: 24 12 32 32

   * - File
     - Corner
     - Standard cells (the kit's operating conditions)
     - Register-file macros
   * - ``dpd_slow.lib``, ``dpd_slow_early.lib``
     - SS
     - ``PVT_0P63V_100C``: 0.63 V, 100 C, process 1
     - Typical view ``tt_1.0_25.0`` (0.7 V, 25 C)
   * - ``dpd_fast.lib``, ``dpd_fast_early.lib``
     - FF
     - ``PVT_0P77V_0C``: 0.77 V, 0 C, process 1
     - Typical view ``tt_1.0_25.0`` (0.7 V, 25 C)

The models start from OpenSTA's ``write_timing_model`` of the routed block in functional mode, in a session that loads
one corner alone, with the one SPEF of the flow, because the kit's extraction rules hold one corner. That command
leaves out the constraints' derates, ignores the loads on outputs and drops the wire from the last buffer to an output
pin, so each value is then measured in the block the way sign-off times it (derates, SPEF, propagated clocks) and
raised to the block's figure where the model is kinder. Inputs are measured with ideal edges and with the transitions
of the constraints' driving cells, and the worse of the two stands. Outputs are measured at every load of the tables.
No value of the models is kinder than the block, and none is more than 0.5 ps more pessimistic (``dpd_arcs.rst``,
largest 0.429 ps on the transition of ``reg_rdata[20]`` at SS). ``scripts/check_views.py`` holds every edge of every
arc at every load to no kinder than the block and at most 2 ps more pessimistic. The late model also keeps its output
pin capacitance, which the chip adds to its load. That capacitance reaches 28.1 fF on ``reg_rdata[31]``, 16.9 fF on
``scan_out[7]`` and 20.6 fF on ``reg_ack``. At SS with 4 fF outside, an output therefore reads up to 72 ps later in
the late model than in the block (``reg_rdata[31]``, and 69 ps on ``reg_rdata[27]``).

Every input that the functional constraints time has a setup and a hold arc to its clock, ``rst_n`` and ``reg_rst_n``
have a setup arc only, and every output has a clock-to-output arc from its clock. ``scan_en`` and ``test_mode`` have no
arc, because the model is written with them held at 0. The clock ports carry the latency inside the block. Setup and
hold are the margins that the model states (positive setup means the data must arrive before the clock edge at the
pin), each the worse of the rising and falling edge, and outputs are clock-to-output at 4 fF, interpolated in the
model's tables. The model values are read from the Liberty views, and the block's values from ``dpd_arcs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Arc
     - Corner
     - Model (ps)
     - Block with derates (ps)
     - Input edges
   * - ``symbol_tvalid`` setup
     - SS / FF
     - -72.8 / -55.8
     - -72.8 / -55.8
     - driven
   * - ``symbol_tvalid`` hold
     - SS / FF
     - 137.1 / 100.2
     - 137.1 / 100.2
     - driven
   * - ``error_tvalid`` setup
     - SS / FF
     - -6.6 / -25.4
     - -6.6 / -25.4
     - ideal
   * - ``error_tvalid`` hold
     - SS / FF
     - 127.9 / 97.0
     - 127.9 / 97.0
     - driven
   * - ``reg_addr[0]`` setup
     - SS / FF
     - 6.6 / -6.9
     - 6.6 / -6.9
     - ideal
   * - ``reg_addr[0]`` hold
     - SS / FF
     - 61.6 / 43.4
     - 61.6 / 43.4
     - driven
   * - ``sample_tvalid``, latest
     - SS / FF
     - 369.9 / 215.6
     - 369.9 / 215.6
     - driven
   * - ``symbol_tready``, latest
     - SS / FF
     - 553.1 / 315.2
     - 553.1 / 315.2
     - driven
   * - ``error_tready``, latest
     - SS / FF
     - 464.8 / 272.2
     - 464.8 / 272.2
     - driven
   * - ``reg_ack``, latest
     - SS / FF
     - 439.9 / 250.3
     - 439.8 / 250.2
     - driven
   * - ``reg_rdata[0]``, latest
     - SS / FF
     - 465.5 / 253.9
     - 465.5 / 253.9
     - driven
   * - ``clk`` tree, earliest
     - SS / FF
     - 192.6 / 119.3
     - 192.6 / 119.3
     - ideal
   * - ``clk`` tree, latest (a macro pin, an estimate)
     - SS / FF
     - 295.7 / 179.0
     - 295.7 / 179.0
     - driven

The early models give the earliest clock-to-output below, at 4 fF and the earlier of the two edges. Where
``dpd_arcs.rst`` gives the block's derated figure, the model agrees with it to within 0.1 ps and is never the later of
the two. That file gives no figure for ``scan_out[7]``, whose model value the view check held to the block.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Earliest clock-to-output (early models)
     - SS (ps)
     - FF (ps)
   * - ``sample_tvalid``, ``sample_tdata``
     - 302.3
     - 177.9
   * - ``symbol_tready``
     - 325.9
     - 189.8
   * - ``error_tready``
     - 351.0
     - 205.0
   * - ``reg_ack``, ``reg_rdata``
     - 247.1
     - 142.4
   * - ``scan_out[6:0]``
     - 313.6
     - 187.1
   * - ``scan_out[7]``
     - 265.7
     - 156.1

What the models leave out:

- Input slew. Setup and hold are scalars, stated for the worse of an ideal edge and the constraints' driver.
- The block's RC net behind an input pin. The chip computes its driver's delay into the model's lumped pin
  capacitance (2.7 fF on ``clk`` at SS and 3.1 fF at FF), which may read a few ps kinder than the block's net. This
  was not measured.
- Shift mode, with its own constraints and the scan ports' 4 ns budgets. The chip must time scan shift from
  ``dpd_shift.sdc`` with the netlist and SPEF, or not at all.
- The register port crossing. The paths between ``clk`` and ``reg_clk`` inside the block are bounded by the
  constraints to one compute period (800 ps), with no hold check, and none of them is seen at the ports.
- The register-file macros' own corners. Their only view is typical, and the constraints derate it by 10% instead.

The models list ``VDD`` and ``VSS`` as plain input pins without arcs, as ``write_timing_model`` writes them.

Hand-off views
--------------

``make views`` writes every view from the routed database of the base variant into ``build/dpd/views`` and then holds
each one to that database with ``scripts/check_views.py``. A view that fails its check fails the target. On run
``power_dev`` all 22 checks passed.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - File
     - View
     - Written by, and checked for
   * - ``dpd.gds``
     - Layout
     - The flow's merged GDS, with the five register-file macros as the empty cells of the kit. Checked for its
       outline, the macros as empty cells, and no shape in the keep-out but M8, V8 and M9.
   * - ``dpd.lef``
     - Abstract
     - ``scripts/abstract_lef.py`` from the database. Checked for every pin's name, direction, edge, layer and
       position against the placed design, the supply pins against the M9 straps, the footprint and the M8 straps,
       the outline and pins against the abstract of release 1.2, and a read by OpenROAD.
   * - ``dpd_slow.lib``, ``dpd_fast.lib``, ``dpd_slow_early.lib``, ``dpd_fast_early.lib``
     - Late and early timing models at SS and FF
     - ``flow/views.tcl``, one corner a session. Checked for the corner's conditions, the arcs of every constrained
       port, the same arcs in the early model, and every edge of every arc at every load against the block's derated
       timing, kinder by nothing and more pessimistic by at most 2 ps.
   * - ``dpd.v``
     - Scan netlist
     - The flow's final netlist, with the chains, the clock trees, the scan path gates and the repairs. Checked for
       its ports and instance count.
   * - ``dpd.stil``
     - Scan chains
     - ``scripts/scan_chains.py``, as the ``ScanStructures`` of a STIL file. Checked by tracing every chain through
       the netlist, with its order, length, inversions, clock and edge.
   * - ``dpd.spef``
     - Parasitics of both corners
     - The flow's extraction, which both models use. Checked to hold every routed signal net.
   * - ``dpd_func.sdc``, ``dpd_shift.sdc``
     - Constraints of each mode
     - ``flow/views.tcl``, from ``constraints/func.sdc`` and ``constraints/shift.sdc`` with both corners loaded.
       Checked to stand alone, with the committed clocks and case analysis, and to constrain every port.

``scan_chains.json`` lists the same chains flop by flop, with their clocks, lengths and inversions.

``tests/views/damaged_views.py`` damages each view (a moved pin, an obstruction over the keep-out, a missing supply or
M8 strap, a wire in the keep-out, a shape in a macro, a shifted, missing or slow-corner arc, an arc 1 ps kinder than
the block, an earliest arc 1 ps later or missing, a missing port, net, input delay or case analysis, two chain cells
swapped, a wrong chain clock or inversion mark, a scan path gate enabled by another net) and expects its check to fail
(``make views-damage``). On the views of ``power_dev`` the undamaged views passed and each of the 23 damaged views
failed its check, so all 24 cases passed.

Spare cells
-----------

The block holds 554 spare cells in 44 clusters, so that a later change of function can be made on the metal layers
alone. They are planned by ``flow/spares.py`` and stand on the same sites as in 2.0, and none of them is in use.
Every input of a spare is tied low by the ``TIELOx1`` of its cluster and every output is open. The spare flops are
sinks of the clock trees and load a constant low every cycle. The spare table of the release lists each spare with
its place and, for a flop, its leaf clock net. The check of the routed design of ``power_dev`` found every spare on
its planned site, so the places, cells and orientations are those of 2.0. The leaf clock nets of 75 of the 79 spare
flops differ from those of 2.0, because the tree is new, and the chip's integration must take the table of 2.1.

.. list-table::
   :header-rows: 1
   :widths: 20 30 16 34

   * - Kind
     - Cell
     - Count
     - Per cluster (control / datapath)
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - 79
     - 2 / 1
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 44 each
     - 1 / 1
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1``
     - 44 each
     - 1 / 1
   * - ``xor2``
     - ``XOR2x2``
     - 44
     - 1 / 1
   * - ``ao22`` (2:1 mux with an ``inv``)
     - ``AO22x1``
     - 44
     - 1 / 1
   * - ``buf2``, ``buf4``
     - ``BUFx2``, ``BUFx4``
     - 44 each
     - 1 / 1
   * - ``dff``
     - ``SDFHx1`` (75 on ``clk``, 4 on ``reg_clk``)
     - 79
     - 2 / 1
   * - ``tie``
     - ``TIELOx1``
     - 44
     - 1 / 1

A control cluster holds 13 cells and a datapath cluster 11, so the 554 cells make 35 control and 9 datapath clusters.
One cluster stands on each tile of a 9 by 6 grid over the core (15.4 by 15.1 um) that it serves: the control clusters
over the channel, the strip north of the interpolator and the interpolator's edges, and the datapath clusters on every
other tile inside the slice bands. None stands in the keep-out or on a slice site. The farthest of the 6,038 control
logic cells (a scan path gate) lies 13.2 um from a spare of the kind it is farthest from (an ``inv``), against the
flow's limit of 15.0 um. The split of the spare flops between the clocks is counted from the clock nets of ``dpd.v``.
By the power breakdown, the spares draw 0.65 uW of leakage and 0.12 mW in all at TT with the workload in 2.1 as in 2.0,
almost all of it in the flops. The power figures above include the spares.

A change of function is made by ``make eco`` on the routed database of a release:

1. The RTL patch in ``eco/`` is applied to ``rtl/`` of the base release, the result must equal ``rtl/`` of the
   checkout, and it is synthesized as the flow does.
2. A changed register input is rebuilt from its old net and the difference of its old and new functions, and a new
   register takes its cone, cut at proved nets of the routed database. The patch is mapped onto the spare kinds,
   and each gate and flop onto the nearest free spare. A spare flop that is used joins the nearest scan chain of
   its clock, which grows by one flop.
3. Every signal net is routed again on the unchanged cells. Routing the changed nets alone, every other wire held,
   left corner spacing faults that the router does not check against held wires (run record Release 1.2).
4. The result is signed off with ``signoff/dpd_eco.toml``, whose frozen check holds the cells and their places, fill
   included, the clock tree, the pins, the outline and the layers above M7 of the release.

Only the masks from M1 to M7 and their vias change. The chip's integration receives new views, with a new
``scan_chains.json`` and ``dpd.stil``, and keeps the base layers. A new register that needs a gated clock cannot use
a spare flop, because the spare flops hang on the ungated trees.

Estimates
---------

Two sets of figures rest on the register-file macros' models and are estimates. The macros' timing has a typical view
only, which both models use, and their power is the specification's estimate (2.0 mW for each table macro and 0.8 mW
for the queue macro), because the kit's models of these macros are no measure of it. Sign-off adds that estimate to
the power of the kit's Liberty, about 6.86 mW for each macro at TT. The block's power, current and static drop above
therefore are estimates too. No port arc of the models starts or ends at a macro, but the macros' clock pins are among
the sinks whose latency sets the clock tree arcs, and at SS the latest of them sets the ``max_clock_tree_path`` arc.

Not checked
-----------

- The abstract has not been placed and routed in a chip, and no chip flow has read the ``OVERLAP`` layer.
- The PLL's own abstract, and its clearance to the M8 and M9 straps, were not checked.
- The abstract holds no antenna data. The kit has no antenna rules.
- The drop with the chip's real feed points, and with four copies on one chip grid, was not analysed.
- ``dpd.stil`` has been read by the project's own check only, not by a test tool, and holds the chains alone, with no
  test procedures.
- The models were not compared with flat timing of the block inside a chip, and the late and early models have been
  read together only by OpenSTA, in a small top.
- Transitions of ``scan_en``. Both modes hold it by case analysis, so its paths to the scan enables, the clock gates'
  test enables and the scan path gates are not timed. Its slew and capacitance are checked by ``make scan-enable``.
