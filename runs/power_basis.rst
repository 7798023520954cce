Power basis of the idle ratio
=============================

Idle standard-cell power is held to 14% of full load, where full load is
back-to-back snapshots. The project's check (``make power-ratio``) judges
this ratio and read 4.76% (5.5 of 116.3 mW over both levels) in "Top
routing". Sign-off's power check gives 17.7 mW for the lane and 51.0 mW for
the top on the same testbench workload. The two figures answer different
questions, and this run sets out the basis of each on the routed databases of
"Lane routing and sign-off" and "Top routing" (build/ptm_lane/6_final.odb and
build/ptm/6_final.odb).

Project check
-------------

Both windows are read on the same basis. The libraries are the typical
corner's, the parasitics are each level's 6_final.spef, and the activity comes
from Verilator SAIF traces of the RTL testbench, taken as the difference between a
trace that stops at the window's start and one that stops at its end. The idle
window is 4,000 cycles without traffic in the ``idle`` run (1,726.7 to 5,490.7
ns). The full-load window in the ``sustained`` run starts when the first
snapshot ends and stops at the last summary's departure (330.3 to 4,568.6 ns).
Register outputs (18,798 of the lane's 18,802 registers, 7,031 of the top's
7,044), the outputs of the 11 cells that the top's RTL names (four clock
gates, six SRAMs and the lane) and the inputs are set from the trace. The
other pins (557,451 in the lane, 125,504 at the top) get their activity by
OpenSTA's propagation. Macros are left out of both figures.

The clocks are deleted after the constraints are read, so each clock port
carries its simulated toggles into the tree and a stopped gate quiets its
branch. The check walks the tree from the clock ports to the registers and
macros (1,031 cells on 936 nets in the lane, 1,368 cells on 1,100 nets at the
top) and reports its power in each window. The verdict fails if the two
windows count a different tree or if the tree does not switch at full load::

    level         idle mW    load mW    ratio  idle clock mW  load clock mW
    ptm_lane        0.663    107.624    0.62%          0.006         10.428
    ptm             4.872      8.681   56.12%          2.624          3.136
    block           5.535    116.305    4.76%          2.629         13.563
    POWER RATIO PASS: idle 4.76% of full load, limit 14%

The lane's tree draws only leakage when idle because the top's gate stops the
lane clock. With no traffic the top's root and gates keep running for the
timestamp, the slot phase and the control state, which is the 2.6 mW of the
top's tree.

Sign-off
--------

Sign-off reads the same corner. Its extraction gives the same values as
6_final.spef (the files differ only in how hierarchical names are escaped).
The activity comes from a zero-delay run of the final netlist over the whole
``sustained`` run, 0 to 17,704.9 ns, with every pin set from the simulation
(576,005 pins in the lane, none left to propagation), clock pins included.
There is no idle figure. At the top, macros account for 45.3 of the 51.0 mW.
The lane is counted at the 17.7 mW of its own sign-off run, and each SRAM at
its Liberty power plus the 2.0 or 1.2 mW that the specification's drop
analysis counts for it. The top's standard cells draw 5.7 mW.

Comparison
----------

To separate the window from the activity, the project's method was also
applied to sign-off's window (the whole ``sustained`` run, 0 to 17,704.0 ns). It reads
22.3 mW in the lane and 5.97 mW at the top, against sign-off's 17.7 and 5.7
mW. The clock trees agree within 3% (lane 2.44 against 2.52 mW, top 2.77
against 2.78 mW). The factor of five between 116.3 and 23.4 mW is therefore
mostly the window, because the lane clock runs for 22.5% of the whole run (the
density of clk_core in sign-off's activity) and for at least 90% of the
full-load window.

The rest is the lane's logic. Without its tree, the lane's combinational cells
read 11.7 mW by propagation and 7.5 mW by simulation over the same window, and
the lane's internal and switching power are both about 26% higher. The
parasitics are identical, so the cause is activity that OpenSTA propagates
through the lane's arithmetic stages rather than takes from a simulation of
the netlist. This inflates full load, not idle, where the lane is stopped. If
the lane's full-load logic is scaled down by the same factor of 1.55, full
load falls to about 93 mW and the ratio rises to about 6%, still within the
14%.

.. list-table::
   :header-rows: 1

   * - method
     - corner
     - window
     - parasitics
     - activity source
     - clock tree
     - idle mW
     - full mW
     - ratio
   * - own check, ``make power-ratio`` in build/power_basis
     - TT
     - idle 1,726.7 to 5,490.7 ns of ``idle``; full 330.3 to 4,568.6 ns of ``sustained``
     - 6_final.spef of each level
     - RTL trace on registers, named cells and inputs; the rest propagated
     - included: lane 0.006 and 10.43 mW, top 2.62 and 3.14 mW
     - 5.535 (lane 0.663, top 4.872)
     - 116.305 (lane 107.624, top 8.681)
     - 4.76%
   * - own method over the whole run, build/power_basis/whole
     - TT
     - 0 to 17,704.0 ns of ``sustained``
     - 6_final.spef of each level
     - as above
     - included: lane 2.44 mW, top 2.77 mW
     - 5.535 (same idle window)
     - 28.235 (lane 22.265, top 5.970)
     - not judged
   * - sign-off ``power`` in build/signoff, full runs of "Lane routing and sign-off" and "Top routing"
     - TT
     - 0 to 17,704.9 ns of ``sustained``
     - sign-off's extraction, same values
     - gate-level simulation, every pin
     - included: lane 2.52 mW, top 2.78 mW
     - not measured
     - 23.4 standard cells (lane 17.7, top 5.7); top 51.0 with macros
     - none

Limits and checks
-----------------

- The whole-run figures come from two additional traces
  (``+power_to_ns=0.001`` and ``+power_to_ns=17704``) and ``make power-ratio
  POWER_WORKLOADS="idle=idle sustained=whole"``. The verdict of that run
  (19.6%) has no meaning, because its window is not full load.
- ``make power-ratio-bad`` fails on its verdict line with the sustained run in
  the idle slot.
- The tree must be walked on the database and not taken from the timer's
  clock network before the clocks are deleted. The timer keeps that network
  and reads the deleted clocks, which put the top at about 1e31 mW and the
  lane 0.4 mW high.
- The ratio of about 6% is an estimate. The full-load figure of the project's
  check rests on propagated activity in the lane, and neither method counts
  glitches.
