ECO stage on the platform's small example
=========================================

The ECO stage (``make eco``, ``flow/eco.tcl``) was run end to end on the
platform's ``gcd`` example, routed by the stock flow at 3 threads, with a
250 ps clock and 40 ps of hold uncertainty in the stage's SDC copy. The
tile itself has not been through the stage yet.

The earlier attempt stopped in the router's post-processing::

   [INFO DRT-0180] Post processing.
   [ERROR DRT-0206] checkConnectivity error.

Diagnosis. Extraction (``extract_parasitics``) in the same session rewrites
every routed wire in the database in its own order: in the DEF, the ``NEW``
segments of the example fell from 5,538 to 696. The router then took those
rewritten wires over as routed and broke them. The start database with
extraction and then ``detailed_route``, and no change at all, gave 5,698
violations after the first pass and the same DRT-0206; without extraction the
same database, and the repaired one with its changed nets cleared, routed
clean. Fillers, stale wires on moved cells and added buffers were ruled out
from the log and the database.

Fix. The start database is extracted in a session of its own
(``SWP_ECO_STEP=extract``); the ECO session reads the SPEF, or sign-off's
parasitics for each corner (``SWP_ECO_SPEF_DIR``, ``read_spef -corner``).
Setup repair is sizing only (``-skip_pin_swap`` too: each pin-swap trial
reconnects pins and dropped the wires of 127 nets whose pins ended unchanged).
The stage prints the router's violation count and fails when it is above zero
or a net is left unrouted; both were seen to fail on scratch copies
(``-droute_end_iter 0``: 37 violations; one wire removed: not fully routed).

============================  =====================  =====================
Figure (gcd, 3 threads)       before                 after the ECO
============================  =====================  =====================
setup WNS / TNS               -302.1 / -9,230.1 ps   -307.2 / -9,334.6 ps
hold WNS / TNS                -11.4 / -77.9 ps       +10.0 / 0.0 ps
nets changed / routed         91 / 91
router violations             0
ECO session                   1 min 17 s, 1.0 GB peak
============================  =====================  =====================

Setup cannot be mended by sizing at 250 ps on this example and lost 5 ps to
the hold cells. Legalization among locked cells failed (DPL-0036) on the
dense example, and the fallback moved neighbours by up to 4.5 um. The
stage's run time on the tile is not measured; its first router passes visit
every tile even when few nets change.
