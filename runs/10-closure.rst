Closure on sign-off's parasitic basis
=====================================

Run 12 rebuilt the design from synthesis with the fixes for every class that run 11 left open. It
was made in a working build at 8 threads, with each stage restarted from the one whose scripts
changed: the first ECO ran on the routed database, was judged on the flow's own report, and was
made again with the fixes below on a copy of the same routed database.
`make signoff SIGNOFF_FLAGS=--record` then ran in that build with every stage's inputs equal to commit ca6ff16, so nothing was rebuilt.
It was not a run from a clean checkout.

Capacitance basis
-----------------

The flow's own report of run 11's final database read +0.499 ns of setup at slow (on vec_stall),
where sign-off found -0.108 ns on the SPI read-back and +0.082 ns on vec_stall. Three causes were
found. Sign-off reads the extracted SPEF with its capacitance unit scaled by 1.12 at
slow and 0.88 at fast, which no flow session did, and the platform's estimates take 2 ohm a cut
where the technology LEF and the extraction take 20. The flow's report also read the SDC before
the parasitics, so that the port budgets took clock arrivals from unannotated wires.

flow/parasitics.tcl now sets sign-off's scale and cut resistance in every estimating session
(placement, clock trees, global route) and reads the extracted SPEF at the corner's scale in the
corner reports and the ECO, and the corner reports annotate the wires before the SDC. Run on run
11's final database, the flow's report then equals sign-off:

.. csv-table::
   :header: "Run 11's final database", "Flow report before", "Flow report now", "Sign-off"

   "Setup, slow", "+0.499 ns", "-0.108 ns", "-0.108 ns (func)"
   "Hold, slow", "+0.210 ns", "+0.342 ns", "+0.342 ns (func)"
   "Setup, fast", "+2.353 ns", "+2.060 ns", "+2.060 ns (func)"
   "Hold, fast", "+0.048 ns", "+0.109 ns", "+0.109 ns (func)"

The bclk delay target moves from 1.95 to 1.90 ns on the new basis, which gave four delay buffers
in place of five (estimates of 1.898 and 1.996 ns).

Half-clock paths and the read-back
----------------------------------

`make half-clock-paths` lists every group of paths that a falling-edge tclk register launches or
captures, with its endpoint count and worst slack on sign-off's slow SPEF. On run 11's final
database it found 213 groups in func and 193 in mbist. Four groups had negative slack, all of
them TABLE_DATA into read_value::

    half-clock   -0.108 ns     8 endpoints  u_core.u_regs.table_data1 -> u_core.u_regs.read_value
    half-clock   -0.096 ns     3 endpoints  u_core.u_regs.table_data0 -> u_core.u_regs.read_value
    half-clock   -0.038 ns     2 endpoints  u_core.u_regs.table_data3 -> u_core.u_regs.read_value
    half-clock   -0.037 ns     3 endpoints  u_core.u_regs.table_data2 -> u_core.u_regs.read_value
    half-clock    0.104 ns    16 endpoints  u_core.u_regs.command_age -> u_core.u_regs.table_data0
    half-clock    0.115 ns    64 endpoints  u_core.u_tables.u_ch1_format.bist_macro_pattern -> u_core.u_tables.u_ch1_offset_a.u_macro/A_BIST_DIN

Every other group launches into an SRAM's inputs from the wrappers' falling-edge registers, which
exist for the SRAM's hold, or belongs to the event bus, whose falling-edge stage registers set the
phase of the forwarded clock. The read-back is the only half-clock path that serves neither, so the
register block now keeps a rising-edge copy of the four TABLE_DATA registers, loaded by the same
writes and table reads, and the read mux takes the copy (commit 6905ee3). The copy loads half a
clock after the falling-edge registers, and the SPI side reads it many clocks later, so nothing
changes at the pins. The bench passed 16 of 16 with the change.

On run 12's final database (358 groups in func, 344 in mbist) no half-clock path misses. The worst
are the table address into the wrappers' falling-edge read, write and access registers (+0.202 ns),
and the memory test pattern into the SRAM data pins now reads +0.449 ns, from +0.115 ns when one
pattern register served all seven SRAMs::

    half-clock    0.202 ns     1 endpoints  u_core.u_regs.table_address -> u_core.u_tables.u_ch1_format.macro_read
    half-clock    0.449 ns    64 endpoints  u_core.u_tables.u_ch0_offset_a.bist_macro_pattern -> u_core.u_tables.u_ch0_offset_a.u_macro/A_BIST_DIN

SRAM inputs and the first ECO
-----------------------------

Synthesis had merged the falling-edge address and memory test registers of the seven SRAM
wrappers into one set. They now carry keep, and synthesis gives seven copies of each, which the
placer puts beside their own SRAM. The write data of the seven SRAMs still comes from the four
TABLE_DATA registers.

The first ECO of run 12 ended with -0.788 ns of setup at slow on the table address into the
wrappers' address registers, and with 33 SRAM data pins over their 0.595 ns slew limit (worst
1.36 ns on A_DIN[20] of u_ch1_offset_a and u_ch1_offset_b)::

    -0.788 u_core.u_prefetch.table_access$_DFF_PN0_/Q -> u_core.u_tables.u_ch1_format.macro_address[3]$_DFF_NN0_/D
         9    0.376    2.348    1.938    6.375 ^ fanout15071/X (sg13g2_buf_1)
    u_core.u_tables.u_ch1_offset_a.u_macro/A_DIN[20]    0.595    1.363   -0.767 (VIOLATED)

Two causes were found. The ECO's repair_design split the address net, whose antenna diodes count
as loads against the fanout limit of 8, and drove the new net with a sg13g2_buf_1, because a net
that repair makes has no extracted parasitics in the session and looks free of wire. And the
placement stage's buffers at the SRAM data pins were never made: the script named each pin with
an escaped bus index, OpenSTA found no such pin, and every insert_buffer only warned (RSZ-3015)
while the stage printed that 256 pins were buffered. That script is left as it ran, since
changing it restarts the whole layout, and the ECO does the work instead: it sizes each buffer
that repair added by the span of its loads (up to sg13g2_buf_8 over 600 um), and gives every SRAM
data pin whose net reaches another SRAM or a driver over 150 um away a sg13g2_buf_4 beside the
macro. The second ECO, on the same routed database, sized 35 buffers up and buffered 171 pins.

After the second ECO the flow's report of the final database, on sign-off's basis, reads -0.047 ns
at slow on one endpoint, the read data of u_ch0_offset_a bit 28, whose path from the SRAM output
to its capture register runs through four wire buffers that earlier repair placed along a detour
(-0.117 ns after the first ECO). Every SRAM pin now meets its slew and load limits. Three
standard-cell nets still break the 2.507 ns slew limit (worst 3.45 ns at _65058_/B2). The flow's
session also counts three buffers over the fanout limit of 8, which sign-off, leaving the antenna
diodes aside, does not.

Antennas
--------

The ECO now runs the detailed route stage's antenna rounds after its own route: fill cells out,
repair_antennas, detailed_route, fill back. On run 12's routed database the first ECO went from 8
nets to 1 to 0 in two rounds, and the second from 13 to 1 to 1 to 0 in three. Sign-off's antenna
check passed on the final database.

Decap
-----

The ECO puts each decap cell that it clears back at its old place where that place is still free,
lets the placer read the result, and fills the rest of each window decap first. A net with a
Metal1 shape inside a new decap cell would lose its wires and be rerouted, and none had one. The
second ECO cleared 1,050 decap cells in 234 windows, put 674 back and placed 115 new ones, and the
decap check found 0 of 18,766 gaps without decap.

Metal density
-------------

The central 800 um window of run 11, (800, 800) to (1600, 1600) um, holds the densest logic of the
core between the SRAM columns, where the fixed-grid fill squares found few spots among the signal
wires: 20.1% on Metal2 and 22.0% on Metal3 against the 25% minimum. After the two square passes,
gds_finish.py now opens what is left of the free area of Metal2 to Metal4 by half the 1 um
minimum width, cuts it into pieces of at most 4.16 um with 0.42 um between them, opens it again
and drops any piece that still breaks the width or space rule. On run 11's merged layout the
window rose to 29.4% on Metal2, 31.2% on Metal3 and 36.2% on Metal4, with no filler narrower than
1 um, wider than 5 um or closer than 0.42 um to fill or metal. The kit's deck, extra rules and
density rules found no marker on the first ECO's GDS of run 12 (`--only drc`, 48 minutes at 4
threads); the 1,043 Pad.fR markers where the kit's bond pad meets its I/O cell are inside black
boxes and not counted.

Current density
---------------

The Metal1 rails of run 11 were joined to the side rings and carried the rings' current into the
first strap in parallel with the straps, because the VDD stripes on TopMetal2 stop at the first
VDD strap and do not reach the outer side ring. The worst was 73.6% of the DC limit on the rail
at y = 1901.34 um, x = 331 to 400 um, below SRAM u_ch1_offset_a. The rails now stop at the core
edge, and the cells at the core's edges draw from the first straps. On run 12's routed database
(`signoff run --only power,ir`), the worst segment is 32.7% of the limit, a Metal1 rail piece at
(673.4, 491.8) um, and no wire or via is over 70%.

Results
-------

`make signoff SIGNOFF_FLAGS=--record` on run 12's build ended in SIGNOFF OPEN: every check passed
except slack and electrical, which are open in signoff/pending. Sign-off's lines for them::

    OPEN  slack        61 of 63 items passed
        fail setup/func/slow_1p08V_125C: -0.047296 ns (at least 0), u_core.u_tables.u_ch0_offset_a.u_macro/A_DOUT[28]
             to u_core.u_tables.u_ch0_offset_a.read_data[28]$_DFF_PN0_/D; 1 of 9727 endpoints miss
    OPEN  electrical   25 of 28 items passed
        fail slew/func/slow_1p08V_125C: 6 pins over; worst _65058_/B2 3.446 ns (at most 2.507), _65057_/Y 3.445 ns

.. csv-table::
   :header: "Figure", "Run 11", "Run 12"

   "Setup, slow, func and mbist", "-0.108 ns, 5 endpoints", "-0.047 ns, 1 endpoint"
   "Setup, typical and fast, func", "+1.268 and +2.060 ns", "+1.552 and +2.245 ns"
   "Setup, shift, slow", "+2.038 ns", "+2.040 ns"
   "Hold, worst of every mode and corner", "+0.109 ns", "+0.053 ns (shift, fast)"
   "Logic cells", "31,147", "31,676"
   "Power on the workload", "101.04 mW", "103.94 mW"
   "Coverage, lines and branches", "99.8% and 99.7%", "99.8% and 99.7%"
   "Mutants, all and control", "26 of 30, 18 of 20", "27 of 30, 18 of 20"
   "Half-clock paths, worst", "-0.108 ns (read-back)", "+0.202 ns"
   "SRAM pins over their slew or load limit", "36 and 1", "0"
   "Standard-cell pins over their slew limit", "0", "6 (3 nets)"
   "Antenna nets over the ratio", 14, 0
   "Row gaps of 4 sites or more without decap", "301 of 18,401", "0 of 18,766"
   "Metal2 and Metal3 in the central 800 um window", "20.1% and 22.0%", "0 density markers"
   "DRC markers, main, extra and density rules", 2, "0 (1,043 Pad.fR inside pad cells, not counted)"
   "LVS", "clean, 25 of 25", "clean, 25 of 25"
   "IR drop, VDD and VSS", "1.22% and 1.03%", "1.48% and 1.31%"
   "Current density, worst", "73.6%", "32.2%"
   "Flow report against sign-off, setup at slow", "+0.499 against -0.108 ns", "-0.047 against -0.047 ns"

What failed or went unchecked
-----------------------------

The board-clock insertion check failed: the tree reaches 13 of the 14 west port registers at
1.088 to 1.098 ns at slow, up to 0.012 ns under the plan's 1.1 ns window, because the delay target
of the clock tree stage was lowered to 1.90 ns and gave four delay buffers in place of five. The
port budgets it stands for pass in sign-off (vec_stall +0.17 ns setup at slow, +0.16 ns hold at
fast); the target goes back to about 1.92 ns in the next layout.

The run was made in a working build with stages restarted where their scripts changed, not from a
clean checkout, though every stage's inputs equal the committed ones. The placement stage's SRAM
pin buffers are never made (see above). `signoff run --release` was not run, since a full run
takes an hour and the two open items fail its bars. `make views` built and read back all 13
hand-off views of the final database; OpenSTA on the written netlist, SPEF and SDC gave sign-off's
slack in all three modes. The slack and slew misses need one more ECO
round: sizing up or taking off the wire buffers on the read data net of u_ch0_offset_a bit 28,
and sizing up or buffering the drivers of the three slow nets.
