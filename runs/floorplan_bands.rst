Floorplan bands
===============

The first full pass left each clock domain spread over most of the core.
About 3,500 core registers lay west of x = 0.4 mm, 1,148 stack A registers
sat beside the east SRAM column, and the east band was nearly empty. Every
tree then had to span half the die or more. This record covers the change
that holds every register group to its band (design specification, Floorplan
groups) and what it gave at placement and clock-tree synthesis. The run is a
clean clone of commit 3b511ca, ``make finish`` with an empty build folder.

Fence regions
-------------

Fences of the installed OpenROAD (``odb::dbRegion_create``, EXCLUSIVE, with a
group of the stack's cells) made the global placer diverge. Initialization
runs of the placer on the floorplan database, with one region of about a
fifth of the cells, show why. A box in the west band of 686 by 1099 um:

.. code-block:: text

   [INFO GPL-0015] Region area:                754133.800 um^2
   [INFO GPL-0017] Fixed instances area:       2491539.584 um^2
   [INFO GPL-0018] Movable instances area:     101052.598 um^2
   [INFO GPL-0019] Utilization:                    -5.816 %
   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The same region with a second box along the north edge of the field reads a
region area of 2,374,059.8 um2, which is the two boxes' bounding box (2160.2
by 1099 um) and not their union (1.66 mm2), and the same fixed area of
2,491,539.584 um2. The fixed area is the same for every region tried and
does not depend on the boxes. It is the fixed area of the whole core, the
eight SRAMs (2.276 mm2) and the taps, and the region reports no fixed
instance of its own. The placer therefore takes a region's free area as its
bounding box less the core's whole fixed area, and any fence whose bounding
box is smaller than about 2.7 mm2 gets a negative or near-zero target
density. A fence that covers the SRAMs as well (region area 4.52 mm2)
initializes, but its bounding box then reaches over half the core, so it no
longer holds the cells to the band.

Bands by fixed registers
------------------------

The groups are held instead by their registers. A first global placement
without bands (overflow 0.3, 18 s) gives each group's registers their
relative order. The registers of each group are then spread evenly over its
band in that order, sorted by x into columns and by y within each column,
and fixed for the flow's global placement, which places the combinational
logic around them. The SRAM read registers are fixed 11 to 16 um north of
their ``dout1`` pins. The registers are released after global placement.

The flow's timing-driven placement starts its repair when overflow first
falls below its threshold, and with fixed registers the initial placement
is already below it (0.543). That repair had not finished after 30 minutes,
so the global placement now runs without timing-driven repair and the resize
step repairs the design.

.. image:: floorplan_bands.png

Stack A is dark blue, stack B light blue, the core side of the gearboxes
orange, the ring purple, the other core logic red and unassigned cells
grey.

Results
-------

``flow/check_floorplan.tcl`` on the placed database: every register lies in
its band (0 outside in each of 21 groups, 10 um allowed for legalization).
Clock trees at ss in func with placement estimates, from
``flow/clock_report.tcl`` on the tree-built database:

=========  =====================  =====================  ==============
Tree       First full pass        Bands                  Limit
=========  =====================  =====================  ==============
core       4.465 / 0.475 ns       4.450 / 0.485 ns       3.5 / 0.6 ns
stack A    3.302 / 0.422 ns       2.941 / 0.399 ns       3.0 / 0.5 ns
stack B    3.523 / 0.440 ns       2.989 / 0.411 ns       3.0 / 0.5 ns
ring       3.153 / 0.425 ns       2.589 / 0.392 ns       --
=========  =====================  =====================  ==============

Figures are insertion delay and skew. The stack trees now meet their limits
at placement, by 0.06 and 0.01 ns of insertion delay. The core tree did not
change. Its latest sinks are now the gearbox registers at x = 0.44 to
0.69 mm, 2.2 to 2.4 mm from the core clock pin on the east edge, where
before they were core registers at a similar distance.

========================  ======================  ======================
Placement                 First full pass         Bands
========================  ======================  ======================
utilization               45.9%                   47.5%
global placement          18 min                  1 min 45 s
resize                    3.7 min                 41 min
repair_design at resize   225 slew, 152 cap       6,530 slew, 424 cap
setup after the tree      +0.499 ns               -0.480 ns (9 endpoints)
========================  ======================  ======================

The resize step now carries the repair that timing-driven placement used to
make, with slew and capacitance margins of 30% and 20% (flow settings), and
takes 41 minutes. Setup after the tree fails at 9 endpoints in the flow's
own view, which includes its 0.2 ns margin: three ``scan_out`` ports, which
only the flow times, since sign-off holds ``test_mode`` low in func, and
the clock gates of port 7's write gearbox entries, whose enable from
``core_stack_reset`` arrives 0.48 ns late. Routing repair works on both.
