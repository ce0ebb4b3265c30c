==================================
Atacamite-XBAR Specification
==================================

Atacamite-XBAR is the detector-decoder LLR crossbar of the hard-disk
read-channel SoC, one per read channel. It connects the two soft-output
detectors, the two layered LDPC decoders and the sample ingest to sixteen
single-port banks of 256 x 64 bits, which hold the samples, priors and
extrinsics of the sectors in flight. It is built in ASAP7 for 850 MHz at the
slow corner (SS, 0.63 V, 100 C) as one top level, one port hub and four copies
of one bank quad. What is seen at its ports and registers is specified in the
Atacamite-XBAR Interface, and the chip team's notes are in the Atacamite-XBAR
Integration Notes.

The main figures of the block are listed below.

.. table:: Main figures

   ==========================  ======================================================
   Item                        Value
   ==========================  ======================================================
   Process and corner          ASAP7, SS, 0.63 V, 100 C (signoff also at the fast corner)
   Core clock                  clk_core, 850 MHz (1.176 ns)
   Register clock              clk_reg, 100 MHz, asynchronous
   Streams                     8 read, 5 write, 12-bit word address, 64-bit beat
   Banks                       16 x fakeram_256x64 in 4 quads
   Other macros                8 x fakeregfile_64x64, 2 x fakeram7_256x32
   Standard cells              179,367 as routed at 046bc19, planned about 120,000
   Die                         255.5 x 375.6 um (1.47:1), routed top of 9c430b2
   Rate                        at least 0.9 beats per cycle per stream, all 13 active
   ==========================  ======================================================


Levels and Instances
====================

The names below are shared by the RTL, the constraints and the signoff
configuration. The cell counts are estimates for the first synthesis. The
ceilings are twice the estimates of the Atacamite-XBAR hand-off sheet, section
Function, and sign-off limits the synthesized cells of a level, buffers and
ties aside, to 1.5 times its ceiling.

.. table:: Levels

   =====  ==========  ============================  ==============  ========  ==========================================
   Level  Module      Instances                     Own cells       Ceiling   Macros
   =====  ==========  ============================  ==============  ========  ==========================================
   Top    xbar_top    1                             6,000 (est.)    20,000    none
   Hub    xbar_hub    u_hub                         34,000 (est.)   44,000    8 x fakeregfile_64x64, 2 x fakeram7_256x32
   Quad   xbar_quad   u_quad0 to u_quad3            20,000 (est.)   40,000    4 x fakeram_256x64 each
   =====  ==========  ============================  ==============  ========  ==========================================

The hand-off sheet estimates about 22,000 cells for the hub and 10,000 for the
top with the return spine. The landing buffers of `Tags and Landing`_ (about
7,200 flops with their selects, about 12,000 cells) must sit beside the reorder
buffers, so they are counted in the hub. The return spine is then only the
wiring and repeaters of the 32 return lanes across the channel, and the top
keeps about 6,000 cells of its own. The total of about 120,000 cells is close
to the 112,000 placed cells that the sheet expects, and the first synthesis run
in the runs record confirms or replaces each figure.

In the recorded sign-off runs (run record Sign-off graph on the built databases
at 3da0f35), synthesis gives 2,888 cells in the top, 60,913 in the hub and
22,339 in the quad. Sign-off counts 2,379, 51,881 and 20,362 of them without
buffers and ties, within 1.5 times each ceiling. The hub is larger than planned
because of its landing buffers (see `Floorplan`_).

All four quads are instances of one hardened partition with one routed
database, so the B1 change of `B1 Revision`_ is made once and taken by all
four.


Data Flow
=========

A request enters the hub at its stream's port register beside the engine pins.
The stream's address generator turns the 12-bit port address into a physical
address in sequential, interleaved or circulant order. The hash then selects
the quad, the bank in the quad and the row. The hash is a bijection, and it
spreads sequential and power-of-two strides over the quads, so interleaved
orders do not pile up in one quad.

The hub holds a credit count for each requester in each quad, equal to the
quad's queue depth Q, and sends a request only with a credit. A read also
takes a tag, which is its slot in the stream's reorder buffer. The request
then leaves on the link register of its quad.

Each quad keeps one queue of depth Q for each of the thirteen requesters. In
each cycle, each bank grants one of the queue heads that address it, and the
granted access reaches the bank one cycle later. The return mux puts each
bank's read data on the return lane of its read stream, so a quad has eight
return lanes (valid, tag, 64-bit data). A grant pops the head and sends the
credit back to the hub.

The return spine carries the 32 return lanes (8 streams from 4 quads) across
the channel into the hub. There the landing of each read stream takes up to
four returns per cycle, one from each quad, and writes one per cycle into the
reorder buffer at the address given by the tag. The reorder buffer releases
data to the response register in request order. Writes produce no return, and
the hub counts each writer's outstanding writes from the same credit pulses to
drive its ``idle`` output.


Pipeline
========

The uncontended read path is listed below with the register that each cycle
loads at its end. Cycle h0 ends at the acceptance edge n, so the response
register is loaded at edge n+12, at the end of r3, and the response is
presented at edge n+13. The top has no register on this path. The links and
return lanes pass straight through it, and ``rsp_valid`` passes only the reset
gate of `Reset Scheme`_.

.. table:: Read pipeline

   =====  =====  ===============================================  ==============================================================================
   Cycle  Level  Action                                           Register loaded at the end (module)
   =====  =====  ===============================================  ==============================================================================
   h0     hub    request transfer at the port                     port head register ``head_addr_inverted`` (``hub_read_port``)
   h1     hub    field swap and base add                          generate register ``generate_address`` (``hub_agu``)
   h2     hub    circulant step, bank hash, credit and tag check  issue register (``hub_agu``) and ``issue_ok`` (``hub_read_stream``)
   h3     hub    credit and tag taken                             link register ``req_valid`` and fields (``hub_link``)
   q0     quad   request at the quad input                        queue slot and ``head_bank`` (``quad_queue``)
   q1     quad   age compare and grant, head pop                  ``granted`` (``quad_bank``) and credit flop ``credit`` (``quad_queue``)
   q2     quad   popped entry read, bank input select             SRAM read (``sram_256x64``) and ``access_lane`` (``quad_bank``)
   q3     quad   read data at the SRAM output                     capture register ``capture_data`` (``quad_bank``)
   q4     quad   return mux onto the lanes                        return lane register ``rtn_valid`` at the west edge (``quad_return``)
   r0     hub    return at the hub input                          landing slot (``hub_landing``)
   r1     hub    landing drain                                    reorder buffer write (``regfile_64x64``) and ``filled`` (``hub_reorder``)
   r2     hub    slot read in request order, tag freed            reorder buffer read (``regfile_64x64``) and ``buffered`` (``hub_reorder``)
   r3     hub    response load                                    response register ``rsp_valid`` (``hub_reorder``)
   =====  =====  ===============================================  ==============================================================================

The hash and the checks for a credit and a free tag take h2, and their result
is held in the issue register, so the stall of a stream that lacks either
starts at a flop (``issue_ok``). The credit and the tag are taken in h3, in
which the link register is loaded. The quad's part, q0 to q4, takes 5 cycles
from its input port to its output port, which leaves 2 of the 7 cycles that
the engines' schedules allow. A return never bypasses the reorder buffer, so
the latency is fixed at the value given in the Atacamite-XBAR Interface,
section Reads and responses. A tag taken in h3 is freed when the reorder buffer
reads its slot in r2, and it can be taken again in r3.

The link registers drive the quad's queue write without a register at the
quad's input, and the quad's credit flop drives the hub's credit counter
without a register at the hub's input. Each link path is therefore one register
to register transfer across the 12 um channel.


Quad Arbitration
================

Arbitration rule
----------------

A request whose ``req_valid[r]`` is high in cycle n is written into queue r at
the end of cycle n, which is its arrival cycle. It can be granted from cycle
n+1. In each cycle, each bank b grants, among the valid queue heads whose bank
field is b, the head with the smallest arrival cycle. Equal arrival cycles go
to the lower requester number. The granted head is popped at the end of the
cycle, so the next entry of the same queue can be granted in the next cycle.

The rule is exact, and the reference model and the RTL must agree on each
grant. Each testbench run records each quad's grants as lines of cycle, bank
and requester, and the record must equal the model's for the same stimulus.
Order inside the quad has no other rule. Writes are not reordered against
reads of the same bank beyond the grant order, and a lane receives at most one
return per cycle because a queue pops at most once per cycle.

The one-cycle loop
------------------

The 0.9 rate needs back-to-back grants of one queue, so the loop is fixed at
one cycle. It runs from the head valid, bank and age fields through the
per-bank age compare, the grant and the head pop to the next head's fields,
and back. Thirteen heads, five of them carrying 64-bit write data, surround
four macros, so wire sets the loop delay. The write data is kept out of the
loop and follows the registered grant into cycle q2.

The loop is closed by placement of the heads around the arbiter and by
cycle-exact restructuring of the grant logic. SAT-based resubstitution under a
rule that timing must not get worse is one means for the grant logic (see
Generalized SAT-Sweeping for Post-Mapping Optimization, section Post-Mapping
Optimization, part Evaluating the Value of a Replacement). A cycle is never
added to the loop. In A0 the loop keeps at least 25 ps of setup slack at the
slow corner, which the B1 override spends, so the loop has at most
1,176 - 35 - 25 = 1,116 ps in A0.


Credit Loop
===========

The credit loop decides how many requests of one requester can be in flight
to one quad. Its cycles are listed below for a credit taken in hub cycle t and
a head granted at once.

.. table:: Credit loop

   =====  ===========================================================
   Cycle  Event
   =====  ===========================================================
   t      credit taken, link register loaded at the end of t
   t+1    request written into its queue at the end of t+1
   t+2    grant
   t+3    credit flop high, hub counter updated at the end of t+3
   t+4    credit usable again
   =====  ===========================================================

The loop is 4 cycles because the link has a register only on its sending side
in each direction. With Q credits, one requester sends at most Q requests to
one quad in any 4 cycles, so a stream whose addresses all fall in one quad
keeps one beat per cycle only when Q is at least 4. The hash spreads a stream
over the quads, so the usual limit is bank contention, and the depth needed
for the 0.9 rate is taken from the model's rate run with this loop exactly.

Q is the quad's parameter ``QUEUE_DEPTH``. It is planned at 4 and can be set
from 3 to 6 after the first synthesis. The rate target of 0.9 holds at depth 4
or more, and at depth 3 the Atacamite-XBAR hand-off sheet, section Function,
accepts 0.85. With registers on both ends of the link the loop would be 7
cycles, and a cycle model of the 13 streams gives about 0.86 at depth 4, which
misses the target.


Tags and Landing
================

A read stream has K = 16 tags (a 4-bit tag), so at most 16 of its reads are in
flight between the hub and the quads. The tag is the read's slot in the
stream's reorder buffer. It is taken in h3, when the read leaves for its quad,
and freed when the reorder buffer reads the slot out in r2. An uncontended read
holds its tag from h3 to r2, so 16 tags leave room for several cycles of bank
contention at one beat per cycle. K is confirmed by the model's rate run, which
frees a tag two cycles later than the RTL (Reference models, section Rate run).

A read that finds no free tag waits in the issue register (h2), with one more
read behind it in the generate register (h1) and two in the port register and
its skid entry (h0). Two reads whose slots are already free can wait in the
reorder buffer's output register and the response register. A read stream
therefore has at most
16 + 4 + 2 = 22 reads outstanding between the transfer of its request and the
transfer of its response, the figure of the Atacamite-XBAR Interface, section
Reads and responses.

Each read stream's landing holds L entries. Up to four returns arrive in a
cycle, one from each quad, and one drains into the reorder buffer in each
cycle after the cycle of its arrival. In the worst case all K reads return in
K/4 cycles, four at a time. The landing then holds 4 after the first cycle and
gains 3 in each later one, so it peaks at 4 + 3 (K/4 - 1) = 3K/4 + 1. With
K = 16 this gives L = 13. An assertion in each testbench run shows that the
landing never overflows, and a burst case returns all outstanding reads of a
stream together.

The landing costs about 8 x 13 x 69 = 7,176 flops for data, tag and valid.
The reorder buffers are the 8 register files of 64 x 64 bits, the smallest
64-bit wide register file of the kit, of which 16 words are used. The
response register holds one beat per stream.


Address Generation and Schedule Tables
======================================

Each stream's address generator takes its mode, interleave width and base from
the configuration block in the top, as static inputs. Circulant order is
available on the six decoder streams. Each of them holds its current and next
schedule entry, with their indices, in registers, and moves to the next entry
without a stall. When it moves, it fetches the entry after the new next one.
A jump to any other entry stalls the stream until that entry and its successor
are fetched.

Schedule table 0 serves streams 6 to 8 and table 1 serves streams 9 to 11.
Each table is one fakeram7_256x32 with one port, shared by the fetches of its
three streams and by register accesses. A register access is served first,
because it is rare and its acknowledge must come within a few cycles. Three
streams that each use an entry for 4 beats or more need at most three fetches
in four cycles, which the port provides.

A register write into a table must take effect for every request accepted
after its acknowledge. The write is compared, by table and index, with the
entries held by the three streams and with the fetches in flight. A held copy
with the same index is updated in the cycle of the write, and a fetch in flight
with the same index is marked, so that its returning data is replaced by the
written word. The table's acknowledge is raised only after the SRAM write and
these updates, and the register port's acknowledge follows it through the
synchronizers, so no later request can see the old word.

The table select and index come from TBL_INDEX, which is kept in the register
port front end on ``clk_reg`` and reset only by ``rst_reg_n``. They travel with
every table access across the crossing, so an access that is repeated after a
core reset reaches the same entry.


Register Port
=============

The front end on ``clk_reg`` takes the host's four-phase access. TBL_INDEX
is answered in the front end. All other accesses, ID and the unmapped
addresses included, cross to the configuration block on the ungated ``clk_core``
branch by one request and acknowledge pair of levels, each through a
two-flop synchronizer behind the synchronizer wrapper. Address, write data,
table select and index are held stable in front end registers for the whole
crossing, and the read data is held in the configuration block until the
request falls, so only the two handshake levels are synchronized.

The front end also receives ``rst_core_n`` through a reset synchronizer
on ``clk_reg``, which asserts at once and releases after two ``clk_reg``
edges. While that copy is asserted, the front end raises no ``reg_ack`` for any
address, and its request to the core stays high. The configuration block,
whose own state the core reset clears, takes the access again from the start
once the reset ends.

An acknowledge that has not yet been high at a ``clk_reg`` edge is gated by
the same copy, so ``reg_ack`` falls at once when the core reset asserts. One
flop samples the gated acknowledge at that edge and decides whether the host
has seen it. If not, the front end takes the acknowledge back at the next
edge, keeps the access active and repeats it after the reset, so a write
acknowledged by the core just before the reset is done again instead of
being reported done and lost. An acknowledge that was high at an edge is kept,
and that access is finished. A host that captured ``reg_ack`` through its
output delay while the reset was asserting can still end the access. The
front end then sees ``reg_req`` low while the access is active, marks it
withdrawn and ends its repeat without an acknowledge, so the write still
takes effect after the reset and the host's next access waits for the
repeat.

After a register reset, the front end raises a new request to the core only once
it sees the core's acknowledge low. An acknowledge left over from an abandoned
access then cannot complete a new one.

The configuration block holds CTRL, IDLE_TIME, STATUS and the STREAM registers
and drives the hub's table port. It runs on the ungated branch, so it answers
in all idle states, and a pending request counts as activity and opens the
gates before a table access.


Clocks and Modes
================

The block has two clocks and two timing modes, listed below.

.. table:: Clocks

   ==========  ========  =========  ======================================================
   Clock       func      shift      Loads
   ==========  ========  =========  ======================================================
   clk_core    850 MHz   100 MHz    hub, quads through five root gates, top core registers
   clk_reg     100 MHz   100 MHz    register port front end only
   ==========  ========  =========  ======================================================

The clocks are asynchronous to each other, and the only paths between them are
the synchronized handshake levels and the held data of `Register Port`_. In
``shift`` the ``scan_en`` port is 1 and the root gates are forced open. No
scan chain mixes the two clocks. Each partition has its own chains, which the
top connects to its scan ports, and the chains are listed in the
Atacamite-XBAR Interface, section Scan.


Timing Budgets
==============

Constraints
-----------

Setup uncertainty is 35 ps and hold uncertainty is 8 ps in both modes. Each
port is driven by a BUFx4_ASAP7_75t_R and loaded with 10 fF. The external
delays and the resulting internal budgets are listed below, where the setup
budget is the period less the external delay and the setup uncertainty.

.. table:: Port budgets

   ===============  =====  ========  ==========  ==========  ================
   Interface        Edge   Clock     Period      External    Internal setup
   ===============  =====  ========  ==========  ==========  ================
   Engine streams   west   clk_core  1,176 ps    470 ps      671 ps
   Ingest           north  clk_core  1,176 ps    645 ps      496 ps
   Register port    south  clk_reg   10,000 ps   5,000 ps    4,965 ps
   Scan (shift)     south  both      10,000 ps   5,000 ps    4,965 ps
   ===============  =====  ========  ==========  ==========  ================

The external delays are taken from the mean clock arrival at the block's
registers, because the SoC balances its engine clocks to that arrival. Every
stream input therefore goes straight into a port register beside its pin, and
every stream output comes straight from one, apart from the reset gate of
`Reset Scheme`_. The ingest budget is the tightest,
so the ingest port registers sit at the hub's north end under the ingest pins.
The minimum external delay is 0, so hold at the port registers needs the
input wire and any hold buffers to exceed 8 ps plus the skew of that register
against the mean.

Clock tree
----------

Insertion delay from the ``clk_core`` port to every register and SRAM clock
pin is at most 595 ps, and skew is at most 100 ps, through the hierarchy. The
budget is split as follows (planned).

.. table:: Clock budget split

   ==================================================  ===========  ==========
   Part                                                Insertion    Skew
   ==================================================  ===========  ==========
   Top: port, root gate, trunk to each partition pin   220 ps       40 ps
   Partition: clock pin to leaves                      300 ps       60 ps
   Reserve                                             75 ps        0 ps
   Total                                               595 ps       100 ps
   ==================================================  ===========  ==========

The top's trunk runs about 300 um from the south strip to ``u_quad0``, so it
needs a few repeater stages beyond the root gate (estimate 120 ps of wire and
repeaters, 40 ps of gate, 30 ps of port buffering). The quad trees are
identical because the quads are one database, and the hub tree is matched to
them. The top's own registers hang on an ungated branch padded to the
partitions' mean leaf arrival, because near the root they would arrive about
300 ps early. SRAM clock pins are balanced with the register leaves.

The first routed pass measured the parts below at the slow corner. The hub's
own tree is deeper than its share, because the hub is 336 um tall and holds
13,000 flops, and the trunk to ``u_quad0`` is longer than planned. The quads'
root branches are delayed to match the hub, so the total stays within 595 ps.

.. table:: Clock tree, first routed pass (slow corner)

   =======================================  ==================  ==========
   Part                                     Insertion           Skew
   =======================================  ==================  ==========
   Top: port to partition pin               182 to 331 ps       \-
   Quad: clock pin to leaves (extracted)    190 to 220 ps       30 ps
   Hub: clock pin to leaves (extracted)     314 to 381 ps       67 ps
   Partitions' mean leaf arrival (top)      524 to 539 ps       15 ps
   =======================================  ==================  ==========

On the routed hierarchy of the second build from an empty folder, the
insertion delay to every register and SRAM clock pin is at most 484.0 ps at
the slow corner and 310.5 ps at the fast corner, with skew of 69.4 ps and
52.6 ps (``make clock-tree``, run record Second build from an empty build
folder, commit 046bc19).


Reset Scheme
============

``rst_core_n`` and ``rst_reg_n`` are asynchronous at the top ports. Each goes
to a reset synchronizer in the south strip that asserts at once and releases
after two edges of its clock. The core copy is then sent through two register
stages to the partitions, whose flops all have a synchronous reset and can be
replaced by scan flops. The stream ready, ``rsp_valid`` and ``idle`` outputs
are gated beside their pins by the synchronizer output, which falls with the
pin, so no transfer is accepted from the moment the reset pin falls. The
release of that gate is a timed path from the synchronizer to the west and
north pins.

The minimum reset length of 40 ns is 4 ``clk_reg`` cycles and 34 ``clk_core``
cycles. On ``clk_reg`` the front end's synchronizer needs two edges to pass the
reset and one more for the front end's flops to take it, and one cycle is
added for the asynchronous phase of the pin. On ``clk_core`` the
synchronizer and the two distribution stages take 4 cycles, and a block that is
GATED when the reset arrives needs 2 more cycles for the idle controller to
open the root gates, which leaves about 28 cycles of margin.

After release, the partitions leave reset 4 cycles after the pin rises, and
the hub raises its ready outputs once its credit counts and tag lists are
loaded, well within the bound of the Atacamite-XBAR Interface, section Reset
pins and minimum length.


Idle and Clock Gating
=====================

The idle controller in the south strip runs on the ungated branch. It is
driven by three kinds of activity: a stream valid, the hub's busy output
(anything accepted and not finished), and a register request pending in the
core. Wake-up sampling flops beside the west and north pins register every
stream valid in each cycle on the ungated branch, and their OR is registered
once more on its way to the controller. These flops sit in a strip a few um
wide between the pins and the hub.

The controller follows the states of the Atacamite-XBAR Interface, section
Idle and Clock Gating. In HOLD it sets the hub's ``port_hold`` input, which
takes the ready outputs low from the next cycle, while the clocks still run so
that a late valid can return the block to RUN at once. Only in GATED are the
five root gates closed (one for the hub and one for each quad). WAKE keeps
``port_hold`` set until the gated clocks have run for a few cycles, so the hub
leaves its hold with settled registers.

A valid sampled at edge v reaches the controller at edge v+2. The gates pass
the clock from about v+3, WAKE ends at about v+7, and the hub's ready registers
are loaded one cycle later, which leaves a few cycles of margin against the
wake-up bound of the interface. A valid in the cycle in which the gates close
is still seen, because the sampling flops do not depend on the gates. The
root gates are ICGx1_ASAP7_75t_R cells behind the clock gate wrapper, with SE
tied to ``scan_en``.

With ``clk_core`` running and no traffic, standard-cell power must be at most
15% of its value under the sustained workload. With the gates closed, what
remains is leakage, the clock tree above the root gates, and the top's
ungated registers. The timeout is set longer than the ready-idle gaps between
sectors, so the clock stays up there and no wake-up latency is paid within a
sector. The idle run of the testbench gives the activity for this figure, and
the project's own script compares it with the workload run.


Floorplan
=========

Die and partitions
------------------

The die is a rectangle near 1.5:1. The hub is a full-height column on the
west, with the engine ports on its west side. The four quads form a column
east of it with ``u_quad0`` at the north, each with its west edge facing the
hub across a channel of at most 12 um. A south strip holds the register port
front end, the root gates, the idle controller and the reset synchronizers.
The ingest pins are on the north edge above the hub.

The sizes are derived from cell counts and macro areas, using an average
standard-cell area of 0.14 um² (a fifth of the cells being scan flops of
0.36 um² and the rest logic of about 0.085 um², estimate) and 0.18 um² in the
hub, where flops are about a third of the cells.

.. table:: Partition areas (estimates)

   =====  ===========  ==============  ============  ===========  ============  ===============
   Block  Cells        Cell area       Macro area    Utilization  Area          Size
   =====  ===========  ==============  ============  ===========  ============  ===============
   Quad   20,000       2,800 um²       2,809 um²     48%          11,690 um²    155 x 75 um
   Hub    34,000       6,120 um²       2,575 um²     52%          16,720 um²    50 x 336 um
   =====  ===========  ==============  ============  ===========  ============  ===============

The macro areas are 4 x 16.72 x 42.0 um in a quad, and 8 x 8.36 x 28.0 um plus
2 x 8.36 x 42.0 um in the hub. The quad's shape follows from the die's aspect
ratio. With a quad of width w and height h, the die is about 72 + w wide (a
5 um pin strip, the 50 um hub, the 12 um channel and a 5 um margin) and
4h + 46 tall (three 12 um channels and a 10 um south strip). Setting the ratio
to 1.5 with wh = 11,690 um² gives w = 157 and h = 74, rounded to 155 x 75 um.
The die is then about 227 x 346 um, rounded to 230 x 346 um, and the hub's
height equals the quad column's 4 x 75 + 3 x 12 = 336 um.

The first placements replaced these estimates, as recorded in the runs record
(Quad: first placement at full size, and Hub: first placement and global
route). The hub synthesizes to about 61,000 cells, most of them in the eight
landing buffers, and its first global route, on a die 77.3 um wide and 336 um
tall, had no overflow. Scan flops then raised the cell areas that the
floorplans size at their starting utilizations to 3,362 um² in a quad and
10,801 um² in the hub, with the macro areas above.

The outline is derived again from these areas, as below. With q rows of
0.27 um in a quad's core and a margin of 0.54 um on each side, a quad is
0.27q + 1.08 um tall and the quad column 4(0.27q + 1.08) + 36 um. The quad's
core width follows from 12,856 um² (48%) over its core height, and the hub's
from 25,723 um² (52%) over the column's. The top adds a 4.6 um west pin strip,
a hub channel of about 10 um and a 1 um east margin to the widths, and a south
strip of about 10.3 um, a 1 um halo and a 4 um north strip to the column's
height. The ratio is 1.50:1 at q = 296.

.. table:: Outline from the scan-inserted areas

   =====  ===============  ===========  ====================  =============
   Block  Core area        Utilization  Die                   Die area
   =====  ===============  ===========  ====================  =============
   Quad   12,856 um²       48%          162.0 x 81.0 um       13,122 um²
   Hub    25,723 um²       52%          72.8 x 359.9 um       26,199 um²
   Top    \-               \-           250.3 x 375.8 um      94,070 um²
   =====  ===============  ===========  ====================  =============

The hub channel is then 9.86 um and the gaps between the quads 11.97 um. The
specification's die-area goals of 13,260 um² for the quad, 24,570 um² for the
hub and 91,680 um² for the top were set from the hub's cell area before scan
insertion (72.4 um wide at 336 um). The scan-inserted hub needs 26,199 um² at
52%, so even this outline is larger than the hub's and the top's goals. The
outline as built is given in `Built outline`_.

Quad
----

The fakeram pins are all on the west edge of the macro on M4, so they must be
reached horizontally and the macros stay in R0 or MY. The four banks form two
face-to-face pairs in the east part of the quad, against its north edge. In
each pair the west bank is in MY and the east bank in R0, so both pin edges
face one shared channel of about 10 um, which holds the two banks' input
select and capture registers. A pair is then about 2 x 16.72 + 10 = 43 um
wide, and the two pairs take about 90 um with halos. The queues and the
arbiter fill the remaining 65 um between the link pins and the banks, with the
return mux and lane registers along the west edge. Placement room is kept
beside the arbiter for the B1 change. No spare cells are placed, because the
B1 change adds its own cells and legalizes them beside their loads.

The quad's link pins are on its west edge on M4 and M6. They number 495
request inputs (13 valid, 26 bank, 104 row, 32 tag and 320 write data bits),
13 credit outputs and 552 return outputs (8 valid, 32 tag and 512 data bits).
Using every other track on both layers, the 75 um edge gives about 780 M4 and
585 M6 positions, so the 1,060 link pins fit with clock, reset and scan pins
added.

Hub
---

The hub is divided along its height into four engine sections, each facing
one quad. Each section holds its engine's port registers and address
generators by the west pins, the reorder buffers and landings of its read
streams in the middle, and the link section of the quad that it faces at the
east edge. The decoder sections also hold their schedule table. The register
files and tables are in MY, with their pins facing east toward the landings,
and they are kept clear of the middle of the hub's height. The east edge
carries 4 x 1,060 link pins, opposite the matching pins of each quad, and the
configuration and table ports of the hub are on its south edge.

The all-to-all wiring between the streams and the quads runs along the hub's
height. Across its middle it carries each stream's request bus once (8 read
buses of 17 bits and 5 write buses of 77 bits, 521 wires), up to 52 credit
wires, and for each read stream the two return lanes of the quads on the far
side (16 x 69 = 1,104 wires), about 1,700 signals in all. The top cannot help,
because its M7 cannot reach the partitions' edge pins from above them, and it
routes vertically only in the 12 um channel. The vertical layers in the hub
are M3 (36 nm pitch) and M5 (48 nm pitch), 48.6 tracks per um, of which about
60% are usable after supply straps, pin access and macro blockage. At about
29 tracks per um the wiring needs about 59 um of hub width against the 50 um
above. This is the main floorplan risk. The hub starts at 52%, and its first
global route decides the width. If it overflows along the height, the hub is
widened, to about 60 um if needed, which keeps the die near 1.45:1, and the
utilization that routes is recorded against the starting figure. On the 1.5:1
outline it did overflow, and the width that routes is given in
`Built outline`_.

Pins and orientation
--------------------

The pin edges of the top follow the data flow, as listed below.

.. table:: Pin edges of the top

   ===========================================  =====  =====
   Ports                                        Edge   Pins
   ===========================================  =====  =====
   Engine streams (8 read, 4 write)             west   956
   Ingest                                       north  79
   Clocks, resets, register port and scan       south  112
   ===========================================  =====  =====

All macros are placed in R0 or MY. The wake-up sampling flops sit in the strip
between the west and north pins and the hub.

Built outline
-------------

The quads are built as derived. At 52% of its scan-inserted cell area the hub's
core was 71.7 um wide. Its first global route on the taller column did not
converge, and one pass of the router left 37,495 edges over on M3 and M5, in
the landings and link sections of the east half over most of the hub's height
(run record Outline at 1.5:1 and the hub's first route, flow of commit
1836d42). The wires that run along the hub cross every horizontal cut of it,
so their demand per micron of width does not fall with a taller hub. The hub
therefore keeps the 76.8 um core of its first routed pass, which routes, at
48.7% utilization at the floorplan against the 52% target, and the top
widens with it. Both misses are listed in the project's pending list. The
built outline is compared with the derived one below.

.. table:: Derived and built outline

   ======================  ================  ================  ====================================================
   Item                    Derived           Built             Run, commit
   ======================  ================  ================  ====================================================
   Quad die                162.0 x 81.0 um   162.0 x 81.0 um   Outline at 1.5:1 and the hub's first route, 1836d42
   Hub core width          71.7 um           76.8 um           Outline at 1.5:1 and the hub's first route, 1836d42
   Hub die                 72.8 x 359.9 um   77.9 x 360.0 um   Sign-off graph on the built databases, 3da0f35
   Top die                 250.3 x 375.8 um  255.5 x 375.6 um  Top route on the routed hub, 1.5:1, 9c430b2
   Top aspect ratio        1.50:1            1.47:1            Top route on the routed hub, 1.5:1, 9c430b2
   Hub channel             9.86 um           9.97 um           ``make check-channels``, 046bc19
   Gaps between quads      11.97 um          11.93 um          ``make check-channels``, 046bc19
   ======================  ================  ================  ====================================================

The die-area goals of the hub and the top are not met. The goals were set from
the hub's cell area before scan insertion, and the hub's vertical wiring sets a
wider core than its cell area does. The die areas that sign-off measures are
listed below against the goals (run record Sign-off graph on the built
databases at 3da0f35, on the databases of the build of 046bc19). The two goals
that are not met stay listed as open.

.. table:: Die area against the goals

   =====  ============  ==============  ============
   Level  Goal          Sign-off        Against goal
   =====  ============  ==============  ============
   Quad   13,260 um²    13,122 um²      met
   Hub    24,570 um²    28,032.5 um²    +14.1%
   Top    91,680 um²    95,948.4 um²    +4.7%
   =====  ============  ==============  ============


Power Grid
==========

The partitions place their rails and straps on M1 to M6 only. Cell rails are on
M1 and M2, vertical straps on M5 and horizontal straps on M6, and the macros'
M4 supply pins are reached from the M5 straps. The top places straps on M1 to
M7, and its M7 straps run across the partitions and connect to their M6
straps. The top's M7 straps are the block's supply pins, and the SoC grid feeds
them from above, as the Atacamite-XBAR Integration Notes, section Supplies and
Feed Points, require.

The block's IR analysis is static and holds every supply pin shape of a level
at its ideal supply over its whole length. In the sign-off runs these are 47
M7 shapes per rail at the top, 71 M6 shapes per rail in the hub and 15 in the
quad (run record Sign-off graph on the built databases at 3da0f35). The
analysis does not see the SoC's feed points, so the drop along an M7 strap
between two of them is not part of the sign-off's figures. The project's own
check solves the top again with sources only where M8 straps at a pitch of
10 um cross the M7 straps, and the top then stays within its share, as the
Atacamite-XBAR Integration Notes, section Supplies and Feed Points, give.

Static IR drop is at most 2% per rail. The drops of the levels add, so the
limit is shared as 1% in each partition and 1% in the top. Sign-off states
each drop as a share of 0.70 V, the typical corner's supply at which it takes
the workload's power, so each share is 7.0 mV. Every level's measured drop is
also within 1% of the slow corner's 0.63 V (6.3 mV), the largest being the
top's 5.0 mV on VDD in the same sign-off runs. Strap widths and pitches are set
by each level's IR run against its share. For IR the macros count as follows
(estimates of the Atacamite-XBAR hand-off sheet, section Targets).
Standard-cell power comes from the sustained workload's activity.

.. table:: Macro power for IR (estimates)

   ===================  ======  ========  ==========  ==========
   Macro                Count   Each      Per level   Total
   ===================  ======  ========  ==========  ==========
   fakeram_256x64       16      2.0 mW    8 mW/quad   32 mW
   fakeregfile_64x64    8       1.5 mW    12 mW hub   12 mW
   fakeram7_256x32      2       1.0 mW    2 mW hub    2 mW
   ===================  ======  ========  ==========  ==========

The SRAM models are abstract, so the power and IR figures that rest on them are
estimates.


Threshold Voltage Mix
=====================

The design is built from RVT cells. LVT and SLVT cells can be used by timing
repair, where the quad's loop and the port paths are the expected users. SLVT
cells are at most 25% of the cells at every level, both to limit leakage,
which counts against the idle power target, and to keep hold fixing
predictable.


B1 Revision
===========

A0 is the frozen design and B1 is its one functional ECO, for the B1
stepping's faster ingest. Both revisions ship, and they differ only in the
quad's arbitration.

Ingest override
---------------

In B1 each quad has an ingest flag, a register loaded at the end of every
cycle. It is set when the quad's ingest queue (requester 12) held three or
more entries in that cycle, counted before the cycle's pop and queue write.
In the next cycle, if the flag is set and the ingest head is valid, the ingest
head wins its bank over every other head, whatever their arrival cycles. The
other banks keep the age order, and with the flag clear the rule of
`Arbitration rule`_ holds unchanged, so the ingest head still loses every tie.
No queue is reordered within itself, so each stream's own requests are granted
in request order in both revisions.

The flag is registered to keep the occupancy compare out of the one-cycle
loop, so it follows the queue one cycle late. The override starts in the cycle
after the queue first holds three entries, and it still acts in the cycle
after the queue has fallen to two.

The table below follows one bank through the longest override at queue depth
4. Four requests of other streams reach the bank in cycle a-1, a fifth
request X of another stream in cycle a, and the ingest sends four writes to
the bank in cycles a to a+3. Held is the number of ingest entries in the queue
during the cycle.

.. table:: Longest override at one bank (queue depth 4)

   =====  ====  ====  ==========================================
   Cycle  Held  Flag  Grant at the bank
   =====  ====  ====  ==========================================
   a      0     0     first of the four older requests
   a+1    1     0     second older request
   a+2    2     0     third older request
   a+3    3     0     fourth older request
   a+4    4     1     ingest, X passed
   a+5    3     1     ingest, X passed
   a+6    2     1     ingest, X passed
   a+7    1     0     X
   a+8    1     0     ingest
   =====  ====  ====  ==========================================

Wait behind the override
------------------------

At the built queue depth of 4, an older head loses its bank to the override
in at most 3 cycles in a row. If it is still the oldest head at its bank, it
is granted in the next cycle. The bound follows from the credit loop. While
the flag is set, the ingest head is valid and is granted in every cycle. If
the flag is set in cycles n and n+1, the ingest is granted in both. At the
start of n+2 the credit of the grant in n+1 is in the quad's credit flop, and
the credit of the grant in n is in the hub's credit counter (see
`Credit Loop`_). The queue then holds at most 4 - 2 = 2 entries in n+2, and
the flag is clear in n+3. A run of the flag therefore lasts at most 3 cycles,
and the table above reaches this bound.

A head that is not yet the oldest at its bank can lose the bank to several
runs of the override while older heads are served. Every run ends in a cycle
of age order, in which the oldest head at the bank is granted, so no request
is starved.

The argument needs only that a returned credit is used no sooner than the
cycle after its pulse, so the bound also holds for the quad testbench, which
sends one cycle sooner than the hub. It does depend on the depth. While the
ingest is granted and the hub sends in every cycle, the ingest queue holds
Q - 3 entries. At depth 6 these are three, the flag stays set for as long as
the ingest keeps sending, and an older head at the ingest's bank can starve
(case N3 of the Atacamite-XBAR Design Review). The bound of 3 cycles must be
derived again before B1 is built at another depth.

Model check
-----------

The Murphi model ``quad_pipe_b1`` steps one quad cycle by cycle at queue depth
4 with the flag threshold of 3. It holds the ingest with its whole credit loop
(hub counter, link register, queue and credit flop), two more requesters
standing for any two of requesters 0 to 11, one bank arbitrated exactly and
the other three banks as one bank at which a head may be granted in any cycle,
as older heads of the requesters left out would decide, except that a flagged
ingest head always is. It checks that every grant at the observed bank goes to
the oldest head there or to the flagged ingest head, that the override passes
the oldest head there in at most 3 cycles in a row, whichever head that is,
that no ingest request meets a full queue, that the ingest's credits always
add up to Q, and that no state is stuck. The results are listed below.

.. table:: Model check of the B1 arbitration

   ============================  ========================  =========  =====  ====================================
   Model                         Size                      States     Time   Result
   ============================  ========================  =========  =====  ====================================
   ``quad_pipe_b1``              Q = 4, threshold 3        2,762,116  155 s  no error, bound of 3 cycles reached
   ``quad_pipe_b1`` at depth 6   Q = 6                     51,109     3 s    oldest head passed 4 cycles in a row
   ============================  ========================  =========  =====  ====================================

The model leaves out the credit loops of requesters 0 and 1, which may write
a request whenever their queue has room. This admits every arrival pattern
that their credits allow and more. The other ten requesters are left out,
their effect at the other banks being covered by the free grants there, so
only two requesters meet the ingest at the observed bank. Rows, write data
and return lanes are left out as well, since the data path is the same in both
revisions and is checked by ``quad_pipe`` at depth 3 with the flag. Two
choices were made for the model. Equal arrival cycles are ranked by
requester number, since the lower requester always wins the tie, and the flag
is taken from the occupancy before the cycle's pop and write, as in the RTL.

At depth 6 the checker finds a trace of 10 cycles in which the ingest queue,
filled beyond four entries, keeps the flag set for 4 cycles in a row, and the
override passes the oldest head at the bank in each of them. Requesters 0 and
1 hold two entries each in that run, so that the search reaches the trace
within the time limit. Testbench case: the B1 quad bench built at depth 6 stops
on its wait check.

ECO
---

The A0 RTL and scripts stay as they are, so the A0 database can always be
rebuilt. The change is an RTL patch for the model and the testbench, applied
to a copy, and a Tcl ECO on the quad's routed database that all four instances
take. The ECO adds or moves at most 300 cells per quad, leaves the clock tree,
the hub and the top unchanged, hangs the new flop on an existing clock leaf and
stitches it into an existing scan chain. The override adds a gate level in
the loop, which the 25 ps kept in A0 pays for.

The flag has no reset. The ingest queue is empty in the first cycle after a
reset, so the flag is clear again by the time an ingest head can be valid, and
while the ingest head is not valid the flag does not reach any grant.

B1 verification
---------------

B1 is verified on a copy of the sources with the RTL and testbench patches
applied. The grant trace of every quad and top testbench run must equal the B1
model's, and every A0 run must still equal the A0 model's. Each comparison is
run once against the other revision's sources, where it must fail. The quad
testbench adds three B1 runs: b1_flag (two ingest entries never set the flag,
three do, and the cycles in which it sets and clears), b1_override (four
ingest writes pass an older head of each of requesters 0 to 11 for 3 cycles)
and b1_wait (sustained ingest traffic against every other requester on one
bank, then on all). In every B1 quad run the testbench fails if an oldest head
loses its bank to the override in more than 3 cycles in a row. The top
testbench's fence run adds eight B1 cases, two per quad. An older read of a
word waits at a bank held busy by other reads while the ingest writes that
word, and the read must return the old word after two ingest writes and the
new one after three.

The results of the B1 runs are listed below.

.. table:: B1 testbench results

   ================================================================  ============================
   Check                                                             Result
   ================================================================  ============================
   Grant traces of 12 top and 11 quad runs against the B1 model      equal, 2,865 override grants
   Grant traces of 12 top and 8 quad runs against the A0 model       equal
   A0 comparison on the B1 sources                                   rejected
   B1 comparison on the A0 sources                                   rejected
   Quad testbench at depth 6, run b1_wait                            rejected by the wait check
   Longest run of the override against one oldest head               3 cycles
   Slowest stream in the sustained workload                          99.5% (A0 99.5%)
   Slowest stream in the model's rate run, engine orders             97.8% (A0 97.8%)
   ================================================================  ============================

In the sustained workload the override passes an older head only twice, so
its rate says little about the override. The quad runs b1_wait and saturate,
with 497 and 360 override grants, hold the ingest queue full for long periods.


Verification
============

A cycle-exact reference model of the quad and a transaction model of the whole
crossbar come before the RTL, and the credit link and the in-order return are
model-checked at the smallest size at which requests collide. The kit's SRAM
models are not used, because two of them merge new data into the old word and
the register file's model has the wrong ports. The project's own models follow
the Liberty pin lists and overwrite the word.

The top-level testbench is self-checking and written from the Atacamite-XBAR
Interface. Its runs include the sustained workload that measures the rate and
gives the activity for power, the idle run, each reset alone and together in
mid-traffic and at its minimum length, and each idle transition. Each run
also records the grant trace of each quad for comparison with the model.
