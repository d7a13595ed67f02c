First whole sign-off run on a routed layout
===========================================

The first whole run of the sign-off command on a routed, scanned layout (``make gds`` from
the RTL of commit 4593b9e with the bench of cc8e1af, in all three modes at SS and FF)
passed 26 checks and failed three:

::

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 13 ports meet logic with no buffer or pad between: rpt_ready,
           rst_dsp_n, rst_ring_n, rst_smp_n, scan_out[0] and 8 more
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.6203 % (at most 3), 35.4 mV at u_capture_west.u_ram[3]...
           fail drop/VSS: 5.1567 % (at most 3), 32.5 mV at u_capture_west.u_ram[5]...
   ERROR record       runs/signoff.csv has no row for auklet_rlm

Setup slack was +25.4 ps and hold +9.1 ps over every mode and corner, DRC, LVS, routing,
equivalence, the RTL check, gate simulation, crossings, coverage and mutants passed, and
the throughput goal came to 1,027 cycles a pass.

Diagnosis and fixes:

* Port buffers. Placement repair buffered the ports that carry a delay and a driver, and
  left bare those that only case analysis or a maximum delay constrains (the resets and
  scan outputs) and rpt_ready, which feeds one gate. Placement now gives every bare
  signal port a buffer of its own before repair; clock ports keep the root buffers of
  the clock tree.
* IR drop. The upper straps were too sparse for 316 mA a rail; see the record on the
  upper straps, which took VDD from 5.62% to 2.95%.
* Record. The run had not been recorded; the next whole run is made with ``--record`` and
  ``runs/signoff.csv`` is committed with it.
