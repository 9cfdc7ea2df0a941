Rennesa-NBE interface
=====================

The engine is seen through two streams and a few test pins, all on the one
clock ``clk``. Configuration, coordinates and pair lists enter on the 512-bit
inbound stream, and forces leave on the 128-bit force stream. The bit formats
of atoms, entries, tables, constants and force words, and the packet formats,
are those of the Rennesa-NBE specification (sections Formats and Packets).
This document states what is seen at the ports, in which order, and what
happens wherever two requests can meet on one address or resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 1.0 GHz in mode ``func`` up to release 1.2 and 1.2 GHz from
       release 1.3, 100 MHz in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, active low, synchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable; low in functional operation
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - scan chain outputs
   * - ``in_data``
     - in
     - 512
     - north
     - inbound beat
   * - ``in_valid``
     - in
     - 1
     - north
     - inbound beat valid
   * - ``in_ready``
     - out
     - 1
     - north
     - the engine takes a beat in this cycle
   * - ``force_data``
     - out
     - 128
     - south
     - force word
   * - ``force_valid``
     - out
     - 1
     - south
     - force word valid
   * - ``force_ready``
     - in
     - 1
     - south
     - the receiver takes a word in this cycle

Every port meets a flop at the block edge. ``force_data`` and ``scan_out``
are plain flop outputs. ``in_ready`` is a flop output gated by the parser's
reset copy, and ``force_valid`` a flop output gated by the scatter's reset
copy. ``force_ready`` drives the load enable of the force output register
directly.

Handshakes
----------

Both streams use valid and ready. A beat or word is transferred at the rising
edge of ``clk`` that ends a cycle in which valid and ready are both high.

* ``in_valid`` may rise at any time. Once high it must stay high, with
  ``in_data`` unchanged, until the beat is transferred. A reset ends this
  rule: from cycle 1 of a reset the host may drop ``in_valid`` or change
  ``in_data``.
* ``in_ready`` may fall while ``in_valid`` is low or high. It is low from
  cycle 4 of a reset until the post-reset clear has finished (section
  Reset), and whenever the two-entry skid at the port is full.
* ``force_valid`` stays high, with ``force_data`` unchanged, until the word is
  transferred. It is low from cycle 4 of a reset until the post-reset clear
  has finished. ``force_ready`` may change in any cycle, and a word is taken
  exactly once.

Registers
---------

The host writes the only programmable state through packets. There are no
readable registers.

.. list-table::
   :header-rows: 1

   * - state
     - written by
     - after reset
   * - ``rc2``, ``k_excl``, ``shift``
     - constants packet
     - zero
   * - coordinate SRAMs (256 clusters)
     - coordinate load
     - unknown; a reset does not clear them
   * - force tables (256 segments, one copy per lane)
     - table write
     - unknown; a reset does not clear them
   * - force accumulators (1,024 atoms)
     - pair-list entries; cleared by a drain
     - zero after the post-reset clear
   * - saturation flag (from release 1.1)
     - set by a saturating pair; read into word 1,023 and cleared by a
       drain
     - clear

The host reloads both after every reset, before a pair-list entry uses them.

Ordering
--------

Packets take effect in stream order, and every result is the one that a
sequential evaluation in that order would give.

* A pair-list entry uses the coordinates, tables and constants written by the
  packets ahead of it.
* A configuration packet (coordinate load, table write or constants) and a
  drain are barriers. The parser holds a barrier until every earlier entry has
  finished, including the flush of the last i cluster and every
  read-add-write. ``in_ready`` is low while it waits.
* The entry ahead of a barrier ends its i list, so the i forces are flushed,
  and the first entry behind the barrier reads its i cluster again.
* Successive pair-list packets with no barrier between them form one list.
* A pair list with no entries does nothing and is not a barrier.
* A packet with an unknown opcode is discarded with the payload beats its
  header counts.

Drain
-----

A drain returns 1,024 force words, word ``w`` holding atom slot ``w mod 4`` of
cluster ``w / 4``, and zeroes each accumulator behind the read. Bit 127 is set
on word 1,023 and clear on every other word. With ``force_ready`` high the
words leave at one a cycle. From a drain's first word until word 1,023 has
been taken, ``force_valid`` stays high. A drain with no entries since the
last drain returns 1,024 zero words (with the last flag on the final one).

From release 1.1, bit 126 of word 1,023 is the saturation flag. It is set
when at least one pair of an entry that follows both the previous drain and
the last reset, and precedes this drain in the stream, had its force scalar
clipped in step 7 of the force computation, in full or exclusion mode. A
scalar is clipped when ``RNE(T, 20)`` lies outside the 24-bit range, and a
scalar that rounds exactly to -2^23 or 2^23 - 1 is not clipped. Bit 126 of
every other word, and bits 124 to 120 of every word, are zero.

.. list-table::
   :header-rows: 1

   * - event
     - effect on the flag
   * - a pair of an entry saturates
     - the flag is set; further saturating pairs, and a pair repeated in a
       held cycle, change nothing
   * - a bubble, or a pair with ``T = 0`` (mode none, outside the cutoff)
     - none
   * - the drain reads word 1,023 from its bank
     - the flag is captured for word 1,023 and cleared in the same cycle
   * - word 1,023 waits at the port with ``force_ready`` low
     - the word keeps the value captured at its read
   * - reset
     - the flag and a captured value are cleared

The capture happens when word 1,023 is read, not when it leaves the port.
Entries behind the drain start only after its last zero write, so their
pairs count toward the next drain even while word 1,023 still waits at the
port. Bit 126 is clear when no pair has saturated since the later of the
previous drain and the last reset. In particular, a drain that directly
follows a reset or another drain, with no pair-list entry between them,
returns bit 126 clear.

From release 1.6, bit 125 of word 1,023 is the discard flag. It is set when
at least one packet with an unknown opcode (0 or 6 to 15) that follows both
the previous drain and the last reset, and precedes this drain in the
stream, was discarded. It does not tell how many or which. Bit 125 of every
other word is zero, and in releases 1.0 to 1.5 it is always zero.

.. list-table::
   :header-rows: 1

   * - event
     - effect on the flag
   * - a header with an unknown opcode is taken
     - the flag is set; further unknown packets change nothing
   * - payload beats of any packet, ``in_valid`` bubbles, known packets
     - none
   * - the drain's header leaves the parser's barrier
     - the flag is captured for this drain and cleared in the same cycle
   * - the drain reads word 1,023 from its bank
     - the captured value moves to the word
   * - word 1,023 waits at the port with ``force_ready`` low
     - the word keeps its value, while unknown packets and the next drain
       behind it count toward the next drain
   * - reset
     - the flag is cleared; a drain that the reset interrupts is not resumed

Unlike bit 126, bit 125 is divided where the drain stands in the stream,
because configuration and unknown packets behind a drain are parsed while
it runs. A packet ahead of the drain always counts toward it, and a packet
behind it always counts toward the next one, whatever ``force_ready`` does.
``force_data[125]`` is a flop output with a clock-to-output arc in the
block's timing views, like every other bit of the port; in 1.0 to 1.5 it
was held low by a tie cell.

Reset
-----

``rst_n`` must be held low for at least 8 cycles. Counting the first cycle in
which ``rst_n`` is low as cycle 1, the units' reset copies are asserted from
cycle 4, and the units' reset takes effect at the end of that cycle.
``in_ready`` and ``force_valid`` may still be high in cycles 1 to 3. A beat
taken then is lost, and a word taken then is a correct word of the
interrupted drain. From cycle 4 until the post-reset clear has finished, both
are low and no transfer takes place on either port. In releases 1.0 to 1.7,
``force_valid`` can also be high in cycle 4, and a word taken then is a
correct word of the interrupted drain.

The units leave reset three cycles after ``rst_n`` rises, and the post-reset
clear then takes 256 cycles. ``in_ready`` rises 260 cycles after the first
cycle in which ``rst_n`` is high. A beat presented in that first cycle waits
and is then taken as the first beat of a new packet. A drain that a reset
interrupts is not resumed.

Contention
----------

The table lists every place where two requests can meet on one address or
resource, and the outcome.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a flush and a lane's partial sum to one bank in one cycle
     - the lane's read-add-write issues, the flush waits for a free port slot
       and an address that no read-add-write in flight holds; both sums are
       added, and the order is free because the sums wrap modulo 2^40
   * - two lanes in one cycle
     - their banks always differ (lane ``L`` uses banks with ``b mod N = L``)
   * - a lane's request to an address that a read-add-write in flight will
       still write
     - the front end is held for one cycle and the request is judged again;
       no sum is lost or counted twice
   * - an i change while the flush copy still holds a waiting flush
     - the front end is held until every waiting flush has issued
   * - a stall against an SRAM read of a held unit (tables, coordinates, FIFO
       read port)
     - the same address is read again in the held cycle, so the stage sees
       the word it asked for
   * - a FIFO write against a repeated FIFO read of the same slot
     - cannot happen: a slot is freed only when its word has been taken in a
       cycle that is not held
   * - a configuration packet behind entries in flight
     - waits at the parser until they have finished; the entries use the old
       configuration
   * - pair-list entries behind a drain
     - wait until the drain's last zero write; they add to the cleared
       accumulators
   * - a configuration packet behind a drain
     - proceeds while the drain runs
   * - a table write or coordinate load against a lane or cluster-buffer read
     - cannot happen: the packet is a barrier, so no read is in flight
   * - the post-reset clear against the first beat
     - ``in_ready`` stays low until the clear has finished
   * - a drain against a read-add-write
     - cannot happen: a drain starts only when the engine is idle
   * - a drain's read of word 1,023 against a saturating pair of an entry
       behind the drain
     - cannot meet in one cycle: the entry issues only after the drain's
       last zero write, two cycles after the read. The pair counts toward
       the next drain. Were a pair to set the flag in the cycle of the read,
       it would also count toward the next drain.
   * - a saturating pair against a reset
     - the reset wins; a pair evaluated before the reset reaches no drain

Register rules
--------------

The rules in this section describe the accumulator bank pins and the
pipeline registers rather than the ports. They follow from the sections Lane
schedule and Scatter, stall and drain of the Rennesa-NBE specification and
from the design as built, and they hold in every cycle once the units have
left their first reset. ``N`` is the lane count.

Accumulator banks
~~~~~~~~~~~~~~~~~

Each bank ``u_jacc0`` to ``u_jacc3`` has a single port with an enable, a
write enable, an address and write data. An enabled cycle of a bank carries
exactly one access of the table, apart from one cycle of a reset described
below. A bank is enabled in no other cycle, and its write enable is high in
an enabled cycle only for the writes of the table. Cycle ``t`` is the issue
cycle of a read-add-write and ``d`` the cycle of a drain read.

.. list-table::
   :header-rows: 1

   * - access
     - cycle
     - banks enabled
     - write enable
     - address
     - write data
   * - read of a read-add-write for a lane request
     - ``t``
     - bank ``L + N*g`` of each lane ``L``
     - low
     - ``j`` of tag E
     -
   * - read of a read-add-write for a flush
     - ``t``
     - the granted bank
     - low
     - the flush address
     -
   * - write of a read-add-write
     - ``t + 3``
     - the bank of the read
     - high
     - the address of the read
     - the old word plus the request's sum
   * - drain read of word ``w``
     - ``d``
     - bank ``w mod 4`` alone
     - low
     - ``w / 4``
     -
   * - zero write of the drain
     - ``d + 2``
     - the bank of the read
     - high
     - the address of the read
     - zero
   * - post-reset clear
     - from the scatter's first reset edge to 256 cycles after its last
     - all four
     - high
     - 0 up to the last reset edge, then 0 to 255 in turn
     - zero

A reset edge drops every access in flight, so a read in the three cycles
before it is left without its write. The sequencer is clocked through its
clock gate, so when the front end is held as the reset arrives, the
sequencer takes the reset one cycle after the scatter. In that cycle tag E
can still issue a lane request beside the clear, and the bank then writes
zero at the request's address, which the clear writes again later.

Seen at the macro pins, every read is followed by a write of the same
address two cycles later with zero data, or three cycles later, unless a
reset comes between. Every write follows such a read or belongs to the
clear.

Pipeline valid bits
~~~~~~~~~~~~~~~~~~~

A reset edge clears every valid bit of the pipelines. In the sequencer these
are the entry register (stage 0) and the tag stages 1 to 11 (``tag_stage``),
and in the scatter the capture, add and write stages of each bank's
read-add-write and the fetch and zero stages of the drain. The scatter takes
the reset at every reset edge. The sequencer takes it at every reset edge at
which the stall register is low, which includes the second edge of every
reset because the first one clears the stall register.

Issue schedule
~~~~~~~~~~~~~~

An i change costs no cycle when no conflict occurs. The lane schedule steps
only through the groups and i atoms of an entry, and the cluster buffer
holds the next i cluster in a register of its own. The first step of the
entry behind an i change therefore issues in the cycle after the last step
of the entry before, exactly as within an i list. A list of ``E`` entries
that is never held and never waits for the pair FIFO issues in exactly
``E * 16/N`` consecutive cycles (512 cycles for 64 entries at N = 2),
whatever the number of i changes. Each conflict adds one held cycle.

The specification does not fix the latency from a pair-list header to the
first issued step, nor from the last step to the drain's first force word.
Neither depends on the i clusters, so two lists without conflicts that
differ only in their i clusters, sent with the same port timing, give the
same count from the header to the first force word.
