Third routed design and its sign-off run
========================================

The flow of commit 36a04d1 was rebuilt from a clean build folder with the
committed files, at 8 threads. It reproduced the third route exactly: 60,147
cells, global-route slack +5.27 ps setup (SS) and +11.28 ps hold (FF), no
router violation after detailed routing, and the same final report to the
hundredth of a picosecond. ``signoff run`` then read that design with every
check except the function checks (lock, design, bench, mutants, coverage),
which CI runs, and frozen. The run was not recorded with ``--record``.

Figures of that run
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization
     - 61.5% of the 181.872 x 139.860 um core
   * - Wire
     - 370,207 um, of it 1,806 um on M7
   * - Workload power (test=workload, func, TT)
     - 81.80 mW, 69.18 mW of it in the memories
   * - Static drop
     - 1.93%, 13.5 mV (at most 2.4%)
   * - Setup slack, SS (func)
     - +20.0 ps
   * - Hold slack, worst mode (capture, FF)
     - +4.7 ps
   * - Port skew (at most 50 ps)
     - 41.0 ps
   * - Clock slew at TT (at most 60 ps)
     - 78.4 ps

Passed: gatesim (every bench run on the synthesized and the routed
netlist), size, equiv, placement, macros, grid, routing, power, ir, lvs,
corners, parasitics, slack, constrained and exceptions. Antenna is not
applicable, since the kit has no antenna rules. The flow's own shift report,
which unsets the scan enable to time the gated registers, had shift hold at
-1.3 ps (SS); the sign-off command gives +11.4 ps (SS) and +4.8 ps (FF) in
shift. The cause of the difference was not looked into.

Misses, diagnosis and fixes
---------------------------

**drc.** The tool's line:

.. code-block:: text

   rule/M7.W.2: 57 of 'Max. horizontal width of M7 : 640nm' at (33.42, 70.96) ...

The M7 straps of the power grid were 1.2 um wide, above the deck's 0.64 um.
They are now 0.6 um wide at half the pitch (2.7 um), which keeps the M7
metal of each rail and so its share of the drop.

**electrical.** Three signal nets broke the 320 ps slew limit once routed,
the worst a ``BUFx10`` that drives the MBIST expected-data bit into 95
compare gates across the free-list memories, at 379 ps (FF). The global-route
estimate had put them under the limit. ``repair_design`` at global route now
has a slew margin of 25% and a capacitance margin of 20%.

**clocks.** 15 registers of the free list reached 78.4 ps of clock slew at
TT. All are the sinks of one leaf, ``clknet_3_3_0_u_freelist.gated_clock_regs``,
whose ``BUFx12f`` the tree builder had placed 44 um from the registers'
centre. A probe of the tree found one more such leaf of the same gate at
41 um, and none other above 30 um. After the tree, each leaf of eight or
more registers whose driver stands over 30 um from their centre now gets a
``BUFx12f`` at that centre, ahead of the branch balancing.

**structure.** The one lockup latch and 50 unread inputs (the reserved
metadata bits [383:338] and the byte-address bits [1:0] of the AXI4-Lite
read and write addresses) are now listed under ``[[allow]]``, each with its
reason from the interface.

**crossings.** The 194 crossings (37 groups) had no ``[[crossing]]`` entry.
The entries are the two reset synchronizers, the MBIST request and done
synchronizers, the MBIST status captured by the TAP as it stands, and the
test reset on the TAP's asynchronous reset pins. A run of structure and
crossings alone with these entries passed both.

**sdc.** The scan inputs and outputs are budgeted at 40% of the core period
in func, capture and MBIST, as the first sign-off run's constrained check
required, and the locked port limits give the scan pins a budget in shift
only. The requirements set the test pins at 40% of their period with no
mode named. This stays as an open row in the pending list.

**rtl.** The comparison of the routed netlist with the RTL reported one
output (``axil_rresp[1]``) and 168 registers (``u_freelist.sram_addr[1]``,
``u_regs.count[1]`` to ``count[5]``) as different, 2 registers undecided and
799 registers unmatched, while equiv (routed against synthesized netlist)
and every gate-level bench run passed. The synthesis log shows the cause:

.. code-block:: text

   Widening base width of memory sram_addr ... by factor 4
   Widening base width of memory count ... by factor 4

Yosys had kept the register arrays as memories and widened them, so after
``splitnets`` and ``rename`` the flop named ``sram_addr[1][0]`` holds bit 0
of ``sram_addr[4]``, and the check paired it with the RTL's
``sram_addr[1]``. The unmatched registers read such renamed registers, or
read-address registers that the memory pass cloned. Synthesis with
``proc``, ``memory_collect`` and ``memory_map`` ahead of ``synth`` keeps the
RTL's names. That netlist (54,154 cells against 53,643, +1.1% area) was
floorplanned and compared with the RTL by ``signoff run --only rtl``, which
passed. It has not yet been placed and routed, so the row stays open.

Timing ECO
----------

A scripted ECO on the routed database was tried for the slew misses:
``repair_design`` on the extracted parasitics added 5 buffers on 3 nets, and
the wires of their 8 nets were removed, with the other cells locked. The
incremental global route and the detailed router that followed routed every
net again rather than the 8 (771,771 violations at 40% of the first pass),
so the run was stopped and the fixes above went into the flow instead.

Fourth route
------------

The flow of commit 2091d3a, with the three fixes above, routed with no
violation. The detailed router held 11 violations through its last
optimization passes and cleared them in its guide-tile passes. The tree builder's two far leaves got their buffers, and global
route repaired 17 slew misses with 25 buffers. A whole ``signoff run`` with
``--record`` read it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third route
     - Fourth route
   * - Placed cells
     - 60,483
     - 60,526
   * - Setup slack, SS (func)
     - +20.0 ps
     - +21.2 ps
   * - Hold slack, worst (FF)
     - +4.7 ps
     - +2.3 ps
   * - Clock slew at TT (at most 60 ps)
     - 78.4 ps
     - 53.4 ps
   * - Signal slew misses
     - 43 to 49 pins
     - 0
   * - M7 width markers (drc)
     - 57
     - 0
   * - Static drop (at most 2.4%)
     - 1.93%
     - 1.91%
   * - Workload power
     - 81.80 mW
     - 81.81 mW

Every check passed but rtl and sdc, which are open for the reasons above.
The verdict was FAIL rather than OPEN because the pending rows of drc,
clocks and electrical still stood; they are removed since. The drc check ran
its deck on 57 of the die's 285 windows, as it does by default, so the rest
of the die was not read.

The own checks on the final netlist all passed: 16 chains traced and
shifted, the MBIST run with a stuck bit in each of the eleven macros, 11
control outputs known after reset, SLVT 0.14%, and idle power 14.8% of full
load (limit 15%). The scan trace first failed on five chains, because it
compared cell masters and timing repair had resized or changed the flavour
of some scan flops; it now compares the links only. The MBIST and four-state
simulations first failed to start from the make targets, since they ran
their programs from the work folder by a relative path.

The power check, run again with the bench's MBIST power window
(``make mbist-power``, mode mbist, 3,657 to 5,156 ns inside the march), gave
72.84 mW against 81.81 mW on the full-load workload, so full load stays the
sign-off workload.
