==============================================================================
Trial Core Clock Insertion at Placement
==============================================================================

.. sectnum::

Run
===

The core clock insertion budget of the specification was checked on a
detailed placement of the first synthesized netlist (141,958 cells, the RTL of
20:28, before the area reductions). OCC A was moved to the ``core_clk`` pin,
a trunk of BUFx24 SLVT buffers was laid over 251 um from the pin through the
strip under the index band to the centroid of the core registers, and the
stock tree builder grew the tree below the tap with BUFx8 to BUFx24 SLVT
buffers. Arrival was read at the slow corner with the 5% late derate, a BUFx2
driver on the port and placement parasitics. The trial scripts were scratch
scripts outside the repository, so this run cannot be repeated by ``make``.

Figures
=======

The following table gives the rise arrival of ``core_clk`` against the
budget of the specification. Every figure is an estimate.

=============================  ===================  ===================  ======
Stage                          3-stage trunk        4-stage trunk,       Budget
                                                    double-width M6
=============================  ===================  ===================  ======
port and OCC A (mux output)    96 ps                96 ps                100 ps
trunk, 251 um                  194 ps               200 ps               70 ps
tree below the tap             200 to 325 ps        190 to 305 ps        140 ps
total at core flops            490 to 615 ps        488 to 603 ps        350 ps
=============================  ===================  ===================  ======

Diagnosis
=========

The trunk costs about 0.8 ps a micron whatever its number of stages, so 240 um
cannot be crossed in 70 ps, and the farthest core register lies about 330 um
from the ``core_clk`` pin. The limit is missed by 140 to 265 ps at this
outline. The outline has since shrunk with the cell count, and the OCC
wrapper cells were moved from RVT to LVT. The budget is to be checked again
with the flow's own clock tree stage, with a spine and local trees in place of
the trunk and full tree as the next structure to try.
