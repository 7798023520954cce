Lane rebuild
============

The lane was rebuilt from synthesis with every lane change of the closure
work in one run: flip-flops named a word a register, the clock pin moved next
to the top's clock port, an SLVT tree with smaller leaf clusters, scan chains
restitched leaf by leaf after the tree, and hold repaired only once the tree is
built. The RTL is the frozen RTL. The flow is that of commit 2e8d17c, with
8 threads from placement on.

Synthesis
---------

The sign-off's register comparison with the RTL had found no partner for 4,336
RTL registers, most of them in two-dimensional arrays such as ``flag_delay``.
Synthesis widened each shift register of words into one memory, so its flops
took the first word's name (``flag_delay[0][100]`` for ``flag_delay[1][0]``).
The arrays are now mapped a word a register before anything widens them, and
the flops keep the RTL's names (``window_speed[63][...]`` at the top as well).
The synthesized area rose from 19,654 to 19,824 um2 (0.9%). The outline stays
at the frozen area's 173.232 x 189.270 um, which the floorplan now takes from
its settings, at 61.9% utilization.

Placement
---------

Placement no longer repairs hold, since the tree stage restitches every shift
path::

    placed cells 157991
    SLVT cells 38944 (24.6%)
    setup WNS slow -2.6 ps
    hold WNS fast -0.6 ps

Clock tree
----------

The clock pin sits on the north edge, 6 um from the west corner. The tree's
mean insertion at the lane's registers is 299.8 ps at SS with a BUFx4 on the
port, against 290.1 ps with the pin in the middle of the south edge. The corner
pin lengthens the tree by about 35 ps and the SLVT buffers and smaller clusters
(20 sinks within 35 um) give about 25 ps of it back, so the lane's tree is not
shorter than before. The branches were balanced within 13.7 ps with 9 buffers.

After the tree the chains are stitched again leaf by leaf (two chains of 9,401
flip-flops), and 45 buffers that repair had left on serial inputs alone were
removed. Hold repair then needed far fewer buffers:

.. list-table::
   :header-rows: 1

   * - figure
     - chains by location (lane clock tree and global route)
     - chains by leaf (this run)
   * - hold buffers at the clock-tree stage
     - 8,418 on 7,411 endpoints
     - 2,188 on 1,161 endpoints
   * - hold buffers at global route
     - 357
     - 255
   * - setup WNS after the tree stage (SS)
     - -10.7 ps
     - -5.7 ps
   * - hold WNS after the tree stage (FF)
     - +9.5 ps
     - +12.5 ps

The restitched serial inputs added load to some functional outputs, and setup
repair after the tree started from -320 ps on 170 endpoints before 45 buffers
and 152 resized cells brought it to 0.

Global route
------------

No overflow, 785,474 um of wire. Repair on global-route parasitics left setup
at -23.7 ps on 105 endpoints in ``u_terms`` (WNS +0.08 ps in the earlier run)
and added 255 hold buffers::

    M2              780568        351357           45.01%             0 /  0 /  0
    M3             1134327        491637           43.34%             0 /  0 /  0
    Total          4150503        925259           22.29%             0 /  0 /  0
    [INFO FLW-0009] Clock clk_core slack -23.738

Detailed route
--------------

Detailed routing took 57 minutes on 8 threads (peak 41.0 GB) and ended with
no violation and no antenna violation, 551,833 um of wire. It took 82.5
minutes before, with 6,300 more hold buffers to route.

ECO
---

On the routed database, with the flow's extraction, the ECO stage read::

    setup slow -5.7 ps (1 failing), setup fast 154.5 ps, hold slow 35.5 ps, hold fast 10.2 ps

The first attempts stopped in repair: rebuffering asked for global routes that
the routed database does not keep (RSZ-0074), and a pin swap crashed the global
router's bookkeeping (signal 11 in ``addDirtyNet``). Setup is now repaired by
sizing and threshold swaps only.

With the lane's 15 ps hold margin, repair added 1,298 hold buffers (FF hold
from +10.2 ps), and rerouting their 2,605 nets stopped twice with DRT-1231, a
flip-flop pin without an access point next to the new buffers. Each retry is a
full pass of the router over the lane (about 44 GB on 12 threads). The margin in
the ECO is now 8 ps, above the 4 to 6 ps that flat timing reads worse inside the
lane, so the ECO left the routed hold alone. Fifteen resized cells brought setup
to +5.2 ps, and the 40 nets they touched were routed again without violations
in 24 minutes.

That first complete attempt was killed by the kernel (exit 137) in the
extraction that followed, when a CI run started beside its 43 GB. The stage now
leaves extraction to the platform's final report and times the finished
database in a session of its own. The rerun at commit 871dbcb (12 threads,
27 minutes for the ECO session, peak 44.3 GB in its router pass) wrote this
report (``6_eco.rpt``)::

                                     before      after
    setup WNS slow (ps)                -5.7        4.6
      failing endpoints                   1          0
    setup WNS fast (ps)               154.5      154.4
    hold WNS slow (ps)                 35.5       35.6
    hold WNS fast (ps)                 10.2       10.1

    setup margin 5 ps, hold margin 8 ps
    cells added 0 (0 BUFx2_ASAP7_75t_L), removed 0, resized 15
    nets routed again 40, router attempts 1, router markers 0
    antenna violations 0

The views written from the final database, one corner a session, give the mean
``clk_core`` insertion at the lane's registers as 242.7 ps at SS, 194.8 ps at
TT and 170.5 ps at FF. The earlier routed lane, with its pin in the middle of
the south edge, read 225.7 ps at SS in the same way (Lane routing), so the
rebuilt lane's tree is 17 ps longer, not shorter.

Sign-off before the ECO
-----------------------

The full ``signoff run`` (4 threads, 33 minutes) ran on the routed lane as the
detailed route left it, before its ECO::

    SIGNOFF FAIL ptm_lane (not signed off): 22 passed; failed: drc, lvs, slack, record; open: rtl

- slack: -5.678 ps at SS on one endpoint, ``axis[38]`` to
  ``u_terms/rotation_low[2][24]``, the same figure as the flow's extraction,
  which the ECO had repaired. Hold and the other modes and corners pass.
- size, structure, crossings, equiv, gatesim, coverage, mutants, clocks,
  electrical, power, ir and routing pass.
- rtl: 144 of 18,444 registers reported different and 17 RTL registers
  without a partner, against 1,005 and 4,336 before. All are CORDIC angle
  registers of the front's vectoring (``u_front.u_vector``); what synthesis
  does to them was not traced.
- lvs and drc read the earlier run's GDS, because the GDS stage follows the
  ECO stage, which did not complete, so neither judges this lane.
- record: the row is from the earlier run.

Sign-off after the ECO
----------------------

The full ``signoff run`` (4 threads, 49 minutes, commit 871dbcb) on the lane
after its ECO, GDS and views read::

    SIGNOFF FAIL ptm_lane (not signed off): 22 passed; failed: drc, lvs, slack, record; open: rtl

- drc, lvs and slack failed only on their pending rows, under which nothing
  failed any more: the GDS is now the ECO's and setup is +4.572 ps at SS. The
  rows were removed.
- record: power (18.33 mW against 17.72 recorded) and wire length (551,832 um
  against 538,465) had moved with the rebuild. Two runs with ``--record
  --only`` (power, routing, slack, exceptions; then slack and constrained)
  renewed the figures in the sign-off table.
- rtl: the same 144 registers as before the ECO. They are traced to Yosys's
  FSM pass, which takes the first angle register of each CORDIC (one of two
  constants) for a two-state machine and recodes it one-hot under the
  register's own name. Synthesizing the vectoring CORDIC alone with
  ``fsm_encoding`` set to ``none`` on its wires left no unpaired register in a
  register-by-register comparison; the change needs a new lane synthesis and
  route and was not made.

The full run was not repeated after the rows and figures were renewed.
