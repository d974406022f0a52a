ECR fail-capture chip: interface
================================

The chip takes the fail records of one DUT site from the tester on a 32-bit ingress port, merges and
compresses them into runs, sorts the runs into 512 row buckets and sends them to the host on a 16-bit
egress port. The host sets the chip up and reads its status over SPI. This document gives what can be
seen at the pins and in the registers. How the chip does it is in the design plan.

Ports
-----

Input budgets give the earliest and latest change of the signal after the rising edge of its clock at the
chip's pin, and the chip samples it on the next rising edge. Output budgets give how long before the host's
sampling edge (the next rising edge of the clock at the pin) the output must be stable, and how long after
it the output must hold. Every output drives a 5 pF board load.

.. list-table::
   :header-rows: 1
   :widths: 14 6 12 14 30 24

   * - Port
     - Dir
     - Clock
     - Budget (ns)
     - Functional use
     - Test use
   * - ``clk``
     - in
     - 115 MHz
     -
     - core clock
     - scan clock of group 0, MBIST clock
   * - ``rst_n``
     - in
     - none
     -
     - chip reset, asynchronous, active low
     - drives the resets directly in scan mode
   * - ``ing_clk``
     - in
     - 100 MHz
     -
     - forwarded ingress clock, asynchronous to ``clk``
     - unused
   * - ``ing_valid``
     - in
     - ``ing_clk``
     - input 0.0 to 4.5
     - ingress beat valid
     -
   * - ``ing_data[31:0]``
     - in
     - ``ing_clk``
     - input 0.0 to 4.5
     - ingress beat
     - bits 7:0 are scan inputs 0 to 7
   * - ``eg_clk``
     - out
     - 57.5 MHz
     -
     - ``clk`` divided by two, forwarded with true polarity
     -
   * - ``eg_valid``
     - out
     - ``eg_clk``
     - output 0.0 to 8.0
     - egress beat valid
     -
   * - ``eg_data[15:0]``
     - out
     - ``eg_clk``
     - output 0.0 to 8.0
     - egress beat
     - bits 7:0 are scan outputs 0 to 7, in MBIST mode bit 9 is done and bit 8 is fail
   * - ``eg_ready``
     - in
     - ``eg_clk``
     - input 0.0 to 8.7
     - host ready for an egress beat
     -
   * - ``irq``
     - out
     - ``eg_clk``
     - output 0.0 to 8.0
     - drop flag, a level
     -
   * - ``spi_sclk``
     - in
     - 25 MHz at most
     -
     - SPI clock, asynchronous to ``clk``
     - scan clock of group 1
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - input 0.0 to 16.0
     - SPI chip select, active low
     - scan clock of group 2
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - input 0.0 to 16.0
     - SPI data in
     - scan clock of group 3
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - output 0.0 to 16.0
     - SPI data out
     -
   * - ``test_mode[1:0]``
     - in
     - static
     -
     - mode select
     - mode select
   * - ``scan_en``
     - in
     - test clocks
     - see the design plan, Test timing
     - held low
     - 1 for shift, 0 for capture

Ingress data and ``ing_valid`` are launched by the tester from ``ing_clk``. Egress data, ``eg_valid`` and
``irq`` are launched by the chip on the rising edge of ``eg_clk`` and the host samples them on the
following rising edge, where it also launches ``eg_ready`` for the chip to sample one cycle later.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - ``test_mode``
     - Mode
     - Behaviour
   * - 00
     - functional
     - normal operation
   * - 01
     - scan
     - ``clk``, ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` clock test groups 0 to 3, ``scan_en`` selects shift or capture, and the reset synchronizers are bypassed
   * - 10
     - MBIST
     - March C- on every SRAM port, started by the release of the core reset
   * - 11
     - functional
     - the same as 00

``test_mode`` is changed only while ``rst_n`` is low. In scan mode the eight chains run from
``ing_data[7:0]`` to ``eg_data[7:0]``, two for each group. The tester does not strobe the other outputs,
which follow the logic as in functional mode (``spi_miso`` shifts out the register that the SPI's command
selected, for example).
Because ``spi_cs_n`` and ``spi_mosi`` are test clocks in scan mode, the SPI ignores both there as data.
Its bit counter is then cleared only by ``rst_n``, not by ``spi_cs_n``, and every SPI register that would
take a bit from ``spi_mosi`` (the input shifter, the command and the write data) takes 0 in its place, so a
capture pulse shifts a 0 into the SPI whatever ``spi_mosi`` does.

Scan protocol
~~~~~~~~~~~~~

In shift the tester runs a 20 ns cycle and pulses ``clk``, ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` at
0, 5, 10 and 15 ns into it, one group after the other. It drives the scan inputs 6 to 7 ns after the rising
edge of their group's clock and strobes the scan outputs 2 ns before the next one. For capture it pulses all
four clocks together, with a high time of 4.348 ns, and up to 200 ps apart. The inputs that the capture
pulse takes change 6 to 7 ns after the rising edge of their group's clock one capture period (8.696 ns)
earlier, and hold until 6 ns after the pulse.

``scan_en`` changes only in a tester cycle in which no clock is pulsed, 2 to 3 ns after the start of that
cycle. It falls in such a cycle after the last shift pulse and before the first capture pulse, and rises in
another after the last capture pulse and before the next shift pulse. For example, a load ends with the
group 3 pulse at 15 ns of cycle n, cycle n + 1 has no pulse and ``scan_en`` falls at 2 to 3 ns into it, and
the capture pulse comes in cycle n + 2.

``rst_n`` follows the same rule in shift and capture. It changes only in a tester cycle with no clock
pulse, 2 to 3 ns after the start of that cycle, so that every register leaves or enters reset between two
pulses of its group.

Ingress
-------

A record is two beats on consecutive ``ing_clk`` cycles, each with ``ing_valid`` high.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Beat
     - ``ing_data`` bits
     - Content
   * - 0
     - 31:24
     - ``ctl[7:0]``. Bit 0 marks the last record of a pattern (end of pattern). Bits 7:1 are reserved and ignored.
   * - 0
     - 23:0
     - logical address
   * - 1
     - 31:0
     - fail mask, one bit per DUT pin

The tester may leave ``ing_valid`` low for any number of cycles, but only between records, and never between
the two beats of one. After any reset that reaches the FIFO (chip, core or ingress), the chip takes as
the first beat 0 only a beat that follows a cycle in which it saw ``ing_valid`` low while out of reset. A
record that starts in the first
cycle after the reset ends is therefore ignored as a whole, and so is any record that started during the
reset. Ignored beats are not counted.

The FIFO holds 128 records, and one slot is kept for an end-of-pattern record. A record is accepted at its
beat 0 when at least two slots are free, or when exactly one is free and ``ctl[0]`` is set. Otherwise the
whole record is dropped, ``DROPPED`` counts it and the drop flag sets, which raises ``irq``. For example,
with 127 records waiting an ordinary record is dropped and an end-of-pattern record is taken. The ingress
sees a slot freed by the core a few cycles late, so the record at which dropping begins or ends is exact
only while the core is not reading, as during a sweep.

Processing
----------

The chip applies the steps below to the accepted records in arrival order. Each step has sequential
semantics: a record or run sees the full effect of every earlier one.

Merge window
   The window holds up to ``MERGE_ENTRIES`` entries (24 in this chip) of address and mask in arrival
   order. A record with a zero mask is not entered, although its ``ctl[0]`` still ends the pattern. A record
   whose address matches an entry ORs its mask into that entry, which keeps its place. Otherwise, when the
   window is full, the oldest entry is evicted first and the record then takes a new entry. An
   end-of-pattern record is handled like any other and then the window evicts every entry, oldest first.

Descrambler
   Each evicted logical address ``L`` becomes the physical address ``P`` with
   ``P[i] = (sel[i] < 24 ? L[sel[i]] : 0) ^ xor[i]`` for ``i`` from 0 to 23. The selects and the XOR word
   are in ``DESC_SEL0`` to ``DESC_SEL3`` and ``DESC_XOR``. Their reset values give ``P = L``.

Compressor
   One run is open at a time. A record extends it when its address is the run's start plus its length, in
   the same row, with an equal mask, and the run is shorter than 64. Otherwise the open run is closed and the
   record opens a new one. The end of a pattern closes the open run. The row is physical address bits 23:15
   and the column bits 14:0, so a run never crosses a row.

Buckets
   The row of a run's start is its bucket, and a bucket holds up to eight runs in the order they were
   closed. A bucket with eight runs is full and is drained: its runs are sent in order and it is emptied.
   The drain takes the lowest full bucket at or above the one after the last bucket drained, wrapping from
   511 to 0, and starts from 0 after a reset or a sweep. A run whose bucket is full and not yet
   emptied is spilled instead. It is sent as soon as the output allows, with bit 63 set, and ``SPILLED``
   counts it.

End of pattern
   Once every run of the pattern has reached its bucket and a drain in progress has finished, the chip
   sweeps the buckets from row 0 to 511 and sends the runs of every non-empty bucket in order, emptying it.
   It then sends every spilled run still waiting, and then the marker word. Records that come after the
   end-of-pattern record wait in the FIFO until the sweep is over (a few may enter the merge window first),
   and none of them reaches the output before the marker word. With ``eg_ready`` held high, the last beat
   of the marker word follows beat 1 of the end-of-pattern record within eight core cycles for each word
   sent after that record, plus 350 core cycles.

Order of the output
~~~~~~~~~~~~~~~~~~~

A waiting spilled run goes ahead of every drained or swept run that has not yet entered the four-word
egress buffer, so where spilled runs land among the others depends on timing. Which buckets fill and drain first also depends on timing. A
checker can rely on the rules below and on nothing else:

- The run words of a pattern, with bit 63 ignored, are exactly the runs that the steps above produce from
  its records, and they all come before its marker word.
- Spilled runs keep the order in which they were closed. So do the runs of one bucket that are not spilled.
- The runs of one drain form one group of eight words of one bucket, with only spilled runs between them.
- The groups sent by a sweep follow each other in ascending row order.
- The marker word is the last word of a pattern.

Egress
------

Every word is 64 bits and is sent as four 16-bit beats, bits 63:48 first.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Bits
     - Run word
     - Marker word
   * - 63
     - spilled (sent out of order)
     - 0
   * - 62
     - 0
     - 1
   * - 61:56
     - run length minus one
     - 0
   * - 55:32
     - start physical address, ``{row[8:0], column[14:0]}``
     - 0
   * - 31:0
     - fail mask
     - run words sent since the previous marker or reset, modulo 2^32

A beat is transferred at a rising edge of ``eg_clk`` at the pin where ``eg_valid`` and ``eg_ready`` are
both high. Once ``eg_valid`` is high it stays high with its data until the beat is taken. The host may lower
``eg_ready`` at any beat and may wait for ``eg_valid`` before raising it. The four beats of a word follow
each other without an idle cycle from the chip, and when the next word is ready its beat 0 follows beat 3
with no idle cycle either. The host must keep ``eg_ready`` high to hold the full ingress rate, because the
link has no spare capacity at 3.5 records a run.

SPI
---

The port uses SPI mode 0, most significant bit first. A frame starts when ``spi_cs_n`` falls and holds 40
rising edges of ``spi_sclk``: an 8-bit command ``{write, address[6:0]}`` with ``write`` 1 for a write and 0
for a read, then 32 data bits. A write takes effect at the 40th rising edge. For a read, the register is
selected at the 8th rising edge, the chip drives data bit 31 on ``spi_miso`` after that edge and the next bit
after each following rising edge, and the host samples on rising edges 9 to 40. The data bits on
``spi_mosi`` are ignored in a read.

Note that the chip changes ``spi_miso`` after rising edges, not falling ones. Both sides change their
outputs within the 0 to 16 ns budgets after a rising edge at the pins, so every bit is stable for at least
24 ns before the edge that samples it. ``spi_cs_n`` falls at least 24 ns before the first rising edge and
rises after the 40th, within the same budget. Between frames it stays high for at least one ``spi_sclk``
period.

A frame with fewer than 40 rising edges is ignored, and edges after the 40th are ignored until
``spi_cs_n`` rises. ``spi_miso`` is 0 from 16 ns after ``spi_cs_n`` rises until it falls. A read returns the value that the register
held at one moment between the fall of ``spi_cs_n`` and the 8th rising edge, even where the value comes
from another clock domain.

Registers
---------

Unlisted addresses read 0 and ignore writes. Unlisted bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 50 16

   * - Address
     - Name
     - Access
     - Fields
     - Reset value
   * - 0x00
     - ``ID``
     - RO
     - chip identifier
     - 0xEC5C0100
   * - 0x01
     - ``CTRL``
     - RW
     - [0] core reset, holds the core domain in reset while 1. [1] ingress reset, holds the ingress domain in reset while 1. [2] write 1 to clear the drop flag, reads 0.
     - 0
   * - 0x02
     - ``STATUS``
     - RO
     - [0] core domain in reset. [1] ingress domain in reset. [2] end-of-pattern flush or sweep in progress, from when the flush reaches the buckets until the marker word enters the four-word egress buffer. [3] drop flag. [4] MBIST done. [5] MBIST fail on any port.
     - 0
   * - 0x03
     - ``DROPPED``
     - RO
     - [15:0] records dropped at a full FIFO, saturating
     - 0
   * - 0x04
     - ``HALF_DROPPED``
     - RO
     - [15:0] records cut between their beats by a core reset, saturating
     - 0
   * - 0x05
     - ``SPILLED``
     - RO
     - [15:0] runs spilled, saturating
     - 0
   * - 0x06
     - ``PATTERNS``
     - RO
     - [15:0] marker words that entered the egress buffer, wrapping. A marker that a core reset cuts can already be counted.
     - 0
   * - 0x08
     - ``DESC_SEL0``
     - RW
     - bits [5j+4:5j] hold ``sel[6k+j]`` for ``j`` from 0 to 5, where ``k`` is the register number
     - 0x0A418820
   * - 0x09
     - ``DESC_SEL1``
     - RW
     - as ``DESC_SEL0``
     - 0x16A4A0E6
   * - 0x0A
     - ``DESC_SEL2``
     - RW
     - as ``DESC_SEL0``
     - 0x2307B9AC
   * - 0x0B
     - ``DESC_SEL3``
     - RW
     - as ``DESC_SEL0``
     - 0x2F6AD272
   * - 0x0C
     - ``DESC_XOR``
     - RW
     - [23:0] XOR word
     - 0
   * - 0x0D
     - ``MBIST``
     - RO
     - [11:0] fail bit of each port: 0 FIFO port A, 1 FIFO port B, 2 directory port A, 3 directory port B, 4 to 11 banks 0 to 7. [16] done.
     - 0

A write to ``CTRL`` writes all three bits, so a host that clears the drop flag writes the reset bits it wants
to keep with it. ``SPILLED`` and ``PATTERNS`` are cleared by ``rst_n`` only and keep their values through a
core or ingress reset. ``DROPPED``, ``HALF_DROPPED`` and the drop flag live in the ingress domain, so they
keep their values through a core reset and are cleared by ``rst_n`` or an ingress reset.

Interrupt
---------

``irq`` is the drop flag. It sets when a record is dropped at a full FIFO and stays set until the host
writes 1 to ``CTRL[2]`` or ``rst_n`` falls. While the core domain is in reset ``irq`` is low, and
``STATUS[3]`` still shows the flag. The drop flag and ``DROPPED`` change within four ``ing_clk`` cycles of
the dropped record's beat 0 at the pins, and a write of 1 to ``CTRL[2]`` clears the flag within eight
``ing_clk`` cycles of its 40th rising edge. ``irq`` follows the flag, and falls at a core reset, within 16
``clk`` cycles.

MBIST
-----

With ``test_mode`` at 10, the MBIST controller starts when the core reset is released and runs March C- at
the core clock on every SRAM port used in functional mode. It finishes within 60,000 ``clk`` cycles, which
covers every port run one after another. ``eg_data[9]`` then shows done and ``eg_data[8]`` shows a fail on any
port. The same bits are in ``STATUS`` and the ``MBIST`` register, which also gives a fail bit for each port.
The results stay until the next reset. A core reset, by ``rst_n`` or ``CTRL[0]``, clears the results, and
March C- starts again when it is released.

Resets
------

``rst_n`` resets the whole chip. Each domain leaves reset on its own clock, so ``clk`` and ``ing_clk`` must
run when ``rst_n`` rises, and ``rst_n`` must be low for at least 100 ns. The core domain is running at most
four ``clk`` cycles after ``rst_n`` rises, and the ingress takes records at most 16 ``ing_clk`` cycles after
it, subject to the rule on ``ing_valid`` above. The SPI logic leaves reset without ``spi_sclk`` edges, and
the first frame may start 100 ns after ``rst_n`` rises.

The host can also hold one domain in reset through ``CTRL``. The same latencies apply from the 40th rising
edge of the write that clears the bit. A CTRL reset takes hold at the second or third rising edge of its
domain's clock after the 40th rising edge of the write that sets the bit. The ingress stops for a core
reset at the fourth to eighth rising edge of ``ing_clk`` after that 40th edge. It frames a beat one cycle
after it samples it, so the record cut between its beats is the one whose beat 0 the pins present at the
``ing_clk`` edge before the one at which the ingress stops. ``STATUS[0]`` and ``STATUS[1]`` show a CTRL
reset within six ``clk`` cycles and ten ``ing_clk`` cycles of the 40th rising edge of the write that sets it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - What is lost
     - What carries on
   * - core (``CTRL[0]``)
     - the FIFO contents and both FIFO pointers, the merge window, the compressor, every bucket, the spill queue, the drain position and the egress word in progress. ``eg_valid`` and ``irq`` are low during the reset. The marker count starts again from 0.
     - the SPI logic, the registers, the descrambler set-up and the counters. The ingress stays out of reset but takes no record from the edge at which it stops until the core is running again.
   * - ingress (``CTRL[1]``)
     - the FIFO contents not yet read by the core, both FIFO pointers, and the ingress domain's ``DROPPED`` and ``HALF_DROPPED`` counters and drop flag. The lost records are not counted.
     - the core with every record it has already read. It resumes reading when the ingress is running again.
   * - chip (``rst_n``)
     - everything, including the counters, the drop flag and the descrambler set-up
     -

No port takes a transfer while the logic behind it is in reset. Ingress beats are ignored, ``eg_valid`` is
low and ``eg_ready`` is ignored, and an SPI frame is ignored while ``rst_n`` is low. A word cut by a core
reset is never completed, and the host discards the beats it has of it. The first beat after the reset is
beat 0 of a new word. The host must not rely on
``eg_clk`` edges while the core domain is in reset.

A record cut between its beats by a core reset is dropped and ``HALF_DROPPED`` counts it once. A record cut
by an ingress reset is dropped too, but the same reset clears the ingress domain's counters, so it is not
counted. In both cases its second beat is never taken as the first beat of a record.

Host rules
----------

The chip relies on the host for the rules below. It does not check them.

- The two beats of a record come on consecutive ``ing_clk`` cycles, and ``ing_valid`` falls only between
  records.
- No record of the next pattern is sent until the marker word of the previous one has arrived. A sweep of a
  store that holds seven runs in each of its 512 buckets sends 3,584 runs at eight core cycles each, about
  250 us, far longer than the FIFO lasts at 50 M records/s.
- ``DESC_SEL0`` to ``DESC_SEL3`` and ``DESC_XOR`` are written only between patterns, after a marker word or a
  reset and before the next record.
- ``spi_cs_n`` is high and ``spi_sclk`` is low when ``rst_n`` rises.
- ``clk`` and ``ing_clk`` keep running. A quiet ingress keeps ``ing_valid`` low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A record matches the merge entry that the record before it evicted
     - The record misses and takes a new entry, so the address reaches the compressor twice with separate masks.
   * - Runs to one bucket at any spacing, back to back included
     - Each takes the next place in the bucket in the order the runs were closed. None waits and none is lost.
   * - A ninth run for a bucket, or any run for a full bucket not yet emptied
     - The run is spilled with bit 63 set. Once the drain has emptied the bucket, the next run takes its first place.
   * - A drain read and a bucket write on one bank in one cycle
     - The write goes first and the read waits. Only timing changes.
   * - A directory read and a write to one address on one edge
     - The value read is never used, because the run gets the bucket's fill from the runs ahead of it. Nothing is seen at the ports.
   * - An end-of-pattern record while runs are still in flight
     - The sweep starts only when every earlier run has reached its bucket or the spill queue, so every run of the pattern leaves before its marker.
   * - A spilled run and a drained or swept run both ready at the egress
     - A waiting spilled run goes ahead of every drained or swept run that has not yet entered the four-word egress buffer.
   * - An SPI access during a core or ingress reset
     - It is served as usual. ``STATUS`` shows the reset. ``SPILLED`` and ``PATTERNS`` hold their values through either reset, and ``DROPPED``, ``HALF_DROPPED`` and the drop flag through a core reset.
   * - A reset between the two beats of a record
     - The record is dropped, and counted in ``HALF_DROPPED`` when the reset was a core reset, or it was already taken whole. The beat after the reset never starts a record.
   * - A record arriving while either FIFO side is in reset
     - It is ignored and not counted. For a core reset the ingress side is in reset from the ``ing_clk`` edge at which it stops (see Resets). A record that comes before that edge is taken and lost with the FIFO, or dropped and counted when the FIFO is full.
