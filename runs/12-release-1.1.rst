Release 1.1: row-stripe memory test by metal-only ECO
=====================================================

The memory test of release 1.0 wrote and expected solid backgrounds. An SRAM whose read does not
fire at a word keeps its output at the previous read, and within a March element that read expects
the same value, so the test passes such a part unless the word is 0 or 255. Release 1.1 XORs the
pattern register's input with the lowest word address bit (a row stripe), so each read of an
element expects the complement of the read before it. The change is carried as patches to a copy of
the frozen sources and made on the release 1.0 layout from spare cells, in metal only.

The base: run 15
----------------

Run 13, on which release 1.0 was first signed off, was a working build on a machine that no longer
exists, and the layout does not repeat from the stage scripts (README, Layout repeatability). Run 15
is therefore the release 1.0 hand-off: ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout
of commit dc783d6 beside the locked limits, at 8 threads. Its routed database read -0.332 ns at slow
before the ECO, the ECO legalized at the first 10 um reach, and the trim stage's lines were::

    beas_tg: bclk tree insertion at least 1.091 ns at slow, 1 delay buffers to add
    beas_tg: extracted slow setup WNS 0.007 TNS 0.00 hold WNS 0.343 TNS 0.00
    beas_tg: u_core.u_tables.u_ch0_offset_a.read_data[28]$_DFF_PN0_/D from 0.007 to 0.068 ns
    beas_tg: cells 39954 (clock buffers 959), area 621889 um2

The run ended in SIGNOFF PASS with ``--release`` (30 checks passed; frozen, rebuilt, levels and faults
not applicable; lock and record passing) and every own check passed, in 376 minutes::

    figures: ... setup_slack_ns=0.019068 hold_slack_ns=0.05171 power_mw=103.93 cell_area_um2=6.2786e+05
    SIGNOFF PASS beas_tg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check_bclk_insertion: tree insertion 1.212 to 1.226 ns, spread 0.014 ns, window 1.1 to 1.7 ns
    check_current_density: PASS worst 32.3% of the LEF limit

``make views`` then built its 13 views with the release commit's scripts, and the netlist with its
SPEF and SDC in OpenSTA gave sign-off's slack (+0.0191 ns in func and mbist, +2.0398 ns in shift).

Its final database (98 MB, 9.9 MB under xz) and its scan chain list are archived in eco/base with
their sha256. The GDS that release 1.1's build streams from the archive with the flow's GDS steps
equals run 15's GDS record for record, apart from the date fields of its library and cell headers
(16,094,888 records compared), and its DEF equals run 15's byte for byte.

The escape
----------

The bench patch gives the SRAM fault model a read that does not fire at one word: the read register
is not loaded, so the output keeps its last value. The memory test runs it at word 165 of one SRAM
of each size. With the bench patch alone on the release 1.0 RTL (``make eco-escape``), the memory
test reports no failure in any of the three::

    ERROR MBIST_STATUS 0002 with read of word 165 not fired in u_ch1_offset_a, expected DONE and FAIL 0010000
    ERROR MBIST_STATUS 0002 with read of word 165 not fired in u_period, expected DONE and FAIL 0000001
    ERROR MBIST_STATUS 0002 with read of word 165 not fired in u_ch0_format, expected DONE and FAIL 0001000

and with both patches it reports each with its own bit (0x0042, 0x0006 and 0x0022) and the bench
passes. The seven earlier fault cases are caught on both.

The patch
---------

The RTL patch changes one line of tg_mbist, ``bist_pattern <= {2{element[0] ^ address[0]}}``. The
expected value already comes from the pattern register, so reads follow. It also adds an assertion
that the memory test clock gate is closed whenever no test is selected, starting or running outside
test mode. A copy with the gate held open fails every bench run on it (``[[fault]]
mbist_gate_open``). Synthesis ignores the assertion, and the patched RTL's netlist differs from
release 1.0's only at the pattern register's D input, which a combinational equivalence check with
the registers, SRAMs and pads cut showed (the 1.0 netlist with one XOR added there equals the
patched one).

Sign-off's mutants are simulated from a netlist without assertions, and the surviving clock-gate
mutant sits at the gate cell's pin, so the assertion does not kill it. The bench patch now checks at
the SRAM pins that the first access comes exactly at the fourth ``tclk`` rise after ``A_BIST_EN``
rises (third for a start that waited for the select), with 2,560 accesses in a row, and that
``A_BIST_REN`` is low in every BIST write. The plan states both rules. A further test writes
``MBIST_START`` across the release of a ``tclk`` domain reset.

========================= ===================== =====================
Function checks           Release 1.0 RTL       Release 1.1 (patched)
========================= ===================== =====================
Bench runs                11 of 11              11 of 11
Mutants, all modules      27 of 30              29 of 30
Mutants, control          18 of 20              19 of 20
Line coverage             99.8%                 99.77%
Branch coverage           99.7%                 99.71%
Read that does not fire   missed (escape)       caught in all three
========================= ===================== =====================

Two mutants survive. A dispatch tag bit stuck at 1 shows only with ``tclk`` under about 100 MHz,
outside the specification. ``ranking`` without its reset takes its reset value at the first
``tclk`` edge inside any reset, and the reset synchronizer always holds a reset across at least two
edges, so no input sequence shows it at a port (its equivalence proof in the mutant check timed out
undecided, which is why it counts as a survivor).

The metal-only ECO
------------------

eco/metal_eco.tcl reads the archived database, finds the pattern register, its element[0] source
(through buffers) and the address[0] register by name pattern, and takes the inverter and mux2 of the
nearest spare cluster whose two cells are unused::

    beas_tg: spare cluster 8 at 116.5 um of new wire span
    beas_tg: using spare_8_inv and spare_8_mux2 at 657.12 1009.26 um
    beas_tg: spare_8_inv/A on u_core.u_mbist.element\[0\]
    beas_tg: spare_8_mux2/A0 on u_core.u_mbist.element\[0\]
    beas_tg: spare_8_mux2/A1 on eco_mbist_element_inverted
    beas_tg: spare_8_mux2/S on u_core.u_mbist.address\[0\]
    beas_tg: spare_8_mux2/X on eco_mbist_stripe
    beas_tg: u_core.u_mbist.bist_pattern\[0\]$_DFF_PN0_/D on eco_mbist_stripe

dont_touch is lifted from the two spares and their tie net while they are connected and set again
after. Five nets lose their wires and are routed again: element[0] and the tie net, whose old wires
reach pins they no longer own, address[0], which gains a load, and the two new nets. Detailed route
took four iterations (5, 2, then 0 violations) and 26 minutes at 8 threads, and check_antennas found
none, so no jumper round ran. The stage then checks every cell against the start::

    beas_tg: every one of 207334 cells kept its master, place and orientation

Sign-off's ``frozen`` check compares the ECO's database with the archived one and passed all seven
kept items (base layers, placement, clock tree, pins, pin order, outline, ports). In the DEF that it
wrote of both, the wiring of exactly seven nets differs: the five changed nets and two neighbours
(``_15957_`` and ``_15962_``) that the router moved. The project's own XOR of the layers below Metal1
(scripts/check_base_xor.py) found the 18 layers present identical between the 1.0 and 1.1 GDS,
19,158 Activ fill squares included, in 187 s. Its test (tests/checks/base_xor.sh) shows it failing on
a copy of the 1.0 GDS with one ``sg13g2_nand2_2`` moved by 3 um (Activ, GatPoly, Cont, pSD and NWell
differ), and passing on two copies and on an added Metal2 wire.

Changed paths
-------------

eco/report.tcl extracts each layout after its route, reads it at sign-off's scale and the mbist
constraints, one corner to a session.

=================================== ============ ============ ============ ============
mbist mode                          1.0 setup    1.1 setup    1.0 hold     1.1 hold
                                    (slow)       (slow)       (fast)       (fast)
=================================== ============ ============ ============ ============
Into the pattern register           +6.183 ns    +5.875 ns    +0.226 ns    +0.282 ns
From element[0]                     +3.059 ns    +3.029 ns    +0.226 ns    +0.239 ns
From address[0]                     +3.760 ns    +3.702 ns    +0.189 ns    +0.204 ns
Whole mode                          +0.019 ns    +0.019 ns    +0.090 ns    +0.090 ns
=================================== ============ ============ ============ ============

The worst path into the pattern register now starts at address[0] through the mux select for hold,
and at element[0] through the inverter for setup.

Run 16
------

Run 16 is a clean checkout of commit 42926d7 with ``make -j3 signoff SIGNOFF_FLAGS=--record``. The
archive unpacked with both sha256 sums matching, the ECO stage took 35 minutes while the 1.0 GDS was
streamed beside it, and the 1.1 GDS took 32 more. Sign-off passed 28 checks in its first 55 minutes,
among them equiv (the patched netlist against the synthesis of the patched RTL), frozen, bench,
gatesim, slack (63 of 63 items), power, ir, lvs, rtl and mutants. It was stopped after 85 minutes
with DRC, which ran the kit's extra rule decks, and the faults check unfinished, so the run has no
verdict and release 1.1 is not signed off.

The project's own checks were run from the project checkout on run 16's files, since the checkout's
own loop comes after sign-off. All passed: the base-layer XOR, the floorplan and scan check, the
scan shift simulation, the patched RTL's reset simulation, spares (460 unused, 1.12%, farthest
flop 133.3 um, spare_8_inv and spare_8_mux2 in use as planned), decap, bclk insertion and current
density (32.3%). Without the list of planned spares, as at commit 42926d7, the spare check fails on
the two cells in use (seen on run 16's database); commit e731024 adds the list to the ECO's
settings.

What is left
------------

- A full sign-off of release 1.1 with a verdict: a ``--record`` run to give runs/signoff.csv its
  release 1.1 figures, then ``signoff run signoff/beas_tg_eco.toml --release``.
- ``make views`` on the release 1.1 database and its sign-off.
- doc/integration.rst still gives the figures of runs 11 to 13.
