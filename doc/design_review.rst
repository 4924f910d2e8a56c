Design review
=============

The plan was checked by working concrete cases through it: ordinary
operation, limits, errors and mode changes, and the budgets across the
boundary. Each row gives the failing case, its severity, the change made to
the specification and the test or run that covers it. Bench runs are those of
the verification plan; ``trace`` is the rebank trace test.

First review of the plan
------------------------

====== ======================================== ======== ======================================== =================================
id     failing case                             severity fix                                      covered by
====== ======================================== ======== ======================================== =================================
DR-1   After reset the window is empty, the     high     Reset weights (w0 = 127) and a start     ``beam`` and ``beam_idle`` runs:
       first pass returns a zero vector and              vector on element 0. An update is        pilot from block 0; fe_valid low
       every later pass stays zero, so the               skipped when the window is empty or the  70 blocks, then pilot; converged
       output is zero until the next reset.              result is zero, and the next pass
                                                         restarts from a start vector on the
                                                         next element.
DR-2   Partitions framed beats by their own     high     One timeline kept by the top. Partitions ``timeline`` run, against the
       fe_first; one paused beat on fe1 left             place beats by the beat index sent with  specification, and again after a
       partition 1 a frame off for good.                 the pilot chip. A missing beat enters as core reset alone in mid-stream
                                                         zero; fe_first only sets a sticky status
                                                         bit.
DR-3   A code phase alternating 0 and 1 made    high     Differences of -6 to 6 cycles are        ``strobes`` run: 70 blocks of
       every strobe a move, every block was              ignored. A move is applied to the        alternating strobes; ``moves``:
       dropped and the weights froze.                    next block, which alone is dropped.      25 frames, alignment changes at
                                                         Alignment changes are shadowed and       phase 4,080 and 3
                                                         handled as moves.
DR-4   150 signals at the mouth of one 40 um    high     80 um pin channels; banks 0 and 2 on     global route of the placed
       channel; IHP SRAM stacks with 40 um               channel A, 1 and 3 on channel B; the     partition with zero overflow in
       channels failed global route.                     pairwise read select in the channel,     the channels, congestion map in
                                                         about 86 signals a mouth.                runs/
DR-5   A core reset one cycle after the write   medium   The fabric half ends a pending transfer  ``reset_transfer`` run: core
       cut the acknowledge short and the write           with ERROR when its copy of the core     reset at minimum length in each
       was replayed after release.                       reset is set; after a core reset the     core cycle of a transfer, at four
                                                         core half waits for the request low.     phase offsets; ``resets``: an
                                                                                                  access in the first cycle after
                                                                                                  release
DR-6   A 12-block trace from reset never wraps  medium   The trace runs at least 76 blocks and    ``trace``: 76 blocks, acceptance
       the window and never toggles row bits 7           compares blocks 64 to 75.                set 64 to 75; catches row bit 7
       and 6.                                                                                     tied to 0
DR-7   Weight writes into the shadow registers  medium   Active weights, an update count and the  ``trace`` reads UPDATES,
       had no effect at any port for 1,500               block phase of the last shadow write are LAST_WRITE and WEIGHT0-7 once a
       cycles, so a one-cycle delay passed.              readable in each partition.              block; a one-cycle delay changes
                                                                                                  LAST_WRITE
DR-8   A wire stage added on one ps path mis-   medium   The latency of 8 cycles is a number of   ``latency`` run checks dm_valid
       sums that partition; one on all four              the specification shared by the model,   exactly 8 cycles after each
       moves dm_valid to cycle 9.                        the RTL and the timebase.                frame's last beat
DR-9   Settings {1,1,1,1} gave 16 cycles of     medium   The top subtracts the smallest setting.  ``latency`` run with settings
       latency and {2,3,2,5} gave 24.                                                             {1,2,3,4} and {7,7,7,7}
DR-10  LANES = 3 gives 5.33 beats a frame; at   medium   LANES is 2 or 4 only; the block is 4,096 elaboration check in subarray;
       LANES = 4 a 512-frame block is 2,048              cycles at either.                        first synthesis count in runs/
       cycles.
DR-11  The dm budget took the uncertainty off   low      2.35 ns inside the core after the 3%     sign-off sdc check against the
       twice, 0.22 ns too tight.                         uncertainty.                             4.78 ns output delay
====== ======================================== ======== ======================================== =================================

Second review of the plan
-------------------------

====== ======================================== ======== ======================================== =================================
case   failing case                             severity fix                                      covered by
====== ======================================== ======== ======================================== =================================
2-1    Partitions 1 and 3 see the wavefront     high     After each pass the tracker turns its    ``beam`` run: opposite carrier
       with the opposite carrier phase of 0 and          vector so that the combined pilot of the phase on partitions 1 and 3 adds
       2; power iteration cannot see the sign            newest block is real and positive. Every coherently
       and the four partial sums cancel.                 partition then answers the common pilot
                                                         with one phase, so no value has to pass
                                                         between partitions.
2-2    A move applied while the strobe still    high     Once a move is scheduled, strobes are    ``moves`` run: two strobes for
       shows the old error is applied twice,             ignored until the output timeline has    one error give one move
       and the start error oscillates for ever.          started the block after the moved one.
2-3    Neither unit conjugates: element phases  high     The tracker writes the conjugate of its  ``beam`` run: element phases 0,
       0, 90, 180, 270 give a combined sum of            vector as weights; the combiner          90, 180, 270 give the matched
       0.                                                multiplies without conjugation.          gain
2-4    A one-frame error seen one cycle off     medium   The difference is rounded to the nearest ``moves`` run: an error of one
       reads 7 cycles, is ignored, and leaves            frame and ignored only when it rounds to frame plus one cycle is corrected
       the code one frame off for good.                  zero (at most 3 cycles).
2-5    A fabric reset during a transfer clears  medium   The bridge's address, data and direction ``reset_transfer`` run: fabric
       the holding registers while the core              holding registers have no reset and load reset in each cycle of a write;
       half captures them, so a wrong register           only when a request starts.              the register takes its own value
       can be written.                                                                            or keeps the old one
2-6    A strobe 400 frames off may shorten the  medium   A block is shortened only if it keeps at ``moves`` run: -200 frames
       next block to 896 cycles, too short for           least 2,400 cycles, otherwise it is      shortened, -250 frames
       the tracker's pass.                               lengthened. The pass in the moved block  lengthened; counters and output
                                                         completes; the next block makes none.    every block
====== ======================================== ======== ======================================== =================================

Review of the outline
---------------------

Release 1.2 sizes the top's strip from its contents and reshapes the
partition around it (floorplan description, Top and Partition).

====== ======================================== ======== ======================================== =================================
case   failing case                             severity fix                                      covered by
====== ======================================== ======== ======================================== =================================
OR-1   Counting Metal2 to TopMetal1 as east-    high     The strip is sized on Metal3 and Metal5  the top's global route at 42
       west gives 2.1 times the real capacity;           alone, less the router's adjustments     rows: zero overflow after the
       at 37 rows about 285 through wires take           and the two tracks a row that the        incremental route; a 41-row strip
       half of the usable tracks before the              straps' via stacks block, with through   left 34 tracks over at the plain
       top's own wiring.                                 wires at most 60% of them: 42 rows.      channel's section (outline run
                                                                                                  record, congestion map in runs/)
OR-2   At every core width under 1,395.91 um    high     The pin script keeps 3.36 um and lets    ``layout-check`` (pin pitch) and
       the pin script silently took a 2.88 um            the end allowances give way down to      ``layout-check-probe``: a 2.88 um
       pitch.                                            8 um; below that the floorplan stops.    pitch and a floorplan 67 sites
                                                                                                  narrower are rejected
OR-3,  Spare cells: tied-clock spare flops and  low      No spare cells in this release; a        placement report and sign-off's
OR-4   clock gates are unclocked register pins,          functional fix is a new layout run.      constrained check on the release
       which the placement report and                                                             layouts
       sign-off's constrained check reject, and
       spares serve no function until a fix
       uses them.
OR-5   With the partition as a Liberty cell its medium   The hand-off is timed in two fresh       ``handoff-timing``: views and flat
       SPEF annotates nothing, so a session on           sessions: the top on the partition's     sessions in func and shift mode at
       the views alone cannot show the                   views, and flat with both netlists and   the slow and fast corners, against
       partition's wires.                                the partition's SPEF under each          the view check, sign-off and flat
                                                         instance.                                timing (hand-off run record)
====== ======================================== ======== ======================================== =================================

Changes made after the reviews
------------------------------

The bench found that the plan's start vector of equal components is
orthogonal to any wavefront whose element responses add to zero, such as
element phases of 0, 90, 180 and 270 degrees, or any linear phase that turns
a whole number of times across the 16 elements. Every projection is then
zero, every update is skipped and the weights never leave reset. The start
vector is now 4096 on one element and 0 elsewhere, which is orthogonal only to
a wavefront that this element does not receive. The ``beam`` run covers it
with the exact 0, 90, 180, 270 degree pattern.

Dropped blocks are recognised inside each partition by their length: a block
is written only if it lasted exactly 4,096 cycles between two block starts.
Every moved block and every block cut by an alignment change has another
length, so the partition needs no port beyond the plan's to learn that a block
is dropped. The rule adds a 14-bit phase counter to each partition.

Suspected and not shown: a weak pilot loses resolution in the 16-bit
quantized projection ``q_b``. With a pilot of 4 LSB per element sample the
history words are about 512 and ``q_b`` about 256, so the iteration still has
8 bits. Below about 1 LSB of pilot per sample the projection falls to a few
LSB. This is a limit of the design, not tested.

The first synthesis gave a partition 4,272 flops, so 8 chains would hold 534
each, over the limit of 500. The partition now has 10 chains of at most 428
and the top 46 (40 through the partitions, 5 core and 1 fabric). The chain
check of the layout flow covers it.

Layout changes at closure
-------------------------

The closure of both levels changed the physical plan, and each change was
checked against the same kind of failing case. The run records in ``runs/``
carry the figures.

====== ======================================== ======== ======================================== =================================
id     failing case                             severity fix                                      covered by
====== ======================================== ======== ======================================== =================================
L-1    Scan flops lost their channel regions,   medium   Regions carried through the scan swap;   layout check; sign-off
       so lane write registers stood above bank          write and address registers at the       capacitance and setup of the
       0 and their nets crossed it (303.7 fF             channel mouths; reset and scan enable    partition
       against 300).                                     fed at each mouth.
L-2    Clock gates stood up to 450 um from      low      Gates placed at their registers before   sign-off clock skew and hold
       their registers and the tree crossed              the tree; the tree estimated round the
       the bank column: skew 0.317 ns.                   column.
L-3    Repair strung 19 buffers on the          low      A planned reset tree at both levels,     sign-off recovery and removal;
       released reset; its slew reached 0.58             held from repair.                        flat timing
       ns at RESET_B.
L-4    The top routed scan and AHB-Lite wires   medium   Obstructions on Metal1 to Metal5 over    layout check of the top, which
       through gaps of the partition's                   each partition; port buffers above their fails an open partition
       abstract, beside the partition's nets             south-edge pins; the top's abstract a
       that neither extraction couples.                  full keep-out.
====== ======================================== ======== ======================================== =================================

Review of the rounding ECO
--------------------------

Release 1.3 rounds the combined samples by a functional ECO on the routed top
of release 1.2 (specification, Rounding of the combined sample). The plan was
checked against the requirements and the released RTL, model, run records and
sign-off configuration. Release 1.4 folds the change into the RTL, model and
benches and builds the top from RTL again, so the ECO's patch, stage and
sign-off configuration are no longer in main (fold run record). Where a check
has changed since, the last column gives release 1.3's and the current one.

====== ======================================== ======== ======================================== =================================
id     failing case                             severity fix                                      covered by
====== ======================================== ======== ======================================== =================================
ER-1   The plan added r in the first adder      high     The operand r enters the low 12 bits of  release 1.3: sign-off of the ECO
       level. That level holds the top's worst           the second level's carry select, in the  top and the path table of both
       path in release 1.2 (select[10] to                cycle in which dm_data loads, a cone     cones (rounding ECO run record);
       pair_q[1][20], +0.199 ns), a third                with +0.486 ns in release 1.2. The ECO's since the fold, the top's own
       operand costs about one XOR level (0.15           own target holds the top's setup slack   sign-off, with its setup goal of
       to 0.36 ns at the slow corner) and an             at +0.100 ns or more.                    +0.100 ns
       ECO that moves no cell cannot win it
       back by placement.
ER-2   The lock passed a configuration named    medium   The same limits are locked as            release 1.3: lock check of the
       rx_core_eco that included                         rx_core_eco.limits.toml, which the ECO   ECO configuration in CI, and a
       rx_core.limits.toml, because no locked            configuration must include. The ECO's    probe that included the top's
       file carried its name, so nothing held            own targets stay in its configuration.   limits and failed with "fail
       the ECO configuration to the top's                                                         limits: 1 locked limits files of
       limits.                                                                                    this name are not included:
                                                                                                  signoff/rx_core_eco.limits.toml";
                                                                                                  the configuration and its limits
                                                                                                  left main with the fold
ER-3   With r in the first level, a CONTROL     medium   The operand r is derived from out_shift  ``registers`` run of rx_core_tb
       write in beat 5 gives one frame the old           in the cycle of the shift, so a sample   (release 1.3's patched bench):
       r and the new shift. out_shift 7 to 0             never mixes two settings. The            CONTROL written in each of the
       with a sum of 1,000 gives 1,064, where            specification states which frame a write eight beats, every frame against
       either setting alone gives 1,000 or 8.            reaches and what it holds.               the model
ER-4   Rounding with ties upward gives a mean   medium   The specification gives both figures for ``make rounding``: FIGURE lines
       error of +2^-(s+1) LSB against                    every s. Ties upward is kept because it  at s = 1 and s = 6 on the RTL
       truncation's -(1 - 2^-s)/2, so at                 costs one early operand, while           (release 1.3: on the frozen and
       out_shift 1 the offset only changes sign          convergent rounding would need the       the patched top)
       (-0.25 to +0.25).                                 total's low bits on the long path.
ER-5   With the document changes in the patch,  medium   The specification and the interface      specification: Numeric formats,
       which reaches only a copy under build/,           description are edited in place with     Partition pipeline and latency,
       the committed documents would give ID             release 1.2's values beside the new      Rounding of the combined sample,
       0x52580002 and truncation for a hand-off          ones. The patch holds only RTL, model    Outcomes where requests meet;
       top that reads 0x52580102 and rounds.             and benches.                             interface description: Top
                                                                                                  registers
====== ======================================== ======== ======================================== =================================

The same check found the rest of the plan sound. A total plus r fits the
23-bit combined sum, saturation after rounding is right at out_shift 1, the
overflow mask holds at out_shift 0 and 7, and the first dm sample after reset
is 0 in both releases. ID bits [15:8] read 0 in release 1.2. No flop is added,
so the scan chains and the clock tree's sinks stay as they are.

Review of the release 1.4 power recovery
----------------------------------------

Release 1.4 lowers the power of both levels by at least 10% with release
1.3's function unchanged cycle for cycle, and implements both levels from RTL
again inside release 1.3's outlines. The plan was checked against the
requirements, the lock and release 1.3's flow scripts, sign-off
configurations and run records. The release run is release 1.4's ``make
signoff`` from a clean checkout with ``SIGNOFF_OPTIONS=--release``.

====== ======================================== ======== ======================================== =================================
id     failing case                             severity fix                                      covered by
====== ======================================== ======== ======================================== =================================
PR-1   The lock held release 1.2's RTL and      high     The lock holds release 1.3's top bench   lock check of both levels in the
       benches. The top's bench expected ID              (the patch's copy), the partition's      release run; ``signoff lock`` on
       0x52580002 and truncated samples, and             bench and the stimulus package, with     a clean clone after the fold
       all 22 RTL files were locked, so the              pending ``*``, no RTL and no ECO limits. (fold run record)
       fold or any added clock gate would fail           The trace bench, whose release 1.3 copy
       the lock check in both configurations.            read the ECO's build folder, is not
                                                         locked.
PR-2   The floorplan rounded the core width up  high     The partition keeps 227 rows and 2,907   ``layout-check`` with the
       to whole sites from the cell area at              sites and the top its die. Starting      utilization band on the release
       53%. About 103 um2 more cells (four               utilization follows the cell area and    run's layouts;
       clock gates) give 2,908 sites and a die           must stay within 53% +/- 1% (floorplan   ``layout-check-probe``: a
       over the goal of 1,232,200 um2, and               description, Core size).                 floorplan with 200 more scan
       about 115 um2 fewer give 2,906 sites and                                                   flops (54.55%) is rejected
       change the top's outline.
PR-3   Sign-off counts a bank read of duty d as medium   The targets are 10% below release 1.3    ``make power-targets`` and ``make
       d squared, 0.27 mW for a partition's              with the banks' hand count. Sign-off     memory-power`` in the release
       banks where their Liberty gives 1.81 mW.          carries them as power_mw goals at the    run; the power table with and
       A cut of 2.30 mW meets 10% of sign-off's          figure that it counts, and the hand      without the hand count
       22.95 mW but only 9.4% of the                     count is recorded beside them (power
       partition's 24.49 mW with its banks.              targets run record).
PR-4   The top's hold margin of 0.16 ns was set medium   The partition's margin is set from the   ``make hold-difference`` and its
       because flat timing failed fast-corner            router's hold slack against sign-off's,  probe; flat timing in the release
       hold on dm_code_phase[1:0] at 0.10 ns             the top's from the router against flat   run, hold in both modes
       (-0.025 ns) while the top's own sign-off          timing at the ports. Flat timing runs
       passed (+0.086 ns). A margin set from             again after any change to the top's
       the router against sign-off alone gives           clock tree (hold margins run record).
       0.10 ns and fails flat timing.
PR-5   The top counts each partition at its own medium   The top's own logic, its power_mw less   the own-logic target of ``make
       run's figure (4 x 22.95 of 98.79 mW).             four times the partition's, has its own  power-targets``; ``make
       Partitions at 20.60 mW with the top               target, 10% below release 1.3's 7.00 mW. power-second`` before and after
       unchanged give 89.4 mW, over the top's            Its saving is checked again on a second  (power recovery run record)
       goal, and the top's workload has no               run of the top's bench (8 blocks).
       second window like the partition's.
====== ======================================== ======== ======================================== =================================

The same check found the rest of the plan sound. Release 1.3's locked top
bench runs unchanged on the folded RTL, and the ID's revision field stays 1
because no function changes. The workload and the stimulus stay as they
were, so the power figures of the two releases can be compared.

Review of the release 1.5 speed grade
-------------------------------------

Release 1.5 signs one layout of each level off at 136 MHz and at 160 MHz
(6.25 ns). The plan was checked against sign-off's configuration rules, the
bank's Liberty, release 1.4's cell counts and the locked top bench.

====== ======================================== ======== ======================================== =================================
id     failing case                             severity fix                                      covered by
====== ======================================== ======== ======================================== =================================
SG-1   Each top configuration took the newest   high     Each top configuration names its own     the partitions' counted power in
       partition report on the same GDS,                 grade's partition report in the          both top reports of the release
       whichever grade wrote it: with the                partition's [[macro]] entry              run; ``make power-grades`` and
       160 MHz partition run last, the 136 MHz           (``report``), and ``make signoff`` runs  its probe, which refuses a
       top counted each partition at about               each top after its own grade's           160 MHz top that counted the
       21.3 mW (90.9 mW, over its 88.30 mW               partition.                               136 MHz partition run
       goal), and an open 160 MHz partition
       held the 136 MHz top open too.
SG-2   The history read left out the capture    medium   Each capture flop stands at its bank's   the history-read class at
       flop's setup: 6.0625 ns after                     B_DOUT pin, and each bank's clock        placement, clock tree, global
       uncertainty against a 5.5 to 5.8 ns read          branch leaves the tree 0.35 ns ahead of  route and sign-off (history read
       and about 0.32 ns of setup, so the read           its capture flops (0.30 to 0.40 ns, or   run record), the advance that
       failed by up to 0.06 ns with no wire;             the clock tree stage stops); the bank's  the clock tree stage reports in
       the plan's early bank clock was optional          read and bank enables and its capture    every build, and the budgets of
       and bounded by hold.                              gate's enable are budgeted against it.   the bank's inputs at sign-off
SG-3   The 136 MHz cell ceiling was release     medium   The ceiling stays release 1.3's 25,443   ``make power-targets`` (placed
       1.4's own count, on a layout that must            and 8,854 placed cells, every cell over  cells) and ``layout-check``
       close 1.07 ns more, and the synthesized           release 1.4's 24,683 and 8,330 is        (starting utilization) in the
       area had 1.7% to the band's top.                  recorded by class, and synthesis at      release run; ``make
                                                         6.25 ns is checked against 438,600 um2   cell-classes``
                                                         of scan-inserted cells before the
                                                         floorplan.
SG-4   Figures computed from the period give    low      Each grade's uncertainty and port delays ``signoff run --only sdc`` on all
       0.03 x 7.352 = 0.22056 ns of setup                are passed as the mode's vars in the     four configurations before the
       uncertainty at 136 MHz, under the                 figures of its limits; the SDC stops if  first layout; ``make
       limit's 0.221 ns.                                 one is missing.                          grade-vars-probe``
SG-5   The locked top bench's register test     high     The 160 MHz configuration runs the       the register test in both
       finds no CONTROL write start for beat 0           register test from a copy whose only     configurations' bench check;
       at 6.25 ns: with the fabric clock at              change moves the fabric clock's phase    ``make fabric-phase-check``,
       exactly 10 ns, five fabric cycles are             against the core clock (a 10.075 ns      which refuses a copy with any
       one frame.                                        period), as its design's bench with all  other change
                                                         twelve runs, so that the test counts at
                                                         a release; the locked bench runs there
                                                         as an extra bench; the 136 MHz
                                                         configuration runs the locked file
                                                         unchanged.
====== ======================================== ======== ======================================== =================================

The same check found the rest of the plan sound: the dies, the strip's 42
rows, the workload and the stimulus stay as in release 1.4, and every
release 1.4 goal holds at 136 MHz on the new layout.

Review of the flow against sign-off
-----------------------------------

Release 1.6 brings the router's own routed timing to sign-off's and holds
every net to 0.8 ns of slew. The plan was checked against sign-off's run
folders, the platform's layer values, the order of the flow's sessions and
release 1.5's margins and cell counts.

====== ======================================== ======== ======================================== =================================
id     failing case                             severity fix                                      covered by
====== ======================================== ======== ======================================== =================================
FC-1   The routed extraction ran under the      high     The routed extraction runs in the open   ``make spef-compare`` (flow
       platform's layer values, whose vias are           extractor from the routed DEF with the   against sign-off, net by net, at
       a tenth of the technology LEF's, and a            kit's rules and the LEF's cut            each corner) and ``make
       fitted estimate would leak into it the            resistances, once, with each corner's    correlation`` at both grades in
       same way.                                         capacitance scaled as sign-off's; the    the release run; the
                                                         fitted values are sourced for the        correlation record
                                                         estimates before routing only.
FC-2   The flow read the constraints before it  high     The constraints are read again after     the port classes of ``make
       extracted, so its port reference                  every extraction, after the clock tree   correlation`` at both grades;
       registers were picked without wires.              and on global route, and the parasitics  the routed repair's output
                                                         once more after them; the routed repair  paths in the correlation record
                                                         times the outputs.
FC-3   Hold margins derived from the routed     high     Each level's hold margin is derived      ``make stage-difference`` and
       agreement fail where a level last                 where it last repairs: the partition's   ``make hold-difference`` in the
       repairs hold before its final wires.              after its routed repair, from what the   release run, flat timing at the
                                                         routing of the new cells takes back;     fast corner; the hold margins
                                                         the top's at global route, from the      record
                                                         global route's reading against the
                                                         routed one and flat timing.
FC-4   Ceilings at release 1.5's counts leave   medium   The ceilings stay release 1.3's 25,443   ``make power-targets`` and ``make
       no room for the slew repair, and the              and 8,854 cells with release 1.4's       cell-classes`` in the release
       top's routed repair only sized.                   power goals; the slew repair's cells     run; the estimate in the
                                                         were estimated before the first layout   correlation record
                                                         run; the top's routed repair may buffer.
FC-5   The slew limit holds the 136 MHz grade   medium   None: slew is a property of the layout   sign-off's electrical check at
       too, and release 1.5's layouts fail it.           and the same at both grades; release     both grades
                                                         1.5 stays signed off under the lock of
                                                         its own release.
====== ======================================== ======== ======================================== =================================

Review of the spare cells
-------------------------

Release 1.7 adds spare modules to both levels and takes the ID's revision
field from tie cells. The plan was checked against the flow's order of
sessions, the kit's fanout limit, the clock-gate check and the real shapes
of both floorplans.

====== ======================================== ======== ======================================== =================================
id     failing case                             severity fix                                      covered by
====== ======================================== ======== ======================================== =================================
SC-1   dont_touch on live spare flops and       high     The modules are created after the first  ``check_spares`` after every
       gates stops the chain stitch, the clock           global placement and before the stitch;  stage of both levels (a stage
       tree and the reset tree, and spares               dont_touch goes on the spare gates, the  stops on a fault), ``make
       added after the stitch are on no chain.           ties and the tie nets only.              spare-check`` and its probe, the
                                                                                                  chain lengths in the place logs
SC-2   One pair of ties a module drives 12 to   medium   Three ties a module, both polarities,    sign-off's electrical check
       20 inputs, over the fanout limit of 8.            at most 8 tied inputs each.              (fanout) at both grades
SC-3   The clock-gate check fails every spare   medium   Spare gates are held to their own rule   ``make gate-checks`` and ``make
       gate, whose tied enable has no timing             (enable from a tie of their own module   gate-checks-probe`` at both
       arc.                                              or from its first flop with D tied low,  grades
                                                         test enable from scan_en) and reported
                                                         apart; any other gate with a tied or
                                                         untimed enable still fails.
SC-4   A 150 um reach gives about 44 modules    medium   A 200 um reach to a complete module,     ``make spare-reach`` and its
       in the partition and 28 at the top, and           sites derived from the floorplans        probe; the cell classes and
       mouth modules do not reach the capture            (30 modules in the partition, 16 at      ``make power-targets`` in the
       rows along the banks.                             the top), modules inside the channel     release run
                                                         regions; ceilings are release 1.3's
                                                         with the planned spares.
====== ======================================== ======== ======================================== =================================

The first trial layouts found two more cases. A tie net named like its
instance (``spare_0_tielo1``) made sign-off's SPEF reader take the net's
nodes for pins of the tie, so 90 nets read as unannotated; the nets are now
named ``spare_<k>_<tie>_net``. The timer holds a clock gate's output at 0
when its enable is tied low, whatever the test enable, so the spare flops
had no clock in either mode and the scan inputs after them were
unconstrained. Tied high, the enables clocked every spare flop in
functional mode and put the top's own logic over its power goal (release
run 27). In the partition the enable now comes from the module's first
flop, whose D is tied low, so reset closes the gate and the timer sees a
clock in both modes; at the top that enable made the setup repair at global
route upsize about 800 cells of the strip and the routed top missed setup,
so the top's enables stay tied high. The clock-gate check allows either as
a spare gate's enable (spare cells record).

Review of the pilot timing and the tracker's restart
----------------------------------------------------

Two cases fail under release 1.7's rules. Each changed the specification's
rule, the RTL, the reference model and the benches' models.

====== ======================================== ======== ======================================== =================================
id     failing case                             severity fix                                      covered by
====== ======================================== ======== ======================================== =================================
PT-1   A constant demodulator error of 8j + 4   high     Differences of -6 to 6 cycles are        ``moves`` run: 12 blocks of an
       cycles: the move leaves -4, which moved           ignored. A move leaves at most 4         error of -20 cycles, and errors
       back, so every other block was moved              cycles, 5 with one cycle of jitter,      of 7, -7 and 6 cycles at the
       and dropped for ever. An error of 8j + 3          while an error of one frame read with    band's edges; ``strobes``: 12
       with one cycle of jitter did the same.            jitter (7 to 9 cycles) still moves.      blocks of 27 cycles with -1, 0
                                                                                                  and +1 cycle of jitter; one move
                                                                                                  each, every later block written
PT-2   With element 0 of a partition silent,    high     Each skipped update moves the start      ``beam`` run: element 0 silent
       every pass from the start vector gives            vector's 4096 to the next element, so    on every partition, an update in
       zero, the update is skipped and the same          the next pass starts on another          every pass from the second and a
       vector is loaded again, so the weights            element. The reset value and everything  coherent pilot over the other 60
       stay at reset. A converged partition              up to the first skip are unchanged.      elements; partition ``tracker``
       with a dead element 0 falls into this                                                      and ``trace`` runs: a converged
       after one faded block.                                                                     partition with element 0 dead
                                                                                                  through one faded block
====== ======================================== ======== ======================================== =================================
