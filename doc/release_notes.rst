Elbaite-PTM release notes
=========================

Each release is named by the commit that it was made from. The repository
carries no tags.

Work after release 1.1 (not released)
-------------------------------------

Main holds the top rebuilt on a clock structure designed from the data flow
(specification, section Clock tree; run record "Top clock structure") and the
three mended faults below, with both levels rebuilt from synthesis on a new
machine (run record "Rebuild on a new machine"). It is signed off but not a
release: on its databases ``signoff run`` gave ``SIGNOFF PASS ptm_lane`` (27
passed; setup +3.290 ps at SS, hold +6.589 ps at FF) and ``SIGNOFF PASS ptm``
(30 passed; setup +11.065 ps, hold +4.404 ps), and every own check passed. The release bars and the hand-off
have not been run on it, and the integration guide's figures are still release
1.1's. Figures against release 1.1's, for 1.1 from "Rebuild from an empty
cache", whose databases are release 1.1's, and for main from "Rebuild on a new
machine":

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - main
   * - balancing target at the clock-tree stage, SS, placement parasitics
     - 589.5 ps
     - 410.4 ps
   * - balancing buffers
     - 735
     - 344
   * - hold cells at the tree, global routing, ECO and slew stages
     - 5,353 + 625 + 438 = 6,416
     - 2,239 + 371 + 69 + 4 = 2,683
   * - setup and hold on the routed database, before the ECO
     - +5.9 ps (0 failing), -16.7 ps (57 failing)
     - -17.5 ps (2 failing), -11.7 ps (56 failing)
   * - sign-off's setup at SS and hold at FF, top
     - +7.8 ps, +3.4 ps
     - +11.065 ps, +4.404 ps
   * - ``clk_core`` mean insertion at SS, own clock check
     - 566.9 ps, skew 69.1 ps
     - 377.0 ps, skew 134.3 ps
   * - the top's idle and full-load standard-cell power, own power check
     - 5.637 and 9.479 mW
     - 4.793 and 8.179 mW
   * - idle over full load, both levels
     - 5.33%
     - 4.68%
   * - the top's placed cells, cell area, SLVT share
     - 36,585, 5,482.3 um2, 15.5%
     - 31,940, 5,202.7 um2, 15.2%

Three faults of the top level are mended on main (run record "Host-port
reset and alarm race"). The minimum low time of ``rst_axil_n`` is now
4 ``clk_axil`` cycles (7.5 ns) instead of 2, because at 2 cycles a reset whose
first edge the synchronizer misses left a waiting response valid after the
release, could lose a read started right after it, and let the core serve the
last host transfer again (interface, Resets; specification, Minimum reset
length). You must hold ``rst_axil_n`` low at least that long. An alarm that
arrives as the telemetry engine takes the waiting one now replaces it and
leaves once, where it used to leave twice. The documents also give the
tracker's latency (155 or 221 cycles from ``fit_valid``), the longest host
access (about 520 ``clk_core`` cycles), the reciprocal's seed table and the
gain constants, and answer seven questions that they left open.

The shared ECO stage now legalizes new and resized cells one site clear of the
others and clears the clock tree's non-default rule before routing at both
levels, and the swap stage's slew step speeds up the driver of an input pin
instead of the pin's own cell; 1.1 listed both among its known weaknesses. The
swap stage also repeats its passes while they make progress, and the top's
clock nets are routed at the default spacing, which took the top's detailed
routing from about 2 h to 14 min 33 s. The top's slew stage now also gives a
port register more than 30 ps from the mean ``clk_core`` arrival a clock buffer
of its own, and puts delay cells on hold misses below 5 ps that the ECO's
route left. Without them the rebuilt top failed sign-off on the end of scan
chain 1 (68.2 ps of port skew at SS) and on 4.462 ps of hold at FF.

The top's flow findings of 1.1's known weaknesses were also changed: the input
ports' hold lead is computed in the ECO stage (on main's top it came out at
+0.6 ps), the ECO's remedies no longer rename OpenROAD's commands, the min
input delays are read in both of write_sdc's forms, and the slew stage takes
its record and slew procedures from the ECO and swap scripts instead of
copies.

Weaknesses seen on main, not yet mended:

- Every incremental route of the top, in the ECO stage and in the slew stage,
  stopped with DRT-1231 on a pin that the stage had not touched. Each stage
  then routed every signal net again, about 20 minutes each, and that reroute
  moves timing: it left the hold miss that the slew stage mended.
- The top's ``clk_core`` registers spread over 134.3 ps at SS (94.0 ps on the
  top of "Top clock structure"). The area of the histogram queue arrives about
  70 ps after the mean. Only the port registers are bounded, by the slew
  stage's clock buffers.
- The slew stage's delay-cell step repeats the shape of the ECO's, and the
  clearing of the tree's non-default rule is written in both the top's tree
  hooks and the ECO stage. The shared ECO script is an input of the lane's
  stages, so merging them reruns the lane's ECO.
- Until commit 7ad5fe8, ``make own-checks`` ran the scan shift check on the
  placed databases, so release 1.1's scan shift result is of the chains as
  stitched at placement, before the clock-tree stage stitched them again. On
  main's databases it was run on the final ones as well and passed.
- No test cuts an event-log read with a host-port reset (a histogram clear is
  cut).

Release 1.1
-----------

Release 1.1 was made from commit 189620c: its release runs, its hand-off and its
clean-checkout CI ran on that commit, and the commits after it change only
documents: the records of those runs, these notes, the README, the
integration guide and a comment in the CI script. It is the block that passed sign-off:
one ``make signoff`` from a clean checkout of commit 00523ca gave SIGNOFF
PASS at both levels, and every one of the project's checks passed (run record
"Rebuild from an empty cache", section Top ECO with the input-port repair,
and make signoff). No stage input of either level (RTL, constraints, flow
scripts, settings) changed after 00523ca, so the databases that sign-off
judged there are the databases of this release, and the release bars and the
hand-off were run on them (run record "Release 1.1").

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

Each item that 1.0 left open, and the run that closed it:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - 1.0 item
     - Change
     - Run that closed it
   * - ``rtl`` of the lane (144 registers)
     - synthesis keeps every register's encoding (``fsm_encoding`` none), so
       the vectoring CORDICs' first angle registers are no longer recoded
       one-hot
     - "Register pairing rebuild"; rtl passes at both levels in "Rebuild
       from an empty cache"
   * - ``rtl`` of the top (``u_telemetry.beat[0][60]``)
     - the telemetry unit stores only the summary's 177 field bits and adds
       the constant ones when a message is loaded
     - "Register pairing rebuild"
   * - ``drc`` of the top (39 M6 maximum-width markers)
     - the SRAM grids' M5-to-M8 via stacks held to 8 rows of cuts, so that
       each M6 landing under a 1.6 um M8 strap stays within the width rule
     - "Register pairing rebuild"; drc passes at both levels, and again on
       a second draw of windows in "Rebuild from an empty cache"
   * - ``levels`` of the top
     - followed the lane's ``rtl`` item
     - "Register pairing rebuild"
   * - ``clk_axil`` at the crossing registers, up to +49.2 ps at SS
     - ``clk_axil``'s branches are balanced 20 ps ahead of ``clk_core``'s,
       since its balancing buffers keep their delay once routed
     - "Register pairing rebuild"; -10.1 to +8.0 ps at SS and -29.4 to
       -14.2 ps at FF in "Rebuild from an empty cache" (bound 30 ps)
   * - lane clock insertion, 242.7 ps at SS
     - not closed; see Known weaknesses
     - mean 256.3 ps at SS with the port's driving cell, 239.5 ps seen from
       the top ("Rebuild from an empty cache")

Since 1.0 the top also gained a slew stage after its ECO stage, the
threshold swap stage runs at both levels, and the top's ECO stage legalizes
new cells one site clear of the others, clears the clock tree's non-default
rule before it routes again, and repairs hold at the clk_core input ports
against the mean clock arrival of the flat block. This release adds the
clock-gate check: the top-level testbench with the lane, unwrap, fit and
tracker clocks watched at their clock-gate cells against the gate windows of
the specification (section Clocking, Gate windows). It passes every run on
the RTL and the runs ``lone``, ``idle`` and ``sustained`` on the synthesized
and the final netlists of both levels, and it catches hand copies of top
mutants 4, 24, 101 and 104, which the specification no longer calls
equivalent (section Mutation survivors). The README gives the time and
memory of a rebuild from an empty cache.

Figures
~~~~~~~

From the signing run (``make signoff NUM_CORES=8`` in a clean clone of
00523ca, run record "Rebuild from an empty cache"), sign-off's figures unless
named otherwise:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Lane
     - Top
   * - verdict of ``make signoff``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 30 passed
   * - setup slack at SS
     - +0.697 ps
     - +7.756 ps
   * - hold slack at FF
     - +11.1 ps
     - +3.375 ps
   * - setup and hold across both levels (own flat timing)
     - setup +0.7 ps at SS, hold +3.4 ps at FF
     -
   * - lane registers against the top's mean clock arrival (own clock check)
     - +3.1, -5.1, -10.4 ps at SS, TT, FF
     -
   * - ``clk_core`` mean insertion at SS (own clock check)
     - 256.3 ps, skew 33.5 ps
     - 566.9 ps, skew 69.1 ps
   * - sign-off's power over the whole ``sustained`` run (TT)
     - 18.257 mW
     - 52.318 mW, the lane and the SRAMs included
   * - idle over full load, both levels (own power check)
     - 5.33% (6.372 of 119.461 mW)
     -
   * - static IR drop, VDD and VSS
     - 0.113%, 0.130% (share 0.9%)
     - 1.199%, 1.064% (share 2.0%)
   * - SLVT share (own check)
     - 24.7%
     - 15.5% (23.0% over both levels)
   * - placed cells
     - 157,541
     - 24,799 besides the lane by sign-off's count, buffers and ties aside
   * - utilization and aspect at the floorplan (own check)
     - 47.80%, 1.003
     -
   * - scan chains (own scan shift check)
     - two of 9,396 flip-flops
     - 2,285, 2,285, 2,284 and 177; chains 6 and 7 unused

Release verdicts
~~~~~~~~~~~~~~~~

Run on the databases above, in clean clones of 189620c, except the clock-gate
check's netlist runs, which ran in the working tree that became 189620c with
the same bench and scripts (run record "Release 1.1"):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - ``signoff run --release``, ``ptm_lane``
     - SIGNOFF PASS, 27 passed; not applicable: frozen, macros, antenna,
       rebuilt, levels, goals, faults
   * - ``signoff run --release``, ``ptm``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt,
       faults
   * - ``signoff run --only lock,design,bench,coverage,mutants``, both
       levels
     - SIGNOFF PARTIAL, 5 passed, at each level (lock, design, bench,
       coverage and mutants pass); survivors as before this release: lane
       108, top 4, 7, 24, 100, 101 and 104
   * - clock-gate check (``make gate-check gate-check-bad
       gate-check-netlist``)
     - passes every run on the RTL, and ``lone``, ``idle`` and
       ``sustained`` on the synthesized and the final netlists of both
       levels; fails, as it must, on the hand copies of top mutants 4, 24,
       101 and 104
   * - ``make handoff``
     - all 29 views, 15 min 43 s; figures equal to the rebuild's hand-off
       (Elbaite-PTM integration guide, section Measured figures)
   * - CI (``.ci/run``) on a clean clone with an empty ``HOME``
     - passes at 189620c, 16 min 24 s with nothing else running; its ``make
       test`` ran the clock-gate check and its bad inputs

What was not run
~~~~~~~~~~~~~~~~

- A rebuild of both levels from an empty cache in one command within one
  session: the lane takes about 4 h 16 min, the top about 3 h more and the
  sign-off with the own checks 1 h 31 min (README, Time and memory of a
  rebuild). The release databases were
  built stage by stage across sessions with the same stage cache.
- Capture at speed (no constraints), the standard-cell power at SS and FF,
  the block's drop with a chip grid in place of held supply pins, and
  sign-off's DRC on the windows that its sampling leaves out (two draws of
  136 of the top's 676 windows and 69 of the lane's 342; their overlap was
  not read).
- A proof for top mutants 4, 24, 101 and 104 in sign-off: its mutation check
  keeps them as survivors, since its bench may not look inside the design;
  the clock-gate check catches them instead. Top mutant 7 (a sum of 2^39 or
  more) and top mutant 100 (a register 2^32 cycles away) stay listed with
  their bounds in the specification.
- The SRAMs have a typical timing view only, and their layout is empty in
  the GDS.

Known weaknesses
~~~~~~~~~~~~~~~~

Listed here and not fixed in this release. Each fix changes a stage input,
so the layout is rebuilt from that stage on; the next release takes them on.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Weakness
     - Figure
     - Cause and what it costs
   * - ``clk_core`` insertion at the top
     - mean 566.9 ps at SS, 60% of the period (own clock check, signing run)
     - The fit's branch sets the balancing target: the fit sits about
       300 um of wire from the clock port, its gate's branch runs through
       seven repeaters, and the trees of the gates that synthesis infers
       hang under its own (run record "Top rebuild"); every other branch is
       delayed to it. The hold repair that this depth forces is about 6,400
       cells at the top (5,353 after the tree, 625 at global routing, 438 in
       the ECO stage).
   * - fixed input-port hold lead in the top's ECO
     - 8 ps
     - The own flat timing counts the mean clock arrival over both levels'
       registers and the top's constraints over the top's alone; the ECO
       stage repairs the clk_core input ports' hold against a reference
       8 ps earlier, a figure that holds while the lane's lead at FF stays
       near 10.8 ps. A reference whose mean counts the lane's registers
       would replace it.
   * - the top's ECO script
     - ``flow/ptm/eco.tcl``
     - It renames and wraps OpenROAD's ``detailed_placement``,
       ``detailed_route`` and ``repair_timing`` to add its remedies. Its
       reading of the constraints' min input delays takes only lines with
       ``-min``: a port whose min and max delays were equal would be written
       without it and skipped with no error (394 ports read today, none
       equal).
   * - the lane's ECO stage
     - full reroute of 1 h 47 min at about 44.6 GB ("Rebuild from an empty
       cache"); 38 minutes for 12 nets ("Register pairing rebuild")
     - The lane's ECO lacks the top's one-site-clear legalization and its
       clearing of the clock tree's non-default rule, so its incremental
       route can fail on a pin access and fall back to routing every net.
   * - repeated code in the flow
     - the slew stage repeats the ECO script's cell and net record
       procedures (34 lines) and 11 lines of the swap stage
     - kept so as not to change a lane stage input; the swap stage's slew
       step sizes the cell of the violating pin, which for an input pin is
       the load and not the driver.
   * - the lane's setup margin
     - +0.697 ps in the signing run (+2.4 ps after the swap stage of the
       build before, "Register pairing rebuild")
     - Detailed routing does not repeat from build to build, so a rebuild
       can land a little either side of 0 and need the ECO or swap stage.
   * - no spare cells, long lane chains
     - lane chains of 9,396 flip-flops against the top's 2,285; scan ports
       6 and 7 unused
     - A metal-only ECO has no spare cells to use, and the lane's two chains
       set the shift time (9,396 shifts at 10 ns, 94 us a pattern).

The swap stage no longer renames nets: since "Register pairing rebuild" the
clock stage names each port-side buffer's output net apart from the buffer,
and the swap stage stops on a net that shares its name with an instance.

Release 1.0
-----------

Release 1.0 was made from commit b8b7d54 (its release run); its records and
these notes landed at commit 3e6e3f2.

Release 1.0 is the polarization transient monitor ``ptm`` with one hardened
log lane ``ptm_lane``, routed to GDS for ASAP7 at 1.0625 GHz. The block is
not signed off: four items stay open, and each is listed below with its
figure and cause. Every other check of the sign-off passes at both levels.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Content
   * - RTL
     - ``ptm`` and ``ptm_lane`` in SystemVerilog, frozen, with ``LANES`` = 1
   * - Verification
     - the bit-exact reference model, generated cases, the top-level and unit
       testbenches, the four-state reset check and the scan shift check
   * - Constraints
     - modes ``func`` and ``shift`` at both levels
   * - Flow
     - every stage from synthesis to GDS at both levels, with the ECO stage
       on each routed database and the top's swap stage, rebuilt by ``make
       signoff`` from a clean checkout
   * - Sign-off
     - the configurations and limits of both levels and the list of open
       items
   * - Hand-off
     - ``make handoff``, which builds the GDS, LEF, Liberty, netlists,
       parasitics, constraints, pin order and power figures of both levels
       (see the Elbaite-PTM integration guide)
   * - Documents
     - the specification, the interface, the integration guide, the design
       review, and the run records

Figures
~~~~~~~

Each figure comes from the release run (run record "Release 1.0"), made on the
databases of the runs "Lane rebuild" and "Top rebuild".

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Lane
     - Top
   * - setup slack at SS (sign-off)
     - +4.6 ps
     - +7.7 ps
   * - hold slack at FF (sign-off)
     - +10.1 ps
     - +3.0 ps
   * - setup and hold across both levels (flat timing)
     - setup +4.6 ps at SS, hold +1.5 ps at FF
     -
   * - lane registers against the top's mean clock arrival
     - +6.9 ps at SS, -7.4 ps at FF
     -
   * - standard-cell power, idle and full load (TT)
     - 0.75 mW, 110.3 mW
     - 5.67 mW, 9.57 mW
   * - idle over full load, both levels
     - 5.35% (6.4 of 119.8 mW)
     -
   * - sign-off's power over the whole ``sustained`` run (TT)
     - 18.3 mW
     - 52.4 mW, the lane and the SRAMs included
   * - SLVT share
     - 25.0%
     - 15.0% (23.1% over both levels)
   * - placed cells
     - 157,991
     - 36,809, the lane aside
   * - DRC markers judged by sign-off
     - none
     - 39 (M6 maximum width)

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Figure
     - Cause
   * - ``rtl`` of the lane
     - 144 of 18,444 registers reported different, 17 RTL registers without
       a partner
     - Yosys's FSM pass recodes the first angle register of each vectoring
       CORDIC one-hot under the register's own name. Keeping the encoding
       (``fsm_encoding`` none on the CORDIC modules) clears it on the unit
       and needs a new lane synthesis and layout.
   * - ``rtl`` of the top
     - 1 of 7,149 registers reported different (``u_telemetry.beat[0][60]``)
     - Bit 188 of ``summary_copy`` only ever loads a 1 and has no reset, so
       synthesis keeps no register for it, and the comparison starts from a
       state where the RTL's bit is 0.
   * - ``drc`` of the top
     - 39 M6 maximum-width markers over the event-log SRAM
     - probably the M6 landings of the SRAM grid's M5-to-M8 via stacks under
       the 1.6 um M8 straps (not confirmed)
   * - ``clk_axil`` at the crossing registers (the project's clock check)
     - up to +49.2 ps from ``clk_core``'s mean at SS, bound 30 ps
     - spread of the routed ``clk_axil`` tree; the tree stage balanced every
       branch within 14.9 ps on placement parasitics
   * - lane clock insertion
     - 242.7 ps at SS
     - The lane's clock pin sits next to the top's clock entry, and the
       lane's tree did not get shorter.

The top's ``levels`` item follows the lane's open ``rtl`` item.

What was run
~~~~~~~~~~~~

The release run was ``make signoff`` in a clean clone of commit b8b7d54. No
stage ran again, since the content of every stage's inputs matched the cached
databases, so the run went to the full sign-off of both levels and the
project's checks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - sign-off of ``ptm_lane``
     - SIGNOFF OPEN, 26 passed, open: rtl
   * - sign-off of ``ptm``
     - SIGNOFF OPEN, 27 passed, open: rtl, drc, levels
   * - ``signoff run --release``, ``ptm_lane``
     - SIGNOFF FAIL, 26 passed, failed: rtl
   * - ``signoff run --release``, ``ptm``
     - SIGNOFF FAIL, 27 passed, failed: rtl, drc, levels
   * - the project's checks
     - all pass except the top's clock check at SS (``clk_axil``)
   * - ``make handoff`` in the same clone
     - all 29 views written
   * - CI (``.ci/run``) on a clean clone of commit 85765ff
     - passes

Not run for this release: a rebuild of both levels from an empty cache,
capture at speed (no constraints), the standard-cell power at SS and FF, the
block's drop with a chip grid in place of held supply pins, and the
sign-off's DRC on the windows that its sampling left out (136 of the top's
676 windows were checked). The SRAMs have a typical timing view only, and
their layout is empty in the GDS.
