Rebuild on a new machine
========================

The stage cache began empty on a new machine, so both levels are built again
from synthesis in ``/work/main``, the lane as ``make gds-ptm_lane
abstract-ptm_lane NUM_CORES=8``, the thread count of its recorded builds. The
lane's RTL, constraints and stage scripts are those of release 1.1 except the
shared ECO and swap scripts, which changed (commit fd5ad18) before the lane
reached them: the ECO legalizes its new and resized cells one site clear of
the others and clears the clock tree's non-default rule before it routes, and
the swap stage's slew step speeds up the driver of an input pin. The top is
built from synthesis, because its RTL changed (run record "Host-port reset
and alarm race").

Lane to global routing
----------------------

Every lane stage up to global routing gave the figures of "Rebuild from an
empty cache" exactly: 157,541 placed cells at -0.4 ps of setup at SS, a tree
balanced within 14.3 ps with 8 buffers (setup -7.9 ps at SS, hold +11.0 ps at
FF, 2,329 hold repair cells) and 267 hold buffers at global routing.
Synthesis took 6 min, placement 11 min, the tree 6 min and global routing
25 min.

The first detailed route was killed by the kernel's out-of-memory killer
after 28 min 26 s, at a peak of 39.6 GB, near the end of its first pass
(18,696 markers at 90%), because two trial routes of the top (below) ran
beside it at about 15 GB each. The route stage ran again alone from 09:48,
with its processes' OOM score lowered. Detailed routing of the lane needs
about 40 GB on 8 threads, so nothing else large may run beside it.

Lane detailed routing, ECO and swap stages
------------------------------------------

Alone, detailed routing took 1 h 10 min 46 s at a peak of 41.6 GB and ended
with no marker. On the routed lane, with the final report's extraction, the
ECO stage read setup +0.6 ps at SS and hold +4.8 ps at FF, resized 4 cells,
added 1 and cleared the clock tree's non-default rule on 32 nets. Its
incremental route of 12 nets stopped with DRT-1231 on
``neighbour_r[35]$_DFF_P_/SE``, a pin that the ECO did not touch, so the
shared script routed every signal net again. That reroute ended with no
marker after passes of 40,560, 4,309, 2,628, 46, 3, 3 and 0, where the same
fallback in "Rebuild from an empty cache" sat at 64 markers on the rule's
nets through 64 passes (1 h 47 min). The ECO stage took 67 min.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - lane, flow's timing on the final extraction
     - setup at SS
     - hold at FF
   * - routed, before the ECO
     - +0.6 ps
     - +4.8 ps
   * - after the ECO's reroute
     - -5.4 ps (1 failing)
     - +6.7 ps
   * - after the swap stage, one pass
     - -2.9 ps (1 failing)
     - +6.7 ps
   * - after the swap stage, in rounds
     - +3.3 ps
     - +6.7 ps

The swap stage's single pass swapped the launching flop of the worst path to
``u_terms/direction_high[0][20]$_DFF_P_/D`` as it stood before the pass, and
the endpoint's worst path then came from another flop
(``neighbour_n[8]$_DFF_P_``, SDFHx1 in LVT, 96 ps from clock to QN). The stage
now repeats its passes while they make progress and leave misses (commit
cb17134): the second round swapped that flop and an AND2 to SLVT. The stage
ran again, with the GDS and the views after it.

Lane sign-off
-------------

``signoff run signoff/ptm_lane.toml -j 6`` on these databases gave ``SIGNOFF
PASS ptm_lane: 27 passed`` in 26 min, the record check among them. Its
figures: setup +3.290 ps at SS and hold +6.589 ps at FF (release 1.1: +0.697
and +11.1 ps), 161,650 placed cells in 21,796 um2, 548,136 um of wire with no
router marker, drc and lvs passing, 18.260 mW on the ``sustained`` workload
and 0.13% of static IR drop. The mean ``clk_core`` arrival at the registers is
258.2 ps at SS and 176.0 ps at FF, with 33.7 ps of skew. The lane's routed
picture in the README's folder of images (``ptm_lane_routed.png``) was drawn
again from these databases by ``make picture-ptm_lane``.

Top to global routing
---------------------

The top ran from its floorplan to global routing on the lane's new views as
``make grt-ptm NUM_CORES=8`` in 10 minutes, its synthesis having run earlier
on the same RTL. Placement left 27,794 cells at -18.3 ps of setup at SS with
ideal clocks. The tree stage built the trunk of the specification's Clock tree
(5 trunk buffers for 20 gates on ``clk_core``, the fit's 20 and the tracker's
79 inferred gates on 2 and 8 fan buffers), cleared the non-default rule on 255
clock nets, added 344 balancing buffers and 2,239 hold repair cells, and read
setup -2.4 ps at SS and hold -4.4 ps at FF. Global routing had no overflow
(13.9% of the resources used), and its repair took setup to +4.7 ps with 371
hold buffers. Detailed routing of the top did not start in this session: it
needs about 25 GB, which the lane's sign-off run beside it left no room for,
and it could not end before the session's runs stop.

Top route rule trial
--------------------

The top was placed and given its tree ahead of the lane, on the lane's views
from its clock-tree stage (``make abstract_cts-ptm_lane``, then the top's
stages to global routing with ``FLOW_OUT`` and ``FLOW_LANE_VIEWS`` set to a
scratch folder), to try the changed clock-tree hooks and to find why the
top's detailed routing takes about 2 h 30 min on 12 threads. The tree builder
gives the root nets of each tree (278 nets) twice the default spacing on every
layer, and the last markers of past routes sat on those nets. The global route
of that top was routed twice side by side on 3 threads each, as it was and with
the rule cleared on every net:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - first detailed routing pass
     - with the rule
     - rule cleared
   * - elapsed time
     - 34 min 5 s
     - 16 min 6 s
   * - CPU time
     - 1 h 40 min 37 s
     - 47 min 1 s
   * - markers after the pass
     - 13,586
     - 11,481

Both were stopped after that pass. The top's tree hooks now clear the rule on
the tree's nets after the tree, so that the top's clock nets are routed at the
default spacing, as the ECO stage already routed any clock net that it ripped
up. No check here judges coupling between clock nets and their neighbours.
