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
     - core clock, 1.0 GHz in mode ``func``, 100 MHz in mode ``shift``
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

Every port meets a flop at the block edge. ``in_ready``, ``force_data`` and
``force_valid`` are flop outputs. ``force_ready`` drives the load enable of the
force output register directly.

Handshakes
----------

Both streams use valid and ready. A beat or word is transferred at the rising
edge of ``clk`` that ends a cycle in which valid and ready are both high.

* ``in_valid`` may rise at any time. Once high it must stay high, with
  ``in_data`` unchanged, until the beat is transferred.
* ``in_ready`` may fall while ``in_valid`` is low or high. It is low during
  reset, during the post-reset clear, and whenever the two-entry skid at the
  port is full.
* ``force_valid`` stays high, with ``force_data`` unchanged, until the word is
  transferred. ``force_ready`` may change in any cycle, and a word is taken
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
     - unknown, and kept across a reset
   * - force tables (256 segments, one copy per lane)
     - table write
     - unknown, and kept across a reset
   * - force accumulators (1,024 atoms)
     - pair-list entries; cleared by a drain
     - zero after the post-reset clear

A coordinate load or table write that a reset interrupts leaves the clusters
or segments it had not finished undefined. The host reloads both after every
reset.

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
words leave at one a cycle. A drain with no entries since the last drain
returns 1,024 zero words (with the last flag on the final one).

Reset
-----

``rst_n`` must be held low for at least 8 cycles. Counting the first cycle in
which ``rst_n`` is low as cycle 1, the units' reset takes effect at the end of
cycle 4. ``in_ready`` and ``force_valid`` may still be high in cycles 1 to 4.
A beat taken then is lost with the rest of the engine's state, and a force
word taken then is a correct word of the interrupted drain. From cycle 5 until the post-reset clear has finished, ``in_ready`` and
``force_valid`` are low and no transfer takes place on either port.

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
