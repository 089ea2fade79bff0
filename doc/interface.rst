========================
Beverley-EBCOT interface
========================

The block ``ebcot`` takes quantized coefficients from the wavelet stage and
sends coded bytes and truncation records toward the tier-2 packetizer, all on
``clk_core``. Its register ring runs on ``ring_clk``, which is asynchronous to
``clk_core``. Each port belongs to one of these two clock domains, except the
scan ports.

.. list-table:: Parameters of ``ebcot``
   :header-rows: 1
   :widths: 20 15 65

   * - Parameter
     - Default
     - Meaning
   * - ``NUM_CODERS``
     - 4
     - Number of coders, 3 to 5
   * - ``RING_NODE``
     - 7'h01
     - Node address of the block on the register ring (7 bits)

The RTL describes two revisions of the block. Revision A0 is the default, and
the define ``EBCOT_REVISION_A1``, given to the RTL and to the testbench alike,
selects revision A1. They differ only as the register ring's section says.


Ports
-----

The clock column names the domain of a port, core for ``clk_core`` and ring for
``ring_clk``. The reset column gives the value of an output while its domain is
in reset. Outputs marked "held" have no reset and carry no meaning while the
valid signal beside them is 0.

.. list-table:: Ports
   :header-rows: 1
   :widths: 17 6 7 11 8 51

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     - Core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     -
     -
     - Core reset, low active
   * - ``wv_valid``
     - in
     - 1
     - core
     -
     - Beat valid
   * - ``wv_ready``
     - out
     - 1
     - core
     - 0
     - Beat can be accepted
   * - ``wv_data``
     - in
     - 64
     - core
     -
     - One stripe column of four samples
   * - ``wv_first``
     - in
     - 1
     - core
     -
     - First beat of a code-block
   * - ``wv_tag``
     - in
     - 16
     - core
     -
     - Code-block tag, sampled on the first beat
   * - ``wv_band``
     - in
     - 2
     - core
     -
     - Band (0 LL, 1 HL, 2 LH, 3 HH), sampled on the first beat
   * - ``wv_weight``
     - in
     - 16
     - core
     -
     - Distortion weight (unsigned), sampled on the first beat
   * - ``wv_group_end``
     - in
     - 1
     - core
     -
     - This code-block is the last of its group, sampled on the first beat
   * - ``t2_valid``
     - out
     - 1
     - core
     - 0
     - Tier-2 word valid
   * - ``t2_ready``
     - in
     - 1
     - core
     -
     - Tier-2 word accepted
   * - ``t2_data``
     - out
     - 32
     - core
     - held
     - Coded bytes, first byte in [31:24]
   * - ``t2_tag``
     - out
     - 16
     - core
     - held
     - Tag of the code-block that the word belongs to
   * - ``t2_last``
     - out
     - 1
     - core
     - 0
     - Last word of the code-block
   * - ``t2_bytes``
     - out
     - 3
     - core
     - held
     - Number of valid bytes in ``t2_data`` (1 to 4)
   * - ``tr_valid``
     - out
     - 1
     - core
     - 0
     - Truncation record word valid
   * - ``tr_ready``
     - in
     - 1
     - core
     -
     - Truncation record word accepted
   * - ``tr_data``
     - out
     - 32
     - core
     - held
     - Truncation record word
   * - ``tr_last``
     - out
     - 1
     - core
     - 0
     - Second and last word of a record
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Ring clock, 20 MHz
   * - ``ring_rst_n``
     - in
     - 1
     -
     -
     - Ring reset, low active
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     -
     - Ring word in valid
   * - ``ring_in_first``
     - in
     - 1
     - ring
     -
     - Word is the header of a message
   * - ``ring_in_data``
     - in
     - 16
     - ring
     -
     - Ring word in
   * - ``ring_in_ready``
     - out
     - 1
     - ring
     - 0
     - Node accepts a word
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - 0
     - Ring word out valid
   * - ``ring_out_first``
     - out
     - 1
     - ring
     - 0
     - Word is the header of a message
   * - ``ring_out_data``
     - out
     - 16
     - ring
     - held
     - Ring word out
   * - ``ring_out_ready``
     - in
     - 1
     - ring
     -
     - Next node accepts the word
   * - ``scan_en``
     - in
     - 1
     -
     -
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     -
     - Scan mode
   * - ``scan_in``
     - in
     - 9
     -
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 9
     -
     - 0
     - Scan chain outputs

Each input port goes straight into a register and each output port comes
straight from a register, apart from the scan multiplexer of that register.
The exceptions are ``t2_ready``, ``tr_ready`` and ``ring_out_ready``, which
drive the load enable of their registered output stage directly.


Handshakes
----------

The wavelet input, the tier-2 and truncation outputs and both sides of the
ring use one valid/ready handshake. A transfer happens at a rising edge of the
interface's clock at which valid and ready are both 1. The sender raises valid
without waiting for ready, and valid never depends combinationally on ready.
Once valid is high, the sender holds valid and all data and sideband signals
of the interface stable until the transfer. A reset of the sender drops valid
at once. The wavelet source may also drop ``wv_valid`` or replace its word while
the core is in reset. The receiver may raise and lower ready in any cycle. These
rules bind the block's neighbours on its inputs as well.

Because ``t2_ready``, ``tr_ready`` and ``ring_out_ready`` act on the load enable
of the output registers, the block can present a new word in the cycle after
each transfer. A truncation or ring link that stays ready moves one word per
cycle while the block holds words to send. A tier-2 link that stays ready takes
at most m + 2 cycles for each segment of m words in the merge FIFO, because the
output stage reads each segment's header and words through a three-cycle read.


Wavelet input
-------------

A code-block arrives as exactly 256 beats, with ``wv_first`` set on beat 0 only.
Beat k carries stripe ``s = k / 32`` and column ``c = k mod 32`` of the
32x32 code-block, so the stripes follow each other from top to bottom and the
columns of a stripe from left to right.

.. list-table:: Beat format
   :header-rows: 1
   :widths: 25 75

   * - Bits of ``wv_data``
     - Content
   * - [15:0]
     - Row 0 of the stripe, sample row 4s
   * - [31:16]
     - Row 1, sample row 4s + 1
   * - [47:32]
     - Row 2, sample row 4s + 2
   * - [63:48]
     - Row 3, sample row 4s + 3

Each 16-bit sample is sign-magnitude, with the sign in bit 15 and the magnitude
in bits [14:0]. A sample with magnitude 0 is zero whatever its sign bit.
``wv_tag``, ``wv_band``, ``wv_weight`` and ``wv_group_end`` are taken with
beat 0 and ignored on the other beats.

The source sends the 256 beats of a code-block as one burst, with ``wv_valid``
low for no more than a few cycles inside it, because the chosen coder waits
until its code-block is loaded. The block accepts gaps of any length, at a
lower chip rate. ``wv_ready`` can also be low for up to four cycles in a row
inside a code-block. Before beat 0 of a code-block it is low in the following
cases only, and it rises within eight cycles after none of them holds:

* The core is in reset, or does not yet hold a configuration after its reset.
* No coder is both idle and enabled.
* For up to two cycles after the core takes a changed ENABLE or BUDGET.
* The code-block would open a group whose hull bank is not yet free. Group g
  waits until all truncation records of group g - 2 have been accepted.

A ``wv_first`` on any beat other than beat 0, or a code-block cut short by
another ``wv_first``, is outside this specification and its result is not
defined. While the core is in reset the source may drop ``wv_valid`` or replace
its word, and after the reset it starts again with beat 0 of a code-block.


Tier-2 output
-------------

A code-block with at least one pass sends its ``L_final`` codeword bytes on the
tier-2 link as ``W = ceil(L_final / 4)`` words. Word w (0 to W-1) carries bytes
4w to 4w+3 of the codeword, the first of them in [31:24]. ``t2_bytes`` is 4 on
every word except the last, which carries ``L_final - 4(W-1)`` bytes (1 to 4)
counted from [31:24] downward. The unused low-order bytes of the last word are
0. ``t2_tag`` carries the code-block's ``wv_tag`` on every word,
and ``t2_last`` is 1 on the last word only. A code-block with no passes sends no
words.

The words of one code-block are sent in order. Words of code-blocks from
different coders interleave, and the stream changes from one code-block to
another only at segment boundaries. A segment holds one to four words of one
code-block. The order in which code-blocks start and end on the tier-2 link is
free and need not follow the load order. A receiver separates the code-blocks by
``t2_tag``, so code-blocks that are in flight together need distinct tags. The
block itself does not check tags.


Truncation output
-----------------

Each code-block gets one truncation record of two words, including a
code-block with no passes. Records leave in load order. A group's records are
sent after its rate search, and the group's hull bank becomes free when the
second word of its last record is accepted. On a link that stays ready, the
two words of a record leave in consecutive cycles, and each later record of a
group leaves at most max(n, 1) + 6 cycles after the first word of the record
before it, n being the pass count of its code-block. Bits not listed are 0.

The tier-2 receiver takes words without waiting for truncation records. The
records need every code-block of the group coded, and a coder stops while its
words are not taken.

.. list-table:: Truncation record
   :header-rows: 1
   :widths: 12 12 12 64

   * - Word
     - ``tr_last``
     - Bits
     - Content
   * - 0
     - 0
     - [31:16]
     - Code-block tag
   * -
     -
     - [13:8]
     - Passes included, which is the pass number k of the chosen hull point,
       or 0 if none
   * -
     -
     - [3:0]
     - Most significant bit-plane (msb), 0 for an all-zero code-block
   * - 1
     - 1
     - [15:0]
     - Included length ``L_k`` in bytes, or 0 if no pass is included

The chosen point, ``L_k`` and msb are defined in the design specification under
Rate search, Pass records and hull banks, and Code-block coding.


Register ring
-------------

A ring message is two words. The header word has ``ring_in_first`` set and the
data word has it clear.

.. list-table:: Ring message
   :header-rows: 1
   :widths: 16 14 70

   * - Word
     - Bits
     - Content
   * - Header
     - [15]
     - 1 for a write, 0 for a read
   * -
     - [14:8]
     - Node address
   * -
     - [7:0]
     - Register address
   * - Data
     - [15:0]
     - Value written, or the value read on the way out

Each word taken from ``ring_in`` is forwarded on ``ring_out`` in order, with
its first marker. The node handles each word, in order, at an edge from the one
at which it is taken to the one at which it is sent on ``ring_out``. A write
addressed to this node (node address equal to ``RING_NODE``) updates the
register when its data word is handled, and the message is forwarded unchanged.
A read addressed to this node forwards the header and replaces the data word
with the register's value taken when the data word is handled. Messages for
other nodes are forwarded unchanged. A write to a read-only register or to an
unused address changes nothing.

A header word always starts a new message. A header that arrives while the node
is waiting for a data word ends the earlier message, which writes nothing. A
data word that does not follow a header writes nothing. The words of a broken
message are forwarded unchanged like any other word.

``ring_in_ready`` is low while the ring is in reset and for the first two
rising edges of ``ring_clk`` after ``ring_rst_n`` rises, and no word is taken
then. It is also low while the node cannot store another word because
``ring_out`` is not being taken, and low for no other reason. Once it has risen
after a ring reset, it is high whenever ``ring_out_ready`` was high at the three
edges before. ``ring_out`` holds its word until ``ring_out_ready`` takes it.

.. list-table:: Registers of the node
   :header-rows: 1
   :widths: 8 16 8 22 46

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0xEB00 + 16 * REVISION + ``NUM_CODERS``
     - [3:0] ``NUM_CODERS``. [7:4] REVISION, 0 in revision A0 and 1 in
       revision A1. [15:8] 0xEB.
   * - 0x01
     - ENABLE
     - RW
     - ``2^NUM_CODERS - 1``
     - [``NUM_CODERS``-1:0] coder enables. Higher bits read 0 and ignore
       writes.
   * - 0x02
     - BUDGET
     - RW
     - 0xFFFF
     - [15:0] group byte budget
   * - 0x03
     - STATUS
     - RO
     - 0
     - [0] the core holds a configuration. [1] at least one group has
       finished since the core's reset. [2] TRUNCATED (revision A1, reads 0
       in A0): the last finished group's selected threshold ``t*`` was above
       0. Higher bits read 0.
   * - 0x04
     - GROUP
     - RO
     - 0
     - [15:0] number of the last finished group
   * - 0x05
     - GROUP_BUDGET
     - RO
     - 0
     - [15:0] budget that the group used
   * - 0x06
     - GROUP_TOTAL
     - RO
     - 0
     - [15:0] bytes selected for the group

Other addresses read 0 and ignore writes. With four coders ID reads 0xEB04 in
revision A0 and 0xEB14 in revision A1, and ENABLE resets to 0x000F. STATUS,
GROUP, GROUP_BUDGET and GROUP_TOTAL are the ring's copies of the core's status.
A group's status is set in the core at the ``clk_core`` edge after the one at
which the group's last truncation word is accepted.

TRUNCATED is set with the rest of a group's status. It is 1 when the group's
``t*`` is above 0, that is when ``total(0)`` exceeded the group's budget and at
least one of its code-blocks left out a hull point, and 0 for a group with
``t*`` equal to 0. It reads 0 after the core's reset until a group with ``t*``
above 0 finishes (design specification, section Rate search).

Revision A1 is a metal-only change of revision A0. It differs from A0 only in
ID[7:4] and STATUS[2]; every other port, register and bound of this document
holds for both.


Crossing between the ring and the core
--------------------------------------

ENABLE and BUDGET cross from the ring to the core together, as one
configuration word. The core's status (STATUS bits, GROUP, GROUP_BUDGET and
GROUP_TOTAL, and in revision A1 TRUNCATED) crosses from the core to the ring as
one status word. Each crossing
is a four-phase handshake that repeats without pause. The sender loads its
holding register, which has no reset, and then raises its request. The receiver
synchronizes the request through two flip-flops, captures the word and raises
its acknowledge. The sender synchronizes the acknowledge, lowers the request
and waits for the acknowledge to fall, and the receiver lowers the acknowledge
when it sees the request low. The word stays stable while the request is high.

.. list-table:: Crossing latency
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Bound
   * - Ring write to the value used by the core, from the transfer of the
       data word on ``ring_out``
     - 40 ``ring_clk`` cycles
   * - Core status change to the value read on the ring
     - 40 ``ring_clk`` cycles
   * - First configuration after a core reset, from the release of the
       later of the two resets
     - 40 ``ring_clk`` cycles

The bounds count whole ``ring_clk`` cycles. A read whose data word is taken 40
cycles or more after a status change returns the new status, and a first beat
offered 40 cycles or more after a write's data word leaves on ``ring_out`` meets
the new enables and budget.

One transfer takes about eight ``ring_clk`` cycles, and a write that just
misses a transfer waits for the next one, so about 16 cycles are needed. The
bound leaves room for the node's own stages.


Resets
------

Both resets are low active. Each asserts asynchronously, so the outputs of its
domain take their reset values without a clock edge, and each is released
through a two-flop synchronizer on its own clock. Both clocks run while a reset
is asserted. In scan mode the internal resets follow the pins directly, so
with ``scan_mode`` at 1 a domain leaves reset at the first edge after its pin
rises, and an empty node raises ``ring_in_ready`` at the first ``ring_clk``
edge after ``ring_rst_n`` rises instead of the third.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 22 39 39

   * -
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - Cleared
     - Loader, coders, hull, rate search, merge and output stages. Group
       numbering restarts at 0 and STATUS bits 1 and 2 are cleared.
     - Ring node and register file, which return to their reset values.
   * - Kept
     - Ring registers and ring traffic. SRAM contents become undefined and
       are not used.
     - The core's configuration and all core traffic, until the next
       configuration word brings the reset values.
   * - Ports during reset
     - ``wv_ready``, ``t2_valid`` and ``tr_valid`` are 0, also for a word that
       was offered and not yet taken. ``t2_ready`` and ``tr_ready`` are
       ignored.
     - ``ring_in_ready`` and ``ring_out_valid`` are 0, also for a word that
       was offered and not yet taken. ``ring_out_ready`` is ignored.
   * - Lost
     - Everything in flight in the core, including a partly loaded code-block,
       code-blocks being coded, words in the merge FIFO and records of groups
       not fully sent.
     - Words inside the node. A message cut by the reset is broken and writes
       nothing.
   * - After release
     - The core waits for a configuration word, and ``wv_ready`` stays low
       until it holds one. Within the crossing bound GROUP, GROUP_BUDGET and
       GROUP_TOTAL read 0 on the ring and STATUS bits 1 and 2 read 0. STATUS
       bit 0 reads 1 within the crossing bound after the core takes its first
       configuration, and may read either value before.
     - ``ring_in_ready`` stays low for two ``ring_clk`` edges. Within the
       crossing bound the core receives ENABLE and BUDGET at their reset
       values, and the ring's status copies are refreshed from the core.

When both resets are asserted together, each clears its own domain as above,
and the core takes the ring's reset values with its first configuration word.
The two releases may come in either order.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 30 30 40

   * - Reset
     - Minimum low time
     - In time
   * - ``rst_n``
     - 24 ``clk_core`` cycles
     - 209 ns
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - 200 ns
   * - Both together
     - Each its own minimum
     -

``rst_n`` has to clear the status handshake, whose far side runs on
``ring_clk``. The ring needs up to three ``ring_clk`` edges (150 ns) to see the
core's request fall through its synchronizer and to lower its acknowledge. When
the core's reset ends, the core's synchronized acknowledge starts at 0 and the
core reloads its status holding register soon after. By then the ring must have
stopped taking the old word and lowered its acknowledge, and 24 cycles cover
the 150 ns with margin for the phase of ``ring_clk``. The configuration
handshake sets no minimum on ``rst_n``, because the ring holds its word for as
long as its request is high. All other core registers clear asynchronously.

``ring_rst_n`` has to clear the configuration handshake, whose far side runs on
``clk_core``. The core needs up to three ``clk_core`` edges (26 ns) to see the
ring's request fall and to lower its acknowledge before the ring reloads its
holding register with the reset values. Four ``ring_clk`` cycles cover this
with wide margin and keep both minimum lengths near 200 ns. The status
handshake sets no minimum on ``ring_rst_n``, for the same reason as above.

No port accepts a transfer while the logic behind it is in reset.
``wv_ready`` is low during a core reset and until the core holds a
configuration, so a beat offered in the first cycle after ``rst_n`` rises is
not taken then. ``ring_in_ready`` is low during a ring reset and for the first
two ``ring_clk`` edges after ``ring_rst_n`` rises, so a ring word offered in the
first cycle after the release waits. A reset shorter than its minimum is outside
this specification.


Contention and ordering
-----------------------

Where two requests can meet on one address or resource, the outcome is given
below, or the order is stated to be free.

.. list-table:: Meeting requests
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Several coders write pass or end records to one hull bank in one cycle
     - Each bank has its own round-robin arbiter and takes one write per
       cycle. The order between coders is free, since their slots and
       addresses differ. A refused record stays offered until it is taken.
   * - Several coders have a segment ready for the merge FIFO
     - Round robin, one segment at a time. The order between code-blocks is
       free. Words of one code-block stay in order.
   * - The loader chooses among idle coders
     - The lowest-numbered coder that is idle and enabled, with the enables
       held at the edge at which the first beat is accepted.
   * - A ring write to BUDGET or ENABLE and the core's use of it
     - The core uses the value that it holds when it latches. The budget is
       taken at a group's first beat and the enables at the coder choice. A
       new value captured at that same edge applies from the next edge.
   * - A ring write and a later ring read of the same register
     - Messages are handled in order, so the read returns the written value.
   * - A status update and a ring read of that register
     - The read returns a value that the register held between the edge at
       which its data word is taken and the edge at which it is sent on
       ``ring_out``.
   * - Flag SRAM read and write of one column
     - Never sent to the SRAM in one cycle. A read of the column being written is
       served from the bypass. At a pass change, reads wait until all
       earlier writes are done.
   * - Merge FIFO full and read in one cycle
     - The write waits for the next cycle, since room is judged at the start
       of the cycle. No address is read and written in one cycle.
   * - Hull or rate search and coder writes on one bank
     - Never together. A bank is pruned and searched only after its group is
       complete, and takes records of a new group only after it is free.
   * - A coder disabled while busy
     - The coder finishes its code-block and is not chosen again while
       disabled. With all coders disabled, ``wv_ready`` stays low before a
       first beat.


Scan
----

The scan ports carry eight chains on ``clk_core`` (``scan_in[7:0]`` and
``scan_out[7:0]``) and one chain on ``ring_clk`` (``scan_in[8]`` and
``scan_out[8]``). The RTL leaves ``scan_in`` unused and ties ``scan_out`` to 0,
and the flow stitches the chains. ``scan_en`` drives the test enable of all
clock gates. With ``scan_mode`` at 1 the internal resets follow ``rst_n`` and
``ring_rst_n`` directly, bypassing their synchronizers.

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks and resets
   * - ``func``
     - 0
     - 0
     - ``clk_core`` at 8.695 ns and ``ring_clk`` at 50 ns
   * - ``shift``
     - 1
     - 1
     - Both clocks at 40 ns, clock gates open, ``rst_n`` and ``ring_rst_n``
       held high


Integration notes
-----------------

``clk_core`` and ``rst_n`` enter at the southwest corner, beside the chip's
clock pad and root buffer. The clock tree of the block has an insertion delay of
at most 3.0 ns and a skew of at most 0.6 ns, matching the wavelet stage and the
packetizer, and the port budgets count from the mean clock arrival at the port
registers.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Base
     - ECO
   * - ``wv_*``
     - West edge
     - West edge
   * - ``t2_*``, ``tr_*``
     - East edge
     - East half of the north edge
   * - ``ring_*``, ``scan_*``
     - South edge
     - South edge
   * - ``clk_core``, ``rst_n``
     - Southwest corner
     - Southwest corner

The ECO revision also raises the wavelet, tier-2 and truncation budgets from
40% to 50% of the period, and leaves the ring at 45%. The budgets are listed
with the timing budget in the design specification, and the routing layers,
power grid and IR-drop share with its floorplan.
