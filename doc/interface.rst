.. ============================================================================
.. interface.rst : ports, packets, output stream and ordering rules
.. ============================================================================

##############
dmi Interface
##############

=========
1 Ports
=========

The block has a 32-bit AXI4-Stream input from the acquisition controller on ``clk_acq``, a 64-bit
AXI4-Stream output to the beamformer on ``clk_core``, two status outputs and the scan ports. The
two clocks are asynchronous. Both streams use only TDATA, TVALID, TREADY and TLAST, and the output
adds TUSER.

The clock and reset ports are listed in the following table.

===============  =========  =====  =======  =================================================================
Name             Direction  Width  Clock    Description
===============  =========  =====  =======  =================================================================
``clk_core``     in         1               core clock, 140 MHz
``rst_core_n``   in         1      async    core reset, active low
``clk_acq``      in         1               acquisition clock, 100 MHz, asynchronous to ``clk_core``
``rst_acq_n``    in         1      async    acquisition reset, active low
===============  =========  =====  =======  =================================================================

The stream and status ports are listed in the following table.

=======================  =========  =====  ========  ===========================================================
Name                     Direction  Width  Clock     Description
=======================  =========  =====  ========  ===========================================================
``s_axis_tdata``         in         32     clk_acq   packet word
``s_axis_tvalid``        in         1      clk_acq   word valid
``s_axis_tready``        out        1      clk_acq   the block accepts a word
``s_axis_tlast``         in         1      clk_acq   last word of a packet
``m_axis_tdata``         out        64     clk_core  two output entries of one element
``m_axis_tvalid``        out        1      clk_core  beat valid
``m_axis_tready``        in         1      clk_core  the beamformer accepts a beat
``m_axis_tlast``         out        1      clk_core  the beat completes an element's map
``m_axis_tuser``         out        6      clk_core  element number, 0 to 63
``status_cfg_error``     out        1      clk_core  configuration error, sticky
``status_solve_limit``   out        1      clk_core  a ray reached the iteration cap, sticky
=======================  =========  =====  ========  ===========================================================

The scan ports are listed in the following table. The scan inputs are held at 0 in functional
operation.

===============  =========  =====  ===================  =================================================
Name             Direction  Width  Clock                Description
===============  =========  =====  ===================  =================================================
``scan_en``      in         1      both (shift)         scan shift enable, test enable of the clock gates
``scan_mode``    in         1      static               scan mode, bypasses the reset synchronisers
``scan_in``      in         8      chain 0: clk_acq,    scan chain inputs
                                   1 to 7: clk_core
``scan_out``     out        8      as ``scan_in``       scan chain outputs
===============  =========  =====  ===================  =================================================

================
2 Input stream
================

2.1 Handshake
-------------

A word is transferred at a rising edge of ``clk_acq`` at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` does not depend on ``s_axis_tvalid``. It is low
while either reset or its copy in the other domain is asserted, and while the crossing FIFO is
full. After ``rst_core_n`` is asserted alone it falls within three ``clk_acq`` edges, and a word
accepted in between is lost with the words in the FIFO. The FIFO can fill during a profile packet, because a profile word is written only in a cycle
in which the solver does not read the profile memory. It also fills while a started frame waits
for a free configuration set (section 6). Every packet ends with a word that has ``s_axis_tlast``
high.

2.2 Packets
-----------

Word 0 of a packet is the header, with the type in bits [31:24]. The packet types are listed in
the following table. The length counts every word of the packet, the header included.

======  ==========  ======  ============================================================
Type    Packet      Length  Content
======  ==========  ======  ============================================================
0x01    geometry    5       element positions, pixel grid, reference height
0x02    velocities  2       wedge and part slowness
0x03    thresholds  3       flag threshold, Newton tolerance, iteration cap, seed minimum
0x04    profile     129     surface profile of the frame
0x05    control     2       start of a frame, stress mode
======  ==========  ======  ============================================================

The words of each packet are laid out as in the following table. Fields marked 0 must be sent as
zero and are ignored. Header bits [23:0] are ignored for every type except the profile. The format
and unit of each field are given in the dmi Specification, section 3.1.

=============  =======  =======================
Word           Bits     Field
=============  =======  =======================
geometry 1     [15:0]   x0, element 0 x
geometry 1     [31:16]  z0, element 0 z
geometry 2     [15:0]   step_x, element step x
geometry 2     [31:16]  step_z, element step z
geometry 3     [15:0]   ox, pixel (0, 0) x
geometry 3     [31:16]  oz, pixel (0, 0) z
geometry 4     [15:0]   pitch, pixel pitch
geometry 4     [31:16]  z_ref, reference height
velocities 1   [15:0]   S_w, wedge slowness
velocities 1   [31:16]  S_p, part slowness
thresholds 1   [15:0]   flag threshold
thresholds 1   [23:16]  Newton tolerance
thresholds 1   [27:24]  iteration cap
thresholds 1   [31:28]  0
thresholds 2   [15:0]   seed minimum of \|gz\|
thresholds 2   [31:16]  0
profile 0      [23:20]  0
profile 0      [19:16]  sh, segment shift
profile 0      [15:0]   x_start, vertex 0 x
profile k + 1  [15:0]   z_k, height of vertex k
profile k + 1  [31:16]  dz_k = z_(k+1) - z_k
control 1      [0]      start
control 1      [1]      stress
control 1      [31:2]   0
=============  =======  =======================

Profile words 1 to 128 hold vertices 0 to 127. In the control word, start = 1 starts a frame and
stress = 1 makes it a stress frame. A geometry, velocity, threshold or control packet takes effect
at its last word. A profile is written into the profile memory as it arrives.

2.3 Discarded packets
---------------------

A packet is discarded up to and including its ``s_axis_tlast``, and ``status_cfg_error`` is set
when the decoder reads its ``s_axis_tlast`` word, when one of the following holds:

* its type is not in the table of section 2.2,
* its length differs from the table, because ``s_axis_tlast`` comes early or does not come on the
  last word,
* it is a profile whose segment shift is outside 4 to 9,
* it is a control word with start = 1 whose configuration set is incomplete (section 3).

A discarded geometry, velocity, threshold or control packet changes nothing. A profile with a bad
segment shift writes no word and leaves the set's profile and its valid bit as they were. A
profile of the wrong length has been written as far as it went, and its valid bit stays clear.
A profile packet with no payload word changes nothing.
Payload words beyond the 128th are never written.

===========================
3 Configuration registers
===========================

The engine holds two configuration sets. The decoder loads set L, every frame reads the set of its
parity, and the rules that connect them are given in the dmi Specification, section 7. The fields
of a set are listed in the following table. A core reset clears every field.

==================  =====  ===========  ===========================================================
Field               Width  Packet       Use
==================  =====  ===========  ===========================================================
x0, z0              16     geometry     position of element 0
step_x, step_z      16     geometry     step from one element to the next
ox, oz              16     geometry     position of pixel (0, 0)
pitch               16     geometry     pixel pitch
z_ref               16     geometry     reference height of the ray seeds
S_w, S_p            16     velocities   wedge and part slowness
flag threshold      16     thresholds   flag test
tolerance           8      thresholds   Newton convergence
iteration cap       4      thresholds   passes a ray may take
seed minimum        16     thresholds   \|gz\| below which a recompute seed uses the straight path
sh, x_start         4, 16  profile      segment shift and start of the profile
stress              1      control      stress frame, stored with an accepted start
valid bits          4      each         one for each of geometry, velocities, thresholds, profile
==================  =====  ===========  ===========================================================

The profile of set p is held in words p x 128 to p x 128 + 127 of the profile memory.

=================
4 Output stream
=================

4.1 Entries and beats
---------------------

An output entry is 32 bits, laid out as in the following table.

==========  =========  =============================================================
Bits        Field      Content
==========  =========  =============================================================
[31:14]     delay      unsigned 18, delay LSB (1/16 of a beamformer sample)
[13:7]      row        pixel row, 0 to 119
[6:0]       column     pixel column, 0 to 119
==========  =========  =============================================================

A beat carries two entries of one element, as in the following table. Both entries of a beat are
always valid.

========================  ============================================================================
Signal                    Content
========================  ============================================================================
``m_axis_tdata[31:0]``    entry 0
``m_axis_tdata[63:32]``   entry 1
``m_axis_tuser``          element number of both entries, 0 to 63
``m_axis_tlast``          high on the beat that carries the 14,400th entry of its element in the frame
========================  ============================================================================

A beat is transferred at a rising edge of ``clk_core`` at which ``m_axis_tvalid`` and
``m_axis_tready`` are both high. ``m_axis_tready`` may stay low for any time without loss.
``m_axis_tvalid`` is low while the core is in reset and until the first frame has entries to send.

4.2 Content and ordering
------------------------

Each frame gives every element exactly 14,400 entries (7,200 beats), one for each pixel, and
exactly one ``m_axis_tlast``. The delay of an entry is the interpolated value of the dmi
Specification, section 6, or, for a pixel of a flagged cell, the solver's exact value of section
4. In a stress frame every entry is interpolated. The output obeys the following ordering rules:

* Groups leave in order (elements 0 to 3, then 4 to 7, and so on), and frames in launch order.
* No beat of a group leaves before the last ``m_axis_tlast`` of the group before it.
* Beats of the four elements of a group may interleave, because recomputed entries of any element
  leave between lane beats.
* The order of entries within an element is free, and so is the pairing of entries into beats.

``m_axis_tlast`` is counted per element and marks the beat that completes that element, which is
not the last beat of the group unless that element finishes last.

============
5 Status
============

The status outputs are listed in the following table. Both are low after a core reset and stay
high once set, until the next core reset. An acquisition reset does not clear them.

=======================  ===================================================================
Output                   Set when
=======================  ===================================================================
``status_cfg_error``     a packet or a start word is discarded (section 2.3)
``status_solve_limit``   a ray reaches the iteration cap without converging
=======================  ===================================================================

``status_cfg_error`` rises before any later packet takes effect.

====================================
6 Resource conflicts and ordering
====================================

The places where two requests can meet on one address or resource are listed in the following
table with their outcome.

+-----------------------+--------------------------+---------------------------------------------------+
| Resource              | Requests                 | Outcome                                           |
+=======================+==========================+===================================================+
| Profile memory        | decoder write, solver    | The decoder writes only in cycles in which the    |
| ``u_profile``         | read                     | solver does not read, so a solver read is never   |
|                       |                          | delayed or lost. A profile of set L is written    |
|                       |                          | only while no frame of parity L runs, so a solver |
|                       |                          | read never sees a profile that is being written.  |
+-----------------------+--------------------------+---------------------------------------------------+
| Profile memory in a   | decoder write, stress    | The decoder write takes the cycle and the stress  |
| stress frame          | read                     | read is skipped.                                  |
+-----------------------+--------------------------+---------------------------------------------------+
| Recompute queue       | pre-scan push, solver    | Cells leave in the order in which they were       |
| ``u_queue``           | pop                      | pushed, and a push and a pop in one cycle both    |
|                       |                          | take effect. A full queue pauses the pre-scan and |
|                       |                          | no cell is lost. In a stress frame a full queue   |
|                       |                          | overwrites its oldest entry.                      |
+-----------------------+--------------------------+---------------------------------------------------+
| Inactive map bank     | solver writes, pre-scan  | The order is fixed. The pre-scan of a group       |
|                       | reads                    | starts only after the last coarse node of that    |
|                       |                          | group is written.                                 |
+-----------------------+--------------------------+---------------------------------------------------+
| Active map bank       | fetch reads, reads of a  | The fetch unit goes first and the pre-scan waits. |
|                       | pre-scan that resumed    |                                                   |
|                       | after the swap           |                                                   |
+-----------------------+--------------------------+---------------------------------------------------+
| Bank swap             | swap, lane stall         | The swap waits until every beat of the active     |
|                       |                          | group has been sent. ``stall_q`` freezes the      |
|                       |                          | lanes, the fetch unit and its address counter,    |
|                       |                          | the capture registers and the active bank's reads |
|                       |                          | in one cycle, so no entry is lost or repeated.    |
+-----------------------+--------------------------+---------------------------------------------------+
| Output port           | recomputed entries, lane | Recomputed entries go first. The order in which   |
|                       | entries                  | the entries of one element leave is free.         |
+-----------------------+--------------------------+---------------------------------------------------+
| Merge unit            | solver entries while the | The solver takes no new queued cell. A converged  |
|                       | merge unit is almost     | queued ray whose entry is refused keeps its slot  |
|                       | full                     | and offers the entry again on its next pass, so   |
|                       |                          | no entry is lost.                                 |
+-----------------------+--------------------------+---------------------------------------------------+
| Configuration set L   | packets and a start word | Packets take effect in arrival order. A start     |
|                       |                          | word uses the set as left by every earlier        |
|                       |                          | packet.                                           |
+-----------------------+--------------------------+---------------------------------------------------+
| Start word            | start on a set with a    | The start is discarded and ``status_cfg_error``   |
|                       | valid bit clear          | is set. No frame is launched, and the set and L   |
|                       |                          | are unchanged.                                    |
+-----------------------+--------------------------+---------------------------------------------------+
| The other             | copy of set L after a    | The copy waits until that frame has retired.      |
| configuration set     | start, a frame of the    |                                                   |
|                       | other parity in flight   |                                                   |
+-----------------------+--------------------------+---------------------------------------------------+
| Input stream          | packet for a third frame | The packet is held. While a started frame waits   |
|                       |                          | for a free set the decoder holds the word after   |
|                       |                          | the start word and reads no other, so             |
|                       |                          | ``s_axis_tready`` falls once the crossing FIFO    |
|                       |                          | fills, nine words after the start word. It rises  |
|                       |                          | again when the oldest frame retires. No word is   |
|                       |                          | lost.                                             |
+-----------------------+--------------------------+---------------------------------------------------+

=====================
7 Resets at the ports
=====================

Either reset may be asserted at any time, alone or with the other, and each must be held for the
minimum length given in the dmi Specification, section 10.3. No port accepts a transfer while the
logic behind it is in reset. The effect of a reset that comes in the middle of a packet is given
in the following table.

+---------------------+------------------------------------------------------------------------------+
| Reset               | Outcome                                                                      |
+=====================+==============================================================================+
| ``rst_core_n``      | Words in the crossing FIFO are lost. If the packet was partly accepted, the  |
| alone               | write side drops every further word up to and including the next             |
|                     | ``s_axis_tlast``, so decoding restarts at the next packet. Running frames    |
|                     | and both configuration sets are dropped, so the host must send the whole     |
|                     | configuration again. ``m_axis_tvalid`` and both status outputs are low.      |
+---------------------+------------------------------------------------------------------------------+
| ``rst_acq_n`` alone | The decoder's packet state is cleared synchronously and the packet being     |
|                     | received is lost. The next word accepted after the release is taken as a     |
|                     | header, so the sender must start a new packet. Configuration sets, running   |
|                     | frames and the output stream continue.                                       |
+---------------------+------------------------------------------------------------------------------+
| both together       | Everything is cleared. The first word accepted after the release is taken as |
|                     | a header.                                                                    |
+---------------------+------------------------------------------------------------------------------+

A packet lost to a reset never takes effect, and a lost profile leaves its valid bit clear, so a
later start on that set is refused.

7.1 Release timing
------------------

``s_axis_tready`` stays low until both resets are released and synchronised. The ``clk_acq`` side
leaves an acquisition reset with its copy of the core reset asserted, and that copy is released only
after it has sampled ``rst_core_n`` high, so the order in which the two resets are released does
not matter. ``s_axis_tready`` rises at the later of edge 5 after ``rst_acq_n`` rises and edge 3
after ``rst_core_n`` rises. The core side leaves reset through its own synchroniser and reset copies.

The cycles are given in the following table. Edges are rising edges of the named clock, counted
from the first one after the named reset input rises, which is edge 1. In silicon a release that
falls within a synchroniser flop's recovery window can be seen one edge later. The figures hold at
any ``clk_core`` frequency up to 140 MHz, and not in scan mode, which bypasses the synchronisers.

=======================================================  ==============  ============  ======
Event                                                    Counted from    Clock         Edge
=======================================================  ==============  ============  ======
``s_axis_tready`` rises                                  ``rst_acq_n``   ``clk_acq``   5
first word accepted, if offered from the first cycle     ``rst_acq_n``   ``clk_acq``   6
``s_axis_tready`` rises                                  ``rst_core_n``  ``clk_acq``   3
first word accepted, if offered from the first cycle     ``rst_core_n``  ``clk_acq``   4
core registers leave reset                               ``rst_core_n``  ``clk_core``  3
decoder first samples the FIFO write pointer             ``rst_core_n``  ``clk_core``  4
decoder takes a word written before edge 4               ``rst_core_n``  ``clk_core``  7
a packet error in that word sets ``status_cfg_error``    ``rst_core_n``  ``clk_core``  8
=======================================================  ==============  ============  ======

A word written later is taken at the third ``clk_core`` edge after the first edge that samples its
write pointer. At the nominal clocks the first word after a core reset alone is written at
``clk_acq`` edge 4, which comes after ``clk_core`` edge 4, so the crossing sets the time. The
core-side figures of the table show at the ports only when the first word is written before
``clk_core`` edge 4. After a core reset alone this holds for every phase once the ``clk_core``
period exceeds 13.4 ns (a third of four ``clk_acq`` cycles). After both resets released together
the first word is written at ``clk_acq`` edge 6, and the period must exceed 20 ns (a third of six
``clk_acq`` cycles). ``m_axis_tvalid`` stays low after a core reset until a frame started after
the release has its first beat ready, and a beat can be accepted from the first cycle in which
``m_axis_tvalid`` is high.
