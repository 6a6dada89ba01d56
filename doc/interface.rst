Darwen-BEM interface
====================

This page lists what is seen at the ports and registers of ``darwen_bem`` and of
the carrier partition ``bem_carrier``. The function behind them is in the
*Darwen-BEM specification*.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_sample``
     - in
     - 1
     - 
     - east
     - sample clock, 140 MHz (127.5 MHz up to release 1.3)
   * - ``rst_sample_n``
     - in
     - 1
     - async
     - east
     - sample-domain reset, active low, asserted asynchronously
   * - ``clk_fabric``
     - in
     - 1
     - 
     - north
     - fabric clock, 62.5 MHz
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - north
     - fabric-domain reset, active low, asserted asynchronously
   * - ``ahb_haddr``
     - in
     - 32
     - fabric
     - north
     - AHB-Lite address; bits 16:0 are decoded
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - north
     - write
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - north
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - north
     - only 32-bit (2) is accepted
   * - ``ahb_hburst``
     - in
     - 3
     - fabric
     - north
     - ignored; each beat stands alone
   * - ``ahb_hprot``
     - in
     - 4
     - fabric
     - north
     - ignored
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - north
     - slave select
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - north
     - previous transfer done
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - north
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - north
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - north
     - transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - north
     - 0 OKAY, 1 ERROR
   * - ``corr_valid``
     - in
     - 1
     - sample
     - west
     - correction valid
   * - ``corr_data``
     - in
     - 64
     - sample
     - west
     - correction word
   * - ``corr_ready``
     - out
     - 1
     - sample
     - west
     - correction taken when valid and ready are high
   * - ``ncr_time``
     - in
     - 32
     - sample
     - west
     - network time, read in strobe cycles
   * - ``ncr_sf_strobe``
     - in
     - 1
     - sample
     - west
     - superframe boundary
   * - ``dac_i``, ``dac_q``
     - out
     - 16 each
     - sample
     - east
     - composite stream, two's complement
   * - ``dac_valid``
     - out
     - 1
     - sample
     - east
     - high in every cycle outside the sample reset and the two cycles after
       its release
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - 
     - south
     - internal resets follow their ports
   * - ``scan_in``
     - in
     - 20
     - 
     - south
     - chain inputs; partition k uses 4k to 4k+3, the top 16 to 19
   * - ``scan_out``
     - out
     - 20
     - 
     - south
     - chain outputs

In ``func``, ``scan_en`` and ``test_mode`` are 0.

AHB-Lite slave
--------------

Every access with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans`` NONSEQ or
SEQ is a transfer. IDLE and BUSY get a zero-wait OKAY. A transfer with
``ahb_hsize`` other than 2, with an address outside the map, or while the sample
domain is in reset, ends with the two-cycle ERROR response
(``ahb_hreadyout`` low and ``ahb_hresp`` high, then both high). Every other
transfer is inserted with wait states until the sample domain has performed it,
and ends with OKAY. Only one transfer is in flight at a time, and transfers are
performed in order.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - byte address
     - window
     - access
   * - 0x00000 to 0x000FF
     - registers
     - see below
   * - 0x04000 to 0x047FF
     - burst time plan, word w at 0x04000 + 4w (w = 0 to 511)
     - read, write
   * - 0x08000 to 0x08FFF
     - terminal table, terminal t word j at 0x08000 + 16t + 4j; j = 0 and 1 are
       T0 bits 31:0 and 63:32, j = 2 and 3 are T1 bits 31:0 and 63:32
     - read, write
   * - 0x10000 to 0x1FFFF
     - waveform library. A write to 0x10000 + 4k (k = 0 to 1023, bits 15:12
       ignored) goes to every lane of every carrier. A read of
       0x10000 + 0x4000 c + 0x1000 l + 4k returns word k of lane l of carrier c
     - read, write

A read of a lane number of ``LANES`` or more, and any other address, ends with
ERROR. An offset of the register window that the table does not list ends with
ERROR. Reserved register bits read as zero.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - 0 ``RUN`` (walk enable); 5:4 ``SHIFT``, combiner shift; 8 ``SWAP_IQ``,
       I and Q exchanged at the DAC port; 9 ``INVERT_Q``, Q negated at the DAC
       port, ahead of the exchange (both release 1.1; reserved and read as zero
       in release 1.0). Clearing ``RUN`` ends no walk in progress; it keeps
       later cut-offs from starting one.
   * - 0x004
     - ``STATUS``
     - RO, bit 17 write-one-to-clear
     - 0
     - 11:0 lane active, carrier c lane l at bit 3c + l. For a burst with
       start S and length N the lane's bit is 1 at least from local time
       S - 10 to S + N + 9, and is 0 before S - 64 and after S + N + 63
       unless another burst holds the lane. Bit 16 strobe seen;
       17 ``SAT_SEEN``, the composite stream has clipped since it was last
       cleared (release 1.3; read as zero before). A clamped sample on
       ``dac_i`` and ``dac_q`` in cycle d sets it from cycle d-1, and a read
       performed in cycle d-1 or later returns it. A write with bit 17 one
       clears it from the next cycle, unless the sum formed at the end of the
       write's cycle clamps (the sample on the port two cycles later), which
       keeps it set.
       The sample reset clears it, the fabric reset alone does not.
   * - 0x008
     - ``SF_LEN``
     - RW
     - 0
     - 31:0 superframe length in samples. At least 164; with less no walk
       takes place.
   * - 0x00C
     - ``SF_COUNT``
     - RO
     - 0
     - 7:0 superframe being walked
   * - 0x010
     - ``TIME``
     - RO
     - 0
     - 31:0 local time
   * - 0x014
     - ``NET_OFFSET``
     - RO
     - 0
     - 31:0 network time minus local time
   * - 0x018
     - ``SLIP_COUNT``
     - RO, write clears
     - 0
     - 15:0
   * - 0x01C
     - ``COLLISION_COUNT``
     - RO, write clears
     - 0
     - 15:0
   * - 0x020
     - ``LATE_COUNT``
     - RO, write clears
     - 0
     - 15:0
   * - 0x024
     - ``BURST_COUNT``
     - RO, write clears
     - 0
     - 15:0 bursts assigned to a lane
   * - 0x028
     - ``CORR_COUNT``
     - RO, write clears
     - 0
     - 15:0 corrections taken
   * - 0x040 + 16c
     - ``CARRIER_STEP[c]``
     - RW
     - 0
     - 19:0 stored samples per output sample, u0.20
   * - 0x044 + 16c
     - ``CARRIER_FREQ[c]``
     - RW
     - 0
     - 23:0 carrier frequency, s24, 2^-24 cycle per sample

Counters stop at 0xFFFF. An event in the cycle of a clearing write is not
counted. A write to a read-only register has no effect and ends with OKAY.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - waveform write and lane read of the same bank
     - The read wins. The write waits in the lane's one-entry buffer, at most
       three cycles, and the read returns the old word.
   * - plan write and the walk
     - The walk reads each entry ahead of its time, from its cut-off on. A
       write performed before the cut-off is seen by that walk; one performed
       after it may be seen in that superframe or only in the next. Plans for
       the next superframe are written after the walk has passed the entries.
   * - ``SF_LEN`` or ``RUN`` written around a strobe or a cut-off
     - That strobe's B uses the old or the new ``SF_LEN``, and that cut-off's
       walk may start or not.
   * - correction and the scheduler's terminal read
     - Both are performed in the terminal unit's frame; the correction sees the
       scheduler's written-back state. Tags follow the cut-off as the
       specification states, so the result does not depend on the order.
   * - second correction for one terminal in one superframe
     - Before the cut-off the two changes add. After the cut-off, the first
       is folded into the state and the second waits for the next superframe.
   * - AHB terminal access and corrections
     - The AHB access takes the terminal slot while fewer than two corrections
       wait, otherwise corrections go first.
   * - AHB access during the sample reset
     - ERROR within 6 fabric cycles; nothing is written.
   * - AHB access during the fabric reset
     - No transfer is taken (the slave is in reset). A transfer that had
       crossed before the reset is performed whole or not at all.
   * - first AHB access after each reset
     - See the reset table in the specification, section Register bridge and
       resets.

Carrier partition ports
-----------------------

``bem_carrier`` has one clock. Every input and output is registered inside the
partition on its ungated clock branch.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_sample``
     - in
     - 1
     - sample clock
   * - ``rst_sample_n``
     - in
     - 1
     - the top's synchronized sample reset, active low
   * - ``time_next``
     - in
     - 24
     - local time of the next cycle
   * - ``desc_valid``
     - in
     - 1
     - descriptor word valid
   * - ``desc_lane``
     - in
     - 2
     - lane of the descriptor
   * - ``desc_word``
     - in
     - 1
     - 0 for W0, 1 for W1; W1 follows W0 in the next cycle
   * - ``desc_data``
     - in
     - 64
     - descriptor word
   * - ``wave_valid``
     - in
     - 1
     - one-cycle waveform request; one outstanding at a time
   * - ``wave_write``
     - in
     - 1
     - 1 write to every lane, 0 read
   * - ``wave_lane``
     - in
     - 2
     - lane to read
   * - ``wave_addr``
     - in
     - 10
     - stored sample index
   * - ``wave_wdata``
     - in
     - 32
     - write word
   * - ``wave_done``
     - out
     - 1
     - one-cycle pulse: write taken into every lane's buffer, or read data valid
   * - ``wave_rdata``
     - out
     - 32
     - read word
   * - ``sum_i``, ``sum_q``
     - out
     - 17 each
     - lane sum, 16 + ceil(log2(LANES)) bits
   * - ``lane_active``
     - out
     - ``LANES``
     - lane has a descriptor waiting, a burst playing or samples in its pipeline
   * - ``late_pulse``
     - out
     - 1
     - a head descriptor was discarded because its start had passed
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the partition's four chains

A waveform read of a lane number of ``LANES`` or more touches no SRAM. It ends
with ``wave_done`` and a zero ``wave_rdata``, so the next request can go out.
The top never sends one, since its address map ends such an AHB read with
ERROR.

One-lane derivative
-------------------

Release 1.5's one-lane derivative (``darwen_bem_one_lane``, with four partitions
``bem_carrier_one_lane``) has the ports, pins, registers and address map of
``darwen_bem``. It plays one burst at a time on each carrier, and the host sees
the differences below. No register states the lane count. Software can tell
the products apart by a read of lane 1's waveform window, which ends with ERROR
in the derivative.

.. list-table::
   :header-rows: 1

   * - item
     - ``darwen_bem`` (two lanes)
     - ``darwen_bem_one_lane``
   * - bursts playing at once
     - up to 8, two on each carrier
     - up to 4, one on each carrier
   * - waveform read of lane 1, 0x11000 + 0x4000 c + 4k
     - word k of lane 1 of carrier c
     - ERROR, like any lane number of ``LANES`` or more
   * - ``STATUS`` bits 11:0
     - lane active at bit 3c + l, bits 3c + 2 read as zero
     - lane active at bit 3c, bits 3c + 1 and 3c + 2 read as zero
   * - ``COLLISION_COUNT``
     - a burst whose carrier has both lanes busy at its start, or whose
       ``contention`` start falls before the ``busy_until`` of at least one
       lane
     - a burst whose carrier's lane is busy at its start, or whose
       ``contention`` start falls before the lane's ``busy_until``
   * - partition ``sum_i``, ``sum_q``
     - 17 bits
     - 16 bits
   * - partition ``lane_active``
     - 2 bits
     - 1 bit

Where requests meet, the derivative differs only when two bursts of one carrier
overlap. The later one is then dropped and counted in ``COLLISION_COUNT``, where
release 1.4 would play it on lane 1. A waveform write still goes to every lane,
which is the one lane of each carrier, and the write and read of one bank meet
as in release 1.4.

The partition's ``desc_lane`` must be below ``LANES``, so it is always 0 in
``bem_carrier_one_lane``. The top never sends another lane number, since its
scheduler assigns only lanes that exist.
