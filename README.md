# Hoopoe-FSYNC

Hoopoe-FSYNC is the compressed-domain frame synchronizer of an IP video gateway, one instance for each
200 GbE ingest port. It receives the coded slices of up to 32 flows on a 256-bit AXI4-Stream port, stores
them in DRAM rings of 64-byte units over a 256-bit AXI4 memory port, and at each flow's output frame tick
sends the newest complete coded frame, repeats the last one or drops the oldest. Output ticks follow station
time. The block is one flat ASAP7 hard macro, `hoopoe_fsync`, with twelve SRAM macros, built for 1.0625 GHz
at the slow corner (SS, 0.63 V, 100 C) in functional, scan shift and at-speed capture modes.

![Routed hoopoe_fsync](runs/hoopoe_fsync_route.png)

The picture shows the routed block of the second pass to GDS (runs/pass2.rst): the PLL keep-out on the west
edge, the four slice-index macros in a band beside it, the crossing-buffer and flow-context macros in the
east region and the two read-buffer macros in the south-east.

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, integration notes are
in doc/integration.rst and the design review table is doc/design_review.rst.

## Status

The design is not signed off. RTL freeze was declared at commit e2da844 with `NUM_FLOWS` 24, and the
outline was fixed from its synthesis: die 285.228 x 228.150 um (65,075 um2), core 283.068 x 225.990 um,
derived in doc/spec.rst. Four RTL changes followed, each for a recorded reason: the writer's room compare
was split so that the allocator loop meets the placed goal (runs/place_timing.rst), `u_writer.slice_beats`
got a reset (the four-state check), an emptied egress waits for 8 beats or a whole frame before it
starts (the egress goal), and the index adds the low ring base bits to a tick entry at the macro output,
which leaves the reader an 8-bit sum for the tick's first read address (the placed goal, now met with
+6.1 ps at placement). The scan stitch was changed after pass 2 so that no first synchronizer stage loads
the lockup latch of the shared chain.

`make signoff` was run from a clean checkout of commit 9e1b7f3 through GDS (run pass2, runs/pass2.rst). That
commit holds the frozen RTL without the four changes above and the stitch before its change. Its `signoff run
--record` ended SIGNOFF OPEN, with every miss in signoff/pending (20 checks pass; open: rtl, crossings, ir, slack, clocks, electrical, goals). The changes after 9e1b7f3
have not been through layout.

The following table gives the specification's targets against the measured results. Rows marked CI come
from the CI run (`make ci`) of commit a1696ba on a clean checkout. Rows marked pass 2 come from the
routed database of commit 9e1b7f3 and its recorded sign-off run (runs/signoff.csv), and rows marked snapshot
from runs/place_timing.rst. Every timing figure rests on the typical-only SRAM views and is an estimate on
paths through the macros.

| Item | Target | Measured | Run |
|---|---|---|---|
| rx beats per 1000 rx cycles | 1000 | 1000 | CI, bench `test=workload` |
| egress beats per 1000 core cycles | 1000 | 1000; 999 on the RTL of pass 2 (open there) | CI, bench `test=workload`; pass 2 |
| tick to first read, core cycles | at most 7 | 7 (upper bound read at the ports) | CI, bench `test=workload` |
| bench runs | all pass | 12 of 12 runs pass (19 of 19 items) | CI, `make bench` |
| line and branch coverage | 90%, 90% | 99.66% of lines, 99.28% of branches | CI, `make bench` |
| mutants caught, all and control | 85%, 70% | 27 of 30, 18 of 20 (90%, 90%); the 5 survivors have no better test yet | CI, `make bench` |
| cells at synthesis, NUM_FLOWS 24 | about 50,000 | 95,627 at freeze, 96,441 at the head RTL (open) | pass 2; third pass |
| core_clk setup slack at placement, SS, 5% OCV | no worse than -47 ps | +6.1 ps in func and capture, shift +312.7 ps; every other clock met | snapshot 15:55 (commit d57d528), ideal clocks |
| core_clk setup slack at global placement | no worse than -47 ps | +4.1 ps in func and capture, shift +253.3 ps | `make ci-flow` on a checkout of d57d528 |
| setup after routing, SS and TT, every mode | met | -34.1 ps at SS in func and capture, 60 endpoints behind the core reset register (open) | pass 2 |
| hold after routing, SS and FF, every mode | met | -5.4 ps at FF on one index-macro input (open) | pass 2 |
| core insertion delay, SS, every mode | 350 ps | 382.2 ps func and capture, 373.8 ps shift (open) | pass 2, runs/clock_report.rst |
| core skew, every mode and corner | 80 ps | 72.0 ps | same |
| rx insertion delay and skew, SS | 350 ps, 80 ps | 217.7 ps and 28.6 ps in func, 370.0 ps insertion in shift (open) | same |
| SLVT share of cells | at most 35% | 1.77% | pass 2, `make slvt-share` |
| static IR drop | 3% a rail | VSS 3.124% (open), VDD passes | pass 2, signoff ir |
| DRC, LVS | clean | pass; DRC on 134 of 667 windows, with markers of 18 rules that stock blocks break too left unjudged; LVS traced metal and vias to the cell pins, since the kit has no LVS deck | pass 2, signoff drc and lvs |
| power at signoff's corner | none set | 127.0 mW (estimate, typical-only SRAM views) | pass 2, signoff power |
| starting utilization, outline | 54%, 1.25:1 | 53.89%, 1.250 | pass 2 and CI, `make check-floorplan` |
| scan chain balance | within 10% | 2.0% (1,285 to 1,311 registers in 15 chains, 366 in the ref and cfg chain) | same |
| scan chains | 16, shift through each | 16, all 16 shift in simulation | pass 2, `make scan-shift` |
| OCC pulses | two a capture, none in shift or at a mode change | all items pass | pass 2, `make occ-sim` |
| control outputs known after reset | no X | 9 of 10; `tx_tlast` unknown on the first egress beat (open) | pass 2, `make xcheck` |

## Open items

- Setup after routing misses by 34.1 ps at SS: the synchronous reset from `core_rst` reaches 60 registers of
  the slot table through seven buffer levels. Hold misses by 5.4 ps at FF on one index-macro input. No ECO
  stage has been run.
- Core clock insertion is 382 ps against 350 ps in every mode, and rx insertion 370 ps in shift. The stock
  tree is built behind the OCC multiplexers; the designed trunk under the index band was not built.
- The OCC control registers are clocked from the ports without a tree, which signoff's clocks check lists,
  and two clock pins see 65.3 ps of slew at TT against 60 ps. 23 data pins exceed the slew limit at SS
  (worst 432.7 ps), and core_clk and rx_clk meet the OCC clock gates without a port buffer.
- The VSS drop is 3.124% against 3% at a flow-context macro, whose power comes from its typical view only.
- The signoff rtl check leaves `tx_tkeep[0]` and 13 reader registers unproved, through two RTL registers
  without a partner in the netlist. The synthesized-to-final equivalence and the gate-level runs of every
  bench test pass.
- Pass 2's crossings miss (a first synchronizer stage ahead of the lockup latch), its `tx_tlast` unknown and
  its egress figure of 999 have fixes at the head of the repository that have not been through layout.
- The block holds about 96,000 cells at 24 flows against a planned 50,000, mostly per-flow state in the slot
  table and on the read side. 24 is the smallest `NUM_FLOWS` that the specification allows.
- The locked limits set the planned size to 100,000 cells, twice the requirement's 50,000, so signoff's size
  check would accept up to 150,000. The planned 50,000 is the figure this README measures against.
- A probe written for a mutant survivor, not committed, stopped the unmutated RTL on the reader assertion
  `walk_pipe_valid[2] == idx_wk_data_valid` (rtl/fsync_reader.sv) at 100,027 ns: nine one-beat frames of
  flows 0, 2, ... 16 whose write responses were held and released 120 ns or 2 us before a common tick. No
  bench check had failed before it. It is not yet diagnosed and stands as a suspected reader fault.
- Of the five mutant survivors, `u_writer.ring_limit[0]` cannot be caught after reset (`RING_SIZE` is 14 to
  21, so the limit's low 12 bits are zero; the mutants check starts its proof without reset). The other four
  differ only in cases outside the specified minimum reset length or at timing that the specification leaves
  free, and have no test yet.
- The bench test `+test=tiny` fails and is kept outside the sign-off list as a listed miss: one-beat frames
  enter at 47 per mille with flows in turn. The long run `+test=ring_high` passes and is kept out for its run
  time.
- The requirement adds the outline to the sign-off limits at RTL freeze. The limits file is locked here, so
  the frozen outline is held by the floorplan settings and `make check-floorplan` instead.
- The self-tests of the own netlist checks (`make checks-selftest`) were last run on the pass 1 database and
  are not part of CI.

## Tools

The following tools must be on the PATH: `signoff` (the project's sign-off command), Verilator 5, Yosys
with read_slang, OpenROAD with OpenSTA, Icarus Verilog, KLayout, GNU make and Python 3, with
OpenROAD-flow-scripts in `$FLOW_HOME` (default /opt/orfs/flow) and its ASAP7 platform.

## Test command

    make ci

`.ci/run` calls this command. It runs `signoff run signoff/hoopoe_fsync.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with a check in each mode, `signoff
run --early` on the placed design, the floorplan and scan check, and the self-tests of the two own checks.

## Make targets

| Target | Result |
|---|---|
| `synth` | synthesized netlist at the slow corner |
| `floorplan` | outline, keep-out, pins, macros, taps, power grid and scan flops |
| `global-place`, `place` | global placement with the scan chains stitched, then legal placement |
| `ci-flow` | the flow through global placement and its check in every mode |
| `early`, `check-floorplan` | signoff's early run and the floorplan and scan check on the placed design |
| `bench` | lock, design, bench, coverage and mutants checks of signoff |
| `cts`, `grt`, `route`, `final` | clock trees with repair, global route, detailed route, final report and GDS |
| `views` | hand-off views in build/views: GDS, netlist, abstract LEF, Liberty and SPEF a corner, mode SDCs |
| `clock-report`, `slvt-share`, `scan-shift`, `occ-sim`, `xcheck` | own checks on the routed design |
| `checks-selftest` | each own netlist check fed its bad inputs from tests/cases |
| `signoff` | the whole sign-off run, the floorplan check on the routed design, the views and the own checks |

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
