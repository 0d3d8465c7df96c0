Release 1.3: supply pads kept apart, two bench cases, laid out again
====================================================================

Release 1.2's GDS broke the kit's rules in its pad ring, where sign-off does not look, and two
one-line faults of the RTL passed every bench run. The RTL is unchanged. The floorplan moves pads,
so the design is laid out again from the floorplan on.

Pad ring
--------

Release 1.2's GDS breaks Cnt.b (contact space, 0.18 um) at x = 515 um, where the north IOVDD pad
abutted ``spi_sck``. The same abutment, rebuilt as the new check's damaged input, gives contacts
0.175 um apart. Sign-off takes the kit's pads as black boxes and reads no cut layer inside them, so
its DRC passed. A test layout of every ordered pair of the seven pad cells of the ring, abutted, and
of each supply pad against each filler and each pad across a 10 um filler, was run through the
kit's main and maximal decks. Each pad is followed by the next in pinout order:

==================================== ========================
Pad against the next pad             Markers
==================================== ========================
IOVDD against IOVDD                  Cnt.b 111, TV2.b 22
IOVDD against VDD                    Cnt.b 83, TV2.b 22
IOVDD against IOVSS, VSS or input    Cnt.b 41
VDD against VDD                      Cnt.b 83, TV2.b 46
VDD against IOVDD                    TV2.b 22
Every other pair, outputs included   none
Any pair across a 10 um filler       none
Any supply pad against any filler    none
==================================== ========================

The floorplan now leaves a 10 um filler between every supply pad and each neighbouring pad, six
gaps on the north, east and south sides and five on the west, where the last supply pad stands
beside the unused slot. Pads moved by up to 30 um, and doc/pinout.rst gives the new positions.
``make check-ring-drc`` cuts the ring from a GDS (four strips from the die edge to the pads' inner
edge, fill taken out) and runs both decks side by side. Pad.fR, Pad.d1R and Pad.kR at and inside
the kit's bond pad, and grid markers on shapes inside the kit's I/O cells, are noted and not
counted. CI runs it on the placed design, and ``make signoff`` on the final GDS. Its damaged input
moves the north IOVDD pad back against ``spi_sck``, and the check fails with 82 Cnt.b markers.

Bench cases
-----------

**Merger across the time base's 2048-clock boundary.** With OR for the second XOR of
``first_is_earlier``, the merger takes the later head when the two heads' 12-bit clocks lie on
either side of a multiple of 2048 and generator 1's head is the earlier. The ``prefetch`` run now
holds two vectors in the FIFO, so that the second cycle follows the first by 0.25 clocks at a lead
of 5: generator 0 holds three edges 600 clocks out and generator 1 offers two edges, each in the
last clock in which the merger can take it. The case runs once across bit 11 rising and once across
the wrap. On the faulty RTL both generator-1 edges are sent late (LATE set, late counts 2/2).

**RESET_TCLK queued behind RESET_BCLK.** With ``state != IDLE`` for ``state == IDLE``, a
``RESET_TCLK`` start that arrives during a running sequence is dropped. Within the 34.1 MHz bclk
limit no frame can reach a running sequence: two ``CTRL`` writes land at least about 1.3 us apart,
while a sequence lasts under 16 tclk clocks plus 6 bclk periods (at most 0.29 us). The ``resets``
run therefore writes ``RESET_BCLK`` and then ``RESET_TCLK`` with bclk at 500 ns, as its other
sequence checks do, and requires ``CTRL`` bit 0 to read 1 in the next frame, the table register to
clear and the event clocks to stop once. The faulty RTL reads ``CTRL`` 0000.

Both faults are sign-off ``[[fault]]`` entries now (``merger_wrap_compare``,
``queued_tclk_reset_dropped``). The bench's run time grew by 9 s, in ``prefetch``.

The layout: run 22
------------------

Run 22 is ``make -f flow/flow.mk gds`` at 12 threads from the new floorplan. Global route had no
overflow and read -0.186 ns of setup and, after its last repairs, -0.155 ns of hold at fast on
``spi_mosi``, the input whose pad had moved; the ECO's hold repair on extracted wires left
+0.100 ns. Detailed route ended with no violation.

================================ ================== ==================
Step                             Setup at slow      Hold at fast
================================ ================== ==================
Global route (estimated)         -0.186 ns          -0.155 ns
Routed, extracted                -0.102 ns          +0.100 ns
ECO written, extracted           +0.146 ns          +0.073 ns
Trim stage                       +0.087 ns          +0.073 ns
================================ ================== ==================

Sign-off with ``--record`` on this first build failed two items::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: u_core.u_scan_in_mux_0.scan on Metal2 at
            u_core.u_vector_rx.capture_data[0]$_DFF_PN0_/D (ratio 237.68, at most 200.00)
    FAIL  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_tables.u_ch0_offset_b.u_macro/A_DIN[8]
            0.5985 ns (at most 0.5952)

The antenna net kept its ratio through three rounds of diodes in the ECO and three in the trim
stage, because each detailed route put the long Metal2 run back at the flop's D pin. The trim
stage now gives each gate that is still over a ratio on the ECO's database an ``sg13g2_buf_8``
beside it, whose input gate is 3.2 times the flop's D, and it buffers the driver of every SRAM
input above 97% of the SRAMs' 0.5952 ns slew limit. The trim stage and the stages after it were
built again (run 22, second build)::

    beas_tg: u_core.u_tables.u_ch0_offset_b.u_macro/A_DIN[8] at 0.599 ns, its driver place12995/X buffered
    beas_tg: 1 gates over an antenna ratio: {u_core.u_vector_rx.capture_data[0]$_DFF_PN0_/D}
    beas_tg: u_core.u_vector_rx.capture_data[0]$_DFF_PN0_/D takes its wire through antenna_buffer_0

``signoff run signoff/beas_tg.toml --record -j 8`` on the second build, at commit 0b014a0, ended in
SIGNOFF PASS (30 checks passed; frozen, rebuilt, levels and record not applicable), the kit's extra
DRC rules included (863 rules and density, 1,043 Pad.fR markers not counted), and wrote
runs/signoff.csv::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   28 of 28 items passed
    PASS  drc          3 of 3 items passed, 2312 s
    PASS  faults       6 of 6 items passed, 131 s
    figures: ... power_mw=104.65 setup_slack_ns=0.065573 hold_slack_ns=0.060532 cell_area_um2=6.5853e+05
    SIGNOFF PASS beas_tg: 30 passed; not applicable: frozen, rebuilt, levels, record

Both new faults were caught (``merger_wrap_compare`` by ``prefetch``, ``queued_tclk_reset_dropped``
by ``resets``). The project's own checks passed on the same database::

    check_floorplan: ok   83 pads in pinout order, on their cells, sides and positions within 0.01 um
    SCAN SHIFT PASS
    xsim: 4788 samples, 0 unknown
    check_spares: 4780 flops, farthest 139.1 um from a spare, 0 beyond 150 um
    check_decap: 19595 gaps of 4 sites or more, 0 without decap, 0 sites covered by no cell
    check_bclk_insertion: tree insertion 1.190 to 1.205 ns, spread 0.015 ns, window 1.1 to 1.7 ns
    check_current_density: PASS worst 32.7% of the LEF limit
    ring_drc: PASS no counted marker of either deck in the pad ring

``make views`` wrote and read back 16 views, and ``make check-bad-models`` caught all five damaged
models. ``make half-clock-paths`` read 360 groups in func (worst +0.178 ns) and 346 in mbist
(+0.239 ns).

=========================================== ==================== ====================
Figure                                      Release 1.2 (run 20) Release 1.3 (run 22)
=========================================== ==================== ====================
Cell area                                   659,607 um2          658,535 um2
Setup at slow, worst (vec_stall)            +0.048 ns            +0.066 ns
Setup at slow, internal                     +0.069 ns            +0.146 ns
Hold, worst                                 +0.050 ns            +0.061 ns
Power on the workload                       104.73 mW            104.65 mW
IR drop, VDD and VSS                        1.507%, 1.359%       1.395%, 1.360%
Current density                             32.6%                32.7%
Spares                                      450, 1.05%           462, 1.08%
Pad ring DRC (own check)                    Cnt.b at abutments   no counted marker
=========================================== ==================== ====================

Not run or not checked
----------------------

Release 1.3 was built once. No clean-checkout rebuild and no ``--release`` run of it were made. The
queued reset case runs outside the bclk limit, where alone it can happen. CI failed on commit
1e7933f: KLayout crashed (signal 11 in a worker thread) in a kit deck that the ring check ran with four
threads on the damaged ring, so the check failed without its Cnt.b line. The ring check now runs each
deck in one thread, and ``.ci/run`` on a clean clone of commit b9ff148 (empty HOME, CI=true, no
standard input) passed in 19 minutes, the damaged ring caught with 82 Cnt.b markers. The ring figure
above comes from run 22's decks at four threads; ``make check-ring-drc`` at commit 6bf06ce ran both
decks in one thread on run 22's final GDS and gave the same result, no counted marker.
