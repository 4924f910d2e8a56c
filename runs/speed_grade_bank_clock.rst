History read at 6.25 ns: capture rows and early bank clocks
===========================================================

A history read starts at the bank's B_CLK and ends at the bank's own row of
32 capture flops (``captured_word``), which are clocked through the bank's
capture gate. At 6.25 ns the read has no room for wire or buffers: the bank's
clock-to-data is 5.5 to 5.8 ns at the slow corner with the late derate, and
the scan flop's setup is about 0.32 ns, against 6.06 ns after uncertainty.
The partition now fixes each capture flop at its B_DOUT pin and clocks each
bank 0.35 ns ahead of its capture flops. Both changes are in the flow's
scripts; the RTL is unchanged.

Cause
-----

Release 1.4's layout timed at 6.25 ns failed the read by up to -0.591 ns on
61 endpoints. Its worst path (bank 1, bit 14) had B_CLK at 1.333 ns on the
ungated tree, 5.561 ns of access, then 0.82 ns in four buffers to a capture
flop about 300 um from its pin:

::

    1.333 ^ u_history_memory.banks[1].u_bank.u_sram/B_CLK
    6.895 ^ u_history_memory.banks[1].u_bank.u_sram/B_DOUT[14]
    7.239 ^ max_cap7293/X (sg13g2_buf_1)
    7.460 ^ max_cap5223/X (sg13g2_buf_1)
    7.589 ^ max_cap4997/X (sg13g2_buf_1)
    7.711 ^ rebuffer1039/X (sg13g2_buf_1)
   -0.591   slack (VIOLATED)

The channel regions hold the capture flops anywhere between the bank's
left edge and the channel mouth, and each flop's output goes to the
channel's select register at the mouth. With the D pin fixed at the bank
and the Q load at the mouth, every point between them costs the placer the
same wire length, so timing-driven placement drifted the flops toward the
mouth. The bank's data pins drive little, so repair then split the long
read-data wires with max-capacitance buffers.

The tree builder put the banks on the macro side of its tree. On release
1.4's layout B_CLK led the capture flops by only 0.19 ns. On the partition
built again at 6.25 ns it led them by 0.01 to 0.07 ns at global route, and
bank 1 was 0.01 ns behind its flops.

Changes
-------

**Capture rows** (floorplan). After the scan swap, each capture flop is
fixed in the first row beside its bank, centred under its B_DOUT pin. The
pins stand 17.68 um apart, and the flop is 16.8 um wide, so one row takes
them all. Bits 28 to 31, whose pins face the channel mouth, stand at the end
of the channel region, and bit 1 goes one row further out, since bit 0 is
held at the core's edge. These flops stand up to 100 um from their pins.

Expected before the run: the four buffers go (0.82 ns on the worst path),
and the read with an ideal clock moves from +0.06 ns to about +0.15 ns at
placement. With the tree's accidental lead of 0.0 to 0.2 ns, the class would
pass narrowly or fail by a few tens of picoseconds at global route.

**Early bank clocks** (clock tree stage). After the tree is built, each
bank's A_CLK and B_CLK leave their leaf for a buffer of their own
(``bank_N_clock_buffer``, sg13g2_buf_4), placed in the channel beside the
clock pins. The stage times the branch on every tree net within 600 um that
has a free load and whose arrival leaves 0.05 to 0.40 ns for the branch, and
keeps the net that gives an advance closest to 0.35 ns. Tree buffers left
without loads are removed. The stage stops if any bank's advance falls
outside 0.30 to 0.40 ns. A probe with the lower bound raised to 0.45 ns
stopped the stage at bank 0 (0.387 ns). The advance is the mean capture
flop clock latency less the bank's clock latency, both as the timer's setup
checks see them (early derate).

A_CLK moves with B_CLK. The two pins share one net in the netlist, and
splitting them would need a second branch a bank for no gain: the write
inputs keep more than 3.6 ns of setup after the advance, and their hold
gains by it.

Expected before the run: about 0.35 ns more on the read, less about 0.05 ns
of clock reconvergence credit lost with the shorter common path, so the
class at +0.3 to +0.45 ns at global route.

Results
-------

Each stage below was timed at 6.25 ns (``LAYOUT_GRADE=160``). Placement and
global route are the flow's own estimates from
``flow/subarray/bank_read_report.tcl``. Before is the unchanged flow of
commit 04b427a, built at 6.25 ns from the same netlist.

========================== =================== ===================
history read               before              after
========================== =================== ===================
placement, ideal clock     +0.061 ns, 0 miss   +0.153 ns, 0 miss
clock tree                 -0.055 ns, 2 miss   +0.453 ns, 0 miss
global route               -0.064 ns, 9 miss   +0.443 ns, 0 miss
sign-off, slow corner      -0.591 ns, 61 miss  +0.477 ns, 0 of 128
                           (release 1.4)
partition setup at global  -0.064 ns           +0.276 ns
route
cells without fill at      24,838              24,694
global route
========================== =================== ===================

The sign-off line after the change is ``signoff run signoff/subarray_160.toml
--only slack``, run on the routed layout of these scripts: setup -0.287 ns,
6 of 8,970 endpoints failing, all from pilot_block_start into the
combiner's digit registers. That path is outside this change. Hold is
+0.078 ns.

The advance at each stage, in ns:

===== ======================== ========================
bank  clock tree               global route
===== ======================== ========================
0     1.004 vs 1.390, 0.386    0.984 vs 1.333, 0.349
1     0.986 vs 1.316, 0.330    0.940 vs 1.267, 0.327
2     1.026 vs 1.386, 0.361    0.959 vs 1.329, 0.370
3     0.966 vs 1.326, 0.360    0.934 vs 1.275, 0.341
===== ======================== ========================

At global route the branches come from tree nets 216 to 519 um away, and
B_CLK's slew is 0.063 ns on the worst path. The worst read path then reads:

::

    1.111 ^ u_history_memory.banks[0].u_bank.u_sram/B_CLK
    6.673 ^ u_history_memory.banks[0].u_bank.u_sram/B_DOUT[1]
    6.673 ^ u_history_memory.banks[0].captured_word[1]$_DFF_PN0_/D
    7.572   clock network delay (propagated), capture
    0.055   clock reconvergence pessimism
    0.443   slack (MET)

Repair after the tree and at global route left every branch in place: at
global route each bank's A_CLK and B_CLK are driven by its branch buffer
alone, and no cell stands on any read-data net.

Budgets
-------

The advance takes setup from the bank's inputs and hold from the capture
flops. Both keep far more than the advance at sign-off:

============================================ ============ ============
check (sign-off, func mode)                  slow corner  fast corner
============================================ ============ ============
read, setup at the capture flops             +0.477 ns    +4.005 ns
read, hold at the capture flops              +4.517 ns    +1.598 ns
B_ADDR, B_REN, B_MEN setup at the bank       +3.521 ns    +5.090 ns
B_ADDR, B_REN, B_MEN hold at the bank        +0.418 ns    +0.089 ns
A_ADDR, A_DIN, A_MEN, A_WEN setup            +3.676 ns    +5.174 ns
A_ADDR, A_DIN, A_MEN, A_WEN hold             +0.260 ns    +0.078 ns
capture gate enable, setup                   +4.257 ns    +5.406 ns
capture gate enable, hold                    +1.091 ns    +0.375 ns
============================================ ============ ============

Useful skew of 0.35 ns is therefore bounded by the capture flops' hold at
the fast corner (1.60 ns) and by the bank inputs' setup at the slow corner
(3.52 ns), and neither limit is near. The bank's inputs gain hold from the
advance, but hold repair holds them to its 0.06 ns margin either way, so
the gain shows as fewer hold buffers, which were not counted separately.
The capture gate stays on the main tree and its enable (``read_arrival``)
is timed against the gate's own clock, so the advance does not move it.

Failing attempts
----------------

The first version of the branch step looked for tree nets within 400 um.
For bank 1 every such net arrived after 1.17 ns, against the 0.91 ns that a
0.35 ns lead needs, because the builder had hung the bank on a chain of
sg13g2_buf_1 delay stages; the stage stopped. The next version stopped at
bank 2, whose A_CLK and B_CLK the builder had put on different leaves. The
step now takes both pins off whatever nets hold them and searches 600 um.

Not run
-------

Sign-off ran the slack group, and the clocks and electrical groups (both
passed, with the branch buffers' slew and the port registers' spread
inside their limits). The 136 MHz grade was not timed on this layout, and
the other sign-off groups, gate simulation, equivalence and the scan checks
were not run. The floorplan check of the floorplan and the placed
partition passed (chains, utilization, keep-outs round the banks).

The report of the history-read class is a layout script that runs like the
flow's stages, with DATABASE, PARASITICS (placement, clock_tree or
global_routing), GUIDES for global route, and REPORT set. It is not part of
make.
