Lane routing and sign-off
=========================

The lane from the clock-tree run (see "Lane clock tree and global route") was
routed with the platform's detailed router on 8 threads, filled, extracted and
streamed to GDS, and its timing views were written one corner at a time. The
full sign-off then ran on it (signoff 1.6d, both modes, -j 4, 52 minutes).

Detailed routing
----------------

Detailed routing took 82.5 minutes and ended with no violation after the
first iteration's 41,798. The antenna check found none, so no diode was
inserted and no net was rerouted. The router held about 41 GB for most of the
run, and no other large job can run beside it::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Design area 22206 um^2 69% utilization.

Views
-----

The routed lane's mean insertion, from the extracted parasitics and a port
with no driver, is 225.7 ps at SS and 176.9 ps at TT, against 251.6 ps and
197.3 ps from the clock-tree stage's estimate. The trial top was balanced
against the clock-tree figures, so its lane tap is about 26 ps late for the
routed lane (at SS).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup slack, worst (func, SS)
     - +7.2 ps
   * - hold slack, worst (FF)
     - +9.7 ps
   * - clock insertion at SS, skew, slew at TT
     - 250.0 ps, 27.0 ps, 40.5 ps
   * - port registers from the mean
     - 14.5 ps
   * - cells (logic, placed with fill)
     - 146,761, 167,029
   * - wire length
     - 538,465 um, mostly M2 and M3
   * - power over the bench workload
     - 17.7 mW (clock 2.5 mW)
   * - IR drop (sign-off's own analysis)
     - 0.12%

The verdict is SIGNOFF FAIL with 23 checks passed (drc, lvs, slack, clocks,
electrical, sdc, ir, routing, gatesim, equiv, mutants among them). The
following items failed:

- size, with 146,761 logic cells against at most 66,000. The limit was
  derived from the first estimate of 22,000 cells a lane (Levels and sizes in
  the specification), and the lane is 104 stages deep.
- rtl, where the next states of 1,005 of 14,236 registers differ from the
  RTL. 4,336 RTL registers find no partner, most of them in two-dimensional
  arrays that the netlist names with one flattened index (flag_delay[0][100]
  for flag_delay[1][0]). The reported registers are likely those that these
  arrays feed, which was not shown. equiv and gatesim pass on the same
  netlist.
- record, because the sign-off record had no row for the lane.
- coverage (listed as open), with 81.4% of branches (48 of 59) against a bar
  of 90.

By default the drc item runs the deck on 69 of the die's 342 windows. The
24,882 markers in 16 rules that stock blocks also break are not judged.

The project's clock-tree check passes at all three corners on the same
database. The static IR-drop check of the project, with the sustained window's power and the
lane fed only at its M7 pins, reads 1.03%, which is above the lane's 0.9%
share.
