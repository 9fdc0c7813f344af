Margins of the top
==================

Release 1.6
-----------

Release 1.6 (``8369f9a``) changes the AHB bridge (``5432e5b``), and the top was synthesized and laid
out again with the same flow and settings. Sign-off's worst setup path of the cluster is a stream
input path, from ``s_axis_tdata[0]`` to the ingress register ``u_ingress.ready_q``, +96.6 ps at SS
(lanes by their timing views).

Run: ``make top-margins`` in the build of ``make signoff`` at ``8369f9a`` (the release build), after
the release runs. The table is generated (``runs/top_margins_1_6.inc``, copied from
``build/margins/final/flat/margins.rst``).

.. include:: top_margins_1_6.inc

* Top flip-flops +72.9 ps at SS (func), +245.2 at TT and +336.8 at FF; across the lane boundary
  +190.2 ps, the output ports +259.9 ps and the lockup latches +290.5 ps (1.5: +76.3, +148.2,
  +234.3 and +251.2 ps).
* Hold at FF: +12.3 ps at the top's flip-flops and across the lane boundary (1.5: +11.1 and
  +11.7 ps).

Release 1.5
-----------

Release 1.5 (``969463d``) laid out the top again on the lane's new abstract, which keeps the metal that
reaches past the lane's outline; the design is release 1.4's. Sign-off's worst setup path of the
cluster is the same stream input path, +94.1 ps at SS.

Run: ``make top-margins`` in the build of ``make signoff`` at ``969463d`` (the release build), beside
DRC seeds. The table is generated (``runs/top_margins_1_5.inc``, copied from
``build/margins/final/flat/margins.rst``).

.. include:: top_margins_1_5.inc

* Top flip-flops +76.3 ps at SS (func), +243.3 at TT and +330.1 at FF; across the lane boundary
  +148.2 ps, the output ports +234.3 ps and the lockup latches +251.2 ps, all within 1.3 ps of 1.4's.
* Hold at FF: +11.1 ps at the top's flip-flops and +11.7 ps across the lane boundary, as in 1.4.

Release 1.4
-----------

On release 1.4's layout (the design of ``5c2fbdc``) sign-off's worst setup path of the cluster is
a real one: the stream input ``s_axis_tdata[2]`` to the ingress register ``u_ingress.record_error``,
+94.1 ps at SS (lanes by their timing views).

Run: ``make top-margins`` in the build of ``make signoff`` at ``5c2fbdc``, which wrote the record
and whose final DEFs equal the release build's byte for byte, beside DRC seeds. The table below is
generated (``runs/top_margins_1_4.inc``, copied from ``build/margins/final/flat/margins.rst``,
which ``scripts/margins_table.py`` writes).

.. include:: top_margins_1_4.inc

* The top's real setup margin at SS is +76.6 ps flat (func), on the same stream input path as in
  sign-off; +243.4 ps at TT and +331.4 ps at FF.
* Paths across the lane boundary have +148.2 ps at SS (func), from a lane's ``ing_ready`` to the
  ingress's lane choice; the output ports +234.1 ps and the lockup latches +251.2 ps.
* Hold is met in every group: +11.1 ps at FF at the top's flip-flops, +11.7 ps across the lane
  boundary, +6.4 ps inside the lanes. The lanes' registers now come 21.9 ps after the top's
  (36.3 ps in release 1.3), since the top's tree to its registers is 468.3 ps (459.1 ps).
* The lanes' own flip-flops read +61.6 ps flat at SS, as before.

Release 1.3
-----------

On release 1.3's layout (``make signoff`` at ``55da136``, the design of ``d285c01``) sign-off's worst
setup path of the cluster is a real one: the stream input ``s_axis_tdata[3]`` to the ingress register
``u_ingress.ready_q``, +96.1 ps at SS (lanes by their timing views).

Run: ``make top-margins`` in the same build folder, after that ``make signoff``, beside other runs.
The table below is generated (``runs/top_margins_1_3.inc``, copied from
``build/margins/final/flat/margins.rst``, which ``scripts/margins_table.py`` writes).

.. include:: top_margins_1_3.inc

* The top's real setup margin at SS is +66.0 ps flat (func), on the same stream input path as in
  sign-off (+96.1 ps there); +227.9 ps at TT and +315.7 ps at FF.
* Paths across the lane boundary have +173.9 ps at SS (func), from a lane's ``ing_ready`` to the
  ingress's lane choice; the output ports +258.6 ps and the lockup latches +259.2 ps.
* Hold is met in every group: +10.2 ps at FF at the top's flip-flops, +9.1 ps across the lane
  boundary (a lockup latch's input), +6.4 ps inside the lanes. Across the boundary it is 6.1 ps less
  than in release 1.2, because the lanes' registers now come 36.3 ps after the top's
  (``runs/core_reset_skew.rst``).
* The lanes' own flip-flops read +61.6 ps flat at SS, as before.

Release 1.2
-----------

On release 1.2's layout (``make signoff`` at ``a40cc2a``, the design of ``9978b8f``) sign-off's worst
setup path of the cluster is a real one: the stream input ``s_axis_tdata[38]`` to the ingress slot
register ``u_ingress.g_slot[1].kind[1]``, +46.7 ps at SS (lanes by their timing views).

Run: ``make top-margins`` in the same build folder, after that ``make signoff``, beside other runs.
The table below is generated (``runs/top_margins_1_2.inc``, copied from
``build/margins/final/flat/margins.rst``, which ``scripts/margins_table.py`` writes).

.. include:: top_margins_1_2.inc

* The top's real setup margin at SS is +53.0 ps flat (func), on the same stream input path as in
  sign-off (+46.7 ps there); +246.6 ps at TT and +350.5 ps at FF.
* Paths across the lane boundary have +109.5 ps at SS (func), from a lane's ``ing_ready`` to the
  ingress's lane choice; the output ports +189.8 ps and the lockup latches +263.7 ps.
* Hold is met in every group: +9.0 ps at FF at the top's flip-flops, +15.2 ps across the lane
  boundary, +6.4 ps inside the lanes (as in the lane's own sign-off).
* The lanes' own flip-flops read +61.6 ps flat at SS, as on release 1.1.

Release 1.1
-----------

On release 1.1's layout (``make signoff`` at ``ff91d70``, the layout of ``1bf81a2``) the stitching puts
one lockup latch where a chain passes from one lane into the next, so no latch path borrows, and
sign-off's worst setup path of the cluster is a real one: the stream input ``s_axis_tdata[40]`` to the
ingress's error flag ``u_ingress.record_error``, +57.1 ps at SS (lanes by their timing views).

Run: ``make top-margins`` in the same build folder, after that ``make signoff``, beside other runs.
The table below is generated (``runs/top_margins_1_1.inc``, copied from
``build/margins/final/flat/margins.rst``, which ``scripts/margins_table.py`` writes).

.. include:: top_margins_1_1.inc

* The top's real setup margin at SS is +63.6 ps flat (func), on the same stream input path as in
  sign-off (+57.1 ps there); +252.4 ps at TT and +345.6 ps at FF.
* Paths across the lane boundary have +202.7 ps at SS (func), the output ports +240.3 ps, and the
  lockup latches +260.4 ps, with no borrowing.
* Hold is met in every group: +12.6 ps at FF at the top's flip-flops, +15.6 ps across the lane
  boundary, +6.4 ps inside the lanes (as in the lane's own sign-off).
* The lanes' own flip-flops read +61.6 ps flat at SS, as on release 1.0.

Release 1.0
-----------

Sign-off's worst setup path of the cluster, at every corner and in both modes, runs from
``scan_lockup_0_135/Q`` to ``scan_lockup_0_136/D`` at 0.0 ps (``build/signoff/kauai_feo/timing/func/SS/setup.rpt``
of the whole sign-off run at ``7985bc8``). Both are negative level-sensitive lockup latches on
``core_clk``, in series where scan chain 0 leaves lane 0 and enters lane 4: the top's scan stitching
puts one latch where a chain leaves a lane and another where it enters the next. The second latch is
transparent when the data arrives, so the timer borrows 128.9 ps from it and reports the path at 0 ps;
the largest borrow it would allow there is 500.3 ps. The path is met, but its 0 ps is the top's WNS,
and hides the margin of every other setup path.

``make top-margins`` times the final layout flat (both netlists, the lanes' parasitics by
``read_spef -path``), one session for each mode and corner, on sign-off's parasitics
(``build/signoff/LEVEL/parasitics/CORNER.spef``, which equal the layout's own extraction apart from the
date line). For each group of endpoints it gives the worst setup and hold slack and the path:

* top flip-flops: the data pins of the top's edge-triggered registers (SRAM pins aside, and the top
  holds none);
* top lockup latches: the data pins of the top's level-sensitive registers;
* across the lane boundary: every path through a lane pin, either way;
* output ports: every path to a cluster output;
* lane flip-flops: the data pins of the lanes' registers, read flat.

Run: ``make top-margins CHECKS_THREADS=2 CHECKS_FLAT_JOBS=3`` on the layout of ``7985bc8`` with the
scripts of commit ``e966428``, 13 min 50 s for the six sessions. The flat SS and FF figures of hold
agree with the whole sign-off runs: lane hold at FF +6.4 ps in both, and the cluster's hold at FF
+8.3 ps at sign-off (lanes by their views) against +10.6 ps flat at the top's flip-flops.

.. include:: top_margins.inc

Reading
~~~~~~~

* The top's real setup margin at SS is +81.3 ps (``func``), from the stream input ``s_axis_tdata[34]``
  to the ingress's error flag; +252.3 ps at TT and +345.9 ps at FF. In ``shift`` the top's flip-flops
  have over 846 ps.
* Paths across the lane boundary have +166.7 ps at SS (``func``), and the output ports +222.7 ps.
* The lanes' own flip-flops read +61.6 ps flat at SS. The lane's sign-off figure, +2.3 ps, is taken
  against the port budgets of its constraints, which flat timing replaces by the top's real paths.
* Every lockup latch path reads 0.0 ps at setup, by borrowing, in both modes and at every corner.

One lockup latch is enough where a chain passes from one lane straight into another, since both
latches are of one phase on the same clock and the second adds no hold protection. Release 1.1 takes
the second out (above).
