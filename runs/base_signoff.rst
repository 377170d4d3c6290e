Base variant rebuilt and signed off
===================================

The base variant was rebuilt from synthesis to GDS from commit ``cb73a22`` on 8 threads (``make grt``, then
``make route`` and ``make final``), with the frozen outline and a hold repair margin of 20 ps. The build folder held
earlier variants, but every stage of ``base`` ran anew. The whole sign-off run was then made on it with
``signoff run signoff/dpd.toml -D variant=base -j 8``, and ``make -k four-state scan-shift check-routed`` beside it.
It is not a run from a clean checkout.

Global route ended without overflow (19.9% of the resources used) at a setup slack of +17.5 ps at the slow corner,
so detailed routing was started. The router took 61 minutes (iterations 0 to 4: 9,081, 971, 491, 5 and 0
violations). The flow's final report reads:

::

   slow: setup worst slack 29.3 ps, total negative slack 0.0 ps; hold worst slack 44.1 ps
   fast: setup worst slack 194.3 ps, total negative slack 0.0 ps; hold worst slack 16.2 ps

The hold repair now sees the scan inputs, and the miss of 14.6 ps from ``scan_in`` is gone. Sign-off gives
SIGNOFF FAIL with three items:

::

   fail hold/shift/FF: -0.003219 ns (at least 0), rst_n to u_compute_reset.stage1$_DFF_P_/D; 2 of 11208 endpoints miss
   fail slew/func/TT: 74.265 ps (at most 60), u_register_port.access_addr[0]$_DFF_P_/CLK; 11 of 5273 pins over
   fail cell_area_um2: 5911.9, recorded as 5676.7 (within 114)

The hold miss is on ``rst_n`` in shift mode only. The flow repairs hold with the functional constraints, in which
``rst_n`` has no hold check, so the two paths into the compute reset synchronizer were never repaired. The slew miss
is one leaf of the gated register port clock (``clkbuf_2_3__f_u_register_port.hold_clk``): the leaf buffer stands at
(15.5, 36.9) um and its 11 flops at (32, 59) to (55, 72) um, so its wire is about 60 um long. The area figure moved
because the larger hold margin added buffers, and is renewed by the next recorded run.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - SS
     - TT
     - FF
   * - Setup, func
     - +32.6 ps
     - +138.9 ps
     - +195.1 ps
   * - Hold, func
     - +44.1 ps
     - +26.0 ps
     - +16.2 ps
   * - Setup, shift
     - +1,679.8 ps
     - +1,770.3 ps
     - +1,821.3 ps
   * - Hold, shift
     - +4.7 ps
     - +1.5 ps
     - -3.2 ps

Other figures: 38,313 placed cells (30,787 logic cells), cell area 5,911.9 um2, power 65.81 mW at the workload,
static IR drop 2.29% (16.0 mV), DRC 0 markers beyond the stock blocks', LVS, equivalence, crossings, electrical,
sdc, bench, gatesim, coverage, mutants and goals pass. The own checks pass: four-state, scan shift through all eight
chains, and the routed-design check (13 of 13, SLVT 3.7%, bit slices within 0.27 um).

Not done: the fix of the three items. The planned fix is a scripted ECO stage on the routed database, which repairs
hold with the shift constraints in a session of its own and moves clock leaf buffers to the centre of their sinks,
then routes the touched nets again. It has not been written or run. The flow's IR analysis with the M9 feeds, the
hand-off views and the release run have not been run either.
