Sign-off runs
=============

Each level has had a whole ``signoff run`` (every check, func and shift,
SS, TT and FF) on the layout that ``make synth layout`` builds from the
commit named below. ``runs/signoff.csv`` holds the figures that the last
runs recorded (``--record``), which the check ``record`` compares later
runs with.

Commit ``c49c861``: release 1.4, ``make signoff`` from an empty build folder
----------------------------------------------------------------------------

``make signoff`` ran at ``c49c861`` (the design of ``5c2fbdc`` with its record) in a fresh clone beside
the locked copy, so sign-off compared the lock, into an empty build folder, on this machine (15 cores,
47 GB) with DRC seeds and other runs beside it. ``signoff/pending`` is empty. The final DEFs of
both levels equal those of the record's build at ``5c2fbdc`` byte for byte, and the lane's equals
release 1.3's. The GDS checksums (``scripts/gds_checksum.py``) are ``4c7040054ccd27e3`` for the lane,
as in 1.1 to 1.3, and ``454a5850b6c8bae8`` for the cluster. ``build/signoff_make/summary.txt``::

   commit c49c861, build folder empty at start: yes
   build          pass     440 s
   lane           pass     600 s  SIGNOFF PASS feo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   cluster        pass    1352 s  SIGNOFF PASS kauai_feo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks         pass    1342 s
   checks-fails   pass      39 s
   total 3773 s

Then ``signoff run --release`` on each level, in the same build folder (``--out build/release/LEVEL``)::

   SIGNOFF PASS feo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kauai_feo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The cluster's first ``--release`` run, started beside the lane's and the checks of ``make signoff``
with two DRC seeds running, was killed by the kernel's out-of-memory killer during its ``bench``
check (exit 137, no verdict). It was run again unchanged, with the checks finished, and is the run
above.

Lines of the cluster's run in ``make signoff``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 45 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 71 s
   PASS  crossings    5 of 5 items passed, 85 s
   PASS  placement    4 of 4 items passed, 91 s
   PASS  bench        16 of 16 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  parasitics   3 of 3 items passed, 165 s
   PASS  rtl          6 of 6 items passed, 165 s
   PASS  electrical   19 of 19 items passed, 166 s
   PASS  slack        39 of 39 items passed, 167 s
   PASS  corners      11 of 11 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  grid         7 of 7 items passed, 223 s
   PASS  gatesim      24 of 24 items passed, 276 s
   PASS  macros       7 of 7 items passed, 290 s
   PASS  power        4 of 4 items passed, 439 s
   PASS  constrained  19 of 19 items passed, 474 s
   PASS  clocks       16 of 16 items passed, 474 s
   PASS  exceptions   3 of 3 items passed, 475 s
   PASS  sdc          23 of 23 items passed, 475 s
   PASS  lvs          7 of 7 items passed, 556 s
   PASS  ir           2 of 2 items passed, 780 s
   PASS  routing      6 of 6 items passed, 1006 s
   PASS  mutants      2 of 2 items passed, 1274 s
   PASS  drc          3 of 3 items passed, 1348 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s

The record of ``runs/signoff.csv`` was written by ``signoff run signoff/kauai_feo.toml --record`` on the
build of ``make signoff`` at ``5c2fbdc``, after the lane's own run in that build, where the cluster had
failed on ``record`` alone (synthesis 16,657 cells against the recorded 16,231, and cell area 3,735.4
against 3,590.5 um2). The run above compares every figure with it (``record``, 16 of 16).

The control draw of mutants again differed between runs of one design. The recording run at ``5c2fbdc``
drew the known survivors 14, 95 and 105 (18 of 20 control mutants caught); the run in ``make signoff``
and the release run both drew lane 6's request-register change as well, as 108, which survived (17 of
20). Every run passed the bar of 70%.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - cluster
     - cluster, release 1.3 (``55da136``)
   * - setup at SS / TT / FF (func)
     - +2.3 / +40.3 / +59.6 ps
     - +94.1 / +259.0 / +344.8 ps; at SS from ``s_axis_tdata[2]`` to ``u_ingress.record_error``
     - +96.1 / +254.1 / +337.4 ps
   * - hold at SS / TT / FF (func)
     - +13.4 / +11.0 / +6.4 ps
     - +36.0 / +20.2 / +10.7 ps; at FF from ``u_regs.cfg_basis_data[31]`` into lane 0's port
     - +36.1 / +19.0 / +6.2 ps
   * - setup in shift at SS
     - +6,835.6 ps
     - +679.0 ps
     - +647.8 ps
   * - cells at synthesis, placed
     - 17,951, 22,095
     - 16,657 top, 26,178 placed at the top
     - 16,231, 24,959
   * - cell area of the top
     - 3,489.0 um2 (lane), utilization 56.5%
     - 3,735.4 um2
     - 3,590.5 um2
   * - die area (goal)
     - 11,196 um2 (at most 11,200)
     - 111,490 um2 (at most 111,500, and the locked 129,600)
     - 111,490 um2
   * - wire
     - 136,842 um
     - 427,144 um
     - 430,233 um
   * - power, workload at TT
     - 48.7 mW
     - 393.7 mW
     - 393.6 mW
   * - static IR drop
     - 0.40% (limit 0.5%), fed over the M6 pins
     - 0.73% (VDD), 0.79% (VSS) (limit 2.0%), fed at the bumps
     - 0.73%, 0.79%
   * - clock latency, skew (sign-off, clocks)
     - 196.4 ps, 24.8 ps
     - 440.6 ps, 78.1 ps (port skew 17.2 ps)
     - 431.7 ps, 80.0 ps (port skew 12.8 ps)
   * - DRC windows drawn in the run
     - 36 of 130
     - 228 of 1,140
     - 228 of 1,140

Commit ``55da136``: release 1.3, ``make signoff`` from an empty build folder
----------------------------------------------------------------------------

``make signoff`` ran at ``55da136`` (the design of ``d285c01`` with its record) in a fresh clone beside
the locked copy, so sign-off compared the lock, into an empty build folder, on this machine (15 cores,
47 GB) with three DRC seeds and other runs beside it. ``signoff/pending`` is empty. The final DEFs of
both levels equal those of the record's build at ``d285c01`` byte for byte, and the lane's equals
release 1.2's. The GDS checksums (``scripts/gds_checksum.py``) are ``4c7040054ccd27e3`` for the lane,
as in 1.1 and 1.2, and ``32d36b1035a7c84f`` for the cluster. ``build/signoff_make/summary.txt``::

   commit 55da136, build folder empty at start: yes
   build          pass     457 s
   lane           pass     558 s  SIGNOFF PASS feo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   cluster        pass    1784 s  SIGNOFF PASS kauai_feo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks         pass    2100 s
   checks-fails   pass      94 s
   total 4993 s

Then ``signoff run --release`` on each level, in the same build folder (``--out build/release/LEVEL``),
each on its first try::

   SIGNOFF PASS feo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kauai_feo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines of the cluster's run in ``make signoff``::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  placement    4 of 4 items passed, 87 s
   PASS  crossings    5 of 5 items passed, 92 s
   PASS  bench        16 of 16 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  parasitics   3 of 3 items passed, 158 s
   PASS  electrical   19 of 19 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  slack        39 of 39 items passed, 161 s
   PASS  corners      11 of 11 items passed, 161 s
   PASS  rtl          6 of 6 items passed, 164 s
   PASS  grid         7 of 7 items passed, 197 s
   PASS  gatesim      24 of 24 items passed, 278 s
   PASS  macros       7 of 7 items passed, 333 s
   PASS  power        4 of 4 items passed, 347 s
   PASS  clocks       16 of 16 items passed, 407 s
   PASS  constrained  19 of 19 items passed, 407 s
   PASS  exceptions   3 of 3 items passed, 409 s
   PASS  sdc          23 of 23 items passed, 409 s
   PASS  lvs          7 of 7 items passed, 588 s
   PASS  ir           2 of 2 items passed, 723 s
   PASS  mutants      2 of 2 items passed, 753 s
   PASS  routing      6 of 6 items passed, 1021 s
   PASS  drc          3 of 3 items passed, 1775 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s

The record of ``runs/signoff.csv`` was written by ``signoff run signoff/kauai_feo.toml --record`` on the
build of ``make signoff`` at ``d285c01``, after the lane's own run in that build, where the cluster had
failed on ``record`` alone (synthesis 16,231 cells against the recorded 16,602, setup and wire length
beyond their tolerances). The run above compares every figure with it (``record``, 16 of 16).

The control draw of mutants again differed between runs of one design. The run in ``make signoff`` drew
the request-register change of lane 6 as 102, which survived (17 of 20 control mutants caught); the
release run drew the known survivors 14, 95 and 105 (18 of 20). Both passed the bar of 70%.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - cluster
     - cluster, release 1.2 (``a40cc2a``)
   * - setup at SS / TT / FF (func)
     - +2.3 / +40.3 / +59.6 ps
     - +96.1 / +254.1 / +337.4 ps; at SS from ``s_axis_tdata[3]`` to ``u_ingress.ready_q``
     - +46.7 / +245.5 / +350.3 ps
   * - hold at SS / TT / FF (func)
     - +13.4 / +11.0 / +6.4 ps
     - +36.1 / +19.0 / +6.2 ps; at FF from ``scan_in[4]`` to an egress spare register's scan input
     - +23.3 / +16.7 / +9.0 ps
   * - setup in shift at SS
     - +6,835.6 ps
     - +647.8 ps
     - +633.6 ps
   * - cells at synthesis, placed
     - 17,951, 22,095
     - 16,231 top, 24,959 placed at the top
     - 16,602, 25,450
   * - cell area of the top
     - 3,489.0 um2 (lane), utilization 56.5%
     - 3,590.5 um2
     - 3,590.9 um2
   * - die area (goal)
     - 11,196 um2 (at most 11,200)
     - 111,490 um2 (at most 111,500, and the locked 129,600)
     - 111,490 um2
   * - wire
     - 136,842 um
     - 430,233 um
     - 416,694 um
   * - power, workload at TT
     - 48.7 mW
     - 393.6 mW
     - 394.2 mW
   * - static IR drop
     - 0.40% (limit 0.5%), fed over the M6 pins
     - 0.73% (VDD), 0.79% (VSS) (limit 2.0%), fed at the bumps
     - 0.73%, 0.79%
   * - clock latency, skew (sign-off, clocks)
     - 196.4 ps, 24.8 ps
     - 431.7 ps, 80.0 ps (port skew 12.8 ps)
     - 464.6 ps, 78.1 ps (port skew 10.1 ps)
   * - DRC windows drawn in the run
     - 36 of 130
     - 228 of 1,140
     - 228 of 1,140

Commit ``a40cc2a``: release 1.2, ``make signoff`` from an empty build folder
----------------------------------------------------------------------------

``make signoff`` ran at ``a40cc2a`` (the design of ``9978b8f`` with its record) in a fresh clone beside
the locked copy, so sign-off compared the lock, into an empty build folder, on this machine (15 cores,
47 GB) with DRC seeds and CI beside it. ``signoff/pending`` is empty. The final DEFs of both levels
equal those of the record's build byte for byte, and the GDS files are equal apart from their dates
(``scripts/gds_checksum.py``: lane ``4c7040054ccd27e3``, as in 1.1; cluster ``14fdbda7592e8111``).
Sign-off's ir fed the cluster at the 300 VDD and 288 VSS points of ``signoff/kauai_feo.sources.toml``
(``runs/bump_feed.rst``). ``build/signoff_make/summary.txt``::

   commit a40cc2a, build folder empty at start: yes
   build          pass     484 s
   lane           pass     821 s  SIGNOFF PASS feo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   cluster        pass    1599 s  SIGNOFF PASS kauai_feo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks         pass    1045 s
   checks-fails   pass      39 s
   total 3989 s

Then ``signoff run --release`` on each level, in the same build folder (``--out build/release/LEVEL``).
The cluster's first release run ended ``SIGNOFF FAIL`` on its mutants check alone, whose bench did not
start (``prlimit: failed to execute .../mutants/bench0/test=core_reset.sh: Text file busy``), with the
machine loaded by DRC seeds and ``make top-margins``; it was run again, unchanged, and passed. The
verdicts::

   SIGNOFF PASS feo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kauai_feo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines of the cluster's run::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 49 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 81 s
   PASS  bench        16 of 16 items passed, 112 s
   PASS  placement    4 of 4 items passed, 121 s
   PASS  crossings    5 of 5 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  parasitics   3 of 3 items passed, 247 s
   PASS  electrical   19 of 19 items passed, 247 s
   PASS  slack        39 of 39 items passed, 249 s
   PASS  corners      11 of 11 items passed, 249 s
   PASS  grid         7 of 7 items passed, 364 s
   PASS  rtl          6 of 6 items passed, 376 s
   PASS  gatesim      24 of 24 items passed, 386 s
   PASS  macros       7 of 7 items passed, 390 s
   PASS  power        4 of 4 items passed, 541 s
   PASS  lvs          7 of 7 items passed, 657 s
   PASS  clocks       16 of 16 items passed, 682 s
   PASS  constrained  19 of 19 items passed, 682 s
   PASS  exceptions   3 of 3 items passed, 682 s
   PASS  sdc          23 of 23 items passed, 683 s
   PASS  ir           2 of 2 items passed, 999 s
   PASS  routing      6 of 6 items passed, 1161 s
   PASS  mutants      2 of 2 items passed, 1452 s
   PASS  drc          3 of 3 items passed, 1593 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s

The record of ``runs/signoff.csv`` was written by ``signoff run signoff/kauai_feo.toml --record`` on a
build of the same design (``9978b8f``), after the lane's own run in that build. The run above compares
every figure with it (``record``, 16 of 16). Synthesis of the top gives 16,602 cells since the bridge's
change (16,190 before), 2% more than the record of 1.1 allowed, so the record was written again.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - cluster
     - cluster, release 1.1 (``ff91d70``)
   * - setup at SS / TT / FF (func)
     - +2.3 / +40.3 / +59.6 ps
     - +46.7 / +245.5 / +350.3 ps; at SS from ``s_axis_tdata[38]`` to ``u_ingress.g_slot[1].kind[1]``
     - +57.1 / +249.1 / +343.0 ps
   * - hold at SS / TT / FF (func)
     - +13.4 / +11.0 / +6.4 ps
     - +23.3 / +16.7 / +9.0 ps
     - +23.7 / +19.9 / +12.6 ps
   * - setup in shift at SS
     - +6,835.6 ps
     - +633.6 ps
     - +626.3 ps
   * - cells at synthesis, placed
     - 17,951, 22,095
     - 16,602 top, 25,450 placed at the top
     - 16,190, 25,198
   * - cell area of the top
     - 3,489.0 um2 (lane), utilization 56.5%
     - 3,590.9 um2
     - 3,607.9 um2
   * - die area (goal)
     - 11,196 um2 (at most 11,200)
     - 111,490 um2 (at most 111,500, and the locked 129,600)
     - 111,490 um2
   * - wire
     - 136,842 um
     - 416,694 um
     - 423,457 um
   * - power, workload at TT
     - 48.7 mW
     - 394.2 mW
     - 394.3 mW
   * - static IR drop
     - 0.40% (limit 0.5%), fed over the M6 pins
     - 0.73% (VDD), 0.79% (VSS) (limit 2.0%), fed at the bumps
     - 0.39%, fed over every M9 strap
   * - clock latency, skew (sign-off, clocks)
     - 196.4 ps, 24.8 ps
     - 464.6 ps, 78.1 ps (port skew 10.1 ps)
     - 463.8 ps, 76.3 ps (port skew 16.4 ps)
   * - DRC windows drawn in the run
     - 36 of 130
     - 228 of 1,140
     - 228 of 1,140

Commit ``ff91d70``: release 1.1, ``make signoff`` from an empty build folder
----------------------------------------------------------------------------

``make signoff`` ran at ``ff91d70`` (the design of ``1bf81a2`` with its record) in a fresh clone
beside the locked copy, so sign-off compared the lock, into an empty build folder, on this machine
(15 cores, 47 GB) with DRC seeds and other runs beside it. ``signoff/pending`` is empty. The limits are
the locked ones with the die-area goals, the project's goal of at most 111,500 um2 for the cluster
included. The final DEF equals that of the record's build at ``1bf81a2`` byte for byte, and of trial
l2 (``runs/spine_sizing.rst``). In the ``checks`` step the kernel stopped three of the first flat-timing sessions for lack of memory
(other runs stood beside it); the ``targets`` step then ran ``make flat-timing`` again in full, and all
twelve sessions passed. ``build/signoff_make/summary.txt``::

   commit ff91d70, build folder empty at start: yes
   build          pass     455 s  
   lane           pass     624 s  SIGNOFF PASS feo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   cluster        pass    1202 s  SIGNOFF PASS kauai_feo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks         pass    2872 s  
   checks-fails   pass      42 s  
   total 5195 s

Then ``signoff run --release`` on each level, in the same build folder (``--out build/release/LEVEL``).
The cluster's first release run was stopped by the kernel for lack of memory, beside the checks and
DRC seeds, and was run again alone; its verdict and the lane's::

   SIGNOFF PASS feo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kauai_feo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines of the cluster's run::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  placement    4 of 4 items passed, 63 s
   PASS  crossings    5 of 5 items passed, 66 s
   PASS  bench        16 of 16 items passed, 68 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  grid         7 of 7 items passed, 127 s
   PASS  parasitics   3 of 3 items passed, 132 s
   PASS  electrical   19 of 19 items passed, 132 s
   PASS  corners      11 of 11 items passed, 133 s
   PASS  slack        39 of 39 items passed, 133 s
   PASS  rtl          6 of 6 items passed, 149 s
   PASS  macros       7 of 7 items passed, 224 s
   PASS  gatesim      24 of 24 items passed, 232 s
   PASS  power        4 of 4 items passed, 360 s
   PASS  clocks       16 of 16 items passed, 403 s
   PASS  constrained  19 of 19 items passed, 403 s
   PASS  exceptions   3 of 3 items passed, 403 s
   PASS  sdc          23 of 23 items passed, 403 s
   PASS  lvs          7 of 7 items passed, 437 s
   PASS  ir           2 of 2 items passed, 550 s
   PASS  routing      6 of 6 items passed, 608 s
   PASS  mutants      2 of 2 items passed, 755 s
   PASS  drc          3 of 3 items passed, 1196 s
           note: the deck ran on 228 of the die's 1140 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kauai_feo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record of ``runs/signoff.csv`` was written on the build of ``1bf81a2`` (a clean clone, empty build
folder): ``signoff run signoff/kauai_feo.toml --record``, and, since that ran before the lane's own run
on the build and so read the top's power alone (4.98 mW), ``--only power --record`` after it. The
run above compares every figure with it (``record``, 16 of 16).

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - cluster
     - cluster, release 1.0 (``7985bc8``)
   * - setup at SS / TT / FF (func)
     - +2.3 / +40.3 / +59.6 ps
     - +57.1 / +249.1 / +343.0 ps; at SS from ``s_axis_tdata[40]`` to ``u_ingress.record_error``
     - met (0.0 ps: lockup latches borrow)
   * - hold at SS / TT / FF (func)
     - +13.4 / +11.0 / +6.4 ps
     - +23.7 / +19.9 / +12.6 ps
     - +34.6 / +23.1 / +8.3 ps
   * - setup in shift at SS
     - +6,835.6 ps
     - +626.3 ps
     -
   * - cells at synthesis, placed
     - 17,951, 22,095
     - 16,190 top, 25,198 placed at the top
     - 16,190, 26,612
   * - cell area of the top
     - 3,489.0 um2 (lane), utilization 56.5%
     - 3,607.9 um2
     - 3,714.5 um2
   * - die area (goal)
     - 11,196 um2 (at most 11,200)
     - 111,490 um2 (at most 111,500, and the locked 129,600)
     - 129,597 um2
   * - wire
     - 136,842 um
     - 423,457 um
     - 538,920 um
   * - power, workload at TT
     - 48.7 mW
     - 394.3 mW
     - 394.0 mW
   * - static IR drop
     - 0.40% (limit 0.5%)
     - 0.39% (limit 2.0%)
     - 0.39%
   * - clock latency, skew (sign-off, clocks)
     - 196.4 ps, 24.8 ps
     - 463.8 ps, 76.3 ps (port skew 16.4 ps)
     -
   * - DRC windows drawn in the run
     - 36 of 130
     - 228 of 1,140
     - 266 of 1,330

Commit ``7985bc8``: ``make signoff`` from an empty build folder
----------------------------------------------------------------

``make signoff`` ran at ``7985bc8`` into an empty build folder on this
machine (15 cores, 47 GB). It built both levels to GDS with the ECO stage,
ran the lane's whole sign-off and then the cluster's, and then the own
checks and their failing cases. ``signoff/pending`` held one row, the lane
clock skew of the project's own targets, which names no sign-off check; the
run's ``make targets`` found the skew met (24.6 ps), and the row was then
removed. The limits were the locked ones with the die-area goals. The layout equals the
one built at ``206597d`` (same inputs, same DEFs), whose runs are in
``runs/lane_queues.rst``. ``build/signoff_make/summary.txt``::

   commit 7985bc8, build folder empty at start: yes
   build          pass     358 s
   lane           pass     360 s  SIGNOFF PASS feo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   cluster        pass    1121 s  SIGNOFF PASS kauai_feo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks         pass    1088 s
   checks-fails   pass      35 s
   total 2962 s

Lines of the cluster's run::

   PASS  rtl          6 of 6 items passed, 110 s
   PASS  crossings    5 of 5 items passed, 399 s
   PASS  electrical   19 of 19 items passed, 493 s
   PASS  slack        39 of 39 items passed, 493 s
   PASS  mutants      2 of 2 items passed, 532 s
   PASS  ir           2 of 2 items passed, 741 s
   PASS  clocks       16 of 16 items passed, 744 s
   PASS  drc          3 of 3 items passed, 1010 s
           note: the deck ran on 266 of the die's 1330 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 1115 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kauai_feo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - cluster
   * - setup at SS / TT / FF (func)
     - +2.3 / +40.3 / +59.6 ps
     - met (0.0 ps: lockup latches borrow)
   * - hold at SS / TT / FF (func)
     - +13.4 / +11.0 / +6.4 ps
     - +34.6 / +23.1 / +8.3 ps
   * - port registers from the mean arrival at SS
     - 10.1 ps (727 registers, at most 55.6)
     - 
   * - cells at synthesis, placed
     - 17,951, 22,095
     - 16,190 top, 26,612 placed at the top
   * - cell area, utilization
     - 3,489.0 um2, 56.5%
     - 3,714.5 um2 at the top
   * - die area (goal)
     - 11,196 um2 (at most 11,200)
     - 129,597 um2 (at most 129,600)
   * - wire
     - 136,842 um
     - 538,920 um
   * - power, workload at TT
     - 48.7 mW
     - 394.0 mW
   * - static IR drop
     - 0.40% (limit 0.5%)
     - 0.39% (limit 2.0%)
   * - coverage, lines and branches
     - 99.92% / 99.80%
     - 99.94% / 99.85%
   * - mutants, all and control
     - 29 of 30, 20 of 20 (survivor 0)
     - 29 of 30, 18 of 20 (survivors 14, 95, 105)
   * - DRC windows drawn
     - 36 of 130
     - 266 of 1,330 (``runs/drc_coverage.rst``)

On the same build, ``signoff run --release`` (the release bars, nothing
open) then passed on both levels: ``SIGNOFF PASS feo_lane: 29 passed`` in
5 min 39 s and ``SIGNOFF PASS kauai_feo: 30 passed`` in 19 min. This is
release 1.0.

CI (``.ci/run``) on a clean clone of ``c752ca9``, with an empty home and
no build folder, passed 15 of 15 steps in 11 min 36 s. The lane's routing
and views ahead of the top's synthesis take about 2 minutes of it; the
function checks with mutants take 6.

The survivors are explained in ``doc/verification.rst``. ``runs/signoff.csv``
was written from the runs on the layout of ``206597d`` by
``scripts/record_figures.py``; the record check compares with it.

Commit ``3d23c06``: both levels passed, core clock on the trunk
-------------------------------------------------------------------

The top's core clock runs on the trunk along the spine since ``636474e``
(``runs/top_trunk.rst``). Commit ``3d23c06`` makes the top's synthesis wait
for the routed lane's slow view. Before it, a build from an empty folder
synthesized the top around a black box, because the view did not exist yet,
and gave another top than an incremental build (the run at ``4c5b944``
below). ``make synth layout`` was run from scratch into an empty build
folder at ``3d23c06``. The lane's routed DEF is the same as at ``6f46d79``,
and the top's the same as in the trunk trial ``t2b``; a second build on the
same inputs gave the same DEFs. With ``signoff/pending`` empty, the lane's
whole run and then the cluster's::

   signoff run signoff/feo_lane.toml
   PASS  slack        36 of 36 items passed, 82 s
   PASS  routing      5 of 5 items passed, 123 s
   PASS  clocks       10 of 10 items passed, 207 s
   PASS  drc          3 of 3 items passed, 354 s
   PASS  mutants      2 of 2 items passed, 396 s
   PASS  ir           2 of 2 items passed, 443 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... setup_slack_ns=0.004064 hold_slack_ns=0.001426 ...
   SIGNOFF PASS feo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   signoff run signoff/kauai_feo.toml
   PASS  crossings    5 of 5 items passed, 238 s
   PASS  electrical   19 of 19 items passed, 359 s
   PASS  slack        39 of 39 items passed, 361 s
   PASS  power        4 of 4 items passed, 377 s
   PASS  lvs          7 of 7 items passed, 488 s
   PASS  mutants      2 of 2 items passed, 545 s
   PASS  clocks       16 of 16 items passed, 622 s
   PASS  ir           2 of 2 items passed, 784 s
   PASS  drc          3 of 3 items passed, 1113 s
           note: the deck ran on 266 of the die's 1330 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 1152 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kauai_feo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's run took 7 min 27 s and the cluster's 19 min 18 s. The lane's
figures are those of its run at ``6f46d79`` below. The cluster's:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func and shift, SS / TT / FF
     - met at every corner (the lanes by their timing views)
   * - hold slack, func and shift, SS / TT / FF
     - +34.2 / +23.9 / +12.5 ps
   * - worst hold path, FF
     - a crossbar held-data register to the scan input of a grant-order entry
   * - port registers from the mean arrival, ``core_clk`` / ``fabric_clk``, SS
     - 14.2 ps (limit 55.6 ps) / 10.1 ps (limit 125 ps)
   * - static IR drop, VDD / VSS
     - 2.60 mV (0.37%) at ``u_lane1`` / 2.73 mV (0.39%) at ``u_lane5``
   * - power, workload at TT
     - 390.6 mW, of which the eight lanes take 385.7 mW (48.2 mW each, from the lane's run)
   * - clock mean arrival, core_clk SS / TT / FF
     - 430.5 / 322.0 / 260.0 ps
   * - clock mean arrival, fabric_clk SS / TT / FF
     - 97.4 / 72.5 / 58.5 ps
   * - coverage, lines / branches
     - 99.81% / 99.70%
   * - cells placed (top only), cell area
     - 27,428, 3,800.4 um2
   * - signal wire length
     - 532,324 um
   * - mutants, all / control
     - 28 of 30 (93.3%) / 18 of 20 (90%)

The survivors are the cluster's 10, 14, 95 and 105, which
``doc/verification.rst`` explains. ``record`` compares both runs with the
figures recorded at ``e3bb835`` and ``6f46d79``; ``runs/signoff.csv`` was
not written again.

The router's own timing report at the top's route stage reads hold -5.2 ps
at SS and -17.3 ps at FF, with both corners in one session. Sign-off, which
loads one corner at a time, reads +34.2 and +12.5 ps, and flat timing is met
(below).

Own checks, commit ``3d23c06``
------------------------------

``make -k checks checks-fails`` on the same build::

   scan shift: 4 of 4 chains passed
   scan shift: 17 of 17 chains passed
   xcheck: 2133 core and 948 fabric samples, 0 unknown control outputs
   PASS func SS setup / hold, func FF setup / hold, shift SS and FF setup / hold (flat timing)
   PASS lane utilization: 55.9% of the core in cells, taps and macros, target 56% (placed: 46 to 58%)
   PASS lane aspect: 90.342 x 123.930 um, height over width 1.372
   PASS channels: channels of 5.130 to 5.130 um (at most 10)
   PASS lane SLVT share: 3924 of 21332 standard cells, 18.4% (at most 35%)
   PASS top SLVT share: 678 of 27428 standard cells, 2.5% (at most 35%)
   PASS cluster SLVT share: 32070 of 198084 standard cells, 16.2% (at most 35%)
   FAIL lane clock skew: 63.7 ps between a lane's registers (u_lane1, clocks_func_SS.txt), at most 55.6 ps
   PASS top clock skew core_clk: 31.8 ps between the top's registers (clocks_func_SS.txt), at most 55.6 ps
   PASS top clock skew fabric_clk: 17.4 ps between the top's registers (clocks_func_SS.txt), at most 125.0 ps
   PASS insertion delay: top 455.7 ps to its registers and 254.0 ps to the pin of u_lane3, lane 191.7 ps
        from its pin, so its registers are -10.0 ps from the top's (clocks_func_SS.txt), at most 55.6 ps
   PASS gather round trip: 7 cycles over 8 banks and every requester (at most 8, equal for every bank)
   PASS element rate: 775 lane cycles an element (at most 900)

Flat timing clamps its worst slack at zero. The worst paths across the lane
boundary hold +18.1 ps (func, FF), +31.9 ps (func, SS), +35.8 ps (shift,
FF) and +74.7 ps (shift, SS). With the trunk, the lanes' registers are
clocked at a mean of 445.7 to 447.5 ps at SS against 455.7 ps for the top's.
Every check was also seen to reject its bad case (``checks-fails``). The
lane clock skew stays a listed miss: the drain and response heads, 169
registers, are clocked about 50 ps after the lane's mean arrival on purpose
(``runs/closure.rst``), and the bound counts every register. A lane's
registers otherwise arrive 191 to 215 ps after its clock pin at SS.

Earlier runs
------------

Both levels, commit ``4c5b944``, top synthesized around a black box
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's core clock runs on the trunk along the spine since ``636474e``
(``runs/top_trunk.rst``); the commits after it up to ``4c5b944`` changed
documents only. ``make synth layout`` was run from scratch into an empty
build folder at ``4c5b944``. In that build the top was synthesized before the lane's
slow view existed, so synthesis mapped it around a black box (16,355 cells against
16,624 with the view), and its placement and repair differ from the top of ``t2b``.
Commit ``3d23c06`` makes the top's synthesis wait for the view (above). The lane's routed DEF came out the same as at
``6f46d79`` and ``69bc676`` (its route-stage figures and every sign-off
figure agree). With ``signoff/pending`` empty, the lane's whole run and then
the cluster's::

   signoff run signoff/feo_lane.toml
   PASS  slack        36 of 36 items passed, 92 s
   PASS  routing      5 of 5 items passed, 138 s
   PASS  clocks       10 of 10 items passed, 228 s
   PASS  drc          3 of 3 items passed, 345 s
   PASS  mutants      2 of 2 items passed, 427 s
   PASS  ir           2 of 2 items passed, 470 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... setup_slack_ns=0.004064 hold_slack_ns=0.001426 ...
   SIGNOFF PASS feo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   signoff run signoff/kauai_feo.toml
   PASS  crossings    5 of 5 items passed, 322 s
   PASS  electrical   19 of 19 items passed, 484 s
   PASS  slack        39 of 39 items passed, 487 s
   PASS  power        4 of 4 items passed, 560 s
   PASS  mutants      2 of 2 items passed, 630 s
   PASS  lvs          7 of 7 items passed, 652 s
   PASS  clocks       16 of 16 items passed, 829 s
   PASS  ir           2 of 2 items passed, 1010 s
   PASS  drc          3 of 3 items passed, 1398 s
           note: the deck ran on 266 of the die's 1330 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 1418 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kauai_feo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's run took 7 min 54 s and the cluster's 23 min 45 s. The lane's
figures are those of its run at ``6f46d79`` below. The cluster's:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func and shift, SS / TT / FF
     - met at every corner (the lanes by their timing views)
   * - hold slack, func and shift, SS / TT / FF
     - +32.3 / +20.0 / +9.2 ps
   * - worst hold path, FF
     - ``u_xbar.g_allocate[6]`` skid entry to the scan input of an egress spare register
   * - port registers from the mean arrival, ``core_clk`` / ``fabric_clk``, SS
     - 13.1 ps (limit 55.6 ps) / 8.1 ps (limit 125 ps)
   * - static IR drop, VDD / VSS
     - 2.60 mV (0.37%) at ``u_lane1`` / 2.73 mV (0.39%) at ``u_lane5``
   * - power, workload at TT
     - 390.5 mW, of which the eight lanes take 385.7 mW (48.2 mW each, from the lane's run)
   * - clock mean arrival, core_clk SS / TT / FF
     - 430.2 / 321.6 / 259.8 ps
   * - clock mean arrival, fabric_clk SS / TT / FF
     - 89.5 / 66.5 / 53.5 ps
   * - coverage, lines / branches
     - 99.81% / 99.70%
   * - cells placed (top only), cell area
     - 26,712, 3,708.6 um2
   * - signal wire length
     - 528,362 um
   * - mutants, all / control
     - 28 of 30 (93.3%) / 17 of 20 (85%)

The cluster's control draw in this run holds mutant 101 (lane 6's request
register loading its addend with nothing staged), which the draws of
``0b4d9f5`` and ``69bc676`` did not, so the change listed as 105 there is
106 here. All five survivors are those that ``doc/verification.rst``
explains. ``record`` compares both runs with the figures recorded at
``e3bb835`` and ``6f46d79``; ``runs/signoff.csv`` was not written again.

The router's own timing report at the top's route stage reads hold +0.5 ps
at SS and -11.0 ps at FF, with both corners in one session. Sign-off, which
loads one corner at a time, reads +32.3 and +9.2 ps, and flat timing is met
(below).

Own checks, commit ``4c5b944``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks`` and then ``make checks-fails`` on the same build::

   scan shift: 4 of 4 chains passed
   scan shift: 17 of 17 chains passed
   xcheck: 2133 core and 948 fabric samples, 0 unknown control outputs
   PASS func SS setup / hold, func FF setup / hold, shift SS and FF setup / hold (flat timing)
   PASS lane utilization: 55.9% of the core in cells, taps and macros, target 56% (placed: 46 to 58%)
   PASS lane aspect: 90.342 x 123.930 um, height over width 1.372
   PASS channels: channels of 5.130 to 5.130 um (at most 10)
   PASS lane SLVT share: 3924 of 21332 standard cells, 18.4% (at most 35%)
   PASS top SLVT share: 1871 of 26712 standard cells, 7.0% (at most 35%)
   PASS cluster SLVT share: 33263 of 197368 standard cells, 16.9% (at most 35%)
   FAIL lane clock skew: 63.7 ps between a lane's registers (u_lane1, clocks_func_SS.txt), at most 55.6 ps
   PASS top clock skew core_clk: 24.1 ps between the top's registers (clocks_func_SS.txt), at most 55.6 ps
   PASS top clock skew fabric_clk: 17.7 ps between the top's registers (clocks_func_SS.txt), at most 125.0 ps
   PASS insertion delay: top 451.4 ps to its registers and 256.4 ps to the pin of u_lane3, lane 191.9 ps
        from its pin, so its registers are -3.1 ps from the top's (clocks_func_SS.txt), at most 55.6 ps
   PASS gather round trip: 7 cycles over 8 banks and every requester (at most 8, equal for every bank)
   PASS element rate: 775 lane cycles an element (at most 900)

Flat timing clamps its worst slack at zero. The worst paths across the lane
boundary hold +16.9 ps (func, FF), +40.0 ps (func, SS), +36.7 ps (shift,
FF) and +68.2 ps (shift, SS). With the trunk, the lanes' registers are
clocked at a mean of 448.3 to 450.2 ps at SS against 451.4 ps for the top's.
Every check was also seen to reject its bad case (``checks-fails``). The
lane clock skew stays a listed miss, as at ``e3bb835`` (below).

Both levels, commit ``69bc676``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's abstract was the only change from ``e3bb835`` (``runs/closure.rst``,
the last section). The top's core clock was still the tree builder's own tree. By the make
rules of that commit, a build from an empty folder synthesized the top around a black box, as at
``4c5b944``. ``make synth layout`` was run from scratch into an empty
build folder; the lane's routed DEF came out identical to the one of
``6f46d79``. With ``signoff/pending`` empty, the lane's whole run and then
the cluster's::

   signoff run signoff/feo_lane.toml
   PASS  slack        36 of 36 items passed, 95 s
   PASS  routing      5 of 5 items passed, 164 s
   PASS  clocks       10 of 10 items passed, 282 s
   PASS  drc          3 of 3 items passed, 373 s
   PASS  mutants      2 of 2 items passed, 482 s
   PASS  ir           2 of 2 items passed, 591 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS feo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   signoff run signoff/kauai_feo.toml
   PASS  crossings    5 of 5 items passed, 108 s
   PASS  power        4 of 4 items passed, 393 s
   PASS  electrical   19 of 19 items passed, 544 s
   PASS  slack        39 of 39 items passed, 547 s
   PASS  lvs          7 of 7 items passed, 609 s
   PASS  mutants      2 of 2 items passed, 636 s
   PASS  clocks       16 of 16 items passed, 843 s
   PASS  ir           2 of 2 items passed, 979 s
   PASS  routing      6 of 6 items passed, 1299 s
   PASS  drc          3 of 3 items passed, 1342 s
           note: the deck ran on 36 of the die's 130 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kauai_feo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's figures are those of its run at ``6f46d79`` below (same layout;
``record`` passed on them). The cluster's:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func and shift, SS / TT / FF
     - met at every corner (the lanes by their timing views)
   * - hold slack, func, SS / TT / FF
     - +21.0 / +18.9 / +13.4 ps
   * - static IR drop, VDD / VSS
     - 2.60 mV (0.37%) at ``u_lane1`` / 2.73 mV (0.39%) at ``u_lane5``
   * - power, workload at TT
     - 390.0 mW
   * - clock mean arrival, core_clk SS / TT / FF
     - 394.4 / 288.8 / 228.8 ps
   * - clock mean arrival, fabric_clk SS / TT / FF
     - 80.6 / 60.0 / 48.5 ps
   * - coverage, lines / branches
     - 99.81% / 99.70%
   * - cells placed (top only), cell area
     - 27,053, 3,720 um2
   * - signal wire length
     - 534,860 um
   * - mutants, all / control
     - 28 of 30 (93.3%) / 18 of 20 (90%)

``signoff/kauai_feo.toml`` keeps ``patience = 3``: the routing and DRC
groups ended 1,299 s and 1,342 s into the run (the routing check alone,
``--only routing`` with its own output folder, took 592 s), and at
patience 1 each tool has 30 minutes. ``runs/signoff.csv`` was not written again;
``record`` compares this run with the figures recorded at ``e3bb835`` and
``6f46d79``, all within 2%.

Own checks, commit ``69bc676``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks checks-fails`` on a copy of the same layout (``make checks-copy-layout``)::

   scan shift: 4 of 4 chains passed
   scan shift: 17 of 17 chains passed
   xcheck: 2133 core and 948 fabric samples, 0 unknown control outputs
   PASS func SS setup / hold, func FF setup / hold, shift SS and FF setup / hold (flat timing)
   PASS lane utilization: 55.9% of the core in cells, taps and macros, target 56% (placed: 46 to 58%)
   PASS lane aspect: 90.342 x 123.930 um, height over width 1.372
   PASS channels: channels of 5.130 to 5.130 um (at most 10)
   PASS lane SLVT share: 3924 of 21332 standard cells, 18.4% (at most 35%)
   PASS top SLVT share: 511 of 27053 standard cells, 1.9% (at most 35%)
   PASS cluster SLVT share: 31903 of 197709 standard cells, 16.1% (at most 35%)
   FAIL lane clock skew: 63.7 ps between a lane's registers (u_lane4, clocks_func_SS.txt), at most 55.6 ps
   PASS top clock skew core_clk: 33.5 ps between the top's registers (clocks_func_SS.txt), at most 55.6 ps
   PASS top clock skew fabric_clk: 10.0 ps between the top's registers (clocks_func_SS.txt), at most 125.0 ps
   PASS insertion delay: top 418.4 ps to its registers and 203.2 ps to the pin of u_lane5, lane 187.4 ps
        from its pin, so its registers are -27.8 ps from the top's (clocks_func_SS.txt), at most 55.6 ps
   PASS gather round trip: 7 cycles over 8 banks and every requester (at most 8, equal for every bank)
   PASS element rate: 775 lane cycles an element (at most 900)

Every check was also seen to reject its bad case (``checks-fails``). The lane
clock skew stays a listed miss, as at ``e3bb835`` (below).

Lane, commit ``6f46d79``
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/feo_lane.toml --record``, with an empty
``signoff/pending``::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 130 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 484 s
   SIGNOFF PASS feo_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +4.1 / +39.0 / +58.0 ps
   * - hold slack, func, SS / TT / FF
     - +16.0 / +7.8 / +1.4 ps
   * - worst setup path
     - ``brsp_ready`` to ``u_bank.u_response.g_head.head_data[5]``
   * - clock latency (mean arrival, SS), port registers from the mean
     - 186.0 ps, 50.4 ps (limit 55.6 ps)
   * - static IR drop, VDD / VSS
     - 0.40% (2.77 mV) / 0.36% (2.49 mV) at ``u_seq.u_rf0``
   * - power, workload at TT
     - 48.2 mW (40.4 mW of it in the SRAMs)
   * - cells placed, utilization
     - 21,332, 55.9%
   * - coverage, lines / branches
     - 99.75% / 99.61%
   * - mutants, all / control
     - 29 of 30 (96.7%) / 20 of 20 (100%)
   * - element rate
     - 775 cycles

The SRAMs' timing and power come from their typical-only views, so the
figures that pass through them are estimates (sign-off's own note). The DRC
deck runs on a sample of windows: on the lane it met none of the M4 pads
that the cluster's run later found (``runs/closure.rst``).

Cluster, commit ``e3bb835``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/kauai_feo.toml --record``, with an empty
``signoff/pending``, after the lane's run above (the lane's GDS is the same
at both commits; only its abstract changed)::

   PASS  crossings    5 of 5 items passed, 395 s
   PASS  electrical   19 of 19 items passed, 498 s
   PASS  slack        39 of 39 items passed, 499 s
   PASS  lvs          7 of 7 items passed, 513 s
   PASS  clocks       16 of 16 items passed, 1015 s
   PASS  mutants      2 of 2 items passed, 1108 s
   PASS  ir           2 of 2 items passed, 1180 s
   PASS  drc          3 of 3 items passed, 1726 s
   ERROR routing      5 of 6 items passed, 2473 s
           error rules: openroad had not finished after 30 minutes (patience = 3 triples every time-out);
           see .../routing/tile17.log
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL kauai_feo (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

The routing check's other items passed (no short, no open, nothing outside
the die or above M7). Its rule check of one tile of the die did not finish
within its time-out, while the machine also ran CI and the project's own
checks; the cluster's earlier whole runs finished the same check in 991 to
1,124 s with no fault. ``signoff/kauai_feo.toml`` now sets ``patience = 3``,
which multiplies every tool's time-out for this large design, and
``signoff/pending`` holds a row for the item until a whole run finishes it.
A run of the routing check alone on the same layout, with the machine
otherwise idle (``--only routing``, eight cores), was still on the same tile
after 28 minutes and was stopped, so the load alone does not explain the
time-out. The cause was found later: the lane's abstract, written with its
obstructions as drawn since ``eb9d13e``, held 735,000 rectangles, and the
router's rule checker spent minutes on each tile over a lane (a 20 um square
inside a lane took over 25 minutes in the cluster, 6 s in the lane alone).
Fixed at ``69bc676``, above.


.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func and shift, SS / TT / FF
     - met at every corner (the lanes by their timing views)
   * - hold slack, func, SS / TT / FF
     - +27.8 / +19.6 / +11.3 ps
   * - static IR drop, VDD / VSS
     - 2.60 mV (0.37%) at ``u_lane1`` / 2.73 mV (0.39%) at ``u_lane5``
   * - power, workload at TT
     - 390.0 mW
   * - clock mean arrival, core_clk SS / TT / FF
     - 383.3 / 284.0 / 226.9 ps
   * - coverage, lines / branches
     - 99.81% / 99.70%
   * - cells placed (top only)
     - 27,336
   * - mutants, all / control
     - 28 of 30 (93.3%) / 18 of 20 (90%)

The whole runs before this one and what each found are in
``runs/closure.rst``: at ``1ac1261`` DRC (M4.W.3), at ``87a4ea3`` DRC
(M4.S.2), electrical (slew) and levels (run beside the lane's, so the lane's
run was not yet there), at ``6f46d79`` routing (M5 shorts), and at
``eb9d13e`` electrical (the scan enable's slew and ``core_rst_n`` without a
buffer), after which that run was stopped.

Own checks, commit ``e3bb835``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks checks-fails`` on a copy of the layout (``make checks-copy-layout``)::

   scan shift: 4 of 4 chains passed
   scan shift: 17 of 17 chains passed
   xcheck: 2133 core and 948 fabric samples, 0 unknown control outputs
   PASS func SS setup / hold, func FF setup / hold, shift SS and FF setup / hold (flat timing)
   PASS lane utilization: 55.9% of the core in cells, taps and macros, target 56% (placed: 46 to 58%)
   PASS lane aspect: 90.342 x 123.930 um, height over width 1.372
   PASS channels: channels of 5.130 to 5.130 um (at most 10)
   PASS lane SLVT share: 3924 of 21332 standard cells, 18.4% (at most 35%)
   PASS top SLVT share: 472 of 27336 standard cells, 1.7% (at most 35%)
   PASS cluster SLVT share: 31864 of 197992 standard cells, 16.1% (at most 35%)
   FAIL lane clock skew: 63.7 ps between a lane's registers (u_lane4, clocks_func_SS.txt), at most 55.6 ps
   PASS top clock skew core_clk: 39.3 ps between the top's registers (clocks_func_SS.txt), at most 55.6 ps
   PASS top clock skew fabric_clk: 8.1 ps between the top's registers (clocks_func_SS.txt), at most 125.0 ps
   PASS insertion delay: top 408.7 ps to its registers and 171.3 ps to the pin of u_lane5, lane 188.5 ps
        from its pin, so its registers are -48.9 ps from the top's (clocks_func_SS.txt), at most 55.6 ps
   PASS gather round trip: 7 cycles over 8 banks and every requester (at most 8, equal for every bank)
   PASS element rate: 775 lane cycles an element (at most 900)

Flat timing reports worst slack clamped at zero; the worst path across the
lane boundary in any mode and corner holds +17.5 ps. Every check was also
seen to reject its bad case (``checks-fails``). The lane clock skew stays a
listed miss: the drain and response heads are clocked about 30 ps late on
purpose (``runs/closure.rst``), and the bound counts every register.
