Keyer interface
===============

The keyer has a video input on the west edge, a key output on the east
edge, and a register port, clocks, resets and test pins on the north edge.
Every port is synchronous to the clock named in the tables below, except
the two resets, which are asynchronous at the port and synchronized inside.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``clk_pix``
     - in
     - 1
     -
     - Pixel clock, 1.0625 GHz (941 ps)
   * - ``rst_pix_n``
     - in
     - 1
     - async
     - Pixel-domain reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - Register clock, 250 MHz, asynchronous to ``clk_pix``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register-domain reset, active low
   * - ``vin_valid``
     - in
     - 1
     - ``clk_pix``
     - Input sample valid, unbroken across a line's active pixels
   * - ``vin_sol``
     - in
     - 1
     - ``clk_pix``
     - Start of line, on the first pixel of a line
   * - ``vin_sof``
     - in
     - 1
     - ``clk_pix``
     - Start of frame, on the first pixel of the first line
   * - ``vin_luma``
     - in
     - 10
     - ``clk_pix``
     - Luma sample Y, unsigned
   * - ``kout_valid``
     - out
     - 1
     - ``clk_pix``
     - Output sample valid
   * - ``kout_sol``
     - out
     - 1
     - ``clk_pix``
     - Start of output line
   * - ``kout_sof``
     - out
     - 1
     - ``clk_pix``
     - Start of output frame
   * - ``kout_key``
     - out
     - 10
     - ``clk_pix``
     - Shaped key, zero while ``kout_valid`` is low
   * - ``kout_shadow``
     - out
     - 10
     - ``clk_pix``
     - Shadow key, zero while ``kout_valid`` is low
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - Register request
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - Write when high, read when low
   * - ``reg_addr``
     - in
     - 6
     - ``clk_reg``
     - Register address (word address)
   * - ``reg_wdata``
     - in
     - 16
     - ``clk_reg``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - Acknowledge, one clock long
   * - ``reg_rdata``
     - out
     - 16
     - ``clk_reg``
     - Read data, valid with ``reg_ack``, zero otherwise
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode: reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 8
     - both
     - Scan chain inputs, chains 0 to 6 on ``clk_pix``, chain 7 on ``clk_reg``
   * - ``scan_out``
     - out
     - 8
     - both
     - Scan chain outputs, low in the RTL until scan is stitched

The flags ``vin_sol`` and ``vin_sof`` count only in a cycle in which
``vin_valid`` is high, and ``vin_sof`` only together with ``vin_sol``.
The output flags follow the same rule: ``kout_sol`` and ``kout_sof`` are
high only with ``kout_valid``.

Register port
-------------

The host holds ``reg_req`` high with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable until it samples ``reg_ack`` high. The keyer takes a
request in a cycle in which ``reg_req`` is high and ``reg_ack`` is low. It
then drives ``reg_ack`` high for exactly one clock, in the next cycle, with
``reg_rdata`` holding the read data (zero for a write). A request that is
still high in the acknowledge cycle is not taken again, so the host can keep
``reg_req`` high and present the next request from the cycle after
``reg_ack``. At most one access completes every two ``clk_reg`` cycles.

For example, a host that raises ``reg_req`` for a read of ``ID`` in cycle 0
sees ``reg_ack`` high and ``reg_rdata`` = 0x4B0D in cycle 1 (HTAPS = 13). If
it presents a write of ``CLIP`` in cycle 2, the write is taken in cycle 2 and
acknowledged in cycle 3.

Register map
------------

Settings are written into staging registers. Writing ``CTRL`` with
``UPDATE`` set requests a transfer, and the whole staged set is copied into
the active settings at the next start of frame taken on the video input.
PENDING clears within 10 ``clk_reg`` cycles of that start of frame.
Reads return the staged values, not the active ones. Unused bits read as
zero. Staging registers are not reset, so software writes every setting
before its first ``UPDATE``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``CTRL``
     - rw
     - [0] ENABLE, [1] FILTER_EN, [3:2] MORPH (0 off, 1 erode, 2 dilate,
       3 off), [4] SHADOW_EN, [5] KEY_INVERT (1 inverts the key, not reset,
       reads back as written), [15] UPDATE (write 1 to request a transfer,
       reads as PENDING)
   * - 0x01
     - ``STATUS``
     - r, w1c
     - [0] PENDING (read only), [1] WRITE_DROPPED, [2] LONG_LINE,
       [3] BAD_WIDTH, [4] WIDTH_CHANGE, [5] SHORT_PERIOD, [6] EARLY_SOF,
       [7] EXTRA_LINE, [8] LINES_LOW
   * - 0x02
     - ``FRAMES``
     - r
     - [15:0] starts of frame taken since the pixel-domain reset, modulo 2^16
   * - 0x03
     - ``ID``
     - r
     - [15:8] 0x4B, [3:0] HTAPS
   * - 0x04
     - ``CLIP``
     - rw
     - [9:0] clip level, same scale as Y
   * - 0x05
     - ``GAIN``
     - rw
     - [15:0] gain, unsigned 8.8
   * - 0x06
     - ``LINES``
     - rw
     - [11:0] active lines per frame, 3 to 4095
   * - 0x07
     - ``SHADOW_X``
     - rw
     - [5:0] horizontal offset dx, two's complement; used clamped to -16..+16
   * - 0x08
     - ``SHADOW_Y``
     - rw
     - [1:0] vertical offset dy; 3 is used as 2
   * - 0x09
     - ``SHADOW_LEVEL``
     - rw
     - [7:0] shadow level, unsigned 0.8
   * - 0x10 + i
     - ``HCOEF[i]``
     - rw
     - [11:0] horizontal tap i, unsigned 0.12, for i = 0 to HTAPS-1
   * - 0x20 + j
     - ``VCOEF[j]``
     - rw
     - [11:0] vertical tap j, unsigned 0.12, for j = 0 to 4

Any other address reads as zero, and a write to it is acknowledged and has
no effect. A write to a read-only register has no effect.

KEY_INVERT is new in release 1.2. In releases 1.0 and 1.1, ``CTRL`` bit 5
is not stored, so a write of it has no effect and it reads as zero.

``STATUS`` bits 1 to 8 are sticky and cleared by writing 1. Bits 2 to 8 are
set in the pixel domain and reach ``STATUS`` through the status transfer,
within 24 ``clk_reg`` cycles of the event. ``FRAMES`` follows by the same
transfer. The meaning of each error bit is given in the specification under
input rules.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Settings write (any staging register, ``CTRL`` included) while
       PENDING is set
     - Acknowledged and discarded, WRITE_DROPPED is set. A ``CTRL`` write
       with UPDATE set is discarded the same way.
   * - ``STATUS`` write while PENDING is set
     - Clears the bits written as 1, as at any other time.
   * - ``STATUS`` read in the cycle in which the status transfer delivers a
       new event
     - The read returns the value before the transfer. The bit is set from
       the next cycle.
   * - ``STATUS`` write of 1 in the cycle in which the transfer delivers the
       same bit
     - The bit stays set: a new event wins over the clear.
   * - UPDATE written while the pixel domain is in reset
     - Stays pending. The transfer takes place at the first start of frame
       after the pixel-domain reset ends.
   * - Any access while the register domain is in reset
     - Not taken. ``reg_ack`` stays low. The request is taken in the first
       cycle after the reset ends if ``reg_req`` is still high.
   * - Register-domain reset while an update is pending
     - If the pixel domain has not yet copied the settings, the update is
       cancelled and PENDING clears. If it has copied them, the copy stands.
       A start of frame on the port in the ``clk_pix`` cycle in which the
       register reset takes effect, or earlier, copies them; a later one
       does not. Staged values are kept in both cases.
   * - Pixel-domain reset falling 0 to 3 ``clk_pix`` cycles after a start
       of frame that takes an update
     - The update may stay pending, and the first start of frame after the
       reset then takes it again. With ``rst_pix_n`` falling in cycle a, a
       start of frame in cycle a+1 or a+2 is not taken.
   * - Back-to-back requests with ``reg_req`` held high
     - Each is taken once, one every two cycles, in the order presented.
   * - Start of frame in the cycle in which an update request becomes
       visible to the pixel domain
     - The order is free: the copy takes place at this start of frame or at
       the next. Software that needs a given frame waits for PENDING to clear
       and leaves at least 100 ns between its ``UPDATE`` write and the start
       of frame that should take it.

Resets
------

Each reset passes a two-flop synchronizer in its own domain, and its effect
starts at the third clock edge after the port falls and ends at the third
edge after it rises. While a domain is in reset, its clock must run.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_pix_n``
     - 16 ``clk_pix`` cycles
     - Video input ignored, ``kout_valid`` low and keys zero. The frame
       timing, the pipeline flags, the settings handshake, the status
       transfer and ``FRAMES`` are cleared. The active ENABLE is cleared, so
       the keyer stays disabled until the next update. Other active settings
       and the line memories keep their contents. The first frame taken after
       the reset starts with a start of frame.
   * - ``rst_reg_n``
     - 8 ``clk_reg`` cycles
     - ``reg_ack`` low and no request taken. PENDING, WRITE_DROPPED and the
       copies of the status bits and ``FRAMES`` are cleared. Staging
       registers keep their contents. The pixel domain is not disturbed.
       ``FRAMES`` reads 0 until the status transfer brings the count again,
       within 24 ``clk_reg`` cycles of the reset's end.

For ``rst_pix_n`` falling in cycle a, cycles a to a+2 still behave
normally and the outputs are zero from cycle a+3. From a state in which the
clock gates are closed, as at power-up or after scan shift, ``kout_valid``,
``kout_sol`` and ``kout_sof`` are low from cycle a+4 and the keys are zero
from cycle a+5. For ``rst_pix_n`` rising
in cycle r, the input of cycle r+2 is the first one taken. For
``rst_reg_n``, the register domain is in reset at a ``clk_reg`` edge if the
port was low two edges before, a request is taken at the first edge out of
reset, and an acknowledge already issued before the reset completes.

The minimum lengths cover the synchronizer, the registered reset term that
opens every clock gate while a reset is applied, and the round trip of the
settings handshake across the other domain. Both resets may be applied
together, and in any order, once each domain has been reset since
power-up. At power-up the two must be low together for at least 16
``clk_pix`` cycles, because until a domain has been reset its power-up state
reaches the other: ``STATUS`` can show events that never happened, and a
start of frame can take an update with random settings.
