Kurrajong-RSS integration notes
===============================

Kurrajong-RSS is a flat hard block, ``kurrajong_rss``, in ASAP7. Its die is
186.192 x 144.180 um, fixed at RTL freeze. The adapter places two instances,
one for each port, each with its own ingress parser, DMA engine channel,
buffer pool and bump array. The ports, formats, registers, TAP instructions
and the MBIST sequence are those of the Kurrajong-RSS interface.

Pins
----

Each interface has its pins on one edge, next to the logic that serves it.
The positions below are those of the routed database, and the abstract
gives them exactly.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layer
     - Position
   * - West
     - ``meta_``, ingress metadata from the parser
     - 386
     - M4
     - y = 93.5 to 142.1 um, above the free-list macros
   * - East
     - ``cpl_``, completions to the DMA engine
     - 162
     - M4
     - y = 112.1 to 127.6 um, above the staging and ring-state macros
   * - South
     - ``ret_``, buffer returns
     - 66
     - M5
     - x = 87.0 to 93.2 um, in the gap between the second and third pairs
       of free-list macros
   * - North
     - ``axil_`` (102), ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,
       ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, and ``clk``,
       ``ctrl_clk``, ``rst_n``, ``ctrl_rst_n``
     - 145
     - M5
     - Clocks and resets within 4 um of the middle (x = 89 to 97 um), the
       rest spread along the edge

Signals use M1 to M7, and M8 and M9 carry only power, so the chip may route
nothing over the block on M8 and M9.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Requirement
   * - ``clk``
     - 1.0 GHz (100 MHz in scan shift)
     - Core clock. Must run while ``rst_n`` is low and throughout
       operation
   * - ``ctrl_clk``
     - 500 MHz (100 MHz in scan shift)
     - ``clk`` divided by two in the chip's clock unit. Every rising edge of
       ``ctrl_clk`` falls on a rising edge of ``clk``, and the skew between
       the two ports is at most 20 ps in every mode
   * - ``tck``
     - up to 50 MHz
     - Asynchronous to both, may be stopped

The block has no synchronizer between ``clk`` and ``ctrl_clk``. Every
register access crosses between them on a common rising edge, and the
block's timing adds the 20 ps port-to-port skew to the uncertainty between
the two clocks. A larger skew, or a divider whose rising edge is not aligned
with a rising edge of ``clk``, breaks hold on these crossings in silicon
while the block's timing still passes. In scan shift the tester drives both
clocks at 100 MHz in phase, within the same 20 ps.

The top balances its tree to the block's insertion delay from each clock
port, in the func mode (``scripts/clock_insertion.tcl``, one corner a
session, on each database's extracted SPEF). The memories are clocked
ahead of the registers for their input hold.

.. list-table:: Clock insertion delay of the tenth route (commit ce19019; the setup swaps of commit 093f561 touch no clock cell, and the final reports' clock arrivals are the same), earliest, mean and latest (ps)
   :header-rows: 1

   * - Path
     - SS
     - TT
     - FF
   * - ``clk`` to register clock pins (8,288)
     - 387.5, 428.5, 495.9
     - 286.5, 313.0, 364.7
     - 229.5, 248.2, 294.3
   * - ``ctrl_clk`` to register clock pins (103)
     - 406.8, 417.7, 442.7
     - 294.7, 302.9, 315.1
     - 229.7, 236.4, 244.2
   * - ``clk`` to memory clock pins (14)
     - 350.1, 372.3, 403.5
     - 253.1, 268.8, 288.8
     - 198.7, 210.3, 224.0

In the tenth route the control tree's mean arrival lies 10.8 ps ahead of
the core tree's at SS, 10.1 ps at TT and 11.8 ps at FF, within the 30 ps
that the specification sets for the two trees (Clock trees). Each memory
has a clock driver of its own next to its pins, and the memories are
clocked 56.2 ps ahead of the core mean at SS for their input hold. A top
that balances its own tree to the block's should take the insertion
delays of this table. Releases 1.0 and 1.1 have the tables below.

Hold margin of the tenth route by sign-off (commit 093f561, the same as
at commit ce19019), worst slack in each mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - FF
     - TT
     - SS
   * - ``func``
     - +12.05 ps
     - +26.24 ps
     - +37.52 ps
   * - ``shift``
     - +12.05 ps
     - +26.12 ps
     - +32.50 ps
   * - ``capture``
     - +12.05 ps
     - +26.12 ps
     - +32.50 ps
   * - ``mbist``
     - +12.05 ps
     - +26.24 ps
     - +37.52 ps

The worst path at FF in every mode is the register read data from
``core_clk`` to ``ctrl_clk`` (``u_regs.rd_data[10]`` to
``u_axil.axil_rdata[10]``). Flat timing at a top has read hold inside a
block 4 to 6 ps worse than the block alone, so the block keeps at least
10 ps at FF (the sign-off configuration's goal). Setup at SS is
+22.42 ps (capture, on ``cpl_ready``) and +22.58 ps (func, mbist, on the
credit state), against the configuration's goal of 12.5 ps, and +155.4 ps
(capture) at TT; the ECO stage put 87 cells of the paths within 16 ps of
setup into SLVT in place to give it.

.. list-table:: Clock insertion delay of release 1.0, earliest, mean and latest (ps)
   :header-rows: 1

   * - Path
     - SS
     - TT
     - FF
   * - ``clk`` to register clock pins (8,286)
     - 405.3, 437.2, 500.5
     - 297.0, 318.5, 363.8
     - 236.2, 251.7, 284.0
   * - ``ctrl_clk`` to register clock pins (103)
     - 439.2, 448.0, 484.1
     - 318.0, 324.6, 338.4
     - 247.2, 252.6, 258.9
   * - ``clk`` to memory clock pins (14)
     - 379.1, 400.0, 417.0
     - 271.1, 283.5, 293.9
     - 210.2, 217.8, 224.8

.. list-table:: Clock insertion delay of release 1.1 (margin ECO; taken on the development run at commit 794b529, whose database the release run equals), earliest, mean and latest (ps)
   :header-rows: 1

   * - Path
     - SS
     - TT
     - FF
   * - ``clk`` to register clock pins (8,286)
     - 404.0, 435.9, 500.5
     - 296.0, 317.6, 363.7
     - 235.5, 251.1, 283.9
   * - ``ctrl_clk`` to register clock pins (103)
     - 439.2, 448.0, 484.1
     - 318.0, 324.6, 338.5
     - 247.2, 252.6, 258.9
   * - ``clk`` to memory clock pins (14)
     - 329.2, 361.7, 394.8
     - 239.9, 261.0, 281.9
     - 189.5, 203.9, 218.2

The margin ECO routes its whole placement again, so these figures are
taken on its own routed database and SPEF. The register figures lie
within 1.4 ps of release 1.0's, and the memories are clocked about 38 ps
earlier at SS, since each has its own clock driver. Its hold at FF is
+10.24 ps in every mode (sign-off), against +4.33 ps (func, mbist) and
+3.46 ps (shift, capture) in release 1.0, and its setup at SS +16.61 ps
(capture) and +17.27 ps (func, mbist). Release 1.1 was made from a clean
clone at commit bdaa7d7; its routed database, netlist and DEF equal the
development run's (``runs/margin_eco.rst``, section Release 1.1), so the
table holds for it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Shortest pulse
     - Requirement
   * - ``rst_n``
     - Four ``clk`` cycles
     - Active low, with ``clk`` running. The port is sampled by a
       synchronizer of four flip-flops, so with the clock stopped the
       block does not enter reset
   * - ``ctrl_rst_n``
     - Four ``ctrl_clk`` cycles
     - Active low, with ``ctrl_clk`` running. Sampled by a synchronizer of
       three flip-flops
   * - ``trst_n``
     - 20 ns
     - Active low, acts at once without ``tck``. Released while ``tms`` is
       high or ``tck`` is stopped

The core enters reset on the fourth ``clk`` edge after ``rst_n`` falls and
leaves it on the fourth edge after ``rst_n`` rises, and the edges at which
the ports close and reopen are those of the interface, section Clocks and
resets. The three resets are independent and may be released in any order.
At power-up ``rst_n`` and ``ctrl_rst_n`` must stay low until both clocks run
and then for four more cycles of each. ``trst_n`` must be low at power-up or
pulsed before the TAP is used. After the core leaves reset the init sequence
runs for up to 300 ``clk`` cycles, during which ``meta_ready`` and
``ret_ready`` stay low. The ready handshakes handle this, and no timer is
needed outside. An MBIST request must be made after the core has left
reset, because one that stands when the core leaves reset starts nothing.

A reset of one domain alone has effects that the neighbours must match:

- ``rst_n`` alone reloads all 8,192 buffer indices into the free list and
  loses the descriptors in flight without completions. It must be paired
  with a reset of the DMA engine's buffer state, because the block cannot
  know which buffers the engine held before the reset. The completion
  sequence number also restarts at 0. Returns that arrive stale after an
  unpaired reset are clamped and counted, but they duplicate indices.
- ``ctrl_rst_n`` alone loses the AXI4-Lite transaction in flight without a
  response. The AXI4-Lite master must be reset with it.
- ``trst_n`` alone withdraws an MBIST request. If the march has begun, the
  run stops and the traffic ports stay closed until ``rst_n``.
  Test-Logic-Reset reached through ``tms`` does not withdraw a request.

Port timing
-----------

The budgets below are the delay outside the block, counted from the mean
clock arrival at the block's port registers. Every input is registered at its
first flip-flop and every output comes from a flip-flop. Minimum external
delays are 0 ps. Inputs are timed with a ``BUFx2_ASAP7_75t_L`` driver and
outputs with a 4 fF load, so a longer route outside needs its own buffer.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External delay, inputs and outputs
     - Left inside the block
   * - ``meta_``
     - ``clk``
     - 400 ps
     - 600 ps
   * - ``ret_``
     - ``clk``
     - 450 ps
     - 550 ps
   * - ``cpl_``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``axil_``
     - ``ctrl_clk``
     - 1.0 ns
     - 1.0 ns
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 8 ns (40%)
     - 12 ns for inputs, 2 ns for ``tdo`` from its falling-edge launch
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 40% of the period, 4 ns in shift and 400 ps in the other modes
     - 60% of the period
   * - ``rst_n``, ``ctrl_rst_n``, ``trst_n``
     - none
     - asynchronous
     -

The AXI4-Lite master must launch on ``ctrl_clk``, or on the ``clk`` edges
that coincide with it, because the ports are timed against ``ctrl_clk`` at
the boundary. ``test_mode`` is static within each mode and is held by the
tester or tied low in function.

Power
-----

The block takes VDD and VSS from the package bump array through its supply
straps, which are its supply pins. The M9 straps run north to south over the
whole core, 1.6 um wide, and each net repeats at a pitch of 8 um, so that
every landing pad covers at least two straps of its own net. The M8 straps
run east to west at the same width and pitch.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Bump pitch
     - 50 um, array centred on the block
   * - Bump pattern
     - VDD and VSS alternating in a checkerboard
   * - Landing pad
     - 16 um, wholly inside the die for the bump to count
   * - Bumps at the frozen outline
     - Four columns at x = 18.096, 68.096, 118.096 and 168.096 um by three
       rows at y = 22.090, 72.090 and 122.090 um, VDD at the south-west
       bump, six a rail
   * - Current at 1.25 times full load
     - About 144 mA a rail, 24 mA a bump (from 80.50 mW at 0.7 V)

The block's static drop is held to 3% of each rail at 1.25 times its larger
power (full load), measured from its bump pads to its cells. That is the
block's share of the chip's static drop budget. The drop of the package,
bumps and any chip-level grid above the pads adds to it, so the chip must
allot the block this 3% and budget its own levels separately. In the
tenth route (commit 093f561) the full-load workload draws 80.50 mW at
TT and the MBIST march 72.32 mW. At 80.50 mW sign-off reads the
block's own drop as 1.70% on VDD (11.9 mV) and 1.82% on VSS (12.7 mV),
about 2.12% and 2.27% when scaled to 1.25 times. The hand-off's IR
report is taken at 1.25 times full load (100.63 mW) and reads
13.90 mV (1.99%) on VDD and 14.30 mV (2.04%) on VSS. The flow's analysis
spreads the cells' power by area, where sign-off takes each cell's own
power, so a chip budget should take the larger, sign-off's scaled 2.27%.
The sign-off command and the flow's own IR analysis feed each rail at
points under the landing pads of the frozen outline, in the bump rows at
y = 22.090, 72.090 and 122.090 um given above.

The kit gives the memories a typical timing view only. Every path through a
memory is timed on that view at both corners with a derate of 10%, so the
memories' timing margins are estimates. The workload figures count each
memory at the power of its Liberty view on the workload (about 39 mW for
the eleven at 1.0 GHz) plus the specification's figure (3 mW for each
256x64, 2 mW for each 128x64 and 2 mW for the 64x64), so the block's
full-load and MBIST power, its static drop and the bump currents are
estimates that lie on the high side.

Test access
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Other pins
   * - Function and MBIST
     - 0
     - 0
     - Functional clocks running
   * - Scan shift
     - 1
     - 1
     - ``clk`` and ``ctrl_clk`` at 100 MHz in phase, ``rst_n`` and
       ``ctrl_rst_n`` high, ``trst_n`` low
   * - Scan capture
     - 1
     - 0
     - Functional clocks at speed, resets as in shift

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
of about 570 flip-flops each, all shifted on the rising edges of ``clk`` and
``ctrl_clk``. A pattern is shifted in with ``scan_en`` high, about 5.7 us at
100 MHz, captured with ``scan_en`` low by pulses of the functional clocks at
their own periods, and shifted out while the next pattern is shifted in. The
chain definitions are delivered with the netlist. The reset synchronizers and the TAP are not in the chains. The
resets are held high during scan so that the synchronizers' outputs are
known, and ``trst_n`` is held low so that the TAP stays reset and cannot
request MBIST. In scan mode the SRAM wrappers return registered write data,
so the macros themselves are covered only by MBIST.

Memory BIST runs in function mode with both functional clocks running,
``cpl_ready`` high so that the block can drain its completions, and the core
out of reset. The TAP instructions, the status layout and the sequence of
scans that requests a run, polls ``done`` and reads the fail records are
those of the interface, section TAP and memory BIST. The march leaves test
patterns in the memories, so ``rst_n`` must follow before traffic.

Each instance has its own TAP with a 4-bit instruction register, and the two
instances may be chained on the chip's ``tdi`` and ``tdo``. ``tdo`` is driven
low outside Shift-IR and Shift-DR rather than left floating. Both instances
return the same ``IDCODE``, whose manufacturer field is 0x000.

Hand-off views
--------------

``make handoff`` collects the views that integration receives in
``build/kurrajong_rss/handoff``. It takes the routed database and the files
made from it as they stand, so ``make final gds`` must run first. Each
view is then read back by the tool that uses it, and ``summary.txt`` lists
the outcome for each. ``make handoff RELEASE=1.1`` builds the same views
from the margin ECO's database into ``build/kurrajong_rss_margin/handoff``
(after ``make margin-final margin-gds``). In the release run of 1.1, in a
clean clone at commit bdaa7d7, it passed 22 of 22 read-backs
(``runs/handoff_1.1/summary.txt``); its hold at FF is +10.24 ps
in func, shift, capture and mbist by sign-off, though the flow's shift
report in ``timing/`` reads +3.32 ps on ``scan_out[9]``. The difference is
the port budgets' reference register: the mode constraints in
``constraints/`` are written from a session with SS and FF loaded and name
one register for both corners (``u_regs.return_event`` for the core
clock's ports in shift), where sign-off names one per corner
(``u_regs.cfg_borrow[137]`` at FF). An integrator who times the block's
ports at one corner should expect port slack to move by a few picoseconds
with the reference (see the margin ECO's record); the tenth route's mode
constraints are written the same way. Releases 1.0 and 1.1 carry the
credit and key races of design review R27 and R28. The tenth route's
views (commit 093f561, ``runs/handoff/summary.txt``, 22 of 22 read back)
supersede both for a new integration. Against release 1.1 they keep
more setup at SS (+22.42 ps in capture and +22.58 ps in func and mbist,
against +16.61 and +17.27 ps), more hold at FF (+12.05 ps in every mode
against +10.24 ps), memory clock pins at most 67.5 ps at SS (70.1 ps), a
worst pin at 84.8% of its slew limit (85.6%) and the trees balanced
within 11.8 ps, and they give up:

- port skew of ``core_clk``: 43.8 ps at SS against the 50 ps limit, on an
  early return-slot register, so a top that times the block's ports
  flat has less room where it takes the block's mean clock arrival as
  the reference;
- size: 66,216 placed cells against 62,092, most of the difference hold
  buffers of the 26 ps repair on the global routes;
- leakage: 207 SLVT cells (0.31%) against 88 (0.14%), with idle power at
  11.4% of full load in both.

The memories are clocked 56.2 ps ahead of the core mean at SS, against
74.2 ps in release 1.1 (the tree stage aims at 50 ps on its estimates);
their input hold is within the sign-off figures above.

The tenth route's flow shift report in ``timing/`` reads -7.45 ps of hold
at FF from ``scan_en``, which sign-off holds constant in shift; without
``scan_en`` it reads +10.79 ps, and sign-off's shift mode +12.05 ps.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout for chip assembly. The eleven memories are empty cells,
       because the kit has no layout for them
   * - Netlist
     - Final Verilog netlist with the scan chains stitched
   * - SPEF
     - Extracted parasitics for the SS, TT and FF corners. The kit has one
       extraction rule set, so the three files are the same extraction
   * - LEF
     - Abstract with outline, signal pins and obstructions. The M8 and M9
       straps are the supply pins, and the obstructions on M8 and M9 cover
       only the gaps between them
   * - Liberty
     - Timing model of the block's ports at SS, TT and FF, made from the
       functional constraints and the extracted parasitics
   * - SDC
     - Constraints of each mode (``func``, ``shift``, ``capture``,
       ``mbist``) in plain SDC, as the timer holds them after the clock tree
   * - Scan chain definitions
     - Scan input, output and length of each chain
   * - Reports
     - Timing of every mode (setup at SS, hold at FF, electrical checks and
       clock skew), and the flow's static IR report of each rail at 1.25
       times the signed-off workload, the larger of full load and MBIST.
       The standard cells draw 1.25 times the workload's standard-cell
       power from the idle-power check, spread over the logic cells by
       area. The memories draw 1.25 times the rest of the workload, shared
       in proportion to the specification's figures. When MBIST is the
       larger, the standard cells keep the full-load figure, because the
       MBIST power check gives a total only, and the report says so. The
       report gives both parts, the total, the factor and the source of
       each figure, and for each rail the worst drop in mV and as a share
       of the supply with its verdict against 3%. The hand-off stops when a
       workload or standard-cell figure is missing, and its summary fails
       the IR report when the condition is missing or a rail fails
   * - Simulation logs
     - Netlist simulations of scan shift and of MBIST
