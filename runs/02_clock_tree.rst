Runs 03 to 05: clock tree and hold repair
=========================================

The clock enters on the west edge at mid-height. Two SLVT ``BUFx16f``
buffers form the trunk, one beside the pin and one at the middle of the core,
and the tree is built behind the second with a skew bound of 40 ps
(``flow/clock_trunk.tcl``). After the tree the functional constraints are
read again, so that the port budgets follow the tree, and setup and hold are
repaired at SS and FF with 10 ps of hold margin (``flow/clock_finish.tcl``).
Clock nets are routed on M5 to M7 and estimated on M5.

Run 03 took the SRAM clock pins off the net before the tree and hung each on
the nearest ungated leaf net of the register tree afterwards. Few ungated
flops lie near the north corners, so the coordinate SRAMs were wired 84 and
99 um from their leaf drivers and clocked late. Hold repair then had to delay
every SRAM data input:

.. code-block:: text

   Clock: u_coord0.u_macro/clk on clknet_leaf_62_clk_trunk_1, 83.8 um from its driver
   Clock: u_coord1.u_macro/clk on clknet_leaf_51_clk_trunk_1, 99.4 um from its driver
   [INFO RSZ-0046] Found 3004 endpoints with hold violations.
           0 |       0 |       0 |  +0.0% | -110.525 | -73200.391 | u_coord1.u_macro/wd_in[249]
   [INFO RSZ-0032] Inserted 9467 hold buffers.

Run 04 gives each SRAM a ``BUFx12f`` beside its clock pin instead, before the
tree is built. The buffer input is an ordinary sink, which the builder
balances against the flops, and the buffer is kept out of the tree's own
rework. The SRAM clock pins then arrive within the register spread, and the
hold buffers halved. The first such run used a ``BUFx4``, whose edge at the
FIFO's two clock pins was 81 ps at TT, over the 60 ps that sign-off allows.

Run 05 builds the tree from SLVT buffers only. Insertion delay at SS fell
from 316 to 229 ps, which leaves room for routing under the specification's
350 ps, for about 600 more SLVT cells (10.4% of cells are SLVT).

.. list-table::
   :header-rows: 1

   * - figure, after the tree and repair
     - run 03
     - run 04
     - run 05
   * - SRAM clocks
     - nearest leaf net
     - own buffer
     - own buffer
   * - tree buffers
     - LVT and RVT
     - LVT and RVT
     - SLVT
   * - insertion at SS, estimated (ps)
     - 282 to 307
     - 297 to 316
     - 211 to 229
   * - skew at SS (ps)
     - 25.6
     - 19.0
     - 17.9
   * - hold endpoints before repair
     - 3,004
     - 2,402
     - 1,895
   * - hold buffers
     - 9,467
     - 4,767
     - 2,803
   * - setup WNS after repair (ps)
     - +18.2
     - not recorded
     - +18.9
   * - hold WNS after repair (ps)
     - +10.0
     - not recorded
     - +10.0

Run 05 went on to routing and sign-off (run 06). Insertion and skew were
measured with ``make clock-report-cts`` on estimated wires, without the OCV
derates, from the clock port to every flop and SRAM clock pin. The report was
seen to fail with limits of 200 and 10 ps and with a missing SPEF file
(``make clock-report-fault``).
