Setup margin of the compact derivative after the compute reset repair
======================================================================

The miss
--------

The derivative keeps a functional setup margin of at least +15 ps at SS (plan, Release 2.1, whose margins 3.0
keeps). Its layout from commit ``a26c27d`` (run ``repair_compact``) signed off at +9.5 ps, where its development
build before the repair (``compact_dev``) had +24.6 ps. The derivative's sign-off configuration now holds the margin
as a goal (``setup_slack_ns`` at least 0.015). Run ``goal_before`` (``signoff run signoff/dpd_compact.toml --only
timing,goals`` on that layout) fails it::

    fail setup_slack_ns: 0.00952 (at least 0.015)

The other goals of that run report errors, not results, since ``--only`` measured no power, bench or die figures.

The path and its placement
--------------------------

The worst path was a crossing of the register port, bounded to one compute period (800 ps) without clock latency::

    setup/func/SS  0.00952 ns, u_register_port.access_addr[2]$_DFF_P_/QN to u_register_port.result[21]$_DFF_P_/D

It was read from the layout of ``a26c27d`` in sign-off's report and with OpenSTA on the routed database and its SPEF
(``report_net`` on its two buffered nets). The held address bits 0 to 8 and the address decode stand at the north
of the core beside the control registers (flops around x = 53 um, y = 69 um), whose read multiplexer gathers the
register bits of the north half. The result register and the last three gates of its multiplexer per bit stand at
the south-west, x = 17 to 26 um and y = 24 to 30 um for most bits, beside the lower table macros whose read data they
select. The table select from the decode (an ``AND4`` at x = 62, y = 70) therefore crosses about 85 um of the core to
the 17 result bits' ``OA211`` gates, through a BUFx2 with 15.3 fF of wire. Ahead of it, a BUFx2 on the held address
bit drove 38 loads and 36 fF at a slew of 201.5 ps. Together the two buffers took 180 ps of the path.

The logic on this path did not change with the repair, and synthesis of ``a26c27d`` is byte-identical for both
variants. The tree step of the flow repairs setup to a margin of 20 ps on placement wires, and its log reads every
crossing above that margin. At global route the stage's own repair read the same crossing at -11.7 ps, about 30 ps
slower than on placement wires, because the two long select nets are where the estimate is furthest off. The stage's
repair aims only at 0 ps, and the first BUFx2 stayed: global route left the crossing at +16.0 ps and routing at
+9.5 ps, so on this path the routed wires read 6.5 ps slower than the global-route estimate.

The mend
--------

The derivative's global route now ends with a repair of the register port crossing
(``flow/compact/global_route_crossing.tcl``, ``flow/compact/route.mk``): after the base's slew repair, the bound of
both crossings is lowered by the tree step's 20 ps in that session alone, ``repair_timing -setup -setup_margin 0``
repairs the endpoints that miss it, and the bound is set back to one compute period before the stage writes its
database and constraints. Neither the flow's constraints file nor sign-off's changes, and ``5_1_grt.sdc`` holds the
800 ps bound (checked in a trial session on the database of ``a26c27d`` that wrote its constraints after the script).
The base's flow is unchanged; its crossing keeps +34.1 ps.

Run ``crossing_compact``
------------------------

``make signoff-variant FLOW_VARIANT=compact`` at commit ``22ec71d``, 7 threads, all stages from synthesis, since the
comment in ``rtl/register_port.sv`` restarts synthesis. The synthesized netlist is byte-identical to that of
``a26c27d``, which was the base's as well, so the base's layout and sign-off (run ``repair_base``) stand. Every stage
up to the tree repeats that of ``repair_compact`` at this thread count.

At global route, the lowered bound found 13 endpoints with the crossing's worst at -4.05 ps. The repair resized two
cells: ``place1699``, the buffer on the held address bit, from BUFx2 (SLVT) to BUFx3 (LVT), and an inverter
``_29418_`` from INVx1 (SLVT) to INVx2 (LVT). With the bound set back, the crossing read +37.3 ps and the worst of
every path +14.2 ps. Global route had no overflow after its extra iterations (261,240 um), and detailed routing ended
with no violation.

Sign-off read the crossing at +33.9 ps at SS. The worst functional path at SS is now the ``error_tvalid`` input to
the adaptation engine's input clock gate, at +26.3 ps, as in ``repair_compact`` (+26.2 ps). The first sign-off run,
with the pending row of the goal still present, failed only where the result was better than recorded::

    fail pending/setup_slack_ns: nothing fails under the pending row dpd_compact:goals:setup_slack_ns: remove the row
    fail setup_slack_ns: 0.026327, recorded as 0.00952 (within 0.016)

The row was removed from ``tb/pending``, and a second run with ``--record`` wrote the figures of this build to
``runs/signoff.csv``; it passed with ``record`` not applicable. A third run, without ``--record``, passed every
check against those figures::

    SIGNOFF PASS dpd_compact: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table:: The derivative before and after the mend
   :header-rows: 1

   * - Figure
     - ``repair_compact``
     - ``crossing_compact``
   * - Setup at SS, TT, FF (functional)
     - +9.5, +95.0, +133.8 ps
     - +26.3, +94.9, +133.9 ps
   * - Register port crossing at SS (access_addr to result)
     - +9.5 ps
     - +33.9 ps
   * - Hold, functional at FF, TT, SS; shift at FF
     - +10.7, +16.1, +30.3; +10.7 ps
     - +10.4, +15.8, +30.0; +10.4 ps
   * - Adaptation update at SS (``make update-path``)
     - +129.4 ps
     - +129.8 ps
   * - Power at TT with the workload (goal at most 70.05 mW)
     - 70.043 mW
     - 70.044 mW
   * - Drop: sign-off; workload at SS, VDD and VSS
     - 1.87%; 2.30%, 2.13%
     - 1.87%; 2.30%, 2.13% at 65.54 mW
   * - Port skew; clock slew
     - 27.4 ps; 35.8 ps
     - 27.3 ps; 35.4 ps
   * - Cells; cell area; SLVT
     - 37,839; 5,916.1 um2; 514
     - 37,839; 5,916.2 um2; 512
   * - Mean arrival of ``clk``, views with the pin driven, SS and FF
     - 230.84, 143.22 ps
     - 230.82, 143.18 ps
   * - DRC markers in the stock rules that stock blocks break too
     - 24,031
     - 24,027

The project's own checks passed on this build: scan shift and scan capture (5,274 flops, 5,155 against the RTL and
119 against the macro read data), the routed design check (spare reach 14.2 um, 3,796 slice registers within
0.27 um), the flow's drop, the drop with the workload, the update path, the ``scan_en`` fanout and the 22 checks of
``make views``. ``make views-damage FLOW_VARIANT=compact`` caught all 23 damaged views (24 cases pass), and ``make
scan-capture-damage FLOW_VARIANT=compact`` caught both of its damages (a scan path gate tied off, and an inverter
swapped for a buffer before a functional flop).
