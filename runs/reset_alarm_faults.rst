Host-port reset and alarm race
==============================

Three faults of the top level were found in RTL simulation of ``ptm``, two on
the host-port reset at its minimum length and one in the telemetry engine.
The bench gained a test for each, seen failing on the design before the mend
and passing after it. The lane is not touched.

Host-port reset length
----------------------

At the former minimum of 2 ``clk_axil`` cycles, a reset whose first edge the
synchronizer misses reaches the ready and valid registers only after the port
has risen: ``axil_rvalid`` or ``axil_bvalid`` of a response that the master
held over the reset was still high at the first ``clk_axil`` edge after the
release, and a ready offered just before the reset completed a handshake that
the port then cleared, so the read was never answered. Seen by the first
synchronizer stage on one edge only, the same reset also ended the core's view
of the host reset one ``clk_core`` cycle before the cleared request reached
the core, which then served the last transfer again (``THRESHOLD``, ``CTRL``,
``WINDOW`` and ``HIST_CFG`` read back their last written values after a core
reset, and a cut histogram clear ran a second time).

The minimum low time of ``rst_axil_n`` is now 4 ``clk_axil`` cycles
(specification, section Minimum reset length): one cycle for a missed capture
edge, two for the synchronizer and one for the ready and valid registers, all
of which must pass before the port rises. The RTL is unchanged for these two
faults. The bench's host-port resets last 8 ``clk_core`` cycles and its core
resets 4. Either reset can fall just after a rising edge of its own clock,
which its synchronizer then sees on one edge fewer, as after a missed capture.
The reset sweeps alternate the two forms, random resets draw them, and every
release checks that the port's ready and valid outputs are low (the AXI4-Lite
readies and valids, or ``fde_tready``, ``tlm_tvalid`` and ``alarm``). A bench
built with a core reset of 3 cycles fails that check on a missed-edge pulse
(``reset_core``: "core missed-edge reset of 3 cycles released with fde_tready
1"), so the core's minimum of 4 cycles has no cycle to spare. ``reset_axil`` begins with four probes: a response
held over the reset, a read started at the first edge after the release, the
last write served again after a core reset (four registers), and a histogram
clear cut by the reset. ``+axil_reset_cycles=4`` runs the bench at the former
minimum.

Alarm race
----------

When the telemetry engine took the waiting alarm in the cycle in which a newer
one arrived, the newer alarm replaced the timestamp and stayed pending, and the
message, which reads the timestamp a cycle later, carried the newer one. The
newer alarm left twice and the replaced one never. ``alarm_pending`` now clears
when a new alarm meets the take, so the message leaves once with the newer
timestamp and the replaced alarm is dropped without a count, as the interface
allows and as for summaries. ``events`` ends with the race: snapshots A A B B A
A B (identity bins, then half turns about +x) with telemetry held and two
single-cycle readies, placed a cycle later each trial until the outcome turns
between "2 4 6" and "2 6".

Runs
----

Verilator builds of the top-level bench (``make sim``), RTL with the
behavioural SRAM and clock-gate models, seed 1:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - before the mend
     - after the mend
   * - ``reset_axil``, host-port reset of 4 ``clk_core`` cycles
       (``+axil_reset_cycles=4``)
     - BENCH FAIL, 40 errors (the limit): responses handed over in all 8
       held-response cases, reads lost after a missed-edge reset falling 2
       and 3 cycles after an offer, all four registers replayed, the clear
       run twice
     - not run (the former minimum)
   * - ``reset_axil``, 8 ``clk_core`` cycles
     - not run (the bench before this change held 4)
     - BENCH PASS
   * - ``reset_both``, host-port reset of 4 and 8 ``clk_core`` cycles
     - BENCH FAIL, 40 errors, at 4
     - BENCH PASS, at 8
   * - ``events`` with the telemetry engine before and after the mend
     - BENCH FAIL, 1 error: "race setting 0: the alarm of snapshot 6 (beat
       0x30000000000017a0, timestamp 6048) left 2 times"
     - BENCH PASS: setting 0 gives "2 6", setting -1 "2 4 6"
   * - the other nine runs of the bench
     - BENCH PASS
     - BENCH PASS

Not covered: the event-log path of an access cut by a host-port reset (the
histogram path is).
