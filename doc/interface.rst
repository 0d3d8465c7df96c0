beas-tg interface
=================

beas-tg takes one vector per board clock from the pattern sequencer, looks up the vector's timing set,
and sends each channel's drive and compare edges to the pin electronics over that channel's event bus.
This page gives what you see at the ports and registers. The pipeline behind it, its latency and the
derivation of the sizes are in the plan.

Ports
-----

Every signal port has its own pad. Inputs are ``sg13g2_IOPadIn``. The pad order is in the pinout.

============================ ====== ============ ===========================================================
Port                         Dir    Clock        Function
============================ ====== ============ ===========================================================
``tclk``                     in                  timing clock, 137.5 MHz (7.272 ns)
``bclk``                     in                  board clock, 50 MHz, asynchronous to ``tclk`` in phase
``spi_sck``                  in                  SPI clock, up to 25 MHz, runs only inside a frame
``rst_n``                    in     async        chip reset, active low
``test_mode``                in     async        scan test mode, synchronized on entry
``scan_en``                  in                  scan shift enable, used only in test mode
``vec_data[11:0]``           in     ``bclk``     vector: set index in bits 7:0, channel 0 code in 9:8,
                                                 channel 1 code in 11:10; bits 3:0 are scan-in 0 to 3
``vec_valid``                in     ``bclk``     ``vec_data`` holds a vector
``vec_stall``                out    ``bclk``     the FIFO is close to full, or the bus is in reset
``ev0_data[18:0]``           out    ``ev0_clk``  channel 0 event bus beat; bits 1:0 are scan-out 0 and 1
``ev0_clk``                  out                 channel 0 forwarded clock, ``tclk`` divided by 2
``ev1_data[18:0]``           out    ``ev1_clk``  channel 1 event bus beat; bits 1:0 are scan-out 2 and 3
``ev1_clk``                  out                 channel 1 forwarded clock
``spi_cs_n``                 in     async        SPI chip select, active low
``spi_mosi``                 in     ``spi_sck``  SPI data in
``spi_miso``                 out    ``spi_sck``  SPI data out
============================ ====== ============ ===========================================================

Vector bus
----------

The bus is system-synchronous on ``bclk``. The sequencer launches ``vec_data`` and ``vec_valid`` on a
rising edge of ``bclk`` and beas-tg captures them on the next rising edge. ``vec_stall`` is launched on
a rising edge and sampled by the sequencer on the next one.

A vector is accepted on every ``bclk`` edge at which ``vec_valid`` is captured high, unless the bus is
in reset. The sequencer must offer no new vector on the edge at which it first samples ``vec_stall``
high, and none while it stays high. Vectors that it launched before that edge are accepted. beas-tg
raises ``vec_stall`` when three or fewer of the 16 FIFO entries are free, which leaves room for the
vectors in flight.

A vector captured while the FIFO is full is dropped and sets ``FIFO_OVERFLOW``. This only happens when
the sequencer ignores ``vec_stall``.

The two code bits of a channel select what the vector does on that channel.

==== ========= =========================================
Code Action    Meaning
==== ========= =========================================
0    drive 0   drive edges with data 0
1    drive 1   drive edges with data 1
2    compare 0 compare edges expecting 0
3    compare 1 compare edges expecting 1
==== ========= =========================================

The vector bus sustains one vector per ``bclk`` period (20 ns, 2.75 timing clocks) when ``tclk`` and
``bclk`` come from one frequency reference. If ``tclk`` runs slow against ``bclk``, the FIFO fills and
``vec_stall`` throttles the sequencer. If it runs fast, the FIFO runs dry and the pattern underruns.

Timing sets
-----------

A timing set is selected by the 8-bit set index of a vector. It holds the cycle period, shared by both
channels, and for each channel six edge offsets and a format word. All times are in timing clocks with a
6-bit fraction (1/64 of a clock, 113.6 ps).

=============== ======== ========================================================================
Field           Width    Format
=============== ======== ========================================================================
Period          32 bits  unsigned, 26 integer and 6 fraction bits
Edge offset     16 bits  unsigned, 10 integer and 6 fraction bits, counted from the cycle start
Format          16 bits  edge enables and formats, below
=============== ======== ========================================================================

The six edges of a channel are numbered E0 to E5. The format word selects which are enabled and what
they do.

====== ================ ==========================================================================
Bits   Field            Meaning
====== ================ ==========================================================================
5:0    ``ENABLE``       bit n enables edge En
7:6    ``DRIVE_FORMAT`` 0 non-return (NR), 1 return to zero (RZ), 2 return to one (RO),
                        3 surround by complement (SBC)
8      ``WINDOW``       0 edge strobe, 1 window strobe
15:9                    reserved, write 0, ignored
====== ================ ==========================================================================

An edge takes part in a cycle only if it is enabled and the vector's code and the formats give it an
action. D is the data bit of the code (bit 0).

==== ================ ===================== ===================== =====================
Edge Role             NR, RZ, RO            SBC                   In a compare vector
==== ================ ===================== ===================== =====================
E0   leading          none                  drive not D           none
E1   data             drive D               drive D               none
E2   return           RZ drive 0, RO drive  drive not D           none
                      1, NR none
E3   drive off        none                  none                  drive off
E4   strobe           none                  none                  compare D
E5   window close     none                  none                  window close if
                                                                  ``WINDOW`` is 1
==== ================ ===================== ===================== =====================

In a drive vector only E0 to E2 can take part, and in a compare vector only E3 to E5.

Each edge leaves on the event bus with a 3-bit code.

==== ==================
Code Edge
==== ==================
0    no edge
1    drive 0
2    drive 1
3    drive off
4    compare 0
5    compare 1
6    window close
7    never sent
==== ==================

Cycles and edge times
---------------------

Each accepted vector starts one tester cycle. The first cycle after a restart starts on a whole timing
clock. Every later cycle starts one period after the start of the cycle before it, and that period is
the one in the earlier cycle's set. Each cycle therefore lasts its own set's period, and the rate can
change on any vector. An edge is due at the cycle start plus its offset. Its integer part is the timing
clock in which the edge leaves, and its fraction travels with it for the pin electronics' vernier.
Offsets can exceed the period (up to 1023 clocks), so an edge can trail into later cycles.

A channel sends at most one edge per timing clock. When edges of one channel fall in the same timing
clock, they are coalesced. The edge with the greatest fraction is sent. Among equal fractions the edge of
the later cycle is sent, and within one cycle the edge with the higher number. Each edge that is not sent
for this reason adds one to the channel's ``COALESCED`` count.

Periods and limits
------------------

The two generators of a channel own alternate cycles, and each needs four timing clocks per cycle. A
period of 2 clocks (14.5 ns) or more is therefore generated in full, provided the channel's edges enter
its queue in time. Periods down to 4 clocks (29.1 ns) do not depend on the pair.

The vector bus brings one vector per 20 ns. A pattern whose average period is under 2.75 clocks drains the
FIFO and ends in an underrun.

=============================== ===============================================================
Condition                       Outcome
=============================== ===============================================================
Set not ready in the prefetch   The pattern stops: ``UNDERRUN`` is set and ``UNDERRUN_COUNT``
at the last clock in which its  adds one. The cycle that was due is not generated. The next
cycle can be dispatched         vector restarts the pattern as after idle. This happens when
(underrun)                      the FIFO runs dry, and also when several periods under 2
                                clocks follow each other faster than the prefetch reads sets
                                (one set per 2 clocks).
Set ready but its generator     The cycle is skipped: none of its edges is sent, ``SKIPPED``
still busy at that clock        is set and ``SKIPPED_COUNT`` adds one. Later cycles keep their
(periods under 2 clocks)        times. A generator stays busy while the merger has not yet
                                taken its previous cycle's edges.
Edge reaches the queue after    The edge is dropped, the channel's ``LATE`` flag is set and its
its clock has passed            ``LATE_COUNT`` adds one. An edge that reaches the queue in its
                                own clock is still sent in that clock.
History queue full              No edge enters the queue until an entry leaves. The channel's
                                ``QUEUE_FULL`` flag is set. Edges held back can become late.
=============================== ===============================================================

When a set is not ready and its generator is also busy at that clock, the outcome is an underrun.
The prefetch reads one set per 2 clocks and the two generators take one cycle per 2 clocks between
them, so a pattern of periods under 2 clocks always loses cycles. Whether a lost cycle is skipped or
ends the pattern in an underrun depends on how many sets were waiting in the prefetch, and either
outcome is allowed.

A cycle must be dispatched to its generator at least 5 timing clocks before its start. A cycle is not
dispatched while its start lies 17 clocks or more ahead, so long periods hold the generators idle.

After reset, after an underrun and after idle, the first vector restarts the pattern. Its cycle starts 7
timing clocks after its set is ready in the prefetch, which is two clocks later than the earliest start
that the pipeline allows. One clock absorbs the changing phase of ``bclk`` against ``tclk`` and one the
synchronizer's resolution, so that every later vector of a sustained 20 ns pattern is on time whatever
the starting phase.

Latency
-------

With the pipeline empty, a vector whose earliest edge has offset 0 reaches the event bus at most 20
timing clocks after the ``bclk`` edge that captured it. The count is from that ``bclk`` edge to the
``tclk`` edge that launches the beat carrying the edge. The design takes 18.75 clocks at worst, and
19.75 when the FIFO pointer's synchronizer resolves one clock late. The stage count is in the plan.

Event bus
---------

Each channel sends one beat every two timing clocks on its 19 data pads, with a forwarded clock
``ev*_clk`` at half the ``tclk`` rate.

====== =========================================================
Bits   Content
====== =========================================================
2:0    slot 0 edge code, for the even timing clock of the beat
8:3    slot 0 fraction
11:9   slot 1 edge code, for the odd timing clock of the beat
17:12  slot 1 fraction
18     odd parity: bits 18:0 hold an odd number of ones
====== =========================================================

A slot with code 0 has fraction 0. The beat is launched by the channel's ``ev*_beat`` clock, and
``ev*_clk`` rises 1.5 timing clocks (10.9 ns) later, in the middle of the beat. The pin electronics
capture each beat on the rising edge of ``ev*_clk`` and need 6.5 ns of setup and 1.0 ns of hold. Clock
n of the time base, counted from the release of the ``tclk`` domain reset, is an even clock when n is
even.

While the ``tclk`` domain is in reset, both channels' data pads are 0 but for the parity bit, which is 1,
and ``ev*_clk`` stays low. After release ``ev*_clk`` first rises in the middle of clock 0, and the first
beat is launched in timing clock 3 and carries clocks 0 and 1.

SPI
---

SPI is mode 0, most significant bit first. A frame is exactly 32 rising edges of ``spi_sck`` with
``spi_cs_n`` low. ``spi_sck`` must be low when ``spi_cs_n`` falls and when it rises.

======== =================================================
Bits     Content
======== =================================================
31       1 for a read, 0 for a write
30:24    register address
23:16    turnaround, ignored
15:0     write data, ignored in a read
======== =================================================

beas-tg samples ``spi_mosi`` on each rising edge. In a read, ``spi_miso`` carries the register value in
frame bits 15:0. It changes after each rising edge of ``spi_sck``, and the host samples it on the next
rising edge, so bit 15 is driven after rising edge 16 and sampled by the host on rising edge 17. At all
other times ``spi_miso`` is 0. The value read is the register's value at one ``tclk`` clock between
rising edges 8 and 16.

A write takes effect a few ``tclk`` clocks after rising edge 32, before the next frame can end. A frame
that ends before 32 rising edges is discarded and writes nothing. Edges after the 32nd are ignored.

=============================================== =========
Frame timing                                    Least
=============================================== =========
``spi_sck`` period                              40 ns
``rst_n`` release to ``spi_cs_n`` falling       100 ns
``spi_cs_n`` falling to first rising edge       20 ns
last rising edge to ``spi_cs_n`` rising         20 ns
``spi_cs_n`` high between frames                40 ns
=============================================== =========

The first frame after ``rst_n`` can be a write.

Registers
---------

Registers are 16 bits wide. A write to a read-only register or to an unused address has no effect, and an
unused address reads 0. Bits that the tables below do not list read 0 and ignore writes. These are
``CTRL`` bits 3 and 15:6, ``STATUS`` bits 7 and 15:10, ``MBIST_STATUS`` bits 15:9, ``TABLE_ADDRESS`` bits
15:11, ``TABLE_COMMAND`` bits 14:2, ``CONFIG`` bits 15:5 and bits 15:5 of both queue peaks.

======= =================== ====== =========================================================
Address Name                Access Content
======= =================== ====== =========================================================
0x00    ``ID``              R      0x7A62
0x01    ``CTRL``            R/W    control, below
0x02    ``STATUS``          R/W1C  status flags, below
0x03    ``MBIST_STATUS``    R      memory test state and result, below
0x04    ``TABLE_ADDRESS``   R/W    bits 7:0 set index, bits 10:8 table
0x05    ``TABLE_COMMAND``   R/W    write 1 to write the table, 2 to read it; bit 15 reads 1
                                   while the access is pending
0x06    ``TABLE_DATA0``     R/W    table word bits 15:0
0x07    ``TABLE_DATA1``     R/W    table word bits 31:16
0x08    ``TABLE_DATA2``     R/W    table word bits 47:32
0x09    ``TABLE_DATA3``     R/W    table word bits 63:48
0x0A    ``VECTOR_COUNT``    R      vectors taken by the accumulator, skipped ones included, wraps
0x0B    ``UNDERRUN_COUNT``  R      underruns, saturates at 0xFFFF
0x0C    ``SKIPPED_COUNT``   R      skipped cycles, saturates
0x0D    ``CONFIG``          R      bits 4:0 history queue depth
0x10    ``CH0_EDGE_COUNT``  R      channel 0 edges sent, wraps
0x11    ``CH0_COALESCED``   R      channel 0 coalesced edges, saturates
0x12    ``CH0_LATE_COUNT``  R      channel 0 late edges, saturates
0x13    ``CH0_QUEUE_PEAK``  R      highest channel 0 queue occupancy since the counts were cleared
0x14    ``CH1_EDGE_COUNT``  R      channel 1
0x15    ``CH1_COALESCED``   R      channel 1
0x16    ``CH1_LATE_COUNT``  R      channel 1
0x17    ``CH1_QUEUE_PEAK``  R      channel 1
======= =================== ====== =========================================================

``CTRL``

==== ================ ======================================================================
Bit  Name             Function
==== ================ ======================================================================
0    ``RESET_TCLK``   write 1 to reset the ``tclk`` domain; reads 1 until the reset is over
1    ``RESET_BCLK``   write 1 to reset the ``bclk`` domain; reads 1 until the reset is over
2    ``CLEAR_COUNTS`` write 1 to clear every count, peak and sticky flag; reads 0
4    ``MBIST_SELECT`` 1 hands the SRAMs to the memory test; a write of 0 is ignored while
                      ``MBIST_STATUS.BUSY`` is 1
5    ``MBIST_START``  write 1 to start the memory test; reads 0
==== ================ ======================================================================

Writing 0 to a reset bit has no effect. The bits clear themselves, so you never write them back.

``STATUS``. Bits 6:0 are sticky. Each is cleared by writing 1 to it, or by ``CLEAR_COUNTS``.

==== ==================== ================================================================
Bit  Name                 Set when
==== ==================== ================================================================
0    ``UNDERRUN``         a cycle's set was not ready when the cycle had to be dispatched
1    ``SKIPPED``          a cycle was skipped because its generator was busy
2    ``CH0_LATE``         a channel 0 edge was late
3    ``CH1_LATE``         a channel 1 edge was late
4    ``CH0_QUEUE_FULL``   the channel 0 history queue was full
5    ``CH1_QUEUE_FULL``   the channel 1 history queue was full
6    ``FIFO_OVERFLOW``    a vector was dropped because the FIFO was full
8    ``RUNNING``          live: a pattern is running (cleared by an underrun)
9    ``FIFO_EMPTY``       live: the FIFO's read side is empty
==== ==================== ================================================================

``MBIST_STATUS``

==== =========== ======================================================
Bit  Name        Content
==== =========== ======================================================
0    ``BUSY``    the memory test runs
1    ``DONE``    the last memory test has finished
8:2  ``FAIL``    one bit per SRAM in table order (bit 2 is table 0); 1 means the test failed
==== =========== ======================================================

Tables
------

The tables are loaded and read back through ``TABLE_ADDRESS``, ``TABLE_DATA0`` to ``TABLE_DATA3`` and
``TABLE_COMMAND``. For a write you set the data and the address, then write 1 to ``TABLE_COMMAND``. For a
read you set the address, write 2, and read the data registers. A word narrower than 64 bits uses the low
data registers, and a read returns 0 in the others.

===== ================== ======== ====================================
Table Content            Width    Word layout
===== ================== ======== ====================================
0     period             32       period
1     channel 0 offsets  64       E0 in bits 15:0 up to E3 in 63:48
2     channel 0 offsets  32       E4 in bits 15:0, E5 in 31:16
3     channel 0 format   16       format word
4     channel 1 offsets  64       as table 1
5     channel 1 offsets  32       as table 2
6     channel 1 format   16       as table 3
7     none               0        writes nothing, reads 0
===== ================== ======== ====================================

The tables have no reset, so you load every set that a pattern uses before you send it.

Where requests meet
-------------------

Each table is a single-port SRAM that the prefetch, an SPI table access and the memory test share.

================================================ ===================================================
Case                                             Outcome
================================================ ===================================================
Prefetch read and table access in one clock      The prefetch reads first. It never reads in two
                                                 clocks in a row, so the table access is done in the
                                                 next clock. Nothing is lost.
Table rewritten while a pattern uses the set     A vector uses the words that its prefetch read
                                                 found. The prefetch reads all seven tables in one
                                                 clock, but a set is written one table per command,
                                                 so a vector prefetched between two commands can use
                                                 new offsets with the old period. Rewrite only sets
                                                 that the running pattern does not use, or stop the
                                                 pattern first.
Table access while ``MBIST_SELECT`` is 1         The access waits, with ``TABLE_COMMAND`` bit 15 at 1,
                                                 until ``MBIST_SELECT`` has been 0 for two clocks,
                                                 then it is done.
Vectors while ``MBIST_SELECT`` is 1              The prefetch stops and vectors wait in the FIFO, so
                                                 ``vec_stall`` rises once it fills. Let the pattern
                                                 end (``FIFO_EMPTY`` and not ``RUNNING``) before you
                                                 set ``MBIST_SELECT``, because a set read in the
                                                 clock before the select rises is lost, and send no
                                                 vectors during the memory test.
Memory test and the table contents               The test overwrites every word. Load the tables
                                                 again afterwards.
Two edges of a channel in one timing clock       Coalesced, as stated above.
Two SPI writes to one register                   The later write wins. Writes take effect in frame
                                                 order.
``TABLE_COMMAND`` written while bit 15 is 1      The new command replaces the pending one.
``TABLE_COMMAND`` written with a value other     The write is ignored. Bits 1:0 read back the last
than 1 or 2                                      command that was accepted.
Data or address registers written while a        The access uses the values that the registers hold
table access waits                               in the clock in which it is done.
A flag or count event in the clock of a W1C      The event is kept: the flag stays set, and the
write or ``CLEAR_COUNTS``                        count restarts at 1.
``MBIST_START`` while ``BUSY`` is 1              Ignored.
``MBIST_START`` while ``MBIST_SELECT`` is 0      The start waits, with ``BUSY`` at 1, until
                                                 ``MBIST_SELECT`` is set. ``DONE`` and ``FAIL`` keep
                                                 the previous test's values until the test starts.
A domain reset written while a reset sequence    The second reset runs after the first ends.
runs
================================================ ===================================================

Resets
------

``rst_n`` resets the whole chip. It is asserted asynchronously and released in each clock domain through a
reset synchronizer. The SPI frame logic is held in reset while ``rst_n`` is low or ``spi_cs_n`` is high.

A reset of one clock domain alone is started from ``CTRL``. It resets only that domain and the vector FIFO,
whose pointers span both. Vectors in the FIFO and in flight are discarded, and no vector is replayed.
The reset bit reads 1 until both sides of the FIFO are released and their pointers agree, which takes
under 16 ``tclk`` clocks plus 6 ``bclk`` periods, far less than one SPI frame.

A domain reset behaves this way only while ``bclk`` runs at 34.1 MHz (a period of 29.36 ns) or faster,
a limit that the plan derives (Domain reset sequence). With a slower ``bclk`` a domain reset can offer
vectors from before the reset again, and stale words after them, so there you must reset the part with
``rst_n`` alone.

========================== ==============================================================================
Reset                      Effect
========================== ==============================================================================
``RESET_TCLK``             Resets the time base, prefetch, accumulator, generators, queues, event
                           outputs, counts, flags, the table registers, the memory test engine and its
                           status, and the FIFO. The running pattern and a running memory test stop. The
                           SPI logic, the ``CTRL`` reset bits, the receiving side of SPI writes, the
                           ``tclk`` receiver of FIFO overflows and ``MBIST_SELECT`` are not reset. The
                           write that started the reset is therefore done once, the next frame is
                           accepted, the reset sets no ``FIFO_OVERFLOW``, and the SRAMs' BIST enable does
                           not change next to an access. Clear ``MBIST_SELECT`` afterwards as usual.
``RESET_BCLK``             Resets the vector receiver and the FIFO. The ``tclk`` logic keeps running, and
                           the pattern underruns once the sets already prefetched are used.
========================== ==============================================================================

The registers that ``RESET_TCLK`` clears are still held in reset at the rising edge that begins clock 0,
so they take a write only from clock 1 on. ``MBIST_SELECT`` is not reset and takes every write. A write of
``MBIST_SELECT`` and ``MBIST_START`` during the sequence therefore starts no memory test if
``MBIST_SELECT`` holds the new value from clock 0 or earlier, and starts it if from clock 1 on. Within
the ``bclk`` limit above, the sequence ends long before the next frame can write. In use this concerns
only a ``CTRL`` write that sets ``RESET_TCLK``, ``MBIST_SELECT`` and ``MBIST_START`` together, and such a
write starts no memory test.

During either reset ``vec_stall`` is high. It rises on a ``bclk`` edge before the FIFO is cleared and
falls once the FIFO is empty on both sides. The first vector offered after ``vec_stall`` falls is
accepted.

Memory test
-----------

The memory test runs a March C- test (10 operations per word) on all seven SRAMs together at the full
``tclk`` rate through their BIST ports. To run it you set ``MBIST_SELECT``, write ``MBIST_START``, wait
until ``DONE`` is 1 (about 2,600 timing clocks) and read ``FAIL``, then clear ``MBIST_SELECT`` and load
the tables again. The SRAMs allow no access in the clock before or after their BIST enable changes, so the
test waits a few clocks after ``MBIST_SELECT`` is set before its first access (the plan gives the count),
and ``MBIST_START`` written earlier waits for that.

The elements are those of March C-, in address order up (w0), up (r0, w1), up (r1, w0), down (r0, w1),
down (r1, w0) and up (r0). The background is a row stripe. A write of 0 stores the lowest bit of the word
address in every bit of the word, a write of 1 stores its complement, and a read of 0 or 1 expects the
same. Every bit of a word is therefore written and expected as below.

======= ===== ========================== ==========================
Element Order Even word                  Odd word
======= ===== ========================== ==========================
0       up    write 0                    write 1
1       up    expect 0, write 1          expect 1, write 0
2       up    expect 1, write 0          expect 0, write 1
3       down  expect 0, write 1          expect 1, write 0
4       down  expect 1, write 0          expect 0, write 1
5       up    expect 0                   expect 1
======= ===== ========================== ==========================

Within an element each read expects the complement of the read before it. Only the first read of
elements 2 and 4 (word 0 and word 255) expects the same value as the last read of the element before.
``RESET_TCLK`` stops a running test, and each word that the current element has written then holds
what that element writes, while every other word keeps what the element before wrote.

The test catches the faults that March C- covers (stuck-at, transition and coupling faults, and address
decoder faults), and an SRAM whose read does not fire at any word. Such an SRAM holds its output at the
previous read, which the row stripe expects to differ.

Release 1.0 used solid backgrounds, in which a write of 0 or 1 stored that value in every bit. Each read
of an element then expected the value that the read before it had returned, so an SRAM whose read did
not fire at a word other than 0 and 255 passed the release 1.0 test.

Test mode
---------

With ``test_mode`` high, every flop is clocked from ``tclk`` and every asynchronous reset follows the
``rst_n`` pad. Four scan chains shift while ``scan_en`` is high, from ``vec_data[3:0]`` to
``ev0_data[1:0]`` (chains 0 and 1) and ``ev1_data[1:0]`` (chains 2 and 3). Test mode is for
production test of the chip only. Return to functional mode through ``rst_n``.
