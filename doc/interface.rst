Columbine-HB interface
======================

Columbine-HB holds 1,024 home atoms of one node chip. You send it the summed
forces of a time step as 128 words of eight atoms on the force bus, and it
integrates every atom in place, checks each atom's displacement since the
last neighbor-list rebuild, and broadcasts the updated atoms as 128-bit
records, eight per beat, on the pair-pipeline stream and on the export
stream. The same bus carries configuration words, which write the per-type
scale table, the displacement threshold and the attribute table.

This page describes everything that is seen at the ports of the block and of
its partition, and the state that configuration words write. It is the
reference from which the testbench and the reference model are written.

Ports of columbine_hb
---------------------

Every port is synchronous to ``clk`` unless the table says otherwise.

=================  =====  =====  ==========================================
Port               Dir    Width  Function
=================  =====  =====  ==========================================
clk                in     1      Functional clock, 740 ps at the slow corner
rst_n              in     1      Reset, active low, asynchronous assertion
in_valid           in     1      A word is on the force bus
in_ready           out    1      The block takes the word on this edge
in_tag             in     3      Kind of word, see `Words and tags`_
in_data            in     768    Eight atoms of 96 bits, or a configuration
pp_valid           out    1      A beat is on the pair-pipeline stream
pp_ready           in     1      The pair pipelines take the beat
pp_last            out    1      The beat is word 127 of a pass
pp_data            out    1024   Eight records of 128 bits
ex_valid           out    1      A beat is on the export stream
ex_ready           in     1      The export queue takes the beat
ex_last            out    1      The beat is word 127 of a pass
ex_data            out    1024   Eight records of 128 bits
ex_pass_done       out    1      One-cycle pulse at the end of a pass
ex_rebuild         out    1      OR of the displacement flags of that pass
scan_clk           in     1      Test clock, 5 ns, asynchronous to clk
scan_en            in     1      Scan shift enable
test_mode          in     1      Test mode (shift and capture)
scan_in            in     32     Scan chain inputs
scan_out           out    32     Scan chain outputs
=================  =====  =====  ==========================================

The design has no other ports. ``scan_out`` is driven low in the RTL. The
chains are stitched in the netlist, so in functional simulation of the RTL
every ``scan_out`` bit is 0.

Handshakes
----------

All three streams use a valid/ready handshake. A transfer happens on a rising
edge of ``clk`` at which both valid and ready are 1.

- On the force bus you hold ``in_tag`` and ``in_data`` stable, and
  ``in_valid`` high, from the cycle in which you raise ``in_valid`` until
  the transfer. The block does not depend on this, but the testbench
  follows it.
- ``in_ready`` comes from a register. It can be high while ``in_valid`` is
  low.
- ``pp_valid`` and ``ex_valid`` stay high, with ``pp_data``, ``pp_last``,
  ``ex_data`` and ``ex_last`` unchanged, until the beat is taken. A beat that
  the sink refuses stays on the port.
- ``pp_ready`` and ``ex_ready`` act in their own cycle. They may toggle in
  every cycle, and either may be held low for any number of cycles.

The two streams carry the same beats in the same order. Each has its own
handshake, so one stream may run ahead of the other by up to 7 beats. While
one stream is stalled the other keeps running until the buffer is full, and
then the block stops taking input.

Words and tags
--------------

Atom ``i`` of a word (0 to 7) sits at ``in_data[96*i+95 : 96*i]``, with x at
bits 31:0, y at bits 63:32 and z at bits 95:64 of that slice.

===  ========  ==============================================  =============
Tag  Name      Action on each of the word's eight atoms        Counts a word
===  ========  ==============================================  =============
0    FORCE     integrate, then check the displacement          yes
1    REBUILD   integrate, then set the reference to the new    yes
               position (flag 0)
2    LOAD_POS  position and reference take the data (flag 0)   yes
3    LOAD_VEL  velocity takes the data, position is kept,      yes
               then check the displacement
4    CONFIG    write a scale entry, the threshold or an        no
               attribute row
5-7  reserved  taken and dropped                               no
===  ========  ==============================================  =============

Data words carry no address. The word counter gives the ``c``-th data word
of a pass (``c`` from 0 to 127) the atoms ``8c`` to ``8c+7``, so atom ``i``
of the word is atom ``8c+i``. The counter wraps after word 127, which ends
the pass. Tags may change from word to word, so a pass may mix data tags.
CONFIG and reserved words may arrive at any point of a pass. They do not
move the counter and produce no beat.

Every data word produces exactly one beat on each stream. Beat ``c`` of a
pass belongs to word ``c``, and ``pp_last`` and ``ex_last`` are 1 on beat 127
only.

Configuration words
-------------------

A CONFIG word selects its target with ``in_data[1:0]`` and an index with
``in_data[14:8]``. The payload starts at bit 32.

=====  ============  ============================  ==============================
[1:0]  Target        Index                         Payload
=====  ============  ============================  ==============================
0      scale entry   ``in_data[13:8]``, the type   ``in_data[63:32]``
1      threshold     unused                        ``in_data[95:32]``
2      attribute     ``in_data[14:8]``, the row    atom ``8r+j`` at
       row                                         ``in_data[32j+63 : 32j+32]``
3      none          unused                        dropped
=====  ============  ============================  ==============================

All other bits of a CONFIG word are ignored.

Configuration words act in bus order relative to data words. A data word
uses the scale entries, the threshold and the attribute row as written by
every CONFIG word taken before it, and by none taken after it. This holds
for a write that lands in the middle of a pass and for a write to the row
that the next data word reads. The order of two writes to one entry is the
bus order, and the later one wins.

Data formats
------------

=============  =====  ==================================================
Item           Bits   Format
=============  =====  ==================================================
position       32     unsigned fraction of the periodic box, modulo 2^32
velocity       32     signed, in position LSBs per step, saturates
force          32     signed
scale          32     unsigned, dt^2/m in position LSBs per force LSB,
                      with 32 fraction bits
threshold      64     unsigned, (skin/2)^2 in position LSB^2
attribute      32     bits 17:0 global ID, 23:18 type, 31:24 charge
record         128    bits 31:0 x, 63:32 y, 95:64 z, 127:96 attribute
=============  =====  ==================================================

Integration
-----------

For each axis of an atom with force ``F``, velocity ``v``, position ``x``
and reference ``r``, where ``s`` is the scale entry of the atom's type
(attribute bits 23:18):

#. ``p = F * s``, a signed 64-bit product of the signed force and the
   unsigned scale.
#. ``dv = (p + 2^31) >>> 32``, arithmetic shift, so the product is rounded
   to the nearest LSB with halves rounded up. ``dv`` always fits in 32 bits.
#. ``v' = sat32(v + dv)``, where the 33-bit sum is clamped to
   -2^31 and 2^31-1.
#. ``x' = (x + v') mod 2^32``, with ``v'`` read as signed.

The displacement is ``d = x' - r`` modulo 2^32, read as a signed 32-bit
number, so it is the minimum image across the periodic box. The atom's flag
is 1 when ``dx^2 + dy^2 + dz^2 > threshold``. The sum is unsigned and has 64
bits. It cannot overflow, because each square is at most 2^62.

What each tag does with the stored state:

========  ======================  ============  ===========  ===========
Tag       Position stored         Velocity      Reference    Flag
========  ======================  ============  ===========  ===========
FORCE     ``x'``                  ``v'``        kept         checked
REBUILD   ``x'``                  ``v'``        ``x'``       0
LOAD_POS  data                    kept          data         0
LOAD_VEL  kept                    data          kept         checked
========  ======================  ============  ===========  ===========

For LOAD_VEL the check uses the stored position, so ``d = x - r``.

The record of an atom holds the stored position after the word's action and
the atom's attribute as of the word, so beat ``c`` carries attribute row
``c`` as the configuration writes before word ``c`` left it.

End of a pass
-------------

``ex_pass_done`` is 1 for one cycle once beat 127 of a pass has been taken
on both streams and the flags of all 1,024 atoms of that pass are known. It
is 1 at a rising edge of ``clk`` no later than the 8th edge after the later
of the two transfers of beat 127. In that cycle, and until the next pulse,
``ex_rebuild`` is the OR of the pass's 1,024 flags. Both come from registers
and are 0 after reset. A pass cut short by a reset reports nothing. A pass
whose beat 127 was taken on both streams fewer than 8 cycles before
``rst_n`` falls may or may not report.

Timing and throughput
---------------------

With ``in_valid``, ``pp_ready`` and ``ex_ready`` held high, the block takes
one word per cycle, so a pass of 128 words takes 128 cycles on the bus.

Latency is counted in clk cycles from the edge on which a data word is taken
to the first edge on which its beat is valid on a stream. Without
backpressure it is at most 16 cycles on each stream. The design has 13 on
both streams, because each stream has a stage register of its own in front of
its port register. A pass of 128 words then ends on both streams at most 144
cycles after its first word was taken.

The testbench reports both figures as ``latency_cycles`` (the larger of the
two streams) and ``pass_cycles`` (from the first word taken to the last
beat taken on both streams).

Reset
-----

``rst_n`` is asserted asynchronously and is released synchronously inside
the block by a two-flop synchronizer and a registered distribution to the
top and the partitions. You must hold ``rst_n`` low for at least 8 rising
edges of ``clk``. That covers the synchronizer and its output register (3
edges), the distribution register at the top and the partition port register
(2 edges), and the partitions' valid bits, which are cleared on the first
edge at which the internal reset is seen. The top's input side sees the
internal reset on at least 8 edges, since it is released in the same way.
On the first five it writes the CONFIG words that are still waiting behind
stalled streams and drops the waiting data words, and from the sixth it
clears its valid bits.

While the logic behind a port is in reset, that port takes and offers
nothing. Count the rising edges of ``clk`` at which ``rst_n`` is seen low.
``in_ready``, ``pp_valid``, ``ex_valid`` and ``ex_pass_done`` are 0 after
the third such edge and stay 0 while ``rst_n`` is low. ``ex_rebuild`` may
change while ``rst_n`` is low, and is 0 from the fifth such edge. The input
stage only sees the reset once it has passed the synchronizer, so a word
taken on the first three such edges can still act: a CONFIG word among them
may or may not be written, and a data word among them may or may not update
its atoms. Neither produces a beat. Write such configuration again after the
reset. The same holds for a CONFIG word taken up to 8 cycles before
``rst_n`` falls. Every CONFIG word taken earlier acts, even if it was still
waiting behind stalled streams when ``rst_n`` fell. Then count the edges at
which ``rst_n`` is seen high again: ``in_ready`` is 1 after the fifth such
edge, so the first word can be taken on the sixth. A word that you offer in the first cycle
after ``rst_n`` rises waits until then, like any other word.

A reset clears the word counter, the output buffer and the pipeline, so the
next data word is word 0 of a new pass. It clears the threshold to 0, so
every atom that has moved from its reference is flagged until you write a
threshold. It keeps the scale table, the attribute table and the stored
positions, velocities and references.
After a reset that cuts into traffic, the stored state of the atoms whose
words were taken but whose beats had not been taken on both streams is
undefined, and you must load those atoms again with LOAD_POS and LOAD_VEL.
After power-up every stored value is undefined until it is written.

The scan clock domain holds the stagger loop only. It is reset while
``test_mode`` is 0, which needs at least two ``scan_clk`` edges with
``test_mode`` low. No data moves between the ``clk`` and ``scan_clk``
domains in any mode, so a reset of one domain alone has no effect on the
other.

Test modes
----------

=========  =========  =======  ===============================================
Mode       test_mode  scan_en  Clocking
=========  =========  =======  ===============================================
func       0          0        every group on ``clk``
shift      1          1        each group on its own staggered ``scan_clk``
capture    1          0        every group on ``scan_clk``, aligned
=========  =========  =======  ===============================================

While ``test_mode`` or ``scan_en`` is 1, no memory is read or written, so
the stored positions, velocities, references and attribute rows come out of
a test session unchanged. The flops do not: after a test session you must
reset the block and write the scale table and the threshold again.

Change ``test_mode`` only while ``clk`` and ``scan_clk`` are both low. While
``test_mode`` is 1, ``clk`` may run or stay low. If ``test_mode`` rises while
words are in flight, the atoms of the data words whose beats were not taken
on both streams are undefined after the session. So are the attribute rows
written by CONFIG words taken after the oldest of those words, or in the
last 8 cycles before ``test_mode`` rose.

``scan_clk`` runs at 5 ns with a duty cycle of 50%. In shift the flops are
clocked in six groups whose edges fall in six slots T/6 apart, to spread
the supply current of the tester's shift. In capture every group takes
``scan_clk`` through its bypass, aligned. Every scan flop has a synchronous
reset or none, so the reset plays no part in shift. The reset synchronizer is
bypassed in test mode, so ``rst_n`` acts on the next ``scan_clk`` edge, where
the synchronizer's output register takes it. It reaches no port through
logic alone, so a change of ``rst_n`` shows on no port before the next
``scan_clk`` edge, and in shift it has no effect on the ports. With ``scan_en`` low, ``in_ready``, ``pp_valid``,
``ex_valid`` and ``ex_pass_done`` are 0 after the first ``scan_clk`` edge at
which ``rst_n`` is seen low. A reset in test mode must last at least four
``scan_clk`` edges with ``scan_en`` low, and it clears the words in flight
without writing any. ``in_ready`` is 0 after the second ``scan_clk`` edge at
which ``rst_n`` is seen high and 1 after the third. Words taken in capture are
processed without any memory access, so the beats they produce carry no
stored position, velocity or reference.

=====  ========  ============================================  ==========
Slot   Group     Flops                                         Edge
=====  ========  ============================================  ==========
0      part0     partition u_part0                             0
1      top A     input side of the top up to the record        833 ps
                 register, heads and tails of u_part0 and
                 u_part1 chains
2      part1     partition u_part1                             1,667 ps
3      part2     partition u_part2                             2,500 ps
4      top B     output buffer and stream ports, heads and     3,333 ps
                 tails of u_part2 and u_part3 chains
5      part3     partition u_part3                             4,167 ps
=====  ========  ============================================  ==========

Stagger calibration
~~~~~~~~~~~~~~~~~~~

The slots come from six equal delay units in series, which share one tap
setting. A locked loop sets the tap so that the six units together delay
``scan_clk`` by one period. The loop runs in a calibration window that
starts when ``test_mode`` rises and lasts 512 ``scan_clk`` cycles. During
the window:

- ``scan_clk`` must run at its 5 ns period and ``scan_en`` must be 0, so
  every group runs on the aligned bypass clock and nothing is shifted.
- The tap starts from a fixed value at which the six units delay between
  half a period and one and a half periods at every corner. From there the
  phase detector has only one point of balance, at one period.

At the end of the window the tap is held until ``test_mode`` falls. The loop
never changes the tap while any group runs on a staggered clock.

Rules for scan_en
~~~~~~~~~~~~~~~~~

``scan_en`` may change only while ``scan_clk`` is low, and only after
``scan_clk`` has been low for at least two periods (10 ns). It must then
stay low for two more periods. This keeps any staggered edge from being in
flight while the group multiplexers switch between the staggered and the
aligned clock. The testbench checks the rule with an assertion.

Leaving test mode
~~~~~~~~~~~~~~~~~

After a shift the flops hold scan data, pipeline valid bits included. To
leave test mode, set ``rst_n`` low, give at least three ``scan_clk`` edges
with ``scan_en`` low, and only then lower ``test_mode``. Keep ``rst_n`` low
for the reset's minimum length on ``clk`` after that. The three edges take
the reset through the synchronizer's output register into the reset
registers of the top and the partitions, the top's words in flight are
cleared without a write, and no memory is read or written while a
partition's reset is low, so the memories keep what they held before the
test session.

Partition interface
-------------------

Each of the four instances of ``hb_partition`` holds 256 atoms. Partition
``k`` holds atoms ``8c+2k`` (lane 0) and ``8c+2k+1`` (lane 1) at word address
``c``, takes ``in_data[192k+191 : 192k]`` of each data word, and returns
records ``2k`` and ``2k+1`` of each beat.

=============  ===  =====  ================================================
Port           Dir  Width  Function
=============  ===  =====  ================================================
clk            in   1      Group clock from the clock hub
rst_n          in   1      Synchronous reset, active low, registered;
                           no memory access while it is low
test_mode      in   1      Test mode
scan_en        in   1      Scan shift enable
scan_in        in   6      Scan segment inputs
scan_out       out  6      Scan segment outputs, low in the RTL
adv            in   1      The pipeline advances
frc_valid      in   1      A word is in this slot
frc_kind       in   3      Tag of the word, or 4 for a threshold write
frc_word       in   7      Word address ``c``
frc_data       in   192    Two atoms of 96 bits, or the threshold in 63:0
frc_scale      in   64     Scale of atom 0 in 31:0, of atom 1 in 63:32
upd_valid      out  1      A word's positions are on ``upd_pos``
upd_pos        out  192    Stored positions of the two atoms after the word
chk_valid      out  1      A word's flag is on ``chk_flag``
chk_flag       out  1      OR of the flags of the word's two atoms
=============  ===  =====  ================================================

Every partition port is registered on both sides. The top drives ``adv``
from its advance root register, and the partition registers it once more,
so the partition's stages see it in the same cycle as the top's own stages.
A stage loads only on an edge at which its registered copy of ``adv`` is 1,
so the whole pipeline moves or holds as one.

The partition's input register takes ``frc_*`` on an advancing edge. The
word's ``upd_valid`` and ``upd_pos`` are on the ports after the fifth
advancing edge from there, and its ``chk_valid`` and ``chk_flag`` after the
ninth. A threshold write produces neither. It acts on the compare stage in
word order, so data words taken before it use the old threshold and those
after it the new one.

Within a partition, position and velocity are read four advancing edges
before they are written, and the next access to the same word address comes
a full pass later, so the two-port memories see no read and write of one
word at once. The single-port reference memories are read or written by
every data word in the same stage, so two words never meet on their port.
This holds for back-to-back passes of any tags.

Sizing parameter
~~~~~~~~~~~~~~~~

LANES is 2 in the design as built. With LANES set to 1, each partition has
one lane, which handles atom ``2k`` in the word's own cycle and atom
``2k+1`` in the cycle after. ``in_ready`` then falls for one cycle after
every data word. After a CONFIG or reserved word it stays high, except while
words taken during a stall still wait in the input stage. The partition's
results come one advancing edge later, so the latency is 14 cycles, and a
pass ends 268 cycles after its first word was taken.
