Power trial of release 1.2: clock gates and the sg13g2_buf_4 tree
==================================================================

This run built the plan's changes before the review's last fix landed in the records: the clock
gates of commit b5366eb, the SRAM strobes ANDed with ``A_MEN``, and ``cts.tcl`` with a tree of
sg13g2_buf_4 and each SRAM on a buffer of its own beside its capture gate (the state that
commit 262cc84 then committed, without the strobe change). ``make gds`` in its own build folder
took 22 min 37 s; the routed repair's antennas ran in their own session (commit 3f519cf) and
the trunk route ended clean after two optimization iterations.

Sign-off, ``--only power,slack,clocks`` on its ``6_final.odb``: all three passed.

::

  PASS  slack        39 of 39 items passed, 47 s
  PASS  power        4 of 4 items passed, 106 s
  PASS  clocks       16 of 16 items passed, 116 s
  figures: power_mw=53.555 period_ns=7.5 setup_slack_ns=0.28705 hold_slack_ns=0.060951

The SRAM figure is wrong
------------------------

The eight macros read 4.15 mW, against 14.13 mW in the baseline, although the ring still writes
two macros in every cycle (48.4 pJ each, 12.9 mW). The macro's Liberty gives the write energy
under ``when : "A_MEN & A_WEN & !A_REN"``, and the power analysis takes the probability of such a
condition as the product of each pin's duty. With ``A_WEN`` equal to ``write`` (duty near 1) that
product was right. With ``A_WEN = A_MEN & write`` both pins have a duty of 0.25, and the product
counts 0.0625 of the cycles in place of 0.25. The change would save about 0.4 mW of idle strobe
energy in the hardware and hide about 10 mW in the figure, so it was taken out of the RTL
(commit 262cc84). Without it the build is expected at about 53.56 + 9.98 = 63.5 mW.

Breakdown
---------

From ``flow/power/breakdown.py`` on this run (the macro row is the wrong figure above)::

  GROUPS (report.json)
    clock             9.604 mW  17.9 %
    sequential       27.853 mW  52.0 %
    combinational    11.944 mW  22.3 %
    macro             4.154 mW   7.8 %
  
  UNITS (mW; combinational by the registers that each cell feeds, an estimate)
    unit           sequential    macro clock tree comb (est.)    total
    (ports)             0.000    0.000      0.000       0.232    0.232
    top                 0.000    0.000      0.000       0.000    0.000
    u_assembler         2.775    0.000      0.621       0.691    4.086
    u_bc_reset          0.003    0.000      0.002       0.000    0.005
    u_csr               0.233    0.000      0.603       0.015    0.851
    u_ctrl              0.147    0.000      0.084       0.025    0.257
    u_enc               3.536    0.000      2.248       3.439    9.224
    u_fifo              7.474    0.000      1.406       3.411   12.291
    u_gearbox           2.890    0.000      1.077       0.900    4.868
    u_merge             4.446    0.000      1.321       0.609    6.376
    u_messages          1.002    0.000      0.521       0.016    1.539
    u_parser            0.106    0.000      0.056       0.004    0.166
    u_reset             0.013    0.000      0.005       0.000    0.018
    u_ring              1.915    4.154      0.763       1.125    7.957
    u_scrambler         1.391    0.000      0.355       0.275    2.020
    u_vbus              1.922    0.000      0.541       1.202    3.664
  
  IDLE REGISTERS (clocked every cycle, output never toggles in the workload window)
    u_messages        44 flops   0.256 mW
    u_csr             38 flops   0.221 mW
    u_ring            10 flops   0.062 mW
    u_merge            7 flops   0.043 mW
    u_ctrl             6 flops   0.034 mW
    u_gearbox          5 flops   0.030 mW
    u_fifo             4 flops   0.025 mW
    u_assembler        4 flops   0.024 mW
    u_reset            2 flops   0.013 mW
    u_scrambler        2 flops   0.012 mW
    all              122 flops   0.720 mW
  
  CLOCK TREE: 1656 buffers 9.459 mW, 47 clock gates 0.145 mW
    leaf  sg13g2_buf_16      144   2.049 mW
    trunk sg13g2_buf_16      102   1.365 mW
    leaf  sg13g2_buf_4       800   3.385 mW
    trunk sg13g2_buf_4       610   2.660 mW
  
  DATA BUFFERS AND DELAY CELLS by the name of the step that added them
    place                  3453   4.429 mW
    wire                    107   0.969 mW
    hold                   1713   0.715 mW
    output                  242   0.188 mW
    input                   127   0.134 mW
    fanout                   35   0.061 mW
    all                    5693   6.506 mW

Before and after, against the baseline (detailed route of 6dae94e):

.. list-table::
   :header-rows: 1

   * - Part
     - Baseline, mW
     - Trial, mW
   * - Sequential
     - 32.71
     - 27.85
   * - Clock network
     - 14.56
     - 9.60
   * - Combinational
     - 13.35
     - 11.94
   * - Idle registers (count)
     - 5.41 (926)
     - 0.72 (122)
   * - ``replay_ring`` without macros
     - 10.82
     - 3.80
   * - ``csr``
     - 2.18
     - 0.85
   * - ``replay_ctrl``
     - 2.18
     - 0.26

Clock tree
----------

The tree has 1,410 sg13g2_buf_4 and 246 sg13g2_buf_16, whose leaves draw 3.39 and 2.05 mW. At
the slow corner the ``clk`` sinks see 2,413 to 2,974 ps (mean 2,666 ps), against 1,930 to 2,177
ps in the baseline, and 561 ps of skew against 246 ps. The port registers spread 166 ps
(limit 500), sign-off's port skew is 0.186 ns, and the worst clock slew 124 ps. The tree is
slower and wider, but the sign-off's timing and clock checks pass, so it stays.
