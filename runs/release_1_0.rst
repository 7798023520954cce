Release 1.0
===========

The release run is ``make signoff NUM_CORES=8`` in a clean clone of commit
b8b7d54 (later commits change only documents and records), with ``build/`` linked to the flow's cache folder. Every stage found
its inputs unchanged, because the cached databases of both levels were built
by the same flow, so the run went straight to sign-off::

    synth ptm_lane: inputs unchanged
    ...
    eco ptm: inputs unchanged
    swap ptm: inputs unchanged
    gds ptm: inputs unchanged

The stage stamps hash the content of each stage's inputs, not their paths or
dates, so a clean clone reuses the cached databases only where the committed
flow would build the same ones. The lane's databases come from the run "Lane
rebuild" and the top's from "Top rebuild". Beside the release run, and from
the same clone, ``signoff run --release`` ran at both levels (3 threads
each), and ``make handoff`` in the same clone built all 29 hand-off views from the
same databases into a folder of its own.

Verdicts
--------

The release run::

    SIGNOFF OPEN ptm_lane (not signed off): 26 passed; open: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN ptm (not signed off): 27 passed; open: rtl, drc, levels; not applicable: frozen, antenna, rebuilt, faults

The release bars (``signoff run --release``), under which nothing may be
open::

    SIGNOFF FAIL ptm_lane (not signed off): 26 passed; failed: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL ptm (not signed off): 27 passed; failed: rtl, drc, levels; not applicable: frozen, antenna, rebuilt, faults

They fail on the open items only. The first ``--release`` run of the top was
killed by the kernel for lack of memory while three sign-off runs shared the
machine, and was run again after the release run's own top sign-off had
ended.

The lane's open item is rtl (144 registers of the vectoring CORDICs), and the
top's are rtl (one telemetry register), drc (39 M6 maximum-width markers) and
levels, which follows the lane. Every other check passes at both levels,
among them slack (lane setup +4.6 ps and hold +10.1 ps, top setup +7.7 ps and
hold +3.0 ps), clocks, electrical, lvs, ir, power, gatesim, equiv, mutants,
coverage and record.

Project checks
--------------

``make -k own-checks`` ran every check after the sign-off runs, and the
target failed on one of them:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset check
     - passes
   * - scan shift
     - passes, 2 chains of the lane and 8 of the top
   * - utilization and aspect
     - passes, 47.80% at the floorplan, 1.003:1
   * - SLVT share
     - passes, 23.1% over both levels
   * - clock tree of the lane
     - passes
   * - clock tree of the top
     - fails at SS: ``clk_axil``'s crossing registers up to +49.2 ps from
       ``clk_core``'s mean of 566.1 ps, 16 of 98 beyond 30 ps; passes at TT
       and FF, and the lane's registers are within 6.8 ps of the top's mean
       at every corner
   * - flat timing at SS
     - passes, setup +4.6 ps, hold +8.3 ps
   * - flat timing at FF
     - passes, hold +1.5 ps
   * - idle over full load
     - passes, 5.35% (6.4 of 119.8 mW)

Open items
----------

The open items, with their figures and causes, are those of the Elbaite-PTM
release notes (section Release 1.0) and of ``signoff/pending``: ``rtl`` at both levels, the M6
maximum-width markers of the top's ``drc``, and ``clk_axil``'s spread at the
crossing registers at SS in the project's clock check.

Not run
-------

The flow stages did not run again, since none of their inputs had changed. A
rebuild of both levels from an empty cache takes longer than the release run
was given (the lane's detailed route alone takes about 80 minutes and the
top's ECO about 105). The sign-off's DRC of the top ran on 136 of the die's
676 windows, as in every run.
