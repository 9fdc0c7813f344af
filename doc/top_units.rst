Cluster top units
=================

The cluster top ``kauai_feo`` holds, besides the eight lanes and the
crossbar, the units that face the cluster's ports: the record ingress
``feo_ingress``, the drain egress ``feo_egress``, the AHB-Lite slave
``feo_ahb``, the clock-domain bridge ``feo_ahb_bridge`` and the register block
``feo_regs``, with the reset synchronizers of both domains. They are placed at
the spine's west end beside the stream and AHB ports, apart from the drain
chain, whose four stages are placed along the spine at the lane columns.
Everything but the AHB slave and the fabric side of the bridge runs on
``core_clk``.

The behaviour at the ports is specified in :doc:`interface`. This document
describes how the units produce it.

.. list-table:: Top-level instances
   :header-rows: 1

   * - instance
     - module
     - clock
   * - ``u_lane0`` to ``u_lane7``
     - ``feo_lane``, ``lane_id`` tied to the index
     - ``core_clk``
   * - ``u_xbar``
     - ``feo_xbar``
     - ``core_clk``
   * - ``u_ingress``
     - ``feo_ingress``
     - ``core_clk``
   * - ``u_egress``
     - ``feo_egress`` with four ``feo_egress_stage``
     - ``core_clk``
   * - ``u_ahb``
     - ``feo_ahb``
     - ``fabric_clk``
   * - ``u_bridge``
     - ``feo_ahb_bridge``
     - both
   * - ``u_regs``
     - ``feo_regs``
     - ``core_clk``
   * - ``u_core_reset``, ``u_fabric_reset``
     - ``feo_reset_sync``
     - one each

Record ingress
--------------

The stream port has a two-slot buffer. Every accepted beat goes straight
from the port into the slot that the write pointer names, and
``s_axis_tready`` is a register that is high only while a slot will be free in
the next cycle. The 450 ps that the router takes leave the port with a few
gates of decode before the registers and nothing after them.

Records are framed at the port, before the buffer, from a count of the
payload beats still due. When the count is zero the beat at the port is a
header. Its type sets the record's kind and length, and every beat is written
into its slot with three tags: the kind, a header flag and the last-beat flag
that the length gives.

.. list-table:: Header classification
   :header-rows: 1

   * - ``type``
     - kind
     - payload beats
     - record error
   * - 1
     - element
     - 44
     - no
   * - 2, ``count`` from 1 to 2,047
     - vector load
     - ``count``
     - no
   * - 2, ``count`` = 0
     - dropped
     - 0
     - yes
   * - 3
     - flush
     - 0
     - no
   * - any other
     - dropped
     - 0
     - yes

A beat whose ``s_axis_tlast`` differs from its last-beat flag raises the
record error too, and the record goes on as its header states. The error is a
one-cycle pulse to the register block, which keeps ``STATUS.record_error``. A
vector-load ``count`` above 1,024 is not refused. It is framed by its length
and its nodes wrap like any other.

Header admission
~~~~~~~~~~~~~~~~

``s_axis_tready`` is a register, so it cannot follow the content of a beat in
the same cycle. At a record boundary it is therefore held low for one cycle
while the header is shown at the port, and raised in the next cycle only if
that header may be taken. The source must hold a beat until it is taken, so
the header that is judged is the header that moves. Element headers and
dropped headers may always be taken. Vector-load and flush headers wait until
the idle window is full, and no header is taken while ``CTRL.ingress_enable``
is 0, before the clear after a core reset has ended, or while a drain runs.
This costs one cycle at every record boundary, against the 85 cycles in
which a lane takes an element record.

The idle window is a count of consecutive cycles in which no record is in
progress and no lane and the crossbar are busy. A record is in progress while
the framing count is not zero, a beat waits in the buffer or on the broadcast
bus, or a drain start is being sent. The lane and crossbar status bits are
registered once in the register block before they are counted. The window is
full after eight cycles, which covers the gaps of a few cycles in which a
scatter-add is between the registered busy outputs of a lane, the crossbar
and a bank.

When a flush header is taken, the ingress sets ``draining`` at the same edge,
so ``s_axis_tready`` is low from the next cycle until the egress reports the
drain's last beat. No beat can follow a flush into the cluster before that
beat, however long ``m_axis_tready`` stalls the drain.

Broadcast bus and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~~

The head of the buffer moves onto a broadcast bus, a register of 128 data
bits and ``ing_last`` driven to every lane, with one ``ing_valid`` per lane. A
lane takes the beat in a cycle in which its own ``ing_valid`` and
``ing_ready`` are both high, and its ``ing_valid`` then falls. The next beat
moves onto the bus in the cycle in which every lane that was sent the current
beat takes it. A vector-load beat is sent to all eight lanes, so the record
moves at the pace of the slowest lane, and the lanes may take one beat in
different cycles.

An element header is sent to one lane, chosen round-robin from the lane after
the last one chosen among the lanes whose ``ing_ready`` is high. The rest of
the record follows to the same lane. With no lane ready the header waits at
the head of the buffer. Flush headers and dropped records never reach the
bus. A flush sends a one-cycle ``cfg_drain`` to all lanes when it leaves the
buffer.

Drain egress
------------

A drain collects lane 0's 128 beats first and lane 7's last, and each lane's
``drn_last`` marks its own beat 127. The egress is a chain of four stages
along the spine, one for each lane column. The stage of column c serves the
upper lane c and the lower lane c + 4, and passes the stages east of it at
every other turn, so that 128 data bits cross each column boundary instead of
a bus from every lane. Each stage is a two-entry buffer with a registered
ready, so neither ``m_axis_tready`` nor a lane's ``drn_ready`` runs through
more than one stage in a cycle.

Each stage counts the lanes that pass through it, by the ``drn_last`` of
their last beat, and selects its source from that count.

.. list-table:: Lane order through the stages
   :header-rows: 1

   * - stage
     - lanes in the order they pass
     - own lanes
   * - column 0
     - 0, 1, 2, 3, 4, 5, 6, 7
     - 0 and 4
   * - column 1
     - 1, 2, 3, 5, 6, 7
     - 1 and 5
   * - column 2
     - 2, 3, 6, 7
     - 2 and 6
   * - column 3
     - 3, 7
     - 3 and 7

After lane 7 every count returns to the stage's first lane, ready for the
next drain. No start pulse reaches the egress. The lanes present beats only
while they drain, and the counts follow them.

The column 0 stage drives the port. ``m_axis_tdata`` comes from its output
register, ``m_axis_tvalid`` from its valid register, and ``m_axis_tlast`` from a
tag carried with each beat that marks the ``drn_last`` of lane 7.
``m_axis_tready`` steers only that stage's load enable and its spare register.
The handshake of the beat with ``m_axis_tlast`` raises ``drain_done`` in the
next cycle, which clears ``draining`` in the ingress.

AHB-Lite slave
--------------

The slave runs on ``fabric_clk`` from the synchronized fabric reset. Its
address-phase registers (``haddr``, ``hwrite``, ``hsize``) and
``hreadyout`` have no reset. They load in every cycle in which ``ahb_hready``
is high, and ``hreadyout`` then takes the inverse of ``hsel & htrans[1]``, so
every NONSEQ or SEQ transfer enters its data phase with a wait state and IDLE
and BUSY transfers get a zero-wait OKAY. The write data is taken from
``ahb_hwdata`` by the bridge when the access starts, while the master holds
it in the data phase.

Every decision in the data phase waits until the bridge allows a start. The
slave then either refuses the access, with the two-cycle ERROR response, or
hands it to the bridge and waits for the bridge to end it.

.. list-table:: Where each ERROR rule is applied
   :header-rows: 1

   * - rule
     - unit
   * - address not in the table, ``haddr[1:0]`` not 0, ``hsize`` not 2
     - slave
   * - write to ``ID``, ``ELEMENTS`` or ``CYCLES``, read of the basis window
     - slave
   * - core domain in reset or its clear running
     - slave, from the synchronized ``core_ready``
   * - basis write while ``STATUS.busy`` is 1
     - register block
   * - access cut by a core reset
     - bridge

An OKAY response has ``hreadyout`` high for one cycle with ``hrdata`` loaded
from the bridge's held read data. An ERROR response has ``hresp`` high for two
cycles, the first with ``hreadyout`` low. A register read that starts from idle
has four or five wait states, and back-to-back accesses have fourteen or
fifteen, by the phase of the two clocks, because each waits for the
eight-cycle low acknowledge of the one before. With one idle cycle between
two accesses, the second has thirteen or fourteen.

While ``fabric_rst_n`` is low, ``ahb_hreadyout`` is forced high and ``ahb_hresp``
low by a gate on the port reset itself. After the port is released the
slave's own reset lasts two more fabric cycles. A NONSEQ transfer driven in
the first cycle after the release is captured in them, ``hreadyout`` stays low
in its data phase, and the access is served once the slave is out of reset
and the bridge allows a start. The path from ``fabric_rst_n`` to the two
outputs is bounded by the port's reset constraint, as in :doc:`constraints`.

Bridge
------

``feo_ahb_bridge`` carries one access at a time from the fabric domain to the
register block by a four-phase request and acknowledge handshake with held
data. Each level crosses through a ``feo_sync`` of two flops.

.. list-table:: Bridge registers and synchronizers
   :header-rows: 1

   * - name
     - domain
     - reset
     - function
   * - ``request``
     - fabric
     - 0
     - raised when an access starts, lowered when it ends
   * - ``held_address``, ``held_write``, ``held_wdata``
     - fabric
     - none
     - the access, loaded at its start
   * - ``acknowledge_low_count``
     - fabric
     - 0
     - consecutive cycles with the synchronized acknowledge low, to 8
   * - ``u_acknowledge_sync``
     - fabric
     - 1
     - acknowledge into the fabric domain
   * - ``u_core_ready_sync``
     - fabric
     - 0
     - ``core_ready`` into the fabric domain
   * - ``u_request_sync``
     - core
     - 0
     - request into the core domain
   * - ``request_filled``
     - core
     - 0
     - two flops that shift in 1, so that bit 1 is high once the request
       synchronizer holds a sample taken after the reset
   * - ``wait_request_low``
     - core
     - 1
     - set while the acknowledge is high, and after a reset until the request
       is seen low
   * - ``acknowledge``
     - core
     - 0
     - raised when the access is done
   * - ``held_rdata``, ``held_error``
     - core
     - none
     - the response, loaded when the access is done

Handshake
~~~~~~~~~

An access runs in five steps:

1. At a fabric edge the slave starts the access. The held address, control
   and write data load, and ``request`` rises at the same edge. A start needs
   ``request`` low and the synchronized acknowledge low for eight
   consecutive fabric cycles.
2. ``request`` reaches the core side after two core edges. In the next cycle
   ``access_valid`` is high, the register block reads or writes from the held
   fabric data, and at the end of that cycle ``held_rdata`` and ``held_error``
   load and ``acknowledge`` rises.
3. ``acknowledge`` reaches the fabric side after two fabric edges. In that
   cycle the slave loads ``hrdata`` from ``held_rdata`` and ends the data phase
   with OKAY, or with ERROR if ``held_error`` is set, and ``request`` falls.
4. The core side sees ``request`` low two core edges later and lowers
   ``acknowledge``.
5. The fabric side sees ``acknowledge`` low two fabric edges later and counts
   eight low cycles before the next start.

The held data on each side is loaded only in step 1 or step 2 of an access
and is stable from then until the next access starts. It is never sampled
before the level that announces it has passed two flops of the other clock,
so it needs no synchronizer. Its paths must arrive within one period of the
receiving clock (1,111 ps into the core domain, 2,500 ps into the fabric
domain), because the receiving side samples it two edges after the first flop
of its synchronizer can have caught the level.

Fabric reset during an access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take the worst case of one fabric cycle of reset at the first fabric edge
after ``request`` rose. That edge clears ``request``, the slave's state and the
acknowledge counter, and sets the acknowledge synchronizer to 1. The held
address, control and write data have no reset and their clock gate follows
``start_load`` alone, the slave's start decision without its reset term, so
they keep the access while the core side may be sampling them. The core side may or may not have caught the short request. If it has,
it performs the access with the held data, raises ``acknowledge``, sees
``request`` low and lowers it again within about five core cycles.

The slave's reset ends two fabric cycles after the port's. The acknowledge
synchronizer reads 1 until it has refilled, so the count of low cycles starts
no earlier than two cycles after that, and an acknowledge that rises late
starts it again. The next access therefore starts at least ten fabric cycles
(25 ns) after the port release, long after any acknowledge of the cut access
has come and gone, and only then are the held data overwritten. An access
captured in the first cycle after the release waits in wait states
meanwhile. The synchronized ``core_ready`` is valid again before the count is
full, which is why the slave makes no decision before the bridge allows a
start.

Core reset during an access
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears ``acknowledge``, the request synchronizer and
``request_filled``, and sets ``wait_request_low``. ``access_valid``
(``request_core`` and not ``wait_request_low``) has no reset term. It opens
the gate of ``held_rdata`` and ``held_error``, which have no reset, sets
``wait_request_low`` and ``acknowledge``, and makes the register block's
writes. The reset's assertion reaches each flop and gate at its own time, at
the first core edge of the reset or at the next. Each flop that makes
``access_valid`` takes at its reset the value that holds it low, so
``access_valid`` can fall at either edge but never rises because of the reset,
and a core reset alone starts no access. ``access_valid`` is high at one of
these edges only for an access that the fabric side has started and the core
side has not yet served.

At the edge that ends a cut access's core cycle the response loads and a basis
write pulses to the lanes, while ``acknowledge`` may rise or stay low.
``acknowledge`` therefore never rises over an older response or over a basis
write that was not made. After that edge ``wait_request_low`` is set whether
or not its flop saw the reset, so ``access_valid`` is low, the write is made
once, and the response does not change while the fabric side may be taking
it. An access whose request reaches ``request_core`` at the first edge of the
reset, where the synchronizer's second stage and ``wait_request_low`` see the
reset only at the next edge, is served at that next edge, with
``acknowledge`` already in reset, so it ends with ERROR.

After the release, ``wait_request_low`` falls only at an edge at which
``request_filled[1]`` is high and ``request_core`` is low. Until the
synchronizer has shifted in two samples of ``request``, ``request_core``
reads its reset value and says nothing about the request. A request that is
still high when the reset ends is therefore not served after the reset,
whether or not the core side served it before, and ``held_rdata`` and
``held_error`` keep their response until the next access starts. The fabric
side ends such an access with OKAY and the data read at the serve if it
caught the acknowledge before it saw ``core_ready`` low, and otherwise with
ERROR.

The register block's ``core_ready`` falls at the first core edge of the reset
and stays low through the clear that follows it, which lasts more than 128
core cycles. The fabric side sees it low within three fabric cycles. An access
waiting for its acknowledge then ends with ERROR and ``request`` falls. New
accesses end with ERROR in the slave without crossing until ``core_ready``
is seen high again. The core side also answers ERROR for any access it
receives while ``core_ready`` is low. This covers a request that the fabric
side raises just before it sees ``core_ready`` fall, where the core side has
seen the request low since the reset.

Register block
--------------

``feo_regs`` registers the lanes' ``sts_busy``, ``sts_clearing`` and
``sts_element_done`` and the crossbar's ``busy`` once, because they come from
across the spine, and serves the accesses of the bridge. Reads and errors are
decoded from the held fabric address while ``access_valid`` is high, and
writes take effect at the end of that cycle.

.. list-table:: Sources of the register contents
   :header-rows: 1

   * - field
     - source
   * - ``CTRL.ingress_enable``
     - register, reset to 1
   * - ``STATUS.busy``
     - a record in progress, a lane or the crossbar busy, or ``draining``, and
       held at 0 until ``core_ready``
   * - ``STATUS.draining``
     - the ingress's ``draining``, from a flush header until the drain's last
       beat
   * - ``STATUS.clearing``
     - ``core_ready`` low
   * - ``STATUS.record_error``
     - set by the ingress's pulse and cleared by a write with bit 8 set (a
       set in the cycle of the clearing write wins)
   * - ``ELEMENTS``
     - adds the number of lanes with ``sts_element_done`` in each cycle
   * - ``CYCLES``
     - adds 1 in each cycle with ``STATUS.busy`` high

``core_ready`` rises once every lane has been seen with ``sts_clearing`` high
since the reset and none still has it. The lanes leave reset a cycle after the
top's units, and the first cycles of their clear must not be mistaken for its
end.

A basis write of an even value index loads the staging register with the
write data. A write of an odd value index loads ``cfg_basis_addr`` with the
word index (``haddr[9:3]``) and ``cfg_basis_data`` with the write data above
the staging register, and pulses ``cfg_basis_valid`` for one cycle to all eight
lanes. A refused basis write changes neither the staging register nor the
table.

The staging register, ``cfg_basis_addr``, ``cfg_basis_data`` and
``cfg_basis_valid`` have no reset, and their gates follow the decoded write
alone. A basis write that the core side serves in the cycle in which a core
reset is asserted therefore loads and pulses at any skew of the reset, with
its own address and data, and the lanes, which take their reset two cycles
later, write the table from the pulse. ``access_valid`` is high at the first two
edges of a reset only for an access that the fabric side has started, so a
core reset that meets no access leaves the staging register and every table
word as they were, and ``cfg_basis_valid`` is low from the third edge of a
reset on. A basis write served at the second edge is decided on status
registers that may already be in reset, so it can be accepted while the
cluster was busy. It then ends with ERROR, because ``acknowledge`` is in reset
by that edge, and the interface specification leaves open whether a basis
write that ended with ERROR reached the table. The staging register keeps its
content through a core reset.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` each pass through a ``feo_reset_sync`` in
their own domain, which asserts its output at once and releases it on the
second clock edge, or passes the port straight through in ``test_mode``. Every
register of the top's units has a synchronous reset from that output, except
those listed below. Each lane gets its ``rst_n`` from a register of its own
behind the core synchronizer, which gives the reset a full cycle to cross the
spine. The eight registers are equal and must be kept apart in synthesis.

.. list-table:: Registers without reset
   :header-rows: 1

   * - registers
     - why
   * - ``feo_ahb`` address phase and ``hreadyout``
     - they must capture an access while the slave's own reset is held
   * - bridge ``held_*``
     - no reset of either domain may change them while the other samples them
   * - register block staging register, ``cfg_basis_addr``,
       ``cfg_basis_data`` and ``cfg_basis_valid``
     - a basis write in the cycle of a core reset's assertion must reach the
       lanes whole whenever it can be acknowledged
   * - buffer and bus data of the ingress, the crossbar and the egress, with
       their tags
     - data only, qualified by valid registers that are reset
   * - ``lane_rst_n``
     - a delayed copy of the reset itself

The lanes take their reset two core cycles after the top's units, so in the
cycle after a core reset's assertion edge they still take what the top
offers. Every group at the lanes' ports keeps its data in registers without
reset behind a gate that follows its load alone: the ingress bus, the
crossbar's responses and bank requests, and the basis word. A valid that
survives the edge therefore carries its own beat, and one that the edge
resets offers none. The single flags at those ports (``cfg_drain``,
``xreq_ready``, ``brsp_ready`` and ``drn_ready``) carry no data, and what a
lane does on them before its own reset is undone by that reset or by the
clear of the accumulators after the release. Groups inside the top's units
may take wrong data at the assertion edge, but only registers of the top
sample them, and every valid among those is reset at the next edge.

``s_axis_tready`` and ``m_axis_tvalid`` are gated with the synchronized core
reset, so both fall when ``core_rst_n`` is asserted rather than at the next
edge. ``s_axis_tready`` then stays low until ``core_ready``, and
``m_axis_tvalid`` until a drain starts.

Clock gates
-----------

Wide register groups are clocked through ``feo_clock_gate``. The gates in
front of the groups that the lanes take, the basis registers and the bridge's
held data follow their load alone. The others are also opened while their
domain is in reset, so that the reset reaches the registers behind them that
have one.

.. list-table::
   :header-rows: 1

   * - unit
     - gated group
     - enable
   * - ingress
     - each buffer slot, 133 bits
     - write to the slot, or reset
   * - ingress
     - broadcast bus data and ``ing_last``
     - a beat moving onto the bus alone
   * - crossbar
     - input queue entries, 45 bits
     - a load of the entry, or reset
   * - crossbar
     - bank-request queue entries, 42 bits
     - a load of the entry alone
   * - crossbar
     - held bank response, 32 bits
     - a response taken from the bank, or reset
   * - crossbar
     - response to each requester, 32 bits
     - a delivery alone
   * - egress stage
     - output register, 130 bits
     - a load of the output register, or reset
   * - egress stage
     - spare register, 130 bits
     - a load of the spare, or reset
   * - AHB slave
     - ``hrdata``
     - an OKAY read response, or reset
   * - register block
     - basis staging register
     - an even basis write alone
   * - register block
     - ``cfg_basis_addr`` and ``cfg_basis_data``
     - an odd basis write alone
   * - bridge
     - fabric ``held_*``
     - ``start_load`` alone, with no reset term
   * - bridge
     - core ``held_*``
     - ``access_valid`` alone, with no reset term

Development bench
-----------------

``tests/top/run.sh`` runs the bench ``tests/top/top_tb.sv`` at the cluster's
ports, in Verilator and in the four-state simulator, with the real lanes and
crossbar. The four-state runs also check that ``s_axis_tready``,
``m_axis_tvalid``, ``m_axis_tlast``, ``ahb_hreadyout`` and ``ahb_hresp`` are
never unknown once the resets have been applied. Monitors in every test check
that no beat is taken from a flush header until the drain's last beat, that
``s_axis_tready`` stays low from a core reset until the clear has ended, that
``m_axis_tvalid`` stays low from a core reset until the next drain, that a
stalled drain beat is held, and that the AHB outputs read OKAY and ready
during a fabric reset.

.. list-table::
   :header-rows: 1

   * - test
     - content
   * - ``ahb``
     - ``ID``, ``CTRL`` and the counters, every ERROR rule, IDLE, BUSY and
       SEQ transfers, basis writes with the staging register, basis writes
       while busy, ``record_error`` and ``CTRL.ingress_enable``
   * - ``fabric_reset``
     - one-cycle fabric resets at 16 points of a read, a ``CTRL`` write and
       a basis write, each followed by an access in the first cycle after the
       release, with core traffic running
   * - ``core_reset``
     - core resets in mid-record at four points, in mid-drain, while the
       lanes compute and during an AHB access, each followed by a record in
       the first cycle after the release, and AHB accesses during the clear
   * - ``framing``
     - every reserved type, a vector load of ``count`` 0, ``s_axis_tlast`` on a
       header, early and missing, then good records
   * - ``drain``
     - a full vector load and a flush with source gaps and ``m_axis_tready``
       stalls of up to 300 cycles, followed at once by element records, a
       second load and two flushes
   * - ``element``
     - 24 element records on disjoint nodes from the reference model, with
       the basis table written over AHB, drained and compared exactly
