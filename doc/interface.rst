Interface
=========

This document specifies everything that can be seen at the ports and registers of ``dpd``.
A testbench and a reference model can be written from it alone.
The filter span ``SPAN`` is a parameter of the design (8 to 16). The built design uses the value given in the plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Compute clock, 1.25 GHz (800 ps)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Compute domain reset, active low
   * - ``symbol_tvalid``
     - in
     - 1
     - ``clk``
     - Symbol stream valid
   * - ``symbol_tready``
     - out
     - 1
     - ``clk``
     - Symbol stream ready
   * - ``symbol_tdata``
     - in
     - 16
     - ``clk``
     - Point label and flags
   * - ``error_tvalid``
     - in
     - 1
     - ``clk``
     - Error return valid
   * - ``error_tready``
     - out
     - 1
     - ``clk``
     - Error return ready
   * - ``error_tdata``
     - in
     - 48
     - ``clk``
     - Context and complex error
   * - ``sample_tvalid``
     - out
     - 1
     - ``clk``
     - Sample stream valid (no TREADY)
   * - ``sample_tdata``
     - out
     - 64
     - ``clk``
     - Two complex samples
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - Register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Access request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Access acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - both
     - Test mode (bypasses the reset synchronizers), 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - both
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - Scan chain outputs

All inputs are sampled and all outputs change on the rising edge of their clock.
``scan_en`` and ``test_mode`` must be 0 in functional operation.

Field layouts
-------------

.. list-table:: ``symbol_tdata``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [5:0]
     - ``label``
     - Constellation point label
   * - [7:6]
     - ``group``
     - Constellation group (0: 16APSK, 1: 32APSK, 2: 64APSK). 3 names no group and is compared like the others.
   * - [8]
     - ``header``
     - Header symbol
   * - [9]
     - ``pilot``
     - Pilot symbol
   * - [15:10]
     -
     - Ignored

.. list-table:: ``error_tdata``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [8:0]
     - ``context``
     - Table entry that the error belongs to
   * - [15:9]
     -
     - Ignored
   * - [31:16]
     - ``error_i``
     - In-phase error, signed
   * - [47:32]
     - ``error_q``
     - Quadrature error, signed

.. list-table:: ``sample_tdata``
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - Earlier sample (phase 0), I, signed
   * - [31:16]
     - Earlier sample (phase 0), Q, signed
   * - [47:32]
     - Later sample (phase 1), I, signed
   * - [63:48]
     - Later sample (phase 1), Q, signed

A table entry and a point register hold I in [15:0] and Q in [31:16], both signed.

Symbol stream
-------------

A transfer takes place at a rising edge of ``clk`` at which ``symbol_tvalid`` and ``symbol_tready`` are both high.
``symbol_tready`` is high in every cycle in which the compute domain is out of reset, so one symbol is accepted on every cycle that offers one.

The block forms a slot on every cycle. A slot holds the symbol accepted at that edge, or a zero point if no symbol was accepted.
Slot ``n`` is the one formed at edge ``n``; time below is counted in rising edges of ``clk``.

Each slot has a point ``(I, Q)`` of 16-bit signed values, a ring index and an outer-ring bit:

.. list-table::
   :header-rows: 1

   * - Slot
     - Point
     - Ring
     - Outer
   * - Data symbol (``header`` = 0, ``pilot`` = 0)
     - Table entry at the symbol's context
     - ``RING[label].ring``
     - ``RING[label].outer``
   * - Header or pilot symbol
     - ``POINT[label[1:0]]``
     - 0
     - 0
   * - Zero point (no symbol)
     - (0, 0)
     - 0
     - 0

The context of a data symbol in slot ``n`` is ``{label[5:0], ring(n+1)[1:0], outer(n-1)}``, a 9-bit number with the label in bits [8:3], the next slot's ring in [2:1] and the previous slot's outer bit in [0].
The context is formed when slot ``n+1`` exists, which takes one more slot of latency but no extra symbol: the next slot may be a zero point.

A data symbol whose ``group`` differs from ``CONTROL.GROUP`` is mapped as usual and sets ``STATUS.GROUP_MISMATCH``.
A data symbol accepted at edge ``n`` sets it at edge ``n+2``, compared with ``CONTROL.GROUP`` as it stands after edge ``n``.
Header and pilot symbols carry no group and never set it. A symbol with both ``header`` and ``pilot`` set is a header symbol.

The 16-bit point is reduced to 12 bits by rounding half up and saturating:
``x12 = min(2047, (x16 + 8) >> 4)``, where ``>>`` is an arithmetic shift of the 17-bit sum.
The result is never below -2048, so only the positive end saturates.

Interpolation
~~~~~~~~~~~~~

The coefficient registers ``COEF[0]`` to ``COEF[SPAN]`` hold the first half of a symmetric filter of ``2*SPAN+1`` taps at two samples per symbol,
``h[k] = COEF[min(k, 2*SPAN-k)]`` for ``k`` from 0 to ``2*SPAN``. Coefficients are 12-bit signed with 10 fractional bits (1024 is 1.0).

For slot ``n`` with 12-bit points ``x[n]`` (I and Q separately), the two samples are

::

   y0[n] = sum over j = 0 .. SPAN   of h[2j]   * x[n-j]
   y1[n] = sum over j = 0 .. SPAN-1 of h[2j+1] * x[n-j]

summed at full precision. Points of slots before the first slot after reset count as 0.
Each sum is divided by 64 with rounding half to even and saturated to 16 bits:
``s = clamp(round_half_even(y / 64), -32768, 32767)``. The output is thus in the same units as the 16-bit table entries.

Output timing
~~~~~~~~~~~~~

The latency is 13 cycles. The samples ``y0[n]`` and ``y1[n]`` of slot ``n`` are on ``sample_tdata`` in the cycle after edge ``n+13``,
so a receiver samples them at edge ``n+14``.
A new pair leaves on every cycle, one for each slot.

``sample_tvalid`` is 0 after reset. It rises together with the pair of the first slot that holds a symbol accepted after reset, and stays high, one pair on every cycle, until the next reset.
While ``sample_tvalid`` is 0, ``sample_tdata`` is 0.

Error return and adaptation
---------------------------

A transfer takes place at a rising edge of ``clk`` at which ``error_tvalid`` and ``error_tready`` are both high.
With ``CONTROL.ADAPT_ENABLE`` at 0, accepted errors are discarded. With it at 1, each accepted error is queued and later applied to the table entry at its context:

::

   delta = (e + 2^(k-1)) >> k          (17-bit sum, arithmetic shift)
   entry = clamp(entry + delta, -32768, 32767)

for I and Q separately, with ``k = 4 + CONTROL.STEP`` (4 to 11).
``STEP`` is sampled at the edge at which the adaptation copy reads the entry, three edges before the write (edge ``A+4`` for an error accepted at edge ``A`` into an idle queue).
``ADAPT_ENABLE`` is sampled at the edge that accepts the error.
Errors are applied one per cycle in the order of acceptance, and each one to the entry left by every error, load and readback ahead of it.
Both copies of the table (the one that the symbol stream reads and the one that the adaptation reads) are written together and always hold the same values.

With no register access waiting and no earlier error queued, an error accepted at edge ``A`` is written at edge ``A+7``.
An error that has to wait is written one cycle after the one ahead of it.

A symbol's table read is made at edge ``n+3`` of its slot ``n``, and it sees every write made at or before that edge.
A read and a write of the same entry at the same edge therefore give the new value.
So an error accepted at edge ``A`` into an idle queue changes the point of a slot ``n`` if and only if ``A + 7 <= n + 3``.

Queue
~~~~~

The queue holds the errors that wait to be applied; ``STATUS.QUEUE_LEVEL`` gives their number.
An error waits from the edge that accepts it until 4 edges before its write, so an error accepted at edge ``A`` into an idle queue waits after edges ``A``, ``A+1`` and ``A+2``.
``error_tready`` is high in the cycle after edge ``k`` if the compute domain is out of reset and at most 30 errors wait after edge ``k``. At most 31 errors wait at any time.
With no register access in progress, the queue drains at one error per cycle, so an error stream of one per cycle never fills it.
Each table load or readback takes one cycle from the queue, so a sustained error stream with table accesses in between makes the queue grow by one per access, until ``error_tready`` falls.

Register port
-------------

Handshake
~~~~~~~~~

Every access is a four-phase handshake on ``reg_clk``:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` valid, and holds all four until ``reg_ack`` is high.
2. The block performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid from the edge at which ``reg_ack`` rises until ``reg_ack`` falls.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. The requester may raise ``reg_req`` for the next access in the cycle after ``reg_ack`` is seen low.

``reg_ack`` rises for an access only after that access has been performed. ``reg_rdata`` is 0 whenever ``reg_ack`` is 0, and while ``reg_ack`` is high after a write.
Every access is performed exactly once.
A read returns the registers as they stand after the edge at which it is performed.
An access that was performed before a compute reset acts, at the third edge of ``clk`` that samples ``rst_n`` low, is acknowledged as usual, so ``reg_ack`` can rise for it while the compute domain is in reset (see Compute reset).
Apart from that, ``reg_ack`` does not rise while either domain is in reset.
An access takes a few cycles of each clock to cross. A table load or readback also waits for the errors queued ahead of it (one ``clk`` cycle each).

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unlisted addresses read as 0 and ignore writes. Fields not listed read as 0 and ignore writes.
All registers but ``ID`` and ``TABLE_ADDR`` return to their reset values when the compute domain is reset.
``TABLE_ADDR`` has no reset value. No reset changes it, and it is undefined at power-up until written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4450_02xx
     - [7:0] ``SPAN``, [15:8] revision 2, [31:16] 0x4450
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - [1:0] ``GROUP``, [4] ``ADAPT_ENABLE``, [10:8] ``STEP``
   * - 0x0002
     - ``STATUS``
     - RW1C, RO
     - 0
     - [0] ``GROUP_MISMATCH`` (sticky, write 1 to clear), [1] ``SATURATED`` (sticky, write 1 to clear),
       [13:8] ``QUEUE_LEVEL`` (read only)
   * - 0x0010 + i
     - ``COEF[i]``
     - RW
     - 0
     - [11:0] coefficient ``i``, for ``i`` = 0 to ``SPAN``; reads sign-extend to 32 bits
   * - 0x0040 + l
     - ``RING[l]``
     - RW
     - 0
     - [1:0] ``ring``, [2] ``outer``, for label ``l`` = 0 to 63
   * - 0x0080 + j
     - ``POINT[j]``
     - RW
     - 0
     - [15:0] I, [31:16] Q, for ``j`` = 0 to 3
   * - 0x0100
     - ``TABLE_ADDR``
     - RW
     - none
     - [8:0] context of the next table access
   * - 0x0101
     - ``TABLE_DATA``
     - RW
     -
     - [15:0] I, [31:16] Q of the entry at ``TABLE_ADDR``

The four point registers serve header and pilot symbols alike, selected by ``label[1:0]``.
This lets the framer apply the physical-layer scrambling rotation of a pilot, 0, 90, 180 or 270 degrees, through its label, as it does for header and data symbols.

A write to ``STATUS`` with bit 0 set clears ``GROUP_MISMATCH``. A mismatch in the same cycle as the clearing write sets it again.

``SATURATED`` is set by every error that is written to the table and whose new entry was clamped in I, in Q or in
both, at either end of the range (see Error return and adaptation). It is set at the edge before the error's write,
so at edge ``A+6`` for an error accepted at edge ``A`` into an idle queue. Table loads and readbacks never set it, nor
do errors discarded while ``CONTROL.ADAPT_ENABLE`` is 0 or dropped by a compute reset. The one exception is an error
whose write would fall at the edge at which a compute reset acts: it sets the flag at the edge before the reset acts,
and a read of ``STATUS`` performed at that edge can see it.
A write to ``STATUS`` with bit 1 set clears ``SATURATED``, and a clamp at the edge of the clearing write sets it again.
Each bit is cleared only by a 1 in its own position, so a write of 1 to bit 0 leaves ``SATURATED`` as it is and a
write of 1 to bit 1 leaves ``GROUP_MISMATCH`` as it is.
An error applied to an entry that has never been loaded leaves ``SATURATED`` undefined, as it leaves the entry.

Table access
~~~~~~~~~~~~

A write to ``TABLE_DATA`` loads the entry at ``TABLE_ADDR`` in both copies. A read of ``TABLE_DATA`` returns that entry.
Either access then adds one to ``TABLE_ADDR``, wrapping from 511 to 0, so a whole table is loaded by one write to ``TABLE_ADDR`` and 512 writes to ``TABLE_DATA``.

A load or readback is ordered among the errors. It comes after every error accepted before the access reached the compute domain, and before every error accepted later.
Errors accepted before the edge of ``reg_clk`` at which ``reg_req`` is first sampled high are ahead of it. Errors accepted after ``reg_ack`` is seen high are behind it.
Errors accepted between the two may fall on either side, each error wholly on one side, and in acceptance order.

- A load replaces the entry. Errors ahead of it are overwritten, and errors behind it are added to the loaded value.
- A readback returns the entry with every error ahead of it applied, and changes nothing.
- The load is written, and a symbol's read sees it, under the same rule as an error's write. ``reg_ack`` rises after the write.
- A datapath read of an entry at the edge at which it is written gives the new value.

The table contents are not changed by either reset, and are undefined at power-up until loaded.
Errors for an entry that has never been loaded leave it undefined, and ``STATUS.SATURATED`` with it.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

A write to ``CONTROL``, ``COEF``, ``RING`` or ``POINT`` takes effect at one edge of ``clk`` between ``reg_req`` first sampled high and ``reg_ack`` seen high.
Samples whose slots span that edge mix the old and new settings. Traffic need not stop for a change.
For slot ``n``, ``RING`` is sampled at edge ``n`` for the outer bit of slot ``n-1`` and at edge ``n+2`` for the ring of slot ``n+1``, ``POINT`` at edge ``n+5`` for the slot's point, and ``COEF`` at edge ``n+7`` for its samples ``y0[n]`` and ``y1[n]``.

Resets
------

Each domain has its own reset, and each may be asserted alone.
Both resets are synchronous inside the block: ``rst_n`` and ``reg_rst_n`` pass through two flip-flops of their own clock, for assertion and release alike, so the clock must run.
``rst_n`` must be held low for at least 4 rising edges of ``clk``, and ``reg_rst_n`` for at least 4 rising edges of ``reg_clk``.

Compute reset
~~~~~~~~~~~~~

Counting the rising edges of ``clk`` that sample ``rst_n``:

- ``symbol_tready`` and ``error_tready`` are low after the second edge that samples ``rst_n`` low, and rise after the third edge that samples it high again. The first transfer after reset can thus be made at the fourth edge.
- ``sample_tvalid`` and ``sample_tdata`` are 0 after the third edge that samples ``rst_n`` low, until the first symbol after reset comes through.
- The registers return to their reset values at the third edge that samples ``rst_n`` low, ``STATUS`` included. ``TABLE_ADDR`` and the tables keep their contents.
- Nothing is written at that edge. An error, load or readback whose write (or, for a readback, whose result) falls before it is completed whole, and the rest are dropped whole, together with the queued errors. Those written come before those dropped, in queue order.
- The register port's own domain is not reset, and an access that is open during the reset is performed exactly once.
  An access performed before the third edge that samples ``rst_n`` low is acknowledged as usual, during the reset or after it, and a register that it wrote then takes its reset value.
  Any other open access is performed after the reset. The compute side ignores ``reg_req`` for 64 cycles of ``clk``, counted from the third edge that samples ``rst_n`` high, and then performs it.
  A write is then performed on the reset registers, a read returns their values, and a load or readback acts on the entry at ``TABLE_ADDR``, which the reset has left unchanged.
  The read data of an acknowledged read never changes while ``reg_ack`` is high.

The 64-cycle wait lets a register port reset that is asserted together with the compute reset, as at power-up, clear a pending request before the compute side can take it. It is long enough at any ``reg_clk`` above 61.5 MHz.

Register port reset
~~~~~~~~~~~~~~~~~~~

- ``reg_ack`` and ``reg_rdata`` are 0 after the third edge of ``reg_clk`` that samples ``reg_rst_n`` low, until an access after the reset is acknowledged.
- An access that has not been acknowledged by the second edge that samples ``reg_rst_n`` low is abandoned and never acknowledged. An abandoned access may or may not be performed, but never partly. A ``TABLE_DATA`` access that is performed advances ``TABLE_ADDR``.
- The compute domain goes on: the symbol stream, the error stream and the registers are unaffected.
- A request raised after the reset, even in the first cycle after ``reg_rst_n`` rises, is held until the compute side has finished any abandoned access, and is then performed and acknowledged as usual.

Scan
----

``scan_en`` and ``test_mode`` select the shift mode (both 1). ``scan_in`` and ``scan_out`` are the eight scan chains, which are stitched during layout.
In the RTL, ``scan_out`` is 0 and ``scan_in`` is unused. With ``test_mode`` high the reset synchronizers are bypassed, so ``rst_n`` and ``reg_rst_n`` act directly.
