Elbaite-PTM integration guide
=============================

Elbaite-PTM is the polarization transient monitor of one line port of the
coherent DSP, delivered as the ASAP7 hard macro ``ptm`` for 1.0625 GHz. It
takes snapshots of the equalizer's Jones matrices on a 384-bit stream at its
west edge, and reports on a 64-bit telemetry stream, an alarm output and an
AXI4-Lite host port at its north edge. The macro holds six SRAMs and one
hardened log lane, the macro ``ptm_lane``, which comes with the block and
needs nothing from you. This guide gives what you need to place the block,
supply it, clock it and time it. The ports and registers are described in the
Elbaite-PTM interface, and the arithmetic in the Elbaite-PTM specification.

This guide goes with release 1.1 (see the Elbaite-PTM release notes). Both
levels of the block, rebuilt from an empty stage cache, passed sign-off in one
``make signoff`` from a clean checkout, and so did every one of the project's
own checks, flat timing of both levels included (run record "Rebuild from an
empty cache", section Top ECO with the input-port repair, and make signoff;
see section Clocks). On the same databases the release bars of the sign-off
passed at both levels (run record "Release 1.1"). Every figure that comes from
a layout run is collected in section Measured figures, with the run that made
it.

Outline and pins
----------------

The block is 254.016 um wide and 254.880 um high (64,743.6 um2), with its
origin at the lower-left corner. The core sits 2.16 um inside the die on every
side. Inside, the snapshot-buffer SRAMs stand in a column along the west edge
and the lane (173.232 x 189.270 um) takes the north-east corner. The east edge
has no pins.

Every signal pin is a rectangle on the die edge, 0.192 um deep and 0.024 um
wide. Pins are placed by the floorplan in a fixed order, and the table
summarizes that order as the top rebuild run placed it.

.. list-table::
   :header-rows: 1
   :widths: 10 8 40 9 9 24

   * - Edge
     - Layer
     - Ports, in order along the edge
     - Inputs
     - Outputs
     - Span and pitch
   * - west
     - M4
     - ``fde_tvalid``, ``fde_tlast``, ``fde_tready``, ``fde_tdata[0]`` to
       ``fde_tdata[383]``, from south to north
     - 386
     - 1
     - y 90.300 to 164.412 um, 0.192 um
   * - north
     - M5
     - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``,
       ``tlm_*``, ``alarm``, ``rst_axil_n``, ``rst_core_n``, ``clk_axil``,
       ``clk_core``, from west to east
     - 78
     - 108
     - x 4.860 to 75.900 um, 0.384 um
   * - south
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``, from west to east
     - 10
     - 8
     - x 6.540 to 74.268 um, 3.984 um

The full order, one row for every pin shape with its edge, layer, centre,
size and direction, is the file ``ptm_pin_order.csv`` of the hand-off
(section Views). It is written from the routed database, and the supply
straps appear in it with the edge ``area``. The lane's own pin order is in
``ptm_lane_pin_order.csv``.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its pins are 12 ``VDD`` and
12 ``VSS`` straps on M9, each 1.6 um wide, running north to south from
y 2.151 um to y 252.729 um. Each ``VDD`` strap lies 3.2 um east of a ``VSS``
strap, and the pairs repeat every 21.6 um from the first ``VSS`` strap at
x 6.760 um. Inside, the M8 and M9 mesh over the whole die feeds M7, M6 and M5
straps down to the M1 and M2 rails. M5 straps reach the SRAMs' M4 supply pins,
and M8 reaches the lane's M7 supply straps.

Your grid must meet all 24 straps, ideally along their whole length, because
the block's drop was analysed with every strap held at the supply over its
length. A grid that meets the straps at a few points only adds drop along
them that this analysis did not see. The Pad layer above M9 is free for this,
so your top straps can cross the block east to west with a V9 via at every
crossing.

The static IR-drop limit is 3% of the supply on each rail. Because the drops
of the two levels add, the specification gives 2.0% of it to the top and 0.9%
to the lane. Both are measured from the M9 pins, so the drop of your grid up
to those pins is not part of them. The measured drops are in section Measured
figures.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 12 58

   * - Clock
     - Period
     - Mode
     - Source
   * - ``clk_core``
     - 941 ps
     - func
     - your core clock
   * - ``clk_axil``
     - 1,882 ps
     - func
     - ``clk_core`` divided by two at its source, so that every rising edge
       of ``clk_axil`` coincides with a rising edge of ``clk_core``
   * - both
     - 10 ns
     - shift
     - scan shift at 100 MHz, in phase

The block times the two functional clocks together, with no clock group and
no false path between them. Host requests cross as toggles on single-cycle
paths between coinciding edges. Divide ``clk_axil`` from ``clk_core`` at the
source and deliver both to the block's pins in phase. The constraints take the
two pins as simultaneous, so any skew that your tree leaves between them must
fit in the 28 ps of setup and 8 ps of hold uncertainty that the block was
timed with.

Each clock pin is expected to be driven like a ``BUFx4_ASAP7_75t_L``. The
block's own tree starts at the pin, and its insertion delay is in the timing
views as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each
clock pin. Balance your tree against the mean insertion at the block's
registers, which is also where the port budgets are counted from. The lane's
registers reach their clock within 11 ps of the top's mean at every corner
(+3.1 ps at SS, -5.1 ps at TT and -10.4 ps at FF). The timing views take the
mean over the top's registers alone. If you time the block flat, the mean
also counts the lane's registers and moves earlier at FF (by the lane
registers' share of the 10.8 ps that they lead the top's), and the input
ports' hold budgets with it. The block's hold repair allowed for that: it
repaired the clk_core input ports' hold against a reference 8 ps earlier
than the views' mean, and timed flat the block's worst hold at FF is
+3.4 ps, on an internal path. The insertion figures at
SS, TT and FF are in section Measured figures.

Resets
------

``rst_core_n`` and ``rst_axil_n`` are asynchronous and active low. Each is
synchronized by two flip-flops in its own clock, and every flip-flop of the
block resets synchronously, so both clocks must run while a reset is low.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Port
     - Minimum low time
     - What it resets
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles (3.8 ns)
     - the stream, the tracker, the configuration, the counters, the event
       log pointers and the results. The histograms clear themselves in the
       257 ``clk_core`` cycles after release.
   * - ``rst_axil_n``
     - 4 ``clk_axil`` cycles (7.5 ns)
     - the AXI4-Lite handshake and a pending response only

The two resets are independent, and you can assert either alone or both
together. Each is staged inside the block. Its ready and valid
outputs go low first, the logic behind them enters reset one ``clk_axil``
cycle later, and on release the logic leaves reset first and the ready
outputs rise last. After a core reset ``fde_tready`` first rises at timestamp
2, and the first host transfer after a host reset can wait about 520
``clk_core`` cycles. The path from each reset pin to its synchronizer is held
to one ``clk_core`` period, with no hold check. In scan shift (``test_mode`` =
1) each synchronized reset follows its pin directly, so the tester controls
reset.

Port budgets
------------

Every input goes to a register and every output comes from one. A budget is
the time that your side of a path may take, counted from the clock edge as it
reaches the block's registers, at their mean insertion. The rest of the period
is used inside the block. Every minimum delay is 0, so your inputs must stay
stable until that edge, and the block's outputs change only after it.

.. list-table::
   :header-rows: 1
   :widths: 42 18 20 20

   * - Ports
     - Clock
     - Budget in func
     - Budget in shift
   * - ``fde_tdata``, ``fde_tvalid``, ``fde_tlast`` in, ``fde_tready`` out
     - ``clk_core``
     - 376 ps
     - 376 ps
   * - ``tlm_tready`` in, ``tlm_*`` and ``alarm`` out
     - ``clk_core``
     - 518 ps
     - 518 ps
   * - ``axil_*`` in and out
     - ``clk_axil``
     - 847 ps (45%)
     - 4,500 ps (45%)
   * - ``scan_in`` and ``scan_out`` of chains 0 to 2 and 4 to 7
     - ``clk_core``
     - 376 ps (40%)
     - 4,000 ps (40%)
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``clk_axil``
     - 753 ps (40%)
     - 4,000 ps (40%)

The constraints assume a ``BUFx2_ASAP7_75t_L`` driving every input but the
clocks, a load of 4 fF on ``fde_tready`` and ``scan_out``, and 10 fF on every
other output.

Scan
----

In shift mode ``scan_en`` and ``test_mode`` are both 1 and both clocks run at
10 ns in phase. In functional mode both are 0. Every flip-flop is on one of
eight chains, and no chain mixes clocks or ends on a synchronizer's first
stage. Each clock gate takes ``scan_en`` as its test enable, so every gated
clock runs while you shift.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Chains
     - Clock
     - Place
   * - 0, 1, 2
     - ``clk_core``
     - top
   * - 3
     - ``clk_axil``
     - top
   * - 4, 5
     - ``clk_core``
     - the lane
   * - 6, 7
     - ``clk_core``
     - a second lane, which this build does not have. ``scan_in[6]`` and
       ``scan_in[7]`` are not read, and ``scan_out[6]`` and ``scan_out[7]``
       stay low.

The scan flip-flop (``SDFHx1``) has only an inverted output, so a chain of odd
length hands its bits out inverted. The chain lengths and their polarity are
in section Measured figures. Only shift is constrained. Capture at speed has
no constraints in this hand-off.

Power
-----

The standard-cell power is taken from the bench's ``idle`` run (register
traffic only) and its ``sustained`` run (back-to-back snapshots), each over
its own window, on the final netlists of both levels with their extracted
parasitics and the typical libraries. The specification asks that idle stay at
or below 14% of full load. The SRAMs are not in these figures. They are
counted at their stated power, 2.0 mW for each of the three 256x128 SRAMs and
1.2 mW for each of the three 256x64, 9.6 mW in all, which is also what the
drop analysis uses. The figures are in section Measured figures and in the
file ``power.txt`` of the hand-off.

Outside the registers, the activity of the full-load window is propagated by
OpenSTA rather than simulated, and in the lane's arithmetic that reads about
1.55 times what a gate-level simulation gives. The run record "Power basis of
the idle ratio" sets this out: on its databases, scaling the lane's full-load
logic down by that factor put full load at about 93 mW instead of 116 mW, so
the full-load figure in section Measured figures is likely high too. The idle
figure rests on the unit clock gates: between snapshots the lane, unwrap, fit
and tracker clocks stop, within the gate windows that the specification gives
(section Clocking), which the project's clock-gate check tests on the RTL and
on the final netlists.
Sign-off's own power check simulates every pin over the whole ``sustained``
run, in which the lane's clock runs less than a quarter of the time, so its
figure is lower and is not a full-load figure.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Layer
     - Use in the block
     - In the abstract
   * - M1 to M3
     - cell pins, rails, signals
     - blocked
   * - M4
     - signals and clock, the west pins, the SRAMs' supply pins
     - blocked, except at the west pins, which keep 0.072 um clear on either
       side
   * - M5
     - signals and clock, supply straps, the north and south pins
     - blocked, except at the north and south pins, which keep 0.072 um clear
       on either side
   * - M6
     - signals and clock, supply straps
     - blocked
   * - M7
     - the top's signals and clock, supply straps, the lane's supply pins
     - blocked
   * - M8
     - the supply mesh only, east-west straps 1.6 um wide
     - the straps only
   * - M9
     - the supply pins only
     - the straps only
   * - Pad
     - not used
     - free

The top routes its signals on M2 to M7 and its clock on M4 to M7, and the lane
keeps to M2 to M6 so that the top can cross it on M7. The abstract leaves M8
and M9 open between the supply straps, and the Pad layer open over the whole
block.

Views
-----

Build every view from the routed databases of both levels with

.. code-block:: sh

   make handoff HANDOFF_OUT=<folder>

The folder defaults to ``build/handoff``. The target first runs the power check
(``make power-ratio``), then the OpenROAD sessions one after the other with
three threads each, and fails when any view below is missing or empty.
``make handoff-views`` builds the views without the power figures, and ``make
handoff-bad`` shows the final check failing on a folder with one empty view.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``ptm.gds``
     - the block with the lane merged in
   * - ``ptm_lane.gds``
     - the lane alone
   * - ``ptm.lef``
     - the block's abstract: signal pins, supply pins on M9, obstructions
       by layer as in section Layers
   * - ``ptm_lane.lef``
     - the lane's abstract, written from the routed lane
   * - ``ptm_SS.lib``, ``ptm_TT.lib``, ``ptm_FF.lib``
     - the block's timing views in mode func, one corner a session
   * - ``ptm_lane_SS.lib``, ``ptm_lane_TT.lib``, ``ptm_lane_FF.lib``
     - the lane's timing views
   * - ``ptm.v``, ``ptm_lane.v``
     - the final netlists, the top instantiating ``ptm_lane``
   * - ``ptm_SS.spef`` and the other corners, ``ptm_lane_SS.spef`` and the
       other corners
     - the parasitics of each level
   * - ``ptm_func.sdc``, ``ptm_shift.sdc``, ``ptm_lane_func.sdc``,
       ``ptm_lane_shift.sdc``
     - the constraints of each mode and level
   * - ``ptm_pin_order.csv``, ``ptm_lane_pin_order.csv``
     - the pin order of each level
   * - ``power.txt``, ``power_<level>_<run>.txt``
     - the power figures and the reports behind them

The corners are those of the kit's libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C. The block's timing views are written
from the routed block with the routed lane's views, and from the functional
constraints without a driving cell on the clock pins, because the tool would
add that driver's delay to every arc and your own tree repeats it. With
several corners loaded in one session, the fast view would take the slow
clock-to-output, so each corner has its own session. Time the block at chip
level with these views. For scan shift, time the netlists with their
parasitics and the shift constraints.

The platform's extraction rules hold a single process corner, so each level
is extracted once and its SS, TT and FF files hold the same parasitics. The
constraints are those of the flow and the sign-off, read with the clock tree
built and written out by OpenSTA, which resolves the port budgets to the
register nearest each clock's mean arrival. They name that register's clock
pin, so they belong with the netlists of the same hand-off.

Estimates
---------

The kit's SRAMs (``fakeram_256x128`` and ``fakeram_256x64``) come with a
typical timing view only, an abstract and no layout. Several things rest on
them:

* Timing into and out of the SRAMs at SS and FF uses the typical view with
  10% derate on each side. The hold repair at the SRAM inputs, which need
  about 50 ps of hold at every corner, was sized on it.
* The SRAMs' power is the stated figure above, not a model, and so is their
  share of the drop analysis.
* The full-load power rests partly on propagated activity in the lane, as set
  out in section Power, so the full-load figure of section Measured figures
  is likely high.
* The SRAM cells in ``ptm.gds`` are empty, because the flow lets the SRAMs
  stream without layout. Their layout must come from the memory's own
  delivery before the GDS can be checked in full.

Figures not measured yet are the standard-cell power at SS and FF (the power
check runs at TT), the block's drop with your grid in place of held M9 pins,
and the timing of capture at speed.

Measured figures
----------------

Each figure names the run that made it. The hand-off views of release 1.1
were built by ``make handoff`` in a clean clone of the release's commit
(run record "Release 1.1") from the final databases of the run "Rebuild from
an empty cache" (section Top ECO with the input-port repair, and make
signoff), the same databases that its second ``make signoff`` judged and that
the release bars were run on, and are named here as the hand-off of release
1.1. Its figures equal those of the hand-off that the rebuild made before.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - Value
     - Run
   * - signal pins of the block, west, north and south
     - 387, 186, 18
     - hand-off of release 1.1
   * - ``clk_core`` insertion at SS, min, mean of the registers, max
     - 490.8, 540.4, 577.4 ps
     - hand-off of release 1.1
   * - ``clk_core`` insertion at TT
     - 386.1, 429.9, 465.6 ps
     - hand-off of release 1.1
   * - ``clk_core`` insertion at FF
     - 328.8, 371.6, 406.7 ps
     - hand-off of release 1.1
   * - ``clk_axil`` insertion at SS
     - 527.9, 548.2, 559.5 ps
     - hand-off of release 1.1
   * - ``clk_axil`` insertion at TT
     - 407.0, 423.5, 432.5 ps
     - hand-off of release 1.1
   * - ``clk_axil`` insertion at FF
     - 339.6, 354.3, 363.1 ps
     - hand-off of release 1.1
   * - standard-cell power of the top, idle and full load (TT)
     - 5.64 mW, 9.48 mW
     - hand-off of release 1.1
   * - standard-cell power of the lane, idle and full load (TT)
     - 0.74 mW, 109.98 mW
     - hand-off of release 1.1
   * - idle over full load, both levels
     - 5.33% (6.4 of 119.5 mW)
     - hand-off of release 1.1
   * - lane registers from the mean of the top's ``clk_core`` registers at
       SS, TT and FF
     - +3.1, -5.1, -10.4 ps
     - rebuild from an empty cache, own clock check in ``make signoff``
   * - sign-off's power over the whole ``sustained`` run (TT)
     - 52.3 mW at the top with the lane and the SRAMs, the lane counted at
       18.3 mW
     - rebuild from an empty cache, sign-off of both levels in ``make signoff``
   * - static IR drop of the top from its M9 pins, ``VDD`` and ``VSS``
     - 1.20%, 1.06% (share 2.0%)
     - rebuild from an empty cache, sign-off of the top in ``make signoff``
   * - static IR drop of the lane from its M7 pins, ``VDD`` and ``VSS``
     - 0.11%, 0.13% (share 0.9%)
     - rebuild from an empty cache, sign-off of the lane
   * - scan chain lengths of the top, chains 0 to 3
     - 2,285, 2,285, 2,284, 177 flip-flops
     - rebuild from an empty cache, own scan shift check
   * - scan chain lengths of the lane, chains 4 and 5
     - 9,396, 9,396 flip-flops
     - rebuild from an empty cache, own scan shift check
   * - chains handing their bits out inverted, those of odd length
     - 0, 1 and 3 (chain 2 and the lane's chains 4 and 5 are even and not
       inverting)
     - rebuild from an empty cache, own scan shift check

The minimum and maximum insertions are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the timing views for a rising edge, and the
mean is the one that each view's session reports at the block's registers.
