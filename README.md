# Kurrajong-RSS

Kurrajong-RSS is the receive-side scaling dispatcher of one port of a 400 GbE
RDMA adapter. It takes parsed packet metadata on a 384-bit stream, hashes the
addresses and ports with a Toeplitz hash, picks one of 16 consumer groups and
one of 64 receive rings from a 128-entry indirection table, charges the
group's credit, takes a buffer index from the group's cache and sends a
160-bit completion to the DMA engine. Buffers come back four at a time. The
block is flat (`kurrajong_rss`), in ASAP7 at 1.0 GHz, with eleven SRAM macros,
16 scan chains, and memory BIST run through a TAP.

![units, memories and pin groups](runs/kurrajong_rss_units.png)

Tenth route (`make unit-picture` on the signed-off routed database):
registers coloured by unit, other cells grey, the eleven memories dark,
and the pin groups on their edges. Descriptors enter on the west edge and
completions leave on the east, returns come in on the south between the
free-list pairs, and the AXI4-Lite, TAP, scan and clock pins sit on the
north. The routed layout of the same route, without the M8 and M9 grid, is
in `runs/kurrajong_rss_layout.png` (`make layout-picture`).

## Current design: the tenth route

The tenth route is the block laid out with the flow of commit ce19019 on
the RTL of commit 8c5e567 (`runs/tree_margin.rst`, design review R29),
and taken through the ECO stage of commit 093f561, which adds the setup
step (`runs/setup_margin.rst`, design review R30); the ECO stage of
commit 75c6feb, whose setup step skips ports and reads hold on pins, gives
the same files byte for byte. It carries:

- the RTL mends for the interface's concurrency rules (interface,
  Concurrent requests; design review R27 and R28): `QUOTA`, `BORROW` and
  `LOW_WM` take a write two cycles after the other registers, so a
  descriptor accepted before the write was presented decides on the old
  value even as an IPv6 descriptor at width 96, and the hash stage holds a
  key window reload while a descriptor is between its slices, so every
  slice of a descriptor hashes with one key. `make random-seeds` (the
  bench's random test at seeds 1 to 200) and `make concurrency-sim` (a
  directed bench at widths 96, 144 and 288) pass, and both fail with
  either fault restored (`-fails` targets);
- release 1.1's integration margins as flow settings of every build: hold
  repaired to 26 ps on the global routes with setup repaired again after
  it, a clock driver of its own for each memory (70 ps at SS), a sized last
  buffer for each replaced delay chain and a 24-pin bound on the tree
  stage's port pass (design review R26), and threshold-voltage swaps made
  in place by the ECO stage;
- the balance of the core and control trees taken again after the tree
  stage's last pass, and the hold between the two clocks taken to 12 ps
  at FF by the ECO stage, which puts two delay buffers at the control root
  into SLVT in place;
- setup at SS taken to 16 ps on the flow constraints by the ECO stage,
  which puts the LVT combinational cells of the paths within that bound
  into SLVT in place (87 cells), leaving hold buffers, clock cells and
  any cell within 16 ps of hold at FF, and taking back a swap on a hold
  path at FF that would end below 12 ps;
- the sign-off configuration's goals of 10 ps hold and 12.5 ps setup
  (`[[goal]] hold_slack_ns` and `setup_slack_ns`, release 1.1's), and
  `make transitions` (memory clock pins within 70 ps and every pin within
  90% of its slew limit at SS) among the own checks;
- the bump feed points of the frozen outline in the sign-off power file
  (`make power-sources`, checked in CI), and a hand-off IR report at 1.25
  times the signed-off workload.

The tenth route was laid out in a build folder that held the synthesis,
floorplan, placement and scan databases of the same RTL and stage
scripts, so the flow ran from the tree stage: 2 h 20 min of run time to
the first GDS (global routing 55 min, detailed routing 1 h 0 min at 14
threads). A copy of that build folder then went through the ECO stage of
commit 093f561, the final reports and the GDS in 8 min 40 s, with no
earlier stage run again.
`signoff run signoff/kurrajong_rss.toml -j 8 --record` ended in SIGNOFF
PASS (28 passed, the hold and setup goals among them) on its files at
commit 093f561, every own check passed on its netlist, and `make handoff`
built and read back its views (22 of 22 read back,
`runs/handoff/summary.txt`). Release 1.1's four margins and the
specification's tree balance are met: setup at SS +22.42 ps (goal
12.5 ps), hold at FF +12.05 ps in every mode (goal 10 ps), memory clock
pins at most 67.5 ps at SS (goal 70 ps by the flow's drivers, 100 ps by
release 1.1's goal), the worst pin at 84.8% of its slew limit (goal
90%), and the control tree 10.8 ps ahead of the core tree at SS (30 ps
allowed). The tenth route has not been released from a clean clone.

Releases 1.0, 1.1 and the speed grade's development run were built from
the RTL before the mends of R27 and R28 and carry both faults. They
rebuild at their own commits: release 1.0 at 81ec68f, release 1.1 (`make
margin` and `make margin-signoff`, the ECO scripts in `eco/`) at bdaa7d7,
and the grade's run (`make signoff GRADE=1100mhz`) at e85b9ee. The margin
ECO's scripts and targets stay in the tree as the record of release 1.1,
outside the default build and CI: the tenth route's flow gives the same
margins itself, and at the current commit those targets would run on the
tenth route's database, which is not what they were written for.

## Release 1.0

Release 1.0 is commit 81ec68f. From a clean clone with an empty build
folder and an empty `HOME`, `make signoff` (ECO stage included) ended in
SIGNOFF PASS with every own check passing, `make handoff` built and read
back every view (22 passed, `runs/handoff/summary.txt` at that commit), and `signoff run
signoff/kurrajong_rss.toml --release` ended in SIGNOFF PASS
(`runs/closure.rst`, section Release run). Nothing of release 1.0 is listed in
`signoff/pending`. The release run's files equal the eighth route's, and
of its 153 sign-off figures only the RTL simulation's run time differs,
so the eighth route's figures (`runs/closure.rst`) hold for the release. The clone lay outside the
project's folder, where the sign-off command finds no lock to compare, so
its lock check was not applicable; the eighth route's run passed it with
the same `signoff/` files.

## Release 1.1

Release 1.1 is commit bdaa7d7: a scripted ECO on the release 1.0 database
(`eco/`, `make margin`, `signoff/kurrajong_rss_margin.toml`) that gives
each memory clock its own driver and repairs hold to 14 ps at FF, for a
top that times the block flat (`runs/margin_eco.rst`). Incremental
detailed routing on the routed database did not end clean in four
attempts, and the tile-edge markers behind it were found in the router's
own output (`6_2_detail_route.odb`), not made by the antenna check. So the
ECO routes its whole placement again on the guides of its incremental
global route, and then brings setup to 16 ps at SS by putting 23 cells
from LVT into SLVT in place, with no wire, pin or place change. It
changes no RTL, test bench or file of the 1.0 flow: at commit bdaa7d7,
`make signoff` builds release 1.0, and `make margin-signoff` builds
release 1.1 on it.

A clean clone with an empty build folder and an empty `HOME` rebuilt
release 1.0 at commit f0756a8 and passed its whole sign-off run with the
split configuration files (SIGNOFF PASS, 28 passed, record 25 of 25). Moved
to commit bdaa7d7, which changes no file of the 1.0 flow, so that no 1.0
stage ran again, `make margin-signoff` ended in SIGNOFF PASS (28 passed) with every own
check passing on the ECO's netlist, `signoff run
signoff/kurrajong_rss_margin.toml --release` ended in SIGNOFF PASS (29
passed), and `make handoff RELEASE=1.1` built and read back every view (22 passed,
`runs/handoff_1.1/summary.txt`)
(`runs/margin_eco.rst`, section Release 1.1). The release's databases,
netlist and DEF equal those of the development run at commit 794b529
(`sha256sum`), its GDS equals that run's apart from header dates
(`scripts/gds_same.py`), and 157 of its 158 sign-off figures are the same
(the RTL simulation's run time differs), so the 1.1 column below holds
for the release. Nothing is listed in `signoff/pending`. As for release
1.0, the clone lay outside the project's folder, so its lock check was
not applicable. `signoff run signoff/kurrajong_rss_margin.toml --only
lock` in the project's folder at the same `signoff/` files passed (1 of
1). Against release
1.0, setup at SS went from +12.60 to +16.61 ps, hold at FF from +3.46 ps
(shift, capture) and +4.33 ps (func, mbist) to +10.24 ps in every mode,
the memory clock pins from up to 237 ps to at most 70 ps and the worst
signal slew from 315 to 274 ps at SS. Hold came out 3.8 ps below the
14 ps of the repair, since the new route moved the clock wires too; the
ECO's goal is 10 ps. On the release's layout, drc passed on the whole
run and on seeds 1 to 20, which read 182 of the die's 285 windows
(`runs/drc_windows_1.1.txt`).

## Release 1.2 (1.1 GHz speed grade): open

Release 1.2 is the block closed with the core clock at 909 ps, signed off
as `kurrajong_rss_1100mhz` (`signoff/kurrajong_rss_1100mhz.toml`, locked
limits `signoff/kurrajong_rss_1100mhz.limits.toml`, constraints
`constraints/kurrajong_rss_1100mhz/`, `make GRADE=1100mhz`, build folder
`build/kurrajong_rss_1100mhz`). Its development run at commit e85b9ee
routed and timed clean: `make signoff GRADE=1100mhz` ended in SIGNOFF
OPEN, with 24 checks passing (timing in every mode at SS, TT and FF, the
10 ps hold goal, clocks, port skew, drc, lvs, IR and the rest) and four
open, all behind one bench run (below). Every own check passed except
the grade's slew goal (one MBIST net at 95.4% of its limit against 90%),
and `make handoff RELEASE=1.2` built and read back 38 views. It is not released:
the release run from a clean clone has not been made, and `--release`
cannot pass while the bench item is open. Figures are from
`runs/speed_grade.rst`.

- Release 1.1's routed database against the grade missed by 73.7 ps at
  SS on 292 endpoints; SLVT swaps in place left the completion ready
  paths at -31 to -37 ps with every cell SLVT, so the grade is a new
  implementation on the floorplan of release 1.0.
- Three attempts without an RTL change (the 1.0 flow at 909 ps, hold
  repair kept off setup paths, useful skew on the input capture
  registers) ended at -30.8 ps at global route. The completion stage's
  logic behind `cpl_ready` then became a late select: a patch
  (`designs/kurrajong_rss_1100mhz/rss_cpl_stage.patch`) applied by the
  Makefile to a copy of `rtl/rss_cpl_stage.sv` for the grade's build
  alone, proved sequentially equivalent to the release RTL (`make
  grade-rtl-equiv GRADE=1100mhz`). `rtl/` is unchanged.
- Grade-only settings of the stage scripts (off for 1.0 and 1.1): a
  26 ps hold margin and a setup repair after hold at global route,
  memory clock drivers for 70 ps, a sized last buffer for each replaced
  delay chain and a 24-pin bound on the tree stage's port pass, and
  threshold-voltage swaps made in place by the ECO stage
  (`flow/eco_vt.tcl`).
- Release 1.2's development run: setup +1.56 ps at SS in func, capture
  and mbist (one `OR2x2` to SLVT in the ECO stage), +108 ps at TT; hold
  +14.8 ps at FF in every mode; port skew 40.0 ps against 45 ps; 66,732
  placed cells, 0.75% SLVT; detailed routing 52 min at 14 threads.

Open for release 1.2: at commit e85b9ee the bench's random run failed at
909 ps on the release RTL and on the grade's alike, with the credit race
of design review R27 (seed 7). The RTL is mended at commit 8c5e567, and
the grade's RTL with the mends passes the random run at 909 ps with seeds
7, 184 and 26 (`scripts/random_seeds --period 0.909`), but the grade has
not been implemented again at the mended RTL. Its routed database no
longer matches `rtl/`, which `signoff/pending` lists for the rtl and gate
simulation checks. Also open: the slew goal, drc seeds beyond the whole
run's sample, and the release run from a clean clone.

At commit e85b9ee, releases 1.0 and 1.1 rebuilt with the same commands: without `GRADE`
every stamp of their build folders is unchanged, and each 1.0 stage
script that gained grade settings was run again on its 1.0 inputs. The
tree stage wrote the same `5_cts.odb` and the ECO stage the same
`6_final.odb`, `6_final.def` and `6_final.v` (SHA-256); the global-route
stage wrote the same `5_1_clock_split.odb` and a `6_1_global_route.odb`
whose DEF and routing guides equal release 1.0's, with object order
different (two runs of the same script differ from each other too).

## Targets and results

Routed figures in the third column are from the tenth route: the block
laid out with the flow of commit ce19019 (8 threads, detailed routing at
14; section Current design) and taken through the ECO stage of commit
093f561, then a whole `signoff run signoff/kurrajong_rss.toml -j 8
--record` and the own checks on its files at commit 093f561
(`runs/setup_margin.rst`, `runs/tree_margin.rst`; figures in
`runs/signoff.csv`). Its verdict is SIGNOFF PASS (28 checks passed;
frozen, antenna, rebuilt, levels, faults and record not applicable), and
`signoff/pending` lists nothing of `kurrajong_rss`. Bench figures are from
the same run. The eighth route's figures, which release 1.0 holds, are in
`runs/closure.rst`, and the ninth route's in `runs/concurrency_repair.rst`.

The last column gives release 1.1 from its release run at commit
bdaa7d7: the whole `signoff run signoff/kurrajong_rss_margin.toml -j 8
--record` of `make margin-signoff` in the clean clone, and its own checks
on the same netlist (`runs/margin_eco.rst`, sections Results and Release
1.1). The development run at commit 794b529 gave the same figures.
The 1.2 column gives the speed grade's development run at commit e85b9ee
(`make signoff GRADE=1100mhz SIGNOFF_ARGS="-j 8 --record"`: the whole
`signoff run signoff/kurrajong_rss_1100mhz.toml` and the own checks on
its netlist, `runs/speed_grade.rst`); it is not a release run.

| Target (requirements) | Limit | Measured, tenth route (commit 093f561) | Run | State | Release 1.1 (release run at bdaa7d7, `signoff run`) | Release 1.2 (909 ps, development run at e85b9ee, `make signoff GRADE=1100mhz`) |
|---|---|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.0 ns, setup uncertainty 30 ps | setup slack +22.42 ps in capture, +22.58 ps in func and mbist (SS; goal 12.5 ps, release 1.1's), +155.4 ps (capture) at TT | `signoff run` goals | met | +16.6 ps (capture), +17.3 ps (func, mbist) at SS | 909 ps: +1.56 ps in func, capture and mbist at SS; +108.0 ps (capture) and +109.4 ps at TT |
| Hold at SS and FF | uncertainty 8 ps, 28 ps between clocks | worst hold slack +12.05 ps at FF in every mode (core to control, `u_regs.rd_data[10]`; goal 10 ps for a top that times the block flat), +26.1 ps at TT, +32.5 ps at SS | `signoff run` goals | met | +10.2 ps at FF in every mode, +18.9 ps at SS | +14.8 ps at FF in every mode (goal 10 ps), +22.7 ps at SS |
| Control clock, TCK, scan shift | 500 MHz, 50 MHz, 100 MHz | every mode met at SS, TT and FF (slack check, 84 items) | `signoff run` | met | every mode met (slack check, 84 items) | 1818 ps, 50 MHz, 100 MHz: every mode met (slack check, 84 items) |
| Clock trees | core and control balanced within 30 ps, clock slew 60 ps | control minus core mean arrival -10.8 ps (SS), -10.1 ps (TT), -11.8 ps (FF); clock slew 40.5 ps at TT | final reports, `scripts/clock_insertion.tcl`, `signoff run` | met | clocks passes (44 items); clock slew 30.2 ps at TT | clocks passes (44 items); clock slew 32.3 ps; core mean 443.1 ps, control 469.1 ps at SS |
| Port skew | at most 50 ps at a 1 ns period | 43.8 ps at SS, 28.3 ps at TT, 19.1 ps at FF (`core_clk`, an early return-slot register) | `signoff run` | met, with 6.2 ps to spare (Known weaknesses) | clocks passes (44 items) | 40.0 ps against 45 ps (5% of 909 ps) |
| Port budgets | ingress 400 ps, returns 450 ps, completions 500 ps, AXI4-Lite 1.0 ns, test pins 40% | constrained, sdc and slack pass | `signoff run` | met | constrained, sdc and slack pass | the same budgets in ps; constrained, sdc and slack pass |
| Slew, capacitance, fanout | Liberty limits | electrical passes in every mode and corner; worst pin 271.4 ps at SS (84.8% of 320 ps, a free-list clock gate; goal 90%), memory clock pins at most 67.5 ps at SS (goal 70 ps) | `signoff run`, `make transitions` | met | electrical passes; worst signal slew 274.1 ps at SS (85.6%), memory clock pins at most 70.1 ps | electrical passes; worst signal slew 305.3 ps at SS (95.4%, 33 pins of one MBIST net over the 90% goal, open); memory clock pins at most 68.7 ps |
| Static IR per rail | 2.4% at the workload's power, 3% at 1.25 times | sign-off: VDD 1.70% (11.9 mV), VSS 1.82% (12.7 mV) at 80.50 mW (TT, full load); hand-off report at 1.25 times (100.63 mW): VDD 13.90 mV (1.99%), VSS 14.30 mV (2.04%), both within 3% (`runs/handoff/ir/ir.log`) | `signoff run`, `make handoff` | met; memory power is an estimate | VDD 1.90% (13.3 mV), VSS 1.83% at 80.52 mW | VDD 2.09% (14.6 mV), VSS 2.01% at 88.53 mW (memory power scaled by 1.1) |
| Power workload | the larger of full load and MBIST | full load 80.50 mW; MBIST march 72.32 mW (TT, routed netlist) | `signoff run`, `make mbist-power` | full load is the sign-off workload | full load 80.52 mW; MBIST 72.30 mW | full load 88.53 mW; MBIST 79.35 mW |
| Idle power | at most 15% of full-load cell power | 11.4% (1.285 of 11.285 mW), typical corner, routed parasitics | `make idle-power` | met | 11.4% (1.287 of 11.322 mW) | 11.3% (1.428 of 12.584 mW) |
| SLVT share | at most 32% of cells | 0.31% (207 cells: 87 for setup and 2 for the crossing hold by the ECO stage, the rest from the repairs before routing) | `make slvt-share` | met | 0.14% (88 cells) | 0.75% (501 cells) |
| DRC, LVS | no class of error beyond a stock block's | drc and lvs pass; the whole run and seeds 1 to 4 passed and read 139 of the die's 285 windows, which hold 87 of the ECO stage's 89 swapped cells (`runs/drc_windows_tenth.txt`) | `signoff run` | met on the windows read | drc and lvs pass on the sampled windows | drc and lvs pass; the whole run and seeds 1 to 21 pass, 186 of 285 windows read (`runs/drc_windows_1.2.txt`) |
| IPv4 throughput | 1,000 cycles a thousand descriptors | 1,000 | bench run test=workload | met | 1,000 (same bench) | 1,000 (same bench) |
| IPv6 throughput | 288 / width cycles each | 3,000 at width 96 | bench run test=workload | met | 3,000 at width 96 | 3,000 at width 96 |
| Latency, accept to `cpl_valid` | at most 12 cycles | IPv4 8, IPv6 10, asserted on every uncontended descriptor | bench, all runs | met | IPv4 8, IPv6 10 | IPv4 8, IPv6 10 |
| Scan | 16 chains within 1%, lockups between clocks | 567 to 568 flops (0.18%), one `DLLx1`; chains traced and shifted in the routed netlist, 16 passed | `make check-scan scan-sim` | met | chains traced and shifted in the ECO netlist, 16 passed | 16 chains traced and shifted in the routed netlist, 16 passed |
| MBIST | march on all eleven macros through the TAP, failing macro and address reported | clean run passes; a stuck bit in each macro in turn is reported with macro, address and bit (12 passed) | `make mbist-sim` | met | 12 passed on the ECO netlist | 12 passed on the routed netlist |
| Four-state outputs | no control output unknown after reset | 11 passed | `make xcheck-sim` | met | 11 passed | 11 passed |
| Outline | about 1.3:1 at 53% starting utilization | die 186.192 x 144.180 um, core 181.872 x 139.860 um; die area goal 26,845 um2 | `signoff run` goals | met; frozen | unchanged (frozen outline and placement pass) | the same outline and floorplan; die area goal met |
| Size | about 50,000 placed cells | 66,216 placed (49,189 logic cells, 54,531 synthesized) | `signoff run` | met | 62,092 placed (80 added, 23 resized, 0 moved) | 66,732 placed (49,012 logic cells, 54,173 synthesized) |
| Function | bench, mutants, coverage | 12 runs pass on RTL and both netlists; mutants 30 of 30 and 20 of 20 (control); lines 98.95%, branches 95.90%; random test seeds 1 to 200 and the concurrency bench at widths 96, 144 and 288 pass | `signoff run`, `make random-seeds concurrency-sim` | met | bench 17 of 17, gate simulation 24 of 24, mutants and coverage pass | open: bench 16 of 17 (random run at 909 ps, R27), so coverage, mutants and gate simulation (22 of 24) are open |
| Equivalence | routed netlist against synthesis and RTL | equiv and rtl pass (rtl: 93 of 9,031 registers' next states rest on random simulation; both with `scan_en` and `test_mode` at 0) | `signoff run` | met | equiv and rtl pass | equiv and rtl pass against the grade's patched RTL; the patch proved equal to the release RTL (`make grade-rtl-equiv`) |

Flat timing across a hierarchy does not apply, because the block is flat.

## Status

Closed:

- The tenth route, at commit 093f561: SIGNOFF PASS (28 passed, the 10 ps
  hold goal and the 12.5 ps setup goal among them) with every own check
  passing and the hand-off built (22 of 22 read back). It keeps the mends
  of design review R27 and R28 and meets release 1.1's integration
  margins and the specification's tree balance (design review R29 and
  R30): setup at SS +22.42 ps, hold at FF +12.05 ps in every mode, memory
  clock pins at most 67.5 ps, the worst pin at 84.8% of its slew limit,
  and the control tree 10.8 ps ahead of the core tree at SS.
- Releases 1.0 (commit 81ec68f) and 1.1 (commit bdaa7d7) are signed off
  and released, each with SIGNOFF PASS (`--release` too) from a clean
  clone. Both carry the credit and key races of design review R27 and
  R28, which the tenth route mends.

Open:

- The tenth route has no release run from a clean clone. drc passed on
  its whole run and on seeds 1 to 4 at commit 093f561, which read 139 of
  the die's 285 windows (`runs/drc_windows_tenth.txt`); the rest are
  unread.
- Release 1.2, the 1.1 GHz speed grade: routed and timed clean at
  909 ps (SIGNOFF OPEN at e85b9ee) on the RTL before the mends of R27
  and R28. It has not been implemented again at the mended RTL, and its
  drc seeds and release run from a clean clone are open (section
  Release 1.2).
- Incremental detailed routing on the routed database (design review
  R22). Read back from the database, routed nets show about 2,000
  markers at the router's tile edges, already in the database that the
  router writes itself (`6_2_detail_route.odb`), so incremental passes
  can't end clean; four attempts are recorded in `runs/margin_eco.rst`,
  and the first layout of the ninth route met it again when its ECO stage
  added one buffer (`runs/concurrency_repair.rst`). A late fix that
  changes cells costs a whole detailed route; the tenth route's hold and
  setup fixes were made by threshold-voltage swaps in place for that
  reason.
- drc reads a sample of windows in each run. On release 1.1's layout,
  drc passed on the whole run and on seeds 1 to 20, which read 182 of
  the die's 285 windows.

## RTL freeze

The RTL was frozen at commit ca23eee. Commit 54fd818 changed it after
freeze for review findings R17 to R19, with the bench cases that cover
them, and commit 8c5e567 for R27 and R28, with `make random-seeds` and
`make concurrency-sim`. Commit 8c5e567 is now the last commit to change
`rtl/`. The
outline that 53% starting utilization gave at that RTL is a die of 186.192 x
144.180 um (core 181.872 x 139.860 um, margin 2.16 um), and the floorplan
now takes it as fixed. Later RTL changes need a reason from a report, a
review or a failing test.

## Known weaknesses

- On the speed grade, one net of the MBIST compare logic across the
  free-list memories (`net4523`, a `BUFx10` on 83 pins) reaches 305.3 ps
  at SS, 95.4% of the 320 ps limit, against the grade's 90% goal (`make
  transitions GRADE=1100mhz` fails on 33 pins). An SLVT driver in place
  gives 296.1 ps, still over; the fix needs a buffer and a route, so it
  goes into the grade's next implementation.
- On the speed grade, the flow's shift report and the hand-off's shift
  timing read hold of -24.2 ps at SS and -18.9 ps at FF on paths from
  `scan_en`, which sign-off holds constant in shift (release 1.0 read
  +7.8 and +2.3 ps there). Without `scan_en` the same reports read
  +20.1 and +8.8 ps. Not traced yet.
- Releases 1.0 and 1.1 and the speed grade's development run carry the
  credit and key races of design review R27 and R28, which the tenth
  route mends.
- The bench check of the sign-off command runs the twelve runs of the
  design description, the most that it allows. The random runs at seeds
  184 and 26, which met the two races, stand in the sign-off configuration
  as an extra bench, which the command runs for coverage and mutants
  only, so the own check `make random-seeds` runs them with seeds 1 to
  200.
- Setup at SS rests on the ECO stage's 87 SLVT swaps in place: the 26 ps
  hold repair on the global routes put about 4,150 more cells on the
  block (66,216 placed against 62,064), many of them hold buffers on paths
  near setup, and left +1.80 ps at SS on the global routes and +3.66 ps
  after routing. The flow does not yet keep setup-critical paths clear of
  hold buffers before routing. The step's two hold guards (no swap of a
  cell within 16 ps of hold at FF, a swap taken back below 12 ps) found
  nothing to act on at these settings; they were seen to act only in
  scratch sessions with tighter settings (`runs/setup_margin.rst`,
  section Hold guards).
- Release 1.1's threshold-voltage step (`eco/margin_vt.tcl`) means to
  leave alone any cell within 16 ps of hold at FF, but it scales a pin's
  hold slack, already in ps, by 1e12, so the rule left no cell. Its hold
  at FF (+10.24 ps) is sign-off's figure of the result. The ECO stage's
  setup step reads the figure unscaled.
- Port skew of the core clock is 43.8 ps at SS against 50 ps, on an early
  return-slot register (`u_freelist.return_slot[0][0]`), against 35.3 ps
  on the ninth route: the tree stage's 24-pin bound moves the return
  slot's clock gates up instead of its registers, and after repair they
  lay from -29.5 to +20.0 ps about the mean.
- The tenth route's hold at FF rests on two `BUFx2` delay buffers at the
  control root put into SLVT by the ECO stage: the global routes had read
  +22.9 ps on the register read data from core to control, and the
  extracted layout +9.36 ps. The hold margin on the global routes does not
  yet allow for that loss on the crossings between the two clocks.
- `ret_ready` can fall for single cycles while a refill and a return compete.
- After `rst_n`, a standing MBIST request starts nothing: `MBIST_CTRL` must be
  written 0 and then 1.
- The hand-off's mode constraints of the tenth route, as of releases 1.0
  and 1.1, are written in one session with SS and FF loaded, so their port
  budgets name one reference register for both corners, where sign-off
  takes one a corner (design review R25; only the speed grade's hand-off
  writes one session a corner). On release 1.1, the flow's shift report (copied into the
  hand-off's `timing/`) reads hold at FF of +3.32 ps on `scan_out[9]`,
  where sign-off's shift mode reads +10.24 ps at worst and +26.9 ps on that
  port; on release 1.0 the two worst were +2.26 and +3.46 ps. The port
  budgets' reference register is chosen by clock arrival over the corners
  loaded in a session: the flow's report loads SS and FF together and takes
  `u_regs.return_event`, sign-off takes one register per corner
  (`u_regs.cfg_borrow[137]` at FF in shift). The hand-off's mode
  constraints carry the flow's choice (margin ECO record, section Hand-off
  views of the candidate).
- The flow's own shift report times `scan_en` into every SE pin, which the
  sign-off command holds constant. It reads the `scan_en` paths that
  sign-off leaves out (on the tenth route -5.81 ps at SS and -7.45 ps at
  FF from `scan_en`, +24.44 and +10.79 ps without it), and 0.9 ps more hold at FF on a scan hop whose
  capture clock passes a test clock gate; func times that hop alike in
  both.
- A late fix that changes cells still goes through a whole detailed
  route, in the flow or as in the margin ECO, since incremental routing
  has not ended clean on this block (Status). Timing-only fixes can be
  made in place by threshold voltage, as the margin ECO does for setup and
  the ECO stage does for setup and for the hold between the core and
  control clocks. From an empty build folder to the GDS took 2 h 7 min on the ninth route, 54 min
  of it in detailed routing at 14 threads; the tenth route took 2 h 20 min
  from the tree stage, with 55 min of global routing (most of it the 26 ps
  hold repair, which updates the global routes of each buffer's nets) and
  1 h 0 min of detailed routing.
- Memory power and timing rest on typical-only macro views. The
  sign-off workload counts each memory at its Liberty view's power plus
  the specification's figure, so the power, drop and memory path figures
  are estimates that lie on the high side for power and drop.
- Detailed routing of releases 1.0 and 1.1 ran at 8 threads, not the
  14 of `ROUTE_THREADS`, because `flow/kit.tcl` sets the session's thread
  count from `THREADS`. The stage now passes `ROUTE_THREADS` as `THREADS`,
  and the ninth and tenth routes were routed at 14 threads.
- The global-route stage does not write its database byte for byte
  again: two runs of the same script on release 1.0's tree wrote two
  different `6_1_global_route.odb` files, equal in DEF and routing guides
  (`runs/speed_grade.rst`). A 1.0 build folder made before commit 55b9ffc
  therefore runs global and detailed routing again on its next `make`;
  a clean clone runs every stage anyway.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/kurrajong_rss.toml --only lock,design,bench,mutants,coverage`
(design description, testbench, mutants and coverage), the reference model's checks, the
flow through global placement with the floorplan and scan checks, the check
that the floorplan script rejects a bad floorplan, and `signoff run --early`
on the placed database, then the random test of the bench at seeds 1 to
200 (`make random-seeds`), the concurrency bench at hash widths 96, 144
and 288 (`make concurrency-sim`), the check that the sign-off power file's
feed points are the floorplan's (`make power-sources-check`), and the
`-fails` twins of the first two, which restore each mended fault of design
review R27 and R28 and must see it fail. It ends with a line `N passed, N failed`. The
function checks and the model run beside the flow, which takes most of
the time. Timed one after the other on a clone of commit aa5fb6f at 6
threads, with the tree stage running beside them: function checks 165 s,
model 38 s, flow to global placement with its floorplan check 1,035 s,
`check-floorplan-fails` 45 s, `signoff run --early` 318 s. With the first
three side by side (commit 2f02f36), the whole set took 1,595 s at 4 threads, with a
detailed route running beside it. Since commit d11bb30, `signoff run --early`
runs at make's thread count and beside `check-floorplan-fails` (158 s at 6
threads on the eighth route's placed database, against 318 s on one),
and stage stamps take a temporary name of their own, so that two makes can
check them side by side. `.ci/run` on a new clone of commit 7e70923, with an
empty build folder and an empty `HOME`, took 1,122 s (10 passed, 0
failed), with sessions of the ECO stage at 4 threads beside it for part of
that time.

Other targets: `make synth`, `make floorplan`, `make ir`, `make place`,
`make scan`, `make cts`, `make global_route` (register clock nets over
40 ps at SS on placement estimates split, then global routing and repair),
`make route` (detailed routing and fill, `6_3_route`; `ROUTE_THREADS`, 14 by default,
sets its thread count), `make eco` (the ECO stage on the routed database,
which makes `6_final`: register clock nets still over 57 ps at SS split,
then electrical, setup and hold repair to zero slack, with only the
changed nets routed again, or a copy when nothing changes, then the hold
between the core and control clocks at FF taken to `ECO_CROSSING_HOLD`,
12 ps, by SLVT delay buffers at the control root, and setup at SS taken
to `ECO_SETUP_VT`, 16 ps, by SLVT cells on the paths within it, both in
place), `make final`, `make gds`, `make layout-picture`, `make unit-picture`, and
the own checks `make check-registers check-scan scan-sim mbist-sim
xcheck-sim slvt-share idle-power mbist-power transitions random-seeds
concurrency-sim` (each with a `-fails` twin that must reject its bad
input), with `make clock-tree-power` for the idle power of the tree
cells by kind. `make transitions` checks the memory clock pins within
70 ps and every pin within 90% of its slew limit at SS; `make
transitions-fails` must see it reject 50 ps and 80% on the same
database, and it failed on the ninth route's (`runs/tree_margin.rst`). `make
power-sources` writes the sign-off power file's bump feed points from the
floorplan stage (`scripts/power_sources`), and `make handoff-ir-fails`
must see the hand-off summary reject an IR report without its condition
and one over its limit. The margin ECO has `make margin` (from the
1.0 database through placement, the whole detailed route, extraction and
the threshold-voltage step to `build/kurrajong_rss_margin/7_margin.odb`), `make
margin-final margin-gds`, `make margin-transitions` (memory clock pins
within 100 ps and every pin within 90% of its slew limit at SS, with
`margin-transitions-fails`, which must reject release 1.0) and `make
margin-signoff` (its sign-off run and every own check on its netlist);
`make handoff RELEASE=1.1` builds the views from its database. `make gds-same` compares two GDS streams record by record apart from their header dates (`GDS_A`, `GDS_B`; 1.0 and 1.1 by default), and `make gds-same-fails` must see it reject a truncated stream and one with a coordinate moved. `make signoff` rebuilds everything to the
GDS and runs the sign-off command and the own checks. `make handoff` builds
the views for chip integration from the final database and reads each one
back (Kurrajong-RSS integration notes, section Hand-off views).
`scripts/path_excerpts` writes the worst setup and hold path of each mode
from the final reports to `runs/paths/`. The build goes to `build/`, and a
stage is rebuilt when the content of its inputs changes. The full flow to
the GDS took 2 h 7 min on the ninth route (8 threads, detailed routing
at 14 with a peak of 26.6 GB), and a whole `signoff run -j 8` 21 minutes
more; on the tenth route, from the tree stage, 2 h 27 min with the ECO
stage's hold step (detailed routing peak 27.3 GB), and the sign-off run
20 min; the ECO stage with its setup step, the final reports and the GDS
took 8 min 40 s on the tenth route's routed database at commit 093f561,
and the sign-off run 21 min 29 s. The margin ECO (`make margin`, `make margin-signoff`, `eco/`) and
the speed grade (`GRADE=1100mhz`) build at their own commits, bdaa7d7
and e85b9ee (section Current design).

Tools needed, all as installed on the project's machines: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `kurrajong_rss` |
| `tb/` | Top-level testbench, behavioural models of the kit macros and the clock gate |
| `model/` | Reference model and the Toeplitz check against the published examples |
| `constraints/` | SDC for the modes `func`, `shift`, `capture` and `mbist` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | The margin ECO on the release 1.0 database (release 1.1, builds at commit bdaa7d7) |
| `scripts/` | Own checks: floorplan and scan targets, scan trace and shift, MBIST, four-state, SLVT share, idle and MBIST power, the random test over seeds, the concurrency bench; the hand-off IR figures and the sign-off feed points; record tools such as the GDS comparison and the drc window count |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, units, integration notes, design review |
| `runs/` | Run table, records, worst paths of each mode, and hand-off records (scan chain summary, scan shift and MBIST simulation logs, the IR report) |
| `tests/benches/` | Own benches: the concurrency bench, the four-state bench and the activity window |
| `tests/cases/` | Bad inputs that the own checks must reject, and the patches that restore the faults of design review R27 and R28 |
