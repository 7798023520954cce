Runs
====

Each row is one run that reached the stage named. Slack is at SS for setup
and at FF for hold, from the placement stage's own report with ideal clocks
and placement parasitics. Overflow is the global router's total after
placement. No run has reached detailed routing yet, so DRC is not counted.
Area is the placed standard-cell area that OpenROAD reports (macros
included at the top).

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

The runs that decided something each have a record beside this table:
"Lane trial placement", "Lane placement", "Lane count" and "Top placement".
