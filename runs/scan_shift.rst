Scan shift through every chain
==============================

Every chain of the placed netlists is shifted in a simulation with the kit's
cell models (``make scan-shift``, benches in ``tests/scan/``). The partition
has 10 chains. The top has 46: chains 0 to 39 run through the four
partitions, 40 to 44 hold the top's core flops and 45 its fabric flops. The
top run includes the placed partition netlist, so the partition chains are
also shifted through the top's pins.

Expected lengths
----------------

``tests/scan/chain_lengths.py`` traces each chain in the netlist from
``scan_in[i]`` through scan data pins, the buffers and inverter pairs of
placement repair, and the partition instances, to ``scan_out[i]``. It fails
where a chain forks, stops or reaches another output. The traced lengths
agree with the counts that placement reports.

============== ====== ===================================== ===========
level          chains flops per chain                       inverting
============== ====== ===================================== ===========
subarray       10     434 each                              0
rx_core        40     434 each (through the partitions)     0
rx_core        5      371, 372, 372, 372, 372 (core)        0
rx_core        1      97 (fabric)                           0
============== ====== ===================================== ===========

Shift run
---------

Both clock ports run at 25 MHz in phase, with ``scan_mode`` and ``scan_en``
at 1 and the resets inactive. A random bit is sent into every chain on every
cycle for the longest chain plus 64 cycles (498 cycles), and each output bit
is compared with the bit sent into its chain exactly one chain length
before. A chain that is one flop short or long, crossed with another or
broken fails on about half of its compared bits.

============== ============== ============ ========
level          chains passed  cycles       time
============== ============== ============ ========
subarray       10 of 10       498          0.2 s
rx_core        46 of 46       498          0.3 s
============== ============== ============ ========

Check of the check
------------------

In a copy of the placed partition netlist, the scan data pin of one flop of
chain 4 was connected to the flop two places up the chain, so that the chain
skips one flop. With the lengths traced from the intact netlist, the shift
run failed on that chain alone::

    SCAN chain 4: 434 flops, 41 of 65 bits wrong, first at shift 436
    SCAN 10 chains shifted for 498 cycles, 1 failed

The trace of the changed netlist also failed, on the fork that the skipped
flop leaves (``chain 4: 2 ways on ... after 41 flops``), so ``make
scan-shift`` stops before the simulation.

Not covered
-----------

Capture is not simulated, and the shift runs at the functional models'
zero delay, so hold on the chains is left to the timing checks of the shift
mode.
