Interface
=========

``kafue_corr`` has three input streams on its west edge, one output stream on
its east edge, an AXI4-Lite slave and an interrupt on its north edge, and the
clocks, resets and scan ports on its south edge. Every input is registered at
the boundary and every output is driven by a register.

Ports
-----

======================  =====  =====  ========  ==================================================
port                    dir    width  clock     function
======================  =====  =====  ========  ==================================================
``clk``                 in     1                core clock, 943 ps
``rst_n``               in     1      clk       core reset, synchronous, active low
``axil_clk``            in     1                register clock, ``clk`` divided by two
``axil_rst_n``          in     1      axil_clk  register reset, synchronous, active low
``fm_valid``            in     1      clk       first-map beat offered
``fm_ready``            out    1      clk       first-map beat taken
``fm_data``             in     128    clk       first-map pixel, channel ``c`` in bits ``8c+7:8c``
``sm_valid``            in     1      clk       second-map fill beat offered
``sm_ready``            out    1      clk       second-map fill beat taken
``sm_data``             in     128    clk       second-map pixel, channel ``c`` in bits ``8c+7:8c``
``cf_valid``            in     1      clk       coarse-flow beat offered
``cf_ready``            out    1      clk       coarse-flow beat taken
``cf_data``             in     32     clk       coarse flow, x in 15:0 and y in 31:16
``cost_valid``          out    1      clk       cost beat valid
``cost_data``           out    64     clk       cost beat
``s_axil_awvalid``      in     1      axil_clk  write address valid
``s_axil_awready``      out    1      axil_clk  write address ready
``s_axil_awaddr``       in     12     axil_clk  write byte address
``s_axil_wvalid``       in     1      axil_clk  write data valid
``s_axil_wready``       out    1      axil_clk  write data ready
``s_axil_wdata``        in     32     axil_clk  write data
``s_axil_wstrb``        in     4      axil_clk  write byte strobes
``s_axil_bvalid``       out    1      axil_clk  write response valid
``s_axil_bready``       in     1      axil_clk  write response ready
``s_axil_bresp``        out    2      axil_clk  write response, always OKAY
``s_axil_arvalid``      in     1      axil_clk  read address valid
``s_axil_arready``      out    1      axil_clk  read address ready
``s_axil_araddr``       in     12     axil_clk  read byte address
``s_axil_rvalid``       out    1      axil_clk  read data valid
``s_axil_rready``       in     1      axil_clk  read data ready
``s_axil_rdata``        out    32     axil_clk  read data
``s_axil_rresp``        out    2      axil_clk  read response, always OKAY
``irq``                 out    1      axil_clk  interrupt, active high, level
``scan_en``             in     1                scan shift enable, 0 in functional mode
``scan_in``             in     16               scan chain inputs
``scan_out``            out    16               scan chain outputs, 0 before scan insertion
======================  =====  =====  ========  ==================================================

A transfer on a valid/ready port takes place on a rising edge of ``clk`` at
which both signals are 1. Valid may be raised before or after ready, because
ready never waits for valid. The data must be held until the transfer. The
unit never accepts a transfer while the logic behind the port is in reset.
``cost_valid`` has no ready, so the receiver must take every beat on each
rising edge of ``clk`` at which ``cost_valid`` is 1.

Streams
-------

A level is processed as ``S = ceil(W / 58)`` vertical strips of the ``W`` by
``H`` frame. Strip ``s`` produces costs for the output columns ``58s`` to
``58s + Ws - 1``, where ``Ws = min(58, W - 58s)``. The three input streams
carry the strips one after the other, each strip in raster order (rows from
0 to ``H - 1``, columns from left to right within a row). There is nothing
between strips or levels on the wire.

============  ======================================  =========================================
stream        beats of strip ``s``                    beat ``k`` of a row
============  ======================================  =========================================
first map     ``H`` rows of ``Ws`` beats              pixel at column ``58s + k``
fill          ``H`` rows of 112 beats                 second-map pixel at column ``58s - 27 + k``
coarse flow   ``Hc = ceil(H / 2)`` rows of 33 beats   coarse flow at coarse column ``29s - 2 + k``
============  ======================================  =========================================

Fill beats for columns outside ``0`` to ``W - 1`` are placeholders, and
coarse-flow beats for coarse columns outside ``0`` to ``Wc - 1``, with
``Wc = ceil(W / 2)``, are placeholders too. Placeholders must be sent, and the
unit ignores their data. On the coarsest level (``CTRL.COARSEST`` set) the
coarse-flow stream is not read at all and ``cf_ready`` stays 0.

Coarse-flow components are signed 16-bit values with five fractional bits, in
pixels of the coarse level.

Cost beats
----------

Each output pixel leaves as seven beats on ``cost_valid``, one per window
column. Beat ``j`` (0 to 6) carries ``dx = j - 3``. The beats of one pixel leave
in order, one every four cycles (one every ``16 / LANE_MULTS`` cycles), as the
lanes finish each column, and pixels
leave in stream order without overlapping. The receiver must not rely on the
spacing of the beats, only on their order and the beat index in byte 7.

=============  ==================================================================
bits           contents
=============  ==================================================================
``8i+7:8i``    for ``i`` from 0 to 6, the INT8 cost of ``dx = j - 3``, ``dy = i - 3``
58:56          ``j``, the beat index
59             1 on the beats of the last pixel of a strip
60             1 on the beats of the last pixel of the level
63:61          0
=============  ==================================================================

Dependencies and latency
------------------------

The window of output pixel ``p = (x, y)`` of strip ``s`` is complete when all
of the following beats have been taken. Beat indices count from 0 at the
start of the strip in each stream.

* First map: beat ``y * Ws + (x - 58s)``.
* Fill: beats 0 to ``c(p) = min(112 H - 1, D(jl, wl))``.
* Coarse flow, unless the level is the coarsest: beats 0 to
  ``b(p) = 33 * min((wl + 1) >> 1, Hc - 1) + ((ul + 1) >> 1) - (29s - 2)``.

Here ``ul = min(x + 3, W - 1)``, ``wl = min(y + 3, H - 1)``,
``jl = ul - 58s + 3`` and ``D(j, w) = 112 (w + 8) + 48 + ceil(7 j / 4)``.
``(ul, wl)`` is the last warped sample of the window that lies in the frame.

The first cost beat of every pixel leaves no more than 36 cycles after the
rising edge at which the last of these beats is taken. This holds for any
pattern of valid on the input streams.

With every input stream offered at full rate, one pixel (one vector of 49
costs) leaves every 28 cycles in the interior rows of a strip.

Register map
------------

The registers are on ``axil_clk``. Addresses are byte addresses, and only
bits 11:2 are decoded. Addresses that hold no register read 0 and ignore
writes. Every response is OKAY. Byte strobes are honoured on writes.

=======  ===============  =====  ============================================
offset   name             reset  contents
=======  ===============  =====  ============================================
0x000    ``CTRL``         0      0 ``START`` (write 1 to start a level, reads 0),
                                 1 ``COARSEST``
0x004    ``FRAME``        0      11:0 ``WIDTH``, 27:16 ``HEIGHT``
0x008    ``QUANT``        0      7:0 ``SCALE`` (unsigned), 12:8 ``SHIFT``
0x00C    ``STATUS``       \-     0 ``BUSY``, 1 ``CORE_RESET``, read only
0x010    ``IRQ_STATUS``   0      0 ``DONE``, 1 reserved (reads 0) in the
                                 A stepping and ``CLAMP`` in the B stepping,
                                 2 ``START_ERROR``, write 1 to clear
0x014    ``IRQ_ENABLE``   0      0 ``DONE``, 2 ``START_ERROR``
=======  ===============  =====  ============================================

Unlisted bits read 0 and ignore writes.

In the B stepping ``IRQ_STATUS.CLAMP`` is set when the displacement of a
warped sample in the frame is clamped (specification, B stepping). It is
cleared by a write of 1 like the other bits, keeps its value through a core
reset, and has no enable, so it never raises ``irq``. Bit 1 of
``IRQ_ENABLE`` is reserved in both steppings.

Starting a level
~~~~~~~~~~~~~~~~

A write of 1 to ``CTRL.START`` starts a level when the core is idle and out
of reset, and ``WIDTH`` and ``HEIGHT`` are both in the range 8 to 2048, where
the values are those of the same write for ``CTRL`` and those already held for
``FRAME``. ``COARSEST``, ``WIDTH``, ``HEIGHT``, ``SCALE`` and ``SHIFT`` are
captured by the core at the start, so later writes affect only the next level.
``STATUS.BUSY`` reads 1 from the edge that accepts the start write until
``DONE`` is set.

A start that is refused (core busy, core in reset, or a frame size out of
range) sets ``IRQ_STATUS.START_ERROR`` and changes nothing else, so the
``COARSEST`` bit of the same write is not stored either.

A level ends when its last cost beat has left and every beat of its input
streams has been taken, placeholders and beats that complete no window
included. ``IRQ_STATUS.DONE`` is then set and ``BUSY`` falls on the
``axil_clk`` edge that follows the last cost beat, or, where the last input
beat is taken on the edge before the last cost beat or later, on the first or
second ``axil_clk`` edge after that beat. Input beats of the next level are
never taken before its start. ``irq`` is 1 while any bit of ``IRQ_STATUS`` is
1 together with the same bit of ``IRQ_ENABLE``. It follows a change of either
register by one ``axil_clk`` cycle.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A write and a read accepted on the same edge: the read returns the value
  from before the write.
* A write of 1 to an ``IRQ_STATUS`` bit on the edge at which the hardware sets
  it: the bit stays 1.
* A start write on the edge at which ``DONE`` is set: refused, and
  ``START_ERROR`` is set.
* Write address and write data may arrive in either order or together. The
  write takes effect on the edge at which the second of them is accepted.
  ``bvalid`` is 1 from that edge, so the response can be taken on the next
  edge. A new write address and data are not accepted while a response waits
  for ``bready``.
* A read address is not accepted while read data waits for ``rready``.
  ``rvalid`` and the read data are valid from the edge that accepts the
  address.

Resets
------

Both resets are synchronous and active low. Each is registered once in its own
domain, and that copy resets the logic one cycle after the pin. The ready and
valid outputs of each domain (``fm_ready``, ``sm_ready``, ``cf_ready`` and
``cost_valid`` on ``clk``, the AXI4-Lite ready and valid outputs and ``irq``
on ``axil_clk``) are cleared by the pin itself on the first edge at which it is
0, and stay 0 until the first edge after the registered copy is released. A
transfer can therefore still complete on that first edge, because the outputs
were 1 before it, and none completes on any later edge of the reset. A beat
taken on that edge is lost with the rest of the core's state. A register write
completed on that edge is lost with the rest of the register file, and it never
starts a level.

============================  =============================================================
event                         outcome
============================  =============================================================
``rst_n`` low alone           the level in progress is abandoned, every beat held inside is
                              lost and no further cost beat leaves. The register file keeps
                              its contents. A read accepted on an ``axil_clk`` edge shows
                              ``STATUS.CORE_RESET`` 1 and ``BUSY`` 0, and a start there is
                              refused, when ``rst_n`` was 0 at either of the two ``clk``
                              edges before it. A start taken on the edge at which the pin is
                              first seen at 0 is accepted and its level abandoned.
                              ``IRQ_STATUS.DONE`` is not set, but a level whose last cost
                              beat is taken on that first edge may or may not set it. The
                              streams restart from the beginning of a level with the next
                              start.
``axil_rst_n`` low alone      every register returns to its reset value, an access in
                              progress is dropped without a response. A level in progress
                              continues with its captured settings and sets ``DONE`` when
                              it ends, unless ``DONE`` falls due while the pin is 0 or on
                              the edge at which it is first seen at 1.
                              ``STATUS.BUSY`` reads 1 while that level runs.
both                          both of the above.
============================  =============================================================

The first transfer that the unit can accept after a reset ends is on the
second rising edge of its clock after the edge at which the pin is seen at 1.
