# beas-tg

beas-tg is a two-channel per-pin timing generator for production testers. It takes one vector per
board clock from the pattern sequencer, looks up the vector's timing set in seven on-chip SRAMs, and
sends each channel's drive and compare edges, with their 1/64-clock fractions, to the pin electronics
over one event bus per channel. It is built flat in IHP SG13G2 with an 83-pad ring and a 137.5 MHz
timing clock, at about 31,000 cells.

![Layout, coloured by unit](runs/layout.png)

The picture shows the final routed design of run 11 (commit bbaa4f2), with decap and fill left out:
channel 1 in red (north), channel 0 in blue (south), the vector front end and SRAM registers in green,
the control units in orange, the SRAMs in light grey and the pads in purple. Unnamed logic and repair
buffers are dark grey. runs/place.png shows the placement of run 9.

## Targets and results

The design is not signed off. Run 11 rebuilt it from a clean checkout with `make signoff` and ended
in SIGNOFF FAIL: 21 checks passed, grid, routing and IR passed their items but still carried
pending rows, record failed on figures that moved since run 10, and antenna, DRC, slack and
electrical stay open. The items that fail are listed in signoff/pending with their figures, and
runs/09-eco-signoff.rst records the run.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Vector rate, sustained workload | at least 50 vectors/us | 50.005 | bbaa4f2, run 11 (sign-off bench) |
| First-edge latency, worst of all four bclk phases | at most 20 clocks | 17.86 | bbaa4f2, run 11 (sign-off bench) |
| Cells (synthesized, ABC buffers removed) | about 31,000 | 31,147 at HQ_DEPTH 12 | bbaa4f2, run 11 |
| tclk setup at slow, placed, register endpoints | WNS no worse than -0.36 ns | +0.069 ns | 9ce5556, run 9 |
| Setup at slow, routed, func and mbist | met | -0.108 ns (5 endpoints, SPI read-back from TABLE_DATA) | bbaa4f2, run 11 |
| Hold, routed, every mode at every corner | met | +0.109 ns worst (fast) | bbaa4f2, run 11 |
| Event bus against its forwarded clock | 6.5 ns setup, 1.0 ns hold | met in func and mbist at both corners | bbaa4f2, run 11 |
| Board-clock insertion at the 14 west port registers | 1.1 to 1.7 ns at slow, at most 3.5 ns from the pad | 1.196 to 1.214 ns tree, under 3.5 ns from the pad | bbaa4f2, run 11 |
| Die and core | square, set by the ring | 2.4 mm die, 1.70 mm core | bbaa4f2, run 11 |
| Utilization | 52% starting density | 34.5% of the core, placer density 52% | bbaa4f2, run 11 |
| Spares | about 1% of instances, every flop within 150 um | 1.11% (444 cells in 74 clusters), farthest flop 135.0 um | bbaa4f2, run 11 |
| Power on the workload | (measured for IR) | 101.04 mW | bbaa4f2, run 11 |
| Static IR drop at peak power | at most 1.6% | 1.22% (14.6 mV) | bbaa4f2, run 11 |
| Current density at 125 C | under 70% of the LEF DC limits | 73.6% worst, 99 Metal1 rail segments above 70% | bbaa4f2, run 11 |
| Decap in row gaps of four sites or more | every gap | 301 of 18,401 gaps hold fill only (ECO windows) | bbaa4f2, run 11 |
| Antennas | no net over the ratio | 14 nets, worst 220 against 200 | bbaa4f2, run 11 |
| DRC and LVS of the merged GDS | clean | LVS clean (25 of 25); DRC two density markers (Metal2 20.1%, Metal3 22.0% in the central window) | bbaa4f2, run 11 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.7% branches | bbaa4f2, run 11 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | bbaa4f2, run 11 |

## What is closed and what is open

Closed: the specification and its three reviews, the RTL of every unit, the testbench with its
model (all eleven runs pass), the constraints of the three modes, the flow from synthesis to the GDS
with a routed ECO stage, scan stitching with its shift simulation, and the project's own checks, each
shown failing on a damaged input. The RTL is frozen at commit ea87186: the table read path that
missed by 1.368 ns in run 10 now has a holding register, and no routed miss of run 11 calls for an
RTL change. Passed in run 11: design, size, structure, placement, equiv, crossings, bench,
parasitics, corners, lvs, constrained, clocks, exceptions, sdc, rtl, coverage, power, macros, gatesim, mutants and
goals, with grid, routing and IR passing every item of their own. Of the project's own checks,
the floorplan check, the scan shift simulation, the four-state reset simulation, the spares and
the board-clock insertion passed.

Open, each listed with its figure in signoff/pending: setup at slow on five SPI read-back bits,
SRAM pin slews and one SRAM output's load, 14 antenna nets after the ECO, the metal density of the
central 800 um window, decap in the ECO's windows, and the current density of the Metal1 rails
along the core's west edge. The locked cell limit (62,000) is listed as misstating the
specification's planned size. The constraints time port budgets against
the pad pins, which is sign-off's default at pads, so they do not use at_mean_arrival. Three mutants
survive. A dispatch tag bit stuck at 1 shows only with tclk under about 100 MHz against the 50 MHz
bclk. The memory test clock gate held open only starts the test one clock earlier at the SRAM pins,
which no specified rule fixes. A_BIST_REN high during BIST writes adds write-through reads that no
compare uses. The bench's SRAM model (tb/sram_fault_model.sv) takes a stuck bit, an aliased word or a
lost write in any one SRAM, and the memory test must then name that SRAM in FAIL.

## Using the repository

The continuous integration runs `.ci/run`, which installs what it needs and then calls the test
command:

    make ci

`make ci` runs the function checks (lock, design, testbench, coverage and mutants), the flow through
placement and scan stitching, `signoff run --early` on the stitched database in every mode, the
floorplan and scan target check with its damaged inputs, the scan shift simulation, the four-state
reset simulation, and the project's own checks on damaged inputs. It takes about 13 minutes on 8
threads.

| Command | Does |
|---|---|
| `make bench` | lock, design and testbench checks on the RTL |
| `make place` | synthesis, floorplan, scan flops, power grid and placement into build/beas_tg/ |
| `make -f flow/flow.mk gds` | every stage on to scan stitching, clock trees, routing, the final database and the GDS |
| `make early` | sign-off's constraint checks on the stitched database |
| `make check-floorplan` | the floorplan and scan target check |
| `make scan-shift` | the scan shift simulation through all four chains |
| `make signoff` | everything to the GDS, the full sign-off run, then each of the project's own checks |
| `make views` | the hand-off views of the final database: netlist, abstract LEF, SDC, and SPEF and Liberty at slow and fast, in build/beas_tg/views (built from run 11's final database; the two SPEF files are equal, since the kit has one nominal extraction rule file) |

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
| doc/pinout.rst | all 83 pads in order per side |
| doc/design_review.rst | findings of the plan's reviews and what covers each |
| runs/runs.rst | the table of runs and a record of each run that decided something |
