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

The ECO stage then resized or moved 1,207 cells and routed 2,403 nets again.
Its router left 2,836, 1,108 and 1,041 markers after its first three passes,
about 20 minutes a pass, when this record was written, so the ECO's result, the top's GDS, its
sign-off and the own checks are not in this record.
