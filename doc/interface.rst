Curlew-CSSRX interface
======================

This is what an integrator or a testbench sees of ``cssrx``: its ports, its
register map, and the outcome wherever two requests can meet on one address
or resource. Everything here is normative. Internal structure is in
``plan.rst``.

Ports
-----

All inputs are sampled on the rising edge of the clock named. Resets are
active low and asynchronous at the port.

.. list-table::
   :header-rows: 1
   :widths: 12 26 6 10 46

   * - edge
     - port
     - dir
     - clock
     - use
   * - west
     - ``clk_adc``, ``rst_adc_n``
     - in
     -
     - front-end clock (64 MHz ranging, 32 MHz data) and its reset
   * - west
     - ``adc_valid``, ``adc_rate``, ``adc_i[11:0]``, ``adc_q[11:0]``
     - in
     - clk_adc
     - one sample per cycle with ``adc_valid`` high; ``adc_rate`` is 1 for a
       sample taken at the 32 MHz data rate; I and Q are two's complement
   * - south
     - ``clk_core_rng``, ``clk_core_dat``
     - in
     -
     - 130 MHz and 65 MHz core clock inputs
   * - south
     - ``rst_core_n``, ``mode_data``
     - in
     - async
     - core reset; rate select, 1 selects the 65 MHz input
   * - north
     - ``clk_tx``, ``rst_tx_n``, ``tx_din[95:0]``
     - in
     - clk_tx
     - transmit sample bus in
   * - south
     - ``tx_dout[95:0]``
     - out
     - clk_tx
     - transmit sample bus out
   * - east
     - ``hclk``, ``hresetn``
     - in
     -
     - fabric clock (50 MHz) and reset
   * - east
     - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - AHB-Lite slave
   * - east
     - ``hreadyout``, ``hresp``, ``hrdata[31:0]``, ``irq``
     - out
     - hclk
     - AHB-Lite response, level interrupt
   * - east
     - ``pay_data[31:0]``, ``pay_valid``, ``pay_last``
     - out
     - hclk
     - payload stream
   * - east
     - ``pay_ready``
     - in
     - hclk
     - payload back-pressure
   * - south
     - ``tck``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     - tck
     - scan clock, test mode, shift enable, chain inputs
   * - south
     - ``scan_out[7:0]``
     - out
     - tck
     - chain outputs

In functional operation ``test_mode`` and ``scan_en`` are held low and
``tck`` may stop. With ``test_mode`` high every clock root is driven by
``tck`` and each domain reset follows its port directly.

Front end
---------

A sample is accepted on each ``clk_adc`` edge with ``adc_valid`` high, while
the front-end side of the sample FIFO is out of reset and not held in its
clear handshake (see Resets). The FIFO holds 16 samples. When it is full the
new sample is dropped and ``FIFO_OVERFLOWS`` counts it. ``adc_rate`` must
match the rate at which the sample was taken, because the core uses it to
keep symbol time: a ranging sample advances the symbol position by one unit
of 1/64 MHz and a data sample by two.

Rate changes must follow this order so that the core always has at least
1.67 cycles per sample:

* into data mode, ``clk_adc`` drops to 32 MHz (and ``adc_rate`` rises), and
  ``mode_data`` rises no sooner than 16 us later, once the core, still at
  130 MHz, has finished the ranging symbols in flight;
* into ranging mode, ``mode_data`` falls, and ``clk_adc`` rises to 64 MHz only
  after ``STATUS.CORE_RATE`` reads 0.

The wrong order makes the matched-filter bank fall behind capture, which sets
``STATUS.OVERRUN``.

Transmit bus
------------

``tx_dout`` equals ``tx_din`` delayed by exactly two ``clk_tx`` cycles: the
value present on ``tx_din`` at edge *n* is present on ``tx_dout`` at edge
*n+2*. There is no other logic. The reset is released inside the block at the
second edge after ``rst_tx_n`` rises, so the first value taken is the one at
the third edge, and ``tx_dout`` is zero from the reset until it shows that
value at the fifth.

AHB-Lite slave
--------------

Only word transfers are supported. A transfer with ``hsize`` other than 2 gets
a two-cycle ERROR response and has no effect. Every other access completes
with an OKAY response. Register accesses have no wait state. A read of the
record window inserts one wait state. A write to the reference table is
posted; a second one while the first is still being applied waits with
``hreadyout`` low. Unmapped addresses read as zero and ignore writes. Bits not
listed read as zero.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 6 12 54

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x43535258
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] RX_EN enables reception. [1] CLEAR, write 1 to clear CAP_COUNT,
       CAP_CRC, STATUS.OVERRUN, SLOT_CYCLES, FIFO_OVERFLOWS, RX_FAILS and the
       drop counts; reads 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] CORE_RATE, 1 while clk_core runs from the data-mode input.
       [3:1] RX_STATE: 0 idle, 1 acquire, 2 search, 3 align, 4 track.
       [4] OVERRUN, sticky: capture wrote into a buffer slot that the bank
       had not released. [5] REF_BUSY, a reference write is being applied
   * - 0x00C
     - FREQ_STEP
     - RW
     - 0
     - [23:0] derotator phase step per 64 MHz sample, two's complement, in
       units of 2^-24 cycle
   * - 0x010
     - ACQ_ROUNDS
     - RW
     - 4
     - [3:0] rounds of window positions accumulated over the preamble; 0 acts
       as 1
   * - 0x014
     - ACQ_THRESHOLD
     - RW
     - 0x00100000
     - [31:0] least accumulated magnitude that counts as a detection
   * - 0x018
     - FRAME_CFG
     - RW
     - 0x002004E4
     - [7:0] SFD_PATTERN, the demodulated byte of the start-of-frame symbol.
       [15:8] PAYLOAD_WORDS, 32-bit words per frame, 0 acts as 1.
       [23:16] SFD_WAIT, tracked symbols searched for the SFD before the
       receiver returns to acquisition
   * - 0x01C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] FRAME_DONE, the last payload word of a frame was produced,
       whether the buffer kept it or not.
       [1] RECORD, a record was written. [2] ERROR, any of OVERRUN,
       FIFO_OVERFLOWS, RX_FAILS, REC_DROPS or PAY_DROPS changed, including
       when CLEAR zeroes a count. [3] PAY_CUT, the stream delivered a word
       that closed a frame early (see Payload stream). A write of one in the
       cycle in which an event sets a bit leaves the bit set
   * - 0x020
     - IRQ_ENABLE
     - RW
     - 0
     - [3:0] enables for the IRQ_STATUS bits; ``irq`` is high while any
       enabled status bit is set
   * - 0x024
     - CAP_COUNT
     - RO
     - 0
     - samples taken into the core since RX_EN rose or CLEAR
   * - 0x028
     - CAP_CRC
     - RO
     - 0xFFFFFFFF
     - CRC-32 of those samples (see below)
   * - 0x02C
     - FIFO_OVERFLOWS
     - RO
     - 0
     - [15:0] samples dropped at a full FIFO, modulo 2^16
   * - 0x030
     - SLOT_CYCLES
     - RO
     - 0
     - [15:0] largest number of busy cycles that the bank has spent on one
       subchirp slot
   * - 0x034
     - ACQ_PEAK
     - RO
     - 0
     - [8:0] offset and [17:16] reference of the last detection peak,
       [31] set once a detection has happened
   * - 0x038
     - ACQ_PEAK_VALUE
     - RO
     - 0
     - accumulated magnitude at that peak
   * - 0x03C
     - RX_FAILS
     - RO
     - 0
     - [15:0] acquisitions without detection, [31:16] SFD searches that
       timed out
   * - 0x040
     - REC_STATUS
     - RO
     - 0
     - [7:0] REC_WPTR, records written modulo 256. [15:8] REC_RPTR, records
       released modulo 256. [31:16] REC_DROPS
   * - 0x044
     - REC_RELEASE
     - WO
     -
     - any write releases the oldest unreleased record
   * - 0x048
     - PAY_STATUS
     - RO
     - 0
     - [8:0] payload words buffered, [31:16] PAY_DROPS
   * - 0x1000 to 0x14FC
     - REF_TABLE
     - WO
     -
     - word *n* = 4 *tap* + *ref*, tap 0 to 79, ref 0 to 3: [5:0] real and
       [11:6] imaginary part of the tap, two's complement. Reads return 0
   * - 0x800 to 0xFFC
     - RECORDS
     - RO
     -
     - the record ring, 128 records of four words; record *k* is at
       0x800 + 16 (*k* mod 128)

Status registers in the core domain reach the fabric side through a sampled
handshake, so a read shows a value at most 16 ``hclk`` cycles old. CAP_COUNT
and CAP_CRC are sampled together and always belong to the same sample.

Capture count and CRC
~~~~~~~~~~~~~~~~~~~~~

Each sample is counted once, as the core takes it from the FIFO while RX_EN
is set, whether or not capture stores it. The CRC is the reflected CRC-32
(polynomial 0xEDB88320) without final inversion, over 24 bits per sample,
``adc_i`` in bits 11:0 and ``adc_q`` in bits 23:12, least significant bit
first. Starting from 0xFFFFFFFF, for each bit *b* of the sample,
``crc = (crc >> 1) ^ (((crc ^ (sample >> b)) & 1) ? 0xEDB88320 : 0)``.

Records
~~~~~~~

One record is written for every tracked symbol, starting with the phase
reference symbol. Software reads the record at REC_RPTR, then writes
REC_RELEASE. When 128 records are unreleased a new record is dropped and
REC_DROPS counts it.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - word
     - bits
     - content
   * - 0
     - [15:0]
     - symbol number, 0 for the phase reference symbol of the frame
   * - 0
     - [16]
     - mode of the symbol, 1 for data
   * - 0
     - [17]
     - the sample rate changed inside the symbol
   * - 0
     - [18], [19], [20]
     - the symbol is the SFD, carries payload, is the phase reference
   * - 0
     - [31:24]
     - demodulated byte
   * - 1
     - [31:0]
     - symbol position counter before the symbol's first sample advances it,
       in 1/64 MHz units, so the first symbol after RX_EN rises starts at 0
   * - 2
     - [15:0]
     - arrival time within the symbol, in 1/128 of a sample of its mode,
       two's complement, corrected for delay-Doppler coupling
   * - 2
     - [31:16]
     - up-chirp minus down-chirp peak time, same units
   * - 3
     - [26:0]
     - sum of the four slots' peak magnitudes

Payload stream
~~~~~~~~~~~~~~

Payload bytes are packed four to a word, the first symbol in bits 7:0, and
written into a 256-word buffer. The stream presents the oldest buffered word
on ``pay_data`` with ``pay_valid`` high, and holds it until a cycle with
``pay_ready`` high. ``pay_last`` marks the last word of each frame. The stream
delivers at least one word every three ``hclk`` cycles while words are
buffered and ``pay_ready`` is high. When the buffer is full a new word is
dropped and PAY_DROPS counts it.

A word on offer stays on ``pay_data`` with ``pay_valid`` high until it is
taken, whatever reset of another domain arrives in the meantime. Only
``hresetn``, the stream's own reset, withdraws it. Words that are buffered but
not yet on offer are lost when a reset empties the buffer.

A frame can end early or lose its last word, and the stream then still closes
it with ``pay_last`` so that the receiver never joins it to the next frame.
There are three cases:

* The core ends a frame early (RX_EN cleared, or ``rst_adc_n`` alone) after
  some of its payload words were written. It then writes one closing word of
  zero with the last flag into the buffer. If the buffer is full, the closing
  word waits for space. If the buffer is emptied in the meantime, nothing is
  written, because the stream or the receiver's own reset then closes the
  frame.
* The last word of a frame meets a full buffer, after at least one word of
  that frame was kept. The last word is dropped and counted in PAY_DROPS, and
  the core writes a closing word of zero with the last flag in its place. It
  waits for space as above, and so does every word that comes while it waits
  (they are dropped and counted). Clearing RX_EN, ``rst_adc_n`` and a change
  of ``mode_data`` leave a waiting closing word in place, and it is written
  once. A reset that empties the buffer discards it along with the buffer. A
  frame of which no word was kept leaves nothing on the stream.
* ``rst_core_n`` empties the buffer while a frame is open on the stream. A
  frame is open once one of its words has been taken or is on offer, until a
  word with ``pay_last`` has been taken or is on offer. The word on offer then
  gets ``pay_last``. If no word is on offer, the stream offers one closing
  word of zero with ``pay_last``.

When the stream delivers a word that closed a frame in any of these ways
(``pay_valid`` and ``pay_ready`` high), IRQ_STATUS.PAY_CUT is set, so software
can tell a cut frame from a whole one. Every frame that reaches the stream
thus ends with exactly one ``pay_last``. A frame that lost words in its head or
middle but kept its last word ends with its own last word and no PAY_CUT, and
only PAY_DROPS shows the loss. After a PAY_CUT, software cannot tell from the
stream whether the frame was cut by a reset, ended early or lost its last
word, nor how many words it lost; PAY_DROPS counts every dropped word of
every frame. For example, with ``pay_ready`` held low
and the first word of a frame on offer, a pulse on ``rst_core_n`` leaves that
word on offer with ``pay_last`` now high. When ``pay_ready`` rises it is taken
once, PAY_CUT is set, and the next word on the stream starts a new frame.
Likewise, with the buffer holding 255 words, a frame of 20 words keeps its
first word, its other 19 are dropped (PAY_DROPS rises by 19), and once one word
has been taken the stream carries that first word followed by a word of zero
with ``pay_last``, which sets PAY_CUT.

Interrupt
~~~~~~~~~

``irq`` is a level, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously. ``rst_adc_n``, ``rst_core_n`` and ``rst_tx_n`` are released
through a two-stage synchronizer inside the block. ``hresetn`` is released
synchronously to ``hclk`` by the fabric, as AMBA requires, so the fabric side
takes it directly and serves a transfer in the first cycle after the release.
A reset of one domain alone leaves the other domains running.
Where two domains share a buffer (the sample FIFO, the record ring and the
payload buffer), a reset of either side empties it: the side in reset clears
its pointer, and the running side clears its own pointer synchronously when
it sees the other's reset through a synchronizer. Each side then stays in a
clear state, accepting nothing, until a four-phase handshake confirms that
both pointers are zero. No entry is ever delivered twice.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset alone
     - outcome
   * - rst_adc_n
     - Samples in the FIFO and samples offered during the reset and the
       handshake are lost. The core sees the FIFO clear, capture drops its
       partial symbol, and the receiver returns to acquisition (the frame in
       progress ends without FRAME_DONE, and with a closing word if some of
       its payload words were written). Records already written stay
       readable. CAP_COUNT, CAP_CRC and FIFO_OVERFLOWS keep counting from
       where they were
   * - rst_core_n
     - All core state returns to reset: the FIFO, the record ring and the
       payload buffer are emptied, the counters clear without setting
       IRQ_STATUS.ERROR, the reference table keeps its content and clk_core
       keeps running. The word on offer on the stream stays, and a frame open
       on the stream is closed as described under Payload stream. The
       configuration on the fabric side is unchanged and is copied into the
       core again, so with RX_EN set the receiver restarts acquisition by
       itself
   * - hresetn
     - Registers return to their reset values, so RX_EN clears. The record
       ring and the payload buffer are emptied. ``pay_valid`` is low from the
       reset until the first new word. The core sees the fabric reset
       through the reset handshake and stops receiving as when RX_EN is
       cleared, also when software sets RX_EN again in the first cycles after
       the release. The frame in progress ends with no further record,
       payload word, closing word or FRAME_DONE, and the next frame is
       written whole
   * - rst_tx_n
     - ``tx_dout`` is zero as stated under Transmit bus; nothing else changes

While a domain is in reset, or its side of a shared buffer is in the clear
handshake, its port takes no new transfer: samples are dropped, the stream
offers no word from the buffer (a word already on offer stays, and a closing
word may be offered), and an AHB access in the fabric reset is not possible
by AHB rules. The first access after a reset ends is served normally: a
sample offered on the first ``clk_adc`` edge after the front-end handshake
ends is taken; an AHB transfer in the first cycle after ``hresetn`` rises
completes with reset values; a ``pay_ready`` handshake in the first cycle
after the handshake of a core reset ends takes the word on offer exactly
once.

A record that is being written when the record ring is emptied is abandoned.
Its remaining words are not written and REC_WPTR does not count it, so the
next record is written at the cleared pointer and no partial record ever lies
between REC_RPTR and REC_WPTR.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - reference write while the bank reads the table
     - The write waits for a cycle in which the coefficient feed does not
       read, at most one subchirp slot. During a core reset and its
       handshake it waits with ``hreadyout`` low until they end, and no
       accepted write is lost. Passes that start after it use the
       new tap. The symbol in progress may mix old and new taps, so change
       the table only while RX_EN is clear
   * - record read against record write
     - The core never writes into a record that has not been released, so a
       record between REC_RPTR and REC_WPTR reads complete. A record at or
       beyond REC_WPTR reads stale content
   * - record ring full
     - the new record is dropped, REC_DROPS counts it
   * - payload buffer full
     - the new word is dropped, PAY_DROPS counts it; ``pay_last`` still marks
       the last word of the frame if that word was kept. A frame whose last
       word was dropped after some of its words were kept is closed by a
       closing word of zero with ``pay_last`` and PAY_CUT, and a frame of which
       no word was kept leaves nothing on the stream (see Payload stream). A
       closing word waits for space instead, and a payload word that comes
       while it waits is dropped and counted
   * - FIFO full
     - the new sample is dropped, FIFO_OVERFLOWS counts it; CAP_COUNT does not
   * - configuration write while receiving
     - it reaches the core within 16 ``hclk`` cycles and takes effect as
       follows: FREQ_STEP on the next sample, the other fields at the next
       acquisition. Clearing RX_EN stops at once and returns to idle
   * - mode change in mid-symbol
     - the symbol in flight keeps its start mode for processing and is
       marked in word 0 bit 17 of its record. Symbol timing continues from
       the rate bits of the samples, so later symbols keep their timing. The
       byte of the symbol after a marked one is unreliable as well, because
       its dibits are decided against the marked symbol's phases
   * - CLEAR while samples stream
     - the counters restart from the next sample that the core takes
