run,hash_width,stage,synthesized_cells,placed_cells,core_um,start_utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
first synthesis,144,synthesis,54448,,,,,,,,,7190,synthesis.rst
width 144,144,placement,55099,51991,183.168 x 140.940,53.0,0.05,0,not run,not run,not run,7700,synthesis.rst
width 96,96,placement,51767,48721,180.144 x 138.780,53.0,4.02,0,not run,not run,not run,7287,placement.rst
width 288,288,synthesis,64800,,,,,,,,,8360,synthesis.rst
floorplan grid IR,96,floorplan,51767,,180.144 x 138.780,53.0,,,,,,,floorplan.rst
early sign-off first,144,placement,55099,51991,183.168 x 140.940,53.0,,,,,,,constraints.rst
early sign-off fixed,96,placement,51767,48721,180.144 x 138.780,53.0,,,,,,,constraints.rst
credit compares ahead of the select,96,placement,53643,50490,181.872 x 139.860,53.0,22.41,0,not run,not run,not run,7069,credit_loop.rst
clock tree and repair,96,cts,53643,57947,181.872 x 139.860,53.0,8.9,0,4.2,not run,not run,,clock_tree.rst
first route,96,global route,53643,,181.872 x 139.860,53.0,5.06,0,5.01,0,not run,,routing_first.rst
second route,96,detailed route pass 1,53643,,181.872 x 139.860,53.0,5.34,0,5.01,0,17804 after pass 1,,routing_first.rst
first routed design,96,signoff layout and timing,53643,58512,181.872 x 139.860,53.0,22.5,0,-3.68,0,0,8903,signoff_first.rst
third route with drop and hold fixes,96,global route,53643,,181.872 x 139.860,53.0,5.27,0,11.28,0,not run,,signoff_first.rst
third route with drop and hold fixes,96,detailed route and final report,53643,60147,181.872 x 139.860,53.0,20.04,0,-1.27,0,0,,signoff_first.rst
third route rebuilt from clean,96,signoff all but function checks,53643,60483,181.872 x 139.860,53.0,20.04,0,4.66,0,57 (M7 width),9108.1,signoff_second.rst
fourth route with grid and slew fixes,96,signoff whole run,53643,60526,181.872 x 139.860,53.0,21.21,0,2.28,0,0,9115.2,signoff_second.rst
fifth route with flat array synthesis and small delay buffers,96,signoff whole run,54041,60411,181.872 x 139.860,53.0,7.46,0,0.84,0,0,9119.7,closure.rst
sixth route with port registers near the mean,96,signoff whole run,54030,60644,181.872 x 139.860,53.0,13.83,0,1.49,0,0,9105.0,closure.rst
ECO on the sixth route with clock split (stopped in detailed routing by DRT-1231),96,eco,54030,,181.872 x 139.860,53.0,13.83,0,6.06,,1831 after two passes,,closure.rst
seventh route with clock split ahead of global routing (global route; detailed route stopped at 40% of its first pass),96,global route,54030,61688,181.872 x 139.860,53.0,-1.04,-1.04,13.57,0,not run,,closure.rst
trial with raised M2 and M3 layer adjustment (global route; not in the flow),96,global route,54030,61626,181.872 x 139.860,53.0,-22.09,-29.74,13.54,0,not run,,closure.rst
eighth route (seventh route flow run to the end; first signed off),96,signoff whole run,54030,62012,181.872 x 139.860,53.0,12.60,0,3.46,0,0,9245.4,closure.rst
release run first start (clone of e286c7b; detailed routing killed for lack of memory),96,detailed route,54030,,181.872 x 139.860,53.0,,,,0,not run,,closure.rst
release 1.0 (clean clone; make signoff and signoff run --release),96,signoff whole run,54030,62012,181.872 x 139.860,53.0,12.60,0,3.46,0,0,9245.4,closure.rst
margin ECO attempt 1 (release flow's incremental routing on the 1.0 database; stopped in its second pass),96,detailed route,54030,62092,181.872 x 139.860,53.0,,,14.01,0,2169,,margin_eco.rst
margin ECO attempt 3 (untouched nets held as special wiring; sign-off fails on 10 corner-spacing faults),96,signoff whole run,54030,62092,181.872 x 139.860,53.0,12.63,0,14.01,0,10,9253.9,margin_eco.rst
margin ECO attempt 4 (nets near the changed ones left ordinary; DRT-1231),96,detailed route,54030,62092,181.872 x 139.860,53.0,,,,0,684,,margin_eco.rst
margin ECO cause test (drt::check_drc on a 20 um square of 6_2_detail_route and 6_3_route; 38 markers in each),96,check,54030,62012,181.872 x 139.860,53.0,,,,,38,,margin_eco.rst
margin ECO attempt 6 (whole placement routed again; sign-off fails goals only on setup),96,signoff whole run,54030,62092,181.872 x 139.860,53.0,8.19,0,10.24,0,0,9253.9,margin_eco.rst
margin ECO attempt 6 with setup by threshold voltage (23 cells to SLVT; development run at 794b529),96,signoff whole run,54030,62092,181.872 x 139.860,53.0,16.61,0,10.24,0,0,9253.9,margin_eco.rst
release 1.1 (clean clone of bdaa7d7: make margin-signoff; signoff run --release; make handoff RELEASE=1.1),96,signoff whole run,54030,62092,181.872 x 139.860,53.0,16.61,0,10.24,0,0,9253.9,margin_eco.rst
speed grade attempt 1 (1.0 flow at 909 ps; 26 ps hold margin),96,global route,54030,66150,181.872 x 139.860,53.0,-33.32,-2502.73,14.14,0,not run,,speed_grade.rst
speed grade attempt 4 (completion ready late select; setup again after hold),96,global route,54173,66405,181.872 x 139.860,53.0,-11.22,-34.65,25.40,0,not run,,speed_grade.rst
speed grade attempt 4 (routed; one OR2 to SLVT in place; development run at e85b9ee),96,signoff whole run,54173,66732,181.872 x 139.860,53.0,1.56,0,14.78,0,0,9718.6,speed_grade.rst
ninth route first layout (RTL mends of R27 and R28; slew margin 25%),96,global route,54531,,181.872 x 139.860,53.0,4.68,0,13.39,0,not run,,concurrency_repair.rst
ninth route first layout (ECO found net3080 at 341.3 ps; stopped in the ECO's incremental route),96,detailed route,54531,,181.872 x 139.860,53.0,16.63,0,2.86,0,not run,,concurrency_repair.rst
ninth route (global-route slew margin 40%),96,global route,54531,,181.872 x 139.860,53.0,4.67,0,12.75,0,not run,,concurrency_repair.rst
ninth route (signed off at 0941ca5),96,signoff whole run,54531,62064,181.872 x 139.860,53.0,12.34,0,3.70,0,0,9297.4,concurrency_repair.rst
tenth route tree stage (balance taken again after the last pass),96,clock tree,54531,,181.872 x 139.860,53.0,11.28,0,5.00,,not run,,tree_margin.rst
tenth route (26 ps hold margin and memory clock drivers),96,global route,54531,,181.872 x 139.860,53.0,1.80,0,22.88,0,not run,,tree_margin.rst
tenth route before the ECO stage's crossing hold step (final reports),96,detailed route,54531,,181.872 x 139.860,53.0,4.11,0,9.36,0,not run,,tree_margin.rst
tenth route (signed off at ce19019),96,signoff whole run,54531,66216,181.872 x 139.860,53.0,3.66,0,12.05,0,0,9693.6,tree_margin.rst
tenth route with the ECO setup step (signed off at 093f561),96,signoff whole run,54531,66216,181.872 x 139.860,53.0,22.42,0,12.05,0,0,9693.6,setup_margin.rst
