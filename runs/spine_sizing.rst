Spine sizing
============

Release 1.0 has a spine of 96 um. It was sized from the first global routes (494% at the worst gcell
at 48 um, 458% at 64 um), taken while every drain stage stood at the west end and the crossbar was
fenced into 27 um at the centre (``runs/layout_first_pass.rst``). Both causes were removed later in
that pass, and the spine was not sized again. The runs below size it from the routing demand of
release 1.0's layout and from trial layouts of the top. The lane is not laid out again.

Demand on release 1.0's layout
------------------------------

``scripts/spine_demand.py`` counts the routed nets across vertical cuts of the spine in the final
DEF of ``7985bc8`` and sets them against the tracks of M2, M4 and M6 across the spine at each
height, after the rails and straps, the trunk and the 1 um keep-outs, less the share that global
routing holds back (M2 30%, M4 and M6 10%). M7 carries no horizontal wire in the spine.

.. code-block:: text

   cut (x, um)                    M2 seg/cap        M4 seg/cap        M6 seg/cap       nets/cap, 48 um
   west units, east edge   6.966  892/715.6 = 1.25  1003/846.3 = 1.19  203/563.1 = 0.36  2024/2125.1 = 0.95
   column 1 pins, east   172.953  498/715.6 = 0.70   641/846.3 = 0.76  441/560.4 = 0.79  1459/2122.4 = 0.69
   die centre            188.379  395/715.6 = 0.55   678/846.3 = 0.80  443/560.4 = 0.79  1469/2122.4 = 0.69
   column 2 pins, west   212.268  452/715.6 = 0.63   736/846.3 = 0.87  342/563.1 = 0.61  1314/2125.1 = 0.62

The cuts along the crossbar fit 48 um at about 0.7 of the capacity. The cut that bounds the spine is
the east edge of the west units, which the placement region packed into a column 7 um wide: 1,961
nets cross it, most of them short (607 of 892 M2 segments under 2 um). The lane pin stretches use
0.21 to 0.32 of the M3 and M5 tracks across them and bound nothing.

Trials at 48 um
---------------

Each trial is the top from floorplan to global route on the lane of release 1.0, with one lockup
latch between lanes. Overflow is the router's count of tracks over the adjusted capacity after
repair, which it reports with free tracks left at every such edge.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow (tracks)
     - where
     - setup, hold at SS (ps)
   * - s48
     - spine 48 um, ports every second M4 track
     - floorplan fails
     - 131 ports in 118 slots south of the clock
     -
   * - s48
     - ports on every M4 track
     - 703
     - one gcell column at x 13.1 um, the region's east edge
     - +109.9, +21.2
   * - d18, d25, d50
     - west region at 18%, 25%, 50% density (x to 27.7, 19.9, 10.0 um)
     - 825, 519, 615
     - the region's east edge each time
     - +99.0, +78.4, +93.7
   * - c1
     - no west region
     - 41
     - over the crossbar, one track at each edge
     - +99.8, +17.5
   * - f1
     - c1, crossbar cells padded by one site each side
     - 24
     - over the crossbar
     - +116.9, +14.3
   * - f2
     - c1, M2 held back 30% instead of 40%
     - 5
     - over the crossbar
     - +82.6, +17.9
   * - g12
     - f1 and f2 together
     - 8
     - over the crossbar
     - +30.0, +15.2
   * - h49
     - c1 at 49.14 um
     - 25
     - over the crossbar
     - +40.8, +23.3
   * - i50
     - f2, the first global route held to 50 rounds (no early end)
     - 5
     - the same edges: the first route had stopped at 16 tracks after 7 rounds either way
     - +82.6, +17.9
   * - j1
     - f2, global placement holds a 6 um band along each lane row's pin edge to 50% density
     - 0
     -
     - +58.0, +15.6
   * - j2
     - f2, the bands 3 um high at 35%
     - 0
     -
     - +119.9, +15.5

The region's edge was a wall at every density tried, so the region went. Without it the ingress and
the AHB units stay by their ports and the register block spreads towards the lanes it feeds. Density
of global placement was tried too (35% to 75%) and moved the overflow between 12 and 834 tracks with
no trend, so it stays at 45%. The crossbar holds 5.3 pins/um2 against 1.3 in the rest of the spine;
padding it lowered the overflow, but less than freeing M2 did, and the two together gave no more, so
only the M2 change was kept (``877f423``). The top's cells fill about a fifth of the spine, so pin
access needs less of M2 there than in the lane.

f2's 5 edges lay over the crossbar's requester and bank units, and its tightest area (110% of what
detailed routing can fill) at the upper lane row's pin edge, x 153 um, where the top's wires turn
into the lane pins. Running the router's first pass to all 50 rounds (i50) changed nothing. Keeping
global placement's density low in a band along each pin edge (j1, j2) cleared the overflow; j2 kept
more setup margin and was taken (``dadb060``: ``spine_edge_band`` 3 um, ``spine_edge_density`` 35%).
The bands are removed before legalization, since taps and row ends stand in them.

j1 and j2 were routed to the end: 0 violations each, and final timing on the flow's extraction, one
corner a session, of setup +84.6 ps (j1) and +138.0 / +280.7 / +347.0 ps (j2, SS / TT / FF), hold
+23.8 ps (j1, SS) and +17.6 / +15.0 / +4.3 ps (j2). j2 at 8 threads (k2, from the working tree of
``dadb060``) gave the same final DEF, byte for byte, as at 6.

The build of ``dadb060`` (j2's change, from an empty build folder) passed the cluster's whole sign-off
but for ``record`` (still 1.0's figures), and after ``--record`` passed it whole. Its worst setup path
at SS in sign-off was a real one, ``u_regs.lane_element_done_q[3]`` to ``u_regs.elements[31]``,
+138.0 ps. Its own checks failed flat timing: hold at FF in func, -2.7 ps (TNS -8.7 ps), from the
stream input ``s_axis_tdata[1]`` to ``u_ingress.g_slot[1].data[1]``. Its clock report gave the top's
registers a mean arrival of 494.7 ps at SS and the lanes' 460.9 to 464.1 ps, 33.8 ps before the top's;
release 1.0 had 446.0 ps for the top's registers and the lanes 19.8 ps after them. The cause is the
padding of the top's clock gates and taps: each is padded up to the latest gate's mean arrival, and
that target rose from 458.0 to 494.1 ps, set now by the gate of the drain stage's spare slot in
column 2, the only gate not padded. Flat timing counts the port budgets from the mean arrival over
every register, the lanes' included, so early lanes make the inputs' data early at the top's flops.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow (tracks)
     - final setup, SS / TT / FF (ps)
     - final hold, SS / TT / FF (ps)
     - flat timing, func
   * - k2 (``dadb060``)
     - j2's bands, one buffer ahead of the lane pins
     - 0
     - +138.0 / +280.7 / +347.0
     - +17.6 / +15.0 / +4.3
     - hold at FF -2.7 ps
   * - l2
     - k2 with two buffers ahead of the lane pins (``trunk_lane_stages`` 2)
     - 0
     - +57.1 / +249.1 / +343.0
     - +23.7 / +19.9 / +12.6
     - met at SS, TT and FF

l2's worst setup path at SS is the stream input ``s_axis_tdata[40]`` to ``u_ingress.record_error``: with
the lanes later, the mean arrival that the port budgets count from is later too. l2 was taken
(``1bf81a2``); its layout is release 1.1's (Before and after, below).

c1 and f2 were routed to the end. Both routed with 0 violations, and the ECO stage found nothing to
mend. f2 on its final extraction, one corner a session: setup +103.5 / +272.6 / +341.1 ps and hold
+28.7 / +20.7 / +7.9 ps at SS / TT / FF.

Demand on the 48 um layout (f2):

.. code-block:: text

   cut (x, um)                    M2 seg/cap        M4 seg/cap        M6 seg/cap        nets/cap
   column 1 pins, east   172.953  442/715.5 = 0.62  529/846.2 = 0.63  432/560.5 = 0.77  1191/2122.2 = 0.56
   die centre            188.379  335/715.5 = 0.47  573/846.2 = 0.68  362/563.2 = 0.64  1240/2124.9 = 0.58
   column 2 pins, west   212.268  353/715.5 = 0.49  518/846.2 = 0.61  364/563.2 = 0.65  1194/2124.9 = 0.56

Before and after
----------------

Release 1.0 against release 1.1 (``make signoff`` at ``ff91d70``, the layout of ``1bf81a2``), from the
whole sign-off runs and ``make targets`` of each, unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``7985bc8``)
     - release 1.1 (``ff91d70``)
   * - spine, die
     - 96 um; 376.758 x 343.980 um, 129,597 um2
     - 48 um; 376.758 x 295.920 um, 111,490 um2
   * - top cells placed, cell area
     - 26,612; 3,714.5 um2
     - 25,198; 3,607.9 um2
   * - overflow after repair (tracks)
     - 0
     - 0
   * - routing violations
     - 0
     - 0
   * - setup WNS, TNS at SS (sign-off)
     - 0.0 ps on the borrowing lockup latches, TNS 0
     - +57.1 ps on a real path (``s_axis_tdata[40]`` to ``u_ingress.record_error``), TNS 0
   * - hold WNS at SS / TT / FF (sign-off)
     - +34.6 / +23.1 / +8.3 ps
     - +23.7 / +19.9 / +12.6 ps
   * - flat timing, both levels, func and shift, SS / TT / FF
     - met
     - met
   * - static IR drop (sign-off; floorplan run at ``6_place``, VSS)
     - 0.39%; 1.070%
     - 0.39%; 1.354%
   * - power, workload at TT
     - 394.0 mW
     - 394.3 mW
   * - clock skew between the top's registers; lanes' registers against the top's
     - 28.6 ps; 19.8 ps after
     - 29.8 ps; 10.2 ps before
   * - SLVT share, top / cluster
     - 1.8% / 19.5%
     - 3.1% / 19.8%
   * - wire
     - 538,920 um
     - 423,457 um

Below 48 um no step was tried: 48 um is the plan's aim, and it closes with no overflow, no routing
fault, and setup and hold met at SS, TT and FF in both modes.
