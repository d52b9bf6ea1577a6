Kurrajong-RSS specification
===========================

Kurrajong-RSS is the receive-side scaling dispatcher of one port of a 400 GbE
RDMA adapter, which carries two instances. For every parsed packet descriptor
it computes a Toeplitz hash over the addresses and ports, looks up a consumer
group and a receive ring, charges the group's credit, takes a buffer index
from the group's cache and passes one completion to the DMA engine. Buffers
come back four at a time and return to a free list of 8,192 indices. The block
is flat (``kurrajong_rss``), built in ASAP7 for a 1.0 GHz core clock, with
about 49,000 standard cells and eleven SRAM macros.

What is visible at the ports and registers is fixed in the Kurrajong-RSS
interface, and the unit boundaries and internal signals in Units and their
interfaces. Both are binding here and are not repeated.

Data flow
---------

Descriptors enter on the west edge and completions leave on the east edge.
The ingress register admits a descriptor only when a completion staging
entry is free, so that the pipeline behind it never stalls. The hash takes
``HASH_WIDTH`` input bits a cycle, the indirection table gives the group and
the ring, and the credit unit decides delivery or drop in a single cycle
together with the group's cache occupancy. The cache hands out the buffer
index, the ring writer reads and advances the ring's producer state, and the
completion stage queues the entry ahead of the output register.

Buffers flow the other way. A return beat on the south edge gives four
credits back to its group and pushes one word of four indices into the free
list, which is held in eight 256x64 macros along the south edge. The group
caches draw whole words from the free list through a four-bank crossbar.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Function
     - Estimate (cells)
   * - ``rss_ingress``
     - Ingress register, staging admission, IPv6 slice sequencing
     - 2,000
   * - ``rss_hash``
     - Toeplitz hash, key windows, two register stages
     - 12,000
   * - ``rss_itable``
     - 128-entry indirection table in flip-flops, registered lookup
     - 3,500
   * - ``rss_credit``
     - In-use counts, quota and borrow decision
     - 2,500
   * - ``rss_group_cache``
     - 16 caches of eight indices, refill requests and arbitration
     - 5,500
   * - ``rss_freelist``
     - Four banks of two 256x64 macros, returns, refills, init fill, crossbar
     - 3,000
   * - ``rss_ring_writer``
     - Ring producer state on the 64x64 macro, forwarding
     - 1,500
   * - ``rss_cpl_stage``
     - Staging on two 128x64 macros, skid and output registers
     - 2,500
   * - ``rss_regs``
     - Configuration and counters in the core domain, read multiplexer
     - 8,000
   * - ``rss_axil_slave``
     - AXI4-Lite slave in the control domain
     - 800
   * - ``rss_tap``, ``rss_mbist``
     - TAP, march engine and fail records
     - 4,000
   * - wrappers
     - SRAM wrappers, clock gates, synchronizers
     - 3,500
   * - total
     -
     - 49,000

The hash width moves the estimate most. Each of the 32 hash bits is an XOR of
``HASH_WIDTH`` AND terms, so the hash holds about 64 gates per input bit plus
its key windows.

.. list-table:: Hash width
   :header-rows: 1

   * - ``HASH_WIDTH``
     - Cycles per IPv6 descriptor
     - Hash (cells)
     - Block (cells)
   * - 96
     - 3
     - about 8,500
     - about 45,500
   * - 144 (plan)
     - 2
     - about 12,000
     - about 49,000
   * - 288
     - 1
     - about 22,000
     - about 59,000

Widths of 96, 144 and 288 are the only ones in the accepted range of 96 to
288 that divide 288, which an IPv6 descriptor needs in order to take exactly
288 / ``HASH_WIDTH`` cycles.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Function, capture, MBIST
     - Shift
     - Domain
   * - ``core_clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - Datapath, memories, registers, MBIST
   * - ``ctrl_clk``
     - ``ctrl_clk``
     - 2.0 ns
     - 10 ns
     - AXI4-Lite slave
   * - ``tck``
     - ``tck``
     - 20 ns
     - 20 ns
     - TAP

``ctrl_clk`` is divided by two from the core clock outside the block, and
each of its rising edges falls on a rising edge of ``clk``. The two clocks
are timed as related clocks with no synchronizer between them, and the
AXI4-Lite ports are timed against ``ctrl_clk`` at the boundary. The skew
between the ``clk`` and ``ctrl_clk`` ports is limited to 20 ps, and it is
added to the
uncertainty between the two clocks in every mode, giving 50 ps for setup and
28 ps for hold against 30 ps and 8 ps within a clock. ``tck`` is asynchronous
to both. In scan shift the tester drives ``clk`` and ``ctrl_clk`` at 100 MHz
in phase.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Case analysis
     - Timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - Every functional path at speed, the TAP at 50 MHz
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - Scan chains at 100 MHz, lockup latches, clock gates held open
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - Capture at speed on the functional clocks, SRAM wrappers in bypass
   * - ``mbist``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - March engine and wrappers at 1 GHz, the TAP at 50 MHz

Setup is closed at the SS corner (0.63 V, 100 C) and hold at SS and FF, with
5% OCV on cells and nets and 10% on the macros, which have only a typical
view. Figures in this document that rest on the macros' timing are
estimates for that reason.

Resets
------

``rst_n`` passes through a reset synchronizer of four plain flip-flops on
``clk`` (``u_core_reset``), and ``ctrl_rst_n`` through one of three on
``ctrl_clk`` (``u_ctrl_reset``). The raw port is sampled like data, so the
synchronizer's output asserts and releases on a clock edge, and every
register of the domain enters and leaves reset on the same edge. The core
is in reset from the fourth ``clk`` edge after ``rst_n`` falls until the
fourth edge after it rises; the control logic from the third ``ctrl_clk``
edge after ``ctrl_rst_n`` falls until the third after it rises. The clock
must therefore run while the reset is low.

The AXI4-Lite slave must not complete a handshake on a ``ctrl_clk`` edge at
which the core is in reset. Its ready outputs are registers on ``ctrl_clk``,
so a ready set on one ``ctrl_clk`` edge stands until the next, two ``clk``
edges later. The slave therefore sets a ready only while both the core's
synchronized reset and the second stage of its synchronizer are high. The
second stage leads the core's reset by two ``clk`` edges, which covers both
phases of ``clk`` against ``ctrl_clk``; this is why the core's synchronizer
has four stages where three would do for the core alone. On release the
readies rise on the first ``ctrl_clk`` edge at which the core is out of
reset. Every other register of the two domains takes the
synchronizer output as a synchronous reset, or has no reset and loads only
under a qualified enable. ASAP7 has no scan flip-flop with an asynchronous
reset, which rules out asynchronous resets in the scanned logic.

The TAP is the exception. Its state and instruction registers and the MBIST
request take ``trst_n`` on asynchronous reset pins (``DFFASRHQNx1``), so that
the TAP is reset whether or not ``tck`` runs.

.. list-table:: Each reset alone
   :header-rows: 1

   * - Reset
     - Inside the block
   * - ``rst_n``
     - Every core register with a reset returns to its reset value, the init
       sequence runs, and the free list, caches and ring states are loaded
       afresh. The MBIST result and the MBIST lock are cleared, and the
       request edge detector is set, so that a request already standing
       starts nothing. The AXI4-Lite slave sees ``core_up`` low and holds its
       ready outputs low. The control domain is otherwise undisturbed
   * - ``ctrl_rst_n``
     - The slave returns to idle and drops its request levels. The core
       sees the request fall and withdraws its acknowledge as it would after
       a normal access
   * - ``trst_n``
     - The TAP enters Test-Logic-Reset with ``IDCODE`` selected, and the
       MBIST request falls. The core abandons a run that has not yet taken
       the memories and keeps the ports closed after one that has, as
       described under Memory BIST

The port-level effects, and the handling of an AXI4-Lite access that meets a
core reset, are those of the interface's section on clocks and resets.

Init sequence
-------------

The init sequence starts on the first cycle after the core domain leaves
reset. Three things run at once:

- The free list writes its 256 addresses, one a cycle into all eight macros,
  so that the 2,048 words of four indices take 256 cycles. Word ``w`` holds
  indices ``4w`` to ``4w + 3``, where ``w`` is formed from the address, the
  bank and the half (``w = 8a + 2b + h``).
- During the first 32 of those cycles the caches receive the 32 words held
  at addresses 0 to 3 of the eight macros (indices 0 to 127), one word a
  cycle and two words a group, and the bank pointers start past these eight
  words of each bank. Every cache thus holds eight indices and the free list
  2,016 words when the fill ends.
- The ring writer writes producer index 0 and phase 1 into each of the 64
  ring states, one a cycle, in 64 cycles.

``init_done`` is set when both the free list and the ring writer report
done, about 257 cycles after reset ends, and ``meta_ready`` and ``ret_ready``
may rise a cycle later. This leaves about 40 cycles of the 300-cycle bound in
the interface. Filling the caches from the init pattern, rather than by 32
refill reads after the fill, saves the eight read cycles and the pipeline
behind them, and means the first descriptor of every group finds a full
cache.

Pipeline
--------

Cycle 0 is the cycle in which the ingress handshake completes. A result
listed for cycle ``n`` is registered at the end of that cycle and valid in
cycle ``n + 1``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``rss_ingress``
     - Beat taken into the slice register, staging entry reserved
   * - 1
     - ``rss_hash``
     - AND terms and the first five XOR levels of each 24-bit group, into
       the partial registers. A further IPv6 slice repeats this cycle
   * - 2
     - ``rss_hash``
     - Final XOR of the partials, accumulated over the slices into
       ``hash_value``
   * - 3
     - ``rss_itable``
     - Table read at the low seven hash bits, giving group and ring
   * - 4
     - ``rss_credit``, ``rss_group_cache``
     - Credit decision, count updates and cache occupancy in one cycle
   * - 5
     - ``rss_group_cache``, ``rss_ring_writer``
     - Cache entry read, ring state read issued
   * - 6
     - ``rss_ring_writer``
     - Ring state returned, forwarded, advanced and registered for its write,
       completion entry assembled
   * - 7
     - ``rss_cpl_stage``
     - Entry into the output register when the staging is empty (bypass), or
       written to the staging memory
   * - 8
     - ``rss_cpl_stage``
     - Staging read issued
   * - 9
     - ``rss_cpl_stage``
     - Read data into the output register, ``cpl_valid`` in cycle 10

The middle of the pipeline never stalls. An IPv6 descriptor spends one more
cycle in cycle 1 for each further slice, and ``meta_ready`` is low in those
cycles, so every later stage moves by the same amount. The block thus
accepts one IPv4 descriptor a cycle, and one IPv6 descriptor every 288 /
``HASH_WIDTH`` cycles (two at the planned width).

.. list-table:: Latency from acceptance to ``cpl_valid``, in cycles
   :header-rows: 1

   * - Descriptor
     - Width 96
     - Width 144
     - Width 288
   * - IPv4, staging bypassed
     - 8
     - 8
     - 8
   * - IPv4, through the staging memory
     - 10
     - 10
     - 10
   * - IPv6, staging bypassed
     - 10
     - 9
     - 8
   * - IPv6, through the staging memory
     - 12
     - 11
     - 10

The bound of 12 cycles holds even when every descriptor passes through the
staging memory, and is met exactly at a width of 96.

Toeplitz hash
-------------

The hash is that of the Microsoft RSS documentation, section RSS hashing
functions, with the bit order of the interface. Input bit ``k`` meets key
bits ``k`` to ``k + 31``, so a slice ``s`` of ``W`` = ``HASH_WIDTH`` bits
needs the key window of bits ``sW`` to ``sW + W + 30``. Each slice has its
own window register of ``W + 31`` bits, loaded from the ``KEY`` registers
after reset and on every key write. The window for the slice that will be
presented next is selected a cycle early into one working window register,
so that the AND terms take the key straight from a register. Neighbouring
windows share 31 key bits, so a reload waits while a descriptor is between
its slices, and the working window for the next first slice is then loaded
from the ``KEY`` registers on the same edge. Every slice of a descriptor
thus hashes with one key.

Stage 1 splits each hash bit into partial sums over groups of 24 input bits
(six partials at a width of 144). Stage 2 XORs the partials and, for a later
slice, the result so far. A width of 288 gives 12 partials and one more XOR
level in stage 2.

.. list-table:: Hash stage budget at SS, estimate
   :header-rows: 1

   * - Path element
     - Stage 1
     - Stage 2
   * - Clock to output
     - 70 ps
     - 70 ps
   * - Fan-out of a slice or window bit to 32 terms
     - 40 ps
     -
   * - AND term
     - 20 ps
     -
   * - XOR levels at 33 ps
     - 165 ps (5)
     - 100 ps (3)
   * - Accumulate and select
     -
     - 60 ps
   * - Wire
     - 30 ps
     - 20 ps
   * - Setup
     - 30 ps
     - 30 ps
   * - Total
     - 355 ps
     - 280 ps

Against 970 ps after uncertainty, both stages keep more than half the period
as margin for wire and derate. The risk is routing rather than delay,
because every window bit fans out to 32 terms across the hash region, and
the key windows are placed with the XOR trees for that reason.

Indirection table
-----------------

The table holds 128 entries of 10 bits in flip-flops, a 4-bit group above a
6-bit ring. The lookup is a 128-to-1 selection by the low seven hash bits,
registered at stage 4 together with the hash and the descriptor fields. The
select lines fan out to 1,280 multiplexer inputs through three buffer
levels, and the selection takes four levels of 4-to-1 logic, about 410 ps in
all. The register port reads the table combinationally into the
``rss_regs`` read multiplexer.

Credits and borrowing
---------------------

The credit rule, the order of events and the clamping at zero are those of
the interface's section on credit, borrowing and caches. The decision is
made in cycle 4, and a delivery is added to the group's count, the pool
count and the cache level in cycle 5. The next decision adds the delivery
of the previous cycle itself when it is for the same group, so two
descriptors of one group in consecutive cycles see each other's charge
exactly. Updating all sixteen counters inside the decision cycle measured
about 985 ps in the first synthesis, which is why the update follows one
cycle later.

The loop reads the group's in-use count, quota, borrow limit and cache
availability through 16-to-1 selections, compares, and decides. A return
accepted in cycle ``r`` reaches the counts in cycle ``r + 2``, summed with
the delivery decided in the cycle before and clamped once. A refill arrival
is counted in the cycle that it reaches the cache. The counts that the
status registers show lag by up to two cycles.

The decision of an IPv6 descriptor comes 3 + 288 / ``HASH_WIDTH`` cycles
after acceptance, up to six, against four for IPv4. ``rss_regs`` therefore
writes ``QUOTA``, ``BORROW`` and ``LOW_WM`` two cycles after the other
registers, so that a descriptor accepted before such a write was presented
decides on the old value, and one accepted after the B response on the new.

.. list-table:: Credit loop budget at SS, estimate
   :header-rows: 1

   * - Path element
     - Delay
   * - Clock to output of the counts
     - 70 ps
   * - Room under the quota and under quota plus borrow limit, every group, 16-bit subtract
     - 230 ps
   * - Room flags for one and two descriptors, every group
     - 50 ps
   * - 16-to-1 selection of two flags by ``lk_group``, with the bypass select
     - 80 ps
   * - Decision with pool watermark and cache availability
     - 50 ps
   * - Fan-out to 16 counters and selection of the next count
     - 60 ps
   * - Wire
     - 40 ps
   * - Setup
     - 30 ps
   * - Total
     - 610 ps

The rooms and their flags depend on registers alone, so they are formed for
all sixteen groups ahead of the selection, and the group decode runs beside
them. About 360 ps remains of the 970 ps after uncertainty. The pool compare
against ``LOW_WM`` runs in parallel with the selection and is off the
critical path.

Group caches and refill
-----------------------

Each group's cache is a ring of eight 13-bit entries in two halves, with a
read slot and a write half. A pop takes the entry at the read slot in cycle
5, and a refill writes four entries into the next half in turn. That half is
always empty, because a refill is requested only while four or fewer
entries are held or requested.

A cache requests a refill while it holds four or fewer entries, counting
those already requested, and the free list is not empty. The request is a
level computed from the registered occupancy, so it stands for as long as
the condition holds and needs no pop to raise it. Pending requests of
different groups are granted round-robin, one a cycle, starting after the
group last granted. A grant reserves four slots, so a cache that is empty
with the free list non-empty asks twice in successive cycles and ends full.

.. list-table:: Refill round trip
   :header-rows: 1

   * - Cycle
     - Step
   * - ``c``
     - Credit cycle pops the cache to four entries
   * - ``c + 1``
     - Request raised from the new occupancy and granted, bank chosen
   * - ``c + 2``
     - Macro address and enable registered at the macro
   * - ``c + 3``
     - Macro read, data into the bank read register
   * - ``c + 4``
     - Crossbar to the cache, four entries counted in the credit cycle

A single group fed one IPv4 descriptor a cycle pops its remaining four
entries in cycles ``c + 1`` to ``c + 4``. The cache must therefore count the
refill within four cycles of the request, by cycle ``c + 5``. It is counted
in cycle ``c + 4``, three cycles after the request, which leaves one cycle of
margin. At most one pop happens in a cycle, so in normal operation at most
one new request appears each cycle and the grant is never delayed.

When the free list is empty no request is raised, and a group whose cache
runs dry drops descriptors with reason 2. Once a return puts a word back,
every waiting group raises its request and the round-robin order grants them
one per word. Descriptors that arrive before their group's refill is counted
are dropped as having no buffer.

Free list
---------

The free list holds 2,048 words of four indices in four banks of two
256x64 macros (``u_ram0`` to ``u_ram7``, bank ``n / 2``, half ``n mod 2``).
Each bank is a circular queue of 512 words with a head and a tail pointer,
and word ``j`` of a bank lies in half ``j mod 2`` at address ``j / 2``. A
word uses the layout of the return beat, 13 bits in each 16-bit slot.

Each macro does one read or one write a cycle. A refill reads from the next
bank holding words in round-robin order. A return writes to the next bank in
round-robin order that has space and whose tail macro is not being read in
that cycle. A return therefore waits only when no such bank exists, and
``ret_ready`` is then low for a cycle. The return path holds two beats, so
that ``ret_ready`` can come from a register.

A refill read's data reaches the bank read register in the cycle after the
macro read, about 355 ps after the clock (218 ps typical macro access with
10% derate, the wrapper's test multiplexer, 7 um of wire and setup). This is
an estimate on the macro's typical view.

Returns and stale returns
-------------------------

A return beat accepted in cycle ``r`` is registered, charges its group in
cycle ``r + 2``, and is written to the free list in cycle
``r + 1`` or, when it has to wait, later. A return that would take the
group's count below zero sets it to zero and is counted once in
``CNT_RET_UNDERFLOW``. A return that meets a full free list (2,048 words) is
discarded and counted once in ``CNT_RET_OVERFLOW``.

Such returns can only be stale. ``rst_n`` alone reloads all 8,192 indices
while the DMA engine may still hold some of them, and their later returns
would duplicate indices. The adapter therefore pairs a reset of the core
domain with a reset of the DMA engine's buffer state. The clamps only keep
the counts from wrapping, which would otherwise block the group and all
borrowing, and the counters make the event visible.

Drops and counters
------------------

.. list-table::
   :header-rows: 1

   * - Reason
     - Cause
     - Counters
     - Effect
   * - 1, over credit
     - No quota left, and no borrowing allowed
     - ``CNT_DROP_CREDIT``, ``GROUP_DROPS``
     - No count changes, cache untouched
   * - 2, no buffer
     - Credit available, cache empty
     - ``CNT_DROP_NOBUF``, ``GROUP_DROPS``
     - No credit used

A dropped descriptor still sends its completion beat, with the drop flag,
the reason, buffer 0, slot 0 and phase 0, and leaves its ring unchanged. The
events reach ``rss_regs`` as one-cycle pulses from the unit that decides
them. A counter is 32 bits, wraps, and clears on any write.

Ring writer
-----------

Each ring's state word holds the producer index in bits [15:0] and the phase
in bit 16. The read for a descriptor is issued in cycle 5 and returns in
cycle 6, where the index and phase are placed in the completion entry and
the advanced state is registered for the write in cycle 7. A write lands on
the same edge as the read of the descriptor two behind it, so the macro
returns the older word to that read. The two most recent writes are
therefore kept in registers and forwarded when their ring matches, the newer
one first. A dropped descriptor writes nothing.

The forwarding path runs from the macro's read data through the forwarding
selection, the 16-bit increment and the wrap compare against ``RING_LAST``
into the write register, about 525 ps at SS (an estimate on the macro's
typical view).

Completion staging
------------------

The staging memory is two 128x64 register files side by side, the low and
high 64 bits of an entry. It is read into the output register through two
skid registers, which take the data of reads in flight when ``cpl_ready``
falls. An entry goes straight into the output register (bypass) only when
the memory holds nothing and the output register is free or being taken in
that cycle, which keeps the order of acceptance. ``cpl_data[159:128]`` is
the count of beats taken, held next to the output register.

Admission at the ingress reserves an entry for every accepted descriptor
until its beat is taken, up to 129 (the memory and the output register). In
steady state with ``cpl_ready`` high, a descriptor holds its entry for its
latency plus one cycle for the release to reach the ingress, at most 13
cycles, so no more than 13 entries are ever reserved at one IPv4 descriptor
a cycle. The remaining 116 absorb a stall of the DMA engine of 116 cycles at
full rate before ``meta_ready`` falls. The latency alone would need 13
entries, which in flip-flops would cost about 1,700 of them. The register
file costs less area than that and gives the depth to ride out stalls of the
DMA engine, which sits across the die.

Register access
---------------

The AXI4-Lite slave runs on ``ctrl_clk`` and the registers on ``core_clk``.
An access crosses as a request level held with its address and data
(``wr_req``, ``rd_req``), and the core answers with an acknowledge level
that it holds until the request falls. The core detects the rising edge of
each request once. A pulse is never used between the domains, because a
control edge falls on every second core edge, so a one-cycle control pulse
would be seen by two core edges and a one-cycle core pulse could fall
between two control edges.

Paths from the control to the core domain launch on a common edge and are
captured one core period later. Paths from the core to the control domain
have the same 1 ns in the worst phase. Hold is checked on the common edge,
which is why the two clock trees are balanced and the port skew limited. A
write acts on the second core edge after its request is launched, and a
write takes about four control cycles from address and data to its
response.

Memory BIST
-----------

A run passes through four steps in the core domain:

1. Start. The core synchronizes ``mbist_request`` through two flip-flops and
   starts on its rising edge, after both resets. It closes ``meta_ready``
   and ``ret_ready`` at once (``mbist_lock``).
2. Drain. The run waits until ``ing_empty`` and ``bm_idle`` have held for
   eight cycles, so that every accepted descriptor has left on ``cpl_`` and
   no refill or return is in flight. Caches may still be refilled during the
   drain, which ends when all are full or the free list is empty.
3. March. The engine takes the SRAM ports and sets its lock, a core-domain
   register that only ``rst_n`` clears. It then runs March C- on all eleven
   macros at once, one operation a cycle, each macro acting only on the
   addresses it has. Each wrapper registers the MBIST bus beside its macro
   and compares a read in the cycle after the data returns, keeping the
   first failing address and the lowest failing bit.
4. Done. Six cycles after the last read the records are final, ``done`` is
   set, and the TAP clears its request once it sees ``done``.

March C- makes ten operations an address, so 256 addresses take 2,560
cycles. With two cycles of synchronizer, at least nine of drain and six of
flush, a run on an empty pipeline takes about 2,580 ``clk`` cycles, or 2.6 us
and about 130 ``tck`` cycles.

The lock protects the memories' contents rather than the run. The march
leaves the free list and the ring states holding test patterns, so once the
march has taken the ports they must stay closed until ``rst_n`` and the init
sequence. If ``trst_n`` or a written 0 withdraws the request, a run still
draining is abandoned and the ports reopen. A run that has begun its march
stops, and the lock keeps the ports closed, so that traffic never meets a
free list of test data. A stopped run may be requested again. After
``done``, further requests start nothing until ``rst_n``, which also clears
the records.

The TAP clears its request through a two-flop synchronizer of ``done``.
The status register is captured from the core as it stands, and its records
are valid once ``done`` reads 1, because they hold still from then on. A
capture that coincides with ``done`` rising may read either value, and the
next capture reads it correctly.

TAP
---

The TAP is the one of the interface (TAP and memory BIST), which states
where it departs from IEEE 1149.1. The instruction codes, the ``IDCODE``
value and the status layout are those of the interface. The state and
instruction registers take ``trst_n`` on asynchronous reset pins, and
Test-Logic-Reset selects ``IDCODE``. One shift register of 184 bits serves
every data register, entered at the length of the selected one, and ``tdo``
is driven from a falling-edge flip-flop.

Scan
----

Every core and control register is replaced by a scan flip-flop
(``SDFHx1``) and stitched into 16 chains ordered by placement. Chain lengths
lie within 1% of each other.

.. list-table:: Scanned flip-flops, estimate at a width of 144
   :header-rows: 1

   * - Unit
     - Flip-flops
   * - ``rss_ingress``
     - 360
   * - ``rss_hash``
     - 860
   * - ``rss_itable``
     - 1,370
   * - ``rss_credit``
     - 250
   * - ``rss_group_cache``
     - 1,850
   * - ``rss_freelist``
     - 640
   * - ``rss_ring_writer``
     - 365
   * - ``rss_cpl_stage``
     - 445
   * - ``rss_regs``
     - 1,650
   * - ``rss_axil_slave``
     - 100
   * - ``rss_mbist``
     - 40
   * - SRAM wrappers (bypass registers, MBIST bus, fail records)
     - 1,160
   * - total
     - about 9,100

Sixteen chains of about 570 flip-flops take 5.7 us to load at 100 MHz. A
spread of 1% allows five flip-flops between the longest and the shortest
chain.

A lockup latch (``DLLx1``) is placed wherever a chain passes between
``core_clk`` and ``ctrl_clk``. It is clocked by the clock of the segment
that it ends and is transparent while that clock is low, so the next segment
captures data held for half a period beyond the launching edge. The control
flip-flops sit together in the north, so they head one chain, and a single
latch follows them. Gated clocks belong to their master and need none.

Two groups of flip-flops stay out of the chains:

- The seven flip-flops of the core and control reset synchronizers, because
  they must sample the raw reset port. The tester holds ``rst_n`` and
  ``ctrl_rst_n`` high during scan, so their outputs are 1 from the fourth
  (core) and third (control) edge on.
- The TAP, because it must stay reset by ``trst_n`` and clocked by ``tck``
  through the test, and its flip-flops have asynchronous reset pins that no
  scan flip-flop of the kit offers.

In test mode each SRAM wrapper returns a register of its write data in place
of the macro's read data, so that no unknown value from a macro reaches a
capture flip-flop. Clock gates are ``ICGx1`` cells with ``SE`` tied to
``scan_en``, which opens every gate during shift.

Clock gating and idle power
---------------------------

With no traffic and AXI4-Lite polling, standard-cell power must be at most
15% of full-load standard-cell power. Full load is 595 million minimum IPv4
descriptors a second, about 60% of core cycles, with every group refilling.
Full-load power is estimated at 44 mW, of which 30 mW is in the macros and
14 mW in the cells, so the idle limit is about 2.1 mW.

The kit's Liberty gives about 1 fJ a cycle at a flip-flop's clock pin, so
the 9,100 flip-flops draw about 9 mW at 1 GHz on clock pins alone. Left
ungated, the idle block would be at about 65% of full-load cell power. The
limit leaves room for at most about 2,000 flip-flops on a running clock,
before the tree and leakage (under 0.1 mW) are counted.

Gating is therefore done at two levels. Each unit has an ``rss_clock_gate``
at its root, enabled only while the unit has work, and every register bank
below it loads only under an enable, so that synthesis gates each bank. With
the unit gates closed, the bank gates below them do not toggle either. The
SRAM wrappers' test registers run only in test mode or during MBIST, and the
march engine only around a run. At idle the clock runs only to the root
gates, the reset synchronizers, the MBIST request synchronizer, the ready
registers and the register access path, fewer than 300 flip-flops.

The ingress gate and the gates of the return registers are enabled from
the port valid signals through a few gate levels. That path has about 430
ps after the 400 ps input delay, the uncertainty, the gate's setup and its
earlier clock arrival near the root.

Floorplan
---------

Outline
~~~~~~~

The cells and macros fill 53% of the core at RTL freeze. At the estimate of
6,000 um2 of cells (9,100 scan flip-flops of 0.36 um2 take 3,300 um2, and
the other 40,000 cells average 0.07 um2) and 6,414 um2 of macros, the core
needs 23,420 um2. At 1.3 to 1 that is a core of about 174.5 x 134.2 um, in
a die of about 176 x 135 um. The outline is recomputed from each synthesis
until RTL freeze and then fixed. At a hash width of 96 the synthesized cells
take 7,069 um2, which gives a core of 181.872 x 139.860 um in a die of
186.192 x 144.180 um.

.. list-table:: Macros
   :header-rows: 1

   * - Use
     - Instances
     - Macro
     - Size
     - Area
   * - Free list
     - 8
     - ``fakeram_256x64``
     - 16.72 x 42.0 um
     - 5,618 um2
   * - Ring producer state
     - 1
     - ``fakeregfile_64x64``
     - 8.36 x 28.0 um
     - 234 um2
   * - Completion staging
     - 2
     - ``fakeregfile_128x64``
     - 8.36 x 33.6 um
     - 562 um2

Every macro's signal pins lie on its left edge on M4. Macros keep a halo of
2 um, and M5 and above route over them.

Placement
~~~~~~~~~

Data flows from west to east, and each unit sits under the pins it serves.

- South band. The eight free-list macros stand in four mirrored pairs along
  the south edge. In each pair the left macro is flipped, so both pin
  columns face a common channel of 6 um, where the bank controller and read
  register sit at the channel's mouth. A pair is 39.4 um wide and the four
  pairs 158 um, which leaves 18 um of the 176 um for 2 um at each end, 2 um
  between the first two and the last two pairs, and 10 um between the second
  and third pairs for the return pins. The 278 signal pins of a pair leave
  the channel northwards on M3, M5 and M7, which offer about 380 vertical
  tracks in 6 um, or over the macros on M5 and above.
- Above the south band in the middle, the group caches and the crossbar,
  next to the bank read registers.
- West, the ingress register and the hash against the ingress pins, with the
  key windows among the XOR trees.
- Middle, the indirection table, the credit unit and the counters.
- East, above the south band, the two staging macros side by side, 4 um
  apart, over the ring-state macro, all with their pin columns facing west.
  The stack is about 21 um wide and, with halos, about 66 um tall in the 89
  um between the band and the north edge. The output register runs along the east pins, in a 10 um column
  between the macros and the edge.
- North, the AXI4-Lite slave, the register read multiplexer, the TAP and the
  MBIST sequencer under their pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layers
   * - West
     - ``meta_``
     - 386
     - M4 and M6, 0.29 um apart on each, about 56 um of edge
   * - East
     - ``cpl_``
     - 162
     - M4 and M6
   * - South
     - ``ret_``
     - 66
     - M5 and M7, between the second and third macro pairs, about 10 um
   * - North
     - AXI4-Lite, TAP, scan, clocks and resets
     - 145
     - M5 and M7, clocks and resets near the middle

The north count is 102 AXI4-Lite pins, 5 TAP pins, 34 scan and test pins,
and 4 clock and reset pins.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry power only. The grid has M1 and M2
rails along the rows, M5 and M6 straps, M7 straps, and M8 and M9 straps
under the bumps. The macros' M4 supply pins are reached from the M5 straps
over them.

The package bump array has a pitch of 50 um, is centred on the block, and
alternates VDD and VSS in a checkerboard. A bump feeds the M9 straps under
its 16 um landing pad, and only bumps whose pad lies wholly inside the die
are counted. Centred in a die of 176 x 135 um, columns stand at x = 13, 63,
113 and 163 um and rows at y = 17.5, 67.5 and 117.5 um, with pads from 5 to
171 um and from 9.5 to 125.5 um. A fifth column or fourth row would put its
pads off the die. The array is thus four columns by three rows, six bumps a
rail. The M9 straps of each net repeat at a pitch of at most 8 um, so that
every pad lies over at least two straps of its own net.

Static drop is at most 3% per rail at 1.25 times the larger of full load and
MBIST power. MBIST runs all eleven macros (30 mW) with the datapath gated, so
full load governs. At 1.25 x 44 mW = 55 mW and the typical supply of 0.7 V,
each rail carries 79 mA, or 13.1 mA (9.2 mW) a bump. The limit is 21 mV at
that power, which is 16.8 mV (2.4%) at the workload's own power. The straps
are sized for this current and proved by an IR run on the floorplan grid
with estimated power before placement, and then by the sign-off IR check.

Clock trees
~~~~~~~~~~~

The ``clk`` and ``ctrl_clk`` ports enter on the north edge near the middle.
The core tree reaches about 9,100 flip-flops, the clock gates and eleven
macros, and the control tree about 100 flip-flops and the lockup latches.
The control tree is built to the core tree's mean insertion delay, and the
two agree within 30 ps. Unbalanced trees would add their difference to the
hold check on the common edge, about 200 ps, and cost many hold buffers. The
registers at each port lie within 30 ps of their clock's mean arrival. The
``tck`` tree serves only the TAP and is not balanced against the others.

Most of the core tree sits behind the clock gates, which stop it at idle. The
part that toggles at idle is the trunk ahead of the gates, and the delay that
balances shallow branches against deep ones is placed there by the tree
builder. That delay is built from ``BUFx2`` buffers, which draw about a tenth
of the power of the tree's ``BUFx24``, so that idle power stays well inside
its 15% of full load.
