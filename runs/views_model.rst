==============================================================================
Liberty Model of the Hand-off Views
==============================================================================

.. sectnum::

Run
===

The views were made and read back on the global-route database of the main
build, with parasitics estimated from global routing::

   make views VIEW_DB=<main build>/5_1_grt.odb VIEW_PARASITICS=global_routing NUM_CORES=4
   make views-check VIEW_DB=<main build>/5_1_grt.odb VIEW_PARASITICS=global_routing

Each ``make views`` took 3 min 17 s and 2.2 GB. Before the change, the
read-back found the model optimistic by +12 to +29 ps at the inputs at SS, by
up to 163 ps on minimum clock-to-output (``tx_tdata[0]``), and within -3 to
+13 ps on maximum clock-to-output. For the diagnosis, the block side was run a
second time with its derates removed, the model side with and without the
``func`` derates, and a session of the model's own setup was timed with and
without the port load.

Cause
=====

Three faults were found, two in the setup of the check and the model, and one
in ``write_timing_model`` itself.

The block side applied the ``func`` derates on the grounds that the model was
written under them. It was not: ``write_timing_model`` sets the SDC's
derates, port delays and port loads aside while it times the arcs. With the
block's derates removed, the fourteen input checks agreed with the model
within 3.2 ps at SS, against +12 to +29 ps with them.

==============  ==================  ==================
Input at SS     block, derated      block, no derates
==============  ==================  ==================
rx_tdata[0]     +18.2 / +19.9 ps    -0.8 / +1.4 ps
mem_arready     +28.7 / +23.0 ps    -3.2 / +0.2 ps
tx_tready       +28.4 / +26.1 ps    +0.4 / +0.2 ps
==============  ==================  ==================

The figures are the model's setup and hold slack less the block's.

The port load came into every clock-to-output arc twice. When the model is
written, the port load of the SDC is set aside, but a net with parasitics
keeps the delay of the load it was first timed with. In a session of the
model's own setup, ``set_load 0`` on ``tx_tdata[0]`` left its driver as it
was::

    10.7   73.0   41.7  637.0 ^ output1407/Y (BUFx2_ASAP7_75t_L)
           78.0   10.2  647.2 ^ tx_tdata[0] (out)

With the SPEF read after the load was removed, the same driver had 5.7 fF
and the port 631.7 ps. The arc then added the 5 fF again from its load
table, which made every maximum clock-to-output 12 to 19 ps late at SS. In
the old figures the derates of the block side, which made the block later
still, hid it.

The third is a limit of ``write_timing_model``. It writes one clock-to-output
arc for each output, from the latest path, so a chip session reads the same
arc for minimum delay. On ``tx_tdata[0]`` the latest path starts at
``u_reader.out_rd`` and the earliest at ``u_reader.out_data[1][0]``, and
the model's minimum was 595 ps against the block's 483 ps at SS, both
derated.
It also writes the input margins without derates, and the chip's derates
scale only the model's delay arcs, so the derates of the block side cannot
be matched at the inputs.

Fix
===

The model's SDC copy loses ``set_load`` as well as ``set_driving_cell``, so
the model's arcs start from the bare output net and the chip's load goes
through the table alone. A trial with estimated parasitics now reads its
written SPEF back before the model is made, as the extraction path does.
The read-back applies the same ``func`` derates on both sides, because a
chip session derates the model like any other cell. The SRAM derates stay
on the block side, which holds the macros.

Result
======

The following table gives the model's slack less the block's over the sample
ports, before and after the change. A positive figure means the model is
optimistic.

=========================  ==============  ==============  ==============  ==============
Check                      SS before       SS after        FF before       FF after
=========================  ==============  ==============  ==============  ==============
input setup and hold       +12 to +29 ps   +12 to +32 ps   +7 to +19 ps    +7 to +21 ps
clock-to-output, maximum   -3 to +13 ps    +0 to +6 ps     0 to +11 ps     +0 to +7 ps
clock-to-output, minimum   +41 to +163 ps  +9 to +112 ps   +22 to +97 ps   +3 to +66 ps
failures                   23              21              17              10
=========================  ==============  ==============  ==============  ==============

The maximum clock-to-output now agrees within 10 ps at both corners. The
input and minimum clock-to-output checks still fail, and the tolerance stays
at 10 ps because the difference is real for a chip that uses the model. The
integration notes say that these must be timed flat. The failures include
the missing GDS at each corner.

The case files were run with ``make checks-selftest`` on the new views.
``views_bad_missing_view.args`` was rejected on the missing view. With
``views_bad_slow_model.tcl``, the maximum clock-to-output checks, which pass
on the model as written, failed by -137 to -287 ps at SS::

   FAIL: tx_tdata[0] max: model disagrees with the block by -287.2 ps (tolerance 10 ps)

Not checked
===========

The views have not been made from an extracted SPEF or a routed database, so
every figure here is an estimate from global routing, and paths through the
SRAMs rest on typical-only views. No GDS was written. The test modes have no
timing model, and the read-back times only the sample ports.

Block Derates and a Model for Minimum Delay
===========================================

Run
---

On the final database of pass 7 (commit 9fc7dbc), with the views of the
current scripts written into a scratch folder and read back there::

   make views VIEW_DB=<pass 7 build>/6_final.odb VIEW_GDS=<pass 7 build>/6_final.gds NUM_CORES=4
   make views-check NUM_CORES=4

``make views`` took 5 min 29 s for both corners, against about 3 min before,
and ``make views-check`` 1 min 44 s.

Cause
-----

The two items that stood in the pending list on pass 7, the inputs
(model optimistic by up to 25.6 ps at SS and 16.6 ps at FF) and the minimum
clock-to-output (up to 194.7 ps at SS and 142.2 ps at FF, on
``tx_tdata[0]``), come from the two limits of ``write_timing_model`` named
above: constraints without derates, and one clock-to-output arc from the
latest path.

Fix
---

flow/views_model.tcl rewrites the model in the session that wrote it.

* Each input's setup and hold constraints, rise and fall, take the port's
  slack without derates less its slack with them, under each clock of its
  arcs, with zero input delays. A first try kept the SDC's input delays.
  They count from the clock arrival at a port register, which the derates
  move as well, and the model then came out pessimistic by up to 15.2 ps at
  SS (``mem_rdata[0]``: 36.1 ps of change, of which 15.2 ps was the
  reference register's clock).
* A second library, ``hoopoe_fsync_<corner>_min.lib``, holds each
  clock-to-output arc less the spread between the latest and the earliest
  arrival at the port without derates. A first try put the earliest arc
  beside the latest in one library, and the read-back's minimum stayed at
  194.7 ps: OpenSTA timed the earliest path on the first arc. The read-back
  now reads the model with ``read_liberty -max`` and the second library
  with ``-min``.

Result
------

The model's slack less the block's, largest over the sample ports. A
positive figure means the model is optimistic.

=========================  ==============  ==============  ==============  ==============
Check                      SS before       SS after        FF before       FF after
=========================  ==============  ==============  ==============  ==============
input setup and hold       +25.6 ps        0.0 ps          +16.6 ps        0.0 ps
clock-to-output, maximum   6.6 ps          6.6 ps          8.7 ps          8.7 ps
clock-to-output, minimum   +194.7 ps       -6.4 ps         +142.2 ps       -8.1 ps
=========================  ==============  ==============  ==============  ==============

The inputs agree by construction: the constraints are measured as the
read-back measures the block, with zero input delays and the ``func``
derates. What the read-back shows there is that the rewritten constraints
are read back from the files under the clock of each arc. The largest
changes to the constraints were 28.5 ps at SS and 17.8 ps at FF, and 8 of
the 2,713 constraint tables (the falling edge of the resets at their
recovery checks) have no path and were kept. Each model for minimum delay
has 719 earliest arcs; the widest spread between the latest and the
earliest arrival at an output was 352.3 ps at SS.

With both items inside the tolerance of 10 ps, the two rows left the
pending list. ``make views`` and ``make views-check`` within ``make
signoff`` of pass 8 (runs/pass8.rst), on the same final database, gave the
same figures. The case file ``tests/cases/views_bad_early_model.tcl``,
which makes the model for minimum delay twice as fast, was rejected with
``views_check.output_min misses: SS 200.2 ps``, and the two older cases
were rejected as before, in ``make checks-selftest`` limited to the three
views cases.

Not checked
-----------

The read-back times seven inputs and seven outputs. The model was not read
into a chip-level session with another block, and the test modes have no
model.
