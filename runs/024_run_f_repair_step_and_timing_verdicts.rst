Run f: the first repair step after the router's first pass, and the timing checks' verdicts
===========================================================================================

Two runs side by side, from commit 2dbb031:

- ``make route-steps FLOW_VARIANT=f NUM_CORES=12 SWP_REPAIR_HOURS=5.15
  SWP_REPAIR_STEP_ESTIMATE=5400``: the router's first pass from run f's global route
  again, then the repair steps in the same session. ``SWP_REPAIR_STEP_ESTIMATE`` is new
  (``flow/scripts/route_steps.tcl``): it stands in for the first repair step's time in
  the budget rule, which in run 023 used the first pass's 2.5 hours and so admitted no
  repair step.
- ``signoff run signoff/swp_port.toml -j 2 -D variant=f_pass0 -D final=5_route --only
  clocks,sdc,constrained,exceptions``, on a copy of run f's first-pass database and GDS
  from run 023 (variant ``f_pass0``), so that the routing run could write its own.

The first pass again
--------------------

At the same thread count the first pass repeated run 023 exactly::

   [INFO DRT-0199]   Number of violations = 55269.
   [INFO DRT-0267] cpu time = 28:11:45, elapsed time = 02:31:35, memory = 39990.54 (MB), peak = 44693.56 (MB)
   swp route steps: step {7 0 3 8 0 8 0.95 1 1} left 55269 violations in 9096 s

It took four minutes longer than in run 023, with one or two sign-off timing runs
beside it and up to 16 GB of the router's memory in swap.

The first repair step
---------------------

The estimate of 5,400 s admitted the first repair step (tiles of 14 gcells, eight maze
iterations, rip-up of nets with violations only). The router counts violations at the
end of each batch of tiles::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 55269 violations.
       elapsed time = 00:09:43, memory = 43020.04 (MB).
       Completing 20% with 55269 violations.
       elapsed time = 00:26:08, memory = 44644.36 (MB).
       Completing 30% with 39560 violations.
       elapsed time = 00:53:46, memory = 44445.27 (MB).
       Completing 40% with 39560 violations.
       elapsed time = 01:01:57, memory = 43053.71 (MB).
       Completing 50% with 39560 violations.
       elapsed time = 01:29:54, memory = 42461.87 (MB).
       Completing 60% with 26894 violations.
       elapsed time = 02:00:30, memory = 43128.91 (MB).
       Completing 70% with 26894 violations.
       elapsed time = 02:16:10, memory = 43845.40 (MB).

The step was stopped there, 2 h 24 min into it, since at its pace the rest would have
run past the session's end, and the checkpoint is written only after a step ends; so
this session kept no database of it, and run f's results still hold the first pass of
run 023.

Diagnosis. The step clears violations steadily (55,269 to 26,894 over 60% of the
tiles), but it takes about as long as the first pass: the first pass leaves
violations in nearly every tile of the logic on both sides of the macros, so the step
visits nearly every tile. The estimate of 5,400 s was too low by about half. At this
pace a repair to zero needs several such steps, which with a first pass of 2.5 hours
does not fit in one session, and a resume from the checkpoint raises DRT-1231 (run
023). So the tile cannot be routed clean by adding repair time alone.

Where the first pass leaves its violations. The router's report of run 023's first
pass (``5_route_repair_drc.rpt``, which lists at most 10,000 of each kind, 36,256 in
all) binned by position, 40 x 16 um bins, counts of violations::

   y (um)  x from 0 to 640 um in steps of 40 um
   128       0    0    0    0   14    2    0    0    1    1    4    1    0    2    7    0
   112       1    0    0   10    0  215  173  241  404  352    0  322  434  560  688  331
    96     159  435  213  677  407   90   37   64   73  105   10  413  499  538  505  453
    80     423  597  562 2112  846   60   11   36   48   54  147  422  330  437  602  362
    64     334  448  579  546  381   73   13   39   83   35  332  366  522  429  431  588
    48     380  375  461  410  351   65    7   13   24   23  346  401  569  574  373  405
    32     634  491  440  413  354   79   65   18   34   37  273  195  396  353  362  315
    16       1    0  105  184  161  161   82  135  250  170  295   69  553  558  556  327
     0       0    0    0   16    0  249  288  323  441  331   36   36  151  380  185  288

The violations lie evenly over the logic: between the two long macros on the left
(which fill the bottom and top rows from x 40 to 200 um), above and below the row of
upright macros in the middle (x 200 to 440 um, y 32 to 100 um, where the bins are
nearly empty), and across the right-hand half, with one hot bin (2,112) at x 120 to
160 um, y 80 to 96 um. They do not gather at the macros' pins or
at the channels' mouths, so they follow the density of cells and pins, not a local
blockage. The placer works to a target density of 0.56 (``PLACE_DENSITY``) while the
cells fill 44.7% of the free area (``GPL-0019``), so the logic sits denser than it
needs to. A lower target density that spreads the cells over the free rows is the
change that this map supports for the next run; it has not been run.

A resume with fresh pin access
------------------------------

With the routing run stopped, the resume of run 023 was tried once more from a copy of
the first pass's checkpoint (variant ``f_resume2``, ``make route-repair
SWP_REPAIR_FROM=5_2_route_pass0.odb NUM_CORES=12``), this time with the pin access
computed afresh instead of taken from the database (``SWP_REPAIR_PIN_ACCESS=1``, new in
``flow/scripts/route_steps.tcl``). Pin access took 15 min 30 s and found an access
point on every pin (``#stdCellPinNoAp = 0``), and the check step then raised the
same error on the same pin as run 023's trial, in its first batch::

   swp route steps: step {7 0 8 8 32 16 0.95 0 0} left 0 violations in 0 s
   [INFO DRT-0195] Start 1st optimization iteration.
   [ERROR DRT-1231] Pin u_rx_side.u_queue.grant_queue_select\[1\]$_DFF_P_/D does not have access point
       Completing 10% with 0 violations.

So the stored access points are not the cause: the error comes with the routed nets
that the router takes over from the database, on this pin every time. In the
database the pin is the D input of a mirrored (``MX``) SDFHx1 at (191.1, 103.4) um,
on a two-pin net (``net35007``) from a hold buffer (``hold35014``, HB4xp67), with one
stored access point on M2; its wires were not read in this session. The trial was
stopped there. A resume remains closed to the tile, and with it a repair that spans
sessions and the ECO stage's route on a routed database.

The timing checks' verdicts
---------------------------

The four timing checks ran to their verdicts for the first time, on run f's first
pass (the database of run 023), in 4 h 41 min::

   PASS  exceptions   3 of 3 items passed, 16882 s
   PASS  constrained  26 of 26 items passed, 16886 s
           note: timed by set_max_delay alone, with no port budget: rst_n, test_trst_n
   FAIL  clocks       19 of 24 items passed, 16887 s
           fail port_skew/func/SS/clk: 0.05938 ns (at most 0.05555), u_ahb_regs.word[10]$_DFFE_PP_/CLK at 0.6435, mean 0.5842; 1 of 2464 port registers over
           fail slew/func/TT: 134.9 ps (at most 60), u_rx_side.u_queue.g_newest[0].value[32]$_DFF_P_/CLK; 49 of 33711 pins over
           fail slew/shift/TT: 134.9 ps (at most 60), u_rx_side.u_queue.g_newest[0].value[32]$_DFF_P_/CLK; 49 of 34877 pins over
           fail port_skew/mbist/SS/clk: 0.05938 ns (at most 0.05555), u_ahb_regs.word[10]$_DFFE_PP_/CLK at 0.6435, mean 0.5842; 1 of 2464 port registers over
           fail slew/mbist/TT: 134.9 ps (at most 60), u_rx_side.u_queue.g_newest[0].value[32]$_DFF_P_/CLK; 49 of 33711 pins over
   PASS  sdc          30 of 30 items passed, 16893 s

The timing runs inside it gave the figures of run 023 again (the same database): worst
setup -116.9 ps at SS in ``func`` and ``mbist``, worst hold -80.5 ps at FF and -46.0 ps
at SS in all three modes. Their slew reports list about 576 pins over the 0.32 ns data
limit at SS (worst 0.493 ns at ``place32649/A``, then scan-enable pins of the receive
queue's packet slots), so the slew repair after the restitch did not hold up on the
routed wires.

The port-skew miss is one AHB register (``u_ahb_regs.word[10]``) clocked 59 ps after
the port registers' mean, 3.8 ps over the limit; its leaf (``clkbuf_leaf_208_clk_regs``,
13 registers within 18 um) looks ordinary in the database, and the miss is not yet
traced. The clock-slew miss was traced in the first pass's database (``odb`` queries
on ``f_pass0/5_route.odb``): the register ``g_newest[0].value[32]`` sits at (291.1,
113.1) um in the row above the macros, and its clock net ``net33137`` comes from
``wire33144``, a BUFx16f at (416.6, 102.9) um on the gated-clock leaf of
``g_newest[0]``, whose other registers sit near x 470 um. Five such buffers
(``wire33140`` to ``wire33144``, one on each of the leaves of ``g_newest[0]`` to
``[4]``) each drive four registers over nets about 125 um wide; they are the tree
builder's own repair of long clock wires (``RSZ-0048 Inserted 10 buffers in 7 nets``
in the tree step's log). So the worst pin is one of 20 registers that placement put
125 um from the rest of their gated group; the other 48 pins over the limit were not
matched against them, and are not yet traced.

Not done here: the rest of the repair steps, a look at why that one pin fails, the ECO stage on a routed database, the
final report and GDS of this run, and the full sign-off on run f.
