Table read fix, routed ECO and second sign-off
==============================================

Run 11 took the design from a clean checkout through `make signoff`: synthesis with the table read
holding register, placement with six spare cells a cluster, the clock trees with the board-clock
delay, the shift-mode synchronizer delays and the SPI root split, global and detailed routing with
antenna rounds, the routed ECO, the final database, the GDS and the full sign-off run with the
project's own checks. The first attempts stopped at the ECO stage, and `make signoff` was started
again in the same checkout after each fix, so that the stages whose inputs had not changed were
kept. A working build made from the same scripts at 8 threads gave the routed database of the
what-if sign-off run below.

Table read path
---------------

Run 10 missed setup by 1.368 ns at slow on the half-clock path from the table read result into the
falling-edge TABLE_DATA registers. tg_set_tables now registers the selected word a clock before
table_done, and the register block's command age guard covers three clocks. The bench passed 16 of
16 with the change, and no table read path is among the setup misses of run 11.

Routing
-------

Global route ended without overflow. Detailed routing took 30 minutes to no violation, and left 13
nets over the antenna ratio. Three rounds of diodes and rerouting (23, 2 and 1 diodes, about 13
minutes each) cleared them, so the stage took 73 minutes.

A what-if sign-off run on the routed database before any ECO (`--only` on a copy of the
configuration pointed at that database) showed what the ECO had to mend::

    fail setup/func/slow_1p08V_125C: -0.40832 ns, u_core.u_tables.u_ch1_format.bist_macro_pattern[0]
         to u_core.u_tables.u_ch1_offset_a.u_macro/A_BIST_DIN[60]; 41 of 9367 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.56401 ns, u_core.u_clock_reset.tclk_flush
         to u_core.u_clock_reset.u_bclk_flush_sync.stage0; 11 of 9352 endpoints miss
    fail slew/func/slow_1p08V_125C: 17 pins over; worst ...u_ch1_offset_a.u_macro/A_BIST_ADDR[2] 0.7214 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: ...u_ch1_offset_a.u_macro/A_DOUT[16] 81.53 fF (at most 64)

It passed placement, antenna, parasitics, corners, grid, power, clocks and ir. The memory test
pattern register, which synthesis shares between all seven SRAMs, drives 256 data pins through a
chain of 14 buffers from a falling edge, and the tclk pad's falling edge is 0.74 ns slower than its
rising edge at slow. The shift misses are the bclk flush synchronizer and the 16 bits of the SPI
send register, which shift clocks from tclk through the bclk and SPI muxes.

ECO
---

The ECO stage extracts the routed wires, lists the shift-mode hold misses in a session with the
shift constraints alone, and then repairs with margins for sign-off's 1.12 times capacitance at
slow. Two earlier forms of it failed, and the table gives all three:

======================================================  =========================================
Form                                                    Result
======================================================  =========================================
full global route, decap and fill put back              converged to 0 markers, 57 nets unrouted
incremental global route, antenna diodes, decap back    22,201 markers after the first pass
                                                        (10,085 Metal1 shorts), then DRT-0206
incremental global route, fill only put back            1,367 markers, then 0; 14 antenna nets
======================================================  =========================================

The shorts came from decap cells put back over fill cells that the router had crossed on Metal1.
The last form was used: 105 cells new, resized or moved, 223 nets rerouted, 18 delay cells at the
17 shift endpoints, in 995 seconds.

Sign-off
--------

The full run on the final GDS::

    SIGNOFF FAIL beas_tg (not signed off): 21 passed; failed: grid, routing, ir, record;
    open: antenna, drc, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to compare in the clean checkout, which lies outside the folder that
holds the locked limits; it passed (2 of 2) in the function runs of the working checkout.

======  ======================  ==============  ==============
Mode    Corner                  Setup WNS (ns)  Hold WNS (ns)
======  ======================  ==============  ==============
func    slow, 1.08 V, 125 C     -0.108          +0.342
func    typical                 +1.268          +0.196
func    fast, 1.32 V, -40 C     +2.060          +0.109
mbist   slow                    -0.108          +0.342
mbist   fast                    +2.060          +0.109
shift   slow                    +2.038          +0.343
shift   fast                    +4.863          +0.109
======  ======================  ==============  ==============

The setup misses are five bits of the SPI read-back path, from the falling-edge TABLE_DATA registers
through the register read mux into read_value, in half a clock::

    fail setup/func/slow_1p08V_125C: -0.10777 ns (at least 0), u_core.u_regs.table_data1[7]$_DFFE_NN0P_/Q
    to u_core.u_regs.read_value[7]$_DFFE_PN0P_/D; 5 of 9367 endpoints miss, by 0.3515 ns in all

The launch comes through the tclk pad's falling edge (0.988 ns at slow, against 0.249 ns rising).
The ECO session timed this path with slack, because it extracts with the rules' nominal capacitance,
while sign-off's slow corner takes 1.12 times it. The flow's own report of the final database read
+0.72 ns on tclk and +0.50 ns on vec_stall, and with sign-off's slow SPEF the same session reads
-0.108 ns and +0.08 ns. The next ECO has to read sign-off's slow SPEF, as `signoff help closing` advises for an ECO round.

Every hold check passes, shift included: the 18 delay cells took the bclk flush synchronizer from
-0.564 ns and the SPI send register from -0.07 ns to positive slack.

The electrical misses are SRAM pins: 36 data and address pins over their 0.595 ns slew limit at
slow, worst A_DIN[15] of u_ch1_format and u_ch1_offset_a at 1.92 ns, and 79.4 fF on A_DOUT[16] of
u_ch1_offset_a against 64 fF. Antennas: 14 nets, worst 220 against 200 on Metal3, all made by the
ECO's route, which ran without antenna repair.

DRC ran the main and the extra rule sets in 57 minutes and found two density markers in the
central 800 um window, Metal2 at 20.1% and Metal3 at 22.0% against 25%. On a GDS of the routed
database before the ECO, the single pass of 1 um squares left 15 windows under 25% on Metal2 to
Metal4, and the two passes left this one window. A denser pass of 3 um squares around the SRAMs, tried on the
same GDS, raised that window by 0.3 points only and took the die's Metal5 to 60.7% against its 60%
maximum, so it was dropped. The Pad.fR markers where the kit's bond pad meets its I/O cell are not
counted by sign-off.

LVS passed 25 of 25 items. Grid, routing (with the ports pinned on Metal5) and IR (1.22%, 14.6 mV)
passed every item of their own, and failed only on their pending rows, which are now removed. The
record check failed on figures that moved since run 10 and on figures that runs/signoff.csv did
not yet hold; the file was written again afterwards with `--record` on the same build (design,
bench, size, placement, routing, parasitics, slack, power and ir). Power on the workload was
101.04 mW, utilization 34.5%, and 31,147 logic cells.

The project's own checks on the same build:

=========================  ========  ==================================================
Check                      Result    Figure
=========================  ========  ==================================================
floorplan and scan         pass
scan shift simulation      pass      all four chains intact
four-state reset           pass
spares                     pass      1.11%, 444 cells in 74 clusters, farthest flop 135.0 um
decap                      fail      301 of 18,401 gaps hold fill only (ECO windows)
board-clock insertion      pass      1.196 to 1.214 ns tree, window 1.1 to 1.7 ns
current density            fail      73.6% worst, 99 segments over 70%
=========================  ========  ==================================================

Two own-check faults were found on this data and mended before the run: check_decap took the
SRAM in a row cut by it as an empty gap, and check_current_density judged 916,260 Metal1
segments, most of them inside standard cells' own supply pins, at the minimum width.
What is still open
------------------

Setup at slow on five SPI read-back bits (-0.108 ns), the SRAM pin slews and one SRAM output's
load, 14 antenna nets, the density of the central window, decap in the ECO's windows and the
current density of the west Metal1 rails. The next ECO round reads sign-off's slow SPEF, runs an
antenna round after its route, and puts removed decap back at its old places.
