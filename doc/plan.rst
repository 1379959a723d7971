Hamadan-VDEC plan
=================

Hamadan-VDEC is one flat block, ``vdec``, in ASAP7. It reconstructs MPEG-2
pictures at half resolution in each direction for up to 48 HD feeds, from the
coefficient and header streams of the parser cluster and the reference pixels
that the memory fabric returns. It runs on the clock of its own PLL,
``pll_dec``, at 1.125 GHz (0.8889 ns) with the PLL's reset configuration and
at 1.25 GHz (0.800 ns) in the fast speed grade, for which it is laid out and
signed off. It keeps a window of each of two reference pictures
in 24 two-port SRAMs of the kit (``fakeregfile_128x64``), and is planned at
about 50,000 standard cells. The ports, formats and registers are specified
in the interface specification. Every count in this plan is planned until a
run in runs/ measures it.

Units and sizes
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - planned cells
   * - intake and inverse quantization
     - ``vdec_intake``
     - 4,000
   * - inverse DCT
     - ``vdec_idct4``
     - 6,000
   * - header intake, pairing and vector scaling
     - ``vdec_mvscale``
     - 3,000
   * - interpolation, 4 lanes
     - ``vdec_interp``, ``vdec_interp_lane``
     - 20,000
   * - reconstruction
     - ``vdec_recon``
     - 5,000
   * - window state, fetch and fill control
     - ``vdec_winfill``
     - 5,000
   * - bank logic of the two windows
     - ``vdec_window``, ``vdec_sram_2p``
     - 3,000
   * - ring node, core registers, clocks, resets and port registers
     - ``vdec_ring``, ``vdec_regs``, ``vdec_clkrst``, ``vdec``
     - 4,000
   * - total
     -
     - 50,000

At about 0.14 um2 a cell after scan insertion, the cells take about
7,000 um2.

The sizing parameter is ``LANES`` on ``vdec``. A lane holds two horizontal and
two vertical 4-tap filters with their product registers and a store of four
filtered rows for each direction, about 4,500 cells. The transport register,
coefficient selection, bidirectional average and output register are shared
by all lanes, about 2,000 cells. ``LANES`` is planned at 4, which gives the
20,000 cells above. The RTL accepts 4 and 8. With 8, lanes 4 to 7 take the
backward rows and lanes 0 to 3 the forward rows, but the read sequencer still
issues one source row a cycle, so 8 lanes give the cycle counts of 4. The
block then grows to about
68,000 cells, which would fill the middle region of the floorplan to about 78%
against its 65%, so 8 lanes is a trial for synthesis and simulation. Other values bring nothing or miss
the goals (see Lane schedule).

Units and their interfaces
--------------------------

Every unit is a module ``vdec_NAME`` in ``rtl/vdec_NAME.sv``. All unit signals
below are on the core clock. ``core_reset`` is the synchronized warm reset,
active high and synchronous at the units. ``core_cold_reset`` is asserted with
it after a cold reset only, and clears what survives a warm reset.

.. list-table::
   :header-rows: 1

   * - module
     - contains
   * - ``vdec``
     - the top: units, wrappers, port registers, clock outputs
   * - ``vdec_mvscale``
     - header intake, pairing with the coefficient stream, vector scaling,
       the macroblock command to window fill, the descriptors to intake and
       reconstruction
   * - ``vdec_winfill``
     - window state of both references, fetch request queue and owed-beat
       count, fill acceptance and window writes, far-row routing, the read
       sequencer that issues one source row a cycle in lane order
   * - ``vdec_window``
     - one reference: 12 ``vdec_sram_2p`` banks, bank and address mapping,
       read bank select and byte alignment registered in the read cycle
   * - ``vdec_interp``, ``vdec_interp_lane``
     - transport register, filter coefficient selection, ``LANES`` lanes,
       bidirectional average, prediction rows to reconstruction
   * - ``vdec_intake``
     - token intake, inverse scan, inverse quantization
   * - ``vdec_idct4``
     - two row and two column transform units and the transpose store
   * - ``vdec_recon``
     - residual and prediction buffers, add and clip, output packing and the
       address beat
   * - ``vdec_regs``
     - core-domain registers, two configuration sets, status
   * - ``vdec_ring``
     - ring node, ring-domain registers, PLL control, request and
       acknowledge to ``vdec_regs``
   * - ``vdec_clkrst``
     - clock multiplexers, reset synchronizers, cold reset, lock-loss latch
   * - ``vdec_port_gate``
     - a ready or valid output of the core domain, held low while the PLL is
       in reset
   * - ``vdec_sram_2p``, ``vdec_clock_gate``, ``vdec_clock_mux``,
       ``vdec_sync``, ``vdec_pll``
     - wrappers of the SRAM macro, the ICG cell, the clock multiplexer, the
       two-flop synchronizer and the PLL macro

Header to intake
~~~~~~~~~~~~~~~~

``vdec_intake`` offers the start beat of the coefficient macroblock at its
head with ``pair_coef_valid`` and ``pair_coef_sequence[7:0]``, only when it can
begin a new macroblock. ``vdec_mvscale`` compares it with the first header
beat at its head and answers in one cycle with one of two pulses:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``pair_accept``
     - mvscale
     - both are taken. ``pair_intra``, ``pair_field_dct``,
       ``pair_quantiser_scale_code[4:0]`` and ``pair_set`` hold the header's
       fields in the same cycle
   * - ``pair_coef_discard``
     - mvscale
     - the coefficient macroblock is behind: intake drops it whole

When the header is behind, mvscale drops it without a pulse. Both pulses are
low unless ``pair_coef_valid`` is high. ``pair_mismatch`` pulses to
``vdec_regs`` on every discard of either stream.

Macroblock command to window fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``vdec_mvscale`` sends one command for each non-intra macroblock on
``command_valid`` and ``command_ready``. The command holds:

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``sequence_number``
     - 8
     - sequence number
   * - ``mb_x``, ``mb_y``
     - 7, 7
     - macroblock position
   * - ``picture_start``
     - 1
     - first macroblock of a picture
   * - ``set``
     - 1
     - configuration set
   * - ``use_forward``, ``use_backward``
     - 1, 1
     - directions
   * - ``field_motion``
     - 1
     - field motion
   * - ``window_above``
     - 6
     - the set's ``window_above``
   * - per direction d and half h: ``luma_x``, ``luma_y``
     - 12, 12 signed
     - integer source position of output pixel (0, 0) of the half, luma x in
       pixels, y in frame lines (frame motion) or field lines (field motion)
   * - ``luma_phase_x``, ``luma_phase_y``
     - 2, 2
     - phases
   * - ``chroma_x``, ``chroma_y``, ``chroma_phase_x``, ``chroma_phase_y``
     - 12, 12, 2, 2
     - the same for chroma
   * - ``field_select``
     - 1
     - field parity of the half's source lines

For frame motion only half 0 is used. The command is a packed struct
``vdec_pkg::mb_command_t`` in ``rtl/vdec_pkg.sv``.

``vdec_mvscale`` also sends every macroblock, intra ones included, to
``vdec_recon`` on ``descriptor_valid`` and ``descriptor_ready``, with
``descriptor_header[63:0]``, the first header beat. Both outputs come from
small queues so that a header is taken while earlier macroblocks wait.

Window writes and reads
~~~~~~~~~~~~~~~~~~~~~~~

``vdec_winfill`` drives each ``vdec_window`` (reference r) with:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``write_valid``
     - 1
     - one fill beat to write
   * - ``write_chroma``
     - 1
     - chroma beat
   * - ``write_component``
     - 1
     - chroma component, 0 Cb, 1 Cr
   * - ``write_line``
     - 6
     - luma line modulo 64, or even chroma line modulo 32
   * - ``write_column``
     - 4
     - first word column, modulo 16 (luma, multiple of 4) or modulo 8
       (chroma, even)
   * - ``write_data``
     - 256
     - the fill beat
   * - ``read_valid``
     - 1
     - one source row to read
   * - ``read_plane``
     - 2
     - 0 luma, 1 Cb, 2 Cr
   * - ``read_line``
     - 6
     - line of the plane modulo 64 (luma) or 32 (chroma)
   * - ``read_x``
     - 7
     - first pixel of the 11-pixel span (source x - 1), modulo 128 (luma)
       or 64 (chroma). For a far row, bits 2:0 are the offset in the beat
   * - ``read_far``
     - 1
     - take the row from ``far_data`` instead of the banks
   * - ``far_data``
     - 256
     - the far-row beat, valid with ``read_valid`` and ``read_far``
   * - ``read_tag``
     - ``vdec_pkg::row_tag_t``
     - carried to the output unchanged

Every input comes from a register in ``vdec_winfill``. The window computes the
bank addresses from them in the same cycle, the banks read on the next edge,
and the bank select and alignment are registered at the end of that read
cycle. ``row_valid``, ``row_pixels[87:0]`` (pixel i of the span in bits
8i+7:8i) and ``row_tag`` are therefore valid two cycles after the read
command. A chroma span uses pixels 0 to 6 and the rest are don't care.

Row tag and lane schedule
~~~~~~~~~~~~~~~~~~~~~~~~~

``vdec_pkg::row_tag_t`` holds ``direction`` (0 forward, 1 backward),
``plane``, ``half``, ``row`` (source row index within the half, from 0),
``phase_x``, ``phase_y``, ``set``, ``bidirectional``, ``field_motion`` and
``last`` (the last source row of the macroblock).

For one reference the rows come in this order: luma rows of half 0, luma rows
of half 1 (field motion), then chroma rows alternating Cb and Cr, half 0
before half 1. Frame motion has 11 luma and 7 chroma rows for each component.
Field motion has 7 luma and 5 chroma rows for each half and component. A
bidirectional macroblock interleaves the two orders row by row, forward first.

Lane k takes luma pixels 2k to 2k+4 of the span. Lanes 0 and 1 take Cb rows and
lanes 2 and 3 Cr rows, lane k using pixels 2(k mod 2) to 2(k mod 2)+4. Each lane
has two horizontal filters and two vertical filters, one for each of its
output columns, and a sliding store of the last four filtered rows of each
direction. Once a half has had four rows, every new row gives one output row.

Prediction to reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``vdec_interp`` sends ``pred_valid``, ``pred_plane[1:0]``,
``pred_row[2:0]`` (frame row within the plane), ``pred_pixels[63:0]`` (8 luma
pixels, or 4 chroma pixels in bits 31:0) and ``pred_last``. There is no ready.
``vdec_recon`` has two prediction buffers, and ``vdec_winfill`` keeps a credit
count that starts at 2 after reset. It takes a credit before the first read of
a macroblock and gets one back on each ``pred_free`` pulse from
``vdec_recon``, so reconstruction always has room for the rows in the lanes.

Residual to reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~

``vdec_idct4`` sends every block of every macroblock, uncoded ones as zeros,
as columns of block pairs (Y0 and Y1, Y2 and Y3, Cb and Cr), so that both
column units work on the first residual row together. A beat is
``residual_valid``, ``residual_block[2:0]`` (the even block of the pair: 0, 2
or 4), ``residual_column[1:0]`` and ``residual_values[71:0]``, rows 0 to 3 of
the column of the even block in bits 35:0 and of the odd block in bits 71:36,
9 bits each, with ``residual_ready`` from ``vdec_recon``. A macroblock is 12
beats. The DCT type travels with the descriptor.

Configuration
~~~~~~~~~~~~~

``vdec_regs`` drives both sets to the units as flat vectors:
``luma_filter_set0[127:0]`` (phase p, tap t in bits 32p+8t+7:32p+8t) and
``_set1``, ``chroma_filter_set0`` and ``_set1``, ``intra_weight_set0`` and
``_set1`` (W[v][u] in bits 32v+8u+7:32v+8u), ``nonintra_weight_set0`` and
``_set1``, and ``picture_control_set0[15:0]`` and ``_set1``. It takes
``pair_mismatch``, ``mb_accept`` with ``mb_accept_set`` from mvscale and
``mb_retire`` with ``mb_retire_set`` from reconstruction.

Wrappers
~~~~~~~~

``vdec_clock_gate`` has inputs ``clock``, ``enable`` and ``test_enable`` and
output ``gated_clock``. Every unit that gates a clock takes ``scan_en`` as an
input port and ties it to ``test_enable``. ``vdec_sync`` has ``clock``,
``data_in`` and ``data_out``, with parameter ``WIDTH``.

Lane schedule
-------------

A lane owns two adjacent output columns of one plane of one reference. Its two
horizontal filters take its part of a source row in one cycle, and its two
vertical filters give one output row a cycle once its store holds four rows of
the current half. Every lane that works on a row takes it in the same cycle. A
lane keeps its column pair for a whole reference of a macroblock, because its
store holds four rows of that pair only.

The 4-tap support adds three source rows to the output rows of each block. One
line of one plane is read a cycle. Cb and Cr rows alternate, because a Cb line
and a Cr line of the same parity sit in the same chroma banks and cannot be read
in one cycle.

.. list-table:: Source rows for one reference
   :header-rows: 1

   * - motion
     - luma
     - Cb + Cr
     - total
   * - frame
     - 11 (8 output rows)
     - 7 + 7 (4 output rows each)
     - 25
   * - field
     - 2 x 7 (two halves of 4 output rows)
     - 10 + 10 (two halves of 2 output rows each)
     - 34

A luma row covers 8 output columns, which is four column pairs, and a chroma
row covers the 4 columns of one component, two pairs. With 4 lanes a luma row
takes one cycle on all four lanes, and a chroma row one cycle on two of them
(lanes 0 and 1 for Cb, 2 and 3 for Cr). With 2 or 3 lanes each luma row must
pass twice, once for each set of column pairs, and since a lane's store holds
one pair, the first pass covers every row of the half before the second pass
starts. Lanes beyond four cannot form a second group of four, so 5 to 7 lanes
run as 4, and only 8 lanes give the backward reference lanes of its own.

The first prediction row needs source rows 0 to 3 of the first luma half.
With 4 lanes the fourth row issued completes it, which gives the 18 cycles of
the prediction path in Latency. Every row issued before it adds a cycle. With
2 or 3 lanes the first pass adds 11 rows in frame motion and 7 in field
motion, and a bidirectional macroblock that shares the lanes adds its
interleaved backward rows. The bidirectional average adds one more cycle.

.. list-table:: Lane schedule (planned)
   :header-rows: 1

   * - ``LANES``
     - cycles a luma row
     - single reference, frame / field
     - bidirectional, frame / field
     - first prediction row, single, frame / field
     - first prediction row, bidirectional, frame / field
     - RTL
   * - 2, 3
     - 2
     - 36 / 48
     - 72 / 96
     - 29 / 25
     - 45 / 37
     - no
   * - 4
     - 1
     - 25 / 34
     - 50 / 68
     - 18 / 18
     - 23 / 23
     - yes, planned
   * - 5 to 7
     - 1
     - 25 / 34
     - 50 / 68
     - 18 / 18
     - 23 / 23
     - no
   * - 8
     - 1
     - 25 / 34
     - 50 / 68
     - 18 / 18
     - 23 / 23
     - yes, trial

The cycles a macroblock are the lanes' busy cycles. The fill port sets a
second bound, derived in Reference windows. Below 4 lanes the first prediction
row misses 24 cycles in both motion types and 32 when bidirectional, and a
field-motion macroblock misses 40 cycles. From 5 to 8 lanes nothing is gained
over 4. The RTL implements 4, and 8 as a trial.

Two vertical filters a lane are needed for field motion. With one, an output
row takes two filter cycles, the store cannot take a new row until its oldest
row has been used, and the row stream of a field-motion macroblock stretches
from 34 to 42 cycles, over the goal of 40.

Intra macroblocks do not use the lanes. The intake takes two tokens a cycle,
so a macroblock of up to 80 tokens stays within 40 cycles.

Latency
-------

The goal counts from the acceptance of a macroblock's last header beat to its
first luma row at ``recon_data``, at most 24 cycles and 32 when bidirectional,
under the conditions that the interface specification gives in section
Throughput and latency. Both the prediction and the residual path into
reconstruction must meet it. The counts below are planned, and the latency run
measures the real ones.

.. list-table:: Prediction path, 4 lanes, single reference (planned)
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - last header beat taken into the port register
   * - 1
     - header decode
   * - 2
     - vector scaling, integer and phase split, source positions
   * - 3
     - window hit test and landed check
   * - 4
     - read command for source row 0
   * - 5
     - bank addresses, SRAM read
   * - 6
     - bank select and byte alignment, registered beside the cluster
   * - 7
     - transport to the lanes
   * - 8
     - horizontal products
   * - 9
     - horizontal sums, row 0 in the store
   * - 10 to 12
     - rows 1 to 3 in the store
   * - 13
     - vertical products of output row 0
   * - 14
     - vertical sum
   * - 15
     - rounding and clip, prediction row 0 to reconstruction
   * - 16
     - add residual
   * - 17
     - clip to 0..255, output register
   * - 18
     - luma row 0 at ``recon_data``

A bidirectional macroblock interleaves forward and backward rows, so its
backward row 3 is issued four cycles later, and the average takes one cycle.
It reaches ``recon_data`` at cycle 23. With 8 lanes the read sequencer
still issues one row a cycle, so the figure is the same.

The residual path must keep up when the coefficient start beat is offered in
the same cycle as the first header beat after an idle gap. The first reduced
luma row comes from Y0 and Y1 in both DCT types, and the stream carries them
first. The two row units and the two column units therefore transform Y0 and
Y1 side by side, then Y2 and Y3, then Cb and Cr, four cycles a pair in each
unit.

.. list-table:: Residual path, Y0 and Y1 in two token beats (planned)
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - start beats of both streams taken into the port registers
   * - 1
     - pairing by sequence number
   * - 2, 3
     - token beats of Y0 and Y1, two tokens a cycle
   * - 4
     - inverse scan and weight selection of the last beat
   * - 5, 6
     - quantization products
   * - 7
     - truncation and saturation, Y1 complete
   * - 8 to 11
     - rows 0 to 3 of Y0 and Y1 enter the row units
   * - 13
     - last row result in the transpose store (three stages)
   * - 14 to 17
     - columns 0 to 3 enter the column units
   * - 19
     - last column result, residual row 0 complete (three stages)
   * - 20
     - add prediction
   * - 21
     - clip to 0..255, output register
   * - 22
     - luma row 0 at ``recon_data``

The last header beat of a single-reference macroblock is its vector beat, at
cycle 1 or later, so the residual path gives a latency of 21 cycles and sets
the single-reference figure. A bidirectional header has two vector beats, so
the residual path gives 20 and the prediction path sets the figure. Each token
beat of Y0 and Y1 beyond two adds one cycle, so the single-reference goal
holds for up to five beats.

.. list-table:: Latency of the first row (planned)
   :header-rows: 1

   * - macroblock
     - prediction path
     - residual path
     - latency
     - goal
   * - single reference
     - 18
     - 21
     - 21
     - 24
   * - bidirectional, 4 lanes
     - 23
     - 20
     - 23
     - 32
   * - bidirectional, 8 lanes
     - 23
     - 20
     - 23
     - 32

A far block, or a strip that has not landed, stalls the read sequencer, and
the stall adds to these figures as the interface specification states.

Reference windows
-----------------

Each reference has a window of four strips. A strip is four word columns, 32
reduced luma pixels wide and 64 lines high, with the matching 16-pixel-wide,
32-line-high strips of Cb and Cr. A window therefore holds 128 x 64 luma
pixels (1,024 words) and 64 x 32 pixels of each chroma component (512 words
together). It sits in eight luma and four chroma banks of 128 words, 12 of the
SRAMs. Lines and word columns are taken modulo the window, so a strip is
replaced in place and no data moves.

.. list-table:: Luma banks (word column w = x / 8 modulo 16, line l modulo 64)
   :header-rows: 1

   * - field
     - bits
   * - bank
     - l[0], w[1:0]
   * - word address
     - l[5:1], w[3:2]

.. list-table:: Chroma banks (word column w = x / 8 modulo 8, line l modulo 32, component c)
   :header-rows: 1

   * - field
     - bits
   * - bank
     - l[0], w[0]
   * - word address
     - c, l[4:1], w[2:1]

A luma fill beat holds four consecutive words of one line, which lie in the
four banks of that line's parity. A chroma fill beat holds two words of each of
two adjacent lines, which lie in all four chroma banks. Every beat is therefore
written in one cycle. An 11-pixel luma span touches at most three consecutive
words and a 7-pixel chroma span at most two, each in its own bank of the line's
parity, so a source row is read in one cycle. A Cb line and a Cr line of the
same parity share their banks, which is why chroma rows alternate.

Fill budget
~~~~~~~~~~~

A strip is filled by 96 beats: 64 luma beats, one a line, and 16 beats each of
Cb and Cr, one for each pair of lines. A window moves by one strip when the
macroblocks enter the next strip group, every four macroblocks, so a moving
window costs 96 / 4 = 24 beats a macroblock. The fill port takes one beat a
cycle. A P picture moves one window and is bound at 24 cycles a macroblock,
below the lanes' 25 and 34. A B picture whose macroblocks use both references
moves both windows and is bound at 48 cycles a macroblock, which sets the pace
of its single-reference macroblocks and leaves its bidirectional ones (50 and
68) to the lanes. A new macroblock row, a first macroblock of a picture or any
other jump replaces all four strips, 384 beats a window.

The new strip of a group is the rightmost one, which a macroblock with a small
vector first reads in the following group. Its fill therefore has a lead time
of about four macroblocks of lane work, about 100 cycles, before anything
waits on it.

A 1080i feed has 120 x 68 = 8,160 macroblocks a frame at 29.97 frames a
second, so 48 feeds need 11.74 million macroblocks a second. At 1.125 GHz that
allows 95.8 cycles a macroblock on average. The row averages below take each
macroblock at the larger of its lane and fill bounds and add the reload at the
start of the row without overlap.

.. list-table:: Row averages, 120 macroblocks a row (planned)
   :header-rows: 1

   * - picture and macroblocks
     - lanes
     - fill
     - cycles a row
     - cycles a macroblock
   * - P, frame motion
     - 25
     - 24
     - 120 x 25 + 384 = 3,384
     - 28.2
   * - P, field motion
     - 34
     - 24
     - 120 x 34 + 384 = 4,464
     - 37.2
   * - B, single reference, either motion
     - 25 or 34
     - 48
     - 120 x 48 + 768 = 6,528
     - 54.4
   * - B, bidirectional, frame motion
     - 50
     - 48
     - 120 x 50 + 768 = 6,768
     - 56.4
   * - B, bidirectional, field motion
     - 68
     - 48
     - 120 x 68 + 768 = 8,928
     - 74.4

Each 120 cycles of fabric latency at the start of a row adds one cycle to the
average. The worst row, bidirectional field motion, leaves 21.4 cycles a
macroblock, about 2,570 cycles a row, for far blocks and fabric latency.

Window reach
~~~~~~~~~~~~

A macroblock in strip group q (``mb_x >> 2``) at position j = ``mb_x`` mod 4
within the group sees strips q-1 to q+2. Vertically the window starts A =
``window_above`` lines above the macroblock (A/2 for chroma) and is 64 lines
high.

.. list-table:: Luma margins around the macroblock, j = 0 to 3
   :header-rows: 1

   * - side
     - margin (reduced pixels or lines)
     - reach of the integer vector
   * - left
     - 32 + 8j, 32 to 56
     - -(31 + 8j)
   * - right
     - 88 - 8j, 88 to 64
     - 86 - 8j
   * - above
     - A
     - 1 - A
   * - below
     - 56 - A
     - 54 - A

The reach is the margin less the filter support, one pixel before and two
after the block. With the default A = 28 a frame-motion vector reaches 27
reduced lines up and 26 down, which is 54 and 52 lines of the full picture.
A field-motion vector reaches about as far in frame lines. The chroma window
has half the margins, and its reach matches the luma within a pixel. Each
plane, and each half in field motion, is tested as a block of its own.

A far block is fetched a row at a time, in the order the lanes take the rows,
so a reference whose planes are all far takes 25 requests in frame motion and
34 in field motion. The requests follow the strip requests that the same and
earlier macroblocks need. They are issued in lane order at one lane row a
cycle, a row inside the window taking its cycle too, with no other request
between them, so a bidirectional macroblock with one reference far spaces its
requests two cycles apart. The block keeps at most 16 requests open, each from
the cycle in which it is offered through the first cycle with ``fill_ready``
high after the cycle in which its last beat is taken. A request is offered only
in a cycle that follows one with fewer than 16 open, and a request held by this
limit is offered in the cycle after the first such cycle. The beats stream
through the alignment stage into the lanes, and prediction waits for the
fabric's round trip and then one row a cycle. With a fabric latency of 200
cycles a far block costs about 230 cycles, so the worst row's margin covers
about ten far blocks.

Floorplan
---------

The outline is a 5:1 rectangle with its long edges north and south. Its area
comes from a starting utilization of 52%, counted as the floorplan tool and the
sign-off report count it, every instance (standard cells of the scan netlist
and macros) over the core area.

.. list-table:: Outline (planned)
   :header-rows: 1

   * - item
     - area, um2
   * - standard cells, about 50,000
     - 7,000
   * - 24 SRAMs, 8.36 x 33.6 um (281 um2 each)
     - 6,742
   * - PLL, 24 x 36 um
     - 864
   * - all instances
     - 14,606
   * - core at 52%
     - 28,088, about 375 x 75 um

Width and height are sqrt(5 x 28,088) = 375 um and 75 um, snapped to the
0.27 um rows and 0.054 um sites. The first synthesis with scan flops gave
more cell area than this estimate, and the outline that it gave at 52%,
406.782 x 81.27 um of core, was frozen with the RTL (section RTL freeze).

Macro row
~~~~~~~~~

The SRAMs line the south edge, flush with it, because their fills come from
the south. Reference 0 (forward) takes the west end and reference 1
(backward) the east end. Each cluster is six mirrored pairs of SRAMs, the left
one flipped (MY) and the right one in R0, so that both pin edges face a
vertical channel of about 8 um between them. A pair is 8.36 + 8 + 8.36 = 24.7
um wide, and a cluster about 150 um long and 33.6 um tall.

The PLL sits at the center of the south edge, between the clusters, where its
quiet supply is fed. Its signal pins face north. It has a 5 um halo free of
cells and a routing blockage for M1 to M5 over it and its halo, so its keep-out
is 34 x 41 um. Its abstract obstructs M1 to M4 and M5 outside the pin notches,
and leaves M6 free, so wires between the two halves of the band's lower part
cross the PLL on M6 and M7. With M6 obstructed as well (runs 004 to 006), every
such wire detoured north of the keep-out, global routing overflowed by 505
tracks in a column above the PLL, and setup at SS read -172 ps on global
routes against +30 ps on placement estimates. The two gaps of about 36 um
between the clusters and the keep-out hold the south port registers.

Logic band
~~~~~~~~~~

Above the macro row a logic band 41.4 um tall runs the whole length (75 -
33.6 um). Over each cluster it holds that reference's read select, alignment
register, fill write register and window state, so the SRAM read, bank select
and byte alignment stay within the cluster's length. The aligned rows reach
the lanes in the next cycle.

.. list-table:: Regions of the band (planned, at most 65% each)
   :header-rows: 1

   * - region
     - x, um
     - contents
     - cells
     - cell area, um2
     - area, um2
     - density
   * - west
     - 0 to 108
     - intake, inverse DCT, reference 0 window logic, ring node, clocks and
       resets
     - 13,000
     - 1,820
     - 4,470
     - 41%
   * - middle
     - 108 to 268
     - lanes, average, reconstruction, south port registers beside the PLL
     - 25,000
     - 3,500
     - 7,750
     - 45%
   * - east
     - 268 to 375
     - reference 1 window logic, vector scaling, window fill control, core
       registers
     - 12,000
     - 1,680
     - 4,430
     - 38%

The middle region includes the two gaps beside the PLL keep-out and loses the
band above it. Every region leaves more than 20% of growth for timing repair
and the clock tree before it reaches 65%. The CI floorplan check reports the
density of each after global placement.

Pins
~~~~

Pins are placed by a script from the port table. North and south pins are on
M5 and M7, west pins on M4 and M6.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - place
   * - north
     - ``coef_*``, ``hdr_*``, ``clk_out_north``
     - 133
     - 42.8 to 120.1 um, over the intake in the west region
   * - south
     - ``fill_*``
     - 258
     - 154.2 to 186.6 um, between the west cluster and the PLL keep-out
   * - south
     - ``fetch_*``, ``recon_*``, ``clk_out_south``
     - 118
     - 224.6 to 256.3 um, between the PLL keep-out and the east cluster
   * - west
     - ``ring_*``, ``pll_ref_clk``, ``rst_n``, ``scan_*``
     - 41
     - in the band

South pins stand only in the two gaps beside the PLL keep-out, never over an
SRAM. An input's buffer is kept at its pin. With pins over the clusters, the
buffers stood in the nearest channel between SRAMs, so every pin wire ran
sideways along the bottom of the macro row, where M6 is the only east-west
layer over the SRAMs, and the buffers and their wires took the channels' room
for the SRAM pin escapes. In the gaps the fill pins stand 0.126 um apart,
alternating between M5 and M7, and their buffers and the port registers fill
the gaps' rows. The fill data enters between the two clusters that it writes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - registers
     - modes
   * - ``core_clk``
     - PLL output pin ``clk_out``
     - 0.800 ns (0.8889 ns at the reset configuration)
     - datapath, SRAMs, core registers
     - ``func``
   * - ``ring_clk``
     - port ``ring_clk``
     - 10 ns
     - ring node, ring registers and PLL control in ``func``
     - ``func``, ``shift``
   * - ``ref_clk``
     - port ``pll_ref_clk``
     - 40 ns
     - none, PLL reference only
     - ``func``, ``shift``
   * - ``scan_clk``
     - port ``scan_clk``
     - 10 ns
     - every scan flop, through both clock multiplexers
     - ``shift``

All clocks are asynchronous to each other. The uncertainty is 27 ps for setup,
the PLL's 20 ps of period jitter included, and 8 ps for hold, with 5% derates
on cells and nets.

Two plain multiplexers select the clocks, the bypass multiplexer beside the
PLL output (PLL or ``scan_clk``) and the ring multiplexer (``ring_clk`` or
``scan_clk``). Their select is ``scan_mode``, which is static. It changes only
while ``rst_n`` and ``ring_rst_n`` are low and the clocks are low, and the ring
reset holds the PLL in reset with its output stopped, so no input of either
multiplexer toggles while the select moves. A glitch-free multiplexer was not
used, because its enable flops power up at random and it can wait forever for
edges of a stopped clock.

Core tree
~~~~~~~~~

The core tree starts at the PLL output in the middle of the south edge. The
bypass multiplexer is placed at the PLL's output pin, just north of the
keep-out, and drives the root net north into the band to the spine buffer, a
BUFx24 at the band's mid-height above the PLL. The spine runs east and west
along the band to seven taps (BUFx12f), one at the middle of each seventh of
the core's width, which puts taps over both SRAM clusters and the middle. Each
gap beside the PLL keep-out has a further tap (BUFx12f) in the middle of the
gap. A gap tap hangs on a branch buffer (BUFx12f) that the spine feeds in the
band, beside the keep-out's upper corner on the gap's side. The spine
therefore keeps to the band, and no net of the core clock, the trunk's
included, has pins on both sides of the PLL or over it. The tree stage checks
the nets of the core clock for this once the tree is built, and stops on a net
that spans the PLL. The root, spine and branch nets form the trunk.

A register or clock gate in a gap (below the keep-out's top and between the
SRAM clusters' inner edges) hangs on its gap's tap. The others hang on the
band tap nearest along the band. Tree synthesis builds a leaf tree from each
tap with BUFx4f to BUFx12f, in clusters of at most 64 sinks within 40 um, with
at most 30 ps of skew in a tree. The buffers of the trunk and the taps are
dont_touch.

The 48 SRAM clock pins are taken off the tree until the leaf trees are built.
The two pins of each SRAM then share a buffer (BUFx16f), fed from a nearby
leaf net whose arrival lets the pins lead the mean register arrival by 10 ps,
which helps both the SRAM read path and the hold of the SRAM inputs. No SRAM
buffer takes a source whose net would span the PLL. A buffer whose pins still
miss that aim by more than 8 ps takes the next size up or down, within BUFx8
to BUFx24, once.

The ring tree is small and stays at the west end. In the ``shift`` mode one
clock drives the ring and core trees, whose registers exchange data. The ring
tree therefore takes delay buffers (BUFx4f) behind its multiplexer until it is
as deep as the core tree.

Trunk wiring
~~~~~~~~~~~~

The trunk is routed on M6 and M7 under the rule ``clock_trunk``, which keeps
the default width of 0.032 um and doubles the default spacing on both layers.
The wire then has a free track on each side. The rule follows from three
effects.

Coupling. The trunk shares M6 and M7 with signal nets, which lay about 24% and
6% of their wire on them. Double spacing lowers the trunk's coupling to its
neighbors. Their switching then moves the trunk's edges less, and the trunk's
edges disturb them less.

Resistance. A wider wire would lower the trunk's resistance, which is
9.3 ohm/um on M6 and 9.8 ohm/um on M7 at the default width, about 1.6 kohm
from the spine buffer to either end tap. Width is not available, though. The
kit's width table on M6 and M7 holds 0.032, 0.160, 0.288 um and so on, and a
wide wire needs the bar vias of cut classes ``Vx_0p640`` and up, which the
router does not make. It writes the wire of a wider rule as TAPER, at the
default width and spacing, as it did with all of release 2.1's trunk under
double width and spacing (run 028)::

    [INFO DRT-9922] 447 um of the wire of nets with a non-default rule are written as TAPER.

Under spacing alone it tapers none.

Capacitance. The trunk's wire hardly moves clock power under any rule. At
about 0.19 fF/um its roughly 450 um hold under 0.1 pF of the about 6.4 pF that
the always-on tree switches each cycle.

Clock gates
~~~~~~~~~~~

The tree stage copies and sizes the gates of the core clock before it builds
the leaf trees. A gate's registers are split into those of the band and those
of each gap, so that no gated net spans the PLL. Each part is then halved
across its longer side until a group holds at most 24 registers within 20 um,
and each group takes a copy of the gate on the gate's clock, enable and test
enable nets. A copy is placed at the mean position of its registers, and a
copy in a gap is kept clear of the keep-out. The gates drive their registers
directly, with no tree of their own.

Each gate then takes the smallest of ICGx1 to ICGx5 in LVT whose load limit
holds its gated net's capacitance, as estimated from the placement. Each limit
holds the gate's output edge within 50 ps at TT, and a net above 30 fF takes
ICGx5.

.. list-table:: Clock gate masters
   :header-rows: 1

   * - master
     - largest load, fF
   * - ``ICGx1_ASAP7_75t_L``
     - 4
   * - ``ICGx2_ASAP7_75t_L``
     - 7
   * - ``ICGx3_ASAP7_75t_L``
     - 12
   * - ``ICGx4_ASAP7_75t_L``
     - 20
   * - ``ICGx5_ASAP7_75t_L``
     - 30

All five put 2.27 fF on the always-on tree at CLK, against 6.17 fF for the DC
masters. The gates are dont_touch and the ICG cells dont_use from then on,
which keeps any repair from resizing a gate or picking a DC master. Release
2.1's repair after the tree made every copy a DC master, and their clock pins
were 63.5% of the capacitance that its always-on tree switched (run 026).

Two other structures were tried and not taken. Gated trees, with one gate a
region driving a tree of its own wherever a gate had more than three groups,
saved 0.61 mW of clock power against copies alone, for 27 ps more insertion
and about three times the hold buffers (5,522 against 1,727, run 028).
Load-enable banks moved behind new gates in the RTL were not taken, because
their equivalence proof against the freeze commit ended without an answer
(run 027).

Tap padding
~~~~~~~~~~~

A tap's arrival is the mean late arrival at SS, on placement wires, over the
register and SRAM clock pins that it drives, those behind gates included. The
taps are balanced by delay buffers (BUFx4f, about 20 ps) ahead of the buffers
of early taps, all toward one aim, the latest tap mean of the first pass. The
aim stays fixed, so that a buffer that overshoots does not raise it. Each pass
gives a tap the number of delay buffers that its distance to the aim comes to,
rounded to the nearest buffer. Passes run until one changes nothing, and the
stage stops if the eighth pass still changes a tap.

The padding runs again toward the same aim after the SRAM clock buffers have
loaded the trees. A tap that they made later than the aim by half a buffer or
more gives back one of its delay buffers.

Forwarded clocks
~~~~~~~~~~~~~~~~

The core clock leaves the block on ``clk_out_north`` and ``clk_out_south``,
which clock the parser cluster and the memory fabric. Each is a generated
clock on its output port, a copy of ``core_clk`` in ``func`` and of
``scan_clk`` in ``shift``, and is timed as a forwarded clock. Both are taken
from the trunk, ahead of the leaf buffers. A buffer beside the bypass
multiplexer on the root net, ``clock_forward`` (BUFx12f), drives the net after
the multiplexer, which carries both chains.

The clock tree script finds each forwarded clock's driver chain from the
constraints. It starts at every port that carries a generated clock, walks
back through repeaters that drive nothing else to the net after the bypass
multiplexer, at any depth, and keeps both chains on that net. The chain must
hold an even number of inverters, and exactly two chains must be found. Any
other end stops the stage with the port and the cell named, as does an output
port on the core clock that is not behind such a chain. The walk goes to any
depth because releases 1.0 and 1.1 kept only the repeater that drove a port,
which hung ``clk_out_south``, two buffers deep, on a leaf of the register tree
(run 016).

``clk_out_south`` sits beside the PLL keep-out, so its chain turns at the
keep-out's upper corner on the pin's side. Its first repeater is placed there,
level with the middle of the halo, where neither the net after the multiplexer
nor the 40 um net down the gap spans the PLL. It starts as a leaf buffer's
size (BUFx4f). A first repeater that is an inverter becomes an INVx4 instead,
to keep the clock's polarity. A chain of its port buffer alone, which must
stay at the pin, gets a new BUFx4f at the corner between the net after the
multiplexer and the port buffer. The layout then does not depend on which port
synthesis buffers. No clock net runs over the PLL macro on any layer, except
the nets on its own clock output and reference pins. The project's PLL
clock-wire check reads the routed DEF for this.

A forwarded clock's lead is the mean arrival at its own port registers less
the arrival at its pin, both taken at the middle of their early and late
arrival. After the second padding round the tree stage estimates both leads at
SS and FF and takes the worse of the two corners' differences. It tries each
pair of sizes of the two chains' first repeaters, BUFx2 to BUFx10 or INVx2 to
INVx8, and keeps the first pair within the aim of 8 ps, or else the pair that
brings that difference nearest zero. Each size is tried, because the sizes'
delays do not follow their drive, and the two are sized together, because a
size moves the leads at SS and FF by different amounts (at 0.800 ns no size
of one chain alone came within 7 ps, run 034). Where the difference stays
above the aim, a BUFx2 goes ahead of the chain of the pin that
leads more and the sizes are chosen again. At most two such buffers are added,
and the stage stops if the difference is still above the aim. The leads are
logged at SS, TT and FF in ``build/vdec/cts/leads.txt``, one session a corner.
The project's lead check on the routed layout holds the two pins' leads within
20 ps of each other at SS, TT and FF, both positive, with at most 25 ps of
early to late spread at SS, and the tree stage's aim leaves most of that for
routing.

Insertion and skew
~~~~~~~~~~~~~~~~~~

.. list-table:: Core clock insertion at SS (planned)
   :header-rows: 1

   * - element
     - delay, ps
   * - bypass multiplexer
     - 40
   * - root net, spine buffer (BUFx24), spine and tap (BUFx12f), or branch
       buffer and gap tap
     - 120
   * - leaf buffers
     - 50
   * - clock gate, ICGx1 to ICGx5 by its load
     - 70
   * - total, against the specification's 350
     - 280

The delay buffers of early taps are not on the latest path. The skew target is
80 ps. Measured insertion and skew are in the run records.

Clock power
~~~~~~~~~~~

Sign-off holds ``clock_power_mw`` to at most 8.2 mW and ``power_mw`` to at
most 87.0 mW at the locked workload at 1.25 GHz, at TT on the parasitics that it extracts
from the final layout, and records ``sequential_power_mw`` beside them. Its
power check counts an instance as clock power when one of its outputs carries
a clock: the tree's buffers, the clock gates and the clock multiplexers. A
buffer's switching power is that of its whole output net, wire and load pins
together. The clock pins of the gates, SRAMs and registers on the always-on
tree are therefore clock power, through the buffer that drives them. A gate
counts its internal power, most of which it spends at every clock edge whether
it is open or not, and the switching of its gated net, register clock pins
included, at the rate of the edges that it passes. What a register spends
inside, the internal energy of its clock pin included, is sequential power.

.. list-table:: Levers on clock power
   :header-rows: 1

   * - lever
     - figure it moves
     - size
   * - gate masters ICGx1 to ICGx5 in place of DC masters
     - ``clock_power_mw``
     - -4.25 mW estimated on release 2.1 (run 026)
   * - fewer gate instances
     - ``clock_power_mw``
     - about 4.9 uW for each DC instance and 2.0 uW for each ICGx5 (run 026)
   * - fewer and smaller leaf buffers
     - ``clock_power_mw``
     - release 2.1's 584 leaf buffers spent 3.23 mW inside and 0.70 mW at
       their inputs (run 026)
   * - registers moved from the always-on tree behind gates
     - ``sequential_power_mw`` mostly, ``clock_power_mw`` a little
     - 1.31 uW for a load-enable register on the always-on tree against
       about 0.39 uW behind a gate at a duty of 0.167 (run 026)

.. list-table:: Sign-off's power of the clock structures
   :header-rows: 1

   * - layout
     - gates
     - ``clock_power_mw``
     - ``power_mw``
   * - release 2.1 (run 026)
     - 1,474, all DC masters
     - 14.30
     - 90.41
   * - gated trees (run 028, trial A)
     - 264, 161 with a tree
     - 6.35
     - 82.85
   * - copies alone (run 028, trial B)
     - 871, ICGx1 to ICGx4
     - 6.96
     - 83.06

``make clock-power`` estimates a stage's clock power as sign-off counts it
(``STAGE=cts``, the tree stage, by default). It traces the clock network from
the PLL output and the clock ports, takes each gate's share of passed edges in
the workload from the duty table ``scripts/clock_gate_duty.tsv``, and computes
each instance's power as sign-off does. Without extracted parasitics it takes
the wires from the placement at 0.7135 of their capacitance, the ratio of
extracted to estimated clock wire on release 2.1's final layout. It read
6.93 mW on trial B's tree against sign-off's 6.96 mW on the routed layout
(run 028). Only its clock figures are estimates, since it sets no activity off
the clock network.

Timing budgets
--------------

The layout is timed at the fast grade's 0.800 ns. A part at the reset
configuration (0.8889 ns) then meets every setup path too, and hold does not
depend on the period. At SS, 0.63 V and 100 C, the period less 27 ps of
uncertainty and 5% of derate leaves (800 - 27) x 0.95 = 734 ps a stage. A stage
holds a 16-bit add and a small multiplexer, or one 8 x 8 product.

Every port has its register beside the pin. The port budgets are absolute,
because the neighbours' logic does not speed up with the grade. The north
budget of 355 ps leaves (800 - 355 - 27) x 0.95 = 397 ps for the pin to its
register, and the south budget of 445 ps leaves 312 ps. The fetch port sends,
so ``fetch_ready`` must steer the request registers in the cycle that it is
seen and is never registered. It reaches only the load enables of the port's
valid flags, request and serial and the two registers that count requests
sent, and the next serial is held a cycle ahead, so that the enable selects
between registers. ``hdr_valid`` reaches only the header port's valid flags
and ``hdr_ready``, and the header's data registers load whenever their slot is
free.

The SRAM read is the longest planned path. The read command register drives
the bank addresses, the banks read on the next edge, and the select and
alignment are registered at the end of that read cycle beside the cluster.

.. list-table:: SRAM read path at SS (estimate)
   :header-rows: 1

   * - element
     - ps
   * - clock to output, 218 ps typical with the 10% derate
     - 240
   * - bank select, two multiplexer levels
     - 70
   * - byte alignment, three multiplexer levels
     - 105
   * - wire over a cluster, about 75 um
     - 80
   * - setup of the alignment register
     - 25
   * - total, of 734
     - 520

The SRAM has a typical view only, so its clock to output and every total that
includes it are estimates until a characterized view exists. The aligned row
then has a whole cycle for up to 190 um of wire to the farthest lane.

A tap product and its sum do not fit one stage at SS. Each horizontal filter
registers its four 8 x 8 products and sums them (18 bits) in the next stage.
Each vertical filter registers its 18 x 8 products, which have the depth of an
8 x 8 product and a wider final add, and sums, rounds and clips them in the
stages that follow. The inverse quantization registers its products over two
stages. Flops and clock buffers use LVT, logic RVT and LVT, and SLVT is kept to
at most 25% of the cells.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
   * - M1, M2
     - cell rails
   * - M5
     - straps, also across every SRAM down to its M4 straps
   * - M6
     - straps
   * - M7
     - light straps
   * - M8, M9
     - main straps, the block's VDD and VSS pins on M9

VDDPLL is a separate net with its own M8 and M9 straps over the PLL, which
drop onto the PLL's M7 supply pins. It is fed at the center of the south edge,
and the core's VDD straps stop short of it. VSS is shared. The PLL's grid
carries VSS straps beside the VDDPLL straps, and its three M9 VSS straps are
block pins drawn to the south edge like VDDPLL's, so the PLL's return has
feed points of its own. Without them its 4 mA reached the core grid through
the few vias at the edge of its grid, and VSS dropped 7.62% at the PLL (run
005).

.. list-table:: Static drop budget
   :header-rows: 1

   * - net
     - limit
     - at 0.7 V
   * - VDD, VSS
     - 2.5%
     - 17.5 mV
   * - VDDPLL
     - 2%
     - 14 mV

The drop is computed at the workload's power. Each SRAM counts 2.5 mW at full
access and the PLL 2.8 mW (4 mA at 0.7 V). The kit's SRAM Liberty carries its
own clock energies, so the SRAM view reaches sign-off as a run-time copy
without its power groups, and the PLL's own Liberty has none. The macros then
count once, 24 x 2.5 + 2.8 = 62.8 mW. The SRAMs alone draw about 86 mA from
VDD, all of it in the two clusters along the south edge, where the M5 straps
cross every SRAM and the M8 and M9 straps feed them from above. The PLL's 4 mA
within 14 mV allows 3.5 ohm from the feed to its pins.

Routing
-------

Signal nets are routed on M2 to M7, and the clock trunk on M6 and M7. M8 and
M9 carry the supply straps alone. Global routing counts less room on the
crowded lower layers. M6 and M7 carry no cell pins, and over the SRAMs M6 is
the only east-west layer, so both keep only a small reserve.

.. list-table:: Tracks held back in global routing
   :header-rows: 1

   * - layer
     - share held back
   * - M2
     - 50%
   * - M3
     - 40%
   * - M4
     - 20%
   * - M5
     - 25%
   * - M6, M7
     - 5%

M4 holds back a fifth rather than the usual 30%, because with 30% global
routing overflowed on M4 alone at the mouths of the SRAM channels.

Global routing does not follow slack (``-critical_nets_percentage 0``). Routes
that follow slack take the late nets, the SRAM read data among them, onto M6,
the horizontal layer of least resistance and the only east-west layer over the
macro row, where one to four gcell edges then ran one track over. On three
trees the repaired global routes ended with one or two edges over capacity
without slack, against three or four with it, and timing on the global routes
stayed met after repair (run 028). The repair on global routes runs in up to
three rounds, each routing the changed nets again.

Detailed routing starts only from repaired global routes with at most four
gcell edges over capacity, the guard that the flow applies. The aim is none.

Resets, modes and scan
----------------------

.. list-table::
   :header-rows: 1

   * - reset
     - asserted by
     - released
     - clears
   * - ``core_reset``
     - ``rst_n`` low, the PLL in reset or lock low, asynchronously
     - third ``core_clk`` edge after all three clear
     - every core register but the configuration sets, the owed-beat count
       and the request serial number
   * - ``core_cold_reset``
     - a ring reset, with ``core_reset``
     - with ``core_reset``
     - what survives a warm reset
   * - ring reset
     - ``ring_rst_n`` low, asynchronously
     - on ``ring_clk``, through its synchronizer
     - ring node and ring registers, which put the PLL in reset

The ASAP7 scan flop has no asynchronous reset, so every datapath and control
flop resets synchronously on ``core_reset`` (active high). The synchronizer
holds ``core_reset`` for two clock edges after its inputs clear, so every
synchronous reset takes effect even when the clock was stopped through the
reset. Only the reset synchronizers, the cold reset's register, the
handshake outputs' enables and the lock-loss latch use asynchronous flops. The
latch is set by any drop of lock while the PLL is out of reset and is cleared
from the ring. The cold reset's register is set by ``ring_rst_n`` and cleared
on the edge on which the warm synchronizer releases ``core_reset``. Each ready
and valid output of the core domain is its register gated by an enable that
the PLL reset clears at once and the first core edge in reset sets, because
the PLL reset stops the clock before a synchronous reset can clear the
register.

The modes are ``func`` and ``shift``, each with its own SDC. In ``shift``,
``scan_mode`` selects ``scan_clk`` at both clock multiplexers, so every chain
shifts on one clock. It also holds the PLL in reset with its configuration
pins at their reset values, and bypasses the reset synchronizers.

Scan has 8 chains from ``scan_in[i]`` to ``scan_out[i]``, balanced by flop
count and stitched by placement after the first global placement. A lockup
latch is placed wherever a chain passes between the ring and the core trees,
whose insertion delays differ. It takes its clock from ahead of the clock gate
of the flop before it, which ``scan_en`` holds open in the shift, so that no
clock gate clocks a latch and the clock tree may copy every gate. A
synchronizer's first stage stands right before its second stage where it
drives only that stage's data input, through an inverter at most. The
asynchronous flops stay off the chains, and no chain ends on a synchronizer's first stage. Clock
gates are ICG cells behind ``vdec_clock_gate`` with their test enable on
``scan_en``, so gated flops shift. ``scan_en`` gets a buffer tree. Until the
chains are stitched, ``scan_out`` is tied low in the RTL.


Spare cells
-----------

Spare groups are placed after the first global placement and before the
chains are stitched: 34 on a grid of 2 rows and 17 columns over the logic
band, and 3 in each gap between an SRAM cluster and the PLL keep-out, where
the south port registers sit. Two groups a gap would leave the gap's corners
up to 25.6 um from the nearest group. A group stands fixed on free sites of
one row and holds:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - connection
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - drives ``spare_<g>_low``
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - inputs on ``spare_<g>_low``, output open
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - as above
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - as above
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - as above
   * - ``BUFx4f_ASAP7_75t_R``
     - 1
     - as above
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - D on ``spare_<g>_low``, clock on the core clock net after the bypass
       multiplexer, stitched into the nearest chain

The gates, the tie cell and its net are dont_touch. The flop is left free for
the tree builder, which hangs it on its tap with the other registers, and a
flop taken by a later ECO is already on a chain. The project's spare check
counts the groups and their cells, checks the tie-offs, the open outputs and
the flops on the chains, and measures the largest distance from a register
to its nearest group against 25 um. The starting utilization at the
floorplan does not count the spares, which come later.

Metal-only ECOs
---------------

A functional change on a routed release can be made in metal alone with the
spare groups, as ECO 3 was on release 2.0. The logic of the RTL change is
mapped by hand onto spare gates and spare flops, written as a connection
list in eco/. A line names an instance, a pin and the net that the pin goes
onto. A spare's input leaves its group's tie net, a spare's output drives a
net that the stage creates if it is new, and a design cell's pin moves from
the net that its line names after ``from``. A design gate that the change
leaves without loads stays in place with its output open. The mapping reuses
nets of the release wherever one already carries a term of the new logic,
each found by evaluating the netlist's cells on every value of the registers
behind it.

The metal-only stage (eco/metal.mk) runs on the release's routed database
in three steps, each with a database or DEF of its own. ``METAL_LIST`` names
the connection list and ``METAL_BUILD`` the ECO's build folder, and the steps
are the targets ``metal-edit``, ``metal-route`` and ``metal-join``.

#. Edit. The release's database is read and globally routed again with the
   fill in place (``global_route -start_incremental``). The listed spares and
   their groups' tie nets lose dont_touch, each line is applied after its
   present net is confirmed, and the wires of every net that the list touches
   are destroyed. ``global_route -end_incremental`` then routes the touched
   nets, and its count of gcell edges over capacity is the step's figure. The
   edited layout is written as DEF with the touched nets unrouted, with the
   lists of touched nets and dont_touch objects.
#. Route. A scratch session reads that DEF. Every net that the list does not
   touch becomes special, its wires special wires of the same shapes, so the
   router can neither move nor reroute it. The touched nets are routed
   globally and in detail with the release's layers and adjustments, and the
   session writes its DEF.
#. Join. The touched nets' wiring from the scratch DEF replaces their
   unrouted entries in the edited DEF, every other net statement of which
   must equal the release's, or the step stops. The joined DEF is read into
   a new database, dont_touch is set again on every object that had it in
   the release, the router's rule check runs on the whole layout and must
   find nothing, and the joined database and its DEF are written.

With the empty list eco/baseline.connections, the stage is the baseline of
the release: it must change no wire, and its edit step's count of edges over
capacity is the figure that an ECO on that release may not exceed.
``make metal-baseline`` runs it on the release's routed database and
requires the joined DEF to equal the release's, and ``make signoff`` runs it
after the sign-off run.

Setup, hold and slew on the new paths are met with the spares and wiring
alone (a spare buffer or an inverter pair as a repeater or a delay, or a
nearer group), since no cell can be placed. ``metal-final`` writes an ECO's
final database, DEF, netlist, parasitics and GDS as the release's final
stage does, ``metal-paths`` times the paths through the used spares on
sign-off's parasitics, and ``metal-images`` draws the spares used and the
touched nets. The sign-off configuration of an ECO freezes the release's
placement, base layers, pins, outline and clock tree, and the supply layers
M8 and M9 with their vias, and its netlist except the cells that the list
names. Its goal on rerouted nets is the count of nets that the list touches.

The ECO is proved equal to the changed RTL in the release's two steps
(``metal-equivalence``). The release's placed netlist with the list applied
(a net that the placed netlist lacks is traced back through the buffers
added after placement) is proved equal to the changed RTL with ``scan_en``
at 0, in a copy where the spare flop that holds a new register takes that
register's name (``METAL_RENAME``), since the check pairs registers by name
or behaviour and finds no partner for a renamed one. The ECO's routed
netlist is then proved equal to the placed one register by register.

RTL freeze
----------

Release 1.0's RTL was frozen at commit 4857e04, the last change that the
sign-off runs called for (the reset bypass multiplexer of run 005). Release
2.0's RTL is release 1.0's with the far-fetch cycle counter of ECO 1 (run 014)
applied in place, frozen at the commit that applied it (f8eae1d). Release
3.0's RTL is release 2.0's with ECO 3's change (``SET_WRITE_CONFLICT``)
applied in place, so rtl/ holds release 2.1's function, and the freeze moves
to the commit that folds it in (33ef0fc). Release 4.0's RTL is release 3.0's
with the two port changes of the fast grade (section Timing budgets), and the
freeze moved to the commit that made them (5cde782). Release 4.1's RTL is
release 4.0's with the handshake outputs held low while the PLL is in reset
and the cold reset released with the core reset, and the freeze is at
658577d. The RTL stays in rtl/ and is changed in place. After the freeze a change is made only for a cause that
can be shown: a line of a report, a finding of the design review or a
failing test. Its commit message cites that cause, the table below lists it,
and it comes with a test that failed before it. The flow scripts,
constraints and tests are not frozen and change as closure needs. A change
that is asked for as an ECO on a routed layout is the exception: it is a script
on the frozen database, such as the metal-only stage (section Metal-only
ECOs), with its own sign-off configuration and the same limits.

The outline is fixed with the RTL. The core is 406.782 x 81.27 um with
margins of 2.16 um (die 411.102 x 85.59 um, 35,186 um2, aspect 5.005), the
rectangle that run 004 derived at 52% starting utilization. The flow settings
hold these numbers, so a change of synthesis settings no longer moves the die.
The floorplan stage and the CI floorplan check report the starting
utilization that the netlist gives on this outline against the planned 52%.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - commit
     - unit
     - cause
     - test that failed before
   * - 5cde782
     - fill unit, top (header port)
     - design review H1: ``fetch_ready`` to ``fetch_serial`` was the worst
       setup path at SS at 0.800 ns (+21.0 ps in sign-off, -36.9 ps before
       the placement's repair), and ``hdr_valid`` reached the header's data
       registers' enables (run 034)
     - none: the function and the cycle figures stay, which the locked
       bench, its mutants and coverage showed on the changed RTL (run 034)
   * - 81844b3, 658577d
     - clock and reset block, top, intake, fill unit, reconstruction
     - the handshake outputs kept their registers' values while the PLL was
       in reset, so the neighbours transferred on the first edge after the
       clock returned, and the cold reset was released on the third edge of
       an unlocked PLL (run 037)
     - the testbench's monitor of the handshake outputs in reset, its cold
       reset with a held fetch request in ``ring_reset`` and its
       ``PLL_CONTROL`` restarts in ``lock_drop``, and the unit bench's
       assertion on the cold reset's release (run 037)

Verification
------------

The self-checking testbench runs on the RTL against the reference model's
vectors, once for each run below, and ends with ``BENCH PASS``. Sign-off runs
the same bench on the synthesized and the final netlist. A fabric model
answers fetch requests in order and checks each against the expected list.
The ``FIGURE`` lines of the workload run become the sign-off goals
``bench_mb_cycles``, ``bench_bidir_mb_cycles``, ``bench_vector_latency`` and
``bench_bidir_vector_latency``.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - sustained P and B pictures in both motion and DCT types, against a
       fabric that returns one beat a cycle. Prints ``mb_cycles``,
       ``bidir_mb_cycles``, ``vector_latency``, ``bidir_vector_latency`` and
       the row averages of P and B pictures, and gives the activity for power
   * - ``intra``
     - intra macroblocks, no prediction and no window moves
   * - ``backpressure``
     - random gaps and backpressure on every valid/ready port
   * - ``far_pan``
     - a pan with a far vector and a fabric latency longer than a strip's lead
       time, and far blocks above and left of the picture whose luma rows
       cross line -64
   * - ``far_both``
     - bidirectional macroblocks with both blocks far, fabric latency 200
       cycles, under a progress watchdog
   * - ``far_strip``
     - a far forward block in a bidirectional macroblock whose backward block
       needs a new strip that the previous macroblock still reads
   * - ``chroma_beats``
     - back-to-back chroma fill beats accepted one a cycle
   * - ``latency``
     - header and coefficients offered in the same cycle after idle, single
       and bidirectional, against 24 and 32 cycles
   * - ``warm_reset``
     - ``rst_n`` in mid-traffic with fetches outstanding and ``fill_valid``
       held, the owed-beat drain, a fill, a header and a ring access in the
       first cycle after reset, and re-pairing of the streams by sequence
       number
   * - ``lock_drop``
     - lock dropped for 3 ns and for 1 us with fetches outstanding,
       ``LOCK_LOST`` and recovery, then 8 ``PLL_CONTROL`` restarts in P and
       B traffic with far rows at 60% ``fetch_ready`` and 50%
       ``recon_ready``
   * - ``ring_reset``
     - a cold reset in mid-traffic with scan shift and four capture cycles
       inside it, after which ``ring_out_frame`` must stay low, ring access
       while the core is in reset,
       a refused PLL configuration write, reprogramming and restart, and
       ring accesses on ``scan_clk`` in ``scan_mode`` with ``ring_clk`` parked
       high and the core held in reset, then ``rst_n`` raised and lowered in
       ``scan_mode`` while ``PLL_CONTROL`` holds the PLL, and last a cold reset
       while a strip request is held by ``fetch_ready``, after which two P
       macroblocks must complete
   * - ``config_sets``
     - pictures alternating between the configuration sets, writes to the idle
       set while the other is in flight, a sequence mismatch, writes to a set
       in flight in its pairing cycle, the next and the first counted cycle
       (``SET_WRITE_CONFLICT`` clear, clear and set) and the flag's clearing,
       and core reads at a 5 MHz core clock, each followed by a
       ``PLL_CONTROL`` write

In every run a monitor holds the five handshake outputs low at every
instant from each stop of the PLL (power-up, ``ring_rst_n`` low,
``PLL_CONTROL`` written 1) until the core has left reset, and bars a transfer
on every core edge in reset but the first one after ``rst_n`` falls or lock
drops with the clock running. Power-up follows the integration notes'
sequence, with every port offered a transfer before the core clock first
runs. A unit bench of the clock and reset block, the ring node and the
registers (``make support-unit``) asserts that ``core_cold_reset`` falls only
on the edge on which ``core_reset`` falls.

Every run takes the PLL configuration of its core clock from
``+pll_config`` (hex, such as ``+pll_config=0032``), and the reset value
0x002D without it. The bench writes the configuration while ``PLL_CONTROL``
is 1 before each cold start, checks the measured core period against it,
and times its waits, watchdog and searches in cycles of that period. Every
run of the sign-off configuration carries ``+pll_config=0032``, so the bench
figures, the gate-level runs and the workload's activity for power come from
the fast grade, and the core period check holds the workload's measured
period to 0.800 ns. ``make grade-runs`` runs all twelve at 0x002D and 0x0032
on the RTL and on the final netlist outside sign-off. The cycle figures do
not depend on the configuration. The six faults of the sign-off configuration
(tests/faults/) are variants of the ``SET_WRITE_CONFLICT`` logic that the
bench must fail.

The four-state reset check (tests/reset_x/) runs in the four-state simulator.
It fails if any control output is unknown after reset, or if the PLL's reset
and configuration pins move through ``func``, 2,000 shift cycles and ``func``
again with ``ring_rst_n`` high. A scan shift simulation passes a pattern
through every chain. The CI floorplan check holds the placed design to the
utilization, region densities, keep-outs, pin sides, macro orientation,
routing layers and chains above. The remaining figures are judged by the
sign-off command. The design review lists the finding that each run covers and
whether it has passed.

Mutant survivors
~~~~~~~~~~~~~~~~

Each mutant that survived a draw of the sign-off command is answered by a
run that fails on it. A run was seen to fail on each one below, applied by
hand to a copy of the RTL, and to pass on the RTL.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes, and why no run saw it
     - run that fails on it
   * - ``u_winfill.far_start_high_next[4]`` stuck at 0
     - The register holds the upper bits (13:6) of a far block's first line
       plus one, and gives the upper bits of each far row whose line crosses
       a multiple of 64. Bit 4 of that sum is set only for crossings of lines
       -1024 to -64, or of 1024 and above, and the far rows of the earlier
       vectors lay within lines -2 to 53. Far rows left of the picture were
       already in ``far_pan``, ``far_strip`` and ``lock_drop``.
     - ``far_pan``: a frame and a field-motion block at ``mb_y`` 0 with
       vertical vectors of -255 and -127 half pels, near the end of MPEG-2's
       range, whose luma rows run from line -65 to -55 and -53
   * - ``u_clkrst.u_cold_reset_mux.select`` stuck at 0 at the inverter of the
       core reset multiplexer
     - The three reset multiplexers share their select net. With the
       inverter's input at 0 the core reset in ``scan_mode`` is ``rst_n`` low
       or the synchronized reset, which the held PLL keeps asserted, so the
       core never leaves reset in ``scan_mode``. No run raised ``rst_n`` in
       ``scan_mode``.
     - ``ring_reset``: the ready outputs must rise one ``scan_clk`` edge
       after ``rst_n`` rises in ``scan_mode``, and fall one edge after it
       falls
   * - lower bound of ``u_regs.set_hit[0]`` (address 0x10) removed
     - Address 0x00 then decodes as set 0's ``PICTURE_CONTROL``. The ring
       node raises a core request only for a core address and keeps the
       frame until the acknowledge, but gives up after 12 ring cycles. The
       next frame can be in the node about 40 ring cycles after the last
       byte of the first. At a core clock below about 8 MHz, and then only at
       some phases, the core samples the request before it falls and serves
       it two edges later, with that next frame's address, write bit and
       data, so a write to ``PLL_CONTROL`` lands in set 0. No run ran the
       core that slowly.
     - ``config_sets``: six core reads at 5 MHz, at phases 35 ns apart, each
       followed by a ``PLL_CONTROL`` write of 0x3C00, then both sets read
       back at 1.125 GHz

The interface specification states the node's limit of 12 ring cycles,
after which a core access is refused with error and ``CORE_IN_RESET_ACCESS``
although the core is not in reset, and that a late core request may carry the
next frame. ``config_sets`` therefore accepts either a served read with the
register's value or a refused read of zero. It also states that in
``scan_mode`` the core reset follows ``rst_n`` alone, which the ``ring_reset``
check above relies on.
