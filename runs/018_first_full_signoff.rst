First full sign-off of the tile (run e)
=======================================

``make signoff FLOW_VARIANT=e NUM_CORES=12`` ran ``signoff run`` on run e's
final database and GDS (run 017: the router's first pass, filler cells and GDS from
``make final``), with commit a7c0fba's configuration and ``patience = 2``.
The worst setup and hold path of every mode and corner are in
``runs/paths/`` (``make path-excerpts``). The own checks ran on the same
database. The run had not ended when this record was written: clocks, sdc,
constrained, exceptions, routing, goals, record, levels and faults were still
running after 85 minutes.

From the run's log (``build/signoff_full``)::

   PASS  lock, size, design, structure, bench, coverage, grid, equiv, placement
   PASS  crossings    8 of 8 items passed, 1165 s
   PASS  gatesim      20 of 20 items passed, 1570 s
   FAIL  lvs          6 of 7 items passed, 1618 s
           fail shorts: 3826 shorts: xbar_txd_data[146] to xbar_txd_data[52], ...
   PASS  mutants      2 of 2 items passed, 1938 s
   FAIL  rtl          3 of 6 items passed, 2485 s
           fail outputs: 6 of 1219 outputs differ from the RTL: xbar_txgnt_vl[3], xbar_txreq_credit[0], ...
           note: 974 registers of the RTL have no partner: u_rx_side.u_queue.walk_offset[7][4], ...
           note: 761 registers of the final netlist have no partner: _264824_, _264825_, ...
   FAIL  drc          3 of 20 items passed, 2810 s
           note: the deck ran on 182 of the die's 910 windows; --seed draws others
   PASS  power        4 of 4 items passed, 3395 s
   PASS  macros       15 of 15 items passed, 3672 s
   PASS  parasitics   3 of 3 items passed, 3826 s
   FAIL  electrical   9 of 19 items passed, 3827 s
           fail slew/func/SS: 594 pins over; worst _205650_/A 0.4297 ns (at most 0.32), ...
           fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_in[16], ...
   FAIL  slack        52 of 63 items passed, 3843 s
           fail setup/func/SS: -0.075488 ns (at least 0), u_rx_side.u_queue.walk_offset[1][19]$_SDFF_PN0_/QN
                to u_rx_side.u_queue.fetch_fields[22]$_DFF_P_/D; 212 of 69436 endpoints miss, by 5.229 ns in all
           fail hold/func/FF: -0.011461 ns (at least 0), ...; 30 of 69434 endpoints miss
           fail hold/shift/FF: -0.029875 ns (at least 0), ...; 84 of 71809 endpoints miss
   PASS  corners      14 of 14 items passed, 3843 s
   FAIL  ir           0 of 2 items passed, 3944 s
           fail drop/VDD: 3.5135 % (at most 2.4), 22.1 mV at u_rx_side.u_lookup.u_map.u_macro (40.244, 65.472)
           fail drop/VSS: 3.2108 % (at most 2.4), 20.2 mV at u_rx_side.u_lookup.u_map.u_macro (40.244, 65.472)

Own checks on ``6_final.odb`` of run e::

   PASS slvt_share: 4.7% SLVT (7810 of 167316 standard cells; ...; at most 28%)
   PASS outline: core 636.55 x 126.90 um, 5.016:1 (5:1 within 0.2); die 640.61 x 131.32 um, 0.0841 mm2
   PASS utilization: 52.5% at the floorplan (...; 52% within 2 points)
   PASS ir_drop_VDD: 14.55 mV, 2.31% of 0.63 V at 1.25 x the workload power (11.64 mV, 1.85% at 1.0 x)
   PASS ir_drop_VSS: 14.38 mV, 2.28% of 0.63 V at 1.25 x the workload power (11.50 mV, 1.83% at 1.0 x)
   scan shift: 17 chains, 34861 flops, 69722 flop checks, 39124 scan_out checks, 0 errors
   four-state: 16 control outputs checked on 310 clk cycles, 0 unknown samples

Diagnosis, one miss at a time (each stands in ``signoff/pending``):

- Routing, LVS and DRC: the router's first pass only (run 017).
- Setup: -22.5 ps after the tree became -75.5 ps after the first pass, on the
  receive queue's walk-offset to fetch-field paths; the ECO stage has not run.
- Hold: a few endpoints in every mode, up to -29.9 ps at FF in shift.
- Slew: 374 of the 594 pins are scan-enable pins. The restitch of run 014
  moves chain hops within leaves but leaves the scan-enable net's buffering
  as the placement's repair made it.
- Port buffers: the stitch connects chain ends to the 14 scan ports directly.
- IR: the sign-off's worst node is at the forwarding map's register-file
  macro (stated 1 mW). The project's own IR check, the flow's grid solver fed
  at the same bumps, reads 1.85% on the same database. The cause of the
  difference (how each loads the macro's current, via resistance, or the
  solver) is not yet found; until it is, the own check is no stand-in for
  the sign-off's item.
- rtl: the netlist equals the synthesised one (``equiv``), and the gate-level
  bench passes, but 761 flops of the synthesised netlist carry generated names
  (``_264824_`` takes ``u_rx_side.u_queue.start_read_next[0]``), so 974 RTL
  registers have no partner and the comparison with the RTL is incomplete.
  ``_264824_`` is, by its input, the receive queue's ``start_read``
  (``start_read <= start_read_next`` in the RTL), which also addresses the
  start FIFO's read (``start_fifo[start_read_next]``): likely synthesis folded
  the register into the memory's read port and mapped it back to flops under
  generated names. Whether any reported difference is real is not yet shown.
