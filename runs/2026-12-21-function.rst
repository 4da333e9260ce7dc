Function checks on the first full RTL
=====================================

Testbench
---------

The first runs of the top-level testbench on the integrated RTL failed in every run at the first ring register
read::

   BENCH FAIL at cycle 190: register 06 reads 00, expected c5
   BENCH FAIL at cycle 5314: write 00 to 06 came back as 3 bytes 0c06c0

The node had taken the data byte for the address. The same bench and RTL under Icarus returned the right bytes
(``40 06 c5`` for the ID read), and the ring node alone under Verilator did too. The bench drove the ring inputs
from a task right after ``@(posedge ring_clk)``, and under Verilator's timing scheduler some of the node's registers
sampled the new byte on that same edge. The bench now changes the ring inputs on the falling edge. After that all
eleven runs passed::

   test=workload: FIGURE lane_samples_per_cycle 0.7500 | FIGURE latency_cycles 340 | BENCH PASS
   test=rate_phases, irregular (seeds 1 and 2), bypass, ring_traffic, core_reset, ring_reset,
   review_cases, pilot_change, lms: BENCH PASS

``signoff run --only lock,design,bench`` then passed: ``PASS bench 15 of 15 items passed, 42 s``, with
``bench_lane_samples_per_cycle=0.75`` and ``bench_latency_cycles=340``.

Mutants
-------

``signoff run --only mutants`` passed (487 s) on the RTL of that day, with eight survivors. Four of them only keep a
clock gate open (gate enables or test enables stuck at 1), which changes power but no output. The other four are in
the IFFT's reset value of its output valid bit, in one bit of the pilot CORDIC's y register, and in the smoother's
tap-difference store and weight write. Each survivor needs a better test; they are listed as open in
``signoff/pending`` until the tests exist. The run read the RTL while the CORDICs were being replaced, so it will be
repeated on the final RTL.

Four-state check
----------------

``make xcheck`` (Icarus, every register unknown at the start, both resets, then a full-rate stream) passed::

   XCHECK PASS 775 cycles checked, 569 beats accepted, 312 delivered

On a copy of the RTL whose output FIFO count was left unreset it failed as it should::

   XCHECK unknown core output at cycle 398: in_ready=1 out_valid=x scan_out=00000000
   XCHECK FAIL no beat reached the output, so its valid path was not exercised

Icarus runs this RTL at about 13 cycles a second, so the check is limited to 775 cycles (about two minutes).
