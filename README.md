# Rivanna-SWP

Rivanna-SWP is one port tile of a 64-port InfiniBand fat-tree switch chip, in
ASAP7 at 900 MHz. It sits between a 400 Gb/s SerDes and PCS on its outer long
edge and the central crossbar on its inner long edge. The receive side checks
the VCRC, stores packets in a 32 KB cut-through buffer of eight SRAM macros,
looks up the output port in a 16,384-entry forwarding table with SEC-DED and
maps SL to VL. The transmit side rewrites the VL, regenerates the VCRC and
sends packets under a VL arbiter gated by the link partner's credits.
Configuration and counters sit behind AHB-Lite; memory BIST runs through an
IEEE 1149.1 TAP.

![routed tile](runs/swp_port_routed.png)

The picture is the GDS of run s2_eco_vt (`make routed-image
FLOW_VARIANT=s2_eco_vt`, run 049): run s2's routed database after the ECO
stage, routed to no router violation, and the threshold-voltage swaps. The placement picture
(`runs/swp_port_place.png`) and the global-route congestion map
(`runs/swp_port_congestion.png`) are run s1's (run 045), which run s2 shares.

The tile is not signed off. The RTL changed with seven mends (commits
00f7de3 to 1025b27, merged by 176b6e9, run 044): the VCRC is InfiniBand's,
the crossbar initialization window ends when `xbar_init_ack` is low at the
pins, a range change applies while the link is down, a read right behind a
write shows only the register's fields, a table entry's weight changes with
its VL, the BIST state crosses to `tck` as a Johnson count, and `test_mbist`
passes one synchronizer that all its users share. A further mend (commit
4c97a39, run 048) resets that count to idle from any state, so that
MBIST_STAT reads 0 after reset in a four-state simulation. Each mend has a
test that fails before it and passes after it.

Variant s2_eco is run s2's routed database (run 047) after the ECO stage
(run 049): the status count's reset as a functional ECO (three AND gates,
`make eco-repair FLOW_VARIANT=s2 SWP_ECO_FUNCTIONAL=mbist_status_reset`),
useful skew, sizing and hold repair, then `make eco-route`, which routed it
to no router violation in one session of two hours. Variant s2_eco_vt is
s2_eco after threshold-voltage swaps on the paths that miss setup (`make
eco-vt FLOW_VARIANT=s2_eco`; no cell moves, no wire changes). The full
sign-off on s2_eco_vt passes `drc`, `lvs`, `equiv` (against the mended
RTL's synthesis), `rtl`, `gatesim` and the other checks listed below, and
misses on setup by 8.4 ps at SS (3 endpoints, the `xbar_rxgnt_tag` input
ports), on hold by 13.5 ps (a scan hop; 1 to 7 endpoints by mode and
corner) and on data slew (98 pins over 0.32 ns at SS), so the tile is not
signed off; see run 049 and `signoff/pending`. Sign-off's `routing`, `sdc`,
`constrained` and `exceptions` pass on s2_eco_vt as well, and `clocks` fails
only on clock-pin slew (run 050).

Run 050 took s2_eco_vt through the ECO stage again (variant s2_eco_vt_eco,
commit 3f81b4d), on sign-off's own parasitics and with the constraints read
again, so that the port budgets count from the register at the mean clock
arrival as sign-off's do: before its route setup read +2.0 ps and hold
+10.0 ps, with 56 new cells and 227 nets to route. Two route sessions
stopped at 130 router violations, their time budget admitting only the two
steps that visit every tile; a third, with 3.5 hours, routed it to no
router violation (the flow's own view after it: setup -5.2 ps, hold
+3.6 ps). Its final report and GDS had not finished when the session ended,
and s2_eco_vt_eco has no sign-off.

`make signoff` now builds the layout that it judges from an empty build
folder (commit da24bb8, run 051): before, it stopped at once on a clean
checkout for want of a rule for the floorplan's `bumps.csv`. Run from a
clean clone on a new machine, its chain (variant `base`, then `base_eco`
and `base_eco_vt`) passed synthesis, placement, the clock tree and global
routing with no overflow (run 051), then in a second session the router's
steps (4 h 10 min; the step list ran out with two violations left, on
clock leaf nets of the receive queue) and the final report and GDS of
`base` and the ECO stage's repair of `base_eco` (run 052). It was
stopped at the start of the ECO stage's route to end the session. The layout that it builds is not run s2_eco_vt's, and
reads far worse: -199.7 ps after the placement repair and -364.5 ps after
the tree on estimated wires (run s1: -23.3 and -26.3 ps), and -668.1 ps,
TNS -254.3 ns, hold -88.9 ps once routed and extracted (run s2: -170.8
ps, TNS -8.36 ns, hold -61.4 ps); the ECO repair left -627.5 ps over
1,037 endpoints, the worst at a clock-gate enable of the receive queue,
with hold at +10.0 ps. The same RTL and scripts give a
different netlist on this machine (156,167 cells for run s1's RTL against
its 156,156), so runs 045 to 050 cannot be rebuilt bit for bit here. No
sign-off has run on the new chain.

## Targets and results

Each row names the run and commit that gave its figure. Figures that rest on
the macros' typical-only timing views and stated macro powers are estimates.
"Run 037" is the full sign-off, `signoff run signoff/swp_port.toml -j 10 -D
variant=j_resume2 --record` from commit 997dcdb, on run j's resumed route
(run 033, variant j_resume2: the RTL of fbc4028, before the mends, and the
flow of commit 77ba5fc up to the router's first pass, then the repair of
commit a15b8db). "Run 047" is `signoff run signoff/swp_port.toml -D
variant=s2` with `--only lvs,routing,antenna` and `--only
slack,clocks,electrical`, from commit 568a94a, on run s2's final database.
"Run 048" is `signoff run signoff/swp_port.toml -D variant=s2_eco` from
commits 16c2327 and later (the RTL of commit 4c97a39): `--only
equiv,rtl,structure,crossings` and `--only gatesim` with `-D
final=6_eco_route1` (the database of the first ECO route session, whose
netlist is the final one's), and `--only slack,electrical` and `--only
lvs,routing` on the final database after the second session.
"Run 049" is the full sign-off, `signoff run signoff/swp_port.toml -D
variant=s2_eco_vt` from commit 462b3f5 (and `-D variant=s2_eco` from commit
771556a), on the ECO of commit 771556a routed to no router violation, with
the threshold-voltage swaps of commit 462b3f5.
"Run 046" is the sign-off on run s1's final database after the
router's first pass, `signoff run signoff/swp_port.toml -j 8 -D variant=s1
--only design,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals`
from commit b9babba, which leaves out `drc`, `lvs` and the bench checks that
`make bench` runs, and `--only lvs` after it.

| target | limit | measured | run |
|---|---|---|---|
| fabric clock, setup, routed | 900 MHz at SS, no violation | sign-off on run s2_eco_vt: -8.4 ps in `func` and `mbist`, 3 endpoints (`xbar_rxgnt_tag[1]` and `[0]` into `u_rx_side.u_queue.grant_tag_select`), TNS -16.4 ps; s2_eco before the swaps: -58.9 ps, 32 endpoints, TNS -0.74 ns; run s2: -170.8 ps, 194 endpoints, TNS -5.39 ns | run 049 (s2_eco_vt, s2_eco); run 047 (s2) |
| hold, routed | no violation at FF and SS | sign-off on run s2_eco_vt: SS -13.5 ps (1 endpoint), FF -12.4 ps (5 in `func` and `mbist`, 7 in `shift`), TT -10.6 ps (2), worst the scan hop `u_tx_side.u_tx_egress.in_data_q[47]` to `u_rx_side.u_queue.g_packet[440].value[26]`/SI; run s2: FF -59.3 ps (445 endpoints) | run 049 (s2_eco_vt); run 047 (s2) |
| ECO repairs on the routed database, before the ECO's routing | no violation | run s2_eco, stage's own extraction: status-count reset as three AND gates, slew repair (41 buffers, no delay cell), useful skew (setup -170.8 to -82.0 ps), sizing to -13.5 ps (`u_rx_side.u_ingress.parse_field[10]`, RSZ-0062), hold -61.4 to -7.6 ps (RSZ-0064 at `u_tx_side.u_tx_egress.in_bytes_q[3]`), 1,055 hold cells, 2,494 nets to route | run 049 (s2_eco, commit 771556a) |
| ECO repairs on sign-off's parasitics, before the route | no violation | run s2_eco_vt_eco: constraints read again (setup 0.0 to -6.8 ps), 6 clock nets to route again, 24 slew buffers, 32 resized, 30 hold buffers and 2 delay cells at the pins the repair left: setup +2.0 ps, hold +10.0 ps, 227 nets to route | run 050 (commit 3f81b4d) |
| ECO route | no router violation | run s2_eco_vt_eco: two sessions (10 and 12 threads, 2.5 and 2.0 h budgets) each stopped after their two whole-design steps at 130 violations; the third (13 threads, 3.5 h, peak 43.0 GB): 2,514, 149, 15, 0; run s2_eco: one session at 11 threads, 2 h, peak 42.5 GB: 8,362 violations after the pass over every tile, then 541, 17 and 0 | run 050 (s2_eco_vt_eco); run 049 (s2_eco) |
| data slew and capacitance, routed | Liberty's 0.32 ns and pin limits | run s2_eco_vt: 98 pins over 0.32 ns at SS (worst `_165955_/B1` 0.470 ns), 67 at TT, 64 at FF; no pin over its capacitance limit; run s2: 562 slew pins at SS | run 049 (s2_eco_vt); run 047 (s2) |
| LVS, routed | clean | run s2_eco_vt and run s2_eco: `lvs` passes, no short and no open (metal and vias traced to the cells' pins; the kit has no LVS deck; macros as their LEF pins); run s2 likewise | run 049; run 047 (s2) |
| DRC, routed | no class of error beyond a stock block's | run s2_eco_vt and run s2_eco: `drc` passes on 182 of the 910 windows (the deck's sample), 181,052 markers in 15 rules that stock blocks break too, not judged; run j: 14 judged rules broken (run 037) | run 049; run 037 (j) |
| detailed routing | routed with no violation | run s2_eco (the ECO, 2,819 nets without wires): 0 router violations after four steps; run s2: the router's first pass left 54,753 violations, six repair steps to 0; sign-off's `routing` passes on run s2_eco_vt (its own check of the LEF rules, 6 of 7 items, the seventh the pending row now removed) and on run s2 | run 049 (s2_eco); run 050 (s2_eco_vt `routing`); run 047 (s2) |
| placement | within about 5% of the period before the route | run s1: -23.3 ps after the placement repair (-212.5 ps before), 52 endpoints, HPWL 1,001,597 um; run p2 (RTL before the mends): +5.2 ps | run 045 (s1); run 041 (p2) |
| global routing | no overflow | run s1: none, 28.55%, 1.807 m; run p2: none, 28.21%, 1.775 m | run 045 (s1); run 042 (p2) |
| setup and hold after the clock tree, estimated wires | no violation at SS and FF | run s1: setup -26.3 ps, TNS -0.28 ns, hold -18.0 ps (`u_ahb_regs.select_low`, RSZ-0064); run p2: -16.7 ps, -0.21 ns, -9.1 ps | run 045 (s1); run 042 (p2) |
| clock-pin slew after the clock tree, estimated | 60 ps at TT | run s1: 0 of 36,334 pins over, worst 44.4 ps (`make clock-tt`); run p2: 0 of 35,815, worst 45.7 ps | run 045 (s1); run 042 (p2) |
| port skew after the clock tree, estimated | port registers within 55.55 ps of their mean clock | run s1: latest 34.3 ps over the mean at TT (530.3 against 496.1 ps, `u_tx_side.u_vl_arbiter.queue_count[1][1]`); run p2: 49.1 ps | run 045 (s1); run 042 (p2) |
| clock and constraint checks, routed | `clocks`, `sdc`, `constrained`, `exceptions` pass | runs s2_eco_vt and s2_eco: `sdc` 30 of 30, `constrained` 26 of 26 and `exceptions` 3 of 3 pass; `clocks` 21 of 24: port skew passes, clock-pin slew fails (10 pins over 60 ps at TT, worst 103.34 ps, the leaf net of `g_slot[23]` with a 25 um M3 detour below its sinks); run s1: the same, 105.04 ps | run 050 (s2_eco_vt); run 049 (s2_eco); run 046 (s1) |
| `rtl`: netlist against the RTL | outputs, registers and macro inputs equal | run s2_eco_vt: `rtl` passes (24 of 109,225 points on random cycles) and `equiv` against the mended RTL's synthesis passes (6 of 6); run s1: the synthesised, tree and routed netlists pass | run 049 (s2_eco_vt); run 046 (s1) |
| static IR drop, sign-off | 2.4% at the workload's power | runs s2_eco and s2_eco_vt: `ir` passes (2 of 2; run 049); run s1: VDD 1.65% (10.4 mV), VSS 1.69% (10.6 mV), `ir` passes; run j: 1.64% and 1.51%; each macro at its Liberty power plus the stated figure; estimates | run 049 (s2_eco); run 046 (s1); run 037 (j) |
| static IR drop, own check | 3% at 1.25 times the workload | run j: VDD 1.38% (8.66 mV; 1.10% at 1.0 x), VSS 1.09% (6.86 mV); estimates | `make ir-check FLOW_VARIANT=j_resume2` with run 037's activity (commit 997dcdb) |
| gate-level bench, BIST through the TAP on all eleven macros | passes on the synthesised and final netlists | run s2_eco_vt (the mended RTL's synthesis and the final netlist): all eleven runs pass on both (22 of 22); run s1: 22 of 22 on the synthesised and tree netlists | run 049 (s2_eco_vt); run 046 |
| scan shift through every chain | every flop shifts | run s1: 17 chains, 35,578 flops, 71,156 flop checks and 39,937 scan-out checks, 0 errors | `make scan-shift FLOW_VARIANT=s1` (run 046) |
| four-state reset | no control output unknown after reset; MBIST_STAT reads idle after reset, then busy (and done on the RTL) | RTL (`make fourstate`, in CI): idle, busy and done read, 16 outputs over 22,833 cycles, 0 unknown samples; run s2_eco_vt's final netlist (`make fourstate-netlist FLOW_VARIANT=s2_eco_vt`): idle and busy read, 16 outputs over 1,430 cycles, 0 unknown samples; the RTL before commit 4c97a39 reads 13 unknown bits | run 049 (s2_eco_vt); run 048 |
| SLVT share | at most 28% of cells | run s2_eco_vt: 4.9% (8,288 of 170,137, the VT ECO's count); run s1: 4.8% (8,154 of 168,977) | run 049 (`make eco-vt`); `make check-targets FLOW_VARIANT=s1` (run 046) |
| outline | about 5:1 at 52% utilization | core 636.55 x 126.90 um (5.016:1), die 640.61 x 131.32 um (0.0841 mm2); 53.0% at the floorplan, 55.7% routed without fillers | `make check-targets FLOW_VARIANT=s1` (run 046) |
| throughput and latency goals | 460 Gb/s each way, a decision and a grant a cycle, at most 8 cycles to request | 460.85 Gb/s each way; one forwarding decision and one arbiter grant a cycle; 6 cycles from header to crossbar request (at most 8) | `make bench` on commit eb471c3 (run 044); `goals` 5 of 5 in run 037 |
| size | 144,000 logic cells at most (1.5 x 96,000) | 143,417 logic cells, buffers and ties aside, 35,604 registers; `size` passes | `signoff --only size -D variant=s1` (run 044) |
| power | reported | run j: 112.9 mW at SS over the workload window on the sign-off's accounting (macros 69.9 mW, clock 13.0 mW, leakage 3.6 mW); an estimate | run 037 |
| coverage | 90% lines and branches | passes (`coverage`, 3 of 3), in CI | `make bench` on commit eb471c3 |
| mutants | 85% of 30, 70% of 20 in control | passes (`mutants`, 2 of 2); survivors 92 and 100 only | `make bench` on commit eb471c3 |

## What is closed and what is open

As of the commit that carries this text. The whole of `.ci/run` passed on a
clean clone of commit da24bb8, with an empty HOME and 4 threads, in 76
minutes beside the layout chain of run 051; the commits after it change
only `README.md`, `runs/`, `signoff/pending` and a comment in the
`Makefile`. It passed before on a
clean clone of commit 1e3a8ba, in 57
minutes beside the ECO's repair session, and on clean clones of
commits 4c97a39 (64 minutes), 2e6a351 (48 minutes) and b9babba (47
minutes). The later commits change the ECO stage (`flow/eco.tcl`), add the
VT ECO (`flow/eco_vt.tcl`, `flow/scripts/vt_swap.tcl`) and the `eco-repair`
and `eco-vt` targets of the `Makefile`, and change `runs/`, `README.md` and
`signoff/pending`, which CI does not run apart from reading the `Makefile`.
On a clean clone of commit 462b3f5, `make -n ci` and `make fourstate` were
run with an empty HOME and passed. Commit 3f81b4d changes the ECO stages
and the `eco`, `eco-repair` and `eco-route` targets; on a clean clone of it
`make -n ci` passed with an empty HOME; `.ci/run` itself was not run on it,
and the commits after it up to da24bb8 change only `README.md`, `runs/`
and `signoff/pending`. The figures of runs 033 to 052 come from the commits
that their records and the table name.

Closed:

- Specification, interface specification with every collision outcome, review
  table (R1 to R29) and integration notes, in `doc/`.
- Murphi models of the link credits, the crossbar contracts, the receive
  buffer (with a link that drops between packets) and the arbiter loop
  (`make model`), each with seeded faults that must fail.
- The whole RTL at full size with `NUM_VLS` = 4, with the seven mends of run
  044 and the status-count reset of run 048 (commit 4c97a39), whose
  four-state test runs in CI (`make fourstate`). The top-level bench passes all eleven runs under `signoff`; coverage
  and mutants pass and run in CI.
- The committed flow on the current RTL through synthesis, placement, the
  clock tree and global routing with no overflow (run s1, run 045), and its
  detailed routing to no router violation (run s2, run 047).
- The ECO stage on run s2 with the status-count reset as a functional ECO,
  routed to no router violation (variant s2_eco), and the VT swaps on it
  (variant s2_eco_vt), run 049. The full sign-off on s2_eco_vt passes
  `size`, `structure`, `design`, `bench`, `coverage`, `equiv`, `gatesim`,
  `rtl`, `crossings`, `parasitics`, `corners`, `power`, `macros`, `grid`,
  `placement`, `mutants`, `ir`, and `drc` and `lvs` apart from their
  pending rows, which nothing failed under and which are removed. On
  s2_eco, `sdc` (30 of 30), `constrained` (26 of 26) and `exceptions` (3 of
  3) pass as well, and on s2_eco_vt `routing`, `sdc`, `constrained` and
  `exceptions` pass (run 050; `goals` needs the bench's figures and was not
  in that run).
- The full pass on run j, the RTL before the mends (runs 029 to 033 and 037):
  scan flops swapped before the floorplan and stitched by location, then again
  within clock leaves after the tree (16 `clk` chains and one `tck` chain; no
  chain changes clock, so none has a lockup latch); the clock tree from the
  project's hooks; global and detailed routing, filler cells, GDS and the
  hand-off netlist; the full `signoff run` in `func`, `shift` and `mbist` at
  SS, TT and FF (run 037).
- On run s1 (current RTL), the sign-off's `size`, `structure`, `design`,
  `placement`, `equiv`, `grid`, `rtl`, `crossings` (the `test_mbist`
  synchronizer and the BIST state count among them), `power`, `macros`,
  `parasitics`, `corners`, `ir`, `sdc`, `constrained` and `exceptions` pass
  (run 046), and `gatesim` passes on
  its synthesised and tree netlists (run 045).
- Own checks, each seen to fail on a bad input in `tests/cases/`: SLVT
  share, outline and utilization (`make check-targets`, on run s1), static IR
  at 1.25 times the workload (`make ir-check`, on run j), scan shift through
  all 17 chains and the four-state reset (`make scan-shift`, `make
  fourstate-netlist`, on run s1: 35,578 flops, 0 errors; 16 outputs, 0
  unknown samples), and the rail feeds on the floorplan (`make check-rails`,
  in CI).
- The pin-contact check (`make pin-contacts`, and inside every resumed route).
- `levels` and `faults` have nothing to judge (one level; no project fault
  listed).

Open, each with its row in `signoff/pending` unless said otherwise:

- Setup: the sign-off on run s2_eco_vt misses by 8.4 ps at SS on three
  endpoints, the `xbar_rxgnt_tag` input ports into
  `u_rx_side.u_queue.grant_tag_select` (run 049). Before its VT swaps, run
  s2_eco missed by 58.9 ps on 32 endpoints, led by the input port
  `xbar_rxgnt_vl[3]` and the AHB address decode behind `ahb_haddr[7]`; the
  ECO stage's sizing, with the flow's dont-use list, left
  `u_rx_side.u_ingress.parse_field[10]` 13.5 ps short before its route. The
  input-port misses come from the port budget's reference register: the
  flow's SDC keeps the one that the tree step chose on estimated wires,
  while sign-off takes the register at the mean arrival on its own timing
  (run 050). Run 050's ECO (s2_eco_vt_eco), which reads the constraints
  again on sign-off's parasitics, read +2.0 ps before its route and -5.2 ps
  on its own extraction after it; it has no sign-off. The ECO stage's repairs time the nets that they create
  without wires until the route; only the VT swaps (`make eco-vt`) work on
  the routed and extracted database.
- Hold: -13.5 ps at SS, -12.4 ps at FF and -10.6 ps at TT on run s2_eco_vt,
  1 to 7 endpoints by mode and corner, the worst a scan hop with no cell
  between the registers (`in_data_q[47]` to `g_packet[440].value[26]`/SI),
  whose capture register is clocked 41 ps later through its clock gate.
  Run 050's ECO put an HB2xp67 on it in its hold repair and read +10.0 ps
  at FF over the design before its route and +3.6 ps on its own extraction
  after it; it has no sign-off. The VT ECO's hold rounds
  (one flavour slower on hold paths) are off by default: on s2_eco they took
  setup to -1478 ps for a cause not found (run 049).
- Data slew: 98 pins over 0.32 ns at SS on run s2_eco_vt (67 at TT, 64 at
  FF), the worst 0.470 ns at `_165955_/B1`, behind a BUFx2 that drives
  39.8 fF; the ECO stage of run 049 had read its own extraction, which
  shows fewer misses than sign-off's. Run 050's ECO, on sign-off's
  parasitics, buffered 46 nets at a 10% margin; not signed off; run s2
  had 562 at SS (run 047).
- Clock-pin slew: runs s2_eco_vt and s2_eco have 10 clock pins over 60 ps
  at TT, the worst 103.34 ps at `u_rx_side.u_queue.g_slot[23].value[4]`
  (runs 050, 049), as run s1 after routing (105.04 ps, run 046); its tree read
  none over 60 ps on estimated wires (run 045). The worst leaf net runs
  142 um with a 25 um M3 detour 20 um below its sinks. Run 050's ECO
  rerouted the six clock nets over 60 ps and the router took the same path
  again, so the detour comes from the global route through the packet
  array; splitting the net's sinks between two drivers is untried. The
  port-skew items of `clocks` pass.
- `make signoff` from an empty build folder (runs 051 and 052): the chain
  for `base_eco_vt` has not run to its end. Variant `base` has its final
  GDS with two router violations left after the last of the router's
  steps (a short on M6 between two clock leaf nets of
  `u_rx_side.u_queue.g_slot[8]` and `[74]`, and M3 spacing between VDD
  and the clock leaf net of `g_packet[128]`); the ECO stage's route fails, and with it `make
  signoff`, if any violation is left, and whether it clears them has not
  been seen. The chain was stopped at the start of the ECO stage's
  route of `base_eco`, after its repair (setup -627.5 ps over 1,037
  endpoints, hold +10.0 ps, on the flow's own extraction). On this machine it builds a layout other than run
  s2_eco_vt's, whose placement (-199.7 ps, 431 endpoints), tree (-364.5
  ps, TNS -82.9 ns, at the clock-gate enable of
  `u_rx_side.u_queue.g_slot[42]`) and route (-668.1 ps, TNS -254.3 ns,
  hold -88.9 ps on its own extraction) miss by far more than run s1's and
  s2's, and whose tree, global routing and detailed routing took 75
  minutes, 66 minutes and 4 h 10 min against run s1's 16 and 13 minutes
  and run s2's 3 h 44 min. The causes were not traced. `runs/signoff.csv`
  still holds run 037's figures.
- The ECO variant s2_eco_vt_eco is routed with no router violation (run
  050, third route session; the first two, on too short a budget, stopped
  at 130), but its final report, GDS and sign-off have not run.
- The ECO stage (`flow/eco.tcl`; `make eco`, `make eco-repair`, `make
  eco-route`, with `SWP_ECO_ROUTE_FROM` to resume a route session) and the
  VT ECO (`flow/eco_vt.tcl`, `make eco-vt`) are not part of CI. The tree
  step runs the same useful skew from commit 568a94a on; run s1's tree,
  which runs s2, s2_eco and s2_eco_vt share, was built before it. The
  functional ECO `flow/scripts/eco_mbist_status_reset.tcl` is needed only
  by layouts synthesized before commit 4c97a39.
- Metal fill: none is inserted; the platform has no fill configuration.
- IR accounting, stated here because it differs: the sign-off counts each
  macro at its Liberty power plus the stated figure, while the requirements
  count the stated figure alone; both readings rest on the macros' stated
  powers, so they are estimates.
- Surviving mutants 92 and 100 (the sign-off's mutant notes and
  `tb/README.rst`): neither changes a port result that the interface
  specification defines. The `mbist_defect` run exercises only the buffer
  collars' fail path, not the table's or the map's.
- Weaknesses found and not tested (not in `signoff/pending`): a link drop of
  only a few cycles can show, for a VL with no pending range change, FCCL =
  old ABR + limit as the link returns, because ABR takes about four cycles to
  clear; the new receive-buffer model run with a link that drops
  (`swp_rx_buffer_link`) has no seeded fault of its own; the BIST state test
  needs a delay injected at the synchronizer, so it is a unit-bench test, not
  a port test; the four-state test's done read comes about 1 us after the
  run ends, so it also fails on a run that is more than about 1 us late, and
  its `rtl` mode (Icarus reading the RTL itself) does not compile, as before;
  on layouts synthesized before commit 4c97a39 (runs s1 and s2) the four-state
  netlist test now fails on MBIST_STAT, as it must.
- The tile is three times the planned 48,000 instances (143,417 logic cells);
  the 512-entry packet array and its read selection set the size, and the
  size check passes with under 0.5% to spare.
- Earlier runs: the databases of runs e, f, j and p2 were lost with the build
  folder when the machine changed; their figures stand in their records.

## RTL changes after the freeze

RTL freeze was declared on the RTL of commit fbc4028. The seven mends of run
044 changed `rtl/` after it, each for a test that failed, named in its commit
message, and the interface specification changed with them (VCRC, region
apply rule, initialization window, BIST capture states, `test_mbist`
synchronizer). Commit 4c97a39 then gave the BIST status count a constant
reset value, for the four-state test that read MBIST_STAT unknown, and the
interface specification states what a capture can show just after a reset. From here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit message. The synthesis
script's change of commit 8bb205a (duplicate registers kept apart, for the
`rtl` check) changes the netlist but not the RTL.

## Sign-off

`signoff run signoff/swp_port.toml` (`make signoff`) is the sign-off. `make
signoff` builds what it judges: with no `FLOW_VARIANT` it judges
`base_eco_vt`, the end of the committed layout chain, and builds that
variant's GDS first if it is missing (`make layout`): the flow from the RTL
into variant `base` (synthesis to global routing, the router's steps from the
global route until no violation is left or the step list ends, the final
report and GDS), the ECO stage on it (whose route fails the chain if a
router violation is left)
into `base_eco`, and the threshold-voltage swaps into `base_eco_vt`. A stage
whose database exists is taken as it stands, so a stopped chain goes on from
its last whole stage. The stages' times in runs 045, 047 and 049 add up to about eight and a
half hours at 11 to 12 threads, before the sign-off's own two to three
hours; on this machine the tree and global routing of run 051 took five
times as long as run s1's, the router's steps of run 052 took 4 h 10
min, and the router needs about 48 GB at 11 threads. `make signoff FLOW_VARIANT=NAME` judges NAME instead,
built the same way from its name. `runs/signoff.csv`, which sign-off's
`record` check compares with, still holds run 037's figures (run j, the RTL
before the mends): no full sign-off of the current RTL has been recorded.

The tile is one level, so the timing that `signoff` runs on the flat layout is the
tile's own, with no abstracts of lower blocks. Items that fail go in
`signoff/pending` with their figure and cause; the targets that `signoff` does
not measure (SLVT share, the 5:1 outline, utilization and IR at 1.25 times the
workload) are checked by `tests/targets/run.sh`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the tile, one module per file |
| `tb/` | top-level testbench, reference model and models of the link partner, crossbar, AHB master and TAP; `tb/unit/` unit benches; `tb/macros/` our simulation models of the three macros |
| `formal/` | Murphi models of the link credits, crossbar contracts, receive buffer and arbiter |
| `constraints/` | SDC by mode (`func`, `shift`, `mbist`) and for the flow |
| `flow/` | ORFS configuration and our Tcl hooks: floorplan, macro and pin placement, power grid with bumps, scan swap and stitch, checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface specification, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | scan shift and four-state tests; `tests/cases/` inputs that the project writes |

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, and the
installed `signoff` command, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off. `make model` needs Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `.ci/run` (`make ci`) | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, the rail feed check with its bad input, and the SLVT, outline and utilization check |
| `make bench` | the top-level bench under `signoff` |
| `make synth floorplan place` | the flow through detailed placement, in `build/flow` |
| `make report-place`, `make report-routed` | placed timing on estimated wires, and routed timing on the flow's extraction of `6_final`, with the worst setup and hold paths; reports, judging nothing |
| `make cts global-route final` | clock tree, global routing, and the final report with GDS, each from the stage before it |
| `make route-steps` | detailed routing from the global route: the router's first pass and its repair steps in one session, within `SWP_REPAIR_HOURS`, writing the checkpoint `5_2_route_repair.odb`, then filler cells (`flow/route_repair.tcl`) |
| `make route-repair` | the repair steps on a routed database (`SWP_REPAIR_FROM`, the first pass's by default, or the checkpoint), then filler cells |
| `make route` | the stock route stage: global routing and the router's first pass only |
| `make pin-contacts`, `make pin-contacts-case` | wire contacts on pins away from their access points, on a routed database (`PIN_DB`, the router's checkpoint by default), which stop a resumed router with DRT-1231; and an access point moved, which must fail |
| `make clock-tt` | a report, judging nothing: clock-pin slew and the port registers' clock spread at TT on a tree (`CLOCK_DB`, the tree's database by default), with estimated wires |
| `make eco` | the ECO stage on the routed database, into a variant of its own: macro clock buffers and centred leaf buffers on an older tree, port buffers, slew repair, useful skew at capture registers (`flow/scripts/useful_skew.tcl`), setup and hold repair on extracted wires; it routes in steps within `SWP_ECO_ROUTE_HOURS` |
| `make eco-repair`, `make eco-route` | the same stage in two sessions: the repairs up to `6_eco_placed.odb`, which can run beside other work, then the router from it on its own, with the final report and GDS. `SWP_ECO_SPEF_DIR` gives sign-off's parasitics (one file a corner), `SWP_ECO_SDC=1` reads the constraints again on them, `SWP_ECO_CLOCK_SLEW_PS` routes again the clock nets with a pin over that slew, `SWP_ECO_SLEW_MARGIN` is the slew repair's margin, and `SWP_ECO_HOLD_PAD=1` puts delay cells at the pins that the hold repair leaves (`flow/scripts/hold_pad.tcl`) |
| `make eco-vt` | threshold-voltage swaps on a routed database (`FLOW_VARIANT`'s final database and extraction) into variant `FLOW_VARIANT`_vt: cells on the paths that miss setup one flavour faster where 10 ps of hold stays at their pins; no cell moves and no wire changes; then the final report and GDS (`flow/eco_vt.tcl`, `flow/scripts/vt_swap.tcl`; the hold rounds only with `SWP_VT_HOLD_ROUNDS`; `SWP_VT_SPEF_DIR`, `SWP_VT_SDC` and `SWP_VT_SETUP_TARGET` as for the ECO stage, written in commit 3f81b4d and not yet run) |
| `make layout` | `FLOW_VARIANT`'s final database and GDS, and before it each variant that it is made from: `NAME_vt` by `make eco-vt` on NAME, `NAME_eco` by `make eco-repair` and `make eco-route` on NAME, any other name by the flow from the RTL (`make place`, `cts`, `global-route`, `route-steps`, `final`); a stage whose database exists is not run again; route budgets `LAYOUT_ROUTE_HOURS` (10) and `LAYOUT_ECO_ROUTE_HOURS` (6) |
| `make signoff` | the full sign-off, in `build/signoff_full`, on `base_eco_vt` or on the `FLOW_VARIANT` given, after `make layout` for it where its GDS is missing |
| `make path-excerpts` | the worst setup and hold path of each mode and corner from that run, into `runs/paths/` |
| `make check-targets`, `make ir-check`, `make targets-cases` | our checks of SLVT share, outline, utilization and IR at 1.25 times, and their bad inputs |
| `make check-rails`, `make check-rails-case` | every row's M1 and M2 rails fed by via stacks from M5 straps that reach M6, at least every 12 um, and a rail with its stacks removed, which must fail |
| `make gatesim` | the bench on the synthesised and final netlists under `signoff --only gatesim` |
| `make scan-shift`, `make scan-shift-case` | scan shift through every chain on a netlist written from the final database (`SIM_DB` picks another), and a closed clock gate, which must fail |
| `make fourstate-netlist`, `make fourstate-netlist-case` | the four-state reset test on that netlist, and an output fed from an unknown input, which must fail |
| `make congestion-map`, `make routed-image` | the global-route congestion map and the routed layout picture in `runs/` |
| `make model` | the Murphi models and their seeded faults |
| `tb/unit/run.sh`, `run_rx.sh`, `run_tx.sh` | unit benches |
| `tests/scan/run.sh`, `tests/fourstate/run.sh` | scan shift through every chain, and the four-state reset test |
