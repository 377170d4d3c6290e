Release 3.0: the compact derivative
===================================

Release 3.0 is release 2.1 on an outline of 131.220 by 87.480 um (11,479.1 um2, 84.6% of 2.1's die), built from the
same checkout as the flow variant ``compact``. The outline, macro sites, slice bands, pins and grid are derived in the
plan (Releases, Release 3.0: the compact derivative). Each development build ran on 7 threads beside other work.

Floorplan trial at global route
-------------------------------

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
