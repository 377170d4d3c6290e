eresma-dpd design review
========================

The plan was reviewed twice against the requirements alone. Each review worked concrete cases through it step by
step, recomputed its budgets and kept only the faults that a failing case could show. Cases 1 to 8 come from the first
review and cases 9 to 12 from the second, and each fix is now in the plan. Later releases were reviewed in the same
way (sections Release 2.0, Release 2.1 and Release 3.0).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Errors for contexts c, d, e and c arrive on consecutive cycles. The fourth update reads c at the edge at which
       the first is written and gets the old entry. Neither of the two results kept for the bypass is for c, so the
       first update is lost.
     - High
     - A third result register and a four-way operand select, newest match first, with the context compares registered
       one cycle early (Plan, Adaptation update).
     - ``adaptation``
   * - 2
     - A table load takes the write port while updates are in flight. An update's result is dropped, or an update
       written after the load undoes a load that was already acknowledged.
     - High
     - A load or readback takes a queue slot and passes down the update pipeline. A load is written in order, joins
       the bypass history and is acknowledged after its write (Plan, Table load and readback).
     - ``table_access``
   * - 3
     - ``rst_n`` falls between clock edges and reaches the synchronous-reset flops untimed, so part of the logic resets
       one edge later than the rest. A result register can lose its data but keep its write enable and write four
       macros, and the register port can raise a request with a cleared address.
     - Medium
     - Assertion and release both pass through the reset synchronizer, so the reset net is timed from one edge
       (Plan, Clocks, resets and modes).
     - ``reset_compute``, ``reset_register``
   * - 4
     - A compute reset lands while a register read is acknowledged. The held read data clears inside the ``reg_clk``
       capture window, and ``reg_rdata`` returns a mix of old and zero bits.
     - Medium
     - The held address, write data and read data have no reset on either side, and only the handshake flops are reset.
     - ``reset_compute``, ``reset_register``
   * - 5
     - The macro read is clocked. With the context register on the read address the word arrives one stage later than
       the pipeline showed, so a header flag meets the word of the symbol before it.
     - Low
     - The pipeline counts the extra stage (13 cycles in all), and the slot flags travel with the word (Plan, Data
       path).
     - Every run (latency of the first symbol and of every checked pair), ``datapath``
   * - 6
     - The throughput figure counted valid samples, which are high on every cycle after the first symbol. A block that
       dropped ``symbol_tready`` one cycle in four still reported 2.
     - Low
     - The figure counts accepted symbol transfers from the first acceptance to the last, and the workload fails on
       ``symbol_tready`` low after reset (Plan, Verification).
     - ``workload``, and the specification's goal on ``bench_samples_per_cycle``
   * - 7
     - The core was sized from the synthesized area, before the flops become scan flops (0.2916 to 0.3645 um2 each).
       About 5,000 flops add about 365 um2, so placement starts near 57% instead of 54%.
     - Medium
     - Utilization is counted on the netlist after the scan swap (Plan, Floorplan).
     - The floorplan check, and the run record Filter span and cell count
   * - 8
     - The keep-out was a quarter of the core height, drawn inside the core. The strip between the core and the die
       edge stayed open to pins and to routing on M1 to M7.
     - Low
     - The square is a quarter of the die height at the die corner, with blockages out to the die edges and no pins
       (Plan, Keep-out).
     - The floorplan check, which also finds M1 to M7 wires in the square once the design is routed
   * - 9
     - A table load or readback overtakes errors already waiting in the queue. A readback misses an earlier error, or
       an older error is applied after a load and undoes it.
     - High
     - A load or readback records the queue position when it arrives and waits until every error ahead of it has
       issued (Plan, Table load and readback).
     - ``queue``
   * - 10
     - A compute reset alone lands while a register access is open. The reset clears the acknowledge before the
       register side has seen it, or a load written at the reset edge loses its done flag, so the access is performed
       again after the quiet window. A table access performed after the reset acts on the reset ``TABLE_ADDR``, so a
       load overwrites entry 0 and a readback returns it. The read data could also change while the register side
       captures it.
     - High
     - Nothing is performed at the reset edge. The compute side's request synchronizer and acknowledge have no compute
       reset, so an access done before the reset keeps its acknowledge until the request is withdrawn. ``TABLE_ADDR``
       has no reset. The register side captures the read data into its own register when it withdraws the request
       (Plan, Clocks, resets and modes).
     - ``reset_compute`` (a load and a readback of entry 94 at ``reg_clk`` 10 ns and 16.25 ns, and a ``COEF``
       write at 10 ns, with ``rst_n`` first sampled low at each ``clk`` edge from before the request is sampled until
       after ``reg_ack`` rises)
   * - 11
     - A single pilot point cannot represent scrambled pilots, which are turned in steps of 90 degrees.
     - High
     - Four point registers, shared by header and pilot symbols and selected by ``label[1:0]`` (Plan, Ring map and
       header and pilot points).
     - ``datapath``, ``workload``
   * - 12
     - The symbol stream reads an entry at the edge at which an error or a load writes it. The result depends on the
       macro's read-during-write behaviour, which is not documented.
     - Medium
     - The datapath compares its read context with the write in the same cycle and uses the written entry, and
       Interface, Table access specifies the new value (Plan, Datapath collision).
     - ``adaptation``

The runs named in the last column are those of the testbench (Plan, Verification). This table is kept current with
the testbench.

Release 2.0
-----------

The plan of the 1.25 GHz grade was reviewed by one reviewer who had no part in it, against its budgets and in the mode
changes. Two findings were taken into the plan, and a third was checked and rejected.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - ``error_tready`` is driven by a register that has the compute reset folded in. The synchronized reset is
       asserted just after an edge, and in release 1.2 the port is low from then on, so no error is taken at the next
       edge, where the queue pointers clear. The register only falls at that edge, so an error taken there is
       acknowledged and lost, and after the reset ends the first error is taken one edge late.
     - High
     - ``error_tready`` keeps the form of 1.2, the ready register ANDed with the synchronized reset, and no register
       was added, because the port had +44.0 ps at 800 ps on the routed database of 1.2. A copy of the reset
       synchronizer's last stage at the north edge is held in reserve (Plan, Error acceptance).
     - ``make compare`` (``error_tready`` equal in structure to 1.2, and the accept and issue pointers, the queue
       level, ``error_ready`` and ``settled_count`` proved equal by ABC), and ``reset_compute`` in mid-traffic
   * - 14
     - The grid plan let the M9 straps change pitch or offset. They are the supply pins that the grid of the chip
       meets at all four instances, so release 2.0 would no longer drop in for 1.2.
     - Medium
     - The M9 straps keep the pitch, width and offset of 1.2. Density is added below M9 only, outside the keep-out
       (Plan, Power grid).
     - The view check of the LEF's supply and signal pins against the abstract of 1.2, and the static IR analysis
       at SS with the workload at 800 ps (``make ir-workload``)

The rejected finding read the limit on the clock of the port registers at 800 ps as 30 ps, the smaller term of
sign-off's rule (5% of the period or 30 ps). The sign-off run of release 1.2 printed that limit as 45.5 ps at 909 ps,
which is the 5% term, and the limit at 800 ps is therefore 40 ps (Plan, Ports). Sign-off's clocks check covers it.

Release 2.1
-----------

The plan of the power recovery was reviewed by one reviewer who had no part in it, against the requirements and the
released design, by reading only. Five findings were taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - The quiet-window counter gets a clock gate whose enable lacks the compute reset. A reset at a count of 64
       finds the gate closed, the count stays at 64, and a waiting register request is taken in the first cycle after
       the reset instead of after the window. The endpoint comparison cut cones at clock gates and refused new ones,
       and sign-off's equivalence compares the netlist with its own RTL, so neither would see it.
     - High
     - The comparison takes a gated register's next state as its gate's enable selecting between its data input and
       its held value, with ``scan_en`` at 0, against 2.0, and every gate must take ``scan_en`` on its test enable
       (Plan, Earlier releases in the checkout).
     - ``make compare`` against 2.0, and ``make compare-damage``: the gate of ``quiet_count`` with its reset term
       passes, without it fails on exactly the seven ``quiet_count`` endpoints, and a gate with its test enable tied
       low fails
   * - 16
     - An RTL change that removes more than about 15.7 um2 after the scan swap puts the starting utilization below
       53.5%, and the floorplan check fails with the outline frozen.
     - Medium
     - Each RTL change is synthesized and held to the window of -15 and +105 um2 before layout (Plan, Release 2.1).
       The gates that were tried came to +70.2 um2, inside the window, and were not taken for their power.
     - The floorplan check in CI, and run record Power breakdown of release 2.0
   * - 17
     - The goal of 10% was set before any breakdown, and the named levers could not be shown to reach it.
     - Medium
     - The goal is 2.0's power less the levers' expected savings from the breakdown and trials at global route,
       70.05 mW (Plan, Release 2.1).
     - ``make power-previous``, ``make power-breakdown``, and sign-off's goals check on ``power_mw``
   * - 18
     - A new clock tree moves the mean arrival of ``clk`` that the chip has balanced against. A fall of more than
       about 27 ps at FF breaks the up-converter's hold on the samples, and a rise of more than about 36 ps breaks the
       symbols' input hold, while the block's own port budgets still pass.
     - Medium
     - The mean arrival is kept within 10 ps of 2.0's at SS and FF by two buffers between the ``clk`` pin and the
       tree's root (Plan, Release 2.1), and the integration notes give both releases' figures.
     - The views' clock report of 2.1 against 2.0's, in the run record of release 2.1
   * - 19
     - RVT cells in 2.1 would be read as macros by the ECO stage, which loads only the LVT and SLVT libraries.
     - Low
     - RVT is not used.
     - The ECO trial on 2.1's spares

The flow changes of release 2.1 (the scan path gating and the root delay) go beyond that plan and were reviewed by a
second reviewer who had no part in them, by reading and read-only queries on a trial database.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The chains from the ``scan_in`` ports to the first scan inputs were gated too. With ``scan_en`` at 0 those
       ports then have no functional path, the timing models lose their setup and hold, and the view check fails.
     - High
     - Only a chain that starts at a register's QN is gated.
     - ``make views`` on 2.1 (every timed input has setup and hold in the models)
   * - 21
     - One buffer at the root added only 4.3 ps at SS and none at FF, because the port's wire then loads one input
       instead of two. The mean arrival stayed 15.8 ps early at SS and 12.6 ps at FF in the flow's estimate.
     - High
     - Two buffers in series, and the tree step reports the mean arrival at both corners.
     - The views' clock report of 2.1 against 2.0's, in the run record of release 2.1
   * - 22
     - The root buffer went beside whichever load came first on the port's net, 73 or 129 um from the port.
     - Medium
     - The first goes beside the ``clk`` pin and the second beside the register tree's root, found by name, and the
       stage stops if that root is missing. With both beside the root, the routed development build read 16.5 ps
       late at SS (run record Release 2.1).
     - A rebuild gives the same database (the release run against the development build)
   * - 23
     - Hold repair after the tree step (at global route) adds hold buffers on scan paths that are no longer gated
       (31 chains in the trial), and the breakdown counted the AND gates as logic.
     - Medium
     - Accepted, and the savings are taken from the routed database, with the AND gates counted with the scan path
       hold chains (they draw 0.004 mW).
     - ``make power-breakdown`` on 2.1 against ``make power-previous``
   * - 24
     - The new loads on the scan enable's leaf nets are seen by repair only once, at the tree step with placement
       wires, and every later repair holds ``scan_en`` by case analysis.
     - Medium
     - Slew and capacitance on the fanout of ``scan_en`` are reported on the routed database with the case analysis
       removed (run record Release 2.1).
     - That report on the development and release builds
   * - 25
     - Scan inputs of 2,694 registers now depend on ``scan_en`` through the AND, and the scan shift simulation holds
       ``scan_en`` at 1 throughout, so a fault that needs ``scan_en`` to change is not seen.
     - Low
     - Open: a capture cycle in the scan shift simulation. At the shift period of 10 ns the margin is large.
     - Not covered (listed in the README)
   * - 26
     - ``flow/scan_path_gate.tcl`` was not an input of the tree stage, so an edit would not rebuild it.
     - Low
     - Added to the stage's inputs.
     - ``make`` stage hashes
   * - 27
     - The gate read the scan enable of the first scan input's register without checking that it came from
       ``scan_en`` (the spare flops' enables are tied low), and a rerun would collide on the gates' names.
     - Low
     - The enable is traced to ``scan_en`` through buffers, and the stage stops otherwise or on an existing name.
     - The tree stage's log (gate count) and ``make scan-shift``
   * - 28
     - The repair of the scan enable's loads runs with the shift constraints alone, so its functional setup is seen
       only at global route.
     - Low
     - Accepted: global route repairs with the functional constraints, and sign-off judges the routed result.
     - Sign-off's timing check

Release 3.0
-----------

The plan of the compact derivative was reviewed by one reviewer who had no part in it, against the requirements, the
rest of the plan and the released design, by reading only. Seven findings were taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - 2.1 is rebuilt from the derivative's checkout, whose floorplan, pin and grid scripts every variant reads. A
       strap added for the derivative's hot spot enters 2.1's grid too, the record check still passes within its
       tolerance, and a metal-only change for chips that carry 2.1 is signed off on base layers that those chips do
       not have.
     - High
     - Every setting of the derivative lives in ``flow/compact/``, which only that variant reads. ``make signoff``
       fails when the base variant's routed database differs by SHA-1 from that of 2.1's release run.
     - ``make base-hash`` in ``make signoff``, seen to fail on a changed base (``make base-hash-damage``)
   * - 30
     - The derivative's frozen check would hold only the ports and pin order against 1.0, and its outline only a
       ceiling on area. A rebuild whose pins drift by 1 um passes sign-off and breaks every chip that took the
       derivative's abstract.
     - High
     - Pins come from the derivative's own interface file, written from its development build after the frozen
       check has shown 1.0's edges and order. The release freezes pins, pin order and outline against it, and the
       view check holds its LEF to its own abstract.
     - Sign-off's frozen check in the release run, and the view check
   * - 31
     - Scaled by its power density, 2.1's worst drop of 13.9 mV becomes about 16.4 mV (2.60%), which halves the share
       of the 3% that the integration notes leave to the chip's grid.
     - High
     - The block is held to at most 2.7% per rail at SS with the workload, as in 2.0, and the integration notes give
       the chip's remaining share. The queue keeps the dense grid of 2.1.
     - ``make ir-workload`` on the derivative
   * - 32
     - A capture compared against the RTL's next state from the loaded flops fails on every pattern, because the
       macros keep their clocks and are written at shifted addresses during the load, so the read registers capture
       words that depend on the whole shift history.
     - High
     - Registers that load macro read data are compared against the read data that the netlist run presents at the
       capture edge. The integration notes say what a scan load does to the tables.
     - ``make scan-capture`` on both releases, seen to fail on a damaged scan path gate
   * - 33
     - The only ECO configuration was named ``dpd``, froze against the base variant and included 1.0's die-area goal
       through the shared file, so a trial on the derivative would fail goals, frozen and record for reasons that are
       not its own.
     - Medium
     - Each configuration includes its own limits. The derivative has its own ECO configuration, named
       ``dpd_compact``, frozen against the compact variant, with its own ECO variant and build folder.
     - The ECO trial on the derivative
   * - 34
     - The plan moved the queue macro because 15.0 um remain above the table columns, but the queue has never stood
       above them. Moving it would also move the block's worst supply pin.
     - Low
     - The queue keeps its site at the north end of the channel, which still clears both columns, and its dense grid.
     - The floorplan check (macro sites)
   * - 35
     - The east edge was counted with a ``sample_tready`` that the interface does not have.
     - Low
     - 65 pins, the 64 sample bits and ``sample_tvalid``, about 1.0 um apart.
     - The floorplan check (pin sides) and ``flow/compact/pins_start.py``

Three choices of the derivative's first build went beyond the plan: no root delay buffers in its clock tree, an
interpolator region and channel sized at the derivative's planned starting utilization of 64%, and the rule that
places its pins. They were reviewed, with the variant logic of the checkout, by one reviewer who had no part in them,
by reading the files and the trial's databases. Seven findings were taken.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - The trial at global route was judged on its drop but not on its power, and 2.1 leaves 0.06 mW to the goal.
       With 2.1's workload activity the trial read 65.97 mW at SS, against 65.50 mW on 2.1's routed database, and its
       wire was 5% longer on a die 15% smaller.
     - High
     - The trial is judged on its power against 2.1's global route with the same activity (66.04 mW at SS), and the
       placement density is raised (finding 38).
     - ``power_mw`` in the sign-off of the derivative's development build
   * - 37
     - Without root delay buffers the ``clk`` pin drove the tree builder's delay buffers 35 um and more away, 17 fF
       of wire. The chip's driver then set 24 ps of the mean arrival, against 10 ps in 2.1, and the port registers
       spread from -17 to +43 ps around the mean, which costs about 12 ps of the 40 ps port skew.
     - Medium
     - A BUFx16f beside the pin drives every load of ``clk`` (``flow/compact/clock_tree_repair.tcl``).
     - ``port_skew_ns`` and the views' clock report against sign-off's clock arrival
   * - 38
     - The interpolator region is sized at 64%, but the placer aimed at the platform's density of 0.60. The region
       came out at 63%, the strip over the datapath column at 54% (2.1: 10%), and the nets of the interpolator's
       registers reached cells in the channel across the column, where global route overflowed.
     - Medium
     - ``PLACE_DENSITY`` of 0.68 for the derivative (``flow/compact/place.mk``).
     - The second trial at global route (run record Release 3.0)
   * - 39
     - The derivative's abstract and interface had no rule that tied them to a signed-off build, so ``make abstract``
       on an unjudged database would make the view check compare a LEF with itself, and the pins were still placed
       from the generated start file.
     - Medium
     - ``make interface`` and ``make abstract`` refuse a database that no sign-off run judged with ``frozen``
       passed. The first build is signed off by a sign-off run of its own before either is written, and the pins are
       then placed from the derivative's interface file.
     - ``scripts/signed_off.py``, seen to refuse another database and a failed check
   * - 40
     - ``compact_eco`` read no settings of the derivative, so its spare table would overwrite 2.1's and its views and
       checks would run with the base's configuration.
     - Medium
     - Every variant named ``compact`` or ``compact_*`` reads ``flow/compact/variant.mk``.
     - The ECO trial on the derivative, with ``doc/spares.csv`` unchanged
   * - 41
     - A trial of the derivative under a name of its own read no settings and built 2.1's outline.
     - Low
     - As for finding 40.
     - ``floorplan.json`` of such a trial
   * - 42
     - The base had not been rebuilt since ``flow/clock_tree_repair.tcl``, one of its stage inputs, was edited.
     - Low
     - A clean clone is rebuilt at 8 threads and held to 2.1's release database by ``make base-hash``.
     - ``make base-hash``
   * - 43
     - The derivative's table macros took more hold buffers at their inputs than 2.1's, and the power missed its
       goal by 0.02 mW (run ``compact_dev``).
     - -
     - Each macro's clock buffer is driven from the parent of its nearest register leaf, one stage earlier
       (``flow/compact/clock_tree_repair.tcl``, trial ``compact_macro``).
     - Open: this change goes beyond the plan and has not yet been reviewed by a reviewer who had no part in it.


Budgets that close
------------------

The reviews also recomputed the outline, the macro columns and the queue against the die height, the sample pins
against the east edge below the keep-out, the pins of the south edge, the macro read and the other stages at SS, the
port budgets, the SLVT share and the routing layers, and found that they close.
The static IR drop could not be judged before the strap pitches were set. The plan now gives an estimate for the
chosen grid (Plan, Power grid), and the analysis of the routed design decides.
