=========================================
Timing views checked against flat timing
=========================================

The hand-off views were written and checked on a test database: the routed
database of run r41, copied in as ``final.odb``. It is not the final block.
Its detailed route stopped at 81,230 violations after three rounds, and it
has no metal fill. The figures below say how well the views follow the
block's own timing, not how the block meets timing.

Each corner's views were written by running ``flow/views.tcl`` directly in a
session of that corner alone, and each mode's SDC by ``flow/views_sdc.tcl``,
with the technology set-up of run r39. ``make views`` was not run, because it
would rebuild the flow before them. Then ``make check-views`` and
``make check-views-fault`` ran. Every OpenROAD session used one thread.

Method
======

The timing model of each corner is written from a copy of the functional SDC
without ``set_driving_cell``, so its input arcs start at the block's pins.
The check reads that model back and times the flat block at the same corner,
on the SPEF written beside the model and the same undriven SDC, with the
derates removed, since ``write_timing_model`` sets them aside too. A setup
or hold margin is the data delay from the port, less the capture clock's
latency, plus the register's setup or hold time. A clock-to-output arc is
the latest arrival at the port after the launching clock edge. Its table is
read at the load that a top-level timer sees with the sign-off load: the
SDC's 0.020 pF plus the model pin's own capacitance. A wrapper netlist that
holds the slow model, timed by hand in OpenSTA, loaded ``sym_valid`` with
0.026 pF under a 0.020 pF port load, which is the reading the check uses.

Results
=======

.. list-table::
   :header-rows: 1

   * - corner
     - arcs compared
     - setup and hold, worst
     - clock to output, worst
     - clock to output, mean
     - arcs over 30 ps
     - result
   * - ss_100C_1v60
     - 1,226
     - 0.000 ns
     - +0.084 ns
     - +0.054 ns
     - 371 of 372
     - FAIL
   * - tt_025C_1v80
     - 1,226
     - 0.000 ns
     - +0.050 ns
     - +0.032 ns
     - 191 of 372
     - FAIL
   * - ff_n40C_1v95
     - 1,226
     - 0.000 ns
     - +0.037 ns
     - +0.024 ns
     - 38 of 372
     - FAIL

::

   check_views ss_100C_1v60: 1226 arcs compared, worst +0.084 ns at delay sym_data[1] core_clk rise rise, limit 0.030 ns, 372 faults: FAIL
   check_views tt_025C_1v80: 1226 arcs compared, worst +0.050 ns at delay sym_data[1] core_clk rise rise, limit 0.030 ns, 192 faults: FAIL
   check_views ff_n40C_1v95: 1226 arcs compared, worst +0.037 ns at delay sym_data[1] core_clk rise rise, limit 0.030 ns, 39 faults: FAIL

The 854 setup and hold arcs of each corner equal flat timing to the model's
five digits. The check fails at every corner for two reasons.

The model has no arc for the 85 ports of the register interface. Their
registers run on ``axi_clk``, which the SDC declares at the output of the
clock gate inside the block, and ``write_timing_model`` makes arcs only
against clock pins of the block. An integrator timing the model would leave
the register interface unconstrained. Each corner prints
``FAIL clock axi_clk has no pin of the block: 85 ports timed against it have
no arc``.

The clock-to-output arcs read at the sign-off load are later than flat
timing, by up to 84 ps at the slow corner. The model's tables follow the
library table of the port's output buffer. Flat timing of the same net does
not: at ``sym_valid`` in the slow corner the arrival stays at 6.653 ns for
port loads from 0 to 0.025 pF and rises only above that, while the model
reads 6.723 ns at the sign-off load. The cause was not found. The
difference makes the model pessimistic at the block's outputs.

The model also holds 32 hold arcs of ``scan_in`` that flat timing does not
time, since the functional SDC gives those ports a maximum delay and no input
delay. The check counts them as not compared.

Fault run
=========

``make check-views-fault`` gave the check a copy of the slow model with the
rising setup arc of ``tap_valid`` made 50 ps late. The check named it among
its faults and the target passed:

::

   FAIL setup tap_valid core_clk rise rise: model 1.611 ns, flat 1.561 ns, differs by +0.050 ns
   check-views-fault: the late setup arc was rejected

A missing model file, a line of the model that the reader does not know, and
a model cut short each stopped the check with an error, in runs by hand.

Not checked
===========

- The abstract LEF, the netlist and the two SDC files were written but not
  read back or compared with anything. The SDC files were written at the
  slow corner, so they carry its SRAM derates, and their port budgets rest
  on the clock arrivals of its parasitics.
- The shift mode has no timing model.
- The models carry no derates and no clock uncertainty, and the check
  compares them that way. The clock tree path arcs are not compared.
- Output tables were compared at the sign-off load only.
- The SPEF files were not compared with sign-off's own extraction.
