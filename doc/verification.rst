.. ============================================================================
.. verification.rst  -  test plan of ctb
.. ============================================================================

==============================================
Coding-tree binarizer (ctb): verification plan
==============================================

1. Environment
==============

The block is verified at its ports by one self-checking testbench,
``tb/ctb_tb.sv``, against a reference model. Both are written from
*Coding-tree binarizer (ctb): interface specification* alone, without the RTL.
The testbench instantiates ``ctb`` once as ``dut`` with its default parameters
(``LANES`` = 3, ``RING_NODE`` = 1) and drives every port.

The parts of the environment are listed below.

=============================  ====================================================
File                           Contents
=============================  ====================================================
``model/ctb_model.py``         Reference model of the whole block, records to bins
``model/test_model.py``        Unit tests of the model on hand-worked cases
``model/gen_cases.py``         Generator of every run's stimulus and expected bins
``tests/cases/NAME/``          Generated files of run ``NAME``
``tb/ctb_tb.sv``               Testbench, top module ``ctb_tb``
``scripts/reset_xcheck.sv``    Four-state check of the control outputs and bin slots
                               at reset
=============================  ====================================================

The simulator commands are in ``tools/bench.mk``.

1.1 Reference model
-------------------

The model follows sections 3 to 8 of the interface specification. It takes
the configuration of each picture and the record stream of each lane, walks
the rows in wavefront order, and returns for every lane the bins in order, the
count of CUs and errors, the line-buffer writes and lookups of its CTUs
(sections 6.2 and 10), and the span of every row in records and bins. It
keeps a map of coded CUs at 4x4 granularity, so neighbours are read as the
specification defines them and not through the line buffer's layout. It also
holds the range rule of a commit (section 7.2), which names every rule that a
set breaks. It has no notion of time. Throughput, latency, bank arbitration and
the ring's timing are judged by the testbench alone.

The unit tests type in figures from the specification and from H.266. They
cover the TR, TB and FL binarizations, the MPM list in each of its cases, the
allowed splits at the picture boundary and at the size limits, the split and
MIP context indices, the case of R4 (MPM index 2 for mode 18), the bins of
64x128 and 128x64 CUs under MaxBt 128 and the error of a MIP, ISP or LFNST
element on them, the commit rule with its size unit and
MaxMtt limit, and the recovery after truncated and illegal CTUs, after an MPM
list error and a walker error in one CTU, after a faulty ctu_start record in
mid-CTU, and across the bottom edge. They also count the writes of a one-CU
CTU, of a CTU with 8-wide CUs along its bottom edge and of a right-edge CTU of
four columns, and the lookups of a CTU whose top-edge nodes start at three
columns.

1.2 Generated cases
-------------------

The generator walks each picture with the model and picks a legal record at
every node from a smooth random field of detail and direction, so flat areas
give 128x128 CUs and textured areas give 8x8 CUs. Some runs script the splits
of chosen CTUs and leave their modes to the generator. Error runs then alter
the generated records, and the model is run again on the altered streams to give
the expected bins. Each run has three files, and the first line of each names
the generator, the run, the seed and the arguments.

===============  ==============================================================
File             Line format
===============  ==============================================================
``records.hex``  Flag nibble and 64-bit record. Flag bit 0 marks a record whose
                 node sends bins. Lane ``l`` starts at address ``l * 2^15``.
``bins.hex``     Bits 8:0 ctx, 9 bypass, 10 value, 11 last bin of a CU, 12 first
                 bin of a record. Lane ``l`` starts at address ``l * 2^17``.
``script.hex``   Operation (8 bits), three arguments (24, 32 and 64 bits) and a
                 comment that names the step
===============  ==============================================================

``python3 model/gen_cases.py`` rewrites every run from seed 1. A run is
rewritten alone by naming it, and ``--seed`` draws another set.

The lane count is one constant in each of ``model/ctb_model.py`` (``LANES``,
which the generator takes) and ``tb/ctb_tb.sv``. Picture heights that must
give every lane the same number of rows are derived from it. Every script
starts with the lane count that it was generated for, and the testbench
compares it and the count in the ID register with its own before any traffic.

Every directed case is walked by every lane, because a fault may sit in one
lane's instance alone. Cases that need a row above stand on rows 1 to
``LANES``, cases on one lane's rows are repeated with the lanes' parts turned
round, and the generator stops when a lane misses an error case. It also stops
when a scripted CTU is never walked.

2. Testbench
============

2.1 Stimulus
------------

The testbench is driven by the run's script, which orders resets, ring
accesses, segments of traffic and waits. A segment is the traffic between two
core resets, and every segment starts at row 0 of a picture on lane 0. The
ports are driven as follows.

=====================  =========================================================
Port                   Driven by the testbench
=====================  =========================================================
``clk``                Period from ``+period_ns``, 1.176 ns by default, and
                       1.000 ns in the 1 GHz grade's sign-off runs
``ring_clk``           10 ns, starting 3.3 ns after ``clk`` so the phases drift
``rst_n``              High at time 0 and low 1 ps later, then changed just
                       after a clock edge or at a given offset into the cycle
``ring_rst_n``         As ``rst_n``, against ``ring_clk``
``cu_*``               One stream a lane, with random gaps, a fixed spacing or
                       holds at a record, as the run asks
``bin_ready``          High, random, with random long stalls, or held low
``ring_in_*``          Frames from a queue, each held until accepted
``ring_out_ready``     High, random or held low
``test_mode``          0, and 1 in one phase of core_reset and of ring_reset
``scan_*``             0
=====================  =========================================================

Every run configures PIC_SIZE, PARTITION and TOOLS and commits them before the
core reset is released (section 8). A picture whose configuration differs from
the one before, or that must keep its set across a refused commit, is held back
as follows. The lane of its row 0 is stopped before the last record of the row
it walked ``LANES`` rows earlier, so it cannot start the picture. The commit is
written once row 0 of the previous picture has sent a bin, and the lane is
released 40 ring cycles after the commit has been acknowledged.

2.2 Checks
----------

The checks below run in every run and stop the run at the twentieth failure.

==========================================  ========================================================
Check                                       Rule
==========================================  ========================================================
Bins                                        Every bin of every lane against the expected stream in
                                            order, with beats grouped freely
Beat format                                 bin_count from 1 to 4, slots at and above bin_count all
                                            0, ctx 0 on every bypass bin
Bin handshake                               A beat offered and not taken stays valid and unchanged
                                            at the next edge, unless rst_n has fallen
Records                                     Every record of the segment is accepted
Core reset                                  cu_ready and bin_valid low at every edge with rst_n low,
                                            and cu_ready low for 10 ns after rst_n rises
Bin port after a core reset                 bin_count and every bin slot of a lane 0 at every edge
                                            from the second edge with rst_n low to the lane's first
                                            beat
Ring reset                                  ring_in_ready and ring_out_valid low at every ring edge
                                            with ring_rst_n low
Ring frames                                 Frames leave in the order they were accepted. Requests
                                            to this node come back as responses with the expected
                                            data, every other frame unchanged. A frame held in the
                                            node when ring_rst_n falls is dropped.
Ring handshake                              As for bins, on ring_out
Lane count                                  ID reads 0x43544200 + LANES with the testbench's LANES,
                                            and the cases were generated for the same count. The
                                            run stops at once otherwise.
Registers                                   ID, configuration, COMMIT, ERROR, ERROR_COUNT and
                                            CU_COUNT read back as the model gives them
BANK_CONFLICTS                              At most (2 * LANES - 1) * 8 = 40 for every core cycle
                                            since rst_n last rose, and never below the previous read
                                            since then unless the 32-bit count could have wrapped
Throughput                                  At least 125 * LANES = 375 CUs per 1000 cycles over the
                                            block, and 125 on each lane, in runs that measure it
Latency                                     First bin of each record within the limit of section 10
                                            of the specification, in runs that ask for it
Line-buffer accesses                        Writes and reads at the eight bank macros over each
                                            segment that runs to its end, equal to the model's
                                            count once the last write-back has ended
Test mode                                   A frame offered across a ring reset is accepted in fewer
                                            ring cycles after ring_rst_n rises with test_mode at 1
                                            than at 0. After a core reset, cu_ready rises no later
                                            with test_mode at 1 than at 0 at each of ten release
                                            phases, and earlier at one of them at least.
Watchdog                                    A limit on core cycles for the run, and a limit on
                                            every wait
==========================================  ========================================================

A check is armed once its reset has been seen low at two edges, so no output is
judged before a reset has acted. Both resets fall 1 ps after time 0, since a
reset that is low from time 0 gives the asynchronous synchronizers no edge to
act on, and a random start state would then reach the outputs. A run ends by
printing ``BENCH PASS`` or ``BENCH FAIL``, and a failing run then raises
``$error``.

The throughput limit follows from section 10: a lane finishes a CU in at most
8 cycles. A lane's rate is measured between 10% and 90% of its own CUs. The
wavefront chains the lanes, so in these runs, whose lanes carry alike rows, a
lane held back holds back the others and the lane figures agree with the
block's within a few CUs. A lane whose rows are much sparser than the rest
could fall below 125 without a fault, so the generator refuses a measured
segment in which a lane holds less than 80% of an even share of the CUs.

BANK_CONFLICTS is bounded by the 8 banks, each of which grants one of at most
2 * LANES requests a cycle. Its copy on the ring may be two transfers
old, which only lowers the value read, so the bound holds for the copy. The
counter is cleared by the core reset, so no run reads it within two transfers
of one. The test-mode checks assume only that a synchronizer delays the release
by at least one cycle, so bypassing it cannot make the first acceptance later.

The line-buffer accesses are counted by the macro model ``fakeram7_256x32``
itself, in the package ``ctb_bank_access`` that the testbench reads, so the
count needs no hierarchical path and works the same on a netlist. A write is a rising clk edge
with ce_in and we_in high, a read one with ce_in high and we_in low. The
expected counts follow from sections 6.2 and 10 of the specification: each CTU
writes one entry every g columns up to its last column inside the picture, and
each CTU below row 0 of a picture reads once for each column in which a
top-edge node starts. The count is cleared at the start of a segment and
compared after the segment's last bin, once the writes have reached the
expected count or 20,000 cycles have passed, and 100 cycles later.

After a core reset, cu_ready waits for the first configuration transfer, whose
request is sampled on ring_clk, so a release that comes a few core cycles
earlier shows only where it moves the request across a ring edge. The core
reset check therefore releases rst_n ten times in each mode, 171 core cycles
apart, which moves the release by 1.096 ns against ring_clk each time and
covers a ring period in all. The test-mode releases repeat the functional ones
2500 core cycles later, twice the 1250 cycles (1470 ns) after which clk and
ring_clk return to the same phase, so each pair of releases sees the same
phase. A bypass that removes at least one cycle makes cu_ready rise a ring
period earlier at one phase at least, and at every other phase at the same
cycle. In the current design two of the ten phases rise 8 cycles earlier in
test mode. With the core bypass forced off in a copy of the testbench, all ten
phases are equal and the check fails.

2.3 Figures
-----------

The figures below are printed as ``FIGURE NAME N``.

=============================  ================  ==============================================
Figure                         Run               Measure
=============================  ================  ==============================================
``cus_per_kcycle``             workload          CUs finished on all lanes in 1000 cycles,
                                                 between 10% and 90% of the run's CUs
``laneL_cus_per_kcycle``       workload          As ``cus_per_kcycle`` for lane L alone,
                                                 between 10% and 90% of its CUs
``lanes``                      workload          Lane count read from ID
``workload_bank_conflicts``    workload          BANK_CONFLICTS at the end of the run
``one_cu_cus_per_kcycle``      one_cu            As ``cus_per_kcycle``, CTUs of one CU, and
                                                 ``one_cu_laneL_cus_per_kcycle`` for each lane
``banks_cus_per_kcycle``       banks             As ``cus_per_kcycle``, CTUs of four CUs, and
                                                 ``banks_laneL_cus_per_kcycle`` for each lane
``bank_conflicts``             banks             BANK_CONFLICTS after the first segment
``row_end_bank_conflicts``     banks             BANK_CONFLICTS after the segment of M1, M2, M5
``dense_row_bank_conflicts``   banks             BANK_CONFLICTS after the segment of M3
``latency_max_cycles``         latency           Largest latency seen
=============================  ================  ==============================================

Every read of BANK_CONFLICTS is also printed with the cycles since the core
reset, and the latency run prints the largest latency of each lane.

2.4 Reading a failure
---------------------

A failure names the lane and the bin's index in the run's expected stream.
``+trace_lane=N`` prints every beat of lane N with the index of its first bin,
and ``LaneResult.locate`` in the model gives the picture, CTU, node and record
that sent a given bin.

3. Runs
=======

There are twelve runs, chosen by ``+test=NAME`` and optionally ``+seed=N``,
which changes only the random gaps and stalls. Cases R1 to R13 and S1 to S5 are
those of *Coding-tree binarizer (ctb): design review*, and M1 to M5 those of
section 6.4 of the interface specification. A run of several segments applies a
core reset between them and commits the next segment's set during it.

3.1 Normal operation
--------------------

The runs below check throughput and the normal flow of records and bins.

===============  ================================================  =====================================  ======
Run              Traffic                                           Checks beyond section 2.2              Cases
===============  ================================================  =====================================  ======
workload         One picture of 7680x1536, twelve rows, four a     Sustained rate of at least 375 and     R2,
                 lane, a mix of CU sizes from one-CU CTUs to 8x8   lane count. BANK_CONFLICTS read at a   S1
                 CUs and intra modes spread as in real content,    quarter, half and three quarters of
                 bin_ready high                                    the run. It is the longest run and
                                                                   gives the activity for power.
one_cu           7680x1920, fifteen rows, five a lane, every CTU   Rate of at least 375 over 900 CUs,     R2, S1
                 one 128x128 CU                                    row changes included
banks            7680x768 on all three lanes, two rows a lane,     Rate of at least 375 and bank          R3,
                 every CTU four 64x64 CUs. Then two segments of    conflicts in the first segment. Bins   S1,
                 fast one-CU CTUs mixed with dense CTUs, whose     of the top-edge nodes that read the    M1,
                 bottom edge is split to 8-wide CUs so that they   entries written back under bank        M2,
                 write back 16 entries, and with CTUs whose top    conflicts                              M3, M5
                 edge is split so that their right children look
                 up entries (table in section 3.4)
latency          384x512, four rows, the fourth on lane 0 again,   Latency of every record that sends     R2
                 records 16 cycles apart. Each row is released     bins, at most 10 cycles, on row 0
                 300 cycles after the row above has sent its last  without lookups and on rows 1 to 3
                 bin, so rows 1 to 3 look up entries that no bank  whose top-edge nodes look up
                 or row holds back
contexts         1024x512 with MTT-heavy trees, MIP in 40% of the  Split and MIP contexts that read the   R1,
                 CUs that may use it, and the CTUs of case R4      CU closed just above, MPM index 2.     R4,
                 with exactly its modes on rows 1 to 3. Then       Intra bins of 64x128 and 128x64 CUs,   M4,
                 2048x768 with MaxBt 128 and every tool: the six   which code no MIP, ISP or LFNST flag.  M5
                 CTUs of 64x128 and 128x64 CUs on each of rows 3   Every even column of both above
                 to 5, and the eight TT_VER cases of M4 on each    stores looked up on every lane, 384
                 of rows 1 to 3. Then 1024x512, whose rows 1 to 3  lookups, each with the MIP context
                 split their top edges to 8x8 CUs without MIP      of the CU that asked for it
                 under bottom rows of 8x8 CUs, with MIP in every
                 other pair of CTUs, with random gaps and
                 bin_ready high 60% of the time
random           Five pictures with random limits and all tools,   Bins across pictures under random      none
                 random fields in the ignored record bits,         limits, ignored fields ignored
                 random ready and gaps
===============  ================================================  =====================================  ======

3.2 Limits, errors and stalls
-----------------------------

The runs below check the boundary, error and flow-control cases.

===============  ================================================  =====================================  ======
Run              Traffic                                           Checks beyond section 2.2              Cases
===============  ================================================  =====================================  ======
boundaries       Seven pictures: sizes that are not multiples of   Implicit splits and depthOffset,       R7,
                 128, pictures of 1, 2, 4 and 64 rows, which are   a wider picture after a narrower one   S3
                 not multiples of the three lanes, 8x8, 8192x8,    without a hang. Write-back count of
                 8x8192, and MinQt 64 so that boundaries split     right-edge CTUs, whose step g ignores
                 by BT. Then seven pictures of 272 to 368 by 384,  the columns outside the picture
                 whose right-edge CTUs of 4 to 28 columns hold
                 wide CUs and follow CTUs with 8-wide CUs along
                 their bottom edges
errors           Three segments of 1512x3072 with MaxBt 128,       ERROR, exact ERROR_COUNT and           R7
                 eight rows a lane. In each one lane is clean,     CU_COUNT, the recovery at the next
                 the next has 25 faulty CTUs, and the last has     CTU start, the clean lane unaffected,
                 the recovery cases of table 3.2.1 and the sweep   ERROR not writable
                 of section 3.2.2. The parts turn round from
                 segment to segment, so every lane takes each.
                 The faulty CTUs hold each reserved kind, a
                 missing and an early ctu_start, truncation
                 inside and at the end of a row, illegal and
                 refused splits, a CU record at a boundary node,
                 each out-of-range field, elements that are not
                 coded (MIP, ISP and LFNST also on 64x128 and
                 128x64 CUs), and ref_idx with a mode outside the
                 MPM list. Then two pictures of 1000x1000 with
                 MinQt 64 and 14 faulty CTUs across the right and
                 bottom edges, one of them the first picture's
                 last CTU. Then 1512x6144 with the sweep of
                 section 3.2.2 twice on every lane, records four
                 cycles apart.
stalls           1280x1016. bin_ready is high 40% of the time on   Handshakes under back-pressure         none
                 lane 0, random with stalls of 64 cycles on
                 lane 1, and random with stalls of 300 cycles on
                 lane 2, then of 1500 cycles once half of lane
                 2's bins have passed. 30% valid gaps on every
                 lane, ring_out_ready at 50%
===============  ================================================  =====================================  ======

3.2.1 Recovery cases
~~~~~~~~~~~~~~~~~~~~

The errors run places the cases below on every lane, the last three in the edge
pictures, each followed by a clean CTU. The generator runs the model on the
altered streams and checks that every faulty CTU has exactly the errors listed,
and that no other CTU has any.

==============================================================  ======
Case                                                            Errors
==============================================================  ======
Illegal split mode at the first node of a CTU                   1
Out-of-range field in a one-CU CTU                              1
Out-of-range field on the last node of a CTU                    1
A second faulty record among the discarded records              1
MPM list error, then a walker error later in the same CTU       2
A truncated CTU whose next ctu_start record is itself faulty    1 + 1
The next CTU's start arriving while the defaults are walked     1
Faulty last CTU of a row, five stray records, discard across    1
the row change
Error ahead of the edge nodes, whose splits are then inferred   1
CU record at an edge node below the root                        1
Reserved kind at the root of an edge CTU                        1
==============================================================  ======

3.2.2 Errors in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An MRL record whose mode is Planar or outside its MPM list is found late, by the
MPM list check of section 3.3, while the walker finds a fault in a later record
early. Every lane in turn places such a record and then a walker fault 0 to 6
records later, three times for each distance, with the fault a reserved kind,
an illegal split or chroma_mode above 4, and an illegal split or lfnst_idx 3.
At distance 0 the MRL record is itself faulty and counts once. No MRL record
lies between the two, so neither error moves another. Whichever distance makes
the two errors meet in one cycle, the lane's ERROR_COUNT must count both.

With records back to back, no distance brought the two errors into one cycle on
lane 0, so a count that drops the second error of such a cycle went unseen. The
last segment of the run therefore repeats the sweep twice on every lane with
records offered four cycles apart, where some distances do meet.

3.3 Configuration and resets
----------------------------

The runs below check the configuration copies and each reset alone.

===============  ================================================  =====================================  ======
Run              Traffic                                           Checks beyond section 2.2              Cases
===============  ================================================  =====================================  ======
config_change    29 pictures and six sets, with lanes on two       Each picture walked with one whole     R5,
                 pictures at once. The last row of the first       set. A late lane keeps the old set.    S2,
                 picture gets its first record only after row 0    An uncommitted write has no effect.    S3,
                 of the next has sent bins. PIC_SIZE is written    Every refused commit sets COMMIT[1]    S4
                 during one picture and committed with PARTITION   and the next picture keeps the old
                 during the next. Before each of 22 pictures a     set. The next accepted commit clears
                 commit that breaks one range rule is refused      COMMIT[1].
                 (table 3.3.1). The last two pictures take sets
                 at the edges of the rule.
core_reset       Four segments of 1280x1024 under one set.         Ports low in reset, bin port 0 until   R6,
                 rst_n rises with a record offered at the first    the first beat, the set kept,          R8,
                 edge after it. It falls just after an edge while  counters cleared, no stale bins.       S4
                 a beat and a record wait on lane 2, and later     Traffic restarts in test mode.
                 300 ps into a cycle. The fourth segment runs      cu_ready after a release no later in
                 with test_mode at 1. Then ten core resets in      test mode at any phase, and earlier
                 each mode, released at ten phases of ring_clk     at one at least (section 2.2)
ring_reset       Three pictures. ring_rst_n falls 3.3 ns into a    Ports low in reset, the held frame     R8,
                 ring cycle while one frame is held in the node    dropped and the offered one answered   S5
                 and the next is offered, and the offered frame    with reset values, core traffic
                 stays valid through the reset. Frames for other   unaffected, the core's copy kept for
                 nodes and a response addressed to this node are   the next picture, writes to read-only
                 mixed with requests. At the end ring_rst_n is     and unlisted addresses, the first
                 pulsed once with test_mode at 0 and once at 1,    acceptance earlier in test mode
                 a frame offered throughout.
===============  ================================================  =====================================  ======

The revision case ``ring_reset_base3_rev0`` carries ring_reset's script,
records and bins with three frames added at its end: a write of 0xFFFFFFFF
to REVISION (0x06), which must be acknowledged and change nothing, a read of
REVISION that must return 0x00000300 (base revision 3, metal revision 0), and
a ring sync. The bench holds twelve runs, the most that sign-off allows, so
the revision case takes ring_reset's run in the design files, and ring_reset
itself still runs in CI. The reference model writes it for four lanes
(``ring_reset_base3_rev0_4lane``) and for metal revision 1
(``ring_reset_base3_rev1`` and ``_4lane``, read 0x00000301), which CI runs on
the RTL at ``CTB_METAL_REV`` = 1. The cases of base revision 1
(``ring_reset_rev0``, ``ring_reset_rev0_4lane`` and ``ring_reset_rev1``,
reads of 0x00000100 and 0x00000101) are kept for the layouts of releases 1.4
and 1.5 and fail on this RTL at their REVISION read alone. Each case fails on
RTL of another revision.

The set hand-over of section 8 of the interface specification has two cases
and rule 2 of its section 6.3 one, each at three and four lanes. None is one
of the twelve runs of the design files, and CI runs them on their own.

===================  ==========================================  ======================================
Run                  Traffic                                     Checks beyond section 2.2
===================  ==========================================  ======================================
commit_timing        Five segments, each after a core reset.     Each picture walked with the set
                     Each picture is held at its first record    committed before its first record,
                     until its set has been committed and 40     which gives other bins than the set
                     ring cycles (100 with the block idle) have  before it (the generator checks this)
                     passed, and the next set is committed only
                     after its first bin. The block idle
                     between two one-row 256x128 pictures; a
                     commit right after the reset with one-row
                     pictures on the other lanes; the same with
                     lane 0 held; pictures of fewer rows than
                     lanes; a late commit in a picture of more
                     rows than lanes
wider_above          A picture 896 wide of LANES - 1 rows, a     The held row reads the entries of the
                     128x128 picture on lane 0 and a picture     wide picture's row above it, which the
                     640 wide. The wide picture's last row is    third picture's entries would change
                     held at its first record of CTU 2 until     (the generator checks this)
                     the narrow row has completed and the third
                     picture's row 0 has passed CTU 1
commit_after_error   A picture of one row a lane, 384 wide,      The second picture walked with the
                     under set A, whose CTUs are a QT split      set committed before its first record
                     and four 64x64 CUs. The first CU of the     and not with set A, which gives other
                     last CTU of row 0 has chroma_mode 7, and    bins (the generator checks this), and
                     lane 0's other three records of that CTU    one error on lane 0
                     are held until every bin of the picture
                     has left, then given to lane 0, which
                     discards them. Set B (592x48) is then
                     committed, and the second picture, on
                     lane 0, is sent 40 ring cycles and 425
                     cycles later
===================  ==========================================  ======================================

On the RTL of base revision 1 commit_timing fails at its first set change
(lane 1, bin 1) and wider_above at split_cu_flag of CTU 2 of the held row
(context 7 for 6 at three lanes, 8 for 7 at four). Without the hold
wider_above passes there. On the RTL of base revision 2 commit_after_error
fails at the second picture's first bin at three and four lanes (lane 0, bin
121: value 1 where 0 is expected), since the lane takes set A at the first
discarded record.

The write case ``errors_write_rev0`` carries the script, records and bins of
errors with ones written to ERROR after each of its five segments, in turn
every bit (0xFFFFFFFF), the three lane bits, the lanes set, every bit and
lane 2. Each write is followed by 40 ring cycles and a read that must return
ERROR as it was read before the write, then by a write of 0 and a second such
read. At metal revision 1 a read 25 ring cycles after a write already returns
the lanes cleared, so the case passes on the main RTL and fails on the RTL of
metal revision 1, where all 10 reads after the writes return the written
lanes cleared. The generator writes the case only when it is named. It is not
one of the twelve runs of the design files and runs on its own
(``make -f tools/bench.mk bench BENCH_RUNS=errors_write_rev0``).

3.3.1 Refused commits
~~~~~~~~~~~~~~~~~~~~~

The series of config_change starts from a base set of 256x256, log2 MinCb 4,
log2 MinQt 4, MaxMtt 4, log2 MaxBt 7 and log2 MaxTt 6. Each refused set below
changes the base as listed and also clears TOOLS[0], so a set committed by
mistake would change the next picture's bins. Each commit is followed by a read
of COMMIT, 40 ring cycles for a transfer, and the release of the next picture.

===========================================  ===============================================
Rule broken                                  Refused set
===========================================  ===============================================
Width from 8 to 8192                         Width 0, width 8208
Width a multiple of 8                        Width 388
Width a multiple of MinCb                    Width 392
Width a multiple of MinQt when MaxMtt is 0   Width 272, log2 MinQt 5, MaxMtt 0
Height, as for the width                     Heights 0, 8208, 532, 536, and 272 with log2
                                             MinQt 5 and MaxMtt 0
log2 MinCb from 3 to 6                       log2 MinCb 2, log2 MinCb 7
log2 MinQt from log2 MinCb to 6              log2 MinQt 3, log2 MinQt 7
MaxMtt up to 2 * (7 - log2 MinCb)            MaxMtt 7, MaxMtt 9 at log2 MinCb 3, MaxMtt 3
                                             at log2 MinCb 6, MaxMtt 15
log2 MaxBt from log2 MinQt to 7              log2 MaxBt 4 with log2 MinQt 5
log2 MaxTt from log2 MinQt to 6              log2 MaxTt 4 with log2 MinQt 5, log2 MaxTt 7
===========================================  ===============================================

Before the series a set with log2 MinQt below log2 MinCb is refused during a
picture of another set. After it, 400x272 with log2 MinQt 5 and MaxMtt 6 (the
limit at log2 MinCb 4, sizes that are multiples of MinCb only) and 416x288 with
MaxMtt 0 (multiples of MinQt) are accepted and walked.

3.4 Model-check cases
---------------------

Each case of section 6.4 of the interface specification has a directed case,
listed below, and every lane walks it. The bench sees only the ports, so it
cannot show that a given interleaving took place. It shows that banks were busy
(the figures of section 2.3) and checks the bins that depend on the entries
involved: the split and MIP contexts of top-edge nodes and of nodes below the
TT parts.

====  =============  =================================================================
Case  Run            Directed case
====  =============  =================================================================
M1    banks          3072x1536: the last CTU of every row and a third of the others
                     are dense, the rest one CU, and half of the CTUs below row 0
                     split their top edge. Lanes end their rows with 16
                     write-backs queued at banks busy with the fast rows, while the
                     next row can start.
M2    banks          As M1. The rows below then look up the entries of the row ends.
M3    banks          3072x1024: 70% of the CTUs of the even rows are dense. The odd
                     rows split only their top edge, follow one CTU behind, and
                     look up entries beyond column 0, which are written last.
M4    contexts       Eight CTUs on each of rows 1 to 3 whose top-left or top-right
                     64x64 node, a 32x32 node or the top half of a 64x128 node is
                     split TT_VER, some with parts split again, below a CTU of one
                     CU, four 64x64 CUs, two 64x128 CUs or two 128x64 CUs, whose
                     step g is wider than the parts. The middle CU closes before the
                     third part looks up.
M5    banks          As M1. Each top-edge node of those CTUs is split QT, BT_VER or
                     TT_VER with a chance of 80%, down to 8 wide, so right children
                     look up entries of their own while the banks are busy. The CU
                     above differs from CTU to CTU and, under dense CTUs, from
                     column to column.
M6    wider_above    A narrow one-CTU picture between a wide picture and a
                     narrower one, the wide picture's last row held at CTU 2 until
                     the third picture's row 0 is past CTU 1 (section 3.3).
M7    commit_timing  Pictures held at their first record until their set has
                     crossed, with sets committed between pictures, right after a
                     core reset and late in a picture (section 3.3).
====  =============  =================================================================

4. Reset check
==============

``scripts/reset_xcheck.sv`` runs in the four-state simulator from a state that
is unknown in every flop and memory. Both resets are high at time 0 and fall
1 ps later, before the first clock edge. Valid and ready inputs are driven
and every data input stays unknown. From the third edge of each clock with its
reset low, and for 600 ns after both resets are released, cu_ready, bin_valid,
bin_count, ring_in_ready and ring_out_valid must be known at every edge, and
bin_count and every bin slot must be 0, since no record is offered. The check
fails when a reset is never seen to act.

4.1 SRAM clock assertions
-------------------------

Each SRAM clock pin is gated by its port's access (interface 11). Two kinds
of RTL assertion hold it, and they run in the four-state bench of CI
(``make -f tools/bench.mk bench-4state``), since the sign-off bench runs
without assertions. Each SRAM wrapper asserts that its gated clock is high in
a cycle exactly when its enable was high at the cycle's rising edge, and each
macro model asserts that every rising edge of a clock pin comes with that
port's enable. An unknown enable passes both. The faults below are planted
by the sign-off run of the first revision and must fail the four-state bench
with the message given.

=======================  ===============================================  ==========================================
Fault                    Change                                           Message
=======================  ===============================================  ==========================================
queue_read_clock_free    The read gate of every queue is always enabled   read clock pulse does not match a read
bank_clock_ungated       Every bank is clocked straight from the core     clk rises without ce_in
                         clock, past its gate
=======================  ===============================================  ==========================================

The ports never see such a fault, so the bench on its own cannot catch it.
The sign-off mutation check counts a mutant as caught when a run fails, as
equivalent (and leaves it out) when it proves the ports unchanged, and as a
survivor otherwise. A mutant that held a gate's enable high would change only
an SRAM clock pin and no port, and the sign-off bench runs without the
assertions, so it would be proved equivalent or survive. No mutant of run
r13's draw touched a gate. Mutant 16 of that draw, a bank enable stuck at 0
at the macro's ``ce_in``, was caught by the one_cu run.

5. Limits
=========

The environment leaves the following unchecked.

* BANK_CONFLICTS is bounded from above and checked for order, but its value
  depends on timing that the specification leaves free, so it has no lower
  bound and no expected value.
* The line-buffer accesses are totals over a segment. Writes or lookups moved
  between CTUs, banks or lanes with the total unchanged show only where the
  bins depend on the entries, and segments cut short by a core reset are not
  counted.
* The CU width is at least 8 (MinCb is at least 8), so top-edge nodes start
  only at even store columns and no step g of one column is ever correct.
  Logic that serves only odd columns or a step of one column cannot be
  reached from the ports.
* The model-check cases drive the orderings of section 6.4 as far as the ports
  allow, but whether a given interleaving took place cannot be seen from them.
* The core-reset bypass is judged through the first configuration transfer,
  at the resolution of ring_clk, so the check shows that test mode brings the
  release forward but not by how many core cycles. Scan shift is held at 0.
* ERROR_COUNT saturation and the wrap of CU_COUNT and BANK_CONFLICTS take more
  traffic than a run can hold.
* ``RING_NODE`` is checked at its default value only, and ``LANES`` at 3 and
  4 (section 6).
* A lane's figure agrees with the others' only where no lane starts a
  lighter row close behind a denser one (section 6.1). The floor of 125 CUs
  in 1000 cycles a lane is far below every lane's figure.
* A reset during a configuration transfer falls at a phase that the ring and
  core clocks choose, so each phase of the handshake is not forced.
* The specification does not say whether luma_mode is range-checked in a MIP
  CU, where it is ignored. The cases never put a value above 66 there.

5.1 Surviving mutants
---------------------

The sign-off mutation check draws 30 mutants over all modules and 20 in the
control logic. The mutants below survive every run, for the reasons given.
The numbers are those of the draw with the default seed.

======  ===============================================  ===============================================
Mutant  Change                                           Reason
======  ===============================================  ===============================================
20      In the context unit of lane 0, the readiness     The compare is two bits wide, so it serves
        of one store column compares the answer's        column 2 or 3. No node starts at column 3. The
        column with that column with bit 1 inverted      contexts run asks for column 2 in both stores of
                                                         every lane, with answers racing the walker under
                                                         random gaps and stalls, and the bins are
                                                         unchanged at eight seeds. No port sequence was
                                                         found that reaches it.
21      In the write-back step of lane 0, one column's   A column outside the picture holds no CU, since
        test for lying inside the picture uses that      the working store starts each CTU empty, and the
        column with bit 3 inverted                       CU of an inside column also covers a neighbouring
                                                         column, since every CU is at least 2 columns
                                                         wide. Adding one outside column or leaving out
                                                         one inside column cannot change the narrowest
                                                         CU, so g is unchanged. The boundaries run counts
                                                         the writes of right-edge CTUs of 4 to 28 columns
                                                         after CTUs with 8-wide CUs in every column of
                                                         both stores, and the count stays exact.
91      In the walker of lane 2, the bound that keeps    No run shows a change. The lookups stay at one
        the next CTU's column-0 lookup at most one CTU   for each top-edge column and the bins are
        ahead is always true                             unchanged, also in the latency run, where the row
                                                         above has completed before a row starts and the
                                                         wavefront never holds a lookup back, so some
                                                         other condition holds the lookup as well. The
                                                         specification fixes no issue time beyond "as
                                                         soon as the row above allows it", and an earlier
                                                         lookup cannot break the latency bound of section
                                                         10, which is an upper bound.
102     In store 0 of the context unit of lane 1, the    The contexts run looks up every even column of
        answer for one column is never written           both stores on every lane from an 8x8 CU without
                                                         MIP, whose MIP context depends on the answer.
                                                         The entry above differs in MIP from the one that
                                                         the store held before, and in the model a
                                                         flipped MIP flag at any of these columns of row
                                                         1 changes the bins. The bins are unchanged, so
                                                         the column is one that no node asks for, or the
                                                         loss is hidden from the contexts. No port
                                                         sequence was found that reaches it.
======  ===============================================  ===============================================

Two former survivors are now caught. A count that drops the second of two
errors in one cycle on lane 0 fails the errors run, through ERROR_COUNT_0 in
the segment whose records are four cycles apart. A write-back step taken as
the narrowest step whatever the widths fails the line-buffer count in nine of
the twelve runs.

6. Four lanes
=============

The testbench takes its lane count from the define ``CTB_LANES``, as the top
does (3 when it is not set). The four-lane derivative's design file sets it
to 4, and its runs take the cases of the same names with ``_4lane`` appended,
which ``model/gen_cases.py --lanes 4`` writes. With the define unset the
testbench runs the three-lane cases as before, and its twelve logs match
release 1.2's line for line. Every check of section 2.2 holds at four lanes,
with the throughput floor at 125 CUs in 1000 cycles a lane (500 in all). A
run whose case file is missing now fails, since ``$readmemh`` only warns of
it and an empty script ended the run at once with a pass.

The runs give the figures listed below (sign-off's bench, runs r15 and r16).

=====================================  =====================  ==========================
Figure                                 Three lanes            Four lanes
=====================================  =====================  ==========================
Workload, CUs in 1000 cycles           807 (269, 270, 269)    1,047 (269, 268, 269, 238)
One-CU CTUs, CUs in 1000 cycles        969                    1,292
Banks run, CUs in 1000 cycles          909                    1,199
Record to first bin, worst (cycles)    8                      8
BANK_CONFLICTS, workload               159                    249
BANK_CONFLICTS, banks run segments     3, 54, 34              79, 93, 21
=====================================  =====================  ==========================

The sign-off mutation check draws its own mutants at four lanes, since the
design it reads is another. Line coverage is 100% and branch coverage
99.75%, the saturation arm of the error total being the branch not reached.
On the RTL of base revision 3, 26 of the 30 mutants over all modules are
caught (bar 26), and 18 of the 20 in control logic (bar 14), in run r27. Two former survivors are caught by four-lane cases
that the three-lane cases, being locked, do not have: the errors case sends
its last segment's records 7 cycles apart, which puts a walker error and an
MPM error into one cycle on every lane (mutant 12, lane 0's second error
count bit), and the contexts case ends with a CTU split by BT down to 8x8 on
every lane, which fills all eight stack frames (mutant 93). The 7-cycle gap
was found in simulation, and the model, which is not cycle-accurate, cannot
check that the two errors still meet if the pipeline's timing changes. The
survivors are listed below.

============  ========================================  ==========================================
Mutant        Change                                    Reason
============  ========================================  ==========================================
20            Lane 3: a store's column count compared   No CU or stored entry is 4 wide, since the
              with bit 0 of a constant inverted         narrowest CU is 8 wide.
24            Lane 0: the compare of column 6 with a    Differs only where a neighbouring column
              store's column count, bit 3 inverted      is still searched and always holds the
                                                        same CU, since CUs are at least 8 wide and
                                                        8-aligned.
23            The answer tag's compare for column 5     An odd column. Lookups are issued for even
                                                        columns only, so no answer carries an odd
                                                        tag.
21            Lane 3: bit 1 of the column-0 prefetch's  The prefetch of CTU x waits until the row
              CTU index held at 1 in its compare with   above allows CTU x + 2 or has completed,
              the rows above's count                    so only the time of the lookup changes,
                                                        which the specification leaves free (read
                                                        from the RTL; no run shows a change).
95            The column-0 prefetch of CTU x + 2 goes   The row-above gate and the slot of each
              out once CTU x's root frees its slot      parity still hold, so only the timing of
                                                        the lookup changes (bank arbitration and
                                                        the conflict count), which the
                                                        specification leaves free.
103           Lane 3, store 1: the answer for one       Not analysed. The run does not name the
              column is never written                   column, and no run shows a change.
============  ========================================  ==========================================

The draw depends on the design, so the numbers differ from those of earlier
releases. None of commit_timing_4lane, wider_above_4lane and
commit_after_error_4lane, which run beside the twelve runs, takes part in the
mutation check.

6.1 Lane rates of the four-lane workload
----------------------------------------

At four lanes the workload gives lane 3 238 CUs in 1000 cycles against 268
to 269 on lanes 0 to 2. The difference comes from the wavefront order acting
on the case, not from a fault of the design. Lane 3's rows 7 and 11 hold
2,537 and 1,068 CUs, under lane 2's rows 6 and 10 with 2,869 and 1,549. Lane 3
finished its previous row held behind lane 2, so it starts each of these rows
only 1,072 and 226 cycles after lane 2. A lighter row catches up with the row
above it and then waits at the root of each CTU until the lane above has
written that CTU back, as the wavefront rules of the interface specification
(section 6.3) require. Row 11 ends 10 cycles after row 10. Inside its measured
window lane 3 waits 2,229 of 20,388 cycles for a column-0 prefetch, while
lanes 0 to 2 wait for none. Without these waits lane 3 would give 267, and it
takes 3.70 cycles of output a CU, as the other lanes do. The other causes were
measured and ruled out, as listed below.

=========================  ==============================================  ==============
Cause                      Figure from the run                             Effect
=========================  ==============================================  ==============
Load of the lane           6,070 CUs, 25.1% of the total, 12.36 bins a CU  None
Bank conflicts             39 of the 249 waiting requests, none of them    None
                           holding a node step
End of the run             Last 10% of its CUs at 270, outside the window  None
Measurement window         239 over the block's window (238 over its own)  None
=========================  ==============================================  ==============

The figures come from a trace of every lane's walker, prefetch and output
handshakes, bound into the lane in the simulator outside the project's bench
(which stays as released). The trace's lane rates equal the bench's printed
figures. Which lane falls short depends on the case. With the workload drawn
from seeds 2 and 3 (scratch cases, not released ones), lanes 2 and 3 fall to
264 and 265 and to 255 and 256, each time under a denser row, and lane 0
never waits, since it starts each row long after the lane before it has
started the row above. At three lanes the lanes wait only in their first
rows, before their windows open. No design change can recover the loss,
since a row never finishes before the row above it. The case generator's
check of each lane's share looks at lane totals and cannot foresee the
effect. About 100 of lane 3's idle cycles are restart bubbles after waits,
counted but not traced one by one.

7. Metal revision 1
===================

Metal revision 1 makes ERROR write-one-to-clear (*Coding-tree binarizer
(ctb): interface specification*, section 7.3). It is built as a metal-only
change on the routed layouts of base revision 3, so its RTL is kept as one
patch on the commit of those layouts (230b37b) and not in the main RTL. The patch
(``eco/metal1/ctb_metal1_base3.patch``) also holds the model's ERROR register, the
generator's clear steps, their unit tests, the case ``errors_clear`` and the
design file ``designs/ctb_metal1.json``, whose twelve runs take
``errors_clear`` in place of ``errors`` and keep ``ring_reset_base3_rev1`` in
place of ``ring_reset``. Releases 1.5 and earlier built the same change as a
patch on release 1.4 (commit 4fd068f), and base revision 2 as
``eco/metal1/ctb_metal1.patch`` on commit f44e8c1, which runs at commit
d8b31cb. The figures of sections 7.1 to 7.6 up to run r22 are of the copy of
release 1.4, those of runs r25 and r26 of the copy of f44e8c1, and those from
run r27 on of the copy of 230b37b. The targets of ``eco/metal1/metal1.mk`` are listed below.
Each works in a copy of the release commit in ``build/eco/metal1``, so the
main RTL, the testbench and every released case stay as they are.

==========================  =========================================================
Target                      Checks
==========================  =========================================================
``metal1-copy``             The release commit unpacked and the patch applied. Fails
                            when the commit is not in the clone, when the patch does
                            not apply, when it changes the testbench or a released
                            case, or when a file of the three-lane copy differs from
                            its digest in ``eco/metal1/copy_3lane_base3.sha256``.
``metal1-bench``            The copy's model tests, its cases of metal revision 1
                            against those that its model writes again, then the runs
                            and defines of its ``designs/ctb_metal1.json``
                            (``CTB_METAL_REV`` = 1). CI runs it.
``metal1-released``         The 20 released three-lane cases at metal revision 1. All
                            pass except ``ring_reset_base3_rev0``, which must fail
                            with exactly its REVISION read (0x00000301 where it
                            expects 0x00000300), ``errors_write_rev0``, which must
                            fail at its 10 reads after ones were written, and the
                            revision cases of base revision 1, which fail at their
                            REVISION read as on the main RTL.
``metal1-bench-4lane``      The copy's model tests, its two four-lane cases of metal
                            revision 1 against those that its model writes again, and
                            those two runs at ``CTB_LANES`` = 4 and ``CTB_METAL_REV`` =
                            1. CI runs it.
``metal1-bench-4lane-all``  The twelve runs of ``designs/ctb_4lane_metal1.json`` at its
                            defines. ``make signoff`` runs it.
``metal1-released-4lane``   The 18 released four-lane cases at metal revision 1 and
                            four lanes, judged as ``metal1-released`` judges the
                            three-lane ones, ``ring_reset_base3_rev0_4lane`` and
                            ``ring_reset_rev0_4lane`` being the listed differences.
``metal1-unit``             The unit bench of section 7.5 on the copy's RTL at three
                            and at four lanes.
``metal1-mutants``          Each mutant patch of ``eco/metal1/mutants/`` applied to the
                            copy's RTL and judged by ``errors_clear`` at three lanes,
                            the unit bench at three and four lanes, and
                            ``errors_clear_4lane`` and ``ring_reset_base3_rev1_4lane``
                            at four lanes (``CTB_LANES`` = 4). A mutant is killed when
                            any of them fails. A survivor, a mutant that does not
                            apply or build, and a run without a verdict fail the
                            target, and so does any of the runs failing without a
                            mutant.
==========================  =========================================================

Until the copy of base revision 2, ``metal1-released`` and
``metal1-released-4lane`` judged nothing, since a second macro of the same
name replaced their judge, so their passes in runs r21 and r22 say nothing
of the released runs. The judge now fails on a passing run listed as
changed, an unlisted failure and a wrong message (each seen).

The released ``errors`` run writes 0 to ERROR and passes at metal revision 1.
The copy's four-state bench (``errors_clear``, ``errors`` and
``ring_reset_base3_rev1``) and its reset check also pass. On the released RTL,
``errors_clear`` fails at its first read that expects a clear.

7.1 Model and bound
-------------------

The model's ``ErrorRegister`` follows the clear through the transfer as a
sequence of events: a write on the ring side, the capture that takes the ring
side over, the take that clears the core's sticky bits and holds the counters,
and the two resets. It has no notion of time. The generator adds the bench's
ring timing, which follows from the RTL at the bench's clocks. A transfer
takes 8 ring cycles, four on each half of the handshake (two synchronizer
stages, the steady check and the idle flop). The first capture comes 6 ring
cycles after ring_rst_n rises with the core's request waiting, and a frame is
accepted as many ring cycles after the one before it as the script waits
between them, two at least. For each read the generator replays the events at
each of the eight phases of the transfer and expects the lanes on which every
phase agrees. A ring reset fixes the phase, so reads after it expect every
lane.

The bound follows from these figures. A write waits 1 to 8 ring cycles for its
capture, 8 when it falls in the capture cycle itself. The take just after the
capture clears the sticky bit but holds the counters from before the clear.
The next take holds the cleared bit, and the capture after it copies the bit
to the ring, 16 cycles after the first capture. A read returns it from the
next cycle on, so the first read with the clear comes 18 to 25 ring cycles
after the write. ``errors_clear`` checks this at each phase. After a ring reset
it writes a lane at each of the eight positions in the transfer and reads it
one cycle before and one cycle after the first cycle that can show the clear.
The results are listed below.

==================================  ============  ============
Write accepted                      Still set at  Clear at
==================================  ============  ============
In the capture cycle                24            26
1 cycle after it                    23            25
2 cycles after it                   22            24
3 cycles after it                   21            23
4 cycles after it                   20            22
5 cycles after it                   19            21
6 cycles after it                   18            20
1 cycle before the next capture     17            19
==================================  ============  ============

A sweep outside the project's bench, with the ring node and the transfer
alone in the simulator, one write at each phase and one read at each delay
from 2 to 32 ring cycles, gave a first clear at exactly 25 minus the write's
position, for clk periods of 1.0, 1.176 and 3.0 ns. At 3.5 ns some transfers
take 9 ring cycles and a read 25 cycles after the write could still return the
bit, and at 5 ns one 30 cycles after it could.

7.2 The clear case
------------------

``errors_clear`` carries the script, records and bins of ``errors`` with the
steps below added. Each ERROR read expects the model's value, masked where it
depends on the transfer's phase, and the counter reads expect the segment's
ERROR_COUNT and CU_COUNT.

=================================  ===========================================================
After                              Added steps
=================================  ===========================================================
Start of the first segment         Once lane 2 starts row 5, every lane written 1 while
                                   errors are still to come on lanes 1 and 2. The clean lane
                                   reads 0, and at the segment's end lanes 1 and 2 read set
                                   again.
End of the first segment           A ring reset, after which ERROR reads 0. Ones written to ID
                                   and to 0x09, with ERROR unchanged 25 cycles later. Lane 2
                                   written 1 and lanes 0 and 1 written 0 a cycle before a
                                   capture, read 2, 17, 19 and 25 cycles later. The counters
                                   read. Every lane written 1 just before the core reset, and
                                   again in the reset before the first capture. The second
                                   segment's errors on lanes 0 and 2 then read set.
End of the second segment          Lane 0 written 1, lane 2 two cycles later and 0 two cycles
                                   after that, at a phase left free. Lane 2 still set 17
                                   cycles after its write, with lane 0 masked, and both clear
                                   25 cycles after it.
End of the third segment           After a ring reset, lane 0 written in the capture cycle
                                   and read 24 and 26 cycles later. Lane 1 written two cycles
                                   after a capture and a ring reset two cycles later, after
                                   which lane 1 stays set. Lane 1 written a cycle before a
                                   capture and a ring reset just after it, after which lane 1
                                   reads set after the first capture and clear after the
                                   second.
End of the edge and last segments  After a ring reset, lanes 0 to 2 written 1 to 3 and 4 to 6
                                   cycles after a capture.
=================================  ===========================================================

7.3 Mutants
-----------

The 15 mutants below cover the request bits on the ring side, the held bits,
the clear term of the sticky bit and the request's clock gate enable. Each is
killed by ``errors_clear``, and its first failure is listed.

===============================  ===========================================  ==============================
Mutant                           Change                                       First failing read
===============================  ===========================================  ==============================
request_replaced                 A write replaces the pending lanes           Both lanes clear after the
                                                                              three writes
request_write_lost_at_capture    A write in the capture cycle is lost         Lane 0 clear after its write
                                                                              in the capture cycle
request_never_dropped            The capture leaves the request pending       ERROR at the first segment's
                                                                              end
request_kept_in_ring_reset       The ring reset keeps the request             Lane 1 still set after the
                                                                              ring reset
request_lanes_shifted            Lanes taken from data bits 3 to 1            ERROR 19 cycles after the
                                                                              write
request_address_bit_0            Writes to 0x09 also clear                    ERROR unchanged after the
                                                                              ones written to 0x09
held_not_inverted                The held copy stored without inversion       ERROR at the first segment's
                                                                              end
held_stuck                       The held copy stuck at "keep"                ERROR 19 cycles after the
                                                                              write
held_lanes_rotated               The held copy rotated by one lane            ERROR 19 cycles after the
                                                                              write
clear_without_take               The held clear acts at every core cycle,     ERROR 17 cycles after the
                                 not at the take                              write, clear a transfer early
clear_inverted                   The clear acts on the lanes not written      ERROR at the first segment's
                                                                              end
clear_every_lane                 Any lane written clears every lane           ERROR 19 cycles after the
                                                                              write
enable_without_write             A write does not open the request's clock    ERROR 19 cycles after the
                                 gate                                         write
enable_without_capture           A capture does not open the request's clock  ERROR at the first segment's
                                 gate                                         end
enable_without_reset             The ring reset does not open the request's   Lane 1 still set after the
                                 clock gate                                   ring reset
===============================  ===========================================  ==============================

The seven mutants below join them. The first two are the clear term's cases
that no run at the ports can place (section 7.4). The other five change lane 3
only, so that each is the RTL at three lanes and differs at four. An
equivalence proof of each mutated module against the copy's, made once outside
the targets, passes at three lanes and fails at four.

===============================  ====================================================
Mutant                           Change
===============================  ====================================================
clear_without_taken              The clear term without ``taken``, so the first take
                                 after a core reset clears
clear_wins_over_error            The clear wins over a new error in the take cycle
request_lane_3_lost              A write sets request bits 0 to 2 only
request_lane_3_kept_at_capture   The capture drops request bits 0 to 2 only
held_lane_3_stuck                The held copy takes bits 0 to 2, and lane 3 keeps
clear_lane_3_from_lane_0         Lane 3's clear term reads lane 0's held copy
clear_lane_3_without_taken       Lane 3's clear term without ``taken``
===============================  ====================================================

Each mutant is judged by every check of ``metal1-mutants``, and the table below
lists which fail. The four-lane column was taken with ``errors_clear_4lane``
and ``ring_reset_rev1_4lane`` as the generator of the patched copy writes them
at four lanes (``--lanes 4 --metal-rev 1``). Every mutant is killed. The unit
bench kills the clear and held mutants, and only the bench runs see the
request bits and the request's clock gate, which the unit bench drives
directly.

===============================  ============  ===========  ===========  ==========
Mutant                           errors_clear  Unit bench,  Unit bench,  Four-lane
                                               3 lanes      4 lanes      runs
===============================  ============  ===========  ===========  ==========
request_replaced                 killed        pass         pass         killed
request_write_lost_at_capture    killed        pass         pass         killed
request_never_dropped            killed        pass         pass         killed
request_kept_in_ring_reset       killed        pass         pass         killed
request_lanes_shifted            killed        pass         pass         killed
request_address_bit_0            killed        pass         pass         killed
held_not_inverted                killed        killed       killed       killed
held_stuck                       killed        killed       killed       killed
held_lanes_rotated               killed        killed       killed       killed
clear_without_take               killed        killed       killed       killed
clear_inverted                   killed        killed       killed       killed
clear_every_lane                 killed        killed       killed       killed
enable_without_write             killed        pass         pass         killed
enable_without_capture           killed        pass         pass         killed
enable_without_reset             killed        pass         pass         killed
clear_without_taken              pass          killed       killed       pass
clear_wins_over_error            pass          killed       killed       pass
request_lane_3_lost              pass          pass         pass         killed
request_lane_3_kept_at_capture   pass          pass         pass         killed
held_lane_3_stuck                pass          pass         killed       killed
clear_lane_3_from_lane_0         pass          pass         killed       killed
clear_lane_3_without_taken       pass          pass         killed       pass
===============================  ============  ===========  ===========  ==========

The two lane-3 mutants of the request bits survive ``errors_4lane``, the
released four-lane case, which writes 0 to ERROR only, and are killed by the
clear case at four lanes alone. The whole target took 18 and 24 minutes in
two runs, about one minute a mutant for its two bench builds and two unit
bench builds and their runs.

7.4 Limits
----------

The clear case leaves the following unchecked. The unit bench of section 7.5
covers the first two and has a limit of its own, the last.

* The first take after a core reset clears nothing, but no case can show it.
  The lanes are held until that take, so every sticky bit is 0 there and no
  error can arrive in its cycle. The unit bench of section 7.5 shows it, and
  kills ``clear_without_taken``.
* A new error in the cycle of the take that clears its lane must stay set.
  The error's cycle is set by the records and the take's by the clocks, so the
  case cannot place the two together. The unit bench places errors in the
  take cycle and kills ``clear_wins_over_error``.
* The phase of the transfer is known only after a ring reset, through the
  generator's figures of 8 and 6 ring cycles. A change of the synchronizers
  would fail the case rather than the generator.
* While errors still arrive, only the clean lane's bit is read. The other
  lanes are judged at the segment's end.
* ``errors_clear`` is written for three lanes and ``errors_clear_4lane``
  for four (section 7.6). Lane 3 is cleared at two phases of the transfer
  in the four-lane sweeps, not at all eight.
* The bound at clk periods other than the bench's comes from the sweep
  outside the bench.
* The unit bench reads the take inside ``ctb_cfg_sync`` rather than model
  the handshake, and drives the request bits directly. A change of the
  handshake or of the ring node is judged by the bench runs alone.

7.5 Unit bench of the error register
------------------------------------

``eco/metal1/unit/error_register_tb.sv`` holds ``ctb_cfg_sync`` of the copy
alone, at three or four lanes (``CTB_LANES``), with clk at 1.176 ns and
ring_clk at 10 ns as in the project's bench. It drives the error counts, rst_n,
the request bits and ring_rst_n, and the handshake runs between the two
clocks by itself. Every flop starts random, since the held copy has no reset.
A reference follows the function of metal revision 1 from the ports and the
take. Each capture holds the request bits. Each take after the first since a
core reset clears the set bits whose request is held, except where a new error
of the lane comes in that cycle. A core reset clears every bit and the taken
flag. The snapshot is taken at each take and copied to the ring at each
capture. Each lane's sticky bit and ``taken`` are compared every clk cycle, and
the ERROR copy every ring cycle.

The stimulus is listed below.

=================================  ============================================
Input                              Drive
=================================  ============================================
Error counts                       Each lane in 0, 0.5%, 3% or 20% of cycles,
                                   the rate drawn again every 100 to 700
                                   cycles, and 10% from a core reset's release
                                   to the first take. In half the takes, errors
                                   on a drawn set of lanes in the take cycle.
rst_n                              Low for 1 to 40 cycles, on average once in
                                   2,000 cycles
Request bits                       Drawn again in a quarter of the ring cycles:
                                   every lane, none, or a random set
ring_rst_n                         Low for 1 to 8 ring cycles, on average once
                                   in 500 ring cycles
=================================  ============================================

A run lasts 40,000 ring cycles (400 us) and fails when it sees fewer than 20
events of any kind in the table below, which lists seed 1, the seed of
``metal1-unit`` and ``metal1-mutants``. Each run takes about 0.3 s and its
build about 6 s. Seeds 2 to 5 at clk periods of 1.0, 1.176 and 3.0 ns also
pass at both lane counts.

================================================  ========  ========
Event                                             3 lanes   4 lanes
================================================  ========  ========
First take after a core reset, a set bit held     91        122
Take with a held clear and a new error            1,304     1,379
Take that clears a set bit                        2,105     2,354
Take that keeps a set bit not requested           2,794     2,965
Core reset with a set bit                         133       149
Ring reset                                        61        61
================================================  ========  ========

7.6 Four lanes
--------------

The 1 GHz grade and the four-lane derivative take the same change (release
1.6). The grade runs the three-lane cases at its own clock period, 1.000 ns,
in ``designs/ctb_1ghz_metal1.json``. The derivative has a four-lane form of
the change's cases, which the patch's generator writes with
``--lanes 4 --metal-rev 1``.

* ``errors_clear_4lane`` carries the script, records and bins of
  ``errors_4lane`` with the steps of section 7.2 at four lanes. Each sweep
  over the phases of a transfer clears lane l at phase (start + l) mod 8,
  from starts 1 and 1 + LANES, so at four lanes the two sweeps cover all
  eight phases and lane 3 is cleared at phases 4 and 0. The ring reset
  stretch leaves the clears of the last two lanes with errors pending, lane 3
  among them. At three lanes both rules give ``errors_clear`` byte for byte.
* ``ring_reset_rev1_4lane`` is ``ring_reset_rev0_4lane`` with the REVISION
  read at metal revision 1.
* ``designs/ctb_4lane_metal1.json`` runs the two in place of ``errors_4lane``
  and ``ring_reset_rev0_4lane`` and keeps twelve runs.

The released four-lane cases and the twelve runs of the design file go to
``make signoff``. CI runs the two new cases and the check that the
committed cases equal the generator's (``metal1-bench-4lane``), and, on the
main RTL at metal revision 0, ``ring_reset_4lane``, which no design file
runs, and ``errors_write_rev0`` (section 3.3). The mutants of section 7.3 are
judged by these cases at four lanes.

