First full pass
===============

Both levels were taken from the placed databases of the first placement to
routed databases, GDS and hand-off views, and each was signed off. The stages
are make steps of ``flow/layout.mk``. Each writes a database and a DEF, and
each restarts from the stage before it:

================== ===================================== ==============================================
stage              script                                writes
================== ===================================== ==============================================
clock tree         ``flow/common/clock_tree.tcl``        ``clock_tree.odb``, ``.def``
global routing     ``flow/common/global_routing.tcl``    ``global_routing.odb``, ``.def``, ``.guide``
detailed routing   ``flow/common/detailed_routing.tcl``  ``detailed_routing.odb``, ``.def``
final              ``flow/common/finish.tcl``            ``final.odb``, ``.def``, ``.v``, ``.spef``
stream             ``flow/common/stream.py``             ``final.gds``
views              ``flow/common/abstract.tcl``,         ``NAME.lef``, ``NAME_slow.lib``, ``_typ``, ``_fast``
                   ``flow/common/views.tcl``
================== ===================================== ==============================================

The commands were ``make route gds views``, then
``signoff run signoff/subarray.toml -j 6 --out build/signoff/subarray`` and,
once that run had ended, the same for ``rx_core``. The clock tree and every
repair run with the slow and fast corners loaded together, so that hold is
repaired at the fast corner. Detailed routing runs on six threads. Stage
figures below are the router's own, worst over both corners; sign-off figures
are from the extracted layout at each corner. The routed pictures
``doc/figures/subarray_routed.png`` and ``doc/figures/rx_core_routed.png`` are
of the third pass.

Passes
------

Pass 1. The partition's tree was first built with a buffer list and a buffer
distance of 100 um. It came out 20 to 24 levels deep, with 2.9 to 3.1 ns of
latency and 1,201 buffers. Without the two options it has 9 levels and 1.4 to
1.6 ns, so the tree is built with the cluster size of 8 and the skew bound
alone. The partition's sign-off failed on electrical, mutants (the testbench's,
which passed from the second run on) and record:

::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst u_history_memory.banks[0].u_bank.u_sram/A_DIN[15] 0.7237 ns (at most 0.5952)
    fail slew/func/fast_1p32V_m40C: 8 pins over; worst u_history_memory.banks[3].u_bank.u_sram/A_DIN[11] 0.4429 ns (at most 0.38)
    fail port_buffers: 21 ports meet logic with no buffer or pad between: cfg_rdata[10], cfg_rdata[1], ...

The memories' write data were driven through chains of up to seven repair
buffers, which join no region, and the placer had put some of them in the rows
above bank 0. The last wire then crossed a bank on Metal5 into its channel.
The top's first run showed the mirrored partitions off their places in the
GDS (lvs ``gds/cells``): KLayout takes a relative LEF path from the DEF's
folder, so it never read the partition's abstract. Every path given to the
stream step is now absolute. The top's detailed route also left four spacing
markers on Metal4 at one scan pin of each partition, against slivers that the
grown shapes of the partition's abstract left beside the pin. That top run
was stopped early, because a make step had rewritten the partition's views
under it.

Pass 2. Every port gets a buffer before the tree, repair keeps 30% of every
slew limit in hand, each repair buffer that drives a bank pin joins the bank's
channel region, and the abstract was written with its shapes as drawn. The
slew misses were gone, but four repair buffers further up the same chains
still stood above bank 0 and drove 0.3 pF across it:

::

    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst load_slew6183/X 353.2 fF (at most 300), load_slew6873/X 333.8 fF (at most 300)

A capacitance margin of 25% in repair moved the miss to a hold buffer (331 fF)
and cost 0.09 to 0.13 ns of setup, so it was not kept. The top's run failed
``port_buffers`` on four ``ahb_hwdata`` inputs, whose buffers repair had
removed again. Its route check ran for over 20 minutes on one strip of the die
against the 56 MB abstract, and the run was stopped there.

Pass 3. Every buffer of a chain that ends at a bank pin joins the bank's
channel region, input ports get their buffers back after repair, the top's
hold margin is 0.1 ns as in the partition, and the abstract's shapes are grown
by a factor of 3 (5 MB, no marker at the top).

============================== =========== =========== =========== =========== ===========
figure                         subarray 1  subarray 2  subarray 3  rx_core 3   limit
============================== =========== =========== =========== =========== ===========
setup, func, slow (ns)         +0.127      +0.065      +0.039      +0.787      0
hold, func, fast (ns)          +0.041      +0.083      +0.098      +0.088      0
setup, func, typ (ns)          +0.563      +0.570      +0.571      +1.544
clock latency, slow (ns)       1.43        1.48        1.64        2.42
clock skew (ns)                0.274       0.302       0.317       0.097
port skew (ns)                 0.195       0.228       0.240       0.043       0.5
clock slew, typ (ps)           69          56          56          57          150
global route overflow          6           10          4           0           0 over capacity
router markers                 0           0           0           0           0
DRC markers                    0           0           0           0           0
static IR drop (%)             0.060       0.062       0.058       0.052       2.0, 1.0
power, typ (mW)                12.93       13.04       13.04       59.01
standard-cell area (um2)       484,412     483,202     484,477     186,241
wire length (um)               1,413,000   1,407,477   1,395,093   1,195,066
============================== =========== =========== =========== =========== ===========

Global route overflow counts tracks over the reduced capacity; no gcell edge
was over its real capacity. The partition's third run failed on one pin and
on the record of runs, which a run with ``--record`` writes:

::

    FAIL  electrical   17 of 19 items passed, 66 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_history_memory.lane_writes[1].word[12]$_DFF_PN0_/Q 303.7 fF (at most 300)
    SIGNOFF FAIL subarray (not signed off): 27 passed; failed: electrical, record

That register drives a repair buffer in channel B and the next flop of its
scan chain, from the rows above bank 0. It stands there because the channel
regions hold no flops at all: the scan swap after the floorplan creates each
scan flop anew, and the new instance joins no region. Only the selects, the
write drivers and the banks are held. With the membership carried over in
the swap, the registers stay in their channels, but the placement lost
0.45 ns of setup (router's extraction, -2.9 ns total) and the global route's
overflow rose from 10 to 97 tracks over the reduced capacity. That change is
not in the flow yet.

The top's third run passed every check of its own. It failed only on the
partition's verdict and on the record:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail subarray: build/signoff/subarray/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rx_core (not signed off): 29 passed; failed: levels, record

Its worst slack is +0.787 ns setup at the slow corner and +0.088 ns hold at
the fast one, timed through the partition's views. The top's own registers
spread by 0.097 ns, and those on port paths by 0.043 ns. Its power counts each
partition at 13.04 mW from the partition's run.

The partition's IR drop is static and fed over all 19 TopMetal1 pin shapes of
each supply, so it says little about the drop under the top's grid.

Flat timing
-----------

``make flat-timing`` reads both final netlists, links the top, and reads the
top's extracted parasitics and one copy of the partition's under each of the
four instances, from the sign-off runs. Each mode and corner is a session of
its own. On the second pass:

::

    flat timing: func slow_1p08V_125C setup -0.059 ns, hold 0.039 ns
    flat timing: func slow_1p08V_125C mean clk_core arrival at the top's 1859 registers 2.325 ns
    flat timing: func slow_1p08V_125C clk_core at g_partition[0].u_subarray/clk_core 0.504 ns
    flat timing: func slow_1p08V_125C fe port registers 154, 152 inside partitions, -0.288 to -0.021 ns from the top's mean
    flat timing: func fast_1p32V_m40C setup 1.815 ns, hold -0.024 ns
    flat timing: func fast_1p32V_m40C fe port registers 154, 152 inside partitions, -0.113 to -0.012 ns from the top's mean

Flat, the tracker's multiply-accumulate missed setup by 0.059 ns in all four
partitions (``u_eigen_tracker.u_mac.operand_b_one[9]`` to
``product_real_imag[30]``), where the partition alone met it by 0.065 ns. At
the fast corner the demodulator's code phase inputs missed hold by 0.024 ns
(``dm_code_phase[2]`` to ``u_timebase.code_phase[2]``). Flat, the mean clock
arrival counts the partitions' registers too, which arrive earlier, so the
ports' reference moves earlier than in the top's own run.

On the third pass every mode and corner meets, by 16 ps at the slowest:

::

    flat timing: func slow_1p08V_125C setup 0.016 ns, hold 0.076 ns
    flat timing: func slow_1p08V_125C mean clk_core arrival at the top's 1859 registers 2.581 ns
    flat timing: func slow_1p08V_125C clk_core at g_partition[0].u_subarray/clk_core 0.746 ns
    flat timing: func slow_1p08V_125C fe port registers 154, 152 inside partitions, -0.284 to -0.006 ns from the top's mean
    flat timing: func fast_1p32V_m40C setup 1.846 ns, hold 0.005 ns
    flat timing: func fast_1p32V_m40C fe port registers 154, 152 inside partitions, -0.073 to -0.011 ns from the top's mean
    flat timing: shift slow_1p08V_125C setup 26.045 ns, hold 0.076 ns
    flat timing: shift fast_1p32V_m40C setup 27.731 ns, hold 0.005 ns

The hold margin of 0.1 ns at the top left 5 ps at the code phase inputs.

The top's sign-off does not count a partition's clock pin among the port
registers. Its port skew and mean arrival are taken over the top's own
registers only, while 152 of the 154 registers that the fe ports reach stand
inside the partitions. Flat, those registers arrive up to 0.284 ns (slow)
before the top's mean, so the fe budget that the top signs off is about that
much looser than the flat design gives.

Not checked
-----------

The stricter copy of the kit's antenna deck was not run on the top's GDS,
where the partition pins are protected only by the diodes that the flow places
beside them (793 at the third pass). Both IR-drop figures are static and fed
over every top-layer pin shape, so neither says much about the real drop.
The first and second passes of the top were not signed off to the end, and
neither the netlists' equivalence (``make equiv-subarray``), nor ``make xcheck``
or ``make scan-shift`` was run on the routed netlists. No ECO was run.
