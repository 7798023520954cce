Lane placement
==============

The lane was synthesized again at commit fcb26b3 (lane RTL with the
narrower half-angle vectoring) and placed with full repair. Synthesis gave
155,499 cells and 19,654 um2, and the outline is unchanged at 239.8 x 128.0
um.

Report lines (placement stage)::

    placed cells 157122
    SLVT cells 38043 (24.2%)
    setup WNS slow 0.9 ps
    hold WNS fast 15.0 ps
    hold WNS slow 40.5 ps
    setup TNS slow 0.0 ps
    Design area 21341 um^2 71% utilization.
    Total          5360049        935674           17.46%             0 /  0 /  0

Setup is met at SS at placement, with 5% derates and 28 ps of uncertainty,
and hold at FF carries the 15 ps margin that the flow requires. Global
routing on M2 to M6 has no overflow, and M2 carries the most demand.

The floorplan check passed every item on this database:

- utilization of 70.7% of the lane core
- every pin on the south edge
- two chains of 9,401 scan flip-flops on clk_core, ending at scan_out[0] and
  scan_out[1]
- the test enables of all nine clock gates on scan_en
- signals through M6 and the supply grid on M1, M2, M3, M5, M6 and M7

Clock tree, routing and extraction were not run, so the slack rests on ideal
clocks and placement parasitics.
