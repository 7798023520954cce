Elbaite-PTM interface
=====================

Elbaite-PTM takes 512-bin snapshots of the frequency-domain equalizer's Jones
matrices on a 384-bit stream, fits the state of polarization (SOP) rotation and
the PMD vector of every snapshot, and tracks the SOP speed between snapshots.
Results leave on a 64-bit telemetry stream and an alarm output, and the host
configures the block and reads its registers, event log and histograms over
AXI4-Lite. This page describes everything you see at the ports. You will find
the arithmetic behind each result in the Elbaite-PTM specification, and the
Python reference model reproduces every output bit for bit.

The block is built with one log lane (parameter ``LANES`` = 1), so it processes
a snapshot every 512 ``clk_core`` cycles. The Elbaite-PTM specification,
section Lane count, lists everything that a second lane changes. At the ports
these are the snapshot period of 256 cycles, the ``fde_tready`` pattern,
``STATUS[1]`` and scan chains 6 and 7. A given snapshot gives the same SOP,
PMD vector and DGD for either value.

Ports
-----

Every input goes to a register first and every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 53

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``clk_axil``
     - in
     - 1
     -
     - host clock, 1,882 ps, divided from ``clk_core`` at the source, rising
       edges coincide
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_axil_n``
     - in
     - 1
     - async
     - host-port reset, active low
   * - ``fde_tdata``
     - in
     - 384
     - ``clk_core``
     - four bins a beat
   * - ``fde_tvalid``, ``fde_tlast``
     - in
     - 1
     - ``clk_core``
     - ``fde_tlast`` marks beat 127 of a snapshot
   * - ``fde_tready``
     - out
     - 1
     - ``clk_core``
     - high on write slots when a bank is free
   * - ``tlm_tdata``
     - out
     - 64
     - ``clk_core``
     - telemetry beat
   * - ``tlm_tvalid``, ``tlm_tlast``
     - out
     - 1
     - ``clk_core``
     - ``tlm_tlast`` marks the last beat of a message
   * - ``tlm_tready``
     - in
     - 1
     - ``clk_core``
     -
   * - ``alarm``
     - out
     - 1
     - ``clk_core``
     - high while an event is open
   * - ``axil_awaddr``, ``axil_araddr``
     - in
     - 16
     - ``clk_axil``
     - byte addresses
   * - ``axil_awvalid``, ``axil_wvalid``, ``axil_bready``, ``axil_arvalid``,
       ``axil_rready``
     - in
     - 1
     - ``clk_axil``
     -
   * - ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready``,
       ``axil_rvalid``
     - out
     - 1
     - ``clk_axil``
     -
   * - ``axil_wdata``
     - in
     - 32
     - ``clk_axil``
     -
   * - ``axil_wstrb``
     - in
     - 4
     - ``clk_axil``
     - byte strobes
   * - ``axil_bresp``, ``axil_rresp``
     - out
     - 2
     - ``clk_axil``
     - OKAY (0), SLVERR (2), DECERR (3)
   * - ``axil_rdata``
     - out
     - 32
     - ``clk_axil``
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - both 1 in scan shift, both 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - chains 0 to 3 at the top, 4 and 5 in lane 0, 6 and 7 in lane 1 (unused
       with one lane)
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs, low in functional mode

Number formats
--------------

The rounding, saturation and wrapping of every result are given in the
Elbaite-PTM specification, section Rounding and saturation.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - I and Q samples
     - 12-bit two's complement
   * - SOP rotation vector (``sop_x``, ``sop_y``, ``sop_z``)
     - 16-bit signed, LSB 2^-16 turn, length at most 0.5 turn
   * - PMD vector (``pmd_x``, ``pmd_y``, ``pmd_z``)
     - 16-bit signed, LSB 2^-20 turn per bin
   * - DGD
     - 16-bit unsigned, length of the PMD vector in the PMD LSB
   * - speed
     - 16-bit unsigned, LSB 2^-16 turn per 256 ``clk_core`` cycles
   * - timestamp
     - 48-bit count of ``clk_core`` cycles

Snapshot stream
---------------

A snapshot is 128 beats. Bin ``j`` of a beat is ``fde_tdata[96j+95:96j]``, and
the snapshot bin index is ``i = 4*beat + j`` (0 to 511), with centred frequency
index ``f = 2i - 511``. Within a bin the entries J11, J12, J21 and J22 (``e`` = 0
to 3) occupy bits ``[24e+23:24e]``, the I part in the low 12 bits and the Q part
in the high 12 bits.

The timestamp is 0 in the first ``clk_core`` cycle in which the core logic is out
of reset and counts up by one every cycle. Cycles with an even timestamp are
write slots and the others are read slots. After a core reset ``fde_tready``
first rises in the cycle with timestamp 2 (``FIRST_READY_TS``). With two lanes it
is then high on every write slot and low on every read slot, as long as
snapshots arrive no faster than back to back. With one lane it also stays low on
write slots while neither bank is free. A bank is freed when its snapshot has
been read in full, 512 cycles after the deal starts, so a stream that starts a
snapshot at most every 512 cycles is never held back.

A beat is accepted in a cycle in which ``fde_tvalid`` and ``fde_tready`` are
both high. A snapshot is accepted when exactly 128 beats arrive with
``fde_tlast`` on the 128th, and ``SNAP_COUNT`` then increments. Its timestamp is
the timestamp of the cycle in which its last beat is accepted.

A misplaced ``fde_tlast`` drops the snapshot and increments ``STREAM_ERRORS``
once:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Error
     - What follows
   * - ``fde_tlast`` on a beat before beat 127
     - The next accepted beat is beat 0 of a new snapshot.
   * - beat 127 without ``fde_tlast``
     - Every beat up to and including the next one with ``fde_tlast`` is
       discarded. The beat after it is beat 0 of a new snapshot.

Results
-------

Every accepted snapshot gives one fit result: its timestamp, the SOP rotation
vector, the PMD vector and the DGD. From the second snapshot after a reset, or
after the tracker is enabled, it also gives a speed, which is the rotation from
the previous SOP to the current one (taken on the branch nearest the previous
SOP) scaled to 256 cycles of elapsed time. The first snapshot gives no speed
(``speed_valid`` = 0 and speed 0), no histogram count and no window entry.

The tracker keeps the last 64 speeds. An event opens when a speed exceeds
``THRESHOLD``, and ``alarm`` then rises and an alarm message is queued. While
it is open, the event keeps the timestamp, speed, SOP and DGD of its highest
speed. It closes after the snapshot for which the maximum over the last
``WINDOW`` speeds is at or below ``THRESHOLD``, and its record is then written
to the event log and queued for telemetry. Since the speed that opens an event
is in the window, an event lasts at least two snapshots. A snapshot processed
with the tracker disabled empties the window, so it closes an open event, and
the snapshot after it has no speed.

Every snapshot with a speed increments two histogram counters: speed bin
``min(speed >> speed_shift, 255)`` (counter 0 to 255) and DGD-change bin
``min(|dgd - previous dgd| >> dgd_shift, 255)`` (counter 256 to 511).

Configuration (``CTRL``, ``THRESHOLD``, ``WINDOW``, ``HIST_CFG``) is sampled
once per snapshot, when its fit result reaches the tracker. A ``WINDOW`` of 0
acts as 1 and a value above 64 acts as 64. The register itself keeps the value
written.

Telemetry
---------

A message is one or three 64-bit beats with ``tlm_tlast`` on its last beat.
Messages never interleave. When a message is complete the next one is chosen in
the order alarm, then event record, then summary.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Message
     - Beat 0
     - Beat 1
     - Beat 2
   * - alarm
     - ``{4'h3, 12'h0, ts[47:0]}``, the timestamp of the snapshot that opened
       the event
     -
     -
   * - event record
     - ``{4'h2, 4'h0, slot[7:0], ts_peak[47:0]}``, slot = event log slot
     - ``record[63:0]``
     - ``record[127:64]``
   * - summary
     - ``{4'h1, 3'h0, speed_valid, 8'h0, ts[47:0]}``
     - ``{dgd, sop_z, sop_y, sop_x}``
     - ``{speed, pmd_z, pmd_y, pmd_x}``

A summary is sent for every snapshot while ``CTRL.summary_en`` is 1. Only one
summary and one alarm can wait. A newer summary replaces a waiting one and
increments the summary drop count (``LOST_COUNT[31:16]``). A newer alarm
replaces a waiting one without a count. Event records wait in the event log.

The port holds two beats (the output register and one skid register). With
``tlm_tready`` low the block keeps forming the current message until both are
full and then waits. A record leaves the event log when its message starts, even
while the port is full. With ``tlm_tready`` held low from reset, therefore,
the first alarm and the first beat of the first record wait in the port, that
record no longer counts as unsent, and the records that follow fill the log up
to its drop rule.

Event log
---------

The event log holds 256 records of 128 bits in a circular buffer.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Record bits
     - Field
   * - ``[47:0]``
     - timestamp of the snapshot with the peak speed
   * - ``[63:48]``
     - peak speed
   * - ``[79:64]``
     - ``sop_x`` at the peak
   * - ``[95:80]``
     - ``sop_y`` at the peak
   * - ``[111:96]``
     - ``sop_z`` at the peak
   * - ``[127:112]``
     - DGD at the peak

A record is written at the slot ``LOG_WRPTR[7:0]``, which then advances and
wraps to 0 after 255 (``LOG_WRPTR[16]`` is set at the first wrap). The unsent
count (``STATUS[24:16]``, 0 to 256) rises with each record written and falls
when telemetry fetches a record, which happens when the record message starts.
When a record arrives with 256 records unsent, it overwrites the oldest unsent
record, telemetry skips the overwritten one and the lost count
(``LOST_COUNT[15:0]``, saturating) increments. The unsent count then stays 256.

The log memory is not cleared by a reset. After a core reset only slots written
since the reset hold defined records.

Histograms
----------

There are 512 counters of 32 bits, saturating at 0xFFFFFFFF. Counter ``c`` is at
host address ``0x2000 + 4c``. Counters 0 to 255 are the speed histogram and 256
to 511 the DGD-change histogram. Two counters share one memory word (``c/2``),
counter ``c`` in the low half when ``c`` is even, so a host access to one
counter never changes the other. Every counter is cleared after a core reset and
by writing 1 to ``HIST_CLEAR[0]``. Both clears take 257 ``clk_core`` cycles, and
host accesses to the histograms wait for them.

Host port
---------

The host port is an AXI4-Lite slave on ``clk_axil`` that serves one transfer at
a time. It accepts no address or data of another transfer until the response of
the current one has been taken. A ready output is offered for one cycle at a
time and the port alternates between offering the write channels and the read
channel, so a master must hold its valid high until the handshake completes. The address and
data of a write may arrive in either order. The response of every access comes
after the access is complete in the core (for a histogram clear, after the
clear).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Access
     - Response
     - Read data
   * - mapped register, log or histogram address
     - OKAY
     - as listed below
   * - write to a read-only register
     - OKAY, ignored
     -
   * - write to the event log window (0x1000 to 0x1FFF)
     - SLVERR, ignored
     -
   * - transfer accepted but not answered when the core enters reset
     - SLVERR, a write is either not applied or applied and then cleared by
       the reset
     - 0
   * - unmapped address
     - DECERR, write ignored
     - 0

Byte strobes are honoured on every writable register and histogram counter.
``CTRL`` and the two fields of ``HIST_CFG`` change only when the strobe of their
byte is set.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x50544D01
     -
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - [0] tracker_en, [1] summary_en
   * - 0x08
     - ``STATUS``
     - RO
     -
     - [0] event open, [1] LANES is 2 (0 as built), [24:16] log unsent count
   * - 0x0C
     - ``THRESHOLD``
     - RW
     - 0xFFFF
     - [15:0] speed threshold
   * - 0x10
     - ``WINDOW``
     - RW
     - 16
     - [6:0] window length in snapshots
   * - 0x14
     - ``HIST_CFG``
     - RW
     - 0
     - [3:0] speed shift, [11:8] DGD-change shift
   * - 0x18
     - ``HIST_CLEAR``
     - WO
     -
     - write [0] = 1 with ``axil_wstrb[0]`` set to clear every counter, reads 0
   * - 0x1C
     - ``SNAP_COUNT``
     - RO
     - 0
     - snapshots accepted, wraps at 32 bits
   * - 0x20
     - ``STREAM_ERRORS``
     - RO
     - 0
     - snapshots dropped for a misplaced ``fde_tlast``, saturating
   * - 0x24
     - ``LOST_COUNT``
     - RO
     - 0
     - [15:0] records lost to overrun, [31:16] summaries dropped, both
       saturating
   * - 0x28
     - ``LOG_WRPTR``
     - RO
     - 0
     - [7:0] next record slot, [16] wrapped at least once
   * - 0x30
     - ``TIME_LO``
     - RO
     -
     - timestamp[31:0], latches timestamp[47:32] for ``TIME_HI``
   * - 0x34
     - ``TIME_HI``
     - RO
     - 0
     - [15:0] latched timestamp[47:32]
   * - 0x40
     - ``RESULT_TS_LO``
     - RO
     - 0
     - ts[31:0] of the last snapshot that the tracker finished, latches 0x44
       to 0x54
   * - 0x44
     - ``RESULT_TS_HI``
     - RO
     - 0
     - [15:0] ts[47:32], [31] speed_valid
   * - 0x48
     - ``SOP_XY``
     - RO
     - 0
     - [15:0] sop_x, [31:16] sop_y
   * - 0x4C
     - ``SOP_Z``
     - RO
     - 0
     - [15:0] sop_z, [31:16] DGD
   * - 0x50
     - ``PMD_XY``
     - RO
     - 0
     - [15:0] pmd_x, [31:16] pmd_y
   * - 0x54
     - ``PMD_Z``
     - RO
     - 0
     - [15:0] pmd_z, [31:16] speed
   * - 0x1000 + 16r + 4j
     - ``LOG``
     - RO
     -
     - word j of record r (bits 32j+31:32j), word 0 latches words 1 to 3
   * - 0x2000 + 4c
     - ``HIST``
     - RW
     - 0
     - counter c

Bits that the table does not list read 0 and ignore writes. Address bits 1 and
0 are ignored. Every address in 0x0000 to 0x00FF not listed is unmapped, as is
every address outside the register page (0x0000 to 0x00FF), the event-log window
(0x1000 to 0x1FFF) and the histogram window (0x2000 to 0x27FF).

The result registers (0x40 to 0x54) hold the last snapshot that the tracker
has finished. All of them change together once for every accepted snapshot,
whether or not the tracker or summaries are enabled, when the tracker finishes
that snapshot. That is at most 220 ``clk_core`` cycles after the snapshot's fit
is complete, in the same cycle as any alarm or record that the snapshot raises,
and one cycle before its summary is queued. A host access never changes them,
and a core reset clears them to 0.

Values wider than 32 bits
~~~~~~~~~~~~~~~~~~~~~~~~~

A read of the lowest word of a wide value (``TIME_LO``, ``RESULT_TS_LO`` or word
0 of a record) latches the other words at the same instant, and the upper words
then read the latched copy until the lowest word is read again. Read the lowest
word first to get a consistent value. An upper word read without a preceding
read of its lowest word returns the copy latched by the last such read, or 0
after a core reset. The log latch is shared by all records.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Resource
     - Requests
     - Outcome
   * - event log memory
     - tracker record write, telemetry fetch, host read of a record
     - Served one at a time in the order tracker, telemetry, host. A host read
       of the slot being written returns the new record. A record overwritten
       by an overrun before telemetry fetched it is never sent.
   * - histogram word
     - tracker update, host write, host read, host clear
     - One sequencer performs each as a whole read-modify-write, one after
       another, so nothing is lost between a read and its write. A waiting
       tracker update is served before a waiting host access. The later
       operation wins: a host write or clear overwrites every update served
       before it, and updates served after it count on top of it.
   * - two counters of one word
     - host write to one, update to the other
     - Independent. Each operation writes back the other half unchanged.
   * - configuration registers
     - host write while a snapshot is in flight
     - A write whose response has returned before a snapshot's last beat is
       accepted applies to that snapshot. A write whose response returns after
       ``RESULT_TS_LO`` shows that snapshot applies to the next one. In
       between, either, but a register never applies partly.
   * - result registers
     - new fit result while the host reads words 0x40 to 0x54
     - Words read after ``RESULT_TS_LO`` come from the same result.
   * - telemetry port
     - alarm, record and summary ready together
     - Alarm first, then the oldest unsent record, then the summary. The order
       of message types is otherwise free. Within each type, messages leave in
       the order of the snapshots that caused them.
   * - ``SNAP_COUNT``, ``STREAM_ERRORS``
     - host read while a snapshot is accepted or dropped
     - The read returns the value before or after the increment.

Resets
------

Each reset is asynchronous at its port and synchronized by two flip-flops in its
own clock. It is staged so that no port accepts a transfer while the logic
behind it is in reset. Ready and valid outputs clear first, the logic behind
them enters reset one ``clk_axil`` cycle later (at a ``clk_axil`` edge), and on
release the logic leaves reset first and the ready outputs rise last. The
outputs listed below fall at the third rising edge of the reset's own clock
after the port falls (the fourth if the first edge misses it), and until then
the outputs and the host port keep working.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - While asserted
     - After release
   * - ``rst_core_n``
     - ``fde_tready``, ``tlm_tvalid`` and ``alarm`` are low. Snapshots in
       flight, the tracker state, the configuration registers, the counters,
       the event log pointers and the result registers are cleared. The host
       port accepts no transfer, and one accepted as the core enters reset ends
       with SLVERR. A discard after a missing ``fde_tlast`` ends.
     - The timestamp starts at 0 and ``fde_tready`` first rises at timestamp 2.
       The histograms clear themselves in 257 cycles. The host port resumes
       once the core's acknowledge matches its request. The first snapshot
       gives no speed.
   * - ``rst_axil_n``
     - The AXI4-Lite ready and valid outputs are low. A response that was due
       is lost. The core finishes an access already started but discards its
       answer, and drops an access not yet started.
     - The core state, stream, telemetry and configuration are unchanged. The
       host port accepts transfers again, and the core serves the first one
       after it has finished the discarded access.
   * - both
     - as for each
     - as for ``rst_core_n``

The minimum low time of each reset port is set by the stages it has to clear
and is derived in the Elbaite-PTM specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - Minimum low time
     - In ``clk_core`` cycles
   * - ``rst_core_n``
     - 2 ``clk_axil`` cycles
     - 4
   * - ``rst_axil_n``
     - 4 ``clk_axil`` cycles
     - 8

In scan shift (``test_mode`` = 1) each synchronized reset follows its port
directly.
