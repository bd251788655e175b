Interface specification
=======================

This page defines what is seen at the ports and registers of the NoC segment
and of its two partitions, the router (``noc_router``) and the memory partition
(``noc_mem``). A testbench must be able to check the block from this page alone.
Formats are also written out in ``rtl/noc_pkg.sv``, which is the authority for
bit positions.

Nodes and traffic
-----------------

Every endpoint of the network is a node with a 6-bit number
``{segment[2:0], local[2:0]}``. Local numbers 0 to 3 are the fabric ports of
routers 0 to 3, and local number 4 is the memory partition. Local numbers 5 to 7
are not used. A segment knows its own number from the ``seg_id`` strap.

Fabric ports issue requests (reads and writes of 64-byte lines) to memory nodes,
in this segment or another one, and receive the responses. The memory partition
answers requests. Configuration packets enter at the segment's west and east
links and are written into the registers of the addressed partition.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset
     - Logic
   * - ``noc_clk``
     - 1.0 ns
     - ``noc_rst_n``
     - routers, links, the memory partition's front end, configuration, top pipelines
   * - ``fab_clk``
     - 2.0 ns
     - ``fab_rst_n``
     - fabric side of each router's adapter, the top's fabric register slices
   * - ``mc_clk``
     - 1.25 ns
     - ``mc_rst_n``
     - controller side of the memory partition, the top's controller port slice

The clocks are asynchronous to each other. Each clock may run slower than its
period above, but ``noc_clk`` must run at least 1.5 times as fast as
``fab_clk`` and at least half as fast as ``mc_clk``. Each reset is active low and may be asserted at any time. It is
synchronized by two flops in every partition that uses it, so the logic enters
and leaves reset two or three cycles of its own clock after the pin changes. A
reset must be held low for at least 8 cycles of its clock. While the logic
behind a port is in reset, that port accepts no transfer: ready and valid
outputs are low, and a link receiver drives its ``up`` and credit outputs low.

Every two-clock crossing restarts only after both of its sides have stopped using
it, whatever the delay of its synchronizers, which may be two or three cycles of
the receiving clock. The side that enters reset first tells the other side, its
pointers are held until the other side has stopped reading and writing, and both
sides then leave reset together. No entry written before a reset is read after it,
and none is read twice.

Link channels
-------------

A link is a pair of channels, one in each direction. ``rx`` flows into the block
and ``tx`` flows out of it.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction on an rx channel
     - Meaning
   * - ``valid``
     - in
     - a flit is on ``flit`` this cycle
   * - ``flit[143:0]``
     - in
     - the flit, with its VC in bits 143:142
   * - ``credit[NUM_VCS-1:0]``
     - out
     - one pulse returns one buffer entry of that VC
   * - ``up``
     - out
     - high while the receiver is out of reset

A sender keeps one credit counter for each VC. After reset, and whenever the
receiver's ``up`` rises, every counter is loaded with the receiver's depth,
``64 / NUM_VCS`` flits (32 with two VCs). A flit may be sent on VC ``v`` only
while its counter is above zero. Sending decrements the counter and each credit
pulse increments it. Credits that arrive while ``up`` is low are ignored. The
memory partition is the one receiver with another depth: it gives each request
VC of a router port 16 flits. The
receiver returns a credit when the flit leaves its buffer, or at once when it
drops the flit.

The ``up`` bit passes through the same pipeline stages as the flits and credits
of its link. A receiver raises ``up`` 16 cycles after it leaves reset, and drops
without credit every flit that arrives before then, because flits that the
sender launched before it saw ``up`` fall may still be on the way.

While ``up`` is low, the sender treats the output as fenced (see below) and
sends nothing. A sender also sends nothing while its own ``up`` is low, because
its receiver drops without credit every flit that arrives while it sees the
sender's ``up`` low. A receiver whose own transmit side sees the neighbour's
``up`` low takes the neighbour as down. It closes every packet that it had
forwarded from that neighbour with a poisoned tail, and drops every flit that it
still holds from the neighbour without returning credits, because the
neighbour's counters are full again when it comes out of reset.

Flits and packets
-----------------

.. list-table:: Flit
   :header-rows: 1

   * - Bits
     - Field
   * - 143:142
     - VC
   * - 141
     - head
   * - 140
     - tail
   * - 139
     - poison (only on a tail)
   * - 138:128
     - zero
   * - 127:0
     - payload: header fields in a head flit, 16 data bytes in a data flit

.. list-table:: Head flit payload
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 127:122
     - dest
     - destination node
   * - 121:116
     - src
     - source node
   * - 115:113
     - opcode
     - 0 read request, 1 write request, 2 read response, 3 write acknowledgement,
       4 configuration write
   * - 112:111
     - status
     - responses: 0 OKAY, 2 SLVERR, 3 DECERR
   * - 110:98
     - tag
     - chosen by the requester, returned unchanged in the response
   * - 97:64
     - line address
     - byte address bits 39:6
   * - 63:0
     - strobe
     - write request: one bit per byte of the line

A configuration packet uses bits 75:64 of the head as the register address and
bits 31:0 as the data.

.. list-table:: Packets
   :header-rows: 1

   * - Packet
     - Flits
     - Class
   * - read request
     - head (with tail set)
     - request
   * - write request
     - head, 4 data flits
     - request
   * - read response
     - head, 4 data flits
     - response
   * - write acknowledgement
     - head (with tail set)
     - response
   * - configuration write
     - head (with tail set)
     - request

Data flit ``k`` (k = 0 to 3) carries bytes ``16k`` to ``16k+15`` of the line,
byte ``16k+i`` in payload bits ``8i+7:8i``. A read response always has four data
flits. Its data is zero when its status is not OKAY.

A packet that is cut short is closed by a poisoned tail: a flit with tail and
poison set and head clear, on the packet's VC. Its destination drops the packet.
A poisoned read or write request is answered with an SLVERR response. A poisoned
read response is returned to the AXI master with SLVERR.

Virtual channels and routing
----------------------------

Requests and responses never share a VC. The lower ``NUM_VCS / 2`` VCs (rounded
down) carry requests and the rest carry responses. With four VCs, VCs 0 and 1 carry
requests and VCs 2 and 3 responses. The segment is built with two VCs, so VC 0
carries requests and VC 1 responses. The source picks a packet's VC from its class
and its destination: when both VCs of the class are enabled, the VC is the class's
first VC plus bit 0 of ``dest``; when one is enabled, that one; when none, the
class's first VC. The VC never changes along the path, so every packet from one
source to one destination takes one VC and one path and arrives in order.

Each router has a route table of 64 entries, indexed by ``dest``, that gives the
output port: 0 outer, 1 inner, 2 fabric, 3 memory. After reset the table routes
minimally for the straps. Westward means the outer port for routers 0 and 1 and
the inner port for routers 2 and 3, and eastward the reverse.

.. list-table:: Route table after reset
   :header-rows: 1

   * - Destination
     - Port
   * - another segment with a lower number
     - westward
   * - another segment with a higher number
     - eastward
   * - this segment, local = ``router_id``
     - fabric
   * - this segment, local 4
     - memory
   * - this segment, local 0 to 3 below ``router_id``
     - westward
   * - this segment, local 0 to 3 above ``router_id``
     - eastward
   * - this segment, local 5 to 7
     - fabric

Configuration packets are never routed by the table. A router passes a
configuration packet from its outer input to its inner output and from its inner
input to its outer output. One that reaches a fabric or memory input is dropped.

Router
------

A router has four inputs and four outputs: outer, inner, fabric and memory. Each
output VC belongs to one packet from its head to its tail, so packets never
interleave on a VC. Each output grants one input a cycle by round robin, and each
input offers one VC a cycle. An input may switch to the same port it came from.
The link inputs and the memory input take packets of either class on every VC and
send each where the route table says. A packet from the memory input leaves by the
memory output when the table sends its destination there.

Latency and throughput:

* A flit that arrives at an idle router on a link or memory input pin in cycle
  ``t`` leaves the output pin in cycle ``t + 5``. The limit is 6.
* One VC can stream one flit per cycle on every output. With traffic in which no
  two inputs want one output, the router passes four flits per cycle.

A link or memory input whose VC receives a head while a packet is still open on
that VC closes the open packet with a poisoned tail and takes the head as a new
packet.

Fences
~~~~~~

Each port can be fenced by the ``FENCE`` register. A fence takes effect at once.

* A fenced input accepts every flit, drops it and returns its credit. If it had
  forwarded the head of a packet whose tail had not yet arrived, it sends a
  poisoned tail in place of the rest. After the fence is lifted it keeps dropping
  up to the tail of a packet whose head it dropped.
* A fenced output drops the rest of an open packet and every flit switched to it.
  The flits' credits are returned to their inputs as if they had been sent. An
  output VC whose packet was cut, by a fence or by ``up`` falling, keeps dropping
  that packet up to its tail, even after the fence is lifted or ``up`` rises.
* A fenced output whose receiver is still up closes the packet that it had
  started with a poisoned tail as soon as it has a credit for it, and sends no
  new head before that. The fabric output's receiver is the adapter, which is up
  whenever the router is, so a response cut there is answered with SLVERR at once,
  on either VC and whatever ``FAB_TIMEOUT`` holds.
* A link output fences itself while its receiver's ``up`` is low, and when a flit
  has waited for a credit longer than ``CREDIT_TIMEOUT``. A time-out fence holds
  until ``FENCE`` is written or the receiver's ``up`` falls and rises again.

Configuration bus
~~~~~~~~~~~~~~~~~

Each partition takes register writes on ``cfg_valid``, ``cfg_addr[11:0]`` and
``cfg_data[31:0]`` (``noc_clk``). A write takes one cycle and is never refused.
Configuration registers take every write with every idle clock gate off. A route table, VC enable or address map change takes effect for packets
whose head arrives after the write (at the memory partition, for responses that
start four or more cycles after it). A fence takes effect within two cycles after
the write.

A ``ROUTE`` entry, or a ``VC_ENABLE`` value that changes the VC that a source
picks toward a destination, may change only while no packet is in flight to that
destination and no transaction to it is outstanding, because packets on two paths
or two VCs can pass each other. For example, a read that waits at router 0's
memory port is overtaken by a later read with the same ID that goes through
router 1, once router 0's route to the memory node is changed to its inner link.
The address map needs no such rule, because the adapter holds a burst whose ID
has transactions outstanding to another destination.

.. list-table:: Router registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000 + n
     - ``ROUTE[n]``
     - 1:0
     - as the table above
     - output port for destination node n (n = 0 to 63)
   * - 0x040
     - ``VC_ENABLE``
     - NUM_VCS-1:0
     - all ones
     - VCs that the fabric port may use for its requests
   * - 0x041
     - ``FENCE``
     - 3:0
     - 0
     - fence outer, inner, fabric, memory (bits 0 to 3)
   * - 0x042
     - ``CREDIT_TIMEOUT``
     - 15:0
     - 0 (off)
     - a link output fences itself after waiting between ``16N`` and ``16N + 16``
       cycles for a credit. The outer and inner outputs are link outputs; the
       memory output has no time-out and waits for the memory partition's credits
   * - 0x043
     - ``FAB_TIMEOUT``
     - 15:0
     - 0 (off)
     - a fabric packet with no response between ``256N`` and ``256N + 512``
       ``noc_clk`` cycles after the adapter sends its head is answered with SLVERR.
       A new value applies at once to every packet still waiting, timed from its
       head, and 0 stops the time-outs.
   * - 0x080 + 4r
     - ``MAP_BASE[r]``
     - 27:0
     - 0
     - region r base, address bits 39:12
   * - 0x081 + 4r
     - ``MAP_MASK[r]``
     - 27:0
     - 0
     - region r mask, address bits 39:12
   * - 0x082 + 4r
     - ``MAP_TARGET[r]``
     - 31, 5:0
     - region 0: enabled, ``{seg_id, 4}``; others disabled
     - bit 31 enables region r, bits 5:0 give its destination node

Writes to addresses not listed are ignored. Bits not listed are ignored.

Fabric port
-----------

Each router has an AXI4 slave port with 256-bit data and 4-bit IDs on
``fab_clk``. The top registers every channel of it in a full register slice.

Bursts must be INCR with ``AxSIZE`` 5 (32 bytes). A burst of another type or
size is answered with SLVERR for every beat, whatever the address map gives
(write beats are accepted and dropped). The low five address bits are ignored,
and the strobes select the bytes written. ``WLAST`` is not read, because a write
burst ends after the number of beats that ``AWLEN`` gives.
Bursts must not cross a 4 KB boundary, as AXI requires.

The address map has eight regions. The first enabled region for which
``(addr[39:12] & MASK) == (BASE & MASK)`` gives the destination node. A burst
that matches no region is answered by the adapter itself with DECERR. The map is
looked up once for each burst.

A burst is split into one packet for each 64-byte line that it touches. A read
packet reads the whole line, and the adapter returns only the beats the burst
asked for. A write packet carries the whole line with strobes, which are zero for
the bytes that the burst does not write. The response of every beat of a read
carries the status of its packet. A write's BRESP is the highest status code of
its packets (DECERR over SLVERR over OKAY).

Order:

* Read responses with one ID are returned in the order of their requests, and so
  are write responses with one ID. Reads and writes are ordered apart, as AXI
  orders them. The beats of one read burst are returned in address order, each
  with the status of its own packet. The adapter
  holds a burst whose ID has transactions outstanding to another destination
  until those have completed. DECERR counts as a destination.
* Responses with different IDs may be returned in any order, and read data of
  different IDs may interleave at 64-byte line boundaries.
* Requests from one port to one destination arrive there in the order in which
  the adapter sends them: each channel's bursts in the order they were accepted
  and each burst's lines in address order, with read and write packets
  interleaved in any order.

Responses always drain. The adapter reserves room for every response before it
sends the request, so a master that holds RREADY or BREADY low stalls only its
own port, never the network.

Each packet carries a tag that the adapter chooses and the destination returns
unchanged, and the adapter matches a response to its packet by the tag alone. A
tag is live from its request until its response arrives, and the adapter never
issues a live tag again, so a response can only reach the packet that it answers.
A packet that has no response after ``FAB_TIMEOUT`` is answered with SLVERR at
once and its tag is retired. A retired tag stays live until its response arrives,
which is then dropped, or until the drain time has passed since it was retired.
Packets that are outstanding when either side of the adapter is reset are answered
with SLVERR and retired in the same way. The adapter keeps its retired tags, and
its place in the tag sequence, through resets of either side, one after another
in any order.

Resets of both sides that meet at the adapter, as at power-on, clear these
records, and the adapter then treats every tag as retired. It gives out no tag
until one to one and a quarter drain times have passed since ``noc_rst_n`` rose,
counted at the ``FAB_TIMEOUT`` in force, and tags then start again from 0.
Bursts that it accepts in the meantime wait. The resets meet when both pins are
low together, and they may meet when ``fab_rst_n`` is asserted up to three
``fab_clk`` cycles after ``noc_rst_n`` rises, because the adapter sees
``noc_rst_n`` through two synchronizers in turn. Either way no live tag is given
out again. After power-on, with ``FAB_TIMEOUT`` at 0, the first packet leaves a
fabric port about 5,120 ``noc_clk`` cycles after ``noc_rst_n`` rises, and
after any resets of both sides the port answers its first new burst within one
and a half drain times of the later release.

Each packet is timed on its own, from the cycle in which the adapter sends its
head to the router, and nothing restarts the count. A read packet's head is sent
after the AR handshake, and a write packet's after the W beat that completes its
line, so the AW handshake starts no time-out and a master that holds W beats back
only delays it. The time that the packet and its response spend in the network
counts in full, waits for link credits in this segment or a neighbour included.
Under congestion a packet can therefore time out although its response comes back
soon after the request leaves the segment. The response is then dropped, and a
write's BRESP is SLVERR even though every acknowledgement that the destination
sent was OKAY. For example, with ``FAB_TIMEOUT`` 2, a write packet that waits 530
cycles in the routers before it leaves the segment and is acknowledged 27 cycles
after that can be answered with SLVERR. The burst's other packets keep their own
status.

The drain time is 4,096 × ``FAB_TIMEOUT`` ``noc_clk`` cycles, or 4,096 cycles
while ``FAB_TIMEOUT`` is 0. It is the longest time that a packet may stay in the
network, and the integrator keeps every packet within it: a link toward a
neighbour that can stop returning credits has its ``CREDIT_TIMEOUT`` set, and a
reset of the controller side, during which the memory partition holds its
requests, is shorter. A response that comes later than the drain time may reach a
newer packet with the same tag. For example, with ``FAB_TIMEOUT`` 16, a read whose
response is held 45,000 cycles keeps its tag out of use, and the 8,192nd packet
after it gets another tag.

A response packet that reaches a fabric port with a ``dest`` other than the
port's own node, or a request packet that reaches it, is dropped. A response to
the port's own node is taken on whichever VC it arrives, request VCs included, and
matched by its tag.

Memory partition
----------------

``noc_mem`` takes request packets from the four routers (``rtr0`` to ``rtr3``)
and answers each on the port it came from. A round-robin merge accepts one flit a
cycle. Commands reach the controller in acceptance order. Each router receives
its responses in the order in which its requests were accepted.

A read request answers with the 64-byte line as the controller returns it, and a
write request with a write acknowledgement once the controller has accepted the
command and both data beats. A write request with no strobe set still issues the
command. A response goes to the request's ``src`` node, with ``src`` set to the
memory node, the request's tag and line address, and a status of OKAY, or SLVERR
for a poisoned request or a controller error.

Up to 32 transactions, reads and writes together, can be outstanding at the
controller, each under its own tag, so 32 reads can be reordered when no write
is waiting. The write buffer and the read buffer each hold 32 lines. A read is
accepted when its head is taken from the router port, and a write when its last
flit is. Command order and each port's response order follow acceptance.

Malformed request packets are handled as follows.

.. list-table::
   :header-rows: 1

   * - Packet
     - Outcome
   * - a write head with tail set, or a write with fewer than four data flits
     - SLVERR acknowledgement, no command
   * - a head on a VC whose write is still open
     - the open write is closed as poisoned (SLVERR), the head starts a new packet
   * - a data flit with no open packet, a configuration packet or a response
     - dropped, credit returned, no response

.. list-table:: Memory partition registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x040
     - ``VC_ENABLE``
     - NUM_VCS-1:0
     - all ones
     - VCs that responses may use
   * - 0x041
     - ``FENCE``
     - 3:0
     - 0
     - fence router ports 0 to 3

Controller port
~~~~~~~~~~~~~~~

The ``mc_`` port is on ``mc_clk``. It carries commands, write data and read data.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``mc_cmd_valid``, ``mc_cmd_ready``
     - out, in
     - command handshake
   * - ``mc_cmd_write``
     - out
     - 1 write, 0 read
   * - ``mc_cmd_addr[33:0]``
     - out
     - line address (byte address bits 39:6)
   * - ``mc_cmd_tag[4:0]``
     - out
     - read tag; for a write, the write buffer slot
   * - ``mc_wdata_valid``, ``mc_wdata_ready``
     - out, in
     - write data handshake
   * - ``mc_wdata[255:0]``, ``mc_wdata_strb[31:0]``
     - out
     - one half line; the first beat holds bytes 0 to 31
   * - ``mc_wdata_last``
     - out
     - second beat of a line
   * - ``mc_rdata_valid``
     - in
     - read data beat; there is no ready
   * - ``mc_rdata[255:0]``, ``mc_rdata_tag[4:0]``
     - in
     - half line and its tag; the first beat holds bytes 0 to 31
   * - ``mc_rdata_last``
     - in
     - second beat of a tag
   * - ``mc_rdata_err``
     - in
     - uncorrectable error on this beat

Each write command is followed on the write data channel by its two beats, in
command order. At most two write commands wait for their data at a time. A
further write command, and every command behind it, waits until the controller
has taken the first one's data, so the controller must take a write's data
without waiting for a later command. The controller returns two read data beats
for each read tag, in order, and may return different tags in any order and
interleaved. It never returns a tag that is not outstanding. Commands to one
line complete in issue order, so a read issued after a write to that line
returns the written data.
The controller is reset by ``mc_rst_n`` with the memory partition's ``mc_clk``
side. It drops every command that it holds, and returns no data after the reset
for a command taken before it.

The port has no write response, so a write acknowledgement means only that the
controller has taken the command and both beats. The specification left open
what happens to a write taken just before ``mc_rst_n``. It may be acknowledged
OKAY, because both beats were taken, and still be dropped unwritten by the
controller's reset, in which case the line keeps its old data. SLVERR is also
correct for it. A source that needs the data to survive a controller reset must
read the line back.

At the segment's pins the port passes through the top's controller port slice
(see Top), which adds one ``mc_clk`` cycle to commands and one to read data.

Top
---

The top adds fixed pipeline stages, all on ``noc_clk``:

* one register stage each way at the west and east edges, between the pins and
  routers 0 and 3,
* one register stage each way on the memory links of routers 0 and 3.

The fabric ports ``fab0_`` to ``fab3_`` reach routers 0 to 3 through full AXI
register slices on ``fab_clk``.

Controller port slice
~~~~~~~~~~~~~~~~~~~~~

The ``mc_`` port reaches the memory partition through a slice on ``mc_clk``.

.. list-table::
   :header-rows: 1

   * - Channel
     - Stage
     - Holds
     - Added latency
   * - command
     - full slice, ``mc_cmd_ready`` registered
     - 2 commands
     - 1 cycle
   * - write data
     - none, shown only after its command
     - nothing
     - none
   * - read data
     - one register
     - 1 beat
     - 1 cycle

Commands and read beats each still pass one a cycle, and a read's round trip
through the controller port is two ``mc_clk`` cycles longer than at the memory
partition's pins. Write data goes from the memory partition to the pins
unregistered, so a beat is taken by the partition in the same cycle as by the
controller, and the acknowledgement of a write still means that the controller
has both beats. The memory partition sends a line's data once the slice has
taken its command, so the slice shows a beat on ``mc_wdata_valid`` only while a
write command that the controller has taken still lacks its data, and drives
``mc_wdata_ready`` to the partition only then. The controller therefore always
sees a write's command before its data.

The slice is reset by ``mc_rst_n`` through its own synchronizer, two or three
``mc_clk`` cycles after the pin, and drops the commands and the read beat that
it holds, as the controller drops the commands that it holds. While it is in
reset ``mc_cmd_valid`` and ``mc_wdata_valid`` are low and read beats are
ignored.

The configuration ingress at each edge takes every configuration packet whose
``dest`` segment is ``seg_id`` and writes its register on the ``cfg_`` bus of the
partition named by its local number (0 to 3 routers, 4 the memory partition).
Those with another local number are dropped. It returns their credits to the
neighbour through a pending-credit counter, in cycles when the router behind it
returns no credit for that VC. Configuration packets for other segments pass on
through the routers to the far edge. When both edges write in one cycle, the west
write goes first.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What the rest of the block does
   * - ``noc_rst_n``
     - Each fabric port holds AWREADY and ARREADY low, takes and drops the W beats
       of bursts that it had accepted, and answers every outstanding transaction
       with SLVERR, retiring its tag. The memory partition's ``mc_clk`` side keeps
       every tag that the controller still holds busy until its data returns, and
       drops the data, and keeps every write slot whose command the controller has
       taken in use until its data has been sent. The ``noc_clk`` side gives out
       neither until the ``mc_clk`` side has released it. Commands that the
       ``mc_clk`` side had not taken are dropped. New commands wait until the
       controller has returned everything that it held from before the reset.
       At the segment's pins the top's AXI register slice still takes up to two
       bursts on each of AW and AR. Those, and any that it holds when the reset
       comes, reach the adapter after the reset as new bursts and use the address
       map as reset.
   * - ``fab_rst_n``
     - Each router's fabric port acts as a fenced port until every request that it
       had in flight has been answered, or has been retired for the drain time
       (see Fabric port). When a response is lost, the port stays fenced for the
       drain time from the assertion of the reset and comes back within one and a
       half drain times. A tag that a time-out retired less than the drain time
       before the reset counts as in flight. Both sides of its crossing then
       restart together, and the ``fab_clk`` side reloads its copy of the address
       map before it accepts a burst.
   * - ``mc_rst_n``
     - The memory partition answers its outstanding transactions with SLVERR,
       drops the commands that the ``mc_clk`` side had not taken, and holds new
       commands until the controller side is out of reset. The controller and the
       top's controller port slice are reset with it, so a tag can be given out
       again at once. Requests that the memory partition takes before its
       ``noc_clk`` side has seen the reset, up to three ``mc_clk`` and three
       ``noc_clk`` cycles after the pin, are answered with SLVERR too.
   * - neighbour segment
     - A link output whose receiver's ``up`` falls fences itself, and reloads its
       credit counters to full when ``up`` rises. A link input whose neighbour is
       down closes its open packets with a poisoned tail.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - reads and writes to one line from different sources (fabric ports of
       different routers, a fabric port and a neighbour segment, or the two
       neighbour segments)
     - ordered by acceptance at the memory partition's merge, and which goes first
       is free. Every read returns the data of the writes accepted before it. Each
       response carries the status of its own command, so a controller error on
       one of two reads of a line reaches only the source whose read it was.
   * - two writes, or two reads, to one line from one fabric port, same ID
     - in issue order, responses too
   * - two writes, or two reads, to one line from one fabric port, different IDs
     - the packets reach the memory partition in the order in which the bursts
       were accepted; the order of the responses is free
   * - a read and a write to one line from one fabric port, same or different IDs
     - free, because AXI orders nothing between the read and write channels; a
       master that needs the order waits for the write response before it reads
   * - configuration write under traffic
     - applies to packets whose head arrives after it; packets already routed
       finish on their old route. A route or VC change toward a destination with
       anything outstanding is not allowed (see Configuration bus).
   * - fence under traffic
     - acts at once, with poisoned tails as above
   * - both edges write configuration in one cycle
     - west first
