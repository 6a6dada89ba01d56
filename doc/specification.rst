Darwen-BEM specification
========================

Darwen-BEM plays up to eight terminals' TDMA return-link bursts at once into one
composite baseband stream at 140 MS/s. Each burst has its own delay, Doppler
frequency and rate, clock drift and power, and the emulator follows the hub's
closed-loop timing and power corrections. The block sits in the hub tester's
baseband ASIC and is built on IHP SG13G2 as one top level (``darwen_bem``) and
four hardened copies of one carrier partition (``bem_carrier``).

This document is the plan: it states the function bit-accurately enough for the
reference model and the testbench, and it carries the floorplan, clocking and the
budgets derived from the specification's limits. Ports and registers are in the
interface description (*Darwen-BEM interface*). Review results are kept in
*Darwen-BEM design review*.

Release 1.1 adds two controls at the DAC port, ``CTRL.SWAP_IQ`` and
``CTRL.INVERT_Q`` (section Combiner). With both at zero, their reset value, the
port carries release 1.0's stream. Nothing else changes: ``dac_valid``, the
latencies and the stream rate are release 1.0's.

Release 1.3 adds a sticky clip indicator, ``STATUS.SAT_SEEN`` (section Clip
indicator). It is built into release 1.2's routed top as a metal-only change on
its spare cells (section Metal-only change of release 1.3). Nothing else
changes at the ports.

Overview
--------

A superframe is a fixed number of samples (``SF_LEN``) between two strobes of the
network clock reference. The burst time plan lists the bursts of one superframe,
each with its terminal, carrier, waveform and nominal start. The scheduler walks
the plan a fixed look-ahead before each entry's nominal start, adds the
terminal's timing offset, sorts the bursts by their actual start, and hands each
one to a free lane of its carrier shortly before it starts. Each carrier
partition has ``LANES`` lanes (2 in this build). A lane reads the burst waveform
from its own copy of the library, resamples it with a cubic Farrow interpolator,
rotates it with an NCO and scales it. The partition adds its lanes, and the
combiner adds the four carriers and drives the DAC stream.

.. list-table:: Main figures
   :header-rows: 1

   * - item
     - value
   * - sample clock ``clk_sample``
     - 140 MHz (7.142 ns); 127.5 MHz (7.843 ns) up to release 1.3
   * - fabric clock ``clk_fabric``
     - 62.5 MHz (16 ns), asynchronous to ``clk_sample``
   * - carriers, lanes per carrier
     - 4, ``LANES`` = 2 (range 1 to 3)
   * - terminals
     - 256
   * - plan entries
     - 256 (512 words)
   * - waveform library
     - 1,024 stored samples, two samples per symbol, 16+16 bit
   * - terminal delay
     - 0 to 1023 31/32 output samples, in 1/32 sample steps
   * - burst length
     - 8 to 4,095 output samples
   * - scheduled start to first sample at ``dac_*``
     - 24 cycles, identical for every burst
   * - waveform address to sample at the interpolator
     - 3 cycles

Time
----

``bem_timebase`` holds a 32-bit local time counter that increments every
``clk_sample`` cycle from zero after the sample reset and never jumps. Lanes,
descriptors and lane-busy bookkeeping all use local time. Network time is local
time plus ``NET_OFFSET``.

When ``ncr_sf_strobe`` is high in a cycle, ``ncr_time`` is the network time of
that cycle and marks a superframe boundary. The time base then sets
``NET_OFFSET = ncr_time - local_time`` for that cycle. If a strobe has been seen
before and the new offset differs from the old one, ``SLIP_COUNT`` increments.
Bursts that are already sorted, queued or playing keep their local start times,
so a slip never moves or breaks them. Later walks use the new offset. A walk
keeps the B and ``NET_OFFSET`` of its cut-off for all its entries.

The time base also predicts the next boundary as ``B = ncr_time + SF_LEN`` in
network time. Inside each partition a copy of the local time is kept that equals
the top's local time in every cycle. The top sends it one cycle early, so the
partition's input register adds no latency.

In the rest of this document, "the cycle at network time X" is the clock cycle in
which network time reads X. All arithmetic on times is modulo 2^32 (2^24 inside
the partitions), and comparisons are on the signed difference.

Burst time plan
---------------

The plan SRAM (512x32) holds 256 entries of two words. Entry ``e`` is at words
``2e`` and ``2e+1``.

.. list-table:: Plan entry
   :header-rows: 1

   * - word
     - bits
     - field
   * - P0
     - 23:0
     - ``offset``, nominal start in samples after the superframe boundary
   * - P0
     - 31:24
     - ``terminal``
   * - P1
     - 9:0
     - ``base``, first stored sample of the waveform
   * - P1
     - 21:10
     - ``length`` N, output samples (8 to 4,095)
   * - P1
     - 23:22
     - ``carrier``
   * - P1
     - 24
     - ``contention``, the burst is in a contention slot
   * - P1
     - 25
     - ``valid``; an entry with 0 plays no burst, and its ``last`` still ends
       the walk
   * - P1
     - 30:26
     - reserved, written as 0
   * - P1
     - 31
     - ``last``; the walk ends after this entry

Entries are listed in nondecreasing ``offset``. The walk of a superframe starts
at entry 0 and ends after the entry marked ``last`` or after entry 255.

Walk and cut-off
~~~~~~~~~~~~~~~~

With ``CTRL.RUN`` set and at least one strobe seen, the walk of the superframe
whose boundary is B starts in the cycle at network time ``B - WALK_LEAD``, with
``WALK_LEAD`` = 160 cycles. This is the correction cut-off of that superframe.
``SF_COUNT`` (8 bits) increments at the end of the cut-off cycle, and from the
next cycle on it numbers the superframe being walked. The first walked superframe after reset is number 1.

Entry e is processed no earlier than the cycle at network time
``B + offset - WALK_LEAD``, and at most one entry every four cycles. It is
processed no later than 8 cycles after the later of that cycle and four cycles
after the previous entry. The first entry of a walk may take 24 cycles, and an
entry that waited for room in the store is processed within 20 cycles of the
room appearing. Before it
reads the first terminal of a walk, the scheduler waits until no correction
accepted before the cut-off is still waiting in the correction queue (at most 16
cycles). If the next cut-off comes before the walk has ended, the rest of the
old walk is abandoned.

For each valid entry the scheduler reads the terminal's state (folding in any
due correction, see Terminal unit) and forms:

- the delay D = ``delay`` / 32 output samples;
- the integer start, D rounded up: ``Di = ceil(D)``, and the remainder
  ``r = 32 * Di - delay`` (0 to 31, in 1/32 sample);
- the start in local time ``S = B + offset + Di - NET_OFFSET``;
- the step ``step = clamp(CARRIER_STEP[c] + drift, 1, 2^20 - 1)``;
- the frequency ``freq = (CARRIER_FREQ[c] + doppler_freq) mod 2^24``.

The lane starts the burst's position at ``r / 32 * step`` stored samples. Output
sample m of the burst then stands for continuous time ``S + m`` while the
waveform's own time is ``S + m - (B + offset + D - NET_OFFSET) = m + r/32``
output samples, so the burst follows D in the right direction within every
sample.

Sorting and lane assignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bursts are not handed to lanes in plan order, because a later plan entry with a
shorter delay can start first. The scheduler keeps a sorted store of 16 bursts,
ordered by S, shared by all carriers. A walked burst enters the store. If S is
less than ``ASSIGN_LEAD + 8`` cycles ahead of local time when it would enter,
it is dropped and ``LATE_COUNT`` increments. If the store is full, the walk
waits.

The burst at the head of the store is assigned in the cycle in which local time
reaches ``S - ASSIGN_LEAD``, with ``ASSIGN_LEAD`` = 64 cycles. Because every
burst with an earlier start was walked at least ``WALK_LEAD - ASSIGN_LEAD``
cycles before this one could be assigned, assignment happens in start order.
Bursts with equal S stay in the store in walk order and are assigned in that
order, so of two equal starts on a carrier with both lanes free, the one walked
first takes lane 0.

Each lane l of carrier c has ``busy_until[c][l]``, reset to local time. Lane l
is free for a burst at S when ``busy_until <= S``. The lowest free lane is taken,
``busy_until`` becomes ``S + N + 1``, ``BURST_COUNT`` increments, and a
two-word descriptor is sent to the carrier. With no free lane the burst is
dropped and ``COLLISION_COUNT`` increments. A burst whose entry has
``contention`` set and whose start is earlier than the ``busy_until`` of at
least one lane of its carrier is counted in ``COLLISION_COUNT`` as well, and is
played if a lane is free.

The store holds every burst between its walk and its assignment, which is at
most ``1024 + WALK_LEAD - ASSIGN_LEAD`` = 1,120 cycles. The plan must therefore
not start more than 16 bursts, over all carriers, within any 1,120 samples. A
plan that does is still handled (the walk waits), but bursts whose start comes
too close are counted as late.

Lane-busy gap
~~~~~~~~~~~~~

A burst with start S and length N reads its bank pair at S+1 and S+2 (window
fill) and at most one bank at each cycle S+2+m for m = 1 to N-1. Its last read is
at S+N+1. The next burst on the same lane fills at S'+1 and S'+2, so it may start
at ``S' = S + N + 1`` at the earliest. This is the lane-busy gap of one cycle
after the last output slot. With it, no bank ever gets two reads in one cycle.

Descriptor
~~~~~~~~~~

.. list-table:: Descriptor, two 64-bit words
   :header-rows: 1

   * - word
     - bits
     - field
   * - W0
     - 23:0
     - start S, local time (low 24 bits)
   * - W0
     - 35:24
     - length N
   * - W0
     - 45:36
     - base
   * - W0
     - 50:46
     - remainder r
   * - W0
     - 62:51
     - gain (12-bit, unsigned)
   * - W0
     - 63
     - reserved, 0
   * - W1
     - 19:0
     - step (u0.20)
   * - W1
     - 43:20
     - freq (s24)
   * - W1
     - 59:44
     - Doppler rate (s16)
   * - W1
     - 63:60
     - reserved, 0

Terminal unit
-------------

``bem_terminal`` holds 128 bits for each of the 256 terminals, split over the
two 256x64 macros at the terminal's address.

.. list-table:: Terminal entry
   :header-rows: 1

   * - word
     - bits
     - field
   * - T0
     - 14:0
     - ``delay``, u10.5 output samples
   * - T0
     - 30:15
     - ``drift``, s16 added to the carrier's step (units of 2^-20 stored sample)
   * - T0
     - 42:31
     - ``gain``, u12
   * - T0
     - 54:43
     - pending timing change, s12 in 1/32 sample
   * - T0
     - 55
     - pending timing valid
   * - T0
     - 56
     - pending power valid
   * - T0
     - 63:57
     - reserved, 0
   * - T1
     - 23:0
     - ``doppler_freq``, s24 (2^-24 cycle per sample)
   * - T1
     - 39:24
     - ``doppler_rate``, s16 (2^-32 cycle per sample per sample)
   * - T1
     - 47:40
     - pending power change, s8 in gain steps
   * - T1
     - 55:48
     - pending tag, the superframe number in which the change applies
   * - T1
     - 63:56
     - reserved, 0

Corrections
~~~~~~~~~~~

A correction is one 64-bit word on ``corr_data``, taken in a cycle with
``corr_valid`` and ``corr_ready`` both high.

.. list-table:: Correction word
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - terminal
   * - 8
     - timing change valid
   * - 9
     - power change valid
   * - 21:10
     - timing change, s12 in 1/32 sample
   * - 29:22
     - power change, s8 in gain steps
   * - 63:30
     - reserved, ignored

A change whose valid bit is clear is ignored. A pending field reads back as any
value while its valid bit is clear.

A correction taken in a cycle in which ``SF_COUNT`` reads k gets the tag k+1.
A pending change is due when its valid bit is set and its tag differs from
``SF_COUNT + 1``. The scheduler judges this at its terminal read, against
``SF_COUNT`` at that time. A correction is judged against its own tag instead,
at its read-modify-write, which comes up to 20 cycles after it was taken. It
adds to a pending change with the same tag and keeps that tag, and it first
folds a pending change with another tag. So the cycle in which the write comes
round, before or after a cut-off or a sample reset, changes nothing. Folding a due change sets
``delay = clamp(delay + timing, 0, 32767)`` and
``gain = clamp(gain + power, 0, 4095)``, and clears the valid bits.

The scheduler folds a due change at every terminal read of the walk, so a
correction taken before the cut-off of superframe k+1 applies to every burst of
that superframe and none before it. A correction is written into the entry by
read-modify-write. If the entry holds a change with another tag, that change
is folded into the state in the same write, and the new change is stored with
its own tag. If the entry holds a change with the same tag, the new timing and
power changes are added to it (each clamped to its field), and each valid bit is
the OR of the two. So with two corrections A (taken in superframe 10) and B
(taken during the walk of 11, after the cut-off), A applies in 11 and B in 12.

Pending tags are 8 bits. A terminal that gets no plan entry and no correction
for exactly 256 superframes after a correction would see its change as not due
for one more superframe. This is accepted.

Correction queue and ``corr_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The terminal macros are single-port, so access runs in a four-cycle frame:
the scheduler reads and, after a fold, writes back in two slots, and a
correction or an AHB access to the terminal window uses the other two. A
correction that meets a scheduler access to the same terminal in one frame
sees the scheduler's written-back value. Corrections wait in a four-entry queue.
AHB accesses take the slot pair when the queue is less than half full. Outside
reset, ``corr_ready`` is never low for more than 8 consecutive cycles, and the
sustained rate is one correction every four cycles. 256 corrections therefore
take at most 1,024 cycles of a superframe.

Carrier partition
-----------------

Each ``bem_carrier`` serves one carrier with ``LANES`` lanes. It registers all
its ports on both sides. Its own time copy drives the lanes.

Descriptor queue
~~~~~~~~~~~~~~~~

``bem_desc_queue`` is the 64x64 macro, split into ``LANES`` regions of
``64 / LANES`` words (rounded down to an even number), one FIFO of descriptors
for each lane, so that one lane's wait never holds up another. The scheduler
pushes the two words of a descriptor on consecutive cycles. Each lane keeps its
head descriptor in registers. A descriptor that enters the partition port no
later than S - 24 starts on time. With ``ASSIGN_LEAD`` = 64 and N >= 8, a lane
never has more than nine descriptors waiting, below the region's 16.

Lane
~~~~

A lane starts its head descriptor in the cycle in which the partition's time
equals S. If the head's start has already passed when it reaches the head, it is
discarded and reported as late (``LATE_COUNT``). The lane then produces N output
samples, m = 0 to N-1, as follows. All shifts are arithmetic right shifts
(floor), ``satN`` clamps to the signed N-bit range, and products are exact.

Position (``bem_wave_fetch``):

- ``P0 = base * 2^20 + floor(r * step / 32)``, ``P(m+1) = (P(m) + step) mod 2^30``
- ``n = P[29:20]``, ``mu = P[19:10]`` (u10)
- window ``x(n-1), x(n), x(n+1), x(n+2)``, indices modulo 1024; ``x(k)`` is the
  lane's stored word k, with I in bits 15:0 and Q in bits 31:16, both signed.

Stored sample k sits in the even bank (k even) or odd bank (k odd) at address
``k >> 1``. The window is filled by two reads of both banks, and then each new
sample needs one read of one bank, because the step is below 1.0.

Interpolator (``bem_farrow``), for I and Q alike, in Horner's form of the cubic
Lagrange interpolator scaled by 6. It works on the top 14 bits of each stored
sample, ``v(k) = x(k) >>> 2``:

- ``d3 = (v(n+2) - v(n-1)) + 3 * (v(n) - v(n+1))``
- ``d2 = v(n-1) + v(n+1) - 2 * v(n)``
- ``d1 = 6 * v(n+1) - 2 * v(n-1) - 3 * v(n) - v(n+2)``
- ``h3 = (d3 * mu) >>> 10``
- ``a2 = sat18(h3 + 3 * d2)``, ``h2 = (a2 * mu) >>> 10``
- ``a1 = sat18(h2 + d1)``, ``h1 = (a1 * mu) >>> 10``
- ``f = sat16((h1 + 6 * v(n)) >>> 1)``

``d3`` and ``d1`` fit in 18 bits without saturation. The interpolator's output
is 0.75 times the interpolated sample.

NCO (``bem_nco``):

- phase ``p(0) = 0``, ``p(m+1) = (p(m) + F(m)[31:8]) mod 2^24``
- frequency ``F(0) = freq * 256``, ``F(m+1) = (F(m) + rate) mod 2^32``, rate
  sign-extended
- table ``T[k] = round(1023 * sin(2 * pi * (k + 0.5) / 256))``, k = 0 to 63
- with ``i = p[23:16]``, ``q = i[7:6]`` and ``k = i[5:0]``:
  ``sin(i)`` is ``T[k]``, ``T[63-k]``, ``-T[k]``, ``-T[63-k]`` for q = 0 to 3,
  and ``cos(i) = sin((i + 64) mod 256)``

Mixer (``bem_mixer``), with ``c = cos``, ``s = sin`` and three real multipliers:

- ``k1 = c * (fi + fq)``, ``k2 = fi * (s - c)``, ``k3 = fq * (c + s)``
- ``mi = sat16((k1 - k3) >>> 10)``, ``mq = sat16((k1 + k2) >>> 10)``
- ``oi = sat16((mi * gain) >>> 11)``, ``oq = sat16((mq * gain) >>> 11)``

A gain of 2,731 gives unity from stored sample to output, since the
interpolator's output is 0.75 times the sample (0.75 x 2,731 / 2,048 = 1.0001).

The widths follow from the cell budget. A lane has 11 multipliers: six of
18 x 11 bits in the interpolator, three of about 17 x 12 in the mixer and two of
16 x 13 for the gain. With full 16-bit samples in the interpolator the
coefficients need 20 bits, and the first synthesis gave 17,600 cells a lane
against the planned 11,000, which would have pushed the die past 7 mm2 at 62%
utilization (see runs/synthesis.rst).

A valid bit travels with the samples. An invalid lane adds zero. The partition
output is ``sum_i``, ``sum_q``, the sums of its lanes, 17 bits each at
``LANES`` = 2 (16 + ceil(log2(LANES)) in general).

Waveform loading
~~~~~~~~~~~~~~~~

An AHB write to the waveform window goes to every lane's copy in every
partition. In each lane it waits in a one-entry buffer for a cycle in which the
lane does not read that bank. Lane reads always win, and a lane reads each bank
at most every other cycle in steady state, so a write waits at most three
cycles. A lane that reads a word in the cycle in which a write to it waits reads
the old value. The host should not rewrite a waveform while a burst plays it;
the samples that burst then reads may be old or new.

Combiner
--------

``bem_combiner`` registers the four carrier sums, adds them, shifts the sum
right by ``CTRL.SHIFT`` (0 to 3), saturates to 16 bits and drives the DAC port
register: ``dac_i = sat16((sum_i0 + sum_i1 + sum_i2 + sum_i3) >>> SHIFT)``, and
alike for Q. ``dac_valid`` is high in every cycle outside the sample reset and
the two cycles after its release, so the stream carries one sample per cycle,
1,000 samples per 1,000 cycles.

Release 1.1 adds two controls after the saturation, for DAC boards whose I and Q
are wired crossed or whose upconverter inverts the spectrum. With ``i`` and
``q`` the saturated sums above:

- ``CTRL.INVERT_Q`` (bit 9) applies first and negates Q:
  ``q' = sat16(-q)``, so that -32768 gives +32767; with the bit clear ``q' = q``.
- ``CTRL.SWAP_IQ`` (bit 8) applies second: with it set ``dac_i = q'`` and
  ``dac_q = i``; with it clear ``dac_i = i`` and ``dac_q = q'``.

So with both bits set, ``dac_i`` carries the negated Q and ``dac_q`` carries I.
With both clear the port carries release 1.0's stream.

A ``CTRL`` write changes ``SHIFT``, ``SWAP_IQ`` and ``INVERT_Q`` together at one
sample. If ``bem_regs`` performs the write in sample cycle t (its strobe from the
bridge), the register holds the new value from cycle t+1, the saturated sums are
formed with the new ``SHIFT`` at the edge that ends cycle t+1, and the DAC port
register applies the new ``SWAP_IQ`` and ``INVERT_Q`` to the sample that it takes
at the edge that ends cycle t+2. The samples on ``dac_i`` and ``dac_q`` up to cycle t+2 carry the old
setting and those from cycle t+3 on carry the new one, each sample wholly the
old or wholly the new. The controls are held in a register of the port's
free-running branch, one cycle behind ``CTRL``, so that a change while the
combiner's gate is closed is taken as well.

Each reset alone acts on the two bits as on the rest of ``CTRL``:
``rst_sample_n`` clears them (and ``dac_*`` read zero while it is low);
``rst_fabric_n`` leaves them as they are, and a ``CTRL`` write that had crossed
the bridge when it arrived is performed whole, with its ``SHIFT``, ``SWAP_IQ``
and ``INVERT_Q``, or not at all. A write in the first accesses after either reset
follows the rows of the reset table below.

``dac_valid``, the start latency (24 cycles), the fetch latency (3 cycles) and
the stream rate (1,000 samples per 1,000 cycles) are unchanged by either bit.

Clip indicator
~~~~~~~~~~~~~~

Release 1.3 adds ``STATUS.SAT_SEEN`` (bit 17), a sticky flag that tells the DAC
board's users that the composite stream has clipped. It is set when the
saturation clamps the I or the Q sum of a sample, that is, when
``(sum_i0 + sum_i1 + sum_i2 + sum_i3) >>> SHIFT`` or the same sum of Q lies
outside -32768 to 32767. A shifted sum of exactly 32767 or -32768 does not set
it. ``INVERT_Q`` comes after the saturation, so its negation of -32768 to +32767
never sets it, and neither does ``SWAP_IQ``.

The flag is set in the cycle before the clamped sample reaches the DAC port. If
the saturated sum formed at the edge that ends cycle t is clamped, ``SAT_SEEN``
is 1 from cycle t+1 and the clamped sample is on ``dac_i`` and ``dac_q`` in cycle
t+2. In terms of the port, a clamped sample on ``dac_i`` and ``dac_q`` in cycle d
sets the flag from cycle d-1. ``bem_regs`` reads ``STATUS`` in the cycle of its
strobe from the bridge, so a read performed in cycle r returns the flag as it
stands in cycle r, and the first read that returns a clip is the first one
performed in cycle d-1 or later.

A ``STATUS`` write with bit 17 one clears the flag, and a write with bit 17 zero
leaves it. Every other ``STATUS`` bit stays read-only. A write performed in cycle
w clears the flag from cycle w+1, unless the saturated sum formed at the edge
that ends cycle w is clamped, in which case the flag stays set. That sample is
on the port in cycle w+2. The sample reset clears the flag and holds it clear.
The fabric reset alone leaves it as it is.

The flag is held by a register of the port's free-running branch, so that a
clearing write is taken while the combiner's gate is closed. Clamps can only
happen while that gate is open, since the sums behind a closed gate have
drained to zero: the gate opens with any active lane and closes 15 cycles
after the last one (``drain``), and an assertion in the RTL checks it.

Latency
-------

.. list-table:: Scheduled start to first sample at the DAC port
   :header-rows: 1

   * - step
     - cycles
   * - start time reached to first address registered
     - 1
   * - address to bank output registered
     - 2
   * - bank select to interpolator window
     - 1
   * - second fetch to fill the four-sample window
     - 1
   * - Farrow coefficients
     - 2
   * - Horner steps, three multiplies each followed by an add
     - 6
   * - complex mixer
     - 3
   * - gain and saturation
     - 3
   * - lane sum and partition output register
     - 1
   * - combiner input register
     - 1
   * - carrier sum and saturation
     - 2
   * - DAC port register
     - 1
   * - total
     - 24

Output sample m of a burst with local start S is on ``dac_i`` and ``dac_q`` in
the cycle at local time ``S + 24 + m``, that is at network time
``B + offset + ceil(D) + 24 + m``. The latency is the same for every burst, lane
and carrier and for every remainder r. The 6 cycles left to the specification's
limit of 30 are kept for second stages on the five chained multipliers and a
repeater stage across the spine. The address-to-interpolator latency is 3 cycles
(limit 4): the address registered at cycle t gives the bank output register at
t+2 and the window at t+3.

Register bridge and resets
--------------------------

Every AHB access crosses into the sample domain through ``bem_reg_bridge``, a
four-phase request and acknowledge handshake with the address, direction and
write data held stable in registers that have no reset. Each request carries a
toggle tag that the acknowledge echoes, so a late acknowledge never completes a
newer request. All registers and memories are on ``clk_sample``.

Each domain's reset is synchronized into the other. The crossing of the fabric
reset into the sample domain asserts and releases synchronously to
``clk_sample``, so the sample half of the bridge never changes in the middle of a
strobe to ``bem_regs``.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - event
     - sample domain
     - fabric domain (AHB)
   * - ``rst_sample_n`` low
     - All sample-domain logic resets: lanes stop, queues and the sorted store
       empty, counters and registers take their reset values, local time
       restarts at zero. ``dac_*`` read zero, ``corr_ready`` is low. SRAM
       contents are kept. Pending changes are kept; one with tag 2 is folded
       at the second walk after the reset, any other at the first.
     - An access waiting for the sample domain ends with ERROR. Every access
       while the sample domain is in reset ends with ERROR, within 6 fabric
       cycles of its address phase. A memory write that ends with ERROR this
       way may have been performed before the reset arrived, so each lane's
       copy of the word reads old or new; a register write is undone by the
       reset itself.
   * - ``rst_fabric_n`` low
     - Keeps running. The sample half of the bridge resets once the
       synchronized fabric reset reaches it. An access that had crossed is
       either performed whole or not at all.
     - The AHB side resets, ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY.
   * - first access after ``rst_sample_n`` rises
     - Accesses are performed from the third sample cycle after the release.
       ``dac_valid`` rises, and local time reads 0, in the first cycle in
       which accesses are performed; ``corr_ready`` rises two cycles later.
     - An access in the first cycles after the release ends with ERROR and has
       no effect, or with OKAY and is performed exactly once. From 8 fabric
       cycles after the release every access is performed.
   * - first access after ``rst_fabric_n`` rises
     - unchanged
     - The access waits (``ahb_hreadyout`` low) until the sample half of the
       bridge is out of reset and idle, then completes with OKAY.

The flip-flops that drive SRAM pins, and the control logic that feeds them, use
a reset that asserts synchronously, so that a reset never lands inside a
macro's setup and hold window and never clears an address while a write enable
stays high. While that reset is asserted every clock gate is held open, so the
enables see the edges that clear them.

Reset distribution
~~~~~~~~~~~~~~~~~~

The reset nets are buffered by plan, not by timing repair. The sample reset's
two synchronizers stand side by side at mid-height on the east edge of the
spine (about x = 1,480 um, y = 1,340 um), where the channel from
``rst_sample_n`` meets the spine. That point is about 1,000 um from the terminal
unit in the south and from the register block and bridge in the north, and next
to the four partitions' reset pins. The fabric reset's synchronizer stands
between ``rst_fabric_n`` and the bridge (about x = 1,290 um, y = 2,420 um).

Each reset net then gets a tree of its own after the first placement. Its loads
are cut into groups of at most eight by place, each group gets a buffer at its
centre, and the buffers are grouped the same way until the root drives eight
loads or fewer. Leaves are ``sg13g2_buf_4``, the next level ``sg13g2_buf_8`` and
higher levels ``sg13g2_buf_16``. The synchronously asserted reset feeds its
synchronizer straight from the first one's output, ahead of the tree, and its
own loads are reached through an inverter that synthesis builds, so that
inverter's net gets a tree as well. Later repair leaves the trees alone.

The raw reset ports are bounded by 7.142 ns in ``func`` and 10 ns in ``shift``,
where every reset pin follows its port. From release 1.2 each bound keeps at
least 2.0 ns of slack in both modes at the slow corner, which flat timing
checks.

Clocks and power
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - ``func`` period
     - ``shift`` period
     - uncertainty, hold and setup
   * - ``clk_sample``
     - 7.142 ns
     - 40 ns
     - 0.05 and 0.235 ns
   * - ``clk_fabric``
     - 16 ns
     - 40 ns
     - 0.48 and 0.48 ns

Each lane sits behind its own clock gate at its root, enabled while a
descriptor waits for it, a burst plays, valid samples remain in its pipeline, a
waveform write waits in its buffers, or the sample reset is asserted. Once
none of these holds, the lane's gate enable is low within four cycles, and it
stays low while none holds. The scheduler, terminal unit and combiner have gates
of their own, each held open in every cycle of the reset that its enable names. The partition's
port registers are on its ungated branch. Clock gates are ``sg13g2_slgcp_1`` with
the test enable on ``scan_en``, so every gate is open in ``shift`` and every
flip-flop shifts.

From release 1.2 the top gates most of what used to run on its free branch.
Each gate's enable covers every edge at which a register behind it takes a new
value, and an assertion in the RTL states that for each load condition. Where
the registers behind a gate clear on the synchronously asserted reset (the
register block's), the gate's reset term is that reset. The port gates' data
registers and the time base's have no synchronous reset, and their gates take
the first synchronizer's reset. The strobe gate's enable comes straight from
the ``ncr_sf_strobe`` port, unregistered, because the time stamp must load at
the strobe's own edge. That path is timed as a clock-gating check against the
gate's early clock: 3.1 ns of input budget, then about 1.2 ns of wire and an OR
gate, which leaves 2.24 ns at the slow corner in flat timing.

.. list-table:: Clock gates of the top from release 1.2
   :header-rows: 1

   * - gate
     - registers behind it
     - open while
   * - ``g_port[k].u_gate_port``
     - descriptor and waveform data registers toward partition k, and its read
       data register
     - a descriptor or a waveform access for that partition is loaded, a
       window access waits for read data, or the sample reset is asserted
   * - ``u_regs.u_gate_control``
     - ``CTRL``, ``SF_LEN`` and the carrier registers
     - a register write, or the reset
   * - ``u_regs.u_gate_counters``
     - the five event counters
     - an event to count, a register write (a counter clears on its own
       write), or the reset
   * - ``u_regs.u_gate_access``
     - the window request address and data, and the read data
     - a bridge strobe, read data from a window, or the reset
   * - ``u_timebase.u_gate_strobe``
     - the strobe's local time stamp, the offset pipeline, ``NET_OFFSET`` and
       the cut-off time
     - ``ncr_sf_strobe``, each of the two cycles after it, or the reset

The port registers at the die edge stay on the free branch (``ncr_time``,
``corr_*``, the DAC registers), as do the time counters, the partitions' time
port and valid bits, the bridge and the reset synchronizers. A gate's later
clock would take hold margin from a port register's input, which the budgets
count from the mean clock arrival.

The sample-clock budget from ``clk_sample`` to any sink is 5.1 ns at the slow
corner, about 2.5 ns at the top and 2.3 ns inside a partition, and the skew over
every sample-clock sink of both levels, measured flat, is at most 0.7 ns. Each
SRAM's clock pin and its output registers hang under one parent buffer, with at
most 0.2 ns of skew among them. At the 512x32 macros the registers are clocked
one buffer after the macro on purpose (section Timing at 140 MHz).

In layout 3 the partition's tree took 1.6 to 1.7 ns and met the partition's
clock pin 0.66 to 0.69 ns after ``clk_sample``, so flat insertion delay was 2.14
to 2.40 ns and skew over every sample-clock sink 0.263 ns (runs/layout-3.rst).

Port budgets count from the mean clock arrival at the port registers. With the
DAC output budget of 3.5 ns the DAC register's clock-to-output and wire must fit
in 7.142 - 3.5 - 0.235 = 3.4 ns after that arrival, and ``corr_ready`` in
3.0 ns. The port registers are placed at their die edge.

Timing at 140 MHz
-----------------

Release 1.4 runs the same RTL at 7.142 ns. The survey of release 1.3's RTL at
the new period (runs/survey-1.rst) found two causes of misses, and both are
fixed where they arise, so the cycle behaviour, the start latency of 24 cycles
and the fetch latency of 3 cycles stay as they were. No multicycle or false path
is added inside ``clk_sample``.

.. list-table:: Path classes over budget at 7.142 ns (slow corner, placed)
   :header-rows: 1

   * - class
     - survey slack, platform and kit libraries
     - cause
     - fix
     - expected gain
   * - partition bank read (128 endpoints), top plan RAM read (32)
     - -0.158 and -0.159 ns, -0.149 and -0.150 ns
     - the 512x32 macro's clock-to-output of 6.4 to 6.55 ns, 6.73 ns derated,
       against 6.57 ns left by the period, uncertainty and a scan flip-flop's
       setup of 0.33 ns; no logic is in front of the register
     - the output registers are clocked one buffer after the macro, and they
       are the scan flip-flop with the shortest setup (``sg13g2_sdfbbp_1``)
     - about +0.12 ns from the skew after derates, and +0.108 ns (rising
       data) or +0.083 ns (falling data) from the setup
   * - Farrow multiplies, mixer, gain, descriptor queue, scheduler, time base
     - +0.091 to +0.399 ns, and -0.049 to +0.180 ns with the kit library
     - synthesis builds each multiply and adder just fast enough for the
       period by its own estimate, and the placed paths come out up to 0.3 ns
       slower than that estimate
     - synthesis builds the sample clock's logic 0.54 ns inside the period
       (0.775 ns of setup uncertainty in its constraints only)
     - +0.15 to +0.37 ns on these classes at placement, at the same area

The skew at a read port is bounded by the local skew limit of 0.2 ns at each
SRAM. The tree is first built balanced, as in release 1.3, with the macro and
its 32 output registers under a buffer of their own. The tree's buffers below
that buffer are then taken out, so it drives the macro's clock pin directly and
four ``sg13g2_buf_8``, each with eight registers taken in order along x. Every
register of a macro so lags it by the same buffer, 0.16 to 0.18 ns flat at the
slow corner, and the tree's own spread no longer adds to it. Placement times
the read paths with 0.12 ns of latency on the registers' clock pins, so that it
does not repair paths that the skew will close. Only OpenROAD's commands build
the skew.

The skew comes off the next stage. From a bank register that is the bank
select into the window and the host read-back into ``wave_rdata``, with more
than 3.6 ns to spare. From a plan RAM register it is the scheduler's release
sum into ``release_hold``, with about 1.0 ns (0.77 ns with the kit's library).
Hold into the registers loses the skew but keeps about 2.1 ns at the fast
corner, since the macro's read is slow there too. The faster flip-flop has the
same footprint as the plain scan flip-flop and sits on the scan chains like any
other. Its set pin is tied off by the same tie cell as its reset, which these
registers do not use.

Synthesis maps with the kit's cell library, whose slow corner is the later
revision that flat timing also reads. The margin of 0.54 ns was chosen from the
survey, where the placed logic paths came out up to 0.3 ns below the synthesis
estimate with that library. With the margin, the placed Farrow multiplies went
from -0.049 to +0.323 ns with the kit library and the mixer from +0.035 to
+0.395 ns, at the same utilization of 60.0%. A margin that built the logic for
6.2 ns gave less at placement than one for 6.6 ns, so it is kept at 0.54 ns.

Test
----

Full scan replaces every flip-flop, and every flip-flop but the spare ones is
on a chain. Each partition has four chains and the top
has four (three on ``clk_sample``, one on ``clk_fabric``), 20 in all, on
``scan_in[19:0]`` and ``scan_out[19:0]``; partition k uses bits 4k to 4k+3 and
the top bits 16 to 19. No chain mixes clocks or levels, and no chain ends on a
synchronizer's first stage. In ``shift`` both clocks run at 40 ns, ``scan_en``
and ``test_mode`` are 1, and each internal reset follows its port directly.

Memories
--------

No macro of 1,024 words or more is used. The usable macro list is written at
build time from the installed kit, and a check fails if a withdrawn macro is
found in a netlist or GDS.

.. list-table:: Memories
   :header-rows: 1

   * - use
     - macro
     - count
     - level
   * - waveform banks, even and odd, two for each lane
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 16
     - ``bem_carrier``
   * - descriptor queue
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 4
     - ``bem_carrier``
   * - terminal state
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - ``darwen_bem``
   * - burst time plan
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1
     - ``darwen_bem``

Every macro is clocked by ``clk_sample``, ``A_DLY`` is tied to 1, the BIST
ports are tied off and the bit masks are all ones. Each bank's output is
registered right at its pins, with no logic in front, because the 512x32 read
(6.4 to 6.7 ns at the slow corner) takes most of the period. The bank select
follows one cycle later.

Floorplan
---------

The die is about square. The four partitions sit in a 2x2 array either side of a
vertical spine. ``u_carrier0`` (lower left) is placed R0, ``u_carrier1`` (upper
left) MX, ``u_carrier2`` (lower right) MY and ``u_carrier3`` (upper right) R180,
so every partition's pins, on one long edge, face the spine. The interface pins
sit at the end of that edge nearest the die centre, so the four carrier sums
meet in the combiner at the centre of the spine.

.. list-table:: Floorplan at RTL freeze
   :header-rows: 1

   * - block
     - size
     - content
   * - ``bem_carrier``
     - 1,098.72 x 1,316.70 um (1.2:1)
     - lane 0's banks along the north edge, lane 1's along the south edge, pins
       facing inward; the 64x64 queue upright along the outer long edge; port
       registers and lane sum at the pin edge
   * - spine
     - 414.24 um wide
     - AHB front end, registers and plan SRAM (upright) at the north; scheduler
       and time base toward the centre; combiner and clock root at the centre;
       terminal unit and its two SRAMs, upright, in the south half
   * - die
     - 2,611.68 x 2,672.46 um (6.98 mm2)
     - limit 7 mm2

Utilization is the area of every placed standard cell (fill and decap aside)
over the core less the macros and their 20 um halos, and the target is 62% in
each partition. The horizontal channel between stacked partitions is 39.06 um,
within the limit of 40 um.

The outline was derived from the placed design. The first partition, 1,051.68 x
1,260 um, finished at 80.3% because each lane synthesized to 17,600 cells
instead of the planned 11,000. With the narrowed lanes (14,700 cells) a trial
outline of 1,092.48 x 1,309.14 um placed at 60.9%, and the tree and routing add
about 2.6 points, so the partition was set 6 um wider and 7.6 um taller. It
finishes at 61.8%. Four such partitions with the planned 460 um spine would
make a 7.10 mm2 die, so the spine was narrowed to 414.24 um, which still routes
with no overflow. The records are runs/carrier-layout-1.rst,
runs/carrier-layout-2.rst and runs/top-layout-1.rst.

Size
~~~~

The first plan put the design at about 124,000 cells as placed, with 11,000
cells a lane. The lanes cost more, and the planned size is corrected here from
measured figures. Placed cells are sign-off's count of the final layout without
fill cells (the kit needs no taps). Synthesized cells include buffers.

.. list-table:: Size at ``LANES`` = 2
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
   * - ``bem_carrier``, one copy
     - 33,284
     - 37,650
   * - ``darwen_bem``, own cells
     - 22,822
     - 28,412
   * - whole design, top and four partitions
     - 155,958
     - 179,012

The partition synthesized with ``LANES`` set to 1, 2 and 3 gives 16,845, 33,284
and 49,976 cells, so a lane costs about 16,600 synthesized cells. Placement,
the clock tree and repair add 13% in the partition, which makes about 18,700
placed cells a lane, or 75,000 for one lane in all four partitions. The planned
size is therefore about 179,000 placed cells at ``LANES`` = 2, and about
104,000 at ``LANES`` = 1. Three lanes would need about 254,000 cells and do not
fit the 7 mm2 outline at 62% utilization. The counts come from the sign-off runs
of both levels (runs/signoff-carrier-3.rst, runs/signoff-top-2.rst) and from
``make lane-cost`` (runs/size-1.rst).

Spare cells
~~~~~~~~~~~

From release 1.2 the top holds 288 spare cells for later metal-only changes,
about 1% of its own cells. Each of four units (the register block, the
scheduler, the terminal unit and the combiner) gets eight groups of nine, on a
grid of two rows of four points centred on the mean place of the unit's cells,
80 um apart in a row and 60 um between the rows. A group is ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_inv_2``, ``sg13g2_buf_4``, ``sg13g2_mux2_1``,
``sg13g2_a21oi_1`` and ``sg13g2_sdfrbp_1``, with an ``sg13g2_tielo`` that ties
every input low and an ``sg13g2_tiehi`` on the flip-flop's reset. The spares are
placed after global placement, fixed once legal, and no later stage moves or
removes them. The 32 spare flip-flops have their clock tied and stand outside
the scan chains, which hold every other flip-flop; the scan checks count a
flip-flop whose clock a tie cell holds as a spare and report how many. Their
area and leakage are counted in every figure. Spare cells serve no function
until a change uses them, which is their purpose.

Metal-only change of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SAT_SEEN`` is built into release 1.2's final top database from 13 of its
spare cells, so that only Metal1 to Metal4 and Via1 to Via3 change. No cell is
added, removed, moved or resized, and the base layers, Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2 stay as they are. The top has no metal fill,
only filler cells, which stay where they are. The logic takes nets that the
released netlist already has. Each was found by simulating the released
netlist's logic on random register values and comparing every net with the
wanted function (``scripts/eco_nets.py``), and the equivalence check proves the
result. Where several nets carry a function, the one chosen has wires on
Metal4 at most, since a net that is routed again loses all its wires, and room
under the fanout limit of 8.

.. list-table:: Nets of the released netlist that the change reads
   :header-rows: 1

   * - net
     - function
     - loads before
   * - ``_16099_``
     - I sum above 32767 after the shift
     - 2
   * - ``_16100_``
     - I sum below -32768 after the shift
     - 7
   * - ``_15970_``
     - Q sum not above 32767 after the shift
     - 7
   * - ``_15967_``
     - Q sum below -32768 after the shift
     - 7
   * - ``_00854_``
     - register write (``strobe & strobe_write & is_register``)
     - 7
   * - ``_00972_``
     - offset 0x004
     - 4
   * - ``_01471_``
     - write data bit 17, inverted
     - 2
   * - ``net6554``
     - register access (``strobe & is_register``) outside the synchronous reset
     - 5
   * - ``_01307_``
     - next value of ``access_rdata[17]`` in release 1.2
     - 1

.. list-table:: Spare cells used
   :header-rows: 1

   * - spare cell
     - function
   * - ``spare_u_combiner_6_nor2_1``
     - I not clamped
   * - ``spare_u_combiner_6_mux2_1``
     - Q not clamped: ``_15970_`` unless ``_15967_``, the other input left on
       the tie cell
   * - ``spare_u_combiner_6_nand2_1``
     - a clamp on I or Q
   * - ``spare_u_regs_2_nand2_1``
     - no register write to offset 0x004
   * - ``spare_u_regs_2_nor2_1``
     - a clearing write (with ``_01471_``)
   * - ``spare_u_regs_2_buf_4``
     - drives the clearing write 520 um south to the flag
   * - ``spare_u_combiner_2_mux2_1``
     - the flag kept, unless a clearing write comes (other input on the tie
       cell)
   * - ``spare_u_combiner_2_nor2_1``
     - next flag, inverted: neither a clamp nor a kept flag
   * - ``spare_u_combiner_2_inv_2``
     - next flag
   * - ``spare_u_combiner_2_sdfrbp_1``
     - ``SAT_SEEN``
   * - ``spare_u_combiner_2_buf_4``
     - drives the flag 520 um north to the register block
   * - ``spare_u_regs_1_nand2_1``
     - no register access at offset 0x004 (a read or a write)
   * - ``spare_u_regs_1_mux2_1``
     - ``access_rdata[17]``'s next value: the flag on a ``STATUS`` access,
       ``_01307_`` otherwise

The mux in front of ``access_rdata[17]`` can select the flag outright, because
the released read multiplexer gives zero in bit 17 at offset 0x004, and its
select carries the synchronous reset, so the read data still clears under it.
Like every register, ``access_rdata`` loads on a write as well as on a read.

The flag's flip-flop sits in the combiner, next to the saturation, so that the
clamp, the path with the least slack, stays short. Only the clearing write and
the flag's read-back cross the 520 um to the register block, and both start at
registers with more than 2 ns to spare. The flip-flop takes its clock from
``clknet_leaf_63_clk_sample``, a leaf of the free-running branch that also
clocks the DAC port registers (4 sinks before), and its reset from
``reset_sample_tree_0_23255``, a leaf of the planned tree of the sample reset
that asserts asynchronously (root ``u_reset_sample.u_bypass``, 7 loads before),
so both stay within the fanout limit of 8. Its scan enable comes from
``net2451`` (6 loads). It joins the chain on ``scan_in[17]`` between
``u_combiner.dac_q[11]`` and ``u_combiner.dac_q[6]``, on the same clock leaf,
which takes that chain from 1,820 to 1,821 flip-flops. The spare flip-flops
outside the chains are then 31.

The router moves neighbouring nets and clock trunks when it routes a change, so
every net that the change does not touch is held. The touched nets (31: the 9
new ones, the 9 nets above, the clock, reset and scan enable leaves, both ends
of the chain's link, the tie nets of the five spare groups and the tiehi net
whose flip-flop reset moved) lose their wires and are routed again on Metal2 to
Metal4. In a scratch session every other net is made special, with its wire
shapes as special boxes. Held metal right at a touched pin leaves the router no
way into it, so the nets with wires within 1 um of a touched pin on Metal1,
Via1 or Metal2 stay ordinary there and may be moved to make way, unless they
reach Metal5. The touched nets' routes, and those of the neighbours that moved,
are written into the patched database, checked against a DEF spliced from the
same routes, and the finish stage writes the final views.

The goals are at most 0 cells added, removed, moved or resized, at most 100 nets
routed again and at most 44.3 mW of sign-off power. The other targets are
release 1.2's, with nothing given away. Each sign-off slack, the worst of each
mode at each corner as sign-off reports it, stays within 2% of the period of
release 1.2's (0.157 ns in the sample clock). Flat timing keeps slow setup of at
least +0.410 and +0.069 ns with the two cell library revisions and fast hold of
at least +0.060 and +0.046 ns, skew of at most 0.7 ns, insertion of at most
5.1 ns and local skew at each SRAM of at most 0.2 ns. The raw reset bounds keep
2.0 ns in both modes. Power by release 1.2's method keeps the top's own idle at
7.0 mW at most, the whole design's idle over full load at 10% at most and full
load at 184.3 mW at most. Fetch latency 3, start latency 24, the stream rate
and the 8 bursts stay. The top's LEF keeps release 1.0's class, size and pins, and the
partition and its ten views are not touched. The new paths (the clamp to the
flag, the clearing write, the read-back and the scan link) are reported with
their slack at slow and fast. A mask check XORs release 1.2's and release 1.3's
merged GDS layer by layer and fails on a change outside Metal1 to Metal4 and
Via1 to Via3.

Partitions route on Metal1 to TopMetal1, with Metal5 straps across their SRAMs
and supply pins on TopMetal1. The top adds TopMetal2 across the die. The static
IR drop limit of 3% per rail is shared, 1.5% inside a partition and 1.5% at the
top.

One-lane derivative
-------------------

Release 1.5 adds a lower-cost product beside release 1.4: the same RTL with one
lane in each carrier. It is built with the define ``BEM_ONE_LANE``, which sets
``LANES`` to 1 in the package and names the cells ``darwen_bem_one_lane`` (top)
and ``bem_carrier_one_lane`` (partition, instances ``u_carrier0`` to
``u_carrier3``), so that both products' views can sit in one library. Without
the define the RTL gives release 1.4's netlists byte for byte. Clocks, resets,
modes, registers and ports keep their names, and every port keeps its width
except at the partition, where ``lane_active`` has one bit and the lane sums
``sum_i`` and ``sum_q`` have 16.

Function
~~~~~~~~

Each carrier plays one burst at a time, so up to four bursts play at once. A
burst whose carrier's lane is still busy at its assignment is dropped and
counted as a collision, exactly as in release 1.4 when both lanes are busy.
The lane-busy gap, the latencies (start 24 cycles, fetch 3), the sample rate
and the DAC stream are release 1.4's. The host sees the differences listed in
*Darwen-BEM interface*, section One-lane derivative.

Floorplan
~~~~~~~~~

.. list-table:: Floorplan of the one-lane derivative
   :header-rows: 1

   * - block
     - outline
     - arrangement
   * - ``bem_carrier_one_lane``
     - 804.48 x 965.16 um (0.776 mm2, 1.2:1)
     - the lane's even bank along the north edge and its odd bank along the
       south edge, pins facing the fetch between them; the 64x64 queue upright
       along the west (outer) edge; every pin on the east edge, from 945 um
       down, in release 1.4's groups and order
   * - spine
     - 600 um wide
     - release 1.4's units; the plan RAM upright at the north against the
       spine's west edge; the two 256x64 terminal RAMs upright in the middle of
       the south half, 100 um inside the spine's edges, pins facing each other
       across a 162 um column
   * - die
     - 2,208.96 x 1,969.38 um (4.35 mm2)
     - the right-hand pair mirrored; a 39.06 um channel between the stacked
       partitions; release 1.1's pins on the same edges in the same order,
       moved with the die's centre lines by whole track pitches

The outline was derived from a placed trial. At the architecture's estimate of
about 800 x 965 um, laid on the 0.42 um track and 3.78 um row grids with
release 1.4's core margins, the partition placed at 61.6% (292,839 um2 of cells
over 475,570 um2 free of macros and halos), within 0.4 points of the 62%
target, so the trial outline was kept. It finishes at 63.9% after the tree and
repair. The die follows from two partitions and the channel in height and two
partitions and the spine in width. It is under the 4.5 mm2 limit.

A lower partition's pins take 562 to 945 um of its east edge. In release 1.4
the terminal RAMs stand 2 um from the spine's edges and reach 884 um, which
would put their 20 um keep-outs in front of those pins. In the derivative they
stand 100 um inside the edges, and the floorplan check holds every SRAM
keep-out out of the 40 um in front of each partition's pins. The plan RAM keeps
release 1.4's place, since the upper partitions' pins end at 1,408 um and its
keep-out starts at 1,523 um.

Size
~~~~

.. list-table:: Size of the one-lane derivative
   :header-rows: 1

   * - level
     - estimate, synthesized
     - synthesized
     - placed at the trial
   * - ``bem_carrier_one_lane``, one copy
     - about 16,900
     - 16,809
     - 18,687
   * - ``darwen_bem_one_lane``, own cells
     - about 23,000
     - 22,696
     - 26,905

Placed cells here are the trial's instances at placement less macros and
partitions. The final counts are sign-off's ``placed_cells`` (section Size
gives release 1.4's).

Clock tree
~~~~~~~~~~

The derivative keeps release 1.4's speed grade and its read-port measures: the
512x32 output registers are ``sg13g2_sdfbbp_1``, one ``sg13g2_buf_8`` after the
macro, and synthesis builds the sample clock's logic 0.54 ns inside the period.
Its trees add two steps that release 1.4 lacks (runs/clock-spread-1.rst). In
release 1.4 each 512x32 group lost the depth of the subtree that was taken out
to build the skew and arrived 0.15 to 0.35 ns ahead of the balanced tree,
which doubled the flat skew to 0.527 ns. The derivative puts buffers in front of
each group's own buffer until its clock pin is back at the balanced latency.
At the top, the tree builder lines up a partition's latest register with the
top's earliest, so the derivative also puts a buffer in front of each
partition's clock pin until the middle of the partition's insertion delay meets
the mean latency of the top's registers. The flat skew is then 0.298 ns at the
slow corner, against the limit of 0.7 ns, with 0.2 ns at each SRAM as the local
limit.

Power
~~~~~

The top's own idle power (6.36 mW in release 1.4) does not shrink with the
lanes, so the ratio of idle to full load rises with one lane. The derivative's
full load is its own workload. It keeps each of its four lanes at least as busy
as release 1.4's workload keeps lane 0, and it is stated with the figures in
section Full load of the one-lane derivative. Idle over full load is held to
the specification's 15%. Release 1.4's own bar of 10% does not bind the
derivative.

Full load of the one-lane derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With one lane, release 1.4's workload would lose the bursts that it plays on
lane 1 to collisions. The derivative's workload run (``+test=workload``)
therefore has a plan of its own, with the terminals, corrections and waveform
rewrites of release 1.4's. Each carrier c plays a chain of four bursts from
soon after the boundary to 1,400 samples after it, two from terminal c and then
two from terminal c + 4. Bursts of one terminal follow each other at the
lane-busy gap, since corrections move their starts together, and where the
terminal changes 16 cycles absorb the drift between the two delays.

A lane is counted busy from a burst's start S to its ``busy_until`` of
S + N + 1, over the superframes from the first boundary on.

.. list-table:: Lane-busy fractions of the workload run (per mille)
   :header-rows: 1

   * - product
     - carrier 0
     - carrier 1
     - carrier 2
     - carrier 3
   * - release 1.4, lane 0
     - 195
     - 210
     - 225
     - 239
   * - release 1.4, lane 1
     - 254
     - 269
     - 283
     - 298
   * - derivative, its one lane
     - 646
     - 622
     - 598
     - 574

The run fails if any lane is busy less than 239 per mille (release 1.4's
busiest lane 0) or if a burst collides or comes late. It peaks at four bursts
at once, keeps the stream at 1,000 samples per 1,000 cycles, and starts every
burst 24 cycles after its scheduled start. Idle over full load on the final
layouts is 12.1% (``make power-ratio PRODUCT=one_lane``), with 145.03 mW at
full load and the top's own cells at 6.37 mW idle, against 9.7% for release
1.4. The idle power was not reduced, since the ratio is under 15%.

RTL freeze
----------

The RTL was frozen at commit 9142de4, when every bench run passed and the bench
reached 99.1% of lines and 98.4% of branches (runs/signoff-carrier-1.rst). A
later change to the RTL needs a reason from a report, a review finding or a
failing test, and is listed here with it.

.. list-table:: Changes to the RTL after the freeze
   :header-rows: 1

   * - release
     - change
     - reason
   * - 1.1
     - ``CTRL.SWAP_IQ`` and ``CTRL.INVERT_Q`` at the DAC port
     - section Combiner
   * - 1.2
     - clock gates of the top
     - section Clocks and power
   * - 1.3
     - ``STATUS.SAT_SEEN``
     - section Clip indicator
   * - 1.5
     - the define ``BEM_ONE_LANE`` in the package, the partition and the top,
       which sets ``LANES`` to 1 and names the derivative's cells; without it,
       synthesis gives release 1.4's netlists byte for byte
     - section One-lane derivative
   * - 1.6
     - the plan fetch reads the next entry's first word in the cycle in which
       the second word of the one before returns
     - invalid entries, and valid ones due one at a time, took five cycles
       each, so a plan within the burst-rate limit lost bursts as late
       (section Walk and cut-off; test ``walk_rate``)
   * - 1.6
     - a correction's merge judges the stored change against the correction's
       own tag
     - a correction taken in the last cycles before a cut-off, or written in
       the first cycles of a sample reset, was folded apart from a change with
       the same tag, and a clamp then changed the burst (section Corrections;
       test ``correction_cutoff``)
