History bank map
================

Each partition keeps 64*slots of 16 elements in 32-bit words (I in [15:0], Q
in [31:16]). ``slot`` counts the blocks written before, modulo 64, and ``e``
is the element. The reference model keeps the plan of two 512x32 macros. The
design has four ``RM_IHPSG13_2P_256x32_c2_bm_bist``, written on port A.

====== ============ ======================================== =============
map    bank         row                                      macros
====== ============ ======================================== =============
plan   ``e[0]``     ``{slot[5:0], e[3:1]}`` = 8*slot + e/2   2 x 512x32
design ``e[1:0]``   ``{slot[5:0], e[3:2]}`` = 4*slot + e/4   4 x 256x32
====== ============ ======================================== =============

Divisions are integer. Banks 0 and 2 share pin channel A, 1 and 3 channel B.

======= ==== =========== ========= ===========
element bank row         plan bank plan row
======= ==== =========== ========= ===========
0       0    4*slot      0         8*slot
1       1    4*slot      1         8*slot
2       2    4*slot      0         8*slot + 1
3       3    4*slot      1         8*slot + 1
4       0    4*slot + 1  0         8*slot + 2
5       1    4*slot + 1  1         8*slot + 2
6       2    4*slot + 1  0         8*slot + 3
7       3    4*slot + 1  1         8*slot + 3
8       0    4*slot + 2  0         8*slot + 4
9       1    4*slot + 2  1         8*slot + 4
10      2    4*slot + 2  0         8*slot + 5
11      3    4*slot + 2  1         8*slot + 5
12      0    4*slot + 3  0         8*slot + 6
13      1    4*slot + 3  1         8*slot + 6
14      2    4*slot + 3  0         8*slot + 7
15      3    4*slot + 3  1         8*slot + 7
======= ==== =========== ========= ===========

Writes. The block that ends at a block start is written in the first frame
of the next block. Beat k writes elements 2k (lane 0, channel A) and 2k + 1
(lane 1, channel B), so every written block puts four words into each bank,
at rows 4*slot to 4*slot + 3.

Reads. A pass starts at block phase 64 and reads one word a cycle in turns of
16 cycles, element e in cycle e of its turn, so each turn takes banks 0, 1,
2, 3 four times over and alternates channel A and B. With n the newest slot
and W the window, the turns read these slots, modulo 64:

#. projection of n
#. for k = 1 to W - 1, projection of n - k, then accumulation of n - k + 1
#. a turn without reads, then accumulation of n - W + 1
#. the combined pilot, on n

A pass thus reads 4*(2W + 1) words from each bank. Read enable and row are
registered, the macro reads at the next edge, the word is captured at the
bank's pins, registered by the channel select and passed by the mouth
select, and reaches the tracker's operand register four cycles after the
tracker asked for it.

Trace blocks. Every write and every pass touch all four banks, so the banks
share one list. It was found by running the reference model with its history
memory logging each access under the rebanked map, and agrees with the
scenario of the trace test description.

================== =========== =================== ========== ==========
run                partition   blocks              W = 64     slot 0 again
================== =========== =================== ========== ==========
top trace          0           1 to 76             64 on      65
top trace          1, 2, 3     2 to 76             65 on      66
partition, epoch 0 one         1 to 3
partition, epoch 1 one         1 to 79, not 41     65 on      66
================== =========== =================== ========== ==========

Row bit 7 (``slot[5]``) is first set in block 33 of partition 0. In epoch 1
block 40 is dropped, so block 41 neither writes nor reads.
