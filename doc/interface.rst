======================
Rockling-TCD interface
======================

Rockling-TCD is seen from outside through its ingress port from the demapper, the
AHB-Lite control port, eight client ports of four lanes each, and the clock, reset and
test pins. Inside, each port partition (tcd_port) meets the top (rockling_tcd) on the
bus and credit interface. Everything that a testbench can observe is defined here at
these pins and registers. The Rockling-TCD specification explains how the design
produces it.

Top-level ports
---------------

All ports are scalars or packed vectors. N is the port number (0 to 7) and L the lane
number (0 to 3). A clock of "none" means a static or asynchronous pin.

.. list-table:: rockling_tcd ports
   :header-rows: 1
   :widths: 22 6 8 12 16 12 24

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Side
     - Meaning
   * - core_clk
     - in
     - 1
     - none
     - none
     - west
     - core clock, 1.0625 GHz
   * - core_rst_n
     - in
     - 1
     - none
     - asserts low, asynchronous
     - west
     - core reset
   * - hclk
     - in
     - 1
     - none
     - none
     - west
     - fabric clock, 500 MHz
   * - hrst_n
     - in
     - 1
     - none
     - asserts low, asynchronous
     - west
     - AHB reset
   * - in_data
     - in
     - 512
     - core_clk
     - sampled on rising
     - west
     - ingress word, bit 511 earliest
   * - in_trib
     - in
     - 6
     - core_clk
     - sampled on rising
     - west
     - tributary number, 0 to 63
   * - in_valid
     - in
     - 1
     - core_clk
     - sampled on rising
     - west
     - word present
   * - in_ready
     - out
     - 1
     - core_clk
     - launched on rising, from a register
     - west
     - word taken at this edge if in_valid is high
   * - ahb_hsel
     - in
     - 1
     - hclk
     - sampled on rising
     - west
     - slave select
   * - ahb_haddr
     - in
     - 12
     - hclk
     - sampled on rising
     - west
     - byte address
   * - ahb_htrans
     - in
     - 2
     - hclk
     - sampled on rising
     - west
     - transfer type
   * - ahb_hwrite
     - in
     - 1
     - hclk
     - sampled on rising
     - west
     - 1 for a write
   * - ahb_hsize
     - in
     - 3
     - hclk
     - sampled on rising
     - west
     - transfer size, only 010 is served
   * - ahb_hwdata
     - in
     - 32
     - hclk
     - sampled on rising
     - west
     - write data
   * - ahb_hready
     - in
     - 1
     - hclk
     - sampled on rising
     - west
     - previous transfer complete
   * - ahb_hrdata
     - out
     - 32
     - hclk
     - launched on rising
     - west
     - read data
   * - ahb_hreadyout
     - out
     - 1
     - hclk
     - launched on rising, forced high while hrst_n is low
     - west
     - transfer complete
   * - ahb_hresp
     - out
     - 1
     - hclk
     - launched on rising, forced low while hrst_n is low
     - west
     - 1 for ERROR
   * - port_clkN
     - in
     - 1 each
     - none
     - none
     - north for 0 to 3, south for 4 to 7
     - port clock, 781.25 MHz
   * - port_rst_nN
     - in
     - 1 each
     - none
     - asserts low, asynchronous
     - as port_clkN
     - port reset
   * - pN_laneL_data
     - out
     - 18 each
     - port_clkN
     - launched on rising
     - as port_clkN
     - lane data
   * - pN_laneL_clk
     - out
     - 1 each
     - generated from port_clkN
     - rises half a period after the data launch
     - as port_clkN, beside its data
     - forwarded lane clock
   * - scan_en
     - in
     - 1
     - none
     - static in each mode
     - west
     - scan shift enable
   * - test_mode
     - in
     - 1
     - none
     - static in each mode
     - west
     - test mode, bypasses the reset synchronizers
   * - scan_in
     - in
     - 17
     - chain clock
     - sampled on rising
     - west
     - chain inputs
   * - scan_out
     - out
     - 17
     - chain clock
     - launched on rising, falling for bits 8 to 15
     - west
     - chain outputs

Partition ports
---------------

.. list-table:: tcd_port ports
   :header-rows: 1
   :widths: 20 6 8 12 18 12 24

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Side
     - Meaning
   * - core_clk
     - in
     - 1
     - none
     - none
     - spine
     - core clock
   * - core_rst_n
     - in
     - 1
     - none
     - asserts low, asynchronous
     - spine
     - raw core reset from the top pin
   * - bus_block
     - in
     - 513
     - core_clk
     - sampled on rising
     - spine, bit-interleaved
     - block, b[512] = F
   * - bus_trib
     - in
     - 3
     - core_clk
     - sampled on rising
     - spine
     - local tributary number
   * - bus_valid
     - in
     - 1
     - core_clk
     - sampled on rising
     - spine
     - block for this partition
   * - credit
     - out
     - 1
     - core_clk
     - launched on rising, from a register
     - spine
     - one pulse per freed FIFO entry
   * - port_up
     - out
     - 1
     - core_clk
     - launched on rising, from a register
     - spine
     - partition ready for blocks
   * - type_errors
     - out
     - 4
     - core_clk
     - launched on rising, from a register
     - spine
     - error blocks made for one block, 0 to 8
   * - port_clk
     - in
     - 1
     - none
     - none
     - outer
     - port clock
   * - port_rst_n
     - in
     - 1
     - none
     - asserts low, asynchronous
     - outer
     - raw port reset from the top pin
   * - laneL_data
     - out
     - 18 each
     - port_clk
     - launched on rising, from a register
     - outer, lane order
     - lane data
   * - laneL_clk
     - out
     - 1 each
     - generated from port_clk
     - rises half a period after the data launch
     - outer, beside its data
     - forwarded lane clock
   * - scan_en, test_mode
     - in
     - 1 each
     - none
     - static in each mode
     - spine
     - as at the top
   * - scan_in
     - in
     - 2
     - chain clock
     - sampled on rising
     - spine
     - bit 0 core_clk chain, bit 1 port_clk chain
   * - scan_out
     - out
     - 2
     - chain clock
     - launched on rising, falling for bit 1
     - spine
     - chain outputs

The top connects u_portN to port_clkN, port_rst_nN and the pN_lane pins, and drives
its bus_valid from wire N of R6's per-partition valid. bus_block and bus_trib are
shared by all eight. FIFO_DEPTH is not a port parameter, and both levels take it from
tcd_pkg. The bus_block pins lie along the spine edge in bit-interleaved order, F first
and then, for bit i from 63 down to 0, bit i of rows 0 to 7.

Ingress handshake
-----------------

A word is accepted on a rising core_clk edge at which in_valid and in_ready are both
high, and in_data and in_trib are sampled on that edge. in_data and in_trib are not
used when in_valid is low. The block does not require the demapper to hold a word until
it is accepted, and only words present on an accepting edge count. An accepted word is
kept until it is processed, unless a core reset discards it.

in_ready comes from a register. It is low in the following cases, and may otherwise
fall for a cycle at any time, so the demapper must not depend on its pattern.

* During a core reset and the initialization sweep after it.
* After a word has waited in R0 for a credit, until the two-word skid buffer is empty.
* For one cycle after a maintenance slot has waited 1,024 core cycles.

A word accepted with the skid buffer empty that finds its credit at once is captured by
its partition's P0 on the seventh core_clk edge after the accepting edge, so the
partition's bus_valid is high in the cycle after the sixth edge. The limit from the
ingress pin to the partition pin is 8 core cycles. Words of any tributary mix can be
offered on every cycle, including back-to-back words of one tributary, and the block
takes one word per cycle when credits allow.

Bus and credit interface
------------------------

R6 launches one block per core cycle at most, for one partition, with that
partition's bus_valid high for one cycle. bus_block and bus_trib carry the block and
its local tributary number in that cycle and hold their previous value in cycles
without a block. The partition captures them on the next rising edge.

The partition pulses credit for one cycle for each FIFO entry that its port side frees,
at most once per core cycle, and not while port_up is low. type_errors gives, for one
cycle, the number of error blocks (0 to 8) that the partition made from one block, and
is 0 otherwise. The top adds it to TYPE_ERR[N].

port_up falls on the next core_clk edge after the partition sees either of its resets
through its synchronizers. It rises only when the partition's core side is out of
reset, the release of its port side has been seen, its FIFO is empty, and port_up has
been low for at least 16 core cycles. The 16 cycles are counted from the cycle in which
the partition's core side leaves reset, so port_up rises at the earliest on the 17th core
edge after that release. While port_up is low the partition discards every block with
bus_valid high.

The top keeps a credit count for each port, from 0 to FIFO_DEPTH, with these rules.

* While port_up is low the count is held at 0.
* On the first cycle that the top sees port_up high after low, the count is loaded with
  FIFO_DEPTH.
* A word of an enabled tributary of an up port takes one credit in R0, or waits there
  for one. A word that took a credit and sends no block gives it back in R6.
* Each credit pulse adds one.
* A reservation, a return and a pulse in the same cycle all apply.

While a port is up, its credit count, the entries held in its FIFO and the blocks on
their way to it add up to FIFO_DEPTH.

Lane word and lane timing
-------------------------

In each port cycle a partition sends one 72-bit lane word w on its four lanes, with
lane L carrying ``w[18L+17:18L]``.

.. list-table:: Lane word
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - w[65:0]
     - block
     - rebuilt 66-bit block, w[65:64] the sync header
   * - w[68:66]
     - trib
     - local tributary number
   * - w[69]
     - valid
     - 1 when the word carries a block
   * - w[70]
     - parity 0
     - odd parity over w[35:0] (lanes 0 and 1)
   * - w[71]
     - parity 1
     - odd parity over w[69:36]

Odd parity means that the XOR of the covered bits and the parity bit is 1, on every word
that a running port sends. A port sends its blocks in the order R6 dispatched them, each
as eight words for slots 0 to 7 in order. When the FIFO is empty the port sends the idle
word, which has valid 0, every data and tributary bit 0 and both parity bits 1, so lanes
0 to 2 carry 0 and lane 3 carries 0x30000. Lanes stuck at 0 therefore never look like an
idle port. Error blocks have the value ``{10, 0x1E, eight copies of 7'h1E}``.
A block that finds its port's FIFO empty leaves on the lanes from the fourth port_clk
edge after its FIFO write at core edge 11 (one edge later when the pointer's
synchronizer resolves late).

As an example, a data block with payload 0x0123456789ABCDEF for local tributary 5 gives
w = 0x35_0123_4567_89AB_CDEF. Lane 0 carries 0x3CDEF, lane 1 0x1E26A, lane 2 0x23456
and lane 3 0x0D404.

Release 1.4 and earlier sent even parity (XOR of the covered bits and the parity bit
0), and an all-zero word when the FIFO was empty. In the example above, release 1.4 put
0x3D404 on lane 3.

Lane data is launched on the rising edge of port_clk. The lane clock falls at the
launch and rises half a period (640 ps) later. At the partition pins the rising edge of
laneL_clk must come 640 ps after every data bit of its lane changes, within ±60 ps, for
all 32 lanes at both corners. The four lanes of a port may differ from each other by
up to 300 ps, which the PHY removes.

During a port reset or a core reset the lanes carry zero data and the lane clocks stay
high, because either reset flushes the partition's port side. In shift mode the lane pins follow the scan chains and carry no lane words.

AHB-Lite
--------

The control port is an AHB-Lite slave on hclk with 32-bit data and a 12-bit byte
address, following the AMBA 3 AHB-Lite Protocol Specification. A transfer is taken at
a rising hclk edge with ahb_hsel, ahb_htrans[1] and ahb_hready high. SEQ transfers are
served like NONSEQ ones, and IDLE and BUSY transfers get a zero-wait OKAY.

* Only word transfers (ahb_hsize = 010) at word addresses (ahb_haddr[1:0] = 00) to a
  mapped address are served. Any other transfer gets the two-cycle ERROR response and
  has no effect.
* Every transfer gets ERROR while the core is in reset and until the initialization
  sweep after it has ended.
* ahb_hreadyout stays low until the core has answered. A served access crosses into
  the core and back through the request and acknowledge toggles, and a slot access
  also waits for its slot, which enters R0 at most 1,040 core cycles after the request.
* Writes to RO and RC registers are ignored and get OKAY. Reserved bits read as 0 and
  writes to them are ignored.
* ahb_hrdata is valid in the last cycle of an OKAY read.
* While hrst_n is low, ahb_hreadyout is high and ahb_hresp is 0, from the moment it
  falls, whatever the slave was doing. The slave leaves its own reset at the fifth hclk
  edge after hrst_n rises. A transfer sampled at one of the
  first four edges is held with wait states until then and is served normally after it.
  For example, an ID read sampled at the second edge ends at the eleventh, three cycles
  later than the same read outside reset.
* A transfer in its data phase when hrst_n falls ends at once, and its response and
  read data are not defined.
* A transfer sampled while hrst_n is still low, which AHB-Lite does not allow, sees
  ahb_hreadyout high. Its outcome is not defined: sampled in the last cycles before
  hrst_n rises, it may be held with wait states after the rise and served.

Register map
~~~~~~~~~~~~

Access types are RO (read only), RW (read and write), WO (write only, reads 0) and RC
(the read returns the value and clears it). A register marked slot is reached through a
maintenance slot, so its read is in pipeline order with the traffic. Reset values are
those after a core reset, since an hclk reset leaves the registers unchanged. The
address range of each array is t = 0 to 63 and p = 0 to 7. Every address not listed is
unmapped.

.. list-table:: Registers
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - Address
     - Name
     - Access
     - Reset
     - Purpose
   * - 0x000
     - ID
     - RO
     - 0x5443_4402
     - block identifier, revision 2 (0x5443_4401 in release 1.4 and earlier)
   * - 0x004
     - LOCK_CFG
     - RW
     - 0x0000_1040
     - lock and unlock thresholds
   * - 0x008
     - STATUS
     - RO
     - see fields
     - initialization done, port_up of every port
   * - 0x00C
     - TRIB_INIT
     - WO, slot
     - 0
     - initialize one tributary's context
   * - 0x100 + 4t
     - BIND[t]
     - RW
     - 0
     - binding of tributary t
   * - 0x200 + 8p
     - TYPE_ERR[p]
     - RC
     - 0
     - error blocks made by partition p
   * - 0x204 + 8p
     - DROP[p]
     - RC
     - 0
     - blocks dropped because port p was down
   * - 0x400 + 8t
     - TRIB_CNT[t]
     - RC, slot
     - 0
     - error and lock-loss counts of tributary t
   * - 0x404 + 8t
     - TRIB_STAT[t]
     - RO, slot
     - 0
     - lock state and fill of tributary t

.. list-table:: Register fields
   :header-rows: 1
   :widths: 16 10 16 10 12 36

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ID
     - [31:0]
     - id
     - RO
     - 0x5443_4402
     - constant, 0x5443_4401 in release 1.4 and earlier
   * - LOCK_CFG
     - [6:0]
     - lock_count
     - RW
     - 64
     - passing blocks in a row to lock, 1 to 64, 0 acts as 1, values above 64
       reserved
   * - LOCK_CFG
     - [12:8]
     - unlock_count
     - RW
     - 16
     - charged failures in a 64-block window to unlock, 1 to 31, 0 acts as 1.
       Failures 64 or more blocks apart never unlock at 2 or more (Specification, Block
       lock gives the charge)
   * - STATUS
     - [0]
     - init_done
     - RO
     - 0
     - 1 once the initialization sweep has ended
   * - STATUS
     - [15:8]
     - port_up
     - RO
     - 0
     - bit p is port_up of partition p
   * - TRIB_INIT
     - [5:0]
     - trib
     - WO
     - 0
     - writing t initializes the context of tributary t
   * - BIND[t]
     - [0]
     - enable
     - RW
     - 0
     - 1 to dispatch the tributary's blocks
   * - BIND[t]
     - [6:4]
     - port
     - RW
     - 0
     - port number
   * - BIND[t]
     - [10:8]
     - local
     - RW
     - 0
     - local tributary number within the port
   * - TYPE_ERR[p]
     - [31:0]
     - count
     - RC
     - 0
     - saturating count of error blocks
   * - DROP[p]
     - [31:0]
     - count
     - RC
     - 0
     - saturating count of dropped blocks
   * - TRIB_CNT[t]
     - [23:0]
     - block_errors
     - RC
     - 0
     - saturating count of failing blocks while locked
   * - TRIB_CNT[t]
     - [31:24]
     - lock_losses
     - RC
     - 0
     - saturating count of lock losses
   * - TRIB_STAT[t]
     - [0]
     - lock
     - RO
     - 0
     - 1 when locked
   * - TRIB_STAT[t]
     - [6:1]
     - pass_run
     - RO
     - 0
     - passing blocks in a row while unlocked, saturating at 63, held while locked
   * - TRIB_STAT[t]
     - [25:16]
     - fill
     - RO
     - 0
     - residue bits held, 0 to 512

An RC read returns the count and clears it in the same core cycle. A TRIB_CNT read
clears both of its fields. Software must keep the pair (port, local) unique among the
enabled bindings, which the hardware does not check. DROP counts only blocks that would
otherwise have been sent, those of a locked, bound and enabled tributary that are not
stale. A word of a disabled tributary is still aligned and checked, and its tributary
can lock, but none of its blocks is sent.

A TRIB_INIT sets the tributary's context as after a core reset. It leaves f = 0, the
tributary unlocked with every count at 0, the order state at UNKNOWN, and no slip
pending. The TRIB_CNT and TRIB_STAT fields of that tributary then read 0.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource.
Where the order is free, either outcome is correct and the testbench must accept both.

.. list-table:: Colliding requests
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - TYPE_ERR or DROP read and an increment in the same core cycle
     - The read returns the count before that cycle, and the increment goes into the
       cleared count, so no error block or drop is lost or counted twice. A saturated
       count stays at 0xFFFF_FFFF until it is read.
   * - TRIB_CNT read and words of that tributary in flight
     - The slot takes its place in R0 order. The read returns the counts left by every
       word ahead of it and clears them for every word behind it. Where the slot falls
       among words accepted while the access is in flight is free, but no failure is
       lost or counted twice.
   * - TRIB_STAT read and traffic of that tributary
     - The read shows the state left by every word ahead of the slot in R0 order.
       Where the slot falls among words accepted during the access is free.
   * - BIND write and traffic
     - A word takes its binding in the cycle it leaves R0 and keeps it to R6, together
       with the credit of the port it was bound to. A word that waits in R0 for a credit
       therefore takes a binding written during the wait. The write's OKAY comes after the core
       has applied it, so every word accepted after the OKAY uses the new binding.
       Words accepted during the access may use either.
   * - BIND write that moves a local number to another tributary
     - The partition's order state for that local number is not reset, so the first
       block of the new tributary can carry one order-error block, counted in
       TYPE_ERR.
   * - LOCK_CFG write and traffic
     - The new counts apply to every block that reaches R5 after the core has applied
       the write, and blocks in flight may see either. A tributary already locked
       stays locked.
   * - TRIB_INIT and traffic of that tributary
     - The slot takes its place in R0 order. Words ahead of it are processed on the old
       context, and their blocks may still be sent. The write's OKAY comes after the
       slot has passed R5, so every word accepted after the OKAY sees the initialized
       context. Words accepted during the access fall on either side. A slip requested
       before the slot never reaches a word behind it.
   * - Two words, or a word and a slot, of one tributary
     - Processed as if one at a time in arrival order, at any spacing, except that a
       word leaving R0 one to three cycles after a word that requests a slip is cut at
       the old boundary and its block is ignored (Specification, Slip request and
       epochs).
   * - A word waiting for a credit and a maintenance slot
     - The slot takes the cycle, and the word keeps its place.
   * - Port reset and dispatch to that port
     - Once the top sees port_up low, blocks for the port are dropped and counted in
       DROP, and its words need no credit, including a word that was waiting for one.
       Blocks that reach the partition while port_up is low are discarded there and
       not counted. These are the blocks R6 launched before the top saw the fall, at
       most two. Blocks already in the FIFO are lost. The other ports are not
       affected.
   * - port_up rise and traffic to that port
     - The top loads FIFO_DEPTH credits on the first cycle it sees port_up high. Words
       that enter R0 from then on reserve credits and their blocks are sent. A word in
       R0 in that first cycle waits one cycle for the load.
   * - Credit reservation, credit return and credit pulse in one cycle
     - All three apply to the count.
   * - Core reset and an AHB access
     - Accesses that complete before the hclk side sees the reset are served. From
       then until the initialization sweep has ended every access gets ERROR. A write
       that reached the core before the reset is undone by it, since the registers
       return to their defaults.
   * - hclk reset and an access in flight
     - The access is abandoned with the fabric. A write reaches the core completely or
       not at all. A slot already issued completes in the core and its answer is
       dropped, so a TRIB_CNT read may clear its counts with the values lost and a
       TRIB_INIT may take effect. A TYPE_ERR or DROP read may clear the count.
   * - Core reset and ingress
     - Words accepted before the core domain enters reset and blocks not yet sent on
       the lanes are discarded, in the FIFOs too.
   * - Two enabled bindings with the same port and local number
     - Both streams go out under one tributary number, and the partition's order
       check sees them as one. Software must not set this up.

Resets
------

Each reset pin is taken into every domain that uses it through a reset synchronizer.
A domain is held in reset from the third edge of its clock after the pin falls, and it
runs again from the fifth edge after the pin rises. "The first cycle after the reset
ends" means the cycle after that fifth edge. Every reset pin must be held low for at
least 32 ns with the clocks of the domains it reaches running. A shorter pulse is
outside this specification. In test_mode the pins drive the domains' resets directly.

.. list-table:: Reset pins
   :header-rows: 1
   :widths: 16 14 26 44

   * - Pin
     - Minimum low time
     - Domains reached
     - While asserted
   * - core_rst_n
     - 32 ns
     - top core_clk, each partition's core_clk and port_clk, hclk side of the
       handshake
     - in_ready low, pipeline and credit counts cleared, registers at their defaults,
       every FIFO flushed, port_up low on every port, every lane at zero with its
       clock high, AHB transfers answered with ERROR
   * - port_rst_nN
     - 32 ns
     - partition N core_clk and port_clk
     - FIFO N flushed on both sides, port_up N low, lanes of port N at zero with the
       clocks high, the top dropping and counting port N's blocks, the partition's
       order states at UNKNOWN
   * - hrst_n
     - 32 ns
     - top hclk, core side of the handshake
     - ahb_hreadyout high and ahb_hresp 0 from the fall, handshake cleared on both
       sides, traffic and configuration unchanged

After each reset ends the block comes back as follows.

* core_rst_n. The initialization sweep runs for 64 cycles with in_ready low, then
  STATUS.init_done reads 1 and in_ready rises, about 75 core cycles after the pin
  rises. The lane clocks run again from the fifth port_clk edge, and the first AHB
  access after the sweep is served. Each partition raises port_up
  after its 16 cycles low, the top loads its credits, and traffic restarts with every
  tributary unlocked and unbound, so software must bind again.
* port_rst_nN. The lane clocks of port N run again from the fifth port_clk edge.
  port_up N rises once the partition sees both sides out of reset, its FIFO is empty
  and 16 core cycles have passed, and the next blocks for port N are sent.
* hrst_n. A transfer that starts in the first cycle after the reset ends is served
  normally, and the registers read back the configuration in use. If a slot access was
  waiting for its slot when hrst_n fell, the transfer waits until that slot has entered
  R0, at most 1,040 core cycles after the abandoned request.

Resets of several domains together, in any order and overlap, give the combined effect
of each alone. A reset that asserts in any cycle of a transfer between clocks (a FIFO
pointer step, a credit pulse, a port_up change or an AHB handshake toggle) leaves no
partial transfer behind. Credits are conserved, as given above, after port_up rises
again.
