Hand-off views of release 1.0.1
===============================

Release 1.0 delivered views that a chip team could not use as they stood. The mode SDCs sourced
the sign-off command's port-budget script, the Liberty models gave late clock-to-output only and
no derates, there was no model of shift mode, the abstract was 73.9 MB, and nothing read the
delivered GDS. This release changes the views and their check and nothing in the design.

What changed
------------

- ``flow/views/clock_reference.tcl`` reads every register's early and late clock arrival and the
  register that the sign-off's ``at_mean_arrival`` picks, one corner a session, with the SPEF read
  before the SDC as the sign-off does. ``write_sdc.py`` picks one register per clock for all
  corners and writes ``-reference_pin`` into ``mfec_func.sdc`` and ``mfec_shift.sdc``, with
  ``set_propagated_clock`` and no ``source``.
- ``write_liberty.tcl`` measures, in one session a mode and corner with the derates in force,
  every input's largest setup and hold requirement and every output's earliest and latest
  clock-to-output, each for both edges. ``write_timing_model`` runs last in the session, because
  the timer had lost the port nets' parasitics after it (the first try read clock-to-output 10 ps
  early). ``write_models.py`` replaces the base model's figures and writes an early and a late
  library. A clock-to-output table is shifted so that it gives the measured figure at the 10 fF
  load plus the pin's own capacitance, which the timer adds (without it the models were 1 ps
  optimistic).
- Test mode gets its own models, with ``scan_en`` and ``scan_mode`` free and launched by a virtual
  clock. Left unclocked, their paths were unconstrained and gave no figure.
- ``write_abstract.py`` covers Metal1 to Metal4 and keeps Metal5, TopMetal1 and the needed cuts.
- The check compares each figure per port edge. Compared per port, a later early arc on the rising
  edge of ``phy_data[0]`` hid behind the earlier falling edge, and the planted fault passed.

Clean run
---------

The figures are from ``make signoff`` in a clean checkout of commit ed8a5df with an empty build
folder, which gave ``SIGNOFF PASS mfec: 30 passed`` and ``views check: PASS``. That commit compared
the models per port (936 figures a functional corner). The per-edge comparison of commit 1e3c6ae
(1,872 figures) was run on the database of the first build of this work. It found every figure
within 0.01 ps and none optimistic, at every mode and corner. The release run repeats the whole
check (runs/2026-12-22-release-1.0.1.rst).

.. list-table::
   :header-rows: 1

   * - File
     - MB
   * - ``mfec.gds``
     - 39.04
   * - ``mfec.lef``
     - 0.49 (73.95 before)
   * - ``mfec.spef``
     - 36.51
   * - ``mfec_physical.v``, ``mfec.v``, ``mfec_lvs.v``
     - 7.26, 4.34, 10.34
   * - ``mfec_func.sdc``, ``mfec_shift.sdc``
     - 0.01 each
   * - twelve ``.lib``, ``mfec_{func,shift}_{slow,typical,fast}_{early,late}.lib``
     - 0.38 each

Port slacks, delivered SDC against the sign-off's form, largest difference in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow / typical / fast
     - +5.9 / -0.1 / -3.6
     - -5.7 / +2.7 / -2.2
   * - shift
     - slow / typical / fast
     - -5.9 / +0.1 / +3.7
     - -5.7 / +2.7 / -2.2

Models against the flat block, largest difference in ps (model less flat), 936 figures in func
and 946 in shift at each corner, none optimistic:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Late clock-to-output
     - Early clock-to-output
   * - func slow, typical, fast
     - +0.01 each
     - +0.01 each
     - +0.01 each
     - -0.01 each
   * - shift slow, typical, fast
     - +0.01 each
     - +0.01 each
     - +0.01 each
     - -0.01 each

The models hold the derates, so the flat figures are derated too. At the slow corner the PHY
outputs' earliest clock-to-output is about 2.11 ns and their latest about 2.39 ns. Release 1.0's
model gave the chip the late figure, underated, for hold as well.

The flat figures use the same definition as ``write_timing_model`` (data delay less the capturing
clock's latency plus the check's margin), in a session of their own from a fresh copy of the SDC.
The comparison therefore tests the writing, the patching and the reading of the models and the
chip's derate exemption, not that definition.

Planted faults
--------------

``make check-faults`` at commit 1e3c6ae, on the results of the first build of this work and its
views, took 9 min 56 s and ended ``check-faults: PASS, 33 results, every check failed on its
fault and passed on the clean copy``. The new cases:

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Case
     - Fault
     - Failing lines
   * - ``views_lef_track``
     - Metal5 obstruction across one reserved track in ``mfec.lef``
     - ``lef: violation: Metal5 shape at (2068.960, 530.360) (2070.960, 530.560), keep-out 0.31 um, 0.310 um inside``
   * - ``views_lef_pin``
     - Metal4 obstruction over pin ``bc_clk``
     - ``lef: unreachable: pin bc_clk on Metal4 at (1316.060, 0.000) (1316.260, 1.000) has an obstruction within 0.21 um``
   * - ``views_gds_metal5``
     - Metal5 wire on a reserved track in ``mfec.gds``
     - ``gds: FAIL (1 Metal5 shapes on reserved tracks, 0 TopMetal2 shapes)``
   * - ``views_gds_topmetal2``
     - One TopMetal2 square in ``mfec.gds``
     - ``gds: FAIL (0 Metal5 shapes on reserved tracks, 1 TopMetal2 shapes)``
   * - ``views_sdc_budget``
     - PHY output budget 2.75 ns for 2.7 in ``mfec_func.sdc``
     - ``sdc func slow: phy_data[0] setup slack 3.9841 ns delivered, 4.0300 ns sign-off``, ``sdc func slow: FAIL (471 ports, 97 differences beyond 20 ps)``
   * - ``views_model_early``
     - Early rising clock-to-output of ``phy_data[0]`` 5 ps later in ``mfec_func_slow_early.lib``
     - ``timing func slow: optimistic clock_to_output_early at phy_data[0] (clk, rise): the model's is 4.99 ps later than the flat block's``
   * - ``xprop_rtl_proc``
     - ``cfg_fill`` without reset, proc form alone (``XPROP_RUNS=rtl_proc``)
     - ``rtl_proc: XPROP FAIL: phy_data[8] is x after reset at 9945.000 ns``
   * - ``xprop_proc``
     - ``head_valid`` without reset, RTL form alone and proc form alone
     - the RTL form passes (``rtl: XPROP PASS``), the proc form fails (``rtl_proc: XPROP FAIL: phy_data[8] is x after reset at 9945.000 ns``)

``views_clean`` (links to the clean views) passed the full check. Each view case runs one part of
the check (``VIEWS_CHECK_PARTS``), which then ends ``views check: FAIL of lef only`` or the like,
since only all four parts can pass.

In the ``xprop_proc`` case the unknown ``head_valid`` reaches ``phy_data`` only because the reset
bench never drives ``in_valid``. Of 16 resets removed in trials on scratch copies, one more
(``read_addr`` in ``csr.sv``) also failed in the proc form alone, for one cycle at the register
read port. Both forms failed on ``in_ready``, and both passed on the other 13, where a known value
masks the unknown one or reloads it before it is read.

Not run
-------

- No chip router was run on the abstract in the repository. A scratch top with six nets to pins
  on all four edges routed to the compact abstract with no DRC error in 2.6 s, and was not kept.
- The shift-mode models were not compared with a sign-off figure, because the sign-off's shift
  mode holds ``scan_en`` and ``scan_mode`` constant and times neither.
- The sign-off's form of the port slacks is timed on the delivered SPEF, the flow's extraction, and
  not on the sign-off command's own extraction. Both forms therefore differ only in their SDC.
- The output arrivals of ``write_liberty.tcl`` and ``flat_ports.tcl`` are measured by two copies of
  the same loop (``duplicates`` lists them), so a fault common to both would not show.
