Digest matching table
=====================

The digest matching table matches digest records from four 40GBASE-R tap links.
Each link arrives as four lanes, each on its own recovered clock, and a port
partition turns it into a stream of checked 192-bit records. The top hashes
every record into a two-choice cuckoo table of 4,096 entries held in eight
SRAMs. A sighting of a digest that is already held from another tap produces a
128-bit delay record on the result stream and frees the entry. A first sighting
is inserted. Entries that outlive the aging window are reported as loss.

The block has two levels. The port partition ``dmt_port`` is hardened once and
placed four times (``u_port0`` to ``u_port3``). The top ``dmt_top`` holds the
table, the SRAMs, the register port and the four partition instances. Port
``u_portP`` takes the top's lanes 4P to 4P+3 as its lanes 0 to 3. Ports and
registers are specified in *Digest matching table: interface*.

Rates and sizes
---------------

A lane runs at 10.3125 Gb/s and delivers 32 bits per ``rx_clk`` cycle at
322.27 MHz. One 66-bit block therefore takes 6.4 ns, and a lane delivers
156.25 M blocks/s. A port delivers four times that, 625 M 64-bit words/s. A
record is three words, so a port delivers 208.3 M records/s and four ports
deliver 0.833 records per 1.0 ns core cycle. The framer takes one word per core
cycle, which is enough at 0.625 words per cycle.

The timing constraints use a 3.102 ns lane period, which is 322.27 MHz at
+100 ppm.

Elastic buffer depth and skew tolerance
  Each lane's elastic buffer holds ``EB_DEPTH`` blocks of 66 bits. About four
  entries are taken by the write-to-read pointer crossing (two core cycles of
  synchronization, the rx-side capture and the row assembly), and the rest
  absorb lane-to-lane skew while early lanes are held for deskew. The skew
  tolerance is therefore about (``EB_DEPTH`` - 4) x 6.4 ns, which is 25 ns at
  a depth of 8 and grows by 6.4 ns for each added entry. Any depth from 6 to
  12 is legal. The first synthesis gave 20,576 cells per partition at a depth
  of 6 and 23,105 at 12, so the depth is set to 12, nearest the planned
  24,000 cells. The tolerance is then 51 ns, which is also the deskew range
  (8 blocks). Pointers count modulo 2 x ``EB_DEPTH`` in a cyclic
  Gray code (below).

  At a depth of 12, skew beyond the tolerance does not fill the buffers. A
  lane is held only while all four lanes are within 8 blocks of their next
  marker, so skew alone never holds a lane for much more than 8 blocks, and a
  buffer then holds at most 9 blocks, 3 below its depth. At a smaller depth a
  lane held for its marker can overflow its buffer, so a skew beyond the
  tolerance but within the deskew range counts lane errors and loses
  alignment again and again. The port aligns once the skew is back within the
  tolerance. A larger skew is handled by deskew (see
  *Skew beyond the deskew range*). The port does not align, and it raises no
  lane error. A buffer can overflow only when the core reads it more slowly
  than its lane writes for longer, for example while the other lanes hold
  their markers for a lane whose clock has stopped, until the watchdog marks
  that lane down, or while another lane of the port delivers blocks more
  slowly (see *Lane watchdog*).

Table fill
  The table holds 4,096 entries and the stash four. The throughput targets are
  stated to hold for random digests with no overflow up to a fill of 1,000
  entries (24%), the fill
  that the workload run reaches (1,003 entries, with no overflow). Higher fills
  have not been run.

Top size
  The top's own logic was first estimated at 17,000 cells, and its unit
  estimates added to about 18,300. Synthesis of the frozen RTL in build
  ``top5`` gives 30,516 standard cells, 9,289 of them flops, and this
  replaces the estimate as the top's planned size. The synthesis report's
  30,528 also counts the eight SRAMs and four partitions, which the planned
  size leaves out, as it does the cells that the layout adds
  (repair and hold buffers, the clock tree, scan paths). The sign-off ceiling
  stays at 34,000 cells, twice the first estimate.

  The cells are split by unit with ``scripts/unit_cells.py`` from the
  synthesized netlist of build ``top5`` (``synth/dmt_top/synth.v``). Flops
  and clock gates keep their hierarchical names and are counted in the unit
  that the name gives. Every other cell is counted in the unit to which most
  of its loads belong, traced back from the flops, and cells that reach no
  flop of the top, such as port buffers, in the unit of their driver. The
  units add up exactly to the netlist's cell count.

  +------------------------------+----------+-------------+--------+
  | Unit                         | First    | Synthesized | Flops  |
  |                              | estimate |             |        |
  +==============================+==========+=============+========+
  | record places and grant      | 1,800    | 2,182       | 1,048  |
  +------------------------------+----------+-------------+--------+
  | hash                         | 600      | 157         | 28     |
  +------------------------------+----------+-------------+--------+
  | issue and pipeline           | 6,000    | 1,374       | 487    |
  +------------------------------+          +-------------+--------+
  | SRAM bank registers          |          | 305         | 88     |
  +------------------------------+          +-------------+--------+
  | decide and row compare       |          | 8,842       | 997    |
  +------------------------------+----------+-------------+--------+
  | write queue and forwarding   | 3,500    | 10,386      | 4,100  |
  +------------------------------+----------+-------------+--------+
  | stash and relocation         | 1,200    | 950         | 556    |
  +------------------------------+----------+-------------+--------+
  | aging                        | 600      | 565         | 96     |
  +------------------------------+----------+-------------+--------+
  | result path                  | 1,800    | 3,338       | 1,236  |
  +------------------------------+----------+-------------+--------+
  | registers                    | 2,500    | 1,411       | 334    |
  +------------------------------+          +-------------+--------+
  | register port                |          | 988         | 313    |
  +------------------------------+----------+-------------+--------+
  | reset synchronizers and      | 300      | 12          | 6      |
  | clock muxes                  |          |             |        |
  +------------------------------+----------+-------------+--------+
  | scan outputs, tied until the |          | 6           | 0      |
  | chains are stitched          |          |             |        |
  +------------------------------+----------+-------------+--------+
  | total                        | 18,300   | 30,516      | 9,289  |
  +------------------------------+----------+-------------+--------+

  Most of the difference is storage. The write queue holds twelve row images
  where the estimate assumed eight, and with their addresses and order bits
  and the two 256-bit write data registers it has 4,100 flops. The decide
  register holds two 256-bit row images, the result FIFO eight records of
  136 bits and the record places eight records of 129 bits. These stores
  (queue entries and write data, decide row images, result FIFO entries,
  record places and stash slots) make up 7,144 of the 9,289 flops. The
  library's flops have only an inverted output, so 2,753 inverters are driven
  straight from a flop. The rest is the wide data path. The write queue's
  logic (4,609 cells) is mostly the selects that pick, for each half, the
  image to write and the youngest image that matches a read, 256 bits wide
  over twelve entries. The
  decide cycle selects one of eight 256-bit read words, merges forwarded
  images, compares with every way and the stash and builds the new row image
  (7,295 logic cells). The hash, the stash, aging, the register block and the
  reset and clock logic came out at or below their estimates.

  With the partition at its planned 24,000 cells, the plan for the whole
  block is 4 x 24,000 + 30,516 = 126,516 cells before layout.

Lane format
-----------

Bit 0 of ``rx_data_K`` is the earliest bit on the line. A lane carries 66-bit
blocks. Block bits are numbered in line order. Bits 0 and 1 are the sync
header, and bits 2 to 65 carry payload bits 0 to 63. A header of 0 then 1
(block[1:0] = 2'b10) marks a data block, 1 then 0 (block[1:0] = 2'b01) a
control block. Headers 00 and 11 are invalid.

The transmitter scrambles the payload of every block with the
self-synchronizing scrambler x^58 + x^39 + 1 (s[i] = d[i] ^ s[i-39] ^
s[i-58]) over the aggregate stream, block after block, before it deals the
blocks to lanes 0, 1, 2 and 3 in turn. It then inserts an alignment marker on
each lane, after every ``AM_SPACING`` blocks of that lane, so a lane's
markers are ``AM_SPACING`` + 1 blocks apart. Markers are not scrambled. The register ``AM_SPACING`` resets to 16,383, the standard value,
and a testbench may shorten it.

An alignment marker is a control block whose payload bytes are {M0, M1, M2,
BIP3, ~M0, ~M1, ~M2, BIP7}, byte 0 in payload bits 7 to 0. The marker names the
transmit lane:

=========  ====  ====  ====
Lane       M0    M1    M2
=========  ====  ====  ====
0          0x90  0x76  0x47
1          0xF0  0xC4  0xE6
2          0xC5  0x65  0x9B
3          0xA2  0x79  0x3D
=========  ====  ====  ====

BIP3 and BIP7 are not checked. A marker is recognized when bytes 0 to 2 equal
one lane's {M0, M1, M2} and bytes 4 to 6 are their complements.

A descrambled control block whose first payload byte is 0x1E is idle and
carries no word. Other control blocks, and blocks that arrived with an
invalid header while the lane was in block lock, are discarded after
descrambling and counted as lane errors. They are still written to the buffer
so that marker positions and the descrambler history stay intact. A data block carries one 64-bit word, payload bit i in word bit i.

Records
-------

A record is three words in order.

=====  ========  ===============================================
Word   Bits      Field
=====  ========  ===============================================
0      63:0      digest
1      63:0      timestamp (ns, the tap's own time base)
2      5:0       tap
2      7:6       reserved, sent as zero, ignored
2      13:8      segment
2      15:14     reserved, sent as zero, ignored
2      31:16     length (bytes of the observed packet)
2      63:32     CRC-32
=====  ========  ===============================================

The CRC-32 is the Ethernet CRC (reflected polynomial 0xEDB88320, initial value
0xFFFFFFFF, final inversion) over the 20 bytes of word 0, word 1 and bits 31 to
0 of word 2, each word least significant byte first. It equals the usual
``crc32`` of those bytes.

Record delineation
  The framer keeps the last three words. In the hunt state it checks the CRC
  at every word, from the third word received after a reset, so no word from
  before a reset is checked. A good CRC sets the word phase, and a second good CRC three
  words later takes the framer to the sync state, where it checks only at the
  record boundary. Until that second check no word is checked, and a bad CRC
  there returns the framer to hunt without a count. Records are delivered in
  the sync state only, including the second good record of the hunt. Four
  consecutive records with a bad CRC return the framer to hunt. A lost or
  added word therefore costs at most seven records. ``CRC_ERRORS`` counts the
  records lost in delineation: the first good record of a hunt and every
  record with a bad CRC in sync, which is dropped. The framer is reset by the
  resets only, not by a loss of alignment.

Timestamp offset
  The framer adds the port's 64-bit offset (``TS_OFFSET_HI``, ``TS_OFFSET_LO``)
  to the timestamp, modulo 2^64, before the record leaves the partition.

Port partition
--------------

Each lane has a capture register, a 32-to-66 gearbox, block lock and the write
side of its elastic buffer, all on its own ``rx_clk_K``. Everything after the
buffers runs on ``clk_core``.

Gearbox and block lock
  The gearbox shifts the 32-bit words into a 66-bit window and emits a block
  after every 66 bits. A slip request drops one bit. Block lock follows the
  usual 64B/66B rule: 64 consecutive valid headers give lock. Out of lock,
  every invalid header slips one bit and restarts the count. In lock, 16
  invalid headers within 64 blocks lose lock and slip. Only blocks received in
  lock are written to the buffer.

Elastic buffer
  The write side writes each block into the entry that its pointer names and
  then advances the pointer, so an entry is written no later than the rx edge
  that advances its pointer. Pointers count modulo 2 x ``EB_DEPTH``. For a
  depth of D, the pointer value p is coded as the reflected Gray code of
  (2^(k-1) - D + p), where 2^k is the smallest power of two not below 2D. This
  sequence is cyclic, so every step, including the wrap, changes one bit. The
  write pointer crosses to ``clk_core`` through a two-stage synchronizer and
  the read pointer crosses back the same way. A write into a full buffer is
  dropped and counted as a lane error. The core side reads an entry at least
  two core cycles after its pointer has crossed.

  The head of the buffer, where a held lane keeps its marker or its next
  block, is a register beside the ``EB_DEPTH`` entries, so a lane that is not
  read holds ``EB_DEPTH`` + 1 blocks, and every later write is dropped and
  counted until the write side sees the read pointer move. A block is written
  at the second ``rx_clk_K`` edge after the edge that captures its last bit,
  and the write side sees the read pointer two of its own edges late. Blocks
  still in the capture register or the gearbox when a lane clock stops are
  written when it runs again, against the read pointer seen before it
  stopped.

Lane watchdog
  A lane is up when its block lock, synchronized into ``clk_core``, is set and
  its write pointer has moved within the last 26 core cycles (four block
  times). A lane that is down holds the port out of alignment.
  A lane that delivers blocks more slowly than the others, but whose write
  pointer still moves within 26 core cycles, stays up, and the port stays
  aligned. The other lanes' buffers then fill at the difference in rates and
  overflow.

Alignment, deskew and reorder
  Each lane looks for markers at the head of its buffer. Two markers of the
  same lane number ``AM_SPACING`` blocks apart give marker lock, and four
  consecutive missing or wrong markers at the expected place lose it.
  While a lane is in marker lock, a marker away from its expected place is
  treated as an ordinary control block. A lane that is down loses marker lock,
  and a reset of any lane clears the marker lock of all four. When all four
  lanes are up and in marker lock, each lane's read side stops with a marker
  at the head of its buffer until all four hold one. A lane holds its marker
  only while all four lanes are within 8 blocks of their next marker, so all
  four stop at the same marker row as long as the skew is below
  ``AM_SPACING`` - 7 blocks. The deskew range is therefore 8 blocks (51 ns),
  which is no less than the tolerance at any legal depth. With closely spaced
  markers a lane skewed further can pair with the next marker row. While the
  port is aligned, the rows read are counted in windows of 16 rows (64
  blocks) from alignment, and 16 blocks discarded after descrambling within
  one window drop alignment and count a loss. A link with no idle blocks
  discards nothing, so there such a port stays aligned and every record fails
  its CRC. From then on the
  four lanes are read together, one row of four blocks at a time, when all
  four buffers hold a block. A row of markers is removed. While aligned, a
  marker row in which a lane's marker names another transmit lane is removed
  like any other marker row, and that lane counts a missing marker. A row at
  the marker place in which only some lanes hold a marker, or a lane that
  goes down, drops alignment and
  starts again, and each such loss is counted in ``ALIGN_LOSSES`` (a reset
  is not counted). A row whose markers do not name each lane once is removed
  and deskew is tried again at the next row. The row is sent on in the order of the markers' lane numbers,
  one block per core cycle, so a row takes four cycles and arrives every 6.4
  cycles at line rate. The transmit lane found on each physical lane shows in
  ``PORT_STATUS``.

Skew beyond the deskew range
  When one lane leads another by 9 blocks or more, and by less than
  ``AM_SPACING`` - 7 blocks, the four lanes are never within 8 blocks of the
  same marker, so no lane holds its marker and no marker row forms. The port
  stays in deskew with every lane up and in marker lock, and every block read
  is discarded before the descrambler. Nothing is counted: ``LANE_ERRORS``
  and ``ALIGN_LOSSES`` keep their values, and no record is sent. Between 8
  and 9 blocks the block phase of the lanes decides whether a row forms, and
  a port that aligns there runs as it does within the tolerance. Deskew is
  tried again at every marker, so the port aligns at the first marker row that
  forms once the skew is back within 8 blocks. If the skew changes by a shift
  of whole blocks, the shifted lanes find their markers away from the expected
  place, lose marker lock at the fourth missing marker and regain it at the
  second marker after that, and the port aligns at the next marker row, at
  most 7 marker periods after the shift. At a depth below 12, where the skew
  before the shift was beyond the tolerance, the lanes held for the shifted
  lane's old marker place can overflow until that lane's fourth missing
  marker, and then lose and regain marker lock in turn, so the port aligns at
  most 11 marker periods after the shift. On an idle link the first block
  after alignment descrambles from a cleared history and is counted as one lane
  error, as after any alignment. A skew of ``AM_SPACING`` - 7 blocks or more
  pairs a lane with the next marker row instead, with the repeated losses of
  alignment described above.

Descrambler
  The descrambler runs over the payload bits of the reordered blocks, 64 per
  cycle (out[i] = in[i] ^ in[i-39] ^ in[i-58]). Its history is cleared while
  the port is not aligned, so the first block after alignment is descrambled from a cleared history and
  is normally lost to a bad CRC.

Record FIFO
  Records wait for the top in a 16-record FIFO. A record that finds the FIFO
  full is dropped and counted. The FIFO sends a record to the top only while it
  holds a credit (see *Record transfer*). A record that the framer completes at a
  ``clk_core`` edge is written into the FIFO at the next edge, and an empty
  FIFO that holds a credit sends it from the edge after that. Its record place
  at the top captures it one edge later, so without contention its delay
  record is in the output register nine edges after the framer completed it.

Top
---

Record transfer
  Each port has two record places at the top. A partition starts with two
  credits after ``core_rst_n``. It sends a record (``rec_valid`` high for one
  cycle with ``rec_data``) only while it holds a credit, and spends one. The
  top returns one credit (``rec_ready`` high for one cycle) each time a record
  of that port leaves its place. Both ends are registered, so a credit travels
  in two cycles and a place is refilled three cycles after it empties. ``rec_data``
  carries the record with the adjusted timestamp in bits 127 to 64, the digest
  in bits 63 to 0 and word 2 unchanged in bits 191 to 128.

Grant
  A round-robin grant takes one record per cycle from the four ports' places,
  starting after the last port served, and only while the table can issue a
  lookup.

Port enable (release 1.2)
  From release 1.2 the grant sees a port's head record only while the port's
  bit of ``PORT_ENABLE`` is 1. A disabled port is not a candidate, and a
  lookup issues only when an enabled port has a record, so with every bit 0
  no lookup issues while relocation and aging steps go on as before. The
  order among the enabled ports is unchanged: the grant starts after the last
  port served. A disabled port's records wait in its two places. No credit
  returns, so its 16-record FIFO fills, and further records are dropped there
  and counted in its ``DROPS``. Nothing already at the top is lost. Setting
  the bit again releases the held records in order (the older place, the
  younger place, then the FIFO), then new ones, with the timestamps that they
  were framed with. ``core_rst_n`` sets every bit. ``reg_rst_n`` and lane
  resets leave them. With every bit 1 the block behaves as release 1.1.

  The bits are flops beside the record places, written by the core side of
  the register port. Let edge A be the first ``clk_core`` edge after the
  register side's request flop rises (the first ``reg_clk`` edge after
  ``reg_req`` rises with ``reg_ack`` low). The request synchronizer passes it
  at A+1, the held access is taken at A+2 and decoded at A+3, and the top
  registers are written at A+4. The grant at edge A+4 therefore still uses
  the old bit, and the grant at A+5 is the first to use the new one. A record
  of a port enabled by the write that waits in its place with the table ready
  leaves it at A+5 (edge 1 of the lookup), and one of a port disabled by the
  write can leave at A+4 at the latest.

Hashes
  Each hash gives a bank (bits 9 and 8) and a row (bits 7 to 0). With the digest
  d split into 10-bit chunks c_k = d[10k+9:10k] for k = 0 to 5 and c_6 =
  {6'b0, d[63:60]}, h1 is the XOR of c_0 to c_6. h2 is the same fold of d
  rotated left by 27 bits ({d[36:0], d[63:37]}). Bucket 1 is row h1[7:0] of
  bank h1[9:8] (half T1, banks 0 to 3). Bucket 2 is row h2[7:0] of bank 4 +
  h2[9:8] (half T2, banks 4 to 7). The two candidate buckets never share a
  bank.

Entries
  Each SRAM row of 256 bits is one bucket of two 128-bit entries, way 0 in bits
  127 to 0 and way 1 in bits 255 to 128.

  =======  ==============================================
  Bits     Field
  =======  ==============================================
  63:0     digest
  107:64   timestamp, bits 43 to 0 of the adjusted timestamp
  113:108  tap
  119:114  segment
  126:120  epoch at insertion
  127      valid
  =======  ==============================================

  The stash holds four entries of the same format, each with the half (T1 or
  T2) of the bucket that it last left and its relocation step count.

Match rule
  A lookup of digest D from tap t searches both buckets, the stash and the
  entry moving in a relocation step. At most one entry holds D.

  - An entry holds D from another tap: a delay record is emitted and the entry
    is freed.
  - An entry holds D from tap t: the entry is left as it is and the lookup is
    counted as a repeat. A digest is never held twice.
  - No entry holds D: D is inserted into an empty way, way 0 of bucket 1 first,
    then way 1, then bucket 2's ways. With both buckets full, D takes way
    d[0] of bucket 1 and the resident of that way moves to a free stash slot.
    With no free stash slot the insert is refused and counted as an overflow,
    and nothing held is lost.

Relocation
  A stash entry moves to its alternate bucket (the bucket of the other half,
  by that half's hash of its digest) in relocation steps. A step takes the
  oldest stash entry that is not already moving and marks its slot as moving
  from issue to decide. At decide, if the slot's entry has been freed by a
  lookup in the meantime, the step writes nothing and clears the mark.
  Otherwise the entry goes to an empty way of the alternate bucket and its slot
  is freed, or, with the bucket full, it takes way d[1] of that bucket (d being
  the moving entry's digest) and the resident takes the stash slot, with the
  slot's step count plus one and the half that it left. An entry evicted by an
  insert starts with a count of zero. A moving slot is never allocated to an
  evicted entry until its step has decided, even when its entry has been
  freed, so an insert can be refused while ``TOP_STATUS`` shows fewer than
  four entries held. A swap keeps the slot's place in the age order, an
  evicted entry takes the lowest free slot, and a relocated entry takes way 0
  of the alternate bucket before way 1. An entry whose count reaches ``CHAIN_LIMIT`` (reset 16) as it enters
  the slot is reported as loss (kind 3) and the slot is freed.

Aging
  Age is kept by a free-running 7-bit epoch counter on ``clk_core``, which
  advances every ``EPOCH_CYCLES`` cycles (reset 1,048,576, about 1.05 ms, and
  never less than 4,096). The epoch runs from the release of ``core_rst_n``, clearing sweep
  included, and there is no sweep before the first tick. An entry stores the
  epoch of the decide cycle that inserted it, and expiry is judged with the
  epoch of the decide cycle. An expired entry that the scanner has not reached
  yet still matches and gives a delay record. When both ways of a bucket have
  expired, way 0's loss record comes first. An
  entry is expired when (epoch - stored epoch) mod 128 is greater than
  ``WINDOW`` (reset 16 epochs, at most 120). The aging scanner walks the 2,048
  buckets in the order half, bank, row (banks 0 to 7, rows 0 to 255), one per
  aging step, and frees every expired entry of the bucket with
  a loss record (kind 2). A sweep starts at each epoch tick and must end
  within that epoch. Aging steps take idle slots, and take priority over
  lookups when the steps left are as many as the cycles left in the epoch
  minus 64. A relocation step whose entry has expired reports it as loss
  (kind 2) and frees its slot instead of moving it, so an entry that moves
  into a row behind the scanner is never carried into a row expired. An entry
  in a row is therefore reported between ``WINDOW`` + 1 and ``WINDOW`` + 2
  epochs after insertion, and an entry in the stash by its next relocation
  step after it expires. The stored epoch cannot wrap, since 120 + 2 < 128.
  Each aging step needs two result places, so while the result stream is
  held low a sweep can run past the next tick. It then finishes first, the
  next sweep starts at once, and reports are late by the time lost.

  The sweep also bounds the lookup load that the table sustains. With a
  record always waiting at the grant, lookups take every slot until the sweep
  is late, 2,112 cycles before the tick. Aging steps then issue in four
  cycles of every five, because each holds two of the eight result places for
  five cycles, and the fifth slot stays empty. While the sweep is late no
  lookup or relocation step issues, even in a slot in which the aging step
  lacks its second result credit. About 1,690 steps issue before the tick,
  and the next sweep starts where that one stopped, so a bucket is visited
  every 1.21 epochs on average, and, since each sweep covers more than half of
  the buckets, a row entry can be reported up to one epoch later than stated
  above. Steps that report losses hold their result places longer, so fewer
  steps issue when many of them do. The table carries about
  (``EPOCH_CYCLES`` - 2,112) / ``EPOCH_CYCLES`` lookups per cycle, so it
  keeps up with line rate (0.833 records per cycle at 1.0 ns, 0.757 at
  0.909 ns) only from ``EPOCH_CYCLES`` of about 12,700 and 8,700. Below that, the
  partitions' record FIFOs drop what the table cannot take and count it in
  ``DROPS``. The make target ``aging-load`` drives the top's RTL from four
  ports offering 1.25 records per cycle (line rate with a 1.5 ns core
  period), half of them second sightings, at a fill of 1,000 entries, and
  counts the issue slots over four whole epochs at each length (one at
  1,048,576). Relocation steps took about 0.001 of the slots. Its pairs load
  (``AGING_LOAD_ARGS=+load=pairs``) sends each digest twice from one port, 2
  to 12 records apart, and one digest in eight only once, at ``WINDOW`` 0 and
  ``EPOCH_CYCLES`` 4,096, with the ports at line rate. There about 1,700
  steps issued per epoch at 1.0 ns and 1,510 at 1.5 ns, no lookup issued in
  the last three eighths of an epoch at 1.0 ns or the last four at 1.5 ns,
  and loss reports came at most 0.57 and 0.69 epochs later than stated
  above.

  ================  =========  ===========  ===========
  ``EPOCH_CYCLES``  Lookups    Aging steps  Aging steps
                    per cycle  per cycle    per epoch
  ================  =========  ===========  ===========
  4,096             0.484      0.412        1,689
  8,192             0.741      0.206        1,689
  16,384            0.870      0.103        1,688
  65,536            0.967      0.026        1,685
  1,048,576         0.997      0.002        1,688
  ================  =========  ===========  ===========

Result records
  Results are 128 bits.

  =======  =====================================================
  Bits     Field
  =======  =====================================================
  63:0     digest
  107:64   delay (kind 1): new timestamp minus held timestamp, mod 2^44;
           held timestamp (kinds 2 and 3)
  113:108  held entry's tap
  119:114  held entry's segment
  125:120  new sighting's tap (kind 1), zero otherwise
  127:126  kind: 1 delay, 2 loss by aging, 3 loss by relocation limit
  =======  =====================================================

Table clearing
  After ``core_rst_n`` every row of every bank is written with zeros, 256
  cycles with all banks in parallel. No record is granted and no step issues
  during the sweep.

Table pipeline
--------------

One operation issues per cycle: a lookup from the grant, a relocation step or
an aging step. Lookups come first. A relocation step takes the slot when no
lookup can issue, or when two or more stash entries are held. An aging step
takes an otherwise idle slot, unless its sweep is late (see *Aging*). An
operation issues only while it holds credits for all it may produce: a
write-queue place, and result-FIFO places (one for a lookup or relocation step,
two for an aging step). Credits are taken at issue and returned when the
write-queue entry is written or the result leaves the FIFO, or at decide for
what the operation did not use.

  The issue order is exact. A late aging sweep goes first, then a relocation
  step when two or more stash entries are held and one of them is not moving,
  then a lookup, then any relocation step, then an aging step. A relocation
  step therefore takes the slot when no record is presented or a lookup
  cannot issue. Unused credits return at edge 5, a write-queue credit when its
  image is sent to the bank (anything issued with that place reaches the
  queue at least four edges later), and a result credit when its record moves
  to the output register. A returned credit can be used from the next cycle.
  The result FIFO has eight places, one for each result credit, so while
  ``res_ready`` is held low issue stops with nine records held, eight in the
  FIFO and one in the output register. A stash entry loaded at a decide edge
  can be taken by a relocation step that issues at the next edge, while older
  entries are still moving.

======  =======  ===================================================================
Edge    Stage    Work
======  =======  ===================================================================
0       input    a port's record place captures a record from its partition
1       grant    round-robin grant, h1 and h2, record and buckets to the issue register
2       address  bank decode, SRAM address registers beside the banks, write choice
3       read     both candidate banks capture the address
4       decide   row matches, bank select, forwarding, compare with four ways and
                 the stash, action chosen and registered with the stash update
5       result   row image built into the write queue, result record formed
6       output   north output register
======  =======  ===================================================================

Lookup latency is six cycles from the record place to the output register,
within the limit of seven. Without contention, a delay record leaves on
``res_valid`` at most 100 core cycles after the last block of its record
reaches the lanes, the partition's receive, buffer, alignment and framing
included.

Write queue and forwarding
  The write queue holds twelve row images, enough for the five
  cycles that an image holds its place from issue at one operation per cycle
  plus seven for bank conflicts. Each half writes at most one image
  per cycle, oldest first among those whose bank no read uses in that cycle.
  The choice is made in the cycle in which the reading operation issues, and
  an image can go straight to its bank when nothing older in its half can.
  Write data is registered once per half, and the address and enables once
  per bank, beside the bank. An aging step that changes nothing writes
  nothing.
  A burst whose lookups all read one T1 bank and one T2 bank fills the write
  queue after twelve images, and lookups then issue at least two in four
  cycles (two in four when every image goes to one bank).
  Reads never wait. An image stays visible until the SRAM edge that writes it.
  In the decide cycle the operation's registered 11-bit bank and row
  addresses are compared with the decide register and every queue entry. A
  match takes the youngest image in place of the SRAM data. Because every
  match is made inside the decide cycle, operations one, two and three slots
  ahead are all seen.

  A decision changes the row image and the stash at one clock edge, so an entry
  is always in exactly one place (a row or a stash slot), including an entry
  that is being relocated.

Compare cycle budget
  At SS, 0.63 V, 100 C: SRAM clock to output 240 ps, read data wire 60 ps,
  bank select and forwarding 50 ps, 64-bit compare 110 ps, decision and row
  image 150 ps, setup 25 ps, uncertainty 30 ps and skew 50 ps add to 715 ps of
  1,000 ps, or about 785 ps with 5% OCV. The forwarding selects come from
  11-bit compares of registered addresses and settle before the SRAM data
  arrives.

Clocks
------

=============================  ===============  ===================  =========================================
Clock                          Entry            Frequency            Reaches
=============================  ===============  ===================  =========================================
``clk_core``                   north            1.0 GHz              top logic, SRAMs, partition core logic
``rx_clk_0`` to ``rx_clk_15``  south, its lane  322.27 MHz, 100 ppm  capture, gearbox, lock, buffer write side
``reg_clk``                    west             100 MHz              register port
``scan_clk``                   east             100 MHz              every flop, shift mode only
=============================  ===============  ===================  =========================================

All clocks are asynchronous to each other. Setup uncertainty is 30 ps on
``clk_core``, 90 ps on the lane clocks and 300 ps on ``reg_clk``, and hold
uncertainty 10 ps on all. Each level selects the clocks of the flops that it
holds at the clock's entry, in the wrapper ``dmt_clock_mux``. Clock gates use
the wrapper ``dmt_clock_gate``, whose test enable is ``scan_en``.

Modes
  ``func`` has ``scan_mode`` = 0 and ``scan_en`` = 0. ``shift`` has
  ``scan_mode`` = 1 and ``scan_en`` = 1, with only ``scan_clk`` defined.

Clock latency budget
  ``clk_core`` insertion delay may not exceed 595 ps from the top's pin to any
  flop or SRAM clock pin. Up to 300 ps is spent from the top's pin to a
  partition's clock pin and up to 230 ps inside a partition. The top's flops
  and SRAM pins are balanced to the partitions' arrival within the 100 ps skew
  limit. Each lane tree is planned at 150 ps of its 350 ps limit, with skew
  under 80 ps.

Crossings
  The crossings are the 32 Gray pointer buses (write pointer to the core and
  read pointer to the lane, for each lane), the buffer storage read by the
  core side, synchronized lane status, the reset synchronizers and the
  register handshake with held data. Each crossing is bounded by
  ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, at
  800 ps on the Gray buses and 1.0 ns on the buffer storage. Synchronizers use
  the wrapper ``dmt_sync``.

Resets
------

Each domain has an active-low reset: ``core_rst_n``, ``reg_rst_n`` and
``rx_rst_n_0`` to ``rx_rst_n_15``. Assertion is asynchronous and release is
synchronous, through ``dmt_reset_sync`` in every domain at every level. Other
flops use the synchronized reset synchronously.

=================  =======  ======================================================================
Reset              Minimum  Effect
=================  =======  ======================================================================
``core_rst_n``     20 ns    all ``clk_core`` logic at both levels, every lane's buffer write side
                            (held until the core side is out of reset), then the table clearing
                            sweep of 256 cycles
``rx_rst_n_N``     20 ns    lane N's write side; in ``clk_core`` its read side, pointer
                            synchronizer and its port's alignment, descrambler and framer. The
                            port's record FIFO, registers and counters keep their contents.
``reg_rst_n``      40 ns    the register port on ``reg_clk`` and the core side of its handshake
=================  =======  ======================================================================

A lane reset takes effect at the first ``clk_core`` edge after it asserts,
when the lane's read side and its port's alignment, descrambler and framer
are cleared. A record that the framer would have completed at that edge is
lost, and one that it completed at an earlier edge goes to the record FIFO
and is delivered.

Each minimum is at least two periods of the slowest clock that the reset must
clear, plus the synchronizers' two stages. A lane's write side leaves reset only
after the core side has, (one core cycle later), and the core
ignores the lane's Gray pointer until it has seen the write side's reset-done
flag low and then high through its synchronizer. Until then the lane's block
lock reads 0 in ``PORT_STATUS``. The register handshake has an interlock of
the same kind. Its core side is released through a ``clk_core`` synchronizer
of the register side's synchronized reset, so it leaves reset only after the
register side has cleared its request flag, and the register side takes the
core side's done flag only while a ``reg_clk`` synchronizer of the core side's
reset is released. A side whose clock is stopped keeps its flags through a
reset, and neither side acts on them. A lane whose clock has
stopped stays in reset on the write side, since its reset is asserted without
a clock, and is marked down by the watchdog. No port accepts a transfer while
the logic behind it is in reset: ``rec_valid``, ``res_valid`` and ``reg_ack``
are low from the first edge of their clock in reset, credits are not returned,
and a register request waits until the core side is out of reset. Up to
that edge, so while a clock is stopped and at power-up until it first runs,
they keep their value, and a receiver must not take them as valid or as an
acknowledge at or before it.

Scan
----

Chains stay inside one clock domain. Each partition has eight chains: one per
lane clock and four on ``clk_core``, at ports ``scan_in[7:0]`` and
``scan_out[7:0]`` (chains 0 to 3 are lanes 0 to 3, chains 4 to 7 are
``clk_core``). The top adds four ``clk_core`` chains and one ``reg_clk``
chain. Its ports ``scan_in[36:0]`` and ``scan_out[36:0]`` hold the partitions'
chains in bits 8P to 8P+7 for ``u_portP``, the top's ``clk_core`` chains in
bits 32 to 35 and the ``reg_clk`` chain in bit 36. Reset synchronizer flops are
not scanned, and no chain ends on a synchronizer's first stage. Each chain
starts behind three hold delay cells. In the layout of the buffer depth 12 a
partition's lane chains hold 1,038 flops each and its core chains 1,285 to
1,300, and the top's core chains 2,299 or 2,300 and its register chain 85 (the
scan shift check on the final netlists of the build ``top4``).

In shift mode every register is clocked by ``scan_clk``, so the crossings of
the functional mode become paths inside one clock. The shift constraints keep
their delay bounds but drop their hold checks: into the first stages of the
pointer, lane status and handshake synchronizers, between the register
port's held request fields and its access registers and between its read
data registers, into the clears of the reset synchronizers, and, in flat
timing alone, from the partitions' record and register read outputs into the
top. Each partition clocks its flops in shift mode from its own ``scan_clk``
pin, ahead of the top's tree, so those last paths would otherwise miss hold
by up to 312 ps (flat timing of build ``top4``); with the partitions as
timing views the top has no such path. No such path is ever captured in that mode. ``scan_en``
is held high on every edge, so each scan flop, synchronizer stages included,
loads its scan input and never its D input. The reset synchronizers are not
scanned, and ``scan_mode`` holds their outputs released, so their state is
never read. The scan shift check shifts a pattern through every
chain of both final netlists with ``scan_en`` high and compares every bit,
which shows the first part on the layout.

Floorplan
---------

The die is about 1.6 times as wide as it is tall. The four partitions stand in
a row along the south edge in lane order, ``u_port0`` at the west, all in R0,
with channels of at most 12 um. Their south edges lie on the core's south
edge, so each lane pin of the top sits directly below its partition pin.
Inside a partition, four lane regions sit along the south edge above their
pins and hold capture, gearbox, lock and buffer storage. This keeps each lane
tree small and each Gray path short. Core logic fills the area above them,
and the record, register, clock and scan pins sit at the middle of the north
edge.

The SRAMs form one row flush with the north edge, T1 banks 0 to 3 in the west
half and T2 banks 4 to 7 in the east half. They stand in facing pairs (banks 0
and 1, 2 and 3, 4 and 5, 6 and 7), the first of each pair in MY and the second
in R0, so that both pin edges open into one shared channel of about 14 um for
escapes and hold buffers. The row is about 8 x 33.25 + 4 x 14 = 322 um wide.
The band between the partitions and the SRAMs holds the record places above
each partition's record pins, the grant and the hashes, then the decide
logic, stash, relocation and aging at the centre. The result pins sit at the
middle of the north edge and are reached over the SRAMs on M5 to M7. The
register block sits at the west end beside the register pins, and the scan
pins are on the east edge.

Signals use M1 to M5 in the partitions and M1 to M7 at the top. M8 and M9
carry only the top's power mesh. A partition's grid ends on M5, where the top
meets it through M6 and M7 vias.

Utilization is 58% of each partition's core for its standard cells. At the
top it is 52% for the top's standard cells and the eight SRAMs over the top's
core outside the partition outlines. The outline is sized from the first
synthesis: the width from the SRAM row and the partition row, the partition
heights from 58%, and the band from 52%. Where both utilizations cannot also
give 1.6:1 exactly, the aspect moves within 1.5 to 1.7.

The first synthesis made the partitions wider than planned. A core only as
wide as the SRAM row would then have needed an aspect of about 1.4, so the
core takes the width of the partition row instead: four partitions of
86.4 um and three channels of 4.32 um give 358.56 um. The SRAM row keeps its
facing pairs and 14 um channels, T1 from the west edge and T2 from the east
edge, and the remaining 36.56 um form a centre gap through which the result
pins come down to the band.

The RTL is frozen at commit ``5e5a83d``, and the outline with it:

==================  ======================  ===========  ===============
Level               Die (um)                Die (um2)    Core (um)
==================  ======================  ===========  ===============
``dmt_port``        86.4 x 89.64            7,744.9      84.24 x 87.48
``dmt_top``         362.88 x 239.76         87,004.1     358.56 x 235.44
==================  ======================  ===========  ===============

The partition's synthesized cells take 4,253.9 um2, which at 58% needs a core
of 7,334 um2. Over the core width of 84.24 um that is 87.06 um, rounded up to
324 rows of 0.27 um (87.48 um), which gives 57.7%. The top's synthesized
cells (5,174.3 um2) and eight SRAMs (22,344.0 um2) at 52% need 52,920 um2
outside the four partition outlines (30,979.6 um2). Over the core width of
358.56 um that is a core height of 233.99 um, rounded up to 872 rows
(235.44 um), which gives 51.5%. Each die adds its core margin on every side
(1.08 um in the partition, 2.16 um at the top), and the top's aspect is 1.51.
From the freeze on, an RTL change needs a reason from a report, a review or a
failing test.

Power
-----

Static IR drop is at most 3% per rail, shared as 2% at the top and 1% in a
partition, because the drops of the two levels add. Each SRAM is taken at
5 mW. SLVT cells are at most 25% of the cells at each level, and LVT is
unrestricted.

Verification
------------

The reference model and two Murphi models (the table's operations as
messages, and the table pipeline cycle by cycle) come before the table RTL.
One self-checking top-level testbench, written from this specification,
serves both levels, the partition where it stands as ``dut.u_port0``. Its
workload run drives the four ports at line rate and prints the sustained
records per cycle, the table fill and the overflow count. It also gives the
activity for power. The burst run prints records per cycle over at least 64
back-to-back records, and the latency run prints the lookup latency of one
record without contention, measured by ``LATENCY_LAST``.

The project's own scripts measure what the sign-off command does not: clock
insertion delay and skew across the hierarchy, Gray bus delay and skew, flat
timing across the hierarchy, utilization and outline, SLVT share, a scan shift
through every chain, and a short four-state simulation in which no control
output is unknown after reset.

Functional ECO 1: port enable
-----------------------------

Release 1.2 adds ``PORT_ENABLE`` (see *Port enable*) as a functional ECO on
release 1.1's routed top. The RTL, bench and layout scripts of release 1.1
stay as they are, so that the build still gives release 1.1. The RTL and bench
change is a patch that the build applies to a copy, and the ECO stage edits
the release's final database. The partition is not touched.

The edit adds four scan flops with their synchronous set, the decode of a
core-side write and read of word 0x040, an OR of the enable bits into the read
data register's input in the state in which that register takes the top's
read multiplexer (which gives zero for that word), and a gate on each port's
head valid. The gated valid feeds every register
that sees the port through the grant: the round-robin mask, the candidates,
``lookup_valid``, the credit return, the issue register and the held record's
selects. The place's own valid flops and clock gates keep the ungated valid,
so a disabled port's record stays in its place. The edit finds these loads by
tracing each load of the valid flop to the registers that it reaches, and
reads them in either polarity (a NOR of the two flop outputs gives the gated
valid, an OR its inverse).

Each new flop stands beside its port's record places and takes ``clk_core``
from the leaf net that clocks the place's valid flop, so the new sinks fall
inside the tree's skew and slew. The write strobe, write data and read-back
are the long wires, and each has a full core cycle from a register. The flops
join the top core-clock chain that passes nearest to them, each ahead of the
nearest chain flop on its leaf net, so that chain grows by four and keeps its
polarity. New cells go into free sites near their loads after the fill there
is taken out, no cell of the release moves, and only nets whose pins change
are routed again. Paths left below the repair margins are repaired with the
release's cells held, and the fill is placed again.

The sizes planned for the edit are the sign-off goals of the ECO. A first
plan allowed 100 rerouted nets. It left out the neighbours that the router
moves to make room, about 20 in the third trial (*Functional ECO 1*), and
the plan below includes them.

==========================  ========  ===================================================
Figure                      Planned   Content
==========================  ========  ===================================================
cells added                 at most   up to 43 for the edit (4 flops, 11 decode, up to 6
                            60        gates and a data buffer a port), up to 17 for repair
cells removed               at most   repeaters of a valid net left without loads
                            4
cells moved                 0
nets rerouted               at most   43 new nets, about 45 of the release's nets that gain
                            120       or lose pins (valid nets, read data inputs, clock
                                      leaves, scan enables, reset, address, state, data and
                                      chain nets), and up to 32 neighbours that the router
                                      reroutes to make room
==========================  ========  ===================================================

RTL mends
---------

Revision B and speed grade 1100 are built at both levels from a copy with a
second patch after the ECO's, which mends three faults that release 1.2 keeps.
In release 1.2 a late aging sweep goes first only in a slot in which its step
holds both result credits, so under a full load lookups take the credits as
they come back and the sweep falls behind. A block that looks like a marker
away from the marker place drops alignment once the port is aligned. The
register handshake reads the other side's flags across a reset that has no
clock, so an access can be performed without a request, performed twice, or
acknowledged while the core side is in reset. The mended behaviour is the one
that *Aging*, *Alignment, deskew and reorder* and *Resets* state. The patch
also adds a case of each fault to the bench runs ``aging``, ``lanes`` and
``resets``, each of which fails on release 1.2's RTL, and runs each case alone
(``aging_late``, ``stray_marker`` and ``reg_resets``). A third patch, to the
bench alone, adds the run ``lock_rules``, which the partition's sign-off bench
of both configurations includes. With six markers missing, two good ones and
eight missing, every lane must show marker lock between the second good
marker and the fourth missing one after it (*Alignment, deskew and reorder*).
With one invalid header in every 64 blocks of every lane, after a lane reset,
no lane may take block lock, since 63 valid headers in a row are one short of
it (*Gearbox and block lock*). After a lane reset on an idle link, the first
record's digest is chosen so that the two words kept from the last record
before the reset and that digest form a good record; the port must deliver
the three records after it and count one CRC error (*Record delineation*).

Speed grade 1100
----------------

Speed grade 1100 runs ``clk_core`` at 909 ps (1.1 GHz) at both levels, with
release 1.2's function and the RTL mends, in the same outlines and with the same pins, so chip
integration can take the views of either grade. Release 1.2 stays as
released, and the full sign-off build still rebuilds it with its recorded
figures.

The grade has two configurations of its own, ``dmt_port_1100`` and
``dmt_top_1100``. Both levels are built through the whole flow from the copy
with the ECO's patch and the RTL mends (*RTL mends*), so ``PORT_ENABLE`` is in
the top's netlist from synthesis on. Both levels keep release
1.2's floorplan, macro placement and pin placement, so the grade's partition
LEF equals the release's in size and pins. The grade's top is timed, checked
and signed off with the grade's partition views and sign-off report, and the
grade's own checks read its partition netlist and parasitics and the grade's
constraints of both levels. A timing change to the RTL needs a reason from a
report and goes into the grade's own patch, applied after the mends.

Only the period of ``clk_core`` changes. Its uncertainty stays at 30 ps for
setup and 10 ps for hold, and the lane clocks, ``reg_clk``, ``scan_clk``, the
modes and the port names are those of the release. Every target stands at
both levels:

- ``clk_core`` insertion delay at most 595 ps and skew at most 100 ps across
  the hierarchy
- each lane clock at most 350 ps insertion delay and 80 ps skew
- every Gray pointer bus at most 800 ps delay and 300 ps skew at both corners
- lookup latency at most seven core cycles
- 0.83 records per cycle sustained and 1.0 in bursts, at the bench's
  1.0 ns period
- SLVT cells at most 25% at each level
- static IR drop within 1% in the partition and 2% at the top
- signal layers M1 to M5 in the partition and M1 to M7 at the top
- the outlines and die areas of the freeze, with channels of at most 12 um

Budgets at 909 ps
  Every budget that follows the core period is derived again. Times are in
  ps, and an inside share is what is left of the period for the level's own
  logic before uncertainty.

  ========================================  ============  ==========
  Budget                                    Release 1.2   Grade 1100
  ========================================  ============  ==========
  compare cycle with 5% OCV                 785 of 1,000  785 of 909
  partition ``clk_core`` ports, outside     400           400
  partition ``clk_core`` ports, inside      600           509
  partition scan pins in ``func``, outside  500           400
  buffer storage read                       1,000         1,000
  lane status and register handshake        1,000         909
  reset clears and partition resets         1,000         909
  result outputs, inside the top            550           459
  ``res_ready``, inside the top             600           509
  clock latency to a partition pin          300           300
  clock latency inside a partition          230           230
  ========================================  ============  ==========

  Release 1.2's final layouts were timed at SS with the grade's functional
  constraints before any change, with the partition's scan budget still at
  500 ps (run ``first909``). Internal paths of the partition's register block
  and framer and of the top's write queue and aging failed, as did nine top
  ports and four partition scan inputs. No SRAM read or compare endpoint and
  no boundary endpoint failed.

Compare cycle
  The release's items (see *Compare cycle budget*) add to 715 ps, or about
  785 ps with 5% OCV. At 909 ps that leaves 124 ps, against 215 ps at
  1,000 ps.

Partition ports on ``clk_core``
  Records and the register bus are registered on both sides of the boundary.
  The top keeps the release's 400 ps outside the partition (skew 50 ps, clock
  to output 60 ps or setup 25 ps, and 250 ps for its wire and buffers, rounded
  up). The partition has the remaining 509 ps, less 30 ps of uncertainty.

Scan pins in ``func``
  The scan pins carry nothing in this mode. Each is timed as a quiet pin on
  the clock of its chain, so that every endpoint is constrained. The budget
  outside the partition is what the top spends: 100 ps at its own pins, then
  its buffers and wires, which took up to 255 ps from a top scan input to a
  partition's ``scan_in`` pin (the port buffer and four inverters, chain 4 of
  ``u_port0``) and up to 267 ps from a partition's ``scan_out`` pin to the
  top's pin in run ``first909``. Rounded up to 300 ps, this gives 400 ps.
  The release's 500 ps cannot be kept. Each chain input passes three hold
  delay cells of about 112 ps each, which shift-mode hold at the fast corner
  needs, and no lever of the layout removes that delay. The path has
  +59.8 ps of slack at 1,000 ps and about -31 ps at 909 ps (-26.7 ps at
  worst on four endpoints in run ``first909``). Shift mode uses the release's shift constraints unchanged,
  since it times only ``scan_clk``.

Buffer storage
  The bound of 1,000 ps on the buffer storage read is kept. An entry is
  written no later than the lane edge that advances its pointer and read at
  least two core cycles after that pointer has crossed, so it has two core
  periods (1,818 ps) from that edge.

Bounds of one core period
  The lane status synchronizers, the clears of the reset synchronizers, the
  register handshake's request and done synchronizers, its held request and
  read data, and the top's reset wires to the partitions are each bounded by
  one core period, now 909 ps.

Top ports
  The top's port budgets stay as the requirements give them in ns: 450 ps of
  output delay on the result stream, 400 ps of input delay on ``res_ready``,
  4.0 ns on the register port, and lane data valid 0.15 ns to 1.2 ns after
  the lane clock at the pin. The shares inside the top fall to 909 - 450 =
  459 ps for the result outputs and 909 - 400 = 509 ps for ``res_ready``.

Clock latency
  The shares of the insertion limit stand at 300 ps from the top's pin to a
  partition's pin and 230 ps inside the partition. The 595 ps limit and the
  100 ps skew limit are absolute and do not follow the period. Hold does not
  move with the period either, so the hold repair is the release's.

Throughput
  Throughput, bursts and lookup latency are counted in core cycles and are
  properties of the RTL. The line-rate requirement at any core period is 0.83
  records per ns, which is 0.83 per cycle at 1.0 ns. At 0.909 ns the four
  ports at line rate offer about 0.757 records per cycle. The sign-off bench
  measures the per-cycle goals at 1.0 ns, where they apply, so the grade's
  design files give ``clk_core`` a bench period of 1.0 ns and a target of
  0.909 ns. The grade's own bench patch, applied after the mends, restates
  only the workload's bound, as 0.83 records per ns. With it the whole bench,
  all twelve runs, also runs at 0.909 ns as a check of the grade (make
  target ``bench-1100``), and every run must pass there. How much lookup
  load the table sustains depends on ``EPOCH_CYCLES`` (see *Aging*).

Power
  Power rises with frequency and with SLVT leakage. Power and static IR drop
  of both grade levels are judged on the workload at 0.909 ns, which each
  grade configuration names as its power run.

Revision B
----------

Revision B is the next base-layer revision of the 1.0 GHz part. It keeps
release 1.2's function, outlines and pins at less power and area, so chip
integration can take its views in place of the release's with no other
change. It also carries spare cells in the base layers of both levels, so
that a later fix to the part can be made in metal alone. Release 1.2 stays
as released and can still be built.

The revision has two configurations, ``dmt_port_revb`` and ``dmt_top_revb``,
with ``clk_core`` at 1.0 ns. As in the grade, both levels are built through
the whole flow from the copy with the ECO's patch and the RTL mends (*RTL
mends*), so ``PORT_ENABLE`` is in the top's netlist from synthesis on. Layout and sign-off read the release's constraints of
both modes at both levels (``dmt_port.func.sdc``, ``dmt_top.func.sdc`` and
the shift constraints). The floorplan, macro placement and pin placement are
those of the release. The die heights are set in the revision's settings,
since the flow would otherwise size them from a netlist that clock gating
makes smaller, and the LEF abstracts therefore equal release 1.2's in size
and pins. Placement, clock trees, synthesis settings and repair may change.
The power grid stays unless the IR drop calls for a change. The top is
timed, checked and signed off with the views of ``dmt_port_revb`` (LEF,
Liberty and GDS) and its sign-off report, and the project's checks of the
revision read that partition's netlist and parasitics.

Every target of release 1.2 stands at each level and across the hierarchy,
including no negative slack in either mode at SS, TT and FF with extracted
parasitics and 5% OCV.

Recovery targets
  The targets are set against the sign-off figures of release 1.2 in run
  ``release8``, with power from the workload run at the typical corner.
  Each target is a maximum. Spare cells count in the cell areas, and their
  power in the totals.

  ====================  ============  ==========  ======
  Figure                Release 1.2   Target      Change
  ====================  ============  ==========  ======
  partition power       6.58 mW       6.05 mW     -8%
  partition cell area   5,307.4 um2   5,100 um2   -4%
  top power             102.2 mW      98.8 mW     -3.3%
  top cell area         6,663.0 um2   6,400 um2   -4%
  ====================  ============  ==========  ======

  The top's power target is composed from its parts, because most of that
  power is drawn by parts that the top's own cells do not reach. The eight
  SRAMs draw about 63.4 mW (23.4 mW from their Liberty and the 5 mW per
  macro that the limits add), and no lever of the layout changes that
  figure. The partitions enter at their own target, and the top's own cells
  are held to a cut of 10%.

  ==================  ===================  ===================
  Part of the top     Release 1.2 (mW)     Revision B (mW)
  ==================  ===================  ===================
  eight SRAMs         63.4                 63.4
  four partitions     26.3 (4 x 6.58)      24.2 (4 x 6.05)
  top's own cells     12.45                11.2
  total               102.2                98.8
  ==================  ===================  ===================

  A cut of 5% on the top's total (97.0 mW) with the partitions at their
  target would have left the top's own cells about 9.4 mW. That is a cut of
  25%, which no lever of the plan reaches.

  Setup slack at SS must be at least 20 ps at each level's sign-off and in
  flat timing across the hierarchy, which leaves room for a later metal-only
  change. Flat timing is held to the margin separately, because it runs below
  the levels. In release 1.2 it read +44.1 ps at SS, against +58.2 ps for the
  ECO'd top alone and +66.7 ps for the partition. The flat timing check of the
  revision fails below 20 ps in ``func`` at SS.

Breakdown and levers
  Release 1.2's final layouts are broken down before any change. Cells and
  area are split by unit and by class (flops, clock gates, clock tree, logic,
  inverters behind flops that have only an inverted output, and buffers by
  the repair that added them: design rules, setup, hold and ports). Power is
  split by group (clock network, flop internal power, combinational logic,
  SRAMs and partitions, and leakage by threshold voltage). The levers below
  follow from that breakdown (run record *Revision B: breakdown of release
  1.2*), and the gain of each is measured at placement or global routing
  before it goes into the build.

Clock gates
  Synthesis of revision B infers an integrated clock gate
  (``ICGx1_ASAP7_75t_R``) for registers with an enable, in place of the
  multiplexer that holds their value. Release 1.2 and the grade keep
  ``ICG*`` on their lists of cells not to use, so they infer no clock gate. Revision B's synthesis has a list of its own, which frees this gate
  alone.

  Synthesis keeps an enable as a multiplexer where the register's clock
  passes logic, and each clock at both levels passes its scan clock mux
  (``dmt_clock_mux``). Revision B's synthesis therefore reads a constraints
  file of its own after the functional constraints
  (``dmt_port_revb.synth.sdc``, ``dmt_top_revb.synth.sdc``), which defines
  each clock again at its mux's output under the same name and period.
  Layout and sign-off keep the clocks at the ports.

  Synthesis ties the test enable of an inferred gate low, and the floorplan
  step connects it to ``scan_en``. In shift mode ``scan_en`` holds the gates
  open, so the flops behind them shift on ``scan_clk``. In layout the clock
  gates, inferred or instantiated through ``dmt_clock_gate``, all take the
  clock tree's SLVT gate, as in release 1.2. The equivalence check of the
  revision reads the hints that its synthesis writes and proves each gate
  equal to the enable that it replaces. The clock trees are checked again for
  insertion delay and skew with the new gates.

  The first synthesis infers 271 gates in the partition, for 1,605 of its
  9,341 register bits, and 9 at the top, for 49 bits. A further 508 register
  bits of the top have enables in groups too small to pay for a gate, and
  136 have enables that arrive late.

Hold and repair
  The partition's scan chains are stitched again by clock leaf once its tree
  is built, as the top's have been since release 1.2. Flops that follow each
  other on a chain then share a leaf, and their links need fewer hold
  buffers. Hold repair may use the kit's delay cells (``HB1xp67`` to
  ``HB4xp67``), which the release's list of cells not to use bars with the
  other ``xp`` cells. The hold margin of the repair on the routed top is
  5 ps, as in the earlier stages, instead of the release's 10 ps, and the
  tree's clock gates take the smallest SLVT gate. Setup repair keeps its
  20 ps margin but changes only the cells of failing paths, and hold repair
  pads no end that already meets its margin, at every stage of both levels.
  The partition's tree drives its sink clusters with BUFx6f in place of
  BUFx12, and its timing-driven placement keeps none of the buffers that it
  puts in early against long estimated wires (record *Revision B: area
  recovery*). The top's placement keeps them: its lane resets are timed
  only across the hierarchy, and without those buffers a lane reset of the
  far partition kept under 1 ps of flat setup slack (record *Revision B:
  trials*), and repair of failing paths alone left the top 33 ps short.

Spare cells
  Spare groups are placed in the base layers of both levels after the first
  global placement, on a grid of 20 um pitch over the standard-cell area. No
  point of that area is then more than about 14 um (half the grid's
  diagonal) from a group. Each group contains:

  - two NAND2, two NOR2 and two inverters
  - one buffer, one AOI22, one OAI22 and one XOR2
  - one scan flop

  The inputs are tied through tie cells, the outputs are left open, and the
  cells are ``dont_touch``, so that repair neither removes nor resizes them.
  The spare flop takes the clock of the flops around it. In a lane region of
  the partition it is a sink of that lane's ``rx_clk`` tree, and elsewhere of
  the ``clk_core`` tree, so a fix in a lane finds a spare flop on the lane's
  clock and each tree is balanced with its spare flops in place. The lane
  trees are held to 350 ps and 80 ps with them. The spare flop's data input
  is tied, and the flop is stitched on a chain of its clock domain, so the
  scan shift check passes through it. The final global placement can move a
  lane's logic away from a spare flop, so after it each spare flop takes the
  clock of its nearest flops again, and one whose domain changes moves to a
  chain of the new domain, after its nearest flop there.

  Spare cells count in the areas and power of the recovery targets. The
  spare list of each level gives the instance, type and location of each
  spare cell and the clock domain of each spare flop, and it is handed off
  with the views. A spare-cell check on each final layout reads the count and
  types of the groups, their coverage of the grid, the clock domain of each
  spare flop and the tie-offs. It is seen to fail on a bad input.

Sign-off
  Each configuration includes its level's locked limits unchanged. Its goals
  hold the die area as locked, power and cell area to the recovery targets,
  and setup slack to at least 20 ps, and its power run is the workload at
  1.0 ns. The project's checks run on revision B's final layouts:

  - flat timing in both modes at SS and FF, with the 20 ps setup margin in
    ``func`` at SS
  - the clock report, the Gray buses and the buffer storage
  - the SLVT share
  - scan shift through every chain, spare flops included
  - unknown outputs after reset
  - the floorplan rules and the abstracts against release 1.2's
  - the spare-cell check

  A release is the commit at which one ``make signoff`` from a clean
  checkout gives SIGNOFF PASS for ``dmt_port_revb``, ``dmt_top_revb``,
  ``dmt_port_1100`` and ``dmt_top_1100`` and at which the project's checks
  of revision B and of the grade all pass. A run whose RTL or layout scripts
  change a configuration's layout records that configuration's figures
  (release 1.5 all four, with the RTL mends; release 1.6 revision B's, with its area recovery), and otherwise compares them
  with the record. Revision B supersedes
  release 1.2 as the 1.0 GHz part, so the release run shows release 1.2
  unchanged through its layouts instead of signing it off again. Its three
  configurations are signed off by ``make signoff-1.2``, outside the release
  run.

  ``make handoff`` writes revision B's views beside the grade's, with the
  top's scan chains in shift order, the spare lists of both levels, and
  constraints for each mode and corner in which the clock arrivals stand as
  numbers, so that a timer reads them without the sign-off environment. The
  grade's hand-off gains its top's scan chains as well.

Released layouts
  The release run rebuilds release 1.2's three final DEFs and compares each
  with the committed digest of ``release8``'s. A digest is the SHA-256 of the
  DEF after its leading comment lines, since a rebuild repeats the released
  DEF apart from that header. The digests are generated from the release
  runs and committed with the run records, so a clean checkout on another
  machine has them. A missing DEF or digest fails the comparison as a
  difference does. The grade's two digests of ``release9`` stay in the file
  but are not compared, since the RTL mends change the grade's layouts.
