Protocol model check
====================

The slice keeps memory order with three mechanisms that act on the same
sectors: the waiting lists on the MSHRs, the epoch unit with its walker and
sweep, and the tag pipeline's rewinds. We check them with two Murphi models
in ``model/murphi``, which ``make model`` runs with rumur. The message model
takes each request in one step, in request order, and checks what the slice
promises at its pins. The pipeline model moves one clock at a time through
the tag pipeline and one bank, and checks that every operation gets what an
in-order slice would give it. The README beside the models gives their sizes
and what they leave out.

Both models pass with the rules of the interface specification (section
Where requests meet) and of Partition interfaces, together with one added
ordering rule and the decisions listed below.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time, 2 threads
     - Result
   * - Message model
     - 7,849,010
     - about 3 minutes
     - no error, no deadlock
   * - Pipeline model
     - 10,773,908
     - about 2 minutes
     - no error, no deadlock

What the models check
---------------------

The message model checks the outcome that a requester and a memory
controller see.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Load data
     - A load returns every store accepted before it and none after it.
       After an acquire it returns nothing older than memory held at the
       acquire.
   * - Release
     - At the acknowledge, memory holds every store accepted before the
       release.
   * - Ownership
     - One way per line and one MSHR per sector. An MSHR's way keeps its line
       and stays empty until the fill lands.
   * - Epochs
     - No stamp, MSHR epoch, A or R is ahead of C, and none is left below the
       floor when the floor rises.
   * - Progress
     - Every request is answered. A state in which nothing can change is a
       deadlock.

The pipeline model checks the hazards between operations in flight.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Rows
     - In cycle 3 the rows an op holds equal the array with every older write
       applied.
   * - Bank data
     - Every READ, FILLREAD and EVICT returns the data that an in-order slice
       holds at the op's decision, so no partial store is lost.
   * - Macro port
     - A bank makes at most one access to its macros in a cycle.
   * - Ownership
     - As in the message model, on the rows at the decision.
   * - Progress
     - No deadlock, and no request rewound more than four times in a row.

Write-backs of one sector must leave in order
---------------------------------------------

The documents keep a read behind a write-back of its own sector, but they do
not order two write-backs of one sector. A walk writes a dirty sector back
and marks it clean, a store dirties it again, and the walk of a second
release writes it back again while the first write-back still waits in the
memory port for a credit. The memory port keeps one buffer entry for each
write-back table entry and may send them in any order, so the older data can
reach memory last. The message model found this trace.

.. list-table::
   :header-rows: 1

   * - Step
     - Event
     - Sector A
   * - 1
     - Full store S1 to A
     - dirty, stamp 0
   * - 2
     - Release R1 records R = 0
     -
   * - 3
     - The walk visits A and queues write-back W1
     - clean
   * - 4
     - Partial store S2 to A
     - dirty, stamp 1
   * - 5
     - Release R2 records R = 1 and gets its own lap
     -
   * - 6
     - The walk visits the other way, and R1's lap ends
     -
   * - 7
     - The walk visits A and queues write-back W2
     - clean
   * - 8
     - W2 leaves, then W1
     - memory holds S1 without S2
   * - 9
     - R2 is acknowledged
     -

The smallest fix is a rule for the memory port: write-backs leave in the
order their data arrived from the banks. Two write-backs of one sector come
from the same bank in command order, so they leave in the order they were
queued, and reads may still pass write-backs. The rule should be added to
Partition interfaces, section Tag status and the memory port. The message
model carries it, and ``tests/cases/murphi_writeback_order.txt`` describes
the directed test.

Rules the models confirm
------------------------

To see that each documented rule is needed, and to get a short trace for the
testbench, we ran the models again with one rule removed at a time. Each row
below failed within a minute.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Model
     - Failed check
     - Trace steps
     - Directed test
   * - Write-backs of one sector leave in order
     - message
     - release
     - 15
     - ``murphi_writeback_order``
   * - A fill is stamped with its read's epoch
     - message
     - load data
     - 7
     - ``murphi_fill_epoch``
   * - A joining release gets its own lap
     - message
     - release
     - 8
     - ``murphi_release_lap``
   * - A release stalls while a store waits
     - message
     - release
     - 11
     - ``murphi_release_waiting_store``
   * - A miss waits for its sector's write-back
     - message
     - load data
     - 8
     - ``murphi_miss_behind_writeback``
   * - Victims skip ways with a fill in flight
     - message
     - ownership
     - 5
     - ``murphi_busy_victim``
   * - A load or partial store waits for a fill read before the acquire
     - message
     - load data
     - 7
     - ``murphi_stale_fill``
   * - A store with a load waiting replays after the fill
     - message
     - list order
     - 5
     - ``murphi_store_behind_load``
   * - A release is acknowledged after its write-backs leave
     - message
     - release
     - 7
     - ``murphi_release_writebacks``
   * - Releases and acquires stall at the floor
     - message
     - epochs
     - 11
     - ``murphi_counter_floor``
   * - The epoch unit starts its own sweep
     - message
     - deadlock
     - 8
     - ``murphi_counter_floor``
   * - The sweep waits for MSHRs in the oldest epochs
     - message
     - epochs
     - 12
     - ``murphi_sweep_drain``
   * - The bank holds a row until its merge has written
     - pipeline
     - bank data
     - 21
     - ``murphi_rmw_eviction``
   * - The bank head waits in a merge's write cycle
     - pipeline
     - macro port
     - 21
     - ``murphi_rmw_port``
   * - Compare stage bypasses last cycle's write
     - pipeline
     - rows
     - 7
     - ``murphi_tag_bypass``
   * - Decide stage bypasses the decision register
     - pipeline
     - ownership
     - 9
     - ``murphi_tag_bypass``
   * - FILLREAD reads the fill register
     - pipeline
     - bank data
     - 28
     - ``murphi_list_fill_register``
   * - A store with a load waiting replays after the fill
     - pipeline
     - bank data
     - 45
     - ``murphi_store_behind_load``
   * - A rewind stalls the ingress
     - pipeline
     - endless rewinds
     - 28
     - ``murphi_rewind_stall``

Three removals gave no counterexample. A fill may enter the pipeline while
another fill's list is still going out, because the bank keeps its commands
in order and the FILLREAD commands stay ahead of the next FILL. We keep the
rule, since it costs little. A walker step that does not reserve its
write-back table entry at issue can find the table full at its decision, but
only with more requests than the pipeline model runs, so that case rests on
the argument and not on the model. A full-store miss that does not wait for
its sector's write-back gives no error once write-backs of one sector leave
in order, because the later write-back cannot overtake the earlier one. We
keep the wait as the interface states it.

Decisions the models needed
---------------------------

The documents leave the points below open. The models take them as stated
here, and the specification should carry them.

Epochs and releases:

- An MSHR records C at the decision that sends its read to the memory port.
  The read leaves later, so the stamp is never newer than the data, which
  errs toward a miss.
- A fill that merges stores leaves the sector dirty, stamped with the MSHR's
  epoch. That stamp is older than the stores, which only makes a walk write
  the sector back sooner.
- A partial store that hits a clean sector stamped A or older is a miss and
  merges into a new fill. A full store overwrites such a sector as a hit.
- The sweep waits until no MSHR holds an epoch in the oldest window, then
  makes one lap on the walker's position. A dirty sector in the window is
  written back. A clean sector in the window stamped A or older is
  invalidated, and any other sector in the window is restamped with the new
  floor. When the floor passes A, A is marked invalid. When it passes the
  bound R of a running walk, R is raised to the new floor, which at most
  writes back a few sectors early.
- The tag keeps a small table of releases that wait for their laps and
  write-backs. A release that finds it full stalls. The model has two
  entries.
- Write-backs carry the whole sector. Two agents that write different bytes
  of one sector without a release and an acquire between them lose bytes, so
  the model gives every sector one writer. The interface should state this
  for requesters.

Tag pipeline and bank:

- The array read in cycle 1 returns old data for a row written in the same
  cycle, as the wrapper's model does. The compare stage bypasses the write
  in the decision register and the previous cycle's write, which a one-entry
  register keeps. The decide stage bypasses the decision register. Together
  they cover every older write still in flight.
- The MSHRs, store buffer slots, write-back table and epoch registers are
  written at the edge that loads the decision register, so the next op's
  decision sees them without a bypass.
- A rewind drops every younger ingress op at once. The stall stays high
  while the rewound request would be rewound again. For a line miss that
  means until some way can be taken.
- One walker step is in the pipeline at a time, and it reserves a
  write-back table entry when it is issued. A line miss cannot take that
  entry.
- Each waiting request gets one list op after the fill. A load's op sends
  FILLREAD, and a store's op answers the store from the decision register.
  That answer may leave before the FILL has written the bank, which is
  harmless because every later access to the sector follows the FILL
  through the same bank queue.
- A bank keeps its commands in order. The head waits while a merge to its row
  is between its read and its write, and in every cycle in which a merge
  writes, because the macros have a single port. BUFFER and FILLREAD do not
  use the macros and never wait.

Model errors
------------

Five early counterexamples were faults in the models, not in the design. The
release check first covered line 0, which only the other agent writes. The
pipeline model first placed a newly issued op one stage too late, which the
row check caught at once. Its replacement choice could name a way with a fill
in flight while another way was free, and the request was rewound without
end. Two traces stopped on an undefined field and an index out of range in
the model's own bookkeeping.
