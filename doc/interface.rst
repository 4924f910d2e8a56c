Interface
=========

All signals are active high unless the name ends in ``_n``. Widths are for
LANES = 2. Timing of the streams, the strobe and the resets is given in the
specification.

rx_core ports
-------------

===================== ===== ===== ====== ========================================
port                  dir   width edge   function
===================== ===== ===== ====== ========================================
clk_core              in    1     south  core clock, 136.02 MHz
clk_fabric            in    1     south  fabric clock, 100 MHz, asynchronous
rst_core_n            in    1     south  core reset, asynchronous assertion
rst_fabric_n          in    1     south  fabric reset, asynchronous assertion
feN_valid, N = 0..3   in    1     west   beat valid; a beat with valid 0 is 0
feN_first, N = 0..3   in    1     west   beat 0 of a frame
feN_data, N = 0..3    in    32    west   lane l: I [16l+7:16l], Q [16l+15:16l+8]
dm_valid              out   1     east   one combined sample per frame
dm_data               out   32    east   I [15:0], Q [31:16]
dm_block_strobe       in    1     east   block strobe from the demodulator
dm_code_phase         in    12    east   cycle within the block at the strobe
ahb_hsel              in    1     south  AHB-Lite slave select
ahb_haddr             in    12    south  byte address
ahb_htrans            in    2     south  IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite            in    1     south  write
ahb_hsize             in    3     south  only 2 (word) is accepted
ahb_hburst            in    3     south  not used; every beat is a transfer
ahb_hprot             in    4     south  not used
ahb_hwdata            in    32    south  write data
ahb_hready            in    1     south  bus ready
ahb_hreadyout         out   1     south  slave ready
ahb_hresp             out   1     south  0 OKAY, 1 ERROR
ahb_hrdata            out   32    south  read data
scan_en               in    1     south  scan shift enable
scan_mode             in    1     south  scan mode, bypasses reset synchronizers
scan_in               in    46    south  chains 0-39 partitions, 40-44 top core,
                                         45 top fabric
scan_out              out   46    south  as scan_in
===================== ===== ===== ====== ========================================

fe_data, fe_valid, fe_first, dm_block_strobe and dm_code_phase are read only
while the core is out of reset. ahb_hrdata changes only when a transfer
completes, and is 0 from a fabric reset until the first transfer completes.
Its value after a write or an ERROR is free.
dm_data is 0 from a core reset until the first dm_valid.

subarray ports
--------------

All pins stand on the edge that faces the top's strip.

================== ===== ===== ==============================================
port               dir   width function
================== ===== ===== ==============================================
clk_core           in    1     core clock
rst_n              in    1     core reset, released by the top
fe_valid           in    1     beat valid
fe_first           in    1     beat 0 flag, only checked
fe_data            in    32    two lanes of 8-bit I and Q
ps_valid           out   1     partial sum valid, once a frame
ps_data            out   42    I [20:0], Q [41:21]
pilot_chip         in    1     chip of the current frame, 1 means -1
pilot_block_start  in    1     beat 0 of the first frame of a block
pilot_beat         in    3     beat index of the beat at the pins
cfg_sel            in    1     register access, one cycle
cfg_write          in    1     write
cfg_addr           in    6     word address
cfg_wdata          in    32    write data
cfg_rdata          out   32    read data, from the second cycle after cfg_sel
scan_en            in    1     scan shift enable
scan_mode          in    1     scan mode
scan_in            in    10    chain inputs
scan_out           out   10    chain outputs
================== ===== ===== ==============================================

Top registers
-------------

Byte addresses on the AHB-Lite port. Every register is 32 bits; unused bits
read 0.

====== ============ ==== ======== ===============================================
offset name         type reset    contents
====== ============ ==== ======== ===============================================
0x000  ID           RO   52580102 core identifier: 0x5258 in [31:16],
                                  revision in [15:8], LANES in [7:0]
0x004  CONTROL      RW   6        [2:0] out_shift, the scaling and rounding
                                  of the final sum
0x008  ALIGN        RW   0        shadow settings: a0 [2:0], a1 [6:4],
                                  a2 [10:8], a3 [14:12], in frames
0x00C  ALIGN_ACTIVE RO   0        settings in force, same layout
0x010  STATUS       RO   0        [0] locked, [1] move scheduled: set by
                                  the strobe that schedules a move, cleared
                                  at the start of the moved block, in the
                                  cycle in which MOVES counts
0x014  MOVES        RO   0        [15:0] moved blocks since lock, wraps
0x018  LAST_DIFF    RO   0        [12:0] diff of the last evaluated strobe,
                                  signed cycles
0x01C  BLOCKS       RO   0        [15:0] reference blocks started since lock
0x100  PART0        --   --       partition 0 registers, 0x100 to 0x1FC
0x200  PART1        --   --       partition 1 registers
0x300  PART2        --   --       partition 2 registers
0x400  PART3        --   --       partition 3 registers
====== ============ ==== ======== ===============================================

A partition word at ``0x100 * (p + 1) + 4 * a`` is cfg word a of partition p.

The revision field of ID is 1 in release 1.3, whose combined samples are
rounded, in releases 1.4 to 1.7, which change no function, and in release
1.8, whose two changed rules are given in the specification. It is 0 in
release 1.2, which reads 0x52580002. From release 1.7 the field comes from
eight tie cells, so a metal-only release can change it (integration
notes). The frame that a
CONTROL write reaches is given in the specification.

Partition registers
-------------------

Word addresses on the cfg bus.

====== ============ ===== ======= ================================================
word   name         type  reset   contents
====== ============ ===== ======= ================================================
0-7    WEIGHT0-7    RO    note    active weights: word k holds element 2k in
                                  [15:0] and element 2k+1 in [31:16], each as
                                  I [7:0] and Q [15:8]; at reset WEIGHT0 = 127
                                  and the others 0
8      UPDATES      RO    0       [15:0] completed weight write-backs, wraps
9      LAST_WRITE   RO    0       [12:0] block phase of the last shadow write
10     STATUS       RW1C  0       [0] fe_first_error, sticky, write 1 to clear;
                                  [1] started, read only
11     WRITTEN      RO    0       [15:0] blocks written to history, wraps
12     DROPPED      RO    0       [15:0] blocks dropped, wraps
====== ============ ===== ======= ================================================

Other words read 0 and ignore writes.

Each counter and status field of both tables takes its new value within 16
core cycles after its event. WRITTEN and DROPPED count two cycles after the
block start that ends the block.
