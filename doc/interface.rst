Angklung-EDI interface
======================

The block takes a 10-bit YCbCr 4:4:4 frame on one AXI4-Stream and returns it doubled in both directions on
another. Configuration writes and status requests travel as tagged beats in the input stream, and status packets
come back between output rows. Everything runs on one clock, ``clk_core``, and one reset, ``rst_n``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Functional clock, 112 MHz (8.928 ns)
   * - ``rst_n``
     - in
     - 1
     - Reset, active low. Assertion is asynchronous, release is synchronized to ``clk_core`` (see Reset).
   * - ``scan_clk``
     - in
     - 1
     - Scan shift clock, 25 MHz, asynchronous to ``clk_core``
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` at the clock root and lets ``rst_n`` reach the registers directly. 0 in functional
       use.
   * - ``scan_en``
     - in
     - 1
     - Scan enable and test enable of every clock gate. 0 in functional use.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs. In functional use each follows the last register of its chain.
   * - ``s_axis_tdata``
     - in
     - 32
     - Input beat, tag in [31:30]
   * - ``s_axis_tuser``
     - in
     - 1
     - First pixel of a frame (pixel beats only)
   * - ``s_axis_tlast``
     - in
     - 1
     - Last pixel of a line (pixel beats only)
   * - ``s_axis_tvalid``
     - in
     - 1
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - Input beat accepted when both are high. Registered.
   * - ``m_axis_tdata``
     - out
     - 32
     - Output beat, tag in [31:30]. Registered.
   * - ``m_axis_tuser``
     - out
     - 1
     - First pixel of a frame's output. Registered.
   * - ``m_axis_tlast``
     - out
     - 1
     - Last pixel of an output row, or last word of a status packet. Registered.
   * - ``m_axis_tvalid``
     - out
     - 1
     - Output beat valid. Registered.
   * - ``m_axis_tready``
     - in
     - 1
     - Sink ready. It drives the load enable of the output register and its skid stage without a register first.

Both streams follow AXI4-Stream. A beat moves when tvalid and tready are high at a rising edge of ``clk_core``.
Once the block raises ``m_axis_tvalid``, it holds the beat until it is taken, and the source must do the same on the
input. Every input goes into a register with no logic before it, and every output comes from a register, except
``m_axis_tready`` as noted.

Reset
-----

``rst_n`` takes effect at once when it falls. Every control register goes to its reset value without waiting for a
clock edge, and ``s_axis_tready`` and ``m_axis_tvalid`` are 0 from then on.

The release is synchronized to ``clk_core``. Counting the rising edges of ``clk_core`` from the first one after
``rst_n`` rises, the block leaves reset as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Effect
   * - 1, 2
     - The synchronizer takes the release. Every control register still holds its reset value.
   * - 3
     - Every control register is released at this edge, all of them at once. None changes yet.
   * - 4
     - ``s_axis_tready`` rises. This is the first edge at which a control register can leave its reset value.
   * - 5
     - First edge at which an input beat can be accepted. A beat offered since the release is taken here.

``m_axis_tvalid`` stays 0 until the first output beat. If ``rst_n`` rises within the recovery time of a rising edge,
that edge may not count as edge 1, and the whole sequence then comes one cycle later.

With ``test_mode`` at 1 the synchronizer is bypassed, and ``rst_n`` resets and releases every control register
directly, with no clock edge. ``s_axis_tready`` then rises at the first rising edge of ``scan_clk`` after ``rst_n``
rises. ``test_mode`` is static in use. A change while ``rst_n`` is high can assert or release the reset in the
middle of a cycle, so the block must be reset after it.

Beats
-----

Bits [31:30] of tdata tag every beat in both directions. A pixel is tdata[29:0] = {Cr[29:20], Cb[19:10], Y[9:0]},
unsigned 10 bits each, where 1023 stands for full scale.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Tag
     - Input
     - Output
   * - 00
     - Pixel
     - Pixel
   * - 01
     - Configuration write
     - never sent
   * - 10
     - Status request
     - Status packet word
   * - 11
     - Reserved. Dropped, one TAG_ERRORS count.
     - never sent

A configuration write is one beat: tdata[23:16] is the register address and tdata[15:0] the value, and tdata[29:24]
is ignored. A status request is one beat whose data is ignored. On configuration, status and reserved beats the
block ignores tuser and tlast, and such a beat never counts as a pixel of a line, whatever state the receiver is in.

Configuration registers
-----------------------

Writes go to a shadow set. The shadow set is copied when a frame starts, and the whole frame is processed with that
copy, so a write takes effect from the next frame that starts after it. A write with an unknown address, or with a
value outside the legal range, changes nothing and counts one TAG_ERRORS. For the three registers with a range, the
whole 16-bit value is checked, and for POLY_C0 and CONTROL the bits above the field are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 58

   * - Addr
     - Name
     - Bits
     - Reset
     - Legal values and meaning
   * - 0x00
     - FRAME_WIDTH
     - 9:0
     - 960
     - 2 to 960, input pixels per line
   * - 0x01
     - FRAME_HEIGHT
     - 9:0
     - 540
     - 2 to 1023, input lines per frame
   * - 0x02
     - POLY_C0
     - 7:0
     - 0xFC
     - Any, two's complement. Polyphase taps are (c0, 32 - c0, 32 - c0, c0).
   * - 0x03
     - COND_SHIFT
     - 3:0
     - 11
     - 0 to 15. A pivot at or below trace >> COND_SHIFT flags the solve.
   * - 0x04
     - BLEND_SLOPE
     - 15:0
     - 311
     - Any, unsigned Q8.8. Slope of the confidence curve against the luma difference.
   * - 0x05
     - CONTROL
     - 0
     - 1
     - Bit 0 EDI_ENABLE. With 0, every solved position takes the polyphase result.
   * - 0x06
     - COUNTER_CLEAR
     - none
     - none
     - Any value. Clears FRAMES_STARTED, LINE_ERRORS, SYNC_ERRORS, TAG_ERRORS and COND_FLAGS.

Status packet
-------------

A status request is answered by a packet of seven beats, tag 10, tuser 0 and tlast on the seventh. Each word is
tdata[31:30] = 10, tdata[29:24] = 0, tdata[23:16] = index and tdata[15:0] = value.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Index
     - Name
     - Value
   * - 0
     - FRAME_WIDTH
     - Shadow register
   * - 1
     - FRAME_HEIGHT
     - Shadow register
   * - 2
     - FRAMES_STARTED
     - Pixel beats with tuser accepted as a frame start. 16 bits, wraps.
   * - 3
     - LINE_ERRORS
     - Lines padded or truncated. 16 bits, saturates.
   * - 4
     - SYNC_ERRORS
     - Pixel beats discarded outside a frame. 16 bits, saturates.
   * - 5
     - TAG_ERRORS
     - Reserved-tag beats plus rejected configuration writes. 16 bits, saturates.
   * - 6
     - COND_FLAGS
     - Flagged solves counted as their records leave the blend stage. 16 bits, saturates.

The receiver takes a status request when it has handled every beat ahead of it in the input stream, which is at
most its 16 held entries after the handshake. Words 0 to 5 are read at that moment, so they follow the order of the
input stream exactly. Word 6 is read when the packet starts and depends on how far the pipeline has got. The counters of words 2
to 5 change only at input beats, at the beat that shows the event (the pixel with the early tlast, pixel W-1
without tlast, the early tuser, the discarded pixel, the reserved beat or the rejected write).

Output stream
-------------

A frame of W x H input pixels gives 2H rows of 2W pixel beats, in the order A_0, B_0, A_1, B_1 and so on. Row A_y
holds the input pixel P(x, y) at column 2x and the solved pixel H(x, y) at column 2x + 1. Row B_y holds V(x, y) at
2x and D(x, y) at 2x + 1. The first beat of A_0 carries tuser, and the last beat of every row carries tlast. Frames
leave in the order they arrived, each complete, even when the input stops after the last pixel of a frame.

A status packet goes out at the first row boundary after the receiver takes the request, or at once when no row is
in progress then, so it never splits a row. Rows that the beats ahead of the request complete may therefore leave
between the request and its packet. With no row in progress and nothing held ahead, the packet's first beat is
presented 6 cycles after the handshake, at LANES = 2 and 4. A row is in progress from the presentation of its first
beat until its last beat is taken.

Row A_y is presented as its columns are made, while input line y + 2 is still arriving, so it ends only once that
line has arrived in full. A packet requested while a row is in progress therefore leaves only after the source has
sent the input that completes that row (line y + 2 for row A_y). When the input pauses inside a frame, the block
sends every output beat that the received pixels decide, the same set as under reset in mid-traffic, and no more
until the input resumes.

The output side throttles the input through a pool of 64 pages of 32 words. Two pages are reserved for every 16
output columns of a row pair when their slot is issued, so a stalled sink eventually stops the input, and
nothing after the issue point ever waits.

Receiver
--------

The receiver has three states.

- WAIT_SOF, after reset and after the last line of a frame. A pixel without tuser is discarded and counts one
  SYNC_ERRORS. A pixel with tuser starts a frame: the shadow registers are copied into the frame configuration FIFO,
  FRAMES_STARTED counts one, and the pixel becomes column 0 of line 0.
- IN_FRAME. Pixels fill the line up to FRAME_WIDTH of the frame's own copy (W below). When the line holds W pixels
  it is complete, and after line H of the frame's copy the frame ends and the receiver returns to WAIT_SOF.
- DROP_TO_TLAST. Pixels are dropped up to and including the next pixel with tlast. The receiver then returns to
  IN_FRAME, or to WAIT_SOF if the line before the drop was the last one. A pixel with tuser ends the drop and
  starts a frame.

The frame configuration FIFO has four entries. An entry is freed when the last record of its frame leaves the blend
stage. While all four are in use, a pixel with tuser waits with ``s_axis_tready`` low.

The receiver may hold at most 16 pixels, padding pixels and frame-end tokens that the line buffer has not yet
taken. The status ranges given to the testbench rely on this bound and on the rule that a frame's flagged solves
are counted before its configuration entry is freed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Outcome
   * - Configuration write inside a frame
     - The shadow register changes at once, and status words 0 and 1 show it. The running frame keeps its copy to its
       last output row. The next frame to start uses the new value.
   * - Several writes between two frames
     - Applied in stream order, the last write to an address wins. All of them reach the next frame.
   * - tlast early (pixel c < W - 1)
     - The line is padded to W pixels by repeating pixel c, one LINE_ERRORS. Beats after it wait in the receiver's
       input queue of four beats while the padding is written, and ``s_axis_tready`` is low once that queue is
       full.
   * - tlast late (pixels past W - 1)
     - Pixel W - 1 completes the line and counts one LINE_ERRORS. Later pixels are dropped up to and including the
       pixel with tlast.
   * - tlast missing
     - As for a late tlast. The following line is dropped up to its own tlast, so the frame takes its remaining
       lines from the beats after that.
   * - tuser inside a frame
     - If the current line holds pixels, it is padded to W and counts one LINE_ERRORS. The frame ends with the lines
       it has (at least one), and its output is 2W x 2H' for those H' lines. The pixel then starts a new frame. In
       DROP_TO_TLAST the current line is empty, so nothing is padded or counted.
   * - Pixels outside a frame
     - Discarded, one SYNC_ERRORS each, no output, until a pixel with tuser. Pixels after the last line of a frame
       are outside it, unless the receiver is still dropping to tlast.
   * - Status request while the output is stalled
     - The request waits for the row in progress to end. Requests taken while one is waiting merge into one
       packet, which carries words 0 to 5 of the latest of them. A request taken after a packet has started waits
       for the next packet. A request is taken when the receiver has handled the beats ahead of it (see Status
       packet), not at its handshake.
   * - COUNTER_CLEAR against an increment
     - Clear wins when both fall in one cycle. Words 2 to 5 follow stream order, so events of beats before the
       clear are cleared and those after it count. COND_FLAGS counts only records that leave the blend stage after
       the clear, so flags of a frame in flight may be partly counted.
   * - Frame start while four frames are in flight
     - The pixel with tuser waits with ``s_axis_tready`` low until the oldest frame leaves the blend stage.
   * - Reset in mid-traffic
     - Everything resets, since there is one domain: shadow registers, counters, receiver state, frames in flight,
       output pool and any waiting status request. Output stops at once, possibly inside a row or packet, and the
       sink may have seen any prefix of the rows that the received pixels decide. While ``rst_n`` is low and until
       edge 4 of the release (see Reset), ``s_axis_tready`` and ``m_axis_tvalid`` are 0, so no port takes or
       gives a transfer.
   * - Beat offered in the first cycle after reset
     - It stays on the port until ``s_axis_tready`` rises, is accepted once, and is handled as the first beat after
       reset (a pixel needs tuser, a configuration write applies to the next frame, a status request reports reset
       values).
   * - Reserved tag, unknown address or illegal value
     - Dropped, one TAG_ERRORS, no other effect.

Status ranges for verification
------------------------------

Word 6 is checked as a range. Frames are counted from the last reset. For a packet that answers requests up to
request r, with S frames started before r:

- The lower bound sums the flags of frames 0 to S - 5, which are certainly through the blend stage because frame S
  - 1 could only start after their configuration entries were freed. Frames that started before the last
  COUNTER_CLEAR preceding r are left out. The bound is 0 when a COUNTER_CLEAR follows r, since it may be taken before
  the packet starts.
- The upper bound sums the flags of every frame started before r, less those certainly through the blend stage
  at the last clear, plus the flags of later frames up to 32 page reservations. Records of later frames keep their
  pages until after the packet, so no more of them can have been counted.

The reference model computes both bounds from the stream. Requests in the test cases are spaced so that their
packets are certainly separate, except where a case stalls the sink on purpose to merge them.
