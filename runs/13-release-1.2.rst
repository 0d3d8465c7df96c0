Release 1.2: prefetch rate, table commands and the overflow receiver, laid out again
=====================================================================================

Release 1.1 had three faults in its RTL, each found by a directed case against the interface. All
three are mended in the sources, and the design is laid out again from synthesis, since a third set
of ready registers is far more than the spare cells hold. The sources also carry release 1.1's
row-stripe memory test, which release 1.1 held as patches.

Causes and fixes
----------------

**Prefetch rate.** ``tg_prefetch`` kept two ready sets and refilled an entry only after its set was
taken. The read for it issued in the next clock and the set was ready five clocks after the take,
so the prefetch delivered at most two sets per 5 clocks. At periods of 2 to 2.75 clocks the
dispatch lead fell by 2.5 clocks less the period with every cycle until a set missed its last
clock, and the underrun ended a pattern whose vectors still waited in the FIFO. After a skip, which
the accumulator takes only once the lead is under 5 clocks, both buffered sets went at the lowest
lead, so the next set missed even at 2.75 clocks. A third entry (middle) now holds a set while the
other two are in use, and a read issues while fewer than three sets are held or in flight. A set
taken in clock *n* is refilled by clock *n* + 5, inside the three takes that a 2-clock period
allows in that time (Plan, Prefetch).

**TABLE_COMMAND.** ``tg_regs`` decoded a command from write data bits 1:0 alone, so 0x0005, 0x0101,
0x8001 and 0xFFFD were taken as writes and 0x0006 and 0x4002 as reads. Only 0x0001 and 0x0002 are
commands now.

**FIFO_OVERFLOW after RESET_TCLK.** The overflow toggle lives in ``bclk`` and only ``rst_n`` resets
it, while its receiver in ``tclk`` was reset by ``tclk_rst_n``. After a ``RESET_TCLK`` the receiver
took the toggle's old value as a change, once the flush mask had ended, and set ``FIFO_OVERFLOW``
with no vector dropped. The receiver is now on ``tclk_por_n``, like the receiving side of SPI
writes. No other crossing has a sender that outlives a domain reset which resets its receiver.

Tests
-----

Each case runs in the project's bench and was run on both RTL versions (the release 1.1 RTL in a
scratch copy, without the lock check):

=============================================== ============================= ==================
Case                                            Release 1.1                   Release 1.2
=============================================== ============================= ==================
16 held vectors at 2, 2.25, 2.5 clocks          UNDERRUN_COUNT 3, 2, 1        1, 1, 1
24 cycles of 12 clocks, then 30, 40, 46 of 2    2, 4, 5                       1, 1, 1
46 cycles of 2.25 clocks, then one of 12        12-clock cycle 3 clocks late  on time, 1
2.75 clocks, full history queues, 140 vectors   2 underruns soon after the    0 underruns while
                                                release, 33 in all            the FIFO holds
                                                                              vectors, 1 at end
TABLE_COMMAND 0005, 0101, 8001, FFFD            reads 8001 (write accepted)   8002 (ignored)
TABLE_COMMAND 0101 without MBIST_SELECT         word overwritten              word kept
RESET_TCLK after 1 and 3 dropped vectors        STATUS 0x0240                 0x0200
Three edges at 2.25 and 2.5 clocks (exact)      1 underrun, no restart        1, no restart
=============================================== ============================= ==================

The new run ``prefetch`` and the additions to ``tables`` and ``resets`` fail on release 1.1 (14 of
17 bench items pass) and pass on release 1.2. The three-edge case of ``limits`` again requires
exactly one underrun and no restart, and passes on both. Sign-off plants three faults that undo the
mends (reads only while fewer than two sets are held, the command from bits 1:0, the receiver on
``tclk_rst_n``), and the bench catches each (``faults`` below).

The layout: run 20
------------------

Run 20 is ``make -f flow/flow.mk gds`` on commit 0a449b6's layout inputs, at 12 threads, in 83
minutes: synthesis to scan stitching 3, clock tree and global route 4, detailed route 34 (38,121
violations after the first pass, 0 after the last, two antenna rounds), the ECO 21, the trim stage 9
and the final database and GDS 12. The flow is release 1.0's apart from the clock tree stage, which
now takes the held sinks in name order. Global route had no overflow (Metal2 26.3%, Metal3 21.2%).

========================================= ================== ==================
Step                                      Setup at slow      Hold at fast
========================================= ================== ==================
Global route (estimated)                  -0.270 ns          +0.091 ns
Routed, extracted                         -0.262 ns          +0.086 ns
After the ECO's repair                    +0.014 ns          +0.086 ns
ECO written, extracted                    -0.052 ns          +0.086 ns
Trim stage                                +0.072 ns          +0.086 ns
Final database, flow report               +0.048 ns          +0.050 ns
========================================= ================== ==================

The trim stage's lines::

    beas_tg: bclk tree insertion at least 1.080 ns at slow, 1 delay buffers to add
    beas_tg: u_core.u_tables.u_ch0_offset_a.read_data[38]$_DFF_PN0_/D from -0.052 to 0.086 ns
    beas_tg: u_core.u_tables.u_ch0_offset_a.read_data[32]$_DFF_PN0_/D from 0.012 to 0.078 ns
    beas_tg: u_core.u_tables.u_ch0_offset_a.read_data[35]$_DFF_PN0_/D from 0.025 to 0.143 ns
    beas_tg: trimmed slow setup WNS 0.072 TNS 0.00 hold WNS 0.309 TNS 0.00

Synthesis gave 33,053 standard cells after ABC's buffers were removed (31,676 in release 1.0) and
4,787 flops, of which 4,780 are scan flops. The final database holds 41,912 cells with 999 clock
buffers and 653,609 um2 of cell area (627,860 um2 in release 1.0).

Sign-off
--------

``signoff run signoff/beas_tg.toml --record -j 8`` on run 20's files, with the working tree at
commit beeab8d, ended in SIGNOFF PASS in 38 minutes, beside run 21's layout build at low priority,
and wrote runs/signoff.csv::

    PASS  bench        17 of 17 items passed, 553 s
    PASS  drc          3 of 3 items passed, 2171 s
    PASS  faults       4 of 4 items passed, 105 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.048337 hold_slack_ns=0.049559 power_mw=104.73 cell_area_um2=6.5961e+05
    SIGNOFF PASS beas_tg: 30 passed; not applicable: frozen, rebuilt, levels, record

The DRC ran the kit's 863 rules with the extra rules and density, and left no marker outside the
1,043 Pad.fR markers inside the pad cells, which sign-off does not count. LVS compared 207,913
instances and 42,331 nets. Each planted fault was caught by the bench run that its test lives in::

    prefetch_two_sets               bench:run/test=prefetch  16 held vectors at 2.00 clocks: channel 0 expected clock 14455, saw clock 14458
    table_command_low_bits          bench:run/test=tables    TABLE_COMMAND after a write of 0005 reads 8001, expected 8002
    overflow_receiver_domain_reset  bench:run/test=resets    STATUS 0240 after RESET_TCLK 1, 1 of 17 vectors dropped before, expected 0200
    mbist_gate_open                 bench:run/test=workload  Assertion failed in u_mbist.gate_closed_when_idle

The project's own checks passed on the same database::

    check_floorplan: ok   chains balanced at 1191 1191 1191 1191 flops
    SCAN SHIFT PASS
    xsim: 4788 samples, 0 unknown
    check_spares: 4780 flops, farthest 134.3 um from a spare (u_core.u_tables.u_ch0_offset_b.macro_address\[6\]$_DFF_NN0_), 0 beyond 150 um
    check_decap: 19587 gaps of 4 sites or more, 0 without decap, 0 sites covered by no cell
    check_bclk_insertion: tree insertion 1.195 to 1.221 ns, spread 0.026 ns, window 1.1 to 1.7 ns
    check_current_density: PASS worst 32.6% of the LEF limit

``make half-clock-paths`` read 358 groups in func (worst +0.305 ns, the table address into
``u_ch0_format``'s read register) and 344 in mbist (+0.321 ns). ``make views`` wrote 16 views and
read each back (func and mbist +0.0483 ns, shift +2.0863 ns at slow, equal to sign-off), and ``make
check-bad-models`` caught all five damaged models.

=========================================== ==================== ====================
Figure                                      Release 1.1 (run 18) Release 1.2 (run 20)
=========================================== ==================== ====================
Cells (sign-off's logic_cells)              31,676               33,051
Cell area                                   627,860 um2          659,607 um2
Setup at slow, worst (vec_stall)            +0.039 ns            +0.048 ns
Setup at slow, internal                     +0.019 ns            +0.069 ns
Hold, worst                                 +0.052 ns            +0.050 ns
Power on the workload                       103.93 mW            104.73 mW
IR drop, VDD and VSS                        1.48%, 1.317%        1.507%, 1.359%
Current density                             32.3%                32.6%
Spares                                      460, 1.12%           450, 1.05%
Farthest flop from a spare                  133.3 um             134.3 um
First-edge latency (bench)                  17.86 clocks         17.86 clocks
Mutants                                     29 of 30, 19 of 20   29 of 30, 19 of 20
=========================================== ==================== ====================

The hand-off: run 21
--------------------

Run 21 is a clean clone of commit beeab8d in another folder with a build folder of its own.
``make -f flow/flow.mk gds`` built every stage again at 12 threads, at low priority beside run 20's
sign-off. Against run 20:

=============================================== ==========================================
Output                                          Run 21 against run 20
=============================================== ==========================================
Synthesized netlist                             equal apart from the ``src`` attributes
Floorplan to clock tree databases (7 stages)    byte for byte equal
Global route database                           60 bytes shorter, cause not traced
Detailed route, ECO, trim and final databases   byte for byte equal
Detailed route violations, every iteration      equal (38,121 after the first, 0 at the end)
Final DEF                                       byte for byte equal
GDS                                             16,238,291 records equal apart from header dates
=============================================== ==========================================

The clone was then brought to commit 47517f8, which adds runs/signoff.csv and documents only, and
``make signoff SIGNOFF_FLAGS=--release`` found every stage up to date and ran sign-off and the own
checks in 24 minutes::

    PASS  drc          3 of 3 items passed, 1212 s
    PASS  faults       4 of 4 items passed, 99 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... setup_slack_ns=0.048337 hold_slack_ns=0.049559 power_mw=104.73 cell_area_um2=6.5961e+05
    SIGNOFF PASS beas_tg: 31 passed; not applicable: frozen, rebuilt, levels
    check_bclk_insertion: tree insertion 1.195 to 1.221 ns, spread 0.026 ns, window 1.1 to 1.7 ns
    check_current_density: PASS worst 32.6% of the LEF limit

Every own check passed with run 20's figures. Being a release of over 10,000 cells, the run left
out the kit's extra DRC rules, which run 20 ran on the same layout.

Not run or not checked
----------------------

No test runs ``bclk`` below the 34.1 MHz limit of domain resets, so the limit rests on the plan's
derivation. The worst first-edge latency over all clock offsets (18.74 clocks) is analysis, since the
testbench runs one offset. The hand-off views were written and read back from run 20's database,
which run 21's equals. The release 1.1 RTL was run in a scratch copy without the lock check.
