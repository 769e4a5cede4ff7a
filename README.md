# Muskingum-FEC

Muskingum-FEC (`mfec`) is the forward-channel Reed-Solomon encoder and replay transmitter of an
automotive camera serializer. It packs 96-bit camera words into 64-cycle frames protected by
four interleaved RS(192,180) codes, keeps the last 16 frames in a ring of eight 256x48 SRAMs for
replay on a negative acknowledgment, and drives a 6.4 GBd PAM4 PHY with 48 Gray-coded symbols a
cycle. It is one flat block in IHP SG13G2 at 133.33 MHz.

<img src="doc/layout.png" width="600" alt="Routed layout, SRAM stacks at the west and east edges">

The design is **signed off** at release 1.1 (tag v1.1, commit a1fd607) and at release 1.0.1 (tag
v1.0.1): the sign-off command gives `SIGNOFF PASS` for levels `mfec_eco1` and `mfec`, and the
project's own checks pass. `signoff/pending` holds no row for either full run; its one row is a
`tool:` row of the ECO level's `--early` run in CI (section Status). The 1.0.1 figures below are from
the release run of commit 0fc61f7 (tag v1.0.1), a `make signoff` from a clean checkout with an
empty build folder, which took 52 minutes (runs/2026-12-22-release-1.0.1.rst). Later commits
leave the frozen design's sources, constraints and flow as they are and add release 1.1's ECO;
the clean runs of 14ac7e2, 26b1194, ea3f20c, 8f51544 and a1fd607 signed level `mfec` off again
(`SIGNOFF PASS mfec`, 30 passed).

Release 1.1, which adds register 0x0D (NAK_DUPLICATE) by a functional ECO on the 1.0.1 layout,
is **signed off**. The clean `make signoff` of commit a1fd607 (fresh clone, empty build folder,
71 min 33 s, exit status 0) gave `SIGNOFF PASS mfec_eco1` (31 passed) and `SIGNOFF PASS mfec`
(30 passed), `signoff run --release` of each level on its results passed too, and every own
check of both levels passed in it, the ECO's abstract comparison, [frozen] table and planted
faults included (runs/2026-12-23-eco1-restore.rst). The ECO copies
the new and changed registers' cones only down to frozen nets that a SAT proof shows equal (167
gates in place of 882), routes the touched nets on Metal2 to Metal4 with every wire on Via4 and
above held, gives each untouched net that the router moved its frozen wiring back wherever that
keeps the technology's spacing from everything new (369 of 511), and delivers the 1.0.1 abstract,
which covers the 1.1 layout. The 1.1 figures are from the release run of a1fd607; the later
commits change only records and docs:

| Target | Specification | 1.1 (release run of a1fd607) | Check |
|---|---|---|---|
| Setup slack, func, slow / typical / fast | >= 0 | +0.224 / +2.426 / +2.834 ns | sign-off `slack` |
| Hold slack, func, slow / typical / fast | >= 0 | +0.120 / +0.077 / +0.045 ns | sign-off `slack` |
| Setup / recovery (`rst_n`) / hold slack, shift, slow | >= 0 | +4.095 / +0.739 / +0.293 ns | sign-off `slack` |
| `reg_rdata` output setup, slow | >= 0 | +2.333 ns (1.0.1: +2.353) | sign-off `slack` |
| Port register skew, `clk`, slow | at most 0.5 ns | 0.105 ns | sign-off `clocks` |
| Static IR drop, VDD | at most 3% | 0.16% (1.89 mV) | sign-off `ir` |
| Power, workload, typical | | 74.66 mW (1.0.1: 74.54) | sign-off `power` |
| Cell area | | 664,203 um2 (1.0.1: 661,781) | sign-off `placement` |
| DRC, LVS | clean | 0 markers, LVS clean | sign-off `drc`, `lvs` |
| Supply connections | every supply pin on its net | all connected | sign-off `grid` |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged but listed exceptions | 41 cells removed, 0 moved, 16 sinks added, all listed | sign-off `frozen` |
| Cells added / removed / moved, nets rerouted | at most 363 / 52 / 0 / 666 | 214 / 41 / 0 / 526 | sign-off `goals` |
| Scan shift, all eight chains, final netlist | every bit | SCAN PASS (763 779 763 764 763 762 764 421) | `make scan-sim` on the ECO |
| Scan outputs after reset, final netlist | known | known on all eight | `make eco1-xprop` |
| Pin table, abstract | equal to 1.0.1 | pins equal; delivered abstract is 1.0.1's, which covers the layout (20 Metal5 shapes fewer, none more) | `make eco1-compare` |

<img src="runs/2026-12-23-release-1.1-layout-restored.png" width="600" alt="Release 1.1 layout from the release run of a1fd607">

Release 1.0.1 changes only the hand-off views and their checks. Its routed database and GDS are
not byte-identical to those of release 1.0, although every flow input is: the detailed placer
mirrored one more cell in this run, and every later stage follows from that (section Status).

| Target | Specification | Measured | Check |
|---|---|---|---|
| Throughput | at most 64 cycles a frame | 64.00 | bench `workload` |
| NAK latency | at most 96 cycles | 86.67 worst | bench `nak_latency` |
| Video bus latency | exactly 2 cycles | 2 | every bench run |
| Setup slack, func, slow / typical / fast | >= 0 | +0.449 / +2.428 / +2.835 ns | sign-off `slack` |
| Hold slack, func, slow / typical / fast | >= 0 | +0.120 / +0.077 / +0.045 ns | sign-off `slack` |
| Recovery (`rst_n`) / hold slack, shift, slow | >= 0 | +0.876 / +0.291 ns | sign-off `slack` |
| Port register skew, `clk` / `bc_clk`, slow | at most 0.5 / 0.8 ns | 0.107 / 0.009 ns | sign-off `clocks` |
| Clock slew at the registers, typical | at most 150 ps | 77 ps | sign-off `clocks` |
| Slew, capacitance, fanout | kit and SRAM limits | no pin over | sign-off `electrical` |
| Static IR drop | at most 3% a rail | 0.16% (1.89 mV) on VDD, 0.14% on VSS | sign-off `ir` |
| Power, workload, typical | | 74.5 mW | sign-off `power` |
| Outline, die area | 2,236,000 to 2,238,800 um2 | 2,237,373 um2 (2,113.92 x 1,058.40 um) | sign-off `goals` |
| Utilization at RTL freeze | 52% | 52.0% of the scan netlist | floorplan report |
| DRC, LVS | clean, no waiver | 0 markers of 862 rules, LVS clean (density left to the chip) | sign-off `drc`, `lvs` |
| Line and branch coverage | 90% each | 100% lines, 97.8% branches | sign-off `coverage` |
| Mutants caught | 85%, and 70% in control | 29 of 30 (96.7%), and 20 of 20 | sign-off `mutants` |
| Reserved Metal5 tracks, TopMetal2 | no block shape | none (630 tracks, least margin 0.005 um) | `make compliance`, rules 1 and 2 |
| Chip wire on every reserved track | no DRC error | no Metal5 marker | `make reserved-drc` |
| Clock trunks | Metal4 and Metal5 only | 0 um below Metal4 of 93,296 um | `make compliance`, rule 3 |
| Padding of cells with 5 or more signal pins | one site each side | 7,485 cells checked, all padded | `make compliance`, rule 4 |
| Scan shift through all eight chains | every bit | SCAN PASS | `make scan-sim` |
| Known outputs after reset, four-state | every control output | XPROP PASS (RTL, proc form, synthesized netlist) | `make xprop-sim` |
| Timing models against the flat block, early and late, both modes, three corners | none optimistic, within 20 ps | none optimistic, within 0.01 ps | `make views` |
| Port slacks with the delivered SDCs against the sign-off's, both modes, three corners | within 20 ps | within 5.9 ps | `make views` |
| Abstract size | a few MB | 0.49 MB | `make views` |
| Cells | about 31,000 planned | 28,966 synthesized, 21,146 logic, 34,947 placed | sign-off `size`, `placement` |

The clock report of the flow (`build/flow/reports/6_final_clock.txt`) gives the trees' insertion
delay and skew, in ps:

| Clock | Corner | Registers | Least | Mean | Largest | Skew |
|---|---|---|---|---|---|---|
| `clk` | slow | 5,342 | 1,855 | 2,004 | 2,256 | 401 |
| `clk` | fast | 5,342 | 829 | 896 | 1,066 | 237 |
| `bc_clk` | slow | 421 | 636 | 650 | 665 | 30 |
| `bc_clk` | fast | 421 | 276 | 286 | 296 | 19 |

## Status

The RTL was frozen at commit 3990b18 with the outline: a 2,113.92 x 1,058.40 um die around a
2,093.76 x 1,035.72 um core. One change followed, for timing (ea82c46): the message FIFO's head
register also loads the slot of its sequence number decoded to one-hot, which took the decode off
the slowest path. The bench, coverage and mutants passed on it as before.

The flow does not always repeat itself. On the same `3_3_resize.odb`, scripts and rule files,
`optimize_mirroring` in the detailed placement stage mirrored 15,418 cells in a rebuild of
release 1.0 and 15,419 in two clean release runs of 1.0.1 and in 13 reruns of the stage alone, two
of them with address randomization off. The cause inside the tool
was not found. Every later stage differs from there, and the sign-off figures moved by up to
67 ps of setup slack (runs/2026-12-22-release-1.0.1.rst).

Closed:
- The RTL at full size with the eight SRAMs, the reference model (`model/`) and the Murphi models
  of the replay protocol (`make model`, outside CI).
- The top-level bench (eleven runs at the frozen level, `signoff/mfec.toml`) and the unit benches,
  on the RTL and, inside sign-off, on the synthesized and final netlists.
- The flow from RTL to GDS with scan chains, clock tree, clock trunks on Metal4 and Metal5 only,
  repair at global route, and a routed ECO stage (`5_4_eco`) that `make` runs.
- The full sign-off, the scan shift simulation on the final netlist, the four-state reset
  simulation on the RTL and the synthesized netlist, the compliance report and the reserved-track
  DRC.
- The hand-off views and their check (`make views`): standalone SDCs of both modes, early and
  late timing models of functional and test mode at three corners with the block's derates
  inside, a compact abstract, and a KLayout read of the delivered GDS for TopMetal2 and the
  reserved Metal5 tracks. The pin order (`make pin-order`) and the integration notes.
- Every check that the project writes was seen to fail on a planted fault, the view check and
  the proc form of the reset simulation alone included (runs/2026-12-22-hand-off-views-1.0.1.rst,
  `make check-faults`).

- Release 1.1's ECO (`eco/eco1/`): patches of the RTL, model, benches and test plan applied to a
  copy, resynthesis with the frozen settings, the cones of the 16 new and 16 changed registers
  copied into the routed database down to the frozen nets that random simulation proposes and a
  SAT proof shows equal (167 gates, 49 frozen nets reused; runs/2026-12-23-eco1-cut-cones.rst),
  with the frozen cells locked, dead logic swept (41 cells), clock joined, the new flops in chain
  1, every chain ending on a register with a reset (so that every scan output is known after
  reset, which the 1.0.1 final netlist does not give for `scan_out[0]`, `[6]` and `[7]`), repair
  on placement parasitics, and the frozen flow's final stage. No frozen cell moves. The touched
  nets are routed on Metal2 to Metal4 in a session that holds every wire on Via4 and above and
  every net away from the new cells and the pins that the patch connected, in rounds that free
  the held nets that the router's violations name, and the changed wiring is spliced into the
  patched DEF (runs/2026-12-23-eco1-held-route.rst). The splice gives each moved untouched net its
  frozen wiring back where that keeps the technology LEF's spacing from every new shape
  (runs/2026-12-23-eco1-restore.rst). `make signoff` runs it from a clean checkout, and did so for
  a1fd607 with both levels signed off and every ECO check passing.
- The 1.1 abstract: the delivered abstract is the 1.0.1 file, and the abstract written from the
  1.1 layout has only fewer shapes on Metal5 than it (20 in the release run of a1fd607), so the
  1.0.1 abstract covers the layout; the pin tables are equal (`make eco1-compare`, PASS).
- CI (`.ci/run` on a clean clone of cdabc17, empty `HOME`) passed in 489 s.

Open, and known weaknesses:
- The ECO's slow setup slack is +0.224 ns (1.0.1: +0.449), on the new counter's path from
  `msg_field[2]`; in the release run of 8f51544 the frozen path from `msg_field[2]` to
  `u_ctrl.queue_slot[2][1]` had fallen to +0.251 ns, since the patch loads proven nets of the
  queue compare (not read again for a1fd607).
- The ECO's route still moves untouched nets near the patch: 142 of the 511 that it moved keep
  their new wiring (93 within the spacing of a touched net's new wiring, 49 of other moved nets).
  The splice's spacing test takes each layer's largest table figure and the adjacent-cut distance
  from the technology LEF; it does not know the kit's DRC deck, and sign-off's `drc` is what shows
  the result clean (0 markers in the release run of a1fd607).
- The cut points rest on SAT proofs by python-sat, a package that `make signoff` needs and CI
  does not install; sign-off's `equiv` against the resynthesized netlist passed on the result.
- The ECO's route needs rounds: the router's pin access does not keep clear of the held nets'
  fixed shapes, so a touched net's via can land under a held wire; the next round frees that net.
  The release run of a1fd607 needed three rounds; the rule allows five and then fails. The held
  wires are decoded into fixed shapes and checked against the router's own length and via count
  only; the held nets' wiring in the result is the patched DEF's own text.
- The ECO's antenna repair reroutes the repaired nets below Metal5 with every other net fixed
  and no guides for them; in the resumed run of 26b1194 one Metal2 spacing violation took four
  iterations to clear.
- The ECO's `--early` run (in CI) fails `exceptions` on the unstitched synthesized netlist; its
  `tool:` row stands in `signoff/pending`, tried again with signoff 1.6d on 2026-12-23 (three
  times), with the same result. The full runs of both levels have no pending row.
- The ECO's repair round after routing cannot change a cell on the patched database: its first
  cell swap crashed the tool (signal 11 in `GlobalRouter::addDirtyNet`). The patch therefore
  repairs setup to 0.75 ns on placement parasitics, and the round's setup margin is 0, so that it
  has nothing to do (with the held-Metal5 route the flow's slack after routing was +0.21 to
  +0.23 ns, below the round's former margin of 0.35 ns, and the round crashed; with the cut cones
  it was +0.402 ns in the release run of a1fd607). A second round in
  the first pass made slack worse, and `repair_antennas` runs in sessions of its own for the same
  crash.
- The [frozen] table names the cells that a build removed. A rebuild that lands on the other
  detailed placement could name repair buffers differently; `make eco1-frozen-table` then fails
  and shows the difference. The release run's table equalled the committed one.
- The ECO's chain-end rule also moved the end of chain 5, whose last register has no reset pin
  but is known after reset.
- Mutant 26 (`msg_type` in the message FIFO's head register loses its reset) survives the
  sign-off's mutant run. It is equivalent at every port: `make mutant-proof` proves that the two
  registers are equal whenever `msg_valid` is high and that every reader is unchanged
  (tb/test_plan.rst, section Surviving mutants). It stays listed.
- Max and min RC are the same extraction in the hand-off SPEF, since the kit's extraction rules
  hold one model. Sign-off scales capacitance by 1.12 and 0.88 itself.
- `scan_en` reaches the scan enables of the `clk` registers through a chain of about 45 buffers,
  so the test-mode model asks for 18.04 ns of setup at the slow corner (8.06 ns fast). This fits
  the 40 ns shift period, and the integration notes give it as a budget, but no check of the
  block's own sign-off times `scan_en`, since both modes hold it constant. The design is unchanged
  in this release.
- The timing models give each clock-to-output at one load and follow the output buffer's slope,
  underated, at other loads, and they do not depend on the slew at the clock pins.
- The delivered SDCs count the budgets from one register for every corner, whose arrival lies
  up to 5.8 ps from that of the register that the sign-off uses at each corner.
- The abstract's cover makes Metal3 pins reachable only along Metal3 from outside the block, and
  chip wires on Metal1 to Metal4 that run along the block edge keep the wide-metal spacing from it.
- The planted fault that only the proc form of the reset simulation shows (`head_valid` without
  reset) shows only because the reset bench never drives `in_valid`.
- The flow is not always repeatable: detailed placement gave two results on the same inputs
  (section Status), so a rebuild may land on either database. Both sign off.
- Compliance rule 1 passes with 0.005 um of margin at one VSS band.
- Fast-corner hold is the tightest figure (see the table). The ECO repairs hold with 0.05 ns of
  margin on OpenROAD's extraction.

## Hand-off views

`make views` (also run by `make signoff`) writes them into `build/views/` from the routed
database and checks them as an integrator would. The views of release 1.1 are in
`build/eco1/delivered/` (`make eco1-checks`): those of the ECO's layout, with the abstract of
1.0.1, which covers it, and checked the same way. The integration notes (doc/integration.rst,
section Hand-off views) say which view goes with which mode and corner, how the clocks and derates
are set, and what the chip must still check itself.

| View | File |
|---|---|
| Layout | `mfec.gds` |
| Abstract, Metal1 to Metal4 covered except at the pins, Metal5 and TopMetal1 drawn | `mfec.lef` |
| Timing models, early and late, functional mode | `mfec_func_{slow,typical,fast}_{early,late}.lib` |
| Timing models, early and late, test mode | `mfec_shift_{slow,typical,fast}_{early,late}.lib` |
| Parasitics | `mfec.spef` |
| Netlists with every cell (to go with the SPEF), without physical cells, and with supplies for LVS | `mfec_physical.v`, `mfec.v`, `mfec_lvs.v` |
| Constraints of each mode, standalone | `mfec_func.sdc`, `mfec_shift.sdc` |

## Use

The tools are the installed Yosys, OpenROAD, OpenSTA, Verilator, Icarus, KLayout, SymbiYosys with
Yices (for `make mutant-proof`), rumur (for `make model`) and the sign-off command `signoff`, with
the IHP SG13G2 kit in `$PDK_ROOT` and the flow platform files in `$FLOW_HOME`. The ECO's netlist
difference imports the Python package python-sat (`pip install python-sat`) for its SAT proofs,
and stops if it is missing; `make ci` does not use it.

| Command | What it does |
|---|---|
| `.ci/run` | The CI test: `make ci` |
| `make ci` | Model tests, unit benches, sign-off lock, design, bench, coverage and mutants, the flow through placement with its checks, the early sign-off run and the floorplan check; then the same for level `mfec_eco1` on the patched sources, with its early run on the resynthesized netlist |
| `make` | The flow from RTL to GDS in `build/flow/` (12 to 20 minutes at 8 threads, depending on what else runs) |
| `make signoff` | Both levels: the flow to GDS, then in parallel the views, the scan shift and reset simulations, the full sign-off, the reserved-track DRC and the compliance report of `mfec`, and the ECO with its own checks, their planted faults and the sign-off of `mfec_eco1`; every ECO check runs even when one fails, and the target fails at the end |
| `make views` | The hand-off views and their check |
| `make compliance` | The manufacturability compliance report of the routed database |
| `make reserved-drc` | The kit's Metal5 rules with a test wire on every reserved track |
| `make pin-order` | The pin table of the routed database |
| `make exception-count` | The endpoints that each timing exception covers |
| `make check-faults` | Each project check on a planted fault and on a clean copy |
| `make mutant-proof` | The proofs that mutant 26 cannot show at a port |
| `make model` | The Murphi models of the replay protocol |
| `make scan-sim xprop-sim` | Scan shift through every chain, and the four-state reset simulation (`XPROP_RUNS` picks among `rtl`, `rtl_proc` and `synth`) |

The specification is in `doc/`: `plan.rst` (design, floorplan, budgets), `interface.rst` (ports,
registers and behaviour), `integration.rst`, `design_review.rst` and `protocol_models.rst`.
`runs/` holds the table of runs and a record of each.

## Release notes

1.1 (tag v1.1, commit a1fd607)
- Register 0x0D, NAK_DUPLICATE, counts the NAKs dropped because their frame is already queued
  (doc/interface.rst). Made as a functional ECO on the 1.0.1 layout: `eco/eco1/` and level
  `mfec_eco1`. Ports, pin order, outline and abstract are those of 1.0.1: the ECO routes on
  Metal2 to Metal4 and holds every wire on Via4 and above, and the 1.0.1 abstract, delivered with
  1.1, covers the 1.1 layout. The patch adds 214 cells and removes 41 (16 flops, 167 gates of
  the new cones, 31 repair buffers) and reroutes 526 nets.
- Every scan chain ends on a register with a reset, so every scan output is known after reset in
  functional mode. Chains 1, 5 and 6 are 779, 762 and 764 registers long (763 each in 1.0.1).

1.0.1
- Hand-off views only. The RTL, the block's constraints, the floorplan and the flow up to the
  routed ECO are those of 1.0. The routed database and GDS differ from 1.0's by one mirrored cell
  in detailed placement and what follows from it (section Status).
- `mfec_func.sdc` and `mfec_shift.sdc` are standalone: the port budgets count from a named
  reference register, and the clocks are propagated.
- Early and late Liberty models for each mode and corner, with the block's derates inside, and
  test-mode models that time `scan_in`, `scan_out`, `scan_en` and `scan_mode`.
- `mfec.lef` is 0.49 MB in place of 73.9 MB.
- The views check compares early and late figures with a one-sided bound, the delivered SDCs'
  port slacks with the sign-off's, pin access in the abstract, and the delivered GDS.
- `make xprop-sim XPROP_RUNS=rtl_proc` runs the proc form alone, and a planted fault shows it
  failing where the RTL run passes.

1.0
- Sign-off of the routed block: `SIGNOFF PASS` with nothing pending, the compliance report's
  four rules, the reserved-track DRC, scan shift and four-state reset simulations.
- Since the first full sign-off: the head register's one-hot slot (setup), clock trunks on Metal4
  and Metal5 only, repair at global route in place of a 50% capacitance margin, the routed ECO
  stage, reset exceptions that end at register pins, hand-off views with their check, pin order,
  and the integration notes.
