Ports and registers
===================

The unit takes source blocks on a 512-bit fill port on its west edge, and returns
resolved pixels on a 512-bit output port and tiles to be re-rendered on a 32-bit
re-raster port, both on its east edge. Pose coefficients and the hole threshold are
written over an AXI4-Lite port on the north edge. Every valid and ready port transfers
at a rising edge of its clock where both valid and ready are high. ``W`` is
``SOURCE_TILE_WIDTH``, which is 8 (16 is the other legal value), and N is
``SCAN_CHAINS``.

Top ports
---------

+--------------------+-----+-------+----------------+-------+---------------------------------+
| port               | dir | width | clock          | edge  | meaning                         |
+====================+=====+=======+================+=======+=================================+
| ``clk``            | in  | 1     |                | north | core clock, 889 ps              |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``rst_n``          | in  | 1     | asynchronous   | north | core reset, active low          |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``axi_rst_n``      | in  | 1     | asynchronous   | north | register port reset, active low |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``axi_clk_out``    | out | 1     |                | north | ``axi_clk``, ``clk`` divided by |
|                    |     |       |                |       | two                             |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``test_clk``       | in  | 1     |                | north | shift phase source, 2.5 ns      |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``test_mode``      | in  | 1     | static         | north | 1 in ``shift`` and ``capture``  |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``scan_en``        | in  | 1     | ``shift_clk0`` | north | shift when 1, capture when 0    |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``scan_in``        | in  | N     | ``shift_clk0`` | north | chain inputs                    |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``scan_out``       | out | N     | ``shift_clk0`` | south | chain outputs                   |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``shift_clk_out``  | out | 1     |                | north | ``shift_clk0`` (10 ns) while    |
|                    |     |       |                |       | ``test_mode`` is high, else low |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``fill_valid``     | in  | 1     | ``clk``        | west  | a fill beat is offered          |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``fill_ready``     | out | 1     | ``clk``        | west  | the beat is accepted            |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``fill_data``      | in  | 512   | ``clk``        | west  | eight lane words                |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``out_valid``      | out | 1     | ``clk``        | east  | an output beat is offered       |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``out_ready``      | in  | 1     | ``clk``        | east  | the beat is taken               |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``out_data``       | out | 512   | ``clk``        | east  | eight bank slots                |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``rr_valid``       | out | 1     | ``clk``        | east  | a re-raster entry is offered    |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``rr_ready``       | in  | 1     | ``clk``        | east  | the entry is taken              |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``rr_data``        | out | 32    | ``clk``        | east  | re-raster entry                 |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``s_axi_awvalid``, | in  | 1     | ``axi_clk``    | north | write address                   |
| ``s_axi_awaddr``   |     | 8     |                |       |                                 |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``s_axi_awready``  | out | 1     | ``axi_clk``    | north |                                 |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``s_axi_wvalid``,  | in  | 1     | ``axi_clk``    | north | write data and byte strobes     |
| ``s_axi_wdata``,   |     | 32    |                |       |                                 |
| ``s_axi_wstrb``    |     | 4     |                |       |                                 |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``s_axi_wready``   | out | 1     | ``axi_clk``    | north |                                 |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``s_axi_bvalid``,  | out | 1     | ``axi_clk``    | north | write response                  |
| ``s_axi_bresp``    |     | 2     |                |       |                                 |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``s_axi_bready``   | in  | 1     | ``axi_clk``    | north |                                 |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``s_axi_arvalid``, | in  | 1     | ``axi_clk``    | north | read address                    |
| ``s_axi_araddr``   |     | 8     |                |       |                                 |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``s_axi_arready``  | out | 1     | ``axi_clk``    | north |                                 |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``s_axi_rvalid``,  | out | 1     | ``axi_clk``    | north | read data and response          |
| ``s_axi_rdata``,   |     | 32    |                |       |                                 |
| ``s_axi_rresp``    |     | 2     |                |       |                                 |
+--------------------+-----+-------+----------------+-------+---------------------------------+
| ``s_axi_rready``   | in  | 1     | ``axi_clk``    | north |                                 |
+--------------------+-----+-------+----------------+-------+---------------------------------+

The AXI ports are timed against ``axi_clk_out`` at its pin and the scan ports against
``shift_clk_out`` at its pin. ``shift_clk_out`` leaves through a clock mux selected by
``test_mode``. It carries ``shift_clk0`` only in ``shift`` and ``capture``, and is held
low in ``func``, where ``test_clk`` may be idle and the phase generator unknown. The
mux is made of plain gates, so the pin can pulse when ``test_mode`` changes.
``scan_out`` is tied low in the RTL and connected when the chains are inserted.

Once ``out_valid`` or ``rr_valid`` is high, it stays high and its data stays unchanged
until the transfer, except that a core reset drops it. ``fill_valid`` may fall at any
edge, also with its beat not yet taken, and ``fill_ready`` may fall without a beat.

History fill
------------

A source block is sent as Bw Bh / 8 beats, 128 for a full block, 64 for an edge block
and 32 for the corner block. Lane word k of a beat is ``fill_data[64k+63:64k]``:

+---------+------------------------------------------------+
| bits    | field                                          |
+=========+================================================+
| [9:0]   | blue                                           |
+---------+------------------------------------------------+
| [19:10] | green                                          |
+---------+------------------------------------------------+
| [29:20] | red                                            |
+---------+------------------------------------------------+
| [45:30] | inverse depth, unsigned Q0.16                  |
+---------+------------------------------------------------+
| [53:46] | history confidence, unsigned                   |
+---------+------------------------------------------------+
| [63:54] | sideband, header on a block's first beat       |
+---------+------------------------------------------------+

Beat j carries the pixel at x = j mod W, y = j div W of every lane's sub-block. Lane
k's sub-block sits at (k mod c) W, (k div c) Hs from the block origin, where c = Bw / W
is the number of sub-block columns and Hs = Bw Bh / (8 W) the sub-block height. The
sub-block shapes are listed in :doc:`plan`. Lane k's pixel therefore lies at

   x = x0 + (k mod c) W + (j mod W), y = y0 + (k div c) Hs + (j div W)

in the source eye, with (x0, y0) the block origin.

The header is the 80-bit concatenation of the eight sidebands of a block's first
beat, lane 0 in the low bits, so header bits [10k+9:10k] are lane k's bits [63:54].
The sideband of every other beat must be zero and is ignored.

+---------+-----------------------------------------------------------+
| bits    | field                                                     |
+=========+===========================================================+
| [11:0]  | block origin x0 in the source eye                         |
+---------+-----------------------------------------------------------+
| [23:12] | block origin y0                                           |
+---------+-----------------------------------------------------------+
| [30:24] | region rx, 0 to 67                                        |
+---------+-----------------------------------------------------------+
| [37:31] | region ry, 0 to 67                                        |
+---------+-----------------------------------------------------------+
| [38]    | eye                                                       |
+---------+-----------------------------------------------------------+
| [39]    | wide, 1 for 32 columns and 0 for 16                       |
+---------+-----------------------------------------------------------+
| [40]    | tall, 1 for 32 rows and 0 for 16                          |
+---------+-----------------------------------------------------------+
| [41]    | first block of the eye                                    |
+---------+-----------------------------------------------------------+
| [42]    | last block of the eye                                     |
+---------+-----------------------------------------------------------+
| [79:43] | zero                                                      |
+---------+-----------------------------------------------------------+

An eye pass is the blocks from a first block to the next last block, all with the same
eye bit. A pass sends one block for each of a set of regions of the eye, each region
at most once, and the block of region (rx, ry) has the shape of that region: wide
unless rx = 67 and tall unless ry = 67. The order of the regions inside a pass does
not change the results, but it changes the cycles a pass takes. The cycle budget is
for passes of every region, and to meet it the full regions come first, then the edge
column, the edge row and the corner, as derived in :doc:`plan`. The unit does
not check the stream, and a stream that breaks these rules gives undefined output.

Output beat
-----------

Slot k of an output beat is ``out_data[64k+63:64k]`` and holds a pixel of bank k:

+---------+------------------------------------------------+
| bits    | field                                          |
+=========+================================================+
| [29:0]  | color, as in the fill                          |
+---------+------------------------------------------------+
| [45:30] | reprojected inverse depth                      |
+---------+------------------------------------------------+
| [48:46] | splat weight, 1 to 7                           |
+---------+------------------------------------------------+
| [49]    | disocclusion flag                              |
+---------+------------------------------------------------+
| [56:50] | bank entry e                                   |
+---------+------------------------------------------------+
| [57]    | slot valid                                     |
+---------+------------------------------------------------+
| [63:58] | sideband, beat information                     |
+---------+------------------------------------------------+

The beat information is the 48-bit concatenation of the eight sidebands, slot 0 in
the low bits. It names the region of every pixel in the beat.

+---------+------------------------------------------------+
| bits    | field                                          |
+=========+================================================+
| [6:0]   | region rx                                      |
+---------+------------------------------------------------+
| [13:7]  | region ry                                      |
+---------+------------------------------------------------+
| [14]    | eye                                            |
+---------+------------------------------------------------+
| [15]    | wide                                           |
+---------+------------------------------------------------+
| [16]    | tall                                           |
+---------+------------------------------------------------+
| [47:17] | zero                                           |
+---------+------------------------------------------------+

``out_valid`` is high only when at least one slot is valid. An invalid slot has bits
56 to 0 at zero. The pixel of slot k with entry e lies
at

   x = 32 rx + (k mod c) W + (e mod W), y = 32 ry + (k div c) Hs + (e div W)

in the output eye, with c and Hs from the region's shape.

Each output pixel of a pass that an in-region splat with a nonzero weight reached
leaves exactly once. Its fields are those of the splat with the greatest key
{depth, weight, flag, color} (the four fields concatenated in that order and compared
as one unsigned number) among the splats that reached it. No other pixel leaves.
Every pixel of a pass leaves before any pixel of the next pass. Inside a pass the
order of the pixels, and their grouping into beats, depends on timing and is free.

Re-raster entry
---------------

``rr_data`` names an output tile of W x W pixels, indexed from the eye origin in tile
units.

+---------+----------------------------------------------------------+
| bits    | field                                                    |
+=========+==========================================================+
| [7:0]   | tile x, bits 7 to 0                                      |
+---------+----------------------------------------------------------+
| [15:8]  | tile y, bits 7 to 0                                      |
+---------+----------------------------------------------------------+
| [16]    | eye                                                      |
+---------+----------------------------------------------------------+
| [17]    | holes exceed ``THRESH``                                  |
+---------+----------------------------------------------------------+
| [18]    | drops exceed ``THRESH``                                  |
+---------+----------------------------------------------------------+
| [19]    | a flagged splat landed in the tile                       |
+---------+----------------------------------------------------------+
| [28:20] | count, saturating at 511                                 |
+---------+----------------------------------------------------------+
| [29]    | tile x, bit 8 (zero at W = 16)                           |
+---------+----------------------------------------------------------+
| [30]    | tile y, bit 8 (zero at W = 16)                           |
+---------+----------------------------------------------------------+
| [31]    | end of eye, with only [16] set beside it                 |
+---------+----------------------------------------------------------+

At each region boundary the unit queues these entries, in any order among themselves:

- An own tile of the region (inside it) is queued when its holes exceed ``THRESH`` or
  an in-region splat with a nonzero weight and the flag set landed in it. Holes are
  the tile's pixels inside the region that no such splat reached. The count is the
  holes, whichever bits are set.
- A tile outside the region is queued with bit [18] alone when more than ``THRESH``
  splats with a nonzero weight that left the region landed in it. Its tile is
  floor((32 rx + dx) / W), floor((32 ry + dy) / W) with the clamped offsets of the
  tile result, and the count is the drops.
- A tile with a negative index or one of 2,160 / W or more is never queued.

The comparisons are strict (more than ``THRESH``) and use the whole count, also where
the count field saturates at 511. ``THRESH`` is taken once for each boundary, when the
region's counts are taken at its end, and holds for all of its entries however long the
queue stalls. A tile can be queued by its own region and again by each neighbouring
region.

After the last output beat of a pass has been transferred, and after every other entry
of the pass, one end-of-eye entry is queued for the pass. Entries of the next pass
follow it. Entries of a pass may be transferred before output beats of the same tiles,
so re-rendered tiles of a pass must be written only after its end-of-eye entry.

A row of the eye holds 270 tiles at W = 8 and 135 at W = 16, so the ninth bit of each
index is used only at W = 8.

Registers
---------

The register file is an AXI4-Lite slave on ``axi_clk`` with 8-bit byte addresses and
32-bit data. Address bits [1:0] are ignored.

+-----------------+------------+--------+-------------+------------------------------------------+
| address         | name       | access | reset       | content                                  |
+=================+============+========+=============+==========================================+
| 0x00            | ID         | RO     | 0x52505501  | identification                           |
+-----------------+------------+--------+-------------+------------------------------------------+
| 0x04            | THRESH     | RW     | 16          | [8:0] hole and drop threshold            |
+-----------------+------------+--------+-------------+------------------------------------------+
| 0x08            | SWAP       | RW1S   | 0           | [0] swap eye 0, [1] swap eye 1, reads    |
|                 |            |        |             | the pending requests                     |
+-----------------+------------+--------+-------------+------------------------------------------+
| 0x0C            | STATUS     | RO     |             | [1:0] pending swaps, [2] column busy,    |
|                 |            |        |             | [3] current eye, [4] core in reset       |
+-----------------+------------+--------+-------------+------------------------------------------+
| 0x10 + 4i       | POSE0_i    | RW     | 0           | eye 0 shadow coefficient i, i = 0 to 11  |
+-----------------+------------+--------+-------------+------------------------------------------+
| 0x40 + 4i       | POSE1_i    | RW     | 0           | eye 1 shadow coefficient i               |
+-----------------+------------+--------+-------------+------------------------------------------+

Unused bits read as zero. A pose register holds a signed 24-bit coefficient in [23:0],
and [31:24] read as copies of bit 23 and are not written. The coefficients are h00,
h01, h02, h10, h11, h12, h20, h21, h22, tx, ty and tz for i = 0 to 11, in the formats
of :doc:`tile`. Writing 1 to a SWAP bit requests a swap of that eye, and writing 0
leaves it, as does writing 1 to a request that is already pending. SWAP is written
only when ``s_axi_wstrb[0]`` is set. STATUS [1:0] equal SWAP. STATUS [2] is set while
beats are in the tiles or credits are out, and [3] gives the eye of the last pass
started, or 0 if none has started since a core reset. STATUS [4] is set while the core
side of the register file is in reset. Because ``axi_clk`` stops during a core reset,
a read can see it set only at the first ``axi_clk`` edge after the reset ends.

A swap of eye e takes place on ``clk`` at the start of the next pass of eye e, after
the column has drained and before its first beat enters a tile. Shadow set e is then
copied to the active set of eye e and the request is cleared. The active sets are not
readable. Both active sets are zero after a core reset, which gives no splats until a
swap has taken place.

AXI behaviour
-------------

- Write address and write data are accepted independently, in either order or
  together. The write takes place at the first ``axi_clk`` edge after both have been
  accepted, and ``s_axi_bvalid`` rises at that edge. ``s_axi_wstrb`` enables each
  byte.
- ``s_axi_awready`` and ``s_axi_wready`` stay low from the acceptance of their half
  until the write response has been taken, so one write is handled at a time and
  takes at least three ``axi_clk`` cycles.
- The read data is taken at the edge where the read address is accepted, and
  ``s_axi_rvalid`` rises at that edge. ``s_axi_arready`` stays low until the read data
  has been taken. ``s_axi_rresp`` is always OKAY.
- The response is OKAY, except for a write to a pose set whose swap is pending. That
  write is refused with SLVERR and changes nothing.
- An unmapped address reads as zero with OKAY, and a write to it is ignored with OKAY.
- Protection signals are not provided. Bursts do not exist in AXI4-Lite.

Requests that meet
------------------

+-------------------------------------+-------------------------------------------------------------+
| case                                | outcome                                                     |
+=====================================+=============================================================+
| two lanes' splats on one bank entry | the greater key wins, so the order is free                  |
+-------------------------------------+-------------------------------------------------------------+
| lanes' splats on one bank, other    | round robin decides the order, and the entries are          |
| entries                             | independent, so the order is free                           |
+-------------------------------------+-------------------------------------------------------------+
| splat and sweep on one pending      | the pixel leaves once, by whichever reads it first, so the  |
| entry                               | order is free                                               |
+-------------------------------------+-------------------------------------------------------------+
| AXI read accepted at the edge where | the read returns the value before the write                 |
| a write to its register takes place |                                                             |
+-------------------------------------+-------------------------------------------------------------+
| pose write against a swap of its    | refused with SLVERR while the request is pending. Once the  |
| set                                 | swap has cleared the request, the write is accepted and     |
|                                     | goes to the shadow set for a later swap. The copy never     |
|                                     | holds part of a write.                                      |
+-------------------------------------+-------------------------------------------------------------+
| SWAP write against the start of a   | the swap takes place only if the request is pending at the  |
| pass of that eye                    | edge of the start, otherwise at the next pass of that eye.  |
|                                     | A SWAP write acts at the edge where it takes place, so a    |
|                                     | write at the edge of the start finds its request still      |
|                                     | pending and is merged into that swap.                       |
+-------------------------------------+-------------------------------------------------------------+
| THRESH write against a region       | the core side takes the new value one ``clk`` edge after    |
| boundary                            | the write, and a boundary uses the value it sees then, so a |
|                                     | write close to a boundary may apply to it or to the next    |
+-------------------------------------+-------------------------------------------------------------+
| output beat or re-raster entry      | ``out_valid`` and ``rr_valid`` fall when the synchronized   |
| against a core reset                | reset asserts, and an entry not yet taken is discarded      |
+-------------------------------------+-------------------------------------------------------------+
| AXI transfer in flight against a    | the transfer stands still with ``axi_clk`` and completes    |
| core reset                          | after the reset                                             |
+-------------------------------------+-------------------------------------------------------------+
| fill beat against a core reset      | no beat is accepted while ``fill_ready`` is low in reset.   |
|                                     | A beat accepted before the reset is discarded by it.        |
+-------------------------------------+-------------------------------------------------------------+
| ``axi_rst_n`` against a swap        | a swap before the reset acts copies the whole old shadow    |
|                                     | set. The reset cancels a pending request, and no swap       |
|                                     | follows.                                                    |
+-------------------------------------+-------------------------------------------------------------+
| end-of-eye entry against the pass's | the entry is offered only after the last output beat of the |
| output                              | pass has been transferred                                   |
+-------------------------------------+-------------------------------------------------------------+
| re-raster entries against output    | free inside a pass                                          |
| beats                               |                                                             |
+-------------------------------------+-------------------------------------------------------------+

Ports in reset
--------------

Each reset is synchronized on its own clock in two flops. The handshake outputs behind
it are low from the edge at which the synchronized reset is asserted until the first
edge after the logic behind them has left reset, so no transfer completes at an edge
where that logic resets. On ``clk`` every unit clears from its own registered copy of
the synchronized reset, one edge later. ``fill_ready`` can be high from the fourth
rising ``clk`` edge after ``rst_n`` rises, so the first beat can be taken at the fifth.
Both are one edge later if ``rst_n`` rises close to an edge. ``out_valid`` and
``rr_valid`` are released one edge earlier and rise when there is a beat or entry to
offer. The AXI outputs follow
the synchronized ``axi_rst_n`` without a copy.

+---------------+-----------------------------------------------+----------------------+
| reset         | outputs held low                              | minimum length       |
+===============+===============================================+======================+
| ``rst_n``     | ``fill_ready``, ``out_valid``, ``rr_valid``   | 8 ``clk`` cycles     |
+---------------+-----------------------------------------------+----------------------+
| ``axi_rst_n`` | ``s_axi_awready``, ``s_axi_wready``,          | 8 ``axi_clk`` cycles |
|               | ``s_axi_bvalid``, ``s_axi_arready``,          |                      |
|               | ``s_axi_rvalid``                              |                      |
+---------------+-----------------------------------------------+----------------------+

A core reset stops ``axi_clk``, so the register port stands still until it ends and
then continues where it stopped. The reasons for the lengths and what each reset
clears are given in :doc:`plan`.

Tile ports
----------

Every tile input is sampled by a register at the tile edge and every output is driven
by a register. The formats are specified in :doc:`tile`.

+------------------------------------+-----+-------+---------+-------+------------------------------+
| port                               | dir | width | clock   | edge  | meaning                      |
+====================================+=====+=======+=========+=======+==============================+
| ``clk``                            | in  | 1     |         | north | ``clk`` or ``shift_clk``     |
|                                    |     |       |         |       | (k div 2) by ``test_mode``   |
+------------------------------------+-----+-------+---------+-------+------------------------------+
| ``rst_n``                          | in  | 1     | ``clk`` | north | registered copy of the       |
|                                    |     |       |         |       | synchronized core reset      |
+------------------------------------+-----+-------+---------+-------+------------------------------+
| ``test_mode``, ``scan_en``         | in  | 1     | ``clk`` | north | scan controls                |
+------------------------------------+-----+-------+---------+-------+------------------------------+
| ``scan_in``                        | in  | N     | ``clk`` | north | chain segment inputs         |
+------------------------------------+-----+-------+---------+-------+------------------------------+
| ``scan_out``                       | out | N     | ``clk`` | south | chain segment outputs        |
+------------------------------------+-----+-------+---------+-------+------------------------------+
| ``cfg_pose``                       | in  | 288   | ``clk`` | north | active pose, coefficient i   |
|                                    |     |       |         |       | at [24i+23:24i]              |
+------------------------------------+-----+-------+---------+-------+------------------------------+
| ``pix_valid``                      | in  | 1     | ``clk`` | west  | a pixel is present           |
+------------------------------------+-----+-------+---------+-------+------------------------------+
| ``pix_color``                      | in  | 30    | ``clk`` | west  | color                        |
+------------------------------------+-----+-------+---------+-------+------------------------------+
| ``pix_depth``                      | in  | 16    | ``clk`` | west  | inverse depth                |
+------------------------------------+-----+-------+---------+-------+------------------------------+
| ``pix_conf``                       | in  | 8     | ``clk`` | west  | history confidence           |
+------------------------------------+-----+-------+---------+-------+------------------------------+
| ``pix_x``, ``pix_y``               | in  | 12    | ``clk`` | west  | source position in the eye   |
+------------------------------------+-----+-------+---------+-------+------------------------------+
| ``pix_row_first``, ``pix_row_last``| in  | 1     | ``clk`` | west  | first and last pixel of a    |
|                                    |     |       |         |       | sub-block row                |
+------------------------------------+-----+-------+---------+-------+------------------------------+
| ``pix_sub_first``, ``pix_sub_last``| in  | 1     | ``clk`` | west  | first and last pixel of a    |
|                                    |     |       |         |       | sub-block                    |
+------------------------------------+-----+-------+---------+-------+------------------------------+
| ``pix_region_x``, ``pix_region_y`` | in  | 7     | ``clk`` | west  | output region index          |
+------------------------------------+-----+-------+---------+-------+------------------------------+
| ``res_valid``                      | out | 1     | ``clk`` | east  | a result is present          |
+------------------------------------+-----+-------+---------+-------+------------------------------+
| ``res_data``                       | out | 64    | ``clk`` | east  | result word                  |
+------------------------------------+-----+-------+---------+-------+------------------------------+

A pixel sampled at edge n appears on ``res_valid`` and ``res_data`` after edge n + 20.
The result word holds the color in [29:0], the reprojected inverse depth in [45:30],
the splat weight in [48:46] (0 for no splat), the disocclusion flag in [49], and dx in
[56:50] and dy in [63:57]. The offsets are signed 7-bit offsets of the target pixel
from the region origin (32 rx, 32 ry), clamped to [-W, 31 + W], so that a splat
outside the region still names the neighbouring output tile where it lands.
