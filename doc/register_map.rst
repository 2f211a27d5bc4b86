.. ============================================================================
.. register_map.rst : SPI register map of ternion for hand-off
.. ============================================================================

=========================
ternion-dcds register map
=========================

1. Access
=========

The host reaches every register and table of ternion over the SPI target, in
mode 0 at up to 20 MHz. A transaction starts with a command byte (bit 7 set
for a read, bits 6 to 0 the upper address bits) and the lower address byte,
followed by 16-bit data words MSB first. A read inserts one dummy byte before
the first word. The address increments after every word. The frame and its
timing are specified in section 4 of the interface document, and the resets
in section 9.

2. Registers
============

The registers are listed below. Access R is read-only, RW read and write, W
write-only (reads 0) and R/W1C read with write-1-to-clear.

=======  ==============  ======  ======  ===========================================================
Address  Name            Access  Reset   Fields
=======  ==============  ======  ======  ===========================================================
0x0000   ID              R       0x7E31  chip identifier
0x0001   CONTROL         RW      0x0000  [0] ACQ_EN, [1] SOFT_RESET
0x0002   COMMAND         W       0x0000  [0] SWAP, [1] MON_START, [2] BIST_START
0x0003   STATUS          R       0x0008  [0] ACTIVE_PAGE, [1] SWAP_PENDING, [2] WRITE_BUSY,
                                         [3] DP_IDLE, [4] MON_RUNNING, [5] BIST_RUNNING,
                                         [6] BIST_DONE, [7] BIST_FAIL
0x0004   FLAGS           R/W1C   0x0000  [0] STROBE_ERR, [1] QUEUE_OVERFLOW, [2] FIFO_OVERFLOW,
                                         [3] WRITE_REFUSED, [4] WRITE_OVERRUN, [5] SWAP_REFUSED,
                                         [6] BIST_REFUSED, [7] ACQ_REFUSED, [8] MON_REFUSED,
                                         [9] MON_OVERFLOW, [10] CONFIG_REFUSED, [11] MON_DONE,
                                         [12] BIST_DONE
0x0005   IRQ_MASK        RW      0x0000  [12:0] one enable per flag, irq = OR(FLAGS & IRQ_MASK)
0x0006   SETS_PER_PIXEL  RW      0x0004  [6:0] sets per pixel, 4 to 64
0x0007   LINE_LENGTH     RW      0x0400  [11:0] pixels per line, 1 to 4095
0x0008   OVERSCAN_FIRST  RW      0x0000  [11:0] first overscan column
0x0009   OVERSCAN_LAST   RW      0x0000  [11:0] last overscan column
0x000A   MON_CHANNEL     RW      0x0000  [3:0] channel of the noise monitor
0x000B   MON_LINES       RW      0x0001  [15:0] lines per monitor run, 1 to 65535
0x000C   BIST_RESULT     R       0x0000  [5:0] fail and [13:8] done, per macro in the order
                                         u_coef_a, u_coef_b, u_tmpl_a, u_tmpl_b, u_wgt_a, u_wgt_b
=======  ==============  ======  ======  ===========================================================

Every address that is not listed here reads 0 and ignores writes.

3. Tables
=========

The tables are listed below, with c the output channel, k the input channel
(or the lag, for MON_SUM) and p the set position in the pixel. COEF, TEMPLATE
and WEIGHT are write-only and read 0. COEF and WEIGHT are written to the
shadow page, which becomes active with the next swap.

=============  ========  ======  =============================================================
Address        Name      Access  Word
=============  ========  ======  =============================================================
0x1000-0x10FF  COEF      W       0x1000 + 16c + k holds M[c][k], signed Q2.14
0x2000-0x23FF  TEMPLATE  W       0x2000 + 64c + p holds T[c][p], signed 16 bits
0x3000-0x33FF  WEIGHT    W       0x3000 + 64c + p holds W[c][p], signed Q2.14
0x4000-0x403F  MON_SUM   R       0x4000 + 4k holds bits 15:0 of S_k, +1 bits 31:16,
                                 +2 bits 47:32, +3 reads 0
=============  ========  ======  =============================================================

4. Rules
========

Writes can be refused by the state of the chip: a configuration register while
acquisition or the monitor runs, a template while acquisition is enabled or
BIST runs, a coefficient or weight while BIST runs or a swap is pending, a swap
while BIST runs or another swap is pending, and a BIST start while acquisition
is enabled. Every refusal leaves the target unchanged and sets a flag. The
complete rules and their outcomes are given in section 8 of the interface
document, the field meanings in section 5 and the arithmetic of the tables in
section 6.
