Register pairing rebuild
========================

Both levels are rebuilt so that sign-off's register comparison with the RTL
finds a partner for every register. The lane is rebuilt from synthesis with
the flow of commit 1a781c0 on 8 threads. The top is rebuilt on the new lane's
views, with the fixes for its grid, its clock spread and its clock-stage net
names.

Cause and fix
-------------

The lane's ``rtl`` item reported 144 registers different and 17 RTL
registers without a partner, all angle registers of the vectoring CORDICs.
The first angle register of each CORDIC holds one of two constants, and
Yosys's FSM pass took it for a two-state machine and recoded it one-hot under
the register's own name, so the comparison paired the two state bits with the
RTL's constant bits 0 and 1. Synthesis now sets ``fsm_encoding`` to ``none``
on every wire before the first ``synth`` step, so that every register keeps
the encoding written in the RTL. The same setting takes one register out of
each of four top units (fit, registers, telemetry and the top itself), where
small state machines had been recoded as well.

The top's one register miss was ``u_telemetry.beat[0][60]``, loaded from bit
188 of ``summary_copy``. That bit held a constant 1 in a register without a
reset, so synthesis kept no flip-flop for it, while the RTL's register starts
unknown. The telemetry unit now stores only the summary's fields (177 bits)
and adds the message type and the zero fields when the message is loaded, as
it already did for the alarm message.

.. list-table::
   :header-rows: 1

   * - synthesis
     - release 1.0
     - this rebuild
   * - lane flip-flops
     - 18,802
     - 18,792
   * - lane cell area (um2)
     - 19,824.4
     - 19,763.7
   * - top area, SRAMs included, lane excluded (um2)
     - 10,116.8
     - 10,091.7

Other changes that ride on the rebuild:

- Balancing puts its buffers ahead of a unit's clock gate at both levels (the
  top alone did before), so that a gate's clock stays near its registers'.
- The ECO stage and the threshold swap stage share one file for reading the
  constraints and summarizing slack.
- The top's clock stage names each port-side buffer's output net apart from
  the buffer. The swap stage no longer renames nets or extracts again, and
  stops if a net still shares a name with an instance.
- The swap stage now runs at both levels, between the ECO and the GDS and
  views, with a hold margin of 8 ps in the lane and 3 ps at the top.

Lane
----

.. list-table::
   :header-rows: 1

   * - figure
     - "Lane rebuild"
     - this rebuild
   * - placed cells
     - 157,991
     - 157,541
   * - setup WNS at placement (SS)
     - -2.6 ps
     - -0.4 ps
   * - setup WNS after the tree (SS)
     - -5.7 ps
     - -7.9 ps
   * - hold WNS after the tree (FF)
     - +12.5 ps
     - +11.0 ps
   * - hold repair cells at the tree stage
     - 2,188
     - 2,329
   * - setup slack after global-route repair
     - -23.7 ps
     - -8.4 ps
   * - hold buffers at global route
     - 255
     - 267
   * - detailed route (8 threads)
     - 57 min, 0 violations
     - 57 min, 0 violations, 553,638 um
   * - routed, flow extraction (setup SS / hold FF)
     - -5.7 / +10.2 ps
     - +0.2 / +5.3 ps
   * - after the ECO stage
     - +4.6 / +10.1 ps
     - -0.6 / +10.6 ps
   * - after the swap stage
     - (no swap stage)
     - +2.4 / +10.6 ps
   * - mean clk_core insertion at the lane registers, SS / TT / FF
     - 242.7 / 194.8 / 170.5 ps
     - 239.7 / 192.2 / 168.1 ps

The tree balanced the lane's branches within 14.3 ps with 8 buffers. The ECO
stage read hold at FF 2.7 ps under the lane's 8 ps margin and put one hold
buffer in, and its setup repair resized five cells for +5.0 ps on
``u_terms/direction_high[0][20]``. Rerouting the 12 nets they touched took
38 minutes of the router's full passes (peak about 44 GB) and left that
endpoint at -0.6 ps in the final extraction::

                                     before      after
    setup WNS slow (ps)                 0.2       -0.6
      failing endpoints                   0          1
    hold WNS fast (ps)                  5.3       10.6
    cells added 1 (0 BUFx2_ASAP7_75t_L), removed 0, resized 5
    nets routed again 12, router attempts 1, router markers 0

The swap stage, which until now ran at the top only, changes threshold
flavours without touching a wire. On the lane it swapped one cell::

    swap: u_terms/_15111_ AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL for setup at u_terms/direction_high[0][20]$_DFF_P_/D
    swap: timed: setup slow 2.4 ps (0 failing), setup fast 151.7 ps (0 failing), hold slow 33.9 ps (0 failing), hold fast 10.6 ps (0 failing)

The lane's own clock check passes at every corner on the routed lane (SS:
mean insertion 256.4 ps with the port's driving cell, skew 34.4 ps over the
18,792 registers), and the scan shift through both chains passes.

Lane sign-off
-------------

The full ``signoff run`` of the lane (5 threads, commit 1a781c0, the pending
row still in place) read::

    FAIL  rtl          6 of 7 items passed, 866 s
            fail pending/registers: nothing fails under the pending row ptm_lane:rtl:registers: remove the row
    SIGNOFF FAIL ptm_lane (not signed off): 26 passed; failed: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The register comparison now pairs every register (164 of 55,036 compare
points, all multiplier products in the derotation, rest on 20,000 random
cycles, as before). Every other check passes, record included, so the
figures of the sign-off table still hold for the rebuilt lane. The row was
removed, and the full run again (8 threads, commit f5369e8) read::

    PASS  rtl          6 of 6 items passed, 1415 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ptm_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release 1.0
     - this rebuild
   * - setup slack at SS
     - +4.572 ps
     - +2.351 ps
   * - hold slack at FF
     - +10.1 ps
     - +10.63 ps
   * - power (sustained workload)
     - 18.33 mW
     - 18.26 mW
   * - static IR drop
     - 0.12%
     - 0.13%
   * - wire length
     - 551,832 um
     - 548,300 um

A clean clone of f5369e8 passed CI's ``.ci/run`` in 15 min 38 s beside that
run.

Top
---

The top was rebuilt on the new lane's views through global routing, on 9
threads. Detailed routing, the ECO, slew and swap stages, the GDS and the
top's sign-off ran later, each in a section below.

Three fixes of the top ride on this build:

- The SRAM grid's M5-to-M8 stacks are held to 8 rows of cuts. Under a whole
  1.6 um M8 strap a stack's M6 landing was 0.054 x 1.574 um, and the deck
  measures M6 width in y (``m6.sized(0,-320nm).sized(0,320nm)``), so every
  landing broke M6.W.2, over all six SRAMs and not only in the windows that
  sign-off samples. Eight rows at 0.08 um leave 0.614 um. The deck's own M5
  to M8 rules, run on the grid alone around each SRAM, went from 192 M6.W.2
  markers to none, with no other rule firing. Every SRAM supply pin keeps its
  M4-M5 cuts, and the V5 to V7 cuts of each stack fall from 20 to 8 rows. IR
  drop is judged again at the top's sign-off.
- clk_axil's branches aim 20 ps ahead of the balancing target, and the
  balancing step is 22 ps. A clk_axil register sits behind 23 to 25
  BUFx4_SL balancing buffers, which keep their delay once routed, while the
  clk_core branches' long double-spaced wires extract at about half the
  capacitance that the tree stage estimates. In release 1.0 routing moved
  the clk_core registers 30 ps earlier at SS and the clk_axil registers only
  9 ps. The balancing buffers also take 20.6 ps a stage as placed by the
  balancing and 21.2 ps once spread, above the 20 ps step, and a chain that
  comes out long is never shortened. The lead of 20 ps is taken from that one
  release's routed shift. The design review (Crossing balance) lists the
  risks of a fixed lead, at FF above all, and what the routed top must show.
- The clock stage's port-side buffers drive nets with names of their own.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this rebuild
   * - placed cells (placement stage)
     - 27,593 (SLVT 13.7%)
     - 28,142 (SLVT 14.3%)
   * - setup / hold WNS at placement
     - +1.7 / -11.0 ps
     - +11.1 / -11.8 ps
   * - balancing target reached within
     - 14.9 ps, 825 buffers
     - 14.9 ps, 735 buffers
   * - setup WNS / TNS after the tree (SS)
     - -31.5 / -54.8 ps
     - -10.6 / -18.1 ps
   * - hold WNS after the tree (FF)
     - -3.0 ps
     - -2.7 ps
   * - hold repair cells after the tree
     - 5,675
     - 5,351
   * - global route: overflow, wire
     - 0, 397,201 um
     - 0, 400,052 um
   * - setup WNS after global-route repair
     - +1.0 ps
     - +0.8 ps
   * - hold buffers at global route
     - 526
     - 503

The project's clock check on the tree stage's database with placement
parasitics puts clk_axil's 98 crossing registers at -18.4 to +1.5 ps from
clk_core's mean of 582.6 ps at SS, -23.2 to -5.3 ps at TT and -29.2 to
-12.5 ps at FF. In release 1.0 the same estimate read +7.0 to +28.8 ps at
SS, which became +27.7 to +49.2 ps once routed. Whether the routed top
meets the 30 ps bound at SS is not known until it is routed. The lane's
registers are +3.5 ps from clk_core's mean at SS and -7.1 ps at FF on the
estimate.

The lane's layout picture (``doc/images/ptm_lane_routed.png``) was drawn
again from the rebuilt lane's final database.

The lane's row of the sign-off table was then renewed from a run with
``--record --only size,power,routing,slack,exceptions,constrained,placement,clocks,ir``
(12 figures written, cell area 22,104 -> 21,796 um2, synthesized cells
155,499 -> 156,355).

Top, detailed route
-------------------

``make gds-ptm`` (12 threads, flow of ed577e0) found every lane stage and
the top's stages up to global routing unchanged, and routed the top from its
global route.

- Detailed route: 0 violations after 2 h 34 min (peak 24.5 GB), 341,411 um
  of wire; as in release 1.0, the last hour went in iterations with a few
  hundred to two violations, on one thread.
- Timing with the flow's extraction, before the ECO stage: setup -11.7 ps at
  SS (6 endpoints, worst ``u_regs/host_read_data[11]``), hold -21.1 ps at FF
  (61 endpoints, worst ``u_buffer.u_sram2/u_ram/wd_in[5]``) and -6.1 ps at SS
  (12 endpoints). In release 1.0 the same point read -63.5 ps on 251
  endpoints and -22.4 ps on 353.

The project's clock check on the routed database before the ECO stage
(``6_routed.odb`` with its extraction) passes at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_core registers (min / mean / max)
     - clk_axil crossing registers from clk_core's mean
     - lane registers from clk_core's mean
   * - SS
     - 522.2 / 560.3 / 591.9 ps
     - -4.4 to +14.2 ps
     - +9.7 ps
   * - TT
     - 405.3 / 439.9 / 464.7 ps
     - -14.9 to +0.5 ps
     - +0.9 ps
   * - FF
     - 341.7 / 376.1 / 401.7 ps
     - -23.7 to -8.7 ps
     - -4.5 ps

Against the tree stage's estimate, routing moved clk_core's mean 22.3 ps
earlier at SS (582.6 to 560.3 ps) and clk_axil's mean 9.7 ps earlier (579.3
to 569.6 ps), so the crossing registers moved 12.6 ps later relative to
clk_core; in release 1.0 the same shift was about 21 ps. At FF the shift was
5.1 ps (clk_core 385.7 to 376.1 ps, clk_axil 368.2 to 363.7 ps) and at TT
7.4 ps. The 20 ps lead therefore left the crossing registers 15.8 ps inside
the 30 ps bound at SS and 6.3 ps inside it at FF.

Top, ECO stage
--------------

First run, flow of ed577e0 (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage (12 threads) read the routed database and repaired it on the
flow's estimate: 3 cells resized for setup (-11.7 to +11.0 ps at SS), hold
repaired to +10.0 ps at FF, 703 cells new, resized or moved, 1,406 nets to
route again. Release 1.0's ECO stage rerouted 2,403 nets in one attempt.

- The incremental detailed route left 1,834 and then 926 router markers
  after its first two passes (21.5 minutes), then stopped with DRT-1231 (a
  pin without access point) on ``u_telemetry/skid_data[1]$_DFF_P_/SE``, a
  flop that the ECO neither moved nor resized and whose neighbours in its
  row were all kept. A probe that repeats the stage's steps on the same
  database stops at the same pin at the same point, so the failure repeats.
- The stage's fallback then routed every signal net again from its guides.
  Its passes left 14,859, 3,330, 2,696, 1,152, 977, 984, 955, 949 and 930
  markers; from the fifth pass on it no longer converged, running on about
  one thread, and it was stopped after 1 h 45 min. Its last markers were 312
  M1 and 503 M2 metal spacing, 66 M2 shorts, 21 M2 end-of-line keep-outs and
  a few on M3 to M5: the same classes, in nearly the same numbers, as the
  incremental route's 926 markers before its error. The markers therefore do
  not come from the wires that the incremental route kept; M1 carries no
  routed wire, so the 312 M1 markers sit at cell pins or the vias onto
  them.
- None of the 703 cells that the ECO added, resized or moved lies within 1 um
  of a macro.
- A second probe stopped the same steps after the incremental route's second
  pass and wrote its 926 markers: 825 metal spacing (592 on M2, 312 on M1),
  72 shorts and 24 end-of-line keep-outs; 596 involve VDD or VSS, and 573 a
  clock net, most of them the tracker's gated clock roots
  (``clknet_0_u_tracker/...``). They lie on 538 nets, of which 454 have no
  new or moved cell, and the densest 20 um tile (x 60 to 80 um, y 0 to
  20 um) holds 238. So most markers sit on wires and cells that the ECO did
  not change, on a database that the detailed route had left with none.
  Cause not found. The next step is to count the markers of the unchanged
  routed database in a session of its own: markers there would put the
  cause in how a new session reads the routed database (the clock nets'
  non-default spacing against the rails, for example), none would put it in
  the ECO's edits. This OpenROAD has no ``check_drc``, and a
  ``detailed_route`` on the routed database began track assignment, that
  is, routing again, so it was stopped; the count needs another way.

Cause of the markers
~~~~~~~~~~~~~~~~~~~~

The clock tree stage gives the root nets of each clock tree the tree
builder's non-default rule: 306 nets at the top (the gated clocks, their
first buffers' outputs, and nets such as ``clk_core``, ``clk_axil`` and
``fit_clk``), with
twice the default spacing on M1 to M9 (36 nm on M1 to M3). 812 of the 926
markers named one of these nets, every M1 marker among them. The geometry is
the route stage's own: on ``6_routed.odb``, the gate output ``_1922_`` of
``_3763_`` (ICGx1) reaches its pin with a VIA12 at x 32.733, y 249.525 um,
whose M1 enclosure ends 18 nm above the VSS rail, which is the default
spacing but half the rule's. The route stage's router had left these wires
with no violation; read back in the ECO's session, the same vias are marked.

A probe repeated the ECO stage's steps with the rule cleared on those nets
just before routing: 940 and 108 markers after the first two passes, against
1,834 and 926 with the rule. The rule guides the router only: the wires that
the route stage drew with it stay as drawn, the sign-off DRC judges the
layout against the kit's own rules, and a clock net that the router rips up
is routed again with the default spacing.

The probe then stopped at its third pass with DRT-1231 on the same pin,
``u_telemetry/skid_data[1]$_DFF_P_/SE``, the scan-enable pin of a flop that
the ECO did not move and whose net it did not change. In the ECO's
placement the flop's right-hand neighbour was a new hold buffer
(``u_telemetry/hold8366``, abutting at x 66.096 um, where a decap filler had
stood). The router chooses a cell's access points together with the cells
that abut it in its row, so the ECO's stage now legalizes its new and resized
cells one site clear of every other cell, and takes the gap off again before
fill.

ECO runs with the fixes
~~~~~~~~~~~~~~~~~~~~~~~

Each run is ``make gds-ptm NUM_CORES=12``; every lane stage and the top's
stages up to the route read "inputs unchanged" in each. The top's ECO stage
runs its own script, ``flow/ptm/eco.tcl``, which wraps the shared one, so the
lane's stamps did not change.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - router markers after each pass
     - result
   * - d00f15e
     - rule cleared, new cells one site clear
     - 920, 90, 80, 1, 1, 0
     - routed; ECO stage 639 s; swap, GDS; sign-off failed electrical only
   * - 2c357db
     - and 9 drivers sized up and one buffer added for slew before
       legalization
     - 1,054, 80, then DRT-1231 on the same scan-enable pin
     - the shared fallback began to route every signal net again; stopped
   * - 835f876
     - and after DRT-1231 that pin's net routed again and the router run
       again (0d23e95 had failed to read the pin's name)
     - 1,054, 80, DRT-1231; 1,164, 171, DRT-1231 on
       ``u_tracker/current_sop[1][12]$_DFFE_PP_/SE``; 1,281, 266, 263, 180,
       then 179 through the 64th pass
     - stopped; 179 markers, 120 of them M2 shorts, many on scan-enable nets
   * - e74efd9
     - back to the code of d00f15e
     - 920, 90, 80, 1, 1, 0
     - routed, the same as d00f15e (ECO stage 584 s); swap, GDS, sign-off
       below

The router repeats itself: runs with the same inputs gave the same markers at
every pass. The gap did not keep the router off the scan-enable pin once ten
more cells changed, so it is not known to cure the cause; the scan-enable
nets routed again did not converge either. The third run also ended in an
error after it had routed: the stage's script was edited while it ran, and
OpenROAD reads a script as it goes, so the edited file's later lines ran.

The final ECO stage (e74efd9) read, in its report on the final extraction::

                                 before      after
    setup WNS slow (ps)               -11.7       11.9
      failing endpoints                   6          0
    setup WNS fast (ps)               204.3      190.2
      failing endpoints                   0          0
    hold WNS slow (ps)                 -6.1        9.8
      failing endpoints                  12          0
    hold WNS fast (ps)                -21.1       -2.8
      failing endpoints                  61          1

    setup margin 5 ps, hold margin 10 ps
    cells added 700 (0 BUFx2_ASAP7_75t_L), removed 0, resized 3
    nets routed again 1406, router attempts 1, router markers 0
    antenna violations 0
    ECO run time 584 s

On that database the swap stage slowed three ``u_ingest/write_data`` flops
(SDFHx1 L to R) for hold at the S1 SRAM's write data, FF hold -2.8 to
+3.4 ps, and sped up four cells for slew, leaving two pins over the limit:
``u_tracker/peak_sop[8]$_DFFE_PP_/D`` and ``wire1080/A``. Its slew step
swaps the cell of the pin over the limit, which for an input pin is the load
and not the driver; the step is in the shared ``flow/swap.tcl``, a lane
input, and was left as it is.

The top's sign-off of that database (8 threads, commit e74efd9's flow) read
``SIGNOFF FAIL ptm``: 28 passed; failed electrical and record. rtl, drc and
levels passed with nothing failing under their pending rows, which were
removed. electrical failed on slew at every corner and mode:
``wire1080/A`` 339 ps at SS (334 at TT and FF), at the far end of a 150 um
wire (32 fF) between two BUFx16f repair buffers, and
``u_tracker/peak_sop[8]$_DFFE_PP_/D`` 328 ps at SS, on a 20 fF net that an
INVx1 drives; the limit is 320 ps. record failed only on
``excepted_endpoints`` (2,464 against 2,474 recorded).

Top, slew stage
---------------

A stage of the top's own (``flow/ptm/slew.tcl``) now runs between the ECO
and the swaps, on the ECO's finished database and its final extraction. Each
net with a pin within a margin of the slew limit has its driver sized up
within its threshold flavour; where no size brings the pin under, a buffer
goes on the wire, placed halfway between driver and pin and legalized from
there. Only the changed cells' nets are routed again, with the router's
thread count fixed at 6. A probe of the same steps on the same database
(20 ps margin) routed its 20 nets from 164 markers to none in four passes.

- First run (commit 2a6217f, 20 ps margin): 22 pins within the
  margin; 9 drivers sized up (INVx1 to INVx2, one BUFx6f to BUFx10) and one
  BUFx12f added on ``wire1080``'s wire (legalized at x 56.5 um, the halfway
  point being x 90.6 um); 10 cells, 20 nets, 0 markers. But the sized-up
  ``u_ingest`` inverters drive the S1 SRAM's write data, and hold at FF
  went to -20.2 ps on 6 endpoints; the swap stage left -11.7 ps.
- Second run (commit e4d2ae2): a size is kept only if no check's worst slack
  or failing count gets worse, and the margin is 10 ps. 8 pins within the
  margin; 2 drivers sized up (``u_tracker/_09187_`` and ``_09824_``, INVx1
  to INVx2), ``u_ingest/_1215_`` kept as it was since a larger size made
  timing worse, and the same BUFx12f on ``wire1080``'s wire; 3 cells, 6 nets,
  0 markers after 4 passes, 18 minutes. On the new extraction the swap stage
  read hold at FF -7.6 ps on 3 endpoints and slowed five cells, to +1.0 ps
  with none failing (one endpoint, ``u_buffer.u_sram1/u_ram/wd_in[36]``,
  under its 3 ps margin); setup +12.1 ps at SS; no pin over the slew limit.

Top sign-off
------------

The full ``signoff run signoff/ptm.toml`` (8 threads) on the databases of
the slew stage's second run (flow of e4d2ae2) read::

    SIGNOFF PASS ptm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- slack: setup +12.095 ps at SS, hold +0.979 ps at FF. Hold has under 1 ps
  to spare, at the S1 SRAM's write data.
- electrical passes: no pin over the slew limit.
- ir: 1.199% on VDD and 1.064% on VSS (share 2.0%), worst at the event-log
  SRAM ``u_event_log.u_log_low``.
- power 52.31 mW, with the lane counted at 18.26 mW of its own run.
- rtl, drc and levels pass with no pending row under them.
- The record was renewed with
  ``--record --only size,power,routing,slack,exceptions,constrained,placement,clocks,ir``
  (13 figures; cell area 5,513.37 -> 5,471.39 um2, excepted endpoints 2,474
  -> 2,464, hold 3.036 -> 0.979 ps).

The project's own checks (``make -k -j3 own-checks``) pass on the same
databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock check, SS
     - clk_core mean 561.7 ps; clk_axil crossing -5.8 to +12.7 ps; lane
       registers +8.2 ps
   * - clock check, TT
     - clk_core mean 441.0 ps; crossing -16.1 to -0.5 ps; lane -0.2 ps
   * - clock check, FF
     - clk_core mean 377.1 ps; crossing -24.7 to -9.6 ps; lane -5.5 ps
   * - flat timing, SS
     - setup +2.4 ps, hold +13.4 ps; lane registers +9.6 ps from the top's
   * - flat timing, FF
     - hold +1.0 ps; lane registers -6.0 ps from the top's
   * - power ratio
     - 5.34% (6.373 of 119.434 mW over both levels)
   * - SLVT share
     - 23.0% (lane 24.7%, top 15.6%)
   * - utilization, aspect
     - 47.80%, 1.003
   * - scan shift
     - lane 2 chains, top 8 chains, all pass
   * - four-state reset check
     - passes

Against the routed database before the ECO (section Top, detailed route),
the crossing registers moved by at most 1.5 ps at SS and 1.0 ps at FF, so
the ECO's reroute and the clock nets' cleared rule did not move the clock
balance. The design review (Crossing balance) is answered from these
figures.

The lane's full sign-off was run again on the same tree (commit 575729c,
8 threads, 25 minutes), with every lane stage's inputs unchanged and the
pending file empty: ``SIGNOFF PASS ptm_lane: 27 passed``. ``make handoff``
wrote all 29 views from the final databases; the integration guide's
measured figures are still those of release 1.0's hand-off.

The top's layout picture (``doc/images/ptm_routed.png``) was drawn again
from the final database. The slew stage's buffer on ``wire1080``'s wire was
legalized 34 um west of the halfway point, which lies under the lane macro.
