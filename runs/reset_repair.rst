Compute reset with a register access open
=========================================

The fault
---------

A compute reset (``rst_n`` alone) that acted while a register access was open could perform the access twice, or
perform a table access on entry 0. Three causes were read from the RTL of commit ``330e22e``:

- The compute side reset its acknowledge and the request synchronizer with the compute reset. An access done within
  about one ``reg_clk`` period before the reset raised the acknowledge for only a few ``clk`` cycles, which the
  register side's synchronizer could miss, so the request stayed high and the access was performed again after the
  64-cycle quiet window. The window covers a level, not a pulse, so it helped at no ``reg_clk``.
- A load written at the edge at which the reset acted reached the macros, but its done flag was reset at that edge,
  so it was never acknowledged and was written again.
- ``TABLE_ADDR`` was reset to 0, so an access performed after the reset acted on entry 0.

The repair
----------

Nothing is performed at the edge at which the reset acts: a register write already lost to the reset, and the table
write enable is now ANDed with the synchronized reset. An access is therefore done at the latest one edge earlier,
and its acknowledge is raised at the latest at the reset edge. The request synchronizer and the acknowledge flop of
the compute side have no compute reset, so the acknowledge stays high until the register side withdraws the request,
and a low request clears it, at power-up as well. ``TABLE_ADDR`` has no reset, and only a table access that is done
advances it. The 64-cycle quiet window stays: at power-up the request register is undefined until the register port
reset clears it, and the window outlasts that clearing at any ``reg_clk`` above 61.5 MHz (plan, Clocks, resets and
modes).

The test
--------

The ``reset_compute`` run gained a sweep of 256 trials after its earlier episodes. Entry 94 is loaded and read back
at ``reg_clk`` periods of 10 ns and 16.25 ns, and ``COEF[3]`` is written at 10 ns, with ``rst_n`` low for 4 ``clk``
edges and first sampled low at each ``clk`` edge from three edges before the first ``reg_clk`` edge that samples
``reg_req`` until after ``reg_ack`` rises (42 edges at 10 ns, 65 at 16.25 ns). Each table trial then reads
``TABLE_ADDR`` (95 expected), a marker in entry 0 and entry 94. The run fails unless some trial's reset acted before
the request was sampled and some after the acknowledge rose. Setup and check accesses run at a 2.9 ns ``reg_clk``.

On the RTL of ``330e22e`` the run fails at its first episode, which reads ``TABLE_ADDR`` after a compute reset::

    BENCH FAIL reset_compute: the register port differs from the reference model (at 7306100)
    read of 0100 returned 00000000, expected 000000de

With the earlier episodes left out, the sweep alone fails at its first trial, where the load open across the reset
was written to entry 0 (``TABLE_ADDR`` reads 1 instead of 0x5f). Each of the three changes reverted alone also fails
the run: the old register port at the 10 ns readback with the reset seven edges after the request is sampled (the
readback is performed again, on entry 95), the old ``TABLE_ADDR`` on its first read, and the ungated write enable on
a sample, because the reference allows no write at the reset edge. These runs were made in scratch copies and are
not kept.

The reference keeps ``TABLE_ADDR`` through a compute reset and treats it as unknown until written, so the
``registers`` run no longer reads a ``TABLE_ADDR`` reset value, which the register map no longer gives. In the
reference an access may be performed at any ``clk`` edge between the first sample of ``reg_req`` and the
acknowledge, so inside that window a ``COEF`` write is allowed either outcome, and a value written twice looks like
one write after the reset. The table trials are the ones that catch a repeated access. The bench also gained an
operation that changes the ``reg_clk`` period and an ``rst_n`` episode placed on ``clk`` edges, and three faults of
its own were mended: the clock period was rounded twice (801 ps), episode starts were truncated to whole
nanoseconds, and a failed acknowledge check was followed by a null outcome.

On the repaired RTL all nine runs pass, and sign-off's ``design``, ``bench``, ``coverage``, ``mutants`` and ``faults``
pass (run ``function_repair``); ``make four-state`` passes.

An independent review of the repair read the RTL against every case of the fault and simulated directed sweeps of
its own outside the repository (not kept). It looked for other state that a compute reset clears while an access
is open, in the register port, the control registers, the adaptation engine, the tables and the top, and found none:
the flops without a reset (``access_mark``, the stage data, ``table_write``, ``table_wdata`` and ``result``) are
either captured again or ignored while their valid bits are reset. It found no functional defect and three minor
points: the AND of the table write enable with the synchronized reset costs about 280 ps of slack at the macros'
write-enable pins at placement and still meets; the ``rst_n`` term in the enable of ``TABLE_ADDR`` has no effect at the ports, because a
``TABLE_ADDR`` write repeated after the reset writes the same value; and the plan's verification list still said that
``reg_ack`` never rises during a compute reset, which is now corrected. The wording of one comment in the register
port ("done at most one edge before") was left as it is, since any change to ``rtl/`` would start both layouts again.

Layout of both variants
-----------------------

Both variants were laid out again from commit ``a26c27d`` with ``make signoff-variant``, the base on 8 threads and
the derivative on 7, side by side (runs ``repair_base`` and ``repair_compact``). Global route had no overflow on
either (261.2 mm of wire on the derivative, 264.2 mm on the base), and detailed routing ended with no violation. Each
sign-off run passed::

    SIGNOFF PASS dpd: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS dpd_compact: 31 passed; not applicable: antenna, rebuilt, levels

``record`` passed on both against the figures of ``power_dev`` and ``compact_dev``, and the figures of these builds
were then written to ``runs/signoff.csv`` by a second run of each with ``--record``. The project's own checks passed
on both: scan shift and scan capture (5,155 flops against the RTL and 119 against the macro read data), the routed
design check, the flow's drop, the drop with the workload, the update path and the ``scan_en`` fanout.

.. list-table:: Repaired builds against the builds before the repair
   :header-rows: 1

   * - Figure
     - ``repair_base``
     - ``power_dev`` (2.1)
     - ``repair_compact``
     - ``compact_dev``
   * - Setup at SS, functional
     - +34.1 ps
     - +30.9 ps
     - +9.5 ps
     - +24.6 ps
   * - Hold at FF, functional and shift
     - +13.9, +10.7 ps
     - +14.8, +12.7 ps
     - +10.7, +10.7 ps
     - +15.1, +14.1 ps
   * - Adaptation update at SS (``make update-path``)
     - +132.7 ps
     - +176.3 ps
     - +129.4 ps
     - +159.9 ps
   * - Power at TT with the workload
     - 70.04 mW
     - 69.99 mW
     - 70.04 mW
     - 70.07 mW
   * - Drop with the workload at SS, VDD and VSS
     - 2.20%, 2.00%
     - 2.20%, 2.00%
     - 2.30%, 2.13%
     - 2.30%, 2.13%
   * - Port skew of ``clk`` at SS (at most 40 ps)
     - 21.4 ps
     - 23.8 ps
     - 27.4 ps
     - 20.5 ps
   * - Cells placed, cell area
     - 37,731; 5,905.9 um2
     - 37,674; 5,897 um2
     - 37,839; 5,916.1 um2
     - 37,732; 5,901 um2
   * - Mean arrival of ``clk`` (views, pin driven), SS and FF
     - 225.95, 140.16 ps
     - 228.59, 141.53 ps
     - 230.84, 143.22 ps
     - 229.83, 142.95 ps

The worst functional setup path of both builds is a crossing of the register port, from a held address bit through
the register read multiplexer into ``result``, bounded to one compute period::

    setup/func/SS  0.00952 ns (at least 0), u_register_port.access_addr[2]$_DFF_P_/QN to u_register_port.result[21]$_DFF_P_/D

On the derivative it leaves +9.5 ps, under the derivative's own margin of +15 ps at SS, which therefore stays open
with that figure. The repair changed no logic on this path. The base's worst clock slew, 58.5 ps at TT against the
limit of 60 ps, is on the clock pin of a spare flop. The worst hold at FF of the derivative, +10.7 ps, is the input path
from ``reg_wdata[28]`` to its hold register. Both powers are 0.01 mW under the goal of 70.05 mW.

Not run
-------

No release run was made of the repaired design, so release 2.1 (commit ``406a1dc``) stays the last release, with
the fault. ``make base-hash`` holds the base to 2.1's routed database and now fails by design, so ``make signoff`` no
longer runs it. ``make compare`` (this synthesis against 2.0's) and the power breakdown were not run on these builds.
