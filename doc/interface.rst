.. ============================================================================
.. interface.rst : pins, registers, formats and rules of ternion
.. ============================================================================

======================
ternion-dcds interface
======================

1. Pins
=======

ternion takes multiplexed CCD video on the west edge, sends results on the
east edge and is controlled over SPI on the north edge. The signal pins are
listed below. Inputs use the PDK cell ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``, at the 3.3 V levels of the I/O supply. Supply pads and
the pad order are given in the pad map.

==============  =====  =====  =====================================================================
Pin             Dir    Edge   Function
==============  =====  =====  =====================================================================
adc_clk         in     west   ADC clock, 50 MHz, both edges used
adc_data[7:0]   in     west   ADC sample bytes, double data rate
adc_frame       in     west   frame strobe, valid only together with adc_pixel
adc_pixel       in     west   pixel strobe, marks channel 0 of the first set of a pixel
out_clk         out    east   forwarded output clock, clk divided by two
out_data[7:0]   out    east   result bytes
out_valid       out    east   high for each of the four bytes of a result
clk             in     north  core clock, 117.5 to 130 MHz, 50% duty (25 MHz at most in test mode)
rst_n           in     north  chip reset, active low
spi_sck         in     north  SPI clock, 20 MHz at most
spi_cs_n        in     north  SPI chip select, active low
spi_mosi        in     north  SPI data from the host
spi_miso        out    north  SPI data to the host, driven low while spi_cs_n is high
irq             out    north  interrupt, active-high level
bist_done       out    north  memory BIST finished, level
bist_fail       out    north  memory BIST found a fault, level
scan_en         in     north  scan shift enable, low in operation
test_mode       in     north  test mode, low in operation
==============  =====  =====  =====================================================================

``spi_miso`` is never tri-stated. Every output drives a load of up to 10 pF.
``clk`` must run whenever the chip is reset, programmed or acquiring, because
the registers and the data path are clocked from it. Where ``clk`` stops while
``adc_clk`` runs, the input FIFO can fill, and the adc_clk side sees it
drained only at its own rising edges after ``clk`` restarts. If ``adc_clk``
has stopped meanwhile, or runs slowly, the samples at those first two rising
edges can then be lost. The host therefore applies a soft reset (section 9.2)
after such a stop of ``clk``, before it sets ACQ_EN again.

2. ADC input
============

2.1 Bus and timing
------------------

The ADC board sends one sample per adc_clk cycle as two bytes. The high byte
and the two strobes are launched at the rising edge of adc_clk and are captured
on the falling edge. The low byte is launched at the falling edge and is
captured on the next rising edge, which completes the sample. Samples are
unsigned 16-bit codes. The assignment of the pins in one adc_clk cycle is
given below.

=====================  ======================  ===============  ======================
Launched at            Captured at             adc_data[7:0]    adc_frame, adc_pixel
=====================  ======================  ===============  ======================
rising edge n          falling edge n          sample[15:8]     strobes of the sample
falling edge n         rising edge n+1         sample[7:0]      not used
=====================  ======================  ===============  ======================

Every bit is valid from 4.0 ns after its launching edge until 0.8 ns after the
next edge of adc_clk. adc_clk runs at 50 MHz at most, with a 50% duty cycle.
Every adc_clk cycle carries a sample, so the ADC board sends filler samples
without strobes where it has no video.

2.2 Pixel framing
-----------------

A pixel starts only at a pixel strobe. The sample that carries ``adc_pixel`` at
1 is channel 0 of set 0 of a new pixel. The samples that follow are channels 1
to 15 of set 0, then channels 0 to 15 of set 1, and so on, for
SETS_PER_PIXEL sets. The pixel is complete with channel 15 of its last set.
Samples after that are discarded until the next pixel strobe, so a gap of any
length may separate two pixels. ``adc_frame`` at 1 together with ``adc_pixel``
marks the first pixel of a frame.

Acquisition runs while CONTROL.ACQ_EN is 1 and BIST is not running. At other
times every sample is taken from the input FIFO and discarded, and framing
waits for the first pixel strobe after acquisition resumes. Samples that
complete 100 ns or more after the last SPI bit of the write that sets ACQ_EN,
and after the adc_clk side has left reset (section 9.2), are acquired, and
earlier ones may be discarded. When ACQ_EN is cleared, a pixel whose last
sample completed 100 ns or more before the last bit of that write is finished
and its results are sent. A pixel that is still unfinished 100 ns after that
bit is dropped without a flag.

The outcomes of the strobes are given below.

+--------------------------------+------------------------------------------------------+---------------+
| Event                          | Outcome                                              | Flag          |
+================================+======================================================+===============+
| Pixel strobe while no pixel is | A pixel starts with this sample as channel 0 of set  | none          |
| in progress                    | 0.                                                   |               |
+--------------------------------+------------------------------------------------------+---------------+
| Pixel strobe together with     | As above, and the pixel is column 0 of line 0 of a   | none          |
| adc_frame                      | new frame.                                           |               |
+--------------------------------+------------------------------------------------------+---------------+
| Channel 15 of set              | The pixel is complete, and its 16 results follow.    | none          |
| SETS_PER_PIXEL-1               |                                                      |               |
+--------------------------------+------------------------------------------------------+---------------+
| Sample without a strobe after  | The sample is discarded.                             | none          |
| a complete pixel               |                                                      |               |
+--------------------------------+------------------------------------------------------+---------------+
| Pixel strobe before the pixel  | The unfinished pixel is dropped and gives no         | STROBE_ERR    |
| is complete                    | results. The new pixel starts with this sample.      |               |
|                                | Results of earlier pixels are kept.                  |               |
+--------------------------------+------------------------------------------------------+---------------+
| adc_frame without adc_pixel    | The frame strobe is ignored, and the sample is       | STROBE_ERR    |
|                                | handled as if adc_frame were 0.                      |               |
+--------------------------------+------------------------------------------------------+---------------+
| Any sample while ACQ_EN is 0   | The sample is discarded, and framing waits for the   | none          |
| or BIST runs                   | next pixel strobe. Its strobes set no flag.          |               |
+--------------------------------+------------------------------------------------------+---------------+
| Sample lost because the input  | The results of the pixel being received are not      | FIFO_OVERFLOW |
| FIFO is full, also while       | valid. If the next pixel strobe then arrives before  |               |
| acquisition is off or BIST     | that pixel is complete, the pixel is dropped and     |               |
| runs                           | STROBE_ERR is set as well.                           |               |
+--------------------------------+------------------------------------------------------+---------------+

2.3 Lines and overscan
----------------------

Pixel positions are counted from the frame strobe. The pixel with the frame
strobe is column 0 of line 0. Every later pixel strobe that is taken advances
the column by one, and column LINE_LENGTH-1 is followed by column 0 of the next
line. A pixel that is later dropped keeps its column. Overscan pixels are those
in columns OVERSCAN_FIRST to OVERSCAN_LAST inclusive. No pixel is overscan if
OVERSCAN_FIRST is greater than OVERSCAN_LAST.

Positions are defined from the first frame strobe that is taken after a reset
or after ACQ_EN is set. Before it, the line_start flag of a result and the
overscan status of a pixel are unspecified.

3. Result output
================

3.1 Result format
-----------------

Each pixel gives one result per channel, and each result leaves as four bytes
with ``out_valid`` high for all four. The bytes are given below in the order in
which they are sent.

======  ==============================================================
Byte    Bits 7 to 0
======  ==============================================================
0       0, SAT, frame_start, line_start, channel[3:0]
1       value[23:16]
2       value[15:8]
3       value[7:0]
======  ==============================================================

The value is the signed 24-bit result of section 6. frame_start is 1 in the
results of the first pixel of a frame, and line_start is 1 in the results of
every pixel in column 0, including the first pixel of a frame. SAT is 1 when
the arithmetic of section 6.3 saturated anywhere on the way to this result, so
that the value is not a measurement. Bit 7 is always 0.

3.2 Order and queue
-------------------

The 16 results of a pixel are sent in channel order, channel 0 first, and
pixels are sent in the order of their strobes. Results may follow one another
without a gap, so the host counts bytes in groups of four from the first byte
after ``out_valid`` was low. ``out_data`` has no meaning while ``out_valid`` is
low.

A result queue of 16 entries sits in front of the output. When it is full, a
new result is dropped and FLAGS.QUEUE_OVERFLOW is set. The queue never wraps
over results that it holds.

3.3 Timing
----------

``out_data`` and ``out_valid`` change on the rising edge of clk_half, every two
core cycles (15.38 ns at 130 MHz, 17.02 ns at 117.5 MHz). ``out_clk`` runs at
the same rate with a 50% duty cycle and rises 1.5 core periods (11.54 ns at
130 MHz) after each change, and the host samples on that rising edge. The
host may require up to 7.7 ns of setup and 1.0 ns of hold at its pins.
``out_clk`` runs continuously, also while no result is sent, and is held high
while ``rst_n`` is low.

4. SPI target
=============

4.1 Frame
---------

The SPI target works in mode 0. ``spi_sck`` idles low, ``spi_mosi`` is sampled
on the rising edge of ``spi_sck`` and ``spi_miso`` changes on the rising edge.
A transaction lasts while ``spi_cs_n`` is low, and every field is sent MSB
first. The first two bytes hold the command and the 15-bit word address.

=======  ==================================================
Byte     Content
=======  ==================================================
0        bit 7 R/W (1 = read), bits 6 to 0 A[14:8]
1        A[7:0]
=======  ==================================================

4.2 Write
---------

In a write, 16-bit data words follow the address, for A, A+1, A+2 and so on. A
word takes effect within 100 ns of its 16th bit, even if ``spi_cs_n`` rises
right after it. A partial word at the end of a transaction is discarded. The
address wraps from 0x7FFF to 0x0000.

4.3 Read
--------

In a read, one dummy byte follows the address, and 16-bit words from A, A+1,
A+2 and so on follow the dummy byte. ``spi_miso`` is 0 during the command,
address and dummy bytes. The host samples ``spi_miso`` on every rising edge of
``spi_sck``, and the value that it samples at an edge is driven by the chip
from the previous rising edge. Bit 15 of the first word is therefore driven
from the last rising edge of the dummy byte. ``spi_mosi`` is ignored after the
address. Each word is read from the register or memory at some time between
the last bit of the address and its own first bit.

4.4 Timing
----------

The SPI timing at the pins is given below, at 20 MHz.

+--------------------------------------------------------------------+----------+
| Parameter                                                          | Value    |
+====================================================================+==========+
| spi_sck period, at least                                           | 50 ns    |
+--------------------------------------------------------------------+----------+
| spi_sck high time and low time, each at least                      | 25 ns    |
+--------------------------------------------------------------------+----------+
| spi_mosi valid after a rising edge of spi_sck, at most             | 20 ns    |
+--------------------------------------------------------------------+----------+
| spi_mosi held after a rising edge of spi_sck, at least             | 0 ns     |
+--------------------------------------------------------------------+----------+
| spi_miso valid after the rising edge that launches it, at most     | 25 ns    |
+--------------------------------------------------------------------+----------+
| spi_miso held after the next rising edge, at least                 | 0 ns     |
+--------------------------------------------------------------------+----------+
| spi_cs_n low before the first rising edge of spi_sck, at least     | 25 ns    |
+--------------------------------------------------------------------+----------+
| spi_cs_n low after the last rising edge of spi_sck, at least       | 25 ns    |
+--------------------------------------------------------------------+----------+
| spi_cs_n high between transactions, at least                       | 50 ns    |
+--------------------------------------------------------------------+----------+

The first bit of ``spi_mosi`` is set with the fall of ``spi_cs_n``.
``spi_sck`` may pause at either level inside a transaction.

5. Registers and tables
=======================

5.1 Map
-------

The address space holds 16-bit words. The registers and tables are listed
below. Other addresses read 0 and ignore writes. The tables are write-only and
read 0, except the monitor sums, which are read-only.

=============  ==============  ======  ========  ==========================================
Address        Name            Access  Reset     Content
=============  ==============  ======  ========  ==========================================
0x0000         ID              R       0x7E31    chip identifier
0x0001         CONTROL         RW      0x0000    acquisition enable, soft reset
0x0002         COMMAND         W       0x0000    swap, monitor start, BIST start
0x0003         STATUS          R       0x0008    live state
0x0004         FLAGS           R/W1C   0x0000    sticky event flags
0x0005         IRQ_MASK        RW      0x0000    interrupt enables, one per flag
0x0006         SETS_PER_PIXEL  RW      0x0004    sets per pixel, 4 to 64
0x0007         LINE_LENGTH     RW      0x0400    pixels per line, 1 to 4095
0x0008         OVERSCAN_FIRST  RW      0x0000    first overscan column, 12 bits
0x0009         OVERSCAN_LAST   RW      0x0000    last overscan column, 12 bits
0x000A         MON_CHANNEL     RW      0x0000    monitor channel, 4 bits
0x000B         MON_LINES       RW      0x0001    lines per monitor run, 1 to 65535
0x000C         BIST_RESULT     R       0x0000    done and fail per macro
0x1000-0x10FF  COEF            W       none      shadow crosstalk matrix
0x2000-0x23FF  TEMPLATE        W       none      templates
0x3000-0x33FF  WEIGHT          W       none      shadow weights
0x4000-0x403F  MON_SUM         R       none      monitor sums
=============  ==============  ======  ========  ==========================================

R is read-only and ignores writes. W is write-only and reads 0. R/W1C reads
the flags, and a 1 written to a bit clears it. Bits outside a register's
fields read 0. Writes to them are ignored, except in the registers that check
a range, where the range is checked on the whole 16-bit word. A refused write
leaves the register unchanged, except as given for ACQ_EN in section 5.2. The
table contents are not changed by any reset and are undefined after power-up.

5.2 CONTROL
-----------

CONTROL holds two level bits. Its fields are given below.

=====  ==========  ===================================================================
Bit    Name        Function
=====  ==========  ===================================================================
0      ACQ_EN      1 enables acquisition (section 2.2). Writing 1 while BIST runs is
                   refused for this bit only. The bit stays 0, SOFT_RESET takes the
                   written value, and ACQ_REFUSED is set.
1      SOFT_RESET  1 holds the data path in reset (section 9).
=====  ==========  ===================================================================

5.3 COMMAND
-----------

A 1 written to a COMMAND bit starts an action, and the register reads 0. The
bits of one write are judged together against the state before the write. The
actions are given below.

=====  ==========  ===================================================================
Bit    Name        Action
=====  ==========  ===================================================================
0      SWAP        swaps the active and shadow pages (section 8)
1      MON_START   starts a monitor run (section 6.4)
2      BIST_START  starts the memory BIST (section 10)
=====  ==========  ===================================================================

5.4 STATUS
----------

STATUS shows the live state of the chip. Its fields are given below.

=====  ============  =================================================================
Bit    Name          Meaning
=====  ============  =================================================================
0      ACTIVE_PAGE   page of coefficients and weights used by new pixels
1      SWAP_PENDING  a swap was requested and has not yet taken place
2      WRITE_BUSY    the table write buffer holds a word
3      DP_IDLE       no set is in the crosstalk array or the weighting unit, and no
                     result is in the result queue or being sent. A set counts from
                     its first sample, so DP_IDLE can read 1 between the sets of an
                     unfinished pixel.
4      MON_RUNNING   a monitor run was started and has not finished
5      BIST_RUNNING  the memory BIST runs
6      BIST_DONE     the last BIST run has finished (same as pin bist_done)
7      BIST_FAIL     the last BIST run found a fault (same as pin bist_fail)
=====  ============  =================================================================

5.5 FLAGS
---------

FLAGS holds sticky event flags. A flag is set by its event and stays set until
the host writes 1 to it. A flag that is raised in the same cycle as the write
that clears it stays set. A refusal flag is set within 100 ns of the last bit
of its write, and STROBE_ERR within 32 core cycles of the adc_clk edge that
completes the sample that carries the strobe. The flags are given below.

=====  ===============  ============================================================
Bit    Name             Set when
=====  ===============  ============================================================
0      STROBE_ERR       a pixel strobe arrives before the pixel is complete, or
                        adc_frame arrives without adc_pixel, while acquisition
                        runs (section 2.2)
1      QUEUE_OVERFLOW   a result is dropped because the result queue is full
2      FIFO_OVERFLOW    an ADC sample is lost because the input FIFO is full
3      WRITE_REFUSED    a table write is refused (section 8)
4      WRITE_OVERRUN    a table word is dropped because the write buffer is busy
5      SWAP_REFUSED     a swap request is refused (section 8)
6      BIST_REFUSED     a BIST start is refused (section 10)
7      ACQ_REFUSED      ACQ_EN is written to 1 while BIST runs
8      MON_REFUSED      MON_START is written or MON_SUM is read while a monitor run
                        is active
9      MON_OVERFLOW     a monitor sum saturates
10     CONFIG_REFUSED   a write to a configuration register is refused
11     MON_DONE         a monitor run finishes
12     BIST_DONE        a BIST run finishes
=====  ===============  ============================================================

5.6 Configuration registers
---------------------------

The configuration registers are given below. A write of a value outside the
range, or a write while the register is locked, is refused and sets
CONFIG_REFUSED.

==============  ======  ==========  ===========================  =============================
Register        Field   Reset       Range                        Locked while
==============  ======  ==========  ===========================  =============================
IRQ_MASK        12:0    0           any                          never
SETS_PER_PIXEL  6:0     4           4 to 64                      ACQ_EN is 1
LINE_LENGTH     11:0    1024        1 to 4095                    ACQ_EN is 1
OVERSCAN_FIRST  11:0    0           any                          ACQ_EN is 1
OVERSCAN_LAST   11:0    0           any                          ACQ_EN is 1
MON_CHANNEL     3:0     0           any                          MON_RUNNING is 1
MON_LINES       15:0    1           1 to 65535                   MON_RUNNING is 1
==============  ======  ==========  ===========================  =============================

5.7 BIST_RESULT
---------------

BIST_RESULT holds one fail bit and one done bit per macro, in the bit order
below. It is cleared when a BIST run starts.

==========  ==========  ==========
Macro       Fail bit    Done bit
==========  ==========  ==========
u_coef_a    0           8
u_coef_b    1           9
u_tmpl_a    2           10
u_tmpl_b    3           11
u_wgt_a     4           12
u_wgt_b     5           13
==========  ==========  ==========

5.8 Tables
----------

The tables are addressed as given below, with c the output channel (0 to 15),
k the input channel of the crosstalk matrix (0 to 15) and p the set position
in the pixel (0 to 63).

==============  ==================  ===========================================
Table           Address             Word
==============  ==================  ===========================================
COEF            0x1000 + 16c + k    M[c][k] of the shadow page
TEMPLATE        0x2000 + 64c + p    T[c][p]
WEIGHT          0x3000 + 64c + p    W[c][p] of the shadow page
MON_SUM         0x4000 + 4k + 0     S_k bits 15:0 (k = lag, 0 to 15)
MON_SUM         0x4000 + 4k + 1     S_k bits 31:16
MON_SUM         0x4000 + 4k + 2     S_k bits 47:32
MON_SUM         0x4000 + 4k + 3     reads 0
==============  ==================  ===========================================

The shadow page is the page that STATUS.ACTIVE_PAGE does not show. Templates
and weights for positions p of SETS_PER_PIXEL and above are not used. The
table writes pass through a one-entry write buffer in the clk domain, and
STATUS.WRITE_BUSY is 1 while it holds a word.

6. Arithmetic
=============

6.1 Formats
-----------

The number formats are given below. All signed values are two's complement.
Qm.n denotes a signed value with n fraction bits, so 0x4000 is 1.0 in Q2.14.

======================  ==========  ================================
Quantity                Symbol      Format
======================  ==========  ================================
ADC sample              x_k         unsigned 16 bits
Crosstalk coefficient   M[c][k]     signed 16 bits, Q2.14
Corrected sample        xc_c        signed 18 bits
Template                T[c][p]     signed 16 bits
Difference              d           signed 18 bits
Weight                  W[c][p]     signed 16 bits, Q2.14
Pixel accumulator       A_c         exact, 40 bits signed suffice
Result                  result_c    signed 24 bits
Monitor sum             S_k         signed 48 bits
======================  ==========  ================================

Rounding adds half an LSB of the result and truncates towards minus infinity,
so ties round up. sat_n(v) limits v to the range of an n-bit signed value,
from -2^(n-1) to 2^(n-1) - 1.

6.2 Crosstalk correction
------------------------

For every set, each output channel c is formed from the 16 samples x_0 to x_15
of the set. The products are signed and the sum is exact::

    acc_c = sum over k = 0..15 of M[c][k] * x_k
    xc_c  = sat_18( floor( (acc_c + 2^13) / 2^14 ) )

6.3 Weighting
-------------

For set p of a pixel, the template is subtracted and the difference is
weighted. The pixel accumulator sums the products over the pixel's sets
exactly, and the result is rounded once::

    d_c,p    = sat_18( xc_c,p - T[c][p] )
    A_c      = sum over p = 0..SETS_PER_PIXEL-1 of d_c,p * W[c][p]
    result_c = sat_24( floor( (A_c + 2^13) / 2^14 ) )

For example, with M[c][c] = 0x4000 and all other coefficients 0, T = 0 and
W = 0x4000, a pixel of 4 sets with every sample at 65535 gives a result of
262140 on every channel. An accumulator of -8192 rounds to 0, and one of -8193
rounds to -1.

A saturation is taken when the value inside sat_n lies outside the n-bit
range, so a value that reaches a limit exactly takes none. The SAT bit of
result_c (section 3.1) is the OR of the saturations taken for that channel and
pixel::

    SAT_c = OR over p = 0..SETS_PER_PIXEL-1 of ( xc_c,p taken OR d_c,p taken )
            OR result_c taken

SAT_c belongs to one channel and one pixel. The next pixel starts again from
0, and no other channel's result is affected. The table below gives the limits
of each saturation.

==============  ===================================  ==========  =========
Saturation      Value inside sat_n                   Low limit   High limit
==============  ===================================  ==========  =========
xc_c,p          floor( (acc_c + 2^13) / 2^14 )       -131072     131071
d_c,p           xc_c,p - T[c][p]                     -131072     131071
result_c        floor( (A_c + 2^13) / 2^14 )         -8388608    8388607
==============  ===================================  ==========  =========

6.4 Noise monitor
-----------------

The monitor takes the difference d of channel MON_CHANNEL for every set of
every overscan pixel, in the order of arrival. In each line these values form
one run d_0, d_1 to d_(N-1), where N is the number of overscan pixels of the
line times SETS_PER_PIXEL. For every line of a monitor run, each lag k from 0
to 15 adds the products of the samples of that line's run that lie k apart::

    S_k = S_k + sum over n = k..N-1 of d_n * d_(n-k)

A run of N values thus gives N-k products for lag k, and no product spans two
lines. The products of S_k are added in the order of n. If an addition would
take S_k outside the signed 48-bit range, S_k saturates at the limit and
MON_OVERFLOW is set.

A monitor run starts with a 1 written to COMMAND.MON_START. The sums are
cleared and MON_RUNNING is set. The run begins with the first column-0 pixel
whose first set enters the monitor after the write, and then accumulates the
overscan pixels of MON_LINES lines, starting with that pixel's line. A line
begins when the first set of its column-0 pixel enters the monitor. A line cut
short by a frame strobe counts as one of these lines. A write of 0 to ACQ_EN
ends the line in progress, which counts as one of the MON_LINES lines. Before
the last line has begun, the run goes on when acquisition resumes.

The run ends with the last set of the last overscan pixel of its last line,
which is the overscan pixel after which that line holds no further overscan
column. It ends as soon as the sample of MON_CHANNEL of that set has entered
the monitor, without waiting for a following set. MON_RUNNING then falls and
MON_DONE is set at most 56 core cycles after the last sample of that set
leaves the input FIFO, and at most 64 core cycles (544.7 ns) after the
adc_clk rising edge that completes that sample (section 2.1). The end is the
same whether the ADC bus pauses after that pixel, goes on with the next line
or starts a new frame.

The last line can end before its last overscan column in two ways.

- A frame strobe ends the line at the pixel that it starts. Unless the pixel
  before the strobe is the last overscan column of the line, the run ends
  when the first set of the new frame enters the monitor, whatever the time
  between that pixel and the strobe, and MON_DONE is set within the bound
  given below for a line without overscan pixels.
- A write of 0 to ACQ_EN after the last line has begun ends that line
  (section 2.2). The run then ends once no set is left in the crosstalk
  array and the weighting unit, without waiting for the result queue.
  MON_DONE is set at most 64 core cycles after the last SPI bit of that
  write, or after the last sample of the last pixel that the write lets
  finish leaves the input FIFO, if that is later.

If the last line holds no overscan pixel, the run ends when the first set of
the following line enters the monitor, with its channel 0, and MON_DONE is set
at most 16 core cycles after the last sample of that set leaves the input
FIFO. A line cut short by a frame strobe counts as a line here too. The sums
hold until the next start.

If a pixel strobe drops the last overscan pixel of the last line (section
2.2), the last set of that pixel never reaches the monitor. The run then ends
when the first set of a later pixel enters the monitor, with its channel 0,
and MON_DONE is set at most 32 core cycles (272.3 ns) after the adc_clk
rising edge that completes the last sample of that set. This holds once a
set of an overscan pixel of that line has entered the monitor. Otherwise,
as where the line's one overscan pixel is dropped before any of its sets
reaches the monitor, the run ends as in a line without overscan pixels.

A start while MON_RUNNING is 1 is refused and sets MON_REFUSED. A read of
MON_SUM while MON_RUNNING is 1 returns 0 and sets MON_REFUSED, so a sum is
never read while it changes. Whether the sets of an overscan pixel that is
later dropped reach the monitor is unspecified. A run during which ACQ_EN was
written to 0 should be discarded, and so should a run during which STROBE_ERR
was set, whose sums and number of lines are unspecified.

7. Interrupt
============

``irq`` is an active-high level. It is 1 while any flag in FLAGS is set whose
bit in IRQ_MASK is 1, and it follows a change of FLAGS or IRQ_MASK within two
core cycles. The host clears the interrupt by writing 1 to the flags it has
handled.

8. Shared resources
===================

Requests from the host, the ADC bus and the chip's own units can meet on one
register, table or macro. The outcome of every such case is given below. The
outcome does not depend on the order in which the requests arrive unless the
table says so.

+--------------------------------+------------------------------------------------------+----------------+
| Case                           | Outcome                                              | Flag           |
+================================+======================================================+================+
| COEF write against the array's | The word is written to the shadow page in a cycle in | none           |
| reads                          | which the array does not read, once no set tagged    |                |
|                                | with the shadow page is in flight. Array reads are   |                |
|                                | never delayed.                                       |                |
+--------------------------------+------------------------------------------------------+----------------+
| WEIGHT write against the       | The word is written to the shadow page's macro once  | none           |
| weighting unit's reads         | no set tagged with that page is in flight.           |                |
+--------------------------------+------------------------------------------------------+----------------+
| COEF or WEIGHT write while a   | The write is refused.                                | WRITE_REFUSED  |
| swap is pending or BIST runs   |                                                      |                |
+--------------------------------+------------------------------------------------------+----------------+
| TEMPLATE write unless ACQ_EN   | The write is refused.                                | WRITE_REFUSED  |
| is 0, DP_IDLE is 1 and BIST is |                                                      |                |
| not running                    |                                                      |                |
+--------------------------------+------------------------------------------------------+----------------+
| Table word that arrives while  | The new word is dropped, and the word in the buffer  | WRITE_OVERRUN  |
| the write buffer holds a word  | is written. A refused write sets WRITE_REFUSED       |                |
|                                | alone.                                               |                |
+--------------------------------+------------------------------------------------------+----------------+
| SWAP with ACQ_EN at 0 and      | The pages swap at once.                              | none           |
| DP_IDLE at 1                   |                                                      |                |
+--------------------------------+------------------------------------------------------+----------------+
| SWAP while acquisition runs    | SWAP_PENDING is set, and the pages swap when the     | none           |
|                                | next pixel starts, or at once when ACQ_EN is 0 and   |                |
|                                | DP_IDLE is 1, if that comes first. A pixel that      |                |
|                                | starts at the swap and every later one use the new   |                |
|                                | active page, and pixels already started finish on    |                |
|                                | the old one.                                         |                |
+--------------------------------+------------------------------------------------------+----------------+
| SWAP while a swap is pending   | The swap is refused.                                 | SWAP_REFUSED   |
| or BIST runs                   |                                                      |                |
+--------------------------------+------------------------------------------------------+----------------+
| SWAP while a table word waits  | SWAP_PENDING is set, and the swap waits until the    | none           |
| in the write buffer            | word has been written, so the word reaches the page  |                |
|                                | for which it was accepted. The swap then takes place |                |
|                                | at once if ACQ_EN is 0 and DP_IDLE is 1, and         |                |
|                                | otherwise at the next pixel start.                   |                |
+--------------------------------+------------------------------------------------------+----------------+
| Write to a configuration       | The write is refused.                                | CONFIG_REFUSED |
| register while it is locked    |                                                      |                |
| (section 5.6)                  |                                                      |                |
+--------------------------------+------------------------------------------------------+----------------+
| ACQ_EN written to 1 while BIST | ACQ_EN stays 0.                                      | ACQ_REFUSED    |
| runs                           |                                                      |                |
+--------------------------------+------------------------------------------------------+----------------+
| BIST_START unless ACQ_EN is 0, | The start is refused.                                | BIST_REFUSED   |
| DP_IDLE is 1, WRITE_BUSY is 0  |                                                      |                |
| and BIST is not running        |                                                      |                |
+--------------------------------+------------------------------------------------------+----------------+
| MON_START while MON_RUNNING is | The start is refused, and the run goes on.           | MON_REFUSED    |
| 1                              |                                                      |                |
+--------------------------------+------------------------------------------------------+----------------+
| MON_SUM read while MON_RUNNING | The word reads 0.                                    | MON_REFUSED    |
| is 1                           |                                                      |                |
+--------------------------------+------------------------------------------------------+----------------+
| MON_START while acquisition is | The run starts and waits for the next line.          | none           |
| off or BIST runs               |                                                      |                |
+--------------------------------+------------------------------------------------------+----------------+
| Pixel strobe against the set   | As given in section 2.2.                             | STROBE_ERR     |
| count                          |                                                      |                |
+--------------------------------+------------------------------------------------------+----------------+
| Result while the result queue  | The result is dropped.                               | QUEUE_OVERFLOW |
| is full                        |                                                      |                |
+--------------------------------+------------------------------------------------------+----------------+
| Flag event in the cycle of the | The flag stays set.                                  | the flag       |
| write that clears the flag     |                                                      |                |
+--------------------------------+------------------------------------------------------+----------------+
| Several COMMAND bits in one    | The bits are judged together against the state       | as for each    |
| write                          | before the write. SWAP and BIST_START written        | bit            |
|                                | together with ACQ_EN at 0 and the data path idle     |                |
|                                | both take effect.                                    |                |
+--------------------------------+------------------------------------------------------+----------------+
| Write to ID, STATUS,           | The write is ignored.                                | none           |
| BIST_RESULT, MON_SUM or an     |                                                      |                |
| unused address                 |                                                      |                |
+--------------------------------+------------------------------------------------------+----------------+

9. Resets
=========

9.1 State per reset
-------------------

The chip has three resets that the host controls: the ``rst_n`` pin, the soft
reset bit CONTROL.SOFT_RESET and the ``spi_cs_n`` pin for the SPI shift logic.
What each of them does to the state of the chip is given below.

+----------------------------------+--------------------+------------------------+------------------+
| State                            | rst_n              | Soft reset             | spi_cs_n high    |
+==================================+====================+========================+==================+
| CONTROL, IRQ_MASK and            | reset values       | kept                   | kept             |
| configuration registers          |                    |                        |                  |
+----------------------------------+--------------------+------------------------+------------------+
| FLAGS                            | cleared            | kept                   | kept             |
+----------------------------------+--------------------+------------------------+------------------+
| ACTIVE_PAGE, SWAP_PENDING        | cleared            | kept, and a pending    | kept             |
|                                  |                    | swap follows section 8 |                  |
+----------------------------------+--------------------+------------------------+------------------+
| Table write buffer               | cleared            | kept, and its word is  | kept             |
|                                  |                    | written after the      |                  |
|                                  |                    | release, so rst_n      |                  |
|                                  |                    | before it drops the    |                  |
|                                  |                    | word                   |                  |
+----------------------------------+--------------------+------------------------+------------------+
| Table contents                   | kept, but see 9.2  | kept                   | kept             |
+----------------------------------+--------------------+------------------------+------------------+
| BIST run, BIST_RESULT,           | cleared            | kept                   | kept             |
| bist_done, bist_fail             |                    |                        |                  |
+----------------------------------+--------------------+------------------------+------------------+
| Monitor run                      | stopped            | stopped without        | kept             |
|                                  |                    | MON_DONE               |                  |
+----------------------------------+--------------------+------------------------+------------------+
| Monitor sums                     | unspecified until  | unspecified until the  | kept             |
|                                  | the next MON_START | next MON_START         |                  |
+----------------------------------+--------------------+------------------------+------------------+
| Crosstalk array, hold buffer,    | cleared            | cleared, DP_IDLE reads | kept             |
| weighting unit                   |                    | 1                      |                  |
+----------------------------------+--------------------+------------------------+------------------+
| Pixel framing and positions      | cleared            | cleared                | kept             |
+----------------------------------+--------------------+------------------------+------------------+
| adc_rx and input FIFO            | cleared            | cleared                | kept             |
+----------------------------------+--------------------+------------------------+------------------+
| Result queue and output register | cleared, out_valid | cleared, out_valid low | kept             |
|                                  | low                |                        |                  |
+----------------------------------+--------------------+------------------------+------------------+
| out_clk                          | held high          | held high              | runs             |
+----------------------------------+--------------------+------------------------+------------------+
| SPI bit counter and shift        | kept until         | kept                   | cleared,         |
| register                         | spi_cs_n rises,    |                        | spi_miso low     |
|                                  | and spi_miso       |                        |                  |
|                                  | carries no data    |                        |                  |
|                                  | until then         |                        |                  |
+----------------------------------+--------------------+------------------------+------------------+
| SPI word complete but not yet    | may be lost        | kept                   | kept, and        |
| applied                          |                    |                        | applied          |
+----------------------------------+--------------------+------------------------+------------------+
| SPI frame in progress            | dropped whole,     | kept                   | ended            |
|                                  | also after the     |                        |                  |
|                                  | release            |                        |                  |
+----------------------------------+--------------------+------------------------+------------------+

9.2 Rules per reset
-------------------

The minimum length of each reset and the fate of a transfer during it are
given below.

**rst_n.** ``rst_n`` clears the chip asynchronously and may be asserted at any
time and from any state. It must be held low for at least 100 ns. The clk
and adc_clk domains leave reset within three rising edges of their own clock
after ``rst_n`` rises, so each domain stays in reset until its clock runs.
ADC samples during the reset are discarded, and after it ACQ_EN is 0, so no sample is used until the host
enables acquisition. An SPI transaction in progress during the reset is
dropped whole, including any part of it after the release. The SPI side marks
a transaction as valid at its first bit, and ``rst_n`` clears that mark, so a
transaction whose first bit came before the release sends no request. Its bit
counter is cleared only by ``spi_cs_n``, so the rest of it cannot be taken for
a new transaction. The first transaction after a reset may begin with a
falling edge of ``spi_cs_n`` six clk periods (46.2 ns at 130 MHz, 51 ns at
117.5 MHz) or more after ``rst_n`` rises. A table word whose last bit arrived less than 1 us
before ``rst_n`` fell may or may not have been written. ``rst_n`` clears the
macros' enables asynchronously, so if it falls within about 1 ns of a clk
edge at which a macro is read or written (during acquisition, BIST or a
table write), the word at that address may be corrupted. A host that
resets the chip during acquisition must load the tables again.

**Soft reset.** A write of CONTROL with SOFT_RESET at 1 resets the data path
within 100 ns of its last bit, and a later write with SOFT_RESET at 0 releases
it. The bit must stay at 1 for at least 1 us. Two writes to CONTROL need two
transactions of at least 32 bits each, so they are at least 1.6 us apart at
20 MHz and any pair of writes meets the minimum. ADC samples during the soft
reset are discarded, including those in the input FIFO. ``out_valid`` falls
within 100 ns of the last bit of the setting write, possibly in the middle of
a result, whose remaining bytes are lost. ``out_clk`` stops high at the same
time and restarts within 100 ns of the last bit of the releasing write, so
the board sees ``out_valid`` low at its first rising edge after the release.
The clock divider shares the data path's reset, which makes ``out_clk``
restart in a fixed phase to the result registers. The soft reset clears the input FIFO
on both sides at once, also while ``adc_clk`` is stopped. SPI transactions
during the soft reset are carried out as usual under the rules of section 8.
The adc_clk side leaves the soft reset within three rising edges of
``adc_clk`` after the release, as after ``rst_n``, so where ``adc_clk`` is
stopped at the release, samples that complete at those edges may be discarded.
Samples that complete 150 ns or more after the last bit of the releasing
write, and after the adc_clk side has left the soft reset, are taken again,
and framing starts at the first pixel strobe among them. Earlier samples may
be discarded.

**spi_cs_n.** A rising edge of ``spi_cs_n`` ends the transaction and clears
the bit counter and shift register at once. A word whose 16th bit has arrived
is applied, and a partial word is discarded. ``spi_cs_n`` must stay high for
at least 50 ns. ADC samples and the data path are not affected. The next
transaction begins with the next falling edge of ``spi_cs_n``.

10. Memory BIST
===============

A 1 written to COMMAND.BIST_START starts the March C- test of all six macros,
provided that ACQ_EN is 0, DP_IDLE is 1, no table word waits in the write
buffer (WRITE_BUSY at 0) and BIST is not running. Otherwise the start is
refused and BIST_REFUSED is set. A run clears BIST_RESULT, sets
BIST_RUNNING and drives both ``bist_done`` and ``bist_fail`` low. It takes
fewer than 6,000 core cycles. At its end BIST_RUNNING falls, ``bist_done``
rises and ``bist_fail`` rises if any macro failed. In BIST_RESULT every
macro's done bit is set and its fail bit shows whether it failed.
FLAGS.BIST_DONE is set. ``bist_done`` and
``bist_fail`` hold their levels until the next run or reset, and both are low
after reset.

The soft reset does not hold BIST. DP_IDLE reads 1 while SOFT_RESET is set,
so a run can be started then, and it tests the macros and ends as above. A
run also goes on unchanged when the soft reset is set or released during
it. Note that a table word taken during the soft reset waits in the write
buffer until the release, and BIST cannot be started until it is written.

BIST writes every word of every macro, so all tables must be loaded again
after a run. A run that passes leaves every word at 0.

11. Test pins
=============

``test_mode`` and ``scan_en`` must be low in operation. With ``test_mode``
high, every clock domain is clocked from ``clk``, the clock divider is
bypassed and every reset synchronizer is bypassed from ``rst_n``. With
``scan_en`` also high, the eight scan chains shift: chain i enters on
``adc_data[i]`` and leaves on ``out_data[i]``. With ``scan_en`` low, the
registers capture their functional inputs. ``rst_n`` is held high in both
phases. ``spi_cs_n`` still clears the SPI target's frame registers
asynchronously, 52 of which are in chains 5 and 6, so it is held low while
``scan_en`` is high.

The timing of test mode at the pins is given below. It holds for shift and
for capture alike. The tester inputs are ``adc_data``, ``adc_frame``,
``adc_pixel``, ``spi_mosi``, ``spi_cs_n`` and ``scan_en``, and every output
pin is a tester output. Each is timed against the rising edge of ``clk``.

+--------------------------------------------------------------------+----------+
| Parameter                                                          | Value    |
+====================================================================+==========+
| clk period with test_mode high, in shift and in capture, at least  | 40 ns    |
+--------------------------------------------------------------------+----------+
| clk high and clk low with test_mode high, each at least            | 20 ns    |
+--------------------------------------------------------------------+----------+
| tester input valid after a rising edge of clk, at most             | 10 ns    |
+--------------------------------------------------------------------+----------+
| tester input held after a rising edge of clk, at least             | 0 ns     |
+--------------------------------------------------------------------+----------+
| tester output valid before the next rising edge of clk, at least   | 10 ns    |
+--------------------------------------------------------------------+----------+
| tester output held after the next rising edge of clk, at least     | 0 ns     |
+--------------------------------------------------------------------+----------+

A tester therefore changes its inputs within 10 ns after each rising edge and
strobes the outputs in the last 10 ns before the next one. In test mode the
ADC capture registers are clocked from ``clk``, so the falling edge takes the
byte on ``adc_data`` as the high byte of a sample and the next rising edge
takes the same byte as the low byte. The functional timing of sections 2 to 4
and the 117.5 to 130 MHz rating of ``clk`` hold with ``test_mode`` low only.
