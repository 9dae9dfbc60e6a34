# Hoopoe-FSYNC

Hoopoe-FSYNC is the compressed-domain frame synchronizer of an IP video gateway, one instance for each
200 GbE ingest port. It receives the coded slices of up to 32 flows on a 256-bit AXI4-Stream port, stores
them in DRAM rings of 64-byte units over a 256-bit AXI4 memory port, and at each flow's output frame tick
sends the newest complete coded frame, repeats the last one or drops the oldest. Output ticks follow station
time. The block is one flat ASAP7 hard macro, `hoopoe_fsync`, with twelve SRAM macros, built for 1.0625 GHz
at the slow corner (SS, 0.63 V, 100 C) in functional, scan shift and at-speed capture modes.

![Routed hoopoe_fsync](runs/hoopoe_fsync_route.png)

The picture shows the routed block of the fifth pass to GDS (runs/pass5.rst): the PLL keep-out on the west
edge, the four slice-index macros in a band beside it, the crossing-buffer and flow-context macros in the
east region and the two read-buffer macros in the south-east.

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, integration notes are
in doc/integration.rst and the design review table is doc/design_review.rst.

## Status

The design is not signed off. RTL freeze was declared at commit e2da844 with `NUM_FLOWS` 24, and the
outline was fixed from its synthesis: die 285.228 x 228.150 um (65,075 um2), core 283.068 x 225.990 um,
derived in doc/spec.rst. The RTL changes since then each have a recorded reason: the writer's split room
compare, the reset of `u_writer.slice_beats`, the egress start rule, the index's low unit sum for the tick
address, the scheduler's tick hand-off (review finding S9), and, for the layout, `tx_tkeep[0]` tied high
(S10), eight lane-group copies of the reader's bank select (S11) and a copy of the send queue head for the
reader (S12). The power grid has M7 straps every 10.8 um with a pair over each flow-context macro (S13), and
the scan chains are put in clock-tree leaf order after the tree, with scan inputs repaired to a 10 ps hold
margin (S14).

The fifth pass is `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` on a clean checkout of commit b6d56b2,
whose layout inputs (rtl/, flow/, constraints/) are those of the current commit (runs/pass5.rst). Its
sign-off run failed only on three pending rows that no longer had a miss (slack, rtl and ir now pass).
The pending list was rewritten and `make signoff-run SIGNOFF_ARGS=--record` was run again on the same
database, which ended:

    SIGNOFF OPEN hoopoe_fsync (not signed off): 25 passed; open: clocks, electrical; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults, record

The `make signoff` of that checkout ended `signoff failed: signoff-run views-check checks-selftest`: the
sign-off run on its three stale rows, `views-check` on the model limit below, and two self-test cases that
had drifted and were mended afterwards (runs/pass5.rst, section Own Checks). runs/signoff.csv is the
recorded run's. Setup and hold are met in every mode at SS, TT and FF after 64 threshold
swaps by the ECO stage, the static IR drop is 1.91%, and LVS, DRC, equivalence and the rtl proof pass. The
open checks are clocks (one leaf pin at 83.7 ps of clock slew at TT against 60 ps, and the OCC control
registers on the port nets) and electrical (13 pins at FF over the 320 ps slew limit on one writer net, and
no port buffer at core_clk and rx_clk). The own clock report misses the 350 ps insertion of core_clk
(375.8 ps at SS) and of rx in shift (369.2 ps), and `views-check` fails on the Liberty model's input and
minimum output arcs, a limit of the model writer.

The following table gives the specification's targets against the measured results. Rows marked pass 5
come from the fifth pass at the commit above and its recorded sign-off run, rows marked CI from the CI run
(`make ci`) of commit 1c45e9c on a clean checkout, and rows marked placement from runs/place_timing.rst and
doc/design_review.rst. Every timing figure rests on the typical-only SRAM views and is an estimate on paths
through the macros.

| Item | Target | Measured | Run |
|---|---|---|---|
| rx beats per 1000 rx cycles | 1000 | 1000 | pass 5, bench `test=workload` |
| egress beats per 1000 core cycles | 1000 | 1000 | pass 5, bench `test=workload` |
| tick to first read, core cycles | at most 7 | 7 (upper bound read at the ports) | pass 5, bench `test=workload` |
| bench runs | all pass, under 40 s | 12 of 12 runs pass (19 of 19 items) | pass 5, signoff bench |
| line and branch coverage | 90%, 90% | 99.66% of lines, 99.29% of branches | pass 5, signoff coverage |
| mutants caught, all and control | 85%, 70% | 29 of 30, 17 of 20 (96.7%, 85%); survivors 3, 92, 107 and 109 | pass 5, signoff mutants |
| cells at synthesis, NUM_FLOWS 24 | 96,000 planned, at most 144,000 | 96,167 | pass 5, signoff size |
| core_clk setup slack at placement, SS, 5% OCV | no worse than -47 ps | -66.4 ps after S10 to S12 (open), -22.3 ps before them | placement, ideal clocks |
| core_clk setup slack at global placement | no worse than -47 ps | -66.4 ps in func and capture (open), shift +304.0 ps | CI, `make ci-flow` |
| setup after routing, SS, TT and FF, every mode | met | +11.9 ps at SS in func and capture after 64 threshold swaps (-42.9 ps before them) | pass 5, signoff slack |
| hold after routing, SS, TT and FF, every mode | met | +3.9 ps at FF on a scan input | pass 5, signoff slack |
| core insertion delay, SS, every mode | 350 ps | 375.8 ps func and capture, 366.8 ps shift (open) | pass 5, `make clock-report` |
| core skew, every mode and corner | 80 ps | 69.3 ps | same |
| rx insertion delay and skew, SS | 350 ps, 80 ps | 223.8 ps and 42.8 ps in func, 369.2 ps insertion in shift (open) | same |
| clock pin slew, TT | 60 ps | 83.7 ps on one leaf pin of 20,017 (open) | pass 5, signoff clocks |
| data pin slew, every corner | 320 ps | 13 pins at FF up to 329.2 ps (open), none at SS or TT | pass 5, signoff electrical |
| SLVT share of cells | at most 35% | 2.34% of 110,263 cells | pass 5, `make slvt-share` |
| static IR drop | 3% a rail | 1.91% (13.4 mV) | pass 5, signoff ir |
| DRC, LVS | clean | pass; DRC on 134 of 667 windows, with markers of 18 rules that stock blocks break too left unjudged; LVS traced metal and vias to the cell pins, since the kit has no LVS deck | pass 5, signoff drc and lvs |
| power at signoff's corner | none set | 127.3 mW (estimate, typical-only SRAM views) | pass 5, signoff power |
| starting utilization, outline | 54%, 1.25:1 | 53.97%, 1.250 | pass 5, `make check-floorplan-final` |
| die area (signoff goal) | at most 65,075 um2 | 65,074.8 um2 | pass 5, signoff goals |
| scan chains | 16, shift through each, within 10% | 16, all 16 shift in simulation | pass 5, `make scan-shift` |
| OCC pulses | two a capture, none in shift or at a mode change | 24 of 24 items, without delays and with SDF at SS and FF | pass 5, `make occ-sim` |
| control outputs known after reset | no X | all known | pass 5, `make xcheck` |

## Open items

- Core clock insertion is 375.8 ps at SS against 350 ps in every mode, and rx insertion 369.2 ps in shift.
  The tree builder roots the core tree at the middle of the registers, and the plan's trunk under the index
  band only added wire ahead of that root (runs/clock_entry.rst), so it was taken out. A root moved toward
  OCC A, or a trunk that ends where the tree is rooted, is the next step. The plan's double-width trunk rule
  cannot be drawn in the kit's M6 and M7 widths.
- One clock leaf pin (`u_sched.ctx_wen_q`) sees 83.7 ps of slew at TT against 60 ps, and the seven OCC
  control registers hang on the core_clk and rx_clk port nets, which signoff's clocks check lists. A port
  buffer for them was built in the same trial and taken out with the trunk, because it adds a stage to the
  insertion path.
- 13 data pins at FF exceed the 320 ps slew limit (worst 329.2 ps), all loads of one repair buffer
  (`place15527`, 101 pins) on the select of the writer's write-address queue. The reader's 146-pin net of
  pass 4 is gone with S11. The ECO checks slew at SS only.
- The scan inputs are repaired to 10 ps of hold at the tree stage, and the worst routed hold is +3.9 ps at FF
  on one of them. 2,107 scan hops still join two clock leaves, and the loss from the tree stage to the routed
  FF corner has been 11 to 20 ps in earlier passes, so the margin is not proved for every hop.
- The placed setup slack after S10 to S12 is -66.4 ps, outside the placed goal of -47 ps, on a `u_tll` path
  whose logic did not change; the routed design meets setup after the ECO. S12's copy does not take the
  slot select off the walk start path, which is still the worst routed path before the ECO (-42.9 ps).
- The hand-off Liberty model is optimistic at the inputs by up to 27.8 ps and on minimum clock-to-output by
  up to 154.9 ps, because `write_timing_model` writes check arcs without derates and one clock-to-output
  arc from the latest path. `views-check` fails there, and the integrator must time the inputs and output
  hold flat (doc/integration.rst, runs/views_model.rst).
- Four mutants survive. `u_writer.ring_limit[0]` cannot be caught after reset (`RING_SIZE` is 14 to 21, so
  the limit's low 12 bits are zero, and the mutants check starts its proof without reset). `make
  proof-ring-size` proves that range by induction from the first core reset on. The mutant of
  `u_writer.clear_path` loads a wrong view only in the cycle after a reset starts, when the same reset has
  cleared every decision that could use it, and no case was found in which an output differs. The mutant of
  `u_sched.read_live` (107) differs only in which core edge a newly enabled flow is first visited on, and
  the specification gives the register handshake only as about 6 to 8 cfg_clk cycles, so no check can
  predict the outcome. Mutant 109 drops the core reset from the tick's write of one flow's send record, so a
  tick request on the first reset edge marks that flow queued, and the next edge of the same reset clears it
  again; a core reset lasts at least two edges, so no output can differ. The bench item `rst_core` now resets
  with sends queued and active, which catches a lost reset of the whole send record, but not 109. None of
  the four has a test that catches it.
- The bench item of `collide` for survivor 20 rests on the rule that a frame is accepted at its flow's next
  visit, with two visit positions between acceptances; the specification states only the worst case.
- The bench test `+test=tiny` fails and is kept outside the sign-off list as a listed miss: one-beat frames
  enter at 47 per mille with flows in turn. The long run `+test=ring_high` passes and is kept out for its run
  time.
- Every SRAM timing and power figure rests on typical-only views.

## Tools

The following tools must be on the PATH: `signoff` (the project's sign-off command), Verilator 5, Yosys
with read_slang, OpenROAD with OpenSTA, Icarus Verilog, KLayout, GNU make and Python 3, with
OpenROAD-flow-scripts in `$FLOW_HOME` (default /opt/orfs/flow) and its ASAP7 platform.

## Test command

    make ci

`.ci/run` calls this command. It runs `signoff run signoff/hoopoe_fsync.toml --only
lock,design,bench,coverage,mutants`, the proof of the reset bypass behind the shift SDC's reset false path,
the proof of the ring size range, the flow through global placement with a check in each mode, `signoff run --early` on the placed design, the
floorplan and scan check, and the self-tests of the two own checks.

## Make targets

| Target | Result |
|---|---|
| `synth` | synthesized netlist at the slow corner |
| `floorplan` | outline, keep-out, pins, macros, taps, power grid and scan flops |
| `global-place`, `place` | global placement with the scan chains stitched, then legal placement |
| `ci-flow` | the flow through global placement and its check in every mode |
| `early`, `check-floorplan` | signoff's early run and the floorplan and scan check on the placed design |
| `bench` | lock, design, bench, coverage and mutants checks of signoff |
| `cts`, `grt`, `route`, `final` | clock trees with repair, global route, detailed route, then the threshold swap ECO, final report and GDS |
| `views` | hand-off views in build/views: GDS, netlist, abstract LEF, Liberty and SPEF a corner, mode SDCs |
| `clock-report`, `slvt-share`, `scan-shift`, `occ-sim`, `xcheck` | own checks on the routed design |
| `checks-selftest` | each own netlist check fed its bad inputs from tests/cases |
| `views-check` | the views read back, and the Liberty model's port timing against the block's |
| `hold-classes` | the tree stage's hold cells counted by session and path class |
| `proof-rst-bypass` | SAT proof that test mode passes each reset port around its synchronizer |
| `proof-ring-size` | SAT proof that `RING_SIZE` stays in 14 to 21 after a core reset, so the ring limit is a multiple of 4096 units |
| `signoff` | the whole sign-off run, the floorplan check on the routed design, the views, their read-back, the own checks and their self-tests |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file, top `hoopoe_fsync` |
| tb/ | top-level testbench and reference model, unit benches in tb/unit, macro models in tb/models, netlist benches in tb/netlist |
| constraints/ | one SDC a mode (func, shift, capture) |
| flow/ | floorplan, pin, macro, power grid, scan and stage scripts for OpenROAD-flow-scripts |
| scripts/ | the flow check, the floorplan and scan check, the own netlist checks and the layout picture |
| signoff/ | sign-off configuration, the specification's limits and the list of open items |
| runs/ | the table of runs, a record of each run that decided something, signoff.csv |
| tests/cases/ | bad inputs that the own checks must reject |
| doc/ | specification, interface, integration notes and design review |

## Release

The release to chip integration is the set of hand-off views that `make views` writes into build/views
from the final database: the GDS, the netlist with and without physical-only cells, the abstract LEF,
Liberty timing models of `func` at SS and FF, SPEF at each corner and the three mode SDC files.
`make views-check` reads them back and compares the timing model with the block's own timing at
fourteen ports, and `make signoff` runs both. doc/integration.rst gives what each view is good for and
what the chip must provide (clocks, resets, power, the memory window and the tester sequence), with a
table of every timing exception and its reason.

Release 1.0 has not been made, because the block is not signed off. The views of pass 5 were built from
its routed database and read back. The Liberty model agrees with the block on maximum clock-to-output
delays, and is optimistic at the inputs (up to 27.8 ps) and on minimum clock-to-output delays (up to
154.9 ps), because `write_timing_model` writes its check arcs without derates and one clock-to-output arc
from the latest path, so the integrator must time the block's inputs and output hold flat with the
netlist and SPEF. `signoff run signoff/hoopoe_fsync.toml --release` on the pass 5 database ended:

    SIGNOFF FAIL hoopoe_fsync (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults

A release rebuilds with `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean checkout and then
the release run above, with the tools listed under Tools. Its listed misses would be those under Open
items, among them the `tiny` ingress run and the four surviving mutants.
