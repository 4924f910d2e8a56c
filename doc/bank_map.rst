History bank map
================

Each partition keeps 64 blocks of 16 elements, 1,024 words of 32 bits
(16-bit I in bits [15:0], 16-bit Q in bits [31:16]). The words are spread over
four 256x32 two-port macros (``RM_IHPSG13_2P_256x32_c2_bm_bist``). Port A
writes and port B reads. A_DLY and B_DLY are tied to 1, the BIST inputs are
inactive and the bit mask enables all 32 bits.

Map
---

======= ============================ ==============================
field   original plan, 2 x 512x32    rebanked, 4 x 256x32
======= ============================ ==============================
bank    element[0]                   element[1:0]
row     {slot[5:0], element[3:1]}    {slot[5:0], element[3:2]}
======= ============================ ==============================

``slot`` is the count of written blocks modulo 64.

============ ========= ================ ==============
element      bank      pin channel      instance
============ ========= ================ ==============
0, 4, 8, 12  0         A                bank 0
1, 5, 9, 13  1         B                bank 1
2, 6, 10, 14 2         A                bank 2
3, 7, 11, 15 3         B                bank 3
============ ========= ================ ==============

Writes
------

The block that ends at a block start is written during the first frame of the
next block. Beat k of that frame finishes elements 2k and 2k + 1, which lie in
banks 2k mod 4 and 2k + 1 mod 4, one in channel A and one in channel B. Each
channel therefore carries one write word a cycle, and every written block
writes four words into each bank, at rows ``{slot, 0}`` to ``{slot, 3}``.

Reads
-----

The tracker reads one word a cycle. The address is registered, the macro
reads on the next edge, and the word is captured by the register row at that
bank's pins one edge later. In the following cycle a select inside each
channel picks one of its two banks and a select at the channel mouths picks
the channel, feeding the tracker's operand register. The tracker sees the
same timing as with the original 512x32 macros.

Floorplan
---------

The four macros form a column of horizontal strips on the outer side of the
partition. Banks 0 and 2 face each other across channel A and banks 1 and 3
across channel B, the two pairs back to back. Each channel is 80 um wide and
holds its capture registers, selects and write drivers. The floorplan
description gives the coordinates.
