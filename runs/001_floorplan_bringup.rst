Floorplan and placement scripts, first runs
===========================================

The floorplan, pin, grid and placement hooks were first run before the RTL had
landed, on a netlist with the real ports, the eleven macros and about 4,000
cells around them. Four faults of the stock flow showed up there, and each
changed a script.

Turned table macros
-------------------

The table macros are placed by ``flow/macro_place.tcl`` and fixed. The flow
then calls ``rtl_macro_placer`` all the same, and it measured the turned
macro with its unturned size::

   [ERROR MPL-0006] Found macro that does not fit in the core.
   Name: u_table0
     Width  |             24.33 |   527.31
     Height  |            170.60 |   105.30

``place_macro`` has the same fault for a location (MPL-0034). The macros are
now placed with odb (``setOrient``, ``setLocation``), shifted by less than a
track so that their pins sit on the M4 and M5 tracks, and the flow's call of the
macro placer is replaced by a message, since nothing is left for it to place.

Channel blockages
-----------------

Each buffer pair's 14 um channel carries a 50% partial blockage, so that
global placement leaves room for the hold buffers of the macro pins. The
detailed placer took the partial blockage for a hard one::

   [INFO DPL-0034] Detailed placement failed on the following 249 instances:
   [ERROR DPL-0036] Detailed placement failed.

All 249 cells lay in the channels, which were filled to 5 to 9% of their
rows (76 um2 of 839 um2 in the fullest). With the blockages removed the same
database legalized with a largest move of 22 um. They are now removed in
``PRE_DETAIL_PLACE_TCL`` (``flow/detail_place.tcl``), after global placement
has used them.

Derates lost by write_sdc
-------------------------

The flow reads the SDC once at synthesis and then a copy written by
``write_sdc``, which has no ``set_timing_derate``. Every later stage timed
without OCV. ``flow/scripts/parasitics.tcl`` (``LAYER_PARASITICS_FILE``,
sourced with the design at every stage) reads
``constraints/swp_port_derates.sdc`` again.

Scan flops and the core size
----------------------------

Swapping the flops after ``initialize_floorplan`` leaves the core sized for
plain flops; each ``SDFHx1`` is 0.3645 um2 against 0.2916 for ``DFFHQNx1``.
The swap runs in ``PRE_FLOORPLAN_TCL``, so the 52% counts the scan flops.

================================  ==============  ==============
Figure                            before          after
================================  ==============  ==============
macro placement                   MPL-0006        placed, fixed
detailed placement                DPL-0036        0 failures
derates in placement timing       none            5% and 10%
================================  ==============  ==============
