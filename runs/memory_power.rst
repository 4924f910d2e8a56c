History bank power
==================

Each partition writes its four banks on port A and reads them on port B. Every
written block puts four words into each bank, and a tracker pass with a window
of W blocks reads 4*(2W + 1) words from each bank (History bank map, Reads).
With the full window of 64 blocks that is 4 writes and 516 reads a bank in
each 4,096-cycle block. The macro's typical Liberty (``typ_1p20V_25C``, 1.20
V, 25 C), which sign-off's power step reads, gives the energy on the clock pin
of each port under a ``when`` condition on that port's enables:

============================== ========== ===============================
condition on A_CLK or B_CLK    rise, pJ   use in the partition
============================== ========== ===============================
``MEN & WEN & !REN``           33.45      write, port A
``MEN & !WEN & REN``           26.01      read, port B
``!MEN & !WEN & !REN``         0          idle port
``MEN & WEN & REN``            37.73      not used
other states                   0 to 1.14  not used
============================== ========== ===============================

Leakage is 0.159 uW a macro. The data and address pins carry 0.01 to 0.12 pJ
a toggle.

Cause
-----

Two faults kept the release run's figure of 0.0046 mW for the four banks.

The workload. ``subarray_tb +test=workload`` ran 5 blocks from reset, so the
tracker's passes had a window of 1 to 4 blocks. In its 128.4 us each bank took
16 writes and 96 reads (3.8 and 22.5 a block), against 4 and 516 a block in
operation. The tracker, the capture registers and the channel selects idled
for the same reason, so the whole partition figure was low, not only the
banks'.

The computation. Sign-off's power step weighs each ``when`` group by the
probability of its condition, and forms that probability as the product of
the duties of the pins in it, as if they were independent. In the partition
``A_MEN`` and ``A_WEN`` are one net, and ``B_REN`` is ``B_MEN`` through a
hold buffer (``hold6814`` on bank 0), so a read with duty d counts as d
squared. At 516 reads a block d is 0.126 and the read energy is counted at
12.6%. The same session with each bank's ``MEN`` pins held at duty 1, which
makes the product equal to the enable's own duty, shows this on the mended
workload:

::

    as signed off
     6.316107e-05 3.309794e-06 1.594504e-07 6.663032e-05 u_history_memory.banks\[0\].u_bank.u_sram
    enables held high, write and read enables as simulated
     4.508097e-04 3.309794e-06 1.594504e-07 4.542790e-04 u_history_memory.banks\[0\].u_bank.u_sram

The view's conditions are not a cause. The power corner is the typical one
at 1.20 V, and the copy of the Liberty that sign-off reads differs from the
kit's only in two timing types.

tool: sign-off's power step multiplies the duties of the enable pins in a
memory access condition as if they were independent, while each port's
enables carry one signal, so it counts a read of duty d as d squared.

Fix
---

The workload now runs 68 blocks, so the window is full from block 64, and
prints the times of the starts of blocks 64 and 66 (``FIGURE
full_window_from_ns`` and ``full_window_to_ns``). The partition's
configuration takes power over that window of two blocks
(``[power] from_ns`` and ``to_ns``). The run takes 0.85 s on the RTL and
9.0 s on the routed netlist.

The banks' power is counted by ``flow/checks/memory_power.py`` (``make
memory-power``, also in ``make signoff``). It reads the macro's Liberty at
the typical corner and sign-off's activity file of the workload on the routed
netlist, and follows each enable pin of a macro back through buffers and tie
cells in the netlist to its source. Each port's condition then depends on one
signal, whose duty gives its probability exactly. It refuses a condition that
joins two independent signals, an active clock pin without access energy, a
memory pin without activity, a clock pin away from the clock rate, and an
unparsed activity line. Its counts agree with the bank map (4 writes and
516 reads a bank a block), and its figure with the session above held at
duty 1 (452.5 against 450.8 uW of internal power a bank).

``make memory-power-probe`` runs it on a copy of the Liberty with every
``internal_power`` group renamed, and on the activity file without the
memory pins, and passes only when both exit 2:

::

    memory power: cannot count: u_history_memory.banks[0].u_bank.u_sram: clock pin A_CLK toggles, but the Liberty gives it no access energy
    memory power: cannot count: u_history_memory.banks[0].u_bank.u_sram: no activity for pin A_DLY

Results
-------

Before is the release run, after is ``signoff run signoff/subarray.toml
--only design,bench,coverage,mutants,gatesim,power,ir`` on the same layouts
with the new workload window. The hand count is that of the same activity.

========================================== ===================== =====================
figure                                     before                after
========================================== ===================== =====================
power window                               128.4 us from reset   60.2 us, blocks 64, 65
writes / reads a bank a block              3.8 / 22.5            4.0 / 516.0
sign-off power, partition                  12.996 mW             22.168 mW
internal / switching / clock               8.99 / 4.00 / 2.96    15.13 / 7.03 / 3.55
sign-off ``macro_power_mw``, 4 banks       0.0046 mW             0.2685 mW
hand count, 4 banks                        0.0969 mW             1.8106 mW
partition with the hand count              13.088 mW             23.710 mW
hand count, 16 banks of the core           0.387 mW              7.242 mW
IR drop VDD / VSS                          0.066% / 0.053%       0.069% / 0.068%
========================================== ===================== =====================

Of the 1.81 mW, reads take 1.782 mW, writes 0.018 mW, the other pins
0.010 mW and leakage 0.001 mW. Bench, coverage (99.6% of lines, 97.0% of
branches), mutants (96.7%, control 90%) and the gate-level runs passed as
before.

Not run: the top's sign-off. It counts each partition with the partition's
own run, so its power becomes 5.82 mW of its own plus 4 x 22.17 mW, 94.49 mW
(100.66 mW with the hand count); its IR drop was not recomputed. The hand
count uses the Liberty's scalar energies at the typical corner only, leaves
glitches out like sign-off, and counts the data and address pins as
independent of the enables (their two energies differ by less than 0.01 pJ).
