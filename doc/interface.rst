Interface
=========

This chapter gives what is seen at the ports and in the registers of
``rdo_top`` and of each ``rdo_partition``. It is written to be verified
from: every format, register, reset value and ordering rule that a
testbench needs is stated here once. The block's internals are described
in the specification.

Cycles are counted in core clock periods (6.25 ns). A signal is said to be
in cycle *t* when it is sampled by the rising edge that ends cycle *t*.

Top-level ports
---------------

=================  ====  =====  =====  =====  ==============================================
Port               Dir   Width  Clock  Reset  Function
=================  ====  =====  =====  =====  ==============================================
``clk``            in    1      --     --     core clock, 160 MHz
``rst_n``          in    1      --     --     core reset, active low, asynchronous assertion
``fe_data``        in    2048   core   --     front-end buses, column *k* at bits 128k+127:128k
``fcmd_sync``      in    1      core   --     marks beat 0 of a crossing and a valid command
``fcmd_code``      in    3      core   --     fast command, valid with ``fcmd_sync``
``ser_data``       out   40     core   0      event word, zero while ``ser_valid`` is low
``ser_valid``      out   1      core   0      ``ser_data`` holds a word
``ser_ready``      in    1      core   --     the serializer takes the word
``apb_pclk``       in    1      --     --     APB clock, up to 20 MHz, asynchronous to
                                              ``clk``
``apb_presetn``    in    1      --     --     APB reset, active low, asynchronous assertion,
                                              release synchronous to ``apb_pclk``
``apb_psel``       in    1      APB    --     APB select
``apb_penable``    in    1      APB    --     APB enable
``apb_pwrite``     in    1      APB    --     APB write
``apb_paddr``      in    12     APB    --     APB byte address
``apb_pwdata``     in    32     APB    --     APB write data
``apb_prdata``     out   32     APB    0      APB read data
``apb_pready``     out   1      APB    0      APB ready
``apb_pslverr``    out   1      APB    0      APB error, valid with ``apb_pready``
``test_mode``      in    1      --     --     low in operation, high in shift and capture
``scan_en``        in    1      phase  --     scan shift enable, retimed inside
``scan_in``        in    25     phase  --     scan chain inputs
``scan_out``       out   25     phase  --     scan chain outputs
=================  ====  =====  =====  =====  ==============================================

The reset value of an output on the core clock is taken from the fall of
``rst_n`` without a clock edge, and that of an output on the APB clock from
the fall of ``apb_presetn``. ``test_mode`` is static in each mode.

``scan_in[4p+i]`` and ``scan_out[4p+i]`` belong to chain *i* of partition
*p*. Bits 16 to 24 belong to the top's nine chains. In operation
``test_mode`` and ``scan_en`` are low and ``scan_out`` is not defined.

Port timing
~~~~~~~~~~~

============================  ===========  =============================
Ports                         Clock        External delay (max)
============================  ===========  =============================
``fe_data``                   core clock   3.4 ns input
``fcmd_sync``, ``fcmd_code``  core clock   2.8 ns input
``ser_*``                     core clock   2.5 ns input and output
``apb_*``                     APB clock    22 ns input and output
``scan_*``                    phase clock  10 ns input and output
============================  ===========  =============================

The delays count from the mean arrival of the core clock at the block's
port registers, not from the ``clk`` pin. The outside registers that
launch ``fe_data``, ``fcmd_*`` and ``ser_ready`` and capture ``ser_data``
and ``ser_valid`` must therefore be clocked with the block's clock
insertion delay, which is given for each corner in the integration notes
(section "Clock insertion delay"). A chip that clocks them from the
``clk`` pin sees the ports miss by that delay. Inputs are characterized
with a ``sg13g2_buf_4`` driver and outputs with a 20 fF load.

Crossings and fast commands
---------------------------

A crossing lasts four cycles, called beats 0 to 3. ``fcmd_sync`` is high in
the cycle in which ``fe_data`` carries beat 0, and low in the three cycles
that follow. ``fcmd_code`` is read only in that cycle, so at most one
command is given per crossing.

======  ======  =====================================================
Code    Name    Action
======  ======  =====================================================
0       IDLE    none
1       L1A     L1 accept for the crossing *latency* crossings back
2       BC0     the crossing that carries it has BCID 0
3       ECR     the next L1 accept gets L1 ID 0
4-7     --      reserved, ignored and counted in ``UNKNOWN_COMMANDS``
======  ======  =====================================================

The BCID runs from 0 to 3563 and advances by one each crossing, wrapping to
0 after 3563. A BC0 sets the BCID of its own crossing to 0, wherever the
count stood. The L1 ID is 12 bits, advances by one with every L1 accept
that is decoded (including one that is later lost), and wraps to 0. An ECR
sets it to 0.

After ``rst_n`` rises, ``fcmd_sync`` and ``fcmd_code`` are ignored for the
first 16 cycles after the top's reset synchronizer releases. The tester
sends the first ``fcmd_sync`` at least 20 cycles after ``rst_n`` rises.
Only an accepted ``fcmd_sync`` starts a crossing. The first one gets
BCID 0 and latency-buffer row 0, and the BCID and the row advance with
each later one. Cycles after beat 3 that carry no ``fcmd_sync`` belong to
no crossing, like the cycles before the first crossing, and nothing is
written or counted for them. This covers a late ``fcmd_sync``, five or
more cycles after the previous one, also when whole crossings are left
out. The crossing before a late ``fcmd_sync`` has had its four beats and
is complete.

An early ``fcmd_sync``, fewer than four cycles after the previous one,
restarts the beat count at 0. The crossing that it cuts short and the
crossing that it starts are written with what their lanes received, and
their data are not defined. The same holds for the hits of an event whose
L1 accept comes in a crossing shorter than four cycles, or in the crossing
right after one.

Front-end words
---------------

Column *k* (0 to 15) of the sensor is served by partition *k* / 4, column
*k* mod 4 of that partition. Its bus carries pixel 4b+i in bits 32i+31:32i
during beat *b*. A pixel word is:

======  ======  ===================================
Bits    Field   Meaning
======  ======  ===================================
31      HIT     the pixel fired
30:21   TOA     time of arrival code
20:12   TOT     time over threshold code
11:2    CAL     calibration code
1:0     --      unused
======  ======  ===================================

A pixel word is an accepted hit when HIT is set, the pixel's mask bit is
clear, ``TOA_LOW`` <= TOA <= ``TOA_HIGH`` and ``TOT_LOW`` <= TOT <=
``TOT_HIGH`` for its column (bounds included).

Events
------

Every L1 accept that is decoded while ``CONTROL.RUN`` is set gives exactly
one event on ``ser_data``, except when the event-order queue is full. The
queue holds 16 entries, and an accept's entry stays in it until its
event's trailer is written to the derandomizer, so the event being packed
counts as one of the 16. An accept that finds 16 entries is lost. It
gives no event, increments ``LOST_ACCEPTS`` and sets the LOST flag in the
header of the next accept's event. Events leave in L1 order. With
``CONTROL.RUN`` clear, L1 accepts are ignored. They give no event and do
not advance the L1 ID.

An event is a header, zero or more hit words, and a trailer. Word bits
39:38 give the kind.

Header
~~~~~~

======  =========  ====================================================
Bits    Field      Meaning
======  =========  ====================================================
39:38   KIND       2'b10
37:26   L1ID       L1 ID of the accept
25:14   BCID       BCID of the crossing read: the accept's crossing
                   BCID minus the latency, modulo 3564
13:6    --         zero
5:0     FLAGS      see below
======  =========  ====================================================

Hit word
~~~~~~~~

======  =========  ====================================================
Bits    Field      Meaning
======  =========  ====================================================
39:38   KIND       2'b01
37:34   COLUMN     sensor column, 0 to 15
33:30   ROW        pixel within the column, 0 to 15
29      RECORDED   this hit is its column's recorded hit
28:19   TOA        recorded hit only, else zero
18:10   TOT        recorded hit only, else zero
9:0     CAL        recorded hit only, else zero
======  =========  ====================================================

A column's recorded hit is its accepted hit with the lowest row. Hit words
come in ascending order of 16 x COLUMN + ROW.

Trailer
~~~~~~~

======  =========  ====================================================
Bits    Field      Meaning
======  =========  ====================================================
39:38   KIND       2'b11
37:29   HITS       accepted hits in the crossing read, 0 to 256
28:22   OVERFLOW   sum over the 16 columns of their overflow counts
21:14   --         zero
13:8    FLAGS      as in the header
7:0     CRC        CRC-8 of the event, as below
======  =========  ====================================================

A column's overflow count is its number of accepted hits less one,
saturating at 7, and 0 for a column without hits.

The CRC uses the polynomial x^8 + x^2 + x + 1 (0x07), starts at 0x00
for every event, and takes each word most significant bit first, with no
reflection and no final inversion. What it covers depends on the release,
which the ``ID`` register tells apart:

=============  ====================  =========================================
Release        ``ID``                CRC covers
=============  ====================  =========================================
1.1 and later  0x52444F02 and above  the header, the hit words and bits 39:8
                                     of the trailer, in that order
1.0            0x52444F01            the header and the hit words
=============  ====================  =========================================

An event without hit words (NOT_FILLED, BUSY, FULL or HITS = 0) covers
its header, and from release 1.1 on also its trailer's bits 39:8. A
flipped bit in the trailer's HITS, OVERFLOW or FLAGS passes the release
1.0 CRC. As an example, a NOT_FILLED event with L1 ID 5 and BCID 100 has
the header 0x8014190001 and the trailer 0xC000000166 from release 1.1 on,
or 0xC000000137 in release 1.0.

Flags
~~~~~

=====  ===========  ========================================================
Bit    Name         Set when
=====  ===========  ========================================================
0      NOT_FILLED   the row was not written since the write pointer last
                    restarted, so the event has no hits and HITS and
                    OVERFLOW are 0
1      BUSY         no event slot was free at an accept that is not
                    NOT_FILLED, so the event has no hits and HITS and
                    OVERFLOW are 0
2      LOST         one or more accepts were lost between this accept
                    and the previous accept that gave an event
3      BCID_ERROR   some column's stored BCID differs from the header's
4      TRUNCATED    HITS exceeds ``MAX_HITS``, and unless the event is FULL
                    the first ``MAX_HITS`` hits are kept
5      FULL         the derandomizer had too little room, and no hit word
                    is kept
=====  ===========  ========================================================

An accept is NOT_FILLED when its latency is not less than the number of
crossings started since the write pointer last restarted, counting its own
crossing. The write pointer restarts at the first crossing after a core
reset, after MBIST ends, and after a write of ``LATENCY``. That crossing is
written to row 0.

An event with a slot keeps min(HITS, ``MAX_HITS``) hit words, unless fewer
than that number plus 33 of the 1,024 words of the derandomizer's memories
are free just before its header is written. A word is free in the memories
once the drain has read it, so the up to three words on their way to the
serializer, which ``OCCUPANCY`` still counts, are free there. An event
short of room keeps no hit word and is marked FULL. Every hit that is
not kept is added to ``DROPPED_HITS``. The 33 words are the event's own
trailer and two words for each of the 16 queue entries, so that queued
accepts find room for their headers and trailers. A header or trailer
that finds the derandomizer full waits for the drain and is never
dropped.

Serializer interface
~~~~~~~~~~~~~~~~~~~~

A word is transferred at a rising edge at which ``ser_valid`` and
``ser_ready`` are both high. ``ser_valid`` stays high with ``ser_data``
unchanged until the transfer. After a transfer ``ser_valid`` is low for at
least three cycles, so that at most one word leaves per crossing.
``ser_data`` is zero while ``ser_valid`` is low.

Throughput
~~~~~~~~~~

With ``ser_ready`` high at least once per crossing, the block sustains L1
accepts at an average of 1 MHz with 32 accepted hits each and gives every
event complete (no BUSY, LOST, TRUNCATED or FULL flag), provided that
the accepts are at least ten crossings apart and come in bursts of at most
three at that spacing, each followed by a pause that restores the average.
Such an accept brings 34 words and the drain takes one word a crossing, so
every accept at the least spacing leaves 24 more words in the derandomizer,
and an unbroken run of them ends in FULL events. The workload run drives
200 accepts at random spacings of ten crossings or more that average
exactly 1 MHz, with at most three in a row at the least spacing.

APB
---

The APB is the AMBA 3 APB protocol without ``pprot`` and ``pstrb``.
``apb_paddr[1:0]`` are ignored, and writes always write the whole word.
Every register is in the core clock domain and is reset by ``rst_n`` alone.
The bridge carries one transfer at a time across to the core, and
``apb_pready`` is high for one APB cycle at its end, together with
``apb_prdata`` and ``apb_pslverr``. With the nominal clocks a transfer has
four wait states, and a read of a partition register has five (checked in
the pixels run). The count follows from the synchronizers and changes with
the clock ratio, so the master must wait for ``apb_pready``. ``apb_pclk``
may stop between transfers. Every APB output changes only at a rising edge
of ``apb_pclk`` or with the assertion of ``apb_presetn``.

A write has taken effect in the core when ``apb_pready`` rises. A read
returns the register as it stood in one core cycle between the setup phase
and ``apb_pready``, and no register changes because it is read.
``apb_prdata`` is 0 after a write and after an error, and holds its value
between transfers.

========================  ==============================================
Address                   Target
========================  ==============================================
0x000 to 0x7FC            top registers (``apb_paddr[11]`` = 0)
0x800 + 0x200p + 4a       register *a* of partition *p* (0 to 3)
========================  ==============================================

An unmapped address reads 0 and ignores writes without an error.
``apb_pslverr`` is raised only in the cases that the tables name and
while the core is in reset.

Top registers
~~~~~~~~~~~~~

=======  ======================  ====  ==========  =====================================
Offset   Name                    Acc.  Reset       Content
=======  ======================  ====  ==========  =====================================
0x000    ``ID``                  RO    0x52444F02  identification (0x52444F01 in release 1.0)
0x004    ``CONTROL``             RW    0           bit 0 RUN: L1 accepts are decoded
0x008    ``LATENCY``             RW    128         bits 7:0, 2 to 250 crossings
0x00C    ``MAX_HITS``            RW    256         bits 8:0, 0 to 256
0x010    ``STATUS``              RO    0x0000000F  see below
0x014    ``MBIST_START``         WO    --          bit 0 set starts MBIST, reads 0
0x018    ``MBIST_FAIL``          RO    0           bits 15:0 latency buffers (4p+c),
                                                   bits 19:16 derandomizer banks
0x01C    ``LOST_ACCEPTS``        RW    0           counter
0x020    ``DROPPED_HITS``        RW    0           counter
0x024    ``ECC_CORRECTED``       RW    0           counter
0x028    ``ECC_FAILED``          RW    0           counter
0x02C    ``ECC_INJECT``          RW    0           see below
0x030    ``BCID``                RO    0           bits 11:0, BCID of the current crossing
0x034    ``L1ID``                RO    0           bits 11:0, L1 ID of the next accept
0x038    ``OCCUPANCY``           RO    0           bits 10:0, words written and not yet
                                                   transferred, at most 1,027
0x03C    ``EVENTS_OUT``          RW    0           counter of transferred words whose
                                                   end-of-event bit is set after
                                                   correction
0x040    ``UNKNOWN_COMMANDS``    RW    0           counter of reserved codes
=======  ======================  ====  ==========  =====================================

``ID``: bits 31:8 identify the block (0x52444F) and bits 7:0 are the
revision. From release 1.3 each revision bit is taken from one of a pair
of tie cells in metal, so a metal-only release may change bits 7:0 while
bits 31:8 stay. Software tells a metal-only fix from its base by bits
7:0 alone. Release 1.3 reads 0x52444F02, as release 1.2 does.

A counter is 16 bits, saturates at 0xFFFF, and is loaded with
``apb_pwdata[15:0]`` by a write. Data bits above a register's fields are
ignored. A write whose ``LATENCY`` field (bits 7:0) is outside 2 to 250,
or whose ``MAX_HITS`` field (bits 8:0) is above 256, is refused with
``apb_pslverr`` and leaves the register unchanged. Every accepted write of
``LATENCY`` restarts the write pointer, also when it writes the value
already held.

``STATUS``: bit 0 every event slot is free, bit 1 the event-order queue is
empty, bit 2 the derandomizer is empty, bit 3 the packer is idle, bit 4
MBIST is running, bit 5 MBIST has finished since the last start (cleared
by a start), bit 6 some macro failed the last MBIST, bit 7 the first
crossing has started.

``ECC_INJECT``: bits 5:0 bit index A (0 to 47), bit 6 enable A, bits 13:8
bit index B, bit 14 enable B. Indexes 48 to 63 are not allowed. The next
word written to the derandomizer is stored with the enabled bits inverted,
and both enables then clear. Bits 39:0 of a stored entry are the word,
bit 40 the end-of-event bit, bits 47:41 the check bits. A single inverted
bit is corrected on the way out and counted in ``ECC_CORRECTED``. Two
inverted bits are counted in ``ECC_FAILED`` and the word leaves as stored,
without correction.

MBIST is started by writing 1 to ``MBIST_START``, and a write of 0 has no
effect. The start is accepted only while RUN is clear, ``STATUS`` bits 0 to
3 are all set, and MBIST is not running. Otherwise it is refused with
``apb_pslverr`` and nothing changes. While MBIST runs, a write that would
set RUN is refused with ``apb_pslverr``. MBIST runs March C- on all twenty
macros at once. Each partition's controller takes 2,822 core cycles from
the start, and the top's takes 2,823, since each of its compares is
registered beside its macro. ``STATUS`` bit 5 is set within 16 cycles
after the last of them has finished. The derandomizer is then empty and
the write pointer restarts.

Partition registers
~~~~~~~~~~~~~~~~~~~

Column *c* is 0 to 3 within the partition, *r* is the pixel 0 to 15.

============  =================  ====  ==========  ================================
Word *a*      Name               Acc.  Reset       Content
============  =================  ====  ==========  ================================
0x00 + c      ``MASK``           RW    0           bit r: pixel r is masked
0x04 + c      ``TOA_WINDOW``     RW    0x03FF0000  bits 9:0 TOA_LOW, bits 25:16
                                                   TOA_HIGH
0x08 + c      ``TOT_WINDOW``     RW    0x01FF0000  bits 8:0 TOT_LOW, bits 24:16
                                                   TOT_HIGH
0x40 + 16c+r  ``HIT_COUNT``      RW    0           counter of accepted hits
============  =================  ====  ==========  ================================

Words 0x0C to 0x3F are unmapped. ``HIT_COUNT`` counts the accepted hits of
its pixel in every crossing, whether RUN is set or not and also while MBIST
runs, and is a counter as above.

Resets
------

================  =====================  =============================================
Reset             Minimum low            Effect
================  =====================  =============================================
``rst_n``         400 ns and four        every core register to its reset value: the
                  ``apb_pclk`` cycles,   configuration, counters, event slots, queue,
                  both clocks running    packer and derandomizer pointers, the BCID,
                                         L1 ID and fill count. Buffered data and
                                         waiting events are lost. ``ser_valid`` is
                                         low from the assertion. The APB side
                                         answers every access with ``apb_pslverr``.
``apb_presetn``   200 ns, both           the bridge's APB side. A transfer in
                  clocks running         progress is abandoned. The core keeps
                                         running with its configuration, and the
                                         bridge's core side returns to idle.
================  =====================  =============================================

The minimum of ``rst_n`` covers the core synchronizers (two core cycles)
and the bridge. The bridge's APB side sees the core reset through a
two-flop synchronizer and drops a waiting request at the next edge of
``apb_pclk``, at the latest three ``apb_pclk`` cycles after ``rst_n``
falls. The request must be low before the bridge's core side leaves
reset, or the core would perform the access after the reset. The fourth
cycle is margin, and at 20 MHz the 400 ns are eight cycles. The minimum
of ``apb_presetn`` covers the bridge's APB flops and the core side's view
of the request falling (two core cycles). Memory contents are not cleared
by either reset, but nothing written before a core reset is read after
it.

While the core is in reset, ``fe_data`` and the fast commands are
ignored and no port accepts a transfer. ``ser_valid`` is low and the APB
answers with an error.

No fast command resets the core. ECR sets the L1 ID of the next accept to
0 and BC0 the BCID of its own crossing, and neither changes an event that
has already been decoded.

Partition ports
---------------

Every partition port is registered inside the partition except ``clk``,
``rst_n``, ``test_mode`` and the scan ports. *C* is ``COLUMNS`` (4).

================  ====  =======  ===============================================
Port              Dir   Width    Function
================  ====  =======  ===============================================
``clk``           in    1        clock from the partition's phase gate
``rst_n``         in    1        raw core reset, synchronized inside
``fe_data``       in    128C     front-end buses, column 0 at the low bits
``lb_beat``       in    2        beat of the word in the ``fe_data`` register
``lb_wrow``       in    8        row written in this crossing
``lb_bcid``       in    12       BCID of the crossing written in this crossing
``lb_rd``         in    1        read request
``lb_rrow``       in    8        row to read
``lb_rdata``      out   64C      rows read, registered
``cfg_sel``       in    1        register access, one cycle
``cfg_write``     in    1        write
``cfg_addr``      in    8        word address, bit 7 zero
``cfg_wdata``     in    32       write data
``cfg_rdata``     out   32       read data
``mbist_start``   in    1        one-cycle MBIST start
``mbist_done``    out   1        high from the end of a run until the next start
``mbist_fail``    out   C        column c's macro failed
``test_mode``     in    1        test mode
``scan_en``       in    1        scan enable of the partition's phase
``scan_in``       in    4        chain inputs
``scan_out``      out   4        chain outputs
================  ====  =======  ===============================================

Every partition port is on the partition clock. In reset ``cfg_rdata``,
``mbist_done`` and ``mbist_fail`` are 0, and ``lb_rdata`` is not defined
until the first read.

The partition registers each port at its edge. In the cycle in which its
``lb_beat`` register holds *b*, its ``fe_data`` register holds beat *b* of
a crossing. The top holds ``lb_beat`` at 0 between crossings, and a cycle
in which the register holds 0 and holds 0 again in the next cycle belongs
to no crossing. The row of a crossing is written to its latency buffer in
the next crossing's beat 2, at the row and with the BCID that the
partition registers together with ``lb_beat`` = 0 of that next crossing.
A read request registered with ``lb_beat`` = 2 reads the macro in beat 3,
and ``lb_rdata`` holds the row from the second edge after that read until
the next read. A register read registered at edge *n* gives ``cfg_rdata``
from edge *n* + 2 until the next read.

Where requests meet
-------------------

Wherever two requests can meet on one register or resource, the outcome is
given below with the bench run (``+test=NAME``) that covers it, or with
``units`` where only the unit benches do. The core cycle in which an APB
write lands cannot be seen at the ports, so an outcome that depends on it
is given as the range that a testbench can check. Crossings are then
counted as starting before the setup phase, during the transfer, or after
``apb_pready``.

Registers and commands
~~~~~~~~~~~~~~~~~~~~~~

============================================  ================================================  =========
Case                                          Outcome                                           Run
============================================  ================================================  =========
Counter read while it counts                  a value that the counter held in one core cycle   workload,
                                              of the transfer                                   commands,
                                                                                                pixels
Counter write while it counts                 The written value is loaded. An increment in the  commands,
                                              same core cycle is lost and every later one is    pixels
                                              added, so the value lies between the written
                                              value plus the increments of the crossings that
                                              start after the transfer and that sum plus those
                                              of the crossings that start during it.
``BCID`` or ``L1ID`` read while it changes    the value before or after each change within the  workload,
                                              transfer                                          random
``MASK`` or window write while hits arrive    A column takes the old value for the beats that   pixels
                                              reach its window check before the write lands
                                              and the new value after, so the pixels of one
                                              crossing change over at most once, in beat
                                              order. Crossings that start after the transfer
                                              use the new value.
``LATENCY`` write in an accept's crossing     The accept is read with the old latency or is     latency
                                              NOT_FILLED. Accepts in crossings that start
                                              after the transfer use the new latency and the
                                              restarted write pointer.
RUN written while accepts arrive              An accept in a crossing that starts during the    commands
                                              transfer is decoded with the old or the new RUN,
                                              and later accepts with the new one. A decoded
                                              accept advances the L1 ID and gives an event or
                                              counts as lost.
``MAX_HITS`` write while events are packed    Each event is packed with the old or the new      sizes
                                              limit as a whole. Once one event has the new
                                              limit every later one has it, and so does every
                                              event whose accept comes after the transfer.
``ECC_INJECT`` write while words are written  The enabled bits are inverted in exactly one      ecc
                                              word, the first written after the write lands,
                                              and the enables then clear. A write in the cycle
                                              in which they clear is kept for the next word.
Reserved code while RUN is clear              counted in ``UNKNOWN_COMMANDS``                   registers
``fcmd_sync`` within the hold-off             ignored                                           resets
L1 accept with BC0 or ECR                     cannot happen, because one code is read in a      --
                                              crossing
BC0 at a BCID other than 0                    the BCID of its own crossing becomes 0            commands
ECR while accepts wait in the queue           Their events keep their L1 IDs, and the next      burst
                                              accept gets L1 ID 0.
``fcmd_sync`` out of phase, early             The beat count restarts. The crossing cut short,  commands
                                              the one that the early ``fcmd_sync`` starts and
                                              the hits of an accept in either are not defined.
``fcmd_sync`` out of phase, late              The crossing before the late ``fcmd_sync`` has    units
                                              its four beats and is defined, and the cycles
                                              between belong to no crossing.
============================================  ================================================  =========

MBIST
~~~~~

============================================  ================================================  =========
Case                                          Outcome                                           Run
============================================  ================================================  =========
``MBIST_START`` while a start is not allowed  Refused with ``apb_pslverr`` while MBIST runs,    mbist
                                              while RUN is set or while an event is in the
                                              path, and nothing changes.
RUN set while MBIST runs                      refused with ``apb_pslverr``, RUN stays clear     mbist
Any other write while MBIST runs              Performed. A ``LATENCY`` write restarts the       mbist
                                              write pointer, which restarts again when MBIST
                                              ends.
Crossings while MBIST runs                    The BCID advances and ``HIT_COUNT`` counts. No    mbist
                                              row is written to the latency buffers.
``STATUS`` read as MBIST ends                 bit 4 or bit 5 set, never both and never neither  mbist
``apb_presetn`` falls while MBIST runs        MBIST runs on and finishes.                       resets
``rst_n`` falls while MBIST runs              MBIST ends without a result. ``STATUS`` bits 4    resets
                                              to 6 and ``MBIST_FAIL`` read 0.
============================================  ================================================  =========

Event path
~~~~~~~~~~

============================================  ================================================  =========
Case                                          Outcome                                           Run
============================================  ================================================  =========
L1 accept that finds 16 queue entries         No event. ``LOST_ACCEPTS`` counts the accept and  burst
                                              the next event's header has LOST.
L1 accept as an entry leaves a full queue     lost, because an entry leaves the queue one       burst
                                              cycle after its trailer is written
L1 accept with all four slots held            The event is marked BUSY. A slot released in the  burst
                                              accept's cycle still counts as held.
Header or trailer with no free word           waits for the drain and is never dropped          stalls
Derandomizer write and read on one bank       The write goes first and the read a cycle later,  all
                                              which is not seen at the ports.
============================================  ================================================  =========

Resets and transfers
~~~~~~~~~~~~~~~~~~~~

============================================  ================================================  =========
Case                                          Outcome                                           Run
============================================  ================================================  =========
APB access while the core is in reset         completes with ``apb_pslverr`` and                resets
                                              ``apb_prdata`` 0, without effect
APB access just after ``rst_n`` rises         A transfer whose setup phase is within 8 APB      resets
                                              cycles after the rise completes normally or as
                                              during the reset.
APB access just after ``apb_presetn`` rises   A transfer in the first APB cycle after the rise  resets
                                              completes normally.
``rst_n`` falls during a transfer             A transfer whose ``apb_pready`` rises at an edge  resets
                                              after the fall completes with ``apb_pslverr``,
                                              and ``apb_prdata`` is not defined. One whose
                                              ``apb_pready`` rose before the fall completes
                                              normally, also when ``rst_n`` falls in its last
                                              APB cycle. A fall within the setup time of that
                                              edge can give either outcome. Every register
                                              holds its reset value after it.
``apb_presetn`` falls during a transfer       The transfer is abandoned without                 resets
                                              ``apb_pready``, and a write may or may not have
                                              been performed.
Both resets fall during a transfer            The transfer is abandoned, and every register     resets
                                              holds its reset value.
``rst_n`` falls while a word waits            ``ser_valid`` and ``ser_data`` fall at once and   resets
                                              the word is lost.
============================================  ================================================  =========
