Cahaba-LKD interface
====================

The chip has 58 signal pads and 18 supply pads.
Both builds, ``cahaba`` (three lanes) and ``cahaba4`` (four lanes), have the same ports, pads, edges
and pad order, so the board and the package see one pinout.
They differ at the ports only in the register map's lane-dependent fields below.
Every input enters through ``sg13g2_IOPadIn`` and every output leaves through
``sg13g2_IOPadOut16mA``, which drives the 10 pF board load.
Configuration and status pass over SPI, and the command stream leaves on the forwarded outputs.

Ports
-----

=====  ======================  =====  ============  ===============================================
Edge   Port                    Dir    Clock         Timing and use
=====  ======================  =====  ============  ===============================================
West   ``adc_clk``             in     ,             ADC's forwarded clock, 24.56 MHz
West   ``adc_valid``           in     ``adc_clk``   sample strobe, input delay 2 to 18 ns
West   ``adc_i[9:0]``          in     ``adc_clk``   I sample, two's complement, 2 to 18 ns
West   ``adc_q[9:0]``          in     ``adc_clk``   Q sample, two's complement, 2 to 18 ns
East   ``fwd_clk``             out    ,             ``clk`` divided by 4
East   ``steer_data[15:0]``    out    ``fwd_clk``   carrier steering word, 12 ns output delay
East   ``steer_strobe``        out    ``fwd_clk``   one forwarded period per new word
North  ``spi_sclk``            in     ,             SPI clock, 20 MHz at most, mode 0
North  ``spi_cs_n``            in     ``spi_sclk``  frame select, low active, 45% of the period
North  ``spi_mosi``            in     ``spi_sclk``  host data, 45% of the period
North  ``spi_miso``            out    ``spi_sclk``  chip data, launched on the rising edge, 45%
North  ``cmd_data``            out    ``fwd_clk``   command bit
North  ``cmd_valid``           out    ``fwd_clk``   one forwarded period per released bit
North  ``cmd_enable``          out    ``fwd_clk``   command stream released
North  ``stat_lock``           out    ``fwd_clk``   locked flag
North  ``stat_false_lock``     out    ``fwd_clk``   a false lock was detected
North  ``stat_bit_sync``       out    ``fwd_clk``   bit boundary found while locked
South  ``clk``                 in     ,             core clock, 137 MHz board oscillator
South  ``rst_n``               in     ,             chip reset, low active, asynchronous
South  ``scan_mode``           in     ,             0 in ``func``, 1 in ``shift``
South  ``scan_en``             in     ,             scan shift enable
South  ``scan_in[1:0]``        in     ``clk``       scan chain inputs
South  ``scan_out[1:0]``       out    ``clk``       scan chain outputs, low while ``scan_mode`` is 0
=====  ======================  =====  ============  ===============================================

The forwarded outputs change only in the launch phase, one core cycle after each rising edge of
``fwd_clk``, and are stable from there for four core cycles.
``steer_strobe`` and ``cmd_valid`` are high for exactly one forwarded period per event.

ADC interface
-------------

A sample is taken on each rising edge of ``adc_clk`` at which ``adc_valid`` is high.
It is written into the FIFO on the next edge, unless the FIFO is full, in which case it is dropped,
counted in ``DROP_COUNT`` and the sticky ``OVERFLOW`` bit is set.
The stream may pause (``adc_valid`` low) at any time, and a pause of more than 8 core cycles is a
stream break.
While ``capture_reset`` is held, ``adc_valid`` is ignored and nothing is written or counted.

SPI frame
---------

SPI runs in mode 0 (clock idle low, data sampled on the rising edge), most significant bit first.
A frame is 48 rising edges of ``spi_sclk`` while ``spi_cs_n`` is low:

=========  ===========================  ==============================================
Edges      MOSI                         MISO
=========  ===========================  ==============================================
1 to 8     command: bit 7 = 1 for a     low
           read, bits 6 to 0 address
9 to 16    ignored                      low
17 to 48   write data, bit 31 first     read data, bit 31 first. In a write frame, the
                                        word of the last read, which the host ignores
=========  ===========================  ==============================================

The chip changes ``spi_miso`` after each rising edge, and the host samples it on the next rising
edge, so bit 31 of the read data is driven after edge 16 and sampled at edge 17.
The read data is the register's value at some cycle between edge 8 and edge 16, so it is
stable and complete when its first bit is sampled.
A write takes effect within 4 core cycles after edge 48.
In ``cahaba4`` the energy unit registers ``ENERGY_SHIFT`` and the ``SIDEBAND_RATIO`` and
``SLIP_RATIO`` fields once more, so it uses a written value one core cycle after the register file
holds it.
A frame cut short by ``spi_cs_n`` high before edge 48 writes nothing, and a read has no side
effect, so a cut read is harmless.
``spi_cs_n`` must be high while ``rst_n`` is released, and must stay high for at least 100 ns
between frames.

Register map
------------

All registers are 32 bits wide.
An unmapped address reads 0 and ignores writes.
Fields not listed read 0.

=======  ==================  ======  ===========  =============================================
Addr     Name                Access  Reset        Fields
=======  ==================  ======  ===========  =============================================
0x00     ``ID``              R       0xCA4B01nn   nn = ``LANES``: 0xCA4B0103 in ``cahaba``,
                                                  0xCA4B0104 in ``cahaba4``
0x01     ``CONTROL``         RW      0x00000003   see below
0x02     ``STATUS``          R/W1C   0x00000000   see below
0x03     ``CODE_LENGTH``     RW      0x000003FF   [9:0] chips per integration period, 15 to 1023
0x04     ``CODE_TAPS``       RW      0x00000009   [9:0] LFSR feedback taps
0x05     ``CODE_SEED``       RW      0x000003FF   [9:0] LFSR state of chip 0, never 0
0x06     ``CODE_RATE``       RW      0x20000000   code NCO step per sample (2^32 = one chip)
0x07     ``CARRIER_FREQ``    RW      0x00000000   carrier NCO step per sample (2^32 = one turn)
0x08     ``WINDOW``          RW      0x00000004   [3:0] log2 of W, 4 to 8
0x09     ``BIT_LOG2``        RW      0x00000000   [2:0] log2 of dumps per bit, 0 to 4
0x0A     ``RATIOS``          RW      0x000044C8   [3:0] ``SIDEBAND_RATIO``, [7:4] ``SLIP_RATIO``,
                                                  [11:8] ``LOCK_RATIO``, [15:12]
                                                  ``ERROR_RATIO``, each in sixteenths
0x0B     ``ENERGY_SHIFT``    RW      0x00000006   [3:0] right shift of dumps into the squarers
0x0C     ``MIN_POWER``       RW      0x00000100   least windowed tracked power, in units of 2^16
0x0D     ``LOOP_GAINS``      RW      0x00000814   [3:0] ``KP``, [7:4] ``KI``, [12:8] ``CODE_GAIN``
0x0E     ``STEER``           R       0x00000000   [15:0] the last steering word
0x10     ``SAMPLE_COUNT``    R       0x00000000   samples taken since ``datapath_reset``, held at
                                                  0 while it is set
0x11     ``DUMP_COUNT``      R       0x00000000   dumps since ``datapath_reset``
0x12     ``DROP_COUNT``      R       0x00000000   [15:0] samples dropped at a full FIFO, saturating
0x13     ``HIST_CTRL``       RW      0x00000000   [7:0] address, [8] memory (0 prompt, 1 error),
                                                  [11:9] lane. A write starts a history read
0x14     ``HIST_STATUS``     R       0x00000000   [0] ``BUSY``, [1] ``DONE``, [2] ``ERROR``,
                                                  [15:8] ``DUMP_COUNT`` bits 7 to 0 at service
0x15     ``HIST_DATA_LO``    R       0x00000000   bits 31 to 0 of the word read
0x16     ``HIST_DATA_HI``    R       0x00000000   bits 63 to 32 of the word read
0x20+g   ``OFFSET_FREQ[g]``  RW      0x00000000   offset NCO step per sample of hypothesis g
                                                  (2^32 = one turn), g = 1 to 5 ``LANES`` - 1
=======  ==================  ======  ===========  =============================================

Hypothesis g is slot g mod 5 of lane g / 5 (see the specification's hypothesis map).
The offset words depend on the build:

=============  ===============  ===================  ================================
Build          Offset words     Addresses            No register (read 0, writes
                                                     ignored)
=============  ===============  ===================  ================================
``cahaba``     14, g = 1 to 14  0x21 to 0x2E         0x20, and 0x2F to 0x33
``cahaba4``    19, g = 1 to 19  0x21 to 0x33         0x20
=============  ===============  ===================  ================================

The tracked hypothesis (g = 0) has no offset word, so 0x20 reads 0 and ignores writes in both
builds.
In ``cahaba`` the addresses of the five offsets that it lacks (0x2F to 0x33) behave as any other
unmapped address: a write changes nothing and a read returns 0.
A write of ``WINDOW`` below 4 sets 4, and above 8 sets 8.
A write of ``BIT_LOG2`` above 4 sets 4.
A write of ``CODE_LENGTH`` below 15 sets 15.
The clamps act on the field's own bits (``WINDOW`` 0x14 sets 4).
``CODE_LENGTH``, ``CODE_TAPS`` and ``CODE_SEED`` must be written only while ``DATAPATH_RESET`` is
held, because the PN generator uses them as they stand, and a write while samples flow leaves the
running period with a mix of two codes.

``CONTROL``
~~~~~~~~~~~

=======  ===================  =====  =============================================================
Bits     Field                Reset  Meaning
=======  ===================  =====  =============================================================
0        ``DATAPATH_RESET``   1      holds the lanes, NCOs, PN generator, energy unit, loops,
                                     statistics and lock state machine
1        ``CAPTURE_RESET``    1      holds the capture logic and both sides of the FIFO
2        ``LOOP_FREEZE``      0      freezes both loops and stops steering
3        ``CMD_PERMIT``       0      the host's permission for ``cmd_enable``
13:8     ``LANE_PARK``        0      bit 8 + k parks lane k. Bits of absent lanes read 0 and
                                     ignore writes (bits 11 to 13 in ``cahaba``, 12 and 13 in
                                     ``cahaba4``)
=======  ===================  =====  =============================================================

``STATUS``
~~~~~~~~~~

=====  ===================  ======  ============================================================
Bit    Field                Access  Meaning
=====  ===================  ======  ============================================================
0      ``LOCKED``           R       the locked flag
1      ``FALSE_LOCK``       W1C     a false lock was detected since lock was last declared, set
                                    only when lock is left. A flag while searching leaves it
                                    alone
2      ``BIT_SYNC``         R       bit sync is declared
3      ``STATS_VALID``      R       the window is full
4      ``OVERFLOW``         W1C     a sample was dropped at a full FIFO
5      ``STREAM_BREAK``     W1C     a stream break was seen, or ``CAPTURE_RESET`` changed from
                                    0 to 1
6      ``SIDEBAND_SEEN``    W1C     a dump's sideband comparison was set
7      ``SLIP_SEEN``        W1C     a dump's code slip comparison was set
=====  ===================  ======  ============================================================

A sticky bit that is set in the same cycle as a write clears it stays set.

History reads
-------------

A write of ``HIST_CTRL`` starts a read of one word of one lane's prompt or error memory.
``BUSY`` is set and ``DONE`` cleared at once.
The read is served in the first cycle in which the lane's SRAM port is free, at most 4 cycles
later, and the word appears in ``HIST_DATA_LO`` and ``HIST_DATA_HI`` with ``DONE`` set.
A read of a lane whose ``LANE_PARK`` bit is set, or that has not yet taken up its unpark, of an
absent lane (3 to 7 in ``cahaba``, 4 to 7 in ``cahaba4``) or while ``DATAPATH_RESET`` is held is
refused at once with ``DONE`` and ``ERROR`` set and the data registers unchanged, so no request
waits on a stopped clock.
A later request clears ``ERROR``.

Latency
-------

The table gives the core cycle in which each register and forwarded output first shows the result
of a dump.
Cycles are counted from the core clock edge that takes the period's last sample from the FIFO,
which is the third to seventh edge after the ``adc_clk`` edge that writes the sample, or one edge
later when the write pointer's synchronizer takes the step a cycle late.
A forwarded output loads in the first launch phase after the register that it follows, so it lags
that register by 1 to 4 cycles.

=======================================  =====================================  ==========  ===========
Result                                   Register or output                     ``cahaba``  ``cahaba4``
=======================================  =====================================  ==========  ===========
Steering word                            ``STEER``                              17          17
Steering word sent                       ``steer_data``, ``steer_strobe``       19 to 22    19 to 22
Dump counted                             ``DUMP_COUNT``                         18          18
Sideband or slip comparison set          ``SIDEBAND_SEEN``, ``SLIP_SEEN``       17          17
Lock left on the dump's flag             ``LOCKED``, ``FALSE_LOCK``             17          17
Lock left on the dump's flag, at the     ``stat_lock``, ``cmd_enable``,         18 to 21    18 to 21
pins                                     ``stat_false_lock``
Window full                              ``STATS_VALID``                        37          42
Lock declared or left by the window      ``LOCKED``, ``FALSE_LOCK``             65          75
test
Lock declared or left by the window      ``stat_lock``, ``cmd_enable``,         66 to 69    76 to 79
test, at the pins                        ``stat_false_lock``
Bit sync found while locked              ``BIT_SYNC``                           32          32
Bit sync found while locked, at the pin  ``stat_bit_sync``                      33 to 36    33 to 36
=======================================  =====================================  ==========  ===========

In general ``STATS_VALID`` rises 22 + 5 ``LANES`` cycles after the take, and the window test's
decision reaches ``LOCKED`` after 35 + 10 ``LANES`` cycles, because the statistics walk every
hypothesis once to add the dump and once more to test the window.
When lock is declared on a dump whose bit boundary is already found, ``BIT_SYNC`` rises with
``LOCKED``.
An update that finds the statistics still clearing after a restart waits for the clearing to end,
at most 5 ``LANES`` cycles, and never declares lock, since the statistics are then not valid.

Where requests meet
-------------------

=============================================  ===============================================
Case                                           Outcome
=============================================  ===============================================
History read and a dump write on one address   the dump write goes first. The read returns the
                                               word stored when it is served. Which dump that
                                               is follows from ``HIST_STATUS[15:8]``: the
                                               latest dump d below that count with
                                               d mod 256 equal to the address
History read and the prefetch read             the prefetch goes first, the history read
                                               waits one cycle
History read of a parked lane or in reset      refused at once with ``ERROR``
History read of the dump that an unparked      all-zero words: the lane sat out that period
lane sat out
SPI write of ``CMD_PERMIT`` and a false-lock   ``cmd_enable`` stays low until the state machine
drop                                           declares lock again, whatever the write's cycle
``adc_valid`` during ``capture_reset``         ignored: nothing is written or counted
A frame cut short                              nothing is written
``HIST_CTRL`` written while ``BUSY``           the new request replaces the pending one
W1C of ``STATUS`` and a new event              the bit stays set
Park, unpark or freeze                         takes effect 24 core cycles after the next
                                               take of a period's last sample, or at the end
                                               of those 24 cycles when written within them,
                                               and at once when no sample has been taken in
                                               the last 12 cycles
Write of ``WINDOW``                            the statistics restart
Write of ``ENERGY_SHIFT``, ``RATIOS``,         the dump uses the old value or the new one of
``MIN_POWER`` or ``LOOP_GAINS`` while a dump   each field throughout
is judged
=============================================  ===============================================

Integration notes
-----------------

The host brings the chip up as follows:

1. Hold ``spi_cs_n`` high and release ``rst_n``.
2. Write the code, carrier, offset, window and ratio registers.
3. Clear ``CAPTURE_RESET``, then ``DATAPATH_RESET``. The first sample taken after the release is at
   the start of chip 0.
4. Set ``CMD_PERMIT``. ``cmd_enable`` rises once lock is declared.

The downconverter must apply each steering word within one integration period of its strobe.
