Kauai-FEO integration notes
===========================

The cluster ``kauai_feo`` is handed over as a hardened block: its GDS, its abstract and timing views,
its netlist and parasitics, and its constraints. The eight lanes inside it are hardened once
(``feo_lane``) and placed as copies, so the cluster's netlist instantiates ``feo_lane`` eight times and
the lane's own views come with it. The ports and their behaviour are specified in :doc:`interface`.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - cluster
     - lane
   * - GDS
     - ``build/kauai_feo/final/kauai_feo.gds``
     - ``build/feo_lane/final/feo_lane.gds``
   * - abstract (LEF)
     - ``build/kauai_feo/views/kauai_feo.lef``
     - ``build/feo_lane/views/feo_lane.lef``
   * - timing views, SS, TT and FF
     - ``build/kauai_feo/views/kauai_feo_{SS,TT,FF}.lib``
     - ``build/feo_lane/views/feo_lane_{SS,TT,FF}.lib``
   * - netlist
     - ``build/kauai_feo/final/kauai_feo.v``
     - ``build/feo_lane/final/feo_lane.v``
   * - parasitics
     - ``build/kauai_feo/9_route.spef``
     - ``build/feo_lane/9_route.spef``
   * - constraints
     - ``constraints/kauai_feo_func.sdc``, ``constraints/kauai_feo_shift.sdc``
     - ``constraints/feo_lane_func.sdc``, ``constraints/feo_lane_shift.sdc``

``make layout`` builds all of them. Each timing view is written in a session with that corner alone,
from the SDC without its driving cells. The SRAM macros (``fakeram_256x64``, ``fakeram7_128x64``,
``fakeregfile_128x64``, ``fakeregfile_64x64``) have no layout in the kit, so the GDS holds an empty cell
for each, and their Liberty views are typical only: every figure that passes through an SRAM is an
estimate until the real memories replace them. The parasitics are the router's own extraction; sign-off
extracts afresh.

Physical
--------

The die is 376.758 x 343.980 um. Every signal port is on the west edge, beside the spine, on M4. The
cluster routes signals on M2 to M7 and carries its supply on M8 and M9 straps (1.6 um wide, pitches of
12 and 8 um). It expects VDD and VSS bumps of 16 um on a 40 um grid over the die, alternating by net,
which sign-off's IR run feeds as its sources. Nothing above M9 is used.

Clocks and budgets
------------------

``core_clk`` (1.111 ns) and ``fabric_clk`` (2.5 ns) are asynchronous. In shift mode both run at 10 ns.
Port budgets count from the mean clock arrival at the cluster's registers, as sign-off defines them, so
the parent must deliver its clocks with the cluster's insertion delay in mind (whole sign-off at ``3d23c06``):

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival at the registers, SS
     - TT
     - FF
   * - ``core_clk``
     - 430.5 ps
     - 322.0 ps
     - 260.0 ps
   * - ``fabric_clk``
     - 97.4 ps
     - 72.5 ps
     - 58.5 ps

.. list-table::
   :header-rows: 1

   * - ports
     - input and output delay outside the cluster, func (max, min)
     - shift
   * - ``s_axis_*``, ``m_axis_*``
     - 450 ps, 0
     - 3,000 ps, 0
   * - ``ahb_*``
     - 1,250 ps, 0
     - 3,000 ps, 0
   * - ``scan_in``, ``scan_out`` (func budget for the paths that functional mode times)
     - 333 ps (core chains), 750 ps (fabric chain), 0
     - 3,000 ps, 0

Inside the cluster each lane's ports have their own budget, which the top meets and flat timing checks
(:doc:`constraints`).

Resets and test
---------------

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released through synchronizers
inside the cluster (see :doc:`interface`). ``scan_en`` and ``test_mode`` must be held low in functional
operation. In shift mode, 16 core chains of 2,420 to 2,438 flops shift on ``core_clk`` and one fabric
chain of 104 flops on ``fabric_clk``. Some chains invert, because the kit's scan flop has only an
inverted output; ``build/kauai_feo/scan_chains.txt`` and the lane's chain file give the order and
``scripts/scan_shift.py`` the polarity.

Power
-----

Sign-off's power for the bench's workload is 390.6 mW for the cluster and 48.2 mW for a lane (TT,
with the SRAMs at the estimates of the limits files). The static IR drop is 0.39% at the cluster and
0.40% in a lane (``runs/signoff.rst``, at ``3d23c06`` and ``6f46d79``).
