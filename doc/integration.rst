Hoddesdonite-BRG integration notes
==================================

Hoddesdonite-BRG is delivered as a complete chip in IHP SG13G2: the core, the
pad ring, the seal ring and metal fill. It connects a USB 3 device controller
(16-bit slave FIFO, 100 MHz) to a SAS link-layer device (16 bits each way,
50 MHz DDR) and is configured over SPI. The die is 2,888 um square, with 89
pads. The behavior at every pin is specified in *Hoddesdonite-BRG interface*.

Pads
----

The ring holds 75 signal pads, 5 VDD and 5 VSS pads for the core, and 2
IOVDD and 2 IOVSS pads for the ring itself. Every pad cell is 80 um wide and
180 um deep, with a 70 um bond pad outside it. Outputs use the 16 mA driver.
The tables give the order along each side, counted from the corner named
first.

North, west to east
~~~~~~~~~~~~~~~~~~~

===  ==================  ===================  ======================
No.  Pin                 Pad cell             Instance
===  ==================  ===================  ======================
1    ``usb_flag_i[0]``   sg13g2_IOPadIn       ``u_pad_usb_flag_0``
2    ``usb_flag_i[1]``   sg13g2_IOPadIn       ``u_pad_usb_flag_1``
3    ``usb_flag_i[2]``   sg13g2_IOPadIn       ``u_pad_usb_flag_2``
4    ``usb_flag_i[3]``   sg13g2_IOPadIn       ``u_pad_usb_flag_3``
5    ``usb_addr_o[0]``   sg13g2_IOPadOut16mA  ``u_pad_usb_addr_0``
6    ``usb_addr_o[1]``   sg13g2_IOPadOut16mA  ``u_pad_usb_addr_1``
7    ``usb_rd_n_o``      sg13g2_IOPadOut16mA  ``u_pad_usb_rd_n``
8    ``usb_oe_n_o``      sg13g2_IOPadOut16mA  ``u_pad_usb_oe_n``
9    ``usb_wr_n_o``      sg13g2_IOPadOut16mA  ``u_pad_usb_wr_n``
10   ``usb_pktend_n_o``  sg13g2_IOPadOut16mA  ``u_pad_usb_pktend_n``
11   ``usb_clk_o``       sg13g2_IOPadOut16mA  ``u_pad_usb_clk_o``
12   ``usb_clk_i``       sg13g2_IOPadIn       ``u_pad_usb_clk_i``
13   VDD                 sg13g2_IOPadVdd      ``u_pad_vdd_north``
14   ``core_clk_i``      sg13g2_IOPadIn       ``u_pad_core_clk``
15   VSS                 sg13g2_IOPadVss      ``u_pad_vss_north``
16   ``rst_n_i``         sg13g2_IOPadIn       ``u_pad_rst_n``
17   ``spi_sck_i``       sg13g2_IOPadIn       ``u_pad_spi_sck``
18   ``spi_cs_n_i``      sg13g2_IOPadIn       ``u_pad_spi_cs_n``
19   ``spi_mosi_i``      sg13g2_IOPadIn       ``u_pad_spi_mosi``
20   ``spi_miso_o``      sg13g2_IOPadOut16mA  ``u_pad_spi_miso``
21   ``test_mode_i``     sg13g2_IOPadIn       ``u_pad_test_mode``
22   ``scan_en_i``       sg13g2_IOPadIn       ``u_pad_scan_en``
23   ``bist_mode_i``     sg13g2_IOPadIn       ``u_pad_bist_mode``
24   ``sas_clk_i``       sg13g2_IOPadIn       ``u_pad_sas_clk``
===  ==================  ===================  ======================

West, north to south
~~~~~~~~~~~~~~~~~~~~

===  =================  =====================  ====================
No.  Pin                Pad cell               Instance
===  =================  =====================  ====================
1    ``usb_dq_io[15]``  sg13g2_IOPadInOut16mA  ``u_pad_usb_dq_15``
2    ``usb_dq_io[14]``  sg13g2_IOPadInOut16mA  ``u_pad_usb_dq_14``
3    ``usb_dq_io[13]``  sg13g2_IOPadInOut16mA  ``u_pad_usb_dq_13``
4    VDD                sg13g2_IOPadVdd        ``u_pad_vdd_west_0``
5    ``usb_dq_io[12]``  sg13g2_IOPadInOut16mA  ``u_pad_usb_dq_12``
6    ``usb_dq_io[11]``  sg13g2_IOPadInOut16mA  ``u_pad_usb_dq_11``
7    IOVDD              sg13g2_IOPadIOVdd      ``u_pad_iovdd_west``
8    ``usb_dq_io[10]``  sg13g2_IOPadInOut16mA  ``u_pad_usb_dq_10``
9    ``usb_dq_io[9]``   sg13g2_IOPadInOut16mA  ``u_pad_usb_dq_9``
10   VSS                sg13g2_IOPadVss        ``u_pad_vss_west_0``
11   ``usb_dq_io[8]``   sg13g2_IOPadInOut16mA  ``u_pad_usb_dq_8``
12   ``usb_dq_io[7]``   sg13g2_IOPadInOut16mA  ``u_pad_usb_dq_7``
13   VDD                sg13g2_IOPadVdd        ``u_pad_vdd_west_1``
14   ``usb_dq_io[6]``   sg13g2_IOPadInOut16mA  ``u_pad_usb_dq_6``
15   ``usb_dq_io[5]``   sg13g2_IOPadInOut16mA  ``u_pad_usb_dq_5``
16   IOVSS              sg13g2_IOPadIOVss      ``u_pad_iovss_west``
17   ``usb_dq_io[4]``   sg13g2_IOPadInOut16mA  ``u_pad_usb_dq_4``
18   ``usb_dq_io[3]``   sg13g2_IOPadInOut16mA  ``u_pad_usb_dq_3``
19   VSS                sg13g2_IOPadVss        ``u_pad_vss_west_1``
20   ``usb_dq_io[2]``   sg13g2_IOPadInOut16mA  ``u_pad_usb_dq_2``
21   ``usb_dq_io[1]``   sg13g2_IOPadInOut16mA  ``u_pad_usb_dq_1``
22   ``usb_dq_io[0]``   sg13g2_IOPadInOut16mA  ``u_pad_usb_dq_0``
===  =================  =====================  ====================

East, north to south
~~~~~~~~~~~~~~~~~~~~

===  ==================  ===================  =====================
No.  Pin                 Pad cell             Instance
===  ==================  ===================  =====================
1    ``sas_tx_rdy_i``    sg13g2_IOPadIn       ``u_pad_sas_tx_rdy``
2    ``sas_tx_d_o[15]``  sg13g2_IOPadOut16mA  ``u_pad_sas_tx_d_15``
3    ``sas_tx_d_o[14]``  sg13g2_IOPadOut16mA  ``u_pad_sas_tx_d_14``
4    ``sas_tx_d_o[13]``  sg13g2_IOPadOut16mA  ``u_pad_sas_tx_d_13``
5    ``sas_tx_d_o[12]``  sg13g2_IOPadOut16mA  ``u_pad_sas_tx_d_12``
6    VDD                 sg13g2_IOPadVdd      ``u_pad_vdd_east``
7    ``sas_tx_d_o[11]``  sg13g2_IOPadOut16mA  ``u_pad_sas_tx_d_11``
8    ``sas_tx_d_o[10]``  sg13g2_IOPadOut16mA  ``u_pad_sas_tx_d_10``
9    ``sas_tx_d_o[9]``   sg13g2_IOPadOut16mA  ``u_pad_sas_tx_d_9``
10   ``sas_tx_d_o[8]``   sg13g2_IOPadOut16mA  ``u_pad_sas_tx_d_8``
11   IOVDD               sg13g2_IOPadIOVdd    ``u_pad_iovdd_east``
12   ``sas_tx_clk_o``    sg13g2_IOPadOut16mA  ``u_pad_sas_tx_clk``
13   IOVSS               sg13g2_IOPadIOVss    ``u_pad_iovss_east``
14   ``sas_tx_d_o[7]``   sg13g2_IOPadOut16mA  ``u_pad_sas_tx_d_7``
15   ``sas_tx_d_o[6]``   sg13g2_IOPadOut16mA  ``u_pad_sas_tx_d_6``
16   ``sas_tx_d_o[5]``   sg13g2_IOPadOut16mA  ``u_pad_sas_tx_d_5``
17   ``sas_tx_d_o[4]``   sg13g2_IOPadOut16mA  ``u_pad_sas_tx_d_4``
18   VSS                 sg13g2_IOPadVss      ``u_pad_vss_east``
19   ``sas_tx_d_o[3]``   sg13g2_IOPadOut16mA  ``u_pad_sas_tx_d_3``
20   ``sas_tx_d_o[2]``   sg13g2_IOPadOut16mA  ``u_pad_sas_tx_d_2``
21   ``sas_tx_d_o[1]``   sg13g2_IOPadOut16mA  ``u_pad_sas_tx_d_1``
22   ``sas_tx_d_o[0]``   sg13g2_IOPadOut16mA  ``u_pad_sas_tx_d_0``
23   ``sas_tx_ctl_o``    sg13g2_IOPadOut16mA  ``u_pad_sas_tx_ctl``
===  ==================  ===================  =====================

South, west to east
~~~~~~~~~~~~~~~~~~~

===  ==================  ===================  =====================
No.  Pin                 Pad cell             Instance
===  ==================  ===================  =====================
1    ``sas_rx_d_i[15]``  sg13g2_IOPadIn       ``u_pad_sas_rx_d_15``
2    ``sas_rx_d_i[14]``  sg13g2_IOPadIn       ``u_pad_sas_rx_d_14``
3    ``sas_rx_d_i[13]``  sg13g2_IOPadIn       ``u_pad_sas_rx_d_13``
4    ``sas_rx_d_i[12]``  sg13g2_IOPadIn       ``u_pad_sas_rx_d_12``
5    ``sas_rx_d_i[11]``  sg13g2_IOPadIn       ``u_pad_sas_rx_d_11``
6    ``sas_rx_d_i[10]``  sg13g2_IOPadIn       ``u_pad_sas_rx_d_10``
7    VDD                 sg13g2_IOPadVdd      ``u_pad_vdd_south``
8    ``sas_rx_d_i[9]``   sg13g2_IOPadIn       ``u_pad_sas_rx_d_9``
9    ``sas_rx_d_i[8]``   sg13g2_IOPadIn       ``u_pad_sas_rx_d_8``
10   ``sas_rx_d_i[7]``   sg13g2_IOPadIn       ``u_pad_sas_rx_d_7``
11   ``sas_rx_d_i[6]``   sg13g2_IOPadIn       ``u_pad_sas_rx_d_6``
12   ``sas_rx_d_i[5]``   sg13g2_IOPadIn       ``u_pad_sas_rx_d_5``
13   ``sas_rx_d_i[4]``   sg13g2_IOPadIn       ``u_pad_sas_rx_d_4``
14   VSS                 sg13g2_IOPadVss      ``u_pad_vss_south``
15   ``sas_rx_d_i[3]``   sg13g2_IOPadIn       ``u_pad_sas_rx_d_3``
16   ``sas_rx_d_i[2]``   sg13g2_IOPadIn       ``u_pad_sas_rx_d_2``
17   ``sas_rx_d_i[1]``   sg13g2_IOPadIn       ``u_pad_sas_rx_d_1``
18   ``sas_rx_d_i[0]``   sg13g2_IOPadIn       ``u_pad_sas_rx_d_0``
19   ``sas_rx_ctl_i``    sg13g2_IOPadIn       ``u_pad_sas_rx_ctl``
20   ``sas_rx_rdy_o``    sg13g2_IOPadOut16mA  ``u_pad_sas_rx_rdy``
===  ==================  ===================  =====================

The 250 um square at the southeast corner of the core is kept free for the
product team's process monitor and fuse bank. It holds no cells and no
routing below TopMetal1, and only the TopMetal1 and TopMetal2 power straps
cross it.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Supply
     - Pads
     - Nominal
     - Use
   * - VDD, VSS
     - 5 and 5
     - 1.2 V
     - Core logic and SRAMs. The SRAM array supply (VDDARRAY) is joined to
       VDD inside the chip
   * - IOVDD, IOVSS
     - 2 and 2
     - 3.3 V
     - Pad ring drivers and receivers

Timing is signed off at 1.08 V and 125 C (slow) and at 1.32 V and -40 C
(fast), with the pad views at 3.0 V and 3.6 V on IOVDD. The core supply pads
are spread over all four sides, and the grid is sized for the IR and EM
limits in *Hoddesdonite-BRG specification*, section Sizes and margins.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 28 40

   * - Pin
     - Frequency
     - Source
     - Notes
   * - ``core_clk_i``
     - 120 MHz
     - Board oscillator
     - Runs the core. Must run during every reset
   * - ``usb_clk_i``
     - 100 MHz
     - USB controller
     - Returned to the controller on ``usb_clk_o``
   * - ``sas_clk_i``
     - 50 MHz
     - Link-layer device
     - Both edges carry data, so the budgets assume a 50% duty cycle.
       Returned on ``sas_tx_clk_o``
   * - ``spi_sck_i``
     - up to 10 MHz
     - SPI master
     - Oversampled by core_clk, not a clock inside the chip

The three clocks are asynchronous to each other, and no phase relation is
needed. The board must keep the external delays and the 10 pF loads given in
*Hoddesdonite-BRG interface*, section Pins. Each forwarded clock leaves
through the same pad type as its data, so the controller and the link-layer
device capture against ``usb_clk_o`` and ``sas_tx_clk_o``.

Note that the output pads' Liberty views limit their pad pin to 2.1 pF, below
the 10 pF board load. The outputs are timed within the range of the pads'
delay tables instead, which reach 15 pF.

Reset and start-up
------------------

The bridge starts with every address register at 0, and nexus recovery runs
at once after ``rst_n_i`` is released. A drive's RESPONSE is accepted only
when its header carries OWN_ADDR and that drive's TARGET_ADDR, so this first
recovery cannot complete. We therefore program the addresses first and then
rerun the recovery with a SAS soft reset, which leaves the registers and the
USB side alone:

#. Start all three clocks, with ``test_mode_i``, ``scan_en_i`` and
   ``bist_mode_i`` low.
#. Hold ``rst_n_i`` low for at least 6.0 us, then release it.
#. Read ID over SPI and check that it is 42524701h.
#. Write OWN_ADDR and TARGET_ADDR0 to TARGET_ADDR7 with the hashed SAS
   addresses of the bridge and the eight drives.
#. Write 2h to CONTROL (SAS_RESET). After 1,024 core cycles (8.53 us) the
   bridge sends CLEAR and I_T NEXUS RESET to every drive with the new
   addresses.
#. Read STATUS until bits [15:8] are 0, which shows that every drive has
   answered.

The host should not send commands before step 5 has started, because the
soft reset ends every command outstanding at that time without status.
Commands sent during step 6 are accepted and wait for their drive's recovery.

A soft reset of one side (USB_RESET or SAS_RESET) can be used at any time to
recover a hung port. Its effect on outstanding commands is given in
*Hoddesdonite-BRG interface*, section Resets.

Memory BIST
-----------

#. Run the clocks at their functional frequencies, since the test runs at
   core speed.
#. Set ``bist_mode_i`` high, with ``test_mode_i`` low.
#. Hold ``rst_n_i`` low for at least 6.0 us and release it with
   ``bist_mode_i`` still high.
#. The BIST runs March C- once on all 11 SRAMs side by side, 10 operations on
   each of 512 addresses, one per core cycle. It ends about 5,140 core cycles
   (43 us) after the release.
#. Read the BIST register over SPI until bit 0 (done) is 1. Bit 1 is set if
   any SRAM failed, and bits [26:16] name the SRAMs that failed.
#. Set ``bist_mode_i`` low and reset the chip again for functional use. The
   result is held until that reset.

While ``bist_mode_i`` is high the USB and SAS ports stay closed and SPI
works.

Scan
----

Scan is full, in 8 chains, and each chain lies in one clock domain. Test mode
is ``test_mode_i`` = 1. In test mode every reset synchronizer is bypassed, so
``rst_n_i`` resets each domain directly, and the clock gates are forced open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Setting
   * - Shift
     - ``scan_en_i`` = 1, all three clock pads at 25 MHz (40 ns)
   * - Capture
     - ``scan_en_i`` = 0
   * - Scan-in of chain *k*
     - ``usb_dq_io[k]``, *k* = 0 to 7
   * - Scan-out of chain *k*
     - ``usb_dq_io[8 + k]``
   * - Port budgets in shift
     - 10 ns in and out on the 40 ns clock

In test mode ``brg_chip`` forces ``usb_dq_io[7:0]`` to inputs and
``usb_dq_io[15:8]`` to outputs, whatever the core drives. The other USB
outputs are not defined in test mode. The chain lengths come with the
sign-off netlist.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - The full chip with pad ring, seal ring and metal fill
   * - LEF
     - Abstract of the chip
   * - Liberty
     - Timing model of ``brg_chip`` at the slow and fast corners
   * - Netlist
     - Sign-off Verilog netlist of ``brg_chip``, with scan stitched
   * - SPEF
     - Parasitics of the routed chip at maximum and minimum RC
   * - SDC
     - Constraints for the func, shift and bist modes
   * - Reports
     - IR drop and EM at 1.25 times the workload's power

The Makefile builds every view from a clean checkout of the repository with
the installed tools. The pad list and pin order are the tables above.

Open items
----------

Every view above is built and has been through a whole sign-off run, whose
verdict was SIGNOFF OPEN. The design is not signed off: the data pads carry
10.29 pF, the 10 pF board load and the pad's own input, against delay tables
that end at 10 pF, and no bidirectional pad of the PDK has longer tables. The
state of each check is kept in the repository's run records.
