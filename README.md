# Muskingum-FEC

Muskingum-FEC (`mfec`) is the forward-channel Reed-Solomon encoder and replay transmitter of an
automotive camera serializer. It packs 96-bit camera words into 64-cycle frames protected by
four interleaved RS(192,180) codes, keeps the last 16 frames in a ring of eight 256x48 SRAMs for
replay on a negative acknowledgment, and drives a 6.4 GBd PAM4 PHY with 48 Gray-coded symbols a
cycle. It is one flat block in IHP SG13G2 at 133.33 MHz.

<img src="doc/layout.png" width="600" alt="Routed layout of release 1.2, SRAM stacks at the west and east edges">

Release 1.2 recovers power on the outline and pins of release 1.1: clock gates on the replay
ring's capture, bank and read registers, the CSR counters and the replay state, and a clock tree
of sg13g2_buf_4. Release 1.2 is **signed off**: the clean `make signoff` of commit 06a2d4d (fresh
clone, empty build folder, started 21:08 UTC, 62 min 7 s, exit status 0) gave `SIGNOFF PASS mfec`
(30 passed) with the power goal met, and every own check passed in it. The figures below are
from that run (runs/2026-12-23-release-1.2-run.rst).

| Target | Specification | 1.2 | Check |
|---|---|---|---|
| Power, workload, typical | at most 67.0 mW | 63.96 mW (1.1: 74.66) | sign-off `power`, `goals` |
| Throughput | at most 64 cycles a frame | 64.00 | bench `workload` |
| NAK latency | at most 96 cycles | 86.67 worst | bench `nak_latency` |
| Video bus latency | exactly 2 cycles | 2 | every bench run |
| Setup slack, func, slow / typical / fast | >= 0 | +0.512 / +2.042 / +2.576 ns | sign-off `slack` |
| Hold slack, func, slow / typical / fast | >= 0 | +0.128 / +0.076 / +0.031 ns | sign-off `slack` |
| Setup slack, shift, slow | >= 0 | +0.476 ns | sign-off `slack` |
| Port register skew, `clk` | at most 0.5 ns | 0.260 ns | sign-off `clocks` |
| Clock slew at the registers, typical | at most 150 ps | 147 ps | sign-off `clocks` |
| Static IR drop | at most 3% a rail | 0.16% (1.90 mV) | sign-off `ir` |
| Die area | 2,236,000 to 2,238,800 um2 | 2,237,373 um2 | sign-off `goals` |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | sign-off `drc`, `lvs` |
| Line and branch coverage, own bench | 90% each | 100% lines, 97.9% branches | sign-off `coverage` |
| Mutants caught | 85%, and 70% in control | 29 of 30 (96.7%), and 20 of 20 | sign-off `mutants` |
| Pin table and abstract outline and pins | equal to 1.1 | equal (473 pins, 475 LEF pins) | `make pin-check abstract-check` |
| Reserved Metal5 tracks, TopMetal2, trunks, padding | compliance rules 1 to 4 | all four pass (least margin 0.005 um, rule 1) | `make compliance` |
| Chip wire on every reserved track | no DRC error | reserved drc: PASS | `make reserved-drc` |
| Scan shift through all eight chains | every bit | SCAN PASS | `make scan-sim` |
| Known outputs after reset, four-state | every control output | XPROP PASS on RTL, proc form, synthesized and final netlists | `make xprop-sim` |
| Timing models and SDCs against the flat block | within 20 ps, none optimistic | views check PASS | `make views` |

Cells: 28,143 synthesized, 34,534 placed, 653,930 um2. Before-and-after figures of 1.1 and 1.2,
by group and by unit, are in runs/2026-12-23-release-1.2-run.rst.

## Status

Closed:
- The RTL with the 1.1 function in the sources, the reference model, the Murphi models of the
  replay protocol, the top-level bench (twelve runs), the unit benches and a power bench.
- The flow from RTL to GDS with scan chains that all end on a register with a reset, the clock
  tree, clock trunks on Metal4 and Metal5, repair at global route and a routed repair stage.
- The full sign-off and the project's own checks, each seen to fail on a planted fault
  (`make check-faults`).
- The hand-off views with their check, the pin order and the integration notes.
- The equivalence of the three units that changed for 1.2 (`replay_ring`, `csr`,
  `replay_ctrl`) with their 1.1 sources, clock gates modelled as enables: bounded from reset over
  each unit's depth and proved for every reachable state in SymbiYosys, each with a control that
  must differ (`make equiv equiv-controls`, runs/2026-12-24-equivalence-1.1-1.2.rst).
- `signoff run --release` on the results of a clean `make signoff` of 0a6345c, whose figures
  equal those of the release run: `SIGNOFF PASS`, mutants 28 of 30 by the locked bench alone
  (runs/2026-12-24-release-1.2-repeat-and-release-bars.rst).

Open:
- The top, `mfec`, is not compared with 1.1 formally: its change is the wiring of `scan_en` to
  two unit ports, and the miter supports one clock only.
- At the release bars, the saturation compare of the FRAMES_REPLAY counter (mutant 6) survives
  the locked bench; the power bench kills it in the full run.

The known weaknesses of the design and its checks are listed in the integration notes
(doc/integration.rst, section Known weaknesses). Release 1.1 is rebuilt from tag v1.1, whose
`make signoff` builds the ECO level `mfec_eco1` on the 1.0.1 layout; main no longer holds that
level.

## Use

The tools are the installed Yosys, OpenROAD, OpenSTA, Verilator, Icarus, KLayout, SymbiYosys with
Yices, rumur (for `make model`) and the sign-off command `signoff`, with the IHP SG13G2 kit in
`$PDK_ROOT` and the flow platform files in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `.ci/run` | The CI test: `make ci` |
| `make ci` | Model tests, unit benches, sign-off lock, design, bench, coverage and mutants, the flow through placement with its checks, and the early sign-off run |
| `make` | The flow from RTL to GDS in `build/flow/` (about 25 minutes at 8 threads) |
| `make signoff` | The flow to GDS, scan shift and reset simulations, views, pin and abstract checks, the full sign-off, the reserved-track DRC, the compliance report, the power breakdown and the equivalence checks (about an hour) |
| `make equiv` | The units changed since 1.1 against their 1.1 sources in SymbiYosys; `make equiv-controls` plants a narrowed gate enable in each, which must differ |
| `make power-breakdown` | Workload power by group, unit, register, clock branch and buffer, from a sign-off run |
| `make views` | The hand-off views and their check |
| `make check-faults` | Each project check on a planted fault and on a clean copy |
| `make mutant-proof` | The proofs that the surviving `msg_type` reset mutant cannot show at a port |
| `make model` | The Murphi models of the replay protocol |

The specification is in `doc/`: `plan.rst` (design, clocking and power, floorplan, budgets),
`interface.rst` (ports, registers and behaviour), `integration.rst`, `design_review.rst` and
`protocol_models.rst`. `runs/` holds the table of runs and a record of each.

## Release notes

1.2 (tag v1.2, commit 06a2d4d)
- Workload power 63.96 mW, from 74.66 mW in 1.1: clock gates on the replay ring's capture
  registers, bank registers and bank mux register, on each CSR counter and the configuration
  registers, and on the replay controller's state (47 gates, 26 in 1.1), and a clock tree of
  sg13g2_buf_4. Function, ports, pins, pin order and outline are those of 1.1.
- The abstract's Metal5 and TopMetal1 obstructions follow the new routing. The timing models,
  SPEF, netlists and SDCs are the new layout's.
- The `clk` tree is slower: about 2.7 ns of insertion and 0.73 ns of skew at the slow corner
  (1.1: 2.0 and 0.41 ns).

1.1 (tag v1.1, commit a1fd607)
- Register 0x0D, NAK_DUPLICATE, made as a functional ECO on the 1.0.1 layout, and every scan
  chain ending on a register with a reset.

1.0.1 (tag v1.0.1)
- Hand-off views only: standalone SDCs, early and late Liberty models, a compact abstract.

1.0 (tag v1.0)
- First sign-off of the routed block.
