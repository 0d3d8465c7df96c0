# beas-tg

beas-tg is a two-channel per-pin timing generator for production testers. It takes one vector per
board clock from the pattern sequencer, looks up the vector's timing set in seven on-chip SRAMs, and
sends each channel's drive and compare edges, with their 1/64-clock fractions, to the pin electronics
over one event bus per channel. It is built flat in IHP SG13G2 with an 83-pad ring and a 137.5 MHz
timing clock, at about 31,000 cells.

![Layout, coloured by unit](runs/layout.png)

The picture shows the final routed design of release 1.2 (run 20), with decap and fill left out:
channel 1 in red (north), channel 0 in blue (south), the vector front end and SRAM registers in
green, the control units in orange, the SRAMs in light grey and the pads in purple. Unnamed logic
and repair buffers are dark grey. runs/place.png shows the placement of run 9.

## Release 1.2

Release 1.2 is laid out from synthesis with release 1.0's flow, whose clock tree stage now takes
its held sinks in name order (Layout repeatability). Its sources differ from release 1.0's in four
units:

| Unit | Change |
|---|---|
| tg_prefetch | three ready sets (head, middle and back), so the prefetch delivers one set per 2 clocks at periods of 2 clocks in a steady burst, after a skip and after a restart (doc/plan.rst, Prefetch) |
| tg_regs | only the values 1 and 2 written to TABLE_COMMAND are commands, and every other value is ignored |
| tg_vector_fifo | the tclk receiver of the FIFO overflow toggle is reset by rst_n alone, so RESET_TCLK sets no FIFO_OVERFLOW |
| tg_mbist | the memory test's row-stripe background, which release 1.1 made by metal-only ECO |

Release 1.2 is signed off on run 20, at commit beeab8d beside the locked limits: `make -f
flow/flow.mk gds` at 12 threads (83 minutes from synthesis to the GDS), then `signoff run
signoff/beas_tg.toml --record` at 8 threads, which ended in SIGNOFF PASS (30 checks passed; frozen,
rebuilt, levels and record not applicable) in 38 minutes, the kit's extra DRC rules included, and
wrote runs/signoff.csv. Every project check passed on the same database: the floorplan and scan
check (four chains of 1,191 flops), the scan shift simulation through all four chains, the reset
simulation, spares (450, 1.05%, farthest flop 134.3 um), decap in all 19,587 gaps, the bclk tree
(1.195 to 1.221 ns at slow) and current density (32.6%). Sign-off's faults check planted the
three mends' reversals and the memory test clock gate held open, and the bench caught all four.

Run 21 repeated the hand-off from a clean checkout of commit beeab8d: `make -f flow/flow.mk gds`
rebuilt the layout (a database and DEF byte for byte equal to run 20's, and a GDS equal in every
record apart from the header dates), and, brought to commit 47517f8 (documents and runs/signoff.csv
only), `make signoff SIGNOFF_FLAGS=--release` found every stage up to date and ended in SIGNOFF PASS
with `--release` (31 checks passed; frozen, rebuilt and levels not applicable; lock, faults and
record passing) and every project check passing, in 24 minutes, with figures equal to run 20's.

To rebuild, run `make signoff` in a clean checkout (add `SIGNOFF_FLAGS=--release` for the release
bars). It runs every stage from synthesis to the GDS at 12 threads, sign-off with
signoff/beas_tg.toml at 8 threads, and the project's own checks on the final database, in about two
hours. Then `make views` writes the hand-off views, `make check-bad-models` shows their read-back
failing on damaged models, and `make spare-map` writes the spare-cell table (doc/spares.rst).

Figures that moved from release 1.1: the cell count rose from 31,676 to 33,051 (the third ready entry's 260
registers and their steering), cell area from 627,860 to 659,607 um2, and power from 103.93 to
104.73 mW. Setup at slow went from +0.019 to +0.048 ns (vec_stall, now the worst path) and the
worst internal path from +0.019 to +0.069 ns, and hold from +0.052 to +0.050 ns (the removal check
of an event bus beat register's reset at fast). The first-edge latency stays at 17.86 clocks.

## Earlier releases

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
same thread count (BEAS_THREADS, 12 by default).

## Targets and results

Figures come from run 20 (commit beeab8d), recorded in runs/13-release-1.2.rst. Run 21, the release
1.2 hand-off, rebuilt the same layout byte for byte from a clean checkout, signed it off with
`--release` and gave every sign-off and own-check figure equal.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Vector rate, sustained workload | at least 50 vectors/us | 50.005 | beeab8d, run 20 (sign-off bench) |
| First-edge latency | at most 20 clocks | 17.86 at the worst of the testbench's four bclk phases at its one clock offset; 18.74 over all offsets by analysis (doc/plan.rst, Pipeline and latency) | beeab8d, run 20 (sign-off bench) |
| Periods of 2 clocks and more, vectors in the FIFO | no underrun until the FIFO runs dry | one underrun, at the end of each pattern: 16 held vectors at 2, 2.25 and 2.5 clocks, bursts of 30, 40 and 46 cycles of 2 clocks, a 12-clock cycle after 46 of 2.25, and 140 vectors at 2.75 clocks with full history queues (skips only) | beeab8d, run 20 (bench run prefetch) |
| Cells (buffers and ties aside) | about 31,000 (ceiling 62,000) | 33,051 (sign-off's logic_cells); 42,034 synthesized with ABC's buffers, 4,780 registers | beeab8d, run 20 |
| Setup at slow, routed, func and mbist | met | +0.048 ns (vec_stall); +0.069 ns internal (A_DOUT[32] of u_ch0_offset_a into read data bit 32) | beeab8d, run 20 |
| Setup at typical and fast, and in shift | met | +1.482 ns typical, +2.185 ns fast; shift +2.086 ns slow (vec_stall) | beeab8d, run 20 |
| Half-clock paths at slow | met | +0.305 ns worst of 358 groups (func), +0.321 ns of 344 (mbist) | beeab8d, run 20 (`make half-clock-paths`) |
| Hold, routed, every mode at every corner | met | +0.050 ns worst (removal at an event bus beat register, func fast); hold +0.056 ns (shift, fast), func +0.087 ns fast | beeab8d, run 20 |
| Flow report against sign-off, same database | within the record tolerance | equal to the picosecond (+0.048 ns setup at slow) | beeab8d, run 20 |
| Event bus against its forwarded clock | 6.5 ns setup, 1.0 ns hold | met in func and mbist at every corner (+2.453 ns setup, +2.219 ns hold at slow, +2.243 ns hold at fast) | beeab8d, run 20 (`make port-slack`) |
| Board-clock insertion at the 14 west port registers | 1.1 to 1.7 ns at slow, at most 3.5 ns from the pad | 1.195 to 1.221 ns tree, 1.408 ns from the pad | beeab8d, run 20 (own check) |
| SRAM pins | Liberty slew and load | met at every pin | beeab8d, run 20 |
| Slew on standard-cell nets | Liberty limits | met at every pin | beeab8d, run 20 |
| Die and core | square, set by the ring; die at most 5,760,000 um2 | 2.4 mm die (5,760,000 um2), 1.70 mm core | beeab8d, run 20 |
| Spares | about 1% of instances, every flop within 150 um | 1.05% (450 cells in 75 clusters), farthest flop 134.3 um | beeab8d, run 20 (own check) |
| Power on the workload | (measured for IR) | 104.73 mW | beeab8d, run 20 |
| Static IR drop at peak power | at most 1.6% | 1.507% VDD (18.1 mV), 1.359% VSS (16.3 mV) | beeab8d, run 20 |
| Current density at 125 C | under 70% of the LEF DC limits | 32.6% worst | beeab8d, run 20 (own check) |
| Decap in row gaps of four sites or more | every gap | 0 of 19,587 gaps without decap | beeab8d, run 20 (own check) |
| Antennas | no net over the ratio | none | beeab8d, run 20 |
| DRC and LVS of the merged GDS | clean | clean in 863 rules with the kit's extra rules and density (1,043 Pad.fR markers inside the kit's pad cells, not counted); LVS clean (25 of 25) | beeab8d, run 20 |
| Coverage | 90% of lines and branches | 99.77% lines, 99.71% branches | beeab8d, run 20 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | beeab8d, run 20 |
| Faults planted by sign-off | each caught | 4 of 4 (three mends reversed, memory test clock gate held open) | beeab8d, run 20 |
| Hand-off views | hold through the models not optimistic | an early and a late Liberty model per corner, each within 5 ps of the netlist's min or max delays and its slack; 16 views read back; early and late differ by up to 0.051 ns at slow | beeab8d, run 20 (`make views`) |

## What is closed and what is open

Closed: release 1.2, signed off on run 20 with every project check passing and its views built,
and with `--release` on run 21, and releases 1.1 and 1.0 before it (runs 18 and 15). Also closed:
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
faster (doc/interface.rst, Resets). No test runs a slower bclk, and the limit rests on the plan's
derivation (Domain reset sequence).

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
- The kit's extra DRC rules judged release 1.2 in run 20 only, a plain run with `--record`; the
  release run 21 leaves them out, as sign-off does for a release of over 10,000 cells. Run 21's
  database, DEF and GDS records equal run 20's.

## Using the repository

The continuous integration runs `.ci/run`, which installs what it needs and then calls the test
command:

    make ci

`make ci` runs the function checks (lock, design, testbench, coverage and mutants), the flow through
placement and scan stitching, `signoff run --early` on the stitched database in every mode, the
floorplan and scan target check with its damaged inputs, the scan shift simulation, the four-state
reset simulation, and the project's own checks on damaged inputs. It passed in 9 minutes on commit
c1c7324, from a clean clone with an empty HOME.

| Command | Does |
|---|---|
| `make bench` | lock, design and testbench checks on the RTL |
| `make place` | synthesis, floorplan, scan flops, power grid and placement into build/beas_tg/ |
| `make -f flow/flow.mk gds` | every stage on to scan stitching, clock trees, routing, the final database and the GDS |
| `make early` | sign-off's constraint checks on the stitched database |
| `make check-floorplan` | the floorplan and scan target check |
| `make scan-shift` | the scan shift simulation through all four chains |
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
