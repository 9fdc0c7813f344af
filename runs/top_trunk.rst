Core clock trunk at the top
===========================

Until ``1ac1261`` the top's clock-tree stage handed the whole of ``core_clk`` to the tree builder. It
built one tree from the port, took the lanes' clock pins as sinks with the insertion delay of their
timing views, and so chose for itself when the lanes were clocked. Its report gave a latency of 218 to
471 ps and a skew of 253 ps with the lane pins counted. The plan asks for a balanced trunk along the
spine instead, at double width and spacing, which clocks the lane pins earlier than the top's registers
by the lanes' own insertion delay. The trunk as built is described under Cluster top in
``doc/floorplan.rst``. The runs below were made on branch ``top-trunk`` from ``1ac1261``, with the
lanes as built there, and every figure is sign-off's (``--only slack,clocks,electrical,routing``)
unless a line says otherwise.

Cause and fix
-------------

A trunk that ends in one tap for each column left the registers behind the clock gates about 100 ps
after the plain registers (router's estimate at SS). With ``-clk_nets`` the tree builder balances each
listed net on its own and counts neither the gate nor the tree behind it. The gates were therefore
given a tap of their own and the plain registers a tap four buffers later, which evened the two groups
on average (``47369e0``).

The trees behind the 62 gates still differ among themselves, by 65 to 132 ps from the gate's clock pin
to its registers at SS, so the gated registers spread over about 65 ps, and sign-off read a skew of
82.5 ps and a hold miss of 3.0 ps at FF on a port path into an egress register. ``b31f385`` measures
the mean arrival at each gate's registers after the build and puts trunk buffers ahead of every gate
whose registers lead the latest one, a buffer (33.8 ps at SS) for each buffer delay of lead. 53 gates
and taps took buffers. The registers then lie within 34 ps of each other at SS, as close as the tree
builder's own tree (40.2 ps), but the lockup latches, timed on the falling edge, come 40 ps after
them.

Runs
----

.. list-table::
   :header-rows: 1

   * - run (``--out``)
     - layout
     - mean arrival SS / FF (ps)
     - skew SS / FF (ps)
     - port skew SS (ps)
     - setup
     - hold SS / TT / FF (ps)
     - electrical
     - routing
   * - ``trunk0``
     - ``1ac1261``, tree builder alone
     - 402.4 / 237.2
     - 40.2 / 18.7
     - 14.8
     - met
     - +17.6 / +13.7 / +5.0
     - pass (178 ps worst slew)
     - pass
   * - ``trunk2``
     - ``47369e0``, trunk and two taps a column
     - 410.6 / 244.7
     - 82.5 / 40.5
     - 30.7
     - met
     - +15.9 / +3.9 / -3.0
     - pass
     - 17 shorts on M5
   * - ``trunk3``
     - ``b31f385``, gates evened out
     - 431.2 / 257.7
     - 75.8 / 32.7
     - 19.1
     - met
     - +12.2 / +13.6 / +4.7
     - 18 pins over
     - pass

Skew here is the spread of the clock arrivals at the top's registers and latches. A run ``trunk1``
on the layout of ``trunk2`` is left out, because its trunk nets had the names of their buffers and
sign-off read no parasitics on 28 of them. They now end in ``_net``.

At ``b31f385`` the lane clock pins are reached at 229 to 235 ps at SS and 142 to 146 ps at FF (the
router's timer on sign-off's parasitics). Flat timing of both levels (``make flat-timing``) puts the
lanes' registers at a mean of 422 to 426 ps at SS against 455.5 ps for the top's, and 255 to 258 ps
at FF against 269.9 ps, so the two levels are clocked within 35 ps of each other.

What failed or was not checked
------------------------------

The electrical check fails at ``b31f385``. At SS, 18 pins of the scan-enable tree in the west units
reach 210.3 ps of slew against the limit of 200 ps, which the router's estimate did not show::

    slew/func/SS fail 18 pins over; worst scan_enable_0_192/A 0.2103 ns (at most 0.2)

The net behind them (``scan_enable_0_193_net``) spans 50 um across the centre line near the port,
where the trunk starts. It reached 178 ps at ``1ac1261``. At ``47369e0`` it passed, but the router left
17 shorts on M5 against the lower lanes' pin edge. So neither commit matches the baseline.

Flat timing fails hold at FF in the functional mode by 4.9 ps (TNS 7.5 ps), on two port paths:
``scan_in[3]`` into ``u_egress.g_column[0].u_stage.out_data[99]`` (-4.9 ps) and ``m_axis_tready`` into
``u_egress.drain_done`` (-2.6 ps). Flat, the register nearest the mean arrival is a lane register
(``u_lane3/u_seq.feedback[0][21]``), and the lanes' registers come 12 to 15 ps before the top's at FF,
so the port budgets start earlier than in the top's own sign-off, which holds +4.7 ps on the first of
these paths. Every path across the lane boundary holds at least 10.8 ps. Flat timing was not run on
``1ac1261`` for comparison.

The router writes every wire of the double-width rule as taper on ASAP7, whose cuts must be as wide
as the metal, so the trunk is routed at the layers' own width and spacing (1,007 um of wire)::

    [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width and are written
    as taper, without the rule's spacing, ...

The router's own reports time both corners in one session and do not agree with sign-off at FF. At
``b31f385`` the route stage read hold -16.2 ps at FF where sign-off read +4.7 ps.

DRC, LVS and the other sign-off checks were not run on these layouts.

Outcome of the first trial
--------------------------

The trunk was not taken into the design: at both commits it failed a check
that the tree builder's tree passes. The cluster keeps the tree builder's
tree, whose lanes meet the top's registers within the budgets that sign-off
and flat timing check (``runs/signoff.rst``). A trunk that keeps the scan
enable's slew and the port paths' hold at FF is still open.

Second trial, on the closed cluster
-----------------------------------

Both trunk commits were applied again on top of ``8217dc4``, whose cluster had passed the whole
sign-off with the tree builder's tree. That cluster already repairs the scan-enable tree with the
mode ports free and puts port buffers back after repair (``e3bb835``), and routes on the joined lane
abstract (``69bc676``). Each run below was a fresh layout of the top on the same lane, checked by
sign-off's ``--only slack,clocks,electrical`` (with ``routing`` for the first) and by ``make checks``.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - mean arrival SS / FF (ps)
     - hold SS / TT / FF (ps)
     - electrical, routing
     - flat hold, func FF
     - lanes' registers from the top's, SS
     - top skew, SS (own check)
   * - ``t2``
     - trunk as at ``b31f385``
     - 437.1 / 260.7
     - +17.8 / +17.0 / +11.7
     - pass, pass
     - -0.8 ps
     - -42.2 ps
     - 38.0 ps
   * - ``t2b``
     - lane pins one buffer below the column nets (``636474e``)
     - 430.5 / 260.0
     - +34.2 / +23.9 / +12.5
     - pass
     - met
     - -10.0 ps
     - 31.8 ps

In ``t2`` flat hold at FF failed on two stream inputs::

    Startpoint: s_axis_tdata[38] (input port clocked by core_clk)
    Endpoint: u_ingress.beats_left[6]$_SDFF_PP0_
             -0.8   slack (VIOLATED)

Flat timing counts the input budgets from the mean arrival over both levels, which the lanes'
registers dominate, so lanes clocked 42 ps early moved every top input 42 ps earlier than in the
top's own sign-off. With one trunk buffer ahead of the lane pins the lanes' registers stand within
10 ps of the top's, as the plan asks, and flat timing is met in every mode and corner. The slew that
failed the first trial stayed within the limit in both runs, since the scan-enable tree is now
repaired separately.

The router's own report at the route stage reads hold -5.2 ps at SS and -17.3 ps at FF on ``t2b``,
with both corners in one session, where sign-off reads +34.2 and +12.5 ps and flat timing is met.

Outcome of the second trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk of ``t2b`` was taken into the design at ``636474e``. A layout made from scratch at
``4c5b944`` (documents only since ``636474e``) had another top, because its top was synthesized
before the lane's slow view existed, around a black box. Commit ``3d23c06`` makes the top's
synthesis wait for the view, and the layout made from scratch there is the same as ``t2b``'s. The
whole sign-off runs of both builds are in ``runs/signoff.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - hold SS / TT / FF (ps)
     - flat timing
     - lanes' registers from the top's, SS
     - top skew, SS (own check)
     - top SLVT share
   * - ``t2b``, and ``3d23c06`` whole sign-off
     - +34.2 / +23.9 / +12.5
     - met, +18.1 ps at worst across the lane boundary
     - -10.0 ps
     - 31.8 ps
     - 2.5%
   * - ``4c5b944``, top synthesized around a black box
     - +32.3 / +20.0 / +9.2
     - met, +16.9 ps at worst across the lane boundary
     - -3.1 ps
     - 24.1 ps
     - 7.0%
