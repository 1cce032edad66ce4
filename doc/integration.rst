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
     - apb_* in the west half, then scan_out, scan_en, scan_in and test_mode, west to east
       (101 pins)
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

Test
----

The block has full scan, with eight chains on scan_in[7:0] and scan_out[7:0], no compression and
no memory BIST. Every flop is a scan flop (sg13g2_sdfrbpq and sg13g2_sdfrbp), and
the chains are stitched by clock tree and location after global placement. The figures below are
release 2.2's, from the flow's stitching report (run release-2.2-dev).

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 16 32

   * - Chain
     - Scan-in
     - Scan-out
     - Flops
     - Lockup latches
   * - 0
     - scan_in[0]
     - scan_out[0]
     - 840
     - 11
   * - 1
     - scan_in[1]
     - scan_out[1]
     - 840
     - 0
   * - 2
     - scan_in[2]
     - scan_out[2]
     - 839
     - 1
   * - 3
     - scan_in[3]
     - scan_out[3]
     - 839
     - 0
   * - 4
     - scan_in[4]
     - scan_out[4]
     - 839
     - 1
   * - 5
     - scan_in[5]
     - scan_out[5]
     - 839
     - 3
   * - 6
     - scan_in[6]
     - scan_out[6]
     - 839
     - 1
   * - 7
     - scan_in[7]
     - scan_out[7]
     - 839
     - 0
   * - Total
     -
     -
     - 6,714
     - 17

A load therefore takes 840 shift cycles, 33.6 us at 25 MHz. Release 2.1 needed 839, release 2.0
834 and release 1.1 1,019. Every chain of release 2.2 was stitched again, so patterns for release
2.1 or earlier do not fit release 2.2 and must be generated again from its scan chain description.
Every chain begins and ends on core_clk flops. The 326 flops of the receive and APB trees all sit in
the middle of chain 0, which is why it holds 11 of the 17 lockup latches. Wherever a chain passes from one clock tree to another, a lockup latch
(sg13g2_dllrq_1) follows the last flop of the first tree. It is open while that flop's clock is low
and holds the bit through the high phase, so skew between the two trees cannot cause a
shift-through. The latches add no shift cycle. A synchronizer's two stages always sit next to each
other in a chain, and no chain ends on a first stage. The spare flops (see Spare cells) are on no
chain. The scan chain description (see Hand-off views) gives the order of every chain.

Protocol
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Phase
     - test_mode
     - scan_en
     - core_clk
   * - Functional
     - 0
     - 0
     - 120 MHz from the PLL
   * - Shift
     - 1
     - 1
     - 25 MHz (40 ns) from the tester
   * - Capture
     - 1
     - 0
     - One or more pulses at the 25 MHz timing

test_mode is static. While it is high, a clock_mux at the root of each receive tree and of the APB
tree selects core_clk, every root clock gate is forced open through its test enable, and every
reset_sync output is held inactive. Every flop then runs from the core_clk pin, so the chip's
tester drives only that one clock. The muxes have no glitch protection, so test_mode should be
changed with the clocks stopped. Because test_mode overrides every reset, the block ignores its
reset pins in test. To leave test, assert core_rst_n, apb_presetn and every P_rx_rst_n, clear
test_mode, and then release the resets.

scan_en is not timed as a signal. It is held constant in both modes of the SDC, and reaches the
6,714 scan enables of release 2.2 through a buffer tree of 1.361 to 5.898 ns at the slow corner and
0.478 to 2.125 ns at the fast corner, with the SDC's 5% derates (make scan-enable-report on release
2.2's layout with its extracted parasitics, run release-2.2-dev). To avoid a race with the clock,
the tester must change scan_en only on a falling edge of core_clk, which leaves 20 ns before the
next rising edge. The report checks that the longest delay, the enable pin's setup time and the
shift uncertainty fit in those 20 ns less the clock's arrival spread, which leaves 11.046 ns at the
slow corner. Every release's record gives its own figures.

The scan ports are timed against core_clk in both modes, with a quarter of the 40 ns period
outside the block on each side, counted from the clock's mean arrival at the block's registers.
scan_in may change up to 10 ns after a rising edge of core_clk. scan_out is valid 10 ns before the
next rising edge and holds until that edge. In run release-2 scan_out settled at most
4.03 ns after the rising edge at the core_clk pin (slow corner). Release 2.2's Liberty views (see
Hand-off views) give the scan_out arcs of its own layout.

During shift and capture the tester must hold:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Pins
     - Held at
   * - test_mode
     - 1 throughout
   * - scan_en
     - 1 while shifting, 0 for capture, changed on a falling edge of core_clk
   * - core_rst_n, apb_presetn, P_rx_rst_n
     - Any steady level (test_mode overrides them). The scan shift simulation holds them inactive.
   * - P_rx_clk, apb_pclk
     - Need not run, because the muxes replace them with core_clk
   * - Other inputs
     - Any steady level while shifting, and the pattern's values for capture. An input that the
       tester cannot reach must be held at a known level and declared to ATPG. The scan shift
       simulation holds them at 0.

The outputs follow the chains' contents during shift and capture, so the PHYs, the hub controller
and the APB master must ignore them while test_mode is high. The SRAMs' control inputs also come
from chain flops, so the SRAMs are read and written at random during a test and their contents
are lost.

Capture
~~~~~~~

In capture every domain is clocked from the core_clk pin, so one capture pulse captures in all of
them. ATPG should see a single capture clock. The flop counts below are release 2.2's, from the
stitching report (run release-2.2-dev).

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Functional clock
     - Trees, all fed from core_clk in test
     - Scan flops
   * - core_clk
     - The ungated tree (275), stream_clk (36), codec_clk (299), link_clk (696), regs_clk (78)
       and the three TT gates (1,668 each)
     - 6,388
   * - up_rx_clk, dn1_rx_clk to dn3_rx_clk
     - The ungated branch (8) and the EB gate (61) of each port, behind its clock_mux
     - 4 x 69
   * - apb_pclk
     - The APB root (8) and u_apb_gate (42), behind its clock_mux
     - 50

The shift mode of the SDC also times capture. The kit's scan flops have unconditioned setup and
hold arcs on D as well as on SCD, so sign-off's shift mode times the functional paths at 40 ns on
the single clock too, the crossings between domains included. A timing session on the release-2
layout showed the D pins and the synchronizers' first stages among its endpoints. Sign-off in run
release-2.2-dev gives +2.477 ns of setup in shift and +0.188 ns of hold at the slow corner
(+0.041 ns at the fast corner). No mode times capture at 120 MHz, so only slow-speed (stuck-at) patterns are
supported. The SRAMs are black boxes to the chains. Their inputs are driven and their outputs
captured by chain flops, so ATPG should treat A_DOUT as unknown unless it models the SRAMs.

The chains are checked by ``make scan-shift``. It traces each chain in the final netlist from
scan_in to scan_out and then shifts a walking 1, a walking 0, 0101, 0011 and a pseudo-random stream
through all eight chains at once (Verilator, zero delay, the kit's cell functions). On release
2.2's final netlist (run release-2.2-dev) the shift took 5,200 cycles, every chain had the length
and end flops of the stitching report, and there were 0 mismatches. Capture and ATPG patterns were
not simulated.

SRAMs
-----

The seven SRAMs are the kit's single-port macros, each behind a wrapper (sram_512x32 and
sram_256x32) that ties the pins the design does not use.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Macro pins
     - Tied to
     - Note
   * - A_BIST_EN
     - 0
     - The functional port is always selected.
   * - A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM
     - 0
     - Not reachable from any block pin.
   * - A_DLY
     - 1
     - The kit's recommended setting for the internal timing.
   * - A_BM
     - All ones
     - Every write is a whole 32-bit word.
   * - A_REN
     - The inverse of A_WEN
     -

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Instance
     - Macro
     - Placement
   * - u_bulk_buffer.u_sram.u_macro
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - North row, westmost, R0
   * - u_tt2.u_ss_buffer.u_macro, u_tt1.u_ss_buffer.u_macro, u_tt1.u_cs_buffer.u_macro
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - North row, west to east after it, R0
   * - u_tt2.u_cs_buffer.u_macro, u_tt3.u_ss_buffer.u_macro, u_tt3.u_cs_buffer.u_macro
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - South row, west to east, flush with the east edge, MX

The block has no memory BIST, and as delivered the SRAM arrays have no production test through
it. The BIST ports are tied off inside the wrappers, no block pin reaches them, and no register
reads or writes the SRAMs. Scan covers only the logic around them. Functional traffic (split
transactions and bulk buffers) writes and reads only the words that it uses. A memory test of the
chip therefore needs a revision of the block that brings each macro's BIST port (A_BIST_EN,
A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN and A_BIST_BM) and its
A_DOUT to block pins, or to a BIST controller inside the block. Until then the SRAMs' test is the
chip's decision.

Physical
--------

Outline and keep-outs
~~~~~~~~~~~~~~~~~~~~~

The abstract LEF obstructs every layer from Metal1 to TopMetal2 over the whole block, so chip
routing never crosses it. Signal pins sit on the die edge, on Metal3 on the west and east edges
and on Metal2 on the south edge, and chip wires reach them from outside. The rows stop 20.16 um
inside the east and west edges and 22.68 um inside the north and south edges, where the supply ring
runs, so chip cells may abut the block.

Inside the block the floorplan keeps these areas free. They are fixed and need nothing from the
chip.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Keep-out
     - Reason
   * - The 20.16 um channels between macros in a row (hard placement blockage)
     - Dead ends for routing
   * - 20 um in front of each macro's pin edge (soft, buffers and repair cells only)
     - Access to the SRAM pins
   * - 3 um around every macro (rows cut back)
     - The SRAMs' NWell and Metal1 shapes reach their edges
   * - 20 um between the macro rows and the nearest signal pin
     - Pin access beside the macros

Spare cells
~~~~~~~~~~~

Release 2.2 carries 800 spare cells for metal-only ECOs, in 32 groups of 25 on an 8 x 4 grid between
the macro rows (a pitch of 237.4 um across and 209.4 um up). Each group holds two scan flops
(sg13g2_sdfrbpq_1), a clock gate (sg13g2_slgcp_1), a clock leaf buffer (sg13g2_buf_16), two buf_2,
two mux2, three nand2, three nor2, two inverters, an xor2, an a21oi and an o21ai, with their own five
tielo and one tiehi. Every input is tied, so the spare flops are held in reset and no spare output
toggles. The cells are fixed and named spare_<group>_<cell>_<index>. They appear in the netlist like
any other cell, and they are on no scan chain and no clock tree.

Every clock leaf, reset net and scan_en net in the block already drives Liberty's limit of 8 loads.
An ECO that uses a spare flop therefore clocks it from its group's leaf buffer, whose input goes to a
parent net of the clock tree with a free load, and gives it reset and scan_en through the group's
buf_2 in the same way. make spare-report lists, for each group, the nearest such clock tree, reset and
scan_en net and its distance.

Supply
~~~~~~

The block has one supply, VDD and VSS. The SRAMs' VDD and VDDARRAY join VDD inside the block. The
grid is a ring of TopMetal1 and TopMetal2 (5 um wide, 2 um apart), Metal1 rails, TopMetal1
vertical and TopMetal2 horizontal straps (2.2 um wide at a 75.6 um pitch), and Metal5 straps over
the SRAMs only. The supply pins are the TopMetal2 shapes, 19 for each net.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Net
     - TopMetal2 pin shapes
     - x extent
   * - VDD
     - 17 straps at y = 72.98 + 75.6 k um (k = 0 to 16), and the outer ring's north and south sides
     - 3.66 to 1,936.02 um
   * - VSS
     - 17 straps at y = 35.18 + 75.6 k um (k = 0 to 16), and the inner ring's north and south sides
       (10.66 to 1,929.02 um)
     - 3.66 to 1,936.02 um

TopMetal2 is the kit's top layer and is obstructed over the block, so the chip can feed the straps
only at their east and west ends. The chip's horizontal TopMetal2 straps should therefore line up
with the block's at the same y and net, and join them at both edges.

Power at each corner
~~~~~~~~~~~~~~~~~~~~

These figures are from ``make power-report`` in run release-2.2-dev. Each corner was read in an
OpenROAD session of its own with that corner's Liberty, the final netlist and its SPEF, and the
activity of test=workload simulated on the final netlist at 120 MHz, over the workload's load and
idle windows (see Workload below). Every corner reads the nominal SPEF, without the 12% more or
less wire capacitance at which sign-off times the slow and fast corners. The activity comes from a
zero-delay simulation, so glitch power is not counted. The SRAMs' fast view is at -55 C.

.. list-table:: Power in mW, make power-report in run release-2.2-dev
   :header-rows: 1
   :widths: 24 16 16 16 16 12

   * - Corner
     - Full load, cells
     - Full load, total
     - Idle, cells
     - Idle, total
     - Idle / full load, cells
   * - slow_1p08V_125C
     - 30.408
     - 30.601
     - 3.663
     - 3.672
     - 12.0%
   * - typ_1p20V_25C
     - 38.366
     - 38.527
     - 4.584
     - 4.586
     - 11.9%
   * - fast_1p32V_m40C
     - 47.598
     - 47.818
     - 5.732
     - 5.735
     - 12.0%

The totals add the seven SRAMs, at most 0.219 mW. Leakage of the cells in idle is 0.052 mW at the
slow corner, 0.012 mW at the typical and 0.026 mW at the fast corner.

The specification's idle limit (15% of full load, standard cells) is checked at the typical
corner. The highest supply current is at full load at the fast corner, 47.8 mW at 1.32 V, or
36.2 mA. Power in shift and capture was not measured.

Workload
~~~~~~~~

Full load is the load window of test=workload, not every flop in every cycle. It runs from the
first SOF after bring-up to the end of the last split, about 385 us or three microframes, with the
core clock at 120 MHz, the receive clocks of up and dn2 at +500 ppm and of dn1 and dn3 at -500 ppm,
and apb_pclk at 50 MHz. The window runs from 3,950.5 ns to 395,568.2 ns of the run. A change to
the workload changes the power figures above, and both must then be brought up to date together.

.. list-table:: Load window of test=workload
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - What the load window carries
   * - u_frame_timer
     - An SOF every 125 us.
   * - u_rx_up, u_rx_dn1 to u_rx_dn3, u_repeater, u_tx_up, u_tx_dn1 to u_tx_dn3
     - For each downstream port, a 1024-byte OUT from the host and a 1024-byte IN from the port,
       with their tokens, at high speed. Then a burst at the shortest interpacket gap (8 nibbles):
       three OUT tokens and 200-byte DATA0 and DATA1 from the host, then 100-byte DATA0, ACK and
       100-byte DATA1 from dn2. Every host packet is repeated to all three ports.
   * - u_hs_decoder, u_hs_encoder
     - Every packet above, the start-splits and complete-splits below, and the TTs' replies.
   * - u_tt1
     - Interrupt IN, 8 bytes (complete-split SRAM), and bulk OUT, 64 bytes (bulk buffer).
   * - u_tt2
     - Isochronous OUT, 64 bytes (start-split SRAM), and bulk IN, 64 bytes (bulk buffer).
   * - u_tt3
     - Interrupt OUT, 4 bytes (start-split SRAM), control SETUP, 8 bytes, and bulk IN, 64 bytes of
       long runs of ones that force bit stuffing (bulk buffer).
   * - u_fs_codec1 to u_fs_codec3
     - The full-speed transactions of those splits, with ports 1 to 3 at full speed.
   * - u_bulk_buffer
     - The bulk and control splits of all three TTs, and the hub link's buffers 0 and 1.
   * - u_hub_link
     - Three rounds, each a SETUP (8 bytes) and an OUT (64 bytes) to the controller and a 64-byte
       frame from it that the host reads with an IN and acknowledges. They run while the TTs
       work, so the window keeps its length.
   * - u_apb_regs
     - PORTn_CTRL writes that switch the ports to full speed.

The idle window (503,930.5 ns to 628,925.5 ns, one microframe) has the link up at high speed and
carries only SOFs, with the TTs empty. It starts after TTn_CTRL.clear_tt on all three TTs and the
ports' return to high speed, and holds one SOF. The bench fails the run if anything else appears in
it (another packet on any port, a full-speed byte, a hub link byte or an APB access), and it reads
TTn_STATUS and LINK_STATUS as zero after the window.

IR drop
~~~~~~~

Sign-off's static analysis in run release-2.2-dev gives a worst drop of 0.855 mV (0.07%) on VDD and
0.781 mV on VSS, against the specification's 2% of 1.20 V (24 mV) for this level at the typical
corner. It used sign-off's own power of the workload, 25.9 mW at the typical corner averaged from the start of
the load window to the end of the idle window. The sign-off configuration names no supply sources,
so each net was fed over its 19 TopMetal2 pin shapes, each held at the ideal supply along its whole
length.

A chip grid that feeds the straps at their ends only adds the drop along them. As an estimate (not
analysed), a strap of 2.2 x 1,932 um of TopMetal2 (0.0145 ohm per square) is 12.7 ohm. If the fast
corner's full-load current of 36.2 mA is shared evenly by the 17 straps and drawn evenly along them,
the middle of a strap fed from both ends lies 2.13 mA x 12.7 ohm / 8 = 3.4 mV below its ends. The
block's own drop, scaled linearly from the workload's average current to the fast corner's full
load, is about 1.4 mV. The chip must keep its own drop up to the strap ends within what is left of
its overall budget.

Antennas
~~~~~~~~

Inside the block every net passes the kit's antenna rules (sign-off antenna check, run
release-2.2-dev). Release 2.2's layout holds 186 diodes (sg13g2_antennanp), all placed by the flow's
antenna repair where the rule needs them (make cell-classes). The SRAMs' LEF views carry the kit's antenna figures, so their nets are
checked and repaired like any other.

The abstract LEF carries no antenna figures. On release 1.0's layout (run release-3) only five input
pins (hc_in_data[7:4] and hc_out_ready) had a diode inside, and every other input drove one gate
directly. The pins and gate areas below are release 1.0's and were not measured again. The chip must
therefore protect each wire that ends at an input pin itself, with a diode next to the pin or a
check of its own against these gate areas.

.. list-table::
   :header-rows: 1
   :widths: 54 26 20

   * - Inputs
     - First cell
     - Gate area (um2)
   * - core_clk, P_rx_clk, apb_pclk, hc_in_valid
     - sg13g2_buf_16
     - 1.451
   * - core_rst_n, apb_presetn, P_rx_rst_n, test_mode, scan_en, hc_in_data, hc_in_last,
       hc_out_ready, scan_in[1], scan_in[2], scan_in[3], scan_in[5], scan_in[6], scan_in[7]
     - sg13g2_buf_4
     - 0.315
   * - P_rx_data, P_rx_valid, P_rx_active, P_rx_linestate, apb_psel, apb_pwrite, apb_paddr[11:2],
       apb_pwdata[6:0], apb_pwdata[8], scan_in[0], scan_in[4]
     - sg13g2_dlygate4sd3_1
     - 0.109

The 27 inputs that the design does not read (apb_penable, apb_paddr[1:0], apb_pwdata[7] and
apb_pwdata[31:9]) reach no gate. Every output is driven by a buffer or a tie cell, whose diffusion
protects the chip's wire.

Fill
~~~~

The block carries filler cells in every free site (sg13g2_fill, 92,845 in release 2.2) and no decap
cells, because the kit's decap cells broke the deck's Metal1 spacing rule (M1.b) where they were
placed. Release 2.2 also carries its own fill, so the chip needs to add none over the block.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Layer
     - Where
     - Spacing
   * - Metal1 to Metal5
     - Over the core, in the room between wires, drawn on the routed database. Metal2 and Metal3 get
       more shapes in the GDS, in the slots between wires and the core margin.
     - 0.42 um to signal wires and pins (MFil.c), 0.6 um between fillers (MFil.b), at least 0.6 um
       to the die edge
   * - TopMetal1, TopMetal2
     - Over the core, between the supply straps
     - 4.9 um to other metal, 3.0 um between fillers
   * - Activ
     - Outside the rows, in the core margin, the macro halos and the channels
     - 1.5 um to every cell and SRAM outline and to the die edge
   * - GatPoly
     - None beyond the cells and filler cells
     -

The fill shapes are drawn on datatype 22 of each layer, flat in the top cell. The hand-off SPEF and
the block's Liberty views leave the fill out, because extraction does not see it, so the coupling
of the block's wires to the fill is in no figure that we deliver. DRC and LVS treat the SRAMs as
black boxes, whose insides are the kit's.

The same fill on release 1.0's layout brought Metal2 and Metal3 to 35.4% and 35.1% of the die,
against the kit's 35% minimum, and sign-off's DRC with the density rules found 0 markers. On
release 2.2's layout sign-off's DRC with the density rules also found 0 markers (run
release-2.2-dev). The chip still checks density over the whole die, with the block in
it.

Hand-off views
--------------

``make views`` builds every view from the final database into build/views. The small text views
are committed under handoff/, each with a header line that names its generator. The large ones
stay in the build and are delivered from it.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - View
     - Contents
     - Committed
   * - hub_repeater_tt.gds
     - The full layout, SRAMs included, with filler cells and without metal fill.
     - No
   * - hub_repeater_tt.lef
     - Abstract. Outline, signal pins on Metal2 and Metal3, supply pins on TopMetal2, and an
       obstruction over the block on every layer. No antenna figures.
     - Yes
   * - hub_repeater_tt_MODE_CORNER.lib
     - Timing model for each mode (func, shift) at each corner (slow, typ, fast). Each is written
       in a session with one corner's Liberty, with the inputs' driving cells removed so that no
       arc counts a driver twice.
     - Yes
   * - hub_repeater_tt_MODE.sdc
     - The block's constraints for each mode as read by sign-off, with the clocks, port delays,
       loads (no driving cells, since the chip's own cells drive the inputs, as in the Liberty models), and every crossing's set_max_delay with its reason.
     - Yes
   * - hub_repeater_tt.v
     - The final netlist without the physical-only cells (filler cells and antenna diodes), for
       simulation and timing. Tie cells stay.
     - No
   * - hub_repeater_tt_physical.v
     - The final netlist with every instance and the supply connections, for LVS.
     - No
   * - hub_repeater_tt_CORNER.spef
     - Parasitics for each corner (slow, typ, fast) from one extraction with the kit's rules, with
       the capacitance scaled by 1.12, 1.0 and 0.88 as sign-off times the corners.
     - No
   * - hub_repeater_tt_scan.def
     - The eight scan chains as a DEF SCANCHAINS section, traced in the final database from
       scan_in to scan_out, with every flop and lockup latch in order.
     - Yes
   * - hub_repeater_tt_pins.csv
     - Every signal pin with its direction, edge, layer and centre.
     - Yes
   * - manifest.txt
     - Size and SHA-256 of every view of the build.
     - No

``make signoff`` writes these reports beside the sign-off run: the Gray pointer bus spread, the EB
timing term for each port and corner, the latency measured in simulation, the clock trees, the scan
shift simulation and the power at each corner.

What the chip must provide
--------------------------

* core_clk from the upstream PHY's PLL to the block and to every PHY's transmit side, and a running
  receive clock from every powered PHY.
* PHYs that deliver a nibble at every receive edge while P_rx_active is high, give line state at
  every edge, give P_tx_linestate precedence over packets and bytes, and start the FS/LS EOP right
  after the last valid bit of a byte port packet.
* A hub controller that takes each hc_out frame promptly. While buffer 0 holds a frame, the hub
  answers NAK to the next OUT to its address. Every good SETUP to endpoint 0 is answered ACK and
  reaches hc_out in order with the OUT frames acknowledged for its transfer. The link passes the
  token's PID and not the data PID. It keeps the OUT data toggle itself, so a packet that the host
  resends after a lost ACK reaches the controller once.
* A hub controller that answers only the latest SETUP that it has taken from hc_out. An endpoint 0
  frame that it began on hc_in before it took that SETUP's last byte is discarded, and an IN to
  endpoint 0 gets NAK until the answer is there. The section Hub controller link of `Ports and
  registers <interface.rst>`_ gives these rules in full.
* A hub controller that sends one IN frame at a time. The link has one IN buffer for all
  endpoints, and an IN to another endpoint gets NAK until that frame has been sent.
* The hub controller writes HUB_CTRL.hub_address over APB once the status stage of SET_ADDRESS
  has completed, which it sees when hc_in_ready rises again after its zero-length status packet.
* test_mode and scan_en tied low in functional use, and scan_in driven or tied. In test, a tester
  that follows the protocol under Test, and PHYs, a hub controller and an APB master that ignore
  the block's outputs while test_mode is high.
* A memory test for the seven SRAMs, or a decision to do without one (see SRAMs).
* Horizontal TopMetal2 straps that join the block's supply straps at its east and west edges, with
  the chip's own drop up to them within its share of the IR budget.
* A diode or an antenna check of its own on every wire that ends at a block input pin.
* The density check of the whole chip, with the block's own fill in it (see Fill).

Release 2.3
-----------

Release 2.3 is a new layout of the block, built whole from synthesis of RTL that mends one more
fault at the ports: the block's own packets on a port (a TT's packet, and a repeated high-speed
packet while P_tx_valid is held) are counted as drive, so they can no longer set
PORTn_STATUS.connect on a port without a device (specification, section Port signalling). Ports,
pins, pin order, outline, LEF footprint, clocks, modes, constraints, port budgets and limits are
those of release 2.2; the abstract LEF and the pin map are byte for byte the same. The Liberty
views and the scan chain description differ from release 2.2's, and the SDC for each mode names
other registers as the port budgets' reference pins (the budgets are the same), so the chip
reads release 2.3's views (listed with their sums in the release notes), and scan patterns made for
release 2.2 or earlier must be generated again from release 2.3's scan chain description. The chains
keep their lengths (840 flops in chains 0 and 1, 839 in chains 2 to 7, 17 lockup latches). Release
2.3's sign-off figures (run release-8): func setup +0.088 ns and hold +0.030 ns at the fast corner;
shift setup +3.190 ns; scan_en tree at most 6.345 ns at the slow corner, a margin of 10.602 ns
against the tester's 20 ns; static IR drop 0.768 mV; 0 DRC markers with the density rules; 92,707
filler cells. Figures elsewhere in this document that name a run of release 2.2 are release 2.2's.

Release 2.2
-----------

Release 2.2 is a new layout of the block, built whole from synthesis of release 2.1's RTL with two
mends. The decoder's SPLIT window closes 55 cycles after the SPLIT's end instead of 128, so that
after a lost periodic start-split token the token of the host's next transaction is no longer taken
for the SPLIT's (specification, section Decoder and encoder). Connect is no longer judged on a
downstream port while P_tx_linestate drives it, so the block's own drive on a port without a device
(a port reset, resume or a TT's keep-alive) can no longer set PORTn_STATUS.connect (specification,
section Port signalling). Ports, pins, pin order, outline, LEF footprint, clocks, modes,
constraints, port budgets and limits are those of releases 1.1 to 2.1, and the hub link behaves as
in release 1.1 (see What the chip must provide). make footprint compares the abstract LEF and the
pin map with release 1.1's. Release 2.0 was the first new layout after release 1.1, with release
1.1's function in the RTL, and release 2.1 mended nine of its faults. The flow's ECO stage now also
buffers a long net into a setup miss that repair leaves, which put one buf_4 on the enable of the
link clock gate in release 2.2. For the chip the following changes (release 2.2 from run
release-2.2-dev).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Item
     - Release 1.1
     - Release 2.0
     - Release 2.1
     - Release 2.2
   * - Spare cells
     - None
     - 800 in 32 groups, for metal-only ECOs (see Spare cells)
     - As release 2.0
     - As release 2.0
   * - Fill
     - None, the chip had to add it
     - Metal, TopMetal and Activ fill drawn in the block (see Fill)
     - As release 2.0
     - As release 2.0
   * - Density
     - Not checked in the block
     - Checked by sign-off's DRC with the kit's density rules
     - As release 2.0, 0 markers
     - As release 2.0, 0 markers
   * - Shift cycles per load (longest chain)
     - 1,019, 40.8 us at 25 MHz
     - 834, 33.4 us at 25 MHz, all chains within one flop (see Test)
     - 839, 33.6 us at 25 MHz, all chains within one flop
     - 840, 33.6 us at 25 MHz, all chains within one flop
   * - Receive tree insertion to the latest sink, slow corner
     - 1.44 to 1.71 ns
     - 1.13 to 1.20 ns
     - 1.13 to 1.23 ns
     - 1.14 to 1.29 ns
   * - core_clk insertion, slow corner
     - 1.943 to 2.442 ns
     - 2.069 to 2.455 ns
     - 2.153 to 2.558 ns
     - 2.089 to 2.447 ns
   * - Func setup and hold slack, slow and fast corners
     - setup +0.068 ns; hold +0.106, +0.066, +0.032 ns (slow, typical, fast)
     - setup +0.299 ns; hold +0.093, +0.063, +0.038 ns
     - setup +0.099 ns; hold +0.137, +0.090, +0.031 ns
     - setup +0.051 ns; hold +0.188, +0.094, +0.041 ns
   * - Shift setup and hold slack
     - setup +3.132 ns; hold +0.123, +0.066, +0.032 ns
     - setup +2.991 ns; hold +0.140, +0.077, +0.013 ns
     - setup +3.081 ns; hold +0.163, +0.089, +0.031 ns
     - setup +2.477 ns; hold +0.188, +0.095, +0.041 ns
   * - Power, idle and load window, typical corner
     - 4.761 and 37.851 mW
     - 4.684 and 37.739 mW
     - 4.502 and 38.802 mW
     - 4.584 and 38.366 mW

Patterns made for release 2.1 or earlier do not fit release 2.2, because every chain was stitched
again. Release 2.2's Liberty models, its SDC for each mode (whose port delays name reference pins of
the new netlist) and its scan chain description are written from its own layout and replace release
2.1's. Its abstract LEF and pin map are release 1.1's, which stay in handoff/release_1_1.
