Release 3.0: the compact derivative
===================================

Release 3.0 is release 2.1 on an outline of 131.220 by 87.480 um (11,479.1 um2, 84.6% of 2.1's die), built from the
same checkout as the flow variant ``compact``. The outline, macro sites, slice bands, pins and grid are derived in the
plan (Releases, Release 3.0: the compact derivative). Each development build ran on 7 threads beside other work.

Base rebuild
------------

The derivative changed two files that the base reads, ``flow/floorplan.py`` (the outline and planned utilization as
arguments) and ``flow/clock_tree_repair.tcl`` (root delay buffers left out where ``ROOT_DELAY_BUFFERS`` is 0), and
the Makefile's variant logic. A clean clone of commit ``1c9ca80`` built the base on 8 threads with an empty build
folder (run ``base_rebuild``) and then ran ``make base-hash``::

    BASE HASH PASS: .../base/6_final.odb is the release's (84dc75e43d49cd5445d71cfc56dc0e930102bbaf)

Later commits change only files of ``flow/compact/``, which the base does not read, and the Makefile, whose commands
for the base and for its metal-only change were compared with ``make -n`` before and after and are the same.

Floorplan trials at global route
--------------------------------

The first build (run ``compact_floorplan``) ran the flow through global route. It stopped once at the tree step::

    [INFO CTS-0036]  inserted 5 delay buffers
    [ERROR FLW-0812] the tree of clk has no register root clkbuf_regs_0_clk on the port's net

On the smaller core the register tree is shallower than the gated branches, so the tree builder balanced them with
delay buffers of its own, one of them ahead of the register root. The two root delay buffers that 2.1 adds for its
mean arrival are therefore left out in the derivative (``ROOT_DELAY_BUFFERS = 0`` in ``flow/compact/cts.mk``). The
chip takes a new abstract with the derivative, and its mean arrival is reported beside 2.1's in the integration notes.

The global route was then read against 2.1's (run ``power_dev``):

.. list-table:: Global route of the derivative against 2.1
   :header-rows: 1

   * - Figure
     - 2.1
     - 3.0 trial
   * - Overflow
     - 0
     - 0, after 5 extra iterations
   * - M2 / M3 / M4 usage
     - 37.5 / 34.1 / 20.7%
     - 46.2 / 42.3 / 26.6%
   * - M5 / M6 / M7 usage
     - 7.2 / 7.6 / 0.4%
     - 10.9 / 11.4 / 1.1%
   * - Wire length
     - 266.1 mm
     - 279.5 mm
   * - Cell density in the interpolator region
     - 56.6%
     - 68.5%
   * - Design area, utilization of the core
     - 7,176 um2, 57%
     - 7,177 um2, 68%
   * - Worst setup slack at SS (flow's estimate)
     - +4.0 ps
     - +0.8 ps
   * - Static drop at SS with 2.1's workload activity (``make ir-grt``)
     - 2.20% VDD, 2.00% VSS (routed)
     - 2.32% VDD, 2.15% VSS, worst at the queue macro

Before the extra iterations, 15 gcells overflowed by one track, 14 of them in one row at y = 35 um over the datapath
column, just below the gap between its two macros, on nets of the interpolator's product rows that the placer had put
west of the column. The extra iterations cleared them without any overflow left, so no fix was made for them. The
worst setup path at global route is the register read crossing from ``access_addr`` to ``result[28]`` (+3.3 ps
against its 800 ps bound), through a BUFx2 that drives 40 loads at a slew of 203 ps. In 2.1 the same crossing had
+39.8 ps through a BUFx6f with 13 loads, and its worst path was in ``clk``. In 2.1, sign-off read setup 26.9 ps better
than the flow's estimate at global route (+30.9 against +4.0 ps), so detailed routing was started on this database. The static drop rises by 0.12
points on VDD over 2.1's routed figure, well within the 2.7% held for the block.

A review of the trial (design review, findings 36 to 42) read two more causes in it. The placer had aimed at the
platform's density of 0.60 in a region planned at 64%, so the interpolator's product rows spread into the channel and
their nets crossed the datapath column, which is where global route overflowed and why the wire grew. And without
the root delay buffers the ``clk`` pin drove 17 fF of wire to the tree builder's delay buffers, so the chip's driver
would have set 24 ps of the mean arrival. The review also set the trial's power against 2.1's routed figure. The
fairer comparison is 2.1's own global route with the same activity, 66.04 mW at SS, against 65.97 mW for the trial.
Both fixes went into the second trial (run ``compact_density``): a placement density of 0.68
(``flow/compact/place.mk``) and a BUFx16f beside the ``clk`` pin ahead of the whole tree
(``flow/compact/clock_tree_repair.tcl``). The detailed route of the first trial was stopped.

.. list-table:: Second trial at global route
   :header-rows: 1

   * - Figure
     - 2.1
     - First trial
     - Second trial
   * - Overflow
     - 0
     - 0, after 5 extra iterations
     - 0, after 2 extra iterations
   * - M2 / M3 / M4 usage
     - 37.5 / 34.1 / 20.7%
     - 46.2 / 42.3 / 26.6%
     - 43.5 / 38.7 / 24.8%
   * - Wire length
     - 266.1 mm
     - 279.5 mm
     - 260.1 mm
   * - Cell density in the interpolator region
     - 56.6%
     - 68.5%
     - 70.0%
   * - Worst setup slack at SS (flow's estimate)
     - +4.0 ps
     - +0.8 ps
     - +4.8 ps
   * - Power at SS with 2.1's workload activity, vectorless power
     - 66.04 mW, 148.05 mW
     - 65.97 mW, 151.77 mW
     - 65.94 mW, 146.70 mW
   * - Static drop at SS with that activity
     - 2.20% VDD, 2.01% VSS
     - 2.32% VDD, 2.15% VSS
     - 2.30% VDD, 2.13% VSS

The activity of 2.1's sign-off run matched 98.9% of the second trial's pins (the rest are repair buffers of other
names), so its power is slightly low. The wire is now shorter than 2.1's, and the register read crossing has +60.6 ps
at global route. Detailed routing was started on this database.

Development build
-----------------

The second trial was routed and finished (run ``compact_dev``), and ``signoff run signoff/dpd_compact.toml`` judged it
with the frozen check holding the ports and each pin's edge and order to 1.0's interface::

    PASS  frozen       2 of 2 items passed, 65 s
    FAIL  goals        5 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dpd_compact (not signed off): 29 passed; failed: goals, record; not applicable: antenna, rebuilt, levels

``record`` had no row of ``dpd_compact`` yet. The goal that failed is the power, 70.07 mW against at most 70.05 mW.
Every other check passed, and so did the scan shift and scan capture simulations and the routed-design check on the
same database (spare reach 14.9 um against at most 15.0 um). From this build ``make interface`` and ``make
abstract`` wrote ``signoff/interface_compact.def`` and ``signoff/abstract_compact.lef``, whose 238 signal pins are
those that ``flow/compact/pins_start.py`` had placed.

.. list-table:: Development build against 2.1 (sign-off figures)
   :header-rows: 1

   * - Figure
     - 2.1 (``release_2_1``)
     - 3.0 (``compact_dev``)
   * - Die area
     - 13,564.3 um2
     - 11,479.1 um2 (-15.4%)
   * - Setup at SS / TT / FF, functional
     - +30.9 / +107.8 / +147.9 ps
     - +24.6 / +97.7 / +136.1 ps
   * - Hold at FF, functional / shift
     - +14.8 / +12.7 ps
     - +15.1 / +14.1 ps
   * - Mean arrival of ``clk`` at SS / FF (sign-off)
     - 232.3 / 143.6 ps
     - 233.6 / 145.1 ps
   * - Clock skew, port skew
     - 40.8, 23.8 ps
     - 36.2, 20.5 ps
   * - Power at TT with the workload
     - 69.99 mW
     - 70.07 mW
   * - Cell area, cells
     - 5,896.9 um2, 37,674
     - 5,900.9 um2, 37,732
   * - Wire length
     - 204.8 mm
     - 197.1 mm
   * - Static drop (sign-off, TT)
     - 1.79%
     - 1.87%

The power breakdown (``flow/power_breakdown.tcl`` on both databases with their own workload activity) puts the
0.08 mW in the functional hold buffers (+0.046 mW, 1,509 cells against 1,399), the repair buffers (+0.033 mW), the
clock tree (+0.020 mW) and the scan paths (+0.009 mW), against 0.024 mW less in the register data. Of the hold chains
that end at functional pins, those at the table macros' inputs grew most: 42 against 31 at the upper adaptation
macro and 37 against 31 at the upper datapath macro.

Attempts on the power goal
--------------------------

The development build itself was the first attempt: its placement density and clock pin buffer came from causes read
in the first trial, and they shortened the wire below 2.1's, but the power stayed 0.02 mW over the goal.

The second attempt (run ``compact_hold``) took the cause from the breakdown, the functional hold buffers, and
repaired hold to a margin of 15 ps instead of 20 (``HOLD_SLACK_MARGIN``, as a trial of its own). The flow then
placed 1,357 hold buffers instead of 1,899 and 1,067 scan path gates instead of 2,660, and the cells fell to 35,595
(5,721.2 um2)::

    FAIL  clocks       slew/func/TT: 68.345 ps (at most 60), u_interpolator.booth_two[11]$_DFF_P_/CLK; 8 of 5353 pins over
    SIGNOFF FAIL dpd_compact (not signed off): 29 passed; failed: clocks, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``compact_dev``
     - ``compact_hold``
   * - Power at TT with the workload
     - 70.07 mW
     - 69.96 mW
   * - Setup at SS
     - +24.6 ps
     - +15.1 ps
   * - Hold at FF, functional / shift
     - +15.1 / +14.1 ps
     - +8.6 / +8.6 ps
   * - Clock slew at TT (sign-off limit 60 ps)
     - 40.8 ps
     - 68.3 ps
   * - Wire length
     - 197.1 mm
     - 192.6 mm

It met the power goal by 0.09 mW, but a leaf of the rebuilt tree broke the clock slew limit, setup kept only 0.1 ps
over its +15 ps, and hold at FF fell to +8.6 ps, which leaves little of the 4 to 6 ps that a chip's flat timing reads
worse. The margin was therefore not taken.

A third attempt (run ``compact_delay``) gave the tree builder a delay buffer derate of 0.2, to have it insert fewer of
the delay buffers that the derivative's tree has ahead of its register root (5 against 1 in 2.1). The log shows the
same 5 buffers inserted, so the setting does not reach their count, and the attempt does not count among the three.

Views, spares and record
------------------------

``make views FLOW_VARIANT=compact`` wrote the derivative's views from ``compact_dev``, and their check passed 22
items, with the LEF held to ``signoff/abstract_compact.lef``. That abstract was written from the same build, so on
this build the comparison cannot differ; it holds every later build. ``tests/views/damaged_views.py`` then damaged
each view once in a copy, and all 24 cases behaved as expected (each damage caught, the scan path gate with another
enable among them). The spare table (``doc/spares_compact.csv``) lists 554 spares in 44 clusters in 2.1's mix, and
``tests/spares/damaged_spares.py`` caught 7 of 7 damaged databases. Both scripts were run directly on the database,
as ``make views-damage`` and ``make spares-damage`` run them.

``signoff run signoff/dpd_compact.toml --record`` on the same database wrote the 17 figures of ``dpd_compact`` to
``runs/signoff.csv``. It failed only ``goals``, on the power.

The third attempt (run ``compact_macro``) took its cause from the hold paths at the table macros' inputs. On the
development build the upper macros' write ports kept +135 and +129 ps of setup at SS, the lower ones +56 and +50 ps,
and their read data over +180 ps of hold at FF, while the macro clock arrived about 30 ps after the registers that
launch into it. Each macro's clock buffer, which the base's repair hangs beside the nearest register leaf, is now
driven from that leaf's parent net, one stage earlier, before the first timing repair
(``flow/compact/clock_tree_repair.tcl``)::

    SIGNOFF PASS dpd_compact: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - ``compact_dev``
     - ``compact_macro``
   * - Power at TT with the workload (at most 70.05 mW)
     - 70.07 mW
     - 70.00 mW
   * - Setup at SS / TT / FF
     - +24.6 / +97.7 / +136.1 ps
     - +24.8 / +94.5 / +134.5 ps
   * - Hold at FF, functional / shift
     - +15.1 / +14.1 ps
     - +18.1 / +15.1 ps
   * - Mean arrival of ``clk`` at SS / FF (sign-off)
     - 233.6 / 145.1 ps
     - 237.7 / 147.8 ps
   * - Port skew, clock skew, clock slew
     - 20.5, 36.2, 40.8 ps
     - 24.7, 47.2, 39.8 ps
   * - Cells, cell area
     - 37,732, 5,900.9 um2
     - 37,691, 5,895.9 um2

The run passed every check, ``record`` against the figures of ``compact_dev`` among them, with 0.05 mW of margin on
the power. The trial read the script from a copy outside the checkout, and the committed
``flow/compact/clock_tree_repair.tcl`` is that copy, so the compact variant now builds the trial's settings. The
compact variant itself has not yet been rebuilt with it, its own checks (views, scan capture, routed-design check,
drop, update path) have not run on this database, and the change has had no review yet. Until a build of the
committed sources repeats it, 3.0 stays unsigned.
