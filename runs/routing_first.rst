Routing attempts
================

The first route ran ``flow/route.tcl`` on the clock tree database of commit
f3bd756. Global routing on M2 to M7 converged with no overflow, and the
busiest layer was M2 at 39.5% of its resource:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              515134        203647           39.53%             0 /  0 /  0
   M3              699787        234013           33.44%             0 /  0 /  0
   M4              540262        125239           23.18%             0 /  0 /  0
   Total          3220798        632906           19.65%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 466745 um

With global-route parasitics, repair left these slacks:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS before, after
     - Hold WNS before, after
   * - SS
     - -41.4, +5.1 ps
     - +6.5, +6.5 ps
   * - FF
     - +197.6, +218.7 ps
     - -4.7, +5.0 ps

Detailed routing was stopped during its first pass (9,772 open violations at
90%, which the later passes repair), and the flow was started again from
placement with a buffer at every switching port and a tie cell beside each
tied input, which the sign-off electrical check asks for. No routed database
came from this attempt, so the router's violation count, extraction and
sign-off timing are not known yet.

Second attempt, with port buffers
---------------------------------

The flow of commit b3d2b96, with a buffer at every switching port, gave a
global route with no overflow (469,061 um of wire, 19.7% of the resource)
and, after repair on global-route parasitics, setup +5.3 ps and hold +7.2 ps
at SS, setup +215.6 ps and hold +5.0 ps at FF. The first detailed-routing
pass ended with 17,804 violations, and the second pass was running when
these records were committed. The violation count after the last pass is
not known yet.

The second attempt then routed clean: the router's last pass reported
``Completing 100% with 0 violations`` after 1 h 38 min of detailed routing
on 8 threads (peak 23.3 GB), with 365,020 um of wire and 626,535 vias. Its
sign-off run is recorded in the first sign-off record.
