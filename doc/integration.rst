Kauai-FEO integration notes
===========================

The cluster ``kauai_feo`` is handed over as a hardened block of 376.758 x 295.920 um. It contains eight
copies of one hardened lane, ``feo_lane``, in two rows of four on either side of a 48 um spine, and its
netlist instantiates ``feo_lane`` eight times, so the lane's own views come with the cluster's. The ports
and their behaviour are specified in the Kauai-FEO interface specification.

Figures in the tables below come from ``make signoff`` at commit ``8369f9a``, release 1.6 (the whole
sign-off runs of both levels, ``make flat-timing``, ``make targets`` and ``make scan-shift`` on the
same build from an empty folder), as recorded in Sign-off runs, section Commit ``8369f9a``, and the
hand-off checks ran on the same build. Release 1.0's block was 376.758 x 343.980 um, with a 96 um spine. The tables marked as generated are written by
``scripts/integration_tables.py`` from the views, the routed DEF and each level's ``report.json``. After
the final whole sign-off runs and ``make flat-timing`` they are refreshed with::

   python3 scripts/integration_tables.py --commit COMMIT

Hand-off files
--------------

``make handoff`` builds the final database of both levels and writes the files below into
``build/handoff/feo_lane/`` and ``build/handoff/kauai_feo/``. Nothing of it is committed. Each folder
holds a ``manifest.txt`` with the commit that built the layout and a hash of every file. No manifest is
written when a stage was built from flow files other than those of that commit (``HANDOFF_COMMIT``, by
default ``HEAD``).

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written from
   * - ``LEVEL.gds``
     - layout, the SRAM macros as empty cells
     - ``build/LEVEL/final/LEVEL.gds``
   * - ``LEVEL.lef``
     - abstract
     - ``build/LEVEL/views/LEVEL.lef``
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views, one corner each
     - ``build/LEVEL/views/``
   * - ``LEVEL.v``
     - routed netlist
     - ``build/LEVEL/final/LEVEL.v``
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of the final layout
     - ``build/LEVEL/final/``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, port delays resolved against the final layout
     - ``constraints/LEVEL_MODE.sdc`` on the final DEF and parasitics
   * - ``feo_lane_ports.csv``
     - the lane's port budgets as the top must meet them
     - the lane's sign-off configuration and the two SDC files above

The constraints are written by the router from the final DEF with all three corners loaded. Each port
delay then names its reference register (``-reference_pin``), so the files need neither the project's
other constraint files nor the sign-off command's helper. The reference pins lie inside the level, so
the files apply with the netlist, not with the abstract and timing views alone.

Each timing view is written in a session with that corner alone, from the SDC without its driving
cells, because the view writer counts the clock port's driver into every arc.

Both abstracts join two forms that the writer gives: obstructions merged and bloated everywhere, and as
drawn within 2 um of the pin edge, the lane's on M2 to M6 along its south edge, the cluster's on M2 to
M7 along its west edge. In the cluster's strip the drawn shapes that touch a pin on its layer are the
pin's own wire, and are written into the pin's PORT rather than as obstructions (575 shapes on 390 pins,
supplies included). Release 1.0's cluster abstract was the merged form alone, whose M4 obstructions
covered all 388 port shapes; the merged form is still written beside the joined one as
``build/kauai_feo/views/kauai_feo.merged.lef``. ``make abstract-join-fails`` shows the join refusing a wire that
touches two pins.

Neither abstract is clipped to its outline. The lanes' first and last rows put their rails and the via
stacks on them past the lane's outline, by 9 nm on M1 and M2 and by up to 17 nm on M3 to M5, and the
cluster's south row of lanes puts them past the cluster's south edge. The cluster's abstract has
obstructions there, below its south edge by up to 17 nm: 4 on M1, 74 on M2, 136 on M3, 189 on M4, 136
on M5 and 1 on M9. A parent's floorplan must leave that room below the block, and its router keeps its
spacing from those obstructions as from any other. ``make abstract-true`` checks that every M1 to M9
shape of each level's GDS lies under its abstract's obstructions or pins, past the outline too, and
``make abstract-true-fails`` shows it failing an abstract clipped to the outline.

How the abstracts were checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-load`` checks pin access on each level (``scripts/handoff_access.tcl``). In a fresh
router session a parent 5.76 um larger than the block on every side (a whole number of every routing
layer's pitch, so that the block stays on the kit's tracks) holds one instance of the abstract, with one
port on the parent's nearest edge for every signal and clock pin, on the pin's layer. The router's pin
access must find an access point on every such pin, and the parent, routed on M2 to M7, must have no
violation. Both pass on the hand-off of ``8369f9a`` (router at 4 threads):

.. list-table::
   :header-rows: 1

   * - abstract
     - pins with access points
     - access points
     - parent route
   * - lane
     - 512 of 512
     - 1,734
     - 512 nets, 0 violations
   * - cluster
     - 388 of 388
     - 3,862
     - 388 nets, 0 violations
   * - cluster, merged form of release 1.6's layout (``make handoff-access-fails``)
     - 388 of 388
     - 1,372
     - 388 nets, 322 violations, mostly shorts on M3 and M4 and end-of-line keep-outs on M4 at the pins on
       the west edge (release 1.5's layout: 1; 1.4's: 1; 1.3's: 14)
   * - cluster, release 1.0 (merged form, on ``7985bc8``)
     - 388 of 388
     - 1,353
     - 388 nets, 62 violations: shorts and spacing against the obstructions at the pins

Pin access alone does not show the fault of release 1.0's abstract: it finds a planar access point on
every pin from outside the edge, where the obstruction lies over the pin. The routed parent does, so
both are judged, and ``make handoff-access-fails`` must see the release 1.0 form fail.

The fault depends on the router. The same script run once in OpenROAD (``openroad -threads 2``, outside
``make``; its pin count is not read there, since OpenROAD returns the access points in another form)
routed the parent with no violation on either form of the cluster's abstract: OpenROAD's router lets a
wire of the pin's net overlap an obstruction over the pin, and the project's router does not. The joined
abstract passes with both.

What a parent may route over
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-load`` also writes, in ``build/handoff/LEVEL/cover.txt``, the share of each layer that
the abstract obstructs (``scripts/abstract_cover.py``, on a 0.1 um raster). On the hand-off of
``8369f9a``:

.. list-table::
   :header-rows: 1

   * - level
     - obstructed, M1 to M6
     - M7
     - M8
     - M9
     - a parent
   * - lane
     - 97.2, 96.9, 85.1, 83.1, 65.5, 53.5%
     - free
     - free
     - free
     - reaches the pins on M3 and M5 from the south edge (in the lane's own coordinates); may route over
       the lane on M7 to M9, as the cluster does on M7; joins the supplies on the M6 straps
   * - cluster
     - 95.8, 96.3, 90.6, 94.3, 91.6, 92.9%
     - 25.3%
     - 99.0%
     - 99.2%
     - reaches the pins on M4 from the west edge only; treats the outline as a keep-out on M1 to M8
       (the free parts of M7 and M8 lie between the cluster's own wires and straps); joins the
       supplies on the M9 straps, which are the cluster's supply pins

A keep-out ring is not needed for the pins: the parent's wire meets each pin at the edge, on its layer.

``make handoff-load`` also opens each folder in a fresh router session, as an integrator would: the abstract
with the kit's technology LEF, each Liberty file on its own corner, the netlist linked against the kit
and the lane's views, each corner's parasitics, and each mode's constraints. It prints one line a view
and fails when any view does not load. A driver whose net reaches nothing (an unused adder output) has
no parasitics and is not counted. ``make handoff-load-fails`` gives it the lane's views with the typical
Liberty cut off halfway and must see that view alone fail.

Lane
----

Outline and pins
~~~~~~~~~~~~~~~~

The lane is 90.342 x 123.930 um. Every signal pin is on the south edge in the lane's own coordinates,
which faces the spine, on M3 and M5, and the clock pin is on M5 near the centre of the edge. The
supplies are M6 straps across the lane (0.576 um wide, 5.4 um pitch), which the abstract also shows on
M1 and M2 at its rails. Positions are pin centres measured from the lane's lower left corner.

.. include:: tables/lane_pins.inc

Placement in the cluster
~~~~~~~~~~~~~~~~~~~~~~~~

The lanes stand on a pitch of 95.472 um (the lane width, a 5 um channel, rounded to the 0.144 um track
grid). The upper row is placed as drawn and the lower row mirrored about the x axis, so both pin edges
face the spine.

.. include:: tables/lane_instances.inc

.. list-table:: Blockages and keep-outs around each lane
   :header-rows: 1

   * - item
     - extent
     - purpose
   * - routing obstruction, M1 to M6
     - the lane's outline less a 0.6 um strip along its pin edge
     - the top routes over the lanes on M7 alone and reaches the pins through the strip
   * - row keep-out
     - 1.0 um around each lane
     - no rows and no cells beside a lane
   * - hard placement blockage
     - both lane rows with their channels (y 0 to 123.930 um and 171.930 to 295.920 um)
     - the top's cells are placed in the spine alone
   * - lane's own strip, M4 and M6
     - 0.6 um along the pin edge, kept free of lane signals
     - room for the top's wires to the pins

Port budgets
~~~~~~~~~~~~

Every lane port is registered inside the lane. Delays count from the lane's mean clock arrival at its
registers. The lane keeps 15% of the ``func`` period between a port register and its pin, and the top
gets 85%. The minimum input delay is the top's hold budget, which the lane counts on: the top delivers
no lane input earlier than 33.3 ps after the lane's mean clock edge. Every lane register is on the
lane's balanced tree, the port registers within 10.1 ps of the mean at SS. Each budget applies with a BUFx4
driver and 4 fF of load. ``feo_lane_ports.csv`` lists them by port.

.. list-table:: Lane port budgets, ``core_clk``
   :header-rows: 1

   * - mode
     - period
     - input, min (top's hold budget)
     - input, max
     - output, min
     - output, max
   * - ``func``
     - 1,111 ps
     - 33.3 ps (3%)
     - 944.4 ps (85%)
     - 0
     - 944.4 ps (85%)
   * - ``shift``
     - 10,000 ps
     - 33.3 ps
     - 3,000 ps
     - 0
     - 3,000 ps

The top meets these budgets in the cluster's sign-off through the lanes' timing views, and flat timing
checks both levels together (Timing across the lane boundary, below).

Cluster
-------

Pins
~~~~

Every cluster port is on the west die edge beside the spine (y 123.930 to 171.930 um), on M4, which
carries no straps. ``core_clk`` is near the spine's centre line. The parent must bring its wires to the
west edge between y 125 and 162 um.

.. include:: tables/cluster_pins.inc

Port budgets
~~~~~~~~~~~~

Port delays count from the mean arrival of the port's clock at the cluster's registers, so the parent
must deliver its clocks with the cluster's insertion delay in mind (Clocks, below).

.. list-table:: Cluster port budgets, input and output delay outside the cluster (max, min)
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
     - driver, load
   * - ``s_axis_*``, ``m_axis_*``
     - ``core_clk``
     - 450 ps, 0
     - 3,000 ps, 0
     - BUFx4, 4 fF
   * - ``ahb_*``
     - ``fabric_clk``
     - 1,250 ps, 0
     - 3,000 ps, 0
     - BUFx2, 10 fF (BUFx4, 4 fF in ``shift``)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``core_clk``
     - 333 ps, 0
     - 3,000 ps, 0
     - BUFx4, 4 fF
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``fabric_clk``
     - 750 ps, 0
     - 3,000 ps, 0
     - BUFx4, 4 fF
   * - ``core_rst_n``, ``fabric_rst_n``
     - own clock
     - asserted asynchronously, released through synchronizers
     - constant
     - BUFx4
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1
     - BUFx4

Clocks
------

``core_clk`` (1.111 ns) and ``fabric_clk`` (2.5 ns) are asynchronous, and both run at 10 ns in
``shift``. The lane has one clock pin, ``core_clk``. The table gives the mean arrival at the registers
from the clock pin, which is the insertion delay a parent must allow for, and the port register that
lies farthest from that mean. The lane's figure is from its own pin, and inside the cluster the lanes'
registers are clocked at a mean of 483.8 to 487.5 ps from the cluster's ``core_clk`` at SS, against
458.5 ps for the top's registers (``make targets``, commit ``8369f9a``).

.. include:: tables/clocks.inc

Power
-----

.. list-table:: Supply pins and straps
   :header-rows: 1

   * - level
     - supply pins
     - straps
     - IR drop limit
   * - lane
     - VDD and VSS straps on M6, 0.576 um wide on a 5.4 um pitch, across the lane
     - M1 and M2 rails (0.018 um, 0.54 um pitch), M5 straps of 0.216 um on a 2.7 um pitch
     - 0.5% of 0.7 V
   * - cluster
     - VDD and VSS straps on M9, 2.0 um wide on a 6 um pitch, fed at 16 um bumps on a 40 um grid,
       alternating by net
     - rails and M5 (0.12 um, 2.7 um), M6 (0.288 um, 6 um) in the spine, M7 (0.544 um, 6 um), M8
       (2.0 um, 6 um)
     - 2.0% of 0.7 V

The lanes' M6 pins and the cluster's M8 straps both run east to west, so the cluster joins them through
via stacks on its M7 straps. Nothing above M9 is used. The drops below are sign-off's static analysis
using the workload's power at TT (393.6 mW for the cluster, of which 48.7 mW for each lane, with the
SRAMs at the estimates of the limits files). The lane is fed with ideal supplies over its M6 pins. The
cluster is fed with ideal supplies at 300 VDD and 288 VSS points on its M9 straps, four a strap under
each of 63 bumps (``signoff/kauai_feo.sources.toml``), so a chip's bumps must stand over those points
and its own drop adds to the figures below.

.. include:: tables/ir.inc

Scan and mode pins
------------------

.. include:: tables/scan.inc

Chains ``scan_in[15:0]`` to ``scan_out[15:0]`` run on ``core_clk`` and pass
through two lanes each. ``scan_in[16]`` to ``scan_out[16]`` is the top's
chain on ``fabric_clk``. The chain order is in ``build/feo_lane/scan_chains.txt``
and ``build/kauai_feo/scan_chains.txt``. A lockup latch stands in front of a
chain's first lane, between its two lanes and behind its second lane. The scan
stitch inserts them as ``DLLx1_ASAP7_75t_L``, and later repair resizes some.

.. include:: tables/lockup.inc

Core chain ``c`` runs through lane chain ``c mod 4`` of the upper lane in column ``c / 4`` and of the
lane across the spine from it. The cluster's chain file names each lane chain as one element, whose
order is in the lane's file. Some chains invert, because the kit's scan flop has only an inverted
output. ``make scan-shift`` shifted a pattern through all 17 chains of the routed netlist at
``8369f9a``.

.. list-table:: Mode pins
   :header-rows: 1

   * - pin
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1

Timing across the lane boundary
-------------------------------

Sign-off times the cluster with each lane as its timing view. ``make flat-timing`` times the routed
netlists of both levels flat, with both levels' parasitics, at SS, TT and FF in each mode (the table
below is from its runs at ``8369f9a``). Sign-off's worst setup path on the views is a real one, from
the stream input ``s_axis_tdata[0]`` to the ingress register ``u_ingress.ready_q``. Flat timing
clamps its worst slack at zero too, and the table gives its worst paths across the boundary, where
every figure is positive. ``make top-margins`` gives the worst slack of each group of endpoints at SS,
TT and FF on sign-off's parasitics (Margins of the top): at SS in ``func``, +72.9 ps at the top's
flip-flops, +190.2 ps across the lane boundary and +259.9 ps at the output ports.

.. include:: tables/timing.inc

Performance
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
     - run
   * - gather round trip, each of banks 0 to 7
     - 7 cycles from every requester
     - 8
     - round-trip bench of ``make targets``, commit ``8369f9a``
   * - element rate
     - 775 lane cycles an element
     - 900
     - workload bench in sign-off's ``bench`` check, whole run at ``8369f9a``

Estimates and open items
------------------------

The SRAM macros (``fakeram_256x64``, ``fakeram7_128x64``, ``fakeregfile_128x64``,
``fakeregfile_64x64``) have no layout in the kit and typical timing views only. The GDS holds an empty
cell for each, LVS takes them as black boxes, and every figure that passes through one is an estimate:
the lane's timing at SS and FF on paths to and from the macros (derated by 10% in place of 5%), the
lane's timing views and so the cluster's timing on them, the power (40.4 mW of a lane's 48.7 mW), and
the IR drop that this power sets.

Not checked, or checked in part:

* DRC ran on a draw of windows: 36 of the lane's 130 and 228 of the cluster's 1,140 in each sign-off
  run. Further seeds are recorded in DRC coverage runs: sign-off drew all 130 of the lane's windows
  (226 seeds on release 1.0's lane, whose GDS release 1.6 keeps) and 338 of release 1.6's cluster
  windows (the whole run and seed 1), all clean. The cluster's other 802 windows were not drawn by
  sign-off. They were checked by the project's own cut-window check (the flow's deck on each window
  cut out of the GDS), which is not sign-off and found no judged marker. The own deck
  ``rules/short_edges.drc`` (M1 to M3 spacing at every edge length, which the flow's deck leaves out
  between a short edge and a long one) ran on the whole GDS of both levels in every sign-off run.
* The hand-off files were gathered by ``make handoff`` from the build of ``8369f9a`` and each loaded
  once in a fresh router session (``make handoff-load``: 10 views of the lane and 14 of the cluster,
  and the pin access of both abstracts). The per-corner SPEF files are one extraction each, because
  the kit has one set of extraction rules.
* The lane's setup margin at SS is +2.3 ps (``drn_ready`` to the drain queue's read slot copies).
* The cluster's abstract was tried in a parent just larger than the block, not in a chip's floorplan.
* Power and IR drop were analysed statically for one workload at TT, with the cluster fed at its bump
  points. No dynamic drop was analysed, and current density in the straps and vias was not judged.
