Full sign-off of run f's first router pass
==========================================

``signoff run signoff/swp_port.toml -j 6 -D variant=f_pass0 --record --out
build/signoff_full_f0``, from commit 315d31a, on ``f_pass0``: a copy of run f's final
database and GDS after the router's first pass, filler cells and ``make final`` (run
023; 55,269 router violations). The power sources were first regenerated from run f's
``bumps.csv`` (commit 315d31a): the committed file still held run e's bump positions.
A first start with the old file was stopped after a minute. The run shared the machine
with placement and clock-tree runs (runs 027 and 028). The worst setup and hold path of each mode and
corner are in ``runs/paths/`` (``flow/scripts/path_excerpts.py`` on this run's folder).

From the run's log::

   PASS  lock, size, design, structure, bench (15 of 15), placement, coverage, equiv
   PASS  crossings    8 of 8 items passed, 1336 s
   OPEN  lvs          6 of 7 items passed, 2577 s
           fail shorts: 2264 shorts: VDD to VSS to _000004_ to _000179_, clknet_0_u_rx_side.u_queue.g_packet[6].gated_clk to ...
   PASS  gatesim      22 of 22 items passed, 3779 s
   OPEN  rtl          3 of 6 items passed, 3842 s
           fail outputs: 2 of 1219 outputs differ from the RTL: xbar_txgnt_vl[3], xbar_txreq_credit[4]
           fail registers: 2495 of 34983 registers' next states differ from the RTL: ...
           fail macros: 1210 of 1362 macro inputs differ from the RTL: ...
           note: 207 registers of the RTL have no partner: u_tx_side.u_vl_arbiter.current_vl_q[1][2], ...
           note: 22 registers of the final netlist have no partner: u_ahb_regs.phase[0], ...
   PASS  power        4 of 4 items passed, 3898 s
   PASS  grid         7 of 7 items passed, 4359 s
   PASS  parasitics   3 of 3 items passed, 5341 s
   FAIL  electrical   10 of 20 items passed, 5341 s
           fail pending/port_buffers: nothing fails under the pending row swp_port:electrical:port_buffers: remove the row
           fail slew/func/SS: 576 pins over; worst place32649/A 0.4935 ns (at most 0.32), ...
           fail slew/func/TT: 387 pins over; worst u_rx_side.u_queue.g_slot[28].value[8]$_DFF_P_/D 0.4832 ns ...
           fail slew/func/FF: 478 pins over; ...   (the same in shift and mbist)
   OPEN  slack        52 of 63 items passed, 5365 s
           fail setup/func/SS: -0.11689 ns (at least 0), u_rx_side.u_queue.walk_offset[1][0]$_SDFF_PN0_/QN to
                u_rx_side.u_queue.fetch_fields[25]$_DFF_P_/D; 247 of 69468 endpoints miss, by 5.947 ns in all
           fail hold/func/SS: -0.045972 ns, ...; 30 of 69466 endpoints miss
           fail hold/func/FF: -0.080476 ns, g_slot[75].value[15] QN to g_slot[73].value[15] SI; 234 of 69466 endpoints miss
           fail hold/shift/FF: -0.080476 ns, ...; 260 of 71834 endpoints miss
   PASS  corners      14 of 14 items passed, 5365 s
   FAIL  ir           2 of 3 items passed, 5514 s
           fail pending/drop/*: nothing fails under the pending row swp_port:ir:drop/*: remove the row
   PASS  macros       15 of 15 items passed, 5593 s
   OPEN  drc          3 of 20 items passed, 6093 s
           fail rule/M9.W.5: 6 of 'Max. width of M9 : 2000nm' at (174.00, 90.66), (574.00, 90.66), (524.00, 40.66) and 3 more
           fail rule/M4.S.2: 216 ..., rule/M4.AUX.3: 152 ..., rule/M4.S.1: 134 ..., rule/M5.S.2: 44 ... and others
   PASS  mutants      2 of 2 items passed, 6232 s

What it settled
---------------

- IR drop passes on run f's grid: the grid solver's own lines read 1.62% on VDD
  (10.2 mV worst, 3.31 mV on average) and 1.47% on VSS (9.27 mV worst) at the workload's
  power on the sign-off's accounting (each macro at its Liberty power plus its stated
  figure), against 2.4%. Run e's grid read 3.51% and 3.21%. The pending row for the drop
  is removed. The figures rest on the macros' stated powers and are estimates.
- The gate-level bench passes all eleven runs on the synthesised and on run f's final
  netlist (22 of 22), ``mbist_defect`` included: the BIST through the TAP runs on all
  eleven macros, and a buffer macro's stuck read bit raises exactly its fail flags, on
  both netlists.
- Port buffers pass: the flow's buffers at the scan ports (run 022) hold. The pending row
  is removed.
- Slew: 576 pins over 0.32 ns at SS (worst 0.4935 ns), mostly scan-enable and data inputs
  of the receive queue's packet slots. On run f's tree with estimated wires
  the same pins read 0.10 to 0.23 ns (``place32649/A`` 0.101 ns, ``g_slot[28].value[8]/D``
  0.229 ns, ``g_slot[8].u_gate.u_cell/SE`` 0.232 ns), two to five times less; the
  extracted net of the first (``net32653``, 27 loads) carries 40.2 fF. So the slew misses
  come with the routed wires of an unrepaired first pass and belong to the ECO stage on
  the routed database, which mended slew on run e with the sign-off's parasitics
  (run 019); a larger slew margin at placement was not tried.
- Setup -116.9 ps and hold -80.5 ps (FF) / -46.0 ps (SS) repeat run 024's timing runs on
  the same database.
- LVS: 2,264 shorts traced in the GDS (run e: 3,826).
- DRC: 17 judged rules broken in the 182 windows drawn, most on M4 (M4.S.2 216, M4.AUX.3
  152, M4.S.1 134 markers); about a tenth of those lie around (140 to 160, 84 to 95) um,
  the hot bin of run 024's violation map. Two rules are not the router's: M9.W.5 (6) and
  M9.S.8 (7, 0.25 um from a landing to the next strap), both at the bumps. Each bump's
  2 um landing (``flow/bumps.tcl``) stood 1 um off its 2 um strap, since the landing's x was computed from the bump column while
  pdngen's straps of run f's denser grid fell elsewhere, so landing and strap made 3 um
  of M9. The landings now go on the straps that pdngen drew (commit 8384010); on a
  floorplan of the committed flow (variant ``bt``) every landing lies exactly on a strap
  and the rail check passes. Run f and the runs built from its floorplan keep the old
  landings.
- ``rtl``: 2 outputs differ (run e: 6), from the arbiter's merged credit and grant
  registers; 207 RTL registers without a partner.

The timing audits behind ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` were
stopped after about 90 minutes, to free memory for the router's run beside it (run
028); run 024 gave their verdicts on the same database. So the run wrote no overall
verdict and nothing to ``runs/signoff.csv`` despite ``--record``, and ``routing``,
``goals``, ``levels``, ``faults`` and ``record`` did not report.

The project's own checks on the same layout (run f's ``6_final.odb``, of which f_pass0
is a copy): ``make check-targets FLOW_VARIANT=f`` passes (SLVT 4.8%, 8,071 of 167,243
cells; core 5.016:1; 52.5% at the floorplan), and ``make ir-check
FLOW_VARIANT=f_pass0`` with this run's activity passes at 1.25 times the workload:
VDD 6.96 mV (1.10%), VSS 6.24 mV (0.99%), each macro at its stated power (80.05 mW at
SS in all, placement-estimated wires for the power); estimates.

Not done here: the router's repair, the ECO stage, and a sign-off of a routed database
without router violations.
