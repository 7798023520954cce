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

Top detailed routing and ECO stages
-----------------------------------

In the next session the top ran on from global routing as ``make gds-ptm
NUM_CORES=12``. With the tree's rule cleared, detailed routing took 14 min
33 s at a peak of 20.9 GB and ended with no marker (about 2 h 30 min before).

The ECO stage read the routed top with the final report's extraction: setup
-17.5 ps at SS (2 failing) and hold -11.7 ps at FF (56 failing). It repaired
setup with 17 resized cells (15 threshold swaps), computed the input ports'
hold lead as +0.6 ps (reference ``u_tracker/scan_select[12]`` at 252.7 ps
against a flat mean of 252.1 ps at FF) and added 69 hold buffers. Its
incremental route of 765 nets stopped with DRT-1231 on
``u_tracker/window_speed[5][0]``'s D pin, which the ECO had not touched. Every
signal net was then routed again, clean in 7 passes (1,193 s in all). After
the stage: setup +5.8 ps at SS; hold -1.6 ps at SS and -3.9 ps at FF, one
endpoint each.

The slew stage found five pins within 10 ps of the 320 ps slew limit: the
three ``u_ingest`` outputs that failed the previous top's sign-off, another
``u_ingest`` output and a hold buffer before an event-log SRAM. It sized up
three drivers and buffered two wires. Its incremental route of 10 nets then
stopped with DRT-1231 on ``u_tracker/window_valid[10]``'s scan-enable pin.
That stage had no fallback and stopped. With the ECO stage's fallback added,
it routed every signal net again (1,245 s, clean). The swap stage slowed two
flip-flops and left one hold miss at FF: -3.3 ps from ``scan_in[1]`` through
one hold buffer to ``u_tracker/current_pmd[12]``'s scan input.

First sign-off of the top
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ptm.toml -j 12`` gave ``SIGNOFF FAIL ptm``, 27 passed.
electrical passed, so the three slews are mended; drc (1,332 s), lvs and ir
passed as well. Three checks failed:

- slack: hold -4.462 ps at FF in both modes on the ``scan_in[1]`` path above,
  1 of 15,079 endpoints;
- clocks: port skew of ``u_histogram/queue[0][3]``, the register that ends
  scan chain 1 and drives ``scan_out[1]``: 68.2 ps from the mean at SS
  against 47.05 ps, 1 of 460 port registers;
- record: wire length 328,820 um (recorded 342,326), cell area 5,202.1 um2
  (5,482.3), excepted endpoints 2,460 (2,464). These moved with the rebuild.

The late register is on a leaf that a long wire feeds from its parent net, and
the 20 registers of that leaf arrive 67.7 ps after the mean of 404.6 ps at SS,
by the flow's timing. The routed database before the ECO already gave the same
arrival, so neither reroute caused it. Over all 6,854 registers of the top the
arrivals spread from -68.8 to +74.9 ps around the mean, and the area of the
histogram queue is late as a whole. Sign-off bounds the port registers only.
Of those, every other one lay within -34.7 and +15.2 ps. Three ``u_ingest``
port registers (``beat_last``, ``fde_tready``, ``beat_valid``) were 30.0 to
34.7 ps early, outside the 30 ps of the specification (section Clock tree)
but within sign-off's bound.

Port registers and the last hold miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slew stage now also works on the port registers and on hold misses that
the ECO's route left, before its own route (commits 285575e and d7e1d69):

- A port register more than 30 ps from the mean gets a ``BUFx2`` of its own in
  front of its clock pin. For an early register it is fed from the register's
  own leaf. For a late one it is fed from the nearby net of the same branch
  that brings the register closest to the mean.
- A hold miss below 5 ps at either corner gets a delay cell, if its setup slack
  has room for it.
- If DRT-1231 stops the route, every signal net except the clock tree's is
  routed again, so that the extracted clock arrivals stay as they were.

A first version of the stage hung ``queue[0][3]`` directly on its leaf's
parent net, ``clknet_3_3_0``. With that, the second sign-off run passed slack
(36 of 36) and port skew. Its clock check then failed on that register's clock
pin: 119.88 ps of slew at TT against the limit of 60, on the far end of the
parent net. That run was stopped before its layout checks. In the stage as
committed, ``queue[0][3]`` gets its buffer fed from ``clknet_2_1_0``, whose load
21.9 um away gives -6.1 ps with the buffer's 20 ps. The three ``u_ingest``
registers move from -34.7, -32.5 and -30.0 ps to about -14 ps, and four delay
cells take ``current_pmd[12]``'s scan input from -3.9 to +19.1 ps on the
estimate.

Top as signed off
~~~~~~~~~~~~~~~~~

With the stage as committed at d7e1d69, ``make gds-ptm NUM_CORES=12`` reran the
slew, swap and GDS stages. The slew stage gave ``queue[0][3]`` its buffer fed
from ``clknet_2_1_0`` and the three ``u_ingest`` registers theirs, and added
four delay cells: one at ``current_pmd[12]``'s scan input and three at SRAM
write inputs between 1.4 and 4.0 ps of hold. On the estimate that left setup
+5.8 ps at SS and hold +5.2 ps at FF. Its route of 24 nets stopped with
DRT-1231 again, and it routed every signal net except the clock tree's (1,205
s, no marker). The swap stage slowed three cells for SRAM write inputs and
left setup +11.1 ps at SS and hold +4.4 ps at FF by the flow's timing.

The lane's databases are the ones that signed off above. On them
``signoff run signoff/ptm_lane.toml -j 4`` ran again beside the top's stages
and gave ``SIGNOFF PASS ptm_lane: 27 passed``, record included, with the same
figures (setup +3.290 ps, hold +6.589 ps).

``signoff run signoff/ptm.toml -j 9 --record`` gave ``SIGNOFF PASS ptm: 29
passed`` (record not applicable in a recording run). It renewed the top's
rows of the sign-off table ``runs/signoff.csv``. Figures:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - top
   * - setup, SS
     - +11.065 ps (TT +151.6, FF +197.4)
   * - hold, FF
     - +4.404 ps (SS +10.3, TT +10.2)
   * - port skew, worst port register
     - 22.6 ps (bound 47.05)
   * - ``clk_core`` mean arrival at SS, skew, worst clock slew
     - 377.0 ps, 134.3 ps, 35.9 ps
   * - placed cells, logic cells, cell area
     - 31,940, 24,618, 5,202.7 um2
   * - wire, vias, router markers, drc
     - 328,011 um, 341,628, 0, no violation
   * - power on the ``sustained`` workload, static IR drop
     - 51.348 mW, 1.20%

A second run on the same databases, ``signoff run signoff/ptm.toml -j 6``
without ``--record``, gave ``SIGNOFF PASS ptm: 30 passed``, its record check
passing against the renewed table (21 of 21), with the same figures. Its
mutation check kept the top survivors 4, 7, 24, 100, 101 and 104 of the
specification's Mutation survivors (27 of 30 and 17 of 20 caught).

Own checks on these databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k own-checks NUM_CORES=5`` ran on the same databases:

- flat timing of both levels: setup +3.3 ps at SS, hold +12.3 ps at SS and
  +4.4 ps at FF. The lane's registers are +8.0 ps from the top's at SS and
  -0.9 ps at FF.
- clock tree of the top at SS: ``clk_core`` mean 377.0 ps, skew 134.3 ps,
  ``clk_axil`` crossing registers +2.9 to +11.7 ps at SS and -11.5 to -7.2 ps
  at FF. The lane is at 258.2 ps at SS with 33.7 ps of skew.
- SLVT share: 15.2% at the top, 24.7% in the lane, 23.1% over the block.
- idle power: 5.528 of 118.180 mW, 4.68% (top 4.793 idle and 8.179 mW at full
  load, 2.579 mW of its idle power in the clock tree).
- the four-state reset check, and the clock-gate check on the synthesized and
  final netlists of both levels: pass.
- scan shift: in this run it read the placed databases, as the target then
  did, and passed. The clock-tree stage stitches the chains again and the
  slew stage adds cells on scan inputs and clock pins, so it was run again on
  the final databases (``SCAN_SHIFT_LANE_ODB`` and ``SCAN_SHIFT_TOP_ODB`` set
  to ``6_final.odb``). Every chain shifted with no mismatch: the lane's two of
  9,396 flip-flops, and the top's eight (2,285, 2,285, 2,284 and 177 flops,
  the two through the lane, two held at 0). ``make own-checks`` now reads the
  final databases for this check.

Worst paths of the signed-off top, from sign-off's reports (``timing/func/SS/setup.rpt``
and ``timing/func/FF/hold.rpt``), summary lines only:

.. code-block:: text

   setup, func, SS
   Startpoint: u_axil.host_address[3]$_DFFE_PP_ (clk_axil)
   Endpoint:   u_regs/host_read_data[25]$_SDFFE_PP0P_ (clk_core)
       1.2962   data required time
      -1.2852   data arrival time
       0.0111   slack (MET)

   hold, func, FF
   Startpoint: u_ingest/write_data[370]$_DFFE_PP_ (clk_core)
   Endpoint:   u_buffer.u_sram2/u_ram (clk_core)
       0.0500   library hold time (the SRAM's 50 ps)
       0.3158   data required time
      -0.3202   data arrival time
       0.0044   slack (MET)
