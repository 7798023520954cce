Top routing
===========

The top was built from synthesis to GDS with the flow of commit 6254d26 on
the lane's early views, which were written from the lane's clock-tree stage
(FLOW_LANE_VIEWS points at them), because the routed lane was not yet
available. The top's GDS takes in the routed lane's GDS, and the full
sign-off ran against the routed lane's views. The top was therefore built for
views that differ a little from those it is judged with.

Clock tree
----------

Earlier trees showed what the balancing step must respect:

- With the SRAMs disconnected and hung on the nearest register leaf, the
  histogram SRAM's clock pin sat 90 um from its leaf buffer and was clocked
  184 ps after its registers at FF (hold -172 ps at its write data).
- With macro insertion delays off, the lane's gate (ICGx1) drove the lane's
  27 fF clock pin with 335 ps of slew and 149 ps of delay, and lifting the
  register tree to the lane also lifted the gated branches below it, which
  the builder had hung on register leaves.

In the tree that was kept, the builder balances the register tree to the
lane's recorded insertion, the lane's gate is upsized to ICGx4, and only the
SRAM clock pins and the port of clk_axil are delayed with buffers (89 in
all)::

    round 4 root:clk_axil                                  578.9 ps,    4.4 ps early
    round 4 root:clk_core                                  581.3 ps,    2.0 ps early
    round 4 sram:u_buffer.u_sram1/u_ram                    580.7 ps,    2.6 ps early
    round 4 u_lane0_gate.u_icg                             583.3 ps,    0.0 ps early

The insertion is high (about 580 ps at SS), because the builder matches the
lane's internal insertion. Hold repair after the tree needed 10,936 buffers,
which is over its default cap of 20% of the cells. Most of them are on scan
shift links and on SRAM inputs that need 50 ps of hold.

Routing
-------

Global routing on M2 to M7 had no overflow (14% of the resources used).
Detailed routing took 71 minutes and ended with no violation and no antenna
violation. The routed top holds 45,912 cells besides fill (7 macros, 13,662
repair buffers, 1,082 clock buffers, 123 clock gates, 7,044 flip-flops).

Sign-off and project checks
---------------------------

Against the routed lane's views, the full sign-off and the project's checks
read as follows:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func SS
     - -5.1 ps, 3 endpoints (u_axil.host_address to u_regs.host_read_data)
   * - hold, func FF
     - -22.0 ps, 268 endpoints (ingest write data into the S2 SRAM)
   * - clock-pin slew at TT
     - 64.2 ps at one pin (u_deal/staged[375]), limit 60
   * - port registers from the mean (own check, SS)
     - +31.8 ps worst, limit 30
   * - clk_axil at the crossing registers (own check, SS)
     - +39.1 ps against clk_core's mean
   * - lane registers against the top's (flat timing)
     - -34.7 ps at SS, -11.7 ps at FF, bound 20 ps
   * - idle power over full load, both levels (own check)
     - 4.76% (5.5 of 116.3 mW)
   * - static IR drop, own check
     - 3.60% on VDD at the lane's M7 pin, 1.02% at the worst cell, share 2.0%
   * - utilization, aspect, SLVT share (own checks)
     - 47.80% at the floorplan, 1.003:1, 20.0% over both levels

The verdict of the full run is SIGNOFF FAIL with 20 checks passed, lvs, ir,
power, equiv, gatesim, mutants, coverage, electrical and routing among them.
Besides slack and clocks, the following items failed:

- rtl, where 33 registers of the two-dimensional u_tracker.window_speed array
  were reported different.
- drc, with 1,981 V6 spacing and 36 M6 width markers in the 136 of 676
  windows the deck ran on. They are clustered near (191, 51) um over the top
  edge of the event-log SRAM u_log_high. They probably come from the SRAM
  grid's M5-to-M8 via stacks, which have no V6 cut pitch, but this is not
  confirmed.
- levels, which carries the lane's verdict.
- record, because the sign-off record had no row for the top at the time.
- macros, because the layout was made with the early lane LEF, whose
  obstructions differ from the routed lane's.
- structure and crossings, which failed before the configuration named the
  related clocks and the empty chains. A rerun of those two groups passes.

The goal of 256 cycles a snapshot remains open with one lane.

The lane is tapped against its clock-tree-stage insertion (251.6 ps at SS),
which is 26 ps more than the routed lane's (225.7 ps). The lane's registers
therefore see the clock about 35 ps before the top's at SS.

Fix
---

The fix is a rebuild of the top from floorplan on the routed lane's views,
which clears the macros item and moves the lane tap by the 26 ps, followed by
an ECO on the routed database that repairs hold at FF on the SRAM inputs and
the last setup paths. The rebuild is recorded in "Top rebuild".
