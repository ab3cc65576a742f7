Clock check on the routing rule's clock layers
==============================================

``make check-clock`` times the built clock tree with wires estimated from
placement and reports the insertion from the ``clk`` pad cell, the skew of
each pad edge and the clock-path slew, in every mode at the slow and fast
corners. On the 1.1 database (``13_eco1``) it read about 0.1 ns less
insertion than on the 1.0 database (``12_fill``), although the ECO left the
tree and its wires as they were and sign-off's clock figures from extracted
parasitics are equal on both (runs/eco-1.rst).

Cause
-----

The estimate prices clock trunk nets (those that reach no clock pin of a
register or SRAM) by the clock layer range that the database holds, and the
clock wire values of the kit flow's ``setRC.tcl`` are not used for them.
That range is whatever the last stage set. ``flow/setup.tcl`` sets Metal2 to
Metal5 for clocks in every stage that reads a database, and the tree,
routing and ECO stages then source ``flow/route_layers.tcl``, which keeps
clock trunks on Metal4 and Metal5. The fill stage reads only the setup, so
1.0's final database was written with Metal2 to Metal5, while the 1.1 stage
sources the routing rule again and wrote Metal4 to Metal5. The stored ranges,
read back with OpenDB's ``getMinLayerForClock`` and ``getMaxLayerForClock``:

.. list-table::
   :header-rows: 1

   * - Database
     - Signal layers
     - Clock layers
   * - ``serles_btk/layout/11_eco`` (1.0, before fill)
     - Metal2 to Metal5
     - Metal4 to Metal5
   * - ``serles_btk/layout/12_fill`` (1.0, final)
     - Metal2 to Metal5
     - Metal2 to Metal5
   * - ``serles_btk_eco1/layout/13_eco1`` (1.1, final)
     - Metal2 to Metal5
     - Metal4 to Metal5

A scratch script that estimated the wires once for each rule and added up
the wire capacitance that ``report_net`` gives over every clock net found
38.93 pF with Metal2 to Metal5 and 37.19 pF with Metal4 to Metal5, the same
on both databases. The committed check run on ``11_eco`` (func, slow) already
gives the 1.1 figures::

  clock: pass insertion max 2.672 ns, min 2.311 ns, mean 2.438 ns, limit 3.5 ns (latest u_core.u_moment0_collar.mismatch[5]$_DFF_PN0_/CLK)
  clock: pass skew 0.361 ns over 8049 sinks of the rising edge, limit 0.6 ns (...)

So the 1.0 figures of the check came from the fill stage's layer setting,
and the 1.1 figures are the ones of the layers that the trunks were routed
on.

Fix
---

Before it estimates wires, ``flow/check_clock.tcl`` now sets the signal
layers of the setup (Metal2 to Metal5) and sources ``flow/route_layers.tcl``,
so every layout is timed with the routing rule whatever its database holds.
A check that reads a SPEF is unchanged. The global routing layer adjustments
that the same file sets do not move the estimate, because the 1.1 reports
are equal line for line before and after the change.

Results
-------

Both final databases were checked in all four modes at both corners with
``make check-clock``, once with the committed script and once with the new
one. ``CHECK_STAGE`` named a scratch folder that held links to
``12_fill.odb`` and ``13_eco1.odb``, with ``-o`` on every database, so make
rebuilt nothing and the reports beside the release databases were left as
they are. The committed script's figures equal those reports. Each cell
gives insertion max / rising-edge skew / falling-edge skew / largest
clock-path slew, in ns.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 1.0 before
     - 1.1 before
     - 1.0 after
     - 1.1 after
   * - func, slow
     - 2.786 / 0.354 / 0.353 / 0.356
     - 2.672 / 0.361 / 0.276 / 0.356
     - 2.672 / 0.361 / 0.276 / 0.356
     - 2.672 / 0.361 / 0.276 / 0.356
   * - func, fast
     - 1.345 / 0.275 / 0.250 / 0.328
     - 1.284 / 0.262 / 0.191 / 0.328
     - 1.284 / 0.262 / 0.191 / 0.328
     - 1.284 / 0.262 / 0.191 / 0.328
   * - shift, slow
     - 2.786 / 0.354 / 0.353 / 0.356
     - 2.672 / 0.361 / 0.276 / 0.356
     - 2.672 / 0.361 / 0.276 / 0.356
     - 2.672 / 0.361 / 0.276 / 0.356
   * - shift, fast
     - 1.345 / 0.275 / 0.250 / 0.328
     - 1.284 / 0.262 / 0.191 / 0.328
     - 1.284 / 0.262 / 0.191 / 0.328
     - 1.284 / 0.262 / 0.191 / 0.328
   * - capture, slow
     - 2.786 / 0.354 / 0.353 / 0.356
     - 2.672 / 0.361 / 0.276 / 0.356
     - 2.672 / 0.361 / 0.276 / 0.356
     - 2.672 / 0.361 / 0.276 / 0.356
   * - capture, fast
     - 1.345 / 0.275 / 0.250 / 0.328
     - 1.284 / 0.262 / 0.191 / 0.328
     - 1.284 / 0.262 / 0.191 / 0.328
     - 1.284 / 0.262 / 0.191 / 0.328
   * - bist, slow
     - 2.786 / 0.354 / 0.353 / 0.356
     - 2.672 / 0.361 / 0.276 / 0.356
     - 2.672 / 0.361 / 0.276 / 0.356
     - 2.672 / 0.361 / 0.276 / 0.356
   * - bist, fast
     - 1.345 / 0.275 / 0.250 / 0.328
     - 1.284 / 0.262 / 0.191 / 0.328
     - 1.284 / 0.262 / 0.191 / 0.328
     - 1.284 / 0.262 / 0.191 / 0.328

After the change every ``clock:`` line of the 1.0 report equals the 1.1
report of the same mode and corner, sink names included, and every one of
the 16 reports ends ``clock: all passed``. No mode's constraints set a
clock-path transition limit, so the slew column is the largest slew read,
not a checked figure. The limits stay 3.5 ns and 0.6 ns.

Bad inputs
----------

The new script was run by hand, with the environment of the make recipe, on
two inputs that must fail, and both ended with exit status 1:

- The 1.0 database before the tree (``7_stitch``), func at slow::

    clock: FAIL tree: 17 of 8078 sinks on a buffer or inverter, 26 of them SRAM clock pins, not u_core.u_bgtable.g_256x32.u_macro/A_CLK
    clock: FAIL insertion max 62.680 ns, min 1.176 ns, mean 28.588 ns, limit 3.5 ns (...)
    clock: 4 failed

- ``12_fill`` with ``SDC`` set to a file that sources the func constraints
  and adds ``set_max_transition -clock_path 0.2`` on ``clk``::

    clock: FAIL slew 0.356 ns against 0.200 ns at u_core.u_moment1_collar.u_gate_compare.u_cell/CLK, worst of 22838 pin edges
    clock: 1 failed

Not done
--------

The check's make rule does not list ``flow/route_layers.tcl`` among its
inputs, so a change to the rule alone leaves old reports in place until a
database changes. The signal layers are written into the check as well as
into the setup. The figures of 1.0's clock check quoted in the README and
the specification (2.41 to 2.79 ns, skew 0.354 ns) are those of the old
script.
