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
verdict. Runs 17 and 18 below sign release 1.1 off.

The project's own checks were run from the project checkout on run 16's files, since the checkout's
own loop comes after sign-off. All passed: the base-layer XOR, the floorplan and scan check, the
scan shift simulation, the patched RTL's reset simulation, spares (460 unused, 1.12%, farthest
flop 133.3 um, spare_8_inv and spare_8_mux2 in use as planned), decap, bclk insertion and current
density (32.3%). Without the list of planned spares, as at commit 42926d7, the spare check fails on
the two cells in use (seen on run 16's database); commit e731024 adds the list to the ECO's
settings.

Run 17: the record
------------------

Run 17 is ``signoff run signoff/beas_tg_eco.toml --record -j 7`` on run 16's files, in the checkout
of run 16 brought to commit 175d8b9, whose changes from 42926d7 touch no input of the layout (the
spare check's settings, the XOR script's counting and documents). A plain run on a design of over
10,000 cells includes the kit's extra DRC rules, which a ``--release`` run leaves out, so this is
the one run that judges release 1.1 with them. It ended in SIGNOFF PASS in 117 minutes, DRC taking
the most (7,037 s, 863 KLayout rules with the extra decks against 591 without), and wrote the 20
figures of runs/signoff.csv::

    PASS  frozen       7 of 7 items passed, 309 s
    PASS  drc          3 of 3 items passed, 7037 s
    PASS  faults       1 of 1 items passed, 141 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_vector_rate_mhz=50.005 ... synth_cells=40532 cell_area_um2=6.2786e+05
      wire_length_um=2.4445e+06 power_mw=103.93 setup_slack_ns=0.019068 hold_slack_ns=0.05171
    SIGNOFF PASS beas_tg_eco: 31 passed; not applicable: rebuilt, levels, record

Besides the 1,043 Pad.fR markers inside the kit's pad cells, which sign-off notes and does not
count, no deck left a marker. The faults check planted the gate held open, and the bench failed on
it. Mutants caught 29 of 30 and 19 of 20 in control, with the two survivors named above; coverage
99.77% of lines and 99.71% of branches.

The half-clock survey (``make half-clock-paths``) on run 17's slow extraction found the same 358
groups in func and 344 in mbist as run 13, none negative: the worst is +0.239 ns in func
(``table_address`` into u_ch1_format's ``macro_read``) and +0.420 ns in mbist (``bist_write`` into
u_ch0_format's ``bist_macro_read``), against +0.202 ns in run 13.

Run 18: the release
-------------------

Run 18 is the release 1.1 hand-off, at 8 threads beside the locked limits. A clean checkout of
commit 175d8b9 built the ECO and both GDS files with the Makefile's targets (``make -j3 eco-synth
eco-gds eco-base`` and the scan chain list, 67 minutes). Its 6_final.odb and 6_final.def equal run
16's byte for byte, and its GDS equals run 16's record for record (16,095,177 records) apart from the
date fields of the library and cell headers. The checkout was then brought to commit c146ec6, which
adds release 1.1's rows of runs/signoff.csv and the port-slack report and changes no input of the
layout, and ``make signoff SIGNOFF_FLAGS=--release`` found every stage up to date and ran sign-off
and the own checks in 56 minutes::

    PASS  frozen       7 of 7 items passed, 356 s
    PASS  drc          3 of 3 items passed, 2423 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 149 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS beas_tg_eco: 32 passed; not applicable: rebuilt, levels

    check_base_xor: PASS 18 base layers identical, 147 s
    check_floorplan: PASS
    scan_shift: chain 0 ok, 3451 bits through 1129 cycles intact    (chains 1 to 3 likewise)
    xsim: 4788 samples, 0 unknown
    check_spares: 460 spare gates and flops in 77 clusters, 41051 standard cells without fill and decap, 1.12%
    check_spares: 2 spare cells in use, not counted as spares
    check_spares: 4533 flops, farthest 133.3 um from a spare (u_core.u_prefetch.table_index\[0\]$_DFFE_PN0P_), 0 beyond 150 um
    check_decap: 18765 gaps of 4 sites or more, 0 without decap, 0 sites covered by no cell
    check_bclk_insertion: tree insertion 1.212 to 1.226 ns, spread 0.014 ns, window 1.1 to 1.7 ns
    check_current_density: PASS worst 32.3% of the LEF limit

Every figure of the record equals run 17's. DRC ran the main and density rules (591), the kit's
extra rules being left out at a release of over 10,000 cells. The goals give 0 cells added,
removed, resized or moved, and nets_rerouted = 7. The changed paths (eco/report.tcl) are those of
the table above, to the picosecond.

Port slack in func, from run 18's timing tables (``make port-slack``), equal to run 15's::

    vec_data, vec_valid  setup  slow +6.771 ns; fast +6.791 ns
    vec_data, vec_valid  hold   slow +0.683 ns; fast +1.437 ns
    vec_stall            setup  slow +0.039 ns; fast +3.872 ns
    vec_stall            hold   slow +3.799 ns; fast +0.210 ns
    ev*_data             setup  slow +2.547 ns; fast +3.548 ns
    ev*_data             hold   slow +2.155 ns; fast +2.230 ns
    spi_mosi             setup  slow +21.908 ns; fast +23.066 ns
    spi_mosi             hold   slow +0.547 ns; fast +0.156 ns
    spi_miso             setup  slow +17.609 ns; fast +21.245 ns
    spi_miso             hold   slow +5.224 ns; fast +1.900 ns

The continuous integration (``.ci/run`` on a clean clone of c146ec6 with an empty HOME) passed in 28
minutes, beside run 18's sign-off.

Run 19: one command
-------------------

Run 19 is a clean checkout of commit a36ae57 (release 1.1's documents of runs 17 and 18 added, no
input of the layout changed) with the one command ``make -j3 signoff SIGNOFF_FLAGS=--release`` at 8
threads, which built the ECO and both GDS files and then ran sign-off and the own checks, in
107 minutes. It ended in SIGNOFF PASS with ``--release`` (32 checks passed, record
passing) and every own check passed, with every figure and changed path equal to run 18's. The ECO
stage took about 26 minutes (detailed route 20, against 26 in run 16). Its 6_final.odb and 6_final.def equal run 18's byte for
byte.

Views
-----

``make views BEAS_BUILD=build/eco/layout SIGNOFF_DIR=build/signoff/beas_tg_eco`` on run 18 wrote 16
hand-off views in 17 minutes and read each back (``views: PASS``): the merged GDS, the netlist with
and without supply pins (207,334 instances each), the abstract LEF (67 pins, 83 bond pad shapes),
sign-off's SPEF of each corner and SDC of each mode, and an early and a late Liberty model at slow,
typical and fast, each written in an OpenSTA session that holds that corner's libraries alone. Each
model's 42 output arcs equal the netlist's latest (late model) or earliest (early model) delays, and
its 14 input checks the netlist's setup or hold slack, within 0.0001 ns. The netlist with its SPEF
and SDC gives sign-off's slack (+0.0191 ns in func and mbist, +2.0398 ns in shift, at slow). The
early models' output delays lie below the late ones' by up to 0.051 ns at slow, 0.036 ns at typical
and 0.023 ns at fast (``ev0_clk``), which is what hold read through a late-only model of release 1.0
gave away. ``make check-bad-models`` on these views caught all five damaged models (an arc deleted, a
delay raised by 0.01 ns, a hold check deleted, the late delays written as early ones, and a session
with a second corner's library). The views equal those made from run 17's files, the GDS and SPEF
files' date lines aside.

What is left
------------

Nothing of the release is open. The weaknesses that stay are listed in the README.
