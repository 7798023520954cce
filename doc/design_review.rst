Elbaite-PTM design review
=========================

The plan was checked for faults that a concrete case can show, and each finding
below was fixed in the plan. A row gives the failing case, its severity, the fix (or the reason
for none) and the testbench run or model test that covers it. Testbench runs are
named as in tests/cases, and model tests are methods of the reference model's
unit tests. The fixes are described in full in the Elbaite-PTM specification,
and the outcomes seen at the ports in the Elbaite-PTM interface.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The common phase passes half a turn between bins 100 and 101. The
       determinant's angle wraps, the recovered phase jumps by half a turn and
       bin 101 arrives as the negated matrix. With the half angle taken as the
       rotation, bin 101 reads -0.4 turn where 0.1 turn is expected, and no
       whole number of turns puts it back, so every later bin is half a turn off.
     - serious
     - The quaternion is negated when its real part w is negative, the angle is
       2 atan2(\|v\|, w) in 0 to 0.5 turn and the branch is a whole turn along
       the axis.
     - phase_wrap run, test_phase_wrap_between_bins
   * - O2
     - The rotation at bin 0 drifts from 0.49 to 0.51 turn over a few snapshots.
       The intercept jumps by one turn, the speed reads about 49 times too high
       and an event opens on slow drift. An intercept beyond 0.5 turn also
       overflows its 16-bit field.
     - serious
     - The intercept is folded to its principal value, and the tracker takes
       each SOP on the branch nearest the previous one by the unwrap's d rule.
     - drift run, test_sop_drift_across_half_turn
   * - O3
     - The lane clock enables drop after the deal's last read while about 35
       bins per lane and the fit's moment read are still to come. A lone
       snapshot's result appears only when the next snapshot arrives.
     - serious
     - The lane and unwrap clock enable is the deal's busy flag, or a drain
       counter covering the lane pipeline and the k round trip, or the fit
       reading moments.
     - lone run
   * - O4
     - The unwrap registers only the odd bin's k, so lane 0 receives k(4w) a
       cycle before lane 1 receives k(4w+1). Since both lanes are the same
       macro, lane 0 applies k(4w+2) to bin 4w, one turn off at every branch
       crossing between bin pairs.
     - serious
     - Both bins' k are registered at the same edge and only the odd bin's k
       feeds back. The k latency is a constant of the lane.
     - branch run (crossings at even and odd bins)
   * - O5
     - With back-to-back snapshots the deal's last read of one bank and
       ingest's first write of the next snapshot fall in adjacent cycles. A
       registered bank-free flag is a cycle late, fde_tready misses a write
       slot and snapshots complete every 258 cycles.
     - serious
     - With two lanes a bank is released when the deal starts to read it, and
       the deal starts on ingest's last-write strobe. With one lane the bank
       is released after its last read.
     - sustained run, FIGURE snapshot_cycles at most 256
   * - O6
     - Bin 0 always starts at k = 0. When the rotation at bin 0 is close to
       0.5 turn, one LSB of noise moves its principal value to the other side
       of the half turn and the whole snapshot unwraps onto the other branch.
       The fitted SOP then moves by about 0.18 turn between two snapshots that
       differ only in noise. The jump grows with the turn of the axis across
       the band, and it is 0.32 turn for the pair of snapshots in
       test_bin_zero_near_half_turn.
     - serious
     - Bin 0 takes the previous snapshot's saved bin 0 (r, effective axis, k)
       as its neighbour and computes its k by the same rule as every other
       bin. Only the first snapshot after a reset forces k(0) to 0.
     - drift run, test_bin_zero_near_half_turn
   * - O7
     - A bin whose rotation is exactly a whole turn has v = 0 and no axis.
       With a zero axis the sign s reads +1 and the next bin's k continues
       with the wrong sign, so every remaining bin of the snapshot is two
       turns off.
     - serious
     - Axis substitution: a bin without an axis uses the last defined axis
       across both lanes, both for its own unwrapped vector and as the next
       bin's neighbour.
     - branch run, test_whole_turn_bin_keeps_branch
   * - O8
     - A host read of a result that is wider than 32 bits can return words
       from two different snapshots.
     - minor
     - The upper words are latched when the lowest word is read.
     - host run
   * - O9
     - With one lane, the unwrap's second step would compose a bin that does
       not exist.
     - minor
     - The second step is bypassed when LANES is 1.
     - lone run with LANES = 1
   * - O10
     - The snapshot SRAM gives read data for one cycle only, and the deal
       would lose it while it is still dealing the previous word.
     - minor
     - The deal captures each word in the write slot that follows the read.
     - sustained run

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - clk_axil logic is reset alone while the request and acknowledge toggles
       are both 1. Only the host side returns to 0, so the core sees a new
       request and replays the last write. A read in flight returns its
       acknowledge after release and every later read returns the data of the
       access before it. A core reset alone replays the last host write into
       the freshly reset registers.
     - serious
     - Each domain sees the other's reset. While either is in reset the core
       discards a captured request and sets the acknowledge equal to the
       request, and the host side keeps its ready outputs low until the two are
       equal after both resets. The core finishes an access already handed
       to it without answering and holds the next request until it has, so
       the minimum rst_axil_n length need not cover the longest host access;
       the first transfer after a host reset can wait for it instead.
     - reset_axil, reset_core and reset_both runs, with the reset in each cycle
       of a host transfer
   * - L2
     - At power-up or a reset while idle, the synchronous reset of a clock-gate
       enable closes the gate first. Telemetry, tracker and lane clocks stop,
       and tlm_tvalid, alarm and the lane valid bits keep random values.
     - serious
     - The synchronized reset is ORed into every clock-gate enable, port valid
       and ready registers are on ungated clocks, and the gate latch and the
       lane input register count in the minimum reset length.
     - four-state simulation after reset, reset runs from a random start
   * - L3
     - rst_core_n falls and the core flip-flops reset at clk_core edge 3, but the
       AXI4-Lite ready outputs first fall at clk_axil edge 4, so a transfer is
       accepted after the logic behind it is in reset. fde_tready falls at the
       edge at which ingest resets, and a beat is lost.
     - serious
     - Resets are staged. Ready and valid outputs clear from the synchronizer's
       second stage and the logic behind them enters reset one clk_axil cycle
       later. On release the ready outputs rise last.
     - reset_core, reset_axil and reset_both runs, with a transfer offered in
       every cycle around assertion and release
   * - L4
     - The first snapshot after a reset has no previous SOP, timestamp or window
       entry. Registers without reset give an unknown speed and alarm, and
       registers reset to zero give a saturated speed and a false event after
       every reset.
     - serious
     - A previous-valid flag and a valid bit on every window entry. The first
       snapshot after a reset, or after the tracker is enabled, gives no speed,
       no histogram count and no window entry.
     - reset_core and reset_both runs, test_first_snapshot_after_reset
   * - L5
     - A host write or clear lands between the tracker's read and write of the
       same histogram word, and one of the two changes is lost although the
       host received OKAY.
     - serious
     - One sequencer owns the histogram SRAM and holds it from the read to the
       write of every read-modify-write. The later-accepted operation wins.
     - host run, with writes and clears on the words that updates reach
   * - L6
     - With telemetry held off, the event log can overrun records that were
       never sent, and with 8-bit pointers a full log reads as empty.
     - minor
     - A 9-bit unsent count, a lost-record counter and a stated drop rule (the
       oldest unsent record is overwritten).
     - events run
   * - L7
     - The 48-bit timestamp and a 128-bit record can tear across 32-bit reads.
     - minor
     - The remaining words are latched when the first word is read.
     - host and events runs
   * - L8
     - A window length or threshold written during the window scan, or a
       window of 0 or above 64, gives an undefined maximum.
     - minor
     - Configuration is latched once per snapshot and out-of-range fields are
       clamped.
     - host run

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Four dependent CORDIC vectorings of 16 iterations, at about 310 ps an
       iteration at SS, fit two to a 941 ps stage. The lane needs about 50
       stages, not 30, and its CORDIC adders alone reach 19,000 to 24,000
       cells, above the 18,000 estimated.
     - serious
     - Quaternion extraction with eight real multiplies replaces projection by
       rotators, a stage holds at most two iterations, the lane is estimated
       at 20,000 to 25,000 cells, the lane is synthesized before the outline
       is fixed and the floorplan is drawn for both lane counts.
     - cell count per level at the first synthesis, placed timing at the slow
       corner
   * - B2
     - Sign-off counts each lane at its outline, so the planned floorplan reads
       62% utilization where 48% was meant.
     - serious
     - Utilization is defined as the standard-cell area of both levels plus the
       SRAM area over the top's core area, measured by the project's own
       script. The outline is derived from it at RTL freeze.
     - floorplan check in CI
   * - B3
     - Three 256x128 SRAMs with a 12 um channel each need 86 um in a 75 um
       column, and 84 + 42 + 42 um of SRAM stacked in 170 um of height leave
       no halo.
     - serious
     - S0 (R0) faces an ingest channel on the west edge, S1 (MY) sits back to
       back with it and S2 (R0) shares a channel with S1, 74 um in all. The
       small SRAMs move east beside the tracker.
     - floorplan script, macro placement checks
   * - B4
     - The unwrap loop is two steps of about 300 ps, not 200 ps. The lane
       flip-flops clock about 85 ps after the top's, so the d to k path uses
       about 880 of 941 ps, and about 430 lane inputs miss hold at FF by about
       58 ps.
     - serious
     - The bin pair's map is composed a cycle ahead so that the loop holds one
       select, one add and one clamp. The lane clock is tapped early against
       the routed lane's insertion delay, and lane timing views are written one
       corner per session without a driving cell on the clock.
     - flat timing across the hierarchy at SS and FF
   * - B5
     - The growth allowance leaves out known hold buffers: about 640 SRAM
       inputs at 50 ps of hold, scan hold repair and lane inputs, about 6,000
       cells in all, which moves the total and the lane-count choice.
     - serious
     - Hold repair is part of the estimates before LANES and the outline are
       fixed. The top is planned at 18,000 cells.
     - placed cell counts at the trial placement and the first route
   * - B6
     - 2.0% plus 1.0% of static IR drop is not under 3%.
     - minor
     - The top takes 2.0% and each lane 0.9%.
     - static IR drop at both levels
   * - B7
     - A lane abstract written with every layer blocked closes M7 over the
       lanes.
     - minor
     - The floorplan needs no top-level routing over the lanes.
     - routing of the top
   * - B8
     - Stock M6 straps over the SRAMs leave too few tracks for the 384 wires
       that cross them.
     - minor
     - No M6 straps over the SRAMs. The crossing load is about a third of the
       M6 tracks.
     - power grid script, routing congestion of the top

Clock plan
----------

The clock plan was changed after the first routed top, whose tree reached about
580 ps at SS, needed 13,662 hold buffers and missed hold at the S2 SRAM's write
inputs. The changed plan (Clock tree in the specification) was read against the
requirements alone, and the findings below were taken into the plan or answered.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan gives no insertion delay for the block, although the output
       ports' budgets and the chip's clock balance depend on it.
     - serious
     - Port budgets are taken at the registers' mean clock arrival, so the
       insertion does not eat the block's budgets. The insertion at SS and FF
       that the chip must balance against is measured after routing and given
       to the integrator with the block's timing views. The top's hold repair
       takes the mean over the top's registers alone, while flat timing counts
       the lane's registers too, which sit 10.8 ps ahead at FF; rebuilt from
       an empty cache, the flat timing at FF failed by 2.7 ps from
       ``scan_in[1]``. The top's ECO now repairs the clk_core input ports'
       hold against a reference 8 ps earlier, and the flat timing at FF
       passed (+3.4 ps) in the next ``make signoff`` (run record Rebuild from
       an empty cache). The 8 ps is fixed and holds while the lane's lead
       stays near that figure.
     - clock-tree stage report, sign-off clocks and slack
   * - C2
     - Paths between the lane and the top share only the clock port, so 5%
       OCV applies to the whole insertion on both sides.
     - moderate
     - Timing across the hierarchy is checked flat at SS and FF with OCV, and
       the lane keeps 15 ps of hold margin for the difference.
     - flat timing at SS and FF
   * - C3
     - Balancing buffers of another threshold than the tree scale differently
       from SS to FF, so branches balanced at SS drift apart at FF.
     - moderate
     - Balancing buffers at the top are SLVT like the tree. Branch arrivals are
       reported at SS by the clock-tree stage and judged at every corner by
       sign-off.
     - sign-off clocks at SS, TT and FF
   * - C4
     - An SRAM that aims 10 ps early with a 15 ps balancing tolerance can still
       be 5 ps late, and 25 fF on a shared tree net slows the registers behind
       it.
     - serious
     - Each SRAM gets its own buffer, fed one level above the nearest leaf
       buffer, and aims 15 ps ahead. Hold repair and the ECO stage take what
       remains, and SRAM figures rest on a typical-only model.
     - sign-off hold at FF on the SRAM inputs
   * - C5
     - The lane's timing views carry the lane's insertion only inside their
       arcs, so the top's match to the lane's registers can't be read from
       them alone.
     - moderate
     - The views record the mean insertion at the lane's registers for each
       corner, the top's tree uses the routed lane's record, and the match is
       judged in flat timing of both netlists.
     - own clock check, flat timing
   * - C6
     - ``clk_axil`` enters on its own port, so its phase to ``clk_core`` holds
       only if the chip keeps it.
     - moderate
     - The chip divides ``clk_axil`` from ``clk_core`` at the source and keeps
       the two phase-aligned (Interface), and the two clocks are timed
       together as related clocks.
     - sign-off crossings and slack
   * - C7
     - The lane's gate is clocked a few microns after the port, while its
       enable is launched by registers at the full insertion, which shortens
       the enable's setup window.
     - minor
     - The enable path is a single register to the gate and is timed in mode
       ``func`` by sign-off. Test enables of every gate are joined to
       ``scan_en``.
     - sign-off slack in ``func`` and ``shift``
   * - C8
     - Leaf-ordered chains still cross leaves and gated branches, where shift
       hold sees the skew between them.
     - moderate
     - Chains never mix clocks or levels. Hold is repaired with ``scan_en``
       free, and the scan shift simulation runs on the final netlist.
     - scan shift simulation, sign-off hold in ``shift``
   * - C9
     - With the platform's default cap, hold repair may stop with violations
       left.
     - moderate
     - The run record gives the hold-buffer count, and the ECO stage repairs
       what remains on the routed database.
     - clock-tree stage report, ECO stage report
   * - C10
     - The SLVT tree and the ungated top tree leak and toggle at idle.
     - minor
     - Idle and full-load power are taken on the same basis with the tree
       included, and judged against the 14% limit.
     - own power-ratio check

Crossing balance
----------------

After release 1.0, clk_axil's branches were set to aim 20 ps ahead of the
balancing target with a 22 ps balancing step (run record "Register pairing
rebuild"). The change was read against the requirements alone. Each finding
names the measurement that decides it. The figures in the fix column come
from the project's clock check and sign-off on the final top (run record
"Register pairing rebuild", section Top sign-off), with the routed database
before the ECO stage (section Top, detailed route) where the shift is
named.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The 20 ps lead was derived from a routed shift that already contained
       the short balancing step and the buffers' spread, so the lead and the
       22 ps step may correct the same error twice, or leave the crossing
       registers up to about +37 ps at SS if the spread is not in it.
     - serious
     - Answered for this build. Routing moved clk_core's mean 22.3 ps
       earlier at SS and clk_axil's 9.7 ps, a relative shift of 12.6 ps
       against the 20 ps lead: the lead over-corrects by about 7 ps. On the
       final database the crossing registers read -5.8 to +12.7 ps at SS,
       inside the bound. The balancing buffers' routed stage delay was not
       measured. Calibrating the tree stage's RC for the double-spaced clock
       wires would remove the cause and is not done. Rebuilt from an empty
       cache (run record of that name), the crossing registers read -10.1 to
       +8.0 ps at SS.
     - own clock check at SS on the routed top
   * - X2
     - At FF clk_axil now arrives early (-29.2 to -12.5 ps on the estimate),
       which moves the hold risk to paths from clk_axil to clk_core and to
       scan chain segments that change clock.
     - serious
     - Answered. At FF the crossing registers read -24.7 to -9.6 ps on the
       final database. Chains never mix clock domains (Modes in the
       specification), so no chain segment crosses. Sign-off's slack passes
       at FF in ``func`` and ``shift`` (hold +0.979 ps, at the S1 SRAM's
       write data, not at the crossing), and the ECO stage added 700 cells
       (its report). Rebuilt from an empty cache: -29.4 to -14.2 ps at FF,
       sign-off's hold +3.141 ps at ``u_telemetry/summary_copy[92]`` from
       ``scan_in[1]``, not at the crossing.
     - sign-off slack at FF, ECO stage report
   * - X3
     - A lead fixed in picoseconds at SS, made of a chain of about 24
       buffers, will not track clk_core's wire-dominated trunk from SS to FF.
     - serious
     - Answered for this build. The routed shift was 12.6 ps at SS, 7.4 at
       TT and 5.1 at FF, so the fixed lead leaves the crossing earliest at
       FF: worst -24.7 ps on the final database, 5.3 ps inside the bound. A
       balance at SS and FF together stays the remedy if FF leaves the
       bound. Rebuilt from an empty cache, with another detailed route, the
       worst reads -29.4 ps at FF, 0.6 ps inside the bound.
     - own clock check at FF and TT
   * - X4
     - A clk_axil branch read 20 ps late can become the latest branch and
       raise the target for every clk_core branch, and the 22 ps step can
       overshoot by up to 7 ps since chains are never shortened.
     - moderate
     - Answered for this build: the target was not raised. Tree stage: 735
       balancing buffers against 825, clk_core mean 582.6 ps against 596.1 ps
       on the estimate; routed, 560.3 ps against release 1.0's 566.1 ps at
       SS.
     - tree-stage report
   * - X5
     - The lead rests on one release's floorplan and routing, and the bound
       applies to each register, not to a branch mean.
     - moderate
     - Answered for this floorplan. The own clock check reads every one of
       the 98 crossing registers (worst +12.7 ps at SS, -24.7 ps at FF on the
       final database). The lead rests on two routed builds of one
       floorplan; another floorplan needs the check again. A trim of the
       clk_axil branches on the routed database is the fallback.
     - own clock check
   * - X6
     - Acceptance must be measured on the routed top at every corner, not
       inferred from the tree-stage estimate. Clocking the host interface
       from clk_core with an enable would remove the crossing's balance
       altogether, at the cost of a multicycle exception.
     - moderate
     - Answered: the final top passes the own clock check at SS, TT and FF,
       and sign-off's slack and clocks pass. The interface change is not
       taken, because it changes the RTL's clocking.
     - own clock check, sign-off slack and clocks
