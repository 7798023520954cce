Elbaite-PTM 1.0 release notes
==============================

Release 1.0 is the polarization transient monitor ``ptm`` with one hardened
log lane ``ptm_lane``, routed to GDS for ASAP7 at 1.0625 GHz. The block is
not signed off: four items stay open, and each is listed below with its
figure and cause. Every other check of the sign-off passes at both levels.

Contents
--------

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
-------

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
----------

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
------------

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
