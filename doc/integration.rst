Integration notes
=================

The core is delivered as the top ``rx_core`` with four placed copies of the
hardened partition ``subarray``. Chip integration sees only ``rx_core``.

Hand-off views
--------------

=================== ====================================== ===================
view                subarray                               rx_core
=================== ====================================== ===================
GDS                 build/subarray/final.gds               build/rx_core/final.gds
LEF                 build/subarray/subarray.lef            build/rx_core/rx_core.lef
Liberty             one file for each corner, each         one file for each
                    written in a session of its own        corner
netlist             build/subarray/final.v                 build/rx_core/final.v
SPEF                build/subarray/CORNER.spef             build/rx_core/CORNER.spef
SDC                 constraints/subarray.func.sdc,         constraints/rx_core.func.sdc,
                    constraints/subarray.shift.sdc         constraints/rx_core.shift.sdc
=================== ====================================== ===================

``make handoff`` builds them. The partition's timing views are written from
an SDC without the set_driving_cell lines, one corner a session, because a
session with several corners loaded gives every view the slow clock-to-output
and hides hold misses at the top.

Clocks and resets
-----------------

``clk_core`` enters on the south edge and its root is at the centre of the
top's strip. It feeds the four partition clock pins and the strip's
registers. The top's tree balances its registers against the insertion delay
that the partition views report. ``clk_fabric`` clocks only the AHB slave and
the fabric half of the bridge, near the AHB pins.

Both reset ports are asynchronous. Hold each low for at least 40 ns. The
partitions receive the released core reset as ``rst_n``.

Pins
----

Front-end streams enter on the west edge in partition order, the demodulator
interface on the east edge at the end of the strip, and the AHB-Lite port,
clocks, resets and scan on the south edge. A front-end stream must reach the
partition input registers within its 3.3 ns external budget, and the
demodulator outputs leave 4.78 ns outside the core.

Power
-----

The top's grid is on TopMetal2 and joins each partition's TopMetal1 supply
pins. The static drop budget of 3% per rail is split as 2% inside a partition
and 1% in the top, because the drops of the two levels add.

Scan
----

The core has 46 chains on ``scan_in`` and ``scan_out``. Chains 0 to 39 lie in
the partitions (partition p holds chains 10p to 10p + 9), chains 40 to 44 hold
the top's core flops and chain 45 its fabric flops. No chain is longer than
500 flops or crosses a clock domain or a level. In shift mode ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 25 MHz.
