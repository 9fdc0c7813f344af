Crossbar and banks
==================

Every lane reaches every bank through the crossbar ``feo_xbar`` at the spine
centre. A request carries a 12-bit node index (the bank in bits 11:9), a
32-bit addend and an opcode, 0 for a gather and 1 for a scatter-add. A
gather is answered with the node's input-vector value, and a scatter-add is
posted. Each bank ``feo_bank`` sits in its lane, serves gathers from the
input-vector SRAM and adds into its accumulators through the
read-modify-write unit ``feo_rmw``.

Every ready signal that crosses the spine leaves a register, and every ready
that arrives across the spine only pops the queue it faces. Each such queue
is an instance of ``feo_skid``.

Gather round trip
-----------------

An uncontended gather takes 7 cycles for every bank, counted from the
request handshake at the lane's ``xreq`` port to the response handshake at
its ``xrsp`` port.

.. list-table::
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
     - allocation and switch into the per-bank output skid buffer
   * - 3
     - owning lane
     - bank request skid buffer (the lane's ``breq_`` port register)
   * - 4
     - owning lane
     - SRAM address register, read data 218 ps after the edge
   * - 5
     - owning lane
     - bank response skid buffer (the lane's ``brsp_`` port register)
   * - 6
     - spine centre
     - per-bank response register
   * - 7
     - spine centre
     - order check and response switch, ``xrsp_*`` handshake

The round-trip testbench measures 7 cycles from each of the eight
requesters to each of the eight banks, against the limit of 8.

Crossbar
--------

.. list-table:: Queues and registers
   :header-rows: 1

   * - item
     - one per
     - entries x bits
     - leaves when
   * - input skid buffer
     - requester
     - 2 x 45
     - its head is granted (``req_ready`` is high while it has a free entry)
   * - output skid buffer
     - bank
     - 2 x 42
     - ``bank_req_ready`` is high
   * - grant order
     - bank
     - 8 x 3 (requester)
     - the bank's response is passed on
   * - outstanding order
     - requester
     - 8 x 3 (bank)
     - the requester's response is passed on
   * - response register
     - bank
     - 1 x 32
     - it passes the order check (``bank_rsp_ready`` is high while it is
       empty)
   * - ``xrsp`` register
     - requester
     - 1 x 32
     - ``rsp_ready`` is high

Allocation
~~~~~~~~~~

Each bank has its own allocator over the heads of the eight input skid
buffers. A head requests bank b when its node bits 11:9 equal b and b's
output skid buffer has a free entry. A gather must also find room in b's
grant order and in its requester's outstanding order, and otherwise waits
at the head of its input skid buffer. All of these conditions come from
registers, and ``bank_req_ready`` is not among them.

The arbiter grants the lowest requesting requester above the one it granted
last, or the lowest requester when none is above. The one-hot grant selects
the head's node bits 8:0, addend and opcode into the output skid buffer and
pops the head. A granted gather also appends its requester to the bank's
grant order and the bank to the requester's outstanding order. A head wants
one bank only, so the eight allocators never grant the same requester.

Synthesis at the slow corner, before layout, closes the crossbar at 1,111 ps
and comes within 7 ps of an 800 ps period. Allocation (skid head, bank
decode, arbiter and the switch of 42 bits) and the order check therefore fit
about 650 ps of logic.

Ordering
~~~~~~~~

A bank serves its requests in arrival order, so its gather responses return
in the order of its grant order. The crossbar passes the response held for
bank b to requester r only when the head of r's outstanding order is b and
the head of b's grant order is r. The response switch for requester r thus
selects the response register named by the head of its outstanding order.
A response that fails the check stays in its register, which holds
``bank_rsp_ready`` low for that bank. Because the register is the only
place for a bank's response in the crossbar, a bank passes at most one
gather response every other cycle.

Both orders are written by the same grant, so waiting responses cannot form
a cycle: the oldest outstanding gather of all is always at the head of both
its queues. Scatter-adds never enter the order queues. A lane must hold
``xrsp_ready`` high while a gather is outstanding, and the switch loads the
``xrsp`` register only when it is empty or being taken.

``busy`` is high while an input or output skid buffer holds a request, a
gather is outstanding, or an ``xrsp`` register is full.

Skid queue
----------

``feo_skid`` is a queue of ``DEPTH`` entries (2 by default) of ``WIDTH``
bits whose head is a register. Entries fill from the head and shift towards
it on a pop. ``in_ready`` is the inverse of the last entry's occupancy flag,
so it never depends on ``out_ready``. ``level`` gives the occupancy of each
entry, for users that reserve an entry before their data arrives. Entries of
8 bits or more sit behind a clock gate each.

.. list-table:: Ports of ``feo_skid``
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - clock, synchronous reset, test enable of the clock gates
   * - ``in_valid``, ``in_ready``, ``in_data``
     - in, out, in
     - push side
   * - ``out_valid``, ``out_ready``, ``out_data``
     - out, in, out
     - head
   * - ``level[DEPTH-1:0]``
     - out
     - entry i is occupied

Bank
----

A bank holds nodes 512n to 512n + 511 of both vectors. Its node index p is
bits 8:0 of the request's node.

.. list-table:: Memories of a bank
   :header-rows: 1

   * - memory
     - macro
     - node p
   * - input vector
     - ``feo_sram_256x64``
     - word p[8:1], half p[0] (0 is bits 31:0)
   * - accumulator 0 and 1
     - ``feo_rf_128x64`` each
     - accumulator p[1], word p[8:2], half p[0], writes masked per value

Requests
~~~~~~~~

Requests enter a two-entry skid buffer, which is the lane's ``breq_`` port
register. ``breq_ready`` is a register of its own. It is low from reset to
the end of the clear, while the skid buffer will be full, and in the cycle
after each cycle in which the oldest request is an add that waits. A
request taken in the cycle in which the wait begins finds a free entry.

The oldest request is issued when it can go:

- a gather when the response skid buffer will have a free entry for it,
  counting the read still in flight
- a scatter-add when no add to the same node is in the read stage or adder
  stage 1

A request behind one that cannot go waits for it.

A gather drives the input-vector SRAM's address from the skid buffer's head.
In the next cycle the read data passes one mux (the half select merged with
the entry select of the response skid buffer) into that buffer, which is the
lane's ``brsp_`` port register. ``brsp_ready`` only pops it. A vector-load
word is written through the load port whenever the oldest request is not a
gather (``load_ready``).

Read-modify-write
~~~~~~~~~~~~~~~~~

A scatter-add reads its accumulator word in the cycle it is issued and adds
in the three stages of ``feo_fadd``. The operand source is decided at issue
from the adds ahead of it, and registered with the read stage.

.. list-table:: Stages of a scatter-add issued in cycle t
   :header-rows: 1

   * - cycle
     - stage
     - content
   * - t
     - issue
     - hazard check, register-file read address and operand source
   * - t + 1
     - read
     - register-file data and forwarding select into the adder's operand register
   * - t + 2
     - adder stage 1
     - operands
   * - t + 3
     - adder stage 2
     - aligned operands
   * - t + 4
     - write-back
     - sum and masked write of the register file
   * - t + 5
     - forwarding register
     - the sum written in cycle t + 4

The register file returns the old word when a read and a write of that word
fall on the same edge, and the new word from the next cycle on.

.. list-table:: Operand of an add whose node matches an older add
   :header-rows: 1

   * - stage of the older add at issue
     - operand
   * - read or adder stage 1
     - the younger add waits
   * - adder stage 2
     - write-back, in the younger add's read stage
   * - write-back
     - forwarding register
   * - forwarding register or done
     - register file

Node matches compare all nine bits of p, since the two values of a word are
written under their own mask. The forwarding select is a one-hot mux of six
sources (four register-file halves, write-back and the forwarding register)
whose selects come from registers, so the register-file data passes one mux
level to the adder's first register.

Drain and clear
~~~~~~~~~~~~~~~

After ``drain_start`` the bank reads word w of both accumulators and writes
it to zero in the same cycle, for w = 0 to 127. Beat w is {accumulator 1
word w, accumulator 0 word w}, which holds nodes 4w to 4w + 3 in value
order, and ``drn_last`` marks beat 127. The beats enter a three-entry skid
queue whose output buffer drives the lane's ``drn_`` ports. A read is issued only
when the queue will have a free entry, counting the read in flight, so the
drain runs at one beat a cycle while ``drn_ready`` stays high. ``drn_ready``
only pops the queue. A drain must start on an idle bank, which the flush
record guarantees, and an assertion checks it.

After ``rst_n`` rises the bank writes zero into all 128 words of both
accumulators, one word a cycle, with ``clearing`` high for those 128 cycles.
The first request can be taken in the cycle after.

``busy`` is high while a skid buffer or the drain queue holds an entry, a
read or an add is in flight, or a drain or the clear runs.

Verification
------------

``tests/roundtrip/run.sh`` builds the testbench ``roundtrip_tb`` (the
crossbar, eight banks and eight requester models) and runs it in Verilator
and in the four-state simulator. The script exits non-zero if either run
misses a check. Extra arguments reach both runs as plusargs: ``+seed=N``
changes the random traffic, and ``+bad_limit=6`` lowers the round-trip limit
below the design's 7 cycles to show the testbench failing.

.. list-table::
   :header-rows: 1

   * - part
     - check
   * - reference adder
     - the testbench's binary32 adder against 4,096 sums from the reference
       model
   * - clear
     - 128 cycles, ``breq_ready`` low throughout
   * - round trip
     - one gather from each requester to each bank alone, every one at most
       8 cycles and all equal
   * - forwarding sweep
     - three adds to one node from one requester, 0 to 7 idle cycles apart,
       then a gather
   * - one node
     - 24 adds from each of the eight requesters to one node, with gathers to
       its bank behind them
   * - random traffic
     - 3,200 gathers and adds from all requesters over 128 nodes
   * - drain
     - every node after the traffic, with random ``drn_ready`` stalls, then a
       second drain that must read zero everywhere
   * - control outputs
     - never unknown from the first reset edge on

Gathers must return the loaded input vector in each requester's order. A
node that only one requester added to must equal the reference model's sum
in that requester's order, bit for bit. Any other node must lie within the
bound of the specification (Ordering and shared resources). The testbench
also counts how the adds took their operand and fails if write-back
forwarding, the forwarding register or a hazard wait never occurred.

.. list-table:: Run with the default seed
   :header-rows: 1

   * - figure
     - value
   * - round trip, every requester to every bank
     - 7 cycles
   * - gathers answered
     - 1,778
   * - nodes checked exactly / within the bound
     - 72 / 129
   * - operands from register file / write-back / forwarding register
     - 1,628 / 361 / 23
   * - hazard wait cycles
     - 549
