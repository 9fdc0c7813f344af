Lane port queues at the mean clock
==================================

At ``3d23c06`` the lane met its port window only because the 169 head
registers of the drain and response queues were clocked about 50 ps after
the lane's mean arrival. ``drn_ready`` and ``brsp_ready`` selected the
head's multiplexer on every data bit, 134 and 35 flops in all, through a
buffer tree. The lane clock skew was 63.7 ps against the project's bound of
55.6 ps, and the lane passed with setup +4.1 ps at SS and hold +1.4 ps at
FF.

Changes
-------

Each change was laid out from committed files into an empty lane build and
timed one corner a session on sign-off's extraction (``final_CORNER``
reports of the layout flow), which agree with sign-off (``runs/correlation.rst``).

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - worst setup at SS, and where
   * - ``246e079``
     - two-slot output buffer in the queues (slices of 16 bits), late clock
       group removed (``71f35a5``)
     - -6.7 ps, ``breq_valid`` to ``u_bank.breq_ready`` (the only failing
       end; the ECO stage resized four cells and did not mend it)
   * - ``a8d04fa``
     - ``breq_ready``'s next value as a choice by ``breq_valid`` in the RTL
     - -9.7 ps on the same path: synthesis rebuilt the same four gates
   * - ``54f4aff``
     - synthesis times ports with a clock latency of zero
     - -3.7 ps, ``drn_ready`` to the read slot copies (21 flops behind a
       second buffer); ``breq_valid`` to ``breq_ready`` now +6.3 ps
   * - ``2b4859f``
     - read slot copies for slices of up to 20 bits (17 flops)
     - +7.8 ps; sign-off then failed ``electrical``: 161 outputs met the
       slot multiplexers with no port buffer
   * - ``206597d``
     - a buffer at every output that logic drives
     - +2.3 ps, ``drn_ready`` to a read slot copy; whole sign-off passes

Synthesis had counted the clock tree's depth against the outputs and in
favour of the inputs, although the port budgets count from a register at
the tree's mean arrival. It read the outputs 107 ps short, relaxed the whole
clock and left the input cones deep. With a latency of zero its estimate
misses by 25 ps instead. The breq change stays: it does no harm, and
synthesis now keeps the choice near the register.

Result
------

Before: whole sign-off at ``3d23c06`` (``runs/signoff.rst``). After: whole
sign-off of the lane built at ``206597d`` (29 checks pass), and ``make
lane-clocks`` on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - ``3d23c06``
     - ``206597d``
   * - setup at SS / TT / FF (ps)
     - +4.1 / +39.0 / +58.0
     - +2.3 / +40.3 / +59.6
   * - hold at SS / TT / FF (ps)
     - +16.0 / +7.8 / +1.4
     - +13.4 / +11.0 / +6.4
   * - output setup at SS (ps)
     - (within the setup figure)
     - +18.0
   * - flops behind ``drn_ready`` / ``brsp_ready``
     - 134 / 35
     - 17 / 6
   * - port registers from the mean arrival at SS (sign-off, 727 registers)
     - 50.4 ps
     - 10.1 ps
   * - lane clock skew at SS (sign-off's figure)
     - 63.7 ps (own check)
     - 24.8 ps
   * - placed cells, cell area
     - 21,332, 3,420.8 um2
     - 22,095, 3,489.0 um2
   * - routed utilization
     - 55.9%
     - 56.5%

Lines of the run at ``206597d``::

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   port_skew/func/SS/core_clk | 0.01008 ns (at most 0.05555) ... 0 of 727 port registers over
   setup/func/SS | 0.002286 ns (at least 0), drn_ready to u_bank.u_drain.g_head.read_slot_1[0]$_DFFE_PP_/D
   hold/func/FF | 0.006357 ns (at least 0), u_gather.xreq_addend[8]$_DFFE_PP_/QN to u_gather.xreq_addend[5]$_DFFE_PP_/SI
   SIGNOFF PASS feo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS stays thin (+2.3 ps) on ``drn_ready``, whose 17 loads sit
along the drain's 129 data pins; the slices of 20 bits gave +7.8 ps on the
layout before the output buffers, which moved the cells around them. The
routed utilization is 0.5 points over the 56% that the outline was sized
for, by the output buffers. Nothing is clocked late on purpose: every lane
register hangs on the balanced tree.
