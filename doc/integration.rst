Cahaba-LKD integration notes
============================

Cahaba-LKD is a flat die of 2,079 by 2,752 um in IHP SG13G2 with a ring of 76 pads, 58 for signals
and 18 for supplies.
Its core runs on a 137 MHz board oscillator, takes the ADC's samples on the ADC's own clock, is
configured over SPI, and sends its steering words and command stream on outputs that are forwarded
with a clock at a quarter of the core rate.
Every input is a ``sg13g2_IOPadIn`` and every output a ``sg13g2_IOPadOut16mA``, both on the I/O
supply, and each output is timed into 10 pF.

The figures below come from the whole sign-off of run ``release-1`` (``make signoff`` from a clean
checkout of the release commit 518dcc8) on the layout of run ``route-14``, unless a section names
another source.
The power and the core current are those of release 1.3 (run ``release-1.3``, commit e79a16a),
whose lanes keep their slots in gated banks with every port's cycle timing, pad and lead unchanged.
Pads are numbered in ring order as in the pad list of the hand-off notes (Hand-off, Pads): the west
edge from south to north (1 to 26), then the north edge from west to east (27 to 40), the east edge
from north to south (41 to 64) and the south edge from east to west (65 to 76).

Supplies
--------

=======  ========  =====================  =====================  ==================================
Net      Nominal   Pad cell               Pads                   Feeds
=======  ========  =====================  =====================  ==================================
VDD      1.2 V     ``sg13g2_IOPadVdd``    12, 38, 51, 67         standard cells, SRAMs and the core
                                                                 side of the pad cells
VSS      0 V       ``sg13g2_IOPadVss``    15, 39, 54, 66         the same
IOVDD    3.3 V     ``sg13g2_IOPadIOVdd``  1, 37, 42, 63, 68      input receivers and output drivers
IOVSS    0 V       ``sg13g2_IOPadIOVss``  26, 40, 41, 64, 65     the same
=======  ========  =====================  =====================  ==================================

Each edge has one pair of core supply pads and one pair of I/O supply pads, and the east edge a
second I/O pair for its eighteen outputs (pads 41 and 42, 63 and 64).
The timing models and the sign-off cover VDD from 1.08 V at 125 C to 1.32 V at -40 C and IOVDD
from 3.0 V to 3.6 V, with 1.2 V, 3.3 V and 25 C as the typical corner.
No order of power-up between VDD and IOVDD was analysed.

Power at full load in release 1.3 is 72.79 mW at the typical corner, over the full-load window of
the testbench's workload, and 4.38 mW of it is in the pad cells.
The remaining 68.41 mW is about 57 mA at 1.2 V, or about 14 mA for each VDD pad if the four share
it evenly.
The four-lane derivative takes 92.81 mW, 4.39 mW of it in the pad cells, and its remaining
88.42 mW is about 74 mA, or about 18 mA for each VDD pad.
These are estimates from the totals, since the current of each pad and of the I/O supply was not
analysed.
The power comes from a simulation without cell delays, so glitch power is not counted.
Release 1.0 took 94.0 mW (about 19 mA for each VDD pad) and release 1.2's derivative 121.1 mW
(about 24 mA).

Static IR drop
~~~~~~~~~~~~~~

The analysis feeds each core rail at the pin shapes of all four of its pads, on TopMetal2, as ideal
sources, so every supply pad must be bonded.
The drop in bond wires, package leads and board comes on top of these figures.
The pad cells' own current is left out, and IOVDD and IOVSS, which feed no core cell, were not
analysed.

=====  =======  =========  ======================================
Rail   Drop     Of 1.2 V   Worst point
=====  =======  =========  ======================================
VDD    6.49 mV  0.54%      a buffer at (748.9, 668.8) um
VSS    5.03 mV  0.42%      a clock buffer at (731.8, 506.9) um
=====  =======  =========  ======================================

The specification allows 3% on each rail.
These are release 1.0's figures.
In release 1.3 the worst rail reads 0.42% (``cahaba``) and 0.50% (``cahaba4``).

Strap and via current
~~~~~~~~~~~~~~~~~~~~~

``make check-current`` holds every segment of the sign-off's static analysis to the DC current
density limit of the technology LEF.
On the segment currents of run ``release-1`` the worst segment of each layer uses this share of its
limit:

=========================  ==============  ==============  ==============
Layer                      VDD             VSS             Limit
=========================  ==============  ==============  ==============
Metal1 (followpins)        44.5%           30.4%           1 mA/um
Metal2 to Metal4           2.3% at most    1.5% at most    2 mA/um
Metal5 (SRAM grids)        3.6%            3.5%            2 mA/um
TopMetal1                  6.6%            6.0%            15 mA/um
TopMetal2                  3.8%            2.5%            16 mA/um
Vias, Via1 to TopVia2      1.7% at most    1.3% at most    0.4 to 10 mA
                                                           per cut
=========================  ==============  ==============  ==============

The worst Metal1 segment carries 0.442 mA/um, in a followpin at (1707.4, 502.7) um.
In release 1.3 the worst segment is a VDD segment on Metal1 in both builds, at 34.7% of its limit
(``cahaba``) and 41.3% (``cahaba4``).

Power-up and reset
------------------

``rst_n`` resets every register of the chip at once, asynchronously and without a clock.
While it is low every output is low, ``fwd_clk`` and ``spi_miso`` included.
When it rises, each domain leaves reset as follows:

=======================  ========================================================================
Domain                   Release
=======================  ========================================================================
core (``clk``)           on the second rising edge of ``clk`` after ``rst_n`` rises, through a
                         two-flop synchronizer. If ``clk`` is not yet running, the core stays in
                         reset until it has run for two edges.
forwarded clock          ``fwd_clk`` starts low with the core, and its first high period is a
                         full one.
ADC capture              held by ``CAPTURE_RESET``, which is 1 after reset. Once the host clears
                         it, the capture logic leaves reset on the second rising edge of
                         ``adc_clk``.
datapath                 held by ``DATAPATH_RESET``, which is 1 after reset, until the host
                         clears it.
SPI logic                at once, since ``rst_n`` reaches it directly.
=======================  ========================================================================

The SPI logic has no synchronizer because ``spi_sclk`` runs only inside frames.
The host must therefore hold ``spi_cs_n`` high, with ``spi_sclk`` low, while ``rst_n`` rises.
``rst_n`` must stay low until VDD and IOVDD are stable.
The host then configures the chip and releases the capture logic and the datapath as the interface
manual gives (Integration notes).

The ADC clock may start late or stop.
If it is not running when ``CAPTURE_RESET`` is cleared, the capture logic stays in reset, no sample
is taken and lock is never declared.
If it stops while samples flow, a gap of more than 8 core cycles without a sample is a stream
break: the lock state machine leaves lock, ``cmd_enable`` falls and ``STREAM_BREAK`` is set.
When the clock returns, samples are taken again, and lock is declared only after W new dumps.
The host can also restart the stream by setting and clearing ``CAPTURE_RESET`` once the clock is
back.

Clocks
------

The three input clocks are asynchronous to one another, and the chip needs no phase or frequency
relation between them.
The constraints add 0.2 ns of setup and 50 ps of hold uncertainty to every clock, for jitter and
frequency error.

=============  =====  ========================  =============================================
Clock          Pad    Frequency (period)        Requirement
=============  =====  ========================  =============================================
``clk``        73     137 MHz (7.299 ns)        from a board oscillator, signed off at 7.299
                                                ns. To keep up with the samples it must be at
                                                least five times the sample rate (122.8 MHz
                                                at 24.56 Msps)
``adc_clk``    13     24.56 MHz (40.716 ns)     from the ADC. The sample rate must stay below
                                                ``clk`` / 5 (27.4 Msps at 137 MHz), a margin of
                                                11.6%
``spi_sclk``   27     20 MHz at most (50 ns)    from the SPI host, mode 0, only inside frames
``fwd_clk``    53     34.25 MHz (29.197 ns)     output, ``clk`` divided by 4
=============  =====  ========================  =============================================

An oscillator tolerance of 100 ppm shortens the period of ``clk`` by 0.7 ps.
The testbench's workload runs with ``adc_clk`` 150 ppm fast against ``clk`` and loses no sample,
while the workload of the sign-off's power check runs it 150 ppm slow.
A sample rate above ``clk`` / 5 fills the FIFO, and the samples that it then drops are counted in
``DROP_COUNT``, set ``OVERFLOW`` and break the stream.

ADC inputs
----------

``adc_i[9:0]``, ``adc_q[9:0]`` and ``adc_valid`` are sampled on the rising edge of ``adc_clk``.
At the chip's pins they must change no earlier than 2 ns and no later than 18 ns after the rising
edge of ``adc_clk``, board skew included.
The sign-off meets this with 19.42 ns of setup margin at the slow corner (``adc_q[8]``) and 2.40 ns
of hold margin at the fast corner (``adc_i[9]``).
Their levels follow IOVDD, like those of every other input.

The code loop expects each sample to average the code over its own sampling interval, as a
band-limited front end gives.
With such samples, received codes 300 and 600 ppm off ``CODE_RATE`` were seen to be tracked.
With rectangular chips at eight samples per chip and a received code 300 ppm off ``CODE_RATE``, the
specified code loop and slip test were seen to drop a true lock.

SPI host
--------

SPI runs in mode 0 at 20 MHz at most, with the frame given in the interface manual (SPI frame).
The figures below are at the chip's pins, and at a lower rate the bounds of 45% scale with the
period.

- The host changes ``spi_cs_n`` and ``spi_mosi`` after the falling edge of ``spi_sclk``, at most
  22.5 ns (45% of the period) after it.
  The chip samples them on the rising edge.
  The sign-off meets this with 0.245 ns of setup margin at the slow corner in release 1.0
  (``spi_mosi`` into the command register), the smallest setup margin of that release, so the
  22.5 ns bound is firm.
  In release 1.3 the functional ``spi_sclk`` reaches the test clock mux at least 0.6 ns after the
  test clock, so the SPI registers take it later, and the margin is +0.697 ns (``cahaba``) and
  +0.781 ns (``cahaba4``).
- The chip changes ``spi_miso`` after each rising edge, and the host samples it on the next rising
  edge with at most 22.5 ns of setup time and no hold time.
  The sign-off meets this with 20.12 ns of setup margin at the slow corner and 2.25 ns of hold margin
  at the fast corner.

``spi_miso`` is driven at all times and is low while ``spi_cs_n`` is high, so a bus shared with
other devices needs a buffer that the host enables for this chip alone.

Forwarded outputs
-----------------

``steer_data[15:0]``, ``steer_strobe``, ``cmd_data``, ``cmd_valid``, ``cmd_enable``, ``stat_lock``,
``stat_false_lock`` and ``stat_bit_sync`` leave the chip with ``fwd_clk`` and are captured on its
rising edge.
They change only in the launch phase, one core cycle after each rising edge of ``fwd_clk``.
Against ``fwd_clk`` at its pin, the constraints give them an output delay of 12 ns for setup and
0 ns for hold, with 10 pF on every output and on ``fwd_clk`` itself.
The receiver's setup time and the board skew between ``fwd_clk`` and the data must stay within
12 ns.

=========================  ==============================  ==============================
Check                      Margin beyond the constraint    Worst output, corner
=========================  ==============================  ==============================
Setup                      7.69 ns                         ``steer_data[2]``, slow
Hold                       5.69 ns                         ``cmd_data``, slow
=========================  ==============================  ==============================

A receiver with a hold time up to 5.69 ns, board skew included, is therefore also covered.
Loads other than 10 pF were not analysed.

Timing reports and extraction
-----------------------------

Every timing figure in these notes is read on the open extractor's parasitics of the final DEF,
the same that the hand-off SPEF holds, with capacitance taken 12% up at the slow corner and 12%
down at the fast corner.
That extractor reads routed wires alone.
A port's net runs from its bond pad to the pad cell's ``pad`` pin, which abut, so it has no wire
and no entry in the SPEF, and the timing loads each port with the pad cell's own pin from Liberty
(0.22 pF at the slow corner on an ``sg13g2_IOPadIn``).
The bond pad's metal, about 0.10 pF to the substrate by the kit's values for its lowest plate on
Metal2, is counted on the board's side, with the bond wire and the package lead.
On the SPI inputs it is worth about 64 ps, because the constraints drive each input from an
``sg13g2_buf_4``.
With 0.10 pF added on ``spi_mosi``, ``spi_cs_n`` and ``spi_sclk``, the setup margin of ``spi_mosi``
falls from 0.245 ns to 0.181 ns (0.321 ns to 0.257 ns on release 1.1's four-lane layout, and
0.086 ns to 0.022 ns on release 1.2's, where the port's path holds one more hold delay cell).
This was not read on release 1.3's layouts.
A reader who times the hand-off netlist with its SPEF gets the same port loads unless the board's
constraints add them.

``make final-report`` gives the flow's own figures on these parasitics.
It times the final database in the layout tool against the hand-off's slow and fast SPEF and
writes ``final.rpt`` and ``reports/final_report_*.txt`` in the build folder, among them the worst
setup and hold path from or to each port.
On both builds its figures agree with the sign-off's within 10 ps on every port path that the
sign-off lists, and to the last digit printed on the worst slack of both modes at the slow and fast
corners (run ``pad-correlation``).

The reports that the final stage writes itself (``reports/final_timing.txt``, ``final_paths.txt``
and ``final_clock.txt``) and its ``final.spef`` come from the layout tool's own extractor, which
counts each of the six layers of a bond pad's pin as a separate plate and puts about 1.6 pF on
every port net.
They read setup about 1.4 ns short on the SPI inputs (-1.13 ns on ``spi_mosi``, -1.06 ns at four
lanes) and the insertion delay of ``clk`` at 4.14 ns instead of 2.35 ns, and are not used to judge
timing.

Test pins
---------

The test pins select the scan shift mode, which a functional board never uses.

=================  =======  ==================================  ==================================
Pin                Pads     On a functional board               In ``shift``
=================  =======  ==================================  ==================================
``scan_mode``      76       tied low                            high
``scan_en``        75       tied low                            high
``scan_in[1:0]``   74, 71   tied low. No function while         chain inputs
                            ``scan_en`` is low
``scan_out[1:0]``  70, 69   open or a test point. Driven low    chain outputs
                            while ``scan_mode`` is low
=================  =======  ==================================  ==================================

With ``scan_mode`` low the test clock muxes pass ``adc_clk`` and ``spi_sclk``, the clock gates
follow their enables and the internal resets pass their synchronizers.
With ``scan_en`` low every flop takes its functional input.
The ``func`` constraints hold both pins at 0 and do not time a change of either, so neither may
change while the chip runs.

In ``shift`` both pins are high, every flop is clocked by ``clk`` at 25 MHz (40 ns), ``rst_n``
reaches every flop directly and the SPI logic ignores ``spi_cs_n``.
The two chains hold 4,089 flops each in ``cahaba`` and 5,237 in ``cahaba4``.
The constraints bound only the delay of ``rst_n`` to the flops in this mode (16 ns at most) and
check neither recovery nor removal against ``clk``, so a tester must release ``rst_n`` with ``clk``
stopped or at a falling edge of ``clk``.
The test inputs change at most 16 ns after the rising edge of ``clk``, and the host samples the
outputs with at most 16 ns of setup time.
The sign-off meets these at every corner, and the smallest margin is 0.13 ns of hold on
``scan_in[0]`` at the fast corner.

Timing exceptions
-----------------

The constraints of both modes hold 20 exceptions: four constants, two disabled arcs and fourteen
path exceptions.
``scripts/report_exceptions.tcl`` counts the timing endpoints that each covers on the final layout,
one mode in each session, and fails when one covers none.
A path exception counts the endpoints of the timed paths that it matches, with the mode's path
exceptions lifted or all applied, a constant those of the paths from the pin that it holds, and a
disabled arc those whose capturing clocks change when the arc is enabled, before the constants are
set.
``runs/route13-exceptions.txt`` is its report on the layout of run ``route-13``; on run
``release-1`` it wrote the same counts.

=====  ===========================================  =========  ==================================
Mode   Exception                                    Endpoints  What it covers, and why
=====  ===========================================  =========  ==================================
func   ``scan_mode`` held at 0                      8,149      8,086 register resets behind the
                                                               reset muxes, the test enables of
                                                               34 clock gates, 27 clock-gate
                                                               enables and both scan outputs. The
                                                               pin is tied low
func   ``scan_en`` held at 0                        8,175      the scan enable of every flop. The
                                                               pin is tied low
func   test inputs of the two test clock muxes      1,228      the registers of ``adc_clk`` and
       disabled                                                ``spi_sclk``, which would take
                                                               ``clk`` as well. Once the constants
                                                               are set, OpenSTA already cuts
                                                               these arcs, and the line changes
                                                               no endpoint
func   multicycle of 3, setup, from ``clk`` to the  23         the forwarded outputs, which load
       forwarded outputs                                       in the launch phase and have three
                                                               core cycles to the next rising
                                                               edge of ``fwd_clk``
func   multicycle of 3, hold, the same              23         the same outputs, which change
                                                               again one core cycle after that
                                                               edge
func   maximum delay of 7.299 ns from ``rst_n``     132        the 125 registers of the SPI logic
                                                               and the two stages of the core
                                                               reset synchronizer, which the pin
                                                               resets directly, and five pins
                                                               that end no check (the bond pad
                                                               cell's pin and the deselected test
                                                               inputs of the four reset muxes).
                                                               The reset is asynchronous, so
                                                               only its spread is bounded
func   no hold check from ``rst_n``                 127        the 127 registers above
func   maximum delay of 7.299 ns from ``adc_clk``   50         the broadcast register's 20
       to ``clk``                                              sample bits, which read the FIFO
                                                               behind the synchronized write
                                                               pointer, the synchronizers of the
                                                               write pointer (4) and the drop
                                                               flag (1), and 25 scan links. The
                                                               Gray pointers keep their bits
                                                               within one sample of each other
func   maximum delay of 7.299 ns from ``clk`` to    31         the read pointer's synchronizer
       ``adc_clk``                                             (4), the two stages of the ADC
                                                               reset synchronizer, released from
                                                               ``clk``, and 25 scan links
func   no hold check, ``adc_clk`` to ``clk`` and    50, 31     the same endpoints. The clocks are
       ``clk`` to ``adc_clk``                                  asynchronous
func   maximum delay of 7.299 ns from               719        687 register-file flops that load
       ``spi_sclk`` to ``clk``                                 from the held frame or on its
                                                               address, 18 clock-gate enables
                                                               of the register file and 14 scan
                                                               links. The frame is held while its
                                                               request toggle crosses
func   maximum delay of 7.299 ns from ``clk`` to    171        the MISO shifter's 32 loads of the
       ``spi_sclk``                                            read word, which is held for it,
                                                               14 scan links, and the 125 SPI
                                                               register resets, whose paths
                                                               start at ``rst_n``, timed on
                                                               ``clk``, and which the bound of
                                                               ``rst_n`` covers too
func   no hold check, ``spi_sclk`` to ``clk`` and   719, 171   the same endpoints. The clocks are
       ``clk`` to ``spi_sclk``                                 asynchronous
shift  ``scan_mode`` held at 1                      8,149      the pins of the same line in
                                                               ``func``
shift  ``scan_en`` held at 1                        8,175      the same
shift  functional inputs of the two test clock      1,315      the registers that would take
       muxes disabled                                          ``adc_clk`` or ``spi_sclk`` as
                                                               well as ``clk``. Once the
                                                               constants are set, the line
                                                               changes no endpoint
shift  maximum delay of 16 ns from ``rst_n``        8,203      the reset of every register
                                                               (8,175), 27 clock-gate enables and
                                                               the bond pad cell's pin. In this
                                                               mode the pin reaches every flop
                                                               directly
shift  no hold check from ``rst_n``                 8,202      the same, less the bond pad cell's
                                                               pin
=====  ===========================================  =========  ==================================

The scan links are the scan inputs of flops whose chain neighbour sits in another clock domain.
The constants do not switch off their setup and hold checks in ``func``, so these links are timed
there as crossings, though they carry no data while ``scan_en`` is low.

Summed over the fourteen path exceptions, 18,652 endpoints are covered, 2,247 in ``func`` and
16,405 in ``shift``, against 50,071 timed endpoints (25,036 and 25,035).
Only 9,204 of them are distinct, because the path exceptions come in pairs, one for setup and one
for hold, on the same endpoints.
In ``func``, the mode of operation, 1,001 of 25,036 endpoints are under path exceptions.
The sign-off records 18,658 excepted endpoints of 50,071, with the same timed total.
It counts 132 and 8,203 endpoints for the two hold exceptions from ``rst_n``, six more than the
report, and so takes in the pins that end no hold check.

Hand-off views
--------------

``make handoff`` writes the views from the final layout, as the hand-off notes list them
(Hand-off).

=========================  ===============================================================
View                       Use
=========================  ===============================================================
GDS                        the layout with seal ring and fill, for the mask data and the
                           assembly drawing
LEF                        the die outline with every port on its bond pad, to place the
                           die in a package or a larger layout
Liberty, slow, typical     the pin timing of the ``func`` mode at each corner, for timing
and fast                   the chip as a block in the board or the system. The slow model
                           serves setup and the fast one hold. The models are written from
                           constraints made for them, in which ``fwd_clk`` is an output
                           timed from ``clk`` and the clock port has no driving cell
Netlist                    the gates without fill, bond pads, corners and pad fillers, for
                           gate-level simulation with the kit's cell models
SPEF, maximum, nominal     parasitics of the final layout, to time the netlist at the slow,
and minimum RC             typical and fast corners with each mode's constraints, as the
                           sign-off does
SDC, ``func`` and          the constraints of both modes
``shift``
Pad list                   every pad with its side, centre, cell and port or supply
Bond diagram and           the assumed lead frame and the lead of every pad, given in the
pad-to-lead list           package manual (Cahaba-LKD package and bond diagram)
SRAM clock note            each SRAM's clock arrival against its port registers at each
                           corner, for chip integration
=========================  ===============================================================

The four-lane derivative ``cahaba4`` hands over the same views under its own names (``make
handoff DESIGN=cahaba4``), with the same ports, pads, leads and constraints as release 1.0.
The figures of these notes are release 1.0's, except the power and where a section names release
1.3.
Both builds' die, power and SRAM clock leads in release 1.3 are given in the hand-off notes
(Hand-off, Builds and SRAM clock pins), and the derivative's fit in the assumed package in the
package manual (Lead frame fit of the derivative).
From release 1.2 the derivative's north pads sit 38 um further in from the die edge than release
1.0's and spread to 1 um from the corners, and the top pads of the west and east edges come down
with the corners; each pad keeps its number, side, cell, port and lead, and only the centres in the
pad list differ from release 1.1's.
