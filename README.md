# Hoopoe-FSYNC

Hoopoe-FSYNC is the compressed-domain frame synchronizer of an IP video gateway, one instance for each
200 GbE ingest port. It receives coded slices of up to 32 flows on a 256-bit AXI4-Stream port, stores them in
DRAM rings in 64-byte units over a 256-bit AXI4 memory port, and at each flow's output frame tick sends the
newest complete coded frame, repeats the last one or drops the oldest. Output ticks follow station time. The
block is one flat ASAP7 hard macro, `hoopoe_fsync`, with twelve SRAM macros, built for 1.0625 GHz at the slow
corner (SS, 0.63 V, 100 C) in functional, scan shift and at-speed capture modes.

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, and the design review
table is doc/design_review.rst.

## Status

The design is not signed off.

## Tools

The following tools must be on the PATH: `signoff` (the project's sign-off command), Verilator 5, Yosys with
read_slang, OpenROAD, OpenSTA, Icarus Verilog, KLayout, GNU make and Python 3, with OpenROAD-flow-scripts in
`$FLOW_HOME` and the ASAP7 platform.

## Test command

    make ci

`.ci/run` calls this command.
