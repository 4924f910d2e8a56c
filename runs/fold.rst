Fold of the rounding change into main
=====================================

Release 1.3 made the rounding of the combined samples and the ID's revision
field as an ECO: a patch that make applied to a copy of release 1.2's
sources, and a stage that replaced one cone of the routed top. Release 1.4
re-implements both levels from RTL, so the patch now stands in the sources
themselves and the ECO leaves main. Release 1.3 still builds at commit
6ed62a4.

What was folded
---------------

The patch's hunks were applied to ``model/make_cases.py``,
``model/rx_model.py``, ``rtl/core_regs.sv``, ``rtl/final_sum.sv`` and
``tb/rx_trace_tb.sv``. ``tb/rx_core_tb.sv`` already equalled the patched
copy, since the lock holds release 1.3's top bench. The ID reads 0x52580102
(``REVISION`` 1 in ``core_regs.sv``, ``CORE_ID`` in the model), because its
revision field counts functional revisions and the fold changes no function.

The trace bench is release 1.3's patched copy with one difference: it reads
its expected files from ``tests/cases`` again instead of the ECO's build
folder.

.. code-block:: diff

   --- release 1.3 patched copy (build/eco/tb/rx_trace_tb.sv)
   +++ tb/rx_trace_tb.sv
   @@ -106,9 +106,9 @@
      logic [31:0] id_expected [0:1];

      initial begin
   -    $readmemh("build/eco/tests/cases/trace_dm.hex", dm_expected);
   -    $readmemh("build/eco/tests/cases/trace_registers.hex", registers_expected);
   -    $readmemh("build/eco/tests/cases/trace_id.hex", id_expected);
   +    $readmemh("tests/cases/trace_dm.hex", dm_expected);
   +    $readmemh("tests/cases/trace_registers.hex", registers_expected);
   +    $readmemh("tests/cases/trace_id.hex", id_expected);
      end

``make cases`` made the trace files again with the patched model. 29,546 of
the 39,424 samples in ``trace_dm.hex`` changed, ``trace_id.hex`` (the ID
that the trace bench expects) is new, and the partition's files and
``trace_registers.hex`` are unchanged. Every file is byte for byte the one
that release 1.3's ``make eco-sources`` wrote into its build folder.

What left main
--------------

The patch (``eco/``), the ECO stage and its scripts (``flow/eco.mk``,
``flow/eco/``, ``tests/eco/``, ``flow/checks/cone_slack.tcl``), the ECO
configuration with its limits file and frozen table, ``designs/rx_core_eco.json``,
the rules of the ECO top's simulation and equivalence checks, and every
target and probe that served them. CI no longer applies the patch or runs
the ECO configuration. ``make signoff`` runs the partition and rx_core and
then the project's checks, among them ``make rounding``, which now builds the
mean-error bench once on ``rtl/``. The hand-off, its timing check, the
integration tables and the pictures are made from rx_core again, and the
hand-off's manifest names release 1.4.

Checks
------

=========================================== =================================================
check                                       result
=========================================== =================================================
``make synth``, ``make gds``                both levels to GDS in 72 s; the partition's
                                            routed DEF is identical to release 1.3's; the
                                            top has 5,366 synthesized cells and the router
                                            reports setup +0.587 ns, hold +0.051 ns,
                                            192,421 um2 of standard cells, 0 markers
sign-off, subarray, lock, design, bench     design 14 of 14, bench 8 of 8
sign-off, rx_core, lock, design, bench      design 14 of 14, bench 16 of 16
                                            (17.002 Msps, latency 8 cycles, 21,807 cycles)
``make trace``                              BENCH PASS at both levels
``make rounding``                           +0.2500 LSB at out_shift 1, +0.0078 LSB at 6
``make rounding-probe``                     the truncation formula fails at both shifts,
                                            a log without ``mean_error_s6`` fails
CI on a clean clone of commit fda9d1c       7 passed, 0 failed, in 308 s; lock 3 of 3
                                            at both levels, mutants 96.7% (control 95%)
                                            at the partition and 100% (90%) at the top,
                                            the placed partition proved equivalent
``signoff lock`` in that clone              LOCK PASS
=========================================== =================================================

Lines from the runs::

   PASS  bench        16 of 16 items passed, 23 s
   figures: bench_combined_msps=17.002 bench_latency_cycles=8 bench_cycles=21807
   pass out_shift 1: mean error +0.2500 LSB, rounding gives +0.2500000
   pass out_shift 6: mean error +0.0078 LSB, rounding gives +0.0078125

The lock is N/A in the working tree, which has no ``../shared`` beside it,
so it was compared in the clean clone.

Not run
-------

``make signoff`` was not run, so the routed top from RTL has no sign-off
timing, power, DRC, LVS or equivalence yet, and the router's figures above
are its only timing. Release 1.4's first release run gives them. Note that
``make -n signoff`` runs its recipe, because the recipe calls make, and so
starts both sign-off runs. One such run started here without the views and
was discarded. The targets that the recipe calls were each checked with
``make -n`` alone.
