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

The picture is the GDS of run j's resumed route (`make routed-image
FLOW_VARIANT=j_resume2`, run 033), after the router's first pass, a step over
every tile and one repair step, with 7,752 router violations left. The global-route congestion map is run f's
(`runs/swp_port_congestion.png`, `make congestion-map`); the placement of run
008 is `runs/swp_port_place.png`.

The tile is not signed off. The frozen RTL has gone through the whole flow
once (run e, runs 015 to 018): clock tree, global routing with no overflow,
the detailed router's first pass, filler cells, GDS and the hand-off netlist
(`6_final.v`), and the full `signoff run` in `func`, `shift` and `mbist`.
The router's first pass left 75,106 violations that its repair has not
cleared, so routing, DRC and LVS fail, and setup misses by 75 ps after
routing. Every miss stands in `signoff/pending`. Run f carries the fixes that
run e asked for: a denser M8/M9 grid and a grid over the map macro for IR,
arrays mapped to flops so that registers keep their RTL names, port buffers
and slew repair after the scan restitch, less global-route capacity on M2 and
M3, and routing in steps within a time budget. Run f reached global routing
with no overflow and 40% less demand on M2 than run e (run 022), and the
router's first pass left 55,269 violations against run e's 75,106 (run 023);
the first repair step, in the same session, had taken them to 26,894 after
70% of its tiles when it was stopped for time (run 024). On that first pass the
sign-off's `sdc`, `constrained` and `exceptions` pass and `clocks` fails on
port skew and clock slew (run 024). The full sign-off of that first pass (run
026) passes IR drop on run f's grid (1.62% and 1.47% against 2.4%), the
gate-level bench on both netlists with the BIST defect run, and the port
buffers; it found the bumps' M9 landings 1 um off their straps, which the flow
now lands exactly (commit 8384010). Of three placements tried for the router
(run 027), only padding in the legaliser kept run f's placement; that run (i)
went through the tree with a new step for far clock loads, and its router pass
was cut off at 80% by the machine's shutdown (run 028). On a new machine the
committed flow was built again from the repository (run j, run 029): the
router's first pass left 54,920 violations in 51 minutes at 11 threads, and its
first repair step took them to 8,094 in 73 minutes, with every net routed and
no antenna violation; the later repair steps did not fit in that session's
budget. Rebuilt once more on the next machine (run 031), run j repeated every
figure of run 029 up to the router's first pass (54,920), which took twice as
long there. A resumed route used to stop with DRT-1231 (runs 020, 024, 030);
the flow now clears, before a resume, the nets whose stored wires touch a pin
away from its access points (`make pin-contacts`), and on run j's checkpoint
that check named both pins of run 030 among 790 (run 031); a resume with
those nets cleared then ran a whole step without DRT-1231 (run 032), and the
next resume took the violations from 37,784 to 7,752 in one repair step (2 h
35 min at 11 threads), every net routed and antenna clean; its GDS is written
(run 033). The ECO stage met
setup and hold on run e before its own routing (run 019). The macros' clock pins
now hang on buffers of their own, driven from the parent of their register leaf
(run 034, run k): on run j's placement the latest port register then stands
33.5 ps over the port registers' mean, against 42.7 ps on run j's tree, the
macros' clocks lie within 22 ps of each other instead of 79 ps; the ECO stage
does the same on a tree built before. The tree's own buffers now stand at the
centre of their registers (run 036): on run k2, the committed tree step on run
j's placement, no clock pin reads over 60 ps at TT (estimated; worst 47.5 ps,
against 80.8 ps on run k).

## Targets and results

Each row names the run and commit that gave its figure. Figures that rest on
the macros' typical-only timing views and stated macro powers are estimates.
Runs c, d and e are flow variants; run c's netlist is from the RTL of commit
0337b08, runs d's and e's from the current RTL (unchanged since fbc4028).
"Full sign-off" is `make signoff FLOW_VARIANT=e` (`signoff run`, 12 jobs) on
run e's GDS of commit a7c0fba, which also gave `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| fabric clock, setup and hold, run f's first pass | 900 MHz, no violation | `slack`: setup -116.9 ps at SS in `func` and `mbist` (247 endpoints, TNS -5.95 ns); hold -80.5 ps at FF (234 endpoints in `func`, 260 in `shift`), -46.0 ps at SS | run 026 (f_pass0, commit 315d31a) |
| data slew, run f's first pass | Liberty's 0.32 ns | 576 pins over at SS (worst 0.4935 ns), 387 at TT, 478 at FF; port buffers pass | run 026 |
| LVS and DRC, run f's first pass | clean | LVS trace: 2,264 shorts (run e 3,826); DRC: 17 judged rules broken in 182 of 910 windows, most on M4 (M4.S.2 216 markers), and M9.W.5 and M9.S.8 at the bumps | run 026 |
| clock and constraint checks, run f's first pass | `clocks`, `sdc`, `constrained`, `exceptions` pass | `sdc` 30 of 30, `constrained` 26 of 26 and `exceptions` 3 of 3 pass; `clocks` fails 5 of 24: port skew 59.4 ps against 55.55 ps at SS (one AHB register), clock slew 134.9 ps against 60 ps at TT (49 pins) | run 024 (f_pass0, a copy of run 023's database; commit 2dbb031) |
| fabric clock, setup at SS, routed | 900 MHz, no violation | WNS -75.5 ps, 212 endpoints, TNS -5.23 ns in `func` and `mbist` (after the router's first pass only; -22.5 ps after the tree) | full sign-off, run e |
| hold at FF and SS, routed | no violation | `func` FF -11.5 ps (30 endpoints), SS -7.6 ps (6); `shift` TT -8.4 ps (7) | full sign-off, run e |
| setup and hold after the clock tree | no violation at SS and FF | run k2: setup -70.5 ps, TNS -3.75 ns; hold -22.8 ps; run k: setup -73.0 ps, TNS -4.58 ns; hold -2.4 ps (estimated wires); run j: setup -73.8 ps, TNS -3.95 ns; hold -28.2 ps; run i: setup -56.9 ps, TNS -4.66 ns; hold -24.3 ps; run f: setup -21.2 ps, TNS -0.35 ns; hold -3.0 ps, TNS -6.3 ps (estimated wires); run e: setup -22.5 ps, hold -7.3 ps | run 036 (k2, commit a5f1c2b); run 034 (k, commit b6c6c25); run 029 (j, commit c3ecc81); run 028 (i, commit 6a8d3f1); run 022 (f, commit c0ebb3b); run 015 (e) |
| clock-pin slew after the clock tree, estimated | 60 ps at TT | run k2: 0 of 35,629 pins over, worst 47.5 ps; run k: 60 over, worst 80.8 ps (`make clock-tt`) | run 036 (k2, commit a5f1c2b) |
| port skew after the clock tree, estimated | port registers within 55.55 ps of their mean clock | run k: latest 33.5 ps over the mean (674.6 against 641.1 ps at SS); run j: 42.7 ps (683.7 ps, on the leaf that also carried the table macro) | run 034 (k, commit b6c6c25) |
| global routing | no overflow | run k: none, 26.88%, 1.71 m, after the router took the non-default rule off five gated-clock roots; run j: none, 27.0%, M2 at 50.7%, 1.71 m; run i: none, 27.3%, M2 at 51.4%, 1.74 m; run f: none; 27.0% of the track supply used, M2 at 50.8% of its reduced capacity, 1.71 m of wire; run e: none, 23.2%, 1.68 m | run 034 (k, commit b6c6c25); run 029 (j, commit c3ecc81); run 028 (i, commit 8384010); run 022 (f, commit c0ebb3b); run 017 (e) |
| detailed routing, run j resumed | routed with no violation | 7,752 violations after one repair step (from 37,784 recounted; 2 h 35 min at 11 threads), every net routed, antenna clean, GDS written; mostly M2 end-of-line keep-out (1,056) and shorts (882), M3 and M4 spacing; hot at x 120 to 160 um and 520 to 560 um | run 033 (j_resume2, commit a15b8db) |
| timing after routing, run j resumed (flow's extraction, both corners in one session; not the sign-off) | no violation | setup -69.9 ps at SS (u_ahb_regs.select_high), TNS -6.67 ns; hold -72.8 ps at FF (a scan link in the queue), -46.4 ps at SS, TNS -2.12 ns | run 033 |
| detailed routing, run j rebuilt | routed with no violation | first pass 54,920 again, every net routed, antenna clean; 1 h 51 min at 11 threads on a slower machine, so the repair step did not fit in the budget; resumed from its checkpoint after the pin-contact check (612 nets cleared): one step over every tile with no DRT-1231, every net routed, antenna clean, 38,966 violations recounted; no repair step yet, no GDS of run j | runs 031 and 032 (j, j_resume2; commit 77ba5fc) |
| detailed routing, run j | routed with no violation | 8,094 violations after the first pass (54,920, 51 min at 11 threads) and one repair step (73 min); every net routed, antenna check clean; later repair steps not run, no GDS of run j yet | run 029 (j, commit c3ecc81) |
| detailed routing, GDS | routed with no violation | run f: every net routed and the GDS written; the router's first pass left 55,269 violations (2 h 27 min at 12 threads); in a second session the first pass repeated 55,269 and the first repair step had reached 26,894 after 70% of its tiles (2 h 16 min) when stopped for time | run 023 (f, commit ed5f3b6); run 024 (commit 2dbb031) |
| detailed routing, GDS, run e | routed with no violation | every net routed and the GDS written, but the router's first pass left 75,106 violations; the sign-off's LVS trace finds 3,826 shorts and its DRC 17 rules broken | run 017 (e), full sign-off |
| one block a cycle each way | 460 Gb/s receive and transmit | 460.85 Gb/s and 460.85 Gb/s | full sign-off (bench `+test=workload`) |
| one forwarding decision a cycle | 1.0 | 1.0 | full sign-off |
| arbiter grants every cycle | 1.0 grants a cycle | 1.0 | full sign-off |
| header to crossbar request | at most 8 cycles | 6 | full sign-off |
| size | about 48,000 instances planned; 144,000 logic cells at most (1.5 x 96,000) | 153,930 synthesised cells in all; `size` passes; 176,131 instances after the tree | full sign-off; run 015 |
| SLVT share | at most 28% of cells | run f: 4.8% (8,071 of 167,243) on the final database; run e: 4.7% | `make check-targets FLOW_VARIANT=f` (commit 315d31a); run e |
| outline | about 5:1 at 52% utilization | core 636.6 x 126.9 um (5.02:1), die 640.6 x 131.3 um (0.0841 mm2); 52.5% at the floorplan, 55.2% routed without fillers | `make check-targets`, run e |
| static IR drop, sign-off | 2.4% at the workload's power (3% at 1.25 times) | run f: VDD 1.62% (10.2 mV), VSS 1.47% (9.27 mV), passes; the sign-off counts each macro at its Liberty power plus the stated figure (112.8 mW); estimates; run e: 3.51% and 3.21% | run 026 (f_pass0, commit 315d31a); full sign-off, run e |
| static IR drop, own check | 3% at 1.25 times the workload | run f: VDD 1.10% (0.88% at 1.0 x), VSS 0.99% (0.79%), each macro at its stated figure alone (80.05 mW at SS in all); run e: 2.32% and 2.28%; estimates | `make ir-check FLOW_VARIANT=f_pass0` with run 026's activity (commit 315d31a); run e |
| power | reported | 82.3 mW at SS over the workload window (cells 43.3 mW, macros 39.0 mW as stated); an estimate | full sign-off, run e |
| gate-level bench, BIST through the TAP on all eleven macros | passes on the synthesised and final netlists | run f: all eleven runs, `mbist_defect` included, pass on both netlists (22 of 22); run e: the ten runs before `mbist_defect` (20 of 20) | run 026 (f_pass0, commit 315d31a); full sign-off, run e |
| scan shift through every chain | every flop shifts | 17 chains, 34,861 flops, 69,722 flop checks, 0 errors on run e's final netlist (and on its clock-tree netlist) | `make scan-shift`, run e |
| four-state reset | no control output unknown after reset | 16 outputs over 310 cycles, 0 unknown samples, on run e's final netlist | `make fourstate-netlist`, run e |
| coverage | 90% lines and branches | passes (`coverage`, 3 of 3) | full sign-off; in CI |
| mutants | 85% of 30, 70% of 20 in control | passes (`mutants`, 2 of 2), 30 of 30 and 18 of 20 caught; survivors 92, 100 | `signoff run --only mutants` with the `mbist_defect` run; in CI |

## What is closed and what is open

As of the commit that carries this text (RTL unchanged since fbc4028). The
whole of `.ci/run` passed on a clean clone of commit 77ba5fc (the pin-contact
check), with an empty HOME and 4 threads, in 87 minutes beside run 031's
build. Since then the flow has changed only after placement (clock tree, ECO
stage) and the Makefile has gained the `clock-tt` report; `make -n ci` on clean
clones of 77ba5fc and of 24f613a (after the last flow change) lists the same
19 commands. `.ci/run` itself was not run again on the later commits. The
figures of runs 026 to 030 come from commits 315d31a, 2dbb031, 8384010,
c3ecc81 and 2bd9cfe, run 031 from 77ba5fc, run 033 from a15b8db, and runs
034 to 036 from b6c6c25 and a5f1c2b, as their records say.

Closed:

- Specification, interface specification with every collision outcome, review
  table (R1 to R29) and integration notes, in `doc/`.
- Murphi models of the link credits, the crossbar contracts, the receive
  buffer and the arbiter loop (`make model`), each with seeded faults that must
  fail.
- The whole RTL at full size with `NUM_VLS` = 4. The top-level bench passes
  all eleven runs under `signoff` with every figure at its goal (`goals` 5 of
  5, the figures recorded in `runs/signoff.csv`); coverage and mutants pass
  and run in CI. The `mbist_defect` run holds one read bit of the buffer
  macros' models low and checks through the TAP that exactly their fail flags
  rise, and that reset clears them. The gate-level bench passes all eleven
  runs, the BIST run through the TAP on all eleven macros and `mbist_defect`
  included, on the synthesised and on run f's final netlist (run 026); on run
  e's it passed the ten that came before `mbist_defect`, from three random
  starts and from all ones.
- The first full pass of the current RTL (run e): scan flops swapped before
  the floorplan and stitched by location, then again within clock leaves after
  the tree (16 `clk` chains and one `tck` chain, lockup latches where a chain
  changes clock); the clock tree from the project's hooks (macro clock pins on
  register leaves, M5 clock wires, BUFx12, gates balanced, the SDC read again
  after the tree, setup and hold repaired at both corners with a 10 ps hold
  margin); global routing with no overflow and the antenna check; the router's
  first pass; filler cells (the platform gives no metal-fill rules, so the
  flow's density-fill step copies the database), GDS and the hand-off
  netlist; the full `signoff run` in `func`, `shift` and `mbist` at SS, TT and
  FF, whose misses stand in `signoff/pending`. In that run lock, design,
  bench, coverage, mutants, gatesim, size, equiv, structure, crossings,
  placement, macros, grid, power, parasitics and corners pass.
- Own checks on run e's final database, each seen to fail on a bad input in
  `tests/cases/`: SLVT share 4.7%, outline 5.02:1 and utilization 52.5%
  (`make check-targets`), static IR per rail at 1.25 times the workload
  (`make ir-check`, 2.32% and 2.28%, each macro at its stated power), scan
  shift through all 17 chains (`make scan-shift`, 0 errors), the four-state
  reset (`make fourstate-netlist`, 0 unknown samples), and the rail feeds on
  the floorplan (`make check-rails`, in CI). On run f's tree the targets check
  reads SLVT 4.8%, 5.016:1 and 52.5%.
- The pin-contact check (`make pin-contacts`, and inside every resumed route):
  the pins that a stored wire touches away from their access points, which
  stop a resumed router with DRT-1231, and whose nets it clears before the
  router starts. It finds none on the platform's routed example, its case (an
  access point moved) fails, and on run j's checkpoint it named 790 pins,
  both pins of run 030's DRT-1231 among them (run 031).
- The ECO stage (`make eco`): on run e before routing, with the sign-off's
  parasitics, it buffered the 14 bare scan ports, repaired slew on 24 nets and
  met setup (+0.2 ps) and hold (+8.7 ps) (run 019). Routing in steps within a
  time budget, with a checkpoint (`make route-steps`, `make route-repair`, and
  inside the ECO stage), runs on the platform's small example.
- Run f (runs 022 and 023): the fixes that run e asked for, through global
  routing with no overflow, the router's first pass, filler cells and GDS.
- `levels` and `faults` have nothing to judge (one level; no project fault
  listed). The early run in CI passes `sdc`, `constrained` and `exceptions` on
  the placed database with ideal clocks, and on run f's routed first pass they
  pass with propagated clocks and extracted wires (run 024).

Open:

- Routing is not clean on any run. The furthest is run j's resumed route
  (run 033): 7,752 violations after one repair step from a checkpoint, every
  net routed, antenna clean, GDS written; the next steps resume from its
  checkpoint (`make route-repair FLOW_VARIANT=j_resume2
  SWP_REPAIR_FROM=5_2_route_repair.odb`), each resume first spending about an
  hour on a step over every tile. Run k2 (run 036: the current tree step, with
  the macro clock buffers and the centred leaf buffers, on run j's placement)
  is routed globally with no overflow and is the start for a route of the
  committed flow. Run j (run 029, the committed flow on a
  new machine) stands at 8,094 violations after the first pass and one repair
  step (2 h 4 min in all at 11 threads); the next steps visit only tiles with
  violations and were not run for the session's budget. A resume of its
  checkpoint stopped with DRT-1231 on the same pin as run f's (run 030).
  Rebuilt on a slower machine, run j repeated the first pass exactly (54,920,
  1 h 51 min at 11 threads) and its budget left no room for the repair step
  (run 031). With the pin-contact check clearing 612 nets first, a resume of
  that checkpoint ran a whole step over every tile with no DRT-1231, routed
  every net, kept the antenna check clean and recounted 38,966 violations
  (run 032), so the repair can now go on from a checkpoint in a later session;
  the repair steps after it have not run yet. The older
  runs: run e's first pass left 75,106
  violations (LVS 3,826 shorts, DRC 17 rules); its repair from the saved
  database stopped with DRT-1231 on pins of unchanged nets (run 020). Run f
  routes from its global route in one session (`make route-steps`).
  Run f's first pass from its global route took 2 h 27 min at 12 threads and
  left 55,269 violations (M2 shorts 7,089 down to 2,633), with no DRT-1231
  (run 023). A repair resumed from its checkpoint raised DRT-1231 again on a
  pin of an unchanged net, and again with the pin access computed afresh
  (run 024), so the repair steps must follow the first pass in one session,
  alone on the machine, and the ECO stage cannot yet route on a routed
  database. Run f's GDS from that first pass is written, so routing, DRC and
  LVS are expected to fail on it as on run e. In run 024 the first pass
  repeated exactly, and the first repair step, which visits nearly every
  tile, ran at about the first pass's pace (55,269 to 26,894 over 70% of its
  tiles in 2 h 16 min), so on that machine a clean route did not fit in one
  session by repair time alone; on the present one (run 029) the first repair
  step ended at 8,094 in 73 minutes. The violations follow the cells' density over all the
  logic; the placer's target density (0.56) is above the cells' share of the
  free area (44.7%), and a lower target is the next change to try.
- The databases and GDS of run e were lost with the build folder when the
  machine changed; its figures stand in the run records, and run f was built
  again from the committed files.
- Metal fill: none is inserted. The platform has no fill configuration, so
  the flow's density-fill step only copies the database; no project fill
  script exists yet.
- Timing after routing: run f's first pass reads setup -116.9 ps at SS (247
  endpoints) and hold -80.5 ps at FF in the sign-off (run 026; run e: -75.5 ps
  and -29.9 ps); run j's resumed route reads -69.9 ps and -72.8 ps on the
  flow's own extraction (run 033, not the sign-off). The ECO stage has not yet
  run on a routed tile; it now also moves the macro clock pins to buffers of
  their own and centres the tree's leaf buffers, which has run on run j's tree
  (estimated) but not yet inside the ECO stage.
- IR drop, stated here because the accounting differs: the sign-off counts
  each macro at its Liberty power plus the stated figure (112.8 mW in all),
  while the requirements count the stated figure alone (82.3 mW). Run f's grid
  passes on the sign-off's accounting (1.62% and 1.47%, run 026), and the own
  check at 1.25 times the workload on the stated figures reads 1.10% and 0.99%.
  Both rest on the macros' stated powers and are estimates.
- The `rtl` check: on run e, 974 RTL registers had no named partner in the
  netlist. Run f's synthesis maps arrays to flops as the design is read; on
  run f's final netlist 207 are unpaired and 2 outputs reported different
  (run 026); the rest come from
  duplicate registers that synthesis merges (the arbiter's credit and grant
  copies, the BIST collars' broadcast registers), not yet shown equal by the
  check. The check alone on run j's synthesised netlist (run 035) gives the
  same picture (4 outputs, 220 RTL registers unpaired), so the differences come
  from synthesis; among the unpaired are registers that the check names after
  the top-level nets they drive and the netlist after their own unit.
- `clocks` fails on run f's first pass (run 024): port skew 59.4 ps against
  55.55 ps at SS in `func` and `mbist` (one AHB register), and clock slew
  134.9 ps against 60 ps at TT (49 clock pins in the receive queue). The worst
  is one of 20 receive-queue registers placed 125 um from the rest of their
  gated group and reached through the tree builder's long-wire buffers. The
  flow now buffers such far loads half way (commit 6a8d3f1): on run i's tree,
  estimated at SS, the worst register clock slew is 85.1 ps and 98 pins read
  over 60 ps (run f's tree: 139.7 ps and 117), so the limit is not yet met
  by that step alone. The port-skew miss has a cause (run 031): the AHB
  registers hang on the tree's register branch, which starts with six delay
  buffers that the tree builder put in to match the gated branch, so their
  leaf's clock comes about 74 ps after a gated leaf at FF on run j's tree; the
  only two hold misses after run j's tree (u_ahb_regs.phase[1] -28.2 ps at SS,
  phase[3] -11.0 ps at FF, from the AHB address inputs) were read as coming
  from the same late branch. The latest port registers sat on the leaf that
  also carried the table macro's two clock pins (run 034), and the two table
  macros were clocked about 75 ps after the registers, behind far-load
  buffers. The flow now gives each macro's clock pins a buffer of their own
  (commit b6c6c25; the ECO stage on older trees, commit b844b8b): on run j's
  placement (run k) the latest port register stands 33.5 ps over the mean
  (42.7 ps before), estimated at SS; not yet judged by the sign-off on a
  routed run. Run k's tree hold repair ran to its margin (-2.4 ps), but on
  run k2 it stopped again on u_ahb_regs.phase[1] (-22.8 ps), so that was not
  the buffers' doing (run 036). Clock-pin slew: on run k's tree, read at TT
  with estimated wires (`make clock-tt`), 60 pins were over 60 ps (worst
  80.8 ps), all on six g_newest leaves whose buffers stood 30 to 55 um from
  their registers; the tree step now moves such buffers to their loads'
  centre, and run k2 has none over (worst 47.5 ps, run 036); not yet judged by
  the sign-off on a routed run.
- Data slew: run f's first pass has 576 pins over 0.32 ns at SS (worst
  0.4935 ns), mostly scan-enable and data inputs of the receive queue's packet
  slots, where the tree's estimated wires gave 0.10 to 0.23 ns (run 026); the
  ECO stage with the sign-off's parasitics is to mend them, as on run e.
- Bump landings: run f's floorplan, and the runs built from it (i), keep the
  landings 1 um off their M9 straps (M9.W.5, M9.S.8 at sign-off); the flow's
  fix (commit 8384010) takes effect from the next floorplan.
- Surviving mutants 92 and 100 (see the mutant notes of the sign-off run and
  `tb/README.rst`): neither changes a port result that the interface
  specification defines. A scratch proof of the AHB slave alone against 92
  found every output equal; it is not part of the repository. The
  `mbist_defect` run exercises only the buffer collars' fail path, not the
  table's or the map's.
- The tile is three times the planned 48,000 instances (141,453 logic cells).
  The 512-entry packet array and its read selection set the size.

## RTL freeze

RTL freeze is declared with this commit, on the RTL of commit fbc4028 (the
`rtl/` folder unchanged since). The full pass asked for no RTL change: its
misses are in routing, timing repair, scan-enable buffering, the grid at one
macro and the naming of registers in synthesis. The 52% outline gives a die
of 640.6 x 131.3 um, 0.0841 mm2 (core 636.6 x 126.9 um). From here on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message.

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
| `make report-place` | placed timing and the worst paths |
| `make cts global-route final` | clock tree, global routing, and the final report with GDS, each from the stage before it |
| `make route-steps` | detailed routing from the global route: the router's first pass and its repair steps in one session, within `SWP_REPAIR_HOURS`, writing the checkpoint `5_2_route_repair.odb`, then filler cells (`flow/route_repair.tcl`) |
| `make route-repair` | the repair steps on a routed database (`SWP_REPAIR_FROM`, the first pass's by default, or the checkpoint), then filler cells |
| `make route` | the stock route stage: global routing and the router's first pass only |
| `make pin-contacts`, `make pin-contacts-case` | wire contacts on pins away from their access points, on a routed database (`PIN_DB`, the router's checkpoint by default), which stop a resumed router with DRT-1231; and an access point moved, which must fail |
| `make clock-tt` | a report, judging nothing: clock-pin slew and the port registers' clock spread at TT on a tree (`CLOCK_DB`, the tree's database by default), with estimated wires |
| `make eco` | the ECO stage on the routed database, into a variant of its own: macro clock buffers and centred leaf buffers on an older tree, port buffers, slew, setup and hold repair on extracted wires; it routes in steps within `SWP_ECO_ROUTE_HOURS` |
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
