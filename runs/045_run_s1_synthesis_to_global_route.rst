Run s1: the mended RTL from synthesis to global route
=====================================================

Variant s1 is the committed flow on the RTL of the seven mends (run 044), commit
176b6e9 for the RTL and the flow, with the clock-sink repair of commit aaa8104 for the
tree step, on a new machine of 15 cores::

   make synth FLOW_VARIANT=s1 NUM_CORES=12          11 min 42 s
   make place FLOW_VARIANT=s1 NUM_CORES=12          22 min
   make cts FLOW_VARIANT=s1 NUM_CORES=12            15 min 40 s, 4.2 GB
   make global-route FLOW_VARIANT=s1 NUM_CORES=12   13 min 21 s

Synthesis and placement
-----------------------

Synthesis gives 156,156 cells, 143,417 logic cells for the size check (run p2: 142,661)
and 35,604 registers (35,086), 512 more for the arbiter's registered weights. The
placement repair took setup from -212.5 ps to -23.3 ps (52 endpoints; run p2 +5.2 ps),
and HPWL after detailed placement is 1,001,597 um (run p2 967,089). ``make report-place
FLOW_VARIANT=s1`` (both corners, estimated wires)::

   Design area 42955 um^2 53% utilization.
   cells 154781, SLVT 5545 (3.6%)
   worst slack max -18.8   tns max -102.8   worst slack min -9.1   tns min -184.8
   -18.8  15  u_rx_side.u_lookup.u_map.u_macro/rdata_out[49]     u_rx_side.u_queue.xbar_rxreq_ovl[1]
   -15.2  23  u_rx_side.u_ingress.crc_bytes[4]                   u_rx_side.u_ingress.parse_field[3]
   -14.4  16  u_rx_side.u_queue.candidate_valid                  u_rx_side.u_queue.walk_offset[0][5]
    -8.9  14  u_reset_sync.synced                                u_tx_side.u_tx_credit.pcs_fc_tx_fctbs[1]

None of the worst paths runs through logic that the mends added: the map read into the
request's output VL, the ingress header parse behind the VCRC byte register, the
queue walker and the synchronous reset tree into the FCTBS registers were all present
before, and the placement moved them. They were not traced further in this run.

Clock tree
----------

The first tree step stopped in the project's hook with STA-2204: the tree builder had
left the clock pin of one clock gate, ``u_rx_side.u_queue.g_packet[37].u_gate.u_cell``,
unconnected (every clock pin was connected in ``3_place.odb``; the builder's report
counts 752 sinks on the macro-side net for 751 clock gates). The tree step now lists
every clock sink before the tree and joins a sink left unconnected to the leaf net of
the nearest sink of its kind on the same root (commit aaa8104)::

   swp: 36333 clock sinks recorded before the tree
   swp: u_rx_side.u_queue.g_packet\[37\].u_gate.u_cell/CLK was left unconnected by the tree,
        joined to clknet_leaf_120_clk of u_rx_side.u_queue.g_packet\[32\].u_gate.u_cell, 0.4 um away
   swp: 1 clock sinks reconnected after the tree

The step's closing figures (SS setup, FF hold, estimated wires)::

   worst slack max -26.3   tns max -282.5   worst slack min -18.0   tns min -68.9
   (run p2:        -16.7           -214.1                   -9.1            -11.4)

Setup repair worked on the worst 20% of 598 failing endpoints and ended at -26.0 ps
(``u_rx_side.u_ingress.parse_field[10]``); the hold repair inserted 39 buffers and
stopped with RSZ-0064 at ``u_ahb_regs.select_low`` (-18.0 ps), the AHB decode registers
of runs j, k2 and p2. SLVT share 4.8% (8,154 of 168,971 cells).

``make clock-tt FLOW_VARIANT=s1`` (TT, estimated wires, a report)::

   clock report TT: 36334 clock pins, 0 over 60 ps, worst 44.4 ps at u_mbist_sync.stage$_SDFF_PN0_/CLK
   clock report TT: 6259 port registers, mean clock 496.1 ps, earliest 471.4 ps
   (u_tx_side.u_tx_egress.pcs_tx_data[177]$_DFF_P_), latest 530.3 ps
   (u_tx_side.u_vl_arbiter.queue_count[1][1]$_DFFE_PP_): 24.6 ps under and 34.3 ps over the mean

so no clock pin is over 60 ps and the latest port register stands 34.3 ps over the
mean (run p2 49.1 ps), inside the 55.55 ps port-skew limit on estimated wires.

Global route
------------

No overflow, 28.55% of the capacity used, 1,806,593 um of wire (run p2: none,
28.21%, 1.775 m). The congestion map (``runs/swp_port_congestion.png``) is this run's.

Netlist checks on the tree
--------------------------

``signoff run signoff/swp_port.toml -j 3 -D variant=s1 -D final=4_cts --only
gatesim,rtl`` (the tree's database standing in for the final one, beside the router)::

   PASS  rtl          7 of 7 items passed, 999 s
           note: compared only with scan_en = 0
           note: not a full proof: 24 of 109225 compare points rest on 20000 random cycles
                 (u_rx_side.u_vcrc.out_crc[11], u_rx_side.u_vcrc.out_crc[12], ... and 21 more)
   PASS  gatesim      22 of 22 items passed, 1172 s

So the eleven bench runs, the new checks of run 044 among them, pass on the
synthesized netlist of the mended RTL and on the tree's netlist (scan stitched,
clock tree and repairs in), and the tree's netlist matches the RTL in outputs,
registers and macro inputs. The 24 points left to random cycles are VCRC result bits.

Not done: the setup paths after the tree were not traced, and global-route timing was
not read; detailed routing started from this database at once (run 046).
