=========================================
Timing views checked against flat timing
=========================================

The hand-off views of ``roslyn_eq`` were written and checked on a test
database: the routed and filled database of run r44a, copied in as
``final.odb``. It is not the final block, and its detailed route still has
violations, which do not change what the check compares. The figures below
say how well the views follow the block's own timing, not how the block meets
timing. Every figure in this record comes from run r44a's database.

The same check then ran on the final database of run r55: ``make signoff``
wrote the views, and ``make check-views`` and ``make check-views-fault`` ran
among the own checks after it: 1,502 arcs a corner, worst -0.027, -0.022 and -0.017 ns at the
slow, typical and fast corners (``scan_out[12]``), no arc over 30 ps, and both
late arcs of the fault twin rejected (``runs/r55_clean_checkout_signoff.rst``).

What was run
============

``make views`` was not run, because it would rebuild the flow before the
views. The views of each corner were written by running ``flow/views.tcl``
directly, the three corners side by side, and each mode's SDC by
``flow/views_sdc.tcl``. The check and its fault twin then ran through make.
Every OpenROAD session used one thread.

::

   CORNER=ss_100C_1v60 VIEWS_DIR=build/views openroad -no_init -exit flow/views.tcl
   CORNER=tt_025C_1v80 VIEWS_DIR=build/views openroad -no_init -exit flow/views.tcl
   CORNER=ff_n40C_1v95 VIEWS_DIR=build/views openroad -no_init -exit flow/views.tcl
   MODE=func VIEWS_DIR=build/views openroad -no_init -exit flow/views_sdc.tcl
   MODE=shift VIEWS_DIR=build/views openroad -no_init -exit flow/views_sdc.tcl
   make check-views
   make check-views-fault

Method
======

Each corner's timing model is written in a session of that corner alone,
from the views' own SDC. That SDC is a copy of the functional SDC with four
changes, and it is read only by the model's session:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - no ``set_driving_cell``
     - input arcs start at the block's pins
   * - no ``set_load``
     - the loads were counted twice in the output tables (see Clock-to-output
       arcs below)
   * - no ``axi_clk`` and no uncertainty for it
     - ``core_clk`` reaches the register interface through the clock gate,
       so its ports get arcs against the ``core_clk`` pin
   * - ``flow/views_constraints.tcl`` added at the end
     - two-cycle paths between ``axi_clk`` edges, as ``axi_clk`` gives them

The check reads each model back and times the flat block at the same corner,
on the SPEF written beside the model, with the block's real functional SDC
less its driving cell, and with the derates removed, since
``write_timing_model`` sets them aside too. A setup or hold margin is the data
delay from the port, less the capture clock's latency, plus the register's
setup or hold time. A clock-to-output arc is the latest arrival at the port
after the launching clock edge. Its table is read at the sign-off load of
0.020 pF plus the model pin's own capacitance, the load that a top-level timer
puts on the model. An arc of ``axi_clk`` in flat timing is compared with the
model's arc against ``core_clk``, the clock at the input of the gate that makes
``axi_clk``, edge for edge at the same time.

Results
=======

Every compared arc of every corner is within 2 ps of flat timing, against a
limit of 30 ps. The rows name the clock that times the arc in flat timing.
All ``axi_clk`` rows are arcs against the ``core_clk`` pin in the model.

.. list-table:: Worst difference, model less flat, in ns
   :header-rows: 1

   * - arcs
     - count
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - setup, ``core_clk``
     - 373
     - +0.000
     - -0.000
     - -0.000
   * - setup, ``axi_clk``
     - 106
     - -0.000
     - -0.000
     - +0.000
   * - setup, ``ant_clk``
     - 71
     - -0.000
     - +0.000
     - -0.000
   * - hold, ``core_clk``
     - 342
     - +0.000
     - -0.000
     - +0.000
   * - hold, ``axi_clk``
     - 106
     - -0.000
     - +0.000
     - +0.000
   * - hold, ``ant_clk``
     - 68
     - -0.000
     - +0.000
     - -0.000
   * - clock to output, ``core_clk``
     - 370
     - -0.002
     - -0.002
     - -0.001
   * - clock to output, ``axi_clk``
     - 64
     - -0.001
     - -0.001
     - -0.001
   * - clock to output, ``ant_clk``
     - 2
     - -0.002
     - -0.001
     - -0.001

::

   check_views ss_100C_1v60: 1502 arcs compared, worst -0.002 ns at delay scan_out[8] core_clk rise rise, limit 0.030 ns, 0 faults: pass
   check_views tt_025C_1v80: 1502 arcs compared, worst -0.002 ns at delay scan_out[4] core_clk rise fall, limit 0.030 ns, 0 faults: pass
   check_views ff_n40C_1v95: 1502 arcs compared, worst -0.001 ns at delay scan_out[8] core_clk rise rise, limit 0.030 ns, 0 faults: pass

The views of the main line, written and checked on the same database before
these changes, failed at every corner:

.. list-table:: Main-line views on run r44a's database
   :header-rows: 1

   * - corner
     - arcs compared
     - clock to output, worst
     - clock to output, mean
     - arcs over 30 ps
     - register interface
   * - ss_100C_1v60
     - 1,226
     - +0.098 ns
     - +0.058 ns
     - 371 of 372
     - no arc for 85 ports
   * - tt_025C_1v80
     - 1,226
     - +0.057 ns
     - +0.034 ns
     - 214 of 372
     - no arc for 85 ports
   * - ff_n40C_1v95
     - 1,226
     - +0.041 ns
     - +0.025 ns
     - 46 of 372
     - no arc for 85 ports

Register interface
==================

The 85 timed ports of the register interface had no arc in the model. The
functional SDC declares ``axi_clk`` as a generated clock on the GCLK pin of the
clock gate inside the block, and ``write_timing_model`` makes arcs only against
the pins where a clock is declared that are pins of the block. A chip timing
the model would have left the interface unconstrained.

The model's SDC now declares no ``axi_clk``. ``core_clk`` then runs from its
pin through the gate and the register clock's tree to the interface
registers, along the same cells and nets as the source latency and network
of ``axi_clk`` in the real SDC. A margin or clock-to-output arc does not hold
the clock period, so each arc against ``core_clk`` equals the block's timing
against ``axi_clk``. At every corner the 212 setup and hold arcs of the
interface's 53 timed inputs show no difference from flat timing of the real
SDC at the check's 1 ps resolution, and the 64 clock-to-output arcs of its 32
timed outputs are within 1 ps. At the slow corner the rising setup arc of
``axi_wvalid`` is 2.682 ns in both.

What the arcs cannot hold is that the interface registers take only every
other ``core_clk`` edge. In the block's SDC, ``axi_clk`` rises at 0 and 25 ns,
so a path between two of its edges has 25 ns for setup and its hold check at
the launch edge. The model's SDC states the same relation with multicycle
paths of two cycles for setup and one for hold, from the interface inputs,
between the cells behind the gate, and to the interface outputs. On it, the
path from ``axi_wvalid`` to ``u_regs/w_data[17]_reg`` is captured at the
``core_clk`` edge at 25 ns and its hold is checked at 0 ns, the edges of
``axi_clk`` in the real SDC. The cells behind the gate are the 620 registers
that the real SDC puts on ``axi_clk`` and 32 clock load cells with no path.
The exceptions change no arc, since the model keeps no clock period. A chip
that times the model must give these paths the same two cycles in its own
constraints, as the Roslyn-EQ Integration Notes say in section Timing views.

The other 21 ports of the interface have no arc and no flat timing, since no
register path passes through them. They are ``axi_awaddr[1:0]``, ``axi_araddr[1:0]``,
``axi_wdata[31:24]``, ``axi_bresp``, ``axi_rresp`` and ``axi_rdata`` bits 24,
26, 27, 29 and 31.

Clock-to-output arcs
====================

The main-line model read every clock-to-output arc late. At ``sym_valid`` in
the slow corner it read 8.511 ns at 0.0246 pF (the 0.020 pF load plus the
model pin's 0.0046 pF), and flat timing gave 8.433 ns.

The functional SDC sets the 0.020 pF port loads before it measures the clock
arrivals that place its port budgets. That measurement times the block, and
OpenSTA reduces each output net to a pi model with the load on its port.
``write_timing_model`` then sets the port loads aside but keeps those reduced
nets. It took the arrival with the load, 8.433 ns, as the arrival at the
net's own capacitance, and added the buffer's delay for the load on top of it
in its table. The check was right, and the model counted each port load
twice.

The same cached reduction explains the former record's finding that flat
arrival at ``sym_valid`` did not move for port loads from 0 to 0.025 pF. The
loads were changed in one session after the first timing, so the net kept its
reduction with 0.020 pF. In fresh sessions, one for each load, the arrival is
8.356, 8.433 and 8.495 ns at 0, 0.020 and 0.040 pF. In one session, moved from
0.020 pF down to 0 pF, it stays at 8.433 ns.

The model's SDC now has no port loads, so the nets are reduced with their
own capacitance only. The slow model reads 8.433 ns at ``sym_valid``, and
OpenSTA timing a wrapper netlist that holds the slow model, with a propagated
``core_clk`` and 0.020 pF on its port, gives the same 8.433 ns at 0.025 pF.
On the same wrapper, ``axi_rvalid`` arrives at 9.047 ns, where flat timing of
the block on ``axi_clk`` gives 9.049 ns. With an ideal clock the wrapper reads
``sym_valid`` at 2.491 ns, since OpenSTA then takes the model's 5.942 ns
clock tree path out of the arc.

Fault run
=========

``make check-views-fault`` gave the check a copy of the slow model with the
rising setup arcs of ``tap_valid`` and ``axi_wvalid`` made 50 ps late. The check
named both among its faults and the target passed:

::

   FAIL setup tap_valid core_clk rise rise: model 0.389 ns, flat 0.339 ns, differs by +0.050 ns
   FAIL setup axi_wvalid core_clk rise rise: model 2.732 ns, flat 2.682 ns, differs by +0.050 ns
   check-views-fault: both late setup arcs were rejected

The check was also run by hand on the main-line slow model of the same
database. It failed with 647 faults: 276 arcs of the register interface
missing from the model, and 371 clock-to-output arcs more than 30 ps late.

Not checked
===========

- The abstract LEF, the netlist and the two mode SDC files were written but
  not read back or compared with anything. The mode SDC files were written at
  the slow corner, so they carry its SRAM derates, and their port budgets rest
  on the clock arrivals of its parasitics.
- The shift mode has no timing model.
- The models carry no derates and no clock uncertainty, and the check
  compares them that way. In the model's SDC the interface registers take the
  uncertainty of ``core_clk``, which no arc holds.
- The model's SDC keeps the port budgets, with the interface's counted from
  the ``core_clk`` register nearest the mean arrival, which now includes the
  interface registers. ``write_timing_model`` sets port delays aside, so no
  arc depends on them, and they were not compared with the real SDC.
- Paths inside the block under the model's SDC were not compared with the
  real SDC, beyond the one interface path above. The model holds none of them.
- The clock tree path arcs are not compared. Those of ``core_clk`` equal the
  main-line model's on the same database at every corner.
- Output tables were compared at the sign-off load only.
- The 32 hold arcs of ``scan_in`` in the model have no flat timing, since the
  functional SDC gives those ports a maximum delay and no input delay. They
  are counted as not compared.
- A missing model file, an unknown line and a model cut short were not given
  to the check again on this database.
- The SPEF files were not compared with sign-off's own extraction.
