Clock tree: gated branches 177 ps late, balanced from the top down
==================================================================

The first clock tree ran on a placement of the RTL as it then stood, with a
placeholder for the HiZ control (13,101 scan flops, 33 clock gates, eight
SRAMs). The trunk along the strip's centre, a root and four levels of
BUFx12f, fed eight taps 46 um apart, and the tree builder made the local trees
from the taps and from every gated net, named in ``-clk_nets``.

The registers' clock arrivals at SS, grouped by the branch above them::

   branch                      registers  min  mean  max (ps)
   tap 0, free                       433  369   375  382
   tap 0, gated, 6 levels            606  424   428  433
   tap 1, free                       546  386   392  397
   tap 1, gated, 7 levels          4,685  467   492  533
   tap 7, free                       415  356   367  379

So the free branches arrive up to 177 ps before the deepest gated one. Named
that way, each gated net gets a tree of its own, and the builder does not
balance it against its free siblings. A stock tree from the clk pin with
``-balance_levels`` on the same placement was no better (363 to 525 ps).

Fix: after the tree, a pass from the top down puts a chain of BUFx12 at the
root of every clock net whose registers all arrive more than 20 ps before the
latest register, one buffer for each 30 ps short, and goes down into nets that
hold late registers. The target is the first tree's latest register, so a
chain that overshoots does not move it.

.. list-table::
   :header-rows: 1

   * - Tree
     - Arrival at SS (ps)
     - Skew at SS (ps)
     - Delay buffers
   * - taps and gated nets, as built
     - 356 to 533
     - 177
     - 0
   * - after balancing, four rounds
     - 505 to 537
     - 32
     - 257

Both figures come from placement parasitics. The latency grew to about 530 ps,
which costs OCV on paths with little common clock; cutting the depth below the
large gated groups (cloning their clock gates per tap) is the next step if the
routed design misses setup on clock-distant paths. The placeholder's own logic
holds ripple chains of 22 ns, so this run says nothing about data timing.
