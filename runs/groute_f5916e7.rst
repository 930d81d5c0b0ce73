Global route on the clock tree of f5916e7
=========================================

The global route stage ran on the database of record ``cts_f5916e7`` with a
layer adjustment of 0.25 on M2 to M7. The first pass, with no rip-up, left
38,089 overflowed edges (31,210 of them on M3) spread along the whole strip,
densest in the SRAM channels around x = 300 to 340 um, where the bank slices'
broadcast and result buses cross. With rip-up the router reached no overflow
after 29 extra iterations, about 25 minutes::

   [INFO GRT-0096] Final congestion report:
   Total          5331625       1273087           23.88%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 943486 um
   STAGE groute_before_repair setup_wns_ps -533.1 setup_tns_ps -67280.5 hold_wns_ps -144.7

On global-route parasitics the worst path ran from a bank slice's result
register in its channel to a clock gate of the tile output, through an INVx1
driving 39 fF at a 629 ps slew. The worst hold endpoints were scan inputs of
the tile output's FIFO (-144.7 ps at FF). The router also warned::

   [WARNING GRT-0281] Net scan_en has a large fanout of 13678 terminals.

since case analysis holds ``scan_en`` in both modes and no repair has timed it.

``repair_design`` then fixed 218 slew and 4 capacitance violations (143
resized cells, 420 buffers) and the incremental route followed. Setup repair
on global-route parasitics started at -391.6 ps (worst endpoint
``tile_data[23]``, 1,206 violating endpoints) and printed no iteration in
10 minutes, so the run was stopped. As the clock tree record says, a quiet
repair prints rarely, so this may have been slow progress rather than a
stall. The stage now repairs setup on placement
parasitics, saves the first global route for restarts, and leaves the routed
detours to the ECO stage on extracted parasitics; ``scan_en`` is buffered in
the ECO stage.

Not checked in this run: detailed routing, antennas, DRC.
