Reprojection unit
=================

Blushen-RPU reprojects the previous frame of both eyes onto the current head pose
and resolves the splats into output pixels, in the last 1.1 ms before scanout. Source
pixels arrive on a 512-bit fill port as beats of eight pixels, one pixel for each of
eight identical lane tiles. Each tile reprojects its pixel and returns a splat with a
target address, color, inverse depth, weight and disocclusion flag. An 8x8 crossbar
sends the splats to eight depth-resolve banks that keep the nearest splat of every
output pixel of a 32 x 32 region, and the resolved pixels leave on a 512-bit output
port. Output tiles with too many holes, too many dropped splats or any flagged splat
are queued to the renderer on a 32-bit re-raster port. Pose coefficients are written
over AXI4-Lite. The core clock is 1.125 GHz (889 ps at SS, 0.63 V, 100 C) in ASAP7.

The design has two levels. ``rpu_tile`` is hardened once and placed eight times
(``u_tile0`` to ``u_tile7``), and ``rpu`` is the top with the tiles, 16 SRAMs and its
own logic. Ports and registers are specified in :doc:`interface`, and the tile's
arithmetic in :doc:`tile`.

Processing order
----------------

Each output eye of 2,160 x 2,160 pixels is cut into regions of 32 x 32 pixels,
indexed (rx, ry) from 0 to 67. The last column of regions is 16 pixels wide and the
last row 16 pixels tall, because 2,160 = 67 x 32 + 16. For each region the fill master
sends one source block whose pixels reproject onto it. A block has the shape of its
region (32 or 16 columns by 32 or 16 rows), and its origin is any whole pixel of the
source eye.

A block of Bw x Bh pixels is cut into eight sub-blocks, one per lane, each
``SOURCE_TILE_WIDTH`` (W) pixels wide. There are Bw / W sub-block columns and
8 W / Bw sub-block rows, so a sub-block is Hs = Bw Bh / (8 W) pixels tall, as in the
table. Lane k takes the sub-block at column k mod (Bw / W) and row k div (Bw / W).
Each lane scans its sub-block in raster order at one pixel per cycle, so every beat
carries the pixel at the same offset in all eight sub-blocks, and a block takes
Bw Bh / 8 beats.

+---------------+--------+----------------------------+----------------------------+
| block         | beats  | W = 16                     | W = 8 (chosen)             |
+===============+========+============================+============================+
| 32 x 32       | 128    | 2 x 4 sub-blocks of 16 x 8 | 4 x 2 sub-blocks of 8 x 16 |
+---------------+--------+----------------------------+----------------------------+
| 16 x 32       | 64     | 1 x 8 of 16 x 4            | 2 x 4 of 8 x 8             |
+---------------+--------+----------------------------+----------------------------+
| 32 x 16       | 64     | 2 x 4 of 16 x 4            | 4 x 2 of 8 x 8             |
+---------------+--------+----------------------------+----------------------------+
| 16 x 16       | 32     | 1 x 8 of 16 x 2            | 2 x 4 of 8 x 4             |
+---------------+--------+----------------------------+----------------------------+

W must divide 16, the width of the narrow edge block, and the requirements accept 8 to
24, so 8 and 16 are the only legal values. W is 8, the value whose first synthesis came
nearer the planned tile size (see the lane tile below). The throughput does not depend
on it, and the re-raster granularity (an output tile of W x W pixels) follows it, so
output tiles are 8 x 8 pixels.

Edge blocks are packed at their own size, without padding. An eye therefore holds
67 x 67 full blocks of 128 beats, 67 blocks of 16 x 32 and 67 of 32 x 16 at 64 beats,
and one corner block of 32 beats, which is 583,200 beats, exactly 2,160^2 / 8. Padding
the edge to full blocks would cost 68^2 x 128 = 591,872 beats, 1.5% more.

Both eyes take 2 x 2,160^2 / 8 = 1,166,400 cycles at eight pixels a cycle, or 1.04 ms
at 1.125 GHz. The budget is 1.17 M cycles, so the testbench's workload run must show at
least 7,976 pixels per 1,000 cycles over a steady window. The margin is 3,600 cycles
for both eyes, less than one cycle for each of the 9,248 regions, so a region
boundary must not cost the crossbar a cycle in steady state. Under a translation it
costs none.

Some boundaries do cost cycles. The end of an eye waits until the last pixels have
left the banks and the output, and each eye start drains the column (about 35 cycles).
A 16-wide region after a 32-wide one also costs cycles, because it claims only half of
each bank's pending entries and the banks have no idle read slot at full rate, so the
boundary after it waits for a sweep of about 64 cycles. If the edge region closed
every row of regions, this would cost 68 x 64 cycles an eye, about 8,700 for both
eyes, more than the margin. The fill master therefore sends each eye's 4,489 full
regions first, in any order, then the 67 regions of the edge column, the 67 of the
edge row and the corner last. An eye then pays one such sweep, and both eyes take
about 1,166,700 cycles. The results do not depend on the order of the regions.

The testbench's workload run measures the order on a pass of 14 full regions, 8 regions
of the edge column, 8 of the edge row and the corner. It costs 182 cycles beyond one a
beat (``FIGURE eye_order_extra_cycles``), against 378 when each row of regions is
closed by its edge region (``FIGURE row_order_extra_cycles``), and the run fails above
1,800 cycles. The ``both_eyes`` run sends both whole eyes in this order, under
translations that uncover the left edge of eye 0 and the top edge of eye 1. At W = 8
they take 1,167,495 cycles from the first beat to the end-of-eye entry of eye 1, which
is 1,095 beyond one a beat, and the run fails above 1,170,000. Most of the excess comes
from the regions along the uncovered edge, whose re-raster entries hold the next
boundary while the scheduler's queue is full (12 cycles a row in eye 0).

Lane tile
---------

Each tile is a 20-stage pipeline with no stall. A pixel sampled at the west input
register at clock edge n leaves the east output register at edge n + 20, and every
port is registered at the tile edge. The stages are the incremental homography, the
depth parallax, a seeded reciprocal with two Newton-Raphson steps, the divide by
multiplication, a line buffer of W entries, the disocclusion test and the splat
weight. The tile, its formats and its rounding are specified in :doc:`tile`, with the
bit-exact model ``model/tile.py``.

The plan sized the tile at 27,000 cells. The first synthesis (Yosys
``synth -flatten -booth`` onto the LVT cells at SS, with the commands in :doc:`tile`)
gave 30,530 cells at W = 16 and 29,004 at W = 8. Both are above the plan, and W = 8 is
the nearer, so ``SOURCE_TILE_WIDTH`` in ``rtl/rpu_pkg.sv`` is 8 from commit 4de484e.
The flow's own synthesis (ORFS with the stock adder map and ``-noabc``, LVT and SLVT
cells at the WC corner) gives 39,756 cells (4,740 um2) at W = 16 and 38,249 cells
(4,529 um2) at W = 8. The tile is therefore above the planned 27,000 cells at either
width.

Top units
---------

Memories
~~~~~~~~

+-----------------+-------+-----------------------+---------------------+--------------+
| use             | count | macro                 | wrapper             | power for IR |
+=================+=======+=======================+=====================+==============+
| history staging | 8     | ``fakeregfile_64x64`` | ``rpu_sram_64x64``  | 2 mW each    |
+-----------------+-------+-----------------------+---------------------+--------------+
| resolve bank    | 8     | ``fakeregfile_128x64``| ``rpu_sram_128x64`` | 3 mW each    |
+-----------------+-------+-----------------------+---------------------+--------------+

Both macro clocks are the core root clock, and the write mask is tied to all ones.
Each wrapper puts one flop stage in front of the macro and one behind it, since the
read data comes about 240 ps after the clock with the 10% derate of the typical-only
Liberty view. A read whose enable and address the wrapper samples at edge n gives
data from just after edge n + 2, held until the next read's data. A write sampled at
edge m is in the array at edge m + 1. A read sampled at edge n returns every write
sampled at edge n - 1 or earlier but not one sampled at edge n, because the macro
then returns the old word. The kit's Verilog models have the wrong ports, so
simulation uses our own models on the LEF's pins (``sim/fakeregfile_64x64.v`` and
``sim/fakeregfile_128x64.v``).

The wrapper's enable flops do not reset. They copy the caller's enables, which do, so
from a random start the first edge can write one random word. The history ring is
written before it is read and the bank maps mark every valid entry, so such a word is
never used.

History fill and issue
~~~~~~~~~~~~~~~~~~~~~~

``rpu_fill`` accepts a beat when ``fill_valid`` and ``fill_ready`` are both high, and
writes lane word k into history SRAM k (``rpu_sram_64x64``, 1R1W, 64 words of 64 bits).
The eight SRAMs form one ring of 64 beats. The header in the sideband of a block's
first beat gives the block's origin, region, eye and shape, and the fill counts the
block's beats from the shape.

The port lands in registers. ``fill_data`` goes straight to the write data registers of
the eight SRAM wrappers and to a register of the 43 header bits, and ``fill_valid`` passes
one gate (the accept, ``fill_valid`` and ``fill_ready``) to the wrappers' write enable
registers and to ``beat_valid``, the fill's own record of the beat. The ring counters, the
beat index and the header queue work from ``beat_valid`` and the header register one cycle
later. ``fill_ready`` is a register. It loads high only if the ring has room for the beats
that it counts, a beat that may be taken at the same edge, and one more, with no read
assumed in between, so it falls one beat early. It is cleared by the fill's reset copy and
gated at the port by the synchronizer output (see the resets below).

We use this input register with an early ready rather than a skid buffer. A skid buffer
needs two entries of 512 bits in front of the wrappers, because the wrappers' write port
takes a beat in every cycle and cannot hold one back. The early ready needs none, since the
wrappers' write data registers already take ``fill_data`` at every edge and the beat is
written in the next cycle whatever the issue does. Only 43 header bits and ``beat_valid``
are added. The header register loads the same port bits on the same edge as the wrappers'
write data registers of those bits, so synthesis merges the two, and the fill reads the
header from those flops.

The header goes into a queue of four entries that the issue reads. At most three
headers are live, because a block in the ring behind the one being issued holds at
least 32 beats. The wrapper registers its write port at the edge where the beat is
taken, and the ring counters see the beat one edge later, so a beat accepted in cycle c
can be read from cycle c + 2 on. The ring never holds more than 64 beats that the issue
has not read (``space_check``), and the issue sees ``ring_ready`` only for beats that the
ring counts, as before.

``rpu_issue`` reads one beat a cycle from the ring, forms each lane's pixel position
from the block origin and the lane's sub-block, and drives the tiles' west ports from
its own output registers. A beat is issued only when every lane FIFO has a free
credit. Before the first block of an eye, and before any block whose eye differs from
the current one, issue waits until every credit is home, signals the eye start to the
registers, which apply a pending pose swap for that eye, and switches the current eye.
The first beat is issued four cycles after the eye start at the earliest, and reaches
the issue output registers eight cycles after it. A swap at edge n changes the active
set at n, the registered ``pose_active`` at n + 1, the pose stage above each tile at n
+ 2 and the tile's own pose register at n + 3. An eye start without a swap changes the
current eye one edge before n, and the broadcast follows on the same edges n + 1 to
n + 3.

Side delay line
~~~~~~~~~~~~~~~

``rpu_side_delay`` carries the first and last beat markers of each issued beat beside
the tiles for ``TILE_LATENCY`` + 1 cycles, since the tiles sample the issue's output
registers one edge after they load. The markers therefore reach the FIFOs with the
beat's results, which are aligned by this fixed delay and carry no tags. A block's
record (region, eye, shape and eye markers) waits in one register from its first
beat's issue until its first result leaves the delay, 24 cycles, which is shorter than
the shortest block of 32 beats.

Result FIFOs
~~~~~~~~~~~~

Each lane has a result FIFO (``rpu_result_fifo``) of ``FIFO_DEPTH`` entries, a
clock-gated array of ``FIFO_DEPTH`` - 1 entries and a registered head. An entry is the
64-bit tile result and a bit that marks the lane's last beat of its block. A result
goes straight to the head register when the FIFO is empty. A block-info FIFO of four
records beside them (``rpu_block_fifo``) holds each block's record. A credit leaves at
issue and returns in the cycle after its entry is popped. Bank conflicts, a stalled
output port and a full re-raster queue all act on the fill port through these FIFOs
and the credits.

Crossbar
~~~~~~~~

``rpu_xbar`` keeps the next two entries of every lane and the next two block records
in its own flops. A pop therefore means that an entry has moved into the crossbar, and
it depends only on a registered fill level. Each staged head is classified against the
shape of its block:

- a splat with weight 0 is discarded and counted nowhere,
- a splat outside 0 <= dx < Bw, 0 <= dy < Bh is dropped and counted for the output
  tile where it lands,
- any other splat goes to bank b = (dy div Hs) (Bw / W) + (dx div W) at entry
  e = (dy mod Hs) W + (dx mod W).

Each bank grants one lane a cycle, by round robin from the lane after the one it
granted last. A granted splat with its flag set marks its own output tile.

A lane that has taken its last entry of a block stops until the boundary. The boundary
is taken in the cycle in which the last lanes take their last entries, provided that
the scheduler is ready and the previous boundary has rolled in every bank. The
crossbar drives every bank from registers (``splat_valid``, ``splat_entry``,
``splat_word`` and the boundary marker ``roll_go``). The marker leaves at the next
edge at which the crossbar is neither stalled nor held, together with the next block's
first splats, which travel behind it. The crossbar does not wait for the banks' sweeps
before it sends the marker. The barrier is kept at the banks' inputs instead, as
described below.

The crossbar's lanes and banks lie along the whole 670 um column, so no single flop of
the crossbar drives loads in every lane or every bank. Each lane reads whether both
block slots are full from its own copy of that test (``info_full``), and each bank's
grant and port registers take their own copy of the open state (``bank_open``). Every
copy loads from the same next state as the shared flop it stands for, so they agree in
every cycle after reset.

Resolve banks
~~~~~~~~~~~~~

Each bank (``rpu_resolve``) holds one sub-block of the region in a 128 x 64 SRAM
(``rpu_sram_128x64``). A word holds bits 49 to 0 of the tile result (color, inverse
depth, weight and flag), and bits 63 to 50 are written as zero. Two 128-bit maps in
flops beside the SRAM say which entries hold a pixel. The current map marks entries
written in the current region, and the pending map marks entries that still hold an
unsent pixel of the previous region. Reset and the end-of-eye sweep clear both, so an
entry is never read as a pixel unless a splat wrote it.

A splat to entry e reads the entry. If pending[e] is set, the stored pixel of the
previous region is final, so it is sent to the output and pending[e] is cleared. Then,
if current[e] is clear, the splat is written and current[e] is set. Otherwise the
splat is written only if its key {depth, weight, flag, color}, taken as one unsigned
number, is greater than the stored key. The key is a total order, so the result does
not depend on the order in which splats arrive. One read serves both the depth test and
the drain, which lets a single-buffered 1R1W bank take one splat per cycle.

A splat and the marker cross the column from the crossbar's registers into two input
stages beside the bank, the arrival stage and stage I, and the bank issues its read
from I. The read then passes the wrapper's address register (A), the macro read (B)
and the wrapper's read data register (C), where the depth test, the map update and
the roll take place. The write is registered once more by the wrapper. The table
follows a splat that the crossbar grants in cycle g.

+-----------+------------------------------------------------------------------+
| edge      | register holding the splat                                       |
+===========+==================================================================+
| g + 1     | crossbar port registers                                          |
+-----------+------------------------------------------------------------------+
| g + 2     | arrival stage                                                    |
+-----------+------------------------------------------------------------------+
| g + 3     | stage I, read issued                                             |
+-----------+------------------------------------------------------------------+
| g + 4     | A, wrapper address register                                      |
+-----------+------------------------------------------------------------------+
| g + 5     | B, macro read                                                    |
+-----------+------------------------------------------------------------------+
| g + 6     | C, read data register, depth test, maps and roll                 |
+-----------+------------------------------------------------------------------+
| g + 7     | bank record register (an emitted pixel), wrapper write port      |
+-----------+------------------------------------------------------------------+
| g + 8     | output register (``out_data``), word written in the macro        |
+-----------+------------------------------------------------------------------+

A read in stage C can miss the writes of the three requests ahead of it, so C takes
the data of the newest of those writes that hit its entry. Hits on one entry one, two
or three cycles apart then resolve as if the bank had no pipeline.

At a region boundary the marker rolls the maps in stage C ahead of the request that
travels with it, so that request already belongs to the next region. The pending map
takes the current map and the current map is cleared. Holes are counted from the
first writes of each region, with no SRAM read, and reported one cycle after the roll
for each half of the bank that falls in one output tile. A sweep reads one unclaimed
pending entry a cycle in idle read slots. After the last block of an eye every bank
sweeps all of its pending pixels.

A boundary must not roll while a bank still holds a pending entry that no request
ahead of the boundary will read. Each bank therefore reports ``roll_ready`` from a
flop. It is set when no roll is in A to C and every unclaimed pending entry is the
entry of a splat in I or in the arrival stage ahead of the marker. A splat in the same
stage as the marker is behind it. Once set, ``roll_ready`` stays set until the marker
rolls, so the crossbar may act on it late.

The crossbar follows the marker through the banks' input stages in its own flops.
When the marker enters I, the crossbar raises its ``hold`` register unless every bank
reported ready while the marker was in the arrival stage, and it keeps ``hold`` high
while any bank is not ready. While ``hold`` is high the crossbar grants nothing and
every bank keeps its arrival stage and stage I, so the marker and the splats behind
it wait, and each bank's sweep takes the read port. ``hold`` falls at the edge after
the last bank reports ready, and the marker moves into A at the next edge, in all
banks together. A boundary therefore still rolls only after every bank's sweep is
done. The next boundary is taken only after the marker has left C in every bank, so
two boundaries are at least nine cycles apart, fewer than the 32 beats of the
shortest block. The workload run never raises ``hold``.

The output's ``stall`` is a flop in ``rpu_out``. Every bank and the crossbar register
it once more beside their own clock gates, so the crossbar's port registers and every
bank's stages hold from the second edge after ``stall`` rises. The bank's registers
share one clock gate, enabled while the bank's stall copy is low or the bank is in
reset, so a reset takes effect during a stall too. The two input stages have a second
gate, which is also closed by the crossbar's ``hold``. The bank drives the ``hold``
input of its SRAM wrapper from its stall copy. While the wrapper's ``hold`` is high its
port and read data registers keep their values and the macro neither reads nor writes,
so read data always arrives in stage C. The bank's ``record_valid`` runs on the free
clock and is cleared in stalled cycles, so it pulses once for each record. All banks
and the crossbar copy the stall at the same edge, so they move and roll in the same
cycles, and every slot of an output beat belongs to one region.

Output
~~~~~~

``rpu_out`` gathers one slot from each bank into a 512-bit beat. It holds beats in a
ring of four entries, and the port shows the entry at the read pointer, so that
``out_ready`` is not in a combinational path to an output. ``stall`` is set when more
than one entry will hold a beat after the edge. The banks hold from the second edge
after it rises, so up to three beats arrive behind the one shown, one into each other
entry.

Each entry loads through its own clock gate. The gate enables depend only on the
ring's write pointer and count, never on ``out_ready`` or the bank records from across
the column: the entry at the write pointer loads whenever the ring is not full, and
only the pointers and the count follow ``record_valid`` and ``out_ready``. Each lane's
64 bits of the port select their entry by a copy of the read pointer of their own.

Every slot of a beat holds a pixel of the same region, the region changes at the edge
of the roll, and ``out_valid`` is high when any slot is valid. An empty slot has bits
56 to 0 at zero. Every pixel that a splat wrote leaves exactly once, and a pixel that
no splat reached does not leave. Every pixel of an eye leaves before any pixel of the
next eye.

Re-raster scheduler
~~~~~~~~~~~~~~~~~~~

``rpu_sched`` queues output tiles of W x W pixels to the renderer on the re-raster
port. The own tiles of a region are the tiles inside it (4 x 4 for a full region at
W = 8, 2 x 2 at W = 16). The neighbouring tiles are the ring of tiles around it, which
the clamped splat offsets can name (20 tiles at W = 8, 12 at W = 16). A dropped splat
whose offset was clamped is counted for the ring tile on that side.

At each region boundary the scheduler queues:

- every own tile whose holes (pixels of the tile inside the region shape that no
  splat wrote) exceed the threshold ``THRESH``,
- every own tile in which an in-region splat with the disocclusion flag landed,
- every neighbouring tile whose drops in this region exceed ``THRESH``.

Drops are counted per neighbouring tile and compared with the threshold, because a
small roll of the head sends a few splats of nearly every region across its edge.
Tiles outside the eye are never queued. A tile can be queued by its own region and
again by a neighbouring region, so the renderer must accept repeats.

The counts sit in a grid of (32 / W + 2) x (32 / W + 2) cells around the region and
move to a snapshot at the boundary. Once every bank has reported its holes, a
three-stage scan visits the cells of the region's shape and its ring in raster order
and queues the tiles that qualify. The queue holds four entries, and its head is the
flop that drives ``rr_data``. While it is full the scan holds, and the next boundary
waits until the scan is done, so the column stops rather than lose an entry.

After the boundary of an eye's last block, the scheduler waits until every bank has
sent its pending pixels and the output ring is empty, and then queues
one end-of-eye entry for that eye. The banks' drained flags and the output's empty
flag come from across the column, so the scheduler registers them before this test.
The next boundary waits for the entry, because the crossbar takes a boundary only
while the scheduler's ``ready`` is high. ``ready`` is a flop that follows the
scheduler's state. Re-raster entries are queued at region boundaries while resolved
pixels of the same tiles may still be waiting in the banks and at the output, so the
renderer writes re-rendered tiles of an eye only after its end-of-eye entry.

Registers and pose
~~~~~~~~~~~~~~~~~~

``rpu_regs`` is the AXI4-Lite register file on ``axi_clk``. It holds the threshold, a
shadow pose set of twelve coefficients for each eye, and the swap requests. The active
pose sets are on ``clk``. A swap for eye e copies shadow set e to active set e on
``clk`` at the eye start of eye e, only while the column is empty, so the pose never
changes during an eye, whatever pauses the fill has. While a swap of a set is pending,
writes to that shadow set are refused. The active set of the current eye is broadcast
through a 288-bit register (``rpu_pose_stage``) above each tile into the tile's
``cfg_pose``, so the pose needs no multicycle path.

The broadcast register in ``rpu_regs`` (``pose_active``) and the pose stages load through
clock gates, because their value changes only at an eye start and in a core reset. The
register file raises ``pose_load``, a flop, in the cycle after ``eye_start`` and in every
cycle after one with its reset copy low, and it enables the gate of ``pose_active``. By
then the issue has switched the current eye and the swap has reached the active set, so
the register takes the final value at its only load. Each pose stage registers
``pose_load`` beside its own gate and loads one edge later, from the new ``pose_active``.
The tiles read ``cfg_pose`` only for pixels, and the column is empty from the eye start
until the first beat reaches the tiles eight cycles later. The ungated registers passed
an intermediate value (the new eye with its old set) for one cycle after an eye start
with a swap, which no tile read.

+-----------------------------------+-------+---------------+---------------------------+
| register                          | flops | gate          | enable                    |
+===================================+=======+===============+===========================+
| ``u_regs.pose_active_n``          | 288   | ``u_regs.     | ``pose_load``             |
|                                   |       | u_pose_gate`` |                           |
+-----------------------------------+-------+---------------+---------------------------+
| ``g_lane[k].u_pose_stage.pose_n`` | 288   | one per stage | the stage's ``load``,     |
|                                   | each  |               | ``pose_load`` one edge    |
|                                   |       |               | later                     |
+-----------------------------------+-------+---------------+---------------------------+

The stages keep their keep attribute, their place above each tile, and a copy of the
enable each, so no gate enable crosses the column. A gate drives 288 flops, which the
flow splits by location like every gate above 128 sinks. The test enable of every gate is
the first ``scan_en`` copy, as for the other top gates.

Clock generator
~~~~~~~~~~~~~~~

``rpu_clkgen`` divides ``clk`` by two in a toggle flop for ``axi_clk``, generates the
four shift clocks from ``test_clk``, and holds the test clock muxes. The clocks are
listed below.

Resets
~~~~~~

``rpu_rst`` synchronizes ``rst_n`` on the core root clock and ``axi_rst_n`` on the AXI
root clock, each in two non-scan flops, for assertion as well as release. Their
outputs are active-low synchronous resets timed as data. The effect of each reset is
given below.

Every unit on the core clock clears from its own registered copy of the synchronized
core reset (``rpu_reset_stage``), a kept flop that placement puts beside the logic it
clears. There is one copy for each resolve bank, the crossbar, ``rpu_out``,
``rpu_sched``, the core side of ``rpu_regs`` and each tile, and in the front one for
the fill, the issue, the side delay, the block FIFO and each lane FIFO. The
synchronizer output drives only the copies, the ``axi_clk`` divider and the port
gates, so no flop drives the reset pins of the whole column. All copies lag by one
edge, so the units still enter and leave reset in the same cycle. The synchronized AXI
reset drives the AXI side of ``rpu_regs`` without a copy, because a copy would delay
the gating of the AXI handshake.

Credit loop and FIFO depth
--------------------------

Each lane has a credit counter that starts at ``FIFO_DEPTH``. An issue takes one
credit from every lane, and a credit comes back in the cycle after the crossbar pops
that lane's head. A lane keeps up with one beat a cycle only if it has at least as
many credits as the cycles a credit is out. The table follows a beat issued in cycle
0 when the crossbar pops every head as soon as it is valid.

+-------+------------------------------------------------------------------+
| cycle | register holding the beat                                        |
+=======+==================================================================+
| 0     | none, the issue sees a credit in every lane and drives the read  |
+-------+------------------------------------------------------------------+
| 1     | SRAM wrapper address register                                    |
+-------+------------------------------------------------------------------+
| 2     | macro read register                                              |
+-------+------------------------------------------------------------------+
| 3     | SRAM wrapper read data register                                  |
+-------+------------------------------------------------------------------+
| 4     | issue output registers (``pix_*``)                               |
+-------+------------------------------------------------------------------+
| 5     | tile west input register                                         |
+-------+------------------------------------------------------------------+
| 25    | tile east result register, 20 edges later                        |
+-------+------------------------------------------------------------------+
| 26    | FIFO head register, popped in this cycle                         |
+-------+------------------------------------------------------------------+
| 27    | credit counter, the credit can be spent again                    |
+-------+------------------------------------------------------------------+

A credit is out for 27 cycles, which is the number of credits a lane needs to issue
every cycle. The FIFO holds every beat in flight when the crossbar stops, and its
depth therefore equals the credit count. ``FIFO_DEPTH`` is 28, one entry above the
loop, which lets a lane head wait one extra cycle in every 27 without slowing the
issue. The crossbar's two staged entries per lane return credits one or two cycles
earlier when it is not stalled, which adds to that margin. A shorter FIFO caps issue
at depth / 27 beats a cycle. The front's unit bench gives 8,000 pixels per 1,000
cycles at depths 27 and 28 and 7,744 at depth 26, which fails the 7,976 needed. The
lane FIFOs are the largest item in the top. Their entries are 8 x 28 x 65 = 14,560
flops, and with pointers and counts they hold 15,040 of the top's 28,294 flops (see
the measured figures).

The fill's port stage (see the changes after the freeze) moves no register of this loop.
The loop starts where the issue sees a credit and drives the read, and runs through the
wrapper's read port, the tiles, the lane FIFO and the credit counter. The port stage lies
ahead of the ring's write side, so it changes only when a beat can first be read (cycle
c + 2 after its acceptance instead of c + 1) and not how long a credit is out. The table
and ``FIFO_DEPTH`` of 28 stand. A read in cycle c still lets ``fill_ready`` rise at the
next edge, as it let ``ring_full`` fall before, so a full ring refills at the issue's rate.
The gated pose registers are outside the loop.

Clocks
------

+------------------+--------------------------------+-----------+--------------------------------+
| clock            | source                         | period    | drives                         |
+==================+================================+===========+================================+
| ``clk``          | port                           | 0.889 ns  | top and tiles in ``func``      |
+------------------+--------------------------------+-----------+--------------------------------+
| ``axi_clk``      | toggle flop on ``clk``,        | 1.778 ns  | AXI side of ``rpu_regs`` in    |
|                  | forwarded on ``axi_clk_out``   |           | ``func``                       |
+------------------+--------------------------------+-----------+--------------------------------+
| ``test_clk``     | port                           | 2.5 ns    | shift phase generator only     |
+------------------+--------------------------------+-----------+--------------------------------+
| ``shift_clk0``   | not a of the phase generator,  | 10 ns,    | every top flop, tiles 0 and 1  |
|                  | forwarded on ``shift_clk_out`` | rises 0   |                                |
+------------------+--------------------------------+-----------+--------------------------------+
| ``shift_clk1``   | b                              | rises 2.5 | tiles 2 and 3                  |
+------------------+--------------------------------+-----------+--------------------------------+
| ``shift_clk2``   | a                              | rises 5   | tiles 4 and 5                  |
+------------------+--------------------------------+-----------+--------------------------------+
| ``shift_clk3``   | not b                          | rises 7.5 | tiles 6 and 7                  |
+------------------+--------------------------------+-----------+--------------------------------+

The phase generator is a two-bit Johnson counter (a, b) on ``test_clk`` that steps
through 00, 01, 11 and 10. Each generated clock is defined on a gate after its flop.
``test_mode`` reaches the counter through a two-flop synchronizer on ``test_clk``, so
``test_clk`` must run for at least three edges with ``test_mode`` low before
``test_mode`` rises. The counter clears to 00 at the third of those edges, and holds
00 from then on and for two ``test_clk`` edges after ``test_mode`` rises, with
``shift_clk0`` and ``shift_clk3`` high and the other two low. The first rising edge
after the release is therefore on ``shift_clk1``, and from then on the phases rise in
the order 0, 1, 2, 3. ``shift_clk_out`` passes its own test mux and is held low in
``func``, where ``test_clk`` may be idle and the counter unknown.

The AXI clock runs synchronous to ``clk`` and rises with every second rising edge of
``clk``. Its divider flop is cleared by the synchronized core reset, so ``axi_clk``
stops low while the core is in reset.

Each tile's clock and each top clock root passes a test mux selected by ``test_mode``:

+--------------------------------+---------------------+------------------------------+
| root                           | ``test_mode`` = 0   | ``test_mode`` = 1            |
+================================+=====================+==============================+
| tile k                         | ``clk``             | ``shift_clk`` (k div 2)      |
+--------------------------------+---------------------+------------------------------+
| top core root and the 16 SRAMs | ``clk``             | ``shift_clk0``               |
+--------------------------------+---------------------+------------------------------+
| top AXI root                   | ``axi_clk``         | ``shift_clk0``               |
+--------------------------------+---------------------+------------------------------+

The clock muxes, clock gates and synchronizers are kit cells behind wrappers in
``rtl/lib``:

+------------------------+------------------------------+----------------------------------------+
| wrapper                | ports                        | kit cells (instance)                   |
+========================+==============================+========================================+
| ``rpu_clock_gate``     | clk, enable, test_enable,    | ``ICGx1`` (``u_cell``)                 |
|                        | gated_clk                    |                                        |
+------------------------+------------------------------+----------------------------------------+
| ``rpu_clock_mux``      | clk0, clk1, select, clk_out  | ``INVx1`` (``u_select_invert``),       |
|                        | (select 1 gives clk1)        | ``AO22x1`` (``u_cell``)                |
+------------------------+------------------------------+----------------------------------------+
| ``rpu_sync``           | clk, d, q                    | two ``DFFHQNx1`` (``u_stage1``,        |
|                        |                              | ``u_stage2``)                          |
+------------------------+------------------------------+----------------------------------------+
| ``rpu_lockup``         | clk, d, q (transparent while | ``DLLx1`` (``u_cell``)                 |
|                        | clk is low)                  |                                        |
+------------------------+------------------------------+----------------------------------------+
| ``rpu_nonscan_flop``   | clk, d, q                    | ``INVx1`` (``u_invert``), ``DFFHQNx1`` |
|                        |                              | (``u_cell``)                           |
+------------------------+------------------------------+----------------------------------------+
| ``rpu_clock_buffer``   | clk_in, clk_out              | ``BUFx4`` (``u_cell``)                 |
+------------------------+------------------------------+----------------------------------------+
| ``rpu_clock_inverter`` | clk_in, clk_out              | ``INVx3`` (``u_cell``)                 |
+------------------------+------------------------------+----------------------------------------+

Every cell is the LVT flavour (suffix ``_ASAP7_75t_L``). Both stages of ``rpu_sync``
invert, so its output is its input two edges later. The generated clocks are defined
on the ``Y`` pin of ``u_cell`` in the clock buffer and inverter instances of
``rpu_clkgen`` (``u_axi_gate`` and ``u_shift_gate0`` to ``u_shift_gate3``). These cells
must be kept through synthesis and buffer removal, or the generated clocks lose their
pin. The clock mux is not glitch-free, so ``test_mode`` changes only at a mode change,
as described in :doc:`integration`.

Clock distribution and skew budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget comes from the shortest hold paths at FF, where a scan flop (SDFHx1) takes 34 ps
from its clock to QN and needs 4.5 ps of hold at SI, the hold uncertainty is 8 ps, and the
flow keeps 10 ps of hold margin. Sign-off's 5% derate applies to the part of two clock paths
that they do not share.

+----------------------------------------+----------------------+---------------------------+
| path                                   | data delay at FF     | skew it tolerates         |
+========================================+======================+===========================+
| scan hop between adjacent flops        | 34 to 40 ps          | about 10 ps               |
+----------------------------------------+----------------------+---------------------------+
| lane FIFO entry to entry, output ring  | 34 ps and the wire   | about 10 ps (scan hop)    |
+----------------------------------------+----------------------+---------------------------+
| tile result to lane FIFO word          | tile clock to output | about 40 ps               |
|                                        | and wire, 60 ps      |                           |
+----------------------------------------+----------------------+---------------------------+
| SRAM wrapper write data to macro       | 35 ps and the wire   | about 15 ps               |
+----------------------------------------+----------------------+---------------------------+
| shadow to active pose set (AXI to core)| 35 ps                | about 15 ps               |
+----------------------------------------+----------------------+---------------------------+

No tree spreads 36,000 registers over a 670 um column within 10 ps, so the short paths must
stay inside one branch. The distribution is built for that.

- Every core register sits behind a clock gate or a tap buffer, in groups of at most 128
  that do not span a tile (by region, then by location). Each group gets a small tree of its
  own, and the tree builder balances the groups against each other.
- The scan chains take the flops group by group, in the same groups, so a chain crosses
  between branches only at a group's end: 604 of 35,715 hops, against 20,584 with chains
  cut by location alone.
- Each SRAM clock pin hangs on the leaf of its wrapper's port gate or write data registers.
- The tile clock pins are balanced against the tile's own insertion delay (66 to 75 ps at
  FF, 106 to 135 ps at SS in the tile's view), so that the tiles' registers fall within the
  core registers' spread.
- In functional mode each tile clock mux takes clk from the core tree, at the deepest net
  that clocks every pose flop of its lane, through a buffer chain that keeps the mux's
  arrival. The tile's inputs then share that part of the clock path with their drivers, and
  the derate applies only below it (``clock_fix.tcl``). In functional mode the tile clock then
  passes the core clock mux and its own; in the test modes the mux selects its shift phase as
  before. Where no such net reaches the mux in time (tiles 1 and 7 in ``runs/rpu-cts-31.rst``)
  the mux keeps its branch of the clk tree.
- The pose sets, which hold for a whole eye, are behind their own clock gates.

The twentieth tree (``runs/rpu-cts-20.rst``) puts the core registers within 43 ps at FF from
the 5th to the 95th percentile (611 to 654 ps), against 92 ps on the stock tree, and within
82 ps at SS (898 to 980 ps). ``make -C flow/rpu clock_spread`` gives arrival by clock and
region in one mode at one corner from a stage with a built tree.

Resets
------

Every flop that needs a reset resets synchronously from a synchronized reset, because
the ASAP7 scan flop has no asynchronous reset. Valid bits, state machines, counters
and handshake outputs reset, and data registers do not. ``out_valid`` and ``rr_valid``
are gated by both the core synchronizer output and their unit's copy, ``fill_ready`` by
the synchronizer output and its own register, which the fill's copy clears, and the AXI
ready and valid outputs by the synchronized AXI reset, so no transfer completes at an
edge where the logic behind it resets. The synchronizer output makes the core ports fall
at the edge where the synchronized reset asserts, one edge before the copies, and the
copy keeps them low until its unit has left reset. The top bench's ``resets`` run failed
while the ports were gated by the copies alone.

The ``fill_ready`` register is cleared at the second edge after the synchronized reset
asserts, while the synchronizer output holds the port low from the first. It loads again
at the second edge after the synchronized reset is released, the fourth rising ``clk``
edge after ``rst_n`` rises, so the first beat can be taken at the fifth. Both are one
edge later if ``rst_n`` rises close to an edge. While the port is low but the register
is still high (the two cycles after the assertion), the fill may take a beat that the
master does not count as sent. The reset then clears the ring and the header queue, as
it clears a beat accepted before it.

+----------------+-----------------------------------------+-------------------------------------+
| reset          | clears when asserted alone              | keeps                               |
+================+=========================================+=====================================+
| ``rst_n``      | tiles, history ring, issue, side delay  | shadow pose sets, pending swap      |
|                | line, lane FIFOs and credits, crossbar, | requests, ``THRESH`` and the AXI    |
|                | bank maps, sweep, output, scheduler and | handshake, which stand still with   |
|                | re-raster queue, active pose sets,      | ``axi_clk``                         |
|                | clk-side registers, ``axi_clk`` divider |                                     |
+----------------+-----------------------------------------+-------------------------------------+
| ``axi_rst_n``  | AXI handshake, shadow pose sets,        | the whole datapath and the active   |
|                | pending swap requests, ``THRESH`` and   | pose sets, so beats in flight       |
|                | other AXI-side registers                | finish with the pose they started   |
+----------------+-----------------------------------------+-------------------------------------+

A pending swap survives ``rst_n`` alone and takes place at the next eye start of its
eye. A swap cancelled by ``axi_rst_n`` never takes place.

``rst_n`` must be low for at least 8 ``clk`` cycles. The synchronizer needs two edges
to pass the assertion, the unit's copy one more, one more edge clears every flop that
resets, and a pulse that begins just after an edge loses one cycle. The rest is
margin. ``axi_rst_n`` must be low for at least 8 ``axi_clk`` cycles (16 ``clk``
cycles) for the same reasons on the AXI clock, where the reset has no copy. Those
cycles count only while ``axi_clk`` runs, so when both resets are asserted together,
``axi_rst_n`` must stay low for 8 ``axi_clk`` cycles after ``axi_clk`` restarts (about
20 ``clk`` cycles after ``rst_n`` rises).

Modes
-----

+--------------+---------------+--------------+-------------------------------------+
| mode         | ``test_mode`` | ``scan_en``  | clocks at the registers             |
+==============+===============+==============+=====================================+
| ``func``     | 0             | 0            | ``clk``, ``axi_clk``                |
+--------------+---------------+--------------+-------------------------------------+
| ``shift``    | 1             | 1            | ``shift_clk0`` to ``shift_clk3``    |
+--------------+---------------+--------------+-------------------------------------+
| ``capture``  | 1             | 0, timed     | ``shift_clk0`` to ``shift_clk3``    |
+--------------+---------------+--------------+-------------------------------------+

Every mode is closed at the SS and FF corners with 5% OCV, 27 ps of setup uncertainty
and 8 ps of hold uncertainty.

Scan
----

Synthesis maps every flop to a ``DFFHQN`` cell. After the floorplan,
``flow/common/scan_swap.tcl`` rebuilds each of them as the scan flop of the same drive
and Vt (``SDFHx1`` and so on, pins CLK, D, SI, SE and QN), except the reset
synchronizers, the ``test_mode`` synchronizer, the phase generator, the ``scan_en``
registers and the ``axi_clk`` divider, 13 flops in all under ``u_rst``,
``u_scan_enable`` and ``u_clkgen``. These stay plain ``DFFHQNx1`` cells outside the
chains. The scan flop has only an inverted output, so the data inverts at every scan
flop. SE of every top scan flop takes the first ``scan_en`` copy, and SE of a tile's
flops takes the tile's ``scan_en`` port.

There are ``SCAN_CHAINS`` = 144 chains (``rtl/rpu_pkg.sv``).
``flow/common/scan_stitch.tcl`` stitches them by location after global placement.

- In the tile, the scan flops are dealt west to east into 144 bands of equal size
  within one flop, and each band runs north to south. The bands are given to the
  ``scan_in`` ports in the order of the ports' x positions, so no two chains cross.
  The last flop of a band drives ``scan_out[i]`` through its own buffer (``BUFx2``),
  which keeps the port's load off the flop's functional fanout.
- At the top, the scan flops are taken in clock groups, the registers of one clock
  gate or one core clock tap (at most 128, within one region), ordered by x, and each
  chain gets a consecutive share of them. Chain i starts at ``scan_in[i]`` on the north
  edge, runs through its groups, the AXI flops first, then through tiles 0 to 7 in lane
  order, and ends in a tail flop
  (``scan_tail_<i>``, ``DFFHQNx1`` on the top's core clock) whose QN drives
  ``scan_out[i]`` on the south edge.
- A lockup latch (``scan_lockup_<k>_<i>``, ``DLLx1``, transparent while its clock is
  low) follows tiles 1, 3, 5 and 7. It is clocked by the clock net of the tile before
  it and placed just below that tile's ``scan_out`` pin, in the channel below it or,
  for tile 7, in the south strip.

+---------------------------+---------------------+--------------------+
| chain i, in order         | cells               | clock in ``shift`` |
+===========================+=====================+====================+
| share i of the top        | 242 to 251 flops    | ``shift_clk0``     |
+---------------------------+---------------------+--------------------+
| tiles 0 and 1             | 31 or 32 flops each | ``shift_clk0``     |
+---------------------------+---------------------+--------------------+
| lockup latch after tile 1 | 1 latch             | ``shift_clk0``     |
+---------------------------+---------------------+--------------------+
| tiles 2 and 3             | 31 or 32 flops each | ``shift_clk1``     |
+---------------------------+---------------------+--------------------+
| lockup latch after tile 3 | 1 latch             | ``shift_clk1``     |
+---------------------------+---------------------+--------------------+
| tiles 4 and 5             | 31 or 32 flops each | ``shift_clk2``     |
+---------------------------+---------------------+--------------------+
| lockup latch after tile 5 | 1 latch             | ``shift_clk2``     |
+---------------------------+---------------------+--------------------+
| tiles 6 and 7             | 31 or 32 flops each | ``shift_clk3``     |
+---------------------------+---------------------+--------------------+
| lockup latch after tile 7 | 1 latch             | ``shift_clk3``     |
+---------------------------+---------------------+--------------------+
| tail flop                 | 1 flop              | ``shift_clk0``     |
+---------------------------+---------------------+--------------------+

A tile deals its 4,495 scan flops (``runs/rpu_tile-place-2.rst``) to its 144 chains in
equal shares of 31 or 32. The top's 35,869 scan flops (with the pose stages kept apart and
the fill and pose changes) no longer fit in equal shares: those gave 498 to 507 flops a
chain. Each chain's top share is therefore sized to what its tile segments and tail flop
leave of the 500 allowed, which gives 499 or 500 flops and 4 latches a chain, with 27
places spare in all. Growth of the top by more than that needs more chains, which changes
both levels. Every scan port launches or captures on ``shift_clk0`` and is timed against
``shift_clk_out``.

A chain meets a later phase at four crossings, from tile 1 to 2, 3 to 4, 5 to 6 and
from tile 7 to the tail flop. The latch at each crossing is on the launching phase.
The capturing phase rises a quarter period after the launching one, while the latch
still holds the old bit, so each bit moves one flop per shift cycle. The latches add
no shift cycle. Hold within one phase, across tile seams and from the top share into
tile 0, is closed by the flow at FF. The latches and tail flops are kit cells placed
by the stitch script, so the ``rpu_lockup`` wrapper in ``rtl/lib`` is not used.

``scan_en`` is registered in a non-scan flop on ``shift_clk0``, and that copy feeds a
flop on ``shift_clk1``, then one on ``shift_clk2`` and one on ``shift_clk3``. Top flops
and tiles 0 and 1 use the first copy, tiles 2 and 3 the second, tiles 4 and 5 the third
and tiles 6 and 7 the fourth. Each copy changes a quarter period after the previous one,
so every flop sees ``scan_en`` change in the same shift cycle, one cycle after the
pin, and timed against its own clock. Each copy is gated by ``test_mode``, so ``func``
sees ``scan_en`` low.

The phase generator is cleared at the third ``test_clk`` edge with ``test_mode`` low,
through two non-scan flops on ``test_clk``, and not by ``rst_n``. The tester can
therefore hold ``rst_n`` low while the shift clocks run. The chain map lists each
chain's flops in order with their phase, inversion and lockup latches.

Floorplan
---------

Utilization is standard-cell area, taps included, over the core area less the
footprints of macros and partitions, at both levels. A project script measures it,
since the sign-off figure counts macros and partitions as used area.

The tile is a rectangle of 110.16 x 73.44 um (1.5 to 1, long side west to east). Its
height is 272 rows of 0.27 um and its width 2,040 sites of 0.054 um. Pixels enter on
the west edge, results leave on the east edge, and the clock, reset, pose, scan
controls and ``scan_in`` enter on the north edge, with ``scan_out`` on the south edge.
Its signals use M1 to M6.

The outline was set from the placed runs of ``make -C flow/rpu_tile place``. At W = 8
and 272 rows (``runs/rpu_tile-place-2.rst``) the placed cells, taps included, take
4,837 um2 of 8,090 um2, a utilization of 59.8%, with 4,495 scan flops and a worst
setup slack of +0.6 ps at SS after placement. The earlier run at W = 16 needed 288
rows (116.64 x 77.76 um, ``runs/rpu_tile-place-1.rst``).

The top stacks the tiles in one column, tile 0 at the north, with channels of 8.64 um
(32 rows). The tile pitch is then 73.44 + 8.64 = 82.08 um, 19 times the 4.32 um period
of the tile's M6 supply straps, so M8 straps can meet the M6 straps of their own net
in every tile at the same place. ``flow/rpu/macros.tcl`` stops if the tile height is
not a whole number of 4.32 um. The column stands 12.42 um from the core's west edge,
and the regions around it are these:

+-------------+-----------------------------+---------------------------------------------+
| region      | size                        | contents                                    |
+=============+=============================+=============================================+
| north strip | 17.28 um tall               | register file; the clock generator and the  |
|             |                             | AXI reset synchronizer are left free        |
+-------------+-----------------------------+---------------------------------------------+
| tile column | 110.16 um wide, pitch       | tiles 0 (north) to 7 (south)                |
|             | 82.08 um                    |                                             |
+-------------+-----------------------------+---------------------------------------------+
| channels    | 8.64 um tall                | pose stage of the tile below, lockup        |
|             |                             | latches, crossbar wiring                    |
+-------------+-----------------------------+---------------------------------------------+
| south strip | 4.32 um tall                | scan tail flops and the last lockup latches |
+-------------+-----------------------------+---------------------------------------------+
| west strip  | 12.42 um wide               | history SRAMs at the core edge, fill and    |
|             |                             | issue logic                                 |
+-------------+-----------------------------+---------------------------------------------+
| east strip  | 41.26 um wide               | resolve banks at the core edge, resolve     |
|             |                             | pipelines, lane FIFOs, crossbar, output,    |
|             |                             | scheduler                                   |
+-------------+-----------------------------+---------------------------------------------+

The plan puts the clock generator and the reset synchronizers in the north strip. Left free,
placement put the clock generator in the middle of the column (82, 330 um in the seventh
attempt), where clk arrives through 340 um of wire and the register file's branch of the core
tree runs 340 um back north (hold -1.05 ns from the shadow to the active pose sets,
``runs/signoff-5.rst``). A fence in the north strip that held the whole clock generator and
the reset synchronizers was tried (``runs/rpu-place-12.rst``): with the tile clock muxes
there, each tile's clock net ran from the north edge and the tree builder left the tile clock
pins 1.2 ns apart (hold -1.24 ns at FF between tiles 6 and 7), and with the reset
synchronizers there ``rr_valid`` and ``out_valid`` missed setup at placement by up to 128 ps.

The flow therefore leaves the clock generator and the AXI reset synchronizer free, and makes the core reset synchronizer firm
before global placement (``flow/rpu/pre_global_place.tcl``): its last stage gates
``fill_ready``, ``out_valid`` and ``rr_valid`` (Ports in reset in :doc:`interface`), so it stands
in the middle of the channel between tiles 3 and 4, level with the fill handshake pins on the
west edge and the output and re-raster handshake pins on the east edge. Each of the three ports
leaves 417 to 462 ps of the period to the path from that stage; the reset copies that the
synchronizer feeds are registered and have a whole period. A run that also made the clock
generator firm beside the ``clk`` pin, with the tile clock muxes left beside their tiles, gave
a deeper tree (core registers' mean clock arrival 1,241 ps against 946 ps, functional setup at
SS -337 ps against -197 ps after the tree) and was taken back (``runs/rpu-place-16.rst``).

The strips are sized by the logic that each holds. On the sixth routed top the east
strip's units took about 18,400 um2 and the west strip's about 1,050 um2; with strips of
equal width the placer had put two thirds of the lane FIFOs in the west strip, so every
result word crossed the column twice (``runs/rpu-place-11.rst``). The west strip is the
history SRAM, its halo and a channel of about 3 um to the tiles.

Each history SRAM (8.36 x 28.0 um) is centred on its own tile's height and mirrored
(MY), so its pins face east towards the fill and issue logic. Each resolve bank
(8.36 x 33.6 um) is centred on its tile's height in R0, pins facing west. Rows are cut
1.08 um beside and 0.54 um above and below every SRAM and tile, which keeps standard
cells off their edges.

The SRAMs block M1 to M4 only. The eight lane heads (8 x 65 bits) run north-south to
every bank slice, on M5 and M7 over the east strip. The tiles leave M7 free, which
gives about 1,600 tracks over the column, and the 288-bit pose broadcast takes M7 over
it. Top signals route on M2 to M7, and M8 and M9 carry only the supply.

A lane owns the side edges from the middle of the channel below its tile to the middle
of the channel above. ``flow/rpu/io.tcl`` places the pins as follows. Side pins are on
M4, north and south pins on M5.

+-----------------------------------------------+-------+------------------------------------+
| pins                                          | edge  | span                               |
+===============================================+=======+====================================+
| ``fill_data`` lane k                          | west  | lane k's span, 32 bits below and   |
|                                               |       | 32 above history SRAM k            |
+-----------------------------------------------+-------+------------------------------------+
| ``fill_valid``, ``fill_ready``                | west  | 18 um band centred on the channel  |
|                                               |       | between tiles 3 and 4              |
+-----------------------------------------------+-------+------------------------------------+
| ``out_data`` slot k                           | east  | lane k's span, 32 bits below and   |
|                                               |       | 32 above resolve bank k            |
+-----------------------------------------------+-------+------------------------------------+
| ``out_valid``, ``out_ready``, ``rr_*``        | east  | 18 um band centred on the channel  |
|                                               |       | between tiles 3 and 4              |
+-----------------------------------------------+-------+------------------------------------+
| ``s_axi_*``, clocks, resets, test controls,   | north | the whole edge, 2 um from each     |
| ``scan_in``, ``axi_clk_out``,                 |       | corner                             |
| ``shift_clk_out``                             |       |                                    |
+-----------------------------------------------+-------+------------------------------------+
| ``scan_out``                                  | south | the whole edge, 2 um from each     |
|                                               |       | corner                             |
+-----------------------------------------------+-------+------------------------------------+

The output and re-raster handshakes sit in the middle of the east edge, so that
``out_ready`` reaches the lane copies of the output ring's read pointer at either end of
the column over half its height. The lane buses of lanes 3 and 4 stay clear of that
band.

The column fixes the height of the core, 4.32 + 7 x 82.08 + 73.44 + 17.28 = 669.60 um,
and the width follows from utilization. The outline is derived from the eleventh
placed run (``runs/rpu-place-11.rst``), which held 21,243 um2 of standard cells at
W = 8. It is set to 52% when placed, within the targets' 3 points of 54%, since the
cells of the sixth routed top grew by 11% from placement to routing.

+---------------------------------------------------------+----------------------+
| item                                                    | value                |
+=========================================================+======================+
| standard cells of the eleventh placed run               | 21,243 um2           |
+---------------------------------------------------------+----------------------+
| free core at 52%                                        | 40,852 um2           |
+---------------------------------------------------------+----------------------+
| tiles, 8 x 110.16 x 73.44 um                            | 64,721 um2           |
+---------------------------------------------------------+----------------------+
| SRAMs, 8 x 8.36 x 28.0 um and 8 x 8.36 x 33.6 um        | 4,120 um2            |
+---------------------------------------------------------+----------------------+
| core area                                               | 109,693 um2          |
+---------------------------------------------------------+----------------------+
| core, 3,034 sites by 669.60 um                          | 163.84 x 669.60 um   |
+---------------------------------------------------------+----------------------+
| die, with 0.54 um around the core                       | 164.92 x 670.68 um   |
+---------------------------------------------------------+----------------------+

The core sits 0.54 um inside the die on every side, so the outermost rails keep their
vias. The plan expected about 125 x 635 um for a top of 40,000 cells. The flow's
synthesis gives about 106,000 cells for the top's own logic, most of them in the lane
FIFOs, the resolve maps and the pose registers, so the strips are 54 um wide together
instead of 22. Earlier outlines were 156.82 um wide (second placed run) and 163.19 um
wide with the column centred (sixth placed run).

Power grid
----------

The limit is a static drop of 3% per rail at 1.25 times the power of the functional
workload run. Drop is linear in current, so this is 2.4% at the workload's power, and the
drops of the two levels add. The split is 0.3% for the tile and 2.1% for the top, which is
2.1 mV and 14.7 mV at the typical corner's 0.7 V. The shift workload is held to 3% at its
own power, without the 1.25 factor. Its top run (``signoff/rpu_shift.toml``) allows 2.7%, and
the tile keeps its 0.3%.

+--------+----------------------------------------+----------------------------------------+
| layer  | straps                                 | where                                  |
+========+========================================+========================================+
| M1, M2 | rails of 0.018 um                      | every row, at both levels              |
+--------+----------------------------------------+----------------------------------------+
| M5     | pairs of 0.12 um every 5.4 um          | tile                                   |
+--------+----------------------------------------+----------------------------------------+
| M5     | pairs of 0.12 um every 2.16 um         | top strips and channels, and over each |
|        |                                        | SRAM in its own grid                   |
+--------+----------------------------------------+----------------------------------------+
| M6     | 0.288 um, each net every 4.32 um       | tile, where they are its supply pins   |
+--------+----------------------------------------+----------------------------------------+
| M6     | 0.288 um, each net every 8.64 um       | top strips and channels                |
+--------+----------------------------------------+----------------------------------------+
| M8     | 1.6 um, each net every 8.64 um         | whole die, horizontal                  |
+--------+----------------------------------------+----------------------------------------+
| M9     | 2.0 um, VDD and VSS alternating        | whole die, vertical                    |
|        | 4.32 um apart                          |                                        |
+--------+----------------------------------------+----------------------------------------+

``flow/rpu/pdn.tcl`` takes the strap positions from the tile's M6 supply pins, so
that each M8 VDD strap lies over a tile VDD strap and the VSS strap 3.936 um above it
over a tile VSS strap. Stacked vias through M7 join them along the whole tile width,
so no M7 strap crosses the column, where M7 carries the pose broadcast and the lane
buses. pdngen gives a macro grid its layers over the whole instance, so the tile grid
draws its own M8 straps over each tile. The SRAMs' M4 supply pins are reached by M5
straps over each macro, which meet the M6 straps beside it. The via arrays keep the
cut pitches that the deck needs (0.34 x 0.08 um from M6 to M8 and 0.114 um from M8 to
M9). The platform gives M8 and M9 no resistance, so ``flow/rpu/layer_rc.tcl`` sets
8.4e-3 and 8.9e-3 ohm a square before the final report, as the extraction rules have
them.

The floorplan database of the latest placed run shows two faults of this grid, which
are open:

- Each M8 strap lies 0.8 um, half its width, below the tile strap that it is meant to
  cover. A VDD strap overlaps 0.144 um of the 0.288 um tile VDD strap, so the stacks
  from M6 to M8 are two cuts tall instead of the full strap width.
- The tile pitch of 82.08 um is 9.5 M8 periods of 8.64 um. Over tiles 1, 3, 5 and 7
  the tile grid's M8 straps therefore lie 4.32 um off those of the strips beside
  them, so those straps do not continue across the tile edges and meet the strips'
  straps only through M9.

A third fault was found in the IR map of the sixth routed top (``runs/signoff-3.rst``).
pdngen ends the tile grid's M8 straps at the last M9 strap over a tile and the core
grid's at the first M9 strap in a strip, so M8 was open for about 7 um on each side of
the column, and the east strip sat about 90 mV below the column. ``flow/rpu/pdn_joins.tcl``
joins each M8 strap line across gaps of at most 12 um after pdngen, and stops if a join
would come within 1 um of the other net (a longer gap crosses one of the offset tiles
above, where the other net's strap lies on the same line).

VDD and VSS bumps stand in a checkerboard at 50 um, one in the middle of each 50 um
square of the die, which gives 3 columns by 13 rows, 20 VDD and 19 VSS bumps.
``flow/rpu/bumps.tcl`` writes them for the ``[power]`` table of ``signoff/rpu.toml`` as
points on the M9 straps of the bump's net under a pad of 16 um, seven points 2.5 um
apart on each strap and two straps a pad.

The tile is 110.16 x 73.44 um, wider than the bump pitch. All three bump columns lie
over the tile column, and one or two bump rows cross each tile. A tile takes its
current from the M8 straps over it, every 8.64 um along its whole width, and inside
the tile the current runs only down its own stack of M6, M5 and the rails. The lateral
path from a bump to a point over the tile, up to half the bump pitch in each
direction, is in the top's M9 and M8 mesh. This is why the top takes the larger share
of the drop. A tile draws about 10 mW (estimate) over 8,090 um2, and each rail has one
bump per 5,000 um2, so a bump serves about 6 mW, about 9 mA at 0.7 V.

The grid has been built in the placed runs, and its straps were checked against the
tile pins. Neither ``check_power_grid`` on a placed top nor an IR analysis has been
run. The IR figures of both levels, in ``func`` and in shift, will come from the
sign-off runs (``signoff`` ir at each level, summed per rail by ``scripts/ir_sum.py``),
which are not yet available. Each SRAM is taken at 2 mW (64x64) or 3 mW (128x64), 40
mW for the sixteen. The kit's SRAM views give every macro 6.05 mW of clock pin power
besides, which sign-off would add to these figures, so sign-off reads copies of the
views without their internal power (``flow/rpu/sram_power_view.awk``).

Routing
-------

Signals route on M2 to M7, with M2, M4 and M6 horizontal and M3, M5 and M7 vertical. The tiles'
abstract blocks M1 to M5 over their whole outline. Up to the twenty-first placement it blocked M6
whole as well, so over the column only M7 was open, and a net between the column and the east
strip could turn east only where a horizontal layer is open: in a channel, in the north strip or in
the south strip. The mouth of each channel at the tiles' east side (x = 123.12 um) and the east
strip itself are the two boundaries that the budget below counts.

Top signals over the tiles on M6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's own signals take 5.8% of M6's track length (1,114 segments, 7,334 um) and its M6 straps,
which are its supply pins, 13.3% of its area (the routed tile of ``runs/rpu_tile-route-5.rst``,
``6_final.def``). The tile's abstract therefore obstructs M6 shape by shape, as ``write_abstract_lef``
writes it without bloating (266 rectangles), each rectangle one M6 track wider on either side, while
M1 to M5 stay obstructed whole (``VIEW_LEF_OPEN_LAYERS = M6`` in ``flow/rpu_tile/Makefile``,
``flow/common/views.tcl``). Only the abstract of the final tile database opens M6, since an earlier
stage lacks the tile's M6 wiring. The top then routes west to east over the tiles on M6 between the
tile's own shapes, and the channel mouths are no longer the only way across the column. On the
twenty-first placement after repair, global routing overflow fell from 8,623 to 544 tracks with the
abstract alone, before the one-track margin (``runs/rpu-route-8.rst``). The router still halves M6
over the tiles as a transition layer, since M5 below it is obstructed, and that figure includes it.

The tile itself is unchanged: its signals stay on M1 to M6 and its sign-off stands. What this
adds, and how it is covered:

- Spacing between a top wire and a tile shape on M6: the detailed router keeps its spacing to the
  abstract's rectangles, and ``scripts/check_abstract.py`` (run by ``make checks``) holds every M6
  wire of the tile's final DEF inside them. The top's drc check on the merged GDS samples windows
  only.
- Shorts between a top wire and a tile wire: the top's lvs check on the merged GDS.
- Vias into the tile: M1 to M5 stay obstructed, and in the open M5 strips along the north and south
  edges the tile's own M5 shapes are obstructed too, except the pins' own wires.
- Coupling between top wires on M6 and the tile's wires is in neither level's extraction, and the
  flow has no crosstalk analysis. The one-track margin keeps top wires off the track next to a tile
  wire on M6; coupling to the tile's M5 below remains, and the timing of both levels leaves it out.
  ``scripts/tile_coupling.sh`` (``make tile-coupling``) times the tile with a top wire at every
  opening of the abstract beside its M6 wires, taken twice as load at SS and once at FF. The fifth
  routed tile keeps +12.6 ps of setup and +4.8 ps of hold with it (``runs/rpu_tile-coupling-1.rst``).
- The tile's M6 supply pins keep their via stacks from the top's M7; the top's signal wires on M6
  run between the straps, as the abstract obstructs the straps.
- The top's route now depends on the tile's exact route: any new tile route or strap change gives a
  new abstract and needs a new top route, which ``make top-final`` does by building on the tile's
  final views.

``make -C flow/rpu congestion`` (``flow/rpu/congestion.py``) reads the route stage's database,
guides, congestion report and log. It takes each layer's overflow from the gcell grid that the
router stores in the database, where blockage counts as usage, and gives each overflowed gcell to
the nets whose guides run through it on that layer. Each net is classed by the units at its ends,
traced through buffers and inverters, and anonymous gates take the unit of their neighbours. The
figures below come from the global route of the eighteenth tree after its setup pass
(``runs/rpu-congestion-18.rst``).

Tracks at a boundary
~~~~~~~~~~~~~~~~~~~~

Tracks are the layer's track grid across the boundary. Straps and macro obstructions take the
tracks that lie within a wire's half width and one spacing of them. The router then derates each
layer by its adjustment in ``flow/rpu/pre_global_route.tcl`` (25% on M2 and M3, 15% above). The
"router" column is what the router's own gcell grid left to nets there, and it is the figure the
route was held to.

Channel mouth, 8.64 um tall (channel 1, the other six within a few tracks):

+-------+--------+--------+-------------------------------+----------+---------+--------+
| layer | pitch  | tracks | straps                        | adjusted | router  | routed |
+=======+========+========+===============================+==========+=========+========+
| M2    | 39 nm  | 224    | 28, the row rails             | 147      | 108     | 106    |
+-------+--------+--------+-------------------------------+----------+---------+--------+
| M4    | 48 nm  | 180    | none                          | 153      | 162     | 159    |
+-------+--------+--------+-------------------------------+----------+---------+--------+
| M6    | 64 nm  | 135    | 12, one VDD and one VSS strap | 105      | 122     | 119    |
+-------+--------+--------+-------------------------------+----------+---------+--------+
| total |        | 539    | 40                            | 405      | 392     | 384    |
+-------+--------+--------+-------------------------------+----------+---------+--------+

East strip, 41.26 um wide, across the middle of a tile (tile 4, the busiest):

+-------+--------+--------+-------------------------------+----------+---------+--------+
| layer | pitch  | tracks | straps and blockage           | adjusted | router  | routed |
+=======+========+========+===============================+==========+=========+========+
| M3    | 36 nm  | 1,161  | 234 under the resolve bank    | 695      | 615     | 508    |
+-------+--------+--------+-------------------------------+----------+---------+--------+
| M5    | 48 nm  | 871    | 144, pairs every 2.16 um      | 618      | 542     | 448    |
+-------+--------+--------+-------------------------------+----------+---------+--------+
| M7    | 64 nm  | 653    | 60, pairs every 8.64 um       | 504      | 470     | 225    |
+-------+--------+--------+-------------------------------+----------+---------+--------+
| total |        | 2,685  | 438                           | 1,817    | 1,627   | 1,181  |
+-------+--------+--------+-------------------------------+----------+---------+--------+

M7 over a tile offers 1,719 tracks, 144 of them under straps, which leaves 1,339 after the
adjustment. The router's grid, however, held six of the nine M7 tracks of every gcell over the
tiles before any net was routed, against two in the channels and strips, and left 492 over a whole
tile row. The cause is the router's transition-layer rule: VIA78 is wider than 0.8 of M7's pitch,
so the router halves M7 wherever M6 below it is obstructed, that is over every tile. No signal
takes a V7 via, since M8 is closed to signals, and the routing model (``flow/rpu/routing_model.tcl``)
takes M7 out of the rule, which leaves 8 of 9 tracks per gcell over the tiles
(``runs/rpu-route-8.rst``).

Demand
~~~~~~

A net needs a mouth when it has pins on both sides of the tiles' east side, with the tiles' own
result pins counted as east. It is given the mouth nearest its western pins. A net runs along the
east strip past a tile when its pins in the strip lie both above and below the tile's middle.

+-----------+--------+-------------+---------+-----------+----------+----------+
| mouth     | needed | lane FIFOs, | clock   | pose      | routed   | router's |
|           |        | crossbar,   | nets    | broadcast | crossing | tracks   |
|           |        | results     |         | routed    |          |          |
+===========+========+=============+=========+===========+==========+==========+
| north     | 213    | 6           | 2       | 159       | 378      | 763      |
+-----------+--------+-------------+---------+-----------+----------+----------+
| channel 0 | 264    | 181         | 59      | 149       | 396      | 393      |
+-----------+--------+-------------+---------+-----------+----------+----------+
| channel 1 | 215    | 130         | 69      | 149       | 384      | 392      |
+-----------+--------+-------------+---------+-----------+----------+----------+
| channel 2 | 176    | 156         | 7       | 187       | 386      | 402      |
+-----------+--------+-------------+---------+-----------+----------+----------+
| channel 3 | 204    | 175         | 10      | 190       | 391      | 412      |
+-----------+--------+-------------+---------+-----------+----------+----------+
| channel 4 | 274    | 170         | 60      | 152       | 360      | 379      |
+-----------+--------+-------------+---------+-----------+----------+----------+
| channel 5 | 209    | 99          | 92      | 146       | 350      | 377      |
+-----------+--------+-------------+---------+-----------+----------+----------+
| channel 6 | 252    | 124         | 79      | 96        | 306      | 378      |
+-----------+--------+-------------+---------+-----------+----------+----------+

The third column counts the lane FIFOs' internal nets and outputs, the crossbar and the tile
result bus among the needed nets. The netlist asks for 176 to 274 nets at a channel mouth, which
the 377 to 412 tracks that the router leaves would carry with a margin of 105 or more. The route put 306
to 396 guides there, because 96 to 190 pose broadcast nets cross each mouth where the netlist asks
for 5 to 42. The pose source sits in the north strip and the pose stages in the channels, so the
broadcast belongs on M7 over the column. With the cfg_pose pins over the eastern 65 um of each
tile, about 290 of the 492 M7 tracks that the router leaves over a tile lie where the 288 bits
must run, so the router sent the rest east at the north strip (159 crossings), down the east strip
and back west through the mouths.

Past each tile the east strip needs 555 to 1,003 nets (the crossbar's lane heads 687 and the banks
169 at tile 4) against 1,627 tracks, and the route used at most 1,181. The strip has a margin of
about 450 tracks and overflowed by 33 in all.

Fixes
~~~~~

The budget calls for these, ranked by the tracks that each returns at the channel mouths:

- Keep the pose broadcast over the column. It takes 96 to 190 tracks at each mouth and 159 at the
  north one, and it carries 45% of the overflow. The router's M7 holding over the tiles had to be
  found first, since 492 tracks over a tile row cannot take 288 pose bits beside the other
  vertical nets. Lowering the M7 adjustment from 15% to 5% gave about 170 of them back, and
  taking M7 out of the transition-layer rule the rest (done; overflow 38,987 to 8,623 tracks on
  the twenty-first placement).
  Spreading the cfg_pose pins over the whole north edge of the tile would let the bits use the
  whole row.
- Keep the lane FIFOs and the crossbar out of the channels and the west strip. Placement left
  1,649 um2 of lane FIFO and 352 um2 of crossbar in the channels and 906 um2 of lane FIFO in the
  west strip, and their nets need 99 to 181 tracks at each mouth. A partial placement blockage
  over each channel, at the density that the pose stage and lockup latches need (about 14% of a
  channel's 952 um2), would keep them east.
- The clock nets to the gated FIFO entries in the channels need 59 to 92 tracks at the mouths of
  channels 0, 1 and 4 to 6. They leave with the FIFOs.
- Thin the M7 straps over the tiles to one pair every 17.28 um, which returns 72 tracks over each
  tile row, once the IR drop allows it.
- The M6 straps take 12 of a mouth's 135 M6 tracks and the row rails 28 of its 224 M2 tracks.
  Neither is worth moving.

The overflow over the tiles (6,935 tracks, 52%, in gcells where every layer of the direction is
blocked) is where the router went when the mouths were full, mostly M6 in the last 10 um of each
tile. It needs no fix of its own.

Verification
------------

The tile is checked against ``model/tile.py`` and the top against ``model/rpu.py``
by the self-checking top testbench, whose runs are listed in :doc:`design_review`.
The control units and wrappers also have unit benches, run by
``tests/units/ctrl/run.sh`` after a ``verilator --lint-only -Wall`` pass:

- ``tb_regs`` covers reset values, handshakes in reset, both orders of write address
  and data, byte strobes, sign extension, unmapped addresses, SLVERR on a pending set,
  swaps for each eye, a read at the edge of a write, and each reset alone,
- ``tb_clkgen`` covers clock selection in both modes, the AXI clock stop in a core
  reset, the phase order and periods, and the clear when ``test_mode`` falls,
- ``tb_scan_enable`` covers the four staged copies and their value in ``func``,
- ``tb_sram`` covers the two-edge read latency of both wrappers, the old word on a
  write at the same edge, and a hold of the bank wrapper over two reads and a write in
  flight, which fails on a wrapper without the hold.

These four pass on Verilator 5.046 and on Icarus, and each failed once on a wrong
expectation. Since the pose registers load through clock gates, ``tb_regs`` switches
``current_eye`` with ``eye_start``, as the issue does, and checks a pose stage beside
``pose_active``.

``tests/formal/run.sh`` (``make formal``) runs two proofs with SymbiYosys (k-induction,
``smtbmc`` with Yices, 16 steps of a clock that toggles every step), about three minutes
together. The fill's harness (``fill_check.sv``) holds ``rpu_fill``, its header queue and
``rpu_issue``, with the tiles and lane FIFOs as in the pose harness below, and a flag for every ring
word that holds an unread beat, set by the wrapper's write and cleared by its read. From
the first core reset it proves:

- a beat is never written to a word that holds an unread beat, not even one read at the
  same edge, and the issue never reads a word without one,
- the ring counts exactly the words that hold unread beats (``ring_count`` and
  ``beat_valid``), so ``space_check`` and ``read_check`` hold and ``ring_ready`` is high
  exactly when ``ring_count`` is not zero,
- the unread beats are those of the queued headers (the rest of the head block, the
  blocks behind it and the beats so far of the block arriving), so at most three headers
  are queued and the queue's overflow and underflow checks hold.

With a ready that did not look ahead, in a scratch copy, the first property failed. Its
cover run reaches a beat written while one is read. A full ring and three queued headers
lie more than 64 cycles deep, beyond a cover run, and the benches reach them instead.

The pose harness (``pose_check.sv``) holds ``rpu_issue``, ``rpu_regs`` and the eight
pose stages with the kit's gate model, the ungated registers as they stood before the
gates, and the tiles and lane FIFOs as a delay of the issue's ``pix_valid`` into lane
counters that a pop may only decrement. The AXI side and the issue's inputs are free, and
the AXI side runs on ``clk``. From three
edges after the first core reset it proves:

- each lane's credits, its FIFO count and the beats in flight add up to ``FIFO_DEPTH``,
- ``pose_active`` equals the ungated register except in the cycle after ``eye_start``,
  and every stage equals its ungated register except in the second cycle after it,
- every stage equals its ungated register in every cycle in which ``pix_valid`` was
  high in that cycle or one of the 19 before it, which is every cycle in which a tile
  takes ``cfg_pose`` for a pixel.

Its cover run reaches a tile reading a swapped set, also after an eye start with a swap
of eye 1.

A four-state Icarus run of the clock generator, reset synchronizers and
scan enable staging with ``test_clk`` idle gave known outputs after reset.

The front's unit bench (``tests/units/front/run.sh``) runs the fill, issue, side delay
and FIFOs with a stand-in tile of exactly ``TILE_LATENCY`` + 1 registers and a stand-in
crossbar that keeps the block barrier. It checks every tile input, every popped head,
every block record, the credit counters and the eye start timing.

- Full rate at W = 16 and W = 8, 100 blocks of mixed shapes, gives 8,000 pixels per
  1,000 cycles over a 4,000-cycle window.
- Random fill gaps and consumer stalls over five eyes pass at both widths, with every
  lane reaching 28 entries in flight.
- One inverted bit of a fill beat fails the run, as it must.

The back's unit bench (``tests/units/run_back.sh``) drives lane heads and block
records, checks every output record against the greatest key written to its entry,
checks that no record is sent twice or left behind, and checks the re-raster entries
against its own counts. It is meant to build once for each width, but since
``rtl/rpu_pkg.sv`` sets W = 8 both of its builds are at W = 8. At commit a5dc88b:

- A translation of full regions passes with zero-cycle boundaries and a pop rate of
  0.9979 a lane and cycle. With edge regions and an eye change the rate is 0.9168,
  with the edge regions at the end of each row.
- Hits on four entries at distances 1, 2 and 3 (about 1,100 each) pass with the
  output ready 60% of the time.
- Random conflicts, drops, weight 0, flags and ready down to 20% pass for four seeds.
- A corrupted expected word fails the run, as it must. A reset in mid-traffic is not
  covered by this bench.

Since commit 405dbf5 the bench runs with assertions, and the output's overflow check
fails on a stall threshold one entry late.

The top testbench (``tb/rpu_tb.sv``, built with Verilator) has twelve runs in CI, the
most that the sign-off takes: ``workload``, ``scale``, ``depth_edge``, ``backpressure``,
``edge_blocks``, ``eye_swap``, ``resets``, ``axi``, ``shift``, ``eye_end``,
``thresh_max`` and ``thresh_boundary``. A thirteenth, ``both_eyes``, runs outside CI on
vectors that ``python3 -m model.make_cases --out build/cases both_eyes`` writes under
build/, and takes about five minutes with the model.

``backpressure`` ends with a pass that checks that a boundary's region reaches the banks'
roll and the output when the roll comes long after the boundary. In two groups of four
blocks, a full region that writes every bank entry is followed by an edge block
(16 x 32, then 32 x 16) that claims only half of those entries, so the other half is
swept before the edge block's boundary rolls. The pass is sent after the others are done,
with both outputs ready 10% of the time, so the sweep takes several hundred cycles. The
third block has zero confidence: its splats are discarded without a bank, so it is taken
while the roll waits, and the fourth block's record enters the crossbar's free slot
before the roll. The edge block's records leave after its roll and must name its region,
and its hole counts must follow its own shape. On the RTL the run passes at W = 8 and
W = 16. With the region register loading in every cycle except the one after the
boundary (a one-line fault in ``rpu_xbar``), it fails at both widths in both ways: the
edge block's records name the fourth block's region, and the scheduler queues re-raster
entries that the model does not have, since the banks count the edge block's holes for
the fourth block's shape.

Two of the runs also check the tile's line buffer and arithmetic at the ports:

- ``depth_edge`` pauses the fill for one or two cycles before a chosen beat inside a
  sub-block row, after a pause of 200 cycles that drains the column, so the issue
  stops beside that pixel. Under a tilt pose (h20 not zero) near pixels lie to the
  left, upper left and upper right of the paused pixel, and under a depth parallax
  pose the pixel above it is not projected. A line buffer whose entries, split
  thresholds or projection bits move in an empty cycle changes the paused pixel's
  flag, and the run fails at both widths.
- ``scale`` has a pass with the homography scaled by 7/256, so the low bits of the
  depth product reach the output depth.

At commit bfe398c ``tests/bench/run.sh`` passes all ten runs at W = 8 and at W = 16.
The workload run gives 8,000 pixels per 1,000 cycles at both widths, and 182 and 378
cycles for the two region orders. Every run also passes from random starts and from
all ones, because the front's assertions wait for the first reset.

``signoff run signoff/rpu.toml --only coverage,mutants`` at W = 8, on the RTL and
testbench of commit 6675a61 (unchanged at a5dc88b), gave 99.7% of lines and 99.5% of
branches, and caught 30 of 30 mutants and 18 of 20 control mutants (one more was
proved equivalent). The two points that coverage misses are in ``rpu_sched`` and
cannot be reached from the ports: the ``default`` arm of the state case, and the
saturation of an own tile's hole count, which holds at most 256 pixels. The two
surviving control mutants are the sweep's ``a_entry == sweep_low`` compare in
``rpu_resolve`` stuck at 1, and the ``valid`` condition of ``first_row`` in
``rpu_disocclusion`` stuck at 1. The second cannot be seen at the ports, because the
issue clears the row and sub-block markers in every empty cycle, and the tile bench
(``tests/tile``) catches it at W = 16. No unit has been run at gate level.

Measured figures
----------------

The top's own logic is counted by ``tests/units/area/synth_top.sh``. It reads every
file of ``rtl/lib``, ``rtl/ctrl`` and ``rtl/top`` with ``rtl/rpu.sv``, keeps only the
port list of ``rpu_tile``, takes both SRAM macros as black boxes, and maps the design
with Yosys onto the LVT cells at SS, leaving out the same cells as the flow's
synthesis. Buffers, ties and assertion cells are not counted. One flat run gives the
total, and one with the hierarchy kept gives each unit. The table gives cells,
including flops, before and after the area changes described below. A unit's count is
for one instance and includes an inverter at the output of every flop that drives a
module port, which the flat run partly removes.

+--------------------------------------------------------+------------------+------------------+
| unit                                                   | before           | after            |
+========================================================+==================+==================+
| ``rpu_resolve`` (one bank, without its SRAM wrapper)   | 5,081            | 3,206            |
+--------------------------------------------------------+------------------+------------------+
| ``rpu_sram_128x64`` (one)                              | 288              | 291              |
+--------------------------------------------------------+------------------+------------------+
| ``rpu_out``                                            | 4,871            | 2,454            |
+--------------------------------------------------------+------------------+------------------+
| ``rpu_regs``                                           | 6,232            | 5,610            |
+--------------------------------------------------------+------------------+------------------+
| ``rpu_issue``                                          | 2,023            | 1,912            |
+--------------------------------------------------------+------------------+------------------+
| ``rpu_xbar``                                           | 7,340            | 7,297            |
+--------------------------------------------------------+------------------+------------------+
| ``rpu_sched``                                          | 4,735            | 4,741            |
+--------------------------------------------------------+------------------+------------------+
| ``rpu_result_fifo`` (one lane)                         | 3,185            | 3,194            |
+--------------------------------------------------------+------------------+------------------+
| ``rpu_sram_64x64`` (one)                               | 284              | 284              |
+--------------------------------------------------------+------------------+------------------+
| ``rpu_pose_stage`` (one)                               | 576              | 576              |
+--------------------------------------------------------+------------------+------------------+
| top, flat                                              | 89,906           | 75,115           |
|                                                        | (29,528 flops)   | (28,294 flops)   |
+--------------------------------------------------------+------------------+------------------+

Earlier unit runs with Yosys onto the LVT cells, before scan insertion, gave 528 cells
(205 flops) for ``rpu_fill``, 293 (109) for ``rpu_side_delay`` and 452 (186) for
``rpu_block_fifo``. A lane FIFO holds 1,880 flops. In those runs it mapped to 6,701
cells with a plain enable on every entry instead of a clock gate, and to 4,265 with a
binary read pointer. The static timing of the back
half at SS with 27 ps uncertainty and no wire load showed a worst setup slack of 50 ps
on paths of about 790 ps, before wires and scan. Timing was not rerun after the area
changes.

The flat run merges the eight pose stages into one, because they load the same word
on the same clock, and that removes 2,016 flops from the count. The floorplan places
one stage above each tile, so if the flow keeps them apart the top grows by about
2,000 cells.

The area changes were these:

- The resolve bank's registers share one clock gate, and the bank SRAM wrapper holds
  with them (see the resolve banks). The bank's three read hold registers and their
  arrival tracking were removed.
- The output and skid registers of ``rpu_out`` load through two clock gates (since replaced by
  one gate for each entry of its ring, see the changes after the freeze).
- The kit's flops have only an inverted output, so a plain register that drives a
  macro, a tile, a port or another plain register needs an inverter on every bit. The
  pose registers, the issue's tile input registers, the bank SRAM port registers, the
  output registers and the middle registers of the bank's word copies therefore keep
  the complement.

The specification's size limit for the top's own logic is 48,000 cells (1.5 times
32,000), and the top misses it. This is an open item. The flops alone are 28,294, and
the lane FIFOs hold 15,040 of them (8 lanes of 28 x 65 entry bits and 60 pointer,
count and valid bits). Their depth is the one the credit loop requires, so logic
changes cannot bring the top under the limit. Either the limit is revised from this
synthesis, or the lane FIFOs move out of flops. Three further savings were estimated
and not made:

- The crossbar's two lane stages and the register file's shadow and active pose sets
  can load through clock gates, about 1,000 cells each.
- About 2,500 inverters remain between flops where one register copies another,
  mostly the lane FIFO heads into the crossbar stages and the FIFO read.
- The issue's tile input registers copy the history SRAM wrapper's read data register.
  One of the two could go, about 860 cells, but this moves the credit loop by one
  cycle.

The table collects the figures of the level runs. The SRAM timing and power come from
a typical-only Liberty view, so figures that rest on them are estimates. Power and IR
drop have not yet been measured.

+--------------------------------------------+--------------------------------+--------------------------------------+
| figure                                     | value                          | from                                 |
+============================================+================================+======================================+
| chosen W                                   | 8 (29,004 cells, 30,530 at     | first synthesis, :doc:`tile`         |
|                                            | W = 16)                        |                                      |
+--------------------------------------------+--------------------------------+--------------------------------------+
| tile cells, of which flops                 | 38,249 cells (4,529 um2),      | flow synthesis at W = 8,             |
|                                            | 4,495 scan flops               | ``runs/rpu_tile-place-2.rst``        |
+--------------------------------------------+--------------------------------+--------------------------------------+
| top cells (own), of which flops            | 75,115 cells, 28,294 flops     | ``tests/units/area/synth_top.sh``    |
+--------------------------------------------+--------------------------------+--------------------------------------+
| scan chains N, longest chain               | 144, at most 485 flops and 4   | ``flow/common/scan_stitch.tcl``,     |
|                                            | latches                        | latest placed run                    |
+--------------------------------------------+--------------------------------+--------------------------------------+
| tile size, utilization                     | 110.16 x 73.44 um, 59.8%       | ``runs/rpu_tile-place-2.rst``        |
+--------------------------------------------+--------------------------------+--------------------------------------+
| top outline, utilization                   | 163.19 x 670.68 um, 53.9%      | ninth placed run,                    |
|                                            | (21,416 um2 of cells)          | ``scripts/check_targets.tcl``        |
+--------------------------------------------+--------------------------------+--------------------------------------+
| pixels per 1,000 cycles                    | 8,000 (RTL, W = 8)             | workload run, ``signoff run          |
|                                            |                                | --only design,bench``                |
+--------------------------------------------+--------------------------------+--------------------------------------+
| tile power, workload                       | 15.7 mW (TT)                   | ``runs/rpu_tile-route-3.rst``        |
+--------------------------------------------+--------------------------------+--------------------------------------+
| tile IR drop, ``func`` workload            | 0.58% VDD, 0.69% VSS           | ``runs/rpu_tile-route-3.rst``        |
+--------------------------------------------+--------------------------------+--------------------------------------+

RTL freeze
----------

The RTL is frozen at commit 6a9b9b6. The last changes before the freeze gave the crossbar registered
copies of its shared flops for each lane and bank, which took the placed top from -274 to -50 ps, and
made the top's checks wait for a reset after a scan shift. Any later change to the RTL needs a reason
from a report, a review or a failing test, and its commit names it.

Changes after the freeze:

- ``rpu_out``: a skid entry's clock gate opens on the skid's own flops alone (the write pointer and
  the skid not full), no longer on ``out_ready``. After the top's tree (``runs/rpu-cts-4.rst``)
  ``out_ready`` reached the gate enables, whose clock pins sit about 270 ps ahead of the registers, and
  setup repair stalled at -384 ps there. A data select in place of the enable term was tried first
  and missed setup by 374 ps at placement (1,536 selects behind one port). The entry at the write
  pointer now also loads while the skid is empty and the output register takes the beat, which
  leaves it unread, and the skid stops loading once full, where no beat arrives: the banks stop two
  edges after ``stall`` and at most three beats follow. ``skid_full_check`` asserted that; with
  ``stall`` held low in a scratch copy it failed in the bench's backpressure run.
- ``rpu_out``: the output register and the three skid entries became one ring of four entries, and
  the port shows the entry at the read pointer. After the top's tree (``runs/rpu-route-6.rst``) the
  output register's clock gate enable missed setup by 346 ps: ``out_ready`` reached it through
  350 ps of wire buffers, and the gate's clock pin sat 316 ps ahead of the registers; the output
  register's data select (skid empty) missed by 179 ps. In the ring, ``out_ready`` reaches only the
  count and the read pointer with its eight lane copies (flop inputs, no gate), and every entry's
  gate is enabled by the write pointer and the count. The ports see the same beats in the same
  cycles: the entry shown takes the beat where the output register took it, and while the ring is
  empty it shows the beat of the cycle before, valid or not, as the output register did.
  ``ring_full_check`` (the former ``skid_full_check``) failed in the bench's backpressure run with
  the stall threshold raised by one in a scratch copy, and ``read_copy_check`` in every run with
  one lane's copy stepping by two.
- ``rpu_sched``: scan stage 1 registers the cell index ``y * GRID + x`` beside ``s1_x`` and ``s1_y``,
  and stage 2 selects the cell's drop count and flag by that register. The placed top of
  ``runs/rpu-route-6.rst`` missed setup by 77 ps at ``u_sched.s2_flag`` (and 45 ps at ``s2_drops``),
  where the add of the index took about 230 ps ahead of the 36-way select. The stage's function is
  unchanged: the register holds what stage 2 computed from the same two registers, loaded under the
  same stall.
- ``rpu_pose_stage``: the register has a keep attribute, as the reset stages have. The sign-off of
  the seventh routed top (``runs/signoff-5.rst``) missed functional setup by 1.008 ns at tile 7's
  ``cfg_pose[89]``: the netlist held only ``g_lane[7].u_pose_stage``, since synthesis had merged the
  eight equal stages into one register that drove all eight tiles along the 670 um column. The
  function is unchanged.
- ``rpu_side_delay``: the last stage of the block-end marker line has one copy for each lane
  (``result_last`` is a lane vector, with a keep attribute on the copies). The placed top of
  ``runs/rpu-route-7.rst`` missed setup by 44.7 ps at lane FIFO 0, from the line's last flop in the
  channel above tile 2, which drove all eight lane queues. The copies load from the same stage on the
  same edge, so each lane sees the marker in the same cycle as before. ``last_copy_check`` asserts
  that the copies agree; with lane 7's copy held at 0 in a scratch copy it failed in the front unit
  bench (``tests/units/front/run.sh``).
- ``rpu_fill``: the fill port lands in registers, and ``fill_ready`` is a register that
  looks one beat ahead at ring space (see history fill and issue). On the sixteenth and
  seventeenth placed tops (``runs/rpu-place-16.rst``) the paths from ``fill_valid`` to the
  ring counters, the beat index and the header queue's clock gate enables took about
  430 ps of logic and wire against the 417 ps that the 445 ps input budget leaves at
  889 ps, and read -5.0 to -79.1 ps placed and -180.7 ps at the header queue's gates after
  the tree (``top_fill_input_margin`` in ``signoff/pending``). ``fill_valid`` now reaches
  only flop inputs, through the one accept gate, and no input reaches ``fill_ready``. The
  port keeps its handshake and one beat a cycle, a beat becomes readable one cycle later,
  and ``fill_ready`` rises one edge later after a core reset. ``space_check`` asserts that
  the ring never holds more than 64 unread beats; with a ready that did not look ahead, in
  a scratch copy, it failed in the front unit bench's random runs. ``tests/formal/run.sh``
  proves that no beat overwrites an unread one and that the header queue holds at most
  three headers (see the verification).
- ``rpu_regs`` and ``rpu_pose_stage``: the broadcast pose register and the eight pose
  stages load through clock gates enabled after an eye start and through a core reset
  (see registers and pose). These 2,592 registers loaded in every cycle in the north
  strip and the channels, where the core tree reached its ungated registers latest (95th
  percentile 724.4 ps at FF, against 650.9 ps for the registers behind gates,
  ``runs/rpu-place-16.rst``), and the spread of the ungated registers left the hold passes
  more buffers than fit. Behind gates they join the gated branches and stop taking clock
  power in every cycle. ``tests/formal/run.sh``
  proves by k-induction that every stage equals the ungated register wherever a tile reads
  its pose. The proof failed in scratch copies with ``pose_load`` set by the reset alone
  and with a stage gate enabled by ``pose_load`` instead of its copy, and the control unit
  bench (``tb_regs``) failed on the second.
- ``rpu_sched`` and ``rpu_regs``: a ring tile with more than 511 drops is queued at ``THRESH`` 511,
  and each boundary is judged with one ``THRESH``. The count saturated at 511 before the compare,
  so 512 or more drops compared as 511, and every cell of the scan was compared with the live copy
  of ``THRESH``, so a write or an ``axi_rst_n`` during a long scan applied to part of a region. The
  bench's ``thresh_max`` and ``thresh_boundary`` failed on the old RTL at W = 8 and 16. Each cell
  that can take drops now keeps a flag that its count passed 511, in the live counts and in the
  snapshot, and the snapshot takes ``THRESH`` from the register file at the boundary, whose copy on
  ``clk`` goes. The four cells inside the smallest region shape lose their drop counters, since a
  drop lands outside the region and they never count one. The chains had 27 places spare, and the
  first form of the change, with flags on every cell, stopped placement 55 flops over
  (``runs/rpu-cts-34.rst``). The synthesized top then holds 35,847 scan flops, 22 fewer than before
  the change, which leaves the chains 49 places spare.

The flow's synthesis of the top (``make -C flow/rpu synth``, on the tile views of the main
build) gave 113,741 cells, 35,872 flops and 261 clock gates before these two changes, and
113,499 cells, 35,882 flops and 270 clock gates after them. The fill adds 44 flops in the
RTL, of which synthesis keeps one, since the header register merges with the wrappers'
write data registers. The pose gating adds nine gates and nine enable flops. No placed run
has been made with them.

On the RTL of commit 5c8add9, ``signoff run signoff/rpu.toml --only
lock,design,bench,coverage,mutants`` passed: all ten bench runs, 99.8% of lines and 99.6%
of branches (the two points in ``rpu_sched`` named below), 30 of 30 mutants and 19 of 20
control mutants, each draw with one more proved equivalent. The survivor is the known
``first_row`` mutant of ``rpu_disocclusion``. ``tests/bench/run.sh`` passes all ten runs at
W = 8 and W = 16. The workload run still gives 8,000 pixels per 1,000 cycles, and the two
region orders cost 183 and 379 cycles beyond one a beat (182 and 378 before), since each
pass waits one cycle more for its first beat. The front unit bench passes its ten runs,
the control unit benches, the reset check and the formal proof pass. With ``pose_load``
set by the reset alone, in a scratch copy, every run of the top bench failed.

The routed tile (``runs/rpu_tile-route-3.rst``) holds 5,189 um2 of standard cells, 64.6% of its
8,031 um2 core, against 59.8% when placed. At 60% the core would be 8,648 um2, which is 113.9 x 75.9 um
at 1.5 to 1, or 116.64 x 77.76 um (288 rows) on the 4.32 um strap period. The ninth placed top holds
21,416 um2, 53.9% of the free core of its 163.19 x 670.68 um outline. The top's figure after routing
is in ``runs/rpu-route-2.rst``.
