Placement trials for the router: lower density and cell padding
================================================================

Run f's router violations lie evenly over the logic (run 024), most of them M2
end-of-line keep-out beside the cells' pins (run 023). Three placements of run f's
floorplan (its synthesis and floorplan results copied, commit 2dbb031's flow) tried to
give the router more room, each with ``make place`` and variables on the command line,
so that the committed configuration stays run f's until one of them is taken up:

=======  ======================================  =========================================
variant  settings                                 intent
=======  ======================================  =========================================
g        ``PLACE_DENSITY=0.50``,                 spread the logic over the free rows
         ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1``  (run f: 0.56; cells fill 44.7% of them)
h        ``PLACE_DENSITY=0.62``, padding of one  padded cells in global placement, at
         site each side in global and detailed   a density that leaves run f's room
         placement
i        ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1``  run f's global placement, and a gap of
                                                 two sites between neighbours when legalised
=======  ======================================  =========================================

Figures from the stage logs (``3_3_place_gp``, ``3_4_place_resized``, ``3_5_place_dp``)
and from two odb counts written for this comparison (scratch scripts, not in the
repository): signal pins per bin of 2.16 x 2.16 um, and the gap between neighbouring
cells in a row.

=============================  ===========  ===========  ===========  ===========
                               f            g            h            i
=============================  ===========  ===========  ===========  ===========
global placement iterations    595          1,682        514          595
legalised HPWL                 0.993 m      1.137 m      1.074 m      1.004 m
setup WNS before repair        -206.5 ps    -443.7 ps    -308.7 ps    -206.5 ps
WNS after placement repair     +0.4 ps      -285.8 ps    -83.4 ps     +0.4 ps
endpoints failing before       211          505          223          211
pins per bin, top 1% / 5%      98 / 83      not counted  88 / 76      94 / 80
neighbours abutting (gap 0)    34.7%        not counted  0            0
neighbours 1 site apart        6.2%         not counted  0            0
=============================  ===========  ===========  ===========  ===========

(The WNS is the placement repair's own figure at SS with estimated wires.)

- g: at 0.50 the routability loop of the global placer ran thirteen rounds without
  reaching its target (``GPL-0089``), wire length rose 14% and the arbiter's paths
  (``u_tx_side.u_vl_arbiter.tokens_ready_q``) missed by 286 ps after the placement
  repair. It was stopped in detailed placement.
- h: padding in global placement spread the cells as a larger design, 8% more wire and
  -83 ps after the repair. It was stopped after its first minutes of clock tree.
- i: the same global placement as run f (the same iterations and repair figures), then a
  legaliser that keeps two sites between neighbours: no cell abuts another (run f: 35%
  of neighbour pairs), for 1% more wire and 20% more displacement (52,353 um against
  43,716 um in all, 0.3 um on average, at most 23.2 um).

Diagnosis. A lower density or padding in global placement costs the arbiter's paths
far more than the router can gain; padding only in the legaliser leaves run f's
placement and timing and separates every pair of cells, which is where the M2
end-of-line keep-out arises. Variant i goes on to the clock tree, global route and
the router's first pass (run 028).
