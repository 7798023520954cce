Top rebuild
===========

The top was rebuilt from its floorplan on the routed lane's views, written from
the lane's database after its ECO stage (mean ``clk_core`` insertion at the
lane's registers 242.7 ps at SS, 170.5 ps at FF). Every stage ran on 8 threads
up to global routing and on 12 from detailed routing on.

Placement
---------

Placement met setup with ideal clocks (+1.7 ps at SS) at 70% utilization of
the placeable area, with a hold estimate of -11.0 ps at FF that the tree
stage repairs.

Clock tree
----------

The first tree, with the unit gates driven from a BUFx16f beside each clock
port (see "Top clock tree trials"), stopped in the lane's step: repair of the
gate wires had put a repeater between the lane's gate and the lane's pin, so
the pin was no longer on the gate's net. The gate is now placed beside the
pin before those wires are repeated, and the pin is put back on the gate's
own net if repair came between them.

The second tree balanced every branch to about 600 ps at SS within 19.0 ps,
but setup at the tree stage read -252.3 ps (TNS -499.4 ps). Balancing had put
its delay behind each gate: the gates sat at about 50 to 130 ps while their
enables are launched at the full insertion, so the gating checks lost most of
the insertion::

    Startpoint: tlm_tready (input port clocked by clk_core)
    Endpoint: u_telemetry/_2932_ (rising clock gating-check end-point clocked by clk_core)
      631.58  clock network delay (propagated), launch
       83.25  clock network delay (propagated), capture at the gate
     -252.30  slack (VIOLATED)

    Startpoint: u_reset.core_stage$_DFF_P_ (clocked by clk_axil)
    Endpoint: u_lane0_gate.u_icg (rising clock gating-check end-point clocked by clk_core)
      662.75  clock network delay (propagated), launch
       52.10  clock network delay (propagated), capture at the gate
     -226.44  slack (VIOLATED)

At the top, balancing now puts its buffers ahead of each gate that has no
other gate below it (``CTS_BALANCE_AHEAD_OF_GATES``), so that a gate is
clocked one subtree ahead of its registers. The lane keeps its delay behind
its gates, as it was built. With that change the third tree read:

.. list-table::
   :header-rows: 1

   * - figure (tree stage, SS, placement parasitics)
     - earlier top ("Top routing")
     - second tree
     - third tree
   * - target of the balancing
     - about 580 ps
     - 599.6 ps
     - 599.6 ps
   * - balanced within
     - 4.4 ps
     - 19.0 ps
     - 14.9 ps
   * - balancing buffers
     - 89
     - 822
     - 825
   * - hold repair cells after the tree
     - 10,936
     - 5,796
     - 5,675
   * - setup WNS / TNS
     -
     - -252.3 / -499.4 ps
     - -31.5 / -54.8 ps

The target is set by the fit's nested gates, as in the trials: the fit sits in
the south-east corner, about 300 um of wire from the clock port on the north
edge, and its gate's branch runs through seven repeaters before its own tree
and the inferred gates' trees below it. The lane's own insertion (242.7 ps) is
not what sets the target. The remaining setup misses after the tree all start
at ``u_reset.core_stage``, the synchronized core reset, whose net fans out to
every gate's enable; global-route repair took them up.

Global routing
--------------

No overflow (14.4% of the resources on M2 to M7, 397,201 um of wire). Repair
on global-route parasitics left setup at +1.0 ps at SS, and took hold at FF
from -18.1 ps on 518 endpoints to its 10 ps margin with 526 buffers.

Detailed routing
----------------

Detailed routing on 12 threads took 2 h 23 min (peak 25.8 GB), part of it
beside a CI run, and ended with no violation. On the routed database, with the
final report's extraction, the ECO stage read::

    6_routed timed: setup slow -63.5 ps (251 failing), setup fast 199.3 ps (0 failing),
                    hold slow -3.3 ps (3 failing), hold fast -22.4 ps (353 failing)

Setup at SS had read +1.0 ps after global-route repair. The failing endpoints
are the enables of clock gates in ``u_tracker`` and ``u_regs`` (worst
``u_tracker/_15673_/ENA``, -63.5 ps) and registers of ``u_regs`` and
``u_tracker`` (137 and 106 endpoints), all behind the synchronized core
reset ``u_reset.core_stage``, whose net reaches every unit's gate enable over
long wires. Hold at FF misses on the telemetry beat registers (138
endpoints) and on the S2 and S1 SRAMs' write data (120 and 62), as in the
earlier top.

ECO stage
---------

The ECO stage (12 threads) sized 14 cells for setup and inserted 1,193 hold
buffers at both corners with its 10 ps hold margin. Legalizing them around the
locked cells moved 1,207 cells, so 2,403 nets were routed again. The router
left 2,760, 1,108, 1,041, 44, 2, 2 and 1 markers after its passes and ended
with none; the stage took 105 minutes (peak 25.8 GB). A first attempt was stopped in
its fifth pass, and the stage was run again unchanged. Its report
(``6_eco.rpt``), timed on the final report's extraction::

                                 before      after
    setup WNS slow (ps)               -63.5        6.3
      failing endpoints                 251          0
    setup WNS fast (ps)               199.3      185.2
    hold WNS slow (ps)                 -3.3       11.6
      failing endpoints                   3          0
    hold WNS fast (ps)                -22.4       -5.1
      failing endpoints                 353          4

    setup margin 5 ps, hold margin 10 ps
    cells added 1193 (0 BUFx2_ASAP7_75t_L), removed 0, resized 14
    nets routed again 2403, router attempts 1, router markers 0
    antenna violations 0

The parenthesis counts the delay cells put in front of misses that hold repair
left (none were needed).

Net names and threshold swaps
-----------------------------

A first sign-off of that database failed to read its netlist. The clock stage
gives each port-side buffer and its output net the same name
(``clock_gates_0`` and ``clock_gates_1`` at the clock ports, ``clock_sram_0``
to ``clock_sram_5`` at the SRAMs), which Verilog and SPEF can't tell apart: the
netlist checks (structure, crossings, equiv, rtl, gatesim, power, ir) stopped
in Yosys, and the eight nets had no parasitics in the flow's extraction or in
sign-off's. With their wires counted, the SRAM clocks arrive later and the
S0 and S1 SRAMs' write data missed hold by 4.6 ps at FF.

A swap stage after the ECO, for the top only, renames those nets, extracts the
database again in a session of its own, and changes cells between threshold
flavours, which keeps every footprint and wire. It slowed 18 cells on hold
misses below a 3 ps margin (17 write-data flip-flops of ``u_ingest`` and one
buffer, LVT to RVT), sped up one buffer on a setup miss (``hold9306``, RVT to
LVT), and one inverter over the slew limit (``u_ingest/_1218_``, RVT to LVT).
Every swap is taken back if the other check of the cell's output falls below
its margin, and the stage stops before writing if any corner ends worse than
before. Its report (``6_swap.rpt``)::

    before: setup slow -1.2 ps, setup fast 177.5 ps, hold slow 8.3 ps, hold fast -4.6 ps
    after:  setup slow 7.7 ps, setup fast 177.5 ps, hold slow 8.3 ps, hold fast 3.0 ps

OpenROAD's incremental timing read setup at SS as -736 ps right after the slew
swap, and as +7.7 ps once arrivals were computed afresh, the same as a new
session with the same cells. The stage recomputes arrivals after each slew
swap and before its final figures.

The cause of the shared names is in the top's clock-stage hook, which is left
as it is until the top's tree is built again. Renaming there changes the
clock stage and would take the top through routing and its ECO again.

Sign-off and project checks
---------------------------

The full sign-off of the top after the swap stage (12 threads, about
25 minutes) read::

    SIGNOFF FAIL ptm (not signed off): 26 passed; failed: record; open: rtl, drc, levels

Slack (setup +7.7 ps at SS, hold +3.0 ps at FF), clocks, electrical,
parasitics, macros, lvs, ir, power, gatesim, equiv, structure and crossings
pass. The record failed on figures that had moved with the rebuild, and a run
with ``--record`` renewed them. The open items are:

- rtl: one register, ``u_telemetry.beat[0][60]``, whose next state reads the
  constant bit 188 of ``summary_copy``. That register has no reset and only
  ever loads a 1, so synthesis keeps none, and the comparison starts from a
  state where the RTL's copy is 0 (33 registers in the earlier top).
- drc: 39 M6 maximum-width markers over the event-log SRAM, 2.7 um apart like
  the SRAM grid's M5 straps, probably the M6 landings of its M5-to-M8 via
  stacks. The V6 spacing markers at the same place are gone.
- levels: the lane's own verdict, open on its rtl item.

The project's checks on the same databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing at SS
     - setup +4.6 ps, hold +8.3 ps, lane registers +6.9 ps from the top's
   * - flat timing at FF
     - hold +1.5 ps, lane registers -7.4 ps from the top's
   * - clock tree, lane registers against the top's mean
     - +5.6 ps at SS, -2.1 ps at TT, -6.8 ps at FF (bound 20 ps)
   * - clock tree, ``clk_axil`` crossing registers against ``clk_core``'s mean
     - up to +49.2 ps at SS (16 of 98 beyond 30 ps, fails), +29.0 ps at TT,
       +15.1 ps at FF
   * - idle over full load, both levels
     - 5.35% (6.4 of 119.8 mW)
   * - SLVT share
     - 23.1% over both levels (lane 25.0%, top 15.0%)
   * - scan shift
     - 8 chains of the top and 2 of the lane pass
   * - four-state reset check
     - passes

Against the earlier top ("Top routing"), the lane's registers moved from
34.7 ps before the top's to within 7.4 ps at every corner, and the clock-pin
slew, macros and V6 spacing items no longer fail. The ``clk_axil`` spread at
SS grew from 39.1 to 49.2 ps.
