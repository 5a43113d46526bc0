handoff-03: the partition's views checked against the routed partition
========================================================================

The comparison of handoff-02 was run with scripts kept outside the repository,
on 15 input pins and 8 outputs of egq-14. It is now a project check,
``make check-views`` (``scripts/view_check.tcl``), run on every pin of the
partition. For each of the slow and fast corners, one ``sta`` session times
``build/egq/6_final.v`` flat with ``6_final.spef`` and ``constraints/egq_func.sdc``
less its driving cells, through the same reading as ``make report-flat-timing``,
and writes its values into ``build/reports/views/``. A second session reads
``egq_slow.lib`` or ``egq_fast.lib`` in a one-instance shell whose ports take the
model's names, with the kit's libraries of the corner, ``flow/common/derate.tcl``,
10 fF on the outputs and the clock at the partition's pin at 0, as the top
reads the model. The shell must link with every port of the routed netlist.

Both sessions measure the same four quantities, with the clock uncertainty set
to 0:

.. list-table::
   :header-rows: 1

   * - quantity
     - taken from
   * - setup value of each input edge
     - the period less the pin's arrival and the worst setup slack of the
       paths from that edge (``find_timing_paths``)
   * - hold value of each input edge
     - the pin's arrival less the worst hold slack
   * - latest clock-to-output of each output edge
     - the late arrival at the output port
   * - earliest clock-to-output of each output edge
     - the early arrival at the output port

A value that differs by more than the tolerance, or is found on one side only,
fails the corner.

Tolerance
---------

The tolerance is 2 ps. The check values are shifted by a measured amount and
written to 0.01 ps. An arc is a table over seven loads from 2.88 to 184.32 fF,
and the curvature of the tables of egq-19 gives about 0.2 ps of interpolation
error at the 10 fF used. At SS the model's clock-to-output arcs are derated at
the top as cell delay (1.09 late), while the flat partition derates the same
wire by 1.07. Raising the flat partition's late net derate to 1.09, in one
session outside the check, moved the latest arrival at its outputs by at most
1.45 ps (``scan_out[1]``, about 78 ps of wire on the path, clock tree
included). These add to about 1.7 ps. At FF the
cell and net derates are equal.

Run on egq-19
-------------

``make check-views`` ran on copies of egq-19's ``6_final.v``, ``6_final.spef``
and abstract (written by ``make egq-abstract`` on main's build), one thread a
session, in 7 minutes 24 seconds (the flat sessions take about 3 minutes each
on a loaded machine, the model sessions about 12 seconds)::

    view check slow: .../abstract/egq_slow.lib against .../6_final.v, model less flat, tolerance 2.0 ps
    setup    1112 values, -0.00 ps (bc_data[383] fall) to +0.00 ps (bc_data[408] fall)
    hold     1112 values, -0.00 ps (bc_data[281] fall) to +0.00 ps (bc_data[39] rise)
    latest   1078 values, -3.36 ps (dq_data[321] rise) to +0.99 ps (scan_out[1] fall)
      miss latest dq_data[321] rise model 437.98 flat 441.34 difference -3.36
    earliest 1078 values, +16.17 ps (dq_data[321] fall) to +25.02 ps (dq_data[33] rise)
    FAIL view check slow: values beyond 2.0 ps or on one side only: latest 8, earliest 1078
    view check fast: .../abstract/egq_fast.lib against .../6_final.v, model less flat, tolerance 2.0 ps
    latest   1078 values, -4.74 ps (dq_data[333] fall) to -0.39 ps (dq_data[433] fall)
      miss latest dq_data[333] fall model 258.53 flat 263.26 difference -4.74
    earliest 1078 values, +9.43 ps (dq_data[321] fall) to +15.30 ps (dq_data[45] rise)
    FAIL view check fast: values beyond 2.0 ps or on one side only: latest 27, earliest 1078

.. list-table:: Model less flat partition, in ps
   :header-rows: 1

   * - quantity
     - handoff-02, egq-14
     - handoff-03, egq-19, SS
     - handoff-03, egq-19, FF
   * - compared
     - 15 inputs and 8 outputs at SS and FF
     - 4,380 values, 556 inputs and 539 outputs
     - 4,380 values
   * - setup and hold
     - 0.00 to 0.01
     - 0.00
     - 0.00
   * - latest clock-to-output
     - -1.7 to +0.4
     - -3.36 to +0.99, 8 beyond 2 ps
     - -4.74 to -0.39, 27 beyond 2 ps
   * - earliest clock-to-output
     - +15.8 to +27.7 at SS, +7.6 to +12.6 at FF
     - +16.17 to +25.02, all beyond
     - +9.43 to +15.30, all beyond

Every setup and hold value agrees, and every port with a check on one side has
it on the other. ``cfg_data[15:12]`` have no check on either side, because they
drive nothing in the netlist, and ``scan_en`` and ``scan_mode`` none under the
functional case analysis. Two of the 541 outputs (one ``dq_tag`` and one
``fr_class`` bit) have no arrival on either side.

The check fails on two counts, and both stand as misses in ``signoff/pending``
under ``views``:

- The earliest clock-to-output. The model has one arc for each output edge, the
  latest, and the top's early derate scales it, so the top reads every output
  9 to 25 ps later than it comes, and hold through the partition's outputs is
  optimistic by that much. The tolerance is not widened for it.
- The latest clock-to-output on outputs with long wires to their pin. The model
  reads them early, by up to 3.36 ps at SS and 4.74 ps at FF, so setup through
  them is optimistic by that much. On ``dq_data[333]`` at FF the flat path has
  13.8 ps of wire from its output buffer to the pin, and the model gives the pin
  5.2 fF of capacitance and no resistance. Every output at FF reads 0.39 ps or
  more early. The cause inside ``write_timing_model`` was not looked into.

Self-test
---------

``tests/cases/views_selftest.sh`` (in ``make report-selftest``) runs the flat
side at SS on a build folder, then the model side three times: without a flat
table, which must fail and name it; on the slow view as written, whose setup and
hold values must all pass; and on a copy in which ``tests/cases/view_shift.py``
moved the rising setup value of ``bc_valid`` and the rising clock-to-output
table of ``dq_valid`` by 5 ps. On egq-19 it passed::

    FAIL view check slow: .../out/flat_slow.txt does not exist
      miss setup bc_valid rise model 144.61 flat 139.61 difference +5.00
      miss latest dq_valid rise model 498.82 flat 494.23 difference +4.59
    FAIL view check slow: values beyond 2.0 ps or on one side only: setup 1, latest 9, earliest 1078
    selftest: views failed every bad input

The arc's 5 ps are derated by 1.09 at the top and read 4.59 ps beside the
output's own -0.86 ps (493.37 against 494.23 ps unshifted).

Not checked
-----------

The typical view and the LEF are not compared. Input transitions are ideal on
both sides, as the views are written, so the error of a scalar check value
under a real driver's slew is not measured. The abstract was written with the
abstract stage as it stood before 4b2f4b7, whose routed branch is the same. The
top's own models (``flow/common/handoff_views.tcl``) have no such check yet.

On egq-25's views
-----------------

``make check-views EGQ_BUILD=<egq-25's build>`` on the partition of egq-25
fails in the same way, with larger gaps on its longer output wires:

.. list-table::
   :header-rows: 1

   * - quantity
     - SS
     - FF
   * - setup and hold (1,112 values each)
     - all within 0.01 ps
     - all within 0.01 ps
   * - latest clock-to-output (1,078 values)
     - -4.71 to +1.53 ps, 20 beyond 2 ps
     - -8.96 to -0.39 ps, 69 beyond 2 ps
   * - earliest clock-to-output
     - +21.37 to +30.95 ps, every output
     - +10.85 to +21.38 ps, every output
