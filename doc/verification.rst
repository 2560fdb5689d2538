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
(``LANES`` = 4, ``RING_NODE`` = 1) and drives every port.

The parts of the environment are listed below.

=============================  ====================================================
File                           Contents
=============================  ====================================================
``model/ctb_model.py``         Reference model of the whole block, records to bins
``model/test_model.py``        Unit tests of the model on hand-worked cases
``model/gen_cases.py``         Generator of every run's stimulus and expected bins
``tests/cases/NAME/``          Generated files of run ``NAME``
``tb/ctb_tb.sv``               Testbench, top module ``ctb_tb``
``scripts/reset_xcheck.sv``    Four-state check of the control outputs at reset
=============================  ====================================================

The simulator commands are in ``tools/bench.mk``.

1.1 Reference model
-------------------

The model follows sections 3 to 8 of the interface specification. It takes
the configuration of each picture and the record stream of each lane, walks
the rows in wavefront order, and returns for every lane the bins in order, the
count of CUs and errors, and the span of every row in records and bins. It
keeps a map of coded CUs at 4x4 granularity, so neighbours are read as the
specification defines them and not through the line buffer's layout. It has no
notion of time. Throughput, latency, bank arbitration and the ring's timing
are judged by the testbench alone.

The unit tests type in figures from the specification and from H.266. They
cover the TR, TB and FL binarizations, the MPM list in each of its cases, the
allowed splits at the picture boundary and at the size limits, the split and
MIP context indices, the case of R4 (MPM index 2 for mode 18), and the
recovery after truncated and illegal CTUs.

1.2 Generated cases
-------------------

The generator walks each picture with the model and picks a legal record at
every node from a smooth random field of detail and direction, so flat areas
give 128x128 CUs and textured areas give 8x8 CUs. Error runs then alter the
generated records, and the model is run again on the altered streams to give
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
``clk``                Period from ``+period_ns``, 1.176 ns by default
``ring_clk``           10 ns, starting 3.3 ns after ``clk`` so the phases drift
``rst_n``              Low from time 0, changed just after a clock edge or at a
                       given offset into the cycle
``ring_rst_n``         Low from time 0, changed as ``rst_n`` against ``ring_clk``
``cu_*``               One stream a lane, with random gaps, a fixed spacing or
                       holds at a record, as the run asks
``bin_ready``          High, random, with random long stalls, or held low
``ring_in_*``          Frames from a queue, each held until accepted
``ring_out_ready``     High, random or held low
``scan_*``, test mode  0
=====================  =========================================================

Every run configures PIC_SIZE, PARTITION and TOOLS and commits them before the
core reset is released (section 8). A picture whose configuration differs from
the one before is held back as follows. The lane of its row 0 is stopped before
the last record of the row it walked ``LANES`` rows earlier, so it cannot
start the picture. The commit is written once row 0 of the previous picture has
sent a bin, and the lane is released 40 ring cycles after the commit has been
acknowledged.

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
Ring reset                                  ring_in_ready and ring_out_valid low at every ring edge
                                            with ring_rst_n low
Ring frames                                 Frames leave in the order they were accepted. Requests
                                            to this node come back as responses with the expected
                                            data, every other frame unchanged. A frame held in the
                                            node when ring_rst_n falls is dropped.
Ring handshake                              As for bins, on ring_out
Registers                                   ID, configuration, COMMIT, ERROR, ERROR_COUNT and
                                            CU_COUNT read back as the model gives them
Latency                                     First bin of each record within the limit of section 10
                                            of the specification, in runs that ask for it
Watchdog                                    A limit on core cycles for the run, and a limit on
                                            every wait
==========================================  ========================================================

A check is armed once its reset has been seen low at two edges, so no output
is judged before a reset has acted. A run ends by printing ``BENCH PASS`` or
``BENCH FAIL``, and a failing run then raises ``$error``.

2.3 Figures
-----------

The figures below are printed as ``FIGURE NAME N``.

=============================  ================  ==============================================
Figure                         Run               Measure
=============================  ================  ==============================================
``cus_per_kcycle``             workload          CUs finished on all lanes in 1000 cycles,
                                                 between 10% and 90% of the run's CUs
``lanes``                      workload          Lane count read from ID
``workload_bank_conflicts``    workload          BANK_CONFLICTS at the end of the run
``one_cu_cus_per_kcycle``      one_cu            As ``cus_per_kcycle``, CTUs of one CU
``banks_cus_per_kcycle``       banks             As ``cus_per_kcycle``, CTUs of four CUs
``bank_conflicts``             banks             BANK_CONFLICTS at the end of the run
``latency_max_cycles``         latency           Largest latency seen
=============================  ================  ==============================================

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
those of *Coding-tree binarizer (ctb): design review*.

3.1 Normal operation
--------------------

The runs below check throughput and the normal flow of records and bins.

===============  ================================================  =====================================  ======
Run              Traffic                                           Checks beyond section 2.2              Cases
===============  ================================================  =====================================  ======
workload         One picture of 7680x1024, eight rows, a mix of    Sustained rate and lane count. It is   R2,
                 CU sizes from one-CU CTUs to 8x8 CUs and intra    the longest run and gives the          S1
                 modes spread as in real content, bin_ready high   activity for power.
one_cu           7680x512, every CTU one 128x128 CU                Rate of one-CU CTUs                    R2, S1
banks            7680x512 on four lanes, every CTU four 64x64      Bank conflicts and rate where the      R3, S1
                 CUs                                               banks are busiest
latency          256x128, one row on lane 0, records 24 cycles     Latency of every record that sends     R2
                 apart                                             bins
contexts         1024x512 with MTT-heavy trees, MIP in 40% of the  Split and MIP contexts that read the   R1, R4
                 CUs that may use it, and the CTUs of case R4      CU closed just above, MPM index 2
                 with exactly its modes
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
                 128, six rows on four lanes, 8x8, 8192x8,         a wider picture after a narrower one   S3
                 8x8192, and MinQt 64 so that boundaries split     without a hang
                 by BT
errors           1512x2048 with 19 faulty CTUs on lane 1: each     ERROR, ERROR_COUNT and CU_COUNT, the   R7
                 reserved kind, a missing and an early             recovery at the next CTU start, clean
                 ctu_start, truncation inside and at the end of    lanes unaffected, ERROR not writable
                 a row, illegal and refused splits, a CU record
                 at a boundary node, each out-of-range field,
                 elements that are not coded, and ref_idx with
                 a mode outside the MPM list
stalls           1280x1016, ready 40% to 95% with stalls of up to  Handshakes under back-pressure         none
                 1500 cycles, 30% valid gaps on every lane,
                 ring_out_ready at 50%
===============  ================================================  =====================================  ======

3.3 Configuration and resets
----------------------------

The runs below check the configuration copies and each reset alone.

===============  ================================================  =====================================  ======
Run              Traffic                                           Checks beyond section 2.2              Cases
===============  ================================================  =====================================  ======
config_change    Five pictures and three sets, with lanes on two   Each picture walked with one whole     R5,
                 pictures at once. The last row of the first       set. A late lane keeps the old set.    S2,
                 picture gets its first record only after row 0    An uncommitted write has no effect.    S3,
                 of the next has sent bins. PIC_SIZE is written    A refused commit sets COMMIT[1] and    S4
                 during one picture and committed with PARTITION   changes nothing.
                 during the next. A commit with MinQt below
                 MinCb is refused.
core_reset       Three segments of 1280x1024 under one set.        Ports low in reset, the set kept,      R6,
                 rst_n rises with a record offered at the first    counters cleared, no stale bins        R8,
                 edge after it. It falls just after an edge while                                         S4
                 a beat and a record wait on lane 2, and later
                 300 ps into a cycle.
ring_reset       Three pictures. ring_rst_n falls 3.3 ns into a    Ports low in reset, the held frame     R8,
                 ring cycle while one frame is held in the node    dropped and the offered one answered   S5
                 and the next is offered, and the offered frame    with reset values, core traffic
                 stays valid through the reset. Frames for other   unaffected, the core's copy kept for
                 nodes and a response addressed to this node are   the next picture, writes to read-only
                 mixed with requests.                              and unlisted addresses
===============  ================================================  =====================================  ======

4. Reset check
==============

``scripts/reset_xcheck.sv`` runs in the four-state simulator from a state that
is unknown in every flop and memory. Both resets fall from unknown before the
first clock edge. Valid and ready inputs are driven and every data input stays
unknown. From the third edge of each clock with its reset low, and for 600 ns
after both resets are released, cu_ready, bin_valid, bin_count, ring_in_ready
and ring_out_valid must be known at every edge. The check fails when a reset
is never seen to act.

5. Limits
=========

The environment leaves the following unchecked.

* BANK_CONFLICTS is printed, not compared, because its value depends on timing
  that the specification leaves free.
* ERROR_COUNT saturation and the wrap of CU_COUNT and BANK_CONFLICTS take more
  traffic than a run can hold.
* ``RING_NODE`` and ``LANES`` are checked at their default values only.
* A reset during a configuration transfer falls at a phase that the ring and
  core clocks choose, so each phase of the handshake is not forced.
* The specification does not say whether luma_mode is range-checked in a MIP
  CU, where it is ignored. The cases never put a value above 66 there.
* Scan shift and test mode are held at 0.
