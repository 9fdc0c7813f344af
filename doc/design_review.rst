Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a failing case that they
worked through, with the fix that the plan took and the test or run that
covers it. Findings R1 to R13 come from the first review of the plan, and
S1 to S3 from a second one. The last column names the run whose result is
recorded in ``runs/``, or says that it is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The sizing rule can set ``FMA_PIPES`` to 1, and an element then
       needs at least 1,539 cycles against the limit of 900.
     - serious
     - The element-rate limit follows the parameter: 900 cycles with two
       pipes, 1,800 with one. The lock holds 900 for the planned two pipes.
     - cell count at the first synthesis (``runs/synthesis.rst``); bench
       run ``workload`` (``FIGURE element_cycles``)
   * - R2
     - The element figure counted start-up and tail, and each 128-bit factor
       beat needs two writes to the single-port factor SRAM, which the point
       step also reads.
     - serious
     - The lane is designed for 850 cycles. The figure is taken in steady
       state from at least 128 elements. The lane takes a factor beat every
       other cycle, and the point step's reads have priority.
     - bench run ``workload``; lane bench assertion on the factor SRAM port.
       775 cycles an element (whole sign-off of the lane at ``6f46d79``, ``runs/signoff.rst``)
   * - R3
     - Element records that follow a flush at once add into bank 7 before
       bank 7 is drained, so their results leave in this flush and are
       cleared from the next.
     - serious
     - After a flush record the ingress accepts nothing until the egress has
       sent the drain's last beat.
     - bench run ``flush``: flush with egress backpressure, records at once
   * - R4
     - A bank with one port register loses a request when an add stalls on
       a hazard while a registered ``breq_ready`` is still high, and read
       data has no register when ``brsp_ready`` falls.
     - minor
     - Two-entry skid buffers on the bank's request input and response
       output.
     - bench run ``hotspot`` (all lanes adding to one node); protocol model
       of the bank pipeline
   * - R5
     - The 64-bit basis SRAM has no write mask, so a 32-bit write of the
       high half overwrites the low half.
     - minor
     - A staging register holds the low half, and the word is written when
       its high half arrives.
     - bench run ``basis``
   * - R6
     - A one-cycle fabric reset during a core read restarts the fabric
       side's synchronizer at 0, and the first access after it completes on
       the old acknowledge.
     - serious
     - Four-phase handshake. After either reset the fabric side starts no
       access until the synchronized acknowledge has read low for eight
       fabric cycles.
     - bench run ``fabric_reset``
   * - R7
     - A closed clock gate keeps a stalled scatter-add in the lane's request
       register through a core reset, and the stale value is added into the
       cleared accumulators.
     - serious
     - Every clock gate is open while its domain is in reset.
     - bench run ``core_reset_stall``; four-state simulation
   * - R8
     - A core reset in mid-record lets the neighbour's next beat be taken as
       a header, and a drain cut in mid-stream has no ``tlast``.
     - serious
     - Each stream is reset with ``core_rst_n`` at both ends, and the AHB
       with ``fabric_rst_n``. A reset abandons the transfer in flight, and
       the first beat after a core reset is a header.
     - bench run ``core_reset``
   * - R9
     - With a free order of adds no relative bound holds where partial sums
       overflow or are flushed.
     - minor
     - The bound of the interface specification holds while no partial sum
       reaches 2\ :sup:`127`, and the bench's shared-node data stays in that
       range.
     - bench run ``shared``
   * - R10
     - The locked cell limits are twice the planned sizes.
     - minor
     - No change. The limit is a ceiling, and the counted size is reported
       against 26,000 and 14,000.
     - cell count at the first synthesis
   * - R11
     - The seven macros stack 228.8 um high and do not fit two edge columns
       of a 108 x 95 um lane.
     - serious
     - Lane about 91 x 125 um with the short edge on the spine, macros in a
       west column of 112 um and an east column of 116.8 um.
     - lane floorplan run and its picture: 90.342 x 123.930 um, columns of
       112.4 and 117.4 um with the 0.192 um stacking gaps (``1_floorplan`` at
       ``6f46d79``)
   * - R12
     - The lane area left out the growth factor of 1.25 and would be 62%
       utilized.
     - serious
     - Outline from (cell area x 1.25 + 2,796 um\ :sup:`2`) / 0.56.
     - floorplan check on the placed lane: 53.9% placed, 55.9% routed
       (``6_place`` and ``9_route`` at ``6f46d79``)
   * - R13
     - A top share of 1.5% of IR drop is not met with the bump pitch of the
       plan.
     - serious
     - Limits of 0.5% for the lane and 2.0% for the top, bumps of 16 um on a
       40 um grid, and an IR run on the first floorplan.
     - IR run on the first floorplan of both levels: lane 0.20% (VDD) and
       0.31% (VSS), top 1.37% and 1.07% with the 96 um spine (``6_place`` at
       ``6f46d79``). Sign-off on the routed lane first read 1.18%, then
       0.61% with wider straps; with M5 straps on a 2.7 um pitch it reads
       0.40% (``runs/closure.rst``)
   * - S1
     - A fabric reset clears or reloads the bridge's held address and data
       while the core side samples them, and a core reset does the same to
       held read data.
     - serious
     - Held address, control and data on both sides have no reset, their
       clock gates follow the load enable alone with no reset term, so each
       group loads with the flag that announces it at any skew of a reset's
       assertion, and they change only when a new access starts.
     - bench run ``fabric_reset``; crossing check of the held data;
       ``make unit-bridge`` (resets reaching the handshake flops 200 ps
       after the hold gates; ``make unit-bridge-fails`` shows the gates on
       ``start`` and on ``access_valid`` with the reset failing), and its
       served cases (a served read, then a core reset pulse; the held
       response must not change until the next start, which release 1.5's
       bridge fails)
   * - S2
     - The first access after a fabric reset falls in the two cycles in
       which the slave is still in reset, and is lost with an OKAY.
     - serious
     - The address-phase capture works during the slave's internal reset,
       and ``ahb_hreadyout`` is held low until the captured access is
       served.
     - bench run ``fabric_reset`` (access in the first cycle after reset)
   * - S3
     - Each record writes 82 factor words, so with buffers 81 words apart a
       fourth record corrupts the first two factors of the next buffer.
     - serious
     - Element buffers at word bases 0, 82 and 164.
     - bench runs ``workload`` and ``buffers`` (bit-exact)

Closure findings
----------------

Findings C1 to C6 were raised on the layouts that first passed sign-off at
``3d23c06``, where the lane clock skew target was missed and several passes
rested on useful skew, an equivalence exception and a flow whose timing
disagreed with sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - ``drn_ready`` and ``brsp_ready`` reached 134 and 35 flops, most of
       them multiplexer selects of the queue heads, through a buffer tree.
       The 169 head registers were clocked about 50 ps after the lane's mean
       arrival to fit the 15% port window, so the lane clock skew was
       63.7 ps against 55.6 ps, with setup +4.1 ps and hold +1.4 ps at FF.
     - serious
     - The response and drain queues offer their head from a two-slot
       output buffer whose read slot and count alone see the ready input
       (17 and 6 flops). The late clock group is gone. ``breq_valid`` passes
       one multiplexer before ``breq_ready``, and synthesis times the ports
       against the mean arrival (clock latency zero).
     - ``make unit-skid`` and ``make unit-skid-fails``; the bench; ``make
       lane-clocks`` and ``make targets`` (lane clock skew 24.6 ps against 55.6 ps, run at ``206597d``); lane sign-off
       (setup +2.3 ps at SS, hold +6.4 ps at FF, port registers 10.1 ps from the mean; ``runs/lane_queues.rst``)
   * - C2
     - The lane's ``[[retimed]]`` entry named ``u_ingress``, ``u_seq`` and
       ``u_gather`` although no stage moves registers. Without it the rtl
       check found 106 registers and 74 macro inputs differing on a layout
       built from the same RTL.
     - serious
     - The cause was five one-bit, two-dimensional unpacked arrays of the
       sequencer (``pending_item_valid``, ``current_item_valid``,
       ``term_valid``, ``term_first``, ``term_coef_factor``), whose bits the
       check paired with other bits by name. Declared as a two-bit vector
       per slot, every register pairs, and the entry is removed.
     - sign-off ``rtl`` (6 of 6 items, no entry), ``equiv``
   * - C3
     - The router's timing of the routed top read hold -5.2 ps at SS and
       -17.3 ps at FF, while sign-off read +34.2 and +12.5 ps.
     - serious
     - The route stage extracted parasitics but never read them back, so
       the top was timed without wires, and the router's own extraction
       gives the lane 9.8% more capacitance than sign-off's. The flow now
       extracts as sign-off does and times the final layout one corner a
       session.
     - ``runs/correlation.rst`` (flow against sign-off, each corner and
       level)
   * - C4
     - Nothing acted after detailed routing.
     - moderate
     - Stage ``10_eco`` at both levels repairs setup, hold, slew,
       capacitance and fanout on the extracted routed layout, routes what
       changed and reports every change. The final files and views come
       from it.
     - ``make layout-eco-fails`` (a planted setup miss of -63.6 ps is
       mended); the ECO report of every build
   * - C5
     - The exact CYCLES count at the end of a busy stretch was left open,
       and STATUS and CYCLES during the clear were untested, so cluster
       mutant 10 survived.
     - moderate
     - ``doc/interface.rst`` states busy and CYCLES cycle by cycle, the
       model gives the figures, and the bench checks CYCLES exactly after
       every drain and the clear. Directed segments aim at survivors 95 and
       105.
     - ``make bench``, ``make bench-fails``; mutants (cluster 29 of 30 and 18 of 20, survivors 14, 95 and 105, at ``b1eb299``; ``doc/verification.rst``)
   * - C6
     - No single command built both levels and ran every sign-off and own
       check.
     - moderate
     - ``make signoff``.
     - ``runs/signoff.rst`` (the run at ``7985bc8``)

Spine findings
--------------

Findings P1 to P4 come from one reviewer who had no part in the 48 um plan and was given only the
requirements and the plan's section of ``doc/floorplan.rst``. It worked the capacity per cut, the
row-end timing to the farthest bank, the round trip, hold near the lane pins and the grid's IR
through the plan by hand. It found the cuts at 0.58 of the tracks at worst, and row-end wires of about
334 um that cost some 110 to 175 ps of the 1,111 ps cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan said the ports take every M4 track but gave no pitch. At two tracks a port, 250
       ports need 24.0 um, more than the 23 um south of the clock.
     - low
     - The pitch is stated: 0.048 um, one M4 track a port, 12 um for 250 ports.
     - ``1_floorplan`` at ``877f423`` (every port placed)
   * - P2
     - The plan placed the crossbar by its nets, with no register positions, and did not show the
       round trip of 7 cycles, equal for every requester and bank, own lane included.
     - moderate
     - The plan points to the stage table of ``doc/crossbar.rst`` (Gather round trip), which every
       pair, a lane and its own bank included, passes alike.
     - ``make targets`` (the round-trip bench, 64 pairs) of ``make signoff`` at release 1.1
       (``ff91d70``): 7 cycles for every requester and bank
   * - P3
     - The lane clock pins now hang 24 um from the trunk instead of 48 um, which moves the lanes'
       registers against the top's by about 2.4 ps; the skew was measured on the 96 um layout.
     - low, found moderate
     - Measure the skew between levels again on the 48 um layout. Measured at ``dadb060``, the
       lanes' registers came 33.8 ps before the top's at SS (release 1.0: 19.8 ps after), because
       the latest clock gate set the top's padding target 36 ps later; flat hold at FF then failed
       by 2.7 ps on an input port. A second buffer ahead of the lane pins mends it (``1bf81a2``).
     - ``make targets`` and ``make flat-timing`` of ``make signoff`` at ``dadb060`` (the miss) and
       at release 1.1 (``ff91d70``: lanes' registers 10.2 ps before the top's at SS, flat timing met
       in both modes at SS, TT and FF), at release 1.3 (``55da136``: 36.3 ps after the top's,
       whose tree is shorter since the top's gates changed, flat timing met) and at release 1.4
       (``c49c861``: 21.9 ps after the top's, flat timing met)
   * - P4
     - The plan gave no power figure and no IR result for the new outline, whose bumps feed the
       grid at 504 points instead of 576.
     - low
     - Sign-off's ir is fed at the strap points under the bumps, and the floorplan IR run takes
       each lane at its sign-off power (48.7 mW). M8 and M9 straps are 2.0 um at 6 um a net, since
       the floorplan run read 2.888% on VSS with the earlier straps (``runs/bump_feed.rst``).
     - ``make signoff`` at release 1.4 (``c49c861``): sign-off's bump-fed ir reads 0.73% (VDD) and
       0.79% (VSS) at 393.7 mW; the floorplan run at ``6_place`` reads 0.864% and 1.403%
       (``runs/signoff.rst``)

The output-buffer change of C1 was read before it landed by a reviewer who
had no part in it, who tried to break it at each port under backpressure,
with each reset alone in mid-traffic, and under scan. The reading was backed
by an unbounded proof of the new queue against the old one and against a
queue model, with reset, valid, data and ready free in every cycle, for the
shapes 4x2, 33x2, 4x3, 20x3, 5x5 and 1x4 (the 129x3 shape did not finish
and was stopped), and by four-state runs from random start states. No
functional defect was found: ordering, occupancy, ``level``, ``in_ready``,
latency, reset and scan behaviour equal the old queue's. Three defects were
found and mended before the change landed: notes on the late head group left
in ``doc/constraints.rst`` and ``doc/floorplan.rst``, a claim that the ready
input passes one gate (it passes two or three), and a clock-gating exception
that matched nothing. Two observations stand. After a shift without a reset,
the read slot copies may disagree, so functional use after scan needs a
reset, as before. The module has no internal assertion on the one-hot read
slot.

The remaining exception entries were read again against the netlist as
built. The lane's ``[[inserted]]`` scan ports and its unread ``test_mode``,
and the cluster's scan ports, unread ``ahb_htrans[0]``, lockup latches and
three crossing entries each hold as their reasons state, and sign-off's
``structure`` and ``crossings`` checks pass with them.
