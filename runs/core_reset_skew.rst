Core reset at the lanes' ports
==============================

The synchronized core reset falls asynchronously when ``core_rst_n`` is
asserted, and every register of the top's units takes it as a synchronous
reset. At the first core edge after the assertion each flop and each clock
gate therefore sees the reset or not, by the skew of the reset net. The lanes
take their reset two core cycles later, through ``lane_rst_n`` and their own
``reset_n`` register, so in the cycle after that edge they still take what
the top offers them.

In release 1.2 (``a40cc2a``) two kinds of group broke under that skew:

- the basis word of the register block. ``cfg_basis_addr``,
  ``cfg_basis_data`` and the staging register reset to 0 behind gates that
  opened on the reset, ``cfg_basis_valid`` took the reset in its own logic,
  and ``access_valid`` from the bridge held a reset term of its own. A basis
  write cut in its core-side cycle could pulse with address and data already
  cleared, and the lanes then wrote 0 into table word 0, or it could end
  with OKAY while its pulse had been reset. A cut low-half write could end
  with OKAY and leave the staging register cleared;
- beats held for a lane: the ingress bus, the crossbar's responses and its
  bank requests. Their data registers have no reset, but their gates opened
  on the reset, so the data changed under a valid that stayed high.

Fix (``d285c01``)
-----------------

The staging register, ``cfg_basis_addr``, ``cfg_basis_data`` and
``cfg_basis_valid`` have no reset, and their gates follow the decoded write
alone. ``access_valid`` is ``request_core`` and not ``wait_request_low``, with
no reset term, and it sets ``wait_request_low``, so a write is made once and
``acknowledge`` can only rise together with it. The gates of the ingress
bus, of the crossbar's responses and of its bank-request queues follow their
load alone (``feo_skid`` takes ``GATE_IN_RESET``, which stays on for every
other queue, so the lane's netlist is unchanged byte for byte). Synthesis of
the top gives 16,231 cells, against 16,602.

Unit benches
------------

Both benches give each use of the reset in the units' text its own copy of
the reset, asserted at once or 200 ps late, and try all at once, each alone
late, each alone early and 16 random masks (``doc/verification.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2 (``-fails`` target)
     - mended RTL
   * - ``make unit-regs``, odd write
     - 719 of 8,200 runs fail: a pulse to word 0 with zero data (614), OKAY
       without a pulse (105)
     - 0 of 5,800 fail: OKAY with its pulse 390, ERROR with its pulse 5,410
   * - ``make unit-regs``, even write
     - 8,200 of 8,200 fail: the staging register cleared
     - 0 of 5,800 fail: OKAY 484, ERROR 5,316, the staged half kept in each
   * - ``make unit-spine-reset``, ingress bus
     - 21 of 140 fail: lane 5 takes beat 3 for its held beat 2
     - 0 of 132 fail
   * - ``make unit-spine-reset``, crossbar
     - 39 of 156 fail: a response to node ``c27`` for one to ``a13``, an add
       for a held gather
     - 0 of 148 fail for responses and 0 of 148 for bank requests

The runs that fail on release 1.2 are those in which a valid's reset is late
and its data's gate or reset early. The fewer runs on the mended RTL are the
fewer sites it has. The four-state simulator gives the same counts as
Verilator in every line. The locked cluster bench passes 16 of 16 items at
775 cycles an element, and the round trip is 7 cycles for every requester
and bank (``tests/roundtrip/run.sh``). ``make xcheck``, ``make unit-bridge``
and the development bench (``tests/top/run.sh``, both simulators) pass.

Layout
------

The top was laid out again from the new netlist, with no change of flow or
settings. ``make signoff`` at ``d285c01``, in a fresh clone beside the locked
copy and into an empty build folder, passed every check of both levels but
the cluster's ``record``, whose figures moved::

   build          pass     329 s
   lane           pass     328 s  SIGNOFF PASS feo_lane: 29 passed; ...
   cluster        FAIL     863 s  SIGNOFF FAIL kauai_feo (not signed off): 29 passed; failed: record; ...
   checks         pass    1221 s
   checks-fails   pass      41 s

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - ``d285c01``
   * - cells at synthesis
     - 16,602
     - 16,231
   * - setup slack, SS (sign-off)
     - +46.7 ps
     - +96.1 ps
   * - hold slack, FF (sign-off)
     - +9.0 ps
     - +6.2 ps (``scan_in[4]`` into an egress spare register)
   * - wire length
     - 416,694 um
     - 430,233 um
   * - power, workload at TT
     - 394.2 mW
     - 393.6 mW
   * - lanes' registers against the top's, SS
     - 7.9 ps before
     - 36.3 ps after (top 459.1 ps, was 493.7)

``signoff run --record`` in the same build wrote ``runs/signoff.csv``
(``55da136``). The top's tree to its registers is 34.6 ps shorter, while the
trunk ahead of the lane pins is the fixed setting ``trunk_lane_stages``, so
the lanes now sit 36.3 ps after the top's registers, inside the 55.6 ps
bound. Flat timing passes in both modes at SS, TT and FF, and the worst
hold across the lane boundary is +9.1 ps at FF (+15.2 ps in release 1.2,
``runs/top_margins.rst``).

Not checked
-----------

- The lanes' side. That they write the table from a pulse taken in the
  cycle after the assertion, and a vector-load beat into the input vector,
  rests on their registered reset, which every lane flop takes at one edge.
- A skew of the reset's release, and skew between copies of one line in a
  generate loop.
- Groups inside the top's units. They may take wrong data at the assertion
  edge, but only registers of the top sample them, and every valid among
  those is reset at the next edge. This was reasoned, not simulated.

Core reset with no access in flight (release 1.4)
=================================================

Release 1.3 took the reset term out of ``access_valid``. Its request
synchronizer reset to 1 and ``wait_request_low`` to 1, each in its own
flops. Where the synchronizer's second stage saw the assertion at the first
edge and ``wait_request_low`` at the next, ``access_valid`` was high for the
cycle between with no access in flight, and the register block served the
held access, the last one that the fabric side had started, once more. A
replayed read or CTRL write is undone by the reset. A replayed basis write is
not, and if it had been refused while busy, and ``core_ready`` saw the reset
late while the sources of ``STATUS.busy`` saw it early, the refused write took
effect: the odd write pulsed word 4 with its data to every lane, the even
write loaded the staging register.

Fix (``5c2fbdc``)
-----------------

The request synchronizer resets to 0. Every flop that makes ``access_valid``
now takes at its reset the value that holds it low, so at any skew of the
assertion ``access_valid`` can fall but never rise, and a core reset alone
starts no access. A request still high when the reset ends is served while
``core_ready`` is low, so it writes nothing and ends with ERROR. No other
file changed.

.. list-table:: ``make unit-regs``, refused-write cases (64 masks, 5 phases)
   :header-rows: 1

   * - case
     - release 1.3 (``-fails`` target)
     - ``5c2fbdc``
   * - odd, index 9 refused
     - 20 of 320 runs fail: word 4 pulsed with ``cccccccc33333333``
     - 0 of 320 fail: ERROR, no pulse, staging register ``33333333``
   * - even, index 8 refused
     - 20 of 320 runs fail: staging register ``dddddddd``
     - 0 of 320 fail: ERROR, no pulse, staging register ``33333333``

The 20 failing runs are the four masks with the request synchronizer and the
status registers early and ``wait_request_low`` and ``core_ready`` late, at
each of the five phases, in both simulators. The cut-write cases of release
1.3 print the same lines as before on the mended bridge (odd: 0 of 5,800
fail, OKAY with its pulse 390, ERROR with its pulse 5,410; even: 0 of 5,800,
the staged half kept), so a basis write cut by a core reset still reaches the
table whenever it ends with OKAY. The locked cluster bench passes 12 of 12
runs at 775 cycles an element, and ``make unit-bridge`` and ``make
unit-spine-reset`` pass unchanged.

Other flags whose reset value stands for a request or a valid were read in
the RTL. In the top's core domain only ``u_request_sync`` did.
``wait_request_low`` (1) holds ``access_valid`` low, ``CTRL.ingress_enable``
(1) reaches only the ingress's ``ready_q``, which is itself in reset by the
second edge, and the ingress's ``record_kind`` (drop) reaches only slots
read behind a count that resets to 0. The egress's ``source_lane`` selects
the lane whose drain beat is taken, so at the second edge a lane may give up
a beat of a drain that the reset abandons anyway. The queues' ``read_slot_0``
is built only in the lanes' queues, and the lane resets from its registered
``reset_n`` at one edge. In the fabric domain the acknowledge synchronizer (1) makes ``done``,
which only clears ``request`` and the slave's state, both in reset too, while
the slave's ``finish`` and ``error_begin`` carry the reset.

Layout
------

The top was laid out again from the new netlist, with no change of flow or settings. Synthesis gave
16,657 cells against 16,231, with the same 4,376 registers: the change of one reset value moved the
synthesizer's mapping by 2.6%. ``make signoff`` at ``5c2fbdc``, in a fresh clone beside the locked
copy and into an empty build folder, passed every check of both levels but the cluster's
``record``, on its cell count and cell area::

   build          pass     400 s
   lane           pass     496 s  SIGNOFF PASS feo_lane: 29 passed; ...
   cluster        FAIL     969 s  SIGNOFF FAIL kauai_feo (not signed off): 29 passed; failed: record; ...
   checks         pass    1358 s
   checks-fails   pass      72 s

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - ``5c2fbdc``
   * - cells at synthesis, placed at the top
     - 16,231, 24,959
     - 16,657, 26,178
   * - setup slack, SS (sign-off)
     - +96.1 ps
     - +94.1 ps (``s_axis_tdata[2]`` to ``u_ingress.record_error``)
   * - hold slack, FF (sign-off)
     - +6.2 ps
     - +10.7 ps (``u_regs.cfg_basis_data[31]`` into lane 0's port)
   * - wire length
     - 430,233 um
     - 427,144 um
   * - power, workload at TT
     - 393.6 mW
     - 393.7 mW
   * - lanes' registers against the top's, SS
     - 36.3 ps after
     - 21.9 ps after (top 468.3 ps, was 459.1)
   * - SLVT share of the top's placed cells
     - 2.6%
     - 7.1%

``signoff run --record`` in the same build wrote ``runs/signoff.csv`` (``c49c861``). The ECO stage
changed no cell, as in 1.3, so no ECO or metal-change script became unneeded. Flat timing passes in
both modes at SS, TT and FF, and the worst hold across the lane boundary is +11.7 ps at FF
(``runs/top_margins.rst``).

A served access served again after a core reset (release 1.6)
==============================================================

Release 1.4 reset the request synchronizer to 0, so that a core reset alone
starts no access. After the release the synchronizer then read 0 for two core
edges whatever ``request`` was, and ``wait_request_low`` fell at the first of
them. A request still high at that point was served once more, even one that
the core side had served just before the reset and whose acknowledge the
fabric side had already caught. ``held_rdata`` and ``held_error`` loaded again,
with ERROR and STATUS after the reset (``0x00000004``, clearing set), at a core
edge that can fall inside the fabric side's sampling of them. A pulse of
0.3 ns on ``core_rst_n`` in the second core cycle after a STATUS read was
served, with no core edge in it, shows it in zero-delay simulation.

Fix (``5432e5b``)
-----------------

Two flops, ``request_filled``, reset to 0 and shift in 1 at every core edge.
``wait_request_low`` falls only where ``request_filled[1]`` is high and
``request_core`` is low, that is once the synchronizer holds a sample of
``request`` taken after the reset and that sample is low. A request still high
when a core reset ends is therefore not served after it. The fabric side ends
it with OKAY and the data read at the serve, if it caught the acknowledge
before it saw ``core_ready`` low, and otherwise with ERROR. The new flops only
gate the fall of ``wait_request_low``, so at any skew of the assertion
``access_valid`` can fall but never rise, and outside a reset the bridge works
as before. The argument does not depend on the reset's length: the
synchronized reset is low at one core edge at least for every flop, however
short the pulse on ``core_rst_n``, and it is released at one edge for all of
them, from which ``request_filled`` counts. The served cases below try two lengths, and other lengths and skews
rest on this argument. No other RTL file changed.

.. list-table:: ``make unit-bridge``, served cases (50 phases, four arrivals, cycles 1 and 2)
   :header-rows: 1

   * - case
     - release 1.5 (``-fails`` target)
     - ``5432e5b``
   * - served STATUS read, 0.3 ns pulse with no core edge
     - 400 of 400 runs fail: served twice, ``held_rdata`` changed to
       ``00000004``, ``held_error`` to 1 (OKAY ``00000000`` 112, ERROR 288)
     - 0 of 400 fail: served once, OKAY ``00000000`` 200, ERROR 200
   * - served STATUS read, 0.8 ns pulse over one core edge
     - 344 of 400 fail, the same faults (every run in cycle 1, 36 of 50 at
       each arrival in cycle 2)
     - 0 of 400 fail: served once, OKAY ``00000000`` 236, ERROR 164

Both simulators give the same lines. The core and fabric cases of the bench
print the same 400 lines as before on the mend, on release 1.5's bridge and on
the broken copy. The bench's new wait-states case gives the same counts on
both (idle 4 or 5, back to back 14 or 15, one idle cycle apart 14), so the
mend leaves the AHB timing that Top units states as it was. ``make unit-regs``
passes with the new site of the bridge (refused-odd and refused-even 0 of 640
runs fail; odd 0 of 6,200, OKAY with its pulse 448 times; even 0 of 6,200, the
staged half kept), and ``unit-regs-fails`` still fails releases 1.2 and 1.3 with
the lines it requires. ``make unit-spine-reset`` passes. The locked cluster bench
passes 16 of 16 items at 775 cycles an element, and ``make targets`` gives a
round trip of 7 cycles for every requester and bank.

Flags read for the same cause, a flag that takes a synchronizer's reset value
for the other domain's level:

- ``u_request_sync`` (0) in the core domain: the fault, mended.
- ``u_acknowledge_sync`` (1) in the fabric domain: the acknowledge-low count
  advances only on a 0, so after a fabric reset it waits until the
  synchronizer holds real samples, and a start needs eight of them.
- ``u_core_ready_sync`` (0): it makes ``done`` only together with ``request``,
  which is 0 after a fabric reset until the next start, ten or more fabric
  cycles later, long after the synchronizer has refilled. ``start_allowed``
  and the slave's ``pending`` wait for the same count.
- The slave's ``state``, ``hresp_q`` and ``ahb_hrdata`` reset with the fabric
  domain and take ``done`` and ``done_error`` only in ``STATE_WAIT``, which a
  start enters. ``hreadyout_q`` has no reset and follows the bus.

A fabric reset lowers ``request``, and the next start comes only after the
acknowledge has read low for eight cycles, so the core side sees the request
low between two accesses and serves each at most once. This was reasoned,
not simulated, for fabric resets of other lengths than the bench's.
