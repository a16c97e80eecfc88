Run p2: clock tree and global route of the new synthesis
========================================================

Variant p2 is the committed flow of commit c28e221 from synthesis on (run 040's
synthesis, run 041's anchored grant register), on a new machine of 15 cores:

   make place FLOW_VARIANT=p2 NUM_CORES=12
   make cts FLOW_VARIANT=p2 NUM_CORES=11
   make global-route FLOW_VARIANT=p2 NUM_CORES=11

Clock tree
----------

The tree step (``4_1_cts``, 13 min 43 s, 4.1 GB) with the project's hooks: macro clock
pins on buffers of their own, 149 leaf buffers moved to their loads' centre, five far
loads buffered, scan chains restitched within clock leaves, the SDC read again and
setup and hold repaired at both corners. Its own closing figures (SS setup, FF hold,
estimated wires)::

   worst slack max -16.7   tns max -214.1   worst slack min -9.1   tns min -11.4
   (run j:         -73.8            -3953.8                   -28.2)

Setup repair worked on 114 of 572 failing endpoints (the 20% of SWP_CTS_TNS_PERCENT),
from -36.9 ps; the hold repair inserted 88 buffers and stopped with RSZ-0064 at
``u_ahb_regs.select_table`` (-9.57 ps), the AHB decode register of runs j and k2, whose
address input also feeds later-clocked registers. SLVT share after the step: 4.7%
(7,817 of 167,550 cells).

``make clock-tt FLOW_VARIANT=p2`` (a report at TT on estimated wires, judging nothing)::

   clock report TT: 35815 clock pins, 0 over 60 ps, worst 45.7 ps at u_rx_side.u_queue.g_slot[2].value[31]$_DFF_P_/CLK
   clock report TT: 6265 port registers, mean clock 480.9 ps, earliest 461.1 ps
   (u_rx_side.u_buffer.row_room[4][20]$_DFF_P_), latest 530.0 ps
   (u_tx_side.u_vl_arbiter.after_q[1][6]$_SDFFCE_PN0P_): 19.8 ps

so the latest port register stands 49.1 ps over the mean, inside the 55.55 ps of the
port-skew limit with 6.4 ps to spare at TT on estimated wires (run k: 33.5 ps at SS),
and no clock pin is over the 60 ps slew limit.

Global route
------------

``5_1_grt`` (15 min 14 s, 5.8 GB): no overflow after the extra iterations, 28.21% of the
M2 to M7 resources (run j 27.0%), 1,775,274 um of wire (run j 1.71 m), 1,779,866 vias,
0 antenna violations. ``make congestion-map FLOW_VARIANT=p2`` wrote
``runs/swp_port_congestion.png``: 167,225 nets, worst tile 68.4% of its tracks; the
densest tiles lie at the top edge where the lookup band meets the buffer row (x about
170 to 260 um) and in the transmit zone (x 430 to 600 um).

Not done here: timing on global-route parasitics (the flow skips the incremental repair
there, SKIP_INCREMENTAL_REPAIR, and the hook does not report it).
