Runs
====

Each row is one run of the flow on the full design. Slack is at the slow corner (1.08 V, 125 C)
with 5% OCV on cells and nets and 0.22 ns setup uncertainty, from placement parasitics with ideal
clocks unless a row says otherwise. "Registers" is the worst slack over register and SRAM
endpoints, and "all" includes the event bus outputs, which read about 3.5 ns pessimistic before the
forwarded clocks are propagated. Cells count standard cells after synthesis with ABC's buffers
removed. Hold, overflow and DRC are judged from the clock tree on and are blank before it.

.. csv-table::
   :header: "Run", "Commit", "Change", "Stage", "WNS all (ns)", "WNS registers (ns)", "TNS (ns)", "Hold (ns)", "Overflow", "DRC", "Area (um2)", "Cells", "Record"

   1, "before landing", "first full RTL, HQ_DEPTH 16", placement, -13.55, -13.55, "-10,151", , , , "910,827", "30,337", "`first placement <01-first-placement.rst>`_"
   2, "before landing", "repair_timing after legalization", placement, "-10.66, stopped", , "-5,642", , , , , , "`first placement <01-first-placement.rst>`_"
   3, "before landing", "timing-driven global placement", "global placement", "aborted", , , , , , , , "`timing-driven placement <02-timing-driven-placement.rst>`_"
   4, "before landing", "beat clocks left out of the placer's session", placement, -1.37, -0.01, -13.72, , , , "920,804", "30,337", "`timing-driven placement <02-timing-driven-placement.rst>`_"
   5, "before landing", "merger register, queue bypass, depths 16 to 22", synthesis, , , , , , , , "28,715 to 31,262", "`queue pipeline and depth <03-queue-depth.rst>`_"
   6, f94e63f, "HQ_DEPTH 21, underrun rule, MBIST select hold-off", placement, -1.53, +0.33, -14.88, , , , "962,593", "30,849", "`placement at depth 21 <04-placement-hq21.rst>`_"
   7, b5d12bc, "same-clock coalescing before the queue, HQ_DEPTH 12, scan stitched", "placement and scan", -0.65, -0.014, -12.59, , , , "940,741", "31,002", "`review fixes and depth 12 <05-review-fixes.rst>`_"
   8, "before landing", "trial clock tree and route of run 7's netlist", "routed, ECO", , , , "+0.103 fast (estimated)", 0, 0, , "38,751 logic cells", "`trial route <06-trial-route.rst>`_"
   9, 9ce5556, "scan-in gated by test mode, two-clock table write data", "placement and scan", -0.66, +0.069, -13.04, , , , "942,455", "31,109", "`constraint fixes <07-constraint-fixes.rst>`_"
   10, 43ff851, "final netlist routed, first full sign-off run", "routed, GDS", -1.368, -1.368, -10.61, "+0.074 func fast, -0.597 shift slow", 0, "0 router markers; decks not judged", "599,792 cells, 5.76 mm2 die", "31,107 logic cells", "`routed sign-off <08-routed-signoff.rst>`_"
   11, bbaa4f2, "table read holding register, routed ECO, rebuilt from a clean checkout", "routed, ECO, GDS", -0.108, -0.108, -0.35, "met in every mode", 0, "0 router markers; 2 density markers", "607,380 um2 cells, 5.76 mm2 die", "31,147 logic cells", "`ECO and second sign-off <09-eco-signoff.rst>`_"
   12, ca6ff16, "sign-off parasitic basis, rising-edge read-back, kept SRAM registers, rails stop at the core, channel fill, ECO decap and antenna rounds", "routed, ECO twice, GDS", -0.047, -0.047, -0.05, "met in every mode", 0, "0 router markers; DRC clean", "621,862 um2 cells, 5.76 mm2 die", "31,676 logic cells", "`closure on sign-off's basis <10-closure.rst>`_"
   13, 57cbc37, "trim stage after the ECO on run 12's ECO database, pending list emptied", "trim, GDS", +0.043, +0.130, 0.00, "met in every mode", 0, "0 router markers; DRC clean", "627,955 um2 cells, 5.76 mm2 die", "31,676 logic cells", "`trim stage and the closing run <11-trim.rst>`_"
   14, 7200390, "clean checkout of 0342e70, resumed from the ECO with its widening retry", "routed, ECO, trim, GDS", +0.043, +0.102, 0.00, "met in every mode", 0, "0 router markers; DRC clean", "627,837 um2 cells, 5.76 mm2 die", "31,676 logic cells", "`trim stage and the closing run <11-trim.rst>`_"
   15, dc783d6, "clean checkout of the release commit, one uninterrupted make signoff with --release: the release 1.0 hand-off, archived in eco/base", "routed, ECO, trim, GDS", +0.019, +0.019, 0.00, "met in every mode", 0, "0 router markers; DRC clean", "627,860 um2 cells, 5.76 mm2 die", "31,676 logic cells", "`release 1.1 <12-release-1.1.rst>`_"
   16, 42926d7, "release 1.1: row-stripe memory test as a metal-only ECO on run 15's archived database, clean checkout", "metal-only ECO, GDS", +0.019, +0.019, 0.00, "met in every mode", 0, "0 router markers; DRC stopped unfinished", "627,860 um2 cells, 5.76 mm2 die", "31,676 logic cells", "`release 1.1 <12-release-1.1.rst>`_"
   17, 175d8b9, "full sign-off with --record on run 16's files, the kit's extra DRC rules included: SIGNOFF PASS, runs/signoff.csv's release 1.1 rows", "sign-off of run 16", +0.019, +0.019, 0.00, "met in every mode", 0, "DRC clean with the extra rules", "627,860 um2 cells, 5.76 mm2 die", "31,676 logic cells", "`release 1.1 <12-release-1.1.rst>`_"
   18, c146ec6, "release 1.1 hand-off: clean checkout, ECO rebuilt byte for byte equal to run 16, make signoff with --release: SIGNOFF PASS, every own check passing, views built", "metal-only ECO, GDS", +0.019, +0.019, 0.00, "met in every mode", 0, "0 router markers; DRC clean", "627,860 um2 cells, 5.76 mm2 die", "31,676 logic cells", "`release 1.1 <12-release-1.1.rst>`_"
   19, a36ae57, "release 1.1 repeated from a clean checkout with the one command make -j3 signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS, every own check passing, database equal to run 18's", "metal-only ECO, GDS", +0.019, +0.019, 0.00, "met in every mode", 0, "0 router markers; DRC clean", "627,860 um2 cells, 5.76 mm2 die", "31,676 logic cells", "`release 1.1 <12-release-1.1.rst>`_"
   20, beeab8d, "release 1.2: three ready sets in the prefetch, TABLE_COMMAND only 1 or 2, the overflow receiver on rst_n alone; laid out again from synthesis at 12 threads, sign-off with --record: SIGNOFF PASS, every own check passing, views built", "routed, ECO, trim, GDS", +0.048, +0.069, 0.00, "met in every mode", 0, "0 router markers; DRC clean with the extra rules", "659,607 um2 cells, 5.76 mm2 die", "33,051 logic cells", "`release 1.2 <13-release-1.2.rst>`_"
   21, 47517f8, "release 1.2 hand-off: clean checkout of beeab8d, layout rebuilt byte for byte equal to run 20, make signoff with --release: SIGNOFF PASS (31 checks), every own check passing", "routed, ECO, trim, GDS", +0.048, +0.069, 0.00, "met in every mode", 0, "0 router markers; DRC clean", "659,607 um2 cells, 5.76 mm2 die", "33,051 logic cells", "`release 1.2 <13-release-1.2.rst>`_"
   22, 0b014a0, "release 1.3: every supply pad 10 um from its neighbours, pad ring DRC check, two bench cases; laid out again from the floorplan, trim stage built twice (antenna and SRAM slew), sign-off with --record: SIGNOFF PASS, every own check passing, views built", "routed, ECO, trim, GDS", +0.066, +0.146, 0.00, "met in every mode", 0, "0 router markers; sign-off DRC clean with the extra rules, but TM2.bR broken at 2 places that its deck does not show; ring clean", "658,535 um2 cells, 5.76 mm2 die", "33,051 logic cells", "`release 1.3 <14-release-1.3.rst>`_"
   23, 87dc1ec, "release 1.4: core ring loops 5 um apart (TM2.bR), wide-line spacing check; laid out again from the power grid in a new build folder, same stage slacks as run 22, sign-off with --record: SIGNOFF PASS, every own check passing; --release at 3ee108d: SIGNOFF PASS (31 checks)", "routed, ECO, trim, GDS", +0.065, +0.146, 0.00, "met in every mode", 0, "0 router markers; DRC clean with the extra rules; ring clean; no wide-line spacing place", "658,535 um2 cells, 5.76 mm2 die", "33,051 logic cells", "`release 1.4 <15-release-1.4.rst>`_"
