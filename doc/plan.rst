Hamadan-VDEC plan
=================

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
     - clock multiplexers, reset synchronizers, lock-loss latch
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
as columns: ``residual_valid``, ``residual_block[2:0]``,
``residual_column[1:0]`` and ``residual_values[35:0]`` (rows 0 to 3 of the
column, 9 bits each), with ``residual_ready`` from ``vdec_recon``. The DCT
type travels with the descriptor.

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
