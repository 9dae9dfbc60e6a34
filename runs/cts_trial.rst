==============================================================================
Trial Clock Tree and Timing Repair
==============================================================================

.. sectnum::

Run
===

The placed design left by the CI run of 22:50 (``NUM_FLOWS`` 24) was taken through
``make cts`` to try the post-tree hook: the tree is built, the functional SDC
is read again with ``clock_tree_built`` set, setup and hold are repaired with
LVT cells only, and a second setup pass may then swap cells to SLVT. The tree
itself took 23 seconds. The core register tree has 16,435 sinks and eight
buffers from the root to each of them. Clock latency and skew were not
reported, because the run was stopped before the stage's final report.

Figures
=======

The following table gives the repair log's figures at the slow corner. TNS is
the sum over the failing endpoints.

=========================  ========  =========  =========
Point                      WNS (ps)  TNS (ns)   Endpoints
=========================  ========  =========  =========
after the tree             -416.7    -454.5     3,375
after the LVT pass         -355.7    -355.3     3,090
during the SLVT pass       -226.6    -207.2     3,090
=========================  ========  =========  =========

The LVT pass resized 434 cells and added 113 buffers. The hold pass that
follows it found 4,351 endpoints and added 485 hold buffers, and left
-77.1 ps, at the address inputs of index bank 1, whose hold need rests on the
typical-only view and is an estimate. The SLVT pass had made 2,010
iterations in about 20 minutes without a change of the worst endpoint, and
was stopped by hand.

Diagnosis
=========

The repair works through every failing endpoint, and most of them sit on the
RTL paths named in the placement record (``u_index.bank_addr`` from the raw
context row, ``u_writer.mem_wdata`` from ``mem_wready``,
``u_reader.gen_addr``). Repair recovered about 190 ps of the worst path,
and the rest is logic depth. The clock tree stage is therefore left until
those paths are cut in the RTL. The share of SLVT cells was not measured.

Open
====

The run reached neither routing nor the stage's own reports. Clock latency,
skew, the SLVT share and the final hold figure are unknown for this
snapshot.
