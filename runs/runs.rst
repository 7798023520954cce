Runs
====

Each row is one run that reached the stage named. Slack is at SS for setup
and at FF for hold: at placement from the placement stage's own report with
ideal clocks and placement parasitics, at the clock tree from that stage's
report with propagated clocks, and after routing from the sign-off's own
extraction. Overflow is the global router's total. DRC is the detailed
router's count after routing. Area is the standard-cell area that OpenROAD
reports (macros included at the top).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - RTL
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - placed cells
   * - lane trial placement
     - ptm_lane
     - placement
     - lane RTL of 15:17, before 1dfca2a
     - -48.2
     - -632.8
     - +14.8
     - 0
     - not run
     - 21,258
     - 157,215
   * - lane placement
     - ptm_lane
     - placement
     - fcb26b3
     - +0.9
     - 0.0
     - +15.0
     - 0
     - not run
     - 21,341
     - 157,122
   * - top trial placement, two lanes
     - ptm
     - placement
     - 3eea6db, LANES = 2, lane trial abstract
     - +12.4
     - 0.0
     - +9.0
     - 0
     - not run
     - 72,547
     - 28,278
   * - lane placement, one-lane outline
     - ptm_lane
     - placement
     - fcb26b3, outline 173.2 x 189.3 um
     - +0.9
     - 0.0
     - +15.0
     - 0
     - not run
     - 21,350
     - 157,104
   * - top placement, one lane
     - ptm
     - placement
     - a94af65 RTL, LANES = 1, placed lane's abstract
     - +20.4
     - 0.0
     - +9.7
     - 0
     - not run
     - 43,936
     - 28,765
   * - lane clock tree and global route
     - ptm_lane
     - global route
     - 0e5fcb7 flow, lane RTL as the lane placement
     - -10.7 (tree), +0.1 (global route)
     - -41.2 (tree)
     - +9.5
     - 0
     - not run
     - 21,341 placed, 2.8% hold buffers added
     - 157,104 placed
   * - lane routing and sign-off
     - ptm_lane
     - GDS, full sign-off
     - 9ff4b3b flow
     - +7.2
     - 0.0
     - +9.7
     - 0
     - 0
     - 22,104
     - 146,761 logic, 167,029 with fill
   * - top routing, early lane views
     - ptm
     - GDS, full sign-off
     - 6254d26 flow, frozen RTL
     - -5.1
     - -7.8
     - -22.0
     - 0
     - 0
     - 45,105
     - 45,912 besides fill
   * - lane rebuild
     - ptm_lane
     - detailed route, ECO stage cut short
     - b45b12e flow, frozen RTL
     - -5.7 (routed, flow extraction)
     - -5.7
     - +10.2
     - 0
     - 0
     - not read
     - 157,991 placed
   * - top clock-tree trials
     - ptm
     - clock-tree balancing only
     - trial flows between 2e8d17c and 03e6af4, earlier placed top
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - earlier placed top
   * - lane rebuild, ECO
     - ptm_lane
     - ECO stage, GDS, views, sign-off
     - 871dbcb
     - +4.6 (sign-off +4.572)
     - 0.0
     - +10.1
     - 0
     - 0
     - not read
     - 157,991 placed
   * - top rebuild
     - ptm
     - clock tree
     - a9b652e
     - -31.5
     - -54.8
     - -3.0
     - not run
     - not run
     - not read
     - not read
   * - top rebuild
     - ptm
     - detailed route, before its ECO
     - a9b652e
     - -63.5 (flow extraction)
     - not read
     - -22.4 (flow extraction)
     - 0
     - 0
     - not read
     - not read
   * - top rebuild, ECO
     - ptm
     - ECO stage
     - 1a9ff46
     - +6.3 (flow extraction)
     - 0.0
     - -5.1 (flow extraction)
     - 0
     - 0
     - not read
     - not read
   * - top rebuild, swaps
     - ptm
     - swap stage, GDS, sign-off
     - c081699
     - +7.7 (sign-off +7.659)
     - 0.0
     - +3.0 (sign-off +3.036)
     - 0
     - 0 (sign-off's drc: 39 M6 width markers)
     - 5,513 (sign-off's cell area)
     - not read
   * - register pairing rebuild, lane
     - ptm_lane
     - swap stage, GDS, full sign-off
     - 1a781c0 flow, telemetry change of 0006c0f
     - +2.4 (sign-off +2.351)
     - 0.0
     - +10.6 (sign-off +10.63)
     - 0
     - 0 (sign-off's drc passes)
     - 21,796 (sign-off's cell area)
     - 157,541 placed
   * - register pairing rebuild, top
     - ptm
     - detailed route
     - 1a781c0 (global route), ed577e0 (detailed route)
     - -10.6 (tree), +0.8 (global route), -11.7 routed (flow's extraction)
     - -18.1 (tree)
     - -2.7 (tree), -21.1 routed (flow's extraction)
     - 0
     - 0
     - 43,894 placed
     - 28,142 placed
   * - register pairing rebuild, top ECO
     - ptm
     - ECO, swap stage, GDS, full sign-off
     - e74efd9 flow
     - +11.9 (sign-off +11.918)
     - 0.0
     - +2.8 (sign-off +2.758)
     - 0
     - 0 (router); sign-off's drc passes
     - 5,471 (sign-off's cell area)
     - not read
   * - register pairing rebuild, top slew, first
     - ptm
     - slew stage (20 ps margin, no timing guard), swap stage, GDS
     - 2a6217f flow
     - +12.1 (swap stage, flow's extraction)
     - 0.0
     - -11.7 (swap stage, flow's extraction; 2 endpoints)
     - 0
     - 0 (router)
     - not read
     - not read
   * - register pairing rebuild, top slew
     - ptm
     - slew stage, swap stage, GDS, full sign-off
     - e4d2ae2 flow
     - +12.1 (sign-off +12.095)
     - 0.0
     - +1.0 (sign-off +0.979)
     - 0
     - 0 (router); sign-off's drc passes
     - 5,471 (sign-off's cell area)
     - not read
   * - rebuild from an empty cache, lane
     - ptm_lane
     - every stage from synthesis, full sign-off
     - bbfcd92 flow
     - +0.7 (sign-off +0.697)
     - 0.0
     - +11.1 (sign-off)
     - 0
     - 0 (route stage); 64 after the ECO stage's full reroute; sign-off's drc passes
     - 21,796 (sign-off's cell area)
     - 157,541
   * - rebuild from an empty cache, top
     - ptm
     - floorplan to global route
     - bbfcd92 flow
     - +3.4 (global route, after repair)
     - not read
     - not read
     - 0
     - not run
     - not read
     - 28,142
   * - rebuild from an empty cache, top routed
     - ptm
     - detailed route to GDS, then one make signoff from a clean checkout
     - be8fe29 flow (signoff at 6cd33ba)
     - +7.8 (sign-off +7.757)
     - 0.0
     - +3.1 (sign-off +3.141); flat timing -2.7, fails
     - 0
     - 0 (route, ECO and slew stages); sign-off's drc passes
     - 5,470 (sign-off's cell area)
     - 28,142
   * - rebuild from an empty cache, top ECO with input-port repair
     - ptm
     - ECO, slew, swap and GDS, then one make signoff from a clean checkout
     - 00523ca flow
     - +7.8 (sign-off +7.756)
     - 0.0
     - +3.4 (sign-off +3.375); flat timing +3.4
     - 0
     - 0 (ECO and slew stages); sign-off's drc passes
     - 5,482 (sign-off's cell area)
     - 28,142
   * - release 1.1
     - ptm_lane and ptm
     - no stage run (all 24 read inputs unchanged); ``signoff run
       --release`` at both levels and ``make handoff`` on the databases above
     - 189620c
     - lane +0.7 (sign-off +0.697), top +7.8 (sign-off +7.756)
     - 0.0
     - lane +11.1, top +3.4 (sign-off +3.375)
     - not run
     - sign-off's drc passes at both levels
     - lane 21,796, top 5,482 (sign-off's cell area)
     - lane 157,541, top 28,142
   * - top clock structure trials
     - ptm
     - clock-tree stage only, trials A to L
     - trial flows before 9349e31, placed top of release 1.1
     - -1.7 (trial L, placement parasitics)
     - -1.7
     - +4.1
     - not run
     - not run
     - not read
     - not read
   * - top clock structure rebuild
     - ptm
     - clock tree to GDS, then full sign-off of the top
     - 9349e31 clock stage, 9790931 ECO and slew stages
     - +18.9 (sign-off +18.873)
     - 0.0
     - +1.7 (sign-off +1.663); flat timing +1.7
     - 0
     - 0 (route, ECO and slew stages); sign-off's drc passes
     - 5,185 (sign-off's cell area)
     - 31,933 (sign-off's placed cells; 36,585 in release 1.1's release run)
   * - rebuild on a new machine, lane, first detailed route
     - ptm_lane
     - detailed routing, killed by the kernel for memory after 28 min
       (39.6 GB) beside two trial routes of the top
     - release 1.1's lane
     - not reached
     - not reached
     - not reached
     - 0
     - 18,696 at 90% of the first pass
     - not read
     - not read
   * - trial top on the lane's clock-tree views
     - ptm
     - synthesis to global routing in a scratch folder, then the first two
       detailed routing passes twice (with and without the clock rule),
       stopped
     - 09e9b63 hooks, new RTL
     - -12.6 (global routing repair, lane's clock-tree views)
     - not read
     - hold repaired with 324 buffers
     - 0
     - 13,586 with the rule and 11,481 without it after the first pass
     - not read
     - not read
   * - rebuild on a new machine, lane, swap stage in one pass
     - ptm_lane
     - ECO and swap stages, GDS and views, replaced by the row below
     - fd5ad18 ECO and swap stages
     - -2.9 (1 failing)
     - -2.9
     - +6.7
     - 0
     - 0 (ECO stage's full reroute)
     - not read
     - not read
   * - rebuild on a new machine, lane
     - ptm_lane
     - synthesis to views from an empty cache, then full sign-off
     - fd5ad18 ECO, cb17134 swap stage; release 1.1's for the rest
     - +3.3 (sign-off +3.290)
     - 0.0
     - +6.7 (sign-off +6.589)
     - 0
     - 0 (route and ECO stages); sign-off's drc passes
     - 21,796 (sign-off's cell area)
     - 161,650 (sign-off's placed cells)
   * - rebuild on a new machine, top to global routing
     - ptm
     - synthesis to global routing on the lane above
     - ca1c452 (new RTL, tree hooks without the clock rule)
     - +4.7 (global routing repair)
     - not read
     - hold repaired to its 10 ps margin with 371 buffers
     - 0
     - not run
     - not read
     - 27,794 at placement
   * - rebuild on a new machine, top route and ECO stages
     - ptm
     - detailed routing, ECO, slew (with the DRT-1231 fallback added), swap, GDS; first sign-off
     - ca1c452; slew stage with the DRT-1231 fallback alone (committed only with the rest, in 285575e)
     - +5.3 (flow), sign-off not read
     - 0.0
     - -3.3 at FF (flow); sign-off -4.462, FAIL slack, clocks (port skew 68.2), record
     - 0
     - 0 markers; sign-off's drc passes
     - 5,202.1 (sign-off)
     - not read
   * - rebuild on a new machine, top slew stage hanging a port register on a branch net
     - ptm
     - slew (285575e), swap, GDS; sign-off stopped after clocks
     - ca1c452, slew stage 285575e
     - +4.4 (flow)
     - 0.0
     - +5.3 at FF (flow); sign-off slack passes, clocks fails (clock slew 119.88 ps at TT)
     - 0
     - 0 markers
     - not read
     - not read
   * - rebuild on a new machine, top as signed off
     - ptm
     - slew (d7e1d69), swap, GDS; full sign-off and own checks
     - ca1c452, slew stage d7e1d69
     - +11.1 (sign-off +11.065)
     - 0.0
     - +4.4 (sign-off +4.404)
     - 0
     - 0 markers; sign-off's drc passes
     - 5,202.7 (sign-off's cell area)
     - 31,940 (sign-off's placed cells)
   * - four-state check at the minimum reset length, top sign-off
     - ptm
     - sign-off only, on the databases of the row above
     - ca1c452, slew stage d7e1d69; bench e26c9c8
     - +11.065 (sign-off)
     - 0.0
     - +4.404 (sign-off)
     - not run
     - sign-off's drc passes
     - 5,202.7 (sign-off's cell area)
     - 31,940 (sign-off's placed cells)
   * - four-state check at the minimum reset length, lane sign-off beside other runs
     - ptm_lane
     - sign-off only, ended by the out-of-memory killer after crossings
     - as "rebuild on a new machine, lane"
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - not read
     - not read
   * - four-state check at the minimum reset length, lane sign-off
     - ptm_lane
     - sign-off only, on the databases of "rebuild on a new machine, lane"
     - as "rebuild on a new machine, lane"
     - +3.290 (sign-off)
     - 0.0
     - +6.589 (sign-off)
     - not run
     - sign-off's drc passes
     - 21,796 (sign-off's cell area)
     - 161,650 (sign-off's placed cells)

The runs that decided something each have a record beside this table:
"Lane trial placement", "Lane placement", "Lane count", "Top placement",
"Lane clock tree and global route", "Lane routing and sign-off", "Top
routing", "Lane rebuild", "Top clock tree trials", "Top rebuild", "Power basis of the idle
ratio", "Release 1.0", "Register pairing rebuild", "Rebuild from an empty
cache", "Release 1.1", "Top clock structure", "Host-port reset and alarm
race", "Rebuild on a new machine" and "Four-state check at the minimum
reset length".
