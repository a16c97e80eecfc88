Seven RTL mends and their bench runs
====================================

Seven defects of the RTL were mended, each with a test of the project's own bench
that fails on the RTL before its mend (commit 562aa3e) and passes after it. The
tests were written from the interface specification through the tile's ports, apart
from the BIST state test, which needs a delay injected at the synchronizer.

=====================================  ===================================  ==================================================================
Defect                                 Test (run, check)                    Seen before the mend
=====================================  ===================================  ==================================================================
VCRC not InfiniBand's                  rxerrors, ``rx_vcrc_example``,       ``VCRC e5 34: ... xbar_rxd_bad 1 ... vcrc_errors 288 to 289``;
                                       ``tx_vcrc_example``                  ``bytes 24 and 25 36 42 expected e5 34``
push in the cycle ack falls lost       resets, ``xbar_push_after_init``     ``VL1 descriptor pushed 0 cycles after xbar_init_ack fell: never
                                                                            granted, crossbar holds 7 of 8 credits``
range shrink while the link is down    link, ``region_link_down_apply``,    ``VL 0 change to 100 rows still pending 400 cycles after the link
                                       ``region_fccl_link_up``              went down``; ``VL 0 of 100 rows advertises 247 blocks``
unused bits read behind a write        ecc_ahb, ``ahb_unused_after_write``  ``read of 00000004 right behind a write returned 000000ff,
                                                                            expected 0000003f`` (10 failures)
new weight with the old VL             txstress, ``tx_high_rewrite``        ``from 21381, 32 VL0 grants and 45 VL1``
MBIST_STAT busy and done together      unit bench ``swp_mbist_tb``, one     ``skew on bit 1, phase 2: busy and done together``; ``skew on bit
                                       status bit delayed a tck cycle       0, phase 2: idle after busy``
test_mbist sampled three times         mbist, ``mbist_mode_latency``        read at c+1 got ERROR; FCTBS 0011 instead of 0111; read at c+1
                                                                            after the fall was served
=====================================  ===================================  ==================================================================

The unit benches gained a case for each RTL change as well (``swp_vcrc_tb`` against
a bit-serial InfiniBand reference and the example packet, ``swp_link_ctrl_tb``
push at the ack fall, ``swp_tx_side_tb +test=rewrite``, ``swp_rx_side_tb`` run
``link_region``, ``swp_ahb_regs_tb`` forward of unused bits), each seen to fail on
the old module.

After the mends (commit 176b6e9 with the merged tests), the eleven runs of
``design.json`` pass under Verilator, with the new checks evaluated (``rx_vcrc_example``
2, ``tx_vcrc_example`` 1, ``xbar_push_after_init`` 4, ``tx_high_rewrite`` 2,
``region_link_down_apply`` 3, ``region_fccl_link_up`` 22, ``ahb_unused_after_write``
10, ``mbist_mode_latency`` 6). The 38 unit benches of ``tb/unit/run.sh``,
``run_rx.sh`` and ``run_tx.sh`` pass. ``make bench`` (commit 1d27d2a)::

   PASS  bench        15 of 15 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 278 s
   PASS  mutants      2 of 2 items passed, 836 s
           note: survivor 26 (all): rtl/swp_vl_arbiter.sv:567: bit 120 of 'entry_weight_q[table_index]'
                 stuck at 0, in the logic of u_tx_side.u_vl_arbiter.winner_weight

Figures: 460.85 Gb/s each way, 1.0 decisions and 1.0 arbiter grants per cycle,
request latency 6 cycles, as before. Survivor 26 was new: the bench did not check the
exact weight of every table entry. The txstress run now has a step that programs
each table alone with entries alternating between two VLs, in four passes in which
every weight bit of every entry is 1 once (weights 17 to 136), and checks each stay's
length on ``xbar_txgnt_`` (``tx_entry_weights``, 264 evaluations; txstress 40,297
cycles and 4.4 s under Verilator). On a copy of the arbiter with bit 0 of entry 15's
read weight held at 0 it fails (``high table pass 1 entry 15 (VL 1 weight 17): run 15
is 16 grants of VL 1``). ``make bench`` again (commit eb471c3)::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 734 s
           note: survivor 92 (control) ... u_ahb_regs.select_errors
           note: survivor 100 (control) ... u_tx_side.u_tx_egress.u_vcrc.valid_q

so only the two known survivors of ``tb/README.rst`` are left.

Synthesis of the mended RTL (run s1): 156,156 cells, 143,417 logic cells against the
size check's 144,000 (142,661 before), 35,604 registers (35,086 before, of which
512 are the arbiter's registered weights).

Left open: a link drop of a few cycles can show, for a VL with no pending range
change, FCCL = old ABR + limit as the link returns, because ABR takes about four
cycles to clear; no test covers it. The new model run ``swp_rx_buffer_link`` has no
seeded fault of its own.
