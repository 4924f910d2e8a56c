Equivalence of the netlists with the RTL
========================================

The placed partition netlist, after scan swap, chain stitching and placement
repair, was proved equal to the partition RTL (``make equiv-subarray``). The
top's synthesized and placed netlists were proved equal to the top RTL with
the partition as a black box (``make equiv-rx_core``). The proofs hold in
functional mode: ``scan_en`` is held at 0 and ``scan_out`` is taken off both
sides, so the chains themselves are covered by the scan shift simulation
instead. The four memories of each partition are compared at their pins.

Results
-------

The netlists are those of the third synthesis and the first placement, with
ten chains in the partition. Times are wall-clock on 4 threads of a busy
machine.

================ ============ =================== ======== =============================
level            netlist      compared as boxes   time     result
================ ============ =================== ======== =============================
subarray         placed       4 memories          13-29 s  proved
rx_core          synthesized  4 partitions        0.5 s    proved
rx_core          placed       4 partitions        0.4 s    proved
================ ============ =================== ======== =============================

The checker's verdict lines are kept in the tool notes (``tools/logs/``).

Conditions of the proof
-----------------------

Registers are matched freely, and the RTL may power up in any state that
serves, so the proof says that every power-up state of the netlist behaves
as some state of the RTL. No synthesis stages or hints were given, and none
were needed. At the top the two clocks are independent, so glitches on
clocks and resets and the clock-domain crossings are not judged here.

Check of the check
------------------

A copy of the placed partition netlist with one NAND2 turned into a NOR2 (in
the tracker's MAC) did not pass. The checker named the changed instance as
the suspect and ended without an answer (no proof, exit 2) after about a
minute, which the make rule fails like a difference. Naming the reset in the
job did not turn this into a counterexample: that run used up its 28-minute
budget, so the reset stays out of the job.

Not covered
-----------

The routed netlist is not yet proved; the rule for
``build/NAME/equivalence_final.log`` is in place for it. The top was not
proved flat with the partition netlists inside it.
