Static IR on run e: the accounting, the breakdown and the next grid
===================================================================

The full sign-off of run e (run 018) read 3.51% (VDD) and 3.21% (VSS) against
2.4%, while the project's own IR check read 1.85% and 1.83% on the same database.

Accounting. The sign-off's IR run counts 112.8 mW: cells 43.3 mW, each macro at its
Liberty power (30.5 mW for the eleven) plus the stated figure (39.0 mW), as its
locked ``[power]`` settings say ("with the stated macro powers added"). The map
macro alone gets 5.98 mW. The requirement counts the stated figure for each macro
(82.3 mW in all). The own check meant to count the stated figure alone, but a test
on the tile showed that the solver adds ``set_pdnsim_inst_power`` to the Liberty
power in its currents and only its printed total replaces it:

=======================================  ==================  ======================
Solver run (VDD, inputs at 0.1 rate)     printed total       map macro pin voltage
=======================================  ==================  ======================
Liberty only                             148 mW              0.606410 V
every macro set to 0 W                   117 mW              0.606410 V (unchanged)
as above, map macro set to 20 mW         137 mW              0.545505 V
=======================================  ==================  ======================

The own check now reads the macros' views without their power tables, gives each
macro its stated figure and fails when the solver's total is more than 1% off the
computed power (new bad input ``tests/cases/targets/ir_macro_power_lost.tcl``, which
failed with "solver total power 132.00 mW on VDD differs from the workload's
135.92 mW by 2.88%"). On run e it reads 1.86% and 1.83% at 1.0 times.

Breakdown. With the sign-off's layer resistances and power, the grid solver
reproduced the sign-off's figures on run e (22.10 mV at the map macro, 15.99 mV at
the worst cell). Each layer was made ideal in turn from the top down; the table is
in ``doc/spec.rst`` (Drop estimate). The M9 spreading from the bumps gave 10.6 mV
of the cell's drop, and the M5/M6 straps over the map macro 9.4 mV of the macro's,
with 4.3 mV more in its V4 cuts, since a single core M5 strap meets its rails.

Candidates, rebuilt with pdngen and the bump script on a copy of run e and solved
the same way (mV, sign-off's accounting; the 2.0% aim is 12.6 mV):

==========================================  =========  ==========  =========  ==========
Grid                                        VDD cell   VDD macro   VSS cell   VSS macro
==========================================  =========  ==========  =========  ==========
run e (M8 1.6/1.6/10 um, one M9 pair a      15.99      22.10       15.84      20.22
bump column)
M8 2.0/1.0/6.0, M9 4.0/1.0/10               9.07       16.51       8.34       14.64
(M9 over the deck's 2 um width)
M8 2.0/1.0/6.0, M9 2.0/1.0/6.25             10.35      17.23       not run    not run
as above, plus the map macro's own M5       10.34      10.06       9.39       9.25
(1.08 um pitch) and M6 (2.7 um) straps
==========================================  =========  ==========  =========  ==========

The last grid is in ``flow/pdn.tcl`` for run f. It adds M5 to M7 tracks only over
the map macro. Its layout checks and the map macro's pin access under the denser
M5 straps are judged in run f.
