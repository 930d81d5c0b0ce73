Model checking
==============

Two Murphi models check the ordering rules of the HiZ cache and of the two
handshakes that cross resets. They are checked with rumur by
``make -f model/model.mk model``, outside CI. Each run is compiled with
``cc -O2 -mcx16``, uses two threads, and fails on any error or after 300 s.

Messages model
--------------

``model/messages.m`` has one rule for each step of each side, so the two
clocks and every synchronizer delay take all relative orders. It holds the
update credit loop (render backend, update wire, queue, credits owed, credit
wire) and the APB bridge (the APB side with its request, the core side with
its acknowledge, and the two-flop synchronizers between them). The core reset
pin, the backend's and the block's view of it, and the APB reset are separate
variables, so each side enters and leaves reset at its own time. It runs with
two credits, the smallest number at which an update and a credit are in
flight together.

A message that a state does not expect is an error: an update that finds the
queue full, a credit beyond the backend's count, and a completion without an
access. The other checks are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - credit conservation
     - outside a core reset, backend credits + updates on the wire + queue
       entries + credits owed + credits on the wire = 2
   * - exactly once
     - an access is executed at most once, and one that completes with OKAY
       was executed
   * - PSLVERR
     - an access that completes with PSLVERR has no effect after the core
       reset that refused it
   * - no deadlock
     - once resets stop, every state can reach the one in which the backend
       holds every credit and the bridge is idle (a rumur liveness property)

The model specifies these points of the bridge and of the integration, which
the APB bridge must follow.

* The synchronizers are not reset. The APB side leaves an APB reset waiting
  for the synchronized acknowledge to be low, and only then takes an access.
* The core side leaves a core reset disarmed and takes no request until it
  has seen the request low once. This keeps a request raised before the reset
  from being executed again after it.
* The APB side answers a waiting access with PSLVERR, and drops its request,
  when the synchronized core reset is high. While that signal is high a new
  access completes with PSLVERR at once, without a request.
* The minimum core reset (32 ``clk`` cycles, about six ``apb_pclk`` cycles)
  must cover the synchronizer into the APB domain and one APB cycle in which
  the waiting access is answered. The minimum APB reset (4 ``apb_pclk``
  cycles) must let the core side see the request fall and the APB side see the
  acknowledge fall. Both are preconditions of the release rules.
* The release of a core reset reaches the APB side at least two ``apb_pclk``
  cycles late, by when the core side has seen the request low. Without this
  timing fact the model deadlocks (third counterexample below).
* The post-reset clear (256 cycles) ends after the backend has left reset, so
  no returned credit meets a backend still in reset.
* An update or credit on the wire when the core reset starts is delivered or
  dropped before the reset ends. An update that reaches the block in reset is
  dropped, as the backend's count is cleared by the same reset.

Bank pipeline model
-------------------

``model/bank_pipeline.m`` fires one rule per ``clk`` cycle and holds every
register of the plan's pipeline, with only the stalls and bypasses that the
plan states.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Modelled as
   * - update pin register
     - registered in the cycle the update is accepted
   * - update queue
     - entries in order, dropped updates included, written the cycle after
       the pin register
   * - schedule register
     - the head that left the queue; it reads its bank two cycles later
   * - broadcast register
     - drives the slices, which load the read into their input register
   * - read stage
     - the bank read; this update writes two cycles later
   * - merge stage
     - merges the SRAM data, or the slice's own write to the same word in
       that cycle, into the word written next cycle
   * - lanes and transport
     - the lanes register and transport register, both held by the
       registered stall
   * - slice input register
     - one access per bank and cycle: update read, update write, sweep write
       or lookup read
   * - compare and collect
     - valid bits only, for the output count
   * - output
     - occupancy of the FIFO and tile port register, drained by a random
       ``tile_ready``

The queue head leaves unless a clear is requested or runs, or the broadcast
register holds an update to its bank (whose write would meet the head's
read). The stall is computed for the quad that will sit in transport next
cycle (the lanes register's, or the transport register's own while stalled)
and registered. Its causes are a bank conflict (the schedule register reads,
or the read stage writes, that bank two cycles later), a hazard (the quad's
word matches a live queue entry, the schedule register, the broadcast
register or the read stage), an output that could not take what is in flight
(occupancy, plus every valid stage from transport to collect, plus the lanes
quad when transport advances, above the capacity), and a clear. A clear
drains first, returning no credit, until the pin register, the queue and the
schedule, broadcast, read, merge and write stages are empty, and then sweeps
every word with the queue held. The same engine starts the
model, which begins just after a core reset with garbage in the banks and the
credits owed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - data
     - outside a clear, every word without an update in flight holds the
       reference, which applies each update in acceptance order (back-to-back
       updates to one word both land)
   * - visibility
     - no lookup reads a word while an update to it accepted 4 or more cycles
       earlier is still unwritten
   * - bank edge
     - no slice input register is loaded by a lookup and an update access in
       one cycle, and never by two update accesses
   * - clear
     - no lookup reads during the sweep; after a clear, every update accepted
       before the sweep started is erased, and updates accepted during the
       sweep apply after it
   * - credits
     - backend credits + pin register + queue + credits owed + credit
       register = queue size; no update finds the queue full
   * - output
     - the FIFO never overflows
   * - deadlock
     - once the inputs stop with ``tile_ready`` high, no state other than the
       drained one steps only to itself (stuttering deadlock detection)

The size is 2 banks of 2 words, 1 tag, 2 tiles a word and one depth code
besides the full-range code, a queue of 2 and an output capacity of 5, which
is the smallest capacity that lets a quad through with every stage full. Bank
0 takes every kind of update and lookup, and bank 1 one kind of write to one
word, which is enough for conflicts across banks. The whole model runs far
past five minutes, so make runs it in three settings.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 12

   * - Setting
     - Inputs
     - States
     - Time
   * - data
     - every kind of update (write of either tile, invalidate, dropped), no
       lookups, random ``tile_ready``
     - 4,365,736
     - 91 s
   * - order
     - lookups to 3 words, one kind of write to each word, ``tile_ready``
       high
     - 6,386,258
     - 186 s
   * - output
     - as order, with random ``tile_ready`` and a queue of 1
     - 2,780,370
     - 103 s
   * - messages
     - the messages model, two credits
     - 16,512
     - 0 s

All four runs find no error.

What the models leave out
-------------------------

* Tags: one tag value, so a miss comes only from an invalid word. Aliasing
  changes which branch of the merge is taken, not the order of accesses.
* Depth values: one code, and lookups carry no codes. The lookup's result is
  checked as the word it reads, so culling and the near hint are left to the
  testbench.
* Beats that vanish (no tile left and no ``last``) are counted as beats,
  which only makes the output count more cautious.
* The output capacity is 5 in the model and 9 in the design (eight FIFO
  entries and the tile port register). The count rule is the same.
* A livelock with a period above one cycle after the inputs stop is not
  detected; deadlock is checked as a state that can only repeat itself.
* The data setting has no lookups, and the order and output settings have no
  invalidates or dropped updates. The output setting has a queue of one.
* The messages model abstracts the queue to a count and the clear to one
  step, and the register effects of an access to one flag.

Counterexamples
---------------

Each trace below became a testbench case. The first three were found while
writing the messages model and fixed in its rules, so they are cases for the
APB bridge in the top-level testbench. The others come from the bank pipeline
model with one rule of the design removed, which shows that the model sees
the fault. The unit testbench of the HiZ control has a case for each.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - No.
     - Trace
     - Testbench case
   * - 1
     - Both resets; the APB reset ends first while the synchronized core
       reset is still low. An access raises the request, the core leaves
       reset and executes it, then the late core reset signal makes the APB
       side answer PSLVERR for an access that took effect.
     - top level: APB access in the first ``apb_pclk`` cycles after an APB
       reset that ends inside a core reset; PSLVERR only without effect
   * - 2
     - Two core resets close together; the APB side counts the first
       reset's synchronized signal as having seen the second, whose release
       is then allowed before a waiting access was answered.
     - top level: two core resets 40 ``clk`` cycles apart with an APB write
       waiting; exactly one completion, no effect after the second
   * - 3
     - The APB side raises a request after a core reset before the core side
       has seen the request low once; the disarmed core never answers it.
     - top level: APB access started at each ``apb_pclk`` cycle after a core
       reset ends; every access completes
   * - 4
     - The stall is computed from the lanes register only. A lookup held in
       transport through a clear leaves when the clear ends without a check,
       and reads its word before an update accepted during the clear is
       written.
     - unit: lookup held through a clear; top level: a clear with a quad in
       transport and an update to its word during the clear
   * - 5
     - No forwarding. Two updates to one word leave the queue in consecutive
       cycles; the second merges the word read before the first was written,
       and the first update is lost.
     - unit: back-to-back updates
   * - 6
     - The clear does not wait for the update stages. An update is at its
       bank read when the clear is requested, and its merged write meets a
       sweep write on one slice edge, so the sweep of that word is lost or
       the stale word is written after it.
     - unit: clear against updates, moved over every cycle
   * - 7
     - The bank conflict ignores the read stage. A lookup reads its bank in
       the cycle in which an update writes it.
     - unit: held lookups under an update burst (bank slice assertion)
   * - 8
     - The hazard ignores the queue. An update accepted in cycle a is in the
       queue at a+2 while a lookup to its word is in the lanes register. The
       lookup reads the word at a+4, and the update writes it at a+7.
     - unit: visibility, update then lookup 3 to 8 cycles later
   * - 9
     - The output count leaves out the transport register. With
       ``tile_ready`` low the FIFO overflows.
     - unit: random traffic with ``tile_ready`` low for 20 cycles (tile
       output assertion)
