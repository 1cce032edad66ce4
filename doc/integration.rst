Integration
===========

hub_repeater_tt is delivered as one hard block in IHP SG13G2 with its seven SRAMs inside. At the
core is 1,899.36 x 1,266.30 um and its die 1,939.68 x 1,311.66 um, fixed at RTL freeze.
It sits between the upstream PHY on its west edge and the three downstream PHYs on its east edge,
with the hub controller to the west and the APB master and test controller to the south. Its ports,
their timing and the registers are specified in `Ports and registers <interface.rst>`_, and the
design in `Specification <specification.rst>`_.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Clock
     - Source
     - What the chip must provide
   * - core_clk
     - The hub PLL in the upstream PHY, 120 MHz
     - The same clock to the block's core_clk pin and to the transmit side of every PHY. The skew
       between the two comes out of the transmit budget (see Port timing below). In shift the pin
       carries the 25 MHz test clock.
   * - up_rx_clk, dn1_rx_clk to dn3_rx_clk
     - Each PHY's recovered clock, 120 MHz +/- 500 ppm
     - A clock that runs whenever the PHY is powered, in full-speed and low-speed mode, while the
       line is idle, during chirp and in suspend. The line state is captured on it, so a stopped
       receive clock hides connect, chirp and resume.
   * - apb_pclk
     - The chip controller, 50 MHz
     - Nothing beyond the clock itself. It is asynchronous to the others.

All clocks are asynchronous to each other, and the block synchronizes every crossing itself. In
shift the receive and APB clocks are replaced inside the block by core_clk, so they need not run.

The block sees resume signalling only while core_clk runs. A chip that stops the PLL while the hub
is suspended (up_tx_suspend high) must detect resume on the upstream line itself and restart the
clock before the block can act on it.

Resets
------

core_rst_n, apb_presetn and each P_rx_rst_n may be asserted at any time, asynchronously, and
released at any time. Each is released through a synchronizer in its own domain, so the chip needs
no reset sequence. core_rst_n also holds every receive domain and makes the APB port answer every
access with an error. What each reset does on its own is given in the specification. In shift,
test_mode holds every reset inactive inside the block.

Pins and placement
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Pins
     - Neighbour
   * - West
     - core_clk and core_rst_n by up\_, then up_rx_* and up_tx_*, then hc_out_* and hc_in_* to the
       south of them (42 pins)
     - Upstream PHY, hub controller
   * - East
     - dn1\_ northmost, then dn2\_ and dn3\_ (102 pins)
     - Downstream PHYs in port order
   * - South
     - apb_* in the west half, then test_mode, scan_en, scan_in and scan_out (101 pins)
     - APB master, test controller
   * - North
     - No signal pins
     -

The PHYs must sit just outside the east and west edges. The port budgets leave little room for
wire between the block's pins and the PHYs.

Port timing
-----------

The PHY transmit side is timed at the block's pin against core_clk at the block's pin, because the
PHYs take the PLL's clock directly. The block's own clock insertion delay (about 2.0 ns at the slow
corner) therefore lies inside its budget, and the block's outputs are valid 3.3 ns before the next
edge at its pins. That 3.3 ns must cover the chip's wire to the PHY, the PHY's setup time and any
skew between core_clk at the block's pin and at the PHY. The receive side is timed against each
PHY's own clock at the block's pin, with the data 0.1 to 4.2 ns after it.

The hub controller link (3.3 ns each way) and APB (9 ns each way) are timed against the mean
arrival of the clock at the block's registers. The controller and the APB master should therefore
be clocked at about the same time as the block's registers, that is, with the block's insertion
delay balanced in the chip's tree. The block's Liberty model carries the actual arcs, and chip
timing should use it.

Every input is budgeted for a driver no weaker than sg13g2_buf_4 and every output for a load of at
most 20 fF. A longer wire on the chip needs a buffer.

Power
-----

The supply pins are the block's TopMetal2 straps (VDD and VSS). The block's grid uses TopMetal1 and
TopMetal2, with Metal5 straps over the SRAMs only, and signals route on Metal2 to Metal5, so chip
routing may cross the block only where its LEF leaves TopMetal1 and TopMetal2 free.

The static IR drop inside the block is budgeted at 2% of each rail (24 mV of 1.20 V) at the typical
corner, from the TopMetal2 pins to the cells. The drop in the chip's grid up to those pins adds to
it, so the chip must keep its own share within whatever is left of its overall budget. The block's
current follows from the power of the workload run on the routed netlist, which the README's
target table gives with the block's own drop.

Hand-off views
--------------

``make views`` builds every view from the final database into build/views, and ``make signoff``
writes the reports below beside the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - The full layout, SRAMs included.
   * - LEF
     - Outline, pins and obstructions, as the layout was made with.
   * - Liberty
     - One model for each mode (func and shift) at each corner (slow_1p08V_125C, typ_1p20V_25C,
       fast_1p32V_m40C). Each is written in a session with one corner, from the mode's SDC with
       the inputs' driving cells removed, so that no arc counts a driver twice.
   * - SDC
     - One for each mode, with the clocks, port delays, drivers and loads, and every crossing's
       set_max_delay with its reason.
   * - Netlist
     - The final Verilog netlist.
   * - SPEF
     - Extracted parasitics from the kit's one (nominal) rule set.
   * - Reports
     - The Gray pointer bus spread, the EB timing term for each port and corner, the latency
       measured in simulation, and the idle and full-load power figures.

What the chip must provide
--------------------------

* core_clk from the upstream PHY's PLL to the block and to every PHY's transmit side, and a running
  receive clock from every powered PHY.
* PHYs that deliver a nibble at every receive edge while P_rx_active is high, give line state at
  every edge, give P_tx_linestate precedence over packets and bytes, and start the FS/LS EOP right
  after the last valid bit of a byte port packet.
* A hub controller that takes each hc_out frame promptly. While buffer 0 holds a frame, the hub
  answers NAK to the next SETUP or OUT to its address, and USB does not allow a NAK to a SETUP.
  The link passes the token's PID and not the data PID. It keeps the OUT data toggle itself, so a
  packet that the host resends after a lost ACK reaches the controller once.
* A hub controller that sends one IN frame at a time. The link has one IN buffer for all
  endpoints, and an IN to another endpoint gets NAK until that frame has been sent.
* The hub controller writes HUB_CTRL.hub_address over APB once the status stage of SET_ADDRESS
  has completed, which it sees when hc_in_ready rises again after its zero-length status packet.
* test_mode and scan_en tied low in functional use, and scan_in driven or tied.
* Supply at the TopMetal2 pins within the chip's share of the IR budget.
