Logrunner-NNP interfaces
========================

The engine has three external interfaces: neighbor records in from the builder
on ``nbr_*``, force records out to the integrator on ``force_*``, and a 32-bit
AHB-Lite slave on ``fab_clk`` for control, status, tables and weights. Inside the
engine each partition talks to the top through six port groups, all on
``core_clk`` and all registered on both sides. This document gives every port and
register, and the outcome wherever two requests can meet on one address or
resource. The arithmetic, budgets and reset behavior are in "Logrunner-NNP
specification".

A transfer on a valid/ready pair takes place in a cycle in which both are high at
the rising clock edge. A port that has raised valid keeps valid and its data
unchanged until the transfer, except when its domain is reset. Every data port of
both levels is registered at the port.

Revisions
---------

The engine is built in a base revision and an ECO revision. Ports, widths
and the address map are the same in both. The ECO revision of the top holds
the ECO 1 partition in all four places.

========  ===========  =======================================================
Change    Level        ECO revision
========  ===========  =======================================================
ECO 1     partition    table-bank priority alternates after each conflict
ECO 2     top          atom energy saturates at 16 bits and sets STATUS[4]
========  ===========  =======================================================

Where this document names no revision, the text holds for both.

Top-level ports
---------------

==============  ====  =====  ===========  ======  =================================================
Port            Dir   Width  Clock        Reset   Description
==============  ====  =====  ===========  ======  =================================================
core_clk        in    1                           core clock, 937 ps
core_rst_n      in    1      async                core reset, active low
fab_clk         in    1                           fabric clock, 2.5 ns
fab_rst_n       in    1      async                fabric reset, active low
nbr_valid       in    1      core_clk             a neighbor record is offered
nbr_data        in    64     core_clk             neighbor record
nbr_ready       out   1      core_clk     0       the engine takes a record
force_valid     out   1      core_clk     0       a force record is offered
force_data      out   80     core_clk     0       force record
force_ready     in    1      core_clk             the integrator takes a record
ahb_hsel        in    1      fab_clk              slave select
ahb_haddr       in    16     fab_clk              byte address
ahb_htrans      in    2      fab_clk              transfer type
ahb_hwrite      in    1      fab_clk              1 for a write
ahb_hsize       in    3      fab_clk              only 3'b010 (word) is legal
ahb_hwdata      in    32     fab_clk              write data
ahb_hready      in    1      fab_clk              bus ready
ahb_hreadyout   out   1      fab_clk      1       slave ready
ahb_hrdata      out   32     fab_clk              read data
ahb_hresp       out   1      fab_clk      0       1 for ERROR
scan_en         in    1                           shift enable, 0 in func
scan_in         in    17                          [15:0] core chains, [16] fabric chain
scan_out        out   17                          chain outputs
==============  ====  =====  ===========  ======  =================================================

Neighbor records
~~~~~~~~~~~~~~~~

=======  ======  ===================================================
Bits     Field   Meaning
=======  ======  ===================================================
[14:0]   dx      displacement of j from i, signed 15 bits
[29:15]  dy
[44:30]  dz
[53:45]  j       neighbor atom, 0 to 511
[62:54]  i       central atom, 0 to 511
[63]     last    1 on the atom's final record
=======  ======  ===================================================

The builder must send the records of one atom together, with the same i on
every record, and close the atom with ``last``. An atom is at least one record.
``nbr_ready`` is low during core reset and the clear sweep, while CTRL.enable
is 0, while the dispatcher has no credit for the target partition, and, after a
drain command, for records of new atoms until the drain ends.

Force records
~~~~~~~~~~~~~

=======  ======  =================================================
Bits     Field   Meaning
=======  ======  =================================================
[20:0]   fx      accumulated force, signed 21 bits
[41:21]  fy
[62:42]  fz
[71:63]  atom    0 to 511
[78:72]  frame   FRAME at the drain
[79]     last    1 on atom 511
=======  ======  =================================================

A drain sends exactly 512 records, for atoms 0 to 511 in order, at up to one a
cycle. Atoms that received no pair force send zero.

AHB-Lite slave
--------------

The slave takes single word transfers (NONSEQ or SEQ with ``ahb_hsize`` = 3'b010
and ``ahb_haddr[1:0]`` = 0). IDLE and BUSY transfers get a zero-wait OKAY. Every
legal transfer crosses the bridge into the core domain and holds
``ahb_hreadyout`` low until the answer returns, so the number of wait states is
not fixed. An ERROR is the two-cycle response (``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high).

A transfer gets ERROR in these cases, and then changes nothing:

* a size other than a word, or an unaligned address,
* any access while the core domain is in reset or runs its clear sweep, and an
  access in flight when the core reset asserts, unless its answer reaches the
  slave by the second ``fab_clk`` edge after ``core_rst_n`` falls,
* a table or weight access, or a CUTOFF write, unless CTRL.enable is 0 and
  STATUS.idle is 1.

Unmapped addresses read as 0 and ignore writes, with OKAY. Writes to read-only
fields are ignored.

Address map
~~~~~~~~~~~

===============  ============  ======  ===========================================================
Address          Name          Access  Fields
===============  ============  ======  ===========================================================
0x0000           CTRL          RW      [0] enable (reset 0), [1] drain (write 1 to start, reads 1
                                       until the drain ends, writing 0 has no effect), [5:4]
                                       partition that table reads return (reset 0)
0x0004           STATUS        R/W1C   [0] idle, [1] draining (sweep running), [2] reads 0 (no
                                       access is answered during the clear sweep), [3] neighbor
                                       overflow (sticky, W1C), [4] energy overflow (ECO 2
                                       revision, sticky, W1C, reads 0 in the base revision), [5]
                                       enable
0x0008           FRAME         R       [6:0] frame number that the next drain sends, wraps at 128
0x000C           ENERGY_RUN    R       energy of the atoms closed since the last sweep started,
                                       signed 32 bits, wraps
0x0010           ENERGY_FRAME  R       ENERGY_RUN as it was when the last sweep started
0x0014           NBR_COUNT     R       records accepted at ``nbr_*`` since reset, wraps
0x0018           ATOM_COUNT    R       atoms whose energy has been added since reset, wraps
0x001C           CUTOFF        RW      [23:0] rc2, reset 0xFFFFFF, sent to every partition
0x1000–0x13FC    WEIGHTS       RW      word w (0 to 127): low half at 0x1000 + 8w, high half at
                                       0x1004 + 8w
0x8000–0x9FFC    TABLES        RW      word n = 8·segment + channel (0 to 1023): low half at
                                       0x8000 + 8n, high half at 0x8004 + 8n
===============  ============  ======  ===========================================================

Bits not listed read as 0. The register fields reset with the core domain.

An atom's energy reaches ENERGY_RUN 4 cycles after the end of its pass, and
ATOM_COUNT 3 cycles after it.

STATUS.idle is 1 when no record, descriptor, gradient or pair force is in flight
anywhere and no sweep runs. An atom that has been opened and not yet closed
counts as in flight. A record held by the dispatcher after a drain command
does not count. The neighbor overflow bit is the OR of the four partitions'
flags, and writing 1 to it clears all four. A record accepted counts in
NBR_COUNT whether it is kept or dropped.

The energy overflow bit (STATUS[4]) exists in the ECO 2 revision only. It
is set by every atom whose raw energy e_raw lies outside −32768 to 32767,
that is, whenever saturation changes the atom's energy. An e_raw of exactly
−32768 or 32767 does not set it. The register block saturates the energy
and sets the bit at the clock edge at which the atom's energy enters the
sum's input register, 2 cycles before the energy reaches ENERGY_RUN. It stays
set until you write 1 to it, or until a core reset. A write of 1 clears it at
the edge at which the register block takes the write, which is well before
the write completes on the bus. If an atom sets the bit at the same edge at
which a write clears it, the bit stays 1, so no overflow is lost. Writing 0
to the bit, a fabric reset, the drain and the clear sweep leave it
unchanged. In the base revision the bit reads 0 and writes to it are
ignored.

Tables and weights
~~~~~~~~~~~~~~~~~~

Table and weight words are 64 bits and go in two halves. A write to the low half
is only staged. A write to the high half writes its data and the staged low half
to the word, as one macro write. Table writes go to all four partitions, and
each partition stages the low half itself. Weight writes are staged at the top.
A read returns the addressed half straight from the macro, and a table read
returns the copy of the partition that CTRL[5:4] selects. You must write the low
half and then the high half of the same word. A high-half write always commits
whatever was staged last, even if that low half was written to another word, and
a low-half write alone changes no word. The staging registers reset to 0 with the
core domain and are unchanged by an access that gets ERROR.

Load tables, weights and the cutoff only with the engine disabled and idle:
clear CTRL.enable, wait for STATUS.idle, load, then set CTRL.enable.

Frames and the drain
--------------------

A frame is the records accepted between two drains. The host writes CTRL.drain
after the frame's last record has been accepted, and the builder must offer no
record of the next frame until that write has completed. The drain then runs as
follows:

1. The bit is set at the clock edge that ends the write's cycle. The
   dispatcher registers the bit once more and tags every record at acceptance
   with the bit as it sees it. A record accepted up to and including the cycle
   after the bit is set belongs to the old frame.
2. From the second cycle after the bit is set, atoms already open go on to
   their ``last``. The first record of a new atom is accepted into the
   dispatcher's input buffer and held there, and ``nbr_ready`` then stays
   low. The held record does not count as busy. While a drain is pending and
   every atom is closed, ``nbr_ready`` is high in every other cycle until that
   record is taken, so that at most one record of the next frame is accepted.
3. The sweep starts when the dispatcher, the four partitions (``cfg_idle``), the
   fitting network, the pair FIFOs and the accumulator pipeline are idle. The
   dispatcher counts as busy for 9 cycles after it forwards a record, which
   covers the round trip to a partition's registered idle status.
4. In the cycle the sweep starts, ENERGY_FRAME takes ENERGY_RUN and ENERGY_RUN
   is cleared. ENERGY_FRAME then holds until the next sweep starts.
5. The sweep sends the 512 force records and clears every entry as it is read.
6. When the record for atom 511 is accepted, CTRL.drain clears, FRAME
   increments, and the held record goes on as the first of the new frame.

Writing the drain bit while a drain runs has no effect. With CTRL.enable at 0 a
drain runs as above, and because nothing new is accepted it sends the forces of
the work already accepted.

Partition ports
---------------

All partition ports are on ``core_clk``, registered inside the partition, and
face a register in the top. The partition leaves reset at the first clock edge
at which ``core_rst_n`` is high, and takes records and load-bus commands from
the next edge on.

==============  ====  =====  ======  ===========================================================
Port            Dir   Width  Reset   Description
==============  ====  =====  ======  ===========================================================
core_clk        in    1              core clock
core_rst_n      in    1              the engine's synchronized core reset, registered again
nbr_valid       in    1              one record of the atom dispatched to this partition
nbr_data        in    64             record, as at the top
nbr_credit      out   1      0       pulse: one queue slot freed
desc_valid      out   1      0       high for the four beats of a descriptor
desc_data       out   128    0       beat b carries values 8b to 8b + 7, 16 bits each
desc_atom       out   9      0       atom i, the same on all four beats
desc_first      out   1      0       high on beat 0
desc_credit     in    1              pulse: the descriptor slot of this partition is free
grad_valid      in    1              high on each of the four beats of a gradient
grad_data       in    128            gradient values, packed as desc_data
grad_first      in    1              high on beat 0
pair_valid      out   1      0       one pair-force record
pair_data       out   72     0       {atom[71:63], fz[62:42], fy[41:21], fx[20:0]}, 21 bits each
pair_credit     in    1              pulse: one slot of this partition's pair FIFO freed
cfg_valid       in    1              one-cycle load-bus command
cfg_write       in    1              1 write, 0 read
cfg_addr        in    12             see below
cfg_wdata       in    32             write data
cfg_rvalid      out   1      0       read data valid
cfg_rdata       out   32     0       read data
cfg_idle        out   1      0       nothing in flight and all queues empty. Low from the clock
                                     edge after the one at which a record arrives. An atom whose
                                     ``last`` has not arrived counts as idle once all of its
                                     records are processed.
cfg_overflow    out   1      0       sticky: a 65th in-cutoff record of an atom was dropped
scan_en         in    1              shift enable
scan_in         in    4              chain inputs
scan_out        out   4              chain outputs
==============  ====  =====  ======  ===========================================================

Credit protocols
~~~~~~~~~~~~~~~~

The ports between the levels use credits instead of ready signals, because a
registered ready on both sides would arrive two cycles late and records in
flight would be lost. The sender holds a counter that starts at the receiver's
space after reset, spends one credit per transfer, and regains one per credit
pulse. A sender with no credit does not send.

=======  =========================  =====  ==================================================
Port     Sender and counter         Start  A credit returns when
=======  =========================  =====  ==================================================
nbr      dispatcher, per partition  64     the record leaves the ingress queue (or bypasses it)
desc     partition                  1      the pass has read the slot's inputs, 70 cycles
                                           after the pass starts
pair     partition                  8      the top pops the record from the pair FIFO
grad     none                       none   never, because the partition reserved a gradient slot
                                           before it sent the descriptor
=======  =========================  =====  ==================================================

The dispatcher checks the previous cycle's count of records in flight, so a
partition may wait one cycle longer for a record than its credits require, but
it never receives a 65th.

A descriptor is four beats in consecutive cycles. The partition sends one only
with a descriptor credit and with fewer than three of its atoms outstanding
(sent, and not yet finished by the reverse unit). The fitting network has one
slot per partition, and a descriptor sent on the credit waits in the slot for
the next pass. Gradients come back in the order in which that partition's
descriptors were sent and are matched by that order. The four beats of a
gradient come in order, 16 cycles apart, with ``grad_first`` on beat 0, and the
partition takes each beat when it comes. Beat 0 of a partition's next gradient
may come 16 cycles after beat 3 of the previous one. The reverse unit holds
three gradient slots, one for each outstanding atom.

The load bus carries one command per ``cfg_valid`` pulse. A write takes effect in
the partition and has no answer. A read is answered by one ``cfg_rvalid`` pulse
with ``cfg_rdata`` a fixed number of cycles later, at most 8, and the top issues
no other command to that partition until the answer has come.

================  ======  ==================================================================
cfg_addr          Access  Meaning
================  ======  ==================================================================
0x000–0x7FF       RW      table half-word {n[9:0], half}: n = 8·segment + channel, half 0
                          is bits [31:0] (staged), half 1 is bits [63:32] (commits)
0x800             W       rc2[23:0], reset 0xFFFFFF
0x801             W       any write clears the overflow flag
0x802             R       [0] overflow flag
================  ======  ==================================================================

Reads of 0x800, 0x801 and of other register addresses return 0.

Where requests meet
-------------------

================================  ================================================================
Case                              Outcome
================================  ================================================================
Two lanes request one table       Base revision: lane 0 wins. ECO 1 revision: a
bank in one cycle                 priority register in each partition names the
                                  leading lane. It resets to lane 0 with the core
                                  domain and changes only in a cycle with a
                                  conflict, to the lane that lost it, so the lanes
                                  alternate and the loser of one conflict wins
                                  the next. In both revisions the losing lane
                                  sees its grant low, holds its request, bank,
                                  address and channel, and asks again in the next
                                  cycle. The bank reads the winner's address.
                                  Results are the same in both revisions.
Three lanes (LANES = 3) and       ECO 1 revision: the priority rotates. After a
one table bank                    conflict that lane w won, lane w + 1 (mod 3)
                                  leads, then lane w + 2, then lane w. A lane
                                  waits at most two conflicts. Lanes that ask for
                                  different banks all win and leave the priority
                                  unchanged. With one lane no conflict occurs.
Atom energy outside 16 bits       Base revision: e_atom wraps to 16 bits and no
                                  flag is set. ECO 2 revision: e_atom is 32767
                                  above the range and −32768 below it, and
                                  STATUS[4] is set. ENERGY_RUN adds the
                                  saturated value and still wraps at 32 bits.
                                  Atoms within the range give the same results
                                  in both revisions.
Energy overflow at the edge       The bit stays 1. The write clears only
that a STATUS[4] write clears     overflows set at earlier edges.
Neighbor overflow at the edge     The flag stays 1. The clear removes only drops at earlier
at which a partition takes a      edges.
STATUS[3] clear (load-bus write
to 0x801)
Two pair records for one atom     Both are added. The accumulator reads, adds and writes back,
close together                    and a record that finds the same entry still in the pipeline
                                  takes the pending sum (same-atom bypass). The order is free
                                  because the sum wraps at 21 bits.
Pair records of several           Each bank takes one update per cycle. Records for one bank wait
partitions for one bank           in their pair FIFOs, and a full FIFO stops its reverse unit
                                  through the credits. Which partition goes first is free, but no
                                  FIFO may wait forever.
Table, weight or CUTOFF-write     ERROR. Contents, staging registers and the cutoff are unchanged.
access while enabled or busy      Other registers, including CUTOFF reads, answer normally.
Drain command with atoms open     The open atoms finish and belong to the old frame. New atoms
                                  wait, as in Frames and the drain.
Record in the cycle the drain     Belongs to the old frame, even if it opens an atom, because
bit is set                        the dispatcher tags it with the bit as it was before. The
                                  builder must not offer such a record, since the drain write
                                  has not completed.
Record beyond the cutoff          Dropped before the lanes and not counted toward 64. Its
(r² ≥ rc2)                        ``last``, if set, closes the atom.
65th and later in-cutoff record   Dropped, and the overflow flag is set. Its ``last``, if set,
of an atom                        closes the atom. The 64 kept neighbors are processed normally.
Atom with no kept neighbor        Closes with a zero descriptor. Its energy is computed and added
                                  to ENERGY_RUN and ATOM_COUNT. It sends no pair record.
Core reset during a transfer      The transfer is abandoned. Records accepted since the last
                                  drain, open atoms, pending pair forces and the accumulator are
                                  lost, ``force_valid`` falls even if the record was not taken,
                                  and FRAME returns to 0. The builder and the integrator must
                                  restart the frame.
Core reset during an AHB-Lite     An access whose answer reaches the slave by the second
access                            ``fab_clk`` edge after ``core_rst_n`` falls completes with that
                                  answer. Every other access in flight ends with ERROR. A table
                                  or weight word being written holds either its old or its new
                                  value, never a mix.
Fabric reset during an AHB-Lite   The master sees no answer. A write that the core side had
access                            accepted takes effect, and read data is lost. The core domain
                                  and the ports on ``core_clk`` carry on.
First access after a reset ends   After a fabric reset the first access is answered normally,
                                  even one whose address phase is at the first ``fab_clk`` edge
                                  after ``fab_rst_n`` rises.
                                  After a core reset every access gets ERROR until the 128-cycle
                                  clear sweep ends.
High half written without its     The staged value (or 0 after reset) is written as the low half.
low half
High half of a weight word after  Weights and tables have separate staging registers. A weight
a low half of a table word, or    word takes the weight low half staged last, and a table word
the reverse                       the table low half staged last, whatever was written between.
CTRL write with the drain bit     The drain bit has no effect, and the write sets enable and the
set while a drain runs            table select as any CTRL write does.
Drain written with CTRL.enable    The drain waits for the open atom. Its remaining records are
low while an atom is open         taken only once CTRL.enable is set again, so CTRL.drain reads
                                  1 and no sweep starts until then. Clear CTRL.enable only after
                                  the frame's last record has been accepted.
================================  ================================================================
