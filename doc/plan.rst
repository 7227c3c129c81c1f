Angklung-EDI plan
=================

Angklung-EDI doubles a 10-bit YCbCr 4:4:4 frame of up to 960 x 1023 pixels in both directions. Every output pixel
at an even row and column is a copy of an input pixel. The other three pixels of each 2x2 cell are found by
edge-directed interpolation: the diagonal position first, on the input grid, then the two axial positions on the
rotated grid, where the diagonal results serve as known pixels. Each solved pixel is blended with a 4-tap polyphase
result at the same position by a confidence weight. The block is one clock domain at 112 MHz on sky130hd with 14
SRAM macros, implemented flat as one level, so no separate flat-timing script is needed.

The ports, registers and stream rules are in the interface note. The bit-exact arithmetic is
the reference model (model/edi_core.py), and model/edi_model.py wraps it with the stream rules to give the
expected output of every test case.

Function
--------

Positions
~~~~~~~~~

For input line y and column x, with P(x, y) the input pixel:

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Position
     - Output pixel
     - Taps of the weighted sum
   * - copy
     - (2x, 2y)
     - P(x, y) itself
   * - D
     - (2x + 1, 2y + 1)
     - P(x, y), P(x + 1, y), P(x, y + 1), P(x + 1, y + 1)
   * - V
     - (2x, 2y + 1)
     - P(x, y), P(x, y + 1), D(x - 1, y), D(x, y)
   * - H
     - (2x + 1, 2y)
     - P(x, y), P(x + 1, y), D(x, y - 1), D(x, y)

The diagonal pass solves D on the input grid. The axial pass then solves V and H on the grid rotated by 45 degrees,
whose points are the input pixels and the D results. Axial taps use the final, blended D values.

Training
~~~~~~~~

Each solve fits four weights by least squares over a 3x3 window of training centres (a, b). For every centre the
target is the luma L(a, b) and the four neighbours are:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Kind
     - Centres
     - Neighbours n0 to n3 of centre (a, b)
   * - D
     - a = x - 1 .. x + 1, b = y - 1 .. y + 1
     - L(a - 1, b - 1), L(a + 1, b - 1), L(a - 1, b + 1), L(a + 1, b + 1)
   * - V
     - a = x - 1 .. x + 1, b = y - 1 .. y + 1
     - L(a, b - 1), L(a, b + 1), L(a - 1, b), L(a + 1, b)
   * - H
     - a = x .. x + 2, b = y - 1 .. y + 1
     - L(a - 1, b), L(a + 1, b), L(a, b - 1), L(a, b + 1)

Training uses input luma only, and the weights are applied to all three components. The 14 terms of a solve are
the ten covariance sums r_mn = sum of n_m n_n (m <= n) and the four cross sums c_m = sum of n_m L(a, b), each over
the nine centres. They are unsigned and fit 24 bits (9 x 1023 x 1023 is below 2^24). Term order is r00, r01, r02,
r03, r11, r12, r13, r22, r23, r33, c0, c1, c2, c3.

The accumulator keeps, for every term and every window column, the sum of that column's three products. Moving one
column right adds the new column sum and subtracts the oldest. This sliding update is one cycle per term: a
carry-save add of the new and the negated old column sum feeds one fast adder, and the term register sits next to
that adder.

Note that H(x) and V(x + 1) train on the same window: H's window is centred one column to the right of its
position, and its neighbour set is V's in another order (n2, n3, n0, n1). The two terms records are therefore
permutations of each other, and the lanes solve the same system twice, once in each slot. We keep this as a known
weakness of the arithmetic model, since the model is frozen and the cost is a third of the solver work.

Solve
~~~~~

A lane solves the 4x4 symmetric system in block floating point.

1. The 14 terms are ORed, and all are shifted by one amount so that the highest set bit of the OR lands at bit 23,
   then shifted right by 8. The result is 16-bit values with a shared exponent.
2. The trace is r00 + r11 + r22 + r33 after normalization. The solve is flagged when all terms are zero, when the
   trace is below 16384, or when any pivot during the factorization is at or below trace >> COND_SHIFT.
3. A ridge of trace >> 10 is added to each diagonal entry. It keeps the later pivots away from zero on smooth and
   straight-edge windows.
4. LDL^T runs on the augmented matrix. Matrix values are Q.16 in 20 bits, saturating. Factors are Q.12 in 18 bits.
   Each pivot's reciprocal comes from a 64-entry table indexed by the six bits below the leading one (entry i is
   2^31 / (2^15 + 512 i + 256)), one Newton step, and a right shift by the pivot's exponent.
5. Back substitution gives four Q.14 weights in 18 bits, saturating.

All shifts are arithmetic and round toward minus infinity. The solve with a zero input returns zero weights and the
flag.

Weights and polyphase
~~~~~~~~~~~~~~~~~~~~~

The solved value of each component is (w0 t0 + w1 t1 + w2 t2 + w3 t3 + 8192) >> 14, clamped to 0..1023.

The polyphase result at the same position uses taps (c0, c1, c1, c0) with c1 = 32 - c0 and c0 from POLY_C0. For H
the taps are P(x - 1, y) to P(x + 2, y), for V the column P(x, y - 1) to P(x, y + 2), and the sum is rounded by
(sum + 32) >> 6. For D both diagonals through the cell are filtered and averaged: c0 weights the four outer pixels
P(x - 1, y - 1), P(x + 2, y + 2), P(x + 2, y - 1) and P(x - 1, y + 2), c1 the four inner ones, and the sum is
rounded by (sum + 64) >> 7. Results are clamped to 0..1023.

Confidence and blend
~~~~~~~~~~~~~~~~~~~~

The confidence weight is a Gaussian of the luma difference d = abs(EDI_Y - POLY_Y), built with the centred recursive
interpolation (CRI) described in Section III.B of *Design and Implementation of a Fuzzy Area-Based Image-Scaling
Technique*, equation (12). That paper works in 10-bit fixed point with intensities normalized to the range 0 to 1,
so we take 1.0 = 1024. Its starting line g(x) = 2/sqrt(e) - m abs(x - c) becomes 1242 - ((BLEND_SLOPE d) >> 8), with
c = 0 and m = BLEND_SLOPE / 256, limited below at -1024. The paper's delta of 0.121 becomes 124.

Starting with h1 = 1024 and h2 = 0, four iterations each compute:

- g' = min(g, h1)
- h1 = (g + h1 - delta) >> 1
- g = max(g', h2)
- h2 = (g + h2 + delta) >> 1
- delta = delta >> 2

The curve is then max(min(g, h1), h2), clamped to 0..1024. Each component of the output is
poly + ((conf (edi - poly) + 512) >> 10). A flagged solve, or EDI_ENABLE = 0, gives the polyphase result.

Borders
~~~~~~~

Input coordinates are clamped to the frame on all four edges, for training, taps and polyphase alike. D values
outside the frame are replicated too: D(-1, y) = D(0, y), D(W, y) = D(W - 1, y) and D(x, -1) = D(x, 0). No memory
word is read before it is written in the same frame, because borders are made in the window and never read from
stale lines.

Rates
-----

A lane accepts one solve every five cycles, and every input pixel needs three (D, V, H), so the slot is
SLOT = ceil(15 / LANES) cycles. All three solves of a slot issue in that slot, at cycles 0, 1 and 2 after the tick
for three or four lanes and at 0, 3 and 5 for two. Solve i (counting every tick) goes to lane i mod LANES, which
then sees starts at least five cycles apart. The lag of the axial results behind D is absorbed in the fixed
pipeline after the lanes, so it costs no slots.

A frame of H lines takes lines n = 0 .. H + 1 in the slot sequencer:

- lines 0 and 1 have W write-only slots;
- every later line has W + 3 slots, where slot s writes pixel s (for s < W and n < H) and slots 3 and above produce
  output column x = s - 3 of row y = n - 2;
- lines H and H + 1 are the two empty lines that make the bottom border.

A frame therefore takes 2W + H (W + 3) slots. The overhead over the WH output slots is 2W + 3H.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 50

   * - LANES
     - SLOT
     - Cycles per output pixel at 960x540
     - Format sustained at 112 MHz
   * - 4
     - 4
     - 1.016
     - 1920x1080 at 50 Hz (limit 1.080)
   * - 3
     - 5
     - 1.2585
     - 1920x1080 at about 43 Hz
   * - 2
     - 8
     - 2.0137
     - 1280x720 at 60 Hz (limit 2.025)

The block is built at LANES = 2. The size rule sets LANES within 2 to 4 to come nearest the planned 90,000
cells, and a lane came out at 27,600 cells instead of 15,000 (runs/01_first_synthesis.rst), so the built block
sustains 1280x720 at 60 Hz. The specification's throughput limit is set for that format, 2.025 cycles per
output pixel.

At 960x540 a frame takes 2 x 960 + 540 x 963 = 521,940 slots, which would be 2,087,760 cycles at LANES = 4 for
2,073,600 output pixels. At LANES = 4 and 960-wide lines the slot sequencer also waits for page credit, about 36
cycles a line: the output slots at x mod 16 = 0 find fewer than two credits while row B of the line pair before
drains from the 64-page pool. Back-to-back 960x4, 960x12 and 960x20 frames, always valid and always ready, have
output frame periods of 23,196, 54,300 and 85,408 cycles against 23,092, 53,908 and 84,724 from the slot count, and
960x540 takes about 2,107,300 cycles, or 1.016 cycles per pixel. At height 4, widths up to 896 keep the slot count.
1920x1080 at 50 Hz is 103.68 Mpixel/s, and 112 MHz allows 112 / 103.68 = 1.080 cycles per pixel, so the target
holds with 6% to spare. The frame takes 18.82 ms of the 20 ms.

At LANES = 2 the 640x360 input of 1280x720 takes 2 x 640 + 360 x 643 = 232,760 slots, or 1,862,080 cycles, against
1,866,667 cycles in a 60 Hz frame. The margin is 0.25%, so the three margin slots per line matter: four would still
fit (1,864,960 cycles) and five would not. The frame rate run (``make rate``) checks this on the RTL: two
back-to-back 640x360 frames, always valid and always ready, give an output frame period of 1,862,088 cycles, and
642-pixel lines, one slot a line too many, give 1,867,880 and fail.

The workload run sends one 640x64 frame, 640 being the input width of 1280x720, always valid and into a sink that
is always ready, and measures from the first to the last output pixel. Output starts at slot 3 of line 2. After the
last slot of line H + 1, row B of the last pair still drains, 2W pixels at one a cycle. Both ends carry the same
pipeline latency, so at LANES = 2 the span is 8 (H (W + 3) - 3) + 2W cycles for 4WH output pixels, which is
2 (W + 3) / W + (2W - 24) / 4WH cycles per output pixel. For 640x64 that is 8 x (42,432 - 1,283) + 1,280 = 330,472
cycles for 163,840 pixels, or 2.0170.

- The first term, 2.0094, comes from the three margin slots of every line.
- The second, 0.0077, is the fill and drain of one frame. It shrinks as the frame grows, so 640x32 gives 2.0247
  and the whole 640x360 frame 2.0107. A frame of fewer than 32 lines at this width would miss 2.025.

The run measures 2.017, with 330,474 cycles from the first to the last output pixel, two more than derived, and
meets the 2.025 limit. The height is what the bench's time allows. The workload takes 343,885 cycles and 8.4 s of
simulation, and the twelve runs together 12.3 s of the 40 s that sign-off allows, because gate-level runs and
mutants repeat them. On a fully loaded machine a cycle took about 30% longer. The whole 640x360 frame would take
about 45 s alone, so it is left to the frame rate run.

Memories
--------

All fourteen macros are sky130_sram_2kbyte_1rw1r_32x512_8 (683.10 x 416.54 um), each behind ``edi_sram_512x32``.
An address driven in cycle c gives read data in cycle c + 2: the macro drives it after the falling edge and a
register at the macro takes it at the next rising edge.

.. list-table::
   :header-rows: 1
   :widths: 18 8 40 34

   * - Group
     - Macros
     - Content
     - Fill
   * - Line ring
     - 8
     - Four input lines. Frame row r lives in ring slot r mod 4, a line over two macros (words 0 to 511 and 512 to
       959). Port 0 only.
     - 3840 of 4096 words
   * - Diagonal buffer
     - 2
     - One row of D results, read before it is overwritten. Port 0 only.
     - 960 of 1024 words
   * - Output pool
     - 4
     - 64 pages of 32 words shared by rows A and B. Port 0 writes, port 1 reads.
     - at most 2013 of 2048 words

Each slot reads the four stored lines at one column and overwrites the oldest one with the new pixel, so the window
sees five rows. The window keeps six columns (x - 2 to x + 3) of five rows in full colour.

The output pool is shared because rows A_y and B_y are produced together, a column of four pixels per slot, but
leave one after the other. In steady state the pixels held add up to one output line (1920), whichever row they
belong to, while a buffer for each row would need 1920 + 960. All four pixels of a column are written in the axial
slot, so every row has a single write front, and at most three pages are partly used (two being written, one being
read): 1920 + 3 x 31 = 2013 words.

The slot sequencer reserves two pages (one for A_y, one for B_y) when it issues an output slot with x mod 16 = 0,
and issues it only when at least two credits are left. Sixteen columns of a row are exactly 32 words, so a
reservation covers its pages completely. Pages return when their last word has been read. Nothing after the issue
point ever stalls, so records in flight always have a page. The pool never deadlocks, because rows are reserved in
output order and the oldest row can always be read up to its write front, which returns pages.

Port clocks
~~~~~~~~~~~

Each port of a macro is clocked only in the cycles that select it. The wrapper puts a clock gate
(``edi_clock_gate``) in front of each used port, enabled by the inverted chip select, with ``scan_en`` as its test
enable, and also while reset is asserted and at the first edge after it. Port 1 of the line ring and of the
diagonal buffer is never used, so its chip select and address are tied off and its clock is tied high. The chip selects of all three groups come straight from registers on the ungated clock, so each is
stable from shortly after one rising edge to the next. The gate's latch is open while the clock is low and takes
the select in the second half of the cycle, so it passes exactly the rising edge at which the macro samples a low
select. An edge that would have found the select high is the one that is dropped, and the macro does nothing at
such an edge.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Group
     - Port clock
     - Edge passed to the macro
     - Edge at which read data is taken
   * - Line ring
     - port 0 gated, port 1 tied high
     - the end of slot phase 1 for a read of the column's half, the end of phase 2 for the write of the new pixel
     - the end of slot phase 2, so the window reads it in phase 3
   * - Diagonal buffer
     - port 0 gated, port 1 tied high
     - the end of the cycle after a lookup (read) or a store (write)
     - the end of the following cycle
   * - Output pool
     - both ports gated
     - port 0 at the end of a write cycle, port 1 at the end of a read issue cycle
     - port 1 only, the end of the following cycle

The line buffer hands the window one column record a slot: the four stored pixels, the new pixel, the slot's
flags and the frame's polyphase and conditioning settings. Every field of the record is loaded at the edge that
ends slot phase 3 and holds through the other seven cycles of the slot, and the window loads it at the end of the
tick cycle. A frame's new settings therefore reach the record at that edge of the frame's first slot, never
earlier. The unit bench ``tests/unit/line_record_tb.sv`` (``make line-record-unit``) checks both rules over three
frames with different settings, and ``make test-mutant-94`` sees it fail on sign-off's mutant 94, which loads the
polyphase coefficient in the other phases. That mutant changes the record only in phases 2 and 3 of a frame's
first slot, where the window never samples it, so the top-level bench cannot see it.

The read data registers beside the macro are gated too. The macro drives ``dout`` after the falling edge of the
access cycle, and the kit's model makes it unknown shortly after the port's next rising edge. A register behind
the macro (``port0_taken``, ``port1_taken``, on the ungated clock) remembers that the port was selected, and its
gate lets the read data
register take ``dout`` at the rising edge that ends the cycle after the access, the same edge as before the ports
were gated. In every other cycle the register holds, so read data stays valid until the next access instead of
turning unknown. Nothing in the design reads it outside the cycle it was loaded for. A write selects the port
too, so the register also loads after a write, and the model then gives it unknown data that nothing reads.

The macro's view has no arc from the rising clock edge to ``dout``, so no timing check covers a read data register
that takes ``dout`` at the same edge that clocks the macro again, which happens on every back-to-back read. The
kit's model holds ``dout`` for 1 ns after that edge, a value that its own comment calls arbitrary, so we take no
hold time from the macro at all. The register's edge must then not come later than the macro's. ``make skew``
compares, for each used read port, the latest read data register's late arrival with the macro pin's early
arrival, both with the 5% derates, and fails above 0.10 ns at either corner. That bound asks the macro to hold
``dout`` for 0.10 ns plus the register's hold time after its own edge, a tenth of what its model holds and a
quarter of the smallest output delay in its view (0.38 ns from the falling edge at the typical corner). In
release 1.1 the registers came up to 0.60 ns
after the macro at the slow corner (0.25 ns at the fast one): they stand along the channel, up to 530 um from the
band, below gate copies at the end of the region trees, while the macro's port gate stands at the band.

The clock tree stage closes the gap by delay on the macro's side. After the tree is built, each macro clock pin
gets a clkbuf_2 between its port gate and the pin, round by round, until its latest read data register comes at
least 0.05 ns before the pin at both corners by the same measure, on placement estimates. Routing moved the
registers up to 0.124 ns later against their pin than that estimate (runs/21), which the margin and the 0.10 ns
bound of ``make skew`` cover together. A clkbuf_2 adds 0.18 to 0.33 ns at the slow corner. Since the
buffers are cells of the clock tree's own kind, they scale between the corners as the tree above the registers
does, and the fast corner follows. The delay moves the macro's edge later, which costs the read path (2.6 ns of
setup slack in release 1.1) and the hold of the macro's inputs (0.11 ns at the fast corner in release 1.1), so the
stage's hold repair runs after it. ``make test-skew-read`` moves one macro's clock pin ahead of its delay buffers
in the final layout and sees ``make skew`` fail on it.

In scan shift ``scan_en`` opens every gate, so the macros and read data registers see every edge of
``scan_clk``, as before. The select registers are on the scan chains, so during shift the macros take whatever
accesses the shifted values make, and their contents are not kept across a scan test. The chains do not pass
through the macros, so shifting is not affected. In capture the read data registers take the macros' output, which
is unknown to a pattern generator. The root mux selects ``scan_clk`` on ``test_mode``, which is static in each
mode, never on ``scan_en``. A reset clears the select registers to high asynchronously, and the used ports then
see every edge of the reset and the first after it, with their selects high (Port idle states). An access whose
edge came before the reset still completes, because the macro latched its inputs at that edge.

The unit bench ``tests/unit/sram_wrapper_tb.sv`` (``make sram-unit``) compares both wrapper variants with the
macro clocked at every edge, for a power-up with unknown select flops followed by a reset, a read in the first
cycle after an idle stretch, a write followed at once by a read of the same word, a reset in the middle of traffic
in either half of the cycle, scan shift with the selects high, and random traffic. It also asserts that an unused
port's clock is high at all times, that a used port's select flop is deselected from reset to its first access and
known after any reset, and that a used port's clock rests low in every idle cycle outside scan shift.

In the output pool both ports of a macro are gated, each by its own gate, so a port-0 write and a port-1 read of
one word in the same cycle would give old or new data by which gate's edge comes first. The reader takes a row's
words only once they are written, so the case should not arise. The output reorder asserts it
(``a_write_read_apart``, one for each macro) on the terms from which the selects and addresses are registered.
The assertion runs in every top-level bench run, in sign-off's two-state runs and in ``make bench-four-state``,
and ``make test-port-check`` sees it fail on an RTL whose reader takes the writer's page and offset.

Port idle states
~~~~~~~~~~~~~~~~

The macro's netlist gives each port's control in control_logic_rw and control_logic_r. A select flop on the
buffered port clock gives cs, the word line enable is clk_bar AND cs, and the precharge runs only while the clock
is high, until the replica bit line has recovered. On port 0 the write enable (we AND rbl_bl_delay_bar AND
gated_clk_bar) is released within the cycle, once the replica bit line falls. A port whose clock rests low with cs
set therefore keeps its last row open, with the precharge off. With the clock high no word line can be on, whatever
cs holds.

- An unused port (port 1 of the line ring and diagonal buffer) has its clock tied high, since a select flop that
  powered up set would otherwise hold a random row open for as long as the chip is powered.
- A used port idles with its clock low after each access, with cs as the access left it. The last row stays open
  until the next access, up to the gap between frames. We keep this state rather than end each burst with a
  deselect edge, which the macro's view charges like an access, because the runs below show that no stored word
  and no next read change.
- A used port sees every edge of reset and the first edge after it with its select high, so every used port is
  deselected from reset on, whatever its select flop held at power-up.

``make sram-idle`` runs these states at transistor level from the kit's netlist and device models at the typical
corner and 27 C. The idle stretch is 1.36 ms, longer than the 1.18 ms gap between 960x540 frames at 50 Hz at LANES = 4. The column
model has two data bits, each with its four columns at full height (128 cells and two dummy rows on every bit line
pair, so the bit lines carry the macro's own leakage), the full replica column, and the kit's word line driver,
precharge, column mux, sense amplifier and write driver. The other rows hold the complement of the open row.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 22 20 18

   * - Case
     - cs
     - wl_en
     - Bit lines at the end
     - Stored q / q_bar
     - Read after the idle
   * - clock tied low, cs set (old tie)
     - 1.800 V
     - 1.800 V
     - (row 77 open)
     - control logic only
     - control logic only
   * - clock tied high, cs set
     - 1.800 V
     - 0.000 V
     - (no row open)
     - control logic only
     - control logic only
   * - idle after a write, selected
     - 1.800 V
     - 1.800 V
     - 1.365 / 0.000 V
     - 1.800 / 0.000 V
     - the written word
   * - idle after a write, deselected
     - 0.000 V
     - 0.000 V
     - 1.361 / 0.660 V
     - 1.800 / 0.000 V
     - the written word

With the word line open, the cell holds its low bit line at 0 V and its high one at 1.365 V against the leakage of
the other 127 cells, and a 20 ms stretch ends at the same values. The same cases pass at 100 C with the typical
models. ``make test-sram-idle`` sees the word line check fail on the old tie, and the runs were also seen to fail
on a bit line forced to ground (the cell flips) and on a wrong expected word. The kit's netlist has no wiring
parasitics, and only the typical models were run. The SRAM unit bench asserts the idle states of every port at the
macro's pins and select flops (``make sram-unit``).

Clocking and reset
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Clock
     - Port
     - Period
     - Modes
   * - clk_core
     - ``clk_core``
     - 8.928 ns (112 MHz)
     - func
   * - scan_clk
     - ``scan_clk``
     - 40 ns (25 MHz), asynchronous to clk_core
     - shift

A mux at the clock root (``edi_clock_mux``) selects scan_clk when ``test_mode`` is 1. All registers are
rising-edge. Skew over all registers must stay within 0.6 ns, the stream port registers within 0.25 ns of the mean
arrival, and the mean insertion delay at the slow corner within 5.0 ns, so that the chip balances against a short
tree and the 5% OCV derate acts on as little unshared delay as possible. Since release 1.2 the macro clock pins
stand outside the skew group: they are delayed on purpose, so that no read data register takes ``dout`` after
its macro's next edge (Port clocks), and their paths are timed at their pins. ``make skew`` reports how far the
latest macro pin comes after the earliest register.

The tree builder balances the stream port registers with the rest, and at the specified outline it clocked the
transmitter's registers on the north edge up to 0.13 ns after the mean, which routing took to 0.28 ns. After the
tree is built, port registers more than 0.05 ns after the mean at the slow corner leave their clock buffer for the
net above it, behind a chain of clkbuf_1 cells, one added at a time until they come within 0.05 ns before the
mean. Registers behind a clock gate keep their place. The clock tree stage's log gives the port registers' spread
after this step.

Clock tree
~~~~~~~~~~

The upper levels are drawn by the flow (``flow/clock_structure.tcl``) and the tree builder grows the levels below
them. Release 1.0 let the builder grow one tree from the root mux at the west edge over the whole 3.5 mm band: its
mean insertion delay was 6.40 ns at the slow corner, 72% of the period, in 13 to 15 stages.

Structure, from the root:

#. The root mux (``edi_clock_mux``) beside the west-edge clock pins. The RTL instantiates a mux2_4, and the flow
   sizes it to a mux2_8, which drives the 380 um net to the trunk driver in 0.47 ns instead of 0.61 ns.
#. One trunk driver (``clock_trunk_0``, clkbuf_16) on the band's middle row, 380 um east of the mux. Its net runs
   along that row, where the flow holds clock trunks to met3 and met4 at twice the spacing, about 1,360 um to the
   middle of the band.
#. Two branch drivers (``clock_branch_0`` and ``_1``, clkbuf_16) at the middle of the band, 12 um either side of
   it. Each drives the region drivers of its half, 437 um and 1,310 um away.
#. Four region drivers (``clock_region_0`` to ``_3``, clkbuf_16) at the middle of each quarter of the band, on the
   band's middle row.
#. Below each region driver, the builder's tree, with leaf clusters of up to 32 sinks and buffers up to 800 um
   apart, to the registers, the clock gates and the SRAM port gates of its quarter.
#. Each clock gate is copied for each bank of its registers, at most 16 registers within 70 um of each other, and
   each copy stands at the middle of its bank. Where a copy cannot drive its bank within 0.21 ns of slew at the
   slow corner, the builder grows a small tree below it.

The drawn cells are fixed and kept from sizing, and the builder leaves their nets alone. Every drawn net stays near
1.3 mm or shorter, because at the slow corner a clkbuf_16 net of 1.7 mm already ends above the 0.5 ns slew limit.
A driver beside the mux, with one 3.5 mm net to both ends of the band, read 0.8 ns of slew.

The banks are set by two limits that pull apart. The clock pin slew at the typical corner must stay within 150 ps,
and the strongest gate (sdlclkp_4) reaches that at about 45 fF. A register's clock pin is about 1.8 fF and the
bank's wire about 2 fF a register, so a copy can drive about eight registers within 50 um on its own. But every
copy's latch and clock pin switch on every cycle, enabled or not, at about 6.4 uW each on the workload. Banks of 24
read up to 0.28 ns of slew, and banks of 8 held it to 0.13 ns but took 4,691 copies and put the power at 260.3 mW,
at the goal. With banks of 16 within 70 um the copies number 2,913, and the builder adds buffers behind the
copies whose banks need them. Those buffers switch only when their copy is enabled. The builder's aim of 0.21 ns
at the slow corner is about 0.14 ns at the typical corner, and it builds to 4/5 of it.

Expected insertion delay at the slow corner (ss_100C_1v60), before layout. A clkbuf_16 stage with local loads
takes about 0.4 ns at this corner, and a stage that drives a long met3/met4 net about 0.7 to 0.8 ns, most of it the
slow input slew at its far end. The wire's own RC is small beside the cell delay.

.. list-table::
   :header-rows: 1
   :widths: 34 22 16 28

   * - Stage
     - Wire driven
     - Expected delay (ns)
     - Routed, slow corner, no derate (ns)
   * - clock port buffer and root mux (mux2_8)
     - 380 um
     - 0.37
     - 0.22 and 0.47
   * - trunk driver
     - about 1,360 um to both branch drivers
     - 0.75
     - 0.58
   * - branch driver
     - 437 um and 1,310 um
     - 0.75
     - 0.66
   * - region driver
     - builder's root
     - 0.40
     - 0.50
   * - builder, about 4 to 5 levels for 700 to 1,800 sinks a region in clusters of 32
     - up to 800 um a level
     - 1.6 to 2.0
     - 1.83 in 5 levels
   * - clock gate copy (sdlclkp_4), or the builder's balancing delay for ungated sinks
     - one bank, under 70 um
     - 0.35
     - 0.35
   * - total at the clock tree stage
     -
     - 4.2 to 4.6
     -
   * - routed wire instead of the placement estimate (release 1.0: +0.26 ns)
     -
     - +0.25 to +0.35
     -
   * - expected mean insertion delay, routed
     -
     - 4.45 to 4.95
     - 4.61 at this register, 4.72 mean

The routed column follows one register of the output pool (a read data register of the first pool macro, region
3). The root stage was underestimated, since the port buffer that the flow adds at every input costs 0.22 ns, and
the long stages came out 0.1 to 0.2 ns faster than expected.

The skew over the sinks is then set by the four region trees, each balanced by the builder, and by the two branch
nets, whose near and far region drivers differ by about 0.1 ns. Up to release 1.1 the functional ECO round
balanced the routed tree again with a bound of 0.3 ns. With the macro clock pins delayed in release 1.2, that
balance chased the pins and raised the registers' skew from 0.489 ns to 0.697 ns at the slow corner
(runs/18_two_tiers.rst), so it is left off.

Judged results, slow corner unless named. Each column is the layout of one commit, built by ``make gds`` and read
by ``make skew`` and by sign-off's checks in partial runs, except the first column, which is the complete run on
5fd0d99 (runs/14_power_clock.rst).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Banks of 24, 5fd0d99
     - Banks of 8, a040a68
     - Banks of 8, per-element RTL, 2c1edbc
     - Banks of 16, builder below, mux2_8
   * - gate copies
     - 1,892
     - 4,691
     - 4,576
     - 2,913
   * - mean insertion delay, clock tree stage (flow's estimate)
     - 4.49 ns
     - 4.54 ns
     - 4.58 ns
     - 4.36 ns
   * - skew, clock tree stage (flow's estimate)
     - 0.41 ns
     - 0.20 ns
     - 0.19 ns
     - 0.30 ns
   * - mean insertion delay, routed (``make skew``)
     - 4.87 ns
     - 4.91 ns
     - 5.02 ns
     - 4.72 ns
   * - skew, routed (``make skew``), slow and fast
     - 0.662 and 0.263 ns
     - 0.414 and 0.181 ns
     - 0.419 and 0.175 ns
     - 0.509 and 0.215 ns
   * - port registers from the mean, routed, slow
     - 0.159 ns
     - 0.137 ns
     - 0.168 ns
     - 0.064 ns
   * - clock pin slew at the typical corner, routed (flow's extraction)
     - 0.28 ns (sign-off failed 8,590 pins)
     - 0.130 ns (sign-off passed)
     - sign-off passed
     - 0.137 ns (sign-off passed, 121.9 ps)
   * - power on the workload (sign-off)
     - 240.0 mW
     - 260.3 mW
     - not run
     - 252.1 mW

Banks of 24 with the builder below the copies and the mux2_4 gave 244.2 mW but a mean of 5.12 ns and 0.488 ns of
skew, and failed electrical in shift mode on the scan enable tree. Banks of 6 within 40 um gave the same slew and
skew as banks of 8 at the clock tree stage for 850 more copies. A copy count by estimated load (30 fF and 36 fF)
saved only 350 and 1,040 copies over banks of 8, and the second raised the mean by 0.13 ns. A skew bound of
0.15 ns with banks of 24 only cut the estimate to 0.35 ns and raised the mean to 5.08 ns. With banks of 24 the
routed sinks of each quarter spread from 4.55 to 5.2 ns, because the builder balanced to the gates' clock pins
and did not see the delay of each heavily or lightly loaded copy into its bank.

Clock gates (``edi_clock_gate``, a latch gate with its test enable on ``scan_en``) stop the lanes when no solve is
in flight, the accumulator and window on empty slots, and the SRAM interface registers when not accessed.

There is one reset, ``rst_n``, and only control registers take it. A reset ends every frame and packet in flight,
as the interface note describes.

``edi_reset_sync`` releases the reset in two rising edges with its two-stage synchronizer, and distributes it
through one register copy for each unit that takes the reset and one for each solver lane
(``u_reset_sync.region_copy[11:0]``, driving ``region_rst_n[11:0]``). Each copy is cleared asynchronously by the synchronized reset and set at the next rising
edge, so assertion stays asynchronous all the way to the registers, and every control register is released at
the third rising edge of clk_core after ``rst_n`` rises, or the fourth when ``rst_n`` rises within the recovery
time of an edge (interface note, Reset). The copies sit in the synchronizer's module, so no
unit's ports change.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Copy
     - Unit
     - Reset pins after synthesis
   * - 0
     - ``u_rx``
     - 51
   * - 1
     - ``u_config``
     - 138
   * - 2
     - ``u_line_buffer``
     - 126
   * - 3
     - ``u_window``
     - 13
   * - 4
     - ``u_cov_accum``
     - 12
   * - 5
     - ``u_solve_dispatch``, without its lanes
     - 24
   * - 6
     - ``u_blend``
     - 36
   * - 7
     - ``u_diag_buffer``
     - 15
   * - 8
     - ``u_out_reorder``
     - 209
   * - 9
     - ``u_tx``
     - 7
   * - 10, 11
     - solver lanes 0 and 1 (``u_solve_dispatch.g_lane[i].u_lane``)
     - 88 each

We use twelve copies because a single synchronized reset net reached all 807 reset pins from one flop. After layout
it crossed the band and the channels to the SRAM chip-select registers through about 30 buffers, and recovery at
the slow corner had little margin. Each copy drives only its own unit, so placement pulls it into that unit's
region and its net stays local. The synchronizer's output then has ten loads and a whole period to reach them.
Two regions remain wide. The chip-select registers of the line ring and of the output pool sit in several
channels each, so those two copies still reach across more than one macro column. The lanes first shared the
dispatcher's copy, and its net then crossed from one lane to the other through 25 buffers, which left 0.218 ns of
recovery at the slow corner. Each lane now has its own copy, brought in through a port of the dispatcher.

In scan (``test_mode`` = 1) the synchronizer and the copies are bypassed, so the pin controls every register's
reset directly. The copies are then cleared from the pin as well, and shifting a pattern through them resets
nothing.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - test_mode
     - scan_en
     - Timing
   * - func
     - 0
     - 0
     - clk_core at 8.928 ns. Stream inputs 3.6 ns and outputs 4.0 ns from the mean clock arrival, minimum 0.
   * - shift
     - 1
     - 1
     - scan_clk at 40 ns, 10 ns on every port each way.

Scan
----

Every register is on one of 16 scan chains, balanced to within one flop and stitched by location after global
placement. There is one test clock, so no lockup latches are needed, and no chain ends on the first stage of the
reset synchronizer. The scan ports exist in the RTL, with ``scan_out`` tied low before stitching. A project script
shifts a pattern through every chain on the netlist.

Floorplan
---------

The macros set the width. Fourteen rotated macros stand in two tiers of seven columns, one tier along the core's
south edge and one under its north edge, and the logic band lies between them across the full width. Each macro's
long port-0 edge faces a vertical channel, and its short port-0 control edge (clk0, csb0, web0, addr0[8:2]) faces
the band. The stream pins sit on the north edge over two channels, and the clock, reset and scan pins on the west
edge at the middle of the band.

- West to east: four line-ring columns, one diagonal-buffer column, then two output-pool columns.
- The two halves of a ring slot face each other across a channel in one tier: slots 0 and 1 across the first
  channel, in the lower and upper tier, and slots 2 and 3 across the second. Their half select stands in the
  channel, so one read bus leaves it.
- The diagonal buffer's port-0 edge faces the last ring column's unused port-1 edge. Its two halves stand in the two
  tiers, and the select between them is in the band.
- The two pool columns face each other with their read ports (port 1), so that the reader's address and the
  output stream share one channel. Their write ports face the diagonal buffer's idle port-1 edge and the core's
  east edge.
- The input stream pins lie over the gap between the second and third ring columns, whose facing port-1 edges are
  idle, and the output stream pins over the pool's read channel.
- The band holds, west to east, the receiver, the window with weight application, polyphase and blend beside it,
  then the accumulator, the lanes side by side, and reorder control with the transmitter.
- SRAM interface registers sit in the channels next to their pins. A register that serves macros in both tiers
  (the pool's and the diagonal buffer's write data) is left to the placer, which puts it in the band.
- Each tied macro input (the unused port's address and clock, the write masks) gets a tie cell and a diode of its
  own beside its pin, which repairs leave alone. Synthesis ties every constant to one of two nets, and layout
  repair had given each tied pin a tie cell or buffer placed anywhere, on a net along the channel. One tie for
  each level and macro then served pins on three of the macro's edges: its met4 branches broke the antenna ratio
  (6,044 against 400 on one) and the router's loops between neighbouring pins left met4 holes under the 0.2 um2
  of rule m4.7, so each pin now has its own, on a net of a few microns.
- Each rotated macro gets met5 straps centred on its met4 ring bars, which run east to west once rotated.

With the band between the tiers, no port-0 pin lies more than 530 um from the band, and each channel carries only
its own tier's nets. In the floorplan of releases 1.0 to 1.1 (band above both tiers) the lower tier's nets ran
the whole height of the upper tier, and each channel carried both tiers.
The output pool's port-1 control pins (csb1, addr1) lie on the macro's far short edge and at the far end of its
port-0 edge, and are reached through the die's margin outside the core.

Channel widths
~~~~~~~~~~~~~~

A channel's width comes from the nets that leave it for the band, in the tier that has more. A net on several
pins of the channel (address, write data) counts once. A read data net counts one half where both halves of a
ring slot face the channel, since their select pairs them. The pool selects among four macros in the band, so
both of its read buses count in full. Stream pins over a channel add their nets to its upper tier. Tied and open
pins take no track out of the channel. Raw vertical tracks are met2 at 0.46 um and four of every five met4 tracks
at 0.92 um, 3.04 a um, and a 5 um halo lies on both sides. At the specified outline the channels share the width
that the columns leave in proportion to these counts. Each column then starts on a track phase 4.6 um apart, and
the last gap is what is left to the core's east edge. The write nets of that pool column reach their pins through
it and through the die's margin outside the core, and its middle carried 16 nets at 10.8 um, so width there beyond
10 um goes back to the inner channels a phase step at a time. A channel with nets and no rows comes first
(``cut_rows`` left none at 25.06 um and rows of 19.4 um at 29.66 um), then the channel with the most nets for its
width between the halos.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Gap, west to east
     - Nets, lower tier
     - Nets, upper tier
     - Width
   * - ring slots 0 and 1, both halves
     - 62
     - 62
     - 38.9 um
   * - ring columns 2 and 3, idle port-1 edges, input stream
     - 0
     - 36
     - 29.7 um
   * - ring slots 2 and 3, both halves
     - 62
     - 62
     - 34.3 um
   * - ring column 4 (idle) and diagonal buffer port 0
     - 62
     - 62
     - 38.9 um
   * - diagonal buffer (idle) and first pool column port 0
     - 36
     - 36
     - 29.7 um
   * - pool read ports, output stream
     - 68
     - 104
     - 52.7 um
   * - second pool column port 0 and east edge
     - 36
     - 36
     - 11.9 um to the core's edge

Release 1.2 sized its channels at 35% of their tracks, because narrower channels had ended global route with more
edges over capacity than the stage then accepted, and none of them was routed in detail. The channel load report
(``make channel-load``) of release 1.2 read 54 to 60% at the ring channels' mouths, half of those nets driven by
repair buffers, and 17% at mid-height. Once the slew limit no longer drove repair (Timing budgets), the same
arrangement was routed in detail at 45, 50, 60, 65, 70 and 80% and at the specified outline (runs/21). Every one
completed with no rule or antenna violation, although global route had left 530 to 2,821 edges over capacity, so
the global router's capacities under-read the channels. Every column also starts where both its edges stay at
least 1.16 um from a reserved met4 track.

A channel that holds no cell was tried too. It routed at 80%, but with the read data registers at the channel's
mouth up to 690 um from their pins, over 400 read data pins drove about 0.1 pF against the 27.6 fF that the macro's
view allows. The read data registers must stand within about 150 um of wire of their pins.

Outline
~~~~~~~

Utilization is standard-cell area over the core area left after the macros and their 10 um halos, as the
specification counts it. The core is 1.6 times as wide as it is tall.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - release 1.1, band above
     - release 1.2, band between
     - release 1.4, at 55%
   * - Cell area after synthesis
     - 1.072 mm2
     - 1.072 mm2
     - 1.051 mm2
   * - Macros with 10 um halos
     - 4.297 mm2
     - 4.297 mm2
     - 4.297 mm2
   * - Core
     - 3495.5 x 2186.9 um
     - 3377.3 x 2113.4 um
     - 3151.9 x 1972.0 um
   * - Die
     - 3512.1 x 2197.8 um, 7.72 mm2
     - 3393.9 x 2124.3 um, 7.21 mm2
     - 3168.5 x 1982.9 um, 6.28 mm2
   * - Band
     - 760 um tall, above both tiers
     - 747 um tall
     - 606 um tall
   * - Starting utilization
     - 32.0%
     - 37.8%
     - 54.8%

The two tiers take 2 x 683.1 = 1366.2 um of the core's height, flush with its edges, and the band the rest. At 55%
the free core is 1.051 / 0.55 = 1.911 mm2, and with the macros and their halos the core is 6.208 mm2; the
snapping of the core to sites and rows makes it 6.216 mm2, 54.8%. The global
placer then reports a minimum feasible density of 85%, counting two padding sites on every cell, and the detailed
router completes the layout.

Spare cells
~~~~~~~~~~~

The layout holds 1,104 spare gates and flops, 1.0% of the synthesized cells, and 92 tie cells for them, so that a
fix after release can be made in metal
alone. They stand in 92 clusters on a grid of 23 columns and 4 rows over the band, clear of the band's middle row
(the clock trunk), the channels and the channel mouths. Every cluster holds two inv_2, two nand2_2, two nor2_2, an
and2_2, an or2_2, a mux2_2, a buf_2, an sdfrtp_1, an sdfxtp_1 and a tie cell of its own, 11,396 um2 in all. The
gates are drive 2 because a spare may have to reach logic a cluster pitch away (about 170 um). The flops' inputs
are tied low, so the one with a reset is held in reset, and the gates' inputs are tied high. Gates and tie cells
carry dont_touch and the flops do not, because the tree builder stops on a held flop.

The spare flops are scan flops on no chain, with their scan enable and scan data tied low. A flop taken into use is
connected to a clock leaf net and its unit's reset copy, and can be spliced into the nearest chain in metal, so the
design stays full scan. The chains keep their 23,369 flops, and the scan chain check counts the spare flops apart.
The equivalence proofs keep the spares in both netlists, since they drive nothing and the spare flops pair by name.

Power grid
~~~~~~~~~~

Met1 rails follow the rows. Met4 straps 1.6 um wide run north to south between reserved tracks, VPWR and VGND
alternating every 27.6 um (six reserved-track pitches). Met5 straps 1.6 um wide cross the band every 27.2 um,
alternating likewise, from 10 um above the lower tier to 10 um below the upper tier. Over each rotated macro a
met5 strap lies on each of its met4 ring bars, which joins the macro's ring to the met4 straps. The feed points are
where the chip's straps meet the block, at the ends of every second met5 strap on the west and east edges and of
every second met4 strap that reaches the north and south edges (scripts/power_sources.py writes them into the
sign-off configuration from the final DEF). The drop is judged by sign-off at the workload's power and must lie
within the 3% that the specification gives each rail. The block's share of the chip's budget is its measured
drop, which the integration notes state.

Timing budgets
~~~~~~~~~~~~~~

The period is 8.928 ns at ss_100C_1v60 with 5% OCV and 0.27 ns setup uncertainty. A full adder or a mux4 takes
about 1.2 ns at that corner, so a stage holds about five such levels. Multipliers of 16 bits or more take two stages
and a final adder stage, and the reciprocal is a table and one Newton step over several stages.

Data nets keep the kit's own slew limit of 1.5 ns, and clock nets 0.5 ns, for which the trunks and banks are
sized. Up to release 1.2 the constraints held every net to 0.5 ns, a third of the kit's limit, so that the SRAM
address pins had a limit in place of their view's 0.04 ns. At the slow corner a small cell with a few loads already
passes 0.5 ns, and timing-driven placement buffered and upsized 260,000 um2, 17.8% of the cells, mostly on paths
that met. With the kit's limit it adds 42,000 um2 (runs/21), and the SRAM inputs keep the design's limit too.

``m_axis_tready`` is the one stream port with logic behind it. The sink's 3.6 ns, about 1.2 ns of buffering to the
load enables of the output register and skid stage, and the 0.27 ns uncertainty take 5.07 ns of 8.928 ns. That
leaves about 3.9 ns for register setup and skew, so we keep the output register and skid stage next to the pin.

SRAM read data appears after the falling edge, so its path has half a period, 4.464 ns, less 0.27 ns uncertainty.
The typical Liberty gives 0.38 to 0.53 ns from the falling edge to dout. The constraints derate the macros for the
slow and fast corners by the kit's ss/tt and ff/tt standard-cell delay ratios, which at roughly 2 gives about 1.1 ns.
With about 0.3 ns of wire and 0.2 ns of setup at the register beside the macro, about 2.5 ns remain. The same
factors scale the macro's setup and hold checks (``-cell_check``), so its 0.103 ns setup on address, mask, data
and selects is timed as 0.20 ns at the slow corner and its -0.056 ns hold as -0.033 ns at the fast one, and
``make sram-check-derate`` holds both to the scale of the macro's clock-to-output in every mode and role. The
timer applies no derate to the macro's 0.978 ns minimum pulse width, which at 1.95 times would be 1.91 ns against
the 4.464 ns clock phase. All SRAM path
figures rest on the typical-only model and are estimates.

Checks
------

The reference model writes the expected output and status of every testbench run (model/gen_cases.py, into
tests/cases/). We checked the model against itself: every frame's output is 2W x 2H, the copies in row A equal
the input, and the flagged solves of each record add up to the frame's count. The model prints the workload's
expected figure for the LANES in force, 2.0170 at LANES = 2. The RTL passes all twelve bench runs against these
files, and the workload measures 2.017 cycles per output pixel.
