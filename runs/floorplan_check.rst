Floorplan check on bad inputs
=============================

``flow/checks/floorplan_check.tcl`` reads a level's floorplan or placed DEF in
OpenROAD and holds it to the floorplan description: starting utilization,
keep-outs, pin sides, macro orientation and spacing, the outline, scan chains
and the routing and supply layers. ``make layout-check`` runs it on both stages
of both levels. It was seen to fail on three inputs.

Banks out of place
------------------

A copy of the partition's floorplan DEF (second netlist) with bank 2 turned from MX to R0 and
moved 10 um down onto bank 1::

    sed -e '/banks\\\[2\\\].u_bank.u_sram/ s/( 7680 371500 ) FS/( 7680 361500 ) N/' \
        build/subarray/floorplan.def > SCRATCH/floorplan.def
    LEVEL=subarray STAGE=floorplan DEF=SCRATCH/floorplan.def BLOCK_LEFS= \
        openroad -no_init -exit flow/checks/floorplan_check.tcl

It exited with 1::

    FAIL  subarray floorplan: bank 2 placed MX, pins toward its channel
    FAIL  subarray floorplan: banks 1 and 2 back to back 0.00 um
    FAIL  subarray floorplan: channel A 90.00 um
    floorplan check: subarray floorplan FAILED, 3 failures

Netlist of the macros alone
---------------------------

A partition netlist with the four banks, 64 flops and the partition's ports,
written to try the scripts before synthesis, was floorplanned by the flow. The
floorplan script widened the core to hold the pins, so the starting
utilization came out at 1%. The check exited with 1::

    FAIL  subarray floorplan: starting utilization 1.0%, plan 53%
    floorplan check: subarray floorplan FAILED, 1 failures

The router's global placement then stopped with an internal error on that
small netlist (the tool notes in ``tools/`` quote it), so no placed DEF was
written, and the check on the placed stage failed because it could not
read one. The full netlist places without it.

Scan chains of the second netlist
---------------------------------

The placed partition of the second netlist had 8 chains of 534 or 535 flops. The check traces each
chain from ``scan_in`` to ``scan_out`` through the buffers and inverter pairs
that repair inserts, and fails on every chain over 500::

    FAIL  subarray placed: chain 0 holds 534 flops, at most 500
    warn  subarray placed: chain 0 holds 534 flops, the aim is under 450

The third netlist has 10 chains of 434 flops, and the check passes on both
stages of both levels.
