Lock rule after a slip (behavioural model, runs lock-model-1 and lock-model-2)
===============================================================================

A tributary that stays locked after its stream gains or loses bits upstream sends every
block from a wrong boundary. With release 1.5's rule a lightly loaded client kept its lock
for thousands of blocks at the wrong offset. There the bit taken as F is mostly a zero of
an idle block's payload, so most blocks are eight data positions, and from the UNKNOWN
order state a data position is no error. The few F = 1 blocks that failed came to 3 to 23
in a 64-block window and never reached UNLOCK_COUNT = 31, and every F = 1 block cleared
the zero run, so that rule never fired either.

The lock unit now charges a failure with the blocks that passed since an earlier failure
that no block has confirmed, and takes lock only on a confirming block (Specification,
Block lock). A confirming block has F = 1, passes and starts in a known order state, which
at a wrong offset happens only by chance.

``model/lock_slip.py`` steps one tributary through the Specification's sync test and lock
rules, block by block, with a slip taken on the tributary's next block and no pipeline. Its
clients follow the bench's kinds: light (frames of 0 to 8 data blocks, 8 to 40 idle blocks
between), busy (0 to 16 data blocks, 1 to 4 idle), long (100 to 1200 data blocks, 1 to 12
idle), sparse (0 to 8 data blocks, 500 to 2000 idle) and idle-only, with random payloads.
Each run locks on the true boundary, inserts 1 to 500 random bits before block 400 and runs
6,000 blocks more. The figures below are from ``python3 model/lock_slip.py --rule plain``
(release 1.5's rules) and ``--rule charge`` (16 runs a case) and ``--errors`` (8 runs a
case), run lock-model-2, at the commit that brings this paragraph. Run lock-model-1, one
commit earlier, had the charge but still took lock on any passing block with F = 1. Its
unlock figures were the same, but a review of the rule found that it locked on wrong
offsets during the search, 3 or 4 times in 16 light runs and 22 times in 16 sparse runs at
LOCK_COUNT 64. A wrong lock that left the order state INSIDE then passed blocks with F = 0
without a failure, and one sparse run sent 420 blocks from the wrong boundary before it
unlocked. Lock now needs a confirming block.

.. list-table:: Runs of 16 that unlocked within 6,000 blocks of the slip, and the slowest
   :header-rows: 1

   * - client
     - LOCK_CFG (LOCK_COUNT, UNLOCK_COUNT)
     - release 1.5 rule
     - charged rule
   * - light
     - 64, 31
     - 2 (36 blocks)
     - 16 (96 blocks)
   * - light
     - 64, 16
     - 4 (2,979)
     - 16 (96)
   * - busy
     - 64, 31
     - 11 (3,886)
     - 16 (40)
   * - long
     - 64, 31
     - 16 (346)
     - 16 (66)
   * - sparse
     - 64, 31
     - 16 (1,324)
     - 16 (256)
   * - idle-only
     - 64, 31
     - 16 (286)
     - 16 (256)

Over all 30 cases (the five clients at (64, 31), (64, 16), (64, 1), (8, 31), (1, 31) and
(1, 1)) every run unlocked with the charge, within 256 blocks. With LOCK_COUNT 64 the light
client relocked on the new boundary in 14 of 16 runs within 3,383 blocks, and 2 took longer
than the 6,000 blocks of the run. Wrong locks on the way are rare: at LOCK_COUNT 64 one in
16 light runs and one in 16 sparse runs, and at LOCK_CFG (1, 1) seven (light), 14 (busy),
17 (long), one (sparse) and none (idle-only) in 16 runs, where release 1.5's rules gave
589, 703, 628, 2,929 and 30,496. The charge then unlocks them again.

Bit errors on the true boundary
-------------------------------

With a flipped F bit or row header bit every few blocks, the charge keeps release 1.5's
tolerance where blocks with F = 1 confirm the boundary between the errors, and loses it
where they can't.

.. list-table:: Runs of 8 that lost lock in 12,000 blocks
   :header-rows: 1

   * - client
     - UNLOCK_COUNT, one error every
     - release 1.5 rule
     - charged rule
   * - light
     - 31, 2 blocks
     - 3
     - 8
   * - light
     - 17, 4 blocks
     - 0
     - 0
   * - light
     - 5, 16 blocks
     - 0
     - 0
   * - busy
     - 22, 3 blocks
     - 0
     - 3
   * - busy
     - 9, 8 blocks
     - 0
     - 0
   * - long
     - 9, 8 blocks
     - 0
     - 8
   * - long
     - 5, 16 blocks
     - 0
     - 8

In long frames only the blocks at a frame's end have F = 1, so after an error the boundary
is confirmed again at the second frame end at the earliest, and an error before then is
charged up to 31 blocks. Such a stream and a wrong offset look the same between their
control blocks, and the rule decides for the wrong offset. This is a weakness of the
release, listed in its notes.

What was not run: the model has no pipeline, so the slip lands on the next block and no
block is stale; the testbench checks the RTL against its own reference model. Relock times
are the search's and were not a target.
