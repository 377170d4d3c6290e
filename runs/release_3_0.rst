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
