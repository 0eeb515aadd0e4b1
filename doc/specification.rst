Vegreville-KEY specification
============================

Vegreville-KEY is a luminance keyer with key shaping. It takes one UHD luma
sample per clock at 1.0625 GHz and returns a shaped key and a shadow key for
every pixel, at a fixed latency of three lines plus K clocks. It is hardened
as one flat ASAP7 block, ``keyer``, with eight 2048x39 line memories. Ports
and registers are given in the interface document (``doc/interface.rst``);
this document gives the function, the frame timing, and the plan of the
hardware: pipeline, memories, clocking, scan and floorplan.

Function
--------

Each output pixel goes through five steps. The settings below are the
active settings of the frame (see Settings). Coordinates are x = 0 to W-1
across a line and y = 0 to LINES-1 down the frame. ``clamp(a, lo, hi)``
limits a to the range, and all divisions are shifts of non-negative
integers.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - Definition
   * - Key generator
     - d = max(0, Y - CLIP), p = d x GAIN, k = min(65535, p >> 2).
       With KEY_INVERT = 1, k = 65535 - min(65535, p >> 2).
       Y and CLIP are 10-bit codes, GAIN is u8.8, and k is u0.16 with Y
       taken as Y/1024.
   * - Horizontal filter
     - With T = HTAPS and c = (T-1)/2:
       s = sum over i of HCOEF[i] x k(clamp(x+i-c, 0, W-1), y),
       h = min(65535, (s + 2048) >> 12).
       With FILTER_EN = 0, h = k.
   * - Vertical filter
     - s = sum over j = 0 to 4 of VCOEF[j] x h(x, clamp(y+j-2, 0, LINES-1)),
       v = min(65535, (s + 2048) >> 12).
       With FILTER_EN = 0, v = h.
   * - Erode/dilate
     - MORPH = 1: e = minimum of v over the 3x3 window at (x, y);
       MORPH = 2: the maximum; MORPH = 0 or 3: e = v(x, y). Window
       coordinates are clamped to the picture as above.
       e is the shaped key.
   * - Shadow
     - dx = clamp(SHADOW_X, -16, 16), dy = min(SHADOW_Y, 2).
       src = e(x-dx, y-dy) where 0 <= x-dx < W and y-dy >= 0, else 0.
       sh = (SHADOW_LEVEL x src + 128) >> 8. With SHADOW_EN = 0, sh = 0.
   * - Output
     - ``kout_key`` = min(1023, (e + 32) >> 6),
       ``kout_shadow`` = min(1023, (sh + 32) >> 6).

The key generator truncates (p >> 2); every other step rounds half up, and
each result saturates before it is passed on, so a shaped key from 0xFFE0 to 0xFFFF gives 1023, never 0.
Coefficient sums may exceed 1.0; the saturation handles it. A unit's own
enable changes only the values, never the timing: the key keeps its
latency with the filter, erode/dilate or shadow switched off.

Key invert
~~~~~~~~~~

With KEY_INVERT (``CTRL`` bit 5) set, the dark parts of the picture cut the
hole instead of the bright ones. The key generator complements its
saturated u0.16 result (65535 minus the key is its bitwise complement), and
the soft filter, erode/dilate, the shadow and the output rounding then work
on the inverted key as on any other. Latency and throughput are the same with the bit set
or clear. The examples below assume the filter and erode/dilate off.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 18 18 34

   * - Y
     - CLIP
     - GAIN
     - k, invert off
     - k, invert on
     - ``kout_key``, invert on
   * - 64
     - 64
     - 1.0
     - 0x0000
     - 0xFFFF
     - 1023
   * - 940
     - 64
     - 2.0
     - 0xFFFF (saturated)
     - 0x0000
     - 0
   * - 320
     - 64
     - 1.0
     - 0x4000
     - 0xBFFF
     - 768

In the first row (0xFFFF + 32) >> 6 gives 1024, which saturates at 1023.
The third row is 49151/64 = 767.98, and the output rule rounds it half up
to (49151 + 32) >> 6 = 768.

Release 1.2 adds key invert to release 1.1. Releases 1.0 and 1.1 have no
such bit. They store no ``CTRL`` bit 5, read it as zero and never invert the
key.

Video timing
------------

A line starts at a start of line (SOL): a cycle with ``vin_valid`` and
``vin_sol`` high. A frame starts at a start of frame (SOF): an SOL with
``vin_sof`` high. The first line of a frame sets the frame's width W: the
number of consecutive cycles with ``vin_valid`` high from its SOL, ended by
the first cycle with ``vin_valid`` low or with a new SOL. Every later line of
the frame is taken as exactly the W samples of ``vin_luma`` in the W cycles
from its SOL, whatever ``vin_valid`` does in them. The line period P is the
number of cycles between the last two SOLs taken in the frame.

A legal input has a constant W and P within a frame, W even from 64 to
3840, at least 32 cycles of horizontal blanking (P >= W + 32), exactly LINES
lines in the frame, at most 65,534 cycles of line period, and at least
four line periods of vertical blanking (the next SOF at least 5P after the
frame's last SOL).

Output line y of a frame starts exactly K clocks after the SOL of input line
y+3 of the same frame: if that SOL is on the input port in cycle t, then
``kout_sol`` is high in cycle t+K, and ``kout_valid`` is high in cycles t+K
to t+K+W-1. ``kout_sof`` marks the first pixel of output line 0.

.. math::

   K = 43 + (HTAPS - 1)/2

which is 49 at the chosen HTAPS of 13. The last three output lines (LINES-3
to LINES-1) have no input line y+3, so the keyer issues them itself: output
line LINES-3 starts P + K cycles after the SOL of the frame's last input
line, and each of the other two one period P later. Output is the same in
every setting: K does not depend on the unit enables, offsets or
coefficients.

Between output lines, ``kout_valid``, ``kout_sol``, ``kout_sof``,
``kout_key`` and ``kout_shadow`` are all zero. The output is one pixel per
clock, so the keyer sustains 1.0625 Gpixel/s, which covers UHD 120p active
video (3840 x 2160 at a line period of 3935 clocks).

Settings
--------

The active settings are copied from the staging registers at an SOF that
finds an update pending (see the interface document). The copy takes place
while the first pixel of the frame waits in the second input register, so
every pixel of the frame uses the new settings, and all settings change at
once. With the active ENABLE low, frames are counted but not processed and
no output is produced. The first frame after an update that sets ENABLE is
processed in full.

KEY_INVERT is staged like the other ``CTRL`` bits. The staging bit is not
reset and reads back in ``CTRL``, and a write of ``CTRL`` while PENDING is
set is dropped with all its bits. The active bit
is copied at the SOF that takes the update. Like every active setting
except ENABLE, it keeps its value through a pixel reset. It has no effect
while the active ENABLE is low.

Input rules
-----------

The keyer checks each rule while it is enabled. A broken rule sets a sticky
bit in ``STATUS`` and has the effect below; the keyer never stops or needs
a reset because of it.

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - Bit
     - Case
     - Effect
   * - LONG_LINE
     - More than 3840 consecutive valid cycles from an SOL.
     - Samples past 3840 are ignored (W is at most 3840).
   * - BAD_WIDTH
     - The frame's first line gives an odd W, or W below 64.
     - The frame is dropped when its first line ends: no output until the
       next SOF.
   * - WIDTH_CHANGE
     - A later line's count of valid cycles (as for the first line) differs
       from W.
     - None: the line is still taken as the W samples from its SOL.
   * - SHORT_PERIOD
     - An SOL (not an SOF) less than W + 32 cycles after the previous SOL
       taken in the frame, or during the first line before W is known.
     - The SOL is ignored: it starts no line.
   * - EXTRA_LINE
     - An SOL (not an SOF) after the frame has taken LINES lines, up to the
       end of the frame's last output line.
     - The SOL is ignored.
   * - EARLY_SOF
     - An SOF before the previous processed frame has ended, that is before
       the last pixel of its output line LINES-1 has left, or while it still
       waits for lines.
     - The old frame is cut: ``kout_valid`` is low from cycle t+3, where t
       is the cycle of the new SOF on the input port, and the rest of the
       old frame is dropped. The new frame starts normally.
   * - LINES_LOW
     - LINES below 3 in the settings of a frame.
     - The frame is dropped: no output until the next SOF.

An SOL that is not an SOF while no frame is being taken (after a reset, or
after a dropped frame) is ignored and sets no bit. A few orders follow from
the rules and are stated here so that the model and the RTL agree:

- An SOL that ends the first line's valid run gives W as the count up to
  it, and is itself ignored with SHORT_PERIOD.
- A later line's valid count ends at valid low or at any SOL, ignored ones
  included, and is capped at 3840.
- Once the frame has taken LINES lines, EXTRA_LINE takes precedence over
  SHORT_PERIOD. The end of the frame's last output line is the cycle of its
  last pixel; after it, an SOL sets no bit.
- EARLY_SOF belongs to the old frame, so it is set even when the new SOF
  also takes an update that disables the keyer. A dropped or disabled frame
  is never cut.
- ``FRAMES`` counts every SOF taken outside the pixel reset, whether its
  frame is processed, dropped or cut.

When an early SOF also takes an update that clears ENABLE, the keyer's clock
keeps running until the cut has reached the output, so ``kout_valid`` still
falls in cycle t+3 (case 1 of the second review).

Pipeline
--------

Every unit takes one sample a clock. Output line y is computed while input
line y+3 arrives: the vertical filter looks two lines ahead and erode/dilate
one more. The horizontal windows look ahead (HTAPS-1)/2 pixels in the
horizontal filter, one in erode/dilate and 16 in the shadow generator, 21 in
all at HTAPS = 9, and 23 at HTAPS = 13.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 48

   * - Unit
     - Stages
     - Look-ahead
     - Notes
   * - Input registers
     - 2
     -
     - Capture at the west edge, then hold the first pixel while the
       settings are copied
   * - Key generator
     - 4
     -
     - Subtract and clamp, two-stage multiply, saturate and invert
   * - Horizontal filter
     - 5
     - (HTAPS-1)/2
     - Two-stage carry-save multiplies, two-stage adder tree, round
   * - Vertical filter
     - 7
     - 2 lines
     - Memory read and capture, tap select, multiply, add, round
   * - Erode/dilate
     - 3
     - 1 line, 1 pixel
     - Column min/max, row min/max, select
   * - Shadow generator
     - 3
     - 16 pixels
     - Tap select with range mask, multiply, round
   * - Output stage
     - 2
     -
     - Round both keys to 10 bits, saturate at 1023, zero when not valid

The stage counts add up to K: 2 + 4 + 5 + 7 + 3 + 3 + 2 = 26 register
stages, plus the look-ahead of 6 + 1 + 16 pixels, gives 49 at HTAPS = 13.

HTAPS is 13. The first synthesis at HTAPS = 9 gave 28,870 cells (run r01
in runs/), well short of the planned 50,000 placed cells, and a generic
trial synthesis put the step from 9 to 13 taps at about 6,000 cells, so the
largest allowed filter comes nearest the plan. K stays 15 clocks below the
limit of 64.

The first estimate of 50,000 placed cells is therefore not reached, and the
planned size is corrected to about 37,500 placed cells: run r05 placed
37,504 cells at HTAPS = 13 from 33,956 synthesized ones. The block is
neither padded nor cut to meet the old estimate.

The line-memory controller owns the frame timing. It counts W and P, counts
lines against LINES, and generates for each stage a line valid at that
stage's fixed offset from the SOL, W cycles long and extended by the stage's
look-ahead. During the extension the stage takes the edge sample again (the
register before it holds its last value), which gives the right-hand
border; the left-hand border comes from loading the whole tap window with
the first sample. The three issued lines at the end of a frame get the same
generated valids, with the line selects clamped to give the bottom border.

A stage's data registers load only while its valid is set. The gated
registers therefore also hold the multiplier operands still between lines,
and no operand-isolation gates are needed. The valid, SOL and SOF flags of
the pipeline are not behind the stage gates, because they must also load
their zeros at the end of a line.

Line memories
-------------

Each of the eight memories is a ``fakeram7_2048x39`` behind the wrapper
``line_ram``. A word holds two 16-bit samples in bits 31:0, so a 3840-pixel
line takes 1920 words. Bits 38:32 are written as zero and never read. A
single-port memory serves one pixel a clock by reading one word on even
cycles of the line and writing one word on odd cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - Group
     - Memories
     - Holds
     - Access per pixel pair
   * - Vertical filter
     - V0 to V3
     - Horizontally filtered lines y-1 to y-4
     - All four read, the oldest also written
   * - Erode/dilate
     - E0, E1
     - Vertically filtered lines
     - Both read, the oldest also written
   * - Shadow
     - S0, S1
     - Shaped-key lines y-1 and y-2
     - The older line read, the oldest written 32 pixels late

Each group rotates: the line that arrives is written over the oldest line,
in place, after that word has been read. This saves four of every seven
writes against shifting lines from memory to memory, and keeps each write
bus a broadcast. The shadow group writes each word of shaped samples 28
pixels after it is produced, just after the last read of that word (the one
for dx = +16), because an earlier write would put samples of line y over
line y-2 before every shadow offset has read them. A later write, at 32
pixels, would run into the first reads of the next line at the minimum
blanking of 32 cycles, and into the same cycle when P is odd. A memory that has nothing to do in a cycle has ``ce_in``
low. Each read is captured in a register placed beside the memory's pins
before it travels to the datapath.

Clocks and gating
-----------------

``clk_pix`` clocks about 4,500 flops and the eight memories, ``clk_reg``
about 600 flops. There is no divider and no clock mux. Every clock gate is
an ASAP7 ICG behind the wrapper ``clock_gate``.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Gate
     - Covers
     - Enable
   * - Keyer gate
     - The line-memory controller's frame state and the line-activity gate
     - Active ENABLE, or pipeline busy (a registered flag that stays set
       until every generated valid has cleared), or pixel reset. With
       ENABLE low and no reset, the gated clock stops within three cycles
       of the last generated valid clearing.
   * - Line-activity gate
     - Every pixel unit, the stage-valid chain, the memories' clock pins and
       their capture and write-data registers
     - A line in the pipeline (a flop on the raw clock, set from the input
       valid and the controller's look-ahead of the next line event), or
       pixel reset
   * - Controller load gates
     - Line-start copies, region selects, error flags and the memory
       address counters
     - Their load condition, or pixel reset. The line-start copies load at
       an SOF, the end of the first line, a taken line or an issued line.
       Each region's selects load at that region's copy. A memory group's
       address counters count only in its read or write window or at a
       cut.
   * - Stage gates
     - The data registers of one pipeline stage
     - That stage's generated valid, a flop output with no logic after it,
       duplicated so that each copy drives a few gates
   * - Load gates
     - Staging registers (by write decode), active settings (by the update
       strobe), status registers
     - Their load condition, or the domain's reset

The input registers, the SOF detector, the settings handshake, the status
transfer and ``FRAMES`` sit above the keyer gate, so a disabled keyer still
sees the SOF that enables it again. A unit's own enable never stops a gate:
it selects the unit's pass-through inside the same stages.

Every gate above resettable control state has a registered reset term in its
enable, so a reset reaches flops behind a closed gate (case 2 of the second
review). Control state is reset synchronously by the domain's synchronized
reset; data registers have no reset. In ``test_mode`` the reset
synchronizers are bypassed from the port, and in scan shift the gates'
test enables follow ``scan_en``.

Clock tree
~~~~~~~~~~

The tree is built around its loads. ``clk_pix`` has 4,082 register clock
pins, the eight memories and 84 gates, ``clk_reg`` 325 register clock pins.
At full load the register clock pins alone draw 2.6 mW of internal power,
which the RTL fixes, so the tree itself is kept as small as the 55 ps slew
that it is built to at SS allows. In release 1.0 the tree drew 5.46 mW at
full load, more than the registers it clocks. The tree builder had put its
root buffer (BUFx24) on every H-tree branch, below every gate and in every
delay chain, and 368 of those drew 2.9 mW while driving 6.7 loads and 15 um
of wire on average (run r08, measured in run r10).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Plan
   * - Leaves
     - BUFx8 for clusters of up to 30 registers within 60 um. The builder
       still splits each gated net into regions of at most 15 clusters, so a
       leaf drives 18 registers and 25 um of wire on average.
   * - Branches, the buffer below each gate, delay stages
     - BUFx4, the builder's root buffer, which drives five loads and 9 um of
       wire on average. The slew repair upsizes or splits a net only where
       55 ps is missed (23 of 700 tree cells at the clock-tree stage).
   * - Memory and port-register feeds
     - BUFx6f every 75 um at most, from the tree net whose arrival brings the
       group nearest its target.
   * - Dummy loads
     - None. They drew 0.2 mW, and leaving them out did not raise the skew.
   * - Gates
     - Where placement puts them, beside their enable logic. Each gate drives
       one BUFx4 at the top of its branch.
   * - Wires
     - Clock nets are routed on M4 and above, and estimated as M5 while the
       tree is built.

The insertion delay is set by the deepest branches: the keyer, line and
stage gates in series, each with a short H-tree below it, about 560 ps at SS
and 320 ps at FF for the mean register at the clock-tree stage. Every gate
depth launches into every other (the r05 tree, measured in run r07, had 468
end points from one-gate registers into three-gate ones), so the shallower
branches are balanced with chains of BUFx4 stages. The builder's own delay
model left them 50 to 150 ps late, so each chain is then cut or lengthened
by whole stages until the registers below it arrive at the mean of the
registers that no chain delays. At the clock-tree stage this tree draws
2.67 mW at full load against 5.65 mW for the release 1.0 tree, and skew at
SS falls from 146 to 119 ps (run r10, try 6).

The line-activity gate stops the datapath's part of the tree in horizontal
blanking, which is most of the difference between partial and full load
(run r03 found 2.06 mW of clock power that did not follow the video before
it was added). The memories' clock pins are placed on the register tree
about 40 to 80 ps ahead of the mean flop arrival, which helps both the
50 ps hold time at the memory inputs and the read path.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Signal
     - Direction
     - Scheme
   * - Update request and acknowledge
     - both ways
     - Four-phase handshake over two-flop synchronizers
   * - Staged settings bus
     - reg to pix
     - Held stable while the request is visible, copied on the synchronized
       request at an SOF
   * - Status request and acknowledge
     - both ways
     - Four-phase handshake over two-flop synchronizers
   * - Status word (error bits, ``FRAMES``)
     - pix to reg
     - Held stable while its request is visible, copied on the synchronized
       request
   * - ``rst_pix_n``, ``rst_reg_n``
     - port to domain
     - Two-flop reset synchronizers

Scan
----

Scan is mux-D with SDFH cells in eight chains: chains 0 to 6 on
``clk_pix`` and chain 7 on ``clk_reg``, so no chain crosses a domain and no
lock-up latch is needed. A chain never ends on a synchronizer's first
stage. In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` and
``test_mode`` are 1. The RTL carries the scan ports, with ``scan_out`` tied
low until the flow stitches the chains.

Floorplan
---------

The outline is square. The memories take 27,096 um2 (eight LEF outlines of
20.33 um by 166.6 um), the scan-ready standard cells 4,886 um2 and the taps
202 um2, so 52% utilization gives a core of 248.94 um by 248.94 um. With a
2.16 um margin on each side the die is 253.26 um square (64,141 um2). These
are the figures of the frozen RTL, and the floorplan stage derives them
from the netlist in every run.

.. code-block:: text

    north: clk_pix clk_reg rst_* reg_* scan_* test_mode
   +-----------------------------------------------------------------+
   | key gen, H filter | V filter | register port | erode | shadow    |
   | logic band, about 90 um tall, data flowing west to east         |
   |-----------------------------------------------------------------|
   | V0 >ch< V1 | V2 >ch< V3 | E0 >ch< E1 | S0 >ch< S1                 |
   | memory row on the south edge, pins facing 16 um channels        |
   +-----------------------------------------------------------------+
    vin_* on the west edge at the band's height, kout_* on the east edge

The memories stand upright in one row against the south core edge, in
facing pairs: the left memory of a pair is R180 and the right one MX, so both
pin columns face a 16 um channel and the read-data pins lie at the top,
nearest the band. Pairs stand back to back with a 4 um hard placement
blockage between them. Any strip under 14 um between a memory and the core
edge is blocked, since such rows get no taps. Each channel holds its
memories' read capture registers, write-data registers and address
counters.

Signals route on M1 to M7. One third of the M7 tracks is reserved for the
top level's video buses: in every 192 M7 tracks (12.288 um) the first 64
carry a routing blockage over the whole die. The block's abstract leaves
those reserved tracks free of M7 obstructions and obstructs the other 128,
which hold the block's own wires and straps (case 3 of the second review).
The power grid uses M1 and M2 rails, an M5 and M6 mesh, M7 straps only in
the unreserved tracks, and an M8 and M9 mesh, with the supply pins on M9.
Static drop must stay within 3% of 0.63 V (18.9 mV) on each rail at SS,
with 3 mW counted for each memory.

Spare cells
-----------

Release 1.3 carries spare cells, so that a fix found after the base layers
are frozen can be made in the metal layers alone. They sit in 54 clusters of
21 or 13 cells, 942 cells in all, which is 2.50% of the 37,609 logic cells
(taps and memories left out) of release 1.2. Every logic cell must lie
within 25 um (Manhattan) of a cluster centre, and the centre of a cluster is
the centroid of its placed cells. ``eco/spare_place.tcl`` adds the spares
to release 1.2's routed database before fill, ahead of release 1.3's route.
The figures in this section come from that script's run on release 1.2's
database, made before any route. The 942 cells are the cells-added figure
that release 1.3 is held to, apart from the buffers of its repair rounds.

The mix of each cluster, the ties and the names are given in the
integration notes (Spare cells), since the top level's fixes use them.

Arrangement
~~~~~~~~~~~

The clusters are derived from the floorplan in the database. The rows above
the memory row form the logic band, the rows in the gap of each facing pair
form a channel, and the script stops if any other row exists.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 10 10 16 10

   * - Region
     - Rows, x and y (um)
     - Free sites
     - Margin (um)
     - Clusters
     - Pitch (um)
     - Planned reach (um)
   * - Band
     - 2.16 to 251.10, 170.10 to 251.10
     - 76.6%
     - 1.82
     - 30
     - 26.39 between rows, 35.30 along a row
     - 22.92
   * - V0, V1 channel
     - 23.60 to 37.37, 2.16 to 170.10
     - 96.6%
     - 1.35
     - 6
     - 27.99
     - 20.84
   * - V2, V3 channel
     - 84.24 to 98.06, 2.16 to 170.10
     - 90.4%
     - 1.40
     - 6
     - 27.99
     - 20.86
   * - E0, E1 channel
     - 144.94 to 158.71, 2.16 to 170.10
     - 86.6%
     - 1.43
     - 6
     - 27.99
     - 20.84
   * - S0, S1 channel
     - 205.58 to 219.35, 2.16 to 170.10
     - 95.4%
     - 1.36
     - 6
     - 27.99
     - 20.84

The legalizer moves a cluster's cells onto free sites around their planned
spots, so the centroid can drift from the planned centre. A band cluster has
2.52 um2 of cells. With 76.6% of the band's sites free it spreads over about
2.52 / 0.766 = 3.3 um2, a square of 1.82 um. Its centroid stays within half
that side of the planned centre on each axis, so we take the side as the
margin and plan the band to a radius of 25 - 1.82 = 23.18 um. A channel
cluster has 1.76 um2 of cells, which gives margins of 1.35 to 1.43 um.

In a staggered lattice with in-row pitch a and row pitch p, every other row
shifted by a/2, no point is further than (a/2 + p)/2 from a centre. So a = 2R
and p = R cover the plane at radius R with one cluster for every 2R x R of
area, half as many clusters as a square grid of pitch R. In the band the
outer rows and the row ends sit half a margin (e = 0.91 um) inside the
edges, so that a cluster stays on the band's rows. A point on the west or east edge is then within
e + (a/2 + p)/2 of a centre, and a corner within a/2 + 2e. Four rows over
the 79.18 um between the outer rows give p = 26.39 um, which leaves a/2 at
most 18.15 um, so each row takes seven pitches of 35.30 um over 247.12 um.
The first and third rows from the south hold eight clusters from
x = 3.07 um to 250.19 um, and the second and fourth hold seven, shifted by
17.65 um. The rows lie at y = 171.01, 197.40, 223.80 and 250.19 um. Five rows
would need 33 clusters and three rows 77.

Each channel holds one column down its middle (x = 30.48, 91.15, 151.82 and
212.46 um). A cluster covers half the column pitch plus half the channel's
width, so the pitch may be at most 2 x 23.6 - 13.8 = 33.4 um, and the
167.94 um of channel take six clusters, 27.99 um apart, from y = 16.16 um to
156.11 um. Five clusters would reach 16.79 + 6.89 = 23.68 um, just over the
radius. A rough count that takes the whole 25 um as the radius and leaves
out the band's edges gives about 44 clusters. At 25 um this construction
gives 26 band clusters and five for each channel, 46 in all, so the margins
cost the other eight.

The script samples the middle of every row each 0.25 um against all centres
and stops if the planned reach of a region exceeds its radius. Each
cluster's cells are laid out as a block of rows around the centre (six rows
in the band, five in a channel), widest cells first, and are then legalized
with every start cell locked, as in the key invert ECO. The script stops if
a centroid then lies further from its planned centre than its margin.

On release 1.2's database the largest move of a spare from its planned spot
was 2.38 um (``spare_b18_SDFHx1_1``) and the largest centroid shift 0.77 um.
``check_placement`` passed, no start cell moved and no start net changed,
and the run took 46 s on 8 threads. ``scripts/check_spare_distance.tcl``
measures the reach on a database. On the placed database the farthest logic
cell lies 22.47 um from its nearest centre (``hold3748`` on the west edge,
nearest to b15). The check fails on release 1.2's own database, which holds
no spares, and on a copy with cluster b11 taken out (2,836 cells beyond
25 um, the farthest at 39.42 um). The reach on release 1.3's final database
is measured after its route and repair, which had not been run when these
figures were taken.

Budgets
-------

At SS with 5% OCV and 28 ps of setup uncertainty, a 941 ps stage leaves
about 745 ps of logic and wire after 80 to 100 ps of clock-to-output and
25 ps of setup, so synthesis aims at 740 ps. A memory read gives 218 ps plus
10% (typical-only view) before its capture register. Video inputs leave
about 440 ps to their first register, and keys out about 450 ps from their
last register. The register port has 2 ns of its 4 ns period each way.

Idle power (keyer disabled, input video at full-load timing) may be at most
15% of full load, so in idle only the tree above the keyer gate, the input
registers and SOF logic, the register domain, the synchronizers and leakage
draw power. Partial load (UHD 60p, 47% of clocks valid) may be at most 60%
of full load, so the stage gates follow the valids closely. SLVT cells may
be at most 28% of all cells; they go only where a path needs them.

The standard cells may draw at most 8.5 mW at full load at SS, as
``make check-power`` measures it from the workload on the routed and
extracted block (memories apart). This is our own ceiling, not a locked
limit. The switcher carries 16 keyers, and in release 1.0 the clock network
drew over half of the keyer's standard-cell power (5.46 of 10.09 mW in
run r08), so the tree is held to what its loads need.
