Kauai-FEO interface specification
==================================

Kauai-FEO applies a variable-coefficient diffusion operator to quadratic
hexahedra without storing the matrix. The host streams element records
(27 node indices and 162 geometric factors each) into the cluster, and the
cluster adds each element's 27 results into a distributed output vector.
A flush record drains the output vector as a stream and clears it. The input
vector is loaded by vector-load records, and the basis and derivative tables
are written over AHB-Lite.

This document states what is seen at the cluster's ports and registers. It is
complete enough to verify the cluster from. The executable form of the
arithmetic is the reference model (``model/feo_model.py`` and
``model/fp32.py``), which is normative where this text and the model differ
on a bit of a result.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 1.111 ns (900 MHz) in func mode, 10 ns in shift mode
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously
   * - ``fabric_clk``
     - in
     -
     - AHB clock, 2.5 ns (400 MHz), asynchronous to ``core_clk``; 10 ns in shift mode
   * - ``fabric_rst_n``
     - in
     - async
     - fabric reset, active low, asserted asynchronously
   * - ``s_axis_tdata[127:0]``, ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - core
     - record stream (AXI4-Stream)
   * - ``s_axis_tready``
     - out
     - core
     - record stream ready
   * - ``m_axis_tdata[127:0]``, ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - core
     - drain stream (AXI4-Stream)
   * - ``m_axis_tready``
     - in
     - core
     - drain stream ready
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - fabric
     - AHB-Lite slave outputs; ``ahb_hresp`` is 0 for OKAY and 1 for ERROR
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - 0 in func mode, 1 in shift mode
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - both
     - scan chains 0 to 15 on ``core_clk``, chain 16 on ``fabric_clk``

The stream ports carry no ``tkeep``, ``tstrb``, ``tid`` or ``tuser``: every
beat is a full 128-bit word. Both streams follow the AXI4-Stream handshake,
so a beat moves in a cycle in which valid and ready are both high, and the
cluster never withdraws ``m_axis_tvalid`` or changes ``m_axis_tdata`` before
the handshake.

Numbers
-------

Every value is an IEEE 754 binary32 word. Arithmetic rounds to nearest, ties
to even, with these rules:

- an input with exponent field 0 (zero or subnormal) is read as zero of its sign
- the exact result is rounded to 24 significant bits with an unbounded
  exponent, and a rounded result of magnitude below 2\ :sup:`-126` is
  replaced by zero of the result's sign
- a rounded result of magnitude 2\ :sup:`128` or more is infinity of its sign
- every NaN result is the canonical quiet NaN ``0x7FC00000``, produced by a NaN
  input, by infinity times zero, and by the sum of infinities of opposite sign
- an exact zero sum is +0, unless both addends are -0

The lanes compute with fused multiply-adds, ``fma(a, b, c) = a x b + c``
rounded once. The banks add with ``add(a, b)``, which equals
``fma(a, 1.0, b)``.

Records
-------

The record stream carries records of three types. A record is a header beat
followed by its payload. The record's length comes from its header, and
``s_axis_tlast`` is expected on its last beat.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - ``type``
     - 1 element, 2 vector load, 3 flush; every other value is reserved
   * - 27:16
     - ``start``
     - vector load: node index of the first value; bits 17:16 are read as 0
   * - 42:32
     - ``count``
     - vector load: number of payload beats, 1 to 1,024
   * - other
     -
     - ignored

.. list-table:: Record lengths
   :header-rows: 1

   * - type
     - beats
     - payload
   * - element
     - 45
     - three node-index beats, then 41 factor beats
   * - vector load
     - 1 + ``count``
     - four values a beat at consecutive node indices
   * - flush
     - 1
     - none
   * - reserved
     - 1
     - none; the beat is dropped

A header with a reserved type, or a vector load with ``count`` of 0, sets
``STATUS.record_error`` and is consumed as a one-beat record. A record whose
``s_axis_tlast`` is high on a beat other than its last, or low on its last,
sets ``STATUS.record_error`` and is otherwise processed as its header states.

Element record
~~~~~~~~~~~~~~

The nodes and quadrature points of an element are numbered
``n = i + 3j + 9k`` with i, j and k from 0 to 2 along x, y and z.

Beats 1 to 3 hold the element's 27 node indices, ten to a beat: node ``n``
is at bits ``12s+11 : 12s`` of beat ``1 + n / 10`` with slot ``s = n mod 10``.
Bits 127:120 of beats 1 and 2, and bits 127:84 of beat 3, are ignored. A node
index is 12 bits and names one of the 4,096 nodes of the cluster. Indices of
one element may repeat.

Beats 4 to 44 hold the geometric factors. Factor ``f`` is at bits
``32v+31 : 32v`` of beat ``4 + f / 4`` with ``v = f mod 4``. Factor
``f = 6q + m`` is component ``m`` of quadrature point ``q``, in the order
xx, xy, xz, yy, yz, zz of the symmetric 3x3 matrix G(q). Factors 162 and 163
(the upper half of beat 44) are ignored.

Vector-load record
~~~~~~~~~~~~~~~~~~

Payload beat ``b`` (from 0) holds the input-vector values of nodes
``start + 4b`` to ``start + 4b + 3``, value ``v`` at bits ``32v+31 : 32v``.
Node indices wrap from 4,095 to 0. The header waits, with ``s_axis_tready``
low, until every lane, the crossbar and every bank have been idle for eight
consecutive cycles, so the load never overlaps the gathers of an element.
The payload is taken at most one beat every two cycles.

Flush record
~~~~~~~~~~~~

The header waits, with ``s_axis_tready`` low, until every lane, the
crossbar and every bank have been idle for eight consecutive cycles, so that
every scatter-add of every earlier element has been added. The cluster then
sends the output vector on the drain stream and clears it. The record stream
accepts no further beat until the drain's last beat has been sent.

Drain stream
------------

A drain is 1,024 beats. Beat ``b`` holds the output-vector values of nodes
``4b`` to ``4b + 3``, value ``v`` at bits ``32v+31 : 32v``, so the nodes
leave in order, bank 0 first. ``m_axis_tlast`` is high on beat 1,023 alone.
Each value is cleared to +0 (``0x00000000``) as it is drained. The drain
obeys ``m_axis_tready`` stalls of any length.

Element computation
-------------------

The basis table holds 256 values. The 1D basis ``B[q][n]`` (value at
quadrature point q of the basis function of node n) is at table value
``3q + n``, and the derivative ``D[q][n]`` is at table value ``9 + 3q + n``.
Table values 18 to 255 are not used by the computation. Writes to them are
answered like other basis writes and leave the table unchanged.

For each element a lane:

1. gathers ``u[n]``, the input-vector value of the element's node ``n``
2. interpolates the three gradient components at the 27 quadrature points by
   eight sum-factorized passes
3. forms the point values ``h = G(q) g`` from the gradient g and the six
   factors of each point
4. contracts back by eight transposed passes into 27 results ``r[n]``
5. adds ``r[n]`` into the output-vector value of node ``n``

Every sum is a chain of fused multiply-adds that starts from +0 and takes its
terms in the order stated. A pass along axis a with the 3x3 matrix M forms,
for each output point, ``fma(M[o][2], in[t=2], fma(M[o][1], in[t=1],
fma(M[o][0], in[t=0], +0)))``, where ``o`` is the output's index along a and
``in[t]`` is the input at the same point with index t along a. A transposed
pass uses ``M[t][o]`` in place of ``M[o][t]``.

.. list-table:: Passes, in the reference model's names
   :header-rows: 1

   * - result
     - axis
     - matrix
     - input
   * - X0, X1
     - x
     - B, D
     - u
   * - Y0, Y1
     - y
     - B, D
     - X0
   * - Y2
     - y
     - B
     - X1
   * - gx, gy, gz
     - z
     - B, B, D
     - Y2, Y1, Y0
   * - P0, P1, P2
     - z, transposed
     - B, B, D
     - hx, hy, hz
   * - Q0
     - y, transposed
     - B
     - P0
   * - Q1
     - y, transposed
     - D then B
     - P1 then P2, one six-term chain
   * - r
     - x, transposed
     - D then B
     - Q0 then Q1, one six-term chain

The point step forms, for each point q,
``hx = fma(Gxz, gz, fma(Gxy, gy, fma(Gxx, gx, +0)))``,
``hy = fma(Gyz, gz, fma(Gyy, gy, fma(Gxy, gx, +0)))`` and
``hz = fma(Gzz, gz, fma(Gyz, gy, fma(Gxz, gx, +0)))``.

One element takes 648 multiply-adds forward, 243 in the point step and 648
transposed, 1,539 in all. With two FMA pipes a lane finishes an element every
850 cycles or fewer in steady state, against the limit of 900. The gathers of
the next element and the scatter-adds of the previous one overlap the
computation.

Ordering and shared resources
-----------------------------

Element records are dispatched round-robin over the lanes that have a free
element buffer, so the order in which elements finish is free.

Scatter-adds that one lane makes go out in node-list order, ``n = 0`` to 26.
Scatter-adds of different lanes to one node reach its bank in a free order.
For a node that receives n addends x\ :sub:`i` in all, the drained value
lies within ``(n-1) x 2^-24 x sum(|x_i|) + n x 2^-126`` of the exact sum,
provided no partial sum in any order reaches 2\ :sup:`127` in magnitude. A
node that only one lane adds to, once, gets exactly ``add(+0, r)``, and nodes
added to in one known order get exactly the model's result.

Gathers read the input vector and scatter-adds write the output vector, so
a gather never waits for an add. A vector load and a flush wait for idle
lanes as stated above. Basis-table writes are accepted only while the
cluster is idle and end with an ERROR response otherwise, leaving the table
unchanged.

Registers
---------

The AHB-Lite slave serves 32-bit word accesses. Byte addresses are in
``ahb_haddr[11:0]``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 12 50

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - R
     - 0x46454F01
     - identification
   * - 0x004
     - ``CTRL``
     - R/W
     - 0x00000001
     - bit 0 ``ingress_enable``: when 0 the cluster takes no new record; a
       record already begun is finished. Bits 31:1 read 0 and ignore writes.
   * - 0x008
     - ``STATUS``
     - R, bit 8 W1C
     - 0x00000000
     - bit 0 ``busy``, bit 1 ``draining``, bit 2 ``clearing``, bit 8
       ``record_error`` (sticky, a write of 1 clears it), as described in
       Busy status and cycle count. Other bits read 0.
   * - 0x00C
     - ``ELEMENTS``
     - R
     - 0
     - elements whose 27 scatter-adds have all been issued, modulo 2\ :sup:`32`
   * - 0x010
     - ``CYCLES``
     - R
     - 0
     - core cycles in which ``STATUS.busy`` was 1, modulo 2\ :sup:`32`,
       as described in Busy status and cycle count
   * - 0x400 to 0x7FC
     - ``BASIS[0..255]``
     - W
     -
     - basis table value ``(address - 0x400) / 4``

Every access ends with OKAY unless one of these rules gives ERROR:

- the address is not in the table, or ``ahb_haddr[1:0]`` is not 0
- ``ahb_hsize`` is not 2 (word)
- a write to a read-only register, or a read of the basis window
- a basis write while ``STATUS.busy`` is 1
- any access while the core domain is in reset or its accumulator clear is
  running

An ERROR response is the AHB-Lite two-cycle response. Transfers of type IDLE
and BUSY get a zero-wait OKAY and do nothing, and SEQ is served like NONSEQ.
Register accesses cross to the core clock, so each inserts wait states.

The basis table is 64 bits wide in the lanes. A write of an even value
index (the low half of a table word) is held in a staging register. A write
of an odd value index writes the table word with the written value as its
high half and the staging register as its low half, into every lane at once.
Software writes the low half first. Reads of the basis window are not
supported.

Busy status and cycle count
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.busy`` is 1 in a core cycle while a record is in progress, a lane,
the crossbar or a bank is busy, or a drain is running. ``CYCLES`` adds 1 at
the end of every core cycle in which ``STATUS.busy`` is 1, so it gives the
time the cluster spent on its work. A register read returns the values of
the core cycle in which the core side samples the register, which is one
of the cycles of the read's wait states.

Cycles below are core cycles, and the cycle of a beat is the cycle of its
handshake on the stream port. The rules are exact where the table gives one
cycle, and bounds where it says "at least".

.. list-table:: ``STATUS.busy`` and ``STATUS.draining``
   :header-rows: 1
   :widths: 40 60

   * - event
     - bits
   * - header of any type accepted in cycle h while ``STATUS.busy`` is 0
     - ``busy`` is 0 in cycle h and 1 from cycle h + 1
   * - flush header accepted in cycle h, last drain beat in cycle L
     - ``busy`` and ``draining`` are 1 from cycle h + 1 to cycle L + 1, and
       ``draining`` is 0 in every other cycle
   * - element record
     - ``busy`` stays 1 until two cycles after the cycle in which the last
       of its 27 sums is written into its bank, and so for at least 770
       cycles after its header (1,539 multiply-adds on two pipes)
   * - vector-load record, last payload beat in cycle p
     - ``busy`` stays 1 until every lane has written the last values, and
       at least to cycle p + 7
   * - basis write of an odd value index from 1 to 17, which completes a
       table word
     - ``busy`` is 1 for 9 cycles while the lanes copy the table into their
       registers; a write of an even index or of 18 to 255 leaves it at 0
   * - vector-load or flush header offered in cycle h - 2 or earlier and
       accepted in cycle h, after a busy stretch, with ``ingress_enable``
       at 1
     - ``busy`` is 1 in cycle h - 10 and 0 in cycles h - 9 to h, because
       the header is accepted in the second cycle after eight idle cycles
   * - core reset, and the accumulator clear after its release
     - ``busy`` and ``draining`` are 0

The held-back header's rule does not apply behind a drain, because
``draining`` keeps ``busy`` at 1 after the lanes and banks have gone idle.
After a drain, ``busy`` is 0 from cycle L + 2 until the next header is
accepted, which is in cycle L + 2 at the earliest.

``STATUS.clearing`` is 1 from the release of the core reset until the clear
has ended. Every access in that time ends with ERROR, so a STATUS read that
ends with OKAY always returns the bit as 0. ``CYCLES`` is 0 after a core
reset, and the clear is not counted, so the first read that ends with OKAY
after the clear returns 0 unless a record has been accepted.

A flush sent to an idle cluster, accepted in cycle h and drained with its
last beat in cycle L, adds exactly L - h + 1 to ``CYCLES``. Element records
sent back to back to an idle cluster, the first header accepted in cycle a
and a flush header waiting right behind them, add exactly L - a - 9 in all,
with L the cycle of the drain's last beat.

Resets
------

Each reset is asserted asynchronously at its port and released through a
two-flop synchronizer in its own domain. An assertion of any length, even one
with no clock edge in it, resets the whole domain, because the synchronizer's
flops clear asynchronously and its output stays low until the second edge
after the release. In ``test_mode`` the synchronizers are bypassed. Both clocks run while their reset is asserted. An output that a
reset changes takes up to one edge of its clock to do so after the assertion.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` resets the stream neighbours together with the cluster, as
AXI4-Stream defines. It abandons the record and the drain in flight at both
ends, returns every lane, the crossbar, the ingress, the egress and the
register block to idle, and returns the core registers to their reset values.
After the release each lane clears its accumulators, which takes 128 cycles.
``s_axis_tready`` stays low from the assertion until the clear has ended, and
the first beat accepted after it is a record header. ``m_axis_tvalid`` is low
from the assertion until the next drain. The input vector and the basis table
keep their contents. Until the clear has ended, every AHB access ends with
ERROR. An AHB access that the core side has not served when ``core_rst_n`` is
asserted ends with ERROR. One that it has served may still end with OKAY and
its read data, if the fabric side sees the acknowledge before it sees the
core domain in reset, and otherwise ends with ERROR. A basis write that ends
with OKAY has reached the table, or the staging register for an even index.
Whether one that ended with ERROR did is undefined, and no other table word
changes. The staging register keeps its content. A vector load that the reset
cuts leaves each of its values either written or unchanged, and changes no
other value.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``fabric_rst_n`` resets the AHB master together with the slave, as AHB-Lite
defines. It returns the AHB slave and the fabric side of the bridge to idle.
Core traffic goes on, and the core side of the bridge drops any access that
it has not finished. While ``fabric_rst_n`` is low, ``ahb_hreadyout`` is
high and ``ahb_hresp`` is OKAY.

The slave's own logic leaves reset two fabric cycles after the port, but its
address-phase capture keeps working in those cycles. An access whose address
phase falls in them is recorded, ``ahb_hreadyout`` is held low in its data
phase, and it is served once the slave has left reset. No access is lost and
none is answered OKAY without being done.

After a fabric reset, the fabric side of the bridge starts no access until
the acknowledge from the core side has read low for eight consecutive fabric
cycles, which is longer than the core side takes to drop an acknowledge left
from a cut access. Accesses wait in wait states meanwhile.

Bridge data
~~~~~~~~~~~

The bridge passes each access by a four-phase request and acknowledge
handshake with held data. The held address, control and write data on the
fabric side, and the held read data and response on the core side, are not
reset and change only when a new access starts. Their clock gates follow the
load enable alone, which has no reset term. Each held group therefore loads at
every edge at which the request or acknowledge that announces it rises,
whatever the skew of a reset's assertion, and no reset of either domain can
change it while the other domain samples it.

Scan and test
-------------

In shift mode (``scan_en`` = 1 and ``test_mode`` = 1) the 16 core chains shift
on ``core_clk`` and chain 16 on ``fabric_clk``, both at 100 MHz, from
``scan_in`` to ``scan_out``. ASAP7's scan flop has only an inverted output, so
a chain inverts some bits on their way. The chain order is written by the
layout flow.
