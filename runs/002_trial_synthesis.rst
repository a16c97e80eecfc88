Trial synthesis and the number of data VLs
==========================================

The first synthesis of the whole RTL was run at the slow corner (``CORNER =
WC``, LVT, RVT and SLVT, no adder map, ``-noabc`` for the coarse pass) with
``NUM_VLS`` at 8, 6 and 4, each in a copy of ``swp_pkg.sv`` under ``build/``
(``make trial-synth VLS=n``). The RTL was the working tree on top of commit
049dbc0, before the arbiter change of 9da7430. At 6 the count is the sum of the
units synthesized alone, which came within 0.2% of the whole design at 4.

The plan expected about 48,000 instances, 22,000 flip-flops and 11,000 um2 of
cells at 8 VLs. Yosys reported:

=========  ==========  =========  ================  ===========================
NUM_VLS    cells       flops      cell area (um2)   how
=========  ==========  =========  ================  ===========================
8          187,787     38,375     25,037            whole design
6          172,667     36,132     23,141            sum of the units
4          157,046     34,061     21,150            whole design
=========  ==========  =========  ================  ===========================

The cell area leaves out the 18,244 um2 of the eleven macros, which Yosys
counts in its chip area.

Each VL adds about 7,700 cells, so no value from 4 to 8 comes near 48,000, and
every one is above the specification's ceiling of 96,000 cells. The receive
side holds most of it (137,206 cells and 31,221 flops at 8):

==================================  ========
Register group (receive side)       flops
==================================  ========
packet descriptors, 512 entries     17,920
receive tags (slots)                4,608
buffer macro collars                1,111
input, parse and VCRC registers     1,536
buffer read and write registers     1,536
==================================  ========

The descriptor array alone is 35 bits by 512 entries against the plan's 9,200
flops for descriptors and bank tags together, and its read selection is most
of the 100,000 logic cells of the receive side. ``NUM_VLS`` does not touch it.

Outcome: ``NUM_VLS`` = 4 comes nearest to the plan, but the size is set by the
descriptor array. Either the array moves into RAM macros or the planned size is corrected to
about 190,000 instances, which the limits do not allow. The placement runs keep
``NUM_VLS`` = 8 until the RTL changes, so that the timing and floorplan figures
are those of the design as written.

The core follows from the synthesized area. With the RTL of the placement run
(186,795 cells at 8 VLs) the scan flops bring the cells to 28,050 um2, and
(28,050 + 18,244) / 0.52 gives a core of 88,800 um2, 667.1 um by 133.1 um at
5:1, against the plan's 530 um by 106 um.
