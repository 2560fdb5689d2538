.. ============================================================================
.. interface.rst  -  ports, records, bins and registers of ctb
.. ============================================================================

=====================================================
Coding-tree binarizer (ctb): interface specification
=====================================================

1. Function
===========

``ctb`` turns the coding decisions of mode decision into the bins of the
H.266 coding-tree and intra syntax, with their context indices, for the
arithmetic coders. Decisions arrive as 64-bit CU records, one stream per lane.
A lane owns one CTU row at a time and rows are dealt to lanes in wavefront
order. Every lane emits up to four bins a cycle on its own valid/ready port.

The block codes intra slices of 4:2:0 video with a single coding tree, a
128x128 CTU, MaxTbSizeY of 64, one slice and one tile per picture, and CCLM,
BDPCM and the local dual tree switched off. Pictures are at most 8192 luma
samples wide and high. The syntax, binarizations and context selection follow
H.266 (Versatile Video Coding), sections 7.3.11, 9.3.3 and 9.3.4.2, as
restricted below. Where this document and the standard differ, this document
describes the block.

The number of lanes is the parameter ``LANES`` (3 to 5), which the top takes
from the define ``CTB_LANES`` (3 when it is not set). The block is built as 3,
the value whose cell count lies nearest the planned 48,000 cells, and as 4 in
the four-lane derivative. The figures below are for three lanes, and the
derivative's figures are listed here.

==========================  ============  ============
Item                        Three lanes   Four lanes
==========================  ============  ============
cu_valid, cu_ready          3 bits each   4 bits each
cu_data                     192 bits      256 bits
bin_valid, bin_ready        3 bits each   4 bits each
bin_count                   9 bits        12 bits
bin_value, bin_bypass       12 bits each  16 bits each
bin_ctx                     108 bits      144 bits
West, east pins             198, 147      264, 196
ID reset value              0x43544203    0x43544204
Per-lane registers          0x10 to 0x12  0x10 to 0x13
                            0x18 to 0x1A  0x18 to 0x1B
Throughput (CUs/kcycle)     at least 375  at least 500
                            while no      while no
                            lane waits    lane waits
                            (section 10)  (section 10)
First bin after a record    at most 10    at most 10
==========================  ============  ============

2. Ports
========

Every port is registered at the edge of the block, except that cu_ready,
bin_valid, ring_in_ready and ring_out_valid also fall at once with their reset
(section 9). The table lists the ports of the top module ``ctb``.

==================  =====  ============  =====  =====================================
Port                Dir    Width         Edge   Description
==================  =====  ============  =====  =====================================
clk                 in     1             south  Core clock, 850 MHz
rst_n               in     1             south  Core reset, active low, asynchronous
cu_valid            in     LANES         west   Record valid, one bit a lane
cu_ready            out    LANES         west   Record ready, one bit a lane
cu_data             in     64*LANES      west   Records, lane l at [64l+63:64l]
bin_valid           out    LANES         east   Bin beat valid, one bit a lane
bin_ready           in     LANES         east   Bin beat ready, one bit a lane
bin_count           out    3*LANES       east   Bins in the beat (1 to 4)
bin_value           out    4*LANES       east   Bin values, bin j of lane l at [4l+j]
bin_bypass          out    4*LANES       east   Bypass flags, as bin_value
bin_ctx             out    36*LANES      east   Context indices, bin j at [36l+9j+8:36l+9j]
ring_clk            in     1             north  Register ring clock, 100 MHz
ring_rst_n          in     1             north  Ring reset, active low, asynchronous
ring_in_valid       in     1             north  Ring frame from the previous node
ring_in_ready       out    1             north  Ring frame accepted
ring_in_data        in     48            north  Ring frame
ring_out_valid      out    1             north  Ring frame to the next node
ring_out_ready      in     1             north  Next node accepts
ring_out_data       out    48            north  Ring frame
scan_en             in     1             north  Scan shift enable
test_mode           in     1             north  Test mode, bypasses reset synchronizers
scan_in             in     17            north  Scan inputs, 16 core chains and the ring chain (bit 16)
scan_out            out    17            north  Scan outputs
==================  =====  ============  =====  =====================================

Both stream interfaces follow the usual valid/ready rule. A transfer takes
place on a rising clock edge where valid and ready are both high. Once valid is
high, the sender keeps it high and keeps the data unchanged until the transfer.
The receiver may drive ready in any way and may wait for valid.

3. CU records
=============

3.1 Format
----------

A record describes one node of the coding tree. A node that is split gets a
split record. A node that is not split is a coding unit and gets a CU record,
which holds the CU's modes and implies that the node is not split. Every node
of the tree that is coded (inside the picture) gets exactly one record, in
coding order, including nodes whose split is inferred at the picture boundary.

The fields common to both kinds are listed in the table.

=========  =========  =======================================================
Bits       Field      Meaning
=========  =========  =======================================================
63:62      kind       0 split record, 1 CU record, 2 and 3 reserved
61         ctu_start  1 in the first record of a CTU, 0 in all others
=========  =========  =======================================================

A split record holds the split mode.

=========  =========  =======================================================
Bits       Field      Meaning
=========  =========  =======================================================
60:58      split      1 QT, 2 BT_HOR, 3 BT_VER, 4 TT_HOR, 5 TT_VER
                      (0, 6 and 7 are illegal)
57:0       unused     ignored
=========  =========  =======================================================

A CU record holds the intra modes.

=========  ==============  ==================================================
Bits       Field           Meaning
=========  ==============  ==================================================
57         mip             intra_mip_flag
56         mip_transposed  intra_mip_transposed_flag
55:52      mip_mode        intra_mip_mode
51:50      ref_idx         intra_luma_ref_idx (0 to 2)
49         isp             intra_subpartitions_mode_flag
48         isp_split       intra_subpartitions_split_flag
47:41      luma_mode       IntraPredModeY (0 to 66), ignored when mip is 1
40:38      chroma_mode     intra_chroma_pred_mode (0 to 4, 4 is DM)
37:36      lfnst_idx       lfnst_idx (0 to 2)
35:33      mts_idx         mts_idx (0 to 4)
60:58,     unused          ignored
32:0
=========  ==============  ==================================================

mip_transposed and mip_mode are ignored when mip is 0, and isp_split is
ignored when isp is 0. Every other field of a syntax element that is not coded
for the CU (section 5.3) must hold the element's inferred value, which is 0.

3.2 Rows and CTUs
-----------------

Each lane's stream carries the CTUs of the lane's rows, row after row, each
row from left to right. A row of a picture of width W holds
ceil(W / 128) CTUs, and a picture of height H holds ceil(H / 128) rows. The
stream carries no row or picture marker. The lane knows its row and the
picture size from its copy of the configuration (section 8).

3.3 Checks and recovery
-----------------------

The walker checks each record against the node that it expects. A record is in
error when any of the following holds:

* its kind is 2 or 3;
* ctu_start is 1 in a record that is not the first of a CTU, or 0 in one that is;
* a split record's mode is illegal or is not allowed at the node (section 4.2);
* a CU record arrives at a node that crosses the picture boundary;
* a CU record holds a value out of range: luma_mode above 66 while mip is 0,
  chroma_mode above 4, ref_idx 3, lfnst_idx 3, mts_idx above 4, or mip_mode
  above the cMax of section 5.3 while mip is 1;
* a CU record holds a non-zero value for an element that is not coded for it;

On an error the lane sets its sticky error bit, counts the error, and finishes
the CTU with legal defaults. The node that is in error and every node of the
CTU after it take the default record: at a node that crosses the picture
boundary, the inferred split (QT where QT is allowed, else BT_HOR where the
node crosses the bottom edge, else BT_VER); at any other node, a CU record
with mip, ref_idx, isp, lfnst_idx and mts_idx 0, luma_mode Planar (0) and
chroma_mode 4. The bins of the default records are sent as for records that
arrived. Records are then discarded up to the next record with ctu_start at
1, which starts the next CTU. A record with ctu_start at 1 that arrives in
the middle of a CTU is not discarded: the current CTU is finished with
defaults and the record starts the next CTU. A CTU cut short is finished with
defaults when the next CTU's first record arrives, so the lane's count of CTUs
stays in step with the picture.

One check needs the MPM list, which is built after the walker has moved on. A
CU record whose ref_idx is not 0 while its luma_mode is Planar or is not in the
MPM list is coded as if ref_idx were 0. It sets the sticky error bit and counts
as an error, but the CTU goes on and no record is discarded.

4. Coding tree
==============

4.1 Walk
--------

The walker starts every CTU with a node of 128x128 at the CTU's position,
with cqtDepth, mttDepth and depthOffset at 0. It visits nodes in the order of
H.266 coding_tree(), one node a cycle. The children of a split are visited
in the order below, and a child whose top-left sample lies outside the picture
(x0 >= picture width or y0 >= picture height) is skipped with no record and no
bins.

========  ======================================  ==============================
Split     Children, in order                       Depths of the children
========  ======================================  ==============================
QT        four w/2 x h/2, raster order             cqtDepth + 1, mttDepth 0,
                                                   depthOffset 0
BT_HOR    two w x h/2, top first                   mttDepth + 1, partIdx 0 and 1
BT_VER    two w/2 x h, left first                  mttDepth + 1, partIdx 0 and 1
TT_HOR    w x h/4, w x h/2, w x h/4, top first     mttDepth + 1, partIdx 0 to 2
TT_VER    w/4 x h, w/2 x h, w/4 x h, left first    mttDepth + 1, partIdx 0 to 2
========  ======================================  ==============================

The children of a BT_VER split of a node with x0 + w > picture width get
depthOffset + 1, and the children of a BT_HOR split of a node with
y0 + h > picture height get depthOffset + 1. All other MTT children keep
their parent's depthOffset.

4.2 Allowed splits
------------------

The allowed splits of a node follow H.266 clauses 6.4.1 to 6.4.3 for a single
tree. With MinCb, MinQt, MaxBt, MaxTt and MaxMtt from the configuration,
maxMtt = MaxMtt + depthOffset, and inside_r and inside_b standing for
x0 + w <= picture width and y0 + h <= picture height:

* QT is allowed when mttDepth is 0 and w > MinQt.
* BT in direction d (size s = w for BT_VER, h for BT_HOR) is not allowed when
  s <= MinCb, w > MaxBt, h > MaxBt or mttDepth >= maxMtt. Otherwise it is not
  allowed when the first of the following conditions that applies says so,
  and allowed when none applies:

  1. BT_VER and not inside_b;
  2. BT_VER, h > 64 and not inside_r;
  3. BT_HOR, w > 64 and not inside_b;
  4. not inside_r, not inside_b and w > MinQt;
  5. BT_HOR, not inside_r and inside_b;
  6. mttDepth > 0, partIdx 1, and the parent was split by TT in direction d;
  7. BT_VER, w <= 64 and h > 64;
  8. BT_HOR, w > 64 and h <= 64.

* TT in direction d (size s = w for TT_VER, h for TT_HOR) is allowed unless
  s <= 2 * MinCb, w > min(64, MaxTt), h > min(64, MaxTt), mttDepth >= maxMtt,
  or the node is not inside_r or not inside_b.

A node is inside when inside_r and inside_b both hold. A split record is legal
when its split is allowed. A CU record is legal only at an inside node. At a
node that is not inside, the split is inferred as H.266 infers split_cu_flag,
and the record must still carry one of the allowed splits.

5. Bins
=======

5.1 Beats
---------

A lane sends its bins in bitstream order. A beat holds 1 to 4 bins, bin 0
first. Bin slots at and above bin_count are driven as 0. How bins are grouped
into beats is free: the lane sends a beat as soon as it has at least one bin
and the port is free, and it may send fewer than four bins in a beat even
when more follow. A bypass bin has bin_bypass at 1 and bin_ctx at 0.

5.2 Split bins
--------------

For every node the lane sends the split bins of H.266 coding_tree(), with
allowQt, allowBtHor, allowBtVer, allowTtHor and allowTtVer from section 4.2:

==============================  ===============================================  ================================
Element                         Coded when                                       Value
==============================  ===============================================  ================================
split_cu_flag                   some split is allowed and the node is inside     the node is split
split_qt_flag                   split, allowQt, and some BT or TT allowed        split is QT
mtt_split_cu_vertical_flag      split, not QT, (BtHor or TtHor) and              split is BT_VER or TT_VER
                                (BtVer or TtVer) allowed
mtt_split_cu_binary_flag        split, not QT, and both BT and TT allowed in     split is BT_HOR or BT_VER
                                the chosen direction
==============================  ===============================================  ================================

A CU record therefore contributes split_cu_flag at 0 where it is coded,
followed by the CU's intra bins.

5.3 Intra bins
--------------

The intra bins of a CU of size w x h at (x0, y0) follow in this order. The
binarizations are those of H.266 9.3.3: TR is truncated Rice with cRiceParam
0 (v ones, then a zero if v < cMax), TB is truncated binary, FL is fixed
length, all most significant bin first.

========================================  ============================================  =======================
Element                                   Coded when                                    Binarization
========================================  ============================================  =======================
intra_mip_flag                            MIP enabled, w <= 64 and h <= 64              1 bin
intra_mip_transposed_flag                 mip                                           1 bypass bin
intra_mip_mode                            mip                                           TB, bypass, cMax 15 for
                                                                                        4x4, 7 for 4xN, Nx4 and
                                                                                        8x8, 5 otherwise
intra_luma_ref_idx                        not mip, MRL enabled, y0 mod 128 > 0          TR cMax 2
intra_subpartitions_mode_flag             not mip, ISP enabled, ref_idx 0, w <= 64,     1 bin
                                          h <= 64, w * h > 16
intra_subpartitions_split_flag            isp                                           1 bin
intra_luma_mpm_flag                       not mip, ref_idx 0                            1 bin
intra_luma_not_planar_flag                not mip, mpm flag 1, ref_idx 0                1 bin
intra_luma_mpm_idx                        not mip, mpm flag 1, not planar               TR cMax 4, bypass
intra_luma_mpm_remainder                  not mip, mpm flag 0                           TB cMax 60, bypass
intra_chroma_pred_mode                    always                                        4 is "0", 0 to 3 are
                                                                                        "1" and 2 bypass bins FL
lfnst_idx                                 LFNST enabled, not isp, w <= 64, h <= 64,     TR cMax 2
                                          and not mip or both w, h >= 16
mts_idx                                   MTS enabled, lfnst_idx 0, not isp, not mip,   TR cMax 4
                                          w <= 32, h <= 32
========================================  ============================================  =======================

intra_luma_mpm_flag is 1 when luma_mode is Planar or is in the MPM list.
intra_luma_not_planar_flag is 1 when luma_mode is not Planar. Where ref_idx
is not 0 both flags are inferred as 1. intra_luma_mpm_idx is the position of
luma_mode in the MPM list. intra_luma_mpm_remainder is luma_mode - 1 less the
number of MPM list entries below luma_mode.

5.4 MPM list
------------

The MPM list holds five modes, built as H.266 clause 8.4.2 builds
candModeList, from candA of the left neighbour at (x0 - 1, y0 + h - 1) and
candB of the above neighbour at (x0 + w - 1, y0 - 1). A candidate is Planar
(0) where its neighbour is unavailable or is a MIP CU. candB is also Planar
where y0 is a multiple of 128, since the standard never reads the mode above
across a CTU row. With min and max the smaller and larger of candA and candB,
and m(v) = 2 + (v mod 64):

========================================  ==============================================================
Case                                      List
========================================  ==============================================================
candA = candB > 1                         candA, m(candA + 61), m(candA - 1), m(candA + 60), m(candA)
candA != candB, both > 1,                 candA, candB, m(min + 61), m(max - 1), m(min + 60)
max - min = 1
candA != candB, both > 1,                 candA, candB, m(min - 1), m(max + 61), m(min)
max - min >= 62
candA != candB, both > 1,                 candA, candB, m(min - 1), m(min + 61), m(max - 1)
max - min = 2
candA != candB, both > 1, otherwise       candA, candB, m(min + 61), m(min - 1), m(max + 61)
exactly one of them > 1                   max, m(max + 61), m(max - 1), m(max + 60), m(max)
neither > 1                               1, 50, 18, 46, 54
========================================  ==============================================================

5.5 Context indices
-------------------

A context-coded bin carries the index of its context, the element's offset
plus ctxInc.

======================================  ======  ====================================================
Element                                 Offset  ctxInc
======================================  ======  ====================================================
split_cu_flag                           0       condL + condA + 3 * ((allowBtVer + allowBtHor +
                                                allowTtVer + allowTtHor + 2 * allowQt - 1) / 2),
                                                condL: left CU height < h, condA: above CU width < w
split_qt_flag                           9       condL + condA + 3 * (cqtDepth >= 2),
                                                condL, condA: neighbour's cqtDepth > cqtDepth
mtt_split_cu_vertical_flag              15      4 if more vertical than horizontal splits are
                                                allowed, 3 if fewer; otherwise 0 if a neighbour is
                                                unavailable or dA = dL, 1 if dA < dL, else 2, with
                                                dA = w / above CU width and dL = h / left CU height
                                                in integer division
mtt_split_cu_binary_flag                20      2 * vertical + (mttDepth <= 1)
intra_mip_flag                          24      3 if abs(log2 w - log2 h) > 1, else condL + condA,
                                                condL, condA: the neighbour is a MIP CU
intra_luma_ref_idx                      28      bin index (0 or 1)
intra_subpartitions_mode_flag           30      0
intra_subpartitions_split_flag          31      0
intra_luma_mpm_flag                     32      0
intra_luma_not_planar_flag              33      1 when isp is 0, 0 when isp is 1
intra_chroma_pred_mode (first bin)      35      0
lfnst_idx                               36      0 for the first bin, 2 for the second
mts_idx                                 39      bin index (0 to 3)
======================================  ======  ====================================================

The split and MIP contexts read the left neighbour at (x0 - 1, y0) and the
above neighbour at (x0, y0 - 1). The left neighbour is available when x0 > 0
and the above neighbour when y0 > 0. A condition on an unavailable neighbour
is 0.

6. Line buffer and wavefront order
==================================

6.1 Entries
-----------

The line buffer holds, for each column of 4 luma samples, the CU that covers
the bottom sample row of the CTU row above. CTU column x lives in bank x mod 8
at addresses (x div 8) * 32 + c, c being the column within the CTU. The entry
is one 32-bit word.

=========  ===========  ===================================================
Bits       Field        Meaning
=========  ===========  ===================================================
2:0        qt_depth     cqtDepth of the CU
5:3        mtt_depth    mttDepth of the CU, held at 7 above 7
8:6        log2_width   log2 of the CU width
11:9       log2_height  log2 of the CU height
18:12      luma_mode    IntraPredModeY, 0 for a MIP CU
19         mip          intra_mip_flag
22:20      step         log2 of the write-back step g in columns
31:23      zero
=========  ===========  ===================================================

6.2 Stores, lookups and write-back
----------------------------------

Each lane holds a left store of 32 rows and two above stores of 32 columns in
flops, used in turn. The working store starts a CTU empty. The lane looks up
the entry above the first column of every node on the CTU's top edge, except
in row 0 of a picture, and writes the answer into that column. The lookups
are issued early, so that an uncontended lane never waits for them: column 0
of the next CTU as soon as the row above allows it, and the first column of
every other top-edge node when its parent is split. Each closed CU
writes its entry into every column and row that it covers. At the end of the
CTU the working store holds, for every column, the CU that covers the CTU's
bottom row, or the picture's last row in the picture's last CTU row. It then
becomes the write-back store, and the other store serves the next CTU.

The write-back writes one entry every g columns, g being the width in columns
of the narrowest CU in the write-back store, starting at column 0 and ending
at the last column inside the picture. Because every CU boundary along the row
is a multiple of g, the entry at column c equals the entry at c rounded down to
a multiple of g. A lane reads column 0 of a CTU first, and reads any other
column c of that CTU at c rounded down to a multiple of the step in the entry
of column 0. A one-CU CTU therefore costs one write, and a CTU costs 32 writes
only when a CU of width 4 reaches its bottom row.

6.3 Wavefront rules
-------------------

Rows are dealt to lanes round-robin from lane 0, and the count runs on across
pictures, so the lane before lane k is always lane (k - 1) mod LANES. The
wavefront scoreboard enforces these rules.

1. The lane of row r looks up entries of CTU x only after the lane of row
   r - 1 has written back CTU x or has completed its row.
2. The lane of row r writes back CTU x only after the nearest row above it
   that has not completed has written back CTU x. The rows above row r are
   those that lanes still hold, from row r - 1 back to the row of the lane
   next in turn to start a row (rule 4). This orders row 0 of a picture
   against the rows of earlier pictures, so that no entry is overwritten
   before it is read, also where a narrower picture lies in between. When
   every row above row r has completed, row r writes back freely, so a
   picture wider than the one before does not hang.
3. Row 0 of a picture treats the row above as unavailable and looks up nothing.
4. A lane starts its next row only when it has completed its current row, its
   predecessor has started a row that the lane has not yet followed and that
   has taken its set (section 8), and its successor has started the row below
   the lane's current row. The next row is the predecessor's row plus one, or
   row 0 of the next picture when the predecessor's row is the last of its
   picture. At reset lane 0 starts row 0.

The scoreboard counts a CTU as written back when its bank performs the CTU's
last entry, and a row as completed when it counts the row's last CTU. It
gives each lane one count of columns for rules 1 and 2, taken from the
nearest row above that has not completed. A lane starts its next row only
when every write-back request that it has issued has been granted and the
scoreboard shows its row completed. A lane's write-back
port holds each request until its bank grants it and sends the entries of a
CTU in order, so no entry of CTU x + 1 is performed before the last entry of
CTU x. The successor condition of rule 4 follows from the predecessor
condition around the ring of lanes, and is stated as an assertion rather than
built as logic.

Within a CTU a lane looks up each store column at most once, and writes the
answer only into the column of the node that asked for it. A node on the top
edge waits until the entry above it has arrived.

6.4 Model check
---------------

The rules above are checked in Murphi (``make model``). One model sends
lookups, write-backs, grants and scoreboard updates as messages with free
delays, for three lanes, two banks, two entries a CTU and three pictures.
Lookups and write-backs are permitted by the same count, as in the block. The
configuration holds one of three sets, of 3x2, 1x1 and 2x1 CTUs, and starts
with the first. The ring commits the second and then the third at any time,
and a commit reaches the pending copy in one step. The first record of row 0
reaches its lane at any time after the row has started. The streams therefore
include the 1x1 picture, which has fewer rows than LANES - 1, between the 3x2
and the 2x1 picture, with a commit on either side of any first record. A
second model follows one lane cycle by cycle, with its two above stores,
lookups issued ahead, the write-back step g, and the scoreboard permissions as
inputs that the environment delays, on CTUs of 4x4 units with five coding
trees. Both check ownership, data, order and deadlock. The first also checks
that every row is walked with the set that was pending when its picture's
first record arrived.

Each fix in the table below has a switch in one of the models.
``make -C model/murphi mutants`` turns each switch off in turn and passes only
when every such run fails with the message that the models' Makefile lists for
it. These runs use one thread, so that the search order and the first failure
are the same on every run.

====  =========================================================  ======================================
Case  Failing case                                                Fix
====  =========================================================  ======================================
M1    A write grant of the old row reaches a lane after it has   The row starts only when every grant
      started its next row, and is counted for the new row       is back and the scoreboard shows the
                                                                 row completed
M2    A scoreboard update of the old row is counted for the new  As M1
      row, and a lookup then reads an entry not yet written
M3    The scoreboard counts a CTU at its first entry, and the    Count a CTU when its last entry is
      row below reads entries too early                          performed
M4    A lookup answer overwrites a CU that has just closed in    One lookup a column, answer written
      the working store                                          into the asking node's column only
M5    A top-edge node uses its above entry before the lookup     The node waits for its entry
      answer has arrived
M6    Row 0 of a picture follows the completed row of a          The count comes from the nearest row
      narrower, shorter picture and writes back columns that a   above that a lane still holds and
      wider row further up has not yet looked up                 that has not completed. Every column
                                                                 is allowed only when all such rows
                                                                 have completed
M7    The lane of row 0 copies the pending set when it is        Row 0 takes the pending set with its
      granted the row, and a set committed before the            first record, and the next lane
      picture's first record is missed                           starts a row only after that
====  =========================================================  ======================================

The message model was run at three and at four lanes with four threads, with
the results below (run r23).

=====  ==========  ========
Lanes  States      Time (s)
=====  ==========  ========
3      500,287     20
4      3,518,372   189
=====  ==========  ========

The models leave out the left store, the MPM list, the binarizers, output
back-pressure, resets and error recovery in mid-stream, pipelined ports with
several requests in flight, round-robin fairness (any arbitration order is
allowed, which covers it for safety), and cycle counts. The message model
writes every entry of a CTU (g is checked in the pipeline model only).
Dropping the completed-row clause of rule 1 changes nothing in the models,
because a lookup is only made in a row that has a row above it in the same
picture. Dropping it from rule 2 makes row 0 of a wider picture hang when the
narrower row before it has no successor row.

6.5 Bank arbitration
--------------------

Each bank serves one access a cycle. Each lane has a lookup port and a
write-back port to the crossbar, and each bank grants one of the requests for
it in round-robin order over the 2 * LANES ports. The order in which requests
to one bank are served is free, because the rules of section 6.3 never let a
lookup and a write-back of the same entry be outstanding together. Each
request that waits a cycle at a bank because another was granted counts as
one bank conflict (register BANK_CONFLICTS).

7. Register ring
================

7.1 Frames
----------

The ring carries 48-bit frames from node to node in the ring_clk domain. The
block is node RING_NODE (a parameter, 1 by default).

=========  ======  ===========================================================
Bits       Field   Meaning
=========  ======  ===========================================================
47:46      cmd     0 read request, 1 write request, 2 read response,
                   3 write acknowledge
45:40      node    Addressed node
39:32      addr    Register address
31:0       data    Write data, or read data in a response
=========  ======  ===========================================================

A request addressed to this node is performed and leaves the node as a
response in place of the request: a read request becomes a read response with
the register's value in data, and a write request becomes a write
acknowledge with its data unchanged. Every other frame passes unchanged. The
node holds one frame and accepts a frame only when its holding register is
empty, so that ring_in_ready never depends on ring_out_ready in the same
cycle. A node therefore passes at most one frame every two ring cycles.
A frame is offered on ring_out from the ring edge that accepts it until
ring_out_ready takes it. Frames leave in the order in which they arrived.

7.2 Registers
-------------

The register map is listed below. Reads of unlisted addresses return 0, and
writes to them or to read-only registers are acknowledged and have no effect.
Configuration registers take effect only through COMMIT.

=======  ==============  ====  ============================  ===============
Address  Name            Mode  Fields                        Reset value
=======  ==============  ====  ============================  ===============
0x00     ID              RO    0x43544200 + LANES            0x43544203
0x01     PIC_SIZE        RW    [13:0] width, [29:16] height  7680 x 4320
0x02     PARTITION       RW    [2:0] log2 MinCb,             0x00055333
                               [6:4] log2 MinQt,
                               [11:8] MaxMtt,
                               [14:12] log2 MaxBt,
                               [18:16] log2 MaxTt
0x03     TOOLS           RW    [0] MIP, [1] MRL, [2] ISP,    0x1f
                               [3] LFNST, [4] MTS
0x04     COMMIT          RW    write: commit; read: [0]      0
                               committed, [1] refused
0x06     REVISION        RO    [7:0] metal revision,         0x00000300
                               [15:8] base revision
0x08     ERROR           W1C   [LANES-1:0] sticky errors     0
                               (RO at metal revision 0,
                               section 7.3)
0x10+l   ERROR_COUNT_l   RO    [15:0] errors of lane l,      0
                               saturating
0x18+l   CU_COUNT_l      RO    CUs binarized by lane l       0
0x20     BANK_CONFLICTS  RO    bank conflicts                0
=======  ==============  ====  ============================  ===============

A commit is accepted only when every field lies in its range: width and height
from 8 to 8192 and multiples of 8 and of MinCb (of MinQt when MaxMtt is 0, so
that every boundary node has a legal split), log2 MinCb from 3 to 6, log2 MinQt from log2
MinCb to 6, MaxMtt from 0 to 2 * (7 - log2 MinCb), log2 MaxBt from log2 MinQt
to 7, and log2 MaxTt from log2 MinQt to 6. An accepted commit copies PIC_SIZE,
PARTITION and TOOLS into the committed set and sets COMMIT[0]. A refused
commit leaves the committed set and COMMIT[0] as they were and sets COMMIT[1]
until the next accepted commit, and an accepted commit clears COMMIT[1]. Any write to COMMIT
commits. PIC_SIZE, PARTITION and TOOLS read back the values written, not the
committed set, and unused bits read 0. The read-only counters are copies of
core counters taken by the transfer of section 8, so they can be up to two
transfers old (16 ring cycles at the nominal clocks). CU_COUNT and
BANK_CONFLICTS wrap.

REVISION identifies the silicon. The base revision is fixed in the RTL and is
3. The metal revision counts the metal-only changes made to a base revision,
and is 0 in a layout built from the RTL as it is. Each of its bits is driven by one of a
pair of tie cells, one high and one low, both of which are kept in the layout,
so that a metal-only change can set the bit by moving one connection. The
metal revision is built from the define ``CTB_METAL_REV`` (0 when it is not
set). Bits 31:16 read 0. Metal revision 1 (REVISION 0x00000301) makes ERROR
write-one-to-clear (section 7.3).

Software should compare the base revision first. A block that reads 0 there
is older than release 1.4. Address 0x06 was unlisted before that release and
read 0, so the metal revision of such a block has no meaning. A block of base
revision 1 takes a picture's set when the lane of its row 0 starts the row,
which can come before the picture's first record and miss a set committed in
between (section 8). It also lets row 0 of a picture write back entries that
a wider row further up has not yet read when a narrower picture lies between
them (section 6.3, rule 2). A block of base revision 2 takes a picture's set
at a record that the lane of its row 0 discards after an error in the CTU
before (section 3.3), so a picture that follows a CTU in error can miss a set
committed before its first record. Within one base revision, a higher metal revision
is a later metal-only change. A metal
revision number names one change of function: the same change takes the same
number in every configuration, and a different change takes the next number
that no configuration of the same base revision has used, whatever its ID, so
that no number names two changes. The first and second revisions, the 1 GHz
grade and the four-lane derivative therefore all read metal revision 1 once
ERROR is write-one-to-clear (REVISION 0x00000101 at base revision 1,
0x00000201 at base revision 2 and 0x00000301 at base revision 3), and the next different change of a base
revision, in any of them, takes metal revision 2. The number names the function, not the layout: two blocks
of one ID, base revision and metal revision answer software alike, whatever
their grade.

7.3 Clearing ERROR
------------------

From metal revision 1 on, a write to ERROR clears the sticky error of every
lane whose bit is written 1 and leaves every lane whose bit is written 0 as it
is. ERROR_COUNT and CU_COUNT are not cleared. At metal revision 0 ERROR is
read-only, and a write to it is acknowledged and has no effect.

The clear reaches the core with the configuration transfer of section 8. The
ring side collects the lanes written since the last transfer, so writes before
one transfer add up. The transfer takes them over when it takes the committed
set, and the core clears the sticky bits when it takes the set. ERROR is a copy
of the counters held at the core's previous take, so the cleared bits are read
back two transfers later. A transfer takes 8 ring cycles at the nominal
clocks. The delay from the cycle in which the node accepts the write to the
first read that the node accepts and answers with the lane cleared is listed
below.

==============================================  ===========================
Write accepted                                  First read with the clear
==============================================  ===========================
In the cycle in which a transfer takes the      25 ring cycles
ring side over
1 to 7 ring cycles after that cycle             24 to 18 ring cycles
==============================================  ===========================

A read accepted 25 ring cycles or more after the write therefore returns the
lane cleared, and a read accepted 17 cycles or fewer after it still returns
the lane set. A clear also clears each error of its lane that arrives before
the core takes it, and an error within the delay reads like the delay
itself. Software that must not lose an error reads ERROR_COUNT before the
write and again after the delay, while ERROR_COUNT is below 0xffff, and takes
a count that grew as a new error. These figures hold while the clk period is at most 3 ns, so that
the core answers each half of the handshake within one 10 ns ring cycle. With
a slower clk a transfer can take longer and the delay grows.

The cases at the edges of a transfer and at the resets are listed below.

=========================================  =================================================
Event                                      Effect
=========================================  =================================================
Write in the cycle in which a transfer     The write is kept for the next transfer
takes the ring side over
New error on a lane in the cycle in        The lane's bit stays set
which the core takes the clear
Error after the core has taken the clear   The lane's bit is set again
Core reset alone with a clear pending      The clear is dropped, and so is a clear written
                                           during the reset or before the first transfer
                                           after it. The reset clears every sticky error, and
                                           an error raised after it is never cleared by a
                                           clear written before it.
Ring reset alone with a clear pending      A clear that no transfer has taken over is
                                           dropped. One that a transfer took over before the
                                           reset is still applied by the core. ERROR reads 0
                                           from the reset until the first transfer after it.
=========================================  =================================================

8. Configuration transfer and copies
====================================

The committed set crosses to the core by a four-phase handshake that runs
without pause. The core raises its request with its counters held, the ring
side takes the counters and raises its acknowledge with the committed set
held, the core takes the committed set, and both sides return to idle. The
committed set is held unchanged while the acknowledge is high. The core keeps
the set as its pending copy when the committed flag is set, and otherwise keeps
the copy that it has. A set is therefore the core's pending copy at most two
transfers (16 ring cycles at the nominal clocks) after the node accepts its
COMMIT write.

After a core reset the pending copy holds the reset values until the first
transfer has completed, and no lane starts a row before then. Lane 0 then
starts row 0 of a picture.

The lane of row 0 of a picture takes the pending copy when the row's first
record reaches it, which is after the port has accepted that record and
before the picture's first bin is sent. A record that the lane discards after
an error (section 3.3) belongs to the CTU before and is no record of the
picture. The next lane starts its row only
after that, and every lane other than the one of row 0 takes its
predecessor's copy when it starts a row. Every row of a picture is therefore
walked with the same set, and no lane takes the set of a later picture.

Seen at the ports, a picture is walked with the last set whose COMMIT write
the node accepted at least 16 ring cycles (at the nominal clocks) before the
first record of the picture's row 0 was accepted, as long as no later COMMIT
write is accepted before the picture's first bin is sent. A set committed
between those two points is taken by this picture or by the next one, and a
set committed after the picture's first bin has been sent is not taken by
it.

9. Resets
=========

Each domain has its own asynchronous active-low reset, released through a
synchronizer. In test_mode the synchronizers are bypassed.

A core reset alone (rst_n low) clears the lanes, queues, crossbar, wavefront
scoreboard, the core's pending copy and counters, and discards every record
and bin in the block. The ring registers and the committed set are kept. The
core's copy of its counters for the ring side is loaded only by a transfer,
so the read-only counters of section 7.2 keep counts from before a core reset
until the second transfer after it, and follow the cleared counters from
then on. After power-up the first transfer carries undefined counts, and the
counters read them until the second transfer. While
the reset is asserted and until the first transfer after it has completed,
cu_ready is low. bin_valid is low while the reset is asserted. The reset
clears bin_count and every bin slot, which then read 0 until the first beat. After the
reset the lanes start again at lane 0 with row 0 of a picture, so the sender
restarts its streams at a picture start.

A ring reset alone (ring_rst_n low) returns the ring registers, the committed
set and the committed flag to their reset values, and discards a frame held in
the node. The core keeps its pending copy and the lanes carry on. While the
ring reset is asserted, ring_in_ready and ring_out_valid are low.

From metal revision 1 on, each reset alone can drop a clear of ERROR that is
still pending (section 7.3).

A core reset leaves the contents of the SRAM macros as they are. In
functional operation a macro reads or writes in the first clock edge after
the reset is asserted if the state before the reset asked for it, and in no
later edge until the reset is released, so every macro clock stays low from
then on.

In both cases the gating of the ready and valid outputs follows the reset
synchronizer's output, which falls as soon as the reset input falls, so no
transfer is accepted or offered in the cycle after the reset is asserted. A
reset on either side during a transfer ends in a finished or a repeated
transfer.

10. Throughput and latency
==========================

A lane walks one node a cycle and sends up to four bins a cycle, so it
finishes a CU in at most 8 cycles, or 125 CUs every 1000 cycles, while it has
records, its bins are taken and it waits for no other lane (rules 1 and 4 of
section 6.3). The block therefore takes 375 CUs every 1000 cycles at three
lanes and 500 at four while no lane waits. Rule 1 makes a lane wait where the
row above has more work up to the same column, so the block's rate depends on
how the work is spread over the picture. The project's workload has records of
60% split density on pictures 4096 samples high. The table lists the
workload's figures in CUs per 1000 cycles, measured from the first record to
the last bin.

======================  =====  =====  =====  =====  =====  =====  =====
Picture width in CTUs   1      2      3      4      5      6      8
======================  =====  =====  =====  =====  =====  =====  =====
Three lanes             252    368    420    446    447    552    646
Four lanes              252    372    433    452    450    575    688
======================  =====  =====  =====  =====  =====  =====  =====

A CTU costs its bank one write for every g columns (section 6.2), which the
lane's other above store hides. Below row 0 of a picture it also costs one
read for each column in which a node on its top edge starts, and the line
buffer sees no other accesses.

The first bin of a record reaches the bin port at most 10 cycles after the
cycle in which the record is accepted, counted from the clock edge that
accepts the record to the edge that transfers its first bin, when bin_ready
is high, the lane's queue is empty, the lane holds no bins of earlier
records, and no lookup waits for a bank or for the row above. Records that
give no bins are not counted. The stages are allotted as follows. The first
record of a picture's row 0 spends one more cycle in the walker, which takes
the picture's set then (section 8), and uses one cycle of the margin.

=====  ==========================================
Cycle  Stage
=====  ==========================================
1      Input register
2      Queue bypass
3      Walker node step
4      Context unit
5      MPM list and binarizers
6      Binarizers, second stage
7      Bin packer
8      Output register
9, 10  Margin
=====  ==========================================

11. Memories in test modes
==========================

Each macro clock pin has its own clock gate, whose test enable is held low.
A macro port is therefore clocked only in a cycle in which it reads or writes,
in functional operation, scan shift and capture alike: a bank when it is
enabled, a queue's read clock when the queue reads and its write clock when
it writes. In scan shift the enables follow the shifted state, so the macros
read and write at random and their contents are undefined after a scan test.
In capture the macros behave as in functional operation, so a read after a
shift returns a word of unknown contents, and the registers that capture read
data (the queue's prefetch registers and the crossbar's answer register) must
be masked in test patterns. The read data of a macro changes only with a read.
None of this is visible at the ports in functional operation.

