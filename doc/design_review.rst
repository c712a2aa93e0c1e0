==========================
Rockling-TCD design review
==========================

The plan was reviewed against the requirements before any design work. The review
worked concrete cases through it step by step and recomputed its budgets, and it kept
only faults that a failing case shows. The design fixed after it was reviewed again in
the same way, which gave the SR rows. Each row below gives the failing case, its
severity, the fix or the reason why none is needed, and the test or run that covers
it. Test names are the testbench runs of the specification's verification plan.

.. list-table:: Review result
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Port 3 is held in reset, so its credit count stays at 0. The next word for
       port 3 waits in R0, in_ready stays low and all 64 tributaries and the AHB
       slots stop with it.
     - high
     - A word for a port whose port_up is low needs no credit and is dropped and
       counted in R6. A slot takes any cycle in which R0 launches no word.
     - +test=port_reset
   * - DR-2
     - The partition pulsed its FIFO_DEPTH first credits two edges after its reset
       released, while the top still held the count at 0 until it saw port_up. Up to
       four credits were lost on every port reset.
     - high
     - The partition pulses only for freed entries, and the top loads FIFO_DEPTH when
       it sees port_up rise.
     - +test=port_reset with the credit assertion, credit model
   * - DR-3
     - At depth 24 a plain Gray pointer counting modulo 48 wraps from 111000 to
       000000, three bits at once, so the other side can see a count 16 away.
     - high
     - Both pointers use the offset Gray code G(n + 32 - FIFO_DEPTH), which changes
       one bit per step, the wrap included.
     - pointer assertion in every run, +test=workload over more than 100 wraps
   * - DR-4
     - Macro 8 is written at the end of R5, so a read misses the writes of up to five
       older words of its tributary. With two tributaries alternating, the lock
       fields came from two words back and lock took two to three times too long.
     - high
     - Every field is taken at its point of use from the youngest older word in the
       stages ahead or in a history of the last five macro 8 writes.
     - +test=spacing with the X-on-collision memory model, pipeline model
   * - DR-5
     - An unlocked tributary with back-to-back words fails in R5, but the three words
       already cut write their old fill over the slipped one, so its boundary never
       moves. A slip at f = 0 had no code either.
     - high
     - R5 sets a slip request, and the next word of the tributary to pass R2 takes the
       slip, dropping its own first bit when f = 0.
     - +test=back_to_back, +test=lock_offsets, pipeline model
   * - DR-6
     - A bit error turns POS 5 into 1 in a block of a locked tributary. R5 counts the
       failure but the block is still sent, and P1 puts its rows out of order with
       no error.
     - high
     - P1 applies the same chain rule through the shared function, and a failing
       block becomes eight counted error blocks.
     - +test=block_errors
   * - DR-7
     - After an hclk reset alone an AHB-side copy of the binding read back as
       defaults while the core still used the old one. After a core reset alone a
       stale acknowledge completed a new write that was then lost.
     - high
     - The configuration exists once, in the core domain. Either reset clears both
       sides of the handshake, and an access during a core reset gets ERROR.
     - +test=ahb_reset (its hclk_reset cases), +test=core_reset
   * - DR-8
     - A word waiting for a credit with the skid buffer full left R0 no free cycle,
       so an AHB read never issued. Forcing a bubble every 17 cycles cut the aligner
       to 512 Gb/s.
     - high
     - A slot takes any cycle in which R0 launches no word, credit waits included,
       and in_ready falls for one cycle only after a slot has waited 1,024 cycles.
     - +test=credit_stall, +test=ahb_traffic
   * - DR-9
     - At depth 24 the FIFO alone is 12,744 scan flops (4,645 um2), and the partition
       of about 6,900 um2 fills the planned 131 x 82 um outline to 65%.
     - medium
     - The outline is derived from the synthesized area at 52% at RTL freeze, and
       FIFO_DEPTH is set at the first synthesis.
     - first synthesis in runs/, utilization check
   * - DR-10
     - An inverter as forwarded clock leaves the clock 50 ps early against the data
       flop's 70 ps clock-to-output at the slow corner, and with OCV and wire spread
       a lane reaches about 70 ps.
     - medium
     - The clock leaves through a flop and an XNOR on the lane's leaf buffer, matched
       to the data, and the budget is split into four parts.
     - lane skew table at both corners on extracted timing, at the partition pins
       (``make lane-skew-port``) and for all 32 lanes at the top's pins (``make
       lane-skew-top``)
   * - DR-11
     - After a credit wait the skid buffer stayed full under back-to-back input, and
       every later word took one or two cycles more, up to 10 with the planned bus
       repeater.
     - medium
     - After a wait in_ready stays low until the skid buffer is empty, and the bus has
       no repeater stage.
     - +test=credit_stall, ``make check-latency`` at the partition pins
   * - DR-12
     - Counted from the clock source, the 470 ps output delay of in_ready would leave
       its register about 340 ps of clock insertion, less than a partition's 500 ps.
     - none
     - Not a fault, because the port budgets count from the mean clock arrival at the
       port registers, so insertion cancels. Insertion budgets of 250 ps for the trunk
       and 250 ps for the partition tree were added anyway.
     - sign-off port budget check, clock skew script
   * - SR-1
     - An idle-only client sends F = 1 blocks of eight idle rows with zero payloads. At
       485 of the 513 offsets, the 448 payload bits among them, the bit taken as F is
       0, so the F = 0 rule passes every block and the tributary locks on a wrong
       boundary.
     - high
     - The order rule is carried across blocks, an F = 0 block fails after 255 in a
       row, and lock is taken only on a block with F = 1 (from release 1.6 a
       confirming block).
     - +test=slip_lock (its idle_lock cases)
   * - SR-2
     - The asynchronously asserted output of the reset synchronizer drove the
       synchronous resets directly. In a domain that keeps running, flops could enter
       reset one edge apart, leaving a count or a pointer half reset.
     - high
     - Two plain flops after the synchronizer retime the assertion, so a running
       domain enters and leaves reset on one edge.
     - +test=reset_all, four-state reset simulation
   * - SR-3
     - The in_ready output delay of 470 ps appears to leave too little time once the
       core_clk insertion delay is counted.
     - none
     - Not a fault, as for DR-12. The port budgets count from the mean clock arrival
       at the port registers, so insertion cancels.
     - sign-off port budget check
   * - SR-4
     - A word reserves a credit just before port_up falls. If port_up rises again
       within six cycles, the top reloads FIFO_DEPTH before the word reaches R6, and
       its returned credit gives the port FIFO_DEPTH + 1.
     - high
     - port_up stays low for at least 16 core cycles, which covers the six cycles from
       R0 to R6.
     - +test=port_reset with the credit assertion, credit model

The same reviews found the following sound: the fill arithmetic and field widths, the
residue in macros 0 to 7, one read and one write per macro per cycle, the credit loop
against the minimum depth of 16, 400 Gb/s at 73.7% of the core cycles, the 72-bit lane
word, the header walk, the crossbar and the bit interleave for legal blocks, the bus
reach and the logic depth per stage at the slow corner, the pin counts on the partition
and west edges, the 10 um channels, the free third of M6, the IR split and the top's
size estimate.

Functional ECO 1
----------------

The plan of functional ECO 1 (odd lane parity, the idle word and ID revision 2, made on
release 1.4's routed databases) was reviewed in the same way before any work on it. The
ER rows give what that review found.

.. list-table:: Review of functional ECO 1
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - ER-1
     - If the lane register were flushed to the idle word, a port in reset would send
       0x30000 on lane 3, which breaks the rule that a port in reset reads as stopped
       and the testbench's reset checks.
     - high
     - A flush still loads zero. Only a running port with nothing to send loads the
       idle word.
     - +test=port_reset, +test=core_reset and +test=reset_all of the patched testbench
   * - ER-2
     - The testbench of release 1.4 stops at the first idle word of the patched RTL, so
       a run of it shows nothing of the new parity and ID checks.
     - medium
     - The patched testbench is run once on release 1.4's RTL and must fail at its
       parity check and at its ID read.
     - recorded run in the ECO record
   * - ER-3
     - A patch that copied the changed cones from the new synthesis would replace both
       parity trees (some 70 cells) and much of the register read mux.
     - medium
     - The ECO scripts change only the gates that differ, two at each level.
     - the [frozen] figures of both ECO sign-off runs
   * - ER-4
     - The ECO configurations have no rows in the run table, and a run with the
       release bars cannot write them, so the release run would fail its record check.
     - medium
     - A candidate build is recorded first, and the rows are committed before the
       release run.
     - record check of the release run
   * - ER-5
     - The router may move neighbouring wires and clock wires when it routes the new
       cells, which the [frozen] clock_tree item does not see.
     - medium
     - The rerouted nets, the lane table and the clock skew are compared with release
       1.4 before a layout is adopted.
     - ECO record and make check-eco-targets

Lock charge and AHB reset outputs
---------------------------------

The change of release 1.6 (the charged failures and the confirming block of Block lock,
and the AHB outputs forced while hrst_n is low) was reviewed in the same way, from the
requirements and the changed Specification and Interface, with the RTL at hand and the
lock rule's behavioural model (``runs/lock_rule.rst``). The LR rows give what it found.

.. list-table:: Review of the lock charge and AHB reset outputs
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - LR-1
     - During the search a block with F = 1 that passes from UNKNOWN brought lock on a
       wrong offset. In a sparse client with LOCK_CFG (64, 16) and 102 bits inserted,
       the wrong lock left the order state INSIDE, blocks with F = 0 then passed with
       no failure and no charge, and 420 blocks left from the wrong boundary before the
       tributary unlocked.
     - medium
     - Lock is taken only on a confirming block. In the model wrong locks at
       LOCK_COUNT 64 fell from 3 or 4 (light) and 22 (sparse) in 16 runs to one each.
     - run lock-model-2, and the testbench's slip runs against the reference model
   * - LR-2
     - The Specification said that failures with a block with F = 1 between them are
       charged one each. A failure that leaves the order state UNKNOWN is confirmed
       only by the second passing block with F = 1, so an idle-only client with header
       errors in blocks 0 and 2 of every 8 is charged 24 in a window, not 16, and
       unlocks at UNLOCK_COUNT 17 to 24 where release 1.5 did not.
     - medium
     - The text now gives the second block and this case. The charge stays, since a
       wrong offset and these errors look alike between control blocks.
     - Specification, Loss of lock; run lock-model-2's error table
   * - LR-3
     - The Interface gave ahb_hreadyout and ahb_hresp as launched on rising hclk only,
       while the top's timing views now carry an arc from hrst_n to both.
     - low
     - The port table and the integration notes name the arc and its bound.
     - Interface port table, integration notes
   * - LR-4
     - At the fall of hrst_n a transfer in its data phase ends at once, with read data
       or an ERROR cycle that the slave had not finished, and the two outputs' gates are
       not matched.
     - low
     - The Interface states that the response and data of such a transfer are not
       defined. AMBA asks for HREADYOUT high during reset, so the outputs stay forced.
     - Interface, AHB-Lite
   * - LR-5
     - The shift SDC's comment gave the functional reset bound as 1000 ps, which is the
       partition's; the top's is 2000 ps.
     - low
     - Comment corrected.
     - constraints/rockling_tcd.shift.sdc

The same review found the following sound: the bound after a slip (checked at every
failure of 192 model runs and at all 512 wrong offsets of an idle-only client), the RTL against the Specification (confirmation, charge, saturation,
stale blocks, init and counter-read slots, the unconfirmed flops written in R5 order
without a bypass), the AHB outputs at power-up and at the rise of hrst_n (no
transition with nothing parked), and the reset bounds of the new path in both modes.

Lock rule for isolated errors
-----------------------------

Release 1.7 charges 1 for a failure 64 or more blocks after the previous unconfirmed
one, unless the failures have clustered (Specification, Block lock and Loss of lock).
The rule was reviewed in the same way twice, before and after the cluster flag, each
time with a random comparison of the lock unit against a reference written from the
Specification (24 seeds of 2 million cycles, no mismatch; RTL mutants caught), exhaustive
searches of the rule and runs of the lock model. The LI rows give what the two reviews
found, LI-1 to LI-7 the first and LI-8 to LI-12 the second.

.. list-table:: Review of the lock rule for isolated errors
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - LI-1
     - With the count wrapping from 63 and no cluster flag, a light client at a wrong
       offset unlocked later than under release 1.6 in 31 of 600 model runs, the slowest
       at 429 blocks, two of them past the 320 that the slip run allows. It failed a few
       times close together and then 64 or more blocks apart.
     - high
     - The cluster flag keeps release 1.6's charge once two failures came 2 to 63 blocks
       apart. The slowest of 600 light runs is now 257 blocks, none past 320, and 17
       still unlock later than under release 1.6. A client whose failures at a wrong
       offset are all 64 or more blocks apart cannot be told from isolated errors.
     - run lock-model-3 (``--tail``), slip_lock
   * - LI-2
     - The idle-only client unlocks later than under release 1.6 in most runs, by up to
       60 blocks, and release 1.6 too could reach 316 blocks, not 255 as its review said.
     - medium
     - None needed: the Specification's 256 + 64 holds (latest unlock at block 317 after
       the slip over every slip size, start phase and UNLOCK_COUNT).
     - Specification, Loss of lock; run lock-model-3
   * - LI-3
     - The tolerance is stated for failures. One bit error can fail the next block
       instead of its own, so errors exactly 64 blocks apart can give failures 63 apart,
       charged 31, which unlock at any UNLOCK_COUNT.
     - high
     - The Specification gives the tolerance for failures 64 blocks apart and for bit
       errors 65 blocks apart, and says what one bit error can fail.
     - Specification, Loss of lock; run lock-model-3 (errors of kind any)
   * - LI-4
     - A bit error that clears F in the only control block between two long frames
       joins their all-data runs; past 255 blocks every block fails and the tributary
       unlocks. Release 1.5 did the same.
     - medium
     - Stated in the Specification. The zero-run rule stays, since an idle-only client
       at a wrong offset needs it.
     - Specification, Loss of lock
   * - LI-5
     - At the reviewed commit the testbench's reference model and the lock model still
       followed release 1.6's rule.
     - high
     - Both follow the Specification's rule since commits db00ac2 and fc86c6c, before
       the layout was built.
     - sign-off bench, run lock-model-3
   * - LI-6
     - The model's isolated-error run only flipped F in blocks that fail alone, which
       hides LI-3.
     - medium
     - ``--isolated`` now also flips F in any all-data block (kind any).
     - run lock-model-3
   * - LI-7
     - The Bound bullet could be read to count the run's first failure, and "unlocks at"
       should be "at the latest at". "An earlier failure" should be the previous one.
       The sparse client had no stated bound, and two errors 16 blocks apart unlock at
       UNLOCK_COUNT 17 when both fall in one window.
     - low
     - Reworded; the sparse client is stated to have no bound.
     - Specification, Block lock and Loss of lock
   * - LI-8
     - With the cluster flag, a light client can still unlock later than under release
       1.6: over 6,000 model runs at LOCK_CFG (64, 31) the slowest took 358 blocks (170
       under release 1.6), and light clients with 64 to 200 idle 66B blocks between
       frames went past 320 blocks in 7 to 21 of 200 runs, the slowest at 864. At such
       offsets the first failures after the slip come 64 or more blocks apart.
     - high
     - None in the RTL. Failures 64 or more blocks apart must not unlock a tributary on
       its true boundary, and no rule that sees only the sync test can tell them from
       these. The Specification states that no bound holds while the failures come 64
       or more blocks apart, with the model's figures (run lock-model-4: light clients
       383 blocks at the slowest over 6,000 runs, 2 past 320; clients with 100 to 200
       idle blocks between frames 676 past 320), and the release note lists it.
     - Specification, Loss of lock; run lock-model-4
   * - LI-9
     - The bit-error bullet gave the tolerance of errors 65 blocks apart without the
       joined all-data runs, and said that a joined run unlocks at any UNLOCK_COUNT; in
       the model one cleared F gave 9 to 13 failures in a row, which kept the lock at
       UNLOCK_COUNT 16 and 31.
     - medium
     - Reworded: the joined run unlocks once UNLOCK_COUNT of its failures fall in one
       window.
     - Specification, Loss of lock
   * - LI-10
     - "Two of them came 2 to 63 blocks apart" also fits three failures in a row, which
       do not set the flag.
     - low
     - Reworded to one failure 2 to 63 blocks after the one before it.
     - Specification, Block lock and Loss of lock
   * - LI-11
     - The flag's clears on unlock and by the init slot cannot be seen at the ports,
       since every processed block of an unlocked tributary writes the flag 0. A mutant
       there is equivalent.
     - low
     - Kept, so that the flag's state follows the rule in every cycle; listed in the
       release note with the count's clears, which behave the same.
     - release note
   * - LI-12
     - The Interface's LOCK_CFG row restated the charge and used "clustered" without
       defining it.
     - low
     - The row now gives the field, its range and the tolerance, and points to Block
       lock.
     - Interface, LOCK_CFG
