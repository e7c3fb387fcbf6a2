R08 signoff timing on the first routed database
===============================================

``signoff run signoff/fiddlehead_bmp.toml --only timing -D layout=<R07's final>``,
with parasitics extracted by signoff and each mode and corner timed in a
session of its own. The groups below had reported when this record was
written; the clocks, sdc, constrained and exceptions items were still running.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   FAIL  slack        33 of 36 items passed
     fail setup/func/SS: -0.014507 ns, registers.access_addr[1]$_SDFF_PP0_/QN to registers.member_stage[116]$_SDFF_PP0_/D; 1 of 36351 endpoints miss
     fail hold/func/FF: -0.004816 ns, lane[1].sink.front.marker_detect.out_data[119]$_SDFF_PP0_/QN to lane[1].sink.buffer.even_word[119]$_DFF_P_/D; 2 of 36341 endpoints miss
     fail hold/shift/FF: -0.004816 ns, the same two endpoints
   FAIL  electrical   7 of 13 items passed
     fail slew/func/SS: 98 pins over; worst lane[0].source.mapper.port_gate.gate/SE 2.351 ns (at most 0.32)

With signoff's own extraction the routed design misses by one setup endpoint
(14.5 ps, the register file's member stage again) and two hold endpoints
(4.8 ps at FF). The scratch report of R07 read far worse hold because it left
scan_en free in a functional-clock session. The slew misses are all on the
test_mode net, which fans out unbuffered to the clock gates' SE pins:
buffer_ports skips an input under case analysis, so that net needs a buffer
tree of its own. Those three fixes (one setup path, two hold endpoints, the
test_mode tree) are the ECO that follows.


Correction
----------

The placement behind R06, R07 and R08 was made before commit 82ca5da, so its
netlist lacks that commit's three RTL fixes. R09 found it: signoff's gate-level
simulation of its final netlist fails the runs that cover those fixes, and the
equivalence checks find registers that the later RTL does not have. The
physical figures stand for that netlist only; the run of record is R10.
