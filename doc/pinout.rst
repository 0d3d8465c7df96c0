Pinout
======

The beas_tg die is 2.4 mm square and carries 83 pads from the IHP SG13G2 I/O library: 63 signal pads
and 20 supply pads. Each side holds 21 pad slots of 80 um between two 180 um corner cells. The west side
has one unused slot, and every other slot holds a pad. This page gives each pad's cell, its place on the
die, its direction and its drive.

The positions are read from the floorplan of run 22. The ring is placed in the floorplan stage and
held fixed after it, so every later database carries the same positions. ``make check-floorplan`` holds
the placed design to the tables below, to 0.01 um.

Ring geometry
-------------

A pad cell is 80 um wide and 180 um deep, and the corner cell is 180 um square. Each pad cell has a
70 um bond pad (``bondpad_70x70``) outside it, centred on the cell along the side, and the seal ring
takes another 70 um. The bond pads therefore lie 70 um to 140 um in from the die edge and the pad cells
140 um to 320 um. The die side is

    2 x (140 + 180) um + 1760 um = 2400 um

where 1760 um is the length of one pad row. The row holds 21 slots of 80 um (1680 um) and up to 60 um of
fillers beside supply pads, and the remainder is split evenly between the two ends of the row.

The inside edge of the ring lies 320 um from the die edge, which leaves an opening 1760 um square. The
core is inset by a further 30 um to make room for the core power ring (two 10 um loops 5 um apart,
1 um outside the core), and its edges are snapped to the standard-cell site (0.48 um by 3.78 um). The core runs from
(349.92, 347.76) um to (2049.6, 2048.76) um, which is 1699.68 um by 1701 um, or 450 rows.

No supply pad abuts another pad. Some of the kit's supply pads break the contact and top via spacing
rules (Cnt.b, TV2.b) where they abut a pad, so a 10 um gap is left between a supply pad and each
neighbouring pad and filled with ``sg13g2_Filler2000``. That gives six gaps on the north, east and
south sides and five on the west side, where the last supply pad stands beside the unused slot. Every
gap along a row is a multiple of 5 um, so the 1 um and 2 um fillers are never used.
``make check-ring-drc`` runs the kit's decks on the ring, which sign-off reads with the pads as black
boxes.

Each side's pad cells share one orientation, which turns their pad edge to the die edge, and one centre
line across the side.

=====  ===========  =================
Side   Orientation  Pad cell centre
=====  ===========  =================
West   MXR90        x = 230
North  MX           y = 2170
East   R90          x = 2170
South  R0           y = 230
=====  ===========  =================

Pad order
---------

In the tables below, the west and east sides run from south to north and the north and south sides
from west to east. The position (x, y) is the centre of the bond pad in um, measured from the die origin
at the south-west corner. Along the side it is also the centre of the pad cell. Supply pads are named by
their net. The instance of a signal pad is ``u_pad_<port>.u_cell`` (with ``_<bit>`` for a bus bit), and
the instance of a supply pad is ``u_pad_<net>_<side><n>.u_cell``, where n counts that net's pads on the
side in table order from 0.

The vector bus keeps the order of the previous part on the west side, with ``bclk`` between
``vec_valid`` and ``vec_stall``, so the stall flop and the board clock pad sit next to each other. Each
channel's event bus takes 12 pads at the east end of its own side and 8 pads at the matching end of the
east side, and the forwarded clock pad (``ev0_clk`` or ``ev1_clk``) stands eleventh of the 20, in the
middle of its bus.

West side, south to north
~~~~~~~~~~~~~~~~~~~~~~~~~

====  ================  ======  =======  ===================  ======  =====  ==================================
Slot  Pad               x (um)  y (um)   Cell                 Dir     Drive  Function
====  ================  ======  =======  ===================  ======  =====  ==================================
1     VDD               105.00  375.00   sg13g2_IOPadVdd      power          core supply, 1.2 V
2     IOVSS             105.00  465.00   sg13g2_IOPadIOVss    ground         I/O ground
3     VSS               105.00  555.00   sg13g2_IOPadVss      ground         core ground
4     ``vec_data[0]``   105.00  645.00   sg13g2_IOPadIn       in             vector bit 0, scan-in 0
5     ``vec_data[1]``   105.00  725.00   sg13g2_IOPadIn       in             vector bit 1, scan-in 1
6     ``vec_data[2]``   105.00  805.00   sg13g2_IOPadIn       in             vector bit 2, scan-in 2
7     ``vec_data[3]``   105.00  885.00   sg13g2_IOPadIn       in             vector bit 3, scan-in 3
8     ``vec_data[4]``   105.00  965.00   sg13g2_IOPadIn       in             vector bit 4
9     ``vec_data[5]``   105.00  1045.00  sg13g2_IOPadIn       in             vector bit 5
10    ``vec_data[6]``   105.00  1125.00  sg13g2_IOPadIn       in             vector bit 6
11    ``vec_data[7]``   105.00  1205.00  sg13g2_IOPadIn       in             vector bit 7
12    ``vec_data[8]``   105.00  1285.00  sg13g2_IOPadIn       in             vector bit 8
13    ``vec_data[9]``   105.00  1365.00  sg13g2_IOPadIn       in             vector bit 9
14    ``vec_data[10]``  105.00  1445.00  sg13g2_IOPadIn       in             vector bit 10
15    ``vec_data[11]``  105.00  1525.00  sg13g2_IOPadIn       in             vector bit 11
16    ``vec_valid``     105.00  1605.00  sg13g2_IOPadIn       in             vector valid
17    ``bclk``          105.00  1685.00  sg13g2_IOPadIn       in             board clock, 50 MHz
18    ``vec_stall``     105.00  1765.00  sg13g2_IOPadOut30mA  out     30 mA  vector stall
19    IOVDD             105.00  1855.00  sg13g2_IOPadIOVdd    power          I/O supply, 3.3 V
20    VDD               105.00  1945.00  sg13g2_IOPadVdd      power          core supply, 1.2 V
21    (empty)                            sg13g2_Filler10000                  unused slot and end, 95 um of fillers
====  ================  ======  =======  ===================  ======  =====  ==================================

North side, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

====  ================  =======  =======  ===================  ======  =====  =======================================
Slot  Pad               x (um)   y (um)   Cell                 Dir     Drive  Function
====  ================  =======  =======  ===================  ======  =====  =======================================
1     VSS               370.00   2295.00  sg13g2_IOPadVss      ground         core ground
2     IOVDD             460.00   2295.00  sg13g2_IOPadIOVdd    power          I/O supply, 3.3 V
3     ``spi_sck``       550.00   2295.00  sg13g2_IOPadIn       in             SPI clock
4     ``spi_cs_n``      630.00   2295.00  sg13g2_IOPadIn       in             SPI chip select, active low
5     ``spi_mosi``      710.00   2295.00  sg13g2_IOPadIn       in             SPI data in
6     ``spi_miso``      790.00   2295.00  sg13g2_IOPadOut16mA  out     16 mA  SPI data out
7     VDD               880.00   2295.00  sg13g2_IOPadVdd      power          core supply, 1.2 V
8     IOVSS             970.00   2295.00  sg13g2_IOPadIOVss    ground         I/O ground
9     VSS               1060.00  2295.00  sg13g2_IOPadVss      ground         core ground
10    ``ev1_data[0]``   1150.00  2295.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 slot 0 code bit 0, scan-out 2
11    ``ev1_data[1]``   1230.00  2295.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 slot 0 code bit 1, scan-out 3
12    ``ev1_data[2]``   1310.00  2295.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 slot 0 code bit 2
13    ``ev1_data[3]``   1390.00  2295.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 slot 0 fraction bit 0
14    ``ev1_data[4]``   1470.00  2295.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 slot 0 fraction bit 1
15    ``ev1_data[5]``   1550.00  2295.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 slot 0 fraction bit 2
16    ``ev1_data[6]``   1630.00  2295.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 slot 0 fraction bit 3
17    ``ev1_data[7]``   1710.00  2295.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 slot 0 fraction bit 4
18    ``ev1_data[8]``   1790.00  2295.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 slot 0 fraction bit 5
19    ``ev1_data[9]``   1870.00  2295.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 slot 1 code bit 0
20    ``ev1_clk``       1950.00  2295.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 forwarded clock
21    ``ev1_data[10]``  2030.00  2295.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 slot 1 code bit 1
====  ================  =======  =======  ===================  ======  =====  =======================================

East side, south to north
~~~~~~~~~~~~~~~~~~~~~~~~~

====  ================  =======  =======  ===================  ======  =====  ===============================
Slot  Pad               x (um)   y (um)   Cell                 Dir     Drive  Function
====  ================  =======  =======  ===================  ======  =====  ===============================
1     ``ev0_data[11]``  2295.00  370.00   sg13g2_IOPadOut16mA  out     16 mA  channel 0 slot 1 code bit 2
2     ``ev0_data[12]``  2295.00  450.00   sg13g2_IOPadOut16mA  out     16 mA  channel 0 slot 1 fraction bit 0
3     ``ev0_data[13]``  2295.00  530.00   sg13g2_IOPadOut16mA  out     16 mA  channel 0 slot 1 fraction bit 1
4     ``ev0_data[14]``  2295.00  610.00   sg13g2_IOPadOut16mA  out     16 mA  channel 0 slot 1 fraction bit 2
5     ``ev0_data[15]``  2295.00  690.00   sg13g2_IOPadOut16mA  out     16 mA  channel 0 slot 1 fraction bit 3
6     ``ev0_data[16]``  2295.00  770.00   sg13g2_IOPadOut16mA  out     16 mA  channel 0 slot 1 fraction bit 4
7     ``ev0_data[17]``  2295.00  850.00   sg13g2_IOPadOut16mA  out     16 mA  channel 0 slot 1 fraction bit 5
8     ``ev0_data[18]``  2295.00  930.00   sg13g2_IOPadOut16mA  out     16 mA  channel 0 odd parity
9     IOVDD             2295.00  1020.00  sg13g2_IOPadIOVdd    power          I/O supply, 3.3 V
10    VSS               2295.00  1110.00  sg13g2_IOPadVss      ground         core ground
11    IOVSS             2295.00  1200.00  sg13g2_IOPadIOVss    ground         I/O ground
12    VDD               2295.00  1290.00  sg13g2_IOPadVdd      power          core supply, 1.2 V
13    IOVDD             2295.00  1380.00  sg13g2_IOPadIOVdd    power          I/O supply, 3.3 V
14    ``ev1_data[18]``  2295.00  1470.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 odd parity
15    ``ev1_data[17]``  2295.00  1550.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 slot 1 fraction bit 5
16    ``ev1_data[16]``  2295.00  1630.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 slot 1 fraction bit 4
17    ``ev1_data[15]``  2295.00  1710.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 slot 1 fraction bit 3
18    ``ev1_data[14]``  2295.00  1790.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 slot 1 fraction bit 2
19    ``ev1_data[13]``  2295.00  1870.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 slot 1 fraction bit 1
20    ``ev1_data[12]``  2295.00  1950.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 slot 1 fraction bit 0
21    ``ev1_data[11]``  2295.00  2030.00  sg13g2_IOPadOut16mA  out     16 mA  channel 1 slot 1 code bit 2
====  ================  =======  =======  ===================  ======  =====  ===============================

South side, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

====  ================  =======  ======  ===================  ======  =====  =======================================
Slot  Pad               x (um)   y (um)  Cell                 Dir     Drive  Function
====  ================  =======  ======  ===================  ======  =====  =======================================
1     IOVSS             370.00   105.00  sg13g2_IOPadIOVss    ground         I/O ground
2     VDD               460.00   105.00  sg13g2_IOPadVdd      power          core supply, 1.2 V
3     ``rst_n``         550.00   105.00  sg13g2_IOPadIn       in             reset, active low
4     ``test_mode``     630.00   105.00  sg13g2_IOPadIn       in             test mode select
5     ``scan_en``       710.00   105.00  sg13g2_IOPadIn       in             scan enable
6     ``tclk``          790.00   105.00  sg13g2_IOPadIn       in             timing clock, 137.5 MHz
7     IOVDD             880.00   105.00  sg13g2_IOPadIOVdd    power          I/O supply, 3.3 V
8     VSS               970.00   105.00  sg13g2_IOPadVss      ground         core ground
9     IOVSS             1060.00  105.00  sg13g2_IOPadIOVss    ground         I/O ground
10    ``ev0_data[0]``   1150.00  105.00  sg13g2_IOPadOut16mA  out     16 mA  channel 0 slot 0 code bit 0, scan-out 0
11    ``ev0_data[1]``   1230.00  105.00  sg13g2_IOPadOut16mA  out     16 mA  channel 0 slot 0 code bit 1, scan-out 1
12    ``ev0_data[2]``   1310.00  105.00  sg13g2_IOPadOut16mA  out     16 mA  channel 0 slot 0 code bit 2
13    ``ev0_data[3]``   1390.00  105.00  sg13g2_IOPadOut16mA  out     16 mA  channel 0 slot 0 fraction bit 0
14    ``ev0_data[4]``   1470.00  105.00  sg13g2_IOPadOut16mA  out     16 mA  channel 0 slot 0 fraction bit 1
15    ``ev0_data[5]``   1550.00  105.00  sg13g2_IOPadOut16mA  out     16 mA  channel 0 slot 0 fraction bit 2
16    ``ev0_data[6]``   1630.00  105.00  sg13g2_IOPadOut16mA  out     16 mA  channel 0 slot 0 fraction bit 3
17    ``ev0_data[7]``   1710.00  105.00  sg13g2_IOPadOut16mA  out     16 mA  channel 0 slot 0 fraction bit 4
18    ``ev0_data[8]``   1790.00  105.00  sg13g2_IOPadOut16mA  out     16 mA  channel 0 slot 0 fraction bit 5
19    ``ev0_data[9]``   1870.00  105.00  sg13g2_IOPadOut16mA  out     16 mA  channel 0 slot 1 code bit 0
20    ``ev0_clk``       1950.00  105.00  sg13g2_IOPadOut16mA  out     16 mA  channel 0 forwarded clock
21    ``ev0_data[10]``  2030.00  105.00  sg13g2_IOPadOut16mA  out     16 mA  channel 0 slot 1 code bit 1
====  ================  =======  ======  ===================  ======  =====  =======================================

Supply pads
-----------

The 20 supply pads are five each of core VDD, core VSS, IOVDD and IOVSS. The core pads feed the core
ring directly. The I/O supplies, and the core supplies of the pad cells, run around the ring through the
pad cells and fillers by abutment.

=====  ====  =====  ====  =====  =====
Net    West  North  East  South  Total
=====  ====  =====  ====  =====  =====
VDD    2     1      1     1      5
VSS    1     2      1     1      5
IOVDD  1     1      2     1      5
IOVSS  1     1      1     2      5
=====  ====  =====  ====  =====  =====

Output pads
-----------

``vec_stall`` uses the 30 mA output pad because it drives 10 pF within the stall budget. The event bus,
its forwarded clocks and ``spi_miso`` use the 16 mA output pad. At the slow corner into 5 pF, the 16 mA
pad takes about 3.4 ns with 2.1 ns edges, which fits the 4.4 ns left between a beat launch and the
forwarded clock edge after the 6.5 ns output budget. The 4 mA pad would take 5.3 ns with edges of
7.2 ns, half the 14.544 ns beat, and the 30 mA pad is no faster at this load. These figures are read from
the slow I/O Liberty (sg13g2_io_slow_1p08V_3p0V_125C) at an input slew of 0.17 ns. Note that the Liberty
capacitance limit of the output pads (2.1 pF for 16 mA, 2.6 pF for 30 mA) lies below the board loads, so
the pad pins must be listed as macro pins in the sign-off configuration.
