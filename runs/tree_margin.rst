Integration margins in the flow, and the tree balance: the tenth route
======================================================================

The ninth route (commit 0941ca5) carries the RTL mends of design review
R27 and R28 and signs off, but it was laid out with the flow of release
1.0 and so lost what release 1.1's margin ECO had given a top that times
the block flat: hold margin at FF, and memory clocks with drivers of
their own. Its clock trees also missed the specification's balance
(Clock trees). This record gives the four figures on the ninth route,
the causes, the flow changes, and the tenth route that was laid out with
them (design review R29).

The figures on the ninth route
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.1
     - Ninth route
   * - Hold slack at FF, every mode
     - at least 10 ps
     - +10.24 ps
     - +3.70 ps (``u_regs.rd_data[9]`` to ``u_axil.axil_rdata[9]``, core
       to control)
   * - Transition at SS on the memories' ``clk``, ``rclk`` and ``wclk``
     - at most 100 ps (70 ps by the flow's drivers)
     - at most 70.1 ps
     - 118.4 to 121.7 ps on the free-list memories, 232.2 to 234.5 ps on
       the register files
   * - Worst signal transition at SS
     - within 90% of the Liberty limit (288 ps of 320 ps)
     - 274.1 ps (85.6%)
     - 312.3 ps (97.6%), on ``clock_delay_2125054/Y``
   * - Control tree mean minus core tree mean
     - within 30 ps (specification, Clock trees)
     - release 1.0: +10.7 ps at SS
     - +35.4 ps at SS, +22.3 ps at TT, +12.3 ps at FF

The two checks that judge the first three figures were run on the ninth
route's files before any change, and both fail:

- ``signoff run`` with the hold goal of release 1.1 added to the
  sign-off configuration (``[[goal]] hold_slack_ns`` at least 0.010),
  ``--only timing,goals`` on the ninth route's database:
  ``fail hold_slack_ns: 0.003699 (at least 0.01)``.
- ``scripts/transitions.tcl`` (``make transitions``, memory clock bound
  70 ps) on the ninth route's ``6_final.odb`` and SPEF: ``transitions FAIL
  (24)``. All 14 memory clock pins fail, and ten pins over 288 ps: three
  are the ``BUFx2`` delay buffers that drive the register files' clock
  pins (``clock_delay_2125054``, ``clock_delay_1855027``,
  ``clock_delay_2115053``, 309.4 to 312.3 ps), and seven are clock gate
  pins (302.4 to 307.5 ps) on one net, ``net4963``, where the last
  ``BUFx2`` of a replaced delay chain (``clock_pad_1224964``) drives ten
  clock gates of the free-list memories and the MBIST run gate across
  about 70 um.

Causes
------

- Release 1.1's memory clock drivers and its 14 ps hold repair were an
  ECO on release 1.0's routed database (``eco/``), not flow settings.
  The speed grade took both into its flow (``GRT_MEMORY_SLEW``,
  ``GRT_HOLD_MARGIN``, with ``GRT_SETUP_AFTER_HOLD``), together with a
  sized last buffer for each replaced delay chain
  (``CTS_CHAIN_TAIL_SIZED``, design review R26) and the 24-pin bound of
  the tree stage's port pass (``CTS_HOP_MAX_PINS``), but the Makefile set
  them for the grade alone. The ninth route was laid out without them:
  each memory clock hung on a ``BUFx2``, hold was repaired to 16 ps on the
  global routes, and ``clock_pad_1224964`` was a ``BUFx2`` on ten pins.
- The tree stage balanced the control tree against the core tree with a
  25 ps lead before its last passes. By the stage's end the control tree
  was 7.2 ps late (its mean moved 18.4 ps later across the repair passes
  while the core mean stayed), and routing then took 39.2 ps off the core
  mean and 11.0 ps off the control mean. The worst hold path at FF runs
  from core to control, so the late control tree reached it directly.

Flow changes
------------

- The Makefile sets ``GRT_HOLD_MARGIN`` (26 ps), ``GRT_MEMORY_SLEW``
  (70 ps), ``GRT_SETUP_AFTER_HOLD``, ``CTS_CHAIN_TAIL_SIZED``,
  ``CTS_HOP_MAX_PINS`` (24) and ``ECO_VT_IN_PLACE`` for every build. Only
  ``CTS_PORT_INPUT_EARLY`` stays with the grade. Each setting is in the
  stamp of its stage.
- ``flow/cts.tcl`` takes the balance again after its last pass (hold
  repair and legalisation): a late control tree first loses the delay
  buffers at its root, one at a time, and the core root gets buffers only
  when none is left; an early control tree gets buffers at its root. The
  loop stops within half a buffer of the 25 ps lead or where a move passes
  it, and hold is repaired again for the paths between the trees.
- ``signoff/kurrajong_rss.toml`` has release 1.1's hold goal.
- ``make transitions`` is among the own checks of every build (``make
  signoff``).
- The ECO stage takes the worst hold at FF between ``core_clk`` and
  ``ctrl_clk`` to ``ECO_CROSSING_HOLD`` (12 ps in the Makefile) by putting
  the delay buffers at the control root into SLVT in place, one at a time
  from the port, and takes a swap back where the hold from control to core
  would fall below the same bound or the control tree would come more than
  20 ps ahead of the core tree at SS (section Hold on the crossings). The
  swaps go through the stage's existing list of threshold-voltage swaps
  (``flow/eco_vt.tcl``), so no wire changes.

Tenth route
-----------

The tenth route was laid out in a build folder holding the ninth route's
synthesis, floorplan, placement and scan databases, whose stage stamps
were unchanged (the RTL and those stages' scripts are the same), so the
flow ran from the tree stage (``make final gds``, 8 threads, detailed
routing at 14). The flow files are those of commit 7e7d82c, and the ECO
stage's crossing hold step was added after detailed routing (below); the
tree, global-route and detailed-routing stages are the same at both
commits.

Tree stage (12 min 40 s). The port pass moved 32 registers up and put 50
delay buffers in; the 24-pin bound sent clock gates up instead of
registers, so its rounds ran from -97.7 ps back to -24.6 to +17.8 ps
about the mean. The first balance left the control tree 22.3 ps ahead.
After hold repair and legalisation it was 8.1 ps behind, and the new
step removed two of the 15 delay buffers at the control root:

.. code-block:: text

   core minus control mean arrival after the last pass -8.1 ps
   trim 1: control root delay removed, core minus control mean arrival 9.3 ps
   trim 2: control root delay removed, core minus control mean arrival 29.5 ps
   trim moves 2, core minus control mean arrival 29.5 ps, lead 25.0 ps
   ss  setup WNS    11.28 ps  TNS       0.00 ps  hold WNS     6.84 ps
   ff  setup WNS   215.71 ps  TNS       0.00 ps  hold WNS     5.00 ps
   core_clk registers on port paths after repair: from -29.5 to 20.0 ps about the mean of 465.2 ps at SS

Global route (clock split and global route, 55 min). Eight register
clock nets were split. No overflow (21.90% of the resources). The
memory clock drivers:

.. code-block:: text

   memory clock net5098  2 pins, memory_clock_driver_08485 BUFx8_ASAP7_75t_L: slew 238.1 to  66.8 ps at SS, pins only
   memory clock net5096  1 pins, memory_clock_driver_28487 BUFx4f_ASAP7_75t_L: slew 121.2 to  62.5 ps at SS, pins only
   11 memory clock drivers

(the three register files took a ``BUFx8``, 66.8 to 67.5 ps, and the
eight free-list memories a ``BUFx4f``, 61.4 to 62.6 ps). The 26 ps hold
repair took 5.3% of area and about 45 minutes of the stage, since each
buffer updates the global routes of its nets. The stage ended at +1.80 ps
of setup at SS and +22.88 ps of hold at FF on its estimates, with 65,892
cells, 118 of them SLVT (0.18%).

Detailed routing took 1 h 0 min 24 s at 14 threads (peak 27.3 GB) and
ended with 0 violations after eight passes (17,623, 2,161, 1,309, 33, 3,
2, 2, 0), 382,175 um of wire.

Hold on the crossings
---------------------

On the extracted layout the ECO stage found nothing to repair, and the
final reports read +9.36 ps of hold at FF in func, capture and mbist, on
``u_regs.rd_data[10]`` to ``u_axil.axil_rdata[10]``: the register read
data from core to control, with one hold buffer, where the global routes
had read +22.9 ps. Its launch clock comes through the register block's
read gate, 26.5 ps before the core mean at FF, and the 28 ps between the
clocks' uncertainty leaves it the block's tightest hold path. The control
tree was then 9.3 ps ahead of the core tree at FF.

A trial in a scratch session on the final database and SPEF put the
delay buffers at the control root into SLVT one at a time. Each took
about 1.3 ps off the control tree at FF and 3.7 ps at SS; with two, hold
from core to control read +12.05 ps and from control to core +33.92 ps
(+36.24 ps before), setup from core to control at SS stayed above 190 ps,
and the core-to-core paths did not move. A buffer inserted into the
routed database needs a whole detailed route on this block (design
review R22), and a swap of flavour needs none, so the swap went into the
ECO stage as a step of its own (commit of this record):

.. code-block:: text

   eco: crossing hold at FF 9.36 ps core to control, 36.24 ps control to core, control lead 5.8 ps at SS, bound 12.0 ps, 13 delay buffers at the control root
   eco: clock_delay_2265068 to BUFx2_ASAP7_75t_SL, crossing hold at FF 10.76 ps core to control, 35.03 ps control to core, control lead 9.9 ps at SS
   eco: clock_delay_2275069 to BUFx2_ASAP7_75t_SL, crossing hold at FF 12.05 ps core to control, 33.92 ps control to core, control lead 13.5 ps at SS
   eco: no net to route again, 2 cells to swap in place (eco_vt_swaps.txt)

The final reports then read:

.. code-block:: text

   mode func
   ss  setup WNS     5.31 ps  TNS       0.00 ps  hold WNS    37.52 ps
   ff  setup WNS   220.35 ps  TNS       0.00 ps  hold WNS    12.05 ps
   mode shift
   ss  hold WNS without scan_en    24.44 ps  from scan_en    -5.81 ps
   ff  hold WNS without scan_en    10.79 ps  from scan_en    -7.45 ps
   mode capture
   ss  setup WNS     4.11 ps  TNS       0.00 ps  hold WNS    36.19 ps
   ff  setup WNS   219.12 ps  TNS       0.00 ps  hold WNS    12.05 ps

Clock insertion of the tenth route
----------------------------------

``scripts/clock_insertion.tcl`` in the func mode, one corner a session, on
the final database and its SPEF (earliest, mean and latest, ps):

.. list-table::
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

The control tree's mean lies 10.8 ps ahead of the core tree's at SS,
10.1 ps at TT and 11.8 ps at FF. Of the tree stage's 29.5 ps lead at its
estimate, routing took back 26.5 ps (the final reports before the swaps
gave 3.0 ps at SS; the ninth route lost 28.2 ps), and the two SLVT
buffers gave 7.8 ps more. The
memories are clocked 56.2 ps ahead of the core mean at SS (the ninth
route: 23.4 ps), since their own drivers replace the ``BUFx2`` at their
pins.

Sign-off of the tenth route
---------------------------

``signoff run signoff/kurrajong_rss.toml -j 8 --record`` on the tenth
route's files at commit ce19019 (20 min 15 s, figures in
``runs/signoff.csv``):

.. code-block:: text

   PASS  slack        84 of 84 items passed, 394 s
   PASS  drc          3 of 3 items passed, 917 s
   PASS  ir           2 of 2 items passed, 929 s
   PASS  clocks       44 of 44 items passed, 1212 s
   PASS  goals        5 of 5 items passed, 0 s
           pass hold_slack_ns: 0.012049 (at least 0.01)
   SIGNOFF PASS kurrajong_rss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Ninth and tenth route
   :header-rows: 1

   * - Figure
     - Ninth route
     - Tenth route
   * - Setup at SS
     - +12.34 ps
     - +3.66 ps (capture), +5.18 ps (func, mbist)
   * - Hold at FF, every mode
     - +3.70 ps
     - +12.05 ps
   * - Hold at TT, SS
     - +11.5 ps, +16.7 ps
     - +26.1 ps, +32.5 ps
   * - Port skew, ``core_clk``, SS
     - 35.3 ps
     - 43.8 ps (capture), 41.0 ps (func)
   * - Clock slew at TT
     - 39.5 ps
     - 40.5 ps
   * - Worst pin slew at SS
     - 312.3 ps (97.6%)
     - 271.4 ps (84.8%)
   * - Memory clock pins at SS (``make transitions``)
     - up to 234.5 ps
     - at most 67.5 ps
   * - Control minus core mean arrival, SS, TT, FF
     - +35.4, +22.3, +12.3 ps
     - -10.8, -10.1, -11.8 ps
   * - IR at full load
     - VDD 1.70%, VSS 1.82% at 80.32 mW
     - VDD 1.70%, VSS 1.82% at 80.50 mW
   * - Placed cells, SLVT
     - 62,064, 80 (0.13%)
     - 66,216, 120 (0.18%)
   * - Wire (sign-off)
     - 375,701 um
     - 382,176 um
   * - Mutants, coverage, gate simulation
     - 30/30, 20/20; 98.95%, 95.90%; 24/24
     - the same

Setup fell by 8.7 ps: the 26 ps hold repair on the global routes added
about 4,150 cells and left +1.80 ps at SS there (the ninth route: +4.7 ps
at a 16 ps margin), and the worst path is the completion ready input
``cpl_ready`` to ``u_cpl_stage.tail[1]``, whose budget follows the
capture register's clock. Port skew rose by 8.5 ps on an early
return-slot register (``u_freelist.return_slot[0][0]``, 41 ps before the
core mean at SS): the 24-pin bound moves the return slot's clock gates up
instead of its registers. Both pass their limits.

Own checks on the tenth route's netlist, at the same commit:
``make transitions`` (memory clock pins at most 67.5 ps, worst pin 84.8%),
``check-registers`` (9,294 flops), ``check-scan`` (16 chains, 567 to 568
flops), ``scan-sim`` (16), ``mbist-sim`` (12), ``xcheck-sim`` (11),
``slvt-share`` (0.18%), ``idle-power`` (11.4%, 1.284 of 11.282 mW),
``mbist-power`` (72.32 mW against 80.50 mW of full load), ``random-seeds``
(200 of 200) and ``concurrency-sim`` (widths 96, 144 and 288): all pass.
``make transitions-fails`` saw ``transitions`` reject 50 ps and 80% on the
same database.

``check-scan`` first failed on this netlist: its synchronizer rule
followed the first stage's data through buffers and inverters only, and a
hold buffer (``hold14201``, ``HB4xp67``) now stands between
``u_mbist.u_request_sync.stage[0]`` and the next stage. The rule follows
hold buffers too since commit ce19019, and ``make check-scan-fails`` sees
it reject a netlist in which the second stage takes the first stage's
input instead (``tests/cases/sync_data_cut``). The chains themselves did
not change: ``4_scan_chains.txt`` is the ninth route's.

drc seeds 1 and 2 (``signoff run signoff/kurrajong_rss.toml --only drc
--seed N -j 3``) passed on the tenth route; with the whole run they read
110 of the die's 285 windows (``runs/drc_windows_tenth.txt``).

Hand-off
--------

``make handoff`` on the tenth route's files: 22 of 22 views read back
(``runs/handoff/summary.txt``). The IR report at 1.25 times full load
(100.63 mW: 86.52 mW of memories, 14.10 mW over 65,892 cells) reads
13.90 mV (1.99%) on VDD and 14.30 mV (2.04%) on VSS, both within 3%.
``make handoff-fails`` and ``make handoff-ir-fails`` rejected their
damaged views and reports.
