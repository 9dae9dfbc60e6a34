# Hoopoe-FSYNC

Hoopoe-FSYNC is the compressed-domain frame synchronizer of an IP video gateway, one instance for each
200 GbE ingest port. It receives the coded slices of up to 32 flows on a 256-bit AXI4-Stream port, stores
them in DRAM rings of 64-byte units over a 256-bit AXI4 memory port, and at each flow's output frame tick
sends the newest complete coded frame, repeats the last one or drops the oldest. Output ticks follow station
time. The block is one flat ASAP7 hard macro, `hoopoe_fsync`, with twelve SRAM macros, built for 1.0625 GHz
at the slow corner (SS, 0.63 V, 100 C) in functional, scan shift and at-speed capture modes.

![Routed hoopoe_fsync](runs/hoopoe_fsync_route.png)

The picture shows the routed block of the ninth pass to GDS (runs/pass9.rst): the PLL keep-out on the west
edge, the four slice-index macros in a band beside it, the crossing-buffer and flow-context macros in the
east region and the two read-buffer macros in the south-east.

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, integration notes are
in doc/integration.rst and the design review table is doc/design_review.rst.

## Status

The sign-off command passes on the ninth pass. Its stages to the tree are those of pass 8, whose build
folder was copied with the same content stamps; global and detailed routing ran again at commit 29afa51,
whose routing inputs are those of the current commit, and the final stage at commit 92d6df0, and the
sign-off steps of `make signoff` ran as separate make targets side by side in the same clone at that
commit (runs/pass9.rst). The sign-off run,
`make signoff-run SIGNOFF_ARGS=--record`, run again alone after its first start was ended for lack of
memory, ended:

    SIGNOFF PASS hoopoe_fsync: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release run on the same database ended SIGNOFF PASS with 28 checks passed (section Release). Every own
check passed (check-floorplan-final on its second start, after the first stopped on two make processes
writing one content stamp), with the self-tests of the own checks (19 of 19 bad inputs rejected). The commits after 92d6df0 change only this README, the run records and the documents.

The block still misses one limit of the specification that the sign-off command does not measure: core clock
insertion at SS is 351.0 ps in func and capture against 350 ps, from the own clock report of the same routed
design (340.4 ps in shift, met). It stands in signoff/pending with what limits it and the attempts behind it,
so the block is not signed off against the whole specification. Pass 8 read 364.6 ps: global routing had
routed the south-east level-2 clock net on M4 and M5 after setting its rule aside, and one register hung on
a leaf buffer 40 um away across a macro; both are mended before global routing (S22). Setup, hold, clocks,
data pin slew, IR drop, DRC, LVS, equivalence, crossings and the rtl proof pass in every mode and corner.

RTL freeze was declared at commit e2da844 with `NUM_FLOWS` 24, and the outline was fixed from its synthesis:
die 285.228 x 228.150 um (65,075 um2), core 283.068 x 225.990 um, derived in doc/spec.rst. The RTL changes
since then each have a recorded reason (doc/design_review.rst): the writer's split room compare, the reset of
`u_writer.slice_beats`, the egress start rule, the index's low unit sum for the tick address, the
scheduler's tick hand-off (S9), and, for the layout, `tx_tkeep[0]` tied high (S10), eight lane-group copies
of the reader's bank select (S11), a copy of the send queue head for the reader (S12), three copies of the
writer's address queue read pointer (S16) and copies of the reader's read-ahead selects by entry group
(S20). The power grid has M7 straps every 10.8 um with a pair over each flow-context macro (S13). Each PLL
clock port drives a buffer for its OCC, each SRAM clock pin has a buffer of its own (S17), clock nets above
the leaves are routed on M6 and M7 (S18), core tree stages above the leaves with three or more loads are
BUFx24 SLVT (S21), registers far from their leaf move to a nearer leaf and clock buffers under a power strap
crossing that global routing cannot clear move to the middle of their grid cell (S22), and the scan chains
are put in clock-tree leaf order after the tree, with scan hops inside one leaf repaired to 10 ps of hold and
every other scan input to 22 ps (S14, S19). The final stage swaps threshold voltages only, registers among
them as a last step for hold (S23).

The following table gives the specification's targets against the measured results. Rows marked pass 9
come from the ninth pass and its sign-off steps (layout of commit 92d6df0, sign-off run and own checks at
commit 92d6df0), rows marked CI from the CI run (`make ci`) of commit f242694 on a clean checkout (it differs
from 92d6df0 only in flow/eco_fast.tcl, which `make ci` does not run), and rows
marked placement from runs/place_timing.rst and doc/design_review.rst. Every timing figure rests on the
typical-only SRAM views and is an estimate on paths through the macros.

| Item | Target | Measured | Run |
|---|---|---|---|
| rx beats per 1000 rx cycles | 1000 | 1000 | pass 9, bench `test=workload` |
| egress beats per 1000 core cycles | 1000 | 1000 | pass 9, bench `test=workload` |
| tick to first read, core cycles | at most 7 | 7 (upper bound read at the ports) | pass 9, bench `test=workload` |
| bench runs | all pass, under 40 s | 12 of 12 runs pass (19 of 19 items) | pass 9, signoff bench |
| line and branch coverage | 90%, 90% | 99.67% of lines, 99.29% of branches | pass 9, signoff coverage |
| mutants caught, all and control | 85%, 70% | 29 of 30, 17 of 20 (96.7%, 85%); survivors 3, 92, 106 and 108 | pass 9, signoff mutants |
| cells at synthesis, NUM_FLOWS 24 | 96,000 planned, at most 144,000 | 96,598 | pass 9, signoff size |
| core_clk setup slack at global placement | no worse than -47 ps | -17.8 ps in func and capture (goal met), shift +104.9 ps | CI, `make ci-flow` |
| setup after routing, SS, TT and FF, every mode | met | +19.3 ps at SS in func and capture after 141 threshold swaps (+1.4 ps before them) | pass 9, signoff slack |
| hold after routing, SS, TT and FF, every mode | met | +1.9 ps at FF in capture after RVT swaps, 3 of them registers (-7.6 ps before them) | pass 9, signoff slack |
| core insertion delay, SS, every mode | 350 ps | 351.0 ps func and capture (open), 340.4 ps shift | pass 9, `make clock-report` |
| core skew, every mode and corner | 80 ps | 41.9 ps | same |
| rx insertion delay and skew, SS | 350 ps, 80 ps | 214.9 ps func, 330.4 ps shift, skew 30.5 ps (FF) | same |
| clock pin slew, TT | 60 ps | no pin over | pass 9, signoff clocks |
| data pin slew, every corner | 320 ps | no pin over; worst 316.1 ps at FF, 306.6 ps at SS | pass 9, signoff electrical |
| SLVT share of cells | at most 35% | 2.09% of 109,994 cells (RVT 116) | pass 9, `make slvt-share` |
| static IR drop | 3% a rail | 1.92% VDD (13.5 mV), 1.64% VSS | pass 9, signoff ir |
| DRC, LVS | clean | pass; DRC on 134 of 667 windows, with 72,776 markers of 18 rules that stock blocks break too left unjudged; LVS traced metal and vias to the cell pins, since the kit has no LVS deck | pass 9, signoff drc and lvs |
| power at signoff's corner | none set | 127.8 mW (estimate, typical-only SRAM views) | pass 9, signoff power |
| starting utilization, outline | 54%, 1.25:1 | 54.07%, 1.250 | pass 9, `make check-floorplan-final` |
| die area (signoff goal) | at most 65,075 um2 | 65,074.8 um2 | pass 9, signoff goals |
| scan chains | 16, shift through each, within 10% | 16, all 16 shift 256 bits in simulation; chains 0 to 14 hold 1,285 to 1,314 flops (spread 2.2%), chain 15 the 366 ref and cfg flops as the specification places them | pass 9, `make scan-shift` |
| OCC pulses | two a capture, none in shift or at a mode change | 24 of 24 items, without delays and with SDF at SS and FF (runs/occ_sim.rst) | pass 9, `make occ-sim` |
| control outputs known after reset | no X | all known | pass 9, `make xcheck` |
| Liberty model against the block, SS and FF | within 10 ps at the sampled ports (the own check's tolerance) | inputs 0.0 ps, maximum clock-to-output 8.7 ps, minimum 8.2 ps (runs/views_model.rst) | pass 9, `make views-check` |

## Open items

- Core clock insertion is 351.0 ps at SS in func and capture against 350 ps (247.2 ps at FF, 281.4 ps at
  TT); shift is 340.4 ps and skew 41.9 ps. Every register over the limit hangs below
  `clkbuf_7_68__f_core_clock`, a BUFx12 that drives 18 leaf buffers and one dummy load of the tree builder,
  which the BUFx24 rule of the tree stage (S21) passes over because of the dummy load. Swapped to a BUFx24
  on the routed database in an OpenSTA session it gave 347.6 ps, but the clock ECO that makes that swap and
  routes again (`make eco-clock`) stopped in detailed routing with DRT-1231 on a scan input pin that it had
  not touched, as the slew ECO did on pass 6, so it is kept out of the final stage. The same rule applied in
  the tree stage, with a full pass behind it, is the next step. The attempts behind the figure: the trunk
  under the index band (runs/clock_entry.rst), clock routing on M6 and M7 above the leaves (S18), BUFx24
  stages above the leaves (S21), and the south-east level-2 net kept on M6 and M7 with far registers moved
  to a nearer leaf (S22, 364.6 to 351.0 ps).
- Hold at FF in capture on the `reg_wdata` inputs is mended in the final stage by threshold swaps, the
  capturing registers among them; its cause, a cfg_clk leaf about 40 ps later than the leaf of the port
  register that the input delay counts from, is not changed, and the hold repair at global route sees the
  functional mode only. Hold at FF is +1.9 ps. The repair stages do not bound the fanout of a repair buffer
  (one net of 104 pins, whose slew at FF the final stage mends by swaps).
- Four mutants survive (3, 92, 106 and 108). `u_writer.ring_limit[0]`
  cannot change an output after reset: `make proof-ring-size` proves by induction that `RING_SIZE` stays in
  14 to 21 from the first core reset on, so the limit's low 12 bits are zero, while the mutants check starts
  its proof without reset. The mutant of `u_writer.clear_path` loads a wrong view only in the cycle after a
  reset starts, when the same reset has cleared every decision that could use it, and no case was found in
  which an output differs. The mutant of `u_sched.read_live` (106) differs only in which core edge a newly
  enabled flow is first visited on, and the specification gives the register handshake only as about 6 to 8
  cfg_clk cycles, so no check can predict the outcome. Mutant 108 drops the core reset from the tick's write
  of one flow's send record, so a tick request on the first reset edge marks that flow queued, and the next
  edge of the same reset clears it again; a core reset lasts at least two edges, so no output can differ.
  Except for the proof of the first, these are arguments and not proofs, and none of the four has a test
  that catches it.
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
| `views` | hand-off views in build/views: GDS, netlist, abstract LEF, Liberty (latest and earliest arcs) and SPEF a corner, mode SDCs |
| `clock-report`, `slvt-share`, `scan-shift`, `occ-sim`, `xcheck` | own checks on the routed design |
| `checks-selftest` | each own netlist check fed its bad inputs from tests/cases |
| `views-check` | the views read back, and the Liberty model's port timing against the block's |
| `eco-slew` | load split of the nets over the slew limit on the routed database (a trial, outside the final stage) |
| `eco-clock` | BUFx24 for the tree stages above the latest core registers on the filled database, routed again (a trial, outside the final stage; stopped with DRT-1231 on pass 9) |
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
Liberty timing models of `func` at SS and FF with a model for minimum delay at each, SPEF at each corner
and the three mode SDC files.
`make views-check` reads them back and compares the timing model with the block's own timing at
fourteen ports, and `make signoff` runs both. doc/integration.rst gives what each view is good for and
what the chip must provide (clocks, resets, power, the memory window and the tester sequence), with a
table of every timing exception and its reason.

Release 1.0 is the final database of pass 9 (runs/pass9.rst): stages to the tree of pass 8, whose inputs
are unchanged, global routing and detailed routing at commit 29afa51 and the final stage at commit 92d6df0,
with the sign-off steps run as separate make targets side by side at commit 92d6df0. The release run
`signoff run signoff/hoopoe_fsync.toml --release --out build/signoff_release` was run on the same database
in the same clone beside the sign-off run and ended:

    SIGNOFF PASS hoopoe_fsync: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The sign-off command's release bars pass, but the block is not signed off against the whole specification:
core clock insertion at SS misses 350 ps by 1.0 ps (351.0 ps in func and capture; 340.4 ps in shift), which
the own clock report measures and signoff/pending lists with the attempts behind it and what limits it. The
views of pass 9 were built from the routed database and read back by `make views-check`: the Liberty model
agrees with the block within 8.7 ps on maximum clock-to-output, within 8.2 ps on minimum clock-to-output
through its model for minimum delay (`hoopoe_fsync_<corner>_min.lib`, read with `read_liberty -min`), and
exactly at the inputs, whose constraints hold the block's own derates (flow/views_model.tcl,
runs/views_model.rst).

Release 1.0 contains the GDS, the netlists, the abstract LEF, the Liberty models and the models for minimum
delay, the SPEF files and the three mode SDC files that `make views` writes, with doc/integration.rst and
doc/interface.rst. It rebuilds with `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean checkout
(which runs the same stages and sign-off steps one after another from an empty build folder; pass 9 itself
was not rebuilt that way) and then the release run above, with the tools listed under Tools. Its listed misses are the core clock
insertion above, the `tiny` ingress run and the four surviving mutants (3, 92, 106 and 108), each under Open
items.
