.. ============================================================================
.. pad_map.rst : pad order and cells of the ternion pad ring
.. ============================================================================

====================
ternion-dcds pad map
====================

1. Pad ring
===========

The chip has 50 pads on a die of 2,046 um square: 32 signal pads, five core
supply pairs and four I/O supply pairs. All pads are cells of the PDK's I/O
library, 80 um wide and 180 um deep, with a 70 um bond pad outside each one.
``sg13g2_Corner`` cells fill the four corners and ``sg13g2_Filler*`` cells the
gaps between pads. The core supply is 1.2 V (VDD, VSS) and the I/O supply
3.3 V (IOVDD, IOVSS).

The cells are used as follows.

=====================  ================  =====
Cell                   Use               Count
=====================  ================  =====
sg13g2_IOPadIn         signal inputs     18
sg13g2_IOPadOut16mA    signal outputs    14
sg13g2_IOPadVdd        core supply VDD   5
sg13g2_IOPadVss        core supply VSS   5
sg13g2_IOPadIOVdd      I/O supply IOVDD  4
sg13g2_IOPadIOVss      I/O supply IOVSS  4
=====================  ================  =====

2. Names and order
==================

A signal pad is the instance ``u_pad_<port>`` (``u_pad_<port>_<bit>`` for a
bus bit) of the wrapper ``pad_in`` or ``pad_out`` inside ``pad_ring``, which is
the instance ``u_pads`` of the top level. Each wrapper contains one PDK cell
named ``u_cell``, so the full path of the ``adc_data[3]`` cell is
``u_pads/u_pad_adc_data_3/u_cell``. Supply pads have no RTL instance. They are
placed by the floorplan at the top level under the names
``pad_<net>_<edge><n>``, for example ``pad_vdd_w0``.

The order counts from 0 along each edge, in the direction of a clockwise walk
around the die that starts at the lower left corner. The west edge is
therefore numbered from south to north, the north edge from west to east, the
east edge from north to south and the south edge from east to west. The same
map is kept as a tab-separated table (``flow/pad_map.tsv``, columns name, edge,
order and cell) that the floorplan scripts read.

3. West edge
============

The west edge carries the ADC bus. Its eleven pads are contiguous, with
``adc_clk`` in the middle of the bus and of the edge, so that the clock and
each data pad are close and the capture registers sit in one place. The I/O
pair closes the bus at the south end and the core pair at the north end.

==================  =====  ====================  =============
Instance            Order  Cell                  Pin or net
==================  =====  ====================  =============
pad_iovdd_w0        0      sg13g2_IOPadIOVdd     IOVDD
pad_iovss_w0        1      sg13g2_IOPadIOVss     IOVSS
u_pad_adc_pixel     2      sg13g2_IOPadIn        adc_pixel
u_pad_adc_data_0    3      sg13g2_IOPadIn        adc_data[0]
u_pad_adc_data_1    4      sg13g2_IOPadIn        adc_data[1]
u_pad_adc_data_2    5      sg13g2_IOPadIn        adc_data[2]
u_pad_adc_data_3    6      sg13g2_IOPadIn        adc_data[3]
u_pad_adc_clk       7      sg13g2_IOPadIn        adc_clk
u_pad_adc_data_4    8      sg13g2_IOPadIn        adc_data[4]
u_pad_adc_data_5    9      sg13g2_IOPadIn        adc_data[5]
u_pad_adc_data_6    10     sg13g2_IOPadIn        adc_data[6]
u_pad_adc_data_7    11     sg13g2_IOPadIn        adc_data[7]
u_pad_adc_frame     12     sg13g2_IOPadIn        adc_frame
pad_vdd_w0          13     sg13g2_IOPadVdd       VDD
pad_vss_w0          14     sg13g2_IOPadVss       VSS
==================  =====  ====================  =============

4. North edge
=============

The north edge carries the core clock, the reset, the SPI, the test inputs and
the status outputs. ``clk`` is at order 9, which lies over the clock column of
the core (x 1,181 to 1,248 um on the die), so its trunk runs straight down to
the core centre. The SPI and test pads sit over the control logic in the
north-west region. The I/O pair separates the test inputs from the SPI, and
the core pair separates ``clk`` from the status outputs.

==================  =====  ====================  =============
Instance            Order  Cell                  Pin or net
==================  =====  ====================  =============
u_pad_test_mode     0      sg13g2_IOPadIn        test_mode
u_pad_scan_en       1      sg13g2_IOPadIn        scan_en
u_pad_rst_n         2      sg13g2_IOPadIn        rst_n
pad_iovdd_n0        3      sg13g2_IOPadIOVdd     IOVDD
pad_iovss_n0        4      sg13g2_IOPadIOVss     IOVSS
u_pad_spi_sck       5      sg13g2_IOPadIn        spi_sck
u_pad_spi_cs_n      6      sg13g2_IOPadIn        spi_cs_n
u_pad_spi_mosi      7      sg13g2_IOPadIn        spi_mosi
u_pad_spi_miso      8      sg13g2_IOPadOut16mA   spi_miso
u_pad_clk           9      sg13g2_IOPadIn        clk
pad_vdd_n0          10     sg13g2_IOPadVdd       VDD
pad_vss_n0          11     sg13g2_IOPadVss       VSS
u_pad_irq           12     sg13g2_IOPadOut16mA   irq
u_pad_bist_done     13     sg13g2_IOPadOut16mA   bist_done
u_pad_bist_fail     14     sg13g2_IOPadOut16mA   bist_fail
==================  =====  ====================  =============

5. East edge
============

The east edge carries the result bus. ``out_clk`` is in the middle of
``out_data``, with four data bits on each side and the I/O supply pair on
either side of it, which feeds the 16 mA drivers from the middle of the bus.
All ten outputs use the same cell and drive the same 10 pF load. The core pair
sits at the north end, in front of the weight macros.

==================  =====  ====================  =============
Instance            Order  Cell                  Pin or net
==================  =====  ====================  =============
pad_vdd_e0          0      sg13g2_IOPadVdd       VDD
pad_vss_e0          1      sg13g2_IOPadVss       VSS
u_pad_out_valid     2      sg13g2_IOPadOut16mA   out_valid
u_pad_out_data_7    3      sg13g2_IOPadOut16mA   out_data[7]
u_pad_out_data_6    4      sg13g2_IOPadOut16mA   out_data[6]
u_pad_out_data_5    5      sg13g2_IOPadOut16mA   out_data[5]
u_pad_out_data_4    6      sg13g2_IOPadOut16mA   out_data[4]
pad_iovdd_e0        7      sg13g2_IOPadIOVdd     IOVDD
u_pad_out_clk       8      sg13g2_IOPadOut16mA   out_clk
pad_iovss_e0        9      sg13g2_IOPadIOVss     IOVSS
u_pad_out_data_3    10     sg13g2_IOPadOut16mA   out_data[3]
u_pad_out_data_2    11     sg13g2_IOPadOut16mA   out_data[2]
u_pad_out_data_1    12     sg13g2_IOPadOut16mA   out_data[1]
u_pad_out_data_0    13     sg13g2_IOPadOut16mA   out_data[0]
==================  =====  ====================  =============

6. South edge
=============

The south edge carries supplies only. The two core pairs are at its ends and
the I/O pair in the middle.

==================  =====  ====================  =============
Instance            Order  Cell                  Pin or net
==================  =====  ====================  =============
pad_vdd_s0          0      sg13g2_IOPadVdd       VDD
pad_vss_s0          1      sg13g2_IOPadVss       VSS
pad_iovdd_s0        2      sg13g2_IOPadIOVdd     IOVDD
pad_iovss_s0        3      sg13g2_IOPadIOVss     IOVSS
pad_vdd_s1          4      sg13g2_IOPadVdd       VDD
pad_vss_s1          5      sg13g2_IOPadVss       VSS
==================  =====  ====================  =============
