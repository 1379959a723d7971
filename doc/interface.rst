Hamadan-VDEC interface specification
====================================

Hamadan-VDEC reconstructs MPEG-2 frame pictures at half resolution in each
direction. The parser cluster on the north edge sends decoded coefficient
tokens and macroblock headers. The memory fabric on the south edge answers
fetch requests with reference pixels and takes the reconstructed macroblocks.
Control and status are reached over a daisy-chained register ring on the west
edge. This document gives everything that is seen at the ports and in the
registers. The derivation of sizes, the floorplan and the clocking are in the
plan.

Throughout, a reduced picture is the decoded picture at half width and half
height. A reduced macroblock is 8x8 luma pixels and one 4x4 block each of Cb
and Cr. A word is 64 bits, eight pixels, with pixel 0 in bits 7:0. Signed
fields are two's complement.

Coverage of MPEG-2
------------------

The block covers frame pictures of 4:2:0 main profile streams: intra, forward,
backward and bidirectional macroblocks, frame and field motion, and frame and
field DCT. The parser cluster converts the following before they reach the
block:

* Variable-length decoding, run-level expansion and DC prediction. The intra
  DC token carries the absolute quantized DC value.
* Skipped macroblocks, which are sent as non-intra macroblocks with no coded
  block and the vector that MPEG-2 prescribes.
* A P macroblock without motion compensation, which is sent as a forward
  prediction with a zero vector.

Field pictures, 16x8 motion and dual prime are not covered. A stream that
uses them must be decoded elsewhere.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``coef_valid``, ``coef_ready``, ``coef_data``
     - in, out, in
     - 1, 1, 64
     - core
     - coefficient stream from the parser cluster
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data``
     - in, out, in
     - 1, 1, 64
     - core
     - macroblock header stream from the parser cluster
   * - ``fill_valid``, ``fill_ready``, ``fill_data``
     - in, out, in
     - 1, 1, 256
     - core
     - reference fill beats from the memory fabric
   * - ``fetch_valid``, ``fetch_ready``, ``fetch_data``
     - out, in, out
     - 1, 1, 48
     - core
     - fetch requests to the memory fabric
   * - ``recon_valid``, ``recon_ready``, ``recon_first``, ``recon_data``
     - out, in, out, out
     - 1, 1, 1, 64
     - core
     - reconstructed macroblocks to the memory fabric
   * - ``clk_out_north``
     - out
     - 1
     - core
     - core clock forwarded to the parser cluster
   * - ``clk_out_south``
     - out
     - 1
     - core
     - core clock forwarded to the memory fabric
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - ring
     - ring clock (100 MHz) and ring reset, active low
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring
     - register ring input
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring
     - register ring output
   * - ``pll_ref_clk``
     - in
     - 1
     - reference
     - 25 MHz PLL reference
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low, asynchronous
   * - ``scan_clk``, ``scan_en``, ``scan_mode``
     - in
     - 1, 1, 1
     - scan
     - scan shift clock, shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan
     - scan chain inputs and outputs

Every valid/ready interface transfers a beat in a cycle in which both valid and
ready are high. A sender must hold valid and data stable until the transfer.
Every input is registered at the boundary. Every output comes straight from a
register, but the five handshake outputs pass one gate after theirs, which
holds them low while the PLL is in reset outside ``scan_mode`` (Resets and
modes). ``hdr_ready``, ``coef_ready`` and ``fill_ready`` may be low in any
cycle, and the sender must not make valid wait on ready.

The core clock is made by the block's own PLL. ``clk_out_north`` and
``clk_out_south`` carry it to the parser cluster and the memory fabric, which
must clock their side of these interfaces from them. In scan shift the two
outputs carry ``scan_clk``.

Coefficient stream
------------------

Each macroblock starts with a start beat, followed by token beats for the coded
blocks. Bit 63 marks the start beat.

.. list-table:: Start beat
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1 (start)
   * - 7:0
     - sequence number of the macroblock
   * - 13:8
     - coded block pattern. Bit 8+b is set when block b is coded (0 to 3:
       Y0 to Y3, 4: Cb, 5: Cr)
   * - 62:14
     - zero, ignored

A token beat has bit 63 low and holds two token slots, slot 0 in bits 22:0 and
slot 1 in bits 54:32. Bits 31:23 and 62:55 are zero and ignored.

.. list-table:: Token slot
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - quantized level QF, signed, -2047 to 2047
   * - 17:12
     - scan index, 0 to 63
   * - 20:18
     - block, 0 to 5
   * - 21
     - last token of its block
   * - 22
     - slot holds a token

Slot 0 of a token beat always holds a token. Slot 1 may be empty, and may hold
the first token of the next coded block. Blocks come in ascending order, and
only coded blocks carry tokens. Each coded block has at least one token and
exactly one last token. Within a block, scan indices ascend. An intra
macroblock has all six blocks coded. A macroblock with no coded block is a
start beat alone.

Tokens whose position after inverse scan lies outside the lowest 4x4
frequencies are accepted and dropped. The intake takes up to two tokens a
cycle.

Header stream
-------------

Each macroblock has a first beat, marked by bit 63, then one vector beat for
each prediction direction, forward first.

.. list-table:: First header beat
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1 (start)
   * - 7:0
     - sequence number, equal to that of the macroblock's coefficient start beat
   * - 14:8
     - macroblock column in the full-resolution picture (mb_x)
   * - 21:15
     - macroblock row in the full-resolution picture (mb_y)
   * - 22
     - intra
   * - 23
     - field DCT
   * - 28:24
     - quantiser_scale_code, 1 to 31
   * - 29
     - configuration set, 0 or 1
   * - 30
     - forward prediction
   * - 31
     - backward prediction
   * - 32
     - field motion (0: frame motion)
   * - 33
     - first macroblock of a picture
   * - 62:34
     - zero, ignored

.. list-table:: Vector beat
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - horizontal vector, signed, in full-resolution half pels
   * - 27:14
     - vertical vector, signed, in full-resolution half pels (field lines for
       field motion)
   * - 28
     - field select of the first vector (field motion)
   * - 42:29
     - second horizontal vector (field motion only)
   * - 56:43
     - second vertical vector (field motion only)
   * - 57
     - field select of the second vector
   * - 63:58
     - zero

For field motion the first vector predicts the top-field rows of the
macroblock (frame rows 0, 2, 4, 6) and the second the bottom-field rows. An
intra macroblock has no vector beat. A non-intra macroblock has at least one
direction.

Pairing of the two streams
~~~~~~~~~~~~~~~~~~~~~~~~~~

A macroblock begins when its first header beat and its coefficient start beat
are both at the head of their streams. If their sequence numbers are equal,
both are taken. Otherwise the stream that is behind, by the modulo-256
difference (1 to 127 behind), loses its whole macroblock, a difference of 128
counts the header as behind, and the sticky bit ``SEQUENCE_MISMATCH`` is set.
Pairing is repeated until the numbers match. A header that loses its
macroblock takes its mark of the first macroblock of a picture with it, so the
windows are not emptied and the picture parity does not change until the next
first macroblock that is taken. After a core reset both streams
discard beats up to their next start beat and then pair by this rule, so a
reset in the middle of a macroblock never pairs a header with another
macroblock's coefficients.

Reconstructed output
--------------------

Each macroblock leaves as 13 beats in this order:

.. list-table::
   :header-rows: 1

   * - beat
     - ``recon_first``
     - ``recon_data``
   * - 0 (address)
     - 1
     - the macroblock's first header beat, unchanged
   * - 1 to 8
     - 0
     - luma rows 0 to 7, pixel c in bits 8c+7:8c
   * - 9, 10
     - 0
     - Cb rows 0 and 1, then rows 2 and 3. The even row is in bits 31:0 and the
       odd row in bits 63:32, pixel c of a row in bits 8c+7:8c of its half
   * - 11, 12
     - 0
     - Cr rows 0 and 1, then rows 2 and 3, packed as Cb

Macroblocks leave in the order their headers were taken. Rows are in frame
order whatever the DCT or motion type. A macroblock whose 13 beats are cut
short by a reset is never completed. The memory fabric drops it on the next
``recon_first``.

Reconstruction
--------------

The residual and prediction are computed as below. The reference model gives
the same integers.

Inverse scan and quantization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan index is mapped to raster position (u, v), u horizontal, by the
zigzag scan or, when the picture's ``alternate_scan`` is set, by the alternate
scan of MPEG-2. Only positions with u < 4 and v < 4 are kept. For a kept
coefficient QF with weight W = W[v][u] of the intra or non-intra table of the
macroblock's configuration set:

* intra DC (u = v = 0 in an intra block): F = QF x (8 >> intra_dc_precision).
* otherwise: F = ((2 x QF + k) x W x qs) / 32, with k = 0 in intra blocks and
  the sign of QF (-1, 0 or 1) otherwise, and division truncating toward zero.
* F is saturated to -2048 to 2047.

qs is 2 x quantiser_scale_code when ``q_scale_type`` is 0, and otherwise the
non-linear MPEG-2 table (1 to 7 map to themselves, then 8, 10, 12, 14, 16, 18,
20, 22, 24, 28, 32, 36, 40, 44, 48, 52, 56, 64, 72, 80, 88, 96, 104, 112).
Mismatch control of MPEG-2 acts on position (7, 7) only, so it has no effect
here.

Reduced inverse DCT
~~~~~~~~~~~~~~~~~~~

The 4x4 block F[v][u] is transformed by rows, then by columns, with the same
one-dimensional transform of inputs X0 to X3:

::

    e0 = 91 (X0 + X2)      e1 = 91 (X0 - X2)
    o0 = 118 X1 + 49 X3    o1 = 49 X1 - 118 X3
    Y0 = e0 + o0   Y1 = e1 + o1   Y2 = e1 - o1   Y3 = e0 - o0

The row pass gives R = (Y + 64) >> 7 for each row of F (X = F[v][0..3]). The
column pass takes each column of R and gives r = (Y + 256) >> 9, saturated
to -256 to 255. ``>>`` is an arithmetic shift. The constants are
256 x (1/(2 sqrt 2)), and 128 x cos(k pi/8) for k = 1 to 3, which is the
4-point inverse transform of the low frequencies scaled for the 8-to-4
reduction. A DC of F then gives F/8 in every pixel.

In a field DCT macroblock, Y0 and Y1 hold the top field and Y2 and Y3 the
bottom field: reduced row k of Y0 and Y1 is frame row 2k, and of Y2 and Y3
frame row 2k+1. In a frame DCT macroblock, Y0 and Y1 are rows 0 to 3 and Y2
and Y3 rows 4 to 7. Y0 and Y2 are the left half. Uncoded blocks are zero.

Vectors and prediction
~~~~~~~~~~~~~~~~~~~~~~

A full-resolution half-pel vector is a reduced quarter-pel vector, so the
luma vector (mvx, mvy) is used as it is. The chroma vector is each component
divided by 2, truncated toward zero. The integer part is ``v >> 2`` and the
phase ``v & 3``.

For frame motion the luma block's top-left source position is
(8 mb_x' + (mvx >> 2), 8 mb_y' + (mvy >> 2)) in the reduced reference, where
mb_x' and mb_y' are the reduced macroblock coordinates, equal to mb_x and mb_y.
Chroma uses 4 mb_x' and 4 mb_y' with the chroma vector. For field motion, the
vector of field half f (0 top, 1 bottom) with field select s predicts output
rows 2k+f from field lines of parity s: output row k of the half, in field
line units, sits at 4 mb_y' + (mvy >> 2) + k (luma) or 2 mb_y' + (mvcy >> 2) +
k (chroma), and field line n is frame line 2n + s of the reference.

Each output pixel is filtered from a 4x4 support with taps at -1, 0, +1 and +2
around the integer position:

::

    H(row) = sum over t of ch[t] x p(row, x - 1 + t)
    V      = sum over t of cv[t] x H(y - 1 + t)
    pred   = clip((V + 2048) >> 12, 0, 255)

ch are the coefficients of the horizontal phase and cv those of the vertical
phase, taken from the luma or chroma filter table of the macroblock's
configuration set. In field motion the vertical taps step over field lines. A
bidirectional prediction is (forward + backward + 1) >> 1. Reference pixels
outside the reference picture are supplied by the memory fabric by edge
replication.

Reconstruction
~~~~~~~~~~~~~~

Each output pixel is clip(pred + r, 0, 255), with pred = 0 for an intra
macroblock.

Reference windows and fetch requests
------------------------------------

The block keeps a window of each reference picture: reference 0 is the forward
reference and reference 1 the backward one. A window covers four strips. A
strip is 32 reduced luma pixels wide and 64 lines high, with the matching
16-pixel-wide, 32-line-high strip of Cb and of Cr. The strip with index s
starts at luma x = 32 s. For a macroblock in strip group q = mb_x >> 2 and row
mb_y, the window holds strips q-1 to q+2, starting at luma line
8 mb_y - A, where A is the configuration set's ``window_above`` (a multiple
of 4, default 28), and at chroma line 4 mb_y - A/2.

A prediction block is one plane of one half of one direction (a luma, Cb or
Cr block, the whole block for frame motion, one field half for field motion).
Each is tested on its own: it is inside the window when every source pixel of
its 4x4 filter support lies in these strips and lines. Otherwise it is a far
block.

A window is moved only when a macroblock that uses that reference needs it,
even when all of that macroblock's blocks in the reference are far. Both
windows are emptied at the first macroblock of a picture. A
move to the next strip group replaces one strip. Any other move, a new row, the
first macroblock of a picture or a change of ``window_above`` replaces all four.
A strip's fetch request is issued only after every macroblock taken before the
one that needs the move has finished its reads, so every fill beat is written
as it arrives. A full reload requests strips q-1 to q+2 in that order, the
forward window before the backward one. A read of a strip waits until the strip's luma (for luma rows)
or the whole strip (for chroma rows) has landed.

A far block is fetched a row at a time, one request a source row, in the order
in which the interpolation lanes take the rows. A macroblock's far-row requests
are issued only after every strip request that the macroblock and earlier
macroblocks need. Far rows stream into the lanes and are never written into the
window.

Fetch request
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - x, signed. Strip: first luma pixel (32 s). Far row: first pixel of the
       row's filter support, rounded down to a multiple of 8
   * - 31:16
     - y, signed. Strip: first luma line of the window. Far row: line of the
       plane
   * - 33:32
     - plane of a far row: 0 luma, 1 Cb, 2 Cr. Zero for a strip
   * - 34
     - reference, 0 forward, 1 backward
   * - 35
     - kind, 0 strip, 1 far row
   * - 46:36
     - request serial number, modulo 2048
   * - 47
     - picture parity, which changes with every first macroblock of a picture

Coordinates are in the reduced reference picture and may lie outside it. The
serial number starts at 0 after a cold reset and counts every request. The
picture parity is 0 after any core reset.

Fill beats
~~~~~~~~~~

Requests are answered in the order they were made. A strip request is answered
with 96 beats: 64 luma beats, one for each line from the window's first line,
each holding the 4 words of that line starting at x; then 16 Cb beats and 16
Cr beats, one for each pair of lines from chroma line y/2, each holding the 2
words of the strip on both lines. A far-row request is answered with one beat
holding 4 words of the requested line, starting at x.

.. list-table:: Beat layout
   :header-rows: 1

   * - bits
     - luma or far-row beat
     - chroma beat
   * - 63:0
     - word 0
     - even line, word 0
   * - 127:64
     - word 1
     - even line, word 1
   * - 191:128
     - word 2
     - odd line, word 0
   * - 255:192
     - word 3
     - odd line, word 1

While a beat is owed, ``fill_ready`` is low only while a far-row beat waits
for the lanes, or while the block is in reset.

Throughput and latency
----------------------

With ``LANES`` = 4 the lanes take one source row a cycle. A single-reference
macroblock needs 25 rows with frame motion and 34 with field motion, and a
bidirectional one twice that, so a macroblock is taken every 40 cycles (80
bidirectional) when windows and fills keep up. The fill port moves one beat a
cycle and each window move of one strip group costs 96 beats, 24 a macroblock
on average. A P picture is therefore bound at 24 cycles a macroblock by fills,
a single-reference macroblock in a B picture at 48 when both windows move, and
a new row costs 384 beats for each window that it uses.

The latency from the acceptance of a macroblock's last header beat to the
first luma row at ``recon_data`` (with ``recon_ready`` high) is at most 24
cycles, and 32 for a bidirectional macroblock, when its blocks are inside
windows that have landed, when no earlier macroblock is in the block, and when
its coefficients are offered no later than its header, back to back, with the
tokens of Y0 and Y1 in at most four beats. Each further token beat ahead of
the end of Y1 adds a cycle. The far-row requests of a macroblock are issued in
lane order at one lane row a cycle, a row inside the window taking its cycle
too, with no other request between them, so a bidirectional macroblock with
one reference far spaces its requests two cycles apart. The block keeps at most
16 requests open, each from the cycle in which it is offered through the first
cycle with ``fill_ready`` high after the cycle in which its last beat is taken.
A request is offered only in a cycle that follows one with fewer than 16 open,
and a request held by this limit is offered in the cycle after the first such
cycle. A far block adds the fabric's latency once and a cycle for each lane
row. A strip that has not landed adds the time until it lands.

Register ring
-------------

The ring carries frames of exactly 7 bytes, one byte a ``ring_clk`` cycle
while ``ring_in_frame`` is high. A frame is received whole, served when it is
addressed to this node, and sent on ``ring_out_data`` and ``ring_out_frame``
with the same framing. The node sends a frame no earlier than one cycle after
its last byte arrived and no later than 24 cycles after. Frames that are not
addressed to the node pass unchanged, in order. The last bytes of two frames
must be at least 32 cycles apart (25 idle cycles between them). A frame may
start on the third ``ring_clk`` edge after ``ring_rst_n`` rises or later. An
earlier one is dropped and may set ``FRAME_ERROR``.

.. list-table:: Frame
   :header-rows: 1

   * - byte
     - field
   * - 0
     - node address (``RING_NODE``, 8'h21)
   * - 1
     - command. Bit 7 write, bit 6 done, bit 5 error, bits 4:0 zero
   * - 2
     - register address
   * - 3 to 6
     - data, bits 7:0 first

The node serves a frame whose address byte equals ``RING_NODE`` and whose done
bit is low. It sets done, sets error when the access was refused, and on a read
puts the register's value in the data bytes. A write returns its data
unchanged. A frame shorter or longer than 7 bytes is dropped and sets the
sticky bit ``FRAME_ERROR``.

A read of an unmapped address returns zero with error set. A write to one is
dropped with error set.

Ring-domain registers
~~~~~~~~~~~~~~~~~~~~~

These live in the ring domain and work while the core clock is stopped.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - access and function
   * - 0x00
     - ``PLL_CONTROL``
     - 0
     - 1
     - PLL reset. While 1 the PLL is in reset and the core is held in reset
   * - 0x01
     - ``PLL_CONFIG``
     - 15:0
     - 0x002D
     - PLL configuration: bits 7:0 feedback multiplier, 11:8 reference
       divider less one, 15:12 loop setting. A write while ``PLL_CONTROL``
       reads 0 is refused, sets ``CONFIG_REFUSED`` and returns error
   * - 0x02
     - ``STATUS``
     - 5:0
     - 0
     - bit 0 ``LOCK`` (live), 1 ``LOCK_LOST``, 2 ``CONFIG_REFUSED``, 3
       ``CORE_IN_RESET_ACCESS``, 4 ``CORE_IN_RESET`` (live), 5
       ``FRAME_ERROR``. Bits 1, 2, 3 and 5 are sticky and cleared by writing
       1
   * - 0x03
     - ``NODE_INFO``
     - 15:0
     - 
     - read only: bits 7:0 ``RING_NODE``, bits 15:8 ``LANES``

The PLL's configuration pins follow ``PLL_CONFIG`` only while the PLL reset pin
has been asserted for at least one ring cycle, so they never move while the PLL
runs. A lock loss while the PLL is out of reset sets ``LOCK_LOST``, however
short, and holds the core in reset until lock returns.

Speed grades
~~~~~~~~~~~~

The core clock is the 25 MHz reference times the feedback multiplier divided
by the reference divider. The block comes in two speed grades, which differ
only in the configuration that the chip writes.

.. list-table::
   :header-rows: 1

   * - grade
     - ``PLL_CONFIG``
     - multiplier
     - divider
     - core clock
     - period
   * - standard
     - 0x002D
     - 45
     - 1
     - 1.125 GHz
     - 0.8889 ns
   * - fast
     - 0x0032
     - 50
     - 1
     - 1.25 GHz
     - 0.800 ns

Every part starts at the standard grade, because 0x002D is the reset value.
A part of the fast grade is run by writing 0x0032 to ``PLL_CONFIG`` while
``PLL_CONTROL`` is 1 and then writing 0 to ``PLL_CONTROL``, the sequence that
any configuration takes. The core leaves reset at 1.25 GHz once the PLL locks.
A part of the fast grade also runs at the standard grade. The function, every
cycle count and ``FAR_FETCH_CYCLES`` are the same at both grades. Only the
number of core cycles that a ring access spans changes.

.. list-table:: The configuration over resets and modes
   :header-rows: 1

   * - event
     - ``PLL_CONFIG``
     - the PLL afterwards
   * - ``rst_n`` low (warm reset)
     - kept
     - keeps running at the configured grade
   * - PLL lock lost
     - kept
     - locks again at the configured grade
   * - ``PLL_CONTROL`` set to 1
     - kept, and may be written
     - starts with the value that ``PLL_CONFIG`` holds when ``PLL_CONTROL``
       is cleared
   * - ``ring_rst_n`` low (cold reset)
     - returns to 0x002D, and ``PLL_CONTROL`` to 1
     - starts at the standard grade unless 0x0032 is written again before
       ``PLL_CONTROL`` is cleared
   * - ``scan_mode`` high
     - loaded with chain data by scan shift. The PLL is in reset and its
       configuration pins hold 0x002D whatever the register holds
     - ``scan_mode`` falls only while ``ring_rst_n`` is low, so the register
       is back at 0x002D and the fast grade is written again, as after a cold
       reset

Core-domain registers
~~~~~~~~~~~~~~~~~~~~~

These hold the datapath configuration in two sets. Each macroblock uses the set
named in its header, so software writes the set that the next pictures will
use while the current pictures run on the other. A set must not be written
while ``SET_IN_FLIGHT`` counts a macroblock on it. Such a write takes effect at
once and the affected macroblocks are then undefined, and it sets
``SET_WRITE_CONFLICT``.

Set s has base B = 0x10 + 0x20 s.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - function
   * - B + 0 to B + 3
     - ``LUMA_FILTER_P0`` to ``P3``
     - luma filter of phase p, tap t (-1, 0, +1, +2 for t = 0 to 3) in bits
       8t+7:8t, signed
   * - B + 4 to B + 7
     - ``CHROMA_FILTER_P0`` to ``P3``
     - chroma filter, as luma
   * - B + 8 to B + 11
     - ``INTRA_WEIGHT_V0`` to ``V3``
     - intra weights W[v][u] for row v, u in bits 8u+7:8u, unsigned
   * - B + 12 to B + 15
     - ``NONINTRA_WEIGHT_V0`` to ``V3``
     - non-intra weights, as intra
   * - B + 16
     - ``PICTURE_CONTROL``
     - bit 0 ``q_scale_type``, bits 2:1 ``intra_dc_precision``, bit 3
       ``alternate_scan``, bits 13:8 ``window_above`` (0 to 60 in steps
       of 4, bits 9:8 stored and read back but not used, so the chroma window
       starts on an even line)
   * - 0x50
     - ``CORE_STATUS``
     - bit 0 ``SEQUENCE_MISMATCH`` (sticky, write 1 to clear), bit 1
       ``SET_WRITE_CONFLICT`` (sticky, write 1 to clear), bits 15:8
       ``SET_IN_FLIGHT`` of set 0, bits 23:16 of set 1 (read only)
   * - 0x51
     - ``MB_COUNT``
     - macroblocks sent, modulo 2^32, read only
   * - 0x52
     - ``FAR_FETCH_CYCLES``
     - core clock cycles with a far-row request outstanding, modulo 2^32,
       read only

Both sets reset to the same values: filter phases 0 to 3 are (0, 64, 0, 0),
(-4, 54, 16, -2), (-4, 36, 36, -4) and (-2, 16, 54, -4) for luma and chroma,
the intra weights are the low 4x4 of the MPEG-2 default intra matrix (8 16 19
22, 16 16 22 24, 19 22 26 27, 22 22 26 27), the non-intra weights are 16, and
``PICTURE_CONTROL`` is 0x1C00. Writes to a read-only bit are ignored, and
writes to ``NODE_INFO`` and ``MB_COUNT`` are ignored without error. Bits that
a register of either table does not define read as zero. A read of
``MB_COUNT`` that the core takes in cycle t counts the macroblocks whose last
beat transferred in cycle t - 2 or earlier. A
macroblock paired in cycle t counts in ``SET_IN_FLIGHT`` from cycle t + 2
until its last output beat leaves, because the accept is registered before it
is counted.

``SET_WRITE_CONFLICT`` is set by a write that the core takes in cycle t to an
address of set s (B + 0 to B + 16) while ``SET_IN_FLIGHT`` of set s, as a read
taken in cycle t would return it, is nonzero. It is seen by a read that the
core takes in any later cycle, and the write itself still takes effect at
once. The flag does not cover a macroblock paired in cycle t or t - 1: the
intake takes its weights on the edge that ends its pairing cycle and the lanes
read the filters while it runs, so a write in its pairing cycle or the next
one can change it and leaves the flag clear. A write to ``CORE_STATUS`` with
bit 1 high clears the flag, and bits 0 and 1 clear independently.

The configuration sets keep their values over a warm reset and return to these
values on a cold reset. ``CORE_STATUS``, ``MB_COUNT`` and ``FAR_FETCH_CYCLES``
clear on any core reset.

``FAR_FETCH_CYCLES`` measures what the far blocks of the chosen
``window_above`` cost. A far-row request is outstanding from the cycle in
which it transfers on the fetch port up to, but not including, the cycle in
which its fill beat transfers on the fill port. A core clock cycle is counted
when at least one far-row request that transferred after the core last left
reset is outstanding in it, so a far row counts the cycles between its
request and its beat even while strip beats are ahead of it. Strip requests are never counted. A counted cycle
reaches the register four cycles after it, so a read that the core takes in
cycle t returns the cycles counted up to cycle t - 4, and the increments for
cycles t - 3 to t are seen only by a later read. A read taken four or more
cycles after the last outstanding far-row request's beat returns the exact
count.

Any core reset (``rst_n`` low, a loss of lock, ``PLL_CONTROL`` set, a cold
reset) clears the register and forgets every far-row request in flight. A
request that transferred before the reset is never counted, even when its
beat arrives after it. The owed beats that a warm reset leaves are drained
before any new request, so they delay no counted request. Every read that the
core takes after a reset and before the first far-row request after it
returns zero. The core takes no access in the first cycle after a reset, so a
request that is waiting then is completed by the node as an access during
reset. Writes to ``FAR_FETCH_CYCLES`` are ignored without error. Address 0x53
is unmapped.

Access to a core register takes a request and acknowledge handshake across the
clock domains, with address and data held stable. While the core is in reset,
or if it enters reset during the access, the node completes the access at
once: a write is dropped, a read returns zero, error is set in the response and
``CORE_IN_RESET_ACCESS`` is set. The node also completes an access in that way
when the core has not acknowledged it within 12 ring clock cycles, which
happens only with a core clock far below its rate (below about 30 MHz at a
100 MHz ring clock). The core may still take such a request late, with the
address and data of the frame that the node holds by then. Software must not
rely on core registers at such a clock; a frame for a ring register (address
below 0x10) never reaches a configuration set.

Resets and modes
----------------

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low (warm reset)
     - Pipelines, pairing and window state are cleared. The ring node, PLL
       and configuration sets keep running and keep their values. The count
       of fill beats still owed for requests made before the reset is kept.
       After the reset those beats are accepted and discarded before any new
       request is issued. Both input streams discard beats up to their next
       start beat
   * - PLL lock lost
     - a warm reset for as long as lock is low, and ``LOCK_LOST`` set
   * - ``PLL_CONTROL`` set to 1
     - the PLL stops, and the core is in a warm reset until it locks again
   * - ``ring_rst_n`` low (cold reset)
     - The ring node ignores input frames and drives no frame. Ring registers
       return to their reset values, which put the PLL in reset and so the core
       in reset. The owed-beat count, the request serial number and the
       configuration sets are cleared. The memory fabric must be reset with
       it. The block restarts once software clears ``PLL_CONTROL`` and the PLL
       locks

The core domain leaves reset on the third core clock edge after ``rst_n`` is
high, the PLL is out of reset and lock is high, and the readies rise on the
fourth. Every ready and valid output of the core domain is low while it is in
reset, so no port accepts a transfer while the logic behind it is in reset.
The outputs are low from power-up and go low at once when ``ring_rst_n`` or
``PLL_CONTROL`` puts the PLL in reset, which stops the core clock, so no
transfer completes on the first edge after the clock returns. When ``rst_n``
falls or lock is lost with the clock running, the outputs go low on the next
core clock edge. A transfer on that edge still completes at the port. A fetch
request or fill beat taken there is counted among the owed beats, a header or
coefficient beat is dropped, and a reconstructed beat is delivered.

The PLL reset pin is asserted by ``ring_rst_n`` low, by ``PLL_CONTROL`` and by
``scan_mode``. ``scan_mode`` selects ``scan_clk`` for the core and ring
clocks. It may change only while ``rst_n`` and ``ring_rst_n`` are both low and
``scan_clk`` and ``ring_clk`` are low, because the clock selects are plain
multiplexers. The PLL is then in reset and its output is stopped. While
``scan_mode`` is high, ``ring_clk`` may run or stop and has no effect. In
``scan_mode`` the PLL's configuration pins hold their reset value. In
``scan_mode`` the five handshake outputs show their registers, so from the
rise of ``scan_mode`` until the first ``scan_clk`` edge they hold the values at
which the clock stopped.

In ``scan_mode``, ``scan_en`` high shifts the scan chains. Every register on a
chain then loads its scan input whatever its synchronous reset, so the outputs
that come from registers, ``ring_out_data`` and ``ring_out_frame`` among them,
carry chain data even while ``ring_rst_n`` and ``rst_n`` are low. With
``scan_en`` low, ``scan_mode`` takes both resets straight from the ports. A low
``ring_rst_n`` then clears the ring node on the next ``scan_clk`` edge, after
which it drives no frame, and a low ``rst_n`` holds the core in reset. Because
the reset synchronizers are bypassed, the core leaves reset on the first
``scan_clk`` edge after ``rst_n`` rises, although the PLL stays in reset, and
enters it on the first edge after ``rst_n`` falls.

Ordering and shared resources
-----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - fill write and window read of the same SRAM word in one cycle
     - never happens: a strip is read only once it has landed, and is refilled
       only once no macroblock can read it
   * - far-row beats and strip beats on the fill port
     - in request order. Far-row requests of a macroblock follow every strip
       request that it and earlier macroblocks need, so a far row never waits
       on a strip behind it
   * - ring access to a core register while the core is in reset or its clock
       is stopped
     - completed at once with error, write dropped, read zero
   * - write to ``PLL_CONFIG`` while the PLL runs
     - refused, error returned, ``CONFIG_REFUSED`` set
   * - write to a configuration set while it is in flight
     - not allowed. Software must wait until its ``SET_IN_FLIGHT`` is zero.
       Such a write sets ``SET_WRITE_CONFLICT``
   * - header and coefficient start beats with different sequence numbers
     - the stream that is behind loses whole macroblocks, and
       ``SEQUENCE_MISMATCH`` is set
   * - two tokens of one beat in different blocks
     - allowed
