Rennesa-NBE integration
=======================

Rennesa-NBE is the nonbonded-force engine of a molecular-dynamics accelerator,
and the accelerator die carries 128 copies of it. Each copy is the hardened
ASAP7 block ``nbe``: one flat netlist of 62,338 cells after routing (fill and
taps aside) and nine SRAMs, on a die of 247.212 x 179.280 um, clocked at 1.0
GHz by ``clk``. Signals are routed on M2 to M7, and the supplies leave the
block as M7 straps. M8 and M9 are left to the top level. The figures in this
document come from run 06, the first routed block, unless another run is
named. Run 07 changed only the supply grid.

The whole sign-off of run 07 passed (run record "Run 07: supply grid for the
pair FIFO").

Hand-off views
--------------

``make handoff`` builds the views from the final layout database into
``build/handoff``. ``make signoff`` rebuilds the block from a clean checkout,
builds the same views, and runs the sign-off command and the project's own
checks on the final layout.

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
   * - ``nbe_func.sdc``, ``nbe_shift.sdc``
     - the block's constraints for modes ``func`` and ``shift``
     - copied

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
clock port would otherwise be counted into every arc of the model. The timing
model leaves out the constraints' OCV derates, so the top applies its own
derates to the block's arcs.

The platform's extraction rules hold a single model, so the three SPEF files
carry the same resistance and capacitance, apart from rounding in the last
digit. The corners differ in their cell libraries only.

Every file is checked to exist and to be non-empty. The abstract and the three
libraries are then read back in OpenROAD, which must find the die size of the
final DEF, the same 663 signal pins, VDD and VSS in the abstract, and every
one of the 663 ports in the cell ``nbe`` of each library. The views of run 06
passed this check.

The constraint files source a Tcl file of the sign-off command, whose
``at_mean_arrival`` places the port delays at the mean clock arrival. They
must be read where that command is installed, with ``::clock_tree_built`` set
to 1 and the parasitics loaded.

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
that from its M7 pins, and the top's M8 and M9 grid keeps 2%. Run 07 read
0.60% on VDD (4.21 mV) and 0.46% on VSS (3.21 mV) at the workload's power of
about 82 mW at TT. The figures rest on the SRAMs' typical-only power and are
estimates.

Clock
-----

``clk`` is the only clock. It enters on the west edge, a trunk of two buffers
takes it to the middle of the core, and a tree of SLVT buffers with a skew
bound of 40 ps spreads from there to every flop and to a buffer beside each
SRAM clock pin. Clock wires are on M5 to M7. The specification's targets are
at most 350 ps of insertion delay and 80 ps of skew at every corner, SRAM
clock pins included.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay, min / mean / max (ps)
     - skew (ps)
   * - SS
     - 198.2 / 210.3 / 222.8
     - 24.6
   * - TT
     - 153.5 / 162.8 / 175.3
     - 21.8
   * - FF
     - 128.4 / 137.4 / 150.1
     - 21.6

These are run 08's figures from ``make clock-report``, with extracted
parasitics, without the OCV derates, from a ``BUFx4`` driving ``clk`` to every
flop and SRAM clock pin. Sign-off read 206.4 ps of clock arrival and 23.6 ps
of skew at SS in the same run. The estimate after the tree, before routing,
was 211 to 229 ps at SS with 17.9 ps of skew (run 05, recorded in "Runs 03 to
05: clock tree and hold repair").

The timing views carry the tree's latency from an ideal edge at the port as
the minimum and maximum clock tree path. At zero input transition these are
180.2 and 213.9 ps at SS, 141.9 and 166.8 ps at TT, and 119.4 and 143.8 ps at
FF (views of run 06).

Port budgets count from the clock's mean arrival at the block's registers, not
from the clock port. The block's constraints therefore stand for a virtual
clock whose latency equals that mean arrival at each corner (210.3, 162.8 and
137.4 ps at SS, TT and FF in run 08). The integrator must balance the
insertion delay of the neighbouring engines and routers to this block's mean
arrival at each corner, or the budgets below no longer hold.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It meets a single flop at
the west edge and must be asserted for at least 8 cycles. From the fifth cycle
of reset until the post-reset clear of 256 cycles has finished, ``in_ready``
and ``force_valid`` are low. The cycles seen at the ports are given in the
Rennesa-NBE interface, section Reset.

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

Every minimum input and output delay is 0 ps. Force bits 126 to 120 are zero
by the force word's format, so those outputs are constant.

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
the final netlist passed through all eight chains (run 06 database).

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

Hierarchy
---------

The block is flat. It holds no hardened block of its own, so timing across a
hierarchy does not apply inside it, and its paths are timed whole by the
block's own sign-off. A top that times the chip flat can read ``nbe.v`` for
each copy with that corner's SPEF file under the copy's instance path.
