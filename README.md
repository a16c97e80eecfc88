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

![placed tile](runs/swp_port_place.png)

The picture is the placement of run 005 (commit 431413c).

The tile is not signed off. It is placed, not routed, and its placed setup
slack is far from the target (see below).

## Targets and results

Each row names the run and commit that gave its figure. Figures that rest on
the macros' typical-only timing views are estimates.

| target | limit | measured | run |
|---|---|---|---|
| fabric clock, setup at SS after placement | 900 MHz, WNS no worse than -55 ps (placed) | WNS -140.3 ps, TNS -40.7 ns, worst on `ahb_hrdata` and the receive tag walk | run 006, commit 46b2f0d |
| one block a cycle each way | 460 Gb/s receive and transmit | 460.85 Gb/s and 460.85 Gb/s | bench `+test=workload`, commit 46b2f0d |
| one forwarding decision a cycle | 1.0 | 1.0 | bench `+test=workload` |
| arbiter grants every cycle | 1.0 grants a cycle | 1.0 | bench `+test=arb` |
| header to crossbar request | at most 8 cycles | 6 | bench `+test=latency` |
| size | about 48,000 instances planned; 144,000 logic cells at most (1.5 x 96,000) | 141,471 logic cells, 34,526 registers, 154,205 in all | `signoff --only size`, run 005, commit 431413c |
| SLVT share | at most 28% of cells | 5.2% after placement | run 006 |
| outline | about 5:1 at 52% utilization | core 635.7 x 126.9 um (5.0:1), 52.0% at the floorplan, 53% placed | run 006 |
| hold at FF, uncertainty 8 ps | no violation | not repaired yet (no clock tree) | open |
| static IR drop | 2.4% at the workload's power (3% at 1.25 times) | not run | open |
| modes `shift`, `mbist` | timed at SS and FF | constraints pass `signoff --early`; not timed on a routed design | open |
| coverage | 90% lines and branches | 98.9% lines, 95.2% branches | `signoff --only coverage`, commit 46b2f0d bench |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 28 of 30, 16 of 20 | `signoff --only mutants`, commit f29b15f |
| four-state reset | no control output unknown after reset | passes, 16 outputs over 310 cycles | `tests/fourstate/run.sh`, commit 6e0a6bd |

## What is closed and what is open

As of commit f29b15f (RTL as in 46b2f0d). CI (`.ci/run`) passed on a clean
clone of 46b2f0d in 89 minutes (run 006); the bench and mutants of f29b15f
passed on their own.

Closed:

- Specification, interface specification with every collision outcome, review
  table (R1 to R23) and integration notes, in `doc/`.
- Murphi models of the link credits, the crossbar contracts, the receive
  buffer and the arbiter loop (`make model`), each with seeded faults that must
  fail. The buffer model found that the plan's two blocks of credit a row let
  a read stall for a whole ring; the credit now follows the fuller ring's free
  rows.
- The whole RTL at full size with `NUM_VLS` = 4, which came nearest the
  planned size of the values 4 to 8 (runs 002 and 004). The top-level bench
  passes all ten runs under `signoff` with every figure at its goal.
- Constraints by mode, the flow through placement with our own floorplan,
  macro, pin, grid, bump, scan and resize hooks, and the floorplan check.
  `signoff run --early` passes on the placed tile.
- Mutants: 28 of 30 over all modules and 16 of 20 in control logic are
  caught. The two survivors change only a failing macro's flag, which the
  bench cannot inject from the ports.

Open:

- Placed setup slack is -140.3 ps against -55 ps. The worst endpoints are the
  AHB read-data outputs, whose read multiplexer follows the data-phase select,
  the receive queue's tag walk, and the AHB write data into the counter adder;
  each needs a register stage in the RTL.
- The tile is four times the planned 48,000 instances (141,471 logic cells,
  34,526 registers). The 512-entry packet array and its read selection set the
  size, and `NUM_VLS` barely moves it. The planned size is corrected to the
  synthesized figure until the array moves into a denser structure.
- Nothing after placement has run: clock tree, hold repair, routing, GDS,
  power and IR, and the sign-off checks that need them. The tile is not
  signed off.
- Global placement diverges in its last timing-driven round (GPL-0324) and
  stops at an overflow of about 0.2; detailed placement still legalizes.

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
| `.ci/run` (`make ci`) | the test command: `signoff run --only lock,design,bench`, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make bench` | the top-level bench under `signoff` |
| `make synth floorplan place` | the flow through detailed placement, in `build/flow` |
| `make report-place` | placed timing and the worst paths |
| `make model` | the Murphi models and their seeded faults |
| `tb/unit/run.sh`, `run_rx.sh`, `run_tx.sh` | unit benches |
| `tests/scan/run.sh`, `tests/fourstate/run.sh` | scan shift through every chain, and the four-state reset test |
