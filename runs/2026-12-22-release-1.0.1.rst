Release 1.0.1 run
=================

``make signoff`` ran once from a clean checkout of commit 0fc61f7 (tag v1.0.1), beside the locked
limits so that the lock check ran too, with an empty build folder, at 8 threads. It took 51 min
40 s, while the CI run and the ``--record`` run below shared the machine: the flow to GDS in 19
minutes (detailed routing 9), the scan and reset simulations in 1, the views in 8, the sign-off
command in 22, most of them in DRC, and the reserved-track DRC and the compliance report in 2.

Verdicts::

    SCAN PASS
    rtl: XPROP PASS: in_ready, phy_sof, phy_data, reg_rdata, vbus_out and scan_out known for 1600 cycles after reset, 5 frames sent
    rtl_proc: XPROP PASS: ...
    synth: XPROP PASS: ...
    views check: PASS
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mfec: 30 passed; not applicable: frozen, rebuilt, levels, faults
    reserved drc: PASS
    compliance: PASS, no violation (9 s)

The views check compared 1,872 figures a functional corner and 1,892 a test-mode corner, each
within 0.01 ps and none optimistic, and the port slacks of the delivered SDCs within 5.9 ps of the
sign-off's form (runs/2026-12-22-hand-off-views-1.0.1.rst gives the table).

The README's table and the clock figures of the integration notes come from this run: setup
+0.449 / +2.428 / +2.835 ns and hold +0.120 / +0.077 / +0.045 ns (func, slow / typical / fast),
shift +0.876 / +0.291 ns, port skew 0.107 ns, IR drop 0.16%, 74.5 mW, 0 DRC markers, 34,947
placed cells of 661,781 um2, and the clock report's ``clk`` mean insertion of 2,004 ps slow and
896 ps fast. ``doc/layout.png`` is this run's ``build/flow/reports/layout.png``.

Checksums
---------

.. list-table::
   :header-rows: 1

   * - File
     - 1.0 (rebuild of 41c7a27)
     - 1.0.1 (this run)
   * - ``6_final.odb`` (and ``5_4_eco.odb``)
     - 58328c56a38db665bd2310fb0b74379c
     - c2ca179c5e9d905f4b1fd360c03f6168
   * - ``6_final.gds``
     - 26f5cf2cfbb17c012caddbff8d8b6731
     - 566e6f5772c0e38b0c4e1f0a5f52c9a2
   * - ``6_final.gds``, dates zeroed
     - 8871ccf45bbab0143960ae870e61681a
     - acde6d91806824a48a5fd70bcf1bb2de

The checksums of release 1.0's own run were not recorded. The 1.0 column is a rebuild at the start
of this work of commit 41c7a27, whose files differ from tag v1.0 only in a run record. It repeated
the flow's final slack of 1.0 (+0.672 ns on the flow's extraction). Between 41c7a27 and v1.0.1 no
file that the flow reads up to the GDS changed.

The databases differ. Every stage result up to ``3_3_resize.odb`` is equal byte for byte, and
``3_4_place_detail.odb`` is the first that differs. Its log shows the cause::

    1.0 rebuild   [INFO DPL-0020] Mirrored 15418 instances    HPWL after 1935944.9 u
    1.0.1         [INFO DPL-0020] Mirrored 15419 instances    HPWL after 1935947.4 u

``optimize_mirroring`` gave 15,419 in a first clean run of 1.0.1 (commit ed8a5df), in this run and
in 13 runs of the stage alone on the rebuild's ``3_3_resize.odb``. Two of those ran with address
randomization off (``setarch -R``), and some ran on a quiet machine and some on a loaded one. We
did not find what made the one earlier run give 15,418. The first clean run of 1.0.1 and this run
gave the same database, byte for byte.

A GDS also carries the time at which it was written, in its library and structure headers (199
records here), so two GDS files of the same database differ. The third row zeroes those dates
before the sum. With them zeroed the two GDS files still differ, as their databases do.

After the run
-------------

- ``signoff run --record`` on the same build, begun while the views and DRC steps above still ran,
  gave ``SIGNOFF PASS mfec: 29 passed`` (the record itself not judged while it is written) in
  23 min 51 s. It rewrote five rows of ``runs/signoff.csv`` with this run's figures (setup
  0.449 ns, hold 0.045 ns, cell area, wire length, power). The record check of the main run had
  found each within its band of 1.0's.
- ``signoff run --release`` on the same build gave ``SIGNOFF PASS mfec: 30 passed; not
  applicable: frozen, rebuilt, levels, faults`` in 7 min 29 s. It notes that the kit's extra rules
  were not run, since the design has over 10,000 cells, and that density was not checked, which
  the integration notes leave to the chip.
- CI (``.ci/run`` with an empty ``HOME``, clean clone of v1.0.1) passed in 4 min 46 s while this
  run used the machine.

Not run
-------

- ``make check-faults`` was not repeated on this run's database. It ran at commit 1e3c6ae on the
  first build of this work, and commit 0fc61f7 changes only documents since.
