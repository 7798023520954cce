Four-state check at the minimum reset length
=============================================

The four-state reset check now holds ``rst_core_n`` low for 4 ``clk_core``
cycles and ``rst_axil_n`` for 8 (4 ``clk_axil`` cycles, the minimum of the
interface, section Resets) at power-up and in every pulse (commit e26c9c8).
Nothing else changed: no RTL, constraint, flow script or setting, so both
levels' databases are those of "Rebuild on a new machine", section Top as
signed off, and no stage ran.

Checks on commit e26c9c8:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - run
     - result
   * - ``make xcheck``
     - XCHECK PASS: reset low 3764 ps (core) and 7528 ps (host); 5263
       samples of 27 probes, none unknown; 4 gate edges of the core logic
       reset at each of the four gates in every phase that resets the core
   * - ``make xcheck-bad``
     - XCHECK FAIL 2, ``tlm_tvalid`` and ``tlm_tlast`` unknown from cycle 10:
       the check fails as it must
   * - ``signoff run signoff/ptm.toml --only lock``
     - lock 3 of 3 passed
   * - ``.ci/run``, clean clone, empty HOME
     - passed in 922 s; its lock check is not applicable there, since a clean
       clone has no locked copy to compare
   * - ``signoff run signoff/ptm.toml -j 6``
     - SIGNOFF PASS ptm, 30 passed: setup +11.065 ps at SS, hold +4.404 ps at
       FF, record 21 of 21
   * - ``signoff run signoff/ptm_lane.toml -j 4``, beside CI and the top's
       run
     - no verdict: the kernel's out-of-memory killer ended it after its
       crossings check
   * - ``signoff run signoff/ptm_lane.toml -j 4``, alone
     - SIGNOFF PASS ptm_lane, 27 passed in 46 min: setup +3.290 ps at SS,
       hold +6.589 ps at FF, record 20 of 20

A lane sign-off run needs more memory than is left beside a top sign-off run
and CI on this machine, so it runs alone.
