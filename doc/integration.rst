Rennesa-NBE integration
=======================

Rennesa-NBE is the nonbonded-force engine of a molecular-dynamics accelerator,
and the accelerator die carries 128 copies of it. Each copy is the hardened
ASAP7 block ``nbe``: one flat netlist of 62,629 cells after routing (fill,
decap, taps and SRAMs aside) and nine SRAMs, on a die of 247.212 x 179.280
um, clocked at 1.0 GHz by ``clk``. Signals are routed on M2 to M7, and the
supplies leave the block as M7 straps. M8 and M9 are left to the top level.

The figures in this document come from run 09, a whole sign-off of commit
6ccf281 that gave SIGNOFF PASS with every project check passing (run record
"Run 09: closure against the complete limits"), unless another run is named.
The layout has not changed since run 07. The views of release 1.0
come from run 10, a clean checkout of commit b5299c7 that built the same
final layout and gave the same sign-off figures.

Hand-off views
--------------

``make handoff`` builds the views from the final layout database into
``build/handoff``. ``make signoff`` rebuilds the block from a clean checkout,
builds the same views, and runs the sign-off command and the project's own
checks on the final layout. ``MANIFEST.txt`` beside the views gives each
file's size and SHA-256 with the commit and run that made them.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``nbe.gds``
     - layout of the block with the standard cells merged in
     - the flow's GDS merge, copied
   * - ``nbe.lef``
     - abstract with the die size, every signal pin, VDD and VSS, and M1 to
       M7 obstructed over the whole die
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``nbe.v``
     - netlist without tap, fill and decap cells
     - ``write_verilog``
   * - ``nbe_SS.lib``, ``nbe_TT.lib``, ``nbe_FF.lib``
     - timing model of the cell ``nbe``, one library per corner
     - ``write_timing_model``, one session per corner
   * - ``nbe_SS.spef``, ``nbe_TT.spef``, ``nbe_FF.spef``
     - extracted parasitics of the whole block
     - ``extract_parasitics`` with the platform's rules, then ``write_spef``
   * - ``nbe_func_SS.sdc`` to ``nbe_shift_FF.sdc``
     - stand-alone constraints for each mode and corner
     - ``flow/write_handoff_sdc.tcl`` from the final database, one session
       per mode and corner
   * - ``MANIFEST.txt``
     - size, SHA-256, commit and run of every file above
     - ``scripts/manifest.py``

.. list-table::
   :header-rows: 1

   * - corner
     - Liberty of the kit
     - supply
     - temperature
   * - SS
     - ``*_SS_nldm_*``
     - 0.63 V
     - 100 C
   * - TT
     - ``*_TT_nldm_*``
     - 0.70 V
     - 25 C
   * - FF
     - ``*_FF_nldm_*``
     - 0.77 V
     - 0 C

Each corner's timing view is written in a session that has loaded only that
corner's cell libraries and the SRAMs' views. With several corners loaded in
one session, the fast view takes the slow clock-to-output, which hides hold
misses at the top. The session reads the database, extracts the parasitics,
reads them back, and then reads a run-time copy of the functional constraints
from which the ``set_driving_cell`` lines are removed. A driving cell on the
clock port would otherwise be counted into every arc of the model.

The view's setup and hold checks at the inputs carry the block's 5% OCV
derates, and its clock-to-output arcs do not. A top that derates the block's
arcs by its own 5% therefore times the outputs as the block does, and the
input checks with the derate counted twice, which is pessimistic.

The platform's extraction rules hold a single model, so the three SPEF files
carry the same resistance and capacitance, apart from rounding in the last
digit. The corners differ in their cell libraries only.

Every file is checked to exist and to be non-empty. The abstract and the three
libraries are then read back in OpenROAD, which must find the die size of the
final DEF, the same 663 signal pins, VDD and VSS in the abstract, and every
one of the 663 ports in the cell ``nbe`` of each library.

Hand-off constraints
--------------------

The hand-off constraints need nothing but an SDC reader. Their port delays
count from a virtual clock ``clk_virtual``, whose source latency is the
block's mean clock arrival at its registers at that corner, the figure that
the block's own constraints take from the sign-off command's helper. The
latency includes the ``BUFx4`` that drives ``clk`` in the block's
constraints, so the top times ``clk`` propagated from the input of that
driver. The files keep the port groups, delays, driving cell, load,
uncertainty and case analysis of the mode's own constraints. They leave out
the OCV derates, which the top applies to the block's view, and the maximum
transition, which the view's pins carry.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_virtual`` latency, both modes (ps)
   * - SS
     - 203.8
   * - TT
     - 158.3
   * - FF
     - 133.8

Each file is read back with its corner's timing view in a top that wires
every port of ``nbe`` out, in OpenSTA without the sign-off command, and the
worst slack of each port group is set beside the block's own, taken from the
final database with the block's constraints. The read-back gives more slack
at every port, by 14.8 to 37.7 ps at SS and 8.6 to 19.7 ps at FF (run 09):

.. list-table::
   :header-rows: 1

   * - ports
     - setup at SS, block / read-back (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - ``in_data``
     - +228.1 / +245.2
     - +71.7 / +88.7
     - +382.2 / +392.7
     - +22.6 / +33.0
   * - ``in_valid``
     - +80.2 / +117.9
     - +119.3 / +136.9
     - +305.6 / +325.3
     - +43.0 / +53.9
   * - ``force_ready``
     - +131.7 / +148.8
     - +73.3 / +90.3
     - +297.7 / +308.2
     - +23.2 / +33.6
   * - ``rst_n``
     - +250.6 / +266.7
     - +75.3 / +94.0
     - +367.2 / +376.6
     - +24.1 / +35.7
   * - ``scan_in``
     - +220.6 / +235.4
     - +68.0 / +88.3
     - +346.8 / +355.3
     - +23.6 / +35.5
   * - ``in_ready``
     - +203.8 / +232.3
     - +167.3 / +194.4
     - +329.4 / +346.0
     - +79.4 / +94.9
   * - ``force_data``
     - +316.3 / +344.3
     - +103.6 / +127.4
     - +448.7 / +464.3
     - +42.8 / +56.5
   * - ``force_valid``
     - +328.6 / +356.1
     - +150.5 / +176.8
     - +453.8 / +469.3
     - +66.6 / +81.5
   * - ``scan_out``
     - +196.4 / +225.1
     - +95.8 / +119.2
     - +325.7 / +342.4
     - +42.6 / +56.3

Two causes account for the differences. The block's constraints hang the
port delays on one register near the mean arrival and time them against its
derated late or early arrival, which costs every input check 16.8 ps at SS
(10.3 ps at FF) and every output check 6.8 ps (3.9 ps at FF) against an
ideal virtual clock. The view's clock-to-output arcs carry no derate, which
is worth another 17 to 22 ps at the outputs at SS. The one larger difference
is the setup check of ``in_valid``, for which the timing view gives 21 ps more
slack at SS (9 ps at FF) than the paths of the final block.

The worst setup path from ``in_valid`` runs through a full adder
(``u_inbound._2601_``, ``FAx1``) from input A to output CON, and on by the
cell's arc from CON to SN into ``u_inbound.tail_valid``. The layout tool's
model writer does not follow an arc between two outputs of one cell, so the
view times this path by the direct arc from A to SN, which is shorter. With
that one arc disabled in the block's own timing, the block's setup
constraint on ``in_valid`` equals the view's at every corner. The view's
constraint is short by the amounts below, every other input agrees with the
block to 0.01 ps, and hold is not affected because the worst hold path
leaves the adder by CON alone. An integrator should keep 28 ps at SS, 17 ps
at TT and 11 ps at FF in hand on the setup of ``in_valid``, or time it flat.

.. list-table::
   :header-rows: 1

   * - corner
     - rising edge (ps)
     - falling edge (ps)
   * - SS
     - 27.3
     - 11.0
   * - TT
     - 16.8
     - 8.0
   * - FF
     - 10.8
     - 8.7

The figures are from the 1.0 final block, with zero input transition and
the driving cell taken out of the constraints. The writer has no setting
for such arcs, so the views of 1.1 carry the same shortfall unless the
1.1 read-back says otherwise.

Pins
----

Every pin is a rectangle of 0.024 x 0.084 um that touches the die edge, on M5
on the north and south edges and on M4 on the west edge. The east edge has no
pin. Coordinates are from the lower-left corner of the die.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - edge
     - layer
     - position (um)
   * - ``in_data[255:0]``, ``in_valid``
     - input
     - north
     - M5
     - x = 37.536 to 117.264
   * - ``in_ready``, ``in_data[511:256]``
     - output, input
     - north
     - M5
     - x = 129.936 to 209.640
   * - ``force_data[63:0]``, ``force_valid``, ``force_ready``,
       ``force_data[127:64]``
     - output, output, input, output
     - south
     - M5
     - x = 115.680 to 131.544
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - input, output
     - west
     - M4
     - y = 4.512 to 80.592, alternating from ``scan_in[0]``
   * - ``scan_en``
     - input
     - west
     - M4
     - y = 86.112
   * - ``rst_n``
     - input
     - west
     - M4
     - y = 88.128
   * - ``clk``
     - input
     - west
     - M4
     - y = 90.096

The inbound pins leave a gap above the pair FIFO in the middle of the north
edge, and the force pins leave through the channel between the accumulator
banks ``u_jacc1`` and ``u_jacc2``.

Power
-----

VDD and VSS leave the block as M7 straps running north to south from
y = 2.151 to 177.129 um. Each strap is 0.544 um wide, and each net has 45
straps at a pitch of 5.4 um. The VDD straps are centred at x = 5.248 + 5.4k
um and the VSS straps at x = 4.160 + 5.4k um (k = 0 to 44), so each VSS strap
lies 0.544 um west of a VDD strap. Below M7 the block's own grid has rails on
M1 and M2 and straps on M5 and M6 at a 2.7 um pitch. The RAMs have M5 straps
of their own at 2.7 um and the pair FIFO at 1.35 um.

The top's M8 straps are expected to run east to west across the block, one for
each supply every 21.6 um, with VSS half a pitch above VDD. The VDD straps are
expected at y = 5.4 + 21.6k um and the VSS straps at y = 16.2 + 21.6k um (k = 0
to 7). They meet each net's M7 straps at 360 points, which are the source
points of sign-off's static IR analysis of the block.

The specification allows 3% of static IR drop per rail. The block keeps 1% of
that from its M7 pins, and the top's M8 and M9 grid keeps 2%. Run 09 read
0.60% on VDD (4.21 mV) and 0.46% on VSS (3.21 mV) at the workload's power of
81.6 mW at TT, of which the SRAMs' views give 58.2 mW and leakage 1.3 mW.
The figures rest on the SRAMs' typical-only power and are estimates.

Clock
-----

``clk`` is the only clock. It enters on the west edge, a trunk of two buffers
takes it to the middle of the core, and a tree of SLVT buffers with a skew
bound of 40 ps spreads from there to every flop and to a buffer beside each
SRAM clock pin. Clock wires are on M5 to M7. The specification's targets are
at most 350 ps of insertion delay and 80 ps of skew at every corner, SRAM
clock pins included, read with the 5% late derate (at SS for the insertion
limit).

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, late derate, min / mean / max (ps)
     - skew, derated (ps)
     - insertion without derates, min / mean / max (ps)
     - skew without derates (ps)
   * - SS
     - 208.1 / 220.8 / 233.9
     - 57.0
     - 198.2 / 210.3 / 222.8
     - 24.6
   * - TT
     - 161.1 / 171.0 / 184.1
     - 46.3
     - 153.5 / 162.8 / 175.3
     - 21.8
   * - FF
     - 134.9 / 144.2 / 157.6
     - 41.5
     - 128.4 / 137.4 / 150.1
     - 21.6

These are run 09's figures from ``make clock-report``, with extracted
parasitics, from a ``BUFx4`` driving ``clk`` to the 10,933 flops and ten SRAM
clock pins. The derated skew runs from the earliest early arrival to the
latest late arrival with no credit for the shared part of the tree, so it is
an upper bound. Among late arrivals alone the spread is 25.8 ps at SS. The
SRAM clock pins arrive 215.7 to 232.1 ps after the edge at SS with the late
derate.

The timing views carry the tree's latency from an ideal edge at the port as
the minimum and maximum clock tree path.

Port budgets count from the clock's mean arrival at the block's registers, not
from the clock port. The hand-off constraints give it as the latency of
``clk_virtual`` (section Hand-off constraints). The integrator must balance
the insertion delay of the neighbouring engines and routers to this block's
mean arrival at each corner, or the budgets below no longer hold.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It meets a single flop at
the west edge, reaches every unit three cycles after the pin through two
further stages of replicated flops, and must be asserted for at least 8
cycles. From the fourth cycle of reset on, ``in_ready`` and ``force_valid``
are low. Once the units leave reset, the scatter writes zero to every address
of the four accumulator banks, which takes 256 cycles, and ``in_ready`` rises
260 cycles after the first cycle in which ``rst_n`` is high. The coordinate
and table SRAMs are not cleared, so the host reloads them after every reset.
The cycles seen at the ports are given in the Rennesa-NBE interface, section
Reset, and the bank accesses of the clear in its section Register rules.

Port budgets
------------

The budgets are the outside world's share of one period, counted from the mean
clock arrival at the block's registers (Rennesa-NBE specification, section
Ports and budgets). Every port meets a flop at the block edge. Inputs are
constrained as driven by a ``BUFx4`` cell, outputs carry 5 fF, and the maximum
transition is 250 ps.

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
     - held at 0, input delay 200 ps
     - held at 1, input delay 200 ps
   * - ``scan_in``, ``scan_out``
     - west
     - 500 ps
     - 4,000 ps

Every minimum input and output delay is 0 ps. The force bits that the force
word's format holds at zero are constant outputs: bits 126 to 120 in release
1.0, bits 125 to 120 in releases 1.1 to 1.5 and bits 124 to 120 from release
1.6. Bit 126 is the saturation flag from 1.1 and bit 125 the discard flag
from 1.6 (interface, section Drain), so a top must not tie them off.

Stall path
----------

The stall is the one signal that a cycle's decision spreads over the whole
block within the next cycle. It is timed in two halves by ``make
stall-slack``. The decision half is every path into the D pins of the three
stall registers (``u_scatter.stall_core``, ``stall_lane[0]``,
``stall_lane[1]``), from the sequencer's 42 tag registers, the scatter's 76
read-add-write pipeline registers, the reducer's 12 flush-state registers,
``stall_core`` itself and the reset pipeline. The distribution half is every
path from the stall registers to the 201 endpoints they reach: the enables
of the six clock gates that hold the lanes, sequencer, cluster buffer,
reducer and scatter, the 80 address and enable pins of the SRAM re-read
multiplexers, and 115 other registers and inferred clock-gate enables (the
re-read address registers, the flush arbitration and the reducer's flush
copy). The three scan inputs that follow the stall registers on the chains
are timed in mode ``shift``.

.. list-table::
   :header-rows: 1

   * - half
     - endpoints
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - decision
     - 3
     - +114.3 / +395.1 / +549.3
     - +135.4 / +84.6 / +55.7
   * - distribution, clock-gate enables
     - 6
     - +483.1 / +621.3 / +698.7
     - +225.3 / +166.4 / +132.9
   * - distribution, SRAM address and enable pins
     - 80
     - +224.4 / +441.8 / +562.5
     - +141.4 / +78.0 / +41.7
   * - distribution, other registers
     - 115
     - +114.3 / +395.1 / +549.3
     - +84.9 / +54.6 / +35.8

The worst setup path of both halves is the loop from ``stall_core`` through
the next-tag select into ``stall_lane[1]``, not the fanout to the held units.
The worst hold paths run from the reset pipeline into ``stall_core``
(decision) and from ``stall_lane[0]`` to a lane's held table address
(distribution). Figures are from run 09, on the flow's own extraction.

Scan
----

Scan is full, with eight chains and no SRAM on them. The chains shift at 100
MHz (mode ``shift``, 10 ns) with ``scan_en`` high, and ``scan_en`` must be low
in functional operation. The clock gates take their test enable from
``scan_en``, so every flop is clocked during shift. ASAP7's scan flop has only
an inverting output, so each stage inverts, and a chain of odd length delivers
the complement of its input.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - flops
     - ``scan_out`` inverted
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,366
     - no
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 1,367
     - yes
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 1,366
     - no
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 1,367
     - yes
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 1,367
     - yes
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 1,366
     - no
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 1,367
     - yes
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 1,367
     - yes

The chains are stitched by location, and the flow writes the order of each
chain beside the final database (``scan_chains.txt``). A shift simulation of
the final netlist passed through all eight chains (run 09).

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - instances
     - macro
   * - ``u_coord0``, ``u_coord1``
     - ``fakeram7_256x256``
   * - ``u_jacc0`` to ``u_jacc3``, ``u_table0``, ``u_table1``
     - ``fakeram_256x128``
   * - ``u_pairfifo``
     - ``fakeregfile_128x64``

The kit has no layout for these macros, so their cells in ``nbe.gds`` are
empty. The SRAMs have a typical view only, which every corner uses. Sign-off
derates their delays by 10% each way and their setup times by 10% more. Every
slack, power and IR figure that rests on them, the block's views included, is
an estimate.

The typical view gives a clock-to-output delay of 218 ps and setup and hold
times of 50 ps. ``make sram-margin`` scales the clock-to-output delay and
setup time of all nine macros together on the final layout. At SS in mode
``func`` setup still closes up to 2.08 times the derated values, that is 2.29
times the typical view, or about 499 ps of clock-to-output and 114 ps of
setup. The first path to fail runs from bank ``u_jacc0`` through the drain's
bank multiplexer into the force output register
(``u_jacc0.u_macro/rd_out[58]`` to ``u_scatter.head_word[58]``). At FF, hold
still closes with the clock-to-output delay down to 0.175 times the derated
early value, 0.157 times the typical view or about 34 ps, and the binding
path is the read-add-write capture from ``u_jacc3``. Real macros therefore
need no new timing work while their slow-corner clock-to-output stays below
about 499 ps and their setup below about 114 ps, OCV included, and their
fast-corner clock-to-output above about 34 ps. The hold times were not
scaled. Write data into ``u_jacc3`` has 17.0 ps of hold slack at FF against
the typical 50 ps hold time, so a macro whose fast-corner hold time exceeds
about 67 ps needs hold repair on the bank write data. The figures are run
09's, on the flow's own extraction, which reads setup at SS about 4 ps worse
than sign-off.

Estimates and omissions
-----------------------

These figures rest on estimates:

* every slack, power and IR figure that involves an SRAM, because the
  macros have a typical view only (section SRAMs gives the margin);
* the three SPEF files and every corner's slack, because the kit's
  extraction rules hold one RC model;
* the static IR drop, which assumes the top's M8 straps described under
  Power and feeds the block only where they cross its M7 straps.

The views leave out the following:

* the SRAMs' layout, which the kit does not have, so their cells in
  ``nbe.gds`` are empty and LVS treats them as black boxes;
* the OCV derates of the clock-to-output arcs (section Hand-off views);
* mode ``shift`` in the timing views, which are written from the
  constraints of mode ``func``, so the shift read-back uses the functional
  arcs;
* power, which the views do not model. Sign-off read the power of the
  workload at TT (section Power);
* the scan chain order, which stands beside the final database
  (``scan_chains.txt``) and not among the views.

Release 1.1
-----------

Release 1.1 adds the saturation report: bit 126 of word 1,023 of a drain
(Rennesa-NBE specification, section Saturation report; Rennesa-NBE
interface, sections Drain and Contention). It was made as an ECO on the 1.0
layout, so the outline, the pins and their order, the power grid and the
placement of every 1.0 cell are unchanged. The figures below are from run 11 (record "Run 11: release 1.1
ECO"), which signed off both releases. The views of release 1.1 come from
run 13, a clean checkout of commit 2d01f8c that built the same final layout
and gave the same sign-off figures.

``make eco-handoff`` writes the views of 1.1 by the rules of section
Hand-off views into ``build/eco/handoff``, with the work files in
``build/eco/handoff-work``. The file set is that of 1.0, and
``MANIFEST.txt`` names the commit and run. ``make eco-lef-check`` holds the
1.1 abstract to the 1.0 abstract: the same die of 247.212 x 179.280 um, the
same 665 pins (663 signal pins, VDD and VSS) in the same order, with the
same direction, use, layers and shapes, and the same obstructions. A top
built for 1.0 therefore takes the 1.1 abstract in its place.

What changes for a top:

* ``force_data[126]`` is the output of a flop of the scatter's output
  register (``u_scatter.head_saturated``), loaded with word 1,023 of each
  drain, and no longer a tie cell. It carries the same 400 ps output budget
  as the other ``force_data`` bits. A top must not tie it off or hold it by
  case analysis. Bits 125 to 120 stay tied low.
* The register-to-output group has 132 timed end points instead of 131.
  The worst setup slack of the ``force_data`` group at SS in the sign-off
  view is +261.6 ps (1.0: +316.3 ps), and hold +104.6 ps (1.0: +103.6 ps).
* The block has 10,938 flops. The scan chains change length and parity:

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - flops
     - ``scan_out`` inverted
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,368
     - no
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 1,368
     - no
   * - 2 to 7
     - ``scan_in[k]``, ``scan_out[k]``
     - 1,367
     - yes

A shift simulation of the 1.1 final netlist passed through all eight
chains in this order (``make eco-scan-shift``, run 11). The chain order
stands beside the 1.1 final database in ``scan_chains.txt``.

* The clock tree is that of 1.0 with five more sinks on existing leaves:
  10,948 sinks, insertion 208.2 to 233.9 ps at SS with the late derate,
  skew 57.0 ps at SS, 46.3 ps at TT and 41.5 ps at FF, as in 1.0.
* Power of the workload at TT rises from 81.65 to 81.76 mW. Static IR drop
  is 0.60% on VDD and 0.46% on VSS, as in 1.0.

The ``in_valid`` shortfall of section Hand-off constraints holds for 1.1:
the ECO did not touch the parser's adder, and the 1.1 read-back at SS gives
``in_valid`` 36.7 ps more setup slack in the stand-alone view than in the
sign-off view, against 13.5 to 29.7 ps for the other port groups (1.0: 37.7
ps, against 14.8 to 28.7 ps). Keep the same 28, 17 and 11 ps in hand at SS,
TT and FF.

Release 1.2
-----------

Release 1.2 keeps the function of 1.1 and gates each SRAM clock pin with the
macro's own enable (Rennesa-NBE specification, section SRAM clock gating). It
is a new implementation through the whole flow, with the 1.0 outline, the
same pins in the same order and the SRAMs where 1.0 placed them. The figures
below are from run 16 (record "Runs 14 to 17: release 1.2, power recovery"),
and run 17, a clean checkout, built the same final layout.

``make lp-handoff-views`` writes the views of 1.2 by the rules of section
Hand-off views into ``build/lp/handoff``, with the same file set and a
manifest that names the commit and run. ``make lp-lef-check`` holds the 1.2
abstract to the 1.0 abstract: the same die, the same 665 pins in the same
order, direction, use, layers and shapes, and the same obstructions, so a top
built for 1.0 or 1.1 takes it in their place.

What does not change for a top: the function at the ports, the pins and the
outline, the port budgets, the power pins and the M7 straps, the clock port
and the single clock, the reset, and the scan ports and modes.

What changes for a top:

* Power of the workload at TT falls from 81.76 to 60.95 mW, of which the
  SRAMs' access figures give 29.50 mW and their clock pins 7.11 mW. Static IR
  drop is 0.28% on VDD and 0.31% on VSS. The figures rest on the SRAMs'
  typical-only views and are estimates. The SRAM power now follows the
  access rate, so a workload with more accesses draws more than this one.
* The SRAM clock pins are reached through a clock gate each, and arrive 235.5
  to 248.6 ps after the edge at SS with the late derate (1.0: 215.7 to 232.1
  ps). Insertion at the flops is 229.5 to 259.2 ps at SS, 173.7 to 198.2 ps
  at TT and 143.5 to 165.4 ps at FF, and the derated skew 62.7, 48.7 and 41.3
  ps, within the targets of 350 and 80 ps. The mean arrival at the registers,
  from which the port budgets count, is 222.5 ps at SS, 170.7 ps at TT and
  142.4 ps at FF in the hand-off constraints of 1.2. A top balanced to 1.1's
  clock must be balanced again.
* Hold inside the block is +10.0 ps at FF in the sign-off view (1.1: +9.9
  ps), and setup +30.4 ps at SS.
* The chains change length and parity again, because the flops are chained
  anew:

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - flops
     - ``scan_out`` inverted
   * - 3, 7
     - ``scan_in[k]``, ``scan_out[k]``
     - 1,368
     - no
   * - 0, 1, 2, 4, 5, 6
     - ``scan_in[k]``, ``scan_out[k]``
     - 1,367
     - yes

A shift simulation of the 1.2 final netlist passed through all eight chains
(``make lp-scan-shift``, run 16). In shift mode the SRAM clocks run, as in
1.1, since the gates' test enables are on ``scan_en``.

The ``in_valid`` shortfall of section Hand-off constraints holds for 1.2. The
1.2 read-back at SS gives ``in_valid`` 33.6 ps more setup slack in the
stand-alone view than in the sign-off view, against 17.7 to 32.9 ps for the
other port groups. Keep the same 28, 17 and 11 ps in hand at SS, TT and FF.

Release 1.3
-----------

Release 1.3 runs the function of 1.2 at 833 ps (1.2 GHz), with the RTL of
1.2 unchanged (Rennesa-NBE specification, section Speed grade of release
1.3). It is a new implementation through the whole flow, synthesised,
placed and repaired for 833 ps, with the 1.0 outline, the same pins in the
same order and the SRAMs where 1.0 placed them. The figures below are from
run 18 (record "Runs 18 and 19: release 1.3, 1.2 GHz").

``make fast-handoff-views`` writes the views of 1.3 by the rules of section
Hand-off views into ``build/fast/handoff``, with the same file set and a
manifest that names the commit and run. ``make fast-lef-check`` holds the
1.3 abstract to the 1.0 abstract, so a top built for an earlier release
takes it in their place.

What does not change for a top: the function at the ports and the order of
the results, every latency in cycles (the cycles from a pair list's header
to the first force word, the drain, the reset and the post-reset clear of
256 cycles), the pins and the outline, the power pins and the M7 straps, the
single clock port, the reset, and the scan ports and mode ``shift`` at 100
MHz.

What changes for a top:

* The clock ``clk`` runs at 833 ps in mode ``func``, with the same 30 ps of
  setup and 8 ps of hold uncertainty. Every latency in time is 0.833 of
  1.2's.
* The port budgets keep 1.0's split of the shorter period: ``in_data`` and
  ``in_valid`` 375 ps of input delay, ``in_ready`` 417 ps of output delay,
  ``force_data`` and ``force_valid`` 333 ps of output delay, ``force_ready``
  417 ps of input delay, ``rst_n`` 417 ps, and in mode ``func`` ``scan_in``
  and ``scan_out`` 417 ps and ``scan_en`` 167 ps. The top's own share of
  each path shrinks by the same factor.
* Power of the workload at TT is 72.97 mW, against 60.95 mW for 1.2 at 1.0
  GHz and the goal of 79 mW. The SRAMs' access figures at one access a cycle
  rise by 1.2 to 6.0, 3.6 and 1.8 mW for static IR. The figures rest on the
  SRAMs' typical-only views and are estimates.
* The mean arrival at the registers, from which the port budgets count, is
  230.1 ps at SS, 175.8 ps at TT and 146.0 ps at FF in the hand-off
  constraints of 1.3 (1.2: 222.5, 170.7 and 142.4 ps). The SRAM clock pins
  arrive 243.0 to 256.2 ps after the edge at SS with the late derate.
  Insertion at the registers is 231.9 to 260.3 ps at SS, 176.8 to 198.1 ps
  at TT and 146.1 to 165.1 ps at FF, and the derated skew 62.5, 45.8 and
  38.4 ps. A top balanced to 1.2's clock must be balanced again.
* Setup inside the block is +15.8 ps at SS and hold +10.0 ps at FF in the
  sign-off view, so a top that times the block flat should keep the margin
  of section Hierarchy.
* The chains have the lengths and parities of 1.2 (chains 3 and 7 hold
  1,368 flops and do not invert, the other six hold 1,367 and invert), but
  their order is new, so the top's test patterns must be generated again
  from the 1.3 netlist.

The ``in_valid`` shortfall of section Hand-off constraints is smaller in
1.3. The read-back at SS gives ``in_valid`` 19.6 ps more setup slack in the
stand-alone view than in the sign-off view, within the 14.7 to 20.0 ps of
the other inputs, so the margin of 28, 17 and 11 ps kept for 1.0 to 1.2 at
SS, TT and FF covers it.

Release 1.4
-----------

Release 1.4 is the 1.3 engine in a smaller outline (Rennesa-NBE
specification, section Area of release 1.4). The netlist is the 1.3
synthesis, and the layout is new, with the SRAMs placed anew and the pins
at new places along the same edges. The figures below are from run 22
(record "Runs 20 to 23: release 1.4, 85% of the 1.0 die area").

``make compact-handoff-views`` writes the views of 1.4 by the rules of
section Hand-off views into ``build/compact/handoff``, with the same file
set and a manifest that names the commit and run. ``make compact-lef-check``
holds the 1.4 abstract to the 1.0 abstract: the same 665 pins in the same
order, with the same direction, use, layers and shape sizes, each signal pin
on its 1.0 edge, the obstructions on the same layers, and an outline within
37,672 um2 with its long edge east-west.

What does not change for a top: the function at the ports and the order of
the results, the clock of 833 ps and its uncertainty, the port budgets of
1.3, every latency in cycles, the pin edges, layers and order, the single
clock port, the reset, and the scan ports and mode ``shift`` at 100 MHz.

What changes for a top:

* The die is 229.446 x 164.160 um (37,666 um2), with the core 2.16 um
  inside it.
* The pins stand at new places. Coordinates are from the lower-left corner
  of the die, and every pin is the 0.024 x 0.084 um rectangle of 1.0.

  .. list-table::
     :header-rows: 1

     * - ports
       - edge, layer
       - position (um)
     * - ``in_data[255:0]``, ``in_valid``
       - north, M5
       - x = 37.548 to 108.396
     * - ``in_ready``, ``in_data[511:256]``
       - north, M5
       - x = 121.020 to 191.916
     * - ``force_data[63:0]``, ``force_valid``
       - south, M5
       - x = 81.996 to 93.948
     * - ``force_ready``, ``force_data[127:64]``
       - south, M5
       - x = 135.564 to 147.516
     * - ``scan_in[7:0]``, ``scan_out[7:0]``
       - west, M4
       - y = 4.044 to 65.916, alternating from ``scan_in[0]``
     * - ``scan_en``, ``rst_n``, ``clk``
       - west, M4
       - y = 71.004, 73.020 and 74.988

  The force port is split between the two bank channels of the south edge,
  in the 1.0 order.
* VDD and VSS leave the block as 42 M7 straps each, 0.544 um wide at a
  pitch of 5.4 um from y = 2.151 to 162.009 um, VDD centred at x = 5.248 +
  5.4k um and VSS at x = 4.160 + 5.4k um (k = 0 to 41). With the top's M8
  straps as in section Power (VDD at y = 5.4 + 21.6k um for k = 0 to 7,
  VSS at y = 16.2 + 21.6k um for k = 0 to 6), the block is fed at 336 VDD
  and 294 VSS points.
* The block draws 73.47 mW on the workload at TT, or 1.95 mW per 1,000 um2 of its die
  (1.3: 72.97 mW, 1.65 mW per 1,000 um2). Static IR from the M7 pins is
  0.41% on VDD and 0.32% on VSS of the 1% that the block keeps. The figures rest on the SRAMs'
  typical-only views and are estimates.
* The mean arrival at the registers, from which the port budgets count, is
  222.1 ps at SS, 169.6 ps at TT and 140.7 ps at FF in the hand-off
  constraints of 1.4 (1.3: 230.1, 175.8 and 146.0 ps). The SRAM clock pins
  arrive 236.0 to 249.5 ps after the edge at SS with the late derate.
  Insertion at the registers is 223.2 to 252.9 ps at SS, 170.7 to 191.1 ps
  at TT and 141.9 to 158.7 ps at FF, and the derated skew 62.4, 44.5 and
  36.5 ps. A top balanced to 1.3's clock must be balanced again.
* Setup inside the block is +27.4 ps at SS and hold +8.7 ps at FF in the
  sign-off view, so a top that times the block flat should keep the margin
  of section Hierarchy.
* The chains have the lengths and parities of 1.2 and 1.3 (chains 3 and 7
  hold 1,368 flops and do not invert, the other six hold 1,367 and
  invert), in the order of the 1.4 placement, so the top's test patterns
  must be generated again from the 1.4 netlist.

The read-back of the stand-alone constraints at SS gives ``in_valid`` 21.3
ps more setup slack than the sign-off view, and the other inputs 17.0 to
17.3 ps, so the margin of 28, 17 and 11 ps kept for 1.0 to 1.2 at SS, TT
and FF covers it. Over every port, mode ``func`` reads back with 9.6 to
29.9 ps more slack than the sign-off view.

Release 1.5
-----------

Release 1.5 is the 1.4 block with spare cells for metal-only ECOs
(Rennesa-NBE specification, section Spare cells). The netlist of the logic,
the floorplan, the pins and the grid are those of 1.4. The figures below are
from run 24 (record "Runs 24 to 26: release 1.5, spare cells for
metal-only ECOs"); run 26, ``make signoff`` from a clean checkout of commit
141deb5, built the same final layout byte for byte and signed it off, and
its views are release 1.5's.

``make spare-handoff-views`` writes the views of 1.5 by the rules of
section Hand-off views into ``build/spare/handoff``, with the spare list
``nbe_spares.csv`` (instance, cell, kind, group, place, orientation, tie
and tied inputs), generated from the routed DEF by
``scripts/spare_inventory.py``. ``make spare-lef-check`` holds the 1.5
abstract to the 1.4 abstract: the same outline, 665 pins, places, layers
and shapes, and obstructions.

The spares are 86 groups of 17 cells, 1,462 cells and 158.0 um2, spread
over the standard-cell rows so that every logic cell has a spare of each
kind within about 20 um. Each data input is held low by a TIELOx1 of its
group, no spare output drives a net, and every spare is fixed. A metal-only
fix cuts a spare input off its tie net, joins it to the nets of the logic,
and takes the spare's output to the loads; the base layers do not change.
A spare flop keeps its clock, scan enable and scan input, so a register
made from it is clocked by the tree and stays on its chain (the chain
order in ``scan_chains.txt`` of the layout names it). Every spare is named
``spare_*``, so a frozen check of the fix names them in one pattern.

What a top sees change: nothing at the pins. Power on the water-box
workload is 73.95 mW (73.47 mW in 1.4), of which 0.13 mW in the spare flops'
clock pins and 0.41 mW more in the clock tree; leakage is 1.33 mW at TT.
Static drop is 0.33% on VDD and 0.30% on VSS with the feed points of 1.4.
The mean clock arrival at the registers is 235.7, 180.2 and 150.0 ps at SS,
TT and FF (1.4: 222.1, 169.6 and 140.7 ps), which the port budgets count
from.

Release 1.6
-----------

Release 1.6 is the routed 1.5 block with one functional change made in
metal only: bit 125 of word 1,023 of a drain reports that a packet with an
unknown opcode (0 or 6 to 15) was discarded since the previous drain or
reset, in stream order (Rennesa-NBE specification, section Discard report;
Rennesa-NBE interface, section Drain). The host reads it beside the
saturation bit 126. A set bit means that at least one header with an
unknown opcode was parsed and its payload skipped ahead of this drain,
which points to a corrupted stream or a driver fault; the forces of that
drain are still the sums of the pairs that were evaluated.

The cells, their places, the fill, the clock tree, the grid, the outline
and the pins are those of 1.5. The fix joins 20 spare cells (4 flops and 16
gates in groups 080, 061, 043 and 010) to nets that 1.5 already has, and
routes 38 nets again: 16 new nets, 9 nets of the logic that gain a load and
keep their wires, the 4 spare flops' scan nets, 8 spare tie nets and the net
of the tie that held ``force_data[125]``. The router moved one other net.

What a top sees change:

* ``force_data[125]`` is a flop output, driven through an INVx2 of the fix,
  with a clock-to-output arc in the Liberty views like every other bit of
  the port. In 1.0 to 1.5 a tie cell held it low, and the views had no arc.
* The masks that change are M1 to M5 and V1 to V4. M6, M7, V5 and V6, the
  base layers and the supply straps are those of 1.5; M5 and V4 change only
  at the port's pin (record "Runs 27 to 29: release 1.6, the discard
  report in metal only").
* The abstract equals that of 1.5 (``make metal-lef-check``): outline,
  pins, places and obstructions.
* Timing at the ports, power, drop and clock arrivals are those of 1.5
  within the figures given in the record.

Release 1.6 is commit 1da8101; run 29, ``make signoff`` from a clean
checkout of it, built the final layout of run 28 byte for byte and signed
it off, and its views are release 1.6's. ``make metal-handoff-views`` writes the views of 1.6 by the rules of
section Hand-off views into ``build/metal/handoff``, with the spare list
``nbe_spares.csv`` (used spares with their register and connections, and
the free ones) and the changed layers ``nbe_changed_layers.txt``, both
generated by the project's scripts from the routed DEFs and GDSs.

Release 1.7
-----------

Release 1.7 is a drop-in replacement for 1.6: the same function, with the
discard report of 1.6 now in the RTL, and the same abstract (outline, pins,
their places and layers, and obstructions, ``make respin-lef-check``). It is
implemented anew through the whole flow, so its cells, wires, clock tree
and grid vias are new, and so are its timing views. ``u_jacc1`` and
``u_jacc2`` trade places inside the block, which a top does not see.
The figures below are from run 32 (record "Runs 30 to 35: release 1.7,
the next base layout"); run 35, ``make signoff`` from a clean checkout of
commit d3d5f00, built the same final layout byte for byte and signed it
off, and its views are release 1.7's.

What a top sees change:

* The timing views are those of a new layout. The stand-alone constraints count the port delays from a
  mean clock arrival of 227.0 ps at SS, 174.4 ps at TT and 145.6 ps at FF
  over the 10,951 clock pins (1.6: 235.7, 180.2 and 150.0 ps), and read back
  against the 1.7 views with 11.4 to 30.0 ps more slack than the block's
  own constraints give. Setup at SS inside the block is +28.5 ps
  (1.6: +4.8 ps) and hold at FF +9.3 ps.
* Power on the workload at TT is 73.31 mW (1.6: 73.95 mW), of which 1.35
  mW is leakage, and static drop is 0.32% on VDD and 0.36% on VSS at the
  same feed points as 1.6.
* The spare cells are new: 86 groups of 18 cells and three ties (1,806
  cells), listed with their places in ``nbe_spares.csv``.

Spare clocking for the next fix. The 172 spare flops hold D, SI, SE and
CLK on their group's tie, stay off the scan chains and are dont_touch, so
that the tree builder never counted them. A fix that takes a spare flop
clears its dont_touch, cuts D and CLK from the tie, and joins CLK to the
leaf net beside it that its register needs: a gated leaf where the register
must follow a clock gate (as the 1.6 bit did), a free leaf otherwise. SE and
SI may stay on the tie, and the flop is then not scanned. The branch loads
its leaf, so every register on that leaf is timed again with the fix (about
2 ps of added delay for a 7 um branch at SS, design review B16), and the
fix's frozen list cannot keep the clock tree unchanged. Two trial fixes
were timed on the first 1.7 layout (design review B15 and B16).

``make respin-handoff-views`` writes the views of 1.7 by the rules of
section Hand-off views into ``build/respin/handoff``, with the spare list,
and reads each stand-alone constraint file back against the 1.7 views.

Release 1.7.1
-------------

Release 1.7.1 is a drop-in replacement for 1.7. Its abstract is 1.7's byte
for byte (``make fix-lef-check``), its cells, their places and the clock
tree are 1.7's, and only wires and vias on M1 to M7 change. ``force_valid``
is now low from cycle 4 of a reset (interface, section Reset), and nothing
else at the ports changes. The figures below are from run 36 (record "Runs
36 and 37: release 1.7.1, the force-port mask in metal only").

What a top sees change:

* ``force_valid`` is an AND of the output register's valid flop and the
  scatter's inverted reset copy, driven through the port's buffer, so its
  arcs in the timing views start at both flops. It has +149.6 ps of setup
  at SS against its 333 ps budget (1.7: +223.8 ps) and +75.9 ps of hold at
  FF (1.7: +68.0 ps).
* The stand-alone constraints count the port delays from the same mean
  clock arrival as 1.7 (227.0, 174.4 and 145.6 ps at SS, TT and FF) and
  read back against the 1.7.1 views with 9.2 to 30.0 ps more slack than the
  block's own constraints give. Setup inside the block, hold, power
  (73.31 mW) and static drop are 1.7's within 0.2 ps, 0.01 mW and 0.01%.
* One spare is used (``spare_076_and2_0``); ``nbe_spares.csv`` lists it as
  used and the other 1,805 as free, and ``nbe_changed_layers.txt`` gives the
  nets and masks that changed.

``make fix-handoff-views`` writes the views of 1.7.1 into
``build/fix/handoff`` by the rules of section Hand-off views.

Hierarchy
---------

The block is flat. It holds no hardened block of its own, so timing across a
hierarchy does not apply inside it, and its paths are timed whole by the
block's own sign-off. A top that times the chip flat can read ``nbe.v`` for
each copy with that corner's SPEF file under the copy's instance path.
