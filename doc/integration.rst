Pawnee-RAS integration notes
============================

The module controller carries two Pawnee-RAS engines, each serving four of its eight media channels. Each engine is a
hard block between the media PHY (south) and the media scheduler (north). This note lists what the block assumes of
its neighbours and of the chip, and how its pins are ordered.

Assumptions on the neighbours
-----------------------------

The engine's correctness rests on these rules. The testbench models each neighbour by them.

- The scheduler serves commands in the order it takes them, reads and writes alike.
- The scheduler returns every READ_STRIPE it has taken, in issue order, with 40 beats on each channel, and delivers all
  of its data within READ_TIMEOUT. It never discards a read. A read that it cannot serve is returned with all-ones
  beats.
- The read round trip through the scheduler and the media is at most 200 ns. Six slots then sustain one stripe every
  50 ns.
- For a READ_STRIPE that names a retired line and a spare, the media returns the spare's data in the line's place. A
  WRITE_LINE that names a spare writes the spare.
- A partial packet is never left on the command port, so the scheduler needs no recovery for one.
- The host write path asks the hold port before every host write. It enqueues a write that was answered go within
  6 core cycles of the answer, and a write that changes parity enqueues the data line and the parity line together
  within those 6 cycles, with the new parity computed before the request. It retries a write that was answered hold
  or not answered at all.
- Software keeps REGION_SIZE at 8 or more, runs INIT once after power-up before it sets PATROL_EN, and changes
  SPARE_NEXT, REGION_RANGE and REGION_SIZE only while PATROL_EN is clear. The READ_TIMEOUT that it sets covers the
  round trip and six stripes' beats (about 530 cycles at the 200 ns round trip).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Requirement at the pin
   * - core_clk
     - 1.0625 GHz
     - From the controller clock generator. Balanced with the scheduler's clock, because the command and hold budgets
       count from the mean arrival at the port registers
   * - rx_clk0 to rx_clk3
     - 800 MHz
     - Recovered from each channel's read strobe. The PHY launches data against the rx_clk edge at the pin, so the
       block keeps each rx tree within 120 ps of insertion and 30 ps of skew
   * - apb_clk
     - 200 MHz
     - From the system fabric, asynchronous to the others

Every reset is asynchronous and active low. por_n must be asserted at power-up until core_clk runs, and it may be
driven from the same power-on source as core_rst_n. core_rst_n alone can be used at any time, for example to recover
the engine, and lets a WRITE_LINE in progress finish. apb_rst_n and each rx_rst_nN can be asserted alone. Every reset must be held
asserted for at least three cycles of each clock that it reaches, so that the other side of each crossing sees it.
The core and APB logic take a reset two cycles of their clock after the pin falls and leave it four cycles after it
rises, because the synchronized reset is registered again so that every flop of a decision sees it at the same edge.

In scan shift (``shift``) scan_clk at 5 ns drives all six clock pins, scan_en is 1 and the resets are held released.
The block has 14 chains on scan_in[13:0] and scan_out[13:0]. Each scan_out is gated by scan_en, so it is low
whenever scan_en is low.

Hand-off views
--------------

Chip integration reads the abstract, a timing model for each sign-off corner, the constraints of both modes and the
pin order of both long edges. These files are committed in ``views/``. ``make handoff`` rebuilds them from the final
database through the views and pins stages (``flow/views.tcl``, ``flow/view_sdc.tcl`` and ``flow/pins.tcl``) into
``build/views`` and copies them over, and it renews the pin tables below. The views stage takes about ten minutes, in
one OpenROAD session for each corner and two for each mode. The second session of a mode reads the written SDC back
on the routed netlist and its parasitics, and any warning stops the stage, so a name that matches nothing never
reaches the hand-off set. Each file names its generator in its first line. The sign-off
configuration holds every committed file equal to the one just built (Liberty within 1% or 0.5 ps), so a view that no
longer matches the layout or the constraints fails sign-off.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - How it is made
     - What it leaves out
   * - ``pawnee_ras.lef``
     - every corner
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
     - Pins and one obstruction over the whole block on M1 to M9, so the level above routes nothing across the
       block. It carries no antenna data
   * - ``pawnee_ras_slow.lib``
     - SS, 0.63 V, 100 C, ``func``
     - ``write_timing_model`` in an OpenROAD session of its own, on the wires extracted from the final database
     - Shift mode, power and every path inside the block, the SRAM paths among them
   * - ``pawnee_ras_typical.lib``
     - TT, 0.70 V, 25 C, ``func``
     - As for SS, with the TT cell libraries
     - As for SS
   * - ``pawnee_ras_fast.lib``
     - FF, 0.77 V, 0 C, ``func``
     - As for SS, with the FF cell libraries
     - As for SS
   * - ``pawnee_ras_func.sdc``
     - ``func``
     - ``constraints/func.sdc`` itself, with each ``at_mean_arrival`` call replaced by the register clock pin that it
       chose on the slow corner's extracted wires, and with every clock propagated. Its comments, including the
       reason for each exception, are kept
     - The reference pins are chosen at SS alone. At TT and FF the same register clock pins serve, and they need
       not be the nearest to those corners' mean arrival
   * - ``pawnee_ras_shift.sdc``
     - ``shift``
     - As for ``func``, from ``constraints/shift.sdc``
     - As for ``func``
   * - ``pins_south.txt``
     - south edge (PHY)
     - ``flow/pins.tcl``: every pin whose shape touches the south edge of the die, west to east, with its order,
       layer and centre
     - \-
   * - ``pins_north.txt``
     - north edge (scheduler)
     - As for the south edge
     - The west edge (APB and scan), which has no pin file

The GDS (``pawnee_ras.gds``, a copy of the final GDS), the netlist (``pawnee_ras.v``) and the parasitics of each
corner (``pawnee_ras_CORNER.spef``) are built in ``build/views`` as well and are never committed. The kit has one set
of extraction rules, so the three SPEF files hold the same wires.

Notes on the timing models:

- Each corner's model is written in an OpenROAD session of its own. With several corners loaded, the fast model took
  the slow corner's clock-to-output, which hides hold misses at the level above.
- The models are written from ``constraints/func.sdc`` read with ``VIEW_SDC=1``, which leaves out the driving cell of
  every input, clock ports included. ``write_timing_model`` would otherwise count that driver into every arc, so
  the level above would read hold better than flat timing does. The views stage writes the constraints out
  once more and stops if a driving cell is left. The input constraints are therefore single values at zero input
  transition, and the level above adds its own driver once.
- Each model holds setup and hold at the inputs, clock-to-output with load tables at the outputs and the minimum and
  maximum clock insertion at each clock pin. The scan ports have no arcs, because scan is idle in the functional
  mode, and neither have ``apb_paddr[1:0]`` and ``apb_pprot``, which the block does not read. Shift timing is given
  by ``pawnee_ras_shift.sdc`` alone.
- The SRAM macros have only the kit's typical view (0.7 V, 25 C), and the flow loads the same SRAM Liberty files at
  every corner with a 10% cell derate each way (``flow/libraries.tcl``). No path from an input or to an output
  passes through an SRAM (``find_timing_paths`` on the final database at SS, with the extracted wires), so no arc of
  the models rests on that view. Inside the block, every slack of an SRAM path is an estimate.

Notes on the SDC views:

- Each view is the block's own constraint file in Tcl, as sign-off reads it. Loops over the four lanes and the shift
  mode's ``data_pins`` procedure stay as they are, so the exceptions keep their cell queries instead of thousands of
  pin names. Each view is a few kilobytes (the shift view of release 1.0, written out pin by pin, was 7.4 MB).
- A view needs neither the sign-off helper that ``at_mean_arrival`` comes from nor a clock tree marked as built,
  because the reference pins are written into it. It must still be read on the block's netlist with its parasitics,
  not on the abstract, because it names objects inside the block.
- The functional view sets BUFx4 as the driving cell of every input unless the environment variable ``VIEW_SDC`` is 1,
  which is how the timing models are written.

The views name these objects inside the block, and nothing else:

.. list-table::
   :header-rows: 1

   * - Objects
     - Named as
     - Why
   * - One register clock pin for each port clock (core_clk and apb_clk in ``func``, scan_clk in ``shift``)
     - Full pin name, as ``-reference_pin``
     - The budgets of the command, host-write hold and APB ports, and every shift budget, count from the mean clock
       arrival at the port registers, which that pin stands for
   * - Launch and capture registers of the crossings: the Gray pointers, the receive status and flush levels, the
       elastic buffer words, the APB bridge's toggles and its held request and response, and the first synchronizer
       stage behind each
     - Instance name patterns under ``u_rx0`` to ``u_rx3`` and ``u_apb/u_bridge``, and in ``shift`` the D pins of
       those cells
     - Each crossing's 700 ps bound and the cut of its hold check
   * - The SRAM macros
     - Library cell patterns (``fakeram*``, ``fakeregfile*``)
     - Their 10% delay derate, because they have typical views only

Pin order
---------

Pins are placed by interface so that each neighbour's wiring stays short and untangled. The signal pins of the long
edges are on M5 and those of the west edge on M4. The supply pins VDD and VSS are straps on M9 across the block.

- South edge, towards the PHY: the four receive lanes in the PHY's lane order, lane 0 at the west. Within a lane, from
  west to east: rxN_data[0] to rxN_data[16], rx_clkN, rxN_data[17] to rxN_data[31], rxN_valid, rx_rst_nN. The lane
  centres lie at the x positions of the specification's floorplan.
- North edge, towards the scheduler, in the centre of the edge from west to east: cmd_data[0] to cmd_data[127],
  cmd_last, cmd_valid, cmd_ready, core_clk, core_rst_n, por_n, hw_req_valid, hw_req_stripe[0] to [31], hw_rsp_valid,
  hw_rsp_hold.
- West edge, from south to north: scan_en, the pairs scan_in[N] and scan_out[N] of chains 0 to 13, then apb_clk,
  apb_rst_n, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pstrb, apb_pprot, apb_pwdata, apb_prdata, apb_pready,
  apb_pslverr and ras_irq, each bus from bit 0 up. The west edge has no pin file.

The tables below give the order of each long edge exactly as its pin file has it (order from the west, layer and the
pin's centre).

.. Pin tables generated by scripts/pin_tables.tcl (make handoff) from views/pins_south.txt and views/pins_north.txt, do not edit

South edge (PHY)
~~~~~~~~~~~~~~~~

140 pins, west to east.

=====  ======================  =====  ========
Order  Pin                     Layer    x (um)
=====  ======================  =====  ========
    1  ``rx0_data[0]``         M5       38.748
    2  ``rx0_data[1]``         M5       39.228
    3  ``rx0_data[2]``         M5       39.708
    4  ``rx0_data[3]``         M5       40.188
    5  ``rx0_data[4]``         M5       40.668
    6  ``rx0_data[5]``         M5       41.148
    7  ``rx0_data[6]``         M5       41.628
    8  ``rx0_data[7]``         M5       42.108
    9  ``rx0_data[8]``         M5       42.588
   10  ``rx0_data[9]``         M5       43.068
   11  ``rx0_data[10]``        M5       43.548
   12  ``rx0_data[11]``        M5       44.028
   13  ``rx0_data[12]``        M5       44.508
   14  ``rx0_data[13]``        M5       44.988
   15  ``rx0_data[14]``        M5       45.468
   16  ``rx0_data[15]``        M5       45.948
   17  ``rx0_data[16]``        M5       46.428
   18  ``rx_clk0``             M5       46.908
   19  ``rx0_data[17]``        M5       47.388
   20  ``rx0_data[18]``        M5       47.868
   21  ``rx0_data[19]``        M5       48.348
   22  ``rx0_data[20]``        M5       48.828
   23  ``rx0_data[21]``        M5       49.308
   24  ``rx0_data[22]``        M5       49.788
   25  ``rx0_data[23]``        M5       50.268
   26  ``rx0_data[24]``        M5       50.748
   27  ``rx0_data[25]``        M5       51.228
   28  ``rx0_data[26]``        M5       51.708
   29  ``rx0_data[27]``        M5       52.188
   30  ``rx0_data[28]``        M5       52.668
   31  ``rx0_data[29]``        M5       53.148
   32  ``rx0_data[30]``        M5       53.628
   33  ``rx0_data[31]``        M5       54.108
   34  ``rx0_valid``           M5       54.588
   35  ``rx_rst_n0``           M5       55.068
   36  ``rx1_data[0]``         M5      133.932
   37  ``rx1_data[1]``         M5      134.412
   38  ``rx1_data[2]``         M5      134.892
   39  ``rx1_data[3]``         M5      135.372
   40  ``rx1_data[4]``         M5      135.852
   41  ``rx1_data[5]``         M5      136.332
   42  ``rx1_data[6]``         M5      136.812
   43  ``rx1_data[7]``         M5      137.292
   44  ``rx1_data[8]``         M5      137.772
   45  ``rx1_data[9]``         M5      138.252
   46  ``rx1_data[10]``        M5      138.732
   47  ``rx1_data[11]``        M5      139.212
   48  ``rx1_data[12]``        M5      139.692
   49  ``rx1_data[13]``        M5      140.172
   50  ``rx1_data[14]``        M5      140.652
   51  ``rx1_data[15]``        M5      141.132
   52  ``rx1_data[16]``        M5      141.612
   53  ``rx_clk1``             M5      142.092
   54  ``rx1_data[17]``        M5      142.572
   55  ``rx1_data[18]``        M5      143.052
   56  ``rx1_data[19]``        M5      143.532
   57  ``rx1_data[20]``        M5      144.012
   58  ``rx1_data[21]``        M5      144.492
   59  ``rx1_data[22]``        M5      144.972
   60  ``rx1_data[23]``        M5      145.452
   61  ``rx1_data[24]``        M5      145.932
   62  ``rx1_data[25]``        M5      146.412
   63  ``rx1_data[26]``        M5      146.892
   64  ``rx1_data[27]``        M5      147.372
   65  ``rx1_data[28]``        M5      147.852
   66  ``rx1_data[29]``        M5      148.332
   67  ``rx1_data[30]``        M5      148.812
   68  ``rx1_data[31]``        M5      149.292
   69  ``rx1_valid``           M5      149.772
   70  ``rx_rst_n1``           M5      150.252
   71  ``rx2_data[0]``         M5      227.772
   72  ``rx2_data[1]``         M5      228.252
   73  ``rx2_data[2]``         M5      228.732
   74  ``rx2_data[3]``         M5      229.212
   75  ``rx2_data[4]``         M5      229.692
   76  ``rx2_data[5]``         M5      230.172
   77  ``rx2_data[6]``         M5      230.652
   78  ``rx2_data[7]``         M5      231.132
   79  ``rx2_data[8]``         M5      231.612
   80  ``rx2_data[9]``         M5      232.092
   81  ``rx2_data[10]``        M5      232.572
   82  ``rx2_data[11]``        M5      233.052
   83  ``rx2_data[12]``        M5      233.532
   84  ``rx2_data[13]``        M5      234.012
   85  ``rx2_data[14]``        M5      234.492
   86  ``rx2_data[15]``        M5      234.972
   87  ``rx2_data[16]``        M5      235.452
   88  ``rx_clk2``             M5      235.932
   89  ``rx2_data[17]``        M5      236.412
   90  ``rx2_data[18]``        M5      236.892
   91  ``rx2_data[19]``        M5      237.372
   92  ``rx2_data[20]``        M5      237.852
   93  ``rx2_data[21]``        M5      238.332
   94  ``rx2_data[22]``        M5      238.812
   95  ``rx2_data[23]``        M5      239.292
   96  ``rx2_data[24]``        M5      239.772
   97  ``rx2_data[25]``        M5      240.252
   98  ``rx2_data[26]``        M5      240.732
   99  ``rx2_data[27]``        M5      241.212
  100  ``rx2_data[28]``        M5      241.692
  101  ``rx2_data[29]``        M5      242.172
  102  ``rx2_data[30]``        M5      242.652
  103  ``rx2_data[31]``        M5      243.132
  104  ``rx2_valid``           M5      243.612
  105  ``rx_rst_n2``           M5      244.092
  106  ``rx3_data[0]``         M5      322.908
  107  ``rx3_data[1]``         M5      323.388
  108  ``rx3_data[2]``         M5      323.868
  109  ``rx3_data[3]``         M5      324.348
  110  ``rx3_data[4]``         M5      324.828
  111  ``rx3_data[5]``         M5      325.308
  112  ``rx3_data[6]``         M5      325.788
  113  ``rx3_data[7]``         M5      326.268
  114  ``rx3_data[8]``         M5      326.748
  115  ``rx3_data[9]``         M5      327.228
  116  ``rx3_data[10]``        M5      327.708
  117  ``rx3_data[11]``        M5      328.188
  118  ``rx3_data[12]``        M5      328.668
  119  ``rx3_data[13]``        M5      329.148
  120  ``rx3_data[14]``        M5      329.628
  121  ``rx3_data[15]``        M5      330.108
  122  ``rx3_data[16]``        M5      330.588
  123  ``rx_clk3``             M5      331.068
  124  ``rx3_data[17]``        M5      331.548
  125  ``rx3_data[18]``        M5      332.028
  126  ``rx3_data[19]``        M5      332.508
  127  ``rx3_data[20]``        M5      332.988
  128  ``rx3_data[21]``        M5      333.468
  129  ``rx3_data[22]``        M5      333.948
  130  ``rx3_data[23]``        M5      334.428
  131  ``rx3_data[24]``        M5      334.908
  132  ``rx3_data[25]``        M5      335.388
  133  ``rx3_data[26]``        M5      335.868
  134  ``rx3_data[27]``        M5      336.348
  135  ``rx3_data[28]``        M5      336.828
  136  ``rx3_data[29]``        M5      337.308
  137  ``rx3_data[30]``        M5      337.788
  138  ``rx3_data[31]``        M5      338.268
  139  ``rx3_valid``           M5      338.748
  140  ``rx_rst_n3``           M5      339.228
=====  ======================  =====  ========

North edge (scheduler)
~~~~~~~~~~~~~~~~~~~~~~

169 pins, west to east.

=====  ======================  =====  ========
Order  Pin                     Layer    x (um)
=====  ======================  =====  ========
    1  ``cmd_data[0]``         M5      144.972
    2  ``cmd_data[1]``         M5      145.308
    3  ``cmd_data[2]``         M5      145.644
    4  ``cmd_data[3]``         M5      145.980
    5  ``cmd_data[4]``         M5      146.316
    6  ``cmd_data[5]``         M5      146.652
    7  ``cmd_data[6]``         M5      146.988
    8  ``cmd_data[7]``         M5      147.324
    9  ``cmd_data[8]``         M5      147.660
   10  ``cmd_data[9]``         M5      147.996
   11  ``cmd_data[10]``        M5      148.332
   12  ``cmd_data[11]``        M5      148.668
   13  ``cmd_data[12]``        M5      149.004
   14  ``cmd_data[13]``        M5      149.340
   15  ``cmd_data[14]``        M5      149.676
   16  ``cmd_data[15]``        M5      150.012
   17  ``cmd_data[16]``        M5      150.348
   18  ``cmd_data[17]``        M5      150.684
   19  ``cmd_data[18]``        M5      151.020
   20  ``cmd_data[19]``        M5      151.356
   21  ``cmd_data[20]``        M5      151.692
   22  ``cmd_data[21]``        M5      152.028
   23  ``cmd_data[22]``        M5      152.364
   24  ``cmd_data[23]``        M5      152.700
   25  ``cmd_data[24]``        M5      153.036
   26  ``cmd_data[25]``        M5      153.372
   27  ``cmd_data[26]``        M5      153.708
   28  ``cmd_data[27]``        M5      154.044
   29  ``cmd_data[28]``        M5      154.380
   30  ``cmd_data[29]``        M5      154.716
   31  ``cmd_data[30]``        M5      155.052
   32  ``cmd_data[31]``        M5      155.388
   33  ``cmd_data[32]``        M5      155.724
   34  ``cmd_data[33]``        M5      156.060
   35  ``cmd_data[34]``        M5      156.396
   36  ``cmd_data[35]``        M5      156.732
   37  ``cmd_data[36]``        M5      157.068
   38  ``cmd_data[37]``        M5      157.404
   39  ``cmd_data[38]``        M5      157.740
   40  ``cmd_data[39]``        M5      158.076
   41  ``cmd_data[40]``        M5      158.412
   42  ``cmd_data[41]``        M5      158.748
   43  ``cmd_data[42]``        M5      159.084
   44  ``cmd_data[43]``        M5      159.420
   45  ``cmd_data[44]``        M5      159.756
   46  ``cmd_data[45]``        M5      160.092
   47  ``cmd_data[46]``        M5      160.428
   48  ``cmd_data[47]``        M5      160.764
   49  ``cmd_data[48]``        M5      161.100
   50  ``cmd_data[49]``        M5      161.436
   51  ``cmd_data[50]``        M5      161.772
   52  ``cmd_data[51]``        M5      162.108
   53  ``cmd_data[52]``        M5      162.444
   54  ``cmd_data[53]``        M5      162.780
   55  ``cmd_data[54]``        M5      163.116
   56  ``cmd_data[55]``        M5      163.452
   57  ``cmd_data[56]``        M5      163.788
   58  ``cmd_data[57]``        M5      164.124
   59  ``cmd_data[58]``        M5      164.460
   60  ``cmd_data[59]``        M5      164.796
   61  ``cmd_data[60]``        M5      165.132
   62  ``cmd_data[61]``        M5      165.468
   63  ``cmd_data[62]``        M5      165.804
   64  ``cmd_data[63]``        M5      166.140
   65  ``cmd_data[64]``        M5      166.476
   66  ``cmd_data[65]``        M5      166.812
   67  ``cmd_data[66]``        M5      167.148
   68  ``cmd_data[67]``        M5      167.484
   69  ``cmd_data[68]``        M5      167.820
   70  ``cmd_data[69]``        M5      168.156
   71  ``cmd_data[70]``        M5      168.492
   72  ``cmd_data[71]``        M5      168.828
   73  ``cmd_data[72]``        M5      169.164
   74  ``cmd_data[73]``        M5      169.500
   75  ``cmd_data[74]``        M5      169.836
   76  ``cmd_data[75]``        M5      170.172
   77  ``cmd_data[76]``        M5      170.508
   78  ``cmd_data[77]``        M5      170.844
   79  ``cmd_data[78]``        M5      171.180
   80  ``cmd_data[79]``        M5      171.516
   81  ``cmd_data[80]``        M5      171.852
   82  ``cmd_data[81]``        M5      172.188
   83  ``cmd_data[82]``        M5      172.524
   84  ``cmd_data[83]``        M5      172.860
   85  ``cmd_data[84]``        M5      173.196
   86  ``cmd_data[85]``        M5      173.532
   87  ``cmd_data[86]``        M5      173.868
   88  ``cmd_data[87]``        M5      174.204
   89  ``cmd_data[88]``        M5      174.540
   90  ``cmd_data[89]``        M5      174.876
   91  ``cmd_data[90]``        M5      175.212
   92  ``cmd_data[91]``        M5      175.548
   93  ``cmd_data[92]``        M5      175.884
   94  ``cmd_data[93]``        M5      176.220
   95  ``cmd_data[94]``        M5      176.556
   96  ``cmd_data[95]``        M5      176.892
   97  ``cmd_data[96]``        M5      177.228
   98  ``cmd_data[97]``        M5      177.564
   99  ``cmd_data[98]``        M5      177.900
  100  ``cmd_data[99]``        M5      178.236
  101  ``cmd_data[100]``       M5      178.572
  102  ``cmd_data[101]``       M5      178.908
  103  ``cmd_data[102]``       M5      179.244
  104  ``cmd_data[103]``       M5      179.580
  105  ``cmd_data[104]``       M5      179.916
  106  ``cmd_data[105]``       M5      180.252
  107  ``cmd_data[106]``       M5      180.588
  108  ``cmd_data[107]``       M5      180.924
  109  ``cmd_data[108]``       M5      181.260
  110  ``cmd_data[109]``       M5      181.596
  111  ``cmd_data[110]``       M5      181.932
  112  ``cmd_data[111]``       M5      182.268
  113  ``cmd_data[112]``       M5      182.604
  114  ``cmd_data[113]``       M5      182.940
  115  ``cmd_data[114]``       M5      183.276
  116  ``cmd_data[115]``       M5      183.612
  117  ``cmd_data[116]``       M5      183.948
  118  ``cmd_data[117]``       M5      184.284
  119  ``cmd_data[118]``       M5      184.620
  120  ``cmd_data[119]``       M5      184.956
  121  ``cmd_data[120]``       M5      185.292
  122  ``cmd_data[121]``       M5      185.628
  123  ``cmd_data[122]``       M5      185.964
  124  ``cmd_data[123]``       M5      186.300
  125  ``cmd_data[124]``       M5      186.636
  126  ``cmd_data[125]``       M5      186.972
  127  ``cmd_data[126]``       M5      187.308
  128  ``cmd_data[127]``       M5      187.644
  129  ``cmd_last``            M5      187.980
  130  ``cmd_valid``           M5      188.316
  131  ``cmd_ready``           M5      188.652
  132  ``core_clk``            M5      188.988
  133  ``core_rst_n``          M5      189.324
  134  ``por_n``               M5      189.660
  135  ``hw_req_valid``        M5      189.996
  136  ``hw_req_stripe[0]``    M5      190.332
  137  ``hw_req_stripe[1]``    M5      190.668
  138  ``hw_req_stripe[2]``    M5      191.004
  139  ``hw_req_stripe[3]``    M5      191.340
  140  ``hw_req_stripe[4]``    M5      191.676
  141  ``hw_req_stripe[5]``    M5      192.012
  142  ``hw_req_stripe[6]``    M5      192.348
  143  ``hw_req_stripe[7]``    M5      192.684
  144  ``hw_req_stripe[8]``    M5      193.020
  145  ``hw_req_stripe[9]``    M5      193.356
  146  ``hw_req_stripe[10]``   M5      193.692
  147  ``hw_req_stripe[11]``   M5      194.028
  148  ``hw_req_stripe[12]``   M5      194.364
  149  ``hw_req_stripe[13]``   M5      194.700
  150  ``hw_req_stripe[14]``   M5      195.036
  151  ``hw_req_stripe[15]``   M5      195.372
  152  ``hw_req_stripe[16]``   M5      195.708
  153  ``hw_req_stripe[17]``   M5      196.044
  154  ``hw_req_stripe[18]``   M5      196.380
  155  ``hw_req_stripe[19]``   M5      196.716
  156  ``hw_req_stripe[20]``   M5      197.052
  157  ``hw_req_stripe[21]``   M5      197.388
  158  ``hw_req_stripe[22]``   M5      197.724
  159  ``hw_req_stripe[23]``   M5      198.060
  160  ``hw_req_stripe[24]``   M5      198.396
  161  ``hw_req_stripe[25]``   M5      198.732
  162  ``hw_req_stripe[26]``   M5      199.068
  163  ``hw_req_stripe[27]``   M5      199.404
  164  ``hw_req_stripe[28]``   M5      199.740
  165  ``hw_req_stripe[29]``   M5      200.076
  166  ``hw_req_stripe[30]``   M5      200.412
  167  ``hw_req_stripe[31]``   M5      200.748
  168  ``hw_rsp_valid``        M5      201.084
  169  ``hw_rsp_hold``         M5      201.420
=====  ======================  =====  ========

.. End of the generated pin tables

Power
-----

The supply pins are on M9. The block's static drop stays within 3% of the supply with each SRAM at 4 mW. There is one
level, so the whole budget is the block's own, and the chip's grid above M9 is not part of it.
