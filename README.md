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

**Release 1.6.** Commit `8369f9a` is release 1.6. It differs from release
1.5 in the AHB bridge (`5432e5b`): after a core reset, `wait_request_low`
now falls only once the request synchronizer holds a sample of `request`
taken after the reset, so a request still high then is not served again.
Release 1.5's bridge served such a request a second time, even one that the
core side had served just before the reset, and reloaded the held response
that the fabric side may have been taking (`runs/core_reset_skew.rst`).
The bridge's bench gains served cases, which fail on release 1.5's bridge
(kept in `tests/cases/release_1_5`), and a measurement of the AHB wait
states that `doc/top_units.rst` states. The planter of sign-off's
short-edge fault now finds its place on the layout in hand.

The lane is release 1.5's (GDS checksum `4c7040054ccd27e3`). The top was
synthesized and laid out again with the same flow and settings (GDS
checksum `17fa601101db8339`), and `runs/signoff.csv` was recorded again
(`ac41e7e`). The ECO stage changed no cell, so no ECO or metal-change
script became unneeded. Later commits change documents and run records.

Earlier releases: 1.5 (`969463d`, the abstracts' metal past the outline and
the own spacing deck; its bridge serves a request twice as above), 1.4
(`c49c861`, the request synchronizer's reset value; its cluster GDS breaks
M3 spacing at lane 6's edge), 1.3 (`55da136`, groups at the lanes' ports at a
core reset's assertion), 1.2 (`a40cc2a`, the bridge's hold gates and the
bump-fed grid), 1.1 (`ff91d70`, the 48 um spine), 1.0.1 (views and DRC
coverage of 1.0's layout) and 1.0 (`7985bc8`, the 96 um spine); their runs
are in `runs/signoff.rst`, `runs/spine_sizing.rst` and
`runs/drc_coverage.rst`. Each builds with `git checkout COMMIT`, then
`make synth layout` or `make signoff` into an empty build folder. Every
release before 1.5 has abstracts clipped to the outline; of their layouts
only 1.4's was measured with the own deck.

**Status: release 1.6 signed off.** At commit `8369f9a`, one `make signoff`
from an empty build folder, in a fresh clone beside the locked copy, built
both levels to GDS (the ECO stage included), and the whole `signoff run`
(every check, func and shift, SS, TT and FF) said `SIGNOFF PASS` for the
lane `feo_lane` (30 checks, its planted fault included) and then for the
cluster `kauai_feo` (31: lock, goals, planted fault and record included).
Every project script then passed, and `signoff run --release` passed on
both levels (`runs/signoff.rst`). `signoff/pending` is empty. Figures come
from that run unless a row names another. The tools behind each step are
listed in `tools/README.rst`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| element rate, two FMA pipes | at most 900 cycles | 775 cycles | bench run `workload`, both whole sign-off runs |
| gather round trip, every bank | at most 8 cycles, equal | 7 cycles for every requester and bank | `make targets` |
| lane setup, SS 0.63 V, OCV 5% | slack at least 0 | +2.3 ps (TT +40.3, FF +59.6) | lane sign-off |
| lane hold, SS / TT / FF | slack at least 0 | +13.4 / +11.0 / +6.4 ps | lane sign-off |
| cluster setup and hold (lanes by their timing views) | slack at least 0 | setup +96.6 / +265.1 / +353.4 ps (SS / TT / FF), at SS from `s_axis_tdata[0]` to the ingress register `u_ingress.ready_q`; hold +32.9 / +20.8 / +9.2 ps, at FF from `u_ingress.ing_data[105]` into lane 4's port | cluster sign-off |
| cluster setup by endpoints, flat, func, SS / TT / FF | slack at least 0 | top flip-flops +72.9 / +245.2 / +336.8 ps; across the lane boundary +190.2 / +355.2 / +405.5; output ports +259.9 / +378.5 / +446.2; lockup latches +290.5 / +353.2 / +391.9 | `make top-margins` on sign-off's parasitics in the release build (`8369f9a`; `runs/top_margins.rst`) |
| cluster setup by endpoints, flat, shift, SS | slack at least 0 | top flip-flops +848.6 ps; across the boundary +4,709.5; output ports +6,678.8 | `make top-margins` |
| flat timing, both levels, func and shift | slack at least 0 | met in both modes at SS, TT and FF; hold +12.3 ps at the top's flip-flops and across the lane boundary at worst (func, FF) | `make flat-timing` (in `make signoff`), `make top-margins` |
| port registers from the mean clock arrival (lane) | 5% of the period (55.6 ps) | 10.1 ps at SS | lane sign-off, clocks |
| partition utilization | 56% | 54.2% placed, 56.5% routed | layout flow `6_place`, `10_eco`; `make targets` |
| lane aspect ratio | 1:1 to 1.5:1 | 1.372 (90.342 x 123.930 um) | floorplan check |
| die area, lane / cluster (goals) | at most 11,200 / 129,600 um2 (locked); cluster at most 111,500 um2 (the project's goal) | 11,196 / 111,490 um2 (90.342 x 123.930, 376.758 x 295.920 um); release 1.0's cluster 129,597 um2 (376.758 x 343.980 um) | sign-off, goals |
| channels between partitions | at most 10 um | 5.13 um | `make targets` |
| SLVT share | at most 35% of cells | lane 22.2%, top 2.5%, cluster 19.8% | `make targets` |
| static IR drop, lane / cluster | 0.5% / 2.0% (limits files) | lane 0.40% (fed over its M6 pins); cluster 0.73% (VDD) and 0.79% (VSS), fed at the 588 strap points under its 63 bumps; floorplan IR run at `6_place`, lanes at their sign-off power, 0.864% and 1.403% | sign-off, ir; layout flow `6_place` (`runs/bump_feed.rst`) |
| power, workload at TT (SRAMs at their stated estimates) | no limit; reported | lane 48.7 mW, cluster 393.6 mW | sign-off, power |
| DRC, LVS | no class beyond a stock block's | pass at both levels, the own deck `rules/short_edges.drc` included (whole GDS, no marker); DRC on further seeds clean: lane 130 of 130 windows (226 seeds on 1.0's lane, whose GDS 1.6 keeps), cluster 338 of 1,140 (the whole run and seed 1); the other 802 cluster windows clean in the project's own cut-window check | sign-off; seed 1 and `make drc-clips` on a build of the same layout (`5432e5b`, DEF and GDS checksum equal to the release build's) |
| routing (shorts, opens, rules) | no fault | none at either level | sign-off, routing |
| lane clock skew (the project's own bound) | 5% of the period (55.6 ps) | 24.6 ps | `make targets` |
| cluster clock skew, insertion delay | 55.6 ps between the top's registers and between levels | 32.7 ps between the top's registers; lanes' registers 29.0 ps after the top's (top 458.5 ps, lane pins 295.2 ps, lanes' trees 192.3 ps) | `make targets` |
| scan shift, every chain, routed netlists | pattern through | lane 4 of 4 (1,085 to 1,089 flops), cluster 17 of 17 (2,429 to 2,446 flops on the core chains, 104 on the fabric chain; a lockup latch before, between and after the two lanes of a chain) | `make scan-shift` |
| no unknown control output after reset | four-state simulation | pass | `make xcheck` |
| cells, lane / top | planned about 18,000 (corrected from 26,000) / 14,000; lane ceiling 36,000 | 17,951 / 16,198 at synthesis | sign-off, size |
| coverage | 90% lines and branches | 99.94% / 99.85% (cluster run) | sign-off |
| mutants | 85% of all, 70% of control | lane 96.7% / 100%, cluster 96.7% / 90% (18 of 20 control mutants; the draw took the known survivors 14, 95 and 105) | sign-off |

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
`breq_ready` (`a8d04fa`, C1), for a fault of the AHB bridge at a
reset's assertion, the hold gates' enables (`afe7ea3`), and for the same
cause at the lanes' ports, the basis registers, `access_valid` and the data
gates of the ingress bus and the crossbar (`d285c01`), and for a core
reset that met no access, the request synchronizer's reset value
(`5c2fbdc`), and for a request served again after a core reset, the
bridge's `request_filled` (`5432e5b`); each commit names its finding or
fault.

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
For release 1.2: the bridge's hold gates load with their handshake flags at
any skew of a reset's assertion, shown by `make unit-bridge` and its
failing case; sign-off's IR drop of the cluster fed at the bump points, as
the plan states, and met with the wider M8 and M9 straps
(`runs/bump_feed.rst`); the whole sign-off of both levels with `--release`
and every project script on the new layout; and DRC of every cluster
window, 801 by sign-off's draws and 339 by the cut-window check
(`runs/drc_coverage.rst`).
For release 1.3: every group that the lanes take in the cycle after a core
reset's assertion, and every basis write, keeps its valid, data and
acknowledge together at any skew of that assertion, shown by
`make unit-regs` and `make unit-spine-reset` with their failing cases on
1.2's units (`runs/core_reset_skew.rst`); the whole sign-off of both levels
with `--release` and every project script on the new layout of the top;
and DRC of every cluster window, 506 by sign-off's draws and 634 by the
cut-window check (`runs/drc_coverage.rst`).
For release 1.4: a core reset that meets no access starts none, so a basis
write refused while busy never reaches the table or the staging register,
shown by `make unit-regs` with its failing case on 1.3's bridge
(`runs/core_reset_skew.rst`); the whole sign-off of both levels with
`--release` and every project script on the new layout of the top; the
scan-chain lengths of the integration notes generated from the chain files
and the scan shift (`doc/integration.rst`); and DRC of the new cluster
layout, 514 windows by sign-off's draws and 626 by the
cut-window check (`runs/drc_coverage.rst`).
For release 1.5: no two M1, M2 or M3 edges of either level closer than
18 nm at any edge length, shown on the whole die by the own deck
`rules/short_edges.drc`, which sign-off runs too, with its failing case;
every level's metal, past its outline too, under its abstract
(`make abstract-true`, with its failing case); the lane's bench, the only
test of the single-pipe code, in CI with its failing case; both faults
planted in sign-off's configurations and caught; the whole sign-off of both
levels with `--release` and every project script on the new layout of the
top; and DRC of the new cluster layout, 513 windows by sign-off's draws
and 627 by the cut-window check
(`runs/drc_coverage.rst`, `runs/short_edge_gap.rst`).
For release 1.6: a request still high when a core reset ends is not
served again, so a served access's held response stays as it was until the
next start, shown by the served cases of `make unit-bridge` (pulses with no
core edge and with one, early and late arrivals) with their failing case
on 1.5's bridge, and argued for other lengths and skews
(`runs/core_reset_skew.rst`); the
AHB wait states that `doc/top_units.rst` states, measured by the same
bench with a failing case; the whole sign-off of both levels with
`--release` and every project script on the new layout of the top; and
DRC of the new cluster layout, 338 windows by sign-off's draws and 802
by the cut-window check (`runs/drc_coverage.rst`).

Open:

- tool: sign-off's DRC runs the flow's deck, whose spacing rules for M1,
  M2 and M3 leave out a gap between an edge shorter than 36 nm and a longer
  one (S.1 drops every marker that touches a short edge, S.2 every marker
  that touches a long one), so release 1.4's 14 nm gap passed it. The own
  deck `rules/short_edges.drc` stands in for the 18 nm floor: sign-off runs
  it on the whole GDS (`own/short_edges`, in `[decks] own`), and
  `make drc-short-edges` runs it in tiles, with `drc-short-edges-fails`. No
  row stands in `signoff/pending`, since sign-off's `drc` passes with the
  own deck and a row under which nothing fails is not allowed. Tried again
  on release 1.6 with sign-off 1.6d: the flow's deck, run by the cut-window
  check on the window of a copy of the GDS with the planted 14 nm gap, gave
  no judged marker there.
- The kit's text for rule S.2 asks 25 nm "when one edge is > 36 nm", which
  read literally covers a short edge facing a long one; the router's rules
  (the technology LEF's end-of-line spacing) allow 18 nm there, and the
  flow's deck applies 25 nm only between two short edges. Between a short
  edge and a long one, gaps of 18 to 25 nm are judged by no check: a probe
  deck, not committed, counted 2,746 such pairs on M3, none on M2 and
  199,469 on M1 (M1 lies only in the kit's cells and rails) on release
  1.5's cluster. The kit's rule manual was not read here (no PDF reader on
  the machine), so which reading is right is not settled.
- LISD and LIG are left out of the own deck: they are drawn only in the
  kit's cells, which hold 5,664 LISD gaps under 18 nm at short edges on the
  release 1.5's cluster (a probe deck, not committed, which found no gap
under each layer's smallest spacing on M4 to M9 there).

- The lane's setup margin at SS is thin (+2.3 ps, `drn_ready` to the drain
  queue's read slot copies), so a change of logic or flow can reopen it.
- DRC of release 1.6's cluster layout rests for the most part on the
  project's own check. Sign-off's draws of the flow's deck (the whole run
  and seed 1; seeds 2 and 3 were not run for this layout) took 338 of its
  1,140 windows, all clean; the other 802 were checked only by the
  cut-window check, with no judged marker (`runs/drc_coverage.rst`). The own spacing deck ran on the whole die.
  The lane's GDS is unchanged, so its coverage (all 130 windows, by
  sign-off) stands.
- The number of trunk buffers ahead of the lane pins is a setting
  (`trunk_lane_stages`), not derived from the top's padding target: if the
  latest clock gate's tree changes, the lanes move against the top's
  registers again, as they did by 53.6 ps when the spine went from 96 to
  48 um, by 44.2 ps in release 1.3, whose changed gates left the top's tree
  34.6 ps shorter, and back by 14.4 ps in release 1.4 (lanes' registers,
  in 1.4 and 1.5, 21.9 ps after the top's, and in 1.6, whose new synthesis left the top's tree
  9.8 ps shorter, 29.0 ps after, within the 55.6 ps bound, hold across the boundary +12.3 ps
  at FF). `make targets` (insertion delay) and flat timing
  catch it, but the flow does not mend it by itself.
- The 48 um plan was read by its reviewer after the outline trials, not
  before the layout work; its findings P1 to P4 are in
  `doc/design_review.rst` with the runs that cover them.
- The floorplan IR run reads 1.8 to 2.2 times sign-off's drop on VSS
  (1.403% against 0.79% on the new straps, 2.888% against 1.33% on 1.1's),
  which was not examined. Sign-off passes on either; the straps were
  widened so that both meet 2.0%. Current density in the straps and vias is
  written by sign-off but judged by no check.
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
- The cluster's control draw of mutants differs between whole runs on the
  same design (`doc/verification.rst`); every run passed. In release 1.6
  the recording run, the run in `make signoff` and the release run all
  drew the known survivors 14, 95 and 105 (18 of 20). In release 1.5
  both the run in `make signoff` and the release run drew the known
  survivors 14, 95 and 105 (18 of 20). In release 1.4
  the recording run drew the known survivors 14, 95 and 105 (18 of 20
  control mutants caught), and the run in `make signoff` and the release
  run drew the surviving request-register change of lane 6 as well, as 108
  (17 of 20). In release 1.2 the cluster's first `--release` run failed on
  its mutants check alone, whose bench script could not be executed ("Text
  file busy") with the machine loaded, and passed when run again unchanged;
  in release 1.4 the cluster's first `--release` run was killed by the
  kernel's out-of-memory killer, with the machine loaded, and passed when
  run again unchanged (`runs/signoff.rst`).
- Global routing of the top ends with 4 gcell edges 4 tracks over the
  router's adjusted capacity, all with free tracks, in release 1.6 (1.2 to
  1.5: 1 track on one edge; 1.1: none); detailed routing has no violation.
- The reset benches give each line of a unit's text one copy of the reset,
  delay only the assertion, by one amount (200 ps), and check the top's
  side of the lanes' ports. That the lanes write the table or the input
  vector from what they take in the cycle after the assertion rests on
  their registered reset, by reasoning, and so does the claim that groups
  inside the top's units need no mend (`runs/core_reset_skew.rst`). The
  cases of a core reset after a refused basis write drive only the lanes'
  busy among the sources of `STATUS.busy`, at one assertion time.
- The served cases of `make unit-bridge` follow only a STATUS read with a
  core reset, not a served write, and never together with a fabric reset.
  They try two pulse shapes at fixed offsets in the first two core cycles
  after the serve, give the assertion to the bridge's core side and to the
  register block as two blocks (not flop by flop), and model the lanes'
  clear as two cycles in place of 128. Their time-out and read-data checks
  never fire on 1.5's bridge, and were seen to fire only on scratch copies
  that are not kept. That a fabric reset of any length
  serves no request twice rests on reasoning (`runs/core_reset_skew.rst`).
  The wait-states case times ID reads only, and never saw 13 wait states
  with one idle cycle between reads, the low end of the stated range.
- A basis write whose request reaches the core side at the first edge of a
  core reset is served at the next edge, on status registers that may
  already be in reset, so it can be accepted although the cluster was busy.
  It then ends with ERROR, and the interface specification (Core reset
  alone) leaves open whether such a write reached the table. Found by
  reasoning, not simulated, and left as it is (`doc/top_units.rst`,
  Register block).
- Surviving mutants: the lane's mutant 0, the cluster's 14, 95 and 105,
  and lane 6's request-register change (drawn as 101, 102 or 108), each
  with the reason that no run catches it and the directed stimuli
  tried (`doc/verification.rst`). STATUS.busy holds across the hand-over of
  a final scatter-add into a bank with no cycle to spare.
- The lane bench's special-value case (`b`) expects inf or NaN for all 432
  of its scatter-adds, and with one pipe it passes with the single-pipe
  fault planted (run by hand): its value checks are weak, and the finite
  arithmetic of the single pipe rests on the one run of case `a` with one
  pipe (`doc/lane.rst`).
- The SRAMs are the kit's stand-ins, with typical-only timing and no
  layout: every figure through them is an estimate (`doc/integration.rst`).

## Use

The project needs the `signoff` command (the project's sign-off), Verilator,
OpenROAD, KLayout, Python 3, GNU make, and the four design tools named in
`tools/README.rst`, which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: function checks with mutants, the bench, queue, bridge, reset and lane checks with their failing cases, the failing cases of the own spacing deck and the abstract check, the lane through placement with its gate, equivalence, early sign-off of both levels, floorplan checks, and the ECO stage on a planted miss |
| `make synth` | synthesis of both levels; the top is synthesized against the routed lane's slow view, so the lane is laid out first |
| `make layout` | floorplan, power grid, scan, placement, clock tree, routing, views and GDS of both levels |
| `make signoff` | from an empty build folder (`rm -rf build/*` first): both levels to GDS, the whole sign-off of the lane and then of the cluster, then the own checks and their failing cases; fails if any step fails, and writes a table of steps, verdicts and wall times to `build/signoff_make/summary.txt` |
| `make handoff` / `make handoff-load` | the hand-off files of both levels, and their load check with the pin access of each abstract in a parent (`handoff-load-fails`, `handoff-access-fails`, `handoff-ports-fails` show the checks reject bad inputs) |
| `make checks` | scan shift, four-state reset check, flat timing (SS, TT, FF), lane clocks, the targets above, the own spacing deck on the whole die and each abstract held to its layout |
| `make drc-short-edges` | the project's own deck `rules/short_edges.drc` on the whole GDS of each level: no two M1, M2 or M3 edges closer than 18 nm at any edge length (`drc-short-edges-fails` shows it marking planted gaps) |
| `make abstract-true` | every M1 to M9 shape of each level's GDS under its abstract's obstructions or pins, past the outline too (`abstract-true-fails` shows it failing an abstract clipped to the outline) |
| `make top-margins` | flat timing on sign-off's parasitics, with the worst setup and hold slack of each group of endpoints (after `make signoff`; `top-margins-fails` shows the table refusing a run that lacks a group) |
| `make drc-coverage DRC_LEVEL=LEVEL DRC_SEEDS="..."` | sign-off's DRC on further seeds, and the windows covered by region (`runs/drc_coverage.rst`) |
| `make drc-clips DRC_LEVEL=LEVEL` | the project's own check: the flow's deck on each window that no recorded seed drew, cut out of the GDS (`drc-clips-fails` shows it failing a planted fault) |
| `make bench` / `make bench4` | the twelve testbench runs in two-state / four-state simulation |
| `make unit-skid` / `make unit-bridge` | the queue's bench, and the AHB bridge's bench with the resets reaching the handshake flops after the hold gates, a served read followed by a core reset pulse, and the AHB wait states, in both simulators (`-fails` targets show each rejecting a broken copy, and `unit-bridge-fails` also release 1.5's bridge and a short acknowledge-low count) |
| `make unit-lane` | the lane's bench with two pipes and one, every scatter-add against the model, in both simulators (`unit-lane-fails` shows it failing a single pipe with the wrong coefficient index) |
| `make unit-regs` / `make unit-spine-reset` | basis writes, and beats held for a lane at the ingress and the crossbar, cut by a core reset that reaches each reset site early or late, and a core reset after a refused basis write, in both simulators (`-fails` targets run them on release 1.2's units, and `unit-regs-fails` also on release 1.3's bridge and register block) |
| `make power-sources` | copies the grid's bump feed points from the build to `signoff/kauai_feo.sources.toml`, which sign-off includes; `make power-sources-check` (in `make checks`) fails when they differ |
| `make grid-ir-trial GRID_TRIAL=NAME GRID_OVERRIDES="..."` | the top's grid rebuilt on the placed database with settings overridden, and the floorplan IR run on it (`runs/bump_feed.rst`) |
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
