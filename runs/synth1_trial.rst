.. ============================================================================
.. synth1_trial.rst : first synthesis of the whole chip
.. ============================================================================

==========================================
synth1: trial synthesis at LANES = 8
==========================================

The whole chip was synthesized at the slow corner with every unit, the pad
ring and the six macros, registers kept and the same polarity, at commit
fa2d3b6 (``make synth``).

The result was 29,194 cells, 5,678 of them registers, and 1,321,970 um2 with
pads and macros. Synthesis estimated that the 8.51 ns clock was missed by
0.09 ns once wires and buffers are added. The cell count per unit, from a run
that kept the hierarchy (29,656 cells in all), is listed below.

==============  ======
Unit            Cells
==============  ======
xtalk_array     16,029
noise_monitor    5,208
weighting        3,756
bist_ctrl        1,286
out_tx           1,140
input_fifo         807
reg_file           556
spi_target         324
other              550
==============  ======

Decision: the count lies within 6% of the planned 31,000, so LANES = 8 stands.
Four lanes would give 29.4 MS/s, below the bus rate, and sixteen would need a
256-bit coefficient word that the two 64x64 macros cannot deliver.

The noise monitor is larger than planned (5,208 against 3,500 cells) because
its 16 sums of 48 bits and its 15-sample history take 1,056 flops. The array
is as planned.
