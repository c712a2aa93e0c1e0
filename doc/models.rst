=====================
Protocol model checks
=====================

Two Murphi models check the parts of Rockling-TCD whose ordering rules are easy to get
wrong: the context pipeline of the aligner and lock unit, and the credit loop between
dispatch and a partition's elastic FIFO. Each is explored exhaustively by rumur at the
smallest size at which the requests still collide. Both were written from the
specification before the aligner and dispatch RTL. ``make model`` (model/model.mk)
builds and runs them, together with variants that undo one design rule each and must
fail. The runs are not part of CI. The target installs the Debian package rumur if it is
missing, compiles the generated C with ``-O2 -mcx16`` and runs each verifier on at most
four threads. Logs and full counterexample traces are kept in ``build/model``.

Context pipeline model
======================

The model (model/context_pipeline.m) fires one rule per core cycle. The rule chooses
what enters R0 in that cycle: a word of either tributary, a counter read slot, an init
slot or nothing. Every stage then advances, so any interleaving and any spacing between
the words of one tributary can occur. The read that R0 issues is sampled at the end of
the rule, the residue is written at the end of R2 and the control word (macro 8) at the
end of R5, with the timing of the specification (Top pipeline, Bypass and write
history). A read of the address written on the same edge returns an undefined value, and
rumur stops with an error if an undefined value is ever used.

The model holds the tables that the pipeline reads and writes: the residue memory, the
control word memory, the five-entry write history and the slip_request flops. Each field
is taken at its point of use, with the fill, fill_epoch and residue in R2 and the lock
fields and counter in R5, from the youngest older item of the same tributary:

* fill and fill_epoch from R3, R4 or R5, then the history, then the read,
* the residue from a word in R3 or R4, then the read,
* the lock fields and counter from the history, then the read.

A reference record beside the pipeline holds the tributary's context directly and
applies each item's R2 step and R5 step in arrival order, in the cycle in which the item
passes that stage. The sync outcome of each block is chosen in R5 and is applied to
both.

The model uses small values where the full width adds nothing.

.. list-table:: Model values
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Model
     - Design
   * - Word length seen by the fill arithmetic
     - 3 bits (fill 0 to 3)
     - 512 bits (fill 0 to 512)
   * - LOCK_COUNT, UNLOCK_COUNT
     - 2, 2
     - 1 to 64, 1 to 31
   * - Block error counter
     - 2 bits, saturating
     - 24 bits, saturating
   * - Residue content
     - one bit that toggles with each word
     - 512 bits
   * - Sync outcome
     - pass or fail, chosen per block
     - chain, order and zero-run rules

The fill keeps the real rules. Without a slip, f goes to f - 1, or from 0 to the full
word. A slip at f >= 2 gives f - 2, at f = 1 the full word and at f = 0 the word less
one bit.

What it checks
--------------

* In R2, the fill, fill_epoch and slip decision of every item, and the residue of
  every word that cuts a block, equal the reference.
* In R5, lock, pass run, fail count, error count and lock_epoch equal the reference, and
  so does the decision to ignore a stale block. A counter read returns the reference's
  count.
* No undefined read value is ever used.
* R5 never requests a slip while one is pending, and a request and a take never fall in
  one cycle.
* The epochs differ only while a slip is pending or an init slot is in R3 to R5, and a
  pending slip always has differing epochs. Without this, every block of the tributary
  could stay stale for good. These two invariants stand in for a liveness property,
  which rumur could not check on this state space within the time limit.
* No state is a deadlock.

Cover points confirm that the cases of interest occur. Among them, R5 takes fields from
the oldest history entry, R2 takes its fill from the write made on its own read edge, a
slip is taken at f = 0, a stale block reaches R5, a read slot finds a saturated count,
and an init slot cancels an older slip request.

What it leaves out
------------------

With both tributaries checked, the model had passed 28 million states after five minutes
without finishing, so it was cut down as follows:

* Only tributary 0 has a checked context. Words of tributary 1 occupy stages and write
  their own address with undefined data, so a bypass that matched them would stop the
  run, but they leave no entry in the write history. The history compare is the same
  tributary compare as in the stages, and with those entries the run still passed 25
  million states in five minutes.
* Read data that the bypass will override is left undefined (a same-tributary item was
  in R1 to R5 when the read was issued), and a history entry that a younger one of the
  same tributary hides is dropped. Neither changes what the pipeline computes. A
  second run keeps every read value and searches all paths of up to 12 cycles on one
  thread. It finds no error either.

The model also leaves out R6, whose control word is already in the history, the dispatch
decision and credits, R0 waits and the skid buffer (a wait looks like a cycle with
nothing entering), the status read slot, the window count, lock_losses, order_state and
zero_run, and the F bit of the lock condition. All control-word fields share the same
bypass path as the ones that are modelled.

Credit loop model
=================

The model (model/credit_loop.m) has one port with FIFO_DEPTH = 2 and pointers that count
modulo 4. Rules are core clock edges, port clock edges and the two reset pins. Between
two port edges there are one or two core edges (781.25 MHz against 1.0625 GHz), and both
clocks run through every reset.

.. list-table:: Credit loop model contents
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Contents
   * - Top
     - credit count c, the register that detects the port_up rise, a credit flag for
       each word in R1 to R5 and the R6 bus register, which either sends the block or
       returns the credit. A word reserves in R0, and R5 decides with port_up as it
       sees it in that cycle.
   * - Partition core side
     - P0 to P3, the write pointer, a two-flop synchronizer of the read pointer, the
       credit register, port_up and its low-time counter
   * - Partition port side
     - the read pointer, a two-flop synchronizer of the write pointer, and an entry
       read over two port cycles
   * - Resets
     - core_rst_n into the top, the partition core side and the port side, and
       port_rst_n into the core side and the port side, each through its own
       four-flop synchronizer

A pin can be asserted at any step and is released once every synchronizer that it drives
has asserted its output, which is shorter than the specification's minimum length. The
two core-domain synchronizers of core_rst_n may take the release one edge apart. A reset
that moves a pointer by more than one step makes the other side's next sample of it
undefined, standing in for a multi-bit Gray change.

What it checks
--------------

* Credits in the top, words holding a credit, blocks on the bus and in P0 to P3, FIFO
  entries and credits on their way back never add up to more than FIFO_DEPTH.
* While the port is up and the top has loaded, they add up to exactly FIFO_DEPTH, so
  no credit is lost.
* After the last reset the top holds FIFO_DEPTH again (a liveness property, checked
  from every state after a rule that stops further resets).
* Unexpected messages are errors: a block written to a full FIFO, an entry read that
  was never written, a credit pulse from a port that is down, a read pointer that moves
  two entries in one core cycle, a credit count above FIFO_DEPTH, and any use of a
  pointer sample taken across a reset jump.
* No state is a deadlock.

Cover points show that the FIFO fills, that port_up can rise before the port side leaves
reset, and that the port side does sample the write pointer across a reset jump without
using the value.

What it leaves out
------------------

The model leaves out the other seven ports, the words that need no credit (they are
marked in R0 and never reach the bus), block contents, the hclk domain and the lanes. It
assumes that each pointer step changes one bit of the Gray code, which the pointer
assertion in the testbench covers. An entry is read in two port cycles instead of eight.

Results
=======

The figures below are from ``make model`` on four threads, with times rounded over a few
runs. The variants run on one thread so that the search is breadth first and the trace
is a shortest one.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 34 36 12 18

   * - Run
     - Change
     - Result
     - States, time
   * - context_pipeline
     - none
     - pass
     - 6,200,200, 90 s
   * - context_pipeline_all_reads
     - every read value kept, 12 cycles
     - pass
     - 2,264,725, 60 s
   * - context_pipeline_no_history
     - bypass from R3 to R5 only
     - fails
     - 9,400, 1 s
   * - context_pipeline_one_epoch
     - R5 compares with the stored fill_epoch
     - fails
     - 48,625, 1 s
   * - context_pipeline_no_init_guard
     - init clears slip_request in R2
     - fails
     - 29,175, 1 s
   * - credit_loop
     - none
     - pass
     - 321,112, 16 s
   * - credit_loop_low_1
     - port_up low for 1 cycle
     - pass
     - 316,836, 7 s
   * - credit_loop_low_0
     - no minimum low time
     - fails
     - 36,975, 1 s

Counterexamples
---------------

In the traces below a word "enters in cycle n" when it is in R0 during cycle n, so it is
in Rk during cycle n + k.

No write history (Design review, DR-4). Word A of tributary 0 enters in cycle 1 and word
B in cycle 5. A, with f = 0, cuts no block and leaves f = 3 (the full word). B's read at
the end of cycle 5 misses A's control word, written at the end of cycle 6. In cycle 7 B
is in R2, R3 to R5 are empty, and B takes f = 0 from the memory where the reference has
3. At a spacing of five cycles the read collides with A's write and B would use an
undefined value.

One epoch (Design review, DR-5). Words A, B and C enter back to back in cycles 1 to 3. B
and C cut blocks. B's block fails in R5 in cycle 7, so R5 requests a slip. C's block was
cut in cycle 5, before the slip, and reaches R5 in cycle 8. With a single epoch C
carries the same fill_epoch as the stored one, so R5 counts its block, while the
reference ignores it as stale. A failing C would request a second slip, and a passing
one would count toward lock at the old boundary.

Init without the guard. Words A and B enter in cycles 1 and 2, an init slot in cycle 5
and word D in cycle 6. B's block fails in R5 in cycle 7, while the init is in R2 and
clears slip_request. The request from R5 wins, and in cycle 8 D takes a slip that was
requested before the init. The reference drops that request. The priority of the flop is
not the cause: an earlier run of the model found the same leak with the init already in
R3 when the older block failed.

No minimum low time (Design review, SR-4). port_rst_n is asserted just as the port comes
up, and the top loads two credits. On the edge at which the partition's core side enters
reset and port_up falls, the top still sees port_up high and reserves a credit for word
W. The pin is released as soon as its synchronizers have asserted, and the core side
leaves reset once the release has passed its synchronizer. port_up rises at once, after
four low cycles. In the next cycle W is in R5, finds the port up and decides to return
its credit, while the top loads FIFO_DEPTH. The port then holds three credits for a
two-entry FIFO.

Design decisions from the models
================================

Writing the models forced the following choices.

* Slots write only the control word. The residue bypass therefore compares against
  words in R3 and R4, and the fill bypass against every item.
* The history needs all five entries. R5 uses the oldest entry, which holds the write
  on the edge of its own read.
* Which blocks a slip makes stale depends on timing. A slip requested by a word that
  entered R0 in cycle n is taken by the first word of the tributary that enters in
  cycle n + 4 or later, and the words that entered in cycles n + 1 to n + 3 are stale.
  The reference model of the testbench must therefore know the cycle in which each word
  left R0, waits included.
* An init slot sets the fill and fill_epoch in R2 and clears slip_request and the lock
  fields in R5. While it is in R3, R4 or R5, words of its tributary ignore
  slip_request. A version of the model in which R5 drops its request while an init is in
  R2 to R4, and the init clears slip_request in R2, passes as well.
* The slip_request flop needs no priority between set and clear, since the two never
  meet.
* port_up's condition "port-side release seen" is the port reset's synchronizer in the
  core domain. After a core reset port_up can therefore rise while the port side is
  still in reset. This is safe, because the port side starts reading only when it
  leaves reset and finds the entries.
* The top samples port_up before the edge, so it can reserve a credit on the very edge
  at which port_up falls. The model needs port_up low for at least one cycle beyond the
  release of the core side. The 16 cycles of the design leave 15 spare and also cover
  resets as short as the model allows.
* The reload of FIFO_DEPTH ignores credit pulses and returns in the same cycle. The
  exact conservation while the port is up shows that none can arrive then.
* Both clocks must run through a reset. A first version of the model let the port clock
  stand still, and the core side then came out of reset and counted a stale read pointer
  from a port side that had not yet applied its reset.
* A reset moves a Gray pointer by several bits at once. The synchronizer flops are
  cleared by the receiving side's reset. The write pointer's jump is sampled by the
  port side but reaches its logic only after the port side has entered reset, and the
  read pointer's jump always lands on a core side that is already in reset.
* The partition pulses credit once per step of the synchronized read pointer. Even
  with an entry read in two port cycles the pointer never steps twice in one core
  cycle, and the design takes eight.
