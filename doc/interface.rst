Kurrajong-RSS interface
=======================

Kurrajong-RSS takes one parsed packet descriptor at a time on its ingress
port, hashes its addresses and ports with a Toeplitz hash, looks up a
consumer group and a receive ring, charges the group's credit, takes a
buffer index from the group's cache and sends one completion beat for the
descriptor to the DMA engine. Buffers come back on the return port four at
a time. Registers are reached over an AXI4-Lite slave, and memory BIST over
a TAP.

This page is the contract that the testbench checks. Every figure that
verification needs is given here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Description
   * - ``clk``
     - ``core_clk``, 1.0 GHz
     - Datapath, memories, registers and MBIST
   * - ``ctrl_clk``
     - ``ctrl_clk``, 500 MHz
     - AXI4-Lite slave. Divided from ``clk`` outside the block, each rising
       edge on a rising edge of ``clk``
   * - ``tck``
     - ``tck``, up to 50 MHz
     - TAP, asynchronous to the other two
   * - ``rst_n``
     - ``core_clk``
     - Core reset, active low, asynchronous at the port. Must stay low for
       at least four ``clk`` cycles
   * - ``ctrl_rst_n``
     - ``ctrl_clk``
     - Control reset, active low, asynchronous at the port. Must stay low
       for at least four ``ctrl_clk`` cycles
   * - ``trst_n``
     - ``tck``
     - TAP reset, active low, acts at once without ``tck``

``rst_n`` and ``ctrl_rst_n`` are sampled by a reset synchronizer of plain
flip-flops on their own clock, so that every register of the domain enters
and leaves reset on the same edge. The core is in reset from the fourth
``clk`` edge after ``rst_n`` falls until the fourth ``clk`` edge after it
rises. The control logic is in reset from the third ``ctrl_clk`` edge after
``ctrl_rst_n`` falls until the third ``ctrl_clk`` edge after it rises.
Counting the first edge at which the port is seen low as the first, the
synchronizer's output falls just after the fourth (or third) edge, so the
registers take their reset values on the fifth (fourth) edge and on every
edge after it up to and including the one on which the output rises again.
These are the edges at which the domain is said to be in reset below.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears the pipeline, staging FIFO, caches, credits, counters,
       configuration registers and the MBIST result, then runs the init
       sequence. Descriptors in flight are lost without a completion.
       ``meta_ready`` and ``ret_ready`` fall on the last ``clk`` edge
       before the core is in reset, so that no descriptor or return is
       taken on an edge in reset, and stay low until the init sequence
       ends. ``cpl_valid`` falls after the first ``clk`` edge at which the
       core is in reset, and a beat taken on that edge is a normal
       completion. The AXI4-Lite slave holds ``axil_awready``,
       ``axil_wready`` and ``axil_arready`` low on every ``ctrl_clk`` edge
       at which the core is in reset, so that no handshake completes there.
       They fall on the first ``ctrl_clk`` edge after the second ``clk``
       edge after ``rst_n`` falls, and rise again on the first ``ctrl_clk``
       edge at which the core is out of reset.
       An AXI4-Lite access that the core had not yet answered when the
       reset began is carried out once the core leaves reset, on the reset
       register values, and answered normally.
   * - ``ctrl_rst_n``
     - Returns the AXI4-Lite slave to idle. A transaction in flight is
       lost, and a write whose request had reached the core may or may not
       have taken effect. The core is not disturbed.
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with ``IDCODE`` selected, and
       withdraws any MBIST request. A run that has not yet touched the
       memories is abandoned, and the ports reopen unless an earlier march
       since ``rst_n`` has touched them. A run that has touched them stops,
       and the ports stay closed until ``rst_n``.

The init sequence ends within 300 ``clk`` cycles after the core leaves reset. It
loads the 8,192 buffer indices into the free list, sets every ring's
producer state to index 0 and phase 1, and fills every group's cache with
eight indices. ``STATUS.init_done`` then reads 1 and ``meta_ready`` and
``ret_ready`` may rise.

Ingress metadata
----------------

A beat is accepted on a rising ``clk`` edge with ``meta_valid`` and
``meta_ready`` both high. A beat may be withdrawn or changed until it is
accepted. ``meta_ready`` does not depend on ``meta_valid``
in the same cycle. It is low while the core is in reset or init, while the
MBIST lock holds the ports closed, in the cycle after an IPv6
descriptor is accepted (for each further hash slice), and while the
staging FIFO has no free entry for the descriptor.

.. list-table:: ``meta_data`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [287:160]
     - ``src_addr``
     - IPv6 source address, first byte in [287:280]
   * - [159:32]
     - ``dst_addr``
     - IPv6 destination address, first byte in [159:152]
   * - [31:16]
     - ``src_port``
     - IPv6 source port
   * - [15:0]
     - ``dst_port``
     - IPv6 destination port
   * - [287:256]
     - ``src_addr``
     - IPv4 source address, first byte in [287:280]
   * - [255:224]
     - ``dst_addr``
     - IPv4 destination address
   * - [223:208]
     - ``src_port``
     - IPv4 source port
   * - [207:192]
     - ``dst_port``
     - IPv4 destination port. Bits [191:0] are ignored for IPv4
   * - [288]
     - ``ipv6``
     - 1 for IPv6, 0 for IPv4
   * - [289]
     - ``l4``
     - 1 when the ports are hashed (TCP or UDP). With 0 the port bits
       are taken as zero, which gives the two-tuple hash
   * - [305:290]
     - ``length``
     - Packet length in bytes, carried to the completion
   * - [337:306]
     - ``tag``
     - Packet handle from the parser, carried to the completion
   * - [383:338]
     - reserved
     - Ignored

The hash input is the byte string source address, destination address,
source port, destination port, in network order: 12 bytes for IPv4 and 36
for IPv6. Bit ``k`` of that string (bit 0 being the most significant bit of
its first byte) is ``meta_data[287 - k]``.

Toeplitz hash
-------------

The 40-byte key ``K`` is held in ``KEY0`` to ``KEY9``. Key bit ``i`` (bit 0
being the most significant bit of key byte 0) is ``KEYn[31 - (i mod 32)]``
with ``n = i / 32``. For input bits ``d[0..L-1]`` the 32-bit hash is the XOR,
over every ``k`` with ``d[k] = 1``, of key bits ``k`` to ``k + 31`` taken as
a 32-bit number with key bit ``k`` as its most significant bit. This is the
hash of the Microsoft RSS documentation. The low seven bits of the hash
index the indirection table.

Buffer returns
--------------

A beat is accepted on a rising ``clk`` edge with ``ret_valid`` and
``ret_ready`` both high. A beat may be withdrawn or changed until it is
accepted. It returns four buffers to the free list and four
credits to one group.

.. list-table:: ``ret_data`` fields
   :header-rows: 1

   * - Bits
     - Field
   * - [12:0], [28:16], [44:32], [60:48]
     - Buffer indices 0 to 3
   * - [15:13]
     - Group number, bits 2 to 0
   * - [29]
     - Group number, bit 3
   * - [31:30], [47:45], [63:61]
     - Reserved, ignored

``ret_ready`` is low while the core is in reset or init, while the MBIST
lock holds the ports closed, and for a cycle whenever an
accepted beat could not yet be written to the free list.

Completions
-----------

Every accepted descriptor gives exactly one completion beat, in the order
of acceptance. A beat is taken on a rising ``clk`` edge with ``cpl_valid``
and ``cpl_ready`` both high. ``cpl_valid`` and ``cpl_data`` hold until
taken. Without back-pressure and contention, which means that every
earlier beat was taken before the cycle in which this one's ``cpl_valid``
would rise, ``cpl_valid`` rises 8 cycles after the cycle of acceptance for
IPv4 and 7 + 288 / ``HASH_WIDTH`` cycles after it for IPv6 (the accept
cycle counting as 0), so at most 12.

.. list-table:: ``cpl_data`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [31:0]
     - ``hash``
     - Toeplitz hash
   * - [63:32]
     - ``tag``
     - From the descriptor
   * - [79:64]
     - ``length``
     - From the descriptor
   * - [92:80]
     - ``buffer``
     - Buffer index, 0 for a dropped descriptor
   * - [98:93]
     - ``ring``
     - Receive ring from the indirection table
   * - [102:99]
     - ``group``
     - Consumer group from the indirection table
   * - [118:103]
     - ``slot``
     - Ring producer index of this completion, 0 for a dropped one
   * - [119]
     - ``phase``
     - Ring phase of this pass, 0 for a dropped one
   * - [120]
     - ``ipv6``
     - From the descriptor
   * - [121]
     - ``drop``
     - 1 when the descriptor was dropped
   * - [123:122]
     - ``reason``
     - 0 delivered, 1 over credit, 2 no buffer
   * - [127:124]
     - reserved
     - 0
   * - [159:128]
     - ``sequence``
     - Number of completion beats taken before this one since ``rst_n``,
       modulo 2^32

Credit, borrowing and caches
----------------------------

Each group ``g`` has an in-use count ``U[g]`` of buffers handed out and not
returned, a quota ``Q[g]`` and a borrow limit ``B[g]``. The pool's in-use
count ``P`` is the sum of ``U``. For an accepted descriptor of group ``g``,
in acceptance order:

1. If ``U[g] < Q[g]``, or if ``P < LOW_WM`` and ``U[g] < Q[g] + B[g]``,
   the descriptor has credit. Otherwise it is dropped with reason 1.
2. A descriptor with credit takes the next index of the group's cache. If
   the cache is empty it is dropped with reason 2, and no credit is used.
3. A delivered descriptor adds one to ``U[g]`` and ``P``.

A return beat for group ``g`` subtracts four from ``U[g]``, or sets it to
zero if it held less, in which case ``CNT_RET_UNDERFLOW`` counts the beat
once. ``P`` goes down by the same amount as ``U[g]``, so that it stays the
sum of ``U``. The free list holds at most 8,192 indices. An index
pushed into a full free list is discarded, and ``CNT_RET_OVERFLOW`` counts
the beat once.

A descriptor and a return for one group in the same cycle both act, and the
credit decision of a descriptor always sees every earlier descriptor and
every return accepted at least four cycles before the descriptor. Whether
it sees a return accepted less than four cycles before it, or after it, is
free.

A cache holds up to eight indices. It asks for a refill of one free-list
word (four indices) while it holds four or fewer entries, counting those
already requested, and the free list is not empty. Requests of different
groups are served round-robin, one a cycle. A refill is counted within
four cycles of its request. A group whose cache and the free list are
empty drops with reason 2 until a return puts words back, and is then
refilled in turn. Which index a cache hands out next is free, but an index
is never handed out twice without a return in between.

Ring producer state
-------------------

Each of the 64 rings has a producer index and a phase, set to 0 and 1 by
the init sequence. A delivered descriptor for ring ``r`` gets the current
index and phase in its completion. The index then advances to index + 1,
or to 0 with the phase inverted when the index is at least
``RING_LAST``. Back-to-back descriptors of one ring get consecutive
indices. A dropped descriptor leaves the ring unchanged.

AXI4-Lite slave
---------------

The slave is clocked by ``ctrl_clk`` and holds one write and one read at a
time. A write needs both its address and its data, in either order or
together, and answers on B once the core has acted. A read answers on R.
Both run independently. An address is a byte address, and bits [1:0] are
ignored. With the core out of reset and ``axil_bready`` high, ``axil_bvalid``
is set no later than the fourth ``ctrl_clk`` edge after the edge on which
the address and data are both taken.

.. list-table:: Responses
   :header-rows: 1

   * - Access
     - Response
   * - Read or write of a listed register
     - ``OKAY`` (0)
   * - Write of a read-only register
     - ``SLVERR`` (2), no effect
   * - Read or write of an unlisted address
     - ``DECERR`` (3), read data 0, no effect

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x52535301
     - Block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] ``init_done``, [1] ``mbist_lock``, the ports are closed for
       memory BIST
   * - 0x008
     - ``RING_LAST``
     - RW
     - 0x3FF
     - [15:0] highest producer index of every ring
   * - 0x00C
     - ``LOW_WM``
     - RW
     - 4096
     - [13:0] pool low watermark for borrowing
   * - 0x010
     - ``POOL_IN_USE``
     - RO
     - 0
     - [13:0] ``P``
   * - 0x014
     - ``FREE_WORDS``
     - RO
     - 0
     - [11:0] words in the free list, four indices each
   * - 0x040 + 4n
     - ``KEY0`` to ``KEY9``
     - RW
     - 0
     - Hash key bytes 4n to 4n+3, byte 4n in [31:24]
   * - 0x080 + 4g
     - ``QUOTA0`` to ``QUOTA15``
     - RW
     - 512
     - [13:0] ``Q[g]``. A value below 4 is stored as 4
   * - 0x0C0 + 4g
     - ``BORROW0`` to ``BORROW15``
     - RW
     - 0
     - [13:0] ``B[g]``
   * - 0x100 + 4g
     - ``IN_USE0`` to ``IN_USE15``
     - RO
     - 0
     - [13:0] ``U[g]``
   * - 0x140 + 4g
     - ``CACHE_LEVEL0`` to ``CACHE_LEVEL15``
     - RO
     - 0
     - [3:0] indices now in the cache of group ``g``
   * - 0x180 + 4g
     - ``GROUP_DROPS0`` to ``GROUP_DROPS15``
     - counter
     - 0
     - Descriptors of group ``g`` dropped for either reason
   * - 0x200 + 4i
     - ``ITABLE0`` to ``ITABLE127``
     - RW
     - see text
     - [9:6] group, [5:0] ring for hash value ``i`` in its low seven bits
   * - 0x400
     - ``CNT_ACCEPTED``
     - counter
     - 0
     - Descriptors accepted on ``meta_``
   * - 0x404
     - ``CNT_IPV6``
     - counter
     - 0
     - IPv6 descriptors accepted
   * - 0x408
     - ``CNT_COMPLETIONS``
     - counter
     - 0
     - Completion beats taken
   * - 0x40C
     - ``CNT_DROP_CREDIT``
     - counter
     - 0
     - Descriptors dropped with reason 1
   * - 0x410
     - ``CNT_DROP_NOBUF``
     - counter
     - 0
     - Descriptors dropped with reason 2
   * - 0x414
     - ``CNT_RETURNS``
     - counter
     - 0
     - Return beats accepted
   * - 0x418
     - ``CNT_RET_UNDERFLOW``
     - counter
     - 0
     - Return beats whose count was clamped at zero
   * - 0x41C
     - ``CNT_RET_OVERFLOW``
     - counter
     - 0
     - Return beats with an index discarded by a full free list

``ITABLE`` entry ``i`` resets to group ``i mod 16`` and ring ``i mod 64``.
Bits that a register does not list read as 0 and are not written.

A counter is 32 bits and wraps. A counter, ``IN_USE`` and ``POOL_IN_USE``
include an accepted descriptor or return, or a taken completion, within
four ``clk`` cycles of its handshake, and a descriptor's drop or delivery,
or a return's clamp or discard, within 12. Any write to it clears it and answers
``OKAY``. If the counter's event falls in the same ``clk`` cycle as the
clear, the counter reads 1 afterwards, so that no event is lost and none is
counted twice.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An accepted descriptor and a return for one group in the same cycle
     - Both act. The descriptor's credit decision may see or not see that
       return, but sees every return accepted four or more cycles earlier.
       Whether it sees a return accepted less than four cycles before it,
       or after it, is free
   * - Two descriptors to one ring back to back
     - Consecutive producer indices, in acceptance order
   * - A write of ``KEYn`` or ``ITABLEi`` while traffic flows
     - A descriptor accepted after the write's B response uses the new
       value. One accepted before the write's address and data were both
       presented uses the old value. For those in between the order is
       free. A descriptor may see some key words old and some new while
       several key writes are in progress
   * - A write of ``QUOTA``, ``BORROW`` or ``LOW_WM`` while traffic flows
     - As for the key, for the credit decision
   * - A write of ``RING_LAST`` while traffic flows
     - A descriptor accepted after the write's B response wraps at the new
       value, and one accepted 12 or more cycles before the write's address
       and data were both presented at the old value. For those in between
       the order is free
   * - A read of a counter in the cycle that it increments
     - The value before or after the increment. The order is free, and the
       event is counted exactly once
   * - A write (clear) of a counter in the cycle that it increments
     - The counter reads 1 afterwards
   * - A refill and a return on one free-list macro in the same cycle
     - The refill read goes first. The return waits, and ``ret_ready`` is
       low meanwhile
   * - A register access in the first ``ctrl_clk`` cycle after
       ``ctrl_rst_n`` ends
     - Accepted and answered normally
   * - A register access in the first ``ctrl_clk`` cycle after ``rst_n``
       ends in the core
     - Accepted and answered normally. ``STATUS.init_done`` reads 0 until
       the init sequence ends. Configuration reads its reset value
   * - A ``meta_`` or ``ret_`` beat offered in the first cycle after the
       init sequence ends
     - Accepted when ``meta_ready`` or ``ret_ready`` is high, which it may
       be from that cycle
   * - A TAP access in the first ``tck`` cycle after ``trst_n`` ends
     - Normal. The TAP is in Test-Logic-Reset with ``IDCODE`` selected
   * - An MBIST request while traffic flows
     - The ports close when the run starts. Every descriptor and return
       accepted before then is completed, and its completion taken on
       ``cpl_``, before the march begins

TAP and memory BIST
-------------------

Memory BIST is started and read out through a TAP. The TAP controller, the
instruction register and the scans follow IEEE 1149.1, but the block is not
a compliant device TAP. It has no boundary register, its ``IDCODE`` has no
manufacturer code, and the instruction register and ``MBIST_CTRL`` load on
the rising ``tck`` edge that leaves Update-IR or Update-DR.

The instruction register is 4 bits long and captures 0b0001 in Capture-IR.
``tms`` and ``tdi`` are sampled on the rising edge of ``tck``, and ``tdo``
changes on the falling edge. Every register is shifted least significant bit
first, with ``tdi`` entering at the most significant bit of the selected
register and ``tdo`` taken from bit 0. Outside Shift-IR and Shift-DR ``tdo``
is driven low, not left floating, and ``trst_n`` drives it low at once.
``trst_n``, or five ``tck`` cycles with
``tms`` high, puts the controller in Test-Logic-Reset, which selects
``IDCODE``.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
     - Captured
     - Update-DR
   * - 0b0000 (0x0)
     - ``EXTEST``
     - Bypass
     - 1
     - 0
     - No effect
   * - 0b0001 (0x1)
     - ``SAMPLE``
     - Bypass
     - 1
     - 0
     - No effect
   * - 0b0010 (0x2)
     - ``IDCODE``
     - Device identification
     - 32
     - 0x15253001
     - No effect
   * - 0b1000 (0x8)
     - ``MBIST_CTRL``
     - MBIST request
     - 1
     - The request as it stands
     - Sets the request to the bit shifted in
   * - 0b1001 (0x9)
     - ``MBIST_STATUS``
     - MBIST status and fail records
     - 184
     - The status from the core
     - No effect
   * - 0b1111 (0xF)
     - ``BYPASS``
     - Bypass
     - 1
     - 0
     - No effect
   * - 0x3 to 0x7, 0xA to 0xE
     - none
     - Bypass
     - 1
     - 0
     - No effect

Every code other than 0x2, 0x8 and 0x9 selects the bypass register, which
passes ``tdi`` to ``tdo`` one ``tck`` cycle later and has no effect on the
core or on the MBIST request. A scan may stop before the full length of its
register, and the bits out are then the lowest ones.

.. list-table:: ``IDCODE`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - [31:28]
     - Version
     - 0x1
   * - [27:12]
     - Part number
     - 0x5253
   * - [11:1]
     - Manufacturer identity
     - 0x000, none assigned
   * - [0]
     - Fixed by the standard
     - 1

MBIST registers
~~~~~~~~~~~~~~~

.. list-table:: ``MBIST_CTRL``
   :header-rows: 1

   * - Bit
     - Field
     - Description
   * - [0]
     - ``request``
     - 1 requests a run and 0 withdraws the request. The run starts on the
       request's rising edge as the core sees it. The TAP clears the bit on
       the third ``tck`` edge after ``done`` rises and ignores a written 1
       while ``done`` stays 1. ``trst_n`` clears it. Test-Logic-Reset
       reached through ``tms`` leaves it as it stands

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [0]
     - ``done``
     - 1 once a run has ended since ``rst_n``, held until ``rst_n``
   * - [1]
     - ``busy``
     - 1 from the start of a run through its drain, march and flush, until
       ``done`` or a withdrawal before the march's last read
   * - [2]
     - ``fail``
     - 1 when the fail bit of any record is 1
   * - [7:3]
     - reserved
     - 0
   * - [8 + 16m + 15 : 8 + 16m]
     - record ``m``
     - Fail record of macro ``m``, for ``m`` = 0 to 10

.. list-table:: Fail record of one macro
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [15]
     - fail
     - 1 when a read of the macro returned a wrong value
   * - [14:7]
     - address
     - Address of the macro's first failing read in march order, unsigned
   * - [6:1]
     - bit
     - Lowest failing bit of that read, 0 to 63 within the macro's word
   * - [0]
     - reserved
     - 0

.. list-table:: Macro numbers
   :header-rows: 1

   * - ``m``
     - Instance
     - Words
     - Record in ``MBIST_STATUS``
     - Contents
   * - 0
     - ``u_freelist.u_ram0.u_macro``
     - 256
     - [23:8]
     - Free list, bank 0, half 0
   * - 1
     - ``u_freelist.u_ram1.u_macro``
     - 256
     - [39:24]
     - Free list, bank 0, half 1
   * - 2
     - ``u_freelist.u_ram2.u_macro``
     - 256
     - [55:40]
     - Free list, bank 1, half 0
   * - 3
     - ``u_freelist.u_ram3.u_macro``
     - 256
     - [71:56]
     - Free list, bank 1, half 1
   * - 4
     - ``u_freelist.u_ram4.u_macro``
     - 256
     - [87:72]
     - Free list, bank 2, half 0
   * - 5
     - ``u_freelist.u_ram5.u_macro``
     - 256
     - [103:88]
     - Free list, bank 2, half 1
   * - 6
     - ``u_freelist.u_ram6.u_macro``
     - 256
     - [119:104]
     - Free list, bank 3, half 0
   * - 7
     - ``u_freelist.u_ram7.u_macro``
     - 256
     - [135:120]
     - Free list, bank 3, half 1
   * - 8
     - ``u_ring_writer.u_ram.u_macro``
     - 64
     - [151:136]
     - Ring producer state
   * - 9
     - ``u_cpl_stage.u_ram.u_macro_lo``
     - 128
     - [167:152]
     - Completion staging, entry bits 63 to 0
   * - 10
     - ``u_cpl_stage.u_ram.u_macro_hi``
     - 128
     - [183:168]
     - Completion staging, entry bits 127 to 64

Every macro keeps its own record, so when several macros fail, each record
shows the first failure of its own macro. The records stand in macro order
from bit 8 upwards, and are shifted out after the three flags, macro 0
first. Within one macro only the first failing read in march order is kept,
and later failures of that macro are not recorded. A stuck bit is found by
the first read that expects the opposite value, at its own address, so its
record gives its address and bit.

The MBIST lock, which holds ``meta_ready`` and ``ret_ready`` low, is not in
the TAP's registers. It is read over AXI4-Lite as ``STATUS.mbist_lock``. It
is set when a run starts and is cleared only by ``rst_n``, except that a
request withdrawn before any march since ``rst_n`` has touched the memories
clears it again.

Run
~~~

A run needs ``clk`` and ``ctrl_clk`` running, ``test_mode`` and ``scan_en``
low, the core out of reset with its init sequence ended, and ``cpl_ready``
high so that the pipeline can drain. A request that is already 1 when the
core leaves reset starts nothing, and ``MBIST_CTRL`` must then be written 0
and then 1.

The core synchronizes the request through two flip-flops on ``clk``. On the
next edge the run starts, closes the ports and sets ``busy``. It then waits
until the pipeline holds no descriptor and the free list is idle, both for
eight cycles in a row, so that every accepted descriptor has left on
``cpl_``. The
march is March C- on all eleven macros at once, one operation a ``clk``
cycle over addresses 0 to 255, each macro acting only on the addresses it
has: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up
(r0), with every bit of a word written alike. That takes 2,560 cycles. Six
cycles after the last read the records are final and ``done`` is set. On an
idle block ``done`` thus rises 2,577 ``clk`` cycles (2.58 us, 129 ``tck``
cycles at 50 MHz) after the request, and descriptors still in the pipeline
add the time they take to leave.

The status is captured from the core without synchronization. The records
are final before ``done`` rises and hold still afterwards, so every capture
that reads ``done`` as 1 also reads valid records. A capture at the moment
``done`` rises may read either value, and the next one reads it correctly.

The sequence below runs MBIST from Test-Logic-Reset. Every scan starts and
ends in Run-Test/Idle. ``tms`` and ``tdi`` are listed in ``tck`` order, the
first cycle on the left, and ``tdi`` is 0 wherever the table gives none. A
cycle's ``tdo`` bit is taken at the rising edge that ends it.

.. list-table:: MBIST sequence
   :header-rows: 1

   * - Step
     - Scan
     - ``tms``
     - ``tdi``
     - ``tck`` cycles
     - ``tdo``
   * - 1
     - Enter Run-Test/Idle
     - 0
     -
     - 1
     -
   * - 2
     - Read ``IDCODE``, DR, 32 bits
     - 100, 31 zeros, 1, 10
     -
     - 37
     - Cycles 4 to 35 give 0x15253001
   * - 3
     - Load ``MBIST_CTRL``, IR
     - 1100 0001 10
     - 0000 0001 00
     - 10
     - Cycles 5 to 8 give 1000
   * - 4
     - Request, DR, 1 bit
     - 100 1 10
     - 000 1 00
     - 6
     - Cycle 4 gives the request before, 0
   * - 5
     - Load ``MBIST_STATUS``, IR
     - 1100 0001 10
     - 0000 1001 00
     - 10
     - Cycles 5 to 8 give 1000
   * - 6
     - Poll, DR, 3 bits, repeated until ``done`` reads 1
     - 100 001 10
     -
     - 8 each
     - Cycles 4, 5 and 6 give ``done``, ``busy`` and ``fail``
   * - 7
     - Read ``MBIST_STATUS``, DR, 184 bits
     - 100, 183 zeros, 1, 10
     -
     - 189
     - Cycles 4 to 187 give bits 0 to 183
   * - 8
     - ``rst_n``
     -
     -
     -
     - Returns the block to function

The request rises at the rising edge that ends step 4, which leaves
Update-DR. With ``tck`` at 50 MHz on an idle block, and the polls following
step 5 at once, the 16th poll is the first to read ``done`` as 1. Instead of polling, the controller may stay in
Run-Test/Idle with ``tms`` low for the time the run takes and then read the
status once.

.. list-table:: Results
   :header-rows: 1

   * - Memories
     - ``done``, ``busy``, ``fail``
     - Records
     - ``MBIST_STATUS``
   * - Clean
     - 1, 0, 0
     - All 0
     - 0x00_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0001
   * - Bit 5 of address 11 stuck at 0 in macro 0
     - 1, 0, 1
     - Record 0 is 0x858A (fail 1, address 11, bit 5), the others 0
     - 0x00_0000_0000_0000_0000_0000_0000_0000_0000_0000_0085_8A05
   * - Bit 20 of address 88 stuck at 1 in macro 9
     - 1, 0, 1
     - Record 9 is 0xAC28 (fail 1, address 88, bit 20), the others 0
     - 0x00_00AC_2800_0000_0000_0000_0000_0000_0000_0000_0000_0005

The march leaves test patterns in the free list and the ring states, so the
ports stay closed after a run until ``rst_n``, which also clears ``done``,
the records and the lock. A request withdrawn by a written 0 or by
``trst_n`` while the run drains abandons the run, and the ports reopen
unless an earlier march since ``rst_n`` has touched the memories. A
withdrawal during the march stops it, ``busy`` falls without ``done``, and
the ports stay closed until ``rst_n``. One that the core sees after the
march's last read is ignored, and the run ends with ``done``. A stopped run may be requested
again, with records cleared at its start. After ``done`` no request starts
a run until ``rst_n``.

Scan and test pins
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``test_mode``
     - 0 in function and MBIST. 1 in scan shift and capture: the SRAM
       wrappers then return registered write data in place of the macro's
       read data
   * - ``scan_en``
     - 1 to shift the chains, also enabling every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Sixteen chains, clocked by ``clk`` and ``ctrl_clk`` at 100 MHz in
       shift. ``scan_out`` is low in the RTL, before the chains are
       stitched
