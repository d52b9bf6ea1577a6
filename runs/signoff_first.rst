First routed design and its sign-off run
========================================

The flow of commit 91ad4b0 (port buffers, hold margin 5 ps, control tree
balanced to the core tree's mean arrival) routed with no violation. Its
final database was read by ``signoff run`` with the layout and timing
checks only (placement, macros, grid, routing, antenna, power, ir, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions); the
function checks, gatesim, equiv, rtl, structure, crossings, drc and lvs were
not part of this run. The run was not recorded with ``--record``.

Figures of that run
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, utilization
     - 58,512, 60.6% of the core
   * - Wire, vias, router violations
     - 365,021 um, 626,535, 0
   * - Workload power (test=workload, func, TT)
     - 81.66 mW
   * - Setup slack, SS / TT / FF (func)
     - +22.5 / +176.7 / +238.8 ps
   * - Hold slack, SS / TT / FF (every mode)
     - -2.06 / -2.31 / -3.68 ps
   * - Mean clock arrival at SS, core_clk / ctrl_clk
     - 404.2 / 433.0 ps
   * - Port skew (core_clk, at most 50 ps)
     - 41.2 ps

Checks that passed: placement, macros, grid, routing, antenna (the kit has
no antenna rules), power, corners, parasitics, electrical, sdc and
exceptions. Their pending rows were removed.

Misses, diagnosis and fixes
---------------------------

**ir.** The tool's lines:

.. code-block:: text

   drop/VDD  4.8124 % (at most 2.4), 33.7 mV at u_ring_writer.u_ram.u_macro (179.572, 60.24)
   drop/VSS  5.3853 % (at most 2.4), 37.7 mV at u_ring_writer.u_ram.u_macro (179.572, 60.24)

The worst point is the supply pin of the ring writer's register file, and
the next are the completion stage's two register files beside it. Each draws
5.5 mW in the workload, against the 2 mW that the floorplan estimate gave
it, through the thin M4 rails of its supply pins, which met the core's M5
straps only every 5.4 um. The fix, in ``flow/power_grid.tcl``: M5 straps of
0.312 um at a 1.44 um pitch over every memory, joined down to its M4 rails
and up to the core's M6 straps, and M6 and M7 straps made wider (0.576 um
and 1.2 um at a 5.4 um pitch), since signals barely use those layers (M6
15.2 mm and M7 0.7 mm of wire). The flow's own drop estimate
(``flow/ir.tcl``, now with the measured memory power and 20 mW of cells)
read 2.87% VDD and 3.80% VSS on this design's grid and 0.78% VDD and 1.35%
VSS on the new one, at the same point. The own estimate reads about 0.7
times the sign-off figure on the old grid, so the new grid is expected near
1.9% VSS; the sign-off figure on it is not known yet.

**slack, hold.** The worst endpoints in every mode are the AXI read-data
registers, fed by the register file's read data:

.. code-block:: text

   hold/func/FF  -0.003677 ns (at least 0), u_regs.rd_data[20]$_SDFFE_PN0P_/QN to
                 u_axil.axil_rdata[20]$_DFF_P_/D; 21 of 18013 endpoints miss, by 0.03859 ns in all

The repair on global-route estimates had left +5.0 ps at FF on those paths,
so the extracted layout was up to 9 ps worse than the estimate there. The
fix: a hold margin of 12 ps at global route, and the control tree left
25 ps ahead of the core tree's mean arrival at the clock-tree stage (the
core tree's long trunks came out 30 ps faster after routing than their
estimate, the mostly buffered control root only 9 ps). With the margin, the
repair at global route inserted 2,219 hold buffers (221 before) and left
setup +5.3 ps and hold +13.3 ps at SS, setup +213.2 ps and hold +11.3 ps at
FF.

**clocks, slew at TT.** ``62.227 ps (at most 60),
u_freelist.push_data[18]$_SDFFE_PP0P_/CLK; 8 of 8617 pins over``. The
leaves were clusters of up to 20 sinks across up to 40 um. The fix: clusters
of 16 sinks across 25 um at most (``flow/cts.tcl``).

**constrained.** ``16 inputs have no set_input_delay: scan_in[0], ...`` and
the same for the 16 scan outputs, in func, capture and mbist. The chains
reach the scan ports in every mode, so the port budget at 40% of the core
period now applies in every mode but shift, which has its own
(``constraints/kurrajong_rss.sdc``).

All four fixes are in the third route, whose detailed routing was running
when this record was committed.

Third route, with the four fixes
--------------------------------

Detailed routing of the flow of commit 36a04d1 ended with
``Completing 100% with 0 violations`` (1 h 31 min on 8 threads), and the
GDS was written (``126 cells, 3 memory black boxes, 0 errors``). The flow's
own final report (``make final``, OpenSTA on the extracted parasitics, one
corner per session) gave: func setup +20.0 ps (SS) and +232.3 ps (FF), hold
+10.9 ps (SS) and +3.1 ps (FF); shift hold -1.3 ps (SS) and +1.0 ps (FF);
capture and mbist hold +2.9 ps or more at FF; control minus core mean clock
arrival +10.8 ps (SS) and -7.4 ps (FF); 60,147 cells, 0.13% SLVT.
``signoff run`` has not yet read this design, so none of its pending rows is
settled by it.
