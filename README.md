# Elbaite-PTM

Elbaite-PTM is the polarization transient monitor of one line port of a coherent
optical DSP, built as an ASAP7 hard macro for 1.0625 GHz. It reads 512-bin
snapshots of the frequency-domain equalizer's Jones matrices, reduces each bin to
a rotation vector in a hardened log lane, unwraps the vectors across frequency and
fits a line to them: the intercept is the state of polarization (SOP) and the
slope the PMD vector, whose length is the DGD. A tracker turns SOP changes into a
speed, logs transients above a threshold, keeps histograms, and reports on a
telemetry stream and an AXI4-Lite host port. The top level `ptm` holds six SRAM
macros and the lane macro `ptm_lane`.

<img src="doc/images/ptm_routed.png" width="360" alt="Routed ptm: the lane macro at the north-east, the snapshot-buffer SRAMs in the west column, the log and histogram SRAMs at the south-east, cells coloured by unit">

Release 1.1, made from commit 189620c, is the current release: the block as
signed off (Elbaite-PTM release notes, section Release 1.1, and run record
"Release 1.1"). Both levels were rebuilt from an empty stage cache, and on a
clean checkout of 00523ca one `make signoff NUM_CORES=8` gave SIGNOFF PASS
ptm_lane (27 passed) and SIGNOFF PASS ptm (30 passed), and every one of the
project's own checks passed, in 90 min 47 s with no error (run record
"Rebuild from an empty cache", section Top ECO with the input-port repair,
and make signoff). No stage input changed after 00523ca: at 189620c every
stage of both levels reads "inputs unchanged", `signoff run --release` gave
SIGNOFF PASS at both levels on those databases, and `make handoff` built the
hand-off views from them. `signoff/pending` lists no open item. Release 1.0,
made from commit b8b7d54 before sign-off passed, is described in the same
release notes; of its open items only the lane's clock insertion is left,
now among 1.1's known weaknesses.

Release 1.1's top ECO repairs the clk_core input ports' hold against a
reference 8 ps earlier than the constraints pick, since timed flat the lane's
registers, 10.8 ps ahead of the top's at FF, move the mean clock arrival
that the port budgets count from; the first `make signoff`, before that
repair, failed the flat timing at FF by 2.7 ps on `scan_in[1]`. In release
1.1 the 8 ps is a fixed figure; since then the ECO computes it at run time
from the flat mean clock arrival. Detailed routing does not repeat exactly,
so figures after routing move between rebuilds.

Since release 1.1, main has changed, and main as it stands is signed off at
both levels but not released (release notes, section Work after release 1.1).
The top is built on a clock structure designed from the data flow
(specification, section Clock tree; run record "Top clock structure"). The
minimum low time of `rst_axil_n` is now 4 `clk_axil` cycles, and an alarm that
meets the telemetry engine's take leaves once (run record "Host-port reset and
alarm race"). On a new machine with an empty cache both levels were rebuilt
from synthesis, the top with the new RTL. The top's slew stage now also gives
port registers far from the mean clock arrival a clock buffer of their own and
repairs the last hold misses. On those databases `signoff run` gave SIGNOFF
PASS ptm_lane (27 passed) and SIGNOFF PASS ptm (30 passed; 29 in the run
that renewed the sign-off table, whose record check does not apply), and
every own check passed (run record "Rebuild
on a new machine", sections Top as signed off and Own checks on these
databases). The release bars and `make handoff` have not been run on them.
At commit e26c9c8, where the four-state reset check holds each reset for its
minimum low time and no stage input changed, both sign-off runs passed again
on the same databases (run record "Four-state check at the minimum reset
length").

The figures below come from those runs on main (the lane's sign-off and the
top's, both levels' own checks, all on the same databases). Setup and hold are
sign-off's figures. Release 1.1's figures are in the run record "Rebuild
from an empty cache". These runs were started one by one (the stages with
`make gds-ptm`, then each `signoff run`, then `make -k own-checks`), not as
one `make signoff`.

## Targets and measured results

| target | specification | measured |
|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | 941 ps | lane +3.290 ps, top +11.065 ps; flat timing of both levels +3.3 ps |
| hold at FF, 8 ps uncertainty | no violation | lane +6.589 ps, top +4.404 ps; flat timing of both levels +4.4 ps |
| lane registers against the top's clock | within about 20 ps | +8.0 ps at SS, -0.9 ps at FF (flat timing) |
| clock-pin slew at TT | at most 60 ps | sign-off's clocks passes at both levels (worst 30.0 ps lane, 35.9 ps top) |
| port registers from the mean arrival | within 30 ps | sign-off's port skew 9.8 ps lane, 22.6 ps top; `clk_axil`'s crossing registers +2.9 to +11.7 ps at SS, -11.5 to -7.2 ps at FF (own clock check) |
| snapshot period | 512 / lanes cycles | 512 cycles (one lane) |
| cells, hold repair included | about 50,000 | lane 161,650 placed (size passes: 147,552 besides buffers and ties, limit 300,000); top 31,940 placed besides the lane, 24,618 by sign-off's count, buffers and ties aside (size passes, 54,000 planned) |
| SLVT share | at most 35% | 23.1% over both levels (lane 24.7%, top 15.2%) |
| outline | near-square, aspect at most 1.3, 48% utilization | 47.80% at the floorplan, aspect 1.003; die 254.016 x 254.880 um |
| static IR drop | 3% per rail, 0.9% lane and 2.0% top | lane 0.11% VDD, 0.13% VSS; top 1.20% VDD, 1.17% VSS (sign-off's ir) |
| idle power | at most 14% of full load | 4.68% (5.5 of 118.2 mW over both levels, basis in "Power basis of the idle ratio") |
| DRC, LVS, antennas | clean | lane and top: drc and lvs pass (the kit has no antenna rules) |
| sign-off | SIGNOFF PASS at every level | lane PASS; top PASS |

The runs and their figures are in `runs/`, with a record of each run that
decided something.

## Lane count

Trial synthesis gives one lane 155,499 cells (18,800 flip-flops), seven times the
plan's estimate, because the lane is 104 stages deep with one CORDIC iteration per
stage. The block is built with `LANES = 1`, the value whose placed count is nearer
the 50,000-cell estimate, so a snapshot completes every 512 cycles, which is the
specification's bound for one lane. The count is still far above the estimate.

## RTL freeze and outline

The RTL is frozen. After freeze an RTL change needs a reason from a report, a
review or a failing test, given in its commit message. The outline is derived
in the specification (section Floorplan, RTL freeze) from the frozen
synthesized areas at 48% utilization: top core 249.696 x 250.560 um, die
254.016 x 254.880 um (64,743.6 um2), lane outline 173.232 x 189.270 um.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench `ptm_tb.sv`, unit benches, the four-state reset bench, the scan shift bench, behavioural models of the clock-gate cell and SRAMs for own simulations |
| `model/` | bit-exact Python reference model, case and vector generators, model tests |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC for modes `func` and `shift` at both levels |
| `flow/` | ORFS settings and the floorplan, power grid, scan, placement, clock-tree and abstract stages; global and detailed routing, fill and GDS run the platform flow's own stages |
| `scripts/` | the project's own checks (below) |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the
project's sign-off, plus OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`, default `/opt/orfs/flow`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, KLayout (for the GDS), Python 3.11 with NumPy, and GNU make.

## Test command

    make test

This is what CI runs: the model tests, a check that every generated case and
vector file equals its generator's output, the unit benches, the four-state
reset check (and once on a copy with a reset taken out, which must fail),
the clock-gate check on every run of the top-level bench (and on hand copies of
four mutants, each of which must fail it),
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane
from synthesis through global placement (which fails on an illegal macro or an
unconnected supply), the floorplan and scan check on that placement and once
against a wrong pin edge (which must fail), the scan shift simulation through
the lane's chains on that placement (and once with two links swapped, which
must fail), and `signoff run --early` at both levels (the lane on its global
placement, the top on its netlist). CI runs it as `make -j4 test`, with the
parts side by side at pinned thread counts that add up to at most 15. A clean
clone of commit 189620c, release 1.1, with an empty `HOME` passed `.ci/run`
in 16 min 24 s on the 15-core machine with nothing else running; 40c03bf took
19 min 0 s at a lower scheduling priority beside two sign-off drc runs (12
threads), 1e92b37 took 18 min 13 s beside `make handoff`
(3 threads), a1a5e4e 13 min 50 s beside the lane's swap, GDS and view stages
(8 threads), and a14f8d9 12 min 37 s with nothing else running. The longest
chain is lane synthesis, which is single-threaded, then the lane's global
placement and its early sign-off.
Clock tree, routing and the full sign-off are not in CI: the lane alone routes
in about 80 minutes and needs about 41 GB.

## Flow

| target | what it does |
|---|---|
| `make <stage>-ptm_lane`, `make <stage>-ptm` | flow stages `synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `grt`, `route`, `eco`, for the top `slew` (slews, port-register clocks and the last hold misses on the ECO's finished database), `swap` (threshold swaps, no wire changed), `gds`, and for the lane `abstract` (views from the routed lane, one corner a session); a stage reruns when its inputs' content changes |
| `make abstract_cts-ptm_lane` | early lane views from its clock-tree stage, for trials only: the top is built on the routed lane's views |
| `make check-ptm_lane`, `make check-ptm` | floorplan and scan check of a placed level |
| `make picture-ptm_lane`, `make picture-ptm` | layout picture of a routed level (`PICTURE_STAGE=5_place PICTURE_NAME=placed PICTURE_WIRES=0` for a placed one) |
| `make sim TEST=sustained` | own Verilator build and one bench run |
| `make signoff` | every level rebuilt to GDS with its ECO stage, the full sign-off of both levels and the own checks |
| `make handoff` | the views for chip integration (see the Elbaite-PTM integration guide) in `build/handoff` |

The clock-tree stage builds the tree, restitches the scan chains leaf by leaf,
measures every branch (the registers of each port's own tree, each clock
gate's registers, each SRAM clock pin, the lane at its pin plus its own
recorded insertion) by its mean arrival at SS, and delays the early ones with
buffers where their tree starts, so that every branch meets the latest one
within 15 ps. At the top, clk_axil's branches aim 20 ps ahead of the others,
since their balancing buffers keep their delay once routed while clk_core's
long wires get faster. At the top the tree's root nets then lose the tree
builder's non-default rule, so that they route at the default spacing (run
record "Rebuild on a new machine", section Top route rule trial). The ECO
stage repairs the last setup and hold misses on the routed database. It
legalizes its new cells one site clear of the others and clears the clock
tree's non-default rule before the router runs again (run record "Register
pairing rebuild", section Top, ECO stage). At the top its own script
(`flow/ptm/eco.tcl`) wraps the shared one and repairs hold at the clk_core
input ports against the flat mean clock arrival, which counts the lane's
registers and is worked out in the same session (run record "Top clock
structure"); the ports' constraints are put back after the repair. The top's
slew stage then works on the ECO's finished database. It sizes up the drivers
of pins near the slew limit, or buffers the wire where no size serves or
sizing would make timing worse. It gives a port register more than 30 ps from
the mean `clk_core` arrival a clock buffer of its own, and puts a delay cell in
front of each hold miss below 5 ps that the ECO's route left. It then routes
the changed nets again. Where the router stops with DRT-1231 on an untouched
pin, as the ECO's and this stage's incremental routes of the top did every
time, both stages route every signal net again; this stage keeps the clock
tree's wires. The swap stage then
changes cells between threshold flavours, without touching a wire, for the
misses that rerouting left.

Build output goes to `build/`, which may be a link to a cache folder.

### Time and memory of a rebuild

From an empty `build/`, `make signoff` takes longer than one working session
of eight hours on a 15-core machine with 47 GB. The run record "Rebuild from
an empty cache" timed each part:

| part | threads | time | peak memory |
|---|---|---|---|
| lane, synthesis to its views | 8 | 4 h 16 min, of which detailed routing 1 h 09 min and the ECO stage's full reroute 1 h 47 min | about 44.6 GB in the ECO stage's reroute; 41.0 GB in detailed routing (record "Lane rebuild") |
| top, synthesis | 4 | 1 min 8 s | |
| top, floorplan to global routing | 9 | 13 min 46 s | |
| top, detailed routing to GDS | 12 | 2 h 46 min, of which detailed routing 1 h 58 min | 25.2 GB |
| top, ECO, slew, swap and GDS again after the ECO script changed | 12 | 52 min 34 s | |
| sign-off of both levels and the own checks | 8 | 90 min 47 s | |

Run `make signoff NUM_CORES=8` with nothing else large on a machine of this
size: at 8 threads the lane's ECO reroute peaked at about 44.6 GB, and at 12
threads a full router pass of the lane's ECO took about 44 GB (record "Lane
rebuild"), where an ECO run was once killed by the kernel when a CI run
started beside it. Fewer than 8 threads were not measured; the router's
memory grows less with threads than with the lane's size.

On main, with the clock tree's non-default rule cleared, the top's detailed
routing took 14 min 33 s at a peak of 20.9 GB on 12 threads. Its ECO stage
and its slew stage each met DRT-1231 and routed every signal net again, in
about 20 minutes each (run record "Rebuild on a new machine"). The lane's
stages ran as in the table.

The stage cache carries a rebuild across sessions. Each stage writes its
database and then a stamp that hashes the content of its inputs (its sources
and scripts, its part of the level's settings, and the stamp of the stage
before it); `make` runs a stage again only when that hash changes, never for a
file's date. Keep `build/` as a link to a folder that outlives the session,
and start the same `make signoff` again in
the next one: every stage that finished reads "inputs unchanged", and a stage
that was stopped midway starts from its beginning.

## Own checks

| target | what it checks | bad-input target |
|---|---|---|
| `make xcheck` | four-state Icarus run: no control output, lane valid bit or clock-gate enable unknown after power-up or any reset (L2) | `make xcheck-bad` |
| `make scan-shift-ptm_lane`, `make scan-shift-ptm` | a pseudo-random stream through every scan chain of the placed netlists (in `make own-checks`, of the final ones), against each chain's traced length and inversion | `make scan-shift-bad` |
| `make power-ratio` | idle and full-load standard-cell power of both levels from the bench's `idle` and `sustained` windows, on the final netlists with parasitics; at most 14% | `make power-ratio-bad` |
| `make check-utilization` | utilization (standard cells of both levels plus SRAMs over the top's core) and aspect at the floorplan | `make check-utilization-bad` |
| `make check-vt-share` | SLVT share of the standard cells over both levels, at most 35% | `make check-vt-share-bad` |
| `make check-clock-tree-ptm_lane`, `make check-clock-tree-ptm` | insertion and skew per level and corner, the lane's registers against the top's within 20 ps, `clk_axil`'s crossing registers against `clk_core` within 30 ps | `make check-clock-tree-bad` |
| `make flat-timing-ss`, `make flat-timing-ff` | setup and hold across both levels' netlists and parasitics at once | `make flat-timing-bad` |
| `make gate-check`, `make gate-check-netlist` | the top-level bench with the lane, unwrap, fit and tracker clocks watched at their clock-gate cells: an edge on every edge of a unit's work and none outside its gate window (specification, section Clocking, Gate windows); every run on the RTL, and `lone`, `idle` and `sustained` on the synthesized and the final netlists of both levels | `make gate-check-bad` (hand copies of top mutants 4, 24, 101 and 104) |

`make own-checks` runs all of them on the routed databases (the clock-gate
check on the RTL and its bad inputs run in `make test`). The sign-off's bench
may not look inside the design and no port shows a gated clock, so the
sign-off's mutation check keeps top mutants 4, 24, 101 and 104 as survivors;
the clock-gate check catches each of them (specification, section Mutation
survivors). The static IR drop
of each level against its share (0.9% lane, 2.0% top) is judged by sign-off's
`ir` check, and the basis of the idle-power figure is set out in the run record
"Power basis of the idle ratio".
