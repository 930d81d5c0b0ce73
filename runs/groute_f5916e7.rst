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

Second attempt
--------------

The stage was run again with setup repair on placement parasitics. The same
global route came out (no overflow after 29 rounds, -533.1 ps), and repair
then gave, on placement estimates::

   [INFO RSZ-0040] Inserted 55 buffers.
   [INFO RSZ-0051] Resized 3547 instances: 355 up, 0 up match, 0 down, 3192 VT
   STAGE groute_after_setup_repair setup_wns_ps -10.3 setup_tns_ps -131.3 hold_wns_ps -0.8
   [INFO RSZ-0032] Inserted 228 hold buffers.

The legalisation inside the second incremental route then crashed::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::setOrient(odb::dbOrientType)
    5# dpl::Opendp::updateDbInstLocations()

The cause was not found. A third attempt added ``-skip_buffer_removal`` to
the setup repair, on the guess that a net deleted under placement estimates
stayed in the router's dirty list. It gave the same figures (the repair's own
table shows no buffer removed, in this attempt as in the second) and crashed
at the same place, so the guess was wrong and the flag was taken out again.
The crash follows the hold repair's 228 buffers and the second
``global_route -start_incremental``; avoiding the second incremental round, or
repairing hold before the first, are the next things to try.
