Interface of mpi_engine
=======================

This is what the east and west neighbors, the host and the tester see of the
engine. Algorithm, stream contract and output timing are in the
specification (MPI correction and depth engine, sections Stream and framing
and Output timing).

Ports
-----

===================  ====  =====  ======  ==========================================
Port                 Dir   Width  Clock   Meaning
===================  ====  =====  ======  ==========================================
``clk``              in    1              core clock, 115 MHz
``rst_n``            in    1              core reset, active low, asynchronous
``pclk``             in    1              APB clock, 50 MHz
``presetn``          in    1              APB reset, active low, asynchronous
``in_valid``         in    1      clk     a pixel is on ``in_data``
``in_sof``           in    1      clk     first pixel of a frame, ignored without ``in_valid``
``in_eol``           in    1      clk     last pixel of a line, ignored without ``in_valid``
``in_data``          in    52     clk     Q2, I2, Q1, I1 (13-bit two's complement, I1 at bit 0)
``out_valid``        out   1      clk     a result is on the outputs
``out_sof``          out   1      clk     result for pixel (0, 0)
``out_eol``          out   1      clk     result for the last pixel of a line
``out_depth``        out   16     clk     depth in units set by ``RANGE_SCALE``
``out_conf``         out   8      clk     confidence, 0 to 255
``out_class``        out   2      clk     0 plain, 1 resolved, 2 discarded, 3 invalid
``apb_psel``         in    1      pclk    APB select
``apb_penable``      in    1      pclk    APB enable
``apb_pwrite``       in    1      pclk    APB direction, 1 for a write
``apb_paddr``        in    12     pclk    byte address
``apb_pwdata``       in    32     pclk    write data
``apb_prdata``       out   32     pclk    read data, valid with ``apb_pready``
``apb_pready``       out   1      pclk    transfer done
``apb_pslverr``      out   1      pclk    transfer failed, valid with ``apb_pready``
``scan_en``          in    1              scan shift enable, 0 in functional mode
``scan_mode``        in    1              test mode, 0 in functional mode
``scan_in``          in    9              chain inputs, 0 to 7 on clk, 8 on pclk
``scan_out``         out   9              chain outputs
===================  ====  =====  ======  ==========================================

In cycles without ``out_valid``, every output of the depth stream is 0. While
``rst_n`` is low, all outputs of the depth stream are 0.

Registers
---------

The registers are 32 bits wide and selected by ``apb_paddr[11:2]``; bits 1:0
are ignored. Unused bits read 0 and ignore writes. An access to an address
that is not listed ends with ``apb_pslverr``, reads 0 and changes nothing.

=======  ===============  ======  ==========================================
Offset   Register         Access  Reset
=======  ===============  ======  ==========================================
0x000    ``ID``           RO      0x4D50_4931
0x004    ``CTRL``         RW      0x0000_0001
0x008    ``STATUS``       RW1C    0x0000_0000
0x00C    ``FRAME_SIZE``   RW      0x01E0_0280 (480 rows, 640 columns)
0x010    ``LINE_PERIOD``  RW      0x0000_077C (1,916 cycles)
0x014    ``THRESHOLD``    RW      0x0000_009A (154)
0x018    ``EDGE``         RW      0x0060_0200 (cosine 96, amplitude 512)
0x01C    ``RANGE_SCALE``  RW      0x0000_1388 (5000)
0x020    ``CONFIDENCE``   RW      0x2000_0004 (tolerance 8192, minimum 4)
=======  ===============  ======  ==========================================

A write to ``ID`` is ignored and ends without error.

Fields
~~~~~~

===============  =====  ================  ===============================================
Register         Bits   Field             Meaning
===============  =====  ================  ===============================================
``CTRL``         0      ``ENABLE``        frames are processed; a frame starting while clear is ignored
``CTRL``         1      ``BYPASS``        no pixel is an edge pixel; every pixel keeps its raw phasor
``STATUS``       0      ``CONTRACT_ERR``  a frame broke the input contract and was dropped; write 1 to clear
``STATUS``       1      ``CONFIG_ERR``    a frame started with illegal settings and was ignored; write 1 to clear
``STATUS``       2      ``BUSY``          a frame is in progress (read only)
``FRAME_SIZE``   9:0    ``WIDTH``         pixels a line, 4 to 640
``FRAME_SIZE``   24:16  ``HEIGHT``        lines a frame, 2 to 480
``LINE_PERIOD``  15:0   ``LINE_PERIOD``   cycles from one line start to the next, even, 2W+32 to 65534
``THRESHOLD``    7:0    ``T``             dominance threshold in 1/256
``EDGE``         14:0   ``EDGE_AMP``      amplitude step threshold
``EDGE``         23:16  ``EDGE_COS``      phase step threshold in 1/256, below 128
``RANGE_SCALE``  15:0   ``RANGE_SCALE``   two thirds of the unambiguous range in depth units
``CONFIDENCE``   7:0    ``CONF_MIN``      a lower confidence gives class 3
``CONFIDENCE``   31:16  ``UNWRAP_TOL``    largest unwrapping error that keeps the confidence
===============  =====  ================  ===============================================

Every field but the ``STATUS`` bits is copied at the start of a frame, so a
write takes effect at the next ``in_sof``. A read returns the register, not
the copy in use.

``BUSY`` is 1 from two cycles after the arrival of an accepted ``in_sof``
until 2P+32 cycles after the last line of the frame started, and is 0 within
two cycles of the offending input of a dropped frame. ``CONTRACT_ERR`` and
``CONFIG_ERR`` are set within three cycles of the offending input or of
``in_sof``. A frame that is ignored (``ENABLE`` clear or illegal
settings) never shows ``BUSY``.

Host access
-----------

An access takes the APB access phase and ends with ``apb_pready`` once it has
been carried out on ``clk``. The host samples ``apb_pready`` high 2 ``clk``
plus 4 ``pclk`` to 3 ``clk`` plus 5 ``pclk`` cycles after the ``pclk`` edge
that samples the setup phase, and up to 3 ``clk`` cycles later when the access
follows the previous one at once, because a new request waits for the
previous acknowledge to fall. The
write has taken effect in the core when ``apb_pready`` is seen, and the read
data is the register's value in the ``clk`` cycle of the access.

Where requests can meet:

* ``STATUS``: when the engine sets a bit in the same ``clk`` cycle as a write
  of 1 clears it, the bit stays set.
* A write that lands within one ``clk`` cycle of the arrival edge of
  ``in_sof`` may or may not be in that frame's copy. A write that lands
  earlier is in it.
* While ``rst_n`` is low, or the bridge has not yet seen it rise, an access
  ends with ``apb_pslverr`` and changes nothing.
* While ``presetn`` is low, ``apb_pready`` is low. An access that is on the
  bus while ``presetn`` is low, or in the 4 ``pclk`` cycles after it rises, is
  carried out once the bridge has left reset. A write whose request was in
  flight when ``presetn`` fell may or may not be done, and a read in flight
  is lost to a host that abandons it.

Resets
------

=============  ===========================  =====================================================
Reset          Minimum low time             Effect
=============  ===========================  =====================================================
``rst_n``      4 ``pclk`` + 4 ``clk``       registers to reset values, pipeline emptied, outputs 0
``presetn``    4 ``pclk`` + 4 ``clk``       APB bridge idle, ``apb_pready`` low while low
=============  ===========================  =====================================================

Both resets may be asserted at any time, alone or together, in any cycle of a
transfer between the clocks. After ``rst_n`` rises, the engine waits for the
next ``in_sof``; pixels before it are ignored.

Test mode
---------

With ``scan_mode`` at 1, the reset synchronizers are bypassed so the tester
controls the flops' resets from ``rst_n`` and ``presetn`` directly. With
``scan_en`` at 1, every clock gate is open and the scan flops shift from
``scan_in`` to ``scan_out``. Both are 0 in functional use. With ``scan_mode``
at 1 the registers behind the SRAMs load the data being written instead of the
data read. The stream then follows the arriving row in place of the stored
ones, as the specification's section Scan test describes, and it matches
functional mode only for frames whose rows are all equal, with
``CTRL.BYPASS`` set, on every row but the last.

With ``scan_mode`` at 1 and ``scan_en`` at 0, the tester may stop ``clk``
and ``pclk``, pulse ``rst_n`` or ``presetn`` and restart the clocks. Every
flop with a reset holds its reset value from the fall of the reset, so the
first ``clk`` edge after the rise acts on reset state only. With ``scan_mode``
at 1, the first input sampled after ``rst_n`` rises is the one at the first
rising ``clk`` edge after the rise.
