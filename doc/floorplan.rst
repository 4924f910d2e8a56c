Floorplan
=========

The core is laid out in two levels. The partition ``subarray`` is hardened
once and placed four times in the top ``rx_core``. Both floorplans follow the
data flow: the partition's history memory forms a column along its outer edge
with the logic that reads it between the column and the top, and the top's own
logic runs in a horizontal strip between the two rows of partitions, which is
the only place where the top can route east to west.

All figures are in micrometres. The standard-cell site is 0.48 x 3.78 um. The
die margin around each core is 7.68 um (16 sites) at the sides and 7.56 um
(two rows) at the bottom and top.

Partition
---------

Macro column
~~~~~~~~~~~~

The four history banks are ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 x
136.97 um each. Their signal pins lie on one long edge, the south edge in R0,
on Metal2. Their supply pins run upright on Metal4: ``VSS!`` over the full
height, ``VDD!`` over the 47 um next to the pin edge and ``VDDARRAY!`` over the
84 um beyond it. The macros block Metal1 to Metal4.

The banks stand as horizontal strips in a column on the west side of the
partition, flush with the core's west edge. Banks 0 and 2 face each other
across pin channel A, banks 1 and 3 across pin channel B, and the two pairs
stand back to back. The two words that one beat writes lie in banks of
different channels (bank ``element[1:0]``), so each channel carries one write
bus. The banks are found by their master and told apart by their instance path
(``u_history_memory.banks[b].u_bank.u_sram``).

====== =========== ============ =============================================
bank   orientation y (um)       faces
====== =========== ============ =============================================
3      MX          7.56         channel B, pins to the north
1      R0          224.53       channel B, pins to the south
2      MX          371.50       channel A, pins to the north
0      R0          588.47       channel A, pins to the south
====== =========== ============ =============================================

Each pin channel is 80 um between the facing pin edges, and each macro has a
halo of 5 um in which no row stands. The back-to-back gap is two halos, 10 um,
so it holds no cells. The column is therefore

  4 x 136.97 + 2 x 80 + 2 x 5 = 717.88 um

high and 702.83 um wide, and its right edge, the channel mouths, lies at
x = 710.51 um.

Each channel holds its two banks' capture registers, the write registers of
its lane, its read-row register and the two-way select. These registers and
the two banks are members of an inclusive region over their channel, and the
select's output registers (``channels[c]``) of a region at the mouth, 64 um to
either side of the column's edge. The mouth was 60 um wide on each side up
to release 1.5. With the 0.8 ns slew limit of release 1.6, repair buffered
the bank write data and rows that start in the mouth, and one mouth rose
from 84 to 143 buffers, which left detailed placement 54 sites short. The
placer does not see that a wire cannot
cross a bank below Metal5, and without these regions it put registers of one
channel into the other and the tracker into channel A, which overflowed the
channels' global routes. The final select between the two channels then lies
in the standard-cell column between the mouths, next to the tracker.

Core size
~~~~~~~~~

Starting utilization is the standard-cell area of the scan-inserted netlist
over the core area less the macro footprints. The floorplan script
takes the cell area from the netlist with every flop counted as its scan twin,
so the figure holds before the swap.

The core was sized at 53% in release 1.2, and release 1.4 keeps that core
fixed at 227 rows and 2,907 sites, so that the pins, channels and the top's
strip stay where they are. Starting utilization then follows the cell area
and must stay within 53% +/- 1%, which allows 422,363 to 438,607 um2 of
scan-inserted cells in the free area of 812,236 um2. The floorplan prints
the figure and the layout check holds it. Rounding the area up to whole
sites, as release 1.2 did, moved the die by a site for about 100 um2 of
cells: 2,908 sites exceed the die goal of 1,232,200 um2, and 2,906 sites
change the top's outline.

The rows and the width were derived in release 1.2 as follows. Their split
is set by the top: with the strip of 42 rows and the plain channel of 29.76 um
(see Top, Outline), 227 rows make the top 0.670 high for its width, the
nearest to 3:2 (226 rows give 0.664, 228 give 0.675). The rows must hold the
macro column, one halo and a band of at least 100 um above the column for the
pin-edge logic (the correlators and the combiner's pin registers), and at 227
rows the band is 135.18 um:

  227 x 3.78 = 858.06 um >= 717.88 + 5 + 100 = 822.88 um

================================= ==================
quantity                          value
================================= ==================
scan-inserted cell area           430,401 um2
free area at 53%                  812,077 um2
macro footprints, 4 x 96,267      385,067 um2
core area                         1,197,144 um2
core width, 1,197,144 / 858.06    1,395.2 um, 2,907 sites = 1,395.36 um
core                              1,395.36 x 858.06 um
die                               1,410.72 x 873.18 um
die area                          1,231,812 um2 (goal 1,232,200)
================================= ==================

The standard-cell column east of the macros is 1,395.36 - 702.83 - 5 =
687.53 um wide and holds the tracker next to the two channel mouths, the
combiner, the correlators and the register bus toward the pin edge. Release
1.1's partition, 218 rows by 3,027 sites (1,468.32 x 839.16 um die), had the
same utilization and a band of 100 um.

.. figure:: figures/subarray_placement.png
   :width: 100%

   The placed partition, with the macro column on the west, the pin
   channels and their mouths shaded, the 30 spare modules in green and the
   pins on the north edge (release 1.8 record run, run 31 of the
   make_signoff record, commit d9b1085, whose layouts the release run
   rebuilt).

.. figure:: figures/subarray_routed.png
   :width: 100%

   The routed partition, signal wires over a faint supply grid (same run).

Pins
~~~~

Every signal pin stands on the north edge, which faces the top's strip, on
Metal4 at a pitch of 3.36 um (7 sites) over the standard-cell column. The
groups run from the outer end (over the macro column's east end) to the inner
end (over the plain channel of the top), with 12.96 um (27 sites) from the
last pin of a group to the first of the next. The clock and reset stand at
the inner end, nearest the top's clock root, which stands at the south edge
of the strip above the plain channel, and the partial sums next to them,
toward the top's capture registers at the strip's east end. In the two
partitions of the east column, which are mirrored, the inner end also faces
the plain channel.

The 178 pins span 177 x 3.36 + 5 x 9.60 = 642.72 um. The north edge over the
standard-cell column is 687.53 um long, so the first pin stands 20 um in from
the column's halo and 24.81 um are left at the inner end. The pitch is fixed:
the end allowances give way down to 8 um each, and a core narrower than
702.83 + 5 + 642.72 + 16 = 1,366.55 um stops the floorplan rather than close
the pitch. The order of the pins
is given in `Pin orders`_.

Power grid
~~~~~~~~~~

================ ========= ========================================================
layer            direction straps
================ ========= ========================================================
Metal1           across    rails on every row, 0.44 um
Metal5           across    over the banks only, 2 um wide, VDD and VSS 2 um apart,
                           a pair every 30 um from 10 um above each bank's edge
TopMetal1        upright   4 um wide, VDD and VSS 4 um apart, a pair every 75 um;
                           the partition's supply pins
================ ========= ========================================================

The rails reach TopMetal1 through via stacks, because Metal5 runs parallel to
them. Over each bank the Metal5 straps cross the Metal4 supply pins: from
10 um at a pitch of 30 um, every VDD strap lands on ``VDD!`` or ``VDDARRAY!`` in
either orientation and none ends on the 6 um gap between them. The pin channels
carry no Metal5 straps, so they keep Metal5 for signals. Signals route on
Metal2 to Metal5.

Clock tree
~~~~~~~~~~

From release 1.5 the history read closes at 6.25 ns (design review, SG-2).
The floorplan fixes each bank's 32 capture flops in the first row beside the
bank, each centred under its B_DOUT pin (bits 28 to 31 at the end of the
channel region, bit 1 a row further out), so no wire or buffer stands
between a bank and its capture flops. After the tree is built, each bank's
A_CLK and B_CLK leave their leaf for a buf_4 of their own in the channel,
driven from the tree net within 900 um whose arrival gives an advance closest
to 0.35 ns over the bank's capture flops. The stage stops if any bank's
advance falls outside 0.30 to 0.40 ns. The advance is bounded by the capture
flops' hold at the fast corner and by the setup of the bank's address, read
and bank enables at the slow corner; both keep more than 1.5 ns after it
(speed grade record). The capture gates stay on the main tree.

Top
---

Outline
~~~~~~~

Two columns of partitions and the plain channel between them set the width.
The strip between the two rows of partitions is sized from what it carries,
the top's cells and the east-west wires, and the partition's rows are chosen
so that the outline comes out at 3:2 (see Partition, Core size).

The cells need 40 rows. At the floorplan the top holds 155,284 um2 of cells,
every flop counted as its scan twin, and the flow adds about a fifth (release
1.1: 184,085 um2 placed and routed). Cells may stand in the strip's rows
outside the partitions' halos of 5 um, which take two rows at each edge, at
full density except in a band of 6 um under each of the 80 TopMetal1 supply
straps, where they are held to 30% (Power grid). A row of the strip then
holds 2,851.20 x 3.78 x (1 - 0.7 x 480 / 2,851.20) = 9,510 um2. At a
starting utilization of 45% of that area, which ends near 54% after the
flow, close to the partition's own starting figure, the cells need 345,076
um2, or 36.3 full rows, and with the four halo rows 40 rows.

The wires need 42 rows. Over a partition the top routes only upright on
TopMetal1, so every east-west wire runs in the strip, and the narrowest
section is at the plain channel, where the wires between the west and east
halves cross:

====================================================== =======
east-west wires at the plain channel                   count
====================================================== =======
fe2 and fe3 streams                                    68
partial sums of partitions 0 and 1                     86
register bus to partitions 0 and 1, read data back     105
pilot codes of partitions 0 and 1                      10
timebase, from the dm or the fe0 side                  2 to 13
core clock and reset                                   2
scan enable, scan mode and the top's chain links       6 to 8
total                                                  279 to 292, taken as 285
====================================================== =======

Only Metal3 and Metal5 run east-west among the signal layers, each with a
track every 0.42 um, 9 a row. Every TopMetal1 strap reaches the rails of its
own net through via stacks whose pads on Metal3 (0.2 um) and Metal5
(0.62 um) block the two tracks next to the rail on both layers. The VDD and
VSS straps of a pair together land on every rail, so a wire that runs the
strip's length has 7 tracks a row on each layer. The router holds back 20% of Metal3
and 15% of Metal5, which leaves 5.6 + 5.95 = 11.55 usable tracks a row.
Through wires may take at most 60% of them, and the rest is left to the top's
own wires across the same section (about 80 to 140 nets in release 1.1's
global route, beside 252 through nets):

  285 / (0.6 x 11.55) = 41.1, so 42 rows = 158.76 um

============================================== ===========================
quantity                                       value
============================================== ===========================
partition die                                  1,410.72 x 873.18 um
plain channel, 62 sites                        29.76 um
core width, 2 x 1,410.72 + 29.76               2,851.20 um
die width, with two margins of 7.68            2,866.56 um
strip, 42 rows                                 158.76 um
core height, 2 x 873.18 + 158.76               1,905.12 um (504 rows)
die height                                     1,920.24 um
height over width                              0.670
die area                                       5,504,483 um2
starting utilization of the strip and channel  30.8%
============================================== ===========================

The die area is 4,483 um2 (0.08%) over the target of 5,500,000 um2, which a
41-row strip would meet. That strip overflowed at the plain channel's section
in global routing and was not taken (run record of the outline). Release
1.1's top was 2,981.76 x 1,988.28 um (5,928,574 um2) with a strip of 294.84 um
and 16.8% starting utilization.

The partitions' pin edges face the strip, and their macro columns lie along
the die's west and east edges.

========== ============ =========== ===================================
partition  position     orientation pin edge
========== ============ =========== ===================================
0          south-west   R0          north
1          north-west   MX          south
2          south-east   MY          north
3          north-east   R180        south
========== ============ =========== ===================================

.. figure:: figures/rx_core_placement.png
   :width: 100%

   The placed top: the strip's cells between the two rows of partitions and
   the plain channel between the columns, the 16 spare modules in green
   (the two in the strip's lower rows on clk_fabric), with the scan and
   AHB-Lite pins on the south edge (release 1.8 record run, run 31 of the
   make_signoff record, commit d9b1085, whose layouts the release run
   rebuilt).

.. figure:: figures/rx_core_routed.png
   :width: 100%

   The routed top, signal wires over a faint supply grid: the strip mostly
   on Metal3 and Metal5, and the scan and AHB-Lite wires crossing
   partitions 0 and 2 on TopMetal1 (same run).

Over a partition the top can route only upright, on TopMetal1 between the
partition's straps, so every east-west signal of the top runs in the strip.
The partition's abstract leaves gaps between its grown shapes, so the top's
floorplan closes Metal1 to Metal5 over each partition with obstructions, all
but a 3 um ring at its edge that keeps the pins open. Without them the router
ran about 114 mm of the top's scan and AHB-Lite wires through the gaps on
Metal3 to Metal5 over partitions 0 and 2, beside the partition's own nets.
The strip and the plain channel hold 30.8% starting utilization.

Pins
~~~~

The front-end streams enter on the west edge and the demodulator pins leave
on the east edge, both on Metal3 within the strip, with fe0 to fe3 from south
to north. From release 1.5 each of the 68 fe nets of partitions 2 and 3,
which cross about 1.7 mm of the strip, has two buf_4 repeaters at a third and
two thirds of the way from its port to its pin, in the strip's 13 rows
beside its partition (three columns of repeaters at each place), and a
routing rule of twice the spacing on Metal3 and Metal5, the strip's
horizontal layers. Later repairs leave these nets and repeaters alone. The
partitions' input registers take the fe pins with no logic before them. The clocks and resets come up the plain channel on Metal4. The scan
pins and the AHB-Lite port stand on the south edge on TopMetal1, between the
supply straps of the partition above them: ``scan_en``, ``scan_mode`` and the
chains of partitions 0 and 1 below partition 0, and the chains of partitions 2
and 3, the top's own chains and the AHB-Lite port below partition 2. The
order of the pins is given in `Pin orders`_.

Power grid
~~~~~~~~~~

TopMetal2 straps cross the whole die, 5 um wide with VDD and VSS 5 um apart
and a pair every 60 um. Where they cross a partition's TopMetal1 supply pins
they are joined to them; there the partitions' straps are the only TopMetal1
supply. In the strip and the plain channel the top has its own TopMetal1
straps at the partitions' pitch and Metal1 rails. Signals route on Metal2 to
TopMetal1.

Pin orders
----------

The tables below are written by ``make pin-orders`` from the floorplan DEF
of each level, and ``doc/pins/subarray_pins.csv`` and
``doc/pins/rx_core_pins.csv`` hold the same pins one a line. A position is
the pin's centre in micrometres along its edge, counted from the die's
south-west corner, in the level's own orientation. A bus takes one row, and
its order gives the place of each bit within its group, counted from the
lowest position. Routing moves no pin, so the routed layouts have the same
positions. The supply pins are not listed, because they are the straps of
each level's grid (TopMetal1 in the partition, TopMetal2 in the top).

The partition, whose pins all stand on the north edge:

.. include:: pins/subarray_pins.rst

The top:

.. include:: pins/rx_core_pins.rst

Scan
----

The RTL has no scan flops. After the floorplan every ``sg13g2_dfrbp*`` flop is
replaced by its ``sg13g2_sdfrbp*`` twin, with its scan enable on ``scan_en``.
After a first global placement the chains are stitched by location: the die is
cut into slabs at the middle of every macro, so that no chain hops between two
gaps of the macro column, the flops are walked through the slabs in turn, and
the walk is cut into equal chains. Within each 40 um stretch of a slab the
flops behind one clock gate follow each other, because a link between two
gated branches of the tree needs hold buffers for the skew between them. No
chain ends on a synchronizer's first stage, and every chain holds flops of
one clock domain. Repair then builds the
buffer tree of ``scan_en``.

======== ============================================ ===================
level    chains                                       flops per chain
======== ============================================ ===================
subarray 10, one for each ``scan_in`` pin             446 to 447
rx_core  chains 0 to 39 pass through the partitions;  386, and 105
         40 to 44 on ``clk_core``, 45 on
         ``clk_fabric``
======== ============================================ ===================

The flow takes the number of chains from the scan pins of the netlist and of
the partition's abstract. The counts include the spare flops, which are
stitched with the rest.

Spare modules
-------------

From release 1.7 both levels carry spare modules of 17 cells (nine gates,
a clock gate, four scan flops and three ties) in three rows about 38 um
wide, fixed on a grid that ``flow/common/spare_plan.py`` derives from the
floorplan so that every point of each standard-cell area, and so every
register, lies within 200 um (Manhattan) of a module's centre. A module
stands between two TopMetal1 strap pairs. The sites are generated into
``flow/<level>/spare_sites.tcl`` (``make spare-sites``) and the modules
are created after the first global placement, before the chains are
stitched.

======== ================================================ =======
level    area                                             modules
======== ================================================ =======
subarray column east of the banks, 4 x 5                  20
subarray band above the banks                             4
subarray channel A and B, one beside each bank's          4
         capture row, as members of the channel region
subarray mouth A and B                                    2
rx_core  strip, one row at its middle, clk_core           14
rx_core  strip's lower rows over the AHB-Lite ports,      2
         clk_fabric
======== ================================================ =======

The spares take 12,356 um2 of the partition (1.5 points of its free area
beside the 53.2% starting utilization) and 6,648 um2 of the top, the
revision field's twin ties included.

Checks
------

``make layout-check`` holds the floorplan and the placed design of both levels
to the figures above: starting utilization, no row or cell within a macro's
halo, every pin on its side, the banks' and partitions' orientations and
spacing, the plain channel and the outline, scan chains traced from pin to pin
(at most 500 flops, one clock domain, no synchronizer's first stage at the
end), and the routing and supply layers against the level's limits.
