Release 2.0 survivors (verification-5)
======================================

Release 2.0's RTL and bench are release 1.0's with release 1.1's hub link and bench patches, so the
five mutants that survived release 1.0 (runs/verification_3.rst) were looked at again with the same
draw (default seed). None of them changes a port, so no new bench case was added and tb/ is
unchanged. The specification and the interface document now say why each stays listed.

.. code-block:: text

   signoff run signoff/hub_repeater_tt.toml --only bench,coverage,mutants -j 4 --out <build>/so_1

.. code-block:: text

   PASS  bench        20 of 20 items passed, 1048 s
   PASS  coverage     3 of 3 items passed, 1057 s

The times are wall times on a loaded machine. The twelve runs took 17.3 s of simulation together
(Verilator's wall times in the run logs), against 40 s allowed, and test=workload printed the same
figures as before (repeat_mbps 480.02, latency_cycles 5.976, port_skew_cycles 0). coverage/uncovered.txt
lists 60 items. The mutant check of the same run then passed after 1,993 s: 27 of 30 caught
(90%, bar 85%; 3 others proved equivalent, 1 set aside by rule) and 18 of 20 in control logic
(90%, bar 70%; 4 proved equivalent), with the same five survivors as verification-4 (13, 17, 26,
102 and 105 below).

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - Mutant
     - Why no port shows it
     - Now
   * - 13, bulk_buffer's allocation turn (served_index[0] stuck at 1 in the turn update)
     - After TT1 is served the turn moves to TT3 instead of TT2. The turn only decides between
       allocation requests of the same cycle. A TT asks for a buffer a few cycles after its own
       start-split token, and the decoder passes one token at a time, so requests never meet.
     - survives, order free
   * - 17, TT3's gate enable (tt_busy[3] stuck at 1 in tt_clk_en[3])
     - u_cg_tt3 stays open, and TT3 and u_fs_codec3 are clocked in every cycle
     - survives, power only
   * - 26, the hub link's link_busy stuck at 1
     - u_cg_link stays open
     - survives, power only
   * - 102, dec_data_start inverted in the decoder's pulse_active
     - u_cg_codec is open in every cycle without a data start. In a data start cycle the
       decoder's data_packet, set on the same edge, keeps the gate open, so no edge is lost.
     - survives, power only
   * - 105, the late case of TT1's FS toggle register (the case match stuck at 0)
     - A descriptor dropped as late loads its toggle. Both paths to F_TOKEN load the toggle again
       first (from the next descriptor or bulk entry), so the value is never sent.
     - survives, no effect

Mutant 13 had an order to test only if two requests could meet. The interface document stated a
rotating order with the turn passing to the TT after the one served, which no test at the ports
can check. Both documents now say that requests never meet and that the order of two requests in
one cycle is free.

Mutant 105 is not an ordering case. It is a dead write, which the mutant check's proof did not
finish in its minute.

Gate enables
------------

A gate enable that is on in idle is a power fault, and the plan was to catch mutants 17, 26 and
102 with an assertion on the clock_gate enables in test=workload's idle window. It cannot stand in
the bench for two reasons:

- Sign-off's design check fails every bench reference into the design (item bench/inside, as
  runs/verification_3.rst shows).
- The mutant check simulates a flattened netlist, where the wrappers are gone and the gates are
  cells named ``\u_cg_tt3.u_cell``. Against that netlist a bench with the reference does not
  build:

.. code-block:: text

   %Error: tb_probe.sv:288:36: Can't find definition of 'u_cg_tt3' in dotted scope/variable: 'dut.u_cg_tt3'
   ... Known scopes under 'dut': ... u_cg_tt1.u_cell, u_cg_tt2.u_cell, u_cg_tt3.u_cell, ...

Gate simulation reads flattened netlists too. We therefore kept the probe out of tb/ and used it
once, by hand, on copies under the build folder. It counts the core_clk cycles in which each enable
is high inside the idle window of test=workload.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - RTL (test=workload, 15,000 idle cycles)
     - u_cg_codec
     - u_cg_link
     - u_cg_regs
     - u_cg_tt1, u_cg_tt2
     - u_cg_tt3
     - EB gates dn1, dn3
   * - rtl/ as it is
     - 28
     - 0
     - 0
     - 0
     - 0
     - 0
   * - copy with mutants 17, 26 and 102 planted by hand
     - 15,000
     - 15,000
     - 0
     - 0
     - 15,000
     - 0

Both runs print BENCH PASS, so the planted faults show only in the probe. The 28 cycles of the
codec gate are the window's one SOF, as the specification's estimate has it. Neither copy is part
of the project.

The probe then became our own check, make gate-idle (scripts/gate_idle_check.py with
tests/gate_idle_probe.sv bound to every clock_gate instance, outside sign-off's bench). It builds
the unchanged rtl/ and tb/, runs test=workload and holds all twelve gates to the specification's
allowance in the idle window: one SOF for u_cg_stream, u_cg_codec and the upstream EB gate, a frame
start for the TTs, and none for the rest. Its fault case (make gate-idle-fault) plants mutants 17,
26 and 102 in copies of rtl/, and the check fails on each with the gate open in all 15,000 idle
cycles, so these three are caught by a test of the project, though sign-off's mutant check, which
runs only the bench, still counts them as survivors. It runs in CI and in make signoff, with a
[[fault]] entry that plants mutant 17. On release 2.0's RTL (run release-2.0-dev) the gates were
open 28 (codec), 27 (stream) and 25 (upstream EB) idle cycles and the other nine 0. Mutants 13 and
105 stay listed for the reasons above.

What was not run
----------------

Design, gate simulation and the power report were not run for this record; they ran in the record
run on release 2.0's layout (runs/release_2_0_dev.rst).
