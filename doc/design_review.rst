beas-tg design review
=====================

The plan of beas-tg was reviewed against the requirements before any design work. Each finding was
shown with a concrete case, and the plan was fixed as stated in the tables. After the fixes, a second
review of the plan worked three more cases through it, recorded as S1 to S3.

A covering test is one of three kinds: a bench run, named by the plusarg that selects it, a sign-off
check, or one of the project's own scripts.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - critical
     - With the event port registers on ``tclk`` and ``ev*_clk`` from a falling edge, one launch of
       every beat comes 3.64 ns before an ``ev*_clk`` rise, and setup fails by about 3.1 ns on all 38
       data ports.
     - The 19 port registers of a channel run on ``ev*_beat``, and ``ev*_clk`` comes from a
       falling-edge flop on the same divider, 10.9 ns after the launch.
     - Sign-off ``slack`` on ``ev*_data*`` in func and mbist at both corners. Bench run ``resets``
       checks the slot order against ``ev*_clk`` after a ``tclk`` reset.
   * - R2
     - critical
     - A ``tclk`` reset alone in mid-traffic, with the write pointer at 21 and the read pointer at 19,
       makes the read side see 21 entries in a 16-entry FIFO and replay 19 vectors.
     - A reset of either domain clears both pointer sets, ``vec_stall`` rises on a ``bclk`` edge
       first and stays high until both sides agree, and vectors in flight are discarded. S3 refines
       how the clear is applied.
     - Bench run ``resets``: each domain reset alone in mid-traffic, then a vector in the first cycle
       after the reset ends. Sign-off ``crossings``.
   * - R3
     - critical
     - Shifting a 1 into a domain reset bit, or a 0 through a reset synchronizer, resets a domain
       during shift and the unload is all zeros. A pad constant on ``test_mode`` does not pass the
       synchronizer in the constraints, so ``tclk`` reaches the ``bclk`` tree in func and the stall
       shows a false -7.5 ns.
     - In test mode every asynchronous reset follows the ``rst_n`` pad through a mux after its
       synchronizer. The ``test_mode`` synchronizer and the reset bits stay out of the chains. Each
       mode sets case analysis on ``test_mode_synced``.
     - Scan shift simulation through all four chains with a pattern that sets every reset bit.
       Sign-off ``slack`` and ``crossings`` in shift and func.
   * - R4
     - major
     - A reset synchronizer on ``spi_sck`` spends the first two edges of the first frame after
       ``rst_n``, and the frame comes out two bits short. Clearing the write holding register on
       ``spi_cs_n`` tears a write whose ``spi_cs_n`` rises early.
     - The frame logic is reset by ``rst_n`` low or ``spi_cs_n`` high and released by the fall of
       ``spi_cs_n``, timed as recovery. The holding register and its toggle are reset by ``rst_n``
       alone. The host waits 100 ns after ``rst_n``.
     - Bench run ``resets``: a write as the first frame after ``rst_n``, and a write whose
       ``spi_cs_n`` rises at the earliest time allowed, both read back. Sign-off ``slack`` (recovery).
   * - R5
     - major
     - The stall output bounds the ``bclk`` insertion from both sides. A short private branch fails
       the 2.0 ns hold at fast, and a tree built only to the 3.5 ns limit fails setup at slow by about
       1.7 ns.
     - The insertion at the 15 west port registers is balanced in a window of 1.1 to 1.7 ns at slow,
       derived in the plan.
     - Sign-off ``slack`` on ``vec_*`` at both corners and ``clocks``. The project's board-clock
       insertion script.
   * - R6
     - major
     - With ``tclk`` 100 ppm fast against ``bclk``, a 20 ns pattern gains about 2 ps a vector, and the
       FIFO runs dry after about 10,000 vectors.
     - The 20 ns period holds only when both clocks share a frequency reference. Underrun and stall
       are defined for the other cases, with a restart rule.
     - Bench run ``underrun`` with ``tclk`` slightly fast: the flag and a clean restart. Bench run
       ``workload``: ``vector_rate_mhz`` of at least 50.
   * - R7
     - minor
     - The kit's Liberty has no arc on ``A_BIST_EN``, so holding it at 1 timed no new path, and its net
       to seven SRAMs was timed in no mode.
     - ``A_CLK`` and ``A_BIST_CLK`` share one net in each wrapper, and ``A_BIST_EN`` comes from a
       register in each wrapper. Case analysis holds the MBIST select at 0 in func and 1 in mbist.
       Because ``A_BIST_EN`` follows the select one clock late, functional accesses are held off the
       SRAMs while the select is 1 and for two clocks after it falls, and each wrapper gates each
       port's enable with the select.
     - Sign-off ``slack`` in mbist. Bench run ``mbist``, with an assertion on the access rule around
       ``A_BIST_EN``.
   * - R8
     - minor
     - A sustained run restarts from empty once, at one ``bclk`` phase, so a 21-clock phase can hide
       behind a 20-clock figure.
     - The latency run restarts after idle gaps of several lengths to cover all four phases. The plan's
       stage count includes the phase term.
     - Bench runs ``latency`` (``first_edge_latency_clocks`` at most 20) and ``phases``.
   * - R9
     - minor
     - The slow Liberty needs 1.05 ns of hold on ``A_DIN`` and ``A_BM``, not 0.85 ns, and delay-cell
       repair on 1,024 data and mask pins would add about 2,300 cells that no budget held.
     - SRAM inputs are launched from falling-edge registers and the masks are tied high. Any delay
       cells left are counted in the estimate.
     - Sign-off ``slack`` (hold) at both corners and ``size``. Cell counts of the first synthesis and
       the routed design in the run records.
   * - R10
     - minor
     - If the first synthesis gives 28,500 cells at depth 16, choosing the depth nearest 31,000 picks
       24 whatever the queue needs.
     - None to the rule, because the requirements set the range of 8 to 24 for sizing. The chosen depth
       must also keep the queue from filling.
     - Bench assertion that the queue never fills in runs ``workload`` and ``long_offsets``. The first
       synthesis record.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - critical
     - The host writes 1 to ``RESET_TCLK``. The receiver on the ``tclk`` side of the write crossing
       sees the request toggle change and starts the reset. The domain reset also clears the receiver's
       copy of the toggle, so after release it sees the same toggle as new and takes the write again.
       The reset repeats without end until ``rst_n``.
     - The ``CTRL`` reset bits, the domain reset control and the receiving side of SPI writes are reset
       by ``rst_n`` alone (``tclk_por_n``), so the write that starts a reset is taken once. The reset
       bits clear themselves.
     - Bench run ``resets``. ``RESET_TCLK`` written as the fourth, fifth and sixth write after
       ``rst_n`` stops the event clocks once, the bit reads 0 afterwards, and the next write is
       accepted.
   * - S2
     - major
     - With the restart delay at the pipeline's least of 5 clocks, the first vector's FIFO write falls
       0.1 clock before a ``tclk`` edge and the second's 0.35 clock before one. The second set is ready
       3 clocks after the first while its start is only 2.75 clocks later, and a sustained 20 ns
       pattern underruns on its second vector.
     - The first cycle of a restart is taken in the clock in which its set becomes ready and starts
       7 clocks later, while a cycle taken in clock *d* can issue an edge at *d* + 5. One clock of
       slack covers the changing phase of ``bclk`` against ``tclk``, and one the synchronizer's
       resolution. The latency count is 18.75 clocks at worst, or 19.75 with a late synchronizer.
     - Bench run ``phases`` starts a sustained 20 ns run from each of the four phases and checks
       that none underruns. Bench run ``latency`` restarts at the four ``bclk`` phases of the
       testbench's one clock offset and measured 17.86 clocks at worst. Over all offsets the
       pipeline takes up to 18.74 clocks by analysis.
   * - S3
     - critical
     - With the fix of R2 as first written, ``RESET_BCLK`` reaches the ``tclk`` side through a reset
       synchronizer and clears the read pointer asynchronously. The prefetch, which that reset does
       not touch, takes the FIFO output in the same clock. Its index register captures read data that
       is changing towards entry 0, and the pattern runs a set that no vector named.
     - ``RESET_BCLK`` asserts no reset asynchronously. ``tclk_flush`` stops reads and clears the
       ``tclk`` side of the FIFO synchronously. ``bclk_flush`` reaches the ``bclk`` side through
       ``tg_sync`` and clears it synchronously. ``RESET_TCLK`` runs the same flush and asserts
       ``tclk_rst_n`` through the asynchronous clear of the ``tclk`` reset synchronizer, one
       reset-tree delay after a ``tclk`` edge, which clears the prefetch together with the read
       pointer. The flush rests on the ``bclk`` limit derived in the plan (Domain reset sequence).
     - Bench run ``resets``. The FIFO storage is first filled with sets that later traffic never
       names, then ``RESET_BCLK`` is applied in mid-traffic at four points of the prefetch, and every
       edge is checked against the accepted vectors. Sign-off ``crossings`` and ``constrained``.

Review of the changed plan
--------------------------

The history queue, the accumulator's restart and underrun rules and the hold-off of functional SRAM
accesses around the MBIST select changed after the second review, so the changed plan was reviewed
again by working cases clock by clock.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - major
     - A cycle taken at lead 5 has E1 at offset 0 and E2 at offset 0.5, both in the cycle's first
       clock. The merger passes one edge per clock, so E1 is issued in its own clock and E2 reaches
       the queue a clock later and is dropped as late. The rule would send E2. Two cycles at a period
       of 2 clocks with edges of both generators in one clock fail the same way.
     - Each generator works out the clock of every edge as the cycle is captured and drops the edges
       that a later edge of the same cycle follows in that clock, counting them as coalesced. The
       merger takes both buffer heads when they share a clock and keeps the rule's winner.
     - Unit benches of the channel (lead-5 pair, two generators at period 2, three edges per cycle at
       period 2), each seen to fail on the earlier RTL. Bench runs ``edges`` and ``limits`` at the
       top level.
   * - T2
     - major
     - After a skip at lead 5, a following period of 1.5 clocks puts the next cycle at lead 4.5, below
       every rule as the plan then worded it, so the accumulator would wait with ``RUNNING`` set
       while the FIFO fills.
     - None to the RTL, which skips any ready set below lead 5 and flags an underrun for any set not
       ready below lead 6. The plan's wording was corrected.
     - Unit bench cases at periods of 1.5 and 0.5 clocks after a 40-clock period, seen to catch a
       copy that decides only at lead 5. Bench run ``limits``.
   * - T3
     - minor
     - ``RESET_TCLK`` during the memory test clears the MBIST select with the domain, so A_BIST_EN
       falls one clock after the engine's last access, which the SRAMs forbid.
     - The MBIST select and the wrappers' A_BIST_EN registers are reset by ``rst_n`` alone. A domain
       reset stops the engine and leaves the SRAMs in BIST mode until the host clears the select.
     - Unit bench case of a domain reset during the memory test, seen to fail on the earlier RTL.

Release 1.1
-----------

Release 1.1 changes the memory test's background in a metal-only ECO on the release 1.0 layout, to
close the escape below.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U1
     - major
     - An SRAM whose read does not fire at word 165 holds its output at the read of word 164 in the
       ascending elements and of word 166 in the descending ones. With solid backgrounds each of those
       reads expects the same value as the read of word 165, so the release 1.0 memory test passes the
       SRAM. Only words 0 and 255, read first after the expected value changes, are caught.
     - Row-stripe background. ``tg_mbist`` XORs the pattern register's input with the lowest bit of the
       word address, so the written and the expected value alternate from word to word and each read
       of an element expects the complement of the read before it. Release 1.1 built the XOR from a
       spare mux2 and inverter, and release 1.2 synthesizes it.
     - Bench run ``mbist`` of release 1.1: the fault model's read that does not fire, at word 165 of
       one SRAM of each size (tables 4, 0 and 3), must set that SRAM's ``FAIL`` bit alone. It fails on
       the release 1.0 RTL.

Release 1.3
-----------

Release 1.3 moves pads of the ring apart, to close the fault below, which sign-off does not read.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - critical
     - The plan kept supply pads apart only from other supply pads. ``iovdd`` on the north side abutted
       ``spi_sck``, and the kit's decks find contacts 0.175 um apart across that edge (Cnt.b, 0.18 um).
       Every IOVDD pad breaks Cnt.b against the next pad in pinout order when that is an input or a
       supply pad, and VDD and IOVDD pads break TV2.b against some supply pads. Sign-off takes the kit's pads as
       black boxes and reads no cut inside them.
     - No supply pad abuts another pad. A 10 um filler stands between a supply pad and each
       neighbouring pad, which takes 50 or 60 um of each row's 80 um of slack.
     - ``make check-ring-drc``: the kit's main and maximal decks on the ring cut from the GDS, in CI on
       the placed design and in ``make signoff`` on the final GDS. ``make check-bad-inputs`` moves the
       north IOVDD pad against ``spi_sck`` and sees Cnt.b.

Release 1.4
-----------

Release 1.4 moves the core ring's inner loop, to close the fault below, which sign-off's DRC does not
show.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V2
     - major
     - The core ring's two 10 um loops stood 2 um apart. On the north and south sides they are
       TopMetal2, where the kit's recommended rule TM2.bR asks for 5 um beside a line wider than 5 um
       over a parallel run of more than 50 um: one marker along each of those sides, at
       (1199.76, 332.76) and (1199.76, 2063.76) um. The kit's deck measures the rule as a separation
       between TopMetal2 and its own wide part, and in KLayout an edge of a wide line then shields
       itself, so two wide lines give no marker and sign-off's drc passes.
     - The loops stand 5 um apart, with the core offset cut from 4 to 1 um, so that the outer loop
       and its joins to the supply pads keep their place.
     - ``make check-wide-spacing``: TM2.bR, and the kit's other wide-line rules that its deck measures
       the same way (M1.e, M1.f, and Mn.e and Mn.f on Metal2 to Metal5), with the kit's values over the
       whole layout and without shielding, in CI on the placed design and in ``make signoff`` on the
       final GDS.
       ``make check-bad-inputs`` moves the inner south loop back to 2 um and sees TM2.bR at
       (1199.76, 332.76) um.

Status of the covering tests
----------------------------

The state below is that of release 1.2 (run 20), at ``HQ_DEPTH`` 12 with its four scan chains
stitched.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Test
     - State
   * - Bench runs ``workload``, ``latency``, ``phases``, ``resets``, ``edges``, ``limits``,
       ``underrun``, ``prefetch``, ``tables``, ``mbist``, ``long_offsets`` and ``random``
     - All twelve pass. ``workload`` measured 50.005 vectors per microsecond and ``latency`` 17.86
       clocks at worst over the testbench's four ``bclk`` phases at its one clock offset (18.74 over
       all offsets, by analysis). The queue peaked at 3 entries in ``workload`` and 8 in
       ``long_offsets``.
   * - Mutants
     - 29 of 30 caught over all modules (26 needed) and 19 of 20 in control logic (14 needed).
   * - Faults planted by sign-off
     - Four of four caught by the bench: the memory test clock gate held open, reads while fewer than
       two sets are held, ``TABLE_COMMAND`` decoded from bits 1:0, and the FIFO overflow receiver
       reset by the ``tclk`` domain reset.
   * - Floorplan and scan target check
     - Passed on the final design: four chains of 1,191 flops with eight lockup latches.
   * - Scan shift simulation
     - Passed on the final netlist through all four chains, so R3 is covered for shift. Capture
       cycles are not simulated.
   * - Sign-off early checks (``lock``, ``exceptions``, ``constrained``, ``sdc``)
     - Passed in every mode on the placed design in CI.
   * - Board-clock insertion script
     - Run on the routed design with sign-off's slow parasitics: the tree reaches the 14 west port
       registers at 1.195 to 1.221 ns, inside the 1.1 to 1.7 ns window, so R5 is closed.
   * - Full sign-off run, with the routed timing
     - SIGNOFF PASS (run 20, 30 checks), with setup +0.048 ns at slow and hold +0.050 ns at fast.
