============================
r06: clock tree, five trials
============================

Run r06 builds the clock tree (``flow/cts.tcl``) on the stitched database of
run r04's placement, which was repeated on this machine and gave the same
figures (WNS -0.29 ns, TNS -2.82 ns). It took five trials, each a full run of
the stage at 8 threads. The figures are at ss_100C_1v60 with propagated
clocks and placement parasitics.

Trials
======

a. Balancing on, sink clusters of 24 within 60 um, ``axi_clk`` defined, setup
   and hold repair with ``scan_en`` free. The builder reported
   ``Balancing latency for clock core_clk: inserted 61 delay buffers`` and put
   25 of them in a chain ahead of the ``axi_clk`` gate, so the register file
   was clocked about 6.6 ns after the ``core_clk`` registers
   (``make check-clock``: ``core_clk`` 4.49 to 6.14 ns, ``axi_clk`` 11.86 to
   12.31 ns). Repair ended at WNS -1.23 ns and hold -8.46 ns
   (``u_regs/axi_rdata``), with 7,811 hold buffers.
b. Balancing off (``-no_insertion_delay``), automatic clustering. Setup repair
   spent over 15 minutes in its first pass without printing a second line,
   twice, and was stopped. Without it, ``report_clock_latency`` gave
   ``core_clk`` 1.47 to 6.71 ns, and the register file's reset recovery
   failed by 6.7 ns.
c. Balancing on with ``axi_clk`` deleted while the tree is built, so that the
   builder traces through the ``axi_clk`` gate like any other gate, hold repair
   with ``scan_en`` free. Hold repair inserted about 7,300 buffers and
   legalisation then failed: ``[INFO DPL-0034] Detailed placement failed on
   the following 721 instances`` (in the despreader and the register file).
d. As c, with hold repaired in the functional mode only and a wider
   legalisation window (500 um by 100 rows). Hold repair found the same 3,827
   violating endpoints and legalisation failed in the same way.
e. As c without any timing repair. This is the tree that the flow now keeps.

.. list-table::
   :header-rows: 1

   * - figure
     - a
     - e
   * - ``core_clk`` register arrival (ns)
     - 4.49 to 6.14
     - 5.40 to 7.00
   * - ``axi_clk`` register arrival (ns)
     - 11.86 to 12.31
     - 5.32 to 5.50
   * - setup WNS / TNS (ns)
     - -1.23 / -204.8
     - -1.21 / -194.6
   * - hold WNS (ns)
     - -8.46
     - -3.00
   * - run time
     - 6 min
     - 1.5 min

Diagnosis
=========

The design has 97 clock gates, many of them nested (the register file's field
gates behind the ``axi_clk`` gate, the symbol queue's entry gates behind the
despreader's). The builder puts the gates on a tree of their own with long
wires (``Average sink wire length 2643.62 um`` for the 60 gates on
``core_clk``) and balances the gated branches against the free registers
only coarsely. In trial e the free registers of ``core_clk`` spread over
0.80 ns and the CG's vector branches arrive about 0.8 ns after them, 1.6 ns
in all against a setup uncertainty of 0.375 ns (``make check-clock``, which
measures the arrival at each clock pin; ``report_clock_latency`` read 1.94 to
7.00 ns). Taking ``axi_clk`` out while the tree is built did put the register
file in line with ``core_clk``. Banks 4 and the user-state memory's clk0 sit
0.47 and 0.51 ns from the registers that use them. Hold repair against that spread needs more buffers
than the register file and despreader channels can hold.

The SRAM clock pins are taken off ``core_clk`` before the tree and joined
afterwards to the leaf net of the nearest ungated register. Six of the eight
banks land beside a register of their own slice, 14 to 71 um away. Banks 0
and 6 land beside despreader and CG registers 11 and 8 um away, and the
user-state memory's two clock pins beside sequencer and lane-array registers,
because those are nearer than any register that uses the macro.

Not done
========

No setup or hold repair has run after the tree, so the routed block (run r07)
carries both misses into sign-off. The next step is a designed tree: the gates
placed at the top of their branches, the nested register-file and queue gates
merged into one level, and the gated branches balanced by hand with delay
buffers on the free registers' trunk, judged with ``make check-clock`` before
any repair.
