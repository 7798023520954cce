Top placement
=============

The top was synthesized with ``LANES`` = 1 (RTL of a94af65) and placed on the
abstract of the lane placed in its one-lane outline. Synthesis gave 26,616
cells with the four macros (3,917 um2 of standard cells). The floorplan gives a
249.7 x 249.5 um core. Its utilization is 48.0% by the specification's measure
at the floorplan and 49.3% with the placed top cells.

Detailed placement after timing repair failed on one buffer::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire1202
    [ERROR DPL-0036] Detailed placement failed.

The repair buffer found no free site within the default reach. The second
detailed placement therefore allows a displacement of 100 x 50 um, and with it
the stage completes::

    placed cells 28765
    SLVT cells 3380 (11.8%)
    setup WNS slow 20.4 ps
    hold WNS fast 9.7 ps
    hold WNS slow 28.1 ps
    setup TNS slow 0.0 ps
    Design area 43936 um^2 71% utilization.
    Total          5553321        527926            9.51%             0 /  0 /  0

The floorplan check at first failed three items, because chains 6 and 7
(those of the absent second lane) read nothing and were counted as top chains.
The fix makes the check report an unused chain input and still hold the chain
count to the four top chains. With the fix it passed every item:

- macro orientations, the buffer column and the lane on the north edge
- no overlap and no cell within 2 um of a macro
- pins on their edges
- four chains (2,289, 2,289 and 2,288 flops on clk_core, 178 on clk_axil)
  ending at their scan outputs
- the test enables of all 123 clock gates on scan_en
- signals through M7 and the grid on M8 and M9

The lane's paths are timed through its placement abstract with ideal clocks,
so hold across the boundary is not judged at this stage. Clock tree, routing,
extraction and flat timing across the levels were not run.
