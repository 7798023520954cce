Lane clock tree and global route
================================

The lane was placed again from synthesis with the RTL of the lane placement
run and the flow of commit 0e5fcb7, and it was taken through the clock-tree
and global-route stages with 8 threads. Placement gave the same result as the
earlier run, with 157,104 cells, setup WNS +0.9 ps at SS and hold +15.0 ps at
FF.

Clock tree
----------

The tree builder placed a BUFx16f root, an H-tree of 837 buffers for the
17,980 ungated registers and small trees below the nine clock gates of the
moments unit, which makes 1,016 clock cells in all. The gates are on a short
tree of their own. The skew report therefore pairs a register with a gate's
clock pin and reads 190 ps, which is a clock-gating check and not register
skew. The branch means that the balancing step measures were already within
12.8 ps, and no balance buffer was inserted::

    round 1 root:clk_core                                  290.1 ps,    0.0 ps early
    round 1 u_moments/_11725_                              284.5 ps,    5.6 ps early
    round 1 u_moments/_11724_                              277.4 ps,   12.8 ps early
    balanced within 12.8 ps with 0 buffers

The mean insertion at the lane's registers is 290 ps at SS with the clock
port driven by a BUFx4. When the timing views are written, the port has no
driver and the insertion is 251.6 ps (SS), 197.3 ps (TT) and 166.4 ps (FF).

Repair after the tree fixed 68 setup endpoints (WNS -24.9 ps to 0) and then
inserted 8,418 hold buffers on 7,411 endpoints. Almost all of them are on scan
shift paths (flip-flop QN straight to the next SI), because the flow leaves
scan_en free to give shift mode hold repair. The hold buffers added 2.8% of
area and made setup fail again::

    setup WNS slow -10.7 ps
    hold WNS fast 9.5 ps
    setup TNS slow -41.2 ps
    clock tree cells 1016

Global route
------------

Global routing had no overflow with the platform's 25% track reduction on
M2 to M6. Repair on global-route parasitics then met setup (WNS +0.08 ps,
110 buffers, 357 resized cells) and added 357 hold buffers::

    M2              781315        346777           44.38%             0 /  0 /  0
    M3             1134327        476734           42.03%             0 /  0 /  0
    M4              866818         54023            6.23%             0 /  0 /  0
    Total          4151250        900494           21.69%             0 /  0 /  0

The stage took 23.5 minutes, 7.8 of them in pin access.

Caveats
-------

The stage stamps of the clock tree and global route match a later version of
the clock-tree script (flow/cts.tcl) than the one that built these databases,
and the stages were not run again with it. The differences touch only SRAMs,
lane macros and clock cells with several inputs, none of which the lane
contains, and they insert no balance buffer here. The databases are therefore
those that the later script gives.

Extraction and sign-off timing were not run on these databases. The slack
above rests on placement and global-route parasitics.
