Trim stage and the closing run
==============================

Run 12 left three misses, each on nets that the ECO had added or rerouted and so had timed on
estimates: setup at -0.047 ns on bit 28 of u_ch0_offset_a's read data, three nets whose
``sg13g2_a221oi_1`` drivers gave 2.7 to 3.4 ns of slew over about 200 um of wire, and the bclk
tree 0.012 ns under the 1.1 ns edge of its window. A second repair on the same estimates would
have the same blind spot, so a stage of its own now follows the ECO (commit 0342e70).

Trim stage
----------

flow/trim.tcl extracts the ECO's result in a session of its own and reads it at sign-off's
capacitance scale of each corner. It then makes three kinds of change:

- a ``sg13g2_buf_2`` after the bclk mux for each 0.1 ns that the earliest of the 14 west port
  registers lies under 1.13 ns, measured as the insertion check measures it,
- a ``sg13g2_buf_4`` beside each driver whose net breaks a slew or capacitance limit, so that the
  long wire hangs on the buffer,
- larger sizes for the cells on each path under 0.05 ns of setup at slow. Each candidate is tried,
  the endpoint is timed again on the extracted wires (only the cell's pins change, so every net
  keeps its parasitics), and the size that gains most is kept.

The stage stops if hold gets worse than it was, and passes a database through unchanged when
nothing is left to mend. The rest follows the ECO: decap and fill come out only within 10 um of a
changed cell, the untouched cells are held while the legalizer places the changed ones, the old
decap goes back where it fits, the windows are filled decap first, and only the nets of changed
cells are routed again, with antenna rounds after.

Run 13: the trim stage on run 12's ECO database
-----------------------------------------------

Run 13 took run 12's ECO database in a copy of its build folder, ran the trim stage, and then
`make signoff` at commit 0342e70, which rebuilt the final database and the GDS and ran sign-off
with 6 threads, from a second checkout whose sign-off found no reference copy of the locked limits
(lock not applicable). It was not a clean checkout. The stage's lines::

    beas_tg: bclk tree insertion at least 1.088 ns at slow, 1 delay buffers to add
    beas_tg: extracted slow setup WNS -0.047 TNS -0.05 hold WNS 0.343 TNS 0.00
    beas_tg: 3 drivers of nets over their slew or capacitance limit
    beas_tg: u_core.u_tables.u_ch0_offset_a.read_data[28]$_DFF_PN0_/D from -0.047 to 0.092 ns
    beas_tg: 2 cells sized up
    beas_tg: trimmed slow setup WNS 0.072 TNS 0.00 hold WNS 0.343 TNS 0.00
    beas_tg: 6 cells new, resized or moved, 8 nets freed of their wires
    beas_tg: trim antenna round 1 routed after 1617 s
    beas_tg: trim stage written after 1815 s

.. csv-table::
   :header: "Figure", "Run 12", "Run 13"

   "Setup at slow, func and mbist", "-0.047 ns (read data bit 28)", "+0.043 ns (vec_stall)"
   "Read data bit 28 of u_ch0_offset_a", "-0.047 ns", "+0.169 ns"
   "Hold, worst mode and corner", "+0.053 ns (shift, fast)", "+0.052 ns (shift, fast)"
   "Standard-cell pins over their slew limit", "6 (worst 3.446 ns)", "0"
   "bclk tree at the port registers", "1.088 to 1.102 ns", "1.208 to 1.222 ns"
   "DRC, main, extra and density rules", "clean", "clean"
   "Sign-off verdict", "OPEN (slack, electrical)", "FAIL: slack and electrical pass, their pending rows stood"

The trim session read +0.072 ns after its changes and sign-off +0.043 ns. The difference lies on
vec_stall, whose bclk root net was cut by the new buffer and timed without wires until the next
extraction. The delay buffer costs vec_stall 0.12 ns of setup (from +0.17 ns), which the plan's
window allows. Sign-off failed only because the pending rows of slack and electrical found
nothing to cover, and the rows were removed (commit 57cbc37). Every own check passed.

With the rows removed, `signoff run signoff/beas_tg.toml --release` on the same build folder
ended in SIGNOFF PASS (30 checks passed; frozen, rebuilt, levels and faults not applicable; the
release leaves the extra DRC rules out at this size, and the earlier run had passed them). Both ran from the project's own checkout, where the lock
comparison passed. A plain run with `--record` then re-recorded runs/signoff.csv from run 13.

`make views` built the 13 hand-off views from run 13's final database and its recorded sign-off,
and read each back (func and mbist +0.0434 ns, shift +2.0398 ns at slow in OpenSTA, equal to
sign-off; 40 event arcs within 0.0000 ns of the netlist's late delay at every corner).

Run 14: a clean checkout
------------------------

Run 14 began as `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit 0342e70 with an
empty build folder at 8 threads. Its placement and routes differ from run 12's (setup on the
routed database before the ECO -0.234 ns, against -0.277 ns). The ECO stopped at legalization::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0035]  sram_pin_buffer_4715145
    [ERROR DPL-0036] Detailed placement failed.

One of its 171 SRAM pin buffers had been put down where no row inside its 10 um window had room,
while every other cell, fill included, is held in place. The ECO now clears decap and fill within
10, then 40, then 100 um of each new or resized cell until legalization succeeds (commit 7200390),
and the checkout, fast-forwarded to that commit, resumed `make signoff` from the ECO stage. The
ECO then legalized at 40 um, and its antenna rounds left no net over the ratio::

    beas_tg: legalization failed (DPL-0036) with a reach of 10 um
    beas_tg: 3373 decap and fill cells taken out in 229 windows of 40 um
    beas_tg: ECO stage written after 3438 s

The trim stage mended the ECO's residue on this layout as it had on run 12's::

    beas_tg: bclk tree insertion at least 1.088 ns at slow, 1 delay buffers to add
    beas_tg: extracted slow setup WNS -0.393 TNS -0.39 hold WNS 0.344 TNS 0.00
    beas_tg: 3 drivers of nets over their slew or capacitance limit
    beas_tg: u_core.u_tables.u_ch0_offset_a.read_data[26]$_DFF_PN0_/D from -0.393 to 0.149 ns
    beas_tg: 3 cells sized up
    beas_tg: trimmed slow setup WNS 0.073 TNS 0.00 hold WNS 0.344 TNS 0.00
    beas_tg: trim stage written after 1083 s

The same `make signoff` then streamed the GDS, ran sign-off and every own check. Sign-off ended in
SIGNOFF PASS (28 checks passed; lock not applicable, since the checkout had no reference copy of
the locked limits, and record not applicable, since the run re-recorded the figures in its own
checkout), and every own check passed.

.. csv-table::
   :header: "Figure", "Run 13", "Run 14 (clean checkout)"

   "Setup at slow, func and mbist", "+0.043 ns (vec_stall)", "+0.043 ns (vec_stall)"
   "Setup at typical and fast, func", "+1.552 ns, +2.252 ns", "+1.594 ns, +2.254 ns"
   "Hold, worst mode and corner", "+0.052 ns (shift, fast)", "+0.055 ns (shift, fast)"
   "Standard-cell and SRAM pins over their limits", "0", "0"
   "bclk tree at the port registers", "1.208 to 1.222 ns", "1.209 to 1.221 ns"
   "DRC, main, extra and density rules; LVS", "clean; 25 of 25", "clean; 25 of 25"
   "Power on the workload; IR drop VDD, VSS", "103.94 mW; 1.48%, 1.315%", "103.91 mW; 1.48%, 1.31%"
   "Current density, worst", "32.2%", "35.1% (Metal1 VSS rail at (673.4, 491.8) um)"
   "Decap, spares", "0 of 18,768 gaps; 1.13%, 133.3 um", "0 of 18,759 gaps; 1.13%, 133.3 um"
   "Sign-off verdict", "PASS (--release)", "PASS"

Run 14 shows that the committed scripts rebuild a signed-off layout from an empty build folder.
It was not one uninterrupted `make signoff` of the release commit: the checkout was fast-forwarded
from 0342e70 to 7200390 after the ECO had stopped, and the stages before the ECO were kept, since
their inputs did not change. The views and figures of release 1.0 come from run 13, which the
`--release` run judged.
