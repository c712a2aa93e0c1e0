Lock rule after a slip and under bit errors (behavioural model, runs lock-model-1 to 4)
========================================================================================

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

Isolated bit errors (run lock-model-3, release 1.7)
---------------------------------------------------

Release 1.6's rule held the unconfirmed count at 31, so a failure 31 or more blocks after
an unconfirmed one was charged 31 and unlocked the tributary at any UNLOCK_COUNT. In a
stream of long frames the boundary is confirmed again only at the second frame end after
an error, 125 to 300 blocks later, so isolated bit errors about 100 blocks apart unlocked
every tributary at the second error, where release 1.5's window count kept it locked. The
wait for a confirming block after the unlock then let the next error request a slip off
the true boundary.

Isolated errors and a wrong offset differ in their spacing. At a wrong offset the light
and busy clients mostly fail a few blocks apart, and isolated errors fail far apart. We
tried three ways of forgetting an unconfirmed failure:

* wrap32: the 5-bit count wraps from 31 to 0. Isolated errors keep the lock, but a light
  client at a wrong offset kept its lock for up to 485 blocks after a slip at LOCK_CFG
  (64, 31), because its failures there are often 32 to 63 blocks apart.
* wrap64: a 6-bit count wraps from 63 to 0 and the charge is at most 31. A failure less
  than 64 blocks after an unconfirmed one is charged as in release 1.6, any other 1. In
  16 runs a case it matched release 1.6 after a slip for light, busy and long clients,
  but over 600 light runs 26 unlocked later than under release 1.6, the slowest at 408
  blocks. Those clients failed a few times close together and then 64 or more blocks
  apart.
* charge (release 1.7): wrap64 with a cluster flag. A failure 2 to 63 blocks after an
  unconfirmed one sets it, and while it is set the count stays at 63, so every later
  failure is charged as in release 1.6 until a confirming block clears it
  (Specification, Block lock and Loss of lock). A failure right after another leaves
  it clear, since one bit error can fail two blocks in a row.

The model takes ``--rule plain`` (release 1.5), ``saturate`` (release 1.6), ``wrap32``,
``wrap64`` and ``charge`` (release 1.7). ``--isolated`` locks on the true boundary of a
client with frames of 1,000 to 1,200 or 1,800 to 2,000 data blocks and one to four
control blocks between them, and from block 700 sets F = 1 in an all-data block every so
many blocks, for 3,000 blocks. Errors of kind one go only into blocks whose first row has
code 0, so that each fails its own block alone; kind any takes any all-data block, which
may then fail the next block as well or instead. ``--tail`` runs the same slips under
saturate, wrap64 and charge and compares them run by run. The figures below are from
``python3 model/lock_slip.py --rule R`` (16 runs a case, 6,000 blocks), ``--errors`` (8
runs), ``--isolated`` (16 runs) and ``--tail --runs 600 --blocks 1500``, run
lock-model-3, at commit fc86c6c. Run lock-model-4 (below) ran ``--tail`` longer, at the
commit that brings it.

.. list-table:: Runs of 16 that lost lock, isolated F errors in long frames (both frame
   lengths alike)
   :header-rows: 1

   * - errors
     - UNLOCK_COUNT
     - release 1.5
     - release 1.6
     - wrap32
     - wrap64
     - release 1.7
   * - kind one, every 90 to 110, 64 or 64 to 80 blocks
     - 2, 3, 16, 31
     - 0
     - 16
     - 0
     - 0
     - 0
   * - kind any, every 65 to 80 or 90 to 110 blocks
     - 3, 16, 31
     - 0
     - 16
     - 0
     - 0
     - 0
   * - kind any, every 65 to 80 or 90 to 110 blocks
     - 2
     - 3 to 7
     - 16
     - 3 to 7
     - 3 to 7
     - 3 to 7
   * - kind any, every 64 blocks
     - 3, 16, 31
     - 0
     - 16
     - 0
     - 12 to 14
     - 12 to 14
   * - kind one, every 32 to 40 blocks
     - 3, 16, 31
     - 0
     - 16
     - 0
     - 16
     - 16

.. list-table:: Unlock after a slip at LOCK_COUNT 64 (``--tail``, 600 runs a case)
   :header-rows: 1

   * - client, UNLOCK_COUNT
     - release 1.6: slowest
     - wrap64: slowest, past 320, later than release 1.6
     - release 1.7: slowest, past 320, later than release 1.6
   * - light, 31
     - 135
     - 408, 1, 26
     - 257, 0, 17
   * - light, 16
     - 133
     - 232, 0, 21
     - 176, 0, 17
   * - busy, 31
     - 85
     - 85, 0, 0
     - 85, 0, 0
   * - long, 31
     - 65
     - 65, 0, 0
     - 65, 0, 0
   * - idle-only, 31
     - 286
     - 286, 0, 576
     - 286, 0, 576

In the 16-run slip table over all 30 cases every run of release 1.7's rule unlocked (480
of 480), with the same wrong locks on the way as release 1.6's (91 in all) and the same
slowest unlock for light (96 blocks), busy (40) and long (66) clients at LOCK_CFG (64, 31).
The idle-only client unlocks later than under release 1.6 in most runs but never past 286
blocks, inside the Specification's 256 + 64. The sparse client (frames of 0 to 8 data
blocks with 500 to 2,000 idle blocks between them) fails at a wrong offset about once a
frame, 62 to 250 blocks apart, like isolated errors, and is back to release 1.5's 1,324
blocks (256 under release 1.6). With errors 2 to 16 blocks apart (``--errors``) light,
busy and long clients lose lock in as many runs as under release 1.6 (the table of
lock-model-2 above); with errors every 64 blocks at UNLOCK_COUNT 2 the long client lost
lock in 5 of 8 runs, as under release 1.5 (8 under release 1.6).

What the rule costs against release 1.5: in long frames, errors 2 to 63 blocks apart
with no confirming block between them are charged their distance, so errors 32 to 40
blocks apart unlocked 16 of 16 runs at any UNLOCK_COUNT, and single bit errors exactly 64
blocks apart that fail the next block instead of their own give failures 63 apart (12 to
14 of 16). Against release 1.6 the light client's slowest unlock after a slip rose from
135 to 257 blocks over 600 runs. What was not run: as before, the model has no pipeline;
errors of kinds other than a flipped F were not run at spacings of 64 blocks or more.

Longer tails after a slip (run lock-model-4)
--------------------------------------------

A review of the cluster rule ran more slips than lock-model-3 and found light clients
that still unlocked later than 320 blocks, and clients with more idle blocks between
their frames that did so often. ``--tail`` now takes ``--clients`` and a client ``thin``
(frames of 0 to 8 data blocks with 100 to 200 idle blocks between them). ``python3
model/lock_slip.py --tail --clients light,thin --runs 6000 --blocks 1500`` gave:

.. list-table:: Unlock after a slip at LOCK_COUNT 64, 6,000 runs a case (blocks)
   :header-rows: 1

   * - client, UNLOCK_COUNT
     - release 1.6: slowest, past 320
     - wrap64: slowest, past 320, later than release 1.6
     - release 1.7: slowest, past 320, later than release 1.6
   * - light, 31
     - 253, 0
     - 494, 10, 265
     - 383, 2, 107
   * - light, 16
     - 253, 0
     - 361, 2, 175
     - 361, 1, 107
   * - thin, 31
     - 539, 25
     - more than 1,500, 1,067, 2,701
     - more than 1,500, 676, 1,856

At a wrong offset the thin client fails about once a frame, and where those failures come
64 or more blocks apart they look exactly like isolated bit errors, which must not
unlock a tributary. It unlocks only when a failure comes 2 to 63 blocks after the one
before it, and in 676 of 6,000 runs that took more than 320 blocks, in some more than
1,500. The cluster flag halves the light client's late unlocks against wrap64, but it
cannot help while no two failures have come close together. We found no rule that sees
only the sync test and meets both the tolerance of isolated failures and release 1.6's
unlock times for these clients; the Specification (Loss of lock) states that no bound
holds for them, with these figures, and the release note lists it.
