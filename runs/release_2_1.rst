Release 2.1: power recovery at 1.25 GHz
========================================

Release 2.1 is release 2.0 with a clock tree and scan paths that draw less power, built from the same RTL at 800 ps.
The levers and their trials at global route are in the run record Power breakdown of release 2.0. Four development
builds led to the build that was signed off and recorded. Each ran ``make signoff`` on 8 threads: the whole flow, the
views, the sign-off run with ``signoff/dpd.toml`` and the own checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - Power (mW)
     - Mean arrival of ``clk``, SS / FF (ps)
     - Result
   * - ``power_root``
     - the three levers, two BUFx12 beside the tree's root
     - +15.6
     - +11.2
     - 69.99
     - 237.89 / 144.18
     - 30 passed, ``record`` failed (expected); mean arrival 16.5 ps late at SS
   * - ``power_first``
     - first root buffer beside the ``clk`` pin, setup repaired again after the recovery
     - +24.7
     - +13.3
     - 69.98
     - 237.47 / 144.69
     - 30 passed, ``record`` failed (expected); mean arrival 16.1 ps late at SS, adaptation update +72.2 ps
   * - ``power_slew``
     - BUFx16f as both root buffers, the update's cone kept out of the recovery
     - +24.1
     - +11.3
     - 70.00
     - 229.19 / 141.94
     - 29 passed, ``electrical`` failed: 12 pins of one select net at 325.1 ps at FF (at most 320)
   * - ``power_fanout``
     - nets of more than 64 loads split after global route
     - +35.2
     - +11.6
     - 70.00
     - 228.94 / 141.72
     - 29 passed, ``electrical`` failed: 65 pins behind one new BUFx2 at 363.2 ps at SS
   * - ``power_dev``
     - slews repaired once more after the split
     - +30.9
     - +12.7
     - 69.99
     - 228.59 / 141.53
     - SIGNOFF PASS, 30 passed, recorded; own checks pass

The mean arrival is that of the views' clock report (``dpd_slow.clocks.rpt`` and ``dpd_fast.clocks.rpt``, input and
clock pins driven). Release 2.0 reads 221.38 ps at SS and 138.14 ps at FF there. The build folder of ``power_root``
was lost with a replacement of the build machine; its figures were read from its reports while it stood.

Mean arrival
------------

``power_root`` put both root buffers beside the register tree's root, and the port's wire of about 100 um then drove
the first of them. Its mean arrival was 16.5 ps late at SS and 6.0 ps late at FF. ``power_first`` moved the first
buffer beside the ``clk`` pin, so that it drives the wire to the second, and read 16.1 ps late at SS. The tree step's
estimate had fallen by 15.7 ps with that move, so the estimate from placement wires does not predict the routed
arrival of the root.

The views' clock report sets the transition of a ``BUFx4_ASAP7_75t_L`` at the pin but not its delay, since the chip
times its own driver. In 2.0 the port's wire loaded the tree's roots directly, and sign-off, which counts that
driver's delay, read 237.51 ps at SS. In 2.1 the pin loads one buffer, and sign-off reads 2.3 ps more than the views'
report. A chip driving the pin with a BUFx4 thus sees 2.1 at +2.2 ps from 2.0, and one driving it with an ideal edge
sees +16.1 ps. Both must lie within 10 ps. A probe on the routed database of ``power_first`` with its own parasitics
swapped the root buffers for BUFx16f, which keeps the wires, and read 230.69 ps at SS and 142.43 ps at FF with the
BUFx4 delay counted, that is about 228.4 and 141.2 ps in the views' report::

    PROBE as_built: views driven 237.47 ps, BUFx4 driving cell 239.75 ps
    PROBE clkbuf_root_delay_0:BUFx16f_ASAP7_75t_L: views driven 234.57 ps, BUFx4 driving cell 234.57 ps
    PROBE clkbuf_root_delay_1:BUFx16f_ASAP7_75t_L: views driven 230.69 ps, BUFx4 driving cell 230.69 ps

(After the first swap the probe's session kept the driving cell, so both figures of the swaps are those with the
BUFx4 delay.) That places 2.1 at about +7 ps from 2.0 with an ideal edge and about -7 ps with a BUFx4, inside the
window both ways. From ``power_slew`` on, both root buffers are BUFx16f, and ``power_slew`` read 229.19 and 141.94 ps
in the views' report, +7.8 and +3.8 ps from 2.0.

Adaptation update
-----------------

``make update-path`` on ``power_first`` read +72.2 ps at SS into ``u_adaptation_engine.table_rdata[27]``, against
+172.6 ps in release 2.0 (the same check on 2.0's database in its clone). The paths start at the same register
(``select_read``) and pass the same cells, but the recovery had taken them from SLVT to LVT and to smaller sizes: the
data path grew from 553 to 656 ps. ``repair_timing -recover_power`` knows only the period, not the +100 ps that the
update keeps. The tree step now sets the update's cone (588 cells, by ``get_fanin`` from the 32 result registers)
``dont_touch`` during the recovery and releases it after. ``make update-path`` now fails below +100 ps, and on the
database of ``power_first`` it failed::

    [ERROR FLW-0003] update path: worst setup slack 72.2 ps at the slow corner, below the margin of 100 ps

Slew on the routed wires
------------------------

``power_slew`` failed ``electrical`` on the select net that 2.0's second build had failed on::

    fail slew/func/FF: 12 pins over; worst _53483_/A 0.3251 ns (at most 0.32), _53603_/A 0.3251 ns (at most 0.32)

``net1810`` is driven by a BUFx10 (``place1811``) into 96 loads. Its driver gives 25.8 ps at FF and its far loads
322.5 ps in a timing session on the routed database, so the routed wire sets the slew, although the repair on
global-route wires had left it 10% below the limit. Three fixes were tried:

- The driver of each net over the limit was moved to the SLVT cell of the same size at the final stage, which keeps
  the routing. In the flow's own session on the routed wires, which read the same 12 pins as sign-off, 11 of them
  stayed over, and the change was dropped without a sign-off run.
- ``power_fanout`` splits every net of more than 64 loads in the repair after global route (``set_max_fanout 64`` in
  that stage alone, ``flow/global_route_fanout.tcl``). The repair split four nets, but it did so after its slew repair,
  and a BUFx2 that it put in front of 64 loads failed at SS::

      fail slew/func/SS: 65 pins over; worst _53359_/A 0.3632 ns (at most 0.32), _53351_/A1 0.3631 ns (at most 0.32)

- ``power_dev`` repairs slews once more after that stage's repairs (``flow/global_route_slew.tcl``), which found
  the two nets that the split had made and resized and buffered them::

      [INFO RSZ-0034] Found 2 slew violations.
      [INFO RSZ-0039] Resized 2 instances.
      [INFO RSZ-0038] Inserted 3 buffers in 2 nets.

  The flow's session on its routed wires reads no pin over the limit.

Development build
-----------------

Run ``power_dev`` built the sources of commit ``406a1dc`` (the recording commit, whose only change to the build's
sources is the record itself). Its sign-off run failed only ``record``, which still held 2.0's figures, and the run
with ``--record`` gave::

    SIGNOFF PASS dpd: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1, ``power_dev``
     - 2.0, ``grade_dev``
   * - Power at TT with the workload (goal at most 70.05 mW)
     - 69.99 mW
     - 73.45 mW
   * - Clock network power (sign-off's group)
     - 4.32 mW
     - 6.97 mW
   * - Setup, func, SS / TT / FF
     - +30.9 / +107.8 / +147.9 ps
     - +26.1 / +106.9 / +141.9 ps
   * - Setup, shift, SS
     - +1643.2 ps
     - +1650.8 ps
   * - Hold, func, FF / TT / SS
     - +14.8 / +24.9 / +42.3 ps
     - +16.7 / +25.9 / +40.1 ps
   * - Hold, shift, FF / TT / SS
     - +12.7 / +22.4 / +42.3 ps
     - +16.7 / +25.9 / +40.1 ps
   * - One-cycle adaptation update, SS (at least +100 ps)
     - +176.3 ps
     - +172.6 ps
   * - Mean arrival of ``clk``, views' report, SS / FF
     - 228.59 / 141.53 ps
     - 221.38 / 138.14 ps
   * - Mean arrival of ``clk``, sign-off, SS / TT / FF
     - 232.3 / 175.7 / 143.6 ps
     - 237.5 / 177.8 / 144.7 ps
   * - Port skew at the port registers (at most 40 ps)
     - 23.8 ps
     - 13.9 ps
   * - Clock slew (at most 60 ps)
     - 44.7 ps
     - 35.4 ps
   * - IR, sign-off, TT
     - 1.79% VDD
     - 1.79% VDD
   * - IR, own analysis, SS, workload
     - 2.20% VDD, 2.00% VSS at 65.50 mW
     - 2.20% VDD, 2.01% VSS at 68.42 mW
   * - IR, own analysis, SS, vectorless
     - 4.32% VDD at 145.10 mW
     - 4.84% VDD at 164.76 mW
   * - DRC beyond the stock rules
     - 0 (21,042 stock markers)
     - 0 (21,023)
   * - Cells placed, of them spares
     - 37,674, 554
     - 38,677, 554
   * - SLVT
     - 1.5% (564 cells)
     - 3.6% (1,384 cells)
   * - Cell area
     - 5,896.9 um2
     - 5,962.5 um2
   * - Wire length
     - 204,809 um
     - 204,325 um

The port skew and the clock slew rose with the larger leaf clusters and stay inside their limits. The worst hold paths
at FF now end at registers' scan inputs, in the functional mode too (``booth_negative[35]`` into
``g_coef[5].value[5]/SI``, +14.8 ps), where 2.0's ended at a macro pin. The drop with the workload is still set by the error queue macro, whose estimated power the
change does not touch.

Power breakdown
---------------

``make power-breakdown`` on ``power_dev`` and ``make power-previous`` on 2.0 (its clone, the same analysis)::

   class                              2.0 (mW)   2.1 (mW)
   clock tree                            6.959      4.318
   register clock pins                   6.839      6.848
   register data                         4.947      4.929
   logic                                 9.095      9.030
   repair buffers                        0.981      1.044
   scan path hold chains                 0.749      0.012
   hold buffers, functional              0.672      0.614
   spare and tie cells                   0.000      0.000
   leakage                               0.070      0.063
   macros                               43.070     43.070
   total                                73.382     69.927
   standard cells                       30.312     26.858

   sign-off power_mw 69.992, parts 69.927, difference -0.064 mW (-0.09%)

The standard cells draw 3.45 mW (11.4%) less. The plan expected 2.7 mW from the tree, 0.6 mW from the scan paths
and 0.1 mW from the recovery. The tree gave 2.64 mW and the scan paths 0.74 mW. The recovery saved 0.07 mW in
logic and leakage, while the repair buffers rose by 0.06 mW with the split of the large nets. The spare cells'
share fell from 0.29 to 0.18 mW with the smaller tree.

Comparison with 2.0 and damage tests
------------------------------------

``make compare`` against 2.0's synthesis::

    eco_patch: equal in structure: 6062
    eco_patch: compared through a gate: 954 (the same gates in both: 954, gaining a gate: 0, losing it: 0, changing it: 0)
    eco_patch: changed: 0
    eco_patch: every endpoint of both netlists is equal or listed

``make compare-damage`` passed the gate of ``quiet_count`` with its reset term and failed on the swapped gate, the
stale pattern, the gate without its reset term and the gate with its test enable tied low. ``make power-damage``
failed the breakdown on a total 5% away and on an activity of 118,976 of 132,196 pins. On the views of ``power_dev``, ``make views-damage`` caught all 23 damaged views, the new case of a scan path gate
enabled by another net among them (24 cases passed). ``make spares-damage`` caught 7 damaged spares of 7, and
``make eco-patch-damage`` showed the ECO copy failing on a stale patch.

ECO trial
---------

The ECO stage was tried with ``tests/eco/trial/queue_full.patch`` (run record Trial of the metal-only ECO stage on
release 2.1). On the routed database of ``power_dev`` the change mapped onto 14 spare gates and one spare flop,
every signal net was routed again on the base's cells, and the trial's sign-off passed 24 checks, frozen, equiv,
slack, electrical, routing, DRC and LVS among them, with 0 cells added, removed, resized or moved. Only M1 to M7 and
V1 to V6 changed. The bench checks fail, as the trial changes ``STATUS``, and ``faults`` and ``record`` fail as for
any trial.

Release run
-----------

Run ``release_2_1`` took a clean clone of commit ``406a1dc`` with an empty build folder, a link to a folder of its own,
and ran on one build, on 8 threads: ``make signoff`` (83 min, the whole flow, the views, the sign-off run and the own
checks), then ``make views``, then ``signoff run signoff/dpd.toml --release``, 92 min in all. Nothing was moved or
changed while it ran::

    SIGNOFF PASS dpd: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS dpd: 30 passed; not applicable: lock, antenna, rebuilt, levels

The own checks passed (``FOUR STATE PASS``, ``SCAN SHIFT PASS``, the routed-design check, the IR analyses, the update
path at +176.3 ps and the scan enable with no pin over a limit). The run's own figures were read afterwards from the
``report.json`` of its run with ``--release`` and compared one by one with those of the recording run on
``power_dev``: 102 of 103 are equal to the last digit, among them setup +30.937 ps (func, SS), hold +12.748 ps (FF),
power 69.992 mW, 37,674 placed cells and 383,893 vias. The only difference is the wall time of the RTL simulation
(5.20 against 4.94 s). The routed database ``6_final.odb`` has the same SHA-1 (``84dc75e4``) as that of ``power_dev``,
so the ECO trial ran on the release's own database, and the views' clock report reads the same mean arrivals (228.59
ps at SS, 141.53 ps at FF).

The SHA-1 of the release run's ``6_final.odb`` on 8 threads is ``84dc75e43d49cd5445d71cfc56dc0e930102bbaf``. Every
later ``make signoff`` holds the base variant's routed database to it (``make base-hash``).

``lock`` was not applicable in the release run: the clone stood in a folder without the locked copy of the limits
beside it, so sign-off had nothing to compare. The lock was compared in the CI run of the same sources, which passed.

Open
----

- The control mutant that removes the reset of the interpolator's delay line survives (survivor 108), as in 2.0.
- The scan shift simulation holds ``scan_en`` at 1 and simulates no capture cycle through the scan path gates
  (design review, finding 25).
- The recovery saved 0.07 mW, not the 0.1 mW expected, since the ``xp`` sizes stay barred for their pin access.
- The margin on the power goal is 0.06 mW (69.99 against 70.05 mW).
- The flow's vectorless IR estimate reads 4.32% on VDD at SS. The target counts the workload's 2.20%.
