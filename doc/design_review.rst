.. ============================================================================
.. design_review.rst : findings of the plan review and their fixes
.. ============================================================================

==========================
ternion-dcds design review
==========================

1. Review
=========

The plan was reviewed before any design work by reviewers who had no part in
it and worked from the specification and the plan alone. They worked concrete
cases through the plan, recomputed its budgets and reported only faults that
they could show with a failing case. Each finding was checked against the plan
and the PDK's files, and the plan was fixed as stated below. Later changes to
the architecture are reviewed the same way.

2. Findings
===========

The findings of the review are given below with the test or run that covers
each one.

+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| ID  | Failing case                             | Severity | Fix                                  | Covered by             |
+=====+==========================================+==========+======================================+========================+
| R1  | With u_coef_b at y 330 and u_coef_a at y | serious  | u_coef_b moved to the south core     | floorplan check        |
|     | 950 the lane band was 784 x 556 um       |          | edge, which makes the band 784 x 841 | (region density after  |
|     | (436,000 um2). The 330,000 um2 of the    |          | um and about 50% full. The weight    | global placement),     |
|     | crosstalk array filled 76% of it before  |          | macros became a face-to-face pair at | utilization and        |
|     | the clock tree and repair, and 88 to 93% |          | the north-east, the templates a row  | overflow in the run    |
|     | after them, while the rest of the core   |          | at the south-east, and a clock       | table                  |
|     | ran at 21 to 28%.                        |          | column was kept free.                |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| R2  | A four-byte write takes 1.6 us. With     | serious  | rst_n clears all spi_sck logic, the  | bench runs resets_spi  |
|     | rst_n low from 0.4 to 0.9 us into it,    |          | request flag and its clk-side copy.  | (rst_n at its minimum  |
|     | the spi_sck shift register kept its bits |          | A transaction sends requests only if | length in every phase  |
|     | and the write was applied after the      |          | its first bit came after the         | of a write and a read, |
|     | reset. A request flag set just before    |          | release, so a transaction during a   | then a first           |
|     | the reset ran as the first access after  |          | reset is dropped whole.              | transaction) and spi   |
|     | it.                                      |          |                                      |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| R3  | With adc_clk stopped and the write       | serious  | The soft reset is a level held by    | bench run resets_data  |
|     | pointer at 7, a soft reset cleared only  |          | the host for at least 1 us. It joins | (soft reset with       |
|     | the read side of the input FIFO. After   |          | rst_n at the asynchronous clear of   | adc_clk stopped        |
|     | the release the read side saw seven      |          | the adc_clk reset synchronizer, so   | mid-set and running,   |
|     | entries, and every later set was shifted |          | both FIFO sides are in reset         | in every step of a     |
|     | by seven channels. A one-cycle soft      |          | together, with adc_clk running or    | FIFO transfer)         |
|     | reset pulse was also missed by the       |          | stopped.                             |                        |
|     | adc_clk synchronizer more than half the  |          |                                      |                        |
|     | time.                                    |          |                                      |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| R4  | BIST started with acquisition idle. A    | minor    | While BIST runs, acquisition enable  | bench run bist,        |
|     | weight write 2 us later was lost while   |          | and table writes are refused and     | assertions in the      |
|     | A_BIST_EN was high, or, if held, reached |          | flagged. A_MEN and A_BIST_MEN stay   | memory wrappers and    |
|     | the macro in the cycle after A_BIST_EN   |          | low for a cycle on each side of      | the BIST collar        |
|     | fell, which the macro forbids.           |          | every A_BIST_EN edge.                |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| R5  | A 48-bit sum read over SPI takes 2.4 us  | minor    | A read of the sums while the monitor | bench run monitor      |
|     | while the sums change every 320 ns, so a |          | runs returns 0 and is flagged.       |                        |
|     | carry between two of its words gave a    |          |                                      |                        |
|     | value 65,534 too high without any error. |          |                                      |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| R6  | With 4 sets per pixel and a strobe after | minor    | A strobe before the pixel is         | bench run strobes      |
|     | 3 sets, the pixel took the first set of  |          | complete drops that pixel and sets   |                        |
|     | the next one, and every later result     |          | STROBE_ERR. The result queue never   |                        |
|     | spanned two pixels without a flag.       |          | wraps and flags an overflow.         |                        |
|     | Restarting the pixel at every strobe     |          |                                      |                        |
|     | instead overflowed the result queue at   |          |                                      |                        |
|     | the third 3-set pixel.                   |          |                                      |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| R7  | The text had the array finish two cycles | minor    | The text gives two cycles for the    | bench run workload     |
|     | after a set's last sample left the FIFO, |          | end of the broadcast and five for    | (result check and      |
|     | while the latency table gave five. A     |          | the complete sums.                   | latency figure)        |
|     | hold buffer timed from cycle 2 would     |          |                                      |                        |
|     | take channel L+8 three cycles early.     |          |                                      |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| R8  | Two 236.8 um templates in a 494 um row   | minor    | Edges without pins may abut, and     | floorplan check        |
|     | and two 416.6 um weight macros in an 854 |          | channels of at least 100 um are kept | (channel and keep-out  |
|     | um row left gaps of about 20 um, under   |          | only in front of pin edges. The      | figures)               |
|     | the channel rule. The clk trunk from a   |          | floorplan keeps a clock column at x  |                        |
|     | north pad near x 880 ran into u_coef_a   |          | 864 to 953.                          |                        |
|     | or u_tmpl_a.                             |          |                                      |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+

The review also worked the following cases, which held: FIFO occupancy at the
full bus rate, coefficient addressing and the mapping of channels to lanes
over the macros' pin order, SPI shadow writes against array reads, template
and weight addressing, output bus load at 4 sets per pixel (85%), the peak of
the result queue, the latency (18 cycles), the SRAM read slack (about 1 ns
before skew), the DDR capture window, the margins of the forwarded output
clock (5.07 ns and 3.26 ns), MISO on the rising edge (25 ns budget), March C-
in 5,120 cycles, the core and die size, and the pad count per edge.

3. Second pass
==============

A second pass over the fixed plan found the six cases below. Each case now
has a directed check, and each was run on the RTL as it stands. Fixed means
that the specification, the reference model and the RTL carry the fix and
that the covering check passes.

+------+----------------------------------------+------------------------------------+-------------+--------------------+
| Case | Failing case                           | Fix                                | Outcome     | Covered by         |
+======+========================================+====================================+=============+====================+
| 1    | The shift mode was to be constrained   | Shift mode is constrained with     | fixed       | sign-off timing in |
|      | with scan_en at 1. The capture cycle,  | test_mode at 1 and scan_en free,   |             | mode shift (setup  |
|      | with scan_en low and every domain on   | so shift and capture paths are     |             | and hold at every  |
|      | clk at 25 MHz, was then untimed,       | both timed at 25 MHz.              |             | corner), on the    |
|      | including the paths between domains    |                                    |             | routed layout      |
|      | that are asynchronous in operation.    |                                    |             |                    |
+------+----------------------------------------+------------------------------------+-------------+--------------------+
| 2    | spi_cs_n cleared all spi_sck logic at  | spi_cs_n clears only the bit       | fixed       | bench run spi      |
|      | once. A host that raised spi_cs_n      | counter and shift state. The       |             | (cs_n raised right |
|      | right after the 16th bit of a write    | request toggles and the held       |             | after the last     |
|      | cleared the held word before the clk   | address and data are cleared by    |             | bit), resets_spi   |
|      | side had taken it, and the write was   | rst_n only, and a complete word is |             |                    |
|      | lost.                                  | always applied.                    |             |                    |
+------+----------------------------------------+------------------------------------+-------------+--------------------+
| 3    | A shadow-page write accepted between a | COEF and WEIGHT writes and a       | fixed       | bench run swaps    |
|      | swap request and the swap could reach  | second swap are refused while a    |             | (writes while a    |
|      | the macro after the swap, on the page  | swap is pending, STATUS shows      |             | swap is pending,   |
|      | that had just become active and that   | SWAP_PENDING, and a swap waits     |             | swap racing the    |
|      | the new pixel's sets read.             | until the write buffer is empty.   |             | strobe), page_ctrl |
|      |                                        |                                    |             | proof              |
+------+----------------------------------------+------------------------------------+-------------+--------------------+
| 4    | With ACQ_EN at 1, BIST could start in  | BIST_START is accepted only with   | fixed       | bench run bist     |
|      | the gap between two pixels, when the   | ACQ_EN at 0, the data path idle    |             | (start with ACQ_EN |
|      | data path was idle. The next pixel's   | and BIST not running. Otherwise it |             | at 1 and the data  |
|      | sets then read macros under BIST and   | is refused and flagged.            |             | path idle)         |
|      | gave wrong results without a flag.     |                                    |             |                    |
+------+----------------------------------------+------------------------------------+-------------+--------------------+
| 5    | A strobe that came after the pixel's   | A pixel starts only at a strobe,   | fixed       | bench runs strobes |
|      | last set, following a gap such as a    | and samples after its last set are |             | and sets64         |
|      | line transfer, counted as disagreeing  | discarded without a flag until the |             |                    |
|      | with the set count. Every pixel after  | next strobe.                       |             |                    |
|      | a gap was dropped, or the gap samples  |                                    |             |                    |
|      | were taken as a pixel without a        |                                    |             |                    |
|      | strobe.                                |                                    |             |                    |
+------+----------------------------------------+------------------------------------+-------------+--------------------+
| 6    | Lag products reached across the        | The history is cleared at the      | fixed       | bench run monitor  |
|      | boundary between the overscan runs of  | first overscan sample of each      |             |                    |
|      | two lines and paired samples a whole   | line, so a run of n samples gives  |             |                    |
|      | line of image pixels apart, which      | n-k products for lag k.            |             |                    |
|      | biased the sums.                       |                                    |             |                    |
+------+----------------------------------------+------------------------------------+-------------+--------------------+

4. Release 1.1
==============

The changes of release 1.1 (the SAT flag, the bound on the end of a monitor
run and the functional ECO) were reviewed in the same way, from the
requirements, the plan and the interface document alone. The findings are
given below. None needed a change of the RTL, so the fixes are in the
documents.

+------+----------------------------------------+----------+------------------------------------+------------------------+
| ID   | Failing case                           | Severity | Fix or reason for none             | Covered by             |
+======+========================================+==========+====================================+========================+
| M1   | A run whose last overscan pixel is the | serious  | None in this release: the run      | interface section 6.4; |
|      | last pixel of a frame, or after which  |          | ends only when a set follows, as   | bench run monitor      |
|      | the host clears ACQ_EN, never ends     |          | in release 1.0, and a design       | (pause after the last  |
|      | until the next frame's first set, so   |          | change would go beyond the change  | overscan pixel)        |
|      | the sums cannot be read in between.    |          | request. The interface now states  |                        |
|      |                                        |          | the case, and that a run during    |                        |
|      |                                        |          | which ACQ_EN was cleared is to be  |                        |
|      |                                        |          | discarded. Left open.              |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| M2   | With no overscan pixel in the run's    | minor    | The interface states that the run  | interface section 6.4  |
|      | last line (OVERSCAN_FIRST above        |          | then ends when the following line  |                        |
|      | OVERSCAN_LAST, or above the line       |          | starts, and that a line cut short  |                        |
|      | length), the end was undefined.        |          | by a frame strobe counts as a line.|                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| M3   | "Reaches the monitor" read as the      | minor    | The set enters the monitor with    | bench run monitor      |
|      | monitored channel's value, which for   |          | its channel 0, and the 24-cycle    | (21 cycles from the    |
|      | MON_CHANNEL 15 comes after the 16      |          | bound counts from the adc_clk      | completing edge, at    |
|      | cycle bound; the capturing edge (fall  |          | rising edge that completes the     | most 24 + 2 at irq)    |
|      | or rise) was not named.                |          | sample, 204.3 ns.                  |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| S1   | The plan's description of the flag     | minor    | The plan's table lists all 54,     | equivalence of the     |
|      | counts 53 registers, not 54, and its   |          | with the final sum's register, and | patched netlist with   |
|      | stage numbers differ from those of the |          | says how its register numbers meet | the new RTL (run       |
|      | latency budget.                        |          | the latency budget's steps.        | release2)              |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| E1   | The ECO step that picks a clock leaf   | serious  | The patch stage searches only the  | sign-off equiv and rtl |
|      | by distance could put the SAT bit of   | as       | tree of the gate that the new      | (clock source and      |
|      | queue entry 5 under the gate of entry  | written  | netlist names, which the plan now  | gated enables), runs   |
|      | 6, so that channel 5 carried channel   |          | says; the sign-off's equivalence   | release2 and signoff8  |
|      | 6's flag.                              |          | compares clock sources and gated   |                        |
|      |                                        |          | enables and would fail it.         |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+

Cases worked that held: SAT at both limits with rounding ties, a pixel
dropped by a strobe error, by ACQ_EN or by a reset with a flag pending, a
page swap between pixels, changes of SETS_PER_PIXEL, queue overflow (the
result and its flag are dropped together), the monitor against SAT, no
added latency, the 64-cycle bound at the full bus rate (37.6 + 24 cycles),
the net reuse and scan insertion rules of the ECO, and the chain balance
limit.

5. Release 1.2
==============

The power plan of release 1.2 (plan section 9) was reviewed before the
first layout in the same way, from the requirements, the plan, the
interface document and the workload power of release 1.1 (run power1). The
review hunted what the clock gates, macro enables and the changed tree
could break. Its findings are given below with their answers. The bench
runs named here pass on the release 1.2 RTL both in the sign-off's bench
and in the simulator with the RTL's assertions on and every register
starting at 1 (``make check-bench-ones``).

+------+----------------------------------------+----------+------------------------------------+------------------------+
| ID   | Failing case                           | Severity | Fix or reason for none             | Covered by             |
+======+========================================+==========+====================================+========================+
| P1   | The crosstalk array's unit gate, opened| serious  | The gate also opens on a sample at | bench runs workload    |
|      | only by a set in flight, is closed when|          | the FIFO output while acquiring,   | (idle before the first |
|      | the first sample of a pixel arrives    |          | so every taken sample reaches the  | frame), strobes and    |
|      | after a gap, so no pixel would start.  |          | sequencer, and on a strobe error   | sets64                 |
|      |                                        |          | to clear.                          |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| P2   | A register-file gate opened by writes  | serious  | The bus gate stays open while a    | bench runs swaps,      |
|      | and flag events misses what changes in |          | command pulse (SWAP, MON_START,    | monitor, bist (irq     |
|      | the next cycle: a one-cycle SWAP pulse |          | BIST_START) or a read stage is     | rises with BIST_DONE   |
|      | would swap at every edge, MON_START and|          | high, and irq stays on the free    | unmasked and falls     |
|      | BIST_START would be refused, and a     |          | clock (also for its output budget).| after the clear) and   |
|      | registered irq would not follow FLAGS. |          |                                    | spi                    |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| P3   | A capture gate whose read flag takes   | serious  | ``read_done`` takes no reset and   | bench runs bist (BIST  |
|      | the data-path reset loses every BIST   |          | loads the macro's enables at every | started under          |
|      | read while SOFT_RESET is set, and all  |          | edge, so no reset can hold it.     | SOFT_RESET, and        |
|      | six macros fail.                       |          | Interface section 10 states that   | SOFT_RESET pulsed in a |
|      |                                        |          | BIST runs as usual under the soft  | run) and bist_fault;   |
|      |                                        |          | reset.                             | gate-level BIST check  |
|      |                                        |          |                                    | (a pass and a fail on  |
|      |                                        |          |                                    | each macro)            |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| P4   | A gate behind a unit gate whose enable | serious  | Plan 9.3 now requires a nested     | gate-level BIST check; |
|      | does not imply the child's loses       |          | gate's enable to imply its         | the RTL's assertions   |
|      | edges. A capture gate under the array  |          | parent's and hangs every gate that | on the unit gates of   |
|      | or weighting gate would get no clock   |          | BIST needs on the free tree. The   | weighting and the      |
|      | in BIST.                               |          | capture gates sit in the SRAM      | monitor, in            |
|      |                                        |          | wrappers on the free clock.        | check-bench-ones       |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| P5   | A weighting address stage gated by the | serious  | The address and write registers    | bench runs workload    |
|      | valid of its feeding stage would hold  | as       | of the template and weight macros  | (tables per position)  |
|      | the last read address, and table       | written  | sit behind the unit gate, whose    | and swaps (shadow      |
|      | writes would land there.               |          | enable holds every pending table   | tables written and     |
|      |                                        |          | write.                             | swapped)               |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| P6   | The baseline's 0.21 mW of macro power  | serious  | The power analysis weighs the      | ``make macro-reads``;  |
|      | is that of macros that are never       | for the  | macros' state energies by          | runs power1 and power2 |
|      | enabled, so a saving on reads cannot   | power    | independent pin duties (tool:).    |                        |
|      | be shown.                              | claim    | The reads are counted, and the     |                        |
|      |                                        |          | counted macro power stands beside  |                        |
|      |                                        |          | the sign-off's in every record.    |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| P7   | "Loads the same value in every cycle"  | minor    | Plan 9.3 states the rule for       | bench runs against the |
|      | does not hold for the stage and        |          | control registers and for data     | reference model        |
|      | capture registers, which hold between  |          | registers that a valid bit         |                        |
|      | uses.                                  |          | qualifies.                         |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| P8   | The page-swap proofs, run with the     | minor    | The proof models the gate as open  | ``make proof`` and its |
|      | clock gate as a wire, do not cover its |          | and proves that every cycle in     | broken case            |
|      | enable.                                |          | which it would close leaves all    |                        |
|      |                                        |          | nine registers unchanged.          |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| P9   | The per-unit counts given for the      | minor    | The counts given were rounded by   | run power1, register   |
|      | review add up to 958 free-running      |          | unit. Run power1's tables by class | tables                 |
|      | registers, not 934.                    |          | and by unit are the reference: 439 |                        |
|      |                                        |          | loading and 495 holding.           |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| P10  | The read-path budget's 0.02 ns of OCV  | minor    | Plan 5.3 now counts the clock      | macro read slack and   |
|      | on the unshared clock path is too low  |          | paths as split at the capture      | clock lead reports of  |
|      | once the capture registers hang behind |          | gate, and the measured slack is    | the final layout (run  |
|      | a gate.                                |          | reported.                          | power2)                |
+------+----------------------------------------+----------+------------------------------------+------------------------+

Cases worked that held: back-to-back reads, a write between reads and the
two-cycle broadcast against the capture registers, a page swap between
sets, the March C- read and write pairs, A_MEN around both A_BIST_EN edges,
scan shift and capture with every gate open, the weighting valid chain, the
monitor's start, drain, reads and refusals, both resets with gates closed,
the enable timing of a gate high in the tree, the clk_half and out_clk
registers, and the baseline's arithmetic. Not worked from the plan: how far
the tree builder balances gated branches, and the slew at the gate outputs,
which the layout's clock reports answer (run power2).

6. Release 1.3
==============

The spare cells of the base layout (plan section 14.1), the metal-only
change and the new end of a monitor run (plan section 14.2, interface
section 6.4) were reviewed before the base's first sign-off in the same
way, from the requirements, the plan and finding M1. The review hunted
what the spares and the change could break. Its findings are given below
with their answers.

+------+----------------------------------------+----------+------------------------------------+------------------------+
| ID   | Failing case                           | Severity | Fix or reason for none             | Covered by             |
+======+========================================+==========+====================================+========================+
| S1   | With every column of a line overscan   | serious  | The following-overscan signal now  | bench run monitor, the |
|      | (OVERSCAN_FIRST 0, OVERSCAN_LAST at    |          | requires the next pixel to lie in  | three cases with every |
|      | the line's end), the pixel after the   |          | the same line: the overscan bit    | column overscan (pause,|
|      | last column is column 0 of the next    |          | with the line start bit clear, for | next line, strobe),    |
|      | line, again overscan, so the run did   |          | the pixel in progress and for the  | which fail without the |
|      | not end until the next line's first    |          | next column (eco/m1_monitor_end.   | line start terms (run  |
|      | set: M1 unchanged.                     |          | patch).                            | bench5)                |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| S2   | The frame strobe window of 12 cycles   | minor    | Interface 6.4 states the window as | bench run monitor,     |
|      | did not match the design, which        |          | the strobe's first sample leaving  | frame strobe after a   |
|      | decides when the monitor takes the     |          | the FIFO before the monitor takes  | 3-word gap, which fails|
|      | MON_CHANNEL sample of the last set,    |          | that sample, at most 11 +          | on release 1.2 (run    |
|      | 11 + MON_CHANNEL cycles after the      |          | MON_CHANNEL cycles after the       | bench5)                |
|      | pixel's last sample.                   |          | pixel's last sample, as measured.  |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| S3   | The plan's only ECO flow (section 13)  | serious  | A stage of its own (plan sections  | the sign-off's frozen  |
|      | removes fill, adds and places cells    |          | 14.3 to 14.6, ``make spare-eco``)  | and equiv checks on a  |
|      | and repairs with new buffers, which    |          | maps the change onto named spares, | stand-in change (run   |
|      | the frozen base layers forbid.         |          | moves only pins between nets,      | spare2), the layout    |
|      |                                        |          | routes only the touched nets and   | comparison and its     |
|      |                                        |          | fails where a cell would be added, | moved-cell bad case    |
|      |                                        |          | moved or resized.                  | (``make                |
|      |                                        |          |                                    | spare-eco-bad``)       |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| S4   | The spare area was given as 5,500 um2, | minor    | Corrected in plan 14.1 (10,217 um2 | place stage figures    |
|      | 0.4% of the cell area; the cells add   |          | with tie cells, 2.0%), and the     | spare_area_um2 and     |
|      | up to 10,217 um2.                      |          | place stage reports the areas.     | spare_tie_area_um2     |
|      |                                        |          |                                    | (run base3)            |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| S5   | Release 1.1's change (54 registers,    | minor    | Plan 14.1 gives the spares by      | plan 14.1, table of    |
|      | most under their own gates in the east |          | region and states that a change of | clusters by region     |
|      | centre) would need 27 of the 32        |          | that size remains an ECO with new  |                        |
|      | clusters, against "any fix".           |          | cells (section 13).                |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| S6   | The recipe for a spare flop could put  | minor    | Plan 14.1: the flop joins between  | none in this release:  |
|      | it after a falling-edge flop or after  |          | two rising-edge clk flops, neither | the change uses no     |
|      | a chain's last flop, left it on the    |          | the last of its chain, moves to    | spare flop             |
|      | core reset where its unit uses the     |          | its unit's reset, and the two      |                        |
|      | data path reset, and did not say that  |          | flops of a cluster share one       |                        |
|      | a cluster's two flops share a gate.    |          | enable.                            |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+

Cases worked that held: the normal end with column 0 not overscan, at
MON_CHANNEL 0 and 15; a last line with no overscan pixel; MON_LINES 1 with
4 sets a pixel; the last sample taken in the cycle that leaves
ACCUMULATE, never twice; ACQ_EN cleared before, inside or after the
overscan pixels; a soft reset in the last line; reset from X; every spare
input tied, at most 8 to a tie cell; the spares out of the chains; no
unconstrained endpoint; the spares' effect on equivalence; the base
layers' fill redrawn the same where no cell moves; scan shift and BIST
after the change. The first layout of the base was placed and routed
before the review's findings came in, to develop the change's stage on
it; the base that was signed off (run base3) carries the corrected plan.

7. Release 1.4
==============

The registered form of the M1 change (the monitor's two run-end inputs
taken on spare flops beside their sources, plan section 14.2) and the spare
stage's mapping of a new register onto a spare flop (plan section 14.1)
were reviewed before the first layout of the change, from the
requirements, the plan and finding M1. The review hunted for a registered
term that is stale at a boundary, the new flop's clock or hold, a chain
broken or unbalanced, and an equivalence that passes for the wrong reason.
Its findings are given below with their answers.

+------+----------------------------------------+----------+------------------------------------+------------------------+
| ID   | Failing case                           | Severity | Fix or reason for none             | Covered by             |
+======+========================================+==========+====================================+========================+
| R1   | The spare stage stopped at any         | serious  | The stage maps a new register onto | run spare5 (both       |
|      | register that only the new netlist     |          | a spare flop: its cone on spares   | registers mapped, the  |
|      | holds ("a metal-only change adds no    |          | beside its late sources, the gate's| sign-off's equiv pairs |
|      | register"), and no step of plan 14.1's |          | CLK on a leaf net of clk with fewer| them, 6 of 6); bad case|
|      | recipe (gate CLK and GATE, RESET_B,    |          | than 8 sinks, GATE from a spare    | with no spare flop in  |
|      | chain stitch) existed, so the change   |          | inverter on a tie, RESET_B on the  | reach (``make          |
|      | could not be made.                     |          | data path reset, and a chain       | spare-eco-bad``)       |
|      |                                        |          | stitch within the 5% balance.      |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| R2   | The stage kept the base's chain list   | serious  | The stage writes the change's chain| run spare5 (chains 717 |
|      | for the scan shift check and the chain |          | list, which the scan shift check   | to 718 with the two    |
|      | trace, so a stitched flop failed both, |          | and the trace read. A spare flop   | flops); bad cases: a   |
|      | while a used spare flop left off every |          | counts as a scan flop once its D   | chain list with a flop |
|      | chain passed them, since the trace     |          | and its gate's CLK are off the tie | missing (spare-eco-    |
|      | skipped every spare by name.           |          | nets.                              | bad), a used spare flop|
|      |                                        |          |                                    | on no chain (views-bad)|
+------+----------------------------------------+----------+------------------------------------+------------------------+
| R3   | Between pixels the following-overscan  | minor    | Interface 6.4 of the registered    | run bench6, the strobe |
|      | term reads the frame bit at the FIFO's |          | form states the strobe at the      | sweep at 19, 20 and 21 |
|      | head, so a strobe word that waits a    |          | FIFO's head, at most 10 +          | cycles at MON_CHANNEL 9|
|      | cycle there still ends the run with    |          | MON_CHANNEL cycles after the       |                        |
|      | the last set when it leaves the FIFO   |          | pixel's last sample. The chip of   |                        |
|      | at 11 + MON_CHANNEL cycles, against a  |          | release 1.4 carries the end in the |                        |
|      | window stated for the pop.             |          | set tag and has no window.         |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| R4   | The bench constant, interface 6.4 and  | minor    | The bench and 6.4 were restated for| run bench6 (both bad   |
|      | plan 14.2 still gave the combinational |          | the registered form, with a checker| copies fail on the     |
|      | window, and no bench case told the two |          | of each held term against its      | checker); for the chip,|
|      | designs apart, since the bus spacing   |          | source at every read and two broken| the strobe cases of run|
|      | steps over both window edges.          |          | copies that it must fail. The chip | tag1                   |
|      |                                        |          | of release 1.4 decides the end from|                        |
|      |                                        |          | the tag, which the strobe cases    |                        |
|      |                                        |          | test at the pins.                  |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+

Cases worked that held: the registered terms at pixel and line
boundaries, lines with every column or no column overscan, ACQ_EN
cleared or set again, the soft reset and rst_n, BIST, a run started
right after another, 4 and 64 sets a pixel, MON_CHANNEL 0 and 15; the new
flop clocked within 0.06 ns of the array's pixel registers and the
monitor at both corners (an estimate from the base's extracted wires);
the chain spread at 0.42% or less; no register that synthesis could merge
with or pair for either held term. The registered change routed and met
setup, but missed hold in the shift mode at the spare flops' scan enable
(run spare5), which the review had not looked at, so release 1.4 makes M1
an all-layer change with the end in the set tag (run tag1).

8. Release 1.5
==============

The timing plan of the 130 MHz grade (plan sections 5.3, 6.5, 9.5 and
12.1) was reviewed before the first layout was signed off, from the
requirements, the plan, the constraints, the flow's clock schedule and
release 1.4's sign-off reports. The review hunted for a budget that should
follow the period but stays fixed, a scheduled clock arrival that breaks a
macro's setup or hold or BIST, hold at the fast corner, a mode or corner
still at the old period, and a timing simulation that passes for the wrong
reason. Its findings are given below with their answers.

+------+----------------------------------------+----------+------------------------------------+------------------------+
| ID   | Failing case                           | Severity | Fix or reason for none             | Covered by             |
+======+========================================+==========+====================================+========================+
| T1   | The status registers, scheduled 1.1 ns | serious  | The three registers are listed     | sign-off clocks check, |
|      | ahead, lay 1.140 ns before clk's mean  |          | under ``[[timing.offset]]`` as     | port_skew/\*/clk in    |
|      | arrival at the slow corner against the |          | registers clocked apart for pin    | every mode and corner  |
|      | port-skew rule's 0.5 ns, which counts  |          | timing, with their reason. No lead | (run grade2)           |
|      | from the mean and not from the group's |          | within 0.5 ns meets the pads'      |                        |
|      | own spread as the plan said.           |          | 1.0 ns budget (about -0.42 ns).    |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| T2   | The ADC bus's falling-edge registers   | serious  | A delay cell is put ahead of the   | sign-off clocks check: |
|      | trailed adc_clk's mean by 0.614 ns at  |          | rising-edge branches that share the| 0.133, 0.314 and 0.427 |
|      | the typical corner and 0.616 ns at the |          | falling edge's inverter net, which | ns at slow, typical    |
|      | fast one (limit 0.6), since the pad's  |          | moves the mean towards them. The   | and fast (run grade2)  |
|      | falling edge is slow at every corner   |          | tree cannot clock them sooner.     |                        |
|      | and the lift judged the slow corner.   |          |                                    |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| T3   | The SRAM models time A_DOUT from both  | serious  | Each SDF gets a read path from     | ``make check-sdf``     |
|      | clock pins, the Liberty from A_CLK     |          | A_BIST_CLK, copied from A_CLK's,   | (counts the paths at   |
|      | alone, so a BIST read, and any read    |          | since both pins take the same      | both corners, bad case |
|      | where A_BIST_CLK's edge came last, kept|          | scheduled clock. No instance may   | without u_wgt_b's);    |
|      | the model's 1 ns; the limiting 512x32  |          | stay partly annotated, and the     | the annotation count of|
|      | read could pass at 1 ns, and a partly  |          | allow list has no row for one.     | every timing run       |
|      | annotated instance passed the rule.    |          |                                    | (run tsim2)            |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| T4   | The only stuck-cell harness drives the | serious  | Every run of the chip, BIST with a | the period that the    |
|      | gate-level BIST testbench, whose period|          | stuck cell in each macro included, | testbench measures at  |
|      | is fixed at 8.5106 ns (8.52 ns after   |          | is a run of the chip testbench at  | the pin, in every log  |
|      | its 10 ps rounding), as is that of the |          | design.json's period with the      | (run tsim2)            |
|      | reset testbench, so BIST and reset     |          | stuck-cell SRAM core; scan shift   |                        |
|      | would not run at 7.6923 ns.            |          | keeps its own 40 ns.               |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| T5   | The PDK's cells and the gate-level     | minor    | The timing runs override the time  | the simulator's timing |
|      | testbenches set 10 ps of precision,    |          | scale to a step of 1 fs, and the   | check report unit in   |
|      | against a fast-corner hold slack of    |          | SDF is written with six decimals.  | every log (run tsim2)  |
|      | 0.054 ns over paths of some 27 cells,  |          |                                    |                        |
|      | so rounding could hide or invent a     |          |                                    |                        |
|      | violation.                             |          |                                    |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| T6   | By default the simulator's notifiers   | minor    | The runs keep the checks in report | ``make timing-sim-bad``|
|      | make no X, so the plan's "what keeps   |          | mode, since with X from notifiers  | (the verdict without   |
|      | the unknown from spreading" was never  |          | the PDK's flops, which check SCD   | the synchronizer row   |
|      | exercised, and a recovery violation on |          | with no condition on SCE, turn the | fails); the violation  |
|      | the second stage of a reset            |          | scan-off runs to X. Every          | tables of run tsim2    |
|      | synchronizer was outside the rule.     |          | violation is judged against an     |                        |
|      |                                        |          | allow list by instance, check, pin |                        |
|      |                                        |          | and window, each row with a reason;|                        |
|      |                                        |          | both reset synchronizer stages are |                        |
|      |                                        |          | listed. Its power-up and 25 ns     |                        |
|      |                                        |          | reset windows are left open as a   |                        |
|      |                                        |          | weakness.                          |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| T7   | The window's lower edge of 0.3 ns left | minor    | The lower edge is 0.4 ns. The      | the lead check of every|
|      | the 512x32 macros 0.37 ns of read slack|          | budget is conservative: the grade2 | stage from the tree on;|
|      | by the plan's own budget, under the    |          | layout reads 0.687 ns at a lead of | ``make check-macro-    |
|      | 0.5 ns target, while the lead check    |          | 0.470 ns. The routed read slack is | slack`` (0.5 ns, with  |
|      | accepted it.                           |          | held to 0.5 ns by its own check.   | its bad case)          |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| T8   | The plan's fast-corner bounds assumed  | minor    | Plan 5.3 gives the bounds per      | sign-off hold at the   |
|      | the slow corner's 0.5 ns lead, while   |          | corner, the lead report gives the  | fast corner: +0.078 ns |
|      | the fast tree leads by about 0.2 ns,   |          | fast leads (0.20 to 0.26 ns), and  | (A_ADDR), +0.085 ns    |
|      | and the macro inputs' fast hold was    |          | the inputs' fast hold rests on hold| (A_BIST_ADDR), run     |
|      | +0.054 ns (grade1), under release      |          | repair, as in release 1.4.         | grade2                 |
|      | 1.4's +0.082 ns.                       |          |                                    |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| T9   | The lead check read A_CLK alone, while | minor    | A_BIST_CLK carries the same        | macro_clock_leads.rpt  |
|      | BIST reads are launched by A_BIST_CLK, |          | scheduled latency, and the check   | of the clock, route and|
|      | which for three macros hangs on another|          | takes both pins. Their arrivals lie| ECO stages; the ECO    |
|      | leaf net.                              |          | within 2 ps of each other (grade2).| stage fails outside it |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| T10  | Figures still at 117.5 MHz or read     | minor    | Plan 6.5 gives the macro inputs'   | plan sections 5.3, 6.5,|
|      | wrongly: macro input setup without the |          | setup after the lead, the bus hold | 14; interface 1, 3.3;  |
|      | lead, the bus hold from the slow       |          | at the fast corner, the recovery at| README                 |
|      | corner, the recovery at out_clk_q as a |          | out_clk_q as a half-cycle path, and|                        |
|      | full cycle, the spare reach at 8.51 ns,|          | the spare reach at 7.69 ns; the    |                        |
|      | the clock and out_clk in the interface |          | interface and README give 130 MHz. |                        |
|      | document, and the README's simulator   |          |                                    |                        |
|      | period.                                |          |                                    |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+

Cases worked that held: the read budget's arithmetic (0.57, 0.70 and 1.86
ns), the macro inputs' setup and the read data's hold at both corners, the
BIST pins' hold, the output bus against out_clk at 130 MHz (3.84 and 2.85
ns before skew), the crossing and rst_n bounds at 7.6923 ns in every mode,
every mode and corner at the grade's period (40 ns in shift), the SRAMs'
minimum pulse width, and the BIST, throughput and March C- figures at
130 MHz. The timing runs found one more miss that the review had not
looked at: the chip testbench's check of out_clk's phase (run tsim2).

9. Release 1.6
==============

The timing simulation method of release 1.6 (plan section 12.1) was
reviewed before its runs, from the requirements, that section and the
record of run tsim2. The review hunted for a check turned off or a
condition added that hides a real fault, an X that reset does not clear or
clears for the wrong reason, a run that passes because a check never
fires, a change of test_mode or scan_en within a run, and the crossings in
the runs at 8.5106 ns. It ran single timing runs of the method with a
probe of its own beside the testbench. Its findings are given below with
their answers.

+------+----------------------------------------+----------+------------------------------------+------------------------+
| ID   | Failing case                           | Severity | Fix or reason for none             | Covered by             |
+======+========================================+==========+====================================+========================+
| V1   | The known rule judged a clock gate by  | serious  | Each gate is judged by its latch,  | ``make                 |
|      | GCLK, which is 0 while CLK is low      |          | the net that the PDK's model names | tsim-known-bad``; the  |
|      | whatever the latch holds. In           |          | inside the cell. A bad case forces | counts in every run    |
|      | slow_resets_spi 154 of 200 gates had   |          | the latch of u_coef_a's capture    | (run tsim3)            |
|      | CLK low at the first count, and all    |          | gate and the interrupt register to |                        |
|      | 154 latches forced to X still passed.  |          | X after reset.                     |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V2   | The SRAM models' notifiers reach no    | serious  | The rst_n row leaves the macros    | ``make                 |
|      | memory, so a violated SRAM check makes |          | out, so an SRAM violation in a     | tsim-verdict-bad``     |
|      | no X, and the rows of power-up and     |          | reset fails the run, and plan 12.1 | (SRAM violation added  |
|      | rst_n low matched the macros. rst_n    |          | says that SRAM checks only report. | in a reset);           |
|      | falling in A_MEN's 0.82 ns window of   |          | No run showed one. The interface   | resets_data at both    |
|      | u_wgt_a would pass, while the tables   |          | states that a word in access when  | corners and periods    |
|      | must survive rst_n.                    |          | rst_n falls may be lost.           | (run tsim3)            |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V3   | slow_bist failed on three setup        | serious  | A violation on D is allowed only   | bist and resets_data   |
|      | violations on D (sample_valid,         |          | while the register's own reset pin | at both corners and    |
|      | wr_bin[0], wr_gray[0]) 1.7 ns after    |          | is low (row own_reset, read from   | periods (run tsim3)    |
|      | the soft reset cleared the adc_clk     |          | the pins in the run). Every reset  |                        |
|      | side, with rst_n high and each         |          | register must be known 100 ns      |                        |
|      | register's own reset pin already low.  |          | after the adc_clk side's reset and |                        |
|      |                                        |          | the data path reset end.           |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V4   | test_mode failed at the slow corner:   | serious  | The run is also made at 40 ns, the | test_mode and          |
|      | its bytes are read at clk's falling    |          | period at which test mode is       | test_mode_40ns at both |
|      | edge, 3.846 ns after the rise, while   |          | timed, and passes at both corners. | corners (run tsim3);   |
|      | out_data changes 6.80 to 7.06 ns after |          | The 7.6923 ns run stays and is     | signoff/pending        |
|      | it, and the switch of test_mode 1 ns   |          | listed as a miss, because the      |                        |
|      | after clk falls made a 0.359 ns pulse  |          | testbench changes only in its      |                        |
|      | and three width violations in the SPI  |          | output bus checks. Width           |                        |
|      | target.                                |          | violations on clock pins are       |                        |
|      |                                        |          | allowed for 20 ns after test_mode  |                        |
|      |                                        |          | changes, and any other run fails   |                        |
|      |                                        |          | if test_mode changes.              |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V5   | strobes failed on 58 setup violations  | serious  | A row allows setup and hold on D   | strobes at both        |
|      | of the ADC capture registers while its |          | of the ADC capture registers while | corners (run tsim3)    |
|      | over-run drives adc_clk at 10 ns,      |          | adc_clk runs faster than 20 ns     |                        |
|      | twice its rating, with input delays up |          | (from the probe's measured         |                        |
|      | to 4.0 ns.                             |          | period). The stimulus stays, and   |                        |
|      |                                        |          | the results of that phase are not  |                        |
|      |                                        |          | compared, while the overflow flag  |                        |
|      |                                        |          | and every later result are.        |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V6   | At 7.6923 ns the crossings see a fixed | minor    | None for the grade's runs: the     | workload_part and      |
|      | set of phases: the FIFO's write        |          | 8.5106 ns runs reach 40 of 40 for  | resets_data_part at    |
|      | pointer reached 20 and the SPI toggles |          | both. The overflow synchronizer is | both corners (run      |
|      | 14 of 40 bins of 0.19 ns.              |          | exercised by strobes, which now    | tsim3)                 |
|      |                                        |          | passes. rst_n released within 15   |                        |
|      |                                        |          | ns of an spi_sck rise is not run.  |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V7   | No report held the counts of compared  | minor    | Every run of the chip testbench    | ``make                 |
|      | results and checked out_clk rises, and |          | with delays prints both counts on  | tsim-verdict-bad``;    |
|      | none failed on a missing or zero       |          | one line, and its report requires  | every report (run      |
|      | count.                                 |          | the line and fails on no checked   | tsim3)                 |
|      |                                        |          | rise. A log without the line must  |                        |
|      |                                        |          | fail.                              |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V8   | The rule that reset registers are      | minor    | Bad case of V1.                    | ``make                 |
|      | known after reset had never been seen  |          |                                    | tsim-known-bad``       |
|      | to fail.                               |          |                                    |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V9   | The timing runs passed no plusarg for  | minor    | The runs pass +delays, and the     | ``make                 |
|      | delays, so the 1.5-period check stayed |          | testbench fails a run whose        | timing-sim-bad-bus``   |
|      | in force.                              |          | plusarg disagrees with the delays  |                        |
|      |                                        |          | that it measures at out_clk.       |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V10  | Found while the checks were written:   | serious  | The bus is compared with its last  | bench on the RTL (17   |
|      | the chip testbench's block that timed  |          | value and clk's edges are named,   | of 17 items); the bad  |
|      | each change of the output bus          |          | so the block runs in both          | case of out_clk_q on   |
|      | (``always @(out_data or out_valid)``   |          | simulators, and the check is live  | the other edge         |
|      | with a body that never reads them) is  |          | in the sign-off's runs.            |                        |
|      | taken by Verilator for a combinational |          |                                    |                        |
|      | block, whose events it drops, so the   |          |                                    |                        |
|      | 1.5-period check never fired in the    |          |                                    |                        |
|      | sign-off's bench runs on the RTL.      |          |                                    |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+

Cases worked that held: the scan enable condition (SCE of all 5,806 flops
and 200 clock gates comes from the scan_en pad through an even number of
inverters, so an SDF that turns the checks of the pin that the scan
multiplexer leaves unused off equals a check conditioned on SCE), the
synchronizer rows (every first stage takes D straight from a register of
the other domain, and each reset synchronizer's stages are chained from a
tie), the registers left out of the known rule (4,072 without a reset, none
of which showed X in a compared result), and the output bus's margins at
the pins (at the fast corner 3.302 ns of hold and 11.737 ns of setup, with
0.346 ns between the first and last change of one period). The
synchronizer list check reads names alone: a netlist with the second
stage's D of a reset synchronizer moved to the tie still passed it, which
the equivalence check of the netlist against the RTL covers instead.

The testbench's change against release 1.5, which the findings above
answer in part, is given below, check by check.

==========================================  ===================================================
Check                                       Change
==========================================  ===================================================
Host setup of 7.7 ns and hold of 1.0 ns at  added, with +delays only, at each out_clk rise two
the pins                                    core periods after the one before with rst_n high
Delays seen at out_clk against +delays      added, every run: a zero lag behind the last clk
                                            edge with +delays, or a lag without it, fails
At least one rise checked; bus changes      added, with +delays only
timed whenever results arrived
At least one rise measured against clk      added, zero-delay runs
FIGURE out_setup_ns, out_hold_ns and the    added, with +delays only
line of the output bus's counts
out_clk 1.5 +/- 0.02 core periods after     skipped with +delays; in zero-delay runs it also
out_data changes                            fails a change in the rise's own time step (lag 0)
Tracking of the bus's changes               the bus is compared with its last value and clk's
                                            edges are named, so the block runs in Verilator,
                                            which had dropped its events (finding V10)
tb/bist_gate_tb.sv, tb/reset_x_tb.sv        the period from +period_ns (design.json's), printed,
                                            at a step of 100 fs
Every other check                           unchanged
==========================================  ===================================================

10. Release 1.7
===============

The timing runs of release 1.7 drive the chip within its ratings (plan
section 12.1). The change of the testbench, the pin rating check and
interface section 11 was reviewed before the runs, from the requirements,
the interface specification, the constraints and the change itself. The
review hunted for a stimulus within its rating that was changed, a check
that no longer fires, a phase left out without its reason, a drive beyond
a rating or a sample outside its window that remained, and a rating that
the check states wrongly or cannot see. It ran short RTL runs of the
testbench and of the check. Its findings are given below with their
answers, with two more (V20 and V21) that were found while the runs were
read.

+------+----------------------------------------+----------+------------------------------------+------------------------+
| ID   | Failing case                           | Severity | Fix or reason for none             | Covered by             |
+======+========================================+==========+====================================+========================+
| V11  | Section 11 let the tester drive        | serious  | Section 11 says that only the      | ``make                 |
|      | spi_cs_n freely and said that every    |          | reset synchronizers are bypassed   | check-pin-ratings``;   |
|      | reset comes straight from rst_n, while |          | and that spi_cs_n is held low      | scan_shift at both     |
|      | spi_cs_n high clears 52 registers of   |          | while scan_en is high. The pin     | corners (run so22)     |
|      | chains 5 and 6 asynchronously in test  |          | rating check fails spi_cs_n high   |                        |
|      | mode too. A tester that idles chip     |          | in scan shift.                     |                        |
|      | select high breaks both chains.        |          |                                    |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V12  | The strobes run's over-run was left    | serious  | With delays the over-run keeps     | strobes at both        |
|      | out with delays, although it can run   |          | adc_clk at 20 ns and slows clk to  | corners (run so22)     |
|      | within every rating: with adc_clk at   |          | 12 ns (83 MHz), and the log says   |                        |
|      | its rated 20 ns and clk at 12 ns, the  |          | so. The swaps run's burst stays    |                        |
|      | array takes 384 ns a set against 320   |          | left out, since at the rated SPI   |                        |
|      | ns of samples and FLAGS reads          |          | clock a word never arrives while   |                        |
|      | FIFO_OVERFLOW. Left out, no run with   |          | the write buffer waits.            |                        |
|      | delays crossed the FIFO's overflow     |          |                                    |                        |
|      | flag in operation.                     |          |                                    |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V13  | The log did not name the stimuli that  | minor    | Each run with delays prints one    | every timing run's log |
|      | move with delays (spi_mosi 20 ns after |          | line for each moved stimulus, and  | (run so22)             |
|      | the rising edge, the quick release at  |          | the spi run's phase gives the      |                        |
|      | 25 ns, the first access six whole      |          | release time.                      |                        |
|      | periods after rst_n), and the spi run  |          |                                    |                        |
|      | still printed that cs_n rose right     |          |                                    |                        |
|      | after the last bit.                    |          |                                    |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V14  | The swaps run's new flags check        | minor    | The check reads every flag.        | swaps at both corners  |
|      | without the burst left STROBE_ERR out, |          |                                    | (run so22)             |
|      | so a strobe error there would pass.    |          |                                    |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V15  | Section 9.2 gave the first access      | minor    | The section says six clk periods,  | resets_spi at both     |
|      | after rst_n as six clk cycles (51 ns), |          | 46.2 ns at 130 MHz and 51 ns at    | corners (run so22)     |
|      | the figure of the 117.5 MHz part,      |          | 117.5 MHz.                         |                        |
|      | while the testbench waits six periods  |          |                                    |                        |
|      | of its clk, 46.2 ns at 130 MHz.        |          |                                    |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V16  | spi_miso is read at the falling edge,  | minor    | None. A read at the start of the   | spi, resets_spi and    |
|      | 25.000 ns after its launching edge,    |          | window is the check of the 25 ns   | monitor at both        |
|      | the first instant of its window.       |          | output rating itself, as the       | corners (run so22)     |
|      |                                        |          | output bus checks sit at the       |                        |
|      |                                        |          | host's limits, and every run with  |                        |
|      |                                        |          | delays reads each bit there        |                        |
|      |                                        |          | without a miss.                    |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V17  | The pin rating check held adc_clk's    | minor    | rst_n changing with test_mode high | ``make                 |
|      | phases to 10 ns but not its 50% duty,  |          | now fails. Section 4.4's 20 ns     | check-pin-ratings``    |
|      | took spi_mosi as free before the first |          | rows name spi_mosi alone, whose    |                        |
|      | rising edge, did not apply the 20 ns   |          | first bit comes with spi_cs_n's    |                        |
|      | row to spi_cs_n, and did not see rst_n |          | fall, and spi_cs_n is held to its  |                        |
|      | in test mode.                          |          | lead, lag and high time. A phase   |                        |
|      |                                        |          | of adc_clk longer than 10 ns, as   |                        |
|      |                                        |          | in a stopped clock, keeps every    |                        |
|      |                                        |          | byte within its window, so the     |                        |
|      |                                        |          | least phase is checked.            |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V18  | Section 11 gave no duty for clk, while | minor    | Section 11 holds clk high and low  | ``make                 |
|      | the chains begin with 12 falling-edge  |          | to at least 20 ns in test mode,    | check-pin-ratings``    |
|      | registers and a tester input may       |          | section 1 gives clk a 50% duty,    |                        |
|      | change 10 ns after the rise. A 40 ns   |          | and the check holds each clk phase |                        |
|      | clock with a 12 ns high phase passed.  |          | to half the shortest period.       |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V19  | signoff/pending kept rows              | minor    | The plan names the two narrow rows | run so22               |
|      | timing_sim_test_mode and               |          | left. The pending rows leave once  |                        |
|      | timing_sim_swaps_burst, whose reasons  |          | the runs that replace them pass.   |                        |
|      | no longer held, and plan 12.1 still    |          |                                    |                        |
|      | named the removed allow-list row.      |          |                                    |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V20  | Found while reading the first runs     | serious  | Scan shift takes +delays, and each | ``make                 |
|      | after the review: the scan shift runs  |          | report requires the line of pin    | tsim-verdict-bad``;    |
|      | with delays passed no +delays, so      |          | rating counts with inputs checked. | scan_shift at both     |
|      | their pin rating check was off, and no |          | Bad case: the judged run's log     | corners (run so22)     |
|      | report asked for the check's counts.   |          | without that line.                 |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+
| V21  | Found by run tsim5: with the over-run  | minor    | A row allows setup and hold on     | strobes, bist and      |
|      | at the ratings, the soft reset that    |          | GATE of the FIFO's row clock gates | resets_data at both    |
|      | follows came at a new phase of         |          | while the adc_clk side's reset     | corners (run so22)     |
|      | adc_clk, and slow_strobes failed on a  |          | synchronizer is cleared. Their     |                        |
|      | setup violation on GATE of             |          | enables come from registers that   |                        |
|      | u_input_fifo's row 2 clock gate, 1.45  |          | this reset clears at any phase,    |                        |
|      | ns after the adc_clk side's reset was  |          | the rows are written again before  |                        |
|      | cleared.                               |          | they are read, and the latch must  |                        |
|      |                                        |          | be known 100 ns after the reset    |                        |
|      |                                        |          | ends.                              |                        |
+------+----------------------------------------+----------+------------------------------------+------------------------+

The review found the following to hold. Every stimulus within its rating
is unchanged in the zero-delay runs, and the random draws are the same
(the test_mode run draws one value a sample, as before). The zero-delay
swaps run still reads FLAGS 0018 after its burst. RTL runs with delays of
every test find no drive beyond a rating in 68,000 to 560,000 checks each,
and the test_mode run with delays at 7.6923 ns fails at its first clk rise
in test mode. The scan shift testbench's count of falling-edge registers
that take their bit in the cycle of their input is right for the 12 such
registers of the chain list, and its length check still fails a broken
chain. Section 11 agrees with constraints/ternion_shift.sdc on the period,
the tester inputs and outputs and their windows. Byte order in test mode
is no longer checked, because a tester byte lasts a whole cycle, and the
functional runs check it.

11. Release 1.8
===============

Release 1.8 builds the clk tree against its bound and gives the spare
clusters a clock and two delay cells a flop (plan sections 9.5 and 14.1).
Before the layout runs, the two sections as changed were read with the
clock stage, the route stage, the ECO stage and the spare scripts, by a
review that had no part in the change. It hunted for an offset or port
rule that the new tree breaks, a scan-enable or scan-data hold that the
spare rule still misses, a balance or clone that changes the chains or
the equivalence, and a cost in power or routing that the plan does not
count. It timed the layout of the change (run sp2) and release 1.7's
rebuild from their final DEFs and SPEF, ran the sign-off's clocks and
slack checks on sp2, ran the stage's cluster rule on sp2's routed netlist
and joined all 128 delay cells to chain pairs on estimated wires. Its
findings are given below with their answers.

+------+----------------------------------------+----------+------------------------------------+----------------------------+
| ID   | Failing case                           | Severity | Fix or reason for none             | Covered by                 |
+======+========================================+==========+====================================+============================+
| V22  | A spare cluster served only registers  | serious  | A cluster also takes a register    | make spare-gated-register, |
|      | on the free-running clk: for a         |          | behind one clock gate on clk, and  | in spare-eco-bad , whose   |
|      | register behind                        |          | its gate is then enabled by that   | case of a gated register   |
|      | u_noise_monitor.u_unit_gate or         |          | clock gate's own enable; a         | must map                   |
|      | u_weighting.u_unit_gate, 0 of 32       |          | register behind two gates is       |                            |
|      | clusters were free, while 5,357 of the |          | refused with a message of its own. |                            |
|      | 5,448 clock pins under the clk pad     |          |                                    |                            |
|      | hang behind one of 149 clock gates.    |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| V23  | The 32 spare gates hang on clk with a  | serious  | Counted in sections 9.5 and 14.1   | sign-off power and the     |
|      | leaf each, 0.74 mW at the slow corner  |          | with the sign-off's figure on the  | core power goal (run so23) |
|      | with every clock toggling, while plan  |          | workload. The leaves stay: the     |                            |
|      | section 14.1 said that the spares draw |          | builder balances each gate as a    |                            |
|      | only leakage.                          |          | sink, and a shared leaf would put  |                            |
|      |                                        |          | the gate off its branch's arrival. |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| V24  | The tree grew from 1,238 to 1,390      | minor    | Counted in section 9.5 and run     | sign-off power (run so23)  |
|      | buffers (+8,529 um2, wire +5.2%), and  |          | record cts3, with the workload's   |                            |
|      | its clock group from 6.74 to 8.17 mW   |          | figure; the core power goal of     |                            |
|      | at the slow corner with every clock    |          | 10.4 mW holds.                     |                            |
|      | toggling, which the plan did not       |          |                                    |                            |
|      | count.                                 |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| V25  | The sizing on the global routes        | minor    | The pass is undone where it widens | route stage figure         |
|      | widened the spread from 0.195 to 0.218 |          | the spread (commit dda0f6a); run   | clk_balanced_global (run   |
|      | ns (stage figure), and a control run   |          | lay18 undoes it and routes to      | lay18)                     |
|      | without it reached 0.201 ns routed.    |          | 0.217 ns. The control ran at three |                            |
|      |                                        |          | threads, and at eight the same     |                            |
|      |                                        |          | stage gave 0.246 ns, so the        |                            |
|      |                                        |          | difference lies within the         |                            |
|      |                                        |          | router's draw.                     |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| V26  | The spare flops are clocked only in    | minor    | The text says that the base times  | whole sign-off of the      |
|      | scan shift, since GATE is tied and     |          | them in the shift mode and a       | stand-in (run spare10)     |
|      | scan_en is 0 in func and bist, so the  |          | change in every mode. They are not |                            |
|      | balance, which reads func arrivals,    |          | balanced on shift arrivals: a      |                            |
|      | never sees them; in shift they arrive  |          | change's flops are judged by its   |                            |
|      | 0.174 ns early to 0.027 ns late        |          | own sign-off, which the stand-in   |                            |
|      | against the mean. The text said that   |          | passes.                            |                            |
|      | they are timed in every mode.          |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| V27  | The three status registers spread over | minor    | None. Their offset is listed in    | sign-off slack (run so23)  |
|      | 0.092 ns among themselves (0.002 ns in |          | the sign-off, whose port budget    |                            |
|      | release 1.7) and lead the mean by      |          | passes, and irq's output setup is  |                            |
|      | 1.204 to 1.296 ns against the 1.1 ns   |          | +0.231 ns (run so23).              |                            |
|      | scheduled.                             |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| V28  | Sections 9.5 and 14.1 on main still    | serious  | Both sections rewritten with the   | this review of the plan    |
|      | described release 1.7, the draft had   |          | figures of run lay18; the builder  | against runs lay18 and     |
|      | open figures, gave the 128 delay cells |          | makes every leaf buf_8 and the     | spare10                    |
|      | as 698 um2 (they are 1,858 um2), and   |          | balance sizes some of them.        |                            |
|      | said that every leaf is sg13g2_buf_8   |          |                                    |                            |
|      | (696 of 1,044 were).                   |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| V29  | report_spare_enable_hold fails only    | minor    | None. It is a report; hold at      | sign-off slack (run so23)  |
|      | where SCE is untimed or no spare flop  |          | every spare flop's SCE is judged   |                            |
|      | is found, not on a negative slack.     |          | by the sign-off's hold check in    |                            |
|      |                                        |          | the shift mode, since the flops    |                            |
|      |                                        |          | are timed there.                   |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| V30  | Nothing in tests/ or make/ exercises   | minor    | The cluster rule has a case that   | spare-eco-bad; runs lay18  |
|      | balance_clock_branches,                |          | must map (V22) and the refusal     | and so23                   |
|      | balance_macro_leads or the stage's     |          | cases of spare-register-bad. The   |                            |
|      | cluster rule.                          |          | balance is a flow step, judged by  |                            |
|      |                                        |          | its figures and by the sign-off's  |                            |
|      |                                        |          | clock checks in every layout run,  |                            |
|      |                                        |          | since the project writes no tests  |                            |
|      |                                        |          | of its build scripts.              |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+

Cases worked that held: the SRAM lead of every macro (0.495 to 0.619 ns
at the slow corner on extracted wires, inside 0.4 to 0.7 ns); the
sign-off's clocks check (27 of 27, worst port skew in shift 0.572 of
1.2 ns, adc_clk at the fast corner 0.420 of 0.6 ns); the falling-edge
ADC registers and out_clk's phase; the scan enable at the spare flops
(1.120 ns slow, 0.485 ns fast) and at the spare gates; all 128 delay cells
joined to the stage's chain pairs on estimated wires (worst hold 0.209 ns
into a spare flop and 0.127 ns out of it at the fast corner, while a pair
with an adc_clk register, which the stage refuses, gave 0.031 ns); the
clock gate, inversion and the GATE, SCE, SCD and RESET_B sources of all
23,836 sequential pins, equal from placement to the final layout; the
non-default rules and the fanout limit of the tree; the figures of the
spare clusters. Equivalence, gate-level simulation and a whole metal-only
change were left to runs so23 and spare10.


12. Release 1.9
===============

Release 1.9 writes a sample into the input FIFO at the adc_clk edge that
completes it, and sets FIFO_OVERFLOW and MON_OVERFLOW once per event (plan
sections 6.2 and 7.1). The plan and the interface as changed were read
with the RTL of adc_rx, the input FIFO, the reset synchronizers, the noise
monitor and the register file's flags, by a review that had no part in the
change. It hunted for a port budget or hold that the new capture breaks, a
lost, false or stuck overflow report, a flag set again after a clear with
no event, and a reset case that the handshake misses. It simulated the
input FIFO alone with a latch model of the clock gate and modelled the time
for a sample to leave the FIFO. It ran no timing analysis, testbench or
layout. Its findings are given below with their answers.

+------+----------------------------------------+----------+------------------------------------+----------------------------+
| ID   | Failing case                           | Severity | Fix or reason for none             | Covered by                 |
+======+========================================+==========+====================================+============================+
| V31  | clk stops with acquisition off while   | serious  | No change of the RTL in this       | none; open                 |
|      | adc_clk runs, so the input FIFO fills, |          | release: the write side cannot see |                            |
|      | and adc_clk stops before clk restarts  |          | the read pointer without adc_clk   |                            |
|      | and drains it. The write side's copy   |          | edges. Interface section 1 asks    |                            |
|      | of the read pointer still holds the    |          | the host for a soft reset after a  |                            |
|      | full value, so the samples at the      |          | stop of clk while adc_clk runs,    |                            |
|      | first two rising edges after adc_clk   |          | before it sets ACQ_EN, which       |                            |
|      | restarts are lost from an empty FIFO,  |          | clears both sides. Listed open in  |                            |
|      | a pixel strobe on them with them, and  |          | the README.                        |                            |
|      | FIFO_OVERFLOW is set again after the   |          |                                    |                            |
|      | host cleared it (the FIFO alone in     |          |                                    |                            |
|      | simulation: losses at 7,960 and 7,980  |          |                                    |                            |
|      | ns, empty since 1,000 ns). A slow      |          |                                    |                            |
|      | adc_clk gives the same at its first    |          |                                    |                            |
|      | two edges after clk restarts. The      |          |                                    |                            |
|      | release 1.8 FIFO had the same copy.    |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| V32  | Interface section 9.2 said that with   | minor    | The sentence says that those       | interface section 9.2      |
|      | adc_clk stopped at the release of a    |          | samples may be discarded.          |                            |
|      | soft reset, the samples that complete  |          |                                    |                            |
|      | at the first three rising edges are    |          |                                    |                            |
|      | discarded, while the sample of the     |          |                                    |                            |
|      | third edge is written, as the 150 ns   |          |                                    |                            |
|      | rule of the same paragraph also gives. |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| V33  | Plan section 7.1 derived only the      | minor    | Section 7.1 gives the shift mode's | sign-off slack in shift    |
|      | functional hold of the ADC inputs,     |          | hold and takes its delay from the  | and func (run so26)        |
|      | while in scan shift the tester may     |          | setup margin.                      |                            |
|      | change adc_data at the clk edge and    |          |                                    |                            |
|      | the capture registers take clk through |          |                                    |                            |
|      | the test clock mux about 2 ns later,   |          |                                    |                            |
|      | so the shift mode sets the delay cells |          |                                    |                            |
|      | on the data pins, which now also feed  |          |                                    |                            |
|      | 16 FIFO rows.                          |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| V34  | A lost sample or a saturating addition | minor    | None: the soft reset clears the    | none                       |
|      | in the last cycles before a soft       |          | data path, and the interface does  |                            |
|      | reset, whose report is still in the    |          | not say that an event just before  |                            |
|      | FIFO's handshake or in the monitor's   |          | it sets its flag. Left as a corner |                            |
|      | one-cycle pulse, is cleared with the   |          | of the specification.              |                            |
|      | data path, and its flag is never set.  |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+

Cases worked that held: the ADC setup and hold budget at the FIFO rows,
with the row's clock gate in D; the rows' gate enables (the falling-edge
valid bit has half a period, the write pointer and the full flag a whole
one); the row write and the Gray pointer at one edge, read two
synchronizer stages later; test mode, where both edges on clk take the
same byte; scan, with the falling-edge capture first in its chain; a reset
asserted at any phase and released with adc_clk running, stopped high or
stopped low (first write at the third rising edge); the 8 cycles from the
completing edge to leaving the FIFO, at most 5.3 cycles at 117.5 and
130 MHz; one set pulse per toggle of the lost-sample report, with losses
during a report sent by the next one, with clk running or stopped; no
false pulse from a soft reset at any state of the handshake; the end of
the monitor's pulse, which opens the unit gate, and a pulse for each of
two saturating additions in a row.
