eresma-dpd plan
===============

eresma-dpd (top module ``dpd``) maps DVB-S2X APSK point labels to predistorted complex points and shapes them with a
2x polyphase root-raised-cosine interpolator.
It accepts one symbol and emits two complex samples in each cycle of the 1.25 GHz compute clock, which is 1.25 Gbaud
and 2.5 GS/s, at a fixed latency of 13 cycles.
The point of a data symbol is read from a correction table of 512 entries, addressed by a context formed from the symbol
and its two neighbours, and the errors returned by the demodulator adapt that table while traffic runs.
The filter span ``SPAN`` (in symbols) sets the size of the interpolator and the number of coefficient registers, and
throughput does not depend on it. The built design uses ``SPAN = 16``, the largest span that Interface allows,
because it brings the placed design nearest the planned 49,000 cells. It still falls well short of that size (see
Filter span).
The block is hardened flat on ASAP7 with OpenROAD-flow-scripts as a single level, ``dpd``.
Everything seen at the ports and registers is specified in Interface, which this plan does not repeat.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Contents
   * - Symbol window
     - ``symbol_window``
     - Input register, ring map lookup, previous, current and next slots, 9-bit context register
   * - Correction tables
     - ``correction_tables``
     - Datapath copy and adaptation copy (four macros), read registers, stage 5, write port
   * - Adaptation engine
     - ``adaptation_engine``
     - Error queue (one macro), step scaling, one-cycle read-modify-write with bypass, table load and readback
   * - Interpolator
     - ``interpolator``
     - Delay line, pre-adders, Booth-coded coefficient registers, multipliers, adder trees, output rounding and output
       register
   * - Register port
     - ``register_port``
     - ``reg_clk`` interface and the request and acknowledge crossing into the compute domain
   * - Control registers
     - ``control_registers``
     - Register map, configuration registers, indirect table access
   * - Wrappers
     - ``table_ram``, ``queue_ram``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     - Macros, integrated clock gates, two-flop synchronizers, reset synchronizers

The interpolator holds most of the logic and sets the size of the block.

Data path
---------

A slot is formed in each cycle. It holds the symbol accepted at that edge, or a zero point when no symbol was
accepted, and the output time base therefore does not stop.
The context of a data symbol in slot ``n`` is ``{label[5:0], ring(n+1), outer(n-1)}`` (Interface, Symbol stream).
The ring index and outer-ring bit of a slot come from the programmable ring map, which is looked up once for each
slot, in the cycle after it enters the input register. The context register then joins the current label, the ring
of the slot just looked up and the registered outer bit of the previous slot.

Edges are counted from the edge ``E0`` at which slot ``n`` is captured. Stage 2 covers two edges, because the context of
slot ``n`` waits for slot ``n+1``.

.. list-table:: Compute pipeline
   :header-rows: 1
   :widths: 8 8 30 54

   * - Edge
     - Stage
     - Register loaded
     - Work in the cycle before the edge
   * - E0
     - 1
     - Input register (west edge)
     - Transfer flag and ``symbol_tdata`` fields
   * - E1
     - 2
     - Window (current and previous slot)
     - Ring map lookup of slot ``n``
   * - E2
     - 2
     - Context register ``read_context``, with ``read_kind`` and ``read_point_index``
     - Ring map lookup of slot ``n+1``
   * - E3
     - 3
     - Datapath macros sample ``read_context``, collision register
     - Address wires to the two datapath macros, compare with the write port
   * - E4
     - 4
     - Read registers (the addressed 64-bit word)
     - Macro read access
   * - E5
     - 5
     - ``point_i``, ``point_q``, ``point_symbol``
     - Entry select, collision substitution, header and pilot substitution, zero point, rounding to 12 bits
   * - E6
     - 6
     - Delay line
     - None (the new point enters the line)
   * - E7
     - 7
     - Pre-adder registers
     - Symbol pair sums
   * - E8
     - 8
     - Product rows
     - Radix-4 Booth partial products, reduced to two carry-save rows per product
   * - E9
     - 9
     - Pair rows
     - Pairs of products of one phase, reduced to two carry-save rows per pair
   * - E10
     - 10
     - Phase generate and propagate bits
     - Each phase reduced to two rows together with its constant row
   * - E11
     - 11
     - Half sums
     - Carry resolved in two halves, the upper half both without and with a carry in
   * - E12
     - 12
     - Rounded samples
     - Carry select, rounding half to even, saturation to 16 bits
   * - E13
     - 13
     - Output register (east edge)
     - Zero while ``sample_tvalid`` is low

The samples of slot ``n`` leave the output register after ``E13``, which is the latency of 13 cycles given in Interface,
Output timing.
The slot kind and point index travel beside the context through the two macro stages, so that they meet the word of
their slot in stage 5.
The delay line and the symbol-present flags that produce ``sample_tvalid`` are reset. The other datapath registers have
no reset, because the output register is held at zero until ``sample_tvalid`` rises.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Quantity
     - Format
     - Note
   * - Table entry, point register
     - 16-bit signed I and Q
     - I in [15:0], Q in [31:16]
   * - Filter input point
     - 12-bit signed
     - Rounded half up with saturation (Interface, Symbol stream)
   * - Coefficient
     - 12-bit signed, 10 fractional bits
     - Range -2.0 to just under 2.0, held as six radix-4 Booth digits
   * - Pre-adder sum
     - 13-bit signed
     - Sum of two 12-bit points
   * - Product
     - Two 25-bit carry-save rows
     - 13 by 12 bits, plus a fixed offset
   * - Pair of products
     - Two 26-bit carry-save rows
     - Two products of one phase
   * - Phase sum
     - 27-bit signed at ``SPAN`` 8 to 13, 28-bit at 14 to 16
     - Full precision, plus 32 for the rounding
   * - Output sample
     - 16-bit signed
     - Phase sum divided by 64, rounded half to even, saturated

The product of a 13-bit and a 12-bit signed number needs 25 bits, because the largest magnitude,
(-4096) x (-2048) = 2^23, is positive.
Phase 0 sums the most products, ``n = SPAN/2 + 1`` (rounded down). That is 7 at ``SPAN`` 12 and 13, 8 at 14 and 15,
and 9 at 16. The phase sum is at most ``n x 2^23`` in magnitude, so it needs ``24 + ceil(log2(n + 1))`` bits, which
is 27 bits for ``n`` up to 7 and 28 bits for ``n`` of 8 and 9. The width is exact. At ``n = 8`` the sum can reach
``+2^26``, which 27 bits cannot hold.

The coefficients carry 10 fractional bits and the rounding to 12 bits drops 4 bits of the point, so the sum is
2^6 = 64 times the value in the units of the 16-bit table entries.
Dividing by 64 puts the output in table units. A filter whose only nonzero coefficient is a centre coefficient of 1024
therefore passes each table entry through, less the four bits dropped at the input.

Filter structure
----------------

The filter has ``2*SPAN+1`` taps at two samples per symbol. It is symmetric, and the ``SPAN+1`` coefficients
``COEF[0]`` to ``COEF[SPAN]`` define it.
Phase 0 produces the earlier sample from the even taps over ``SPAN+1`` symbols, and phase 1 the later sample from the odd
taps over ``SPAN`` symbols.
Each phase is symmetric within itself, and the two symbols that share a coefficient are added before the multiplier.
Phase 0 uses the even-numbered coefficients and phase 1 the odd-numbered ones, and the tap of ``COEF[SPAN]`` has no
partner. Each coefficient therefore feeds one multiplier on each rail (I and Q).

.. list-table:: Filter sizes
   :header-rows: 1
   :widths: 46 27 27

   * - Quantity
     - Any ``SPAN``
     - ``SPAN = 16``
   * - Taps
     - ``2*SPAN+1``
     - 33
   * - Coefficients
     - ``SPAN+1``
     - 17
   * - Delay line entries per rail
     - ``SPAN+1``
     - 17
   * - Pre-adders per rail
     - ``SPAN``
     - 16
   * - Multipliers per rail
     - ``SPAN+1``
     - 17
   * - Products in the phase 0 tree
     - ``SPAN/2 + 1``, rounded down
     - 9
   * - Products in the phase 1 tree
     - ``(SPAN+1)/2``, rounded down
     - 8

At ``SPAN = 16`` the two rails hold 34 multipliers of 13 by 12 bits, 32 pre-adders and four adder trees (phase 0 and
phase 1 for I and for Q) of 9 or 8 products.
The delay line of each rail is folded, so that the two symbols of each pre-adder pair are placed next to each other.

Multipliers and adder trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coefficients are Booth-coded in the interpolator and registered there, which gives the coefficient wires from the
control registers a cycle of their own. A ``COEF`` write therefore takes effect one edge after the register is
written, which is still within the window of Interface, Configuration changes.

Each multiplier forms six radix-4 Booth partial products of the 13-bit pre-adder sum and reduces them by carry-save
adders to two rows, which are registered at ``E8``. Every partial product has its sign bit inverted, which adds
``1365 x 8192 = 11,182,080`` to each product. Both rows are therefore never negative and fit in 25 bits.
The negate bit of each partial product is placed in the gap below the next one. The last one, worth 1024, is owed only
by a negative coefficient, and it is counted per phase and carried beside the products to the tree.

At ``E9`` the products of one phase are taken in pairs and each pair is reduced to two 26-bit rows. A phase with an odd
number of products has one pair that holds a single product.
At ``E10`` the pair rows of each phase are reduced to two rows together with a constant row. The constant row removes
the offsets of the products, adds the owed 1024 for each negative coefficient of the phase and adds the 32 of the
rounding. The two rows are registered as generate and propagate bits, because synthesis rebuilds a carry resolve that is
fed from sum and carry registers into a ripple adder.

At ``E11`` the carry is resolved separately in the lower and the upper half of the phase sum (14 bits each at 28 bits).
The upper half is resolved both without and with a carry in. At ``E12`` the carry out of the lower half selects the
upper half. Dropping six bits of the sum, which already holds the 32, rounds half up, and clearing bit 0 of the
quotient when the six dropped bits are all zero rounds a tie to even. The result is saturated to 16 bits and
registered, and ``E13`` loads the output register.

Filter span
~~~~~~~~~~~

The RTL was synthesized at three spans (run record Filter span and cell count). Without the macros it gave
20,151 cells at ``SPAN = 8``, 26,052 at 12 and 32,750 at 16. Each symbol of span adds about 1,575 cells, so the planned
49,000 placed cells would take a span of about 27.
The largest accepted span, 16, comes nearest and placed at 32,074 cells (Setup after placement, At SPAN 16). The planned
cell count is therefore an open estimate, which this RTL does not reach at any span that Interface allows.

Ring map and header and pilot points
------------------------------------

The ring map holds a 2-bit ring index and an outer-ring bit for each of the 64 labels. The assignment of labels to
rings is thus programmed and not built into the logic.
One APSK group is configured at a time, because 64APSK alone uses all 512 contexts.
A data symbol of another group is still mapped, and it sets the sticky mismatch bit in the status register.

Header and pilot symbols are not in the tables. Their points come from four point registers, which are shared by
header and pilot symbols and selected by ``label[1:0]``.
A single pilot point would not be enough, because pilots are scrambled with the frame, and a scrambled pilot is turned by
0, 90, 180 or 270 degrees. The framer passes that rotation in the label, as it does for the pi/2-BPSK header points.
Header, pilot and zero-point slots count as ring 0 and never as outer-ring neighbours, and no errors are returned for
them.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Use
     - Macro
     - Count
     - Organisation
   * - Datapath copy
     - ``fakeregfile_128x64``
     - 2
     - ``context[8]`` selects the macro, ``context[7:1]`` the word and ``context[0]`` the 32-bit entry
   * - Adaptation copy
     - ``fakeregfile_128x64``
     - 2
     - Same as the datapath copy
   * - Error queue
     - ``fakeregfile_32x46``
     - 1
     - 32 words of context, I error and Q error (41 bits), with five spare bits written as zero

The macros are 1R1W with a bit mask, and a write replaces one 32-bit entry by its mask.
The datapath copy is read in each cycle by the symbol stream. The adaptation copy is read by the adaptation engine and
by table readback. Both copies are written together from one result register and always hold the same values.

The simulation model in the kit does not match the LEF pins of these macros and ORs write data into the array. The
project therefore has its own models, written from the LEF pins and the Liberty timing.
In those models a read of a word at the edge at which it is written returns the old word.
This is an assumption about the macro, which the kit does not document, and the design does not rely on it.
The queue does not read a word at the edge at which it is written, and the two table paths where such a read can
happen take the new value from registers, as described below.

Error acceptance
~~~~~~~~~~~~~~~~

Three registers of the adaptation engine take errors into the queue, by the rules of Interface, Queue.

.. list-table:: Accept registers
   :header-rows: 1
   :widths: 24 76

   * - Register
     - Contents
   * - ``error_ready``
     - High while the queue can take another error
   * - ``queue_level``
     - Number of waiting errors, read in ``STATUS.QUEUE_LEVEL``
   * - ``accept_pointer``
     - Queue word of the next accepted error

``error_tvalid`` arrives 500 ps after the mean clock, which leaves it 275 ps of the period (Ports). Each accept register
therefore takes one of two next values, the one after an accepted error and the one with none. Both are computed
from registers alone, with the compute reset folded in, and ``error_tvalid`` selects between them last, in the module
``accept_select``. Synthesis takes every input as arriving at the clock edge, and ABC would otherwise fold that select
into the increment, compare and reset logic behind it. The flow keeps ``accept_select`` whole through synthesis
(``SYNTH_KEEP_MODULES``) to avoid this. Release 1.2, timed at 800 ps on its routed database, missed at these
registers by up to 69.3 ps (run record Timing plan of the 1.25 GHz grade, Error acceptance).

``error_tready`` keeps the form of release 1.2, the ready register ANDed with the synchronized compute reset. A ready
register with the reset folded in would fall one edge after the synchronized reset, and an error taken at that edge
would be acknowledged and then lost, because the queue pointers clear there. The port had +44.0 ps at 800 ps on the
routed database of 1.2.

Adaptation update
~~~~~~~~~~~~~~~~~

.. list-table:: Timing of an error accepted at edge A into an idle engine
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Event
   * - A
     - Error input register (north edge)
   * - A+3
     - Error leaves the queue
   * - R = A+4
     - Adaptation macros sample the context
   * - R+1
     - Read register loads the entry
   * - R+2
     - Result register loads the updated entry
   * - R+3 = A+7
     - All four macros write the entry

The step-scaled error is formed before the read register stage. The cycle between ``R+1`` and ``R+2`` holds only an
operand select and a 16-bit saturating add for each of I and Q.
Errors for one context may follow each other on consecutive cycles, and each update must see the result of the one before.
The three updates that follow an update read its entry before its write lands. The first two are still in the pipeline,
and the third reads at ``R+3``, the write edge itself.
The operand is therefore chosen from the read register or the last three results, newest match first, by context
compares that are registered one cycle early.

Datapath collision
~~~~~~~~~~~~~~~~~~

The datapath macros sample ``read_context`` at ``E3``. If the write port writes the same entry at that edge, the
comparison in the cycle before ``E3`` is registered together with the written entry, and stage 5 uses that entry in
place of the macro data. A symbol read at the edge of a write thus sees the new value, as Interface, Table access
requires.

Table load and readback
~~~~~~~~~~~~~~~~~~~~~~~

A table load or readback records the write position of the queue when it arrives from the control registers. It waits until
every error queued ahead of it has left the queue, and then takes the issue slot of one error and passes down the update
pipeline.
A load carries its value in place of the sum. It is written at ``R+3``, joins the bypass history and is acknowledged after
the write. Errors ahead of it are thus overwritten, and errors behind it add to the loaded value.
A readback returns the operand after the bypass select and writes nothing. It therefore includes the errors ahead of it.
The longest wait is 31 queued errors, one cycle each.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 800 ps (1.25 GHz)
     - Compute domain
   * - ``reg_clk``
     - 10 ns (100 MHz)
     - Register port, asynchronous to ``clk``

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 36 50

   * - Mode
     - Settings
     - Clocks
   * - ``func``
     - ``scan_en = 0``, ``test_mode = 0``
     - As above
   * - ``shift``
     - ``scan_en = 1``, ``test_mode = 1``
     - Both at 10 ns

Each domain has its own active-low reset. Its assertion and release both pass through a two-stage ``reset_sync`` in the
domain. The reset net is thus timed from one clock edge, and all registers of the domain reset at the same edge.
All flops use a synchronous reset, because the scan flops of the kit have no asynchronous reset.
With ``test_mode`` high the synchronizers are bypassed and the tester controls reset directly.

The register port crosses into the compute domain by a four-phase request and acknowledge handshake, with a two-flop
``sync_cell`` in each direction.
Address, write data and read data are held while the handshake is open and cross as qualified data.
Every path between the two clocks is bounded to one compute period (800 ps) with no hold check, because the held data
are stable for at least two cycles of the capturing clock before the synchronized request or acknowledge selects them.
The registers that hold them have no reset on either side.
A reset of one domain alone therefore cannot change held data during the capture in the other domain.
The register side withdraws its request as soon as it sees the acknowledge, and it captures the read data into a register
of its domain at the same time.

A compute reset must neither repeat an access nor lose one. Nothing is performed at the edge at which the reset acts:
a register write loses to the reset, the table write enable is ANDed with the synchronized reset, and the done flags
of register and table accesses are reset there. An access is therefore done at the latest one edge earlier, and its
acknowledge is raised at the latest at the reset edge. The compute side's request synchronizer and its acknowledge
flop have no compute reset, so that acknowledge stays high through the reset until the register side withdraws the
request, and the access cannot be accepted again. A low request clears the acknowledge, at power-up as well. An access
that was not done before the reset edge is accepted after the reset and performed once. ``TABLE_ADDR`` has no reset,
so a table access performed after the reset acts on the entry that it addressed. Its increment follows the table
access's done flag, which takes the increment of an access done just before the reset at the reset edge.

After a compute reset the compute side ignores the request for 64 ``clk`` cycles. The window is needed when both
resets are asserted together, as at power-up. The request register is undefined until the register port reset clears
it, and the compute side's request synchronizer follows it, so the window must outlast that clearing. The register
port reset clears the request at most three ``reg_clk`` cycles after ``reg_rst_n`` falls (two synchronizer flops and
the request register), and the low request reaches the acknowledge within three ``clk`` cycles (two synchronizer flops
and the clock phase). The window ends at least 64 ``clk`` cycles after ``rst_n`` falls, so
``3 x T(reg_clk) + 3 x 0.8 ns < 64 x 0.8 ns``, which requires ``T(reg_clk) < 16.27 ns``.
The window therefore covers any ``reg_clk`` above 61.5 MHz, and at 100 MHz the clearing takes 32.4 ns of its 51.2 ns.

.. list-table:: Reset and clock gating by register group
   :header-rows: 1
   :widths: 44 14 14 28

   * - Registers
     - Domain
     - Reset
     - Clock gate
   * - Handshake flops and their synchronizers, but for the two below
     - both
     - yes
     - no
   * - Compute side's request synchronizer and acknowledge
     - ``clk``
     - no (cleared by a low request)
     - no
   * - Held address, write data and read data
     - both
     - no
     - capture enable
   * - Configuration registers, but ``TABLE_ADDR``
     - ``clk``
     - yes
     - write strobe
   * - ``TABLE_ADDR``
     - ``clk``
     - no
     - write strobe or table access done
   * - Adaptation stage registers
     - ``clk``
     - valid bits only
     - stage enable
   * - Queue pointers, quiet-window counter
     - ``clk``
     - yes
     - no
   * - Slot kind and symbol-present flags, delay line, ``sample_tvalid``
     - ``clk``
     - yes
     - no
   * - Other datapath registers
     - ``clk``
     - no
     - no

Integrated clock gates (``ICGx1_ASAP7_75t_L`` behind ``clock_gate``) take ``scan_en`` on their test enable.
A gate is also enabled while its domain is in reset, because a synchronous reset needs a clock edge.

Full scan replaces every flop with a scan flop. The flow swaps each flop for its SDFH scan flop after the floorplan, with
the scan inputs tied low, and stitches eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``) after placement, by
location. No chain mixes the two clock domains, and no chain ends on the first flop of a
synchronizer.

Ports
-----

The ports, their fields and their protocols are specified in Interface, Ports. Their sides and budgets are set here.
The budget is the external delay of the port, and the internal path gets the rest of the period less the 25 ps of setup
uncertainty. Clock insertion delay comes out of the internal share of an output.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 26 24

   * - Ports
     - Edge
     - Clock
     - Budget
     - Internal share
   * - ``symbol_tvalid``, ``symbol_tdata``
     - West
     - ``clk``
     - Input 320 ps
     - 455 ps
   * - ``symbol_tready``
     - West
     - ``clk``
     - Output 320 ps
     - 455 ps
   * - ``error_tvalid``, ``error_tdata``
     - North
     - ``clk``
     - Input 500 ps
     - 275 ps
   * - ``error_tready``
     - North
     - ``clk``
     - Output 500 ps
     - 275 ps
   * - ``sample_tvalid``, ``sample_tdata``
     - East
     - ``clk``
     - Output 360 ps
     - 415 ps
   * - Register port
     - South
     - ``reg_clk``
     - 4 ns in and out
     - 5.98 ns
   * - Clocks and resets
     - South
     -
     -
     -
   * - Test
     - South
     - both
     - Shift mode only
     -

``symbol_tready`` and ``error_tready`` are driven from registers (a ready register and the synchronized compute reset)
and travel back to the same neighbour that drives the inputs of their interface, over the same distance. Each is
therefore given the input budget of its interface. These two budgets are also entries of the sign-off configuration
(``signoff/dpd.toml``).
Inputs are driven by ``BUFx2_ASAP7_75t_L`` and clocks by ``BUFx4_ASAP7_75t_L``, and all outputs drive 4 fF.

The budgets count from the mean arrival of ``clk`` at the registers on port paths, and sign-off holds every such
register within 40 ps (5% of the period) of that mean. A capture register whose clock comes early loses that time from
its input budget, which matters most at the accept registers (Error acceptance).

Floorplan
---------

The die is a rectangle of 1.5 to 1, long side horizontal. The core is sized so that the cell area after the scan swap
(each flop counted as its SDFH scan flop) plus the macro area is 54% of the core area less the part of the keep-out that
lies inside the core. The core margin is eight rows (2.16 um), so that macros flush with the core edge keep their M4
pins on track.
For a die height ``H`` and margin ``m``, the free core is ``(1.5H - 2m)(H - 2m) - (H/4 - m)^2``, and ``H`` is solved
from it. The core height is then rounded to whole rows, the keep-out side is rounded up to whole rows, and the core
width is fitted to the area and rounded to the site grid.

The outline was derived so from the netlist of commit ``88ca2bd`` (``SPAN = 16``) and frozen with the RTL. The floorplan
script repeats the derivation for each new netlist and prints it, but holds the frozen die and core, so a changed
netlist moves only the starting utilization, which the script reports. The table gives the derivation.

.. list-table:: Outline at the RTL freeze
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Flops
     - 5,273
   * - Cell area as synthesized
     - 4,917.1 um2
   * - Cell area with every flop as its SDFH scan flop
     - 5,301.6 um2
   * - Macros: four of 8.36 by 33.6 um and one of 6.08 by 16.8 um (LEF outlines)
     - 1,225.7 um2
   * - Free core needed: (5,301.6 + 1,225.7) / 0.54
     - 12,087.6 um2
   * - Die height from the equation
     - 95.09 um
   * - Core height, 336 rows
     - 90.72 um
   * - Keep-out side: 95.04 / 4, 88 rows
     - 23.76 um
   * - Keep-out inside the core: (23.76 - 2.16)^2
     - 466.6 um2
   * - Core width: (12,087.6 + 466.6) / 90.72, on the site grid
     - 138.402 um
   * - Die
     - 142.722 by 95.040 um, aspect 1.502
   * - Core
     - 138.402 by 90.720 um, from (2.16, 2.16)
   * - Keep-out
     - From (118.962, 71.28) to the northeast die corner
   * - Utilization at the start: 6,527.3 / 12,089.3
     - 53.99%

The interpolator holds 4,494.6 um2 of the cell area after the scan swap (85%), counting each gate with the nearest flop
that it feeds.

Placement
~~~~~~~~~

The data flows from west to east. The four table macros stand in two columns of two at the west end of the core,
flush with the south core edge. The two macros of a column are 0.96 um (20 M4 tracks) apart, which is too narrow for a
row. The adaptation copy is the west column and the datapath copy the east column, nearer the interpolator.
The macros have their pins on M4 along one long side, and they are not rotated by 90 degrees, because of those M4
pins.
The orientations turn the pins of both columns toward the channel between them, and the read data pins of the two
macros of a column toward the join between them.

.. list-table:: Macro sites of the current netlist
   :header-rows: 1
   :widths: 34 33 33

   * - Macro
     - Origin (um)
     - Orientation
   * - ``u_adapt_low``
     - (2.160, 2.16)
     - R180
   * - ``u_adapt_high``
     - (2.160, 36.72)
     - MY
   * - ``u_datapath_low``
     - (35.316, 2.16)
     - MX
   * - ``u_datapath_high``
     - (35.316, 36.72)
     - R0
   * - ``u_queue``
     - (11.556, 76.08)
     - MY

A column is 2 x 33.6 + 0.96 = 68.16 um high, which leaves 22.56 um of the 90.72 um core height above it. Rows keep
0.54 um above and below a macro and 1.08 um beside it.

The datapath column stands against the west side of the interpolator region. The channel west of it is at least 20 um
wide, so that its rows get tap cells. It is widened only if the table and adaptation logic needs more than that at 54%,
which at present is 9.6 um. A strip west of the adaptation column that is narrower than 14 um would get no tap cells either, so the column
is then moved to the west core edge and the strip joins the channel. At present the strip would be 4.75 um, and the
channel is 24.796 um wide.
The channel holds the read registers, the adaptation update and the write registers. The outputs of stage 5 cross the
datapath column to the interpolator on M5 to M7, because the macros block M1 to M4 only.

The queue macro stands in the north end of the channel, flush with the north core edge, 1.04 um east of the adaptation
column and mirrored so that its pins face east. The channel keeps 17.68 um of rows beside it.
The 50 error pins are spread over the north edge from 1 um east of the queue to the west side of the interpolator
region, about 0.5 um apart. The 18 symbol pins are spread over 18 um of the west edge, centred on the join of the
adaptation column, and their wires cross that column to the symbol window in the channel.

The interpolator fills the east part of the core, from x = 43.686 um. Its width is its own cell area at 54% plus the
keep-out, over the core height: (4,494.6 / 0.54 + 466.6) / 90.72 = 96.9 um.
Its I half takes the band of rows from the south core edge to y = 36.72 um, and its Q half the band from there to the
keep-out at y = 71.28 um, 128 rows each. The adder trees end at the east edge below the keep-out, where the output
registers and the 65 sample pins (``sample_tdata`` and ``sample_tvalid``) are placed.
The east edge below the keep-out is 95.04 - 23.76 = 71.28 um long. The 32 pins of I are spread over the I band,
1.08 um apart, and ``sample_tvalid`` and the 32 pins of Q over the Q band up to 1 um below the keep-out, about 1.02 um
apart. The two phases of each bit stand side by side, as their output registers do.
The 105 pins of the register port, clocks, resets and test are spread over the south edge below the interpolator
region, about 0.92 um apart. The register port and the control registers have no region of their own.

Macros are placed by a script that finds them by query. The pins were spread as above for release 1.0 and have stayed
there since, because the chip's integration holds them. The pin script therefore takes each signal pin's layer, size
and place from the interface of release 1.0 (``signoff/interface_1_0.def``), and sign-off's frozen check holds them
to it. The interpolator of release 2.0 starts at x = 44.712 um, as its own area at 800 ps gives, so the south and
north pins keep the places that the band of 1.0 set.

Bit slices
~~~~~~~~~~

A Python script places the bit-sliced registers at computed sites before global placement and fixes them there.
In each half of the interpolator the registers stand in columns from west to east, in the order of the folded delay
line. Column ``m`` holds the delay entries ``m`` and ``SPAN - m``, the pre-adders and product rows of terms ``2m`` and
``2m + 1``, and the pair rows whose last product is in that column. The registers of ``E10`` and ``E11`` follow at the
east end.
Within a column the bits run from south to north in bit order, spread evenly over the band. Where columns are closer
than the width of a register plus 0.432 um of room for resizing, neighbouring columns take alternate rows.
The rounded samples and the output register of each bit stand in the row of its pin.

The table read registers stand in the channel, over 16 rows centred on the join of each column and in columns of 16
bits beside the read data pins. The 64-bit datapath read word is west of the datapath column and the 32-bit adaptation
read entry east of the adaptation column.
After routing each slice register must lie within one row height (0.27 um) of its site.

Keep-out
~~~~~~~~

The northeast corner of the die is held for the DAC clock PLL, as a square whose side is a quarter of the die height,
rounded up to whole rows and anchored at the die corner.
It has no rows and no pins. The rows that reach into it are cut back to its west side. The row just below it is cut as
well, because its upper rail would lie on the edge of the square, which the grid does not reach.
A placement blockage covers it, and routing blockages on M1 to M7 reach out to the die edges, so that only the M8 and
M9 power straps cross it.

Spare cells
~~~~~~~~~~~

Spare cells let a later change of function go in on the metal layers alone, with every base layer of the released
block unchanged. They are sized for a change of about 50 gates and 8 flops in any one unit, with a spare of each logic
kind within about 15 um of every cell of the control logic (register port, control registers, adaptation engine and
symbol window), and fewer over the slice bands of the interpolator, whose datapath is regular and unlikely to change.

The spares stand in clusters, one for each tile of a 9 by 6 grid over the core (tiles of 15.378 by 15.120 um). A
control cluster stands on every tile except the one inside the keep-out and the 18 tiles that lie inside the slice
bands, away from the register port's cells along the south edge and the control registers along the top of the Q
band (tile columns 3 to 8, rows 1 to 3). Every other tile of those 18 holds a smaller datapath cluster. This gives 35
control and 9 datapath clusters.

.. list-table:: Contents of a cluster
   :header-rows: 1
   :widths: 16 22 14 14 34

   * - Kind
     - Cell
     - Control
     - Datapath
     - Use
   * - ``inv``
     - ``INVx1``
     - 2
     - 1
     - Inverter, and the select inverter of a 2:1 mux
   * - ``nand2``
     - ``NAND2x1``
     - 1
     - 1
     -
   * - ``nor2``
     - ``NOR2x1``
     - 1
     - 1
     -
   * - ``aoi21``
     - ``AOI21x1``
     - 1
     - 1
     -
   * - ``oai21``
     - ``OAI21x1``
     - 1
     - 1
     -
   * - ``xor2``
     - ``XOR2x2``
     - 1
     - 1
     - XOR, or XNOR with an inverter
   * - ``ao22``
     - ``AO22x1``
     - 1
     - 1
     - 2:1 mux with an ``inv`` on the select, because the library has no mux cell
   * - ``buf2``, ``buf4``
     - ``BUFx2``, ``BUFx4``
     - 1 each
     - 1 each
     - Buffers of two strengths
   * - ``dff``
     - ``SDFHx1``
     - 2
     - 1
     - The scan flop of every register of the design
   * - ``tie``
     - ``TIELOx1``
     - 1
     - 1
     - Holds every input of the cluster low

In all there are 554 spares: 431 logic cells, 79 flops and 44 ties. The cells of the smallest control unit, the
symbol window, lie over nine control clusters, which hold 90 logic spares and 18 flops, so a change of 50 gates and 8
flops in any control unit finds its spares among its own cells. The interpolator region holds the 9 datapath clusters, 17
control clusters along its south edge, over the top of the Q band and in the strip north of it, and the 6 clusters of
tile column 2 along its west edge.

A script places the clusters on the floorplan (``flow/spares.py``). The ten logic spares of a cluster stand side by
side in the row at the tile centre, and its flops and tie in the row above, each run centred on the tile and moved to
the nearest free sites. The sites avoid tap cells and keep the 0.432 um of room that each slice register has for
resizing on both sides. A tile centre that falls on a macro moves to the middle of the widest stretch of row that the
tile holds, so the clusters of tile column 2 stand east of the datapath column, among the control cells at the west
edge of the interpolator. None stands in the keep-out. The distance from a cell of the control logic to the nearest
spare of each kind is at most 10.8 um from the tile centre, plus the half length of a cluster's run of about 2 um.

The spares are added after global placement (``flow/spares.tcl``), so that no spare flop is stitched into a scan
chain, and they are placed firm, so that detailed placement and the repair steps move the other cells around them.
Every input of a cluster is tied to its ``TIELOx1`` and every output is left open. The logic spares, the ties and the
tie nets are dont_touch, which keeps the repair steps from removing or resizing them. Their supplies are connected
before that, because ``global_connect`` passes over dont_touch cells.

A spare flop is clocked, at insertion, from the clock port that drives the nearest functional register (``clk``, or
``reg_clk`` next to the register port), and is left free of dont_touch, because the clock tree builder stops on a
dont_touch sink. The tree builder therefore takes each spare flop as an ordinary sink and balances it with the
others, and the flop loads a constant low every cycle until it is used. Its scan enable and scan input are tied low,
so it is on no chain. When a change uses it, its ``D`` and ``QN`` are wired to the patch, and it joins the nearest
chain of its clock between two neighbours on that chain: its ``SI`` takes the ``QN`` net of the flop before it, its
``QN`` drives the ``SI`` of the flop after it, and its ``SE`` joins the nearest scan enable net. The chain then grows by
one flop and its inversion flips, and ``scan_chains.json`` is written again. A change that needs a flop of the other
clock moves its ``CLK`` pin to the nearest leaf net of that clock's tree.

Of the 79 spare flops, 74 are clocked by ``clk`` and 5 by ``reg_clk``. A change in the ``reg_clk`` half of the register
port that needs more flops than that takes ``clk`` spares and moves their clock pins.

In the build of run ``spares_signoff``, at 909 ps, the spares take 72.7 um2 (1.2% of the cell area), 0.65 uW of leakage
at TT and 0.10 mW of clock power at the workload, and every cell of the control logic lies within 12.8 um of a spare of
each logic kind. Slack moved by less than 10 ps at every corner (setup +6.8 ps and hold -9.9 ps at SS against release
1.0), within the noise of a new placement.

Spares are named for their cluster and kind (``spare_x2y4_nand2_0``, ``spare_x2y4_dff_1``, ``spare_x2y4_tielo``,
with the tie net ``spare_x2y4_tie``). ``make spare-table`` lists every spare with its cell, cluster, zone, place,
orientation and clock in ``doc/spares.csv``, from the routed database.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 16 16 26 42

   * - Layer
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - Standard cell rails
   * - M5
     - 0.12
     - 5.4
     - Vertical straps
   * - M6
     - 0.288
     - 5.4
     - Horizontal straps
   * - M6 over the error queue
     - 0.288
     - One pair
     - Horizontal core straps across the middle of the queue macro
   * - M7
     - 0.544
     - 10.8
     - Vertical straps
   * - M8
     - 1.6
     - 10.8
     - Horizontal straps
   * - M9
     - 1.6
     - 10.8
     - Vertical straps, the supply pins of the block
   * - M5 over the table macros
     - 0.12
     - 1.08
     - Straps on the M4 supply pins of the macros, joined to the M6 straps
   * - M5 over the queue macro
     - 0.12
     - 0.54
     - Straps on the M4 supply pins of the macro, joined to the M6 straps

The rails connect to M5 by via stacks, and each layer connects to the next one up from M5 to M9.
The M6 to M7 and M8 to M9 via arrays are given cut pitches of 0.078 um and 0.114 um, because the arrays that the
generator builds by default fail the checks of the kit (M6 to M7 cuts 34 nm apart where 45 nm are required).

The error queue macro is the densest load of the block and holds its worst supply pin. It stands between two M7 pairs,
and its current reaches the macro straps along the M6 straps that cross it. Its grid is therefore denser than that of
the tables. The extra M6 pair belongs to the core grid and stands halfway between two core pairs, at an offset taken
from the queue's outline in the database. Like every M6 strap it runs from the west core edge to the keep-out. The
queue's own macro grid has its M5 straps at 0.54 um, half the pitch of the tables, with the same width and offset. M7,
M8 and M9 and the M9 supply pins are those of release 1.2, because the grid of the chip joins the M9 straps at every
instance of the block. Added density therefore goes below M9, outside the keep-out.

Static drop must stay within 3% of the supply on each net. The analysis feeds the grid at the M9 straps, where the grid
of the chip joins it, and counts each table macro at 2.0 mW and the queue macro at 0.8 mW. Those two figures are
estimates, because the macro models carry no power.
The grid is planned for at most 2.7% at SS with the workload at 800 ps, which leaves part of the limit to the grid of
the chip, whose drop adds to that of the block.

A trial built this grid on the routed database of release 1.2 and analysed it at SS with the activity of the
workload scaled from 909 ps to 800 ps (run record Power grid for the 1.25 GHz grade). The worst pin is at the queue
macro on both grids.

.. list-table:: Static drop at SS, 0.63 V, with the workload scaled to 800 ps (estimates)
   :header-rows: 1
   :widths: 40 30 30

   * - Grid
     - VDD
     - VSS
   * - Release 1.2
     - 19.84 mV (3.15%)
     - 16.92 mV (2.69%)
   * - Release 2.0
     - 13.84 mV (2.20%)
     - 12.61 mV (2.00%)

These figures are estimates, because the macro power is the specification's estimate and the activity was scaled
and not simulated at 800 ps. The sign-off figures of release 2.0 come from the analysis of its own routed database
(``make ir-workload``) and are kept in the record of the release.

For the grid of releases 1.0 to 1.2 a hand calculation at 15 uA/um2 added the worst drop of each level between its feeds
(the rails between M5 straps, each strap layer between the straps above it) and of the via stacks, and gave about 1.3%
of 0.7 V. OpenROAD's static analysis of a placed trial of the RTL of commit ``88ca2bd`` with that grid, at 909 ps, gave
1.7% on VDD at the worst standard cells and 2.3% at the queue macro. The scan tie cell, which drives every scan input
until the chains are stitched, read 3.4% from the power that the analysis assigns to that constant net. Both figures are
estimates, because the power behind them is a guess.

Timing budget
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Period
     - 800 ps
   * - Clock uncertainty
     - 25 ps setup, 8 ps hold
   * - Derates on cells and wires
     - 5%
   * - Macro read access (typical Liberty only)
     - 218 ps, 240 ps with a 10% derate
   * - Macro setup
     - 50 ps, 55 ps with a 10% derate
   * - Setup corner
     - SS, 0.63 V, 100 C
   * - Hold corners
     - SS and FF

A macro read leaves 800 - 25 - 240 = 535 ps after the derated access. The 5% derates on the clock and data paths take
up to about 40 ps of that, so about 495 ps remain for the wires and the setup of the read registers, which stand at
the macro pins in the channel.

The one-cycle adaptation update holds the read register, the four-way operand select, the 16-bit saturating add and the
result register. The step scaling and the context compares are taken out of that cycle, one stage earlier.
The write data then has a full cycle from the result register to the four macros, less the derated macro setup.

LVT is the main flavour. SLVT is used only where a path cannot close in LVT, and is held to at most 28% of the cells.

Hold is repaired to 20 ps at SS and FF once the clock tree is built, first with the functional constraints and then, in
a session of its own, with the shift constraints, in which both resets are checked against the clocks. Routing takes
about 4 ps of the margin (+16.1 ps at FF in run ``closing_signoff``, at 909 ps), and a chip that times the block flat
can read a few ps less than the block alone. A leaf buffer of the clock tree that stands more than 20 um from the middle
of its flops is moved there before that repair, because the tree builder places the leaves of a clock gate whose flops
lie apart at the points that divide the gate's whole box, and one register port leaf stood 52 um from its flops.

Verification
------------

A bit-exact Python reference model of the datapath and the adaptation is written from Interface and this plan. A
generator drives it through the program of each run and writes the program and the expected sample pairs to
``tests/cases``.
The self-checking SystemVerilog testbench (``dpd_tb``) is written from the same documents, independently of the RTL.
It plays the program selected by ``+test=NAME`` and checks the block in two ways. The sample pairs of the
cycles that the program marks are compared with the pairs of the Python model, each at its fixed latency. Sample pairs,
``error_tready`` and register reads are also compared, cycle by cycle, with a reference model inside the testbench,
except where Interface leaves them open. That model follows every outcome that Interface allows, such as an access
arriving on either side of an error accepted at the same edge, or an update in progress at a compute reset that is
written whole or dropped whole. The background traffic of the runs that set the Python model aside after configuration
is checked in this second way only.

Every run also checks the following:

- ``symbol_tready`` is high on every cycle out of reset, and both ready outputs are low while the compute domain is in
  reset.
- ``sample_tvalid`` rises 13 cycles after the edge that accepts the first symbol after reset, and at no other time.
- The compute outputs change only at rising edges of ``clk``, and ``reg_ack`` and ``reg_rdata`` only at rising edges of
  ``reg_clk``.
- ``reg_ack`` never rises with no access open, and rises while the compute domain is in reset only for an access
  performed before the reset acts. ``reg_rdata`` holds while ``reg_ack`` is high, is zero while it is low, and both
  are zero after a register port reset.
- ``ID`` reads the span of the build.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - ``workload``
     - 32APSK frames (header, slots of 90 data symbols and a pilot block after every 16 slots) with a symbol on every
       cycle and the error of each data symbol returned 40 cycles later, with adaptation on. Every sample against the
       model, a readback of 24 entries and the throughput figure.
   * - ``datapath``
     - 16APSK with header, pilot and zero-point slots between data symbols, the sticky group mismatch, extreme points
       and coefficients against the rounding to 12 bits and the output saturation, random coefficients over the full
       range, ties at the division by 64 in both phases, and 64APSK on all four rings
   * - ``adaptation``
     - Errors for one context at distances of 1, 2, 3 and 4 cycles with a symbol reading that context on every cycle,
       single large errors so that the symbol read at the edge of the write is the first to change, saturation of both
       rails, every step size with its rounding, and errors discarded with adaptation off
   * - ``registers``
     - Reset values, read-only and reserved bits, every register written twice with random data and read back, sign
       extension of ``COEF``, auto-increment and wrap of ``TABLE_ADDR``, unmapped addresses, and the mismatch bit
       cleared by a one, kept by a zero and kept while mismatching symbols arrive
   * - ``table_access``
     - Loads and readbacks to the context under update, to other contexts and to an unused one, while errors arrive on
       every cycle or on about half of them, with header, pilot and zero-point slots in one round, and a closing
       readback of every context in use
   * - ``queue``
     - Loads and readbacks behind about 20 waiting errors (``QUEUE_LEVEL`` reads at least 18), an error with its
       readback and a load ten cycles later, and a full queue in which ``error_tready`` falls and no error is lost
   * - ``reset_compute``
     - ``rst_n`` alone under traffic, falling 12 ns after a register request is raised during a read of ``ID``, a read
       of ``CONTROL`` (which returns its reset value) and a write (performed once), 4 ns after the request of a table
       load with updates in flight, and with no access open, followed by a symbol, an error and a request in the first
       cycle after the reset ends. Then a sweep in which ``rst_n`` is first sampled low at each ``clk`` edge from three
       edges before ``reg_req`` is first sampled until after ``reg_ack`` rises: a load and a readback of entry 94 at
       ``reg_clk`` 10 ns and 16.25 ns and a ``COEF`` write at 10 ns (256 trials). Each table trial reads back
       ``TABLE_ADDR``, entry 94 and a marker in entry 0, and the run fails unless some reset fell before the request
       was sampled and some after the acknowledge
   * - ``reset_register``
     - ``reg_rst_n`` alone under traffic during a read, a write (which takes effect whole or not at all), a table load
       and a table load that waits behind a full queue, and with no access open, each followed by a request in the
       first cycle after the reset ends
   * - ``saturation``
     - ``SATURATED`` set by a clamp of I only, of Q only and of both, at the positive and the negative end, and by a
       clamp reached through the bypass by back-to-back errors on one context, at edge ``A+6`` (pinned by
       ``QUEUE_LEVEL`` in the same read). Each bit of ``STATUS`` cleared alone, a clamp swept across the edges of a
       clearing write, the compute reset, full-scale loads and readbacks, errors with ``ADAPT_ENABLE`` at 0, a read
       with both flags and a nonzero ``QUEUE_LEVEL``, and ``ID``

The ``workload`` and reset runs clock ``reg_clk`` at its 10 ns. The other runs clock it at 2.9 ns to shorten their
register traffic.

The ``workload`` run prints ``FIGURE samples_per_cycle N``.
``N`` is twice the number of accepted symbol transfers (``symbol_tvalid`` and ``symbol_tready`` both high), divided by the
number of cycles from the first acceptance to the last, inclusive. The specification's goal is ``N = 2``, which is
2.5 GS/s at 800 ps.

A script of the project checks the placed design against the floorplan and scan targets of this plan: the outline and
utilization, the keep-out, the pin sides, the macro sites, the scan flops and chains, the routing layers and the bit
slices. A scan shift simulation runs through every chain of the routed netlist.

The four-state simulation (Icarus, ``make four-state``) starts every register unknown, holds both resets for their
minimum and offers symbols from the release of ``rst_n``. It then reads reset values, loads four table entries and
writes every coefficient nonzero, so that an unknown anywhere in the filter reaches ``sample_tdata``. The run fails if
a control output is unknown after reset, if ``sample_tdata`` is unknown while ``sample_tvalid`` is high (from its first
cycle on), or if ``reg_rdata`` is unknown while ``reg_ack`` is high. It also fails if ``sample_tvalid`` never rises or
no nonzero sample comes out, because the check would then have judged nothing. The coefficient registers with their
reset removed (``tests/four_state/coefficient_reset.patch``) make it fail on the first cycle of ``sample_tvalid``.
It reads ``STATUS`` once after reset, and fails if either flag is unknown or set there. It applies no error to a
table entry that was never loaded, since that leaves ``SATURATED`` undefined. With such errors and a ``STATUS`` read
after them (``tests/four_state/unloaded_error.patch``) the run fails on the unknown read data.

The mutant that removes the reset of the interpolator's delay line still survives. The four-state run passes on it,
whether the line shifts or holds during reset. Every coefficient is 0 after a compute reset until a ``COEF`` write,
which the register port cannot make within its 64-cycle quiet window, and by then the line has been refilled from
slots after the reset. Until then a zero coefficient also masks an unknown point in four-state simulation, because its
Booth digits select no multiple.

Releases
--------

A release is named by its commit, and ``doc/releases.csv`` lists every release with the way it is built and its run
record. Releases 1.0 and 1.1 were built by the whole flow. Release 1.2 was a metal-only change of release 1.1, which
kept every base layer of 1.1 and put the new function on its spare cells. Each is rebuilt in a checkout of its own
commit. In the checkout of 1.2 (``49cb32f``), ``make final`` rebuilds release 1.1 and applies the patch of 1.2 to it.

Release 2.0 has the function of release 1.2 at 1.25 GHz and drops into the chip in its place, with the same ports,
pins, pin order and outline, the same register map (``ID`` keeps revision 2) and the same behaviour in every cycle.
It is built by the whole flow again. ``make final``, with the default flow variant ``base``, builds it from ``rtl/``,
and ``make views`` and ``make signoff`` write its views and sign it off with ``signoff/dpd.toml``, whose frozen table
holds the outline and pins of release 1.0. ``rtl/`` is the frozen RTL of the release.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later metal-only change of this release keeps every base layer of its routed database (the variant ``base``), and its
change of function is kept as a patch in ``eco/``. ``make eco`` applies the patches to a copy of ``rtl/`` in
``build/eco`` and stops if one does not apply, so that ``rtl/`` stays the RTL of the base. ``make eco-patch-damage``
shows the copy failing on a patch written against a revision that ``rtl/`` no longer has. No change is pending, so
``eco/`` holds no patch.

The copy is synthesized as the flow synthesizes, and the two netlists are compared at every endpoint. An endpoint
that both have and whose function changed is rebuilt as its old net in the routed database, exclusive-ORed with the
difference of the old and new functions, which ABC forms and minimizes. Where that difference is one product, a
decode of an address, it reads the partial decodes that the routed database already has, each matched by simulation
and proved by ABC, and equal differences are shared. A new register takes its fan-in cone from the new netlist, cut
at nets of the routed database that simulation matches and ABC proves equal, so that it reads the base's own logic.
The patch is mapped onto the spare kinds alone. Each gate is placed on the nearest free spare of its kind, each new
register on a spare flop of its clock that no clock gate feeds, and every signal net is then routed again on the
base's cells. Routing the changed nets alone, with every other wire held, left corner spacing faults against the held
wires, which the router does not see. With every other wire in place, the router stopped on a pin of an unchanged cell
(run record Release 1.2, Routing).

The result is the variant ``eco``, which ``signoff/dpd_eco.toml`` signs off. Its frozen table holds the base layers,
the clock tree, the ports, pins, pin order, outline and the layers V7 to M9 to the routed database of the base.

Release 2.1
~~~~~~~~~~~

Release 2.1 draws less power than release 2.0 at the same grade and drops into the chip in its place: the same ports,
pins, pin order and outline, the same M9 supply straps, the same register map and the same behaviour in every
cycle, with ``rtl/`` unchanged. The mean arrival of ``clk`` at the registers stays within 10 ps of 2.0's at SS and
FF (221.4 and 138.1 ps by the views' clock report), because the chip has balanced its tree against it. At SS,
functional setup keeps at least +15 ps and the adaptation update at least +100 ps, and hold is met at FF. No RVT cell
is used, since the ECO stage reads only the LVT and SLVT libraries.

Its power goal comes from a breakdown of 2.0 (``make power-previous``, run record Power breakdown of release 2.0).
The standard cells draw 30.3 of 73.45 mW, the rest being the macros. The flow changes three things after placement:

- The clock tree clusters up to 30 register sinks within 60 um under one leaf buffer, where 2.0 had at most ten
  within 50 um, and inserts no dummy loads. The tree is then one level shorter, so two BUFx16f in series keep the
  mean arrival, the first beside the ``clk`` pin and the second beside the register tree's root, with the port's wire
  between them.
- After hold repair in the shift mode, the first hold buffer of each chain that runs from a register's output to scan
  inputs alone becomes an AND2 with the scan enable at the register it feeds (``flow/scan_path_gate.tcl``). The scan
  inputs are deselected in the functional mode, and the chains then stop switching with the data. In the shift mode
  the AND passes the data and is slower than the buffer, so shift hold only gains.
- After timing repair on the built tree, ``repair_timing -recover_power`` downsizes cells on paths with slack. The
  cone of the one-cycle adaptation update is kept out of it, since the recovery sees only the period and not the
  update's +100 ps, and setup is repaired again afterwards to a margin of 20 ps.

The repair after global route also splits every net of more than 64 loads, because the routed wires of a select net
of 96 loads broke the slew limit at FF where the estimate had left 10% (run record Release 2.1).

The goal on ``power_mw`` is 2.0's 73.45 mW less the expected savings of these levers, 2.7, 0.6 and 0.1 mW, that is
70.05 mW. Clock enables on the two ungated holding registers (``quiet_count`` and ``access_mark``) would save about
10 uW, but their resynthesis moved the interpolator's adders by 70 um2, so they were not taken.

Release 3.0: the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is release 2.1 on a smaller outline, for chips that take a new abstract. The chip carries four copies of
the block, so its die is the block's largest cost. The RTL and its synthesis at 800 ps, the bench and vectors, the
register map (``ID`` keeps revision 2), the latency of 13 cycles, the five macros with their clocks, the port names,
the edge of each port and the order of the pins along each edge are those of 2.1. The outline, the pin places and the
supply straps are the derivative's own. Release 2.1 stays the release of the full outline, and both are built from
the same checkout.

The outline is a 1.5:1 rectangle, long side horizontal, of at most 85% of 2.1's die area (11,529 um2). The height is
the largest whole number of rows that keeps the area within that bound, with the core margin of eight rows, and the
width is 1.5 times the height, which falls on the site grid.

.. list-table:: Outline of the derivative
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Die area bound: 0.85 x 142.722 x 95.040
     - 11,529.7 um2
   * - Die height bound: sqrt(11,529 / 1.5)
     - 87.67 um
   * - Die height, 324 rows (core 308 rows and a margin of 8 rows each side)
     - 87.480 um
   * - Die width: 1.5 x 87.480, 2,430 sites
     - 131.220 um
   * - Die area
     - 11,479.1 um2 (84.6% of 2.1's)
   * - Core
     - 126.900 by 83.160 um, from (2.16, 2.16)
   * - Keep-out side: 87.48 / 4 = 21.87 um, 81 rows
     - 21.870 um, from (109.350, 65.610) to the northeast die corner
   * - Keep-out inside the core: (21.87 - 2.16)^2
     - 388.5 um2
   * - Free core
     - 10,164.5 um2
   * - Utilization at the start: (5,257.2 + 1,225.7) / 10,164.5
     - 63.78%

The floorplan script takes the outline and a planned starting utilization of 64% from the derivative's settings, and
sizes the interpolator region and the channel with that figure as it does for the base with 54%. The interpolator
region is (4,442.7 / 0.64 + 388.5) / 83.16 = 88.15 um wide, from x = 40.932 um. The table columns keep their places
at the west end, flush with the south core edge, and the datapath column stands against the interpolator region. The
west strip would be 2.0 um, so the adaptation column stays at the west core edge and the channel is 22.04 um wide.
The queue keeps its site at the north end of the channel, 1.04 um east of the adaptation column and flush with the
north core edge, which still clears both columns and leaves 14.93 um of channel beside it.

.. list-table:: Macro sites of the derivative
   :header-rows: 1
   :widths: 34 33 33

   * - Macro
     - Origin (um)
     - Orientation
   * - ``u_adapt_low``
     - (2.160, 2.16)
     - R180
   * - ``u_adapt_high``
     - (2.160, 36.72)
     - MY
   * - ``u_datapath_low``
     - (32.562, 2.16)
     - MX
   * - ``u_datapath_high``
     - (32.562, 36.72)
     - R0
   * - ``u_queue``
     - (11.556, 68.496)
     - MY

The slice bands are planned again on the shorter core by the same script: the I half from the south core edge to
y = 34.02 um and the Q half from there to the keep-out at y = 65.61 um, 117 rows each. Each half holds 98 columns,
0.832 um apart in three tiers, with its 28 bits four rows apart. The rounded samples and output registers stand in
the rows of their pins, and the table read registers at the join of each column, as in the base.

Every signal pin keeps the edge, layer, shape and order along its edge that release 1.0 gave it. The west and north
pins face the table columns and the queue, which keep their sites, so they keep their places. The south and east
pins face the interpolator, whose region shrinks with the die, so their places along the edge are scaled with the
die's width and height and put on the track grid. ``flow/compact/pins_start.py`` places them so from the interface of
1.0.

.. list-table:: Signal pins of the derivative
   :header-rows: 1
   :widths: 16 34 25 25

   * - Edge
     - Pins
     - Span (um)
     - Spacing (um)
   * - West
     - 18: symbols
     - 27.756 to 44.748
     - 0.960 to 1.008
   * - North
     - 50: errors
     - 18.876 to 43.452
     - 0.480 to 0.528
   * - East
     - 65: 64 sample bits and ``sample_tvalid``
     - 2.508 to 64.188
     - 0.912 to 1.056
   * - South
     - 105: register port, clocks, resets and test
     - 40.572 to 128.844
     - 0.816 to 0.912

The power grid keeps the straps of 2.1 on every layer, with the extra M6 pair over the queue, and its M9 straps and
supply pins are placed on the new outline by the same offsets and pitch. The worst drop of 2.1 is at the queue macro,
whose power does not shrink with the die, so the derivative's drop is expected to rise by at most its power density's
18%, to about 2.6% at SS with the workload. The block is held to at most 2.7% per rail there, as in 2.0, and the
integration notes give the share of the 3% that remains to the chip's grid. The grid may be made denser below M9 where
the analysis shows a hot spot.

The derivative is the flow variant ``compact``. Its settings live in ``flow/compact/``, which only that variant reads:
``variant.mk`` (outline, planned utilization, sign-off configuration and its thread count of 7), ``config.mk``, which
reads the base's settings and then the derivative's own stage files, and the pin script. Its sign-off configuration
is ``signoff/dpd_compact.toml``, which includes the derivative's limits (``signoff/dpd_compact.limits.toml``, without
1.0's outline and with ``die_area_um2`` at most 11,529), while ``signoff/dpd.toml`` and ``signoff/dpd_eco.toml``
include those of the block (``signoff/dpd.limits.toml``). ``signoff/dpd.common.toml`` holds only what the
configurations share: macros, modes, port budgets, crossings, the workload and the faults.

The scripts that both variants run (the floorplan, pin, grid, slice and spare scripts) take the derivative's settings
as arguments or from its files, and their defaults give the base. ``make base-hash`` holds the base's routed database
to that of 2.1's release run, by SHA-1 at 8 threads (``doc/releases.csv``), so a change made for the derivative that
reaches the base stops ``make signoff``. ``make base-hash-damage`` shows the check failing on a copy of the base with
one filler cell moved by one site.

Earlier releases in the checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make previous`` builds release 2.0 in a checkout of its commit in ``build/release_2_0``, on 8 threads, at which its
databases repeat. Two targets use it:

- ``make compare`` compares every endpoint of this synthesis with the synthesis of 2.0, using the comparator of the
  ECO stage. Each endpoint must be equal in structure, proved equal by ABC, or listed with its reason in
  ``tests/compare/changed_endpoints.txt``, which lists none. A register clocked through a clock gate is compared by
  its next state, the gate's enable selecting between its data input and its held value with ``scan_en`` at 0, so a
  register may gain or change a gate, and every gate must take ``scan_en`` on its test enable. ``error_tready``,
  ``error_ready``, ``settled_count``, the accept and issue pointers and the queue level must be proved equal.
  ``make compare-damage`` shows the comparison failing on a netlist with one gate of the accept select swapped, on a
  listed pattern that does not change, on a new clock gate of ``quiet_count`` without the compute reset in its
  enable and on a gate whose test enable is tied low, and passing on the same gate with the reset term.
- ``make power-previous`` runs sign-off's power group on 2.0's routed database and splits its power by class and by
  unit. ``make power-breakdown`` does the same for this build after its sign-off run.

Release 1.2 is built in ``build/release_1_2`` for two targets. ``make grade-timing`` times its routed database with
the functional constraints of this release at 800 ps and groups the setup endpoints with less than 50 ps of slack by
class (run record Timing plan of the 1.25 GHz grade). ``make reference-lef`` writes ``signoff/abstract_1_2.lef``, its
abstract, which the view check holds the outline, the signal pins and the supply pins of this release's LEF to.

Status
------

The RTL is frozen at ``SPAN = 16``. The die is 142.722 by 95.040 um with a core of 138.402 by 90.720 um, and the
cells after the scan swap and the macros fill 53.99% of the core outside the keep-out at the start (59.0% of the core
after routing, run ``closing_signoff`` at 909 ps). From here an RTL change needs a reason from a report, a review or a
failing test.

The closing run (``closing_signoff``) built commit ``8a9e44c`` from a clean checkout with an empty build folder and
passed every sign-off check but ``record``, which compared it with the figures of an earlier run. Its figures were
then recorded (run ``closing_record``). At 909 ps, setup held +34.3 ps at SS and hold +16.1 ps at FF, in both modes.

Release 1.0 is commit ``310bb31``. Built from a clean checkout, it passed ``make signoff``, ``make views`` and the
sign-off run with the release bars on one build (run ``release_1_0``).

Release 1.1 adds the spare cells, the metal-only ECO stage and timing models that are no kinder than the block, with
the RTL, outline, keep-out and pins of release 1.0. Its rebuild from a clean checkout (run ``spares_signoff``) gave
SIGNOFF PASS with the frozen check holding the outline and pins of 1.0, setup +41.1 ps at SS and hold +14.2 ps at
FF, at 909 ps. Release 1.1 is commit ``786e537``, built from a clean checkout and passed with the release bars (run
``release_1_1``).

Release 1.2 adds ``STATUS.SATURATED`` and revision 2 in ``ID`` as a metal-only change of release 1.1 (section
Releases): 25 spare gates and one spare flop, every signal net routed again on the cells of 1.1, and the layers from
V7 up unchanged. Release 1.2 is commit ``49cb32f`` (run ``release_1_2``).

Release 2.0 is built at 800 ps. Its RTL differs from that of release 1.2 only in the accept registers (Error
acceptance), and its power grid only over the error queue (Power grid). Its development build (run ``grade_dev``,
record Release 2.0: the 1.25 GHz grade) gave SIGNOFF PASS with setup +26.1 ps at SS and hold +16.7 ps at FF, and its
figures are recorded. Release 2.0 is commit ``0a3de34``, built from a clean checkout and passed with the release
bars (run ``release_2_0``).

Release 2.1 keeps the RTL of 2.0 and draws less power through its clock tree, scan path gates and power recovery
(Release 2.1). Its development build (run ``power_dev``, record Release 2.1: power recovery at 1.25 GHz) gave SIGNOFF
PASS at 69.99 mW against the goal of 70.05 mW, with setup +30.9 ps at SS, hold +12.7 ps at FF and the mean arrival of
``clk`` 7.2 ps later at SS and 3.4 ps later at FF than in 2.0 by the views' clock report, and its figures are
recorded. Release 2.1 is commit ``406a1dc``, built from a clean checkout and passed with the release bars (run
``release_2_1``).

Release 3.0, the compact derivative (Release 3.0: the compact derivative), is built beside 2.1 as the flow variant
``compact``. Its development build (run ``compact_dev``, run record Release 3.0: the compact derivative) passed every
check of sign-off but ``goals``, on 70.07 mW against the power goal of 70.05 mW, and ``record``, which has no figures
of the derivative yet. Setup held +24.6 ps at SS and hold +14.1 ps at FF on the outline of 131.220 by 87.480 um. Its
layout of the repaired RTL (run ``crossing_compact``, commit ``22ec71d``, run record Setup margin of the compact
derivative after the compute reset repair) gave SIGNOFF PASS at 70.04 mW, with setup +26.3 ps at SS against its own
margin of +15 ps and hold +10.4 ps at FF, and its figures are recorded. No release run has been made of it, so 3.0
is not signed off as a release.
