=======================
Cavally-EGR interface
=======================

Cavally-EGR is seen at four valid/ready ports on ``core_clk``, an AHB-Lite
slave on ``fabric_clk``, two clocks, two resets and the scan ports. Lookups
enter on ``lk_``, read requests leave on ``rq_``, rows return on ``rr_``,
and pooled bags leave on ``po_``. Software writes table descriptors and a
control register, and reads status, errors and counters over AHB. This
document gives everything that is seen at these ports and registers, and
the outcome wherever two requests meet on one address or resource.

Ports
=====

Ports are listed in the order of the module header.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 10 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - Core clock, 1.1 GHz
   * - ``fabric_clk``
     - in
     - 1
     -
     - west
     - Fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - Core-domain reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - west
     - Fabric-domain reset, active low
   * - ``lk_valid``
     - in
     - 1
     - core
     - north
     - Lookup valid
   * - ``lk_ready``
     - out
     - 1
     - core
     - north
     - Lookup ready
   * - ``lk_data``
     - in
     - 64
     - core
     - north
     - Lookup word
   * - ``po_valid``
     - out
     - 1
     - core
     - north
     - Pooled beat valid
   * - ``po_ready``
     - in
     - 1
     - core
     - north
     - Pooled beat ready
   * - ``po_data``
     - out
     - 256
     - core
     - north
     - 16 BF16 sums
   * - ``po_bag``
     - out
     - 4
     - core
     - north
     - Bag of the beat
   * - ``po_last``
     - out
     - 1
     - core
     - north
     - Fourth beat of the bag
   * - ``rr_valid``
     - in
     - 1
     - core
     - south
     - Row beat valid
   * - ``rr_ready``
     - out
     - 1
     - core
     - south
     - Row beat ready
   * - ``rr_data``
     - in
     - 256
     - core
     - south
     - 16 BF16 elements
   * - ``rr_tag``
     - in
     - 5
     - core
     - south
     - Tag of the request
   * - ``rr_last``
     - in
     - 1
     - core
     - south
     - Fourth beat of the row
   * - ``rq_valid``
     - out
     - 1
     - core
     - south
     - Read request valid
   * - ``rq_ready``
     - in
     - 1
     - core
     - south
     - Read request ready
   * - ``rq_addr``
     - out
     - 48
     - core
     - south
     - Shard and row address
   * - ``rq_tag``
     - out
     - 5
     - core
     - south
     - Tag, the slot number
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - west
     - Slave select
   * - ``ahb_haddr``
     - in
     - 32
     - fabric
     - west
     - Address, bits 11:0 decoded
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - west
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - west
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - west
     - Transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - west
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - west
     - Bus ready, the previous data phase ends
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - west
     - This slave's data phase ends
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - west
     - Read data
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - west
     - Response, 1 for ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - Scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - Reset pins drive the resets directly, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - west
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - west
     - Chain outputs

Handshake
=========

A transfer happens at a rising edge of ``core_clk`` at which valid and ready
are both 1. The engine drives every valid, ready and data output from a
register. Once it raises ``po_valid`` or ``rq_valid`` it keeps valid and the
data unchanged until the transfer, unless the core domain is reset. Its
ready outputs can fall without a transfer. The engine acts only on
transfers, so a partner that withdraws valid before a transfer loses
nothing. Data outputs are undefined while their valid is 0.

``rr_ready`` is 1 from the first edge after the core domain leaves reset
until it enters reset again, because the row buffer has room for every row
that the engine has requested. ``lk_ready``
falls one cycle after the intake stops taking lookups, and ``rq_ready`` and
``po_ready`` only hold the engine's output register.

Lookups
=======

Lookup word
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits of ``lk_data``
     - Field
     - Meaning
   * - 31:0
     - index
     - Row index within the table
   * - 36:32
     - table
     - Table number, 0 to 31
   * - 40:37
     - bag
     - Bag number, 0 to 15
   * - 41
     - last
     - Last lookup of the bag
   * - 63:42
     - reserved
     - Must be 0

Descriptors
-----------

Each of the 32 tables has a descriptor and a valid bit. Core reset clears
every valid bit and leaves the rest of the descriptor unspecified.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Descriptor bits
     - Field
     - Meaning
   * - 35:0
     - base
     - Row address of row 0, in 128-byte units
   * - 40:36
     - log2_rows
     - The table has 2\ :sup:`log2_rows` rows
   * - 45:41
     - hash_shift
     - Index bits below this are left out of the shard hash

Checks
------

Every accepted lookup is checked in this order, and only the first failing
check counts:

1. Any of bits 63:42 set gives ERR_RESERVED.
2. Otherwise, a table whose valid bit is 0 gives ERR_TABLE.
3. Otherwise, index >= 2\ :sup:`log2_rows` gives ERR_RANGE.

An error lookup sets its bit in ERR_STATUS, counts once in
ERR_LOOKUP_COUNT, takes no slot, matches nothing and issues no request. Its
bag and last fields are used as for any lookup, and it joins its bag as a
row of +0.0.

Row address and shard
---------------------

A valid lookup reads the row at::

    row_addr[41:0] = base + index
    x[31:0]        = index >> hash_shift
    shard[5:0]     = x[5:0] ^ x[11:6] ^ x[17:12] ^ x[23:18] ^ x[29:24] ^ {4'b0, x[31:30]}
    rq_addr[47:0]  = {shard, row_addr}

The sum is taken as unsigned, and it cannot exceed 42 bits because base has
36 bits and index 32.

As an example, table 3 holds base 0x2_4680_0000, log2_rows 24 and
hash_shift 2, and is valid. The lookup word 0x0000_0323_00A5_C3F7 names
index 0x00A5_C3F7, table 3, bag 9, last 1, with the reserved bits 0. The
index is below 2\ :sup:`24`, so the checks pass.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Value
   * - row_addr
     - 0x2_4680_0000 + 0xA5_C3F7 = 0x002_4725_C3F7
   * - x
     - 0xA5_C3F7 >> 2 = 0x29_70FD
   * - Slices x[5:0] to x[31:30]
     - 0x3D, 0x03, 0x17, 0x0A, 0x00, 0x0
   * - shard
     - 0x3D ^ 0x03 ^ 0x17 ^ 0x0A = 0x23
   * - rq_addr
     - 0x8C02_4725_C3F7

The same table with the index 0x0100_0000 gives ERR_RANGE.

Read requests
=============

A lookup that misses in the duplicate filter leaves as one request on
``rq_``: ``rq_addr`` as above and ``rq_tag``, the number of the row-buffer
slot that will receive the row. Requests leave in the order in which their
lookups were accepted. At most 32 requests are outstanding, each with its
own tag, and a tag is issued again only after its row has returned and
every lookup that shares it has been reduced. Which free tag a request
takes is not specified.

Row return
==========

A row returns as four beats with the tag of its request. Beat n carries
elements 16n to 16n+15, element 16n+i in ``rr_data[16*i +: 16]``.
``rr_last`` is 1 on the fourth beat and 0 on the others. Rows may return in
any order. Beats of different rows may interleave, and ``rr_valid`` may be
0 between beats. The engine places every beat by its slot's own beat count.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beat
     - Outcome
   * - Tag of a slot that waits for its row
     - Written as the slot's next beat. The fourth completes the row.
   * - ``rr_last`` wrong for the slot's beat count
     - Written by the beat count, and ERR_FRAMING is set.
   * - Tag of a slot that is free or whose row is whole
     - Accepted and dropped. ERR_TAG is set and ERR_TAG_COUNT counts the
       beat.

A stray beat whose tag names a slot that is waiting cannot be told from
the real one.

Pooled output
=============

A bag leaves as four beats on ``po_``. Beat n carries the BF16 sums of
elements 16n to 16n+15, element 16n+i in ``po_data[16*i +: 16]``. ``po_bag``
is the bag number on every beat and ``po_last`` is 1 on the fourth. The
four beats of a bag leave in order, and beats of different bags never
interleave. ``po_valid`` may be 0 between beats.

Arithmetic
==========

The results are bit exact. The reference model, the RTL and the testbench
all follow these rules.

BF16 to FP32
------------

A BF16 value b becomes the FP32 value {b, 16'h0000}. If its exponent field
is 0 (a zero or a subnormal), the result is the zero of the same sign. So
0x0001 becomes 0x0000_0000, 0x8001 becomes 0x8000_0000, and 0x3F80 becomes
0x3F80_0000.

FP32 addition
-------------

Each lane adds two FP32 values by these rules:

* A subnormal input is read as the zero of its sign.
* The exact sum is rounded once to FP32 with round to nearest, ties to
  even.
* A rounded result whose magnitude is below 2\ :sup:`-126` becomes the zero
  with the sign of the exact sum. An exact zero sum is +0, except that
  (-0) + (-0) is -0.
* Overflow gives infinity of the sum's sign. Infinity plus infinity of the
  same sign is that infinity, and of opposite signs it is NaN.
* A NaN input gives NaN. Every NaN result is 0x7FC0_0000.

Bag sum
-------

For the rows r\ :sub:`0`, r\ :sub:`1` to r\ :sub:`n` of a bag, taken in
the order in which their lookups were accepted, each element's sum is
fp32(r\ :sub:`0`), then each later row added in turn with the lane's
addition. An error lookup is a row of +0.0, so it is added as +0.0 (and
turns a sum of -0.0 into +0.0), or starts the sum at +0.0 when it is
first.

The order is visible in the result. With the BF16 rows 0x4B80
(2\ :sup:`24`), 0x3F80 (1.0) and 0xCB80 (-2\ :sup:`24`) in this lookup
order, the sum is 2\ :sup:`24` + 1.0, which rounds to 2\ :sup:`24`, and then
+0, giving 0x0000. In the order 0x4B80, 0xCB80, 0x3F80 it is 1.0, giving
0x3F80.

FP32 to BF16
------------

The pooled output rounds each FP32 sum f to BF16:

* NaN gives 0x7FC0.
* Otherwise the result is the top 16 bits of f + 0x7FFF + f[16], which is
  round to nearest, ties to even. A carry into the exponent is kept, so the
  largest finite values round to infinity. Zeros and infinities keep their
  sign.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - FP32
     - BF16
     - Case
   * - 0x3F80_8000
     - 0x3F80
     - Tie, even result kept
   * - 0x3F81_8000
     - 0x3F82
     - Tie, rounded up to even
   * - 0x3F80_8001
     - 0x3F81
     - Above the tie
   * - 0x3F7F_FFFF
     - 0x3F80
     - Carry into the exponent
   * - 0x7F7F_FFFF
     - 0x7F80
     - Largest finite rounds to infinity
   * - 0x7FC0_0001
     - 0x7FC0
     - NaN
   * - 0x8000_0000
     - 0x8000
     - Negative zero

Bags
====

A bag is one of 16 bag contexts and is idle, open or closed.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - State
     - Event
     - Next state
   * - idle
     - Lookup for the bag with last 0
     - open, appended to the open order
   * - idle
     - Lookup for the bag with last 1
     - closed, appended to the open order
   * - open
     - Lookup with last 0
     - open
   * - open
     - Lookup with last 1
     - closed
   * - closed
     - Lookup for the bag
     - closed, and the lookup waits in the intake
   * - closed
     - Fourth pooled beat leaves on ``po_``
     - idle

Bags leave on ``po_`` in the order in which they opened, whatever the order
in which their rows return or their sums finish.

The host reuses a bag number only after that bag's fourth pooled beat has
left on ``po_``. A lookup for the bag offered in the first cycle after that
transfer is taken as usual, because the bag is idle before the lookup
reaches the filter. A lookup that arrives for a closed bag waits in the
intake, and no later lookup passes it, until the bag has left, and then
opens the bag again at the end of the open order. While it waits at the
filter it sets ERR_REUSE (see Registers). The bag can leave only
after every bag opened before it has closed and left. If the closing lookup
of such an older bag comes behind the waiting lookup, no bag from that older
bag on in the open order can leave, and
``lk_ready`` stays low until a core reset. The engine does not resolve this
host error, and ERR_REUSE stays set while it lasts.

Registers
=========

The AHB-Lite slave decodes ``ahb_haddr[11:0]`` and ignores the upper
address bits. Only 32-bit accesses (``ahb_hsize`` = 2) to aligned addresses
are served. A transfer is an address phase with ``ahb_hsel`` = 1,
``ahb_htrans[1]`` = 1 and ``ahb_hready`` = 1. IDLE and BUSY transfers get an
OKAY response with no wait state and have no effect.

A transfer ends with the two-cycle ERROR response (``ahb_hresp`` = 1 with
``ahb_hreadyout`` = 0, then ``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 1)
in these cases:

* A size other than 32 bits, or an address with bits 1:0 not 0.
* An offset that is not in the map, such as 0x060.
* A core-domain register while STATUS bit 0 is set.
* A transfer that meets a fabric reset (see Resets).

Any access may be stretched by wait states. Fabric-domain registers do not
wait for the core domain. Core-domain registers wait for the bridge, and a
descriptor write also waits for the intake to empty. The bridge's four-phase
handshake works at any ratio of the two clock frequencies, so a core-domain
access gives the same result with ``core_clk`` slower than ``fabric_clk``. The bench must accept
any number of wait states. A write to a read-only register has no effect
and ends OKAY, unless it is a core-domain register and the core domain is
in reset. Bits not listed read 0 and ignore writes. Read data of an ERROR
response is undefined.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 10 46

   * - Offset
     - Name
     - Access
     - Domain
     - Contents
   * - 0x000
     - ID
     - RO
     - fabric
     - 0x4547_5231
   * - 0x004
     - STATUS
     - RO
     - fabric
     - Bit 0 core domain in reset, bit 1 DESC_LO word staged
   * - 0x040
     - ERR_STATUS
     - RW1C
     - core
     - Error bits, below
   * - 0x044
     - LOOKUP_COUNT
     - RO
     - core
     - Lookups accepted on ``lk_``
   * - 0x048
     - FETCH_COUNT
     - RO
     - core
     - Requests transferred on ``rq_``
   * - 0x04C
     - SHARE_COUNT
     - RO
     - core
     - Lookups that shared an outstanding fetch
   * - 0x050
     - BAG_COUNT
     - RO
     - core
     - Bags whose fourth beat has left on ``po_``
   * - 0x054
     - ERR_LOOKUP_COUNT
     - RO
     - core
     - Lookups with any error
   * - 0x058
     - ERR_TAG_COUNT
     - RO
     - core
     - Beats dropped for their tag
   * - 0x05C
     - CTRL
     - RW
     - core
     - Bit 0 SHARE_OFF, cleared by core reset (release 2.3). The filter
       follows one core cycle after CTRL loads (see Sharing switch)
   * - 0x100 + 8t
     - DESC_LO[t]
     - RW
     - write fabric, read core
     - base[31:0] of table t
   * - 0x104 + 8t
     - DESC_HI[t]
     - RW
     - core
     - Bits 3:0 base[35:32], 12:8 log2_rows, 20:16 hash_shift, 31 valid

Table t runs from 0 to 31. The counters are 32 bits, wrap, and are cleared
by core reset. When the intake and the request FIFO are empty, LOOKUP_COUNT
equals FETCH_COUNT + SHARE_COUNT + ERR_LOOKUP_COUNT.

.. list-table:: ERR_STATUS
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Set by
   * - 0
     - ERR_RESERVED
     - A lookup with reserved bits set
   * - 1
     - ERR_TABLE
     - A lookup to a table whose valid bit is 0
   * - 2
     - ERR_RANGE
     - A lookup whose index is outside its table
   * - 3
     - ERR_TAG
     - A beat for a slot that is not waiting
   * - 4
     - ERR_FRAMING
     - A beat whose ``rr_last`` does not match its beat count
   * - 5
     - ERR_REUSE
     - A lookup that waits at the filter because its bag is closed, in
       every cycle of the wait

Every ERR_STATUS bit stays set until software writes 1 to it or the core
domain is reset. A beat transferred at the edge that starts core cycle n
sets ERR_TAG or ERR_FRAMING in cycle n + 3, and a lookup whose error is
found at the filter in cycle n sets its bit in cycle n + 3.

Release 1.1 has ERR_REUSE and release 1.0 does not. In release 1.0 bit 5
reads 0 and ignores writes, and a lookup waits for its closed bag without
any sign in the registers.

ERR_REUSE is set by a lookup for a bag whose last lookup has been taken
and whose fourth pooled beat has not yet left, including a lookup right
behind the closing lookup of its own bag. The lookup is not an error
lookup. It waits and is served as described in Bags, it is counted like
any other lookup, and its row joins the bag that it opens again. The wait
adds nothing to ERR_LOOKUP_COUNT. A lookup offered in the first cycle after
the fourth pooled beat of its bag does not set the bit.

A wait in core cycle n sets ERR_REUSE in cycle n + 3. When a write of 1
would clear the bit in a cycle in which a wait sets it, the set wins. A
write of 1 that takes effect while the lookup still waits therefore leaves
the bit at 1, and one that takes effect three or more cycles after the wait
has ended clears it. A write of 0, or of 1 to other bits only, leaves it.

Descriptor update
-----------------

A descriptor is 46 bits and takes two writes, DESC_LO and then DESC_HI. A
DESC_LO write stores its data in one staging register in the fabric domain
and sets STATUS bit 1. Its table number is not used. A DESC_HI write to
table t sends the staged word, its own fields and its valid bit through the
bridge, and the core domain writes all 46 bits and the valid bit of table t
in one cycle. Every 32-bit DESC_HI write clears STATUS bit 1, also one that
ends with ERROR because the core domain is in reset. A DESC_HI write without
a staged word uses the value last staged, which is unspecified after a
fabric reset, so software always writes DESC_LO and then DESC_HI of the same
table, with no other descriptor write between them.

Reads of DESC_LO[t] and DESC_HI[t] return the descriptor and valid bit as
committed in the core domain, never the staged word. A DESC_HI write with
bit 31 at 0 makes the table invalid.

Sharing switch
--------------

Release 2.3 has CTRL and earlier releases do not. In those, 0x05C is outside
the map and an access to it ends with ERROR. As for every core-domain
register, an access to CTRL while the core domain is in reset ends with
ERROR.

While SHARE_OFF is 1, no lookup shares a fetch. Every valid lookup without
an error takes its own slot and issues its own read request, also when a
fetch of its row is outstanding, and SHARE_COUNT does not count. A slot
taken while SHARE_OFF is 1 is never shared, also after SHARE_OFF has
returned to 0. The pooled results are the same bit for bit with SHARE_OFF
at 0 or 1 for every row that is not written in DRAM while a fetch of it is
outstanding. For a row written meanwhile, the host's rule for row updates
(see Same row twice) allows the old or the new data, and sharing decides
which one a lookup gets.

A write of CTRL loads it at the core clock edge at which the core domain
takes the write from the bridge, which is also the edge at which it posts
the response to the bridge. Reads return the new value from that edge on.
With cycle n as the core cycle that starts at that edge, the filter takes
the new value as follows:

* After a write of 1, a lookup that reaches the filter in cycle n can still
  share, and SHARE_COUNT counts it, although CTRL already reads 1. The
  shareable bit of every slot clears at the end of cycle n, so from cycle
  n + 1 on no lookup shares. A slot taken at the filter in cycle n is never
  shared.
* After a write of 0, a slot taken at the filter in cycle n or later can be
  shared. The first lookup that can share one reaches the filter in cycle
  n + 1.

At the ports, the write is in force before it ends. The core domain raises
its acknowledge at the end of cycle n, at the same edge as the filter's
change, and the acknowledge crosses to the fabric domain through a two-flop
synchronizer. ``ahb_hreadyout`` rises to end the write at the third or
fourth rising edge of ``fabric_clk`` after that core edge. Every lookup
accepted on ``lk_`` after the write has ended is therefore decided with the
new value. The outcomes for lookups in flight across the write are given in
CTRL write against lookups.

Where requests meet
===================

Same row twice
--------------

Two lookups name the same row when they have the same table and index.
Lookups of different tables never share, even when their addresses are
equal. The filter decides when a lookup reaches it, which can be any number
of cycles after the lookup was accepted if the intake waits. A lookup
accepted while a fetch of its row is outstanding therefore either shares
that fetch or fetches afresh. It shares whenever the row is still
outstanding at the filter and no descriptor write of its table has come
between the fetch and the lookup, unless sharing is turned off (see Sharing
switch).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - The second lookup reaches the filter while the first's fetch is
       outstanding
     - It shares the slot. No request is issued, SHARE_COUNT counts it, and
       both bags receive the same row.
   * - The second lookup follows the first on ``lk_`` in the next cycle
     - It shares, because the filter matches and inserts in one cycle.
       Lookups of one row on consecutive cycles issue exactly one request.
   * - The second lookup reaches the filter after the row's fourth beat
     - A returned row is never shared. It fetches afresh.
   * - The second lookup reaches the filter in the cycle of the fourth
       beat's write
     - The order is free. It may share or fetch afresh, and either result
       is correct.
   * - Both lookups are for the same bag
     - The row is added twice, in lookup order.
   * - Either lookup has an error
     - No sharing. An error lookup matches nothing.

The host's rule for row updates follows from this. A lookup returns the
row as read by its own fetch or by a fetch of the same row that was already
outstanding when the lookup was accepted. A fetch is outstanding from the
acceptance of the lookup that issues it until the transfer of its fourth
beat. After the host has written a row
in DRAM, a lookup sees the new data once every fetch of that row that was
outstanding at the write has returned. A descriptor write of the table
ends every sharing at once, so a lookup accepted after it always fetches
afresh.

Descriptor write against lookups
--------------------------------

When a descriptor write reaches the core domain, ``lk_ready`` falls and the
write waits until every lookup accepted before has left the intake. In one
cycle it then writes the descriptor word and the valid bit and clears the
shareable bit of every slot of that table. ``lk_ready`` then rises again.
Lookups accepted before ``lk_ready`` fell use the old descriptor and valid
bit, and lookups accepted after it rose use the new ones. Lookups already
waiting in the lookup-order queue keep their slots and rows, and a row
fetched with the old descriptor serves only them.

The write waits for the lookups ahead of it to leave the intake, which can
need free slots, a free queue entry, ``rq_ready``, and, for a lookup to a
closed bag, that bag's output. The AHB transfer waits as long.

A descriptor read takes one cycle of the descriptor SRAM, and the intake
waits that cycle.

CTRL write against lookups
--------------------------

A write of CTRL neither waits for the intake nor holds ``lk_ready`` low.
A lookup is decided with the value of SHARE_OFF that is in force when it
reaches the filter, which can be any number of cycles after it was
accepted. A lookup accepted before the response to a write can therefore be
decided with either value, and the ports cannot tell which. The outcomes of
valid lookups without an error are:

.. list-table::
   :header-rows: 1
   :widths: 12 43 45

   * - SHARE_OFF written
     - Lookup
     - Outcome
   * - 1
     - Accepted after the response
     - It fetches, with its own slot and its own request.
   * - 1
     - Accepted before the response
     - Free. It shares where Same row twice allows, or fetches.
   * - 0
     - Accepted before the response
     - Free. It fetches, or shares the fetch of another lookup accepted
       before the response. Its own fetch may or may not be shared later.
   * - 0
     - Accepted after the response, while its row has an outstanding
       fetch and every outstanding fetch of the row came from a lookup
       accepted before the response
     - Free. It shares or fetches, because the earlier lookup may have
       reached the filter on either side of the write.
   * - 0
     - Any other lookup accepted after the response
     - One outcome, given by Same row twice, in which only the fetches of
       lookups accepted after the response count.

For example, SHARE_OFF is 1, ``rq_ready`` is 0, and lookup A of a row waits
in the filter stage while software writes 0. Lookup B of the same row is
accepted after the response. If A goes through the filter in the cycle in
which CTRL loads or later, its slot can be shared and B shares it. If A goes
through earlier, its slot is never shared and B fetches. A issues a request
in both cases.

The outcomes of lookups accepted after a response hold until the next
write of CTRL. A lookup accepted before the response to that next write
takes the free outcomes of the next write instead.

Tables full
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Resource
     - Outcome when full
   * - Slots (32)
     - A lookup that misses waits in the filter stage until a slot is
       released.
       Lookups that would share or have an error wait behind it.
   * - Lookup-order queue (64)
     - The filter stage waits for a free entry.
   * - Request FIFO
     - The filter stage waits while ``rq_ready`` is 0 and the FIFO is
       full.
   * - Output buffer (8 beats)
     - Finished bags are written back and drained later. The lanes go on
       until a drain has waited 512 cycles, and then wait for it.
   * - Open bags (16)
     - Never full, since there are 16 bag numbers. A lookup for a closed
       bag waits.

Whenever the filter stage waits, every later lookup waits too, the intake's
earlier stages fill, and ``lk_ready`` falls one cycle later. Nothing is
dropped.

Counters and error bits
-----------------------

Each counter has at most one event in a cycle, and different counters count
events of the same cycle independently. A lookup with an error counts in
LOOKUP_COUNT and ERR_LOOKUP_COUNT. Several ERR_STATUS bits can be set in one
cycle. When a write of 1 to an ERR_STATUS bit meets a new error of that bit
in the same cycle, the new error wins and the bit stays set. A counter read
returns the count of one core cycle between the start and the end of the
AHB transfer.

Row for a slot that is not waiting
----------------------------------

The beat is accepted, dropped, and counted once in ERR_TAG_COUNT, and sets
ERR_TAG. Neither the slot nor any bag is changed.

Resets
======

Each domain has its own reset pin. The pin is synchronized by two flops on
the domain's own clock, and the domain's flops take the synchronized reset
synchronously. A domain therefore enters reset at the second or third
rising edge of its clock after its pin falls, and leaves it at the second or
third rising edge after the pin rises. In ``test_mode`` the pin drives the
reset directly.

While a domain is in reset, no port of that domain accepts a transfer. In
the core domain ``lk_ready``, ``rr_ready``, ``po_valid`` and ``rq_valid``
are 0 after the first edge in reset, and a transfer at that first edge is
lost on both sides, like every transfer in flight at a core reset. In the
fabric domain ``ahb_hreadyout`` is 0. The first transfer on a core port can
happen one cycle after the domain leaves reset.

Minimum length
--------------

Each reset pin must stay low for at least 40 cycles of each clock and at
least 100 ns, with both clocks running. At the functional frequencies these
are the same, 40 fabric cycles or 110 core cycles. The longest chain that
a reset must clear is a fabric reset that meets a bridge transfer:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Worst case
     - Running total
   * - Fabric reset synchronizer, then the first edge in reset
     - 3 fabric cycles
     - 7.5 ns
   * - The fabric side drops its request at that edge
     - 1 fabric cycle
     - 10.0 ns
   * - The core side's two-flop synchronizer sees it low
     - 3 core cycles
     - 12.7 ns
   * - The core side drops its acknowledge, or never raises it
     - 1 core cycle
     - 13.6 ns
   * - The fabric side's two-flop synchronizer sees the acknowledge low
     - 3 fabric cycles
     - 21.1 ns

For a core reset alone, the fabric side sees the core in reset after at
most 3 core and 3 fabric cycles (10.2 ns), drops its request one fabric
cycle later, and the core side's synchronizer has seen the request low
after 3 more core cycles, 15.4 ns in all. The synchronizers of every other
signal settle within 3 cycles of their clock, and the pipelines, skid
buffers, FIFOs and tables take the reset directly at the first edge in
reset. A reset of 100 ns is therefore more than four times the longest
chain. The synchronizers of the bridge's request and acknowledge have no
reset, so that they carry the other side's true level when the domain
leaves reset.

Core reset alone
----------------

Every core-domain state clears. Lookups, requests, rows and pooled beats in
flight are lost, and the partners on ``lk_``, ``po_``, ``rq_`` and ``rr_``
are reset with the same pin. Every descriptor valid bit clears, so every
table must be written again. The counters, ERR_STATUS and CTRL clear.

The fabric domain keeps running. STATUS bit 0 is set within 11 ns (3 core
and 3 fabric cycles) after ``core_rst_n`` falls, and cleared within 11 ns
after the core domain leaves reset. While STATUS bit
0 is set, or becomes set while an access waits for the bridge, a
core-domain access ends with ERROR. A bridge transfer in flight ends with
ERROR, and a descriptor write in it has either been committed whole before
the reset or not at all. Fabric-domain registers and DESC_LO staging work
as usual.

Fabric reset alone
------------------

The AHB slave holds ``ahb_hreadyout`` at 0 and clears STATUS bit 1. The
content of the DESC_LO staging register becomes unspecified. The core
domain keeps running with its descriptors, counters, error bits and CTRL. A
bridge transfer that the core side had already received is finished there
as a whole but never acknowledged, and the core side takes no later
request before it has finished.

A flop with no reset records whether a data phase of this slave is pending.
It is set by an address phase with ``ahb_hsel`` = 1, ``ahb_htrans[1]`` = 1
and ``ahb_hready`` = 1, kept while ``ahb_hready`` is 0, and cleared at an
edge with ``ahb_hready`` = 1 and no new selection, so it follows
``ahb_hready`` also during the reset. If it is set when the fabric domain leaves reset, the slave
ends that data phase with ERROR. A transfer that was pending when the reset
began therefore ends with ERROR after the reset, and so does a transfer
whose address phase fell while the slave was in reset. A read waiting for
the bridge when the reset began is one of these. A write so ended may or may
not have taken effect, and a descriptor is never half written. Software
reads the register back.

Both resets
-----------

Both domains clear. Once both have left reset, STATUS bit 0 falls within
11 ns and the engine is idle with every table invalid.

First access after a reset
--------------------------

An AHB transfer whose address phase falls before the fabric domain has
left reset ends with ERROR after it. The first transfer after that is
served normally. A core-domain access that starts while STATUS bit 0 is
still set after a core reset ends with ERROR, and one that starts after it
has cleared is served normally. A lookup offered in the first cycle after
the core domain leaves reset is accepted one cycle later, when ``lk_ready``
rises.
