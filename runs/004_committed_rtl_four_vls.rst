Placement of the committed RTL with four data VLs
=================================================

Commit 07066ff sets ``NUM_VLS`` to 4 and restructures the arbiter's grant
loop. The same flow ran on it (variant ``rtl_0712``, a copy of ``rtl/`` at
that commit).

============================  ===================================
Step                          Result
============================  ===================================
synthesis                     156,916 cells, 34,062 flops, 13 min 20 s
floorplan                     core 636.7 x 127.2 um, 52.1% used, 4 min 45 s
global placement              27 min, overflow 0.20 (diverged again)
============================  ===================================

Setup at SS after global placement and ``repair_design``, against the first
placement (``003_first_placement.rst``, eight VLs, the older arbiter)::

   first placement:  WNS -622.4 ps  TNS -1824304 ps  8793 violating endpoints
   this run:         WNS -313.1 ps  TNS  -935829 ps  5430 violating endpoints

The arbiter no longer leads. The worst endpoints are now in the receive
queue's tag walk (``u_queue.walk``, ``u_queue.candidate``) and on
``ahb_hrdata``. The setup repair was still running when this record was
written, at -159 ps after 1,620 iterations; its end figures and the detailed
placement are not recorded here.

Global placement diverged in its last timing-driven round as in the first
placement (overflow 0.11 with HPWL rising 17 to 20% a step, then a revert to
iteration 409 at overflow 0.196). The same settings give the same fault on
both netlists, so it belongs to the flow settings and stays open.
