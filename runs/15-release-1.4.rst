Release 1.4: core ring loops 5 um apart, wide-line spacing check
=================================================================

Release 1.3's GDS broke the kit's recommended rule TM2.bR twice, and sign-off's DRC passed it. The RTL,
the floorplan and the pad ring are unchanged. The power grid stage changed, so the design is laid
out again from that stage on.

The fault
---------

TM2.bR asks for 5 um between TopMetal2 lines where at least one is wider than 5 um and the two run
side by side for more than 50 um. The core ring's two 10 um loops stood 2 um apart, and on the north
and south sides they are TopMetal2: one place along each side, centred at (1199.76, 332.76) and
(1199.76, 2063.76) um, the middle of the inner loop's 1,721.68 um run.

The kit's main deck runs TM2.bR by default, and sign-off's drc runs that deck, yet neither showed it.
The deck measures the rule as a separation between TopMetal2 and its own wide part (the metal sized
in and out by half the width). In KLayout a separation check shields by default, and the wide
line's copy in the first layer lies on the same edge as its copy in the second, so it shields the
pair: two 10 um bars 2 um apart give no marker, while a 2 um bar beside a 10 um bar gives one (seen
with KLayout's Python module 0.30.12 on two test bars, and with the 0.30.8 deck on the damaged ring
below, which it passes). The
deck's M1.e, M1.f, Mn.e and Mn.f (Metal2 to Metal5) are built the same way. With shielding off, the
same separation finds the fault.

The fix
-------

flow/pdn.tcl now spaces the ring's loops 5 um apart and cuts the core offset from 4 um to 1 um, so
the outer loop and its joins to the supply pads stay where they were, 1.76 um inside the south pads.
The inner loop moved 3 um towards the core. Read back from the power grid database:

==================== ============================ ============================
Side                 Outer loop (VDD)             Inner loop (VSS)
==================== ============================ ============================
South, TopMetal2     y 321.76 to 331.76 um        y 336.76 to 346.76 um
North, TopMetal2     y 2064.76 to 2074.76 um      y 2049.76 to 2059.76 um
West, TopMetal1      x 323.92 to 333.92 um        x 338.92 to 348.92 um
East, TopMetal1      x 2065.6 to 2075.6 um        x 2050.6 to 2060.6 um
==================== ============================ ============================

The nearest TopMetal2 straps run 12.6 um (south) and 23.2 um (north) from the inner loop.

``make check-wide-spacing`` (scripts/check_wide_spacing.py) measures TM2.bR, M1.e, M1.f and Mn.e and
Mn.f on Metal2 to Metal5 with the values of the kit's rule table, without shielding, on the drawn
metal of the flattened layout. CI runs it on the GDS streamed from the placed design (28 s, none
found), and ``make signoff`` on the final GDS. Its damaged input moves the inner south loop back to
2 um from the outer one, and the check fails with::

    wide_spacing: TM2.bR: 1 at (1199.76, 332.76), marker 1730.85 by 2.00 um

The layout: run 23
------------------

Run 23 is ``make -f flow/flow.mk gds`` at 12 threads in a new build folder on a new machine, at
commit 87dc1ec. Every stage printed the same setup slack at slow as run 22's; hold at fast read the
same at global route and 1 to 2 ps more from detailed route on (run 22: +0.100 and +0.073 ns):

================================ ================== ==================
Step                             Setup at slow      Hold at fast
================================ ================== ==================
Global route (estimated)         -0.186 ns          -0.155 ns
Routed, extracted                -0.102 ns          +0.101 ns
Trim stage                       +0.087 ns          +0.075 ns
================================ ================== ==================

The trim stage buffered the same SRAM input (A_DIN[8] of ``u_ch0_offset_b``) and the same antenna
gate as run 22's second build. The layout took two hours (11:03 to 13:03); the picture of the final design (runs/layout.png) is byte for byte equal
to run 22's, since the ring's top metals are not drawn in it.

``signoff run signoff/beas_tg.toml --record -j 8`` at commit 87dc1ec ended in SIGNOFF PASS (30 checks
passed; frozen, rebuilt, levels and record not applicable), the kit's extra DRC rules included, and
wrote runs/signoff.csv, whose only changed figure is ``setup_slack_ns``::

    PASS  drc          3 of 3 items passed, 2355 s
    PASS  ir           2 of 2 items passed, 1484 s
    PASS  faults       6 of 6 items passed, 138 s
    figures: ... power_mw=104.65 setup_slack_ns=0.065411 hold_slack_ns=0.060532 cell_area_um2=6.5853e+05
    SIGNOFF PASS beas_tg: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's own checks passed on the same database::

    check_floorplan: ok   83 pads in pinout order, on their cells, sides and positions within 0.01 um
    SCAN SHIFT PASS
    xsim: 4788 samples, 0 unknown
    check_spares: 4780 flops, farthest 139.1 um from a spare, 0 beyond 150 um
    check_decap: 19595 gaps of 4 sites or more, 0 without decap, 0 sites covered by no cell
    check_bclk_insertion: tree insertion 1.190 to 1.205 ns, spread 0.015 ns, window 1.1 to 1.7 ns
    check_current_density: PASS worst 32.7% of the LEF limit
    ring_drc: PASS no counted marker of either deck in the pad ring
    wide_spacing: PASS no wide-line spacing place in beas_tg (11 rules)

On the final GDS the wide-line check took 120 s for M1.e and under 30 s for each other rule.

``make views`` wrote and read back 16 views (PASS), and ``make check-bad-models`` caught all five
damaged models. ``make half-clock-paths`` read 360 groups in func (worst +0.178 ns) and 346 in mbist
(+0.239 ns), and ``make port-slack`` gave the same port figures as run 22 but for ``spi_mosi`` hold
at fast (+0.075 ns).

=========================================== ==================== ====================
Figure                                      Release 1.3 (run 22) Release 1.4 (run 23)
=========================================== ==================== ====================
Setup at slow, worst (vec_stall)            +0.0656 ns           +0.0654 ns
Setup at slow, internal                     +0.146 ns            +0.146 ns
Hold, worst (shift, fast)                   +0.061 ns            +0.061 ns
Hold in func at fast (spi_mosi)             +0.073 ns            +0.075 ns
IR drop, VDD                                1.395% (16.7 mV)     1.420% (17.0 mV)
IR drop, VSS                                1.360% (16.3 mV)     1.359% (16.3 mV)
Power on the workload                       104.65 mW            104.65 mW
Cell area, cells                            658,535 um2, 33,051  658,535 um2, 33,051
TM2.bR (own check)                          2 places             none
=========================================== ==================== ====================

The VDD drop rose by 0.025 points, under the 1.6% limit. Run 22's TM2.bR figure is the count of
the places named above; its GDS was not kept, and the check did not exist when it was built.

CI
--

``.ci/run`` on a clean clone of commit 87dc1ec, with an empty HOME, CI=true and no standard input,
passed in 23 minutes, alone on the machine: 14 of 14 damaged inputs caught, the new one
with TM2.bR at (1199.76, 332.76), the ring DRC and the wide-line check passing on the placed design.

Release run
-----------

``signoff run signoff/beas_tg.toml --release -j 8`` on the same database at commit 3ee108d (which
changed only documents and runs/signoff.csv since 87dc1ec) ended in SIGNOFF PASS in 26 minutes::

    PASS  drc          3 of 3 items passed, 1224 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beas_tg: 31 passed; not applicable: frozen, rebuilt, levels

As a release of over 10,000 cells it left the kit's extra DRC rules out (printed as a note); the
``--record`` run above included them.

Not run or not checked
----------------------

Release 1.4's databases were not compared byte for byte with run 22's; the equal stage figures are
what was compared. The wide-line check judges the kit's
own cells along with the rest, flattened, and found nothing in them either.
