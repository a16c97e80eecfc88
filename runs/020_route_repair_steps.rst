Route repair in steps on run e, and the global-route layer capacities
=====================================================================

Run 019 showed that the router's stock repair after a saved first pass visits every
tile three times, at about two hours a visit on the tile. The route-repair stage was
rewritten to drive the router step by step (``drt::step_dr``): one pass that finds
the violations again and routes only nets without wires, then passes that visit only
tiles with violations, each started only when the last one's time still fits in
``SWP_REPAIR_HOURS``, and a checkpoint database at the end. On the platform's ``gcd``
example it took 374 violations to 0 in 22 s, and a second session resumed from its
checkpoint.

On run e (``make route-repair FLOW_VARIANT=e NUM_CORES=10``, first pass of run 017,
stored access points reused) the check pass at a tile size of 21 gcells stopped
twice::

   [ERROR DRT-1231] Pin u_rx_side.u_buffer.tag_bank\[1\]\[194\]$_DFFE_PP_/SI does not have access point
       Completing 20% with 0 violations.
       elapsed time = 00:08:54, memory = 21659.64 (MB).
   Error: route_repair.tcl, 71 DRT-1231

With the wires of that pin's net and of the one named in run 019 cleared
(``SWP_REPAIR_CLEAR_PINS``), the second try ran further and found four more::

   [ERROR DRT-1231] Pin u_rx_side.u_ingress.packet_queue\[0\]$_DFFE_PP_/D does not have access point
       Completing 40% with 17438 violations.
       elapsed time = 00:28:27, memory = 26899.07 (MB).
   [ERROR DRT-1231] Pin u_rx_side.u_buffer.g_bank\[0\].g_slice\[3\].u_sram.observation\[46\]$_DFF_P_/D ...
   [ERROR DRT-1231] Pin u_rx_side.u_queue.g_packet\[269\].value\[0\]$_DFF_P_/D ...
   [ERROR DRT-1231] Pin u_rx_side.u_queue.g_packet\[328\].value\[24\]$_DFF_P_/D ...
   swp route repair: step {21 0 1 8 0 8 0.95 3 1} stopped: DRT-1231

The router raises DRT-1231 when a pin of a net that it takes over as routed has no
access point inside the tile that must connect it, and it reports the error only at
the end of each batch of tiles, so each try shows one batch's pins. None of these
nets was changed. The error then also stopped the script before its checkpoint
(``DRT-0002`` on the count after a failed step), so nothing was kept. The check pass
paced at about 8.5 minutes per 20% of the tile and 27 GB at 10 threads, and found
17,438 violations in the first half.

Fix for the next run: ``make route-steps`` runs the router's own first pass and the
repair steps in one session from the global route, so no routed net is taken over
from a database. It ran on ``gcd`` (first pass 116 violations, one repair step 0).
Resuming from a checkpoint still takes nets over as routed, and the DRT-1231 case
stays open for that path.

Global-route layer capacities
-----------------------------

Run e's global route used 41% of M2 and 35% of M3 and left M5 to M7 nearly empty,
and the router's first pass left most of its violations on M2 and M3. Two global
routes of run e's tree (``4_cts.odb``) with capacities reduced per layer:

==========================  ===========  =============  ==============
Adjustment M2/M3/M4/M5-M7   stock 0.25   A 0.6/0.5/     B 0.7/0.6/
                                         0.35/0.15      0.45/0.25
==========================  ===========  =============  ==============
M2 demand                   670,209      404,931        not finished
M3 demand                   805,305      664,022
M4 / M5 / M6 demand         554k / 160k  643k / 357k
                            / 188k       / 352k
overflow                    0            0              still overflowing
                                                        after 21 of 30
                                                        extra iterations
wire / vias                 1.68 m /     1.73 m /
                            1.57 M       1.67 M
==========================  ===========  =============  ==============

A is set for the next run in the global-route hook (``flow/pre_global_route.tcl``),
so the placer keeps the stock figures. B was stopped.
