Verification
============

The cluster is verified at its ports by one self-checking testbench,
``kauai_feo_tb``, written from the *Kauai-FEO interface specification* and
the reference model alone. It holds a single ``kauai_feo`` instance named
``dut``, drives its record stream, drain stream and AHB-Lite slave through
bench models that follow the protocols, and checks every drained value and
every register response. Expected values are generated from the reference
model before the run, so the bench itself does no arithmetic. The bench runs
unchanged in the two-state simulator that sign-off uses and in the
four-state simulator.

Testbench
---------

``core_clk`` runs at the period given by ``+period_ns`` (1.111 ns by
default) and ``fabric_clk`` at 2.5 ns, starting 0.37 ns later, so the edges
of the two clocks drift against each other over a run. Every bench process
samples the ports shortly before a rising edge and drives them on the
falling edge. No bench process then shares a time step with the design's
flip-flops, which keeps the two simulators in agreement, because they order
a process woken by a clock edge differently against the design's updates.

.. list-table:: Bench models
   :header-rows: 1
   :widths: 18 14 68

   * - model
     - port
     - behaviour
   * - record source
     - ``s_axis_*``
     - Sends the run's stream segments in order and holds each beat until it
       is taken. Gaps in ``s_axis_tvalid`` are drawn at a rate that the run
       sets. When ``core_rst_n`` falls, ``s_axis_tvalid`` falls at once and
       the rest of the segment is abandoned. A segment queued during the
       reset has its header offered as ``core_rst_n`` rises.
   * - drain sink
     - ``m_axis_*``
     - Stalls ``m_axis_tready`` at a random rate, or holds it low for a set
       number of cycles at a set beat. It holds ``m_axis_tready`` low during
       a core reset and abandons the drain in flight.
   * - AHB-Lite master
     - ``ahb_*``
     - Single or back-to-back transfers of type NONSEQ, SEQ, IDLE or BUSY.
       ``ahb_hready`` is ``ahb_hreadyout``, as for a single slave. When
       ``fabric_rst_n`` falls, the master goes IDLE at once and abandons the
       transfer in flight.
   * - watchdog
     -
     - Fails the run after 30,000 core cycles without a stream beat, a drain
       beat or an AHB response, and after 400,000 core cycles in all.

Registered outputs are allowed one clock edge to show an asynchronous reset,
so the checks made during a reset start at the second sampling point after
its assertion.

.. list-table:: Checks made in every run
   :header-rows: 1
   :widths: 52 48

   * - check
     - specification section
   * - every drained value within its expected range, never unknown or
       subnormal
     - Numbers; Ordering and shared resources
   * - ``m_axis_tlast`` on beat 1,023 alone; a beat held unchanged until its
       handshake
     - Drain stream; Ports
   * - no record beat accepted from a flush header until the drain's last
       beat
     - Flush record
   * - ``m_axis_tvalid`` high only while a flush is outstanding, and low in
       a core reset
     - Core reset alone
   * - ``s_axis_tready`` low in a core reset and for at least 128 cycles
       after its release
     - Core reset alone
   * - every ERROR response in two cycles; ``ahb_hreadyout`` high and
       ``ahb_hresp`` OKAY during a fabric reset
     - Registers; Fabric reset alone
   * - no unknown ``s_axis_tready``, ``m_axis_tvalid``, ``ahb_hreadyout`` or
       ``ahb_hresp`` once reset has acted
     - Ports
   * - ``CYCLES`` exactly 0 after the clear at start-up, and exactly the
       count of the busy ledger wherever a run checks it
     - Busy status and cycle count
   * - every segment sent, every drain closed, every basis group written
     -

Each failed check prints a line starting ``BENCH FAIL`` with what was
expected and what was seen. The last line of a run is ``BENCH PASS`` or a
``BENCH FAIL`` count.

Stimulus and expected results
-----------------------------

``tests/gen_cases.py`` builds every run from the reference model and writes
four files per run into ``tests/cases``, each opening with a comment line
that names the generator. All data is generated from fixed seeds.

.. list-table:: Case files of a run
   :header-rows: 1
   :widths: 30 70

   * - file
     - entry
   * - ``tb_RUN_stream.hex``
     - one record-stream beat: 4 flag bits (bit 0 ``tlast``, bit 1 last beat
       of a segment, bit 2 a pause) and 128 data bits. A pause entry is not
       sent. It holds ``s_axis_tvalid`` low for the number of cycles in its
       low 32 data bits before the next beat is offered.
   * - ``tb_RUN_basis.hex``
     - one basis-table write: 4 flag bits (bit 0 last write of a group), the
       8-bit value index and the 32-bit value
   * - ``tb_RUN_drain.hex``
     - the lowest and highest acceptable word of one drained value, 4,096 a
       drain
   * - ``tb_RUN_counts.hex``
     - the numbers of segments, drains and basis groups, then the register
       timing of the reference model in the order of ``TIMING_NAMES`` in
       the generator

The basis is the quadratic Lagrange basis on nodes -1, 0 and 1 and its
derivative, at the three Gauss-Legendre points. The second table of the
``basis`` run uses nodes at -0.866, 0 and 0.866 and scales the derivative by
1.25. The factors of each point are G = w(q) k M M\ :sup:`T`, with w(q) the
Gauss weight, k drawn from 0.5 to 2 per element and M the identity plus
entries drawn from -0.2 to 0.2. Input values are drawn from -1 to 1. The
``buffers`` run also loads values with exponents from 2\ :sup:`-60` to
2\ :sup:`60`, signed zeros, subnormals, values near 3 x 10\ :sup:`38` that
overflow and values near 10\ :sup:`-37` that underflow. Records carry random
bits in their ignored fields where a run asks for it.

Some elements of the ``buffers`` run are built for one event each. One,
drawn again until the model shows it, adds an infinity into a node that
already holds the infinity of the other sign, in node-list order, so the
bank's adder must give the canonical NaN. Two elements have factors Gxx and
Gxy chosen at every point so that the second multiply-add of hx,
fma(Gxy, gy, Gxx gx), is one addend bit above a rounding tie. The partial
sum Gxx gx is 2\ :sup:`-36` to 2\ :sup:`-33` of the product, and its lowest
set bit lies two places below the product's last place. The exact sum rounds up only
because of that bit, so an FMA that loses a shifted-out bit shows a
last-place error in the element's results.

A node is checked exactly when, between two ordering points, all its addends
come from one element, so their order is the node-list order. A vector load
and a flush are ordering points, because their headers wait for idle lanes.
Any other node is checked against the bound of the section Ordering and
shared resources: the generator forms the exact sum of the addends and
accepts every binary32 word within (n-1) x 2\ :sup:`-24` x sum(\|x\|) +
n x 2\ :sup:`-126` of it. It also checks that the model's own order lands in
that range and that no node leaves the range in which the bound holds.

Busy ledger
-----------

The bench works out the expected ``CYCLES`` from the stream handshakes and
the register timing that the reference model gives in
``model/feo_model.py`` and the generator writes into each run's counts
file. A stretch of busy cycles opens in the cycle after a header's
handshake. A drain closes it in the cycle after its last beat. An element or
vector-load stretch ends inside the cluster, so it stays open until a
vector-load or flush header that waited at the port for at least two cycles
is accepted. The stretch then ended ten cycles before that header. A record
that arrives while a stretch is open joins it when an element of the
stretch is less than 770 cycles old or a vector load ended at most seven
cycles before. Each basis write of an odd value index below 18 adds nine
cycles. A core reset starts the ledger again from 0.

The ledger gives up, and every later exact check of the run fails, after a
dropped header, a write of 0 to ``ingress_enable``, a basis write in a busy
stretch, a held-back header taken at once, or a record that may have met an
idle cluster. ``registers`` starts it again from a read taken once STATUS
shows the cluster idle. ``fabric_reset`` and ``load_pace`` make no exact
check, because the first writes CTRL during its resets and the second ends
on vector loads. Reads taken while a drain runs are checked against the
count of every cycle that the read may have sampled.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 15 47 22 16

   * - run
     - stimulus and checks
     - specification sections
     - review findings
   * - ``workload``
     - Basis load, a full vector load, and 160 elements of a 4 x 4 x 10 mesh
       of quadratic hexahedra whose nodes are spread over all banks, offered
       back to back so that every element buffer stays full, then a flush.
       Shared mesh nodes are checked against the bound, the others exactly.
       Prints ``FIGURE element_cycles``: 8 times the cycles between the
       acceptance of element headers 32 and 159, over the 127 records
       between them, rounded up.
     - Element computation; Ordering and shared resources
     - R1, R2, S3
   * - ``buffers``
     - 80 elements on disjoint nodes, some repeating a node inside an
       element, five a lane: 40 offered back to back, then 40 with 50%
       ``s_axis_tvalid`` gaps and 20% drain stalls. Every value exact, with
       the wide data above, opposite infinities at one node and point steps
       that round up on the addend's last bit. Then twelve rounds, each a
       one-beat vector load and 16 elements, so every lane takes two,
       lane 0 first. The last beat of lane 0's second record is held back
       by 280 to 302 cycles, in steps of 2, and lands on the lane's result
       reads at the end of its first element, so its second word has to
       wait in two of the rounds.
     - Numbers; Element record; Element computation
     - S3
   * - ``shared``
     - 48 elements whose 27 nodes are drawn from a pool of 96, so most nodes
       get addends from several lanes, with 10% gaps and stalls. Checked
       against the bound.
     - Ordering and shared resources
     - R9
   * - ``hotspot``
     - 24 elements: every other one adds all 27 results into one node, the
       rest add five of them there. Checked against the bound. Then eight
       elements that gather and add only one node of bank 3, one spread
       over the other banks, and 16 that gather at bank 7, every third one
       with two nodes of bank 3 ahead of each of bank 7, so that bank 7's
       responses queue behind a lane that waits at bank 3. The same again at
       bank 0, which fills lane 0's own response queue. Then 16 lone
       elements, each behind a one-beat vector load that waits for idle
       lanes, with 26 nodes in one bank and the last in another, so that
       the final scatter-add crosses the crossbar into a bank while every
       other unit has gone idle. ``CYCLES`` is exact after each drain.
     - Ordering and shared resources; Busy status and cycle count
     - R4, R9
   * - ``vector``
     - 24 elements gather, then five vector loads rewrite the nodes around
       4,095 and 0, across the banks at nodes 511 and 2,047, one overlapping
       another, with bits 17:16 of ``start`` set, and 24 elements gather the
       same nodes again. A full load starting at node 3,072 wraps to 0, and
       24 more elements gather. All exact, because each load is an ordering
       point.
     - Vector-load record
     -
   * - ``load_pace``
     - A full vector load and four short ones, with no two payload beats of
       a record accepted in consecutive cycles.
     - Vector-load record
     -
   * - ``flush``
     - 16 elements, a flush, 16 elements on the same nodes and a second
       flush, back to back, with 50% drain stalls, a 400-cycle stall at
       beat 900 of the first drain and a 300-cycle stall before the second.
       STATUS reads exactly busy and draining during the stall. Each drain
       holds only its own elements. A third drain runs with 80% stalls.
       While it runs, STATUS must read exactly busy and draining, and two
       reads of CYCLES must each give the ledger's count in a cycle that the
       read spans. After its last beat STATUS must read 0 and CYCLES the
       ledger's count exactly, and 200 cycles later the same. The whole run
       is followed by the ledger: a basis load, a vector load, elements
       behind it, flush headers held back behind elements, and elements
       right behind a drain.
     - Flush record; Drain stream; Busy status and cycle count
     - R3
   * - ``basis``
     - The whole basis window, unused values carrying NaN, infinity and
       random words, then 16 elements. A second table is written with a low
       half overwritten before its high half, a high half written before its
       low half, and a low half left in the staging register for the next
       word, then 16 elements use it.
     - Registers; Element computation
     - R5
   * - ``registers``
     - Reset values, ERROR for an unmapped or misaligned address, a size
       other than word, a write to ID, ELEMENTS or CYCLES and a read of the
       basis window; zero-wait OKAY for IDLE and BUSY; pipelined NONSEQ and
       SEQ reads; CTRL bits 31:1; ``ingress_enable`` holding a record back
       and letting a begun record finish; ``record_error`` from reserved
       types, a vector load of count 0, an early and a missing ``tlast``,
       cleared by a write of 1 alone; basis writes while busy answered
       ERROR with the table unchanged; STATUS exactly busy while elements
       run; CYCLES 0 after reset, still over 200 idle cycles and exact over
       8 elements and a drain; ELEMENTS.
     - Records; Registers
     -
   * - ``core_reset``
     - A core reset at beat 20 of an element record with a read in flight,
       which must end with ERROR, and one at beat 500 of a drain. After each
       the next record is offered as the reset ends and STATUS is read from
       the first fabric cycle: ERROR until the clear ends, OKAY no earlier
       than 128 cycles after the release. Registers are back at their reset
       values, and the next elements reuse the nodes of the abandoned ones,
       exactly, so any value left in the accumulators shows.
     - Core reset alone
     - R8
   * - ``core_reset_stall``
     - Four times, 24 elements add all their results into one node, and a
       core reset falls once ELEMENTS reads 10 to 16 and 0 to 75 cycles
       later, while the lanes queue on the crossbar for that node. The bench
       cannot see a lane's request register, so the reset points are
       spread. A flush after each clear must drain zeros, CYCLES must read
       0 after each clear and exactly the flush's busy cycles after its
       drain. Then 40 elements start from the reset's lane order: lane 4's
       three add into nodes away from the hot node's bank, the other 21 all
       into the hot node, and 16 more hold their node beats back by 60
       cycles, so that lane 4 may get two records in a row. Then 16
       elements check the cluster against the bound.
     - Core reset alone; Busy status and cycle count
     - R4, R7
   * - ``fabric_reset``
     - 48 elements run while nine fabric resets cut reads at points spread
       over the read's wait states, one of them ten cycles long, the rest
       one cycle. Each is followed in the first fabric cycle by a NONSEQ read
       of ID or write of CTRL, which must be served with the right data or
       effect. The drain and ELEMENTS show that the core went on undisturbed.
     - Fabric reset alone; Bridge data
     - R6, S1, S2

Running the bench
-----------------

The targets below are in ``mk/sim.mk``. Each run's log is written to
``build/tb``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - command
     - action
   * - ``make bench``
     - builds the bench with the RTL of ``rtl/`` and the macro and cell
       models of ``rtl/sim/`` in Verilator (``--binary --timing``, the
       warning set of sign-off) and runs every run, printing the verdict,
       simulated core cycles, wall time and figure of each
   * - ``make bench4``
     - the same runs in the four-state simulator named by ``SIM4``; a run
       also fails when the simulator exits non-zero
   * - ``make cases``
     - writes the case files again from the model into ``tests/cases`` and
       fails if they differ from the committed ones
   * - ``make bench-fails``
     - writes the ``flush`` run's cases with one figure of the register
       timing moved (``gen_cases.py --skew NAME=CYCLES``) into
       ``build/tb/skew`` and runs the bench on each with ``+cases=FOLDER``.
       It fails unless every one fails a ``CYCLES`` check.
   * - ``make unit-bridge``
     - the AHB slave, bridge and register block alone
       (``tests/unit/run_bridge.sh``), in both simulators, with the
       synchronized resets' assertion reaching every flop 200 ps after the
       two hold gates' enables. A CTRL read cut by ``core_rst_n`` 111 ps
       before the edge that ends its core cycle must end with ERROR or OKAY
       ``0x00000001``, and a CTRL write cut by ``fabric_rst_n`` 0.1 ns before
       its start edge must not repeat the STATUS write before it, over 50
       phases of ``fabric_clk`` and 0 to 3 idle fabric cycles. In the served
       cases a STATUS read is served with ``0x00000000``, and ``core_rst_n``
       then pulses low in the first or the second core cycle after the
       serve, for 0.3 ns from 89 ps after a core edge (no core edge in the
       pulse) or for 0.8 ns from 111 ps before one (one edge). The bridge's
       core side and the register block each read the assertion at once or
       200 ps late, over 50 phases of ``fabric_clk``. From the serve until
       the next access starts, ``access_valid`` must be high in exactly one
       core cycle and ``held_rdata`` and ``held_error`` must not change. The
       read must end, with ERROR or OKAY ``0x00000000``, and an ID read after
       the clear must end with OKAY. In the wait-state case three ID reads
       follow each other, over 50 phases of ``fabric_clk``, and each must
       end with OKAY ``0x46454f01``. The first starts 16 fabric cycles after
       ``start_allowed`` is high following start-up and must have four or
       five wait states. The second is back-to-back, its address phase
       driven in the first read's last data cycle, and must have 14 or 15.
       The third follows one IDLE transfer and must have 13 or 14. A bus
       monitor counts the fabric edges from each completing edge to the
       next address phase taken, which must be 0 for the second read and 1
       for the third. A wait state is a data-phase cycle with ``hreadyout``
       low.
   * - ``make unit-bridge-fails``
     - the same on a copy whose hold gates take ``start`` and
       ``access_valid & core_rst_n``, which carry the reset, on release
       1.5's bridge (``tests/cases/release_1_5``, ``run_bridge.sh --release
       1.5``), whose ``wait_request_low`` falls at the first core edge after
       a core reset's release, before the request synchronizer has refilled,
       and on a copy whose acknowledge-low count allows a start after four
       fabric cycles in place of eight (``run_bridge.sh --short-count``).
       It fails unless, in both simulators, the core and fabric cases fail
       on the first copy, on release 1.5 the core and fabric cases pass while
       the served cases report a read served twice and a changed
       ``held_rdata`` and ``held_error``, and on the short count the
       wait-state case fails with no back-to-back read at 14 or 15 wait
       states.
   * - ``make unit-regs``
     - the AHB slave, bridge and register block (``tests/unit/run_regs.sh``)
       in both simulators, with each use of the core reset in the register
       block and the bridge's core side given its own copy of the reset by
       ``tests/unit/reset_sites.py``, asserted at once or 200 ps late. Masks
       are all at once, each alone late, each alone early and 16 random
       ones, over 50 phases of ``fabric_clk`` and 0 to 3 idle fabric cycles.
       ``core_rst_n`` falls 111 ps before the edge that ends the core cycle
       of a basis write to value 9 (and, in a second case, to value 8). Every
       ``cfg_basis_valid`` pulse must carry word 4 with the write's own data,
       the odd write may end with OKAY only if its pulse came, and the even
       write must leave the staging register with its own or the earlier
       value, never a cleared one. Two more cases make a basis write of
       value 9 (and of value 8) refused with ERROR while the lanes are busy,
       the last access, and assert ``core_rst_n`` 400 core cycles later with
       no access in flight, over all 64 combinations of the six sites and 5
       phases. No ``cfg_basis_valid`` pulse may come, and a later write of
       value 9 alone must show the staging register unchanged. The lanes'
       busy is cleared by a reset one cycle behind the register block's
   * - ``make unit-regs-fails``
     - the same on release 1.2's register block and bridge
       (``tests/cases/release_1_2``), whose basis registers clear in a core
       reset, and on release 1.3's (``tests/cases/release_1_3``), whose
       request synchronizer resets to 1. It fails unless the bench reports,
       in both simulators, a pulse to word 0 with zero data, an OKAY without
       a pulse and a cleared low half on 1.2, and on 1.3 a pulse to word 4
       with the refused data and a staging register holding the refused
       value, at the masks with the request synchronizer and the status
       registers early and ``wait_request_low`` and ``core_ready`` late.
   * - ``make unit-spine-reset``
     - the ingress and the crossbar (``tests/unit/run_spine_reset.sh``) in
       both simulators, each elaborated use of ``rst_n`` given its own copy
       of the reset by ``tests/unit/spine_reset_copy.py``, with the same
       masks. A vector-load beat is held for lane 5, a response for
       requester 2 and two requests for bank 3, the core reset is asserted
       40, 111, 180 or 500 ps before a core edge, and the ready rises after
       that edge. The lane, requester or bank must take exactly the beat
       that was held
   * - ``make unit-spine-reset-fails``
     - the same on release 1.2's ingress, crossbar and queue
       (``tests/cases/release_1_2``), whose data gates open on the reset.
       It fails unless the bench reports each of the three groups taking
       another beat, in both simulators.
   * - ``make unit-lane``
     - the lane alone (``tests/lane/run.sh``): five runs with two pipes and
       one, every scatter-add checked bit for bit against the model, four in
       Verilator and one in the four-state simulator (``doc/lane.rst``,
       Measurements). It is the only test of the code that only one pipe
       builds
   * - ``make unit-lane-fails``
     - the same on a copy of the sequencer whose single pipe takes the
       second role's coefficient at ``next_phase + 3``. It fails unless the
       run with one pipe reports scatter-adds that differ from the model and
       the runs with two pipes pass.

One run is ``+test=NAME``, with ``+period_ns=P`` for the core period. A
run also takes ``+seed=N`` for other stall patterns, ``+failures=N`` to
print more than the first 40 failures and ``+cases=FOLDER`` for case files
outside ``tests/cases``. The design description lists the
runs as

.. code-block:: json

   "plusargs": ["+test=workload", "+test=buffers", "+test=shared", "+test=hotspot",
                "+test=vector", "+test=load_pace", "+test=flush", "+test=basis",
                "+test=registers", "+test=core_reset", "+test=core_reset_stall",
                "+test=fabric_reset"]

with ``tb/kauai_feo_tb.sv`` as the bench file, ``tb`` as its include
folder and ``tests/cases`` as its data.

Results
-------

All twelve runs pass in both simulators at commit b1eb299, with ``make
bench`` and ``make bench4``. The
core cycles are the same in both, because the stall patterns and pauses come
from the bench's own seeds and case files. The times are wall seconds of
each run, the four-state ones with compilation included, taken on a machine
shared with other runs.

.. list-table:: ``make bench`` and ``make bench4``
   :header-rows: 1
   :widths: 24 16 14 16 14 16

   * - run
     - core cycles
     - two-state
     - wall s
     - four-state
     - wall s
   * - ``workload``
     - 20,572
     - pass
     - 1.08
     - pass
     - 1.27
   * - ``buffers``
     - 52,194
     - pass
     - 1.67
     - pass
     - 1.61
   * - ``shared``
     - 9,847
     - pass
     - 0.44
     - pass
     - 0.70
   * - ``hotspot``
     - 37,395
     - pass
     - 1.13
     - pass
     - 1.21
   * - ``vector``
     - 15,986
     - pass
     - 0.63
     - pass
     - 0.93
   * - ``load_pace``
     - 2,489
     - pass
     - 0.10
     - pass
     - 0.31
   * - ``flush``
     - 20,102
     - pass
     - 0.50
     - pass
     - 0.85
   * - ``basis``
     - 19,730
     - pass
     - 0.84
     - pass
     - 0.79
   * - ``registers``
     - 11,294
     - pass
     - 0.52
     - pass
     - 0.73
   * - ``core_reset``
     - 13,452
     - pass
     - 0.86
     - pass
     - 0.89
   * - ``core_reset_stall``
     - 29,325
     - pass
     - 1.50
     - pass
     - 1.51
   * - ``fabric_reset``
     - 9,697
     - pass
     - 0.52
     - pass
     - 1.21

The workload prints ``FIGURE element_cycles 775``, from element headers 32
and 159 accepted 12,294 cycles apart. The limit is 900.

``make bench-fails`` at commit b1eb299 rejects every moved figure, each on
the ``flush`` run's read of CYCLES after its last drain (18,971 busy
cycles), except the short load tail, which stops the ledger early in the
third drain.

.. list-table:: ``make bench-fails``
   :header-rows: 1
   :widths: 30 70

   * - figure moved
     - first failure
   * - ``BUSY_AFTER_HEADER`` + 1
     - expected 18,965 busy cycles, CYCLES reads 18,971
   * - ``BUSY_AFTER_DRAIN`` + 1
     - expected 18,974, reads 18,971
   * - ``IDLE_BEFORE_HEADER`` + 1
     - expected 18,968, reads 18,971
   * - ``IDLE_BEFORE_HEADER`` - 1
     - expected 18,974, reads 18,971
   * - ``BASIS_COPY_CYCLES`` - 1
     - expected 18,962, reads 18,971
   * - ``TABLE_VALUES`` - 2
     - expected 18,962, reads 18,971
   * - ``LOAD_TAIL_CYCLES`` - 5
     - no exact value, an element header behind a stretch that may have
       ended at core cycle 2,926

The exact STATUS reads and the reads of CYCLES after a clear were seen to
fail once on altered copies of the register block, built outside the
repository and not kept, in the ``flush``, ``registers`` and
``core_reset_stall`` runs. With ``busy`` no longer held at 0 by the clear,
each read 128 after the clear where 0 was expected. With ``draining`` left
out of ``busy``, each found CYCLES 6 short at its first check during or
after a drain. With
``clearing`` read as 1 while busy, the reads that had a mask before
(``registers`` while elements run, ``flush`` while a drain is stalled) saw
0x00000005 and 0x00000007.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Sign-off measures coverage and draws mutants at both levels, with
``signoff run signoff/kauai_feo.toml --only bench,coverage,mutants`` for the
cluster and ``signoff run signoff/feo_lane.toml --only
bench,coverage,mutants`` for the lane, which runs the same bench and takes
the lanes inside the cluster. The figures of commit 1ac1261 come from the
runs before the buffers run was extended. Those of commit 0b4d9f5 come from
the runs written to ``/var/cache/kauai_feo/benchtop1.out`` (cluster) and
``/var/cache/kauai_feo/bench2.out`` (lane). The twelve runs took 8.4 seconds
of simulation in sign-off's own build of the cluster and 10.1 seconds in
that of the lane, against 6.4 seconds before.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 16 16 16

   * - figure
     - bar
     - cluster, 1ac1261
     - cluster, 0b4d9f5
     - lane, 1ac1261
     - lane, 0b4d9f5
   * - RTL lines reached
     - 90%
     - 99.68% (1,545 of 1,550)
     - 99.81% (1,547 of 1,550)
     - 99.58% (1,174 of 1,179)
     - 99.75% (1,176 of 1,179)
   * - RTL branches reached
     - 90%
     - 99.55% (669 of 672)
     - 99.70% (670 of 672)
     - 99.42% (511 of 514)
     - 99.61% (512 of 514)
   * - mutants caught, all modules
     - 85%
     - 28 of 30
     - 28 of 30
     - 27 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 70%
     - 16 of 20
     - 18 of 20
     - 20 of 20
     - 20 of 20

The lane's draw is the same in both runs, and the ``buffers`` run now
catches its mutants 21 (the bank adder's infinity test on the incoming
addend) and 25 (a sticky bit of the FMA's alignment). It did so first in the
run written to ``/var/cache/kauai_feo/bench1.out`` at commit 8e80c5b, before
the pauses were added. In the cluster's draw, control mutant 93 (lane 0's
record receiver losing the last-beat mark) is caught by the ``buffers`` run.
The cluster's control draw of commit 0b4d9f5 no longer holds the earlier
mutant 101, and the entries after it move up by one, so the change drawn as
106 before is 105 now. Mutants proved equivalent or set aside as a change to
a RAM's idle pins were replaced in every draw.

The cluster was run again with ``signoff run signoff/kauai_feo.toml --only
lock,design,bench,coverage,mutants``, once on an export of commit 7197f19
(output ``build/fn_before``, where the lock check had nothing to compare)
and once in the working tree at commit 2569db6, with the exact CYCLES
checks and the directed segments (output ``build/fn``). It was run a third
time at commit b1eb299, with the output buffers of the lane's queues and the
bank 0 and lone element segments of ``hotspot``, with ``-j 4`` and the same
output folder. Mutants 10, 14, 95 and 105 are the same changes in all
three draws.

.. list-table::
   :header-rows: 1
   :widths: 28 10 21 21 20

   * - figure
     - bar
     - cluster, 7197f19
     - cluster, 2569db6
     - cluster, b1eb299
   * - RTL lines reached
     - 90%
     - 99.81% (1,547 of 1,550)
     - 99.94% (1,549 of 1,550)
     - 99.94% (1,548 of 1,549)
   * - RTL branches reached
     - 90%
     - 99.70% (670 of 672)
     - 99.85% (671 of 672)
     - 99.85% (667 of 668)
   * - mutants caught, all modules
     - 85%
     - 28 of 30
     - 29 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 70%
     - 18 of 20
     - 18 of 20
     - 18 of 20
   * - survivors
     -
     - 10, 14, 95, 105
     - 14, 95, 105
     - 14, 95, 105

The lane was run with ``signoff run signoff/feo_lane.toml --only
lock,design,bench,coverage,mutants -j 4``, at commit 583f5ce with the
response and drain queues built as an output buffer of two slots (output
``build/fn_lane``), and at commit b1eb299 with the bank 0 and lone element
segments of ``hotspot`` (output ``build/fn_lane2``). The draw and every
verdict are the same in both.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - figure
     - bar
     - lane, 583f5ce
     - lane, b1eb299
   * - RTL lines reached
     - 90%
     - 99.92% (1,177 of 1,178)
     - 99.92% (1,177 of 1,178)
   * - RTL branches reached
     - 90%
     - 99.80% (509 of 510)
     - 99.80% (509 of 510)
   * - mutants caught, all modules
     - 85%
     - 29 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 70%
     - 20 of 20
     - 20 of 20
   * - survivors
     -
     - mutant 0
     - mutant 0

Sign-off puts the mutated lane in all eight lane instances, so control
mutant 99, the response queue's ``slot_free`` stuck at 1, is caught by the
bank 7 segment of ``hotspot``. The change loads the second slot from the
memory's read data while both slots hold a response, and the memory model
leaves that data undefined once the read is over. A mutant in lane 0 alone,
as the cluster's draw places them, needs lane 0's own queue to fill, and the
crossbar holds ``brsp_ready`` low only while the lane at the head of the
bank's grant list waits at another bank. The bank 0 segment does that. On a
copy of the RTL built outside the repository, with the change in lane 0's
response queue only, ``hotspot`` fails with 40 wrong values in its third
drain and every other run passes.

Mutant 10 is caught by ``core_reset_stall`` after the drain behind lane 4's
records, where CYCLES reads 7,794 against the ledger's 7,795. Near the end
of that stretch the last scatter-add passes from the crossbar to bank 1
while lane 4's adder writes its last sum, and that write-back stage is the
only unit that keeps ``STATUS.busy`` at 1 for one cycle. Without it ``busy``
falls for a cycle and rises again, and the flush header behind the elements
is accepted in the same cycle as before, so the count comes out one short.
The crossbar's busy reaches the register block through one register and a
lane's through two, so in the cycle after a scatter-add passes from the
crossbar into a bank, neither that add nor its requester keeps ``busy`` at
1. A lone element's last scatter-add is covered by the write-back stage of
the add before it. A lane sends its scatter-adds five cycles apart and a
bank stays busy for five cycles after it takes one, so the cover has no
cycle to spare. The lone elements of ``hotspot`` aim at this hand-over. They
go to the lanes in turn, two to each, with the last node in another bank
than the other 26, and the exact CYCLES check after their drain passes in
both simulators at commit b1eb299. On a copy of the RTL built outside the
repository with the write-back stage left out of the bank's busy, that check
read 16 cycles short, one for each lone element. With it left out of lane
4's bank alone, as mutant 10 does, the check read 2 short, for the two lone
elements whose first 26 nodes lie in bank 4, so ``hotspot`` now catches
mutant 10 as well. The cluster's draw of commit b1eb299 lists it as caught
by ``core_reset_stall``, which still fails on it.

The code not reached at commits 2569db6 and b1eb299, at both levels, is the
gather unit's credit update for a node read and a value write in the same
cycle, which cannot occur, because the value write takes the basis memory
port from the node read. At commit 7197f19 the entry behind the head of a
bank's response queue was not reached either. The bank 7 segment of
``hotspot`` now leaves three responses waiting at one bank and fills it, and
the bank 0 segment does the same for lane 0's own queue. The gather unit's
request register now sees a gather and a scatter-add staged together, in the
rounds of the ``buffers`` run.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 12 36 52

   * - draw, number
     - change
     - why no run fails
   * - lane, 0
     - the reset value of the gather unit's ``xreq_final`` is 1
     - No port can show it. The flag is read only together with
       ``xreq_taken``, which is low during the reset and in the first cycle
       after it, because the reset clears ``xreq_shown`` and
       ``xreq_ready_seen``. In that first cycle ``xreq_full`` is low, so the
       flag is loaded from the staged scatter-add before anything reads it.
   * - cluster, 14
     - lane 3 reads its first accumulator for every add
     - No output changes. The extra read data is masked by the operand
       select, and the read has no other effect.
   * - cluster, 95
     - bank 7's list of granted gathers overwrites its sixth entry when a
       gather is granted and none is delivered
     - This needs seven gathers outstanding at bank 7, which is all that
       the path holds: two in the crossbar's output queue, two in the bank's
       request queue, two in its response queue and one in the crossbar's
       response register. The list also has to hold entries of two lanes in
       its sixth and seventh places. A response leaves the bank only for the
       lane at the head of the list, and a lane takes every response while
       it gathers, so the list grows only while the head lane waits for an
       older gather at another bank. A lane holds at most three
       gathers, so at least three lanes must gather at once, while records
       reach the lanes 89 cycles apart. The deepest list seen at bank 7 in
       any run is four, and five at any bank. Gathers do not wait for
       scatter-adds, so 32 elements that gather only from bank 7 while every
       other one adds all its results into one node of bank 7 also reached
       only four. So did elements that gather one node of bank 3 ahead of
       every two of bank 7, or only from bank 7, behind 8 to 24 elements
       that add all their results into one node of bank 3. Adds into one
       node take a bank about three cycles each, and a gather granted at
       bank 3 waits behind at most four entries there, so the head lane
       waits too briefly for a third lane to join. The directed segment of
       ``hotspot`` (one lane in three gathering two nodes of bank 3 ahead of
       each of bank 7, the others only from bank 7, behind eight elements
       on one node of bank 3) reaches five at bank 7, seen with a probe in
       a copy of the bench outside the repository. Of the sweeps tried with
       that probe (8 to 16 elements on the node of bank 3, 0 to 8 spread
       elements between, mixes of the three kinds of gathering element and
       of elements adding into one node of bank 7), none went past five.
   * - cluster, 105
     - lane 4's record receiver takes the second word of a node beat as
       written when the bank could take a vector word
     - The basis memory refuses a node beat's word only for the sequencer's
       basis reads, in about 75 cycles as an element's computation starts,
       for gathered values, from about 100 to 260 cycles after the node
       beats of the lane's own record, and for table writes, which come only
       while the cluster is idle. While other lanes have room, a lane's next
       record comes eight records (712 cycles) later. In a full cluster it
       comes once the lane has freed a buffer, which in every run was after
       the basis reads of the lane's next element. Holding the stream back
       only moves the node beats later, so no run finds the word refused.
       The ingress gives an element record to the next ready lane after the
       last one picked, and a lane waiting at a header is ready while it has
       a free buffer. A lane therefore gets two records in a row, which would
       put the second one's node beats on the first one's gathered values,
       only while the other seven lanes have all three buffers taken. The
       directed segment of ``core_reset_stall`` gives lane 4 elements on
       spread nodes and the other lanes elements on one hot node, and the
       probe saw every record go to the lanes in turn. The hot bank lets
       some lane free a buffer about every 150 cycles, while lane 4 needs
       about 850 cycles for an element, so another lane always has a buffer
       free before lane 4 frees its second.
   * - cluster, 101 (draw of 1ac1261)
     - lane 6's request register loads its addend also in a cycle in which
       nothing is staged
     - No port can show it. That load happens only when ``xreq_valid`` goes
       low for the next cycle, and the next request reloads the addend in
       the same cycle as it raises ``xreq_valid``. The crossbar's input
       queue marks an entry only on a handshake, so the changed addend is
       never taken.

The control draw is not the same in every whole run of one commit. On the
design of ``9978b8f`` the release run drew the three survivors 14, 95 and
105 above, while the recording run before it drew the request-register
change of lane 6 as 102 as well, which moved the record receiver's change to
106. Both runs passed the mutant bars: 18 of 20 control mutants caught in
the release run and 17 of 20 in the recording run, 29 of 30 of all modules
in each. On the design of ``d285c01`` (release 1.3) the same happened: the
run in ``make signoff`` at ``55da136`` drew the change of lane 6 as 102
(17 of 20 caught) and the release run drew 14, 95 and 105 (18 of 20). On
the design of ``5c2fbdc`` (release 1.4) the recording run drew 14, 95 and
105 (18 of 20), while the run in ``make signoff`` at ``c49c861`` and the
release run both drew the change of lane 6 as 108 (17 of 20). On the same
design with release 1.5's layout, the run in ``make signoff`` at ``969463d``
and the release run both drew 14, 95 and 105 (18 of 20). On the design
of ``5432e5b`` (release 1.6) the recording run, the run in ``make signoff``
at ``8369f9a`` and the release run all drew 14, 95 and 105 (18 of 20). Why
the draws differ was not examined.

What the bench does not check
-----------------------------

- Shift mode and ``test_mode``. The scan ports are held at 0, and scan
  shift is checked by the project's own scan script.
- ``STATUS.clearing`` set. Every access during the clear is refused, so the
  bit only ever reads 0, which the reads after each clear check.
- ELEMENTS and CYCLES past 2\ :sup:`32`.
- The end of an element or vector-load stretch on its own. The ports show
  it only through a held-back vector-load or flush header, which moves with
  it, so the two cycles that ``STATUS.busy`` stays 1 after the last sum is
  written are not checked. The lower bounds of 770 cycles for an element
  and seven cycles after a vector load's last beat are relied on, not
  checked. ``make bench-fails`` shows only that a shorter load tail leaves
  the ledger unable to judge.
- A write cut by a core or a fabric reset. The bench cuts only reads.
  ``make unit-bridge`` cuts a write at its start edge at the bridge, and
  ``make unit-regs`` cuts basis writes at the register block's outputs,
  and asserts a core reset after a refused one. Of the sources of
  ``STATUS.busy`` only the lanes' busy is driven there, and only one
  assertion time, one skew and one idle length are tried.
  A core reset after a served access is applied only to a STATUS read, by
  the served cases of ``make unit-bridge``, with two pulse shapes at two
  points each. Within the bridge's core side and within the register block
  every flop reads the assertion at the same time, and the lanes' clear
  after the pulse lasts two cycles in place of 128.
  That the lanes then write the table from a pulse taken in the cycle after
  the assertion, and a held vector-load beat into the input vector, rests on
  their reset being a registered copy that every lane flop takes at one
  edge. No bench looks into the lanes' memories after a cut write.
- A skew of the reset's release, or skew between the copies of one line of
  RTL in a generate loop. The unit benches delay only the assertion, one
  copy of the reset for each line.
- Whether a lane's request register held a scatter-add at the reset points
  of ``core_reset_stall``, which the ports do not show.
- ``ahb_hready`` driven low by another slave, since the bench models a bus
  with one slave.
- The gate-level netlists, which sign-off runs with this bench.

Layout checks
-------------

Sign-off times, checks and simulates each level by itself. The checks in
``mk/checks.mk`` measure what it leaves out, on the routed netlists, DEFs
and parasitics of both levels. Each check has a second target, named with
``-fails``, that runs it on a bad input from ``tests/cases`` and fails
unless the check rejects that input. A check that cannot read its inputs
fails and says which input is missing.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - command
     - rule
   * - ``make scan-shift-feo_lane``, ``make scan-shift-kauai_feo``
     - A random pattern of 256 bits is shifted through every chain of the
       routed netlist in the two-state simulator at 100 MHz, with
       ``scan_en`` and ``test_mode`` at 1. It must leave each chain after
       exactly as many cycles as the chain has flops, with the polarity
       that its cells give. At the top, the chains are followed through the
       lane netlist and the lockup latches on either side of each lane.
       Every scan flop must be on a chain.
   * - ``make xcheck``
     - The RTL of the cluster runs in the four-state simulator through
       both resets, a short workload and register accesses. No control
       output of the cluster or of a lane may be unknown once reset has
       acted.
   * - ``make flat-timing``
     - Both levels are timed as one netlist, the top's SPEF at the top and
       the lane's SPEF at the path of each of the eight lanes, in the
       ``func`` and ``shift`` modes at the SS and FF corners, with
       propagated clocks. Setup and hold slack must be at least 0. The top
       and each lane may have at most 1% of their drivers without
       parasitics, and a SPEF older than its netlist is refused.
   * - ``make lane-clocks``
     - The lane alone, with its own SPEF and constraints, gives the clock
       arrival at its registers at SS and FF.
   * - ``make targets``
     - Lane utilization (cells, taps and macros over the core) between 46
       and 58%, around the 56% target. Lane height over width between 1.0
       and 1.5. Channels between lanes of at most 10 um. SLVT cells at most
       35% of the standard cells of the lane, the top and the cluster.
       Clock skew between the registers of a lane or of the top at most 5%
       of the period (55.6 ps for ``core_clk``, 125 ps for
       ``fabric_clk``). The mean clock arrival at a lane's registers within
       55.6 ps of the top's. The uncontended gather round trip at most 8
       cycles and equal for every bank and requester, in both simulators.
       The workload run's element rate at most 900 cycles.
   * - ``make drc-short-edges``
     - The project's own deck ``rules/short_edges.drc`` on the whole GDS of
       each level, in tiles of 40 um on 8 threads: on M1, M2 and M3 no two
       edges may be closer than 18 nm, whatever their lengths, between two
       polygons or inside one. The kit's rules ask 18 nm where both edges are
       longer than 36 nm and 25 to 31 nm where one or both are shorter; the
       flow's deck, which sign-off runs, leaves out a marker that touches a
       short edge and a long one, so a wire's end facing a long edge is in
       none of its rules. Sign-off runs this deck too (``[decks] own``), on
       the whole GDS on one thread, beside the flow's deck on its windows. The failing case draws, on each layer, a wire's
       end 14 nm from a long pad edge and two wire ends 14 nm apart, with
       the same shapes at 18 nm beside them, and the deck must mark the two
       faults of each layer and nothing else
   * - ``make abstract-true``
     - Every M1 to M9 shape of each level's GDS (drawing datatype) must lie
       under the obstructions or pin shapes of its abstract on the same
       layer, past the outline too (``scripts/abstract_true.py``). The
       failing case is a block whose rail and via pads reach past its
       outline, with an abstract clipped to the outline, which must fail on
       exactly those pieces, and a full one, which must pass

The layout flow rewrites ``build`` while it runs. ``make
checks-copy-layout`` copies a finished run of both levels to
``$(CHECKS_BUILD)/layout`` and notes its commit. It refuses while a level
is being run again, when the top was built on another lane, and when a
file that the run was built from differs from the commit.
``CHECKS_LAYOUT=$(CHECKS_BUILD)/layout`` then points the checks at the
copy.

Results on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout was built from commit 164cac0 (lane routed and extracted, top
routed). The RTL checks ran on the RTL of commit beb7f5b. Each command was
``make TARGET CHECKS_BUILD=/var/cache/kauai_feo/checks
CHECKS_LAYOUT=/var/cache/kauai_feo/checks/layout``, the default
``CHECKS_STAGE=final``.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - check
     - result
     - figure
   * - scan shift, lane
     - pass
     - 4 of 4 chains (1,081 to 1,085 flops), 4,335 of 4,335 flops on
       chains
   * - scan shift, top
     - pass
     - 17 of 17 chains (2,423 to 2,438 flops, the fabric chain 104), 4,372
       of 4,376 top flops on chains, the four off them being the two
       stages of each reset synchronizer
   * - unknown outputs
     - pass
     - 2,133 core and 948 fabric samples, no unknown
   * - flat timing, both modes and corners
     - fail
     - not timed, the top has no SPEF
   * - lane utilization
     - pass
     - 55.7%
   * - lane aspect
     - pass
     - 1.372 (90.342 x 123.930 um)
   * - channels
     - pass
     - 5.13 um
   * - SLVT share
     - pass
     - lane 8.3% (1,765 of 21,358), top 5.8% (2,216 of 38,243), cluster
       7.8%
   * - lane clock skew
     - pass
     - 38.3 ps at SS (182.5 to 220.8 ps), 22.8 ps at FF, lane alone
   * - top clock skew, insertion delay
     - fail
     - not measured, the top has no SPEF
   * - gather round trip
     - pass
     - 7 cycles for every bank and requester
   * - element rate
     - pass
     - 775 cycles

Detailed routing of the top ended with 1,741 violations, 326 of them
shorts. Extraction found 553 faults in that layout and kept no parasitics,
so ``9_route.spef`` of the top is missing. Flat timing stops on it in every
mode and corner, and the top's skew and the insertion delay stay
unmeasured until the top routes clean.

The ``-fails`` targets of scan shift, unknown outputs and targets reject
their bad inputs: a chain with a flop whose scan enable is tied low, a
cluster never reset, and a layout with logs that miss every target. The
round-trip bench also fails when run with ``+bad_limit=6``. On the
routed layout ``make flat-timing-fails`` stops at the missing top SPEF
before it reaches the empty lane SPEF. With ``CHECKS_STAGE=placed`` (top
placed by a later run of settings not yet committed) it fails on that SPEF
as it should, with the eight lanes and the top reported short of
parasitics.

Changes for the routed netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - problem
     - change
   * - The flow writes the SPEF as ``9_route.spef``, not into ``final``.
     - The checks read ``9_route.spef``.
   * - Fill and tap cells make up 2.4 million of the 2.6 million cells of
       the flat netlist, so 1% of all cells let a whole level go without
       parasitics.
     - The share is taken of the drivers, for the top and for each lane
       apart.
   * - The flow leaves the last SPEF in place when extraction fails.
     - A SPEF older than its netlist is refused.
   * - The open timer keeps no arrival at a hierarchical pin, so the lane
       pin read minus infinity.
     - The pin's arrival is read at the first cell inside the lane.
   * - Repair resized 166 lane and 617 top chain elements after stitching.
     - The scan script takes each element's cell from the netlist, not
       from the chain list.
   * - The top's million fill cells slowed the scan bench's build.
     - They are left out of the simulation: 5.5 minutes and 2.8 GB
       against 6.9 minutes and 4.2 GB.
   * - Clock reports of an earlier run were taken as they were.
     - Reports older than the layout are timed again, and a run deletes
       its old reports first.
   * - The SPEF reader refuses a file without any net.
     - The empty lane SPEF holds one net of no capacitance.
   * - A bad case counted as rejected when a figure was not measured.
     - ``make targets-fails`` wants a measured FAIL for each target.

Gate-level unknowns are not checked: ``make xcheck`` runs on the RTL.
