Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS) unless a column says otherwise; all figures rest on the macros'
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - first synthesis (``runs/synthesis.rst``)
     - lane
     - synthesis
     - -65 (estimate)
     -
     -
     -
     -
     - 2,736
   * - first synthesis
     - top
     - synthesis
     - +1 (estimate)
     -
     -
     -
     -
     - 2,409
   * - first placement
     - lane
     - 6_place, ideal clocks
     - -61.2
     - -16,970
     -
     -
     -
     - 3,327
   * - clock tree and global route, before the queue fix
     - lane
     - 8_global_route
     - -112.9
     - -18,029
     - +7.3 (SS), +1.2 (FF)
     - none reported
     - not routed
     - 3,364
   * - lane after the head-register fix (``runs/layout_first_pass.rst``)
     - lane
     - 6_place, ideal clocks
     - -3.6
     - -5.7
     -
     -
     -
     - 3,160
   * - first whole sign-off, ``lane2`` (``runs/layout_first_pass.rst``)
     - lane
     - sign-off
     - -21.1
     - -3,810
     - -8.8 (FF)
     - none
     - none
     - 3,389
   * - top, spine 96 um, no crossbar region, ports on M4
     - top
     - 9_route
     - 0.0 (flow)
     - 0.0
     - -11.5 (FF, flow)
     - 7 tracks
     - 46 router faults
     - 3,797
   * - lane ports after routing (``runs/lane_ports.rst``)
     - lane
     - 9_route, sign-off
     - -19.1
     - -2,191
     - +0.6 (worst corner)
     -
     - none
     - 3,480
   * - rebuild at ``f653eb8``, whole sign-off (``runs/closure.rst``)
     - lane
     - sign-off
     - -15.8
     - -1,880
     - -6.3 (TT)
     - 1 track
     - none
     - 3,470
   * - rebuild at ``f653eb8``, whole sign-off
     - top
     - sign-off
     - 0.0
     - 0
     - -1.5 (FF)
     - 7 tracks
     - 43 router faults, 7 LVS shorts
     - 3,862
   * - lane trials 1 to 4, partial sign-off (``runs/closure.rst``)
     - lane
     - sign-off
     - -24.0 to +2.3
     - -1,230 to 0
     - +1.4 to +4.1 (FF)
     - 1 track
     - none or 1
     - 3,396 to 3,433
   * - ``1ac1261``, whole sign-off (``runs/closure.rst``)
     - lane
     - sign-off
     - +2.3
     - 0
     - +1.4 (FF)
     - 1 track
     - none
     - 3,421
   * - ``1ac1261``, whole sign-off
     - top
     - sign-off
     - 0.0
     - 0
     - +5.0 (FF)
     - 15 tracks over the adjusted capacity
     - 4,604 M4.W.3 markers (DRC)
     - 3,759
   * - ``87a4ea3``, whole sign-off
     - top
     - sign-off
     - 0.0
     - 0
     - +11.6 (FF)
     - 15 tracks over the adjusted capacity
     - 422 M4.S.2 markers; 30 pins over the slew limit
     - 3,856
   * - ``6f46d79``, whole sign-off (``runs/signoff.rst``)
     - lane
     - sign-off
     - +4.1
     - 0
     - +1.4 (FF)
     - 1 track
     - none
     - 3,421
   * - ``6f46d79``, whole sign-off
     - top
     - sign-off
     - 0.0
     - 0
     - +8.9 (FF)
     - 4 tracks over the adjusted capacity
     - 19 M5 router shorts at lane pin edges
     - 3,744
   * - ``eb9d13e``, whole sign-off, stopped after electrical failed
     - top
     - sign-off
     - 0.0
     - 0
     - met
     - 4 tracks over the adjusted capacity
     - none (router); 57 pins over the slew limit, one input unbuffered
     - 3,723
   * - ``e3bb835``, whole sign-off (``runs/signoff.rst``)
     - top
     - sign-off
     - 0.0 (met)
     - 0
     - +11.3 (FF)
     - 8 tracks over the adjusted capacity
     - none (router); rule check timed out
     - 3,782
   * - ``69bc676``, whole sign-off of both levels (``runs/signoff.rst``)
     - top
     - sign-off
     - 0.0 (met)
     - 0
     - +13.4 (FF)
     - 8 tracks over the adjusted capacity
     - none; SIGNOFF PASS
     - 3,720
   * - ``t2``, trunk trial on the closed cluster (``runs/top_trunk.rst``)
     - top
     - sign-off of slack, clocks, electrical and routing
     - 0.0 (met)
     - 0
     - +11.7 (FF); flat hold -0.8 (FF)
     - not recorded
     - none (routing check)
     - not recorded
   * - ``t2b``, lane pins one buffer below the trunk (``636474e``)
     - top
     - sign-off of slack, clocks and electrical
     - 0.0 (met)
     - 0
     - +12.5 (FF); flat timing met
     - not recorded
     - not run
     - not recorded
   * - ``4c5b944``, whole sign-off of both levels, top synthesized around a black box
     - top
     - sign-off
     - 0.0 (met)
     - 0
     - +9.2 (FF)
     - 1 track over the adjusted capacity
     - none; SIGNOFF PASS
     - 3,709
   * - ``3d23c06``, whole sign-off of both levels on the trunk (``runs/signoff.rst``)
     - top
     - sign-off
     - 0.0 (met)
     - 0
     - +12.5 (FF)
     - 10 tracks over the adjusted capacity
     - none; SIGNOFF PASS
     - 3,800

   * - ``246e079``, lane with the two-slot output queues and no late clock group (``runs/lane_queues.rst``)
     - lane
     - final timing
     - -6.7
     - -6.7
     - +4.2 (FF)
     - none
     - none
     - 3,418.9
   * - ``54f4aff`` with ``2b4859f`` (trial), synthesis at latency zero, slices of 20 bits
     - lane
     - final timing
     - +7.8
     - 0
     - +4.6 (FF)
     - none
     - sign-off electrical failed: 161 outputs on logic
     - 3,417.4
   * - ``206597d``, output buffers; whole sign-off (``runs/lane_queues.rst``)
     - lane
     - sign-off
     - +2.3
     - 0
     - +6.4 (FF)
     - none
     - none; SIGNOFF PASS
     - 3,489.0
   * - ``7985bc8``, ``make signoff`` from an empty build folder (``runs/signoff.rst``)
     - lane
     - sign-off
     - +2.3
     - 0
     - +6.4 (FF)
     - none
     - none; SIGNOFF PASS
     - 3,489.0
   * - ``7985bc8``, ``make signoff`` from an empty build folder (``runs/signoff.rst``)
     - top
     - sign-off
     - 0.0 (met)
     - 0
     - +8.3 (FF)
     - not recorded
     - none; SIGNOFF PASS
     - 3,714.5
   * - spine 48 um, west region (``runs/spine_sizing.rst``, s48)
     - top
     - global route
     - +109.9
     - 0
     - +21.2 (FF +14.4)
     - 703 tracks at the region's edge
     -
     - 3,604
   * - spine 48 um, no region, M2 held back 30% (f2, ``877f423``)
     - top
     - final
     - +103.5
     - 0
     - +28.7 (FF +7.9)
     - 5 tracks, each with free tracks
     - 0 routing violations
     - 3,615
   * - pin-edge bands in global placement (j2; ``dadb060``, whole sign-off)
     - top
     - final
     - +138.0
     - 0
     - +17.6 (FF +4.3)
     - 0
     - 0 routing violations; flat hold at FF -2.7 ps on an input port
     - 3,708
   * - two buffers ahead of the lane pins (l2; ``1bf81a2``)
     - top
     - final
     - +57.1
     - 0
     - +23.7 (FF +12.6)
     - 0
     - 0 routing violations; flat timing met
     - 3,608
   * - bridge hold gates without reset term, M8 and M9 straps 2.0 um at 6 um (``9978b8f``, release
       1.2 at ``a40cc2a``; ``runs/bump_feed.rst``)
     - top
     - final
     - +46.7
     - 0
     - +23.3 (FF +9.0)
     - 1 track on 1 gcell edge against the adjusted capacity, with free tracks
     - 0 routing violations; flat timing met
     - 3,591
   * - groups at the lanes' ports without reset terms (``d285c01``, release 1.3 at ``55da136``;
       ``runs/core_reset_skew.rst``)
     - top
     - final
     - +96.1
     - 0
     - +36.1 (FF +6.2)
     - 1 track on 1 gcell edge against the adjusted capacity, with free tracks
     - 0 routing violations; flat timing met
     - 3,591
   * - request synchronizer reset to 0 (``5c2fbdc``, release 1.4 at ``c49c861``;
       ``runs/core_reset_skew.rst``)
     - top
     - final
     - +94.1
     - 0
     - +36.0 (FF +10.7)
     - 1 track on 1 gcell edge against the adjusted capacity, with free tracks
     - 0 routing violations; flat timing met
     - 3,735

The global-route run missed setup on lane ports into the bank's queues.
``drn_ready`` and ``brsp_ready`` reached the clock-gate enables of the drain
and response queue entries (-113 and -86 ps), and ``breq_valid`` reached the
request queue's entry selects (-62 ps), because a shifting queue lets the
ports reach every entry within the 15% port budget and an enable's clock
gate sees an early clock. Commit ``fcb06c5`` keeps those queues' entries in
place, so the ports reach only indices and counts. The lane was placed and
routed again after that fix and after the head-register fix that followed
it (``runs/layout_first_pass.rst``).

Release 1.0.1 made no layout run: the layouts are those of ``7985bc8``. Its runs on them are
``make top-margins`` (``runs/top_margins.rst``), ``make handoff-load`` with the pin access of both
abstracts (``doc/integration.rst``, How the abstracts were checked), and DRC on further seeds
(``runs/drc_coverage.rst``). After the release was marked, ``make synth layout`` rebuilt both levels
from a clean checkout of ``a670e68`` into an empty build folder (7 min 59 s) and gave the same layout;
on it ran 226 lane DRC seeds (all 130 windows drawn), 15 cluster seeds, and ``make drc-clips`` on
both levels (``runs/drc_coverage.rst``). ``.ci/run`` on a clean clone of ``b177543``, with an empty home folder,
passed 17 of 17 steps (754 s of steps).
``.ci/run`` on a clean clone of ``b90cab2``, with an empty home folder, passed 17 of 17 steps (852 s of
steps, 14 min of wall time beside four DRC seeds); the commits after it change documents only.
``.ci/run`` on a clean clone of ``b527be7``, with an empty home folder, passed 17 of 17 steps in
13 min 9 s.

Release 1.1: ``make signoff`` at ``ff91d70`` from an empty build folder in a fresh clone beside the
locked copy (86 min 35 s of steps, beside other runs), then ``signoff run --release`` of both levels,
``make handoff handoff-load`` with its failing cases and ``make top-margins`` on the same or an equal
build, DRC seeds 1 to 5 and the cut-window check on the build of ``1bf81a2`` (``runs/signoff.rst``,
``runs/drc_coverage.rst``). ``.ci/run`` on a clean clone of ``14fb9f6``, with an empty home folder,
passed 17 of 17 steps (838 s of steps, 14 min of wall time beside the release runs); the commits after
it change documents and records only.
``.ci/run`` on a clean clone of ``2b3c071``, with an empty home folder, passed 17 of 17 steps.

Release 1.2: the grid trials of ``runs/bump_feed.rst`` (``make grid-ir-trial`` on the placed database),
a layout of the bridge's change with release 1.1's straps and ``signoff run --only power,ir`` on it,
``signoff run --record`` on the build of ``9978b8f``'s design, then ``make signoff`` at ``a40cc2a`` from
an empty build folder in a fresh clone beside the locked copy (3,989 s of steps), ``signoff run
--release`` of both levels, ``make handoff handoff-load`` with its failing cases and ``make
top-margins`` on the same build (``runs/signoff.rst``), and DRC seeds on the build of the record
(``runs/drc_coverage.rst``). ``.ci/run`` on a clean clone of ``a40cc2a``, with an empty home folder,
passed 19 of 19 steps (1,501 s of steps beside the release run); the commits after it change documents
and records only. ``.ci/run`` on clean clones of ``9f7bba6`` and ``cb8a31f`` passed 19 of 19 steps (841 s
and 766 s of steps).

Release 1.3: ``make signoff`` at ``d285c01`` from an empty build folder in a fresh clone beside the
locked copy (2,782 s of steps; the cluster failed on ``record`` alone), ``signoff run --record`` on that
build, then ``make signoff`` at ``55da136`` in the same way (4,993 s of steps, beside DRC seeds),
``signoff run --release`` of both levels, ``make handoff handoff-load`` with its failing cases, ``make
top-margins`` and ``make layout-pictures`` on the same build (``runs/signoff.rst``), and DRC seeds 1 to 3
with the cut-window check on the build of the record (``runs/drc_coverage.rst``). The unit benches of
``runs/core_reset_skew.rst`` ran on the mended RTL and on release 1.2's units. ``.ci/run`` on a clean
clone of ``76b4efc``, with an empty home folder, passed 23 of 23 steps (920 s of steps, beside the
cut-window check); the commits after it change documents and records only.

Release 1.4: ``make signoff`` at ``5c2fbdc`` from an empty build folder in a fresh clone beside the
locked copy (3,295 s of steps; the cluster failed on ``record`` alone), ``signoff run --record`` on that
build, then ``make signoff`` at ``c49c861`` in the same way (3,773 s of steps, beside DRC seeds),
``signoff run --release`` of both levels, ``make handoff handoff-load`` with its failing cases and
``make layout-pictures`` on the same build (``runs/signoff.rst``), and ``make top-margins``, DRC seeds 1
to 3 and the cut-window check on the build of the record (``runs/top_margins.rst``,
``runs/drc_coverage.rst``). The unit benches of ``runs/core_reset_skew.rst`` ran on the mended RTL and
on release 1.3's bridge and register block. ``.ci/run`` on a clean clone of ``a0b7fb2``, with an empty home
folder, passed 23 of 23 steps (968 s of steps, beside the cut-window check and the release run); the
commits after it change documents, records and ``scripts/integration_tables.py``, which no CI step runs.
``.ci/run`` on a clean clone of ``d03442f``, with an empty home folder, passed 23 of 23 steps (809 s of
steps); the commit after it adds only this record.

Release 1.5: ``make layout`` at ``611a4c7`` from a clean checkout (release 1.4's GDS checksums again),
the own deck, ``make abstract-true`` and scratch probes on it, and ``signoff run --only drc --seed 2``
on it with the own deck, which failed on the gap (``runs/short_edge_gap.rst``); ``make layout`` of the
mended abstract join and ``signoff run --only faults`` of both levels; then ``make signoff`` at
``969463d`` from an empty build folder in a fresh clone beside the locked copy (3,401 s of steps,
beside DRC runs; the record check passed, so no record was written), ``signoff run --release`` of both
levels, ``make handoff handoff-load`` with its failing cases, ``make top-margins`` and ``make
layout-pictures`` on the same build (``runs/signoff.rst``), and DRC seeds 1 to 3 with the cut-window
check on that build (``runs/drc_coverage.rst``). ``.ci/run`` on a clean clone of ``969463d``, with an
empty home folder, passed 27 of 27 steps (837 s of steps, beside DRC seeds); the commits after it change
documents, records and comments.
``.ci/run`` on a clean clone of ``2d132f5``, with an empty home folder, passed 27 of 27 steps (795 s of
steps); the commit after it adds only this record.

Release 1.6: ``make unit-bridge`` with the served cases on release 1.5's bridge and on the mend
(``runs/core_reset_skew.rst``); ``make layout`` and a recording run (``signoff run --record`` after the
lane's own run) in a working build at ``28ace7c``; then ``make signoff`` at ``8369f9a`` from an empty
build folder in a fresh clone beside the locked copy (3,387 s of steps, beside DRC seed 1 in the
working build), ``signoff run --release`` of both levels, ``make handoff handoff-load`` with its
failing cases, ``make top-margins`` and ``make layout-pictures`` on the same build
(``runs/signoff.rst``, ``runs/top_margins.rst``), and DRC seed 1 with the cut-window check on the
working build, whose layout is the same (``runs/drc_coverage.rst``). ``.ci/run`` on a clean clone of
``5c8bb69``, with an empty home folder, passed 27 of 27 steps (867 s of steps, beside the cut-window
check); the commits after it change documents and records.
``.ci/run`` on a clean clone of ``3dd6b44``, with an empty home folder, passed 27 of 27 steps (883 s of
steps); the commits after it add this record and change only documents.
