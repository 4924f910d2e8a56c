Capacitance ECO on the routed partition
=======================================

The partition's third full pass failed sign-off on one pin at the slow corner,
in both modes:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_history_memory.lane_writes[1].word[12]$_DFF_PN0_/Q 303.7 fF (at most 300)

The register is one of the lane write registers that the scan swap leaves
outside the channel regions (see the first full pass). It stands in the rows
above bank 0 and drives a repair buffer in channel B, about 530 um away, and
the next flop of its chain. The flow's own extraction gave the net 267.9 fF,
so the final report showed no violation. Sign-off's extraction read
13% more on this net.

Fix
---

An ECO stage, ``flow/common/eco.tcl``, now runs between detailed routing and
the final step of the partition (``build/subarray/eco.odb``). The final step of
each level reads the database that ``ROUTED`` names in ``flow/layout.mk``: the
ECO's for the partition, detailed routing's for the top. The stage extracts
the routed wires, removes the fillers and runs ``repair_design`` with 20% of
each capacitance limit and 10% of each slew limit kept in hand. Cells that
repair leaves alone are locked around ``detailed_placement``, so that only
the new buffers move. Every net whose pins changed or moved loses its wires,
the incremental global route closes, fillers go back and the router wires the
open nets. The antenna loop of detailed routing follows. Against the reduced
limits repair counted 16 capacitance violations and no slew violation. It
inserted 9 buffers in 9 nets and resized 7 times:

::

    eco: 9 cells new or resized, 18 nets routed again
    eco: 0 antenna nets
    eco: 0 markers
    eco: setup 0.116 ns, total 0.000 ns, hold 0.083 ns

Repair put a ``sg13g2_buf_1`` or ``sg13g2_buf_2`` (``max_cap7814`` to
``max_cap7822``) behind nine lane write registers, each next to the long
branch of its net. It resized only its own new buffers, and no existing cell
moved or changed master. Beside the 18 nets of the repair, the router also
rewired three data nets and two clock leaf nets (``clknet_leaf_106_clk_core``,
``clknet_leaf_2__00337_``) while it cleared its markers. The loads below are
at the slow corner, before from the flow's extraction and after from
sign-off's:

============================================ ========== =========== =========================
driver                                       before     after       new buffer
============================================ ========== =========== =========================
``lane_writes[1].word[12]``                  267.9 fF   24.8 fF     318.2 fF (``buf_2``)
``lane_writes[1].word[9]``                   270.7 fF   27.0 fF     306.0 fF (``buf_2``)
``lane_writes[1].word[14]``                  264.3 fF   146.5 fF    161.4 fF (``buf_1``)
``lane_writes[1].row[5]``                    260.3 fF   107.8 fF    191.6 fF (``buf_2``)
``lane_writes[1].word[13]``                  256.2 fF   35.4 fF     313.8 fF (``buf_2``)
``lane_writes[1].word[8]``                   250.2 fF   23.0 fF     294.9 fF (``buf_2``)
``lane_writes[1].row[0]``                    248.1 fF   44.7 fF     245.2 fF (``buf_2``)
``lane_writes[1].row[1]``                    242.7 fF   54.7 fF     233.5 fF (``buf_2``)
``lane_writes[0].word[7]``                   241.1 fF   8.8 fF      269.5 fF (``buf_1``)
============================================ ========== =========== =========================

Each flop's limit is 300 fF, as is a ``buf_1``'s, and a ``buf_2``'s is
600 fF. The most loaded ``buf_1`` (``max_cap7814``) is at 269.5 fF.

The top
-------

The partition's abstract changed with its wires. Three of the top's routed
wires over partition 2 (Metal3, Metal4 and Metal5) overlapped the new
obstruction shapes, so a new stream of the old top would have been wrong. The
top was rebuilt by ``make`` from its floorplan on the new abstract and views,
in 23 s, and no top wire overlaps the partition's obstructions on Metal2,
Metal3 or Metal5 any more. The top's timing-driven placement and tree follow
the partition's new slow view, so its layout moved too. Its tree was built
with 391 buffers instead of 404, at 100.3 ps of skew instead of 52.8.

That first rebuild (top run 1, hold margin 0.1 ns) signed off, but flat timing
missed hold at the fast corner in both modes, on the code phase inputs that
had 5 ps in the third pass:

::

    flat timing: func fast_1p32V_m40C setup 1.816 ns, hold -0.025 ns
    flat timing: shift fast_1p32V_m40C setup 27.721 ns, hold -0.025 ns

``dm_code_phase[1]`` to ``u_timebase.code_phase[1]`` missed by 0.025 ns and
``dm_code_phase[0]`` by 0.017 ns. Flat timing takes the ports' clock reference
from the mean arrival at the top's registers (0.839 ns at the port against
1.062 ns at that register), so the top's own run sees these paths with slack
to spare. Trial layouts of the top with the flow's own extraction gave a flat
fast hold of -0.015 ns at a margin of 0.1, -0.003 ns at 0.13 and +0.076 ns at
0.16. The top's hold margin in ``flow/layout.mk`` is now 0.16 ns (top run 2).
That costs 4,940 um2 of cells and 0.23 ns of the top's own setup slack.

Results
-------

Sign-off figures, from the extracted layout at each corner:

============================== =========== =========== =========== =========== ===========
figure                         subarray,   subarray,   rx_core,    rx_core,    rx_core,
                               third pass  ECO         third pass  run 1       run 2
============================== =========== =========== =========== =========== ===========
capacitance, slow (worst pin)  303.7 fF    56.24 fF    pass        pass        pass
                               of 300      of 64
setup, func, slow (ns)         +0.039      +0.038      +0.787      +0.747      +0.521
hold, func, fast (ns)          +0.098      +0.098      +0.088      +0.086      +0.132
setup, func, typ (ns)          +0.571      +0.570      +1.544      +1.488      +1.249
clock latency, slow (ns)       1.64        1.64        2.42        2.35        2.35
clock skew (ns)                0.317       0.317       0.097       0.072       0.069
port skew (ns)                 0.240       0.240       0.043       0.038       0.038
DRC markers                    0           0           0           0           0
power, typ (mW)                13.04       13.04       59.01       58.85       58.90
standard-cell area (um2)       484,477     484,555     186,206     187,079     192,020
wire length (um)               1,395,093   1,396,505   1,195,066   1,200,179   1,202,511
flat setup, slow (ns)                                  +0.016      +0.014      +0.014
flat hold, fast (ns)                                   +0.005      -0.025      +0.068
============================== =========== =========== =========== =========== ===========

After the ECO the partition's worst capacitance at the slow corner, in both
modes, is a memory's read data pin. The quick run of the four layout checks
passed every item and failed only on the two pending rows of the old miss.
The first whole run failed only on the pending row of the record, and the
second, with that row removed, passed:

::

    PASS  electrical   19 of 19 items passed, 77 s
    PASS  drc          3 of 3 items passed, 552 s
    SIGNOFF PASS subarray: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Both top runs passed every check, the levels check among them. The second
wrote the top's figures to ``runs/signoff.csv``:

::

    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rx_core: 30 passed; not applicable: frozen, rebuilt, faults, record

Flat timing of the second top meets in every mode and corner:

::

    flat timing: func slow_1p08V_125C setup 0.014 ns, hold 0.251 ns
    flat timing: func fast_1p32V_m40C setup 1.652 ns, hold 0.068 ns
    flat timing: shift slow_1p08V_125C setup 25.908 ns, hold 0.251 ns
    flat timing: shift fast_1p32V_m40C setup 27.742 ns, hold 0.068 ns

The slowest flat path at the slow corner is now the reset release into the
partitions, a recovery check from ``u_core_reset.u_release.q`` to a pilot
correlator register of partition 1.

Commands
--------

::

    make build/subarray/final.gds views
    signoff run signoff/subarray.toml --only electrical,slack,routing,antenna -j 6 --out build/signoff/eco-subarray
    signoff run signoff/subarray.toml -j 6 --record
    make build/rx_core/final.gds build/rx_core/rx_core.lef build/rx_core/rx_core_slow.lib build/rx_core/rx_core_typ.lib build/rx_core/rx_core_fast.lib
    signoff run signoff/rx_core.toml -j 6 --record
    make flat-timing

Each make call had ``-o`` on the synthesis stamps and ``build/tech/inputs.sha256``.
A dry run cannot see that those stamps stay unchanged, so it lists every stage
from synthesis on. The second top was built with ``-W build/rx_core/placed.odb``,
because a change of ``flow/layout.mk`` remakes nothing by itself. The partition
and both top runs were made with ``--record``.

Not checked
-----------

The ECO keeps a fifth of each capacitance limit in hand because of one net's
ratio between the two extractions. A net whose ratio is larger could still
fail sign-off after a future route. The router rewired two clock leaf nets
during the ECO. Their effect shows only in the sign-off figures above, with
skew unchanged to the picosecond.

The stricter antenna deck was not run on the new top GDS, and neither the
equivalence of the routed netlists (``make equiv-subarray``), nor
``make xcheck`` or ``make scan-shift`` was run again. The partition's IR drop
is still static, fed over every top-layer pin shape. The routed pictures in
``doc/figures`` are from the third pass, not from these layouts.
