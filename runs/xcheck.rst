Control outputs after reset in four states
==========================================

A short four-state simulation starts each level with every register and
memory unknown, asserts the resets, releases them and drives random inputs
for 600 core cycles (``make xcheck``, benches in ``tests/xcheck/``). From the
release on, every cycle of the outputs' own clock is checked, and a single
unknown or floating bit fails the run.

================= ================================= ================
level             outputs checked                   clock
================= ================================= ================
subarray          ``ps_valid``, ``cfg_rdata``       ``clk_core``
rx_core           ``dm_valid``                      ``clk_core``
rx_core           ``ahb_hreadyout``, ``ahb_hresp``  ``clk_fabric``
================= ================================= ================

Resets are held for 8 core cycles in the partition and 80 ns at the top. The
partition bench selects the register port on half the cycles, mostly within
words 0 to 15, so that every register is read. The top bench sends random
AHB transfers to the top's and the partitions' words, including other sizes
than a word, and random streams and strobes. In the top run ``dm_valid`` was
seen high 71 times and ``ahb_hresp`` 6 times, so both outputs were exercised.

Results
-------

============== ============ ================= ========
level          design       unknown cycles    time
============== ============ ================= ========
subarray       RTL          0 of 600          0.1 s
subarray       synthesized  0 of 600          0.2 s
rx_core        RTL          0 of 599          0.1 s
rx_core        synthesized  0 of 599          0.4 s
============== ============ ================= ========

The synthesized runs use the kit's cell models without timing and the
memories' functional models. The top's netlist run includes the partition's
synthesized netlist.

Check of the check
------------------

Two copies of the RTL with one reset taken out were run in place of the
originals:

- the reset of the ``updates`` counter in ``subarray_regs`` (the line
  ``updates <= '0;`` deleted). The counter stays unknown because no update
  happens in 600 cycles, and 42 cycles of ``cfg_rdata`` read as
  ``0000xxxx`` after reads of UPDATES, so the run failed;
- the reset of ``dm_valid`` in ``final_sum`` (``dm_valid <= 1'b0;``
  deleted). ``dm_valid`` was unknown in the 2 cycles after the release,
  while the synchronized core reset still held the rest of the top, so the
  run failed.

The copies were made with ``sed`` into a scratch folder and simulated with
the same command as ``make xcheck`` gives, the copy in place of the original
file.

Not covered
-----------

The placed netlists are not run here, and the check holds only for the
chosen seed and 600 cycles.
