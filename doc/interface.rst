Digest matching table: interface
================================

This document specifies what is seen at the ports and registers of ``dmt_top``
and ``dmt_port``. Formats of lanes, records and results, the table's rules and
the resets are given in *Digest matching table* (the specification).

Top ports
---------

==================  =====  ======  ==========  =============================================
Port                Dir    Width   Edge        Timing and use
==================  =====  ======  ==========  =============================================
``rx_clk_N``        in     1       south       lane N's recovered clock, N = 0 to 15
``rx_rst_n_N``      in     1       south       lane N's reset, active low
``rx_data_N``       in     32      south       valid 0.15 ns to 1.2 ns after ``rx_clk_N`` rises
``clk_core``        in     1       north       core clock
``core_rst_n``      in     1       north       core reset, active low
``res_valid``       out    1       north       result valid, output delay 450 ps
``res_data``        out    128     north       result record, output delay 450 ps
``res_ready``       in     1       north       export block ready, input delay 400 ps
``reg_clk``         in     1       west        register clock
``reg_rst_n``       in     1       west        register port reset, active low
``reg_req``         in     1       west        request, four-phase, input delay 4.0 ns
``reg_write``       in     1       west        1 for a write, held with ``reg_req``
``reg_addr``        in     16      west        byte address, held with ``reg_req``
``reg_wdata``       in     32      west        write data, held with ``reg_req``
``reg_ack``         out    1       west        acknowledge, output delay 4.0 ns
``reg_rdata``       out    32      west        read data, valid while ``reg_ack`` is high
``scan_clk``        in     1       east        scan shift clock
``scan_mode``       in     1       east        1 in shift mode
``scan_en``         in     1       east        1 in shift mode
``scan_in``         in     37      east        chain inputs
``scan_out``        out    37      east        chain outputs
==================  =====  ======  ==========  =============================================

Result stream
  A result transfers at a rising edge of ``clk_core`` where ``res_valid`` and
  ``res_ready`` are both high. Once ``res_valid`` is high it stays high, with
  ``res_data`` unchanged, until the transfer. ``res_ready`` may change at any
  cycle and may be held low for any time. No result is lost while it is low:
  the table stops issuing, the grant stops, and the partitions' record FIFOs
  fill and count what they drop.

Register handshake
  The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and then raises
  ``reg_req``. The block performs the access and raises ``reg_ack``, with
  ``reg_rdata`` valid for a read (zero for a write). The host lowers
  ``reg_req``, and the block lowers ``reg_ack``. The host may start the next
  request only after ``reg_ack`` is low. Inputs must stay stable while
  ``reg_req`` is high. An access to an unmapped address completes, reads zero
  and writes nothing.

Partition ports
---------------

==================  =====  ======  ==========  =============================================
Port                Dir    Width   Edge        Use
==================  =====  ======  ==========  =============================================
``rx_clk_K``        in     1       south       lane K's clock, K = 0 to 3
``rx_rst_n_K``      in     1       south       lane K's reset
``rx_data_K``       in     32      south       lane K's data
``clk_core``        in     1       north       core clock
``core_rst_n``      in     1       north       core reset
``rec_valid``       out    1       north       one record sent in this cycle, registered
``rec_data``        out    192     north       the record, registered
``rec_ready``       in     1       north       one credit returned in this cycle, registered
``cfg_valid``       in     1       north       register access, one cycle, registered
``cfg_write``       in     1       north       1 for a write
``cfg_addr``        in     12      north       byte address within the partition
``cfg_wdata``       in     32      north       write data
``cfg_ack``         out    1       north       access done, one cycle, registered
``cfg_rdata``       out    32      north       read data with ``cfg_ack``
``scan_clk``        in     1       north       scan shift clock
``scan_mode``       in     1       north       1 in shift mode
``scan_en``         in     1       north       1 in shift mode
``scan_in``         in     8       north       chain inputs
``scan_out``        out    8       north       chain outputs
==================  =====  ======  ==========  =============================================

The partition's ``rx_data_K`` is the top's ``rx_data_(4P+K)`` wired straight
through, with the same timing. Records flow by credits (specification,
*Record transfer*). The register bus carries one access at a time; the
partition answers ``cfg_ack`` two cycles after ``cfg_valid``. The partition
takes ``cfg_valid`` from the third ``clk_core`` edge after ``core_rst_n``
rises.

Speed grade 1100
----------------

Speed grade 1100 has the ports, registers and function above, with
``clk_core`` at 909 ps (1.1 GHz) at both levels. The top's port budgets are
unchanged in ns. The partition's budgets on ``clk_core`` and on its scan pins
in functional mode are derived again for 909 ps in the specification
(*Speed grade 1100*). Shift mode is unchanged. Each figure is the delay
outside the pin on the clock named, and for lane data the valid window after
the lane clock rises.

===============================================  ============  ==============  ==============
Pins                                             Clock         Release 1.2     Grade 1100
===============================================  ============  ==============  ==============
top ``res_valid``, ``res_data``                  ``clk_core``  output 450 ps   output 450 ps
top ``res_ready``                                ``clk_core``  input 400 ps    input 400 ps
top ``reg_*``                                    ``reg_clk``   4.0 ns          4.0 ns
top ``rx_data_N``                                ``rx_clk_N``  0.15 to 1.2 ns  0.15 to 1.2 ns
top ``scan_in``, ``scan_out`` in ``func``        chain clock   100 ps          100 ps
partition ``rec_*``, ``cfg_*``                   ``clk_core``  400 ps          400 ps
partition ``scan_in``, ``scan_out`` in ``func``  chain clock   500 ps          400 ps
===============================================  ============  ==============  ==============

The grade therefore leaves 459 ps of the period inside the top for the
result outputs and 509 ps for ``res_ready`` (550 ps and 600 ps at 1.0 ns),
and 509 ps inside the partition for its records and register bus (600 ps).

Register map
------------

Addresses are byte addresses of 32-bit registers. An address whose bits 1
and 0 are not zero is unmapped. Bits 15 to 12 of
``reg_addr`` select the unit: 0 the top, 1 to 4 ports 0 to 3 (``cfg_addr``
gets bits 11 to 0). RW registers read back what was written, and bits above a
register's field read 0. Counters are 32 bits, reset to 0, saturate at
0xFFFFFFFF, and are cleared by a write of any value. A clearing write cuts the
count once, so no event is lost or counted twice, and which events of the few
cycles around the write fall before the cut is free.

Top registers (unit 0):

========  ==================  ====  ============  ==================================================
Address   Name                Type  Reset         Content
========  ==================  ====  ============  ==================================================
0x000     ``TOP_ID``          RO    0x444D5401    identifier
0x004     ``TOP_STATUS``      RO                  bit 0 clearing sweep running, bits 6:4 stash entries
                                                  held, bits 31:16 entries held in rows and stash
0x008     ``EPOCH_CYCLES``    RW    0x00100000    cycles per epoch; values below 4,096 act as 4,096
0x00C     ``WINDOW``          RW    16            aging window in epochs, bits 6:0; values above 120
                                                  act as 120
0x010     ``CHAIN_LIMIT``     RW    16            relocation steps before loss, bits 4:0, 1 to 31;
                                                  0 acts as 1
0x014     ``EPOCH``           RO    0             current epoch, bits 6:0
0x018     ``LATENCY_LAST``    RO    0             cycles from the record place to the output
                                                  register for the last delay record, bits 7:0,
                                                  modulo 256
0x01C     ``LATENCY_MAX``     CNT                 largest ``LATENCY_LAST`` value since cleared,
                                                  bits 7:0
0x020     ``LOOKUPS``         CNT                 lookups decided
0x024     ``MATCHES``         CNT                 delay records emitted
0x028     ``INSERTS``         CNT                 digests inserted
0x02C     ``REPEATS``         CNT                 same-tap repeats
0x030     ``OVERFLOWS``       CNT                 inserts refused with the stash full
0x034     ``AGED``            CNT                 loss records by aging
0x038     ``CHAIN_LOSSES``    CNT                 loss records by relocation limit
0x03C     ``RELOCATIONS``     CNT                 relocation steps decided
0x040     ``PORT_ENABLE``     RW    0xF           bit P enables port P at the grant, bits 3:0;
                                                  bits 31:4 read 0 (release 1.2)
========  ==================  ====  ============  ==================================================

A new ``EPOCH_CYCLES`` applies from the next tick, and a lower value also cuts
the cycles left in the running epoch to the new value. A new ``WINDOW`` applies to
every step that decides after the write.

``PORT_ENABLE`` is set to 0xF by ``core_rst_n`` only; ``reg_rst_n`` and lane
resets leave it. A write reaches the grant at a fixed edge after the request,
given in the specification (*Port enable*). While a port's bit is 0 its
records wait at the top and in its record FIFO, and those that find the FIFO
full are dropped and counted in its ``DROPS``. Setting the bit again delivers
the held records in their order.

Port registers (units 1 to 4):

========  ==================  ====  ============  ==================================================
Address   Name                Type  Reset         Content
========  ==================  ====  ============  ==================================================
0x000     ``PORT_ID``         RO    0x444D5002    identifier
0x004     ``PORT_STATUS``     RO                  bits 3:0 block lock, 7:4 marker lock, 11:8 lane up,
                                                  bit 12 aligned, bit 13 framer in sync, bits 23:16
                                                  transmit lane of physical lanes 0 to 3 (2 bits each)
0x008     ``AM_SPACING``      RW    16383         blocks between markers on a lane, bits 15:0;
                                                  values below 16 act as 16
0x00C     ``TS_OFFSET_LO``    RW    0             timestamp offset, bits 31:0
0x010     ``TS_OFFSET_HI``    RW    0             timestamp offset, bits 63:32
0x020     ``RECORDS``         CNT                 records sent to the top
0x024     ``CRC_ERRORS``      CNT                 records with a bad CRC
0x028     ``DROPS``           CNT                 records dropped at a full record FIFO
0x02C     ``LANE_ERRORS``     CNT                 buffer overflows, lock losses and unexpected
                                                  control blocks, all lanes
0x030     ``ALIGN_LOSSES``    CNT                 times alignment was lost
0x034     ``BYTES``           CNT                 sum of the length field of records sent
========  ==================  ====  ============  ==================================================

A write to ``AM_SPACING`` or the offset takes effect at the next marker or
record. The offset is read as one 64-bit value when a record is framed, so a
record never sees half of a change made by two writes. Software that changes
both halves must expect at most the records between the two writes to carry a
mixed offset.

Where requests meet
-------------------

=========================================================  ======================================================
Case                                                       Outcome
=========================================================  ======================================================
Same digest from two ports in one cycle                    the grant orders them (round robin); the first is
                                                           inserted and the second matches it
Same digest from the same tap twice                        the held entry is unchanged and ``REPEATS`` counts
Lookup that matches an entry being relocated               the lookup frees it and emits the delay record; the
                                                           relocation step writes nothing
Lookup and aging step on one bucket                        in issue order; the first to decide sees the entry,
                                                           the later one sees the result
Insert into two full buckets with a full stash             refused, ``OVERFLOWS`` counts, nothing held is lost
Result stream held low                                     issue stops; nothing is lost inside the top
Counter event with a clearing write                        counted once, before or after the clear
Register write during the clearing sweep                   performed; the sweep touches only the SRAMs
Register request during ``core_rst_n``                     waits, and completes after the reset ends
``reg_rst_n`` during a request                             an access not yet performed is abandoned;
                                                           ``reg_ack`` is low from the first ``reg_clk``
                                                           edge of the reset
Lane reset during traffic                                  only that port stops and then realigns; a record
                                                           in flight in its framer is lost, records already in
                                                           its record FIFO are delivered
Write to ``PORT_ENABLE`` with a record of that port        the grant at the fifth core edge after the request
waiting                                                    reaches the core side is the first to use the new
                                                           bit (specification, *Port enable*)
``PORT_ENABLE`` = 0 with records waiting                   no lookup issues; ``LOOKUPS`` is unchanged, aging
                                                           and relocation steps go on
=========================================================  ======================================================
