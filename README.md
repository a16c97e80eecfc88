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

The picture is the GDS of run s2_eco (`make routed-image
FLOW_VARIANT=s2_eco`, run 048): run s2's routed database after the ECO
stage, with 405 router violations left. The placement picture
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

Run s2 (the RTL of run 044, routed to no router violation, run 047) is the
last layout with every net routed and no router violation. Variant s2_eco
is run s2's routed database after the ECO stage (run 048): the status
count's reset as a functional ECO (three AND gates, `make eco-repair
FLOW_VARIANT=s2 SWP_ECO_FUNCTIONAL=mbist_status_reset`), useful skew and
sizing, then two route sessions that the time budget stopped at 405 router
violations. Its netlist passes `equiv` against the mended RTL's synthesis,
`rtl`, `structure`, `crossings` and `gatesim` (BIST through the TAP on all
eleven macros), and the four-state test reads MBIST_STAT through the TAP
on it. Its sign-off reads -164.7 ps setup at SS (51 endpoints, against 194
on run s2) and -9.5 ps hold at FF (6 endpoints, against 445), the worst
setup through a long-wire buffer that the ECO's hold repair had made a delay
cell (mended in the ECO stage at commit 16c2327, not yet run); see run 048
and `signoff/pending`.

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
"Run 046" is the sign-off on run s1's final database after the
router's first pass, `signoff run signoff/swp_port.toml -j 8 -D variant=s1
--only design,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals`
from commit b9babba, which leaves out `drc`, `lvs` and the bench checks that
`make bench` runs, and `--only lvs` after it.

| target | limit | measured | run |
|---|---|---|---|
| fabric clock, setup, routed | 900 MHz at SS, no violation | sign-off on run s2_eco (the ECO with the status-count reset, 405 router violations left): -164.7 ps in `func` and `mbist`, 51 endpoints, TNS -1.73 ns, worst through `wire37283` (a long-wire buffer that the ECO's hold repair made `HB1xp67`) into `u_rx_side.u_queue.xbar_rxreq_ovl[2]`; run s2 (no router violation): -170.8 ps, 194 endpoints, TNS -5.39 ns, worst `crc_bytes[4]` to `parse_field[5]`; run j: -87.1 ps | run 048 (s2_eco); run 047 (s2); run 037 (j) |
| hold, routed | no violation at FF and SS | sign-off on run s2_eco: FF -9.5 ps (6 endpoints, `u_ahb_regs.map_wdata[0]` to `u_hp_limit.value[0]`), TT -0.6 ps (3); run s2: FF -59.3 ps (445 endpoints in `func` and `mbist`, 523 in `shift`); run j: FF -75.9 ps | run 048 (s2_eco); run 047 (s2); run 037 (j) |
| ECO repairs on the routed database, before the ECO's routing | no violation | run s2_eco, stage's own extraction: status-count reset as three AND gates, then useful skew at 56 capture registers in five rounds (setup -170.8 to -82.0 ps), sizing to +0.045 ps with no setup endpoint left, hold -61.4 to -15.0 ps (RSZ-0064 at `u_ahb_regs.select_table`), 2,487 nets to route; run 047's ECO (skew margins read in ps): -51.6 ps | run 048 (s2_eco, commits 4c97a39 and 7548695); run 047 |
| ECO route sessions | no router violation | run s2_eco: two sessions (2 h and 1.4 h budgets at 11 threads) left 594 and then 405 violations (184 shorts); setup -164.7 ps, hold -12.1 ps on the stage's extraction, the worst through `wire37283`, a long-wire buffer that the ECO's hold repair had made `HB1xp67` (728 ps slew) | run 048 (s2_eco) |
| data slew and capacitance, routed | Liberty's 0.32 ns and pin limits | run s2_eco: 120 pins over at SS (worst 0.776 ns behind `wire37283`), 72 at TT, 60 at FF; 4 pins over their capacitance limit (`wire37283/Y` 30.3 fF, at most 23.04); run s2: 562 slew pins at SS, no capacitance over; run j: 608 at SS | run 048 (s2_eco); run 047 (s2); run 037 (j) |
| LVS, routed | clean | run s2_eco: 146 shorts from its 405 router violations, and sign-off's `routing` passes 4 of 25 items; run s2: `lvs` passes, no short and no open (metal and vias traced to the cells' pins; the kit has no LVS deck; macros as their LEF pins) | run 048 (s2_eco); run 047 (s2) |
| DRC, routed | no class of error beyond a stock block's | not run on runs s1 and s2; run j: 14 judged rules broken in 182 of 910 windows, 307 markers (M4.S.2 71, V4.S.1-2-3 64, M4.AUX.3 40, M4.S.1 38); none on M9 | run 037 |
| detailed routing | routed with no violation | run s2: the router's first pass left 54,753 violations, six repair steps 8,336, 374, 6, 3, 7 and 0, every net routed, antenna clean; sign-off's `routing` passes (the technology LEF's rules, no open, no short); run s2_eco (ECO): 405 left after two sessions | run 047 (s2); run 048 (s2_eco) |
| placement | within about 5% of the period before the route | run s1: -23.3 ps after the placement repair (-212.5 ps before), 52 endpoints, HPWL 1,001,597 um; run p2 (RTL before the mends): +5.2 ps | run 045 (s1); run 041 (p2) |
| global routing | no overflow | run s1: none, 28.55%, 1.807 m; run p2: none, 28.21%, 1.775 m | run 045 (s1); run 042 (p2) |
| setup and hold after the clock tree, estimated wires | no violation at SS and FF | run s1: setup -26.3 ps, TNS -0.28 ns, hold -18.0 ps (`u_ahb_regs.select_low`, RSZ-0064); run p2: -16.7 ps, -0.21 ns, -9.1 ps | run 045 (s1); run 042 (p2) |
| clock-pin slew after the clock tree, estimated | 60 ps at TT | run s1: 0 of 36,334 pins over, worst 44.4 ps (`make clock-tt`); run p2: 0 of 35,815, worst 45.7 ps | run 045 (s1); run 042 (p2) |
| port skew after the clock tree, estimated | port registers within 55.55 ps of their mean clock | run s1: latest 34.3 ps over the mean at TT (530.3 against 496.1 ps, `u_tx_side.u_vl_arbiter.queue_count[1][1]`); run p2: 49.1 ps | run 045 (s1); run 042 (p2) |
| clock and constraint checks, routed | `clocks`, `sdc`, `constrained`, `exceptions` pass | run s1: `sdc` 30 of 30, `constrained` 26 of 26 (`test_mbist` bounded in `func`) and `exceptions` 3 of 3 pass; `clocks` 21 of 24: port skew passes, clock-pin slew fails (10 pins over 60 ps at TT, worst 105.04 ps); run j: 31 pins, 85.6 ps | run 046 (s1); run 037 (j) |
| `rtl`: netlist against the RTL | outputs, registers and macro inputs equal | run s2_eco (functional ECO, after its first route session): `rtl` passes (24 of 109,225 points on random cycles) and `equiv` against the mended RTL's synthesis passes (6 of 6); run s1: the synthesised, tree and routed netlists pass | run 048 (s2_eco); run 046 (s1) |
| static IR drop, sign-off | 2.4% at the workload's power | run s1: VDD 1.65% (10.4 mV), VSS 1.69% (10.6 mV), `ir` passes; run j: 1.64% and 1.51%; each macro at its Liberty power plus the stated figure; estimates | run 046 (s1); run 037 (j) |
| static IR drop, own check | 3% at 1.25 times the workload | run j: VDD 1.38% (8.66 mV; 1.10% at 1.0 x), VSS 1.09% (6.86 mV); estimates | `make ir-check FLOW_VARIANT=j_resume2` with run 037's activity (commit 997dcdb) |
| gate-level bench, BIST through the TAP on all eleven macros | passes on the synthesised and final netlists | run s2_eco (the mended RTL's synthesis and the netlist after the first ECO route session): all eleven runs pass on both (22 of 22); run s1: 22 of 22 on the synthesised and tree netlists | run 048 (s2_eco); run 046 |
| scan shift through every chain | every flop shifts | run s1: 17 chains, 35,578 flops, 71,156 flop checks and 39,937 scan-out checks, 0 errors | `make scan-shift FLOW_VARIANT=s1` (run 046) |
| four-state reset | no control output unknown after reset; MBIST_STAT reads idle after reset, then busy (and done on the RTL) | RTL (`make fourstate`, in CI): idle, busy and done read, 16 outputs over 22,833 cycles, 0 unknown samples; run s2_eco's netlist (after its first route session, same cells): idle and busy read, 16 outputs over 1,430 cycles, 0 unknown samples, and `valid_from_data` fails as it must; the RTL before commit 4c97a39 reads 13 unknown bits | run 048 |
| SLVT share | at most 28% of cells | run s1: 4.8% (8,154 of 168,977) | `make check-targets FLOW_VARIANT=s1` (run 046) |
| outline | about 5:1 at 52% utilization | core 636.55 x 126.90 um (5.016:1), die 640.61 x 131.32 um (0.0841 mm2); 53.0% at the floorplan, 55.7% routed without fillers | `make check-targets FLOW_VARIANT=s1` (run 046) |
| throughput and latency goals | 460 Gb/s each way, a decision and a grant a cycle, at most 8 cycles to request | 460.85 Gb/s each way; one forwarding decision and one arbiter grant a cycle; 6 cycles from header to crossbar request (at most 8) | `make bench` on commit eb471c3 (run 044); `goals` 5 of 5 in run 037 |
| size | 144,000 logic cells at most (1.5 x 96,000) | 143,417 logic cells, buffers and ties aside, 35,604 registers; `size` passes | `signoff --only size -D variant=s1` (run 044) |
| power | reported | run j: 112.9 mW at SS over the workload window on the sign-off's accounting (macros 69.9 mW, clock 13.0 mW, leakage 3.6 mW); an estimate | run 037 |
| coverage | 90% lines and branches | passes (`coverage`, 3 of 3), in CI | `make bench` on commit eb471c3 |
| mutants | 85% of 30, 70% of 20 in control | passes (`mutants`, 2 of 2); survivors 92 and 100 only | `make bench` on commit eb471c3 |

## What is closed and what is open

As of the commit that carries this text. The whole of `.ci/run` passed on a
clean clone of commit 4c97a39 (the status-count mend, its four-state test in
`make ci`, the functional ECO script), with an empty HOME and 4 threads, in
64 minutes beside the ECO's repair and route sessions; before that on clean
clones of commits 2e6a351 (48 minutes), b9babba (47 minutes) and 1d27d2a
(53 minutes). The later commits change the ECO stage and the useful skew
(`flow/eco.tcl`, `flow/post_cts.tcl`, `flow/scripts/useful_skew.tcl`), the
`eco-route` target of the `Makefile`, `runs/`, `README.md` and
`signoff/pending`, which CI does not run apart from reading the `Makefile`;
on a clean clone of commit 89f3f1c `make -n ci` and `make fourstate` were
run and passed; the commits after it change only `README.md`, `runs/` and
`signoff/pending`. The figures of runs 033 to 048 come from the commits that their records
and the table name.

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
  detailed routing to no router violation (run s2, run 047), on which the
  sign-off's `routing` and `lvs` pass.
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

- A layout of the current RTL with no router violation. Run s2_eco carries
  the status-count reset as a functional ECO
  (`flow/scripts/eco_mbist_status_reset.tcl`, needed only by layouts
  synthesized before commit 4c97a39, run in the ECO stage from that commit on)
  and passes `equiv`, `rtl`, `structure`, `crossings` and `gatesim`, but its
  two route sessions stopped on their budgets at 405 router violations (run
  048), so its `routing`, `lvs` and `drc` do not pass; the figures of its
  sign-off `slack` and `electrical` are in `signoff/pending`.
- The full sign-off on the mended RTL. Run s2's final database (no router
  violation, the RTL before commit 4c97a39) has had `routing`, `lvs`, `antenna`, `slack` and `electrical`
  (run 047); its `clocks` item waited on the `mbist` timing audit, which
  was stopped at 15:56 to end the session, so the clock-slew row keeps run
  s1's figure; the other checks ran on run s1's first pass, which has
  the same cells and placement (run 046). `drc` (most of a full run's four
  hours) has run on neither, so the DRC row of `signoff/pending` still
  carries run j's figures (run 037).
- DRC: run j's route, the last judged by DRC, broke 14 deck rules with 1,048
  shorts (run 037). The router reads the same technology LEF rules as the
  sign-off's `routing`, which passes on run s2, but the deck's rules are its
  own. Routing from the global route takes about 3 h 45 min at 11 threads
  and up to 48 GB, so it runs alone on the machine.
- Setup and hold after routing: the sign-off on run s2 reads -170.8 ps setup
  at SS and -59.3 ps hold at FF (run 047), as on run s1's first pass, so the
  first pass's detours did not cause them. Setup is led by the ingress header
  parse: `crc_bytes`, the input register of `pcs_rx_bytes`, is clocked near
  the mean register arrival that the port budgets refer to, and the
  `parse_field` registers it feeds 80 ps earlier on the tree (estimated) and
  138 ps earlier after routing (run 046), while every path from
  `parse_field` has over 700 ps to spare. The useful skew of commit 568a94a
  (a clock buffer before such capture registers, in the tree step and the
  ECO stage), read in ns from commit 7548695, with the ECO's sizing took run
  s2 to +0.045 ps setup and -15.0 ps hold on the stage's own extraction
  without wires on the new nets (run 048). After the ECO's routing the
  header parse no longer leads, but setup misses by 164.7 ps through a
  long-wire buffer that the hold repair had made a delay cell, then by
  97.8 ps on `scan_en` into the TAP's output register (through an inserted
  `HB4xp67`) and by 95.6 ps in the transmit VCRC (run 048). Hold is led by scan hops between the receive queue's slots and
  the ingress input register of `pcs_rx_bytes`. On run j the sign-off read
  -87.1 ps at SS and -75.9 ps at FF (run 037). The AHB decode registers (`u_ahb_regs.select_*`) end the
  tree's hold repair with RSZ-0064 on every run since run j: their address
  inputs also feed later-clocked registers, so the hold delay that those need
  on a shared input costs the earlier ones setup.
- Data slew and capacitance: run s2_eco has 120 pins over 0.32 ns at SS and
  4 pins over their capacitance limit, led by the two long-wire buffers that
  the ECO's hold repair resized into delay cells (run 048); run s2 had 562
  slew pins at SS (run 047) and run j 608 (run 037).
- Clock-pin slew: run s1 has 10 clock pins over 60 ps at TT after routing,
  the worst 105.04 ps at `u_rx_side.u_queue.g_slot[23].value[4]` (run 046),
  not traced; its tree read none over 60 ps on estimated wires (run 045). The
  port-skew items of `clocks` pass. Run j had 31 pins over, the worst 85.6 ps
  (run 037).
- The ECO stage (`flow/eco.tcl`; `make eco`, `make eco-repair`, `make
  eco-route`, with `SWP_ECO_ROUTE_FROM` to resume a route session), first run
  at commit c0dc754 on run j (run 038), first routed on run s2 (run 048):
  its repairs time new nets without wires, and two route sessions of 1 h 45
  min and 1 h 37 min, each one step over every tile and one repair step,
  left 405 violations. Commit 16c2327 gives cells that the
  hold repair resized into delay cells their old master back; it has not run.
  The stage is not part of CI. The tree step runs the same useful skew from
  commit 568a94a on; run s1's tree, which runs s2 and s2_eco share, was built
  before it.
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

`signoff run signoff/swp_port.toml` (`make signoff`) is the sign-off. The tile
is one level, so the timing that `signoff` runs on the flat layout is the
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
| `make eco-repair`, `make eco-route` | the same stage in two sessions: the repairs up to `6_eco_placed.odb`, which can run beside other work, then the router from it on its own, with the final report and GDS |
| `make signoff` | the full sign-off on the final database (`FLOW_VARIANT` picks the run), in `build/signoff_full` |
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
