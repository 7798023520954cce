Release 1.1
===========

Release 1.1 was made from commit 189620c. It changes no stage input of
either level after commit 00523ca, whose clean checkout passed ``make
signoff`` (run record "Rebuild from an empty cache", section Top ECO with the
input-port repair, and make signoff), so its databases are the ones judged
there. Every run below used a clean clone of 189620c whose ``build`` links to
the same stage cache, each sign-off run with its own ``--out``.

Stage cache
-----------

The stamps of both levels were copied to a scratch folder and ``make
gds-ptm_lane abstract-ptm_lane gds-ptm`` ran against it with every stage's
command replaced by ``false``, so that nothing could be built. All 24 stages
read "inputs unchanged": the committed flow of 189620c would build exactly the
cached databases.

Release bars
------------

``signoff run --release`` at each level, side by side on 5 threads each:

::

    SIGNOFF PASS ptm_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS ptm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's run took 41 minutes and the top's 45. Their figures are those of
the signing run: lane setup +0.697 ps at SS, hold +11.1 ps at FF, power
18.257 mW, IR drop 0.130%, wire 548,260 um; top setup +7.756 ps, hold
+3.375 ps, power 52.318 mW, IR drop 1.199%, wire 342,326 um, cell area
5,482.3 um2. The release's coverage reads lines 98.6% and branches 93.9% in
the lane and 97.5% and 95.8% at the top. drc ran on 136 of the top's 676
windows and 69 of the lane's 342, the same draw as before.

At a release only the design's own bench counts, so the lane's own bench
(its extra bench) does not take part in coverage and mutants. The lane's
survivors are then 90, 97 and 108 (30 of 30 over all modules, 17 of 20 in
control logic, bars 26 and 14); lane 90 and 97 are the ones that its own
bench catches, and 108 is equivalent (specification, section Mutation
survivors). The top's survivors are 4, 7, 24, 100, 101 and 104 (27 of 30, 17
of 20).

A first pair of release runs, made the same way on commit faa9bce (the clock
gate check alone, before the specification's changes), gave the same
verdicts and figures; its sign-off inputs are the same files.

Function checks before and after
--------------------------------

``signoff run --only lock,design,bench,coverage,mutants`` at each level:

.. list-table::
   :header-rows: 1

   * - commit
     - ptm_lane
     - ptm
   * - da9fa15 (before the clock-gate check)
     - SIGNOFF PARTIAL, 5 passed; mutants 30 of 30 and 19 of 20, survivor 108
     - SIGNOFF PARTIAL, 5 passed; mutants 27 of 30 and 17 of 20, survivors 4, 7, 24, 100, 101, 104
   * - 189620c
     - SIGNOFF PARTIAL, 5 passed; mutants 30 of 30 and 19 of 20, survivor 108
     - SIGNOFF PARTIAL, 5 passed; mutants 27 of 30 and 17 of 20, survivors 4, 7, 24, 100, 101, 104

The survivors do not change, and cannot through sign-off: its bench may not
look inside the design (the design check's rule), and its mutated copy of
``ptm`` is one flattened module whose internal nets are renamed, so no extra
bench could name the nets that mark a gate window. The project's clock-gate
check catches top mutants 4, 24, 101 and 104 instead.

Clock-gate check
----------------

``make gate-check gate-check-bad`` and ``make gate-check-netlist`` on 2
threads each, in the working tree that became 189620c (the same bench and
scripts; CI's ``make test`` on a clean clone of 189620c ran the first two
again):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - RTL, all 12 runs of the top-level bench
     - every run passes the bench and the gate check, no stray and no missing
       edge; ``sustained``: lane and unwrap 4,229 edges in 8 windows, fit
       1,153, tracker 1,116
   * - hand copy of mutant 4 (fit's read flag never falls)
     - bench passes; gate check fails in ``lone`` and ``sustained`` on the
       lane and unwrap clocks (17,121 stray edges in ``lone``)
   * - hand copy of mutant 24 (fit's gate held open)
     - bench passes; gate check fails in all three runs on the fit clock
       (17,888 stray edges in ``lone``)
   * - hand copy of mutant 101 (drain count never 0)
     - bench passes; gate check fails in ``lone`` and ``sustained`` on the
       lane and unwrap clocks (17,121 stray edges in ``lone``)
   * - hand copy of mutant 104 (tracker busy from ``record_valid`` inverted)
     - bench passes; gate check fails in all three runs on the tracker clock
       (18,009 stray edges in ``lone``)
   * - synthesized netlists (``1_synth.v`` of both levels), ``lone``,
       ``idle``, ``sustained``
     - pass; built in about 10.5 minutes
   * - final netlists (``6_final.v`` of both levels), ``lone``, ``idle``,
       ``sustained``
     - pass; built in 11.8 minutes (710 s of Verilator)

In ``idle`` neither mutant 4 nor 101 shows, since no snapshot arrives and the
lane's gate never opens. The first netlist runs failed on one edge of each
gated clock in the first cycle, before the core reset had acted, when the
gates' state is not defined; the check now judges edges only from the edge
after the first cycle with the core's port reset high, as the specification
says.

Limits of the check, found by reading it:

- The windows come from nets of the top module (the lane's inputs and
  ``mom_done``, ``fit_valid``, the tracker's pulses), not from the ports. A
  change that moves those nets moves its windows with it; the check judges
  the gates against the units' boundaries.
- The lane's window may open from the edge after the one that takes a
  snapshot's last beat, matched first in, first out with the snapshots that
  are dealt. A snapshot that the ingest drops after its last beat would let
  the next one's window open from the dropped one's beat, and edges in that
  gap would not be judged.
- Work still open when a run ends may run to its end, and edges before the
  core reset first acts are not judged.
- It is written for one lane (``LANES`` = 1), the build's value.

Hand-off
--------

``make handoff NUM_CORES=3`` wrote all 29 views in 943 s (15 min 43 s). The
figures equal those of the hand-off that the rebuild made before: pins 387
west, 186 north and 18 south; ``clk_core`` insertion at SS 490.8 / 540.4 /
577.4 ps (min / mean / max), at TT 386.1 / 429.9 / 465.6 ps, at FF 328.8 /
371.6 / 406.7 ps; standard-cell power at TT idle 5.637 and full load 9.479 mW
at the top, 0.735 and 109.982 mW in the lane, ratio 5.33%.

CI
--

A clean clone of 189620c with an empty ``HOME`` passed ``.ci/run`` in 16 min
24 s with nothing else running. Its ``make test`` ran the clock-gate check on
all 12 runs of the RTL (each passes) and on the four mutant copies (each
fails the gate check on its unit's clock and passes the bench, as it must),
and the function and early sign-off runs at both levels.

Not run
-------

A rebuild from an empty cache in one command (README, Time and memory of a
rebuild), and the items listed under What was not run in the release notes.
