Hand-off views of the 62092e2 layout and their read-back
========================================================

``make views`` and ``make check-views`` on the final database of record
``signoff_62092e2``, with that record's sign-off tables for the comparison.
The views took 6.5 minutes in four sessions (func and shift at SS and FF).

The first hand-off SDC was what ``write_sdc`` gives after the project's
constraints: every port budget carried ``-reference_pin`` on a register's clock
pin inside the block, as the constraints take it from sign-off's helper. The
SDC now counts from the clock pins, with the reference register's arrival
added (SS: 444.2 ps early, 509.1 ps late; FF: 286.1 and 326.3 ps), so that the
timer reads the same paths. The first shift session stopped on an empty
arrival at the reference register (``no min arrival of apb_pclk``), since no
timing had been updated in that session yet; the script now updates it first.

Read-back::

   check_views_gds: PASS, macoma_rast 442.8 x 110.7 um, 723 pins labelled on their layers
   SS: the model stands at most 49.4 ps off the netlist (tolerance 51.9 ps)
   SS: 1309 port slacks agree with sign-off's within 5.0 ps; 43 have no sign-off figure of their own
   FF: the model stands at most 26.9 ps off the netlist (tolerance 34.8 ps)
   FF: 1310 port slacks agree with sign-off's within 5.0 ps; 42 have no sign-off figure of their own
   check_views: PASS

Bad cases (``make check-views-cases``)::

   FAIL 1 LEF pins have no label and pin shape at their place in the GDS: tri_valid_b
   FAIL 1 GDS labels name no LEF pin: tri_valid
   FAIL model session at FF stopped (... unterminated string constant)

.. list-table::
   :header-rows: 1

   * - Comparison
     - SS
     - FF
   * - netlist and hand-off SDC against sign-off, outputs
     - within 0.01 ps
     - within 0.01 ps
   * - the same, inputs
     - 3.3 to 4.2 ps better
     - 1.3 to 1.6 ps better
   * - Liberty model top against the netlist
     - up to 49.4 ps
     - up to 26.9 ps

The inputs' offset comes from sign-off's driving cell on ``clk``, which the
views leave out. The model's comes from ``write_timing_model``, which writes
its arcs without the 5% derates. Not checked: the shift SDCs (written, not
timed again), the ports ``clk``, ``apb_pclk``, ``rst_n`` and ``apb_presetn``,
and the GDS beyond its outline and pins.
