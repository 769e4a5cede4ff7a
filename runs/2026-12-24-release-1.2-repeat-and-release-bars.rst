Release 1.2 repeated on a new machine, and the release bars
===========================================================

Repeat
------

Clean ``make signoff`` of 0a6345c (the release notes' commit after tag v1.2; its RTL,
constraints and flow equal those of 06a2d4d) in a fresh clone with an empty build folder, on a
machine that had not built the design before. Started 02:47:24 UTC on 2026-12-24, ended
03:43:18 (3,354 s), exit status 0::

  PASS  drc          3 of 3 items passed, 1531 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mfec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of ``report.json`` equals that of the release run of 06a2d4d except the RTL
simulation time: power 63.96 mW, setup slack +0.512 / +2.041 / +2.576 ns (slow, typical, fast),
hold +0.128 / +0.076 / +0.031 ns, shift setup +0.476 ns, mutants 29 of 30. The own checks that
follow passed as before: scan shift, the four reset simulations, views (``views check: PASS``),
pin table, abstract, reserved-track DRC and compliance rules 1 to 4. The flow is deterministic
at its pinned thread counts across the two machines.

Release bars
------------

``signoff run signoff/mfec.toml --release --out build/signoff-release -j 8`` on the results of
the repeat, 04:01:43 to 04:08:05 UTC, exit status 0::

  PASS  coverage     3 of 3 items passed, 127 s
  PASS  mutants      2 of 2 items passed, 370 s
          note: survivor 6 (all): rtl/csr.sv:98: bit 5 of a constant inverted in 'count != 16'hFFFF', in the logic of u_csr.counter[1].count (Yosys's $ne, pin B, bit 5 of 16)
          note: survivor 26 (all): rtl/bc_msg_fifo.sv:154: u_messages.msg_type is never reset
  PASS  drc          3 of 3 items passed, 379 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  SIGNOFF PASS mfec: 30 passed; not applicable: frozen, rebuilt, levels, faults

At the release bars only the locked top-level bench counts. Coverage stays at 100% of lines and
97.9% of branches, and mutants at 28 of 30 (93.3%) and 20 of 20 controls. Survivor 6 is the
saturation compare of the FRAMES_REPLAY counter; the power bench, which presets that counter
to 16'hFFDA, kills it in the full run, but the locked bench cannot be changed, so it survives
here and is listed in the integration notes. The release run's DRC leaves out the kit's extra
rules, which the full run above did run and pass; neither checks density.

CI
--

``.ci/run`` on a clean clone of 2b79062 (the equivalence harness and these records), with an
empty ``HOME`` and only the tool paths in the environment, passed in 359 s.
