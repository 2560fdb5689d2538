.. ============================================================================
.. design_review.rst  -  failing cases found in the plan
.. ============================================================================

===========================================
Coding-tree binarizer (ctb): design review
===========================================

The plan was reviewed before design work by reviewers who had no part in it and
who had only the requirements and the plan. Cases R1 to R13 and S1 to S5 were
found by working cases through the plan, and cases M1 to M5 when the wavefront
rules were model-checked, before the RTL of the scoreboard and the crossbar was
written (interface 6.4). Each case held for the plan or the rules as then
written, and each has been fixed in the specification or answered with a
reason. Sections refer to *Coding-tree binarizer (ctb): design plan* (plan) and
*Coding-tree binarizer (ctb): interface specification* (interface). Tests are
testbench runs (``test=NAME``), the message and lane pipeline models that
``make model`` runs, and checks of the flow.

The cases are listed below.

====  ==========================================  =========  ========================================  ======================
Case  Failing case                                Severity   Fix or reason for none                    Test or run
====  ==========================================  =========  ========================================  ======================
R1    One above store had to hold the CTU being   serious    Two above stores used in turn. The        test=contexts,
      walked, the next CTU's refill and the                  working store is filled by top-edge       make model (lane
      last CTU's write-back. With CTU 5 QT-split             lookups and updated in place, then        pipeline)
      the refill overwrote column 16 with CTU                becomes the write-back store (plan 4.1).
      6's row before the walker reached it, so
      the split contexts were wrong.
R2    A CTU of one 128x128 CU moved 64 words      serious    Lookups only for top-edge nodes, issued   test=one_cu,
      through its bank. A lane spent 32 cycles               ahead by the walker. The write-back       test=workload,
      on it, four lanes gave 125 CUs in 1000                 step g makes a one-CU CTU cost one write  test=latency
      cycles instead of 500, and a lone lane                 (interface 6.2), which removes the
      saw about 28 cycles of latency.                        deviation of 16 cycles a CTU that the
                                                             first fix had left (plan 5.3).
R3    With a refill of x + 1 and a write-back of  serious    Write back x - 1 and look up x, which     test=banks,
      x - 1, every stream fell on banks of one               puts lanes two CTUs apart on different    make model (messages)
      parity. Lanes two apart met on x - 1, and              banks (plan 4.3).
      lanes three apart shared banks 2 and 5,
      so every CTU took 64 cycles.
R4    A 32x32 CU at the top-left of a CTU, with   serious    The MPM list never reads the stored mode  test=contexts
      Planar to its left, mode 50 above across               across a CTU row (interface 5.4). The
      the CTU row, and mode 18 chosen. H.266                 field stays in the entry because the
      takes the above candidate as Planar there,             requirements list it.
      so 18 is MPM index 2, but the list was
      built as {50, 49, 51, 48, 52} and a
      remainder was sent.
R5    A 1920x1080 sequence ends on lane 0 while   serious    Each lane holds its own copy. The lane    test=config_change
      a 3840x2160 one starts on lane 1. The one              that starts row 0 takes the pending
      core copy of the configuration changed at              copy and every other lane its
      one edge, so one lane walked with the                  predecessor's (interface 8).
      wrong picture size and lost step.
R6    Configure 7680x4320, run traffic, pulse     serious    After a core reset the committed set is   test=core_reset
      rst_n for 20 cycles. The core's copy went              transferred again before lane 0 starts,
      back to its defaults and was never sent                and cu_ready stays low until then
      again, so the restarted picture was walked             (interface 8 and 9).
      with default limits.
R7    A record that contradicts the implicit      serious    A kind and a CTU-start flag in every      test=errors,
      boundary split, or a TT_HOR split of a                 record. An error sets a sticky bit and a  test=boundaries
      16x8 node, made the walker take a                      counter, the CTU is finished with legal
      different number of records from those                 defaults, and records are discarded up
      sent. The lane waited at the end of the                to the next CTU start (interface 3.3).
      sequence, the lanes below it stopped on
      rule 1, and every queue filled.
R8    rst_n falls just after a clock edge. The    minor      cu_ready, bin_valid and ring_out_valid    test=core_reset,
      registered cu_ready stays high until the               are gated by the reset synchronizer's     test=ring_reset
      next edge, where a record counts as sent               output, which falls at once
      while the input register is in reset.                  (interface 9).
R9    The cell limit of 96,000 lets synthesis     serious    Not locked tighter, because synthesis     Synthesized cell
      hold 144,000 cells against the planned      (as        settings alone move the count by half.    count of every full
      48,000.                                     raised)    The planned size is held by the lane      sign-off run
                                                             count, set from the first synthesis
                                                             (plan 15). Run r05 has 47,830 cells.
R10   A tree of 450 ps insertion and 120 ps skew  serious    Not locked, because the sign-off's        Own clock script,
      passed every locked limit.                             latency and skew figures leave out the    run r05
                                                             macro clock pins. The project's own
                                                             clock script measures every sink, the
                                                             14 macro clock pins included, at every
                                                             corner in both revisions, and fails
                                                             above 350 ps or 80 ps (plan 11). Run
                                                             r05: 271 ps and 39 ps at SS.
R11   A 33.6 um queue centred on a 29.75 um band  minor      The first and last queues flush with the  Placement check in CI
      crossed the core's edge by 1.9 um (4.9 um              core's edges, and a west gap of zero or
      at five lanes).                                        at least 14 um for taps (plan 10.2). The
                                                             placement check fails a macro outside
                                                             the core.
R12   Gating each store per column group gave     minor      Gates per lane and per store, about a     Own clock script,
      about 68 gates, and an own trunk with that             dozen a lane, balanced by the tree        run r05
      many unbalanced gated branches gave 84 ps              builder with its skew bound at 60 ps
      of skew on this kit.                                   (plan 11). Run r05: skew 39 ps at SS.
R13   The second revision's outline has aspect    note       Consequences of the requirements,         Runs r06 and r07, pin
      1.31, about 53% utilization before                     accepted and recorded (plan 16). Run      comparison script
      buffers, and clock and reset pins off the              r06: 52.8% placed, and 4.9 ps more
      new centre.                                            insertion at SS than the first revision.
S1    A lane wrote 32 columns a CTU through its   serious    Write back one entry every g columns, g   test=one_cu,
      one write-back port. With CTUs of two CUs              being the narrowest CU width in the       test=workload,
      (16 cycles of work) CTU 1 could drain only             store, and look up at the column rounded  test=banks
      from cycle 48, and the lane settled at 32              down to the step (interface 6.2). A CTU
      cycles a CTU, half the required rate. A                costs at most 16 writes, never more than
      one-CU CTU took 32 cycles, not 16.                     its CUs' budget (plan 5.2).
S2    An 8K picture has 34 CTU rows. Lane 3 is    serious    A lane starts its next row only after     test=config_change
      late to start row 31, while lane 2                     its successor has started the row below
      finishes row 30 and starts row 0 of the                its current row (interface 6.3, rule 4).
      next picture at once with a new set. Lane
      3 then copies lane 2's set, and rows 31 to
      33 are walked with the next picture's
      limits.
S3    The width changes from 3840 to 7680         serious    A completed row counts as written back    test=config_change
      samples (30 to 60 CTUs). Row 0 of the new              in every column (interface 6.3,
      picture may write back CTU 30 only after               rule 2).
      the old picture's last row has done so,
      which never happens. Its write-back store
      stays full, the lane stops and the rows
      below wait for it.
S4    MinQt and MaxMtt change in two registers    serious    A COMMIT register. A commit checks every  test=config_change,
      for the next picture. A lane starts row 0              field and copies the configuration into   test=core_reset
      between the two writes and takes a set                 the committed set, which alone crosses
      that matches neither, so the picture                   to the core (interface 7.2 and 8).
      cannot be decoded. The ring master cannot
      see when row 0 starts, and the transfer
      after a core reset can catch a
      half-written set as well.
S5    ring_rst_n is asserted alone while the      minor      A ring_in_ready output, low while the     test=ring_reset
      previous node sends a frame for a later                ring reset is asserted and gated by the
      node. With no ready, or a registered                   synchronizer's output. The sender holds
      ready still high at the next edge, the                 its frame until it is accepted
      frame counts as accepted and is lost in                (interface 9).
      reset, so the later node never gets its
      access.
M1    A write grant of the old row reached a      serious    A lane starts its next row only when      test=banks,
      lane after it had started its next row,                every write-back grant is back and the    make model (messages)
      and was counted for the new row.                       scoreboard shows its row completed
                                                             (interface 6.3).
M2    A scoreboard update of the old row was      serious    As M1.                                    test=banks,
      counted for the new row, and a lookup then                                                       make model (messages)
      read an entry not yet written.
M3    The scoreboard counted a CTU at its first   serious    A CTU counts as written back when its     test=banks,
      entry, and the row below read entries that             bank performs its last entry              make model (messages)
      were still to be written.                              (interface 6.3).
M4    A lookup answer overwrote the entry of a    serious    One lookup a column, its answer written   test=contexts,
      CU that had just closed in the working                 into the asking node's column only        make model (lane
      store.                                                 (interface 6.3, plan 4.1).                pipeline)
M5    A top-edge node used its above entry        serious    The node waits for its column's valid     test=banks,
      before the lookup answer had arrived.                  bit (interface 6.3, plan 4.1).            make model (lane
                                                                                                       pipeline)
====  ==========================================  =========  ========================================  ======================

Release 1.2
===========

Plan section 18 (SRAM clock gates, the clock tree hookup and the scan order)
was reviewed before it was built, by a reviewer who had no part in it, who
worked concrete cases through the plan, the RTL of the SRAM wrappers, the
queue, the crossbar and the walker, the flow scripts and the cell and macro
views. Timing figures of the review came from the routed 1 GHz grade of
release 1.1 with a gate placed in front of each SRAM clock pin and wires
estimated from the placement. The cases are listed below.

====  ==========================================  =========  ========================================  ======================
Case  Failing case                                Severity   Fix or reason for none                    Test or run
====  ==========================================  =========  ========================================  ======================
G1    The queue's read and write enables depend   none       The case held. ``record_ready`` reaches   Gate timing of run
      on ``record_ready`` from the walker's node             the queue about 600 ps into the cycle,    r13 (ENA setup at SS
      step, and the gate captures its enable at              and the enables had at least +224.5 ps    in the grade)
      its own clock pin, which is fed ahead of               at SS against their gates' clock.
      the registers.
G2    After a scan shift the macros hold words    minor      Interface 11 states it, and names the     None: pattern
      of unknown contents, and a read in capture             registers to mask in test patterns. No    generation is outside
      loads them into the queue's prefetch and               macro output reaches a scan flop or a     the block
      the crossbar's answer register.                        port in shift, so the flush is not
                                                             affected.
G3    Interface 9 said every macro clock stays    minor      The sentence is limited to functional     test=core_reset in the
      low during a core reset. In scan shift the             operation. At most one access happens     four-state bench, with
      enables follow the shifted state.                      at the first edge of a reset, since       the wrapper assertions
                                                             every enable is cleared by it.
G4    Every routed scan check read the first      serious    Each configuration's routed scan check    make scan-check,
      revision's chain file. Once the first                  reads its own chain file: the first       make east-scan-check,
      revision is stitched again after the                   revision and the grade the file of the    make GRADE=1ghz
      tree, either its check or the second                   stitch after the tree, the second         scan-check
      revision's would flush the wrong order.                revision the file of the first stitch.
G5    ``scan_stitch.tcl`` cannot be run again     serious    A script of its own stitches again after  make scan-check on the
      after the tree: scan inputs already drive              the tree, before hold repair, from the    routed netlist; the
      flops, scan outputs have no tie cell, and              chain file and the clock leaves.          crossings check of
      each QN then drives D and SI, which hides                                                        sign-off (no chain ends
      the synchronizer pairs.                                                                          on a first stage)
G6    The wrapper's gate (ICGx1) drove an SRAM    serious    The flow sizes each SRAM clock gate to    make clock-check at
      clock pin (about 28 fF) with 157 ps of                 ICGx4 and feeds it two buffers above its  SS, TT and FF;
      delay and 325 ps of slew at SS. The pins               leaf. The pins then arrive at 216 to      sign-off's slew check
      arrived at 343.5 to 357.7 ps, past the                 240 ps at SS in the grade after the       on the SRAM clock pins
      350 ps insertion limit, with 119.5 ps of               tree, with the registers.
      skew, and SRAM input hold fell to
      -42.4 ps at FF.
G7    The SRAM clock step joined all clock pins   serious    Each gate gets its own copy of the leaf   A check in the SRAM
      of one macro to one buffer, fed from the               driver. The step now fails unless every   clock step, seen to fail
      first pin's net. With a gate per pin, a                SRAM clock pin has a gate of its own      on a queue whose write
      queue's write clock would follow its read              enabled by that port's enable pin.        clock was moved to its
      gate, and a write without a read would be                                                        read gate
      lost.
G8    The wrapper assertions compare each gate    minor      The macro models assert that every        Faults
      with its own enable, so a macro pin wired              clock edge comes with that port's         queue_read_clock_free
      to another gate, or past its gate, passes              enable. A write clock taken from the      and bank_clock_ungated
      them.                                                  read gate was caught by the queue's and
                                                             walker's assertions.
G9    The power saving would not show in          none       The case held. Sign-off annotates the     Power of run r13
      sign-off's power, since a gated clock                  workload's simulated activity on every
      without activity data toggles at the                   net, so a gated SRAM clock carries its
      clock's rate.                                          own toggle rate.
====  ==========================================  =========  ========================================  ======================
