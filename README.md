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

The picture is the GDS of run p2 (`make routed-image FLOW_VARIANT=p2`, run
043), the committed flow after the router's first pass and one repair step,
with 9,169 router violations left. The global-route congestion map is run p2's
(`runs/swp_port_congestion.png`, `make congestion-map FLOW_VARIANT=p2`, run 042); the placement of run
008 is `runs/swp_port_place.png`.

The tile is not signed off. The current RTL (unchanged since fbc4028) has
been taken through the whole flow: scan swap and location stitching, the
project's clock tree, global routing with no overflow, detailed routing with
every net routed and antenna clean, filler cells, GDS and the hand-off
netlist. The furthest route is run j's, resumed from a checkpoint (run 033):
7,752 router violations after one repair step. The full `signoff run` on it
(run 037) ran every check in `func`, `shift` and `mbist` at SS, TT and FF.
IR drop, the gate-level bench with the BIST through the TAP, equivalence,
crossings, coverage, mutants, grid, placement, macros, parasitics and corners
and port skew pass there. Routing, LVS (1,048 shorts), DRC (14 judged
rules), setup (-87.1 ps), hold (-75.9 ps at FF), clock-pin slew, data slew
and `rtl` fail, and each miss stands in `signoff/pending` with its figure and
cause.

Since then the flow has changed twice, and the committed flow (commit c28e221)
has been run anew on a new machine as variant p2 (runs 040 to 042). Synthesis
keeps the RTL's duplicate registers apart without flattening first (run 040),
so the `rtl` check passes on the synthesised and on the placed netlist; the
arbiter's grant register, no longer merged with its pin copy, is held beside
the arbiter core during global placement (run 041). Variant p2 reads +5.2 ps
after placement, setup -16.7 ps (TNS -0.21 ns) and hold -9.1 ps after the tree
(run j: -73.8 ps, -3.95 ns, -28.2 ps), no clock pin over 60 ps and the latest
port register 49.1 ps over the mean at TT (estimated), and global routing with
no overflow (run 042). Its detailed routing (run 043): the router's first
pass and one repair step left 9,169 violations (run j: 8,094 after the same
step), every net routed, antenna clean, filler cells placed; its timing has
not been read, and the ECO stage and the sign-off have not run on it.

## Targets and results

Each row names the run and commit that gave its figure. Figures that rest on
the macros' typical-only timing views and stated macro powers are estimates.
"Run 037" is the full sign-off, `signoff run signoff/swp_port.toml -j 10 -D
variant=j_resume2 --record` from commit 997dcdb, on run j's resumed route
(run 033, variant j_resume2: the flow of commit 77ba5fc up to the router's
first pass, then the repair of commit a15b8db). Run j's tree predates the
macro clock buffers and the centred leaf buffers (runs 034 and 036).

| target | limit | measured | run |
|---|---|---|---|
| fabric clock, setup, routed | 900 MHz at SS, no violation | -87.1 ps in `func` and `mbist`, 230 endpoints, TNS -7.10 ns; worst `ahb_haddr[13]` to `u_ahb_regs.select_high`, through a 144 ps hold buffer on the input; run f's first pass: -116.9 ps | run 037; run 026 |
| hold, routed | no violation at FF and SS | FF -75.9 ps (102 endpoints in `func` and `mbist`, 150 in `shift`), SS -46.4 ps, TT -61.3 ps; the worst in the receive queue's packet slots 59 and 76 | run 037 |
| ECO repairs on the routed database, before the ECO's routing | no violation | stage's own extraction: setup -69.9 to +0.1 ps by sizing (93 cells); hold -72.8 to -29.4 ps (`u_ahb_regs.select_table`); 38 slew buffers; 11 macro clock buffers, 38 leaf buffers centred; route session not run | run 038 (j_resume2_eco, commit c0dc754) |
| data slew, routed | Liberty's 0.32 ns | 608 pins over at SS (worst 0.913 ns, bit 11 of the queue's slot data), 332 at TT, 352 at FF | run 037 |
| LVS, routed | clean | 1,048 shorts traced in the GDS (run f's first pass 2,264) | run 037 |
| DRC, routed | no class of error beyond a stock block's | 14 judged rules broken in 182 of 910 windows, 307 markers (M4.S.2 71, V4.S.1-2-3 64, M4.AUX.3 40, M4.S.1 38); none on M9 | run 037 |
| detailed routing | routed with no violation | sign-off's `routing`: 5,986 rule violations, 0 of 167,208 nets open (run 037); the router's own count: 7,752 violations after the first pass (54,920), a resume and one repair step (37,784 recounted to 7,752 in 2 h 35 min at 11 threads); every net routed, antenna clean | run 033 (j_resume2, commit a15b8db) |
| placement | within about 5% of the period before the route | run p2: +5.2 ps after the placement repair (-101.3 ps before), HPWL 967,089 um; variant p without the grant anchor: -189.1 ps | run 041 (p2, commit c28e221) |
| global routing | no overflow | run p2: none, 28.21%, 1.775 m; run j: none, 27.0%, 1.71 m | run 042 (p2, commit c28e221); run 029 (j) |
| setup and hold after the clock tree, estimated wires | no violation at SS and FF | run p2: setup -16.7 ps, TNS -0.21 ns, hold -9.1 ps (`u_ahb_regs.select_table`); run j: -73.8 ps, -3.95 ns, -28.2 ps | run 042 (p2, commit c28e221); run 029 (j, commit c3ecc81) |
| clock-pin slew after the clock tree, estimated | 60 ps at TT | run p2: 0 of 35,815 pins over, worst 45.7 ps; run k2: 0 of 35,629, worst 47.5 ps (`make clock-tt`) | run 042 (p2, commit c28e221); run 036 (k2) |
| port skew after the clock tree, estimated | port registers within 55.55 ps of their mean clock | run p2: latest 49.1 ps over the mean at TT (530.0 against 480.9 ps, `u_tx_side.u_vl_arbiter.after_q[1][6]`); run k: 33.5 ps at SS; run j: 42.7 ps | run 042 (p2, commit c28e221); run 034 (k, commit b6c6c25) |
| clock and constraint checks, routed | `clocks`, `sdc`, `constrained`, `exceptions` pass | `sdc` 30 of 30, `constrained` 26 of 26 and `exceptions` 3 of 3 pass; `clocks`: port skew 54.8 ps against 55.55 ps passes, clock-pin slew 85.6 ps against 60 ps at TT fails (31 pins, worst `u_ahb_regs.apply_lanes[1]`) | run 037 |
| `rtl`: netlist against the RTL | outputs, registers and macro inputs equal | run j's final netlist: 4 outputs, 2,502 registers and 1,210 macro inputs differ (217 RTL registers unpaired, merged by synthesis); the synthesised netlist of commit 8bb205a (variant p), run p2's placed and routed netlists: pass (17, 16 and 11 points on random cycles, the check's note) | run 037; runs 040, 041 and 043 (commits 8bb205a, c28e221) |
| static IR drop, sign-off | 2.4% at the workload's power | VDD 1.64% (10.3 mV), VSS 1.51% (9.53 mV); each macro at its Liberty power plus the stated figure; estimates | run 037 |
| static IR drop, own check | 3% at 1.25 times the workload | VDD 1.38% (8.66 mV; 1.10% at 1.0 x), VSS 1.09% (6.86 mV), each macro at its stated figure; estimates | `make ir-check FLOW_VARIANT=j_resume2` with run 037's activity (commit 997dcdb) |
| gate-level bench, BIST through the TAP on all eleven macros | passes on the synthesised and final netlists | all eleven runs, `mbist_defect` included, pass on both (22 of 22) | run 037 |
| scan shift through every chain | every flop shifts | 17 chains, 34,873 flops, 69,746 flop checks and 39,146 scan-out checks, 0 errors on run j_resume2's final netlist | `make scan-shift FLOW_VARIANT=j_resume2` (commit 997dcdb) |
| four-state reset | no control output unknown after reset | 16 outputs over 310 cycles, 0 unknown samples, on the same netlist | `make fourstate-netlist FLOW_VARIANT=j_resume2` |
| SLVT share | at most 28% of cells | 4.8% (8,040 of 167,475) | `make check-targets FLOW_VARIANT=j_resume2` (run j's floorplan database linked into the variant) |
| outline | about 5:1 at 52% utilization | core 636.55 x 126.90 um (5.016:1), die 640.61 x 131.32 um (0.0841 mm2); 52.5% at the floorplan | the same |
| throughput and latency goals | 460 Gb/s each way, a decision and a grant a cycle, at most 8 cycles to request | 460.85 Gb/s each way; one forwarding decision and one arbiter grant a cycle; 6 cycles from header to crossbar request (at most 8); `goals` 5 of 5 | run 037 (bench `+test=workload`) |
| size | 144,000 logic cells at most (1.5 x 96,000) | 142,661 logic cells, buffers and ties aside, 35,086 registers (synthesis of commit 8bb205a, `signoff --only size` on run p2); run j: 141,711; `size` passes | run 042 (p2); run 037 |
| power | reported | 112.9 mW at SS over the workload window on the sign-off's accounting (macros 69.9 mW, clock 13.0 mW, leakage 3.6 mW); an estimate | run 037 |
| coverage | 90% lines and branches | passes (`coverage`, 3 of 3); in CI | run 037 |
| mutants | 85% of 30, 70% of 20 in control | passes (`mutants`, 2 of 2); survivors 92 and 100 | run 037 |

## What is closed and what is open

As of the commit that carries this text. The whole of `.ci/run` passed on a clean clone of commit c28e221 (the synthesis and placement changes), with an empty HOME and 4 threads, in 38 minutes beside other runs (utilization 52.7% at the floorplan); it passed on commit 8bb205a too (51 minutes). The later commits change only `runs/`, `README.md` and `signoff/pending`. The figures of runs 033
to 043 come from the commits that their records and the table name.

Closed:

- Specification, interface specification with every collision outcome, review
  table (R1 to R29) and integration notes, in `doc/`.
- Murphi models of the link credits, the crossbar contracts, the receive
  buffer and the arbiter loop (`make model`), each with seeded faults that must
  fail.
- The whole RTL at full size with `NUM_VLS` = 4. The top-level bench passes
  all eleven runs under `signoff`; coverage and mutants pass and run in CI. The
  gate-level bench passes all eleven runs, the BIST through the TAP on all
  eleven macros and `mbist_defect` (one stuck read bit of the buffer macros'
  models, whose fail flags alone must rise) included, on the synthesised and
  on the final netlist (run 037).
- The full pass of the current RTL on run j (runs 029 to 033): scan flops
  swapped before the floorplan and stitched by location, then again within
  clock leaves after the tree (16 `clk` chains and one `tck` chain; no chain
  changes clock, so none has a lockup latch); the clock tree from the project's
  hooks (macro clock pins on register leaves, M5 clock wires, BUFx12, gates
  balanced, far loads buffered, the SDC read again after the tree, setup and
  hold repaired at both corners with a 10 ps hold margin); global routing with
  no overflow and the antenna check; the router's first pass and a repair step
  resumed from a checkpoint, every net routed; filler cells (the platform has
  no metal-fill rules, so the flow's density-fill step copies the database),
  GDS and the hand-off netlist; the full `signoff run` in `func`, `shift` and
  `mbist` at SS, TT and FF (run 037), whose misses stand in `signoff/pending`.
- Own checks on run j_resume2's final database, each seen to fail on a bad
  input in `tests/cases/`: SLVT share 4.8%, outline 5.016:1 and utilization
  52.5% (`make check-targets`), static IR per rail at 1.25 times the workload
  (`make ir-check`, 1.38% and 1.09%, estimates), scan shift through all 17
  chains (`make scan-shift`, 0 errors), the four-state reset (`make
  fourstate-netlist`, 0 unknown samples), and the rail feeds on the floorplan
  (`make check-rails`, in CI).
- The pin-contact check (`make pin-contacts`, and inside every resumed route),
  which clears before a resume the nets whose stored wires touch a pin away
  from its access points; since it, no resume has stopped with DRT-1231
  (runs 032 and 033).
- `levels` and `faults` have nothing to judge (one level; no project fault
  listed).

Open, each with its row in `signoff/pending`:

- Routing on run p2 (the committed flow): 9,169 router violations after the
  first pass and one repair step (run 043); the next steps resume from its
  checkpoint (`make route-repair FLOW_VARIANT=p2
  SWP_REPAIR_FROM=5_2_route_repair.odb`).
- Routing, LVS and DRC: run j's resumed route has 7,752 router violations
  (run 033), which the sign-off sees as 1,048 shorts and 14 deck rules broken,
  most at x 120 to 160 um and 520 to 560 um (run 037). The next repair steps
  resume from its checkpoint (`make route-repair FLOW_VARIANT=j_resume2
  SWP_REPAIR_FROM=5_2_route_repair.odb`); each resume first spends about an
  hour on a step over every tile, and a repair step takes 1.5 to 2.5 hours
  and up to 46 GB, so one runs alone on the machine.
- Setup and hold after routing: -87.1 ps at SS and -75.9 ps at FF (run 037).
  The ECO stage's repairs on the same database (`make eco-repair`, run 038)
  met setup by sizing and repaired the queue's hold misses on the stage's own
  extraction; its route session (`make eco-route FLOW_VARIANT=j_resume2`, from
  the saved `6_eco_placed.odb`) and the sign-off on its result have not run.
  One hold miss is left at the AHB decode registers (-29.4 ps at
  `u_ahb_regs.select_table`): the AHB address inputs feed decode registers
  clocked about 48 ps before the port registers' reference and others clocked
  later, so the hold delay that the later ones need on a shared input costs the
  earlier ones setup (the 144 ps hold buffer on `ahb_haddr[13]` in the worst
  setup path). This is the AHB side of the port-skew item below.
- Clocks: port skew passes on run j's route (54.8 ps against 55.55 ps, run 037), with 0.75 ps to spare; clock-pin slew fails, 85.6 ps at TT on 31 pins, the worst on an AHB register leaf whose buffer stands inside its loads' box (not the far-buffer form of run 036; not traced further). The flow's tree step now gives the macros' clock pins
  buffers of their own and centres the tree's leaf buffers on their loads;
  on run j's placement (runs k and k2, estimated) the latest port register
  stands 33.5 ps over the mean and no clock pin reads over 60 ps at TT. These
  changes are in the ECO stage for older trees (run 038) but not yet judged
  by the sign-off on a routed run.
- Data slew: 608 pins over 0.32 ns at SS (run 037), the worst a receive-queue
  data bit whose driver sees a far too large load; the ECO's slew repair
  buffered 51 nets on the same database (run 038), not yet routed.
- `rtl`: run j's netlists fail it because synthesis merged duplicate
  registers (run 039). Synthesis now sets `keep` on every flop right after
  the arrays are mapped (commit 8bb205a), and the check passes on that
  synthesis's netlist, on run p2's placed netlist and on its routed netlist
  (`-D final=5_route`, run 043; 11 of 107,671 points on random cycles, the
  check's note), so its pending row is removed; the full sign-off has not yet
  run on run p2. The first form of the
  change (commit ba74a45: flatten and bit split before the `keep`) built the
  receive queue's clock-gate enables deeper and was replaced (run 040); the
  second moved the arbiter's grant register away from the arbiter core, which
  the placement hook of commit c28e221 mends (run 041).
- Metal fill: none is inserted; the platform has no fill configuration and no
  project fill script exists yet.
- IR accounting, stated here because it differs: the sign-off counts each
  macro at its Liberty power plus the stated figure, while the requirements
  count the stated figure alone; both readings pass and rest on the macros'
  stated powers, so they are estimates.
- Surviving mutants 92 and 100 (see the sign-off's mutant notes and
  `tb/README.rst`): neither changes a port result that the interface
  specification defines. The `mbist_defect` run exercises only the buffer
  collars' fail path, not the table's or the map's.
- The tile is three times the planned 48,000 instances (about 142,000 logic
  cells); the 512-entry packet array and its read selection set the size.
- Earlier runs: the databases of runs e and f were lost with the build folder
  when the machine changed; their figures stand in their records
  (runs 015 to 028).

## RTL freeze

RTL freeze is declared with this commit, on the RTL of commit fbc4028 (the
`rtl/` folder unchanged since). The full pass asked for no RTL change: its
misses are in routing, timing repair, scan-enable buffering, the grid at one
macro and the naming of registers in synthesis. The 52% outline gives a die
of 640.6 x 131.3 um, 0.0841 mm2 (core 636.6 x 126.9 um). From here on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message. The `rtl/` folder is still that of fbc4028; the synthesis
script's change (duplicate registers kept apart, for the `rtl` check, commit
ba74a45, run 039, in its present form since commit 8bb205a, run 040) changes
the netlist but not the RTL.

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
| `make eco` | the ECO stage on the routed database, into a variant of its own: macro clock buffers and centred leaf buffers on an older tree, port buffers, slew, setup and hold repair on extracted wires; it routes in steps within `SWP_ECO_ROUTE_HOURS` |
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
