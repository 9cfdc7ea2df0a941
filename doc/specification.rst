Rennesa-NBE specification
=========================

Rennesa-NBE is the nonbonded-force engine of a molecular-dynamics
accelerator. It receives cluster coordinates, pair-list entries, force tables
and constants on a 512-bit inbound stream, evaluates Lennard-Jones and
reaction-field Coulomb forces for four-by-four atom cluster pairs, and returns
the accumulated force on each of its 1,024 atoms as a 128-bit stream. One
engine is hardened as a flat ASAP7 block (level ``nbe``, top module ``nbe``)
with a 1.0 GHz core clock ``clk``, and from release 1.3 at 1.2 GHz. The
accelerator die carries 128 engines.

Every result is defined bit for bit by this document, and the reference model
in ``model/`` implements exactly these rules. Force sums wrap modulo 2^40, so
the order of evaluation never changes a result.

Operation
---------

A host time step loads the coordinates and parameters of up to 256 clusters
of four atoms, writes the force tables and constants when they change,
streams the pair list and ends with a drain command. Each pair-list entry
names an i cluster, a j cluster and a 16-bit exclusion mask, and is evaluated
as 16 atom pairs spread over the lanes. The pair force is added to the i atom
and subtracted from the j atom. On drain the engine returns one 128-bit word
per atom, in cluster and slot order, and clears the accumulators behind it.

Packets take effect in stream order. A configuration packet (coordinate load,
table write, constants) or a drain is a barrier: it is held at the parser
until every earlier pair-list entry has finished, including the flush of the
last i cluster and every read-add-write. Pair-list entries behind a drain
wait for its last zero write. Configuration packets may proceed while a drain
runs, because the drain uses only the accumulator banks. Results therefore
never depend on timing or backpressure.

Units
-----

``N`` is the lane count, parameter ``LANES`` of ``nbe`` (1 or 2). The block
is built with N = 2. Cell and flop counts are from the first synthesis and
are recorded in the section on size.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - inbound port
     - ``nbe_inbound``
     - two-entry skid at the port, header decode, payload routing, ordering
       barrier, constant registers
   * - cluster buffer
     - ``nbe_cluster_buffer``
     - reads i and j clusters from the coordinate SRAMs, holds the current
       and next i cluster registers and the current j cluster register,
       drives the coordinate SRAM pins
   * - pair sequencer
     - ``nbe_pair_sequencer``
     - pair-list FIFO pointers, entry prefetch, issue of atom pairs with their
       mode, self-pair rule, i-change and end-of-list detection, tag pipeline
   * - interaction lane (x N)
     - ``nbe_lane``
     - one atom pair a cycle: displacement, r squared, cutoff, table read,
       interpolation, combination, force scalar and its saturation flag,
       components
   * - i-force reducer
     - ``nbe_i_reducer``
     - 4 atoms x 3 components x 40-bit accumulators and a flush copy
   * - j-force scatter
     - ``nbe_j_scatter``
     - per-lane partial sums, bank-address check and stall, read-add-write per
       bank, post-reset clear, drain, saturation report, force port
   * - wrappers
     - ``nbe_sram_256x256``, ``nbe_sram_256x128``, ``nbe_sram_128x64``,
       ``nbe_clock_gate``, ``nbe_reset_pipe``
     - the SRAM macros, the ICG cell and the reset pipeline

Formats
-------

All fields are little-endian within a word: field ``[h:l]`` occupies bits
``h`` down to ``l``.

Atom record (128 bits)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - ``[31:0]``
     - x
     - unsigned fraction of the cubic box edge, 2^-32 L per unit
   * - ``[63:32]``
     - y
     - as x
   * - ``[95:64]``
     - z
     - as x
   * - ``[107:96]``
     - q, charge
     - 12-bit two's complement
   * - ``[117:108]``
     - s6, square root of C6
     - 10-bit unsigned
   * - ``[127:118]``
     - s12, square root of C12
     - 10-bit unsigned

A cluster is four atom records, atom ``m`` at bits ``[128m+127:128m]`` of a
512-bit word. Atoms 0 and 1 (bits ``[255:0]``) are stored in coordinate SRAM
``u_coord0`` and atoms 2 and 3 (bits ``[511:256]``) in ``u_coord1``, both at
the cluster's address.

Pair-list entry (32 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[7:0]``
     - i cluster
   * - ``[15:8]``
     - j cluster
   * - ``[31:16]``
     - exclusion mask; bit ``4a+b`` set means that i atom ``a`` and j atom
       ``b`` are evaluated in full

Table word (128 bits)
~~~~~~~~~~~~~~~~~~~~~

Each of the 256 segments over r squared holds a value and a slope for each of
three functions. Bits ``[127:120]`` are unused.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - ``[23:0]``
     - V12, repulsion value
     - 24-bit two's complement
   * - ``[39:24]``
     - S12, repulsion slope
     - 16-bit two's complement
   * - ``[63:40]``
     - V6, dispersion value
     - 24-bit two's complement
   * - ``[79:64]``
     - S6, dispersion slope
     - 16-bit two's complement
   * - ``[103:80]``
     - Vc, reaction-field Coulomb value
     - 24-bit two's complement
   * - ``[119:104]``
     - Sc, reaction-field Coulomb slope
     - 16-bit two's complement

Force word (128 bits)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[39:0]``
     - fx, 40-bit two's complement
   * - ``[79:40]``
     - fy
   * - ``[119:80]``
     - fz
   * - ``[124:120]``
     - zero
   * - ``[125]``
     - discarded, set only on word 1,023 of a drain from release 1.6
       (section Discard report); zero on every other word, and zero in
       1.0 to 1.5
   * - ``[126]``
     - saturated, set only on word 1,023 of a drain (section Saturation
       report); zero on every other word
   * - ``[127]``
     - last, set only on word 1,023 of a drain

The accumulator banks store the same layout with bits 127 and 126 zero.

Constants
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - format
     - after reset
   * - ``rc2``, cutoff r squared
     - 32-bit unsigned, in the units of r squared below
     - 0
   * - ``k_excl``, reaction-field exclusion factor
     - 24-bit two's complement
     - 0
   * - ``shift``, table shift
     - 5-bit unsigned
     - 0

With ``rc2`` zero after reset every pair lies outside the cutoff.

Force computation
-----------------

The rules below define the force of one atom pair, i atom ``a`` of cluster
``i`` and j atom ``b`` of cluster ``j``. ``>>>`` is an arithmetic shift
(rounding towards minus infinity) and ``>>`` a logical one. ``RNE(v, k)``
divides ``v`` by 2^k and rounds to nearest, ties to even.

1. Displacement. ``dx = (x_i - x_j) mod 2^32``, read as a 32-bit two's
   complement number, and likewise ``dy`` and ``dz``. This is the minimum
   image in the cubic box.
2. r squared. ``hx = dx >>> 16`` (16 bits), likewise ``hy`` and ``hz``, and
   ``r2 = hx*hx + hy*hy + hz*hz``, a 32-bit unsigned number (at most
   3 x 2^30).
3. Cutoff and table address. ``seg = r2 >> shift``. The pair is inside the
   cutoff when ``r2 < rc2`` and ``seg < 256``. The table address is
   ``seg[7:0]`` and the fraction ``frac = ((r2 << 16) >> shift)[15:0]``, taken
   on the 48-bit value ``r2 << 16``: the 16 bits of r2 below the segment
   boundary.
4. Interpolation. With the table word at the address,
   ``F12 = V12 + ((S12 * frac) >>> 16)``, where ``frac`` is unsigned and the
   product is signed (32 bits). ``F6`` and ``Fc`` are formed likewise from
   their fields. Each result is a 25-bit two's complement number and never
   overflows.
5. Parameters. ``qq = q_i * q_j`` (24-bit two's complement),
   ``c6 = s6_i * s6_j`` and ``c12 = s12_i * s12_j`` (20-bit unsigned), the
   geometric combination rule.
6. Combination. The pair's mode is decided by the sequencer (below).

   * full: ``T = c12*F12 - c6*F6 + qq*Fc``
   * exclusion: ``T = qq * k_excl``
   * none, or outside the cutoff: ``T = 0``

   ``T`` is exact in 48-bit two's complement.
7. Force scalar. ``s = RNE(T, 20)``, saturated to the 24-bit range
   [-2^23, 2^23 - 1]. The pair saturates when ``RNE(T, 20)`` lies outside
   that range. Only a full or exclusion pair inside the cutoff can
   saturate, because every other pair has ``T = 0``.
8. Components. ``mx = dx >>> 8`` (24 bits), likewise ``my`` and ``mz``.
   ``fx = RNE(s*mx, 8)``, a 40-bit two's complement number that never
   overflows, likewise ``fy`` and ``fz``.
9. Accumulation. ``(fx, fy, fz)`` is added to the force of i atom ``a`` and
   subtracted from that of j atom ``b``, each component modulo 2^40.

Modes. For entry ``(i, j, mask)`` the pair ``(a, b)`` has mode none when
``i == j`` and ``a >= b`` (the self-pair rule), exclusion when bit ``4a+b``
of the mask is clear, and full otherwise. An excluded pair outside the cutoff
gets nothing.

Scaling is the host's choice. The water-box tables in ``tests/cases/`` are
generated with the scale factors recorded beside them.

Packets
-------

A packet is a header beat followed by its payload beats. Every packet
consumes exactly the number of payload beats that its header states, whatever
its opcode.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[3:0]``
     - opcode
   * - ``[31:16]``
     - payload beat count, 0 to 65,535
   * - ``[95:32]``
     - the opcode's fields, below; bits that the opcode does not use are
       ignored
   * - other bits
     - ignored

.. list-table::
   :header-rows: 1

   * - opcode
     - packet
     - header fields
     - payload
   * - 1
     - coordinate load
     - ``[39:32]`` start cluster
     - beat ``k`` is cluster ``(start + k) mod 256``
   * - 2
     - pair list
     - ``[47:32]`` entry count ``E``
     - entry ``e`` at bits ``[32(e mod 16)+31 : 32(e mod 16)]`` of beat
       ``e / 16``; entries past ``E`` are ignored
   * - 3
     - table write
     - ``[39:32]`` start segment
     - beat ``k`` carries segments ``(start + 4k + m) mod 256`` at bits
       ``[128m+127:128m]``, m = 0 to 3, written to the table of every lane
   * - 4
     - constants
     - ``[63:32]`` rc2, ``[87:64]`` k_excl, ``[92:88]`` shift
     - discarded
   * - 5
     - drain
     - none
     - discarded
   * - others
     - unknown
     - none
     - discarded with the header

A pair list whose beat count is below ``ceil(E/16)`` evaluates only the
entries that its beats carry. A pair list with ``E = 0`` evaluates nothing
and is not a barrier. Successive pair-list packets with no barrier between
them form one list, so an i cluster may continue across them.

Lane schedule
-------------

A cluster pair takes ``16/N`` cycles. Lane ``L`` evaluates the j slots ``b``
with ``b mod N = L``. The sequencer steps through groups ``g = 0`` to
``4/N - 1``, and in each group through i atoms ``a = 0`` to 3 in four
consecutive cycles; lane ``L`` takes j atom ``b = L + N*g``. Every lane
therefore works on the same i atom in a cycle, broadcast from the i-cluster
register set. At N = 2 an entry takes eight cycles: ``(a, g)`` runs
``(0,0) (1,0) (2,0) (3,0) (0,1) (1,1) (2,1) (3,1)``.

Each issued cycle carries a tag that travels with the pipeline.

.. list-table::
   :header-rows: 1

   * - tag field
     - meaning
   * - valid
     - an atom pair was issued in this position
   * - a, g
     - i atom and group
   * - i, j
     - the entry's clusters
   * - group end
     - ``a == 3``: every lane's partial sum for its j atom completes here
   * - last of i
     - the final cycle of the last entry of an i list
   * - mode, per lane
     - none, exclusion or full

An entry is the last of its i list when the next FIFO word is an end marker
or an entry with a different i. The sequencer starts an entry only when the
word behind it is known, so it never guesses.

Lane pipeline
-------------

A lane takes its operands in stage 1 and delivers its force components from
the stage 11 register; the reducer and the partial sums take them in stage
12. The tag of stage 11 is called E, and the tags of stages 10, 9 and 8 are
E-1, E-2 and E-3. At SS a cycle leaves about 840 ps of logic after
uncertainty, the scan flop and the derate, and a full-adder level costs about
70 ps, so a stage holds a carry-save tree of up to about eight levels or one
carry-propagate add, never both. The levels below are those of the RTL's
trees, and the times are estimates; placed timing is in the run records.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - SS budget (ps)
   * - 1
     - select the i atom (4:1 by a) and the j atom (by b); dx, dy, dz
     - 32-bit subtract, 300
   * - 2
     - squares of hx, hy, hz to carry-save form; parameter products
       complete
     - 7 levels, 550
   * - 3
     - add to r2; cutoff compare; table address and fraction
     - 32-bit add and compare, 550
   * - 4
     - table address into the SRAM, through the stall re-read multiplexer
     - 150 plus SRAM setup
   * - 5
     - table word at the SRAM output, registered
     - 218 typical clock-to-output, plus derate
   * - 6
     - interpolation products ``S * frac`` to carry-save form
     - 6 levels, 450
   * - 7
     - add the values, giving F12, F6 and Fc
     - 41-bit add, 350
   * - 8
     - combination products ``c12*F12``, ``c6*F6``, ``qq*Fc`` or
       ``qq*k_excl``, Booth coded, to carry-save form
     - 8 levels, 650
   * - 9
     - add the three products, round to nearest even, saturate to 24 bits;
       register the saturation flag
     - 48-bit add and round, 650
   * - 10
     - component products ``s*mx``, ``s*my``, ``s*mz``, Booth coded, to
       carry-save form
     - 5 levels, 450
   * - 11
     - add and round to the 40-bit format
     - 48-bit add and round, 600
   * - 12
     - into the i reducer and the lane's j partial sum
     - 40-bit three-input add, 500

Every lane register, the sequencer, the cluster buffer, the reducer
accumulators and the partial sums hold together in a stalled cycle (below).

Scatter, stall and drain
------------------------

Banks
~~~~~

Bank ``b`` (``u_jacc0`` to ``u_jacc3``) holds slot ``b`` of every cluster at
the cluster's address, in the force word layout. The force on i atom ``a`` of
cluster ``i`` is added to bank ``a`` at address ``i``, and the force on j atom
``b`` of cluster ``j`` to bank ``b`` at address ``j``.

Read-add-write
~~~~~~~~~~~~~~

A read-add-write (RAW) issued in cycle ``t`` reads the bank in ``t``,
registers the SRAM output in ``t+1``, adds in ``t+2`` and writes in ``t+3``.
It uses the single port in ``t`` and ``t+3``, and its address is in flight
from ``t`` to ``t+3``. A read in ``t+4`` sees the new value. A bank takes at
most one RAW issue a cycle.

Requests
~~~~~~~~

* Lane request. In a cycle that is not held and whose tag E is valid with
  group end set, lane ``L`` issues a RAW to bank ``L + N*g`` at address
  ``j`` with the negated sum of its four results for that j atom. The two
  lane requests of one cycle never share a bank.
* Flush. When the tag E with last of i set is taken, the reducer's four sums
  move to the flush copy and four flush requests wait, one for each bank, at
  address ``i``. The accumulators restart from zero.

Lane requests have priority. A flush to bank ``b`` at address ``A`` issues in
cycle ``t`` only when all of these hold:

* no RAW issued in ``t-3`` writes bank ``b`` in ``t``;
* no RAW in bank ``b`` issued in ``t-3``, ``t-2`` or ``t-1`` has address
  ``A``;
* no lane request issues to bank ``b`` in ``t``;
* if ``t`` is not held: none of the tags E-1, E-2 and E-3 holds a lane
  request to bank ``b`` with address ``A``, and E-3 holds no lane request to
  bank ``b`` at all (its read would meet the flush's write in ``t+3``).

A held lane request reserves neither a port slot nor an address, so a flush
can always drain while the front end is held.

Stall
~~~~~

In cycle ``t`` the bank-address check judges the tag that will be E in
``t+1``: E itself if ``t`` is held, else E-1. That cycle must be held when the
tag is valid and either

* it has group end set and, for a lane's bank ``b`` and address ``j``, a RAW
  issued in ``t-2`` will write bank ``b`` in ``t+1``, or a RAW to bank ``b``
  at address ``j`` was issued in ``t-1`` or issues in ``t`` (lane or flush);
* or it has last of i set and the flush copy will still hold a waiting flush
  after the grants of cycle ``t``.

The result is registered. One copy holds each lane and one the sequencer,
cluster buffer, reducer and partial sums. In a held cycle those registers
keep their values, while RAWs in flight, flushes, the drain and the inbound
port go on. Each conflict costs exactly one cycle, and the request is judged
again in the held cycle.

Reads under a stall
~~~~~~~~~~~~~~~~~~~

A held unit's SRAM read port (tables, coordinates and the FIFO read port)
presents in a held cycle the address and enable that it presented in the
cycle before, so the SRAM reads the same word again and its output is still
there when the stage resumes. A FIFO slot is freed for writing only when its
word has been captured in a cycle that is not held, so the inbound side can
never overwrite a word that a held read is repeating.

Drain
~~~~~

A drain starts once the engine is idle: the FIFO empty, no entry in the
sequencer, no valid tag in the pipeline, no waiting flush and no RAW in
flight. The scatter reads word ``w = 4c + s`` from bank ``s`` at address
``c`` for ``w`` = 0 to 1,023, sends it on the force port and writes zero to
that address two cycles after the read. Bit 127 of word 1,023 is set. The
drain reader issues a read only when the four-entry output queue, counted
with the reads in flight, has room, and it learns of words taken at the port
one cycle late through a registered flag. The queue's head is the output
register: ``force_ready`` drives its load enable and the select of the entry
behind it directly, so a word is never lost or repeated, and the drain runs
at one word a cycle while ``force_ready`` stays high. From a drain's first
word until word 1,023 has been taken, ``force_valid`` stays high. The drain
ends with its last zero write.

Saturation report
~~~~~~~~~~~~~~~~~

Bit 126 of word 1,023 of a drain is set when at least one atom pair of an
entry that follows both the previous drain and the last reset, and precedes
this drain in stream order, saturated in step 7, in full or exclusion mode.
It does not tell how many pairs saturated or which. Bit 126 of words 0 to
1,022 and bits 124 to 120 of every word are zero (bit 125: section Discard
report).

Each lane registers its saturation flag with the force scalar in stage 9.
The scatter holds one flag, ``saturation_seen``, which is set in every cycle
in which tag E-2 is valid and the stage 9 flag of some lane is set. A pair
held by a stall sets it again in each held cycle, which changes nothing, and
a bubble never sets it. When the drain reader issues the read of word 1,023
(cycle ``d``), the scatter copies ``saturation_seen`` into a second flag,
``saturation_report``, and clears ``saturation_seen``. A set in cycle ``d``
itself is kept for the next drain. The output register holds bit 126 in a
flop of its own, which takes ``saturation_report`` whenever the register
loads a word whose last bit is set, and zero with every other word. Word
1,023 reaches the output register in ``d + 1`` at the earliest, so it
carries the value captured in cycle ``d``, and ``force_data[126]`` is a flop
output like every other bit. It keeps that value however long
``force_ready`` holds the word there.

The read of word 1,023 divides the pairs in stream order. A drain starts
only when the pipeline is empty, so every pair ahead of it has passed stage
9 before cycle ``d``. Entries behind the drain wait for its last zero write
in ``d + 2``, so each of their pairs reaches stage 9 after ``d`` and counts
toward the next drain, even while word 1,023 still waits at the port.
``saturation_report`` changes again only at the next drain's read of its
word 1,023. The earlier word 1,023 has left long before then. The queue,
counted with the reads in flight, holds four words, so the earlier word
1,023 leaves before the next drain reads its word 3.

Reset clears both flags at every reset edge, and the clear takes priority
over a set in the same cycle. The tag valid bits that qualify the stage 9
flags are cleared too, but a front end that is held when the reset arrives
takes it one cycle after the scatter (Rennesa-NBE interface, section
Register rules). In that cycle tag E-2 can still carry a saturating pair
from before the reset, and its set meets the scatter's reset, which lasts
at least 8 cycles. A pair evaluated before a reset therefore never reaches
a report.

Post-reset clear
~~~~~~~~~~~~~~~~

When reset ends the scatter writes zero to addresses 0 to 255 of all four
banks, one address a cycle (256 cycles). ``in_ready`` stays low until the
clear has finished.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
     - power at an access a cycle, 1.0 GHz
   * - ``u_coord0``, ``u_coord1``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - cluster records, atoms 0 and 1, and 2 and 3
     - 5 mW each
   * - ``u_jacc0`` to ``u_jacc3``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - j-force accumulator banks
     - 3 mW each
   * - ``u_table0``, ``u_table1``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - force table, one per lane
     - 3 mW each
   * - ``u_pairfifo``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - pair-list FIFO, 128 words, read and write ports both on ``clk``
     - 1.5 mW

From release 1.3 the clock is 1.2 GHz, and static IR and power count the
SRAMs at 6.0, 3.6 and 1.8 mW, the same energy an access.

The macros' Liberty is a typical view only, so sign-off derates them by 10%
and every figure that rests on them is an estimate. Each wrapper carries the
project's own model of its macro: a write replaces the stored word, a read
returns the word stored before a write in the same cycle, and the output
after a cycle with the enable low is unknown. No logic relies on an SRAM
output after such a cycle.

From release 1.2 each macro's clock passes through a clock gate that its
enable opens (section SRAM clock gating). Outside scan shift a macro then
sees no edge in a cycle without an access, and its output keeps the word of
the last access where 1.0 and 1.1 made it unknown. After a write that is the
old word at the written address. Registers that load the output all the
same, the force port's output register while ``force_valid`` is low and the
lanes' stage 5 register on a bubble, do not use it, and ``force_data`` then
shows the held word where 1.1 showed an unknown one.

A FIFO word holds one entry in bits ``[31:0]`` and, in bit 32, an end marker
that the parser writes for every barrier packet. Bits ``[63:33]`` are zero.

Clock, reset and modes
----------------------

There is one clock, ``clk``, entering on the west edge. In mode ``func`` it
runs at 1.000 ns (0.833 ns from release 1.3) with 30 ps setup and 8 ps hold
uncertainty and 5% OCV.
Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF. In mode
``shift`` the same port runs at 10 ns with ``scan_en`` held at 1.

``rst_n`` is active low and synchronous to ``clk``. It is registered at the
west edge and fanned out through two further stages of replicated flops, so
every unit sees it three cycles after the pin. Held units gate their clocks
with the stall register, so the stall register must clear before they can
reset: three cycles cross the pipeline, one clears the stall registers and
one resets the held units. The minimum assertion is 8 cycles, which leaves
three cycles of margin. While a unit's reset is asserted, and during the
post-reset clear, ``in_ready`` and ``force_valid`` are low. The Rennesa-NBE
interface document (section Reset) gives the cycles as seen at the ports.

Reset clears the FIFO, the tags, the stall, the reducer, the scatter
(with both saturation flags), the force queue and the constants, and starts
the post-reset clear. The
coordinate and table SRAMs are not cleared: the host reloads them after a
reset.

Clock tree
----------

The clock enters on the west edge. Two buffers form a trunk from the pin to
the middle of the core, and a tree bounded at 40 ps of skew spreads from
there to the 10,933 flops and the ten SRAM clock pins, with its wires on M5
to M7. Each SRAM clock pin has a buffer of its own beside it, which the tree
balances like a flop, so the SRAMs are clocked within the spread of the
registers. The targets are at most 350 ps of insertion delay and 80 ps of
skew at every corner, SRAM clock pins included. The held units' clocks pass
through their ICG cells, whose enables come straight from the stall copies.

The routed block (run 09) meets them with margin. With the 5% late derate
the insertion delay is 208 to 234 ps at SS, 161 to 184 ps at TT and 135 to
158 ps at FF, and the skew from the earliest early to the latest late
arrival is 57.0, 46.3 and 41.5 ps. Without derates the skew is 24.6, 21.8
and 21.6 ps.

In release 1.1 the five new flops hang on leaves of the 1.0 tree in their
own gating domains. With 10,948 sinks the figures are those of 1.0 to 0.1
ps, apart from the skew without derates at SS, 24.5 ps (run 11).

In release 1.2 each SRAM clock pin is driven by its clock gate, which stands
where 1.0 put the buffer, and the tree's buffers go up to ``BUFx8``, which
serves the leaves of about 30 flops. Run 16 gives 229.5 to 259.2 ps of
insertion at SS, 173.7 to 198.2 ps at TT and 143.5 to 165.4 ps at FF with
the late derate, with the SRAM clock pins at 235.5 to 248.6 ps at SS, and a
derated skew of 62.7, 48.7 and 41.3 ps.

Release 1.3 builds the tree of 1.2 on its own placement. Run 18 gives 231.9
to 260.3 ps of insertion at SS, 176.8 to 198.1 ps at TT and 146.1 to 165.1
ps at FF with the late derate, with the SRAM clock pins at 243.0 to 256.2
ps at SS, and a derated skew of 62.5, 45.8 and 38.4 ps (27.0, 20.3 and 18.1
ps without derates).

Release 1.4 builds the same tree in its own outline, with the trunk's
second buffer on the first row above the south row (section Area of
release 1.4). Run 22 gives 223.2 to 252.9 ps of insertion at SS, 170.7 to
191.1 ps at TT and 141.9 to 158.7 ps at FF with the late derate, with the
SRAM clock pins at 236.0 to 249.5 ps at SS, and a derated skew of 62.4,
44.5 and 36.5 ps (28.2, 19.4 and 16.0 ps without derates).

SRAM clock gating
-----------------

In releases 1.0 and 1.1 every SRAM clock pin sees every edge of ``clk``.
The macros' views charge about 2.69 mW for each clock pin at 1 GHz whether
or not the enable is high, so the ten pins draw 26.9 mW of the 81.65 mW
that the sign-off reports for 1.0 on the water-box workload, although the
macros are accessed in only 10.6% to 53% of its cycles. Release 1.2 puts a
clock gate in front of each SRAM clock pin, inside the SRAM wrapper and
behind ``nbe_clock_gate``. Its enable is the signal that already drives the
macro's enable pin, which stays connected, so a macro is clocked in exactly
the cycles in which it is accessed.

.. list-table::
   :header-rows: 1

   * - gate
     - macro pin
     - enable
     - cycles with an edge on the workload
   * - ``u_coord0.u_sram_clock_gate``, ``u_coord1.u_sram_clock_gate``
     - ``clk``
     - ``ce`` from the cluster buffer
     - 12.8%
   * - ``u_table0.u_sram_clock_gate``, ``u_table1.u_sram_clock_gate``
     - ``clk``
     - ``ce`` from the lane
     - 53%
   * - ``u_jacc0.u_sram_clock_gate`` to ``u_jacc3.u_sram_clock_gate``
     - ``clk``
     - ``ce`` from the scatter
     - 27.8%
   * - ``u_pairfifo.u_write_clock_gate``
     - ``wclk``
     - ``wen`` from the sequencer
     - 10.6%
   * - ``u_pairfifo.u_read_clock_gate``
     - ``rclk``
     - ``ren`` from the sequencer
     - 10.6%

At these duties the gates save about 19.8 mW on the same views, which brings
the block to about 62 mW against the goal of 66 mW. The rest of the margin
covers the gates themselves and the estimate, since every SRAM figure rests
on typical-only views. The routed 1.2 block draws 60.95 mW on the workload, with
7.11 mW at the ten SRAM clock pins (run 16).

A held unit repeats its read with the enable high (section Reads under a
stall), so a stalled read still gets its edge. The FIFO's two gates drive two
clock nets whose edges differ by the gates' delays. A write and a read in
one cycle are still safe, because they never address the same slot: the
slot that a held read repeats is not yet free for writing. Reset does not
touch the gates, which follow their enables through it. The banks are
clocked for the post-reset clear, and another macro only while a unit still
presents an access from before the reset.

The gates cost the following, each measured on the routed 1.2 block and
given in the run records.

- Stall path. A held unit's SRAM enable is a select of its stall copy, and
  the banks' enables depend on the stall register through the lane requests
  and the flush grants, so all of them lie in the distribution half of the
  stall path. They now end at the gates' enables, which are captured at the
  gate's clock pin, one gate delay before the macro's clock pin, against the
  latch's setup instead of the macro's. The stall report counts these
  enables as a class of their own.
- SRAM hold. The macro's clock pin is reached one gate delay after the
  gate's input, as it was one buffer delay after the buffer's in 1.0, so
  hold at the macro's inputs is repaired as before. The SRAM margin is
  measured again with the macros' hold times scaled as well.
- Scan. The gates' test enables are on ``scan_en``, like every other clock
  gate, so in mode ``shift`` every SRAM clock runs as in 1.1. The gates are
  not scan cells, and the chains keep their flops. In capture the gates
  follow the enables that the chains have loaded.
- Insertion and skew. Each gate stands where 1.0 placed the buffer beside
  the pin, and the tree balances the gate's clock input like a flop's. The
  targets of 350 ps and 80 ps apply with the gates and the SRAM pins
  included, at every corner.

Release 1.2 is a new implementation through the whole flow with the outline,
the pins and their order, and the SRAM places of 1.0.

Speed grade of release 1.3
--------------------------

Release 1.3 runs the function of 1.2 at a period of 833 ps (1.2 GHz), so
that an engine takes one 64-byte beat a cycle from an HBM3E channel at 9.6
Gb/s a pin. The outline, the pins and their order, the SRAMs and their
places are those of 1.0 and 1.2, so the block drops into the same slot.
Uncertainty (30 ps setup, 8 ps hold), OCV (5%), the corners and mode
``shift`` at 100 MHz are as before. The port budgets keep 1.0's split of
each period (section Ports and budgets).

Stage budget at 833 ps
~~~~~~~~~~~~~~~~~~~~~~

At SS a path between two scan flops has the period less 30 ps of
uncertainty, about 42 ps of the capturing flop's setup and 65 to 80 ps of
the launching flop's clock-to-output, with the 5% late derate on all of it:
about 650 ps of logic and wire, where the same sum gives about 810 ps at
1.0 GHz, less any clock skew between the two flops. The setup times of the
capturing flops on run 18's five worst paths are 13.7 to 32.7 ps, so the
42 ps taken here leaves some margin. The last cells of those paths (full
adder, majority, XOR and XNOR cells) take 22.5 to 39.8 ps each, so a stage
still holds a carry-save tree of about eight levels or one carry-propagate
add of 40 to 48 bits. The 840 ps, the 70 ps a level and the SS budgets of
section Lane pipeline are the estimates of release 1.0.

Where the time goes
~~~~~~~~~~~~~~~~~~~

Timed against the 1.3 clock and budgets with no new layout (``make
fast-baseline``, the constraints of ``constraints/fast``), the routed 1.2
block misses setup at SS by 148.2 ps. Register to register misses by
148.2 ps, SRAM inputs by 23.9 ps, clock-gate enables by 14.1 ps and inputs
by 7.4 ps; every lane stage but 4 and 5 misses by 96 to 148 ps, and so do
the scatter (128.9 ps), the reducer (120.4 ps) and the parser (37.5 ps).
Both halves of the stall path still pass: the decision by +46.5 ps and the
distribution by +99.6 ps, with the SRAM gate enables at +206.9 ps.

That netlist was synthesised, placed and repaired for 1.0 ns. Where a path
met 1.0 ns, the tools kept its smaller and slower cells: synthesis for 1.0
ns counts 51,280 cells with 10.2% SLVT, and the routed 1.2 block 64,850
with 10.3%. The same RTL synthesised for 833 ps counts 53,648 cells with
15.9% SLVT, and with placement and repair against 833 ps it meets the
period at placement (+13.3 ps at SS with scan flops, clock gates, OCV and
uncertainty in) and after routing (+7.5 ps in the flow's own report, +15.8
ps in the sign-off's, run 18).

The plan: no new stage
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps the RTL of 1.2 unchanged and reaches 833 ps by
synthesising, placing and repairing for that period. A stage added to a
lane would give every pair a cycle more of latency, move the tags E to E-3
a cycle further from the pair's issue, and change the cycle counts that the cycle model and the
rule checks fix, for slack that the routed block does not need: run 18
meets every path group at SS. No unit changes, so the depth, the tags, the
flush rules, the drain's idle test, the post-reset clear, the cycle counts
and the sustained rate in cycles are those of 1.2. The bench, model and
cases of 1.2 and its rule checks, with the bank rules on the testbench
clock as in 1.2, hold as they stand. The locked rule file still fails on
gated macros and stays on the pending list.

The lane stages keep the work of the table in section Lane pipeline. At 833
ps, routed (run 18), their worst setup slack at SS is:

.. list-table::
   :header-rows: 1

   * - stage
     - work and levels
     - 1.2 block at 833 ps (lane 0, lane 1)
     - run 18 (lane 0, lane 1)
   * - 1
     - i and j atom select, 32-bit subtract
     - -131.2, -131.1
     - +41.2, +27.0
   * - 2
     - squares to carry-save, 7 levels; parameter products
     - -123.8, -133.9
     - +27.8, +18.0
   * - 3
     - 32-bit add, cutoff compare, address and fraction
     - -100.4, -96.2
     - +29.9, +23.5
   * - 4
     - table address through the re-read multiplexer
     - +393.9, +384.5
     - +476.3, +385.3
   * - 5
     - table word registered
     - +173.9, +481.8
     - +194.5, +475.9
   * - 6
     - interpolation products to carry-save, 6 levels
     - -99.4, -96.9
     - +27.7, +38.2
   * - 7
     - 41-bit add of the values
     - -128.1, -131.8
     - +7.5, +23.0
   * - 8
     - combination products, Booth coded, 8 levels
     - -148.2, -144.7
     - +15.1, +15.7
   * - 9
     - 48-bit add, round, saturate
     - -102.3, -116.6
     - +26.8, +17.0
   * - 10
     - component products, Booth coded, 5 levels
     - -120.6, -122.6
     - +25.3, +22.2
   * - 11
     - 48-bit add and round
     - -129.2, -129.3
     - +15.9, +20.4
   * - 12
     - reducer accumulators, three-input 40-bit add
     - -120.4 (reducer)
     - +41.4 (reducer)

A stage's figure is its worst endpoint from any start. Stages 4 and 5 are
set by the stall copies into the re-read registers and by ``scan_in``. The
table pins meet 833 ps by +106.1 and +113.5 ps, and the table word reaches
stage 5 with +503.3 and +489.0 ps.

The rest of the 1.3 timing, each from run 18 at SS:

- Scatter. The read-add-write's add in ``t+2``, from the registered SRAM
  word and the delta to ``write_sum``, is a 40-bit add alone in its cycle.
  The scatter's worst endpoint meets 833 ps by +10.5 ps, and the RAW keeps
  its four cycles.
- Stall path. The decision reads the tags E to E-3, the RAW and flush
  state and the stall register, each from a register, and meets its cycle
  by +93.1, +320.7 and +442.6 ps at SS, TT and FF, with hold of +155.2,
  +100.8 and +70.1 ps. The distribution from the three stall copies meets
  it by +123.6, +325.5 and +432.0 ps, with hold of +105.7, +66.4 and +34.4
  ps. The SRAM gate enables, as their own class, meet setup by +123.6,
  +336.9 and +456.4 ps, and are the distribution's worst class at SS. The
  bank gates' own worst paths come from the reducer's flush state through
  the grants, +111.8 ps at SS. The held units' clock-gate enables meet
  setup by +239.2 ps at SS and the SRAM address and enable pins by +136.7
  ps. Neither half needs a value registered a cycle earlier or more copies
  of the stall register.
- SRAM address and enable paths. Register to SRAM input meets 833 ps by
  +64.9 ps, SRAM output to register by +218.0 ps. Setup at SS closes up to
  1.909 times the derated clock-to-output and setup times (2.485 for 1.2
  at 1.0 GHz). At FF the SRAM inputs hold by +14.9 ps, down to 0.771 of
  the derated clock-to-output with the hold time up to 1.296 times.
- i-cluster broadcast. The select by ``a`` and ``b`` from the sequencer's
  step register into both lanes' stage 1 meets by +41.2 and +27.0 ps, and
  the paths from the i and j cluster registers by at least as much.
- Parser input path. ``in_valid`` and ``in_data`` with 375 ps of input
  delay meet their flops by +81.2 and +154.8 ps. The parser's worst path,
  +40.1 ps, is the sequencer's idle and ready flags into the skid. The
  tightest input is ``force_ready``, +60.7 ps into the scatter.

Cycles, rate and latency
~~~~~~~~~~~~~~~~~~~~~~~~

No register is added or removed, so every cycle count is that of 1.2: the
eleven register stages of a lane with the reducer and the partial sums in
stage 12, the four cycles of a RAW, the one cycle of a stall, the 256
cycles of the post-reset clear and the cycles from a pair list's header to
the drain's first word. The workload run gives 99.69% of peak, 1,255
entries in 10,071 cycles, as in 1.2. The conflict-free cycles run gives
543 cycles from the header to the drain's first word, 452 ns at 833 ps
against 543 ns at 1.0 GHz.

Power
~~~~~

At the 1.2 energy a cycle the block would draw 73.1 mW at 1.2 GHz. The
goal is at most 79 mW on the workload at TT. The sign-off's power report on
run 18 gives 72.97 mW (runs 18 and 19).

Area of release 1.4
-------------------

Release 1.4 is the 1.3 engine in a smaller outline: a die of the family
leaves each of its 128 engines at most 85% of the 1.0 die area, 37,672 um2
(4.822 mm2 for the 128). The function, the RTL, the clock of 833 ps, the
port budgets, the cycle counts, the pins with their edges, layers and
order, the signal layers M1 to M7 and the 2 um halos are those of 1.3. The netlist is the 1.3 synthesis, unchanged (``make
compact-same-synthesis``).

Outline
~~~~~~~

The die may take 37,672 um2 at 1.4:1 with the long edge east-west. Its core
height is a multiple of 2.16 um, so that a macro flush with the north or
south edge has its M4 pins on track, and the core keeps the 2.16 um margin
of 1.0. Of the two heights beside the ideal one, 159.84 um (74 steps of
2.16 um, 592 rows) gives the die nearer to 1.4:1, and the widest core of whole 0.054
um sites that keeps the die within the area is 225.126 um.

.. list-table::
   :header-rows: 1

   * - quantity
     - 1.0 to 1.3
     - 1.4
   * - die
     - 247.212 x 179.280 um (44,320 um2, 1.38:1)
     - 229.446 x 164.160 um (37,666 um2, 1.40:1)
   * - core
     - 242.892 x 174.960 um (42,496 um2)
     - 225.126 x 159.840 um (35,984 um2)
   * - SRAMs
     - 14,294 um2, 33.6% of the core
     - 14,294 um2, 39.7% of the core
   * - cells and macros at the floorplan, flops at scan area
     - 54.6% of the core (1.3 netlist)
     - 64.4% of the core

``flow/compact/outline.tcl`` derives the outline from the area goal, so the
utilisation follows from the netlist rather than setting the core.

Where the area goes
~~~~~~~~~~~~~~~~~~~

The routed 1.3 block (run 19, ``make compact-area-budget``) holds 66,294
cells in 9,925 um2, taps, fill, decap and SRAMs aside, against 53,648 cells
in 8,081 um2 at synthesis:

.. list-table::
   :header-rows: 1

   * - kind
     - cells at synthesis
     - cells routed
     - um2 at synthesis
     - um2 routed
   * - flops (scan twins routed)
     - 10,938
     - 10,938
     - 3,190
     - 3,988
   * - clock gates
     - 408
     - 408
     - 113
     - 113
   * - other logic
     - 42,300
     - 41,272
     - 4,778
     - 4,716
   * - clock tree buffers
     -
     - 730
     -
     - 97
   * - hold buffers
     -
     - 5,211
     -
     - 447
   * - repair buffers and remapped logic
     -
     - 6,859
     -
     - 505
   * - port buffers
     -
     - 652
     -
     - 49
   * - ties
     - 2
     - 224
     - 0
     - 10

Of the 1,844 um2 that the flow added, the scan twins take 797, repair 505,
hold buffers 447, the tree 97, port buffers 49 and ties 10. Resizing moved
21,932 cells of synthesis to another size or flavour and adds 33 um2, and
the 1,030 cells of synthesis that repair removed give back 95. Taps take 159 um2 more. The nine SRAMs take
14,294 um2 and their 2 um halos 2,901 um2 inside the 1.3 core. With the
same cells, SRAMs and halo area, the standard-cell region is 25,302 um2 at
39.9% in the 1.3 core and 18,790 um2 at 53.7% in the 1.4 core.

Routing is far from its supply. By the guides of the 1.3 global route
(``scripts/route_budget.py``), demand is 13% of the track length that the
SRAM obstructions and the grid leave on M2 to M7, and the flow's own
report, after its derating of each layer, puts usage at 20%. M4 is the
busiest layer (22% by the guides, 32% in the flow's report) and M6 next
(18%, 29%). By region, the north band holds 19% and the channel of the
force port 25%, with M3 at 36% and M5 at 31% there. The tightest windows of
5 um lie beside the pair FIFO under the inbound pins, at 36 to 39% over
M2 to M7 (55 and 57% on M4 in the two tightest). The 1.3 global route ends
with two gcell edges on M6 over their derated capacity, both at the FIFO's
edges, and the flow's own tightest spot, 98% of what detailed routing can
fill, is one M6 gcell over the FIFO's read data pins.
The first routes to overflow in a smaller core are therefore those at the
FIFO's pin edge and in the force port's channel, where the pins crowd.

The grid takes 9.0% of the track length on M2 to M7: 8.5% of M2 under the
followpin rails, 9.9% of M5, 23.5% of M6 and 21.0% of M7 under the straps.
The 1.3 drop was 0.33% of the 1% allowed, so the grid could be thinned,
but at 13% of demand the tracks it takes are not what limits the area, and
it stays as it is.

SRAM places and channels
~~~~~~~~~~~~~~~~~~~~~~~~

A 84 um SRAM takes more than half of the 159.84 um core height, so no two
of the eight fit one above the other, and each needs a column of the core
to itself. Their widths add up to 166.82 um of the 225.126 um, which leaves
58.3 um for halos, channels and the rows beside the pin edges. Every pin of
these macros is on its west edge in R0 (east in MY) and the pins run the
whole 84 um, so each pin edge needs rows in front of it.

The 1.0 arrangement needs three channels in the south row, each between two
facing pin edges. In this core they would be 14.1 um wide with 10.1 um of
rows. Counted by cell centre in the routed 1.3 DEF, the block placed 584 to
793 um2 of cells in each of its three channels, so at 10.1 um a channel
would have to be filled to 70 to 94%.

The 1.4 floorplan keeps the coordinate SRAMs in the north corners, the FIFO
north in the middle and the banks in the south row, and turns the tables
outwards:

.. list-table::
   :header-rows: 1

   * - SRAM
     - place, orientation
     - pins face
     - written by, read by
   * - ``u_coord0``, ``u_coord1``
     - north-west and north-east corners, MY and R0
     - the middle, and below 88 um the slot beside the corner column
     - the parser from ``in_data[255:0]`` and ``in_data[511:256]``; the
       cluster buffer
   * - ``u_pairfifo``
     - north edge, middle, R0
     - west
     - the parser; the pair sequencer
   * - ``u_table0``
     - south row, west end, R0
     - west, the rows under ``u_coord0``
     - the parser; lane 0, stages 4 and 5
   * - ``u_jacc0``, ``u_jacc1``
     - south row, MY and R0
     - the west bank channel
     - the scatter's read-add-write, flush and drain
   * - ``u_jacc2``, ``u_jacc3``
     - south row, MY and R0
     - the east bank channel
     - the scatter's read-add-write, flush and drain
   * - ``u_table1``
     - south row, east end, MY
     - east, the rows under ``u_coord1``
     - the parser; lane 1, stages 4 and 5

The rows under each corner SRAM (35 x 89 um in 1.3, 38 x 74 um in 1.4)
were the emptiest of the 1.3 block (26% of their area in cells, counted the
same way), and a table turned towards them finds
rows that no other macro uses. The south row is then ``u_table0 u_jacc0 |
u_jacc1 u_jacc2 | u_jacc3 u_table1``: backs touch halo to halo at three
joints, and two channels remain, each between the pin edges of one bank
pair.

.. list-table::
   :header-rows: 1

   * - gap
     - width
     - rows
     - holds
   * - west and east bank channels
     - 16.146 um
     - 12.096 um, 11.880 um of them between the endcaps
     - the pins of two banks, their RAW logic and hold buffers, and half
       of the force port
   * - beside each corner column
     - 7.034 um in the west, 6.980 um in the east
     - 46 rows of 2.970 and 2.916 um between 75.9 and 88.3 um (2.754 and
       2.700 um between the endcaps)
     - the table's clock gate; routes for 18 pins of the table (the top
       seven write-data bits, address, enables and clock) and the corner
       SRAM's lowest 71 read-data pins, which face each other across the gap
       between 76 and 88 um
   * - joints
     - 4.0 um
     - none
     - backs of two macros, halo to halo

Every row of a channel ends in an endcap on each side, which ASAP7 counts
as a tap, so a narrow channel needs no tap of its own. The 1.0 script's
floor of 18 um (14 um of rows) assumed rows too short to take a tap cell of
their own.
``flow/compact/macros.tcl`` stops if a bank channel leaves under 10 um of
rows. Beside each bank the 1.3 block placed 150 to 165 um2 of the scatter,
and the channel of the force port held 740 um2 with two banks and the whole
force port, so a 1.4 channel is expected to hold about 550 um2, 9.4 um of
rows at 70% density.

The inbound pins stay on the north edge between the corner SRAMs, in the
1.0 order, the atoms 0 and 1 and ``in_valid`` west of the FIFO and
``in_ready`` and the atoms 2 and 3 east of it. Each group of 257 pins has
71.1 um, a pitch of 0.277 um (5.8 M5 tracks), against 0.311 um in 1.0. The
force port is split between the bank channels in the 1.0 order:
``force_data[63:0]`` and ``force_valid`` in the west channel,
``force_ready`` and ``force_data[127:64]`` in the east one, 65 pins on
12.1 um each, a pitch of 0.187 um (3.9 M5 tracks). Clock, reset and scan
stay on the west edge under ``u_coord0``, with ``clk`` at the top of the
stretch.

The parser is expected under the inbound pins and beside the FIFO, the
cluster buffer between the coordinate SRAMs' pin edges, lane 0 in the west
half with its table stages under ``u_coord0`` and lane 1 in the east, the
reducer between the lanes, and the scatter over the south row with its
per-bank logic in the two channels. The placer sets where the stall
registers stand. In 1.3 they stood beside the sequencer, and the worst
distribution path, to the enable of ``u_table1``'s gate, spanned 137 um. In
1.4 no SRAM gate enable lies farther from that place.

The first layouts showed two places where routes crowd in this core
(runs 20 and 21). Over the FIFO the macro blocks M2 to M4, so every route
from west to east across its column of the north band has M6 alone, and
the banks' channels exchange the scatter's signals over the south row on M6
and along the die edge under it. Soft blockages therefore keep global
placement out of a 10 um ring round the FIFO (west, east and south of its
halo) and out of the bottom 12 um of each bank channel, and leave those
rows to legalisation and repair (``NBE_FIFO_KEEPOUT`` and
``NBE_CHANNEL_KEEPOUT`` in ``flow/compact/config.mk``).

Power grid and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is that of section Power grid and layers, by the same script: M5
and M6 straps every 2.7 um, M7 every 5.4 um as the supply pins, and the
SRAMs' own M5 straps. The top's M8 straps every 21.6 um per net cross 42
M7 straps of each net, at 336 VDD and 294 VSS feed points (360 each in
1.0). VSS has one row of feed points fewer, so its nearest M8 strap lies
16.2 um below the FIFO's top (9.7 um in 1.0). The same power in 85% of the
area raises the current density by about 18%, and the 1.3 drop was 0.33% of
the 1% allowed.

The tree is built as in 1.3: each SRAM clock gate beside its clock pin,
just clear of the halo, a trunk from the west pin to the middle, and a
tree with a bound on skew. The gates of ``u_table0`` and ``u_table1`` now
stand in the slots beside the corner columns. The clock pin stands at 75
um, below the top of the south row, where the middle of the core is the
joint of ``u_jacc1`` and ``u_jacc2``. The trunk's second buffer therefore
stands at the middle of the core on the first row above the south row,
(114.7, 88.3) um (``flow/compact/clock_trunk.tcl``), and the script stops if
a trunk buffer lies off the rows.

What may change
~~~~~~~~~~~~~~~

The flow's settings for repair, hold and the tree are those of 1.3. A
setting is changed only where a report of 1.4 gives the cause, and the
change is recorded with its area and timing. No setting is changed for all
cells at once.

Result
~~~~~~

Run 22 meets every 1.4 limit in the sign-off's reading: setup +27.4 ps at
SS, hold +26.8 ps at SS and +8.7 ps at FF, 73.47 mW on the workload, static
drop 0.41% on VDD and 0.32% on VSS, and a die of 37,666 um2. Its 66,768
cells take 9,990 um2, 64 um2 more than in 1.3, and fill 53.8% of the
standard-cell region. Insertion and skew, both stall halves and the SRAM
margin are given in the record "Runs 20 to 23: release 1.4, 85% of the 1.0
die area".

Spare cells
-----------

Release 1.5 is the 1.4 block with spare cells designed in, so that a late
functional fix can be made in metal only: the gates that it needs already
stand in the layout, with their inputs held, and the fix only cuts and
connects wires. The netlist, constraints, floorplan, grid and clock trunk
are those of 1.4; the spares are made by the layout after synthesis
(``flow/spare/spares.tcl``), so the synthesised netlist stays the RTL's and
is the 1.4 synthesis byte for byte.

The mix
~~~~~~~

A late fix in this design is control logic: a wrong compare, a missing
enable, a status bit. The 1.4 synthesis holds 53,648 cells, of which 10,938
flops, 408 clock gates, about 11,100 inverters, 10,800 AND-OR and OR-AND
cells (AO21, AO22, AO32, OA21 and their kin), 6,800 XOR and XNOR cells,
5,000 full adders, 4,000 AND and OR cells and 2,200 NAND and NOR cells. The
lanes (17,835 and 17,941 cells) are arithmetic; the scatter (7,201), the
parser (2,502), the reducer (2,381), the cluster buffer (2,165) and the
sequencer (849) hold the control that a fix is likely to touch.

The 1.1 functional ECO (section Saturation report) added 562 cells, since it
copied the synthesised cones of five new registers. Made by hand at gate
level, the same bit takes five flops (one stage 9 flag a lane, the scatter's
``saturation_seen`` and ``saturation_report``, and the output bit) and
about 15 gates: the compare of the drain word with 1,023 where no existing
net already gives it (a NAND4 and NOR2 tree of four to five cells), the set
and clear of ``saturation_seen`` (an AO21 with an inverter, an AND for the
reset), the capture of ``saturation_report`` (an AO22 as a 2:1 mux, an AND
for the reset), the output bit's load (an AO22 and an AND) and the lane
flags' OR (an OR2). A lane flag sits behind the lane's stall clock gate,
whose enable a spare flop on the free clock must copy as a recirculating
mux (one more AO22 and an inverter).

A group holds the gates of one small fix and one flop, so a fix that adds
n registers takes n groups; the 1.1 bit would draw on three groups in the
scatter and one in each lane. One group of spares holds 17 cells of the kit's LVT flavour (the
middle one of the three that the block uses; a metal-only fix cannot change
a cell's Vt, which is a base layer):

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in a group
     - what a fix uses it for
   * - inverter
     - INVx2
     - 2
     - polarity, a mux select, a weak net's buffer
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 2 each
     - any function, in two levels
   * - AND2, OR2
     - AND2x2, OR2x2
     - 1 each
     - an added enable or condition in one cell
   * - AO21, OA21
     - AO21x1, OA21x2
     - 1 each
     - set and clear of a sticky bit, a gated condition
   * - AO22
     - AO22x1
     - 1
     - a 2:1 mux with an inverter, a recirculating enable
   * - XOR2, XNOR2
     - XOR2x2, XNOR2x2
     - 1 each
     - a compare bit, a parity, a polarity fix
   * - buffer
     - BUFx4
     - 1
     - a long wire back from the group
   * - scan flop
     - SDFHx1
     - 1
     - a new register: a status bit, a pipeline stage
   * - tie
     - TIELOx1
     - 2
     - holds the group's inputs; a fix may take a constant from it

No clock gate is kept spare: an enable added to a lane stage or an SRAM gate
goes into the existing gate's enable through a spare AND2 or AO21, and a new
gated group would unbalance the tree. No full adder is kept: an arithmetic
fix in the lanes is not a metal-only fix at this size.

Reach
~~~~~

A fix cuts a net, takes it to a group and brings the result back, so it
pays the tapped driver's extra load, the spare gates and twice the distance
to the group in wire. ``scripts/spare_reach.py`` prices that detour at SS
from the kit's LVT tables and the platform's mean signal wire (32.3 ohm and
0.173 fF a micron), with the sign-off's 5% late derate (``make
spare-reach``):

.. list-table::
   :header-rows: 1

   * - distance
     - one spare gate
     - two spare gates
   * - 10 um
     - 43.9 ps
     - 65.6 ps
   * - 15 um
     - 54.3 ps
     - 75.9 ps
   * - 20 um
     - 65.0 ps
     - 86.6 ps
   * - 30 um
     - 87.1 ps
     - 108.7 ps

In 1.4 the stall decision met SS by +93.6 ps. A budget of 65 ps, that
slack less 30% for the ECO's own repair and the spread between the flow's
timing and the sign-off's, buys one spare gate at 20 um, or two gates at
9.5 um. So every logic cell has a spare of each kind within 20 um, centre to
centre, Manhattan distance. On run 24, the 1.5 layout, the stall decision meets SS by +67.5 ps. With
30% kept for the ECO's repair and the spread between timers, 47 ps remain,
which buy one spare gate at 11 um and no second gate in series, so a fix
that needs two gates in series on the decision path needs the
restructuring of an RTL change. The block's worst path on run 24 is the
scatter's read-add-write add, +4.8 ps at SS, and a fix inside that pipeline
needs an RTL change too. The distribution has +99.7 ps and the worst path
into an SRAM gate's enable +95.6 ps (at ``u_jacc1``'s gate, counted from
any start); a one-gate fix at 11 um took that enable to +60.6 ps in the
review's trial.

Count, area and distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The groups start on a lattice of 18 um over the core, each taken where it
can stand within half a pitch, and a group is added at the worst-served
point of the rows until every point of the standard-cell rows (sampled
every fourth row, every 2 um) is within 18 um of a group's centre; a group
spans about 2 um about its centre, which leaves the 20 um per kind. That
gives 86 groups (74 on the lattice, 12 added): 1,462 cells and 158.0 um2,
2.2% of the 1.4 cells and 1.6% of their area. In the 1.4 standard-cell
region (9,990 um2 of cells at 53.8%) they add 0.85 points, to about 54.7%
before repair.

No spare stands on a macro's halo or a soft blockage (the pair FIFO's
column and the bank channels' bottom 12 um), within 5 um of an SRAM's pin
edge or of a port's pin (the channels' pin-access rows and the edges'), or
in the windows where the 1.4 global route left gcell edges over the derated
capacity, each edge's box grown by 5 um: where M6 leaves the west bank
channel over ``u_jacc1`` (x 90.2 to 102.5, y 61.7 to 84.8 um) and round
the four edges of the north band. The logic inside those windows is served
from outside them. In the bank channels, 12.15 um of rows between the
halos, the pin-edge strips leave 6.15 um in the middle, where six groups
a channel stand, five one above the other and a sixth beside the lowest,
each spread over a few rows.

The groups are made after global placement (``POST_GLOBAL_PLACE_TCL``), so
that the placement of the logic is that of 1.4 and legalisation moves cells
only round the spares; each cell takes the free place on the rows nearest
its group's target, legal as placed, and is fixed there (``FIRM``, FIXED in
the DEF).

Ties, clock and scan
~~~~~~~~~~~~~~~~~~~~

Every data input of a spare (the gates' inputs and the flop's D) is held
low by one of its group's two TIELOx1 cells, at most 16 inputs a tie: each
group's first tie holds 16 inputs and its second 14. The kit gives the tie
cell no load limit, and each tie net carries less than 1.4 fF of wire. No input is
held straight by a supply rail, the kit's flow holding constants through
tie cells too, and no output drives a net, so a fix only cuts an input from its tie net
and joins wires.

The spare flop takes ``clk`` before the tree is built, so the tree builder
gives it a leaf like any register, and ``scan_en`` on SE. It has no reset
(no ASAP7 scan flop has one): a fix that needs one takes a spare AND2 on D
with the reset pipeline's output. It is on a scan chain: each spare flop
joins a chain just ahead of the chain's flop nearest to it, as many to each
chain as keeps the chains within one flop of each other (8 chains of 1,378
flops). A fix that uses it cuts D from its tie and keeps SI, SE and CLK, so
the new register is scanned and clocked as built. A spare flop clocked free
takes a clock edge in every cycle: 86 clock pins and their leaf wiring cost
0.13 mW at TT on run 24, a few leaf buffers, and hold repair on its scan
hop; the cost in power, insertion and skew is measured in the record of the
spare work. A fix that clocks its register behind a lane's stall gate
instead copies the gate's enable as a recirculating AO22.

Gates, ties and tie nets are ``dont_touch``, so repair neither resizes,
buffers nor removes them. The database refuses a new connection to a
``dont_touch`` cell, so a fix clears ``dont_touch`` on the spares and tie
nets that it uses and keeps it on every other spare. The flops are not: a ``dont_touch`` flop stops the
tree builder, which must connect its clock pin. They are fixed in place, and
the spare inventory fails if one of them changes its cell.

Every spare is named ``spare_GGG_KIND_k`` (group, kind, index), its tie nets
``spare_GGG_tie_k_low`` and its flop's scan net ``spare_GGG_flop_0_scan``,
so that a metal-only ECO's ``[frozen]`` names them in one pattern,
``spare_*``.

The spare inventory (``make spare-inventory``, ``scripts/spare_inventory.py``)
reads the routed DEF and gives the count and area by kind, the largest
distance from any logic cell to the nearest spare of each kind, and checks
that every group holds the kit with its planned cells, fixed; that every
data input is on its own group's tie within 16; that every flop's clock is
on a clock net and SE on ``scan_en``'s; and that no spare output drives a
net, except a flop's QN on its chain. It fails on an untied input and on an
output joined to a net of the logic (``make spare-inventory-fault``). It
writes the spare list (instance, cell, place, tie) that the hand-off views
carry.

Discard report
--------------

Release 1.6 reports a discarded packet. Bit 125 of word 1,023 of a drain is
set when at least one packet with an unknown opcode (0 or 6 to 15) that
follows both the previous drain and the last reset, and precedes this drain
in stream order, was discarded. It does not tell how many or which. Bit 125
of words 0 to 1,022 and bits 124 to 120 of every word stay zero. The change
is made as a metal-only ECO on the routed 1.5 block with its spare cells
(section Spare cells), so its registers are spare flops and its logic spare
gates; the RTL below is what they implement, gate for gate.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - unit
     - next value
     - reset
   * - ``discard_seen``
     - ``nbe_inbound``
     - set in every cycle in which the parser takes a header with an
       unknown opcode (``unknown_take``: state HEADER, head valid, opcode
       neither a barrier nor a pair list); cleared in the cycle of
       ``drain_start``; else held
     - cleared; the clear takes priority over a set in the same cycle
   * - ``discard_pending``
     - ``nbe_inbound``
     - takes ``discard_seen`` in the cycle of ``drain_start``; else held
     - none
   * - ``discard_report``
     - ``nbe_j_scatter``
     - takes ``discard_pending`` in the cycle ``d`` in which the drain
       reader issues the read of word 1,023 (the saturation report's
       capture); else held
     - none
   * - ``head_discarded``
     - ``nbe_j_scatter``, output register
     - takes ``discard_report`` AND the last bit of the word that the
       output register loads, whenever it loads (``force_ready`` high or
       ``force_valid`` low); else held, as bit 126
     - none

``force_data[125]`` is ``head_discarded``, a flop output like every other
bit of the port. In 1.0 to 1.5 a tie cell held it low.

Where the flag is divided
~~~~~~~~~~~~~~~~~~~~~~~~~

The parser takes headers one at a time in stream order and holds a drain
header at the barrier (states MARKER, SETTLE, BARRIER) until it starts;
``drain_start`` is the cycle in which it leaves the barrier. No header is
taken from the cycle in which the drain header reaches the parser to
``drain_start``, so ``drain_start`` is the drain's place in the stream:

* every unknown header ahead of the drain was taken in an earlier cycle and
  has set ``discard_seen``, which ``drain_start`` copies to
  ``discard_pending`` and clears;
* every unknown header behind the drain is taken in ``drain_start + 1`` or
  later, sets ``discard_seen`` after the copy, and counts toward the next
  drain. Configuration and unknown packets are parsed while the drain runs,
  so a flag divided at the read of word 1,023, as bit 126's is, would give
  such a packet to this drain.

``unknown_take`` and ``drain_start`` never meet in one cycle: the first
needs state HEADER and the second state BARRIER.

The value then travels with the drain. ``discard_pending`` holds from
``drain_start`` to the read of word 1,023 in cycle ``d``: the next drain
starts only when ``drain_busy`` has fallen after the last zero write in
``d + 2``, so not before ``d + 3``. ``discard_report`` takes it in ``d`` and
holds it until the next drain's read of its word 1,023; word 1,023 reaches
the output register in ``d + 1`` at the earliest, and the earlier word 1,023
leaves before the next drain reads its word 3 (section Saturation report),
so the report is this drain's whenever the word loads, and ``head_discarded``
keeps it however long ``force_ready`` holds the word. The output register
loads a word whose last bit is set only from a read of word 1,023, which
always loads ``discard_report`` first, so neither ``discard_pending`` nor
``discard_report`` needs a reset: after a reset, the next drain loads both
before its word 1,023 can reach the port.

Cases
~~~~~

Each is a directed case of the 1.6 bench.

.. list-table::
   :header-rows: 1

   * - case
     - what the registers do
     - bit 125 of word 1,023
   * - an unknown packet just ahead of a drain
     - taken in HEADER in cycle ``t``; the drain header reaches HEADER in
       ``t + 1`` at the earliest (``t + 1 + n`` behind ``n`` payload
       beats) and starts later; ``drain_start`` copies the set flag
     - set
   * - an unknown packet just behind a drain, parsed while it runs
     - taken in ``drain_start + 1`` or later (the drain's payload beats,
       if any, skipped first); sets ``discard_seen`` after the copy
     - clear on this drain, set on the next
   * - two drains back to back, an unknown packet between them
     - the second drain header waits at the barrier until ``drain_busy``
       falls; the unknown header is taken before it, so the second
       ``drain_start`` copies a set flag
     - first as its own stream says, second set
   * - two drains back to back, nothing between them
     - the first ``drain_start`` cleared ``discard_seen``, and nothing sets
       it before the second
     - second clear
   * - word 1,023 held at the port by ``force_ready`` low while unknown
       packets and the next drain arrive
     - the unknown headers set ``discard_seen``; the next ``drain_start``
       (from ``d + 3``) may copy it to ``discard_pending`` while the word
       waits; ``discard_report`` changes only at the next drain's read of
       word 1,023, which waits for the queue to drain
     - the waiting word keeps its own value; the next drain has the new
       packets
   * - an unknown packet of zero payload beats
     - its header is taken in HEADER, which the parser does not leave
     - set
   * - an unknown packet whose payload beats look like headers
     - the beats are skipped in state SKIP, where nothing is a header
     - only the real header counts
   * - ``in_valid`` bubbles inside an unknown packet's payload
     - SKIP waits for each beat; the header was counted once
     - set
   * - a drain packet that carries payload beats
     - ``drain_start``, then SKIP over its beats; an unknown header behind
       them is taken after ``drain_start``
     - the drain's own beats count for nothing
   * - reset in mid-packet
     - the reset clears ``discard_seen`` and returns the parser to HEADER;
       the stream starts again with a new packet
     - clear unless an unknown packet follows the reset
   * - reset in the cycle that takes an unknown header
     - the clear takes priority over the set
     - clear
   * - an unknown header in the first cycle after the reset ends
     - the beat waits while ``in_ready`` is low (Rennesa-NBE interface,
       section Reset) and is then taken as a new packet's header
     - set

Reset reaches the parser and the scatter as copies of one pipeline
(section Clock, reset and modes). A ``drain_start`` in a cycle in which the
parser's copy is high can load ``discard_pending``; the scatter's reset
ends that drain, and the next drain loads the register again.

Gate-level fix
~~~~~~~~~~~~~~

The fix joins spare cells of the routed 1.5 block to nets that it already
has. ``flow/metal/find_taps.py`` finds those nets in the 1.5 final netlist
by their function of the registers and ports they derive from, on 4,096
random states of every register and input with the SS Liberty functions,
and not by the names that synthesis gave them. ``drain_start`` is true in
too few states for that, so it is found as the one net that, cut free,
makes ``u_scatter.drain_busy``'s next state equal ``!rst & (start | busy &
!(zero_valid & zero_last))``, and which is zero outside state BARRIER with
a drain opcode. Where a function has buffered copies, the copy whose driver
stands nearest to the spare is taken.

.. list-table::
   :header-rows: 1

   * - tap
     - function
     - net on run 24
   * - ``header``
     - state HEADER and head valid
     - ``u_inbound._1199_``
   * - ``not_barrier``
     - head opcode not 1, 3, 4 or 5
     - ``u_inbound._1196_``
   * - ``list_opcode``
     - head opcode 2 where a header is taken
     - ``u_inbound._1202_``
   * - ``parser_reset_n``
     - the inverse of the parser's reset copy, ``u_reset.rst[0]``
     - ``_0087_``, its flop's QN
   * - ``drain_start``
     - the drain leaves the barrier
     - ``u_scatter._05070_``
   * - ``drain_read``
     - the drain reader issues a read
     - ``net2859`` (copies ``net2856``, ``net2857``)
   * - ``word_last``
     - drain word counter at 1,023
     - ``u_scatter._03569_`` (copy ``net6097``)
   * - ``head_last_load``
     - the last bit of the word that the output register loads, the D net
       of ``u_scatter.head_word[120]``, checked against the queue's
       registers
     - ``u_scatter._03321_``
   * - ``head_load``
     - ``force_ready`` or not ``force_valid``: the enable of the clock gate
       ahead of ``u_scatter.head_word[120]``, found through the tree
     - ``u_scatter._02513_`` (copy ``net12996``)

Each register takes a spare flop and the gates of the flop's own group. The
flop stores the register's value and drives its QN on the scan net that it
already has. The group is the free one with the least sum of Manhattan
distances from its flop to the cells that the register joins, taken in the
order ``discard_seen``, ``discard_report``, ``head_discarded``,
``discard_pending``:

.. list-table::
   :header-rows: 1

   * - register
     - group, flop at (um)
     - gates and next state
   * - ``discard_seen``
     - 080, (96.5, 146.1)
     - NAND2 (``header``, ``not_barrier``), NOR2 of that with
       ``list_opcode`` (``unknown_take``), NOR2 (QN, ``drain_start``),
       OA21 of the two NOR2s with ``parser_reset_n``
   * - ``discard_pending``
     - 061, (96.8, 136.4)
     - INV (seen's QN), NOR2 (``drain_start``, QN), AO21 (``drain_start``,
       seen, that NOR2)
   * - ``discard_report``
     - 043, (100.5, 100.2)
     - AND2 (``drain_read``, ``word_last``) for the capture, INV (pending's
       QN), NOR2 (capture, QN), AO21 (capture, pending, that NOR2), INV
       (QN) for the report
   * - ``head_discarded``
     - 010, (138.8, 28.4)
     - AND2 (report, ``head_last_load``), NOR2 (``head_load``, QN), AO21
       (``head_load``, that AND2, that NOR2); INV (QN) drives
       ``force_data[125]``

That is 4 flops and 16 gates of 4 groups. The output register is clocked
behind a clock gate that ``head_load`` opens, while a spare flop takes
every clock edge, so ``head_discarded`` holds its value through its own
AO21 and NOR2. Each used input is cut from its
group's tie net and joined as listed; no spare output was on a net before,
and the tie cell that held ``force_data[125]`` stays in place with no net.
A spare flop has no reset pin, so ``discard_seen`` is cleared through its
D: the OA21 takes ``parser_reset_n``, and the reset copy holds for at
least 8 cycles. The other three registers need no reset (section Where the
flag is divided). The taps lie 2.3 to 13.0 um from the spare that they
join. Two wires cross the block: pending's QN from group 061 to group 043
(39.4 um) and the report from group 043 to group 010 (109.9 um), each from
flop to flop, so that no long wire stands on a path with the tapped logic.
``head_discarded``'s group lies 36.8 um from the port's pin, and 12.2 and
11.7 um from the drivers of ``head_last_load`` and ``head_load``, whose
paths start at the ``force_ready`` port. ``flow/metal/find_taps.py`` writes the list of
spares used, with every pin, net, the cell it joins and the distance, as
``metal_spares.csv`` beside the layout.

The ECO (``flow/metal/eco.tcl``) routes the fix's wires on M2 to M4, below
the clock layers (M5 to M7) where the trunk and the upper levels of the tree
run, so that no new wire runs beside them. A net that only gains a load
keeps its wires and takes a branch, so its old shapes on M5 to M7 stay; a
tie net whose input was cut, and the port net, are routed anew, since their
old wires still reach the pin that left them. The port's pin is on M5, so M5
and V4 change there.

Base layout of release 1.7
--------------------------

Release 1.7 is the 1.6 function implemented anew, as the base layout on
which the next metal-only fixes are made. Its RTL is the 1.6 RTL (the 1.3
sources with the discard report), synthesised anew with the 1.5 settings;
the outline, pins, pin order and port layers are those of 1.4 to 1.6, so
the abstract drops into the top in place of 1.6's. This section plans the
layout from the causes that the 1.5 and 1.6 records name, before any 1.7
layout is made. Each figure below is from the routed 1.5 block (run 24,
equal to run 26's and the base of run 28) unless it names another run.

Spare flop clocks
~~~~~~~~~~~~~~~~~

In 1.5 the 86 spare flops took ``clk`` before the tree was built. The tree
builder counted them with the 4,998 sinks under ``clk_trunk_1`` (5,084) and
split that net into four branches for two: 5,843 flops stood at depth 8
against 2,128 in 1.4, and 57 at depth 9. Mean arrival at SS rose from 239.7
to 253.7 ps, the late spread from 29.7 to 48.0 ps, and skew from 62.3 to
78.0 ps; without the spare flops the 1.5 tree still shows 76.4 ps, so the
cost is the shape of the tree, not the flops' own arrivals.

In 1.7 the spare flops are kept out of the tree builder's sink count by
tying every input of each spare flop, the clock among them, to its group's
tie, and by keeping the flops off the scan chains. A fix that takes a spare
flop cuts its clock from the tie and joins it to the leaf net that its
register needs, in metal.

The first plan joined each spare flop to the nearest leaf net of the
ungated tree after the tree was built, and was changed before any 1.7
layout (design review, section Release 1.7 base layout, B1 and B2): all but
333 of the 10,938 logic flops of 1.5 stand behind one of its 397 clock gates, so the 1.4
tree has only 38 ungated leaves with a flop, most of them between x 80 and
120 um. A spare flop's nearest ungated leaf lay a median of 23 um and up to
79 um away, and up to 187 um at two spares a leaf, so the joined flops
would have hung on long unbuffered clock wires and would have widened the
skew that 1.7 must narrow. The two choices compare as follows.

- Masks and timing of the next fix. A tied flop takes its clock from a leaf
  net within a few um, gated or free as the register needs (the 1.6 bit-125
  register had to follow the output register's gate, design review M1);
  the clock net gains a wire and a sink, so the fix's sign-off frozen list
  cannot hold ``clock_tree``. Its arrival is that of the leaf, which the base's
  parasitics give, plus a short wire. A joined flop would keep the tree's
  nets unchanged but would be clocked free, far from its leaf.
- Scan. Tied flops are not tested by shift and a used one stays off the
  chains, so a fix's register is not scanned; the chains keep the lengths
  of the logic alone (10,942 flops in eight chains, within one flop).
- Tie fanout. A tied flop holds D, SI, SE and CLK on the tie, four inputs
  where the 1.5 flop held one.

A register of a fix whose clock is joined to a gated leaf is enabled with
that gate, which is the behaviour of the RTL register it stands for when
the two share a gate. The branch to the spare flop loads the leaf, so every
register on that leaf is timed again with the fix, not the new one alone: a
7 um branch delayed the other sinks of a leaf by 2.0 to 2.4 ps at SS in the
design review's trial (B16). The tied flops are dont_touch like the gates
(B17), and a fix clears the mark on the flops it uses.

Input-port hold buffers
~~~~~~~~~~~~~~~~~~~~~~~

Hold buffers ending at ``u_inbound`` flops went from 1,098 (1.4) to 2,293
(1.5): ``tail_data`` 682 to 1,337 and ``head_data`` 401 to 941 (report
``make spare-tree-compare``). Both registers load ``in_data``, whose
minimum input delay is 0 ps: each bit's path from the port must be at least
the capture clock's arrival at FF plus the flop's hold time and the flow's
10 ps margin, less the input buffer and wire. The chains are of BUFx2 and
BUFx4 (4,407 and 2,498 of the 6,905 hold buffers). In 1.5 the FIFO's
registers moved into the latest branches (``clkbuf_2_2`` and ``clkbuf_2_3``
of ``clk_trunk_1``, late mean 255.2 and 259.3 ps at SS, against 241.5 ps
for their 1.4 branch), so every bit needed about 20 ps more delay.

The fix from that cause is the tree above: with the spare flops out of the
count the ungated tree returns to the 1.4 depth, and the FIFO's registers to
a branch of the 1.4 lateness. The aim is stated on the cause: the FIFO's
registers arrive no later than in 1.4 (branch mean 241.5 ps at SS), and the
depth table of the tree report shows no flop below depth 8. The count that
this should leave is that of 1.4, about 1,100 at ``u_inbound`` and 5,379 in
all. The tied spare flops have no scan path, so they need no hold buffer. Two further fixes were weighed
for the 1.4 count itself and are not planned: an earlier branch for the
FIFO's 1,024 registers would have to stay inside the 80 ps skew limit, and
the tree builder does not set a branch's latency; and the kit's hold cells
(HB1xp67 to HB4xp67) would take one cell a bit where a chain takes two,
but they are in the platform's list of cells not to use, and 1.0 to 1.6
were repaired without them.

Channel traffic
~~~~~~~~~~~~~~~

The 1.5 global route ended with 25 gcell edges one track over the derated
capacity (18 on M6, 4 on M4, 3 on M2): 17 at ``u_jacc1``'s pin edge (x 95
to 97.5 um, y 54 to 86 um, the tightest window at the channel's mouth, x
93.5 to 95.8, y 84.4 to 86.6), 5 at the east channel's mouth, 1 at the west
channel's mouth and 2 round the pair FIFO. Between the two bank channels
stand the bodies of ``u_jacc1`` and ``u_jacc2`` (37.4 um), which block M1
to M4, so a route from one channel to the other below the band crosses
them on M6, the only horizontal layer left there, or climbs to the band.

Counted on the 1.5 route guides, 397 nets have guides in both channels
below the band, and 218 of them run on M6 over the inner pair. By their
ends, traced through buffers:

- the drain read (``fetch_word``, the four banks' read data into the
  force word): the first level of the mux takes two banks of one channel,
  and 35 of the 117 such cells for the east pair stand in the west channel,
  so those bits cross twice; the read data of ``u_jacc2`` and ``u_jacc3``
  to the west's second level crosses once a bit;
- the write data of both tables (``u_table0`` and ``u_table1`` take the
  same words), and ``k_excl`` to both lanes' exclusion copies;
- scatter control (bank enables, the queue, clock-gate enables) and the
  buffer trees that repair built on nets with loads in both channels.

The channels cannot be widened inside the 1.4 outline: the six 84 um macros
of the south row and the two edge gaps (the tables' clock-gate slots)
leave 16.15 um to each channel, the floor of the 1.4 rule.

The cause that the first 1.7 layouts found (runs 30 to 30d of the run
record) is the lane-to-bank order. A tag group ``g`` writes banks ``2g``
(lane 0's sum) and ``2g + 1`` (lane 1's), so lane 0's partial sums feed
``u_jacc0`` and ``u_jacc2`` and lane 1's feed ``u_jacc1`` and ``u_jacc3``.
With ``u_jacc0`` and ``u_jacc1`` round the west channel and ``u_jacc2`` and
``u_jacc3`` round the east, every partial-sum bit (240 in all) has a load in
each channel, so the partial-sum and ``add_delta`` registers stand in the
band over the inner banks (x median 112 to 139 um in 1.5), and each
bank's adder inputs come down through the channels' mouths. 1.7 places the
banks by lane: ``u_jacc0`` and ``u_jacc2`` round the west channel,
``u_jacc1`` and ``u_jacc3`` round the east, in the same four places and
orientations, so that each lane's sums stay in its own half. The outline,
the pins, their order and the channels are unchanged; only ``u_jacc1`` and
``u_jacc2`` trade places.

The fixes were tried in this order, each judged at global route:

1. The 1.7 base (spare flops out of the tree, 20 ps repair margin, the
   spare keep-out windows of 1.5).
2. The drain read's first-level muxes moved beside their banks after global
   placement (a cell whose inputs are two banks' read data of one channel,
   standing in the other channel, moved to the middle of its input pins).
3. The banks placed by lane, as above.

Each attempt is judged by the count at the start of detailed routing (after
the global route's repair, 17 edges in 1.5 against 25 at its first route)
and by window (``make respin-overflow``). The count moves by several edges
between routes of one placement (17 to 43 when the M6 straps were taken out
of a scratch copy of the 1.5 database, which added capacity), so an attempt
counts as a fix only where it empties a window, not where it lowers the
total by a few edges. A soft blockage at the top of the bank channels was
weighed and not tried, since run 21a of 1.4 gave 36 edges along
``u_jacc1``'s pin edge with it.

Repair margins
~~~~~~~~~~~~~~

The 1.5 repair stopped at +0.000 ps by the flow's timer at the scatter's
read-add-write path, with +4.8 ps at sign-off, since every repair stage
aimed at zero. 1.7 gives the stages a setup margin: 20 ps to the repair
after placement, after the tree and after global route
(``SETUP_SLACK_MARGIN``), so that the flow's timer leaves at least +10 ps
after routing. The post-route ECO of 1.3 to 1.6 read the 1.0 constraints
(1.0 ns, ``constraints/nbe_func.sdc``) and so found nothing to repair at
833 ps; the 1.7 ECO reads the 1.3 constraints it is signed off with and
repairs setup to a 10 ps margin. The hold margin stays 10 ps in the flow
and 0 ps in the ECO.

The flow's extraction (OpenRCX with the platform's rules) and the
sign-off's own gave +0.000 and +4.8 ps on the same 1.5 path: the sign-off
reads that path 4.8 ps better. With the flow at +10 ps or better, both
figures are positive; the 1.7 record gives both on the same worst paths at
SS.

Spares of 1.7
~~~~~~~~~~~~~

The 1.6 fix took 20 spares of four groups (080, 061, 043, 010): a flop
from each, three AO21, two AND2, five NOR2, four inverters, a NAND2 and an
OA21 (``metal_spares.csv``). A register of a fix takes a flop and its load or
hold gate (AO21 or AND2) from one group, so after it the flop, AO21 and
AND2 of that group are gone, and the 1.6 inventory found 21.1 to 23.6 um
to the next free AO21, AND2 and flop near groups 010 and 080. The 1.7 kit
holds two flops, two AO21 and two AND2 a group, the other kinds as in 1.5
(18 cells and three ties a group, 172 flops in 86 groups), so that one
register's fix leaves a spare of every kind in its own group. The tied
flops raise a group's tied inputs from 30 to 42. Groups, lattice, keep-outs and ties
are those of 1.5 (18 um lattice, at most 16 inputs a tie). With every spare
free in a new base, the farthest logic cell from a spare of each kind
should stay under 20 um, as in 1.5 (17.95 to 19.22 um); ``make
respin-inventory`` measures it. The 1.6 logic is now RTL, so no 1.7 spare
is used.

What the plan expects
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - 1.4 (run 22)
     - 1.5 (run 24)
     - 1.7 aim
   * - skew at SS
     - 62.4 ps
     - 78.0 ps
     - at most 62.4 ps
   * - insertion at SS, latest
     - 252.9 ps
     - 278.6 ps
     - at most 252.9 ps
   * - hold buffers
     - 5,379
     - 6,905
     - at most 5,379
   * - setup at SS, sign-off / flow
     - +27.4 ps / not read
     - +4.8 / +0.000 ps
     - at least +20 / +10 ps
   * - gcell edges over derated capacity
     - 15
     - 25
     - none
   * - router violations
     - 0
     - 0
     - 0

Scan
----

Scan is full: eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]`` with
``scan_en``. ASAP7's SDFH cells have only QN, so each flop inverts the bit it
shifts. Clock gates are ICG cells
behind ``nbe_clock_gate`` with the test enable on ``scan_en``. The SRAMs are
not on the chains. Before stitching, ``scan_out`` is driven low.

The flops are replaced by their scan twins right after the floorplan, and
the chains are stitched by location after the first global placement. The
10,933 flops form eight chains of 1,366 or 1,367 flops. A chain inverts when
it holds an odd number of flops, which is the case for chains 1, 3, 4, 6 and
7. The clock gates' test enables are all on ``scan_en``, so every flop
shifts.

Release 1.5 splices its 86 spare flops into the chains of 1.4 after global
placement, each just ahead of the chain flop nearest to it, so that each of
the eight chains holds 1,378 flops and none inverts (section Spare cells).

From release 1.1 the block has 10,938 flops: the ECO adds the stage 9 flag of
each lane, ``saturation_seen`` and ``saturation_report`` in the scatter and
the flop of bit 126 in its output register, all scan flops stitched into the
existing chains by location. Chains 0 and 1 then hold 1,368 flops and do not
invert, and chains 2 to 7 hold 1,367 and invert.

Release 1.2 chains the same 10,938 flops anew by location: chains 3 and 7
hold 1,368 flops and do not invert, and the other six hold 1,367 and invert.
The SRAM clock gates, like the others, take their test enable from
``scan_en``.

Release 1.3 chains the same 10,938 flops anew by location. As in 1.2,
chains 3 and 7 hold 1,368 flops and do not invert and the other six hold
1,367 and invert, but the order within a chain is that of the 1.3
placement (run 18).

Release 1.4 chains the same 10,938 flops anew by location on its own
placement. The lengths and inversions are those of 1.2 and 1.3, since the
bands are cut by count.

.. list-table::
   :header-rows: 1

   * - chain
     - flops in 1.0
     - inverts in 1.0
     - flops in 1.1
     - inverts in 1.1
   * - 0
     - 1,366
     - no
     - 1,368
     - no
   * - 1
     - 1,367
     - yes
     - 1,368
     - no
   * - 2
     - 1,366
     - no
     - 1,367
     - yes
   * - 3, 4, 6, 7
     - 1,367
     - yes
     - 1,367
     - yes
   * - 5
     - 1,366
     - no
     - 1,367
     - yes

Ports and budgets
-----------------

Every port meets a flop at the block edge. Port delays count from the clock's
mean arrival at the block's registers at each corner, which stands for the
insertion delay of the neighbouring engines and routers that are balanced to
the same 350 ps cap. An outside register therefore launches at the same
clock arrival as an inside one, and the budgets below are the outside world's
share of one period.

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - mode ``func``
     - mode ``shift``
   * - ``in_data``, ``in_valid``
     - north
     - input delay 450 ps
     - as ``func``
   * - ``in_ready``
     - north
     - output delay 500 ps
     - as ``func``
   * - ``force_data``, ``force_valid``
     - south
     - output delay 400 ps
     - as ``func``
   * - ``force_ready``
     - south
     - input delay 500 ps
     - as ``func``
   * - ``rst_n``
     - west
     - input delay 500 ps
     - as ``func``
   * - ``scan_en``
     - west
     - held at 0
     - held at 1
   * - ``scan_in``, ``scan_out``
     - west
     - 500 ps
     - 4,000 ps

``force_ready`` drives the output register's load enable and the skid select
through a buffer tree of about 130 loads, which fits in the 500 ps left after
its budget. In release 1.3, 416 ps are left, and the tree meets them by
+60.7 ps at SS (run 18). Inputs are driven by a ``BUFx4`` cell and outputs
carry 5 fF.

Release 1.3 keeps the same split of its 833 ps period (``constraints/fast``):
``in_data`` and ``in_valid`` 375 ps of input delay, ``in_ready`` 417 ps of
output delay, ``force_data`` and ``force_valid`` 333 ps of output delay,
``force_ready`` 417 ps of input delay, ``rst_n`` and the functional-mode
``scan_in`` and ``scan_out`` 417 ps, and ``scan_en`` 167 ps. In mode
``shift`` the scan ports keep 4,000 ps and the functional ports their 1.3
budgets.

Size
----

The first synthesis at SS (commit 341832c) counted 50,868 cells and 10,933
flops, and placement 56,912 cells with port and repair buffers (runs table,
run 02). A lane is about 16,800 placed cells, so one lane would place about
40,100, and two lanes, the planned count, come nearest the 50,000 placed
cells of the statement of work. Hold repair after the tree adds about 4,900
buffers, most of them at SRAM inputs, and the routed block has 62,629 cells
(run 09, fill, decap, taps and SRAMs aside), of which 10.3% are SLVT.

Release 1.1 (run 11): synthesis of the patched RTL counts 51,199 cells and
10,938 flops. The ECO copies the fan-in cones of the five new flops and of
``force_data[126]``, 561 cells, into the 1.0 layout, its post-route repair
adds one buffer, and it removes the tie cell that drove
``force_data[126]``. The routed 1.1 block has 63,190 cells, of which 10.5%
are SLVT.

Release 1.2 (run 16): synthesis counts 51,280 cells, the 1.1 netlist and ten
clock gates, with 10,938 flops. The routed block has 64,850 cells, of which
10.3% are SLVT.

Release 1.3 (run 18): synthesis of the unchanged 1.2 RTL for 833 ps counts
53,648 cells, 2,368 more than for 1.0 ns and 7% over the plan's 50,000,
with 10,938 flops and 15.9% of the cells SLVT. The routed block has 66,294
cells, of which 22.4% are SLVT.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - cells after synthesis
   * - interaction lane 0
     - ``g_lane[0].u_lane``
     - 16,769
   * - interaction lane 1
     - ``g_lane[1].u_lane``
     - 16,790
   * - j-force scatter
     - ``u_scatter``
     - 6,763
   * - inbound port
     - ``u_inbound``
     - 2,493
   * - i-force reducer
     - ``u_reducer``
     - 2,250
   * - cluster buffer
     - ``u_cluster``
     - 2,165
   * - pair sequencer
     - ``u_sequencer``
     - 856
   * - SRAM wrappers and reset pipeline
     - ``u_coord*``, ``u_jacc*``, ``u_table*``, ``u_pairfifo``, ``u_reset``
     - 945
   * - top level (clock gates, glue)
     - ``nbe``
     - 1,835

The lanes carry more flops than the plan's estimate (about 2,150 each)
because dx, dy and dz travel through nine stages for the component products.

Floorplan
---------

The RTL is frozen at commit 341832c. The outline below is the one that the
frozen design gives, and a later RTL change needs a reason from a report, a
review or a failing test. The outline is part of the specification's limits
as a goal of at most 44,321 um2 of die area, and a change of outline is a
change of this specification with a written reason.

The outline is a rectangle near 1.4:1, long edge east-west, sized at the
floorplan for 54% utilisation of cells and macros over the core. Flops count
at the area of their scan twin, which replaces them right after the
floorplan. The core height is rounded to a multiple of 2.16 um, the least
common multiple of the 0.27 um rows and the 0.048 um M4 tracks, so that a
macro flush with the north or south edge has its M4 pins on track.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cell area, flops at scan area
     - 8,655 um2
   * - macro area
     - 14,294 um2
   * - core
     - 242.892 x 174.960 um (42,496 um2, 1.39:1)
   * - die
     - 247.212 x 179.280 um, 2.16 um margin
   * - utilisation at the floorplan
     - 54.0%

The coordinate SRAMs sit in the north-west and north-east corners, ``u_coord0``
in MY and ``u_coord1`` in R0, so that both pin edges face the middle. The
pair FIFO stands against the north edge in the middle, between the two
groups of inbound pins. Along the south edge, centred and clear of the corner
SRAMs' columns, stand ``u_table0`` (MY), ``u_jacc0`` (R0), ``u_jacc1`` (MY),
``u_jacc2`` (R0), ``u_jacc3`` (MY) and ``u_table1`` (R0). Facing pin edges
share a channel of 20 um, and the force pins leave through the channel
between ``u_jacc1`` and ``u_jacc2``. Backs of the bank pairs touch halo to
halo. Every macro has a 2 um placement halo, lies on the manufacturing grid,
flush with the core edge, in R0 or MY only. Clock, reset and scan pins are on
the west edge below ``u_coord0``.

Releases 1.2 and 1.3 keep this outline and these places. Release 1.4 has an
outline, SRAM places and force pin places of its own (section Area of
release 1.4).

Power grid and layers
---------------------

Signals are routed on M2 to M7. M1 carries the cells' pins and rails, and M8
and M9 are left to the top-level grid. The grid has M1 and M2 followpin rails,
M5 and M6 straps every 2.7 um, and M7 straps every 5.4 um (0.544 um wide)
that are the block's supply pins. M5 straps cross each RAM at 2.7 um and the
pair FIFO at 1.35 um to reach their M4 rails. The FIFO draws about ten times
a RAM's power per area, so it has the denser straps. The vias between M6 and
M7 use a cut pitch of 0.34 by 0.08 um, which the kit's via spacing needs.

Release 1.4 keeps this grid in its smaller outline, with 42 M7 straps per
net and 336 VDD and 294 VSS feed points (section Area of release 1.4).

The statement of work allows 3% of static IR drop per rail, and the drops of
the levels add. The block keeps 1% from its M7 pins, and 2% is left to the
top's M8 and M9 grid and bumps. The block's analysis feeds each supply where
the top's M8 straps are expected to cross its M7 straps: one M8 strap per net
every 21.6 um, VSS half a pitch above VDD, which gives 360 feed points per
net. The SRAMs count at their specified power of one access every cycle, and
the logic at the activity of the workload run.

Force-port mask of release 1.7.1
--------------------------------

Release 1.7.1 drives ``force_valid`` as the output register's valid flop
AND NOT the scatter's reset copy (``u_reset.rst[4]``), as ``in_ready`` is
masked by the parser's copy, so both ports are low from cycle 4 of a reset
(interface, section Reset). The queue, the credits and the output
register's load enable still follow the flop, which the same reset clears,
so no cycle count and no force word changes. The flop keeps its name, and
the synthesis of the 1.7.1 RTL has the 10,942 flops of 1.7.

The change is made in metal only on the routed 1.7 block, with one spare
AND2. ``flow/fix/plan.py`` finds the nets in the 1.7 final netlist by their
function, as for the 1.6 fix (section Gate-level fix), and takes the free
NOR2 or AND2 spare that needs the least wire to its three joins. The spare
feeds the port's own output buffer, since every port must be driven by a
buffer.

.. list-table::
   :header-rows: 1

   * - pin
     - net
     - joins
     - distance
   * - ``spare_076_and2_0/A``
     - ``net1302``, the flop's value
     - ``_7126_``
     - 9.0 um
   * - ``spare_076_and2_0/B``
     - ``_0091_``, the reset copy's QN
     - ``u_reset.rst[4]``
     - 108.0 um
   * - ``spare_076_and2_0/Y``
     - ``force_port_valid``, new
     - ``output1302/A``, the port's ``BUFx2``
     - 15.7 um

The reset input is taken at the copy's own output. The copy stands at the
north of the scatter (78.5, 119.3 um), and its buffer tree reaches the port's
corner only from its fourth stage. Each stage costs 50 to 66 ps at SS, so
an input from that stage leaves the port at -23.4 ps, while the 108 um
branch from the root leaves +149.6 ps at SS (1.7: +223.8 ps) and +75.9 ps
of hold at FF (1.7: +68.0 ps). ``net1302`` leaves the buffer's input, so its
wires are routed again. The base layers, the cells, their places and the
clock tree stay those of 1.7.

Sustained rate
--------------

Peak rate is one cluster pair every ``16/N`` cycles (8 at N = 2). The
workload run of the testbench sends the water-box tables and coordinates, a
pair list of ``E`` entries and a drain, with ``in_valid`` and ``force_ready``
held high, and prints

``FIGURE sustained_pct <value>``, with ``value = 100 * E * (16/N) / C``,

where ``C`` is the number of cycles from the cycle in which the pair list's
header beat is accepted to the cycle in which the drain's first force word is
valid. ``C`` includes the pipeline's fill and drain, every stall and every
flush, so the figure is a lower bound on the rate inside the list. The
specification requires at least 85%.

The list is the ``workload`` case: 1,255 entries in 14 whole i lists, taken
from the 19,654-entry pair list of 256 four-site waters (box edge 1.973 nm,
list radius 0.95 nm). It gives 99.69% (run 35). The full list
(``waterbox_full``, ``make waterbox``) gives 99.98% (run 36).

Changes
-------

.. list-table::
   :header-rows: 1

   * - release
     - change
     - reason
   * - 1.0
     - first release
     -
   * - 1.1
     - bit 126 of word 1,023 of a drain reports force-scalar saturation
       since the previous drain or reset (section Saturation report); each
       lane gains a stage 9 flag, and the scatter two flags and bit 126 of
       its output register, five scan flops on the existing chains. Built
       as an ECO on the 1.0 layout.
     - saturation in step 7 was silent, so a host could not tell that a
       time step had clipped a force
   * - 1.2
     - each SRAM clock pin behind a clock gate opened by the macro's own
       enable, with its test enable on ``scan_en`` (section SRAM clock
       gating); an SRAM's output holds in a cycle without an access where
       it was unknown. A new implementation with the outline, pins and SRAM
       places of 1.0.
     - the SRAM clock pins drew 26.9 of the block's 81.65 mW on the
       workload at every edge, whatever the enable, against a goal of
       66 mW
   * - 1.3
     - the 1.2 function, RTL and cycle counts at a period of 833 ps
       (1.2 GHz), with port budgets that keep 1.0's split of each period
       (section Speed grade of release 1.3); a new implementation,
       synthesised, placed and repaired for 833 ps, with the outline, pins,
       pin order and SRAM places of 1.0
     - a die that pairs the engines with HBM3E stacks at 9.6 Gb/s a pin
       needs one 64-byte beat a cycle, which takes a 1.2 GHz core clock
   * - 1.4
     - the 1.3 engine, netlist and constraints in an outline of 85% of the
       1.0 die area, 229.446 x 164.160 um (section Area of release 1.4);
       the SRAMs placed anew, with the tables turned outwards and two bank
       channels, and the force pins split between them in the 1.0 order;
       a new implementation
     - a die of the family carries its 128 engines in 4.82 mm2, which
       leaves at most 37,672 um2 to an engine
   * - 1.5
     - the 1.4 block with 86 groups of 17 spare cells (1,462 cells, 158 um2)
       for metal-only ECOs, made by the layout after synthesis, tied, fixed
       and named ``spare_*``, their flops on the tree and the scan chains
       (section Spare cells); a new implementation with the 1.4 floorplan
     - a functional fix found after the base layers are made is cheap only
       if the gates it needs already stand in the layout
   * - 1.6
     - bit 125 of word 1,023 of a drain reports a packet with an unknown
       opcode discarded since the previous drain or reset, divided where the
       drain stands in the stream (section Discard report); four registers
       and 16 gates made from 1.5 spare cells in metal only, on the routed
       1.5 block
     - a packet with an unknown opcode left no trace, so a corrupted header
       or a driver fault went unseen until the forces were wrong
   * - 1.7
     - the 1.6 function and RTL implemented anew as the next base layout,
       with the 1.4 outline, pins and pin order (section Base layout of
       release 1.7): spare flops with every input tied and off the scan
       chains, so that the tree builder does not count them, two flops,
       two AO21 and two AND2 in each spare group, a 20 ps setup margin in
       the repair stages, the post-route ECO on the 1.3 constraints, and
       the accumulator banks placed by lane (``u_jacc1`` and ``u_jacc2``
       trade places)
     - the 1.5 spare flops deepened the tree (skew 78.0 ps, 1,526 more hold
       buffers), setup rested on +0.000 ps by the flow's timer, and the
       global route left gcell edges over capacity between the bank
       channels
   * - 1.7.1
     - ``force_valid`` masked by the scatter's reset copy, so that it is low
       from cycle 4 of a reset, as ``in_ready`` is (section Force-port mask
       of release 1.7.1); one spare AND2 of 1.7 joined in metal only on the
       routed 1.7 block
     - with ``force_ready`` high a word was transferred in cycle 4 of a
       reset, while the scatter's reset copy was asserted, and no port may
       accept a transfer while the logic behind it is in reset
