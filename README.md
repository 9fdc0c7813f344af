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

**Release 1.1, in progress (not signed off).** From commit `877f423` the
flow builds a smaller cluster: the spine is 48 um high instead of 96 um,
as the plan gave it, so the die is 376.758 x 295.920 um (111,490 um2,
14% less than 1.0's 129,597 um2). The lane is unchanged: rebuilt from an
empty build folder at `877f423`, its final DEF is byte-equal to 1.0's
build and its GDS equal apart from the dates in it (`scripts/gds_checksum.py`
gives `4c7040054ccd27e3` for both). What changed in the top: the west
units' placement region is gone, the ports take every M4 track, global
routing holds back 30% of M2 instead of 40%, and one lockup latch stands
where a scan chain passes from one lane to the other. The spine was sized
from the routing demand of 1.0's layout (`doc/floorplan.rst`, Spine height)
and trial layouts (`runs/spine_sizing.rst`). The project's own
`signoff/kauai_feo.toml` now holds the new die area as a goal (at most
111,500 um2). At `877f423`, the top routed with 0 violations and 5 tracks
of overflow against the router's adjusted capacity, each with free
tracks, and the flow's final timing (OpenROAD on sign-off's extraction,
one corner a session) reads setup +103.5 / +272.6 / +341.1 ps and hold
+28.7 / +20.7 / +7.9 ps at SS / TT / FF. There the worst setup path at SS
is a real one, from requester 6's input buffer in the crossbar
(`u_xbar.g_input[6].u_skid`) to bank 0's grant order
(`u_xbar.g_grant_order[0].u_order`); sign-off's worst path on this layout
is not yet read. `make signoff` from an empty build
folder of a fresh clone of `877f423` was started. Its build step passed
(447 s), and sign-off of the lane said `SIGNOFF PASS` (28 checks; the lock
was not compared, because that clone had no locked copy beside it). The
cluster's sign-off said `SIGNOFF FAIL`: 28 checks passed and only
`record` failed, because `runs/signoff.csv` still holds release 1.0's
figures (die area 129,597 against 111,490 um2, core area, cell area, wire
length 538,920 against 429,050 um, setup slack 0 against +103.5 ps). The
file is written again with `--record` once the whole release run passes,
which was not done here, so the 48 um layout is not signed off. The trial f2 gave the same final DEF and
netlist (byte-equal); on its routed netlists `make scan-shift-kauai_feo`
shifted a pattern through 17 of 17 chains, the one latch between lanes
included.
`.ci/run` on a clean clone of `877f423`, with an empty home folder, passed
17 of 17 steps (945 s of steps); the commits after it change documents and
add two scripts that CI does not run. Until the 48 um layout is signed
off, the targets table and every figure below are release 1.0.1's, on
the layout of `7985bc8`, which stays buildable: `git checkout 7985bc8`,
then `make synth layout` or `make signoff` into an empty build folder.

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

**Status: release 1.0.1 signed off; the 48 um layout of main not yet.** At commit `7985bc8`, one `make signoff` from an
empty build folder built both levels to GDS (the ECO stage included), and
the whole `signoff run` (every check, func and shift, SS, TT and FF) said
`SIGNOFF PASS` for the lane `feo_lane` and then for the cluster `kauai_feo`,
die-area goals included. Every project script then passed, the lane clock
skew included, and `signoff/pending` is empty (`runs/signoff.rst`). Figures
come from that run unless a row names another. The tools behind each step
are listed in `tools/README.rst`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| element rate, two FMA pipes | at most 900 cycles | 775 cycles | bench run `workload`, both whole sign-off runs |
| gather round trip, every bank | at most 8 cycles, equal | 7 cycles for every requester and bank | `make targets` |
| lane setup, SS 0.63 V, OCV 5% | slack at least 0 | +2.3 ps (TT +40.3, FF +59.6) | lane sign-off |
| lane hold, SS / TT / FF | slack at least 0 | +13.4 / +11.0 / +6.4 ps | lane sign-off |
| cluster setup and hold (lanes by their timing views) | slack at least 0 | setup 0.0 ps, met, on a lockup latch that borrows; hold +34.6 / +23.1 / +8.3 ps (SS / TT / FF) | cluster sign-off |
| cluster setup by endpoints, flat, func, SS / TT / FF | slack at least 0 | top flip-flops +81.3 / +252.3 / +345.9 ps; across the lane boundary +166.7 / +322.5 / +374.4; output ports +222.7 / +352.1 / +423.4; lockup latches 0.0 by borrowing | `make top-margins` on sign-off's parasitics of `7985bc8` (`runs/top_margins.rst`) |
| cluster setup by endpoints, flat, shift, SS | slack at least 0 | top flip-flops +846.9 ps; across the boundary +4,667.0; output ports +6,710.6 | `make top-margins` |
| flat timing, both levels, func and shift | slack at least 0 | met in both modes at SS, TT and FF; hold across the lane boundary +21.9 ps at worst (FF) | `make top-margins` (SS, TT, FF); `make flat-timing` at `7985bc8` (SS, FF) |
| port registers from the mean clock arrival (lane) | 5% of the period (55.6 ps) | 10.1 ps at SS | lane sign-off, clocks |
| partition utilization | 56% | 54.2% placed, 56.5% routed | layout flow `6_place`, `10_eco`; `make targets` |
| lane aspect ratio | 1:1 to 1.5:1 | 1.372 (90.342 x 123.930 um) | floorplan check |
| die area, lane / cluster (goals) | at most 11,200 / 129,600 um2 | 11,196 / 129,597 um2 (90.342 x 123.930, 376.758 x 343.980 um) | sign-off, goals |
| channels between partitions | at most 10 um | 5.13 um | `make targets` |
| SLVT share | at most 35% of cells | lane 22.2%, top 1.8%, cluster 19.5% | `make targets` |
| static IR drop, lane / cluster | 0.5% / 2.0% (limits files) | 0.40% / 0.39% | sign-off, ir |
| power, workload at TT (SRAMs at their stated estimates) | no limit; reported | lane 48.7 mW, cluster 394.0 mW | sign-off, power |
| DRC, LVS | no class beyond a stock block's | pass at both levels; DRC on further seeds clean: lane 130 of 130 windows (226 seeds), cluster 1,280 of 1,330 (21 seeds at `7985bc8`, 15 on its rebuild); the 50 cluster windows no seed drew clean in the project's own cut-window check | sign-off; `make drc-coverage` on `7985bc8` and its rebuild at `a670e68`; `make drc-clips` |
| routing (shorts, opens, rules) | no fault | none at either level | sign-off, routing |
| lane clock skew (the project's own bound) | 5% of the period (55.6 ps) | 24.6 ps | `make targets` |
| cluster clock skew, insertion delay | 55.6 ps between the top's registers and between levels | 28.6 ps between the top's registers; lanes' registers 19.8 ps after the top's | `make targets` |
| scan shift, every chain, routed netlists | pattern through | lane 4 of 4, cluster 17 of 17 | `make scan-shift` |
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

Open:

- The lane's setup margin at SS is thin (+2.3 ps, `drn_ready` to the drain
  queue's read slot copies), so a change of logic or flow can reopen it.
- Two lockup latches stand in series in release 1.0's layout where a scan
  chain passes from one lane straight into another (for chain 0,
  `scan_lockup_0_135/Q` to `scan_lockup_0_136/D`); that path is its worst
  setup path at sign-off, 0 ps by time borrowing, and the other margins are
  given by `make top-margins`. From `877f423` the stitching puts one latch
  there; the scan-shift simulation passed on that layout, and its
  sign-off has not been recorded yet.
- Release 1.1 is not done. Not yet run or recorded on the 48 um layout:
  `runs/signoff.csv` and a passing whole sign-off of the cluster, and
  `--release` of both levels, with the lock compared, flat timing and top margins, the four-state check, IR drop, power, clock skew and SLVT
  share as the project's own targets read them, the hand-off views and their load check,
  DRC coverage on further seeds. The placement
  plan was read by one reviewer who had no part in it, and its four
  findings are in `doc/design_review.rst` (P1 to P4); two of them are
  covered only by runs not yet made on the 48 um layout. The next step
  down from 48 um was not tried.
- Sign-off's DRC has not drawn every window of the cluster's release
  layout: 50 of its 1,330 windows (listed in
  `runs/drc_coverage.rst`), over the lanes, in the channels and in the
  spine, which its draw takes seldom. Those windows were checked only by
  the project's own check, `make drc-clips`: each is cut out of the GDS
  with a 1 um margin and the taps within 30 um, and the flow's deck runs
  on the cut. It found no judged marker. Its count of stock markers
  equals sign-off's in six drawn windows of each level, in the lane's last
  four windows once seeds drew them, and in 116 of the 117 cluster windows
  that it checked and seeds on the rebuild later drew (in (22, 23) it
  counts 2 more). In one cluster window, (29, 34), its first cut gave three
  FIN.S.1 markers that a cut with a 2 um margin does not give; sign-off's
  seed 28 on the rebuild later drew that window and found no judged
  marker there.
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
