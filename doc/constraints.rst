Kauai-FEO timing constraints
============================

Kauai-FEO is constrained at two levels, the cluster top ``kauai_feo`` and the lane partition
``feo_lane``, in two modes each. The constraints are SDC in picoseconds and femtofarads. Each level and
mode has its own file, ``constraints/LEVEL_MODE.sdc``, which sources the parts that both modes share from
``constraints/LEVEL_common.sdc``. Paths in the files count from the project's root, where synthesis, the
layout flow and sign-off read them.

Clocks
------

Both clocks enter at ports and are propagated once the tree is built. They are asynchronous to each
other. The paths that cross between them are bounded as listed under Exceptions and are never timed from
one clock to the other.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in ``func``
     - period in ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - ``core_clk``
     - 1,111 ps
     - 10,000 ps
     - 35 ps
     - 8 ps
   * - ``fabric_clk``
     - ``fabric_clk``
     - 2,500 ps
     - 10,000 ps
     - 75 ps
     - 8 ps

The lane has ``core_clk`` alone, with the same periods and uncertainties.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``core_rst_n``, ``fabric_rst_n``
   * - ``func``
     - 0
     - 0
     - asynchronous, bounded
   * - ``shift``
     - 1
     - 1
     - held at 1

Scan enable and test mode are set by case analysis in both modes. The resets are set to 1 in ``shift``
alone, because the tester holds them released while it shifts. The lane sets the same values on its own
``scan_en`` and ``test_mode``, and its ``rst_n`` is an ordinary synchronous input in both modes.

Variation and design rules
--------------------------

Every cell and net delay is derated by 5% early and late (0.95 and 1.05). The four SRAM macros
(``fakeram_256x64``, ``fakeram7_128x64``, ``fakeregfile_128x64``, ``fakeregfile_64x64``) have a typical
view only, so their cell delays are derated by 10% (0.90 and 1.10), set on the library cells.

The slew limit is 200 ps on every net, below the 227 ps that the SRAM pins allow, so that one bound serves
the whole design. The fanout limit is 32. Capacitance is held to the limits of the Liberty files. Sign-off
holds the SDC to the same slew and fanout figures.

Cluster port budgets
--------------------

Port delays count from the mean arrival of the port's clock at its registers (``at_mean_arrival`` from the
sign-off command's ``sdc.tcl``). Before the clock tree is built this is the clock edge itself. The flow must set
``clock_tree_built`` to 1 and read the SDC again between clock tree synthesis and timing repair, so that
the delays take the built tree's mean latency.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` input and output delay (max, min)
     - ``shift``
     - driver
     - load
   * - ``s_axis_*``, ``m_axis_*``
     - ``core_clk``
     - 450 ps, 0
     - 3,000 ps, 0
     - BUFx4
     - 4 fF
   * - ``ahb_*``
     - ``fabric_clk``
     - 1,250 ps, 0
     - 3,000 ps, 0
     - BUFx2 (BUFx4 in ``shift``)
     - 10 fF (4 fF in ``shift``)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``core_clk``
     - 333 ps, 0
     - 3,000 ps, 0
     - BUFx4
     - 4 fF
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``fabric_clk``
     - 750 ps, 0
     - 3,000 ps, 0
     - BUFx4
     - 4 fF
   * - ``core_rst_n``
     - ``core_clk``
     - bounded, see Exceptions
     - constant
     - BUFx4
     -
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - bounded, see Exceptions
     - constant
     - BUFx4
     -
   * - ``scan_en``, ``test_mode``
     - ``core_clk``
     - constant
     - constant (3,000 ps, 0)
     - BUFx4
     -

The stream budget of 450 ps is the abutting NoC router's, and the AHB budget of 1,250 ps is that of the
bridge across the die, both from the block implementation specification (section Targets). The scan ports
carry nothing in ``func``. There they keep the share of the period that they have in ``shift`` (3,000 of
10,000 ps, 30%), which is 333 ps of the core period and 750 ps of the fabric period, so that every endpoint
is timed in both modes. The clock ports get the BUFx4 driver too.

Lane port budget
----------------

Every lane port is registered inside the lane. The lane keeps 15% of the period between a port register
and its pin, and the top gets 85%, because the top carries the wire of up to 150 um of spine in each leg
of the round trip.

.. list-table::
   :header-rows: 1

   * - mode
     - inside the lane
     - input and output delay (max, min)
   * - ``func``
     - 0.15 x 1,111 = 167 ps
     - 0.85 x 1,111 = 944 ps; inputs 0.03 x 1,111 = 33.3 ps, outputs 0
   * - ``shift``
     - 7,000 ps
     - 3,000 ps; inputs 33.3 ps, outputs 0

The budget applies to every port but the clock, against ``core_clk`` at its mean arrival in the lane,
with a BUFx4 driver and 4 fF of load. It is stated in the lane's own sign-off configuration, since the
specification locks no lane ports.

The minimum input delay is the top's hold budget: the top delivers no lane input earlier than 33.3 ps
after the lane's mean clock edge. Every lane input leaves a register in the spine through a buffer, and
the top's sign-off checks hold at the lane pins through the lane's timing views, which carry the lane's
own hold requirement at each pin; flat timing checks the two levels together. With a minimum of zero,
hold repair padded the lane's port paths, which then had no room between setup and hold within the
15% window (``runs/closure.rst``). Every lane register is clocked from the balanced tree. The ready
inputs of the drain and response queues reach only their read slots and occupancy counts (``doc/lane.rst``).

The lane's timing views must be written without the port drivers, because the view writer counts the
clock port's driver into every arc. The drivers are skipped when the Tcl variable ``::writing_views`` is
set before the SDC is read.

Exceptions
----------

Every exception has its reason in a comment beside it in the SDC. None covers a whole clock or port group.

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - reason
   * - case analysis on ``scan_en`` and ``test_mode``
     - both
     - the mode's values
   * - case analysis 1 on ``core_rst_n`` and ``fabric_rst_n``
     - ``shift``
     - the tester holds the resets released while it shifts
   * - ``set_max_delay 1111 -ignore_clock_latency`` from ``core_rst_n`` to the flops of ``u_core_reset``, ``set_false_path -hold`` from the port
     - ``func``
     - asserted asynchronously, released through the core synchronizer
   * - ``set_max_delay 2500 -ignore_clock_latency`` from ``fabric_rst_n`` to the flops of ``u_fabric_reset`` and to ``ahb_hreadyout`` and ``ahb_hresp``, ``set_false_path -hold`` from the port
     - ``func``
     - asserted asynchronously, released through the fabric synchronizer, and forcing the AHB response while it is asserted
   * - ``set_max_delay 1111 -ignore_clock_latency`` and ``set_false_path -hold`` from ``fabric_clk`` to the first stage of ``u_bridge.u_request_sync``
     - both
     - request of the bridge's handshake, synchronized in the core domain
   * - the same from ``core_clk`` to the first stages of ``u_bridge.u_acknowledge_sync`` and ``u_bridge.u_core_ready_sync``
     - both
     - acknowledge and core readiness, synchronized in the fabric domain
   * - the same from ``u_bridge.held_address``, ``held_write`` and ``held_wdata`` to ``core_clk``
     - both
     - request data, held from the request until the acknowledge returns
   * - the same from ``u_bridge.held_rdata`` and ``held_error`` to ``fabric_clk``
     - both
     - response data, held until the next access

The crossing bound is one core period (1,111 ps) in both directions. Held data launches on the same edge as
its handshake signal, which needs two cycles of the receiving clock in the synchronizer before the data is
read, so one core period leaves at least a cycle of margin in either domain. The synchronizer inputs are
bounded alike, to keep the skew between handshake and data small.

In ``func`` the reset bypass of each synchronizer is closed by ``test_mode``. Synthesis builds the bypass
free of hazards, so case analysis does not cut it in the timer. The reset port's paths through it are
therefore not named by any bound and stay untimed, while the paths into the synchronizer's flops, which
act on assertion, are bounded.
