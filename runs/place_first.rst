==============================================================================
First Placement of the Whole Block
==============================================================================

.. sectnum::

Runs
====

The block was taken through detailed placement twice at ``NUM_FLOWS`` 24,
from the RTL of two successive snapshots (``make place``, then the checks of
``make ci-flow`` and ``make check-floorplan`` on the placed database). Both
use the functional SDC, the slow and fast corners, LVT cells only, ideal
clocks and no setup repair, so the slack below is the raw figure that the
clock tree and timing repair start from.

The following table gives the figures. Slack is setup at the slow corner,
read by ``scripts/check_flow.tcl`` in each mode.

===================  ===========  ===========
Item                 Snapshot A   Snapshot B
===================  ===========  ===========
cells (synthesis)    90,311       91,546
flops                17,821       18,343
func WNS (ps)        -345.8       -432.3
func TNS (ns)        -255.5       -731.4
capture WNS (ps)     -345.8       -432.3
shift WNS (ps)       148.7        216.4
failing endpoints    1,830        not counted
===================  ===========  ===========

From the RTL, synthesis takes 2 to 4 minutes, the floorplan stage about 1,
global placement about 4 and resizing with detailed placement about 2.

Failures and fixes
==================

The first floorplan stage stopped in scan flop replacement, on the reset
synchronizers that the top names after their peer domain::

   scan_swap: 23903 flops swapped, 24 left out by hierarchy
   u_cfg_rst_core.stage1_n$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_L)
   Error: stage_floorplan.tcl, 48 scan_swap: 10 flops have no scan twin

The exemption list in ``flow/floorplan.mk`` now names ``u_core_rst_*`` and
``u_*_rst_core.*`` beside ``*u_occ*`` and ``*rst_sync*``.

The next run stopped at the first placement stage on the SDC that the flow
had rewritten::

   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
   Error: 2_floorplan.sdc, 2822 STA-0562

The synthesis stage links the Verilog netlist, where the pattern
``*.held_*`` of the crossing exceptions matched no cell (STA-0349), and
``write_sdc`` then wrote ``set_max_delay -from -to ...`` with an empty list.
The same pattern matches in the database. Every stage now reads the mode
file as written, and ``write_sdc`` is no longer used for the flow's SDC.

The supply check of the first legal database found the buffers of
``repair_design`` off the supply nets::

   FAIL: supply pin max_cap23546/VDD is not on a POWER net
   FAIL: 68 more supply pins are unconnected

A ``global_connect`` after resizing (``flow/resize_post.tcl``) and after the
repair that follows the clock tree clears it.

Worst paths
===========

In both snapshots every one of the worst core paths ends at
``u_reader.gen_addr[39:33]``. The path leaves a core flop, passes three
buffers and runs 26 levels through OR4 and OR5 chains of the address compare
and carry before the XOR of bit 39, for 1230 ps of arrival against 884 ps
required in snapshot A. The slot table state (``u_slots.row_state``, 288
endpoints at -304 ps) and the scheduler's raw context reads
(``u_sched.tick_ring``, ``u_index.bank_addr`` at -228 to -234 ps) follow.
Two groups start at a port and fan out to a whole data register:
``mem_wready`` to ``u_writer.mem_wdata`` (243 endpoints, -205 ps) and
``tx_tready`` to ``u_reader.tx_tdata`` (256 endpoints, -178 ps). These are
RTL paths and were sent to the unit owners.

Layout
======

The picture below shows snapshot B after detailed placement, without the
supply grid. The index macros stand against the north edge east of the
keep-out, and the east region is filled to the edge of the macros, as the
plan expected. The strip below the index band holds the memory write logic,
and the pin channels between the index macros stay almost empty.

.. image:: hoopoe_fsync_place.png
   :width: 600

Open
====

The routing demand was read only from the placer's estimate, a total
overflow of 0.19 at the end of global placement on the snapshot that
followed B. No global route, clock
tree or timing repair was run on these databases. ``make ci-flow`` still
fails on ports without an input or output delay in the functional and
capture SDCs, and ``make check-floorplan`` on the balance of the scan chains
(core 765, rx 857 flops a chain, 10.7% against 10%). Every figure that
involves the macro timing rests on typical-only views and is an estimate.
