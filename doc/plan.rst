===================================
Beverley-EBCOT design specification
===================================

Beverley-EBCOT is the JPEG 2000 tier-1 encoder and rate allocator of a 130 nm
image encoder chip for digital cinema mastering and medical image archives. The
chip contains one instance, placed between the wavelet and quantizer stage and
the tier-2 packetizer. The block codes each 32x32 code-block with the bit-plane
coder of ITU-T T.800, Annex D and the MQ arithmetic coder of ITU-T T.800,
Annex C, sends the coded bytes to the packetizer, and chooses for every group of
up to eight code-blocks the truncation points that meet the group's byte budget.
It is implemented flat as the block ``ebcot`` in IHP SG13G2 at 115 MHz
(8.695 ns), with about 31,000 standard cells and 11 SRAM macros, and serves up
to 25 M samples/s. Ports, handshakes, registers and resets are specified in the
Beverley-EBCOT interface specification.


Data flow and units
-------------------

Coefficients arrive on the west edge, one stripe column of four samples per
beat. The loader writes the 256 beats of a code-block into the sample buffer of
an idle coder and finds the block's most significant bit-plane while doing so.
Each coder scans its code-block plane by plane in three passes and codes up to
one MQ decision per cycle. Coded bytes pass through the output merge to the
tier-2 link on the east edge. The length and distortion reduction of each pass
go to the hull unit, which keeps the records of one group of code-blocks in one
of two banks. When a group is complete, the hull unit prunes the passes of each
code-block to their convex hull, the rate search bisects on slope against the
group's budget, and one truncation record per code-block leaves on the
truncation link. Budgets, enables and status travel on the register ring, which
enters on the south edge on its own clock.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 16 52 18

   * - Unit
     - Module
     - Function
     - Planned cells
   * - Loader
     - ``ebcot_loader``
     - Input register stage, coder choice, sample-buffer writes, most
       significant bit-plane of the block, group and slot numbering
     - 800
   * - Coder (``NUM_CODERS``)
     - ``ebcot_coder``
     - Bit-plane coder with context formation and the three passes, MQ coder,
       pass length and distortion, word packing
     - 6,000 each
   * - Hull
     - ``ebcot_hull``
     - Two hull banks with their arbiters, convex hull of each code-block's
       passes
     - 1,200
   * - Rate search
     - ``ebcot_rate``
     - Bisection on slope over one group, truncation records, group status
     - 1,300
   * - Output merge
     - ``ebcot_merge``
     - Coder credits, merge FIFO, tier-2 output stage
     - 1,500
   * - Register ring
     - ``ebcot_ring``
     - Ring node, register file, crossings to and from the core
     - 1,200

With four coders the planned total is 30,000 cells. The cell count is the
number of logic cells that Yosys reports for the synthesized netlist, with
buffers and ties left out. These figures are planning estimates, and the
per-unit table of the first synthesis in ``runs/`` replaces them.

SRAMs, clock gates and synchronizers sit behind wrappers, one module per file.
The wrappers are ``ebcot_sram_samples``, ``ebcot_sram_flags``,
``ebcot_sram_hull``, ``ebcot_sram_fifo``, ``ebcot_clock_gate`` and
``ebcot_sync``.


Code-block coding
-----------------

A code-block is 32x32 samples in sign-magnitude with 15 magnitude bits,
loaded as 256 beats in the format that the interface specification gives.

The most significant bit-plane is ``msb = floor(log2(M))``, where M is the
largest magnitude of the block, so msb lies between 0 and 14. The block is coded
over ``P = msb + 1`` planes. Pass 1 is the cleanup pass of plane msb. It is
followed, for each plane p from ``msb - 1`` down to 0, by a significance
propagation pass, a magnitude refinement pass and a cleanup pass. A code-block
has ``n = 3P - 2`` passes, between 1 and 43. Pass k codes plane
``p_k = msb - floor((k + 1) / 3)``. For ``k >= 2`` its kind is given by
``(k - 2) mod 3``, with 0 for significance propagation, 1 for magnitude
refinement and 2 for cleanup. A code-block whose samples are all zero has no
passes and reports msb 0.

Coding follows ITU-T T.800, Annex D with all code-block style options off.
The choices that the standard leaves open or that the coder fixes are these:

* Stripes of four rows are scanned from top to bottom, the columns of a stripe
  from left to right, and the four samples of a column from top to bottom.
* Neighbours outside the code-block are insignificant. The vertically causal
  mode is off, so the stripe below is seen.
* Contexts 0 to 8 code zero coding with the tables of ITU-T T.800, Table D.1.
  LL and LH share one table, HL uses it with horizontal and vertical
  neighbours exchanged, and HH uses the diagonal table. The band comes from
  ``wv_band``.
* Contexts 9 to 13 code the sign with Table D.3 and its XOR bit.
* Contexts 14 to 16 code magnitude refinement after Table D.4. Context 14 is a
  first refinement with no significant neighbour, 15 a first refinement with at
  least one significant neighbour and 16 any later refinement.
* Context 17 is run-length and context 18 is uniform.
* The 19 contexts are initialised once per code-block. Context 0 starts at
  state index 4, context 17 at index 3, context 18 at index 46 and all others at
  index 0, all with MPS 0.
* The cleanup pass uses run-length coding as the standard defines it. When the
  four samples of a column are all insignificant, none of them was coded
  earlier in this plane and all have zero context, the column codes one
  run-length decision in context 17. If that decision is 1, the row of the
  first sample that becomes significant follows as two decisions in context
  18, most significant bit first, then the sign of that sample, and then the
  remaining samples of the column in the usual way.


MQ coder and pass lengths
-------------------------

The arithmetic coder is the MQ encoder of ITU-T T.800, Annex C, with INITENC,
ENCODE through CODEMPS and CODELPS with conditional exchange, RENORME, BYTEOUT
with bit stuffing after 0xFF, and FLUSH with SETBITS (Annex C.2.9). The
codeword starts with the first byte that BYTEOUT writes and does not include
the byte before BPST. A final byte equal to 0xFF after FLUSH is dropped.
``L_final`` is the number of bytes of the codeword, and the tier-2 stream of the
code-block carries exactly these bytes.

At the end of pass k, ``N_k = max(0, BP - BPST)`` is the number of codeword
bytes that are final, which are the bytes before the byte B still in progress.
The raw pass length is::

    R_k = N_k + 5     for k < n
    R_n = L_final

The constant 5 covers the bytes that a decoder reads beyond the final ones to
decode through the end of pass k. Five bytes past the final ones always hold
the 27 bits of the code register, bit stuffing included. A margin of 3 failed
the round trip on sparse code-blocks, where a long run of MPS decisions leaves
the code value near the top of the interval.

The included length of pass k is ``L_k = min(R_k, R_n)``, less 1 where byte
``L_k - 1`` of the codeword is 0xFF, so that no included length ends on 0xFF.
The shorter length decodes the same passes, because a decoder pads with 0xFF,
and ``L_k`` never decreases with k, because a codeword never holds two 0xFF
bytes in a row. The reference model checks each code-block by decoding the
first ``L_k`` bytes, padded with 0xFF, and comparing the decisions of passes 1
to k.


Distortion
----------

Each pass carries a distortion reduction built from table values. For a sample
coded in plane p, the contribution T is defined as follows:

* A sample that becomes significant in a significance propagation or cleanup
  pass contributes ``T_sig = 60 + 24 v``, where v is bits ``p-1`` to ``p-3`` of
  its magnitude.
* A sample refined in a magnitude refinement pass contributes ``T_ref[v]``,
  where v is bits p to ``p-2`` of its magnitude and ``T_ref`` is
  {40, 24, 8, 0, 0, 8, 24, 40} for v from 0 to 7.
* Other decisions contribute 0.

Bits below bit 0 read as 0. For each pass, with p the plane of the pass and
``weight`` the code-block's ``wv_weight``::

    acc   = sum of T over the pass            (at most 18 bits)
    prod  = acc * weight                      (34 bits)
    D_lin = (prod << 2p) >> 16                (truncating)

The pass record holds D_lin in a 16-bit floating form D16. D16 is 0 when D_lin
is 0. Otherwise, with ``q = floor(log2(D_lin))``, the exponent is ``e = 0`` and
the mantissa ``m = D_lin`` for ``q < 10``, and ``e = q - 9`` and
``m = D_lin >> e`` for ``q >= 10``. The record holds ``D16 = {e[5:0], m[9:0]}``
and its value is ``value(D16) = m << e``, which is below 2^46.


Pass records and hull banks
---------------------------

Each of the two hull banks holds one group, with eight slots of 64 words. A bank
word address is ``{slot[2:0], word[5:0]}``, where the slot is the code-block's
position in its group.

.. list-table:: Hull bank words of one slot
   :header-rows: 1
   :widths: 22 78

   * - Word
     - Content
   * - k - 1 (k = 1 to 43)
     - Pass k. The coder writes the raw record with ``R_k[15:0]`` in [31:16]
       and D16 in [15:0]. The hull unit replaces it with ``L_k`` in [31:16]
       and the slope in [15:0].
   * - 43 to 53
     - Marker bits. Bit ``12 + 5 (k mod 4) + j`` of word ``43 + floor(k / 4)``
       (j = 0 to 4) is 1 when byte ``N_k + j`` is 0xFF. The coder writes it
       when that byte leaves while k is the last pass recorded and a pass
       with ``R = N_k + j + 1`` exists. Other bits keep earlier contents.
   * - 54 to 62
     - Unused
   * - 63
     - End record with the tag in [31:16], the pass count n (0 to 43) in
       [13:8] and msb in [3:0]. Other bits are 0.

A coder writes its pass records in pass order and the end record last, with
its marker bit writes between them. A marker bit write carries the bit in
[31], ``k mod 4`` in [4:3] and j in [2:0], and the bank writes that bit alone
through the macro's bit mask. The coder writes the end
record for each code-block, including one with no passes. The loader passes
each group's block count to the hull unit when the group closes, and the group
is complete when that many end records have been written to its bank.

When a group is complete, the hull unit first reads the passes of each slot
from n-1 down to 1 with their marker bits. A set bit of pass k at offset j
marks byte ``R - 1`` as 0xFF for the passes with ``R = N_k + j + 1``. It counts
only when ``j < N_(k+1) - N_k`` or k is n-1, because other bits can be left
from an earlier group. The hull unit writes ``R_k - 1`` into word k-1 of every
marked pass with ``R_k < R_n``.

The hull unit then prunes each slot in place. The slope is a difference of
quantized base-2 logarithms. For ``x >= 1``, with ``q = floor(log2(x))`` and f
equal to bits ``q-1`` to ``q-8`` of x (bits below bit 0 read as 0)::

    log2q(x) = 256 q + f

The cumulative values of a slot are the included lengths ``L_k`` and
``Dsum_k = value(D16_1) + ... + value(D16_k)``, with ``L_0 = Dsum_0 = 0``.
Dsum fits 52 bits. The hull is found by gift wrapping from the origin::

    j = 0
    loop
        for i = j+1 .. n with dD = Dsum_i - Dsum_j > 0
            dL = L_i - L_j
            s_i = 0xFFFE                                          if dL = 0
            s_i = clamp(log2q(dD) - log2q(dL) + 4096, 1, 0xFFFE)  otherwise
        if no candidate, stop
        i = the candidate with the largest s_i, ties to the largest i
        word i-1 = {L_i, s_i}
        word m-1 = {L_m, 0} for m = j+1 .. i-1
        j = i
    word m-1 = {L_m, 0} for m = j+1 .. n

A slope of 0 marks a pass off the hull, and the word address still
gives the pass number. Pruning reads the words of a slot in order from ``j + 1``
on and takes eight cycles to write each hull point, so it costs at most about
1,400 cycles per slot with 43 passes, and the marker walk before it about 210.


Rate search
-----------

Groups are searched strictly in group order, each after all its slots are
pruned. For a threshold t, ``point(slot, t)`` is the highest pass k from 1 to n
of the slot whose slope is greater than t, or none. Words beyond pass n still
hold what an earlier group left in the bank and are never read as hull points.
The group total is::

    total(t) = sum over the slots of L at point(slot, t)   (0 for none)

``total(t)`` never increases with t and is 0 for ``t = 0xFFFE``, because no slope
exceeds 0xFFFE. The selected threshold ``t*`` is the smallest t from 0 to 65535
with ``total(t) <= budget``, where budget is the group's latched budget. The
rate search finds it in 16 steps::

    x = 0
    for b = 15 down to 0
        if total(x | (2^b - 1)) > budget
            x = x | 2^b
    t* = x

If ``total(0) <= budget``, ``t*`` is 0 and each code-block keeps all its hull
points. The selected total ``total(t*)`` never exceeds the budget, and it is the
highest total that any threshold gives within the budget. The total is formed
without overflow (19 bits).

The chosen point of each slot is ``point(slot, t*)``. Its pass number k and
length ``L_k`` form the slot's truncation record, with 0 passes and length 0
when the slot has no point. Records leave in slot order and groups in group
order, so they follow the load order of the code-blocks. At the ``clk_core``
edge after the one at which the group's last truncation word is accepted, its
number, budget and selected total become the group status that the ring
reports.

A search step reads the hull points of all eight slots. With one bank read per
cycle, the marker walk, pruning and search of a group take an estimated 19,000
cycles in the worst case, from the group's last end record to its first
truncation word: eight slots of 43 passes with every pass on the hull, about
1,600 cycles of marker walk and pruning a slot, then 17 search steps of about
350 bank reads. The interface does not bound this time. Four coders spend about 37,000 cycles on a group of
eight 12-plane code-blocks, so the search of one group finishes while the next
group is coded, and the loader does not wait for a bank in steady operation.


Groups, loader and output merge
-------------------------------

A group closes after eight code-blocks or after the code-block whose first beat
carries ``wv_group_end``, whichever comes first. The first group after a core
reset is group 0, and the group number is 16 bits wide and wraps. Group g uses
hull bank ``g mod 2``. A bank is free again when all truncation records of its
group have been accepted on the truncation link. The loader does not accept the
first beat of a code-block that would open a group whose bank is not yet free.

The loader keeps a copy of ENABLE and BUDGET that follows the core's copy
within three cycles and is held from the edge before a first beat is accepted
to the edge after it. A group's budget is the loader's copy of the BUDGET
register at the clock edge at which the first beat of the group's first
code-block is accepted. A budget written later applies to the next group that
opens, never to a group already open.

When a first beat is accepted, the loader gives the code-block to the
lowest-numbered coder that is idle and enabled, using its copy of ENABLE at
that edge. A coder disabled while it is busy finishes its code-block and is
not chosen again until it is enabled. While no coder is idle and enabled, the
loader does not accept a first beat.

Each coder packs its codeword into 32-bit words with the first byte in [31:24].
The merge takes words from a coder's staging buffer in segments of one to four
words of one code-block and writes each segment into the merge FIFO behind a
header word that holds the tag, the word count and an end flag. The tier-2
output stage reads the header, then sends the segment's words with the tag on
``t2_tag``. Code-blocks from different coders interleave only at
segment boundaries, and the words of one code-block stay in order. When several
coders have a segment ready, the merge serves them in round robin, one segment
at a time. A code-block with no passes sends no words. The merge FIFO holds
coded bytes only.

The merge writes a segment only when the FIFO had room for a whole segment,
header included, at the start of the cycle. A read in the same cycle makes room
for the next cycle only, so no word is read in the cycle in which it is written
and no address is read and written in one cycle.

A coder hands a word to the merge only when it holds a credit. The merge
returns one credit for each word that it drains from that coder's staging
buffer, and the credit count covers the words still in flight between the
coder's byte output and the staging buffer.


Coder
-----

The coder consists of a bit-plane coder and an MQ coder joined by a decision
FIFO. Its stages run on the coder's gated clock, apart from the credit counter
and the pass record output register.

.. list-table:: Coder pipeline
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - Work
   * - Column fetch
     - Sample and flag reads of one stripe column into registers beside the
       macros
   * - Context formation
     - Three-column flag window, edge-row registers, contexts and decisions of
       one column for the current pass, distortion table values
   * - Decision FIFO
     - Decouples the column rate from the MQ rate
   * - A stage
     - Context state, Qe, update and renormalization of A, one decision per
       cycle
   * - A to C FIFO
     - Absorbs the stall of a carry
   * - C stage
     - Code register C, bit counter, BYTEOUT with bit stuffing
   * - Word packing
     - 32-bit words into the staging buffer, one credit per word
   * - Pass record
     - ``R_k`` and D16 at the end of each pass, end record after the last

The bit-plane coder reads one stripe column per cycle from the sample buffer
and the flags of the same column from the flag buffer. It forms the contexts
and decisions of that column for the current pass and pushes them into the
decision FIFO. Columns with nothing to code in the current pass are skipped
with per-column summary bits held in registers, so a pass costs about as many
cycles as it has decisions or working columns.

The significance found in column c reaches the contexts of column ``c + 1`` in
the next cycle. This loop closes in registers, through a window of three
columns of flags with a bypass from the column being written, and never through
the flag SRAM. The flag buffer holds four flags per sample (significance, sign,
refined and visited), one stripe column per word. The visited flag is stored as
the parity of the plane that set it, so it expires with its plane and a skipped
column never carries it into the next plane.

The significance of the right neighbour, column ``c + 1`` of the same stripe,
is taken from the column one stage behind column c in the pipeline, and is
taken as zero when that stage holds another column or none. The column finder
therefore issues a column that holds a significant sample directly after its
left neighbour whenever the left neighbour codes a decision, with no other
column or empty cycle between them. A neighbour with no significant sample
that becomes a candidate of a significance propagation pass only through a
sample of column c that has just become significant is not issued yet, so the
finder restarts at ``c + 1``.

The rows above and below a stripe come from registers. The significance and
sign of the bottom row of stripes 0 to 6 and of the top row of stripes 1 to 7
are held in registers (896 flip-flops per coder) and updated in the cycle in
which a sample of those rows becomes significant. A skipped column cannot
leave a neighbour row out of date. These registers and their update
logic add roughly 1,500 cells to each coder beyond the planned 6,000, which
would bring four coders to about 36,000 cells in total. The first synthesis
settles the figure.

The flag buffer never sees a read and a write of one column in the same cycle.
A read of the column being written is served from the bypass. At a pass change
the coder holds its flag reads until all flag writes of the previous pass
are done.

The MQ coder codes one decision per cycle. Its one-cycle loop is the context
state read, the probability lookup, the update of the interval register A and
its renormalization, because the next decision may use the same context. Each
context register holds its Qe value beside its state index and MPS, and the Qe
values of both possible next states are looked up in parallel with the A
arithmetic. The code register C, the bit counter and the byte output follow A by
one or more pipeline stages, since nothing in the A loop reads them. Byte output
stalls the C stage for at most the cycle in which a carry is resolved, and a
short FIFO between the A and C stages absorbs that stall.

The distortion of a pass is accumulated from the table values of the coded
samples and multiplied by the code-block's weight at the end of the pass. The
pass record then goes to an output register that offers it to the hull bank of
the code-block's group.

When the coder cannot hand on its output, because it has no credit left or its
pass record is refused by the hull bank, the whole coder stops through its own
clock gate, SRAMs included, and no decision or byte is lost. The gate's enable
comes from a register and acts one cycle late. The credit counter and the pass
record output register therefore run on the free-running clock, not behind the
coder's gate, so each transfer to the merge or the hull bank is seen once.


Memories
--------

All SRAMs are macros of the kit, each behind a wrapper that ties the BIST
inputs inactive, ties ``A_DLY`` and ``B_DLY`` to 1 and sets all bit-mask bits.
The macro count is ``2 NUM_CODERS + 3``, which is 11 with four coders.

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 22 34 8 36

   * - Instance
     - Macro
     - Count
     - Use
   * - ``u_coder[i].u_samples``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - One code-block, one stripe column of four samples per word
   * - ``u_coder[i].u_flags``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 4
     - Four flags per sample, one stripe column per word
   * - ``u_hull.u_bank[b]``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 2
     - Pass records and hull points of one group
   * - ``u_merge.u_fifo``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 1
     - Merge FIFO toward tier-2

Read data leave a macro one access time after its clock edge. Each read port
goes straight into a register placed beside the macro's pins, with no logic in
between, and the macro's clock pin hangs on the same leaf buffer as its read
registers. The margin after a read is the period less the setup uncertainty
(0.26 ns), the scan flip-flop's setup (0.35 ns) and the access time with 5%
derate. The common leaf keeps the clock's uncommon part, on which the derate
acts, to the last net, and the margin pays for the wire from the pin to the
register.

.. list-table:: Read access and margin at the slow corner (1.08 V, 125 C)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Access (ns)
     - Derated (ns)
     - Margin (ns)
   * - 1P 256x64 (sample buffer)
     - 5.2
     - 5.46
     - 2.6
   * - 2P 256x16 (flag buffer)
     - 5.1
     - 5.36
     - 2.7
   * - 1P 512x32 (hull bank)
     - 6.4
     - 6.72
     - 1.4
   * - 2P 512x32 (merge FIFO)
     - 6.6
     - 6.93
     - 1.2

The access times come from the kit's Liberty models at the load and slew of a
register beside the pins. Setup at the address, data and enable pins is at most
about 0.5 ns at the slow corner for a normal input slew, so the write side of
each macro is an ordinary register path.

The two-port macros have no conflict handling. Neither the flag buffer nor the
merge FIFO ever reads and writes one address in the same cycle, and each
two-port wrapper asserts this rule in simulation.


Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 26 26 32

   * - Clock
     - Function mode
     - Scan shift mode
     - Entry
   * - ``clk_core``
     - 8.695 ns (115 MHz)
     - 40 ns (25 MHz)
     - Southwest corner pin
   * - ``ring_clk``
     - 50 ns (20 MHz), asynchronous to ``clk_core``
     - 40 ns
     - South edge

The modes are ``func``, the main mode, and ``shift``. Uncertainty is 0.26 ns
for setup and 0.05 ns for hold on both clocks in both modes. Setup is signed
off at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners,
with 5% OCV derates.

``rst_n`` resets the core and ``ring_rst_n`` the ring. Each is low active,
asserts asynchronously and is released through a two-flop synchronizer on its
own clock. In scan mode the internal resets follow the pins directly. The only
crossings are between the ring and the core, in a four-phase handshake whose
request and acknowledge pass through ``ebcot_sync``. All crossing paths are
constrained to a maximum delay of one ``clk_core`` period. The holding registers
of the crossing have no reset, so a reset in the other domain cannot change a
word while it is taken. The behaviour of each reset, its minimum length and the
crossing latency are given in the interface specification.

Clock gating is one level deep. Each coder, the loader, the hull, the rate
search, the merge and the ring have an integrated clock gate
(``sg13g2_slgcp_1`` inside ``ebcot_clock_gate``). Its enable comes from a
register and its test enable is ``scan_en``. No register sees two gates in
series, which keeps the insertion delay within budget.

The enable register runs on the free clock of its domain and takes the unit's
request in every cycle, so a gate opens or shuts one cycle after the request
changes. The gates serve two purposes. A coder's gate stops the coder while it
cannot hand on its output (see Coder) and is open in every other cycle,
whether the coder is busy or idle. The gates of the loader, the hull, the rate
search, the merge and the ring save power, and each of these units requests
its clock only while it has work: an input offered to it, a state other than
idle, or an output that has not yet been taken.

.. list-table:: When each unit's clock runs in function mode
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Clock enabled
   * - Coder
     - In every cycle, except while the coder holds a word with no credit
       left or a pass record that its hull bank has refused
   * - Loader
     - While ``wv_ready`` is high or about to rise, since a beat can arrive
       at any edge and meets a register of the loader, and while beats it has
       taken are written, a code-block start is passed on, a bank release
       is taken in or its copy of ENABLE and BUDGET differs from the core's
   * - Hull
     - While a coder offers a record, a complete group waits for pruning or
       is pruned, the rate search reads a bank, a bank release is taken in,
       or a bank access is in flight
   * - Rate search
     - While a pruned group waits for its search, a search or its records
       are in progress, or a truncation word is offered
   * - Merge
     - While a coder hands on words or has words staged, a segment is written
       to or read from the merge FIFO, words wait for the output register,
       ``t2_valid`` is high or a credit is returned
   * - Ring
     - While a ring word is taken, held in the node or offered on
       ``ring_out``

When every tier-2 word and truncation record has been taken, no code-block is
offered, every coder is disabled and the node holds no ring word, the loader,
hull, rate search, merge and ring have no work, and their clocks stay stopped.
Only the coders and the registers on the free clocks (the enable registers,
the synchronizers and the crossing) are clocked then.

The enable registers reset to 1, so every gate of a domain is open while the
domain is in reset and at the first edge after the reset ends, as in scan
shift. No unit then waits for its gate in the first cycle after a reset, and
from the second edge on the enable follows the request.

Every flip-flop is a scan flip-flop. There are eight chains on ``clk_core`` and
one on ``ring_clk``. No chain mixes clocks, and no chain ends on the first stage
of a synchronizer. In ``shift``, ``scan_en`` and ``scan_mode`` are 1, the clock
gates are open and the internal resets follow the pins. In ``func`` both are 0.


Timing budget
-------------

At the slow corner a ``clk_core`` path has the period of 8.695 ns less 0.26 ns
uncertainty, about 0.45 ns clock to output, 0.35 ns scan flip-flop setup, 5%
derate on the path and the local skew. About 7.1 ns remain for logic and wire.
Long paths are cut in the RTL, and placed timing at the slow corner must be
within 5% of the period before routing is tried.

.. list-table:: Budget per path class in function mode (planning estimates)
   :header-rows: 1
   :widths: 30 36 34

   * - Path class
     - Budget
     - Plan
   * - Register to register
     - About 7.1 ns of logic and wire
     - Long paths cut in the RTL
   * - MQ interval loop (A)
     - About 7.1 ns
     - About 5.5 ns with scan flip-flops
   * - Stripe-column loop
     - About 7.1 ns
     - About 6.5 ns with scan flip-flops
   * - SRAM read to register
     - 1.2 to 2.7 ns of margin per macro (Memories)
     - Wire only, register beside the pins
   * - Register to SRAM inputs
     - About 7 ns, with SRAM setup up to about 0.5 ns
     - Ordinary logic
   * - Clock gate enable
     - About 7.1 ns less the insertion below the gate
     - Enable straight from a register
   * - Input port to register
     - 5.2 ns base, 4.3 ns ECO, less uncertainty and setup
     - Wire and buffers only
   * - Register to output port
     - 5.2 ns base, 4.3 ns ECO, less uncertainty and clock to output
     - Wire and buffers only
   * - ``t2_ready`` and ``tr_ready`` to output stage
     - As an input port
     - Load enable of about 55 and 35 flip-flops
   * - Ring ports
     - 27.5 ns of the 50 ns period
     - Wire only
   * - Crossings between ``ring_clk`` and ``clk_core``
     - 8.695 ns maximum delay
     - Holding register to capture register

Port budgets count from the mean clock arrival at the registers, because the
neighbours' clock insertion matches this block's. The external share of the
period is given below, and the block keeps the rest. Each port meets a
register with no logic in between, the scan multiplexer aside. The exceptions
are ``t2_ready``, ``tr_ready`` and ``ring_out_ready``, which drive the load
enable of their registered output stage.

.. list-table:: Port budgets (external share of the period)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Interface
     - Base
     - ECO
     - Period
   * - Wavelet input (``wv_*``)
     - 40%
     - 50%
     - 8.695 ns
   * - Tier-2 and truncation outputs (``t2_*``, ``tr_*``)
     - 40%
     - 50%
     - 8.695 ns
   * - Register ring (``ring_*``)
     - 45%
     - 45%
     - 50 ns
   * - Scan ports in function mode (``scan_*``)
     - 40%
     - 40%
     - 8.695 ns
   * - Every port in scan shift
     - 40%
     - 40%
     - 40 ns

In the ECO the internal share of a wavelet or output path falls from 5.2 ns to
4.3 ns. After 0.26 ns uncertainty, 0.35 ns setup or 0.45 ns clock to output and
up to 0.3 ns of the port register's offset from the mean arrival, about 3.3 ns
remain for wire and buffers. The longest ECO path, from the output stage in the
east column to a pin in the east half of the north edge, crosses up to about
1.7 mm.


Throughput
----------

Each coder codes at most one decision per cycle. The workload run
(``+test=workload``) codes a stream of code-blocks with Laplacian coefficients
over 10 to 12 bit-planes, with tier-2 always ready, and prints
``FIGURE mq_decisions_per_cycle X``. X is the number of decisions coded, divided
by ``NUM_CODERS`` and by the cycles from the first decision to the last. It must
be at least 0.8.

The chip needs 25 M samples/s, which is 6.25 M samples/s per coder with four
coders, or 18.4 cycles per sample. At 0.8 decisions per cycle that allows
14.7 decisions per sample, against about 1.2 decisions per sample and
bit-plane. A code-block of 12 coded planes needs about 14,700 decisions, or
18,400 cycles at 0.8 decisions per cycle, and its load adds 256 cycles
(1.4%). The chip rate with ``NUM_CODERS`` coders, a block of D decisions on
average and X decisions per cycle is::

    rate = NUM_CODERS * 1024 * 115 MHz / (256 + D / X)

.. list-table:: Chip rate with four coders at 0.8 decisions per cycle (planning estimates)
   :header-rows: 1
   :widths: 46 27 27

   * - Case
     - Cycles per block and coder
     - Chip rate
   * - 12 coded planes, blocks in bursts
     - 18,690
     - 25.2 M samples/s
   * - 13 coded planes, blocks in bursts
     - 20,220
     - 23.3 M samples/s
   * - 12 coded planes, source paced at 25 M samples/s
     - 23,140
     - 20.4 M samples/s

The chip rate holds for content of up to 12 coded planes delivered in
bursts. A paced source spends 18.4 cycles on each beat, so a load takes
4,710 cycles while the coder waits. The bench runs ``workload``, ``planes13`` and
``paced`` print the measured figures, and ``runs/`` records them.


Number of coders
----------------

``NUM_CODERS`` is a parameter of ``ebcot`` with legal values 3 to 5. After the
first synthesis it is set to the value whose cell count comes nearest 31,000
among the values that meet 25 M samples/s on the workload and fit the
floorplan. The choice is not made by cell count alone. Three coders give at
most ``3 x 0.8 x 115 M = 276 M`` decisions/s, which is 11 decisions per sample at
25 M samples/s and short of the 12 to 14.4 that 10 to 12 coded planes need. A
fifth sample buffer fits neither macro row of the outline. Four coders are
therefore expected. If four coders come out far from 31,000 cells, the planned
size in this specification is corrected and the coder count stays. The chip
rate of the chosen count is computed from the workload's figures with the
formula above and recorded with the synthesis table.

The first synthesis gave 90,125 logic cells with four coders, and the RTL of
the trial netlist gives 79,775 (coder 14,800 each, merge 10,100, hull 4,200,
loader 2,500, rate 2,100, ring 1,400). Three coders would come to about 65,000
and still miss the decision rate, and five would exceed both the floorplan and
the 93,000 logic cells that the specification's ceiling of 62,000 cells allows
a synthesized netlist. ``NUM_CODERS`` therefore stays at 4, and the planned
size of the block is corrected from 31,000 to about 80,000 logic cells. The
outline follows from the synthesized area, so the die grows with it.


Floorplan
---------

The outline is a rectangle of aspect 1.5:1 with the long side east-west. Its
area is set so that the standard cells and macros of the synthesized netlist,
with scan flip-flops, fill 52% of the core. The outline is fixed at RTL freeze
from that synthesized scan netlist. The planning figures below derive it from
the macro sizes and an estimate of 0.72 mm2 for the standard cells.

.. list-table:: Macro area
   :header-rows: 1
   :widths: 40 22 14 10 14

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 93,181
     - 4
     - 372,722
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 419.95 x 136.97
     - 57,521
     - 4
     - 230,082
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - 79,720
     - 2
     - 159,440
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 150,650
     - 1
     - 150,650
   * - Total
     -
     -
     - 11
     - 912,894

Macros take 0.91 mm2 and standard cells about 0.72 mm2, so the core is
``(0.91 + 0.72) / 0.52 = 3.14`` mm2. At 1.5:1 that is about 2,170 um by
1,450 um. Each further 0.1 mm2 of standard cells adds 0.19 mm2 of core, or
about 3% to each side.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 4889884, the last commit that changed ``rtl/``.
From then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit. The outline below is fixed with it.

The outline is derived from the scan-inserted synthesized netlist of the frozen
RTL, as the floorplan stage builds it: Yosys's netlist with the buffers that
synthesis sized for an unplaced netlist removed and every flip-flop replaced by
its scan twin.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Standard cells of the scan-inserted netlist
     - 1,440,586 um2
   * - Macros (table above)
     - 912,894 um2
   * - Core area at 52%: ``(1,440,586 + 912,894) / 0.52``
     - 4,525,923 um2
   * - Core width: ``sqrt(4,525,923 x 1.5)`` = 2,605.55 um, rounded up to
       the 0.48 um site
     - 2,605.92 um (5,429 sites)
   * - Core height: ``2,605.92 / 1.5`` = 1,737.28 um, rounded up to the
       3.78 um row
     - 1,738.80 um (460 rows)
   * - Core area, and its fill by cells and macros
     - 4,531,174 um2, 51.94%
   * - Die: core plus 10.08 um (21 sites) east and west and 11.34 um (3 rows)
       north and south
     - 2,626.08 um by 1,761.48 um
   * - Die area
     - 4.626 mm2

The floorplan stage (``flow/floorplan.tcl``) places the die and core at these
numbers, so that no later change of synthesis, scan or repair moves them. It
writes the fill that the netlist gives to ``outline.txt`` in its build folder,
and ``scripts/utilization.tcl`` checks the fill of the floorplan database
against 52%. Since the change to ABC's speed script (Synthesis settings below),
the scan netlist holds 1,454,425 um2 of standard cells, and the fill is
52.25%. The core is 1.44 times the planning estimate above, since the logic came
out at about 80,000 cells instead of 31,000 (see Number of coders).

The SRAMs have all their signal pins on the bottom edge, on Metal2, and their
supply pins as vertical Metal4 stripes. Macros are placed in orientation R0 or
MX only, with their pins toward the logic that uses them. Channels between
macros are at least 40 um wide, and 60 um where both sides have pins.

* Coders 0 and 1 sit along the north edge, each as a tile with its sample
  buffer at the edge (R0, pins south), its flag buffer just below it across a
  60 um pin channel (R0, pins south) and its logic below both. The sample
  buffer's wires leave the channel on both sides of the narrower flag buffer.
* Coders 2 and 3 mirror them along the south edge, with the sample buffer at the
  edge and the flag buffer above it (both MX, pins north).
* A middle band between the tile rows holds the loader at its west end beside
  the input pins and the hull, rate and merge logic further east. It holds no
  macro, because over an SRAM only Metal5, a horizontal layer, is free for
  signals, and a row of macros across the band walls off the vertical wires
  between the tile rows and the band.
* The east column beside the tiles holds the two hull banks side by side at
  the north edge (R0, pins south) and the merge FIFO at the south edge (MX,
  pins north), each 40 um or more from the east edge. The output stages lie
  between them near the east pins, and the ring node in the southern part
  near the ring pins. The northeast part is kept at low density. The hull
  banks take 873 um of the north edge there, so the ECO's output paths to the
  north edge must pass west of them or cross above them on Metal5.

In height, each tile row takes 118.78 um of sample buffer, a 60 um channel,
136.97 um of flag buffer and about 260 um of coder logic below them, or about
575 um. The middle band keeps the remaining 300 um, and coder logic spreads
into it where the tile is full. A flag buffer placed inside the tile's logic
walls off the vertical wires there, as a row of macros across the band
does. In width, two sample buffers and their
channel take 1,609 um, which leaves about 520 um for the east column after a
40 um channel at the planning outline. At the outline of the synthesized
netlist (2,605 um by 1,739 um) the east column is about 950 um wide, enough for
the two hull banks and their channel (873 um) and for the merge FIFO (685 um).

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 24 46 10 20

   * - Edge
     - Ports
     - Pins
     - Edge length
   * - West
     - ``wv_*``
     - 102
     - 1,450 um
   * - East (base)
     - ``t2_*``, ``tr_*``
     - 89
     - 1,450 um
   * - South
     - ``ring_*`` and ``scan_*``
     - 60
     - 2,170 um
   * - Southwest corner
     - ``clk_core``, ``rst_n``
     - 2
     -
   * - North, east half (ECO)
     - ``t2_*``, ``tr_*``
     - 89
     - 1,085 um

Signals route on Metal1 to Metal5. The power grid has Metal1 rails, horizontal
Metal5 straps that cross the vertical Metal4 supply pins of the SRAMs, and
vertical TopMetal1 straps that carry the block's supply pins. Each Metal1 rail
joins a TopMetal1 strap through two columns of cuts, which leaves most of the
Metal2 and Metal4 tracks under the 4 um straps free for signals. TopMetal2 is
left to the chip. Static IR drop stays within 3% of the supply on each rail, which
is this block's share of the chip's drop.

Power grid
~~~~~~~~~~

The block draws about 124 mA (148.5 mW on the workload at the typical corner,
first full sign-off run at 508dd36). The drop from a TopMetal1 strap to a cell
has three parts: the Metal1 rail between two straps of its net, the via stack
that joins the rail to the strap, and the local current of the cells around a
point. A rail carries the current of the two rows beside it, about 0.26 uA per
um on average over the rows that the macros leave free. Its drop between
straps at a pitch P is ``j r P^2 / 8`` with ``r`` = 0.135 ohm/sq / 0.44 um =
0.31 ohm/um. A stack has two cuts on each of Via1 to Via4 at the technology
LEF's 20 ohm a cut and two TopVia1 cuts, about 42 ohm, and carries ``j P``.

.. list-table:: Drop estimates by strap pitch (one net)
   :header-rows: 1

   * - Pitch
     - Rail drop
     - Stack drop
     - Worst drop, slow corner trial
     - Average drop, slow corner trial
   * - 50 um
     - 0.03 mV
     - 0.55 mV
     - 2.30% (VDD), 2.49% (VSS)
     - 0.37 mV
   * - 150 um
     - 0.22 mV
     - 1.6 mV
     - 2.65% (VDD), 2.15% (VSS)
     - 1.68 mV
   * - 200 um
     - 0.40 mV
     - 2.2 mV
     - 2.91% (VDD)
     - 2.85 mV

The trial is OpenROAD's ``analyze_power_grid`` on the clock-tree database of
2b0af4e with the grid rebuilt at each pitch, at the slow corner with the
default activity, which gives 352 mW, 2.4 times the workload's power. The
worst point is the same in every case: a cluster of clock buffers beside coder
0's flag buffer, whose own current sets the drop there more than the pitch
does. The straps are placed at a 150 um pitch for each net, so a strap every
75 um, which keeps the worst drop under 3% even at 2.4 times the workload's
power. The 4 um strap width is kept, since TopMetal1 carries no signals. The
pitch closes 35 columns of via stacks across the core instead of 104, which
returns about two thirds of the Metal2 and Metal4 tracks that the stacks held.
Sign-off measures the drop again on the routed layout.


Synthesis settings
~~~~~~~~~~~~~~~~~~

The outline is fixed, so fewer cells and pins leave the router more room.
Synthesis maps logic with one of the platform's ABC scripts, each given the
slow corner and the 8,695 ps period. The speed script was taken over the area
script because it gives 16% fewer logic cells for the same placed timing.

.. list-table:: ABC scripts, same RTL and floorplan
   :header-rows: 1

   * - Script
     - Logic cells
     - Scan netlist area
     - Placed cells
     - Setup after placement repair
   * - area (``abc_area.script``, maps for delay)
     - 79,887
     - 1,440,586 um2
     - 97,305
     - -0.024 ns
   * - speed (``abc_speed.script``)
     - 66,955
     - 1,454,425 um2
     - 84,732
     - +0.020 ns

The area-script row is ``make place`` at 2b0af4e, the speed-script row the
same stage on the netlist of ``abc_speed.script``, with the fixed outline and
before the padding of pin-dense gates. A pure area mapping
(``map -a``) was also synthesized and gave 77,084 logic cells, too few fewer
to be worth its slower logic, so it was not placed.

Clock tree
----------

``clk_core`` enters at the southwest corner pin, beside the chip's clock pad and
root buffer. Most flip-flops and all coder SRAMs lie north and east of it. A
trunk on Metal4 and Metal5 with double spacing, at triple width from the trunk
stage on (double from the clock-tree stage), takes the clock about
1.8 mm to the center of the middle band, and a balanced tree serves all
flip-flops and all SRAM clock pins from there. The insertion delay is at most
3.0 ns and the skew at most 0.6 ns, both over all ``clk_core`` sinks including
the SRAM clock pins, to balance with the wavelet stage and the packetizer.

The farthest sink lies about 3.6 mm of route from the pin, 1.8 mm of trunk and
up to 1.8 mm from the band's center to a corner of the core. At roughly
0.45 ns per mm of buffered wide route at the slow corner, plus the clock gate
and the leaf buffers, the planning estimate of the insertion delay is about
2.3 ns, which leaves about 0.7 ns under the cap. The cap leaves no room for a
deeper tree, so no register sees two gates in series.

Each unit has one clock gate in the RTL, but a unit's registers spread over up
to 2.3 mm: the loader's budget registers, for one, sit beside the ring node in
the east column, about 1 mm from the rest of the loader. A tree built behind a
single gate was four or five buffer levels deep, and the tree builder delayed
every other branch to match it. The clock-tree stage therefore clones each
gate before the tree is built, one clone for each group of about 64 of its
sinks, grouped by location, with each clone at the centre of its group. The
clones share the gate's clock, enable and test enable, so the logic is
unchanged. The balanced tree from the band's center then reaches about 200
gates and the free-running registers, and each gate drives a local tree of one
or two levels. The OCV derate acts on the uncommon part of the tree, which is
longest for paths between units, such as coder to merge, and short for the MQ
and stripe-column loops and the SRAM reads, whose registers share leaves.
``ring_clk`` has its own small tree from the
south edge to the ring node in the east column.

The tree uses ``sg13g2_buf_16`` at the root, ``sg13g2_buf_8`` in the branches
and ``sg13g2_buf_4`` where a leaf cluster allows it. Left to choose, the tree
builder took ``sg13g2_buf_16`` for all of its 3,384 buffers, 153,000 um2 or a
tenth of the placed cell area, where a leaf drives eight flip-flops within
60 um. With the sizes named, the same placement gave 3,529 buffers in
96,000 um2, insertion 2.41 to 2.79 ns and a spread of 0.38 ns at the slow
corner (0.26 ns fast), against 2.23 to 2.67 ns and 0.44 ns before, both with
placement parasitics (``scripts/clock_tree.tcl``), and 541 hold buffers
instead of 715.

Behind the gate clones the tree builder sized the leaves like branches. A
clone's local tree of about 64 sinks came out three levels deep
(``sg13g2_buf_8``, then ``sg13g2_buf_16``, then ``sg13g2_buf_8`` leaves with a
mean of five flip-flops each), with 1,470 dummy loads on the leaves to even out
their delays. In release 1.0 the leaf buffers drew 23.2 mW of the workload's
121.7 mW, more than the clock wires and the register clock pins together
(``power_breakdown.rst``). The clock-tree stage therefore resizes the tree once
it is built: a buffer that drives only flip-flops, whose pins span at most
150 um (half-perimeter),
becomes ``sg13g2_buf_4`` and loses its dummy loads, and an ``sg13g2_buf_16``
whose loads are all such leaves becomes ``sg13g2_buf_8`` where its own pins span
at most 300 um. A branch that reached a leaf 600 um away (a net of 1,095 um) was
70 ps slower as ``sg13g2_buf_8``, and its five leaves held the latest sinks of
the build after the length and loader mends. A leaf that drives a
port register keeps its cells, and so does every buffer above it, so that the
clock arrival at the port registers, to which the wavelet stage and the
packetizer are balanced, stays within 20 ps of where release 1.0 put it at each
corner (2.333, 1.479 and 0.989 ns at the slow, typical and fast corners). The
release run of e726394 still resized the leaves of 197 port registers, since
the stage then compared the timer's names with the database's escaped names;
the names are matched since 7ea8407.

The leaves did not decide the arrival, though: on two routes of the same tree
the mean arrival at the port registers came 33 and 36 ps after 1.0's at the
slow corner, and the difference lay at the root. The trunk, one net of
1,070 um from the ``clk_core`` input buffer to the tree's root buffer, is
routed again after the repair among fixed neighbours, and on Metal2 and Metal3
it took 23 to 25 vias where 1.0's took 12, at 20 ohm a cut. The trunk stage
now draws the trunk's guides on Metal4 and Metal5, as this section first
planned, and the router keeps to them with a via stack at each pin. The trunk
is then faster than 1.0's, having a quarter less capacitance, and dummy loads
beside the root buffer put the arrival back at 1.0's at all three corners; the
skew between sinks is unchanged (``recovery_flow.rst``, section Trunk on the
upper layers).

In release 1.1 one ``sg13g2_inv_8`` (21 fF) did this, tuned on one route. The
upper tree's delay moves by more than 20 ps from one route to the next, and the
spare cells of 1.2 change the route, so the trim is a measured step of the
trunk stage. The stage routes the trunk without a load, extracts each corner
and measures the mean ``clk_core`` arrival at the port registers without
derates, as the stage report does. Its target is 1.0's sign-off arrival, 2.333
ns at the slow corner and 0.989 ns at the fast one: the recovery stage's route
puts the final report's arrival about 5 ps after this stage's measure at the
slow corner (3 ps at the fast one), and sign-off reads 4 to 6 ps (3.5 ps) under
the final report, so the two cancel. Sign-off's figure, its clock latency, is
the mean arrival over all of the clock's sinks, 13,885 for ``clk_core``, where
the stage and the final report take the 215 port registers: on the layout of
f69d8e9, built from an empty build folder, the sinks' mean read 2.3506 ns and
the port registers' 2.3562 ns at the slow corner in sign-off's timing
(``area_arrival_flow.rst``, section Run from an empty build folder). The stage routes the trunk at triple width
and double spacing. The width moves the arrival by no more than the route's own
scatter: the trunk's driver, not its wire's resistance, sets most of its delay,
and at single, double and triple width the port registers' mean came within
2 ps of each other on one database (``area_arrival_flow.rst``). An offset within 5 ps, the route's own scatter, is
left. Otherwise the stage chooses up to three of each of ``sg13g2_inv_1`` to
``sg13g2_inv_16`` whose input capacitance, at 1.1 ps per fF at the slow corner
and 0.9 at the fast one (from the trials of 1.1), best cancels the offset at
both corners, places them beside the root buffer, routes the trunk again and
measures again. A second round takes the delay per fF from the first. The
stage stops with an error if the arrival is still more than 20 ps from the
target, and writes the offset before, the loads and the offset after into
``trunk/trim.txt``, which the stage report repeats. Loads only add delay, so a
trunk that arrives more than 20 ps late without any is left without loads, and
sign-off reports the arrival against its goal.

Four more steps of the clock-tree stage even out the tree and trim its area. Every
``sg13g2_buf_4`` leaf of the tree builder whose loads are all clock gates
becomes ``sg13g2_buf_8``: such a leaf drives three or four gates over about
120 um, and with the weak gate behind its slow edge it took about 550 ps of the
insertion, to which every branch behind a gate was balanced. The root of each
spare gate's small tree becomes ``sg13g2_buf_8``, since the spare flip-flops
start and end no timed path, which keeps the spares within their share of the
area (section Spare cells). Each ``sg13g2_buf_16`` delay buffer of the tree
builder that drives a net of at most 50 um becomes ``sg13g2_buf_4``: it is a
delay element there and not a repeater, and 64 of the 140 are such. Once the
tree is timed on the placement's parasitics, every ``clk_core`` gate whose
sinks arrive on average more than 0.15 ns before the median of all
``clk_core`` registers gets an ``sg13g2_buf_4`` ahead of its clock pin
(``clkbuf_early_*``). A buffer behind the gate would speed the weak gate up
instead. On the build after the mends one merge gate clone hung directly on a
branch buffer and its 56 flip-flops were the earliest sinks, 0.3 ns before the
bulk of the tree.

.. list-table:: Clock tree before and after the leaf resizing, placement of 37ec71b, placement parasitics
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Release 1.0
     - Leaves resized
   * - Leaves at ``sg13g2_buf_4``
     - 134
     - 2,933
   * - Branches from ``sg13g2_buf_16`` to ``sg13g2_buf_8``
     - none
     - 59
   * - Dummy loads
     - 1,470
     - 74
   * - Insertion and spread, slow corner
     - 2.276 to 2.672 ns, 0.396 ns
     - 2.276 to 2.674 ns, 0.397 ns
   * - Insertion and spread, fast corner
     - 1.143 to 1.388 ns, 0.245 ns
     - 1.143 to 1.385 ns, 0.242 ns

The same stage shares tie cells. The placement stage gives every tied pin its
own tie cell (5,077 of them), mostly on the reset pins of flip-flops without a
reset and on the SRAMs' test inputs. Once the tree is built, a tie cell takes
over the loads of its neighbours of the same kind within 60 um, the diameter of
a leaf cluster, up to the kit's fanout limit of eight; 4,392 tie cells go.



Scan chains
-----------

The scan chains are stitched after global placement, from the positions of the
flip-flops, so that each scan hop is a short local wire. A scan hop shares the
net of a register output, so a long hop adds its length to a functional net
and to the vertical routing demand. Over an SRAM only Metal5, a horizontal
layer, is free for signals, so a hop that crosses a macro is routed far
longer than its span.

The ``clk_core`` flip-flops are put in one path. It starts at the flip-flop
nearest the southwest corner and always goes on to the nearest flip-flop not
yet taken. A hop whose straight line crosses a macro counts 1,000 um more than
its length, so it is taken only where no other flip-flop lies that close. A
2-opt pass then joins near flip-flops and reverses the stretch between them
wherever that shortens the path, trying the two free ends of the path as well.
The path is cut into eight chains of equal flip-flop count. The ``ring_clk``
flip-flops are ordered the same way into the ninth chain. A synchronizer's
first stage that would end a chain is moved ahead of the chain's last
flip-flop, so that no chain ends on one.

.. list-table:: Scan hops between flip-flop centres, clk_core and ring_clk chains
   :header-rows: 1

   * - Order
     - Hop wire
     - Longest hop
     - Hops over 100 um
     - Hops across a macro
   * - Vertical strips of 30 um bands (placed database of 33c735d)
     - 5.56 m
     - 1,467 um
     - 11,400
     - 575
   * - Nearest neighbour and 2-opt (placement stage, 7e299f1)
     - 0.204 m
     - 578 um
     - 20
     - 0

The strips' figures are traced on their placed database, those of the path
are the placement stage's own count (``scan_chains.txt``).

Global route
------------

Every stage before the global route times with wires estimated from the
placement. The global-route stage therefore estimates the parasitics again on
its routes and repairs the design on them: slew and capacitance, then setup
and hold. The resizer routes each net that it changes, and the cells that
legalization then moves are routed again incrementally. Antenna repair
follows.

The platform's layer resistance and capacitance come from a correlation on
other designs, so the estimate on the global routes is scaled to the
extraction of a clean route of this block. The scale is measured net by net
(``scripts/wire_scale.tcl``) on the release 1.0 route (37ec71b): each signal
net's wire capacitance on its global route, with the platform's layer values,
against the extracted wire capacitance of the same net after the detailed
route. Nets whose pins differ between the two databases (177) are left out.

.. list-table:: Global-route estimate against extraction, route of 37ec71b
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Nets
     - Estimate
     - Extracted
     - Ratio
     - Length, global over detailed
   * - 86,084 signal nets
     - 922.3 pF
     - 731.0 pF
     - 0.793
     - 6.07 m / 4.41 m
   * - 22,884 signal nets over 50 um
     - 658.7 pF
     - 569.5 pF
     - 0.865
     - 4.42 m / 3.45 m
   * - 3,900 clock nets
     - 71.2 pF
     - 52.8 pF
     - 0.742
     - 0.50 m / 0.33 m

The global route is 38% longer than the detailed one, so the estimate lies
above extraction although the layer values price a unit of wire below it. The
layer capacitance is scaled by 0.79, the ratio of the totals, and by the
extraction's corner factor on top of that: sign-off times the slow corner with
the extracted capacitance times 1.12 and the fast corner times 0.88, so the
global-route stage uses 0.89 at the slow corner and 0.70 at the fast one.
Resistance keeps the platform's values. Its measured ratio is 1.20 over all
nets but 1.06 over the nets above 50 um, since a sixth of the extracted
resistance sits in the fixed resistance of vias, which a layer scale would
spread over long wires. Setting 1.2 moved setup slack by 8 ps on average.

The margins of the repair come from the spread around these scales. On nets
over 50 um the 95th percentile of extracted load (wire and pins) over the
scaled estimate is 1.27, so slew and capacitance are repaired with 27% margin.
Setup and hold were timed on the scaled global routes and on the extraction
for the same endpoints.

.. list-table:: Slack on the global routes minus slack on the extraction, route of 37ec71b
   :header-rows: 1
   :widths: 34 22 14 15 15

   * - Scale, slow / fast
     - Endpoints
     - Mean
     - 95th percentile
     - Worst on the estimate
   * - 1.25 / 1.25 (release 1.0), setup
     - 1,384 within 1 ns
     - -0.820 ns
     - -0.007 ns
     - +0.068 ns
   * - 0.89 / 0.70, setup
     - 1,384 within 1 ns
     - +0.104 ns
     - +0.323 ns
     - +0.828 ns
   * - 0.89 / 0.70, hold at the fast corner
     - 31,283 within 1 ns
     - +0.004 ns
     - +0.038 ns
     - -0.044 ns

The extracted worst setup slack of that route is +0.835 ns. With the old scale
the global-route stage read +0.068 ns and repaired setup that the route did
not need; with the new one it reads +0.828 ns. The estimate is still about
0.10 ns optimistic on average at the endpoints near the worst, because
critical paths run on long nets, whose ratio is 0.865. Setup is therefore
repaired at the global route to 0.52 ns, the 95th percentile of the
estimate's optimism (0.32 ns) on top of the block's margin of 0.20 ns, and
hold to 0.05 ns, which covers the 95th percentile at the fast corner. The
hold repair there keeps the setup margin. The clock-tree stage repairs hold to
the same 0.05 ns on the placement's parasitics, since the stage after the
detailed route repairs it to 0.10 ns on extracted wires. On the placement of
the build after the length and loader mends and the tree of section Clock tree,
it added 854 hold buffers at 0.10 ns and 486 at 0.05 ns. The later stages made
up most of the difference, and the three stages together put in 1,067 hold
buffers against 1,131 at 0.10 ns (``tree_area_flow.rst``). Release 1.0 used a scale of 1.25,
derived from a route of an earlier netlist (36a2987) with the mean ratio of
wire capacitance and route length, and margins of 20%, 0.10 ns and 0.10 ns.

Antennas at the SRAM pins
~~~~~~~~~~~~~~~~~~~~~~~~~

The macro's own wire to an SRAM input takes up to 82 of the kit's antenna
ratio of 200 (the views' largest cumulative ratio), and ``check_antennas``
does not see the metal and gates inside the macro. The kit's rule counts a
layer's metal until the layer that joins the driver or a diode to the gate,
and the kit's antenna deck passes a driver that only a higher metal joins. A
route that climbs to Metal3 between a driver and an SRAM address pin and comes
down beside the macro can therefore break the rule in the GDS while both pass
it. Before the global route the
global-route stage places an ``sg13g2_antennanp`` diode beside every SRAM
input that a logic cell drives and beside every gate input that an SRAM output
drives (990 pins on the clock-tree stage's database), and legalizes the
diodes alone. Most land within 15 um of their pin, and the most crowded up to
30 um. The hold, closure and recovery stages add a diode wherever their
changes leave such a pin without one within 30 um, such as a hold buffer in
front of an SRAM input. Tied inputs get none, since each tie net joins up to
eight SRAM inputs within 70 um, whose gates together keep it far below the
ratio. The diodes add about 5,400 um2 of standard cells.

``scripts/antenna_strict.py`` checks each level's GDS, with the metal and
gates inside the macros, with a copy of the kit's antenna deck made strict in
that way: a layer's metal counts while no diffusion has joined the gate up to
that layer. Its ratios from 200 to 220 are listed and accepted, and any higher
ratio or any other antenna rule fails the check. ``tests/antenna/run.sh`` runs
it on small layouts: a bare gate under a long Metal2 wire and one whose diode
joins only over Metal3 fail, and a gate with its diode on Metal1 and one at a
ratio of 210 pass.

Repair on extracted wires
-------------------------

After the detailed route the hold stage (``flow/hold.tcl``) extracts the
routed wires in a session of its own, since extraction rewrites them, and
writes the extraction once for each corner, with the capacitance times 1.12
for the slow corner and 0.88 for the fast one, as sign-off reads it
(``flow/extract.tcl``). Release 1.0 read one extraction at both corners, which put the
flow's final setup slack at +1.077 ns where sign-off read +0.808 ns, and its
fast-corner hold slack at +0.065 ns where sign-off read +0.047 ns. The
reports of the later stages use the same files.

A second session reads those files and repairs slew and capacitance with 10%
margins, then setup, then hold with 0.10 ns margin, keeping the setup margin.
The nets that it changes are routed only afterwards, and in a trial that took
0.10 ns from the worst setup slack (0.208 ns in the repair session, 0.104 ns
once extracted again), so the setup margin of this repair is 0.30 ns, the
block's 0.20 ns and that allowance. Once the extraction is read,
``repair_design`` times the nets that it changes with wire-load models, so it
reports slew and capacitance violations on extracted nets and leaves them. The
stage therefore sizes up the driver of every pin over its slew limit, puts an
``sg13g2_buf_4`` beside each such pin whose driver has no larger size (an
``sg13g2_o21ai_1`` on a hull bank's bit mask reached 0.62 ns), and
buffers at its pin every SRAM output above 51 fF, 80% of the 64 fF at which the
SRAM's output tables end. On the 1.1 route that is the drivers of an address
bit and of the enable of coder 2's two SRAMs (up to 0.72 ns against 0.6 ns)
and the data outputs of the flag SRAMs of coders 2 and 3 (58.6 and 64.1 fF). Registers keep their size,
since each is a clock sink. The nets that repair adds or changes have no parasitics until they are routed:
this shortens their delay, which keeps hold repair on the safe side and leaves
setup and electrical repair a little optimistic on those nets. The nets whose
pins changed are found by comparing every net's pins with the route's, which
also catches pin swaps, and only those are routed again; the clock port nets'
wires are kept aside meanwhile, since the router rewired ``clk_core`` between
its pin and its input buffer when it was left to itself. A pin over the
antenna ratio then gets a diode at the pin, and its net is routed again, for
up to three rounds. A third session extracts the repaired database again,
once its changed nets are routed, and times it at both corners
(``hold/check.txt``), before the trunk stage.

The detailed routes of a repair rip up wires of nets that they were not asked
to route, and the wide wire of the clock trunk (the net with a non-default
rule from the ``clk_core`` input buffer to the root of the tree) came out in
two pieces on the route of 36a2987. The trunk stage (``flow/trunk.tcl``)
therefore unroutes every such net after the hold stage and routes it alone,
with every other wire in place, on Metal4 and Metal5 along guides that the
stage draws itself: a spine on Metal5 and a stub on Metal4 to each group of
pins. It then trims the arrival with dummy loads beside the root buffer of the
tree, measured on its own route (section Clock tree).

The repair above stops where the resizer cannot buffer a weak driver. On the
1.2 base of 5816583's flow it left two endpoints of coder 1's packer,
``held[27]`` and ``held[17]``, at +0.22 ns against its 0.30 ns margin: each
path ran through two ``sg13g2_a221oi_1``, for which the library has no larger
size, driving 44 and 48 fF with 0.92 and 0.99 ns slews, and the resizer's own
buffering of those nets failed (``RSZ-0075``). Once its changes were routed,
sign-off read +0.170 ns against the goal of +0.20 ns. The closure stage
(``flow/closure.tcl``) therefore mends the last setup paths by ECO on the
trunk stage's database, timed on an extraction of it in a session of its own.
It comes after the trunk stage because the trunk on the hold stage's database
is open, and the router stops on that net (``DRT-0206``). It takes every
endpoint below the same 0.30 ns margin at the slow corner and, on the worst
path of each, every stage whose output slew exceeds 0.35 ns: such a driver
goes one drive strength up where the library has one of the same function,
and otherwise a ``sg13g2_buf_4`` at its output pin takes over all its loads,
so that the weak cell drives one short wire and the buffer the long one. It
touches no register and no clock net. The changed nets are routed again as
in the hold stage, with up to three antenna rounds, and every other wire
stays; every clock net's wire is held, the trunk's among them, and put back if
the router changed it. The stage writes the paths it read
(``closure/paths.txt``) and its changes (``closure/changes.tsv``).

The stage chain is route, hold, trunk, closure, recover and final. A post-route stage that
reordered the scan chains on the routed database served the route of 36a2987,
whose chains the old strip order had stitched across the block
(``postroute_trial.rst``); the placement stage's path order leaves it nothing
to do, and it was removed from the flow.

Area recovery
~~~~~~~~~~~~~

The recovery stage (``flow/recover.tcl``) takes back the area that the
repairs left where the extracted route no longer needs it, on the closure
stage's database timed on an extraction of it in a session of its own. A
delay cell whose paths keep 0.12 ns of hold at both corners without it is
removed, and its loads move to its input net. One that keeps that much with
0.135 ns less delay at the fast corner and 0.30 ns less at the slow corner
goes from ``sg13g2_dlygate4sd3_1`` to ``sg13g2_dlygate4sd2_1``. The cell's own
delay is the smaller of its two corners' arcs, taken as the fast corner's,
and 2.2 times that at the slow corner, the ratio of the library's tables at
the loads that these cells drive. Logic cells and data buffers then go down one size,
largest saving first and by setup slack among equal savings, where every path
through the cell keeps 0.40 ns of setup and no pin of its net goes above its
slew bar, until the standard cells are down to 1,700,000 um2. The setup
margin is the hold stage's 0.30 ns and the 0.10 ns that a repair lost once its
nets were routed. On a net with an SRAM pin the slew bar is 0.30 ns, well
within the SRAM inputs' 0.6 ns limit, which buffers sized down to
``sg13g2_buf_2`` broke before SRAM data pins in a power recovery by
``repair_timing -recover_power``. On other nets it is 0.50 ns, a fifth of the
cells' 2.5 ns limit and below the 0.6 ns that logic nets on the worst setup
paths already reach; the setup bar times each step with its slower edge. That command also
takes delay cells for buffers and ignores its setup margin, so the stage
does not use it. The flow bars ``sg13g2_buf_1`` from repair, which strings it
into chains on large fanouts, and the recovery takes an ``sg13g2_buf_2`` down to
it only where the buffer's one net keeps both bars. Registers, cells on clock nets, the port
buffers and cells that the flow holds keep their size, and so does every
cell on a net whose pins span more than 150 um, since such a net is routed
again once its pins move and can come back much longer. Slew, capacitance and
hold are repaired once more, with no margin, and the changed nets are routed
again as in the hold stage, with only the clock port nets' wires held. A
clock wire that the router moves for a new neighbour cannot be put back over
that neighbour, so the other clock nets take the router's wires. Where the
router moved the trunk, the stage routes it again alone on Metal4 and Metal5,
as the trunk stage does. The stage writes its changes
(``recover/changes.tsv``).

Power and area
--------------

On the workload the block drew 121.7 mW at the typical corner in release 1.0,
and its standard cells covered 1,749,666 um2, 20% more than the scan netlist
(``power_breakdown.rst``). The clock network and the registers took 41% of the
power each, the macros 11% and the logic 7%. Within the clock network the leaf
buffers drew 23.2 mW, the branch buffers 9.1 mW, the clock wires 7.3 mW and the
register clock pins 5.6 mW. Nearly all of the registers' 50.2 mW is the
internal power of each flip-flop's clock pin, which only a stopped clock
saves. By unit the four coders drew 84% of the power.

.. list-table:: What each change can recover, estimated on the release 1.0 database
   :header-rows: 1
   :widths: 30 30 20 20

   * - Change
     - Acts on
     - Power
     - Cell area
   * - Leaves at ``sg13g2_buf_4``, their dummy loads removed, clone roots at
       ``sg13g2_buf_8`` (Clock tree)
     - 2,933 leaves, 1,396 dummy loads, 59 branch buffers
     - about -16.6 mW
     - about -44,000 um2
   * - Tie cells shared (Clock tree)
     - 4,392 of 5,077 tie cells
     - none
     - about -31,900 um2
   * - Global-route scale of 0.79 (Global route)
     - repair at the global route: 63 buffers and 22 sizes up in 1.0
     - small
     - a few thousand um2
   * - Recovery after the route (Area recovery)
     - about 360 cells sized down
     - under 0.14 mW
     - about -6,000 um2
   * - Fewer gate clones
     - 206 gates, 1.2 mW
     - under 0.6 mW
     - under 3,200 um2
   * - Clock gates on banks of flip-flops with a shared load enable, at
       synthesis
     - 4,207 flip-flops in 118 banks of four or more
     - about -9.3 mW
     - about -72,700 um2

The leaf figures come from resizing the 1.0 database's cells and timing its
power again with the workload's activity. The tie and clock-gate figures are
counts and the Liberty's areas and powers, and the clock gates' power is that
of the flip-flops' clock pins in the cycles that their enables are low, less
one gate per bank. The last line also needs no enable multiplexer for the
gated banks, which accounts for its area.

Release 1.1 takes the first three, and the flow after release 1.2 the
recovery after the route, for area (section Area recovery). Fewer clones would push the tree back
towards the 1.5 ns spread of one gate per unit, for too little power. Clock
gates on register banks would recover the most after the leaves, but each bank
would sit behind its unit's gate, so registers would see two gates in series,
which the clock plan excludes to keep the insertion delay within budget, and
a new synthesis would move every cell and the tree with them, so that the
clock arrival at the port registers could not be kept within 20 ps of release
1.0's. It is left for a release that may move that arrival.

ECO revision
------------

The ECO revision serves the top-level floorplan that places the tier-2
packetizer north of the block. It moves the ``t2_*`` and ``tr_*`` pins from the
east edge to the east half of the north edge and raises the wavelet, tier-2 and
truncation port budgets from 40% to 50% of the period. The ring keeps 45% and
scan shift 40%. The base and the ECO revision are both delivered, since that
floorplan is not yet approved.

The ECO is a script on the routed base database (``flow/eco.tcl``). It changes
no logic, so its final netlist is proved equivalent to the base's synthesized
netlist. It adds, removes, resizes and moves no clock buffer or clock gate,
keeps the clock insertion delay and skew within 20 ps of the base's at the slow
and fast corners, and adds or moves at most 3% of the instances.

Pins on the north edge
~~~~~~~~~~~~~~~~~~~~~~

The east half of the north edge runs from x = 1,313.04 um to the die's corner
at 2,626.08 um. The table gives what lies under it, from the base floorplan.

.. list-table:: North edge, east half
   :header-rows: 1
   :widths: 34 46 20

   * - x (um)
     - Under the edge
     - Width (um)
   * - 1,313.04 to 1,619.62
     - Coder 1 sample buffer
     - 306.58
   * - 1,619.62 to 1,702.02
     - West gap
     - 82.40
   * - 1,702.02 to 2,118.66
     - Hull bank 0
     - 416.64
   * - 2,118.66 to 2,158.98
     - Channel between the banks
     - 40.32
   * - 2,158.98 to 2,575.62
     - Hull bank 1
     - 416.64
   * - 2,575.62 to 2,616.00
     - East gap
     - 40.38
   * - 2,616.00 to 2,626.08
     - Die margin
     - 10.08

No vertical signal layer crosses an SRAM, because the macros block Metal1 to
Metal4 and Metal5 runs east-west. A pin above a macro could be reached only
along the 11.34 um strip between the core and the die edge, so the pins stand
where no macro lies under the edge. The tier-2 link takes the west gap, and
the truncation link the east gap, which is nearest the rate search's output
registers. The channel between the banks is no wider than the east gap and lies
farther from the output stages, so it is left free.

The pins are on Metal4, the vertical layer above the cells' pin access, with a
quarter of the resistance of Metal2 (0.63 against 2.54 ohm/um in the kit's
estimates). Metal2 was the crowded layer of the base route. Each pin is
0.20 um by 0.72 um, as in the base, centred on a Metal4 track (0.48 um pitch).
The tier-2 pins are three tracks apart, which fills 76.3 um of the 82.4 um
gap. The truncation pins are two tracks apart and fill 32.6 um of the 40.4 um
gap, where three tracks (50.4 um) would not fit. The top level thus keeps two
free tracks between tier-2 pins and one between truncation pins. Each link
runs in bit order from west to east, data first, with its handshake at the
east end, nearest the output stages.

.. list-table:: North pins
   :header-rows: 1
   :widths: 28 10 14 14 34

   * - Link
     - Pins
     - Gap
     - Pitch
     - Order from west to east, x of the first and last pin
   * - Tier-2 (``t2_*``)
     - 54
     - West
     - 1.44 um
     - ``t2_data[0]`` to ``[31]``, ``t2_tag[0]`` to ``[15]``,
       ``t2_bytes[0]`` to ``[2]``, ``t2_last``, ``t2_valid``, ``t2_ready``;
       1,622.88 to 1,699.20 um
   * - Truncation (``tr_*``)
     - 35
     - East
     - 0.96 um
     - ``tr_data[0]`` to ``[31]``, ``tr_last``, ``tr_valid``, ``tr_ready``;
       2,579.52 to 2,612.16 um

Each pin's wire runs south on Metal4 through its gap, which is free of macros
down to the lower edge of the hull banks (y = 1,558.8 um), and then across the
northern part of the east column, which the floorplan keeps at half density for
these wires, to the output stages at x = 2,370 to 2,600 um and y = 800 to
1,060 um. Every port keeps its buffer, which moves to the top cell rows under
its pin, and the long wires get repeaters.

Moved paths
~~~~~~~~~~~

The outside share of each port is now 4.35 ns, counted from the mean clock
arrival, and the block keeps 4.35 ns less 0.26 ns of setup uncertainty,
4.09 ns. A wire from a tier-2 output register to its pin is up to about
1.7 mm of Manhattan route (840 um west and 830 um north), and from a
truncation register to the east gap about 0.9 mm. A repeated wire costs about
0.45 ns per mm at the slow corner.

.. list-table:: Moved paths, slow corner (planning estimates)
   :header-rows: 1
   :widths: 30 46 12 12

   * - Path
     - Delay in the block
     - Needs
     - Margin
   * - Tier-2 register to north pin
     - 0.3 ns clock offset, 0.45 ns clock to output, 0.75 ns for 1.7 mm,
       0.2 ns port buffer
     - 1.7 ns
     - 2.4 ns
   * - Truncation register to north pin
     - As above with 0.4 ns for 0.9 mm
     - 1.35 ns
     - 2.7 ns
   * - ``t2_ready`` to the tier-2 output registers
     - 0.3 ns clock offset, port buffer and 1.7 mm of wire 0.35 ns, NOR
       gate at the far end 0.7 ns, five-level buffer tree of the load
       enable 1.2 ns, multiplexer 0.75 ns, 0.35 ns setup
     - 3.65 ns
     - 0.45 ns
   * - ``tr_ready`` to the truncation output registers
     - As above with 0.9 mm of wire and a two-level enable
     - 2.9 ns
     - 1.2 ns

The ``t2_ready`` path is the tight one, because its load enable reaches the
54 tier-2 output registers through the base's buffer tree. The ECO may size
and buffer every cell between ``t2_ready`` or ``tr_ready`` and their
registers, and repairs these paths to a margin of 0.3 ns before routing. The
``t2_ready`` row takes its gate, tree and multiplexer delays from the trial on
the unfinished base (``runs/eco_trial.rst``), which measured +2.06 ns on the outputs,
+0.44 ns on ``t2_ready`` and +1.21 ns on ``tr_ready`` with placement
parasitics before routing. Its routed figures come from an unfinished route
and do not count.

Clock tree and disturbance
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO edits no clock net. Repair runs with every net and cell held, except
the nets of the moved ports, the nets between ``t2_ready`` or ``tr_ready`` and
their registers, and the cells on those nets. Register sizes are barred, since
a register is a clock sink. The legalizer places new and moved cells while
every other cell is locked. The clock's insertion delay and skew are measured
over every ``clk_core`` sink, SRAM clock pins included, on both databases at
each corner by the same method as the base's clock check, and compared within
20 ps.

The disturbance count covers every instance of the database except filler
cells (LEF class CORE SPACER): logic cells, registers, clock buffers and gates,
tie cells, antenna diodes and macros. The kit needs no tap cells. Fill is left
out because the ECO removes it before its edits and fills the gaps again
afterwards. An instance is added if its name is not in the base database, and
moved if its origin or orientation differs from the base's. Added and moved
instances together must not exceed 3% of the base's count, which is 3,130 of
the 104,364 instances of the trial base. A cell resized in place or removed is
listed but not counted.

ECO stage
~~~~~~~~~

``make eco`` runs ``flow/eco.tcl`` on ``build/ebcot/final/ebcot.odb`` and
streams the GDS as the base does. The stage reruns when the base database, the
script or the constraints change. It removes the fill, starts an incremental
global route from the base's guides, places the pins and moves the port
buffers, repairs design rules and setup on the moved paths as described above,
and legalizes. Before routing it places an antenna diode beside every gate pin
of a rerouted net whose pins span more than 100 um, since a single layer
exceeds the kit's antenna ratio of 200 on the smallest gates at a few hundred
micrometres, and detours add to the span. The kit's ``repair_antennas`` is not
used, since it also takes the base's own nets and stops on the held ones.
The stage then removes the wires of every net whose pins moved or were added,
ends the incremental global route and routes in detail, bounded to
``ECO_ROUTE_ITERATIONS`` rounds (30 by default, as the base). A rerouted net
that is still over the antenna ratio gets a diode at each violating pin and is
routed again. Fill and supply connections follow.

The detailed router can rewire nets that it was not asked to route. In the
trials on the unfinished base it dropped the Metal3 stub between the
``clk_core`` pin and its first via, which left the clock open. The stage
therefore copies the wires of the clock port nets before each detailed route,
puts the base's wire back on any of them that the router changed, and lists
those nets in ``clock_wires.txt``. Until 6c7464b it did so for every clock net;
on the 1.1 base of e726394 the router rewired a merge leaf net beside the moved
paths, and its old wire, put back, crossed a new route on Metal2. Until 79981a2
it also held the trunk; on the base of ce275b8 the router rewired the trunk
beside its dummy load, and its old wire, put back, broke the Metal3 spacing
rule twice against a new route, while the trunk left to the router came out
with partial parasitics. Since 98f2026 the stage therefore routes the trunk
again alone at its end, on the guides that the trunk stage draws, with every
other wire in place. The router's rewiring of other clock nets keeps their
cells, and the clock-tree comparison above measures its delay.

.. list-table:: ECO stage outputs in ``build/ebcot_eco/final``
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``ebcot.odb``, ``ebcot.def``
     - Routed and filled database
   * - ``ebcot.v``
     - Final netlist without fill
   * - ``ebcot.gds``
     - Layout with the cells' and macros' layouts merged
   * - ``touched_cells.tsv``
     - Each added, removed, resized or moved cell with its master before and
       after, fill left out
   * - ``pins.txt``
     - Layer and position of each moved pin
   * - ``clock_wires.txt``
     - Clock nets whose base wire was restored after routing
   * - ``ebcot.spef``
     - Parasitics extracted for the stage's own timing report
   * - ``outputs_*.txt``, ``inputs_*.txt``
     - Timing of the moved paths, before routing and with extracted
       parasitics

The ECO is signed off by ``signoff/ebcot_eco.toml``, which includes the same
locked limits as the base, reads the base's synthesized netlist and the ECO's
database and GDS, and holds the logic, clock tree and outline to the base
database. Its port entries give 50% for ``wv_*``, ``t2_*`` and ``tr_*``, but
the locked entries of 40% for the same ports match first and bind, so the
sign-off holds the ECO constraints to 40% only. The 50% budgets are set by
``constraints/ebcot_eco_func.sdc``, which meets both.
``scripts/eco_disturbance.tcl`` and ``scripts/eco_clock_tree.tcl`` measure the
disturbance and the clock tree against the base.


Revision A1
-----------

Revision A1 is a late functional change made in metal only. The chip tapes out
with revision A0, the base and its ECO revision, and A1 changes only Metal1 to
Metal4 and Via1 to Via3 of the integrated A0 database. Via4, Metal5, TopVia1
and TopMetal1, which carry the power grid and the longest signal wires, stay as
in A0, and so does every cell, tie and fill cells included. A1 therefore uses
only cells that A0 already holds: spare cells placed in A0 for the purpose, and
a revision cell of tie cells on the register ring's read multiplexer.

.. list-table:: Revisions and levels
   :header-rows: 1
   :widths: 16 14 24 46

   * - Revision
     - Level
     - Starts from
     - Changes
   * - A0 base
     - ``ebcot``
     - The RTL
     - Everything, with the spares and the revision cell
   * - A0 as integrated
     - ``ebcot_eco``
     - ``ebcot``'s final database
     - Tier-2 and truncation pins on the north edge, 50% port budgets
   * - A1
     - ``ebcot_a1``
     - ``ebcot_eco``'s final database
     - Metal1 to Metal4 and Via1 to Via3 only

Function
~~~~~~~~

A1 adds STATUS bit 2, TRUNCATED, and reads 1 in ID bits [7:4], REVISION
(interface, section Register ring). The RTL keeps both revisions, and the
define ``EBCOT_REVISION_A1`` selects A1 for synthesis, the testbench and
sign-off alike (``design_a1.json``).

TRUNCATED is 1 when the group's ``t*`` is above 0. The search raises the
threshold only in a step whose total exceeds the budget, so ``t*`` leaves 0
exactly when such a step occurs. A1 therefore keeps a flag in the rate search
that is cleared when a search starts and set by that decision, and copies it
to the status at the edge after the acceptance of the group's last truncation
word, with GROUP, GROUP_BUDGET
and GROUP_TOTAL. An OR over the 16 threshold bits would need about fifteen
gates from several spare islands and would load the bisection's paths. The
status word that crosses to the ring takes TRUNCATED as its bit 50, and the
ring keeps a copy that STATUS reads.

.. list-table:: Registers of A1
   :header-rows: 1
   :widths: 34 14 16 36

   * - Register
     - Clock
     - Reset
     - Loaded
   * - ``u_rate.g_truncated.search_truncated``
     - ``clk_core``, gated
     - ``rst_n``
     - Cleared at a search's start, set by a step over the budget
   * - ``u_rate.status_truncated``
     - ``clk_core``, gated
     - ``rst_n``
     - With the group's status
   * - ``u_ring.status_hold[50]``
     - ``clk_core``
     - None
     - With the held status word
   * - ``u_ring.status_truncated_ring``
     - ``ring_clk``
     - ``ring_rst_n``
     - When the ring captures the status word

Each reset follows the register's kind. The rate flags take the core reset,
the held bit has none, as every holding register of the crossing, so that a
core reset cannot change a word that the ring is taking, and the ring's copy
takes the ring reset.

Tap points in A0
~~~~~~~~~~~~~~~~

A metal-only change can only connect to nets that exist. The decoded events
of the rate search that A1 needs (``search_start``, ``step_over`` and
``group_finish``) and the status crossing's load and capture conditions
(``status_load``, ``status_capture``) are therefore named nets in A0's RTL,
kept through synthesis. Synthesis keeps the function of each such net, but the
flow's buffer removal at the floorplan can drop the name of a net that a
buffer drove, and the logic optimizer may compute the loads of a kept net from
other gates. A1's stage therefore finds each tap by the gate that drives it in
A0's synthesized netlist, through any buffers, and takes that gate's output net
in the layout. The clock gate enable of the rate search (``rate_enable``) is a
register output and keeps its name.

Revision cell
~~~~~~~~~~~~~

The read multiplexer takes ID[7:4] and the spare STATUS bit 2 from a kept module
of tie cells (``u_ring.u_revision``), so that synthesis keeps that part of the
multiplexer as logic rather than as constants. Each ID bit has an
``sg13g2_tielo`` and an ``sg13g2_tiehi``, of which only the one of the
revision's value is connected, and STATUS bit 2 has an ``sg13g2_tielo``. A1
moves the loads of ID bit 4 from its tie-low to a tie-high of the cell, and the
loads of STATUS bit 2 from its tie-low to the ring's copy of TRUNCATED. The
route can run a wire over the output pin of a tie that has no load, so the
patch names a tie-high whose pin is clear: that of bit 3 since the build after
the length and loader mends, where a wire covers bit 0's own. The placement
stage puts each bit's unconnected tie beside its connected partner, and no
stage merges or splits these ties.

Spare cells
~~~~~~~~~~~

A metal-only change can place no cell, so A0 carries islands of spare cells
across the standard-cell area. Each island holds the cells that small fixes
take: two scan flip-flops of the design's type (``sg13g2_sdfrbpq_1``), an
``sg13g2_nand2_1``, an ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, an
``sg13g2_mux2_1``, an ``sg13g2_xor2_1``, an ``sg13g2_a21oi_1``, an
``sg13g2_o21ai_1``, an ``sg13g2_buf_2`` and two ``sg13g2_antennanp`` diodes,
with two tie-low cells and one tie-high cell to hold their inputs, since the
kit's fanout limit of 8 holds on tie nets. The buffer is ``sg13g2_buf_2``,
because a branch that it drives may run out to the island's reach of about
200 um, some 40 fF at the slow corner. The cells are named
``spare_<x>_<y>_<kind>_<n>`` after the island's place in micrometres.

A wire to a spare costs delay and antenna area in proportion to its length, so
every flip-flop must lie within 200 um of an island. The placement stage puts
islands on a grid of about 200 um (14 by 9 points over the core, 186 um by
193 um) where rows are free of macros and blockages, and then adds an island
beside every flip-flop still farther than 190 um from one, which leaves 10 um
for legalization. Where the grid falls on an SRAM, the flip-flops beside it
call for added islands, so the coder tiles get more than the grid alone. The
islands are placed after global placement and before the scan chains are
stitched, so that the tree builder, the chain stitcher, the routes and the
repairs all see them; the stage's detailed placement legalizes them.

Spare gates, diodes and ties are ``dont_touch`` and keep their inputs tied and
their outputs open, so no repair removes or resizes them and no tie is shared
with the design's. The spare flip-flops are live sinks of A0's clock tree and
scan chains, because A1 may edit no clock net and no chain. Each takes its D
from a tie-low, holds RESET_B high through a tie-high and is stitched into a
chain of its own clock. The two islands beside the ring node take ``ring_clk``
on the port net. On the ``clk_core`` port net the other 212 flip-flops made
the tree builder's register tree, which it balances against the tree of clock
gates and SRAM clock pins, deeper by one level across the die, and the
slow-corner skew at the clock-tree stage rose from 0.397 ns to 0.623 ns, over
the 0.6 ns limit. They are therefore clocked through 18 clock gates of the
design's own cell (``sg13g2_slgcp_1``, ``spare_clock_gate_<n>``) with GATE tied
high and the test enable on ``scan_en``, each serving about 12 spare flip-flops
of neighbouring islands. Each gate is one more sink of the gate tree, like the
flow's gate clones, and the tree builder gives its flip-flops a small tree of
their own (skew 0.406 ns at the clock-tree stage), whose root the stage then
makes ``sg13g2_buf_8`` (section Clock tree). A spare flip-flop's clock is
thus free-running, and ``scripts/spares.tcl`` traces it through its gate to the
port.

The spares take the islands' cells, their gates and ties, and the clock buffers
behind those gates, which clock nothing else. They are counted apart from the
other standard cells in the stage reports and by ``scripts/spares.tcl``, which
also checks every island's contents, the ties, the spare flip-flops' clocks and
chains and the largest distance from a flip-flop to an island, and fails on a
database without spares.

Patch
~~~~~

No tool computes a functional patch. A1's RTL is synthesized alone (``make
synth-a1``, into ``build/ebcot_a1/synth``), and its netlist is compared with
A0's register by register: the registers that A1 adds are found by name, and
each one's next-state function is read from its D cone in A1's netlist and
written with the kinds that an island holds, on A0's nets. The result is
``flow/a1_patch.tcl``.

.. list-table:: Patch of A1
   :header-rows: 1
   :widths: 30 30 40

   * - Register or connection
     - Spares
     - Function on A0's nets
   * - ``search_truncated``
     - flop, two inv, a21oi, mux2
     - D = rate_enable ? !search_start & (Q | step_over) : Q
   * - ``status_truncated``
     - flop, nand2, mux2
     - D = (rate_enable & group_finish) ? search_truncated : Q
   * - ``status_hold[50]``
     - flop, mux2
     - D = status_load ? status_truncated : Q, from the select of bit 49's
       MUX2, RESET_B left tied high
   * - ``status_truncated_ring``
     - flop on ``ring_clk``, mux2
     - D = status_capture ? status_hold[50] : Q, RESET_B on ``ring_reset_n``
   * - STATUS bit 2
     - none
     - Loads of the revision cell's spare tie-low move to
       ``status_truncated_ring``
   * - ID bit 4
     - none
     - Loads of bit 0's tie-low move to bit 3's tie-high, which stays
       unconnected in A0

The kept net ``status_load`` has no load in A0: synthesis drives the select of
every held bit's MUX2 from other gates, with the load inverted, and the kept
net's driver had no free pin access in the route. Bit 50 therefore takes the
select of bit 49's MUX2, with its inputs swapped; ``flow/a1_patch.tcl`` names it
as ``D:u_ring.status_hold[49]_reg/S``, a pin of the MUX2 that drives that
register's D.

The two registers of the rate search run on the gated ``rate_clk`` in the RTL.
Their spares run on the free-running ``clk_core``, so each takes a MUX2 on the
gate's enable register (``rate_enable``), which the gate samples at the same
edge; ``equiv`` proves the gated register and the enabled one alike. The flag's
next state takes the AOI21 of the two inverses, which fits one island with its
two inverters, where A1's netlist has two NOR2.

A1 stage
~~~~~~~~

``make a1`` runs ``flow/a1.tcl`` on ``build/ebcot_eco/final/ebcot.odb`` and
writes ``build/ebcot_a1/final``. The stage changes connections and adds wires
on Metal1 to Metal4, and checks after each route that it did nothing else.

1. Each patch element takes the nearest free spare of its kind to the pins it
   meets, flip-flops of the right clock first (a spare is free while its
   inputs hang on ties). The chosen flip-flops are renamed to A1's register
   names. The placement stage's ``dont_touch`` on the chosen spares and their
   tie nets is released.
2. A pin that leaves a net has its dead stub cut from that net's wire; a stub
   on Via4 or above stops the stage. The tie nets of the spares and of the
   revision cell are the exception: a tie's remaining wire runs over the pins
   of its island that the patch takes, and on the route of the 1.2 base the
   branches met it in 24 of 28 route violations, so a tie net that loses pins
   is routed again whole. It holds a constant, stays within its island on
   Metal1 to Metal3 and has no Metal5. Every other touched net keeps its
   wire. A form that kept each tie's wire but for the shapes within 0.5 um
   of a taken pin, and joined the pins thus cut off again by a branch, kept
   139 of the eleven ties' 330 shapes and failed its route in four attempts;
   with the released stage's spares it routed clean and left one cut
   spacing fault between a branch via and a kept via of one tie
   (``runs/a1_patch.rst``, section Keeping the spare ties' wire).
3. Each pin goes to the net of its source through a tap: the driver pin, or a
   load pin reached from the driver over Metal1 to Metal4 alone, on the wire
   graph of the net. A source behind buffers may take any net of its buffer
   tree. A pin with no such tap stops the stage.
4. Each touched net gets one branch, from its tap to its new pins. Every other
   net is held for the route as special wiring of its own shapes, the
   router's patches included, which the detailed router never changes, and
   its guides are set aside. Each branch is routed as a net of its own on
   Metal2 to Metal4, and then joins its net. The held wires are put back
   exactly. The touched net's old wire is held on its own net like every
   other, but for the spot of its via on the tap pin, which is left out 0.6 um
   around so that the branch takes the pin on the same access point and its
   via falls on the old one. In the first form of the stage the branch carried
   the old wire as its own special wiring instead, and since special wiring is
   no obstacle to other nets while its own net is being routed, the sign-off
   of A1 on the base of 622e0d6 found two shorts that the router's report did
   not show (``rate_enable`` over the old wire of a spare flip-flop's output, a
   tie net routed again over another branch's). In the second form the held
   copies lacked the router's patches, which the wire's path iterator leaves
   out, and the rule check below found four spacing faults against patches of
   held nets, and the branches' vias stood beside the old ones on the tap
   pins. The router reports a branch that meets its own net's old wire as a
   short; those reports are set aside (``drc_own.rpt``), since the branch joins
   that net.
5. A branch via on the spot of its net's old via doubles that cut, and one
   that reaches the tap pin off the spot overlaps the old cut in part or
   stands closer than the cut spacing; sign-off's routing check reads all
   three as cut shorts (a run limited to the layout checks on the stage's
   result of 154a85a read ten doubled cuts). Such a branch via is dropped when
   the branch's metal beside it meets the old via's pad, so that the old via
   joins the branch to the pin; the connectivity check judges the result.
   The wire graph that cuts stubs and drops vias keeps no patches, so the
   patches that still touch a kept shape on their layer are put back after
   each cut; without them, one attempt left six via pads under the minimum
   area.
6. The stage checks that every instance keeps its master, place and
   orientation, that every other net has exactly its old wire, that no shape
   on Via4, Metal5, TopVia1 or TopMetal1 changed, that every touched net is
   connected, and that the route left no violation. The router's rules are
   then checked again on the written database, in a session of its own, in the
   box of every touched net (``drt::check_drc``): a violation with a touched
   net among its sources fails the attempt. On the database that failed its sign-off this check reads nine violations,
   at every place where sign-off's routing, DRC and LVS failed. A spacing
   fault between two shapes of one touched net is a notch where the branch
   meets the old wire (a via pad 5 nm wider than the wire under it, say): it
   is filled with a patch of the net's metal over the gap, and the check runs
   again in a session of its own, since the router's check reads the database
   once a session.
7. A pin over the antenna ratio takes the nearest free spare diode as one more
   branch of its net, routed and checked the same way.
8. A1's spares had open outputs in A0, and A0's router ran other nets over
   some of their pins, so a chosen spare can be out of reach of a route that
   may move no other wire. The stage therefore runs in up to four attempts,
   each a session of its own from A0's database: a spare with a pin at a
   violation of the branch route or of the rule check, or on a branch left
   open, is set aside and the next nearest spare of its kind is taken.
9. The last check session extracts the final wires, and every changed path is
   timed at the slow and fast corners through each new cell and touched net,
   for setup and for hold, with the ECO's constraints.

.. list-table:: A1 stage records in ``build/ebcot_a1/final``
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``patch.txt``
     - Each patch element with its spare, pins, nets and the farthest pin of
       each net, and the load moves
   * - ``touched_nets.txt``
     - Each touched net, its role, its pins, the layers of its wire before
       the change and its tap
   * - ``layers.txt``
     - Shapes added and cut per layer
   * - ``route.txt``
     - Nets held, nets routed, route time, branch vias dropped, the identity
       checks, antennas, and the rule check's counts with the notches filled
   * - ``drc.rpt``, ``drc_own.rpt``, ``drc_check.rpt``
     - The route's violations and those of the rule check that count; the
       route's reports of a branch against its own net's old wire; the rule
       check's whole report
   * - ``timing.txt``, ``timing_paths_*.txt``
     - Setup and hold slack through each changed point, per corner, and the
       paths
