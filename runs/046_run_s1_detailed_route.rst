Run s1: detailed routing, final database and first judgement
============================================================

Run s1's global route (run 045) was routed in one session with the committed flow
(commit b9babba)::

   make route-steps FLOW_VARIANT=s1 NUM_CORES=11 SWP_REPAIR_HOURS=2.4

The router's own lines::

   swp route steps: 0 pins without an access point
   swp route steps: 168565 nets without wires
   swp route steps: step {7 0 3 8 0 8 0.95 1 1} left 54753 violations in 4390 s
   swp route steps: budget reached after 4458 s with 54753 violations
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 240610 filler instances.

The first pass took 73 min (run p2 58 min, 57,582 violations), so the budget, which
starts a step only if the last one's time still fits, stopped the session before the
first repair step (4,458 s elapsed, 4,390 s for the step, 900 s kept, 8,640 s
allowed). Every net is routed (``5_2_route.odb`` is written only then), antenna is
clean, and filler cells are placed. Memory reached about 46 GB with 5 GB of swap. The
router's report lists 36,740 of the violations (it keeps at most 10,000 a type):
Lef58EolKeepOut 10,000 and Recheck 10,000 (capped), metal spacing 6,682, shorts 5,362,
end-of-line spacing 2,631, cut spacing 1,779; by layer M2 19,422, M3 8,179, M4
4,461, M5 1,804; by x, the bins at 120 to 200 um and 480 to 600 um hold the most,
as in runs j and p2. The routed picture (``runs/swp_port_routed.png``) shows the
densest wiring at x 130 to 160 um, above the receive ingress and the lookup.

``make final FLOW_VARIANT=s1 NUM_CORES=10`` wrote ``6_final.odb``, the SPEF, the
hand-off netlist and the GDS (10 min).

Routed timing, own report
-------------------------

``make report-routed FLOW_VARIANT=s1`` (the flow's extraction, both corners; a report
that judges nothing)::

   Design area 44993 um^2 56% utilization.
   cells 168971, SLVT 8154 (4.8%)
   worst slack max -170.2   tns max -10257.3   worst slack min -65.2   tns min -7887.7
   -170.2  23  u_rx_side.u_ingress.crc_bytes[4]                u_rx_side.u_ingress.parse_field[5]
   -122.4  15  u_tx_side.u_tx_egress.u_vcrc.slice_sum_q[37]    u_tx_side.u_tx_egress.u_vcrc.out_crc[12]
    -95.4  13  u_rx_side.u_queue.grant_queue_select[2]         u_rx_side.u_buffer.tag_address[6]
    -79.4  13  u_ahb_regs.word[0]                              u_ahb_regs.read_value[8]
   hold:
    -65.2   0  u_rx_side.u_queue.g_slot[55].value[18]          u_rx_side.u_queue.g_slot[59].value[18]/SI
    -60.4   1  pcs_rx_bytes[4]                                 u_rx_side.u_ingress.crc_bytes[4]/D
    -53.3   2  u_rx_side.u_buffer.pin_wdata[144]               u_rx_side.u_buffer.g_bank[0].g_slice[2].u_sram.u_macro/wd_in[16]

After the tree the same estimate read -26.3 ps and -18.0 ps (run 045). The setup
loss is led by the ingress header parse behind the registered ``bytes`` (``crc_bytes``,
23 levels, eight of the ten worst endpoints) and the transmit VCRC's last stage; the
hold misses by scan hops into the receive queue's slots 29 and 59, as in run j, and by
the ingress input register of ``pcs_rx_bytes``. These paths lie in the router's dense bins, where a first pass with
54,753 violations leaves detours; they were not traced further in this session.

Sign-off on the final database
------------------------------

``signoff run signoff/swp_port.toml -j 8 -D variant=s1 --only
design,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``
(commit b9babba; ``drc`` and ``lvs`` left out for time, the bench checks run by
``make bench``)::

   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  placement    4 of 4 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  grid         7 of 7 items passed, 733 s
   PASS  rtl          7 of 7 items passed, 802 s
   PASS  crossings    10 of 10 items passed, 1321 s
   PASS  power        4 of 4 items passed, 1448 s
   PASS  macros       15 of 15 items passed, 1605 s
   PASS  parasitics   3 of 3 items passed, 1700 s
   OPEN  electrical   10 of 19 items passed, 1700 s
           fail slew/func/SS: 593 pins over; worst _235661_/B 0.5954 ns (at most 0.32)
   OPEN  slack        52 of 63 items passed, 1710 s
           fail setup/func/SS: -0.1702 ns, u_rx_side.u_ingress.crc_bytes[4] to
                u_rx_side.u_ingress.parse_field[5]; 201 of 70874 endpoints miss, by 5.531 ns in all
           fail hold/func/FF: -0.063448 ns, u_rx_side.u_queue.g_slot[55].value[18] to
                u_rx_side.u_queue.g_slot[59].value[18]/SI; 428 of 70872 endpoints miss
           fail hold/shift/FF: -0.063448 ns, the same; 518 of 73243 endpoints miss
   PASS  corners      14 of 14 items passed, 1710 s
   PASS  ir           2 of 2 items passed, 1769 s      (VDD 1.65%, 10.4 mV; VSS 1.69%, 10.6 mV)

The worst setup path (SS, ``timing/func/SS/setup.rpt``) launches at 0.681 ns of clock
latency at ``crc_bytes[4]`` and captures at 0.543 ns at ``parse_field[5]``, so 138 ps
of the 170 ps come from the two registers' clock arrivals; the data path is 23 cells,
1.12 ns, with one 19.5 fF net at 0.165 ns of slew. Bringing these registers onto the
same leaf arrival, or useful skew at the capture side, is the first thing to try.

The single-threaded timing audits (one per mode, 37 to 38 minutes each, mbist after
func and shift) ended after 6,200 s::

   PASS  exceptions   3 of 3 items passed, 6204 s
   PASS  constrained  26 of 26 items passed, 6206 s
   OPEN  clocks       21 of 24 items passed, 6206 s
           fail slew/func/TT: 105.04 ps (at most 60), u_rx_side.u_queue.g_slot[23].value[4]/CLK;
                10 of 34416 pins over (the same in shift and mbist)
   PASS  sdc          30 of 30 items passed, 6208 s

so the port-skew items pass and only clock-pin slew fails, on 10 pins (the tree read
no pin over 60 ps on estimated wires, run 045). ``constrained`` passes with
``test_mbist`` bounded in ``func``. The ``routing`` check's tiles and ``goals`` came
after the audits; the routing check had worked through its strips at tile sizes 17, 13 and 21 (4,006 markers in the first strip alone) when the run was stopped at 08:25 to end the session, so neither reported and the routing row carries the router's own count.

``crossings`` passes with the new ``test_mbist`` synchronizer and the BIST state
count, and ``rtl`` passes on the routed netlist (24 of 109,225 points on random
cycles, all VCRC result bits). The setup and hold items stand under their pending
rows, now with run s1's figures. Own checks on the same database: ``make
check-targets FLOW_VARIANT=s1`` passes (SLVT 4.8%, 8,154 of 168,977 cells;
outline 5.016:1; 53.0% at the floorplan).

Own checks and ECO repairs on the same database
-----------------------------------------------

``make scan-shift FLOW_VARIANT=s1``::

   scan shift: 17 chains, 35578 flops, 71156 flop checks, 39937 scan_out checks, 0 errors
   SCAN PASS

``make fourstate-netlist FLOW_VARIANT=s1``::

   four-state: 16 control outputs checked on 310 clk cycles, 0 unknown samples
   FOURSTATE PASS

``make eco-repair FLOW_VARIANT=s1 NUM_CORES=4`` (the ECO stage's repairs on its own
extraction of ``6_final.odb``, into variant s1_eco, 13 min; its route session was not
run): 40 buffers on 56 slew nets; setup repair from -170.2 to -97.5 ps with 237 cells
resized, stopping with RSZ-0062 at ``u_rx_side.u_ingress.parse_field[10]`` (9
endpoints left); hold repair from -65.2 ps to -7.5 ps, stopping with RSZ-0064 at
``u_tx_side.u_tx_egress.in_bytes_q[3]``; 2,676 nets to route. So sizing alone does not
close the ingress header parse, whose 138 ps of clock skew the repair does not touch.

LVS alone, ``signoff run signoff/swp_port.toml -j 4 -D variant=s1 --only lvs`` (270 s)::

   OPEN  lvs          6 of 7 items passed, 270 s
           fail shorts: 2377 shorts: VDD to VSS to _000021_ to _000349_, pcs_rx_data[176] to
                pcs_rx_data[252], net275 to pcs_rx_data[105], ... and 2372 more

so the first pass's shorts (5,362 in the router's count) reach the GDS as 2,377 traced
shorts, one of them joining VDD and VSS; run j's repaired route had 1,048 (run 037).
DRC was not run.

Data slew at SS (``timing/func/SS/max_slew.rpt``, 594 pins): 200 on the receive queue's
packet array (``g_packet[*]``), 75 on its slots (``g_slot[*]``, clock-gate SE pins
among them), 32 on the transmit egress data register, 229 on unnamed gates; the worst
net, at 0.595 ns, feeds the AND gate ``_235661_`` and three placement buffers
(``place24782`` to ``place24784``) from one driver. Not traced further.

