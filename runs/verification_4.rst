Release 1.1 source checks (verification-4)
==========================================

The ECO configuration's source checks ran on the patched copy of commit 4ccbf8f (eco/hub_link.patch
and eco/bench.patch applied to rtl/, tb/ and model/ by ``make eco-sources``), with the same draw
of mutants as release 1.0 (default seed):

.. code-block:: text

   make ci-eco-sources THREADS=6

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        20 of 20 items passed, 535 s
   PASS  coverage     3 of 3 items passed, 563 s
   PASS  mutants      2 of 2 items passed, 1389 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (verification-3)
     - Release 1.1 (verification-4)
   * - Lines, branches covered
     - 95.9%, 94.2%
     - 96.0%, 94.3%
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Bench runs, RTL simulation time
     - 12, 15.2 s (the first patch, same bench)
     - 12, 18.3 s

The twelve runs passed on the patched RTL in 13.8 s with the latency report, and test=hub_link
failed on release 1.0's RTL with 54 errors, every new case with its own message (the bench patch's
check that it fails on a bad input).

Survivors
---------

The survivors are those of release 1.0, at their places in the patched copy: 13 (the bulk buffer's
allocation turn), 17 (TT3's clock gate enable), 26 (the hub link's link_busy term, 25 in release
1.0), 102 (the decoder's pulse_active term) and 105 (TT1's late case). The one in the hub link is
a clock-gate enable stuck at 1, which keeps the link's clock running and changes no port. The bench
may not reach inside the design, so no bench case can see it, and it stays listed, as in release
1.0 (runs/verification_3.rst). The draw put five more mutants in the patched hub link, and the
bench caught each of them, two in the new SETUP logic among them (mutants.csv of the run):

.. code-block:: text

   0    caught  test=hub_link   hc_out_data[7] stuck at 0
   23   caught  test=hub_link   setup_show stuck at 0 as the condition of 'if (setup_show)'
   28   caught  test=linestate  hc_in_data[1] inverted in in_word_merged
   106  caught  test=hub_link   bit 3 of a constant inverted under 'if (setup_data_start)' (setup_count)
   107  caught  test=hub_link   hc_out_valid stuck at 1 in output_free

What was not checked
--------------------

Gate simulation, equivalence and the RTL comparison of release 1.1 need its layout's netlist, which
does not exist yet (runs/eco_1.rst).
