Cells by class
==============

The cells of each level were sorted by class with ``make cell-classes``
(``flow/checks/cell_classes.py``), from the synthesized netlist and the routed
DEF of the closure_eco layouts of commit f12bcb5. Their hashes are those that
the closure_eco sign-off runs recorded (``final.def`` 74d186e6... for the
partition and 3ca539a9... for the top). A cell's class is decided by its
master and its name prefix. Flops, clock gates, memories, partitions, tie
cells, antenna diodes and fill cells are known by their master, and the
buffers added by the flow by the prefixes that the tree builder and repair give
them. A delay cell (``sg13g2_dlygate*``) counts as a hold buffer whatever its
name, since hold repair also swaps port and repair buffers for delay cells.
Logic is every other cell whose name is in the synthesized netlist. The total
leaves out memories, partitions and fill, as the README does.

Partition
---------

======================================= =========== ========== ====== ==========
class                                   synthesized area (um2) placed area (um2)
======================================= =========== ========== ====== ==========
logic                                        15,275    152,303 14,345    145,292
flops                                         4,340    212,713  4,340    275,763
clock gates                                      77      2,375     77      2,375
memories                                          4    385,067      4    385,067
clock tree buffers and inverters                  0          0    953     16,640
repair buffers                                    0          0  3,975     32,146
logic restructured by repair                      0          0     57        543
hold buffers                                      0          0    412      4,409
antenna diodes                                    0          0      0          0
tie cells                                         2         15  1,018      7,388
fill, decap and tap cells                         0          0 30,474    295,248
cells, without macros and fill               19,694    367,405 25,177    484,555
======================================= =========== ========== ====== ==========

::

    subarray: 930 synthesized cells removed, 4,892 kept with another master

The partition grows by 5,483 cells. The flow adds 6,413: 3,975 repair
buffers, 1,016 tie cells, 953 clock tree buffers, 412 hold buffers and 57
gates that repair restructured. It removes 930 synthesized cells, most of
them buffers and inverters (380 ``inv_1``, 285 ``buf_2``, 104 ``buf_1``, 74
``inv_2``) whose nets repair buffered again. Most of the repair buffers come
from the kit's fanout limit of 8 (``default_max_fanout`` in the Liberty), which
binds every net with more loads. The floorplan netlist has 129 such nets
outside the clock trees, and trees of fanout 8 on them take about 1,750
buffers, of which ``scan_en`` (4,417 loads) and ``rst_n`` (4,340 loads) alone
take about 1,260. The timing-driven placement keeps the buffers of its own
repair. Of the 3,427 ``rebuffer*`` cells in the routed partition, 2,842 were
already in the placed netlist:

::

    [INFO GPL-1013] Total timing-driven delta area: 22358.85 (+5.20%)
    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 1016, moved 0, removed 227 buffers behind them.

The tie cells are one for each tied input of the four banks (the bit masks,
the BIST inputs and the unused write data of port B, 254 pins a bank), which
repair after placement gives a tie cell of its own, next to the pin. In area the
scan swap weighs most. The same 4,340 flops take 63,050 um2 more as scan flops,
against 32,146 um2 of repair buffers, 16,640 um2 of clock tree and 7,388 um2 of
tie cells, and the standard-cell area grows from 367,405 to 484,555 um2
(+32%).

Top
---

======================================= =========== ========== ====== ==========
class                                   synthesized area (um2) placed area (um2)
======================================= =========== ========== ====== ==========
logic                                         3,182     30,509  3,084     30,351
flops                                         1,956     95,844  1,956    124,306
clock gates                                      17        524     17        524
partitions                                        4  4,928,622      4  4,928,622
clock tree buffers and inverters                  0          0    419      8,127
repair buffers                                    0          0  1,675     14,905
logic restructured by repair                      0          0      2         22
hold buffers                                      0          0  1,012      9,028
antenna diodes                                    0          0    871      4,741
tie cells                                         2         15      2         15
fill, decap and tap cells                         0          0 50,530    670,256
cells, without macros and fill                5,157    126,892  9,038    192,020
======================================= =========== ========== ====== ==========

::

    rx_core: 98 synthesized cells removed, 2,210 kept with another master

The top's own cells grow from 5,157 to 9,038. Beside the repair buffers and
the tree, it holds 1,012 hold buffers, from its hold margin of 0.16 ns, and 871
antenna diodes: 793 beside the partitions' inputs and the gates that the
partitions drive (``partition_antenna_*``) and 78 from antenna repair.

All levels
----------

Four copies of the partition and the top's own cells, without memories,
partitions and fill:

================== =========== ========== ======= ==========
level              synthesized area (um2) placed  area (um2)
================== =========== ========== ======= ==========
subarray, 4 copies      78,776  1,469,620 100,708  1,938,222
rx_core, own cells       5,157    126,892   9,038    192,020
core                    83,933  1,596,512 109,746  2,130,242
================== =========== ========== ======= ==========

Not checked
-----------

The counts are of one build. The buffer estimate for the fanout limit counts
full trees of fanout 8 on the nets of the floorplan netlist, and the repair
buffers were not traced net by net in the routed layout.
