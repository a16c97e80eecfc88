Run 051: make signoff from a clean checkout
===========================================

``make signoff`` on a clean checkout of commit 6db807a stopped at once::

   make: *** No rule to make target 'build/flow/results/asap7/swp_port/base/bumps.csv',
   needed by 'signoff/swp_port.sources.toml'.  Stop.

Cause
-----

The sign-off configuration includes ``signoff/swp_port.sources.toml`` (the IR feed points
under the bumps, written by ``flow/scripts/power_sources.py`` from the floorplan's
``bumps.csv``), and the ``Makefile`` rule for it named ``$(RESULTS)/bumps.csv`` as a
prerequisite. Nothing in the ``Makefile`` made that file: it comes from the floorplan stage
of the flow (``flow/bumps.tcl``) and is copied into each ECO variant. With an empty build
folder make had no way to it, and ``make signoff`` had no rule that built the layout that
it judges.

Change (commit da24bb8)
-----------------------

- ``make layout`` builds ``FLOW_VARIANT``'s final GDS and, before it, each variant that it
  is made from, read off the variant's name: ``NAME_vt`` by ``make eco-vt`` on NAME,
  ``NAME_eco`` by ``make eco-repair`` and ``make eco-route`` on NAME, any other name by the
  flow from the RTL (``place``, which synthesises and floorplans first, ``do-cts``,
  ``do-5_1_grt``, ``route-steps``, then ``do-finish do-gds``). A stage whose database
  exists is taken as it stands, so a stopped chain goes on from its last whole stage. The
  route budgets are ``LAYOUT_ROUTE_HOURS`` (10 h, with run 047's 5,400 s as the first
  repair step's estimate) and ``LAYOUT_ECO_ROUTE_HOURS`` (6 h).
- ``bumps.csv`` of a variant comes with its final GDS, so the rule for
  ``signoff/swp_port.sources.toml`` now has a way to it.
- ``make signoff`` with no ``FLOW_VARIANT`` judges ``base_eco_vt``, the end of the committed
  chain (the flow, the ECO stage as in run 049 without the functional ECO, which the RTL
  now carries, and the threshold-voltage swaps), and builds it first where its GDS is
  missing; ``make signoff FLOW_VARIANT=NAME`` judges NAME, built the same way. The sign-off
  configuration's default variant is ``base_eco_vt`` too.
- The power activity rule of ``make ir-check`` and ``make path-excerpts`` follow the same
  names.

``make -n signoff NUM_CORES=11`` on a copy of the working tree with an empty build folder
printed the whole chain: ``layout-vt`` for ``base_eco_vt``, ``layout-eco`` for
``base_eco``, ``layout-flow`` for ``base`` (the macro view, ``place``, ``do-cts``,
``do-5_1_grt``, ``route-steps`` with ``SWP_REPAIR_HOURS=10``, ``do-finish do-gds``), then
``eco-repair`` and ``eco-route`` of ``base``, ``eco-vt`` of ``base_eco``, the sources file
and ``signoff run signoff/swp_port.toml -j 11 -D variant=base_eco_vt``.

The chain on a clean clone
--------------------------

A clean clone of commit da24bb8, its ``build`` a link to an empty folder, with an empty
HOME::

   make signoff NUM_CORES=11          started 06:08

============================  =============  ==========================================
stage                         time           run s1 (run 045, 12 threads)
============================  =============  ==========================================
synthesis                     15 min         11 min 42 s
floorplan                     3 min          (with placement)
placement                     31 min         22 min
clock tree                    75 min         15 min 40 s
global routing                66 min         13 min 21 s
router's first pass           56 min         61 min (run 047, 11 threads)
first repair step             77 min         94 min (run 047)
second repair step            stopped        35 min (run 047)
============================  =============  ==========================================

Figures of the new variant ``base`` against run s1 (the RTL before commit 4c97a39), from
the stage logs:

- Synthesis: 156,560 cells (run s1 156,156). The IR feed points written from its
  ``bumps.csv`` equal the committed ``signoff/swp_port.sources.toml``.
- Placement repair: setup -474.4 to -199.7 ps, 431 endpoints left (worst
  ``u_rx_side.u_queue.xbar_rxreq_tag[3]``), HPWL after detailed placement 957,873 um
  (run s1: -212.5 to -23.3 ps, 52 endpoints, 1,001,597 um).
- Clock tree step (SS setup, FF hold, estimated wires): -452.1 ps before its useful skew
  (26 buffers), -364.5 ps after the setup repair (TNS -82.9 ns; the repair ran 2,630 s and
  stopped with RSZ-0062 at the clock-gate enable ``u_rx_side.u_queue.g_slot[42].u_gate``),
  hold +1.5 ps after 5,964 hold buffers (run s1: -26.3 ps, TNS -0.28 ns, hold -18.0 ps).
  This is the first whole run of the tree step's useful skew (commit 568a94a); run s1's
  tree was built before it.
- Global routing: no overflow, 27.87% of the capacity, 1,771,715 um, after the global router had
  taken the non-default rule off four clock nets (run s1: none, 28.55%, 1,806,593 um).
- Detailed routing (``route-steps``, 168,539 nets without wires): the first pass left
  55,619 violations in 3,388 s (run s2: 54,753 in 3,689 s). The router reached 47 GB
  with 3.5 GB of swap; this machine has no swap of its own, and an 8 GB swap file was
  added outside the repository during the first pass. The first repair step left 8,825
  violations in 4,593 s (run s2: 8,336 in 5,641 s). The chain was stopped at 11:33, in the
  second repair step, to end the session, so no database of the route was written and the
  chain has to run it again.

So ``make signoff`` at this commit does not rebuild run s2_eco_vt, whose figures the README
and ``signoff/pending`` give: its placement and tree miss by several times more.

Two checks on where the difference comes from (both in the same build folder):

- Placement at 12 threads from the same floorplan (variant ``base_p12``, stopped after the
  first repair iterations): the global placer's iteration table and the placement repair's
  first 60 iterations equal those at 11 threads, so the thread count does not explain it.
- Synthesis of the RTL of commit 176b6e9 (run s1's) with the committed scripts on this
  machine: 156,167 cells against run s1's 156,156. The synthesis scripts and
  ``constraints/flow.sdc`` are unchanged since that commit, so this machine's tools do not
  give run s1's netlist, and the runs made on earlier machines (045 to 050) cannot be
  rebuilt bit for bit here. How much of the placement's difference comes from the RTL of
  commit 4c97a39 and how much from the tools was not measured.

CI: ``.ci/run`` passed on a clean clone of commit da24bb8 with an empty HOME and 4 threads
(75 min 40 s, beside the chain's synthesis to the tree).
