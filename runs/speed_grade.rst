The 1.1 GHz speed grade (kurrajong_rss_1100mhz, release 1.2)
=============================================================

The speed grade closes the frozen RTL with the core clock at 909 ps and
the control clock at 1818 ps in the functional modes, every other limit
as the specification gives it: the port budgets in picoseconds (ingress
400 ps, returns 450 ps, completions 500 ps, AXI4-Lite 1.0 ns, scan pins
40% of the core period), the same uncertainties, the outline, pins and
macro placement of release 1.0, and memory power for the drop analysis
scaled with the clock. Its limits are ``signoff/kurrajong_rss_1100mhz.limits.toml``
and its configuration ``signoff/kurrajong_rss_1100mhz.toml``, with the
modes of ``signoff/kurrajong_rss_1100mhz_modes.toml`` and the design
description ``designs/kurrajong_rss_1100mhz.json`` (the bench's clock at
0.909 ns). Releases 1.0 and 1.1 keep their files: the modes that they
read moved from ``signoff/kurrajong_rss_common.toml`` into
``signoff/kurrajong_rss_modes.toml`` unchanged.

The grade's constraints are ``constraints/kurrajong_rss_1100mhz/``: the
release constraints with the two periods changed, in a folder of their
own, since ``constraints/kurrajong_rss.sdc`` is an input of every 1.0
stage and a change to it would rebuild release 1.0.

Release 1.1 against the grade
-----------------------------

Release 1.1's routed database (``7_margin.odb``, SHA-256 ``f60e930e...``,
with ``7_margin.spef``) was timed against the grade's constraints in two
ways, at commit 41b5e39 with the files of this section:

- the sign-off command's timing group, ``signoff run`` on a configuration
  that names the 1.1 database with the grade's limits and modes
  (``--only timing``, 17 min 55 s at ``-j 6``);
- ``scripts/grade_paths.tcl``, one session a corner and mode as sign-off
  times (with two corners loaded, the port budgets' reference register
  and a divided clock's latency mix the corners), which sorts the failing
  endpoints by unit and by class and prints the worst paths with their
  logic depth and cell flavours.

The sign-off command's lines:

.. code-block:: text

   FAIL  slack        81 of 84 items passed, 257 s
           fail setup/func/SS: -0.073733 ns (at least 0), cpl_ready to _55421_/ENA; 292 of 17995 endpoints miss, by 8.479 ns in all
           fail setup/capture/SS: -0.074391 ns (at least 0), cpl_ready to _55421_/ENA; 293 of 19444 endpoints miss, by 8.506 ns in all
           fail setup/mbist/SS: -0.073733 ns (at least 0), cpl_ready to _55421_/ENA; 292 of 17995 endpoints miss, by 8.479 ns in all
   PASS  clocks       44 of 44 items passed, 1072 s
   figures: ... setup_slack_func_TT_ns=0.062269 ... hold_slack_func_FF_ns=0.010237 ... hold_slack_shift_FF_ns=0.010237
            ... hold_slack_capture_FF_ns=0.010237 ... port_skew_ns=0.045362 ...

Setup fails only at SS, in func, capture and mbist; shift (10 ns) and
every hold check pass, with hold at FF +10.24 ps as in release 1.1. TT
has +62 ps of setup. The script's figures equal the command's (func at
SS: WNS -73.73 ps, TNS -8479.25 ps, 292 failing endpoints). By unit and
by class, func at SS:

.. code-block:: text

   unit u_credit 202, u_cpl_stage 36, u_cache 25, u_freelist 20, top level 7, u_ingress 1, u_regs 1
   class register to register 246, port paths 41, clock-gate enables 5, memory pins 0

The ten worst paths (func at SS; depth counts the cells driven along the
data path):

.. code-block:: text

    1 -73.73 ps depth  5 (4 LVT, 1 SLVT)  port        cpl_ready to _55421_/ENA (clock gate of u_cpl_stage)
    2 -73.29 ps depth 24 (21 LVT, 3 SLVT) register    u_credit.st_in_use[127] to u_cache.read_pop
    3 -71.68 ps depth 23 (20 LVT, 3 SLVT) register    u_credit.st_in_use[126] to u_credit.dec_deliver
    4 -71.60 ps depth 23 (20 LVT, 3 SLVT) register    u_credit.st_in_use[126] to u_credit.dec_reason[1]
    5 -62.58 ps depth 11 (8 LVT, 3 SLVT)  port        cpl_ready to u_cpl_stage.stored[7]
    6 -62.22 ps depth 23 (20 LVT, 3 SLVT) register    u_credit.st_in_use[126] to u_credit.dec_reason[0]
    7 -62.22 ps depth 10 (6 LVT, 4 SLVT)  port        cpl_ready to u_cpl_stage.write_pointer[6]
    8 -62.06 ps depth 11 (7 LVT, 4 SLVT)  port        cpl_ready to u_cpl_stage.stored[6]
    9 -60.67 ps depth 10 (4 LVT, 6 SLVT)  port        cpl_ready to u_cpl_stage.cpl_data[137]
   10 -60.65 ps depth 24 (22 LVT, 2 SLVT) register    u_credit.st_in_use[127] to u_credit.ev_drop_nobuf

Two kinds of path fail. The credit decision (one cycle, as the
specification requires) runs 21 to 24 cells deep through the in-use
count compare, 884 ps of logic at SS. The completion ready input has
500 ps of its 909 ps outside the block; the registers that it loads are
clocked about 70 ps before the register that the port budgets refer to,
and the worst path also passes a hold buffer (``HB4xp67``, 108 ps) and
ends on a clock gate, whose clock comes earlier still.

How far SLVT reaches
~~~~~~~~~~~~~~~~~~~~

The script listed the LVT combinational cells on the failing paths at
SS (up to ten paths an endpoint): 676 cells, 1.1% of the 61,768 standard
cells, far inside the 32% budget. As a trial all 676 were swapped to the
SLVT flavour of the same cell on a copy of the database and timed again
in fresh sessions with the same SPEF:

.. code-block:: text

   grade func ss setup: WNS -57.43 ps TNS -1296.45 ps
   grade func ss setup: 44 failing endpoints
   grade func ss setup unit u_cpl_stage 34, u_credit 5, u_cache 2, top 1, u_ingress 1, u_freelist 1
   grade func ss setup class port 36, register 6, clock_gate 2
   grade func ss worst  7 slack -36.96 ps depth 10 SLVT 10 class port from cpl_ready to u_cpl_stage.cpl_data[137]
   grade func ff hold: WNS 10.24 ps

The register paths come within reach of a second round (the credit
paths keep 18 LVT cells), but the completion ready paths do not: after
the swap every cell on them is SLVT and they still miss by 31 to 37 ps.
No flavour swap in place can close them; they need other cells, other
places or another clock arrival for the registers that they load.

Choice
------

A new implementation from synthesis with the grade's constraints, on the
floorplan of release 1.0. The swaps alone leave 36 port endpoints at -31
to -37 ps with nothing left to swap, and the other repairs that could
close them (sizing, buffering, placement) change the layout, so that an
ECO on release 1.1 would route the whole placement again (as release 1.1
did, about 1 h 45 min) with none of the flow's setup repair in the loop.

Synthesis at 909 ps gives the same netlist as at 1000 ps
(``1_synth.v`` byte for byte; ABC's delay target does not bind at
either period), so the grade's gain must come from placement, the tree and
the repairs, which now time against 909 ps.

Flow of the grade
-----------------

``make GRADE=1100mhz`` runs the stages of release 1.0 in
``build/kurrajong_rss_1100mhz``. Each openroad stage runs through
``flow/grade.tcl``, which points every ``read_sdc`` of a file in
``constraints/`` at the grade's file of that name, so that the stage
scripts, which releases 1.0 and 1.1 also read, stay as they are. The
settings of the grade:

- synthesis for 909 ps (``CLOCK_PERIOD`` from the grade's design
  description);
- each memory clock net gets a driver of its own, sized for 70 ps at SS
  without wire, in the global-route stage before the repairs
  (``flow/memory_clock.tcl``, ``GRT_MEMORY_SLEW=70``), release 1.1's
  change ahead of routing;
- hold repaired on the global routes to 26 ps (``GRT_HOLD_MARGIN``)
  instead of 16: the sixth and eighth routes of 1.0 lost 12 to 15 ps
  between these estimates and sign-off, and the grade aims at 10 ps at FF.

Without ``GRADE`` the stamps and commands of releases 1.0 and 1.1 are
those of before: ``make`` on the stamps of the 1.0 and 1.1 build folders
rewrote none of them. ``flow/global_route.tcl`` gained the two settings,
with the 1.0 values as defaults; the 1.0 stage was run again from
``5_cts.odb`` to show that it writes the same files (see below).
- registers that only capture from input ports are delayed to the core
  mean at least in the tree stage's port pass (``CTS_PORT_INPUT_EARLY=0``,
  against the 25 ps bound of release 1.0), with one delay buffer a leaf,
  sized for its pins, so that the completion ready paths get back the
  time that an early capture clock takes from their 409 ps.

Releases 1.0 and 1.1 unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two stage scripts of release 1.0 changed, each with the 1.0 behaviour as
its default. Each 1.0 stage was run again by hand from its 1.0 input in a
copy of the working tree, with the Makefile's relative paths, at 8
threads, while the grade's stages ran beside it:

.. code-block:: text

   flow/cts.tcl (port pass and the input skew hook, off by default): 5_cts.odb from 4_scan.odb
   2d9cf1705c90477a3cca7511b1a21d5ce0cb08cf291a63c4eab5ab28852b9f01  build/kurrajong_rss/5_cts.odb (run again)
   2d9cf1705c90477a3cca7511b1a21d5ce0cb08cf291a63c4eab5ab28852b9f01  release 1.0's 5_cts.odb

   flow/global_route.tcl (memory clocks, hold margin): 5_1_clock_split.odb and 6_1_global_route.odb from 5_cts.odb
   50c394e8380120f3d48a589519303150722260749db4bf19e35cedcfb4a71ebf  5_1_clock_split.odb, run again and release 1.0's
   c30837139a9d3bf9c611879142619b4fca285353460b37b5ff7ed95e81e9ae3f  6_1_global_route.odb (run again)
   dd07acc6137303291af5ed069dfbac62f213713e5f6f1b89f32c6f7b8249f0ea  release 1.0's 6_1_global_route.odb

The global-route database is not byte-equal, but the difference is not
the script's: a first run of the same script (absolute paths) wrote a
third pattern (``c985c5f1...``), and all three files are the same size
and differ in 236 bytes of object lists inside one 180 kB span. The DEF
and the routing guides written from release 1.0's file and from the run
again (``write_def``, ``write_guides``) are equal byte for byte, and the
stage's log equals release 1.0's in every line but run times. The
release 1.0 clean-clone run wrote the eighth route's databases byte for
byte, so the order seems to follow the load on the machine (both runs
again had the grade's stages beside them); this was not traced further.
A 1.0 build folder whose global-route stamp predates this change runs the
stage again on its next ``make``, and then detailed routing too.

Attempt 1: the 1.0 flow with the grade's settings
-------------------------------------------------

``make GRADE=1100mhz global_route`` at 8 threads, commit 55b9ffc with the
port pass of that commit (build folder ``build/kurrajong_rss_1100mhz``;
logs kept apart from the build folder, figures quoted here).

Synthesis: ``1_synth.v`` equals release 1.0's byte for byte (54,030
cells). Placement repair took the ideal-clock slack from -75.9 ps to
+0.3 ps (1.0: -6.0 to +2.8 ps). The tree stage's port pass delayed the
input capture registers of 40 leaf nets in round 0; a first form of the
pass, with a ``BUFx2`` a leaf, put eleven-pin leaves 42 ps late, moved
them up again and went back and forth for eight rounds (1,608 moves, 168
buffers); it was stopped and the pass now sizes the buffer for the pins
and delays a register once. After the tree and its repair, in the flow's
SS and FF session:

.. code-block:: text

   ss  setup WNS   -22.64 ps  TNS    -513.73 ps  hold WNS     6.82 ps
   ff  setup WNS   143.72 ps  TNS       0.00 ps  hold WNS     4.35 ps
   core_clk registers on port paths after repair: from -13.8 to 20.6 ps about the mean of 484.0 ps at SS
   SLVT cells 463 of 59003 (0.78%)

Every failing path started at ``cpl_ready``. Timed one corner a session
by ``scripts/grade_paths.tcl`` on placement estimates, as sign-off picks
the reference register: WNS -21.14 ps, 29 endpoints, all in
``u_cpl_stage`` (the clock gate of ``sequence_number[31:8]`` and the
``cpl_data`` registers), every cell on them SLVT, ten deep.

Global route, repair and hold to 26 ps (the stage's lines):

.. code-block:: text

   11 memory clock drivers                       (BUFx4f on the free-list RAMs, BUFx8 on the register files, 61 to 68 ps at SS)
   ss  setup WNS   -42.05 ps  TNS   -2265.46 ps  hold WNS     4.76 ps   (before repair)
   [INFO RSZ-0046] Found 8012 endpoints with hold violations.
   ss  setup WNS   -33.32 ps  TNS   -2502.73 ps  hold WNS    26.18 ps
   ff  setup WNS   135.95 ps  TNS       0.00 ps  hold WNS    14.14 ps
   SLVT cells 670 of 66150 (1.01%)

No overflow. One corner a session on the global routes
(``scripts/grade_paths.tcl`` with ``SPEF=global_route``): SS func
-30.35 ps, 177 failing endpoints (138 in ``u_credit``, 35 in
``u_cpl_stage``), FF hold +14.16 ps. The credit endpoints are new: the
hold repair put a 79 ps ``HB4xp67`` at the output of launch registers
such as ``u_credit.ev_drop_group[3]``, whose other fanout runs the
18-cell credit path, which then missed by 17.7 ps. Detailed routing was
started and stopped after 13 minutes (60% of the first pass, 9,820
violations, 26 GB), since the global-route timing was not near enough
to close; none of its figures are used.

Findings carried into the next attempt:

- hold buffers must stay off paths near setup (``-setup_margin``);
- the completion ready cone is a ripple structure that ABC builds with
  ``cpl_ready`` at its head: the increment of
  ``sequence_number[7:0]`` under ``take = cpl_valid & cpl_ready`` and
  its wrap, which enables ``sequence_number[31:8]`` and its clock gate.
  ABC times every input of a module from zero, so it has no reason to
  put the late input last. Mapping the completion stage alone for
  300 ps (a trial: an ``abc -D 300`` on that module ahead of the rest,
  not kept) gave the same netlist: ABC's own worst
  path in that module is 455.8 ps elsewhere, and it maps for delay at
  either target. Synthesis cannot see the port budget.

Attempt 3: useful skew for the completion ready paths
------------------------------------------------------

The failing completion paths capture in registers at the core mean: the
input delay counts from the reference register's late clock arrival and
the capture from the register's early one, with no common-path credit
between them, so about 45 ps of the 409 ps go to on-chip variation on a
clock of 480 ps insertion before any logic. ``flow/input_skew.tcl``
(``CTS_INPUT_SKEW``, off unless set) delays the clock of each capturing
register or clock gate on a failing input path after the tree's setup
repair, where the delay keeps it within the bound after the core mean
and every path that it launches keeps its slack. It ran with a bound of
25 ps in the tree stage of a copy of attempt 1 (8 threads), and on
attempt 1's tree database in a session of its own, which printed why
each endpoint was left alone:

.. code-block:: text

   input skew: _55420_ at -31.9 ps left alone: u_cpl_stage.cpl_data\[0\]$_DFF_P_ at 8.3 ps after the mean
   input skew: u_cpl_stage.cpl_data\[136\]$_SDFFE_PN0P_ at -31.8 ps left alone: u_cpl_stage.cpl_data\[136\]$_SDFFE_PN0P_ at -9.8 ps after the mean
   input skew: u_cpl_stage.stored\[5\]$_SDFFE_PN0P_ at -26.0 ps left alone: u_cpl_stage.stored\[5\]$_SDFFE_PN0P_ at 11.2 ps after the mean
   ...
   input skew: 0 clock pins delayed on 0 nets, 29 failing endpoints left alone

The capture registers already lie at -10 to +11 ps about the mean, and
the 24 to 32 ps that they miss by would put them 30 to 45 ps after it,
where sign-off's port skew (5% of the period, 45 ps) has nothing left
for routing. The clock gate of ``sequence_number[31:8]`` carries the
``cpl_data`` registers behind it, which would move with it. Skew cannot
close these paths inside the port skew limit; the grade leaves
``CTS_INPUT_SKEW`` unset.

Attempt 2: hold repair kept off paths near setup
------------------------------------------------

The global-route stage again on attempt 1's tree, with the hold repair
given ``-setup_margin 15`` (as release 1.1's repair had). The stage's
lines:

.. code-block:: text

   ss  setup WNS   -33.80 ps  TNS   -2444.21 ps  hold WNS    26.14 ps
   ff  setup WNS   135.16 ps  TNS       0.00 ps  hold WNS    14.14 ps
   SLVT cells 670 of 66150 (1.01%)

One corner a session on the global routes: SS func -30.76 ps, 176
failing endpoints (138 in ``u_credit``, 35 in ``u_cpl_stage``), FF hold
+14.10 ps. The same cells, the same count of failing credit endpoints:
the margin changed nothing. A likely reading, not traced, is that the
credit paths were more than 15 ps from setup when the hold repair ran and
lost the margin to the hold buffer itself (79 ps on an ``HB4xp67``). The
setting was taken out again.
The 26 ps hold margin is what breaks the credit paths: attempt 1's tree
had 4,066 hold cells, and its global-route stage added about 7,000 more
(11,148 in ``6_1_global_route.odb``), where release 1.0's 16 ps added
3,089.

State after three attempts
--------------------------

The grade is not routed. At global route, one corner a session, SS func
misses by 30.8 ps on 176 endpoints: the credit paths lose up to 31 ps to
hold buffers of the 26 ps margin, and the completion ready paths miss by
up to 31 ps with every cell SLVT, ten cells deep. The completion paths
are the ones that the specification's port budget fixes: neither SLVT in
place (-37 ps on release 1.1's layout), nor placement, repair and SLVT
in a new implementation (-26 to -31 ps), nor clock skew inside the port
skew limit (nothing to delay) closes them; synthesis builds the cone
with ``cpl_ready`` first and cannot be told its arrival. Next:

- the completion stage's logic behind ``cpl_ready`` as a late select
  (each next state computed for both values of ``cpl_ready`` from
  registered state and chosen by it), as a patch on a copy of the RTL for
  the grade's build, with this record as its reason, the locked bench
  passing on it, and 1.0 and 1.1 unchanged;
- hold margin by a smaller margin at global route with the remainder
  repaired after routing, as release 1.1 did, instead of 26 ps before
  routing.

Thread count of detailed routing
--------------------------------

The grade's first detailed route printed ``Using 8 thread(s)`` although
the Makefile passes ``-threads 14`` (``ROUTE_THREADS``): ``flow/kit.tcl``
calls ``set_thread_count $::env(THREADS)``, which overrides the command
line. Release 1.0's and 1.1's routers printed the same, so both were
routed at 8 threads, not 14 as earlier records said; those records now
say 8. The releases keep it, since the router's result follows the
count. The grade's detailed routing gets ``THREADS=$(ROUTE_THREADS)``
(the stage's log then prints ``Using 14 thread(s)``).

Own checks after the changes
----------------------------

``scripts/idle_power`` takes the clock period and the constraints of a
level (``--period-ns``, ``--sdc``; the Makefile passes the grade's with
``GRADE``). Each end of the measured window now lies a quarter period
after the nearest clock edge at or after the bench's figure, which at
1 ns is the figure plus 0.25 ns as before. Run on release 1.1's netlist
and SPEF with the 1.0 settings, it gave release 1.1's figures (workload
11.322 mW, idle 1.287 mW, 11.4%, windows 7753.25 to 13742.25 ns and
3535.25 to 9931.25 ns); the first run stopped with a Python error in its
closing line, which printed the constraints' path, and the line was
mended before the run again.

A ``make idle-power`` on release 1.1's netlist in the development
checkout rebuilt release 1.0's tree and global route first (their stamps
follow the changed stage scripts) and was stopped in detailed routing;
the tree stage wrote the same ``5_cts.odb`` there too, and the global
route a third byte pattern with the same DEF and guides.


Attempt 4: completion ready as a late select
--------------------------------------------

The three attempts above leave the completion ready paths at -26 to
-37 ps with every cell SLVT, so the grade's build takes an RTL change,
with this record as its reason. ``designs/kurrajong_rss_1100mhz/rss_cpl_stage.patch``
is applied by the Makefile to a copy of ``rtl/rss_cpl_stage.sv`` in the
grade's build folder (``build/kurrajong_rss_1100mhz/rtl/``), which the
grade's design description names in its place; ``rtl/`` and releases 1.0
and 1.1 are untouched. In the patched stage every register that
``cpl_ready`` steers (write pointer, stored count, tail, read issue,
skid count, ``cpl_valid``, release, and the load enables of the skid,
output and sequence registers) has its next state computed twice from
registered state, for a held and for a taken output, and
``rss_cpl_ready_select``, a module of its own, chooses between them. The
flow keeps the hierarchy through ABC, so the select maps apart (27
``AND2x2``, 27 ``AO21x1``, 5 ``BUFx2``, one inverter) and ``cpl_ready``
passes two gates to each register or clock-gate enable. The credit
decision is not touched.

``make grade-rtl-equiv GRADE=1100mhz`` proves the patched stage
sequentially equivalent to ``rtl/rss_cpl_stage.sv`` (``scripts/grade_rtl_equiv.tcl``,
Yosys ``equiv_simple`` and ``equiv_induct`` over five cycles, registers
paired by name, with stand-ins for the clock gate and the register file
that ``tests/grade/equiv_models.v`` describes); the register file's
contents are not modelled, so the memory behaviour rests on the locked
bench. The first form of the patch had a select one bit narrow, which
dropped the write pointer's top bit, and the proof failed on it with two
unproven pairs (``write_pointer[6]`` and the macro's write address);
``make grade-rtl-equiv-fails`` keeps that copy and one with the two cases
swapped as its bad inputs. The locked bench on the patched RTL gives the
same result as on release 1.0's (see the next section).

Synthesis at 909 ps: 54,173 cells by the sign-off count (release 1.0: 54,030). On the
placement's ideal clocks repair went from -80.6 ps to +0.1 ps.

The first tree stage on it ended at -67.9 ps at SS with 884 hold buffers
from its repair. Timed one corner a session on placement estimates, all
84 failing endpoints were the return-slot registers of ``u_freelist``,
from ``ret_data``, seven cells deep, six of them hold buffers:

.. code-block:: text

   port round 0: from -20.9 to 72.4 ps about the mean of 473.3 ps, 128 moved up, 0 nets delayed, 0 late that can't move
   port round 2: from -20.4 to 210.2 ps about the mean of 475.7 ps, 0 moved up, 0 nets delayed, 128 late that can't move
   10   34.59  227.61   89.67 1268.29 ^ clock_pad_1456497/Y (BUFx2_ASAP7_75t_L)
   64   37.71  461.81  258.62 1526.91 ^ _63636_/GCLK (ICGx1_ASAP7_75t_L)

The tree stage's replacement of delay chains ends each chain in a
``BUFx2`` unless it drives a tree buffer; here one drove ten gates and
registers with a 227 ps edge, so the return-slot branch came 72 ps late.
The port pass then moved its 128 registers up one buffer at a time,
until 64 of them hung on the clock gate's own output. Two settings of the
grade's tree stage, off for releases 1.0 and 1.1, now stop both steps:
``CTS_CHAIN_TAIL_SIZED`` sizes a chain's last buffer for its loads
(``BUFx4f`` up to six, ``BUFx6f`` up to twelve, ``BUFx8`` above), and
``CTS_HOP_MAX_PINS=24`` moves no clock pin up onto a net that already
has 24 pins. A first form checked the bound when it chose the moves of a
round, before any was made, and gave the same 211 ps; it was stopped at
the port pass. The bound is now checked at each move, and a register that
would pass it moves its clock gate up one buffer instead (once a round).
The tree stage then printed:

.. code-block:: text

   port round 0: from -19.9 to 73.3 ps about the mean of 472.4 ps, 128 moved up, 0 nets delayed, 0 late that can't move
   port round 3: from -22.5 to 24.1 ps about the mean of 474.2 ps, 0 moved up, 0 nets delayed, 0 late that can't move
   port round 5: from -19.1 to 24.0 ps about the mean of 474.3 ps, 0 moved up, 0 nets delayed, 0 late that can't move
   [INFO RSZ-0032] Inserted 1807 hold buffers.
   ss  setup WNS    10.27 ps  TNS       0.00 ps  hold WNS     5.14 ps
   ff  setup WNS   151.92 ps  TNS       0.00 ps  hold WNS     0.05 ps
   SLVT cells 400 of 58735 (0.68%)

Setup at SS after the tree is +10.3 ps (attempt 1: -22.6 ps), with no
completion ready path among the worst (15 min 25 s at 8 threads).

``flow/cts.tcl`` changed again for these two settings, so release 1.0's
tree stage was run once more from its ``4_scan.odb`` with the final
script, as before: ``5_cts.odb`` came out as
``2d9cf1705c90477a3cca7511b1a21d5ce0cb08cf291a63c4eab5ab28852b9f01``,
release 1.0's file. The global-route stage with the setup repair after
hold (off without ``GRADE``) was run again from release 1.0's tree too:
``5_1_clock_split.odb`` equals release 1.0's (``50c394e8...``),
``6_1_global_route.odb`` is a fourth byte pattern (``7b920a87...``), and
its DEF and routing guides equal release 1.0's byte for byte.


Global route, setup repaired again after hold (``GRT_SETUP_AFTER_HOLD``,
26 ps hold margin), 8 threads, 24 min 43 s; no overflow (total 0 on
every layer, 21.9% of the resources used). The stage's lines:

.. code-block:: text

   ss  setup WNS   -23.85 ps  TNS    -664.17 ps  hold WNS    -7.89 ps   (before repair)
   [INFO RSZ-0094] Found 174 endpoints with setup violations.
   [INFO RSZ-0046] Found 8173 endpoints with hold violations.
   ss  setup WNS     3.93 ps  TNS       0.00 ps  hold WNS    27.31 ps   (after hold repair)
   ff  setup WNS   133.09 ps  TNS       0.00 ps  hold WNS    26.00 ps
   [INFO RSZ-0094] Found 3 endpoints with setup violations.             (setup again, margin 5 ps)
   ss  setup WNS   -11.22 ps  TNS     -34.65 ps  hold WNS    29.54 ps   (after legalisation and incremental routing)
   ff  setup WNS   132.99 ps  TNS       0.00 ps  hold WNS    25.40 ps
   SLVT cells 500 of 66405 (0.75%)

A second global route from the same tree, at a 20 ps hold margin (7
threads, beside it, in a scratch folder with the same scripts), ended at
-6.57 ps (TNS -18.12 ps) at SS and +18.24 ps hold at FF, with 65,023
cells. The credit paths that the 26 ps margin broke in attempt 1 are no
longer among the failing ones at either margin, so the flow keeps 26 ps,
which leaves more room for the 10 ps hold goal at FF. At -11.2 ps
(1.2% of 909 ps) with no overflow, the database went to detailed
routing, at 14 threads.


Detailed routing at 14 threads took 52 min 38 s: 0 violations after the
seventh pass (17,051 / 2,261 / 1,398 / ... / 3 / 3 / 0), 0 antenna
violations. The ECO stage on the extracted routes, in the flow's SS and
FF session:

.. code-block:: text

   eco slack before repair
   ss  setup WNS   -11.68 ps  TNS     -27.98 ps  hold WNS    24.23 ps
   ff  setup WNS   151.64 ps  TNS       0.00 ps  hold WNS    14.78 ps
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   eco slack after repair, new nets without wire
   ss  setup WNS     1.56 ps  TNS       0.00 ps  hold WNS    24.23 ps
   eco: _76747_ OR2x2_ASAP7_75t_L to OR2x2_ASAP7_75t_SL

Setup did not gain from extraction here (-11.2 ps at global route, -11.7
after routing, five endpoints). The one change was a threshold-voltage
swap, and the stage had started an incremental detailed route of that
cell's nets, which has not ended clean on this block (design review
R22); it was stopped in the router's first pass. An LVT cell and its
SLVT twin differ only in implant layers, so with ``ECO_VT_IN_PLACE``
(the grade's setting) the stage now keeps such swaps in place, routes no
net again and writes ``6_final`` from the routed database with the new
masters. The first sign-off run on that database failed lvs and parasitics on
three nets, the swapped cell's inputs and output:

.. code-block:: text

   fail opens: 3 of 67976 nets open: net5222 (_76887_/A on M1 at 2.413 107.802 um does not reach _77299_/B), _30010_ (_76753_/C on M1 at 6.183 104.625 um does not reach _76749_/C), net5223 (_77313_/C on M1 at 7.911 99.225 um does not reach _76925_/C)
   fail SS: 3 of 67924 loaded nets have no or partial parasitics (unrouted or open?): _30010_, net5222, net5223

In the ECO session, which holds an incremental global route open around
the repair, the resizer had taken the wires off the nets of the cell it
swapped. The stage therefore only lists its in-place swaps
(``reports/eco_vt_swaps.txt``), and ``flow/eco_vt.tcl`` makes them on
a fresh read of ``6_3_route.odb`` with ``swapMaster`` alone, as the
margin ECO of release 1.1 did; the three nets keep their wires there
(1,495, 539 and 434 units of wire). The run was stopped and started
again on the new ``6_final``. Release 1.0's ECO stage was run again with
the changed script on release 1.0's ``6_3_route`` files (from the release
1.1 clean-clone build), twice: it copied them through as before, and
``6_final.odb``, ``6_final.def`` and ``6_final.v`` equal release 1.0's
(``sha256sum``).

The bench at 909 ps
-------------------

``signoff run signoff/kurrajong_rss_1100mhz.toml --only design,bench``
runs the locked bench with ``+period_ns=0.909``. Eleven runs pass; the
random run fails, on release 1.0's RTL and on the grade's patched RTL
alike, with the same line:

.. code-block:: text

   BENCH FAIL cycle 12229: descriptor accepted at cycle 12218, tag 8ddd0fa2: reason 0, but group 14 is over credit (holds 7, quota 7, borrow 11, pool 152, low mark 139);
   4800 descriptors checked: 4383 delivered, 417 over credit, 0 without buffer, 7 latencies checked

The run was traced with a probe module bound into the block (bench,
model and RTL unchanged). A ``LOW_WM`` write (373, the old value 139)
had its data presented at cycle 12217 and its address at 12219; the
descriptor was accepted at 12218; ``cfg_low_wm`` took the new value at
12223 and the credit decision at 12224 used it (pool 184 below 373, so
the group may borrow, and the descriptor was delivered). The interface
document's concurrency rule, and the reference model with it, give a
descriptor accepted before the write's address and data were both
presented the old value, under which the group is over credit. An IPv4
descriptor reaches the credit decision six cycles after acceptance (IPv6
eight) and a quota, borrow or low-mark write acts about four cycles after
it is presented, so a write presented up to two cycles after an IPv4
acceptance (four after IPv6) overtakes the descriptor. All of this is in
cycles; the period changes only the stimulus, since the TAP accesses at
start-up are timed in nanoseconds and every later random draw shifts with
them. Seed 7 passes at 1.0 and 0.9 ns and fails at 0.95, 0.92 and
0.909 ns.

The random test was also run with seeds 1 to 200 on release 1.0's RTL
(the sign-off command's Verilator build, ``+seed=N``): 154 pass at
1.0 ns and 152 at 0.909 ns. Of the 46 failures at 1.0 ns, 7 are this
credit case (seed 184: a ``LOW_WM`` write presented one cycle after the
acceptance) and the others report a hash that matches neither the old
nor the new key. Those were traced with the same probe method on seed
26 (1.0 ns, descriptor accepted at cycle 3471 during a ``KEY6`` write).
With a hash width of 96 an IPv6 descriptor takes three slices, and
neighbouring key windows overlap by 31 bits, so ``KEY6`` lies in windows
1 and 2. The write updated the key at edge 3471 and every window
reloaded at 3472; slice 1 had loaded its window at 3472 from the old
value and slice 2 at 3473 from the new one. The hash recomputed from the
logged slices with old, old and new key windows is ``7715f317``, the
value the block sent, where all-old gives ``3242100f`` and all-new
``2d021fd9``, the model's two choices. The interface rule allows old or
new key words, not old and new bits of one word, so this is an RTL fault.
A probe check for slices of one descriptor whose key windows come from
different reloads flagged every one of the 49 hash failures over the 43
seeds at 1.0 ns that show them, each on a ``KEY3`` (25 seeds) or
``KEY6`` (18) write. A fix would hold a window reload until the last
slice of a descriptor and load the first slice after it from the new
key. Releases 1.0 and 1.1 carry
the same RTL, so both behaviours are open for every release: the
release bench passed with seed 7 at 1.0 ns by chance. The grade's miss
stands in ``signoff/pending``.

Sign-off of attempt 4
---------------------

``make signoff GRADE=1100mhz SIGNOFF_ARGS="-j 8 --record"`` at commit
e85b9ee, on the database with the in-place swap (34 min 18 s, the own
checks included; ``runs/signoff.csv`` gained the grade's 23 recorded
figures). The verdict:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 445 s
   PASS  clocks       44 of 44 items passed, 1282 s
   PASS  lvs          7 of 7 items passed, 197 s
   PASS  drc          3 of 3 items passed, 911 s
   PASS  ir           2 of 2 items passed, 535 s
   PASS  goals        5 of 5 items passed, 0 s
   OPEN  bench        16 of 17 items passed, 389 s
   OPEN  coverage     1 of 2 items passed, 341 s
   OPEN  mutants      0 of 1 items passed, 400 s
   OPEN  gatesim      22 of 24 items passed, 761 s
   SIGNOFF OPEN kurrajong_rss_1100mhz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four open checks all stand on the bench's random run (next
section); gatesim fails that run alone, on both netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 against the grade
     - Attempt 4, routed
   * - setup at SS (func, capture, mbist)
     - -73.7, -74.4, -73.7 ps
     - +1.56 ps in each
   * - setup at TT
     - +62 ps
     - +109.4 ps (func, mbist), +108.0 ps (capture)
   * - hold at FF, every mode
     - +10.24 ps
     - +14.78 ps (goal 10 ps)
   * - port skew
     - 45.4 ps (limit 45)
     - 40.0 ps
   * - clock slew
     - 30.2 ps
     - 32.3 ps
   * - IR drop VDD / VSS
     - 1.90 / 1.83% at 80.5 mW (1.0 GHz)
     - 2.09 / 2.01% at 88.53 mW
   * - placed cells, SLVT
     - 62,092, 0.14%
     - 66,732, 0.75%

The own checks on ``6_final.v``: register names (2 passed), the 16
chains traced and shifted (16 passed), MBIST with a fault in each macro
(12 passed), four-state outputs (11 passed), SLVT 0.75% (501 cells),
idle power 11.3% (1.428 of 12.584 mW, TT, at 0.909 ns), full load
88.53 mW against MBIST 79.35 mW (full load sets the IR workload), and
the patched stage's equivalence. ``make transitions GRADE=1100mhz``
passed on the memory clock pins (at most 68.7 ps against 70 ps) and
failed on signal slew:

.. code-block:: text

   pins: worst _67420_/A 305.3 ps, 95.4% of its 320.0 ps limit, 2000 pins read
   transitions FAIL (33)

All 33 pins lie on ``net4523``, a ``BUFx10`` (``place4523``) on 83 pins
of the MBIST compare logic across the free-list memories, the net that
needed the global-route stage's slew margin in release 1.0. Swapping the
driver to SLVT in place, timed in a scratch session with the same SPEF,
gave 296.1 ps, still over 288 ps, so the fix needs a buffer and routing
and is left for the grade's next implementation. The miss is a goal of
the grade, not a sign-off limit (electrical passes).

``make handoff RELEASE=1.2`` (18 min 42 s at 4 threads, beside the
sign-off run) built and read back 38 views
(``runs/handoff_1.2/summary.txt``): the 22 of releases 1.0 and 1.1 with
each mode's constraints and timing reports written per corner (12 each
instead of 4). Its func and mbist reports equal sign-off's figures at
each corner (SS setup +1.56 ps, TT +109.42 ps, FF hold +14.78 ps). Its
capture reports read +110.37 ps at TT and +152.84 ps at FF against
sign-off's +108.03 and +151.57 ps, and its shift reports time the
``scan_en`` paths that sign-off holds constant (hold -24.2 ps at SS,
-18.9 ps at FF, +20.1 and +8.8 ps without them); neither difference has
been traced.

Slew goal: a trial at global route
----------------------------------

On placement estimates ``net4523`` reads 162.9 ps at SS, routed 305.3 ps,
so the global-route stage's repair (slew margin 25%, 240 ps) never saw
it. A global route from the same ``5_1_clock_split.odb`` with a slew
margin of 40% (a scratch copy of the stage script, 5 threads, beside the
drc seeds) buffered the net: its driver now carries 35 pins at 62.8 ps on
placement estimates. The cost, against attempt 4's stage:

.. code-block:: text

   [INFO RSZ-0038] Inserted 177 buffers in 108 nets.     (attempt 4: 24 buffers in 13 nets)
   ss  setup WNS   -12.30 ps  TNS     -42.11 ps  hold WNS    29.07 ps   (attempt 4: -11.22 ps, -34.65 ps)
   ff  setup WNS   132.70 ps  TNS       0.00 ps  hold WNS    25.14 ps   (attempt 4: 25.40 ps)
   SLVT cells 502 of 66555 (0.75%)

The trial was not routed. The grade's next implementation is to take a
40% slew margin at global route (a grade setting, with the 1.0 stage
shown again to write the same files), which costs about 1 ps of setup
there.

drc on the grade's layout
-------------------------

The whole run's sample and seeds 1 to 21 (``signoff run
signoff/kurrajong_rss_1100mhz.toml --only drc --seed N -j 3``, each with
its own ``--out``, three at a time beside other runs, 12 to 15 min each)
all passed (3 of 3 items). ``scripts/drc_windows.py`` over them
(``runs/drc_windows_1.2.txt``) counts 186 of the die's 285 windows read:
56 from the whole run, then 36, 19, 11, 13, 12, 9, 6, 3, 2, 2, 3, 3, 3,
2, 2, 2, 0, 0, 1, 1 and 0 new for seeds 1 to 21. The rule of five seeds
in a row without a new window is not yet met (seeds 19 and 20 added one
each), and 99 windows, as on release 1.1 mostly under the free-list
memories and along the top row and east column, have not been read on
this layout.
