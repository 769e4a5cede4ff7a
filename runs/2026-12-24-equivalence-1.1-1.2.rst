Equivalence of the changed units with release 1.1
==================================================

Release 1.2 adds clock gates to three units: ``replay_ring``, ``csr`` and ``replay_ctrl``. Each
is compared at its ports with its own sources at 6dae94e, the commit that holds the 1.1 function
in the sources before any gate, by ``make equiv`` (``tests/equiv/``) in SymbiYosys 0.68. The
top, ``mfec``, changed only in two port connections of ``scan_en``; it has a second clock, which
the miter does not support, and it was not compared.

Method
------

- A miter holds both copies with the same inputs. ``scan_en`` is held low, so both run in
  functional mode. ``rst_n`` is asserted in the first cycle and free after, so resets may recur.
  Registers without a reset start at zero in both copies; unknown power-up values are the four
  reset simulations' subject, not this check's.
- Clock gates are modelled as enables: ``tests/equiv/equiv_miter.py`` moves every flop on a
  gate's ``gated_clk`` to ``clk`` behind a multiplexer on the gate's enable, which is the value
  that the gate's latch holds through the rising edge. A gated clock that reaches anything but a
  flop's clock pin stops the script.
- The SRAM macros hold no array. A read loads ``A_DOUT`` with a free word that the macros of one
  name share in both copies, and the miter asserts that both copies give each macro the same
  operation (write, read, address, data and mask) in every cycle. Both copies so read the same
  words under any contents.
- Two tasks: a bounded check from reset over the unit's depth (abc bmc3), and a proof for every
  reachable state, by abc pdr (``replay_ring``, ``csr``) or by k-induction in smtbmc with every
  register of one name in both copies compared too (``replay_ctrl``, on which pdr had not
  closed after 30 minutes). ``tests/equiv/equiv_verdict.py`` judges both and fails on a missing
  status or an unparsed line.
- Depths: ``replay_ring`` 16 cycles (a write and a read of one row reach ``read_word`` in 7),
  ``csr`` 12 (a write, a count and the read of both), ``replay_ctrl`` 16. ``replay_ctrl`` makes
  its first frame decision 1,280 cycles after reset, so no bounded depth covers it, and it
  passes only on the proof.

Controls
--------

``make equiv-controls`` narrows one gate enable in each unit and requires a difference:

- ``replay_ring``: the bank mux register's gate without ``holding``, so ``read_word`` keeps the
  last replay word instead of loading zero.
- ``csr``: each counter's gate without the write strobe, so a write to a counter is lost.
- ``replay_ctrl``: the state gate without ``msg_valid``, so a message outside a decision cycle is
  lost. Its difference shows only after a frame decision, so this control runs both copies with
  one quiet frame before the first decision in place of 20 (an edit of ``QUIET_FRAMES`` in both)
  and checks to a depth of 80.

Run
---

``make -j 3 equiv equiv-controls`` at commit f4f5299, in the main build folder, 04:10:48 to
04:17:39 UTC on 2026-12-24, exit status 0::

  equiv-replay_ctrl: PASS, PASS: outputs equal for 16 cycles after reset, and in every reachable state
  equiv-replay_ring: PASS, PASS: outputs equal for 16 cycles after reset, and in every reachable state
  equiv-control-csr: PASS, DIFFER: port_reg_rdata differ, first in step 3, trace in build/equiv/controls/csr/run
  equiv-control-replay_ring: PASS, DIFFER: port_read_word differ, first in step 6, trace in build/equiv/controls/replay_ring/run
  equiv-control-replay_ctrl: PASS, DIFFER: port_ev_ack, port_ev_msg_drop, port_st_unacked differ, first in step 66, trace in build/equiv/controls/replay_ctrl/run
  equiv-csr: PASS, PASS: outputs equal for 12 cycles after reset, and in every reachable state

The SymbiYosys jobs took 7 s (``replay_ctrl``), 11 s (``replay_ring``) and 410 s (``csr``, of
which the bounded check is nearly all), and the controls 5, 10 and 25 s. A run of the same
harness 8 minutes earlier, before a comment was reworded, gave the same six lines. The verdict
script, given a folder with no job in it, prints ``FAIL, ERROR: no status or log`` and exits 1.

What this does not cover
------------------------

- The top ``mfec`` (see above), and scan mode: shift is compared by no formal check, only by the
  scan shift simulation on the final netlist.
- The gate's latch and its timing: sign-off's clock-gating checks and the gate-level simulations
  cover those.
- Equal start values of registers without a reset are assumed.

Earlier attempts
----------------

An earlier form of the harness modelled each SRAM with a shortened shared array and used
smtbmc's k-induction with register comparisons for every unit. ``csr`` and ``replay_ctrl``
passed with it, but ``replay_ring``'s bounded check was still at step 10 of 16 after several
minutes (each step slower than the last), and its capture registers, which now load only after
a read of their bank, cannot be compared by name, so its induction could not close. abc pdr on
the same miter proved ``replay_ring`` in 21 s, which led to the two-task job above.
