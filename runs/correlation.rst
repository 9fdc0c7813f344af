Flow timing against sign-off
============================

After routing, the layout flow read the top with hold misses of -5.2 ps at SS and -17.3 ps at FF,
where sign-off read +34.2 and +12.5 ps, and the lane with setup -4.6 ps at SS, where sign-off read
+4.1 ps. Both figures of the flow came from the route stage's own report, which loaded SS and FF in
one session. The figures in this record are in ps, on the functional constraints.

Causes
------

Top. The router's ``extract_parasitics`` hands nothing to the timer until its result is written
with ``write_spef`` and read back with ``read_spef``. The top's route stage extracted and wrote the
SPEF but never read it, so its report timed the routed top without any wires. The clock trunk then
came out about 12 ps a buffer faster at FF than in sign-off (``trunk_1`` 12.5 against 24.2 ps), and
the port budgets, which count from the mean clock arrival, moved with it::

    9_route: slow hold WNS -5.2, TNS -5.2
    9_route: fast hold WNS -17.3, TNS -78.0

Read into the timer, the router's own extraction gave +32.7 and +13.3 ps on the same layout.

Lane. The lane's route stage did read its SPEF for each corner, but the router's extraction is not
sign-off's. Sign-off extracts the final DEF with OpenROAD's ``extract_parasitics``, the platform's
rules file and the cut resistances set. On the routed lane the router's extraction held 22.88 pF over
22,891 nets against sign-off's 20.85 pF, 9.8% more, which cost 7.4 ps of setup at SS. With sign-off's
SPEF the router read +2.1 ps at SS, one corner a session.

The rest is the timer. The router derates the clock path to the register that an output budget
refers to as a capture path, and credits only the part that it shares with the launching register.
OpenSTA, as sign-off runs it, takes that register's arrival without the early derate. The lane's
output ports (``drn_data``) therefore read 12 to 17 ps worse in the router than in sign-off, and they
are the router's worst setup paths at every corner (+2.1 against +18.0 ps at SS on ``drn_data[68]``).
Giving the router sign-off's reference register moved it to +0.5 ps, so the choice of register is not
the cause. Loading SS and FF in one session moved the lane's figures by 1 to 3 ps against one corner a
session.

The other candidates were ruled out. The lane's timing views bind to their corners: with both corners
loaded the top read +12.5 ps of hold at FF on sign-off's parasitics, as sign-off does. Sign-off
extracts once, with model 0 of the rules file, which holds no other model, and reads that one SPEF at
SS, TT and FF; there is no separate extraction for the slow and the fast corner on this kit. Derates
and clock uncertainty come from the SDC in both, clocks are propagated in both, and OpenROAD extracts
the top's DEF as sign-off does, with no option that keeps a layout with faults.

Fix
---

The flow now takes its parasitics where sign-off takes them. ``flow/common/extract.tcl`` runs
OpenROAD's extraction on the routed DEF (``build/LEVEL/9_route.spef``) and on the final DEF (one file a
corner, ``build/LEVEL/final/LEVEL_SS.spef``, ``_TT``, ``_FF``). On the lane's final DEF it wrote a SPEF
equal to sign-off's ``parasitics/SS.spef`` but for its date line. The route stages no longer time
themselves. The ECO stage ``10_eco`` reads the routed SPEF for SS and FF ahead of the constraints and
reports the routed database as ``9_route``. The final layout is timed by OpenROAD, one corner a
session, with the same libraries, parasitics and on-chip variation as sign-off
(``build/LEVEL/reports/final_CORNER.slack.rpt``). The views of both levels are written from the ECO
database with the SPEF of their corner, read ahead of the constraints.

The lane's layout came out equal to the one of ``3d23c06`` (DEF ``a4df545c``). Its views changed with
their parasitics, so the top was synthesized and laid out again on them.

Results
-------

Before: the route stage's report on the build of ``3d23c06`` (SS and FF in one session), and
sign-off's whole runs at ``3d23c06``. After: the build at ``07a832a``, which no later commit changed
(``make synth layout`` at ``c2b9460`` ran no stage again), with the ECO stage's report (router, SS and
FF in one session) and the final timing of ``c2b9460`` (OpenROAD, one corner a session), against
``signoff run ... --only slack,electrical,clocks`` on that layout (``build/so_lane_eco``,
``build/so_top_eco``, all three groups passed at both levels).

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - check
     - flow before
     - sign-off before
     - ECO stage after
     - final timing after
     - sign-off after
   * - lane
     - SS
     - setup
     - -4.6
     - +4.1
     - +0.9
     - +4.1
     - +4.1
   * - lane
     - SS
     - hold
     - +14.9
     - +16.0
     - +14.1
     - +16.0
     - +16.0
   * - lane
     - TT
     - setup
     - not reported
     - +39.0
     - not loaded
     - +39.0
     - +39.0
   * - lane
     - TT
     - hold
     - not reported
     - +7.8
     - not loaded
     - +7.8
     - +7.8
   * - lane
     - FF
     - setup
     - +50.8
     - +58.0
     - +53.4
     - +58.0
     - +58.0
   * - lane
     - FF
     - hold
     - +2.0
     - +1.4
     - +1.4
     - +1.4
     - +1.4
   * - top
     - SS
     - setup
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - top
     - SS
     - hold
     - -5.2
     - +34.2
     - +31.2
     - +31.2
     - +31.2
   * - top
     - TT
     - setup
     - not reported
     - 0.0
     - not loaded
     - 0.0
     - 0.0
   * - top
     - TT
     - hold
     - not reported
     - +23.9
     - not loaded
     - +22.5
     - +22.5
   * - top
     - FF
     - setup
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - top
     - FF
     - hold
     - -17.3
     - +12.5
     - +11.5
     - +11.5
     - +11.5

The top's setup slack is 0.0 at every corner in both tools: time borrowed at the scan lockup latches
leaves their setup slack a rounding error below zero, which the reports print as -0.0. The ECO stage
counts a setup or hold miss only 0.01 ps below its margin for that reason. The "before" and "after"
tops are different layouts, since the top was built again on the new lane views.

The lane's setup at SS and FF in the ECO stage's column is the router's reading of the output ports
(above). It errs on the safe side, so the ECO stage may repair an output path that sign-off passes.

Diagnosis runs
--------------

These were scratch sessions of the router on the build of ``3d23c06``, with a script kept outside the
repository, each changing one thing.

.. list-table::
   :header-rows: 1

   * - level
     - parasitics, corners in the session
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - top
     - none, SS and FF (the route stage as it was)
     - 0.0
     - -5.2
     - 0.0
     - -17.3
   * - top
     - router's extraction read in, SS and FF
     - 0.0
     - +32.7
     - 0.0
     - +13.3
   * - top
     - sign-off's SPEF, one corner a session
     - 0.0
     - +34.1
     - 0.0
     - +12.5
   * - lane
     - router's extraction, SS and FF (the route stage as it was)
     - -4.6
     - +14.9
     - +50.8
     - +2.0
   * - lane
     - router's extraction, one corner a session
     - -5.3
     - +14.2
     - +53.3
     - +2.0
   * - lane
     - sign-off's SPEF, SS and FF
     - +0.9
     - +14.1
     - +53.4
     - +1.4
   * - lane
     - sign-off's SPEF, one corner a session
     - +2.1
     - +15.4
     - +50.2
     - +1.4

ECO stage on a planted miss
---------------------------

``make layout-eco-fails`` at ``3bfcd22`` gave the five cells of the lane's slowest path into a
register (``brsp_ready`` to ``u_bank.u_response.g_head.head_data[5]``) the regular-Vt master of the
same size. The ECO stage repaired the copy::

    plant: slow setup WNS -63.6 after 5 cells went to the regular Vt
    9_route: slow setup WNS -64.4, TNS -682.2
    10_eco: repairs slow setup -64.4
    10_eco: 0 cells added, 0 removed, 5 resized, 3 moved, 20 nets rerouted

It resized the five cells back to SLVT (``_21817_`` to ``INVx5`` in place of the ``INVx4`` it had), and
legalization moved three neighbours of the larger cells, whose nets were routed again with the
others. The detailed route ended with no violation. Sign-off's ``--only slack,electrical`` was run on
both copies from a scratch root that held the copy's DEF in place of the lane's:

.. list-table::
   :header-rows: 1

   * - copy
     - flow
     - sign-off
   * - planted
     - SS setup -63.6 (router, SS alone), -64.4 (ECO stage, SS and FF)
     - slack FAIL: SS setup -63.0, TT +2.6, FF +38.1, FF hold +1.4
   * - repaired
     - final timing: SS setup +4.0, SS hold +15.9, FF setup +58.0, FF hold +1.4
     - slack and electrical PASS: SS setup +4.0, SS hold +15.9, TT setup +38.9, TT hold +7.8, FF setup
       +58.0, FF hold +1.4

On the passing layouts of both levels the ECO stage found nothing to repair and changed nothing::

    feo_lane 10_eco: nothing fails, the routed layout is kept as it is
    feo_lane 10_eco: 0 cells added, 0 removed, 0 resized, 0 moved, 0 nets rerouted
    kauai_feo 10_eco: nothing fails, the routed layout is kept as it is
    kauai_feo 10_eco: 0 cells added, 0 removed, 0 resized, 0 moved, 0 nets rerouted

The DEF of ``10_eco`` is equal to that of ``9_route`` at both levels, byte for byte (the router writes
no date into it). The check was also run once with a copy of the ECO script whose repair was taken
out. It failed, as it must, with "the ECO changed no cell on the planted lane", and its final timing
read the unrepaired copy at -63.0 ps at SS, as sign-off did.

Not checked
-----------

Only the groups slack, electrical and clocks of sign-off were run on the new layouts, so the new top's
routing, DRC, LVS and the other checks are still to run. ``make flat-timing`` at ``56ceb98`` passed
setup and hold in both modes at SS and FF on the final netlists and the new per-corner SPEF files; it
took 16 minutes. The ECO stage's repair was tried on the planted lane only. On the top it has only
found nothing to repair.
