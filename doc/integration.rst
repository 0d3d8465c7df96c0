beas-tg integration
===================

beas-tg is a two-channel timing generator for one pin pair of a production tester. Sixteen parts sit on
each pin card, between the pattern sequencer and the pin electronics that hold the delay verniers. The
part takes one vector per board clock on its west side and sends each channel's edges, with their
1/64-clock fractions, on an event bus with its own forwarded clock. A host loads the timing tables and
reads status over SPI. The board pinout carries over from the previous part.

Pad positions are in the pinout, and the registers and the behaviour at the ports are in the
interface. Every figure that a run measured stands in the table under Measured figures, with its run.

Supplies
--------

The part has two supplies, each with its own ground. All five pads of every net must be connected,
because the core ring is fed only through its pads and the IR drop below assumes all five.

======= ========= ========================== ==========================================
Net     Nominal   Pads (side and slot)       Feeds
======= ========= ========================== ==========================================
VDD     1.2 V     west 1 and 20, north 7,    core logic, SRAMs and the core side of the
                  east 12, south 2           pad cells
VSS     0 V       west 3, north 1 and 9,     core ground
                  east 10, south 8
IOVDD   3.3 V     west 19, north 2, east 9   pad drivers and receivers
                  and 13, south 7
IOVSS   0 V       west 2, north 8, east 11,  pad ground
                  south 1 and 9
======= ========= ========================== ==========================================

Sign-off timing covers VDD from 1.08 V to 1.32 V and IOVDD from 3.0 V to 3.6 V, the kit's slow and
fast corners (Sign-off corners below). The signal pads swing between IOVSS and IOVDD. The I/O supplies
and the core supplies of the pad cells run around the ring by abutment, so every pad cell sees every
supply.

Power-up and reset
------------------

The design documents set no order between VDD and IOVDD. Hold ``rst_n`` low while the supplies come
up, keep ``test_mode`` and ``scan_en`` low, and keep ``spi_cs_n`` high. The kit's input pad is a plain
input with no pull resistor, so the pin card must drive ``test_mode`` and ``scan_en`` low in normal use.

``rst_n`` is asserted asynchronously in every domain and released through a two-flop reset synchronizer
in each clock, so ``tclk`` and ``bclk`` must run before you release it. Each domain then leaves reset on
its own clock, with no order between the domains.

=================== ========================================== =============================================
Domain              Release after ``rst_n`` rises              What you see
=================== ========================================== =============================================
``tclk``            second rising edge of ``tclk``             Both event buses are 0 but for the parity
                                                               bit, which is 1, and ``ev*_clk`` stays low
                                                               during reset. The first beat is launched in
                                                               timing clock 3 and carries clocks 0 and 1.
``bclk``            second rising edge of ``bclk``             ``vec_stall`` is high during reset and falls
                                                               on the first ``bclk`` edge after release.
SPI frame logic     fall of ``spi_cs_n``                       Held in reset while ``rst_n`` is low or
                                                               ``spi_cs_n`` is high.
=================== ========================================== =============================================

The host must wait at least 100 ns from the release of ``rst_n`` to the first fall of ``spi_cs_n``. The
first frame after that can be a write. The tables have no reset, so after power-up you load every set
that a pattern uses before the sequencer sends it (Loading the tables below). A typical bring-up is:

#. Read ``ID`` (address 0x00), which returns 0x7A62.
#. Run the memory test if the test plan calls for it.
#. Load the tables and read back a sample of them.
#. Start the pattern once ``vec_stall`` is low.

Each clock domain can also be reset alone by writing ``RESET_TCLK`` or ``RESET_BCLK`` in ``CTRL``. The
bits clear themselves once the reset is over. The effect of each, and the lowest ``bclk`` frequency at
which a domain reset may be used, are given in the interface (Resets). With a slower ``bclk``, reset the
part with ``rst_n``.

Clocks
------

``tclk``, ``bclk`` and ``spi_sck`` are asynchronous to one another in phase, and every crossing between
them is synchronized inside the part. The sustained 20 ns tester period needs ``tclk`` and ``bclk`` to
come from one frequency reference, with any phase between them. If ``tclk`` runs slow against ``bclk``,
``vec_stall`` throttles the sequencer, and if it runs fast, the pattern underruns.

================= ============== ===================== ==========================================
Clock             Pad            Frequency             Source
================= ============== ===================== ==========================================
``tclk``          south 6        137.5 MHz (7.272 ns)  pin card timing reference, 25 MHz in scan
                                                       shift
``bclk``          west 17        50 MHz (20 ns)        vector bus clock, from the same reference
                                                       as ``tclk``
``spi_sck``       north 3        25 MHz at most        SPI host, running only inside a frame
``ev0_clk``       south 20, out  68.75 MHz             ``tclk`` divided by 2, forwarded with
                                                       channel 0's event bus
``ev1_clk``       north 20, out  68.75 MHz             ``tclk`` divided by 2, forwarded with
                                                       channel 1's event bus
================= ============== ===================== ==========================================

Every clock is timed with 0.22 ns of setup and 0.05 ns of hold uncertainty, which must cover its jitter
at the pad. The constraints take ``tclk`` at a 50% duty cycle. Note that its falling edge clocks the
SRAM input registers, the table data registers and the forwarded-clock flops, so the duty cycle of
``tclk`` enters their timing directly.

``rst_n``, ``test_mode`` and ``spi_cs_n`` keep no phase to any clock. Each is synchronized inside the
part or drives an asynchronous reset.

Pin timing and loads
--------------------

Every budget below is stated at the part's pads against the named clock's rising edge at its own pad,
as the specification states it. Package, bond wire and board trace delays are yours to fit inside it.

===================================== ============ ========================== ===================== ======
Pins                                  Clock        Input delay (min, max)     Output delay          Load
                                                                              (min, max)
===================================== ============ ========================== ===================== ======
``vec_data[11:0]``, ``vec_valid``     ``bclk``     2.0 ns, 13.0 ns
``vec_stall``                         ``bclk``                                -2.0 ns, 13.0 ns      10 pF
``ev0_data[18:0]``                    ``ev0_clk``                             -1.0 ns, 6.5 ns       5 pF
``ev1_data[18:0]``                    ``ev1_clk``                             -1.0 ns, 6.5 ns       5 pF
``ev0_clk``, ``ev1_clk``                                                                            5 pF
``spi_mosi``                          ``spi_sck``  0.0 ns, 16.0 ns
``spi_miso``                          ``spi_sck``                             0.0 ns, 16.0 ns       5 pF
===================================== ============ ========================== ===================== ======

``vec_stall`` is driven by the kit's 30 mA output pad, and every other output by the 16 mA pad. The
reasons, and the pads' Liberty capacitance limits, are in the pinout (Output pads).

Vector bus
~~~~~~~~~~

The bus is system-synchronous on ``bclk``. The sequencer launches ``vec_data`` and ``vec_valid`` on a
rising edge of ``bclk``, and the part captures them on the next one. At the pins they must change no
earlier than 2.0 ns and settle no later than 13.0 ns after each rising edge of ``bclk``. The part
changes ``vec_stall`` between 2.0 ns and 7.0 ns after a rising edge of ``bclk`` at the pin, into 10 pF,
so the sequencer sees at least 13.0 ns of setup and 2.0 ns of hold. The sequencer must offer no new
vector on the edge at which it first samples ``vec_stall`` high, nor while it stays high. The vector
format, the stall rule and the code bits are in the interface (Vector bus).

The stall path is the tightest interface of the part. Its margin rests on the ``bclk`` insertion delay
inside the part, which is held in a window at the slow corner, and its slack is listed under Measured
figures.

Event bus and forwarded clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel sends one beat of 19 bits every two timing clocks (14.544 ns) with its own forwarded
clock. Capture every beat in the pin electronics on the rising edge of that channel's ``ev*_clk``. The
beat is launched on a rising edge of ``tclk``, and ``ev*_clk`` rises 1.5 timing clocks (10.9 ns) later,
in the middle of the beat. At the pins every data bit is valid at least 6.5 ns before each rising edge
of its ``ev*_clk`` and holds at least 1.0 ns after it, into 5 pF.

Use each channel's clock only for its own bus. Each forwarded clock pad stands in the middle of its 20
pads (pinout, Pad order), and skew between a data trace and its clock trace on the board comes out of
the budget above. Slot 0 (bits 8:0) carries the even timing clock of the beat and slot 1 (bits 17:9)
the odd one, and bit 18 is odd parity over the beat. The slot format is in the interface (Event bus).

SPI
~~~

SPI is mode 0, most significant bit first, with 32 rising edges of ``spi_sck`` per frame. The part
samples ``spi_mosi`` on the rising edge. ``spi_miso`` changes after a rising edge and is sampled by the
host on the next rising edge. It is valid at least 16.0 ns before that edge, which at 25 MHz is within
24 ns of the edge that launched it. ``spi_sck`` must be low when ``spi_cs_n`` falls and when it rises.
The frame format and its least delays are in the interface (SPI).

The constraints reference the 16.0 ns input delay of ``spi_mosi`` to the rising edge of ``spi_sck``. A
mode 0 host changes ``spi_mosi`` after the falling edge, 20 ns later at 25 MHz, so its margin is the
setup slack less 20 ns. Both are listed under Measured figures.

Loading the tables
------------------

A timing set occupies one word in each of seven tables, and each table is one SRAM. The tables, their
widths and the word layouts are in the interface (Tables).

To write one word:

#. Write the word into ``TABLE_DATA0`` (bits 15:0) up to ``TABLE_DATA3`` (bits 63:48). A word narrower
   than 64 bits needs only the low registers.
#. Write ``TABLE_ADDRESS`` with the set index in bits 7:0 and the table in bits 10:8.
#. Write 1 to ``TABLE_COMMAND``.

To read one word back, write ``TABLE_ADDRESS``, write 2 to ``TABLE_COMMAND`` and read the data
registers. An access is done a few timing clocks after the frame that commands it, long before the
next frame reads anything, so you need not poll ``TABLE_COMMAND`` bit 15 unless ``MBIST_SELECT`` is
set. The data registers keep their values, so you can leave out a write whose value has not changed. A
full set takes at most 30 frames, and all 256 sets about 10 ms at 25 MHz.

Load only sets that the running pattern does not use, or stop the pattern first. A vector uses the words
that its prefetch found, and a set is written one table per command.

Note that the SPI read-back of the ``TABLE_DATA`` registers now comes from a rising-edge copy of those
registers, which takes the same writes and table reads half a timing clock later. Nothing changes at the
pins.

Memory test
-----------

The memory test runs March C- (10 operations per word) on all seven SRAMs together, through their BIST
ports at the full ``tclk`` rate. It overwrites every word of the tables. To run it:

#. Let the pattern end (``STATUS`` shows ``FIFO_EMPTY`` at 1 and ``RUNNING`` at 0) and send no vectors
   during the test.
#. Write 0x0030 to ``CTRL``, which sets ``MBIST_SELECT`` and ``MBIST_START`` together.
#. Read ``MBIST_STATUS`` until ``DONE`` (bit 1) is 1. The test takes about 2,600 timing clocks.
#. Read ``MBIST_STATUS`` bits 8:2. A part that passes reads 0x0002.
#. Write 0 to ``CTRL`` to hand the SRAMs back, then load the tables again.

A write of 0 to ``MBIST_SELECT`` is ignored while ``BUSY`` is 1. ``RESET_TCLK`` stops a running test
and leaves ``MBIST_SELECT`` set.

=========================== ======= ================================= ==================
``MBIST_STATUS`` bit        Table   Content                           SRAM
=========================== ======= ================================= ==================
2                           0       period                            256x32
3                           1       channel 0 offsets E0 to E3        256x64
4                           2       channel 0 offsets E4 and E5       256x32
5                           3       channel 0 format                  256x16
6                           4       channel 1 offsets E0 to E3        256x64
7                           5       channel 1 offsets E4 and E5       256x32
8                           6       channel 1 format                  256x16
=========================== ======= ================================= ==================

A bit at 1 means that SRAM failed.

From release 1.1 on, the test writes and expects a row stripe: each word's data is all ones or all
zeros as the solid background of the March element, XORed with the lowest bit of the word address, so
each read expects the complement of the read before it. A part whose SRAM read does not fire at some
word (its output keeps the previous word's value) then reports that SRAM's bit. Release 1.0 parts
write solid backgrounds and report such a fault only at words 0 and 255. The steps and the register
map are the same in both releases.

Scan test
---------

In test mode every flop is clocked from the ``tclk`` pad and every asynchronous reset follows the
``rst_n`` pad. Four chains shift at 25 MHz (40 ns) while ``scan_en`` is high. No pad is added for scan.

======= ================= ================= =============================
Chain   Scan-in pad       Scan-out pad      Scan-out pad position
======= ================= ================= =============================
0       ``vec_data[0]``   ``ev0_data[0]``   south 10
1       ``vec_data[1]``   ``ev0_data[1]``   south 11
2       ``vec_data[2]``   ``ev1_data[0]``   north 10
3       ``vec_data[3]``   ``ev1_data[1]``   north 11
======= ================= ================= =============================

The scan-in pads are west 4 to 7. The lengths of the chains, their lockup latches and the number of
shift cycles from scan-in to scan-out are listed under Measured figures. The ``test_mode`` synchronizer
and the domain reset control stay out of the chains.

To shift the chains:

#. With ``rst_n`` low and ``scan_en`` low, raise ``test_mode`` and run ``tclk`` at 25 MHz.
#. After at least two rising edges of ``tclk``, which the ``test_mode`` synchronizer needs, release
   ``rst_n``. The scan shift simulation waits four.
#. Two rising edges later, raise ``scan_en``.
#. Apply each scan-in bit at most 10 ns after a rising edge of ``tclk``, and strobe the scan-out pads
   from 30 ns after the same edge up to the next rising edge. These are the 10 ns input and output
   delays of the shift constraints.

While the chains shift, hold ``vec_valid``, ``vec_data[11:4]`` and ``spi_mosi`` at 0, ``rst_n`` at 1,
and ``test_mode`` and ``scan_en`` at 1. The scan shift simulation also holds ``bclk`` and ``spi_sck`` at
0 and ``spi_cs_n`` at 1. Ignore ``vec_stall``, ``spi_miso``, both forwarded clocks and every event bus
bit other than the four scan-out pads, because their flops toggle during shift.

A low ``rst_n`` in test mode resets every flop at once. To return to functional mode, lower ``scan_en``
and ``test_mode``, then pulse ``rst_n`` low, which also clears the ``test_mode`` synchronizer, and bring
the part up as after power-up.

Sign-off corners
----------------

Timing is signed off flat with the pads, in three modes (functional, scan shift and memory test), at the
corners below, with 5% on-chip variation on cells and nets. Setup must close at the slow corner and
hold at the fast corner, and both are checked at all three. Power and clock slew are taken at the
typical corner.

========================= ========== ======== ========= ======== ================
Corner                    VDD        IOVDD    Cells     SRAMs    Wires
========================= ========== ======== ========= ======== ================
``slow_1p08V_125C``       1.08 V     3.0 V    125 C     125 C    1.12 x nominal
``typ_1p20V_25C``         1.20 V     3.3 V    25 C      25 C     nominal
``fast_1p32V_m40C``       1.32 V     3.6 V    -40 C     -55 C    0.88 x nominal
========================= ========== ======== ========= ======== ================

The kit has one nominal extraction rule set, and the slow and fast wires are its capacitance scaled as
shown. The SRAMs' fast view is characterised at -55 C.

The hand-off views hold two Liberty models of the part at each corner, an early one
(``beas_tg_slow_early.lib``, for example) and a late one (``beas_tg_slow_late.lib``). Read the early
model as the minimum library of its corner and the late model as the maximum library (in OpenSTA,
``read_liberty -min`` and ``read_liberty -max``), so that hold is timed with the earliest output delays
and setup with the latest. Both models hold the same setup and hold checks at the inputs. Their
delays are nominal, so your own derates apply to them once.

Measured figures
----------------

The figures below come from run 20, the release 1.2 sign-off (commit beeab8d), recorded in the run
record Release 1.2. Release 1.3 (run 22) moved pads by up to 30 um and changed some of them: setup
+0.066 ns at slow on ``vec_stall``, ``vec_data`` setup +6.62 ns and hold +0.72 ns at slow,
``ev*_data`` setup +2.40 ns and hold +2.46 ns at slow, ``bclk`` insertion 1.190 to 1.205 ns (1.381 ns
from the pad), hold +0.061 ns at worst, power 104.65 mW and IR drop 1.395% (VDD) and 1.360% (VSS)
(run record Release 1.3). Release 1.4 (run 23) moved the core ring's inner loop 3 um towards the
core and gave the same port figures, with setup +0.065 ns at slow on ``vec_stall``, ``spi_mosi``
hold +0.075 ns at fast and IR drop 1.420% (VDD) and 1.359% (VSS) (run record Release 1.4). Port slack is the worst over both channels in the functional mode, at the named
corner, read by ``make port-slack`` from sign-off's timing tables.

================================================ ============================================== ================ =====
Figure                                           Value                                          Measured by      Run
================================================ ============================================== ================ =====
``vec_data``, ``vec_valid`` setup slack, slow    +6.76 ns                                       sign-off timing  20
``vec_data``, ``vec_valid`` hold slack, slow     +0.69 ns (+1.43 ns at fast)                    sign-off timing  20
``vec_stall`` setup slack, slow                  +0.048 ns                                      sign-off timing  20
``vec_stall`` hold slack, fast                   +0.21 ns                                       sign-off timing  20
``ev*_data`` setup slack, slow                   +2.45 ns                                       sign-off timing  20
``ev*_data`` hold slack, slow                    +2.22 ns (+2.24 ns at fast)                    sign-off timing  20
``spi_mosi`` setup slack, slow                   +21.87 ns                                      sign-off timing  20
``spi_mosi`` setup, launched on the falling edge +1.87 ns (the slack above less 20 ns)              derived          20
``spi_miso`` setup slack, slow                   +17.71 ns                                      sign-off timing  20
``spi_miso`` hold slack, fast                    +1.88 ns                                       sign-off timing  20
``bclk`` insertion at the west port registers    1.195 to 1.221 ns at slow, inside the 1.1 to   own check        20
                                                 1.7 ns window, 1.408 ns from the pad
Internal setup WNS, functional and memory test   +0.069 ns slow (an SRAM read path),            sign-off timing  20
                                                 +1.482 ns typical, +2.185 ns fast
Internal setup WNS, scan shift at 25 MHz         +2.086 ns slow, +4.835 ns fast                 sign-off timing  20
Hold WNS, every mode                             +0.050 ns fast (reset removal at an event bus  sign-off timing  20
                                                 beat register), +0.056 ns fast (shift)
Vector rate, sustained workload                  50.005 vectors per us                          testbench        20
First-edge latency, worst ``bclk`` phase         17.86 timing clocks over the testbench's four  testbench        20
                                                 ``bclk`` phases at its one clock offset, 18.74
                                                 over all offsets by analysis of the pipeline
Power on the workload, typical corner            104.73 mW                                      sign-off power   20
Power by group                                   pads 39.82 mW, sequential 27.92 mW, clock      sign-off power   20
                                                 tree 19.23 mW, SRAMs 10.84 mW, combinational
                                                 6.92 mW, of which leakage 0.12 mW
Static IR drop, VDD                              1.507% (18.1 mV), limit 1.6%                   sign-off IR      20
Static IR drop, VSS                              1.359% (16.3 mV), limit 1.6%                   sign-off IR      20
Supply current density at 125 C                  32.6% of the LEF DC limit at worst, none over  own check        20
                                                 the 70% limit
Chain 0 (``vec_data[0]`` to ``ev0_data[0]``)     1,191 flops, 1 lockup latch                    scan stitching,  20
                                                                                                shift simulation
Chain 1 (``vec_data[1]`` to ``ev0_data[1]``)     1,191 flops, 2 lockup latches                  scan stitching,  20
                                                                                                shift simulation
Chain 2 (``vec_data[2]`` to ``ev1_data[0]``)     1,191 flops, 3 lockup latches                  scan stitching,  20
                                                                                                shift simulation
Chain 3 (``vec_data[3]`` to ``ev1_data[1]``)     1,191 flops, 2 lockup latches                  scan stitching,  20
                                                                                                shift simulation
Memory test                                      passes, names each faulty SRAM in FAIL, and    testbench        20
                                                 reports a read that does not fire
================================================ ============================================== ================ =====

The power is taken at the typical corner from the activity of the testbench's sustained workload run,
which is the specification's peak load (both channels at 20 ns, alternating return-format drive and
window-strobe compare vectors, the timing set switching on every vector). The activity comes from a run
without cell delays, so glitch power is left out. The IR drop is static, with the supplies ideal at the
pad pins, and leaves out the pads' own current. Its limit of 1.6% at the measured power is the
specification's 2% at 1.25 times the peak power. The current density is judged on the same run's
currents against 70% of the technology LEF's DC limits, which the LEF gives without a temperature and
which are taken as the 125 C limits.

What is open
------------

Release 1.2 (run 20) is signed off with nothing open. ``vec_stall`` keeps only 0.048 ns of setup at
the slow corner, which the plan's window for the ``bclk`` insertion allows, so a board driver on ``bclk`` that
is slower than the specification's leaves no room there.

These are not covered by any check or analysis of the project:

* The order and ramp of VDD and IOVDD at power-up, and the current drawn while they come up.
* Dynamic IR drop, the drop on IOVDD and IOVSS, and the pads' own current in the static drop.
* Power at the slow and fast corners, and glitch power.
* Package, bond wire and board effects. Every budget is at the die's pads, and no signal integrity or
  IBIS analysis has been done.
* Duty-cycle error and jitter on ``tclk`` beyond the 0.22 ns setup uncertainty.
* The capture cycle of scan test. Shift is timed and simulated, but capture with ``scan_en`` low in test
  mode is neither timed nor simulated, and no test patterns or fault coverage exist.
* ESD and latch-up, which rest on the kit's pad cells alone.
