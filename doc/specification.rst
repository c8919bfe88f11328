========================
Roslyn-EQ Specification
========================

Roslyn-EQ is a chip-level MMSE equalizer with successive, decision-directed
interference cancellation for the HSUPA 2 ms users of one WCDMA sector,
received on two antennas. The baseband chip carries four of these engines.
The block is one flat level, ``roslyn_eq``, in sky130hd at 80 MHz, with nine
SRAM macros. Its budget is about 40,000 standard cells as placed, and the
first synthesis gave 109,096 (see Area budget).

In every slot the block estimates the correlation of the two antenna signals,
solves for the MMSE weights of each user by conjugate gradients, and then
takes the users one at a time in order of power. Each user's chips are
filtered with its weights and despread, soft values of its E-DPDCH bits are
sent out, and its signal is rebuilt from the hard decisions, convolved with
its channel taps and subtracted from the chip buffer before any weaker user
is filtered over the same chips. The channel taps come from the channel
estimator, one message per user. The decoder's 136-bit soft-bit bus passes
through the block on two register stages.

Ports, register fields and message formats are defined in the Roslyn-EQ
Interface. This document defines the behaviour behind them.

Size parameter
==============

The lane count ``N_LANES`` sets the number of users that can be processed in
a slot (the capacity). Users are numbered 0 to 3 in every configuration.

.. list-table::
   :header-rows: 1

   * - N_LANES
     - capacity (users per slot)
   * - 4 or 5
     - 2
   * - 6 (default)
     - 3
   * - 7
     - 4

Apart from the capacity, results never depend on ``N_LANES``, which
otherwise changes only the cycle count.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - unit
     - modules
     - function
   * - lanes
     - ``roslyn_lane``
     - one complex multiply-accumulate per cycle, 12-bit operands, 32-bit
       accumulators for I and Q
   * - lane array
     - ``roslyn_lane_array``
     - chip window, rebuilt-chip window, operand broadcast and per-lane
       operand select
   * - correlation
     - ``roslyn_corr``
     - correlation job, store of the 31 correlation values, diagonal loading
   * - CG solver
     - ``roslyn_cg``, ``roslyn_divider``, ``roslyn_vector_update``,
       ``roslyn_round_shift``
     - solve control, vector registers, dot products, divider,
       block-exponent normaliser, q vector store, x, r and p updates
   * - sequencer
     - ``roslyn_seq``
     - slot and segment timing, power order, job scheduling, pass control,
       overrun and restart handling
   * - engine
     - ``roslyn_engine``
     - wrapper of the five units above
   * - despreader
     - ``roslyn_despread``, ``roslyn_scrambler``,
       ``roslyn_decision_store``, ``roslyn_symbol_queue``
     - long scrambling code, OVSF codes, symbol accumulation, hard
       decisions, chip rebuild, soft-symbol output queue
   * - chip buffer
     - ``roslyn_cbuf``, ``roslyn_cbuf_bank``
     - eight bank slices, antenna writer, read mux, arbitration,
       write-back queue, cancellation subtract with saturation
   * - antenna FIFO
     - ``roslyn_ant_fifo``
     - dual-clock FIFO, 8 entries of 33 bits, Gray-coded pointers
   * - tap receiver
     - ``roslyn_tap_rx``, ``roslyn_tap_rx_compressor``
     - tap messages into the user-state memory, tap energy, solve
       interlock
   * - registers
     - ``roslyn_axi_regs``
     - AXI4-Lite slave and register file on ``axi_clk``
   * - pass-through
     - ``roslyn_pt_stage`` (``u_pt_stage0``, ``u_pt_stage1``)
     - one 136-bit register stage each
   * - wrappers
     - ``roslyn_sram_512x32``, ``roslyn_sram_256x32``,
       ``roslyn_clock_gate``, ``roslyn_sync``, ``roslyn_reset_sync``,
       ``roslyn_axi_clock``
     - SRAM macros, clock gates, synchronisers and the ``axi_clk``
       divider behind wrappers
   * - adder
     - ``roslyn_sklansky_adder``
     - parallel-prefix adder shared by the lanes, the solver, the
       despreader and the tap receiver

Normal operation
================

Antenna input and chip buffer
-----------------------------

The antenna interface delivers one chip of both antennas per ``ant_valid``
on ``ant_clk``, with 8-bit I and Q for each antenna and ``ant_sos`` marking
the first chip of a slot. At the normal chip rate of 3.84 Mchip/s a chip
arrives every 16 ``ant_clk`` cycles, or about every 20.8 ``core_clk``
cycles. The samples are registered at the pins and written into the antenna
FIFO, which carries them into the core domain. The chip buffer's antenna
writer pops a word in every core cycle in which the FIFO shows one. It never
stalls, because the antenna interface cannot be stopped.

The writer keeps a 16-bit chip count W, the number of chips written since
reset. Chip number n is stored at buffer address n mod 4096. Before a chip
marked sos is written, W is rounded up to the next multiple of 512 (it is
left unchanged when it already is one), so every slot starts on a bank
boundary. The count of the sos chip becomes the slot start S. Differences of
chip counts, such as W - S, are taken modulo 2^16. After a reset
and after an antenna restart (see Resets) chips are discarded, and W is held,
until the first sos chip arrives.

The chip buffer holds 4,096 chips of both antennas in eight banks of 512
words. It holds the slot being cancelled and the start of the next one. Lane
reads, cancellation write-backs and antenna writes share the single port of
each bank. The antenna writer always wins its bank, and a lane access that
meets it waits (see Chip buffer map).

Slots and segments
------------------

A slot is 2,560 chips, which last 53,333 core cycles. It is processed in five
segments s = 0 to 4 of 512 chips. User u is shifted against the slot by its
chip offset off_u (register USER_OFFSET, 0 to 1,023 chips), so segment s of
user u covers chips S + off_u + 512s to S + off_u + 512s + 511.

In each slot the sequencer runs, in this order:

#. the correlation job over the first 512 chips of the slot,
#. the solve for every participating user,
#. for every participant and every segment, a filter pass followed by a
   reconvolution pass, scheduled by power order and chip availability.

A filter pass reads the 519 chips a to a + 518 of the segment (the segment
plus the 7 chips that the last outputs need) and sends 512 equalised chips
to the despreader. The reconvolution pass that follows rewrites chips a to
a + 511. With six lanes and three users a slot must take at most 46,000
core cycles from the start of the correlation job to the last write-back.
The workload run of the testbench measures 45,904 in a steady-state slot
(see Cycle budget). The figure of the last completed slot is kept in
register SLOT_CYCLES.

Correlation
-----------

Once 519 chips of the slot are in the buffer, the lanes accumulate 31 complex
correlation values over the slot's first 512 chips: the auto-correlation of
antenna 0 and of antenna 1 at lags 0 to 7, and the cross-correlation of the
two antennas at lags -7 to 7. The diagonal loading register DIAG_LOAD is added
to the real part of both lag-0 values, and the 31 values are normalised to
12-bit mantissas with one exponent. They define the 16 x 16 Hermitian matrix
R of the two-antenna, eight-tap problem. No job of the slot writes these
chips before the correlation reads them. The job starts only after every
write-back of the previous slot is in the buffer, so where the previous
slot's last segments reach into the new slot (users with a non-zero offset),
the correlation reads those chips with the previous slot's users cancelled.

Solve
-----

The solve computes, for each participating user, weights x with R x = h, where
h is the user's tap vector, by conjugate gradients. All participants are
solved in one job. In each iteration the lanes multiply R by the search
direction of every participant in turn. The first solve of a user after reset
starts from x = 0 with exponent -256, and every later solve from the user's
solution of its previous solve. The start exponent lies far below any
weight, because ADD takes the larger exponent, and with exponent 0 the first
update would round every realistic weight to zero. The iteration count is
register CG_ITER (reset value 5). The CG unit keeps one 16-element vector
register per participant beside the lanes, which holds the search direction
during the solve. It performs the x, r and p updates and the divisions in its
own datapath while the lanes run another user's matrix pass. The same
registers hold the weights and taps of the segment passes.

Taps arrive over the tap link while the block works (see Tap messages). At
the start of each solve every user with a newly completed tap message takes
it into use, by one pointer bit that exchanges its tap and search-direction
regions in the user-state memory.

Filter
------

A filter pass computes 512 equalised chips of one user and segment. Each
output chip is the sum over both antennas and 8 taps of the conjugate weight
times the buffer chip. The pass forms 1,024 antenna sums, where sum q is the
sum of antenna q mod 2 for chip floor(q / 2), N_LANES at a time in rounds of
8 cycles, one tap per cycle. Lane m of round b computes sum N_LANES * b + m.
The weights of one tap of both antennas are broadcast to every lane, and each
lane takes its sample from a shared window of buffer chips. A round advances
the window by N_LANES / 2 chips (with an odd lane count, alternately
(N_LANES - 1) / 2 and (N_LANES + 1) / 2), and the window's next chips are
read while the current round is computed. A pass takes
ceil(1,024 / N_LANES) rounds, 171 rounds or 1,368 cycles with six lanes. The
two antenna sums of a chip are added when they leave the lanes.

Despreading
-----------

The despreader receives the 512 equalised chips of a pass with the exponent
of the weights, scales them to 16 bits, removes the user's long uplink
scrambling code and despreads the DPCCH and up to four E-DPDCH codes. The
DPCCH is SF 256, code 0, on the Q branch. Each E-DPDCH code has its own
spreading factor, code number, branch and gain. Codes 0 and 1 take any
spreading factor from 2 to 256, and codes 2 and 3 need SF 4 or more, because
their decision stores hold 128 decisions. This covers the code sets of UE
categories 2, 4 and 6 (at most two SF 2 and two SF 4 codes).
At the end of each E-DPDCH symbol a soft value is sent out and a hard
decision is kept. DPCCH symbols give hard decisions only. With two SF 2 and
two SF 4 codes a segment holds 768 data decisions and 2 DPCCH decisions,
which the despreader keeps until the segment's reconvolution pass. Symbols
never straddle a segment, because every spreading factor divides 512.

Rebuild and cancellation
------------------------

For the reconvolution pass the despreader rebuilds the user's transmitted
chips from the hard decisions of the segment. Each chip is the gain-weighted
sum of the DPCCH and every enabled E-DPDCH code, scrambled again. The rebuilt
chips are multi-level complex values of 12 bits. The despreader sends 519 of
them, the last 7 rebuilt chips of the user's previous segment first, then the
512 of this segment. The lanes convolve them with the user's taps, and the
chip buffer subtracts the estimate from chips a to a + 511 of both antennas,
with saturation to 8 bits, as a read-modify-write.

Soft-symbol output
------------------

Soft values leave through an output queue of 16 words on the
``sym_valid``/``sym_ready`` link, one 32-bit word per E-DPDCH symbol. The
head of the queue sits in the output register, so ``sym_valid`` and
``sym_data`` come from flip-flops. The despreader counts the words in its
pipeline against the free entries, and when the queue would be full it stops
taking equalised chips, which stalls the filter pass. A long stall of
``sym_ready`` therefore stops the engine and can end in an overrun.

Tap messages
------------

A tap message is a header word, marked by ``tap_first``, that carries the user
number and the tap exponent, followed by 16 tap words (antenna 0 taps 0 to 7,
then antenna 1 taps 0 to 7). The tap receiver writes the words into the
user's next-taps region of the user-state memory and, on the 16th word, sets
the user's new-taps bit and keeps the exponent and the tap energy. A later
header for the user clears the bit, because the new message's words
overwrite the region. A user's taps change only at the start of a solve, and
only when its new-taps bit is set. The exchange then clears the new-taps bit
and sets the user's taps-in-use bit (TAP_STATE.tap_valid), which only a core
reset clears. A user takes part in a slot only with taps in use, and it
keeps them when a later message is cut or abandoned. A user whose only
complete message since the reset is followed by a header for it before any
solve therefore has no taps in use until a later message completes and a
solve takes it.

A solve never starts in the middle of a message. The sequencer asks for the
solve, and the tap receiver grants it when no message is in progress, or when
the message in progress ends. ``tap_ready`` falls in the cycle after the
message's last word and stays low until the solve ends. The grant follows
about 3 cycles after the last word, once the word has been written and its
energy added. A message that receives no word in 65 consecutive cycles while
a solve is waiting is abandoned in the 65th, and ``tap_ready`` is low from
the next cycle (see Error behaviour).

Numerics
========

The Python reference model defines the same arithmetic bit for bit. Every
value is an integer in two's complement, evaluated without overflow unless a
width is stated. Vectors are 16 complex elements with 12-bit mantissas and
one exponent per vector. Element i = 8a + k belongs to antenna a and tap k.

Operators
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - operator
     - definition
   * - RS(v, s)
     - For s > 0, floor((v + 2^(s-1)) / 2^s), a rounding right shift. For
       s = 0, v. For s < 0, v * 2^(-s). A right shift by more than 47 is
       computed as a shift by 47. Every operand of RS is below 2^46 in
       magnitude, so the capped shift gives exactly 0.
   * - SAT_n(v)
     - v clamped to the range -2^(n-1) to 2^(n-1) - 1.
   * - MAG(v)
     - v for v >= 0, and -v - 1 for v < 0.
   * - BITLEN(m)
     - the number of bits of m >= 0, with BITLEN(0) = 0.
   * - NORM(values, E)
     - Applied to all components of a vector together. M is the largest
       MAG of the components. The shift is s = BITLEN(M) - 11 for M > 0 and
       s = 0 otherwise, and may be negative (a left shift). Each mantissa is
       SAT_12(RS(v, s)) and the exponent is E + s.
   * - ADD(a, ea, b, eb)
     - With E = max(ea, eb), the sum RS(a, E - ea) + RS(b, E - eb) with
       exponent E.
   * - DIV(n, en, d, ed)
     - For n and d both in 1 to 2^30 - 1, with nb = BITLEN(n) and
       db = BITLEN(d), the
       operands are aligned as n' = n * 2^(30 - nb) and
       d' = d * 2^(30 - db). The mantissa is Q = floor(n' * 2^10 / d'),
       which lies in 2^9 <= Q < 2^11, and the exponent is
       (nb - db) - 10 + (en - ed).

A complex product is (a + jb)(c + jd) = (ac - bd) + j(ad + bc), and the
conjugate is formed as usual. Exponents are 10-bit signed values. The model
asserts that they stay in range, and an input that drives an exponent outside
-512 to 511 is outside this specification.

Lanes
-----

Every lane job is a sum of complex products of 12-bit operands into 32-bit
accumulators for I and Q. Buffer chips enter as 8-bit values sign-extended to
12 bits. Every sum in the jobs below stays below 2^31 in magnitude, so the
accumulators never wrap and the order of accumulation does not matter.

Correlation values
------------------

With x_a[n] the sample of antenna a at chip n as the buffer holds it when the
job runs, and S the slot start, the 31 values C_v are::

    v = 0..7    l = v       C_v = sum(n=0..511) x_0[S+n+l] * conj(x_0[S+n])
    v = 8..15   l = v - 8   C_v = sum(n=0..511) x_1[S+n+l] * conj(x_1[S+n])
    v = 16..30  l = v - 23  C_v = sum(n=0..511) x_0[S+n+da] * conj(x_1[S+n+db])
                            da = max(l, 0), db = max(-l, 0)

Diagonal loading adds L = DIAG_LOAD (unsigned, 24 bits) to Re C_0 and to
Re C_8. The normalisation is (Rm_v, eR') = NORM(all 62 components, 0), and
the matrix exponent is eR = eR' - 9. Element R[i][j], with i = 8a + k and
j = 8b + m, is:

.. list-table::
   :header-rows: 1

   * - a, b
     - R[i][j]
   * - 0, 0
     - Rm_(k-m) for k >= m, conj(Rm_(m-k)) for k < m
   * - 1, 1
     - Rm_(8+k-m) for k >= m, conj(Rm_(8+m-k)) for k < m
   * - 0, 1
     - Rm_(23+k-m)
   * - 1, 0
     - conj(Rm_(23+m-k))

CG iteration
------------

A matrix pass with a vector (v, e_v) gives qw_i = sum over j of R[i][j] * v_j
for i = 0 to 15, as wide values with exponent eR + e_v. Each participating
user u is solved as follows, with (hm, eh) its taps and (xm, ex) its stored
solution.

Setup:

* If x_valid[u] = 0, then xm = 0, ex = -256 and (rm, er) = (hm, eh), without
  a matrix pass.
* Otherwise qw = R * xm, then rw_i = ADD(hm_i, eh, -qw_i, eR + ex) for every
  component (one common exponent E), and (rm, er) = NORM(rw, E).
* (pm, ep) = (rm, er). rho = sum over i of (Re rm_i)^2 + (Im rm_i)^2, and
  erho = 2 * er.

Then CG_ITER iterations (0 is legal), each of these steps:

#. qw = R * pm, and (qm, eq) = NORM(qw, eR + ep).
#. sigma = sum over i of (Re pm_i * Re qm_i + Im pm_i * Im qm_i), with
   esigma = ep + eq.
#. If rho = 0 or sigma <= 0, the user's iterations end here, and x, r and p
   keep their values.
#. (am, ea) = DIV(rho, erho, sigma, esigma).
#. (xm, ex) = NORM of ADD(xm_i, ex, am * pm_i, ea + ep) over all components,
   where am * pm_i is a real times a complex value.
#. (rm, er) = NORM of ADD(rm_i, er, -(am * qm_i), ea + eq).
#. rho' = sum of (Re rm_i)^2 + (Im rm_i)^2 over the new mantissas, with
   erho' = 2 * er.
#. If rho' = 0, (bm, eb) = (0, 0). Otherwise
   (bm, eb) = DIV(rho', erho', rho, erho).
#. (pm, ep) = NORM of ADD(rm_i, er, bm * pm_i, eb + ep).
#. rho = rho' and erho = erho'.

After the user's solve the mantissas and exponents of x, r and p are stored
and x_valid[u] is set. The next solve recomputes rho in its setup.

Filter pass
-----------

For user u and segment s the chip base is a = S + off_u + 512s, addressed
modulo 4096. The weights w are the user's x after this slot's solve, with
exponent ex. The output is::

    z[i] = sum(ant=0..1) sum(k=0..7) conj(w[8*ant+k]) * x_ant[a+i+k]    i = 0..511

The despreader receives z as 32-bit I and Q together with ex.

Descrambling and despreading
----------------------------

Chip i of segment s has the code phase
phi = (slot_num * 2560 + 512s + i) mod 38400, where slot_num is the slot's
number in the frame. The despreader scales each chip as
zr = SAT_16(RS(Re z, -(ex + 8))) and zi = SAT_16(RS(Im z, -(ex + 8))),
evaluated in at least 48 bits before the saturation.

The scrambling code is the long uplink code of 3GPP TS 25.213 (Spreading
and modulation (FDD), section 4.3.2.2), with code number n = USER_SCRAMBLING
of the user (24 bits). The two generators are::

    x(0..23) = bits 0..23 of n,  x(24) = 1,   x(i+25) = x(i+3) xor x(i)
    y(0..24) = 1,                             y(i+25) = y(i+3) xor y(i+2) xor y(i+1) xor y(i)
    c1(i) = x(i) xor y(i)
    c2(i) = x(i+4) xor x(i+7) xor x(i+18) xor y(i+4) xor y(i+6) xor y(i+17)

The mask in c2 gives the same sequence as c1 shifted by 16,777,232 chips. In
the +1/-1 form, C1 = 1 - 2 * c1(phi) and C2 = 1 - 2 * c2(2 * floor(phi / 2)).
The code chip is sr = C1 and si = C1 * (-1)^phi * C2, and the descrambled
chip is::

    d = (zr*sr + zi*si) + j*(zi*sr - zr*si)

The OVSF code of spreading factor SF = 2^m and code number cn at chip index
i is o = (-1)^popcount(bitrev_m(cn) AND (i mod SF)), where bitrev_m reverses
the m low bits of cn and i = 512s + chip (3GPP TS 25.213, section 4.3.1.1).
The code number must be below SF.

For each enabled E-DPDCH code k (0 to 3) the despreader adds o * Re d
(branch I) or o * Im d (branch Q) into an accumulator A_k. At the last chip
of a symbol, where (512s + i + 1) mod SF = 0, it computes
soft = SAT_16(RS(A_k, m)), sends a soft word, keeps the decision b = +1 for
soft >= 0 and b = -1 otherwise, and clears A_k.

The DPCCH accumulator A_d adds Im d in every chip. At the end of each of its
256-chip symbols the decision is +1 when SAT_16(RS(A_d, 8)) >= 0 and -1
otherwise, and A_d is cleared. No soft word is sent for the DPCCH.

Soft words leave in chip order, and within one chip in ascending code
number k.

Rebuild and reconvolution
-------------------------

Chip i (0 to 511) of segment s is rebuilt from the decisions of the symbols
that contain it, with the unsigned 8-bit gains g_k of the E-DPDCH codes and
g_d of the DPCCH::

    tI = sum over enabled codes on I of g_k * b_k * o_k(i)
    tQ = sum over enabled codes on Q of g_k * b_k * o_k(i)  +  g_d * b_d
    t[i] = ( SAT_12(tI*sr - tQ*si), SAT_12(tI*si + tQ*sr) )

Here sr and si are the code chip of chip i, and o_k is evaluated at
512s + i as in despreading. The history t[-7] to t[-1] is the last 7
rebuilt chips of the user's previous segment, which for s = 0 is segment 4
of the previous slot. The history is zero after reset and whenever the
sequencer clears it (see Job order).

The rebuilt chips carry exponent -7, so the estimate of antenna ant is::

    acc[i] = sum(k=0..7) h[8*ant+k] * t[i-k]          (no conjugate)
    e_ant[i] = ( SAT_12(RS(Re acc, 7 - eh)), SAT_12(RS(Im acc, 7 - eh)) )

and chip a + i of antenna ant is replaced by SAT_8(x_ant - e_ant), for I and
Q separately.

Tap energy and power order
--------------------------

The energy of a user's taps is the sum of I^2 + Q^2 over its 16 tap
mantissas, read as signed 12-bit values (at most 2^27, kept in 28 bits). The
key of user u orders the users by power. A user whose energy is 0 has the
lowest key. Otherwise the keys are compared first by 2 * eh + BITLEN(energy),
and then by energy * 2^(28 - BITLEN(energy)). A higher key is a stronger
user, and between equal keys the lower user number is stronger. The key uses
the taps in use after the exchange at the start of the solve.

Job order
=========

Slot start
----------

A slot begins with the write of an sos chip (slot start S) when CTRL.run is 1
and no slot is in progress. An sos that arrives while a slot is in progress
is remembered, the latest one only, and begins the next slot when the current
slot ends, provided CTRL.run is still 1. Otherwise the remembered sos is
discarded. A slot takes its number slot_num from register SLOT_NUM, which then
advances modulo 15. Writing SLOT_NUM sets the number of the next slot. The
configuration registers (USER_*, CG_ITER, DIAG_LOAD) are sampled at the slot
start and hold for the whole slot.

Correlation and solve
---------------------

The correlation job starts when W - S >= 519 and every write-back of the
previous slot is in the buffer. The solve follows it:

#. The sequencer requests the solve and waits until the tap receiver grants
   it.
#. Every user with its new-taps bit set exchanges its tap and
   search-direction regions, and takes the new exponent and energy.
#. The participants are the enabled users (USER_CTRL.enable) with taps in
   use, up to the capacity, the strongest first by the key above. Every
   enabled user that does not take part, for lack of taps or of capacity, adds
   one to SKIPPED.
#. Each participant is solved, in power order. The lanes and the CG datapath
   may interleave the users in any way, because each user's result depends
   only on R and its own vectors.

The first segment job may start before the solve has ended, once the lanes
have run the solve's last matrix pass and the job's own user is solved. A
slot without participants ends when its solve ends.

Segment jobs and the cancellation-order rule
--------------------------------------------

A segment job (u, s) is the filter pass of user u and segment s followed at
once by its reconvolution pass. The two passes are never split. A job is
ready when both hold:

* The filter's chips are in the buffer, that is W - S >= off_u + 512s + 519.
* Every stronger participant v has finished the reconvolution of each of its
  segments that overlaps the chips the filter reads, that is
  done_v >= clamp(floor((off_u + 512s + 518 - off_v) / 512) + 1, 0, 5),
  where done_v is the number of segment jobs of v completed in this slot and
  floor rounds toward minus infinity.

After each job the sequencer starts the first ready job, scanning the
participants in power order, stronger first, each at its lowest unfinished
segment. When none is ready it waits. With offsets up to 1,023 chips a
stronger user runs at most two segments ahead of a weaker one.

The rule orders cancellation within a slot only. At a slot boundary the
weights and taps of every user change together in the solve, so a job of the
old slot never waits for a job of the new one.

Slot end and history
--------------------

The slot ends when every participant has completed segment 4. Register
SLOTS counts completed slots. SLOT_CYCLES holds the core cycles from the
start of the slot's correlation job to its last write-back, or to the end of
the solve for a slot without participants.

A participant's rebuilt-chip history carries into segment 0 of the next slot
only when the user completed segment 4 of the slot just before it, whatever
chips lie between the two slots (after an sos that began no slot, or at
another sos spacing). Otherwise the history is cleared at its segment 0.

CTRL.run = 0 stops new slots from beginning. A slot in progress completes.

Cancellation losses
-------------------

The schedule accepts these losses, which a weaker user sees as extra
interference:

* The E-DPCCH and the HS-DPCCH are neither despread nor rebuilt. Their power,
  set by their gain factors relative to the DPCCH, stays in the buffer.
* The last filter pass of user u reads chips beyond the slot boundary, up to
  S + off_u + 2566. For a stronger user v those beyond S + off_v + 2559
  carry v's next-slot signal, which is cancelled only in the next slot. So up
  to off_u - off_v + 7 chips of the pass are not cleared of user v.
* At the first slot after reset, and after any slot that the user did not
  complete, the history is zero. The first 7 estimates of segment 0 then lack
  the tail of the user's previous chips.
* A user beyond the capacity, or without taps, is not cancelled at all in
  that slot.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - memory
     - implementation
     - contents
   * - chip buffer
     - 8 x ``sky130_sram_2kbyte_1rw1r_32x512_8`` through
       ``roslyn_sram_512x32``
     - 4,096 chips, one word per chip with both antennas
   * - user-state memory
     - 1 x ``sky130_sram_1kbyte_1rw1r_32x256_8`` through
       ``roslyn_sram_256x32``
     - taps h, solution x, residual r and search direction p of users 0 to 3
   * - antenna FIFO
     - flip-flops, 8 x 33 bits, not reset
     - sos flag and antenna word
   * - exponents and flags
     - flip-flops
     - eh, ex, er, ep (10-bit signed), taps-in-use, new-taps, pointer and
       x_valid of each user, and the exponent and energy of its next taps
   * - correlation store
     - flip-flops
     - 31 complex values, 32-bit while accumulating, then 12-bit mantissas
       with exponent eR
   * - despreader state
     - flip-flops
     - code state per user, symbol accumulators, decisions of one segment
       (up to 770), history of 7 rebuilt chips per user, soft-symbol queue

Chip buffer map
---------------

Chip number n (12-bit address) is in bank n[11:9] at row n[8:0]. A buffer
word holds antenna 0 I in bits 7:0, antenna 0 Q in 15:8, antenna 1 I in
23:16 and antenna 1 Q in 31:24, all signed, in the layout of ``ant_data``.
Each bank is used through its read-write port 0 only. Port 1 is disabled
(``csb1`` high, ``clk1`` and ``addr1`` low). Read data appears after the
falling edge of the macro clock and is captured beside the macro on the next
rising edge.

A lane read is granted in the cycle it is requested unless the rules below
refuse it. Its data returns LRD = 5 cycles after the grant, so a read granted
in cycle t is on ``cb_rd_valid`` and ``cb_rd_data`` in cycle t + 5. The five
stages are the slice input register, the macro, the capture register, the
register after the eight-bank mux at the centre, and a second register at the
mux tree's last merge beside the lane array, which keeps the lane array's
window, counters and issue logic off the mux tree's wires. Reads return in the
order of their grants.

A cancellation write-back is a read-modify-write. Its read phase reads the
chip through the same path as a lane read as far as the register at the
centre, which holds it four cycles after the grant. The estimate is then
subtracted with saturation, and the new word waits in a write-back queue of
four entries for its write phase. Every bank is arbitrated in every cycle, in
this order:

#. The antenna writer takes the bank of the chip it writes.
#. The oldest write-back whose new word is ready takes its bank, unless the
   antenna writer has it. Write phases leave the queue in order, so a
   write-back that meets the antenna writer holds the ones behind it.
#. A write-back read is granted when its bank is taken by neither and the
   queue has room.
#. A lane read is granted when its bank is taken by none of the above and no
   write-back read is granted in that cycle on any bank, because lane reads
   and write-back reads share one read path.

A refused request is held by the engine and granted in a later cycle. The
engine keeps its lane reads in a queue of two requests in front of the chip
buffer: the lane array counts a read as it enters the queue, against the room
left at the start of the cycle, and the queue's head is requested from flops,
so the grant decides nothing in the lane array in the cycle it is given. A
read thus reaches the lane array no sooner than six cycles after it is counted.
The last read of a correlation pass is granted alone, with no lane read in the
cycle after it, because the next pass's first chip must not arrive while the
window reloads for that pass's last issue.

``cb_wr_busy`` is high while a granted write-back has not yet been written
into its bank. A queued write-back is dropped without a write if the antenna
writer stores the same chip after its read, so that a late write-back never
replaces a new antenna chip. This can happen only in an overrun.

A filter pass is neither started nor preloaded while a reconvolution whose
chips it reads is queued or running, or still has write-backs on their way
into the banks. The correlation waits for every write-back. A read therefore
never overtakes a write-back of the same chip, and no bypass is needed.

User-state memory map
---------------------

User u owns words 64u to 64u + 63. Element i of a vector is at its region
base + i. A word holds I in bits 15:0 and Q in bits 31:16, each a 12-bit
mantissa sign-extended to 16 bits.

.. list-table::
   :header-rows: 1

   * - word offset
     - ptr[u] = 0
     - ptr[u] = 1
   * - +0 to +15
     - taps h
     - search direction p (next taps)
   * - +16 to +31
     - solution x
     - solution x
   * - +32 to +47
     - residual r
     - residual r
   * - +48 to +63
     - search direction p (next taps)
     - taps h

The p region is free between solves, so the tap receiver writes the next taps
there. At a solve start the pointer bit of a user with new taps flips, the
new taps become h and the old taps become the user's p region for the solve.
Reads use port 1 and writes port 0, so the CG updates can read one element
and write another in the same cycle. Port 0 belongs to the tap receiver while
no solve runs and to the CG unit during the solve. Read data is captured by
the reader one cycle after the macro registers the address.

Clocks, resets and crossings
============================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - clock
     - period
     - source and use
   * - ``core_clk``
     - 12.5 ns
     - port. All processing, the chip buffer, the FIFO read side and the
       pass-through stages.
   * - ``ant_clk``
     - 16.276 ns
     - port, asynchronous to ``core_clk``. The antenna input register and the
       FIFO write side only.
   * - ``axi_clk``
     - 25 ns
     - generated inside the block from ``core_clk``. The AXI4-Lite slave and
       the register file.

``axi_clk`` is the output of a clock gate (``roslyn_clock_gate`` around
``sky130_fd_sc_hd__sdlclkp``) in ``roslyn_axi_clock``. The gate's enable is a
``core_clk`` flip-flop, ``axi_toggle``, that toggles in every cycle and
resets to 0, and its test enable is ``test_mode``. The clock is declared on
the gate's GCLK pin as a generated clock with edges 1, 2 and 5 of
``core_clk``, which is a 6.25 ns pulse every 25 ns whose rising edge is a
rising edge of ``core_clk``. ``axi_phase`` is a registered ``core_clk`` output
that is high in the core cycle that ends with a rising edge of ``axi_clk``.
Inside the block the same timing is available as ``axi_tick``.

Paths between ``core_clk`` and ``axi_clk`` are timed as synchronous, without
a synchroniser or an exception. Core-domain values are read by the register
block directly. A clear from a register write reaches a core-domain counter as
a pulse qualified by ``axi_tick``, so that every write clears once.

Clock gates
-----------

Every gate is a ``roslyn_clock_gate`` instance. The gates are on each lane,
the correlation store, the CG vector registers and solver vectors, the
despreader's job registers, pipeline, symbol sums, decision stores, output
queue entries and rebuilt-chip histories, the scrambler's per-user states, the
tap receiver's word pipeline, energy and per-user tap state, every register of
the register file (enabled while a write to it is performed), each
pass-through stage (enabled by CTRL.pt_enable) and ``axi_clk`` itself. Run
r01 counted 96 gates at six lanes. Their test enable is ``scan_en``,
except for the ``axi_clk`` gate, whose test enable is ``test_mode``. There are
no other latches, and every flip-flop is a plain D flip-flop with an
asynchronous active-low reset or no reset.

Clock tree
----------

The tree is built by ``flow/cts.tcl`` from the placed and stitched design.

- ``axi_clk`` is taken out while the tree is built, so that ``core_clk`` is
  traced through its gate like every other gate and the register file is
  balanced with the rest. The constraints are read again after the tree.
- The SRAM clock pins are taken off ``core_clk`` before the tree and joined
  after it to the leaf net of the nearest ungated register, which belongs to
  the macro's own bank slice.
- The clock gates are clustered within 250 um of each other, and the clock
  nets get no non-default routing rule.
- The builder's own delay buffers are removed, and each branch is then
  balanced on its measured arrival: a chain of clock buffers is put ahead of
  every subtree that arrives early, as high in the tree as the whole subtree
  allows.
- Only clock wires over 1.5 mm are buffered again.
- Hold is repaired in sessions of the fast corner alone (``flow/hold.tcl``),
  first in the functional mode with scan enable free, then in the shift
  mode. With both corners in one session the fast corner took ``axi_clk``'s
  latency up to its gate and the SRAM derate from the slow corner, and the
  tree stage inserted 2,817 hold buffers (run r21) where the fast corner
  alone needed about 1,750 (runs r26 and r27).
- After the global route, the repair stage (``flow/grt_repair.tcl``) times
  the design on global-route parasitics, one mode and corner a session:
  slew, capacitance and setup at the slow corner, hold at the fast,
  typical and slow corners in both modes, then the fill. Its antenna round
  is left out: on run r61 its diodes and jumpers left the detailed route
  at 75,866 violations after round 3 against 41,422 for run r55. On run r55's global routes hold read -0.35 ns at the slow
  corner where the placement estimate had +0.15 ns, with sign-off's worst
  endpoints; only the nets that a session changes are routed again.

Every group of registers and every gated branch must arrive within the setup
uncertainty of its clock, and each SRAM clock pin within it of its own
registers. ``make check-clock`` measures these spreads after the tree, and
``make check-clock-routed`` on the routed database.

Resets
------

``rst_core_n`` resets the ``core_clk`` and ``axi_clk`` domains and
``rst_ant_n`` the ``ant_clk`` domain. Each is asserted asynchronously and
released through its own ``roslyn_reset_sync`` of two flip-flops, so the
domain leaves reset two rising edges of its clock after the input rises, or
three when the release falls close to an edge. ``rst_core_sync_n`` serves the
``axi_clk`` flip-flops as well. In ``test_mode`` the synchronisers are
bypassed and the reset inputs act directly.

Each domain's own reset clears its half of the antenna FIFO at once. The
other domain's state reaches a half only through a synchroniser (see
Crossings), so the half is cleared and held, and later released, at edges of
its own clock. The pointers and the drop count cross with one flip-flop more
than that state, so a half is held before the other half's cleared pointer
can reach it. The core side tells the antenna side that it is up, and stops
at once when ``rst_core_n`` falls. After its own reset it is up again only
once it has seen the write side held, which clears the write pointer, and two
``core_clk`` edges later, when that cleared pointer has crossed; its read side
goes live then, unless the antenna domain is in reset. The antenna side
samples that state through its own reset too. The write side accepts a
sample only while the core side is up and from the first ``ant_clk`` edge
after the antenna domain leaves reset, and after a hold for a core reset it
opens three ``ant_clk`` edges after the core side is up again, once the read
side can drain the FIFO. After its own reset, or such a hold, the write side
treats the FIFO as not full for seven ``ant_clk`` edges, because the FIFO
starts empty. The storage is not reset. A reset of either domain therefore
empties the FIFO, and a sample that arrives while its write side is held is
dropped.

No port accepts a transfer while the logic behind it is in reset.
``tap_ready``, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low,
and ``sym_valid``, ``axi_bvalid`` and ``axi_rvalid`` offer nothing. The
antenna port has no handshake, and its samples are dropped.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_core_n`` is low and ``rst_ant_n`` stays high:

* Every register returns to its reset value. CTRL.run is 0,
  CTRL.pt_enable is 1, and the status bits and every counter except
  FIFO_DROPS are 0.
* The tap receiver clears taps-in-use, new-taps and the pointer bit of every
  user, and after the reset discards tap words until a word marked by
  ``tap_first``. A message interrupted by the reset is lost.
* The engine clears the slot state and the x_valid bit and history of every
  user. The first solve of each user after the reset starts from x = 0
  with exponent -256.
* The despreader's output queue is emptied and the words in it are lost.
* The chip counter W returns to 0, and the writer discards chips until the
  first sos chip. The buffer and the user-state memory keep their contents,
  which are not used until they are written again.
* The FIFO is emptied and held empty once the reset has crossed into the
  antenna domain, two or three ``ant_clk`` edges after ``rst_core_n``
  falls. Samples accepted before then are lost with the FIFO's contents.
  Later samples are dropped and counted by the antenna domain, which keeps
  the count. FIFO_DROPS reads 0 during the
  reset and shows the kept count again a few cycles after it, and
  STATUS.fifo_drop then sets if that count is not 0.
* ``axi_clk`` stops and ``axi_phase`` is low, because ``axi_toggle`` is held
  at 0. An AXI transfer in flight is lost, so the AXI master must be reset
  with the core.
* The pass-through bus keeps running. Its data registers have no reset and
  its clock gates stay enabled, because pt_enable resets to 1.

The core domain leaves reset two ``core_clk`` edges after ``rst_core_n``
rises. The write side has been held since the reset reached the antenna
domain, so the core side is up at the sixth ``core_clk`` edge after
``rst_core_n`` rises (the seventh when the release falls close to an edge),
and the first sample that the FIFO accepts is the one at the third rising
``ant_clk`` edge after that, the sixth to tenth edge after ``rst_core_n``
rises. A reset shorter than the antenna domain's view of it,
two or three ``ant_clk`` edges, delays the core side until it sees the hold.
Samples at earlier edges are dropped and counted.

Antenna reset alone
~~~~~~~~~~~~~~~~~~~

While ``rst_ant_n`` is low and ``rst_core_n`` stays high:

* The antenna input register, the FIFO write side and the drop counter are
  reset. Samples that arrive while the counter itself is in reset are not
  counted.
* The FIFO is emptied. Its read side is cleared and held at ``core_clk``
  edges once the reset has crossed into the core domain, and FIFO_DROPS
  reads 0 while it is held. A slot in progress waits for chips.
* Registers, taps, weights and x_valid are kept.

When the antenna domain's delayed release has crossed into the core side,
the core side receives a restart. The slot in progress is dropped as in an
overrun, but counted in RESTARTS and STATUS.restart instead of OVERRUNS, and
the writer discards chips until the first sos chip that the FIFO accepts
after the reset. A restart without a slot in progress is not counted. The
dropped slot has used its number, so SLOT_NUM must be written again when the
next slot's position in the frame matters.

The first sample that the FIFO accepts is the one at the third rising
``ant_clk`` edge after ``rst_ant_n`` rises. The samples at the first two
edges are ignored and not counted. The first ``ant_sos`` honoured is
therefore the first one presented with ``ant_valid`` at or after the third
edge. An earlier one is lost with its sample, and the block then waits one
slot for the next sos. A release that falls close to an ``ant_clk`` edge
can add one edge, as for every reset synchroniser.

Both resets
~~~~~~~~~~~

When the two resets overlap, released in either order or together, each
domain does what it does alone, and the FIFO accepts samples from the later of
two edges: the third rising ``ant_clk`` edge after ``rst_ant_n`` rises, and
the third rising ``ant_clk`` edge after the core side is up, at the sixth
``core_clk`` edge after ``rst_core_n`` rises. Released together, that is the
sixth to tenth ``ant_clk`` edge after the release. Samples at earlier edges
after the antenna domain has left reset are dropped and counted, and the
first ``ant_sos`` honoured is the first one presented with ``ant_valid`` at or
after that edge. When the antenna side leaves reset after the core side, the
core side also receives a restart. No slot is in progress then, so nothing is
dropped or counted.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - signal
     - direction
     - method
   * - FIFO write pointer, Gray code
     - ant to core
     - ``roslyn_sync``, three flip-flops
   * - FIFO read pointer, Gray code
     - core to ant
     - ``roslyn_sync``, three flip-flops
   * - FIFO data words
     - ant to core
     - read under the synchronised write pointer, with no logic besides the
       word select
   * - drop counter, Gray code
     - ant to core
     - ``roslyn_sync``, three flip-flops
   * - antenna reset and write side held into the core side, core side up
       into the antenna side
     - both
     - ``roslyn_sync``, two flip-flops. The antenna domain exports its reset
       with the release two ``ant_clk`` edges late, so that the core side
       never misses a short reset. The core side is up only once it has seen
       the write side held, so the antenna side never misses a core reset.
       The antenna side's synchroniser has no reset, so it follows the core
       side through the antenna reset.
   * - ``rst_core_n``, ``rst_ant_n``
     - asynchronous inputs
     - ``roslyn_reset_sync``
   * - every ``core_clk`` to ``axi_clk`` path
     - both
     - synchronous, timed normally

The crossings between ``ant_clk`` and ``core_clk`` and the asynchronous reset
inputs are bounded with a maximum delay that ignores clock latency, and their
hold checks are removed. The FIFO data words must settle within that bound
before the synchronised pointer shows them. The bounds of the functional mode
are:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - paths
     - bound
     - reason
   * - ``ant_clk`` to ``core_clk`` and ``core_clk`` to ``ant_clk``
     - 12.5 ns
     - one period of the faster clock, so that a synchroniser never sees two
       steps of a Gray pointer at once
   * - from ``rst_core_n``
     - 12.5 ns
     - assertion reaches every register within one ``core_clk`` period
   * - from ``rst_ant_n``
     - 16.276 ns
     - assertion reaches every register within one ``ant_clk`` period

Test
====

The flow replaces every flip-flop with its scan twin after synthesis, and
``flow/stitch.tcl`` stitches the chains by location after placement. There
are 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, with 17,171
flip-flops in all. Chains 0 to 14 hold the ``core_clk`` and ``axi_clk``
flip-flops, 1,121 or 1,122 each. The core is cut into 15 strips of equal
flip-flop count from west to east, and each chain runs up the west half of
its strip and down the east half, so that it starts and ends at the south
edge. Chain 15 holds the 350 ``ant_clk`` flip-flops, so no chain changes
clock. No chain ends on the first stage of a synchroniser. In the RTL
``scan_in`` is unused and ``scan_out`` is tied to 0. The generated list
``build/flow/scan_chains.txt`` gives every flip-flop's chain and position.

``test_mode`` is static. When it is 1 the reset synchronisers are bypassed and
the ``axi_clk`` gate passes every ``core_clk`` pulse, so the ``axi_clk``
flip-flops shift with the ``core_clk`` flip-flops. ``scan_en`` selects the
shift path and enables every other clock gate. The SRAM macros are not tested
by scan, and their chip selects are held inactive while ``scan_en`` is high.
Scan shift runs at 20 MHz, with every clock port at 50 ns.

Floorplan
=========

Every SRAM blocks met1 to met4 over its whole area, and signals route on
those four layers only, so a macro away from the core edge is an island
that every crossing net must route around. The banks therefore form an edge
ring: each bank is flush with the core edge, and the logic is one connected
region. The first floorplan, a three-by-three grid of banks with the
user-state memory in the centre, left the logic in channels between macro
islands and overflowed the global router by 2,300 to 5,600 tracks over the
memory and the middle-row bank, also at 25% utilization (runs r10 to r16b).

.. list-table:: Macro positions
   :header-rows: 1
   :widths: 34 22 16 28

   * - position
     - macro
     - orientation
     - port 0 faces
   * - north row, west end
     - bank 0
     - MY
     - core (data), gap to bank 1 (controls)
   * - north row, second
     - bank 1
     - R0
     - core, gap to bank 0
   * - north row, third
     - user-state memory, about 40 um below the core edge
     - MX
     - channel along the north edge (write port), core (read port)
   * - north row, east end
     - bank 2
     - R0
     - core, gap to the memory
   * - middle of the east edge
     - bank 3
     - R0
     - lower pocket (data), core (controls)
   * - south row, east end
     - bank 4
     - MX
     - core, south opening
   * - south row, second
     - bank 5
     - MX
     - core, gap to bank 6
   * - south row, west end
     - bank 6
     - R180
     - core, gap to bank 5
   * - middle of the west edge
     - bank 7
     - MY
     - lower pocket (data), core (controls)

Bank b holds the chips with address bits 11:9 equal to b, so consecutive
banks are neighbours around the ring. In R0 a bank has its port 0 data pins
on the bottom edge and its port 0 controls (``clk0``, ``csb0``, ``web0`` and
the upper address bits, met3) on the left edge, 40 to 185 um up. The
orientations turn both toward the core or a gap, never toward the core edge.
Banks are never turned by 90 degrees, because their met4 pins lie on the top
and bottom edges. The unused port 1 inputs (11 per bank, on the top and
right edges in R0) are tied. Where they face the core edge, the tie nets
route in the pin margin between core and die.

The user-state memory has pins on all four edges and uses both ports, so it
sits about 40 um below the north core edge. Mirrored, its read data, read clock
and most read address bits face the core, and the capture registers of the
read data sit under it. Its write port faces the channel along the north
edge, which holds the registers that drive it.

Each macro is then moved inward by less than one track pitch to the
position that puts the most signal pins on the tracks of their layer. The
met3 side pins of every macro share one offset and all lie on tracks. The
met4 pins on the bottom and top edges follow no common grid, and about a
quarter of them can lie on a track.

Gaps of 62.1 um between adjacent macros (one in the south row, three in the
north row) are pin channels. At 40 um the mouths of the two western north
gaps were the worst spots of the congestion map (runs r21 and r24), and
60 um took the repaired placement's global overflow from 22,096 to 18,225
tracks with every other setting the same (runs r23 and r26). They carry
the macros' side pins, the north pins, the memory's write nets and the
supply straps, and a soft placement blockage keeps global placement out of
them. The south row leaves one opening of about 600 um between banks 5 and
4. The west and east banks leave pockets of about 300 um above and below
them. Rows within the 5.52 um by 5.44 um keep-out of a macro, and rows
shorter than the 14 um tap distance, are removed.

The global router divides the die into square tiles of 15 met2 pitches
(6.9 um) from the die origin. A macro edge that ends part way into a tile
leaves that tile part of its tracks for the pins and wires of a whole tile,
and a line of overflow followed the south row's top edges, 5.17 um into
their tiles (run r27). The side margin, the gaps and the core width are
therefore whole tiles, and the bottom margin and the core height are taken,
within four rows, where the south row's top edges and the north row's
bottom edges reach least into a tile. The memory's drop below the north
edge is chosen within one tile of 40 um by the same rule. The west and east
banks and the memory face the logic on two opposite edges, so each is moved
within one tile to where the worse of the two reaches least. Every edge
that faces the logic then reaches less than 2 um into its tile.

The upper pockets beside the west and east banks open to the centre through
one mouth each, which the pass-through bus also crosses. Logic placed deep
in the west pocket (the CG solver's west end and the sequencer) sent its
wires through that mouth beside the bus, and it was the worst spot of the
congestion map (run r27). Soft placement blockages therefore cover the
pockets' inner parts, leaving a 40 um strip at the core edge for the
pass-through stage and a 30 um strip below the corner bank for its slice.
In one outline the global overflow fell from 2,851 to 1,081 tracks with the
pockets blocked (runs r30 and r31). The 40 um strips are blocked as well
while global placement runs, since the placer otherwise fills them with
whatever lies nearest (the CG solver's normalizer in run r43); the stages
and their port buffers are put there after it.

Nets from the lower west to the south opening turn at the top east corner
of bank 5, and the west bank's read nets at its bottom east corner. A soft
placement blockage of 80 um by 80 um centred on each of these two corners
keeps cells 40 um from it, which took the global overflow from 18,857 to
16,605 tracks (runs r44a and r46). The outline does not count these
squares, which take about 8,700 um2 (0.4%) of the placeable core.

Outline
-------

The outline follows from the standard-cell area after scan replacement and
a starting utilization of the placeable core. The placeable core is the core
less the macros, their keep-outs, the blocked pin channels and the blocked
inner parts of the upper pockets. The macros, keep-outs and channels take an
area that does not depend on the core height, because the banks are flush
with the edges, while the blocked pockets grow with it. The core width is
the north row, three banks, the memory and three gaps, on whole routing
tiles. The height that gives the starting utilization is found by
iteration, which converges because the pockets are narrower than the core,
and is then rounded up to whole rows and raised by up to four rows for the
routing tiles. The die adds the pin margin.

The specification asks for 45%. At 45% the global route after the clock
tree overflowed in every attempt (runs r18, r20, r21 and r26, and r33 with
the routing tiles and blocked pockets, by 19,137 tracks). The flow starts at
42%, a listed miss. The outline's aspect of at least 1.4 bounds the height,
and with it the lowest share, at 41.5% for this netlist; at about that share
the global route overflowed by 1,081 tracks (run r31), and 42% leaves room
for the cell area to grow. The die of 5,390,170 um2 is over the 4,900,000
um2 that the outline allows, and its aspect of 1.41 is within 1.4 to 1.6.

.. list-table:: Outline, run r55
   :header-rows: 1
   :widths: 44 56

   * - item
     - size
   * - standard cells after scan replacement
     - 920,220 um2
   * - core width, 3 x 683.1 + 479.78 + 3 x 62.1 um on whole 6.9 um tiles
     - 2,718.60 um
   * - macros, keep-outs, pin channels and blocked pockets
     - 3,003,666 um2
   * - placeable core, about 920,220 / 0.42
     - 2,202,127 um2 (starting utilization 41.8%)
   * - core height on whole rows, with the rows for the routing tiles
     - 1,914.88 um (core aspect 1.42)
   * - pin margin
     - 20.70 um at the sides, 19.04 um at the top and bottom
   * - die
     - 2,760.00 x 1,952.96 um, 5,390,170 um2 (aspect 1.41)
   * - central region between the rows
     - 1,081.8 um tall
   * - pockets beside the west and east banks
     - 332.6 um tall
   * - soft-blocked part of each upper pocket
     - 649.43 x 294.74 um
   * - soft-blocked square at each of two turning corners
     - 80 x 80 um
   * - south opening
     - 607.2 um wide

Units
-----

Global placement puts the units by their connections. The lane array, the
CG solver, the correlation unit and the sequencer form the centre, under the
user-state memory, whose read data feeds every lane each cycle. Each bank
slice sits at its bank's port 0 pins, and the read mux tree merges from the
slices toward the lane array. The antenna FIFO and the tap receiver sit
under the north row near their pins, and the despreader, the output queue
and the register file in the south opening.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - pins
     - place
   * - ``ant_*``
     - north edge, over the gap between banks 0 and 1
   * - ``tap_*``
     - north edge, over the gap between the memory and bank 2
   * - ``pt_in``
     - west edge, in the upper pocket, 1.36 um apart (twice the met3 pitch)
   * - ``pt_out``
     - east edge, at the heights of ``pt_in``
   * - ``sym_*``, ``core_clk``, resets, ``test_mode``, scan
     - south edge, west half of the south opening
   * - ``axi_*``
     - south edge, east half of the south opening

Pins on the north and south edges are on met2 and pins on the west and east
edges on met3, each group spread in name order, two tracks apart where it
fits. Bit i of ``pt_in`` and ``pt_out`` are at the same height. The bus
crosses the core on met3, the horizontal layer. The flow moves each stage's
flip-flops to its edge of the core, two to a row at the height of their own
pins, and detailed placement legalizes them. The edge segments then close
in the 5.6 ns that the port budget and the uncertainty leave, and the
middle segment has a full period.

Power grid
----------

The grid uses met1 rails, met4 vertical straps and met5 horizontal straps.
The met5 straps are the block's supply pins ``VPWR`` and ``VGND``. They cross
the macros and connect to the macros' met4 supply rings. Signals route on
met1 to met4 only, and met5 carries nothing but the grid.

Each met4 strap takes a via stack down to every rail that it crosses, and
each stack blocks met2 and met3 tracks and the pin access of the cells
under it. The met4 pitch is therefore eight times the kit's usual
27.14 um. At twice that pitch, on run r31's tree database, the global
router found 9.6% more met2 capacity and its overflow fell from 1,081 to
452 tracks; on the edge ring, after the placement and clock tree of run
r55, the global route overflowed by 17,329 tracks at 54.28 um, 13,398 at
108.56 um and 11,617 at 217.12 um (runs r55, r58 and r60). A rail carries
its current at most 109 um to a strap, and every rail segment between the
macros meets a strap.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch
     - offset
   * - met1 rails
     - 0.48 um
     - cell rows
     -
   * - met4 straps, vertical
     - 1.6 um
     - 217.12 um
     - 13.57 um
   * - met5 straps, horizontal
     - 1.6 um
     - 27.2 um
     - 13.6 um

Derived sizes and margins
=========================

Area budget
-----------

The outline is set so that the standard cells fill 45% of the core area
outside the macros and their keep-outs (the free core), at an aspect ratio
of 1.5. The budget below, about 40,000 cells as placed, is the target of the
design. It gives a starting outline with a core of 2,390 um by 1,590 um.
The macros take 2,467,020 um2 of its 3,800,100 um2 (65%), and 1,333,080 um2
remains, so at 45% the cells may take about 600,000 um2 before keep-outs are
subtracted. The centre region may reach a local density of 55%, because its
logic must sit near the read mux.

.. list-table::
   :header-rows: 1
   :widths: 30 20 18 32

   * - region (starting outline)
     - size
     - free area
     - use
   * - core
     - 2,390 x 1,590 um
     - 1,333,080 um2
     - 45% overall
   * - centre region, user-state memory removed
     - 983.8 x 716.9 um
     - 514,590 um2
     - lanes, lane array, read mux, CG solver, correlation store, at no
       more than 55%
   * - four vertical channels between the banks of the north and south
       rows
     - 150.3 x 416.5 um each
     - 250,510 um2
     - bank slices, and the antenna FIFO, despreader and registers near
       their pins
   * - four horizontal channel ends above and below the middle-row banks
     - 683.1 x 150.2 um each
     - 410,380 um2
     - bank slices, pass-through stages, lanes that do not fit the centre
   * - edge channels
     - 20 um wide
     - 157,600 um2
     - tie cells and tap cells only

Bank size is 683.1 um by 416.54 um, and the user-state memory is 479.78 um
by 397.5 um. The planned cells of the centre region (lanes, lane array, read
mux, CG solver and correlation store) are about 0.28 mm2, which fills its
0.51 mm2 to 54%. That sets the channels around the centre at about 150 um.
The pass-through bus alone needs 136 met3 tracks at 0.68 um, which take
92.5 um of the upper channel's width, or 115.6 um when 80% of the tracks are
usable.

The design as synthesised is far above this budget. Run r55 synthesised it
with N_LANES = 6 to 107,796 cells (812,016 um2 of standard cells, 920,220 um2
after scan replacement, 17,285 flip-flops and 95 clock gates), against about
39,000 cells of logic and 40,000 as placed in the plan.

.. list-table:: Cells per unit, run r55
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - lanes (6)
     - 26,748 (4,458 each)
     - 15,600 (2,600 each)
   * - lane array without the lanes
     - 14,345
     - 3,000
   * - CG solver
     - 28,434
     - 4,000
   * - correlation
     - 6,375
     - 2,000
   * - sequencer
     - 6,243
     - 1,500
   * - despreader
     - 14,448
     - 5,000
   * - tap receiver
     - 2,419
     - 300
   * - chip buffer
     - 4,879
     - 3,500
   * - registers, FIFO, pass-through, wrappers
     - 3,905
     - 4,200
   * - total
     - 107,796
     - about 39,000

A lane is 4% of the total, so the lane count cannot bring the block near the
budget, and four lanes would still give about 100,000 cells. The excess lies
in the CG solver, the lane array's windows and selects and the despreader.
The outline that follows from these cells is the one of the table in
Floorplan.

Utilization by region is measured after the clock tree and hold repair,
against a limit of 65% in every region. The channels and the blocked parts
of the pockets are not placeable, and the 18,534 um2 of cells that stand in
them (pass-through stages, port buffers and tree buffers) are not counted.

.. list-table:: Regions, run r55, after the clock tree and hold repair
   :header-rows: 1

   * - region
     - placeable area
     - cells
     - utilization
   * - centre
     - 1,432,649 um2
     - 823,489 um2
     - 57.5%
   * - west upper pocket
     - 32,307 um2
     - 14,583 um2
     - 45.1%
   * - west lower pocket
     - 217,853 um2
     - 126,534 um2
     - 58.1%
   * - east upper pocket
     - 32,307 um2
     - 14,993 um2
     - 46.4%
   * - east lower pocket
     - 217,853 um2
     - 113,276 um2
     - 52.0%
   * - south opening
     - 247,815 um2
     - 135,192 um2
     - 54.6%
   * - north channel
     - 16,742 um2
     - 2,016 um2
     - 12.0%
   * - core
     - 2,197,525 um2
     - 1,248,616 um2
     - 56.8%

A bank grid on a 25% outline was routed in runs r09 to r16b and did not
close.

Cycle budget
------------

A filter or reconvolution pass forms 1,024 antenna sums N_LANES at a time in
rounds of 8 cycles, so it takes ceil(1,024 / N_LANES) rounds, which is 171
rounds or 1,368 cycles with six lanes. A correlation job takes
ceil(31 / N_LANES) passes of 512 chips at one buffer read a cycle. The first
pass reads 519 chips and every later one 511, because it starts from head
chips kept from the pass before. A matrix pass takes ceil(16 / N_LANES)
rounds of 16 cycles per user, 48 cycles with six lanes. The next pass's
window and vectors are loaded while the current pass ends.

.. list-table:: Six lanes, three users
   :header-rows: 1
   :widths: 60 20 20

   * - job
     - count
     - cycles
   * - correlation, 519 + 5 x 511 reads
     - 1
     - 3,074
   * - solve of 3 users with 5 iterations
     - 1
     - 1,331
   * - filter passes of 171 rounds x 8 cycles
     - 15
     - 20,520
   * - reconvolution passes of 171 rounds x 8 cycles
     - 15
     - 20,520
   * - sum of the jobs
     -
     - 45,445
   * - first slot after reset, measured by the workload run (SLOT_CYCLES)
     -
     - 45,614
   * - second slot, measured by the workload run (SLOT_CYCLES)
     -
     - 45,904
   * - margin of the second slot against the 46,000-cycle limit
     -
     - 96

The first slot after reset exceeds the sum of the jobs by 169 cycles of pass
changes, pipeline fill and the last write-backs, less the overlap of the
first filter pass with the end of the solve. In that slot every solve starts
from x = 0 without a first-residual matrix pass. Every later slot adds that
pass and the residual update, 290 cycles with three users, so the workload
run processes two slots of the same users and its figure is the second,
steady-state slot. Its margin of 96 cycles is the throughput margin of the
block.

The same rules give the other lane counts, which are judged against the
53,333-cycle slot only. Their solve has not been measured. With seven lanes
3,730 cycles of the slot remain for the solve of four users and the pass
changes.

.. list-table::
   :header-rows: 1

   * - N_LANES
     - users
     - correlation
     - filter and reconvolution
     - sum without the solve
   * - 4
     - 2
     - 4,096
     - 40,960
     - 45,056
   * - 5
     - 2
     - 3,585
     - 32,800
     - 36,385
   * - 6
     - 3
     - 3,074
     - 41,040
     - 44,114
   * - 7
     - 4
     - 2,563
     - 47,040
     - 49,603

Bank bandwidth
--------------

A filter round of 8 cycles reads N_LANES / 2 new chips on average, 3 with six
lanes. A
reconvolution round writes back N_LANES / 2 chips, each a read and a write on
its bank, while the chips of the next filter pass may be preloaded. Lane reads
and write-back reads share one read path, so with six lanes that path carries
at most 6 reads in 8 cycles. The antenna writer adds one write every 20.8
cycles at the normal chip rate.

Buffer margin
-------------

A job whose first chip is a becomes ready no earlier than W = a + 519, and
its chips are lost when W passes a + 4,096. A job can therefore wait 3,577
chip periods, about 74,500 core cycles or 1.4 slots, before an overrun. The
last job of a slot becomes ready at W - S = 1,023 + 2,048 + 519 = 3,590 at
most, inside the 4,096-chip buffer. An overrun needs the engine to fall more
than a slot behind, for example during a long stall of ``sym_ready``.

FIFO depth
----------

The core side pops a word in every cycle in which one is visible, faster than
``ant_clk`` can write. The FIFO then only has to cover the write pointer's
synchronisation into the core domain, and eight entries do so with ample
room. It cannot fill in normal operation.

Port timing budgets
-------------------

Every port is driven by ``sky130_fd_sc_hd__buf_4`` and loaded by 20 fF. The
outside delays are those of the requirements, counted from the mean clock
arrival at the port registers. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps. The inside budget is what remains of the period for the
path from the pin to the first register, or from the last register to the
pin, before the 5% timing derate.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 12 12 20

   * - ports
     - clock
     - period
     - outside
     - uncertainty
     - inside budget
   * - ``ant_valid``, ``ant_sos``, ``ant_data``
     - ``ant_clk``
     - 16.276 ns
     - 7.3 ns
     - 0.488 ns
     - 8.488 ns
   * - ``tap_valid``, ``tap_first``, ``tap_data`` in, ``tap_ready`` out
     - ``core_clk``
     - 12.5 ns
     - 5.0 ns
     - 0.375 ns
     - 7.125 ns
   * - ``sym_ready`` in, ``sym_valid``, ``sym_data`` out
     - ``core_clk``
     - 12.5 ns
     - 6.25 ns
     - 0.375 ns
     - 5.875 ns
   * - ``pt_in`` in, ``pt_out`` out
     - ``core_clk``
     - 12.5 ns
     - 6.5 ns
     - 0.375 ns
     - 5.625 ns
   * - ``axi_*`` in and out
     - ``axi_clk``
     - 25 ns
     - 10 ns
     - 0.75 ns
     - 14.25 ns
   * - ``axi_phase`` out
     - ``core_clk``
     - 12.5 ns
     - 10 ns
     - 0.375 ns
     - 2.125 ns
   * - ``scan_*`` in and out, shift mode
     - all, 20 MHz
     - 50 ns
     - 20 ns
     - 1.5 ns
     - 28.5 ns

``axi_phase`` is timed on ``core_clk`` with the AXI budget, because the master
on the chip side samples it with ``core_clk`` as the enable of its AXI
registers. Its 2.125 ns inside budget leaves room for the output register
alone, so that register is placed beside the pin. The reset inputs are
asynchronous and are bounded as crossings. ``test_mode`` is static, and
``scan_en`` is constant 0 in the functional mode.

Internal paths
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - path
     - budget and plan
   * - bank read data to capture register
     - half a cycle, 6.25 ns less 0.375 ns uncertainty, so 5.875 ns from the
       falling edge at the macro to the capture register beside it. The
       macro's access time from the falling edge is 0.38 to 0.53 ns in its
       typical view, before the derates below. The macro clock pin is
       balanced with the slice registers after the tree is built.
   * - capture register to lane array
     - one cycle through one eight-to-one mux stage at the centre, from the
       farthest bank, then one cycle from the central read register to a
       second register at the last merge beside the lane array. The second
       stage was added because the lane array's request counters and window
       missed setup by up to 2.31 ns at global route (run r35); it is
       measured in run r39
   * - write data to the banks
     - one cycle from the centre to each slice's input register, then a
       short net to the macro pin
   * - pass-through middle segment
     - one cycle between the two register columns over about 2.56 mm of
       repeated met3. Each edge segment has its 5.625 ns inside budget.
   * - vector operands
     - one cycle from the participant's 16-element rotating register to the
       lanes. A matrix pass gives lane m element m, and a filter or
       reconvolution pass gives every lane the elements of one tap of both
       antennas
   * - lane accumulate
     - partial products compressed to carry-save in the stage before, then
       one 32-bit parallel-prefix add into the accumulator

The half-cycle path assumes a 50% duty cycle of ``core_clk``. Any distortion
of the duty cycle at the chip level comes out of its margin one for one. In
run r01 (placed, ideal clocks, ss_100C_1v60 with the SRAM derate) the worst
of the eight banks has 2.33 ns of slack on this path, with 0.89 ns of derated
macro access, and 2.06 ns in run r04. The figure is an estimate, because it rests on the SRAM derate
and on a clock tree that is not built yet.

SRAM corner derates
-------------------

The SRAM macros have a typical view only (tt, 1.8 V, 25 C). Their slow and
fast timing is estimated from the kit's standard cells. The slow derate is the
ratio of standard-cell delays at ss_100C_1v60 to those at tt_025C_1v80, and
the fast derate the ratio at ff_n40C_1v95 to tt_025C_1v80. Each ratio
summarises the delay tables of a set of common cells. The derates are applied
at the matching corner to the macros' access, setup and hold arcs, on top of
the 10% derate that every instance with only a typical view carries. Every
timing figure that rests on the macros is therefore an estimate, and is marked
as one wherever it is reported.

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 17 17

   * - corner
     - cell delay ratio (median of 99 arcs in 20 cells)
     - derate of late delays and of checks
     - derate of early delays
     - range of the ratio
   * - ss_100C_1v60
     - 1.709
     - 1.880
     - 0.900
     - 1.315 to 2.168
   * - tt_025C_1v80
     - 1.000
     - 1.100
     - 0.900
     -
   * - ff_n40C_1v95
     - 0.654
     - 1.100
     - 0.589
     - 0.473 to 0.824

A late figure only grows and an early one only shrinks, so the derate never
helps a check. The kit's SRAM views ask for a 0.04 ns input slew on the
address and write-mask pins (``addr0``, ``addr1``, ``wmask0``), which no cell
of the kit drives. The constraints set a maximum transition of 1.5 ns on the
whole design in both modes (``set_max_transition 1.5``). The flow's copies of
the SRAM views set 0.75 ns on exactly those pins, so repair holds the nets
that drive them to 0.75 ns, and sign-off holds them to the constraints'
1.5 ns under a listed exception. ``make check-sram-slew`` reads their slews
on the routed database against 0.75 ns. A block-wide limit of 0.75 ns made
placement insert about 8,400 slew buffers, against 3,400 at 1.5 ns, and the
repaired placement missed timing by 1.45 ns against 1.01 ns (runs r21 and
r23).

Stage margins
-------------

Setup is checked at synthesis, placement and clock tree synthesis with a
margin of at most 10% of the period, 1.25 ns for ``core_clk``. The margin
after clock tree synthesis must cover the change that routing brings, because
an endpoint that met its margin after clock tree synthesis must not fail
setup after routing.

Synthesis maps with a delay target of 7.5 ns, 60% of the period, because the
mapper's delay model has no wires and reads about 1.5 ns fast on a lane. This
is a margin of 40% and breaks the 10% limit. With a target of 11.25 ns the
placed design missed by 2.3 ns (run r05) and by 4.33 ns on the edge ring
(run r19), so the target stays until the sequencer's order selection, the
CG's dot-product tail and the divider are pipelined further. Placement repairs setup to zero slack with the uncertainty
(0.375 ns) and the 5% derates of the constraints in place, which are then the
margin left for the clock tree and routing. The clock tree stage repairs
setup with a margin of 0.25 ns (2% of the period) by sizing, pin swaps and
cloning; the hold stage after it repairs hold with the delay cells. ``make check-margins`` measures
the margins and the endpoints lost between clock tree and routing.

Power
-----

The static IR drop limit is 3% of each rail, 48 mV at the 1.60 V slow corner.
The analysis counts 5 mW for each of the nine macros, 45 mW in all, and the
standard cells at the activity of the workload run.

.. pending: total power and static IR drop per rail, from the power analysis

Error behaviour
===============

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - event
     - behaviour
     - visible as
   * - overrun
     - W - oldest_needed > 4,096 at any time, where oldest_needed is the
       lowest chip that a pending or running job of the slot still reads or
       writes. Until the correlation ends it is the slot start S. From then
       until the participants are chosen it is S plus the lowest
       USER_OFFSET of the enabled users with taps in use or a complete new
       message, because only their segment jobs can be pending, and with no
       such user no chip is needed. From the choice on it is the first chip
       of the participants' lowest unfinished segment. The slot is dropped
       one cycle later. A running pass stops at once, and write-backs
       already issued may complete. A solve in progress runs to its end and
       keeps its results, and the slot stays in progress until it ends
       (STATUS.slot_busy, solve_active and tap_hold stay 1). Pending jobs
       are cancelled, and the participants' histories are cleared. An sos
       remembered before the drop is discarded, so no chip touched by a late
       write-back is used. The next slot begins at the first sos after the
       drop. An sos that arrives while the solve still runs is remembered and
       begins the next slot when the solve ends.
     - STATUS.overrun (sticky), OVERRUNS
   * - antenna restart
     - an antenna-domain reset while the core runs. When the reset ends,
       the slot in progress is dropped as in an overrun, and the writer
       waits for an sos.
     - STATUS.restart (sticky), RESTARTS
   * - dropped slot at the despreader
     - the despreader finishes the chips it has already taken, so a symbol
       that ends in one of them is still sent. Soft words in the output
       queue are delivered. The partial accumulators and decisions are
       discarded at the next job start, which restarts the despreader.
     - fewer soft words for that slot
   * - FIFO drop
     - a sample that arrives while the write side is held by a reset of
       either domain, or while the FIFO is full, is dropped and counted. The
       count is reset by ``rst_ant_n`` only and stops at 65,535.
     - FIFO_DROPS, STATUS.fifo_drop (set whenever FIFO_DROPS changes to a
       value other than 0)
   * - abandoned tap message
     - a message that stalls while a solve waits (see Tap messages) is
       abandoned. The solve proceeds, the user keeps its previous taps (its
       new-taps bit stays 0), and the rest of the message, up to the next
       header, is accepted after the solve and discarded.
     - STATUS.tap_abandoned (sticky), ABANDONS
   * - unexpected tap word
     - a word without ``tap_first`` while no message is open is accepted and
       discarded. A header in the middle of a message ends that message
       without effect and starts a new one. Neither is counted.
     - nothing
   * - missing taps
     - an enabled user without taps in use (see Tap messages) is neither
       solved, filtered nor cancelled, and no job reads its taps region.
     - SKIPPED, TAP_STATE
   * - capacity exceeded
     - enabled users with taps in use beyond the capacity, the weakest by
       the key, are skipped for the slot. Their history is cleared for the
       next slot.
     - SKIPPED
   * - output stall
     - the soft-symbol queue fills and the filter pass waits. A long stall
       ends in an overrun.
     - OVERRUNS
   * - chips stop
     - jobs wait for chips without a time-out. The slot stays in progress.
     - STATUS.slot_busy
