Rebuild from an empty cache
===========================

The stage cache began empty on a new machine, so every stage ran again from a
clean clone of commit bbfcd92, the flow of the sign-off runs in "Register
pairing rebuild". The lane ran as ``make gds-ptm_lane abstract-ptm_lane
NUM_CORES=8``, the thread count of its recorded build, and took 4 h 16 min
from synthesis to its views. The top's synthesis ran beside it on 4 threads
(1 min 8 s), and the top's stages from the floorplan to global routing ran
after the lane's views were written, as ``make grt-ptm NUM_CORES=9``.

Lane
----

Every lane stage up to global routing gave the recorded figures exactly.
Detailed routing of the same global route, on the same thread count, drew
different wires, and every figure after it moved.

.. list-table::
   :header-rows: 1

   * - figure
     - "Register pairing rebuild"
     - this rebuild
   * - synthesis
     - not recorded
     - 8 min 18 s
   * - placed cells, setup WNS at placement (SS)
     - 157,541, -0.4 ps
     - 157,541, -0.4 ps
   * - clock tree: balance, setup SS / hold FF, hold repair cells
     - 14.3 ps with 8 buffers, -7.9 / +11.0 ps, 2,329
     - 14.3 ps with 8 buffers, -7.9 / +11.0 ps, 2,329
   * - global route: setup after repair, hold buffers
     - -8.4 ps, 267
     - -8.4 ps, 267
   * - detailed route (8 threads)
     - 57 min, 0 violations, 553,638 um
     - 1 h 09 min, 0 violations, 548,222 um
   * - routed, flow extraction (setup SS / hold FF)
     - +0.2 / +5.3 ps
     - +0.8 / +4.9 ps
   * - ECO stage
     - 5 resized, 1 hold buffer, 12 nets routed again, 0 markers
     - 8 resized, 1 hold buffer, 20 nets to route again; every signal net
       routed again after DRT-1231, 64 markers
   * - after the ECO stage (setup SS / hold FF)
     - -0.6 / +10.6 ps
     - +0.7 / +11.1 ps
   * - after the swap stage
     - +2.4 / +10.6 ps (one cell swapped)
     - +0.7 / +11.1 ps (no cell swapped)
   * - mean clk_core insertion at the lane registers, SS / TT / FF
     - 239.7 / 192.2 / 168.1 ps
     - 239.5 / 192.1 / 168.0 ps

The ECO stage's incremental route stopped with DRT-1231 (a pin without
access point) on ``u_moments/resolved_high[4][16]$_DFFE_PP_/SI`` after two
passes with 158 and 71 markers, the same failure that the top's ECO stage met
in "Register pairing rebuild". The shared script then routed every signal net
again from its guides: 40,346, 4,224, 2,610 and 104 markers after the first
four passes, then 64 through the 64th pass, 1 h 47 min in all at a peak of
about 44.6 GB. The 64 markers are 63 metal spacing markers (14 on M1, 49 on
M2) and one short on M4 between VSS and ``net1219``. Each names VDD or VSS,
and nearly all of them a net of the clock tree: the gated clocks of the
moment unit (``u_moments/_06089_`` to ``_06097_``) and their first buffers'
nets (``clknet_0_u_moments/...``), branch and balancing nets of ``clk_core``'s
tree (``clknet_1_1_0_clk_core_regs``, ``delaynet_3_clk_core``), and three
nets named ``net1219`` to ``net1221``. The root nets of each tree carry the
clock tree's non-default rule with twice the default spacing, which the
router marks where the kit's rules may not (record "Register pairing
rebuild", section Cause of the markers). The top's own ECO script clears the
rule before its router runs and keeps new cells one site clear of the
others, while the lane's ECO stage runs the shared script, which does
neither. Whether the markers break the kit's rules is judged by sign-off's
``drc`` below.

Lane sign-off
-------------

The full ``signoff run signoff/ptm_lane.toml -j 6`` on the rebuilt lane (clean
clone of commit a1a5e4e, whose flow is that of bbfcd92, 31 minutes) read::

    PASS  drc          3 of 3 items passed, 1805 s
    PASS  mutants      2 of 2 items passed, 1833 s
            note: survivor 108 (control): rtl/ptm_lane_log.sv:302: 'rounded < -21'sd32768' stuck at 0, in the logic of u_log.rotation
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ptm_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Sign-off's drc found no violation, but its deck ran on 69 of the die's 342
windows and does not judge 15 rules that stock blocks break too, so it does
not show that every one of the ECO stage's 64 router markers is clean under
the kit's rules. Since commit a1a5e4e the lane's sign-off
also runs the lane's own testbench as an extra bench. It passes in gatesim
(24 of 24 items) and catches mutants 90 and 97, so only the equivalent mutant
108 survives at the lane.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - "Register pairing rebuild"
     - this rebuild
   * - setup slack at SS
     - +2.351 ps
     - +0.697 ps
   * - hold slack at FF
     - +10.63 ps
     - +11.1 ps
   * - power (sustained workload)
     - 18.26 mW
     - 18.26 mW
   * - static IR drop, worst rail
     - 0.13%
     - 0.130% (VSS; VDD 0.113%)
   * - wire length
     - 548,299 um
     - 548,260 um

The worst setup path is the one that the swap stage sped up in the recorded
build, ``neighbour_n[8]`` to ``u_terms/direction_high[0][20]``; here the swap
stage found no endpoint below 0 ps on the flow's extraction (+0.7 ps) and
swapped nothing, so the lane keeps 0.7 ps of setup margin. The record passes
with the rebuilt figures, so the sign-off table was left as it is.

The lane's layout picture (``doc/images/ptm_lane_routed.png``) was drawn
again from the rebuilt lane's final database with ``make picture-ptm_lane``.

The lane's own checks on the rebuilt lane pass: the scan shift through both
chains (9,396 flip-flops each) and the clock check at every corner (mean
insertion 256.3 ps at SS with the port's driving cell, skew 33.5 ps; 202.2 ps
and 26.7 ps at TT; 174.7 ps and 23.1 ps at FF).

Top
---

The top's stages from the floorplan to global routing took 13 min 46 s on 9
threads. Placement gave the recorded figures exactly. The lane's views moved
by 0.1 to 0.2 ps, and from the clock tree stage on the top's figures moved a
little.

.. list-table::
   :header-rows: 1

   * - figure
     - "Register pairing rebuild"
     - this rebuild
   * - placed cells, setup / hold WNS at placement
     - 28,142, +11.1 / -11.8 ps
     - 28,142, +11.1 / -11.8 ps
   * - balancing target reached within
     - 14.9 ps, 735 buffers
     - 14.9 ps, 735 buffers
   * - setup WNS (SS) / hold WNS (FF) after the tree
     - -10.6 / -2.7 ps
     - -10.6 / -2.7 ps
   * - hold repair cells after the tree
     - 5,351
     - 5,353
   * - global route: overflow, wire
     - 0, 400,052 um
     - 0, 400,094 um
   * - setup WNS after global-route repair
     - +0.8 ps
     - +3.4 ps
   * - hold buffers at global route
     - 503
     - 625

The top's later stages ran in a second session, from a clean clone of commit
be8fe29 with the same cache, as ``make gds-ptm NUM_CORES=12``: every lane
stage and the top's stages up to global routing read "inputs unchanged", and
the top ran from detailed routing to its GDS in 2 h 46 min.

.. list-table::
   :header-rows: 1

   * - figure
     - "Register pairing rebuild"
     - this rebuild
   * - detailed route (12 threads): time, violations, wire
     - 2 h 34 min, 0, 341,411 um
     - 1 h 58 min (peak 25.2 GB), 0, 341,616 um
   * - routed, flow extraction: setup SS, hold SS, hold FF
     - -11.7 ps (6), -6.1 ps (12), -21.1 ps (61)
     - +5.9 ps (0), -4.1 ps (4), -16.7 ps (57)
   * - ECO stage: cells added, nets routed again, router markers, time
     - 700 and 3 resized, 1,406, 0, 584 s
     - 560, 1,120, 0, 815 s
   * - after the ECO stage: setup SS, hold SS, hold FF
     - +11.9, +9.8, -2.8 ps (1)
     - +7.6, +10.5, -2.2 ps (1)
   * - slew stage: pins within 10 ps of the limit, drivers sized up, buffers
     - 8, 2, 1; 6 nets routed again, 0 markers, 18 min
     - 5, 2, 0; 4 nets routed again, 0 markers, 19 min 42 s
   * - swap stage: hold FF before and after, cells slowed / sped up for slew
     - -7.6 to +1.0 ps, 5 / 0
     - -2.2 to +3.4 ps, 4 / 1

The routed worst hold endpoint at FF is again the S2 SRAM's write data
(``u_buffer.u_sram2/u_ram/wd_in[5]``). The ECO stage inserted 337 hold
buffers on the estimate (hold to +10.0 ps), and after its reroute one
endpoint stayed at -2.2 ps at FF; the swap stage slowed four
``u_ingest/write_data`` flip-flops (SDFHx1 L to R) feeding the S0 and S1
SRAMs' write data and left hold at FF at +3.4 ps with the flow's extraction.
The slew stage's one remaining pin within its 10 ps margin,
``u_ingest/_1213_/Y``, was sped up by the swap stage (INVx1 R to L).

One make signoff from a clean checkout
--------------------------------------

A clean clone of commit 6cd33ba, whose ``build`` links to the same cache, ran
``make signoff NUM_CORES=8``. All 24 stages of both levels read "inputs
unchanged", so the run judged the databases built above. It took 84 min 51 s
and ended with an error, because one own check failed.

- ``SIGNOFF PASS ptm_lane: 27 passed``, 26 min 25 s: setup +0.697 ps, hold
  +11.1 ps, power 18.257 mW, wire 548,260 um, IR 0.113% VDD and 0.130% VSS;
  record passes. drc ran on 69 of the lane's 342 windows.
- ``SIGNOFF PASS ptm: 30 passed; not applicable: frozen, antenna, rebuilt,
  faults``, 34 min: setup +7.757 ps at SS, hold +3.141 ps at FF (worst at
  ``u_telemetry/summary_copy[92]`` from ``scan_in[1]``), power 52.306 mW with
  the lane counted at 18.26 mW, IR 1.199% VDD and 1.064% VSS at the event-log
  SRAM ``u_event_log.u_log_low`` (share 2.0%), wire 342,110 um; record
  passes. drc ran on 136 of the top's 676 windows.
- Own checks (``make -k own-checks``): every one passes but the flat timing at
  FF.

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - four-state reset check
     - passes
   * - scan shift
     - lane 2 chains of 9,396; top 8 chains (2,285, 2,285, 2,284 and 177
       flip-flops on chains 0 to 3, the lane's two, 6 and 7 held at 0), all
       pass
   * - utilization, aspect
     - 47.80% at the floorplan, 1.003
   * - SLVT share
     - 23.0% (lane 24.7%, top 15.6%)
   * - lane clock tree, SS / TT / FF
     - mean 256.3 / 202.2 / 174.7 ps, skew 33.5 / 26.7 / 23.1 ps
   * - top clock check, SS
     - clk_core 524.7 / 566.9 / 593.7 ps (min / mean / max), skew 69.1 ps;
       lane registers +3.1 ps; clk_axil crossing -10.1 to +8.0 ps
   * - top clock check, TT
     - clk_core mean 446.1 ps; lane -5.1 ps; crossing -20.6 to -5.1 ps
   * - top clock check, FF
     - clk_core mean 382.2 ps; lane -10.4 ps; crossing -29.4 to -14.2 ps
       (bound 30 ps)
   * - flat timing, SS
     - setup +0.7 ps, hold +14.7 ps; lane registers +4.6 ps from the top's
   * - flat timing, FF
     - **fails**: hold -2.7 ps on one endpoint; lane registers -10.8 ps
   * - power ratio
     - 5.34% (6.372 of 119.418 mW over both levels)

The flat timing's one failing endpoint is the same path that sets sign-off's
worst hold at the top: ``scan_in[1]`` through three hold buffers (all
BUFx2 of the slowest threshold, R) to ``u_telemetry/summary_copy[92]/SI``,
captured at 415.8 ps on the telemetry unit's gated branch. An input port is
timed from the register clock pin that the constraints pick nearest the mean
arrival. Timed alone with the lane's views, the top's mean counts only its
own 6,854 registers, and the reference pin arrives at 356.0 ps (early, FF);
flat, the mean also counts the lane's 18,792 registers, which sit 10.8 ps
ahead of the top's at FF, and the reference pin arrives at 350.2 ps. The
launch moves 5.9 ps earlier, which takes the path from +3.1 ps to -2.7 ps.
The ECO stage repairs hold to a 10 ps margin on the estimate with the top
timed alone; after its reroute this path stood at +3.1 ps there, above the
swap stage's 3 ps margin, and the swap stage could not have slowed it in any
case, because its cells are all of the slowest threshold already. In the recorded build ("Register pairing rebuild") the flat
timing at FF read +1.0 ps. Not done: a hold repair of the top's input-port
paths against the flat reference, or a margin on those paths of the size of
the lane's lead, in the top's own ECO script.

Probe: input-port hold against the flat reference
--------------------------------------------------

The top's ECO script was changed so that its hold repair times the clk_core
input ports (394 ports: ``fde_*`` inputs, ``tlm_tready`` and the clk_core
``scan_in`` pins) from a reference 8 ps earlier than the constraints pick,
and puts the reference back after the repair. The 8 ps is the lane's lead at
FF weighted by its share of the registers (0.73 x 10.8 ps = 7.9 ps); the
chosen reference pin moved 5.9 ps. clk_axil reaches no lane register, so its
ports keep their reference.

The changed script ran on a copy of the routed top (``6_routed.odb`` of the
run above) in a folder of its own, 12 threads, followed by the slew and swap
stages' scripts unchanged, and the flat timing check on the result. The
stage cache was not touched, so the databases that ``make signoff`` judged
stay as they were.

.. list-table::
   :header-rows: 1

   * - figure
     - ``make signoff`` databases
     - probe
   * - ECO: hold endpoints found, hold buffers, nets routed again, markers
     - 519, 337, 1,120, 0 (815 s)
     - 683, 438, 1,456, 0 (896 s)
   * - slew stage: drivers sized up, nets routed again, markers
     - 2, 4, 0
     - 2, 4, 0
   * - swap stage: cells slowed for hold, hold FF after (flow timing)
     - 4, +3.4 ps
     - 4, +3.4 ps
   * - flat timing at FF after the ECO stage alone
     - not run
     - hold -2.2 ps at ``u_buffer.u_sram1/u_ram/wd_in[47]``, which the swap
       stage then repairs; the ``scan_in[1]`` path is no longer among the
       five worst
   * - flat timing at FF after the swap stage
     - hold -2.7 ps (1 endpoint), fails
     - hold +3.4 ps, passes; setup +180.8 ps
   * - flat timing at SS after the swap stage
     - setup +0.7 ps, hold +14.7 ps
     - setup +0.7 ps, hold +14.7 ps

The change went into the top's ECO script at commit fffee52, and was
written again at 00523ca: the script now takes the clk_core input ports and
their min input delays from the session's own constraints (``write_sdc`` in
the ECO session) instead of a copied port list, and puts the constraints'
values and reference pin back exactly after the repair. A test session on
the routed top showed that a delay set with ``-add_delay`` only merges a min
delay to the lesser of the two values, so the constraints' 0 ps could not be
put back that way; the script sets the delays without it. In the same test
the hold repair saw the ports 8 ps earlier (``scan_in[1]`` to
``u_telemetry/summary_copy[92]`` from -31.2 to -39.2 ps before repair, its
setup slack unchanged) and the constraints' figures after it. A line of
another form than the one that the script parses is rejected, and the stage
then stops.

Top ECO with the input-port repair, and make signoff
----------------------------------------------------

A clean clone of commit 00523ca, whose ``build`` links to the same cache, ran
``make gds-ptm NUM_CORES=12`` and then ``make signoff NUM_CORES=8``. Every
lane stage and the top's stages to detailed route read "inputs unchanged";
the top's ECO, slew, swap and GDS stages ran again, since the ECO script had
changed. The four stages took 52 min 34 s.

- ECO stage: the route stage's database as before (setup SS +5.9 ps, hold SS
  -4.1 ps on 4 endpoints, hold FF -16.7 ps on 57). Hold repair with the
  clk_core input ports 8 ps earlier found 683 endpoints and inserted 438
  hold buffers (728 cells added), as in the probe; 1,456 nets routed again
  in one attempt, 0 router markers, 913 s. After it, on the final report's
  extraction: setup SS +7.7 ps, hold SS +14.7 ps, hold FF -2.2 ps on one
  endpoint.
- Slew stage: 5 pins within 10 ps of the slew limit; 2 drivers sized up
  (``u_telemetry/wire749`` BUFx6f to BUFx8, ``u_tracker/_09824_`` INVx1 to
  INVx2), 4 nets routed again (24 min), 0 markers; ``u_ingest/_1213_/Y``
  left, since sizing it up would make timing worse.
- Swap stage: 4 ``u_ingest/write_data`` flip-flops slowed (SDFHx1 L to R)
  for the S0 and S1 SRAMs' write data, hold FF -2.2 -> +3.4 ps;
  ``u_ingest/_1213_`` sped up for slew (INVx1 R to L); setup SS +7.8 ps.

``make signoff`` then found all 24 stages "inputs unchanged" and ended
without error after 90 min 47 s:

- ``SIGNOFF PASS ptm_lane: 27 passed`` (34 min; the lane's databases are
  those judged before): setup +0.697 ps, hold +11.1 ps, power 18.257 mW,
  IR 0.113% VDD and 0.130% VSS; record passes. drc ran on 69 of 342
  windows.
- ``SIGNOFF PASS ptm: 30 passed; not applicable: frozen, antenna, rebuilt,
  faults`` (37 min): setup +7.756 ps at SS (``u_axil.host_address[2]`` to
  ``u_regs/host_read_data[15]``), hold +3.375 ps at FF
  (``u_ingest/write_data[50]`` to the S0 SRAM's ``wd_in[50]``), power
  52.318 mW with the lane counted at 18.26 mW, IR 1.199% VDD and 1.064% VSS
  at ``u_event_log.u_log_low``, wire 342,330 um, cell area 5,482.3 um2;
  record passes. drc ran on 136 of 676 windows.
- Own checks: every one passes.

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - four-state reset check
     - passes
   * - scan shift
     - lane 2 chains of 9,396; top 2,285, 2,285, 2,284 and 177 flip-flops
       on chains 0 to 3 (0, 1 and 3 inverting), the lane's two, 6 and 7
       held at 0; no mismatch
   * - utilization, aspect
     - 47.80% at the floorplan, 1.003
   * - SLVT share
     - 23.0% (lane 24.7%, top 15.5%)
   * - lane clock tree, SS / TT / FF
     - mean 256.3 / 202.2 / 174.7 ps, skew 33.5 / 26.7 / 23.1 ps
   * - top clock check, SS / TT / FF
     - clk_core mean 566.9 / 446.1 / 382.2 ps, skew 69.1 / 67.2 / 67.8 ps;
       lane registers +3.1 / -5.1 / -10.4 ps; clk_axil crossing -10.1 to
       +8.0, -20.6 to -5.1 and -29.4 to -14.2 ps (bound 30 ps)
   * - flat timing, SS
     - setup +0.7 ps, hold +14.7 ps; lane registers +4.6 ps
   * - flat timing, FF
     - hold +3.4 ps (worst at ``u_ingest/write_data[50]`` to the S0 SRAM,
       the path that sets sign-off's worst hold), setup +180.8 ps; lane
       registers -10.8 ps
   * - power ratio
     - 5.33% (6.372 of 119.461 mW over both levels)

The ``scan_in[1]`` path is no longer among the five worst hold paths flat at
FF. The clock tree is that of the databases judged before, so the clock
figures are unchanged.

Sign-off's drc judges a sample of windows. ``signoff run --only drc --seed
2``, which draws another sample, passed at both levels on the same
databases: 136 of the top's 676 windows (27 min 51 s) and 69 of the lane's
342 (9 min 55 s), no judged marker. How far the two draws overlap was not
read.

On the same databases, ``signoff run --record`` at each level, each in a
clean clone of 00523ca with its own ``--out`` and 6 threads, side by side,
renewed the sign-off figures table: ``SIGNOFF PASS ptm: 29 passed`` (37 min
18 s) and ``SIGNOFF PASS ptm_lane: 26 passed`` (32 min 28 s), record not
compared in a recording run. The top's recorded setup moved from +12.095 to
+7.756 ps, hold from +0.979 to +3.375 ps, cell area from 5,471.4 to
5,482.3 um2 and wire from 342,118 to 342,326 um; the lane's setup from
+2.351 to +0.697 ps and hold from +10.63 to +11.1 ps. ``make handoff``
(15 min 43 s) then wrote the 29 views from these databases; the clock
insertion figures are those of the earlier hand-off (TT mean 429.9 ps
against 430.0), and the top's standard-cell power at full load reads
9.48 mW (9.44 before), the idle ratio 5.33%.

CI
--

A clean clone of commit a1a5e4e with an empty ``HOME`` passed ``.ci/run`` in
13 min 50 s, beside the lane's swap, GDS and view stages on 8 threads. A
clean clone of bbfcd92 had passed in 17 min 36 s beside the lane's placement
and clock tree stages and two function sign-off runs.
In the second session a clean clone of be8fe29 passed in 22 min 31 s at the
lowest scheduling priority beside the top's detailed route on 12 threads, and
a clean clone of 1e92b37 passed in 18 min 13 s beside ``make handoff`` on 3
threads.
In the third session a clean clone of 40c03bf passed in 19 min 0 s at a
lower scheduling priority beside the two drc runs of another seed (6
threads each).

Not done, and weaknesses
------------------------

- The first ``make signoff`` (6cd33ba) failed the own flat timing at FF by
  2.7 ps; the second (00523ca) passed it with the input-port hold repaired
  8 ps early. The 8 ps is a fixed figure, taken from this rebuild's lane
  lead at FF and register counts; it holds only while the lane's lead at FF
  stays near 10.8 ps, which the top clock check reports on every build. The
  general fix, a reference choice whose mean counts the lane's registers
  when the top is timed with the lane's views, is not done.
- The clock trees are not shortened further: the lane's mean insertion with
  its port driver is 256.3 ps at SS, and the top's clk_core mean is 566.9 ps
  at SS, since the top's registers are balanced to the lane's registers,
  which the top reaches through the lane's pin and its 239.5 ps tree.
- Found by reading the flow, each in a stage input whose change reruns
  stages, and left: the top's slew script repeats the shared ECO script's
  cell and net record procedures (kept apart so that a lane input is not
  touched); its slew and timing guards time the whole design again for each
  change; the shared swap stage's slew step swaps the cell of the pin over
  its limit, which for an input pin is the load and not the driver.
- clk_axil's crossing registers reach -29.4 ps from clk_core's mean at FF,
  0.6 ps inside the 30 ps bound (-24.7 ps in the recorded build).
- Detailed routing does not repeat: the same global route on the same thread
  count gave another layout at both levels, so figures after routing move
  from one rebuild to the next (top setup +12.1 -> +7.8 ps, hold +1.0 ->
  +3.1 ps at sign-off).
- The lane's ECO stage met DRT-1231 and fell back to routing every signal net
  again, which takes 1 h 47 min and about 44.6 GB. The top's remedies
  (rule cleared, new cells one site clear) are not in the shared script.
  Moving them there changes a lane stage's inputs and rebuilds the lane's
  ECO stage and everything after it, including the whole top.
- Sign-off's drc judges a drawn sample of windows (69 of 342 at the lane,
  136 of 676 at the top), so it does not show every one of the lane ECO's 64
  router marker locations clean; a second draw (seed 2) passed at both
  levels, and its overlap with the first was not read.
