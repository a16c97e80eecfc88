Full sign-off of run j's resumed route
======================================

``signoff run signoff/swp_port.toml -j 10 -D variant=j_resume2 --record --out
build/signoff_full_j2``, from commit 997dcdb, on run j_resume2's final database, GDS and
netlist (run 033: every net routed, 7,752 router violations after one repair step,
antenna clean). The power sources (``signoff/swp_port.sources.toml``) written from
j_resume2's ``bumps.csv`` are identical to the committed file. The ECO stage's repair
session (run 038), synthesis of variant m and the project's own checks ran beside it. The
worst setup and hold path of each mode and corner are in ``runs/paths/``
(``make path-excerpts``).

From the run's log::

   PASS  lock, size, design, structure, bench (15 of 15), coverage, equiv, grid, placement
   OPEN  lvs          6 of 7 items passed, 1618 s
           fail shorts: 1048 shorts: VDD to _003670_ to _004396_ to _010422_, clknet_0_u_rx_side.u_queue.g_packet[22].gated_clk to net27712 to xbar_txd_data[63], ...
   PASS  crossings    8 of 8 items passed, 1862 s
   PASS  gatesim      22 of 22 items passed, 1981 s
   PASS  power        4 of 4 items passed, 2477 s
   OPEN  rtl          3 of 6 items passed, 2700 s
           fail outputs: 4 of 1219 outputs differ from the RTL: xbar_txgnt_vl[3], xbar_txreq_credit[1], xbar_txreq_credit[3], xbar_txreq_credit[4]
           fail registers: 2502 of 34975 registers' next states differ from the RTL: ...
           fail macros: 1210 of 1362 macro inputs differ from the RTL: ...
           note: 217 registers of the RTL have no partner: u_tx_side.u_vl_arbiter.current_vl_q[1][2], ...
   PASS  mutants      2 of 2 items passed, 2987 s
   OPEN  drc          3 of 17 items passed, 3052 s
           fail rule/M4.AUX.3: 40 of 'M4 may not bend' ..., rule/M4.S.1: 38, rule/M4.S.2: 71,
                rule/M5.AUX.3: 2, rule/M5.S.2: 18, rule/M6.S.1: 4, rule/M6.S.2: 8, rule/M7.S.2: 2,
                rule/V3.S.1: 8, rule/V3.S.2: 14, rule/V3.W.1: 8, rule/V4.S.1-2-3: 64, and 2 more
           note: the deck ran on 182 of the die's 910 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 3615 s
   PASS  macros       15 of 15 items passed, 3617 s
   PASS  parasitics   3 of 3 items passed, 3643 s
   OPEN  electrical   10 of 19 items passed, 3644 s
           fail slew/func/SS: 608 pins over; worst u_rx_side.u_queue.g_slot[70].value[11]$_DFF_P_/D 0.9129 ns (at most 0.32)
           fail slew/func/TT: 332 pins over; fail slew/func/FF: 352 pins over (the same in shift and mbist)
   OPEN  slack        52 of 63 items passed, 3670 s
           fail setup/func/SS: -0.087143 ns (at least 0), ahb_haddr[13] to u_ahb_regs.select_high$_SDFFE_PN0P_/D;
                230 of 69467 endpoints miss, by 7.097 ns in all (the same in mbist)
           fail hold/func/SS: -0.046437 ns, u_rx_side.u_queue.head_len[0] QN to g_slot[76].value[0] D; 13 endpoints
           fail hold/func/TT: -0.061339 ns, check_other[14][0] QN to g_slot[59].value[23] SI; 22 endpoints
           fail hold/func/FF: -0.075899 ns, the same path; 102 of 69465 endpoints miss, by 1.258 ns in all
           fail hold/shift/FF: -0.075899 ns; 150 of 71834 endpoints miss
   PASS  corners      14 of 14 items passed, 3670 s

   PASS  exceptions   3 of 3 items passed, 12691 s
   FAIL  clocks       21 of 25 items passed, 12698 s
           fail pending/port_skew/*: nothing fails under the pending row swp_port:clocks:port_skew/*: remove the row
           fail slew/func/TT: 85.587 ps (at most 60), u_ahb_regs.apply_lanes[1]$_DFF_P_/CLK; 31 of 33711 pins over
                (the same in shift and mbist)
   PASS  constrained  26 of 26 items passed, 12698 s
   PASS  sdc          30 of 30 items passed, 12704 s
   OPEN  routing      4 of 39 items passed, 15265 s
           fail rules/Cut_Short/V2: 36 ..., rules/Lef58CutSpacingTable/V3: 271, /V4: 277, /V5: 69, /V6: 35,
                rules/Lef58EolKeepOut/M2: 1056, /M3: 256, /M4: 701, and 23 more in report.json
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL swp_port (not signed off): 21 passed; failed: clocks; open: rtl, routing, drc, lvs, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 4 h 15 min at 10 jobs; the timing audits behind ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` ran single-threaded, one per mode, for about 75
minutes each, and the routing check's tiles came after them. The verdict is FAIL, not
OPEN, only because ``clocks`` found nothing under the port-skew pending row; that row is
now removed. From ``report.json``: 5,986 router-rule violations (``routing``; 0 of
167,208 signal nets open), 307 judged DRC markers, port skew 54.8 ps (limit 55.55 ps),
clock skew 165.5 ps, power 112.9 mW over the workload window (macros 69.9 mW, clock
12.99 mW), 1,378,215 um of wire, utilisation 55.2% with the cells placed, line coverage
99.6% and branch coverage 98.3%, mutants 100% and 90% in control.

What it settled
---------------

- The repair step of run 033 shows in every layout check. LVS traces 1,048 shorts in the
  GDS (run f's first pass: 2,264). The DRC deck, on the same 182 of 910 windows, breaks 14
  judged rules (run f's first pass: 17); the largest counts are M4.S.2 (71 markers, run f
  216), V4.S.1-2-3 (64), M4.AUX.3 (40, run f 152) and M4.S.1 (38, run f 134); the two
  rules left out of the log's list are V5.S.1-2-3 (20) and V6.S.1-2-3 (10). Of the 307
  judged markers, 97 lie at x 120 to 160 um and 73 at x 520 to 560 um, the two hot bins
  of run 033's router report, and 59 at x 360 to 400 um (``drc/violations.txt`` of the
  run, counted by 40 um columns). No M9 rule is broken: run j's floorplan has the bump
  landings on the straps (commit 8384010).
- IR drop passes: the grid solver's lines read 1.64% on VDD (10.3 mV worst, 3.43 mV on
  average) and 1.51% on VSS (9.53 mV) against 2.4%, on the sign-off's accounting of the
  macros' power (estimates; run f: 1.62% and 1.47%).
- The gate-level bench passes all eleven runs on the synthesised and on run j_resume2's
  final netlist (22 of 22), ``mbist_defect`` included.
- Port skew passes on a routed run for the first time: 54.8 ps against 55.55 ps, on run
  j's tree, which predates the macro clock buffers (run 034); the margin is 0.75 ps.
- Clock-pin slew: 85.6 ps at TT (31 pins over 60 ps), the worst
  ``u_ahb_regs.apply_lanes[1]/CLK``. Its leaf net ``clknet_leaf_208_clk_regs`` has 14
  loads over a 27 by 27 um box with its buffer inside it, so it is not the far-buffer form
  that run 036 mended; the other 30 pins and the routed wire of this leaf were not traced.
- Setup: -87.1 ps at SS in ``func`` and ``mbist``, 230 endpoints, TNS -7.10 ns (run f's
  first pass: -116.9 ps, 247 endpoints). The worst path runs from ``ahb_haddr[13]``
  through its port buffer and a hold buffer (``hold35045``, HB4xp67, 144 ps at SS) into
  the address decode of ``u_ahb_regs.select_high``. The input is launched at the
  reference register's clock (604 ps) plus its 550 ps budget, and ``select_high`` is
  clocked at 556 ps, so the input has 449 ps after uncertainty and setup time and uses
  536 ps, 144 ps of them in the hold buffer. That buffer was put in by the tree's hold
  repair for a later-clocked AHB register on the same input (runs 031 and 036: the AHB
  inputs' hold misses after the tree). The two demands on one input net are the AHB
  side of the port-skew item.
- Hold: -75.9 ps at FF (102 endpoints in ``func``, 150 in ``shift``), -46.4 ps at SS;
  all the worst are the receive queue's packet slots ``g_slot[59]`` and ``g_slot[76]``
  (data and scan inputs). The ECO stage's repair session on the same database and its own
  extraction repaired these and left only ``u_ahb_regs.select_table`` (-29.4 ps; run
  038).
- Slew: 608 pins over 0.32 ns at SS, 332 at TT and 352 at FF. The worst 18 are bit 11 of
  the receive queue's slot data (``g_slot[*].value[11]/D``) at 0.90 to 0.91 ns, with the
  buffer ``place25199`` that feeds them at 0.91 ns at its input, so one net before it
  drives a load that is far too large for its driver. The next group (bit 8, 0.50 ns) has
  the same form. The ECO stage's ``repair_design`` found 51 slew nets on the same database
  (run 038). The nets were not traced further.
- ``rtl``: 4 outputs, 2,502 register next states and 1,210 macro inputs differ, and 217
  RTL registers have no partner, the same picture as the synthesised netlist alone (run
  035). The cause is now known (run 039): synthesis merges registers that the RTL writes
  twice with the same next state.
