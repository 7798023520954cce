Lane trial placement
====================

The first placement of ``ptm_lane`` ran on the lane RTL as it stood at
15:17 on 2026-12-23, with ORFS synthesis (speed script at 750 ps, LVT, RVT
and SLVT, Kogge-Stone carries) and the project's floorplan, grid, scan and
placement stages. Repair at placement covered a fifth of the failing
endpoints, to bound its time.

Synthesis gave 154,982 cells and 19,545 um2, with 18,216 flip-flops, against
the first estimate of 22,000 cells for a lane (Levels and sizes in the
specification). A 50 um strip as in that estimate would be about 640 um wide,
so the outline was derived from the top instead. It measures 239.8 x 128.0 um
and is 65.4% full at synthesis.

Report lines (placement stage)::

    placed cells 157215
    SLVT cells 40693 (25.9%)
    setup WNS slow -48.2 ps
    hold WNS fast 14.8 ps
    setup TNS slow -632.8 ps
    Total          5327758        930564           17.46%             0 /  0 /  0

The worst path runs from the lane's axis delay line through the 16 x 8 signed
product of the unwrap terms (``u_terms/rotation_low``). It has about 30 logic
levels and arrives at 932 ps against 884 ps required.

In the placed database 36,432 supply pins of scan flip-flops and 2,600 of tie
cells and repair buffers were on no net, because the stage did not run
``global_connect`` after swapping and adding cells.

In the flow of the next run, placement repairs every failing endpoint
(REPAIR_TNS_PCT 100), and ``global_connect`` runs after placement and after
the CI's global placement. The CI stage fails on any supply pin that is off
its net.

.. list-table::
   :header-rows: 1

   * - figure
     - trial
     - next run
   * - setup WNS at SS
     - -48.2 ps
     - +0.9 ps
   * - setup TNS at SS
     - -632.8 ps
     - 0.0 ps
   * - unconnected supply pins
     - 40,974
     - 0

Clock tree, routing and extraction were not run, and hold is judged with
ideal clocks.
