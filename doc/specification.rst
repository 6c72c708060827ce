.. ============================================================================
.. specification.rst : delay-map interpolation engine specification
.. ============================================================================

##################
dmi Specification
##################

==========
1 Design
==========

The delay-map interpolation engine (level and top module ``dmi``) rebuilds the refracted
time-of-flight maps of a 64-element phased-array probe once a frame and streams them to the
delay-and-sum beamformer. The surface of the part is measured every frame, so every map is
computed afresh. The engine works on one group of four elements at a time, and a frame is 16
groups.

Each element's map covers 120 x 120 pixels in the part. An exact solver applies Fermat's
principle across the wedge-to-part surface, which is a piecewise-linear profile, by Newton
iteration. It gives the delay and both gradients at every node of a 16 x 16 coarse grid, with a
node every 8 pixels, so the map holds 15 x 15 cells. Interpolation lanes fill each cell 8 x 8 by
Hermite bicubic interpolation of the corner delays and gradients. A flag unit marks cells whose
corner gradients disagree by more than a threshold, which happens near the critical angle and at
surface kinks. Flagged cells are posted to a recompute queue, and the same solver then computes
their 64 pixels exactly.

Configuration arrives as packets on a 32-bit AXI4-Stream input clocked by ``clk_acq`` (100 MHz).
Everything else runs on ``clk_core`` (140 MHz), which is asynchronous to ``clk_acq``. The maps
leave on a 64-bit AXI4-Stream output, two entries a beat, with the element number in
``m_axis_tuser``. The ports, packet words and output ordering are given in the dmi Interface.

The block is one flat level in IHP SG13G2 with ten SRAM macros and no hardened partitions. The
lane count is the parameter ``LANES`` of ``dmi_pkg`` (1 or 2). It is chosen after the first full
synthesis so that the block comes nearest to 32,000 cells, and the throughput scales with it.

===========================
2 Units and data flow
===========================

The decoder writes configuration into two register sets and the profile into ``u_profile``. The
sequencer starts the coarse solve of each group, and the solver writes the coarse nodes into the
inactive map bank. The pre-scan then tests every cell of that bank and posts the flagged cells to
the recompute queue. At the bank swap the bank becomes active. The fetch unit reads its cell
corners for the lanes, and the solver takes the queued cells of the active group and computes
their pixels. The output unit merges lane and solver entries into beats.

The units are listed in the following table. Each unit's cell count as estimated before synthesis
stands beside the count measured in the synthesis of run r15 (the frozen RTL with its changes up to
commit f7bffc3, ``LANES`` = 1). The measured counts include the buffers that synthesis inserts and
are counted by instance with ``scripts/report_units.py``.

==============================================  ========  ========================================================  ===============  ===========
Unit (module)                                   Clock     Function                                                  Estimated cells  Cells (r15)
==============================================  ========  ========================================================  ===============  ===========
``dmi_acq_if``                                  clk_acq   input register, write side of the crossing FIFO                     1,200          849
``dmi_decoder``                                 clk_core  FIFO read side, packet decoding, configuration sets,                2,500        2,688
                                                          profile writes
``dmi_sequencer``                               clk_core  frame, group and bank control, lane stall                           1,500          238
``dmi_solver``                                  clk_core  Newton solver, 16 slots, 32-stage pass                             18,000       65,292
``dmi_prescan``                                 clk_core  flag test of the next group, recompute seed                         2,000        8,143
``dmi_fetch``                                   clk_core  corner fetch from the active bank, repeated flag test               1,200        3,215
``dmi_lane`` (one for each lane)                clk_core  Hermite bicubic evaluation, one pixel a cycle                  4,000 each        7,605
``dmi_queue``                                   clk_core  recompute queue control around ``u_queue``                            600          827
``dmi_out``                                     clk_core  merge of lane and solver entries, skid buffer, output               1,800        2,788
                                                          registers
``dmi`` (top level)                             clk_core  map and profile port selects between solver, pre-scan                 --        1,631
                                                          and fetch, read-data selects
wrappers                                        both      ``dmi_sram_map``, ``dmi_sram_word``, ``dmi_clock_gate``,            1,000        2,081
                                                          ``dmi_sync``, ``dmi_reset_sync``
total with ``LANES`` = 2 (``LANES`` = 1)                                                                            37,800 (33,800)  -- (95,357)
==============================================  ========  ========================================================  ===============  ===========

The synthesis of run r20 (RTL of commit fa2d5c7, section 16) has 96,317 cells. The lane grows to
8,723 cells there, because each of its twelve sums is a Kogge-Stone adder of its own, and the other
units stay within 5% of their r15 counts.

The block is about three times the estimate, and the solver and the pre-scan hold most of the
difference. At the first full synthesis (run r02) they had 61,766 and 14,778 cells. The parts of
both units in r15 were counted in the synthesised netlist by sub-instance. Logic at a unit's own
level is counted with the register or unit input that it feeds, and a gate shared by two cones
goes to the first.

The solver's estimate counted its 15 multipliers at about 1,200 cells each. Each multiplier
takes 1,920 cells in r15, 60 of them the registers between its two stages, so the multipliers
alone take 28,800 cells. The estimate left out the parts that surround the floating-point units:
the fixed-point arithmetic of the pass (positions, surface height, step, bracket and vertex
probe), the 2,471 registers that carry floating-point values between stages, the 16-slot ring and
the selects that feed each shared unit with an even-stage and an odd-stage operation. Registers
are 6,508 of the solver's cells and buffers 3,020. The parts are given in the following table.

=====================================================================  ======  =========
Part of ``dmi_solver``                                                 Cells   Registers
=====================================================================  ======  =========
15 multipliers (``dmi_fmul``, significand product in two stages)       28,800        900
6 adders (``dmi_fadd``)                                                 5,952        270
flat seed with its divider (``dmi_flat_seed``)                          4,594        379
2 reciprocal square-root seeds and 1 reciprocal seed                    3,979        163
conversions (4 ``dmi_f2i``, 6 ``dmi_i2f``)                              2,945          0
element and pixel positions (index products and sums)                   3,482        138
step, bracket, convergence and vertex probe                             2,828        372
surface height (rise product, shift, saturation)                        2,145        130
operand selects of the shared units and seeds, differences to convert   3,646         83
floating-point values carried between stages                            2,667      2,471
slot ring (16 slots)                                                    2,599      1,271
coarse chains, recompute cells, write-back and entries                  1,652        331
clock gates                                                                 3          0
total                                                                  65,292      6,508
=====================================================================  ======  =========

The pre-scan has 8,143 cells, of which 1,056 are registers and 715 buffers. Its recompute seed
is serial, one multiplier bit or quotient bit a cycle, but it still takes 3,533 cells. Its
17-bit operands come from fields of either configuration set, chosen for five jobs, and its 19-bit
accumulator, 18-bit trial subtraction, 21-bit position sum and 20-bit seed sum each need a carry
chain with a select and a saturation. The gradient columns keep 480 register bits that load from
the map or rotate by one element a cycle, so each bit has a three-way select. The parts are given
in the following table.

===================================================================  =====  =========
Part of ``dmi_prescan``                                              Cells  Registers
===================================================================  =====  =========
recompute seed (shift-and-add multiplier, restoring divider, clamp)  3,533        226
gradient columns (two nodes of two columns, four elements, 30 bits)  2,208        480
flag test in three stages (differences, sums, compare)               1,742        206
queue entry                                                            304         31
sequence control                                                       214         45
settings of the scanned set                                            142         68
total                                                                8,143      1,056
===================================================================  =====  =========

=====================
3 Number formats
=====================

3.1 Quantities
--------------

Positions are in pu (position units of 2^-8 mm), with x along the probe and the surface and z the
depth, positive downwards. Delays are in delay LSB (1/16 of a beamformer sample). The engine never
uses the sample rate, because the host folds it into the slowness:
S = round(32 x delay LSB per us / v), with v in mm/us (for example 1,600 delay LSB per us at
100 MHz samples). The formats are given in the following table.

===========================================  ===============  =================================
Quantity                                     Format           Unit
===========================================  ===============  =================================
position (x, z)                              signed 16        2^-8 mm (pu)
element step (step_x, step_z)                signed 16        2^-12 mm
pixel pitch                                  unsigned 16      2^-12 mm
slowness S_w (wedge), S_p (part)             unsigned 16      2^-5 delay LSB per mm
delay (map word and output entry)            unsigned 18      delay LSB
gradient gx, gz (map word)                   signed 15        2^-5 delay LSB per pixel
flag threshold                               unsigned 16      gradient LSB
Newton tolerance                             unsigned 8       pu
iteration cap                                unsigned 4       passes (0 is taken as 1)
seed minimum of \|gz\|                       unsigned 16      gradient LSB
===========================================  ===============  =================================

3.2 Notation
------------

``sat(v, lo, hi)`` limits v to the range lo to hi, and ``sat16(v) = sat(v, -32768, 32767)``.
``>>`` shifts a non-negative value right and ``>>>`` shifts a signed value right arithmetically
(rounding towards minus infinity). ``bitlen(a)`` is the number of bits of a positive integer a.
``div(N, D)`` is integer division truncated towards zero, with ``div(N, 0) = 0``.

3.3 Elements, pixels and nodes
------------------------------

Element e (0 to 63) sits at ``xe = sat16(x0 + ((e*step_x + 8) >>> 4))`` and
``ze = sat16(z0 + ((e*step_z + 8) >>> 4))``. Pixel (row, col) sits at
``xt = sat16(ox + ((col*pitch + 8) >> 4))`` and ``zt = sat16(oz + ((row*pitch + 8) >> 4))``.
Rows and columns run from 0 to 119, and the value 120 is used only for the last coarse node.

Coarse node (r, c), with r and c from 0 to 15, is pixel (8r, 8c). Cell (R, C), with R and C from
0 to 14, has the corners A = (R, C), B = (R, C+1), Cn = (R+1, C) and D = (R+1, C+1), and holds
pixels (8R+q, 8C+p) with p and q from 0 to 7. Node (r, c) is stored at address ``r*16 + c`` of a
map macro. The map word is laid out as in the following table.

==========  =========  ===========================
Bits        Field      Format
==========  =========  ===========================
[47:30]     delay      unsigned 18, delay LSB
[29:15]     gx         signed 15, gradient LSB
[14:0]      gz         signed 15, gradient LSB
==========  =========  ===========================

=========================
4 Solver arithmetic
=========================

The solver arithmetic is bit exact. The reference model and the RTL give the same entry point,
delay and gradients for every ray.

4.1 Floating-point format F
---------------------------

A value of F has a sign s, a signed exponent E (9 bits two's complement) and a 16-bit significand
M, and stands for (-1)^s x M x 2^(E-15). A nonzero value has M from 2^15 to 2^16 - 1. Zero is
M = 0, E = 0 and s = 0. The operations are defined as follows. ``ONE = i2f(1)`` and
``THREE = i2f(3)``.

``i2f(n)``
   Zero for n = 0. Otherwise s = (n < 0), a = \|n\|, p = bitlen(a) - 1 and E = p, with
   M = a << (15 - p) for p <= 15 and M = a >> (p - 15) for p > 15 (truncation).

``fscale(a, k)``
   Adds k to E. Zero stays zero.

``fmul(a, b)``
   Zero if either operand is zero. Otherwise P = Ma x Mb, which lies in [2^30, 2^32), and
   s = sa xor sb. For P >= 2^31, M = P >> 16 and E = Ea + Eb + 1. Otherwise M = P >> 15 and
   E = Ea + Eb.

``fadd(a, b)``
   Returns b if a is zero and a if b is zero. Otherwise X is the operand of larger magnitude,
   compared by E first and then by M (X = a on a tie), and Y is the other one. With
   d = EX - EY, mx = MX << 2 and my = (MY << 2) >> d for d <= 17 (my = 0 for d > 17), the sum is
   mx + my for equal signs and mx - my otherwise. A zero sum gives zero. Otherwise
   p = bitlen(sum) - 1 (0 to 18), M = sum >> (p - 15) for p >= 15 and M = sum << (15 - p)
   otherwise, E = EX + p - 17 and s = sX.

``fsub(a, b)``
   ``fadd(a, -b)``, where -b flips the sign of b and zero stays zero.

``f2i(a, frac)``
   Rounds a x 2^frac to an integer, half up on the magnitude. Zero gives 0. With
   sh = E - 15 + frac, the magnitude is M << sh for sh >= 0,
   ((M >> (-sh - 1)) + 1) >> 1 for -17 <= sh < 0, and 0 for sh < -17. The result is negated
   for s = 1. The caller saturates.

4.2 Seeds of the reciprocals
----------------------------

Both seed tables are computed by formula and need no data file. Rounding is half up.

``rsqrt_seed(q)`` for q > 0
   The exponent is floored to even, e' = Eq for even Eq and Eq - 1 otherwise (also for negative
   Eq), and N = Mq for even Eq and Mq << 1 otherwise, so N lies in [2^15, 2^17). The index is
   i = N >> 11 (16 to 63) and the fraction f = (N >> 1) & 0x3FF. The table is
   RA[i] = round(2^18 / sqrt(i)) for i from 16 to 64 (RA[16] = 65536, RA[64] = 32768), with
   RD[i] = RA[i] - RA[i+1]. Then y0 = RA[i] - ((RD[i] x f) >> 10), and the seed is
   ``fscale(i2f(y0), -16 - e'/2)``.

``length(q, y)``
   The path length sqrt(q) from the seed y = rsqrt_seed(q), by one Newton refinement. A zero q
   gives zero. Otherwise z = fmul(q, y), t = fmul(z, y), and the result is
   ``fscale(fmul(z, fsub(THREE, t)), -1)``.

``recip_seed(d)`` for d > 0
   The index is i = Md >> 9 (64 to 127) and the fraction f = Md & 0x1FF. The table is
   CA[i] = round(2^22 / i) for i from 64 to 128 (CA[64] = 65536, CA[128] = 32768), with
   CD[i] = CA[i] - CA[i+1]. Then y0 = CA[i] - ((CD[i] x f) >> 9), and the seed is
   ``fscale(i2f(y0), -16 - Ed)``. The seed is not refined, because it only scales the Newton
   step.

4.3 Frame constants
-------------------

Each frame uses the constants ``sw = fscale(i2f(S_w), -13)`` and ``sp = fscale(i2f(S_p), -13)``
(delay LSB per pu) and ``pf = fscale(i2f(pitch), -4)`` (pu per pixel). The profile starts at
x_start and has 128 segments of 2^sh pu each, where sh is the segment shift (4 to 9). Vertex k lies
at x_start + k x 2^sh, at height z_k, and profile word k holds z_k and dz_k = z_(k+1) - z_k. The
profile range is xmin = x_start and xmax = min(x_start + (128 << sh) - 1, 32767), and
``clamp_x(v) = min(max(v, xmin), xmax)``.

4.4 Newton pass
---------------

A ray has an element position (xe, ze), a target pixel (xt, zt), an estimate x of the entry point,
which always lies in [xmin, xmax], and the update state of section 4.5. One pass at x computes
the following, in this order.

1. ``seg = (x - xmin) >> sh`` (0 to 127), ``a_s = xmin + (seg << sh)`` and
   ``b_s = a_s + (1 << sh) - 1``. Profile word k = seg of the ray's configuration set is read from
   ``u_profile`` address ``parity*128 + seg``, which gives z_k and dz_k.
2. Slope ``m = sat16(dz_k << (12 - sh))`` (12 fraction bits), offset ``d = x - a_s`` and surface
   height ``h = sat16(z_k + ((m*d) >>> 12))``.
3. ``dx1 = x - xe``, ``dz1 = h - ze``, ``dx2 = xt - x`` and ``dz2 = zt - h``, as 17-bit signed
   integers.
4. ``Fdx1 = i2f(dx1)``, ``Fdz1 = i2f(dz1)``, ``Fdx2 = i2f(dx2)``, ``Fdz2 = i2f(dz2)`` and
   ``Fm = fscale(i2f(m), -12)``.
5. ``q1 = fadd(fmul(Fdx1, Fdx1), fmul(Fdz1, Fdz1))``,
   ``q2 = fadd(fmul(Fdx2, Fdx2), fmul(Fdz2, Fdz2))``, ``a1 = fadd(Fdx1, fmul(Fm, Fdz1))``,
   ``a2 = fadd(Fdx2, fmul(Fm, Fdz2))`` and ``g = fadd(ONE, fmul(Fm, Fm))``.
6. ``r1 = rsqrt_seed(q1)`` and ``r2 = rsqrt_seed(q2)``, a zero q being replaced by ONE. The
   seeds are accurate enough for the step and the gradients, so they are not refined.
7. ``p1 = fmul(sw, r1)``, ``p2 = fmul(sp, r2)``, ``u1 = fmul(a1, r1)`` and ``u2 = fmul(a2, r2)``.
8. First derivative of the travel time, ``d1 = fsub(fmul(sw, u1), fmul(sp, u2))``.
9. ``w1 = wfloor(fsub(g, fmul(u1, u1)))`` and ``w2 = wfloor(fsub(g, fmul(u2, u2)))``, where
   ``wfloor(w)`` is w if w is positive with E >= -16, and ``fscale(ONE, -16)`` otherwise.
10. Second derivative, ``d2 = fadd(fmul(p1, w1), fmul(p2, w2))``.
11. ``step0 = sat(f2i(fmul(d1, recip_seed(d2)), 0), -65535, 65535)``,
    ``lim = max((|dz1| + |dz2|) >> 1, 1)`` and ``step = sat(step0, -lim, lim)``. The step is
    damped because far from the answer the travel time is nearly linear in x and a full step
    overshoots.
12. ``L1 = length(q1, r1)``, ``L2 = length(q2, r2)`` and
    ``delay = sat(f2i(fadd(fmul(sw, L1), fmul(sp, L2)), 0), 0, 262143)``.
13. ``c = fmul(p2, pf)``, ``gx = sat(f2i(fmul(c, Fdx2), 5), -16384, 16383)`` and
    ``gz = sat(f2i(fmul(c, Fdz2), 5), -16384, 16383)``.
14. The next target is ``n = x - step`` (19-bit signed).

d2 is positive whenever a slowness is nonzero. It is zero only when S_w and S_p are both zero. d1
is then zero as well, so the product in step 11 is zero by the rule of ``fmul`` and the value of
``recip_seed`` does not matter.

4.5 Update and convergence
--------------------------

Besides x, a ray holds a bracket lo and hi (17-bit signed, starting at lo = xmin - 1 and
hi = xmax + 1), the previous step pstep (starting at 0) and the pass count it (starting at 0).
After the pass at x, with seg, a_s, b_s, step and n from section 4.4, the ray is updated as
follows.

1. it = it + 1. For step < 0, lo = max(lo, x). For step > 0, hi = min(hi, x). A negative step
   means that the travel time falls to the right, so the minimum always lies in (lo, hi).
2. The ray has converged if \|step\| <= tolerance and a_s <= n <= b_s, or if hi - lo <= 1. Its
   entry point is then x, and its results are this pass's delay, gx and gz.
3. Otherwise rev is true when step > 0 and pstep < 0, or step < 0 and pstep > 0. Then
   pstep = step. If n is not inside (lo, hi), or rev is true and n lies outside [a_s, b_s], the
   target is replaced by a probe. With ``mid = (lo + hi) >>> 1`` and the vertex nearest mid,
   ``v = xmin + ((((mid - xmin) + 2^(sh-1)) >> sh) << sh)``, the probe n is v if lo < v < hi,
   else v - 1 if lo < v - 1 < hi, else mid.
4. x = clamp_x(n).
5. If it equals the iteration cap and the ray has not converged, the ray ends with entry point x
   (the new value) and this pass's delay, gx and gz, and ``status_solve_limit`` is set. The ray is
   then treated like a converged one.

At a kink the bracket closes on the vertex from its two side points v - 1 and v. A ray converges
at a vertex only where the derivative left of it points right and the derivative right of it
points left.

4.6 Seeds of rays
-----------------

The straight path from element e to a target crosses the reference height z_ref at
``flat_seed(e, target) = clamp_x(sat16(xe + div((xt - xe)*(z_ref - ze), zt - ze)))``.

Coarse node (r, c) of element e is seeded from the entry point of node (r, c-1) for c > 0, and
from node (r-1, 0) for c = 0 and r > 0. Node (0, 0) is seeded by flat_seed.

Flagged cell (R, C) of element e is seeded from its corner A = node (R, C), with target
(xtA, ztA) and map gradients gx and gz. The seed is flat_seed(e, A) if \|gz\| is below the seed
minimum, and ``clamp_x(sat16(xtA - div(gx*(ztA - z_ref), gz)))`` otherwise. This traces the
corner's ray back along its gradient to the reference height. All 64 pixels of the cell are solved
as rays from this seed, each with its own pixel as target.

Where the travel time has several local minima along the profile, a ray ends at the one that its
seed leads to, which need not be the least travel time.

4.7 Solver pipeline
-------------------

The pass is a pipeline of exactly 32 stages with 16 slots. A slot holds one ray with its element,
target, estimate, update state, frame parity and, for a recomputed pixel, its cell. A slot enters
the pipeline every 32 cycles and the pipeline takes a new pass every second cycle, so each Newton
step takes exactly 32 cycles, profile read included. In any cycle only stages of one parity hold a
ray. Every multiply, add and seed takes two stages, with a register in the middle, and each of the
15 multipliers and 6 adders serves one operation that enters in an even stage and one that enters
in an odd stage. Products are only as wide as their operands.

The stages of the pass are given in the following table. Stage numbers count from the profile
read. Stages 29 to 32 wrap around to the next pass of the same slot.

==========  ========================================================================================
Stages      Work
==========  ========================================================================================
31          element and target position products (element x step, row and column x pitch),
            next segment
32, 1, 2    profile address (32), ``u_profile`` read (1), capture (2), positions and segment offset (1),
            the slot's settings for stage 1 registered (32) and its segment shift for stage 3 (2)
3           slope shift and saturation, slope x offset product, magnitudes and signs of dx1 and dx2,
            segment shift of the slot's set and the saturated rise with its select
4           surface height (shift of the rise product and sum), element and target z, dx1 and dx2
            to F
5           dz1 and dz2 to F, step limit lim, Fm
6 to 7      squares, m x dz (entering 6), m^2 (entering 7)
8 to 9      q1 and q2 (entering 8), a1, a2 and g (entering 9)
10 to 11    reciprocal square-root seeds r1 and r2
12 to 13    u = a x r (entering 12), z = q x r for the lengths (entering 13)
14 to 15    u^2, frame constants sw, sp and pf to F (14), t = z x r, sw x u1 and sp x u2 (15)
16 to 17    w1, w2, p1 and p2 (16, w floored in 17), 3 - t and d1 (17)
18 to 19    p x w (18), z x (3 - t) and c = p2 x pf (19)
20 to 21    d2 (20), sw x L1, sp x L2, c x dx2 and c x dz2 (21)
22 to 23    reciprocal seed of d2, gx and gz to integers (23)
24 to 25    d1 x reciprocal and the delay sum (entering 24)
26          step conversion and damping, the step's sign and its magnitude against the
            tolerance, offset in the segment
27          delay conversion, bracket update, convergence test, probe decision, bracket offsets
28          vertex probe, next estimate, cap, write-back decision, outputs loaded
29          write-back, chain continuation or a new ray
30          the slot's settings for stage 31 registered (step_x, step_z, pitch, x_start, segment
            shift)
==========  ========================================================================================

A group needs about 4,100 passes for its coarse nodes (1,024 rays) and, with 2% of cells flagged,
about 6,900 passes for its 1,152 recomputed rays. A group interval of 28,800 cycles gives 14,400
passes.

================
5 Flag test
================

For two corners P and Q, e(P, Q) = \|gxP - gxQ\| + \|gzP - gzQ\|. A cell is flagged when

   diff = max(e(A, B), e(Cn, D), e(A, Cn), e(B, D)) > flag threshold.

The fetch unit computes the test with the module ``dmi_flag``, and the pre-scan computes the
same test as a three-stage pipeline of its own. Both use the
threshold of the frame's configuration set, so the lanes skip exactly the cells that were queued.

=====================
6 Interpolation
=====================

The lanes evaluate the Hermite patch exactly and round once. With s = p/8 along the columns (x)
and t = q/8 along the rows (z), the basis functions are

   h00(s) = 2s^3 - 3s^2 + 1,  h01(s) = -2s^3 + 3s^2,  h10(s) = s^3 - 2s^2 + s,  h11(s) = s^3 - s^2,

and H0_0 = h00, H0_1 = h01, H1_0 = h10, H1_1 = h11. The corner values are f_ab, gx_ab and
gz_ab, where a is the row index (0 for row R, 1 for row R+1) and b the column index. The patch has
no stored cross derivative, so the twist is estimated from the corner gradients (in gradient LSB
per pixel):

   tw = ((gx_10 - gx_00) + (gx_11 - gx_01) + (gz_01 - gz_00) + (gz_11 - gz_10)) / 32

The interpolated value F is the sum over a and b of

   H0_a(t) H0_b(s) f_ab + 8 H0_a(t) H1_b(s) gx_ab / 32 + 8 H1_a(t) H0_b(s) gz_ab / 32
   + 64 H1_a(t) H1_b(s) tw / 32

and the output delay is min(max(floor(F + 1/2), 0), 262143). F is a rational number whose
denominator divides 2^28, so integer hardware computes it exactly. A pixel on a node (p = q = 0)
gives f_00 exactly.

======================================
7 Configuration sets and frames
======================================

The engine holds two configuration sets, 0 and 1. Each set contains the geometry, the
velocities, the thresholds, the profile header (sh and x_start), the stress bit and one valid bit
for each of the geometry, velocity, threshold and profile packets. The profile of set p is stored
in ``u_profile`` words p x 128 to p x 128 + 127. The packet words are given in the dmi Interface,
section 2, and the fields of a set in section 3 of the same document.

The decoder loads one set, L, which is set 0 after a core reset. Both sets are invalid after a core
reset. A geometry, velocity or threshold packet of the right length takes effect at its last word
and sets its valid bit. A profile is written into ``u_profile`` as it arrives. Its valid bit is
cleared at its first payload word and set only if the packet ends with exactly 128 payload words.

A control word with start = 1 is accepted only if all four valid bits of set L are set. The frame
is then launched with parity L, and the stress bit of the control word is stored in set L. A start
on an incomplete set is discarded and sets ``status_cfg_error``. A control word with start = 0 has
no effect.

After an accepted start the decoder waits until no frame of parity 1 - L is in flight. It then
copies the geometry, velocities, thresholds, stress bit and profile header of set L into set
1 - L, with the geometry, velocity and threshold valid bits copied and the profile valid bit
cleared, and sets L = 1 - L. While it waits it holds the word after the start word and reads no
other. Settings therefore persist
until they are changed, and every frame needs its own profile.

Frames run in launch order and at most two are in flight. The newer frame may start its coarse
solve while the last group of the older one is interpolated. A frame retires when the last
``m_axis_tlast`` of its last group has been sent, and its set is then free. Group g of a frame
holds elements 4g to 4g + 3. Every ray, queued cell and map bank carries the frame parity, and
every unit selects its settings by it.

===========================================
8 Group pipeline and flow control
===========================================

8.1 Group sequence and bank swap
--------------------------------

For every group the solver computes the coarse nodes of its four elements into the inactive map
bank. The pre-scan then tests every cell of that bank. At the bank swap the bank becomes active,
and the fetch unit and the lanes interpolate it while the solver computes its queued cells and the
coarse nodes of the next group. The bank of a group is the running group count since the core
reset, modulo 2. Macro ``u_map_B_e`` of bank B holds element 4g + e.

The banks swap when all of the following hold:

* the fetch unit and the lanes have finished the active group,
* every beat of the active group has been sent, including its four ``m_axis_tlast`` beats,
* the solver holds no ray of the active group and the queue holds no cell of it,
* the pre-scan of the next group has ended or is paused on a full queue.

A pre-scan that is paused at the swap resumes on the now active bank. Its reads then use the same
macros as the fetch unit, which has priority. The next swap also waits until that pre-scan has
ended. The swap is allowed on a paused pre-scan to avoid a deadlock, since the solver takes queued
cells only from the active group.

8.2 Pre-scan and recompute queue
--------------------------------

The pre-scan starts when the coarse solve of a group ends. It reads the four macros of the bank in
parallel, two reads a cell, and tests every cell in raster order, row R first and then column C.
Each flagged cell is pushed to the queue with the seed of section 4.6, which a shift-and-add unit
of the pre-scan computes while the pre-scan waits. A full queue pauses the pre-scan. The queue entry is laid out as
in the following table. Bit 31 is zero.

==========  ============  ====================================
Bits        Field         Content
==========  ============  ====================================
[30]        parity        frame parity
[29:24]     element       element number, 0 to 63
[23:20]     cell_row      R, 0 to 14
[19:16]     cell_col      C, 0 to 14
[15:0]      seed          recompute seed, signed 16, pu
==========  ============  ====================================

The solver reads the queue through a register buffer of two entries.

8.3 Solver scheduling
---------------------

A free slot takes the next pixel of the current queued cell if that cell's group is active and the
merge unit is not almost full. Otherwise it takes the next coarse node whose seed is ready.
Queued rays therefore go ahead of coarse rays. Coarse results are written to the inactive bank and
recomputed entries go to the merge unit. A converged queued ray whose entry the merge unit cannot
take keeps its slot and offers the entry again on its next pass, without counting a pass, so at
most 16 solver entries are ever outstanding.

8.4 Fetch and lanes
-------------------

The fetch unit walks elements 0 to 3 of the active group, then cell rows R from 0 to 14, then
columns C from 0 to 14. It reads the four corners of a cell, keeps the column that the next cell
of the row uses again, and repeats the flag test. Flagged cells are skipped and give no lane
entries. With ``LANES`` = 2, lane l computes rows q = 4l to 4l + 3 of the cell in row-major order,
and with ``LANES`` = 1 the lane computes rows 0 to 7. Each lane gives one pixel a cycle. A lane
registers the operand of its first transform stage, so every lane decides to start a cell at
column 0 of its eight-cycle pixel count, from the offer that stood at column 7. The lanes take the
cell together at column 4 on the fetch unit's handshake, and a start whose offer is withdrawn
before then (the fetch unit's restart at a swap) ends without a take. The fetch unit prepares the
next cell while the lane works through the current one, so this costs no throughput.

8.5 Lane stall
--------------

The lane stall ``stall_q`` is a register. Its next value is taken from the registered almost-full
flag of the output skid buffer and, outside stress mode, from the wait for the bank swap. The
almost-full threshold leaves room for every lane entry in flight. ``stall_q`` drives the lanes'
clock-gate enables, the fetch unit and its address counter, the capture-register enables and the
read enables of the active bank. The active macros hold ``A_DOUT`` while they are not read, so no
corner is lost. One copy of the register is kept for each lane and each macro row, and synthesis
must not merge them, because a single copy cannot reach both lanes and the far macros in one
cycle.

8.6 Output merge
----------------

Recomputed entries have priority over lane beats. The merge unit pairs recomputed entries of one
element into beats. The ordering rules at the output port are given in the dmi Interface,
section 4.

8.7 Throughput
--------------

A group is 57,600 entries, that is 28,800 beats at one beat a cycle. With two lanes and 2% of the
cells flagged (18 of 900), the lanes need 28,224 cycles. The 576 recomputed beats take output
cycles in which the lanes stall, so the group interval is about 28,800 cycles plus the bank swap.
Because the pre-scan queues the flagged cells before the swap, their 1,152 rays end in about
13,800 cycles, wherever the flagged cells lie. The coarse solve of the next group (about 8,200
cycles) and its pre-scan (256 cycles) then end near cycle 22,300, before the lanes need them.

The group interval is the number of ``clk_core`` cycles between the last ``m_axis_tlast`` of one
group and that of the next, in steady state with ``m_axis_tready`` held high. With ``LANES`` = 2
and 2% of the cells flagged it must not exceed 32,000 cycles, whether the flagged cells are spread
or come last in the lanes' order. With ``LANES`` = 1 the limit is 64,000 cycles.

============================
9 Stress configuration
============================

The power-virus workload is a configuration. A frame whose set has the stress bit keeps the
solver, both lanes and all ten SRAMs busy every cycle with data of the workload's choosing. In a
stress frame:

* the lanes interpolate every cell, flagged or not,
* the pre-scan posts every cell, and a full queue overwrites its oldest entry instead of pausing,
* recomputed entries are dropped,
* when the lanes finish the active group while the swap waits, they start again at its first cell
  with their output discarded,
* every SRAM that its unit does not address in a cycle is read at its unit's current address.
  A decoder write to ``u_profile`` replaces that read.

Only the lanes' first pass over a group leaves the port, so every element of a stress frame still
gives 14,400 entries, all of them interpolated, and one ``m_axis_tlast``. The stress bit belongs to
the frame's configuration set. The pre-scan, the queue, the fetch unit, the lanes and the merge
unit take the mode from the frame parity of the data that they handle, so the mode can change
between frames without loss.

===================================
10 Clocks, resets and test
===================================

10.1 Clocks and crossing
------------------------

``clk_core`` (140 MHz) clocks everything but ``dmi_acq_if``, which runs on ``clk_acq``
(100 MHz). The two clocks are asynchronous. Words cross through a FIFO of 8 x 33 bits (data and
last) whose storage flops are in ``clk_acq`` behind a clock gate. Its pointers are Gray coded and
cross through synchronisers of three flops. Reset copies cross through synchronisers of two flops.

10.2 Resets
-----------

Both resets are active low, with asynchronous assertion. Each reset is synchronised into its own
domain by ``dmi_reset_sync`` (synchronous release after two edges). In the core domain each unit
and each macro row takes its own registered copy of the synchronised reset, so core registers
leave reset on the third ``clk_core`` edge after ``rst_core_n`` rises; ``scan_mode`` bypasses the
copies as it does the synchronisers. Each domain also keeps a copy
of the other domain's reset through a ``dmi_sync`` of two flops, which acts as a synchronous clear.
The ``clk_acq`` copy carries "core running" and resets to 0, so it leaves an acquisition reset
asserted and is released only once it has sampled ``rst_core_n`` high. This holds
``s_axis_tready`` low in either order of release.
``s_axis_tready`` is low while either reset or either copy is asserted, and ``m_axis_tvalid`` is
low while the core is in reset. After ``rst_core_n`` is asserted alone, ``s_axis_tready`` falls
within three ``clk_acq`` edges, and a word accepted in between is lost with the words in the FIFO.
The effect of each reset is given in the following table.

=====================  ==============================================  ==================================================
Reset                  clk_acq side                                    clk_core side
=====================  ==============================================  ==================================================
``rst_core_n`` alone   The copy clears the write pointer and holds     Every core register is reset. Running frames
                       ``s_axis_tready`` low. Words in the FIFO are    are dropped, both configuration sets are invalid,
                       lost. If the last word accepted before the      L = 0, the queue is empty, the group count is 0
                       reset had no ``s_axis_tlast``, the write side   and both status outputs are low. The SRAM contents
                       drops words up to and including the next        are not cleared and are never used unwritten.
                       ``s_axis_tlast``, so decoding restarts at a
                       packet boundary.
``rst_acq_n`` alone    Every clk_acq register but the FIFO words is    The copy clears the FIFO read pointer and the
                       reset. The write pointer is 0,                  decoder's packet state synchronously, and the read
                       ``s_axis_tready`` is low, and the               side sees the FIFO as empty while the copy is
                       packet-position and discard flags are           asserted. The packet being received is lost.
                       cleared. A word keeps its value until it is     Configuration sets, L, a waiting copy of a set,
                       written again, so a read that the copy has      running frames and the output stream are kept.
                       not yet stopped still sees the stored word.
Both together          Every clk_acq register but the FIFO words is    As for ``rst_core_n`` alone.
                       reset. No word is dropped after the release.
=====================  ==============================================  ==================================================

The discard flag is cleared only by ``rst_acq_n`` and by the ``s_axis_tlast`` word that ends the
discard. A profile lost to a reset of either domain leaves its valid bit clear, so a start on that
set is refused. A geometry, velocity or threshold packet that is cut short never takes effect.

10.3 Minimum reset length
-------------------------

A reset must reach the other domain through its copy (up to three edges of that clock) and hold
the synchronous clear there for at least one edge. The pointer synchroniser of the other domain
(three flops) must also settle on the cleared pointer before the clear is released, because the
pointer may jump by more than one Gray step at the reset. Four cycles of each clock cover this.
The minimum is set at eight cycles of each clock, so the slower clock binds, as given in the
following table.

==================  ==================  ==================  ==========
Reset               clk_core cycles     clk_acq cycles      Time
==================  ==================  ==================  ==========
``rst_core_n``      12                  8                   80 ns
``rst_acq_n``       12                  8                   80 ns
==================  ==================  ==================  ==========

The figure of 12 ``clk_core`` cycles is 80 ns rounded up to whole cycles of 7.142 ns.

10.4 Clock gating and scan
--------------------------

Clock gates (``sg13g2_slgcp_1`` behind ``dmi_clock_gate``) gate each lane, the solver pipeline
when no slot is live, the configuration registers and the FIFO storage. ``scan_en`` is their test
enable. The design has full scan in eight chains. Chain 0 holds the ``clk_acq`` flops (about 330),
and chains 1 to 7 hold the ``clk_core`` flops, balanced, so no chain mixes clocks. Chain 0 is about
a third of the length of the others, which costs shift time only. ``scan_mode`` = 1 bypasses both
reset synchronisers and both reset copies, so the port resets drive the flops directly. The RTL ties
``scan_out`` low, and the flow stitches the chains. In functional mode ``scan_en`` and
``scan_mode`` are held at 0. In shift mode both are 1 and both clocks run at 25 MHz.

================
11 Memories
================

Every SRAM sits behind a wrapper that ties the BIST inputs off, ties ``A_DLY`` to 1 and registers
the read data in a capture register placed against the macro's pin edge. The instances are listed
in the following table.

================================  ================================  =========================================
Instances                         Macro                             Content
================================  ================================  =========================================
``u_map_0_0`` to ``u_map_0_3``    RM_IHPSG13_1P_256x48_c2_bm_bist   bank 0, elements 0 to 3 of a group
``u_map_1_0`` to ``u_map_1_3``    RM_IHPSG13_1P_256x48_c2_bm_bist   bank 1, elements 0 to 3 of a group
``u_profile``                     RM_IHPSG13_1P_256x32_c2_bm_bist   profiles of sets 0 and 1, 128 words each
``u_queue``                       RM_IHPSG13_1P_256x32_c2_bm_bist   recompute queue, 256 cells
================================  ================================  =========================================

The read clock-to-output of the 256 x 48 macro is 5.26 to 5.40 ns at the slow corner, so nothing
but wire may lie between ``A_DOUT`` and the capture register. Where two units meet on one macro,
the outcome is given in the dmi Interface, section 6.

================
12 Floorplan
================

12.1 Arrangement
----------------

The block is a strip with an aspect ratio of about 5:1. The acquisition controller lies to the
north and the beamformer to the south. The macros form two rows, one along each long edge, with
their pins facing the central band. The regions are given in the following table, from west to
east within each row.

=====================  ===================================================================================
Region                 Content
=====================  ===================================================================================
North row              ``u_map_0_0``, ``u_map_0_1``, input window, ``u_profile``, ``u_map_0_2``,
                       ``u_map_0_3``, flush with the north core edge, orientation R0 (pins facing south)
Input window           input pins, ``dmi_acq_if``, ``dmi_decoder``
Central band           solver below ``u_profile``, sequencer, pre-scan, fetch unit, lanes and merge unit
                       above the output window
South row              ``u_map_1_0``, ``u_map_1_1``, output window, ``u_queue``, ``u_map_1_2``,
                       ``u_map_1_3``, flush with the south core edge, orientation MX (pins facing north)
Output window          output, status and scan-out pins, ``clk_core``, ``rst_core_n``, output registers
=====================  ===================================================================================

Both windows lie at the same x. The outer macros of each row are flush with the west and east core
edges. Macros in a row need only narrow gaps, because all their pins are on the edge that faces
the band, and the gaps are blocked for placement. Each pin edge has a keep-out strip for pin
access, and the capture registers sit just beyond it. The signal pins are placed on Metal4 in the
windows, at least 10 um from the macros. Macro placement, pin placement, keep-outs and blockages are scripts that find objects
by query.

12.2 Derived sizes
------------------

The LEF sizes are 596.48 x 118.78 um for the 256 x 48 macro and 416.64 x 118.78 um for the
256 x 32 macro. The macros cover

   A_macro = 8 x 596.48 x 118.78 + 2 x 416.64 x 118.78 = 665,776 um^2,

and each row holds 4 x 596.48 + 416.64 = 2,802.56 um of macros. West of the window a row holds
2 x 596.48 = 1,192.96 um and east of it 416.64 + 2 x 596.48 = 1,609.60 um.

The outline is fixed at a utilization of 52%, counted as (standard-cell area after synthesis +
A_macro) / core area. A_cells is the standard-cell area of the first full synthesis. Neighbouring
macros of a group are g = 9.60 um apart, and the window reaches from the second macro of a row to
the third. Each pin edge has a keep-out of k = 11.34 um (three rows). The die adds 4.80 um to the
core on the west and east and 3.78 um on the north and south. The outline is frozen with the RTL
(section 16). The synthesis of the frozen RTL (run r11) gives A_cells = 1,302,697 um^2, after the
removal of the synthesis buffers. The sizes that follow are given in the following table.

=============================  ================================================  ============================
Quantity                       Formula                                           Value
=============================  ================================================  ============================
core area A                    (A_cells + 665,776 um^2) / 0.52                   3,785,526 um^2
core height H                  sqrt(A / 5), rounded up to whole 3.78 um rows     873.18 um
core width W                   A / H, rounded up to the 0.48 um site             4,335.36 um
die                            W + 9.60 um by H + 7.56 um                        4,344.96 x 880.74 um
window width                   W - 2,802.56 um - 3 g                             1,504.00 um
window offset west of centre   208.32 um + g / 2                                 213.12 um
band height between keep-outs  H - 237.56 um - 2 k                               612.94 um
longest one-cycle distance     W / 2 + 208.32 um + g / 2 + (H - 237.56 um) / 2   2,698.61 um
=============================  ================================================  ============================

The longest one-cycle distance runs from the far end of an outer macro's pin edge to the middle of
the band above the window. It bounds the paths from the capture registers to the fetch unit, from
the solver to the inactive bank and from ``stall_q`` to the read enables. The measured standard-cell
area is about twice the planned 650,000 um^2, so the strip is 4,336 um long instead of the planned
3,560 um and the longest distance is about 2,700 um instead of 2,220 um. The floorplan check holds the figures of the table on the placed
design.

12.3 Antenna protection at the SRAM pins
----------------------------------------

The router's antenna check reads each SRAM as its LEF abstract and leaves out the metal inside the
macro, which alone gives an input a ratio of up to 69 on Metal2 (``A_ADDR[5]``, by the LEF's partial
metal and gate areas). A diode or a driver protects a gate only from the metal layer that joins it,
so a routed wire that reaches its driver over a higher layer counts in full. Every SRAM input, the
clock included, therefore gets an ``sg13g2_antennanp`` beside its pin, and every standard-cell input
that an SRAM output drives gets one beside its cell. The diodes are placed before global routing
with every other cell locked. A tied input whose tie cell lies within the reach of its pin is
protected by the tie cell's own diffusion. The last ECO stage repeats the step for nets and cells
that the ECO rounds created. The reaches are given in the following table.

==========================================  ==========
Pin                                         Reach
==========================================  ==========
SRAM input (beyond the 11.34 um keep-out)   40 um
gate driven by an SRAM output               8 um
==========================================  ==========

The router's antenna repair applies its 10% ratio margin to the partial ratios only, and the kit's
deck reads a little more metal than the router on some nets. The last ECO stage therefore lowers
the cumulative limits by 10% within its own session, gives each net over them a diode, and puts
the limits back before the database is written.

The own antenna check runs the kit's antenna deck on the final GDS with a diode counted only from
the metal that joins it, and fails on any ratio above the deck's limit (200 for cumulative metal,
20 for cumulative vias).

=====================
13 Clock structure
=====================

13.1 Distribution
-----------------

``clk_core`` enters in the output window on the south edge (x = 1,234.56 um). A sg13g2_buf_16 at
the pin drives a single span to the middle of the central band (y = 440 um), where the trunk runs
east and west and branches as a balanced binary tree into eight regions of W / 8 (541.9 um) each.
Each node of the tree drives its two children directly, and no trunk wire is longer than
1,400 um, so the root reaches a region driver through three buffers (levels of 1,084, 542 and
271 um). Each gated clock with more than 256 registers (the solver's ``clk_a``, ``clk_b`` and
``clk_unit`` and the lane clock) has its gate moved to the middle of the band and its own copy of
the trunk, so that every leaf sees the same number of trunk stages. Smaller gates take their
clock from the net ahead of their region's driver.

Below each region driver and each gate the tree builder builds a leaf tree with at most eight
sinks a buffer and a buffer every 300 um or less. The builder uses sg13g2_buf_16 at every level,
so each leaf-tree buffer whose net spans 120 um or less is then given the smallest of
sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16 that drives its load at an electrical effort of 12 or
less. A leaf buffer with eight flops (about 37 fF) is thus a sg13g2_buf_4, whose input loads its
parent with 3.7 fF instead of 17 fF.

Each SRAM clock pin is driven from the tree net whose arrival lies about 0.5 ns ahead of its
capture registers. The SRAM input paths, with 4 ns or more of slack, can give up that time, and
the read paths gain it. No clock buffer but the SRAM's own tap lies within 40 um of an SRAM clock
pin. ``clk_acq`` has a small local tree in the input window, with the eight FIFO gates ahead of
the register tap. The structure is built by flow/clock_trunk.tcl, which finds the sinks, gates
and macros by query.

13.2 Reachable insertion
------------------------

The stage delays of the kit's buffers on the routing layers are given by scripts/clock_stages.tcl
(``sta -no_splash -exit scripts/clock_stages.tcl``), which times small generated netlists with
RC ladders of the platform's layer values at each corner, the capacitance scaled as sign-off
scales it (1.12 slow, 0.88 fast). The span with the least delay per mm
whose slew stays under 150 ps at the slow corner is given in the following table.

=============  ==========  ==============  ==============  ==============
Cell           Layer       Slow            Typical         Fast
                           um / ps/mm      um / ps/mm      um / ps/mm
=============  ==========  ==============  ==============  ==============
buf_8          Metal5      1,184 / 212     1,476 / 137     1,689 / 98
buf_16         Metal5      1,373 / 176     1,546 / 127     1,686 / 96
buf_16         TopMetal1   2,540 / 102     3,000+ / 57     3,000+ / 34
inv_16         Metal5      1,069 / 133     1,200 / 102     1,308 / 81
=============  ==========  ==============  ==============  ==============

A sg13g2_buf_16 stage of 400 um takes 128 ps at the slow corner (321 ps/mm), so a trunk of
400 um spans spends more than half of its delay in the buffers' own delay. A fanout-8 leaf level
adds under 1 ps between the nearest and the farthest flop of a 60 um cluster. Unequal clusters
matter more: a sg13g2_buf_4 leaf over 100 um is 31 ps later than one over 30 um. The clock gate
sg13g2_slgcp_1 drives like a size-1 cell, so each gate drives one buffer.

The least insertion of an ideal tree follows from these stages. From the pin to the east
region's middle the trunk rises 436.6 um and runs 2,109.8 um east. A region of about 1,400 flops
needs four driver levels below its tap at fanout 8 (8^3 = 512 is less than 1,400). With the rise
on TopMetal1, three Metal5 stages and the four levels, the farthest flop is reached at 1.46 ns
slow, 0.97 ns typical and 0.69 ns fast. The flow routes clock nets on Metal2 to Metal5 only,
because TopMetal1 carries the power straps, and a gated clock adds its gate and the buffer
after it (about 0.4 ns at the slow corner), so about 1.9 ns at the slow corner is the figure to
build to for the gated leaves, against 2.55 to 3.18 ns in release 1.0.

13.3 Balance and skew
---------------------

The clock report's bar is 0.2 ns of spread over the flops of ``clk_core`` at every corner, and
0.3 ns for ``clk_acq``. The leaf nets are balanced twice. The tree stage adds sg13g2_buf_4
buffers (about 0.135 ns each) at the root of each early leaf net until the middle of its
arrivals lies within half a buffer of the latest net's, then steps the net's root driver down a
size at a time for the rest, and gives registers that stay more than 0.07 ns early a buffer of
their own. These steps use estimated wires. The global-route stage runs the same steps again on
the routed clock wires, with the latest net that has no balance buffer as the target, so that a
net made late by its balance buffers gives them back. The ECO stage then sizes the leaf-tree and
balance buffers on the extracted wires: a buffer whose registers hold the earliest or the latest
clocks steps a size toward the median arrival, pass by pass, and a step that widens the range or
slows a clock edge beyond 0.2 ns is taken back. No size speeds a lightly loaded pad buffer, so
the same stage then takes out each pad whose registers lie within 0.06 ns of the latest arrival
and would lie nearer the median without it: its registers go back on its input net where that
net keeps eight loads at most, and otherwise the pad moves one level up, ahead of the leaf
buffer. The SRAM taps are trimmed on the same wires: a chain whose advance lies more than
0.12 ns from 0.5 ns steps one of its buffers a size, the first of the chain first, and a step
that does not bring the advance nearer 0.5 ns or slows the SRAM's clock edge beyond 0.2 ns is
taken back. The first per-corner ECO round runs the size and tap passes again on the first
extraction that sees the ECO stage's edits.

Useful skew in the ECO rounds moves a register by one buffer (about 0.13 ns at the slow corner)
only where its clock stays within 0.19 ns of the earliest and of the latest register of its
clock after those passes, so that the clock report's bar still holds with it.

==================
14 Power grid
==================

Each rail (``VDD`` and ``VSS``) enters at six TopMetal2 pins, three on the west edge and three on
the east edge. They are the block's only supply pins and the sources of the IR-drop analysis. Each
rail has three TopMetal2 trunks that run east and west along the whole strip and end in a tap pin
at each short end. A trunk is two straps of 29.10 um, 5 um apart, since TopMetal2 wider than 30 um
needs slits (Slt.c.TM2); a 10 um bar at each end joins the two straps under the tap pin, and the
IR sources sit in the middle of the taps. TopMetal1 straps run north and south, tie the trunks together and reach down to
the Metal1 rails. Metal5 straps cross the SRAM rows and join the macros' Metal4 supply pins. Metal5
is kept out of the central band except where the drop needs it, because the lanes need its
tracks.

The static drop limit is 2% (24 mV of 1.2 V) per rail at 1.25 times the virus power. Static drop is
linear in the load current, so the limit is 19.2 mV (1.6%) at the virus power itself, which is the
figure that sign-off measures. Until the first power run about 200 mW is assumed at 1.25 times the
virus power (I = 167 mA). The ten SRAMs draw about 5.3 mW each when read and 6.8 mW when written at
140 MHz (typical Liberty), and the saturated solver dominates the logic.

The east-west resistance from the end taps binds. For a load spread evenly along a strip of aspect
ratio W / H = 5, fed from both ends, the TopMetal2 drop at the middle is

   V_TM2 = I x rho x W / (8 f H) = 5 I rho / (8 f),

with rho = 0.0145 ohm per square (the TopMetal2 sheet resistance of the PDK) and f the fraction
of the height that the trunks of one rail take. At f = 10% this gives 15.1 mV, and the
centre-heavy load of the solver and lanes makes it worse. Each rail is therefore given f = 20%
(7.6 mV, trunks of H x 0.2 / 3 each, in two straps), which leaves the rest of the budget for TopMetal1, the via
stacks, Metal5 and the rails. Each tap then carries about 28 mA.
IR figures at 1.25 times the virus power use the typical corner and are estimates.

=====================
15 Timing budget
=====================

The specification's limits apply at the slow corner (1.08 V, 125 C) with 5% on-chip variation,
and hold is also checked at the fast corner. The clock targets are given in the following table.

==============  =========  ==============  ==================  ==============
Clock           Mode       Period          Setup uncertainty   Hold margin
==============  =========  ==============  ==================  ==============
``clk_core``    func       7.142 ns        200 ps              50 ps
``clk_acq``     func       10.0 ns         300 ps              50 ps
both            shift      40.0 ns         as in func          50 ps
==============  =========  ==============  ==================  ==============

The critical paths are budgeted as in the following table.

=============================================  ============================================================================
Path                                           Budget
=============================================  ============================================================================
SRAM ``A_DOUT`` to capture register            5.40 ns macro, under 0.3 ns wire, about 0.5 ns of clock advance
``s_axis_*`` inputs                            4.5 ns outside, first flop in the input window, 5.2 ns left
``m_axis_*`` outputs and ``m_axis_tready``     2.9 ns outside, output registers and the tready flop in the output window,
                                               4.0 ns left
``stall_q`` to clock-gate and read enables     one cycle from a register over buffered wire of the longest one-cycle distance
capture register to fetch unit                 one cycle over the longest one-cycle distance
solver to inactive bank                        one cycle over the longest one-cycle distance
significand product (16 x 16)                  two stages, the multiplier serving one even and one odd stage
clock-domain crossings                         ``set_max_delay`` of 7.0 ns with hold false paths
=============================================  ============================================================================

The crossings are the FIFO pointers, the FIFO read data and the reset copies. The bound of 7.0 ns
keeps the skew between Gray-code bits below one period of either clock, so a synchroniser never
captures two pointer changes at once, and it keeps the FIFO data ahead of the pointer that
announces it.

The solver's 32 stages spread over about 2,300 um of the strip, and a few stage registers sit
beside the logic that they feed, far from the logic that drives them. The Newton step register
``step_q`` (stage 26 to 27) is the worst case: its conversion logic lies near x = 2,300 um and the
register near its stage-27 loads at x = 3,480 to 3,810 um, so the D path carries a buffered wire
of 1,100 um (about 0.48 ns at the slow corner) while the paths that the register launches keep
0.64 to 0.86 ns. The last per-corner ECO round moves such a register along its D path onto a
leaf clock net of its own gated tree, where the worse of its two paths keeps the most slack, and
drives its old loads through a sg13g2_buf_8 beside it. Its scan chain keeps its order. The
estimate takes 0.44 ns a mm of buffered wire and 0.15 ns for the buffer, and leaves 0.1 ns on
the launch side. No RTL register is added, so the step stays at 32 cycles.

=================
16 RTL freeze
=================

The RTL is frozen at commit f695e49. Its synthesis (run r11) has 95,240 cells and a
standard-cell area of 1,302,697 um^2 after the removal of the synthesis buffers, which fixes the
outline of section 12.2: a core of 4,335.36 x 873.18 um in a die of 4,344.96 x 880.74 um. After
the freeze the RTL changes only for a reason from a report, a review or a failing test, and the
commit that makes the change gives the reason.

The changes after the freeze are given in the following table.

========  ==================================================================================
Commit    Change and reason
========  ==================================================================================
9481151   lane: twist summed in two registered steps; from the clock-tree and global-route
          timing reports of runs r12 and r13
f7bffc3   solver: stage 3 registers the slot's segment shift and the saturated rise; from the
          setup miss of 0.834 ns at ``u_solver/h_q`` in the whole sign-off run of r14
fed5c25   lane: value, delta_0 and delta_1 sums through a prefix carry network; solver: the z
          differences through the same network, and a leading-zero count from the one-hot of
          the highest bit in ``dmi_i2f``; from the setup miss of 0.288 ns at
          ``g_lane[0].u_lane/delta_0`` and ``u_solver/fdx2_q`` in the whole sign-off run of r15
575cd26   lane: the Kogge-Stone form of that network in place of the Sklansky form, whose
          fanout raised the lane's mapped delay from 4.92 to 6.33 ns (placement of run r17's
          first synthesis: -1.40 ns)
660e039   resets: the ``clk_acq`` copy of the core reset carries "core running" and leaves an
          acquisition reset as asserted; from the release-order defect of the dmi
          Interface, section 7.1 (``s_axis_tready`` high for two ``clk_acq`` cycles when
          ``rst_acq_n`` was released while ``rst_core_n`` was still low)
be2a0e1   lane: the row-load sums ``start_1`` to ``start_3`` through one carry-save level and
          the same network; from the setup miss of 0.483 ns, ``stage_slope`` through
          ``start_1`` into ``delta_0``, in the sign-off run of r17
fa2d5c7   lane: every sum of the difference stack, the row load, the first stage and the
          ring in an adder module of its own (``dmi_adder``, kept as a level), since the
          mapper's area recovery stretched each sum inside the lane to the lane's slowest
          path; from the placement of run r19 (``delta_0`` to ``value``, -0.408 ns, a chain
          of 35 cells). Synthesis grows from 95,544 to 96,317 cells.
c540eff   lane: every lane shape decides to load at column 0 from the offer of column 7, a
          load ends untaken when the offer is withdrawn, and the cell registers are written on
          the fetch unit's handshake (``cell_take``); from two defects at the port. With
          ``LANES`` = 2 a cell first offered at column 0 was taken by lane 0 alone, so the
          lanes fell out of step (wrong delays, cells sent twice, a stress frame that never
          ended). At a stress swap a lane took the replayed cell whose offer the fetch unit
          had withdrawn, so 64 entries of the previous bank left the port.
c540eff   sequencer: ``active_stress`` is registered from the group's set at the swap. A
          normal frame's set, overwritten on its retirement by the copy of a following
          stress frame's set, turned its last group into a replaying stress group.
c540eff   crossing FIFO: the words take no reset. An acquisition reset cleared words that the
          core side still read for two or three ``clk_core`` edges, so a set could load a
          cleared word with no ``status_cfg_error``.
31e59a0   solver: the step clamp of stage 26 compares the unrounded value of ``u_f2i_step``
          (twice the magnitude, so that the rounding increment runs beside the compare), and
          stage 26 registers the step's sign tests and its magnitude against the tolerance
          for stage 27; from the setup miss of 0.080 ns at ``u_solver/step_q[1]`` and
          0.034 ns at ``u_solver/converged_q`` in the whole sign-off run of r29, logic depth
          in stages 26 and 27. The output is unchanged, and each Newton step still takes 32
          cycles.
d5e9081   solver: the settings of the slot's set that stages 31, 1 and 3 read are registered
          in the stage before each (30, 32 and 2), in which the slot already holds its ring
          position, so the set select leaves those stages; from the setup miss of 0.174 ns at
          ``u_solver/target_z_product_q[20]`` in the whole sign-off run of r30 (the slot's
          parity through two buffers and the select into the position products). The output
          is unchanged, and each Newton step still takes 32 cycles.
39e73d2   solver: each of the differences dx1, dx2, dz1 and dz2 has a converter of its own,
          in place of two converters shared by the x differences (stage 4) and the z
          differences (stage 5) through an operand select; from the per-corner ECO rounds of
          run r31, which started at -0.573 to -0.238 ns, all at ``u_solver/fdx1_q`` and
          ``u_solver/fdz1_q`` (``u_solver/ze_q`` through the z difference, the select and the
          converter). The output is unchanged.
bcb3407   flat seed: the element step products of both configuration sets are formed and the
          coarse group's set parity picks one at the end, so that the parity, which arrives
          with start, is no longer ahead of the multiplies; from the setup miss of 0.063 ns at
          ``u_solver/u_flat_seed/step_z_product_q[19]`` in the whole sign-off run of r32
          (``u_sequencer/next_parity`` through the set select into the product). The output is
          unchanged.
========  ==================================================================================
