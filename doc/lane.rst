Lane
====

The lane partition ``feo_lane`` computes one element at a time and serves
its bank of the input and output vectors. Its record receiver writes each
element record into one of three element buffers. The gather unit fetches the
element's 27 input values through the crossbar, the contraction sequencer
runs the 1,539 multiply-adds of the element on two FMA pipes, and the gather
unit then sends the 27 results back as scatter-adds in node-list order. The
gathers of later elements and the scatter-adds of earlier ones overlap the
computation. With two pipes a lane finishes an element every 774 cycles in
steady state.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - function
   * - record receiver
     - ``feo_lane_ingress``
     - writes node and factor beats of element records into an element
       buffer, and this bank's values of vector-load records into the bank
   * - gather and scatter-add unit
     - ``feo_gather``
     - 27 gathers per element into the value store, 27 scatter-adds per
       element from the results, and the request port
   * - contraction sequencer
     - ``feo_seq`` with ``feo_seq_item``, ``feo_seq_point`` and
       ``feo_seq_decode``
     - program of the element, basis and factor registers, operand reads,
       the FMA pipes and the result writes
   * - FMA pipes
     - ``feo_fma`` x ``FMA_PIPES``
     - inside the sequencer
   * - bank
     - ``feo_bank``
     - see Crossbar and banks
   * - lane integration
     - ``feo_lane``
     - port registers, the two shared memory ports, element buffer
       bookkeeping and status

``FMA_PIPES`` is 2 by default and may be set to 1. The top instantiates the
lane without overriding it.

Ports and port registers
------------------------

Every port meets a register inside the lane, so that 85% of the period is
left to the top. The bank's skid buffers are the registers of the ``breq_``,
``brsp_`` and ``drn_`` ports.

.. list-table::
   :header-rows: 1

   * - ports
     - register
     - note
   * - ``rst_n``
     - one flop, which resets the whole lane
     - reset reaches the logic one cycle after the pin
   * - ``lane_id``, ``cfg_*``
     - captured every cycle
     - a table write is acted on in the cycle after ``cfg_basis_valid``
   * - ``ing_valid``, ``ing_data``, ``ing_last``, ``ing_ready``
     - beat register of the record receiver
     - ``ing_ready`` falls for one cycle after each beat
   * - ``xreq_*``
     - request register of the gather unit
     - a request is shown every other cycle until it has been taken
   * - ``xrsp_*``
     - response register of the gather unit
     - ``xrsp_ready`` is high while an element is being gathered
   * - ``sts_*``
     - status registers
     - see Status

The receiver takes at most one beat every two cycles, which is the rate at
which it writes the two memory words of a beat. ``ing_ready`` falls in the
cycle after a beat arrives, so the beat register is never overwritten, and
``ing_valid`` passes one gate into the ready and valid flops. The beat
register is loaded by a copy of ``ing_ready``. While the receiver waits at a
header with a free buffer, ``ing_ready`` stays high, because the cluster
ingress picks the lane for an element record by it.

``xreq_valid`` is high in every other cycle while the request register holds
a request. The register learns from a registered copy of ``xreq_ready``
whether the request was taken, and shows the next request, or the same one
again, two cycles after the previous showing. The crossbar's input skid
buffer takes a request whenever valid and ready meet, so the gap costs only
throughput. A lane sends 54 requests an element, at most one every two
cycles.

The response and drain queues (``feo_skid`` with ``HEAD``, two and three
entries) offer their head from an output buffer of two slots. Each bit of
``brsp_data`` and ``drn_data`` is one AND-OR of the two slots, whose selects
are registers: the read slot in one-hot form, a pair of registers for each
slice of at most 20 bits. ``brsp_ready`` and ``drn_ready`` turn the read slot
and the occupancy count through two or three gates, and reach no data
register or clock gate: 6 flops behind ``brsp_ready`` and 17 behind ``drn_ready`` in the synthesized
netlist, against 35 and 134 with the earlier head register. A slot loads on
the queue's own state: a free slot takes the oldest entry of the ring behind
the buffer, or the input while the ring is empty, in every cycle, and an
empty buffer loads both slots. The drain queue's third entry waits in that
ring. An entry pushed in cycle t is offered in cycle t + 1 when it is the
oldest, ``level`` counts the whole queue, and ``in_ready`` is a register, as
before. ``tests/unit/run_skid.sh`` (``make unit-skid``) checks every mode of
``feo_skid`` against a queue model, and ``make unit-skid-fails`` checks that
the bench rejects a copy whose read slot misses pops.

Memories and address maps
-------------------------

.. list-table::
   :header-rows: 1

   * - memory
     - wrapper
     - use
   * - basis memory
     - ``feo_sram_128x64``
     - basis table, node store, value store
   * - factor memory
     - ``feo_sram_256x64``
     - geometric factors, then the results, of the three element buffers
   * - intermediates 0 and 1
     - ``feo_rf_64x64``
     - outputs of the passes, ping-ponged
   * - input vector, accumulators
     - ``feo_sram_256x64``, ``feo_rf_128x64`` x 2
     - in the bank

.. list-table:: Basis memory (b is the element buffer, 0 to 2)
   :header-rows: 1

   * - words
     - content
   * - 0 to 8
     - basis table values 0 to 17, value v in word v / 2, half v mod 2
   * - 16 + 8b to 21 + 8b
     - node store, node n in word 16 + 8b + 2 (n / 10) + (1 if n mod 10 >= 5),
       bits 12s + 11 to 12s with s = (n mod 10) mod 5
   * - 64 + 16b to 77 + 16b
     - value store, gathered value of node-list position n in word
       64 + 16b + n / 2, half n mod 2

Table values 18 to 255 are not used by the computation, so table writes to
words 9 to 127 are dropped, and those words hold the node and value stores.
The table is copied into 18 registers of the sequencer after it has been
written, before the next element starts (nine reads while the sequencer is
idle). Every coefficient of an axis pass then comes from these registers.

The factor memory holds element buffer b at words 82b to 82b + 81. Factor
beat k of a record (0 to 40) is written to words 82b + 2k (bits 63:0) and
82b + 2k + 1 (bits 127:64), so factor f of the record is in word 82b + f / 2,
half f mod 2, and the last beat's upper word, which carries only ignored
factors, stays inside its buffer. The factors are dead after the point step,
and the last pass writes the element's results over them. Result r[n] of node
(i, j, k) is in word 82b + 3 ((l + 1) / 2) + i, half (l + 1) mod 2, with
l = j + 3k.

Each pass writes its output into the intermediate that the next pass reads.
Values of one point that two pipes produce together share a word. A pass's
third output array is paired across lines: the items of lines l and l + 1
write one word, and the line left over shares an entry with the first item of
the next pass. Here n = i + 3j + 9k, and a line index counts the two
coordinates that are not the pass axis.

.. list-table:: Intermediate maps
   :header-rows: 1

   * - values
     - memory
     - word
     - half
   * - X0, X1 at n
     - intermediate 1
     - n
     - 0, 1
   * - Y0, Y1 at n
     - intermediate 0
     - n
     - 0, 1
   * - Y2 at (i, j, k), l = i + 3k
     - intermediate 0
     - 27 + 3 (l / 2) + j
     - l mod 2
   * - gx, gy at n
     - intermediate 1
     - n
     - 0, 1
   * - gz at (i, j, k), l = j + 3i
     - intermediate 1
     - 27 + 3 ((l + 1) / 2) + k
     - (l + 1) mod 2
   * - hx, hy, hz at (i, j, k), s = k + 3j + 9i
     - intermediate 0
     - 3 (s / 2) + 0, 1, 2
     - s mod 2
   * - P0, P1 at n
     - intermediate 1
     - n
     - 0, 1
   * - P2 at (i, j, k), l = j + 3i
     - intermediate 1
     - 27 + 3 ((l + 1) / 2) + k
     - (l + 1) mod 2
   * - Q0, Q1 at (i, j, k), l = k + 3i
     - intermediate 0
     - 0 or 15, + 3 (l / 2) + j
     - l mod 2

Schedule
--------

The sequencer runs a fixed program of 77 entries an element. An entry is a
pair of items, one for each pipe, and an item is three chains that share
their operands: the three outputs of one line of a pass, or the three point
values hx, hy and hz of one quadrature point. In each term the item's pipe
holds one input value for three cycles and issues the item's three chains
with it, each with its own coefficient. So a term needs one operand read for
three multiply-adds.

Time is counted in rotations of six cycles. Each pipe issues in every cycle
of a rotation, cycles 0 to 2 for slot pair A and 3 to 5 for slot pair B, and
pipe 1 runs one cycle behind pipe 0. A chain therefore comes back to its
pipe every six cycles, and its previous result, which left the pipe after
five, waits one cycle in the feedback register. A chain starts from +0 in its
first term and takes its terms in the reference model's order.

.. list-table:: Program of an element
   :header-rows: 1

   * - entries
     - pass
     - items on pipe 0 and pipe 1
   * - 0 to 8
     - X
     - X0 and X1 of line l = 0 to 8
   * - 9 to 22
     - Y
     - Y0 and Y1 of a line, or Y2 of lines 2m and 2m + 1. Entry 22 pairs
       Y2 of line 8 with gz of line 0.
   * - 23 to 35
     - Z
     - gx and gy of a line, or gz of lines 2m + 1 and 2m + 2
   * - 36 to 49
     - point step
     - points 2m and 2m + 1 in the order s = k + 3j + 9i. Entry 49 pairs
       point 26 with P2 of line 0.
   * - 50 to 62
     - ZT
     - P0 and P1 of a line, or P2 of lines 2m + 1 and 2m + 2
   * - 63 to 72
     - YT
     - Q0 of lines 2m and 2m + 1, Q1 of the same lines (six terms), Q0 of
       line 8 alone, and Q1 of line 8 with r of line 0
   * - 73 to 76
     - XT
     - r of lines 2m + 1 and 2m + 2 (six terms)

Line orders are chosen so that each pass starts on the lines that the
previous one finishes first. X, XT and Y lines run k-major, Z, ZT and YT
lines i-major, and the point step follows the Z lines. Entries
are taken in program order by whichever slot pair frees first, and the next
element's entries follow the last one's without a gap. The order needs no
dependency check, because in every run of the sequencer's cycle model
(``tests/lane/check_schedule.py``), including elements that start late by
any amount, each operand is read at least 12 cycles after it was written and
overwritten at least 40 cycles after its last read (43 and 60 with one
pipe).

.. list-table:: Timing of an entry, from the first cycle c of its slot pair's block
   :header-rows: 1

   * - cycle
     - step
   * - c - 9
     - the slot pair takes the entry, whose items were decoded ahead
   * - c - 6 to c + 2
     - factor words of a point item are read into the slot pair's registers
   * - c - 4
     - the slot pair advances to the entry's first term
   * - c - 3
     - term setup of pipe 0 (pipe 1 one cycle later)
   * - c - 2
     - operand read of pipe 0 (pipe 1 one cycle later)
   * - c to c + 2
     - issue of the three chains on pipe 0 (pipe 1 one cycle later)
   * - c + 6 to c + 8, after the last term
     - both pipes' results written as one word, pipe 0 from its feedback
       register

Each slot pair blocks its pipes for 3 rotations with a three-term entry and 6
with a six-term entry. An element has 68 three-term and 9 six-term entries,
which take (68 x 3 + 9 x 6) x 6 / 2 = 774 cycles on the two slot pairs. The
1,539 multiply-adds alone would take 769.5 cycles on two pipes. The 4.5
cycles between the two are the idle pipe of the lone Q0 item. With one pipe
the single slot pair carries pipe 1's items three cycles after pipe 0's, and
an element takes 1,548 cycles. Its pipe-0 results then wait two cycles more
in hold registers before the shared write.

The point step reads three factor words for each point item and pipe, at
c - 6, c - 5, c - 4, c, c + 1 and c + 2 for slot pair A and three cycles
later for slot pair B. Every word is read once, and only the point step and
the last pass's result writes use the factor memory port in fixed cycles.
Record writes and the scatter unit's result reads take the other cycles.

Element buffers
---------------

Each element buffer holds an element's node indices, gathered values, factors
and results. Four counters, each owned by one stage and compared modulo 4,
follow the elements in order.

.. list-table::
   :header-rows: 1

   * - counter
     - owner
     - counts elements
   * - filled
     - record receiver
     - whose record is written (the last factor word)
   * - gathered
     - gather unit
     - whose 27 values are in the value store
   * - computed
     - sequencer
     - whose last result word is written
   * - released
     - gather unit
     - whose 27th scatter-add has been taken at ``xreq``

An element's gathers start when its record is complete, and the sequencer
takes it when its values are in. The receiver accepts an element header only
while fewer than three buffers are held. In steady state one buffer is being
computed, the next is gathered and waits, and the third is scattered and
refilled, so the receiver refills buffer 0 while buffer 1 still holds an
element.

The gather unit keeps at most three values committed and not yet written
(outstanding gathers, the held even value and the pending word), so
responses always find room. ``xrsp_ready`` never falls while a gather is
outstanding. Pairs of responses are written as one word of the value store,
and the last value alone.

Record receiver
---------------

The receiver holds ``ing_ready`` low at a header beat while all three element
buffers are held. An element record's beats 1 to 3 go to the node store as
two words each (slots 0 to 4 and 5 to 9), and beats 4 to 44 to the factor
memory. A vector-load record writes the two words of each beat whose four
nodes lie in this bank, at bank words ``node[8:1]`` and ``node[8:1] + 1``,
and skips the others. The start field's bits 17:16 are read as 0, and node
indices wrap from 4,095 to 0. The receiver follows ``ing_last`` to find the
end of a record. The second word of a beat is written before the first word
of the next beat, and the filled counter moves with the second word of the
last beat.

Status
------

.. list-table::
   :header-rows: 1

   * - signal
     - high while
   * - ``sts_busy``
     - the receiver is inside a record, an element is held in any buffer, a
       gather or request is in flight, the sequencer holds an entry, or the
       bank is busy
   * - ``sts_clearing``
     - the bank clears its accumulators after reset, registered, so it is
       one cycle behind the clear and ``breq_ready`` rises in the last cycle
       in which it is high
   * - ``sts_element_done``
     - one cycle, after the 27th scatter-add of an element has been taken

Measurements
------------

The lane testbench (``tests/lane/run.sh``, ``make unit-lane``, a CI step) feeds 24 or 16 element records
back to back from cases generated with the reference model, answers gathers
from the whole input vector after a fixed or random delay, checks every
scatter-add bit for bit against the model, checks a sample of the bank after
the vector loads, and drains the bank. Cycles per element are taken between
element completions, after the first three.

.. list-table::
   :header-rows: 1

   * - run
     - pipes
     - gather delay, request stalls
     - cycles an element
   * - values in [-4, 4]
     - 2
     - 7, none
     - 773
   * - special values
     - 2
     - up to 40, 25%
     - 772
   * - values in [-4, 4]
     - 1
     - 7, none
     - 1,546
   * - four-state simulator
     - 2
     - up to 25, 10%
     - 773

A fifth run leaves gaps of up to 1,500 cycles between records, so the
sequencer runs dry and restarts. All runs pass. Every run with full buffers
saw buffer 0 refilled while buffer 1 held an element 4 to 7 times, and the
testbench checks that the receiver's factor writes stay inside the buffer it
fills.

The run with one pipe is the only test of the sequencer's single-pipe code, which the design's two
pipes switch off: the cluster bench, and so sign-off's coverage and mutants, build the lane with two.
``make unit-lane-fails`` runs the bench on a copy of the sequencer whose single pipe takes the second
role's coefficient at ``next_phase + 3`` in place of ``next_phase - 3``; the run with one pipe fails,
with scatter-adds that differ from the model from the first element on, and the runs with two pipes
pass. The special-value case (``b``) is weak for this: all 432 of its expected scatter-adds are
infinite or NaN, and with one pipe it passes with that change planted (run by hand, not a bench run),
so the value checks of the runs on case ``b`` rest on the finite-value case ``a``.

In the cluster testbench's workload run, 160 element records spread over
the eight lanes give 775 cycles an element.

Synthesis of the lane alone with the project's script, at the slow corner
and 1,111 ps, gives the following. The layout estimate misses the clock only
on output ports, where a flop's inverted output and an inverter use the 15%
of the period that the port budget leaves inside the lane. The longest path
of the lane's own logic ends at a pipe's coefficient register and arrives at
989 ps. The path from ``ing_valid`` to the ready flop keeps 24 ps inside the
port budget.

.. list-table::
   :header-rows: 1

   * - build
     - cells
     - flops
     - cell area
   * - two pipes
     - 17,532
     - 4,330
     - 2,736 um\ :sup:`2`
   * - one pipe
     - 12,420
     - 3,333
     - 1,947 um\ :sup:`2`

Two pipes come nearer the planned 26,000 cells, so ``FMA_PIPES`` stays 2.
