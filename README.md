# Kauai-FEO

Kauai-FEO is one cluster of a matrix-free finite-element operator
accelerator. Eight identical lanes apply a variable-coefficient diffusion
operator to quadratic hexahedra: each gathers an element's 27 nodal values
through an 8x8 crossbar, interpolates the gradient by sum-factorized FP32
contractions on two fused multiply-add pipes, applies the six geometric
factors of each quadrature point, contracts back and scatter-adds 27 results
into a distributed output vector. Records arrive on a 128-bit AXI4-Stream,
results drain on another, and an AHB-Lite slave on a separate 400 MHz clock
loads the basis tables. The design is ASAP7 at 900 MHz, hardened at two
levels: the lane `feo_lane` (seven SRAM macros, placed eight times) and the
cluster `kauai_feo`.

![Routed cluster](doc/images/kauai_feo.png)

**Release 1.1.** Commit `ff91d70` is release 1.1: the design of commit
`1bf81a2` with the sign-off record of its layout. Later commits change
documents and records only, and build the same layout. What changed
from release 1.0.1 is the top alone:

- the outline: the spine is 48 um high instead of 96 um, as the plan gave
  it, so the die is 376.758 x 295.920 um, 111,490 um2 against 1.0's
  129,597 um2 (14% less). The project's own `signoff/kauai_feo.toml` holds
  the new die area as a goal (at most 111,500 um2), beside the locked goal
  of 129,600 um2. The spine was sized from the routing demand of 1.0's
  layout and from trial layouts (`doc/floorplan.rst`, Spine height;
  `runs/spine_sizing.rst`);
- placement: the west units' placement region is gone; global placement
  holds a band of 3 um along each lane row's pin edge to 35% density;
  global routing holds back 30% of M2 instead of 40%; the ports take
  every M4 track. Global routing ends with no overflow, and detailed
  routing with no violation;
- the clock: two trunk buffers, not one, ahead of the lane pins, so the
  lanes' registers stay level with the top's (`doc/floorplan.rst`, Clock);
- scan stitching: one lockup latch, not two, where a chain passes from one
  lane into the next; a latch stays wherever a chain meets the top's own
  flops. All 17 chains shift on the routed netlists.

The lane is unchanged: rebuilt from an empty build folder, its final DEF is
byte-equal to 1.0's build and its GDS equal apart from the dates in it
(`scripts/gds_checksum.py` gives `4c7040054ccd27e3` for both), so its DRC
coverage stands. The cluster's worst setup path at SS in sign-off is a real
one: from the stream input `s_axis_tdata[40]` to the ingress register
`u_ingress.record_error`, +57.1 ps. The step below 48 um was not tried:
48 um is the plan's aim and closes.

Release 1.0 stays buildable: `git checkout 7985bc8`, then
`make synth layout` or `make signoff` into an empty build folder.

**Release 1.0.1.** The layout of commit `7985bc8` (release 1.0's) with the
views, checks and scripts of commit `1ea7645`; later commits of this
release change documents and records, add the cut-window DRC check
(`scripts/drc_clips.py`) and extend the DRC coverage scripts, which change
no build product. No DRC run found
a fault, so no layout file changed. Since `7985bc8` no file that sign-off reads has
changed (RTL, constraints, bench, sign-off configuration; `signoff/pending`
was emptied), and sign-off does not read the cluster's own abstract, so the
whole sign-off runs and `signoff run --release` of 1.0 stand for 1.0.1 and
were not run again. Of the project's own checks, flat timing ran again (as
`make top-margins`, with TT) and the hand-off checks ran on 1.0.1's views;
the others ran at 1.0 with the scripts they have now. What changed from 1.0
is in the views and records:

- the cluster's abstract is written as the lane's is, drawn along its pin
  edge with the pins' own wires joined to them, so that a parent's router
  reaches every pin; `make handoff-load` now checks the pin access of both
  levels in a parent, and fails release 1.0's cluster abstract
  (`make handoff-access-fails`; `doc/integration.rst`);
- the top's real setup margins by endpoint group, at SS, TT and FF in both
  modes on sign-off's parasitics (`make top-margins`,
  `runs/top_margins.rst`), and flat timing at TT as well;
- DRC on further seeds of the release layouts, with the coverage by region
  and the windows never drawn (`runs/drc_coverage.rst`); after the release
  was marked, a rebuild at `a670e68` gave the same layout, on which 226
  lane seeds drew all 130 of the lane's windows and 15 cluster seeds
  brought the cluster's windows drawn on either build to 1,280 of
  1,330, with no judged marker, and the project's own cut-window check
  (`make drc-clips`) ran the flow's deck on the 167 cluster windows that
  the seeds of `7985bc8` had not drawn (and on the last 4 lane windows
  before seeds drew them), finding no judged marker.

**Release 1.0.** The design of commit `7985bc8` is release 1.0: later
commits of that release change documents and records only, and build the
same layout. `signoff run --release` passed on both levels of that build.

**Status: release 1.1 signed off.** At commit `ff91d70`, one `make signoff`
from an empty build folder, in a fresh clone beside the locked copy, built
both levels to GDS (the ECO stage included), and the whole `signoff run`
(every check, func and shift, SS, TT and FF) said `SIGNOFF PASS` for the
lane `feo_lane` (29 checks) and then for the cluster `kauai_feo` (30), with
the lock compared, the die-area goals and the record included. Every
project script then passed, and `signoff run --release` passed on both
levels (`runs/signoff.rst`). `signoff/pending` is empty. Figures come from
that run unless a row names another; release 1.0's figures are in
`runs/signoff.rst` and `runs/spine_sizing.rst`. The tools behind each step
are listed in `tools/README.rst`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| element rate, two FMA pipes | at most 900 cycles | 775 cycles | bench run `workload`, both whole sign-off runs |
| gather round trip, every bank | at most 8 cycles, equal | 7 cycles for every requester and bank | `make targets` |
| lane setup, SS 0.63 V, OCV 5% | slack at least 0 | +2.3 ps (TT +40.3, FF +59.6) | lane sign-off |
| lane hold, SS / TT / FF | slack at least 0 | +13.4 / +11.0 / +6.4 ps | lane sign-off |
| cluster setup and hold (lanes by their timing views) | slack at least 0 | setup +57.1 / +249.1 / +343.0 ps (SS / TT / FF), at SS from `s_axis_tdata[40]` to `u_ingress.record_error`; hold +23.7 / +19.9 / +12.6 ps | cluster sign-off |
| cluster setup by endpoints, flat, func, SS / TT / FF | slack at least 0 | top flip-flops +63.6 / +252.4 / +345.6 ps; across the lane boundary +202.7 / +318.4 / +379.5; output ports +240.3 / +354.4 / +420.1; lockup latches +260.4 / +335.8 / +381.9 | `make top-margins` on sign-off's parasitics (`runs/top_margins.rst`) |
| cluster setup by endpoints, flat, shift, SS | slack at least 0 | top flip-flops +875.6 ps; across the boundary +4,648.4; output ports +6,681.6 | `make top-margins` |
| flat timing, both levels, func and shift | slack at least 0 | met in both modes at SS, TT and FF; hold +12.6 ps at the top's flip-flops and +15.6 ps across the lane boundary at worst (func, FF) | `make flat-timing` (in `make signoff`), `make top-margins` |
| port registers from the mean clock arrival (lane) | 5% of the period (55.6 ps) | 10.1 ps at SS | lane sign-off, clocks |
| partition utilization | 56% | 54.2% placed, 56.5% routed | layout flow `6_place`, `10_eco`; `make targets` |
| lane aspect ratio | 1:1 to 1.5:1 | 1.372 (90.342 x 123.930 um) | floorplan check |
| die area, lane / cluster (goals) | at most 11,200 / 129,600 um2 (locked); cluster at most 111,500 um2 (the project's goal) | 11,196 / 111,490 um2 (90.342 x 123.930, 376.758 x 295.920 um); release 1.0's cluster 129,597 um2 (376.758 x 343.980 um) | sign-off, goals |
| channels between partitions | at most 10 um | 5.13 um | `make targets` |
| SLVT share | at most 35% of cells | lane 22.2%, top 3.1%, cluster 19.8% | `make targets` |
| static IR drop, lane / cluster | 0.5% / 2.0% (limits files) | 0.40% / 0.39%; floorplan IR run at `6_place` 1.35% on VSS | sign-off, ir; layout flow `6_place` |
| power, workload at TT (SRAMs at their stated estimates) | no limit; reported | lane 48.7 mW, cluster 394.3 mW (1.0: 394.0) | sign-off, power |
| DRC, LVS | no class beyond a stock block's | pass at both levels; DRC on further seeds clean: lane 130 of 130 windows (226 seeds on 1.0's lane, whose GDS 1.1 keeps), cluster 626 of 1,140 (the whole run and 5 seeds); the 76 undrawn cluster windows at the spine and channels clean in the project's own cut-window check; 438 over the lanes unchecked | sign-off; `make drc-coverage`, `scripts/drc_clips.py` on the build of `1bf81a2` |
| routing (shorts, opens, rules) | no fault | none at either level | sign-off, routing |
| lane clock skew (the project's own bound) | 5% of the period (55.6 ps) | 24.6 ps | `make targets` |
| cluster clock skew, insertion delay | 55.6 ps between the top's registers and between levels | 29.8 ps between the top's registers; lanes' registers 10.2 ps before the top's (top 492.9 ps, lane pins 290.8 ps, lanes' trees 191.9 ps) | `make targets` |
| scan shift, every chain, routed netlists | pattern through | lane 4 of 4, cluster 17 of 17 (one lockup latch between lanes) | `make scan-shift` |
| no unknown control output after reset | four-state simulation | pass | `make xcheck` |
| cells, lane / top | planned about 18,000 (corrected from 26,000) / 14,000; lane ceiling 36,000 | 17,951 / 16,190 at synthesis | sign-off, size |
| coverage | 90% lines and branches | 99.94% / 99.85% (cluster run) | sign-off |
| mutants | 85% of all, 70% of control | lane 96.7% / 100%, cluster 96.7% / 90% | sign-off |

Every lane register hangs on the balanced tree. The drain and response
queues offer their head from a two-slot output buffer, so `drn_ready` and
`brsp_ready` reach 17 and 6 flops instead of 134 and 35, and the deliberate
late clock group of earlier layouts is gone (`runs/lane_queues.rst`).

The first planned lane size of 26,000 cells did not hold: with `FMA_PIPES`
at its largest value of 2 the lane is 17,951 cells at synthesis and 22,095
placed (`7985bc8`). The plan is corrected
to about 18,000 cells a lane as synthesized and 21,300 placed
(`doc/plan.rst`), and no logic is added to reach a size.

## RTL freeze

The RTL is frozen at commit `df48d04`, whose last changes were made for the
lane's port timing (`2cd242c`, `df48d04`). The lane's outline is fixed at
90.342 x 123.930 um in `flow/feo_lane/settings.tcl`, with its pins on the
south edge between the macro columns and the blockages that
`doc/floorplan.rst` gives. With the 96 um spine that the top's global route
asked for, the die is 376.758 x 343.980 um. An RTL change from here on needs
a reason from a report, a review or a failing test, named in its commit.
Since the freeze the RTL changed for the closure findings of
`doc/design_review.rst` only: the sequencer's per-slot flags (`8d29dce`,
C2), the output queues (`246e079`, `2b4859f`, C1) and the bank's
`breq_ready` (`a8d04fa`, C1); each commit names its finding.

## Closed and open

Closed: the interface specification and reference model, the protocol
models, the whole RTL, the cluster testbench (twelve runs, passing in
two-state and four-state simulation, CYCLES and STATUS checked exactly),
coverage and mutants, constraints by mode and level with the lane's port
budgets, synthesis, floorplans, power grids, scan chains, clock trees,
routing, the ECO stage and GDS of both levels, the top's core clock trunk
along the spine, the abstract and timing views of both levels (one session
a corner), flow timing that agrees with sign-off (`runs/correlation.rst`),
the whole sign-off of both levels, flat timing, scan shift, and every one of
the project's own targets. For release 1.0.1: an abstract of each level that
a parent's router reaches on every pin (pin access and a routed parent with
no violation, `doc/integration.rst`), the top's setup margins by endpoint
group (`runs/top_margins.rst`), DRC on further seeds of the release
layouts with no judged marker (lane 226 seeds on the rebuild at
`a670e68`, every one of its 130 windows; cluster 21
seeds at `7985bc8` and 15 on the rebuild, 1,280 of 1,330;
`runs/drc_coverage.rst`), and the
flow's deck on every window that no seed drew, in the project's own
cut-window check (`make drc-clips`, with `make drc-clips-fails`), with no
judged marker.
For release 1.1: a spine of 48 um sized from the routing demand and trial
layouts (`doc/floorplan.rst`, Spine height; `runs/spine_sizing.rst`), with
no global-routing overflow and no routing fault; one lockup latch between
lanes, with every chain shifting on the routed netlists; the whole
sign-off of both levels with `--release`; flat timing of both levels in
both modes at SS, TT and FF; the hand-off views of both levels with their
load check and the pin access of each abstract in a parent
(`doc/integration.rst`); and DRC of the new cluster layout by sign-off's
draws and the cut-window check, in part (`runs/drc_coverage.rst`).

Open:

- The lane's setup margin at SS is thin (+2.3 ps, `drn_ready` to the drain
  queue's read slot copies), so a change of logic or flow can reopen it.
- DRC of release 1.1's cluster layout is not complete. Sign-off's draws
  (the whole run and seeds 1 to 5) took 626 of its 1,140 windows, all
  clean. Of the other 514, the 76 that touch the spine or a channel were
  checked by the project's own cut-window check, with no judged marker;
  the 438 that lie over the lanes alone (the lane's clean layout with the
  top's M7 wires and M8, M9 straps over it) were checked by neither, for
  lack of time (`runs/drc_coverage.rst`). The lane's GDS is unchanged, so
  its coverage (all 130 windows) stands.
- The number of trunk buffers ahead of the lane pins is a setting
  (`trunk_lane_stages`), not derived from the top's padding target: if the
  latest clock gate's tree changes, the lanes move against the top's
  registers again, as they did by 53.6 ps when the spine went from 96 to
  48 um. `make targets` (insertion delay) and flat timing catch it, but the
  flow does not mend it by itself.
- The 48 um plan was read by its reviewer after the outline trials, not
  before the layout work; its findings P1 to P4 are in
  `doc/design_review.rst` with the runs that cover them.
- Release 1.0.1's DRC coverage of its cluster layout (1,280 of 1,330
  windows drawn by seeds, the other 50 by the cut-window check) is that of
  the 96 um layout and does not carry over to 1.1.
- The cluster's abstract was tried in a parent just larger than the
  block, not in a chip's floorplan, and no sign-off check reads it.
  OpenROAD's router, tried once outside the check, routed that parent with
  no violation on release 1.0's abstract too: the fault of 1.0's abstract
  shows with the project's router.
- The trunk's rule of double width and spacing is written by the router as
  taper at the layers' own width and spacing, since ASAP7's cuts must be as
  wide as the metal (`doc/floorplan.rst`). Sign-off holds rule nets to the
  LEF's spacing only, so no check judges the double spacing.
- The router's own timer reads the lane's output ports 12 to 17 ps worse
  than sign-off, so the ECO stage may repair an output path that sign-off
  passes; the final timing of each stage is taken by OpenROAD, one corner a
  session (`runs/correlation.rst`).
- Surviving mutants: the lane's mutant 0 and the cluster's 14, 95 and 105,
  each with the reason that no run catches it and the directed stimuli
  tried (`doc/verification.rst`). STATUS.busy holds across the hand-over of
  a final scatter-add into a bank with no cycle to spare.
- The SRAMs are the kit's stand-ins, with typical-only timing and no
  layout: every figure through them is an estimate (`doc/integration.rst`).

## Use

The project needs the `signoff` command (the project's sign-off), Verilator,
OpenROAD, KLayout, Python 3, GNU make, and the four design tools named in
`tools/README.rst`, which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: function checks with mutants, the bench and queue checks with their failing cases, the lane through placement with its gate, equivalence, early sign-off of both levels, floorplan checks, and the ECO stage on a planted miss |
| `make synth` | synthesis of both levels; the top is synthesized against the routed lane's slow view, so the lane is laid out first |
| `make layout` | floorplan, power grid, scan, placement, clock tree, routing, views and GDS of both levels |
| `make signoff` | from an empty build folder (`rm -rf build/*` first): both levels to GDS, the whole sign-off of the lane and then of the cluster, then the own checks and their failing cases; fails if any step fails, and writes a table of steps, verdicts and wall times to `build/signoff_make/summary.txt` |
| `make handoff` / `make handoff-load` | the hand-off files of both levels, and their load check with the pin access of each abstract in a parent (`handoff-load-fails`, `handoff-access-fails`, `handoff-ports-fails` show the checks reject bad inputs) |
| `make checks` | scan shift, four-state reset check, flat timing (SS, TT, FF), lane clocks and the targets above |
| `make top-margins` | flat timing on sign-off's parasitics, with the worst setup and hold slack of each group of endpoints (after `make signoff`; `top-margins-fails` shows the table refusing a run that lacks a group) |
| `make drc-coverage DRC_LEVEL=LEVEL DRC_SEEDS="..."` | sign-off's DRC on further seeds, and the windows covered by region (`runs/drc_coverage.rst`) |
| `make drc-clips DRC_LEVEL=LEVEL` | the project's own check: the flow's deck on each window that no recorded seed drew, cut out of the GDS (`drc-clips-fails` shows it failing a planted fault) |
| `make bench` / `make bench4` | the twelve testbench runs in two-state / four-state simulation |
| `make model` | the two protocol models (outside CI) |
| `signoff run signoff/NAME.toml` | sign-off of one level |

Build products go to `build/`, which may be a link to a cache folder.
`make handoff` gathers the hand-off of each level into `build/handoff/LEVEL/`
from the final (ECO) database: GDS, LEF abstract, Liberty at SS, TT and FF,
the routed netlist, SPEF per corner, the SDC of each mode, and for the lane
its port budgets (`feo_lane_ports.csv`). `make handoff-load` loads every view
once in a fresh router session, and `doc/integration.rst` is the
integrator's reference. `make drc-coverage` runs sign-off's DRC on further
seeds and records the windows drawn (`runs/drc_coverage.rst`).

## Documents

`doc/plan.rst` (the plan), `doc/interface.rst` (ports, records, registers,
resets), `doc/design_review.rst`, `doc/lane.rst` (with the integration notes),
`doc/crossbar.rst`, `doc/datapath.rst`, `doc/top_units.rst`,
`doc/protocol.rst`, `doc/constraints.rst`, `doc/floorplan.rst`,
`doc/verification.rst`, and the run records in `runs/`.
