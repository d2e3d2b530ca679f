Interface
=========

Komarno-PBC takes the tiler's vertex stream on ``clk``, writes compacted
vertex blocks to the parameter buffer over an AXI4 write port, and reports each
block on a descriptor stream. A register ring on ``ring_clk`` programs it. This
page gives everything that you can see at the ports and registers, fully
enough to build a testbench or a driver from it. The reference model in
``model/pbc_model.py`` follows it bit for bit.

Ports
-----

All ports are synchronous to ``clk`` except the ring ports, which are
synchronous to ``ring_clk``, and the two resets, which are asynchronous.
Every transfer on a valid/ready pair happens at a rising edge where both are
high.

.. list-table:: Core clock ports
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz in function mode
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``vtx_data``
     - in
     - 256
     - Vertex beat
   * - ``vtx_last``
     - in
     - 1
     - End of draw, read on the third beat of a vertex only
   * - ``vtx_valid``
     - in
     - 1
     - Vertex beat valid
   * - ``vtx_ready``
     - out
     - 1
     - Vertex beat accepted
   * - ``axi_awaddr``
     - out
     - 40
     - Burst byte address, a multiple of 32
   * - ``axi_awlen``
     - out
     - 8
     - Beats minus one, 0 to 15
   * - ``axi_awsize``
     - out
     - 3
     - Constant 5 (32 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - Constant 1 (INCR)
   * - ``axi_awvalid``
     - out
     - 1
     - Address valid
   * - ``axi_awready``
     - in
     - 1
     - Address accepted
   * - ``axi_wdata``
     - out
     - 256
     - Write beat
   * - ``axi_wstrb``
     - out
     - 32
     - Constant all ones
   * - ``axi_wlast``
     - out
     - 1
     - Last beat of a burst
   * - ``axi_wvalid``
     - out
     - 1
     - Write beat valid
   * - ``axi_wready``
     - in
     - 1
     - Write beat accepted
   * - ``axi_bresp``
     - in
     - 2
     - Write response, 0 is OKAY
   * - ``axi_bvalid``
     - in
     - 1
     - Response valid
   * - ``axi_bready``
     - out
     - 1
     - Response accepted
   * - ``desc_data``
     - out
     - 64
     - Block descriptor
   * - ``desc_valid``
     - out
     - 1
     - Descriptor valid
   * - ``desc_ready``
     - in
     - 1
     - Descriptor accepted

.. list-table:: Ring and test ports
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous assertion
   * - ``ring_in_valid``
     - in
     - 1
     - Incoming flit valid
   * - ``ring_in_data``
     - in
     - 48
     - Incoming flit
   * - ``ring_out_valid``
     - out
     - 1
     - Outgoing flit valid
   * - ``ring_out_data``
     - out
     - 48
     - Outgoing flit
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, low in function mode
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

The AXI4 write port uses no ID, lock, cache, protection or QoS signals, so the
fabric sees every write with ID 0, and responses return in issue order.

Vertex stream
-------------

A vertex is three beats. Beat *b* carries the 32-bit words 8\ *b* to
8\ *b*\ +7, and word *w* sits in ``vtx_data[32*(w%8)+31 : 32*(w%8)]``.

.. list-table:: Vertex words
   :header-rows: 1

   * - Words
     - Content
   * - 0
     - Vertex index, an unsigned 32-bit number
   * - 1 to 4
     - Position x, y, z, w (FP32), components 0 to 3
   * - 5 to 20
     - Varyings 0 to 3, each x, y, z, w (FP32), components 4 to 19
   * - 21 to 23
     - Normal x, y, z (FP32)

Every three consecutive vertices form one triangle. ``vtx_last`` is read on
the third beat of each vertex and marks the last vertex of a draw. It is
ignored on the first and second beats.

``vtx_ready`` is low while ``rst_n`` is low, until the core holds a
configuration copy from the ring, while no staged half is free, and for a few
cycles after the last beat of any triangle that may close a block. Either
``vtx_valid`` or ``vtx_ready`` can fall without a transfer.

Blocks
------

Vertices are grouped into blocks. Each block has its own local slots 0 to 127.
The first occurrence of an index in a block takes the next free slot, and its
beats are stored there. A later vertex of the same block with the same index
is a hit: it takes the stored slot, and its own attributes are not stored. If
its attributes differ from the stored ones, the stored record keeps the first
occurrence, and the component ranges still cover both.

The dedupe table that finds hits has four ways of 32 sets. The set is index
bits 4 to 0. A miss writes the first way of its set that is not yet valid in
this block, in the order 0, 1, 2, 3. When all four are valid, it writes the
way that the set's victim pointer names and then advances that pointer by one,
modulo 4. Every pointer starts at way 0 in each block. An index whose entry
was evicted this way is a miss when it is seen again, so it gets a new slot
and a second record. A set with more than four distinct indices in one block
is the only case in which a block can hold two records of one index.

A block closes after the third vertex of a triangle when any of these holds:

* its number of slots in use is greater than the vertex limit minus three,
* its triangle count has reached the triangle limit,
* ``vtx_last`` is set on that vertex.

``vtx_last`` on the first or second vertex of a triangle also closes the
block. That incomplete triangle is dropped and the block's dropped-triangle
flag is set, but its new vertices keep their slots and records. The next
vertex starts a new triangle in a new block, so a block is never empty.
The vertex count of a block is its number of slots in use, at most the vertex
limit, and never above 128.

Each block takes the vertex limit, triangle limit, component widths and normal
width from the configuration copy that the core holds when the block's first
beat is accepted. A commit that arrives later applies from the next block.

Quantization
------------

The 20 components of words 1 to 20 are quantized against the ranges of their
own block. The three normal words are folded to two octahedral coordinates.

Special values
~~~~~~~~~~~~~~

Every FP32 input word of components and normals is first replaced as follows.
The range tracker, quantizer lanes and octahedral unit only see the result.

.. list-table:: Special values
   :header-rows: 1

   * - Input
     - Replaced by
   * - NaN, any sign or payload
     - +0.0
   * - +Infinity
     - ``0x7F7FFFFF``, the largest finite value
   * - -Infinity
     - ``0xFF7FFFFF``
   * - Subnormal, either sign
     - +0.0
   * - -0.0
     - +0.0

Ranges and step
~~~~~~~~~~~~~~~

For each component the block keeps the minimum *m* and maximum *M* of the
replaced values over every accepted vertex of the block, hits included. The
step is then found as follows, with *e(v)* the biased exponent field of *v*
(0 for zero) and *mant(v)* its 24-bit significand with the hidden bit
(0 for zero).

1. *E* = max(*e(m)*, *e(M)*). The fixed-point unit is 2^(*E* - 151), one bit
   below the unit in the last place of the larger magnitude.
2. *X(v)* = floor(*v* x 2^(151 - *E*)), a two's complement integer. For
   *e(v)* = *E* it is *mant(v)* shifted left by one, for *e(v)* = *E* - 1 it
   is *mant(v)*, and for smaller exponents it is *mant(v)* shifted right by
   *E* - 1 - *e(v)*, rounded toward minus infinity. The sign is applied
   before rounding, so a negative value whose shifted-out bits are not all
   zero gets one subtracted. *|X(v)|* is below 2^25.
3. *B* = *X(m)* and *R* = *X(M)* - *B*, with 0 <= *R* < 2^26.
4. For width *W* of 1 to 16, the shift is *k* = bitlen(*R*) - *W*, where
   bitlen(*R*) is the number of significant bits of *R* and bitlen(0) = 0.
   So *k* lies in -16 to 25, and the step is 2^(*E* - 151 + *k*), the
   smallest power of two for which the range fits in *W* bits.
5. Each vertex stores *q* = (*X(v)* - *B*) shifted right by *k* when *k* >= 0
   (rounding toward minus infinity) or shifted left by -*k* when *k* < 0,
   clamped to 0 and 2^*W* - 1.

Width 0 drops the component: the record holds no bits for it, and its header
base and step fields are zero. A zero range (all values equal) gives
*k* = -*W*, so every *q* is 0. Width 16 is the widest.

A decoder recovers a value as base + *q* x 2^step, with the header's base and
step of the component. The result is exact for every value whose exponent is
at least *E* - 1 when *k* <= 0.

The header base is *B* x 2^(*E* - 151) written as FP32. It is exact whenever
the result is at least 2^-126 in magnitude. A smaller nonzero result, which
happens only when both ends are below 2^-102 in magnitude, is written as zero
with the sign of *B*.

Octahedral normal
~~~~~~~~~~~~~~~~~

With the replaced normal (*x*, *y*, *z*) and normal width *Wn* of 4 to 16:

1. *En* = max(*e(x)*, *e(y)*, *e(z)*). Each magnitude becomes
   *a* = floor(*mant* / 2^(*En* - *e*)), and 0 for a zero word.
2. *S* = *a_x* + *a_y* + *a_z*. If *S* = 0 (a zero normal) both coordinates
   are 0.
3. *P_x* = floor(*a_x* x 2^15 / *S*) and *P_y* = floor(*a_y* x 2^15 / *S*),
   each 0 to 2^15.
4. If *z* is negative, *U_x* = 2^15 - *P_y* and *U_y* = 2^15 - *P_x*.
   Otherwise *U_x* = *P_x* and *U_y* = *P_y*.
5. Each magnitude is min(*U* >> (16 - *Wn*), 2^(*Wn*-1) - 1), and each
   coordinate is that magnitude with the sign of *x* or *y* respectively, in
   *Wn*-bit two's complement. Zero counts as positive.

Configuration values out of range are clamped when a block takes them: the
vertex limit to 3 to 128, the triangle limit to 1 to 256, each component width
to 0 to 16 and the normal width to 4 to 16.

Block format
------------

A block is written as consecutive 32-byte beats from its start address: four
header beats, the vertex records, then the index list. Bits are numbered from
bit 0 of the first beat of each part, so bit *p* of a part lies in bit *p* mod
256 of its beat *p* / 256.

.. list-table:: Header, 1,024 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 32c+31 : 32c
     - Base of component *c* (FP32), *c* = 0 to 19
   * - 640+9c+8 : 640+9c
     - Step exponent of component *c*, 9-bit two's complement
   * - 820+5c+4 : 820+5c
     - Width of component *c*, as clamped
   * - 927 : 920
     - Vertex count, 1 to 128
   * - 936 : 928
     - Triangle count, 0 to 256
   * - 941 : 937
     - Normal width, as clamped
   * - 942
     - End of draw: ``vtx_last`` closed the block
   * - 943
     - Dropped triangle
   * - 952 : 944
     - Record length in bits
   * - 960 : 953
     - Block length in beats
   * - 1023 : 961
     - Zero

A vertex record holds component 0 to 19 with *W_c* bits each, then the
octahedral *x* and *y* with *Wn* bits each, least significant bit first. The
record length is the sum of the widths plus 2 *Wn*, 8 to 352 bits. The record
of slot *i* starts at bit *i* times the record length. The records take
ceil(*n* x length / 256) beats, with the rest of the last beat zero.

The index list holds three 7-bit local indices for each triangle, in arrival
order. Triangle *t* sits in beat *t* / 12 of the list, with its vertex *j* at
bits 21 (*t* mod 12) + 7 *j*. Bits 255 to 252 of each list beat and the places
of missing triangles are zero. The list takes ceil(*T* / 12) beats, none when
the block has no triangle.

The block length is 4 + ceil(*n* x length / 256) + ceil(*T* / 12) beats, at
most 202.

Write port
----------

Blocks are written back to back: each starts where the one before it ended.
The writer splits a block into INCR bursts of at most 16 beats, never crossing
a 512-byte boundary, so each burst ends at the next boundary or at the end of
the block. ``axi_wlast`` marks the last beat of each burst. Write beats leave
in address order and do not wait for their address: a beat can be presented
before or after its burst's ``axi_awvalid``. ``axi_bready`` is high except
during reset and while the descriptor queue is full.

Before the first write of each block, the writer takes the newest
configuration copy's limit, and if a copy that asks for a restart has arrived
since the previous block started, it moves the write address to that copy's
base. After a core reset the write address is the base of the first copy
received. A block that is held, as below, counts as not started.

A block whose last beat would lie above the limit address is held: nothing of
it is written, and STATUS shows the overflow. The block is tried again with
every new copy that arrives. While it is held the other staged half can still
fill, and when both halves are full ``vtx_ready`` stays low. The held block's
descriptor carries the overflow flag once it is written.

A response other than OKAY on any burst of a block sets the write-error flag
of that block's descriptor and the sticky write-error bit of STATUS. The block
is not written again.

Descriptors
-----------

A block's descriptor is sent after the last write response of the block, in
block order. The queue holds four descriptors. ``desc_valid`` stays high with
the same word until ``desc_ready``.

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 34 : 0
     - Start address of the block divided by 32
   * - 42 : 35
     - Length in beats
   * - 50 : 43
     - Vertex count
   * - 59 : 51
     - Triangle count
   * - 60
     - End of draw: ``vtx_last`` closed the block
   * - 61
     - Dropped triangle
   * - 62
     - Write error
   * - 63
     - Overflow: the block was held at the limit

A block's first header beat leaves within 32 cycles of its last input beat,
unless the write port stalls (a channel held back, or two earlier blocks still
awaiting their write responses) or an earlier block is still packing.

Register ring
-------------

A flit is 48 bits.

.. list-table:: Ring flit
   :header-rows: 1

   * - Bits
     - Field
   * - 47 : 46
     - Kind: 0 write request, 1 read request, 2 write response, 3 read response
   * - 45 : 40
     - Hop count
   * - 39 : 32
     - Register address
   * - 31 : 0
     - Data

Each ``ring_clk`` cycle the node registers one flit to its output. A request
with a hop count of zero is taken by this node, which performs the access and
puts its response in the same place on the ring: the same address and hop
count zero, with the read data for a read, or the request's own data word,
unchanged, for a write. A request with any other hop count leaves with the
count decremented. Responses pass unchanged. ``ring_out_valid`` follows
``ring_in_valid`` one cycle later, and is low while ``ring_rst_n`` is low.
Both copies of the block on the ring behave the same, so a ring master
addresses them by hop count alone.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 16 8 16 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x50424301
     - Block identifier
   * - 0x01
     - COMMIT
     - WO
     - 0
     - Bit 0 commits, bit 1 also restarts the write address
   * - 0x02
     - BASE_LO
     - RW
     - 0
     - Bits 31 to 5 of the base address, bits 4 to 0 read 0
   * - 0x03
     - BASE_HI
     - RW
     - 0
     - Bits 7 to 0: base address bits 39 to 32
   * - 0x04
     - LIMIT_LO
     - RW
     - 0xFFFFFFE0
     - Bits 31 to 5 of the limit address, bits 4 to 0 read 0
   * - 0x05
     - LIMIT_HI
     - RW
     - 0xFF
     - Bits 7 to 0: limit address bits 39 to 32
   * - 0x06
     - BLOCK_LIMITS
     - RW
     - 0x01000080
     - Bits 7 to 0 vertex limit, bits 24 to 16 triangle limit
   * - 0x07
     - NORMAL_WIDTH
     - RW
     - 16
     - Bits 4 to 0
   * - 0x08
     - STATUS
     - RO
     - 0
     - Core status, below
   * - 0x10 + c
     - WIDTH_c
     - RW
     - 16
     - Bits 4 to 0: width of component *c*, *c* = 0 to 19

Unused bits read as zero. A write to ID, STATUS or an unmapped address does
nothing, and a read of COMMIT or an unmapped address returns zero. The limit
address is the byte address of the last beat that may be written.

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Field
   * - 15 : 0
     - Descriptors sent since the core reset, modulo 2^16
   * - 16
     - A block is held at the limit
   * - 17
     - A write error was seen since the core reset
   * - 18
     - The core holds a configuration copy
   * - 19
     - The core is idle: no beat in any block, no write outstanding and no
       descriptor unsent
   * - 27 : 20
     - Commit sequence of the copy that the core holds, or 0 while that copy
       was committed before the last ring reset
   * - 31 : 28
     - Zero

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Ring writes go to working registers. A write of COMMIT with bit 1 set and
bit 0 clear does nothing. A write of COMMIT with bit 0 set copies
them to the committed copy, increments the 8-bit commit sequence, and sends
the copy to the core. The sequence is 0 after a ring reset. Bit 1 of the same
write marks the copy as a restart, and that mark stays set until a copy that
carries it has reached the core. A commit that arrives while a copy is still
on its way is sent as soon as that transfer ends, with the newest values.
So two quick commits can reach the core as one copy.

STATUS is a copy of the core's status that crosses the other way, renewed at
least once per microsecond while both clocks run. Poll it until its commit
sequence matches before you rely on a new setting. While the core holds no
copy, after its reset, the ring sends the committed copy by itself.

Resets
------

Each domain has its own reset. Both resets assert at once, without a clock,
and release on their own clock.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``rst_n``
     - 40 ``clk`` cycles, with ``ring_clk`` running
     - Clears every core pipeline, the dedupe valid bits, the staged blocks,
       the write state and the descriptor queue. Blocks in flight are lost
       without a descriptor. The core drops its configuration copy and asks the
       ring for the committed copy, and STATUS counts restart from zero.
       ``vtx_ready``, ``axi_awvalid``, ``axi_wvalid``, ``axi_bready`` and
       ``desc_valid`` fall in the same cycle as ``rst_n``.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles, with ``clk`` running
     - Returns every ring register, the committed copy and the commit sequence
       to their reset values. The core keeps running on the copy it holds, and
       the ring sends nothing until the next commit or until the core asks. A
       copy on its way may or may not reach the core.
       ``ring_out_valid`` falls in the same cycle as ``ring_rst_n``. A flit
       that arrives in the first three ``ring_clk`` cycles after the release
       may be dropped, because the reset synchronizer may not have released
       yet.

The minimum lengths let the other side of each crossing see the handshake that
was in flight fall before a new one can start. No port accepts a transfer while
the logic behind it is in reset. The fabric port and the tiler are expected to
be reset with ``rst_n``.
