Top clock tree trials
=====================

The top's tree reached about 580 ps at SS in "Top routing", and every branch
was delayed to it. The changed clock stage was tried on the placed top of that
run, ahead of the rebuild on the routed lane's views. The trials start from
its database before the tree, with the lane's earlier views, whose clock pin
is in the middle of the lane's south edge. Each trial ran the clock-tree stage
up to its balancing report on 3 threads.

The figures are mean arrivals at SS from that report. The lane's figure is
the branch of its gate, which is the pin's arrival plus the lane's recorded
225.7 ps. It is not representative of the rebuilt lane, whose pin is next to
the port.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 33

   * - trial
     - port's own registers
     - deepest branch
     - lane
     - what it showed
   * - builder as before (macro insertion on), lane gate and SRAMs off its tree
     - 553.7 ps
     - 585 ps
     - 405.8 ps
     - the builder pads the register tree with 17 delay buffers (about 300 ps)
       to its estimate of the unit gates' trees
   * - macro insertion off
     - 318 ps
     - 714 ps
     - 416 ps
     - the builder hangs the fit's gate on a far leaf of the register tree,
       two long-wire buffers of about 100 ps each
   * - unit gates moved next to the port before the builder
     - 320 ps
     - 637 ps
     -
     - the builder moves each gate to the root of its unit's tree
   * - unit gates driven straight from the port
     - 571 ps
     - 798 ps
     - 827 ps
     - the port's external driver cannot take the gates' wires
   * - unit gates driven from a BUFx16f by the port, repeaters on their wires
     - 288 ps
     - 516 ps
     - 451 ps
     - the fit's branch (its gate, its tree, an inferred gate and its tree in
       series) is the deepest
   * - unit gates hung on the cheapest register-tree net
     - 293 ps
     - 475 ps
     - 436 ps
     - balancing could not delay the port's registers apart from the gates
       below them and added 2,811 buffers without converging
   * - as the fifth, builder's port padding removed, macro insertion on
     - 284 ps
     - 516 ps
     - 468 ps
     - the port's registers, ``clk_axil`` and the lane within 15 ps of the
       516 ps target from the second round on, once the balancing chain
       follows insert_buffer's renamed cells; the trial was stopped before
       its last round
   * - as the last, repeaters limited to SLVT BUFx12f/16f every 60 um
     - 281 ps
     - 551 ps
     - 514 ps
     - worse, not kept; balanced within 29.5 ps with 908 buffers

The flow uses the seventh trial. Against "Top routing" it lowers the target
from about 580 to about 516 ps at SS. The target is set by the nested gates of
the fit, not by the lane. A shorter tree needs the inferred gates of the fit
and the tracker to be moved next to the gate of their unit or given a tree of
their own. Neither was tried.

Note that ``insert_buffer`` appends a number to the buffer name it is given,
so the balancing loop must follow the renamed cell to find the next buffer's
input. A loop that looks for the plain name puts only one buffer a branch in
each round. The clock-tree stage of the lane was run again with the corrected
loop, and its result did not change (9 balance buffers, within 13.7 ps).
