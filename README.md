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

**Status: not signed off.** At commit `3d23c06`, the whole `signoff run`
(every check, func and shift, SS, TT and FF) says `SIGNOFF PASS` for the
lane `feo_lane` (28 checks) and then for the cluster `kauai_feo` (30
checks), but the specification signs a design off only when every level
passes and every project script passes too, and one of the project's own
targets fails: the lane clock skew (63.7 ps against 55.6 ps). It is listed
in `signoff/pending`. Both levels were built from committed files by
`make synth layout` into an empty build folder for those runs
(`runs/signoff.rst`), before the limits were updated with die-area goals
and the corrected lane size. Figures come from commit `3d23c06` and the
runs that the tables name. The
tools behind each step are listed in `tools/README.rst`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| element rate, two FMA pipes | at most 900 cycles | 775 cycles | bench run `workload`, both whole sign-off runs |
| gather round trip, every bank | at most 8 cycles, equal | 7 cycles for every requester and bank | `make targets` |
| lane setup, SS 0.63 V, OCV 5% | slack at least 0 | +4.1 ps | lane sign-off |
| lane hold, SS / TT / FF | slack at least 0 | +16.0 / +7.8 / +1.4 ps | lane sign-off |
| cluster setup and hold (lanes by their timing views) | slack at least 0 | setup met; hold +34.2 / +23.9 / +12.5 ps (SS / TT / FF) | cluster sign-off |
| flat timing, both levels, func and shift, SS and FF | slack at least 0 | met in both modes at SS and FF; lane boundary +18.1 ps at worst | `make flat-timing` |
| port registers from the mean clock arrival (lane) | 5% of the period (55.6 ps) | 50.4 ps at SS | lane sign-off, clocks |
| partition utilization | 56% | 53.9% placed, 55.9% routed | layout flow `6_place`, `9_route`; sign-off |
| lane aspect ratio | 1:1 to 1.5:1 | 1.372 (90.342 x 123.930 um) | floorplan check |
| die area, lane / cluster (goals) | at most 11,200 / 129,600 um2 | 11,196 / 129,597 um2 (90.342 x 123.930, 376.758 x 343.980 um) | floorplan; sign-off from the next whole run |
| channels between partitions | at most 10 um | 5.13 um | `make targets` |
| SLVT share | at most 35% of cells | lane 18.4%, top 2.5%, cluster 16.2% | `make targets` |
| static IR drop, lane / cluster | 0.5% / 2.0% (limits files) | 0.40% / 0.39% | sign-off, ir |
| power, workload at TT (SRAMs at their stated estimates) | no limit; reported | lane 48.2 mW, cluster 390.6 mW | sign-off, power |
| DRC, LVS | no class beyond a stock block's | pass at both levels | sign-off |
| routing (shorts, opens, rules) | no fault | none at either level | sign-off, routing |
| lane clock skew (the project's own bound) | 5% of the period (55.6 ps) | **63.7 ps, missed** | `make targets` |
| cluster clock skew, insertion delay | 55.6 ps between the top's registers and between levels | 31.8 ps between the top's registers; lanes' registers 10.0 ps before the top's | `make targets` |
| scan shift, every chain, routed netlists | pattern through | lane 4 of 4, cluster 17 of 17 | `make scan-shift` |
| no unknown control output after reset | four-state simulation | pass | `make xcheck` |
| cells, lane / top | planned about 18,000 (corrected from 26,000) / 14,000; lane ceiling 36,000 | 17,859 / 16,624 at synthesis | `runs/synthesis.rst` |
| coverage | 90% lines and branches | 99.75% / 99.61% (lane run) | sign-off (CI) |
| mutants | 85% of all, 70% of control | lane 96.7% / 100%, cluster 93.3% / 90% | sign-off (CI) |

The lane clock skew is missed on purpose. The drain and response queues'
head registers, which load on `drn_ready` and `brsp_ready`, are clocked
about 50 ps after the lane's mean clock arrival at SS, because their paths from those ports
do not fit the lane's 15% port window at the mean clock (`runs/closure.rst`).
Sign-off's own rule for port registers (within 5% of the mean arrival) is
met with 5 ps to spare. The project's skew bound counts every register and
stays as written, so the target is listed as missed.

The first planned lane size of 26,000 cells did not hold: with `FMA_PIPES`
at its largest value of 2 the lane is 17,859 cells. The plan is corrected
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
The closure after the freeze changed constraints and layout only.

## Closed and open

Closed: the interface specification and reference model, the protocol
models, the whole RTL, the cluster testbench (twelve runs, passing in
two-state and four-state simulation), coverage and mutants in CI,
constraints by mode and level with the lane's port budgets, synthesis,
floorplans, power grids, scan chains, clock trees, routing and GDS of both
levels, the top's core clock trunk along the spine, the abstract and timing
views of both levels (one session a corner), the whole sign-off of both
levels, flat timing, scan shift, and the project's own targets but one.

Open:

- The lane clock skew target, missed on purpose (above).
- The trunk's rule of double width and spacing is written by the router as
  taper at the layers' own width and spacing, since ASAP7's cuts must be as
  wide as the metal (`doc/floorplan.rst`). Sign-off holds rule nets to the
  LEF's spacing only, so no check judges the double spacing.
- The router's own timing of the top, with both corners in one session,
  reads hold -5.2 ps at SS and -17.3 ps at FF after routing; sign-off, one
  corner at a time, and flat timing find hold met (`runs/signoff.rst`).
  Nothing repairs the top after detailed routing on the router's figures.
- The lane passes with little to spare (setup +4.1 ps, hold +1.4 ps at FF,
  port registers 50.4 ps from the mean against 55.6 ps), so a change of
  logic or flow can reopen it. The drain and response heads meet their port
  window by useful skew and the top's hold budget, not by faster logic.
- Surviving mutants: one of the lane's draw and four of the cluster's,
  each with the reason that no run catches it (`doc/verification.rst`).
  The cluster's draw changes with the top's netlist: on the top of
  `4c5b944` it held a fifth survivor, mutant 101, which no port can show.
  One catch of the cluster's draw rests on the lane's present timing.
- The SRAMs are the kit's stand-ins, with typical-only timing and no
  layout: every figure through them is an estimate (`doc/integration.rst`).

## Use

The project needs the `signoff` command (the project's sign-off), Verilator,
OpenROAD, KLayout, Python 3, GNU make, and the four design tools named in
`tools/README.rst`, which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: function checks with mutants, the lane through placement with its gate, equivalence, early sign-off of both levels, floorplan checks |
| `make synth` | synthesis of both levels; the top is synthesized against the routed lane's slow view, so the lane is laid out first |
| `make layout` | floorplan, power grid, scan, placement, clock tree, routing, views and GDS of both levels |
| `make signoff` | from an empty build folder (`rm -rf build/*` first): both levels to GDS, the whole sign-off of the lane and then of the cluster, then the own checks and their failing cases; fails if any step fails, and writes a table of steps, verdicts and wall times to `build/signoff_make/summary.txt` |
| `make checks` | scan shift, four-state reset check, flat timing, lane clocks and the targets above |
| `make bench` / `make bench4` | the twelve testbench runs in two-state / four-state simulation |
| `make model` | the two protocol models (outside CI) |
| `signoff run signoff/NAME.toml` | sign-off of one level |

Build products go to `build/`, which may be a link to a cache folder. The
hand-off views are in `build/feo_lane/final/` and `build/feo_lane/views/`
(GDS, DEF, netlist, LEF, Liberty at SS, TT and FF), `build/kauai_feo/final/`
(GDS, DEF, netlist), the routed SPEF of each level beside its databases, and
the SDCs in `constraints/`.

## Documents

`doc/plan.rst` (the plan), `doc/interface.rst` (ports, records, registers,
resets), `doc/design_review.rst`, `doc/lane.rst` (with the integration notes),
`doc/crossbar.rst`, `doc/datapath.rst`, `doc/top_units.rst`,
`doc/protocol.rst`, `doc/constraints.rst`, `doc/floorplan.rst`,
`doc/verification.rst`, and the run records in `runs/`.
