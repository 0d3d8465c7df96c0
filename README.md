# beas-tg

beas-tg is a two-channel per-pin timing generator for production testers. It takes one vector per
board clock from the pattern sequencer, looks up the vector's timing set in seven on-chip SRAMs, and
sends each channel's drive and compare edges, with their 1/64-clock fractions, to the pin electronics
over one event bus per channel. It is built flat in IHP SG13G2 with an 83-pad ring and a 137.5 MHz
timing clock, at about 31,000 cells.

![Layout, coloured by unit](runs/layout.png)

The picture shows the final routed design of release 1.4 (run 23; byte for byte equal to run 22's
picture), with decap and fill left out:
channel 1 in red (north), channel 0 in blue (south), the vector front end and SRAM registers in
green, the control units in orange, the SRAMs in light grey and the pads in purple. Unnamed logic
and repair buffers are dark grey. runs/place.png shows the placement of run 9.

## Release 1.4

Release 1.4 has release 1.3's RTL, floorplan and pad ring. The core ring's two 10 um loops stand
5 um apart and 1 um outside the core (flow/pdn.tcl), as the kit's recommended rule TM2.bR asks
beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um, and the design is
laid out again from the power grid stage on. Release 1.3's loops stood 2 um apart and break TM2.bR
at two places (`beas_tg:drc:rule/TM2.bR` at (1199.76, 332.76) and (1199.76, 2063.76) um), which
sign-off's drc does not show: its deck hides a pair of wide lines (see the weaknesses below, and
runs/15-release-1.4.rst). `make check-wide-spacing` measures TM2.bR and the kit's other wide-line
rules built the same way (M1.e, M1.f, Mn.e and Mn.f on Metal2 to Metal5) without that blind spot,
in CI on the placed design and in `make signoff` on the final GDS.

Release 1.4 is signed off on run 23, at commit 87dc1ec beside the locked limits: `make -f
flow/flow.mk gds` at 12 threads in a new build folder, whose every stage printed the same setup slack
at slow as run 22's, then `signoff run signoff/beas_tg.toml --record` at 8 threads, which ended in SIGNOFF
PASS (30 checks passed; frozen, rebuilt, levels and record not applicable), the kit's extra DRC
rules included, and wrote runs/signoff.csv. Sign-off's faults check planted six faults and the bench
caught all six. `signoff run --release` on the same database at commit 3ee108d also ended in
SIGNOFF PASS (31 checks passed, the record's 22 figures among them; the extra DRC rules left out, as
a release of over 10,000 cells does). Every project check passed on the same database: the floorplan and scan check (four
chains of 1,191 flops), the scan shift simulation through all four chains, the reset simulation,
spares (462, 1.08%, farthest flop 139.1 um), decap in all 19,595 gaps, the bclk tree (1.190 to
1.205 ns at slow), current density (32.7%), the pad ring DRC (no counted marker of either deck) and
the wide-line spacing check (none of 11 rules broken).

To rebuild, run `make signoff` in a clean checkout (add `SIGNOFF_FLAGS=--release` for the release
bars). It runs every stage from synthesis to the GDS at 12 threads, sign-off with
signoff/beas_tg.toml at 8 threads, and the project's own checks on the final database, in about
three hours on this machine (run 23's layout took two hours, sign-off 42 minutes and the own checks
30). Then `make views` writes the hand-off views, `make check-bad-models` shows their
read-back failing on damaged models, and `make spare-map` writes the spare-cell table
(doc/spares.rst).

Figures that moved from release 1.3: setup at slow from +0.0656 to +0.0654 ns (vec_stall), hold in
func at fast from +0.073 to +0.075 ns (`spi_mosi`) and the VDD IR drop from 1.395% to 1.420%. Area,
cells, power, the worst hold (+0.061 ns), the internal setup (+0.146 ns) and every other port figure
are unchanged.

## Earlier releases

Release 1.3 (run 22, commit 0b014a0, README at commit 40530d9) kept every supply pad 10 um from its
neighbours, since some of the kit's supply pads break Cnt.b and TV2.b where they abut a pad, added
`make check-ring-drc`, and added two bench cases that catch one-line faults in the merger and the
reset sequencer (runs/14-release-1.3.rst). Its core ring breaks TM2.bR at two places.

Release 1.2 (runs 20 and 21, commits beeab8d and 47517f8, README at commit 292d618) mended three
faults of release 1.1's RTL in tg_prefetch (three ready sets), tg_regs (TABLE_COMMAND only 1 or 2)
and tg_vector_fifo (the overflow receiver on rst_n alone), and synthesized the memory test's row
stripe. Its ring breaks the kit's Cnt.b where supply pads abut (doc/design_review.rst, V1).

Release 1.1 (runs 18 and 19, commit c146ec6 and a36ae57) was a metal-only ECO on the release 1.0
layout that added the row stripe from two spare cells. Its patches, stage scripts and
configuration stay in eco/ and signoff/beas_tg_eco*.toml, with its base-layer XOR in
scripts/check_base_xor.py and tests/checks/base_xor.sh, outside this release's build and CI. They
run at commit d89568d, where eco/base still holds the archived 1.0 database and `make signoff`
builds and signs off release 1.1 (runs/12-release-1.1.rst). Release 1.0 is run 15, `make signoff`
at commit dc783d6.

## Layout repeatability

The clock tree stage takes the held sinks (the SRAM clock pins, the test clock mux inputs and the
memory test clock gate, which it hangs on the register tree after building it) in name order. Up
to release 1.1 it took them in the order of their Tcl handles, which follows memory addresses, so
the stage's database differed from build to build and detailed route parted in its first
iteration.

Run 21, a clean checkout of the same commit in another folder, built every stage again at the same
thread count. Its synthesized netlist differs from run 20's only in the `src` attributes, which
name the checkout. The floorplan, scan, power grid, placement, scan stitching and clock tree
databases are byte for byte equal. The global route database is 60 bytes shorter, for a reason not
traced, but detailed route of it gave a byte-equal database with the same violation count in every
iteration, and the ECO, trim and final databases and the DEF are byte for byte equal. The GDS is
equal in all 16,238,291 records apart from the date fields of its headers. Runs repeat only at the
same thread count (BEAS_THREADS, 12 by default). That was release 1.2's layout. Release 1.3 (run 22) was
built once. Run 23 (release 1.4) changed only the power grid's top metals and was built in a new build
folder on a new machine; each stage from global route to the trim stage printed the same setup slack
as run 22's (-0.186, -0.102 and +0.087 ns at slow), and hold at fast read 1 to 2 ps more from
detailed route on. Its databases were not compared byte for byte with
run 22's, which were not kept.

## Targets and results

Figures come from run 23 (layout inputs and sign-off at commit 87dc1ec), recorded in
runs/15-release-1.4.rst.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Vector rate, sustained workload | at least 50 vectors/us | 50.005 | 87dc1ec, run 23 (sign-off bench) |
| First-edge latency | at most 20 clocks | 17.86 at the worst of the testbench's four bclk phases at its one clock offset; 18.74 over all offsets by analysis (doc/plan.rst, Pipeline and latency) | 87dc1ec, run 23 (sign-off bench) |
| Periods of 2 clocks and more, vectors in the FIFO | no underrun until the FIFO runs dry | one underrun, at the end of each pattern: 16 held vectors at 2, 2.25 and 2.5 clocks, bursts of 30, 40 and 46 cycles of 2 clocks, a 12-clock cycle after 46 of 2.25, and 140 vectors at 2.75 clocks with full history queues (skips only) | 87dc1ec, run 23 (bench run prefetch) |
| Edges across the time base's 2048-clock boundary | every edge at its time | every edge on time, no LATE, across bit 11 rising and across the wrap | 87dc1ec, run 23 (bench run prefetch) |
| Cells (buffers and ties aside) | about 31,000 (ceiling 62,000) | 33,051 (sign-off's logic_cells); 42,034 synthesized with ABC's buffers, 4,780 registers | 87dc1ec, run 23 |
| Setup at slow, routed, func and mbist | met | +0.065 ns (vec_stall); +0.146 ns internal (A_DOUT[38] of u_ch0_offset_a into read data bit 38) | 87dc1ec, run 23 |
| Setup at typical and fast, and in shift | met | +1.436 ns typical, +2.159 ns fast; shift +2.091 ns slow (vec_stall) | 87dc1ec, run 23 |
| Half-clock paths at slow | met | +0.178 ns worst of 360 groups (func), +0.239 ns of 346 (mbist) | 87dc1ec, run 23 (`make half-clock-paths`) |
| Hold, routed, every mode at every corner | met | +0.061 ns worst (shift, fast, SPI shift register); func +0.075 ns fast (spi_mosi); removal +0.126 ns fast | 87dc1ec, run 23 |
| Flow report against sign-off, same database | within the record tolerance | equal to the picosecond (+0.065 ns setup at slow, +0.075 ns func hold at fast) | 87dc1ec, run 23 |
| Event bus against its forwarded clock | 6.5 ns setup, 1.0 ns hold | met in func and mbist at every corner (+2.396 ns setup, +2.460 ns hold at slow, +2.315 ns hold at fast) | 87dc1ec, run 23 (`make port-slack`) |
| Board-clock insertion at the 14 west port registers | 1.1 to 1.7 ns at slow, at most 3.5 ns from the pad | 1.190 to 1.205 ns tree, 1.381 ns from the pad | 87dc1ec, run 23 (own check) |
| SRAM pins | Liberty slew and load | met at every pin (the trim stage buffers any SRAM input over 97% of its slew limit) | 87dc1ec, run 23 |
| Slew on standard-cell nets | Liberty limits | met at every pin | 87dc1ec, run 23 |
| Die and core | square, set by the ring; die at most 5,760,000 um2 | 2.4 mm die (5,760,000 um2), 1.70 mm core | 87dc1ec, run 23 |
| Spares | about 1% of instances, every flop within 150 um | 1.08% (462 cells in 77 clusters), farthest flop 139.1 um | 87dc1ec, run 23 (own check) |
| Power on the workload | (measured for IR) | 104.65 mW | 87dc1ec, run 23 |
| Static IR drop at peak power | at most 1.6% | 1.420% VDD (17.0 mV), 1.359% VSS (16.3 mV) | 87dc1ec, run 23 |
| Current density at 125 C | under 70% of the LEF DC limits | 32.7% worst | 87dc1ec, run 23 (own check) |
| Decap in row gaps of four sites or more | every gap | 0 of 19,595 gaps without decap | 87dc1ec, run 23 (own check) |
| Antennas | no net over the ratio | none | 87dc1ec, run 23 |
| DRC and LVS of the merged GDS | clean | clean in 863 rules with the kit's extra rules and density (1,043 Pad.fR markers inside the kit's pad cells, not counted); LVS clean (25 of 25) | 87dc1ec, run 23 |
| DRC of the pad ring inside the pads (own check) | clean | no counted marker of the kit's main or maximal deck; noted: Pad.fR (1,043), Pad.kR (576) and Pad.d1R (4) at the kit's bond pad, metal1_pin_Offgrid (12) in the kit's clamp cells | 87dc1ec, run 23 (`make check-ring-drc`) |
| Wide-line spacing over the whole GDS (own check) | TM2.bR, M1.e, M1.f, Mn.e, Mn.f of the kit, also where its deck does not show them | none of 11 rules broken (run 22's GDS broke TM2.bR at 2 places) | 87dc1ec, run 23 (`make check-wide-spacing`) |
| Coverage | 90% of lines and branches | 99.77% lines, 99.71% branches | 87dc1ec, run 23 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 87dc1ec, run 23 |
| Faults planted by sign-off | each caught | 6 of 6 (three mends reversed, memory test clock gate held open, merger wrap compare, queued tclk reset dropped) | 87dc1ec, run 23 |
| Hand-off views | hold through the models not optimistic | an early and a late Liberty model per corner, each read back against the netlist; 16 views written and read back (PASS), five damaged models caught by `make check-bad-models` | 87dc1ec, run 23 (`make views`) |

## What is closed and what is open

Closed: release 1.4, signed off on run 23 with every project check passing, and releases 1.3,
1.2, 1.1 and 1.0 before it (runs 22, 20 and 21, 18, 15); release 1.3's GDS breaks TM2.bR, which
its sign-off did not show. Also closed:
the specification and its three reviews, the RTL of every unit, the testbench with its model (all
twelve runs pass), the constraints of the three modes, the flow from synthesis to the GDS with a
routed ECO stage and a trim stage, scan stitching with its shift simulation, and the project's own
checks, each shown failing on a damaged input. The SPI read-back of the TABLE_DATA registers comes
from a rising-edge copy, because the half-clock survey of run 11 (`make half-clock-paths`) showed
it as the only half-clock path that served neither SRAM hold nor the event bus. The SRAM wrappers'
falling-edge registers carry keep, so that each SRAM has its own address and memory test
registers.

The trim stage follows the routed ECO. It extracts the ECO's result and mends what the ECO timed
on estimates: a bclk root delay where the extracted tree falls under its window, a buffer beside
each driver whose net breaks a slew limit, and larger cells on paths under 0.05 ns of setup, each
size judged on the extracted wires. The flow times every stage on sign-off's parasitic basis
(capacitance times 1.12 at slow and 0.88 at fast, 20 ohm a cut).

A domain reset (RESET_TCLK or RESET_BCLK) discards every vector only with bclk at 34.1 MHz or
faster (doc/interface.rst, Resets). The limit rests on the plan's derivation (Domain reset
sequence). The `resets` run drives domain resets with bclk at 500 and 1,500 ns only to check the
reset bits and the order of sequences, with no vector in flight, so no test shows the replay below
the limit.

Weaknesses found and left as they are:

- The placement stage's buffers at the SRAM data pins are never made: flow/place.tcl names each
  pin with an escaped bus index, OpenSTA finds no such pin, and the stage prints that 256 pins were
  buffered while each insert_buffer only warns (RSZ-3015). The ECO buffers the long and shared
  SRAM data nets instead (171 pins in run 20).
- The clock tree stage still splits the TABLE_DATA registers' outputs for a read-back path that no
  longer exists (64 extra buffers).
- A reader that times the event bus against ev0_clk or ev1_clk through the Liberty models sees a
  launch at every tclk rise, which makes its setup check one period tighter than the divider
  allows.
- The trim stage repeats the ECO's steps for clearing room, refilling decap and routing the
  changed nets in its own copy.
- The bench replaces the kit's SRAM core model with its own copy of that behaviour
  (tb/sram_fault_model.sv), so that it can plant faults. It goes in through `[sim] models`, which
  sign-off documents for delay lines, oscillators and own cells, because the locked `[[macro]]`
  entries cannot name a model.
- Two mutants survive (29 of 30, and 19 of 20 in control logic). A dispatch tag bit stuck at 1
  shows only with tclk under about 100 MHz against the 50 MHz bclk, outside the specification.
  `ranking` without its reset takes its reset value at the first tclk edge inside any reset, which
  always spans two edges, so no input sequence shows it at a port. The assertion on the memory
  test clock gate's enable does not reach sign-off's mutants, which are simulated from a netlist
  without assertions; sign-off's own fault with the gate held open is caught by it.
- The bench's stopped-test check accepts either a solid or a row-stripe background, so on its own
  it does not tell which one the RTL uses. The read that does not fire pins the row stripe.
- The constraints time port budgets against the pad pins, which is sign-off's default at pads, so
  they do not use at_mean_arrival.
- The testbench runs tclk and bclk at one fixed offset, so its latency run sees four bclk phases.
  The worst case over all offsets, 18.74 clocks, comes from the plan's analysis of the pipeline
  and is not simulated.
- The bench holds twelve runs, the most that sign-off takes, so a new case has to join one of them.
- Sign-off's DRC reads the kit's pads as black boxes, so it does not see contacts and vias inside
  them or where two of them meet. `make check-ring-drc` stands in for it. No signoff/pending row
  is kept for this, because sign-off's drc check passes and a row under which nothing fails must
  be removed. The ring check notes without counting Pad.fR (as sign-off does), Pad.d1R and Pad.kR
  at and inside the kit's bond pad, and grid markers on shapes inside the kit's I/O cells
  (metal1_pin_Offgrid in its clamp cells). It takes the fill out before the cut, since the cut
  slices fill squares, so fill near the pads is judged by sign-off alone.
- KLayout 0.30.8 crashed once (signal 11 in a worker thread of its deep-mode local processor)
  while the ring check ran a kit deck with four threads in CI. The ring check now runs each deck in
  one thread (threads=0). A deck took 260 to 320 s on the placed and the damaged rings (240 to
  290 s in four threads), with the same markers on the damaged ring, and up to 505 s on run 22's
  final GDS. A deck that still crashes fails the check.
- The kit's deck measures its wide-line spacing rules (M1.e, M1.f, Mn.e and Mn.f on Metal2 to
  Metal5, and the recommended TM2.bR) as a separation between a metal and its own wide part, and
  KLayout's default shielding then hides two wide lines too close together; a narrow line beside a
  wide one is still found. Sign-off's drc runs that deck, so it passed release 1.3's two TM2.bR
  places. `make check-wide-spacing` stands in for these eleven rules, with the kit's values and
  without shielding. No signoff/pending row is kept, for the same reason as for the ring check.
  Other rules of the deck that pair a layer with a part of itself were not examined.
- The merger case of the `prefetch` run relies on the first cycle after `rst_n` going to generator
  0, which the interface does not state, and on generator 1's edges having no clock to spare. A
  pipeline change of a clock or two could leave it passing without reaching the boundary case; its
  own check only confirms that a multiple of 2048 clocks lay between the generators' edges.
- The queued `RESET_TCLK` case runs with bclk at 500 ns, below the 34.1 MHz limit of domain
  resets, because within the limit no SPI frame can reach a running sequence (two CTRL writes land
  at least about 1.3 us apart, a sequence lasts at most about 0.29 us). Within the limit the fault
  that drops such a start shows at no port.
- Release 1.4 is signed off by a plain run with `--record` (run 23), which includes the kit's extra
  DRC rules, and by `signoff run --release` on the same database at commit 3ee108d (SIGNOFF PASS,
  31 checks, the recorded figures compared), which as a release of over 10,000 cells leaves the
  extra rules out. No `--release` run of release 1.3 was made.

## Using the repository

The continuous integration runs `.ci/run`, which installs what it needs and then calls the test
command:

    make ci

`make ci` runs the function checks (lock, design, testbench, coverage and mutants), the flow through
placement and scan stitching, `signoff run --early` on the stitched database in every mode, the
floorplan and scan target check with its damaged inputs, the scan shift simulation, the four-state
reset simulation, the project's own checks on damaged inputs (14), the pad ring DRC and the
wide-line spacing check on the placed design. It passed in 23 minutes on commit 87dc1ec, from a
clean clone with an empty HOME, CI=true and no standard input. CI on 1e7933f had failed at the ring
check's damaged input, where a kit deck crashed in KLayout at four threads; the ring decks now run
in one thread.

| Command | Does |
|---|---|
| `make bench` | lock, design and testbench checks on the RTL |
| `make place` | synthesis, floorplan, scan flops, power grid and placement into build/beas_tg/ |
| `make -f flow/flow.mk gds` | every stage on to scan stitching, clock trees, routing, the final database and the GDS |
| `make early` | sign-off's constraint checks on the stitched database |
| `make check-floorplan` | the floorplan and scan target check |
| `make scan-shift` | the scan shift simulation through all four chains |
| `make check-ring-drc` | the kit's main and maximal DRC decks on the pad ring cut from a GDS (RING_GDS, by default one streamed from the placed database) |
| `make check-wide-spacing` | the kit's wide-line spacing rules (M1.e, M1.f, Mn.e, Mn.f, TM2.bR) without shielding on a whole GDS (WIDE_GDS, by default the one streamed from the placed database) |
| `make signoff` | every stage to the GDS, the full sign-off run with signoff/beas_tg.toml, then each of the project's own checks on the final database |
| `make views` | the hand-off views of the final database into build/beas_tg/views (or BEAS_BUILD's views), each read back in the tool that uses it: the merged GDS, the netlist with and without supply pins, the abstract LEF, an early and a late Liberty model at slow, typical and fast (each within 5 ps of the netlist's earliest or latest delays and its hold or setup slack), sign-off's SPEF of each corner (one extraction rule file, so they differ only in their capacitance scale) and sign-off's SDC of each mode. `make check-bad-models` then shows the model check failing on damaged models |
| `make spare-map` | doc/spares.rst, the spare-cell clusters of the final database |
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
tests/check_floorplan_faults.sh and tests/scan_shift/faults.sh. Items still open stand in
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
