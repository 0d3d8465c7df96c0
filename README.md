# beas-tg

beas-tg is a two-channel per-pin timing generator for production testers. It takes one vector per
board clock from the pattern sequencer, looks up the vector's timing set in seven on-chip SRAMs, and
sends each channel's drive and compare edges, with their 1/64-clock fractions, to the pin electronics
over one event bus per channel. It is built flat in IHP SG13G2 with an 83-pad ring and a 137.5 MHz
timing clock, at about 31,000 cells.

![Layout, coloured by unit](runs/layout.png)

The picture shows the final routed design of release 1.1 (run 16, whose database run 18 rebuilt
byte for byte), with decap and fill left out: channel 1 in
red (north), channel 0 in blue (south), the vector front end and SRAM registers in green, the
control units in orange, the SRAMs in light grey and the pads in purple. Unnamed logic and repair
buffers are dark grey. runs/place.png shows the placement of run 9.

## Release 1.1

Release 1.1 changes the memory test's data background from solid to a row stripe, as a metal-only
ECO on the release 1.0 layout. With solid backgrounds an SRAM whose read does not fire at a word
passes the test, because its output keeps the previous read, which expects the same value (only
words 0 and 255 were caught). With the row stripe the written and expected value is XORed with the
lowest word address bit, so each read of a March element expects the complement of the read
before it, and the memory test reports such an SRAM in its FAIL bits. doc/interface.rst gives the
values at each word and the faults that the test catches.

The release 1.0 sources stay frozen, so that `make signoff-base` still rebuilds the 1.0 layout from
them. The change lives in eco/:

| File | Content |
|---|---|
| eco/patches/01-mbist-row-stripe.patch | tg_mbist: the XOR at the pattern register, and an assertion that the memory test clock gate is closed while no test is selected or running |
| eco/patches/02-bench-no-fire-read.patch | the SRAM fault model's read that does not fire, its memory test cases, and checks at the SRAM pins of the memory test's start latency and of A_BIST_REN in writes |
| eco/base/ | the release 1.0 final database and scan chain list as handed over (run 15), under xz, with their sha256 and how they were made |
| eco/metal_eco.tcl | the metal-only ECO stage on that database |
| eco/report.tcl | the changed paths in mbist, at slow for setup and at fast for hold, on an extraction made after the ECO's route |
| signoff/beas_tg_eco.toml | the release 1.1 sign-off: the same limits, the patched sources, the synthesis of the patched RTL for equiv, and a `[frozen]` table on the 1.0 database |

`make eco-source` applies the patches to a copy of the sources in build/eco/src, and the ECO stage
finds the pattern register, its element[0] and address[0] sources and the nearest spare cluster with
a free inverter and mux2 by query. On the archived database this is cluster 8, whose mux2 lies 116.5
um (Manhattan, summed) from the three registers. The stage connects its inverter and mux2 as the
XOR, routes only the five changed nets on Metal1 to Metal5 (element[0], address[0], the cluster's
tie net and the two new nets), and stops if any cell was added, removed, moved or resized. No
detailed placement runs. The GDS steps are the flow's own, run on the ECO's database and, for the
XOR, on the archived one.

Release 1.1 is signed off on run 18, at 8 threads beside the locked limits. A clean checkout of
commit 175d8b9 built the ECO and both GDS files with the Makefile's own targets (67 minutes); it was
then brought to commit c146ec6, which adds only release 1.1's rows of runs/signoff.csv and the
port-slack report (no input of the layout), and `make signoff SIGNOFF_FLAGS=--release` found every
stage up to date and ran sign-off and the own checks (56 minutes). Sign-off ended in SIGNOFF PASS
with `--release` (32 checks passed, rebuilt and levels not applicable; lock, frozen 7 of 7, goals,
faults and record passing), and every project check passed on the same files:
the changed paths, the base-layer XOR (18 layers below Metal1 identical to release 1.0), the
floorplan and scan check, the scan shift simulation through all four chains, the patched RTL's
reset simulation, spares (460 unused, 1.12%, farthest flop 133.3 um; spare_8_inv and spare_8_mux2
in use as planned), decap in all 18,765 gaps, the bclk tree (1.212 to 1.226 ns) and current density
(32.3%). Setup is +0.019 ns at slow and hold +0.052 ns at fast, as in release 1.0: in mbist the path
into the pattern register went from +6.183 to +5.875 ns of setup at slow and from +0.226 to +0.282
ns of hold at fast, and the mode's worst slack stayed at +0.019 ns and +0.090 ns. `make views` on run
18 wrote 16 hand-off views, each read back (PASS), with an early and a late Liberty model per
corner; the early model's output delays are up to 0.051 ns below the late one's at slow
(runs/12-release-1.1.rst).

Run 19 repeated the hand-off in the plainest form: a clean checkout of commit a36ae57 and one
command, `make -j3 signoff SIGNOFF_FLAGS=--release`, at 8 threads beside the locked limits. It
ended in SIGNOFF PASS with `--release` (32 checks passed) and every project check passing, in
107 minutes, with a 1.1 database and DEF byte for byte equal to run 18's.

The ECO repeats: run 18 rebuilt the 1.1 database and DEF byte for byte equal to those of run 16, a
clean checkout of commit 42926d7, whose sign-off was stopped without a verdict. Run 17 signed off
run 16's files with `--record` (SIGNOFF PASS, 31 checks) to write runs/signoff.csv; being no
release, it also ran the kit's extra DRC rules, which a `--release` run of over 10,000 cells leaves
out, and they left no marker (863 rules, 117 minutes in all).

To rebuild, run `make signoff` in a clean checkout (add `SIGNOFF_FLAGS=--release` for the release
bars). It unpacks and checks the archived 1.0 database, synthesizes the patched RTL for equiv, runs
the ECO stage and the flow's GDS steps on both layouts, then sign-off with the release 1.1
configuration and the project's own checks on the ECO's database, the changed paths and the
base-layer XOR among them: about two hours at 8 threads with `--release` (run 18), and three
without, since a plain run includes the kit's extra DRC rules. Then `make views
BEAS_BUILD=build/eco/layout SIGNOFF_DIR=build/signoff/beas_tg_eco` writes the hand-off views, and
`make spare-map BEAS_BUILD=build/eco/layout` the spare-cell table. No 1.0 layout stage runs again.

## Release 1.0

The release 1.0 hand-off is run 15: `make signoff SIGNOFF_FLAGS=--release` in a clean checkout
of commit dc783d6 beside the locked limits, at 8 threads, one uninterrupted run. It ended in
SIGNOFF PASS with `--release` (30 checks passed; frozen, rebuilt, levels and faults not
applicable; lock and record passing), and every project check passed on the same database: setup
+0.019 ns at slow (A_DOUT[28] of u_ch0_offset_a into read data bit 28), hold +0.052 ns (shift,
fast), bclk tree 1.212 to 1.226 ns, IR drop 1.48%, current density 32.3%, decap in every gap,
spares 1.13% with the farthest flop at 133.3 um, DRC and LVS clean. It took 376 minutes on a
machine that ran other jobs beside it.
`make views` then built its 13 hand-off views with that commit's scripts and read each back: the
netlist with its SPEF and SDC in OpenSTA gives +0.0191 ns (func and mbist) and +2.0398 ns (shift)
at slow, equal to sign-off, and each of the 40 event bus arcs of the Liberty models equals the
netlist's late delay. Its final
database and scan chain list went into eco/base, from which release 1.1 starts.

Release 1.0 was first signed off on run 13, a working build that carried run 12's ECO database
through the trim stage (SIGNOFF PASS with `--release`, setup +0.043 ns at slow). That database was
on a machine that has since been replaced, and the layout does not repeat from the stage scripts
(below), so run 13 can no longer serve as the base of a metal-only change, and the hand-off now
names run 15. Run 14, a clean checkout resumed from the ECO stage, is kept in runs/runs.rst.

To rebuild release 1.0's layout from its frozen sources, run `make signoff-base`. In run 15 the
stages took 7 minutes from synthesis to scan stitching, 13 for the clock tree and global route, 113
for routing with its antenna rounds, 100 for the ECO, 54 for the trim stage, 36 for the final
database and the GDS, and 55 for sign-off and the own checks. It gives a layout that meets the same
limits but is not run 15's, for the reason below.

## Layout repeatability

Two clean builds of the release commit at 8 threads (run 15 and a second build stopped after
global route) were compared stage by stage on what each stage writes: the synthesized netlist, and
the DEF, Verilog and object order written from each database. Synthesis gave the same netlist (only
the `src` attributes name the checkout), and floorplan, scan flops, power grid, placement and scan
stitching gave byte-equal databases. The clock tree stage is the first that differs: its DEF and
timing reports are equal, but 12 buffers that it hangs beside held sinks, and their nets, lie in
another order inside the database, because flow/cts.tcl takes those sinks in `lsort` order of their
Tcl handles, which are memory addresses. Global route then gave equal guides, overflow, antenna and
timing reports, but detailed route parted in its first iteration (7,717 against 7,638 violations at
half of iteration 0). Detailed route of run 15's own global-route database, repeated in a session
of its own at 8 threads, matched run 15 through iteration 0 (38,623 violations), so the router
repeats on an equal database, and the handle order is the only difference found in its input.

No setting makes two builds agree. `setarch -R` repeats one command in one environment, but
another path or environment gives another fixed order. Sorting the held sinks by name made the
clock tree stage repeat byte for byte in two trial runs, but that changes a stage script of the
frozen 1.0 layout, so it is not made here. Release 1.1 starts from the archived database instead,
and its ECO stage orders nothing by handle: three clean checkouts (runs 16, 18 and 19) built equal 1.1
databases and DEFs, byte for byte.

## Targets and results

Figures come from run 18, the release 1.1 hand-off (commit c146ec6, SIGNOFF PASS with `--release`,
recorded in runs/12-release-1.1.rst), unless the row names another run. Run 19, the same release
built from a clean checkout of a36ae57 with one `make signoff`, gave every sign-off figure equal. Rows that name run 13
(commit 57cbc37, runs/11-trim.rst) measure what the later runs did not measure again.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Vector rate, sustained workload | at least 50 vectors/us | 50.005 | c146ec6, run 18 (sign-off bench) |
| First-edge latency, worst of all four bclk phases | at most 20 clocks | 17.86 | c146ec6, run 18 (sign-off bench) |
| Cells (synthesized, ABC buffers removed) | about 31,000 (ceiling 62,000) | 31,676 at HQ_DEPTH 12 in the release 1.0 netlist, which the 1.1 layout keeps (run 15: sign-off's logic_cells 31,676); the synthesis of the patched RTL that equiv compares with: 31,612 | dc783d6, run 15; c146ec6, run 18 |
| Setup at slow, routed, func and mbist | met | +0.019 ns (A_DOUT[28] of u_ch0_offset_a into read data bit 28); vec_stall +0.039 ns | c146ec6, run 18 |
| Setup at typical and fast, and in shift | met | +1.570 ns typical, +2.246 ns fast; shift +2.040 ns slow | c146ec6, run 18 |
| Half-clock paths at slow | met | +0.239 ns worst of 358 groups (func), +0.420 ns of 344 (mbist); the SPI read-back is full-clock | 175d8b9, run 17 on run 16's database, which run 18 equals (`make half-clock-paths`) |
| Hold, routed, every mode at every corner | met | +0.052 ns worst (shift, fast); func +0.108 ns fast | c146ec6, run 18 |
| Flow report against sign-off, same database | within the record tolerance | equal to the picosecond (-0.047 ns setup at slow) | ca6ff16, run 12; bbaa4f2, run 11 |
| Event bus against its forwarded clock | 6.5 ns setup, 1.0 ns hold | met in func and mbist at every corner (+2.547 ns setup, +2.155 ns hold at slow, +2.230 ns hold at fast) | c146ec6, run 18 (`make port-slack`) |
| Board-clock insertion at the 14 west port registers | 1.1 to 1.7 ns at slow, at most 3.5 ns from the pad | 1.212 to 1.226 ns tree, 1.411 ns from the pad | c146ec6, run 18 (own check) |
| SRAM pins | Liberty slew and load | met at every pin | c146ec6, run 18 |
| Slew on standard-cell nets | Liberty limits | met at every pin | c146ec6, run 18 |
| Die and core | square, set by the ring; die at most 5,760,000 um2 | 2.4 mm die (5,760,000 um2), 1.70 mm core | c146ec6, run 18 |
| Spares | about 1% of instances, every flop within 150 um | 1.12% (460 unused cells in 77 clusters, 2 in use by the ECO), farthest flop 133.3 um | c146ec6, run 18 (own check) |
| Power on the workload | (measured for IR) | 103.93 mW | c146ec6, run 18 |
| Static IR drop at peak power | at most 1.6% | 1.48% VDD (17.7 mV), 1.317% VSS (15.8 mV) | c146ec6, run 18 |
| Current density at 125 C | under 70% of the LEF DC limits | 32.3% worst (was 73.6% in run 11) | c146ec6, run 18 (own check) |
| Decap in row gaps of four sites or more | every gap | 0 of 18,765 gaps without decap | c146ec6, run 18 (own check) |
| Antennas | no net over the ratio | none | c146ec6, run 18 |
| DRC and LVS of the merged GDS | clean | clean in the main and density rules (1,043 Pad.fR markers inside the kit's pad cells, not counted); LVS clean (25 of 25). The kit's extra rules, which a release run leaves out, clean in run 17 | c146ec6, run 18; 175d8b9, run 17 (extra rules) |
| Coverage | 90% of lines and branches | 99.77% lines, 99.71% branches | c146ec6, run 18 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | c146ec6, run 18; 27 of 30, 18 of 20 on the 1.0 sources in run 15 |
| Setup and hold at slow and fast, release 1.0 hand-off | met | +0.019 ns setup (read data bit 28 of u_ch0_offset_a), +0.052 ns hold (shift, fast); SIGNOFF PASS with `--release` | dc783d6, run 15 |
| Metal-only change, release 1.1 | base layers, placement, clock tree, pins, outline and ports of 1.0 kept; no cell added, removed, moved or resized | sign-off frozen passes (7 of 7), the four cell goals are 0 and nets_rerouted is 7; the stage's own check finds all 207,334 cells unchanged | c146ec6, run 18 |
| Layers below Metal1, 1.1 against 1.0 | identical | 18 layers identical (scripts/check_base_xor.py) | c146ec6, run 18 (own check) |
| Memory test, SRAM read that does not fire | reported in FAIL | caught at word 165 in a 256x64, a 256x32 and a 256x16 SRAM; release 1.0 misses all three | c146ec6, `make eco-escape` in CI |
| Changed paths in mbist | met | into the pattern register +5.875 ns setup (slow), +0.282 ns hold (fast) | c146ec6, run 18 (eco/report.tcl) |
| Hand-off views, release 1.1 | hold through the models not optimistic | an early and a late Liberty model per corner, each within 5 ps of the netlist's min or max delays; 16 views read back | c146ec6, run 18 (`make views`) |

## What is closed and what is open

Closed: release 1.1, signed off with `--release` on run 18 with every project check passing and its
views built, and release 1.0 before it (run 15). Also closed: the specification and its three reviews, the RTL of every unit, the testbench with its
model (all eleven runs pass), the constraints of the three modes, the flow from synthesis to the GDS
with a routed ECO stage, scan stitching with its shift simulation, and the project's own checks, each
shown failing on a damaged input. The RTL is frozen at commit 6905ee3. Release 1.1 changes it only
through eco/patches, to close the memory test's escape of an SRAM read that does not fire, and
tests the patched copy. The SPI read-back of the TABLE_DATA registers now comes from a rising-edge
copy, because the half-clock survey of run 11 (`make half-clock-paths`) showed it as the only
half-clock path that served neither SRAM hold nor the event bus, and the only one with negative
slack; on release 1.1's layout (run 17) the survey's worst group is +0.239 ns. The SRAM wrappers' falling-edge registers
carry keep, so that each SRAM has its own address and memory test registers.

A trim stage follows the routed ECO. It extracts the ECO's result and mends what the ECO timed
on estimates: a bclk root delay where the extracted tree falls under its window, a buffer beside
each driver whose net breaks a slew limit, and larger cells on paths under 0.05 ns of setup, each
size judged on the extracted wires. On run 12's ECO database it took setup from -0.047 to
+0.043 ns, cleared the six slow pins and brought the bclk tree into its window (run 13).

The flow now times every stage on sign-off's parasitic basis (capacitance times 1.12 at slow and
0.88 at fast, 20 ohm a cut), and its report of a final database equals sign-off's slack (run 11:
-0.108 ns setup and +0.342 ns hold at slow, +2.060 ns and +0.109 ns at fast, on both sides).

Weaknesses found and left as they are:

- The placement stage's buffers at the SRAM data pins are never made: flow/place.tcl names each
  pin with an escaped bus index, OpenSTA finds no such pin, and the stage prints that 256 pins were
  buffered while each insert_buffer only warns (RSZ-3015). The ECO buffers the long and shared
  SRAM data nets instead. The script is left as it ran, since changing it restarts the layout.
- The clock tree stage still splits the TABLE_DATA registers' outputs for a read-back path that no
  longer exists (64 extra buffers).
- A reader that times the event bus against ev0_clk or ev1_clk through the Liberty models sees a
  launch at every tclk rise, which makes its setup check one period tighter than the divider
  allows. Release 1.0's models also hold only the late delay on every arc, so hold read through
  them is optimistic by the netlist's early-late spread (up to 0.051 ns at slow on run 12);
  release 1.1 hands over an early and a late model per corner.
- The trim stage repeats the ECO's steps for clearing room, refilling decap and routing the
  changed nets in its own copy, so that the ECO's script, and with it every layout before the
  trim stage, stays as it ran.
- The bench replaces the kit's SRAM core model with its own copy of that behaviour
  (tb/sram_fault_model.sv), so that it can plant faults. It goes in through `[sim] models`, which
  sign-off documents for delay lines, oscillators and own cells, because the locked `[[macro]]`
  entries cannot name a model.
- Two mutants survive on release 1.1 (29 of 30, and 19 of 20 in control logic). A dispatch tag bit
  stuck at 1 shows only with tclk under about 100 MHz against the 50 MHz bclk, outside the
  specification. `ranking` without its reset takes its reset value at the first tclk edge inside
  any reset, which always spans two edges, so no input sequence shows it at a port. The memory
  test clock gate held open and A_BIST_REN high in BIST writes, which survived on release 1.0, are
  caught on 1.1 by checks at the SRAM pins of the bench's own SRAM model, and the escape of a read
  that does not fire is closed by the row stripe. The assertion on the clock gate's enable does
  not reach sign-off's mutants, which are simulated from a netlist without assertions.
- The spare check is told which spares the ECO connects (spare_8_inv and spare_8_mux2, in
  eco/eco.mk), while the ECO stage picks its cluster by query. A change of the archived database or
  of the stage that picked another cluster fails the check until the list follows.
- The bench's stopped-test check accepts either a solid or a row-stripe background, so on its own
  it does not tell which one the RTL uses. The read that does not fire pins the row stripe.
- The constraints time port budgets against the pad pins, which is sign-off's default at pads, so
  they do not use at_mean_arrival.
- The kit's extra DRC rules judged release 1.1 in run 17 only, a plain run on run 16's files; the
  release run 18 leaves them out, as sign-off does for a release of over 10,000 cells. Run 16's
  database and DEF equal run 18's byte for byte, and their GDS files differ in the header dates
  alone. runs/signoff.csv's release 1.1 rows come from run 17, and run 18's figures equal them.

## Using the repository

The continuous integration runs `.ci/run`, which installs what it needs and then calls the test
command:

    make ci

`make ci` runs the function checks (lock, design, testbench, coverage and mutants) of release 1.0's
sources and of the patched copy, the memory test escape on both RTL versions, the four-state reset
simulation of both, the flow through placement and scan stitching, `signoff run --early` on the
stitched database in every mode, the floorplan and scan target check with its damaged inputs, the
scan shift simulation, and the project's own checks on damaged inputs. It passed in 28 minutes at 8
threads on commit c146ec6, at low priority beside a sign-off run, from a clean clone with an empty
HOME.

| Command | Does |
|---|---|
| `make bench` | lock, design and testbench checks on the RTL |
| `make place` | synthesis, floorplan, scan flops, power grid and placement into build/beas_tg/ |
| `make -f flow/flow.mk gds` | every stage on to scan stitching, clock trees, routing, the final database and the GDS |
| `make early` | sign-off's constraint checks on the stitched database |
| `make check-floorplan` | the floorplan and scan target check |
| `make scan-shift` | the scan shift simulation through all four chains |
| `make signoff` | release 1.1: the ECO on the archived 1.0 database, both GDS files, the full sign-off run with signoff/beas_tg_eco.toml, then the changed paths, the base-layer XOR and each of the project's own checks on the ECO's database |
| `make signoff-base` | release 1.0: every stage to the GDS from the frozen sources, the full sign-off run, then each of the project's own checks |
| `make eco-bench`, `make eco-function` | the function checks of the patched sources in build/eco/src |
| `make eco-escape` | the memory test alone on the 1.0 RTL with the bench patch (it must miss the read that does not fire) and on release 1.1 (it must report it) |
| `make eco-xsim` | the four-state reset simulation of the patched RTL |
| `make views` | the hand-off views of the final database into build/beas_tg/views (or BEAS_BUILD's views), each read back in the tool that uses it: the merged GDS, the netlist with and without supply pins, the abstract LEF, an early and a late Liberty model at slow, typical and fast (each within 5 ps of the netlist's earliest or latest delays and its hold or setup slack), sign-off's SPEF of each corner (one extraction rule file, so they differ only in their capacitance scale) and sign-off's SDC of each mode. `make check-bad-models` then shows the model check failing on damaged models |
| `make spare-map` | doc/spares.rst, the spare-cell clusters of the final database |
| `make check-base-xor BASE_GDS=... ECO_GDS=...` | the XOR of every layer below Metal1 between a layout and its metal-only ECO |
| `make port-slack` | the worst slack of each port group at slow and fast, from a sign-off run's timing tables (SIGNOFF_OUT) |
| `make half-clock-paths` | every group of half-clock paths with its worst slack on sign-off's slow SPEF |

Stages rebuild when the content of their inputs changes, so a fresh checkout over a kept build folder
redoes only what changed.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which judges the design against the limits in
  signoff/beas_tg.limits.toml (only SIGNOFF PASS is signed off)
- OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang
- Verilator and Icarus Verilog
- KLayout with its Python module
- the IHP SG13G2 process kit ($PDK_ROOT/ihp-sg13g2) with its standard cells, I/O cells and SRAMs

Targets that the sign-off command does not measure are checked by the project's own scripts under
scripts/ and tests/, each shown failing on a damaged input by tests/checks/bad_inputs.sh,
tests/checks/base_xor.sh, tests/check_floorplan_faults.sh and tests/scan_shift/faults.sh. Items still open stand in
signoff/pending with their figures.

## Documents

| File | Content |
|---|---|
| doc/interface.rst | ports, formats, rules and registers, enough to verify from |
| doc/plan.rst | floorplan, clocking, pipeline and latency, resets, derived sizes and margins |
| doc/pinout.rst | all 83 pads in order per side, with cell, direction, drive and position |
| doc/integration.rst | the guide for board and test engineers: supplies, reset, clocks, bus timing, tables, memory test, scan and measured figures |
| doc/spares.rst | the spare-cell clusters of the final database (generated by `make spare-map`) |
| doc/design_review.rst | findings of the plan's reviews and what covers each |
| runs/runs.rst | the table of runs and a record of each run that decided something |
