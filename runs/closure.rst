Closing the lane and the top
============================

The runs below start from a rebuild of both levels at commit ``f653eb8``
(every stage from synthesis, on an empty build folder) and end at the
commit that the README names. Figures are sign-off's (``signoff run``,
whole or with ``--only slack,clocks,electrical,routing,ir`` where a row says
"partial"), at SS unless a column says otherwise. Each run was taken on the
routed lane or top of the commit in its row; the layout flow repeats exactly
at a fixed thread count (eight), and the rebuild at ``f653eb8`` gave the same
lane figures as the last run before it.

Starting point
--------------

.. list-table::
   :header-rows: 1

   * - level
     - check
     - result at ``f653eb8``
   * - lane
     - slack
     - setup -15.8 ps on 245 endpoints, ``drn_ready`` to the drain queue's
       head; hold -4.5, -6.3 and -5.3 ps at SS, TT and FF on the same heads
   * - lane
     - ir
     - 0.56% (VDD) and 0.61% (VSS) against 0.5%, at the east 64x64 register
       file ``u_seq.u_rf1``
   * - top
     - slack
     - hold -1.5 ps at FF on one crossbar scan path (``SI`` pin)
   * - top
     - routing, lvs
     - 43 router faults at the lanes' pin edges (M6 shorts, spacing and
       end-of-line against the lanes, M5 shorts); 7 shorts in LVS
   * - top
     - electrical
     - passes once the top's outputs are buffered (``f653eb8`` itself)

Causes
------

Lane port paths. The lane's inputs had a minimum input delay of zero, so
the lane held against a driver with no delay at all. Hold repair padded the
port paths, and the drain heads, whose next value passes ``drn_ready``
through one gate and a buffer tree to 129 multiplexers, had no room left
between setup and hold (``runs/lane_ports.rst``). Every lane input leaves a
register in the spine through a port buffer, and the top's sign-off checks
hold at the lane pins through the lane's timing views. The lane now counts
on 3% of the period (33.3 ps) from the top, in both modes
(``constraints/feo_lane_func.sdc``, ``constraints/feo_lane_shift.sdc``,
``signoff/feo_lane.toml``). Flat timing checks the two levels together.

Lane IR drop. A 64x64 register file is 8.36 um wide and carries its supply
on M4 stripes 0.096 um high that run across it. With M5 strap pairs on a
5.4 um pitch, the east column's register files met one pair, and their
stripes carried the current up to 4 um sideways. Moving the pairs so that
each macro met two (offset 1.2 um) made the west column worse (0.62%).
Straps of 0.216 um on a 2.7 um pitch, about the same share of M5, put a
pair within 1.35 um of every point of a stripe.

Top pin edges. The top's floorplan leaves a 0.6 um strip open at each lane's
pin edge, but the lane's abstract showed the lane's own M6 wires from
0.064 um off the edge, so the top's router had no room there. The lane now
routes with obstructions on M4 and M6 in that strip and removes them before
its views are written.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - lane setup (ps), ends
     - lane hold, worst corner (ps)
     - lane IR VDD / VSS
     - other
   * - rebuild at ``f653eb8``
     - none
     - -15.8, 245
     - -6.3 (TT)
     - 0.56% / 0.61%
     - top: hold -1.5 ps (FF), 43 router faults, 7 LVS shorts
   * - trial 1, partial
     - hold budget of 3%; M5 offset 1.2 um
     - -24.0, 124 (drain heads only)
     - +4.1 (FF)
     - 0.62% / 0.58% at ``u_seq.u_rf0``
     - hold buffers fell from 22,356 to 21,448 cells in all
   * - trial 2, partial
     - hold budget of 3%; M5 0.216 um on 2.7 um
     - -20.9, 159
     - +2.4
     - 0.40% / 0.36%
     - routing passes
   * - trial 3, partial
     - as trial 2, drain heads clocked later by two buffers, pin-edge strip
     - -17.3, 45 (response heads)
     - +1.7 (FF)
     - 0.40% / 0.36%
     - one M5 spacing fault: a pin 0.13 um from a VDD strap
   * - trial 4, partial
     - as trial 3, response heads clocked later too, pins clear of both
       straps of a pair
     - +2.3
     - +1.4 (FF)
     - 0.40% / 0.36%
     - port registers 50.4 ps from the mean at SS (limit 55.6); top: no
       router fault, slack, electrical, LVS and clocks pass

Trial 4 is commit ``1ac1261`` (with the top's hold margin of 8 ps at global
route). The lane passed its whole sign-off run there.

After the first whole runs
--------------------------

The cluster's whole run at ``1ac1261`` passed every check but one: the rule
deck found 4,604 markers of M4.W.3 ("M4 vertical width may not be an even
integer multiple of its minimum width") in its sampled windows, all at the
lanes' macro columns::

   FAIL  drc          3 of 4 items passed, 2361 s
           fail rule/M4.W.3: 4604 of 'M4 vertical width may not be an even integer multiple of its
           minimum width' at (287.11, 123.11) in kauai_feo, ... stock blocks have none

The kit's via rule for 0.216 um power straps (``M5_M4widePWR0p864``) covers
the whole height of a macro's 0.096 um M4 stripe, and with no SRAM layout the
pad stands alone, four minimum widths high. The 0.408 um straps had used
another via and placed few of them on the macros. The lane sign-off's DRC
ran on 36 of its 130 windows and met none. Keeping the kit's via out, or
one row of cuts, left the pad as it was. Drawing each SRAM's whole M4 supply
stripes on the lane's supply nets cleared the rule, but the next whole run of
the cluster found 422 markers of M4.S.2 (horizontal M4 spacing of 40 nm):
the stripes' ends came within 24 nm of the router's wires to the macros'
signal pins beside them. Each pad is now widened to 0.528 um along its
stripe instead, at least 0.15 um inside the stripe's ends
(``flow/feo_lane/pdn.tcl``). A scan of the lane's merged GDS for the two
rules' edges (KLayout, the deck's own width and space measures) found 5,032
and 0 with the bare pads, 0 and 416 with whole stripes, and none with the
widened pads.

The same cluster run read 221 ps of slew at SS against 200 on 30 pins of the
scan-enable tree, whose level nets cross the west units; the larger hold
margin had moved cells there. The tree is now built of BUFx12 at a fanout of
8, and the top's design repair at global route keeps a slew margin of 10 ps.

Flat timing of both levels (``make flat-timing``) at ``1ac1261`` read hold
-2.8 ps at FF from ``scan_in[4]`` to an egress stage's scan input. Flat
timing counts the cluster's port budgets from the mean clock arrival over
the lanes' registers as well as the top's, later than the top's own mean,
and the cluster's sign-off had that path at about +5 ps. The top's hold
margin at global route went from 8 to 15 ps (``eefcb6a``), and flat timing
then passed in both modes at both corners.

With those changes (``6f46d79``) the cluster's whole run failed only its
routing check: the router had left 19 M5 shorts against the lower lanes at
their pin edges::

   FAIL  routing      5 of 6 items passed, 1071 s
           fail rules/Short/M5: 19 in .../routing/violations.txt: _04619_ and inst:u_lane4 at 36.492 123.838 um, ...

The lane's abstract had merged its wires up from the pins, which the pin-edge
strip makes 0.6 to 0.9 um long on M5, into blocks from the edge to 0.661 um
over the pins (one from x = 21.6 to 39.1 um). The cluster at ``1ac1261`` had
routed clean against the same abstract, so the faults came with a different
placement of the top. The abstract is now written with its obstructions as
drawn (``-bloat_factor 0``, ``eb9d13e``), and the top routes with no fault.

The run at ``eb9d13e`` then failed electrical again, with 57 scan-enable
pins at up to 232 ps of slew and ``core_rst_n`` meeting logic without a
buffer, and was stopped. The top's design repair had seen the scan-enable
nets held constant by the functional case analysis and left them, which the
lane's flow already avoids by repairing once more with ``scan_en`` and
``test_mode`` free. The top now does the same at global route, and puts a
buffer back behind every input that setup repair left bare (``e3bb835``).

The whole run at ``e3bb835`` passed every check but routing, whose rule
check of one tile ran out of time, and again in a run of the check alone.

The cluster's routing check and the lane's abstract
---------------------------------------------------

The rule check runs the router's checker over the routed cluster in strips,
with the lanes as blocks seen through their abstract. Timed by hand with the
same checker on the cluster's database (four threads, a 2.428 um cell grid
as in the check's first pass), a 20 um square inside a lane had not
finished after 25 minutes, both with the top's M7 to M9 grid and its vias in
place and with them removed; the same square in the lane alone took 6 s, and
a square of the spine 16 s. Inside a lane the cluster holds nothing but the
lane's abstract, whose obstructions had been written as drawn since
``eb9d13e``: 735,000 rectangles, 520,000 of them on M1, against 13,700 in
the merged abstract before it.

The abstract is now written both ways in the SS view's session and joined by
``flow/common/abstract_merge.py`` (``69bc676``): as drawn on M2 to M6 within
2 um of the pin edge, where the merged blocks had reached over the pins,
and merged elsewhere, everything clipped to the lane's outline. It holds
18,476 rectangles. The lane itself did not change (its routed DEF is
identical). The top routed with no fault on the joined abstract, the routing
check alone passed in 592 s, and the whole runs of both levels then passed
(``runs/signoff.rst``).

What is thin
------------

The lane passes with little to spare: setup +2.3 ps at SS on the response
head, hold +1.4 ps at FF, and the drain heads' clock 50.4 ps after the mean
arrival against a limit of 55.6 ps. A change to the lane's logic or flow
moves these by several picoseconds, so each is one draw. The drain and
response heads are held by useful skew and by the top's hold budget, not by
a faster path: their logic is unchanged.
