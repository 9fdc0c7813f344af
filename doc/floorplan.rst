Kauai-FEO floorplan, power grid and clock tree
==============================================

The cluster is laid out at two levels. The lane partition ``feo_lane`` is placed and routed once and
used eight times as a hardened block. The cluster top ``kauai_feo`` places the eight lanes in two rows
of four about a horizontal spine, which holds the top's own cells: the crossbar at its centre, and the
ingress, egress, AHB slave, bridge and register block at its west end. The lower row is mirrored about
the horizontal axis, so every lane's pins face the spine.

The layout flow is a set of Tcl scripts in ``flow/``, one folder a level, run stage by stage from
``mk/layout.mk``. The place-and-route tool and its versions are named in ``tools/README.rst``. Each
stage writes a database and a DEF under ``build/LEVEL/``, and runs again only when the content of its
inputs changes.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
   * - ``1_floorplan``
     - ``floorplan.tcl``
     - outline, rows, tracks, macros or lanes, keep-outs, taps, pins
   * - ``2_scan_swap``
     - ``scan.tcl``
     - every flop takes its scan twin
   * - ``3_pdn``
     - ``pdn.tcl``
     - power grid, and at the top the bump feed points
   * - ``4_global_place``
     - ``place.tcl``
     - timing-driven global placement
   * - ``5_scan_stitch``
     - ``scan.tcl``
     - chains stitched by location, scan enable tree
   * - ``6_place``
     - ``place.tcl``
     - repair, detailed placement, slow-corner timing, IR run
   * - ``7_cts``
     - ``cts.tcl``
     - clock tree, SRAM clocks on the register tree, setup and hold repair at both corners (lane)
   * - ``8_global_route``
     - ``global_route.tcl``
     - global route, antenna check, repair on global-route parasitics (lane)

Settings are kept by stage in ``flow/LEVEL/settings.tcl``. Stages up to ``6_place`` time the slow
corner alone. From ``7_cts`` on, each stage loads the slow (SS) and fast (FF) Liberty of every Vt,
with the macros' typical views in both, and repairs setup and hold at both corners.

Lane
----

Outline
~~~~~~~

The lane's core area is the synthesized cell area grown by 1.25 for scan, clock tree and repair, plus
the macros, at 56% utilization. The outline is taller than wide, with an aspect ratio of about 1.37 and
its short edge on the spine, because the seven macros stack 228.8 um high and must fit two edge
columns. The floorplan script reads the cell area from the synthesis report, computes the outline,
snaps the width to the placement site (0.054 um) and the height to the row (0.27 um), and writes the
derivation into its log. The core is the whole die, so that the lanes abut the top's channels.

.. list-table::
   :header-rows: 1

   * - quantity
     - plan estimate
   * - cells after synthesis (first plan; corrected to about 18,000 as
       synthesized and 21,300 placed, see the plan)
     - 26,000 cells, 2,860 um2
   * - grown by 1.25
     - 3,575 um2
   * - macros
     - 2,796 um2
   * - core area, (3,575 + 2,796) / 0.56
     - 11,377 um2
   * - width, sqrt(11,377 / 1.37)
     - 91.1 um
   * - height, 1.37 x width
     - 124.8 um

The outline as built is given under Results.

Macro columns
~~~~~~~~~~~~~

Every macro has all its signal pins on its west edge, on M4. The macros therefore stand in two columns
that are one macro wide, flush with the core's west and east edges, with their pins facing the logic
between them. The west column is mirrored (``MY``) so that its pins face east. Both columns start at the
spine edge. The script finds each macro by its master and instance name.

.. list-table::
   :header-rows: 1

   * - column
     - from the spine edge up
     - height
   * - west, ``MY``
     - input vector ``fakeram_256x64``, geometric factors ``fakeram_256x64``, one intermediate
       ``fakeregfile_64x64``
     - 112.0 um
   * - east, ``R0``
     - accumulators ``fakeregfile_128x64`` (two), basis table ``fakeram7_128x64``, the other intermediate
       ``fakeregfile_64x64``
     - 116.8 um

Every macro's lower edge lies on a multiple of 0.048 um, so that its M4 pins sit on M4 tracks. The
macros of a column stand 0.192 um apart (four M4 tracks), because the lowest pin of an abutting upper
macro is too close to the obstruction of the one below to be reached. No row fits in that gap, and the columns reach the core edges, so
no row piece under 14 um (which would get no tap) is left beside them.

Keep-outs
~~~~~~~~~

Rows are cut 1 um away from every macro edge. On the pin side a further strip of 3 um is held to 20%
density by a partial placement blockage during global placement, to leave room for the hold buffers
that the macro inputs need (about five a pin). The densest case is the 128x64 register file, with 146
inputs along 33.6 um: five buffers of 0.073 um2 an input need 1.6 um2 for each micron of edge, which a
strip of 3 um holds at about half density. The blockages steer global placement only. They are removed
before legalization, because the legalizer takes the taps under them for misplaced cells and hold
repair needs the room.

Pins
~~~~

All signal pins lie on the south edge, which faces the spine, on M3 and M5, between the two columns'
pin-side strips. The clock pin ``core_clk`` is at the centre of the edge, or just east of the M5 strap
pair that the centre falls on. Each interface has its own stretch of the edge in proportion to its pin
count, pins of a bus in order. Pins keep clear of every M5 strap pair: 0.3 um east of the VSS strap,
whose via stack to the rail along the edge the router cannot pass, and 0.2 um west of the VDD strap,
which an M5 pin beside it breaks the spacing rule of.

The lane routes on M2 to M6, and its clock on M4 to M6. While it is routed, obstructions on M4 and
M6 keep its own signals out of a strip of 0.6 um along the pin edge. They are removed before the
views are written, so the abstract shows the strip open, and the top's router reaches the pins
through it (``runs/closure.rst``).

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch of one net
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M4
     - the macros' own supply stripes
     - macro
     - macro
   * - M5
     - straps over logic and macros, joined to the M4 stripes and the rails
     - 0.216 um
     - 2.7 um
   * - M6
     - straps and the lane's supply pins
     - 0.576 um
     - 5.4 um

The M5 pairs start 0.3 um from the west edge, VDD first, with 0.072 um between the two straps. The M6
straps of VDD are centred at 2.7 um plus whole pitches from the south edge, and those of VSS half a
pitch further. The lane is fed over its M6 pins along their whole length, as the top joins them.

The grid was first sized by an IR run on the first floorplan, with the macro powers of the limits
file and 10 mW of logic spread evenly, at 0.7 V: M5 straps of 0.12 um on a 5.4 um pitch read 0.175%.
Sign-off's run on the routed lane, with the power of the bench's workload (48 mW with the SRAMs),
read 1.18%. Wider straps on the same pitch (0.408 um, M6 0.576 um) brought it to 0.61%, still at a
64x64 register file in the east column. A register file is 8.36 um wide and carries its supply on
M4 stripes 0.096 um high across it; on a 5.4 um pitch it met one strap pair, and its stripes carried
the current up to 4 um sideways. Straps of half the width on half the pitch, about the same share of
M5, put a pair within 1.35 um of every point of a stripe (``runs/closure.rst``):

.. list-table::
   :header-rows: 1

   * - M5 straps
     - VDD drop
     - VSS drop
     - worst at
   * - 0.408 um on 5.4 um
     - 3.94 mV, 0.56%
     - 4.25 mV, 0.61%
     - the east 64x64 register file
   * - 0.408 um on 5.4 um, offset 1.2 um
     - 4.31 mV, 0.62%
     - 4.09 mV, 0.58%
     - the west 64x64 register file
   * - 0.216 um on 2.7 um, as built
     - 2.77 mV, 0.40%
     - 2.49 mV, 0.36%
     - the west 64x64 register file

Scan
~~~~

After the floorplan every ``DFFHQNx*`` flop is replaced by its ``SDFHx*`` twin of the same size and
Vt. The scan flop has only QN, so the chains invert at every flop. After global placement the flops
are cut into four chains of equal length by location, each a strip of the lane from west to east that
runs up its west half and back down its east half. Each chain then ends on the flop nearest its
``scan_out`` pin, because that flop's path to the pin is timed in the functional mode as well. A
buffer drives each ``scan_out`` pin in place of the netlist's tie cell. The scan enable reaches the
flops through a buffer tree of fanout 32, built in chain order. The SE pin of every clock gate joins the
same tree, in order of location, because synthesis ties SE low on the gates that it infers (345 of the
lane's 367), which would keep their registers unclocked in shift. The tie cell is then removed. The chain order is written to
``build/feo_lane/scan_chains.txt`` for the scan-shift simulation: a line
``chain SCAN_IN SCAN_OUT LENGTH`` for each chain, then one line an element,
``INSTANCE MASTER INPUT OUTPUT``, from the scan input on.

Placement
~~~~~~~~~

Global placement is timing-driven at a target density of 0.6, with the lane's functional constraints
and ideal clocks. Design repair and detailed placement follow the scan stitch. The placed lane's
abstract (``build/feo_lane/feo_lane.lef``) is written for the top. Its first line marks it as an
estimate, since it is taken before routing.

Clock tree
~~~~~~~~~~

The tree is built from the ``core_clk`` pin at the centre of the spine edge with LVT buffers
(``BUFx4``, ``BUFx8``, ``BUFx12``, a ``BUFx12`` at the root). Clock wires are estimated on M5
(19 ohm/um), not at the platform's average of 51. Before the tree is built, the clock pins of the seven
SRAMs are taken off the clock net, because the tree builder otherwise gives them a branch of their own
that reaches them well ahead of the registers, which costs hold buffers at every SRAM input. After the
tree, each SRAM gets a ``BUFx12`` beside its clock pins, driven from the net above the leaf buffer
nearest to it. The SRAM is then clocked about one leaf buffer's delay after the registers' parents,
like the registers. A leaf net cannot take the SRAM pins directly: each has 25 fF, and a leaf buffer
with 28 registers and both pins of a register file rose to 240 ps of slew.

Every register of the lane is clocked from the balanced tree, with no group clocked later on
purpose. The drain and response queues' ready inputs reach only their read slots and occupancy counts
(``doc/lane.rst``), so their paths fit the 15% port window at the mean clock.

Once the tree stands, ``::clock_tree_built`` is set and the SDC is read again, so that the port
budgets count from the mean clock arrival at the registers. Setup is repaired first, then hold with
no margin, in SLVT cells only (an SLVT cell is the least slower at SS for its delay at FF). Detailed
placement follows. The route stage repairs both again on extracted wires, with margins of 1 ps
(setup) and 2 ps (hold).

.. list-table::
   :header-rows: 1

   * - figure
     - lane, slow corner
   * - registers on the tree
     - 4,335
   * - clock buffers
     - 203, 168 of them leaves, five levels at most
   * - latency at the registers
     - 195.2 to 205.6 ps
   * - skew by the tree builder
     - 10.4 ps (limit 30 ps)
   * - largest slew at a register
     - 32.3 ps
   * - clock wire
     - 6,476 um

Clock gates sit one or two levels above the registers that they drive, so their own clock pins are
reached 60 to 75 ps before the mean register arrival. An enable computed from an input port therefore
has less time than the port budget suggests.

Global routing
~~~~~~~~~~~~~~

The lane routes signals on M2 to M6 and its clock on M4 to M6. Global routing holds back half the
tracks of M2, which carries the cells' pin access, 30% of M3 and 20% of M4 to M6. At these settings
no layer passes 30% usage and nothing overflows, so no layer needs more room. ASAP7 has no antenna
rules, so the antenna check finds nothing and the repair that follows it does not run. Setup and hold
are repaired again on the parasitics of the global routes.

.. list-table::
   :header-rows: 1

   * - layer
     - usage
   * - M2
     - 18.2%
   * - M3
     - 28.5%
   * - M4
     - 27.8%
   * - M5
     - 17.2%
   * - M6
     - 14.6%

Cluster top
-----------

Die and lanes
~~~~~~~~~~~~~

The lanes stand at a pitch of the lane width plus a 5 um channel, rounded up to 0.144 um so that the
lanes' M3 and M5 pins land on the top's tracks. The channels are plain, with neither rows nor cells.
The spine is 48 um high, as planned, and the die 376.758 x 295.920 um (111,490 um2). Release 1.0
had a spine of 96 um and a die of 129,597 um2. The die height is rounded up to a whole row.

.. list-table::
   :header-rows: 1

   * - row
     - lanes, west to east
     - orientation
   * - upper, above the spine
     - lanes 0, 1, 2, 3
     - ``R0``
   * - lower, below the spine
     - lanes 4, 5, 6, 7
     - ``MX``

The lanes are found by their master and ordered by the index in their instance names. Rows are cut
1 um away from the lanes, and hard placement blockages cover both lane rows with their channels, so the
top's cells are placed in the spine alone. No top unit has a placement region. The placer puts each
unit by its nets, which gives the plan below.

.. list-table::
   :header-rows: 1

   * - unit
     - placed
     - because
   * - crossbar ``u_xbar``
     - x 145 to 297 um (90% of its cells), over the inner columns
     - each requester's input buffer and response switch is pulled towards its lanes' ``xreq`` and
       ``xrsp`` pins, each bank's output buffer and response register towards its bank's ``breq``
       and ``brsp`` pins; the switches between them sit where the eight meet
   * - ingress ``u_ingress``
     - west end, x 13 to 40 um
     - the 131 stream inputs; its broadcast bus and per-lane valids run east along the spine
   * - register block ``u_regs``
     - spread from the west end towards the centre
     - the basis-table bus is written to every lane at once
   * - AHB slave, bridge, reset synchronizers
     - west end, within 13 um of the ports
     - the AHB and reset ports
   * - egress drain stages
     - one beside each column
     - each lane's 129-bit drain port; the chain runs west to ``m_axis_*``

A region held the ingress, the AHB slave, the bridge and the register block at the west end until
release 1.0. At 48 um its east edge became a wall of overflow at every density tried, and it was
dropped. Regions for the crossbar and for the drain stages were tried and dropped in the first pass
(``runs/layout_first_pass.rst``).

Spine height
~~~~~~~~~~~~

The spine's height is set by the horizontal wires that cross it on M2, M4 and M6. M7 runs across the
spine and over the lanes. ``scripts/spine_demand.py`` counts the routed nets across vertical cuts of a
routed DEF (the west units' edge, each column's pin span, the crossbar's edges, the centre) and the
tracks across the spine at given heights, after the rails and straps, the trunk's wires at three
tracks each, the 1 um keep-outs and the share that global routing holds back:

.. code-block:: text

   python3 scripts/spine_demand.py --def build/kauai_feo/final/kauai_feo.def \
     --lef TECH_LEF CELL_LEFS build/feo_lane/views/feo_lane.lef --heights 48 56 64 96 --out FILE

.. list-table:: Tracks across the spine at the centre cut, after power, trunk, keep-outs and hold-back
   :header-rows: 1

   * - layer
     - pitch (um)
     - held back
     - 48 um
     - 56 um
     - 64 um
     - 96 um
   * - M2
     - 0.0386
     - 30%
     - 716
     - 840
     - 965
     - 1,462
   * - M4
     - 0.048
     - 10%
     - 846
     - 994
     - 1,141
     - 1,729
   * - M6
     - 0.064
     - 10%
     - 560
     - 659
     - 757
     - 1,151

On release 1.0's layout the centre cut holds 1,469 nets, 0.69 of the 2,122 tracks at 48 um, and
the lane pin stretches use at most 0.32 of their M3 and M5 tracks. Only the east edge of the west
units' region (1,961 nets, mostly short wires between the units packed into 7 um) filled 48 um.
Without the region, the 48 um layout's worst cut holds 1,240 nets (0.58); its worst layer is M6 at
the east end of column 1's pins (0.77). The trials and their overflow are in
``runs/spine_sizing.rst``.

At 48 um with a uniform target density of 45%, global routing ended one track over the adjusted
capacity on 5 gcell edges (trial f2), with its tightest area at the upper lane row's pin edge, where
the top's wires turn into the lane pins. Global placement therefore holds a band of 3 um along each
lane row's pin edge, inside the 1 um keep-out, to at most 35% density (``spine_edge_band``,
``spine_edge_density`` in ``flow/kauai_feo/settings.tcl``). The bands are partial placement
blockages for global placement alone: they are removed before the cells are legalized, since taps
and row ends stand in those rows. With them, global routing ends with no overflow (trial j2, and the
build of ``dadb060``).

The gather round trip keeps the stages of ``doc/crossbar.rst`` (Gather round trip) for every
requester and bank, a lane and its own bank included, so the outline changes wire lengths but no
stage. The farthest pair, lane 0 to bank 7, is about 334 um of wire. The floorplan IR run at
``6_place``, with each lane at its sign-off power (35.9 mW of logic and 12.8 mW of SRAMs) and 20 mW
of top logic, reads 0.864% on VDD and 1.403% on VSS against the top's 2.0%. Sign-off's IR check,
fed at the same bump points at the power it measures, reads 0.73% and 0.79%.

The top routes over the lanes on M7 alone. In the top's floorplan each lane is covered by routing
obstructions on M1 to M6, but for a strip of 0.6 um along its pin edge, through which the router
reaches the pins. The lane's abstract alone would let the router use the gaps between the lane's own
shapes, where it left shorts.

Ports
~~~~~

All cluster ports are on the west die edge, beside the spine, on M4, which carries no power straps.
They take every M4 track, a pitch of 0.048 um: at 48 um, 250 ports share the 23 um south of the
clock and fill 12 um of it.
Ports on M6 met the M6 straps at the die edge. ``core_clk`` is at the spine's centre line. From north to south the stretches hold
``s_axis_*``, ``core_rst_n``, the clock, ``m_axis_*``, the AHB ports with ``fabric_clk`` and
``fabric_rst_n``, and the test ports. The top routes signals on M2 to M7.

Clock
~~~~~

``core_clk`` is carried from its port along the spine's centre line by a trunk of ``BUFx12``
buffers, which the clock-tree stage places and wires before the tree builder runs. The trunk is
balanced by halving. It runs from the port to the midpoint of the four lane columns, splits there
towards the midpoints of the west and east pairs, and splits again towards the columns. A run longer
than 100 um takes a repeater, so every column lies five buffers from the port.

.. list-table::
   :header-rows: 1

   * - level
     - buffers
     - x (um)
   * - root and repeater
     - ``trunk_root``, ``trunk_1``
     - 7.0, 94.7
   * - centre
     - ``trunk``
     - 188.4
   * - halves
     - ``trunk_west``, ``trunk_east``
     - 92.9, 283.9
   * - columns
     - ``trunk_west_west``, ``trunk_west_east``, ``trunk_east_west``, ``trunk_east_east``
     - 45.2, 140.7, 236.1, 331.6

Each column's net drives three branches. Two buffers in series (``trunk_laneN_1``, ``trunk_laneN_2``)
drive the clock pins of the column's two lanes, 24 um above and below the centre line. A tap (``trunk_gatesN``) takes the clock
gates nearest that column, and a second tap (``trunk_registersN``), four buffers further on, the other
registers and the lockup latches. Every top sink goes to the taps of the column nearest it in x. The
tree builder then builds trees below the taps and below each gate, and nowhere else.

The lanes' own trees put their registers about 192 ps behind the lane clock pin at SS (from their
timing views), so the lane pins must be reached about that much before the top's registers for the
crossbar registers and the lanes' port registers to be clocked on the same edge. With the lane pins
straight on the column nets, the lanes' registers came 42 ps before the top's at SS, and flat hold
at FF failed by 0.8 ps on the top's stream inputs. On the 96 um spine one buffer ahead of the lane
pins brought them within 10 ps (``runs/top_trunk.rst``). On the 48 um spine the padding below
(target 494 ps instead of 458, set by the drain stage's spare-slot gate in column 2) left the lanes'
registers 33.8 ps before the top's with one buffer, and flat hold at FF failed by 2.7 ps on the stream
input ``s_axis_tdata[1]``; a second buffer (``trunk_lane_stages`` 2, ``1bf81a2``) mends it
(``runs/spine_sizing.rst``).

The tree builder balances each listed net on its own, so a gate's registers come as late as the
gate's own tree makes them. After the build the flow takes the mean clock arrival at each gate's
registers and puts trunk buffers ahead of the clock pin of every gate whose registers lead the latest
gate, one buffer for each buffer delay of lead. The register taps are evened out the same way. The
buffer delay is measured on the register chain (24.3 ps on placement estimates). At ``3d23c06``, 65
of the 66 gates and taps took 122 buffers between them.

The trunk nets carry the rule ``clock_trunk`` of twice the layers' width and spacing. The router cannot
keep a double width on ASAP7, whose cuts must be as wide as the metal, and writes such wires as taper
at the layer's own width and spacing. All trunk buffers, those ahead of the gates included, are kept
from repair by ``set_dont_touch``. ``fabric_clk`` is built by the tree builder alone, before the core
clock's sinks are hung on the trunk.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch of one net
   * - M1, M2
     - rails in the spine
     - 0.018 um
     - 0.54 um
   * - M5
     - straps in the spine
     - 0.12 um
     - 2.7 um
   * - M6
     - straps in the spine
     - 0.288 um
     - 6.0 um
   * - M7
     - straps that carry the via stacks between M8 and the lanes' M6 pins
     - 0.544 um
     - 6 um
   * - M8
     - straps over the die
     - 2.0 um
     - 6 um
   * - M9
     - straps over the die, fed at the bumps
     - 2.0 um
     - 6 um

The lanes' supply pins and the M8 straps both run east to west, so they cannot be joined where they
cross. The M7 straps cross both, and the via stacks stand on them. They take 2 x 0.544 um of every 6 um
of M7, and the rest of M7 is left to signals. Vias between M6 and M7 use a cut pitch of 0.34 by
0.08 um and those between M8 and M9 one of 0.114 um, against the kit's via spacing rules. M8 and M9 have
no resistance in the platform, so the flow sets them to 8.4e-3 and 8.9e-3 per micron for the IR
analysis.

M8 and M9 straps are as wide as the kit allows (2.0 um, rules M8.W.5 and M9.W.5), and a VDD strap and
its VSS neighbour are the 1.0 um apart that wide metal needs (M8.S.8 and M9.S.8), which gives a pitch
of 6 um a net. Most of the top's drop is in carrying each lane's current from the bumps across M9 and
M8 to the via stacks over its pins, and the worst point is at lane 3's pins in the die's north-east
corner, whose nearest bump is a VDD one. The floorplan IR run with the lane at its sign-off power
reads 2.888% on VSS with the straps of 1.6 um at 8 um (M9) and 12 um (M8), 2.202% with M9 alone
widened, 1.809% with M8 alone, and 1.403% with both (``runs/bump_feed.rst``).

Bumps of 16 um stand on a 40 um grid, their centres 20 um plus whole pitches from the die's lower left
corner, and alternate VDD and VSS like a checkerboard. The supply is fed at points on the M9 straps of
the bump's net under each bump, four points a strap, 4 um apart. ``pdn.tcl`` writes them to
``build/kauai_feo/power_sources.toml`` as the ``[power]`` table's ``sources`` entries, and to one file
a net for the flow's own IR run. ``make power-sources`` copies the table to
``signoff/kauai_feo.sources.toml``, which the sign-off configuration includes, and ``make
power-sources-check`` (in ``make checks``) fails when the committed copy differs from the grid's.
The grid of 2.0 um straps at 6 um gives 300 VDD and 288 VSS feed points under 63 bumps.

Scan
~~~~

The top has 16 core chains and one fabric chain. The top's core flops are cut by location into 16
slices of equal length, four to each lane column. Core chain ``c`` starts at ``scan_in[c]``, runs
through the first half of its slice, then through lane chain ``c mod 4`` of the upper lane in column
``c / 4`` and the same chain of the lane across the spine from it, and ends through the second half of
its slice at ``scan_out[c]``. A lockup latch ``DLLx1`` stands wherever a chain meets the top's flops:
on the upper lane's clock where the chain enters it, and on the lower lane's clock where it leaves.
Between the two lanes one latch on the upper lane's clock holds the bit for half a cycle. Release 1.0
had a second latch there, on the lower lane's clock, which only borrowed time from the first. The fabric chain holds every flop on ``fabric_clk`` and uses
``scan_in[16]`` and ``scan_out[16]``. No chain ends on the first stage of a synchronizer. The top's chain
file names each lane chain as one element; its length is in the lane's chain file.

The scan enable reaches the top's flops and clock gates through a tree of ``BUFx12`` at a fanout of 8,
built in chain order. At ``BUFx8`` and 16 its level nets crossed the west units with up to 221 ps of
slew at SS in sign-off, against the limit of 200 ps. Design repair at global route keeps a slew margin
of 10 ps, and hold is repaired there to a margin of 15 ps, because the top's only repair after
detailed routing is the ECO stage, which mends misses alone, and flat timing counts the cluster's port budgets from a later mean arrival than the
top's own sign-off (``runs/closure.rst``).

Results
-------

The figures below are release 1.0's, with its 96 um spine: ``make signoff`` from an empty build folder at commit ``7985bc8``, with
the functional constraints of each level. Up to ``6_place`` timing is at the slow corner with ideal
clocks; from ``7_cts`` to ``10_eco`` it is the router's, at SS and FF with propagated clocks, on
parasitics estimated from placement or global routes and extracted after detailed routing. The
``final`` column is OpenROAD's timing of the final layout on sign-off's extraction, one corner a
session, which equals sign-off's (``runs/correlation.rst``). All rest on the SRAMs' typical views and
are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - cluster top
   * - die
     - 90.342 x 123.930 um (frozen; the formula now gives 90.396 um)
     - 376.758 x 343.980 um
   * - cells after synthesis
     - 17,951 (2,778.7 um2)
     - 16,190 (2,390.4 um2)
   * - core area, (2,778.7 x 1.25 + 2,795.6) / 0.56
     - 11,194.6 um2, 11,196.1 um2 after snapping
     -
   * - cells placed, utilization
     - 19,676 (3,228.8 um2), 54.2%
     - 24,375 (3,516.1 um2)
   * - channels, spine
     -
     - 5.130 um, 96 um
   * - scan chains
     - 4 of 1,085 to 1,089 flops
     - 16 core chains of 2,428 to 2,446 flops with the lanes, a fabric chain of 104
   * - setup WNS at ``6_place``
     - -16.4 ps
     - 0.0 ps
   * - lane clock skew at SS (``make targets``)
     - 24.6 ps, registers 195.3 ps from the lane's pin
     - top registers 28.6 ps apart; lane registers 19.8 ps after the top's
   * - static IR drop at ``6_place``, VDD and VSS
     - 0.190%, 0.336% (limit 0.5%)
     - 1.368%, 1.070% (limit 2.0%)

Each level at its later stages:

.. list-table::
   :header-rows: 1

   * - figure
     - ``7_cts``
     - ``8_global_route``
     - ``9_route``
     - ``10_eco``, final
   * - lane setup WNS at SS
     - -7.7 ps
     - -9.2 ps
     - -0.8 ps
     - no change; final +2.3 ps (TT +40.3, FF +59.6)
   * - lane hold WNS at SS, FF
     - 5.7 ps, 0.8 ps
     - 11.4 ps, 0.7 ps
     - 13.6 ps, 6.4 ps
     - final 13.4 ps, 6.4 ps (TT 11.0)
   * - lane cells, utilization
     - 21,126, 55.8%
     - 21,665, 56.2%
     - 22,095, 56.5%
     - 22,095, 56.5%
   * - top setup WNS at SS, FF
     - 0.0 ps, 0.0 ps
     - 0.0 ps, 0.0 ps
     - 0.0 ps, 0.0 ps
     - nothing fails; final 0.0 ps
   * - top hold WNS at SS, FF
     - 35.6 ps, 15.0 ps
     - 33.5 ps, 15.0 ps
     - 34.5 ps, 8.2 ps
     - final 34.6 ps, 8.3 ps (TT 23.1)
   * - top cells
     - 24,608
     - 26,612
     - 26,612
     - 26,612

At the lane's ECO stage the router's timer read -0.8 ps on a path that sign-off's extraction and
timer read +2.3 ps, and its repair found no change worth making, so the routed layout stands. The
top's setup figure of 0.0 ps is the scan lockup latches' borrowed time. The routed lane is 0.5 points
over the 56% that the outline was sized for: placement buffers the 215 outputs that logic or an
inverter drives.

Routing, views and GDS
~~~~~~~~~~~~~~~~~~~~~~

The lane routes on M2 to M6 and the top on M2 to M7. Global routing holds back half of M2's tracks
in the lane (40% at the top) and 10 to 30% of the others. The lane's abstract and its three timing
views are written from the routed lane, each corner in a session of its own and from the SDC without
its driving cells, because the view writer would otherwise count the clock port's driver into every
arc. The abstract is written twice and joined by ``flow/common/abstract_merge.py``: within 2 um of
the pin edge it keeps the lane's obstructions on M2 to M6 as drawn, and elsewhere merged and bloated
as the writer does by default. Merged up to the edge, the lane's wires up from its pins through the
pin-edge strip became M5 blocks over the pins, and the top's router left shorts against them; drawn
everywhere (735,000 rectangles), they made the router's rule checker take minutes for each tile over
a lane, and the cluster's routing check ran out of time. The joined abstract has about 18,500. Nothing
in it is clipped to the outline: the rails of the lane's first and last rows reach 9 nm past it on M1
and M2, and the via stacks on them 17 nm on M3 and 12 nm on M4 and M5 (57 each), and the abstract's
obstructions reach there too, so that the top's wires keep their spacing from that metal.
``make abstract-true`` holds every M1 to M9 shape of each level's GDS to its abstract. The
top reads the views of all three corners. Each level's GDS is its routed DEF with the
cells' layouts merged in by ``flow/common/gds_merge.py``, which copies pin shapes from the pin
datatype (251) to the drawing datatype so that the top's wires end on the lane's pins. The SRAMs
have no layout and stay empty.

.. image:: images/feo_lane.png
   :alt: routed lane, macro columns at the west and east edges, pins on the south edge

.. image:: images/kauai_feo.png
   :alt: routed cluster, two rows of four lanes about the spine

Timing after routing
--------------------

After detailed routing every timing figure of the flow rests on the parasitics that sign-off uses. The
routed DEF of each level is extracted by OpenROAD (``flow/common/extract.tcl``) with the platform's
rules file and the cut resistances of ``cut_resistance`` in the level's settings, as sign-off extracts
the final DEF. The rules file holds one model, so one extraction serves SS, TT and FF. The router's
own extraction read about 10% more capacitance on the lane, and its figures were not handed to the
timer at the top at all (run record "Flow timing against sign-off", section Causes).

The parasitics are read for each corner before the constraints, because the port budgets count from
the mean clock arrival on the extracted wires. The final layout is timed one corner a session by
OpenROAD (``flow/common/timing.tcl``), with the same libraries, parasitics, derates and on-chip
variation as sign-off, into ``build/LEVEL/reports/final_CORNER.slack.rpt``. The router's timer, which
the ECO stage uses with SS and FF loaded together, agrees with it within 2 ps everywhere but at the
lane's output ports. There it derates the clock path to the register that the output budget refers
to as a capture path, and reads those ports 12 to 17 ps worse than sign-off, so the ECO stage may
repair an output path that sign-off passes, never the reverse.

ECO stage
~~~~~~~~~

Stage ``10_eco`` runs on the routed database in every build, after the route stage. It loads SS and
FF with the extracted parasitics of ``9_route``, writes their timing to ``reports/9_route.slack.rpt``
and looks for setup or hold below the ECO margins (``eco_setup_margin``, ``eco_hold_margin``, 0 ps at
both levels) and for broken slew, capacitance and fanout limits. When nothing fails, the database is
saved as it is, and the DEF of ``10_eco`` equals that of ``9_route``.

Otherwise the fillers are removed and the design is repaired: ``repair_design``, then setup and hold
repair with ``repair_extracted``, which keeps every cell that it does not change in place and mends
hold only where it misses. New and resized cells are legalized while every other cell is locked. The
nets of added, resized and moved cells, and every net whose pins changed, lose their wires and are
routed again by an incremental global route and a detailed route. Fillers are placed again. The
lane's route stage keeps its own repair on the router's extraction, with margins of 1 and 2 ps, which
closed it. The ECO stage repairs only what still fails on sign-off's extraction.

The stage lists what it changed in ``reports/10_eco.changes.rpt``, with a count of each kind first:

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``cells_added N``
     - buffers and other cells that the repair inserted
   * - ``cells_removed N``
     - cells that the repair took out
   * - ``cells_resized N``
     - cells given another master, with the old and new master
   * - ``cells_moved N``
     - kept cells that legalization moved
   * - ``nets_rerouted N``
     - nets whose wires were routed again

The final DEF, netlist and database (``build/LEVEL/final/``), the GDS, the SPEF of each corner
(``build/LEVEL/final/LEVEL_SS.spef``, ``_TT``, ``_FF``) and the timing views of both levels are written
from ``10_eco``. Each view is written in a session of its own corner, with that corner's SPEF.

``make layout-eco-fails`` copies the routed lane and gives the cells of its slowest path into a
register, port buffers aside, the regular-Vt master of the same size (``scripts/eco_plant.tcl``),
which misses setup at SS by about 64 ps. It then runs the ECO stage on the copy, and fails unless
the stage changes cells and the repaired copy, extracted and timed again, meets setup and hold at SS
and FF. CI runs it after the lane's layout.

Checks
------

``scripts/check_floorplan.py`` holds a placed DEF, the level's settings and its limits file to the
floorplan and scan targets, and exits with 1 on any miss. ``make layout-check`` runs it on both placed
levels, and ``make layout-check-fails`` runs it on a lane that breaks them
(``tests/cases/floorplan_bad_lane.def``) and fails unless the check rejects it.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - utilization
     - cells, taps and macros over the lane's core between 46 and 58% at placement: at most 2 points
       above 56%, and at most 10 below it, since the outline keeps a quarter of the synthesized cell
       area free for scan, clock tree and repair
   * - aspect
     - lane height over width between 1.0 and 1.5
   * - keep-outs
     - no row and no cell within the keep-out of a macro or lane, pin-side strips at most half full
   * - pins
     - lane pins on the south edge on M3 and M5, clock within 1 um of the edge centre, cluster ports
       on the west edge
   * - macros and lanes
     - west column ``MY``, east column ``R0``, both flush with the core edges; upper lanes ``R0``,
       lower lanes ``MX``
   * - chains
     - 4 in the lane and 17 at the top, each element's input on the net of the element before (or
       behind repair buffers from it), core chains within 10% of each other
   * - layers
     - routing limited to the limits file's top layer (M6 in the lane, M7 at the top) in the settings,
       the pins and the wires, supply wires up to the top supply layer
   * - channels
     - between 0 and 10 um
