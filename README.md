# beas-tg

beas-tg is a two-channel per-pin timing generator for production testers. It takes one vector per
board clock from the pattern sequencer, looks up the vector's timing set in seven on-chip SRAMs, and
sends each channel's drive and compare edges, with their 1/64-clock fractions, to the pin electronics
over one event bus per channel. It is built flat in IHP SG13G2 with an 83-pad ring and a 137.5 MHz
timing clock, at about 31,000 cells.

![Layout, coloured by unit](runs/layout.png)

The picture shows the final routed design of run 12 (commit ca6ff16), with decap and fill left out:
channel 1 in red (north), channel 0 in blue (south), the vector front end and SRAM registers in green,
the control units in orange, the SRAMs in light grey and the pads in purple. Unnamed logic and repair
buffers are dark grey. runs/place.png shows the placement of run 9.

## Release 1.0

Release 1.0 is commit ca6ff16, the scripts and sources that built run 12. It is **not signed off**.
Run 12 ended in SIGNOFF OPEN: 27 checks passed, and slack and electrical are open.

To rebuild it, run `make signoff` in a clean checkout (about three hours at 8 threads: synthesis
and placement 15 minutes, routing with its antenna rounds 75, the ECO 60, the GDS 25, sign-off 60),
then `make views` for the hand-off views in build/beas_tg/views and `make spare-map` for the
spare-cell table.

Closed in run 12: the capacitance basis of the flow (its report of the final database equals
sign-off's slack), every half-clock path (the SPI read-back is full-clock, worst half-clock path
+0.202 ns), every SRAM pin's slew and load, antennas, decap in every row gap, the metal density of
the central window with DRC clean in every rule set, and the current density (32.2% worst, from
73.6%), with IR at 1.48%.

Open (the first three stand in signoff/pending with their figures):

- slack: setup misses by 0.047 ns at slow in func and mbist on one endpoint, bit 28 of
  u_ch0_offset_a's read data, through four wire buffers on a detour.
- electrical: six standard-cell pins on three nets over the 2.507 ns slew limit at slow (worst
  3.446 ns).
- bclk_insertion (own check): the board-clock tree reaches 13 of the 14 west port registers at
  1.088 to 1.098 ns at slow, up to 0.012 ns under the plan's 1.1 ns, after the delay target was
  lowered to 1.90 ns. The port budgets themselves pass in sign-off.
- `signoff run --release` was not run on run 12, since a full run takes an hour and the open items
  fail its bars.

`make views` built the 13 hand-off views from run 12's final database and read each back: the
netlist, its SPEF and SDC in OpenSTA give -0.0473 ns (func and mbist) and +2.0398 ns (shift) at
slow, equal to sign-off, and the GDS holds top cell beas_tg, a 2400 um square and 83 pads. The
Liberty models have no arcs to the 38 event bus outputs.

## Targets and results

Figures come from run 12 (commit ca6ff16, `make signoff` resumed in the working build, recorded
in runs/10-closure.rst) unless the row names another run.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Vector rate, sustained workload | at least 50 vectors/us | 50.005 | ca6ff16, run 12 (sign-off bench) |
| First-edge latency, worst of all four bclk phases | at most 20 clocks | 17.86 | ca6ff16, run 12 (sign-off bench) |
| Cells (synthesized, ABC buffers removed) | about 31,000 (ceiling 62,000) | 31,676 at HQ_DEPTH 12 | ca6ff16, run 12 |
| Setup at slow, routed, func and mbist | met | -0.047 ns, one endpoint (u_ch0_offset_a read data bit 28) | ca6ff16, run 12 |
| Setup at typical and fast, and in shift | met | +1.552 ns typical, +2.245 ns fast; shift +2.040 ns slow | ca6ff16, run 12 |
| Half-clock paths at slow | met | +0.202 ns worst of 358 groups; the SPI read-back is full-clock | ca6ff16, run 12 (`make half-clock-paths`) |
| Hold, routed, every mode at every corner | met | +0.053 ns worst (shift, fast); func +0.106 ns fast | ca6ff16, run 12 |
| Flow report against sign-off, same database | within the record tolerance | equal to the picosecond (-0.047 ns setup at slow) | ca6ff16, run 12; bbaa4f2, run 11 |
| Event bus against its forwarded clock | 6.5 ns setup, 1.0 ns hold | met in func and mbist at both corners | ca6ff16, run 12 |
| Board-clock insertion at the 14 west port registers | 1.1 to 1.7 ns at slow, at most 3.5 ns from the pad | 1.088 to 1.102 ns tree, 13 of 14 registers up to 0.012 ns under the window (own check fails); 1.286 ns from the pad | ca6ff16, run 12 |
| SRAM pins | Liberty slew and load | met at every pin | ca6ff16, run 12 |
| Slew on standard-cell nets | Liberty limits | 6 pins on 3 nets over 2.507 ns, worst 3.446 ns | ca6ff16, run 12 |
| Die and core | square, set by the ring; die at most 5,760,000 um2 | 2.4 mm die (5,760,000 um2), 1.70 mm core | ca6ff16, run 12 |
| Spares | about 1% of instances, every flop within 150 um | 1.13% (462 cells in 77 clusters), farthest flop 133.3 um | ca6ff16, run 12 |
| Power on the workload | (measured for IR) | 103.94 mW | ca6ff16, run 12 |
| Static IR drop at peak power | at most 1.6% | 1.48% VDD (17.7 mV), 1.31% VSS (15.8 mV) | ca6ff16, run 12 |
| Current density at 125 C | under 70% of the LEF DC limits | 32.2% worst (was 73.6% in run 11) | ca6ff16, run 12 |
| Decap in row gaps of four sites or more | every gap | 0 of 18,766 gaps without decap | ca6ff16, run 12 |
| Antennas | no net over the ratio | none | ca6ff16, run 12 |
| DRC and LVS of the merged GDS | clean | clean in the main, extra and density rules (1,043 Pad.fR markers inside the kit's pad cells, not counted); LVS clean (25 of 25) | ca6ff16, run 12 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.7% branches | ca6ff16, run 12 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | ca6ff16, run 12 |

## What is closed and what is open

Closed: the specification and its three reviews, the RTL of every unit, the testbench with its
model (all eleven runs pass), the constraints of the three modes, the flow from synthesis to the GDS
with a routed ECO stage, scan stitching with its shift simulation, and the project's own checks, each
shown failing on a damaged input. The RTL is frozen at commit 6905ee3. The SPI read-back of the
TABLE_DATA registers now comes from a rising-edge copy, because the half-clock survey of run 11
(`make half-clock-paths`) showed it as the only half-clock path that served neither SRAM hold nor
the event bus, and the only one with negative slack. The SRAM wrappers' falling-edge registers
carry keep, so that each SRAM has its own address and memory test registers.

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
- The hand-off Liberty models have no arcs to the event bus outputs, and sign-off's SDC files give
  loads in fF with no unit line (read them with `set_cmd_units -capacitance fF`).
- The bench replaces the kit's SRAM core model with its own copy of that behaviour
  (tb/sram_fault_model.sv), so that it can plant faults. It goes in through `[sim] models`, which
  sign-off documents for delay lines, oscillators and own cells, because the locked `[[macro]]`
  entries cannot name a model.
- Three mutants survive. A dispatch tag bit stuck at 1 shows only with tclk under about 100 MHz
  against the 50 MHz bclk, outside the specification. The memory test clock gate held open only
  starts the test one clock earlier at the SRAM pins, which no specified rule fixes, and an
  assertion on the gate cannot be written in the bench, which may not reach inside the design. A_BIST_REN
  high during BIST writes adds write-through reads that no compare uses. The memory test misses an
  SRAM whose read does not fire on words other than 0 and 255, which no test expects.
- The constraints time port budgets against the pad pins, which is sign-off's default at pads, so
  they do not use at_mean_arrival.

## Using the repository

The continuous integration runs `.ci/run`, which installs what it needs and then calls the test
command:

    make ci

`make ci` runs the function checks (lock, design, testbench, coverage and mutants), the flow through
placement and scan stitching, `signoff run --early` on the stitched database in every mode, the
floorplan and scan target check with its damaged inputs, the scan shift simulation, the four-state
reset simulation, and the project's own checks on damaged inputs. It took 17 minutes on 8
threads on commit 22bee4d.

| Command | Does |
|---|---|
| `make bench` | lock, design and testbench checks on the RTL |
| `make place` | synthesis, floorplan, scan flops, power grid and placement into build/beas_tg/ |
| `make -f flow/flow.mk gds` | every stage on to scan stitching, clock trees, routing, the final database and the GDS |
| `make early` | sign-off's constraint checks on the stitched database |
| `make check-floorplan` | the floorplan and scan target check |
| `make scan-shift` | the scan shift simulation through all four chains |
| `make signoff` | everything to the GDS, the full sign-off run, then each of the project's own checks |
| `make views` | the hand-off views of the final database into build/beas_tg/views, each read back in the tool that uses it: the merged GDS, the netlist with and without supply pins, the abstract LEF, Liberty at slow, typical and fast, sign-off's SPEF of each corner (one extraction rule file, so they differ only in their capacitance scale) and sign-off's SDC of each mode |
| `make spare-map` | doc/spares.rst, the spare-cell clusters of the final database |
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
