Third mutant run
================

The second mutant run left nine survivors. We gave the bench a test for each of them where the
ports can show the fault, and we ran the function checks again with the same draw (default seed)
and the frozen RTL:

.. code-block:: text

   signoff run signoff/hub_repeater_tt.toml --only design,bench,coverage,mutants -j 8 --out build/h_bench/so

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        20 of 20 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 81 s
   PASS  mutants      2 of 2 items passed, 397 s
         all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
         control: 90 % (at least 70), 18 of 20 caught (4 others proved equivalent)

Bench changes
-------------

- Every repeated packet is held to the design's shortest latency of 4.5 cycles at the end of
  SYNC (Ports and registers, Transmit), as well as to the limit of 7.
- test=ppm_fast_rx and test=ppm_slow_rx send eight 1024-byte packets of 0xFF from each of the
  four ports, where they sent sixteen in all before (three of them from dn2). Each packet moves
  the receive edges on by 3/32 of a period, so each port's packets start at eight phases spread
  over the cycle.
- The FS/LS device model takes a bit-rate error and answers 2 to 6.5 bit times after the EOP, a
  step of 0.7 bit times later each time, so its SYNC falls at every phase of the TT's bit clock.
  test=splits, test=periodic and test=descriptors run the devices at the USB 2.0 extremes (full
  speed +/-0.25%, low speed +/-1.5%), each TT at both signs across the runs.
- test=descriptors fills the bulk table of each TT in turn: ten IN endpoints take the two
  reserved and the eight shared buffers, run, and then run again from the last taken down, one
  at a time, so that the round-robin wraps to every entry.
- The interface document now says that a valid/ready sender raises valid without waiting for
  ready, and that the receiver may wait for valid. The hub controller model checks that a byte
  offered on hc_out stays unchanged until it is taken, the bench fails when a frame waits for
  the controller with hc_out_valid and hc_out_ready both low for 400 cycles, and test=hub_link
  ends with four frames to a controller that raises hc_out_ready for each byte only once it has
  seen hc_out_valid high, 1 to 4 cycles after the byte is offered.
- test=workload carries three rounds of hub link traffic in its load window (a SETUP and a
  64-byte OUT to hc_out, a 64-byte frame from hc_in read by an IN and acknowledged), placed
  while the TTs run, so the window keeps its length (3,950.5 to 395,568.2 ns, against 388,901.8
  before). The bench fails the run if the idle window carries anything but SOFs (another packet
  on any port, an FS byte, a hub link byte or an APB access), and it reads TTn_STATUS and
  LINK_STATUS as zero after the window.

Each new check was seen to fail once. The latency bound fails on mutant 95 (``latency 4.02
cycles at the end of SYNC, below 4.5``) and the hc_out rule on mutant 106 (``a frame for the
controller waits with hc_out_valid low until hc_out_ready rises``). For the hold rule and the
idle window we built the bench by hand under build/h_bench/fault, once with hub_link's
output_free tied to 1 (``hc_out changed from b5 (last 0) to c2 (last 0) before it was taken``)
and once with an IN to the hub inside the idle window (``port 0 sent NAK in the idle window,
which carries SOFs only``). Neither copy is part of the project.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Second run (8795db5)
     - Third run
     - Bar
   * - Mutants, all modules
     - 26 of 30 (87%)
     - 27 of 30 (90%)
     - 85%
   * - Mutants, control logic
     - 15 of 20 (75%)
     - 18 of 20 (90%)
     - 70%
   * - Coverage, lines
     - 95.6% (release-2)
     - 95.9%
     - 90%
   * - Coverage, branches
     - 94.1% (release-2)
     - 94.2%
     - 90%
   * - Bench, sum of the twelve runs
     - 17.8 s (the bench before this change, run for comparison)
     - 19.0 s
     - 40 s

The bench runs are longer in simulated time (test=descriptors 1.68 ms against 1.14 ms, the ppm
runs 0.80 ms against 0.40 ms). The mutant check took 397 s on eight threads, against 458 s on
twelve in the second run. With fewer survivors, fewer mutants run every test to its end. The only
change in uncovered code is the branch at hub_link.v:277, the write of a packet's last partial
word into buffer 0, which the 13-byte OUT to the controller in test=hub_link now reaches.

Former survivors
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Mutant
     - Test
     - Now
   * - 9, TT2's bulk table, pending_first at one entry
     - test=descriptors, bulk table filled on every TT (``dn2: TT sent IN addr 32 endp 7, which
       no start-split asked for``)
     - caught
   * - 95, u_rx_dn2's read threshold stuck at 1
     - test=ppm_fast_rx, latency bound (also ppm_slow_rx and workload)
     - caught
   * - 106, hc_out_valid held by hc_out_ready
     - test=hub_link, hc_out rule and the controller that waits for valid
     - caught
   * - 112, u_fs_codec2's resynchronization in PHASE_LISTEN
     - test=descriptors, device at +0.25% with swept turnaround (``complete-split of non-periodic
       IN addr 32 endp 6 answered with ERR``)
     - caught
   * - 13, bulk_buffer's allocation turn
     - none can reach it
     - survives
   * - 17, TT3's clock-gate enable stuck at 1
     - none can see it at the ports
     - survives
   * - 25, the hub link's busy term stuck at 1
     - none can see it at the ports
     - survives
   * - 102, the decoder's pulse_active term for dec_data_start
     - none can see it at the ports
     - survives
   * - 105, the FS engine's late case in TT1's toggle register
     - none can see it at the ports
     - survives

The read threshold of mutant 95 does not underflow the EB, even at 1,000 ppm over a 1024-byte
packet of ones: the synchronized write pointer lags the real one by two to three entries, so a
read that starts one entry early still has more than the 2.4 nibbles of drift in hand. The
mutant shows only as a latency one cycle short (4.0 to 4.2 cycles against 5.0 to 6.0), which the
new bound catches. Mutant 112 needs a device SYNC whose first K is sampled twice or not at all
by a DPLL that was not reloaded at the SOP edge, and only the swept turnaround puts the SOP at
that phase. It failed test=descriptors only, in the bulk table part with the device 0.25% fast.

Remaining survivors
-------------------

Mutant 13 moves the allocation turn to TT3 after TT1 is served. The turn decides only between
requests in the same cycle, and those never occur: the decoder routes each token to one TT, and
a TT asks for a buffer exactly two cycles after its own token, so requests are at least a token
apart. Single requests are served in the cycle they arrive whatever the turn.

Mutants 17, 25 and 102 hold a root clock gate open (TT3's, the link's and, through codec_busy,
the codec gate) without changing any output. Only the gate enables show them, and the bench may
not reach inside the design. The sign-off's design check fails such a reference (``fail
bench/inside: 1 places where the bench reaches inside the design: tb/hub_repeater_tt_tb.sv:290
dut.tt_clk_en``, seen in a trial run with ``--only design,bench --out build/h_bench/so_inside``
and one such reference added, which we then removed), and the mutant and gate-level netlists
are flattened, so the names would not resolve there either. The clock-gating rule of the
specification is therefore not checked by the bench.

Mutant 105 loads TT1's FS toggle register from a descriptor that is dropped as late. Every path
to a data packet loads the toggle again first (from the next descriptor or bulk entry), so the
stale value is never sent. The late case itself is covered.

Not run here: gate-level simulation, the workload activity and make power-report. The load
window now carries hub link traffic, so the idle and full-load power figures in the README come
from the earlier workload and must be made again.
