Top clock structure
===================

Release 1.1's top clocked its gates from a buffer beside the ``clk_core`` port
over repeaters that the repair step chose, and hung the gates that synthesis
inferred inside the fit and the tracker on a tree of their own below the unit's
gate, padded to the unit's register tree. Its clock-tree stage balanced every
branch to 589.5 ps at SS with 735 buffers, and hold repair after the tree added
5,353 cells ("Rebuild from an empty cache", whose databases are release
1.1's). This record has the trials that replaced that
structure with the one in the specification, section Clock tree, and the
rebuild of the top on it.

Trials
------

Each trial ran the top's clock-tree stage (``flow/cts.tcl`` with the top's
hooks as they stood at that trial) on the placed top of release 1.1, whose
placement stage inputs the change leaves as they are, with the lane's routed
views, on 4 to 8 threads. The figures are the balancing report's first round
at SS on placement parasitics, each the mean of the early and the late arrival
of a branch's registers: the target (the latest branch), the registers of the
fit's, the tracker's and the lane's gate, and then the stage's own report
after setup and hold repair. Release 1.1's row is from its own balancing
report, read before the rebuild wrote that report again; its tracker and lane
figures of the first round were not noted.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 8 8 8 8 9 12

   * - trial
     - change
     - target (branch)
     - fit
     - tracker
     - lane
     - balancing buffers
     - hold repair cells
     - what it showed
   * - 1.1
     - release 1.1's clock stage ("Rebuild from an empty cache")
     - 589.5 (fit, inferred)
     - 534.7
     -
     -
     - 735
     - 5,353
     - eight repeaters and 295 ps from the port's buffer to the fit's ICGx1 gate,
       which drove 126 ps of slew
   * - A
     - a trunk of BUFx16f every 100 um from the port's buffer, down and along
       the band; each gate on the nearest trunk buffer; unit gates ICGx4
     - 474.9 (fit, inferred)
     - 419.2
     - 348.3
     - 337.3
     - 573
     - 4,558
     - the run down lay inside the lane's halo, so its first buffer came 192 um
       from the port; the band's buffer drove 13 gates' wires (45 fF, 81 ps)
   * - B
     - as A, without the builder's insertion delay for macros
     - 493.5 (fit, inferred)
     - 402.2
     - 333.3
     - 348.3
     -
     -
     - later, not kept; stopped after balancing
   * - C
     - as A, the run down moved west of the lane's halo; inferred gates of the
       fit and tracker on buffers fed from the unit gate, in groups of 20
     - 469.9 (fit, inferred)
     - 451.4
     - 399.7
     - 338.9
     - 528
     - 4,583
     - the band's first buffer still drove 13 gates (83 ps)
   * - D
     - as C, a buffer every 70 um
     - 468.7 (tracker, inferred)
     - 433.9
     - 416.7
     - 334.4
     - 518
     - 4,403
     - little change; the loads, not the spacing, set the delay
   * - E
     - as C, each unit's gate on its own buffer beside it, fed ahead of the
       nearest trunk buffer
     - 499.5 (tracker, inferred)
     - 460.9
     - 447.4
     - 338.9
     - 525
     - 4,755
     - later: those buffers loaded the trunk's long nets further
   * - F
     - the band's gates in groups no wider than 40 um, each group on a buffer
       at its centre fed from the trunk where it passes
     - 515.2 (tracker, inferred)
     - 457.2
     - 463.2
     - 338.9
     - 580
     - 4,534
     - the SRAMs' buffers had hung on trunk buffers as the nearest "leaf", so
       the run down carried wires to the south-east SRAMs (65.4 fF, 103 ps)
   * - G
     - as F, an SRAM's buffer beside a leaf that drives registers only
     - 426.7 (tracker, inferred)
     - 359.2
     - 374.7
     - 332.4
     - 487
     - 5,038
     - the trunk as planned: about 130 ps at the foot of the run down
   * - H
     - as G, groups no wider than 25 um
     - 419.9 (tracker, inferred)
     - 378.4
     - 367.9
     - 332.4
     - 459
     - 5,052
     - hold cells unchanged by the lower target: repair strings BUFx2 cells,
       2.6 to an endpoint
   * - I
     - as H, hold repair allowed the kit's HB1xp67 to HB4xp67 (RVT, LVT)
     - 419.9 (tracker, inferred)
     - 378.4
     - 367.9
     - 332.4
     - 459
     - 2,267
     - hold cells more than halved; hold at FF -3.5 ps after repair
   * - J
     - as I, inferred gates in groups of 10
     - 415.0 (tracker, inferred)
     - 386.4
     - 381.1
     - 332.4
     - 374
     - 2,239
     - the event log's SRAMs ended 22.5 ps late
   * - K
     - as I, a buffer every 80 um
     - 409.9 (tracker, inferred)
     - 365.2
     - 357.9
     - 332.4
     - 449
     - 2,344
     - the event log's SRAMs ended 27.7 ps late
   * - L
     - as I, a buffer every 80 um and inferred gates in groups of 10
     - 405.0 (tracker, inferred)
     - 373.2
     - 371.1
     - 332.4
     - 367
     - 2,148
     - kept: balanced within 14.9 ps, setup -1.7 ps, hold at FF +4.1 ps

The target is now set by the tracker's largest inferred gate (186 registers
behind a tree of three levels), 405 ps against 589.5 ps, and no longer by a
unit's gate far down the trunk. The lane's branch (332.4 ps, its pin at about
93 ps plus the routed lane's own 239.5 ps) is 73 ps early and is delayed to the
target like every other branch.

Hold repair after the tree was the larger share of the top's hold cells, and
the lower target alone did not change it (trials G and H): before repair, 1,326
endpoints at FF missed the 10 ps margin in trial G against 1,612 in release
1.1, most of them SRAM inputs (413, worst -60.6 ps against the SRAMs' 50 ps
hold time), scan inputs of flip-flops (125, worst -60.1 ps) and registers of
the ingest, telemetry and host port units. With the kit's delay cells allowed,
repair needs fewer than half as many cells.

Two findings of the trials stay as they are:

* The event log's two SRAMs end 20 to 28 ps later than their aim of 15 ps
  ahead of the target in trials J to L. Their buffers are fed from inside the
  port's register tree, which is delayed as a branch of its own in the same
  round, and the balancing can add delay but not take it away.
* Trials I to L leave hold at FF between -12.8 and +4.1 ps after the tree
  stage's repair; global routing repairs again.

Rebuild
-------

The top was rebuilt from its clock-tree stage at 9349e31, on the placed top
and the lane's routed views as in the trials, on 12 threads. Every stage of the
lane and the top's stages up to placement read "inputs unchanged".

Clock tree
~~~~~~~~~~

The stage gave the same figures as trial L: the target 405.0 ps at SS, set by
``u_tracker/_15716_``; balanced within 14.9 ps with 367 buffers; 2,148 hold
repair cells; setup -1.7 ps at SS and hold +4.1 ps at FF after repair, on
placement parasitics. An excerpt of its balancing report, first round and
last::

    round 1 root:clk_axil                                  112.0 ps,  293.0 ps early
    round 1 root:clk_core                                  270.1 ps,  134.9 ps early
    round 1 u_unwrap_gate.u_icg                            314.6 ps,   90.5 ps early
    round 1 u_lane0_gate.u_icg                             332.4 ps,   72.6 ps early
    round 1 u_tracker_gate.u_icg                           371.1 ps,   33.9 ps early
    round 1 u_fit_gate.u_icg                               373.2 ps,   31.8 ps early
    round 1 u_tracker/_15716_                              405.0 ps,    0.0 ps early
    round 4 u_lane0_gate.u_icg                             393.4 ps,   11.6 ps early
    balanced within 14.9 ps with 367 buffers

Global routing
~~~~~~~~~~~~~~

No overflow (14.3% of the resources on M2 to M7, 391,955 um of wire, against
400,094 um for release 1.1 in "Rebuild from an empty cache"). Repair on
global-route parasitics took setup at SS to +0.4 ps with 4 cells resized, and
hold at FF to its 10 ps margin with 188 buffers (625 for release 1.1).

Detailed routing
~~~~~~~~~~~~~~~~

Detailed routing on 12 threads took 2 h 30 min (peak 25.3 GB) and ended with no
violation. Its passes left 9,311, 2,068, 1,449, 122, 38, 13, 9, 9 and 0 markers;
the last ones sat in a patch of about 6 by 6 um at (69 to 76, 14 to 20) um in
the tracker, where 18 of the tracker's inferred gates and 52 BUFx16f cells of
their own trees stand together, with the trees' root nets on the builder's
double spacing.

ECO stage
~~~~~~~~~

On the routed database, with the final report's extraction, the ECO stage read
setup -17.2 ps at SS (2 failing) and hold -11.1 ps at FF (22 failing), against
+5.9 ps (0) and -16.7 ps (57) on release 1.1's routed database ("Rebuild from
an empty cache") and -63.5 ps (251) and -22.4 ps (353) in "Top rebuild". The input ports' hold lead,
now computed in the stage, came out below zero, so the ports kept the
constraints' reference::

    eco: clk_core at FF: reference u_fit/theta[9]$_DFFE_PP_/CLK 245.6 ps; flat mean 248.6 ps
         over 6854 top registers at 245.5 ps and lane registers 18792 at u_lane0/clk_core
         81.7 ps + 168.0 ps; lead -3.0 ps

The lane's registers now reach their clock at 249.7 ps at FF, 4.2 ps after the
top's mean, where in release 1.1 they came 10.8 ps ahead of it. The stage's hold repair
found 263 endpoints and inserted 134 hold buffers (281 cells added in all), and
setup repair resized 4 cells. Its incremental route stopped on a pin without an
access point (``u_tracker/window_speed[37][15]$_DFFE_PP_/SE``), and the stage
then routed every signal net again, which ended with no marker after passes of
7,699, 1,211, 891, 26, 4, 4 and 0. The stage took 27 minutes. Its report
(``6_eco.rpt``), timed on the final report's extraction::

                                 before      after
    setup WNS slow (ps)               -17.2       18.7
      failing endpoints                   2          0
    setup WNS fast (ps)               208.7      206.8
    hold WNS slow (ps)                 -6.6       15.6
      failing endpoints                   4          0
    hold WNS fast (ps)                -11.1       -5.5
      failing endpoints                  22         34

    setup margin 5 ps, hold margin 10 ps
    cells added 281 (0 BUFx2_ASAP7_75t_L), removed 0, resized 4
    nets routed again 32532, router attempts 2, router markers 0

Rerouting every net moved hold at FF from the repair's +10 ps margin to -5.5 ps
on 34 endpoints; the swap stage slows cells on hold misses below its 3 ps
margin.

Slew and swap stages
~~~~~~~~~~~~~~~~~~~~

The slew stage found 11 pins within 10 ps of the 320 ps slew limit, all but
one on outputs of ``u_ingest`` cells. It sized up 3 drivers and added one
buffer, and left 7 pins within 10 ps of the limit: sizing up ``u_ingest/_1214_``,
``_1241_``, ``_1245_`` and four more would have made timing worse. Its route of
8 nets ended with no marker; the stage took 25 minutes. The swap stage then
slowed 103 cells on hold misses below its 3 ps margin and sped up 2 cells for
slew (``6_swap.rpt``)::

    before: setup slow 18.8 ps (0 failing), setup fast 205.7 ps (0 failing), hold slow 16.7 ps (0 failing), hold fast -4.9 ps (25 failing)
    after:  setup slow 18.9 ps (0 failing), setup fast 205.7 ps (0 failing), hold slow 16.7 ps (0 failing), hold fast 1.7 ps (0 failing)
    cells sped up for slew 2, pins left over their limit 3: u_ingest/_1214_/Y, u_ingest/_1241_/Y, u_ingest/_1245_/Y

Three output pins of ``u_ingest`` stay over the slew limit in the flow's own
timing. The layout after the swap stage:

.. image:: ../doc/images/ptm_routed_clock_structure.png
   :width: 480
   :alt: Routed ptm after the clock-structure rebuild: the lane at the north-east, the snapshot SRAMs in the west column, the log and histogram SRAMs at the south-east, cells coloured by unit

Against release 1.1
~~~~~~~~~~~~~~~~~~~

The project's own checks ran on the rebuilt top and the lane's carried-over
databases (``make layout-checks power-ratio scan-shift-ptm
gate-check-netlist``), with the same scripts, corners and windows as for
release 1.1. Release 1.1's figures are those of its databases: the own clock
and power checks were run on them again from copies kept before the rebuild
(the power check read the same 5.637 and 9.479 mW as its record), the rest is
from "Rebuild from an empty cache".

.. list-table::
   :header-rows: 1
   :widths: 40 25 25 10

   * - figure (target)
     - release 1.1
     - rebuilt top
     - target
   * - ``clk_core`` mean insertion at SS, own clock check (at most 400 ps)
     - 566.9 ps (min 524.7, max 593.7)
     - 371.8 ps (min 335.2, max 429.2)
     - met
   * - ``clk_core`` at TT and FF
     - 446.1 and 382.2 ps
     - 291.4 and 249.2 ps
     -
   * - ``clk_core`` skew at SS, TT, FF (earliest to latest register)
     - 69.1, 67.2, 67.8 ps
     - 94.0, 84.4, 80.4 ps
     - worse
   * - lane registers against the top's mean, SS (within 20 ps)
     - +3.1 ps
     - +5.9 ps
     - met
   * - ``clk_axil`` crossing registers against ``clk_core``'s mean, SS and FF (within 30 ps)
     - -10.1 to +8.0 ps at SS
     - +5.2 to +11.0 ps at SS, -9.9 to -5.8 ps at FF
     - met
   * - hold buffers at the tree, global routing and ECO stages (at most 3,200)
     - 5,353 + 625 + 438 = 6,416
     - 2,148 + 188 + 134 = 2,470
     - met
   * - balancing buffers (fewer than 735)
     - 735
     - 367
     - met
   * - the top's idle standard-cell power, own power check, TT
     - 5.637 mW, of it the tree 3.412 mW
     - 4.781 mW, of it the tree 2.558 mW
     - met
   * - the top's full-load standard-cell power (not above 1.1's)
     - 9.479 mW, of it the tree 4.227 mW
     - 8.154 mW, of it the tree 3.203 mW
     - met
   * - idle over full load, both levels (at most 14%)
     - 5.33% (6.372 of 119.461 mW)
     - 4.67% (5.517 of 118.136 mW)
     - met
   * - the top's logic cells, own share check
     - 36,585 (8,830 LVT, 22,077 RVT, 5,678 SLVT)
     - 31,933 (8,737 LVT, 18,035 RVT, 5,161 SLVT)
     -
   * - the top's SLVT share
     - 15.5%
     - 16.2%
     - at most 35%
   * - the top's cell area in the layout
     - 5,482.3 um2
     - 5,185.2 um2
     -
   * - outline, utilization at the floorplan
     - 254.016 x 254.880 um, 47.80%
     - the same
     - unchanged
   * - flat timing at SS: setup, hold
     - +0.7 ps, +14.7 ps
     - +0.7 ps, +19.0 ps
     - passes
   * - flat timing at FF: hold
     - +3.4 ps
     - +1.7 ps
     - passes
   * - scan shift of the top's 8 chains, clock-gate check on both netlists
     - pass
     - pass
     - passes

The skew grew because the deepest branch, the tracker's largest inferred gate,
stands 57 ps above the mean at SS and the balancing step brings each branch's
mean, not its extremes, to the target; no check bounds it.

Sign-off
~~~~~~~~

The full sign-off of the rebuilt top (``signoff run signoff/ptm.toml -j 9``,
36 minutes), with the lane's sign-off of its unchanged databases from the
same cache, read::

    SIGNOFF FAIL ptm (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults
    fail slew/func/SS: 3 pins over; worst u_ingest/_1214_/Y 0.3313 ns (at most 0.32), u_ingest/_1241_/Y 0.3257 ns (at most 0.32)

Slack, clocks, drc, lvs, ir, power, gatesim, equiv, rtl, macros and the rest
pass. The record fails on figures that moved with the rebuild, as after "Top
rebuild"; it is renewed with ``--record`` by the run that signs the top off,
not by this one. Sign-off's figures against those of release 1.1's release
run (record "Release 1.1"), on 1.1's databases:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - rebuilt top
   * - setup at SS, hold at FF
     - +7.756 ps, +3.375 ps
     - +18.873 ps, +1.663 ps
   * - clock skew, port skew
     - 69.1 ps, 33.5 ps
     - 94.0 ps, 29.1 ps
   * - power (macros included), of it the clock tree
     - 52.318 mW, 3.625 mW
     - 51.339 mW, 2.727 mW
   * - static IR drop
     - 1.199%
     - 1.199%
   * - wire, cell area, placed cells
     - 342,326 um, 5,482.3 um2, 36,585
     - 335,603 um, 5,185.2 um2, 31,933

The electrical failure is the open item of this rebuild: the three pins need
a driver, a buffer or a split of their loads in a scripted step on the routed
database, and the top signed off again.

