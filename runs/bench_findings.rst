First bench runs on the whole RTL
=================================

The top-level bench, written from the specification, ran its eleven runs on
the first complete RTL. Nine passed. Two failed, and a third problem was
found in the specification while the beam run was written. The trace test
against the reference model passed from its first run.

Bridge read data cleared by a late core reset
---------------------------------------------

``reset_transfer`` put a 40 ns core reset in every core cycle of an ID read,
at four clock phase offsets. When the reset fell 10 to 13 core cycles into
the read, the read completed OKAY with 0::

    offset 0.2 cycle 10: read of ID OKAY with 0x00000000, 25.2 ns after the core reset

The core half had already raised its acknowledge. The reset cleared the held
read word at once, while the fabric half still saw the acknowledge, and not
yet the reset, through synchronizers of equal depth. The read data register
of the core half now has no reset and loads only when an access completes, so
such a read returns its own word. The specification says so under "Resets".

First transfer after a fabric reset
-----------------------------------

``resets`` started a transfer in the first fabric cycle after
``rst_fabric_n`` rose. The slave was still held by its reset synchronizer,
answered OKAY as AHB-Lite requires of a slave in reset, and did nothing::

    first write after the fabric reset: OKAY but CONTROL reads 5

The design was left alone. The specification now states that a reset ends
when its synchronizer releases, two clock edges after the port rises, and the
bench starts its first transfer in the cycle after that.

Start vector orthogonal to a class of wavefronts
------------------------------------------------

With element phases of exactly 0, 90, 180 and 270 degrees, the plan's start
vector of equal components is orthogonal to the pilot. Every projection is
zero, every update is skipped and the weights never leave reset. The same
holds for any wavefront whose element responses add to zero. The start
vector is now 4096 on element 0 and 0 elsewhere, in the specification, the
RTL and the model, and the trace files were regenerated.

Results
-------

=============== ============ ============
run             first RTL    after fixes
=============== ============ ============
resets          FAIL, 3      PASS
reset_transfer  FAIL, 4      PASS
beam, exact     not run      PASS
                quadrature
other 9 runs    PASS         PASS
trace test      PASS         PASS
=============== ============ ============

Both benches also pass under the sign-off command's ``bench`` check at each
level (``signoff run signoff/NAME.toml --only lock,design,bench``), with
``bench_combined_msps`` 17.002 and ``bench_latency_cycles`` 8.
