Kauai-FEO implementation plan
=============================

Kauai-FEO is one cluster of the solver accelerator's matrix-free
finite-element operator. It applies a variable-coefficient diffusion operator
to quadratic hexahedra (27 nodes, 27 quadrature points) one element at a
time in each of eight identical lanes. A lane gathers the element's 27 nodal
values, interpolates the gradient to the quadrature points by sum-factorized
contractions, applies the six geometric factors of each point, contracts back
and scatter-adds 27 results. The input and output vectors are spread over the
lanes: lane n is also bank n and holds nodes 512n to 512n + 511 of each
vector. Gathers and scatter-adds reach a bank through an 8x8 crossbar in the
spine between the two rows of lanes. The chip carries 32 clusters.

The design is implemented in ASAP7 at 900 MHz and hardened at two levels.
What is seen at the ports is specified in :doc:`interface`.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - notes
   * - cluster
     - ``kauai_feo``
     - crossbar, ingress, egress, AHB slave, bridge, register block, clock
       and reset distribution
   * - partition
     - ``feo_lane``
     - ``u_lane0`` to ``u_lane7``; lanes 0 to 3 in the upper row and 4 to 7
       in the lower row, west to east
   * - core clock
     - ``core_clk``
     - 1.111 ns in ``func``, 10 ns in ``shift``
   * - fabric clock
     - ``fabric_clk``
     - 2.5 ns in ``func``, 10 ns in ``shift``, asynchronous to ``core_clk``
   * - modes
     - ``func``, ``shift``
     - ``shift`` holds ``scan_en`` and ``test_mode`` at 1
   * - resets
     - ``core_rst_n``, ``fabric_rst_n``
     - asserted asynchronously, released through a synchronizer in each
       domain; each lane gets a registered synchronous ``rst_n``

The core clock follows from memory bandwidth. Four clusters share one 64-pin
HBM3 channel at 7.2 Gb/s, or 57.6 GB/s, which gives each cluster 14.4 GB/s:
one 128-bit word in every cycle of 900 MHz.

Registers use synchronous reset from the synchronizer's output, because no
ASAP7 scan flop has an asynchronous reset. Every clock gate is open while its
domain is in reset, so that the reset reaches the registers behind it. The
bridge's held data is the one exception, for the reason given in
:doc:`interface` (Bridge data).

Lane partition
--------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - record receiver
     - ``feo_lane_ingress``
     - takes the element records sent to this lane and every vector-load
       beat, keeps this bank's slice
   * - gather/scatter unit
     - ``feo_gather``
     - 27 gathers an element in node-list order, responses in order, 27
       scatter-adds
   * - contraction sequencer
     - ``feo_seq``
     - drives the FMA pipes through the forward passes, the point step and
       the transposed passes
   * - FMA pipes
     - ``feo_fma`` x ``FMA_PIPES``
     - FP32 fused multiply-add, five stages
   * - bank
     - ``feo_bank``
     - gathers from the input vector, scatter-adds into the accumulators,
       drain and clear
   * - read-modify-write adder
     - ``feo_rmw``
     - three-stage FP32 adder of the bank with same-address forwarding

.. list-table:: Memories of a lane
   :header-rows: 1

   * - use
     - macro
     - count
     - organisation
   * - input vector slice
     - ``fakeram_256x64``
     - 1
     - 512 values, two a word
   * - accumulators
     - ``fakeregfile_128x64``
     - 2
     - 512 values, interleaved by node bit 1 so that a drain reads four
       consecutive values a cycle; writes masked per value
   * - geometric factors
     - ``fakeram_256x64``
     - 1
     - three element buffers of 82 words at bases 0, 82 and 164
   * - basis and derivative table
     - ``fakeram7_128x64``
     - 1
     - 256 values, written over AHB
   * - contraction intermediates
     - ``fakeregfile_64x64``
     - 2
     - ping-pong between passes

Seven macros a lane and 56 in the cluster. The shipped simulation models of
``fakeram7_128x64`` and of the register files are stubs or have other ports,
so the project keeps its own model of each macro in ``rtl/sim``. The macros'
Liberty views are typical only (0.7 V, 25 C), so timing derates them by 10%
and every figure that rests on them is an estimate.

Element rate
~~~~~~~~~~~~

An element takes 648 multiply-adds forward (eight passes of 81), 243 in the
point step (nine for each of 27 points) and 648 transposed, 1,539 in all.
With two pipes that is 770 cycles of issue. The plan allows 80 cycles for
pipeline fill between the passes, so a lane is designed for 850 cycles an
element against the limit of 900. With one pipe the issue alone takes 1,539
cycles against a limit of 1,800. ``FMA_PIPES`` (planned 2, accepted 1 or 2)
is set at the first synthesis to come nearest the planned size, and the
element-rate limit follows it.

The record stream keeps up. A factor beat is written as two 64-bit words
into the single-port factor SRAM, so a lane takes one every other cycle and
a 45-beat record holds the broadcast bus for about 85 cycles. Eight records
take 680 cycles, within the 850 cycles in which eight lanes finish eight
elements.

Crossbar and banks
------------------

Requests carry a 12-bit node index (bank in bits 11:9), a 32-bit addend and
an opcode (gather or scatter-add), and responses 32 bits. Scatter-adds are
posted. Each requester has a two-entry input skid buffer. Each bank has a
round-robin allocator over the heads of the eight input buffers and a
two-entry output skid buffer. Responses return from each bank in its own
order, and the crossbar passes each one on only when it is its requester's
oldest outstanding gather.

.. list-table:: Uncontended gather round trip
   :header-rows: 1

   * - cycle
     - place
     - register
   * - 0
     - requesting lane
     - request port register drives ``xreq_*``
   * - 1
     - spine centre
     - crossbar input skid buffer
   * - 2
     - spine centre
     - allocation and switch into the bank's output skid buffer
   * - 3
     - owning lane
     - bank request port register
   * - 4
     - owning lane
     - SRAM address register; read data 218 ps after the edge
   * - 5
     - owning lane
     - bank response port register
   * - 6
     - spine centre
     - bank response register
   * - 7
     - spine centre
     - order check and response switch; ``xrsp_*`` handshake

The round trip is 7 cycles for every bank against the limit of 8. The spare
stage may be spent only if every bank's path gets it. Each leg between the
spine centre and a lane crosses up to about 150 um of spine in one cycle.

A bank takes its requests in arrival order. An add whose node matches an
add still in the adder waits until that sum reaches the write-back stage and
takes it from there, and an add that finds the sum written but not yet
readable takes it from the forwarding register. While an add waits, the bank
holds ``breq_ready`` low. The details are in :doc:`crossbar`.

Timing budgets
--------------

At the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps of setup
uncertainty, a stage of 1,111 ps keeps about 900 ps for logic and wire once
clock-to-output, setup and the derates are taken off. Logic is planned at
650 ps a stage to leave room for wire and repair. The SRAM read costs 240 ps
after the 10% derate, so SRAM outputs go straight to a register through at
most one mux. The FMA pipe has five stages and the adder three. The critical
stages are the crossbar allocation (skid head, bank decode, round-robin
arbiter, 8:1 switch of 46 bits) and the forwarding select of the adder.

.. list-table:: Port budgets
   :header-rows: 1

   * - interface
     - outside the cluster
     - inside
   * - ``s_axis_*``, ``m_axis_*``
     - 450 ps (abutting router)
     - 661 ps less uncertainty
   * - ``ahb_*``
     - 1,250 ps (bridge across the die)
     - 1,250 ps less uncertainty
   * - every port in ``shift``
     - 3 ns
     - 7 ns

A lane port is registered inside the lane. The lane's budget gives 15% of
the period (167 ps) between a port register and its pin, and 85% (944 ps) to
the top, which carries the wire along the spine.

Vt use: LVT for flops, clock cells and logic, SLVT only on paths that need
it (at most 35% of cells), RVT for hold buffers.

Floorplan
---------

A lane's area is the cell area after synthesis times 1.25, for scan, the
clock tree and repair, plus 2,796 um\ :sup:`2` of macros, over the
utilization of 0.56. At the first planned 26,000 cells of about
0.11 um\ :sup:`2` that is (3,575 + 2,796) / 0.56 = 11,377 um\ :sup:`2`.

The planned size is corrected to what the lane is: about 18,000 cells a
lane as synthesized (17,859 at ``3d23c06``) and about 21,300 placed with
scan, the clock tree and repair (21,332 routed at ``3d23c06``), with
``FMA_PIPES`` at its largest value of 2. The sign-off ceiling on cells
(36,000) is twice the corrected size. The outline fixed at the RTL freeze
(90.342 x 123.930 um, 11,196 um\ :sup:`2`) is kept: its cells are larger
than the first estimate's, and it stays inside the die-area goal of
11,200 um\ :sup:`2`. Every macro has its
signal pins on one edge (M4), so a column of macros with its pins facing
the logic is one macro wide, and the seven macros stack 228.8 um high in
all. The lane is therefore taller than wide: about 91 x 125 um (aspect
1.37), with its short edge on the spine.

.. list-table:: Macro columns of a lane, from the spine edge
   :header-rows: 1

   * - column
     - macros
     - height
   * - west, flipped so that pins face east
     - input vector, geometric factors, one intermediate
     - 112.0 um
   * - east, pins facing west
     - two accumulators, basis table, the other intermediate
     - 116.8 um

The bank logic, port registers and crossbar pins lie along the spine edge
between the columns, and the FMA pipes and sequencer in the middle and far
half. Each macro's pin side leaves room for about five hold buffers a pin.
Lane pins use M3 and M5 on the spine edge between the columns, grouped by
interface, with the clock pin at the edge centre.

The cluster has two rows of four lanes with the spine between them. The
lower row is mirrored about the horizontal axis, so every lane's pins face
the spine. Columns are 5 um apart (the limit for a plain channel is 10 um).
The spine is planned 48 um high and carries the top's cells and about 1,000
horizontal wires at its centre, against about 1,750 tracks on M4 and M6.
The crossbar sits at the spine centre, and the ingress, egress, AHB slave,
bridge and register block at the west end beside the cluster's ports. The
die is then 4 x 91 + 3 x 5 = 379 um wide and 2 x 125 + 48 = 298 um high,
and the farthest lane pin is about 150 um from the spine centre.

Lanes route on M1 to M6. The top routes on M1 to M7 in the spine and on M7
over the lanes, and M8 and M9 carry power. The floorplan as built is in
:doc:`floorplan`.

Clock
-----

``core_clk`` enters at the west edge and runs along the spine in a balanced
trunk to the eight lane clock pins and the top's registers, at double width
and spacing. The lane's insertion delay comes from its timing views, and the
top's tree delivers the lane pins earlier by that amount, so that crossbar
registers and lane port registers see the same edge. SRAM clock pins hang on
the register tree. Clock gates are ``ICGx1_ASAP7_75t_L`` behind
``feo_clock_gate``, with the test enable on ``scan_en``.

Power
-----

The lane grid has M1 and M2 rails and M5 and M6 straps, with its supply pins
on the M6 straps. The SRAMs' M4 supply stripes are joined by the M5 straps.
The top has its own rails and M5 and M6 straps in the spine, M8 and M9 straps
over the whole die, and via stacks through M7 from M8 to the lanes' M6 pins.

Each lane's SRAMs draw 2 x 2.5 + 1.8 + 2 x 1.8 + 2 x 1.2 = 12.8 mW by the
specification's estimates, 102 mW for the cluster. With about 10 mW of logic
a lane, the cluster draws about 1.6 to 1.8 W/mm\ :sup:`2` over 0.113
mm\ :sup:`2`. The drops of the two levels add, so the static IR-drop limit of
2.5% a rail is split into 0.5% for the lane and 2.0% for the top, most of
the top's share being in its M8 and M9. The top is fed from micro-bumps of 16
um on a 40 um grid, alternating VDD and VSS, and sign-off's power sources are
the strap points under each bump. As built, each lane draws 48.7 mW in its
own sign-off and the cluster 393.7 mW, about 3.5 W/mm\ :sup:`2`, so the M8
and M9 straps are 2.0 um wide at 6 um a net, the kit's widest. Sign-off's
bump-fed drop at the top is then 0.73% on VDD and 0.79% on VSS (release 1.4,
``runs/signoff.rst``).

Test
----

The design is full scan with muxed-D flops. A lane has four chains, and the
cluster 16 core chains, each through two lane chains and top flops, balanced
within 10%, and one fabric chain. Lockup latches (``DLLx1``) sit where a
chain enters or leaves a lane. Chains are stitched by location after the
first global placement and never end on a synchronizer's first stage.

Verification
------------

The specification and the Python reference model come first. Two Murphi
models check the crossbar and bank protocol and the bank's read-modify-write
pipeline (:doc:`protocol`). The self-checking top-level testbench is written
from the specification by an engineer other than the RTL's authors, and its
workload run measures the element rate (:doc:`verification`). The lane is
tested where it stands, in the cluster. Sign-off is the installed ``signoff``
command, configured in ``signoff/`` for each level, and the project's own
scripts cover the round trip, scan shift, a four-state simulation after
reset, flat timing across both levels, and the floorplan targets.
