# Kurrajong-RSS

Kurrajong-RSS is the receive-side scaling dispatcher of one port of a 400 GbE
RDMA adapter. It takes parsed packet metadata on a 384-bit stream, hashes the
addresses and ports with a Toeplitz hash, picks one of 16 consumer groups and
one of 64 receive rings from a 128-entry indirection table, charges the
group's credit, takes a buffer index from the group's cache and sends a
160-bit completion to the DMA engine. Buffers come back four at a time. The
block is flat (`kurrajong_rss`), in ASAP7 at 1.0 GHz, with eleven SRAM macros,
16 scan chains, and memory BIST run through an IEEE 1149.1 TAP.

![placement](runs/kurrajong_rss_place.png)

Placed design at a hash width of 96, registers coloured by unit (free-list
macros along the south edge, register files on the east).

## Targets and results

Figures are from the runs named. Placement figures are on the RTL of commit
ca23eee; the scan, MBIST, SLVT and idle-power figures are on the scan-stitched
netlist of commit 88ac46d, before the credit change of ca23eee. Routed figures
are from the first routed design (flow of commit 91ad4b0) and its `signoff run`
of the layout and timing checks (`runs/signoff_first.rst`). Nothing is signed
off yet: the fixes for that run's misses (commit 36a04d1) routed with no violation
and a GDS; its own final report is in `runs/signoff_first.rst`, and `signoff run`
has not yet read it.

| Target (requirements) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, func | 1.0 ns, setup uncertainty 30 ps | sign-off setup slack +22.5 ps (SS), +238.8 ps (FF) in every mode, first routed design | first sign-off (`runs/signoff_first.rst`) | met on the first routed design; to be confirmed after the fixes |
| Hold at FF | uncertainty 8 ps | sign-off hold slack -2.06 ps (SS), -3.68 ps (FF), 21 endpoints on the AXI read data; +11.3 ps at FF on global-route estimates after the fix | first sign-off; third route | open |
| Clock trees | core and control balanced within 30 ps | control minus core mean +28.8 ps (SS), +2.7 ps (FF) on the first routed design; clock slew 62.2 ps at TT on 8 pins (at most 60) | first sign-off | balance met; clock slew open |
| Control clock, TCK, scan shift | 500 MHz, 50 MHz, 100 MHz | constraints in every mode; early sign-off passes sdc, constrained, exceptions | early sign-off fixed (`runs/constraints.rst`) | open: slack not yet measured |
| Port budgets | ingress 400 ps, returns 450 ps, completions 500 ps, AXI4-Lite 1.0 ns, test pins 40% | in the SDC of all four modes; early sign-off passes | early sign-off fixed | open: slack not yet measured |
| SLVT share | at most 32% of cells | 0.01% (4 of 51,088) on the scan-stitched netlist | `scripts/slvt_share` on 4_scan.v | met so far |
| Idle power | at most 15% of full-load cell power | 5.5% (0.323 of 5.924 mW), typical corner, no clock tree, no parasitics | `scripts/idle_power` on 4_scan.v | estimate |
| Static IR per rail | 3% at 1.25 times, 2.4% at the workload's power | sign-off 4.81% VDD, 5.39% VSS at 81.66 mW on the first routed design; own estimate 0.78% VDD, 1.35% VSS on the strapped grid | first sign-off | open |
| IPv4 throughput | 1,000 cycles a thousand descriptors | 1,000 | bench run test=workload | met |
| IPv6 throughput | 288 / width cycles each | 3,000 at width 96 | bench run test=workload | met |
| Latency, accept to `cpl_valid` | at most 12 cycles | IPv4 8, IPv6 10, asserted on every uncontended descriptor | bench, all runs | met |
| Scan | 16 chains within 1%, lockups between clocks | 568 to 569 flops (0.18%), one `DLLx1`; shift simulation 16 passed | `make scan scan-sim` | met on the placed netlist |
| MBIST | march on all eleven macros through the TAP, failing macro and address reported | clean: no failure; a stuck bit in each macro in turn: macro, address and bit reported (12 passed) | `scripts/mbist_netlist_sim` on 4_scan.v | met on the placed netlist |
| Outline | about 1.3:1 at 53% starting utilization | die 186.192 x 144.180 um, core 181.872 x 139.860 um, 53.0% | credit compares | met; not yet frozen |
| Size | about 50,000 placed cells | 50,490 (53,643 synthesized) at width 96 | credit compares | met |
| Function | bench, mutants, coverage | 12 runs pass; mutants 28 of 30 and 19 of 20; lines 97.8%, branches 95.0% | `signoff run --only design,bench,mutants,coverage` | met |


## Status

The RTL, testbench and reference model are complete at full size, and the
flow runs from synthesis to the GDS: floorplan with its power grid,
placement, scan stitching, clock trees, global and detailed routing, fill,
extraction and the GDS. The first routed design routed with no violation.
Closed: the function checks of the sign-off command (design, bench, mutants,
coverage); on the first routed design the sign-off checks placement, macros,
grid, routing, antenna, power, corners, parasitics, electrical, sdc and
exceptions; the project's floorplan, scan, MBIST, four-state, SLVT and
idle-power scripts on the placed netlist.

Open, each in `signoff/pending` with its figure: static IR, hold slack,
clock slew at TT and the scan port budgets (fixed in the flow and routed
again, with the sign-off run on that design still to do; the flow's own
report shows shift hold -1.3 ps at SS), the sign-off checks not yet run on the routed netlist
(gatesim, equiv, rtl, structure, crossings, drc, lvs) and the run record.
The own scripts have not yet run on the final netlist. The power workload
was measured with full load only; the MBIST workload is not yet measured.
The RTL is not frozen. Flat timing across a hierarchy does not apply,
because the block is flat.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/kurrajong_rss.toml --only lock,design,bench,mutants,coverage`
(design description, testbench, mutants and coverage), the reference model's checks, the
flow through global placement with the floorplan and scan checks, the check
that the floorplan script rejects a bad floorplan, and `signoff run --early`
on the placed database. It ends with a line `N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make ir`, `make place`,
`make scan`, `make cts`, `make global_route`, `make route`, `make final`, `make gds`, and the own
checks `make check-scan scan-sim mbist-sim xcheck-sim slvt-share idle-power`
(each with a `-fails` twin that must reject its bad input). `make signoff`
rebuilds everything to the GDS and runs the sign-off command and the own
checks. The build goes to `build/`, and a stage is rebuilt when the content
of its inputs changes.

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
| `scripts/` | Own checks: floorplan and scan targets, scan chain trace, scan shift simulation |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, units, integration notes, design review |
| `runs/` | Run table and records |
| `tests/cases/` | Bad inputs that the own checks must reject |
