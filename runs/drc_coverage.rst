DRC coverage runs
=================

Sign-off's DRC on ASAP7 runs the flow's deck on a draw of windows of about 10 um. A die of over 36
windows is checked on 36 of them or a fifth, whichever is more, and ``--seed`` draws others. The lane's
die has 10 x 13 = 130 windows, of which each run draws 36, and the cluster's 38 x 35 = 1,330, of which
each run draws 266. Each window's GDS holds every shape near its square whole, so no cut edge reads as a
fault. The whole sign-off runs of a layout are its seed 0.

``make drc-coverage`` runs ``signoff run signoff/LEVEL.toml --only drc --seed N -j 4`` for each seed of
``DRC_SEEDS``, one at a time, into ``build/drc_seedN`` (the lane's into ``build/drc_lane_seedN``). It
checks before each seed that at least 12 GB of memory are available, and skips a seed already recorded
on the same GDS. ``scripts/drc_coverage.py`` places each drawn window on the die's grid, as the square
that touches the most of its shapes, and records the windows and the markers in them in
``build/drc_coverage/LEVEL/seedN.json``. The union over the seeds of the current GDS, and the windows
never drawn, go to ``coverage.txt``. The windows' GDS files of a recorded seed are then deleted
(``DRC_KEEP_WINDOWS=1`` keeps them), since the lane's 226 seeds below left about 90 GB of them and filled
the build disk. The loop stops once every window is covered. The committed sign-off
configuration is used as it is. To rerun on a new layout::

   make drc-coverage-record DRC_LEVEL=kauai_feo DRC_SEED=0 DRC_RUN=build/signoff/kauai_feo DRC_LAYOUT_COMMIT=COMMIT
   make drc-coverage DRC_LEVEL=kauai_feo DRC_SEEDS="1 2 3" DRC_LAYOUT_COMMIT=COMMIT
   make drc-coverage DRC_LEVEL=feo_lane DRC_SEEDS="1 2 3 4" DRC_LAYOUT_COMMIT=COMMIT

``make drc-coverage-fails`` records the whole sign-off run with its report turned into a failure on one
rule and one marker inside its first window, and must see the summary fail on it.

The GDS carries the time it was written, so its hash changes with every build, and a record counts only
for the GDS it names. A rebuild of the same layout draws the same windows on the same seed. With
``DRC_EARLIER=runs/drc_coverage.rst DRC_EARLIER_LAYOUT=HASH`` the summary also reads that file's listing of an
earlier build of the same layout (its seeds and the windows it gives as never drawn), and counts the
windows drawn on either build, by region too. It fails if a seed of that listing, recorded again here,
drew a window that the listing gives as never drawn; it was seen to fail so on a copy of the cluster's
listing of ``7985bc8`` with one window of seed 0 added to the windows never drawn.

Windows that no seed drew
-------------------------

Sign-off's draw favours windows with logic, and takes the windows over the SRAM stand-ins, which hold
no layout, seldom. For the windows that no recorded seed drew, ``make drc-clips DRC_LEVEL=LEVEL``
(``scripts/drc_clips.py``) stands in. It is the project's own check, not sign-off:

* each such window is cut out of the GDS with a 1 um margin around its square, the tap cells within
  30 um of the square (the reach of the latch-up rule ACTIVE.LUP.1) are placed in the cut whole, and
  the cut is flattened;
* the flow's KLayout deck, as installed, runs on each cut, ``DRC_CORES`` at a time;
* the markers that touch the square are counted; those that lie in the margin only, where the cut
  makes edges of its own, are not;
* the rules that sign-off leaves unjudged are taken from the runs it passed: a rule with a marker in a
  window that a passing run drew is one that stock blocks break too. A marker of any other rule fails
  the check, as does a deck run that stops, times out or writes no report;
* a window with such a marker is cut again with a 2 um margin. A marker found again (same rule, box
  within 2 nm) fails; one that the second cut does not give is listed as made by the first cut's edge;
* ``DRC_CONTROL`` windows (6) that seeds drew are cut and checked the same way, and their count of
  stock markers is set beside sign-off's count in the same square.

``DRC_UNDRAWN_FROM=runs/drc_coverage.rst`` checks the windows that this file's first listing of the level
gives as never drawn, in place of those of the records in the build folder; ``DRC_UNDRAWN_LAYOUT=HASH``
(the first digits of a layout's hash, as the listings print it) picks the listing of that layout. ``make drc-clips-fails`` plants an
M2 wire 10 nm wide (the rule asks 18 nm) in a copy of the GDS, in the first window of the last
``make drc-clips``, and must see the check fail on that window with an M2.W.1 marker.

Results, release 1.2 layout of ``9978b8f``
------------------------------------------

Release 1.2 changed the M8 and M9 straps over the whole die, so no window of 1.1's cluster coverage
carries over. The lane's GDS is release 1.0's (equal apart from its dates), so the lane's coverage
stands. The runs below are on the build of the record (``9978b8f``'s design, in the working folder);
the release build at ``a40cc2a`` gave the same final DEF, byte for byte, and a GDS equal apart from its
dates (``14fdbda7592e8111`` for both). Seed 0 is the whole sign-off run of the record on that build;
seeds 1 to 9 ran three at a time (``make drc-coverage DRC_LEVEL=kauai_feo DRC_SEEDS=N DRC_CORES=3``)
beside the release runs, 50 to 70 minutes each. Each run's count of stock markers is about 400,000, against
about 267,000 on 1.1's layout, in the rules that stock blocks break too. ``make drc-coverage-summary``::

   kauai_feo: layout ede588a2230f, 38 x 30 windows of about 10 um
   seed  drawn  new  union  drc   judged  stock   seconds  commit
   0     228    228  228    pass  0       399980  1555.5   9978b8f
   1     228    120  348    pass  0       408755  4162.4   e015eca
   2     228    84   432    pass  0       398885  4146.9   e015eca
   3     228    81   513    pass  0       404099  4113.7   e015eca
   4     228    65   578    pass  0       402147  3515.7   9978b8f
   5     228    58   636    pass  0       397655  3529.6   9978b8f
   6     228    43   679    pass  0       398367  3518.3   9978b8f
   7     228    45   724    pass  0       402524  2994.8   9978b8f
   8     228    38   762    pass  0       398046  2965.3   9978b8f
   9     228    39   801    pass  0       406319  2970.3   9978b8f
   covered: 801 of 1140 windows (70.3%)
   not drawn, line 0 (y 0.0 to 9.8 um): columns 0, 8-10, 12, 14-15, 17, 20, 22, 29, 32-33, 35, 37
   not drawn, line 1 (y 9.8 to 19.7 um): columns 1-2, 4, 6, 12-13, 17, 19-21, 27-28, 32-33, 35-36
   not drawn, line 2 (y 19.7 to 29.6 um): columns 2, 5, 7, 12-14, 23-24, 28, 33
   not drawn, line 3 (y 29.6 to 39.4 um): columns 0-1, 6-8, 10, 21, 23, 25, 28-29, 31, 33
   not drawn, line 4 (y 39.4 to 49.3 um): columns 5-6, 13, 17, 20, 22-23, 32, 37
   not drawn, line 5 (y 49.3 to 59.2 um): columns 0, 2, 5, 19, 23, 28-30, 32, 35
   not drawn, line 6 (y 59.2 to 69.0 um): columns 0, 2-3, 6-7, 9-10, 14-18, 20-21, 23, 27-28, 31, 34, 37
   not drawn, line 7 (y 69.0 to 78.9 um): columns 2, 6, 9, 19, 21, 25, 27, 29, 32, 34, 37
   not drawn, line 8 (y 78.9 to 88.8 um): columns 8-9, 11-14, 16-17, 19-20, 22, 24, 28, 34-37
   not drawn, line 9 (y 88.8 to 98.6 um): columns 3, 6-7, 18, 25-26, 28-29, 34, 36-37
   not drawn, line 10 (y 98.6 to 108.5 um): columns 0, 6, 8, 10, 12, 14-15, 18-19, 22, 24, 26, 28, 30, 32, 34-37
   not drawn, line 11 (y 108.5 to 118.4 um): columns 6, 9-10, 12-13, 17, 19-20, 25, 27, 31-32, 36-37
   not drawn, line 13 (y 128.2 to 138.1 um): columns 12
   not drawn, line 14 (y 138.1 to 148.0 um): columns 32
   not drawn, line 15 (y 148.0 to 157.8 um): columns 10-11, 28, 35, 37
   not drawn, line 16 (y 157.8 to 167.7 um): columns 36
   not drawn, line 17 (y 167.7 to 177.5 um): columns 0, 37
   not drawn, line 18 (y 177.5 to 187.4 um): columns 0, 4, 8-10, 12, 14, 18, 21-23, 29-30, 32-33
   not drawn, line 19 (y 187.4 to 197.3 um): columns 2-3, 6, 16, 19-20, 23, 26-27, 31, 34
   not drawn, line 20 (y 197.3 to 207.1 um): columns 0, 2, 10-13, 15, 17-19, 23, 25, 28, 30, 33-34, 37
   not drawn, line 21 (y 207.1 to 217.0 um): columns 1-2, 9-13, 20, 22, 24-25, 28, 30, 33
   not drawn, line 22 (y 217.0 to 226.9 um): columns 1-3, 6-8, 10, 13-15, 19, 21-22, 26-27, 29-32, 36
   not drawn, line 23 (y 226.9 to 236.7 um): columns 0, 4, 6, 8-9, 19, 22-23, 26-27, 29, 34
   not drawn, line 24 (y 236.7 to 246.6 um): columns 1, 10, 16-17, 19, 25, 28, 31, 35-36
   not drawn, line 25 (y 246.6 to 256.5 um): columns 0-1, 6, 10-13, 16-17, 19, 22-24, 30, 34-35, 37
   not drawn, line 26 (y 256.5 to 266.3 um): columns 1, 4-5, 7, 9, 13, 15, 22-23, 25, 29-30, 32, 36
   not drawn, line 27 (y 266.3 to 276.2 um): columns 2, 5, 8, 13-14, 17, 19, 21, 27
   not drawn, line 28 (y 276.2 to 286.1 um): columns 0, 3-4, 10, 12, 15, 17, 24, 29-30
   not drawn, line 29 (y 286.1 to 295.9 um): columns 0-2, 8, 10, 18-21, 23, 29, 31, 34-36
   region channels between lanes: 32 of 52 windows covered (61.5%), 71 draws
   region over the lanes: 625 of 936 windows covered (66.8%), 1256 draws
   region spine: 140 of 148 windows covered (94.6%), 919 draws
   region spine, west-end pins: 4 of 4 windows covered (100.0%), 34 draws

No seed found a judged marker. After seed 6, 461 windows were not drawn, and the cut-window check ran on
the 36 of them that touch the spine or a channel, with four drawn windows as control (``scripts/drc_clips.py``
called as for release 1.1, with ``--jobs 4 --control 4``). Its header, the control rows and its end;
the 36 rows of the undrawn windows, none with a judged marker, are left out::

   kauai_feo: the flow's deck on cut windows, layout ede588a2230f, margin 1 um
   windows: 1140; drawn by 7 recorded seeds: 679; checked here: 36 given and 4 drawn as control
   rules that sign-off's passing runs leave unjudged (stock): GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2
   column  line  kind     stock  judged  sign-off stock  in margin  judged rules
   0       4     control  1350   0       1350            796        -
   9       16    control  1375   0       1375            2068       -
   18      27    control  1540   0       1540            889        -
   28      13    control  1536   0       1536            2055       -
   checked: 40 of 40 windows; judged markers: 0
   cut again with a 2 um margin: 0 windows; markers of the first cut's edge, not found again: 0
   PASS drc clips: 36 windows, no marker in a judged rule

Seeds 7 to 9 then drew 8 of those 36 and 114 more over the lanes. The 311 windows over the lanes alone
that no seed drew, where the lane's clean layout lies under the top's M7 wires and the M8 and M9 straps,
were checked in four batches of 77 or 78 (``--jobs 12 --control 0 --windows ...``, out
``build/drc_clips_lanes/batchN``). Each batch passed with no judged marker::

   PASS drc clips: 78 windows, no marker in a judged rule
   PASS drc clips: 78 windows, no marker in a judged rule
   PASS drc clips: 78 windows, no marker in a judged rule
   PASS drc clips: 77 windows, no marker in a judged rule

In five windows at the die's south and north edges, (8, 0), (29, 0), (29, 28), (8, 29) and (29, 29), the
first cut gave 15 FIN.S.1 markers in all, none of which the cut with a 2 um margin gave again, so they
are listed as made by the cut's edge. Every one of the cluster's 1,140 windows has now been drawn by
sign-off (801) or checked by the cut-window check (339), with no judged marker; the 339 rest on the
project's own check, not on sign-off.

Results, release 1.1 layout of ``1bf81a2``
-----------------------------------------

Release 1.1's cluster (48 um spine) has 38 x 30 = 1,140 windows, of which each run draws 228. The lane's
GDS is release 1.0's (equal apart from its dates, ``scripts/gds_checksum.py``), so the lane's coverage
below stands. The runs below are on the build of ``1bf81a2`` (a clean clone, empty build folder); the
release build at ``ff91d70`` gave the same final DEF, byte for byte, and a GDS equal apart from its dates
(``295a9f4b3b7c1b82`` for both). Seed 0 is the whole sign-off run of the record on that build
(``make drc-coverage-record DRC_SEED=0 DRC_RUN=build/signoff/kauai_feo``); seeds 1 to 5 ran three at a
time (``make drc-coverage DRC_LEVEL=kauai_feo DRC_SEEDS=N DRC_CORES=3``) beside the release runs, about
an hour each. A sixth seed was stopped for lack of memory. ``make drc-coverage-summary``::

   kauai_feo: layout f87f1a90d9fc, 38 x 30 windows of about 10 um
   seed  drawn  new  union  drc   judged  stock   seconds  commit
   0     228    228  228    pass  0       266622  1562.6   1bf81a2
   1     228    113  341    pass  0       272900  3712.6   1bf81a2
   2     228    83   424    pass  0       266839  3688.6   1bf81a2
   3     228    79   503    pass  0       267771  3749.8   1bf81a2
   4     228    66   569    pass  0       267951  4118.7   1bf81a2
   5     228    57   626    pass  0       263565  4068.1   1bf81a2
   covered: 626 of 1140 windows (54.9%)
   not drawn, line 0 (y 0.0 to 9.8 um): columns 0, 2, 7-12, 14-15, 17-18, 20, 22, 25, 29, 32-33, 35, 37
   not drawn, line 1 (y 9.8 to 19.7 um): columns 0-2, 4, 6, 8, 12-14, 17-21, 23-24, 26-28, 32-37
   not drawn, line 2 (y 19.7 to 29.6 um): columns 0, 2-3, 5, 7-10, 12-14, 16, 23-25, 27-29, 33
   not drawn, line 3 (y 29.6 to 39.4 um): columns 0-1, 5-11, 20-21, 23, 25-26, 28-29, 31-33, 36-37
   not drawn, line 4 (y 39.4 to 49.3 um): columns 1-2, 5-6, 8-10, 13, 17, 19-20, 22-25, 31-32, 37
   not drawn, line 5 (y 49.3 to 59.2 um): columns 0, 2, 5, 9, 12, 14, 19, 21, 23, 25, 28-32, 35
   not drawn, line 6 (y 59.2 to 69.0 um): columns 0, 2-3, 6-7, 9-10, 13-18, 20-28, 31, 33-37
   not drawn, line 7 (y 69.0 to 78.9 um): columns 2-3, 6-7, 9, 11, 14-17, 19, 21, 23, 25-27, 29, 32, 34-35, 37
   not drawn, line 8 (y 78.9 to 88.8 um): columns 0, 3, 8-9, 11-17, 19-20, 22, 24, 28, 30, 34-37
   not drawn, line 9 (y 88.8 to 98.6 um): columns 1, 3, 6-7, 11-13, 18, 22, 25-26, 28-30, 34, 36-37
   not drawn, line 10 (y 98.6 to 108.5 um): columns 0, 6, 8, 10, 12, 14-15, 18-19, 22, 24-26, 28, 30, 32-37
   not drawn, line 11 (y 108.5 to 118.4 um): columns 1-2, 5-6, 9-10, 12-13, 17-20, 25, 27, 31-32, 34, 36-37
   not drawn, line 13 (y 128.2 to 138.1 um): columns 5, 8, 10
   not drawn, line 14 (y 138.1 to 148.0 um): columns 37
   not drawn, line 15 (y 148.0 to 157.8 um): columns 5, 30-31, 36-37
   not drawn, line 16 (y 157.8 to 167.7 um): columns 11, 29, 33-36
   not drawn, line 17 (y 167.7 to 177.5 um): columns 0, 35, 37
   not drawn, line 18 (y 177.5 to 187.4 um): columns 0, 3-4, 6-10, 12, 14, 16, 18-23, 26, 29-33, 35, 37
   not drawn, line 19 (y 187.4 to 197.3 um): columns 0, 2-3, 6, 16, 19-21, 23, 26-27, 30-31, 34-35
   not drawn, line 20 (y 197.3 to 207.1 um): columns 0, 2-3, 6, 8-20, 23, 25, 27-28, 30, 33-34, 37
   not drawn, line 21 (y 207.1 to 217.0 um): columns 0-2, 4, 6, 9-13, 16, 20, 22, 24-25, 27-30, 33, 35
   not drawn, line 22 (y 217.0 to 226.9 um): columns 1-3, 6-10, 13-15, 18-19, 21-23, 26-27, 29-34, 36-37
   not drawn, line 23 (y 226.9 to 236.7 um): columns 0-1, 3-4, 6, 8-10, 12, 17, 19, 21-23, 26-27, 29-31, 34
   not drawn, line 24 (y 236.7 to 246.6 um): columns 0-2, 4, 6, 9-10, 13, 16-19, 22-23, 25, 28, 31-32, 35-36
   not drawn, line 25 (y 246.6 to 256.5 um): columns 0-2, 6, 9-13, 16-17, 19, 21-24, 27, 30-31, 34-37
   not drawn, line 26 (y 256.5 to 266.3 um): columns 1, 3-7, 9, 13, 15-16, 19, 22-23, 25-27, 29-33, 36
   not drawn, line 27 (y 266.3 to 276.2 um): columns 1-2, 4-5, 8-9, 13-14, 16-17, 19, 21-22, 24-25, 27
   not drawn, line 28 (y 276.2 to 286.1 um): columns 0-1, 3-5, 10, 12, 15, 17-18, 23-24, 29-31
   not drawn, line 29 (y 286.1 to 295.9 um): columns 0-2, 4-5, 8, 10, 12, 15, 18-21, 23-24, 29, 31-32, 34-37
   region channels between lanes: 23 of 52 windows covered (44.2%), 45 draws
   region over the lanes: 466 of 936 windows covered (49.8%), 754 draws
   region spine: 133 of 148 windows covered (89.9%), 549 draws
   region spine, west-end pins: 4 of 4 windows covered (100.0%), 20 draws

No seed found a judged marker. 514 windows were not drawn. The cut-window check ran on the 76 of them
that touch the spine or a channel, where the top's own cells and wires lie (selected by their squares
against the spine, y 123.930 to 171.930 um, and the three channels), with six drawn windows as control::

   python3 scripts/drc_clips.py --level kauai_feo --records build/drc_coverage/kauai_feo \
     --deck $FLOW_HOME/platforms/asap7/drc/asap7.lydrc --jobs 8 --gds build/kauai_feo/final/kauai_feo.gds \
     --layout SHA256 --control 6 --windows C,L ... --out build/drc_clips/kauai_feo

Its header, the control rows and its end; the 76 rows of the undrawn windows, none with a judged
marker, are left out::

   kauai_feo: the flow's deck on cut windows, layout f87f1a90d9fc, margin 1 um
   windows: 1140; drawn by 6 recorded seeds: 626; checked here: 76 given and 6 drawn as control
   rules that sign-off's passing runs leave unjudged (stock): GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2
   column  line  kind     stock  judged  sign-off stock  in margin  judged rules
   0       4     control  685    0       685             481        -
   6       12    control  1193   0       1193            2865       -
   12      24    control  1650   0       1650            2165       -
   18      19    control  982    0       982             360        -
   25      8     control  1635   0       1635            2347       -
   31      7     control  1821   0       1821            2383       -
   checked: 82 of 82 windows; judged markers: 0
   cut again with a 2 um margin: 0 windows; markers of the first cut's edge, not found again: 0
   PASS drc clips: 76 windows, no marker in a judged rule

The other 438 undrawn windows lie over the lanes alone: they hold the lane's layout, whose every window
was drawn clean at the lane's level, and the top's M7 wires and M8, M9 straps over it. They were drawn
by neither sign-off nor the cut-window check in this release, for lack of time (the check took about a
minute a window on eight cores), and are open. A first ``make drc-clips`` on all 514 was stopped after
23 windows, for that reason.

Results, release 1.0 layouts rebuilt at ``a670e68``
---------------------------------------------------

The build folder of the runs below was empty at the start, so ``make synth layout`` rebuilt both levels
from a clean checkout of ``a670e68``, whose layout files are those of ``7985bc8``. The rebuild gave the
same layout: the final timing of the cluster (hold +34.6 / +23.1 / +8.3 ps at SS / TT / FF) equals the
release's, the cluster's merged abstract is byte-equal to the release's (sha256 ``a5799d02``), each
lane seed from 0 to 21 added as many windows with as many stock markers as on the build of
``7985bc8``, and together they left the same 35 windows undrawn; the cluster's seed 0 gave the same
count of stock markers. Only the GDS files' hashes differ (lane ``7f93bb1cb6be``,
cluster ``bead020189f9``), by the time written in them.

Lane, sign-off's draws. Seeds 0 to 223, 225 and 226 (226 seeds) ran four or five at a time with
``-j 3`` (372 to 589 s each), in loops that stopped by themselves once every window was covered (seed
224 was never started). Every seed passed, with no marker in a judged rule. The table of
``make drc-coverage-summary`` is shown with the seeds that added no window left out::

   feo_lane: layout 7f93bb1cb6be, 10 x 13 windows of about 10 um
   seed  drawn  new  union  drc   judged  stock   seconds  commit
   0     36     36   36     pass  0       32445   455.6    a670e68
   1     36     20   56     pass  0       32598   449.1    a670e68
   2     36     13   69     pass  0       30929   443.3    a670e68
   3     36     10   79     pass  0       32492   447.8    a670e68
   4     36     4    83     pass  0       31025   477.5    a670e68
   5     36     1    84     pass  0       32170   502.8    a670e68
   6     36     2    86     pass  0       31164   460.0    a670e68
   8     36     1    87     pass  0       32365   465.8    a670e68
   10    36     2    89     pass  0       31367   450.1    a670e68
   11    36     1    90     pass  0       32382   467.4    a670e68
   12    36     1    91     pass  0       32109   448.6    a670e68
   17    36     2    93     pass  0       32167   445.9    a670e68
   19    36     1    94     pass  0       33350   450.4    a670e68
   21    36     1    95     pass  0       31057   481.4    a670e68
   22    36     1    96     pass  0       31135   466.1    a670e68
   23    36     2    98     pass  0       30873   473.5    a670e68
   24    36     2    100    pass  0       31552   577.6    a670e68
   25    36     1    101    pass  0       31994   589.1    a670e68
   26    36     1    102    pass  0       32289   586.4    a670e68
   30    36     2    104    pass  0       31612   550.3    a670e68
   31    36     1    105    pass  0       31852   527.0    a670e68
   32    36     2    107    pass  0       31351   513.9    a670e68
   33    36     1    108    pass  0       31614   523.3    a670e68
   36    36     1    109    pass  0       32114   493.6    a670e68
   37    36     1    110    pass  0       32030   487.3    a670e68
   38    36     1    111    pass  0       30493   480.5    a670e68
   39    36     1    112    pass  0       31632   473.7    a670e68
   41    36     1    113    pass  0       31836   456.5    a670e68
   43    36     1    114    pass  0       31932   478.0    a670e68
   45    36     1    115    pass  0       32658   488.2    a670e68
   48    36     1    116    pass  0       32132   467.3    a670e68
   50    36     1    117    pass  0       32035   468.1    a670e68
   51    36     2    119    pass  0       31491   474.5    a670e68
   57    36     1    120    pass  0       32224   442.9    a670e68
   70    36     1    121    pass  0       30840   429.7    a670e68
   76    36     1    122    pass  0       29892   456.0    a670e68
   85    36     2    124    pass  0       30827   390.4    a670e68
   117   36     1    125    pass  0       31591   463.4    a670e68
   140   36     1    126    pass  0       32129   417.0    a670e68
   174   36     1    127    pass  0       29976   405.2    a670e68
   187   36     1    128    pass  0       32156   462.0    a670e68
   216   36     1    129    pass  0       31547   438.7    a670e68
   219   36     1    130    pass  0       32566   455.0    a670e68
   covered: 130 of 130 windows (100.0%)
   region logic: 95 of 95 windows covered (100.0%), 7947 draws
   region over the SRAM macros: 35 of 35 windows covered (100.0%), 189 draws

Sign-off drew all 130 windows of the lane, with no judged marker: every logic window, and all 35 over
the SRAM macros. The last four lie over the west column of SRAM stand-ins (columns 0 and 1 hold the
vector store, the factor buffer and a sequencer register file, which the GDS holds as empty cells, so
these windows hold only the wires and supply straps that pass over them), and the draw takes them
seldom: after seed 85, 140 further seeds added six windows, (1, 5) at seed 174, (0, 0) at 187, (0, 7)
at 216 and (0, 2) at 219 among them. The windows of column 0 were drawn 0 to 5 times each in the
first 154 seeds.

Lane, the four windows that the first 154 seeds had not drawn, before seeds 174 to 219 drew them,
``make drc-clips DRC_LEVEL=feo_lane DRC_CORES=12`` (``scripts/drc_clips.py``; an earlier run on five,
with window (0, 4) before seed 140 drew it, was clean too). Its header counts the records of that
time::

   feo_lane: the flow's deck on cut windows, layout 7f93bb1cb6be, margin 1 um
   windows: 130; drawn by 154 recorded seeds: 126; checked here: 4 never drawn and 6 drawn as control
   rules that sign-off's passing runs leave unjudged (stock): LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V2.M3.AUX.2, V5.M6.AUX.2
   column  line  kind     stock  judged  sign-off stock  in margin  judged rules
   0       0     undrawn  288    0       -               0          -
   0       2     undrawn  312    0       -               100        -
   1       5     undrawn  288    0       -               169        -
   0       7     undrawn  384    0       -               0          -
   0       1     control  360    0       360             24         -
   1       12    control  648    0       648             479        -
   3       7     control  1155   0       1155            1817       -
   5       2     control  728    0       728             1389       -
   6       10    control  1005   0       1005            3301       -
   8       5     control  740    0       740             708        -
   checked: 10 of 10 windows; judged markers: 0
   cut again with a 2 um margin: 0 windows; markers of the first cut's edge, not found again: 0
   PASS drc clips: 4 windows, no marker in a judged rule

No marker of a judged rule lies in any of the four. In the six control windows the check's count of
stock markers equals sign-off's. When seeds 174 to 219 later drew the four, sign-off's counts of stock
markers in them equalled the check's (288 in (0, 0), 312 in (0, 2), 288 in (1, 5) and 384 in (0, 7)),
with no judged marker.

Cluster, sign-off's draws. On the rebuild, seed 0 and further seeds that the build of ``7985bc8`` had not
run (20 and 22 to 34) ran four or five at a time with ``-j 3`` (2,749 to 3,254 s each). Seeds 25, 26, 27, 29
and 30 first stopped with ERROR when the build disk filled up with the lane seeds' window files; they
were not recorded, those files were deleted, and the five ran again. Every recorded seed passed, with no
marker in a judged rule. ``make drc-coverage-summary DRC_LEVEL=kauai_feo DRC_EARLIER=runs/drc_coverage.rst
DRC_EARLIER_LAYOUT=937db4f766ad`` counts them with the 21 seeds of ``7985bc8`` (the listing below, in
Results, release layouts of ``7985bc8``), since a rebuild of the same layout draws the same windows on
the same seed. Its lines of the windows not drawn on the rebuild alone are left out::

   kauai_feo: layout bead020189f9, 38 x 35 windows of about 10 um
   seed  drawn  new  union  drc   judged  stock   seconds  commit
   0     266    266  266    pass  0       295466  3228.8   a670e68
   20    266    131  397    pass  0       283696  3215.8   a670e68
   22    266    91   488    pass  0       284248  3215.8   a670e68
   23    266    74   562    pass  0       288590  3222.9   a670e68
   24    266    66   628    pass  0       290719  3229.0   a670e68
   25    266    67   695    pass  0       295321  2874.4   a670e68
   26    266    56   751    pass  0       288030  2748.9   a670e68
   27    266    48   799    pass  0       292076  2816.0   a670e68
   28    266    45   844    pass  0       287938  3254.0   a670e68
   29    266    45   889    pass  0       288653  2756.6   a670e68
   30    266    36   925    pass  0       292356  2793.9   a670e68
   31    266    35   960    pass  0       292593  2773.4   a670e68
   32    266    37   997    pass  0       298328  2807.6   a670e68
   33    266    32   1029   pass  0       290554  2789.3   a670e68
   34    266    28   1057   pass  0       289393  2770.3   a670e68
   covered: 1057 of 1330 windows (79.5%)
   region channels between lanes: 41 of 52 windows covered (78.8%), 108 draws
   region over the lanes: 704 of 936 windows covered (75.2%), 1800 draws
   region spine: 303 of 333 windows covered (91.0%), 1947 draws
   region spine, west-end pins: 9 of 9 windows covered (100.0%), 135 draws
   with the earlier build of the same layout listed in runs/drc_coverage.rst (layout 937db4f766ad, seeds 0-19, 21): 1163 windows drawn there
   covered on either build: 1280 of 1330 windows (96.2%)
   not drawn on either, line 0 (y 0.0 to 9.8 um): columns 21-22
   not drawn on either, line 1 (y 9.8 to 19.6 um): columns 17, 28
   not drawn on either, line 3 (y 29.5 to 39.3 um): columns 9-10, 25, 29
   not drawn on either, line 5 (y 49.1 to 59.0 um): columns 23, 30
   not drawn on either, line 6 (y 59.0 to 68.8 um): columns 7, 27, 33
   not drawn on either, line 7 (y 68.8 to 78.6 um): columns 21, 27, 31
   not drawn on either, line 8 (y 78.6 to 88.4 um): columns 37
   not drawn on either, line 9 (y 88.4 to 98.3 um): columns 0, 7, 22, 36-37
   not drawn on either, line 10 (y 98.3 to 108.1 um): columns 10, 15
   not drawn on either, line 11 (y 108.1 to 117.9 um): columns 10
   not drawn on either, line 14 (y 137.6 to 147.4 um): columns 35
   not drawn on either, line 15 (y 147.4 to 157.2 um): columns 36
   not drawn on either, line 17 (y 167.1 to 176.9 um): columns 10, 37
   not drawn on either, line 18 (y 176.9 to 186.7 um): columns 4
   not drawn on either, line 23 (y 226.0 to 235.9 um): columns 2, 4
   not drawn on either, line 24 (y 235.9 to 245.7 um): columns 10, 24, 35
   not drawn on either, line 25 (y 245.7 to 255.5 um): columns 6, 16
   not drawn on either, line 26 (y 255.5 to 265.4 um): columns 1, 33
   not drawn on either, line 27 (y 265.4 to 275.2 um): columns 27
   not drawn on either, line 28 (y 275.2 to 285.0 um): columns 37
   not drawn on either, line 29 (y 285.0 to 294.8 um): columns 20, 23, 36
   not drawn on either, line 30 (y 294.8 to 304.7 um): columns 2
   not drawn on either, line 31 (y 304.7 to 314.5 um): columns 8, 10
   not drawn on either, line 33 (y 324.3 to 334.2 um): columns 27, 34
   not drawn on either, line 34 (y 334.2 to 344.0 um): columns 17
   region channels between lanes, either build: 50 of 52 windows covered (96.2%)
   region over the lanes, either build: 893 of 936 windows covered (95.4%)
   region spine, either build: 328 of 333 windows covered (98.5%)
   region spine, west-end pins, either build: 9 of 9 windows covered (100.0%)

On either build, sign-off drew 1,280 of the cluster's 1,330 windows (96.2%): every window of the
west-end pins, 98.5% of the spine's, 95.4% of those over the lanes and 96.2% of the channels', all with
no judged marker. The 50 windows listed above as not drawn on either build were never drawn by
sign-off; all of them are among the 167 that the cut-window check below found clean. Of those 167, the
seeds on the rebuild drew 117, with no judged marker. One is (29, 34), where the check's first cut had
given three FIN.S.1 markers that a wider cut did not: sign-off found no judged marker there, and 1,012
stock markers, as the check did. In 116 of the 117, sign-off's count of stock markers equals the check's;
in (22, 23) sign-off counts 1,264 and the check 1,266, a difference that was not examined further.

Cluster, the cut-window check on the 167 windows listed below, in the results of ``7985bc8``, as never
drawn by its 21 seeds. It ran before the seeds above, when the rebuild had seed 0 only. Sign-off's seed 0
ran again on the rebuild (``-j 3``, 3,229 s; 266 windows, 295,466 stock markers, as
on ``7985bc8``) to give the grid and the rules it leaves unjudged, then
``make drc-clips DRC_LEVEL=kauai_feo DRC_CORES=4 DRC_UNDRAWN_FROM=runs/drc_coverage.rst`` ran on them
(now with ``DRC_UNDRAWN_LAYOUT=937db4f766ad``, since a listing of the rebuild stands before it).
The rows of the 167 windows, none of which holds a judged marker after the second cut, are left out::

   kauai_feo: the flow's deck on cut windows, layout bead020189f9, margin 1 um
   windows: 1330; drawn by 1 recorded seeds: 266; checked here: 167 listed as never drawn in runs/drc_coverage.rst and 6 drawn as control
   rules that sign-off's passing runs leave unjudged (stock): GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2
   column  line  kind     stock  judged  sign-off stock  in margin  judged rules
   0       7     control  860    0       860             254        -
   7       11    control  1724   0       1724            2368       -
   14      12    control  1219   0       1219            1976       -
   18      20    control  982    0       982             2577       -
   23      8     control  1542   0       1542            1536       -
   29      8     control  713    0       713             622        -
   checked: 173 of 173 windows; judged markers: 0
   cut again with a 2 um margin: 1 windows; markers of the first cut's edge, not found again: 3
   edge of the cut, not found again: window_29_34: FIN.S.1 at 292.428 333.344 298.441 343.846
   edge of the cut, not found again: window_29_34: FIN.S.1 at 286.526 338.595 292.428 343.846
   edge of the cut, not found again: window_29_34: FIN.S.1 at 286.526 333.344 292.428 338.595

No window holds a marker of a judged rule that a second cut gives again. Window (29, 34), at the north-west
corner of ``u_lane3``, gave three FIN.S.1 markers of about 6 x 5 um with the
1 um margin, over ground that holds no fin at all, bounded by the cut's east edge; with a 2 um margin,
and in a trial with a 0.5 um margin, the same window gave none, so they are listed as made by the cut.
In the six control windows the check's count of stock markers equals sign-off's.

``make drc-clips-fails`` failed the planted M2 wire on both levels (lane window (0, 0), cluster window
(10, 0)) with an M2.W.1 marker.

So every window of both release layouts has had the flow's deck run on it, with no judged marker: all
130 of the lane's windows and 1,280 of the cluster's through sign-off's draws (on the build of
``7985bc8`` or its rebuild), and the cluster's other 50 through the project's own cut-window check
only, which is not sign-off.

Results, release layouts of ``7985bc8``
---------------------------------------

The layouts of release 1.0 and 1.0.1 (GDS sha256 ``6021227322b1`` for the lane and ``937db4f766ad``
for the cluster). Seed 0 is the whole sign-off run of ``make signoff`` at ``7985bc8``. Lane seeds 1 to
21 ran three at a time with ``-j 3``; cluster seeds ran up to four at a time (``-j 4``, one with
``-j 3``) beside other work, and the seeds still running at the stop time were let finish. Every run
passed, with no marker in a judged rule, so no fault asked for a change of the layout.

The tables are the output of ``make drc-coverage-summary`` (``scripts/drc_coverage.py``), with the
windows counted by region: for the lane, the windows whose centre lies over an SRAM macro and the
rest (logic); for the cluster, the windows over the lanes, in the channels between lanes, in the spine,
and the spine's windows at the west edge, where the cluster's pins are.

Lane::

   feo_lane: layout 6021227322b1, 10 x 13 windows of about 10 um
   seed  drawn  new  union  drc   judged  stock   seconds  commit
   0     36     36   36     pass  0       32445   232.4    7985bc8
   1     36     20   56     pass  0       32598   530.4    7985bc8
   2     36     13   69     pass  0       30929   516.2    7985bc8
   3     36     10   79     pass  0       32492   522.4    7985bc8
   4     36     4    83     pass  0       31025   458.0    7985bc8
   5     36     1    84     pass  0       32170   462.2    7985bc8
   6     36     2    86     pass  0       31164   448.9    7985bc8
   7     36     0    86     pass  0       32861   444.9    7985bc8
   8     36     1    87     pass  0       32365   425.9    7985bc8
   9     36     0    87     pass  0       31723   431.5    7985bc8
   10    36     2    89     pass  0       31367   386.3    7985bc8
   11    36     1    90     pass  0       32382   406.6    7985bc8
   12    36     1    91     pass  0       32109   394.3    7985bc8
   13    36     0    91     pass  0       32356   438.6    7985bc8
   14    36     0    91     pass  0       32574   434.4    7985bc8
   15    36     0    91     pass  0       32915   431.0    7985bc8
   16    36     0    91     pass  0       32314   487.6    7985bc8
   17    36     2    93     pass  0       32167   498.6    7985bc8
   18    36     0    93     pass  0       33208   493.0    7985bc8
   19    36     1    94     pass  0       33350   424.2    7985bc8
   20    36     0    94     pass  0       32958   431.3    7985bc8
   21    36     1    95     pass  0       31057   404.3    7985bc8
   covered: 95 of 130 windows (73.1%)
   not drawn, line 0 (y 0.0 to 9.5 um): columns 0-1, 9
   not drawn, line 1 (y 9.5 to 19.0 um): columns 0, 9
   not drawn, line 2 (y 19.0 to 28.6 um): columns 0, 4
   not drawn, line 3 (y 28.6 to 38.1 um): columns 9
   not drawn, line 4 (y 38.1 to 47.6 um): columns 0-1, 8
   not drawn, line 5 (y 47.6 to 57.2 um): columns 0-1, 9
   not drawn, line 6 (y 57.2 to 66.7 um): columns 0-1, 9
   not drawn, line 7 (y 66.7 to 76.3 um): columns 0-1, 8-9
   not drawn, line 8 (y 76.3 to 85.8 um): columns 0-2, 8-9
   not drawn, line 9 (y 85.8 to 95.3 um): columns 0, 9
   not drawn, line 10 (y 95.3 to 104.9 um): columns 0
   not drawn, line 11 (y 104.9 to 114.4 um): columns 0
   not drawn, line 12 (y 114.4 to 124.0 um): columns 0, 2, 5, 8-9
   region logic: 87 of 95 windows covered (91.6%), 779 draws
   region over the SRAM macros: 8 of 35 windows covered (22.9%), 13 draws

Cluster::

   kauai_feo: layout 937db4f766ad, 38 x 35 windows of about 10 um
   seed  drawn  new  union  drc   judged  stock   seconds  commit
   0     266    266  266    pass  0       295466  1010.2   7985bc8
   1     266    140  406    pass  0       304445  2441.5   7985bc8
   2     266    96   502    pass  0       294608  2145.9   7985bc8
   3     266    78   580    pass  0       294235  2144.2   7985bc8
   4     266    77   657    pass  0       287165  2770.6   7985bc8
   5     266    64   721    pass  0       287604  2175.6   7985bc8
   6     266    37   758    pass  0       291878  2310.9   7985bc8
   7     266    52   810    pass  0       295905  2299.4   7985bc8
   8     266    44   854    pass  0       294554  3101.0   7985bc8
   9     266    46   900    pass  0       299989  2258.5   7985bc8
   10    266    31   931    pass  0       290642  2401.9   7985bc8
   11    266    40   971    pass  0       296004  2512.5   7985bc8
   12    266    36   1007   pass  0       290715  3170.8   7985bc8
   13    266    32   1039   pass  0       292914  2411.1   7985bc8
   14    266    22   1061   pass  0       294086  2509.9   7985bc8
   15    266    19   1080   pass  0       288625  2405.2   7985bc8
   16    266    17   1097   pass  0       289736  2938.3   7985bc8
   17    266    15   1112   pass  0       295660  2504.6   7985bc8
   18    266    19   1131   pass  0       290019  2355.3   7985bc8
   19    266    13   1144   pass  0       287135  2328.3   7985bc8
   21    266    19   1163   pass  0       294476  2437.1   7985bc8
   covered: 1163 of 1330 windows (87.4%)
   not drawn, line 0 (y 0.0 to 9.8 um): columns 10, 12, 14, 17, 21-22, 25, 33, 37
   not drawn, line 1 (y 9.8 to 19.6 um): columns 17, 23, 27-28, 32-33, 35
   not drawn, line 2 (y 19.6 to 29.5 um): columns 2, 5, 7, 12, 14
   not drawn, line 3 (y 29.5 to 39.3 um): columns 1, 9-10, 20-21, 25, 29, 33
   not drawn, line 4 (y 39.3 to 49.1 um): columns 6, 17, 32, 37
   not drawn, line 5 (y 49.1 to 59.0 um): columns 0, 23, 28-30, 35
   not drawn, line 6 (y 59.0 to 68.8 um): columns 7, 15-16, 23, 27, 33
   not drawn, line 7 (y 68.8 to 78.6 um): columns 2, 6, 21, 27, 29, 31-32, 37
   not drawn, line 8 (y 78.6 to 88.4 um): columns 3, 20, 22, 31, 35-37
   not drawn, line 9 (y 88.4 to 98.3 um): columns 0, 3, 7, 22, 36-37
   not drawn, line 10 (y 98.3 to 108.1 um): columns 6, 8, 10, 15, 28
   not drawn, line 11 (y 108.1 to 117.9 um): columns 9-10, 19, 31
   not drawn, line 14 (y 137.6 to 147.4 um): columns 35
   not drawn, line 15 (y 147.4 to 157.2 um): columns 36
   not drawn, line 16 (y 157.2 to 167.1 um): columns 31, 33
   not drawn, line 17 (y 167.1 to 176.9 um): columns 10, 24, 32, 37
   not drawn, line 18 (y 176.9 to 186.7 um): columns 4, 8, 12, 22, 29, 32
   not drawn, line 20 (y 196.6 to 206.4 um): columns 9, 33-34
   not drawn, line 22 (y 216.2 to 226.0 um): columns 1
   not drawn, line 23 (y 226.0 to 235.9 um): columns 2, 4-6, 22, 26-27
   not drawn, line 24 (y 235.9 to 245.7 um): columns 1, 10, 19, 24-25, 28, 35-36
   not drawn, line 25 (y 245.7 to 255.5 um): columns 6, 16, 22, 24, 30
   not drawn, line 26 (y 255.5 to 265.4 um): columns 1, 4-5, 9, 13, 25, 29-30, 33, 36
   not drawn, line 27 (y 265.4 to 275.2 um): columns 5, 14, 17, 27
   not drawn, line 28 (y 275.2 to 285.0 um): columns 10, 29, 37
   not drawn, line 29 (y 285.0 to 294.8 um): columns 2, 8, 10, 18, 20-21, 23, 31, 34, 36
   not drawn, line 30 (y 294.8 to 304.7 um): columns 2, 28
   not drawn, line 31 (y 304.7 to 314.5 um): columns 0, 8, 10, 28, 31, 34
   not drawn, line 32 (y 314.5 to 324.3 um): columns 7, 16, 20, 28
   not drawn, line 33 (y 324.3 to 334.2 um): columns 6, 14, 21, 23, 27, 31, 34
   not drawn, line 34 (y 334.2 to 344.0 um): columns 3, 12, 15, 17, 26, 29, 31, 34
   region channels between lanes: 42 of 52 windows covered (80.8%), 141 draws
   region over the lanes: 796 of 936 windows covered (85.0%), 2572 draws
   region spine: 316 of 333 windows covered (94.9%), 2685 draws
   region spine, west-end pins: 9 of 9 windows covered (100.0%), 188 draws

Sign-off's draw favours windows with logic. In the lane, 87 of the 95 logic windows were drawn but only
8 of the 35 over the SRAM macros, whose stand-ins hold no layout; after seed 4 the union grew by about
one window a seed, so 22 seeds did not reach all 130 windows, and the 35 windows listed above as not
drawn remained unchecked by DRC at 1.0.1; later seeds drew 31 of them and ``make drc-clips`` checked
the other 4 (above). In the cluster, 21 seeds (0 to 19 and 21; seed 20's loop was stopped
before it began) covered 1,163 of 1,330 windows (87.4%): every window of the west-end pins, 94.9% of
the spine's, 85.0% of those over the lanes and 80.8% of the channels'. The session's time ran out
before every window was drawn, and the 167 windows listed above as not drawn remained unchecked by DRC
at 1.0.1; they were checked later by ``make drc-clips``, and sign-off's seeds on the rebuild drew 117 of
them (above).

Earlier layout
--------------

The runs below were made on the layout of ``3d23c06``, before the closure changes of release 1.0.

Results, layout of ``3d23c06``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run passed, with no marker in a judged rule. The stock markers are those of the rules that stock
blocks break too, which sign-off counts and does not judge.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - windows drawn
     - new
     - covered
     - stock markers
     - drc time
   * - cluster
     - 0 (whole sign-off)
     - 266
     - 266
     - 266 (20.0%)
     - 296,749
     - 1,113 s
   * - cluster
     - 1
     - 266
     - 137
     - 403 (30.3%)
     - 304,892
     - 2,316 s
   * - lane
     - 0 (whole sign-off)
     - 36
     - 36
     - 36 (27.7%)
     - 32,540
     - 354 s
   * - lane
     - 1
     - 36
     - 20
     - 56 (43.1%)
     - 32,793
     - 339 s
   * - lane
     - 2
     - 36
     - 12
     - 68 (52.3%)
     - 31,572
     - 351 s
   * - lane
     - 3
     - 36
     - 9
     - 77 (59.2%)
     - 32,170
     - 350 s
   * - lane
     - 4
     - 36
     - 5
     - 82 (63.1%)
     - 31,206
     - 287 s

The cluster's seed 1 took 38 min 39 s of wall time on four cores, with the machine loaded by other
work (load average up to 14), against 18.5 min for the same group inside the whole run. Its largest
process held 4.2 GB, and the machine's available memory stayed between 22 and 41 GB. A lane seed took
about 6 minutes.

The draw is not uniform. Seed 1 of the cluster drew 129 windows that seed 0 had drawn, where a uniform
draw of a fifth would repeat about 53, and the lane's new windows fell from 20 to 5 a seed. Windows with
few signal wires are seldom drawn. In the lane the windows never drawn are mostly columns 0, 1, 8 and
9, over the SRAM macro columns, so full coverage cannot be reached by a handful of seeds on either level.

Windows not drawn
~~~~~~~~~~~~~~~~~

Lines count up from the die's lower edge and columns from its west edge, in windows of the grid.
Lane, 48 of 130 windows not drawn after seeds 0 to 4::

   not drawn, line 0 (y 0.0 to 9.5 um): columns 0-1, 9
   not drawn, line 1 (y 9.5 to 19.1 um): columns 0-1, 9
   not drawn, line 2 (y 19.1 to 28.6 um): columns 0-1, 3-4
   not drawn, line 3 (y 28.6 to 38.1 um): columns 0-1, 9
   not drawn, line 4 (y 38.1 to 47.7 um): columns 0-2, 4, 8-9
   not drawn, line 5 (y 47.7 to 57.2 um): columns 0-1, 8-9
   not drawn, line 6 (y 57.2 to 66.7 um): columns 0-1, 8-9
   not drawn, line 7 (y 66.7 to 76.3 um): columns 0-1, 8-9
   not drawn, line 8 (y 76.3 to 85.8 um): columns 0-1, 7-9
   not drawn, line 9 (y 85.8 to 95.3 um): columns 0-1, 8-9
   not drawn, line 10 (y 95.3 to 104.9 um): columns 0
   not drawn, line 11 (y 104.9 to 114.4 um): columns 0-1
   not drawn, line 12 (y 114.4 to 124.0 um): columns 0-2, 8-9

Cluster, 927 of 1,330 windows not drawn after seeds 0 and 1::

   not drawn, line 0 (y 0.0 to 9.8 um): columns 0, 2, 4, 7-30, 32-33, 35, 37
   not drawn, line 1 (y 9.8 to 19.6 um): columns 0-2, 4-10, 12-14, 17-21, 23-30, 32-37
   not drawn, line 2 (y 19.6 to 29.5 um): columns 0, 2-10, 12-16, 18-29, 31, 33-37
   not drawn, line 3 (y 29.5 to 39.3 um): columns 0-2, 4-16, 18-21, 23-26, 28-29, 31-33, 35-37
   not drawn, line 4 (y 39.3 to 49.1 um): columns 0-2, 5-11, 13-14, 17, 19-25, 27-29, 31-34, 37
   not drawn, line 5 (y 49.1 to 59.0 um): columns 0-5, 9-10, 12-16, 19-23, 25-26, 28-32, 34-35, 37
   not drawn, line 6 (y 59.0 to 68.8 um): columns 0, 2-3, 5-10, 12-18, 20-31, 33-37
   not drawn, line 7 (y 68.8 to 78.6 um): columns 2-4, 6-11, 13-17, 19-21, 23, 25-29, 31-37
   not drawn, line 8 (y 78.6 to 88.4 um): columns 0-3, 5, 8-9, 11-22, 24-25, 28, 30-32, 34-37
   not drawn, line 9 (y 88.4 to 98.3 um): columns 0-1, 3-4, 6-7, 9-13, 15-18, 21-34, 36-37
   not drawn, line 10 (y 98.3 to 108.1 um): columns 0-6, 8-12, 14-20, 22, 24-37
   not drawn, line 11 (y 108.1 to 117.9 um): columns 0-6, 9-10, 12-14, 17-22, 25-27, 30-37
   not drawn, line 12 (y 117.9 to 127.8 um): columns 1-2, 18, 25, 36-37
   not drawn, line 13 (y 127.8 to 137.6 um): columns 1-2, 4-7, 10, 12, 15-16, 20-22, 24, 31-32, 34
   not drawn, line 14 (y 137.6 to 147.4 um): columns 1, 3, 5, 7-12, 14-15, 19-21, 23-24, 26-33, 35, 37
   not drawn, line 15 (y 147.4 to 157.2 um): columns 10, 27, 31, 33, 36-37
   not drawn, line 16 (y 157.2 to 167.1 um): columns 1, 4, 9-11, 13, 23-24, 27-29, 31-37
   not drawn, line 17 (y 167.1 to 176.9 um): columns 3, 6-12, 14, 23-24, 26, 28-37
   not drawn, line 18 (y 176.9 to 186.7 um): columns 1-6, 8-14, 22-23, 26, 28-37
   not drawn, line 19 (y 186.7 to 196.6 um): columns 2-9, 11, 13-14, 22-23, 26-27, 30-32, 34-37
   not drawn, line 20 (y 196.6 to 206.4 um): columns 2-4, 6-14, 22, 24-30, 33-35, 37
   not drawn, line 21 (y 206.4 to 216.2 um): columns 1-2, 11, 30, 33, 35, 37
   not drawn, line 22 (y 216.2 to 226.0 um): columns 1, 10, 19, 27, 30, 32, 35, 37
   not drawn, line 23 (y 226.0 to 235.9 um): columns 0-10, 12, 14, 16-17, 19, 21-23, 25-34, 36-37
   not drawn, line 24 (y 235.9 to 245.7 um): columns 0-4, 6-11, 13-14, 16-28, 31-32, 34-37
   not drawn, line 25 (y 245.7 to 255.5 um): columns 0-2, 4, 6, 8-17, 19-25, 27-31, 34-37
   not drawn, line 26 (y 255.5 to 265.4 um): columns 0-7, 9-11, 13-20, 22-27, 29-37
   not drawn, line 27 (y 265.4 to 275.2 um): columns 0-22, 24-27, 29-30, 32-35, 37
   not drawn, line 28 (y 275.2 to 285.0 um): columns 0-8, 10-12, 15-19, 23-24, 26-27, 29-32, 35-37
   not drawn, line 29 (y 285.0 to 294.8 um): columns 0-2, 4-6, 8-16, 18-24, 29-37
   not drawn, line 30 (y 294.8 to 304.7 um): columns 0-3, 6-14, 16, 18-20, 23-32, 36-37
   not drawn, line 31 (y 304.7 to 314.5 um): columns 0, 2-3, 5-11, 14-19, 21-32, 34-37
   not drawn, line 32 (y 314.5 to 324.3 um): columns 0-4, 6-11, 13-21, 25, 27-29, 31-33, 37
   not drawn, line 33 (y 324.3 to 334.2 um): columns 0-2, 4-7, 10-14, 18-31, 34-35, 37
   not drawn, line 34 (y 334.2 to 344.0 um): columns 0-10, 12-34, 36-37

Not run
~~~~~~~

No further cluster seed was run: at about 39 minutes a seed on the loaded machine, a second one did not
fit the time. No window of either level was drawn by every seed needed to cover it, so the list above
is what remains unchecked by DRC at ``3d23c06``.
