==============================================================================
First Synthesis and the Number of Flows
==============================================================================

.. sectnum::

Runs
====

The top was synthesized twice from the same RTL, with the top parameter
``NUM_FLOWS`` at 32 and at 24 (``make synth`` and ``make synth NUM_FLOWS=24
FLOW_VARIANT=flows24``). Both runs use the flow's settings: flat Yosys with
the slang frontend, the SS LVT library, the ABC speed script at 941 ps, and
every flop mapped to a cell that has a scan twin. Each run took about four
minutes, most of it in ABC.

The following table gives the figures from ``synth_stat.txt``. Cell area is
the standard cells alone. The macro Liberty views add 20,165 um2, against
20,462 um2 of macro outline.

==========  ========  ======  ===============
NUM_FLOWS   Cells     Flops   Cell area (um2)
==========  ========  ======  ===============
32          142,452   23,919  17,552
24          120,716   21,519  15,301
==========  ========  ======  ===============

Of the cells at 32 flows, 13,097 are BUFx2 buffers that ABC leaves behind.

Diagnosis
=========

The two points give about 2,700 cells and 300 flops for each flow, and about
55,000 cells and 14,300 flops that do not depend on the number of flows. The
plan estimated 48,000 to 55,000 cells and 11,000 flops at 32 flows, so the
fixed part alone is over the planned size. A generic-gate count of the same
RTL by unit puts most of it in ``fsync_slots`` (5,698 flop bits),
``fsync_reader`` (4,422), ``fsync_tll`` (3,294), ``fsync_writer`` (2,836),
``fsync_sched`` (2,819) and ``fsync_xbuf`` (2,260).

Decision
========

The specification sets ``NUM_FLOWS`` to the value in 24 to 32 whose cell
count comes nearest 50,000. Every value is above it, so the value is 24. The
flow passes it to synthesis, and the top's default must follow for the RTL and
the netlist to match. The unit counts went to the unit owners, since the
design is about 2.4 times the planned size at 24 flows and the outline and
the east logic region were planned for 8,000 um2 of cells.

Second measurement
==================

The units were narrowed during the same session, so the pair was taken again
from one copy of the RTL (``make`` variants ``snap24`` and ``snap32``, with the
same settings). The following table gives the figures.

==========  ========  ======  ===============
NUM_FLOWS   Cells     Flops   Cell area (um2)
==========  ========  ======  ===============
32          104,083   20,010  13,383
24          92,318    18,593  12,150
==========  ========  ======  ===============

Each flow now costs about 1,470 cells and 177 flops, and about 57,000 cells
do not depend on the number of flows. Every value from 24 to 32 is still above
50,000 cells, so the choice of 24 stands.

Open
====

The count will be taken again at RTL freeze. Nothing beyond synthesis was
judged in these runs.
