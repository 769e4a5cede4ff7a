# Muskingum-FEC

Muskingum-FEC (`mfec`) is the forward-channel Reed-Solomon encoder and replay transmitter of an
automotive camera serializer. It packs 96-bit camera words into 64-cycle frames protected by
four interleaved RS(192,180) codes, keeps the last 16 frames in a ring of eight 256x48 SRAMs for
replay on a negative acknowledgment, and drives a PAM4 PHY with 48 Gray-coded symbols a cycle. It
is one flat block in IHP SG13G2, closed for a 6.4 GBd link (`clk` at 133.33 MHz, mode `func`) and
a 7.2 GBd link (`clk` at 150 MHz, mode `func150`).

<img src="doc/layout.png" width="600" alt="Routed layout of release 1.3.2, SRAM stacks at the west and east edges">

Release 1.3 added the 7.2 GBd rate on the outline, pins and pin order of release 1.2. Release
1.3.1 mended the gearbox's escape match and made the routed repair time the block as the
sign-off does. Release 1.3.2 is a new layout of the same RTL with a clock tree whose delay stages
keep the size that the tree builder chose, which meets the plan's clock skew target, and a fanout
repair after the last antenna repair. The block has 84 groups of spare cells.

Release 1.3.2 is **signed off**. The figures below are from the clean `make signoff` of commit
f5b8eb6 (fresh clone, empty build folder, 00:20 to 01:46 UTC on 2026-12-25), which gave
`SIGNOFF PASS mfec: 30 passed`, and in which every project check passed; `signoff run --release`
on the same results also gave `SIGNOFF PASS` (runs/2026-12-25-release-1.3.2-run.rst).

| Target | Specification | 1.3.2 | Check |
|---|---|---|---|
| Power, workload at 6.4 GBd, typical | at most 67.0 mW | 62.03 mW (1.3.1: 61.27) | sign-off `power`, `goals` |
| Power, workload at 7.2 GBd, typical | no goal | 69.71 mW at 6.664 ns (1.3.1: 68.85) | `make rate-power` |
| Throughput | at most 64 cycles a frame | 64.00 at both rates | bench `workload` |
| NAK latency | at most 96 cycles | 86.67 at 7.5 ns, 88.00 at 6.666 ns | bench `nak_latency`, NAK bench |
| Video bus latency | exactly 2 cycles | 2 at both rates | bench runs |
| Escape of a word held across a FILL write | E ahead of a word equal to the new M or E | four restarts pass at 7.5 and 6.666 ns | fill restart bench, `frame_gearbox_tb` |
| Setup slack, func150, slow / typical / fast | >= 0 | +0.283 / +1.900 / +2.366 ns | sign-off `slack` |
| Setup slack, func, slow / typical / fast | >= 0 | +1.116 / +2.316 / +2.782 ns | sign-off `slack` |
| Setup slack, shift, slow | >= 0 | +23.650 ns | sign-off `slack` |
| Hold slack, all modes, slow / typical / fast | >= 0 | +0.080 / +0.085 / +0.054 ns | sign-off `slack` |
| Flow's final timing against the sign-off, func150 | within 0.005 ns | within 0.002 ns | `make timing-agreement` |
| Port budgets, both rates | shares of the period | met | sign-off `slack`, `sdc` |
| Port register skew, `clk` | at most 0.5 ns | 0.160 ns | sign-off `clocks` |
| Clock slew at the registers, typical | at most 150 ps (plan: 140) | 121.9 ps | sign-off `clocks`, `goals` |
| Clock skew / insertion, slow | plan: 0.60 / 3.4 ns | 0.337 / 2.786 ns | sign-off `clocks`, `goals` |
| Static IR drop | at most 3% a rail | 0.154% (1.85 mV) | sign-off `ir` |
| Die area | 2,236,000 to 2,238,800 um2 | 2,237,373 um2 | sign-off `goals` |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | sign-off `drc`, `lvs` |
| Line and branch coverage, own bench | 90% each | 100% lines, 97.9% branches | sign-off `coverage` |
| Mutants caught | 85%, and 70% in control | 29 of 30 (96.7%), and 20 of 20 | sign-off `mutants` |
| Pin table and abstract outline and pins | equal to 1.2 | equal (473 pins, 475 LEF pins) | `make pin-check abstract-check` |
| Reserved Metal5 tracks, TopMetal2, trunks, padding | compliance rules 1 to 4 | all four pass | `make compliance` |
| Chip wire on every reserved track | no DRC error | reserved drc: PASS | `make reserved-drc` |
| Bounds of each mode within its period | every `set_max_delay` | bound check: PASS | `make bound-check` |
| Spare cells | every register within 160 um of a group | 84 groups, 1,008 gates, 168 flops, farthest register 153.8 um | `make spare-check` |
| Scan shift through all eight chains | every bit | SCAN PASS | `make scan-sim` |
| Known outputs after reset, four-state | every control output | XPROP PASS on RTL, proc form, synthesized and final netlists | `make xprop-sim` |
| Timing models and SDCs against the flat block, three modes | within 20 ps, none optimistic | views check PASS | `make views` |

Cells: 28,181 synthesized, 36,689 placed, 668,942 um2. Before-and-after figures of 1.3.1 and
1.3.2 are in runs/2026-12-25-release-1.3.2-run.rst.

## Status

Closed:
- The RTL with the 1.1 function in the sources and the gearbox's escape match mended, the
  reference model, the Murphi models of the replay protocol, the top-level bench (twelve runs),
  the unit benches, a power bench, a fill restart bench at both rates, and at 150 MHz five runs
  of the top bench and an own NAK-latency bench (`make rate150-check`).
- Mode `func150` with its own budgets and bounds, the bound check of every mode
  (`make bound-check`), and hand-off views of all three modes.
- The flow from RTL to GDS repairing to `func150`, with a clock tree sized by load and balanced
  across its clock gates, meeting the plan's slew and skew targets, spare cells
  (`make spare-check`), scan chains, trunks on Metal4 and Metal5, a routed repair stage that
  times the block as the sign-off does (`make timing-agreement`), and a fanout repair after the
  antenna diodes.
- Every sign-off check and goal at both rates on the database of f5b8eb6, and the project's own
  checks on it, as listed in runs/2026-12-25-release-1.3.2-run.rst. Workload power at 150 MHz:
  `make rate-power`.
- The equivalence of the units changed for 1.2 with their 1.1 sources (`make equiv`).

Open:
- The top bench's `workload` and `nak_latency` runs fail at 6.666 ns for reasons inside the
  bench (`make bench150-locked`, in signoff/pending).
- The top, `mfec`, is not compared with 1.1 formally, and `frame_gearbox` changed in 1.3.1 by
  design. Mutant 6 (FRAMES_REPLAY saturation) survives the locked bench at the release bars.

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
| `make signoff` | The flow to GDS, scan shift and reset simulations, views, pin and abstract checks, the full sign-off, the reserved-track DRC, the compliance report, the power breakdown, the bound, spare and 150 MHz checks, the power at 150 MHz, the timing agreement and the equivalence checks (about 75 minutes) |
| `make equiv` | The units changed since 1.1 against their 1.1 sources in SymbiYosys; `make equiv-controls` plants a narrowed gate enable in each, which must differ |
| `make rate-power` | Workload power of the final netlist at `RATE_POWER_PERIOD` (default 6.664 ns) over the run's own traffic window |
| `make rate150-check` | The 150 MHz bench figures (throughput, NAK and video bus latency) from a sign-off run |
| `make bench150-locked` | The top bench's two runs that fail at 6.666 ns, a listed miss |
| `make bound-check`, `make spare-check` | Each mode's bounds against its period; the spare cells in the routed database |
| `make timing-agreement` | The flow's final slack of `func150` against a sign-off run's, within 0.005 ns |
| `make power-breakdown` | Workload power by group, unit, register, clock branch and buffer, from a sign-off run |
| `make views` | The hand-off views and their check |
| `make check-faults` | Each project check on a planted fault and on a clean copy |
| `make mutant-proof` | The proofs that the surviving `msg_type` reset mutant cannot show at a port |
| `make model` | The Murphi models of the replay protocol |

The specification is in `doc/`: `plan.rst` (design, clocking and power, floorplan, budgets),
`interface.rst` (ports, registers and behaviour), `integration.rst`, `design_review.rst` and
`protocol_models.rst`. `runs/` holds the table of runs and a record of each.

## Release notes

1.3.2 (commit f5b8eb6; signed off)
- New layout of the 1.3.1 RTL on the same outline, pins and pin order. The clock tree's own delay
  stages keep their size, and a flop left on a trunk net joins no leaf beyond 60 um: `clk` skew
  0.337 ns at the slow corner (1.3.1: 0.652), insertion 2.786 ns, clock slew 121.9 ps.
- `func150` setup +0.283 ns, hold +0.054 ns; workload power 62.03 mW (1.3.1: 61.27), of which the
  clock network 7.81 mW (6.94).
- A session after the last antenna repair gives a driver that the diodes put over its fanout
  limit a buffer for its loads with the most slack. On this layout it moved three loads.
- The timing models, SPEF, netlists, SDCs and the abstract's Metal5 and TopMetal1 obstructions are
  the new layout's.

1.3.1 (commit 144a0ac; not signed off: clock skew 0.652 ns against the goal of 0.60)
- A camera word that waits in the gearbox across a FILL write is compared with the FILL in force
  when it is placed in a frame, the FILL whose E goes ahead of it (1.3 used the FILL of the cycle
  that took it from the FIFO).
- New layout of the same outline, pins and pin order: `func150` setup +0.060 ns, hold +0.051 ns,
  workload power 61.27 mW, clock slew 121.0 ps and skew 0.652 ns, 84 groups of spare cells. The
  timing models, SPEF, netlists, SDCs and the abstract's Metal5 and TopMetal1 obstructions are
  the new layout's.
- The routed repair and the flow's final report read the flow platform's cell views and the
  sign-off's extraction (rules' resistance, capacitance scaled by corner); they agree with the
  sign-off within 0.002 ns.

1.3 (commit 7b100be; not signed off: clock slew and skew goals open)
- Mode `func150`: `clk` at 6.667 ns for a 7.2 GBd link, budgets as shares of the period, on the
  outline, pins and pin order of 1.2. Function and RTL unchanged.
- Workload power 60.63 mW at 7.5 ns (1.2: 63.96) and 68.13 mW at 6.664 ns (1.2: 71.86).
- Clock tree sized by load with delayed early branches: skew 0.619 ns (1.2: 0.727), slew
  144.9 ps (1.2: 146.8).
- 82 groups of spare cells, listed in the integration notes. New views: `mfec_func150.sdc` and
  its models at three corners.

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
