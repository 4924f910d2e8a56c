Release 1.4 power targets on release 1.3
=========================================

The release 1.4 targets are 10% below release 1.3 with the banks' hand count.
Sign-off holds two of them as goals in each level's configuration, power_mw
and setup_slack_ns. The rest are held by ``flow/checks/power_targets.py``
(``make power-targets``, one of the project checks of ``make signoff``), which
reads both levels' sign-off reports, counts the banks by the same code as
``make memory-power`` and counts placed cells by the classes of ``make
cell-classes``. Its limits are:

================================================ ==================
target                                           limit
================================================ ==================
partition power_mw (sign-off's goal)             20.50 mW
partition with the banks' hand count             22.04 mW
top power_mw (sign-off's goal)                   88.30 mW
core with the banks' hand count                  94.47 mW
the top's own logic                              6.30 mW
setup slack at either level (sign-off's goals)   +0.100 ns
placed cells without macros and fill, partition  25,443
placed cells without macros and fill, top        8,854
================================================ ==================

The figures with the hand count replace the banks' figure as sign-off counts
it. A partition is its power_mw less its macro_power_mw plus the hand count
of its four banks. The core is the top's power_mw less four times the
partition's macro_power_mw plus four times the hand count, since the top
counts each partition at that partition's own figure. The top's own logic is
the top's power_mw less four times the partition's power_mw. Goals are read
from the configurations, so a figure stands once.

Run on release 1.3
------------------

The check was run on release 1.3's sign-off reports and routed databases
(run 13 of the make_signoff record, the partition and the ECO top). It fails,
as it must, on every power target and passes the slack and cell targets,
which are release 1.3's own figures::

    power targets: banks of a partition 0.27 mW at sign-off, 1.81 mW by hand count
    power targets: partition with the hand count = 22.95 - 0.27 + 1.81 = 24.49 mW
    power targets: core with the hand count = 98.79 - 4 x 0.27 + 4 x 1.81 = 104.95 mW
    power targets: top's own logic = 98.79 - 4 x 22.95 = 7.00 mW

          target                               measured         limit
    FAIL  partition power_mw                     22.949 <=     20.500 mW
    FAIL  partition with banks' hand count       24.488 <=     22.040 mW
    FAIL  top power_mw                           98.795 <=     88.300 mW
    FAIL  core with banks' hand count           104.952 <=     94.470 mW
    FAIL  top's own logic                         7.001 <=      6.300 mW
    ok    partition setup slack                   0.132 >=      0.100 ns
    ok    top setup slack                         0.136 >=      0.100 ns
    ok    partition placed cells                 25,443 <=     25,443 cells
    ok    top placed cells                        8,854 <=      8,854 cells
    power targets: 4 of 9 met

The sign-off power split of release 1.3, as the check prints it:

======================== ========= ============
sign-off figure (mW)     subarray  rx_core (ECO)
======================== ========= ============
clock                    3.861     1.607
sequential               11.882    3.297
combinational            6.934     2.097
internal                 15.160    4.060
switching                7.781     2.939
leakage                  0.007     0.002
macro                    0.271     91.794
power_mw                 22.949    98.795
======================== ========= ============

The top's macro figure holds the four partitions at their own figure.

Run on the folded RTL
---------------------

In the whole run of the hold margins record (the folded RTL, partition
margin 0.06 ns, top margin 0.10 ns) the check failed on the same five
targets::

    power targets: partition with the hand count = 22.92 - 0.27 + 1.81 = 24.46 mW
    power targets: core with the hand count = 98.39 - 4 x 0.27 + 4 x 1.81 = 104.55 mW
    power targets: top's own logic = 98.39 - 4 x 22.92 = 6.72 mW
    ok    partition placed cells                 24,900 <=     25,443 cells
    ok    top placed cells                        8,412 <=      8,854 cells
    power targets: 4 of 9 met

Probe
-----

``make power-targets-probe`` gives the check three damaged copies of the
reports. It reported ``FAIL partition power_mw 25.000`` on a partition report
whose power_mw was raised to 25 mW (exit 1), and stopped with exit 2 on a top
report without setup_slack_ns (``no figure setup_slack_ns``) and on a
partition report cut off after 2,000 bytes (``Unterminated string``). It was
run on release 1.3's reports with ``POWER_BUILD`` and ``POWER_TOP`` pointing
there.

Not checked here: the second window of the partition's workload and the
second run of the top's bench, on which the saving is measured apart from
the targets.
