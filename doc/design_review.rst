Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and again after later changes to the architecture. Each row below is a
failing case that the review showed, with the fix now in the specification
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One group receives one IPv4 descriptor a cycle. With two refills in
       flight, twelve indices arrive for eight slots and four buffers leak
       on each burst. With slots reserved but a round trip of five cycles, or
       a refill held up by a return write, 3 to 11% of descriptors are
       dropped although credit is available
     - serious
     - A request reserves its four slots, and the refill is counted by the
       credit cycle within four cycles of the request. A refill read wins
       over a return write on the same macro, and ``ret_ready`` falls while
       the return waits
     - bench run test=onegroup (no drop at line rate, then bursts and pauses
       with the pool count and every index conserved)
   * - R2
     - The first descriptor after ``rst_n`` meets empty caches, because the
       first refills of 16 groups take about six cycles, and is dropped with
       every buffer free
     - serious
     - The init sequence leaves every cache full before ``meta_ready`` and
       ``ret_ready`` rise
     - bench run test=resets (a descriptor to each group in the first
       cycle after init, no drop)
   * - R3
     - A one-cycle strobe from the control domain is seen by two core edges,
       so a counter clear acts twice. A one-cycle response from the core
       falls between two control edges, and the access never completes
     - serious
     - Accesses cross as request levels that the core edge-detects, and the
       core holds its acknowledge until the request falls
     - bench run test=axil (accesses at both core phases, a clear of
       a counting counter, each acting once)
   * - R4
     - At a width of 96 a design accepts 333 IPv6 descriptors in 1,000
       cycles, which misses a goal of 1,000 by rounding. Widths of 128 and
       192 cannot reach 288 / width cycles at all
     - minor
     - Widths are 96, 144 and 288, and the figures count cycles for 1,000
       descriptors
     - bench run test=workload (cycle figures and hash width), checked by
       the sign-off goals
   * - R5
     - The cache-empty test ran a cycle before the pop. Two back-to-back
       descriptors of a group with one index left both pass, and the second
       pops an empty cache
     - serious
     - Cache occupancy is decremented in the credit cycle, in the same loop
       as the counts, with refill arrivals counted there
     - bench run test=credit (one delivered, one dropped with no buffer),
       and the bench assertion that no empty cache is popped, in every run
   * - R6
     - MBIST started under traffic takes the memories from live packets, and
       the march leaves the free list as a test pattern, so refills hand out
       one index repeatedly. A core reset during a run restarts it against
       the init sequence
     - serious
     - A request closes the ports and waits for the pipeline and staging to
       drain. A run starts only on a request edge seen after ``rst_n``. The
       ports stay closed after ``done`` until ``rst_n``
     - bench run test=mbist (completions before the run correct,
       status over the TAP, then ``rst_n`` and correct traffic), bench run
       test=mbist_reset
   * - R7
     - ``rst_n`` alone reloads all 8,192 indices while the DMA engine still
       holds some. Their returns duplicate indices, overfill banks and take
       counts below zero, where they wrap and block the group and all
       borrowing
     - serious
     - A core reset is paired with a reset of the DMA engine's buffer state
       (integration notes). Stale returns are clamped at zero and counted,
       and pushes into a full free list are discarded and counted
     - bench run test=returns (counts clamp, error counters count,
       nothing wraps)
   * - R8
     - With ``tck`` stopped and ``trst_n`` low, a TAP reset through a
       ``tck`` synchronizer never happens, and the TAP may power up
       requesting MBIST
     - serious
     - The TAP takes ``trst_n`` on asynchronous reset pins and stays out of
       the scan chains. A run needs a request edge after both resets
     - bench run test=resets (``IDCODE`` read afterwards, no run)
   * - R9
     - A group with a quota of three stops at three buffers out. Returns come
       four at a time, so the group never gets credit back
     - serious
     - Quotas are at least four, and a smaller value written is stored as
       four
     - bench run test=credit (quota written below four, group reaches
       it, returns a beat and resumes)
   * - R10
     - Bumps placed from the die corner leave the fourth column's pad mostly
       off a 176 um die, so only four bumps of a rail count. Their drop,
       about 3.6%, exceeds the 2.4% allowed at the workload's power
     - serious
     - The array is centred, only pads wholly inside the die count, and the
       straps are sized for the current of six bumps a rail
     - IR run on the floorplan grid with estimated power, then sign-off ir
   * - R11
     - The cell ceiling of 100,000 lets synthesis hold 150,000 cells, three
       times the estimate
     - serious, kept
     - Kept. The ceiling is twice the estimate because synthesis settings
       alone move the count by half. The estimate of about 50,000 placed
       cells is reached by choosing ``HASH_WIDTH`` after the first synthesis
     - cell count per unit at the first synthesis, placed cells in every run
       record
   * - R12
     - The staging macros read synchronously, so an entry written in cycle 7
       gives ``cpl_valid`` in cycle 10, and IPv6 at a width of 96 takes
       exactly 12 cycles
     - minor
     - The pipeline table is corrected, and an entry bypasses the staging
       memory into the output register when the memory is empty
     - bench assertion of at most 12 cycles from acceptance to
       ``cpl_valid`` for every uncontended descriptor, in every run
   * - R13
     - A cache that runs empty while the free list is empty is never
       refilled, because only a pop raised a request, and its group drops
       every descriptor even after returns refill the list
     - serious
     - The request is a level, raised while the cache holds four or fewer
       entries counting those requested and the free list is not empty.
       Requests of different groups are granted round-robin
     - bench run test=credit (free list emptied and a group drained,
       then returns, after which the group is refilled and delivers again)
   * - R14
     - ``trst_n`` during a march withdraws the request, and the core reopens
       the ports onto a free list holding test data
     - serious
     - A core-domain lock is set when the march first takes the memory
       ports, and only ``rst_n`` clears it
     - bench run test=mbist_reset (``trst_n`` during a march, ports closed
       until ``rst_n``)
   * - R15
     - A reset synchronizer whose output asserts asynchronously, feeding
       synchronous resets, puts registers into reset on different edges.
       An AXI4-Lite write request register can be set while its address
       register is already reset
     - serious
     - The core and control synchronizers sample the raw reset through
       plain flip-flops, so assertion and release both fall on a clock edge
     - bench run test=resets (each reset alone in
       mid-traffic, then an access in the first cycle after it), and the
       sign-off crossings check
   * - R16
     - Skew between the ``clk`` and ``ctrl_clk`` ports is neither limited
       nor timed, so a crossing can fail hold on the common edge in silicon
       while passing in timing
     - serious
     - The integration notes limit the skew to 20 ps, and it is added to the
       setup and hold uncertainty between the two clocks in every mode that
       times the crossing
     - sign-off timing in every mode with that uncertainty
   * - R17
     - The AXI4-Lite readies are registers on ``ctrl_clk`` that follow the
       core's synchronized reset one ``ctrl_clk`` cycle late, so a read or
       write address can be accepted on an edge at which the core is in
       reset
     - serious
     - The core's reset synchronizer has a fourth stage, and the slave
       sets a ready only while the synchronizer's second stage is also
       high. That stage leads the core's reset by two ``clk`` edges, which
       covers both phases of ``clk`` against ``ctrl_clk``
     - bench run test=resets (a read and a write offered in every
       ``ctrl_clk`` cycle across ``rst_n`` falling at both phases, no
       handshake on an edge in reset, every answer as the interface gives),
       and a check at every ``ctrl_clk`` edge of every run
   * - R18
     - The core resets its read data and both response codes. A read that
       the core answers one ``ctrl_clk`` edge before a core reset is taken
       by the slave on the next edge, after the reset has cleared the data,
       and completes with 0 and OKAY
     - serious
     - The answer registers have no reset and load only outside reset, so
       an answer stands until the slave has taken it
     - bench run test=resets (reads answered on the edges around the reset
       return the value from before it)
   * - R19
     - ``meta_ready`` and ``ret_ready`` are registers that fall on the
       first edge at which the core is in reset, so a descriptor or return
       can be taken on that edge and lost
     - serious
     - The ports open only while the third stage of the core's reset
       synchronizer is high, so the readies fall one edge before the core
       enters reset
     - bench, every run (no descriptor or return handshake on an edge in
       reset), with both valids held across a reset in test=resets
   * - R20
     - Idle power stood at 14.8% of full-load cell power against 15%, and
       most of it was drawn by the clock tree's ungated delay chains, built
       from the tree builder's root buffer (``BUFx24``) ahead of the clock
       gates
     - moderate
     - The clock tree stage replaces each delay chain by ``BUFx2`` buffers
       of the same delay at the slow corner, and balances the branch behind
       each chain's last buffer as it balances the branches behind gates
     - ``make idle-power`` on the routed netlist, before and after, with
       the power of the tree cells by kind (``runs/closure.rst``)
   * - R21
     - The flow's own shift report read -1.3 ps of hold where the sign-off
       command read +11.4 ps, without a known cause, so the flow could be
       repairing against a view that differs from sign-off's
     - moderate
     - The difference is the scan enable. The flow releases ``scan_en`` in
       shift so that registers behind the clock gates are timed, which
       also times ``scan_en`` into every SE pin. The sign-off command holds
       ``scan_en`` constant there. The flow keeps its view, which adds the
       ``scan_en`` paths, and its shift summary gives the two parts apart.
       Register-to-register hold agrees within 1 ps, and the one hop that
       the flow reads higher in shift is timed alike in func
     - ``make final`` shift summary against the sign-off run's shift hold
       on the fourth and fifth routes (``runs/closure.rst``)
   * - R22
     - A repair on the routed database routed every net again, so each late
       fix cost a whole route
     - moderate
     - A scripted ECO stage after detailed routing repairs on parasitics
       from SPEF written in another session, legalises only the new and
       resized cells, and destroys the wires of only the nets whose pins
       changed before the incremental route
     - ``make eco`` on the fifth route, whose detailed routing had not
       ended at the time of the record, and on the sixth, whose detailed
       routing walked the whole die in each pass and stopped with DRT-1231
       after 2 h 10 min; on the eighth it had nothing to change and copied
       the routed database through, and that copy's date made each later
       make run the stage again until commit 81ec68f
       (``runs/closure.rst``). In the margin ECO, four incremental
       attempts failed: the router's passes can't clear about 2,000
       markers at its tile edges on nets read back from the database, and
       holding untouched nets as special wiring left ten corner-spacing
       faults. The markers are already in the router's own output (their
       cause there was not found): the same markers lie in ``6_2_detail_route.odb``, written straight after
       ``detailed_route``, and the antenna check changes no wire (same
       ``NETS`` section, no net marked ordered). The margin ECO now routes
       its whole placement again on the guides of its incremental global
       route, 0 router violations in 1 h 42 min, and sign-off passes
       routing and drc (``runs/margin_eco.rst``, attempt 6, and the
       release run of 1.1 at commit bdaa7d7, which routed it again in a
       clean clone with the same wires and verdict). Incremental routing stays missed, so a
       late fix still costs a whole detailed route
   * - R23
     - Port skew was 52.7 ps at SS against 50 ps on the free list's
       ``ret_`` registers. The tree stage bounded each clock gate's mean
       arrival only, and the registers behind a gate spread around it. The
       memory step also took small delay buffers ahead of clock gates for
       tree leaves, which slowed every register behind those gates
     - serious
     - The tree stage moves each ``core_clk`` register on a port path that
       lies more than 25 ps after the core mean up one buffer, and delays
       each that lies more than 25 ps before it, in rounds, and reports
       their spread after repair. Memories hang only on nets of the tree's
       own buffers
     - sign-off clocks (port skew at SS, TT and FF) on the sixth route
       (``runs/closure.rst``)
   * - R24
     - Clock slew was 76.3 ps at TT against 60 ps on the sixth route. The
       tree stage's port pass moved all 64 late registers of a return
       slot's gated tree up one buffer, onto the tree's root net, so one
       ``BUFx24`` drove them across 11 um of wire
     - serious
     - Register clock nets whose pins pass a slew bound get a copy of their
       buffer for the far half of their sinks, in a step ahead of global
       routing (40 ps at SS on placement estimates) and in the ECO stage
       (57 ps at SS on extracted parasitics)
     - sign-off clocks on the eighth route, which carries the split:
       clock slew 29.8 ps at TT, 0 of 8,589 pins over
       (``runs/closure.rst``)
   * - R25
     - The hand-off's mode constraints of release 1.1 were written in one
       session with the SS and FF views loaded. The port budgets refer to
       the register nearest the mean clock arrival over the corners
       loaded, so that session took ``u_regs.return_event`` where sign-off,
       one corner a session, takes ``u_regs.cfg_borrow[137]`` at FF in
       shift, and the hand-off's shift report read +3.32 ps on
       ``scan_out[9]`` where sign-off read +26.9 ps
     - moderate
     - For the speed grade, ``make handoff RELEASE=1.2`` writes each mode's
       constraints and timing reports in a session of one corner each
       (``constraints/MODE_CORNER.sdc``, SS, TT and FF), so that the
       reference register is the one sign-off picks at that corner.
       Releases 1.0 and 1.1 keep their hand-off as released
     - ``make handoff RELEASE=1.2``, its port timing set against the
       sign-off run's per corner (``runs/speed_grade.rst``)
   * - R26
     - In the speed grade's first tree on the patched RTL, a replaced
       delay chain ended in a ``BUFx2`` that drove ten gates and
       registers with a 227 ps edge, so the return-slot branch came
       72 ps late, and the port pass then moved its 128 registers up one
       buffer at a time until 64 of them hung on a clock gate's output
       (460 ps slew, -67.9 ps at SS after the tree). R24 had the same
       cause one level up
     - serious
     - A replaced chain's last buffer is sized for its loads
       (``CTS_CHAIN_TAIL_SIZED``) and no register moves up onto a net
       that has 24 pins; its clock gate moves up instead
       (``CTS_HOP_MAX_PINS``). Both were the speed grade's settings and
       are now the flow's in every build
     - the grade's tree stage: port registers from -19.1 to +24.0 ps
       about the mean, setup +10.3 ps at SS (``runs/speed_grade.rst``);
       ``make transitions`` on the tenth route (R29)
   * - R27
     - A ``QUOTA``, ``BORROW`` or ``LOW_WM`` write presented just after an
       IPv6 descriptor's acceptance edge (or one cycle later at width 96)
       reached that descriptor's credit decision, against the interface's
       concurrency rule. The configuration registers changed four cycles
       after the write reached the core, and an IPv6 decision comes
       3 + 288 / ``HASH_WIDTH`` cycles after acceptance (six at width 96,
       five at 144)
     - serious
     - ``rss_regs`` writes the three registers two cycles after the
       others, so the decision of a descriptor accepted before the write
       was presented sees the old value, and one accepted after the B
       response the new value. The credit loop is unchanged
     - ``make concurrency-sim`` (credit writes from 14 cycles before to 12
       after IPv4 and IPv6 descriptors, both directions, widths 96, 144
       and 288) and ``make random-seeds`` (bench run test=random, seeds 1
       to 200, among them 184); each fails with the fault restored
       (``-fails`` targets, ``runs/concurrency_repair.rst``)
   * - R28
     - A ``KEY3`` or ``KEY6`` write during IPv6 traffic at width 96
       (``KEY4`` or ``KEY5`` at 144) gave one descriptor a hash from
       neither key. Neighbouring key windows share 31 bits, all windows
       reloaded together on the write, and the working window of a later
       slice was loaded after the reload while the first slice had used
       the old bits
     - serious
     - ``rss_hash`` holds a window reload while a descriptor is between
       its slices, and on the reload loads the next first slice's working
       window from the key registers, so every slice of a descriptor uses
       one key
     - ``make concurrency-sim`` (twelve writes of each key word against
       back-to-back IPv6 traffic at every slice phase, widths 96, 144 and
       288) and ``make random-seeds`` (seed 26 among them); each fails
       with the fault restored (``runs/concurrency_repair.rst``)
   * - R29
     - The ninth route, laid out with release 1.0's flow, gave up what
       release 1.1's margin ECO had given a top that times the block
       flat: hold at FF fell to +3.70 ps against the 10 ps goal, the
       memory clock pins saw up to 234.5 ps against 70 ps, and the worst
       pin reached 97.6% of its slew limit against 90%. The control tree
       also arrived 35.4 ps after the core tree at SS against the 30 ps of
       the specification, because the tree stage balanced the two before
       its last passes
     - serious
     - Release 1.1's margins are flow settings in every build (hold
       margin of 26 ps on the global routes with setup repaired again,
       memory clock drivers for 70 ps, the sized chain tails and the
       24-pin bound of R26, swaps in place in the ECO stage). The tree
       stage takes the balance again after its last pass, and the ECO
       stage takes the hold between the core and control clocks at FF to
       12 ps by putting the control root's delay buffers into SLVT in
       place. The sign-off configuration carries the 10 ps hold goal
     - the sign-off hold goal and ``make transitions`` among the own
       checks, both failing on the ninth route and passing on the tenth;
       the clock insertion of the tenth route at SS, TT and FF
       (``runs/tree_margin.rst``)
   * - R30
     - The tenth route met R29's figures but gave up release 1.1's setup
       margin: +3.66 ps at SS (capture, ``cpl_ready`` to
       ``u_cpl_stage.tail[1]``) against the 12.5 ps that release 1.1 kept
       so that its hold repair lost no setup against release 1.0. The
       26 ps hold repair on the global routes puts hold buffers on paths
       near setup, and the stages after it repair setup to 5 ps and then
       to zero
     - serious
     - The ECO stage takes setup at SS to 16 ps by putting the LVT
       combinational cells of the paths within that bound into SLVT in
       place, leaving hold buffers, clock cells and any cell within 16 ps
       of hold at FF, and taking back a swap on a hold path at FF that
       would end below 12 ps. The sign-off configuration carries the
       12.5 ps setup goal
     - the sign-off setup goal, failing on the tenth route's files
       (0.003656) and passing after the step (+22.42 ps at SS); hold at FF
       +12.05 ps unchanged (``runs/setup_margin.rst``)
