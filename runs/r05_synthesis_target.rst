================================================
r05: synthesis delay target at 90% of the period
================================================

The stage-margin target allows synthesis at most 10% of the 12.5 ns period
as margin. ``flow/synth.tcl`` maps with ABC against a delay target of
7.5 ns (60% of the period), because ABC's delay model has no wires and read
about 1.5 ns fast on a lane. Run r05 repeats the flow through placement on
commit 826f6fb with only that target raised to 11.25 ns (90% of the
period), in a scratch copy of the repository, to see what the margin buys.

What the tools printed
======================

::

    final | 37 | 600 | 754 | 5 | 314 | +0.2% | -2.197 | -626.4 | -1226.2 | 961 | u_engine/u_cg/b_exp_main[9]_reg/D
    final | 75 | 1538 | 754 | 70 | 608 | +0.2% | -1.904 | -489.6 | -226.6 | 441 | u_engine/u_seq/pick_a[11]_reg/D
    wns max -2.33
    tns max -305.06
      -2.329  u_engine/u_seq/part_offset[0]_reg/Q  ->  u_engine/u_seq/pick_a[11]_reg/D
      -1.939  u_engine/u_cg/u_divider/count[0]_reg/Q  ->  u_engine/u_cg/u_divider/remainder[28]_reg/D

Results
=======

.. list-table::
   :header-rows: 1

   * - figure at ss_100C_1v60
     - r04 (7.5 ns target)
     - r05 (11.25 ns target)
   * - synthesised cells
     - 107,246
     - 107,393
   * - placed WNS (ns)
     - -0.29
     - -2.33
   * - placed TNS (ns)
     - -2.82
     - -305.1
   * - placement run time
     - 38 min
     - 36 min

With the looser target the sequencer's user-order selection, the CG's
dot-product tail and the divider's remainder come out of synthesis as
ripple structures that placement repair cannot recover, and placed timing
misses by 2.3 ns. The 7.5 ns target stays, so the synthesis margin is 40%
of the period against the 10% allowed. The stage-margin check
(``make check-margins``) reports it as a failure, and it is listed in the
README as open. The way to close it is in the RTL: the paths above need
another pipeline stage or a narrower compare, after which the target can
be raised. That has not been done.
