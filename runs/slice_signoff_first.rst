First whole sign-off run of the slice
=====================================

We ran the sign-off command whole on ``mcr_slice`` (``signoff run signoff/mcr_slice.toml -j 4``, 18 minutes) on the routed slice of commit ``b553edb``, whose detailed route had left 2,739 router markers.
The verdict was SIGNOFF FAIL: 16 checks passed, 10 failed, routing and slack were open on the pending list, and 6 had nothing to judge.

Passed: lock, placement, grid, size (39,434 of 134,000 planned cells), design, macros, equiv, crossings, parasitics, electrical, corners, rtl, exceptions, clocks, constrained and sdc::

   PASS  equiv        6 of 6 items passed, 86 s
   PASS  rtl          6 of 6 items passed, 502 s
   PASS  clocks       10 of 10 items passed, 1085 s
   OPEN  slack        33 of 36 items passed, 377 s
           fail setup/func/SS: -0.019972 ns (at least 0), egr_req_port[12] to g_bank[4].u_bank.request_port[0]$_DFF_P_/D
           fail hold/func/FF: -0.012393 ns (at least 0), egr_req_port[22] to g_bank[7].u_bank.request_port[1]$_DFF_P_/D

Causes of the failures:

* bench, coverage, mutants, gatesim, power and ir did not run, because the slice is tested where it stands in the top's bench and its configuration lacked the table macro's model::

     error run: the bench does not build: %Error-MODMISSING: rtl/mcr_tbank_mem.sv:11:3: Cannot find file containing module: 'fakeram7_256x256'

  The configuration now names that model. The run has not been repeated.
* structure: the 32 bits of ``reg_wdata`` are unread, since a write to a slice register only clears the counter it names. The configuration now allows them, with that reason.
* drc (M4.S.2 138, V4.S.1-2-3 10, M5.S.2 6, M2.S.6 1, V5.S.1-2-3 1 markers) and lvs (185 shorts) lie in the middle column that the detailed route did not finish (runs/slice_clock_route.rst).
* record: runs/signoff.csv has no row yet.

Every failing item stands in signoff/pending with its figure.
The next steps are a rerun of the function checks with the model given, and the routing of the middle column.
