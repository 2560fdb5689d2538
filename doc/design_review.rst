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

Four-lane derivative
====================

Plan section 19 (the four-lane derivative) was reviewed before its layout by
a reviewer who had no part in it. The review worked cases through the plan,
the RTL, the flow scripts, the sign-off settings, the four-lane synthesis and
floorplan data, and the records of runs r07 to r14. The crossbar was
synthesized alone at six and eight ports, and the four-lane cases were run in
the simulator. No layout or sign-off run was made, so the clock, IR and
routing figures are estimates. The cases are listed below, each with the
change that answers it and the run that covers it.

====  ==========================================  =========  ========================================  ======================
#     Failing case                                Severity   Fix or reason                             Test or run
====  ==========================================  =========  ========================================  ======================
F1    The derivative's settings file holds a      serious    The 10 VDD and 10 VSS sites are written   IR drop of the
      placeholder where its feed sites belong,               in the derivative's settings file in the  derivative's whole
      so its IR analysis has no bump feeds. The              same pattern. The grid lays the VSS M8    sign-off runs (r15,
      pattern gives 20 sites at x = 22.16,                   strap at y = 144.16 um (seen in the       r16): 0.66% on each
      62.16, 102.16, 142.16 and 182.16 um and y              routed DEF), and the top row's VSS sites  rail
      = 22.16, 62.16, 102.16 and 142.16 um on                feed it, 2.0 um from their site.
      the die. The VSS sites of the top row (y =
      142.16) have a VSS M8 strap 2.0 um away
      only if the grid lays the strap at y =
      144.16, whose 1.8 um width runs 0.34 um
      past the core edge. Otherwise the nearest
      is at 138.56, 3.6 um away, past the 2.8 um
      rule.
F2    The placement check does not hold the       minor      The placement check now holds the         make ci-place and make
      derivative to the rules of plan 19.3, as               queues' west gaps, Q0 and the last queue  GRADE=4lane ci-place;
      the plan says. The strip is set at the                 flush, inner queues inside their bands,   seen to fail on a
      die's east edge (203.904 um), so its two               four banks to each of the north and       database with a queue
      strip tests cannot fail, and nothing tests             south edges in MY and R0 pairs, the       5 um from the west
      the clear middle of the south edge, the                clear south middle and each lane's pins   edge, a bank in the
      west gaps, the facing pairs or the pin                 inside its band, for every                south middle and a pin
      bands. A bank moved into the south middle              configuration.                            in another band
      passes.
F3    The floorplan fits, with two corrections.   note       Plan 19.3 gives 29.92 um for the second   Global route of run
      Each band is 35.64 um high, and its 66                 queue column, and that the banks reach    r15: one edge over its
      pins span 31.2 um (lane 0 from 143.292 to              into lanes 1 and 2.                       adjusted capacity west
      112.092 um, lane 3 from 36.348 to 5.148                                                          of Q1, detailed route
      um). Q1 and Q2 stand inside their bands.                                                         clean
      The south middle is clear for 16.26 um,
      and the east pair ends 30.3 um short of
      the core edge. The second queue column
      stands 29.916 um from the core's west
      edge, not 29.96, which is the figure
      before snapping to sites. The 42 um banks
      are taller than a band, so the north pairs
      reach 6.36 um into lane 1's band and the
      south pairs into lane 2's, and the cells
      of lanes 0 and 3 pass between pairs in
      gaps of about 30 um.
F4    The flow is not restarted by a change of    minor      The flow results follow the               make GRADE=4lane
      the four-lane pin order, because the flow              configuration's own order file            floorplan after a
      results depend on flow/pins/bin_order.txt              (BIN_ORDER), and the design file names    change of the order
      alone. The derivative's design file also               flow/config_4lane.mk.                     file
      names flow/config.mk, the three-lane
      outline, as its flow settings.
F5    The crossbar at eight ports a bank was      note       None needed. The routed layout has        Sign-off timing of run
      synthesized alone at SS, with the requests             +102.1 ps of setup at SS.                 r15
      arriving at 330 ps (the lane's write-back
      request in the four-lane estimate) and the
      readies needed at 910 ps. It met that
      window by 18 ps in the layout estimate
      against 20 ps at six ports. Sized for
      speed, the path from a request to its
      ready took 322 ps over 12 cells, against
      280 ps at six ports, and the lane then
      needs about 173 ps to its registers. The
      whole four-lane synthesis misses the
      period by 10 ps in its estimate, at
      cu_valid[0] to the queue's occupancy, not
      in the crossbar (1 ps at three lanes).
F6    The grant order and fairness hold at four   minor      Plan 19.1 states the wait of at most 3    test=latency_4lane: at
      lanes. A lane's lookup (CTU x or x + 1)                cycles and the 10-cycle bound that it     most 8 cycles
      and write-back (x - 1) never share a bank,             gives.
      so at most four requests meet at a bank
      and round robin makes a request wait at
      most 3 cycles (2 at three lanes). No lane
      can starve. A lookup that waits 3 cycles
      in an idle lane brings the first bin to 7
      + 3 = 10 cycles, exactly the bound (11 at
      five lanes). Plan 19.1 rests the bound on
      conflicts being a small share of the
      cycles, which does not bound a single
      record.
F7    The rate holds with margin. At four lanes   note       Plan 19.1 gives the four-lane bank use.   test=workload_4lane
      the workload gave 1047 CUs in 1000 cycles              The cause of lane 3's lower workload
      against 500, with 249 bank conflicts in                rate was not found and is listed as open
      26,265 cycles (0.95%). The one-CU run gave             in the verification plan.
      1292 and the bank run 1199. Lane 3 gave
      238 against 268 to 269 for the others, a
      gap that the plan does not explain. At the
      spacing of two CTUs the four lanes use all
      eight banks (write-backs on x - 1, x - 3,
      x - 5, x - 7, lookups on x, x - 2, x - 4,
      x - 6), where plan 4.3 counts six banks at
      three lanes.
F8    The SRAM clock step and the clock script    minor      The SRAM clock step now fails a clock     SRAM clock step, seen
      count no expected number of pins. Both                 pin without a net, so a layout with an    to fail on a database
      skip a pin without a net and pass on any               open pin fails it. The clock script is    with one queue's wclk
      count above zero, so a four-lane layout                unchanged and prints the number of SRAM   disconnected
      with one queue's wclk left open passes                 clock pins that it measured (16).
      with 15 pins. Nothing in them is fixed at
      14.
F9    The plan gives no estimate for the tree.    note       Measured at once on the first layout:     make GRADE=4lane
      The die grows from 185.76 x 133.92 to                  295.3 ps of insertion and 34.1 ps of      clock-check (run r15)
      203.904 x 146.88 um, so the path from the              skew at SS over all 13,967 sinks, 16
      south-centre entry to the north-west queue             SRAM clock pins among them.
      grows from about 209 to 229 um, and the
      registers from 10,960 to 14,384 (about 720
      leaves of 20 instead of 550). Release
      1.2's first revision leaves 69.5 ps of
      insertion and 35.7 ps of skew at SS.
F10   The sign-off script now starts the grade's  minor      Plan 19.5 and the README give the         make signoff from a
      run only when the first revision's has                 measured figures: make signoff took 87    clean clone (run r16)
      ended, and the derivative's only when the              minutes in run r16, with at most two
      second revision's has, so at most two                  whole runs side by side on five cores
      whole runs go together (about 34 GB). From             each, and the derivative's run peaked at
      run r14's times the first and second runs              20.1 GB and took 44 minutes. The cores
      end at about 2,717 and 2,949 s, the                    left idle were not given to the runs, to
      grade's then runs to about 5,130 s, and                keep the memory margin.
      the derivative's (about 3,150 s on five
      cores, scaled by the cells) starts after
      its build at about 3,150 s and ends near
      6,300 s. make signoff then takes about 105
      minutes instead of 56, which neither the
      plan nor the README states, and five cores
      stand idle while two runs go.
F11   CI now runs the four-lane bench and a       minor      A CI run from a clean clone took 19       CI dry run from a
      four-lane early run. Release 1.2's CI took             minutes: the four-lane bench 23 s and     clean clone of commit
      17 minutes, 3 minutes under the aim. Here              the derivative's early run 242 s, over    2f933b1, 14 of 14
      the four-lane simulator build took 50 s                the 3 minutes that were left. Both stay   steps
      and its 12 runs 5.2 s, and its synthesis               in CI, since the total is within the
      takes about 20 s of CPU, but the early run             20-minute aim.
      needs a placement of about 68,000 cells,
      which could not be timed.
F12   The RTL holds at four lanes. The ID is      minor      The interface specification lists the     ID check of every
      0x43544200 + LANES, the status transfer is             port widths, pins, ID reset value and     four-lane test
      49 x LANES + 32 bits (228), the per-lane               per-lane registers at three and four      (0x43544204)
      registers run to 0x13 and 0x1B, and the                lanes.
      4-bit conflict count holds up to 8 waiting
      ports. The interface specification gives
      only the three-lane reset value of ID
      (0x43544203) and three-lane figures, where
      the derivative reads 0x43544204.
F13   The derivative locks its aspect and fill    minor      The derivative's configuration holds a    Derivative's whole
      but not its die area, so a larger outline              die-area goal of 29,949.4 um2 and runs    sign-off run (r15,
      passes. The shared cell ceiling of 96,000              the two SRAM clock faults and a pin       r16)
      is described as twice the planned 48,000,              fault. The ceiling of 96,000 cells stays
      while the derivative has 64,161 cells at               a locked limit, and the derivative's
      synthesis and 68,084 at its first                      count is given in plan 19.1.
      placement. The faults of the SRAM clock
      gates are run in the first revision only.
D1    The lane count must come from a define      note       The top and the testbench read            Derivative's whole
      that the RTL top and the testbench read.               CTB_LANES, set to 4 in the derivative's   run: lanes goal, macro
      The plan answers it.                                   design file for synthesis and the bench,  goal, RTL comparison;
                                                             and passed to the equivalence reference.  three-lane runs
                                                                                                       unchanged
D2    Four whole runs need about 63 GB, and the   minor      At most two whole runs go side by side,   make signoff from a
      derivative's run must go beside at most                the derivative's starting once two        clean clone (run r16)
      one other. The plan answers it.                        others have ended. Its run peaked at
                                                             20.1 GB (run r16).
D3    Constant bin_ctx bits and feed sites must   serious    Constant bits and feed sites moved to     Derivative's structure
      follow the lane count and outline, in one              one file per lane count                   check and IR drop
      file per outline. The plan answers it in               (signoff/ctb_lanes3.toml,
      part.                                                  ctb_lanes4.toml), the four-lane bits to
                                                             [143] and 20 sites.
====  ==========================================  =========  ========================================  ======================

ECO provisions
==============

Plan section 20 (ECO provisions) was reviewed before its build by a reviewer
who had no part in it. The review worked cases through the plan, the flow
settings and hooks, the layout tool's own floorplan and placement steps, the
sign-off notes, and release 1.3's routed first revision, whose clock nets,
leaves, clock gates and macros were read from its DEF, with its floorplan log
and the sign-off figures of all four configurations. The cluster grids were
laid over the released outlines with the macros and their halos, and the
mix's areas and leakage were taken from the kit's Liberty at TT. One probe
timed a spare flop and a spare clock gate, both with their clocks tied low,
in the layout tool. No synthesis, layout or sign-off run was made, so what
synthesis, the dead-logic removal and sign-off's checks make of the spares is
read from their notes and not seen. The cases are listed below, with the
answers of the plan to findings E1 to E6.

====  ==========================================  =========  ========================================  ======================
#     Failing case                                Severity   Fix or reason                             Test or run
====  ==========================================  =========  ========================================  ======================
G1    The floorplan hook runs too late for the    serious    A hook at the start of the floorplan      First revision's
      revision cells. The layout tool's                      step (flow/scripts/floorplan_pre.tcl)     floorplan database;
      floorplan step removes dead logic and                  sets dont_touch on the 16 revision ties   make eco-check on
      repairs tie fanout before its POST hook                and their nets. On the floorplan          every routed layout: 8
      (flow/scripts/floorplan_post.tcl) is                   database all 16 ties stand under their    bit nets on M1 to M3
      sourced. In release 1.3 that repair turned             own names, the unused tie of each pair    (r17, r18)
      the netlist's 2 ties into 155 TIELO and                with its open net, and the tie repair
      201 TIEHI copies, one for each load, so                made no copy of them.
      each revision tie is replaced by a copy of
      another name, and the unused tie of each
      pair has no load and is dead logic.
G2    The second revision loses the pairs'        serious    The second revision's outline script      Bit-net check of the
      places. Each pair is fixed beside its load             places each pair beside its load again    second revision: every
      at the first revision's stitch, but the                after its global placement and fixes it   bit net on M1 to M3
      second revision places every unfixed cell              there. Every pair stands within 0.26 um   (r17, r18)
      again in a core 11.18 um narrower, so the              of its load.
      loads are placed afresh and the pairs stay
      where they were. The bit nets then grow
      long, may climb above M3, and the check
      after routing fails.
G3    Nothing makes the load single. Synthesis    serious    The stitch stops when a pair lacks a tie  make eco-check on the
      may map the read path so that a bit feeds              or its bit reaches other than one cell.   four configurations
      two gates, and the load itself is sized,               Synthesis joins two pins of one cell to   and the trial (r17,
      cloned by timing repair and moved by                   bits 2 to 7 at three lanes (bits 5 and 6  r18)
      legalization after the pair is fixed. A                at four), which is one load. The load
      cloned load gives the bit a second net end             gate is left free for repair, and the
      that the pair is not beside.                           bit-net check after routing holds the
                                                             result.
G4    The sign-off timing check may flag every    serious    An early sign-off run on the first        Early run on
      spare flop. The layout tool's check_setup              revision's placed database with spares    3_3_place_gp; whole
      reports a flop whose CLK is tied low as an             passed constrained, exceptions and sdc,   runs of all four (r17,
      unclocked register pin, and                            and the whole runs passed slack,          r18)
      set_case_analysis 0 on the pin does not                structure, electrical and clocks with
      clear it (probe of one SDFHx1 and one                  the 176 spare flops and 88 spare clock
      ICGx4, both tied, only the flop reported).             gates tied low. No exception was needed.
      The check 'constrained' requires nothing
      unconstrained, with 176 spare flops in
      three lanes and 216 in four. The sign-off
      notes say that spares need no entry.
G5    The placement check counts every SDFH flop  minor      The placement check leaves spare_* flops  make ci-place in CI
      and fails one that is on no chain, so each             out of its chain count and fails a spare  and make layout-check
      spare flop fails it in every                           flop that is on a chain. Seen to fail on  (r17, r18)
      configuration. The plan exempts only the               a chain flop renamed spare_99_99_flop_0
      two scan scripts. The layout check runs in             and on a spare flop renamed without the
      make signoff and in CI.                                prefix.
G6    The gated leaf hazard is common. In         minor      Integration notes section 11.1 state      Not run: no spare flop
      release 1.3's first revision, 442 of the               that a spare flop joins a free leaf       was joined, and no
      735 leaf nets that clock flops lie behind              only, that the join touches M4 and        list of each cluster's
      the 47 ICGx1 register gates, with 7,625 of             above, and that hold at FF is checked     nearest free leaf was
      the 10,960 flop sinks. At 50 of the 88                 again for its whole leaf. Plan 20.3 is    made
      grid centres the nearest sink is on a                  corrected for the M2 and M3 stubs.
      gated leaf, and the nearest free leaf's
      sink is 8.9 um away on average and 47.9 um
      at most. Plan 20.3 also says the leaf nets
      lie on M4 and above, but all 911 clock
      nets have M2 and M3 wiring (9.2 of 18.0
      mm), so a short join can tap a sink's stub
      on M1 to M3. Every sink of that leaf then
      moves, with hold at FF at +14.9 ps.
G7    Eight clusters fall in the removed strip.   note       The eight clusters of the grid's east     make east-spare-
      The grid's east column stands at x = 175.4             column move 4.6 to 5.8 um inward onto     figures: 88 clusters,
      um, past the second revision's core edge               free sites after the second revision's    farthest site 19.90 um
      at 172.42 um. Moved to x = 172.3 um they               new taps and before its global            (r17, r18)
      keep every open site within 17.1 um. The               placement, fixed. The other 80 keep
      plan does not say where in the outline                 their places.
      script the move is made. It must follow
      the new taps and come before global
      placement, on free sites.
G8    The figures hold with two corrections. The  note       Plan 20.1 gives the measured figures.     make spare-figures on
      mix's areas and counts match the kit's                 The south keep-out is 13.5 um deep, the   each final DEF; power
      Liberty (19 cells, 2.479 um2). With grid               most that keeps the channel's lower       by part (r17)
      centres on a macro and its 2 um halo or at             corners within the bar, and the farthest
      the trunk entry moved to the nearest open              site is 19.90 um in the three-lane
      place (29 of 88 in the first revision),                outline and 18.17 um at four lanes. The
      the farthest open site is 17.1 um from a               spares draw 0.6 uW at TT in the first
      centre at (132.8, 2.7) um, not about 16.4.             revision.
      The four-lane derivative's spare area is
      2.5% of its cell area (267.7 of 10,680.4
      um2), not 2.6%. A cluster leaks 3.41 nW at
      TT, 2.30 nW of it in the LVT clock gate,
      so 88 clusters add 0.30 uW to 1.455 mW. An
      RVT ICGx4 would leak 0.24 nW.
G9    Make signoff's time grows by about 25       minor      make signoff runs the trial's whole run   make signoff from a
      minutes. With at most two whole runs side              in the slot that the grade's run frees,   clean clone: 38 steps
      by side, the trial's run takes the slot                with at most two whole runs side by       in 97 minutes, whole
      that the grade's frees at about 4,620 s                side, and prints each run's peak memory.  runs peaking at 14.3
      (run r16 times) and ends near 6,700 s,                                                           to 18.6 GB (r18)
      about 112 minutes against 87. Its run
      needs about 15 GB beside the derivative's
      20.1 GB. The trial's own build of the
      first revision runs beside two whole runs,
      and its memory was not measured.
G10   The ECO start is loose at both ends. In     serious    The trial's sign-off runs from the root   make signoff:
      release 1.4's own make signoff there is no             of the release checkout, with the         eco_start, eco_release
      release commit with recorded digests yet,              release's RTL, cases, constraints,        and the trial's whole
      so the trial must start from the same                  limits and settings, and only the change  run (r18)
      build. Later, the trial's sign-off                     file and the stage's scripts come from
      includes the limits, modes, SDC and lane               the newer commit. The release's start
      files, and the final steps read the flow               commit is recorded in the commit after
      settings and hooks. If these come from the             it, and make signoff holds the release's
      newest commit and the DEF from the release             own first revision to the same digests.
      checkout, a later change to the SDC or to
      final_pre.tcl changes the trial without a
      failed digest. A later metal revision also
      needs its own ring_reset case, which the
      release checkout lacks.
G11   The frozen layers are not named. M4 and     minor      The trial's frozen layers are M4 to M9    Trial's frozen check
      above with their vias must hold V3 to V8               and V3 to V8, the change file allows M1   and its moved-cell
      as well as M4 to M9, and the change file's             to M3, and the stage holds its result to  fault (r18)
      allowed layers must then be M1 to M3 with              the start's digests outside M1 to M3, V1
      V1 and V2, since one V3 changes a held                 and V2. The second fault (one added V3
      mask. Plan 20.3 runs only a moved-cell                 via) was not written.
      fault.
E1    Spare flops with tied clocks stop the scan  serious    Answered. The spares are made and fixed   Scan shift of all four
      stitch and the restitch's count, spares                at the end of the stitch, so the second   (17 chains each),
      fixed only at legalization move in the                 revision starts with them and its frozen  second revision's
      second global placement, and spares added              check passes. Both scan scripts and the   frozen check, spare
      after the second revision's start fail its             placement check leave them out (G5),      figures (r17, r18)
      frozen check.                                          spare flops carry no dont_touch, and the
                                                             timing checks accept them (G4).
E2    A tie pair for a revision bit does not      serious    Answered by G1 to G3 and the bit-net      make eco-check on the
      reach the layout. Synthesis folds it, the              check.                                    four configurations
      tie-fanout repair copies ties, the stitch                                                        and the trial (r17,
      removes unused ties, and the bit's net may                                                       r18)
      run above M3.
E3    The bench holds twelve runs and a           minor      Answered. REVISION is at 0x06, which no   Benches of every
      thirteenth fails. Address 0x05 or 0x31                 released case reads. The revision case    configuration, CI's
      breaks the released ring_reset case, and a             takes ring_reset's run in the design      bench_metal1 step, the
      case written at metal revision 0 fails the             files, and ring_reset runs in CI. The     trial's whole run
      trial.                                                 trial runs ring_reset_rev1 on the RTL at  (r17, r18)
                                                             metal revision 1.
E4    The flow's ECO round moves neighbours and   minor      Answered. The stage routes only the       Trial's digest check
      clock trunks on M4 and above and removes               changed nets with every other net held    and frozen check (r18)
      fill, and a spare flop join cannot be M1               as special wiring, moves no cell and
      to M3.                                                 removes no fill. In the trial one net
                                                             was routed on M2 and M3 and one lost its
                                                             wiring, and only M1, M2, M3, V1 and V2
                                                             of the GDS changed.
E5    The rebuilt start is shown equal only by    serious    Answered with G10. The start is the       Start refused with one
      views. The trial's design file would read              release commit rebuilt in                 cell moved and one M5
      the newest RTL, and its equivalence                    build/eco/start and held to the digests   shape shifted; trial's
      reference must be the release RTL at metal             of its routed DEF and every GDS layer,    whole run (r18)
      revision 1.                                            and its design file and netlist are the
                                                             checkout's at metal revision 1.
E6    A 9 x 6 grid leaves sites 20.9 um away,     minor      Answered. The 11 x 8 and 12 x 9 grids     Spare figures (r17);
      the nearest leaf may be behind an                      keep every site within 19.90 and 18.17    make signoff (r18)
      unrelated gate, the mix has no hold cell,              um, HB1xp67 is in the mix, the gated-
      and make signoff must rebuild ECOs too.                leaf hazard is in the integration notes,
                                                             and make signoff builds the trial and
                                                             records its time.
====  ==========================================  =========  ========================================  ======================

Metal revision 1
================

Plan section 21 (metal revision 1) was reviewed before its build,
independently of the plan. Concrete cases were worked through the plan, the
released RTL of the ring node and the transfer, the constraints and crossing
entries, and the routed netlists and DEFs of release 1.4's first and second
revisions. The function of plan 21.1, in the gate forms of plan 21.3, was
simulated on the released transfer RTL with the core at 850 MHz and the ring
at 100 MHz. Clock and hold figures are the layout tool's timing of the two
routed databases with their parasitics at FF and SS. The three held copies
were taken as 6 fF on a leaf (three scan flop clock pins and about 25 um of
wire), and the request gate as a spare clock gate joined in memory with three
spare flops, with its new net unextracted. No change was routed, so the
stage's own moves are read from its scripts. The cases are listed below.

====  ==========================================  =========  ========================================  ======================
#     Failing case                                Severity   Fix or reason                             Test or run
====  ==========================================  =========  ========================================  ======================
W1    A clear is applied late and can take an     minor      Plan 21.1 states the double clear, the    Bench at metal
      error that software has not read. With a               bound and that a clear takes every        revision 1: errors
      clear of lane 0 pending, a second write of             earlier error of its lane. The interface  case with a second
      1 in the capture cycle clears the lane at              gives the bound in ring cycles and has    write in the capture
      that take and again at the next, and an                software compare ERROR_COUNT before the   cycle and an error
      error of lane 0 raised between the two                 write and after the bound.                between the two takes,
      takes goes with the second. A clear also                                                         ERROR_COUNT read
      takes every error of its lane raised
      before its take, and ERROR reads 0 only 18
      to 25 ring cycles after the write (25 for
      a write in the capture cycle, with a
      transfer every 8 ring cycles), so a new
      error in that window reads like the lag.
W2    Cases 2 to 5 hold in the simulation. Two    note       Plan 21.1 has the interface's reset       Bench at metal
      writes before one transfer clear both                  section state the drop.                   revision 1: core_reset
      lanes at one take. An error in the take                                                          and ring_reset cases
      cycle keeps its sticky bit. A core reset                                                         with a clear held and
      between capture and take clears the sticky                                                       a clear pending
      bits and taken, the cut transfer is never
      taken, the first take after the reset
      clears nothing and an error raised after
      it stays. A ring reset drops a pending
      request, and a clear held at a ring reset
      clears at its take. Interface 9 does not
      say that a ring reset drops a written
      clear.
W3    The equations of plan 21.3 give the         note       Plan 21.3 names the held copy's D pin.    Equivalence and RTL
      function of plan 21.1, every polarity                  The other nets exist under the same       comparison of both
      included. The OAI21 holds the request                  names in both revisions:                  metal runs
      until the status enable comes and sets it              ``u_ring_node._0132_``,
      on a qualified write of 1. The AO32 gives              ``u_cfg_sync.u_status_gate._01_``,
      the clear term ORed with the sticky bit                ``u_cfg_sync._0724_``, ``_1733_`` and
      inverted, as the feedback pin expects. The             ``u_cfg_sync._0406_`` to ``_0408_``.
      held copy's D pin must take the request
      flop's QN, which only plan 21.1 implied.
      The request bits reset through the status
      enable with the write masked, the held
      copies have no reset, and the sticky bits
      keep the existing AO32 whose B pins carry
      the core reset. The ring reset term is
      ``_1874_`` from the inverter ``_3330_``
      behind the bypass gate, not the bypass's
      own inverter, which inverts test_mode.
W4    The decode of plan 21.3 needs address bit   minor      Plan 21.3 takes the two ORs: 21 cells     Equivalence and RTL
      3 inverted for its NOR2 of bit 0 and bit               (NOR2 2, NAND2 5, INV 1) in place of 25.  comparison of both
      3, which the table of existing nets lacks                                                        metal runs
      and the cell count has no inverter for.
      Both revisions have it
      (``u_ring_node._0070_``), and the read
      decode's OR4 of the upper bits
      (``u_ring_node._0122_``, one load) and OR4
      that is low only for a low nibble of 8
      (``u_ring_node._0253_``, two loads) as
      well. One NOR2 of the two ORs is the
      address 0x08 and a NAND2 with the write
      strobe the write inverted, two cells where
      the plan spends six, on nets of up to 9
      loads.
W5    The new clock gate's test enable stays on   serious    The gate's SE joins the scan enable net   Scan shift check of
      its cluster's tie-low, since plan 21.4                 of the ring clock gates, named by the SE  both metal revisions;
      joins only the flops' scan enables. In                 pin of u_cfg_sync.u_status_gate.u_cell    a change file with the
      scan shift the gate then opens only when               (plan 21.4).                              SE left tied must fail
      the status enable (the ring reset pin in                                                         it
      test mode, or a capture of the shifted
      state) or a decoded write from the ports
      is high, so the request flops miss shift
      edges and the ring chain breaks. The
      equivalence holds scan_en at 0 and can't
      see it. In capture the gate follows its
      enable like the other ring gates, which
      needs nothing more.
W6    Joined to clknet_leaf_4_ring_clk (first     minor      The request flops go in as one run        Shift-mode hold at FF
      revision) or clknet_leaf_6_ring_clk                    entered from a flop of their gate's       of both metal runs;
      (second), the request gate puts its flops              leaf, and the held copies into the held   scan shift check
      16 ps after their leaf at FF and 30 to 31              set's run. A link is broken at the
      ps at SS, the ring clock's latest sinks.               downstream flop's SI pin, and the shift
      The chains are stitched leaf by leaf, and              hold of every changed link is read at FF
      the nearest link can put the flops between             (plan 21.4).
      flops of other leaves. In the second
      revision 100 of the ring chain's 381 links
      already carry a hold buffer (8 in the
      first), since its chains keep the first
      revision's order over another tree. The
      ring chain grows from 382 to 388 flops,
      still below the core chains' 659 to 662.
W7    The held set's gated clock                  note       Any leaf under the held gate serves. The  Hold at FF of every
      (``u_cfg_sync._0415_``) is three leaves in             change takes the one nearest each held    sink under the held
      the first revision (17, 16 and 17 flops)               copy, traced from the gate's output, and  gate in both modes,
      and five in the second (11, 12, 3, 11 and              plan 21.4 gives the layers.               both metal runs
      13), named
      ``clknet_leaf_N_u_cfg_sync__0415_`` in
      both with other flops. Leaf 0 of the first
      revision runs on M1 to M3 only and the
      others reach M4 or M5, against M4 and
      above in plan 21.4. A join of 6 fF moves a
      leaf's flops by +0.1 to +2.5 ps at FF,
      hold into them stays at +16.2 ps or more
      in the first revision and +18.1 ps in the
      second, and the ring clock's skew is
      unchanged.
W8    The stage routes every changed net again    minor      Plan 21.2: every endpoint of a changed    The stage's route log;
      in full, since its routing session                     net is timed again at FF and SS in both   hold at FF and setup
      destroys the wiring of each. A net that                modes. The ring reset term keeps its      at SS of both metal
      gains one load therefore moves as a whole:             synthesized driver, since the copies      runs
      the joined held leaf (up to 17 flops), the             with fewer loads are the repair's.
      request gate's ring leaf (8), the sticky
      outputs with their core scan links, the
      take term into the snapshot and pending
      gates, and the ring reset term, which has
      42 loads in the first revision and 9 in
      the second. The move is more than the
      added load, and a net of 42 pins routed
      among fixed metal risks detours and
      markers.
W9    The clock script measures the core clock    minor      The clock script measures the ring clock  Clock script at SS, TT
      only, so no check holds the ring clock to              of both metal revisions (plan 21.4).      and FF on both metal
      the 350 ps and 80 ps of plan 21.4. With                                                          revisions, ring clock
      the request gate the ring clock's skew                                                           included
      grows from 14.0 to 22.2 ps at FF in the
      first revision and from 15.0 to 20.7 ps in
      the second, and is 38.8 and 40.4 ps at SS,
      with insertion up to 161 ps.
W10   The claim of plan 21.2 holds in the two     note       The generator stops on a named driver     Change-file generator
      routed netlists. All 48,070 synthesized                missing from a start and finds clock      on both starts, and on
      cells of the first revision are in the                 leaves by tracing the tree from a named   a description that
      second with the same function and output               point (plan 21.2).                        names a driver only
      net, the drivers of plan 21.3 among them.                                                        the second has
      Repair nets differ: the status OR's reset
      input is net4579 in the first and net3674
      in the second, the take AO21's net3778 and
      net3639, the held gate's SE net5098 and
      net7015. The second also keeps 745
      synthesized cells that the first
      revision's later repair removed. The port
      buffer nets (net660 to net667) are equal,
      since they precede the second revision's
      start.
W11   The second revision has no chain file of    minor      The second revision's record names the    Scan shift check of
      its own. All 10,939 scan links of its                  first revision's scan_chains.txt (plan    the second metal
      routed netlist follow the first revision's             21.2).                                    revision; its chain
      scan_chains.txt, written before the clock                                                        file checked link by
      tree, and only 1,652 follow                                                                      link against its
      scan_chains_cts.txt, which the first                                                             netlist
      revision's tree step writes, because the
      second revision starts before that step
      and does not stitch again. A record or
      ring chain taken from the latter is wrong
      for the second revision.
W12   The first revision reproduces: the trial's  note       Taken as plan 21.2 has it. The record     Two clean rebuilds of
      checkout of commit 10bb6b6, built on 4                 names config_east.mk, the second          the second revision,
      threads, gave a DEF and a netlist equal                revision's work folder and its start      digests compared; its
      byte for byte to release 1.4's, so its                 from the first revision's placement.      start held to the
      digests will equal the trial's record. The                                                       record
      second revision was never rebuilt. Its
      build starts from the first revision's
      global placement, so a clean rebuild makes
      both in one checkout, and its committed
      views show little of its routing. Only the
      DEF and GDS digests of the two rebuilds
      show that it reproduces.
W13   The held copies reach the core's sticky     minor      Each metal revision's file lists its own  Crossing check of both
      bits through the new AO32, enabled by the              held copies with a reason of their own    metal runs: the three
      take or core reset term and by taken, and              (plan 21.5). Should the check refuse the  held copies listed as
      not through a clock gate as the held set               AND, a core copy of the held clear on     qualified
      reaches the pending copy. The scheme                   the pending gate, applied in the cycle
      qualified asks for a select, enable or                 after the take, makes the crossing the
      clock gate that follows a listed                       held set's kind, for four more spare
      synchronizer, and whether the check takes              flops.
      this AND as one is not known. The spare
      names differ between the revisions and
      match nothing in the base configurations,
      where a name that matches nothing fails,
      so the entries can't stand in the shared
      design file.
W14   The spare flops keep their spare names, so  note       None needed: the checks pair renamed      Equivalence and RTL
      no register of the result matches an RTL               registers, and what they leave unproved   comparison of both
      register by name, and the equivalence and              is listed in points.txt.                  metal runs, registers
      RTL comparison must pair them by function.                                                       item with points.txt
      The pairing needs no inversion: the                                                              empty
      request flops hold the request as
      clear_request does, and the held copies
      hold its inverse as clear_keep does.
W15   The 1 GHz grade reads the same ID and base  note       The metal revisions of one base revision  None: interface 7.2
      revision as the first and second revisions             are numbered once over the
      and stays at metal revision 0. Should the              configurations that share an ID, so a
      grade later take a metal revision 1 for                later change of the grade takes 2. The
      another change, software that reads metal              interface states it.
      revision 1 could not tell which change it
      has.
M1    The six new flops are ring-clock flops,     serious    Answered. The new flops join the ring     Scan shift check of
      and the nearest chain link is likely a                 chain only, as two runs, each after a     both metal revisions
      core one. Breaking it gives two scan hops              flop of its own leaf                      (ring chain of 388
      between clk and ring_clk with no lockup                (scripts/eco_spares.py). The chain file   flops); shift hold at
      latch, and no check sees it.                           of each metal revision is written from    FF in both whole runs
                                                             its start's file, the scan shift check
                                                             runs through every chain, and the shift
                                                             mode is timed at FF.
M2    The second revision has no start record,    serious    Answered. Its record comes from two       Digests of both
      and the stage runs the first revision's                clean rebuilds of release 1.4 that agree  rebuilds; the second
      settings in its final steps; a record from             and reproduce the committed views; the    revision's stage and
      one rebuild checked against itself can                 record names the revision's flow, whose   whole run
      never refuse.                                          own call in the checkout runs the final
                                                             steps.
M3    Spare figures, the cluster map, power by    minor      Answered. A spare is free only while      Spare figures of both
      part and the SLVT share find spares by                 every input is on its cluster's tie nets  metal revisions; power
      name and would report used spares as free.             and its output drives nothing; the used   by part
                                                             spares are marked in the map and counted
                                                             as logic.
====  ==========================================  =========  ========================================  ======================

The runs of r19 covered the rows as their last column gives. Both metal
revisions' whole sign-off runs ended in SIGNOFF PASS, with the equivalence
and RTL comparison proving every register against the patched RTL (W3, W4,
W14), the three held copies taken under the held set's scheme (W13), and
hold positive at SS, TT and FF in both modes on every endpoint, the changed
nets' among them (W7, W8). The scan shift check passed through every chain
of both, with the ring chain at 388 flops (M1, W6, W11), and a change made
with the request gate's test enable left on its tie failed it on the ring
chain (W5). The clock script measured both clocks of both metal revisions:
the ring clock's skew is at most 41.3 ps at SS (W9). The change-file
generator stopped on a missing driver (W10), both records came from two
rebuilds that agree (W12, M2), and the bench of the patched copy ran the case
``errors_clear``, whose clears and resets the verification plan lists in its
section 7.2 (W1, W2).

Metal revision 1 of the grade and the four-lane derivative
==========================================================

Plan section 22 (metal revision 1 of the grade and the four-lane derivative)
was reviewed before its build, independently of the plan, against plan
section 21, interface sections 1, 7.2, 7.3, 8 and 9, release 1.5's patch,
description and change files, the stage's make rules, scripts and records,
the constraints, the sign-off configurations and design files, the flow
settings and spare views of the grade and the derivative, and runs r17, r19
and r20. The patched copy of release 1.4 was made, and release 1.5's
generator, unchanged, wrote ``errors_clear_4lane`` and
``ring_reset_rev1_4lane``. On the patched RTL at four lanes both passed, 12
released four-lane cases passed, and ``ring_reset_rev0_4lane`` failed with
exactly its listed difference (ring frame 0x810600000101, expected
0x810600000100). With the core clock at 1.000 ns ``errors_clear`` and
``ring_reset_rev1`` passed. At four lanes the 15 mutants of release 1.5 and
three mutants of lane 3 were all killed by ``errors_clear_4lane``, and the
clear term without ``taken`` and the clear that wins in the take cycle
survived, as plan 22.2 expects. Several points held. The crossing bound is
1,176 ps in every mode and grade, since every mode file takes it from the
same port constraints, and a held copy is read at a take at least two periods
of 1.000 ns after its capture, so the bound serves the grade. The new core
endpoints are the three sticky flops' D pins, which the grade's whole run
times at 1.000 ns. At four lanes bit 3 of ``ERROR`` is ``ring_in_data[3]``
through its input buffer, ``ERROR_COUNT_3`` and ``CU_COUNT_3`` read at 0x13
and 0x1B, and lane 3 still reads set 17 ring cycles after a write made a
cycle before a capture and reads clear at 19, within the bound of interface
7.3. ``errors_clear_4lane`` carries the records and bins of ``errors_4lane``
byte for byte, so the released traffic keeps its gate-level runs within the
twelve. The grade and the derivative stitch their chains again by leaf after
the tree, so each start's chain file is its own ``scan_chains_cts.txt``, and
the new flops are all ring-clock flops on the ring chain, with no link
between the clocks and no lockup latch needed. The cases are listed below.

====  ==========================================  =========  ========================================  ======================
#     Failing case                                Severity   Fix or reason                             Test or run
====  ==========================================  =========  ========================================  ======================
N1    The grade's new core paths would be timed   serious    The path timing takes the constraint      ``metal1-paths`` on
      at 1.176 ns. ``eco_paths`` in                          file of each configuration and mode,      the grade, its log
      ``tools/eco.mk`` reads                                 ``ctb_1ghz_func.sdc`` for the grade,      giving the period
      ``constraints/ctb_$(3).sdc``, and                      ``ctb_func.sdc`` for the derivative and   read. The same call
      ``metal1-paths`` passes the modes func and             ``ctb_shift.sdc`` for shift in both, in   with ``ctb_func.sdc``
      shift, so every configuration gets                     a commit of ``tools/``. The crossing      must fail the
      ``ctb_func.sdc`` (core period 1176 ps).                bound needs no change.                    comparison at the
      The paths into the three                                                                         sticky endpoints.
      ``u_cfg_sync.error_sticky[l]`` flops
      through the new AO32, from the sticky
      output, the take or reset AO21 and the
      taken inverter, would show 176 ps more
      slack than under ``ctb_1ghz_func.sdc``
      (1000 ps), which the whole run reads, and
      the comparison of plan 22.5 would not
      agree.
N2    No design file is planned for the grade at  serious    ``designs/ctb_1ghz_metal1.json`` in the   ``errors_clear``,
      metal revision 1.                                      copy, as ``ctb_1ghz.json`` with           ``ring_reset_rev1``,
      ``designs/ctb_1ghz.json`` (clk 1.0 ns) has             ``errors_clear`` and ``ring_reset_rev1``  ``errors``,
      no ``CTB_METAL_REV`` and runs ``errors``               in place of ``errors`` and                ``core_reset``,
      and ``ring_reset_rev0``.                               ``ring_reset_rev0`` and                   ``ring_reset`` and
      ``designs/ctb_metal1.json`` sets                       ``CTB_METAL_REV=1``, given to the         ``workload`` pass at
      ``CTB_METAL_REV=1`` but clk 1.176 ns.                  grade's synthesis with ``GRADE=1ghz``.    1.0 ns on the patched
      Sign-off runs the bench at the first                   Both new design files set their defines   RTL. The grade's whole
      clock's period, so a grade judged with it              at the top, which synthesis reads, and    run gives period_ns 1.
      would run its twelve runs at RTL and on                in the bench, which the copy's bench
      both netlists at 1.176 ns and take 1.176               target reads (``CTB_LANES=4`` too at
      ns as its target. Synthesis with                       four lanes).
      ``GRADE=1ghz`` alone reads ``design.json``
      at metal revision 0, and the equivalence
      then fails on the REVISION read, as in the
      first attempt of run r19.
N3    ``make eco-record`` cannot write the        minor      Make arguments and a result folder for    A grade record with
      planned records. It passes no                          ``eco-record``, the flows 1ghz and 4lane  flow first or no make
      ``--make-args``, so every record it writes             in the record script, and steps that      arguments must be
      holds an empty make_args. It reads only                hold the grade's and the derivative's     refused by the record
      ``results/asap7/ctb/base`` and its layer               builds to ``release_1.4_1ghz.toml`` and   script.
      map, so release 1.5's ``eco_metal1``                   ``release_1.4_4lane.toml``.
      results cannot be recorded, and
      ``scripts/eco_digest.py`` takes only first
      and second for ``--flow``. ``make
      signoff`` holds only the first and second
      revisions' own builds to release 1.4's
      records (steps release_first and
      release_second).
N4    A record of the wrong flow misdirects the   minor      The two refusals of plan 22.3, with       The grade's stage with
      stage today. The flow call                             eco-flow-first and eco-flow-second        a flow-first record
      (``eco_checkout_flow``) passes none of the             refusing a set ``GRADE``, eco-flow-1ghz   stops before the flow
      record's make arguments, and                           and eco-flow-4lane refusing any other,    call, and the first
      ``flow/eco/checkout.mk`` has only                      and the make arguments passed to the      revision's results
      eco-flow-first and eco-flow-second. A                  flow call.                                keep their digests.
      grade record with flow first would run the
      first revision's report and GDS steps in
      ``build/flow`` with the variant
      ``eco_metal1``, which rewrites the first
      revision's metal revision results from its
      own database where they exist, and then
      fail on the grade's missing
      ``6_final.def``. A record with flow 1ghz
      fails at once for want of a rule. Neither
      passes, but the first overwrites another
      configuration's results.
N5    Plan 22.4's hold rule calls for delay       minor      A scan run that can name a delay cell as  A description with an
      cells that neither the counts nor the                  the driver of a link, and counts of up    HB1 on the link into a
      generator allow for. A changed link or                 to one HB1 a changed link (8 links at     request flop gives
      path below the hold aim of 18 ps at FF                 three lanes, 10 at four). Otherwise the   change and chain files
      takes a spare delay cell. Release 1.5's                rule of plan 21.3, a delay cell only      through it. Scan shift
      first revision had +14.1 ps at FF on the               where hold fails at FF, is restated.      check.
      changed link into its last request flop
      and took none (run r19), so the same link
      in the grade or the derivative would take
      one. The counts of 21 and 26 spares leave
      it out, and the scan statement of
      ``scripts/eco_spares.py`` wires each new
      link straight from QN to SI, with no place
      for an HB1xp67.
N6    The grade's most exposed core endpoints     minor      The path timing also reports every        Whole run of the
      are not in the change's path timing. The               endpoint of the other loads of each       grade, gating slack of
      take or reset net, the taken inverter's                changed net, and the comparison of plan   both gates at SS
      net and each sticky output are routed                  22.5 names them.                          before and after.
      again in full with the AO32 loads, so the
      gating checks of
      ``u_cfg_sync.u_snapshot_gate`` and
      ``u_pending_gate`` and the snapshot's
      sticky bits move at 1.000 ns.
      ``scripts/eco_paths.tcl`` reports only
      paths through a used spare's output or
      into a new flop, so the +700 ps of plan
      22.6 does not cover them. The grade's
      worst setup at SS is +81.0 ps against the
      repair's margin of 60 ps (run r17).
N7    The metal revision rules of the Makefile    minor      Settings of each configuration for its    Each rule for both.
      serve the two three-lane revisions only.               grade, design file, functional            Released four-lane
      ``metal1-synth`` passes no ``GRADE``.                  constraints and pin table, as the         cases at metal
      ``metal1-views`` and                                   existing ``M1_*_first`` and               revision 1 (12 pass,
      ``metal1-clock-check`` take the main                   ``M1_*_second`` ones, and a four-lane     the revision case
      ``FUNC_SDC`` (``ctb_func.sdc``), so the                pass of the bench, released, four-state   gives exactly its
      grade's models and their flat-timing                   and mutant targets with                   listed failure).
      comparison would be made at 1.176 ns.                  ``BENCH_LANES=4``.
      ``metal1-checks`` puts every pin table
      under ``$(RELEASE_PINS)``, though the
      derivative's is
      ``views/4lane/ctb_pins.def``.
      ``metal1-released`` drops every ``_4lane``
      case and runs three lanes, and
      ``metal1-bench`` and ``metal1-4state``
      read ``designs/ctb_metal1.json`` and
      three-lane runs.
N8    ``ring_reset_4lane`` runs in no list.       minor      CI runs ``ring_reset_4lane`` on the main  That CI step. It
      ``designs/ctb_4lane.json`` runs                        RTL at metal revision 0, beside           passes at metal
      ``ring_reset_rev0_4lane`` in its place,                ``errors_write_rev0``.                    revisions 0 and 1 on
      and neither ``scripts/ci.sh`` nor                                                                the main and patched
      ``scripts/signoff.sh`` runs the bench at                                                         RTL.
      four lanes (the only such calls are two
      faults of ``signoff/ctb_4lane.toml``, on
      ``workload_4lane``). Release 1.4 kept
      ``ring_reset`` in CI at three lanes (plan
      20.2) but not its four-lane twin, and
      under plan 22.2 it runs only at metal
      revision 1, in ``make signoff``.
N9    ``errors_clear_4lane`` clears lane 3 at     minor      None for the function, since the request  Lane 3 mutants (held
      one phase only. Release 1.5's generator,               bits, held copies and clear terms are     copy stuck, request
      unchanged, writes the case. Lane 3 is                  one vector in the RTL and the             never set, clear
      cleared by the stretch that writes it a                equivalence proves the gates lane by      dropped) fail at the
      cycle before a capture and reads it 2, 17,             lane. Plan 22.2 says which lane 3 events  read after 19 cycles.
      19 and 25 ring cycles later, and by the                the case holds.
      writes of 0xf. The phase sweeps clear
      lanes 0 to 2 at offsets 1 to 6, and the
      writes that add up and the ring-reset
      stretches use lanes 0 to 2. Lane 3 is
      written at a known phase only a cycle
      before a capture, and never with a ring
      reset pending.
N10   Release 1.5's metal revision records would  minor      Two clean rebuilds of d2ef79d at four     Digests of both
      come from one rebuild. Plan 22.3 takes                 threads that agree in every digest and    rebuilds. The check of
      ``release_1.5_first.toml`` and                         rebuild ``views/metal1`` and              both results in ``make
      ``release_1.5_second.toml`` from a rebuild             ``views/east_metal1`` byte for byte,      signoff``.
      of commit d2ef79d. The GDS, routed                     before any stage script changes.
      netlists and parasitics of those layouts
      were never committed (run r19), and runs
      r19 and r20 show only equal views and
      figures, so one rebuild cannot show that
      the stage reproduces its result, which
      case M2 asked of the starts.
N11   The numbering rule of interface 7.2 is      minor      Each change is numbered over every        None (interface 7.2).
      scoped by ID, and the derivative's ID                  configuration of the same base revision,
      (0x43544204) is its own. A change made                 whatever its ID (interface 7.2, plan
      first on the derivative takes metal                    22.1).
      revision 2, and a different change made
      next on the three-lane configurations may
      also take 2, since none with ID 0x43544203
      has used it. If the first change later
      comes to them, it cannot keep the number
      2, against the rule that the same change
      takes the same number in every
      configuration.
N12   The time figures of plan 22.6 are not       minor      Plan 22.6 gives 35 to 46 minutes a run    Step lines of ``make
      those of run r20. Inside ``make signoff``,             inside ``make signoff``, and each step    signoff`` and CI.
      on five cores beside another run, each                 that CI runs side by side takes a pinned
      whole run took 2,079 to 2,775 s (35 to 46              thread count, within 15 cores with the
      minutes), and only alone on 14 cores did               sign-off runs.
      the release runs take 15.0 to 19.5
      minutes. The total of about 175 minutes
      agrees with 128 minutes for six runs
      scaled to eight. CI is to run steps side
      by side within the machine's cores with no
      count given, while the layout steps
      default to 8 threads and CI was timed with
      two whole runs beside it.
N13   The 21 and 26 cells rest on netlists that   minor      None before the netlists are read.        Change-file generator
      were not read. At three lanes the decode               ``scripts/eco_spares.py`` stops on a      on each start,
      takes the read decode's OR of address bits             driver that a start lacks, and the        equivalence and RTL
      [7:4] and its OR that is low only for a                equivalence proves the result. A missing  comparison of both
      low nibble of 8, and each lane's clear                 OR costs an INV and up to three NOR2 or   runs.
      joins the input of a feedback gate whose               NAND2, within the mix.
      other inputs carry the core reset
      (``u_cfg_sync._2338_``, ``_2340_`` and
      ``_1771_``). The derivative's read decode
      also covers 0x13 and 0x1B, and the grade
      was synthesized at 1.000 ns, so either may
      lack those ORs or build a sticky bit's
      feedback in another form.
====  ==========================================  =========  ========================================  ======================

No netlist, routed database or layout of the grade or the derivative was
built for this review, so their instance and net names, the held gate's
leaves, the request gate's leaf, the new flops' links, hold and setup
figures, port-register skew and changed-net counts were not checked, and the
estimates of plan 22.6 were not measured. The four-state bench was not run at
four lanes, and no synthesis, equivalence or sign-off run was made. The
committed leaf lists show that at four lanes only clusters ``spare_03_08``,
``spare_04_08`` and ``spare_05_08`` lie within 10 um of an ungated ring-clock
leaf (9.10, 3.02 and 5.86 um), with ``spare_04_07`` next at 16.01 um, against
five clusters within 6.2 um in the first revision, so the request gate's
clock join stays short only if its spare comes from one of those three. The
reach from a whole cluster after the change was not estimated.

The plan was corrected as the table gives before the change files were
written, and the build answered the rest. The change's path timing and the
clock check read each configuration's own constraints, and the grade's
figures at its sticky endpoints agree with its whole run within 2.6 ps (N1,
run r21). The grade has its own design file at metal revision 1, and its
netlist proved equal to the patched RTL at 1.000 ns (N2). The record script
knows four flows and refuses a record whose flow, make arguments, target and
folder disagree, the release checkout's flow call refuses a GRADE that is not
its flow's, and ``make signoff`` holds all four starts to their records (N3,
N4). The derivative's entry link into the request bits failed hold at FF
(-5.2 ps), so the generator now puts a spare delay cell into a link, as plan
section 22.4 gives the rule (N5). The four-lane case clears lane 3 at two
phases and with a ring reset pending (N9), CI runs ``ring_reset_4lane`` (N8),
release 1.5's results were recorded from two agreeing rebuilds (N10), and the
numbering rule counts every configuration of the base revision (N11). Reading
the two netlists confirmed N13 in both ways it allowed: neither has the
nibble OR, and the derivative's sticky hold term also feeds the snapshot, so
the derivative takes 31 spares, not 26.
