beas-tg plan
============

beas-tg is a two-channel timing generator for one pin pair of a production tester. Vectors arrive
from the pattern sequencer on the west edge at the board clock. Each vector's timing set is read from
seven on-chip SRAMs ahead of need, a cycle-start accumulator places the vector's tester cycle on the
timing clock, and two generators per channel turn the set's offsets into edge times. A history queue per
channel holds the edges until their clock comes and hands them, two slots per beat, to the event bus on
the east edge. The chip is built flat in IHP SG13G2 with its 83-pad ring and runs its timing clock at
137.5 MHz.

What you see at the ports and registers is given in the interface. This page gives the floorplan and
clocking, the pipeline behind the ports, the resets, and the derivation of the main sizes and margins
from the kit's data.

Floorplan
---------

Data flows from west to east. The vector bus pads sit in the middle of the west side and the event bus
pads on the east side and at the east ends of the north and south sides. Every unit lies between
its inputs and its outputs.

=========================== ====================================================================
Region                      Contents
=========================== ====================================================================
West edge                   ``tg_vector_rx`` and the ``bclk`` side of ``tg_vector_fifo``. The
                            stall register is placed next to the ``vec_stall`` pad, which is next
                            to the ``bclk`` pad.
West centre                 ``tg_prefetch``, the shared period SRAM (``u_period``) and the tclk
                            side of the FIFO
Centre                      ``tg_cycle_acc``, between the two channels, because its one-cycle
                            add feeds all four generators
North half, west            channel 1 SRAM block: the 256x64 in one row and the 256x32 and
                            256x16 in the other, pins facing the centre line
South half, west            channel 0 SRAM block, mirrored
North and south, centre     each channel's two ``tg_edge_gen``, between its SRAM block and the
                            centre line
North and south, east       each channel's ``tg_history_queue`` and ``tg_event_out``, next to
                            its event pads
North and south bands       ``tg_spi`` and ``tg_regs`` (north, by the SPI pads),
                            ``tg_clock_reset`` (south, by ``rst_n``, ``test_mode`` and ``tclk``),
                            ``tg_mbist``
=========================== ====================================================================

The SRAM pins all lie on one long edge. In each block the row nearer the centre faces the generators,
and the row farther out faces a channel between the two rows. That channel holds the address and read
registers of the outer row.

Signals route on Metal1 to Metal5, and the SRAMs block Metal1 to Metal4. The power grid is a core ring
with straps on TopMetal1 and TopMetal2, plus Metal5 straps over the SRAMs to reach their Metal4 supply
pins. Core VDD and VSS enter only through their five pads each. Spare clusters of gates and flops,
about 1% of the instances, are placed on a grid that puts every flop within 150 um of one.

Clocks and modes
----------------

Three clocks enter from pads and two pairs are derived from ``tclk``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 38

   * - Clock
     - Source
     - Period
     - Clocks
   * - ``tclk``
     - pad ``tclk``
     - 7.272 ns
     - time base, tables, generators, queues, MBIST, registers
   * - ``bclk``
     - pad ``bclk``
     - 20 ns
     - vector port registers, FIFO write side
   * - ``spi_sck``
     - pad ``spi_sck``
     - 40 ns
     - SPI frame logic, only inside a frame
   * - ``ev0_beat``, ``ev1_beat``
     - one rising-edge divide-by-2 of ``tclk`` per channel
     - 14.544 ns
     - the 19 event port registers of the channel
   * - ``ev0_clk``, ``ev1_clk``
     - falling-edge flop from the same divider, on the output port
     - 14.544 ns
     - forwarded with the channel's beat, rises 1.5 ``tclk`` after the beat launch

The three pad clocks are asynchronous to one another in phase. Every crossing goes through
``tg_sync``, a Gray-coded pointer or a toggle handshake, and is bounded in the constraints by
``set_max_delay`` of 7.0 ns. On the pin card ``tclk`` and ``bclk`` share one frequency reference,
and a 20 ns period (2.75 ``tclk``) is sustained only under that condition.

In test mode ``tclk`` clocks all flops. The synchronized ``test_mode`` (``test_mode_synced``) selects
``tclk`` in three ``tg_clock_mux`` instances: ``u_bclk_mux`` for the ``bclk`` domain, ``u_spi_mux`` for
the SPI frame logic and ``u_beat_mux`` in each channel for the beat registers. Clock gates are
``tg_clock_gate`` around the kit's ``sg13g2_slgcp_1``, and their test enable holds them open in
shift.

======== ================================================================================================
Mode     What is timed
======== ================================================================================================
func     every functional path, with ``test_mode_synced``, ``scan_en`` and the MBIST select register at 0
shift    all flops on ``tclk`` from its pad at 25 MHz (40 ns) through the test clock muxes, with
         ``test_mode_synced`` and ``scan_en`` at 1, and the scan-in and scan-out pads
mbist    as func, but with the MBIST select register at 1, which times the paths through the SRAMs'
         BIST ports and the ``A_BIST_EN`` registers at the full ``tclk`` rate
======== ================================================================================================

Each mode's constraints set case analysis on ``test_mode_synced`` and on the MBIST select register,
because a constant on a pad does not propagate through a flop.

Scan chains
~~~~~~~~~~~

Each chain begins at a ``tg_scan_mux`` (a kept ``sg13g2_mux2_2``) on its ``vec_data`` scan-in pad,
selected by ``test_mode_synced``. Outside test mode the chain heads see a constant, so in func and
mbist no path runs from the ``bclk``-timed vector pads into ``tclk`` flops. Scan-out likewise passes
through a ``tg_scan_mux`` after each channel's beat register on ``ev0_data[1:0]`` and
``ev1_data[1:0]``. The stitched design has four chains of 1,191 flops with eight lockup latches
(run record Release 1.3).

Memory test select
~~~~~~~~~~~~~~~~~~

The MBIST select register hands the seven SRAMs to the memory test. Each wrapper registers the select
into ``A_BIST_EN`` one clock late, and the SRAMs allow no access in the clock before or after
``A_BIST_EN`` changes. Functional accesses (prefetch reads and table accesses) are therefore held off
the SRAMs while the select is 1 and for two clocks after it falls. Each wrapper also gates the enable
of each port with the select, which keeps a functional access off the macro at the edge where
``A_BIST_EN`` changes and lets each mode time only its own port.

Memory test
~~~~~~~~~~~

``tg_mbist`` runs March C- on all seven SRAMs through their BIST ports. From release 1.1 on it writes
a row-stripe background. The value that an element writes, and the value that its reads expect, is the
element's March value XORed with the lowest bit of the word address, in every bit of the word. The
XOR sits at the pattern register (``bist_pattern``), from which the expected value is also taken, so
writes and expected reads cannot disagree. The interface lists the values at even and odd words.

The stripe only swaps 0 and 1 in the odd words, so the test keeps March C-'s cover of stuck-at,
transition, coupling and address decoder faults. It also catches an SRAM whose read does not fire at
any word. ``A_BIST_REN`` is low in every write of the test, so the SRAM output holds the last read
across writes, and within an element every read expects the complement of the read before it. A write
that also read would leave the written value on the output. In elements 1 to 4 that is the value that
the next word's read expects, so a read that does not fire would then be caught in element 5 alone.

Release 1.0 used solid backgrounds, with every bit of every word at the element's March value. Each
read of an element expected what the read before it had returned, so an SRAM whose read did not fire
passed at every word but 0 and 255, which are read first after the expected value changes. Release
1.1 built the XOR from a spare ``sg13g2_mux2_1`` and ``sg13g2_inv_2`` in metal only. From release 1.2
it is synthesized with the rest of the logic.

The memory test runs on a clock gated from ``tclk``. Its enable register follows ``mbist_select``, a
pending start, a running test and the wait for the last compare, one clock late. The gate therefore
passes no ``tclk`` pulse from the second rising edge after all four are low, except in test mode,
where ``test_mode_synced`` holds it open. An assertion in ``tg_mbist`` checks this at every rising
edge of ``tclk`` in every bench run.

The test's first access is timed from the rise of ``A_BIST_EN``. Because the wrappers register the select
into ``A_BIST_EN`` one clock late and the SRAMs take no access next to that change, at least the first
rising edge of ``tclk`` with ``A_BIST_EN`` high must pass without an access. When one write sets
``MBIST_SELECT`` and ``MBIST_START``, the first access is taken at exactly the fourth rising edge of
``tclk`` after ``A_BIST_EN`` rises. The gate's enable register follows the select at the same edge as
``A_BIST_EN``, so the test clock's first edge is the first rising edge after the change. The test
registers the select on that edge, starts running at the second, launches its first operation at the
third, and the wrapper's falling-edge register presents it to the SRAMs at the fourth. A start that
waits for ``MBIST_SELECT`` has already opened the gate, so the test registers the select at the edge
where ``A_BIST_EN`` changes, and the first access comes at exactly the third rising edge. A gate held
open therefore moves the first access of a combined write from the fourth edge to the third. From its
first access the test makes 2,560 accesses, 10 for each of the 256 words, at consecutive rising edges
of ``tclk``. The testbench's SRAM model counts these edges at every SRAM in each memory test.

Pipeline and latency
--------------------

A vector passes the stages below. The count is the first-edge latency in ``tclk`` clocks for a vector
captured on a ``bclk`` edge with the pipeline empty and an earliest edge at offset 0. It ends at the
``tclk`` edge that launches the beat carrying the edge.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Stage
     - tclk clocks
   * - Capture in the ``bclk`` port registers of ``tg_vector_rx``
     - 0
   * - FIFO write on the next ``bclk`` edge
     - 2.75
   * - Gray write pointer through the two-flop ``tg_sync`` into ``tclk``
     - 1 to 2
   * - FIFO read into the set index register of ``tg_prefetch``
     - 1
   * - SRAM access: the wrapper's falling-edge input register, the macro, and the read register next
       to its pins
     - 2
   * - Prefetch ready buffer
     - 1
   * - Restart delay from set ready to the first cycle start
     - 7
   * - Issue in the edge's clock into the slot register of ``tg_event_out``
     - 1
   * - Slot pairing and the beat register
     - 1 or 2

The synchronizer term is 1 to 2 clocks because a ``bclk`` edge falls at one of four phases of
``tclk`` (2.75 clocks apart), so the first ``tclk`` edge after the write comes 0 to 1 clock later. A
metastable first stage can add one more clock. The beat term is 1 clock for an edge in an odd clock of
the time base and 2 clocks for an even one, because a beat carries the even clock and the odd clock
after it.

The latency is therefore 16.75 clocks at best and 18.75 clocks at worst without metastability. A late
resolution in the synchronizer gives 19.75, which is still under the 20 clocks that the interface
allows. Worked through the pipeline at every offset between ``tclk`` and ``bclk``, the worst case is
18.74 clocks, within that bound. The testbench runs the two clocks at one fixed offset, which gives four
``bclk`` phases. Its ``latency`` run restarts the pattern at each of them and measured 17.86 clocks at
the worst of the four.

Prefetch
~~~~~~~~

``tg_prefetch`` reads a vector's set from all seven tables in one clock and keeps up to three ready
sets, the head, middle and back entries. Each entry holds the 260 bits of a set (the period, both
channels' offsets and formats, and the two codes), so the buffer holds 780 bits. The accumulator takes
the head, and a take moves the other entries one place forward. A read issues while a vector waits in
the FIFO, no read issued in the clock before, and fewer than three sets are held or in flight. The
prefetch therefore delivers at most one set per 2 clocks, and an SPI table access always finds the
SRAMs free in the clock after a read.

The depth follows from the turnaround of an entry. A set taken in clock *n* frees its entry, the read
that refills it issues in clock *n* + 1, and that set is ready in clock *n* + 5. At a period of 2 clocks
the takes in clocks *n* + 2 and *n* + 4 fall inside this turnaround, so two more sets must already be
held or in flight. Three entries therefore keep one set per 2 clocks flowing in a steady burst, after a
skip and after a restart. Two entries would deliver at most two sets in 5 clocks.

Restart delay
~~~~~~~~~~~~~

The set of the first cycle becomes ready in clock *r*. The accumulator takes the cycle in that clock
and gives it the start *r* + 7. A cycle taken in clock *d* can issue an edge at *d* + 5, because an
edge that reaches the queue in its own clock is issued in that clock. Five of the 7 clocks are
therefore the least that the pipeline needs, and the other 2 are slack for sustained runs.

Consider a sustained run at a 20 ns period. The cycle starts move by exactly 2.75 clocks, which equals
the vector spacing. No backlog builds, and each vector keeps the margin that the restart gave the
first one, apart from changes in its arrival. The set of vector *k* is ready at the clock
*r*\ :sub:`k` and its cycle starts at *s*\ :sub:`k` = *r*\ :sub:`0` + 7 + 2.75\ *k*. It must be
taken no later than 5 clocks before its start. Because the FIFO write falls at a different phase of
``tclk`` for each vector, *r*\ :sub:`k` can lie up to one clock later than *r*\ :sub:`0` + 2.75\ *k*
after rounding to whole clocks. The synchronizer's resolution can delay vector *k* by one clock more
when it did not delay the first vector. Both together use the 2 clocks of slack. With a restart delay of
5, the first later vector that arrives at a worse phase than the first one underruns.

Cycles, generators and the queue
--------------------------------

The accumulator keeps a 12-bit time base, counted from the release of the ``tclk`` domain reset, and
the lead of the next cycle start over the time base in 34 bits (28 integer and 6 fraction bits).
Holding the lead instead of the start turns the dispatch window into a compare of one register against
constants. Every compare with the time base is a difference modulo 4096 clocks, and long periods are
carried by the lead, which is why 12 bits of time base are enough. Each channel receives the time base,
and with each dispatch the 18-bit cycle start (12 integer and 6 fraction bits).

Generators
~~~~~~~~~~

A generator masks the six offsets by the format and code, sorts the remaining ones stably by offset and
adds the cycle start. It captures the dispatch in the clock after the dispatch register, ranks the edges
in the next clock and loads its output buffer with the sums in the third. Sorting the 16-bit offsets
before the add gives the same order as sorting the sums and costs less. The start is added to every
offset before the rank selection, so the adders work alongside the rank decode. A generator can take a
new cycle every 4 clocks, so one generator alone can follow periods down to 4 clocks (29.1 ns). The two
generators of a channel own alternate cycles, and the pair follows periods down to 2 clocks (14.5 ns).
Below that a cycle finds its generator busy and is skipped.

As the cycle is captured, the generator also works out each edge's clock from its offset plus the
fraction of the start. In the rank clock it drops every edge that a later edge of the same cycle follows
in the same clock, and counts it as coalesced. Within one clock the sort order is the coalescing order
(fraction, then edge number), so the last edge of each clock is kept and no two edges of one cycle
leave the generator in one clock.

The ranked list moves into the output buffer once that buffer is empty, and a generator whose buffer
still holds edges of its previous cycle stays busy. The buffer drains one edge per clock. Each clock
the merger takes the head of the earlier clock from the two buffers into its output register. When both
heads share a clock, it takes both and keeps the winner by the coalescing rule (the greater fraction,
then the later cycle by tag), and the loser is counted as coalesced. Whether an edge is late is decided
as its head is taken. The buffer offers its head directly, one clock before the merger register
presents it to the queue. At most one edge enters the queue per clock.

The channel adds the coalesced counts of its two generators and its queue into a 4-bit amount, and the
register block adds that amount to the channel's ``COALESCED`` count.

Dispatch window
~~~~~~~~~~~~~~~

The accumulator takes a cycle in one clock once its set is ready, the generator of its parity is free
in both channels, and its lead is at most 16 clocks (integer part). The dispatch register hands it to
both channels in the next clock. A cycle taken in clock *d* can issue an edge at *d* + 5 (the dispatch
register, three generator stages and the merger register), so a cycle is taken only while its lead is
at least 5 clocks.

The last clock in which a cycle can be taken is the one with a lead of 5 clocks and a fraction. If its
set is not ready in that clock, the pattern underruns, whether or not the generator is free. If the set
is ready but the generator is busy, the cycle is skipped one clock later. The 16-clock limit bounds how
far ahead of the time base an edge can lie, and long periods leave the generators idle between cycles.

While the accumulator is idle its lead rests at 7 clocks. The first cycle of a restart is therefore
taken in the clock in which its set becomes ready, and starts at the time base plus 7.

History queue
~~~~~~~~~~~~~

The queue holds up to ``HQ_DEPTH`` edges, each with an 18-bit time (12 integer and 6 fraction bits),
its code and an 11-bit cycle tag. Entries sit in free slots in no particular order. Edges of one clock
are coalesced, so no two entries share a clock, and each entry has a due flag that is set at the edge
that begins its clock. No sorted insert is needed.

In every clock the held entry whose due flag is set is issued. The edge in the merger register is
handled in the same clock:

* An edge whose clock is the current clock is issued in that clock. A held entry of the same clock is
  coalesced with it and counted.
* An edge whose clock has passed is late. It is dropped and counted.
* An edge whose clock already has an entry is coalesced with that entry and counted. No entry is added.
* Any other edge is stored in the lowest free slot.

While the queue is full, an edge that is neither due nor late waits in the merger register, and the
merger takes no new head. Such an edge becomes due before its clock can pass and is issued then.

Coalescing keeps the edge with the greater fraction. On equal fractions it keeps the edge of the later
cycle, and within one cycle the higher edge number, which the generator has already settled. This is the
rule in the interface (Cycles and edge times).

Clocks are compared with the time base as signed differences modulo 4096. An edge is at most
16 + 1024 = 1040 clocks ahead of the time base when it leaves its generator, since its cycle start is at
most 16 clocks and a fraction ahead and its offset is under 1024 clocks. An edge held back by a full queue
enters, or is found late, within 1040 clocks, because every entry of a full queue is due within that
time. A signed 12-bit difference covers ±2048 clocks and tells these cases apart, whereas 11 bits
(±1024) would not.

The channel numbers its dispatches modulo 2048, and each edge carries its cycle's number as the tag.
Tags are compared as signed differences modulo 2048, and only between edges of one clock. A cycle's
edges fall 5 to 1040 clocks after the clock in which it was taken, so two cycles with edges in one clock
were taken at most 1035 clocks apart. The pair of generators takes at most two cycles in 4 clocks, which
keeps the two tags within 518 of each other, well inside the ±1024 that 11 bits tell apart. The tag
keeps the later cycle's edge even when a generator that waits for its buffer lets the other generator's
newer cycle enter first. The ``edges`` run includes that case.

Limits
~~~~~~

============== ==========================================================================================
Case           Mechanism
============== ==========================================================================================
Queue full     No edge enters. The merger register and the output buffers hold their edges, a generator
               with a finished list waits and stays busy, and later cycles can then be skipped. A
               buffered edge whose clock has passed is found late when its head is taken.
Short period   The set is ready but the generator is still busy in the last clock in which the cycle can
               be taken. The cycle is skipped one clock later, its set is consumed and the next start is
               one period later. Later cycles keep their times.
Underrun       No set is ready in the last clock in which the cycle can be taken, whether or not its
               generator is free. The accumulator stops, goes idle and flags the underrun. The cycle that
               was due is not generated.
Restart        After reset, idle or an underrun, the next set is taken in the clock in which it becomes
               ready, and its cycle starts 7 clocks later, on a whole clock.
============== ==========================================================================================

Resets
------

``rst_n`` is asserted asynchronously everywhere and released in each domain through a
``tg_reset_sync``. The two resets of one domain alone, started from ``CTRL``, are asserted in
different ways:

* ``RESET_BCLK`` asserts no reset asynchronously. ``tclk_flush`` stops FIFO reads and clears the read
  side in ``tclk``, and ``bclk_flush`` clears the vector receiver and the write side in ``bclk``, each
  synchronously in its own clock.
* ``RESET_TCLK`` runs the same flush and also resets the ``tclk`` domain. The registered
  ``tclk_domain_reset`` drives the asynchronous clear of the ``tclk`` reset synchronizer, so
  ``tclk_rst_n`` falls one reset-tree delay after the rising edge of ``tclk`` at which ``tclk_flush``
  rises, and every register on ``tclk_rst_n`` is cleared through its asynchronous reset pin. The
  release goes through the synchronizer, as for ``rst_n``. The prefetch, which takes the FIFO output,
  is cleared in the same instant as the read pointer.

=================== =========================================== ===========================================
Net                 Source                                      Resets
=================== =========================================== ===========================================
``tclk_por_n``      ``rst_n`` through ``tg_reset_sync`` on      domain reset control, the ``CTRL`` reset
                    ``tclk``                                    bits, the ``tclk`` side of the SPI write
                                                                crossing, the receiver of the FIFO
                                                                overflow toggle, the MBIST select
                                                                register, each wrapper's ``A_BIST_EN``
                                                                register, the select history in
                                                                ``tg_set_tables``
``tclk_rst_n``      ``rst_n`` or the ``RESET_TCLK`` sequence,   every other ``tclk`` register
                    through ``tg_reset_sync`` on ``tclk``
``bclk_rst_n``      ``rst_n`` through ``tg_reset_sync`` on      vector receiver, FIFO write side,
                    ``bclk_clock``                              ``bclk_flush`` synchronizer
``spi_frame_rst_n`` ``rst_n`` low or ``spi_cs_n`` high          SPI frame logic
``spi_por_n``       ``rst_n`` alone                             SPI write holding register and its toggle
=================== =========================================== ===========================================

A ``tclk`` domain reset therefore stops the memory test engine without moving ``A_BIST_EN``, and the
SRAMs stay in BIST mode until you clear the select.

In test mode each of these follows the ``rst_n`` pad through a mux after its synchronizer, and shifted
data cannot reset a flop.

Domain reset sequence
~~~~~~~~~~~~~~~~~~~~~

A write of 1 to ``RESET_TCLK`` or ``RESET_BCLK`` starts the same sequence in ``tg_clock_reset``, which
runs on ``tclk`` and is reset by ``tclk_por_n`` alone:

#. ``tclk_flush`` rises, and for ``RESET_TCLK`` the ``tclk`` domain reset is asserted with it. While
   ``tclk_flush`` is high the FIFO offers no vector to the prefetch, and its read pointer is cleared
   synchronously. The ``tclk`` copy of the write pointer is not cleared by the flush. It follows the
   write side through its synchronizer and takes the cleared pointer once the write side has cleared
   it. (``RESET_TCLK`` clears this copy with ``tclk_rst_n``, but it samples the write pointer again
   after the release.)
#. ``bclk_flush`` follows through ``tg_sync`` in ``bclk``. While it is high the vector receiver and the
   FIFO write side are cleared synchronously and the stall register holds ``vec_stall`` high.
#. After at least 8 clocks, and once ``bclk_flush`` is seen back in ``tclk``, the ``tclk`` domain reset
   is released.
#. Four clocks later ``tclk_flush`` falls. Once ``bclk_flush`` is seen low in ``tclk`` the sequence ends
   and the reset bit clears itself.

The read side must hold the cleared write pointer before ``tclk_flush`` falls. Otherwise it sees the
old pointer against its cleared read pointer and reads old words from the storage, the flushed vectors
first, until its pointer wraps at 32. This sets a lower bound on ``bclk``. Count ``tclk`` clocks from
the first edge after ``bclk_flush`` rises (clock 0), with the 8-clock wait already over, which is the
worst case:

* ``bclk_flush`` is seen back in ``tclk`` after clock 1, and the sequence takes its release step at
  clock 2.
* ``tclk_flush`` falls at clock 6, four clocks after the release.
* From clock 6 on, the read side uses what the write pointer's synchronizer sampled at clock 5. For
  ``RESET_TCLK`` that synchronizer leaves reset after clock 4 and first samples at clock 5, which gives
  the same bound.
* The write side clears its pointer one ``bclk`` period after ``bclk_flush`` rises, and the cleared
  pointer reaches the synchronizer within the 7.0 ns bound on every crossing.

With ``bclk_flush`` rising just before clock 0, one ``bclk`` period plus 7.0 ns must therefore fit in
5 ``tclk`` clocks. The period can be at most 5 x 7.272 - 7.0 = 29.36 ns, and ``bclk`` must run at
34.1 MHz or faster. The specified 20 ns leaves 9.36 ns. The sequence waits for ``bclk_flush`` to come
back but not for the cleared pointer, which leaves the write side one ``bclk`` period after
``bclk_flush`` rises, and that period is what the bound limits.

The ``CTRL`` reset bits and the receiving side of SPI writes stay on ``tclk_por_n``. If the write
crossing were reset with the domain, its receiver would lose the toggle that it had already seen and
take the ``RESET_TCLK`` write again after the release, and the reset would repeat. The receiver of the
FIFO overflow toggle stays on ``tclk_por_n`` for the same reason. The toggle lives in ``bclk`` and only
``rst_n`` resets it, so a receiver cleared with the domain could take the toggle's old value for a new
overflow after the release.

SPI frame reset
~~~~~~~~~~~~~~~

``spi_sck`` runs only inside a frame, so the frame logic has no reset synchronizer. It is held in reset
while ``rst_n`` is low or ``spi_cs_n`` is high, and leaves reset when ``spi_cs_n`` falls, which is timed
as recovery against ``spi_sck``. The host must wait at least 100 ns from the release of ``rst_n`` to the
first fall of ``spi_cs_n``. That covers the slower reset synchronizer (three ``bclk`` periods, 60 ns),
and it keeps the frame logic's release under ``spi_cs_n``, whose recovery is timed, rather than under
``rst_n``.

Sizes and margins
-----------------

The figures below are read from the kit's LEF and Liberty views. Delays are taken at the slow corner
(1.08 V, 125 C) unless the fast corner (1.32 V, -40 C for the cells and pads, -55 C for the SRAMs) is
named, with 5% OCV and the uncertainties of 0.22 ns for setup and 0.05 ns for hold.

Die and core
~~~~~~~~~~~~

Every pad (``sg13g2_IOPadIn``, ``sg13g2_IOPadOut30mA``, ``sg13g2_IOPadOut16mA`` and the four supply
pads) is 80 um wide and 180 um deep, and the corner cell ``sg13g2_Corner`` is 180 um square. The ring
has 21 pad slots a side. Outside the pads lie the 70 um bond pad and the 70 um seal-ring offset.

================================================== ============
Item                                               Size
================================================== ============
Pad row, 21 slots of 80 um                         1,680 um
Corners, 2 x 180 um                                360 um
Bond pads and seal ring, 2 x (70 + 70) um          280 um
Smallest die side                                  2,320 um
Die side                                           2,400 um
I/O fillers per side                               80 um
Core side (2,400 - 2 x 320 - 2 x 30 um)            1,700 um
================================================== ============

The die is rounded up to 2.4 mm. The 80 um left on each side is closed with the kit's I/O fillers,
because the pad ring's supplies connect by abutment. Of it, 50 um (west) or 60 um go to 10 um gaps
beside the supply pads, because some of the kit's supply pads break Cnt.b and TV2.b where they abut
another pad. A 30 um band inside the pads holds the core ring
(two 10 um loops 5 um apart, the spacing that the kit's TM2.bR asks beside wide TopMetal2 lines),
which leaves a core 1.7 mm square (2.89 mm²).

Utilization
~~~~~~~~~~~

===================================== ================== ======= ============
SRAM                                  Size (um)          Count   Area (mm²)
===================================== ================== ======= ============
``RM_IHPSG13_1P_256x64_c2_bm_bist``    784.48 x 118.78    2       0.186
``RM_IHPSG13_1P_256x32_c2_bm_bist``    416.64 x 118.78    3       0.148
``RM_IHPSG13_1P_256x16_c2_bm_bist``    236.80 x 118.78    2       0.056
Total                                                             0.391
===================================== ================== ======= ============

The average cell area is estimated from the Liberty areas. About 5,000 of the 31,000 cells are flops,
counted from the registers of the units, and each becomes ``sg13g2_sdfrbpq_1`` (63.5 um²) at scan
stitching. The other 26,000 are taken as an even mix of ``sg13g2_inv_1``, ``nand2_1``, ``nor2_1``,
``nand3_1``, ``and2_1``, ``a21oi_1``, ``o21ai_1``, ``a22oi_1``, ``buf_2``, ``buf_4``, ``xor2_1``,
``xnor2_1`` and ``mux2_1``, whose mean is 10.6 um². The average is then about 19 um² and the cells take
about 0.59 mm².

================================================== ============
Area                                               mm²
================================================== ============
Core                                               2.89
Logic regions, 0.59 mm² of cells at 52%            1.14
SRAMs with 10 um keep-outs                         0.48
Left for decap                                     1.27
================================================== ============

The starting placement density in the logic regions is 52%. Over the whole core, cells and SRAMs
fill about 34%. The ring therefore sets the die, and the rest of the core goes to decap.

Board-clock insertion
~~~~~~~~~~~~~~~~~~~~~

``vec_stall`` has both a setup and a hold bound, and the ``bclk`` insertion at the 14 west port
registers (12 ``vec_data``, ``vec_valid`` and ``vec_stall``) must lie in a window between them. All
figures are recomputed from the IO and cell Liberty files.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Path element
     - Slow (ns)
     - Fast (ns)
   * - ``sg13g2_IOPadIn``, ``pad`` rising to ``p2c``, 24 fF
     - 0.13
     - 0.05
   * - Stall register, ``sg13g2_sdfrbp_1`` ``CLK`` to ``Q_N``, 42 fF, 0.15 ns clock transition
     - 0.49 rise
     - 0.23 fall
   * - ``sg13g2_IOPadOut30mA`` into 10 pF
     - 4.11 rise
     - 1.46 fall

The register is a scan flop with a reset, and its inverted output gives the reset value of 1. A
set-reset flop (``sg13g2_sdfbbp_1``, 0.72 ns) would lower the setup bound to 1.50 ns.

Setup at slow leaves 20 - 13.0 - 0.22 = 6.78 ns for the path, derated by 1.05. The insertion
can be at most 6.78 / 1.05 - 0.13 - 0.49 - 4.11 = 1.73 ns.

Hold at fast needs the path, derated by 0.95, to last 2.0 + 0.05 ns. The insertion must be at least
2.05 / 0.95 - 0.05 - 0.23 - 1.46 = 0.42 ns. Clock buffers of the kit (``sg13g2_buf_8`` at 0.1 pF)
are 1.9 times slower at slow than at fast, which makes this about 0.8 ns at slow.

The target window is 1.1 to 1.7 ns at slow, balanced across the 14 port registers, which span about
1.2 mm of the west edge. The lower edge keeps about 0.3 ns of margin over the hold bound for wire and
tree variation. The upper edge keeps only 0.03 ns, and sign-off timing of ``vec_stall`` decides it.
The window lies well inside the 3.5 ns limit from the pad. With that insertion the
vector capture keeps a wide hold margin.

The clock tree stage puts ``sg13g2_buf_2`` delay cells after the ``bclk`` mux until its estimate
reaches 1.90 ns at sign-off's capacitance scale. Extraction reads the tree a little earlier than
that estimate, so the trim stage after the ECO measures the extracted tree at the port registers
and adds one more delay cell for each 0.1 ns that the earliest register lies under 1.13 ns.

Event bus
~~~~~~~~~

A beat is launched at a rising ``tclk`` edge by ``ev*_beat``, and ``ev*_clk`` rises 1.5 ``tclk`` =
10.908 ns later. The next beat is launched 14.544 ns after the first.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Margin
     - Setup (ns)
     - Hold (ns)
   * - Against 6.5 ns setup and 1.0 ns hold, before skew
     - 4.41
     - 2.64
   * - Less uncertainty
     - 4.19
     - 2.59
   * - Less the ``sg13g2_IOPadOut16mA`` rise and fall mismatch at 5 pF with 5% OCV
     - 3.85
     - 2.15

The pad mismatch is recomputed from the IO Liberty (3.40 ns rise and 3.25 ns fall at slow, 1.44 ns
and 1.13 ns at fast). What remains is the budget for skew between the beat registers and the
``ev*_clk`` flop inside the core.

SRAM read and hold
~~~~~~~~~~~~~~~~~~

The figures come from the SRAM Liberty files, at 0.1 ns clock transition and 8 fF load for the
clock-to-output time.

================================================ ============ ============ ============
Figure                                           256x64       256x32       256x16
================================================ ============ ============ ============
``A_CLK`` to ``A_DOUT``, slow                    5.21 ns      5.19 ns      5.05 ns
Hold on ``A_DIN`` and ``A_BM``, slow             1.05 ns      0.91 ns      0.74 ns
Hold on ``A_ADDR``, slow                         0.85 ns      0.85 ns      0.85 ns
Hold on ``A_DIN`` and ``A_BM``, fast             0.41 ns      0.36 ns      0.30 ns
Hold on ``A_ADDR``, fast                         0.34 ns      0.34 ns      0.34 ns
================================================ ============ ============ ============

The hold figures are those at the smallest transitions. They grow with the clock transition at the
macro, up to 1.22 ns on data and 1.38 ns on address at slow for a 0.6 ns clock transition.

The read data is registered next to the pins. At slow the read leaves 7.272 - 0.22 - 5.21 x 1.05 =
1.58 ns for the wire, the read register's setup (0.34 ns for ``sg13g2_sdfrbpq_1``) and the clock skew.

The inputs are launched from falling-edge registers in each wrapper, and they change half a period
(3.64 ns) after the edge at which the macro sampled their previous value. That covers every hold figure
above with more than 2 ns to spare before clock skew, and no delay cells are needed. ``A_BM`` and
``A_BIST_BM`` are tied high because whole words are always written.

The write data comes instead from the falling-edge ``TABLE_DATA`` registers in ``tg_regs``, which drive
the data pins of all seven SRAMs across the west half. A table write waits out any clock in which a
``TABLE_DATA`` register loads, so the data at an SRAM's capture edge left its register at least 1.5
clocks earlier. The constraints give these paths a two-clock multicycle, and an assertion in
``tg_set_tables`` checks the rule in every testbench run.

A table read goes the other way. The word of the selected table is registered in ``tg_set_tables`` a
clock before ``table_done``, and the ``TABLE_DATA`` registers load from that holding register on the
falling edge of the done clock. The half clock then covers only the wire from the holding register,
which the placer can put near ``tg_regs``. Without it the read path ran from the seven read registers
through the table select into the falling-edge registers in half a clock, and the routed design of run
10 missed setup by 1.37 ns at slow on it. A table access takes three clocks from its launch to
``table_done``.

Power grid
~~~~~~~~~~

The static IR drop must stay within 2% of the supply on each rail at 1.25 times the peak power. Since
the static drop scales with the current, the limit at the measured peak power is 1.6%. The peak power
is that of the bench's sustained workload run.

The current density stays under 70% of the technology LEF's DC limits at 125 C, judged on the same run.
The LEF gives one average limit per layer and no temperature, and its values are taken as the 125 C
limits.

=================================== ============ ===========
Layer                               LEF limit    70%
=================================== ============ ===========
Metal1                              1            0.7
Metal2 to Metal5                    2            1.4
TopMetal1                           15           10.5
TopMetal2                           16           11.2
Via1 to Via4                        0.4          0.28
TopVia1                             1.4          0.98
TopVia2                             10           7
=================================== ============ ===========

The LEF marks the routing-layer values as mA per um of width and states no unit for the cut layers.
The standard-cell rail on Metal1 is 0.44 um wide and may carry 0.31 mA.

Cell estimate and queue depth
-----------------------------

The planned counts are per unit, and the prefetch's was planned for two ready entries. The
synthesized count is that of the whole design at the chosen depth, as sign-off counts it (buffers
and ties aside), before the spares are added.

================================ ================================ ==============
Unit                             Module                           Cells
================================ ================================ ==============
Vector receiver                  ``tg_vector_rx``                 300
Vector FIFO                      ``tg_vector_fifo``               500
Prefetch                         ``tg_prefetch``                  1,800
Set tables                       ``tg_set_tables``                1,500
Cycle accumulator                ``tg_cycle_acc``                 700
Edge generators, 4               ``tg_edge_gen``                  15,200
History queues, 2, at 16 entries ``tg_history_queue``             5,600
Event outputs, 2                 ``tg_event_out``                 1,000
SPI and registers                ``tg_spi``, ``tg_regs``          2,200
MBIST                            ``tg_mbist``                     1,500
Clock, reset and test            ``tg_clock_reset``               300
Pads and hierarchy               ``beas_tg``, ``tg_core``,        200
                                 ``tg_channel``
Spares                           added in layout                  300
Total, planned                                                    31,100
Synthesized, ``HQ_DEPTH`` 12     all units                        33,051
================================ ================================ ==============

``HQ_DEPTH`` sets the size of both history queues. It was planned at 16 and may lie from 8 to 24. After
the first synthesis you set it to the value in that range whose cell count comes nearest 31,000,
provided that the queue never fills in the sustained workload run and the long-offset runs. If no value
comes near, the planned size is corrected here, and no logic is added or removed to reach it.

The rule was first applied with the whole design synthesized at depths 16, 20, 21 and 22, which gave
28,715 to 31,262 cells and a depth of 21 (run record Queue pipeline and depth). The same-clock
drop in the generators and the merger's take of both heads added about 4,400 cells, so the depth was
chosen again (run record Review fixes and depth 12).

======== ============
Depth    Cells
======== ============
11       30,801
12       31,002
13       31,760
14       32,081
======== ============

Depth 12 comes nearest 31,000, and ``HQ_DEPTH`` is 12. The queue peaks at 8 entries in the long-offset
run and at 3 in the workload run, so it never fills. With the scan-in muxes and the table write guard
added, the design synthesized to 31,109 cells (run record Constraint fixes), and releases 1.0 and 1.1
to 31,676. The prefetch's third ready entry brings release 1.2 to the 33,051 cells in the table
above, and the layout adds 462 spare cells in release 1.3 (run record Release 1.3).

Spare cells and metal-only ECOs
-------------------------------

The layout holds spare clusters for changes after tapeout. Each cluster contains an ``sg13g2_nand2_2``,
``sg13g2_nor2_2``, ``sg13g2_inv_2``, ``sg13g2_buf_4``, ``sg13g2_mux2_1`` and a scan flop
``sg13g2_sdfrbp_1``, placed around its own ``sg13g2_tielo`` (``spare_N_tie``). Every input, the flop's
clock and reset included, is tied low through the net ``spare_N_low``. The clusters stand on a 9 by 9
grid over the core, with the points on the SRAMs dropped and a cluster added beside any flop that the
grid leaves more than 140 um away. The spare cell map (Spare cells) gives each cluster's position and
ties, and ``make spare-map`` writes it again from the final database.

=========================================================== ============ =============
Figure                                                      Run 22       Target
=========================================================== ============ =============
Share of instances (standard cells without fill and decap)  1.08%        about 1%
Spare gates and flops                                       462
Clusters                                                    77
Farthest flop from a cluster                                139.1 um     150 um
=========================================================== ============ =============

The figures are those of the spare check in run 22 (run record Release 1.3).

A metal-only ECO keeps every cell where it is. Activ, GatPoly, the implants and Cont stay as they are,
and only Metal1 to Metal5 and Via1 to Via4 are drawn again. TopMetal1, TopMetal2 and the Metal5 straps
over the SRAMs belong to the power grid and are left alone. New wires route on Metal1 to Metal5, as in
the flow. Over an SRAM, Metal1 to Metal4 are blocked and Metal5 is shared with the grid's straps, so a
net that has to cross an SRAM block should take a cluster on its own side.

You make the change in a session on ``6_final.odb``:

#. Choose the nearest cluster from the spare cell map, and its cells for the new logic.
#. Clear ``dont_touch`` on each spare gate that you use and on its ``spare_N_low`` net, because OpenROAD
   refuses to disconnect a pin of either (ODB-0370 and ODB-0372).
#. Open the tie of each input that you use by disconnecting the pin from ``spare_N_low``, and connect it
   to its new net. Inputs that you do not use stay on the tie.
#. Connect the outputs to their loads, and take those loads off their old drivers.
#. Remove the wires of every net whose pins changed (``odb::dbWire_destroy``), and route them again
   between ``global_route -start_incremental`` and ``global_route -end_incremental``, followed by
   ``detailed_route``. Do not run detailed placement, because it would move cells.
#. Write the GDS with the same seal ring and fill steps, then run the full sign-off and the spare check
   with every spare cell that the ECO uses named in ``BEAS_SPARES_IN_USE``.

A spare flop joins a leaf net of its clock tree near the cluster, and its reset pin the reset net of
its domain. It stays out of the scan chains, so keep ``SCE`` and ``SCD`` on the tie, and check the
skew of the leaf buffer that takes the extra sink.

The spare check and the spare cell map count a spare cell only while every input is on its tie and no
output drives a load. A cell that the ECO has taken into use is listed apart with the net of each pin,
and the spare check fails on one that ``BEAS_SPARES_IN_USE`` does not name.

The Activ fill keeps out the outline of every instance in the top cell, and the routed vias are
instances there too. A new via outside the cell outlines, for example beside an SRAM, therefore removes
the Activ fill squares next to it, which breaks the metal-only rule. ``make check-base-xor`` with
``BASE_GDS`` and ``ECO_GDS`` compares every layer below Metal1 of the two layouts flat, the fill and the
markers included, and fails on any difference, so it shows whether the ECO is metal-only.
