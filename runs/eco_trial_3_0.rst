Trial of the metal-only ECO stage on the compact derivative
===========================================================

The ECO stage takes either release as its base. With ``FLOW_VARIANT=compact`` the base is the derivative's routed
database and the change is the variant ``compact_eco``, in ``build/compact_eco``, judged by
``signoff/dpd_compact_eco.toml`` (name ``dpd_compact``, the derivative's locked limits, frozen against the compact
variant's routed database). The trial ran once on the development build ``compact_dev`` (``6_final.odb``, SHA-1
``99c66d8a``) with the test input of the stage, on 7 threads::

    make eco FLOW_VARIANT=compact ECO_PATCH_DIR=tests/eco/trial
    make signoff-variant FLOW_VARIANT=compact_eco ECO_PATCH_DIR=tests/eco/trial
    make eco-layers FLOW_VARIANT=compact ECO_PATCH_DIR=tests/eco/trial

The change is ``tests/eco/trial/queue_full.patch``, the sticky ``QUEUE_FULL`` flag in ``STATUS`` bit 2 that the trial
on 2.1 used (run record Trial of the metal-only ECO stage on release 2.1). It is a test input, not part of the
product, and ``eco/`` holds no patch.

Patch, mapping and routing
--------------------------

::

   eco_patch: 6258 endpoints in both netlists, 1992 restructured, 1991 proved equal by ABC, 2 changed (1 new)
   eco_patch: 15 spare gates (1 aoi21, 4 inv, 5 nand2, 3 nor2, 1 oai21, 1 xor2), 1 new registers, 0 removed
   eco_apply: 15 gates and 1 flops on spares, 0 gates retired, 37 nets to route

Every signal net was then routed again on the base's cells (22,839 nets rerouted, by sign-off's count).

Sign-off
--------

::

   PASS  frozen       10 of 10 items passed, 90 s
   SIGNOFF FAIL dpd_compact (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, goals, faults, record

``frozen`` held the base layers (0 cells added, removed, resized or moved), the clock tree, ports, pins, pin order,
outline and the layers V7 to M9 to the derivative's routed database. ``equiv``, ``slack`` (setup +27.6 ps at SS, hold
+13.9 ps at FF), ``electrical``, ``routing``, ``drc``, ``lvs``, ``ir`` and ``power`` passed. The bench checks fail as
in the trial on 2.1, because the locked bench reads ``STATUS`` as 0x1d00 where the trial change returns 0x1e04, and
``faults`` and ``record`` fail for the same reasons as there (the faults are judged against a failing bench, and the
patched synthesis has 33,366 cells against the recorded 32,351). ``goals`` fails on 70.053 mW, the derivative's own
power miss. The views of the change passed their check (22 items), and the update path kept +158.9 ps (+159.9 ps in
the base), the drop with the workload 2.30% and 2.13%, and the scan enable no pin over a limit.

``make scan-capture`` stopped on the change's netlist::

    scan_capture: cannot read a register bit from the scan flop name spare_x2y4_dff_0

The new register lives on a spare flop, whose name is not the RTL's, and the capture simulation does not read the
ECO's record of which register each used spare holds. It fails, as a check that cannot run must, and is listed open.

Layers
------

``make eco-layers`` compared the GDS of the change with the base's: 71,776 placed cells in both and none removed,
moved or added, and the changed layers are M1 to M7 and V1 to V6. V7, M8, V8 and M9 are unchanged.
