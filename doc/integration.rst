Integration notes
=================

The core is delivered as the hard block ``rx_core``, 2,866.56 x 1,920.24 um,
which holds four placed copies of the hardened partition ``subarray``. Chip
integration places and times ``rx_core`` alone. The partition's views are
delivered as well, for checks across the hierarchy. Pin positions are listed
in the floorplan description (Pin orders).

Release 1.6 keeps release 1.5's outline, pins, clock and reset ports, scan
ports, supply grid, function and both speed grades: the same layout of each
level is signed off with ``clk_core`` at 136 MHz (7.352 ns) and at 160 MHz
(6.25 ns). Its layouts are new, built by a flow that times the routed
wires as sign-off does, and every net of both levels is held to 0.8 ns of
transition, which every hand-off constraint file sets. Its hand-off carries
one SDC a level, mode and grade, both grades' sign-off reports, and
sign-off's parasitics at each RC corner that timing uses. The insertion
delays, port budget slacks and power of both grades are given side by side
below, generated from record run 22 by ``make integration-tables``; the
release run rebuilt the same layouts.

Release 1.5 kept release 1.4's outline and function and added the second
speed grade.

Release 1.4 kept release 1.3's outline, pins, clock and reset ports, scan
ports, supply grid and function, and lowered its power. Its hand-off carried
both levels as built from RTL. Where a figure below is not marked otherwise,
it comes from the release 1.3 run, commit 6ed62a4: the sign-off runs of the
partition and of the top after the rounding ECO, which release 1.3's
hand-off carried, and the project checks of ``make signoff`` that followed
them (run 13 of the make_signoff run record). The insertion delays and the
port budget slacks are generated from a release's sign-off runs by ``make
integration-tables``.

Clocks
------

Both clock ports enter on the south edge in the plain channel between the
partition columns. The tree roots (``clkbuf_0_clk_core``,
``clkbuf_0_clk_fabric``) stand at the south edge of the strip, just above the
plain channel. ``clk_core`` feeds the top's registers and the four partition
clock pins. ``clk_fabric`` feeds only the AHB slave, the fabric half of the
bridge and the fabric reset synchronizer. The two clocks are asynchronous.

Insertion delay is the mean over a clock's registers of the arrival midway
between early and late, from sign-off's extracted timing in func mode. The
range follows in parentheses. Memories and clock gates are not counted as
sinks.

.. include:: integration/clocks.rst

At the slow corner the skew of release 1.6 is 0.126 ns at the top and
0.264 ns in the partition, whose banks are clocked 0.35 to 0.37 ns ahead of
their capture flops on purpose (floorplan description, Clock tree). One
layout serves both grades, so the insertion delays are the same at both. In
the flat design (latest arrival) ``clk_core`` reaches the four partition
clock pins at 0.576 ns at the slow corner and 0.230 ns at the fast corner. In shift mode both clocks run at 25 MHz.

Resets
------

================ ============== ============ ======================================= ===========
port             clock          assertion    release                                 minimum low
================ ============== ============ ======================================= ===========
``rst_core_n``   ``clk_core``   asynchronous second rising edge after the port rises 40 ns
``rst_fabric_n`` ``clk_fabric`` asynchronous second rising edge after the port rises 40 ns
================ ============== ============ ======================================= ===========

The partitions receive the released core reset as ``rst_n``. The fe and dm
inputs are read from the first core cycle after the core reset ends. While
the fabric reset holds, the AHB slave drives HREADYOUT = 1 and OKAY, so the
master must start its first transfer no earlier than the cycle after the
release. When the slave answers ERROR around a core reset, alone or with a
fabric reset, is given in the specification (Resets). With
``scan_mode`` = 1 the synchronizers are bypassed and the ports drive the
resets directly. Each reset pin is timed to its synchronizer within one cycle
of its clock, without a hold check.

The released core reset is carried by a planned buffer tree at both levels,
built in the clock tree stage and left alone by repair. At the top it runs
from the scan bypass mux through 267 buffers in four levels, with one buffer
beside each partition's ``rst_n`` pin. In the partition it runs from ``rst_n``
through 623 buffers in five levels to the 4,340 flops. Each buffer grows one
size at a time toward at most 0.12 ns of slew at the pins that it drives at
the slow corner, because a flop's recovery time grows with the slew at its
reset pin. At sign-off the worst recovery slack (slow corner) and removal
slack (fast corner) are +0.741 and +0.267 ns in the partition and +4.446 and
+0.435 ns at the top.

From release 1.5 the top's ``scan_en`` has the same kind of planned tree:
294 buffers in four levels from the port to 2,022 pins, one buffer beside
each partition's ``scan_en`` pin, every clock gate's test enable four
buffers from the port.

Port budgets
------------

A budget is the delay outside the core. It counts from the clock edge at the
top's reference register, the one nearest the mean ``clk_core`` or
``clk_fabric`` arrival at the top's own registers, not from the clock port.
Inputs are driven by ``sg13g2_buf_4``. The slacks (ns) are the sign-off's
worst in func mode, setup at the slow corner and hold at the fast corner.
Where a group enters the partitions, the top's figure comes first and the
partition's own sign-off at its pins second.

Sign-off reports the worst path of every endpoint. An output's slack is
therefore sign-off's own, and so is an input's wherever sign-off reports the
input's worst path. Because another start point can hide an input's worst
path at a shared endpoint, every input is also timed alone in a session on
sign-off's extraction, with the libraries of the corner and the constraints
as sign-off read them, which are the hand-off constraints with sign-off's own
reference register. That session must agree with sign-off within 5 ps on
every input path that both report, and its figure is used only where
sign-off's report hides the path.

An output's slack in sign-off's output check counts the external capture at
the reference register's late clock arrival, with no reconvergence credit.
The router's timer, and ``make handoff-timing``, count it at the register's
early arrival and credit the clock path that the launch shares with it. With
5% OCV the two differ by 0.07 ns (the fabric outputs) to 0.24 ns (the core
outputs) at the slow corner in release 1.5, and by up to 0.20 ns on release
1.6's top, the session's figure the lower.
An integrator whose capture clock may arrive early takes the lower figure;
``make handoff-timing`` lists both for every output in
``build/handoff_timing/outputs.tsv`` (hand-off timing run record).

.. include:: integration/ports.rst

Every minimum delay is 0. In shift mode every port has 10 ns each side on its
own clock.

The top's sign-off times the partitions through their Liberty views, which
carry each partition's clock latency. In the flat design 152 of the 154
registers that the fe ports reach stand inside the partitions, and their
clock arrives from 0.138 ns before to 0.070 ns after the top's mean at the
slow corner (0.037 ns before to 0.014 ns after at the fast corner), so the fe
budget that the top signs off is up to 0.138 ns looser than the flat
design's. The 46 registers of the dm ports are the top's own, from 0.025 ns
before to 0.026 ns after the mean (0.019 ns before to 0.012 ns after at the
fast corner). Flat timing reads the same constraints on the flat netlist and
meets in both modes, with setup slack +0.128 ns at the slow corner and hold
slack +0.072 ns at the fast corner. Chip
timing should use the Liberty views of ``rx_core``, which count from the clock
port.

Keep-outs and routing
---------------------

The core's abstract is a full keep-out: it obstructs every layer from Metal1
to TopMetal2 over the whole die, and the chip routes no wire over the core.
The pins stand on the die's edges.

Inside the core each partition is a block in the top, with its own routing
up to Metal5 and its supply pins on TopMetal1. Its abstract obstructs its
shapes on Metal1 to Metal5 and TopMetal1, slightly grown, and the top's
floorplan closes Metal1 to Metal5 over each partition, all but a 3 um ring at
its edge, so that the top reaches the partition's pins and nothing else.

========= ========================================= =========================================
layer     partition                                 the top over a partition
========= ========================================= =========================================
Metal1    rails on every row                        nothing
Metal2 to signals, and the memories block all three nothing
Metal4    over their footprints
Metal5    signals, and supply straps over the banks nothing
TopMetal1 supply straps, upright, 4 um wide, a pair upright signals between the straps
          every 75 um
TopMetal2 nothing                                   supply straps, 5 um wide, a pair every
                                                    60 um, joined to the partition's straps
========= ========================================= =========================================

The top's east-west signals run in the strip. The scan and AHB-Lite pins on
the south edge cross partitions 0 and 2 upright on TopMetal1 between their
straps.

Power
-----

The core has one supply, ``VDD`` and ``VSS``, on TopMetal2 straps that cross
the die from west to east, 5 um wide and 5 um apart, a pair every 60 um. The
partition's supply pins, on which the top's straps land, are TopMetal1
straps. The memories' ``VDD!`` and ``VDDARRAY!`` are tied to ``VDD``.

The static drop budget of 3% per rail is split as 2% inside a partition and
1% in the top, because the drops of the two levels add.

Power is taken at the typical corner over each level's workload run. The
partition is measured over blocks 64 and 65 of the ``subarray_tb`` workload,
when the window is full (8,192 cycles, 60.2 us), and the top over the whole
``rx_core_tb`` workload (21,807 cycles, 160.3 us). Sign-off's figure of the
top counts each partition at the partition's own figure, and the rest is the
top's own logic. The figure with the banks' hand count replaces sign-off's
figure of the banks by the count below, once at the partition and four times
at the top.

Release 1.4 loads more registers of both levels behind clock gates and holds
the inputs of idle adders still (specification, Register loading), which
lowers the power at the same function. Its targets are 10% below release
1.3 with the banks' hand count, for the partition, the core and the top's own
logic (power targets run record). Release 1.3's split by class, unit and
register group, from which the changes were chosen, is in the power recovery
run record.

Release 1.6 at both grades (record run 22 of the make_signoff run record),
by sign-off's classes, with the banks' hand count scaled to each grade's
clock:

.. include:: integration/power.rst

The static IR drop of release 1.6 is 0.077% (136 MHz) and 0.091% (160 MHz)
of the partition's 2%, and 0.035% and 0.041% of the top's 1% (sign-off's
worst rail); release 1.5's was 0.095%, 0.113%, 0.039% and 0.046%.

Release 1.4 (run 16 of the make_signoff run record):

========== ========================== ======================== ================================
level      sign-off power,            with the banks' hand     static IR drop
           typical corner             count
========== ========================== ======================== ================================
subarray   18.14 mW, the banks        19.68 mW, the banks      VDD 0.044% and VSS 0.042% of 2%
           0.27 mW                    1.81 mW                  (0.526 and 0.508 mV)
rx_core    78.07 mW, the top's own    84.23 mW                 VDD 0.059% and VSS 0.057% of 1%
           5.53 and 4 x 18.14                                  (0.710 and 0.682 mV)
========== ========================== ======================== ================================

Release 1.3 (run 13 of the make_signoff run record, the top after the
rounding ECO):

========== ========================== ======================== ================================
level      sign-off power,            with the banks' hand     static IR drop
           typical corner             count
========== ========================== ======================== ================================
subarray   22.95 mW, the banks        24.49 mW, the banks      VDD 0.044% and VSS 0.136% of 2%
           0.27 mW                    1.81 mW                  (0.526 and 1.63 mV)
rx_core    98.79 mW, the top's own    104.95 mW                VDD 0.080% and VSS 0.090% of 1%
           7.00 and 4 x 22.95                                  (0.962 and 1.08 mV)
========== ========================== ======================== ================================

The banks' read and write energy is counted by ``make memory-power`` from
the macro's typical Liberty (26.0 pJ a read, 33.4 pJ a write, 0.16 uW
leakage a macro) and the workload's activity on the memory pins: 4 writes
and 516 reads a bank in each block, 1.81 mW a partition and 7.24 mW for the
16 banks. The accesses follow from the function and the workload, which
release 1.4 leaves as they were. This count stands in for sign-off's figure
of the banks, which is 0.27 mW a partition. tool: sign-off's power step
multiplies the duties of the enable pins of a memory access condition as if
they were independent, while each port's enables carry one signal, so it
counts a read of duty d as d squared (the memory_power run record, and a row
in signoff/pending). The command was tried again at version 1.6d on the
release 1.4 run and still counts 0.27 mW.

Leakage is below 0.01 mW at each level. The drop is a static estimate,
computed with ideal supplies on every pin shape of the level's top supply
layer (19 TopMetal1 shapes a rail in the partition, 32 TopMetal2 shapes a
rail at the top).

Scan
----

The core has 46 chains between ``scan_in[i]`` and ``scan_out[i]``. Each
holds flops of one clock domain and one level, so no chain needs a lockup
latch.

========= ============== =================================== ==============================
chains    clock          flops                               place
========= ============== =================================== ==============================
0 to 39   ``clk_core``   446 (chain 0) or 447, with 120      chain 10p + j is chain j of
                         spare flops among the ten           partition p
40 to 44  ``clk_core``   386 each, with 56 spare flops       top
                         among them
45        ``clk_fabric`` 105, 8 of them spare flops          top
========= ============== =================================== ==============================

The chains are stitched by location after the first placement.
``LEVEL.stil`` in the hand-off describes them in IEEE 1450 form, generated
from the routed netlist by ``tests/scan/scan_description.py``: the signals
and their groups, every chain with its ports, length, clock and cells from
the ``scan_in`` side, the waveform of one shift cycle, and the
``test_setup``, ``load_unload`` and ``capture`` procedures. The top's file
names a partition's cells under its instance, for example
``g_partition[2].u_subarray/u_lane_input.beat[0]$_DFF_PN0_``.
``LEVEL_scan_cells.csv`` lists the same cells in shift order with the RTL
register that each holds. A cell marked ``inverted`` holds the complement
of its register, because the scan flop resets to 0 and the register resets
to 1. A partition has 16 such cells and the top's own logic 10. No chain
inverts between its ports.

========= ============= =========== ====== ==================================
step      ``scan_mode`` ``scan_en`` resets clocks
========= ============= =========== ====== ==================================
setup     1             1           high   off
shift     1             1           high   one pulse a cycle on both ports
capture   1             0           high   one pulse on both ports together
========= ============= =========== ====== ==================================

A cycle is 40 ns. The inputs change at 0 ns, the outputs are strobed at
15 ns, and the clocks rise at 20 ns and fall at 40 ns. In shift the two
clocks' relative phase is free. A bit reaches ``scan_out[i]`` one chain
length after it entered ``scan_in[i]``, and each load also unloads the
previous capture. With ``scan_mode`` at 1 the reset ports drive the flops'
resets directly, and with ``scan_en`` at 0 every clock gate follows its
functional enable.

The memories are not in the chains. Their enables come from flops that
shift, so they are read and written at random during shift, and a pattern
generator must take their read data at capture as unknown.

Capture is simulated on the routed netlists of both levels in ``make
signoff`` (``make scan-capture-final``). 32 pseudo-random patterns are
loaded into every chain, captured once and unloaded, and each bit is
compared with the RTL's next state from the same registers, inputs and
memory read data. In the release run all 138,880 bits of the partition and
618,112 bits of the top, partitions included, matched. The run has no
delays, so the timing of capture rests on the shift-mode timing checks, and
capture at the functional clock rate is not simulated. No pattern generator
has read the description.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare modules in their base layers: 30 in each partition
and 16 at the top, 2 of them on ``clk_fabric`` beside the AHB-Lite slave.
Every register lies within 200 um (Manhattan) of a complete module. A
module (``spare_<k>``) holds a nand2, nor2, a21o, o21ai, xor2, inverter,
2:1 mux, buf_4 and delay cell with their inputs tied and outputs open, a
clock gate (``spare_<k>_gate``) and four scan flops with reset
(``spare_<k>_flop0`` to ``flop3``), and three ties (``spare_<k>_tiehi0``,
``tielo0``, ``tielo1``) on nets ``spare_<k>_<tie>_net``. The spare flops
are live. They are clocked from the level's clock through the module's
gate, reset from the level's reset tree, scan-enabled by ``scan_en`` and
linked into the chains, and only their D pins are tied. In the partition
the gate's functional enable comes from the module's first flop (net
``spare_<k>_enable``), whose D is tied low, so reset closes the gate and it
stays closed in functional mode; at the top it is on the module's tiehi
(``spare_<k>_tiehi0_net``), so the top's spare flops are clocked every
cycle. In both the flops are clocked and timed in both modes like every
other register (a tied-low enable leaves them unclocked for the timer;
spare cells record). The tables ``spares_subarray.csv`` and
``spares_rx_core.csv`` give every spare with its location.

ID's revision field ([15:8]) comes from eight tie cells
(``u_core_regs.u_revision.g_bit[i].g_tie.u_cell``), each read by the core
register file's read mux on a net of its own, with a tie of the other
polarity (``spare_revision_<n>``) fixed beside each. A revision bump moves
a bit's load from its cell to the twin.

A metal-only change may touch Metal1, Via1 and every metal and via above
it (Metal2 to Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2), with
their fill. It must not touch the base layers (Activ, GatPoly, the implants
and wells, Cont), and must not move, add or remove a cell. Metal1 is
routing inside the cells as well, so a change there must keep to the
spares' pins and the nets it rewires.

A change takes a spare flop into use by rewiring in metal alone. The flop's
D moves from the module's tie net to the new logic and its Q drives the new
loads, leaving the scan path from Q to the next scan input in place. The
gate's enable moves to the new register's enable, or, in the partition, to
``spare_<k>_tiehi0_net`` for a register clocked every cycle; a partition
change that takes ``spare_<k>_flop0`` itself into use moves the enable
first. The
flop keeps its clock, reset and scan connection, so it is
already on the tree, in a chain and timed. The clock-gate check holds spare
gates to their own rule until a change wires them.

Hand-off views
--------------

``make handoff`` copies the views of both levels into ``build/handoff/``
from the layouts that ``make signoff`` built. It stops if any input of
either level's sign-off run has changed since. Nothing of it is committed.
LEVEL is ``subarray`` or ``rx_core``. Release 1.3's hand-off carried the top
after the rounding ECO and is built at that release's commit.

================================ ================================================================
file                             contents
================================ ================================================================
LEVEL.gds                        routed layout, the top's with the partitions and memories
LEVEL.lef                        abstract
LEVEL_slow.lib, LEVEL_typ.lib,   timing views in func mode, each corner written in a session of
LEVEL_fast.lib                   its own on sign-off's extraction of that corner, from the func
                                 constraints without ``set_driving_cell``, the top's on the
                                 partition's view of the same corner
LEVEL_shift_slow.lib,            the same in shift mode, from the shift constraints
LEVEL_shift_typ.lib,
LEVEL_shift_fast.lib
LEVEL.v, LEVEL_power.v           routed netlist, without and with supply pins
LEVEL_CORNER.spef                sign-off's extraction at each RC corner that timing uses: the
                                 slow corner's maximum capacitance, the typical corner's nominal
                                 and the fast corner's minimum, each named in the MANIFEST
LEVEL_MODE_GRADE.sdc             each mode's constraints at each grade (``func`` or ``shift``,
                                 ``136`` or ``160``) with the input drivers, written out so that
                                 they read without the sign-off's SDC procedures, with the port
                                 reference registers taken on that grade's sign-off extraction
                                 and the 0.8 ns transition limit on every net
LEVEL.stil                       scan description (IEEE 1450) of the routed netlist: chains,
                                 cells in shift order, shift waveform and procedures
LEVEL_scan_cells.csv             scan cells in shift order with their RTL register, polarity,
                                 clock and inversions
spares_LEVEL.csv,                every spare cell of the level (instance, cell, module, location,
spares_LEVEL.rst                 clock, tie nets) and, for the top, the revision field's tie
                                 cells and their twins
LEVEL_signoff.json,              the sign-off reports of the level at 136 and 160 MHz
LEVEL_160_signoff.json
MANIFEST                         every file with its level, kind, corner or mode, the release
                                 (1.8), the commit it was built from (marked when the tree is
                                 dirty) and its sha256
================================ ================================================================

Views are written one corner a session because a session with several
corners loaded gives every view the slow clock-to-output, which hides hold
misses at the top. The driving cells stay out of the views, whose arcs would
otherwise include the driver's delay. Each level is extracted by sign-off in
a run of its own, and ``make handoff`` stops unless that extraction equals
the one of both of the level's sign-off runs, one a grade.

``make view-check`` times the top with the partition's views against flat
timing, both on sign-off's parasitics, at the slow and fast corners in both
modes. At every boundary pin of the four partitions it compares the setup
and hold slack of the worst path through an input and the latest and
earliest arrival at the top's cells behind an output. It fails above a
difference of 25 ps; the release run's worst was 3.6 ps. The top's
sign-off times shift mode through the partition's func views, since a macro
takes one view a corner.

``make handoff-timing`` times the top as a user of the hand-off would,
from ``build/handoff/`` and the kit's cell and memory Liberty alone, in both
modes at the slow and fast corners: once on the partition's view of the mode
and corner, once flat with the partition's SPEF under each instance. The
boundary figures must equal the top's view check within 5 ps. The worst
setup and hold paths must agree with the top's sign-off and flat timing
within 5 ps, or differ only by the clock arrival at the port's reference register
(hand-off timing run record). The SDC carries the slow corner's reference
registers, while sign-off takes its reference at each corner anew, so at the
fast corner port paths differ by a few picoseconds. Flat timing takes its
reference among the partitions' registers as well, about 0.14 ns earlier at
the slow corner.

Estimates
---------

These figures are estimates:

- The static IR drop, fed with ideal supplies over every top-layer pin shape
  rather than from the package's bumps.
- The power, from the typical corner only and from a run without cell
  delays, so glitch power is left out. The top counts each partition with
  its own run's figure. The banks' power is a hand count from the Liberty's
  scalar energies, because sign-off cannot count them (Power).
- The top's own sign-off timing of the partitions, which reads their
  abstracts and Liberty views. Flat timing checks the hierarchy.
- The slow and fast RC corners, which are the nominal extraction rules with
  the capacitance scaled by 1.12 and 0.88.
