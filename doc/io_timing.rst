I/O timing
==========

nextpnr times the paths inside the device only, and it gives the edge-clock
and global clock networks no delay. The external interfaces are therefore
closed by the budgets in this chapter. Device figures are taken from the
Lattice technical note "ECP5 and ECP5-5G High-Speed I/O Interface", which
quotes the external switching characteristics of the family data sheet in
its timing-analysis examples (section 5.13.2 for receive and 5.13.3 for
transmit interfaces). The data sheet's own tables were not consulted for
this chapter. Interface limits come from the interface standards named in
each section. Every other figure is marked (assumed). It is a design target
in the absence of a characterized value and must be replaced by a data sheet
figure or a measurement before a release is called final.

LVDS receive, 400 Mb/s
----------------------

``master_rx`` and the sixteen ``port_rx`` inputs pass an input DELAYF and an
IDDRX2F on the edge clock of their side (200 MHz, constrained at
208.7 MHz). Each receiver samples a bit once, at a tap chosen and tracked at
run time, so there is no fixed relation to the clock to budget. What the
receiver needs is an eye at the sampler that covers its tracking margins and
the transient of the PLL phase steps. The DELAYF tap is taken as 25 ps
(assumed), which is also ``TAPS_PER_BIT`` = 100 of the latency chapter.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - unit interval
     - 2,500
   * - transmitter deterministic jitter and duty-cycle distortion (assumed)
     - -200
   * - cable and connector ISI, up to 30 m (assumed)
     - -300
   * - random jitter, 14 x 10 ps rms at 10^-12 (assumed)
     - -140
   * - IDDRX2F setup and hold, 320 ps each, GDDRX2_RX.ECLK.Centered at
       400 MHz (technical note, section 5.13.2)
     - -640
   * - DELAYF tap quantization (assumed tap)
     - -25
   * - eye at the sampler
     - 1,195

The eye is 47 whole taps. The note's setup and hold are those of a static
interface whose clock and data delays are fixed at build time, so they also
hold the spread of the clock insertion against the data delay over process,
voltage and temperature. The receivers here find and track the eye centre,
which removes the static part of that spread, so the figure is an upper
bound on what the sampler costs. The aperture of the IDDRX2F alone is not
given in the note.

A PLL step group moves the sampling point of every lane by 208 ps, and up to
two groups can be outstanding before the endpoint follows (links chapter,
"Tolerance to phase steps"). The eye must therefore reach 417 ps beyond the
sampling tap on both sides, plus half a tap on each side for the tap
position, which is 859 ps and leaves 336 ps. The links chapter asks for
56 taps (1,400 ps), so that a port keeps 28 taps on each side. With the
note's figure the budget misses that target by 205 ps. Once up, a port
then sees its 24-tap probes fail on both edges, stays on its tap and keeps
just under 24 taps on each side, still more than the 17 taps of the
transient. Training centres on the passing run when no transition zone
fits inside the delay line, so it finds a centre at every eye phase (links
chapter, port training, design review DR-55). On a 47-tap eye a comma taken
in an edge visit during a phase-step transient can still move the word
alignment (design review DR-56). The port exposes its
eye-centre tap (``PORT_STATUS`` bits 14:8) but no eye width, so a narrow eye
is not reported. Cables longer than 30 m need their own ISI figure.

LVDS transmit, 400 Mb/s
-----------------------

Each transmitter is an ODDRX2F on the edge clock of its side, followed by an
output DELAYF. The endpoint samples our downstream with its own CDR, so only
the eye that we send is budgeted here.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - unit interval
     - 2,500
   * - PLL_LANE output jitter, peak (assumed)
     - -100
   * - ODDRX2F and LVDS driver duty-cycle distortion (assumed)
     - -100
   * - eye at our pins
     - 2,300

The note runs GDDRX2 interfaces at an edge clock of up to 400 MHz
(800 Mb/s) at the device's maximum speed, which is taken to mean speed 8
(assumed). The edge clock here is constrained at 208.7 MHz. Neither the note
nor nextpnr times the ECLK side of the gearboxes.

Edge-clock skew
---------------

PLL_LANE CLKOP drives one ECLKBRIDGECS, and one ECLKSYNCB behind it drives
the edge clock of bank 7 and of bank 2 (clock chapter). A skew between the
edge clocks at two ports delays the SYNC of one port against the other. The
round trip does not see it, because each port's transmitter and receiver
take the same edge clock, so it enters the SYNC spread in full and is not
halved by the compensation. It is static, so it does not change between
resets and relocks.

.. list-table::
   :header-rows: 1

   * - Term
     - Bound (ps)
     - Source
   * - left-right skew of the two edge-clock trees
     - 250
     - assumed, the term of the latency chapter's spread budget
   * - skew between two port outputs on one side
     - 320
     - technical note, section 5.13.3: GDDRX2_TX.Aligned data leaves
       within 160 ps either side of the forwarded clock at 400 MHz
   * - the latency chapter's other terms, 2 x (102 + 184 + 175 + 50)
     - 1,022
     - latency chapter, "SYNC spread budget"
   * - spread
     - 1,592
     -

The latency chapter's budget of 1,272 ps has the left-right term only. With
the same-side output skew added, the spread is 1,592 ps, which leaves 908 ps
below one bit. The note's figure covers the ODDRX2F and the output buffer as
well as the clock, and part of it is already counted in the pin variation of
the link asymmetry term, so the sum is pessimistic.

Neither the note nor the flow gives a left-right figure. nextpnr models the
bridge and the edge-clock routing without delay, and the hold check of the
clock chapter takes ECLKSYNCB as zero and times no edge-clock path. The 250 ps is
therefore only assumed, and the spread budget is a design target rather than
a closed result. It holds for any left-right skew up to
2,500 - 1,022 - 320 = 1,158 ps. A larger skew would show as a constant offset
between the SYNC arrivals of ports 0 to 7 and ports 8 to 15 at the endpoints,
which is the measurement that replaces the assumed figure.

RGMII
-----

Both PHYs must run in RGMII-ID mode, with their internal delay applied to TXC
on transmit and to RXC on receive. The design writes no PHY register by
itself, so PHY 0, which carries the control traffic, must come up in this
mode from its straps. PHY 1 could also be set over MDIO through port 0. The
FPGA sends TXC edge-aligned with the data and receives RXC already centred
in the data. A PHY that delays RXC only would sample the transmit data on its
edges. A PHY that delays TXC only would deliver RXC on the receive data
edges. Neither mode works with this design. The link runs at 1000 Mb/s only,
with a half period of 4,000 ps. Timing limits are those of the RGMII
specification, version 2.0 (Reduced Gigabit Media Independent Interface),
section "Timing Specifics".

Transmit
~~~~~~~~

``rgmii_tx`` drives TXC, TX_CTL and TXD from ODDRX1F cells on clk_eth_tx,
with TXC made by D0 = 1 and D1 = 0. The specification allows 500 ps of skew
between TXC and the data (TskewT), and a PHY with its own clock delay is
built to take that skew at its pins and move TXC into the middle of the
data.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - TskewT limit at the PHY pins
     - 500
   * - TXC to TX_CTL and TXD skew at the FPGA pins, ODDRX1F on one primary
       clock in one bank (assumed)
     - -300
   * - board trace mismatch (assumed)
     - -50
   * - slack, each side
     - 150

Receive
~~~~~~~

The PHY in RGMII-ID mode holds RX_CTL and RXD valid at least 1,200 ps before
and after each RXC edge at its pins (TsetupT and TholdT).

.. list-table::
   :header-rows: 1

   * - Item
     - Setup (ps)
     - Hold (ps)
   * - data valid around RXC at the PHY pins
     - 1,200
     - 1,200
   * - board trace mismatch (assumed)
     - -50
     - -50
   * - DELAYG of 39 taps against the insertion delay of RXC, mismatch over
       process, voltage and temperature (assumed)
     - -400
     - -400
   * - RXC duty-cycle distortion in the primary clock tree (assumed)
     - -100
     - -100
   * - IDDRX1F setup and hold at its clock (assumed)
     - -150
     - -150
   * - slack
     - 500
     - 500

RXC enters on PCLKT0_0 (``eth0_rxc``, C17) and PCLKT1_0 (``eth1_rxc``, A18)
and reaches the IDDRX1F through the primary clock tree. ``rgmii_rx`` puts a
DELAYG of 39 taps on RX_CTL and on each RXD input (975 ps at the assumed
25 ps per tap). 39 taps is the value that nextpnr-ecp5 uses for the
SCLK_CENTERED mode, which is meant to delay the data by about as much as the
clock tree delays RXC. The value is given as a user value, because
nextpnr-ecp5 takes the DEL_VALUE that yosys writes into the netlist over the
mode. The clock that the PHY centres in the data thus stays centred at the
sampler, and setup and hold are budgeted alike. Without the delay, the whole
insertion delay of RXC would come off the hold column. The three FPGA rows
are to be replaced by the data sheet's setup and hold for a centred GDDRX1
receive interface with its clock on a PCLK pin, which the note does not
quote.

The primitive models have no clock insertion delay, so in simulation RXC
reaches the IDDRX1F at once and the data 975 ps after the pad. With the PHY
models' data edges 2 ns from every RXC edge this leaves 1,025 ps of setup and
2,975 ps of hold at the model.

PHY management
--------------

``mdio_master`` runs on clk_ctrl and makes MDC by dividing it by 22, so MDC
has a period of 440 ns and high and low times of 220 ns. The limits are those
of IEEE 802.3, clause 22 (subclauses 22.2.2.13 and 22.3.4). MDC and MDIO are
LVCMOS25 outputs with the slow slew rate.

When the FPGA drives MDIO, the next bit is presented on the clk_ctrl edge
that takes MDC low, so MDIO changes 220 ns from each rising edge of MDC. The
skew between the MDC and MDIO output paths is taken as at most 10 ns
(assumed), which leaves 210 ns of setup and hold against the 10 ns of the
standard.

When the PHY drives MDIO, it may change its output 0 to 300 ns after each
rising edge of MDC. The FPGA samples MDIO on the clk_ctrl edge that takes MDC
high, one MDC period after the edge that launched the bit.

.. list-table:: MDIO read
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - sampling edge after the launching MDC edge
     - 440
     - 0
   * - PHY clock to output, 0 to 300 ns
     - -300
     - 0
   * - MDC output path, board both ways and MDIO input path, maximum 17 ns
       and minimum 3 ns (assumed)
     - -17
     - 3
   * - register setup and hold (nextpnr cell data)
     - 0
     - -0.23
   * - slack
     - 123
     - 2.77

The hold slack rests on the minimum pad delays alone, because the FPGA
samples on the clk_ctrl edge that raises MDC, and the PHY may answer that
MDC edge at once. The PHY interrupt inputs reach ``MDIO_STATUS`` through a
two-flop synchronizer on clk_ctrl.

The divider of 22 keeps MDC 40 ns above the 400 ns minimum period of the
standard at any oscillator offset.

Configuration flash
-------------------

``qspi_updater`` runs the flash in single-bit SPI mode 0 on DQ0 and DQ1, with
DQ2 and DQ3 driven high as WP# and HOLD#. Its clock register on clk_ctrl
drives the flash clock through USRMCLK onto the dedicated MCLK pin at 25 MHz,
one clk_ctrl cycle high and one low. The LPF sets ``MASTER_SPI_PORT=DISABLE``
(pin chapter). The flash is not named, so its figures are assumed from common
3.3 V serial NOR parts: 5 ns data setup and hold, output valid 8 ns after the
falling clock edge, output hold 0 ns.

DQ0 changes on the clk_ctrl edge that takes the flash clock low, so each bit
is held 20 ns before and after the rising edge at the register outputs. The
USRMCLK path has no delay in nextpnr's model, and its difference to the DQ0
output path is taken as at most 5 ns (assumed). That leaves 15 ns of setup and
hold at the flash against 5 ns, a slack of 10 ns.

The FPGA samples DQ1 on the clk_ctrl edge that takes the flash clock low, one
flash clock period (40 ns) after the falling edge that launched the bit.

.. list-table:: Flash read
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - sampling edge after the launching clock edge
     - 40
     - 0
   * - flash output valid and output hold (assumed)
     - -8
     - 0
   * - USRMCLK path, board both ways and DQ1 input path, maximum 17 ns and
       minimum 3 ns (assumed)
     - -17
     - 3
   * - register setup and hold (nextpnr cell data)
     - 0
     - -0.23
   * - slack
     - 15
     - 2.77

As on MDIO, the hold slack rests on the minimum pad and USRMCLK delays. Chip
select falls two clk_ctrl cycles (40 ns) before the first rising clock edge,
rises at least two cycles after the last one, and stays high for at least
five cycles (100 ns) between transactions.

Recovered clock output
----------------------

``char_clk_out`` is clk_char driven through an ODDRX1F to an LVCMOS25 pin.
It carries no data and has no budget. Its phase relative to the master
characters is the same after every reset and relock (phase loop chapter,
"Recovered clock"), and its jitter is that of PLL_LANE plus the phase steps
of 208 ps.

Other pins
----------

``rst_board_n`` is asserted asynchronously and released through a two-flop
synchronizer (clock chapter). The LEDs, ``reboot_n`` and the PHY resets are
static outputs from registers. None of them has a timing budget.

Margins
-------

The table collects the worst margin of every budget above.

.. list-table::
   :header-rows: 1

   * - Interface
     - Limit
     - Margin
     - Assumed terms
   * - LVDS receive, master and ports
     - eye for the phase-step transient, 859 ps
     - 336 ps
     - transmitter, cable and random jitter, tap size
   * - LVDS receive, design target of the links chapter
     - eye of 56 taps, 1,400 ps
     - -205 ps
     - as above
   * - LVDS transmit
     - none at our pins
     - eye of 2,300 ps
     - PLL jitter, duty-cycle distortion
   * - SYNC spread, edge-clock and output skew included
     - one bit, 2,500 ps
     - 908 ps
     - left-right edge-clock skew and the spread terms of the latency chapter
   * - RGMII transmit
     - TXC to data skew within 500 ps
     - 150 ps
     - output skew, trace mismatch
   * - RGMII receive
     - data valid 1,200 ps each side of RXC
     - 500 ps setup and hold
     - DELAYG against clock insertion, IDDRX1F window, trace mismatch
   * - MDIO write
     - 10 ns setup and hold
     - 200 ns
     - MDC to MDIO output skew
   * - MDIO read
     - PHY output valid 300 ns after MDC
     - 123 ns setup, 2.77 ns hold
     - pad and board delays
   * - QSPI write
     - flash setup and hold, 5 ns
     - 10 ns
     - flash figures, USRMCLK path delay
   * - QSPI read
     - flash output valid 8 ns after SCK
     - 15 ns setup, 2.77 ns hold
     - flash figures, pad and board delays
